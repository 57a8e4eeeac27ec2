#!/usr/bin/env python3
# ============================================================================
# cct_model.py : bit-exact cluster and counter model
# ============================================================================

"""Reference model of Athyrium-CCT at the level of its ports.

The model takes hits in the order in which intake handles them, together with
flushes, idle restarts and core resets, and gives the cluster records and the
APB counters that the block must produce. Dispatch is modeled at the level of
slice markers, which is the level at which clusters close. A flush and an idle
restart end every cluster, so no later hit links to a hit before them. Label
usage is modeled by an abstract labeler per quadrant, which sizes the label
table.
"""

import sys

# ----------------------------------------------------------------------------
# Sizes and word fields
# ----------------------------------------------------------------------------

TS_BITS = 31
BUCKET_BITS = 27
SLICE_BITS = 29

LABEL_ENTRIES = 32
MERGE_IDENTIFIERS = 16
IDLE_LIMIT_RESET = 104_000_000
STORE_PAGES = 256

RECORD_DURATION_MAX = 31
RECORD_CHARGE_MAX = 2047
RECORD_COUNT_MAX = 31
LINK_TICKS = 3

REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_MBIST_FAIL = 0x00C
REG_IDLE_LIMIT = 0x010
REG_HITS_ACCEPTED = 0x020
REG_PARITY_DROPS = 0x024
REG_LATE_DROPS = 0x028
REG_LABEL_DROPS = 0x02C
REG_CLUSTERS_OUT = 0x030
REG_FREE_PAGES = 0x034
REG_HITS_DISPATCHED = 0x038
REG_CYCLE_SNAPSHOT = 0x03C
REG_MERGE_SPLITS = 0x040
ID_VALUE = 0x4343_5401

MASK32 = (1 << 32) - 1


# ----------------------------------------------------------------------------
# Serial numbers
# ----------------------------------------------------------------------------

def is_later(a, b, bits):
    """True when a is later than b as serial numbers of the given width."""
    difference = (a - b) % (1 << bits)
    return 1 <= difference <= (1 << (bits - 1)) - 1


def serial_difference(a, b, bits):
    """a - b as a signed serial difference."""
    difference = (a - b) % (1 << bits)
    if difference >= 1 << (bits - 1):
        difference -= 1 << bits
    return difference


# ----------------------------------------------------------------------------
# Hit words
# ----------------------------------------------------------------------------

def parity_of(word):
    return bin(word).count("1") & 1


def make_hit(row, column, timestamp, adc, reserved=0, bad_parity=False):
    """The 64-bit hit word, with even parity unless bad_parity is set."""
    word = (row & 0x1F) | (column & 0x1F) << 5 | (timestamp % (1 << TS_BITS)) << 10
    word |= (adc & 0xFF) << 41 | (reserved & 0x3FFF) << 49
    if parity_of(word) != bad_parity:
        word |= 1 << 63
    return word


class Hit:
    """One accepted hit with its derived numbers."""

    __slots__ = ("row", "column", "timestamp", "adc", "bucket", "slice", "tick",
                 "quadrant", "local_row", "local_column", "group", "global_parent",
                 "local_parent", "dropped")

    def __init__(self, word):
        self.row = word & 0x1F
        self.column = word >> 5 & 0x1F
        self.timestamp = word >> 10 & ((1 << TS_BITS) - 1)
        self.adc = word >> 41 & 0xFF
        self.bucket = self.timestamp >> 4
        self.slice = self.timestamp >> 2
        self.tick = self.timestamp & 3
        self.quadrant = (self.row >> 4) << 1 | self.column >> 4
        self.local_row = 15 - (self.row & 15) if self.row >> 4 else self.row & 15
        self.local_column = 15 - (self.column & 15) if self.column >> 4 else self.column & 15
        self.group = None
        self.global_parent = self
        self.local_parent = self
        self.dropped = False


def find(hit, field):
    root = hit
    while getattr(root, field) is not root:
        root = getattr(root, field)
    while getattr(hit, field) is not root:
        following = getattr(hit, field)
        setattr(hit, field, root)
        hit = following
    return root


def is_linked(new, old, adjacent_slice):
    """The link rule between a hit and an earlier hit of this or the previous slice."""
    if abs(new.row - old.row) > 1 or abs(new.column - old.column) > 1:
        return False
    if new.slice == old.slice:
        return True
    return adjacent_slice and old.tick > new.tick


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def fragment_box(hits):
    """Saturating sums and bounding box of one local class in local coordinates."""
    charge = min(RECORD_CHARGE_MAX, sum(hit.adc for hit in hits))
    count = min(RECORD_COUNT_MAX, len(hits))
    rows = [hit.local_row for hit in hits]
    columns = [hit.local_column for hit in hits]
    return charge, count, (min(rows), max(rows)), (min(columns), max(columns))


def to_global(quadrant, rows, columns):
    """Merge's conversion of a local box to global coordinates.

    A mirrored axis swaps minimum and maximum, since global = 31 - local.
    """
    north, east = quadrant >> 1, quadrant & 1
    if north:
        rows = (31 - rows[1], 31 - rows[0])
    if east:
        columns = (31 - columns[1], 31 - columns[0])
    return rows, columns


def cluster_record(hits):
    """The 64-bit cluster record of one closed cluster."""
    classes = {}
    for hit in hits:
        classes.setdefault(id(find(hit, "local_parent")), []).append(hit)
    charge = count = 0
    row_low = column_low = 31
    row_high = column_high = 0
    for members in classes.values():
        local_charge, local_count, local_rows, local_columns = fragment_box(members)
        rows, columns = to_global(members[0].quadrant, local_rows, local_columns)
        charge = min(RECORD_CHARGE_MAX, charge + local_charge)
        count = min(RECORD_COUNT_MAX, count + local_count)
        row_low, row_high = min(row_low, rows[0]), max(row_high, rows[1])
        column_low, column_high = min(column_low, columns[0]), max(column_high, columns[1])
    first = hits[0].timestamp
    last = hits[0].timestamp
    for hit in hits[1:]:
        if is_later(first, hit.timestamp, TS_BITS):
            first = hit.timestamp
        if is_later(hit.timestamp, last, TS_BITS):
            last = hit.timestamp
    duration = min(RECORD_DURATION_MAX, (last - first) % (1 << TS_BITS))
    record = first
    record |= duration << 31
    record |= (row_low + row_high) << 36
    record |= (column_low + column_high) << 42
    record |= charge << 48
    record |= count << 59
    return record


def describe_record(record):
    return (f"start {record & 0x7FFFFFFF:#010x} duration {record >> 31 & 31} "
            f"row {(record >> 36 & 63) / 2:g} column {(record >> 42 & 63) / 2:g} "
            f"charge {record >> 48 & 2047} count {record >> 59 & 31}")


# ----------------------------------------------------------------------------
# Abstract labeler of one quadrant
# ----------------------------------------------------------------------------

class LabelClass:
    """One open local class: its newest slice, the highest tick there, and its absorbed labels."""

    __slots__ = ("last_group", "last_tick", "absorbed")

    def __init__(self, hit):
        self.last_group = hit.group
        self.last_tick = hit.tick
        self.absorbed = []

    def take_hit(self, group, tick):
        if group > self.last_group:
            self.last_group, self.last_tick = group, tick
        elif group == self.last_group:
            self.last_tick = max(self.last_tick, tick)

    def closes_at(self, group):
        """A marker closes the class after the slice of its last hit, or at once when no tick there exceeds 0."""
        return self.last_group <= group - 1 or (self.last_group == group and self.last_tick == 0)


class Labeler:
    """Label use of one quadrant under the abstract labeler.

    A hit with no linked root takes a label. A class holds its root's label
    and the labels that it absorbed. An absorbed label is freed at the marker
    at which a class whose last hit is in the absorption's slice would close,
    since the map can name it until then. A closing class frees every label
    that it holds.
    """

    def __init__(self):
        self.labels = 0
        self.peak_labels = 0
        self.drops = 0
        self.classes = {}

    def take(self, hit, roots, limited):
        if not roots:
            if limited and self.labels >= LABEL_ENTRIES:
                self.drops += 1
                return False
            self.labels += 1
        self.peak_labels = max(self.peak_labels, self.labels)
        return True

    def join(self, hit, roots):
        if not roots:
            self.classes[id(hit)] = LabelClass(hit)
            return
        survivor = self.classes[id(roots[0])]
        for root in roots[1:]:
            absorbed = self.classes.pop(id(root))
            survivor.absorbed += absorbed.absorbed + [hit.group]
            survivor.take_hit(absorbed.last_group, absorbed.last_tick)
        survivor.take_hit(hit.group, hit.tick)

    def marker(self, group):
        for key, entry in list(self.classes.items()):
            kept = [absorbed for absorbed in entry.absorbed if absorbed > group - 1]
            self.labels -= len(entry.absorbed) - len(kept)
            entry.absorbed = kept
            if entry.closes_at(group):
                del self.classes[key]
                self.labels -= 1 + len(kept)

    def end(self):
        self.classes = {}
        self.labels = 0


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Block:
    """Athyrium-CCT from its hit streams and APB actions to records and counters."""

    def __init__(self, table_limits=True):
        self.table_limits = table_limits
        self.peak_labels = [0] * 4
        self.peak_pages = 0
        self.peak_identifiers = 0
        self.largest_cluster = 0
        self.reset_core()

    # Reset and register actions

    def reset_core(self):
        self.present = None
        self.closed_through = None
        self.store = {}
        self.chain_counts = {}
        self.pages = 0
        self.idle_limit = IDLE_LIMIT_RESET
        self.counters = dict.fromkeys(("accepted", "parity", "late", "label", "clusters", "dispatched"), 0)
        self.group = 0
        self.previous_slice = None
        self.previous_hits = []
        self.labelers = [Labeler() for _ in range(4)]
        self.open_clusters = {}
        self.records = []

    def flush(self):
        """Closes every bucket up to the present one, then ends every cluster."""
        if self.present is not None:
            self.close_through(self.present)
        self.end_clusters()

    def idle_restart(self):
        self.flush()
        self.present = None
        self.closed_through = None

    def end_clusters(self):
        """Every open cluster closes, and the next hit links to no hit before the end."""
        for root, members, last in self.open_clusters.values():
            self.largest_cluster = max(self.largest_cluster, len(members))
            self.records.append(cluster_record(members))
            self.counters["clusters"] += 1
        self.open_clusters = {}
        for labeler in self.labelers:
            labeler.end()
        self.previous_slice = None
        self.previous_hits = []

    def write_register(self, address, value):
        if address == REG_CONTROL and value & 1:
            self.flush()
        elif address == REG_IDLE_LIMIT:
            self.idle_limit = value & MASK32

    def register(self, address):
        """The value that a read of a register gives once the block is idle."""
        values = {
            REG_ID: ID_VALUE,
            REG_MBIST_FAIL: 0,
            REG_IDLE_LIMIT: self.idle_limit,
            REG_HITS_ACCEPTED: self.counters["accepted"],
            REG_PARITY_DROPS: self.counters["parity"],
            REG_LATE_DROPS: self.counters["late"],
            REG_LABEL_DROPS: self.counters["label"],
            REG_CLUSTERS_OUT: self.counters["clusters"],
            REG_FREE_PAGES: STORE_PAGES - self.pages,
            REG_HITS_DISPATCHED: self.counters["dispatched"],
            REG_MERGE_SPLITS: 0,
        }
        return values[address] & MASK32

    # Intake

    def hit(self, word):
        """Intake of one hit word. Returns 'parity', 'late' or 'accepted'."""
        if parity_of(word):
            self.counters["parity"] += 1
            return "parity"
        hit = Hit(word)
        if self.present is None:
            self.present = hit.bucket
            self.closed_through = (hit.bucket - 4) % (1 << BUCKET_BITS)
        elif not is_later(hit.bucket, self.closed_through, BUCKET_BITS):
            self.counters["late"] += 1
            return "late"
        chain = (hit.bucket, hit.slice & 3)
        if self.chain_counts.get(chain, 0) % 8 == 0 and self.pages >= STORE_PAGES:
            self.close_oldest_open()
        self.counters["accepted"] += 1
        self.store.setdefault(hit.bucket, []).append(hit)
        if self.chain_counts.get(chain, 0) % 8 == 0:
            self.pages += 1
        self.chain_counts[chain] = self.chain_counts.get(chain, 0) + 1
        self.peak_pages = max(self.peak_pages, self.pages)
        if is_later(hit.bucket, self.present, BUCKET_BITS):
            self.present = hit.bucket
            oldest_open = (self.present - 4) % (1 << BUCKET_BITS)
            if is_later(oldest_open, self.closed_through, BUCKET_BITS):
                self.close_through(oldest_open)
        return "accepted"

    def close_oldest_open(self):
        """A full store closes its oldest open bucket, since closed buckets are dispatched at once here."""
        oldest = min(self.store, key=lambda number: serial_difference(number, self.present, BUCKET_BITS))
        self.close_through(oldest)

    def close_through(self, bucket):
        self.closed_through = bucket
        closing = [number for number in self.store if not is_later(number, bucket, BUCKET_BITS)]
        closing.sort(key=lambda number: serial_difference(number, bucket, BUCKET_BITS))
        for number in closing:
            self.dispatch(number, self.store.pop(number))

    # Dispatch and labeling

    def dispatch(self, bucket, hits):
        for part in range(4):
            self.pages -= -(-self.chain_counts.pop((bucket, part), 0) // 8)
            slice_number = (bucket << 2 | part) % (1 << SLICE_BITS)
            members = [hit for hit in hits if hit.slice == slice_number]
            self.label_slice(slice_number, members)
            self.marker()

    def label_slice(self, slice_number, hits):
        self.group += 1
        adjacent = self.previous_slice is not None and \
            (slice_number - self.previous_slice) % (1 << SLICE_BITS) == 1
        by_pixel = {}
        if adjacent:
            for old in self.previous_hits:
                by_pixel.setdefault((old.row, old.column), []).append(old)
        kept = []
        for hit in hits:
            self.counters["dispatched"] += 1
            hit.group = self.group
            linked = []
            for row in (hit.row - 1, hit.row, hit.row + 1):
                for column in (hit.column - 1, hit.column, hit.column + 1):
                    linked += [old for old in by_pixel.get((row, column), ()) if is_linked(hit, old, adjacent)]
            local_roots = []
            for old in linked:
                if old.quadrant == hit.quadrant:
                    root = find(old, "local_parent")
                    if all(root is not other for other in local_roots):
                        local_roots.append(root)
            labeler = self.labelers[hit.quadrant]
            if not labeler.take(hit, local_roots, self.table_limits):
                hit.dropped = True
                self.counters["label"] += 1
                continue
            self.join_local(hit, local_roots)
            self.join_global(hit, linked)
            by_pixel.setdefault((hit.row, hit.column), []).append(hit)
            kept.append(hit)
        for quadrant in range(4):
            self.peak_labels[quadrant] = max(self.peak_labels[quadrant], self.labelers[quadrant].peak_labels)
        self.previous_slice = slice_number
        self.previous_hits = kept

    def join_local(self, hit, roots):
        self.labelers[hit.quadrant].join(hit, roots)
        if roots:
            for root in roots[1:]:
                root.local_parent = roots[0]
            hit.local_parent = roots[0]

    def join_global(self, hit, linked):
        roots = []
        for old in linked:
            root = find(old, "global_parent")
            if all(root is not other for other in roots):
                roots.append(root)
        if not roots:
            self.open_clusters[id(hit)] = [hit, [hit], LabelClass(hit)]
            return
        survivor = self.open_clusters[id(roots[0])]
        for root in roots[1:]:
            root.global_parent = roots[0]
            absorbed = self.open_clusters.pop(id(root))
            survivor[1] += absorbed[1]
            survivor[2].take_hit(absorbed[2].last_group, absorbed[2].last_tick)
        hit.global_parent = roots[0]
        survivor[1].append(hit)
        survivor[2].take_hit(hit.group, hit.tick)

    def marker(self):
        crossing = sum(1 for _, members, _ in self.open_clusters.values()
                       if any(member.quadrant != members[0].quadrant for member in members))
        self.peak_identifiers = max(self.peak_identifiers, crossing)
        for labeler in self.labelers:
            labeler.marker(self.group)
        for key, (root, members, newest) in list(self.open_clusters.items()):
            if newest.closes_at(self.group):
                del self.open_clusters[key]
                self.largest_cluster = max(self.largest_cluster, len(members))
                self.records.append(cluster_record(members))
                self.counters["clusters"] += 1

    def take_records(self):
        records, self.records = self.records, []
        return records


# ----------------------------------------------------------------------------
# Quadrant queues under dispatch
# ----------------------------------------------------------------------------

DISPATCH_WORD_HITS = 4
DISPATCH_SETTLE = 63


def quadrant_queues(words, lanes, depth, hits_per_cycle=2.0):
    """Cycle estimate of the quadrant queues for hits offered in order at a steady rate.

    A bucket can be dispatched DISPATCH_SETTLE cycles after the first hit four
    buckets newer arrives. Dispatch moves up to one store word (four hits) a
    cycle into the queues in store order, and after each slice one marker
    into every queue, and waits while a queue it must write has no room. Each
    queue issues up to `lanes` hits a cycle, and the marker behind them in the
    same cycle, and the partitions are taken to keep up. Returns the peak
    occupancy of each queue and the cycle at which each hit left its queue.
    """
    arrivals = []
    close_cycle = {}
    newest = None
    for index, word in enumerate(words):
        hit = Hit(word)
        cycle = int(index / hits_per_cycle)
        arrivals.append(hit)
        if newest is None or is_later(hit.bucket, newest, BUCKET_BITS):
            for bucket in range((newest - 3) if newest is not None else hit.bucket - 4, hit.bucket - 3):
                close_cycle.setdefault(bucket % (1 << BUCKET_BITS), cycle)
            newest = hit.bucket
    last_cycle = int(len(words) / hits_per_cycle)
    by_bucket = {}
    for hit in arrivals:
        by_bucket.setdefault(hit.bucket, []).append(hit)
    order = sorted(by_bucket, key=lambda bucket: serial_difference(bucket, arrivals[0].bucket, BUCKET_BITS))

    entries = []
    for bucket in order:
        ready = close_cycle.get(bucket, last_cycle) + DISPATCH_SETTLE
        for part in range(4):
            members = [hit for hit in by_bucket[bucket] if hit.slice & 3 == part]
            for start in range(0, len(members), DISPATCH_WORD_HITS):
                entries.append((ready, [hit.quadrant for hit in members[start:start + DISPATCH_WORD_HITS]]))
            entries.append((ready, None))

    queues = [[] for _ in range(4)]
    peaks = [0] * 4
    leave = []
    cycle = 0
    position = 0
    while position < len(entries) or any(queues):
        if position < len(entries) and entries[position][0] <= cycle:
            ready, quadrants = entries[position]
            targets = range(4) if quadrants is None else quadrants
            needed = [0] * 4
            for quadrant in targets:
                needed[quadrant] += 1
            if all(len(queues[quadrant]) + needed[quadrant] <= depth for quadrant in range(4)):
                for quadrant in targets:
                    queues[quadrant].append("marker" if quadrants is None else "hit")
                position += 1
        for quadrant in range(4):
            peaks[quadrant] = max(peaks[quadrant], len(queues[quadrant]))
            issued = 0
            while queues[quadrant] and queues[quadrant][0] == "hit" and issued < lanes:
                queues[quadrant].pop(0)
                issued += 1
                leave.append(cycle)
            if queues[quadrant] and queues[quadrant][0] == "marker":
                queues[quadrant].pop(0)
        cycle += 1
    return peaks, leave


def steady_rate(leave, first, window):
    """Hits that left the queues per 1,000 cycles in a window."""
    count = sum(1 for cycle in leave if first <= cycle < first + window)
    return 1000.0 * count / window


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def fields(record):
    return {
        "start": record & 0x7FFFFFFF,
        "duration": record >> 31 & 31,
        "row": record >> 36 & 63,
        "column": record >> 42 & 63,
        "charge": record >> 48 & 2047,
        "count": record >> 59 & 31,
    }


def self_test():
    failures = []
    checks = []

    def expect(name, condition):
        checks.append(name)
        if not condition:
            failures.append(name)

    # Serial numbers
    expect("serial later", is_later(5, 3, 27) and not is_later(3, 5, 27))
    expect("serial wrap", is_later(1, (1 << 27) - 2, 27))
    expect("serial half range", not is_later(1 << 26, 0, 27) and is_later((1 << 26) - 1, 0, 27))
    expect("parity", parity_of(make_hit(3, 4, 12345, 77)) == 0 and parity_of(make_hit(3, 4, 1, 2, bad_parity=True)) == 1)

    # Mirroring and conversion
    hit = Hit(make_hit(16, 31, 0, 10))
    expect("local coordinates", (hit.quadrant, hit.local_row, hit.local_column) == (3, 15, 0))

    # R2: out-of-order hit inside a slice
    block = Block()
    base = 0x1000
    for row, column, tick in ((5, 5, 0), (5, 5, 10), (5, 6, 1)):
        block.hit(make_hit(row, column, base + tick, 100))
    block.hit(make_hit(30, 30, base + 16 * 6, 1))
    records = sorted(fields(record)["count"] for record in block.take_records())
    expect("R2 two clusters", records == [1, 2])

    # R4: two joins through one label
    block = Block()
    for column in (3, 5, 7):
        block.hit(make_hit(5, column, base + 4, 50))
    block.hit(make_hit(5, 4, base + 5, 50))
    block.hit(make_hit(5, 6, base + 5, 50))
    block.hit(make_hit(30, 30, base + 16 * 6, 1))
    records = [fields(record) for record in block.take_records()]
    expect("R4 one cluster", [record["count"] for record in records] == [5])
    expect("R4 centroid", records and records[0]["row"] == 10 and records[0]["column"] == 10)

    # Late rule: first hit, three buckets older, four buckets older
    block = Block()
    block.hit(make_hit(1, 1, 100 * 16, 1))
    expect("three buckets older", block.hit(make_hit(1, 1, 97 * 16, 1)) == "accepted")
    expect("four buckets older", block.hit(make_hit(1, 1, 96 * 16, 1)) == "late")
    block.flush()
    expect("late after flush", block.hit(make_hit(1, 1, 100 * 16 + 3, 1)) == "late")
    expect("after flush", block.hit(make_hit(1, 1, 101 * 16, 1)) == "accepted")

    # End rule: a flush sends the clusters of the last walked slice
    block = Block()
    bucket = 30_000
    for row, column, tick in ((6, 6, 1), (20, 9, 12), (20, 10, 12)):
        block.hit(make_hit(row, column, 16 * bucket + tick, 1))
    expect("no record before the flush", block.take_records() == [])
    block.flush()
    records = sorted((fields(record) for record in block.take_records()), key=lambda record: record["count"])
    expect("flush sends the last slice", len(records) == 2 and records[1] == {
        "start": 16 * bucket + 12, "duration": 0, "row": 40, "column": 19, "charge": 2, "count": 2})
    expect("flush empties the labelers", all(labeler.labels == 0 for labeler in block.labelers))

    # End rule: no link across a flush, although the ticks would link
    for flushed in (False, True):
        block = Block()
        block.hit(make_hit(4, 4, 16 * 100 + 15, 1))
        if flushed:
            block.flush()
        block.hit(make_hit(4, 5, 16 * 101, 1))
        block.flush()
        counts = sorted(fields(record)["count"] for record in block.take_records())
        expect(f"link {'across' if flushed else 'without'} a flush", counts == ([1, 1] if flushed else [2]))

    # End rule: an idle restart ends every cluster, and the walk may go back
    # to the bucket before it
    block = Block()
    bucket = 10_000
    block.hit(make_hit(4, 4, 16 * bucket + 14, 1))
    block.idle_restart()
    for row, column, timestamp in ((4, 3, 16 * bucket + 14), (20, 1, 16 * (bucket + 2) + 14),
                                   (13, 31, 16 * (bucket + 1) + 15), (27, 29, 16 * (bucket + 3) + 1)):
        block.hit(make_hit(row, column, timestamp, 1))
    block.idle_restart()
    counts = [fields(record)["count"] for record in block.take_records()]
    expect("restart ends clusters", counts == [1] * 5 and block.counters["dispatched"] == 5)

    # End rule: a flush closes the buckets up to P as it stood at the write
    block = Block()
    bucket = 100_000
    for number in range(12):
        if number == 9:
            block.flush()
        block.hit(make_hit(2 * (number % 8), 2 * (number // 8) + 20, 16 * (bucket + number) + 5, 1))
    for row, column in ((26, 3), (27, 3), (26, 4), (27, 4)) * 2:
        block.hit(make_hit(row, column, 16 * (bucket + 40) + 2, 1))
    block.flush()
    counts = sorted(fields(record)["count"] for record in block.take_records())
    expect("flush keeps later buckets", counts == [1] * 12 + [8] and block.counters["late"] == 0)

    # Timestamp wrap
    block = Block()
    top = (1 << TS_BITS) - 2
    for offset in range(4):
        block.hit(make_hit(2, 2, top + offset, 20))
    block.hit(make_hit(20, 20, 16 * 8, 1))
    records = [fields(record) for record in block.take_records()]
    expect("wrap cluster", len(records) == 1 and records[0]["start"] == top and records[0]["duration"] == 3)
    expect("wrap no drop", block.counters["late"] == 0)

    # Quadrant boundary and corner, global centroid
    block = Block()
    for row, column in ((15, 15), (15, 16), (16, 15), (16, 16)):
        block.hit(make_hit(row, column, base, 10))
    block.hit(make_hit(1, 1, base + 16 * 6, 1))
    records = [fields(record) for record in block.take_records()]
    expect("corner cluster", len(records) == 1 and records[0]["count"] == 4 and records[0]["row"] == 31 and records[0]["column"] == 31)

    # Saturation of the record fields and a zero charge
    block = Block()
    for index in range(40):
        block.hit(make_hit(8, 8, base + index % 4, 200))
    block.hit(make_hit(3, 3, base + 16, 0))
    block.hit(make_hit(1, 30, base + 16 * 6, 1))
    records = sorted((fields(record) for record in block.take_records()), key=lambda record: record["count"])
    expect("saturation", len(records) == 2 and records[1]["count"] == 31 and records[1]["charge"] == 2047 and records[1]["row"] == 16)
    expect("zero charge", len(records) == 2 and records[0]["row"] == 6 and records[0]["charge"] == 0)

    # D1: an empty bucket between two buckets with hits on one pixel pair
    block = Block()
    block.hit(make_hit(5, 5, 175, 30))
    block.hit(make_hit(5, 6, 192, 31))
    block.hit(make_hit(30, 30, 16 * 18, 1))
    records = sorted(fields(record)["start"] for record in block.take_records())
    expect("D1 two records", records == [175, 192])

    # D3: box centre, not a charge-weighted centroid
    block = Block()
    for column in range(10):
        block.hit(make_hit(3, column, base + column // 4, 200 if column == 9 else 20))
    block.hit(make_hit(30, 30, base + 16 * 6, 1))
    records = [fields(record) for record in block.take_records() if fields(record)["count"] == 10]
    expect("D3 box centre", len(records) == 1 and records[0]["column"] == 9 and records[0]["row"] == 6)

    # Box from row 0 to row 31 across both row halves, mirrored in the north
    block = Block()
    for row in range(32):
        block.hit(make_hit(row, 20 + row % 2, base + row // 8, 10))
    block.hit(make_hit(1, 1, base + 16 * 6, 1))
    records = [fields(record) for record in block.take_records() if fields(record)["count"] == 31]
    expect("full height box", len(records) == 1 and records[0]["row"] == 31 and records[0]["column"] == 41)

    # Abstract labeler: an unordered track holds every label it took until it closes
    block = Block()
    for column in (0, 2, 4, 6, 1, 3, 5):
        block.hit(make_hit(4, column, base, 5))
    block.flush()
    expect("unordered track labels", block.peak_labels[0] == 4 and block.labelers[0].labels == 0)

    # Abstract labeler: a cluster over 24 slices, each slice bringing two new
    # labels that its third hit joins to the class, holds its root and the
    # absorbed labels of its last two slices
    block = Block()
    for number in range(24):
        for column, tick in ((4, 3), (6, 3), (5, 0)):
            block.hit(make_hit(4, column, base + 4 * number + tick, 1))
    block.flush()
    records = [fields(record) for record in block.take_records()]
    expect("long cluster labels", block.peak_labels[0] == 5 and block.counters["label"] == 0)
    expect("long cluster record", len(records) == 1 and records[0]["charge"] == 72 and records[0]["count"] == 31)

    # Abstract labeler: classes whose hits all have tick 0 close at their own
    # slice's marker, so unordered tracks in alternate slices reuse labels
    block = Block()
    for number in range(4):
        columns = range(8 * (number % 2), 8 * (number % 2) + 8)
        for row in (0, 3, 6, 9, 12):
            for pixel in (1, 3, 5, 7, 2, 4, 6, 8):
                block.hit(make_hit(row, columns[pixel - 1], base + 16 + 4 * number, 1))
    block.flush()
    counts = [fields(record)["count"] for record in block.take_records()]
    expect("tick 0 tracks labels", block.peak_labels[0] == 20 and counts == [8] * 20)

    # Early close: a class with only tick-0 hits in the last slice of a bucket
    # is sent at that slice's marker, one with a later tick waits
    for tick, sent in ((0, 1), (1, 0)):
        block = Block()
        block.hit(make_hit(5, 5, 16 * 50 + 12 + tick, 1))
        block.hit(make_hit(25, 25, 16 * 54, 1))
        expect(f"close at marker with tick {tick}", len(block.take_records()) == sent)

    return len(checks), failures


def main():
    count, failures = self_test()
    for name in failures:
        print(f"model self-test failed: {name}")
    print(f"model self-test: {count - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
