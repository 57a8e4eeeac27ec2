..
   ===========================================================================
   quad_labeler_route_1.rst : first routed partition and whole sign-off
   ===========================================================================

==============================================
Quadrant labeler, first route and sign-off run
==============================================

1 Run
=====

The partition of commit ``ec86c12`` (lane-word, marker and slice_ready
faults fixed, outputs from flops, row clock gates) was built by
``make quad_labeler-handoff`` with four threads and the fixed seed: clock
tree, global and detailed routing on met1 to met4 with antenna repair, the
ECO stage on the extracted routed layout, fill, GDS and the hand-off views.
The whole sign-off command then ran on the ECO stage's DEF and the GDS, in
both modes (func, shift) and at the three corners, in 37 minutes.

2 Result
========

The verdict is SIGNOFF FAIL. Layout, timing structure and physical checks
pass: placement, routing, antenna, grid, DRC, LVS, crossings, equivalence,
electrical, parasitics, corners, clocks, constraints and exceptions. The
lines below are from the report.

::

    FAIL  size         fail cells: 69265 cells (at most 60000), buffers and ties aside; 40000 planned
    FAIL  slack        fail setup/func/ss_100C_1v60: -0.19473 ns (at least 0), u_equiv.sent_joins[2]$_DFF_PN0_/Q
                       to u_map.g_bank[1].g_row[10].u_gate.u_cell/GATE; 191 of 21452 endpoints miss
    OPEN  bench        13 of 15 items passed (workload 1,987.9 hits per 1,000 cycles, boundary)
    FAIL  gatesim      8 of 24 items passed (records missing from one of three random starts)
    ERROR coverage, mutants, power, ir: the workload run fails, so they cannot run
    ERROR record       runs/signoff.csv has no row for quad_labeler

The workload miss came from the label reserve of ten, which held
``lane_ready`` low for 26 cycles of the window with 23 labels live. The
reserve was set back to the specification's 4 x ``LANES``, and the workload
then reached 2,000.0 (commit ``c606cea``). The worst setup path runs from the
join record flags through the map row's clock gate enable, and a later
partition RTL (commit ``eee34e2``) gives +0.097 ns at the flow's own routed
ECO stage. The gate-level misses from one random start were not diagnosed in
this run.

3 Figures
=========

The table below gives the sign-off figures of this run.

===========================  ==========================
Figure                       Value
===========================  ==========================
Logic cells (synthesis)      69,265 (10,694 registers)
Placed cells, cell area      85,614, 764,991 um2
Die                          1085.6 x 1085.3 um
Utilization                  67.9%
Setup slack, slow corner     -0.195 ns (func)
Hold slack, fast corner      +0.161 ns
Clock latency, slow          3.05 ns
Clock skew                   0.258 ns
Port register skew           0.169 ns
Router and DRC violations    0 and 0
Wire length                  3.92 m
===========================  ==========================

Power, IR drop, coverage and mutants were not measured, and the run was not
recorded with ``--record``.
