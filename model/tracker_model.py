# =============================================================================
# tracker_model.py : bit-exact reference model of the speckle tracker
# =============================================================================

import math

import numpy as np

# =============================================================================
# Sizes and formats
# =============================================================================

LANES               = 8
GROUPS              = (16 + LANES - 1) // LANES
NODE_PASSES         = 4 * GROUPS
NODE_CYCLES         = 288 * NODE_PASSES
FIRST_PRODUCT_DELAY = 16

KERNEL_BEATS     = 72
SEARCH_BEATS     = 432
NODE_BEATS       = KERNEL_BEATS + SEARCH_BEATS

CANDIDATES       = 256
CENTRE_INDEX     = 2 * 64 + 2 * 16 + 8

COORD_MIN        = -8192
COORD_MAX        = 8191
SCORE_ONE        = 16384

RING_STATION     = 0x5A
VERSION          = 0x00010002

ADDR_VERSION     = 0x0000
ADDR_CONTROL     = 0x0001
ADDR_NODE_COUNT  = 0x0002
ADDR_CYCLE       = 0x0003
ADDR_THRESHOLD   = 0x0004
ADDR_STATUS      = 0x0005
ADDR_LOADER      = 0x0006
ADDR_RESULTS     = 0x0007
ADDR_NODE_STATE  = 0x2000


def node_state_address(node, slice_index):
    return ADDR_NODE_STATE + 4 * node + slice_index


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, low, high):
    return max(low, min(high, value))


def sat14(value):
    return saturate(value, COORD_MIN, COORD_MAX)


# =============================================================================
# RF stream
# =============================================================================

def pack_node(kernel, search):
    """Beats of one node: kernel[3][3][32] then search[6][6][48], 12-bit samples."""
    beats = []
    for i in range(3):
        for j in range(3):
            for t in range(0, 32, 4):
                beats.append(pack_beat(kernel[i][j][t:t + 4]))
    for b in range(6):
        for e in range(6):
            for u in range(0, 48, 4):
                beats.append(pack_beat(search[b][e][u:u + 4]))
    return beats


def pack_beat(samples):
    word = 0
    for position, sample in enumerate(samples):
        sample = int(sample)
        assert -2048 <= sample <= 2047
        word |= to_unsigned(sample, 12) << (12 * position)
    return word


def unpack_node(beats):
    assert len(beats) == NODE_BEATS
    samples = []
    for beat in beats:
        for position in range(4):
            samples.append(to_signed(beat >> (12 * position), 12))
    kernel = np.array(samples[:288], dtype=np.int64).reshape(3, 3, 32)
    search = np.array(samples[288:], dtype=np.int64).reshape(6, 6, 48)
    return kernel, search


# =============================================================================
# Correlation and energies
# =============================================================================

def kernel_energy(kernel):
    return int(np.sum(np.asarray(kernel, dtype=np.int64) ** 2))


def candidate_index(beam, elevation, depth):
    return beam * 64 + elevation * 16 + depth


def index_fields(index):
    return index >> 6, (index >> 4) & 3, index & 15


def correlate(kernel, search):
    """Correlation C and window energy Es of the 256 candidates, by index."""
    kernel = np.asarray(kernel, dtype=np.int64)
    search = np.asarray(search, dtype=np.int64)
    corr = [0] * CANDIDATES
    energy = [0] * CANDIDATES
    for b in range(4):
        for e in range(4):
            for d in range(16):
                window = search[b:b + 3, e:e + 3, d:d + 32]
                index = candidate_index(b, e, d)
                corr[index] = int(np.sum(kernel * window))
                energy[index] = int(np.sum(window * window))
    return corr, energy


# =============================================================================
# Normalizer
# =============================================================================

RSQRT_TABLE = [int(math.floor(65536.0 / math.sqrt(1.0 + n / 16.0) + 0.5)) for n in range(49)]


def leading_one(value):
    return value.bit_length() - 1


def mantissa(value):
    position = leading_one(value)
    if position <= 15:
        return value << (15 - position), position
    return value >> (position - 15), position


def reciprocal_sqrt(zq):
    offset = zq - (1 << 14)
    segment = offset >> 10
    fraction = offset & 1023
    upper = RSQRT_TABLE[segment]
    lower = RSQRT_TABLE[segment + 1]
    return upper - (((upper - lower) * fraction) >> 10)


def normalize(corr, kernel_energy_value, window_energy):
    """Q2.14 score of C / sqrt(Ek * Es), bit-exact."""
    if kernel_energy_value == 0 or window_energy == 0:
        return 0
    assert 0 < kernel_energy_value < (1 << 31)
    assert 0 < window_energy < (1 << 34)
    assert -(1 << 33) <= corr < (1 << 33)

    kernel_mantissa, kernel_exponent = mantissa(kernel_energy_value)
    window_mantissa, window_exponent = mantissa(window_energy)
    product = kernel_mantissa * window_mantissa
    exponent = kernel_exponent + window_exponent

    if exponent % 2 == 0:
        zq = product >> 16
        k = exponent // 2
    elif product < (1 << 31):
        zq = product >> 15
        k = (exponent - 1) // 2
    else:
        zq = product >> 17
        k = (exponent + 1) // 2

    r = reciprocal_sqrt(zq)
    score = (corr * r + (1 << (k + 1))) >> (k + 2)
    return saturate(score, -32768, 32767)


def normalize_exact(corr, kernel_energy_value, window_energy):
    if kernel_energy_value == 0 or window_energy == 0:
        return 0.0
    return SCORE_ONE * corr / math.sqrt(float(kernel_energy_value) * float(window_energy))


# =============================================================================
# Peak, parabola fit and frame displacement
# =============================================================================

def centre_distance(index):
    b, e, d = index_fields(index)
    return abs(b - 2) + abs(e - 2) + abs(d - 8)


def find_peak(scores):
    """Largest score; ties go to the smallest distance to zero displacement, then the lower index."""
    return min(range(CANDIDATES), key=lambda index: (-scores[index], centre_distance(index), index))


# Per axis: (name, stride in the index, last index on the axis, centre)
AXES = (
    ("depth",     1,  15, 8),
    ("beam",      64, 3,  2),
    ("elevation", 16, 3,  2),
)


def axis_position(index, stride, last):
    return (index // stride) & last


def parabola_fraction(below, peak, above):
    """Sub-step offset in 1/32 step from the scores around the peak."""
    numerator = below - above
    denominator = 2 * (2 * peak - below - above)
    assert denominator >= 0
    if denominator == 0:
        return 0
    quotient = (abs(numerator) * 256) // denominator
    assert quotient <= 128
    magnitude = (quotient + 4) >> 3
    return -magnitude if numerator > 0 else magnitude


def fit_peak(scores, energy_value, threshold):
    """Frame displacement (depth, beam, elevation), low-confidence flag, score field and peak index."""
    peak = find_peak(scores)
    peak_score = scores[peak]
    score_field = (max(peak_score, 0)) >> 3

    if energy_value == 0 or peak_score < threshold:
        return (0, 0, 0), True, score_field, peak

    displacement = []
    on_edge = False
    for _, stride, last, centre in AXES:
        position = axis_position(peak, stride, last)
        if position == 0 or position == last:
            fraction = 0
            on_edge = True
        else:
            fraction = parabola_fraction(scores[peak - stride], peak_score, scores[peak + stride])
        displacement.append((position - centre) * 32 + fraction)
    return tuple(displacement), on_edge, score_field, peak


# =============================================================================
# Node state and drift integrator
# =============================================================================

def pack_position(position):
    depth, beam, elevation = position
    return (to_unsigned(depth, 14) << 28) | (to_unsigned(beam, 14) << 14) | to_unsigned(elevation, 14)


def unpack_position(word):
    return (to_signed(word >> 28, 14), to_signed(word >> 14, 14), to_signed(word, 14))


class NodeState:
    """Start, closure and running positions; a field of None was never written."""

    __slots__ = ("start", "closure", "running")

    def __init__(self, start=(0, 0, 0), closure=(0, 0, 0), running=(0, 0, 0)):
        self.start = None if start is None else tuple(start)
        self.closure = None if closure is None else tuple(closure)
        self.running = None if running is None else tuple(running)

    def pack(self):
        if None in (self.start, self.closure, self.running):
            raise ValueError(f"node state has undefined fields: {self!r}")
        return (pack_position(self.start) << 84) | (pack_position(self.closure) << 42) | pack_position(self.running)

    @classmethod
    def unpack(cls, word):
        mask = (1 << 42) - 1
        return cls(unpack_position((word >> 84) & mask),
                   unpack_position((word >> 42) & mask),
                   unpack_position(word & mask))

    def slice(self, index):
        word = (self.pack() >> (32 * index)) & 0xFFFFFFFF
        if index == 3:
            word &= 0x3FFFFFFF
        return word

    def with_slice(self, index, value):
        mask = 0xFFFFFFFF if index < 3 else 0x3FFFFFFF
        word = self.pack() & ~(mask << (32 * index))
        word |= (value & mask) << (32 * index)
        return NodeState.unpack(word & ((1 << 126) - 1))

    def copy(self):
        return NodeState(self.start, self.closure, self.running)

    def __eq__(self, other):
        return self.pack() == other.pack()

    def __repr__(self):
        return f"NodeState(start={self.start}, closure={self.closure}, running={self.running})"


def frame_ratio(frame, frames):
    return (frame * 65536) // frames


def integrate(state, displacement, backward, first, last, ratio):
    """Update one node for one frame; returns the new state and the output position."""
    running = (0, 0, 0) if first else state.running
    running = tuple(sat14(r + d) for r, d in zip(running, displacement))
    closure = state.closure
    if backward:
        if closure is None:
            raise ValueError("backward pass without a closure")
        correction = tuple((c * ratio + 32768) >> 16 for c in closure)
        output = tuple(sat14(r - c) for r, c in zip(running, correction))
    else:
        if last:
            closure = running
        output = running
    return NodeState(state.start, closure, running), output


def result_word(node, output, low_confidence, score_field):
    depth, beam, elevation = output
    return ((int(low_confidence) << 63) | (node << 54) | (to_unsigned(depth, 14) << 40)
            | (to_unsigned(beam, 14) << 26) | (to_unsigned(elevation, 14) << 12) | score_field)


def decode_result(word):
    return {
        "low_confidence": (word >> 63) & 1,
        "node": (word >> 54) & 511,
        "depth": to_signed(word >> 40, 14),
        "beam": to_signed(word >> 26, 14),
        "elevation": to_signed(word >> 12, 14),
        "score": word & 4095,
    }


# =============================================================================
# One node
# =============================================================================

class NodeOutcome:
    __slots__ = ("scores", "energy", "peak", "displacement", "low_confidence", "score_field")


def evaluate_node(beats, threshold):
    """Scores and frame displacement of one node from its 504 beats."""
    kernel, search = unpack_node(beats)
    energy_value = kernel_energy(kernel)
    corr, window_energy = correlate(kernel, search)
    scores = [normalize(c, energy_value, w) for c, w in zip(corr, window_energy)]
    displacement, on_edge, score_field, peak = fit_peak(scores, energy_value, threshold)
    outcome = NodeOutcome()
    outcome.scores = scores
    outcome.energy = energy_value
    outcome.peak = peak
    outcome.displacement = displacement
    outcome.low_confidence = on_edge
    outcome.score_field = score_field
    return outcome


# =============================================================================
# Run-level model
# =============================================================================

class Tracker:
    """Node tables and the node, frame and pass sequence of a START."""

    def __init__(self):
        self.tables = [None] * 512
        self.partial = {}
        self.cache = {}

    def state(self, node):
        if self.tables[node] is None:
            raise ValueError(f"node {node} state is undefined")
        return self.tables[node]

    def write_slice(self, node, slice_index, value):
        current = self.tables[node]
        if current is not None and None not in (current.start, current.closure, current.running):
            self.tables[node] = current.with_slice(slice_index, value)
            return
        words = self.partial.setdefault(node, {})
        words[slice_index] = value
        if len(words) == 4:
            state = NodeState()
            for index, word in words.items():
                state = state.with_slice(index, word)
            self.tables[node] = state
            del self.partial[node]

    def forget(self, node):
        self.tables[node] = None
        self.partial.pop(node, None)

    def outcome(self, dataset, beats, threshold):
        key = (dataset, threshold)
        if key not in self.cache:
            self.cache[key] = evaluate_node(beats, threshold)
        return self.cache[key]

    @staticmethod
    def schedule(start_pass, node_count, cycle_frames):
        """(pass, frame, node) in stream order."""
        passes = [1] if start_pass else [0, 1]
        order = []
        for backward in passes:
            for frame in range(1, cycle_frames + 1):
                for node in range(node_count):
                    order.append((backward, frame, node))
        return order

    def run(self, start_pass, node_count, cycle_frames, threshold, datasets, sequence):
        """Results of one START; sequence gives the dataset index of each streamed node."""
        order = self.schedule(start_pass, node_count, cycle_frames)
        assert len(sequence) == len(order)
        results = []
        for (backward, frame, node), dataset in zip(order, sequence):
            outcome = self.outcome(dataset, datasets[dataset], threshold)
            first = frame == 1
            last = frame == cycle_frames
            ratio = frame_ratio(frame, cycle_frames)
            if first and not backward and self.tables[node] is None:
                base = NodeState(None, None, None)
            else:
                base = self.state(node)
            new_state, output = integrate(base, outcome.displacement, backward, first, last, ratio)
            self.tables[node] = new_state
            results.append(result_word(node, output, outcome.low_confidence, outcome.score_field))
        return results


# =============================================================================
# Normalizer error against double precision
# =============================================================================

def normalizer_error(samples=200000, seed=1):
    rng = np.random.default_rng(seed)
    errors = []

    def add(corr, ek, es):
        if not (0 < ek < (1 << 31) and 0 < es < (1 << 34)):
            return
        limit = math.isqrt(ek * es)
        corr = max(-limit, min(limit, corr))
        corr = max(-(1 << 33), min((1 << 33) - 1, corr))
        errors.append(normalize(corr, ek, es) - normalize_exact(corr, ek, es))

    # random energies over the whole exponent range
    for _ in range(samples):
        ek = int(2 ** rng.uniform(0, 31))
        es = int(2 ** rng.uniform(0, 34))
        rho = rng.uniform(-1.0, 1.0)
        add(int(round(rho * math.sqrt(ek * es))), ek, es)

    # corners
    corner_values = [1, 2, 3, 255, 256, 65535, 65536, 65537]
    corner_values += [(1 << n) - 1 for n in range(1, 35)] + [1 << n for n in range(0, 34)]
    corner_values += [(1 << n) + (1 << (n - 1)) for n in range(1, 34)]
    for ek in corner_values:
        for es in corner_values:
            limit = math.isqrt(ek * es) if ek < (1 << 31) and es < (1 << 34) else 0
            for corr in (limit, -limit, limit // 2, 1, 0):
                add(corr, ek, es)

    # matched windows, where the score is exactly +1.0 or -1.0
    for _ in range(20000):
        energy_value = int(2 ** rng.uniform(0, 31))
        add(energy_value, energy_value, energy_value)
        add(-energy_value, energy_value, energy_value)

    errors = np.array(errors)
    return float(np.max(np.abs(errors))), float(np.sqrt(np.mean(errors ** 2))), len(errors)


if __name__ == "__main__":
    worst, rms, count = normalizer_error()
    print(f"normalizer error over {count} inputs: max {worst:.3f} LSB, rms {rms:.3f} LSB (Q2.14)")
