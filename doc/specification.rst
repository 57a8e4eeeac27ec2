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
record for each cluster once no later hit can join it. Hits dropped for
parity, as late, or for a full label table are in no cluster.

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
passed to ``pclk`` by a third synchronizer. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period.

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
running. An APB access that is waiting on the core completes after the core
leaves reset, because the request stays high and the core answers it then. A
``pclk`` reset alone clears the APB interface. The core drops its acknowledge
once it sees the request fall, and the interface starts no new access until
that acknowledge has fallen.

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

The acknowledge synchronizer in ``pclk`` needs two ``pclk`` edges to see the
core's acknowledge fall after a core reset, and the request synchronizer in
the core needs two ``clk_core`` edges to see the request fall after an APB
reset. Both fall within the minimum lengths above, so no handshake survives a
reset in a half state.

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
intake stage, even if that hit then waits for a page or a bucket slot. Stream
1 waits one cycle when its hit would move P again in the cycle that stream 0
moved it. A FLUSH sets C to P after the hits of that cycle and after any hit
that waits at its port for a page or a bucket slot.

When ``IDLE_LIMIT`` cycles pass without a hit written, intake sets C to P,
holds both streams until the store is empty, and then forgets P, so that the
next hit sets P and C as after a reset. This keeps the serial comparison of
27-bit bucket numbers valid after a pause of any length, since differences
stay far below 2^26 buckets (107 s) while hits flow.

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

Dispatch takes closed buckets in bucket order, oldest first, and skips
buckets without hits. For each bucket it reads slices 0 to 3 in turn. For each
slice it follows the chain, reads each page in two steps (words 2p and
2p + 1 of all four banks through port 1, skipping a word with no occupied
slot), and returns the page to the free list once both words are read. It
steers each hit by quadrant into that quadrant's queue, converting to the
lane word. After the last hit of a slice it sends the slice marker to all four
quadrants, and sends markers for all four slices of each bucket that holds a
hit.

Each quadrant queue holds at least eight lane words and issues the oldest on
lane 0 and the next on lane 1 in each cycle that ``lane_ready`` is high. A
queue holds back hits of the next slice until the marker of the current slice
is sent. The marker is sent in the first cycle in which every quadrant has at
most ``LANES`` hits of the ending slice left, with ``slice_split`` giving each
quadrant's count, and all four ``slice_ready`` are high. A lane is never left
idle while a hit for it waits, so with every hit in one quadrant two hits
reach that quadrant in every cycle.

When dispatch has caught up with closing, it starts the next closed bucket
63 cycles after that bucket closed. The lanes then keep that much work in
hand, and the jitter in closing times, which follows the jitter of the hits'
arrival, does not leave a lane idle.

3.4 Quadrant labeler
--------------------

Each labeler handles one hit per lane per cycle. Its label map holds, for
each of its 256 pixels and for two slices, a valid bit, a 5-bit label and the
newest tick. The two map banks are chosen by the slice's lowest bit and carry
the slice number as a tag. The first hit of a new slice clears the valid bits
of its bank. A map write whose slice no longer matches its bank's tag is
dropped.

A hit is linked to a map entry of its own slice at any of the nine pixels of
its neighborhood, and to an entry of the previous slice when that slice
directly precedes its own (the adjacent flag of section 2.4 of the interface)
and the stored tick is greater than the hit's tick. Any two hits of one slice
are within 3 ticks of each other, so the order of hits inside a slice does not
change the clusters, and the newest tick per pixel is enough. Hits that have
read the map but not yet written it are compared with each hit in flight by
pixel and full timestamp.

The pipeline has a front register and five stages.

======  ==============================================================
Stage   Work
======  ==============================================================
S1      read the 3x3 neighborhood of both banks and keep, for each
        bank, the four link slots and the center tick
S2      link tests against the map and the hits in flight
S3      root lookup, label choice, union and closure decision
S4      map write, record queue and merge of one group's hits per class
S5      sum entry read, merge and write
======  ==============================================================

The label table has 32 entries, and each label owns the sum entry of the same
index. A label entry holds its parent label, which is always the root of its
class, a last-epoch bit and a reported bit. A sum entry holds charge (16 bits),
count (8), first timestamp (31), duration (8) and the row and column sums (20
each), all saturating. Label fields of the records are 6 bits wide, and their
top bit is 0.

The table is sized from the reference model's peak use of labels, which is 22
on the workload and 25 on random traffic over all quadrants. A label is held
a few cycles beyond the model's release, until its class has been read out,
and the RTL reaches 23 live labels on the workload. The 32 entries then also
cover the eight hits that can be on their way to the union stage, so the front
hold described below never engages on the workload.

In S3, the labels that a hit links to are resolved to their roots. With no
root, the hit takes a new label. Lanes of one group that link to each other or
share a root form one class with the roots of all of them, and the lowest of
these labels survives. Every parent that points to another of the roots is set
to the survivor. This gives the same classes as taking the lanes in order
(lane 1 sees the roots and labels that lane 0 chose in that cycle). A new label
that a lower root absorbs in its own group is not kept. In S4 the hits of one
class in a group are merged, and each class's sum entry is then read, merged
and written back in one cycle. An absorbed root keeps its sum entry, which
later hits no longer update. When no label is free for a hit that needs a new
label, the hit is dropped and counted, so a lane never stalls on a full table
of live classes.

Each marker starts a new epoch. At marker m, every class whose last hit is in
epoch m - 1 or earlier closes, because no later hit can be within 3 ticks of
it. Once the marker's sum updates are written, the closure engine takes the
closing roots one at a time, merges the sum entries of every label whose parent
is that root, one entry per cycle, sends the fragment record, and frees those
labels. A slice that follows its predecessor by more than one leaves no
previous-slice entries, so every class without a hit in the new slice closes
at its marker.

Every hit on local row 15 or local column 15 produces a boundary record, which
carries the survivor of its group. A join of a reported label produces a local
join record from the absorbed label to the survivor, and the survivor becomes
reported. Records wait in an equivalence queue of 32 entries, and a transfer with one
record waits one cycle for a second. ``lane_ready`` falls when the skid buffer
could not hold the groups that the top may still show.

The front register takes no group while a marker that it has already passed
is still being closed and the free labels, less one for each hit between the
front register and the union stage, would not cover one more group. That
marker's closure frees labels, so the hits wait in the skid buffer instead of
being dropped, and the skid buffer lowers ``lane_ready``. The free count is
registered, so the union register's new labels are counted against it as well.
Hits ahead of a marker are never held, because the marker waits behind them,
so a slice that needs more labels than are free still drops hits.

The closure job queue holds 4 markers, and ``slice_ready`` rises only with
room for three more. The label map has one clock gate per bank row, and each
sum entry has its own gate. A row gate opens on a write or a bank clear that
is waiting, even while the pipeline is held, so its enable does not wait for
the group's advance, and a held row takes its own values again.

3.5 Merge
---------

Merge collects the equivalence and fragment records of all four quadrants.
It keeps a map of the 124 inner-boundary pixels for two slices in the form of
the label map, with the quadrant and label of the newest hit. For each
boundary record it looks up the pixels across the boundary in the other
quadrants, applies the same link test as the labeler, and joins every linked
label's cluster with the record's.

Merge gives joined clusters its own identifiers. A table maps each quadrant
and label to an identifier while that label is open. The identifier table has
16 entries, each with a count of open local roots and the sums in global
coordinates. The sums are updated by one read-modify-write
in each cycle, which serves both the fold of a fragment and the join of two
identifiers. A local join record renames the absorbed label to the surviving
one in the boundary map and moves its mapping. Joining two identifiers adds
their open counts and sums, renames every mapping of the absorbed identifier
to the survivor at once, and frees the absorbed identifier.

A link that needs a new identifier when none is free is not made. The
clusters on either side then leave as separate records, and MERGE_SPLITS
counts the link. Merge never waits on a full identifier table, because the
identifiers are freed only by fragments that may themselves wait behind the
link. Sixteen identifiers hold the clusters that cross a boundary in two
slices at the full rate spread over all quadrants, with a margin of about
three.

Merge takes fragments closed at marker m only after it has taken the
slice-done records of m from the equivalence streams of all four quadrants.
A fragment whose label has no identifier is converted to global coordinates
and passed to the output at once. Otherwise its sums are added into its
identifier, its mappings are removed, and the open count falls by one. When
the count reaches zero, the identifier's record goes to the output and the
identifier is freed.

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
boundary stage. The stage advances the epoch as it takes the barrier. A record
that follows the slice-done record in the same issue belongs to the new slice,
so it writes the new slice's bank and links only to the previous one. Records
of the new slice go on writing the boundary map while the previous slice's
links drain and its fragments are folded, and their own links wait until the
fold is done.

Conversion to global coordinates uses the quadrant's mirroring. The north
and east halves are mirrored, so for the row sum of a north quadrant and the
column sum of an east quadrant the global sum is 31 x charge minus the local
sum. Every other global sum equals the local sum.

3.6 Output
----------

The output stage divides the row and column sums by the charge in a pipelined
restoring divider with a 6-bit quotient, formats the record, and writes it
into a 256-deep queue of two ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros
(port 0 writes, port 1 reads). The queue drives ``cluster_valid`` and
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

With every hit in one quadrant, dispatch delivers two hits per cycle, one to
each lane. The testbench's workload prints ``FIGURE hits_per_kcycle N``, the
hits delivered to the quadrant lanes per 1,000 cycles over a steady window of
at least 4,096 cycles, and the target is 2,000. In that run every hit lands in
one quadrant, timestamps advance at 10 MHz against the 104 MHz clock, some
hits lie on the quadrant's inner edges, and no hit is dropped.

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
nearer their band.

The table below gives the columns of the core from west to east and the rows
of the quadrant column from south to north, as the floorplan script sizes
them. The store's rows are spread over the core's height, so about 186 um of
channel lies above and below each bank for its collars and capture rows.

==========================  =============  ===================================
Column or row               Size (um)      Contents
==========================  =============  ===================================
West column                 100            hit and waveform input registers
Store                       1,466.2        two 683.1 um SRAMs and a 100 um gap
                                           in each of four bank rows
Spine                       450            dispatch, merge, APB, memory test
Quadrant column             2,164          two partitions and a 25 um channel
East column                 120            waveform output registers, with a
                                           15 um corridor beside the partitions
South band                  230            partition wiring, no cells
Partitions                  2,163          two partitions and a 25 um channel
North band                  230            partition wiring, no cells
Output corner               527.5          30 um, two 397.5 um SRAMs, 100 um
==========================  =============  ===================================

The spine would need less than 450 um for the top's cells at 55%, but global
routing of a 180 um spine overflowed, with about 3,000 nets crossing the
middle of the die on 2,100 tracks, so the spine keeps a minimum of 450 um.
The bands are 230 um high for the same reason, against the plan's 130 and
105 um.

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

The core reset and merge's reset each reach about 900 reset and set pins.
Each gets a balanced tree of buffers, groups of at most 24 loads under a
buffer at their centre, which repair leaves as it is. Buffered along its
Steiner tree instead, merge's reset became a chain of 42 buffers and about
9 ns, and missed recovery after routing (run ``cct_top_route_3``).

The partition routes on met1 to met4 with met4 straps as its supply pins. The
top routes on met1 to met5, and its met5 straps join the partitions' met4
straps and the macros' met4 rings. The static IR-drop limit of 3% per rail is
shared as 2% for the top and 1% inside a partition.

7 Sizes and margins
===================

``LANES`` is 2. At 1 lane the partition is about half its size, but a
quadrant then takes one hit per cycle, so the single-quadrant throughput of
2,000 hits per 1,000 cycles cannot be reached. The table below gives the
planned sizes against those measured by synthesis at the slow corner on the
frozen RTL (section 8). The row for one lane was measured on the RTL of
commit ``980194f`` and is not repeated.

==================  ===============  ===============  ======================
Level               Planned cells    Measured cells   Measured cell area
==================  ===============  ===============  ======================
``quad_labeler``    20,000           70,653           600,699 um2
``quad_labeler``    (LANES 1)        31,683           341,534 um2
``cct_top``         25,000           61,061           standard cells only
Whole block         105,000          343,673          four partitions + top
==================  ===============  ===============  ======================

The planned sizes of the partition and of the top are corrected here to the
measured ones, because the function that the specification asks for does not
fit the plan's estimates. The partition holds 10,783 registers against the
plan's 8,100, and the excess is the logic of the two lanes' neighborhood
reads, map writes and sum updates.

The outline follows from the measured areas. The partition's core holds its
cells, counted as scan flops (668,157 um2), at 60%, which gives a partition
of 1,066.7 x 1,066.2 um. The top's columns and rows are those of section 6,
and its own cells (755,556 um2 as scan flops) fill the spine, the west and
east columns and the store's channels to 15.2% at the floorplan, so the
spine stays at its minimum of 450 um and 55% cannot be reached at this die.
The die is then 4,314.8 x 3,157.9 um, 13.63 mm2, at an aspect ratio of 1.37,
which misses the limit of 7 mm2. A die of 7 mm2 at these columns and bands
needs partitions of at most 553 um, which means about 183,000 um2 of cells.

The memory test takes 10 x 512 = 5,120 operations on the 512-word macros and
8 cycles of pipeline, 5,128 cycles in all, against the limit of 12,000. The
partition has 8 scan chains of 1,347 or 1,348 flops, and the top 12 chains
of 1,347 to 1,364 flops, a spread of 1.2% against the limit of 10%.

8 RTL freeze
============

The RTL is frozen at commit ``339a384``, the last commit that changed rtl/.
All twelve testbench runs pass on it, coverage is 99.8% of lines and 98.9%
of branches at the top, and the outline of section 7 is the one that the
limits can take. From here on an RTL change needs a reason from a report, a
review or a failing test, and its commit message gives that reason.
