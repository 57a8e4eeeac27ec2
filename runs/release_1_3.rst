..
   ===========================================================================
   release_1_3.rst : closing make signoff of release 1.3
   ===========================================================================

=====================================
Release 1.3: closing ``make signoff``
=====================================

1 Run
=====

Release 1.3 mends the defects of the flush, the idle restart, the label
table and the APB bridge's core-ready level (README, section 2), keeps the
scan ports of the north partitions' chains on the north edge (record
``cct_top_route_5``) and lays both levels out again. ``make signoff
RECORD=1`` ran once on a clean checkout of commit ``7f7e6e5``, with an empty
build folder, at four threads, from 06:10 to 07:39 UTC on 26 December
2026. It built both levels from the RTL to GDS, ran the sign-off command on
the partition and then on the top with ``--record``, and then the project's
own checks. It ended with "signoff: 7 passed, 1 open, 2 failed".

The run's table::

    check                  result figure
    build_quad_labeler     PASS   stage eco setup_wns_ns 0.335 hold_wns_ns 0.148 cells 44522
                                  drc_violations 0
    build_cct_top          PASS   stage eco setup_wns_ns -0.835 hold_wns_ns 0.063 cells 88549
                                  drc_violations 0
    signoff_quad_labeler   PASS   SIGNOFF PASS quad_labeler: 26 passed; not applicable: lock,
                                  frozen, macros, rebuilt, levels, goals, faults, record
    signoff_cct_top        FAIL   SIGNOFF FAIL cct_top (not signed off): 23 passed; failed:
                                  crossings, clocks; open: antenna, slack, electrical, goals; not
                                  applicable: lock, frozen, rebuilt, faults, record
    flat_timing            FAIL   setup -1.402 ns (func slow) hold -0.127 ns (func fast)
    scan_shift             PASS   8 chains of 1070 to 1071 flops, spread 0.1% (at most 10%)
    netlist_reset          PASS   cases.txt: 4 passed, 0 failed
    netlist_mbist          PASS   5125 cycles (at most 12000) cases.txt: 21 passed, 0 failed
                                  netlist_cases.txt: 11 passed, 0 failed
    floorplan_check        OPEN   11 items pass, failing: utilization outline pin_sides chains
    failing_cases          PASS   13 cases failed as expected
    signoff: 7 passed, 1 open, 2 failed
    signoff: not signed off

The top's sign-off failed its crossings and clocks checks::

    FAIL  crossings    7 of 11 items passed, 202 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry:
            u_apb_reset_sync.stage2 (pclk) to scan_out[5] (clk_core)
            fail other/u_apb.prdata: u_apb.prdata, u_apb.core_wait, scan_out:
            matches no crossing that an earlier entry has not taken
            fail qualified/u_apb.hold_write: scan_out[4] takes u_apb.hold_addr
            with no select, enable or clock gate that follows from a listed
            synchroniser out of pclk
    FAIL  clocks       21 of 24 items passed, 2483 s
            fail slew/func/tt_025C_1v80: 166.81 ps (at most 150),
            u_merge.u_boundary.g_bank[0].g_quadrant[0].g_pixel[22].stored_tick[1]$_DFF_P_/CLK;
            7 of 15916 pins over

Chains are stitched by location, so the ``pclk`` flops that end chains 4
and 5 follow the layout: in this one they are ``u_apb.hold_addr[5]`` and
``u_apb_reset_sync.stage2``, where the entry still named the
``u_apb.prdata`` and ``u_apb.core_wait`` of the earlier layout, and
``signoff run signoff/cct_top.toml --only crossings`` on the same build
passed (11 of 11 items) once the entry named the new ones. The clock slew
miss at the typical corner is the same in every mode, at seven register
clock pins of merge's boundary map behind one gated branch; no pending row
listed it. Commit ``928ad24`` names the new chain ends and lists the clock
slew as open, and the top's whole sign-off ran again with ``--record`` from
that commit on the same build folder, from 07:36 to 08:25 UTC. Commit
``928ad24`` also holds the directed cases added for the surviving mutants.
Its RTL, constraints and flow scripts are those of ``7f7e6e5`` but for a
comment in the top's floorplan script. runs/signoff.csv holds the
partition's figures of the first run and the top's of the second.

The clean checkout and the second run's clone stood in folders without the
locked limits beside them, so the sign-off command judged the ``lock`` check
not applicable. Run from the repository, where they stand, ``signoff run
signoff/<block>.toml --only lock`` passed at both levels on the same limit
files.

2 Partition
===========

The partition's RTL changed for the end marker and the label fold, release
and early close, and it was laid out again: 37,656 synthesized cells
(35,966 before), a die of 840.88 x 840.48 um (about 827 um before) and
67.7% utilization after routing. Lines from the first run::

    PASS  antenna      1 of 1 items passed, 81 s
    PASS  electrical   13 of 13 items passed, 464 s
    PASS  slack        42 of 42 items passed, 465 s
    PASS  lvs          9 of 9 items passed, 618 s
    PASS  drc          3 of 3 items passed, 895 s
    PASS  mutants      2 of 2 items passed, 1207 s
    SIGNOFF PASS quad_labeler: 26 passed

Setup +0.567 ns and hold +0.140 ns, 21.414 mW on the workload run, 0.412 mV
of static drop (0.023%), 99.5% of lines and 98.9% of branches covered, 28
of 30 mutants and 19 of 20 in control logic caught. The cases added for
the surviving mutants (in ``928ad24``) took the partition's bench to 29 of
30 and 20 of 20 (``signoff run signoff/quad_labeler.toml --only
bench,mutants -j 4`` on commit ``e14b06b``, which holds the same cases).

3 Top
=====

The table below gives the top's figures of the layout of release 1.2 and of
this one.

==============================  ======================  ======================
Figure                          release 1.2             release 1.3
==============================  ======================  ======================
Die                             9.341 mm2               9.513 mm2
Placement setup                 -0.069 ns               -0.071 ns
Route stage setup               -3.128 ns               -1.201 ns
ECO stage setup (TNS)           -0.909 ns (-374.3 ns)   -0.835 ns (-255.6 ns)
Sign-off setup, func            -0.987 ns, 911 ends     -0.849 ns, 775 ends
Sign-off setup, mbist           -0.852 ns, 89 ends      -0.568 ns, 58 ends
Sign-off hold (fast)            +0.005 ns               +0.016 ns
Recovery (slow)                 passes                  -0.697 ns, 6 ends
Slew pins (slow corner)         19                      18
Clock pins over 150 ps (tt)     none                    7
Antenna nets                    25                      30
Power, workload run             230.2 mW                234.1 mW
Static drop                     0.518 mV                0.568 mV
Synthesized cells               55,731                  56,192
==============================  ======================  ======================

Lines from the second run of the top's sign-off::

    PASS  crossings    11 of 11 items passed, 271 s
    OPEN  antenna      0 of 1 items passed, 384 s
            fail nets: 30 nets break an antenna rule: band_u_quad1_equiv_ready_net on met5
                at antload21/A (ratio 4361.70, at most 4025.60), band_u_quad3_lane_data_15__net
                on met5 at antload24/A (ratio 4183.54, at most 4025.60),
                band_u_quad3_lane_data_28__net on met5 at antload25/A (ratio 4201.43, at most
                3312.80) and 27 more
    OPEN  electrical   25 of 28 items passed, 958 s
            fail slew/func/ss_100C_1v60: 18 pins over; worst reset_tree__013305__0_2/A 1.26
                ns (at most 1), ANTENNA_272/DIODE 1.26 ns (at most 1)
            fail slew/shift/ss_100C_1v60: 18 pins over; worst reset_tree__013305__0_2/A 1.26
                ns (at most 1), ANTENNA_272/DIODE 1.26 ns (at most 1)
            fail slew/mbist/ss_100C_1v60: 18 pins over; worst reset_tree__013305__0_2/A 1.26
                ns (at most 1), ANTENNA_272/DIODE 1.26 ns (at most 1)
    OPEN  slack        63 of 69 items passed, 960 s
            fail recovery/func/ss_100C_1v60: -0.69697 ns (at least 0),
                u_core_reset_sync.stage2$_DFF_PN0_/Q to
                u_hit_store.u_store.chain_valid[16]$_DFF_PP0_/RESET_B; 6 of 1928 endpoints miss,
                by 2.772 ns in all
            fail setup/func/ss_100C_1v60: -0.84852 ns (at least 0),
                u_hit_store.u_intake.u_skid0.out_data[75]$_DFFE_PP_/Q to
                u_hit_store.u_store.g_chain[0].head[0]$_DFFE_PP_/D; 775 of 33797 endpoints miss,
                by 203.9 ns in all
            fail output_setup/func/ss_100C_1v60: -0.28264 ns (at least 0),
                u_output.stage_data[1][55]$_DFFE_PP_/Q to scan_out[11]; 1 of 276 endpoints miss,
                by 0.2826 ns in all
            fail recovery/mbist/ss_100C_1v60: -0.69697 ns (at least 0),
                u_core_reset_sync.stage2$_DFF_PN0_/Q to
                u_hit_store.u_store.chain_valid[16]$_DFF_PP0_/RESET_B; 6 of 1928 endpoints miss,
                by 2.772 ns in all
            fail setup/mbist/ss_100C_1v60: -0.56802 ns (at least 0),
                u_hit_store.u_store.g_chain[30].mask[7]$_DFFE_PP_/Q to
                u_hit_store.u_store.g_chain[2].mask[7]$_DFFE_PP_/D; 58 of 33739 endpoints miss,
                by 8.743 ns in all
            fail output_setup/mbist/ss_100C_1v60: -0.28264 ns (at least 0),
                u_output.stage_data[1][55]$_DFFE_PP_/Q to scan_out[11]; 1 of 275 endpoints miss,
                by 0.2826 ns in all
    PASS  lvs          12 of 12 items passed, 1429 s
    OPEN  clocks       21 of 24 items passed, 2168 s
            fail slew/func/tt_025C_1v80: 166.81 ps (at most 150), u_merge.u_boundary.g_bank[
                0].g_quadrant[0].g_pixel[22].stored_tick[1]$_DFF_P_/CLK; 7 of 15916 pins over
            fail slew/shift/tt_025C_1v80: 166.81 ps (at most 150), u_merge.u_boundary.g_bank
                [0].g_quadrant[0].g_pixel[22].stored_tick[1]$_DFF_P_/CLK; 7 of 15916 pins over
            fail slew/mbist/tt_025C_1v80: 166.81 ps (at most 150), u_merge.u_boundary.g_bank
                [0].g_quadrant[0].g_pixel[22].stored_tick[1]$_DFF_P_/CLK; 7 of 15916 pins over
    PASS  drc          3 of 3 items passed, 2599 s
    PASS  mutants      2 of 2 items passed, 2972 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 9.5134e+06 (at most 7e+06)
    SIGNOFF OPEN cct_top (not signed off): 24 passed; open: antenna, slack, clocks,
        electrical, goals; not applicable: lock, frozen, rebuilt, faults, record

The recovery miss is new. Its six registers sit at the store's chain
valid and link count bits, behind a leaf of the core reset's tree whose
slew also breaks the limit; the ECO stage holds the reset cones, so the
leaves keep what the route stage gave them. The clock slew miss at the
typical corner sits at seven register clock pins of merge's boundary map
behind one gated branch. Neither was repaired on this layout, and both are
listed in signoff/pending.

4 Own checks
============

Flat timing fails at both corners in every mode: setup -1.402 ns in func
and mbist at the top's ``scan_out[11]``, which neither mode samples, and
hold -0.040 ns at the slow corner and -0.127 ns at the fast one at the
intake's skid registers behind the hit inputs and at an output register
behind ``cluster_ready``. The flat check times the top's ports from the
register nearest the mean clock arrival of all registers, here a partition
register, which makes input hold 0.190 ns tighter than the top's own
sign-off, where hold passes. Scan shift passes through the 8 chains of the
partition and every chain at the top's ports, with the chain spread of
19.4% open; the four-state reset runs pass at both levels; the memory test
on the final netlist takes 5,125 cycles and finds each macro's fault alone;
the floorplan check passes 11 items and fails utilization (41.7%), outline
(9.513 mm2), pin sides (the 32 scan ports on the north edge) and chains
(19.4%), each listed in signoff/pending; and the 13 failing cases fail as
expected. The run's flat_timing step failed because the pending list of
``7f7e6e5`` did not yet hold rows for the hold misses; with the rows that
this release lists, ``.ci/flow_gate.py`` passes on the run's flat timing,
floorplan check and stages.
