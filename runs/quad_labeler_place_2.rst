..
   ===========================================================================
   quad_labeler_place_2.rst : placement of the reworked labeler
   ===========================================================================

==========================================
Quadrant labeler, second placement
==========================================

1 Run
=====

The labeler rebuilt on 32 labels that own their sum entries (commit
``ead2650``) was synthesized and placed by ``make ci`` on a clean checkout,
with six threads and the fixed seed, at the slow corner with scan flops,
clock gates, 5% OCV derates, 0.3 ns setup uncertainty and ideal clocks.

2 Cause and fix
===============

The first placement had 93,340 cells and a 1,224 um outline, because the
union stage resolved 64 labels through one-hot matrices for each lane and
the sums had four read ports. The rework resolves each neighbor label by a
parent lookup, merges the sums of one class in a single read-modify-write,
and folds a class's entries only at closure. The worst path is now the
one-cycle sum update.

3 Figures
=========

The table below compares the two placements.

============================  ==================  ==================
Figure                        First placement     Second placement
============================  ==================  ==================
Cells after synthesis         93,340              62,644
Registers                     12,424              10,220
Die                           1224.5 x 1224.0 um  1039.6 x 1039.0 um
Utilization after placement   67.4%               65.5%
Setup WNS                     -2.598 ns           -0.332 ns
Setup TNS                     -11,337 ns          -115.9 ns
Hold WNS (ideal clock)        +0.267 ns           +0.263 ns
Scan chains                   8 of 1,553          8 of 1,277 or 1,278
============================  ==================  ==================

The early sign-off checks (placement, exceptions, constrained, sdc) and the
floorplan check pass on this placement. Setup slack is within 5% of the
period but not met, and the size still misses the 40,000-cell ceiling. The
testbench fails on this RTL (see the pending list), so the function of this
layout is not shown.
