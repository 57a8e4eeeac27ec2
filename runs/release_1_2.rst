..
   ===========================================================================
   release_1_2.rst : closing make signoff of release 1.2
   ===========================================================================

=====================================
Release 1.2: closing ``make signoff``
=====================================

1 Run
=====

Release 1.2 is commit ``b39b6e2``. It hands the repair of the top's ECO
stage to the router's repair loop on extracted wires (record
``cct_top_eco_2``) and keeps the RTL, constraints and every stage up to the
top's route stage of releases 1.0 and 1.1. ``make signoff RECORD=1`` ran
once on a clean checkout of that commit, with an empty build folder, at
four threads, from 14:17 to 16:23 UTC on 25 December 2026. It built both
levels from the RTL to GDS, ran the sign-off command on the partition and
then on the top with ``--record``, and then the project's own checks. It
ended with "signoff: 7 passed, 3 open, 0 failed" and "signoff: not signed
off". The partition is SIGNOFF PASS and the top SIGNOFF OPEN, with four
checks open and every miss listed in signoff/pending.

The run's table::

    check                  result figure
    build_quad_labeler     PASS   stage eco setup_wns_ns 0.522 hold_wns_ns 0.147 cells 41099 drc_violations 0
    build_cct_top          PASS   stage eco setup_wns_ns -0.909 hold_wns_ns 0.037 cells 86152 drc_violations 0
    signoff_quad_labeler   PASS   SIGNOFF PASS quad_labeler: 26 passed; not applicable: lock, frozen, macros,
                                  rebuilt, levels, goals, faults, record
    signoff_cct_top        OPEN   SIGNOFF OPEN cct_top (not signed off): 25 passed; open: antenna, slack,
                                  electrical, goals; not applicable: lock, frozen, rebuilt, faults, record
    flat_timing            OPEN   setup -0.993 ns (func slow) hold 0.037 ns (func fast)
    scan_shift             PASS   8 chains of 1065 to 1066 flops, spread 0.1% (at most 10%)
    netlist_reset          PASS   cases.txt: 4 passed, 0 failed
    netlist_mbist          PASS   5125 cycles (at most 12000) cases.txt: 21 passed, 0 failed
                                  netlist_cases.txt: 11 passed, 0 failed
    floorplan_check        OPEN   12 items pass, failing: utilization outline chains
    failing_cases          PASS   13 cases failed as expected

The top's ECO stage gave the figures of the scratch trial E12 of record
``cct_top_eco_2`` (setup -0.909 ns, hold +0.037 ns at the stage's own
extraction), and the sign-off figures of that trial. The run wrote
runs/signoff.csv.

The clean checkout stood in a folder without the locked limits beside it,
so the sign-off command judged the ``lock`` check not applicable at both
levels. Run from the repository, where they stand, ``signoff run
signoff/<block>.toml --only lock`` passed at both levels (2 of 2 items
each) on the same limit files.

2 Partition
===========

The partition's layout and figures are those of releases 1.0 and 1.1.
Lines from the run::

    PASS  antenna      1 of 1 items passed, 210 s
    PASS  lvs          9 of 9 items passed, 445 s
    PASS  electrical   13 of 13 items passed, 789 s
    PASS  slack        42 of 42 items passed, 790 s
    PASS  drc          3 of 3 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 1516 s

Setup +0.608 ns and hold +0.138 ns, 35,966 synthesized cells, 20.555 mW on
the workload run, 0.241 mV of static drop, 99.5% of lines and 99.2% of
branches covered, 29 of 30 mutants and 20 of 20 in control logic caught.

3 Top
=====

Of the top's checks 25 passed, DRC, LVS, crossings, levels, equiv, rtl,
gatesim, mutants, power and ir among them, and four stay open, each with its
row in signoff/pending::

    OPEN  antenna      0 of 1 items passed, 973 s
            fail nets: 25 nets break an antenna rule: band_u_quad3_lane_data_0__net on met5
            at antload48/A (ratio 4191.64, at most 3312.80), ...
    OPEN  electrical   25 of 28 items passed, 1058 s
            fail slew/func/ss_100C_1v60: 19 pins over; worst rebuffer2/A 1.197 ns (at most 1)
    OPEN  slack        67 of 69 items passed, 1061 s
            fail setup/func/ss_100C_1v60: -0.98684 ns (at least 0), u_hit_store.u_store.g_chain[30].mask[1]
            to u_hit_store.u_store.g_chain[8].head[6]; 911 of 33642 endpoints miss, by 333 ns in all
            fail setup/mbist/ss_100C_1v60: -0.8517 ns (at least 0), u_merge.g_quadrant[0].u_frag_queue.read_pointer
            to u_merge.u_union.fold_first[25]; 89 of 33589 endpoints miss, by 25.3 ns in all
    PASS  drc          3 of 3 items passed, 2824 s
    PASS  lvs          12 of 12 items passed, 2993 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 9.3408e+06 (at most 7e+06)

Hold +0.005 ns at the fast corner (shift mode, dispatch's ``walk_slice[0]``
to a chain head register), recovery and removal pass, and no pin breaks the
capacitance limit. The slew misses are at the slow corner alone. 55,731
synthesized cells, 230.2 mW on the workload run (136.5 mW of it in the
SRAMs, at their typical Liberty power), 0.518 mV of static drop, 99.8% of
lines and 99.2% of branches covered, 30 of 30 mutants and 18 of 20 in
control logic caught.

The sign-off command's timing table of this run
(``timing/<mode>/ss_100C_1v60/sta.tsv``) lists every endpoint with negative
setup slack. The table below counts them
by unit, with the worst slack of each, at the slow corner.

================================  ================  ================
Unit                              func              mbist
================================  ================  ================
store (``u_hit_store.u_store``)   758, -0.987 ns    48, -0.612 ns
merge, union                      20, -0.852 ns     20, -0.852 ns
``equiv_ready`` of ``u_quad3``    1, -0.822 ns      1, -0.822 ns
collar of bank 3, high word       1, -0.704 ns      1, -0.704 ns
dispatch                          20, -0.635 ns     none
output stage                      24, -0.634 ns     none
intake                            77, -0.510 ns     9, -0.165 ns
merge, sums                       2, -0.509 ns      2, -0.509 ns
pass-through, second stage        3, -0.382 ns      3, -0.382 ns
``equiv_ready`` of ``u_quad2``    1, -0.270 ns      1, -0.270 ns
registers, boundary, memory test  4, -0.227 ns      4, -0.227 ns
and a collar of bank 1
================================  ================  ================

The table below compares the top with release 1.1.

=====================  ==================  ==================
Figure                 Release 1.1         Release 1.2
=====================  ==================  ==================
Setup, func            -1.937 ns (1,407)   -0.987 ns (911)
Setup, mbist           -1.320 ns (82)      -0.852 ns (89)
TNS, func              -811.7 ns           -333.0 ns
Hold                   +0.062 ns           +0.005 ns
Slew, slow corner      39 pins             19 pins
Slew, typical/fast     8 / 3 pins          none
Capacitance            none                none
Antenna                27 nets             25 nets
Power                  230.7 mW            230.2 mW
=====================  ==================  ==================

4 Own checks
============

- Flat timing across both levels, in func, shift and mbist at the slow and
  fast corners: -0.993 ns setup in func and in mbist at the slow corner,
  both listed; hold +0.037 ns at the fast corner. The worst path of both
  modes runs from the last flop of the top's scan chain 1 to the port
  ``scan_out[1]``, which neither mode samples. The store's chain registers
  follow at -0.909 ns in func, and merge's union registers at -0.810 ns in
  mbist.
- Scan shift: every chain of both levels shifts its exact length, and the
  spread of the top's chains with the partition's, 19.3%, is listed.
- Four-state reset: 4 of 4 runs pass.
- Memory test on the final netlist: 5,125 cycles, and a fault in each of the
  ten macros in turn sets that macro's fail bit alone (21 of 21 cases, 11 of
  11 netlist cases).
- Floorplan and scan check: 12 items pass over both levels; the top's
  utilization (42.2%), outline (9.341 mm2, 1.61:1) and chain spread
  (19.3%) are listed.
- The 13 failing cases of the netlist checks, the clock report and the
  views' corner order each failed as expected.

5 Not covered
=============

The SRAMs have typical models only, so every path and power figure that
involves them is an estimate. The bench was run by the sign-off command in
Verilator alone. ``make handoff`` is not part of ``make signoff``; it was
run afterwards on the same build folder (section 6).

6 Hand-off
==========

``make handoff`` on the same build folder ended with exit status 0. For each
level it wrote the GDS, the LEF, the netlist of the final stage (the ECO
stage at both levels), Liberty and SPEF for each of the three corners and
one SDC for each mode (func and shift for the partition, func, shift and
mbist for the top). Its view-order check found the 276 clocked outputs of
the top's slow view and the 67 of the partition's in corner order.
