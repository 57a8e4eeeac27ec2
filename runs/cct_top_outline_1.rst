..
   ===========================================================================
   cct_top_outline_1.rst : top outline at one lane, three attempts
   ===========================================================================

==========================================
Top outline at one lane, three attempts
==========================================

1 Runs
======

The runs were scratch runs of the top's stages at four threads with the fixed
seed, on the partition of the one-lane RTL as first merged (35,569 cells,
401,270 um2 counted as scan flops, a partition of 829.8 x 829.6 um) and the
top's netlist of 54,606 cells (696,793 um2 as scan flops). Each attempt was
judged at the floorplan and by the router's trial global route after
placement, and attempt 3 was routed in full. On the frozen RTL (section 5
below), ``make ci`` ran on an earlier state of the flow with the columns of
attempt 3, which is not kept in the history, and ``make ci-flow`` on the
files of commit ``c73ba7f``.

2 Attempts
==========

Every attempt stacks the south band, the 2x2 partitions, the north band and
the output corner in the quadrant column, as section 6 of the specification
derives, since the output-queue macros cannot go into the spine and a row of
them in the store column would make that column 2,314 um high.

Attempt 1 sums the height and width with the columns of the plan: a 40 um
west column, a 60 um store gap, a 250 um spine and a 40 um east column, and
bands sized for half the tracks of met1, met3 and met5. The die is 3,461.5 x
2,448.0 um, 8.474 mm2. The placed top met setup (+0.353 ns), but global
routing failed::

    [WARNING GRT-1285] 2769 nets must cross the edge of the area from
    (0.0, 1117.8) to (3461.5, 1628.4) um, but at these settings the router
    counts 1790 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Vertical wires pass the SRAMs and partitions only in the columns between
them, because the macros take met1 to met4 and met5 runs horizontally, so the
columns' width sets the die's vertical capacity. The hottest spot (837%) was
the store gap in the channel between banks 1 and 2.

Attempt 2 gives the bands 55% of the tracks, the density at which the
two-lane bands routed, which makes them 130.56 um instead of 146.88 um. The
die is 3,461.5 x 2,415.4 um, 8.361 mm2, with the same columns as attempt 1
and the same shortage of vertical tracks. It was judged at the floorplan only.

Attempt 3 widens the columns until global routing closes. With a 350 um
spine and a 100 um store gap, the trial route still crowded the north edge
above the queue macros (302%), where merge's record registers, drawn into
the output corner east of the queue by the east partitions' record pins,
sent their wires west. That corner became a routing-only blockage. With it,
1,602 nets had to cross the store's west half on 1,123 tracks at a 40 um west
column, and the east column of 40 um overflowed beside the partitions (469%)
in a trial with a 450 um spine. The adopted columns are a 100 um west column,
a 100 um store gap, a 450 um spine and an 80 um east column, which give a die
of 3,801.4 x 2,415.4 um, 9.182 mm2, at an aspect ratio of 1.57. Its trial
route ended with no gcell edge short of tracks, and the routed top had no
DRC or antenna violation.

The table below gives each attempt's figures.

================================  ===========  ==========  =========  ============================
Attempt                           Die (mm2)    Top util.   Trial GR   Limit
================================  ===========  ==========  =========  ============================
1: plan's columns                 8.474        38.7%       failed     vertical tracks, mid-die
2: bands at 55% of tracks         8.361        38.8%       --         as attempt 1
3: spine 350, west 40, east 80    8.795        36.8%       failed     vertical tracks, store west
3: spine 450, west 100            9.182        30.6%       routes     partition size
================================  ===========  ==========  =========  ============================

Top utilization is the floorplan's figure, cell area as scan flops over the
free rows. The two-lane layout's die was 13.63 mm2.

3 What limits the outline
=========================

The partition sets the die. At the adopted columns and rows, 7 mm2 needs
partitions of at most 643 um square, about 248,000 um2 of cells after scan
swap at 60%, against the one-lane partition's 398,706 um2 (specification,
section 7). The label map alone takes 191,019 um2 of it. The top's own cells
fill 30.6% of its free rows, below 55%, because the columns that global
routing needs hold more rows than the top's 696,793 um2 of cells fill.

4 Routed figures of the adopted attempt
=======================================

The scratch run of attempt 3 was routed in full on the earlier partition
(lines from the route stage's summary)::

    setup_wns_ns     -1.546
    setup_tns_ns     -183.302
    hold_wns_ns      0.043
    drc_violations   0
    antenna_violations 0

The worst paths run from the hit streams' skid buffers and the store's chain
registers to other chain registers (-1.05 to -1.55 ns). The store's logic was
placed in the west column and the store's channels, beside the low macros'
port-0 pins, while intake sits in the spine, so the chain registers are up to
1,700 um apart. The store collars' reset was buffered into a chain of 45
buffers across the store and missed recovery by 0.284 ns, so nets from 100
reset pins now get a reset tree. Neither the store's placement nor the
closure of these paths was tried further in this run.

5 The frozen RTL
================

On the frozen RTL (top 55,745 cells, 708,180 um2 as scan flops, partitions of
827.1 x 826.9 um), the adopted columns failed global routing in ``make ci``
on that earlier state of the flow: 1,662 nets had to cross the store's west half on 1,321
tracks. Trial routes of a 160 um west column and gap (456% at the SRAMs'
port-0 pin edge in the gap) and of 140 um with a 500 um spine (209%, 1,657
gcell edges short) did not close either, while 140 um with a 12 um macro
halo left no gcell edge short. That is the adopted floorplan, 3,876.0 x
2,409.9 um, 9.341 mm2 at an aspect ratio of 1.61, and ``make ci-flow`` on
``c73ba7f`` routed it (lines from the route stage's summary)::

    setup_wns_ns     -4.383
    setup_tns_ns     -929.336
    hold_wns_ns      0.063
    drc_violations   0
    antenna_violations 25

The worst paths now run from the skid buffers' chain bits in the west
column to the store's chain head registers (-4.38 ns), where the placed
stage had met setup (+0.102 ns). The top's utilization after routing is
41.1% and its chains spread 19.3% against the partition's (floorplan check).

6 Not run
=========

No attempt moved the output-queue macros out of the quadrant column, since
the store column would then set the height at about 2,314 um. The partition's
per-pixel clock gates (specification, section 7) were not tried at the top.
