..
   ===========================================================================
   integration.rst : hand-off notes for chip integration
   ===========================================================================

================================
Athyrium-CCT integration notes
================================

1 Design
========

Athyrium-CCT is a hard block for sky130hd with one supply pair (``VDD``,
``VSS``). Its top ``cct_top`` holds ten SRAMs of sky130_sram_macros and four
instances of one hardened partition, ``quad_labeler``, which was laid out once
and is placed as ``u_quad0`` to ``u_quad3``. The top routes on met1 to met5
and the partition on met1 to met4. Function, ports and registers are given in
the Athyrium-CCT specification and the Athyrium-CCT interface document. The
block is not signed off, and its open items are listed in the README.

Every figure below comes from the layout of release 1.3, built at both
levels from that release's sources through the ECO stage. The top's ECO
stage hands the repair of its routed layout to the router's own repair loop
on extracted wires, which repairs, routes and extracts again in rounds. The
tables were written from the layout by the make targets named with each
table. Timing is flat across both levels with the flow's extracted
parasitics (maximum RC at the slow corner ss_100C_1v60, minimum RC at the
fast corner ff_n40C_1v95). Section 11 says which tables changed with this
layout and when they must be written again.

The hand-off views below are written by ``make handoff`` into
``build/<block>/handoff`` for each level.

==============  =========================================================
View            Contents
==============  =========================================================
GDS             layout with the SRAMs and partitions merged in
LEF             abstract with pins, supply straps and obstructions
Liberty         timing view at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
Netlist         Verilog of the last routed stage
SPEF            extracted parasitics at each of the three corners
SDC             one file for each mode (func, shift, mbist at the top)
==============  =========================================================

2 Outline and pins
==================

2.1 Outline
-----------

The outlines below are read from the routed DEF of each level of release
1.3 by ``make layout-map`` (``build/<block>/reports/layout_map.txt``).
Coordinates are in um from the lower left corner of the die.

================  ====================  ========================  ===========  ======
Level             Die (W x H)           Core (x0, y0)-(x1, y1)    Area         Aspect
================  ====================  ========================  ===========  ======
``cct_top``       3,903.56 x 2,437.12   (10.12, 5.44)-            9.513 mm2    1.60
                                        (3,893.44, 2,431.68)
``quad_labeler``  840.88 x 840.48       (5.52, 5.44)-             0.707 mm2    1.00
                                        (835.36, 835.04)
================  ====================  ========================  ===========  ======

The die misses the specification's limit of 7 mm2 at an aspect of 1.5:1,
and the Athyrium-CCT specification, section 7, derives the outline.

2.2 Pins of the top
-------------------

Pins are placed by the floorplan script in the regions of the table below,
each bus in one stretch. Vertical edges carry met3 pins and horizontal
edges met2 pins. The span runs along the edge between the outermost pin
centres, in um from the south edge for the west and east edges and from
the west edge for the north and south edges. The table is that of
``make layout-map`` on the layout of release 1.3, with the scan ports split
by level from the pin list of the routed DEF.

=====================  =====  ======  ====  =====  ======================
Bus                    Edge   Layer   Dir   Pins   Span (um)
=====================  =====  ======  ====  =====  ======================
``hit0_data[63:0]``    west   met3    in    64     555.22 to 801.38
``hit0_ready``         west   met3    out   1      666.74
``hit0_valid``         west   met3    in    1      669.46
``wave_in_data``       west   met3    in    128    823.14 to 1,614.66
``wave_in_valid``      west   met3    in    1      1,489.54
``hit1_data[63:0]``    west   met3    in    64     1,635.06 to 1,720.74
``hit1_ready``         west   met3    out   1      1,722.10
``hit1_valid``         west   met3    in    1      1,723.46
``wave_out_data``      east   met3    out   128    823.14 to 1,614.66
``wave_out_valid``     east   met3    out   1      1,486.82
``scan_out[43:28]``    north  met2    out   16     2,057.35 to 2,071.15
``scan_in[43:28]``     north  met2    in    16     2,072.07 to 2,085.87
``cluster_data``       north  met2    out   64     2,106.11 to 2,980.11
``cluster_ready``      north  met2    in    1      2,110.71
``cluster_valid``      north  met2    out   1      2,111.63
``scan_in[11:0]``      south  met2    in    12     833.75 to 843.87
``scan_en``            south  met2    in    1      1,410.59
``clk_core``           south  met2    in    1      1,548.59
``apb_pwdata[31:0]``   south  met2    in    32     1,620.35 to 1,681.99
``mbist_done``         south  met2    out   1      1,671.87
``mbist_fail``         south  met2    out   1      1,672.79
``apb_paddr[11:0]``    south  met2    in    12     1,685.67 to 1,701.31
``apb_pwrite``         south  met2    in    1      1,695.79
``pclk``               south  met2    in    1      1,696.71
``apb_penable``        south  met2    in    1      1,716.03
``apb_psel``           south  met2    in    1      1,719.71
``apb_prdata[31:0]``   south  met2    out   32     1,723.39 to 1,779.51
``apb_pready``         south  met2    out   1      1,724.31
``apb_pslverr``        south  met2    out   1      1,731.67
``presetn``            south  met2    in    1      1,777.67
``scan_out[11:0]``     south  met2    out   12     1,915.67 to 1,926.71
``test_mode``          south  met2    in    1      1,935.91
``mbist_en``           south  met2    in    1      1,945.11
``rst_core_n``         south  met2    in    1      2,032.51
``scan_out[27:12]``    south  met2    out   16     2,057.35 to 2,078.51
``scan_in[27:12]``     south  met2    in    16     2,064.71 to 2,085.87
=====================  =====  ======  ====  =====  ======================

The waveform bus enters and leaves over the same span of the west and east
edges, but not bit for bit. A bit's two pins lie 5.44 um apart in height at
the median and up to 660.96 um apart. Scan ports 28 to 43 serve the chains
of ``u_quad2`` and ``u_quad3`` and leave the north edge above the spine
(section 8), at the same distance from the west edge as the south ports of
``u_quad0`` and ``u_quad1``.

2.3 Pins of the partition
-------------------------

All 160 signal pins of ``quad_labeler`` are met2 pins on its north edge, in
the stretches below. The span is in um from the partition's west edge, as
``make layout-map`` reads it from the routed DEF of release 1.3. In
``u_quad0`` and ``u_quad1``, which are mirrored (MX), the same pins face
south, towards the south band.

==================================  ====  =====  ======================
Pins                                Dir   Pins   Span (um)
==================================  ====  =====  ======================
``slice_number[28:0]``              in    29     22.31 to 107.87
``lane_data[46:0]``                 in    47     26.91 to 206.31
``slice_split``                     in    1      76.59
``slice_end``                       in    1      80.27
``lane_ready``                      out   1      94.07
``slice_ready``                     out   1      98.67
``slice_valid``                     in    1      106.95
``lane_valid``                      in    1      117.99
``scan_out[7:0]``                   out   8      370.07 to 376.51
``scan_en``                         in    1      436.31
``rst_n``                           in    1      456.55
``clk_core``                        in    1      457.47
``scan_in[7:0]``                    in    8      460.23 to 470.35
``frag_data[38:0]``                 out   39     471.27 to 645.15
``frag_last``                       out   1      552.23
``frag_ready``                      in    1      564.19
``frag_valid``                      out   1      569.71
``equiv_valid``                     out   1      738.99
``equiv_ready``                     in    1      739.91
``equiv_data[14:0]``                out   15     740.83 to 761.99
==================================  ====  =====  ======================

3 Macro placement
=================

The SRAMs and partitions are placed by the floorplan script and held as
firm. The table below gives each instance's lower left corner and
orientation from the routed DEF of release 1.3 (``make layout-map``). SRAM
instances are named ``<collar>.g_sram512.u_sram.u_macro`` or
``<collar>.g_sram256.u_sram.u_macro``.

========================  ===================================  =========  =========  ======
Instance                  Master                               x (um)     y (um)     Orient
========================  ===================================  =========  =========  ======
``u_collar_bank0_lo``     sky130_sram_2kbyte_1rw1r_32x512_8    149.96     94.86      R0
``u_collar_bank0_hi``     sky130_sram_2kbyte_1rw1r_32x512_8    972.90     94.86      R0
``u_collar_bank1_lo``     sky130_sram_2kbyte_1rw1r_32x512_8    149.96     702.06     MX
``u_collar_bank1_hi``     sky130_sram_2kbyte_1rw1r_32x512_8    972.90     702.06     MX
``u_collar_bank2_lo``     sky130_sram_2kbyte_1rw1r_32x512_8    149.96     1,309.26   R0
``u_collar_bank2_hi``     sky130_sram_2kbyte_1rw1r_32x512_8    972.90     1,309.26   R0
``u_collar_bank3_lo``     sky130_sram_2kbyte_1rw1r_32x512_8    149.96     1,916.46   MX
``u_collar_bank3_hi``     sky130_sram_2kbyte_1rw1r_32x512_8    972.90     1,916.46   MX
``u_collar_queue_lo``     sky130_sram_1kbyte_1rw1r_32x256_8    2,105.88   1,997.60   R0
``u_collar_queue_hi``     sky130_sram_1kbyte_1rw1r_32x256_8    2,645.46   1,997.60   R0
``u_quad0`` (SW)          quad_labeler                         2,105.88   136.00     MX
``u_quad1`` (SE)          quad_labeler                         2,971.60   136.00     MX
``u_quad2`` (NW)          quad_labeler                         2,105.88   1,000.96   R0
``u_quad3`` (NE)          quad_labeler                         2,971.60   1,000.96   R0
========================  ===================================  =========  =========  ======

The 512-word SRAMs are 683.10 x 416.54 um, the 256-word SRAMs 479.78 x
397.50 um and the partitions 840.88 x 840.48 um. Every SRAM's top edge lies
0.8 um above a multiple of 6.9 um, which keeps its pins on the routing grid.
A halo of 12 um around every SRAM and partition holds no cells. The bands
south and north of the partitions (130.56 um), the channels between them
(24.84 um between columns and 24.48 um between rows) and the output corner
east of the queue's 60 um strip are hard blockages.

4 Power grid
============

4.1 Straps
----------

The straps below are read from the routed DEF of each level of release 1.3
by ``make layout-map``. Pitch is from one strap of a net to the next of the
same net, and the first strap's centre is given from the die's west or
south edge.

================  =======  ===========  =========  ==========  ========================
Level             Layer    Direction    Width      Pitch       First VDD, VSS (um)
================  =======  ===========  =========  ==========  ========================
``cct_top``       met1     horizontal   0.48 um    5.44 um     8.16, 5.44 (rails)
``cct_top``       met4     vertical     1.60 um    27.14 um    37.26, 23.69
``cct_top``       met5     horizontal   1.60 um    27.20 um    32.64, 19.04
``quad_labeler``  met1     horizontal   0.48 um    5.44 um     8.16, 5.44 (rails)
``quad_labeler``  met4     vertical     1.60 um    40.48 um    46.00, 25.76
================  =======  ===========  =========  ==========  ========================

The top has 143 met4 straps and 89 met5 straps of each net. The top's met4
straps stop at every SRAM and partition, and its met5 straps run over them.
The SRAMs' met4 rings (``vccd1``, ``vssd1``) and the partitions' met4 straps
are therefore joined to the top's grid only through met4 to met5 vias under
the met5 straps.

4.2 Supply pins of the partition
--------------------------------

The partition's supply pins are its met4 straps, which run over its whole
core height (y = 5.20 to 835.28 um). The abstract LEF of release 1.3 gives
each net the pins below, and the top's met5 straps at a 27.20 um pitch cross
each of them about 30 times. ``VSS`` has one strap more than ``VDD``, the
last at 835.36 um on the core's east edge.

======  =========  =======  =========  ==========  =====================
Net     Layer      Shapes   Width      Pitch       First centre (um)
======  =========  =======  =========  ==========  =====================
VDD     met4       20       1.60 um    40.48 um    46.00
VSS     met4       21       1.60 um    40.48 um    25.76
======  =========  =======  =========  ==========  =====================

4.3 Static IR drop
------------------

The specification limits the static drop to 3% per rail. Because the drop
inside a partition adds to the drop of the top's grid at the partition's
pins, the limit is shared between the levels as below, and each share is a
locked limit of that level's sign-off configuration.

================  ========  =====================================================
Level             Share     How it is measured
================  ========  =====================================================
``quad_labeler``  1%        drop inside the partition, fed ideally at its met4
                            supply pins
``cct_top``       2%        drop of the top's grid down to the partition pins
                            and SRAM rings
Sum               3%        the specification's limit per rail
================  ========  =====================================================

The drops below come from the sign-off command's power and IR checks in
the sign-off run of release 1.3, on the layout above, at the typical corner
with the testbench's workload run on the routed netlists, each level fed
ideally at its own supply pins. The partition's figures are those of its
sign-off report. The top's figures are read from the IR check's logs of the
same run (``ir/VDD.log`` and ``ir/VSS.log``), which give the power to three
digits only.

================  ==========  ==============  ==========  =======
Level             Power       Drop (mV)       Drop (%)    Share
================  ==========  ==============  ==========  =======
``quad_labeler``  21.414 mW   0.412           0.023       1%
``cct_top``       234.089 mW  0.568           0.032       2%
================  ==========  ==============  ==========  =======

The worst drop of both levels is on ``VDD``. The partition's is at
``u_intake.skid_hits[120]`` near its west edge, and its ``VSS`` drops by at
most 0.193 mV (0.011%), the top's ``VSS`` by at most 0.516 mV. The top's
figure holds its SRAMs at the power of their typical Liberty view, so it is
an estimate. The sign-off run's report gives 139.896 mW of it in the ten
SRAMs and counts each partition with the 21.414 mW of its own run (record
``release_1_3``). On the layout of release 1.2 (record ``release_1_2``) the
total was 230.218 mW, 136.456 mW of it in the SRAMs, with drops of 0.241 mV
in the partition and 0.518 mV at the top. Every instance of the partition is
the same layout fed at the same pins, so the partition's drop holds for all
four.

5 Clocks
========

The figures of this section come from ``make clock-report``
(``build/checks/clock_report/func.slow.rpt`` and ``func.fast.rpt``) on the
layout of release 1.3, which times both levels flat in functional mode with
propagated clocks. Latency is the late arrival at a register's clock pin
after the edge at the clock port, with the 5% late derate. Clock gates and
SRAMs are left out.

5.1 Latency and skew
--------------------

The table below gives the latency of each clock at the top's registers and
at the registers of each partition instance. Skew is the largest minus the
smallest latency of the group.

============  ===========  =========  =======================  =======================
Clock         Registers    Count      Slow min/mean/max (ns)   Fast min/mean/max (ns)
============  ===========  =========  =======================  =======================
clk_core      top          15,823     6.995 / 7.232 / 8.060    2.478 / 2.561 / 2.801
clk_core      ``u_quad0``  8,561      6.379 / 6.495 / 6.711    2.207 / 2.244 / 2.298
clk_core      ``u_quad1``  8,561      6.388 / 6.504 / 6.721    2.211 / 2.248 / 2.302
clk_core      ``u_quad2``  8,561      6.525 / 6.641 / 6.858    2.276 / 2.313 / 2.367
clk_core      ``u_quad3``  8,561      6.530 / 6.646 / 6.862    2.278 / 2.315 / 2.369
clk_core      all          50,067     6.379 / 6.780 / 8.060    2.207 / 2.369 / 2.801
pclk          top          91         1.104 / 1.110 / 1.115    0.417 / 0.420 / 0.423
============  ===========  =========  =======================  =======================

The skew of ``clk_core`` over the whole block is 1.681 ns at the slow corner
and 0.594 ns at the fast corner. At the top alone it is 1.065 ns and
0.323 ns, and inside each partition 0.332 to 0.333 ns and 0.091 ns. The
partitions' registers are clocked 0.59 to 0.74 ns before the mean of the
top's registers at the slow corner, and 0.25 to 0.32 ns before it at the
fast corner, although their branches were balanced to that mean when the
clock tree was built (section 5.3).

5.2 Registers at the top's ports
--------------------------------

Every port budget of the top counts from the edge at its clock's mean
arrival at the top's registers, 7.232 ns after the ``clk_core`` pin at the
slow corner and 2.561 ns at the fast corner. The chip's clock must therefore
reach the registers of the neighboring blocks at that mean, so the chip's
tree must see the block's ``clk_core`` pin as a sink with that insertion
delay. The table below gives the mean latency of the first registers behind
each input group and of the last registers before each output group, and
its offset from the mean of all the top's registers.

=================  ==========  =========  =================  =================
Port group         Clock       Count      Slow mean, offset  Fast mean, offset
=================  ==========  =========  =================  =================
hit inputs         clk_core    379        7.249, +0.017      2.574, +0.013
hit readies        clk_core    2          7.197, -0.035      2.558, -0.003
waveform in        clk_core    129        7.276, +0.044      2.581, +0.020
waveform out       clk_core    129        7.014, -0.218      2.503, -0.058
``cluster_ready``  clk_core    394        7.180, -0.052      2.549, -0.012
cluster out        clk_core    66         7.182, -0.050      2.550, -0.011
APB in             pclk        83         1.110, +0.000      0.420, +0.000
APB out            pclk        34         1.109, -0.001      0.419, -0.001
memory test out    clk_core    2          7.222, -0.010      2.575, +0.014
=================  ==========  =========  =================  =================

Counts are registers, since one register can serve several ports. The
largest late offset, 0.044 ns at the waveform inputs, is charged to the
pass-through bus's budget of 4.8 ns. The waveform outputs' registers are
clocked 0.218 ns before the mean, which the output budget gains. The flat
runs take their port reference from another register, given in section 6.2.

5.3 Partition clock branches
----------------------------

The top's tree is built without the partitions. Each band then gets a
branch of its own from the ``clk_core`` port to the band's mouth, whose
last buffer drives the clock pins of both partitions across the band, with
delay cells at the branch's head (Athyrium-CCT specification, section 6).
The table below gives each branch as the clock report traces it back from
the partition's first clock cell to the port.

===========  ======================  ===================================  ===============  ===============
Instance     Branch cells            Kinds                                Slow pin, inner  Fast pin, inner
===========  ======================  ===================================  ===============  ===============
``u_quad0``  ``quad_clock_0_*``      1 x clkbuf_16, 11 x clkbuf_2 delay   3.779, 2.716     1.298, 0.946
``u_quad1``  ``quad_clock_0_*``      1 x clkbuf_16, 11 x clkbuf_2 delay   3.788, 2.716     1.302, 0.946
``u_quad2``  ``quad_clock_1_*``      4 x clkbuf_16, 5 x clkbuf_2 delay    3.882, 2.759     1.362, 0.951
``u_quad3``  ``quad_clock_1_*``      4 x clkbuf_16, 5 x clkbuf_2 delay    3.886, 2.760     1.364, 0.951
===========  ======================  ===================================  ===============  ===============

The pin figure is the arrival at the partition's first clock cell in ns,
and the inner figure the partition's own mean latency beyond it. The south
band's branch (``u_quad0``, ``u_quad1``) runs a short way from the port to
its mouth, so most of its length is delay cells, while the north band's
branch has four buffers up the spine.

6 Partition budgets
===================

6.1 Budgets
-----------

One set of budgets holds for all four instances. Every input is delivered
at most 5.0 ns after the clock edge, and every output is needed 5.5 ns before
the next edge, both counted from the mean clock arrival at the partition's
own registers, with a minimum delay of 0 ns. Inputs are driven by a
``sky130_fd_sc_hd__buf_4``, every output drives 0.82 pF (the longest band wire
of about 2.4 mm) with an edge of at most 1.35 ns, and the clock has 0.30 ns
of setup and 0.05 ns of hold uncertainty with a 5% derate either way. The
table below gives the port groups with their budgets in functional mode.

=================  ==============================================  =====  ==============
Group              Pins                                            Dir    Budget (ns)
=================  ==============================================  =====  ==============
reset              ``rst_n``                                       in     5.0 after edge
lanes              ``lane_valid``, ``lane_data[46:0]``             in     5.0 after edge
slices             ``slice_valid``, ``slice_end``,                 in     5.0 after edge
                   ``slice_number[28:0]``, ``slice_split``
readies            ``frag_ready``, ``equiv_ready``                 in     5.0 after edge
scan in            ``scan_in[7:0]``                                in     5.0 after edge
lane readies       ``lane_ready``, ``slice_ready``                 out    5.5 before edge
fragments          ``frag_valid``, ``frag_last``,                  out    5.5 before edge
                   ``frag_data[38:0]``
equivalences       ``equiv_valid``, ``equiv_data[14:0]``           out    5.5 before edge
scan out           ``scan_out[7:0]``                               out    5.5 before edge
=================  ==============================================  =====  ==============

In shift mode the clock is 40 ns, the budgets are the same, and ``scan_en``
gets the input budget as well. In functional mode ``scan_en`` is held at 0.

6.2 Slack at each instance
--------------------------

The figures below come from ``make flat-timing``
(``build/checks/flat_timing/flat_ports.rpt``) on the layout of release 1.3.
For each group and instance it gives the worst slack of the paths through
the group's pins, setup at the slow corner and hold at the fast corner, in
functional mode. The last column gives the latest arrival at the slow
corner, over all four instances, after the mean clock arrival at that
instance's registers: at its first cells inside for inputs, which the top
delivers against the 5.0 ns budget, and at its last cells inside for
outputs, which the partition drives against 9.615 - 5.5 = 4.115 ns.

=============  ======================================  ======================================  =========
Group          Setup slow (ns) u_quad0 / 1 / 2 / 3     Hold fast (ns) u_quad0 / 1 / 2 / 3      Arrival
=============  ======================================  ======================================  =========
reset          2.806 / 2.744 / 3.009 / 2.532           1.054 / 1.114 / 0.977 / 1.120           2.919
lanes          3.366 / 3.302 / 4.647 / 4.068           0.630 / 0.762 / 0.531 / 0.680           3.945
slices         4.330 / 3.933 / 4.892 / 4.119           0.650 / 0.755 / 0.568 / 0.636           3.131
readies        1.006 / 0.933 / 0.903 / 1.270           1.004 / 1.079 / 0.701 / 1.227           4.317
scan in        1.599 / 1.368 / 1.144 / 0.922           0.344 / 0.434 / 0.362 / 0.463           6.281
lane readies   0.835 / 0.708 / 1.751 / 1.140           0.557 / 0.633 / 0.445 / 0.581           2.304
fragments      1.734 / 1.476 / 2.220 / 1.450           0.406 / 0.200 / 0.230 / 0.201           2.433
equivalences   4.439 / 4.139 / 2.910 / 3.882           0.175 / 0.398 / 0.426 / 0.159           1.783
scan out       -0.607 / -0.671 / -0.180 / -0.058       0.941 / 0.813 / 1.032 / 0.651           2.546
=============  ======================================  ======================================  =========

Every output group keeps within its budget at every instance, and every
input group but one arrives within its 5.0 ns. The scan inputs reach every
instance at up to 6.281 ns, because the top takes them straight from its
own scan ports with the 4.8 ns budget of those ports, but they keep
positive slack, because the partition's paths behind them are short. The
record readies arrive at 4.317 ns at the latest (``u_quad2``) and meet
setup at every instance with at least 0.903 ns. The slice group, with
``slice_end`` in it, keeps 3.933 ns of setup slack or more. Note that the
paths from the scan outputs of all four instances to the top's
``scan_out`` ports miss setup in functional mode, by up to 0.671 ns at
``u_quad1``, where no receiver samples those ports, as do the top's own
chains at ``scan_out[0]`` to ``scan_out[3]``, ``scan_out[9]`` and
``scan_out[11]`` by up to 1.402 ns. In shift mode every group has at least
18.514 ns of setup slack and, apart from the reset, which shift mode holds
inactive, the same hold slack as above. ``scan_en`` has no timed path into
any instance in any mode.

The flat sessions take the top's port delays from the register whose clock
arrival lies nearest the mean of all 50,067 registers, and that register is
inside a partition (``u_quad2/u_sums.g_entry[7].held[55]`` in functional
mode at the slow corner). Its early arrival is 6.135 ns at the slow corner
and 2.143 ns at the fast corner, where the top's own ECO stage report on the
same layout takes a register of the top at 6.573 ns and 2.333 ns. The top's
output ports are therefore timed 0.438 ns tighter for setup, and its input
ports 0.190 ns tighter for hold, in the flat run than in the top's own run.

Flat timing over the whole block fails setup at -1.402 ns in functional
mode (-259.934 ns in total) and at -1.402 ns in memory-test mode
(-31.749 ns), at the slow corner, and meets it in shift mode with
+16.113 ns. Hold fails in every mode, at -0.127 ns at the fast corner
(-2.368 ns in total in functional and shift mode, -2.337 ns in memory-test
mode) and at -0.040 ns at the slow corner. In both modes that fail setup
the worst path runs from the last flop of the top's chain 11
(``u_output.stage_data[1][55]``) to ``scan_out[11]``, through nine repair
buffers and inverters, and so binds only the unsampled scan output above.
Listed endpoint by endpoint in the same timing sessions, 903 endpoints miss
setup in functional mode and 124 in memory-test mode. The table below
counts them by unit, with the worst slack of each.

===========================================  ======  ==========  ======  ==========
Endpoints                                    Func    Worst (ns)  Mbist   Worst (ns)
===========================================  ======  ==========  ======  ==========
store (``u_hit_store.u_store``)              645     -0.705      17      -0.700
intake and dispatch                          150     -0.628      0       none
merge unit's union (``u_merge.u_union``)     5       -0.544      5       -0.544
other merge registers                        66      -0.537      66      -0.537
register block (``u_regs``)                  1       -0.060      1       -0.060
output stage (``u_output``)                  1       -0.018      0       none
``scan_out`` ports                           28      -1.402      28      -1.402
recovery at the store and dispatch           7       -0.835      7       -0.835
all                                          903     -1.402      124     -1.402
===========================================  ======  ==========  ======  ==========

In functional mode the store's misses run between its own chain registers
(``u_hit_store.u_store.g_chain[30].mask[7]`` to
``u_hit_store.u_store.g_chain[14].mask[6]`` at -0.705 ns) and from the
intake's skid buffers to the store's chain and link registers
(``u_hit_store.u_intake.u_skid1.out_data[63]`` to
``u_hit_store.u_store.link_target[0][3]`` at -0.701 ns). In memory-test mode
17 of them remain, of both kinds. The intake's worst miss runs between its
``closed`` registers (-0.550 ns) and the dispatch's worst inside the queue of
quadrant 1 (``u_hit_store.u_dispatch.g_quad[1].u_queue.place[1][1]`` to
``lane_data[4]`` at -0.628 ns). The merge unit's misses start at
``u_merge.u_issue.frag_phase``, which reaches the union and sum registers
(``u_merge.u_union.fold_col_max[1]`` at -0.544 ns), and at
``u_merge.u_boundary.bank``, which reaches the boundary links
(``u_merge.u_boundary.link_left[13]`` at -0.537 ns). Outside
``u_hit_store`` the misses of the two modes are the same, with the same
slack, apart from ``u_output.cl_ready``, which is idle in memory-test mode.
The register block misses at ``u_regs.label_drops[22]``, from
``u_regs.label_event[0]``. The recovery misses are given in section 9.1.
No register of a partition, the pass-through bus, a collar or the memory
test misses setup.

At the fast corner 73 endpoints miss hold in functional mode. Of these, 72
are registers of the intake's skid buffers behind ``hit0_data``,
``hit1_data`` and ``hit1_valid`` (``hit0_data[9]`` to
``u_hit_store.u_intake.u_skid0.skid_data[9]`` at -0.127 ns), and one is
``u_output.landing_read[0]`` behind ``cluster_ready`` (-0.032 ns). All are
paths from input ports with a minimum delay of 0 ns, which take the
0.190 ns of the flat reference above. The top's own ECO stage report gives
the same layout +0.063 ns of hold slack.

7 Memory test collars
=====================

Every SRAM sits in a collar instance that holds its wrapper, the test
multiplexers on every pin and the capture flops of its read data. The
collar's number is the macro's bit in the ``MBIST_FAIL`` register (offset
0x00C) and in the fail map of the Athyrium-CCT interface document, section
5.6. The table below gives the collar map.

=======  ======================  ===================================  ======================
Bit      Collar instance         Macro                                Function
=======  ======================  ===================================  ======================
0        ``u_collar_bank0_lo``   sky130_sram_2kbyte_1rw1r_32x512_8    store bank 0, low word
1        ``u_collar_bank0_hi``   sky130_sram_2kbyte_1rw1r_32x512_8    store bank 0, high word
2        ``u_collar_bank1_lo``   sky130_sram_2kbyte_1rw1r_32x512_8    store bank 1, low word
3        ``u_collar_bank1_hi``   sky130_sram_2kbyte_1rw1r_32x512_8    store bank 1, high word
4        ``u_collar_bank2_lo``   sky130_sram_2kbyte_1rw1r_32x512_8    store bank 2, low word
5        ``u_collar_bank2_hi``   sky130_sram_2kbyte_1rw1r_32x512_8    store bank 2, high word
6        ``u_collar_bank3_lo``   sky130_sram_2kbyte_1rw1r_32x512_8    store bank 3, low word
7        ``u_collar_bank3_hi``   sky130_sram_2kbyte_1rw1r_32x512_8    store bank 3, high word
8        ``u_collar_queue_lo``   sky130_sram_1kbyte_1rw1r_32x256_8    output queue, low word
9        ``u_collar_queue_hi``   sky130_sram_1kbyte_1rw1r_32x256_8    output queue, high word
=======  ======================  ===================================  ======================

``make netlist-mbist`` runs the test on the routed netlist with a fault in
each macro in turn, and each fault sets its own bit alone.

8 Scan chains
=============

The block has 44 chains: 12 in the top and 8 in each partition instance,
each chain within its own instance. Chain i of ``u_quad<q>`` is reached at
``scan_in[12 + 8q + i]`` and ``scan_out[12 + 8q + i]``, so that ports 12 to
27 (``u_quad0``, ``u_quad1``) are on the south edge and ports 28 to 43
(``u_quad2``, ``u_quad3``) on the north edge. The chains are stitched by
location after placement, so their first and last flops follow the layout.
The tables below are those that ``make chain-map`` writes from the routed
layouts of both levels of release 1.3 (``build/<block>/reports/chain_map.txt``,
gathered in ``runs/chain_map.txt``).

The partition's chains, the same in all four instances, are listed below,
with the port numbers of ``u_quad<q>``. Flop names are inside the instance
and drop the synthesis suffix (``$_DFF_P_`` and its like).

=====  ==============  ======  ======================================  ======================================
Chain  Port            Flops   First flop                              Last flop
=====  ==============  ======  ======================================  ======================================
0      12 + 8q         1,070   ``u_sums.g_entry[24].held[54]``         ``u_sums.g_entry[25].held[56]``
1      13 + 8q         1,070   ``u_sums.g_entry[25].held[52]``         ``u_sums.g_entry[25].held[53]``
2      14 + 8q         1,070   ``u_sums.g_entry[29].held[15]``         ``u_sums.g_entry[25].held[1]``
3      15 + 8q         1,070   ``u_sums.g_entry[29].held[43]``         ``u_sums.g_entry[29].held[45]``
4      16 + 8q         1,070   ``u_sums.g_entry[31].held[4]``          ``u_sums.g_entry[31].held[6]``
5      17 + 8q         1,070   ``u_sums.g_entry[29].held[12]``         ``u_sums.g_entry[31].held[12]``
6      18 + 8q         1,070   ``u_closure.frag_data[37]``             ``u_equiv.queue[398]``
7      19 + 8q         1,071   ``u_equiv.queue[443]``                  ``u_equiv.queue[248]``
=====  ==============  ======  ======================================  ======================================

The top's chains are listed below.

=====  =====  ======  ==========================================================================  ==============================================
Chain  Port   Flops   First flop                                                                  Last flop
=====  =====  ======  ==========================================================================  ==============================================
0      0      1,326   ``u_collar_bank3_lo.test_web0``                                             ``u_hit_store.u_store.g_page[172].next[7]``
1      1      1,326   ``u_hit_store.u_store.g_page[166].next[2]``                                 ``u_hit_store.u_store.g_page[72].next[2]``
2      2      1,326   ``u_hit_store.u_store.g_page[65].next[4]``                                  ``u_hit_store.u_store.g_page[64].next[3]``
3      3      1,326   ``u_hit_store.u_store.g_page[153].next[2]``                                 ``u_hit_store.u_store.g_page[144].next[5]``
4      4      1,326   ``u_collar_bank3_hi.capture_dout0[30]``                                     ``u_apb.hold_addr[5]``
5      5      1,327   ``u_hit_store.u_dispatch.g_quad[3].u_queue.g_bank[0].g_row[7].held[18]``    ``u_apb_reset_sync.stage2``
6      6      1,326   ``u_merge.u_sums.g_entry[8].stored[24]``                                    ``u_merge.u_sums.g_entry[9].stored[38]``
7      7      1,326   ``u_merge.u_sums.g_entry[3].stored[26]``                                    ``u_merge.u_sums.g_entry[4].stored[70]``
8      8      1,326   ``u_merge.u_sums.g_entry[2].stored[29]``                                    ``u_merge.u_sums.g_entry[5].stored[42]``
9      9      1,326   ``u_merge.u_sums.g_entry[4].stored[44]``                                    ``u_merge.u_sums.g_entry[3].stored[28]``
10     10     1,326   ``u_merge.u_sums.g_entry[3].stored[51]``                                    ``u_output.stage_data[1][4]``
11     11     1,327   ``u_output.landing[3][3]``                                                  ``u_output.stage_data[1][55]``
=====  =====  ======  ==========================================================================  ==============================================

The chains' lengths spread by 19.4% (1,070 to 1,327) against the
specification's 10%, which the README lists. A chain that passes from
``clk_core`` flops to ``pclk`` flops passes a lockup latch
(``scan_lockup_*``). ``make scan-shift`` shifts a pattern through every chain
of the routed netlists.

9 Reset and test mode
=====================

9.1 Resets
----------

The requirements on the two resets are listed below. The minimum lengths
are derived in the Athyrium-CCT specification, section 2.2, and the ports'
behavior in reset in the interface document, section 7.

==============  ==========================================================
Reset           Requirement
==============  ==========================================================
``rst_core_n``  active low, asserted at any time, held for at least 4
                ``clk_core`` edges with ``clk_core`` running
``presetn``     active low, asserted at any time, held for at least 4
                ``pclk`` edges with ``pclk`` running
Both            each for its own minimum on its own clock, 4 and 4 edges
==============  ==========================================================

Each reset is released through a two-flop synchronizer of its own domain, so
neither needs to be synchronous at the pin. Inside the block the path from
each reset pin to its synchronizer is held to one period of its clock
(9.615 ns and 40 ns) and has no hold check. Behind the synchronizers every
reset net of 40 pins or more is driven by a buffer tree, the store collars'
reset (64 pins) among them, and recovery and removal are timed flat with the
other paths.

In the layout of release 1.3 recovery misses at seven registers
(``make flat-timing``, slow corner, functional and memory-test mode). The
worst, at -0.835 ns, runs from ``u_core_reset_sync.stage2`` to the store's
``u_hit_store.u_store.chain_valid[16]`` through an OR gate, four buffers of
its reset tree and 24 slew repair buffers. The other misses are at five
more ``chain_valid`` and ``link_count`` registers of the store (-0.818 to
-0.419 ns) and at ``u_hit_store.u_dispatch.mem_csb1[3]`` (-0.090 ns). The
store collars' reset keeps +2.327 ns of recovery slack. The worst removal
slack is +0.280 ns at the fast corner, from ``u_output_reset_stage`` to the
collar of the queue's high word. The core clock must run during a core
reset, because flops behind clock gates are cleared through gates that open
while their unit is in reset. The pass-through bus is not reset. After a
memory test the SRAMs hold test data, so a core reset must follow before
functional use.

9.2 Test modes
--------------

The block has the three modes below, each with its own SDC. ``pclk`` runs
at 40 ns in every mode.

========  =============================================  ===========  ======================================
Mode      Pins                                           clk_core     Notes
========  =============================================  ===========  ======================================
func      ``test_mode`` 0, ``scan_en`` 0, ``mbist_en``   9.615 ns     normal operation
          0
shift     ``test_mode`` 1, ``scan_en`` 1, ``mbist_en``   40 ns        both synchronized resets held
          0                                                           inactive, scan ports 16.0 ns budget
mbist     ``test_mode`` 0, ``scan_en`` 0, ``mbist_en``   9.615 ns     March C- on all ten SRAMs
          1                                                           (specification, section 7), hit and
                                                                      cluster ports idle
========  =============================================  ===========  ======================================

The test starts at the first ``clk_core`` edge at which ``mbist_en`` is high
and the core domain is out of reset, so ``mbist_en`` may already be high when
``rst_core_n`` is released, and runs once. ``mbist_done`` then rises and
holds, with ``mbist_fail`` high if a macro failed, until the next core reset,
and the fail bits can be read over APB meanwhile. ``scan_en`` is the test
enable of every clock gate. Only scan shift is timed; capture at speed is not
constrained, and ``scan_en`` is not timed flat into the partitions, because
every mode holds it constant. In functional mode the scan outputs follow the
last flop of their chains and are timed against the 4.8 ns budget, though
nothing samples them.

10 Estimates from the SRAM models
=================================

The SRAMs of sky130_sram_macros have a typical Liberty view only
(tt, 1.8 V, 25 C). It serves the slow and the fast corner alike, with the
SRAMs' own delays derated by 10% either way in every SDC, so every figure
below that includes an SRAM is an estimate:

- setup and hold of every path into or out of an SRAM pin, at both corners,
  the half-cycle read paths from the data-out pins to the capture rows among
  them;
- the slack of every other path that passes an SRAM, at either level;
- slew at the SRAMs' address and mask pins, held to 1.0 ns by the SDC
  instead of the view's 0.04 ns, which no cell meets;
- the SRAMs' share of power, and so of static IR drop, which the sign-off
  command takes from the same typical view. The assumption of 3 mW per
  SRAM for IR in the Athyrium-CCT partition hand-off sheet is not applied
  by the present sign-off configuration.

In the layout of release 1.3 the 20 worst setup paths of each path group in
the functional and memory-test modes at the slow corner, and the 20 worst
hold paths at both corners, pass no SRAM
(``build/checks/flat_timing/*.setup.rpt`` and ``*.hold.rpt``). Listed
endpoint by endpoint (section 6.2), no failing setup or hold path of any
mode starts or ends at an SRAM, so the misses are no estimates. Neither are
the clock latencies of section 5, which leave the SRAMs out. The memory
test's cycle count and the collar and capture-flop placement are
exact.

11 Regenerating the figures
===========================

The tables are written by the commands below from the layouts in
``build/``. Each make command rebuilds only its report when the layout has
not changed. The drops come from the sign-off runs of ``make signoff``.

==============================  ================================================  ============
Command                         Report                                            Sections
==============================  ================================================  ============
``make layout-map``             ``build/<block>/reports/layout_map.txt``          2, 3, 4.1,
                                                                                  4.2
``make clock-report``           ``build/checks/clock_report/func.slow.rpt``,      5
                                ``func.fast.rpt``
``make flat-timing``            ``build/checks/flat_timing/flat_ports.rpt``,      6.2, 9.1,
                                ``flat_timing.rpt``, ``*.setup.rpt``,             10
                                ``*.hold.rpt``
``make chain-map``              ``runs/chain_map.txt``                            8
``make signoff``                ``build/signoff/<block>/report.json``             4.3
==============================  ================================================  ============

While any mode or corner misses setup or hold, ``make flat-timing`` fails
and leaves its summary as ``flat_timing.rpt.part``, but it still writes the
other reports. Make stops at that failure, so a target named after it in the
same command (``make chain-map``) must be run again on its own. No make
target writes the endpoint counts of section 6.2. They were listed in
sessions that load the same netlists, parasitics and constraints as
``make flat-timing``, and report every endpoint of negative setup slack in
the functional and memory-test modes at the slow corner and every endpoint
of negative hold slack in functional mode at the fast corner.

Fifteen top chains, seven partition chains and a separate placement of the
store's logic were tried and not adopted, because the top's global route
failed with them (runs ``cct_top_store_1``, "Top setup at the store's chain
registers", section 2, and ``cct_top_chains_1``).
The top keeps its 12 chains, and the scan ports stay as in sections 2.2
and 8.

The layout of release 1.3 was built anew at both levels, with the RTL in
which the partition gained the input ``slice_end``. The partition grew from
827.08 x 826.88 um to 840.88 x 840.48 um and the die from 3,875.96 x
2,409.92 um to 3,903.56 x 2,437.12 um, so the east partitions, the store
rows of banks 1 to 3 and the output queue moved (section 3), and the
partition's grid gained one ``VSS`` strap. The spans of ``hit0_data`` and
``cluster_data`` widened (section 2.2). Compared cell by
cell with the route stage's DEF, the top's ECO stage adds 22 buffers and
inverters (16 for slew, 5 at antennas and one hold buffer), 6 antenna
diodes and one tie cell, gives 22 cells another master, and removes none
of the route stage's cells. The stage leaves 20 antenna violations at the
top, all on nets that lead into the partitions or SRAMs, where its repair
finds no rows near the wire.

Against the layout of release 1.2, the block's skew at the slow corner grew
from 1.434 to 1.681 ns. Flat setup slack went from -0.993 to -1.402 ns in
both functional and memory-test mode, with the worst path still at a scan
output, now ``scan_out[11]``. The failing setup endpoints went from 972 to
903 in functional mode and from 122 to 124 in memory-test mode. The store's
worst miss fell from 0.909 to 0.705 ns and the merge unit's from 0.810 to
0.544 ns, and the readies of ``u_quad2`` and ``u_quad3``, the pass-through
bus's second stage, the collars and the memory test's fail register no
longer miss. Recovery went from +0.006 to -0.835 ns and flat hold from
+0.037 to -0.127 ns, so both now miss, at the store's chain registers and at
the intake's skid buffers (sections 6.2 and 9.1). The chains' spread went
from 19.3% to 19.4%. The partition's power went from 20.555 to 21.414 mW
and its drop from 0.241 to 0.412 mV, and the top's power from 230.218 to
234 mW and its drop from 0.518 to 0.568 mV (section 4.3). Any later change of either level's
layout again requires every table of these notes to be written again.
