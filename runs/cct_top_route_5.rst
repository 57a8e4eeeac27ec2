..
   ===========================================================================
   cct_top_route_5.rst : global routing with every scan port south
   ===========================================================================

=============================================
Global routing with every scan port south
=============================================

1 Failing routes
================

The requirements place every scan port on the south edge, and the
floorplan had put ``scan_in[43:28]`` and ``scan_out[43:28]``, the chains of
``u_quad2`` and ``u_quad3``, on the north edge above the spine. With those
32 ports moved to the south edge, the top of release 1.2's RTL still routed
(global routing without overflow, ECO stage at -1.920 ns against -0.909 ns
with the ports north). On the RTL of this revision, whose intake, dispatch,
merge and partitions changed for the flush, restart and label defects, the
same floorplan failed global routing after the repair on the global
routes::

    [WARNING GRT-1285] 1059 nets must cross the edge of the area from
    (151.8, 1311.0) to (979.8, 1718.1) um, but at these settings the router
    counts 696 tracks across it ... Macros there:
    u_collar_bank2_hi.g_sram512.u_sram.u_macro,
    u_collar_bank2_lo.g_sram512.u_sram.u_macro.
    Total          2558066       1185145           46.33%   18 / 16 / 44127
    [ERROR GRT-0232] Routing congestion too high.

2 Diagnosis
===========

The congestion report puts the worst gcells in the cell strips just below
and above bank row 2, at x = 820 to 980 um, with 31 to 33 horizontal wires
on 16 or 17 tracks. They carry the store's chain mask registers
(``u_hit_store.u_store.g_chain[17..31].mask``) and the nets around them,
which the timing-driven placement drew into the strips between the macro
columns. The south band at the spine's mouth (x = 2,100 um) was also at
33 wires on 17 tracks, with the band nets of ``u_quad0`` and ``u_quad1`` and
``scan_in[43]`` among them. Before the repair the route was within
capacity, and the repair's buffers, 862 for slew and capacitance and 1,664
for hold, took it over.

3 Attempts
==========

Four layouts kept every scan port south and changed one setting each, from
the cause above. None routed.

==============  =====================================  ========  ========  ==========================
Run             Change                                 Place     Clock     Global route
                                                       WNS (ns)  WNS (ns)
==============  =====================================  ========  ========  ==========================
first layout    none                                   -0.119    -0.802    44,127 after repair,
                                                                           bank row 2
hold margin     hold repair on global routes to        -0.119    -0.802    44,382 after repair,
                0.05 ns (501 hold buffers, not 1,664)                      bank row 2
density         placement density 0.55 for 0.60        -0.068    -0.294    51,235 after antenna
                                                                           repair, output corner
store gap       gap between the store's macro          +0.106    -0.108    first route, banks 1
                columns 160 um for 140                                     and 2
store strips    cell strips beside the store's         -0.291    -0.836    first route, bank row 2
                macros 30 um for 40
==============  =====================================  ========  ========  ==========================

The hold margin left the overflow as it was, so the hold buffers were not
its cause. The lower density and the wider gap moved the crowding to the
output corner and into the gap, and the narrower strips kept it at bank
row 2. The same RTL with the 32 scan ports back on the north edge routed
twice, once from the tree of the other units' last changes and once from
the tree of this revision's ``make signoff`` run:

===================  ========  ========  =========  =========  =====  ========
Layout               Place     Clock     Route WNS  Route TNS  DRC    Antenna
                     WNS (ns)  WNS (ns)  (ns)       (ns)
===================  ========  ========  =========  =========  =====  ========
ports north, first   -0.291    -0.865    -4.014     -3,466.0   0      7
ports north, final   -0.071    -0.634    -1.201     -290.6     0      20
===================  ========  ========  =========  =========  =====  ========

4 Outcome
=========

The scan ports of the north partitions' chains stay on the north edge. The
floorplan check holds every scan port to the south edge, as the
requirements ask, so it fails on these 32 ports, and signoff/pending lists
the departure with this run. The global route's margin at the store's
channels is small for any layout of this floorplan, and the swing between
the two routed layouts above (-4.014 and -1.201 ns) comes from small changes
of the netlist, not of the floorplan. What was not tried: regions that hold
the store's chain registers out of the strips, and a taller die with wider
channels between the store's rows.
