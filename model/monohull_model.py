"""Reference model of Monohull-SVC at transaction level, exact to the bit at the registers and the veto word."""

from collections import deque

QUEUE_DEPTH = 32
WINDOW = 255
CLOSE_SPACING = 32
LINKS = 4
SOURCES = 16

# Times are lower bounds in clk cycles from the release of rst_n. A decision that would change
# within TIMING_MARGIN cycles of an event, or before SETTLE_CYCLES after it, is left open.
SWEEP_END = 259
TIMING_MARGIN = 4
SETTLE_CYCLES = 40
WRITE_CYCLES = 40
SYNC_CYCLES = 64
RECORD_SETTLE_CYCLES = 32

MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF
MASK48 = (1 << 48) - 1
COUNTER_MAX = 0xFFFF

# global registers
ID = 0x0000
DEADLINE = 0x0001
STATUS = 0x0002
SHOTS_CLOSED = 0x0010
LATE_RECORDS = 0x0011
OUT_OF_WINDOW = 0x0012
READ_DROPS = 0x0013
TIMING_OVERRUN = 0x0014
TIMING_ORDER = 0x0015
REJECTED_BASE = 0x0018
COUNTERS = (SHOTS_CLOSED, LATE_RECORDS, OUT_OF_WINDOW, READ_DROPS, TIMING_OVERRUN, TIMING_ORDER,
            REJECTED_BASE, REJECTED_BASE + 1, REJECTED_BASE + 2, REJECTED_BASE + 3)

# group registers
GROUP_BASE = 0x1000
GROUP_STRIDE = 0x100
L_BASE = 0x00
L_WORDS = 9
THRESHOLD = 0x10
SETUP = 0x11
CONTROL = 0x12
COMMIT = 0x13
MEAN_BASE = 0x20
COV_BASE = 0x40
TRIANGLE = 36

# stimulus operations
OP_END = 0x00
OP_WRITE = 0x01
OP_SHOT = 0x02
OP_RECORD = 0x03
OP_WAIT = 0x04
OP_READ = 0x05
OP_SYNC = 0x06


class Unspecified(Exception):
    """Stimulus whose outcome the interface specification leaves open."""


def group_address(group, offset):
    return GROUP_BASE + GROUP_STRIDE * group + offset


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def triangle_index(row, column):
    return row * (row + 1) // 2 + column


def pack_features(features):
    word = 0
    for n, value in enumerate(features):
        word |= (value & 0x7FFF) << (15 * n)
    return word


def unpack_features(word):
    return tuple((word >> (15 * n)) & 0x7FFF for n in range(4))


def setup_value(source_a, source_b, shift, update_shift):
    return source_a | source_b << 4 | shift << 8 | update_shift << 12


def pack_factor_word(factor, word):
    value = 0
    for n in range(4):
        value |= (factor[4 * word + n] & MASK16) << (16 * n)
    return value


def deviations(x, mean):
    return [x[i] - (mean[i] >> 8) for i in range(8)]


def project(factor, d, shift):
    y = []
    for j in range(8):
        total = 0
        for i in range(j, 8):
            total += factor[triangle_index(i, j)] * d[i]
        y.append(sat16(total >> shift))
    return y


def accumulate(y):
    total = sum(value * value for value in y)
    return total & MASK32, total >> 32 != 0


def update_mean(mean, x, update_shift):
    return [mean[i] + ((256 * x[i] - mean[i]) >> update_shift) for i in range(8)]


def update_covariance(covariance, d, update_shift):
    result = list(covariance)
    for i in range(8):
        for j in range(i + 1):
            k = triangle_index(i, j)
            result[k] = covariance[k] + ((d[i] * d[j] - covariance[k]) >> update_shift)
    return result


class Group:
    def __init__(self):
        self.shadow_factor = [0] * TRIANGLE
        self.shadow_threshold = 0
        self.shadow_setup = 0
        self.factor = [0] * TRIANGLE
        self.threshold = 0
        self.setup = 0
        self.control = 0
        self.enabled = False
        self.frozen = False
        self.mean = [0] * 8
        self.covariance = [0] * TRIANGLE

    def commit(self):
        self.factor = list(self.shadow_factor)
        self.threshold = self.shadow_threshold
        self.setup = self.shadow_setup

    def sources(self):
        return self.setup & 0xF, (self.setup >> 4) & 0xF

    def shift(self):
        return (self.setup >> 8) & 0xF

    def update_shift(self):
        return (self.setup >> 12) & 0xF


class Record:
    def __init__(self, link, source, pulse_id, features):
        self.link = link
        self.source = source
        self.pulse_id = pulse_id
        self.features = features


class MonohullModel:
    def __init__(self, num_groups=3, revision="A0"):
        if not 3 <= num_groups <= 8:
            raise ValueError("NUM_GROUPS must lie in 3 to 8")
        if revision not in ("A0", "B0"):
            raise ValueError("revision must be A0 or B0")
        self.num_groups = num_groups
        self.revision = revision
        self.groups = [Group() for _ in range(num_groups)]
        self.deadline = 8
        self.overflow_flags = 0
        self.late_flag = 0
        self.counters = dict.fromkeys(COUNTERS, 0)

        # shots and records
        self.queue = []
        self.last_announced = None
        self.entries = {}
        self.links = [deque() for _ in range(LINKS)]
        self.veto_words = []
        self.closes = []

        # time
        self.now = 0
        self.last_shot_time = None
        self.shots_in_run = False
        self.pending = []
        self.last_close = None
        self.last_close_firm = False
        self.last_event = None
        self.records_settled = True

    # counters and flags
    def _count(self, address):
        self.counters[address] = min(self.counters[address] + 1, COUNTER_MAX)

    def _late(self):
        self._count(LATE_RECORDS)
        if self.revision == "B0":
            self.late_flag = 1

    def _event(self, time):
        if self.last_event is None or time > self.last_event:
            self.last_event = time

    # timing input
    def shot(self, pulse_id, gap=0):
        pulse_id &= MASK48
        if self.now < SWEEP_END + TIMING_MARGIN:
            raise Unspecified("announcement before the bank sweep has ended")
        exact = self.shots_in_run
        if self.last_shot_time is None:
            time = self.now
        else:
            time = max(self.now, self.last_shot_time + gap)
        if not exact:
            self.pending = [(close, False) for close, _ in self.pending]
            self.last_close_firm = False
        self.now = time
        self.last_shot_time = time
        self.shots_in_run = True
        self._event(time)

        # queue occupancy
        self.pending = [(close, firm) for close, firm in self.pending if close > time - TIMING_MARGIN]
        sure = sum(1 for close, firm in self.pending if firm and close > time + TIMING_MARGIN)
        full_low = len(self.queue) + sure >= QUEUE_DEPTH
        full_high = len(self.queue) + len(self.pending) >= QUEUE_DEPTH
        if full_low != full_high:
            raise Unspecified("queue-full decision within the timing margin of a close")
        in_order = self.last_announced is None or pulse_id > self.last_announced
        if not in_order and full_high:
            raise Unspecified("announcement out of order while the queue is full")
        if not in_order:
            self._count(TIMING_ORDER)
            return
        if full_high:
            self._count(TIMING_OVERRUN)
            return

        self.queue.append(pulse_id)
        self.last_announced = pulse_id
        self._close_due(time)
        if any(self.links):
            self.records_settled = False
        self._drain_links()

    def _close_due(self, time):
        due = max(self.deadline, 1)
        while self.queue and self.last_announced >= self.queue[0] + due:
            pulse_id = self.queue.pop(0)
            if self.last_close is None or self.last_close + CLOSE_SPACING <= time:
                close, firm = time, self.shots_in_run
            else:
                close, firm = self.last_close + CLOSE_SPACING, self.last_close_firm and self.shots_in_run
            self.pending.append((close, firm))
            self.last_close = close
            self.last_close_firm = firm
            self._event(close)
            self._close(pulse_id)

    def _close(self, pulse_id):
        entry = self.entries.pop(pulse_id, {})
        veto_bits = 0
        missing_bits = 0
        detail = []
        for index, group in enumerate(self.groups):
            if not group.enabled:
                detail.append(None)
                continue
            source_a, source_b = group.sources()
            if source_a not in entry or source_b not in entry:
                veto_bits |= 1 << index
                missing_bits |= 1 << index
                detail.append({"present": False, "score": None, "overflow": False, "veto": True})
                continue
            x = entry[source_a].features + entry[source_b].features
            d = deviations(x, group.mean)
            y = project(group.factor, d, group.shift())
            score, overflow = accumulate(y)
            veto = score > group.threshold or (self.revision == "B0" and overflow)
            if veto:
                veto_bits |= 1 << index
            if overflow:
                self.overflow_flags |= 1 << index

            # statistics
            if not group.frozen:
                group.covariance = update_covariance(group.covariance, d, group.update_shift())
                group.mean = update_mean(group.mean, x, group.update_shift())
            detail.append({"present": True, "score": score, "overflow": overflow, "veto": veto, "y": y})

        self._count(SHOTS_CLOSED)
        self.veto_words.append(pulse_id | veto_bits << 48 | missing_bits << 56)
        self.closes.append({"pulse_id": pulse_id, "groups": detail})

    # records
    def record(self, link, source, pulse_id, features):
        if isinstance(features, int):
            features = unpack_features(features)
        pulse_id &= MASK48
        fifo = self.links[link]
        if fifo and pulse_id < fifo[-1].pulse_id:
            raise Unspecified("record behind a held record of a later pulse on the same link")
        fifo.append(Record(link, source & 0xF, pulse_id, tuple(value & 0x7FFF for value in features)))
        self.records_settled = False
        self._drain(link)

    def _classify(self, pulse_id):
        if self.last_announced is None:
            return "held"
        if pulse_id in self.queue:
            # An open record is never more than 31 pulses after the oldest open shot here, because
            # the model closes due shots at once. Only the hardware holds records while closes wait.
            return "accept"
        if pulse_id <= self.last_announced:
            return "late"
        if pulse_id - self.last_announced <= WINDOW:
            return "held"
        return "out_of_window"

    def _drain(self, link):
        fifo = self.links[link]
        while fifo:
            head = fifo[0]
            outcome = self._classify(head.pulse_id)
            if outcome == "held":
                return
            fifo.popleft()
            if outcome == "accept":
                entry = self.entries.setdefault(head.pulse_id, {})
                earlier = entry.get(head.source)
                if earlier is not None and earlier.link != head.link:
                    raise Unspecified("records for one shot and source on two inputs")
                entry[head.source] = head
            elif outcome == "late":
                self._late()
            else:
                self._count(OUT_OF_WINDOW)

    def _drain_links(self):
        for link in range(LINKS):
            self._drain(link)

    def held_records(self):
        return sum(len(fifo) for fifo in self.links)

    # waits
    def wait(self, cycles):
        self.now += cycles
        self.shots_in_run = False
        if cycles >= RECORD_SETTLE_CYCLES:
            self.records_settled = True

    def sync(self):
        self.wait(SYNC_CYCLES)

    # settling checks
    def _require_settled(self, what):
        if self.last_event is not None and self.now < self.last_event + SETTLE_CYCLES:
            raise Unspecified(what + " too close to a close or an announcement")

    def _require_idle(self, what):
        if self.last_close is not None and self.last_close > self.now:
            raise Unspecified(what + " while decided closes are still waiting")

    def _require_records_settled(self, what):
        if not self.records_settled:
            raise Unspecified(what + " while records may still be in flight")

    # register writes
    def write(self, address, value):
        address &= 0xFFFF
        value &= (1 << 64) - 1
        group, offset = self._decode(address)
        if group is None:
            self._write_global(address, value)
        else:
            self._write_group(self.groups[group], offset, value)
        self.now += WRITE_CYCLES
        self.shots_in_run = False

    def _decode(self, address):
        if GROUP_BASE <= address < GROUP_BASE + GROUP_STRIDE * self.num_groups:
            return (address - GROUP_BASE) // GROUP_STRIDE, (address - GROUP_BASE) % GROUP_STRIDE
        return None, address

    def _write_global(self, address, value):
        if address == DEADLINE:
            self._require_idle("DEADLINE write")
            self.deadline = value & 0x1F
            if self.last_announced is not None:
                self.shots_in_run = False
                self._close_due(self.now)
                self._drain_links()
        elif address == STATUS:
            self._require_settled("STATUS write")
            self.overflow_flags &= ~(value >> 8) & 0xFF
            if value >> 16 & 1:
                self.late_flag = 0

    def _write_group(self, group, offset, value):
        if L_BASE <= offset < L_BASE + L_WORDS:
            word = offset - L_BASE
            for n in range(4):
                group.shadow_factor[4 * word + n] = to_signed(value >> (16 * n), 16)
        elif offset == THRESHOLD:
            group.shadow_threshold = value & MASK32
        elif offset == SETUP:
            group.shadow_setup = value & MASK16
        elif offset == CONTROL:
            self._require_idle("CONTROL write")
            group.control = value & 0x3
            group.enabled = bool(group.control & 1)
            group.frozen = bool(group.control & 2)
        elif offset == COMMIT:
            self._require_idle("COMMIT write")
            group.commit()
        elif MEAN_BASE <= offset < MEAN_BASE + 8:
            self._require_settled("MEAN write")
            group.mean[offset - MEAN_BASE] = value & 0x7F_FFFF
        elif COV_BASE <= offset < COV_BASE + TRIANGLE:
            self._require_settled("COV write")
            group.covariance[offset - COV_BASE] = to_signed(value, 32)

    # register reads
    def read(self, address):
        address &= 0xFFFF
        group, offset = self._decode(address)
        if group is None:
            value = self._read_global(address)
        else:
            value = self._read_group(self.groups[group], offset)
        self.shots_in_run = False
        return value

    def _read_global(self, address):
        if address == ID:
            return 0x4D48_0000 | self.num_groups
        if address == DEADLINE:
            return self.deadline
        if address == STATUS:
            if self.now < SWEEP_END + TIMING_MARGIN:
                raise Unspecified("STATUS read before the bank sweep has surely ended")
            self._require_settled("STATUS read")
            self._require_records_settled("STATUS read")
            announced = self.last_announced is not None
            return 1 | int(announced) << 1 | self.overflow_flags << 8 | self.late_flag << 16
        if address in self.counters:
            if address in (LATE_RECORDS, OUT_OF_WINDOW):
                self._require_records_settled("record counter read")
            else:
                self._require_settled("counter read")
            return self.counters[address]
        return 0

    def _read_group(self, group, offset):
        if L_BASE <= offset < L_BASE + L_WORDS:
            return pack_factor_word(group.shadow_factor, offset - L_BASE)
        if offset == THRESHOLD:
            return group.shadow_threshold
        if offset == SETUP:
            return group.shadow_setup
        if offset == CONTROL:
            self._require_settled("CONTROL read")
            return group.control | int(group.enabled) << 8 | int(group.frozen) << 9
        if offset == COMMIT:
            self._require_settled("COMMIT read")
            return 0
        if MEAN_BASE <= offset < MEAN_BASE + 8:
            self._require_settled("MEAN read")
            return group.mean[offset - MEAN_BASE]
        if COV_BASE <= offset < COV_BASE + TRIANGLE:
            self._require_settled("COV read")
            return group.covariance[offset - COV_BASE] & MASK32
        return 0

    # stimulus files
    def run(self, operations):
        """Apply (w0, w1) operations and return the list of READs whose expected value differs."""
        mismatches = []
        for index, (first, second) in enumerate(operations):
            code = first >> 56
            if code == OP_WRITE:
                self.write(first & 0xFFFF, second)
            elif code == OP_SHOT:
                self.shot(first & MASK48, second)
            elif code == OP_RECORD:
                link = (first >> 52) & 0xF
                source = (first >> 48) & 0xF
                self.record(link, source, first & MASK48, second & ((1 << 60) - 1))
            elif code == OP_WAIT:
                self.wait(first & MASK32)
            elif code == OP_READ:
                value = self.read(first & 0xFFFF)
                if value != second:
                    mismatches.append((index, first & 0xFFFF, second, value))
            elif code == OP_SYNC:
                self.sync()
            elif code == OP_END:
                break
            else:
                raise ValueError("unknown operation %#x at %d" % (code, index))
        return mismatches


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_operations(path):
    words = read_hex(path)
    if len(words) % 2:
        raise ValueError(path + " holds an odd number of words")
    return list(zip(words[0::2], words[1::2]))


def read_veto_words(path):
    words = read_hex(path)
    if not words or words[0] != len(words) - 1:
        raise ValueError(path + " has a count that does not match its words")
    return words[1:]
