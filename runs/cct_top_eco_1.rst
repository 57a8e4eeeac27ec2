..
   ===========================================================================
   cct_top_eco_1.rst : top ECO stage on the routed layout
   ===========================================================================

==================================
Top ECO stage on the routed layout
==================================

1 Starting point
================

Release 1.0 (commit ``2298659``, record ``release_1_0``) ended the top at
its route stage: an earlier ECO stage had left 45 shorts there, so the top
had no scripted repair on its routed database. The release layout missed
setup by 3.128 ns at the route stage (TNS -789.1 ns) and, at sign-off, by
3.277 ns in func and 2.196 ns in mbist; 64 pins broke the slew limit at the
slow corner and 3 the capacitance limit, 28 nets the antenna rule, and hold
passed at +0.016 ns.

Every trial below is a scratch run at four threads with the fixed seed,
started from the release's routed database and its extraction, and run
through the ECO stage to fill and extraction. The partition's layout is the
release's in all of them.

2 Diagnosis
===========

The place-and-route tool's report of failing paths splits the release
layout's worst path (skid register ``out_data[72]`` to
``g_chain[8].head[3]``, -3.128 ns) into 2.82 ns of logic in 13 gates,
5.60 ns in 14 buffers, 2.00 ns of wire and 0.88 ns of clock skew against
it. Its cells lie 1,637 um apart along the path, but its wires are 4,472 um
long, 2.7 times that: the router took them round the crowded middle of the
store. The chain registers spread over x 279 to 1,670 um and y 1,131 to
1,850 um (tenth to ninetieth percentile), between and round the store's
macro columns, and the skid registers stand at the west edge (x 18 to
207 um). Paths from a chain register through the lookup back into a chain
register miss too (-2.68 ns at the flow's extraction), so moving the chain
registers' clock alone cannot close them.

The mbist miss is a wire: merge's ``g_quadrant[3]`` equivalence-queue
``in_ready`` register drives ``u_quad3``'s ``equiv_ready`` through six
buffers over 6.0 ns, one of them an inverter on 539 fF, the capacitance
miss of the release run. The routed layout had never been repaired on its
extracted wires.

3 Trials
========

E1, the partition's ECO script as it stood, with the top's fill taken out
first: design repair, setup repair and hold repair to the flow's margin of
0.10 ns, every touched net routed again. Setup went to -2.153 ns (TNS
-797.6 ns) with 15,832 nets routed again and 1,936 hold buffers, but
recovery at the store collars' reset missed by 1.009 ns: setup repair,
which does not time recovery, had sized that net's buffers down (``buf_12``
to ``buf_4``) and placed new ones beside it.

E2, as E1 with every cell and net between a register and the asynchronous
set and reset pins held, cells in place, through the repair (290 cells, 298
nets). Recovery passed; setup -2.356 ns (TNS -909.2 ns), 15,521 nets routed
again. Sign-off (``--only slack,electrical``): -2.502 ns in func, -1.158 ns
in mbist, hold +0.042 ns, 55 slew and 3 capacitance misses at the slow
corner.

E3, as E2 with a higher price of area against period in the repair (a
setting of the place-and-route tool). It added 5,361 buffers and routed
22,737 nets again: -2.443 ns (TNS -1,136.7 ns).

E4, as E2 without the route stage's layer adjustments on the ECO's global
route: the same layout and figures as E2.

E5, as E2 with a hold margin of 0.05 ns: 347 hold buffers in place of
1,917, 12,614 nets routed again, setup -2.174 ns (TNS -872.6 ns), hold
+0.058 ns.

E6, as E5 with no cell sized down in setup repair (adopted): 1,584 buffers,
1,656 cells sized up, 346 hold buffers, 6,852 nets routed again. Setup
-1.825 ns (TNS -917.3 ns), hold +0.069 ns, 21 antenna violations left to
the router's repair, no router violation. Sign-off on its layout:

- ``slack``: -1.937 ns in func (1,407 of 33,642 endpoints, TNS -811.7 ns,
  skid register ``u_skid1.out_data[65]`` to ``g_chain[8].tail[2]``) and
  -1.320 ns in mbist (82 endpoints, chain mask to chain mask); hold
  +0.062 ns; recovery passes. The equivalence-queue ready is no longer
  among the worst paths.
- ``electrical``: 39 pins over the slew limit at the slow corner, 8 at
  typical and 3 at fast (worst ``rebuffer115408/A`` 2.469 ns, a buffer that
  the ECO added on ``u_quad3``'s ``frag_data[23]``); capacitance passes.
- ``antenna``: 27 nets, 19 SRAM address and select nets on met5 and 8 band
  nets at the antenna repair's load gates.

On the same layout the flat timing check gave -1.825 ns func and
-1.406 ns mbist at the slow corner and hold +0.069 ns at the fast one, the
floorplan check failed the same three items as before (utilization now
42.9%, capture flops within 44.0 um), and equivalence proved the ECO
netlist equal to the RTL.

E7, a second round of E6's ECO on E6's layout: 12 cells sized up, 45 hold
buffers, 145 nets routed again, setup -1.673 ns (TNS -894.2 ns), hold
+0.109 ns. It ran after the release run had started and is not in the
flow.

4 Result
========

==========  ==========  ==========  =======  ============  ==========  ===========
Trial       Setup WNS   Setup TNS   Hold     Routed again  Sign-off    Sign-off
            (ns)        (ns)        (ns)     (nets)        func (ns)   mbist (ns)
==========  ==========  ==========  =======  ============  ==========  ===========
release     -3.128      -789.1      +0.049   --            -3.277      -2.196
E1          -2.153      -797.6      +0.065   15,832        --          --
E2          -2.356      -909.2      +0.054   15,521        -2.502      -1.158
E3          -2.443      -1,136.7    +0.093   22,737        --          --
E4          -2.356      -909.2      +0.054   15,521        --          --
E5          -2.174      -872.6      +0.058   12,614        --          --
E6          -1.825      -917.3      +0.069   6,852         -1.937      -1.320
E7 (on E6)  -1.673      -894.2      +0.109   145           --          --
==========  ==========  ==========  =======  ============  ==========  ===========

Setup, hold and nets are the flow's own figures at the slow corner (hold
with its fast corner); E1 also missed recovery by 1.009 ns. The fewer cells
a repair changes, the fewer nets go round the store again, and the more of
its estimate survives routing: E6's repair estimated -1.340 ns before its
routes. E6 is the top's ECO stage from commit ``a7baa40``
(flow/cct_top/eco.tcl). Each trial also left more of TNS than the release
layout, because the nets routed again came out longer.

The ECO stage repairs what the routed wires broke; it does not shorten the
store's wires. Setup at the store's chain registers stays open, with the
same cause as in records ``cct_top_store_1`` and ``cct_top_route_4``.
