from collections import deque
from typing import NamedTuple

LINE_BITS = 42
LINE_MASK = (1 << LINE_BITS) - 1
BANKS = 8
ROWS = 256

STREAM_BUFFER_DEPTH = 4
FILTER_BUFFER_DEPTH = 2
TRACK_BUFFER_DEPTH = 2
PENDING_ENTRIES = 8
PENDING_LIMIT = 4
LANE_QUEUE_DEPTH = 64
RECORD_QUEUE_DEPTH = 4
STRIDE_MIN = -32768
STRIDE_MAX = 32767

COUNTER_NAMES = (
    "DESC_ACCEPTED",
    "FILL_ACCEPTED",
    "HIT_ACCEPTED",
    "PF_ISSUED",
    "STRIDE_PROPOSED",
    "POINTER_FOUND",
    "FILTER_DUPLICATE",
    "FILTER_CONFLICT_DROP",
    "FILTER_RECORD_DROP",
    "QUEUE_FULL_DROP",
    "STREAM_WB_DROP",
    "DEGREE_ADJ_DROP",
    "TRACK_USEFUL",
    "TRACK_UNUSED",
    "TRACK_RECORD_DROP",
    "TRACK_WB_DROP",
    "CREDIT_DROP",
)
COUNTER = {name: number for number, name in enumerate(COUNTER_NAMES)}

REG_CTRL = 0x000
REG_MAX_DEGREE = 0x004
REG_FILTER_WINDOW = 0x008
REG_CREDIT_LIMIT = 0x00C
REG_STATUS = 0x010
REG_ID = 0x014
REG_COUNTER_BASE = 0x040
REG_REGION_BASE = 0x200
REGION_STRIDE = 0x20
REGION_BASE_LO = 0x00
REGION_BASE_HI = 0x04
REGION_LIMIT_LO = 0x08
REGION_LIMIT_HI = 0x0C
REGION_CTRL = 0x10
ID_SIGNATURE = 0x504645

CTRL_STRIDE_EN = 1
CTRL_POINTER_EN = 2
CTRL_ISSUE_EN = 4


def stream_hash(key):
    folded = 0
    for shift in (0, 11, 22, 33, 44):
        folded ^= (key >> shift) & 0x7FF
    return folded ^ ((key >> 55) & 0x1FF)


def line_index(line):
    return (line & 0x7FF) ^ ((line >> 11) & 0x7FF) ^ ((line >> 22) & 0x7FF) ^ ((line >> 33) & 0x1FF)


def line_bank(line):
    return line_index(line) & 7


def line_row(line):
    return line_index(line) >> 3


def line_tag(line):
    return (line >> 11) & ((1 << 29) - 1)


def signed_line_difference(line, last):
    difference = (line - last) & LINE_MASK
    if difference >= 1 << (LINE_BITS - 1):
        difference -= 1 << LINE_BITS
    return difference


def pack_request(line, stream, source, region, epoch, lane, sequence):
    return (
        (line & LINE_MASK)
        | (stream & 0x7FF) << 42
        | (source & 1) << 53
        | (region & 0x1F) << 54
        | (epoch & 3) << 59
        | (lane & 7) << 61
        | (sequence & 0xFFFFFFFF) << 64
    )


def unpack_request(data):
    return {
        "line": data & LINE_MASK,
        "stream": (data >> 42) & 0x7FF,
        "source": (data >> 53) & 1,
        "region": (data >> 54) & 0x1F,
        "epoch": (data >> 59) & 3,
        "lane": (data >> 61) & 7,
        "sequence": (data >> 64) & 0xFFFFFFFF,
    }


class StreamEntry(NamedTuple):
    valid: int
    last: int
    stride: int
    confidence: int
    degree: int

    def pack(self):
        return (
            (self.valid << 63)
            | (self.degree << 60)
            | (self.confidence << 58)
            | ((self.stride & 0xFFFF) << 42)
            | self.last
        )


STREAM_INIT = StreamEntry(valid=0, last=0, stride=0, confidence=0, degree=1)


class Descriptor:
    def __init__(self, key, line):
        self.key = key
        self.line = line & LINE_MASK
        self.stream = stream_hash(key)
        self.bank = self.stream & 7
        self.row = self.stream >> 3
        self.buffered = None
        self.read = None
        self.adjust = 0
        self.updated = None


class Candidate:
    def __init__(self, line, stream, source, region):
        self.line = line
        self.stream = stream
        self.source = source
        self.region = region
        index = line_index(line)
        self.bank = index & 7
        self.row = index >> 3
        self.tag = line_tag(line)
        self.read = 0
        self.epoch = 0


class Region:
    def __init__(self):
        self.staged = [0, 0, 0, 0]
        self.written = [False, False, False, False]
        self.base = 0
        self.limit = 0
        self.active = False
        self.refused = False


def buffer_find(buffer, row):
    for position, (entry_row, _) in enumerate(buffer):
        if entry_row == row:
            return position
    return None


def buffer_insert(buffer, row, value, depth):
    # same-row match is made against the entries left after this cycle's drain
    position = buffer_find(buffer, row)
    if position is not None:
        buffer[position] = (row, value)
        return True
    if len(buffer) < depth:
        buffer.append((row, value))
        return True
    return False


def buffer_can_take(buffer, row, depth):
    return buffer_find(buffer, row) is not None or len(buffer) < depth


class PfeModel:
    def __init__(self, num_regions=16):
        self.num_regions = num_regions
        self.cycle = 0

        self.ctrl = CTRL_STRIDE_EN | CTRL_POINTER_EN | CTRL_ISSUE_EN
        self.max_degree = 4
        self.filter_window = 0x010000
        self.credit_limit = 0xFF
        self.regions = [Region() for _ in range(num_regions)]
        self.counters = [0] * len(COUNTER_NAMES)

        self.stream_banks = [[STREAM_INIT] * ROWS for _ in range(BANKS)]
        self.stream_buffers = [[] for _ in range(BANKS)]
        self.descriptors = {}
        self.pending = []

        self.fills = {}
        self.stride_crossbar = {}
        self.pointer_crossbar = {}

        self.filter_banks = [[0] * ROWS for _ in range(BANKS)]
        self.filter_buffers = [[] for _ in range(BANKS)]
        self.filter_lookup = [None] * BANKS
        self.filter_record = [None] * BANKS
        self.epoch = 0
        self.epoch_counter = 0

        self.lane_queues = [deque() for _ in range(BANKS)]
        self.round_robin = 0
        self.credits = 0
        self.credit_in = False
        self.stage_a = None
        self.stage_p = None
        self.issued = 0

        self.track_banks = [[0] * ROWS for _ in range(BANKS)]
        self.track_buffers = [[] for _ in range(BANKS)]
        self.record_queue = deque()
        self.hit_in = None
        self.track_reads = []

        self.filter_active_cycles = []

    # registers

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.ctrl = data & 7
        elif address == REG_MAX_DEGREE:
            value = data & 7
            self.max_degree = min(max(value, 1), 4)
        elif address == REG_FILTER_WINDOW:
            self.filter_window = data & 0xFFFFFF
            self.epoch_counter = 0
            self.epoch = 0
        elif address == REG_CREDIT_LIMIT:
            self.credit_limit = data & 0xFF
        elif REG_REGION_BASE <= address < REG_REGION_BASE + REGION_STRIDE * self.num_regions:
            number, offset = divmod(address - REG_REGION_BASE, REGION_STRIDE)
            self._write_region(self.regions[number], offset, data)

    def _write_region(self, region, offset, data):
        if offset in (REGION_BASE_LO, REGION_LIMIT_LO):
            word = offset >> 2
            region.staged[word] = data
            region.written[word] = True
        elif offset in (REGION_BASE_HI, REGION_LIMIT_HI):
            word = offset >> 2
            region.staged[word] = data & 0x3FF
            region.written[word] = True
        elif offset == REGION_CTRL:
            if data & 1:
                if all(region.written):
                    region.base = region.staged[1] << 32 | region.staged[0]
                    region.limit = region.staged[3] << 32 | region.staged[2]
                    region.active = True
                    region.refused = False
                else:
                    region.refused = True
            else:
                region.active = False
                region.refused = False

    def read(self, address):
        address &= 0xFFC
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_MAX_DEGREE:
            return self.max_degree
        if address == REG_FILTER_WINDOW:
            return self.filter_window
        if address == REG_CREDIT_LIMIT:
            return self.credit_limit
        if address == REG_STATUS:
            return self.credits | self.epoch << 8
        if address == REG_ID:
            return self.num_regions | ID_SIGNATURE << 8
        if REG_COUNTER_BASE <= address < REG_COUNTER_BASE + 4 * len(COUNTER_NAMES):
            return self.counters[(address - REG_COUNTER_BASE) >> 2] & 0xFFFFFFFF
        if REG_REGION_BASE <= address < REG_REGION_BASE + REGION_STRIDE * self.num_regions:
            number, offset = divmod(address - REG_REGION_BASE, REGION_STRIDE)
            region = self.regions[number]
            if offset <= REGION_LIMIT_HI:
                return region.staged[offset >> 2]
            if offset == REGION_CTRL:
                flags = sum(1 << (4 + word) for word in range(4) if region.written[word])
                return int(region.active) | int(region.refused) << 1 | flags
        return 0

    def counter(self, name):
        return self.counters[COUNTER[name]] & 0xFFFFFFFF

    def counter_values(self):
        return [value & 0xFFFFFFFF for value in self.counters]

    # stride detection

    def _stream_source(self, descriptor, accepted):
        for distance in (1, 2, 3):
            earlier = self.descriptors.get(accepted - distance)
            if earlier is not None and earlier.stream == descriptor.stream:
                return earlier.updated
        if descriptor.buffered is not None:
            return descriptor.buffered
        return descriptor.read

    def _update_stream(self, descriptor, accepted):
        entry = self._stream_source(descriptor, accepted)
        line = descriptor.line
        degree = min(max(entry.degree + descriptor.adjust, 1), self.max_degree)
        proposals = []

        if not entry.valid:
            updated = StreamEntry(1, line, 0, 0, degree)
        else:
            difference = signed_line_difference(line, entry.last)
            step = None
            if entry.stride != 0 and difference % entry.stride == 0:
                multiple = difference // entry.stride
                if 1 <= multiple <= degree + 1:
                    step = multiple
            if difference == 0:
                updated = entry._replace(degree=degree)
            elif step is not None:
                confidence = min(entry.confidence + 1, 3)
                updated = StreamEntry(1, line, entry.stride, confidence, degree)
                if self.ctrl & CTRL_STRIDE_EN:
                    if step == 1 and entry.confidence >= 1 and degree == entry.degree:
                        proposals = [line + degree * entry.stride]
                    else:
                        proposals = [line + i * entry.stride for i in range(1, degree + 1)]
            else:
                stride = difference if STRIDE_MIN <= difference <= STRIDE_MAX else 0
                updated = StreamEntry(1, line, stride, 0, degree)

        descriptor.updated = updated
        return [proposal & LINE_MASK for proposal in proposals]

    # pending degree adjustments

    def _pending_take(self, stream):
        for position, (entry_stream, total) in enumerate(self.pending):
            if entry_stream == stream:
                del self.pending[position]
                return total
        return 0

    def _pending_add(self, stream, amount):
        for position, (entry_stream, total) in enumerate(self.pending):
            if entry_stream == stream:
                total = min(max(total + amount, -PENDING_LIMIT), PENDING_LIMIT)
                self.pending[position] = (stream, total)
                return
        if len(self.pending) == PENDING_ENTRIES:
            del self.pending[0]
            self.counters[COUNTER["DEGREE_ADJ_DROP"]] += 1
        self.pending.append((stream, amount))

    # scanner

    def _scan(self, data, user):
        candidates = []
        if not self.ctrl & CTRL_POINTER_EN:
            return candidates
        for lane in range(BANKS):
            word = (data >> (64 * lane)) & 0xFFFFFFFFFFFFFFFF
            if word >> 48:
                continue
            line = (word >> 6) & LINE_MASK
            for number, region in enumerate(self.regions):
                if region.active and region.base <= line < region.limit:
                    candidates.append(Candidate(line, user, 1, number))
                    break
        return candidates

    def _filter_match(self, value, tag):
        if not value >> 31:
            return False
        if value & ((1 << 29) - 1) != tag:
            return False
        epoch = (value >> 29) & 3
        return epoch == self.epoch or epoch == (self.epoch - 1) & 3

    # one core cycle

    def step(self, desc=None, fill=None, hit=None, credit=False):
        """Runs one core cycle.

        desc is desc_data, fill is (fill_tdata, fill_tuser) and hit is
        hit_data, each None when its valid is low. They are accepted at the
        edge that ends the cycle. Returns pf_data of the request on the port in
        this cycle, or None.
        """
        t = self.cycle
        count = self.counters

        # stride table read, cycle 1
        first = self.descriptors.get(t - 1)
        if first is not None:
            buffered = buffer_find(self.stream_buffers[first.bank], first.row)
            if buffered is not None:
                first.buffered = self.stream_buffers[first.bank][buffered][1]
            first.read = self.stream_banks[first.bank][first.row]

        # stride update, cycle 3
        third = self.descriptors.get(t - 3)
        if third is not None:
            proposals = self._update_stream(third, t - 3)
            if proposals:
                count[COUNTER["STRIDE_PROPOSED"]] += len(proposals)
                self.stride_crossbar[t + 2] = [
                    Candidate(line, third.stream, 0, 0) for line in proposals
                ]

        # region compare, fill cycle 1
        fill_data = self.fills.pop(t - 1, None)
        if fill_data is not None:
            found = self._scan(*fill_data)
            if found:
                count[COUNTER["POINTER_FOUND"]] += len(found)
                self.pointer_crossbar[t + 2] = found

        # crossbar, stage X
        candidates = self.stride_crossbar.pop(t, []) + self.pointer_crossbar.pop(t, [])
        filter_drain = [False] * BANKS
        lookups = [None] * BANKS
        for bank in range(BANKS):
            on_bank = [candidate for candidate in candidates if candidate.bank == bank]
            buffer = self.filter_buffers[bank]
            stride_here = any(candidate.source == 0 for candidate in on_bank)
            if len(buffer) == FILTER_BUFFER_DEPTH and not stride_here:
                filter_drain[bank] = True
                count[COUNTER["FILTER_CONFLICT_DROP"]] += len(on_bank)
            elif on_bank:
                winner = on_bank[0]
                winner.read = self.filter_banks[bank][winner.row]
                lookups[bank] = winner
                count[COUNTER["FILTER_CONFLICT_DROP"]] += len(on_bank) - 1
            elif buffer:
                filter_drain[bank] = True

        # record and enqueue, stage Q
        recorded = [None] * BANKS
        for bank in range(BANKS):
            candidate = self.filter_record[bank]
            if candidate is None:
                continue
            if len(self.lane_queues[bank]) >= LANE_QUEUE_DEPTH:
                count[COUNTER["QUEUE_FULL_DROP"]] += 1
                continue
            remaining = self.filter_buffers[bank][1:] if filter_drain[bank] else self.filter_buffers[bank]
            if not buffer_can_take(remaining, candidate.row, FILTER_BUFFER_DEPTH):
                count[COUNTER["FILTER_RECORD_DROP"]] += 1
                continue
            candidate.epoch = self.epoch
            recorded[bank] = candidate

        # filter compare, stage F
        passed = [None] * BANKS
        for bank in range(BANKS):
            candidate = self.filter_lookup[bank]
            if candidate is None:
                continue
            record = recorded[bank]
            position = buffer_find(self.filter_buffers[bank], candidate.row)
            if record is not None and record.row == candidate.row:
                value = 1 << 31 | record.epoch << 29 | record.tag
            elif position is not None:
                value = self.filter_buffers[bank][position][1]
            else:
                value = candidate.read
            if self._filter_match(value, candidate.tag):
                count[COUNTER["FILTER_DUPLICATE"]] += 1
            else:
                passed[bank] = candidate

        if any(self.filter_lookup) or any(self.filter_record):
            self.filter_active_cycles.append(t)

        # arbiter, stage R
        grant = None
        if self.ctrl & CTRL_ISSUE_EN and self.credits > 0:
            for offset in range(BANKS):
                lane = (self.round_robin + offset) % BANKS
                if self.lane_queues[lane]:
                    grant = lane
                    break

        # request on the port, stage P
        output = None
        if self.stage_p is not None:
            candidate = self.stage_p
            output = pack_request(
                candidate.line,
                candidate.stream,
                candidate.source,
                candidate.region,
                candidate.epoch,
                candidate.bank,
                self.issued,
            )
            self.issued += 1
            count[COUNTER["PF_ISSUED"]] += 1

        # tracker reads
        track_reads = []
        if self.hit_in is not None:
            line = self.hit_in
            track_reads.append(("lookup", line_bank(line), line_row(line), line, 0))
        record_served = False
        if self.record_queue:
            line, stream = self.record_queue[0]
            if all(line_bank(line) != read[1] for read in track_reads):
                track_reads.append(("record", line_bank(line), line_row(line), line, stream))
                record_served = True
        read_banks = {read[1] for read in track_reads}
        track_reads = [read + (self.track_banks[read[1]][read[2]],) for read in track_reads]

        # tracker compare
        track_writes = []
        adjustments = []
        for kind, bank, row, line, stream, read in self.track_reads:
            position = buffer_find(self.track_buffers[bank], row)
            value = self.track_buffers[bank][position][1] if position is not None else read
            valid = value >> 63
            old_stream = (value >> 42) & 0x7FF
            old_line = value & LINE_MASK
            if kind == "lookup":
                if valid and old_line == line:
                    count[COUNTER["TRACK_USEFUL"]] += 1
                    adjustments.append((old_stream, 1))
                    track_writes.append((bank, row, 0))
            else:
                if valid:
                    count[COUNTER["TRACK_UNUSED"]] += 1
                    adjustments.append((old_stream, -1))
                track_writes.append((bank, row, 1 << 63 | stream << 42 | line))

        # end of cycle: stream table
        for bank in range(BANKS):
            if first is not None and first.bank == bank:
                continue
            if self.stream_buffers[bank]:
                row, entry = self.stream_buffers[bank].pop(0)
                self.stream_banks[bank][row] = entry
        fourth = self.descriptors.get(t - 4)
        if fourth is not None:
            if not buffer_insert(self.stream_buffers[fourth.bank], fourth.row, fourth.updated, STREAM_BUFFER_DEPTH):
                count[COUNTER["STREAM_WB_DROP"]] += 1

        # end of cycle: pending degree table
        second = self.descriptors.get(t - 2)
        if second is not None:
            second.adjust = self._pending_take(second.stream)
        for stream, amount in adjustments:
            self._pending_add(stream, amount)

        # end of cycle: filter and lane queues
        for bank in range(BANKS):
            if filter_drain[bank]:
                row, value = self.filter_buffers[bank].pop(0)
                self.filter_banks[bank][row] = value
            record = recorded[bank]
            if record is not None:
                value = 1 << 31 | record.epoch << 29 | record.tag
                buffer_insert(self.filter_buffers[bank], record.row, value, FILTER_BUFFER_DEPTH)
        granted = None
        if grant is not None:
            granted = self.lane_queues[grant].popleft()
            self.round_robin = (grant + 1) % BANKS
        for bank in range(BANKS):
            if recorded[bank] is not None:
                self.lane_queues[bank].append(recorded[bank])
        self.filter_lookup = lookups
        self.filter_record = passed

        # end of cycle: issue registers and credits
        self.stage_p = self.stage_a
        self.stage_a = granted
        credits = self.credits - (1 if grant is not None else 0)
        if self.credit_in:
            if credits < self.credit_limit:
                credits += 1
            else:
                count[COUNTER["CREDIT_DROP"]] += 1
        self.credits = credits
        self.credit_in = bool(credit)

        # end of cycle: tracker
        for bank in range(BANKS):
            if bank not in read_banks and self.track_buffers[bank]:
                row, value = self.track_buffers[bank].pop(0)
                self.track_banks[bank][row] = value
        for bank, row, value in track_writes:
            if not buffer_insert(self.track_buffers[bank], row, value, TRACK_BUFFER_DEPTH):
                count[COUNTER["TRACK_WB_DROP"]] += 1
        if record_served:
            self.record_queue.popleft()
        if output is not None:
            if len(self.record_queue) + (1 if record_served else 0) >= RECORD_QUEUE_DEPTH:
                count[COUNTER["TRACK_RECORD_DROP"]] += 1
            else:
                fields = unpack_request(output)
                self.record_queue.append((fields["line"], fields["stream"]))
        self.track_reads = track_reads

        # end of cycle: epoch
        if self.filter_window and self.epoch_counter >= self.filter_window - 1:
            self.epoch_counter = 0
            self.epoch = (self.epoch + 1) & 3
        else:
            self.epoch_counter = (self.epoch_counter + 1) & 0xFFFFFF

        # accept inputs
        if desc is not None:
            self.descriptors[t] = Descriptor((desc >> 64) & 0xFFFFFFFFFFFFFFFF, desc)
            count[COUNTER["DESC_ACCEPTED"]] += 1
        if fill is not None:
            self.fills[t] = (fill[0], fill[1] & 0x7FF)
            count[COUNTER["FILL_ACCEPTED"]] += 1
        self.hit_in = None
        if hit is not None:
            self.hit_in = hit & LINE_MASK
            count[COUNTER["HIT_ACCEPTED"]] += 1
        self.descriptors.pop(t - 7, None)

        self.cycle = t + 1
        return output

    def busy(self):
        t = self.cycle
        return bool(
            any(accepted >= t - 5 for accepted in self.descriptors)
            or self.fills
            or self.stride_crossbar
            or self.pointer_crossbar
            or any(self.filter_lookup)
            or any(self.filter_record)
            or self.stage_a is not None
            or self.stage_p is not None
            or self.credit_in
            or (self.ctrl & CTRL_ISSUE_EN and self.credits > 0 and any(self.lane_queues))
            or self.record_queue
            or self.track_reads
            or self.hit_in is not None
        )
