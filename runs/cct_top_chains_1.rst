..
   ===========================================================================
   cct_top_chains_1.rst : seven partition chains for the chain spread
   ===========================================================================

=============================================
Seven partition chains for the chain spread
=============================================

1 Starting point
================

The chain lengths of both levels must lie within 10% of each other. The
top's 12 chains hold 1,319 to 1,320 flops and the partition's 8 chains
1,065 to 1,066, a spread of 19.3%. Record ``cct_top_store_1`` gave two
attempts with 15 top chains (T1 and T2), which would have cut the top's
chains to about 1,056 flops; in both the top's global route failed in the
store's west half.

2 Attempt
=========

T3 takes the other side: 7 partition chains in place of 8
(``SCAN_QUAD_CHAINS`` in the RTL package), so that the partition's chains
grow to the top's length and the longest chain, and with it the shift
time, stays at 1,320 flops. The top then has 40 scan inputs and outputs in
place of 44. Both levels were built from synthesis on commit ``a7baa40``
with that one change, at four threads with the fixed seed.

The partition placed 7 chains of 1,217 to 1,218 flops and routed clean
(ECO stage setup +0.474 ns, hold +0.146 ns, 42,608 cells, 67.0%). The top
placed 12 chains of 1,319 to 1,320 flops, a spread of 7.8%, met setup after
placement (+0.112 ns) and missed it by 0.390 ns after the clock tree, but
its global route failed in the channel between the third and fourth store
rows::

    [WARNING GRT-9012] 4% of the die asks for more than detailed routing can
    fill, up to 214% near (800.4, 1904.4) um.
    [WARNING GRT-1285] 1808 nets must cross the edge of the area from
    (310.5, 1697.4) to (1490.4, 1980.3) um, but at these settings the router
    counts 1396 tracks across it, so the route can't finish.

3 Result
========

==========  ================  ===========  ======  ======  ==================
Attempt     Chains            Spread       Placed  Tree    Global route
==========  ================  ===========  ======  ======  ==================
release     12 top, 8 part.   19.3%        -0.069  -0.623  passes
T1, T2      15 top, 8 part.   within 10%   +0.087  -0.501  fails, up to 262%
                                           +0.136  -0.542  fails, up to 248%
T3          12 top, 7 part.   7.8%         +0.112  -0.390  fails, up to 214%
==========  ================  ===========  ======  ======  ==================

A new partition abstract moves every cell of the top, and the store's
channels then overflow as they did in T1 and T2. The chain spread meets its
limit only with a layout that the top's store cannot route, so it stays
open in signoff/pending after three attempts, with the same cause as the
top's setup. T3 was not adopted, and the RTL package keeps 8 partition
chains.
