..
   ===========================================================================
   cct_top_clock_1.rst : depth of the top's clock tree
   ===========================================================================

===============================
Top, depth of the clock tree
===============================

1 Run
=====

The placed top of ``make ci`` on commit ``7a41507`` (six threads) was taken
through the clock tree stage again in scratch sessions at two threads, with
the stage's own settings and with the variants below. Each variant was
judged by the tree builder's latency report and by setup with placement
estimates before any timing repair, so the slacks are far below the routed
ones and serve only to compare the variants. The routed top of the same run
gave the paths in section 2.

2 Findings
==========

The tree of ``clk_core`` has 2,599 buffers in up to 27 levels, and register
clock pins arrive 8.5 to 9.8 ns after the clock port at the slow corner. The
trunk runs from the clock port on the south edge to the north half of the
die and back, so the partitions' clock pins, which face the bands, are
reached only after 5.8 ns. The partitions add 3.27 ns of their own (their
timing view), so the tree delays every other register to about 9 ns to match
them.

A latency of a whole period costs time in three ways. The 5% derates apply
to the part of the two clock paths that is not shared. A clock gate sits
high in the tree, so its enable check sees an edge up to 2.4 ns earlier than
the registers that drive the enable. The routed top's worst paths outside
the partitions show this.

::

    u_hit_store.u_intake.u_skid1.out_data[15] -> u_hit_store.u_store.g_bank[3].u_gate (enable)
        launch clock 9.79 ns, gate clock 7.39 ns, slack -1.770 ns
    u_hit_store.u_intake.u_skid1.out_data[12] -> u_hit_store.u_store.free_pages[5]
        launch clock 9.68 ns, capture clock 8.77 ns, slack -1.120 ns

3 Variants
==========

The table below gives the latency of the clock pins (report_clock_latency)
and the unrepaired setup slack of each variant.

===================================================  ==============  ==========
Variant                                              Latency (ns)    WNS (ns)
===================================================  ==============  ==========
Stage settings (``-max_sink_slew 0.2``, met3 up)     4.57 to 10.40   -4.72
Clock wires from met4 up                             4.55 to 10.27   -4.54
Skew bounded at 0.3 ns                               5.88 to 10.29   -4.34
Sinks' insertion delays ignored                      4.38 to 8.53    --
Own buffer for the partitions at the clock port      4.89 to 10.67   -4.55
Port split into a register tree and a partition      4.64 to 7.08    -3.72
tree, both built from their own nets
===================================================  ==============  ==========

The last variant shortens the register tree to 5.3 to 6.5 ns, but the tree
builder then leaves the nets behind clock gates unbuilt (3.68 ns edges at
their registers) and delays the partition tree to 4.7 ns to meet the
registers. A working form needs every gated net listed and the partition
tree balanced by hand against the partitions' 3.27 ns, which was not done.
In the partition, the tree has 9 levels and 3.07 to 3.26 ns of latency, and
sink clusters of 250 um instead of 120 um shortened it by only 0.1 ns.

4 Outcome
=========

No variant was adopted, and the flow is unchanged. The depth of the top's
tree stays open as a cause of the top's setup misses, together with the
partitions' output drivers and the logic depth from intake to the store.
