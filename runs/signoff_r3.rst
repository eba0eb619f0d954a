..
   ----------------------------------------------------------------------------
   signoff_r3.rst : first whole sign-off run, excerpt
   ----------------------------------------------------------------------------

=====================================
First whole sign-off run on run R3
=====================================

The run was made with ``make signoff-layout`` on the routed block R3 (RTL of
2b34728), with the configuration and constraints as they stood at 07:25 UTC.
It ended in SIGNOFF FAIL after about 80 minutes. The checks below are listed
with their status as report.json gives them.

========================================  ========================================
Checks                                    Status
========================================  ========================================
lock, design, bench, coverage, mutants    pass
size, equiv, rtl, crossings               pass
placement, macros, grid, routing          pass
drc, lvs                                  pass
corners, parasitics, clocks               pass
constrained, exceptions, goals            pass
frozen, antenna, rebuilt, levels, faults  n/a
gatesim, structure, slack, electrical     fail
sdc                                       fail
power, ir, record                         error
========================================  ========================================

The failing lines, shortened, are these::

    gatesim     final/test=workload: BENCH FAIL cycle 212: scan_out not 0 in functional mode
    structure   2 unread inputs not listed under [[allow]]: reg_addr[0], reg_addr[1]
    slack       hold/shift/FF: -0.081166 ns, u_reg_bridge.request_addr[15] to acc_addr[15];
                48 of 43102 endpoints miss
    slack       output_hold/shift/FF: -0.003746 ns, reg_rdata[28] to scan_out[15]
    electrical  slew/func/SS: 5 pins over; worst g_tx[1].u_tx_plane.link_data[85]/SI
                0.4465 ns (at most 0.32)
    sdc         input_delay/func: scan_in[0] and 15 more: no [[timing.port]] gives input_ns
    power, ir   the workload test=workload fails on the final netlist (scan_out check)
    record      runs/signoff.csv has no row for fairmont_sar

Three causes were answered after the run and not yet re-run: the bench's
``scan_out`` check asserted a value that the specification no longer gives
(gatesim, power, ir), the two unread address bits are listed with their
reason (structure), and the scan ports got a functional budget (sdc, which the
early run then passed). Hold in shift mode, one output hold in shift and five
slew misses behind hold-buffer chains stand in ``signoff/pending``.

Later whole run, R5
===================

A second whole run on R5 (``fairmont_sar_layout.rst``) passed every check but
three. Electrical was open on four slew pins at the inverted scan_mode select
of the scan port gates (worst 440.4 ps against 320 ps), record was open, and
gatesim, power, ir and slack failed only on pending rows under which nothing
failed any more. Its figures were::

    setup_slack_ns=0.010062 hold_slack_ns=0.016139 power_mw=173.47
    ir_drop_pct=2.664 clock_skew_ns=0.084785 clock_slew_ps=58.259

R6 gave the select a strong inverter. Sign-off's electrical and slack checks on
R6 failed only on the same stale rows, with setup at +30.1 ps and hold at
+14.3 ps. The other checks have not been run on R6.
