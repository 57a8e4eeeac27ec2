..
   ===========================================================================
   quad_labeler_route_2.rst : band-wire loads and row clock gates
   ===========================================================================

==================================================
Quadrant labeler, band-wire loads and row gates
==================================================

1 Run
=====

The partition was built by ``make quad_labeler-handoff`` at four threads with
the fixed seed, first from commit ``0442b73`` and then after each change
below. Sign-off's slack and electrical checks then ran on the last ECO
layout, in both modes and at the three corners, in 4 minutes.

2 Output drivers
================

At the routed top the worst path ran from ``u_quad0/clk_core`` to
``u_quad0/equiv_data[0]`` in 9.706 ns, with a 6.18 ns edge on 0.340 pF of
band wire. The partition's SDC loaded every output with 0.020 pF, so a
``buf_1`` drove each pin and the view gave the pins 81 fF.

The outputs are now loaded with the longest band wire. It runs about 2.4 mm
from ``u_quad1``'s east-most record pins to the spine, and a band wire of
about 1 mm measured 0.34 pF, which gives 0.82 pF. The edge at the pin is held
to 1.35 ns, so that the wire's own resistance keeps the far end within the
kit's 1.5 ns. With the load alone the drivers became ``buf_8`` with a 2.2 ns
edge, and the repair behind the clock tree carried them 200 to 270 um from
their pins when it placed the die again. With the edge limit, and the port
buffers locked at their pins once placement is legal, every output is driven
by ``buf_16`` or ``clkbuf_16`` within 53 um of its pin. A trial of the final
RTL without the lock kept every driver within 39 um as well, so the edge
limit is what holds the strong drivers at their pins, and the lock only
guards them against a later placement.

The table below gives the slow view's clock-to-output, which includes the
partition's clock insertion of about 3.2 ns.

==========================  ==============  ==============  ===============
Figure (ss_100C_1v60)       ``0442b73``     Load only       Final
==========================  ==============  ==============  ===============
``equiv_data[0]``, 0.34 pF  9.716 ns        5.032 ns        4.846 ns
``equiv_data[0]``, 0.7 pF   14.376 ns       5.655 ns        5.219 ns
Worst output, 0.34 pF       9.772 ns        5.442 ns        5.766 ns
Load part, 0.34 / 0.7 pF    4.38 / 9.03 ns  0.59 / 1.20 ns  0.38 / 0.75 ns
Edge at 0.7 pF              12.77 ns        1.74 ns         1.05 ns
Least max_capacitance       0.081 pF        5.0 pF          1.017 pF
==========================  ==============  ==============  ===============

The load part is the worst growth of an arc over its lightest table point.
Of the final path at 0.82 pF, the register's clock-to-output takes 0.78 ns,
two inverters and a buffer 0.55 ns and the ``buf_16`` 1.11 ns.

3 Setup at the slow corner
==========================

The ECO stage of ``make ci`` at six threads had ended at -0.495 ns, and
sign-off had found -0.195 ns on the first routed layout. The worst paths ran from the join
record flags in the equivalence stage through the group's advance and the
map's write decode to the row clock gates. A row gate is clocked about
1.5 ns ahead of its registers, so this path had 1.5 ns less than the
register paths beside it. The lines below are from that stage's report::

                            3.345    3.345   clock network delay (propagated)
    ... u_equiv.sent_joins[22]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                            1.588   11.203   clock network delay (propagated)
    ... u_map.g_bank[1].g_row[11].u_gate.u_cell/CLK (sky130_fd_sc_hd__sdlclkp_2)
                                    -0.487   slack (VIOLATED)

The row gates now open on a write or bank clear that is waiting, without the
advance, and the cells take their new values only when the group advances.
No map gate remains among the endpoints within 0.4 ns of failing, and their
count fell from 1,597 to 749. The nearest now are ``scan_out[1]`` from the
last flop of its chain (+0.117 ns), the sum table's read, merge and write of
one entry in a cycle (+0.128 ns) and the union's free count (+0.136 ns). The
bench passes 11 of 12 runs as
before (boundary at 1,936.0 against 1,990), and the ECO netlist is proved
equal to the RTL.

4 Figures
=========

The table below gives the routed ECO stage at four threads after each
change.

=========================  ========  =======  =======  ======  =====  =======  ============
Change                     WNS (ns)  TNS      Hold     Cells   DRC    Antenna  Area, util.
=========================  ========  =======  =======  ======  =====  =======  ============
``0442b73``                +0.081    0        +0.149   83,761  0      0        749,175 um2,
                                                                                69.3%
Band-wire load             +0.087    0        +0.148   83,276  0      0        741,917 um2,
                                                                                69.0%
Edge limit, locked ports   +0.037    0        +0.121   82,619  0      0        746,385 um2,
                                                                                69.4%
Row gates on requests      +0.117    0        +0.144   85,052  0      0        750,585 um2,
                                                                                69.0%
Trial without the lock     +0.042    0        +0.154   85,722  0      0        747,538 um2,
                                                                                68.8%
=========================  ========  =======  =======  ======  =====  =======  ============

Sign-off's checks on the last layout gave the lines below.

::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        42 of 43 items passed
          fail pending/*: nothing fails under the pending row quad_labeler:slack: remove the row
    figures: period_ns=9.615 setup_slack_ns=0.21525 hold_slack_ns=0.14416

The worst edge at a pin is 1.262 ns (``frag_data[24]``) against 1.35 ns.
Synthesis gives 70,653 cells for the new map against 68,755.

5 Whole sign-off run
====================

``make ci`` on commit ``b4ef67e`` at four threads rebuilt this layout with
the same figures, and the whole sign-off command then ran on it from commit
``bb07e4d`` with ``--record`` (runs/signoff.csv), in 30 minutes at four
threads. The testbench, coverage and gate-level simulation ran with the
frozen RTL of the top around the partition. The verdict is SIGNOFF FAIL on
the mutant check, with the size open. Every other check passes, DRC, LVS,
static IR drop, power and timing in every mode and corner among them.

::

    OPEN  size         1 of 2 items passed
            fail cells: 69399 cells (at most 60000), buffers and ties aside; 40000 planned
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    figures: synth_cells=70653 power_mw=23.454 setup_slack_ns=0.21525 hold_slack_ns=0.14416

The five survivors of the draw over all modules are a high bit of a stored
sum, one bit of a parent index, the third bit of a slice's drop count, one
row's write hold in the label map and one bit of the looked-up roots. The
four survivors in control logic pass their own bar. Each survivor needs a
better test, and the quad_labeler:mutants row lists the miss until then.
The DRC run did not check density, and the IR drop was taken with ideal
supplies at the partition's 26 met4 pin shapes of each rail.

After the testbench's new checks for the survivors, the whole run was
repeated on the same layout from commit ``05da76a`` with ``--record``, in 29
minutes at six threads. The verdict is SIGNOFF OPEN: 26 checks pass, the
mutant check with 28 of 30 caught (20 of 20 in control logic), and only the
size stays open.

::

    OPEN  size         1 of 2 items passed
            fail cells: 69399 cells (at most 60000), buffers and ties aside; 40000 planned
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN quad_labeler (not signed off): 26 passed; open: size

