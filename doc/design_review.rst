=============================
Fairmont-SAR Design Review
=============================

.. sectnum::

Findings
========

The architecture was checked against concrete failing cases before the RTL was
written. The DR findings come from the review of the floorplan, budgets and
protocol hazards, and the SR findings from a second review of the link,
alignment and reset protocol. Each finding is listed below with its failing
case, its severity, the fix now in the design and the test or run that covers
it. Tests are named as the top-level testbench selects them (``+test=NAME``).

+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| ID    | Failing case                             | Severity | Fix in the design                      | Covered by             | Status    |
+=======+==========================================+==========+========================================+========================+===========+
| DR-1  | A cell of group 100 on plane 2 arrives   | Serious  | A cell that fails its check is stored  | check_errors           | planned   |
|       | with header bit 30 flipped and fails its |          | with the previous sequence of its      |                        |           |
|       | check, but its sequence reads 356, so    |          | plane plus 1 and marked erased.        |                        |           |
|       | the aligner holds it as ahead and later  |          |                                        |                        |           |
|       | drops good cells as stale.               |          |                                        |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| DR-2  | Plane 3 falls silent and each group      | Serious  | A plane that times out is marked down  | silent_plane           | planned   |
|       | waits a full timeout before plane 3 is   |          | and counts as erased at once until a   |                        |           |
|       | erased, which cuts throughput to about   |          | head arrives on it.                    |                        |           |
|       | 3%.                                      |          |                                        |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| DR-3  | A flow of one cell per 56 cycles leaves  | Serious  | A started group waits at most 8 cycles | sparse                 | planned   |
|       | cell 3 and the parity cell 168 cycles    |          | for its next cell and is then closed   |                        |           |
|       | behind cell 0, the timeout erases both   |          | with idle cells (flow 63), which the   |                        |           |
|       | and one cell in four is lost. A mapper   |          | receiver discards. The timeout must    |                        |           |
|       | that stops in mid-group leaves cells     |          | exceed 28 cycles plus the skew.        |                        |           |
|       | stuck.                                   |          |                                        |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| DR-4  | A core reset of one side clears the      | Serious  | Each link end drives _up, credits are  | resets, and the        | planned   |
|       | transmit credits while the far receiver  |          | held at 0 and buffers emptied while    | protocol model         |           |
|       | has granted all its slots, the receiver  |          | either end is down, the receiver       |                        |           |
|       | grants 32 fresh slots to a peer that     |          | grants its 32 slots once both are up,  |                        |           |
|       | still holds some, and the expected       |          | and the aligner resynchronizes from    |                        |           |
|       | sequence restarts at 0 against a far end |          | the first heads that agree.            |                        |           |
|       | at 700.                                  |          |                                        |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| DR-5  | The bank of a cell was fixed by its      | Serious  | A bank toggle per flow chooses the     | pause                  | planned   |
|       | position, so a paused flow filled its 6  |          | write bank, a flow counts as full      |                        |           |
|       | entries in one bank in about 240 cycles  |          | before the cells in flight can overrun |                        |           |
|       | and stopped all flows, cells past the    |          | it, the bypass checks the pause, and   |                        |           |
|       | aligner overran its queue, and the       |          | the specification states how long a    |                        |           |
|       | bypass delivered cells of a paused flow. |          | pause holds one flow alone.            |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| DR-6  | Plane 4 holds the parity cell for 12     | Serious  | Plane 4 has a parity accumulator       | workload, throughput   | planned   |
|       | cycles after cell 3, so with two         |          | besides its check and send registers.  | of 1,000 cells per     |           |
|       | registers it starts a cell every 6       |          |                                        | 1,000 cycles each way  |           |
|       | cycles and the input runs at 67%.        |          |                                        |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| DR-7  | At x = 210 um over reassembly bank 0,    | Serious  | The eight reassembly SRAMs form one    | First placement and    | not yet   |
|       | about 2,550 nets met about 2,470 tracks  |          | central block in quarter pairs with    | global route,          | run       |
|       | after the power straps (103%).           |          | their logic below and the client pins  | congestion map with    |           |
|       |                                          |          | above, so SRAM data runs across the    | each cut under 70%     |           |
|       |                                          |          | strip.                                 |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| DR-8  | The center column could not hold deskew  | Serious  | Deskew SRAM 2 stands beside the        | First placement,       | not yet   |
|       | SRAM 2 and its channel (43 um in 40 um), |          | reassembly block, and the center logic | density map with the   | run       |
|       | had no rows for the clock root, and its  |          | uses the 7,500 um2 of rows below the   | rows below the block   |           |
|       | logic came to 111% of the rows.          |          | block.                                 | under about 70%        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| DR-9  | A slot on the leading plane is held for  | Minor    | The specification states the skew held | skew                   | planned   |
|       | the skew plus about 12 cycles of credit  |          | at full rate and that skew up to 116   |                        |           |
|       | loop, so 32 slots hold about 105 ns of   |          | ns is absorbed at a lower rate without |                        |           |
|       | skew at full rate, not 116 ns.           |          | loss.                                  |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| DR-10 | A core reset cleared the acknowledge of  | Minor    | The clk_reg side holds reg_ack and     | resets (core reset in  | planned   |
|       | the bridge in mid-access, reg_ack fell   |          | reg_rdata itself, and the core side    | each phase of an       |           |
|       | before reg_req, and a request still held |          | carries out only a fresh request, so   | access), registers     |           |
|       | was carried out twice.                   |          | each access is done once.              |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| DR-11 | A 50 ps SRAM clock advance built from    | Minor    | The advance is stated at both corners, | Hold-buffer breakdown  | planned,  |
|       | buffers shrinks to about 27 ps at FF,    |          | and the SRAM input hold buffers are    | by cause at FF         | not yet   |
|       | below the 50 ps SRAM hold plus derate,   |          | budgeted as a cause of their own.      |                        | run       |
|       | so the SRAM inputs still need hold       |          |                                        |                        |           |
|       | buffers (1.4% to 2.8% of cell area).     |          |                                        |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| SR-1  | The fabric end of plane 2 resets and     | Serious  | A transmit plane that is masked or     | tx_planes              | planned   |
|       | ptx2_peer_up falls. Its credits are held |          | whose peer is down accepts its cells   |                        |           |
|       | at 0, its cell register fills, cin_ready |          | and discards them without a credit,    |                        |           |
|       | falls and the four healthy planes stand  |          | and rejoins at a group start.          |                        |           |
|       | idle.                                    |          |                                        |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| SR-2  | A plane marked down counts as erased at  | Serious  | A down plane counts as erased at once  | erasures               | planned   |
|       | once, so a single bad cell on another    |          | only when the group has no other       |                        |           |
|       | plane makes two erasures and the data    |          | erasure. Otherwise the aligner waits   |                        |           |
|       | cell is lost.                            |          | for its head or the timeout.           |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| SR-3  | The transmitter waits for credits in the | Serious  | A group starts only when each active   | tx_planes              | planned   |
|       | middle of a group, its late cells exceed |          | plane has a credit, and one credit is  |                        |           |
|       | the timeout at the far end and are       |          | reserved on each active plane at that  |                        |           |
|       | discarded.                               |          | moment.                                |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| SR-4  | After an outage the first cell of a      | Serious  | A failed cell is discarded while its   | erasures               | planned   |
|       | plane fails its check and is stored as   |          | plane is marked down or has no valid   |                        |           |
|       | the old previous sequence plus 1, which  |          | previous sequence.                     |                        |           |
|       | lies 424 groups from the expected        |          |                                        |                        |           |
|       | sequence and blocks the plane.           |          |                                        |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| SR-5  | The far block resets and restarts its    | Serious  | Heads more than 64 groups from the     | resync                 | planned   |
|       | sequence at 0, and the receiver drops    |          | expected sequence are held as far, and |                        |           |
|       | hundreds of good groups as stale.        |          | when at least 3 planes agree on such a |                        |           |
|       |                                          |          | sequence it is adopted.                |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+
| SR-6  | No minimum reset length was given, and a | Serious  | Each reset has a minimum length. The   | resets (at the minimum | planned   |
|       | short reset lets the far end keep        |          | core reset lasts 128 cycles, beyond    | length, alone and      |           |
|       | credits from before while the receiver   |          | the worst link round trip plus one     | together, from a       |           |
|       | grants its slots again, which overruns   |          | cell and the synchronizer and tree     | random state and in    |           |
|       | the credit buffers.                      |          | delays (105 cycles), the register      | each cycle of a        |           |
|       |                                          |          | reset 8 clk_reg cycles, and the far    | crossing transfer)     |           |
|       |                                          |          | ends follow the same rule.             |                        |           |
+-------+------------------------------------------+----------+----------------------------------------+------------------------+-----------+


Coverage
========

The testbench tests listed above are planned. None of them has run at this
revision, and no finding has a result yet. The runs for DR-7 and DR-8
come with the first placement and global route of the block, and the run for
DR-11 with the first routed database analyzed at the fast corner. Besides the
findings, the tests ``workload`` and ``latency`` measure the throughput and
latency targets, and ``registers`` covers the register map and the counter
rules.
