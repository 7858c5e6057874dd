import math

SYMBOLS = 3780
SEGMENT = 945
SLOTS = 16
BITS = 4
BRANCHES = 32
LANES = 4

DEFAULT_TABLE = [8 * count - 8 for count in range(SLOTS)]
DEFAULT_GAINS = 0x0084
DEFAULT_ITERATIONS = 2

SEGMENT0_START = 2047  # segment 0 starts in state 0


# SATURATION AND WORD FORMATS

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat5(value):
    return saturate(value, 5)


def sat6(value):
    return saturate(value, 6)


def sat8(value):
    return saturate(value, 8)


def sat12(value):
    return saturate(value, 12)


def sat16(value):
    return saturate(value, 16)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_counts(counts):
    word = 0
    for slot_index, count in enumerate(counts):
        word |= (count & 15) << (4 * slot_index)
    return word


def unpack_counts(word):
    return [(word >> (4 * slot_index)) & 15 for slot_index in range(SLOTS)]


def pack_lanes(lanes, field_bits):
    word = 0
    lane_bits = BITS * field_bits
    for lane, values in enumerate(lanes):
        for j, value in enumerate(values):
            word |= to_unsigned(value, field_bits) << (lane * lane_bits + j * field_bits)
    return word


def unpack_lanes(word, field_bits, engines=LANES):
    lane_bits = BITS * field_bits
    return [[to_signed(word >> (lane * lane_bits + j * field_bits), field_bits) for j in range(BITS)]
            for lane in range(engines)]


def pack_apr(lanes):
    return pack_lanes(lanes, 5)


def unpack_apr(word, engines=LANES):
    return unpack_lanes(word, 5, engines)


def pack_ext(lanes):
    return pack_lanes(lanes, 6)


def unpack_ext(word, engines=LANES):
    return unpack_lanes(word, 6, engines)


def pack_phase(phase):
    return to_unsigned(phase, 12)


def gains_word(kp, ki):
    return (ki & 15) << 4 | (kp & 15)


def split_gains(gains):
    return gains & 15, (gains >> 4) & 15


def hex_counts(word):
    return format(word, "016x")


def hex_apr(word):
    return format(word, "020x")


def hex_ext(word):
    return format(word, "024x")


def hex_phase(phase):
    return format(pack_phase(phase), "03x")


def hex_config(value):
    return format(to_unsigned(value, 16), "04x")


# TRELLIS

def bit(ui, j):
    return (ui >> (3 - j)) & 1


def parity(value):
    return bin(value).count("1") & 1


def slot(state, ui):
    chain = state
    pulsed = 0
    for j in range(BITS):
        chain ^= bit(ui, j)
        pulsed = 2 * pulsed + chain
    return pulsed


def next_state(state, ui):
    return state ^ parity(ui)


BRANCH_SLOT = [slot(k >> 4, k & 15) for k in range(BRANCHES)]
BRANCH_NEXT = [next_state(k >> 4, k & 15) for k in range(BRANCHES)]

# group order G00, G01, G10, G11
BRANCH_GROUPS = [[k for k in range(BRANCHES) if k >> 4 == state and BRANCH_NEXT[k] == target]
                 for state in (0, 1) for target in (0, 1)]
BIT_ONE = [[k for k in range(BRANCHES) if bit(k & 15, j)] for j in range(BITS)]
BIT_ZERO = [[k for k in range(BRANCHES) if not bit(k & 15, j)] for j in range(BITS)]


# BRANCH METRICS

def apriori_sums(apr):
    return [sum(apr[j] for j in range(BITS) if bit(ui, j)) for ui in range(16)]


def branch_metrics(counts, table, apr):
    slot_llr = [table[count] for count in counts]
    sums = apriori_sums(apr)
    return [slot_llr[BRANCH_SLOT[k]] + sums[k & 15] for k in range(BRANCHES)]


def g_values(gammas):
    return tuple(max(gammas[k] for k in group) for group in BRANCH_GROUPS)


# RECURSIONS

def forward_step(d, g):
    g00, g01, g10, g11 = g
    return sat12(max(d + g00, g10) - max(d + g01, g11))


def backward_step(b, g):
    g00, g01, g10, g11 = g
    return sat12(max(b + g00, g01) - max(b + g10, g11))


# Terms are (threshold 0, threshold 1, both at or above, both below, plus metric, minus metric).
def forward_terms(g):
    g00, g01, g10, g11 = g
    return (g10 - g00, g11 - g01, g00 - g01, g10 - g11, g00 - g11, g10 - g01)


def backward_terms(g):
    g00, g01, g10, g11 = g
    return (g01 - g00, g11 - g10, g00 - g10, g01 - g11, g00 - g11, g01 - g10)


def metric_select(metric, terms):
    threshold0, threshold1, above, below, plus, minus = terms
    at_or_above0 = metric >= threshold0
    at_or_above1 = metric >= threshold1
    if at_or_above0 and at_or_above1:
        return sat12(above)
    if not at_or_above0 and not at_or_above1:
        return sat12(below)
    if at_or_above0:
        return sat12(plus + metric)
    return sat12(minus - metric)


def forward_step_reexpressed(d, g):
    return metric_select(d, forward_terms(g))


def backward_step_reexpressed(b, g):
    return metric_select(b, backward_terms(g))


# EXTRINSIC AND DECISION

def branch_totals(d, b_next, gammas):
    alpha = (d, 0)
    beta = (b_next, 0)
    return [alpha[k >> 4] + gammas[k] + beta[BRANCH_NEXT[k]] for k in range(BRANCHES)]


def extrinsic(d, b_next, gammas, apr):
    totals = branch_totals(d, b_next, gammas)
    le = []
    for j in range(BITS):
        best_one = max(totals[k] for k in BIT_ONE[j])
        best_zero = max(totals[k] for k in BIT_ZERO[j])
        le.append(sat6(best_one - best_zero - apr[j]))

    # ties keep the smallest branch index
    best = 0
    for k in range(1, BRANCHES):
        if totals[k] > totals[best]:
            best = k
    return le, BRANCH_SLOT[best]


# TIMING DETECTOR AND LOOP FILTER

def early_late(counts, decided_slot):
    late = counts[decided_slot + 1] if decided_slot < SLOTS - 1 else 0
    early = counts[decided_slot - 1] if decided_slot > 0 else 0
    return late - early


def loop_filter(error_sum, integral, kp, ki):
    proportional = error_sum >> kp
    integral = sat16(integral + (error_sum >> ki))
    return sat12(proportional + integral), integral


# SCHEDULE

def storage_address(i):
    return i // SEGMENT, i % SEGMENT


def span(engines):
    if not 2 <= engines <= 4:
        raise ValueError("ENGINES must be 2, 3 or 4")
    return SYMBOLS // engines


def apr_pass(apr, engines):
    length = span(engines)
    return [pack_apr([apr[lane * length + t] for lane in range(engines)]) for t in range(length)]


def ext_pass(le, engines):
    length = span(engines)
    return [pack_ext([le[lane * length + length - 1 - t] for lane in range(engines)]) for t in range(length)]


def standin_outer(le):
    return [[sat5(value) for value in values] for values in le]


class Iteration:
    def __init__(self, number):
        self.number = number
        self.forward_start = []
        self.forward_end = []
        self.backward_start = []
        self.backward_end = []
        self.d_metrics = [0] * SYMBOLS
        self.apr = None
        self.le = [None] * SYMBOLS
        self.apr_words = []
        self.ext_words = []


class Codeword:
    def __init__(self):
        self.iterations = []
        self.decided = [0] * SYMBOLS
        self.errors = [0] * SYMBOLS
        self.error_sum = 0
        self.phase = 0
        self.integral = 0

    @property
    def ext_words(self):
        return [word for iteration in self.iterations for word in iteration.ext_words]

    @property
    def apr_words(self):
        return [word for iteration in self.iterations for word in iteration.apr_words]


def decode_codeword(counts, table, gains, iterations, engines=4, integral=0,
                    outer=standin_outer, reexpressed=False):
    length = span(engines)
    last = max(1, iterations & 15)
    kp, ki = split_gains(gains)
    step_forward = forward_step_reexpressed if reexpressed else forward_step
    step_backward = backward_step_reexpressed if reexpressed else backward_step
    result = Codeword()
    previous = None

    for number in range(1, last + 1):
        final = number == last
        current = Iteration(number)

        # a priori from the previous extrinsic pass
        if previous is None:
            current.apr = [[0] * BITS for _ in range(SYMBOLS)]
        else:
            current.apr = outer(previous.le)
            current.apr_words = apr_pass(current.apr, engines)

        # boundary metrics
        if previous is None:
            current.forward_start = [SEGMENT0_START] + [0] * (engines - 1)
            current.backward_start = [0] * engines
        else:
            current.forward_start = [SEGMENT0_START] + previous.forward_end[:-1]
            current.backward_start = previous.backward_end[1:] + [0]

        # forward pass
        for lane in range(engines):
            d = current.forward_start[lane]
            for t in range(length):
                i = lane * length + t
                current.d_metrics[i] = d
                gammas = branch_metrics(counts[i], table, current.apr[i])
                d = step_forward(d, g_values(gammas))
            current.forward_end.append(d)

        # backward pass
        for lane in range(engines):
            b = current.backward_start[lane]
            for t in range(length):
                i = lane * length + length - 1 - t
                gammas = branch_metrics(counts[i], table, current.apr[i])
                current.le[i], decided_slot = extrinsic(current.d_metrics[i], b, gammas, current.apr[i])
                if final:
                    result.decided[i] = decided_slot
                    result.errors[i] = early_late(counts[i], decided_slot)
                b = step_backward(b, g_values(gammas))
            current.backward_end.append(b)

        current.ext_words = ext_pass(current.le, engines)
        result.iterations.append(current)
        previous = current

    # loop filter once per codeword
    result.error_sum = sum(result.errors)
    result.phase, result.integral = loop_filter(result.error_sum, integral, kp, ki)
    return result


def decode_stream(jobs, engines=4, integral=0, reexpressed=False):
    results = []
    for counts, table, gains, iterations in jobs:
        result = decode_codeword(counts, table, gains, iterations, engines, integral, reexpressed=reexpressed)
        integral = result.integral
        results.append(result)
    return results


# CHANNEL AND CODEWORD GENERATOR

def accumulate(bits):
    state = 0
    slots = []
    for i in range(SYMBOLS):
        ui = 0
        for j in range(BITS):
            ui = 2 * ui + bits[BITS * i + j]
        slots.append(slot(state, ui))
        state = next_state(state, ui)
    return slots


def poisson(rng, mean):
    if mean <= 0:
        return 0
    limit = math.exp(-mean)
    product = rng.random()
    count = 0
    while product > limit:
        count += 1
        product *= rng.random()
    return count


# A positive skew moves that fraction of the signal into the next slot (late), a negative one into the previous slot.
def channel_counts(rng, slots, signal, background, skew=0.0):
    result = []
    for pulsed in slots:
        counts = [poisson(rng, background) for _ in range(SLOTS)]
        counts[pulsed] += poisson(rng, signal * (1.0 - abs(skew)))
        neighbour = pulsed + (1 if skew > 0 else -1)
        if skew != 0 and 0 <= neighbour < SLOTS:
            counts[neighbour] += poisson(rng, signal * abs(skew))
        result.append([min(15, count) for count in counts])
    return result


def slot_table(signal, background, scale):
    slope = math.log(1.0 + signal / background)
    return [sat8(round(scale * (count * slope - signal))) for count in range(SLOTS)]


def random_codeword(rng, signal, background, skew=0.0):
    bits = [rng.getrandbits(1) for _ in range(BITS * SYMBOLS)]
    slots = accumulate(bits)
    counts = channel_counts(rng, slots, signal, background, skew)
    return bits, slots, counts
