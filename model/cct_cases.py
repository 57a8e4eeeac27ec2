#!/usr/bin/env python3
# ============================================================================
# cct_cases.py : generator of the testbench case files
# ============================================================================

"""Writes one script per testbench run into tests/cases/.

A script is a list of 128-bit words for $readmemh. Bits 127:120 hold the
operation, 111:96 an address or flags, 95:64 a count or value, and 63:0 a hit
word or record. The model runs alongside every step, so each expected record
and counter is the model's. Seeds are fixed, so the files are reproducible.
"""

import argparse
import random
import sys
from pathlib import Path

import cct_model as model
from cct_model import make_hit, is_later, serial_difference, BUCKET_BITS

# ----------------------------------------------------------------------------
# Script operations
# ----------------------------------------------------------------------------

OP_END = 0x00
OP_HIT = 0x01
OP_RUN = 0x02
OP_JOIN = 0x03
OP_WAIT = 0x04
OP_WRITE = 0x10
OP_READ = 0x11
OP_READ_BACKGROUND = 0x12
OP_POLL = 0x13
OP_RECORD = 0x20
OP_CHECK = 0x21
OP_LOOSE_CHECK = 0x22
OP_CONSERVE = 0x23
OP_DISCARD = 0x24
OP_RESET_CORE = 0x30
OP_RESET_APB = 0x31
OP_RESET_BOTH = 0x32
OP_RESET_IN_ACCESS = 0x33
OP_ACCESS_IN_RESET = 0x34
OP_APB_RESET_SWEEP = 0x35
OP_CORE_RESET_SWEEP = 0x36
OP_BOTH_RESET_SWEEP = 0x37
OP_TEST_MODE_RESETS = 0x38
OP_RESET_IN_SETUP = 0x39
OP_READY = 0x40
OP_STALL = 0x41
OP_MEASURE = 0x50
OP_SNAPSHOT = 0x51
OP_COVER = 0x52
OP_MBIST = 0x60
OP_MBIST_FAULT = 0x61

READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2
READY_PATTERN = 3

STATUS_STORE_EMPTY = 1 << 2

# FREE_PAGES under 8: the store is full but for the pages kept ready
STORE_NEARLY_FULL = 0x1F8

READ_ERROR = 1 << 12
READ_ANY = 1 << 13
READ_AT_LEAST = 1 << 14
READ_AT_MOST = 1 << 15
RUN_BACKGROUND = 1
MEASURE_WORKLOAD = 0
MEASURE_BOUNDARY = 1
MEASURE_QUADRANT = 2
MEASURE_EDGE_CLUSTERS = 3
MEASURE_EDGE_PIXELS = 4
MEASURE_SQUARES = 5
MEASURE_SQUARE_CORNERS = 6
RESET_ACCESS_AFTER = 1
RESET_SEPARATE = 2

# Hits within this many places of each other may be handled in either order.
REORDER_WINDOW = 24

# Queues that the stall run must see full: the output queue (bit 0), and at
# every partition's ports merge's fragment (1) and equivalence (2) queues,
# the partition's boundary records waiting (3), and lane_ready (4) and
# slice_ready (5) held low
COVER_STALL = 0x01

# Cycles the stall run holds cluster_ready low once the hit ports wait
STALL_HOLD = 2000

# Steady windows of the throughput figures, in cycles. Each must give at
# least 4,096 cycles between its two counter snapshots. Dispatch delivers
# spread traffic a bucket at a time, so a delivered rate over 4,300 cycles
# read 1,978 to 2,013 in the model by the window's phase alone; the
# workload's window is three times as long.
WORKLOAD_WINDOW = 12300
QUADRANT_WINDOW = 4300
BOUNDARY_WINDOW = 1500

# Cycles after the first hit before dispatch runs at the full rate: four
# buckets of 166 cycles, the 63-cycle settling time and some margin
WARM_UP = 1000

# Hits of each inner-edge load of the boundary run
EDGE_HITS = 6600

# Rate loads of make rates, which are written to the build folder and not
# kept in tests/cases. Each puts every hit in one quadrant at 2 hits per
# cycle, so the hit ports wait and the quadrant's lane sets the rate. Its
# 19,200 hits are still being offered when the window of 5,142 cycles, from
# 2,500 cycles after the first hit, ends, since the lane takes at most one
# hit per cycle. Each kind runs on RATE_LOADS random loads.
RATE_HITS = 19200
RATE_WARM_UP = 2500
RATE_WINDOW = 5142
RATE_LOADS = 8

# clk_core period of the memory test that every macro must fail, in ps. The
# kit's SRAM model gives read data 3 ns after the falling edge, which misses
# the next rising edge at any period under 6 ns. The fail bits are read once
# the third March element, the first to expect 1, has read 256 words, with a
# few cycles for the pipeline.
MBIST_FAULT_PERIOD = 5000
MBIST_FAULT_CYCLES = 10 + 3 * 512 + 2 * 256

# Limit of every sweep of a reset through the cycles of an APB transfer. The
# testbench stops each sweep once the reset lands after the transfer.
SWEEP_LIMIT = 48

# Steps of the core reset just before the pclk edge that ends an APB setup
# phase: a write and a read at each of four lead times
SETUP_RESET_STEPS = 8

# Cycles that a check waits for the record of a cluster that a flush ends
FLUSH_RECORD_WAIT = 20000

# Cycles from the first hit to the start of the flush write, while the hit
# of bucket B + 8 still waits for the slot of bucket B, and to stream 1's
# first hit, after the write has completed and while that hit still waits
FLUSH_BEHIND_WAIT = 18
FLUSH_BEHIND_LATER = 60

# Cycles after the last hit of a phase by which a flush held back by a
# waiting hit has applied, so that the next flush is not taken as the same
FLUSH_BEHIND_SETTLE = 400

HITS_PER_TICK = 20.8

# Events of 24 hits on 3x3-pixel squares in one quadrant. This seed gives
# label drops on a labeler that keeps every label until its class closes.
SQUARE_QUADRANT = 1
SQUARE_SEED = 53
SQUARE_EVENTS = 120

# Share of the label and merge-identifier tables that an exact case may use
TABLE_MARGIN = 0.8



class CaseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Script writer
# ----------------------------------------------------------------------------

class Script:
    """Builds a script and runs the model on it step by step."""

    def __init__(self, name, summary):
        self.name = name
        self.summary = list(summary)
        self.words = []
        self.block = model.Block()
        self.phase = []
        self.pending_records = []
        self.all_records = []
        self.reset_records = []
        self.peaks = None
        self.background = False
        self.unmodeled = False

    def emit(self, operation, address=0, value=0, data=0):
        self.words.append(operation << 120 | (address & 0xFFFF) << 96 | (value & 0xFFFFFFFF) << 64 | data & ((1 << 64) - 1))

    # Hits and phases

    def hit(self, stream, cycle, word):
        self.phase.append((cycle, stream, len(self.phase), word))

    def hits_in_order(self, hits, streams=2, rate=2.0, start=0):
        """Place hits on the streams in the given order at rate hits per cycle."""
        for index, word in enumerate(hits):
            self.hit(index % streams, start + int(index / rate), word)

    def run(self, after=0, background=False, modeled=True):
        ordered = sorted(self.phase)
        for cycle, stream, _, word in ordered:
            self.emit(OP_HIT, stream, cycle, word)
        self.emit(OP_RUN, RUN_BACKGROUND if background else 0, after)
        if modeled:
            self.model_hits([word for _, _, _, word in ordered])
        else:
            self.unmodeled = True
        self.background = background
        self.phase = []

    def model_hits(self, words):
        """The model takes hits in intake order, for a phase that run() left unmodeled."""
        self.check_order(words)
        for word in words:
            self.block.hit(word)
        self.collect()

    def join(self, after=0):
        self.emit(OP_JOIN, 0, after)
        self.background = False

    def check_order(self, words):
        """Every late decision must hold whatever order nearby hits take."""
        valid = [word for word in words if not model.parity_of(word)]
        if not valid:
            return
        present = self.block.present
        closed = self.block.closed_through
        reference = present if present is not None else valid[0] >> 14 & ((1 << BUCKET_BITS) - 1)
        offsets = [serial_difference(word >> 14 & ((1 << BUCKET_BITS) - 1), reference, BUCKET_BITS) for word in valid]
        prefix = []
        highest = None
        for offset in offsets:
            highest = offset if highest is None else max(highest, offset)
            prefix.append(highest)
        count = len(offsets)
        first_few = min(offsets[:REORDER_WINDOW + 1])
        for index, offset in enumerate(offsets):
            latest = prefix[min(count - 1, index + REORDER_WINDOW)]
            if present is not None:
                closed_offset = serial_difference(closed, reference, BUCKET_BITS)
                high = max(closed_offset, latest - 4)
                earliest_known = prefix[index - REORDER_WINDOW - 1] if index > REORDER_WINDOW else None
                low = max(closed_offset, max(0, earliest_known if earliest_known is not None else 0) - 4)
                can_be_first = False
            else:
                high = latest - 4
                low = first_few - 4
                if index > REORDER_WINDOW:
                    low = max(low, prefix[index - REORDER_WINDOW - 1] - 4)
                can_be_first = index <= REORDER_WINDOW
            accepted = offset > high
            dropped = offset <= low and not can_be_first
            if not accepted and not dropped:
                raise CaseError(f"{self.name}: hit {index} of a phase, bucket offset {offset}, is late or not depending on order "
                                f"(closed-through between {low} and {high})")

    def collect(self):
        records = self.block.take_records()
        self.pending_records += records
        self.all_records += records
        self.reset_records += records

    # Register actions

    def write(self, address, value, error=False):
        self.emit(OP_WRITE, address | (READ_ERROR if error else 0), value)
        if not error:
            self.block.write_register(address, value)
            self.collect()

    def read(self, address, value=None, error=False, at_least=None, at_most=None):
        flags = READ_ERROR if error else 0
        if at_least is not None:
            flags |= READ_AT_LEAST
            value = at_least
        elif at_most is not None:
            flags |= READ_AT_MOST
            value = at_most
        elif value is None and not error:
            value = self.block.register(address)
        elif value is None:
            value = 0
        self.emit(OP_READ, address | flags, value)

    def read_any(self, address):
        self.emit(OP_READ, address | READ_ANY, 0)

    def flush(self):
        self.write(model.REG_CONTROL, 1)

    def wait(self, cycles):
        self.emit(OP_WAIT, 0, cycles)

    def poll(self, address, value, mask, timeout):
        """Reads a register until the masked bits equal value, for at most timeout cycles."""
        self.emit(OP_POLL, address, value, timeout << 32 | mask)

    def idle_restart(self, timeout=6000):
        """Waits out IDLE_LIMIT without hits, until the store has drained and reads empty."""
        limit = self.block.idle_limit
        if not limit or limit + 1000 > timeout:
            raise CaseError(f"{self.name}: IDLE_LIMIT {limit} does not leave the store time to drain in {timeout} cycles")
        self.poll(model.REG_STATUS, STATUS_STORE_EMPTY, STATUS_STORE_EMPTY, timeout)
        self.block.idle_restart()
        self.collect()

    # Records and counters

    def emit_record(self, record):
        self.emit(OP_RECORD, 0, 0, record)

    def check(self, timeout=4000):
        for record in self.pending_records:
            self.emit_record(record)
        self.emit(OP_CHECK, 0, timeout)
        self.pending_records = []

    def loose_check(self, first_time, last_time, timeout=4000):
        """Records that start inside the window are unchecked; all others must match."""
        for record in self.pending_records:
            start = record & 0x7FFFFFFF
            if not (is_later(start, first_time, 31) or start == first_time) or is_later(start, last_time, 31):
                self.emit_record(record)
        self.emit(OP_LOOSE_CHECK, 0, timeout, last_time << 32 | first_time)
        self.pending_records = []

    def conserve(self):
        """Hits in records plus label drops against hits accepted since the last core reset."""
        saturated = [record for record in self.reset_records if record >> 59 == model.RECORD_COUNT_MAX]
        if saturated:
            raise CaseError(f"{self.name}: {len(saturated)} records reach the count limit, so hits cannot be conserved")
        self.emit(OP_CONSERVE)

    def discard(self):
        self.emit(OP_DISCARD)
        self.pending_records = []

    def counters(self, label_drops=True, free_pages=True):
        """Every counter against the model. Without exact label drops, the cluster count is free too."""
        for address in (model.REG_HITS_ACCEPTED, model.REG_PARITY_DROPS, model.REG_LATE_DROPS,
                        model.REG_HITS_DISPATCHED, model.REG_MERGE_SPLITS):
            self.read(address)
        if label_drops:
            self.read(model.REG_LABEL_DROPS)
            self.read(model.REG_CLUSTERS_OUT)
        if free_pages:
            self.read(model.REG_FREE_PAGES)

    # Resets and special steps

    def reset_core(self, edges=4, access_after=False):
        self.emit(OP_RESET_CORE, RESET_ACCESS_AFTER if access_after else 0, edges)
        self.after_core_reset()

    def reset_apb(self, edges=4, access_after=False):
        self.emit(OP_RESET_APB, RESET_ACCESS_AFTER if access_after else 0, edges)

    def reset_both(self, edges=4, access_after=False, separate=False):
        flags = (RESET_ACCESS_AFTER if access_after else 0) | (RESET_SEPARATE if separate else 0)
        self.emit(OP_RESET_BOTH, flags, edges)
        self.after_core_reset()

    def after_core_reset(self):
        self.block.reset_core()
        self.pending_records = []
        self.reset_records = []
        self.unmodeled = False
        self.background = False

    def ready(self, mode):
        self.emit(OP_READY, 0, mode)

    # Ending

    def sweep(self, pixel=(31, 0)):
        """A lone hit in the bucket after the present, then a flush, so that every cluster closes."""
        present = self.block.present
        bucket = (present + 1) % (1 << BUCKET_BITS)
        self.hit(0, 0, make_hit(pixel[0], pixel[1], bucket << 4, 9))
        self.run()
        self.flush()

    def finish(self, exact_tables=True):
        """Ends the script. Every case keeps a margin below the merge identifiers, and exact cases below the labels."""
        if self.background:
            raise CaseError(f"{self.name}: a background phase was never joined")
        block = self.block
        if (exact_tables and max(block.peak_labels) > TABLE_MARGIN * model.LABEL_ENTRIES
                or block.peak_identifiers > TABLE_MARGIN * model.MERGE_IDENTIFIERS):
            raise CaseError(f"{self.name}: {peaks_line(block)} leaves too little margin")
        self.emit(OP_END)

    def write_file(self, folder, generator, regenerate="make cases"):
        lines = [f"// {self.name}.hex: generated by {generator}; do not edit.",
                 f"// Regenerate with {regenerate}; the seeds are fixed."]
        lines += [f"// {line}" for line in self.summary]
        lines += [f"{word:032x}" for word in self.words]
        (folder / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Traffic shapes
# ----------------------------------------------------------------------------

def global_pixel(quadrant, local_row, local_column):
    row = 31 - local_row if quadrant >> 1 else local_row
    column = 31 - local_column if quadrant & 1 else local_column
    return row, column


def block_clusters(generate, quadrant, cycles, base_tick, sizes, starts, blocks_used=None):
    """Compact clusters of 2x2 pixels at 2 hits per cycle in one quadrant.

    Blocks sit on a grid of pitch 3, so clusters at neighboring blocks never
    touch, and a block is reused only about ten ticks later.
    """
    positions = [(row, column) for row in starts for column in starts]
    hits = []
    time = 0.0
    index = 0
    total = 2 * cycles
    while len(hits) < total:
        size = generate.randint(*sizes)
        local_row, local_column = positions[index % len(positions)]
        tick = int(time)
        for _ in range(size):
            row, column = global_pixel(quadrant, local_row + generate.randint(0, 1), local_column + generate.randint(0, 1))
            stamp = base_tick + tick + generate.randint(0, 2)
            hits.append((stamp + generate.random(), make_hit(row, column, stamp, generate.randint(1, 255))))
        time += size / HITS_PER_TICK
        index += 1
    hits.sort()
    return [word for _, word in hits[:total]], index


def edge_clusters(generate, quadrant, cycles, base_tick, size):
    """Clusters of two neighboring pixels on the quadrant's inner edges."""
    edge = [(15, column) for column in range(0, 15)] + [(row, 15) for row in range(14, -1, -1)]
    positions = edge[::3]
    hits = []
    time = 0.0
    index = 0
    total = 2 * cycles
    while len(hits) < total:
        local_row, local_column = positions[index % len(positions)]
        following = edge[edge.index((local_row, local_column)) + 1]
        tick = int(time)
        for number in range(size):
            pixel = (local_row, local_column) if number % 2 else following
            row, column = global_pixel(quadrant, *pixel)
            stamp = base_tick + tick + generate.randint(0, 2)
            hits.append((stamp + generate.random(), make_hit(row, column, stamp, generate.randint(1, 255))))
        time += size / HITS_PER_TICK
        index += 1
    hits.sort()
    return [word for _, word in hits[:total]]


def edge_events(generate, quadrant, hits_wanted, base_tick, width):
    """Events of 24 hits on width neighbouring pixels of the quadrant's inner edges, timestamps t to t + 2."""
    edge = [(15, column) for column in range(15)] + [(row, 15) for row in range(15, -1, -1)]
    hits = []
    time = 0.0
    while len(hits) < hits_wanted:
        first = generate.randrange(len(edge) - width + 1)
        pixels = edge[first:first + width]
        tick = base_tick + int(time)
        for number in range(24):
            pixel = global_pixel(quadrant, *pixels[number % width])
            stamp = tick + generate.randint(0, 2)
            hits.append((stamp + generate.random(), make_hit(*pixel, stamp, generate.randint(1, 255))))
        time += 24 / HITS_PER_TICK
    hits.sort()
    return [word for _, word in hits[:hits_wanted]]


def square_clusters(generate, quadrant, hits_wanted, base_tick, corners_first=False):
    """Events of 24 hits on random pixels of 3x3-pixel squares away from the inner edges, timestamps t to t + 2.

    With corners_first, each event's first five hits lie on the square's four
    corners and then its centre, all at tick t and ahead of its other hits of
    tick t, so that the centre joins the classes that the corners began.
    """
    # A square's local rows and columns lie in 0 to 14, so no hit is on
    # local row 15 or column 15 and no boundary record is sent.
    lead = ((0, 0), (0, 2), (2, 0), (2, 2), (1, 1)) if corners_first else ()
    hits = []
    time = 0.0
    while len(hits) < hits_wanted:
        local_row, local_column = generate.randint(0, 12), generate.randint(0, 12)
        tick = base_tick + int(time)
        for number in range(24):
            if number < len(lead):
                row, column = lead[number]
                stamp = tick
                key = stamp + 0.01 * number
            else:
                row, column = generate.randint(0, 2), generate.randint(0, 2)
                stamp = tick + generate.randint(0, 2)
                key = stamp + (0.1 + 0.9 * generate.random() if lead else generate.random())
            pixel = global_pixel(quadrant, local_row + row, local_column + column)
            hits.append((key, make_hit(*pixel, stamp, generate.randint(1, 255))))
        time += 24 / HITS_PER_TICK
    hits.sort()
    return [word for _, word in hits[:hits_wanted]]


def spread_clusters(generate, cycles, base_tick, sizes, track_share):
    """Compact clusters in random quadrants and short tracks across the inner edges, at 2 hits per cycle.

    Blocks of 2x2 pixels sit on a grid of pitch 3 in local rows and columns 1
    to 11 of each quadrant. Tracks lie in the band of rows or columns 12 to
    19 around a boundary, so they meet blocks only at their ends, and each
    crosses the boundary with an uneven share on either side.
    """
    starts = (1, 4, 7, 10)
    positions = [(row, column) for row in starts for column in starts]
    next_position = [generate.randrange(len(positions)) for _ in range(4)]
    hits = []
    time = 0.0
    clusters = tracks = 0
    total = 2 * cycles
    while len(hits) < total:
        tick = int(time)
        cluster = []
        if generate.random() < track_share:
            length = generate.randint(5, 8)
            first = generate.randint(max(12, 18 - length), min(14, 20 - length))
            across = generate.randint(0, 31)
            shape = generate.random()
            stamp = base_tick + tick
            for step in range(length):
                along = first + step
                if shape < 0.4:
                    pixel = (across, along)
                elif shape < 0.8:
                    pixel = (along, across)
                else:
                    pixel = (along, along if shape < 0.9 else 31 - along)
                for _ in range(generate.randint(1, 2)):
                    cluster.append((pixel, stamp + generate.randint(0, 1)))
                stamp += generate.randint(0, 1)
            tracks += 1
        else:
            quadrant = generate.randrange(4)
            local_row, local_column = positions[next_position[quadrant] % len(positions)]
            next_position[quadrant] += 1
            for _ in range(generate.randint(*sizes)):
                pixel = global_pixel(quadrant, local_row + generate.randint(0, 1), local_column + generate.randint(0, 1))
                cluster.append((pixel, base_tick + tick + generate.randint(0, 2)))
            clusters += 1
        for (row, column), stamp in cluster:
            hits.append((stamp + generate.random(), make_hit(row, column, stamp, generate.randint(1, 255))))
        time += len(cluster) / HITS_PER_TICK
    hits.sort()
    return [word for _, word in hits[:total]], clusters, tracks


def edge_pairs():
    """Pairs of neighboring pixels on each quadrant's inner edges that no other quadrant's pair touches."""
    edge = [(15, column) for column in range(15)] + [(row, 15) for row in range(14, -1, -1)]
    pairs = {quadrant: [] for quadrant in range(4)}
    for quadrant, phase in ((0, 0), (1, 3), (2, 3), (3, 0)):
        for index in range(phase, len(edge) - 1, 6):
            pairs[quadrant].append((global_pixel(quadrant, *edge[index]), global_pixel(quadrant, *edge[index + 1])))
    kept = {}
    for quadrant in range(4):
        others = [pixel for other in range(4) if other != quadrant for pair in pairs[other] for pixel in pair]
        kept[quadrant] = [pair for pair in pairs[quadrant]
                          if all(max(abs(pixel[0] - row), abs(pixel[1] - column)) > 1
                                 for pixel in pair for row, column in others)]
    return kept


def edge_traffic(generate, cycles, base_tick, edge_share, sizes):
    """Clusters at 2 hits per cycle in random quadrants, a share of them on inner-edge pixel pairs.

    No cluster crosses a boundary, so merge identifiers stay free, and every
    edge hit still sends a boundary record.
    """
    pairs = edge_pairs()
    starts = (1, 4, 7, 10)
    positions = [(row, column) for row in starts for column in starts]
    hits = []
    time = 0.0
    total = 2 * cycles
    while len(hits) < total:
        quadrant = generate.randrange(4)
        size = generate.randint(*sizes)
        tick = base_tick + int(time)
        if generate.random() < edge_share:
            pixels = generate.choice(pairs[quadrant])
        else:
            local_row, local_column = generate.choice(positions)
            pixels = [global_pixel(quadrant, local_row + row, local_column + column) for row in (0, 1) for column in (0, 1)]
        for _ in range(size):
            row, column = generate.choice(pixels)
            stamp = tick + generate.randint(0, 2)
            hits.append((stamp + generate.random(), make_hit(row, column, stamp, generate.randint(1, 255))))
        time += size / HITS_PER_TICK
    hits.sort()
    return [word for _, word in hits[:total]]


def corner_stalls(generate, quadrant, first_tick, repetitions):
    """Joins of three reported labels at the quadrant's inner corner, each followed by tick probes.

    The hit at the corner absorbs two reported labels, so its lane sends two
    join records and the labeler's pipeline stops for a cycle behind it. Two
    hits on one pixel at ticks 3 and 0 follow, then two hits on two pixels at
    ticks 3 and 0. In the next slice a hit at tick 0 on each pixel that had a
    hit at tick 0 links only where the map kept that pixel's newest tick. The
    store decides which group stands behind the stop, so the number of hits
    ahead of the corner hit varies from one repetition to the next.
    """
    corner = [(15, 13), (15, 15), (13, 15)]
    center = (14, 14)
    grid = [(row, column) for row in range(0, 12, 2) for column in range(0, 12, 2)]
    words = []
    for repetition in range(repetitions):
        tick = first_tick + 8 * repetition
        pixels = generate.sample(grid, 9)
        single, first, second, pair, last = pixels[:5]
        fillers = pixels[5:5 + repetition % 4]
        this_slice = [make_hit(*global_pixel(quadrant, *pixel), tick + 1, generate.randint(1, 255)) for pixel in corner]
        generate.shuffle(this_slice)
        this_slice += [make_hit(*global_pixel(quadrant, *pixel), tick + 2, generate.randint(1, 255)) for pixel in fillers]
        this_slice.append(make_hit(*global_pixel(quadrant, *center), tick + 2, generate.randint(1, 255)))
        for pixel, offset in ((pair, 3), (pair, 0), (first, 3), (second, 0), (last, 1)):
            this_slice.append(make_hit(*global_pixel(quadrant, *pixel), tick + offset, generate.randint(1, 255)))
        next_slice = [make_hit(*global_pixel(quadrant, *pixel), tick + 4, generate.randint(1, 255))
                      for pixel in (second, pair, single)]
        words += this_slice + next_slice
    return words


def delay_some(generate, words, share, bucket_hits, window=REORDER_WINDOW):
    """Move a share of the hits later in the order by up to three buckets' worth of hits.

    A moved hit never arrives four buckets behind any hit that may be handled
    before it, so it is accepted in any order.
    """
    count = len(words)
    buckets = [word >> 14 & ((1 << BUCKET_BITS) - 1) for word in words]
    keys = [float(index) for index in range(count)]
    chosen = generate.sample(range(count // 20, count - 4 * bucket_hits), int(share * count))
    lateness = {1: 0, 2: 0, 3: 0}
    for index in chosen:
        for attempt in range(6):
            shift = generate.randint(bucket_hits // 2, 3 * bucket_hits) >> attempt
            target = min(count - 1, index + shift + window)
            newest = max(buckets[index:target + 1], key=lambda bucket: serial_difference(bucket, buckets[index], BUCKET_BITS))
            behind = serial_difference(newest, buckets[index], BUCKET_BITS)
            if behind <= 3:
                keys[index] = index + shift + 0.5
                seen = max(buckets[index:index + shift + 1], key=lambda bucket: serial_difference(bucket, buckets[index], BUCKET_BITS))
                late = serial_difference(seen, buckets[index], BUCKET_BITS)
                if late:
                    lateness[min(3, late)] += 1
                break
    order = sorted(range(count), key=lambda index: keys[index])
    return [words[index] for index in order], lateness


def random_clusters(generate, cycles, base_tick, rate, boundary_share=0.3, corner_share=0.1, sizes=(1, 14)):
    """Clusters of random shape over the whole tile, some across boundaries and the corner."""
    hits = []
    time = 0.0
    total = int(rate * cycles)
    while len(hits) < total:
        choice = generate.random()
        if choice < corner_share:
            row, column = generate.randint(14, 17), generate.randint(14, 17)
        elif choice < corner_share + boundary_share:
            if generate.random() < 0.5:
                row, column = generate.randint(14, 17), generate.randint(0, 31)
            else:
                row, column = generate.randint(0, 31), generate.randint(14, 17)
        else:
            row, column = generate.randint(0, 31), generate.randint(0, 31)
        size = generate.randint(*sizes)
        stamp = base_tick + int(time)
        cluster = [(row, column, stamp)]
        for _ in range(size - 1):
            row, column, stamp = generate.choice(cluster)
            row = min(31, max(0, row + generate.randint(-1, 1)))
            column = min(31, max(0, column + generate.randint(-1, 1)))
            stamp += generate.randint(0, 2)
            cluster.append((row, column, stamp))
        for row, column, stamp in cluster:
            hits.append((stamp, generate.random(), make_hit(row, column, stamp, generate.randint(0, 255))))
        time += size / (rate * 10.4)
    hits.sort()
    return [word for _, _, word in hits[:total]]


def permute_buckets(generate, words):
    """Shuffle the hits inside each bucket, keeping buckets in order."""
    buckets = {}
    order = []
    for word in words:
        bucket = word >> 14 & ((1 << BUCKET_BITS) - 1)
        if bucket not in buckets:
            buckets[bucket] = []
            order.append(bucket)
        buckets[bucket].append(word)
    result = []
    for bucket in order:
        generate.shuffle(buckets[bucket])
        result += buckets[bucket]
    return result


def peaks_line(block):
    labels = " ".join(str(value) for value in block.peak_labels)
    return (f"model peaks per quadrant 0 to 3: labels {labels}; largest cluster {block.largest_cluster} hits; "
            f"merge identifiers {block.peak_identifiers}, pages {block.peak_pages}")


def queue_lines(words):
    """The model's quadrant-queue estimate for the throughput window."""
    peaks, _ = model.quadrant_queues(words, 1, len(words))
    lines = [f"model quadrant queues at one lane, unbounded: peak entries {' '.join(str(peak) for peak in peaks)}"]
    rates = []
    for depth in (16, 32, 64):
        _, leave = model.quadrant_queues(words, 1, depth)
        window = [model.steady_rate(leave, first, WORKLOAD_WINDOW) for first in range(WARM_UP, WARM_UP + 400)]
        rates.append(f"{depth} entries {sum(window) / len(window):.1f} ({min(window):.1f} to {max(window):.1f})")
    lines.append("model hits per 1,000 cycles over windows starting 0 to 400 cycles after the warm-up: " + ", ".join(rates))
    return lines


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    generate = random.Random(1001)
    cycles = 15000
    base_tick = 0x0123_4560
    words, clusters, tracks = spread_clusters(generate, cycles, base_tick, (9, 12), 0.25)
    words, lateness = delay_some(generate, words, 0.015, 333)
    crossing = sum(1 for word in words if (word & 0x1F) in (15, 16) or (word >> 5 & 0x1F) in (15, 16))
    script = Script("workload", [
        f"{len(words)} hits at 2 per cycle over all quadrants, timestamps at 10 MHz against 104 MHz: {clusters} clusters",
        f"of 9 to 12 hits on 2x2 pixels within 3 ticks in random quadrants, and {tracks} tracks of 5 to 8 pixels",
        f"across a quadrant boundary or the corner; {crossing} hits on the inner edges.",
        f"Hits moved late: {lateness[1]} one bucket, {lateness[2]} two buckets, {lateness[3]} three buckets.",
    ])
    script.hits_in_order(words)
    script.run(background=True)
    script.wait(WARM_UP)
    script.emit(OP_MEASURE, MEASURE_WORKLOAD, WORKLOAD_WINDOW)
    script.join()
    script.sweep()
    script.check()
    script.counters()
    script.finish()
    script.summary.append(peaks_line(script.block))
    script.summary += queue_lines(words)
    return script


def quadrant_rate(script, generate):
    """Every hit in quadrant 3 at 2 per cycle, with the quadrant's lane rate measured."""
    # The hit ports wait once the store is full and the quadrant's lane sets
    # the rate. No hit is moved late, because with the store full one stream
    # can run ahead of the other by more than the reordering window.
    quadrant = 3
    cycles = 5200
    base_tick = 0x0133_4560
    words, clusters = block_clusters(generate, quadrant, cycles, base_tick, (9, 12), (2, 5, 8, 11, 14))
    edge = sum(1 for word in words if (word & 0x1F) == 16 or (word >> 5 & 0x1F) == 16)
    script.summary.append(f"Quadrant {quadrant} alone: {len(words)} hits offered at 2 per cycle, {clusters} clusters of 9 to 12 "
                          f"hits on 2x2 pixels, {edge} hits on the inner edges.")
    script.hits_in_order(words)
    script.run(background=True)
    script.wait(WARM_UP)
    script.emit(OP_MEASURE, MEASURE_QUADRANT, QUADRANT_WINDOW)
    script.join()
    script.sweep(pixel=global_pixel(quadrant, 0, 0))
    script.check(timeout=8000)

def case_mbist():
    generate = random.Random(1002)
    script = Script("mbist", [
        "Memory test from a core reset, then again at a clk_core period of 5 ns, under the macros' read",
        "access, until every macro has failed. Then a core reset and traffic over all quadrants.",
    ])
    script.emit(OP_MBIST, 0, 12000)
    script.emit(OP_MBIST_FAULT, 0, MBIST_FAULT_CYCLES, MBIST_FAULT_PERIOD)
    script.reset_core()
    words = random_clusters(generate, 300, 0x0200_0000, 1.0)
    script.hits_in_order(words, rate=1.0)
    script.run()
    script.sweep()
    script.check()
    script.counters()
    script.finish()
    return script


def case_random():
    generate = random.Random(1003)
    words = random_clusters(generate, 3000, 0x3000_0000, 1.3)
    words = permute_buckets(generate, words)
    words, lateness = delay_some(generate, words, 0.02, 216)
    script = Script("random", [
        f"{len(words)} hits over all quadrants at 1.3 per cycle, clusters of 1 to 14 hits, some across the",
        "boundaries and the corner, hits shuffled inside each bucket.",
        f"Hits moved late: {lateness[1]} one bucket, {lateness[2]} two buckets, {lateness[3]} three buckets.",
    ])
    for index, word in enumerate(words):
        script.hit(generate.randint(0, 1), int(index / 1.3), word)
    script.run()
    script.sweep()
    script.check()
    script.counters()
    script.finish()
    script.summary.append(peaks_line(script.block))
    return script


def case_directed():
    script = Script("directed", [
        "Directed cases: first hit after reset, parity, R2, R4, one pixel and tick, saturation, zero",
        "charge, a long track, flush then late, a flush that applies as stream 1 moves the present",
        "bucket far ahead, a gap of many buckets, the timestamp wrap, and a core reset followed by a hit",
        "that the old present would have called late. Clusters over the quadrant corner, boxes from row 0",
        "to row 31 and from column 0 to column 31, and an empty bucket between two buckets with hits on",
        "one pixel pair. Then map rows written on one pixel, and written while a join holds the pipeline,",
        "must keep their other pixels, and a root absorbed while the group ahead updates its entry must",
        "keep that update's span. Last, a flush must send the clusters of the last walked slice, a flush",
        "written while a hit waits for its ring slot must close no bucket opened after the write, and one",
        "written while a hit of a bucket before F waits must apply only once that hit is written.",
    ])
    bucket = (1 << BUCKET_BITS) - 12000

    def at(bucket_number, tick=0):
        return ((bucket_number % (1 << BUCKET_BITS)) << 4) + tick

    def single(words, after=0):
        for index, word in enumerate(words):
            script.hit(0, index, word)
        script.run(after)

    # First hit sets the present; three buckets older is accepted, four is late
    single([make_hit(3, 3, at(bucket, 5), 40)])
    single([make_hit(3, 4, at(bucket - 3, 5), 41), make_hit(3, 5, at(bucket - 4, 5), 42)])

    # Parity error, and reserved bits that parity covers
    single([make_hit(7, 7, at(bucket, 6), 43, bad_parity=True), make_hit(7, 8, at(bucket, 6), 44, reserved=0x2A5A)])
    script.check()

    # R2: pixel (5,5) at ticks 0 and 10, (5,6) at tick 1 arriving last
    bucket += 20
    single([make_hit(5, 5, at(bucket, 0), 60), make_hit(5, 5, at(bucket, 10), 61), make_hit(5, 6, at(bucket, 1), 62)])

    # R4: both lanes join through one label, with 0 to 3 hits ahead to vary the lane pairing
    for fillers in range(4):
        bucket += 2
        words = [make_hit(5, column, at(bucket, 4), 30 + column) for column in (3, 5, 7)]
        words += [make_hit(12, 12 - number, at(bucket, 4), 20) for number in range(fillers)]
        words += [make_hit(5, 4, at(bucket, 5), 70), make_hit(5, 6, at(bucket, 5), 71)]
        single(words)
    bucket += 2
    for column in (3, 5, 7):
        script.hit(0, column, make_hit(5, column, at(bucket, 4), 90))
    script.hit(0, 10, make_hit(5, 4, at(bucket, 5), 91))
    script.hit(1, 10, make_hit(5, 6, at(bucket, 5), 92))
    script.run()

    # Two hits on one pixel and tick
    bucket += 2
    script.hit(0, 0, make_hit(9, 20, at(bucket, 6), 100))
    script.hit(1, 0, make_hit(9, 20, at(bucket, 6), 101))
    script.hit(0, 1, make_hit(9, 21, at(bucket, 6), 102))
    script.run()

    # Clusters over the quadrant corner: one in all four quadrants, then two
    # that touch the corner only diagonally
    bucket += 2
    corner = [(14, 15), (15, 14), (15, 15), (15, 16), (16, 15), (16, 16), (17, 16), (16, 17), (13, 15)]
    single([make_hit(row, column, at(bucket, index % 3), 20 + 7 * index) for index, (row, column) in enumerate(corner)])
    single([make_hit(15, 16, at(bucket, 8), 21), make_hit(16, 15, at(bucket, 9), 22),
            make_hit(15, 15, at(bucket, 14), 23), make_hit(16, 16, at(bucket, 14), 24)])

    # Boxes from row 0 to row 31 in the east half, and from column 0 to
    # column 31 in the north half
    bucket += 2
    single([make_hit(row, 20 + row // 3 % 2, at(bucket, row // 8), 30 + row) for row in range(32)])
    single([make_hit(25 + column // 5 % 2, column, at(bucket, 8 + column // 8), 40 + column) for column in range(32)])

    # Saturating count and charge, a zero charge, a track longer than 31 ticks
    bucket += 2
    single([make_hit(20, 8, at(bucket, number % 4), 200) for number in range(40)])
    single([make_hit(22, 2, at(bucket, 9), 0), make_hit(23, 2, at(bucket, 10), 0)])
    single([make_hit(25, 25 + number % 2, at(bucket, 2 * number), 17) for number in range(23)])
    script.check()

    # A store full of open buckets closes the oldest, and no hit is late
    generate = random.Random(1013)
    bucket += 6
    words = []
    for quadrant in (0, 3):
        words += block_clusters(generate, quadrant, 650, at(bucket), (9, 12), (2, 5, 8, 11, 14))[0]
    words.sort(key=lambda word: serial_difference(word >> 10 & 0x7FFFFFFF, at(bucket), 31))
    script.hits_in_order(words)
    script.run()
    script.check()
    bucket += 8

    # Flush, then hits of the present and an older bucket are late
    bucket += 6
    single([make_hit(11, 27, at(bucket, 3), 55), make_hit(11, 28, at(bucket, 4), 56)])
    script.flush()
    single([make_hit(11, 29, at(bucket, 5), 57), make_hit(11, 29, at(bucket - 1, 5), 58)])
    single([make_hit(11, 29, at(bucket + 1, 5), 59)])
    script.write(model.REG_CONTROL, 0)
    script.check()

    # Flush held back by a stream 1 hit that waits for the slot of a bucket
    # still in the store. It applies as the next stream 1 hit, ten buckets
    # past the present one, reaches the intake. Closed-through must end four
    # buckets behind that hit and not at the old present, so a hit between
    # the two is late.
    base = bucket + 3
    single([make_hit(11, 20, at(base, 2), 63), make_hit(11, 21, at(base, 3), 64)])
    single([make_hit(11, 24, at(base + 4, 2), 65)])
    script.hit(1, 0, make_hit(11, 27, at(base + 8, 2), 66))
    script.run(background=True)
    script.flush()
    script.hit(1, 0, make_hit(11, 30, at(base + 18, 2), 67))
    script.run(after=200)
    single([make_hit(14, 20, at(base + 11, 2), 68)])
    script.check()
    bucket = base + 18

    # A gap of many buckets, then a bucket that reuses the slot of one still in the store
    bucket += 5000
    single([make_hit(2, 18, at(bucket, 1), 80), make_hit(2, 19, at(bucket, 2), 81)])
    single([make_hit(2, 18, at(bucket + 8, 1), 82), make_hit(2, 19, at(bucket + 8, 2), 83)])
    single([make_hit(2, 18, at(bucket + 16, 1), 84)])
    script.check()

    # Timestamp wrap: traffic across the end of the 31-bit range
    generate = random.Random(1004)
    start_tick = (1 << 31) - 40
    words = random_clusters(generate, 400, start_tick, 1.0, sizes=(2, 8))
    words.append(make_hit(16, 16, (1 << 31) - 2, 120))
    words.append(make_hit(16, 16, (1 << 31) - 1, 121))
    words.append(make_hit(16, 16, 0, 122))
    words.append(make_hit(16, 16, 1, 123))
    words.sort(key=lambda word: serial_difference(word >> 10 & 0x7FFFFFFF, start_tick, 31))
    script.hits_in_order(words, rate=1.0)
    script.run()
    script.check()

    # Core reset, then a first hit far before the old present
    script.sweep()
    script.check()
    script.counters()
    script.reset_core()
    old_bucket = (1 << BUCKET_BITS) - 50000
    single([make_hit(14, 1, at(old_bucket, 2), 66), make_hit(14, 2, at(old_bucket - 3, 2), 67)])
    script.sweep()
    script.check()
    script.counters()
    map_row_writes(script, single, at, old_bucket + 2)
    stall_at_marker(script, single, at, old_bucket + 16)
    map_row_sweep(script, single, at, old_bucket + 120)
    empty_bucket_between(script, single)
    map_row_keeps_words(script, single, at)
    map_row_held_write(script, single, at)
    fold_while_updated(script, single, at)
    flush_ends_last_slice(script, single)
    flush_behind_waiting_hit(script)
    flush_behind_earlier_hit(script)
    script.finish()
    return script


def flush_ends_last_slice(script, single):
    """A flush must send the clusters of the last slice that dispatch walks."""
    # (6,6) lies in slice 0 of bucket B and the pair on (20,9) and (20,10) in
    # slice 3, the last one walked. No later bucket is walked, so only the
    # flush's end of every cluster sends the pair's record (start 16B + 12,
    # row 40/2, column 19/2, count 2). The pair is sent at tick 0 of that
    # slice, and again in a later bucket at tick 3, where its class stays
    # open past the slice's own marker.
    script.reset_core()
    for bucket, tick, timeout in ((30_000, 12, FLUSH_RECORD_WAIT), (30_010, 15, 4000)):
        single([make_hit(6, 6, bucket << 4 | 1, 21), make_hit(20, 9, bucket << 4 | tick, 22),
                make_hit(20, 10, bucket << 4 | tick, 23)])
        script.flush()
        script.check(timeout=timeout)
        script.counters()


def flush_behind_waiting_hit(script):
    """A flush written while a hit waits for its ring slot closes the buckets up to P at the write."""
    # Stream 0 sends one hit in each of buckets B to B + 11. The hit of
    # B + 8 waits at its port for the slot of bucket B, which dispatch has
    # not yet read, and the flush is written meanwhile, so it closes the
    # buckets up to B + 8. Stream 1 then sends eight hits of a bucket that
    # opened after the write, which are all kept as one cluster. In the first
    # pass they are in bucket B + 40 and come while the hit of B + 8 still
    # waits. Stream 0 then stops at that hit, since hits behind it in its
    # skid buffer would be judged after the first hit of B + 40, which
    # closes their buckets. The waiting hit itself is judged again and is
    # dropped as late, as specification 3.1 states. In the second pass the
    # eight hits are in bucket B + 11, so every hit of stream 0 is kept.
    for later_bucket, while_waiting in ((40, False), (11, True)):
        script.reset_core()
        bucket = 100_345
        count = 12 if while_waiting else 9
        first = [make_hit(2 * (number % 8), 2 * (number // 8) + 20, (bucket + number) << 4 | 5, 30 + number)
                 for number in range(count)]
        square = ((26, 3), (27, 3), (26, 4), (27, 4)) * 2
        later = [make_hit(row, column, (bucket + later_bucket) << 4 | 2, 50 + index)
                 for index, (row, column) in enumerate(square)]
        for number, word in enumerate(first):
            script.hit(0, number, word)
        if while_waiting:
            for number, word in enumerate(later):
                script.hit(1, FLUSH_BEHIND_LATER + number, word)
        script.run(background=True, modeled=False)
        script.wait(FLUSH_BEHIND_WAIT)
        script.emit(OP_WRITE, model.REG_CONTROL, 1)
        script.join()
        if while_waiting:
            # Stream 0 alone carries these hits, so intake handles them in
            # the order sent, and the flush comes after the hit of B + 8.
            for number, word in enumerate(first):
                if number == 9:
                    script.block.flush()
                script.model_hits([word])
            script.model_hits(later)
        else:
            for number, word in enumerate(later):
                script.hit(1, number, word)
            script.run(modeled=False)
            for word in first[:8]:
                script.model_hits([word])
            script.block.flush()
            script.model_hits(later)
            script.model_hits(first[8:])
        script.read(model.REG_LATE_DROPS)
        script.sweep()
        script.check()
        script.counters()


def fold_while_updated(script, single, at):
    """A root absorbed while the group ahead updates its entry must fold with that update."""
    # In quadrant 1, (5,7) and (5,5) at tick 2 take labels 0 and 1, and
    # (4,5) at tick 3 joins label 1. Right behind it on lane 0, (5,6) at
    # tick 0 joins both, so label 1 is absorbed into label 0 and its entry
    # is folded in the cycle that the update of (4,5) writes it. The class
    # spans ticks 0 to 3, and the odd span from the fold's hit to the
    # update's is what the record's duration must keep. Hits ahead of the
    # four vary where the store word starts.
    bucket = (script.block.present + 2) % (1 << BUCKET_BITS)
    for leading in range(4):
        hits = [((12, 2 * number), 1, 20) for number in range(leading)]
        hits += [((5, 7), 2, 96), ((5, 5), 2, 97), ((4, 5), 3, 98), ((5, 6), 0, 99)]
        single(in_lane_order(1, hits, at, bucket))
        bucket += 2
    script.sweep()
    script.check()


def flush_behind_earlier_hit(script):
    """A flush must wait for a hit that waits at its port with a bucket before F."""
    # Stream 0 sends one hit in each of buckets B and B + 2 to B + 8, and
    # the hit of B + 8 waits for the slot of bucket B. Stream 1 then sends a
    # hit of B + 9 into the free slot of B + 1, so the flush written
    # meanwhile takes F = B + 9 with the hit of B + 8 still waiting. The
    # flush must apply only once that hit is written, and no hit is late.
    script.reset_core()
    bucket = 100_409
    first = [make_hit(2 * (number % 8), 2 * (number // 8) + 20, (bucket + offset) << 4 | 5, 30 + number)
             for number, offset in enumerate((0, 2, 3, 4, 5, 6, 7, 8))]
    later = make_hit(26, 3, (bucket + 9) << 4 | 2, 50)
    for number, word in enumerate(first):
        script.hit(0, number, word)
    script.hit(1, 12, later)
    script.run(background=True, modeled=False)
    script.wait(FLUSH_BEHIND_WAIT)
    script.emit(OP_WRITE, model.REG_CONTROL, 1)
    script.join(after=FLUSH_BEHIND_SETTLE)
    for word in first + [later]:
        script.model_hits([word])
    script.block.flush()
    script.collect()
    script.read(model.REG_LATE_DROPS)
    script.sweep()
    script.check()
    script.counters()


def full_table_slices(script):
    """Slices of lone hits that take 30 to 32 labels each, one slice behind another."""
    # Every hit of quadrant 1 is at tick 0, so each class closes at the
    # marker that ends its slice, and the next slice finds every label free
    # only once that closure has run. The front holds the next slice's hits
    # until then, counting the labels that hits ahead of it will take, and
    # none may be dropped.
    script.reset_core()
    bucket = 0x0E3_0000
    pixels = [(row, column) for row in range(0, 16, 2) for column in range(0, 16, 2)]
    words = []
    for part, size in enumerate((32, 31, 32, 30, 32, 32, 31, 32)):
        timestamp = (bucket << 4) + 4 * part
        words += [make_hit(*global_pixel(1, row, column), timestamp, 30 + part) for row, column in pixels[:size]]
    script.hits_in_order(words, rate=2.0)
    script.run()
    script.sweep()
    script.check()
    script.counters()


def in_lane_order(quadrant, hits, at, bucket):
    """Hits of one quadrant, each in a store word with one hit of each other quadrant."""
    # Dispatch reads a store word of four hits at a time and may rotate it,
    # so the quadrant's hits reach its lane in the order given only when no
    # two of them share a word.
    fillers = [global_pixel(other, 8, 8) for other in range(4) if other != quadrant]
    words = []
    for (row, column), tick, adc in hits:
        words.append(make_hit(*global_pixel(quadrant, row, column), at(bucket, tick), adc))
        words += [make_hit(*pixel, at(bucket, tick), 65) for pixel in fillers]
    return words


def map_row_keeps_words(script, single, at):
    """A write on one pixel of a map row must leave the row's other words alone."""
    # In quadrant 0, (11,13) takes label 0 at tick 3 of slice 0 (map bank 0),
    # then (11,2) on the same row takes label 1. Eight hits on (2,8) put the
    # next slice's (12,14) well behind both writes. It links to (11,13)
    # through the previous slice's tick and must join label 0's cluster, not
    # label 1's.
    bucket = (script.block.present + 2) % (1 << BUCKET_BITS)
    hits = [((11, 13), 3, 80), ((11, 2), 0, 81)] + [((2, 8), 0, 82)] * 8 + [((12, 14), 4, 83)]
    single(in_lane_order(0, hits, at, bucket))
    script.sweep()
    script.check()


def map_row_held_write(script, single, at):
    """A map row clocked while its write waits on a join must keep its other pixels' valid bits."""
    # A lone hit leaves label 0 in the word of (14,7) in map bank 1. In a
    # later bucket, (2,2) takes label 0 in slice 0. In slice 1, whose first
    # hit clears bank 1, (14,7) joins (13,6) and the reported labels of
    # (15,6) and (15,8), so the pipeline holds it for a cycle with its row's
    # clock open. Sixteen hits on (4,4) keep the lane busy, so that a hit
    # next to (14,7) stands in the front register when the held write goes
    # in. These hits must join the cluster of (14,7) alone, and never read
    # the old word of (14,7) as valid, which would join the cluster of (2,2).
    bucket = (script.block.present + 2) % (1 << BUCKET_BITS)
    single(in_lane_order(0, [((14, 7), 5, 84)], at, bucket))
    script.sweep()
    script.check()
    bucket = (script.block.present + 2) % (1 << BUCKET_BITS)
    words = in_lane_order(0, [((2, 2), 0, 85)], at, bucket)
    words += [make_hit(4, 4, at(bucket, 0), 86)] * 16
    words += in_lane_order(0, [(pixel, 5, 87) for pixel in ((13, 6), (15, 8), (15, 6))] + [((14, 7), 6, 88)], at, bucket)
    words += [make_hit(row, column, at(bucket, 6), 89) for row, column in ((13, 7), (13, 8), (14, 8), (14, 6), (15, 7))] * 2
    single(words)
    script.sweep()
    script.check()
    script.counters()


def empty_bucket_between(script, single):
    """Hits on a pixel pair in buckets 10 and 12 with bucket 11 empty must stay apart."""
    # Hit B (slice 48, tick 0) follows marker 43. Taken as slice 44, it
    # would link through the previous slice's bank to hit A, 17 ticks away.
    script.reset_core()
    single([make_hit(5, 5, 175, 52), make_hit(5, 6, 192, 53)])
    script.sweep()
    script.check()
    script.counters()


def map_row_writes(script, single, at, bucket):
    """Lane 0 writes row 5 while lane 1 writes row 10, and a later hit reads row 10."""
    # (10,3) must keep its own label when row 10 is clocked for (10,8), so
    # that (10,4) joins it and not the cluster at (5,3). Dispatch reads four
    # banks at a time, so zero to three hits ahead of the pair vary the lane
    # pairing. The hits sit in slice 1, map bank 1.
    for leading in range(4):
        far = [make_hit(row, column, at(bucket, 5), 12) for row in (0, 2, 4) for column in (12, 14)]
        words = [make_hit(10, 3, at(bucket, 5), 60)] + far[:3]
        words += [make_hit(13, 13, at(bucket, 5), 61)] * leading
        words += [make_hit(5, 3, at(bucket, 5), 62), make_hit(10, 8, at(bucket, 5), 63)]
        words += far + [make_hit(10, 4, at(bucket, 6), 64)]
        single(words)
        bucket += 2
    script.sweep()
    script.check()


def map_row_sweep(script, single, at, bucket):
    """As map_row_writes, for every column of row 10 in bank 1."""
    # Row 10 is full, and for each column in turn lane 0 writes (5,c) while
    # lane 1 writes (10,15), or (10,0) in the second half, which no tested
    # column shares. Each pair is sent in both orders within one page, and
    # hits of other quadrants fill each four, so that one order puts (5,c)
    # on lane 0 whatever bank the page starts at. Hits on row 11 then read
    # every tested column, and must not join the cluster of row 5.
    for tested, spare in ((range(0, 8), 15), (range(8, 16), 0)):
        others = [make_hit(*global_pixel(quadrant, 3, 3), at(bucket, 5), 14) for quadrant in (1, 2, 3)]
        words = [make_hit(10, column, at(bucket, 5), 65) for column in range(16)]
        for column in tested:
            first = make_hit(5, column, at(bucket, 5), 66)
            second = make_hit(10, spare, at(bucket, 5), 67)
            words += [first, second] + others[:2] + [second, first] + others[1:]
        words += [make_hit(11, column, at(bucket, 6), 68) for column in tested]
        single(words)
        bucket += 2
    script.sweep()
    script.check()


def stall_at_marker(script, single, at, bucket):
    """A hit that joins three reported clusters holds the pipeline near a marker."""
    # The two join records take two cycles, and the cluster runs on at
    # (14,14) through the next three slices, so it must not close at any of
    # their markers. Up to
    # five hits behind the join place the marker's group right behind it;
    # ten to seventeen bring the marker's group while the held groups still
    # pass the intake's skid buffer. Dispatch reads four banks at a time, so
    # hits ahead of the join vary the lane pairing.
    shapes = [(leading, trailing) for leading in range(4) for trailing in range(6)]
    shapes += [(leading, trailing) for leading in range(2) for trailing in range(10, 18)]
    for leading, trailing in shapes:
        words = [make_hit(15, 13, at(bucket, 1), 70), make_hit(13, 15, at(bucket, 1), 71),
                 make_hit(15, 15, at(bucket, 1), 72)]
        words += [make_hit(2 * number, 0, at(bucket, 1), 73) for number in range(leading)]
        words += [make_hit(14, 14, at(bucket, 3), 74)]
        words += [make_hit(2 * (number % 6), 4 + 2 * (number // 6), at(bucket, 2), 75) for number in range(trailing)]
        words += [make_hit(14, 14, at(bucket, tick), 76) for tick in (4, 7, 8, 11, 12)]
        single(words)
        bucket += 2
    script.sweep()
    script.check()
    script.counters()


def case_reset_core():
    generate = random.Random(1005)
    script = Script("reset_core", [
        "Core reset alone at its minimum length in mid-traffic, with the pass-through checked every",
        "cycle. A hit and an APB write are offered in the first cycle after the reset ends. The traffic",
        "after it is checked exactly. Then a core reset in each cycle of an APB read, and an APB read",
        "during a long core reset. Last, a core reset while quadrant 0 sends boundary records, which",
        "must leave none of them for merge.",
    ])
    words = random_clusters(generate, 1100, 0x0500_0000, 1.6)
    script.hits_in_order(words)
    script.run(background=True, modeled=False)
    script.wait(WARM_UP)
    script.reset_core(edges=4, access_after=True)
    script.discard()
    words = random_clusters(generate, 700, 0x0100_0000, 1.6)
    script.hits_in_order(words)
    script.run()
    script.sweep()
    script.check()
    script.counters()
    script.emit(OP_RESET_IN_ACCESS, 0, SWEEP_LIMIT)
    script.after_core_reset()
    script.emit(OP_ACCESS_IN_RESET, 0, 60)
    script.after_core_reset()
    words = random_clusters(generate, 400, 0x0080_0000, 1.6)
    script.hits_in_order(words)
    script.run()
    script.sweep()
    script.check()
    script.counters()
    stale_map_after_reset(script)
    equivalence_port_reset(script)
    script.finish()
    return script


def stale_map_after_reset(script):
    """A map entry left from before a core reset must not link the first slice after it."""
    # The map's valid bits have no reset. Slice 0 (ticks 0 to 3) matches the
    # reset value of the bank tag, so only the tag's valid bit keeps the
    # first hit from reading the old entry at (5,5).
    bucket = (script.block.present + 1) % (1 << BUCKET_BITS)
    script.hit(0, 0, make_hit(5, 5, bucket << 4 | 1, 35))
    script.run()
    script.sweep()
    script.check()
    script.reset_core()
    script.hit(0, 0, make_hit(10, 10, 0, 36))
    script.hit(0, 6, make_hit(5, 6, 2, 37))
    script.run()
    script.sweep()
    script.check()
    script.counters()


# Cycles from the end of the flush to the core reset. Quadrant 0 sends its
# stream of boundary records from about 70 to 185 cycles after the flush, so
# the reset falls in the middle of it.
EQUIVALENCE_BURST_WAIT = 125


def equivalence_port_reset(script):
    """A core reset while quadrant 0 sends boundary records must leave no record at its port."""
    # With every label free, 120 hits on (15,0) give quadrant 0 a stream of
    # boundary records of label 0 at position 0, one a cycle, and the core
    # reset falls in it. After the reset, (2,2) takes label 0 of quadrant 0,
    # and (16,0) of quadrant 2 sits across the boundary from (15,0) in the
    # same slice. A record of the stream left at the partition's port would
    # reach merge after the reset and join the two.
    bucket = (script.block.present + 2) % (1 << BUCKET_BITS)
    words = [make_hit(15, 0, bucket << 4 | number % 4, 45) for number in range(120)]
    script.hits_in_order(words)
    script.run(modeled=False)
    script.flush()
    script.wait(EQUIVALENCE_BURST_WAIT)
    script.reset_core()
    script.discard()
    bucket = 0x0000_0100
    script.hit(0, 0, make_hit(2, 2, bucket << 4 | 1, 46))
    script.hit(0, 1, make_hit(16, 0, bucket << 4 | 1, 47))
    script.run()
    script.sweep()
    script.check()
    script.counters()


def case_reset_apb():
    generate = random.Random(1006)
    script = Script("reset_apb", [
        "APB reset alone at its minimum length in each pclk cycle of a transfer in turn, while traffic",
        "runs in the core; an access follows in the first pclk cycle after each reset. Every record of",
        "the traffic is checked, since an APB reset leaves the core running. Then both resets are held",
        "in test mode, and a core register must still read back.",
    ])
    words = random_clusters(generate, 1500, 0x0600_0000, 1.6)
    script.hits_in_order(words)
    script.run(background=True)
    script.emit(OP_APB_RESET_SWEEP, 0, SWEEP_LIMIT // 4)
    script.join()
    script.emit(OP_TEST_MODE_RESETS, 0, 4, script.block.register(model.REG_IDLE_LIMIT))
    script.sweep()
    script.check()
    script.counters()
    script.finish()
    return script


def case_reset_both():
    generate = random.Random(1007)
    script = Script("reset_both", [
        "Both resets together in mid-traffic, each released after its own minimum length, then both",
        "held for the APB minimum during an APB transfer. Each is followed by a hit and an APB write in",
        "the first cycle after the resets end. Then both resets in each clk_core cycle of an APB read",
        "in turn, and traffic after them that is checked exactly.",
    ])
    words = random_clusters(generate, 1100, 0x0700_0000, 1.6)
    script.hits_in_order(words)
    script.run(background=True, modeled=False)
    script.wait(WARM_UP)
    script.reset_both(edges=4, access_after=True, separate=True)
    script.discard()
    words = random_clusters(generate, 600, 0x0010_0000, 1.6)
    script.hits_in_order(words)
    script.run(background=True, modeled=False)
    script.wait(300)
    script.emit(OP_READ_BACKGROUND, model.REG_HITS_ACCEPTED)
    script.reset_both(edges=4, access_after=True)
    script.discard()
    script.emit(OP_BOTH_RESET_SWEEP, 0, SWEEP_LIMIT)
    script.after_core_reset()
    words = random_clusters(generate, 500, 0x0011_0000, 1.6)
    script.hits_in_order(words)
    script.run()
    script.sweep()
    script.check()
    script.counters()
    script.finish()
    return script


def case_reset_cdc():
    script = Script("reset_cdc", [
        "Core reset at its minimum length in each clk_core cycle of an APB transfer in turn; each",
        "transfer must complete, and a hit is offered in the first cycle after each reset. Then a core",
        "reset 0.5 to 4 ns before the pclk edge that ends the setup phase of a write and of a read; each",
        "completes once the core leaves reset, the write takes effect and the read gives the reset value.",
    ])
    word = make_hit(17, 3, 0x0000_4440, 77)
    script.emit(OP_CORE_RESET_SWEEP, 0, SWEEP_LIMIT, word)
    # Every step resets the core and takes the same hit, so the step count
    # that the testbench reaches does not change what follows.
    script.after_core_reset()
    script.block.hit(word)
    script.sweep()
    script.check()
    script.counters()
    script.emit(OP_RESET_IN_SETUP, 0, SETUP_RESET_STEPS)
    script.after_core_reset()
    script.hit(0, 0, make_hit(17, 4, 0x0000_5550, 78))
    script.run()
    script.sweep()
    script.check()
    script.counters()
    script.finish()
    return script


def case_backpressure():
    generate = random.Random(1009)
    script = Script("backpressure", [
        "cluster_ready toggling under traffic at 2 hits per cycle, then held low until the output queue",
        "and the store fill and the hit ports wait, with late hits that must not be dropped; then",
        "released. Then cluster_ready held low under edge traffic in all quadrants until every queue",
        "between the hit ports and the north port is full, and released. No hit, marker or record may",
        "be lost.",
    ])
    script.ready(READY_RANDOM)
    words = random_clusters(generate, 900, 0x0900_0000, 2.0, sizes=(2, 10))
    words = permute_buckets(generate, words)
    words, first_late = delay_some(generate, words, 0.02, 333)
    script.hits_in_order(words)
    script.run()
    script.sweep()
    script.check()
    script.ready(READY_LOW)
    words = random_clusters(generate, 2200, 0x0900_8000, 2.0, sizes=(2, 4), boundary_share=0.2)
    words, second_late = delay_some(generate, words, 0.02, 333)
    script.summary.append(f"Late hits: {sum(first_late.values())} while toggling, {sum(second_late.values())} while held low "
                          f"({second_late[3]} three buckets late).")
    script.hits_in_order(words)
    script.run(background=True)
    script.emit(OP_STALL, 0, 50)
    script.poll(model.REG_FREE_PAGES, 0, STORE_NEARLY_FULL, 6000)
    script.ready(READY_PATTERN)
    script.join()
    script.ready(READY_HIGH)
    script.sweep()
    script.check(timeout=8000)
    queue_stall(script, random.Random(1015))
    script.counters()
    script.finish()
    script.summary.append(peaks_line(script.block))
    return script


def queue_stall(script, generate):
    """cluster_ready held low under edge traffic in all quadrants until every queue is full."""
    # Two thirds of the clusters sit on inner-edge pixel pairs, so that the
    # output queue, merge's fragment and equivalence queues, each partition's
    # closure jobs, equivalence queue and skid buffer, the quadrant queues and
    # the store fill and the hit ports wait. The bench sees the output queue
    # full and draining; the rest shows only as waiting hit ports.
    script.ready(READY_LOW)
    words = edge_traffic(generate, 4000, 0x0E00_0000, 0.65, (2, 5))
    script.hits_in_order(words)
    script.run(background=True)
    script.emit(OP_STALL, 0, 200)
    script.wait(STALL_HOLD)
    script.ready(READY_HIGH)
    script.wait(400)
    script.emit(OP_COVER, 0, COVER_STALL)
    script.join()
    script.sweep()
    script.check(timeout=8000)


def case_exhaust():
    generate = random.Random(1010)
    script = Script("exhaust", [
        "A burst of unordered three-hit clusters in quadrant 1 over two slices needs more labels than",
        "the table holds. LABEL_DROPS must count, records that start in the burst are checked only for",
        "conservation of hits, and clusters before and after must be exact. Clusters stay below the",
        "record's count limit of 31, so that every hit can be counted through the records. Last, every",
        "label above each root from 0 to 31 is joined to the root's class and looked up, with all 32",
        "labels free, and no hit may be dropped. Then label 25 of quadrant 1 is mapped by merge across",
        "a boundary, and used again away from the edges once its fragment is folded. Last, loads whose",
        "classes live long or take many labels, with no hit dropped: one cluster over 24 slices that takes",
        "two new labels in each, 24 slices of five unordered tracks at tick 0, eight slices of 30 to 32",
        "lone hits at tick 0 one behind another, and events of 24 hits on 3x3-pixel squares at random",
        "places in one quadrant at the full rate.",
    ])
    words = random_clusters(generate, 500, 0x0A00_0000, 1.0, boundary_share=0.15, corner_share=0.0, sizes=(1, 6))
    script.hits_in_order(words, rate=1.0)
    script.run()
    burst_bucket = (script.block.present + 4) % (1 << BUCKET_BITS)
    first_time = burst_bucket << 4
    burst = []
    for part, tick in ((0, 0), (1, 3)):
        ends = []
        middles = []
        for local_row in range(0, 14, 2):
            for local_column in (0, 4, 8, 12):
                for offset in (0, 2):
                    ends.append(make_hit(*global_pixel(1, local_row, local_column + offset), first_time + 4 * part + tick, 50))
                middles.append(make_hit(*global_pixel(1, local_row, local_column + 1), first_time + 4 * part + tick, 51))
        generate.shuffle(ends)
        generate.shuffle(middles)
        burst += ends + middles
    last_time = first_time + 7
    script.hits_in_order(burst, rate=2.0)
    script.run()
    words = random_clusters(generate, 500, first_time + 64, 1.0, boundary_share=0.15, corner_share=0.0, sizes=(1, 6))
    script.hits_in_order(words, rate=1.0)
    script.run()
    script.sweep()
    script.loose_check(first_time, last_time)
    script.conserve()
    script.read(model.REG_LABEL_DROPS, at_least=1)
    script.counters(label_drops=False)
    burst_drops = script.block.counters["label"]
    table_overflows(script)
    overflow_drops = script.block.counters["label"] - burst_drops
    root_lookups(script)
    # The burst's drops differ from the abstract labeler's, so the counters
    # and the label table start again from a core reset.
    script.reset_core()
    label_lookups(script)
    merge_mapping_release(script)
    long_cluster(script)
    unordered_tracks(script)
    full_table_slices(script)
    square_events(script, random.Random(SQUARE_SEED))
    script.finish(exact_tables=False)
    script.summary.append(f"The burst has {len(burst)} hits in 56 clusters; the abstract labeler drops "
                          f"{burst_drops} of them.")
    script.summary.append(f"Then four bursts of 37 to 39 lone hits, in slices 0 to 3 of four buckets, drop "
                          f"{overflow_drops} hits for labels.")
    return script


def long_cluster(script):
    """One cluster over 24 slices, each slice taking two new labels that its third hit absorbs."""
    # In each slice of quadrant 1, (4,4) and (4,6) at tick 3 find no earlier
    # neighbour and take new labels, and (4,5) at tick 0, sent last, joins
    # both and the previous slice's class. The hits go three cycles apart.
    script.reset_core()
    first_slice = 0x0E0_0000 << 2
    number = 0
    for part in range(24):
        for column, tick in ((4, 3), (6, 3), (5, 0)):
            timestamp = (first_slice + part) << 2 | tick
            script.hit(0, 3 * number, make_hit(*global_pixel(1, 4, column), timestamp, 1))
            number += 1
    script.run()
    script.sweep()
    script.check()
    script.counters()


def unordered_tracks(script):
    """Five tracks of eight pixels in each of 24 slices, every hit at tick 0, pixels sent out of order."""
    # The tracks lie on local rows 0, 3, 6, 9 and 12 of quadrant 2, on
    # columns 0 to 7 in even slices and 8 to 15 in odd ones. Pixels 1, 3, 5
    # and 7 of each track take new labels, which 2, 4, 6 and 8 join, so a
    # slice needs 20 labels. No tick exceeds 0, so no track links to the next
    # slice. One hit a cycle over both streams gives 40 hits a slice.
    script.reset_core()
    first_slice = 0x0E1_0000 << 2
    words = []
    for part in range(24):
        columns = range(8 * (part % 2), 8 * (part % 2) + 8)
        for row in (0, 3, 6, 9, 12):
            for pixel in (1, 3, 5, 7, 2, 4, 6, 8):
                words.append(make_hit(*global_pixel(2, row, columns[pixel - 1]), (first_slice + part) << 2, 40 + pixel))
    script.hits_in_order(words, rate=1.0)
    script.run()
    script.sweep()
    script.check()
    script.counters()


def square_events(script, generate):
    """Events of 24 hits on 3x3-pixel squares at random places in one quadrant, at 2 hits per cycle."""
    # Squares overlap often, so clusters grow long and take many labels.
    # Events follow each other at 20.8 hits per tick. The quadrant's lane
    # sets the rate, and the hit ports wait once the store is full.
    script.reset_core()
    base_tick = 0x0E2_0000 << 4
    hits = []
    time = 0.0
    for _ in range(SQUARE_EVENTS):
        local_row, local_column = generate.randint(0, 13), generate.randint(0, 13)
        tick = base_tick + int(time)
        for _ in range(24):
            pixel = global_pixel(SQUARE_QUADRANT, local_row + generate.randint(0, 2), local_column + generate.randint(0, 2))
            stamp = tick + generate.randint(0, 2)
            hits.append((stamp + generate.random(), make_hit(*pixel, stamp, generate.randint(1, 255))))
        time += 24 / HITS_PER_TICK
    hits.sort()
    script.hits_in_order([word for _, word in hits])
    script.run()
    script.sweep()
    script.check()
    script.counters()


def table_overflows(script):
    """Lone hits past the 32 labels in one slice of each of four buckets, slices 0 to 3 in turn."""
    # Each burst finds every label free and drops 5 to 7 hits, so the
    # slice-done count of every closure job slot has bit 2 set, and the odd
    # and even counts end on either lane. Conservation reads them.
    first_bucket = (script.block.present + 8) % (1 << BUCKET_BITS)
    first_time = first_bucket << 4
    pixels = [(row, column) for row in range(0, 14, 2) for column in range(0, 12, 2)]
    words = []
    for part, size in enumerate((37, 38, 37, 39)):
        tick = first_time + 16 * part + 4 * part + 1
        words += [make_hit(*global_pixel(1, row, column), tick, 40 + part) for row, column in pixels[:size]]
    last_time = first_time + 16 * 3 + 4 * 3 + 3
    script.hits_in_order(words, rate=2.0)
    script.run()
    script.sweep()
    script.loose_check(first_time, last_time)
    script.conserve()
    script.counters(label_drops=False)


def root_lookups(script):
    """Hits that join the class of label 12 to each of labels 13 to 31, all through lane 0."""
    # Twelve lone hits take labels 0 to 11 and a band of 2x2 blocks takes 12.
    # Lone hits then take 13 to 31, and each is joined to the band by a hit
    # next to both (rows 9 and 6), or next to an already joined hit (row 11).
    # Dispatch reads four banks at a time, so each joining hit shares its
    # four with three lone hits of other quadrants and reaches quadrant 2 on
    # its own, which puts it on lane 0. The class passes the record's count
    # limit, so no conservation follows in this case.
    bucket = (script.block.present + 8) % (1 << BUCKET_BITS)
    tick = bucket << 4 | 1
    columns = range(0, 14, 2)
    pixels = [(0, column) for column in range(0, 16, 2)] + [(2, column) for column in range(0, 8, 2)]
    for column in columns:
        pixels += [(7, column), (7, column + 1), (8, column), (8, column + 1)]
    pixels += [(10, column) for column in columns] + [(5, column) for column in columns]
    pixels += [(12, column) for column in range(0, 10, 2)]
    words = [make_hit(*global_pixel(2, row, column), tick, 90) for row, column in pixels]
    others = [make_hit(*global_pixel(quadrant, row, column), tick, 91)
              for row in range(0, 16, 2) for column in range(0, 16, 2) for quadrant in (0, 1, 3)]
    words.append(others.pop())
    joins = [(9, column) for column in columns] + [(6, column) for column in columns]
    joins += [(11, column) for column in range(0, 10, 2)]
    for row, column in joins:
        words += [make_hit(*global_pixel(2, row, column), tick + 1, 92)] + [others.pop() for _ in range(3)]
    for index, word in enumerate(words):
        script.hit(0, index, word)
    script.run()
    script.sweep()
    script.check()


def label_lookups(script):
    """Every label above a root joined to the root's class and looked up, for each root 0 to 31."""
    # All 32 labels are free at the start of each root's step in quadrant 2.
    # Lone hits take the labels below the root, a band on local row 7 takes
    # the root, and lone hits on the rows beside it take the rest. A hit
    # between the band and each lone hit joins it, directly or through the
    # lone hit nearer the band, and a second hit on each lone pixel looks its
    # label up. Each quadrant hit shares a four-hit store word with three hits
    # of the other quadrants, so the hits reach the lane in the order sent.
    # The 32 labels suffice, so no hit may be dropped.
    quadrant = 2
    band = [(7, column) for column in range(15)]
    slots = []
    for rows in ((5, 9), (3, 11), (1, 13)):
        slots += [(row, column) for row in rows for column in range(0, 16, 2)]
    toward_band = {1: 2, 3: 4, 5: 6, 9: 8, 11: 10, 13: 12}
    fillers = [global_pixel(other, 8, 8) for other in range(4) if other != quadrant]
    bucket = 0x0D0_0000

    for root in range(32):
        above = slots[:31 - root]
        below = slots[len(slots) - root:]
        sequence = [(pixel, 0, 60) for pixel in below]
        sequence += [(pixel, 0, 61) for pixel in band]
        sequence += [(pixel, 1, 62) for pixel in above]
        sequence += [((toward_band[row], column), 2, 63) for row, column in above]
        sequence += [(pixel, 3, 64) for pixel in above]
        words = []
        for (row, column), tick, adc in sequence:
            words.append(make_hit(*global_pixel(quadrant, row, column), bucket << 4 | tick, adc))
            words += [make_hit(*pixel, bucket << 4 | tick, 65) for pixel in fillers]
        for index, word in enumerate(words):
            script.hit(0, index, word)
        script.run()
        script.flush()
        script.check()
        script.read(model.REG_LABEL_DROPS)
        bucket += 2
    script.sweep()
    script.check()


def merge_mapping_release(script):
    """Merge's mapping of quadrant 1's label 25 must go once its fragment is folded."""
    # Lone hits take labels 0 to 24 of quadrant 1, and the next hit, on
    # local column 15, takes label 25 and links across the boundary to a
    # hit of quadrant 0, so that merge maps both to one identifier. In a
    # later bucket label 25 goes to a hit away from the edges, whose
    # fragment must leave as its own record.
    lone = [(row, column) for row in range(0, 14, 2) for column in range(0, 14, 2)][:25]
    bucket = (script.block.present + 2) % (1 << BUCKET_BITS)

    def at(bucket_number, tick=0):
        return ((bucket_number % (1 << BUCKET_BITS)) << 4) + tick

    for last, partner in (((5, 15), (5, 15)), ((14, 14), None)):
        hits = [(pixel, 1, 93) for pixel in lone] + [(last, 1, 94)]
        words = in_lane_order(1, hits, at, bucket)
        if partner:
            words.append(make_hit(*global_pixel(0, *partner), at(bucket, 1), 95))
        for index, word in enumerate(words):
            script.hit(0, index, word)
        script.run()
        script.flush()
        script.check()
        script.read(model.REG_LABEL_DROPS)
        bucket += 2
    script.sweep()
    script.check()


def case_boundary():
    generate = random.Random(1011)
    script = Script("boundary", [
        "Every hit in quadrant 3 at 2 per cycle, with the quadrant's rate measured. Then a track that",
        "leaves quadrant 0 for quadrant 1 and runs on there while quadrant 0 closes its part",
        "and labels many new clusters; likewise from quadrant 0 into quadrant 2. Then two boundary hits",
        "per cycle on the inner edges of quadrant 2 at full rate, with the throughput measured. Last,",
        "joins at the inner corner of quadrant 3 that stop its pipeline for a cycle, each followed by",
        "hits whose map ticks decide links into the next slice. Then every hit on the inner edges of",
        "quadrant 2 in events of 24 hits with timestamps t to t + 2, on three neighbouring edge pixels",
        "and then on one pixel, at 2 hits per cycle. Then, after a core",
        "reset, edge hits of quadrant 1 fill its equivalence queue while merge waits for a closure, and",
        "the groups that stop there fold absorbed roots on lane 0.",
    ])
    quadrant_rate(script, random.Random(1014))
    base = 0x0B00_0000

    def track(points, first_tick):
        return [make_hit(row, column, first_tick + tick, 33) for row, column, tick in points]

    east = [(5, 12, 0), (5, 13, 1), (5, 14, 2), (5, 15, 3), (5, 16, 4)]
    east += [(5 + number % 2, 17 + number // 4, 6 + 2 * number) for number in range(20)]
    north = [(12, 3, 0), (13, 3, 1), (14, 3, 2), (15, 3, 3), (16, 3, 4)]
    north += [(17 + number // 4, 3 + number % 2, 6 + 2 * number) for number in range(20)]
    words = [(tick, word) for tick, word in ((word >> 10 & 0x7FFFFFFF, word) for word in track(east, base) + track(north, base + 1))]
    for tick in range(8, 48, 4):
        for row in (0, 2):
            for column in range(0, 16, 2):
                if generate.random() < 0.6:
                    words.append((base + tick, make_hit(row, column, base + tick, generate.randint(1, 255))))
    words.sort(key=lambda pair: (pair[0], generate.random()))
    script.hits_in_order([word for _, word in words], rate=0.5)
    script.run()
    script.sweep()
    script.check()
    words = edge_clusters(generate, 2, 2800, base + 256, 16)
    script.hits_in_order(words)
    script.run(background=True)
    script.wait(WARM_UP)
    script.emit(OP_MEASURE, MEASURE_BOUNDARY, BOUNDARY_WINDOW)
    script.join()
    script.sweep()
    script.check()
    first_tick = ((script.block.present + 1) % (1 << BUCKET_BITS)) << 4
    words = corner_stalls(generate, 3, first_tick, 24)
    script.hits_in_order(words)
    script.run()
    script.sweep()
    script.check()
    for width in (3, 1):
        first_tick = ((script.block.present + 1) % (1 << BUCKET_BITS)) << 4
        words = edge_events(generate, 2, EDGE_HITS, first_tick, width)
        script.hits_in_order(words)
        script.run()
        script.sweep()
        script.check()
    script.counters()
    closure_behind_folds(script)
    script.finish()
    script.summary.append(peaks_line(script.block))
    return script


def closure_behind_folds(script):
    """Folds on lane 0 while merge holds the equivalence port for the closure that they starve."""
    # In quadrant 1, 17 lone hits at tick 0 close at the marker of their
    # slice, and the closure reads their sums one every third cycle. In the
    # next slice 15 hits on the inner edges at tick 3 take new labels, and in
    # the slice after that 16 more edge hits on those pixels fill the
    # equivalence queue while merge holds its port until the 17 fragments
    # are folded. The last 14 hits each join two of the edge labels, so
    # every group on lane 0 folds an absorbed root as the queue fills and
    # the pipeline stops. The closure must then get the sum port, or merge
    # and the quadrant wait on each other.
    script.reset_core()
    base = 0x0E4_0000 << 4
    closers = [(row, column) for row in range(0, 14, 2) for column in (0, 4, 8)][:17]
    roots = [(15, column) for column in range(0, 16, 2)] + [(row, 15) for row in range(1, 15, 2)]
    joins = [pixel for pair in zip([(15, column) for column in range(1, 15, 2)],
                                   [(row, 15) for row in range(2, 16, 2)]) for pixel in pair]
    words = [make_hit(*global_pixel(1, *pixel), base, 40) for pixel in closers]
    words += [make_hit(*global_pixel(1, *pixel), base + 7, 41) for pixel in roots]
    words += [make_hit(*global_pixel(1, *pixel), base + 8, 43) for pixel in (roots + roots)[:16]]
    words += [make_hit(*global_pixel(1, *pixel), base + 9, 42) for pixel in joins]
    for index, word in enumerate(words):
        script.hit(0, index, word)
    script.run()
    script.sweep()
    script.check()
    script.counters()


def case_idle():
    generate = random.Random(1012)
    script = Script("idle", [
        "APB registers: ID, reset values, PSLVERR for unlisted addresses, read-only writes and CONTROL",
        "reads, the counter snapshot. Then an idle restart with IDLE_LIMIT at 400 cycles: once the store",
        "has drained, hits 2^26 + 1,000 buckets on are accepted, and with IDLE_LIMIT at 0 they are late.",
        "Last, after a core reset, a restart with IDLE_LIMIT at 157 cycles ends the cluster of a hit in",
        "slice 3 of bucket B, and the hits that follow in buckets B to B + 3 are dispatched and sent.",
    ])
    script.read(model.REG_ID)
    script.read(model.REG_IDLE_LIMIT)
    script.read(model.REG_FREE_PAGES)
    script.read(model.REG_STATUS, 0x4)
    script.read(model.REG_CONTROL, error=True)
    for address in (0x001, 0x014, 0x044, 0x800, 0xFFC):
        script.read(address, error=True)
    script.write(0x048, 5, error=True)
    script.write(model.REG_STATUS, 0xFF, error=True)
    script.write(model.REG_HITS_ACCEPTED, 0x1234, error=True)
    script.write(model.REG_ID, 0, error=True)
    script.write(model.REG_CONTROL, 0)
    script.read(model.REG_ID)
    script.read(model.REG_HITS_ACCEPTED)
    script.emit(OP_SNAPSHOT, 0, 300)
    script.write(model.REG_IDLE_LIMIT, 400)
    script.read(model.REG_IDLE_LIMIT)
    bucket = 0x0C0_0000
    words = random_clusters(generate, 200, bucket << 4, 1.0)
    script.hits_in_order(words, rate=1.0)
    script.run()
    script.idle_restart()
    script.read(model.REG_STATUS, 0x4)
    script.read(model.REG_FREE_PAGES)
    far = (bucket + (1 << 26) + 1000) % (1 << BUCKET_BITS)
    words = random_clusters(generate, 200, far << 4, 1.0)
    script.hits_in_order(words, rate=1.0)
    script.run()
    script.write(model.REG_IDLE_LIMIT, 0)
    script.read(model.REG_LATE_DROPS)
    script.wait(600)
    beyond = (far + (1 << 26) + 1000) % (1 << BUCKET_BITS)
    words = [make_hit(4, 4, (beyond << 4) + number, 5) for number in range(4)]
    script.hits_in_order(words, rate=1.0)
    script.run()
    script.write(model.REG_IDLE_LIMIT, model.IDLE_LIMIT_RESET)
    script.sweep()
    script.check()
    script.counters()
    restart_in_walked_bucket(script)
    script.finish()
    return script


def restart_in_walked_bucket(script):
    """Hits after a restart in the bucket that the restart walked must be dispatched."""
    # (4,4) lies at tick 2 of slice 3 of bucket B, and the restart 157
    # cycles later walks bucket B and ends its cluster. After the restart,
    # (4,3) in the same slice is a first hit, so dispatch walks bucket B
    # again, and it must start a new cluster. Hits of buckets B + 1 to
    # B + 3 follow, and a second restart must walk all of them, so that
    # the store empties and the hit ports take hits again.
    script.reset_core()
    script.write(model.REG_IDLE_LIMIT, 157)
    bucket = 10_000 + 77_777
    script.hit(0, 0, make_hit(4, 4, bucket << 4 | 14, 61))
    script.run(after=399)
    script.idle_restart()
    script.hit(0, 0, make_hit(4, 3, bucket << 4 | 14, 62))
    script.hit(0, 29, make_hit(20, 1, (bucket + 2) << 4 | 14, 63))
    script.hit(1, 29, make_hit(13, 31, (bucket + 1) << 4 | 15, 64))
    script.hit(0, 30, make_hit(27, 29, (bucket + 3) << 4 | 1, 65))
    script.run()
    script.idle_restart()
    script.check()
    script.counters()
    script.hit(0, 0, make_hit(4, 4, (bucket + 100) << 4 | 2, 66))
    script.run()
    script.write(model.REG_IDLE_LIMIT, model.IDLE_LIMIT_RESET)
    script.sweep()
    script.check()
    script.counters()


RATE_KINDS = {
    # kind: (measure, quadrant, seed of the first load, description)
    "square": (MEASURE_SQUARES, 3, 2101,
               "events on random pixels of 3x3-pixel squares whose local rows and columns lie in 0 to 14"),
    "square_corners": (MEASURE_SQUARE_CORNERS, 3, 2401,
                       "events as in the square loads, each with its four corners and then its centre first"),
    "edge_cluster": (MEASURE_EDGE_CLUSTERS, 2, 2201,
                     "events on three neighbouring pixels of the inner edges (local row 15 or column 15)"),
    "edge_pixel": (MEASURE_EDGE_PIXELS, 2, 2301,
                   "events on one pixel of the inner edges (local row 15 or column 15)"),
}


def rate_case(kind, load):
    """One rate load: every hit in one quadrant, offered through the whole window."""
    measure, quadrant, first_seed, description = RATE_KINDS[kind]
    seed = first_seed + load
    generate = random.Random(seed)
    base_tick = 0x0150_0000
    if kind.startswith("square"):
        words = square_clusters(generate, quadrant, RATE_HITS, base_tick, corners_first=kind == "square_corners")
    else:
        words = edge_events(generate, quadrant, RATE_HITS, base_tick, 3 if kind == "edge_cluster" else 1)
    script = Script(f"rate_{kind}_{load}", [
        f"Rate load {load} of kind {kind} (seed {seed}): {len(words)} hits in quadrant {quadrant} at 2 per cycle, "
        f"{description}, in events of 24 hits with timestamps t to t + 2.",
        f"The rate is measured over {RATE_WINDOW} cycles from {RATE_WARM_UP} cycles after the first hit, while hits are "
        "still being offered.",
    ])
    script.hits_in_order(words)
    script.run(background=True)
    script.wait(RATE_WARM_UP)
    script.emit(OP_MEASURE, measure, RATE_WINDOW)
    script.join()
    script.sweep(pixel=global_pixel(quadrant, 0, 0))
    script.check(timeout=8000)
    script.counters()
    # The corner-first loads keep up to 26 of the 32 labels of the quadrant
    # in use, over the margin of the exact cases; the model gives their label
    # drops, and the testbench compares every record and counter.
    script.finish(exact_tables=kind != "square_corners")
    script.summary.append(peaks_line(script.block))
    return script


CASES = [case_workload, case_mbist, case_random, case_directed, case_reset_core, case_reset_apb,
         case_reset_both, case_reset_cdc, case_backpressure, case_exhaust, case_boundary, case_idle]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--rates", nargs="*", metavar="KIND_LOAD",
                        help="write rate loads instead (rate_KIND_LOAD, LOAD 1 to RATE_LOADS), all of them when none is named")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    if arguments.rates is not None:
        names = [f"{kind}_{load}" for kind in RATE_KINDS for load in range(1, RATE_LOADS + 1)]
        for name in arguments.rates or names:
            if name not in names:
                print(f"ERROR unknown rate load {name}", file=sys.stderr)
                return 1
            kind, load = name.rsplit("_", 1)
            script = rate_case(kind, int(load))
            script.write_file(folder, "model/cct_cases.py --rates", "make rates")
            print(f"rate_{name:15s} {len(script.words):6d} words, {len(script.all_records):5d} records")
        return 0
    for case in CASES:
        name = case.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        script = case()
        script.write_file(folder, "model/cct_cases.py")
        counters = script.block.counters
        print(f"{name:13s} {len(script.words):6d} words, {len(script.all_records):5d} records, "
              f"{counters['accepted']:6d} hits accepted, {counters['late']} late, {counters['label']} label drops")
        if name in ("workload", "quadrant", "random", "backpressure", "stall", "boundary"):
            print(f"{'':13s} {peaks_line(script.block)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
