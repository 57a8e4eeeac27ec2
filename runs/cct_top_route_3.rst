..
   ===========================================================================
   cct_top_route_3.rst : top with band drivers, reset trees and clock branches
   ===========================================================================

=====================================================
Top, band drivers, reset trees and clock branches
=====================================================

1 Runs
======

The decisive runs were scratch runs of the top's stages at four threads with
the fixed seed, on the floorplan and partition views of ``make ci`` on
commit ``3792ba5``; each change was judged at placement or at the clock tree
stage before it went on to routing. The adopted flow was then built by
``make ci`` on commit ``72bdf24`` at four threads, which repeated the last
scratch run's placed, clock-tree and routed figures exactly, and again by
``make ci-flow ci-early ci-checks`` on commit ``d42f09e``, after the new
nets were named apart from their cells, with the same figures. The partition
was rebuilt in both with its earlier figures.

2 Causes and changes
====================

Placement. The placed top missed by -1.139 ns because legalization moved the
buffers that repair had put on band wires out of the cell-free bands, up to
1,093 um: the last buffer before ``u_quad1/lane_data[106]`` was a
``clkbuf_1`` 611 um east of its pin, at the corner of the east strip, and the
wire ran past the pin and back. Repair's own table ended at +0.134 ns and the
legal placement read -1.139 ns. Two changes cure it. Every partition input
now has its own driver at the band's mouth on the spine's edge (``buf_8``
for pins within 1,000 um of the quadrant block's west edge, ``buf_16``
beyond), and its band wire is kept from repair until antenna repair after
global routing. Constant inputs keep their tie cell. The top also repairs
timing three rounds, each from the legal placement of the one before.

==========================================  ===========  ===========
Placement variant                            WNS (ns)    Reloaded
==========================================  ===========  ===========
Stage as before                              -1.139      -1.696
Band drivers, one repair round               -1.890      --
Band drivers, three rounds                   +0.107      0.000
Three rounds, no band drivers                +0.113      -0.029
==========================================  ===========  ===========

The second column is the stage's own report, the third the same database
read again by a fresh session (worst slack capped at zero). With band drivers
alone, the placer moved merge's logic and the pass-through's repeaters, and
one repair round left small inverters along the pass-through; further rounds
mended that. Before the reset trees, both variants with three rounds routed
near -1 ns (-0.982 ns without band drivers, -1.045 ns with them, whose band
wires were then still held from antenna repair and left 22 antenna nets; the
hold now ends before antenna repair). Band drivers were kept because they
keep every band wire free of buffers by construction, as the floorplan asks,
where three rounds of repair alone leave it to the legalizer.

Resets. After routing, merge's reset missed recovery by 0.96 ns: repair had
buffered its net of 899 loads along the Steiner tree into a chain of 42
buffers, about 9 ns long. Nets with 200 or more reset and set pins (the core
reset, 967 loads, and merge's reset) now get a balanced tree before the
timing-driven placement: loads are split in halves along the longer side of
their box into groups of at most 24 under a ``buf_8`` at their centre, those
buffers again under ``buf_16`` cells, and one ``buf_16`` root drives the last
level. The tree is held from repair, since repair otherwise strung
``load_slew`` buffers along its nets again (in a trial without the hold,
about 40 stages, and the routed top's worst path, from merge's reset
register, missed by 1.431 ns). With the held
tree, the worst recovery slack after routing was +0.526 ns, and the routed
setup slack -0.490 ns, against -1.045 ns before the trees.

Clock. The tree builder reached the partitions' clock pins through its trunk
after about 6.5 ns and, to meet their 3.2 ns of internal latency, delayed the
registers to about 9.5 ns. Built without the partitions, the register tree
was 5.9 to 6.8 ns deep. The partitions' clock pins are now taken off the
clock before the tree is built; afterwards each band gets a branch from the
clock port, ``clkbuf_16`` cells at most 700 um apart up the spine to a buffer
100 um inside the spine's edge, which drives both partitions' pins across the
band, and ``clkbuf_2`` delay cells at the branch's head until the partitions'
registers meet the mean register arrival. A tree with a skew bound of 0.3 ns
was shallower (4.8 to 5.4 ns) but left the north branch 0.5 ns late with
700 um steps, and with 1,000 um steps and the north scan ports it overflowed
global routing in the store's middle channel, so it was not kept.

Scan ports. The scan inputs and outputs of ``u_quad2`` and ``u_quad3`` were
on the south edge, 2.4 mm from their band, and their paths missed by up to
0.58 ns in functional mode. They now leave the north edge above the spine.

3 Figures
=========

===================================  ===================  ====================
Figure                               ``cct_top_route_2``  This run
===================================  ===================  ====================
Placed setup WNS                     -1.139 ns            +0.158 ns
Clock-tree stage setup WNS           --                   +0.106 ns
Routed setup WNS                     -1.321 ns            -0.522 ns
Routed setup TNS                     -461.9 ns            -5.2 ns
Routed hold WNS (fast)               +0.090 ns            +0.068 ns
Router DRC, antenna nets             0, 3                 0, 2
Register clock arrival (slow)        about 8.9 to 9.9 ns  4.4 to 6.4 ns
Cells, cell area                     87,454, 8.15 mm2     88,571, 8.17 mm2
Top utilization (routed)             20.5%                20.8%
Flat timing, func slow setup         -1.321 ns            -0.522 ns
Flat timing, fast hold               met                  -0.031 ns
===================================  ===================  ====================

This run's register arrivals are those of the route stage's clock report
with placement wires, which before this run read them without wires; those
of ``cct_top_route_2`` are read off its extracted worst paths. The
partitions' pins arrive at 2.51 to 2.65 ns, so their registers stand 0.3 to
0.4 ns ahead of the registers' mean of 6.16 ns: repair after the tree moved
the mean by 0.4 ns after the branches were balanced.

The worst routed paths are below: merge's equivalence queue into its record
register and its boundary pick into its operands, the pass-through across
the die, and hit inputs into the skid registers.

::

    -0.522  u_merge.g_quadrant[0].u_equiv_queue.read_pointer[2] -> u_merge.u_issue.load_record[27]
    -0.453  u_merge.u_boundary.pick_quadrant[0] -> u_merge.u_boundary.op_y[0]
    -0.322  u_wave_stage1.out_data[79] -> u_wave_stage2.out_data[79]
    -0.291  hit0_data[14] -> u_hit_store.u_intake.u_skid0 (input port)

Across both levels (``make flat-timing``), hold misses by 0.031 ns at the
fast corner, from hit inputs into the skid registers. The input delays count
from the mean clock arrival, which in the flat design takes in the
partitions' 43,000 registers, and the branches put those about 0.3 ns ahead
of the top's registers.

4 Trials not adopted
====================

Balancing the branches again after the clock-tree stage's repair, with one
more round of hold repair, brought the flat hold to +0.087 ns, but merge's
paths then routed at -1.100 ns. Together with a branch head at the clock
port, global routing overflowed in the store's west middle channel (1,633
nets across 1,167 tracks) and at the north-east corner of ``u_quad3``; the
same overflow ended the run with a skew bound of 0.3 ns. The adopted layout
also needed the router's second global route (GRT-9017), so the top's
routing margin there is thin. An ECO stage on this layout (repair on
extracted wires, after taking the fill out) inserted 3,155 hold buffers,
routed 14,065 nets again and ended at -2.225 ns, so the routed stage stays
the top's last.

5 Whole sign-off run
====================

The whole sign-off command ran on this layout from commit ``d42f09e`` with
``--record`` (runs/signoff.csv), in 67 minutes at eight threads. The verdict
is SIGNOFF FAIL: 23 checks pass, among them parasitics, gate-level
simulation, equivalence, power, static IR drop, routing, clocks, constraints
and mutants. Hold, recovery and removal are met at every corner.

::

    FAIL  crossings    10 of 11 items passed
            fail other/u_apb.hold_addr: matches no crossing that an earlier entry has not taken
    FAIL  antenna      0 of 1 items passed
            fail nets: 3 nets break an antenna rule: band_u_quad0_lane_data_70__net on met5 at antload3/A
            (ratio 3596.65, at most 3312.80), band_u_quad2_scan_in_6__net (5310.11), band_u_quad2_scan_in_7__net
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row cct_top:drc: remove the row
    ERROR lvs          12 of 13 items passed
            error inside/quad_labeler: nothing shows that this macro is clean
    FAIL  levels       0 of 1 items passed
            fail quad_labeler: no run of its own has judged this GDS
    OPEN  electrical   13 of 28 items passed
            fail slew/func/ss_100C_1v60: 537 pins over; worst antload203/A 4.249 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 20 pins over; worst rebuffer22958/Y 695.2 fF (at most 360.7)
    OPEN  slack        67 of 69 items passed
            fail setup/func/ss_100C_1v60: -0.66184 ns, u_merge.g_quadrant[0].u_equiv_queue.read_pointer[2]
            to u_merge.u_issue.load_record[27]; 17 of 34920 endpoints miss
    SIGNOFF FAIL cct_top (not signed off): 23 passed; failed: crossings, antenna, drc, lvs, levels; open: slack, electrical

The twelve ``ct.1_b`` faults of the last layout are gone, so the DRC row was
stale and is removed. The chains of this layout end on ``u_apb.prdata``
flops alone, so the crossing entry for the scan outputs named a flop that no
longer ends a chain; it now names ``u_apb.prdata`` alone. The partition's GDS
was rebuilt by the flow with unchanged figures, but its own sign-off run had
judged the earlier file, which stopped the LVS and levels checks. The three
band wires into the partitions are listed under ``cct_top:antenna``. Of the
slew misses, 130 lie on repair buffers of merge's long nets, 44 on the
antenna repair's load gates and 68 on the reset trees' leaf buffers, whose
upper levels drive up to 24 buffers across the spine and are held from
repair. An earlier run of this command on the layout of ``72bdf24``, before the nets
were named apart from their cells stopped in gate-level simulation and
found 647 nets without parasitics; it was ended during its DRC step.

The partition's whole run was then repeated on its rebuilt GDS from commit
``3a19583`` with ``--record``, in 26 minutes: SIGNOFF OPEN, 26 checks pass,
size open, as in ``quad_labeler_route_2``. The top's crossings, LVS, levels
and antenna checks were run again alone (``--only``) from the same commit,
with the mended crossing entry and the new pending rows: crossings passed 11
of 11 and LVS 12 of 12, and antenna and levels are open and listed. The
whole top run was not repeated.

6 Not done
==========

The branches are balanced before the clock-tree stage's repair and are not
balanced again after it. No ECO ran on this layout. The DRC faults at the
``SET_B`` pins of ``sdfstp_1`` flops that sign-off found on the last layout
were not worked on.
