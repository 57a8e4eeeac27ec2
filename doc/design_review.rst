..
   ===========================================================================
   design_review.rst : faults found in the plan and their fixes
   ===========================================================================

=============================
Athyrium-CCT design review
=============================

1 Method
========

The plan was read against the requirements by reviewers who had no part in
it, working concrete cases through it step by step. A second reading of the
plan after the first fixes found six more cases. The revision at RTL freeze,
which set ``LANES`` to 1 and changed the boundary words and the record's
centroid, was read again against the requirements and its own budgets, and
gave items D1 to D5. The revision that ends every cluster at a flush or an
idle restart, bounds the partition's label use by its live classes and
passes the core-ready level through a second synchronizer was read from the
specification and interface alone, and gave items E1 to E10. Each was then
held against the RTL, and where the RTL already did what the reading asked,
the documents were corrected to say so. Each finding below gives the
failing case, its severity, the fix now in the specification or the reason
for none, and the testbench run or flow run that covers it. Testbench runs
are named by their ``+test=`` argument.

2 Findings
==========

The table below lists every finding. Severity is one of: breaks function,
changes a record field, blocks throughput, blocks timing, blocks the
floorplan, or breaks a rule of the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two hits per cycle put 333 hits in a 1.6 us bucket, against a fixed
       slot of 256, and the throughput figure counted accepted hits.
     - blocks throughput
     - 256 pages of 8 hits from a shared free list. The figure counts hits
       delivered to the lanes, and the workload fails on any drop.
     - ``workload``, ``backpressure`` (store full)
   * - R2
     - Pixel (5,5) at ticks 0 and 10 and (5,6) at tick 1 arriving last: one
       map entry per 16-tick slice lost the join.
     - breaks function
     - 4-tick labeling slices delivered in order, two-slice maps in the
       labeler and in merge.
     - ``directed`` (exact sequence), ``random`` (hits permuted in each
       bucket)
   * - R3
     - 128 to 192 live labels against 32 entries, and a full table that
       lowered ``lane_ready`` deadlocked behind the slice marker.
     - blocks throughput
     - Closure at the end of the next slice. Exhaustion drops and counts the
       hit. See also S3.
     - ``exhaust``, model's live-label peak
   * - R4
     - Both lanes join through one label in one cycle and one write is lost.
     - breaks function
     - Lanes ordered within a cycle, lane 1 sees lane 0's join and sums.
     - ``directed`` (exact sequence), ``random``
   * - R5
     - A late hit accepted after a flush, a timestamp wrap that drops every
       hit, a bucket gap that reused a stale slot, and a first hit that
       closed 2^27 buckets.
     - breaks function
     - Closed-through bucket, serial comparison, first hit sets the present,
       empty buckets skipped, slice numbers on the sideband.
     - ``directed`` (flush then late, flush as stream 1 moves the present
       bucket, wrap, gap, first hit after each reset)
   * - R6
     - Waveform words in the pass-through were lost during ``rst_core_n``.
     - breaks a rule of the requirements
     - Neither pass-through stage is reset.
     - ``reset_core`` (every word two cycles later)
   * - R7
     - Hit ready as a same-cycle function of the offered hit left 0.7 ns.
     - blocks timing
     - Registered ready with a two-entry skid buffer on each stream.
     - port budgets in the constraints, placed timing, ``backpressure``
   * - R8
     - Capture flops in the spine were 144 to 1,222 um from the 512x32
       macro's data-out pins.
     - blocks the floorplan
     - A capture row along every data-out edge, data registered again in the
       spine, port-1 address flops at the port-1 corner.
     - floorplan check (capture distance), half-cycle read paths at the slow
       corner
   * - R9
     - About 8,000 flops of label state could not fit a 640 um partition at
       60%, and the bands held APB and BIST logic.
     - blocks the floorplan
     - Partition sized from its flops (about 700 um), bands kept free of
       cells, APB and BIST control in the spine.
     - synthesis cell and area counts, floorplan check, global routing of
       the top
   * - S1
     - Q0 closes label 5 of a track that runs on in Q1, then reuses label 5
       for an unrelated cluster, which merge added to the old track.
     - breaks function
     - Merge keeps its own cluster identifiers and maps a quadrant's label to
       one only while that label is open. Partitions report local joins of
       labels they have reported.
     - ``boundary``
   * - S2
     - With ``cluster_ready`` low, partitions dropped hits once their tables
       filled, and a slice marker without a ready was lost, which stopped
       merge for good.
     - breaks function
     - ``slice_ready`` on every partition, markers sent only when all four
       can take them, and ``lane_ready`` falls instead of dropping while
       closed classes wait.
     - ``backpressure``
   * - S3
     - A straight track arriving out of order takes several labels, so 32
       entries overflow at the plan's own load, and doubling them breaks the
       die budget.
     - blocks throughput
     - 32 labels, each owning its sum entry. A join folds the absorbed
       roots' sums into the survivor, an absorbed label is freed once the
       label map can no longer name it, and a class whose newest slice holds
       only hits of tick 0 closes one marker early, so label use follows the
       live classes. The reference model counts labels the same way, and its
       peaks size the table (specification, section 3.4).
     - ``exhaust`` (a cluster over 24 slices, five unordered tracks in each
       of 24 slices, square events), model's live-label peaks
   * - S4
     - A full store with dispatch stalled closed every open bucket, so hits
       at most three buckets late were dropped as late.
     - breaks function
     - A full store closes an open bucket only when no closed bucket still
       holds pages, and otherwise hits wait at the ports.
     - ``backpressure`` (store full)
   * - S5
     - Two boundary hits per cycle need two equivalence records per cycle,
       against one port of 41-bit records.
     - blocks throughput
     - ``LANES`` slots of 16-bit records per cycle (label, position, tick,
       adjacent bit). Merge takes two records of one quadrant per cycle,
       whether or not they link, and the slice barrier goes with them
       without an issue slot of its own.
     - ``workload`` (hits on the inner edges), ``boundary``
   * - S6
     - After a pause of more than 2^26 buckets (107 s), the serial
       comparison called every new hit late for about 95 s.
     - breaks function
     - After ``IDLE_LIMIT`` cycles without a hit, the store drains and the
       next hit sets the present again.
     - ``idle`` (small ``IDLE_LIMIT``)

   * - S7
     - A burst of lone hits just before a closing marker: about seven groups
       of new labels still reached the union stage after ``lane_ready`` fell,
       against a reserve of four groups, so u_quad0 dropped three hits in the
       boundary run.
     - breaks function
     - The front register holds the groups behind a marker that is being
       closed while the free labels, less one for each hit on its way to the
       union stage, would not cover one more group. The count is exact, so
       the hold never engages on the workload, and no reserve is kept.
     - ``boundary`` (no hit dropped; u_quad0 holds its front for 274 cycles)
   * - D1
     - Bucket 11 holds no hits. After marker 43, hit B at (5,6) with
       timestamp 192 (slice 48, tick 0) arrived as a tick alone, was taken
       as slice 44 and linked through the previous-slice bank to hit A at
       (5,5) with timestamp 175, 17 ticks earlier. One record left instead
       of two.
     - breaks function
     - The lane word carries the hit's full timestamp, so the partition
       never infers a slice from the last marker.
     - ``directed`` (that pixel pair with the empty bucket between)
   * - D2
     - At one lane the partition is about 392,000 um2 after scan swap, and
       the revision's cuts leave about 340,000 um2, a 764 um partition and a
       die of about 7.5 mm2, against about 300,000 um2 (715 um) for 7 mm2.
     - blocks the floorplan
     - About 40,000 um2 more per partition from registers checked against
       their function, each cut given in um2 with a stated margin, and
       synthesis at one lane before the outline is fixed. Queues are sized
       from the model's peak occupancy, and each is filled to its depth in
       a test.
     - synthesis area at one lane with scan swap, floorplan check (die
       area), ``backpressure`` (every queue full)
   * - D3
     - A track on columns 0 to 9 with an ADC value of 20 per hit and 200 on
       column 9 has a charge-weighted centroid of 13 half pixels, while the
       box centre is 9.
     - changes a record field
     - None. The partition keeps the charge, count and bounding box of each
       label, as the requirements give its state, and the record's centroid
       is defined as the box centre in half pixels.
     - ``directed`` (cluster over all four quadrants at the corner, boxes
       from row 0 to row 31 and column 0 to column 31), model self-test
   * - D4
     - The quadrant block (1,465 um), two bands with their scan, clock and
       reset wires (2 x 133 um), the output-queue macros (397.5 um) with a
       collar strip on each long edge, and the die margins need about
       2,204 um of height against 2,160 um. The queue macros do not fit a
       250 um spine.
     - blocks the floorplan
     - The height is summed explicitly, part of the band wires cross the
       partitions on met5 between the straps, and the queue macros stay in
       the output corner.
     - global routing of the top without overflow, floorplan check (die
       area)
   * - D5
     - With one lane and a slice barrier, each slice lasts as long as its
       busiest quadrant's share. Clusters of 24 hits in random quadrants run
       at about 1,830 hits per 1,000 cycles, and a track split 60/40 across
       two quadrants at about 1,660.
     - blocks throughput
     - Each quadrant advances to its next slice on its own, with its
       markers in its own queue, and merge still waits for all four
       slice-done records of a marker.
     - ``workload`` (random quadrants with tracks across the boundaries,
       against 2,000), ``boundary`` (one quadrant, against
       1,000 x ``LANES``)
   * - E1
     - Merge was read to link a slice's records while the next slice's
       records rewrite the boundary map, to fold a class before a link to it
       and to move a reused label's join onto an old mapping.
     - breaks function
     - None needed: the boundary stage takes a record only with its link
       sequencer empty, the fold waits for every link and join of its slice,
       and the next slice's links and joins wait for the fold. Specification
       3.5 now states these rules.
     - every run; a scratch probe, not committed, checked 10,879 folds and
       86 end barriers over the twelve runs
   * - E2
     - The union was read to fold only the sum entry, so that a class whose
       absorbed root holds the only tick above 0 of the newest slice closes
       early and frees a label that the next slice still reaches.
     - breaks function
     - None needed: the survivor takes the last epoch and the late-tick flag
       of every joined root. Specification 3.4 now states it.
     - ``exhaust``, ``workload``, ``directed``, ``backpressure`` (each fails
       when the fold of the flag is taken out)
   * - E3
     - A local join of two labels mapped to one merge identifier was read to
       leave its open count one too high.
     - breaks function
     - None needed: the count falls by one. Specification 3.5 now gives the
       four cases of a local join.
     - ``random``, ``workload``, ``backpressure``
   * - E4
     - With ``IDLE_LIMIT`` at 1,000 and the north port held low, hits that
       wait at a full store let the idle count run out, and a restart
       splits clusters in mid-traffic.
     - breaks function
     - A hit offered at a port or held in a skid buffer starts the idle count
       again (specification 3.1, interface section 6).
     - ``idle`` and ``backpressure`` as regression; the case itself was run
       only in a scratch test, and no committed run holds it
   * - E5
     - A second flush written while the first's end is due was read to take
       a hit judged after its write into its bucket F.
     - breaks a rule
     - None needed for that case: intake judges no hit from the cycle after
       the write. A flush written in the cycle in which the previous one
       applies now also waits for that flush's end marker.
     - ``directed`` as regression; the apply-cycle case was run only in a
       scratch test
   * - E6
     - An end marker shown to a quadrant that held ``slice_ready`` low
       carried the slice number of a later bucket.
     - breaks a rule of the interface
     - The lane queue keeps the number of the quadrant's last slice marker
       for its end marker (interface section 5.2).
     - none in the testbench, which does not read the field; a scratch test
       showed it
   * - E7
     - A shortest core reset right after the acknowledge reaches the
       ``pclk`` synchronizer makes the core perform the access again once it
       leaves reset.
     - breaks function
     - None in this revision: a guard on the core side would hang without a
       retry on the APB side. The outcome is stated in specification 2.2
       and interface section 8.
     - none
   * - E8
     - A core reset held long after an access's handshake started holds
       ``apb_pready`` low for the whole reset, against the bounded wait of
       interface section 6.
     - breaks a rule of the interface
     - None in this revision, for the reason of E7. Interface sections 6 to
       8 and specification 2.2 now say so.
     - none
   * - E9
     - The edge counts of the ready path, the start of an access's wait,
       the ID read during a core reset and a write cut off by ``presetn``
       were stated wrongly or not at all.
     - document gap
     - Specification 2.2 and interface sections 6 to 8 give them as the
       bridge has them.
     - ``reset_cdc``, ``reset_core``, ``reset_apb``
   * - E10
     - Whether an end marker starts an epoch, the order of buckets after a
       restart and whether a flush with no present bucket sends an end
       marker were not stated.
     - document gap
     - Specifications 3.1, 3.3 and 3.4 state them.
     - ``idle``

======  ==========================================================  ==========
Item    Covering runs and result                                    State
======  ==========================================================  ==========
R1      ``workload`` reads 2,003.3 hits per 1,000 cycles over       passes
        12,300 cycles with the hit ports never waiting;
        ``backpressure`` and ``directed`` (store full of open
        buckets) pass
R2      ``directed``, ``random``                                    passes
R3      ``exhaust`` (with the label lookup for every root),         passes
        ``reset_both``, model peaks
R4      ``directed``, ``random``                                    passes
R5      ``directed``                                                passes
R6      ``reset_core``                                              passes
R7      ``backpressure`` passes; the routed top misses setup by     miss
        4.383 ns (README, table of results)
R8      floorplan check, capture-flop distance 44.0 um              passes
R9      synthesis size 37,656 cells against 40,000; the outline is  miss
        9.51 mm2 (layout of release 1.3)
S1      ``boundary``, every record matches the model                passes
S2      ``backpressure``, with every queue filled by a held north   passes
        port
S3      ``exhaust`` drops no hit of the long cluster, the           passes
        unordered tracks or the square events, and ``boundary``
        drops none
S4      ``backpressure``, ``directed``                              passes
S5      ``boundary`` reaches 992.7 hits per 1,000 cycles against    passes
        the port's 976.5 at one lane, and its steady rate is 976.4
        (section 4)
S6      ``idle``                                                    passes
S7      ``boundary`` drops no hit                                   passes
D1      ``directed``, two records for the pixel pair                passes
D2      synthesis at one lane, 410,411 um2 after scan swap against  miss
        about 300,000 (specification, section 7); the floorplan
        check's die area, 9.51 mm2
D3      ``directed`` (corner, rows 0 to 31, columns 0 to 31),       passes
        model self-test
D4      global routing of the top routes without overflow at 9.51   miss
        mm2; the height is summed in specification section 6 (runs
        ``cct_top_outline_1``, ``cct_top_route_5``)
D5      ``boundary`` reads 1,000.0 in one quadrant against 1,000    passes
        on 2x2 clusters, and ``workload`` 2,003.3 against 2,000;
        loads in one quadrant whose hits join several classes or
        lie on its inner edges miss 1,000 for other causes
        (specification section 5)
E1      every run, with merge's order rules in specification 3.5    passes
E2      ``exhaust``, ``workload``, ``directed``, ``backpressure``   passes
E3      ``random``, ``workload``, ``backpressure``                  passes
E4      a scratch test only; ``idle`` and ``backpressure`` pass     untested
E5      a scratch test only; ``directed`` passes                    untested
E6      a scratch test only                                         untested
E7      none                                                        open
E8      none                                                        open
E9      ``reset_cdc``, ``reset_core``, ``reset_apb``                passes
E10     ``idle``                                                    passes
======  ==========================================================  ==========

4 Open points
=============

The workload offers exactly two hits per cycle over all quadrants, and with
one lane per quadrant dispatch delivers each bucket in a burst once it
closes. Delivered hits per window then follow the window's phase against the
bursts: over a 4,301-cycle window the run read 1,990.7 hits per 1,000 cycles
while the hit ports waited in none of its cycles and no hit was dropped, and
the reference model gives 1,978 to 2,013 as the window's start moves. The
window is therefore 12,300 cycles of a 30,000-hit run, over which the run
reads 2,003.3.

At one lane the partition's equivalence port has one record slot per cycle,
which also carries each slice's slice-done record and every local join
record. A slice of 41.6 cycles then holds 41.6 hits, so a quadrant whose hits
all lie on its inner edges sustains at most 1,000 x 41.6 / 42.6 = 976.5 hits
per 1,000 cycles. The ``boundary`` run measures 992.7 because the
partition's equivalence queue is still filling during the 1,501-cycle
window, and a window of 2,500 cycles that opens 1,500 cycles later reads
976.4.

A trial test, which was not committed, joined every label above a root to
that root's class and then looked each one up, with all 32 labels free, and
saw the partition drop hits for want of a label with roots 3 and 7. The fault
lies in the test. A page's hits fill its banks from bank p mod 4 of page p,
and dispatch reads four of them at once and passes them on in bank order, so
the four hits of one store word can reach a partition rotated against the
order in which they were sent (hits 8 to 11 of the first root came as 9, 10,
11, 8). Parts of the band then
took labels of their own before they joined, and more than 32 classes were
live. The reference model takes hits in the order sent, so it saw no drops.
Sent without padding, the same stimulus drops one or two hits per root on the
one-lane RTL, and the model fed with the order observed at the lane drops the
same number for every root. The label lookup of the ``exhaust`` run gives
each of the quadrant's hits a store word of its own, shared with three hits
of other quadrants, and the RTL then completes every root without a drop, as
the model does. Note
that the model's label peaks are likewise taken in the order sent.

The mutant checks leave survivors that no port shows. In the partition,
bit 4 of the stored duration in the sum that gives the span from an earlier
hit is always zero, because such an entry holds hits of the map's two newest
slices only. At the top, the partition's marker port register is cleared by
the same reset that holds its input low, and the compare of the equivalence
output's queue count with ``LANES`` gates only slots that also need a
queued record, so at one lane it never reaches a port. Merge's boundary-map
entry 57, which no run addressed before, is now reached by the ``exhaust``
run, where quadrant 1's label 25 is mapped across a boundary and then used
again away from the edges.
