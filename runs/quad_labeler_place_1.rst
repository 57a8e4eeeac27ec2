..
   ===========================================================================
   quad_labeler_place_1.rst : first placement of the quadrant labeler
   ===========================================================================

=========================================
Quadrant labeler, first placement
=========================================

1 Run
=====

The quadrant labeler RTL of its first full version was synthesized and placed
with ``make quad_labeler-place``, then pictured, routed globally as a trial
and checked with ``make quad_labeler-picture``, ``quad_labeler-congestion``
and ``quad_labeler-early``. Timing is at the slow corner (ss, 1.60 V, 100 C)
with scan flops, clock gates, 5% OCV derates, 0.3 ns setup uncertainty,
ideal clocks and wires estimated from the kit's maximum-RC extraction rules.
Six threads and a fixed seed were used.

2 Size
======

Synthesis gave the size below, which sets the outline at 60% utilization.

=============================  ====================  ================
Figure                         Measured              Budget
=============================  ====================  ================
Cells after synthesis          93,340                40,000 (ceiling)
Registers                      12,424                about 8,100
Cell area after synthesis      803,801 um2
Cell area with scan flops      881,525 um2
Core                           1213.5 x 1213.1 um
Die                            1224.5 x 1224.0 um    about 700 um
Cells after placement          114,315
Utilization after placement    68.1%                 60%
=============================  ====================  ================

The partition is 1.75 times the planned side and 2.3 times the cell ceiling.
Four instances of this size do not fit the 7 mm2 die, so the size must come
down in the RTL before the top can be floorplanned around it.

3 Timing and congestion
=======================

The first run placed wirelength-driven, stitched the chains and then placed
again timing-driven. The worst paths ran 1.7 to 5.2 times their Manhattan
distance, so the first pass was made timing-driven as well. The third run
lifts the functional hold of ``scan_en`` in every repairing stage, so that
the shift paths get hold repair and the enable gets its buffer tree from the
port buffer and the electrical repair. It adds no functional path, and its
worst path is of the same kind (``u_map.map_current`` to
``u_union.link_roots``), so the difference between the second and third runs
is taken as the spread of placement.

======================  =============  =============  =============
Figure                  Wirelength     Timing-driven  ``scan_en``
                        first pass     first pass     free
======================  =============  =============  =============
Setup WNS               -2.393 ns      -2.205 ns      -2.598 ns
Setup TNS               -9,130 ns      -10,406 ns     -11,337 ns
Hold WNS (ideal clock)  +0.270 ns      +0.269 ns      +0.267 ns
Cells after placement   113,488        114,315        113,190
Utilization             67.7%          68.1%          67.4%
Trial route overflow    38,407 tracks  30,147 tracks  29,927 tracks
met1, met2, met3 usage  105, 93, 95%   103, 93, 95%   102, 93, 95%
======================  =============  =============  =============

The limit is -0.48 ns (5% of the period), so placement misses it by 1.7 to
2.1 ns. The worst endpoints by register of the second run are listed below,
with the time of each path split into logic, buffers and wire (ns).

===========================  ========================  ======  =====  ======  =====
Endpoint                     Start                     Slack   Logic  Buffer  Wire
===========================  ========================  ======  =====  ======  =====
``u_union.link_roots``       ``u_map.map_hits``        -2.25   6.55   1.67    2.11
``u_sums.update_base``       ``u_closure.job_head``    -2.20   7.15   1.37    1.80
``u_closure.beat``           ``u_closure.job_head``    -2.12   6.65   1.74    1.84
``u_map.map_previous``       ``u_intake.skid_head``    -2.07   6.33   1.14    2.93
``u_sums.fold_value``        ``u_closure.job_head``    -2.06   7.28   1.40    1.49
``u_union.link_col_weight``  ``u_map.map_hits``        -1.98   8.64   1.22    0.50
``u_union.parent``           ``u_union.link_roots``    -1.93   6.26   2.24    1.75
===========================  ========================  ======  =====  ======  =====

Clock-to-output (0.7 ns), setup (0.3 to 0.5 ns) and uncertainty (0.3 ns)
leave about 8.1 ns a cycle. Logic alone takes 6.3 to 8.6 ns on these paths,
so even wires of the ideal length would not close them. The closure engine's
table read (``job_head`` to ``beat``, ``update_base`` and ``fold_value``),
the link weights and roots behind the map read, and the map write enables
behind the intake's skid state each need another register stage in the RTL.

The trial route overflows on met1 to met3 over the whole core rather than
in a few spots, which points at the wiring of the wide table reads and not
at the placement of a single unit.

4 Checks
========

The early sign-off run passed lock, placement (taps), exceptions and
constrained, and failed sdc only because the sign-off configuration gives
no partition budget (``[[timing.port]]``). With the budget entry added in a
scratch copy of the configuration, sdc passed as well (20 of 20 items).

A trial clock tree on the second run's placement gave a latency of 2.86 to
3.28 ns at the slow corner and a skew of 419 ps over 12,424 sinks, with setup
WNS -2.37 ns and hold WNS +0.08 ns after repair. Routing was not run. The
abstract and the timing views were written from the third run's placed
database, so their clock is ideal and their figures are estimates.
