..
   ===========================================================================
   quad_labeler_signoff_1.rst : whole sign-off of the one-lane partition
   ===========================================================================

=============================================
Whole sign-off of the one-lane partition
=============================================

The sign-off command ran on every check of ``signoff/quad_labeler.toml`` of
commit ``a68b4c1``, at four threads with ``--record``, on the partition that
``make ci`` built from the files of commit ``1a21d3a`` (the partition's RTL,
constraints and flow are the same in both). It gave SIGNOFF PASS. The first
whole run on this layout had failed on ``structure`` alone: 34 names of an
unread-input entry for lane word bits 63:47, which the 47-bit lane word no
longer has, matched no finding, and the entry was removed in ``a68b4c1``.

Lines from the run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 16 s
    N/A   macros       the layout holds no macro
    PASS  structure    6 of 6 items passed, 67 s
    PASS  placement    4 of 4 items passed, 92 s
    PASS  equiv        5 of 5 items passed, 249 s
    PASS  routing      6 of 6 items passed, 522 s
    PASS  grid         7 of 7 items passed, 528 s
    PASS  crossings    4 of 4 items passed, 689 s
    PASS  lvs          9 of 9 items passed, 735 s
    PASS  antenna      1 of 1 items passed, 754 s
    PASS  electrical   13 of 13 items passed, 807 s
    PASS  parasitics   3 of 3 items passed, 810 s
    PASS  corners      12 of 12 items passed, 811 s
    PASS  slack        42 of 42 items passed, 812 s
    PASS  bench        15 of 15 items passed, 1160 s
    PASS  exceptions   3 of 3 items passed, 1295 s
    PASS  constrained  19 of 19 items passed, 1296 s
    PASS  clocks       10 of 10 items passed, 1296 s
    PASS  sdc          20 of 20 items passed, 1296 s
    PASS  coverage     3 of 3 items passed, 1308 s
    PASS  power        3 of 3 items passed, 1362 s
    PASS  ir           2 of 2 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 1697 s
    PASS  gatesim      24 of 24 items passed, 1724 s
    PASS  rtl          6 of 6 items passed, 1942 s
    PASS  mutants      2 of 2 items passed, 2149 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_hits_per_kcycle=2003.3 bench_mbist_cycles=5128 bench_quadrant_hits_per_kcycle=1000 bench_boundary_hits_per_kcycle=992.7 synth_cells=35966 die_area_um2=6.839e+05 core_area_um2=6.6589e+05 cell_area_um2=4.3659e+05 wire_length_um=1.6148e+06 power_mw=20.555 period_ns=9.615 setup_slack_ns=0.60838 hold_slack_ns=0.13818 timed_endpoints=43723 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS quad_labeler: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
