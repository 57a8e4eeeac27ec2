..
   ===========================================================================
   specification.rst : function, clocking, memories, floorplan and sizes
   ===========================================================================

=============================
Athyrium-CCT specification
=============================

1 Design
========

Athyrium-CCT groups the self-triggered hits of one 32x32-pixel anode tile of
a liquid-argon TPC into charge clusters. Two hit streams enter on the west
edge and are written by coarse timestamp into a bucket store of eight SRAMs.
When a bucket closes, dispatch reads it slice by slice and steers every hit
to one of four quadrant labelers, which are hardened partitions. Each labeler
links neighboring hits of its 16x16 pixels into local clusters. The merge unit
joins local clusters that touch across quadrant boundaries, and the output
stage turns each cluster into a 64-bit record, queued in two SRAMs for the
north port. A 128-bit raw-waveform bus passes from west to east through two
flop stages.

The block is built in sky130hd at 104 MHz. It has two levels, the top
``cct_top`` and the partition ``quad_labeler``, which is placed four times
from one layout as ``u_quad0`` (SW), ``u_quad1`` (SE), ``u_quad2`` (NW) and
``u_quad3`` (NE). Ports, word formats and registers are given in the
Athyrium-CCT interface document.

1.1 Clusters
------------

Two accepted hits are linked when their pixels are equal or 8-neighbors
(row and column each differ by at most 1) and their timestamps differ by at
most 3 ticks. A cluster is a connected set of linked hits. The block sends one
record for each cluster once no later hit can join it. A FLUSH and an idle
restart end every cluster: the record of each open cluster is sent, and a hit
accepted after them starts new clusters and never joins a hit accepted before
them. Hits dropped for parity, as late, or for a full label table are in no
cluster.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

==============  ==========================  ===================================
Clock           Period                      Domain
==============  ==========================  ===================================
``clk_core``    9.615 ns; 40 ns in shift    datapath, SRAMs, memory test,
                                            partitions
``pclk``        40 ns                       APB interface
==============  ==========================  ===================================

Every APB access is carried to the core domain by a four-phase request and
acknowledge handshake. The request and acknowledge bits each pass a two-flop
synchronizer, and the address, write data and read data are held stable in
registers while the handshake is in progress. The core domain's ready state is
passed to ``pclk`` by a third synchronizer and a fourth behind it, so that
the APB side sees it change only at a ``pclk`` edge. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period.

2.2 Resets
----------

``rst_core_n`` resets the core domain and ``presetn`` the ``pclk`` domain.
Each is asserted asynchronously and released through a two-flop reset
synchronizer of its own domain. The core synchronizer drives the hit store,
the register file, the core side of the APB interface and the memory test.
Each partition, merge, the output stage and the collars take the synchronized
reset through a reset register of their own, which releases it one
``clk_core`` edge later and keeps its wire short. Assertion stays
asynchronous, so the minimum lengths below are unchanged. A clock gate in
front of flops with a reset is open while its unit is in reset, so that those
flops see clock edges during the reset as well as the reset itself. In scan
test (``test_mode`` high) both
synchronized resets are held inactive so that scan controls every flop.

While a domain is in reset, every ready and valid output that it drives is
low, except the pass-through's, which is not reset. A core reset alone clears
the hit path, the store's page lists, the partitions, merge, the output queue
pointers, the counters and the memory test. It leaves the pass-through
running.

The APB side sees the core's ready state through two synchronizers in
series. The synchronized core reset clears the first at once, and only the
``pclk`` reset clears the second, whose output is the level that the APB logic
uses. That level falls at the second ``pclk`` edge after the core reset
asserts. It rises at the fourth ``pclk`` edge after the core's synchronized
release, or at the fifth if the first flop resolves late, and at the second
``pclk`` edge after the synchronized release of a ``pclk`` reset alone. It
changes only at a ``pclk`` edge, so the request, the held address and data and
the ``ID`` answer all act on the same value.

The APB side starts an access's handshake at the first ``pclk`` edge from the
end of the setup phase on before which the previous acknowledge has fallen
and the level shows the core ready. A core reset that asserts after the second
``pclk`` edge before that one therefore does not stop the start. An access
that cannot start waits for the core as the interface document gives in
section 6, and then fails.

A core reset never fails an access whose handshake has started. The request
stays high through the reset, so ``apb_pready`` stays low for as long as the
reset is held and the access completes only after the core has left reset.
The core performs an access each time its request synchronizer, which the core
reset clears, sees the request high. An access whose request is still high
when the core leaves reset is therefore performed after the reset, even if it
was also performed before it. The request falls at the second ``pclk`` edge
after the core's acknowledge enters the ``pclk`` synchronizer. If the
acknowledge entered it before the reset, the access completes with the answer
given before the reset, and otherwise with the answer given after it. The
core-side answer registers are not reset, so a core reset cannot change an
answer that has already been given.

A ``pclk`` reset alone clears the APB interface and abandons an access without
an answer. The core side keeps running, so a write whose request the core's
request synchronizer had captured before ``presetn`` asserted still takes
effect. This is certain once the request has been high for one ``clk_core``
period. A write whose handshake had not started has no effect. The core drops
its acknowledge once it sees the request fall, and the interface starts no new
access until that acknowledge has fallen.

The minimum length of each reset follows from the synchronizers. The table
below gives the derivation.

==============  ====================================================  =========
Reset           Derivation                                            Minimum
==============  ====================================================  =========
``rst_core_n``  two edges to flush the release synchronizer, one for  4 edges
                the registered ready outputs, and one of margin for
                the asynchronous assertion to settle before the
                first counted edge
``presetn``     the same synchronizer and registered ``apb_pready``   4 edges
Both together   each domain's own minimum, counted on its own clock   4 and 4
==============  ====================================================  =========

A core reset needs no ``pclk`` edge of its own, because it clears the first
ready synchronizer asynchronously whatever its phase to ``pclk``. The request
synchronizer in the core needs two ``clk_core`` edges to see the request fall
after an APB reset, which fall within that reset's minimum length, so no
handshake survives an APB reset in a half state.

2.3 Modes
---------

Every constraint and limit is written for each of the three modes below.

========  ==============================================  ======================
Mode      Case analysis                                   Clocks
========  ==============================================  ======================
func      ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0  ``clk_core`` 9.615 ns
shift     ``test_mode`` 1, ``scan_en`` 1                  ``clk_core`` 40 ns
mbist     ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1  ``clk_core`` 9.615 ns
========  ==============================================  ======================

``pclk`` runs at 40 ns in every mode.

3 Data path
===========

3.1 Intake
----------

Each stream accepts one hit per cycle. Its ready is registered, and a
two-entry skid buffer holds what arrives in the cycle after ready falls. The
intake stage takes at most one hit from each skid buffer in a cycle, stream 0
first. A hit with a parity error is dropped and counted. The newest bucket
seen on either stream is the present bucket P, and intake keeps a
closed-through bucket C. A hit at or before C is dropped as late and counted.
Every other hit is written to the store.

The first hit after a reset or a restart sets P to its bucket and C to P - 4.
A hit after P sets P to its bucket and C to the later of C and P - 4, so
bucket k closes once a hit of bucket k + 4 or later has been taken by the
intake stage, even if that hit then waits for a page or a bucket slot. A hit
that waits is judged again until it leaves, so it is dropped as late if its
bucket closes meanwhile. Hits behind it in its skid buffer are judged only
after it has left. Stream 1 waits one cycle when its hit would move P again in
the cycle that stream 0 moved it.

When the store is full and both streams wait, the stream whose hit waited
while the other stream's hit was taken goes alone from the next cycle until
its own hit is taken, unless its hit is of a later bucket than the other's.
Without these turns stream 0 would win every contended cycle, run ahead in
time, and make hits that reach stream 1 three buckets late arrive four
buckets late.

A FLUSH takes F, the value of P after the hits of the cycle in which
``CONTROL`` is written, and applies once no hit of bucket F or earlier waits
at its port. It then takes two cycles in which no hit is judged, the first of
them no earlier than the third cycle after the write, and until then every hit
is judged against the old C. A hit of bucket F or earlier that is written
before the flush applies comes before it, and one judged later is dropped as
late. Every hit of a later bucket comes after the flush, even one written
while the flush waits. A hit in a skid buffer behind a waiting hit is judged
only after the waiting hit has left, so it comes after the flush unless a hit
of bucket F or earlier still waits at the other port. When the flush applies,
C becomes the later of C and F, so the open buckets up to F close and a bucket
of a later number stays open. Intake then asks dispatch for an end marker
after bucket F (section 3.3). Every cluster that is open when the end marker
reaches its quadrants closes, so a hit after the flush never joins a cluster
of hits before it. Without a present bucket, a flush closes nothing, every
later hit comes after it, and its end marker is still sent.

A flush written before the previous one applies takes the new F for both, and
the two share one end marker. A flush written in the first of the previous
flush's two cycles, or later while that flush's end marker is still to be
sent, waits for that end marker. No hit is judged from the cycle after its
write until the end marker has been sent, so its F is the P of its write. Both
readies fall in the second or third cycle after the write, and hits taken
before then wait in the skid buffers.

While P is valid, intake counts idle cycles. The count starts again from
``IDLE_LIMIT`` in every cycle in which a hit is offered at either port, held in
a skid buffer or written, and while intake holds the streams after a restart.
Hits that a full store holds at the ports therefore never count as idle. Intake
restarts in the ``IDLE_LIMIT``-th cycle after the last cycle that started the
count again, unless a hit is written in that cycle. A hit offered in that
cycle comes after the restart. A written ``IDLE_LIMIT`` is loaded when the
count next starts again, so a running count keeps its old limit, but 0 stops
restarts at once. With a limit of 1 every cycle without a hit written is the
last one, so a hit waiting for the store does not prevent the restart. When
the limit is reached while a flush or an end marker is pending, the restart
waits until the end marker has been sent, and takes place in the first later
cycle without a hit written unless a hit has started the count again
meanwhile.

A restart closes every open bucket and asks dispatch for an end marker after
P. Every open cluster closes at that marker, and a hit after the restart never
joins a cluster of hits before it, even when it falls in the same bucket and
dispatch walks that bucket a second time. No hit is judged from the cycle
after the restart, both readies fall in the second cycle after it, and hits
taken before then wait in the skid buffers. Intake holds both streams until
the store is empty and the end marker has been sent, and then forgets P, so
that the next hit sets P and C as after a reset. This keeps the serial
comparison of 27-bit bucket numbers valid after a pause of any length, since
differences stay far below 2^26 buckets (107 s) while hits flow.

3.2 Bucket store
----------------

The store has four banks of 512 words of 64 bits. Each bank is built from two
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, for the low and high word.
Intake writes through port 0 and dispatch reads through port 1. Each stream's
write is registered once ahead of the banks' own input registers, so a hit
reaches its macro two clock edges after the edge at which intake takes it. The
chain descriptors and the page lists change at that edge itself. Dispatch
reads the first word of a closed bucket five edges after the bucket closes at
the earliest, so every word of the bucket is in place by then.

The 2,048 words form 256 pages of 8 slots. Slot j of page p is word 2p + j/4
of bank j mod 4, so every page is striped across all four banks. Pages come
from a free list kept as a bitmap, which is searched 16 pages a cycle to keep
up to four free pages ready. Each slice of an open bucket is a chain of pages
linked by a next-page table, with a head, a tail and the slot mask of the
tail page. A chain takes a new page only when its tail page is full, so every
page before the tail is full and only the tail's mask is kept. Links wait in
two registers for the table's single write port.

A bucket lives in slot b mod 8 of a ring of eight bucket slots. A hit for a
bucket whose slot still holds an older bucket that dispatch has not finished
waits at its port.

Each cycle, stream 0 takes a free slot of its chain's tail page in a bank
with the most free slots of that page. Where that leaves a choice, it avoids
the bank that holds the only free slots of stream 1's tail page. Stream 1
then takes a free slot of its own tail page in a bank with the most free
slots other than stream 0's bank. Ties go to the first bank in ring order
from bank p mod 4 of page p, so that two pages seldom end on one bank. A bank
takes its lower word first. If both hits go to one chain and stream 0 takes
the last slot, stream 1 takes a slot of a new page, which becomes the tail. A
full tail page gets a new page with the next hit of its chain.

Stream 1 waits one cycle when its tail page has free slots only in stream
0's bank, and when both streams link a new page while two earlier links
still wait for the next-page table.

When a hit needs a page and none is free, the hit waits at its port. If no
closed bucket then holds pages, the oldest open bucket that holds pages is
closed, so that dispatch can free them. Closing never drops a hit that is
waiting because the store is full while dispatch still has pages to free.

3.3 Dispatch
------------

Dispatch takes closed buckets in the order in which they closed, and buckets
that close in one cycle in bucket order. Intake ranks each bucket as it
closes, and dispatch compares no bucket numbers to order them. After an idle
restart the first bucket may therefore have a lower number than the last one
walked before it. A bucket without hits never opens, so it is skipped. For
each bucket it reads slices 0 to 3 in turn. For each slice it follows the
chain, reads each page in two steps (words 2p and 2p + 1 of all four banks
through port 1, skipping a word with no occupied slot), and returns the page
to the free list once both words are read. After the last page of a slice, or
alone for a slice without hits, it issues the slice's marker. The marker takes
one read slot and follows the slice's words through the read pipeline, so it
reaches the quadrant queues behind every hit of its slice. Each hit is steered
by quadrant into that quadrant's queue, and each marker into all four queues.
Markers for all four slices of every bucket that holds a hit therefore reach
every quadrant, in slice order, and a quadrant's marker of slice s follows its
hits of slice s.

Each quadrant advances through its queue on its own, so a busy quadrant does
not hold the other three at the end of a slice. A queue entry holds one hit
or one marker in the format below. The lane word and the slice marker's
``slice_number`` are formed at issue from the entry's epoch.

=========  ============  ===================================================
Bits       Field         Meaning
=========  ============  ===================================================
3:0        local row     see the interface, section 2.1
7:4        local column  see the interface, section 2.1
9:8        tick          timestamp bits 1:0
17:10      adc           charge of the hit
20:18      epoch         slice walked, modulo 8
21         marker        1 for a marker, whose bit 0 is 1 for an end marker
                         and whose bits 17:1 are unused, as is the
                         epoch of an end marker
=========  ============  ===================================================

Every slice walked is one epoch, four to a bucket, so epoch bits 1:0 are the
slice within its bucket and bit 2 selects one of two bucket tags, which hold
the rest of the slice number. A bucket starts only when every quadrant has
been shown every marker of the bucket before the previous one, so the tag
that it overwrites is no longer read. A quadrant can thus fall four slices
behind the walker at the start of a bucket, and seven within it, before
dispatch waits for it.

A queue shows its partition at most ``LANES`` hits and one marker in a cycle,
in queue order. After a cycle with ``slice_ready`` high it may show a marker,
and ``slice_split`` gives the number of lanes ahead of it. After a cycle with
only ``lane_ready`` high it shows the hits ahead of the next marker. With one
lane, a hit and the marker that ends its slice, or a marker and the first hit
of the next slice, share a cycle, so a marker costs a lane cycle only when
the quadrant has no hit between two markers. Both choices are formed before
the readies arrive, which select one of them in front of the issue
registers.

Each queue holds 32 entries in four banks and takes up to four entries in a
cycle, one per bank. The steering choice is registered in front of the banks,
and each queue books its entries in the cycle of the choice, so that its
room counts entries still on their way. A return word leaves once every
queue has taken its hits of it. While a queue has no room for its hits of the head word, or for a
marker, the return FIFO fills and dispatch stops its store reads until the
queue drains. Section 5 derives the depth. A queue fills whenever its
partition holds ``lane_ready`` low, and in any run with every hit in one
quadrant, because dispatch reads that quadrant's hits four at a time and the
lane takes one.

When dispatch has caught up with closing, it starts the next closed bucket
63 cycles after that bucket closed. The lanes then keep that much work in
hand, and the jitter in closing times, which follows the jitter of the hits'
arrival, does not leave a lane idle.

A flush or an idle restart asks for an end marker after its bucket F (section
3.1). From the cycle after a flush's write, dispatch starts no bucket later
than F. Once every closed bucket up to F has been walked, it issues the end
marker in place of the next bucket, and only then starts later buckets. The
end marker takes a read slot and goes into every quadrant queue as a slice
marker does, so each quadrant receives it behind every hit and marker of the
buckets up to F and ahead of every hit and marker of a later bucket. A flush
without a present bucket has no F. Every hit in the store then came after its
write, so its end marker goes ahead of every bucket that has not started.

The end marker does not advance the epoch count of dispatch and is not counted
among the markers shown to a quadrant. Two later buckets can therefore start
while a quadrant still holds it, and the tag of the last slice walked may then
name a later bucket. Each queue gives the end marker the ``slice_number`` of
the last slice marker that it issued. The partitions and merge keep epoch
counts of their own, in which an end marker starts a new epoch as every marker
does (sections 3.4 and 3.5).

The next closed bucket's tag is registered and compared with F in the
following cycle, and both decisions are registered again. This is exact,
because the next closed bucket stays the same until it starts, and no bucket
up to F closes once the end marker is requested. Only the F of the flush or
restart in hand is compared, so no bucket walked before an earlier end marker
is ever a reference.

3.4 Quadrant labeler
--------------------

Each labeler handles one hit per lane per cycle, and ``LANES`` is 1. Its
label map holds, for each of its 256 pixels and for two slices, a valid bit,
a 5-bit label and the newest tick. The two map banks are chosen by the
slice's lowest bit and carry the full slice number and the slice's epoch as a
tag. Every hit's slice is taken from its own lane word, which keeps the full
timestamp, and never from the last marker, because buckets without hits are
skipped. The first hit of a new slice clears the valid bits of its bank. A
map write whose slice or epoch no longer matches its bank's tag is dropped.

A hit is linked to a map entry of its own slice at any of the nine pixels of
its neighborhood, and to an entry of the previous slice when that slice
directly precedes its own (the adjacent flag of section 2.4 of the interface)
and the stored tick is greater than the hit's tick. Any two hits of one slice
are within 3 ticks of each other, so the order of hits inside a slice does not
change the clusters, and the newest tick per pixel is enough. Hits that have
read the map but not yet written it are compared with each hit in flight by
pixel, epoch and tick.

The pipeline has a front register and five stages.

======  ==============================================================
Stage   Work
======  ==============================================================
S1      read the 3x3 neighborhood of both banks and keep, for each
        bank, the four link slots and the center tick
S2      link tests against the map and the hits in flight
S3      root lookup, label choice, union and closure decision
S4      map write, record queue, merge of one group's hits per class
        and read of one absorbed root's sum entry per class
S5      sum entry read, merge and write
======  ==============================================================

The label table has 32 entries, and each label owns the sum entry of the same
index. The table below gives the state kept for each label. The sum fields
saturate at the limits of the cluster record, and the bounding box is in
local coordinates.

================  =====  ========================================================
Field             Bits   Use
================  =====  ========================================================
parent            5      the root of the label's class
used              1      the label is taken, by an open or closing class or as
                         an absorbed label that the map may still name
root              1      the label is the root of an open class
last epoch        1      lowest epoch bit of the class's newest hit, or of an
                         absorbed label's absorption
late tick         1      a hit of the class's newest slice has a tick above 0
reported          1      the label has appeared in a boundary or join record
charge            11     sum of adc of the class, up to 2,047
count             5      hits of the class, up to 31
first time        31     earliest timestamp of the class
duration          5      last minus first timestamp in ticks, up to 31
row min, max      4, 4   lowest and highest local row
column min, max   4, 4   lowest and highest local column
================  =====  ========================================================

The first time keeps all 31 bits, because a class stays open for as long as
every slice brings it a hit, so no slice known to the partition bounds its
age. The table is sized from the reference model's peak use of labels at one
lane: 11 to 13 per quadrant on the workload, 19 when every hit lands in one
quadrant, 19 on the boundary run and 21 under back-pressure. A label is held
beyond the model's release until its class has been read out and its
fragment accepted. The RTL's peak is 30 live labels on the boundary run and
26 under back-pressure, and the label runs fill all 32 on purpose.

In S3, the labels that a hit links to are resolved to their roots. With no
root, the hit takes a new label. Lanes of one group that link to each other or
share a root form one class with the roots of all of them, and the lowest of
these labels survives. Every parent that points to another of the roots is set
to the survivor. This gives the same classes as taking the lanes in order. A
new label that a lower root absorbs in its own group is not kept. The survivor
and every absorbed root take the epoch of the class's newest hit in the group
as their last epoch. The survivor's late tick is set when a hit of the class
in that epoch has a tick above 0 or when any joined root whose last epoch is
that epoch has its late tick set, so it takes the late tick of every root that
it joins in the same slice. In S4 the hits of one class in a group are merged,
and each class's sum entry is then read, merged and written back in one cycle.
When no label is free for a hit that needs a new label, the hit is dropped and
counted, so a lane never stalls on a full table of live classes.

The sums of an absorbed root are folded into the survivor, so a class's sums
are always its root's entry alone. In S4 the entry of one absorbed root per
class is read and merged with the group's hits, and the result is merged into
the survivor's entry in S5. An entry that S5 writes in the same cycle is read
as S5 leaves it, so the fold takes that update's delta as well. A class that
absorbs more roots holds the pipeline for one cycle per extra root, folding
one alone in each, before its hits. The absorbed entry is no longer read, and
its next owner overwrites it. The closure engine reads through the same port.
The fold keeps the port while its group moves on, and the closure engine takes
it once the group has waited a cycle, which then waits one cycle more, because
merge may wait for the closure's fragments before it drains the equivalence
queue that holds the group.

An absorbed label stays used, with its parent pointing at the survivor, while
the map may still hold entries that name it. It is freed at the second marker
after its absorption, when a class whose last hit is in the absorption's
slice closes at the latest, or with its class if that closes first. A
reported label that is absorbed sends its join record at the absorption, so
merge renames it before the label is used again.

The partition counts its own epochs, one per marker, and every marker, an end
marker included, starts a new one. This count is not the epoch field of the
dispatch queues. At marker m, every class whose last hit is in epoch m - 1 or
earlier closes, because no later hit can be within 3 ticks of it. A class
whose last hit is in epoch m closes at marker m as well when none of its hits
in that epoch has a tick above 0, because a hit of the next slice links to an
earlier-slice entry only when the stored tick is greater than its own. A hit
ahead of the marker in the marker's own group is of epoch m, and its class can
close at that marker. Once the marker's sum updates are written, the closure
engine takes the closing roots one at a time, reads each root's entry, sends
the fragment record, and frees every label whose parent is that root. A slice
that follows its predecessor by more than one leaves no previous-slice
entries, so every class without a hit in the new slice closes at its marker.

At an end marker (``slice_end``) every open class closes, except those of the
lanes behind it in its own group, and every absorbed label is freed. Both map
banks are emptied and the last marker is forgotten, so the next hit is not
adjacent. Lanes behind the end marker in its group find both banks empty.
Slices may repeat after an end marker, so hits in flight are told apart by
epoch, and a map write of a hit from before the end marker misses the bank
tag's epoch. No hit after an end marker links to a hit before it.

Every hit on local row 15 or local column 15 produces a boundary record, which
carries the survivor of its group. A join of a reported label produces a local
join record from the absorbed label to the survivor, and the survivor becomes
reported. The reported bit is written to the label table as the group enters
S4, where its records are queued, so the group behind it, in S3 in the same
cycle, already sees the bit and sends the join record. A group with several
such joins sends one per cycle and holds the pipeline meanwhile. Records wait
in the equivalence queue. A transfer that would fill fewer than ``LANES``
slots waits one cycle for another record, so at one lane every record leaves
as soon as it is queued. ``lane_ready`` falls when the skid buffer could not
hold the groups that the top may still show.

The front register takes no group while a marker that it has already passed
is still being closed and the free labels, less one for each hit between the
front register and the union stage, would not cover one more group. That
marker frees absorbed labels in S3 and its closure frees the labels of the
closing classes, so the hits wait in the skid buffer instead of being
dropped, and the skid buffer lowers ``lane_ready``. The free count is
registered, so the union register's new labels are counted against it as well.
Hits ahead of a marker are never held, because the marker waits behind them,
so a slice that needs more labels than are free still drops hits.

The partition's queues are listed below with the reason for each depth and
the testbench runs in which it is full. A directed run that holds the record
readies low while hits and markers arrive fills each of them.

==================  ==========  ==========================================  ======================
Queue               Depth       Reason                                      Full in runs
==================  ==========  ==========================================  ======================
skid buffer         3 groups    ``lane_ready`` is registered and the top    stall, back-pressure,
                                shows a group in the cycle after it sees    random, boundary
                                ready, so the group in the port register
                                and two more may arrive after ready falls
equivalence queue   32 records  merge takes a quadrant's records only       stall, back-pressure,
                                after its slice barrier, and boundary       random, boundary
                                records come in bursts along the inner
                                edges
closure job queue   4 markers   one job per marker until its fragments      workload, quadrant,
                                and slice-done record are sent, and         stall, back-pressure
                                ``slice_ready`` rises only with room for
                                three more
record buffer       2 beats     the next class is read while the two        every run with
                                beats of the last one wait for              fragments
                                ``frag_ready``
==================  ==========  ==========================================  ======================

The label map has one clock gate per bank row, and each sum entry has its own
gate. A row gate opens on a write or a bank clear that is waiting, even while
the pipeline is held, so its enable does not wait for the group's advance,
and a held row takes its own values again.

3.5 Merge
---------

Merge collects the equivalence and fragment records of all four quadrants.
It keeps a map of the 124 inner-boundary pixels for two slices in the form of
the label map, with the quadrant and label of the newest hit. For each
boundary record it looks up the pixels across the boundary in the other
quadrants, applies the same link test as the labeler, and joins every linked
label's cluster with the record's.

Merge gives joined clusters its own identifiers. A label table maps each of
the 128 pairs of quadrant and 5-bit label to an identifier while that label
is open. The identifier table has 16 entries. Each holds a count of open
local roots and the cluster's totals in global coordinates, listed below.

============  =====  ====================================================
Field         Bits   Join of two sides
============  =====  ====================================================
charge        11     sum, saturating at 2,047
count         5      sum, saturating at 31
first time    31     the earlier of the two
duration      5      from the earlier first time to the later last time,
                     where last time is first time plus duration,
                     saturating at 31
row minimum   5      the lower of the two
row maximum   5      the higher of the two
col minimum   5      the lower of the two
col maximum   5      the higher of the two
============  =====  ====================================================

The table is updated by one read-modify-write in each cycle, which serves
both the fold of a fragment and the join of two identifiers. An empty side
of a fold counts as charge and count 0 and a box of minimum 31 and maximum 0,
which leaves the other side unchanged. Joining two identifiers adds their
open counts and totals, renames every mapping of the absorbed identifier to
the survivor at once, and frees the absorbed identifier.

A local join record renames the absorbed label to the surviving one in both
banks of the boundary map. Its effect on the label table depends on which of
the two labels are mapped, as the following table shows. The absorbed label
sends no fragment of its own, so when both labels are mapped its open root
leaves the count.

============  ==============  ================================================
Absorbed      Survivor        Label table
============  ==============  ================================================
not mapped    either          unchanged
mapped        not mapped      mapping moved to the survivor, count unchanged
mapped        mapped, same    absorbed mapping removed, count less one
              identifier
mapped        mapped, other   identifiers joined, count their sum less one
              identifier
============  ==============  ================================================

The absorbed label is then neither mapped nor held by a valid map entry, so
the partition may free it and give it to a new class.

A link that needs a new identifier when none is free is not made. The
clusters on either side then leave as separate records, and MERGE_SPLITS
counts the link. Merge never waits on a full identifier table, because the
identifiers are freed only by fragments that may themselves wait behind the
link. Sixteen identifiers hold the clusters that cross a boundary in two
slices at the full rate spread over all quadrants, with a margin of about
three.

Each quadrant's fragment records wait in a queue of two records, which takes
the two beats of a fragment into one entry. A last beat with no first beat
before it is a slice-done record. Merge takes fragments closed at marker m
only after it has taken the slice-done records of m from the equivalence
streams of all four quadrants, whichever quadrant sent its own first, and
after every link and local join of the records before them has been applied
to the label table. A fragment whose label has no identifier is converted to
global coordinates and passed to the output at once. Otherwise it is folded
into its identifier, its mapping is removed, and the open count falls by
one. When the count reaches zero, the identifier's record goes to the output
and the identifier is freed. A class that closes at the marker ending its
newest slice has only entries of tick 0 in that slice, which no record of
the next slice links to, so its label may be given to a new class at once.

Each quadrant's equivalence records wait in a queue of three port transfers,
which shows merge its two oldest records. In each cycle merge issues up to two
records of one quadrant, chosen round-robin, and two boundary records go
together whether or not they link. A slice-done record is taken as soon as it
reaches the head of its queue, and the quadrant's later records then wait for
the slice barrier. The barrier issues with the slice-done record that
completes the four, together with the record on either side of it, so the
barrier takes no issue slot. Only one barrier is in flight, and the next one
waits until the fragments of the previous one are folded.

Issued records and the barrier wait one cycle in an issue register before the
boundary stage. The stage takes a record, makes its link test and writes the
map only when the link sequencer and its pick register are empty. The label
across the boundary is therefore read, one link per cycle, before a later
record or barrier can write or clear the map, and links and local joins
reach the label table in record order. The link sequencer holds the pixel of
each link one-hot, so the label is read from the map without a binary select.

The stage advances the epoch as it takes the barrier. A record that follows
the slice-done record in the same issue belongs to the new slice, so it
writes the new slice's bank and links only to the previous one. Records of
the new slice are written to the map during the fold until the first one
with a link or a local join. Its links and join wait in the sequencer until
the fold is done, and the records behind it wait in the stage. A label freed
at the marker, by the close of its class or by an end marker, has therefore
lost its mapping before a record of the new slice can name it again.

The barrier of an end marker, whose slice-done records carry the end bit
(section 2.4 of the interface), is issued and folded like any other. Every
class from before an end marker closes at it, so its fold frees every
identifier taken before it. As the boundary stage takes it, both banks of the
map are cleared. A record issued with it ahead of its slice-done record is not
written to the map, and the records after it are written to the new epoch's
bank with their adjacent bit taken as 0. Merge keeps no slice numbers and
reaches an earlier epoch only through the adjacent bit and the previous bank,
so no record after an end links to a record before it, even when the slices
after an idle restart repeat those before it.

Conversion to global coordinates uses the quadrant's mirroring. North
quadrants mirror rows and east quadrants mirror columns, and a mirrored
coordinate is 31 minus the local one. On a mirrored axis the global minimum
is therefore 31 minus the local maximum, and the global maximum 31 minus the
local minimum. On the other axis the global box equals the local box.

3.6 Output
----------

The output stage forms each record as it writes it into a 256-deep queue of
two ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (port 0 writes, port 1
reads). The centroid row is the row minimum plus the row maximum and the
centroid column the column minimum plus the column maximum, so both are the
centre of the global box in half pixels. The other fields are taken from the
identifier table as they are, since charge, count and duration already
saturate at the record's limits. The queue drives ``cluster_valid`` and
``cluster_data`` from a two-entry register stage and follows
``cluster_ready``. A full queue stops merge.

3.7 Pass-through
----------------

``wave_in_valid`` and ``wave_in_data`` are registered by stage 1 at the west
edge and stage 2 at the east edge, and leave exactly two cycles after entry.
Neither stage is reset.

4 Memories, BIST and scan
=========================

All ten macros sit behind wrappers (``cct_sram_512x32``, ``cct_sram_256x32``)
and a BIST collar on every pin. Each macro input is driven by a flop through
the collar mux and at most one more gate. Read data leaves the macro after the
falling edge of its clock and is captured at the next rising edge by a row of
capture flops within 60 um of the data-out pins, then registered again where
it is used. The port-1 address flops and collar muxes of each 512x32 macro
sit at its port-1 corner. The memory timing figures rest on the kit's
typical-only models and are estimates.

One March C- controller drives all ten collars in parallel. Port 0 runs the
six elements (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0), and
every read also reads the same address through port 1 in the same cycle and
compares both. The 256-word macros take part only for addresses below 256.
Each macro has a sticky fail bit. A 512-word pass takes 10 x 512 = 5,120
cycles plus the pipeline, against the limit of 12,000.

Scan is full scan. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind the
wrapper ``cct_clock_gate``, with ``scan_en`` on the test enable. Chains stay
inside their instance, and all chains have lengths within 10% of each other.
Collars and pass-through flops are on chains. A chain that passes from
``clk_core`` flops to ``pclk`` flops passes a lockup latch. Scan ports are
declared in the RTL, with outputs tied low until the chains are stitched.

5 Throughput
============

Each quadrant takes at most one hit per lane per cycle, and one in every
cycle in which its pipeline does not hold, so with every hit in one quadrant
dispatch delivers up to ``LANES`` hits per cycle. The testbench's
single-quadrant run prints ``FIGURE quadrant_hits_per_kcycle N`` with a
target of 1,000 x ``LANES``, on clusters of 9 to 12 hits on 2x2 pixels with
some hits on the quadrant's inner edges. Each pixel of a 2x2 block
neighbours the other three, so a cluster's hits keep to one class and the
pipeline does not hold for a fold. Its workload
prints ``FIGURE hits_per_kcycle N``, the hits delivered to the quadrant
lanes per 1,000 cycles over a steady window of at least 4,096 cycles, with a
target of 2,000. In that run both streams run at the full rate, clustered
hits land in random quadrants, tracks cross quadrant boundaries, timestamps
advance at 10 MHz against the 104 MHz clock, and no hit is dropped.

Two kinds of load miss the requirement of one hit per cycle per lane, even
with every hit in one quadrant:

- A hit that joins k classes holds the pipeline for k - 2 cycles, because
  one absorbed root per class is folded with the hit and each further root
  takes a cycle of its own (section 3.4). In a 3x3-pixel square a hit can
  join up to four classes that began at the square's corners.
- A quadrant whose hits all lie on its inner edges (local row 15 or column
  15) sends a boundary record for every hit. At one lane its equivalence
  port has one record slot per cycle, which carries these records as well
  as each slice's slice-done record and the local join records of edge
  clusters.

``make rates`` measures both on eight random loads of each kind, with fixed
seeds. Each load puts 19,200 hits into one quadrant in events of 24 hits
with timestamps t to t + 2, one event every 24 / 20.8 ticks, both streams
offering a hit in every cycle and the north port always ready. The rate is
the rise of ``HITS_DISPATCHED`` over that of ``CYCLE_SNAPSHOT`` times 1,000,
over the 5,141 cycles between two snapshots that start 2,500 cycles after
the first hit, while hits are still being offered. The table gives the
lowest and highest rate of the eight loads of each kind; ``make rates``
fails when a load reads under the lowest. A load of the same kind with
other seeds can read lower, and no bound over every order of the hits has
been established.

=================================  ==================================  ========  ========
Load, every hit in one quadrant    Figure                              Lowest    Highest
=================================  ==================================  ========  ========
3x3-pixel squares whose local      ``square_hits_per_kcycle``          997.7     999.6
rows and columns lie in 0 to 14,
hits on random pixels
The same squares, each event's     ``square_corners_hits_per_kcycle``  963.6     971.2
four corners and then its centre
first, at tick t
Three neighbouring pixels of the   ``edge_cluster_hits_per_kcycle``    945.5     952.7
inner edges, which need join
records
One pixel of the inner edges       ``edge_pixel_hits_per_kcycle``      972.6     976.5
=================================  ==================================  ========  ========

At the full rate each quadrant receives on average half a hit per cycle,
which its lane takes with room to spare, but the load is uneven within a
slice. A slice of 4 ticks holds about 83 hits, a quadrant can receive three
clusters of 24 of them, and dispatch reads them at up to four hits per cycle
while the quadrant's lane takes one. The queue holds the part of such a burst
that the lane has not yet taken, so that reads go on for the other quadrants.
When a queue is full, dispatch stops its reads for all four quadrants and the
bucket store takes up the delay, which dispatch recovers later at up to four
hits per cycle. The depth therefore trades queue flops against the store's
free pages. It was chosen by simulating the RTL on 100,000 hits at the full
rate in events of 24 hits, seven in ten a cluster in a random quadrant and
three in ten a track split 60/40 across a quadrant boundary. The partitions
were replaced by a model that takes every lane word, or one that lowers
``lane_ready`` in one cycle of ten, which stands for the partition's own
holds. The table below gives the results.

=======  ================  ================  =============================
Depth    Partition ready   hits_per_kcycle   Least free store pages
=======  ================  ================  =============================
8        always            1,776             0
8        9 cycles of 10    1,609             0
16       always            1,998             37
16       9 cycles of 10    1,935             0
32       always            1,999             54
32       9 cycles of 10    1,998             54
=======  ================  ================  =============================

A 1.6 us bucket is 166.4 cycles, so two hits per cycle put 333 hits in a
bucket. Four open buckets and one draining bucket then hold 1,665 hits, and
part-filled pages waste at most 7 slots in each of 20 chains, which totals
1,805 of 2,048 words.

6 Floorplan
===========

The floorplan follows the data flow from west to east. The bucket store lies
in the west, with its four banks as rows and each bank's low and high macro
side by side. A capture row of flops lies along every data-out edge, and the
port-1 address flops sit at each macro's port-1 corner. The spine between
the store and the partitions holds dispatch, merge, APB, the memory test and
the top-side partition registers. The four partitions form a 2x2 block with
channels of at most 25 um, ``u_quad2`` (NW) and ``u_quad3`` (NE) in R0 and
``u_quad0`` (SW) and ``u_quad1`` (SE) in MX, so that every partition's pins,
which all sit on its north edge, face a band. The north and south bands carry
the partitions' wires and hold no cells. The output queue's macros lie north
of the north band. Hit and waveform inputs are on the west edge, waveform
outputs on the east edge, cluster records on the north edge, and APB, test,
clock and reset on the south edge. The scan inputs and outputs of the north
partitions' chains leave the north edge above the spine instead, 2.4 mm
nearer their band. This departs from the requirements, which place every
scan port on the south edge, because the top's global routing overflowed in
the store's channels with them there (run ``cct_top_route_5``).

The table below gives the columns of the core from west to east and the rows
of the quadrant column from south to north, as the floorplan script sizes
them from the macros' and the partition's measured sizes in the layout of
release 1.3. The die's width and height are the sums of the columns and rows
and the die margins (10.12 um at the west and east, 5.44 um at the south and
north).

==========================  =============  ===================================
Column or row               Size (um)      Contents
==========================  =============  ===================================
West column                 140            hit and waveform input registers,
                                           the low macros' port-0 wiring
Store                       1,506.2        two 683.1 um SRAMs and a 140 um gap
                                           in each of four bank rows
Spine                       450            dispatch, merge, APB, memory test
Quadrant column             1,706.8        two partitions of 840.9 um and a
                                           25 um channel
East column                 80             waveform output registers, with a
                                           10 um corridor beside the partitions
South band                  130.56         partition wiring, no cells
Partitions                  1,706.0        two partitions of 840.5 um and a
                                           25 um channel
North band                  130.56         partition wiring, no cells
Output corner               457.5          30 um strip, two 397.5 um SRAMs,
                                           30 um strip
==========================  =============  ===================================

Each band carries the 160 signal pins of each of its two partitions, 320
wires, to the spine's mouth. Horizontal wires run on met1 (0.34 um pitch),
met3 (0.68 um) and met5 (3.4 um), 4.71 tracks per um, and the band may fill
55% of them, the density at which the bands of the two-lane layout routed.
That gives 123.6 um, and with 5 um for the turns out of the pin edge the band
is 130.56 um, a whole number of rows. The output corner has a collar and
capture strip of 30 um on each long edge of its macros, because the macros'
pins sit on both. The height is therefore 130.56 + 2 x 840.48 + 25 + 130.56 +
30 + 397.5 + 30 + 2 x 5.44 = 2,437.12 um, and the store's four rows of
416.54 um leave 95 um of channel above and below each bank. The middle of
each channel between banks, beyond a 40 um strip along each macro edge for
the collars and capture rows, is a routing-only blockage, and so is the
output corner east of the queue, beyond a 60 um strip for the output stage.

The columns between the macros carry every vertical wire, since the SRAMs
and the partitions take met1 to met4 and met5 runs horizontally. Global
routing set their widths (run ``cct_top_outline_1``). With a 250 um spine,
2,769 nets had to cross the die's middle on 1,790 tracks, and with a 350 um
spine and a 40 um west column 1,602 nets had to cross the store's west half
on 1,123 tracks. The spine is therefore 450 um wide. With a 100 um west
column and store gap and a 4 um halo, the SRAMs' port-0 pin edges in the
store gap ran to 302% of their tracks, so the west column and the gap are
140 um and a 12 um halo keeps cells off every macro edge. The width is
140 + 1,506.2 + 450 + 2 x 840.88 + 25 + 80 + 2 x 10.12 = 3,903.56 um. In the
layout of release 1.3 the die is therefore 3,903.6 x 2,437.1 um, 9.51 mm2,
at an aspect ratio of 1.60.

Since the bands hold no cells, each partition input has a driver of its own
on the spine's edge at the band's mouth, sized for the length of its band
wire, and no buffer on the wire itself. A buffer that repair put on a band
wire was legalized out of the band, up to 600 um beyond its pin.

The top's clock tree is built without the partitions. Each band then gets a
branch of its own from the clock port, a chain of buffers up the spine to
the band's mouth, whose last buffer drives both partitions' clock pins
across the band, and delay cells at the branch's head bring the partitions'
registers (the pin's arrival plus the 3.2 ns of the partition's own tree)
to the mean arrival of the top's registers. Built together with the
partitions, the tree reached their pins through its trunk after about 6.5 ns
and delayed every register to about 9.5 ns to meet them; built apart, the
top's registers are clocked about 4.4 to 6.4 ns after the port at the slow
corner (run ``cct_top_route_3``).

Every reset net of 40 or more reset and set pins gets a balanced tree of
buffers, groups of at most 24 loads under a buffer at their centre and at
most 6 buffers under each buffer of the levels above. In the netlist of
release 1.3 these are the core reset, merge's reset, the store collars' reset
and two nets of 59 and 42 pins. Repair leaves the trunk as it is and may
buffer the leaves on global routes, since a leaf whose loads lie round
several macros drove 1.2 pF (run ``cct_top_route_4``). Buffered along its
Steiner tree instead, merge's reset became a chain of 42 buffers and about
9 ns, and missed recovery after routing (run ``cct_top_route_3``), and trunk
buffers of 24 leaves drove slews of 1 to 4 ns. With trees from 100 pins only,
the store collars' reset of 64 pins missed recovery by 0.134 ns at sign-off.

The partition routes on met1 to met4 with met4 straps as its supply pins. The
top routes on met1 to met5, and its met5 straps join the partitions' met4
straps and the macros' met4 rings. The static IR-drop limit of 3% per rail is
shared as 2% for the top and 1% inside a partition.

7 Sizes and margins
===================

``LANES`` is 1, the value within its accepted range that comes nearest the
planned size. A quadrant then takes up to one hit per cycle, the stated
throughput of one hit per cycle per lane, which section 5 gives the loads
that miss, and the block takes two hits per cycle from its two streams when
the hits are spread over the quadrants (section 5). The table below gives the planned sizes against those measured
by synthesis at the slow corner for the layout of release 1.3, with the
two-lane partition of an earlier RTL for comparison. Cell area is counted
before scan swap, and the top's figures leave out its four partitions and
ten SRAMs.

==================  ===============  ===============  ======================
Level               Planned cells    Measured cells   Measured cell area
==================  ===============  ===============  ======================
``quad_labeler``    20,000           37,656           356,853 um2
(LANES 2, earlier)  --               70,653           600,699 um2
``cct_top``         25,000           56,192           613,037 um2
Whole block         105,000          206,816          2,040,451 um2
==================  ===============  ===============  ======================

The planned sizes of the partition and of the top are corrected here to the
measured ones, because the function that the specification asks for does not
fit the plan's estimates.

At one lane the partition holds 8,561 registers, of which the label map's
4,096, the sum entries' 2,176 and the label table's 320 hold the state that
section 3.4 describes. Scan swap adds 6.256 um2 a register, so that its
cells take 410,411 um2. The table below gives each unit's registers and cell
area in the netlist of release 1.3. The logic of a unit is the logic whose
outputs reach that unit's registers. Logic that reaches the registers of
several units is counted with the unit that it reaches through the fewest
cells, and split evenly on a tie. The 34 um2 of logic that reaches only
output ports is counted in the partition's total alone.

==================  =========  ==============  ==============  ==============
Unit                Registers  Register area   Logic area      After swap
==================  =========  ==============  ==============  ==============
``quad_intake``     415        8,443 um2       4,893 um2       15,932 um2
``quad_label_map``  4,302      86,628 um2      77,586 um2      191,128 um2
``quad_union``      582        12,642 um2      35,836 um2      52,119 um2
``quad_sum_table``  2,313      46,500 um2      29,644 um2      90,614 um2
``quad_closure``    403        8,351 um2       20,894 um2      31,766 um2
``quad_equiv_out``  546        11,247 um2      14,157 um2      28,820 um2
``quad_labeler``    8,561      173,810 um2     183,043 um2     410,411 um2
==================  =========  ==============  ==============  ==============

A partition of at most 715 um square at 60% holds about 300,000 um2, so the
one-lane partition misses that outline by about 110,000 um2. Its queues reach
their full depths in the testbench runs of section 3.4, and its remaining
registers are pipeline and port registers of one hit or record each.

Per-pixel clock gates on the label map's words in place of their hold
multiplexers took another 24,629 um2 off the partition of an earlier RTL in
a trial synthesis (374,077 um2 after swap), at 512 more clock gates and twice
the testbench's run time. They were not adopted, since that partition still
missed the outline by about 74,000 um2. The trial was not repeated on the
RTL of release 1.3.

The outline follows from the measured areas. The partition's core holds its
cells, counted as scan flops, at 60%, which gives a partition of about 840 um
square. With the columns and rows of section 6, the die of the layout of
release 1.3 is 3,903.6 x 2,437.1 um, 9.51 mm2, at an aspect ratio of 1.60,
which misses the limit of 7 mm2 and the aspect of 1.5:1. At these columns
and rows, 7 mm2 needs partitions of at most 628 um, whose cores hold about
228,000 um2 of cells after scan swap. In that layout the top's own cells take
713,050 um2 as scan flops, 30.2% of its free rows at the floorplan and 41.7%
after routing and ECO against 55%, because the columns that global routing
needs are wider than the top's cells fill.

The memory test takes 10 x 512 = 5,120 operations on the 512-word macros. From
the first ``clk_core`` edge at which ``mbist_en`` is high and the core domain
is out of reset, ``mbist_done`` rises at the 5,125th edge, against the limit
of 12,000 cycles: the first edge starts the test, the next 5,120 perform the
operations, and four more bring the last compare through the collar, macro and
capture registers to the fail bits. In the layout of release 1.3 the partition
has 8 scan chains of 1,070 or 1,071 flops and the top 12 chains of 1,326 or
1,327 flops, a spread of 19.4% against the limit of 10% (floorplan check). The
top needs at least 14 chains to come within 10%, which changes its scan ports,
so the miss is listed.

8 RTL freeze
============

The RTL was first frozen at commit ``339a384``. The revision of the one-lane
partition, the bounding box, the narrower boundary words and the
independent slice advance of section 3.3 followed from the size report and
the partition's required bounding box, and the RTL is frozen again at
commit ``1165c52``. From there on an RTL change needed a reason from a
report, a review or a failing test, given in its commit message. The
defects of the flush, the idle restart, the label table and the APB
bridge's core-ready level, found at the top's ports, and three items of the
review of their mends (E4 to E6 of the design review) changed the RTL again,
and it is frozen again at commit ``667a35d``, the last commit that changed
rtl/, on which all twelve testbench runs pass. The same rule holds from
here on.
