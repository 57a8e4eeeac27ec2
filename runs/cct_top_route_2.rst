..
   ===========================================================================
   cct_top_route_2.rst : routed top on the frozen RTL
   ===========================================================================

==================================
Top, routed layout on frozen RTL
==================================

1 Run
=====

Both levels were built by ``make ci`` on commit ``b4ef67e`` at four threads
with the fixed seed, from the RTL that section 8 of the specification
freezes. The partition is the layout of ``quad_labeler_route_2``, rebuilt
with the same figures.

2 Changes since the first routed top
====================================

Five changes reached the top at once. The partition's outputs drive the
band wires through ``buf_16`` cells at their pins (``quad_labeler_route_2``).
The abstract now gives each partition pin's gate area on every layer, so the
flow's antenna check sees what sign-off sees. The reset ports' input delays
count from the ideal clock edge. Intake compares each hit's bucket with all
candidates at once, and the store registers each bank write before the banks,
so no clock gate enable comes from the intake's logic. Merge takes slice-done
records with its boundary records.

A route of the top with the new partition views but before the intake, store
and merge changes overflowed in global routing, with 3,646 nets to cross the
middle of the die on 3,222 tracks and merge logic spread into the east column
and the store's channels. The run with all five changes routed without
overflow. No single cause was isolated, so the routing margin there is thin.

3 Figures
=========

The table below compares the first routed top with this one.

==============================  =====================  ====================
Figure                          ``cct_top_route_1``    This run
==============================  =====================  ====================
Placed setup WNS                -1.388 ns              -1.139 ns
Routed setup WNS                -2.411 ns              -1.321 ns
Routed setup TNS                -515.5 ns              -461.9 ns
Routed hold WNS (fast)          +0.082 ns              +0.090 ns
Router DRC, antenna nets        0, 1                   0, 3
Flat timing, func slow          -2.354 ns              -1.321 ns
Cells, cell area                87,853, 8.17 mm2       87,454, 8.15 mm2
Die                             13.667 mm2             13.626 mm2
Top utilization                 20.3%                  20.5%
Scan chains                     12 of 1,335-1,347      12 of 1,347-1,364
==============================  =====================  ====================

The worst paths of the routed stage are below. The first is the recovery
check from merge's reset register to the boundary map's flops. The others
are a hit input through the hold buffers that the fast corner asked for, the
skid registers into the store's chain masks, and merge's boundary stage into
its union stage. All of them sit under a clock tree of about 9 ns
(``cct_top_clock_1``).

::

    -1.321  u_merge_reset_stage.held -> u_merge.u_boundary.g_bank[1].g_quadrant[3].g_pixel[22].stored_valid
    -1.198  hit0_data[13] -> u_hit_store.u_intake.u_skid0.out_data[49]
    -1.154  u_hit_store.u_intake.u_skid1.out_data[84] -> u_hit_store.u_store.g_chain[4].mask[3]
    -1.030  u_merge.u_boundary.op_y[3] -> u_merge.u_union.y_root[1]

At placement, the worst path runs from dispatch's lane registers to
``u_quad1``'s inputs across about 2 mm of band wire (-1.139 ns), followed by
the scan inputs into ``u_quad1`` in functional mode (-0.594 ns).

4 Whole sign-off run
====================

The whole sign-off command ran on this layout from commit ``181024b`` with
``--record`` (runs/signoff.csv), in 51 minutes at six threads, after the
partition's own run of the same layout. The verdict is SIGNOFF FAIL. The
testbench, coverage, mutants, gate-level simulation, equivalence, LVS,
routing, power, static IR drop, placement, grid and constraints pass. The
failing and open lines are below.

::

    FAIL  crossings    9 of 11 items passed
            fail qualified/u_apb.hold_write: scan_out[4] takes u_apb.hold_addr with no select, enable or clock gate ...
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row cct_top:antenna: remove the row
    FAIL  drc          3 of 4 items passed
            fail rule/ct.1_b: 12 of 'ct.1_b : maximum length of mcon : 0.17um' at (1451.19, 1551.85) ...
    FAIL  levels       0 of 1 items passed
            fail quad_labeler: build/signoff/quad_labeler/report.json says FAIL
    OPEN  electrical   16 of 28 items passed
            fail slew/func/ss_100C_1v60: 111 pins over; worst rebuffer901/A 2.055 ns (at most 1)
    OPEN  slack        63 of 69 items passed
            fail recovery/func/ss_100C_1v60: -1.4209 ns, u_merge_reset_stage.held to u_merge.u_boundary...
            fail setup/func/ss_100C_1v60: -1.3587 ns, hit0_data[13] to u_hit_store.u_intake.u_skid0.out_data[49]
            fail output_setup/func/ss_100C_1v60: -0.11721 ns, u_quad3/scan_out[4] to scan_out[40]
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=61061 power_mw=238.24 setup_slack_ns=-1.4209 hold_slack_ns=0.086014

The crossing entry for the scan outputs named the APB flops that ended two
chains in an earlier layout. It now names those of this one, and the check
then passed 11 of 11 on its own. The antenna check passed, and only the
stale pending row failed it, which is gone. The twelve DRC faults lie 6.79 um
into an ``sdfstp_1`` flop of the store's free map in every case, on the li1
shape of its ``SET_B`` pin, where a second contact overlaps the cell's own
at (6.64, 1.445) um. The router's access to that pin is the likely source,
which has not been confirmed. The levels check fails
because the partition's run ended FAIL on its mutant check, which later
testbench checks closed (28 of 30 caught in a mutant-only run); neither whole
run has been repeated since. The mutant check's proofs of its survivors were
stopped by the machine's memory limit, so its survivors were not tried for
equivalence.

After the mended crossing entry, the partition's repeated run (SIGNOFF OPEN)
and the removal of the stale rows, the whole run was repeated on the same
layout from commit ``932415a`` with ``--record``, in 43 minutes at six
threads. The verdict is SIGNOFF OPEN: 26 checks pass, crossings and antenna
among them, and every open item is listed in signoff/pending.

::

    OPEN  electrical   16 of 28 items passed
    OPEN  slack        63 of 69 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/ct.1_b: 12 of 'ct.1_b : maximum length of mcon : 0.17um'
    OPEN  levels       0 of 1 items passed
            fail quad_labeler: build/signoff/quad_labeler/report.json says OPEN [open: listed at the block's level]
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN cct_top (not signed off): 26 passed; open: drc, slack, electrical, levels

5 Not done
==========

No ECO ran on this layout. The three antenna nets of the flow's own check are
met5 wires into the partitions that the repair rounds do not cure, and
sign-off counts none of them.
