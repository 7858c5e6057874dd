#!/usr/bin/env python3
import collections
import os
import random
import sys
from fractions import Fraction

sys.dont_write_bytecode = True  # keeps model/ free of bytecode
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import siso_model as model

GAMMA_LOW = -128 + 4 * -16
GAMMA_HIGH = 127 + 4 * 15
METRIC_BOUND = GAMMA_HIGH - GAMMA_LOW
RANDOM_TRIALS = 200000

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("MISMATCH " + message)
    return condition


# REFERENCES WITH EXPLICIT STATE METRICS

def forward_states(d, g):
    g00, g01, g10, g11 = g
    alpha1 = random.randint(-5000, 5000)
    alpha0 = alpha1 + d
    return model.sat12(max(alpha0 + g00, alpha1 + g10) - max(alpha0 + g01, alpha1 + g11))


def backward_states(b, g):
    g00, g01, g10, g11 = g
    beta1 = random.randint(-5000, 5000)
    beta0 = beta1 + b
    return model.sat12(max(g00 + beta0, g01 + beta1) - max(g10 + beta0, g11 + beta1))


def reference_gammas(counts, table, apr):
    gammas = {}
    for state in (0, 1):
        for ui in range(16):
            chain = state
            pulsed = 0
            prior = 0
            for j in range(4):
                u = (ui >> (3 - j)) & 1
                chain ^= u
                pulsed = pulsed * 2 + chain
                prior += apr[j] * u
            gammas[(state, ui)] = (table[counts[pulsed]] + prior, chain, pulsed)
    return gammas


# One engine span with unnormalised state metrics, written apart from the model datapath.
def reference_span(counts, table, apr, first, length, forward_start, backward_start):
    alphas = []
    alpha = [forward_start, 0]
    for i in range(first, first + length):
        alphas.append(alpha)
        gammas = reference_gammas(counts[i], table, apr[i])
        nxt = [None, None]
        for (state, ui), (gamma, target, _) in gammas.items():
            value = alpha[state] + gamma
            if nxt[target] is None or value > nxt[target]:
                nxt[target] = value
        alpha = nxt
    forward_end = alpha[0] - alpha[1]

    beta = [backward_start, 0]
    le = {}
    decided = {}
    for i in range(first + length - 1, first - 1, -1):
        gammas = reference_gammas(counts[i], table, apr[i])
        alpha = alphas[i - first]
        alpha = [alpha[0] - alpha[1], 0]
        best = None
        ones = [None] * 4
        zeros = [None] * 4
        for state in (0, 1):
            for ui in range(16):
                gamma, target, pulsed = gammas[(state, ui)]
                total = alpha[state] + gamma + beta[target]
                if best is None or total > best[0]:
                    best = (total, pulsed)
                for j in range(4):
                    group = ones if (ui >> (3 - j)) & 1 else zeros
                    if group[j] is None or total > group[j]:
                        group[j] = total
        le[i] = [max(-32, min(31, ones[j] - zeros[j] - apr[i][j])) for j in range(4)]
        decided[i] = best[1]
        prev = [None, None]
        for (state, ui), (gamma, target, _) in gammas.items():
            value = gamma + beta[target]
            if prev[state] is None or value > prev[state]:
                prev[state] = value
        beta = [prev[0] - prev[1], 0]
    return le, decided, forward_end, beta[0]


# RECURSION CHECKS

def check_r11_example():
    g = (10, 5, 0, 0)
    plain = model.backward_step(0, g)
    reexpressed = model.backward_step_reexpressed(0, g)
    transposed_wrong = model.metric_select(0, model.forward_terms(g))
    print("R11 example G00=10 G01=5 G10=G11=0 B=0: plain %d, re-expressed %d, forward terms reused %d"
          % (plain, reexpressed, transposed_wrong))
    check(plain == 10 and reexpressed == 10, "R11 example must give B' = 10")
    check(transposed_wrong == 5, "forward terms reused on the backward metric must give 5")


def random_g(rng):
    return tuple(rng.randint(GAMMA_LOW, GAMMA_HIGH) for _ in range(4))


def check_recursions(rng):
    before = len(failures)
    counts = collections.Counter()
    largest = 0
    for trial in range(RANDOM_TRIALS):
        g = random_g(rng)
        metric = rng.randint(-2048, 2047)

        # every fourth trial lands on or next to a threshold
        if trial % 4 == 0:
            terms = model.forward_terms(g) if trial % 8 == 0 else model.backward_terms(g)
            metric = terms[rng.randint(0, 1)] + rng.randint(-1, 1)

        forward = (model.forward_step(metric, g), model.forward_step_reexpressed(metric, g), forward_states(metric, g))
        backward = (model.backward_step(metric, g), model.backward_step_reexpressed(metric, g), backward_states(metric, g))
        if not check(len(set(forward)) == 1, "forward D=%d G=%s gives %s" % (metric, g, forward)):
            break
        if not check(len(set(backward)) == 1, "backward B=%d G=%s gives %s" % (metric, g, backward)):
            break
        largest = max(largest, abs(forward[0]), abs(backward[0]))

        for name, metric_value, terms in (("forward", metric, model.forward_terms(g)),
                                          ("backward", metric, model.backward_terms(g))):
            above0 = metric_value >= terms[0]
            above1 = metric_value >= terms[1]
            counts[(name, above0, above1)] += 1

    print("recursions: %d random trials each of plain, re-expressed and state-metric max-log, %d mismatches"
          % (RANDOM_TRIALS, len(failures) - before))
    for name in ("forward", "backward"):
        print("  %s candidate use: both at or above %d, both below %d, plus %d, minus %d"
              % (name, counts[(name, True, True)], counts[(name, False, False)],
                 counts[(name, True, False)], counts[(name, False, True)]))
    print("  largest |metric| after one step %d (bound %d from the gamma range %d..%d), sat12 never acts in the loop"
          % (largest, METRIC_BOUND, GAMMA_LOW, GAMMA_HIGH))
    check(largest <= METRIC_BOUND, "metric bound exceeded")
    for key in [(name, a, b) for name in ("forward", "backward") for a in (True, False) for b in (True, False)]:
        check(counts[key] > 0, "candidate %s never selected" % (key,))


# UNIT CHECKS

def check_units(rng):
    before = len(failures)
    for state in (0, 1):
        for ui in range(16):
            check(model.slot(1, ui) == model.slot(0, ui) ^ 15, "m(1,U) = m(0,U) ^ 15 for U=%d" % ui)
            check(model.next_state(state, ui) == model.slot(state, ui) & 1, "s' is the slot parity bit")
    check(sorted(len(group) for group in model.BRANCH_GROUPS) == [8, 8, 8, 8], "eight branches per state pair")

    # decision tie rule
    gammas = [0] * 32
    _, decided = model.extrinsic(0, 0, gammas, [0, 0, 0, 0])
    check(decided == model.BRANCH_SLOT[0], "all-equal totals must decide branch 0")
    gammas[7] = gammas[9] = 5
    _, decided = model.extrinsic(0, 0, gammas, [0, 0, 0, 0])
    check(decided == model.BRANCH_SLOT[7], "tie between branches 7 and 9 must decide 7")

    # early-late at the symbol edges
    counts = list(range(1, 17))
    check(model.early_late(counts, 0) == 2, "slot 0 has no early neighbour")
    check(model.early_late(counts, 15) == -15, "slot 15 has no late neighbour")
    check(model.early_late(counts, 7) == 2, "interior early-late")

    # loop filter shifts floor and saturation
    check(model.loop_filter(-1, 0, 3, 6) == (-2, -1), "arithmetic shift floors negative errors")
    check(model.loop_filter(5000, 0, 0, 0) == (2047, 5000), "phase saturates high")
    check(model.loop_filter(-5000, 0, 0, 0) == (-2048, -5000), "phase saturates low")
    check(model.loop_filter(56700, 30000, 15, 0)[1] == 32767, "integral saturates high")
    check(model.loop_filter(-56700, -30000, 15, 0)[1] == -32768, "integral saturates low")

    # port word formats
    for _ in range(1000):
        counts = [rng.randint(0, 15) for _ in range(16)]
        apr = [[rng.randint(-16, 15) for _ in range(4)] for _ in range(4)]
        ext = [[rng.randint(-32, 31) for _ in range(4)] for _ in range(4)]
        check(model.unpack_counts(model.pack_counts(counts)) == counts, "cnt_data round trip")
        check(model.unpack_apr(model.pack_apr(apr)) == apr, "apr_data round trip")
        check(model.unpack_ext(model.pack_ext(ext)) == ext, "ext_data round trip")
    check(model.hex_counts(model.pack_counts([1] + [0] * 14 + [15])) == "f000000000000001", "slot 0 in the low nibble")
    check(model.hex_apr(model.pack_apr([[-1, 0, 0, 0]])) == "0000000000000000001f", "apr lane 0 bit 0 at [4:0]")
    check(model.hex_ext(model.pack_ext([[0, 0, 0, 0], [0, 0, 0, -32]])) == "000000000000800000000000", "ext lane 1 bit 3 at [47:42]")
    check(model.hex_phase(-50) == "fce", "tc_phase two's complement")
    print("unit checks: trellis, tie rule, early-late edges, loop filter, port formats, %d mismatches" % (len(failures) - before))


# DATAPATH AGAINST THE STATE-METRIC REFERENCE

def check_reference(rng):
    before = len(failures)
    table = model.slot_table(4.0, 0.5, 2.0)
    _, _, counts = model.random_codeword(rng, 4.0, 0.5, 0.1)
    engines = 4
    length = model.span(engines)
    result = model.decode_codeword(counts, table, 0x0063, 3, engines)
    compared = 0
    for iteration in result.iterations:
        for lane in range(engines):
            le, decided, forward_end, backward_end = reference_span(
                counts, table, iteration.apr, lane * length, length,
                iteration.forward_start[lane], iteration.backward_start[lane])
            check(forward_end == iteration.forward_end[lane], "forward end, iteration %d lane %d" % (iteration.number, lane))
            check(backward_end == iteration.backward_end[lane], "backward end, iteration %d lane %d" % (iteration.number, lane))
            for i, values in le.items():
                compared += 1
                if not check(values == iteration.le[i], "Le of symbol %d iteration %d" % (i, iteration.number)):
                    return
                if iteration is result.iterations[-1]:
                    check(decided[i] == result.decided[i], "decision of symbol %d" % i)

    reexpressed = model.decode_codeword(counts, table, 0x0063, 3, engines, reexpressed=True)
    check(reexpressed.ext_words == result.ext_words and reexpressed.phase == result.phase,
          "decode with re-expressed recursions differs")
    print("datapath: %d symbol-iterations against the state-metric reference and a re-expressed decode, %d mismatches"
          % (compared, len(failures) - before))


# ENGINE COUNT

def boundary_distance(i, boundaries):
    return min(i - start if i >= start else start - 1 - i for start in boundaries)


def check_engine_counts():
    jobs = []
    sent = []
    for seed in (11, 12, 13):
        rng = random.Random(seed)
        _, slots, counts = model.random_codeword(rng, 10.0, 0.02, 0.05)
        table = model.slot_table(10.0, 0.02, 1.0)
        jobs.append((counts, table, 0x0063, 3))
        sent.append(slots)

    results = {engines: model.decode_stream(jobs, engines) for engines in (2, 3, 4)}
    reference = results[4]
    errors = sum(1 for index, result in enumerate(reference)
                 for decided, slot_sent in zip(result.decided, sent[index]) if decided != slot_sent)
    print("engine count: 3 clean codewords (signal 10, background 0.02, skew 0.05), 3 iterations, %d symbol errors at ENGINES=4" % errors)
    print("  tc_phase at ENGINES=4: %s" % [result.phase for result in reference])

    for engines in (2, 3):
        starts = sorted(set(range(model.span(engines), model.SYMBOLS, model.span(engines)))
                        | set(range(model.span(4), model.SYMBOLS, model.span(4))))
        differing = collections.Counter()
        distances = collections.Counter()
        for index, result in enumerate(results[engines]):
            check(result.decided == reference[index].decided, "ENGINES=%d decisions differ, codeword %d" % (engines, index))
            check(result.phase == reference[index].phase, "ENGINES=%d tc_phase differs, codeword %d" % (engines, index))
            for iteration, other in zip(result.iterations, reference[index].iterations):
                for i in range(model.SYMBOLS):
                    if iteration.le[i] != other.le[i]:
                        differing[iteration.number] += sum(1 for a, b in zip(iteration.le[i], other.le[i]) if a != b)
                        distances[boundary_distance(i, starts)] += 1
        same = all(result.decided == reference[index].decided and result.phase == reference[index].phase
                   for index, result in enumerate(results[engines]))
        print("  ENGINES=%d vs 4: decisions and tc_phase %s, differing extrinsics per iteration %s"
              % (engines, "equal" if same else "DIFFER", dict(sorted(differing.items()))))
        print("    differing symbols by distance from the nearest segment edge: %s" % dict(sorted(distances.items())))


def check_scaling():
    base = 2 * model.span(4)
    for engines in (2, 3, 4):
        steps = 2 * model.span(engines)
        ratio = Fraction(steps, base)
        check(ratio == Fraction(4, engines), "iteration steps do not scale as 4/ENGINES")
        print("scaling: ENGINES=%d span %d, %d recursion steps per iteration, %s of ENGINES=4 (arithmetic only)"
              % (engines, model.span(engines), steps, ratio))


def main():
    rng = random.Random(2024)
    random.seed(7)
    check_r11_example()
    check_recursions(rng)
    check_units(rng)
    check_reference(rng)
    check_engine_counts()
    check_scaling()
    if failures:
        print("SELFCHECK FAIL (%d mismatches)" % len(failures))
        return 1
    print("SELFCHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
