..
   ===========================================================================
   rates_1.rst : one quadrant's sustained rate on the rate loads
   ===========================================================================

==========================================
One quadrant's sustained rate, rate loads
==========================================

1 Run
=====

``make rates BUILD=<folder> TB_THREADS=8 RATE_JOBS=8`` on a clean checkout
of commit ``794285d``, whose RTL is that of release 1.3. The run wrote 32
loads with model/cct_cases.py --rates, eight of each kind with fixed seeds,
and ran each on the testbench. Each load puts 19,200 hits into one quadrant
in events of 24 hits with timestamps t to t + 2, one event every 24 / 20.8
ticks, with both streams offering a hit in every cycle and the north port
always ready. The window is the 5,141 cycles between two snapshots of
``HITS_DISPATCHED`` and ``CYCLE_SNAPSHOT`` that start 2,500 cycles after
the first hit; hits were still being offered throughout, and the hit ports
waited in 3,787 to 4,733 of its cycles. Every load ended in BENCH PASS,
with all its records and counters equal to the model's and no hit dropped.
Before the loads, the figure check failed on each of the four sets of bad
logs under tests/rates/bad, as it must.

2 Results
=========

Hits dispatched per 1,000 cycles, loads 1 to 8::

    square        8 loads, lowest 997.7, highest 999.6 (999.6 999.4 998.6 998.2 997.7 998.2 998.8 998.6)
    square_corners 8 loads, lowest 963.6, highest 971.2 (967.9 963.6 971.2 963.6 967.1 967.1 963.8 968.1)
    edge_cluster  8 loads, lowest 945.5, highest 952.7 (951.2 951.2 945.5 948.6 949.0 950.4 952.7 948.1)
    edge_pixel    8 loads, lowest 972.6, highest 976.5 (975.3 976.1 976.5 972.6 976.1 973.0 976.5 976.1)
    RATES PASS

==================  ========================================================
Kind                Load, every hit in one quadrant
==================  ========================================================
``square``          3x3-pixel squares at random places whose local rows and
                    columns lie in 0 to 14, hits on random pixels of the
                    square (quadrant 3)
``square_corners``  the same squares, each event's four corners and then
                    its centre first at tick t, its other hits on random
                    pixels (quadrant 3)
``edge_cluster``    three neighbouring pixels of the inner edges, local row
                    15 or column 15, at a random place (quadrant 2)
``edge_pixel``      one pixel of the inner edges at a random place
                    (quadrant 2)
==================  ========================================================

3 Cause
=======

A scratch copy of the RTL and testbench, not committed, counted the cycles
in which the sum table held the pipeline to fold an extra absorbed root, and
printed the count at both snapshots. In the window it counted 2 on
``square`` load 1 (5,139 hits in 5,141 cycles), 12 on ``square`` load 5
(5,129 hits) and 187 on ``square_corners`` load 2 (4,954 hits), so on these
three loads every cycle without a hit was a fold hold. On ``edge_cluster``
load 3 and ``edge_pixel`` load 4 it counted none; there the one record slot
per cycle of the equivalence port sets the rate (specification section 5).
The other loads were not probed.

The figures in tests/rates/figures.txt are the lowest of each kind, and
``make rates`` fails when a load reads under them. The specification's
section 5, the README and signoff/pending list these rates as misses of one
hit per cycle per lane.
