..
   ===========================================================================
   interface.rst : ports, words, registers and transfer rules
   ===========================================================================

==========================
Athyrium-CCT interface
==========================

Athyrium-CCT groups the hits of one 32x32-pixel anode tile into charge
clusters. This document gives what is seen at the ports of the top
(``cct_top``) and of the quadrant partition (``quad_labeler``), the formats of
every word that crosses them, the APB registers, and the outcome wherever two
requests can meet on one address or resource. The function behind the ports is
given in the Athyrium-CCT specification.

1 Conventions
=============

All ports except the APB group are synchronous to ``clk_core``. The APB group
is synchronous to ``pclk``. A valid/ready transfer takes place at a rising
clock edge where both valid and ready are high, except on the lanes and slice
markers of section 5.2. Data is held stable while
valid is high and ready is low, and valid is never withdrawn before the
transfer. Every ready output is driven from a flop.

Serial numbers. Bucket numbers (27 bits) and slice numbers (29 bits) wrap. For
a width of n bits, a is later than b when (a - b) mod 2^n lies in
1 to 2^(n-1) - 1, and a is at or before b otherwise. Every comparison of bucket
or slice numbers in the design is such a serial comparison.

2 Word formats
==============

2.1 Hit word
------------

The two hit streams carry the hit word below. Row 0 is the south edge of the
tile and column 0 its west edge.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
4:0        row         pixel row, 0 to 31
9:5        column      pixel column, 0 to 31
40:10      timestamp   31 bits, in 10 MHz ticks
48:41      adc         charge, 0 to 255
62:49      reserved    written as 0, ignored
63         parity      even parity: the XOR of all 64 bits is 0
=========  ==========  ====================================================

The following numbers are derived from a hit word.

=============  ============================================  =================
Name           Value                                         Meaning
=============  ============================================  =================
bucket         timestamp[30:4]                               1.6 us, 27 bits
slice          timestamp[30:2]                               0.4 us, 29 bits
tick           timestamp[1:0]                                tick in the slice
quadrant       {row[4], column[4]}                           0 SW, 1 SE,
                                                             2 NW, 3 NE
local row      row[4] ? 15 - row[3:0] : row[3:0]             0 to 15
local column   column[4] ? 15 - column[3:0] : column[3:0]    0 to 15
=============  ============================================  =================

Local coordinates mirror each quadrant so that its inner edges are local row
15 and local column 15.

2.2 Lane word
-------------

Dispatch sends each hit to its quadrant as the 47-bit lane word below. The
word keeps the hit's full timestamp, because buckets without hits are skipped
and the partition cannot infer a hit's slice from the last marker.

=========  ==============  ==============================================
Bits       Field           Meaning
=========  ==============  ==============================================
3:0        local row       see 2.1
7:4        local column    see 2.1
38:8       timestamp       as in the hit word, slice in 38:10, tick in 9:8
46:39      adc             as in the hit word
=========  ==============  ==============================================

2.3 Fragment record
-------------------

A partition sends each closed local cluster as a fragment record of two
39-bit beats on ``frag_data``, the second marked by ``frag_last``. It also
sends a one-beat slice-done record after each slice marker. Bits 38:37 of the
first beat give the type. The bounding box is in local coordinates. Charge,
count and duration saturate at the limits of the cluster record, which keeps
every cluster record exact, because all three are sums or spans of
non-negative parts.

Fragment, first beat (``frag_last`` = 0):

=========  ==============  ==============================================
Bits       Field           Meaning
=========  ==============  ==============================================
4:0        label           the class's root label
15:5       charge          sum of adc, saturating at 2,047
20:16      count           number of hits, saturating at 31
25:21      duration        last minus first timestamp in ticks, saturating
                           at 31
29:26      column minimum  lowest local column of the class
33:30      column maximum  highest local column of the class
36:34      zero
38:37      type            2'b01
=========  ==============  ==============================================

Fragment, second beat (``frag_last`` = 1):

=========  ==============  ==============================================
Bits       Field           Meaning
=========  ==============  ==============================================
30:0       first time      the earliest timestamp of the class
34:31      row minimum     lowest local row of the class
38:35      row maximum     highest local row of the class
=========  ==============  ==============================================

Slice done (one beat, ``frag_last`` = 1):

=========  ==============  ==============================================
Bits       Field           Meaning
=========  ==============  ==============================================
15:0       label drops     hits dropped for a full label table since the
                           previous slice-done record, saturating
36:16      zero
38:37      type            2'b10
=========  ==============  ==============================================

2.4 Equivalence record
----------------------

A partition sends up to ``LANES`` equivalence records in a cycle, 15 bits
each, in slots of ``equiv_data``. Slot k lies in bits 15k+14 to 15k. Slot 0 is
the oldest, and slot k is valid only if every lower slot is valid. Bits 14:13
give the type, and labels are 5 bits wide.

================  =======  ==================================================
Type              14:13    Fields
================  =======  ==================================================
boundary hit      2'b00    12:8 label, 7:3 position, 2:1 tick, 0 adjacent
local join        2'b01    12:8 absorbed label, 7:5 zero, 4:0 surviving label
slice done        2'b10    12:1 zero, 0 end
================  =======  ==================================================

A boundary hit record is sent for every hit on local row 15 or local
column 15, with the label that the hit was given. Position is the local
column (0 to 15) for a hit on local row 15, and 16 plus the local row (16 to
30) for a hit on local column 15 below row 15. Adjacent is 1 when the hit's
slice directly follows the slice of the last marker that the partition
received, and 0 otherwise, before the first marker after reset and after an
end marker until the next marker.

A local join record is sent when a label that has appeared in a boundary hit
record, or as the surviving label of an earlier join, is absorbed into
another class. From then on the absorbed label belongs to the surviving
label's class and gets no fragment record of its own.

A slice-done record is sent after the records of every hit that came before
the slice marker. End is 1 in the slice-done record of an end marker
(section 5.2) and 0 in every other.

2.5 Cluster record
------------------

The north port carries one 64-bit cluster record for each cluster, in global
coordinates.

=========  ================  ============================================
Bits       Field             Meaning
=========  ================  ============================================
30:0       start time        the earliest timestamp of the cluster
35:31      duration          last minus first timestamp in ticks,
                             saturating at 31
41:36      centroid row      row minimum plus row maximum, in half pixels
47:42      centroid column   column minimum plus column maximum, in half
                             pixels
58:48      charge            sum of adc, saturating at 2,047
63:59      count             number of hits, saturating at 31
=========  ================  ============================================

The centroid is the centre of the cluster's bounding box in global
coordinates, counted in half pixels, so a cluster on rows 4 to 7 has a
centroid row of 11. It is not weighted by charge. Charge and count are exact
for clusters of up to 2,047 and 31, and saturate beyond.

3 Top ports
===========

The top's ports are listed below by edge. ``N`` is the number of scan chains,
``SCAN_TOP_CHAINS`` + 4 x ``SCAN_QUAD_CHAINS`` (package ``cct_pkg``), and
``M`` is ``SCAN_TOP_CHAINS`` + 2 x ``SCAN_QUAD_CHAINS``: the chains of the
north partitions leave the north edge above the spine, nearer their band.

=======  ========================  =====  ===================================
Edge     Port                      Dir    Description
=======  ========================  =====  ===================================
West     ``hit0_valid``            in     stream 0 hit offered
West     ``hit0_ready``            out    stream 0 can accept
West     ``hit0_data[63:0]``       in     stream 0 hit word
West     ``hit1_valid``            in     stream 1 hit offered
West     ``hit1_ready``            out    stream 1 can accept
West     ``hit1_data[63:0]``       in     stream 1 hit word
West     ``wave_in_valid``         in     waveform word valid
West     ``wave_in_data[127:0]``   in     waveform word
East     ``wave_out_valid``        out    ``wave_in_valid`` two cycles later
East     ``wave_out_data[127:0]``  out    ``wave_in_data`` two cycles later
North    ``cluster_valid``         out    cluster record offered
North    ``cluster_ready``         in     trigger-decision block can accept
North    ``cluster_data[63:0]``    out    cluster record
South    ``pclk``                  in     APB clock, 25 MHz
South    ``presetn``               in     APB reset, active low
South    ``apb_psel``              in     APB select
South    ``apb_penable``           in     APB enable
South    ``apb_pwrite``            in     APB write
South    ``apb_paddr[11:0]``       in     APB byte address
South    ``apb_pwdata[31:0]``      in     APB write data
South    ``apb_prdata[31:0]``      out    APB read data
South    ``apb_pready``            out    APB ready
South    ``apb_pslverr``           out    APB error
South    ``test_mode``             in     1 in scan test
South    ``scan_en``               in     1 in scan shift
South    ``scan_in[M-1:0]``        in     scan chain inputs
South    ``scan_out[M-1:0]``       out    scan chain outputs
North    ``scan_in[N-1:M]``        in     scan chain inputs of ``u_quad2``
                                          and ``u_quad3``
North    ``scan_out[N-1:M]``       out    scan chain outputs of ``u_quad2``
                                          and ``u_quad3``
South    ``mbist_en``              in     1 runs the memory test
South    ``mbist_done``            out    memory test finished
South    ``mbist_fail``            out    a macro failed the memory test
South    ``clk_core``              in     core clock, 104 MHz
South    ``rst_core_n``            in     core reset, active low
=======  ========================  =====  ===================================

Scan inputs 0 to ``SCAN_TOP_CHAINS`` - 1 feed the top's own chains. Scan input
``SCAN_TOP_CHAINS`` + ``SCAN_QUAD_CHAINS`` x q + i feeds chain i of
``u_quad<q>``, and the scan outputs are numbered alike.

4 Partition ports
=================

Every instance of ``quad_labeler`` has the ports below. Each input goes
straight into a flop and each output comes straight from a flop. The
partition's ready inputs feed only the enables of its output registers.

====================================  =====  =======================================
Port                                  Dir    Description
====================================  =====  =======================================
``clk_core``                          in     core clock
``rst_n``                             in     the top's synchronized core reset, through a reset register of the top
``scan_en``                           in     1 in scan shift, test enable of the clock gates
``scan_in[SCAN_QUAD_CHAINS-1:0]``     in     scan chain inputs
``scan_out[SCAN_QUAD_CHAINS-1:0]``    out    scan chain outputs
``lane_valid[LANES-1:0]``             in     lane k carries a hit
``lane_data[47*LANES-1:0]``           in     lane k's lane word in bits 47k+46:47k
``lane_ready``                        out    every lane can accept
``slice_valid``                       in     slice marker offered
``slice_ready``                       out    marker can be accepted
``slice_number[28:0]``                in     the slice that ends
``slice_split[SPLIT_W-1:0]``          in     lanes of this cycle ahead of the marker
``slice_end``                         in     the marker is an end marker
``frag_valid``                        out    fragment beat offered
``frag_ready``                        in     top can accept
``frag_last``                         out    last beat of a record
``frag_data[38:0]``                   out    fragment beat
``equiv_valid[LANES-1:0]``            out    slot k holds a record
``equiv_ready``                       in     top can accept every valid slot
``equiv_data[15*LANES-1:0]``          out    equivalence records
====================================  =====  =======================================

5 Transfer rules
================

5.1 Hit streams
---------------

Each stream accepts at most one hit per cycle. ``hitN_ready`` is low while
``rst_core_n`` is asserted and until the third ``clk_core`` edge after its
release. ``hitN_ready`` falls at the first ``clk_core`` edge at which
``mbist_en`` is high, and stays low while ``mbist_en`` is high. Both readies
are also low from the second cycle after an idle restart until the store is
empty and the restart's end marker has been sent, and while a flush waits for
the end marker of an earlier flush, from the second or third cycle after its
write until that end marker has been sent (specification, section 3.1). A hit
taken before the readies fall waits in its skid buffer and comes after the
restart or the flush. Of the hits taken in one cycle, stream 0 is handled
first, and stream 1 against the present and closed-through buckets that stream
0's hit leaves. A hit with a parity error is dropped and counted. A hit whose
bucket is at or before the closed-through bucket is dropped as late and
counted. The first hit after a reset or a restart sets the present bucket to
its bucket and the closed-through bucket to its bucket minus 4, so a hit up to
three buckets older than the first is accepted.

5.2 Lanes and slice markers
---------------------------

Within a quadrant, lane 0 comes before lane 1 and lane 2 in a cycle, and lane
k is valid only if every lower lane is valid. Between two end markers, hits
and slice markers are delivered in non-decreasing slice order. A marker with
``slice_split`` = k is placed after the first k lanes of the same cycle: those
lanes belong to the ending slice or earlier, and the later lanes of that cycle
to later slices. Every hit of slice s comes before the marker of s, and no hit
of a slice after the next marked slice comes before it. A marker is sent to
every quadrant for each of the four slices of every bucket that holds a hit,
in slice order, and buckets without hits are skipped. Each quadrant has its
own marker port and advances on its own, so one quadrant may receive the
markers of later slices while another still takes the hits of an earlier one.
``slice_ready`` high implies ``lane_ready`` high.

An end marker is a marker with ``slice_end`` high. It is sent to every
quadrant after a flush or an idle restart (specification, section 3.1), behind
every hit and marker of the buckets before it and ahead of every hit and
marker after it. It follows every transfer rule of a marker, and with
``slice_split`` = k the lanes after the first k of its cycle come after it.
Its ``slice_number`` repeats that of the last slice marker sent to the same
quadrant, and is undefined before the first slice marker after a core reset. A
flush without a present bucket also sends an end marker. The slice after an
end marker may be of any number, including one already marked, and two end
markers may follow each other with nothing between them. ``slice_end`` is 0
whenever ``slice_valid`` is 0.

Lanes and markers do not use the transfer rule of section 1, because both
sides are registered. The top shows a lane word or a marker for exactly one
cycle, and only in a cycle that follows a cycle in which that partition's
ready was high. The partition takes every valid lane word and marker that it
is shown, whatever its ready in that cycle. A partition that lowers its ready
must therefore still have room for one more cycle of lane words and one
marker. Because the top sends a marker only after a cycle in which that
partition's ``slice_ready`` was high, a partition that has raised
``slice_ready`` holds it high until it is shown a marker, and may lower it
before then only while it also lowers ``lane_ready``.

5.3 Records from the partitions
-------------------------------

Fragment and equivalence records of one partition are each in order. The
fragments closed at marker m are sent before the slice-done record of m on
``frag_data``. The boundary and join records of every hit before marker m are
sent before the slice-done record of m on ``equiv_data``.

5.4 Cluster port
----------------

``cluster_valid`` is low while the core domain is in reset and while
``mbist_en`` is high. It falls with ``mbist_en`` itself, not at a ``clk_core``
edge. The order of cluster records is free. A full output queue stops merge,
and the stop reaches the hit ports only through the ready of each stage, so no
hit, slice marker or record is lost.

5.5 Pass-through
----------------

``wave_out_valid`` and ``wave_out_data`` equal ``wave_in_valid`` and
``wave_in_data`` exactly two ``clk_core`` cycles earlier, in every mode but
scan shift. Neither stage is reset, so ``rst_core_n`` and ``mbist_en`` do not
interrupt the bus. ``wave_out_valid`` is known two edges after ``clk_core``
starts.

5.6 Memory test
---------------

The test starts at the first ``clk_core`` edge at which ``mbist_en`` is high
and the core domain is out of reset, and runs once. ``mbist_done`` then rises
after the cycles that the specification gives in section 7, and holds, with
``mbist_fail`` high if any macro failed, until the next core reset. Once
started, the test runs to its end even if ``mbist_en`` falls, and functional
use then needs a core reset, as after every test, since the test overwrites
the memories. The memory test changes no STATUS bit but MBIST_DONE and
MBIST_FAIL. The macros are numbered as below for the fail bits, and the table
is also the collar map: each macro's collar instance holds its wrapper and the
macro itself.

=======  ====================================  ==============================
Number   Macro                                 Collar instance
=======  ====================================  ==============================
2b       bucket store bank b (0 to 3), low     ``u_collar_bank<b>_lo``
         word
2b+1     bucket store bank b, high word        ``u_collar_bank<b>_hi``
8        output queue, low word                ``u_collar_queue_lo``
9        output queue, high word               ``u_collar_queue_hi``
=======  ====================================  ==============================

6 APB registers
===============

The register file is reached over APB3 with 12-bit byte addresses. Every
access, except a read of ``ID``, is carried to the core domain by a request
and acknowledge handshake, so ``apb_pready`` stays low for several ``pclk``
cycles. An access to an address that is not listed, or a write to a read-only
register, completes with ``apb_pslverr`` high and no effect, and reads 0.

An access waits until the APB side sees the core domain ready, and then starts
its handshake, or for a read of ``ID`` is answered. This wait starts with the
access phase and bounds only the time to that point. If the core has not been
seen ready before any of the first 6 ``pclk`` edges of the access phase,
``apb_pready`` rises at the sixth and the access fails as above, so the access
phase lasts 7 cycles. An access while the core domain is in reset therefore
completes with six wait states and ``apb_pslverr`` high, a read of ``ID``
included. A handshake that has started is never failed, and its wait for the
core's answer has no bound (section 7).

======  ===============  ======  ==============  ==============================
Offset  Name             Access  Reset           Contents
======  ===============  ======  ==============  ==============================
0x000   ID               RO      0x4343_5401     block identifier
0x004   CONTROL          WO      0               bit 0 FLUSH: 1 closes every
                                                 open bucket up to the present
                                                 one and ends every cluster
0x008   STATUS           RO      0x4             bit 0 MBIST_DONE, bit 1
                                                 MBIST_FAIL, bit 2 STORE_EMPTY
0x00C   MBIST_FAIL       RO      0               bits 9:0, sticky fail bit of
                                                 each macro (section 5.6)
0x010   IDLE_LIMIT       RW      104,000,000     cycles without a hit at
                                                 the ports or in intake
                                                 after which intake restarts
                                                 and ends every cluster, or 0
                                                 for never; a running idle
                                                 count keeps its old limit
0x020   HITS_ACCEPTED    RO      0               hits written to the store
0x024   PARITY_DROPS     RO      0               hits dropped for parity
0x028   LATE_DROPS       RO      0               hits dropped as late
0x02C   LABEL_DROPS      RO      0               hits dropped for a full label
                                                 table, all quadrants
0x030   CLUSTERS_OUT     RO      0               records sent on the north port
0x034   FREE_PAGES       RO      256             free pages in the bucket store
0x038   HITS_DISPATCHED  RO      0               hits delivered to the quadrant
                                                 lanes; a read also copies the
                                                 cycle counter into
                                                 CYCLE_SNAPSHOT
0x03C   CYCLE_SNAPSHOT   RO      0               ``clk_core`` edges since the
                                                 second edge after
                                                 ``rst_core_n`` rises, taken
                                                 in the cycle that
                                                 HITS_DISPATCHED was read
0x040   MERGE_SPLITS     RO      0               boundary links not made for
                                                 want of a merge identifier
======  ===============  ======  ==============  ==============================

Counters are 32 bits, wrap, and are cleared only by the core reset. The cycle
counter behind CYCLE_SNAPSHOT is cleared by the synchronized core reset and
adds one at every later edge, so it holds k - 2 after the k-th ``clk_core``
edge that follows the release of ``rst_core_n``. A write of CONTROL with bit 0
at 0 has no effect. Reads of CONTROL fail as a read of a write-only register.

7 Resets at the ports
=====================

The table below gives what each reset does at the ports while it is asserted.

==============  ===========================================================
Reset           Ports while asserted
==============  ===========================================================
``rst_core_n``  ``hit0_ready``, ``hit1_ready``, ``cluster_valid`` and
                ``mbist_done`` low. An APB access whose handshake has not
                started fails after the wait of section 6. One whose
                handshake has started holds ``apb_pready`` low for the
                whole reset. The pass-through runs.
``presetn``     ``apb_pready`` and ``apb_pslverr`` low. The core domain runs.
==============  ===========================================================

Each reset must be held low for at least 4 edges of its own clock with that
clock running, and for at least 4 ``clk_core`` edges and 4 ``pclk`` edges when
both are asserted together. The specification derives these lengths.

8 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

===============================================  ============================
Case                                             Outcome
===============================================  ============================
Both streams in one cycle                        Stream 0 is handled first,
                                                 and stream 1 against the
                                                 present and closed-through
                                                 buckets that stream 0's hit
                                                 leaves
Both streams to one chain in one cycle           Both take slots of the tail
                                                 page in different banks; if
                                                 one slot is left, stream 0
                                                 takes it and stream 1 a new
                                                 page
Both streams to one bank                         Stream 1 takes a free slot of
                                                 its tail page in another
                                                 bank; if that page has room
                                                 only in stream 0's bank,
                                                 stream 1 waits one cycle
Two hits on one pixel and tick                   Both are kept and counted
FLUSH while hits arrive                          The flush takes the present
                                                 bucket F after the hits
                                                 handled in the same cycle,
                                                 and hits of later buckets
                                                 come after it
FLUSH while a hit waits at its port              The flush applies once no
                                                 hit of bucket F or earlier
                                                 waits, and hits meanwhile
                                                 are judged against the old
                                                 closed-through bucket
FLUSH before the previous flush has applied      Both take the later F and
                                                 share one end marker
FLUSH while the end marker of an earlier flush   No hit is judged until it
is still to be sent, or in the first of the      has been sent, and the
previous flush's two cycles                      flush's F is the present
                                                 bucket of its write
FLUSH without a present bucket                   Nothing closes, and an end
                                                 marker is still sent
FLUSH during an idle restart                     No effect; the restart has
                                                 closed every bucket and ends
                                                 every cluster
Store full                                       Hits wait at the ports; if no
                                                 closed bucket holds pages,
                                                 the oldest open bucket closes
Hit for a bucket whose slot still holds an       The hit waits at its port
undispatched bucket
Hit written in the cycle the idle limit is       No restart follows
reached
Hit offered at a port in the cycle the idle      The restart takes place,
limit is reached                                 and the hit comes after it
Hit waiting for the store while the idle count   The count starts again in
runs                                             every cycle, so no restart
                                                 follows (except with a
                                                 limit of 1)
Idle limit reached while a flush or an end       The restart waits until the
marker is pending                                end marker has been sent. A
                                                 hit offered or written
                                                 meanwhile starts the count
                                                 again and cancels it
``IDLE_LIMIT`` written while the idle count      The count runs on from the
runs                                             old limit, and the new one
                                                 is loaded when the count
                                                 next starts again. A write
                                                 of 0 stops restarts at once
Counter read while it counts                     All 32 bits come from one
                                                 ``clk_core`` cycle
APB during the memory test                       Reads and writes complete
                                                 normally
APB while the core domain is in reset            Six wait states, then
                                                 ``apb_pslverr`` high, read
                                                 data 0 and no effect, a read
                                                 of ``ID`` included, unless
                                                 the core's synchronized
                                                 release comes before the
                                                 second ``pclk`` edge of the
                                                 access phase (the first if
                                                 the ready synchronizer
                                                 resolves late). The same
                                                 holds when ``rst_core_n``
                                                 asserts early enough to stop
                                                 the handshake's start
                                                 (specification, section 2.2)
``rst_core_n`` during an APB access              Once the handshake has
                                                 started, the access never
                                                 fails, and ``apb_pready``
                                                 stays low until the core
                                                 domain has left reset and
                                                 answered. A write takes
                                                 effect either before the
                                                 reset, which then clears
                                                 it, or after it; it can be
                                                 performed on both sides, so
                                                 a FLUSH can act twice. A
                                                 read returns the value from
                                                 before or after the reset
                                                 (specification, section 2.2)
``presetn`` during an APB access                 The access is abandoned
                                                 without an answer. A write
                                                 takes effect if its request
                                                 had been high for one
                                                 ``clk_core`` period, has no
                                                 effect if its handshake had
                                                 not started, and may do
                                                 either in between. The next
                                                 access starts once any
                                                 acknowledge of the abandoned
                                                 one has fallen
Marker and lane hits in one cycle                Ordered by ``slice_split``
Output queue full                                Merge stops; every stage up
                                                 to the hit ports waits
Equivalences of two quadrants in one cycle       Order is free; the clusters
                                                 do not depend on it
===============================================  ============================
