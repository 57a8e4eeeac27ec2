..
   ===========================================================================
   cct_top_store_1.rst : top setup at the store's chain registers
   ===========================================================================

==========================================
Top setup at the store's chain registers
==========================================

1 Failing paths
===============

The layout of ``make ci`` on commit ``1a21d3a`` met setup after placement
(+0.102 ns) and missed it by 0.471 ns after the clock tree, by 1.422 ns at
global routing before repair and by 4.383 ns (TNS -929.3 ns) after detailed
routing. The worst paths run from the hit streams' skid registers to the
store's chain registers. Lines from the routed stage's setup report::

    u_hit_store.u_intake.u_skid0.out_data[76]$_DFFE_PP_/CLK   6.453
    rebuffer65448/X   (buf_6)  fanout 8  0.457 pF  slew 1.387  1.279  10.134
    remap57794/Y      (inv_4)  fanout 3  0.606 pF  slew 2.495  1.913  13.281
    rebuffer48202/Y   (inv_4)  fanout 1  0.598 pF  slew 2.479  1.756  16.789
    u_hit_store.u_store.g_chain[11].head[2]$_DFFE_PP_/D               19.732
    slack (VIOLATED)                                                  -4.383

Three nets carry 4.9 ns of the path. The net of ``remap57794`` joins two
cells 460 um apart in the channels beside the store's gap, but its wire runs
740 um east on met5 to the spine and back, because met4 there was full, and
the antenna repair hung a load gate on it that legalization placed 640 um
away. The
router's trial route had reported 15,134 gcell edges over their adjusted
capacity by 34,613 tracks, in the store's gap between the two macro columns
at the middle rows (vertical, up to twice the capacity) and in the channel
between the middle rows (horizontal). Nearly all wires there join the
store's own logic and the buffers and restructured gates that repair added
to it. The store's 2,048 page-table registers, 800 chain registers and free
map were spread over the gap, the channels and the strip north of the
store.

The store collars' reset also missed recovery by 0.224 ns: the net behind
the memory test's gate has 64 reset pins, below the 100 that got a reset
tree, and repair had strung 40 buffers along it.

2 Attempts
==========

Each attempt was run to the clock tree and judged by the router's global
route on the clock tree's database, at four threads with the fixed seed.

Region at the spine (V1). The page table, chain table and free map (3,470
registers) were held in a region of 230 x 1,017 um at the spine's west edge
beside the middle store rows. Placement met setup (+0.117 ns), but global
routing failed::

    [WARNING GRT-9012] 17% of the die asks for more than detailed routing can
    fill, up to 1574% near (1628.4, 703.8) um.
    [WARNING GRT-1285] 4254 nets must cross the edge of the area from
    (1649.1, 696.9) to (3876.0, 2409.9) um, but at these settings the router
    counts 2349 tracks across it, so the route can't finish.

Chain table in the west column (E2). Only the chain registers (832 cells)
were held in a region of 128 x 450 um in the west column at mid-height.
Placement missed setup by 0.136 ns, and global routing failed with up to
923% near (151.8, 1669.8) um, where 2,970 nets had to cross the region's
edge on 1,669 tracks.

Wider gap (E3). The gap between the store columns was widened from 140 to
260 um (die 9.630 mm2) and the store's control registers held in it at the
middle rows, 236 x 1,017 um. Placement met setup (+0.113 ns), the clock tree
left -0.776 ns, and global routing failed with up to 1795% near (1104.0,
703.8) um, where 5,004 nets had to cross the gap's middle rows on 2,944
tracks.

ECO on the routed layout (E4). An ECO stage of repair on extracted wires,
with every touched net routed again, took the routed layout of ``1a21d3a``
from -4.383 to -2.747 ns (TNS -560.5 ns). Repair estimated -0.967 ns, but
the 5,410 nets routed again went round the same crowded gcells.

Lower density (E5). The top's placement density was lowered from 0.60 to
0.45, with nothing held. Global routing then passed with 89 gcell edges
short of free tracks, against none in ``1a21d3a``, but setup at global
routing was -2.374 ns before repair and -2.685 ns after it, against -1.422
and -0.298 ns, because the spread cells lengthened the store's wires.

Fifteen top chains and smaller reset trees (T1). The same flow as
``1a21d3a`` with 15 top scan chains in place of 12 (for the chain-length
target) and reset trees from 40 pins in place of 100 (for the collars'
recovery) met setup after placement (+0.087 ns) and missed it by 0.501 ns
after the clock tree, but its global route failed::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can
    fill, up to 262% near (800.4, 1945.8) um.
    [WARNING GRT-1285] 1991 nets must cross the edge of the area from
    (0.0, 1104.0) to (1138.5, 1607.7) um, but at these settings the router
    counts 1653 tracks across it, so the route can't finish.

Fifteen top chains alone (T2). With 15 top chains and the reset trees of
``1a21d3a``, placement met setup (+0.136 ns), the clock tree left -0.542 ns,
and global routing failed again, up to 248% near (800.4, 1945.8) um, with
1,943 nets to cross the edge of the area from (821.1, 696.9) to (1138.5,
1704.3) um on 1,637 tracks.

3 Result
========

The table below gives each attempt against the layout of ``1a21d3a``.

==========  =========  ========  =============================  ==============
Attempt     Placed     Tree      Global route                   Routed
==========  =========  ========  =============================  ==============
1a21d3a     +0.102     -0.471    passes, no edge short          -4.383
V1          +0.117     -0.480    fails, up to 1574%             --
E2          -0.136     -0.310    fails, up to 923%              --
E3          +0.113     -0.776    fails, up to 1795%             --
E4 (ECO)    --         --        --                             -2.747
E5          -0.214     -0.872    passes, 89 edges short         --
T1          +0.087     -0.501    fails, up to 262%              --
T2          +0.136     -0.542    fails, up to 248%              --
==========  =========  ========  =============================  ==============

The store's control logic is bound by its wires. Held in one place, it asks
for more tracks at the region's edge than any column or channel holds, and
spread thinner its wires grow longer than repair can make up. The layout of
``1a21d3a`` routes only narrowly: the three more scan chains of T2, which
change the stitching by location and the repair that follows, were enough
to make its global route fail in the store's west half.
None of the attempts was adopted, so the flow stays as it was, with the top's
setup, the collars' recovery and the chain-length spread listed as open.
The store's page table (2,048 registers with a 256-to-1 read multiplexer)
and chain table need either more routing room between the store's macro
columns than the outline allows, or a narrower structure in the RTL, such as
the page table in a macro, which is a change of the architecture.
