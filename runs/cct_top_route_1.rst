..
   ===========================================================================
   cct_top_route_1.rst : first routed top
   ===========================================================================

==========================
Top, first routed layout
==========================

1 Run
=====

The top of commit ``5875cd7`` (RTL of ``65991ae``) was built by ``make ci``
on a clean checkout, six threads, fixed seed: synthesis with the partition
and the SRAMs as black boxes, floorplan with 230 um routing bands, placement
with 12 scan chains, clock tree, routing on met1 to met5 with antenna repair,
fill and supplies, GDS with the SRAM and partition layouts, and equivalence
of the routed netlist with the RTL.

2 Cause and fix
===============

The first routes stopped in extraction on shorts at the partitions' east
corners and on congestion north-east of merge. Both bands were run across
the east strip, a 15 um strip without cells was kept beside the partitions'
east edges, and the output queue SRAMs were moved to the west end of the
output corner. The route then had no violation. The ECO stage that follows
routing in the partition left 45 shorts at the top in its second detailed
route, which extraction refuses, so the routed stage is the top's last one
and gets its fill and supply connection there.

The worst setup paths run from partition outputs to merge's queues and from
dispatch's lane registers to partition inputs, across wires of 1 to 3 mm.
The partitions' clock latency is 3.05 ns at the slow corner and 1.12 ns at
the fast one, and the top's tree matches it only at the fast corner, so
these paths lose another 0.6 to 1.0 ns at the slow corner.

3 Figures
=========

The table below gives the figures of the placed and routed stages.

===========================  ==========================  ==========================
Figure                       Placement                   Routed stage
===========================  ==========================  ==========================
Setup WNS, slow              -1.388 ns                   -2.411 ns
Setup TNS, slow              -163.7 ns                   -515.5 ns
Hold WNS                     +0.199 ns (ideal clock)     +0.082 ns
Router DRC violations        --                          0
Antenna violations           --                          1
Unrouted nets                --                          0
Die                          4320.3 x 3163.4 um          13.67 mm2
Top utilization              --                          20.3% (target 55%)
Chains                       --                          12 of 1,335 to 1,347
===========================  ==========================  ==========================

Flat timing of both levels (``make flat-timing``) gives -2.354 ns in func and
-2.504 ns in mbist at the slow corner, and positive slack in every other mode
and corner. The whole sign-off run of the top had not completed when this
record was written.

4 Whole sign-off run
====================

The whole sign-off command then ran on this layout, built again in a build
folder of its own at seven threads from the same RTL, in 33 minutes, with
``--record`` (runs/signoff.csv). The verdict is SIGNOFF FAIL. Placement,
routing, grid, equivalence, macros, parasitics, corners, clocks,
constraints, exceptions and the RTL check pass. The failing lines are below.

::

    FAIL  slack        setup/func/ss_100C_1v60: -2.6462 ns, u_quad0/equiv_data[0] to
                       u_merge.g_quadrant[0].u_equiv_queue; 879 of 34251 endpoints miss
                       recovery/func/ss_100C_1v60: -0.49607 ns, rst_core_n to u_core_reset_sync.stage1
    FAIL  electrical   666 pins over slew (worst 6.304 ns), 167 over capacitance (u_quad0/equiv_data[0] 346.5 fF)
    FAIL  antenna      44 nets break an antenna rule, at the partitions' pins (ratio up to 581.36)
    FAIL  crossings    1319 crossings with no [[crossing]] entry
    FAIL  structure    3 latches not listed under [[allow]] (the scan lockup latches)
    FAIL  gatesim      22 of 24 items passed; boundary fails on both netlists
    ERROR drc, lvs, power, ir, levels: no report of the partition's own run of this layout
    ERROR coverage     the boundary run fails
    ERROR mutants      the base run on the RTL as the mutant tool reads it stalls the hit ports

Each item is in signoff/pending. The lockup latches and the crossings need
entries in the top's configuration, the antenna faults need antenna values
in the partition's abstract, and the partition's run must be repeated on the
same layout before DRC, LVS, power and IR drop can be judged at the top.
