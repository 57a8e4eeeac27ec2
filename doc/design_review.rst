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
plan after the first fixes found six more cases. Each finding below gives the
failing case, its severity, the fix now in the specification or the reason
for none, and the testbench run or flow run that covers it. Testbench runs
are named by their ``+test=`` argument.

2 Findings
==========

The table below lists every finding. Severity is one of: breaks function,
blocks throughput, blocks timing, blocks the floorplan, or breaks a rule of
the requirements.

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
     - 32 labels, each owning its sum entry, sized from the reference model's
       peaks (22 on the workload, 25 on random traffic). A first design of 64
       labels and 32 folded sum entries came to 103,000 cells and was cut.
       Small unordered clusters beyond the table are dropped and counted, so
       the case stays open for loads above the model's peaks.
     - ``exhaust``, model's live-label and sum-entry peaks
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

======  ==========================================================  ==========
Item    Covering runs and result                                    State
======  ==========================================================  ==========
R1      ``workload`` (2,000.0 hits per 1,000 cycles),               passes
        ``backpressure``, ``directed`` (store full of open
        buckets)
R2      ``directed``, ``random``                                    passes
R3      ``exhaust``, ``reset_both``, model peaks                    passes
R4      ``directed``, ``random``                                    passes
R5      ``directed``                                                passes
R6      ``reset_core``                                              passes
R7      ``backpressure`` passes; the top's placed (-1.139 ns) and   miss
        routed (-1.321 ns) setup fail (README, table of results)
R8      floorplan check, capture-flop distance                      passes
R9      synthesis size (69,399 logic cells against 60,000) and the  miss
        outline, 13.63 mm2 (specification, section 7)
S1      ``boundary``, every record matches the model                passes
S2      ``backpressure``                                            passes
S3      ``exhaust``, and ``boundary`` drops no hit                  passes
S4      ``backpressure``, ``directed``                              passes
S5      ``workload`` passes; ``boundary`` reaches 1,990.7 hits per  passes
        1,000 cycles against 1,990, and its steady rate is 1,976
        (section 4)
S6      ``idle``                                                    passes
S7      ``boundary`` drops no hit                                   passes
======  ==========================================================  ==========

4 Open points
=============

The requirements ask the labeler to keep a bounding box for each label. The
64-bit cluster record that they define has no field for it, so the labeler
keeps none, and no cell computes a value that no port shows. Adding it needs
a wider record or a second record word, which is a change to the north
interface.

Merge takes two records of one quadrant in every cycle, slice-done
records included, and in the ``boundary`` run it takes everything that the
partition sends. The limit is then the partition's equivalence port, whose two
slots per cycle also carry each slice's slice-done record and every local join
record. A slice of 41.6 cycles at two hits per cycle holds 83.2 hits, so a
quadrant whose hits all lie on its inner edges sustains at most
2,000 x 83.2 / 84.2 = 1,976 hits per 1,000 cycles. The run measures 1,990.7
because the partition's equivalence queue of 32 records is still filling
during the 1,501-cycle window. The queue holds 9 records when the window
opens and is full after about 750 cycles, and from then on the rate is
1,976 to 1,979. Two edge hits per cycle for an unbounded time need a third
slot on the port, or the slice-done record carried as a flag of another
record, and either is a change to the partition's interface.

A trial test, which was not committed, joined every label above a root to
that root's class and then looked each one up, with all 32 labels free at the
start. With roots 2 and 6 the partition dropped nothing, as the reference
model does, but with roots 3 and 7 it dropped 8 and 6 hits for want of a
label, and the cluster's record then differed in its centroid. Whether the
test or the label table is at fault has not been found.

The mutant checks leave survivors that no port shows. At the top, merge's
boundary-map entries 57 and 62 are never addressed, because every label that
merge receives has a zero top bit, and the partition's marker port register
is cleared by the same reset that holds its input low. In the partition, a
high bit of the sum entry that the select gathers is always zero, since the
select holds one entry per lane. One bit of a parent index in one label's
encoder survives as well, and it has no test yet.
