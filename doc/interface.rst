=====================================
Fairmont-SAR Interface Specification
=====================================

.. sectnum::

Function
========

Fairmont-SAR connects the ODU mapper of the OTN switch chip to the fabric
interface. In the transmit direction it accepts 64-byte cells from the mapper,
forms groups of four and sends each group over five plane links, one cell on
each of the data planes 0 to 3 and the XOR of the four on plane 4. In the
receive direction it checks the cells arriving on the five planes, aligns them
by group sequence, restores a single erased cell and returns the cells to the
mapper in per-flow queues.

The top module is ``fairmont_sar``. Its parameter ``NUM_FLOWS`` is 32 in this
design and may be set from 32 to 48. Flows are numbered 0 to NUM_FLOWS-1.
Times are given in clk_core cycles of 0.909 ns where no unit is stated. A
transfer on a valid/ready interface takes place at a rising clock edge at which
both signals are high.

The document covers revisions 0x01 to 0x06 of the block. Revisions 0x01 and
0x02 differ only in the revision number that ID returns and in the next value
of an event counter whose count would pass 0xFFFF_FFFF (section 8.3). Revision
0x03 counts and frees a cell that lost its first beat (section 5.4) and keeps
the expected sequence in step with the far end while no plane carries its
cells (sections 4.4 and 6.3). Revision 0x04 keeps that expected sequence
behind every head that a live plane holds or is about to receive (section
6.3). Revision 0x05 takes the expected sequence from the oldest far head at
the alignment timeout, and drops a failed head that lies far from it
(sections 6.2 to 6.4). Revision 0x06 moves the expected sequence to far
heads that agree only once every live plane holds a head and none is
present or ahead, and then to the oldest head (section 6.3), and marks the
planes without a head down at every decision of the alignment timeout
(section 6.4). Where a rule differs between revisions, the text names the
revision.

Ports
=====

The ports are listed below in module order. K stands for the plane number 0 to
4, and each plane has a set of link ports. All outputs other than
``scan_out`` are driven directly from flops. Each ``scan_out`` bit is the last
flop of its scan chain gated by ``scan_mode``, so it is low in func mode, as
the RTL, which has no chains, ties it.

=================  ====  =========  ========  =============================================
Name               Dir   Width      Clock     Description
=================  ====  =========  ========  =============================================
clk_core           in    1                    Core clock, 1.1 GHz
clk_reg            in    1                    Register clock, 250 MHz, asynchronous to clk_core
clk_scan           in    1                    Scan shift clock, 100 MHz
rst_core_n         in    1          async     Core reset, active low
rst_reg_n          in    1          async     Register port reset, active low
scan_en            in    1                    Scan enable, low in functional mode
scan_mode          in    1                    Scan mode, low in functional mode
scan_in            in    16         clk_scan  Scan chain inputs
scan_out           out   16         clk_scan  Scan chain outputs, low in functional mode
cin_valid          in    1          clk_core  Cell offered by the mapper
cin_ready          out   1          clk_core  Cell taken when cin_valid is high
cin_data           in    512        clk_core  One 64-byte cell
cin_flow           in    6          clk_core  Destination flow, below NUM_FLOWS
cout_valid         out   1          clk_core  Cell offered to the mapper
cout_ready         in    1          clk_core  Cell taken when cout_valid is high
cout_data          out   512        clk_core  One 64-byte cell
cout_flow          out   6          clk_core  Flow of the cell
cout_pause         in    NUM_FLOWS  clk_core  Bit f holds flow f
ptxK_valid         out   1          clk_core  Beat valid
ptxK_first         out   1          clk_core  First beat of a cell
ptxK_data          out   128        clk_core  Beat data
ptxK_hdr           out   32         clk_core  Cell header on the first beat, 0 on beats 1 to 3
ptxK_up            out   1          clk_core  High while the core is out of reset
ptxK_credit        in    1          clk_core  One pulse returns one cell slot
ptxK_peer_up       in    1          clk_core  Far receiver is out of reset
prxK_valid         in    1          clk_core  Beat valid
prxK_first         in    1          clk_core  First beat of a cell
prxK_data          in    128        clk_core  Beat data
prxK_hdr           in    32         clk_core  Cell header on the first beat
prxK_peer_up       in    1          clk_core  Far transmitter is out of reset
prxK_credit        out   1          clk_core  One pulse grants one cell slot
prxK_up            out   1          clk_core  High while the core is out of reset
reg_req            in    1          clk_reg   Access request
reg_write          in    1          clk_reg   High for a write, low for a read
reg_addr           in    16         clk_reg   Byte address, bits 1:0 ignored
reg_wdata          in    32         clk_reg   Write data
reg_ack            out   1          clk_reg   Access done
reg_rdata          out   32         clk_reg   Read data, valid while reg_ack is high
=================  ====  =========  ========  =============================================

Client Interface
================

Ingress Stream
--------------

The mapper offers a cell on ``cin_data`` with its flow on ``cin_flow`` and
raises ``cin_valid``. The cell is accepted at a rising edge at which
``cin_valid`` and ``cin_ready`` are both high. ``cin_valid`` may rise and fall
in any cycle, and the data and flow only need to be valid while it is high. At
full rate ``cin_ready`` stays high and one cell is accepted per cycle.

``cin_ready`` is low while the core is in reset and while the ``cin`` port
register holds a cell that can't leave: the first cell of a group while an
active plane has no free credit (section 5.2), or a cell taken while the
previous group is closed with idle cells. While all five transmit planes are
inactive (section 5.5), cells are still accepted and are discarded.

``cin_flow`` must be below NUM_FLOWS. The block sends other values unchanged.
The far end discards a cell of flow 63 silently, as an idle cell, and counts a
cell of flow NUM_FLOWS to 62 in LOST.

Egress Stream
-------------

``cout_valid`` rises with a cell on ``cout_data`` and its flow on
``cout_flow``, and the cell is taken at a rising edge at which ``cout_valid``
and ``cout_ready`` are both high. Once ``cout_valid`` is high, ``cout_valid``,
``cout_data`` and ``cout_flow`` hold until the transfer. A core reset is the
only exception, and it withdraws the cell. ``cout_flow`` is always below
NUM_FLOWS. While ALIGN_TIMEOUT meets the rule of section 6.4, the cells of
one flow leave in the order in which the far end accepted them at its ``cin``
port. The order between flows is free. One cell can be delivered per cycle.

Flow Pause
----------

``cout_pause[f]`` holds flow f without holding the other flows. The input is
registered at the port. If cycle p is the first cycle in which ``cout_pause[f]``
is high, ``cout_valid`` can rise with a cell of flow f up to cycle p + 4 and
not later while the bit stays high. Only cycles with ``cout_ready`` high count
towards the 4, since the cells concerned are already in the egress registers or
the read stage and wait there while ``cout_ready`` is low. A cell already offered stays on the port
until it is taken. Delivery of flow f resumes after the bit falls.

A paused flow keeps filling its queue in the reassembly buffer, where it owns
E = floor(256 / NUM_FLOWS) entries in each of the two banks. A flow counts as
full when its stored cells and its cells already past the aligner exceed
2E - 4, which keeps room for one further group of 4 cells. A full flow stops
the aligner for all flows. The cells then wait in the deskew buffers and the
credits stop, and nothing is lost.

When the flows take turns, so that flow f receives one cell in each NUM_FLOWS
cycles, flow f reaches that limit about (2E - 4) x NUM_FLOWS cycles after the
pause begins. Allowing one cell interval for the spread of arrival times, a
pause holds flow f alone, with the other flows at full rate, for at least

::

    T_pause = (2E - 5) x NUM_FLOWS cycles

provided the queue of flow f is empty when the pause begins. At NUM_FLOWS = 32,
E is 8 and T_pause is 352 cycles (320 ns). The 16 entries of the flow would
fill after 2E x NUM_FLOWS = 512 cycles, of which the reserve for a further
group takes 4 x NUM_FLOWS. A longer pause holds all flows back until the bit
falls, without loss.

Plane Link Format
=================

Cells and Beats
---------------

A cell crosses a plane link as four beats of 128 bits on consecutive cycles
with ``_valid`` high. The beats carry the cell as listed below.

====  ========  ==============  ==============
Beat  _first    _data           _hdr
====  ========  ==============  ==============
0     1         cell[127:0]     header
1     0         cell[255:128]   0
2     0         cell[383:256]   0
3     0         cell[511:384]   0
====  ========  ==============  ==============

A new cell can start in the cycle after beat 3. While ``_valid`` is low,
``_first``, ``_data`` and ``_hdr`` carry no meaning.

Header
------

The header rides the first beat and holds the fields below.

=======  ========  ===========================================================
Bits     Field     Content
=======  ========  ===========================================================
31:22    sequence  Group sequence, 0 to 1023
21:16    flow      Destination flow, or on plane 4 the XOR of the four flows
15:0     check     Frame check sequence of the cell
=======  ========  ===========================================================

Check
-----

The check is the HDLC frame check sequence (CRC-16/X-25), built on the
CRC-CCITT generator polynomial that is described in the thesis "Progettazione e
Realizzazione di un Sistema di Test per Dispositivi di Identificazione a
RadioFrequenza", University of Ferrara, chapter 4, section 4.7 "Verifica dei
dati trasmessi", subsection "Controlli a ridondanza ciclica". It covers the
upper 16 header bits and the 512 payload bits, with the parameters below.

=============  ================================================================
Parameter      Value
=============  ================================================================
Polynomial     x^16 + x^12 + x^5 + 1 (0x1021, reflected 0x8408)
Preset         0xFFFF
Bit order      Least significant bit of each octet first, register shifts right
Final value    Complemented (XOR 0xFFFF)
Message        66 octets in the order hdr[23:16], hdr[31:24], data[7:0],
               data[15:8] and so on up to data[511:504]
Result         hdr[15:0]
=============  ================================================================

The message is the same as the 528-bit word {data[511:0], hdr[31:16]} taken
from bit 0 upward. The receiver computes the check over the received
hdr[31:16] and the four beats and compares it with hdr[15:0]. The
implementation must give the known answers below.

======================================================  ======  ============
Message                                                 Check   Header
======================================================  ======  ============
ASCII "123456789"                                       0x906E
Sequence 5, flow 12, payload octet i equal to i         0xC158  0x014C_C158
Idle cell, sequence 0                                   0xA593  0x003F_A593
======================================================  ======  ============

Payload octet i is data[8i+7:8i].

Groups, Parity and Idle Cells
-----------------------------

Four consecutive cells accepted at ``cin`` form a group. The cell in position
k (k = 0 to 3) goes to plane k. Plane 4 carries the parity cell, whose payload
is the XOR of the four payloads and whose flow field is the XOR of the four
flows, so a rebuilt cell also recovers its flow. The five cells of a group
carry the group sequence. It is 0 for the first group after a core reset and
increases by 1, modulo 1024, for each group that at least one active transmit
plane carries (section 5.5). A group formed while all five transmit planes are
inactive is discarded without a sequence number, so the expected sequence of
the far end stays in step. A group whose planes all lose their peer before
its last cell is taken takes no sequence number either, since the far
receiver of each of them is then down. In revisions 0x01 and 0x02 the sequence increases for every group.

An idle cell has flow 63 and an all-zero payload. Once position 0 of a group
has been accepted, and no further cell is offered at ``cin`` for 8 cycles in
which ``cin_ready`` is high, the block fills the remaining positions with idle
cells on consecutive cycles and sends the group. The first beat of a cell
leaves 7 cycles after the cell leaves the port register, so 8 cycles after it
is taken where it does not wait there. A group spans at most the group fill
time of 3 x 8 + 4 = 28 cycles on the links, from the first beat of its first
cell to the last beat of its parity cell.
The receiver discards idle cells after the rebuild.

Link Flow Control
=================

Link State
----------

Each end of a link drives ``_up`` while its core domain is out of reset.
``ptxK_up`` and ``prxK_up`` fall within 8 cycles after ``rst_core_n`` falls
and rise within 8 cycles after it rises. ``ptxK_peer_up`` and ``prxK_peer_up``
carry the ``_up`` of the far end.

Credits
-------

The receiver of each plane has 32 cell slots. While its core is in reset or
``prxK_peer_up`` is low, it empties its buffer, discards anything arriving and
sends no credit. Once both ends are up, it grants its 32 slots with one
``prxK_credit`` pulse per cycle, and then returns one pulse for each slot that
it frees. It sends at most one pulse per cycle, and owed credits queue.

The transmitter keeps a credit count from 0 to 32. The count is held at 0
while its core is in reset or ``ptxK_peer_up`` is low, and each
``ptxK_credit`` pulse adds one. A cell is sent only on a credit reserved for
it. A group starts when its first cell leaves the port register, which it
does only when each active plane has a free credit. At that moment one credit
is reserved on each active plane, so a started group never waits for a
credit. At full rate each plane sends one cell every 4 cycles.

Link Assumptions
----------------

The fabric interface must meet two conditions, for each plane and direction.

* The one-way latency between the ports of the two ends is at most 48 cycles,
  for data, credits and ``_up`` alike.
* ``_up`` and ``_credit`` of one direction have equal latency.
* The fabric may lose beats of a cell but never all four, whose credit would
  then stay lost until the link restarts, and it never adds a beat.

A receiver sends its first credit no earlier than it raises ``_up``. Equal
latency ensures that no credit reaches a transmitter that still sees its peer
as down, where the count is held at 0 and the credit would be lost.

Malformed Cells
---------------

A ``_first`` in the middle of a cell, or a gap between the beats of a cell,
abandons the partial cell. The abandoned cell is counted as a check error in
CHECK_ERR k, takes no slot, and its credit is returned. A ``_first`` always
starts a cell, and one that abandons a cell starts the next cell.

Up to three beats with ``_valid`` high and ``_first`` low after a first beat
belong to its cell, whenever they arrive, so the rest of a cell abandoned at a
gap is ignored. A further such beat starts a cell that lost its first beat.
Its place in the cell is unknown, so it is taken as the second beat, and up to
two more beats belong to the same cell. Such a cell is counted once in
CHECK_ERR k, takes no slot, and one credit is returned for it, whichever of
its later beats arrive. After the link comes up, up to three such beats ahead
of the first beat with ``_first`` high are taken for the rest of a cell that
the link's fall cut, and are ignored.

The rule rests on the fabric never adding a beat. A cell that lost later beats
leaves room for beats of the next cell. When the next cell lost its first beat
as well, and kept no more beats than the cell before it still lacked (of the
three beats after a first beat, or of the two after a beat taken as the
second), its beats are taken for the rest of that cell, and the two cells
count as one check error and return one credit. The other credit is lost until
the link restarts. In revisions 0x01 and 0x02 beats with ``_valid`` high and
``_first`` low outside a cell are ignored, and no credit is returned for them.

Masked and Down Planes
----------------------

A transmit plane is inactive while its bit in TX_MASK is set or
``ptxK_peer_up`` is low. An inactive plane takes its cells from the segmenter
and discards them without a credit, so the other planes continue at full rate
and the far end rebuilds the missing cell. A change of TX_MASK takes effect at
the next group start. A plane that becomes active takes part from the next
group start, and group starts then wait for its first credit. A plane that
becomes active less than 3 cycles before a group starts may sit that group
out.

A receive plane whose bit in RX_MASK is set still grants credits and receives.
It discards each cell at once and returns its slot, and the cells that it held
when the mask was set are discarded as well. Its cells are still checked, and
failures are counted in CHECK_ERR k. The plane is an erasure in every group.

A receive plane whose link is down, because its core is in reset or
``prxK_peer_up`` is low, holds no cells and is an erasure at once. Cells that
arrive while the link is down are discarded without a check and are not
counted. After its mask is cleared or its link comes up, a plane takes part
from the first group for which it holds a cell.

Plane Skew
----------

The plane skew S is the difference between the longest and the shortest
one-way latency of the five receive links. At full rate a plane delivers one
cell in 4 cycles, and its 32 slots hold 32 x 4 = 128 cycles (116 ns) of
cells.

A slot on the earliest plane is held from the first beat of its cell until the
credit for it leaves the block. This takes S plus about 12 cycles inside the
block for the beats, the spread of a group across the planes, the check, the
aligner and the read. The next cell for that slot arrives after the credit
round trip R outside the block, counted from the pulse on ``prxK_credit`` to
the first beat of the cell sent on it. Full rate holds while

::

    S + R + 12 <= 128 cycles

which allows about 105 ns of skew less R x 0.909 ns. At the longest round trip
that the link assumptions allow, 2 x 48 + 13 = 109 cycles with this block as
the far transmitter, this leaves 7 cycles (6.4 ns) of skew at full rate.

Larger skew, up to 116 ns (128 cycles), is absorbed at a rate of about
128 / (S + R + 12) of full rate, and no cell is lost while ALIGN_TIMEOUT meets
the rule in section 6.4. Skew beyond the 48 cycles that the link assumptions
allow needs longer links, and then a core reset of at least twice the longest
one-way latency plus 9 cycles (section 9.2).

While a doubtful plane stands beside a lasting erasure (section 6.4), every
group waits for the plane's lag bound L, and each slot is held L cycles
longer. Full rate then holds while S + R + 12 + L <= 128 cycles, and the rate
is about 128 / (S + R + 12 + L) of full rate beyond it.

Receive Alignment
=================

Failed Cells
------------

Each receive plane keeps a queue of 32 headers (sequence, flow and an erased
flag), one per slot in arrival order. The oldest entry is the head of the
plane. A cell that fails its check can't be trusted for its sequence. It is
marked erased and stored with the sequence after the newest entry of the
queue, or with the aligner's expected sequence E when the queue is empty. An
entry stored with E is a guess. A failed cell is discarded instead, with its
slot returned, while its queue is empty and the aligner is unsynchronized, and
while the plane is marked down, unless the aligner holds its group for the
plane (section 6.4). A sequence kept from the plane's last stored cell is not
used for an empty queue, because traffic on the plane may have stopped for a
long time since (a transmit mask at the far end), and the label would then
lie far behind E.

A guess may be a late cell of a group already released. The next cell stored
on the plane settles it, while the guess is still the only other entry of the
queue. If that cell passes its check and carries the sequence of the guess,
the guess is moved one group back in the next cycle, and the aligner drops it
as stale. If it carries the sequence after it, the guess is confirmed and
becomes an ordinary failed cell.

Sequence Windows
----------------

The aligner keeps the expected group sequence E. It classifies the head h of
each unmasked plane by d = (h - E) mod 1024, as listed below.

============  =======  ========================================================
d             Class    Action
============  =======  ========================================================
0             present  The head belongs to group E
1 to 64       ahead    The plane lost its cell of group E, is erased for this
                       group, and keeps its head
960 to 1023   stale    The head is dropped and its slot freed
65 to 959     far      The head is held, and the plane is erased for this
                       group
no head       empty    The aligner waits
============  =======  ========================================================

A failed head with d from 65 to 959 is stale as well. Its sequence was taken
from the queue or from E (section 6.1), so that far from E it tells nothing,
as for a guess stored before E was set to another group and the failed
cells stored after it. In revisions 0x01 to 0x04 a failed head is classed by
d like any other head.

Synchronization
---------------

After a core reset, and after the links of all five planes have been down at
the same time, the aligner is unsynchronized. A plane is live while it is
unmasked and its link is up. The aligner takes E from the first heads that
agree, which are at least 3 live planes with equal head sequences, or all live
planes when fewer than 3 are live. Until then, and while a live plane has no
head, it keeps every head. Once each live plane holds one, it drops the heads
that lie 1 to 64 groups behind the head of another plane, or all of them when
none lies behind another. When the alignment timeout
expires without agreement, the aligner takes E from the oldest head, the one
that every other head lies at most 64 groups in front of. A plane that is
masked only at the far end stays live but delivers nothing, so agreement alone
could then never come. STATUS bit 15 shows that the aligner is synchronized.

While synchronized, far heads agree when they carry the same sequence on at
least 3 live planes, or on every live plane where fewer than 3 are live.
Agreeing far heads move E once every live plane holds a head and no head is
present or ahead. E is then set to the oldest head, the one that every other
head lies at most 64 groups in front of, or to the agreed sequence where no
head is the oldest. A live plane without a head may still receive a cell of
an earlier group, so the move waits for it, at most until the alignment
timeout (section 6.4). While a head is present or ahead, far heads never move
E, and the groups up to them are released with their planes erased. The move
follows a restart of the far end, whose sequence begins again at 0, without
dropping its groups as stale. In revisions 0x01 to 0x05 agreeing far heads
set E to their own sequence at once, and the heads that other live planes
hold before it are then dropped as stale. A far head on fewer
than 3 planes is held only while fewer than 3 planes are present for E. When a
group is released with at least 3 planes present, the far heads of the other
planes are dropped with it, so that a plane out of step can't keep its slots
and hold the far transmitter.

While synchronized, the far end's sequence moves on with every group that it
sends, and while every plane that carries its cells is masked here (RX_MASK,
alone or with TX_MASK at the far end), no group is released and E would stay
behind. A cell that passes its check on a masked plane and lies 64 to 959
groups ahead of E therefore moves E forward, to 32 groups before the cell's
sequence. Where live planes hold far heads, E moves no further than 64 groups
before the oldest of them, and where those far heads lie more than 64 groups
apart, E stays. E never moves while a live plane holds a present, ahead or
stale head.

The rule keeps E within 64 groups of the masked planes' cells, and never moves
E past a head that a live plane holds or is about to receive. A live plane's
cell of a group arrives at most 73 cycles (19 groups at full rate) after a
masked plane's cell of that group, from 48 cycles of latency and the 25 cycles
over which the cells of a group end. While a live plane carries cells, its 32
slots keep the far end within 31 groups of that plane's oldest cell. Once the
masks are cleared, the first heads are present or ahead, or the rule brings E
to 64 groups before them, and the groups from E up to them are released with
every plane erased (their data cells count in LOST). A cell that fails its
check on a masked plane does not move E, so a run of failed cells can leave
the first heads far. So can the cells on the masked planes' links when the
far end clears its mask first, and the far end's first cells on its
unmasked planes when this block clears RX_MASK first. After the masks are
cleared, such far heads set E to the oldest head when every live plane
holds one and they agree as above, or else when the alignment timeout
expires (section 6.4). A failed
cell stored with the old E, or after such a cell, is then dropped as stale
(section 6.2). The groups that such a new E passes are neither released nor
counted. Groups from E up to a plane's first fresh head are released with
the planes that hold no head for them erased. Either way the cells that live
planes carry after the masks are cleared are delivered in order, in
whichever order and at whichever distance in time the two ends clear their
masks. In revisions 0x01 and 0x02 E stays where it was,
and fresh heads can then be dropped as stale. In revision 0x03 the cell moves
E to its own sequence from 65 groups ahead of E, whatever the live planes
hold. In revisions 0x01 to 0x04 far heads that do not agree are dropped at the
timeout (section 6.4), and a failed cell left behind by a new E is a far head,
which erases its plane for the group and is dropped with it.

Release, Timeout and Down Marks
-------------------------------

A group is released when each unmasked plane is present or erased. No group
is released while every receive plane is masked, and E then follows the
masked planes' cells (section 6.3). A plane is erased for the
group in these cases:

* its head failed the check and is not a guess,
* its head is ahead or far,
* it is masked or its link is down,
* the alignment timeout expired while it had no head,
* it is doubtful and settled.

A plane is doubtful when it is marked down and has no head, or when its head
is a guess, since its real cell may still be on its way. A doubtful plane is
settled when one of the following holds:

* no other plane of the group is erased or doubtful, and the group is not
  held,
* the group age has reached the plane's lag bound,
* the alignment timeout expired.

A plane without a head that is neither marked down nor erased does not count
as another erasure, although the group waits for it. When a doubtful plane is
not settled at a decision, the group is held until it is released or E
changes. In a held group a doubtful plane settles only at its lag bound or at
the timeout, so that two planes that are late together are both waited for
after the first one arrives.

The group age counts from the group's first head that is not a guess. It is
the larger of that count and 4 x (n - 1) cycles, where n is the largest
number of entries in the queue of any live plane. A cell takes four beats, so
such a queue holds a head at least that old, and a group that waits in a
backlog keeps its age.

The lag bound of a plane is L = A + 28 cycles. A is the group age in the cycle
in which a present, intact head of the plane appears on its empty queue,
limited to 96 cycles. The 28 cycles are the group fill time, which covers a
later group whose cells are spread further apart at the transmitter. A
measurement lowers L only when the group age started on empty queues with
intact heads. A measurement taken in a backlog only raises L, and none is
taken when the count started on a failed, ahead or far head. L is 28 cycles
after a core reset and while the plane's link is down, and never more than
124 cycles.

The timeout counter runs while any live plane holds a head. Once it has run
for ALIGN_TIMEOUT cycles, the planes without a head are erased at the next
decision and marked down. If at that point no plane is present or ahead for E
and only far heads are held, E is set to the oldest of them, the one that every
other head lies at most 64 groups in front of. This follows a far end that
moved on while no live plane carried its cells, or a skip of its sequence.
Where the far heads lie more than 64 groups apart, so that none is the
oldest, they are dropped and the aligner becomes unsynchronized, so that they
can't hold every buffer. In revisions 0x01 to 0x04 the far heads are always
dropped at this point and the aligner becomes unsynchronized. A head arriving
on the plane clears the mark. A plane whose link is down is marked as well,
until its first head arrives after the link comes up. When the aligner
synchronizes, it clears the marks of the live planes, so that the first groups
wait for every live plane and no cell still on its way is lost at start-up. A group whose cell is lost on one plane right after
synchronization therefore leaves after one timeout. STATUS bits 14:10 show the
marks. Revision 0x05 marks the planes without a head only when the timeout
releases a group, so after it sets E to a far head the first group at the
new E waits a second timeout for them.

A plane that falls silent costs one timeout. After it the plane is the only
doubtful plane of each group and is erased at once. Beside a lasting erasure
(a masked plane, a plane whose link is down, a second silent plane) a silent
plane is erased at its lag bound in every group, which costs latency and, at
a long credit round trip, rate (section 5.6). A doubtful plane whose cell
comes later than its lag bound is erased, and beside another erasure its data
cell is lost.

The timeout must exceed the group fill time plus the skew:

::

    ALIGN_TIMEOUT > 28 + S cycles

A shorter timeout is outside this rule. It erases the late planes of sparse
groups, and cells can then also be lost, delivered twice or out of order. The
default of 192 cycles covers skew up to 163 cycles (148 ns), which leaves 36
cycles of margin at the 128 cycles (116 ns) that the buffers can hold.

Rebuild and Loss
----------------

A released group is restored as listed below.

======================  ========================================================
Erased planes           Outcome
======================  ========================================================
None                    The four data cells are delivered
Plane 4 alone           The four data cells are delivered
One data plane          The cell is restored as the XOR of the other four, its
                        flow as the XOR of their flow fields, and REBUILT counts
                        it
Two or more             The erased data cells are dropped and counted in LOST,
                        and the intact data cells are delivered
======================  ========================================================

The cells are then filtered by flow. Cells of flow 63 are discarded silently,
and cells of flow NUM_FLOWS to 62 are discarded and counted in LOST. REBUILT
counts a restored cell before this filter.

Performance
===========

The block meets the figures below.

==================  ===========================  ==============================================
Figure              Value                        Condition
==================  ===========================  ==============================================
Ingress throughput  1 cell per cycle, 563 Gb/s   Credits available, skew within section 5.6
Egress throughput   1 cell per cycle, 563 Gb/s   ``cout_ready`` high, no flow full
Egress latency      At most 11 cycles            No contention
Pause lag           4 cycles                     Section 3.3
==================  ===========================  ==============================================

Egress latency is counted from the cycle in which the last beat of the latest
plane of a group is at its ``prxK`` port to the cycle in which ``cout_valid``
rises with the first cell of that group. No contention means that the group is
complete without a timeout, the aligner is not stopped, ``cout`` is free, and
the flow of that cell is not paused and has an empty queue.

Register Port
=============

Handshake
---------

The register port uses a four-phase handshake on clk_reg. Inputs are sampled at
rising edges of clk_reg. The phases follow each other as listed below.

=====  =================  ========  ===========================================
Phase  Event              Driver    Rule
=====  =================  ========  ===========================================
1      reg_req rises      host      reg_write, reg_addr and reg_wdata are
                                    stable from this cycle until reg_ack rises
2      reg_ack rises      block     reg_rdata holds the read data while reg_ack
                                    is high, and 0 after a write
3      reg_req falls      host      In any cycle after reg_ack is seen high
4      reg_ack falls      block     After reg_req is seen low. reg_req may rise
                                    again once reg_ack is low
=====  =================  ========  ===========================================

With both domains out of reset, the access takes the times below.

==========================  ===============================  ===========
Interval                    Typical                          Limit
==========================  ===============================  ===========
reg_req rise to reg_ack     2 clk_reg + 6 clk_core, 14 ns    16 clk_reg
reg_req fall to reg_ack     2 clk_reg                        16 clk_reg
==========================  ===============================  ===========

The registers are in the clk_core domain behind a bridge that carries out each
access once. A read returns the value held in the cycle in which the core side
performs the access.

Register Map
------------

The registers are 32 bits wide at the byte addresses below. reg_addr[1:0] are
ignored, unmapped addresses read 0 and ignore writes, fields not listed read 0,
and writes to read-only registers are ignored. Only the core reset sets the
registers to their reset values.

================  ===============  ======  ===========  ==========================================
Address           Name             Access  Reset        Content
================  ===============  ======  ===========  ==========================================
0x0000            ID               RO      see below    Block identifier and revision
0x0004            CONFIG           RO      0x0000_0820  Flow parameters, at NUM_FLOWS = 32
0x0008            TX_MASK          RW      0            Transmit plane mask
0x000C            RX_MASK          RW      0            Receive plane mask
0x0010            ALIGN_TIMEOUT    RW      192          Alignment timeout
0x0014            STATUS           RO                   Link and aligner state
0x0020 + 4k       CHECK_ERR k      RW      0            Counter, k = 0 to 4
0x0040 + 4k       ERASED k         RW      0            Counter, k = 0 to 4
0x0060            REBUILT          RW      0            Counter
0x0064            LOST             RW      0            Counter
0x0068            TX_CELLS         RW      0            Counter
0x006C            RX_CELLS         RW      0            Counter
================  ===============  ======  ===========  ==========================================

ID holds the block identifier, "SAR" in ASCII, and the revision.

=====  ========  ======  ===========  =========================================
Bits   Field     Access  Reset        Description
=====  ========  ======  ===========  =========================================
31:8   BLOCK     RO      0x534152     Block identifier
7:0    REVISION  RO      see below    Revision number
=====  ========  ======  ===========  =========================================

Each revision reads back the ID value below.

========  ===========  ==========================================
Revision  ID           Counter whose count would pass 0xFFFF_FFFF
========  ===========  ==========================================
0x01      0x5341_5201  Wraps (section 8.3)
0x02      0x5341_5202  Saturates (section 8.3)
0x03      0x5341_5203  Saturates (section 8.3)
0x04      0x5341_5204  Saturates (section 8.3)
0x05      0x5341_5205  Saturates (section 8.3)
0x06      0x5341_5206  Saturates (section 8.3)
========  ===========  ==========================================

CONFIG gives the flow parameters of the build.

=====  =========  ======  ======  =============================================
Bits   Field      Access  Reset   Description
=====  =========  ======  ======  =============================================
7:0    NUM_FLOWS  RO      32      Number of flows
15:8   ENTRIES    RO      8       Entries per flow in each reassembly bank,
                                  floor(256 / NUM_FLOWS)
=====  =========  ======  ======  =============================================

TX_MASK masks transmit planes. A change takes effect at the next group start.

=====  ========  ======  ======  ==============================================
Bits   Field     Access  Reset   Description
=====  ========  ======  ======  ==============================================
4:0    TX_MASK   RW      0       Bit k set masks transmit plane k
=====  ========  ======  ======  ==============================================

RX_MASK masks receive planes. The aligner samples it at each decision.

=====  ========  ======  ======  ==============================================
Bits   Field     Access  Reset   Description
=====  ========  ======  ======  ==============================================
4:0    RX_MASK   RW      0       Bit k set masks receive plane k
=====  ========  ======  ======  ==============================================

ALIGN_TIMEOUT sets the alignment timeout of section 6.4.

=====  ========  ======  ======  ==============================================
Bits   Field     Access  Reset   Description
=====  ========  ======  ======  ==============================================
15:0   TIMEOUT   RW      192     Timeout in clk_core cycles
=====  ========  ======  ======  ==============================================

STATUS shows the state of the links and the aligner at the time of the read.

=====  ========  ======  ======  ==============================================
Bits   Field     Access  Reset   Description
=====  ========  ======  ======  ==============================================
4:0    TX_UP     RO      0       Bit k: ptxK_up and ptxK_peer_up are high
9:5    RX_UP     RO      0       Bit 5 + k: prxK_up and prxK_peer_up are high
14:10  DOWN      RO      0x1F    Bit 10 + k: receive plane k is marked down
15     SYNCED    RO      0       The aligner is synchronized
=====  ========  ======  ======  ==============================================

Counters
--------

Each counter register is one 32-bit field COUNT, read and write, reset to 0.
The counters count the events below.

===============  ==============================================================
Counter          Event
===============  ==============================================================
CHECK_ERR k      A cell on receive plane k failed its check or was abandoned,
                 masked planes and discarded cells included
ERASED k         A group was released with plane k erased, for any cause
                 including the mask
REBUILT          A data cell was restored by XOR
LOST             A data cell was dropped in a group with two or more erasures,
                 or a cell had a flow from NUM_FLOWS to 62
TX_CELLS         A cell was accepted at ``cin``
RX_CELLS         A cell was delivered at ``cout``
===============  ==============================================================

Several events in one cycle are all counted, so an increment n is 0 or 1 for
each counter but LOST. All LOST events of one group, its dropped cells and its
cells of a flow from NUM_FLOWS to 62, are counted in the same cycle, and LOST
rises by at most 4 in a cycle.

The table below gives the next value of a counter that holds C, for a total
increment n in one cycle and a written value W, and is the only statement of
these rules. From revision 0x02 on, a count that would pass 0xFFFF_FFFF stops there,
and a saturated counter leaves 0xFFFF_FFFF only by a register write or a core
reset. A read doesn't change it, and software can't tell a saturated counter
from one that has counted exactly 2^32 - 1 events.

===========================  ===========================  ===========================
Case                         Revision 0x01                Revisions 0x02 to 0x06
===========================  ===========================  ===========================
Event                        (C + n) mod 2^32             min(C + n, 0xFFFF_FFFF)
Write                        W                            W
Write and event              (W + n) mod 2^32             min(W + n, 0xFFFF_FFFF)
Core reset, with or without  0                            0
a write or event
===========================  ===========================  ===========================

Resets
======

Reset of One Domain
-------------------

``rst_core_n`` and ``rst_reg_n`` are asynchronous inputs. Each is synchronized
by two flops in its clock domain and then distributed as a synchronous
reset. The ports take the states below from at most 8 cycles of the domain
clock after the reset input falls until at least the cycle in which it rises,
and leave them within 8 cycles after it rises.

==============================  ======================================  ===================
Port                            ``rst_core_n`` low alone                ``rst_reg_n`` low alone
==============================  ======================================  ===================
cin_ready                       0                                       Normal
cin_valid, cin_data, cin_flow   Ignored                                 Normal
cout_valid                      0, a cell on the port is withdrawn      Normal
cout_data, cout_flow            No meaning                              Normal
cout_ready, cout_pause          Ignored                                 Normal
ptxK_valid                      0                                       Normal
ptxK_up                         0                                       Normal
ptxK_credit                     Ignored, the count is held at 0         Normal
prxK_valid and its beats        Discarded                               Normal
prxK_credit                     0                                       Normal
prxK_up                         0                                       Normal
reg_req                         A new access waits for the core         Ignored
reg_ack, reg_rdata              An access under way completes with      0
                                reg_rdata = 0 (section 10)
scan_out                        Unaffected                              Unaffected
==============================  ======================================  ===================

A core reset returns all registers and counters to their reset values, and the
cells inside the block are lost. A register reset alone resets only the clk_reg
side of the bridge. The registers keep their values and traffic continues.

No port accepts a transfer while the logic behind it is in reset. A transfer
that completes before the reset reaches the port is accepted and then lost with
the other contents of the block. A transfer offered in the first cycle after a
reset ends is taken. A cell held on ``cin`` from that cycle is accepted once
``cin_ready`` rises, and a register access requested in that cycle is carried
out, after waiting for the other domain if it is still in reset.

Minimum Lengths
---------------

Each reset must be held low for the length below while its clock runs.

============  ======================  ========================================
Reset         Minimum                 Covers
============  ======================  ========================================
rst_core_n    128 clk_core (116 ns)   2 x 48 + 4 + 3 + 2 = 105 cycles
rst_reg_n     8 clk_reg (32 ns)       2 + 2 + 2 = 6 cycles
============  ======================  ========================================

A core reset must last until the far ends have seen ``_up`` fall and all that
they sent before has arrived and been discarded. The fall of ``_up`` reaches a
far end within 48 cycles. A cell or credit that the far end sent just before
then arrives within another 48 cycles, and a cell takes 4 beats. The
synchronizer with the first reset stage takes 3 cycles and the reset tree 2.
This gives 2 x 48 + 4 + 3 + 2 = 105 cycles, and 128 cycles leave 23 cycles of
margin. With a shorter reset, a receiver could grant its 32 slots again while
the far transmitter still held credits from before, and overrun a slot. The
fabric interface must hold the resets of the far end to the same rule.

The clk_reg side of the bridge needs 2 cycles of synchronizer and 2 of reset
tree, and after the reset it samples the acknowledge of the core side through
its 2-stage synchronizer before it takes a request. This gives 6 cycles, which
8 cycles cover.

Concurrent Events
=================

The table below gives the outcome where two events meet on one register,
resource or port in the same cycle, or states that the order is free.

+------------------------------------+----------------------------------------------------------+
| Events                             | Outcome                                                  |
+====================================+==========================================================+
| Register write and counter event   | The written value plus the increment, as the table of    |
|                                    | section 8.3 gives for each revision                      |
+------------------------------------+----------------------------------------------------------+
| Register read and counter event    | The read returns the value before the event              |
+------------------------------------+----------------------------------------------------------+
| ALIGN_TIMEOUT write while the      | Free whether the running timer uses the old or the new   |
| timeout counter runs               | value. The next group uses the new value                 |
+------------------------------------+----------------------------------------------------------+
| TX_MASK write during a group       | Takes effect at the next group start (section 5.2). A    |
|                                    | group that has started keeps the old mask                |
+------------------------------------+----------------------------------------------------------+
| RX_MASK write during a group       | Sampled at each aligner decision. A group decided before |
|                                    | the write keeps the old mask                             |
+------------------------------------+----------------------------------------------------------+
| cout_pause[f] rises while a cell   | Free whether the cell bypasses or is queued. The lag of  |
| of flow f can bypass the queue     | section 3.3 holds either way                             |
+------------------------------------+----------------------------------------------------------+
| Write and read of one reassembly   | Never in one cycle. The scheduler reads the bank that is |
| bank                               | not written, which can only change the order between     |
|                                    | flows                                                    |
+------------------------------------+----------------------------------------------------------+
| Credit pulse in the cycle of a     | Both take effect and no credit is lost. Free whether the |
| reservation                        | new credit serves that reservation                       |
+------------------------------------+----------------------------------------------------------+
| Credit pulse while ptxK_peer_up is | Ignored                                                  |
| low                                |                                                          |
+------------------------------------+----------------------------------------------------------+
| Core reset and a transfer at cin   | A cell accepted before cin_ready falls is lost. None is  |
|                                    | accepted after                                           |
+------------------------------------+----------------------------------------------------------+
| Core reset and a cell waiting at   | The cell is withdrawn and lost                           |
| cout                               |                                                          |
+------------------------------------+----------------------------------------------------------+
| Core reset during a cell on ptxK   | The cell is cut. Free whether the far end counts it as   |
|                                    | an abandoned cell or discards it as a link down          |
+------------------------------------+----------------------------------------------------------+
| ptxK_peer_up falls during a cell   | Free whether the cell is finished or cut                 |
| on ptxK                            |                                                          |
+------------------------------------+----------------------------------------------------------+
| Core reset during a cell on prxK   | The cell is discarded. All slots are granted again after |
|                                    | the reset                                                |
+------------------------------------+----------------------------------------------------------+
| The link of prxK goes down during  | The cell is discarded. Free whether it counts in         |
| a cell                             | CHECK_ERR k                                              |
+------------------------------------+----------------------------------------------------------+
| Core reset before a register       | The access waits until the core leaves reset             |
| access                             |                                                          |
+------------------------------------+----------------------------------------------------------+
| Core reset during a register       | reg_ack rises with reg_rdata = 0. A write may or may not |
| access                             | take effect before the reset, which sets the registers   |
|                                    | to reset values either way. After the reset the core     |
|                                    | side carries out only a new request                      |
+------------------------------------+----------------------------------------------------------+
| Register reset during a register   | reg_ack and reg_rdata are 0 and the access is not        |
| access                             | acknowledged. The core side finishes it, and a write     |
|                                    | takes effect at most once. The bridge then waits for the |
|                                    | acknowledge of the core side to fall before it takes a   |
|                                    | request                                                  |
+------------------------------------+----------------------------------------------------------+
| Both resets together               | The order in which they end is free. A request waits for |
|                                    | both domains                                             |
+------------------------------------+----------------------------------------------------------+

