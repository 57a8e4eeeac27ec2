..
   ===========================================================================
   cct_top_place_2.rst : top placement on the reworked partition
   ===========================================================================

=====================================
Top, second placement
=====================================

1 Run
=====

The top of commit ``ead2650`` was synthesized with the partition as a black
box and placed on the abstract of the second partition placement by
``make ci`` on a clean checkout, six threads, fixed seed, slow corner, ideal
clocks.

2 Cause and fix
===============

The die follows the four partitions, now 1,040 um square, and came down from
13.72 to 11.09 mm2, still past the limit of 7 mm2. The worst paths start at
the core reset synchronizer, whose fan-out to every reset pin has no tree
before the clock tree stage, and the partitions' outputs, which leave the
partition views 4.65 ns after the clock. The fixes named in the first record
(register stages in intake, dispatch and merge, a registered lane_ready,
partition output flops at the pins) have not been made.

3 Figures
=========

The table below compares the two top placements.

===========================  ==================  ==================
Figure                       First placement     Second placement
===========================  ==================  ==================
Standard cells (synthesis)   52,066              52,581
Die                          4290.4 x 3198.7 um  3920.6 x 2828.8 um
Top utilization (specified)  21.2%               26.2%
Setup WNS                    -7.198 ns           -8.449 ns
Setup TNS                    -557.1 ns           -1,076.5 ns
Hold WNS (ideal clock)       +0.270 ns           +0.272 ns
Channels                     24.96 um            24.84 um
Capture flops, farthest      not measured        36.1 um
===========================  ==================  ==================

The early sign-off checks pass. The floorplan check fails on utilization,
outline and chain spread, which the pending list carries. The trial global
route of the top was not run, so its overflow is not known.
