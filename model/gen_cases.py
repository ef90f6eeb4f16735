"""Writes the stimulus and expected veto words of each case in tests/cases, from fixed seeds."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import monohull_model as mm
from monohull_model import (COMMIT, CONTROL, COV_BASE, DEADLINE, ID, L_BASE, L_WORDS, LATE_RECORDS, MASK32,
                            MEAN_BASE, OUT_OF_WINDOW, READ_DROPS, REJECTED_BASE, SETUP, SHOTS_CLOSED, STATUS,
                            THRESHOLD, TIMING_ORDER, TIMING_OVERRUN, TRIANGLE, group_address, pack_factor_word,
                            pack_features, setup_value, triangle_index)

NUM_GROUPS = 3

CASE_NAMES = ("workload", "absent", "reload", "saturation", "jump", "config")
READ_CYCLES = 40
WRITE_EXTRA_CYCLES = 10
END_CYCLES = 2000


class Case:
    def __init__(self, name, revision, num_groups):
        self.name = name
        self.num_groups = num_groups
        self.model = mm.MonohullModel(num_groups, revision)
        self.operations = []
        self.reads = 0
        self.writes = 0

    def write(self, address, value):
        self.model.write(address, value)
        self.operations.append((mm.OP_WRITE << 56 | address, value & ((1 << 64) - 1)))
        self.writes += 1

    def read(self, address):
        value = self.model.read(address)
        self.operations.append((mm.OP_READ << 56 | address, value))
        self.reads += 1
        return value

    def shot(self, pulse_id, gap):
        self.model.shot(pulse_id, gap)
        self.operations.append((mm.OP_SHOT << 56 | pulse_id, gap))

    def record(self, link, source, pulse_id, features):
        if any(not 0 <= value <= 32767 for value in features):
            raise ValueError("%s: feature outside 15 bits" % self.name)
        self.model.record(link, source, pulse_id, features)
        self.operations.append((mm.OP_RECORD << 56 | link << 52 | source << 48 | pulse_id, pack_features(features)))

    def wait(self, cycles):
        self.model.wait(cycles)
        self.operations.append((mm.OP_WAIT << 56 | cycles, 0))

    def sync(self):
        self.model.sync()
        self.operations.append((mm.OP_SYNC << 56, 0))

    def end(self):
        if self.model.held_records():
            raise RuntimeError(self.name + " ends with held records")
        self.operations.append((mm.OP_END << 56, 0))

    def group_address(self, group, offset):
        if not 0 <= group < self.num_groups:
            raise ValueError("%s: there is no group %d among %d" % (self.name, group, self.num_groups))
        return group_address(group, offset)

    def group_write(self, group, offset, value):
        self.write(self.group_address(group, offset), value)

    def group_read(self, group, offset):
        return self.read(self.group_address(group, offset))

    def load_set(self, group, factor, threshold, setup):
        shadow = self.model.groups[group].shadow_factor
        for word in range(L_WORDS):
            # a word that already holds its value is not sent again
            if pack_factor_word(factor, word) != pack_factor_word(shadow, word):
                self.group_write(group, L_BASE + word, pack_factor_word(factor, word))
        self.group_write(group, THRESHOLD, threshold)
        self.group_write(group, SETUP, setup)

    def configure_group(self, group, factor, threshold, setup, mean=None, control=1):
        self.load_set(group, factor, threshold, setup)
        if mean is not None:
            for index, value in enumerate(mean):
                self.group_write(group, MEAN_BASE + index, value)
        self.group_write(group, COMMIT, 1)
        self.group_write(group, CONTROL, control)

    def read_counters(self):
        for address in (SHOTS_CLOSED, LATE_RECORDS, OUT_OF_WINDOW, READ_DROPS, TIMING_OVERRUN, TIMING_ORDER):
            self.read(address)
        for link in range(4):
            self.read(REJECTED_BASE + link)
        self.read(STATUS)

    def read_group_registers(self, group):
        offsets = [L_BASE + word for word in range(L_WORDS)] + [THRESHOLD, SETUP, CONTROL, COMMIT]
        offsets += [MEAN_BASE + index for index in range(8)] + [COV_BASE + k for k in range(TRIANGLE)]
        for offset in offsets:
            self.group_read(group, offset)

    def read_all_registers(self):
        self.read(ID)
        self.read(DEADLINE)
        self.read_counters()
        for group in range(self.num_groups):
            self.read_group_registers(group)

    def cycles(self):
        return self.model.now + READ_CYCLES * self.reads + WRITE_EXTRA_CYCLES * self.writes + END_CYCLES

    def save(self, directory, extra=None):
        with open(os.path.join(directory, self.name + ".stim.hex"), "w") as handle:
            for first, second in self.operations:
                handle.write("%016x\n%016x\n" % (first, second))
        write_veto_file(os.path.join(directory, self.name + ".veto.hex"), self.model.veto_words)


def write_veto_file(path, words):
    with open(path, "w") as handle:
        handle.write("%016x\n" % len(words))
        for word in words:
            handle.write("%016x\n" % word)


# integer noise
def normal(rng):
    """Returns a sample of about N(0, 1) in units of 1/4096, from integers only."""
    return sum(rng.randrange(4096) for _ in range(12)) - 24570


def clip15(value):
    return max(0, min(32767, value))


def diagonal_factor(value):
    factor = [0] * 36
    for i in range(8):
        factor[triangle_index(i, i)] = value
    return factor


class Source:
    def __init__(self, rng):
        self.mean = [rng.randrange(6000, 26000) for _ in range(4)]
        self.sigma = [rng.randrange(250, 900) for _ in range(4)]
        self.mixing = [[0] * 4 for _ in range(4)]
        for i in range(4):
            for j in range(i):
                self.mixing[i][j] = int(self.sigma[i] * (rng.random() - 0.5))
            self.mixing[i][i] = int(self.sigma[i] * 0.8)
        self.loading = [int(self.sigma[i] * (rng.random() - 0.5) * 0.8) for i in range(4)]

    def sample(self, rng, latent):
        noise = [normal(rng) for _ in range(4)]
        features = []
        for i in range(4):
            total = sum(self.mixing[i][j] * noise[j] for j in range(4)) + self.loading[i] * latent
            features.append(clip15(self.mean[i] + total // 4096))
        return features

    def block(self, scale=1.0):
        return [[scale * scale * sum(self.mixing[i][k] * self.mixing[j][k] for k in range(4))
                 for j in range(4)] for i in range(4)]

    def scaled_mean(self):
        return [256 * value for value in self.mean]


# group factors
def invert(matrix):
    size = len(matrix)
    work = [list(row) + [1.0 if i == j else 0.0 for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(work[row][column]))
        work[column], work[pivot] = work[pivot], work[column]
        divisor = work[column][column]
        work[column] = [value / divisor for value in work[column]]
        for row in range(size):
            if row != column and work[row][column] != 0.0:
                factor = work[row][column]
                work[row] = [a - factor * b for a, b in zip(work[row], work[column])]
    return [row[size:] for row in work]


def cholesky(matrix):
    size = len(matrix)
    lower = [[0.0] * size for _ in range(size)]
    for i in range(size):
        for j in range(i + 1):
            total = matrix[i][j] - sum(lower[i][k] * lower[j][k] for k in range(j))
            if i == j:
                lower[i][j] = math.sqrt(total)
            else:
                lower[i][j] = total / lower[j][j]
    return lower


def group_covariance(source_a, source_b, scale=1.0):
    covariance = [[0.0] * 8 for _ in range(8)]
    for offset, source in ((0, source_a), (4, source_b)):
        block = source.block(scale)
        for i in range(4):
            for j in range(4):
                covariance[offset + i][offset + j] += block[i][j]
    loading = [scale * value for value in source_a.loading + source_b.loading]
    for i in range(8):
        for j in range(8):
            covariance[i][j] += loading[i] * loading[j]
    return covariance


def precision_factor(covariance, gain=32):
    """Returns the integer factor and shift s whose score is about gain squared times d^T P d."""
    lower = cholesky(invert(covariance))
    largest = max(abs(lower[i][j]) for i in range(8) for j in range(i + 1))
    shift = 0
    while shift < 15 and largest * gain * (1 << (shift + 1)) <= 30000:
        shift += 1
    factor = [0] * 36
    for i in range(8):
        for j in range(i + 1):
            factor[triangle_index(i, j)] = int(round(lower[i][j] * gain * (1 << shift)))
    return factor, shift


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def group_scores(model, group):
    return [close["groups"][group]["score"] for close in model.closes
            if close["groups"][group] is not None and close["groups"][group]["present"]]


# streaming traffic
class Traffic:
    """Sends shots with one record per source, links carrying four sources each."""

    def __init__(self, case, rng, sources, used_sources=range(16)):
        self.case = case
        self.rng = rng
        self.sources = sources
        self.used_sources = list(used_sources)
        self.deferred = [[] for _ in range(4)]
        self.missing_probability = 0.006
        self.link_drop_probability = 0.002
        self.outlier_probability = 0.03
        self.burst_probability = 0.01
        self.defer_probability = 0.05

    def features(self, source, latent):
        rng = self.rng
        features = self.sources[source].sample(rng, latent)
        if rng.random() < self.outlier_probability:
            index = rng.randrange(4)
            sign = 1 if rng.random() < 0.5 else -1
            features[index] = clip15(features[index] + sign * rng.randint(8, 20) * self.sources[source].sigma[index])
        return features

    def send(self, pulse_id, gap, skip=()):
        case = self.case
        rng = self.rng
        case.shot(pulse_id, gap)
        latent = normal(rng)
        if rng.random() < self.burst_probability:
            latent += (6 if rng.random() < 0.5 else -6) * 4096
        order = list(range(4))
        rng.shuffle(order)
        for link in order:
            for record in self.deferred[link]:
                case.record(*record)
            self.deferred[link] = []
            sources = [source for source in self.used_sources if source // 4 == link]
            rng.shuffle(sources)
            dropped = rng.random() < self.link_drop_probability
            defer = rng.random() < self.defer_probability
            for source in sources:
                features = self.features(source, latent)
                if dropped or source in skip or rng.random() < self.missing_probability:
                    continue
                record = (link, source, pulse_id, features)
                if defer:
                    self.deferred[link].append(record)
                else:
                    case.record(*record)

    def flush_deferred(self):
        for link in range(4):
            for record in self.deferred[link]:
                self.case.record(*record)
            self.deferred[link] = []


# workload
WORKLOAD_PAIRS = ((0, 5), (1, 9), (6, 14), (10, 3), (12, 13), (15, 7), (2, 11), (4, 8))
WORKLOAD_UPDATE_SHIFTS = (6, 7, 5, 8, 6, 7, 5, 8)
WORKLOAD_QUANTILE_OFFSETS = (-0.02, 0.01, 0.0, 0.02, -0.01, 0.015, 0.005, -0.015)
WORKLOAD_TARGET_RATE = 0.25
WORKLOAD_GAPS = [32] * 300 + [35, 36] * 75


def used_sources(pairs):
    return sorted(set(source for pair in pairs for source in pair))


def workload_sources():
    rng = random.Random(0x4D48_0001)
    return [Source(rng) for _ in range(16)]


def build_workload(revision, num_groups, thresholds):
    case = Case("workload", revision, num_groups)
    sources = workload_sources()
    rng = random.Random(0x4D48_0002)
    case.wait(300)
    case.read(ID)
    case.read(DEADLINE)
    for group, (source_a, source_b) in enumerate(WORKLOAD_PAIRS[:num_groups]):
        factor, shift = precision_factor(group_covariance(sources[source_a], sources[source_b]))
        setup = setup_value(source_a, source_b, shift, WORKLOAD_UPDATE_SHIFTS[group])
        mean = sources[source_a].scaled_mean() + sources[source_b].scaled_mean()
        case.configure_group(group, factor, thresholds[group], setup, mean)

    traffic = Traffic(case, rng, sources)
    pulse_id = 0x0001_2345_0011
    for index, gap in enumerate(WORKLOAD_GAPS):
        traffic.send(pulse_id, 0 if index == 0 else gap)
        pulse_id += 1
    traffic.flush_deferred()

    # last shots out
    case.sync()
    case.shot(pulse_id + 7, 36)
    case.wait(400)
    case.read_counters()
    for index in range(8):
        case.group_read(0, MEAN_BASE + index)
    for k in (0, 1, 2, 20, 35):
        case.group_read(0, COV_BASE + k)
    case.group_read(num_groups - 1, MEAN_BASE + 5)
    case.group_read(num_groups - 1, COV_BASE + 27)
    case.group_read(1, COV_BASE + 9)
    case.group_read(2, CONTROL)
    case.read_all_registers()
    case.end()
    return case


def any_veto_rate(closes, thresholds):
    vetoed = 0
    for close in closes:
        for group, detail in enumerate(close["groups"]):
            if detail is not None and (not detail["present"] or detail["score"] > thresholds[group]):
                vetoed += 1
                break
    return vetoed / len(closes)


def workload(revision, num_groups):
    calibration = build_workload(revision, num_groups, [MASK32] * num_groups)
    scores = [group_scores(calibration.model, group) for group in range(num_groups)]
    best = None
    for step in range(41):
        base = 0.78 + 0.005 * step
        thresholds = [quantile(scores[group], base + WORKLOAD_QUANTILE_OFFSETS[group]) for group in range(num_groups)]
        rate = any_veto_rate(calibration.model.closes, thresholds)
        if best is None or abs(rate - WORKLOAD_TARGET_RATE) < abs(best[0] - WORKLOAD_TARGET_RATE):
            best = (rate, thresholds)
    return build_workload(revision, num_groups, best[1])


def veto_rates(words, num_groups):
    count = len(words)
    any_veto = sum(1 for word in words if (word >> 48) & 0xFF) / count
    per_group = [sum(1 for word in words if (word >> (48 + group)) & 1) / count for group in range(num_groups)]
    missing = [sum(1 for word in words if (word >> (56 + group)) & 1) / count for group in range(num_groups)]
    return any_veto, per_group, missing


# absent sources
ABSENT_PAIRS = ((0, 5), (10, 15), (4, 12), (1, 9), (2, 6), (3, 11), (7, 13), (8, 14))
ABSENT_EARLY_SOURCE = 4


def absent(revision, num_groups):
    case = Case("absent", revision, num_groups)
    rng = random.Random(0x4D48_0010)
    pairs = ABSENT_PAIRS[:num_groups]
    active = used_sources(pairs)
    case.wait(300)
    # with L at zero every score is 0, so only a missing source vetoes
    for group, (source_a, source_b) in enumerate(pairs):
        case.group_write(group, SETUP, setup_value(source_a, source_b, 0, 4))
        case.group_write(group, COMMIT, 1)
        case.group_write(group, CONTROL, 1)

    def features():
        return [16000 + rng.randrange(-300, 300) for _ in range(4)]

    # records ahead of the first announcement
    first = 0x0000_0ACE_0600
    case.record(ABSENT_EARLY_SOURCE // 4, ABSENT_EARLY_SOURCE, first, features())
    case.record(2, 8, first - 5, features())
    case.record(3, 12, first + 300, features())

    def phase(base, gap_after_jump, missing_sets, entry_gap):
        for k in range(16):
            pulse_id = base + k
            if k == 0:
                gap = entry_gap
            elif k <= 4:
                gap = gap_after_jump
            else:
                gap = 32
            case.shot(pulse_id, gap)
            for source in active:
                if source in missing_sets[k] or (pulse_id == first and source == ABSENT_EARLY_SOURCE):
                    continue
                case.record(source // 4, source, pulse_id, features())

    # right after reset: sources never written since the sweep
    first_missing = []
    for k in range(16):
        missing = {pairs[0][1], pairs[1][0]} if k < 4 else set(rng.sample(active, rng.randint(1, 3)))
        first_missing.append(missing)
    phase(first, 32, first_missing, 0)

    # same entries and tags after jumps of 2048 and 4096
    for jump in (2048, 4096):
        missing_sets = []
        for k in range(16):
            present = [source for source in active if source not in first_missing[k]]
            missing_sets.append(set(rng.sample(present, rng.randint(1, 3))))
        case.sync()
        phase(first + jump, 64, missing_sets, 32)

    case.sync()
    case.shot(first + 4096 + 15 + 8, 32)
    case.wait(400)
    case.read_counters()
    case.read_all_registers()
    case.end()
    return case


# reload of one group in mid-traffic
RELOAD_GROUP = 2
RELOAD_SHOTS = 60
RELOAD_WRITE_START = 16
RELOAD_OLD_QUANTILE = 0.9
RELOAD_NEW_QUANTILE = 0.6


def reload_sets():
    sources = workload_sources()
    source_a, source_b = WORKLOAD_PAIRS[RELOAD_GROUP]
    old_factor, old_shift = precision_factor(group_covariance(sources[source_a], sources[source_b]))
    new_factor, new_shift = precision_factor(group_covariance(sources[source_a], sources[source_b], 0.6), 16)
    return old_factor, old_shift, new_factor, new_shift


def build_reload(revision, num_groups, variant, thresholds):
    """variant: actual (commit in mid-traffic), old (no commit) or new (new set from the start)."""
    case = Case("reload", revision, num_groups)
    sources = workload_sources()
    rng = random.Random(0x4D48_0020)
    pairs = WORKLOAD_PAIRS[:num_groups]
    old_factor, old_shift, new_factor, new_shift = reload_sets()
    old_threshold, new_threshold = thresholds
    case.wait(300)
    for group, (source_a, source_b) in enumerate(pairs):
        setup = setup_value(source_a, source_b, 0, WORKLOAD_UPDATE_SHIFTS[group])
        mean = sources[source_a].scaled_mean() + sources[source_b].scaled_mean()
        if group == RELOAD_GROUP:
            if variant == "new":
                factor, threshold, shift = new_factor, new_threshold, new_shift
            else:
                factor, threshold, shift = old_factor, old_threshold, old_shift
        else:
            factor, shift = precision_factor(group_covariance(sources[source_a], sources[source_b]))
            threshold = 60000
        case.configure_group(group, factor, threshold, setup | shift << 8, mean)

    source_a, source_b = pairs[RELOAD_GROUP]
    new_setup = setup_value(source_a, source_b, new_shift, WORKLOAD_UPDATE_SHIFTS[RELOAD_GROUP])
    reload_writes = [(L_BASE + word, pack_factor_word(new_factor, word)) for word in range(L_WORDS)]
    reload_writes += [(THRESHOLD, new_threshold), (SETUP, new_setup)]
    commit_shot = RELOAD_WRITE_START + len(reload_writes)

    traffic = Traffic(case, rng, sources, used_sources(pairs))
    pulse_id = 0x0000_7700_00F0
    commit_index = None
    for index in range(RELOAD_SHOTS):
        traffic.send(pulse_id, 0 if index == 0 else 32)
        pulse_id += 1
        if RELOAD_WRITE_START <= index < commit_shot:
            offset, value = reload_writes[index - RELOAD_WRITE_START]
            case.group_write(RELOAD_GROUP, offset, value)
        if index == commit_shot:
            commit_index = len(case.model.veto_words)
            if variant != "old":
                case.group_write(RELOAD_GROUP, COMMIT, 1)
    traffic.flush_deferred()

    case.sync()
    case.shot(pulse_id + 7, 32)
    case.wait(400)
    for word in range(L_WORDS):
        case.group_read(RELOAD_GROUP, L_BASE + word)
    for offset in (THRESHOLD, SETUP, CONTROL, COMMIT, MEAN_BASE, MEAN_BASE + 7, COV_BASE, COV_BASE + 35):
        case.group_read(RELOAD_GROUP, offset)
    case.read_counters()
    case.read_all_registers()
    case.end()
    return case, commit_index


def reload(revision, num_groups):
    def scores(variant):
        return group_scores(build_reload(revision, num_groups, variant, (MASK32, MASK32))[0].model, RELOAD_GROUP)

    thresholds = (quantile(scores("old"), RELOAD_OLD_QUANTILE), quantile(scores("new"), RELOAD_NEW_QUANTILE))
    actual, commit_index = build_reload(revision, num_groups, "actual", thresholds)
    old_words = build_reload(revision, num_groups, "old", thresholds)[0].model.veto_words
    new_words = build_reload(revision, num_groups, "new", thresholds)[0].model.veto_words
    words = actual.model.veto_words
    if words != old_words[:commit_index] + new_words[commit_index:]:
        raise RuntimeError("reload: the committed run is not the old set followed by the new set")
    if old_words[commit_index:] == new_words[commit_index:]:
        raise RuntimeError("reload: the sets give the same words after the commit")
    return actual, old_words, new_words, commit_index


# saturation and overflow
SATURATION_SHOTS = 44
SATURATION_STATUS_CHECKS = (15, 39)


class Design:
    """Group settings for one saturation check, with its designed records and scores by shot index."""

    def __init__(self, factor, threshold, setup, mean, control, records, scores=None, statistics=False):
        self.factor = factor
        self.threshold = threshold
        self.setup = setup
        self.mean = [mean] * 8
        self.control = control
        self.records = records
        self.scores = scores or {}
        self.statistics = statistics

    def sources(self):
        return {self.setup & 0xF, (self.setup >> 4) & 0xF}


def saturation_designs():
    exact_sum = [0] * 36
    for i in range(8):
        for j in range(i + 1):
            exact_sum[triangle_index(i, j)] = 32767 if i == j else -32768
    return (
        # one element saturates (y1 = 64,000)
        Design(diagonal_factor(8192), 1_000_000_000, setup_value(0, 1, 12, 4), 256 * 200, 3,
               {3: {0: [200, 32200, 200, 200], 1: [200] * 4}}, {3: 1_073_676_289}),
        # squares reach 2^32 and more
        Design(diagonal_factor(8192), 1_000_000, setup_value(2, 3, 12, 4), 256 * 30000, 3,
               {6: {2: [0, 0, 0, 0], 3: [30005, 30000, 30000, 30000]}, 9: {2: [0, 0, 0, 0], 3: [0, 0, 0, 0]},
                12: {2: [32767] * 4}}, {6: 100, 9: 0}),
        # the column sum saturates, not the products
        Design([4096] * 36, 3_570_000_000, setup_value(4, 5, 12, 3), 256 * 10000, 1,
               {15: {4: [14200] * 4, 5: [14200] * 4}}, statistics=True),
        # the shift rounds toward minus infinity
        Design(diagonal_factor(1), 0, setup_value(6, 7, 1, 4), 256 * 100, 3,
               {18: {6: [99, 100, 100, 100]}, 21: {7: [100, 100, 101, 100]}}),
        # one source twice, saturating at exactly 32,768
        Design(diagonal_factor(8192), 500_000_000, setup_value(10, 10, 12, 4), 256 * 16383 + 128, 3,
               {24: {10: [32767] * 4}, 27: {10: [0] * 4}}, {24: 4_294_443_016, 27: 4_293_918_752}),
        # column sums beyond 32 bits before the shift
        Design(exact_sum, 1_000_000_000, setup_value(8, 9, 15, 5), 256 * 16384, 3,
               {30: {8: [32767, 0, 32767, 0], 9: [0, 32767, 0, 32767]}, 33: {8: [32767, 0, 0, 0], 9: [0] * 4}},
               {33: 1_610_285_061}, statistics=True),
    )


def saturation(revision, num_groups):
    case = Case("saturation", revision, num_groups)
    rng = random.Random(0x4D48_0030)
    designs = saturation_designs()
    centers = {0: 200, 1: 200, 2: 30000, 3: 30000, 4: 10000, 5: 10000, 6: 100, 7: 100, 10: 16383}

    def normal_features(source):
        if source in (6, 7):
            return [100] * 4
        if source in (8, 9):
            return [16384 + rng.randrange(-8000, 8001) for _ in range(4)]
        return [centers[source] + rng.randrange(-50, 51) for _ in range(4)]

    def close_all(next_pulse_id):
        case.sync()
        case.shot(next_pulse_id + 7, 32)
        case.wait(400)
        return next_pulse_id + 8

    def read_statistics(turn):
        for group, design in enumerate(turn):
            if design.statistics:
                for index in (0, 7):
                    case.group_read(group, MEAN_BASE + index)
                for k in (0, 1, 35):
                    case.group_read(group, COV_BASE + k)

    # With fewer groups than designs, the designs take turns on the groups, and every shot of a
    # turn closes before the next turn loads its sets.
    turns = [designs[start:start + num_groups] for start in range(0, len(designs), num_groups)]
    pulse_id = 0x0000_5A70_0000
    pulse_of = {}
    end = 0
    case.wait(300)
    for number, turn in enumerate(turns):
        if number > 0:
            pulse_id = close_all(pulse_id)
            read_statistics(turns[number - 1])
        for group, design in enumerate(turn):
            case.configure_group(group, design.factor, design.threshold, design.setup, design.mean, design.control)
        if number > 0:
            for group in range(len(turn), num_groups):
                case.group_write(group, CONTROL, 0)

        records = {}
        for design in turn:
            for index, chosen in design.records.items():
                records.setdefault(index, {}).update(chosen)
        sources = sorted(set().union(*(design.sources() for design in turn)))
        start = end
        end = SATURATION_SHOTS if number == len(turns) - 1 else max(records) + 1
        for index in range(start, end):
            pulse_of[index] = pulse_id
            case.shot(pulse_id, 0 if index == 0 else 32)
            for source in sources:
                features = records.get(index, {}).get(source) or normal_features(source)
                case.record(source // 4, source, pulse_id, features)
            pulse_id += 1

            # overflow bits, one cleared and then all
            if index == SATURATION_STATUS_CHECKS[0]:
                case.wait(64)
                case.read(STATUS)
                case.write(STATUS, 1 << (8 + turns[0].index(designs[1])))
                case.read(STATUS)
            if index == SATURATION_STATUS_CHECKS[1]:
                case.wait(64)
                case.read(STATUS)
                case.write(STATUS, 0xFF << 8 | 1 << 16)
                case.read(STATUS)

    close_all(pulse_id)
    case.read(STATUS)
    read_statistics(turns[-1])
    case.read(SHOTS_CLOSED)
    case.read_all_registers()
    case.end()

    # each designed value must show in the model
    closes = {close["pulse_id"]: close["groups"] for close in case.model.closes}
    for turn in turns:
        for group, design in enumerate(turn):
            for index, score in design.scores.items():
                found = closes[pulse_of[index]][group]["score"]
                if found != score:
                    raise RuntimeError("saturation: shot %d group %d scores %d" % (index, group, found))
    return case


# pulse-ID jumps, late and out-of-window records
JUMP_PAIRS = ((0, 9), (1, 5), (8, 12), (4, 13), (2, 14), (6, 10), (3, 7), (11, 15))
JUMP_HIGH_BIT = 1 << 41
JUMP_LADDER_BITS = tuple(bit for bit in range(33, 48) if bit != 41)


def jump(revision, num_groups):
    case = Case("jump", revision, num_groups)
    rng = random.Random(0x4D48_0040)
    sources = workload_sources()
    pairs = JUMP_PAIRS[:num_groups]
    active = used_sources(pairs)
    case.wait(300)
    for group, (source_a, source_b) in enumerate(pairs):
        factor, shift = precision_factor(group_covariance(sources[source_a], sources[source_b]))
        mean = sources[source_a].scaled_mean() + sources[source_b].scaled_mean()
        case.configure_group(group, factor, 12000, setup_value(source_a, source_b, shift, 5), mean)

    def send(pulse_id, gap, skip=(), moved=None):
        case.shot(pulse_id, gap)
        latent = normal(rng)
        for source in active:
            if source in skip:
                continue
            link = source // 4
            if moved is not None and link == moved[0]:
                link = moved[1]
            case.record(link, source, pulse_id, sources[source].sample(rng, latent))

    # The first two announcements come in consecutive cycles into an empty queue, and the second makes
    # the first due. The pair differs first in bit 41, and every later pulse ID has that bit set. The
    # first one's low five bits (28) plus DEADLINE carry into bit 5.
    prelude = 0x0000_0BEE_003C
    case.shot(prelude, 0)
    case.shot(prelude | JUMP_HIGH_BIT, 1)

    base = JUMP_HIGH_BIT | 0x0000_0BEE_0040
    skipped = base + 13
    for k in range(12):
        send(base + k, 64 if k == 0 else 32)

    # early record for a pulse that is passed over, stalling link 3 for one shot
    case.record(3, 12, skipped, sources[12].sample(rng, 0))
    send(base + 12, 32, moved=(3, 2))
    for k in range(14, 28):
        send(base + k, 32)

    # window edge: 256 ahead is dropped, 255 ahead is held
    last = base + 27
    target = last + 255
    case.record(1, 5, last + 256, sources[5].sample(rng, 0))
    case.record(2, 9, target, sources[9].sample(rng, 0))
    case.sync()

    # eight overdue shots, then records at once for the new shots
    send(target, 32, skip=(9,))
    send(target + 1, 64, skip=(5,))
    send(target + 2, 64)
    send(target + 3, 64)
    for k in range(4, 12):
        send(target + k, 32)

    # larger jump onto the entry and tag of the skipped pulse
    case.sync()
    second = skipped + 2048
    send(second, 32, skip=(12,))
    for k in range(1, 4):
        send(second + k, 64)
    for k in range(4, 10):
        send(second + k, 32)

    # announcements out of order
    case.shot(second + 9, 32)
    case.shot(second + 4, 32)
    for k in range(10, 14):
        send(second + k, 32)

    # jumps whose highest changed bit climbs from 33 to 47, each with a late and an out-of-window record
    case.sync()
    previous = second + 13
    for bit in JUMP_LADDER_BITS:
        pulse_id = previous | 1 << bit
        send(pulse_id, 64)
        case.record(bit % 4, 4 * (bit % 4) + 2, previous, sources[0].sample(rng, 0))
        if bit < 46:
            case.record(bit % 4, 4 * (bit % 4) + 3, pulse_id | 1 << 46, sources[0].sample(rng, 0))
        previous = pulse_id

    case.sync()
    case.shot(previous + 8, 32)
    case.wait(400)
    case.read_counters()
    case.read_all_registers()
    case.end()
    return case


# register map and group control
CONFIG_PAIRS = ((0, 4), (1, 5))
CONFIG_UPDATE_SHIFTS = (2, 3)
CONFIG_LATE_PAIR = (11, 13)
CONFIG_RESET_SET_PULSE = 0x20
CONFIG_LATE_UPDATE_SHIFT = 3
CONFIG_THRESHOLD = 12000
CONFIG_NEW_THRESHOLD = 6000


def random_word(rng):
    choices = (0, (1 << 64) - 1, 0x8000_7FFF_0001_FFFF, 0x7FFF_8000_FFFF_0001)
    if rng.random() < 0.25:
        return rng.choice(choices)
    return rng.getrandbits(64)


def config(revision, num_groups):
    case = Case("config", revision, num_groups)
    rng = random.Random(0x4D48_0050)
    sources = workload_sources()
    pairs = CONFIG_PAIRS
    late_group = num_groups - 1
    case.wait(300)

    # reset values
    case.read(ID)
    case.read(DEADLINE)
    case.read_counters()
    for group in (0, late_group):
        for offset in (L_BASE, L_BASE + 8, THRESHOLD, SETUP, CONTROL, COMMIT, MEAN_BASE + 3, COV_BASE + 35):
            case.group_read(group, offset)
    case.read_all_registers()

    # Groups enabled without a commit score with the active set at its reset value: both selects on
    # source 0, L zero and threshold 0, so a shot with source 0 scores 0 and is not vetoed.
    for group in range(num_groups):
        case.group_write(group, CONTROL, 1)
    case.shot(CONFIG_RESET_SET_PULSE, 0)
    case.record(0, 0, CONFIG_RESET_SET_PULSE, [1200, 23000, 7, 32767])
    case.wait(64)
    case.shot(CONFIG_RESET_SET_PULSE + 8, 32)
    case.wait(64)
    for group in range(num_groups):
        case.group_write(group, CONTROL, 0)
        case.group_read(group, MEAN_BASE + 1)
        case.group_read(group, COV_BASE + triangle_index(7, 4))
    case.wait(64)

    # global writes, read-only and unmapped addresses
    case.write(DEADLINE, 0xFFFF_FFFF_FFFF_FFE5)
    case.read(DEADLINE)
    case.write(DEADLINE, 6)
    case.read(DEADLINE)
    case.write(ID, 0)
    case.read(ID)
    case.write(SHOTS_CLOSED, 0x1234)
    case.read(SHOTS_CLOSED)
    case.write(STATUS, (1 << 64) - 1)
    case.read(STATUS)
    written_unmapped = (0x0003, group_address(0, 0x14), group_address(num_groups, 0x00), 0xFFFF)
    for address in written_unmapped:
        case.write(address, 0xA5A5_5A5A_DEAD_BEEF)
    unmapped = written_unmapped + (0x0004, 0x000F, 0x0016, 0x001C, 0x0020, 0x0FFF,
                                   group_address(0, 0x09), group_address(0, 0x1F), group_address(0, 0x28),
                                   group_address(0, 0x64), group_address(0, 0xFF), group_address(num_groups, 0x12),
                                   group_address(8, 0x00), 0x2000)
    for address in unmapped:
        case.read(address)

    # every group register kind, read back after all writes
    full = [L_BASE + word for word in range(L_WORDS)] + [THRESHOLD, SETUP, CONTROL]
    full += [MEAN_BASE + index for index in range(8)] + [COV_BASE + k for k in range(TRIANGLE)]
    written = []
    for group in range(num_groups):
        for offset in full:
            value = random_word(rng)
            if offset == CONTROL:
                value = (value & ~0x3) | 0x2
            case.group_write(group, offset, value)
            written.append((group, offset))
    case.group_write(0, COV_BASE, 0xFFFF_FFFF_8000_0001)
    for group, offset in written:
        case.group_read(group, offset)
    for group in range(num_groups):
        case.group_write(group, CONTROL, 0)
        case.group_read(group, COMMIT)
    case.group_read(0, CONTROL)

    # functional sets in groups 0 and 1, any groups between them and the last one stay disabled
    for group, (source_a, source_b) in enumerate(pairs):
        factor, shift = precision_factor(group_covariance(sources[source_a], sources[source_b]))
        mean = sources[source_a].scaled_mean() + sources[source_b].scaled_mean()
        setup = setup_value(source_a, source_b, shift, CONFIG_UPDATE_SHIFTS[group])
        case.configure_group(group, factor, CONFIG_THRESHOLD, setup, mean)

    traffic = Traffic(case, rng, sources, used_sources(pairs + (CONFIG_LATE_PAIR,)))
    traffic.missing_probability = 0.0
    traffic.link_drop_probability = 0.0
    traffic.burst_probability = 0.0
    pulse_id = 0x0000_C0F1_0000
    state = {"pulse_id": pulse_id, "first": True}

    def shots(count, skip=()):
        for _ in range(count):
            traffic.send(state["pulse_id"], 0 if state["first"] else 32, skip)
            state["first"] = False
            state["pulse_id"] += 1

    def statistics(group, indices, elements):
        values = [case.group_read(group, MEAN_BASE + index) for index in indices]
        return values + [case.group_read(group, COV_BASE + k) for k in elements]

    shots(10)

    # freeze stops the updates
    case.wait(64)
    case.group_write(0, CONTROL, 3)
    case.group_read(0, CONTROL)
    frozen = statistics(0, (0, 4), (0, 9, 35))
    shots(8)
    case.wait(64)
    if statistics(0, (0, 4), (0, 9, 35)) != frozen:
        raise RuntimeError("config: frozen statistics changed")
    case.group_write(0, CONTROL, 1)
    case.group_read(0, CONTROL)
    shots(4)
    case.wait(64)
    if statistics(0, (0, 4), (0, 9, 35)) == frozen:
        raise RuntimeError("config: statistics did not change after the freeze")

    # a missing source leaves the statistics
    missing_source = pairs[1][0]
    shots(6, skip=(missing_source,))
    case.wait(64)
    kept = statistics(1, (0, 5), (0, 20))
    moving = statistics(0, (0,), ())
    shots(6, skip=(missing_source,))
    case.wait(64)
    if statistics(1, (0, 5), (0, 20)) != kept:
        raise RuntimeError("config: a missing source changed the statistics")
    if statistics(0, (0,), ()) == moving:
        raise RuntimeError("config: a present shot left the statistics")

    # a disabled group is loaded, committed and enabled
    source_a, source_b = CONFIG_LATE_PAIR
    factor, shift = precision_factor(group_covariance(sources[source_a], sources[source_b]))
    setup = setup_value(source_a, source_b, shift, CONFIG_LATE_UPDATE_SHIFT)
    case.load_set(late_group, factor, CONFIG_NEW_THRESHOLD, setup)
    for index, value in enumerate(sources[source_a].scaled_mean() + sources[source_b].scaled_mean()):
        case.group_write(late_group, MEAN_BASE + index, value)
    shots(2)
    case.group_write(late_group, COMMIT, 1)
    shots(2)
    case.group_write(late_group, CONTROL, 1)
    case.group_read(late_group, CONTROL)
    case.group_read(late_group, COMMIT)
    shots(4)
    for _ in range(4):
        shots(1, skip=(source_b,))
        shots(1)
    traffic.flush_deferred()

    # deadline 0 acts as 1
    case.sync()
    jump_id = state["pulse_id"] + 40
    case.shot(jump_id, 32)
    case.wait(300)
    case.write(DEADLINE, 0)
    case.read(DEADLINE)
    for offset in (1, 2, 4):
        case.shot(jump_id + offset, 40)

    # announcements faster than the closes fill the queue
    case.wait(100)
    case.write(DEADLINE, 31)
    case.read(DEADLINE)
    for offset in range(5, 5 + 34):
        case.shot(jump_id + offset, 8)
    case.wait(200)
    case.shot(jump_id + 36 + 31, 32)
    case.wait(1100)
    case.write(DEADLINE, 8)
    case.read_counters()
    statistics(late_group, (0, 7), (0, 35))
    case.read_all_registers()
    case.end()

    if case.model.counters[TIMING_OVERRUN] == 0:
        raise RuntimeError("config: no announcement was ignored for a full queue")
    return case


def generate(directory, revision, num_groups=NUM_GROUPS):
    os.makedirs(directory, exist_ok=True)
    summary = []
    for name in CASE_NAMES:
        if name == "reload":
            case, old_words, new_words, commit_index = reload(revision, num_groups)
            case.save(directory)
            write_veto_file(os.path.join(directory, "reload.veto.hex"), old_words)
            write_veto_file(os.path.join(directory, "reload.veto_new.hex"), new_words)
            differing = sum(1 for old, new in zip(old_words, new_words) if old != new)
            note = "commit before word %d, %d words differ between the sets" % (commit_index, differing)
        else:
            case = globals()[name](revision, num_groups)
            case.save(directory)
            note = ""
            if name == "workload":
                any_veto, per_group, missing = veto_rates(case.model.veto_words, num_groups)
                note = "traffic %d cycles, words with a veto %.1f%%, per group %s, missing %s" % (
                    sum(WORKLOAD_GAPS[1:]), 100 * any_veto, " ".join("%.1f" % (100 * rate) for rate in per_group),
                    " ".join("%.1f" % (100 * rate) for rate in missing))
        summary.append((name, len(case.operations), len(case.model.veto_words), case.cycles(), note))
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--revision", choices=("A0", "B0"), default="A0",
                        help="B0 writes into the b0 folder of the directory")
    arguments = parser.parse_args()
    directory = arguments.directory
    if arguments.revision == "B0":
        directory = os.path.join(directory, "b0")
    for name, operations, words, cycles, note in generate(directory, arguments.revision):
        print("%-10s %6d ops %5d veto words about %6d cycles %s" % (name, operations, words, cycles, note))


if __name__ == "__main__":
    main()
