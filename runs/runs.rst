..
   ===========================================================================
   runs.rst : table of layout runs at both levels and of other runs
   ===========================================================================

=====================
Athyrium-CCT runs
=====================

1 Runs
======

Every run that decided something is listed below, newest last, with its
record. Timing is setup and hold at the slow corner with ideal clocks, from
placed databases, so every figure is an estimate until the clock tree and
routing have run. Overflow is that of the router's trial global route, in
tracks. A dash marks a figure that was not measured.

======================  ==========  ========  =========  =======  =========  =====  ====================
Run                     Stage       WNS (ns)  TNS (ns)   Hold     Overflow   DRC    Area
======================  ==========  ========  =========  =======  =========  =====  ====================
quad_labeler_place_1    place       -2.393    -9,130     +0.270   38,407     --     1.50 mm2, 67.7%
(wirelength first)
quad_labeler_place_1    place       -2.205    -10,406    +0.269   30,147     --     1.50 mm2, 68.1%
(timing first)
quad_labeler_place_1    place       -2.598    -11,337    +0.267   29,927     --     1.50 mm2, 67.4%
(``scan_en`` free)
cct_top_place_1         place       -7.198    -557.1     +0.270   --         --     13.72 mm2 die
quad_labeler_place_2    place       -0.332    -115.9     +0.263   --         --     1.08 mm2, 65.5%
cct_top_place_2         place       -8.449    -1,076.5   +0.272   --         --     11.09 mm2 die
quad_labeler_route_1    eco         -0.195    --         +0.161   0          0      1.18 mm2, 67.9%
(sign-off, ec86c12)
quad_labeler (CI)       eco         -0.495    -863.4     +0.095   0          0      1.14 mm2, 68.1%
cct_top_route_1         route       -2.411    -515.5     +0.082   0          0      13.67 mm2 die
quad_labeler_route_2    eco         +0.117    0          +0.144   --         0      1.14 mm2, 69.0%
quad_labeler_route_2    eco         +0.215    --         +0.144   --         0      1.14 mm2, 69.0%
(sign-off)
cct_top_clock_1         cts         -4.72     -770.3     --       --         --     13.63 mm2 die
(no repair)
cct_top_route_2         place       -1.139    -4.1       +0.198   --         --     13.63 mm2 die
cct_top_route_2         route       -1.321    -461.9     +0.090   0          0      13.63 mm2 die
cct_top_route_3         place       +0.158    0          +0.195   --         --     13.63 mm2 die
cct_top_route_3         route       -0.522    -5.2       +0.068   0          0      13.63 mm2 die
cct_top_outline_1       place       +0.353    0          +0.275   failed     --     8.47 mm2 die
(attempt 1)
cct_top_outline_1       route       -1.546    -183.3     +0.043   0          0      9.18 mm2 die
(attempt 3)
cct_top_outline_1       route       -4.383    -929.3     +0.063   0          0      9.34 mm2 die
(frozen RTL, CI)
quad_labeler_signoff_1  eco         +0.608    0          +0.138   --         0      0.68 mm2 die
(sign-off)
cct_top_store_1         cts         -0.480    -79.2      +0.030   failed     --     9.34 mm2 die
(V1, region)
cct_top_store_1         cts         -0.310    -72.1      --       failed     --     9.34 mm2 die
(E2, region)
cct_top_store_1         cts         -0.776    -368.6     --       failed     --     9.63 mm2 die
(E3, wide gap)
cct_top_store_1         eco         -2.747    -560.5     +0.139   0          0      9.34 mm2 die
(E4, ECO)
cct_top_store_1         cts         -0.872    -280.8     --       89 edges   --     9.34 mm2 die
(E5, density)
cct_top_store_1         cts         -0.501    -87.1      --       failed     --     9.34 mm2 die
(T1, 15 chains,
reset trees)
cct_top_store_1         cts         -0.542    --         +0.100   failed     --     9.34 mm2 die
(T2, 15 chains)
cct_top_signoff_1       route       -4.711    -861.5     +0.035   --         16     9.34 mm2 die
(sign-off)
cct_top_route_4         route       -2.248    -599.4     +0.003   0          0      9.34 mm2 die
(A, trees from 40)
cct_top_route_4         route       -1.902    --         -0.118   0          0      9.34 mm2 die
(B, diodes alone)
cct_top_route_4         route       --        --         --       failed     --     9.34 mm2 die
(C, narrow leaves)
cct_top_route_4         route       -3.128    -789.1     +0.049   0          0      9.34 mm2 die
(D, adopted)
cct_top_route_4         route       -3.353    --         -0.106   0          0      9.34 mm2 die
(E, bridges, diodes)
release_1_0             eco         +0.608    0          +0.138   --         0      0.68 mm2 die
(partition sign-off)
release_1_0             route       -3.277    -763.4     +0.016   --         0      9.34 mm2 die
(top sign-off)
cct_top_eco_1           eco         -2.153    -797.6     +0.065   --         0      9.34 mm2 die
(E1, first ECO)
cct_top_eco_1           eco         -2.356    -909.2     +0.054   --         0      9.34 mm2 die
(E2, resets held)
cct_top_eco_1           eco         -2.443    -1,136.7   +0.093   --         --     9.34 mm2 die
(E3, area price)
cct_top_eco_1           eco         -2.356    -909.2     +0.054   --         0      9.34 mm2 die
(E4, layers)
cct_top_eco_1           eco         -2.174    -872.6     +0.058   --         0      9.34 mm2 die
(E5, hold 0.05)
cct_top_eco_1           eco         -1.825    -917.3     +0.069   --         0      9.34 mm2 die
(E6, adopted)
cct_top_eco_1           eco         -1.937    -811.7     +0.062   --         --     9.34 mm2 die
(E6, sign-off)
cct_top_eco_1           eco         -1.673    -894.2     +0.109   --         0      9.34 mm2 die
(E7, 2nd round)
cct_top_place_3         place       -0.051    -0.138     +0.270   --         --     9.34 mm2 die
(A1, margin)
cct_top_place_3         place       +0.036    0          +0.269   --         --     9.34 mm2 die
(A2, price)
cct_top_place_3         eco         -1.582    -431.0     +0.111   --         0      9.34 mm2 die
(A2, ECO stage)
cct_top_place_3         eco         -1.632    -402.4     +0.028   --         --     9.34 mm2 die
(A2, sign-off)
cct_top_chains_1        cts         -0.390    --         +0.101   failed     --     9.34 mm2 die
(T3, 7 chains)
release_1_1             eco         +0.608    0          +0.138   --         0      0.68 mm2 die
(partition sign-off)
release_1_1             eco         -1.937    -811.7     +0.062   --         0      9.34 mm2 die
(top sign-off)
cct_top_eco_2           eco         -1.673    -894.2     +0.109   --         0      9.34 mm2 die
(E8, 2nd round)
cct_top_eco_2           eco         -0.930    -381.5     +0.039   --         0      9.34 mm2 die
(E9, repair loop)
cct_top_eco_2           eco         -0.988    -343.7     +0.007   --         --     9.34 mm2 die
(E9, sign-off)
cct_top_eco_2           eco         -0.729    -323.1     +0.050   --         0      9.34 mm2 die
(A2R, price)
cct_top_eco_2           eco         -0.758    -292.6     +0.031   --         --     9.34 mm2 die
(A2R, sign-off)
cct_top_eco_2           eco         -0.909    -374.3     +0.037   --         0      9.34 mm2 die
(E12, adopted)
cct_top_eco_2           eco         -0.987    -333.0     +0.005   --         --     9.34 mm2 die
(E12, sign-off)
cct_top_eco_2           eco         -1.371    -420.4     +0.025   --         0      9.34 mm2 die
(E13, slew repair)
cct_top_eco_2           eco         -1.345    -389.0     +0.006   --         --     9.34 mm2 die
(E13, sign-off)
cct_top_antenna_1       cts         +0.001    0          +0.100   failed     --     9.34 mm2 die
(P1, held)
cct_top_antenna_1       route       -2.582    -1,135.4   +0.018   --         0      9.34 mm2 die
(P1b, moved)
cct_top_antenna_1       cts         -0.247    -31.0      +0.082   failed     --     9.34 mm2 die
(P1c, chains)
release_1_2             eco         +0.608    0          +0.138   --         0      0.68 mm2 die
(partition sign-off)
release_1_2             eco         -0.987    -333.0     +0.005   --         0      9.34 mm2 die
(top sign-off)
cct_top_route_5         route       --        --         --       44,127     --     9.51 mm2 die
(ports south, first)
cct_top_route_5         route       --        --         --       44,382     --     9.51 mm2 die
(hold margin 0.05 ns)
cct_top_route_5         route       --        --         --       51,235     --     9.51 mm2 die
(density 0.55)
cct_top_route_5         route       --        --         --       failed     --     9.56 mm2 die
(store gap 160 um)
cct_top_route_5         route       --        --         --       failed     --     9.51 mm2 die
(store strips 30 um)
cct_top_route_5         route       -4.014    -3,466.0   +0.064   --         0      9.51 mm2 die
(ports north, first)
cct_top_route_5         route       -1.201    -290.6     +0.092   --         0      9.51 mm2 die
(ports north, final)
release_1_3             eco         +0.567    0          +0.140   --         0      0.71 mm2 die
(partition sign-off)
release_1_3             eco         -0.835    -255.6     +0.063   --         0      9.51 mm2 die
(top ECO stage)
release_1_3             eco         -0.849    -203.9     +0.016   --         0      9.51 mm2 die
(top sign-off)
======================  ==========  ========  =========  =======  =========  =====  ====================

Each record is the file of the same name in this folder. The partition's
third run was repeated by the content-stamped flow with the same figures,
and its placement is the one that the top's first run used. Routed rows give
extracted timing with propagated clocks; the partition's CI row and the top's
route come from ``make ci`` on commit ``5875cd7`` at six threads. The
partition's second route was built at four threads, and the top's second
route by ``make ci`` on commit ``b4ef67e`` at four threads, and its third by
``make ci`` on commit ``72bdf24`` at four threads. The rows of
cct_top_store_1 are scratch runs at four threads from the layout of
``make ci`` on commit ``1a21d3a``, judged at the clock tree and by global
routing, and the partition's sign-off row is the sign-off command's own
extraction. The rows of cct_top_route_4 are scratch runs at four
threads, routed to the end of the route stage: A, B, C and E from the
floorplan, and D from A's clock tree database, which B and E reproduced
with the same figures. The rows of release_1_0 are the sign-off command's
own extraction in the release run, ``make signoff`` on a clean checkout of
``2298659``, whose layout equals D's. The rows of cct_top_eco_1 are scratch
runs at four threads of the ECO stage on the release's routed database,
and E6's sign-off row is the sign-off command's own extraction
(``--only slack,electrical``). The rows of cct_top_place_3 and
cct_top_chains_1 are scratch runs at four threads on commit ``a7baa40``,
from its power-grid database (A1, A2) or from synthesis (T3). The rows of release_1_1 are the sign-off
command's own extraction in ``make signoff`` on a clean checkout of
``a7baa40``, whose route stages equal those of release 1.0 and whose top
ECO stage equals E6's. The clock tree
study's row is the stage's own settings before timing repair, with placement
estimates. The rows of cct_top_route_5 are scratch runs at four threads from the
top's synthesis on the RTL of release 1.3 (the first five and the sixth
from the tree before review items E4 to E6, the last from the release's
tree), with global routing's overflow where it failed. The rows of
release_1_3 are the ECO stage of ``make signoff`` on a clean checkout of
``7f7e6e5`` and the sign-off command's own extraction, whose top layout
equals the last row of cct_top_route_5 carried through the ECO stage.

2 Pictures
==========

The table below gives the picture of each level's latest placement, drawn by
``make <block>-picture`` and scaled down for this folder.

==================  ================================  =====================
Level               Picture                           Placement
==================  ================================  =====================
``quad_labeler``    ``runs/quad_labeler_place.png``   quad_labeler_place_1,
                                                      third run
``cct_top``         ``runs/cct_top_place.png``        release_1_0
``cct_top``         ``runs/cct_top_place_units.png``  release_1_3, cells
                                                      by unit
``quad_labeler``    ``runs/quad_labeler_route.png``   quad_labeler_route_2
                                                      layout, ECO stage
``cct_top``         ``runs/cct_top_route.png``        cct_top_route_3
==================  ================================  =====================

3 Other runs
============

Record ``rates_1`` gives ``make rates`` on commit ``794285d``: one
quadrant's sustained rate on eight random loads of each kind of
specification section 5, the lowest of which are the figures that the
specification, the README and signoff/pending list.
