..
   ===========================================================================
   cct_top_signoff_1.rst : whole sign-off of the one-lane top
   ===========================================================================

======================================
Whole sign-off of the one-lane top
======================================

1 Run
=====

The sign-off command ran on every check of ``signoff/cct_top.toml`` of
commit ``ef02aec``, at four threads without ``--record``, on the top that
``make ci`` built from the files of commit ``1a21d3a`` (the top's RTL,
constraints and flow are the same in both), with the partition's report of
run ``quad_labeler_signoff_1``. It gave SIGNOFF FAIL. Lines from the run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 83 s
    FAIL  crossings    9 of 11 items passed, 1052 s
    PASS  grid         7 of 7 items passed, 1201 s
    PASS  equiv        6 of 6 items passed, 1201 s
    PASS  bench        16 of 16 items passed, 1301 s
    PASS  placement    4 of 4 items passed, 1443 s
    PASS  coverage     3 of 3 items passed, 1585 s
    OPEN  antenna      0 of 1 items passed, 1719 s
    PASS  parasitics   3 of 3 items passed, 2332 s
    OPEN  electrical   12 of 28 items passed, 2333 s
    PASS  power        4 of 4 items passed, 2337 s
    OPEN  slack        65 of 69 items passed, 2340 s
    PASS  corners      15 of 15 items passed, 2342 s
    PASS  ir           2 of 2 items passed, 2649 s
    PASS  rtl          6 of 6 items passed, 3241 s
    ERROR lvs          12 of 13 items passed, 3992 s
    PASS  macros       15 of 15 items passed, 4165 s
    PASS  routing      6 of 6 items passed, 4393 s
    PASS  exceptions   3 of 3 items passed, 4490 s
    PASS  clocks       24 of 24 items passed, 4490 s
    PASS  constrained  26 of 26 items passed, 4490 s
    PASS  sdc          30 of 30 items passed, 4491 s
    PASS  gatesim      24 of 24 items passed, 4707 s
    FAIL  drc          3 of 4 items passed, 5134 s
    PASS  mutants      2 of 2 items passed, 5437 s
    FAIL  levels       0 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       8 of 18 items passed, 0 s
    SIGNOFF FAIL cct_top (not signed off): 22 passed; failed: crossings, drc, lvs, levels, record; open: antenna, 

2 Failing and open checks
=========================

The table below gives each check that did not pass, with its cause.

============  ======================================================================
Check         Finding and cause
============  ======================================================================
crossings     Scan chain 4 now ends at ``u_apb.core_wait[1]`` (pclk), which the
              scan-output entry did not name, in func and mbist. The entry names
              ``u_apb.core_wait`` as well from the next commit on; crossings was
              run again alone (section 3).
drc           16 ``ct.1_b`` faults (mcon longer than 0.17 um) in channel 2 near the
              east end of ``u_collar_bank1_hi``, at (1634.73, 1138.58) um and near
              it. The cause was not found in this run.
lvs           ``inside/quad_labeler``: nothing showed the partition clean, because
              the two runs read different build folders (the partition its copy,
              the top the CI build), so the partition's run did not judge the
              GDS that the top read. The files are equal; ``make signoff`` runs
              both levels on one build folder.
levels        Failed for the same reason as lvs.
record        runs/signoff.csv still holds the two-lane top's figures, and this
              run had no ``--record``.
antenna       30 band wires on met5 into the partitions' inputs over the ratio,
              at the antenna repair's load gates (listed).
electrical    307 pins over the 1 ns slew limit at the slow corner, worst the
              store's ``chain_valid`` resets (3.529 ns) on a reset net below the
              reset tree's 100 pins, and 20 over capacitance on store nets that
              the router took round the crowded middle of the store (listed).
slack         Setup -4.711 ns in func and -1.087 ns in mbist, recovery -0.134
              ns at the store collars' reset (listed, run ``cct_top_store_1``).
goals         Die area 9.341 mm2 against 7 mm2 (listed).
============  ======================================================================

3 Crossings again
=================

With the scan-output entry naming ``u_apb.core_wait`` (commit ``296ca21``),
the crossings check ran alone on the same layout at eight threads and
passed::

    PASS  crossings    11 of 11 items passed, 76 s

4 Estimates
===========

Power (4 of 4) and static drop (2 of 2) passed with the partitions counted at
their own run's power and the SRAMs at their typical Liberty power, so both
are estimates.
