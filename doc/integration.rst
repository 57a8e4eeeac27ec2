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

Every figure below comes from the layout of commit ``b39b6e2`` (RTL frozen
at ``1165c52``). Synthesis, floorplan, placement, clock tree and routing of
both levels are those of commits ``a7baa40`` and ``2298659``, and the
partition's ECO stage is unchanged. The top's ECO stage hands the repair of
that routed layout to the router's own repair loop on extracted wires,
which repairs, routes and extracts again in rounds. The tables were written
from the layout by the make targets named with each table.
Timing is flat across both levels with the flow's extracted parasitics
(maximum RC at the slow corner ss_100C_1v60, minimum RC at the fast corner
ff_n40C_1v95). Section 11 says which tables changed with this layout and
when they must be written again.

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

The outlines below are read from the routed DEF of each level by
``make layout-map`` (``build/<block>/reports/layout_map.txt``). Coordinates
are in um from the lower left corner of the die.

================  ====================  ========================  ===========  ======
Level             Die (W x H)           Core (x0, y0)-(x1, y1)    Area         Aspect
================  ====================  ========================  ===========  ======
``cct_top``       3,875.96 x 2,409.92   (10.12, 5.44)-            9.341 mm2    1.61
                                        (3,865.84, 2,404.48)
``quad_labeler``  827.08 x 826.88       (5.52, 5.44)-             0.684 mm2    1.00
                                        (821.56, 821.44)
================  ====================  ========================  ===========  ======

The die misses the specification's limit of 7 mm2 at an aspect of 1.5:1,
and the Athyrium-CCT specification, section 7, derives the outline.

2.2 Pins of the top
-------------------

Pins are placed by the floorplan script in the regions of the table below,
each bus in one stretch. Vertical edges carry met3 pins and horizontal
edges met2 pins. The span runs along the edge between the outermost pin
centres, in um from the south edge for the west and east edges and from
the west edge for the north and south edges.

=====================  =====  ======  ====  =====  ======================
Bus                    Edge   Layer   Dir   Pins   Span (um)
=====================  =====  ======  ====  =====  ======================
``hit0_valid``         west   met3    in    1      704.82
``hit0_ready``         west   met3    out   1      706.18
``hit0_data[63:0]``    west   met3    in    64     707.54 to 793.22
``wave_in_data``       west   met3    in    128    813.62 to 1,595.62
``wave_in_valid``      west   met3    in    1      832.66
``hit1_data[63:0]``    west   met3    in    64     1,617.38 to 1,703.06
``hit1_ready``         west   met3    out   1      1,704.42
``hit1_valid``         west   met3    in    1      1,705.78
``wave_out_data``      east   met3    out   128    813.62 to 1,595.62
``wave_out_valid``     east   met3    out   1      1,228.42
``cluster_data``       north  met2    out   64     2,106.11 to 2,519.19
``cluster_ready``      north  met2    in    1      2,130.95
``cluster_valid``      north  met2    out   1      2,131.87
``scan_in[43:28]``     north  met2    in    16     2,072.07 to 2,085.87
``scan_out[43:28]``    north  met2    out   16     2,057.35 to 2,071.15
``scan_in[27:0]``      south  met2    in    28     833.75 to 2,085.87
``scan_out[27:0]``     south  met2    out   28     1,804.35 to 2,080.35
``clk_core``           south  met2    in    1      1,587.23
``scan_en``            south  met2    in    1      1,610.23
``apb_pwdata[31:0]``   south  met2    in    32     1,647.95 to 1,693.95
``mbist_fail``         south  met2    out   1      1,687.51
``mbist_done``         south  met2    out   1      1,688.43
``apb_paddr[11:0]``    south  met2    in    12     1,696.71 to 1,712.35
``apb_pwrite``         south  met2    in    1      1,705.91
``pclk``               south  met2    in    1      1,714.19
``mbist_en``           south  met2    in    1      1,720.63
``apb_penable``        south  met2    in    1      1,721.55
``apb_psel``           south  met2    in    1      1,727.99
``apb_pready``         south  met2    out   1      1,733.51
``apb_prdata[31:0]``   south  met2    out   32     1,734.43 to 1,795.15
``apb_pslverr``        south  met2    out   1      1,738.11
``presetn``            south  met2    in    1      1,797.91
``rst_core_n``         south  met2    in    1      1,948.79
``test_mode``          south  met2    in    1      2,056.43
=====================  =====  ======  ====  =====  ======================

The waveform bus enters and leaves at the same heights. Scan ports 28 to 43
serve the chains of ``u_quad2`` and ``u_quad3`` and leave the north edge
above the spine (section 8).

2.3 Pins of the partition
-------------------------

All 159 signal pins of ``quad_labeler`` are met2 pins on its north edge, in
the three stretches below. The span is in um from the partition's west edge.
In ``u_quad0`` and ``u_quad1``, which are mirrored (MX), the same pins face
south, towards the south band.

==================================  ====  =====  ======================
Pins                                Dir   Pins   Span (um)
==================================  ====  =====  ======================
``slice_number[28:0]``              in    29     25.99 to 160.31
``lane_data[46:0]``                 in    47     30.59 to 165.83
``lane_valid``                      in    1      130.87
``slice_split``                     in    1      149.27
``slice_valid``                     in    1      159.39
``lane_ready``                      out   1      177.79
``slice_ready``                     out   1      193.43
``scan_in[7:0]``                    in    8      364.55 to 461.15
``scan_out[7:0]``                   out   8      366.39 to 372.83
``scan_en``                         in    1      388.47
``clk_core``                        in    1      462.07
``rst_n``                           in    1      462.99
``frag_data[38:0]``                 out   39     551.31 to 620.31
``frag_last``                       out   1      590.87
``frag_ready``                      in    1      595.47
``frag_valid``                      out   1      597.31
``equiv_valid``                     out   1      670.91
``equiv_ready``                     in    1      671.83
``equiv_data[14:0]``                out   15     727.95 to 761.07
==================================  ====  =====  ======================

3 Macro placement
=================

The SRAMs and partitions are placed by the floorplan script and held as
firm. The table below gives each instance's lower left corner and
orientation from the routed DEF (``make layout-map``). SRAM instances are
named ``<collar>.g_sram512.u_sram.u_macro`` or
``<collar>.g_sram256.u_sram.u_macro``.

========================  ===================================  =========  =========  ======
Instance                  Master                               x (um)     y (um)     Orient
========================  ===================================  =========  =========  ======
``u_collar_bank0_lo``     sky130_sram_2kbyte_1rw1r_32x512_8    149.96     94.86      R0
``u_collar_bank0_hi``     sky130_sram_2kbyte_1rw1r_32x512_8    972.90     94.86      R0
``u_collar_bank1_lo``     sky130_sram_2kbyte_1rw1r_32x512_8    149.96     695.16     MX
``u_collar_bank1_hi``     sky130_sram_2kbyte_1rw1r_32x512_8    972.90     695.16     MX
``u_collar_bank2_lo``     sky130_sram_2kbyte_1rw1r_32x512_8    149.96     1,295.46   R0
``u_collar_bank2_hi``     sky130_sram_2kbyte_1rw1r_32x512_8    972.90     1,295.46   R0
``u_collar_bank3_lo``     sky130_sram_2kbyte_1rw1r_32x512_8    149.96     1,895.76   MX
``u_collar_bank3_hi``     sky130_sram_2kbyte_1rw1r_32x512_8    972.90     1,895.76   MX
``u_collar_queue_lo``     sky130_sram_1kbyte_1rw1r_32x256_8    2,105.88   1,970.00   R0
``u_collar_queue_hi``     sky130_sram_1kbyte_1rw1r_32x256_8    2,645.46   1,970.00   R0
``u_quad0`` (SW)          quad_labeler                         2,105.88   136.00     MX
``u_quad1`` (SE)          quad_labeler                         2,957.80   136.00     MX
``u_quad2`` (NW)          quad_labeler                         2,105.88   987.36     R0
``u_quad3`` (NE)          quad_labeler                         2,957.80   987.36     R0
========================  ===================================  =========  =========  ======

The 512-word SRAMs are 683.10 x 416.54 um, the 256-word SRAMs 479.78 x
397.50 um and the partitions 827.08 x 826.88 um. Every SRAM's top edge lies
0.8 um above a multiple of 6.9 um, which keeps its pins on the routing grid.
A halo of 12 um around every SRAM and partition holds no cells. The bands
south and north of the partitions (130.56 um), the 25 um channels between
them and the output corner east of the queue's 60 um strip are hard
blockages.

4 Power grid
============

4.1 Straps
----------

The straps below are read from the routed DEF of each level by
``make layout-map``. Pitch is from one strap of a net to the next of the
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

The top's met4 straps stop at every SRAM and partition, and its met5 straps
run over them. The SRAMs' met4 rings (``vccd1``, ``vssd1``) and the
partitions' met4 straps are therefore joined to the top's grid only through
met4 to met5 vias under the met5 straps.

4.2 Supply pins of the partition
--------------------------------

The partition's supply pins are its met4 straps, which run over its whole
core height (y = 5.20 to 821.68 um). The abstract LEF gives each net the
pins below, and the top's met5 straps at a 27.20 um pitch cross each of them
about 30 times.

======  =========  =======  =========  ==========  =====================
Net     Layer      Shapes   Width      Pitch       First centre (um)
======  =========  =======  =========  ==========  =====================
VDD     met4       20       1.60 um    40.48 um    46.00
VSS     met4       20       1.60 um    40.48 um    25.76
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
the run of ``make signoff`` on commit ``b39b6e2`` (record ``release_1_2``),
on the layout above, at the typical corner with the testbench's workload run
on the routed netlists. Each level is fed ideally at its own supply pins,
the partition at its 20 met4 shapes and the top at its 88 met5 straps of
each rail.

================  ==========  ==============  ==========  =======
Level             Power       Drop (mV)       Drop (%)    Share
================  ==========  ==============  ==========  =======
``quad_labeler``  20.555 mW   0.241           0.013       1%
``cct_top``       230.218 mW  0.518           0.029       2%
================  ==========  ==============  ==========  =======

The top's figure holds 136.456 mW in its macros: each 512-word SRAM at 5.77
to 5.78 mW and each 256-word SRAM at 4.00 mW, from their typical Liberty
view as the run lists them by instance, and each partition at the 20.555 mW
of the partition's own run. The SRAM figures are therefore estimates. Every
instance of the partition is the same layout fed at the same pins, so the
partition's drop holds for all four.

5 Clocks
========

The figures of this section come from ``make clock-report``
(``build/checks/clock_report/func.slow.rpt`` and ``func.fast.rpt``), which
times both levels flat in functional mode with propagated clocks. Latency is
the late arrival at a register's clock pin after the edge at the clock port,
with the 5% late derate. Clock gates and SRAMs are left out.

5.1 Latency and skew
--------------------

The table below gives the latency of each clock at the top's registers and
at the registers of each partition instance. Skew is the largest minus the
smallest latency of the group.

============  ===========  =========  =======================  =======================
Clock         Registers    Count      Slow min/mean/max (ns)   Fast min/mean/max (ns)
============  ===========  =========  =======================  =======================
clk_core      top          15,749     6.813 / 7.151 / 7.680    2.369 / 2.510 / 2.674
clk_core      ``u_quad0``  8,525      6.246 / 6.375 / 6.526    2.157 / 2.209 / 2.254
clk_core      ``u_quad1``  8,525      6.249 / 6.378 / 6.529    2.158 / 2.210 / 2.255
clk_core      ``u_quad2``  8,525      6.390 / 6.519 / 6.669    2.230 / 2.283 / 2.328
clk_core      ``u_quad3``  8,525      6.407 / 6.536 / 6.686    2.238 / 2.290 / 2.335
clk_core      all          49,849     6.246 / 6.673 / 7.680    2.157 / 2.331 / 2.674
pclk          top          89         0.980 / 0.985 / 0.990    0.357 / 0.358 / 0.360
============  ===========  =========  =======================  =======================

The skew of ``clk_core`` over the whole block is 1.434 ns at the slow corner
and 0.517 ns at the fast corner. Inside each partition it is 0.279 to
0.280 ns and 0.097 to 0.098 ns. The partitions' registers are clocked 0.62 to
0.78 ns before the mean of the top's registers at the slow corner, and
0.22 to 0.30 ns before it at the fast corner, although their branches
were balanced to that mean when the clock tree was built (section 5.3).

5.2 Registers at the top's ports
--------------------------------

Every port budget of the top counts from the edge at its clock's mean
arrival at the top's registers, 7.151 ns after the ``clk_core`` pin at the
slow corner and 2.510 ns at the fast corner. The chip's clock must therefore
reach the registers of the neighboring blocks at that mean, so the chip's
tree must see the block's ``clk_core`` pin as a sink with that insertion
delay. The table below gives the mean latency of the first registers behind
each input group and of the last registers before each output group, and
its offset from the mean of all the top's registers.

=================  ==========  =========  =================  =================
Port group         Clock       Count      Slow mean, offset  Fast mean, offset
=================  ==========  =========  =================  =================
hit inputs         clk_core    346        7.345, +0.194      2.586, +0.076
hit readies        clk_core    2          7.341, +0.190      2.581, +0.071
waveform in        clk_core    129        7.312, +0.161      2.578, +0.068
waveform out       clk_core    129        7.134, -0.017      2.507, -0.003
``cluster_ready``  clk_core    394        7.117, -0.034      2.512, +0.002
cluster out        clk_core    66         7.098, -0.053      2.506, -0.004
APB in             pclk        83         0.985, +0.000      0.358, +0.000
APB out            pclk        34         0.986, +0.001      0.358, +0.000
memory test out    clk_core    2          7.162, +0.011      2.522, +0.012
=================  ==========  =========  =================  =================

Counts are registers, since one register can serve several ports. The
largest offset, 0.194 ns at the hit inputs, is charged to the hit streams'
budget of 4.3 ns.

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
``u_quad0``  ``quad_clock_0_*``      1 x clkbuf_16, 10 x clkbuf_2 delay   3.357, 3.018     1.153, 1.056
``u_quad1``  ``quad_clock_0_*``      1 x clkbuf_16, 10 x clkbuf_2 delay   3.360, 3.018     1.154, 1.056
``u_quad2``  ``quad_clock_1_*``      4 x clkbuf_16, 4 x clkbuf_2 delay    3.524, 2.995     1.228, 1.055
``u_quad3``  ``quad_clock_1_*``      4 x clkbuf_16, 4 x clkbuf_2 delay    3.540, 2.996     1.236, 1.054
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
slices             ``slice_valid``, ``slice_number[28:0]``,        in     5.0 after edge
                   ``slice_split``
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
(``build/checks/flat_timing/flat_ports.rpt``). For each group and instance it
gives the worst slack of the paths through the group's pins, setup at the
slow corner and hold at the fast corner, in functional mode. The last
column gives the latest arrival at the slow corner, over all four
instances, after the mean clock arrival at that instance's registers: at
its first cells inside for inputs, which the top delivers against the 5.0 ns
budget, and at its last cells inside for outputs, which the partition
drives against 9.615 - 5.5 = 4.115 ns.

=============  ======================================  ======================================  =========
Group          Setup slow (ns) u_quad0 / 1 / 2 / 3     Hold fast (ns) u_quad0 / 1 / 2 / 3      Arrival
=============  ======================================  ======================================  =========
reset          2.735 / 2.738 / 2.615 / 2.634           0.893 / 0.924 / 0.900 / 0.911           2.845
lanes          3.483 / 3.400 / 5.083 / 3.517           0.562 / 0.674 / 0.534 / 0.625           4.002
slices         4.232 / 3.179 / 5.102 / 4.119           0.609 / 0.732 / 0.542 / 0.613           4.084
readies        1.182 / 0.742 / -0.217 / -0.512         1.003 / 1.309 / 0.662 / 0.758           5.534
scan in        1.529 / 1.268 / 1.150 / 0.983           0.331 / 0.433 / 0.323 / 0.434           6.246
lane readies   1.797 / 0.655 / 2.487 / 1.267           0.533 / 0.614 / 0.473 / 0.440           2.122
fragments      1.836 / 1.837 / 1.758 / 1.611           0.416 / 0.275 / 0.286 / 0.309           1.528
equivalences   4.262 / 2.747 / 3.173 / 4.011           0.252 / 0.323 / 0.474 / 0.208           1.679
scan out       -0.239 / -0.195 / 0.392 / 0.588         0.882 / 0.387 / 0.493 / 0.546           2.510
=============  ======================================  ======================================  =========

Every output group keeps within its budget at every instance. Two input
groups arrive later than their budget. The scan inputs reach every instance
at up to 6.246 ns, because the top takes them straight from its own scan
ports with the 4.8 ns budget of those ports, but they keep positive slack,
because the partition's paths behind them are short. The record readies
reach ``u_quad2`` at 5.466 ns and ``u_quad3`` at 5.534 ns and miss setup
there by 0.217 ns and 0.512 ns. The worst of them runs from the merge unit's
equivalence queue for quadrant 3
(``u_merge.g_quadrant[3].u_equiv_queue.in_ready``) to ``equiv_ready`` of
``u_quad3``, through seven repair buffers and inverters on the top that
take 3.78 ns before the band's buffer. Delivered within the 5.0 ns budget,
both would pass, so the misses lie on the top's side. Note that the paths
from the scan outputs of ``u_quad0`` and ``u_quad1`` to the top's
``scan_out`` ports miss setup by 0.239 ns and 0.195 ns in functional mode,
where no receiver samples those ports, as do the top's own chains at
``scan_out[0]`` to ``scan_out[3]``, ``scan_out[10]`` and ``scan_out[11]`` by
up to 0.993 ns. In shift mode every group has at least 18.946 ns of setup
slack and, apart from the reset, which shift mode holds inactive, the same
hold slack as above.

Flat timing over the whole block fails setup at -0.993 ns in functional mode
(-378.185 ns in total) and at -0.993 ns in memory-test mode (-33.972 ns), at
the slow corner, and meets hold at +0.037 ns at the fast corner. In both
modes the worst path runs from the last flop of the top's chain 1
(``u_hit_store.u_store.g_page[214].next[5]``) to ``scan_out[1]``, through
seven repair buffers and inverters, and so binds only the unsampled scan
output above. Listed endpoint by endpoint in the same timing sessions, 972
endpoints miss in functional mode and 122 in memory-test mode. The table
below counts them by unit, with the worst slack of each.

=========================================  ======  ==========  ======  ==========
Endpoints                                  Func    Worst (ns)  Mbist   Worst (ns)
=========================================  ======  ==========  ======  ==========
store (``u_hit_store.u_store``)            782     -0.909      54      -0.631
intake and dispatch                        124     -0.770      4       -0.233
merge unit's union (``u_merge.u_union``)   20      -0.810      20      -0.810
other merge registers                      11      -0.306      11      -0.306
readies in ``u_quad2`` and ``u_quad3``     12      -0.512      12      -0.512
``scan_out`` ports                         17      -0.993      17      -0.993
pass-through bus, second stage             1       -0.311      1       -0.311
output stage behind ``cluster_ready``      2       -0.101      0       none
collars and memory test                    3       -0.097      3       -0.097
all                                        972     -0.993      122     -0.993
=========================================  ======  ==========  ======  ==========

In functional mode the store's misses run from the intake's skid buffers to
the store's chain registers (``u_hit_store.u_intake.u_skid0.out_data[16]``
to ``u_hit_store.u_store.g_chain[8].head[6]`` at -0.909 ns). In memory-test
mode, where the hit ports are idle, the worst paths after the scan output
run from the fragment queue of quadrant 0 to the union registers
(``u_merge.g_quadrant[0].u_frag_queue.read_pointer`` to
``u_merge.u_union.fold_col_min[3]``), through fifteen repair buffers and
inverters. Outside ``u_hit_store`` the misses of the two modes are the same,
with the same slack, apart from the two output registers behind
``cluster_ready``, which is idle in memory-test mode. Among them are a
register of the pass-through bus's second stage
(``u_wave_stage1.out_data[74]`` to ``u_wave_stage2.out_data[74]``), the
collar register ``u_collar_bank1_lo.bist_fail`` (0.097 ns), the memory
test's fail register ``u_mbist.fail`` (0.054 ns) and the scan input of
``u_collar_bank3_hi.test_addr1[5]`` (below 0.001 ns).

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
The tables below are taken from ``runs/chain_map.txt``, which
``make chain-map`` writes from the routed layouts of both levels
(``build/<block>/reports/chain_map.txt``).

The partition's chains, the same in all four instances, are listed below,
with the port numbers of ``u_quad<q>``. Flop names are inside the instance
and drop the synthesis suffix (``$_DFF_P_`` and its like).

=====  ==============  ======  ======================================  ======================================
Chain  Port            Flops   First flop                              Last flop
=====  ==============  ======  ======================================  ======================================
0      12 + 8q         1,065   ``u_intake.in_slice[6]``                ``u_intake.in_slice[17]``
1      13 + 8q         1,066   ``u_intake.in_slice[20]``               ``u_intake.in_slice[24]``
2      14 + 8q         1,065   ``u_sums.g_entry[31].held[36]``         ``u_sums.g_entry[24].held[13]``
3      15 + 8q         1,066   ``u_sums.g_entry[30].held[13]``         ``u_sums.g_entry[28].held[2]``
4      16 + 8q         1,066   ``u_sums.g_entry[29].held[4]``          ``u_sums.g_entry[25].held[3]``
5      17 + 8q         1,065   ``u_sums.g_entry[28].held[52]``         ``u_closure.frag_data[33]``
6      18 + 8q         1,066   ``u_closure.frag_data[19]``             ``u_equiv.equiv_data[6]``
7      19 + 8q         1,066   ``u_equiv.equiv_data[1]``               ``u_equiv.equiv_data[4]``
=====  ==============  ======  ======================================  ======================================

The top's chains are listed below.

=====  =====  ======  ==============================================  ==============================================
Chain  Port   Flops   First flop                                      Last flop
=====  =====  ======  ==============================================  ==============================================
0      0      1,319   ``u_collar_bank3_lo.capture_dout0[0]``          ``u_hit_store.u_store.g_page[233].next[6]``
1      1      1,320   ``u_hit_store.u_store.g_page[201].next[5]``     ``u_hit_store.u_store.g_page[214].next[5]``
2      2      1,320   ``u_hit_store.u_store.g_page[84].next[7]``      ``u_hit_store.u_store.g_page[69].next[2]``
3      3      1,320   ``u_hit_store.u_store.g_page[69].next[5]``      ``u_collar_bank3_hi.capture_dout0[30]``
4      4      1,320   ``u_collar_bank3_hi.test_addr1[5]``             ``u_apb.core_wait[1]``
5      5      1,320   ``u_regs.cluster_event``                        ``u_apb.prdata[20]``
6      6      1,319   ``u_merge.u_sums.g_entry[0].stored[11]``        ``u_apb.prdata[24]``
7      7      1,320   ``u_merge.u_sums.g_entry[1].stored[59]``        ``u_merge.u_sums.g_entry[3].stored[59]``
8      8      1,320   ``u_merge.u_sums.g_entry[3].stored[68]``        ``u_merge.u_sums.g_entry[7].stored[58]``
9      9      1,320   ``u_merge.u_sums.g_entry[3].stored[67]``        ``u_merge.u_sums.g_entry[7].stored[56]``
10     10     1,320   ``u_merge.u_sums.g_entry[1].stored[66]``        ``u_output.landing[0][5]``
11     11     1,320   ``u_output.landing[3][7]``                      ``u_output.landing[3][33]``
=====  =====  ======  ==============================================  ==============================================

The chains' lengths spread by 19.3% (1,065 to 1,320) against the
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
other paths. The worst recovery slack is +0.006 ns at the slow corner, from
``u_store_collar_reset_stage`` to the collar of bank 2, and the worst
removal slack +0.238 ns at the fast corner, from ``u_output_reset_stage`` to
the collar of the queue's high word. The core clock must run during a
core reset, because flops behind clock gates are cleared through gates that
open while their unit is in reset. The pass-through bus is not reset. After
a memory test the SRAMs hold test data, so a core reset must follow before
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
mbist     ``test_mode`` 0, ``scan_en`` 0, ``mbist_en``   9.615 ns     March C- on all ten SRAMs, 5,128
          1                                                           cycles, hit and cluster ports idle
========  =============================================  ===========  ======================================

``mbist_en`` must rise while the core domain is out of reset, and the test
runs once from that edge. ``mbist_done`` then rises and holds, with
``mbist_fail`` high if a macro failed, until the next core reset, and the
fail bits can be read over APB meanwhile. ``scan_en`` is the test enable of
every clock gate. Only scan shift is timed; capture at speed is not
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

The 20 worst setup paths of each path group in the functional and
memory-test modes at the slow corner, and the 20 worst hold paths at the
fast corner, pass no SRAM (``build/checks/flat_timing/*.setup.rpt`` and
``*.hold.rpt``). Listed endpoint by endpoint (section 6.2), no failing setup
path of either mode starts or ends at an SRAM, so the setup misses are no
estimates. Neither are the clock latencies of section 5, which leave the
SRAMs out. The memory test's cycle count (5,128) and the collar and
capture-flop placement are exact.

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

While any mode misses setup, ``make flat-timing`` fails and leaves its
summary as ``flat_timing.rpt.part``, but it still writes the other reports.
No make target writes the endpoint counts of section 6.2. They were listed
in sessions that load the same netlists, parasitics and constraints as
``make flat-timing``, and report every endpoint of negative setup slack in
the functional and memory-test modes at the slow corner.

Fifteen top chains, seven partition chains and a separate placement of the
store's logic were tried and not adopted, because the top's global route
failed with them (runs ``cct_top_store_1``, "Top setup at the store's chain
registers", section 2, and ``cct_top_chains_1``).
The top keeps its 12 chains, and the scan ports stay as in sections 2.2
and 8.

With the layout of commit ``b39b6e2`` the top's ECO stage hands the repair
of the routed layout of commit ``2298659`` to the router's own repair loop
on extracted wires, which repairs, routes and extracts again in rounds and
undoes the rounds that lose. The partition's layout, its ECO stage
included, is unchanged. The stage's log gives the readings and changes of
each round but no totals for the layout that it kept, so the counts of
buffers, hold buffers and resized cells are not given there. Compared cell
by cell with the route stage's DEF, the ECO stage's DEF holds 42 more
buffers and inverters (one of them a hold buffer, 18 for slew, 9 wire
repeaters and 14 at antennas), 13 antenna diodes, 10 tie cells and 381
cells of another master, and lacks none of the route stage's cells.

The latency, skew and branch figures of section 5 moved by at most 0.075 ns
with this layout, and the block's skew fell from 1.510 to 1.434 ns at the
slow corner. The slack figures of sections 6.2 and 9.1 changed. Flat setup
slack went from -1.825 to -0.993 ns in functional mode and from -1.406 to
-0.993 ns in memory-test mode, and the store's worst miss from 1.825 to
0.909 ns. The worst path of both modes now ends at ``scan_out[1]``, whose
miss grew from at most 0.734 to 0.993 ns. Misses also grew at the merge unit
(0.810 ns at its union registers, from at most 0.110 ns) and at the readies
of ``u_quad3`` (0.512 ns, from 0.082 ns), and new ones appeared at the
pass-through bus's second stage (0.311 ns), the output stage behind
``cluster_ready`` (0.101 ns) and the memory test's fail register (0.054 ns).
Hold slack went from +0.069 to +0.037 ns and recovery slack from +0.016 to
+0.006 ns. The outline, pins, macro placement, grid and chain tables of
sections 2, 3, 4.1, 4.2 and 8 came out as before. The power and drops of
section 4.3 were measured again in the sign-off run on this layout, where
the top's power fell from 230.671 to 230.218 mW and the drops of both levels
stayed the same. Any later change of either level's layout again requires
every table of this section to be written again.
