..
   ===========================================================================
   cct_top_eco_2.rst : top ECO stage by the router's repair loop
   ===========================================================================

=========================================
Top ECO stage by the router's repair loop
=========================================

1 Starting point
================

Release 1.1 (commit ``a7baa40``, record ``release_1_1``) ended the top in an
ECO stage that repaired once on the route stage's extraction and routed the
nets it had touched (trial E6 of record ``cct_top_eco_1``). Its repair had
estimated -1.340 ns before routing, but the 6,852 nets that it touched were
routed again round the crowded store, longer than the estimate had them,
and the stage ended at -1.825 ns (TNS -917.3 ns). Sign-off on that layout
gave setup -1.937 ns in func and -1.320 ns in mbist at the slow corner, hold
+0.062 ns, 39 pins over the slew limit at the slow corner (8 at typical, 3
at fast) and 27 nets over the antenna ratio.

Every trial below starts from the routed database of release 1.1 (or, for
A2R, from that of trial A2 of record ``cct_top_place_3``), with the
partition of release 1.1, at four threads with the fixed seed. The
sign-off figures come from ``signoff run --only slack,electrical,antenna``
on each trial's layout.

2 Diagnosis
===========

A repair that estimates wires once cannot see what routing does to the nets
it changes. The place-and-route tool has a repair loop of its own for a
routed database: each round repairs setup, hold and the slew and load
limits on the extracted wires, routes the changed nets, repairs their
antennas, extracts again, and keeps the round or puts its cells and wires
back. Late long nets are first routed again on faster layers. On the
release layout its first reading was the route stage's (setup -3.127 ns,
hold +0.034 ns, 56 pins over a limit), and its second round kept -1.149 ns.

3 Trials
========

E8, a second round of the release's own ECO on its ECO layout (as E7 of
record ``cct_top_eco_1``): setup -1.673 ns (TNS -894.2 ns), hold +0.109 ns;
the stage's own slew report fell from 24 pins to 8. Not taken further.

E9, the router's repair loop in place of the single repair, hold aimed at
0.05 ns, no cell sized down, the reset cones held as in the release: 17
rounds in 639 s, 10 kept; setup -0.930 ns (TNS -381.5 ns), hold +0.039 ns at
the stage's extraction. Sign-off: -0.988 ns in func (922 endpoints, TNS
-343.7 ns), -0.818 ns in mbist (90 endpoints), hold +0.007 ns, 20 slew pins
at the slow corner and none at typical or fast, 24 antenna nets.

E10, as E9 with the loop set to read timing as the sign-off command does (a
setting of the place-and-route tool that adds coupling and a factor on late
data). Its first reading was setup -13.029 ns, hold -0.565 ns and 258 pins
over a limit, far from sign-off's reading of the same layout, and its first
round was undone because the router left cells that could not be put back.
Stopped; not used.

A2R, E9's loop on the routed layout of trial A2 of record
``cct_top_place_3`` (a higher price of period against area from placement
on): setup -0.729 ns (TNS -323.1 ns), hold +0.050 ns. Sign-off: -0.758 ns in
func, -0.690 ns in mbist, hold +0.031 ns, 21 slew pins, 32 antenna nets, and
three hit inputs (``hit0_data[14]``, ``hit1_data[19]``, ``hit1_data[38]``)
reached logic with no buffer, which the electrical check fails. Not
adopted: 0.23 ns better in func, but a new electrical failure and eight
more antenna nets; the price setting stays out of the flow.

E11 was run with the slow corner alone loaded, by a setting of the scratch
run, so that hold was neither read nor repaired at the fast corner. Its
figures are not compared.

E12, the flow's ECO stage from commit ``01b58e3`` (adopted): E9's loop with
hold aimed at 0.08 ns and slew repaired with a margin of 20%, because E9's
loop had read hold 0.032 ns and slew up to a fifth under sign-off. 15
rounds, 10 kept; a last pass for the pins of blocks was undone because it
brought antenna violations. Setup -0.909 ns (TNS -374.3 ns), hold +0.037 ns
at the stage's extraction, 22 antenna nets, no router violation. Sign-off:

- ``slack``: -0.987 ns in func (911 of 33,642 endpoints, TNS -333.0 ns,
  ``u_hit_store.u_store.g_chain[30].mask[1]`` to ``g_chain[8].head[6]``) and
  -0.852 ns in mbist (89 endpoints, merge's fragment-queue read pointer of
  quadrant 0 to the union's ``fold_first[25]``); hold +0.005 ns (shift mode,
  fast corner, ``u_hit_store.u_dispatch.walk_slice[0]`` to
  ``g_chain[15].head[1]``); recovery and removal pass.
- ``electrical``: 19 pins over the slew limit at the slow corner (worst
  ``rebuffer2/A`` 1.197 ns; four of them the reset tree's leaves behind
  ``reset_tree__009747__0``, which the stage holds), none at typical or
  fast; capacitance passes.
- ``antenna``: 25 nets, the SRAM address and select nets of record
  ``cct_top_antenna_1`` and band nets into ``u_quad3`` at the antenna
  repair's load gates.

Neither margin of E12 moved the sign-off reading against E9: hold repair
stopped short of its margin at a few endpoints, and the loop repairs slew only
where its own reading breaks the limit.

E13, one more slew repair on E12's layout, outside the loop: the flow's own
electrical repair with a margin of 25% on E12's extraction, the reset cones
held, the 424 nets that it touched routed again, antenna repair and fill.
It inserted 160 buffers in 146 nets and resized 117 cells. The stage then
read setup -1.371 ns, and sign-off -1.345 ns in func and -0.831 ns in
mbist, 33 slew pins at the slow corner and 13 at typical (worst
``remap52314/A2`` 2.475 ns), two capacitance misses and 25 antenna nets:
the nets routed again came out longer, and the antenna repair's bridges
and diodes loaded them. Not adopted.

4 Result
========

==========  ==========  ==========  =======  ==========  ==========  =======  =====  =======
Trial       Stage WNS   Stage TNS   Stage    Sign-off    Sign-off    Sign-    Slew   Antenna
            (ns)        (ns)        hold     func (ns)   mbist (ns)  off      pins   nets
                                    (ns)                             hold
==========  ==========  ==========  =======  ==========  ==========  =======  =====  =======
release     -1.825      -917.3      +0.069   -1.937      -1.320      +0.062   39     27
E8          -1.673      -894.2      +0.109   --          --          --       --     21
E9          -0.930      -381.5      +0.039   -0.988      -0.818      +0.007   20     24
E10         stopped     --          --       --          --          --       --     --
A2R         -0.729      -323.1      +0.050   -0.758      -0.690      +0.031   21     32
E12         -0.909      -374.3      +0.037   -0.987      -0.852      +0.005   19     25
E13         -1.371      -420.4      +0.025   -1.345      -0.831      +0.006   33     25
==========  ==========  ==========  =======  ==========  ==========  =======  =====  =======

Stage figures are the ECO stage's own extraction at the slow corner (hold
with the fast corner); slew pins are sign-off's count at the slow corner
(E8's antenna count is the stage's). E12 is the top's ECO stage from commit
``01b58e3`` (``flow/cct_top/eco.tcl``, with the loop in
``tools/pnr_hooks.tcl``); the partition's ECO stage is unchanged.

Setup at the store's chain table stays open: the loop halved the miss, but
the chain registers' paths through the lookup still run round the crowded
store, as in records ``cct_top_store_1`` and ``cct_top_route_4``. Sign-off's
hold of +0.005 ns is a pass with little in hand.
