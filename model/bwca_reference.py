#!/usr/bin/env python3
# ============================================================================
# bwca_reference.py : double-precision RLS and convergence check
# ============================================================================

import argparse
import collections
import math
import multiprocessing
import random
import sys

NUM_LAYERS = 4
SCALE      = 2.0 ** 15
W_SCALE    = 2.0 ** 20

# Largest weight errors allowed on the test cases, as magnitudes in full scale.
# The pass radius of the default t_pass (16 * 2^-16) is 0.0156.
TOL_FIXED_APPLIED = 0.0110
TOL_FLOAT_APPLIED = 0.0110
TOL_FIXED_FLOAT   = 0.0002

# Bits of each quantity, with K by its raw value before the shift, which the
# mantissa and the largest shift hold in 32 bits.
HEADROOM = (("pi", 38), ("lp", 38), ("gamma", 42), ("k raw", 32), ("q", 54), ("p", 54),
            ("e", 24), ("w", 23))
K_SHIFT_MAX = 14


def to_complex(sample):
    return complex(sample[0], sample[1]) / SCALE


def float_rls(u, x, lambda_value, delta_value):
    """Exponentially weighted RLS on decompressed samples, giving w[e][l]."""
    size = NUM_LAYERS
    p = [[delta_value if i == j else 0j for j in range(size)] for i in range(size)]
    weights = [[0j] * size for _ in range(len(x))]
    for n, layers in enumerate(u):
        v = [to_complex(sample) for sample in layers]
        pi = [sum(p[i][j] * v[j] for j in range(size)) for i in range(size)]
        gamma = lambda_value + sum(v[i].conjugate() * pi[i] for i in range(size)).real
        k = [value / gamma for value in pi]

        # upper triangle, mirrored so that rounding cannot make P non-Hermitian
        update = [[0j] * size for _ in range(size)]
        for i in range(size):
            update[i][i] = complex(((p[i][i] - k[i] * pi[i].conjugate()) / lambda_value).real)
            for j in range(i + 1, size):
                update[i][j] = (p[i][j] - k[i] * pi[j].conjugate()) / lambda_value
                update[j][i] = update[i][j].conjugate()
        p = update

        for e, element in enumerate(x):
            w = weights[e]
            error = to_complex(element[n]) - sum(w[l] * v[l] for l in range(size))
            weights[e] = [w[l] + error * k[l].conjugate() for l in range(size)]
    return weights


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def batch_ls(u, x, lambda_value, delta_value):
    """Closed-form solution that the RLS reaches after the last observation:
    the regularized, exponentially weighted least squares fit of x = w^T u."""
    size = NUM_LAYERS
    count = len(u)
    vectors = [[to_complex(sample) for sample in layers] for layers in u]
    weights = []
    for element in x:
        matrix = [[(lambda_value ** count / delta_value if i == j else 0j) for j in range(size)]
                  for i in range(size)]
        right = [0j] * size
        for n, v in enumerate(vectors):
            factor = lambda_value ** (count - 1 - n)
            target = to_complex(element[n])
            for i in range(size):
                right[i] += factor * v[i] * target.conjugate()
                for j in range(size):
                    matrix[i][j] += factor * v[i] * v[j].conjugate()
        weights.append([value.conjugate() for value in solve(matrix, right)])
    return weights


def compare(rb, applied):
    """Largest errors of fixed point against applied weights and the
    floating-point estimates, and of floating point against applied weights."""
    cfg = rb["config"]
    estimate = float_rls(rb["u"], rb["x"], cfg.lambda_ / 2.0 ** 17, cfg.delta / W_SCALE)
    fixed_applied = 0.0
    fixed_float = 0.0
    float_applied = 0.0
    for e, layers in enumerate(rb["weights"]):
        for l, weight in enumerate(layers):
            fixed = complex(*weight) / W_SCALE
            fixed_applied = max(fixed_applied, abs(fixed - applied[e][l]))
            fixed_float = max(fixed_float, abs(fixed - estimate[e][l]))
            float_applied = max(float_applied, abs(estimate[e][l] - applied[e][l]))
    return fixed_applied, fixed_float, float_applied


def self_test():
    """The floating-point recursion must reach the closed-form fit."""
    rng = random.Random(7)
    worst = 0.0
    for lambda_value, delta_value in ((0.99, 4.0), (0.90, 4.0), (0.95, 0.5), (0.7, 4.0),
                                      (0.5, 4.0)):
        u = [[(rng.randint(-12000, 12000), rng.randint(-12000, 12000)) for _ in range(NUM_LAYERS)]
             for _ in range(168)]
        x = [[(rng.randint(-12000, 12000), rng.randint(-12000, 12000)) for _ in range(168)]
             for _ in range(4)]
        recursive = float_rls(u, x, lambda_value, delta_value)
        closed = batch_ls(u, x, lambda_value, delta_value)
        for e in range(len(x)):
            for l in range(NUM_LAYERS):
                worst = max(worst, abs(recursive[e][l] - closed[e][l]))
    passed = worst < 1e-7
    print("float RLS against closed form  %s (lambda 0.5 to 0.99, largest difference %.2e)"
          % ("pass" if passed else "FAIL", worst))
    return 0 if passed else 1


# Configurations and layer levels of the range table, as U-plane exponent and
# mantissa bits, and how close the fixed-point weights must stay to floating
# point to count as following it (an eighth of the pass radius of the default
# t_pass).
RANGE_LAMBDAS   = (0.5, 0.6, 0.7, 0.8, 0.85, 0.9, 0.92, 0.95, 0.99, 1.0)
RANGE_LEVELS    = tuple((0, bits) for bits in range(4, 9)) \
    + tuple((exponent, 9) for exponent in range(8))
RANGE_DELTAS    = (2.0 ** -20, 2.0 ** -19, 2.0 ** -18, 2.0 ** -16, 2.0 ** -10, 1.0, 4.0, 32.0)
RANGE_SEEDS     = (1, 2, 3, 4)
RANGE_FOLLOW    = 0.002
RANGE_PROCESSES = 8


def rounded_grades(estimate, configured, cfg, model):
    """Grades of floating-point weights rounded to Q2.20, by the model's scoring."""
    limit = 1 << (model.W_W - 1)
    grades = []
    for e, layers in enumerate(estimate):
        for l, weight in enumerate(layers):
            parts = [min(limit - 1, max(-limit, math.floor(part * W_SCALE + 0.5)))
                     for part in (weight.real, weight.imag)]
            grades.append(model.score(parts, configured[e][l], cfg)[1])
    return grades


def range_run(job):
    """One run of the range table, as (passes on float, passes on fixed,
    follows float, saturated quantities, largest K shift)."""
    import bwca_model as model
    import gen_cases
    lambda_value, (exponent, bits), delta_value, seed = job
    cfg = gen_cases.config(0, lambda_value, delta_value)
    cfg = cfg._replace(lambda_=min(cfg.lambda_, 1 << 17), ilambda=min(cfg.ilambda, 1 << 16),
                       delta=min(cfg.delta, model.DELTA_RANGE[1]))
    signal = gen_cases.ExactSignal(random.Random(seed * 1000 + 10 * exponent + bits), exponent,
                                   bits)
    counts = model.Saturations()
    fixed = model.analyze(signal.u, signal.x, cfg, counts)
    estimate = float_rls(signal.u, signal.x, cfg.lambda_ / 2.0 ** 17, cfg.delta / W_SCALE)

    float_pass = not any(rounded_grades(estimate, signal.configured, cfg, model))
    fixed_pass = not any(model.score(fixed[e][l], signal.configured[e][l], cfg)[1]
                         for e in range(len(fixed)) for l in range(NUM_LAYERS))
    worst = max(abs(complex(*fixed[e][l]) / W_SCALE - estimate[e][l])
                for e in range(len(fixed)) for l in range(NUM_LAYERS))
    saturated = frozenset(name for name, count in counts.items() if count)
    return float_pass, fixed_pass, worst <= RANGE_FOLLOW, saturated, counts.peaks["k shift"]


def range_table():
    """Fixed point against floating point on exact captures over the
    accepted lambdas and the layer levels of the U-plane."""
    runs = len(RANGE_DELTAS) * len(RANGE_SEEDS)
    jobs = [(lambda_value, level, delta_value, seed) for lambda_value in RANGE_LAMBDAS
            for level in RANGE_LEVELS for delta_value in RANGE_DELTAS for seed in RANGE_SEEDS]
    with multiprocessing.Pool(min(RANGE_PROCESSES, multiprocessing.cpu_count())) as pool:
        results = pool.map(range_run, jobs, chunksize=4)

    print("Runs of %d (delta %s, %d seeds) whose weights grade pass on every layer, in"
          % (runs, ", ".join(delta_name(d) for d in RANGE_DELTAS), len(RANGE_SEEDS)))
    print("floating point rounded to Q2.20 and in fixed point, that follow floating point")
    print("within %.3f, the largest K shift and the quantities that saturate"
          % RANGE_FOLLOW)
    rule = "=" * 6 + " " + "=" * 5 + " " + "=" * 8 + " " + "=" * 8 + " " + "=" * 5 + " " \
        + "=" * 5 + " " + "=" * 6 + " " + "=" * 7 + " " + "=" * 11
    print(rule)
    print("%-6s %5s %8s %8s %5s %5s %6s %7s %s" % ("Lambda", "Peak", "Exponent", "Mantissa",
                                                   "Float", "Fixed", "Follow", "K shift",
                                                   "Saturations"))
    print(rule)
    index = 0
    float_only = 0
    for lambda_value in RANGE_LAMBDAS:
        for exponent, bits in RANGE_LEVELS:
            cell = results[index:index + runs]
            index += runs
            float_only += sum(1 for float_pass, fixed_pass, _, _, _ in cell
                              if float_pass and not fixed_pass)
            saturated = set().union(*(run[3] for run in cell))
            print("%6.2f %5s %8d %8d %5d %5d %6d %7d %s"
                  % (lambda_value, "2^%d" % (exponent + bits - 1), exponent, bits,
                     sum(run[0] for run in cell), sum(run[1] for run in cell),
                     sum(run[2] for run in cell), max(run[4] for run in cell),
                     ",".join(sorted(saturated)) or "-"))
    print(rule)
    print("runs that pass on floating point and not on fixed point: %s"
          % (float_only or "none"))

    # the smallest peak from which every draw passes, in both, by delta
    cells = {}
    for job, result in zip(jobs, results):
        lambda_value, level, delta_value, _ = job
        cells.setdefault((lambda_value, delta_value, level), []).append(result)
    print()
    print("Smallest peak from which every draw of every larger peak passes in floating")
    print("and fixed point, by lambda and delta (- none), with * where a peak has")
    print("runs that pass in one and not in the other")
    rule = "=" * 6 + (" " + "=" * 7) * len(RANGE_DELTAS)
    print(rule)
    print("%-6s" % "Lambda" + "".join(" %7s" % delta_name(d) for d in RANGE_DELTAS))
    print(rule)
    for lambda_value in RANGE_LAMBDAS:
        row = "%6.2f" % lambda_value
        for delta_value in RANGE_DELTAS:
            smallest = None
            differ = False
            for level in reversed(RANGE_LEVELS):
                cell = cells[(lambda_value, delta_value, level)]
                differ |= sum(run[0] for run in cell) != sum(run[1] for run in cell)
            for level in reversed(RANGE_LEVELS):
                cell = cells[(lambda_value, delta_value, level)]
                if not all(run[0] and run[1] for run in cell):
                    break
                smallest = level[0] + level[1] - 1
            row += " %7s" % (("-" if smallest is None else "2^%d" % smallest)
                             + ("*" if differ else ""))
        print(row)
    print(rule)
    return 1 if float_only else 0


def delta_name(delta_value):
    """delta as a power of two, or as a number from 1 up."""
    if delta_value >= 1:
        return "%g" % delta_value
    return "2^%d" % round(math.log2(delta_value))


def main():
    parser = argparse.ArgumentParser(description="Algieba-BWCA convergence check")
    parser.add_argument("cases", nargs="*", help="cases to check (default all)")
    parser.add_argument("--self-test", action="store_true", help="check the float RLS itself")
    parser.add_argument("--range", action="store_true",
                        help="print the range table of lambda and layer level instead")
    args = parser.parse_args()
    sys.dont_write_bytecode = True
    if args.range:
        return range_table()
    failures = self_test() if args.self_test else 0

    import gen_cases
    names = args.cases or list(gen_cases.CASE_NAMES)
    header = "%-10s %4s %14s %14s %14s  %s" % ("Case", "RBs", "Fixed-applied",
                                              "Fixed-float", "Float-applied", "Saturations")
    rule = "%s %s %s %s %s  %s" % ("=" * 10, "=" * 4, "=" * 14, "=" * 14, "=" * 14, "=" * 11)
    print(rule)
    print(header)
    print(rule)
    peaks = collections.Counter()
    for name in names:
        case, block, problems = gen_cases.build(name)
        worst = [0.0, 0.0, 0.0]
        count = 0
        for group in case.groups:
            if group["rb"] is None:
                continue
            count += 1
            errors = compare(group["rb"], group["signal"].applied)
            worst = [max(a, b) for a, b in zip(worst, errors)]
        saturations = sum(block.counts.values())
        for quantity, value in block.counts.peaks.items():
            peaks[quantity] = max(peaks[quantity], value)
        print("%-10s %4d %14.6f %14.6f %14.6f  %d" % (name, count, worst[0], worst[1],
                                                        worst[2], saturations))
        if worst[0] > TOL_FIXED_APPLIED or worst[1] > TOL_FIXED_FLOAT \
                or worst[2] > TOL_FLOAT_APPLIED or saturations or problems:
            failures += 1
    print(rule)
    print("tolerances: fixed-applied %.4f, fixed-float %.4f, float-applied %.4f"
          % (TOL_FIXED_APPLIED, TOL_FIXED_FLOAT, TOL_FLOAT_APPLIED))

    # headroom of the recursion over all cases
    rule = "=" * 10 + " " + "=" * 6 + " " + "=" * 15 + " " + "=" * 15 + " " + "=" * 8
    print(rule)
    print("%-10s %6s %15s %15s %8s" % ("Quantity", "Bits", "Limit", "Peak", "Headroom"))
    print(rule)
    for name, bits in HEADROOM:
        limit = 1 << (bits - 1)
        peak = peaks[name]
        print("%-10s %6d %15d %15d %7.1f b" % (name, bits, limit, peak,
                                                math.log2(limit / peak) if peak else float("inf")))

        # each step of the shift is one bit of the raw K
        if name == "k raw":
            shift = peaks["k shift"]
            print("%-10s %6d %15d %15d %7.1f b" % ("k shift", 4, K_SHIFT_MAX, shift,
                                                    K_SHIFT_MAX - shift))
    print(rule)
    print("result: %s" % ("pass" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
