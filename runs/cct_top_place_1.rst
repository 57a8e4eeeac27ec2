..
   ===========================================================================
   cct_top_place_1.rst : first placement of the top on the real partition
   ===========================================================================

==============================================
Top, first placement on the partition abstract
==============================================

1 Run
=====

The top was synthesized with ``quad_labeler`` as a black box, linked to the
Liberty and LEF of the partition's abstract, and with the run-time SRAM
views. It was then floorplanned, given its power grid and placed with
``make cct_top-place`` from a checkout of the committed RTL. The partition
was rebuilt by the same call from its own committed RTL (the 93,340-cell
version of the first partition placement), and its figures equal that
record's third run. Timing is at the slow corner (ss, 1.60 V, 100 C) with
ideal clocks, 0.3 ns setup uncertainty and wires estimated from the kit's
maximum-RC rules. Six threads and a fixed seed were used.

The partition's timing view was taken from its placed database before the
clock tree, so every figure at the partition pins is an estimate. The SRAM
figures rest on typical-only models and are estimates as well.

2 Outline
=========

The floorplan script places the partitions at their own size and reports
the excess instead of shrinking them, so that the top's scripts run on the
real views. It printed the line below.

::

   floorplan: FAIL the die is 13.72 mm2 against the specification's limit of
   7.00 mm2, with partitions of 1225 x 1224 um and a core of 4270 x 3188 um

The table below compares the outline with the plan.

=======================  ======================  ======================
Figure                   Measured                Plan
=======================  ======================  ======================
Partition                1224.5 x 1224.0 um      about 700 um square
Die                      4290.4 x 3198.7 um      about 3150 x 2100 um
Die area                 13.72 mm2               7 mm2 at most
Spine                    180 um (its minimum)    from utilization
=======================  ======================  ======================

The partitions alone set the core height, so the spine stays at its minimum
and the store column is spread over the full height. The outline holds only
once the partition is about 700 um square.

3 Size and timing
=================

The figures below are from the synthesis log and the placement summary.

=============================  =====================  =================
Figure                         Measured               Limit or plan
=============================  =====================  =================
Cells after synthesis          52,066 (with 14        50,000 (ceiling)
                               macro instances)
Registers                      15,261
Synthesis estimate             misses 9.615 ns by
                               0.74 ns
Cells after placement          75,006 and 55,360
                               taps
Capture flops placed by hand   640
Pass-through flops by hand     258
Setup WNS                      -7.198 ns              -0.48 ns
Setup TNS                      -557.1 ns
Hold WNS (ideal clock)         +0.270 ns
=============================  =====================  =================

The top's own logic is 52,052 cells after synthesis, which is over the
specification's ceiling of 50,000 for the top before any buffer or repair.

4 Worst paths by family
=======================

The failing endpoints were grouped by the units of their start and end
points from the placed database (one path per endpoint). The table below
gives the worst path of each family that reaches 0.9 ns or more, and the
change that would fix it. Partition boundary paths run across a die twice
the planned size, so their slack is worse than it will be on the smaller
partition.

=========================================  =======  =====  ===================
Family (start to end)                      Worst    Ends   Fix
=========================================  =======  =====  ===================
``u_quadN/frag_data`` to merge             -6.07    94     layout and RTL (a)
fragment queue
``u_quadN/lane_ready`` to dispatch         -3.89    9      RTL (b), interface
``lane_valid``
dispatch ``lane_valid`` to                 -2.70    27     layout (c)
``u_quadN/lane_valid``
dispatch ``item_page`` to                  -1.94    19     RTL (d)
``walk_slice``
merge issue to union ``x_root``            -1.45    15     RTL (e)
intake skid ``out_data`` to store          -1.37    717    RTL (f)
``held_word``
intake skid ``out_data`` to ``seq``        -1.34    250    RTL (f)
reset synchronizer to ``u_quadN/rst_n``    -1.34    1      layout (c)
merge boundary ``pick_valid`` to           -1.24    67     RTL (e)
``op_y``
equivalence queue ``read_pointer`` to      -1.22    5      RTL (g)
``in_ready``
merge issue ``frag_phase`` to sums         -1.20    64     RTL (e)
``hit1_data`` port to skid buffer          -0.96    2      layout (c)
merge union to sums                        -0.96    21     RTL (e)
=========================================  =======  =====  ===================

The fixes are the following.

(a) The partition's output pins carry 4.65 ns of clock-to-output in its
    view, because the output flops are placed far from the north edge and
    drive the pin through about 0.2 pF. The partition's port flops must be
    placed at their pins. On the top side, a register stage in the band in
    front of each fragment queue (``cct_merge_frag_queue``) is needed as
    long as a partition is wider than about 700 um.
(b) ``lane_ready`` reaches the issue logic of ``cct_quad_queue`` in the
    same cycle. The plan registers every partition port on both sides, so
    ``lane_ready`` should go straight into a flop at the top. The top then
    sees a fall one cycle later, and the partition must keep room for two
    cycles of lane words and one marker instead of one, which changes the
    interface, section 5.2.
(c) Long wires alone. The top-side port flops and the reset fan-out to each
    partition must be placed in the band at the partition pins, and the
    hit port skid flops beside their ports, as is done for the
    pass-through.
(d) In ``cct_dispatch`` the registered page (``item_page``) decides the
    next walk state (``walk_slice``) through 19 endpoints in one cycle. A
    register stage on that decision, computed one cycle ahead of the walk,
    breaks the path.
(e) In ``cct_merge``, the issue choice feeds the union root lookup and the
    sums operand select in the same cycle. A register stage after
    ``u_issue`` (quadrant, label and phase) ahead of ``u_union`` and
    ``u_sums``, and one between the root lookup and the sum update, break
    both families, and the boundary unit needs the same between
    ``pick_valid`` and the operand build.
(f) The intake takes the skid buffer's head through the parity check, the
    serial bucket compare, the present and closed-through update and the
    store's bank and slot choice in one cycle (about 40 gates). The parity
    result and the bucket compare should be computed when a hit enters the
    skid buffer and stored with it, and the accepted hit should be
    registered between ``cct_intake`` and ``cct_store``, so that the bank
    choice starts from a flop.
(g) In ``cct_merge_equiv_queue``, ``in_ready`` depends on the pop of the
    same cycle. It should follow the registered count alone (ready while at
    least two entries are free), which keeps the queue's transfer rule.

5 What was not run
==================

The top was not routed and had no clock tree. The router's trial global
route (``make cct_top-congestion``) was not run, so the top has no overflow
figure. The viewer's own trial route stopped on the top with GRT-0228 (an
edge usage past its 16-bit count) and, with the flow's layer adjustments,
was stopped after 40 minutes. The top's picture therefore shows the
placement without a congestion map. The floorplan check, the early sign-off
run and the equivalence check were not run on this placement.
