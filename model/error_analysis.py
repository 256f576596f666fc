import argparse
import math
import random
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import replace
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import reference
from model.datapath import SPEC, apply, backsub, estimate_update
from model.slice import config_for

# detected-symbol error, rms over elements and layers, relative to unit signal power
SYMBOL_ERROR_BOUND_DB = -40.0
# reported SINR against the floating-point SINR, for layers between 0 and 30 dB
SINR_ERROR_BOUND_DB = 0.25
SINR_RANGE_DB = (0.0, 30.0)
OPERATING_LAMBDA = 0.9

# Looser bounds where the target is missed or only just met, about 2 dB outside the worst trial found.
# They are measured, so a rarer trial can exceed them. In tracking every rounding of the converged update
# repeats and the forgetting multiplies it by 1 / (1 - lambda). For alike and equal layers the
# back-substitution amplifies the rounding of r and d by the conditioning of the factor, up to about
# 1 / sigma^2.
CASE_BOUNDS = {
    "lambda 0.9": (-35.0, 0.25),
    "lambda 0.95": (-31.0, 0.25),
    "lambda 0.99": (-15.0, 1.0),
    "alike layers": (-15.0, 0.25),
    "equal layers": (-9.0, 0.25),
    "weak layer": (-38.0, 0.25),
}
LAMBDA_CASES = {0.9: "lambda 0.9", 0.95: "lambda 0.95", 0.99: "lambda 0.99"}


def bounds_for(lam, case=None):
    name = case if case is not None else LAMBDA_CASES.get(lam)
    return CASE_BOUNDS.get(name, (SYMBOL_ERROR_BOUND_DB, SINR_ERROR_BOUND_DB))


# A tracking case runs at least fifteen time constants, so that the start has decayed to
# 3e-7 of its weight even against a small r_44, and at least 300 estimates of the constant channel.
SETTLE_TIME_CONSTANTS = 15
TRACKING_ESTIMATES = 300
ELEMENTS = 32

CASES = [
    ("restart", None, 240, "uniform"),
    ("lambda 0", 0.0, 120, "uniform"),
    ("lambda 0.5", 0.5, 80, "uniform"),
    ("lambda 0.75", 0.75, 60, "uniform"),
    ("lambda 0.9", 0.9, 40, "uniform"),
    ("lambda 0.95", 0.95, 30, "uniform"),
    ("lambda 0.99", 0.99, 24, "uniform"),
    ("full scale", None, 120, "full"),
    ("weak channel", None, 120, "weak"),
    ("alike layers", None, 120, "alike"),
    ("equal layers", None, 60, "equal"),
    ("weak layer", None, 120, "weak layer"),
    ("one antenna", None, 120, "one antenna"),
]

FIELDS = ["factor", "recip", "inverse", "product", "combining"]


def narrower(fmt, field, fraction_bits, integer_bits=0):
    width, frac = getattr(fmt, field)
    return replace(fmt, **{field: (width - fraction_bits - integer_bits, frac - fraction_bits)})


def variants():
    result = [("specified", SPEC)]
    for field in FIELDS:
        result.append((f"{field} f-1", narrower(SPEC, field, 1)))
        result.append((f"{field} f-2", narrower(SPEC, field, 2)))
        result.append((f"{field} i-1", narrower(SPEC, field, 0, 1)))
        result.append((f"{field} i-2", narrower(SPEC, field, 0, 2)))
    return result


def draw(rng, kind="uniform"):
    def part(limit):
        return rng.randint(-limit, limit)

    sigma = 2.0 ** rng.uniform(-5.0, 0.0)
    if kind in ("full", "equal"):
        H = [[(rng.choice((-1, 1)) * rng.randint(15565, 16383), rng.choice((-1, 1)) * rng.randint(15565, 16383))
              for _ in range(4)] for _ in range(8)]
    elif kind == "weak":
        limit = round(2 ** rng.uniform(10.0, 13.0))
        H = [[(part(limit), part(limit)) for _ in range(4)] for _ in range(8)]
    else:
        H = [[(part(16383), part(16383)) for _ in range(4)] for _ in range(8)]

    if kind == "alike":
        # layer 1 sees nearly the channel of layer 0
        limit = round(2 ** rng.uniform(6.0, 10.0))
        for row in H:
            row[1] = (max(-16383, min(16383, row[0][0] + part(limit))),
                      max(-16383, min(16383, row[0][1] + part(limit))))
    elif kind == "equal":
        # layer 1 on the channel of layer 0 at full scale, where T reaches r_12 / (sigma sqrt 2)
        for row in H:
            row[1] = row[0]
    elif kind == "weak layer":
        # down to a silent layer, where d and A reach 1 / sigma
        limit = max(1, round(sigma * 2 ** rng.uniform(11.0, 15.0)))
        for row in H:
            row[0] = (part(limit), part(limit))
    elif kind == "one antenna":
        # layer 0 on antenna 0 alone, near sigma, where w reaches 1 / (2 sigma)
        amplitude = round(sigma * 2 ** rng.uniform(14.0, 16.0))
        for i, row in enumerate(H):
            for l in range(4):
                if (i == 0) != (l == 0):
                    row[l] = (0, 0)
        angle = rng.uniform(0.0, 2.0 * math.pi)
        H[0][0] = (max(-16383, min(16383, round(amplitude * math.cos(angle)))),
                   max(-16383, min(16383, round(amplitude * math.sin(angle)))))
    return H, sigma


def samples(rng, H, sigma):
    Hf = reference.to_complex(H, 2.0**-15)
    constellation = np.array([1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j]) / math.sqrt(2)
    symbols = constellation[[[rng.randrange(4) for _ in range(4)] for _ in range(ELEMENTS)]]
    noise = np.array([[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(8)] for _ in range(ELEMENTS)])
    received = symbols @ Hf.T + noise * sigma / math.sqrt(2)

    def q15(v):
        return max(-32768, min(32767, round(v * 2**15)))

    return [[(q15(v.real), q15(v.imag)) for v in row] for row in received]


def tracking_estimates(lam):
    # beta = 0 clears the factor, so one estimate is the steady state
    if lam == 0.0:
        return 1
    return max(math.ceil(SETTLE_TIME_CONSTANTS / (1.0 - lam)), TRACKING_ESTIMATES)


def settled(start, H, cfg, lam, fmt):
    """The factor before the last update, after a restart on another channel."""
    factor = estimate_update(None, start, cfg, True, fmt)
    updates = tracking_estimates(lam)
    for _ in range(updates - 1):
        factor = estimate_update(factor, H, cfg, False, fmt)
    return factor


def evaluate(H, sigma, y, W_float, sinr_float, factor, cfg, fmt):
    W, sinr, _ = backsub(factor, H, cfg.noise_var, fmt)
    scale = 2.0**-15

    layer_error = np.zeros(4)
    for element in y:
        z = apply(W, element, fmt)
        yf = np.array([complex(re, im) for re, im in element]) * scale
        zf = W_float @ yf
        for k in range(4):
            # the output format clips both detectors alike
            ref_re = min(max(zf[k].real, -1.0), 1.0 - scale)
            ref_im = min(max(zf[k].imag, -1.0), 1.0 - scale)
            layer_error[k] += (z[k][0] * scale - ref_re) ** 2 + (z[k][1] * scale - ref_im) ** 2
    layer_error /= len(y)
    symbol_db = 10 * math.log10(max(layer_error.mean(), 1e-30))

    sinr_db = 0.0
    for k in range(4):
        expected = 10 * math.log10(max(sinr_float[k], 1e-30))
        if SINR_RANGE_DB[0] <= expected <= SINR_RANGE_DB[1]:
            got = 10 * math.log10(max(sinr[k] / 64.0, 1e-30))
            sinr_db = max(sinr_db, abs(got - expected))

    # added error against the layer's own MMSE error, for SINR up to the top of the format
    top = 10.0 ** (SINR_RANGE_DB[1] / 10.0)
    mmse_error = 1.0 / (1.0 + np.minimum(np.maximum(sinr_float, 0.0), top))
    loss_db = float(np.max(10 * np.log10(1.0 + layer_error / mmse_error)))

    return symbol_db, sinr_db, loss_db


def measure(H, sigma, y, W_float, sinr_float, factor, cfg, fmt):
    return evaluate(H, sigma, y, W_float, sinr_float, factor, cfg, fmt)[:2]


def trial(arguments):
    seed, lam, kind, formats = arguments
    rng = random.Random(seed)
    H, sigma = draw(rng, kind)
    y = samples(rng, H, sigma)
    start, _ = draw(rng, kind)
    cfg = config_for(0.0 if lam is None else lam, sigma)
    W_float, sinr_float = reference.mmse(reference.to_complex(H, 2.0**-15), sigma**2)

    # d never feeds back, so every format of d shares the run up to the last update
    earlier = {}
    results = []
    for fmt in formats:
        if lam is None:
            factor = estimate_update(None, H, cfg, True, fmt)
        else:
            if fmt.factor not in earlier:
                earlier[fmt.factor] = settled(start, H, cfg, lam, replace(SPEC, factor=fmt.factor))
            factor = estimate_update(earlier[fmt.factor], H, cfg, False, fmt)
        results.append(evaluate(H, sigma, y, W_float, sinr_float, factor, cfg, fmt))
    return results


def run(scale, seed, workers, names, specified):
    named = variants()[:1] if specified else variants()
    formats = [fmt for _, fmt in named]
    selected = [c for c, case in enumerate(CASES) if not names or case[0] in names]
    counts = {c: max(1, round(CASES[c][2] * scale)) for c in selected}
    jobs = []
    for case_index in selected:
        _, lam, _, kind = CASES[case_index]
        for n in range(counts[case_index]):
            jobs.append((case_index, (seed * 1000003 + case_index * 10007 + n, lam, kind, formats)))

    with ProcessPoolExecutor(max_workers=workers) as pool:
        outcomes = list(pool.map(trial, [job for _, job in jobs], chunksize=2))

    worst = np.full((len(CASES), len(named), 3), -np.inf)
    for (case_index, _), result in zip(jobs, outcomes):
        for v, figures in enumerate(result):
            worst[case_index, v] = np.maximum(worst[case_index, v], figures)
    return named, worst, counts


def verdict(symbol_db, sinr_db, bounds=(SYMBOL_ERROR_BOUND_DB, SINR_ERROR_BOUND_DB)):
    return "meets" if symbol_db <= bounds[0] and sinr_db <= bounds[1] else "FAILS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies the trial counts")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--case", action="append", choices=[case[0] for case in CASES],
                        help="runs this case alone, can be repeated")
    parser.add_argument("--specified", action="store_true", help="runs the specified formats alone")
    options = parser.parse_args()

    start = time.time()
    named, worst, counts = run(options.scale, options.seed, options.workers, options.case, options.specified)

    print(f"target: symbol error <= {SYMBOL_ERROR_BOUND_DB:.0f} dB, SINR error <= {SINR_ERROR_BOUND_DB} dB,"
          f" lambda up to {OPERATING_LAMBDA}")
    print()
    print("specified formats, worst trial of each case")
    print(f"{'case':<14}{'trials':>7}{'symbol dB':>11}{'SINR dB':>9}{'loss dB':>9}  {'target':<7}{'bound':>13}  result")
    for c in counts:
        name = CASES[c][0]
        symbol_db, sinr_db, loss_db = worst[c, 0]
        bounds = bounds_for(None, name)
        target = verdict(symbol_db, sinr_db)
        stated = f"{bounds[0]:.0f}, {bounds[1]}"
        print(f"{name:<14}{counts[c]:>7}{symbol_db:>11.1f}{sinr_db:>9.3f}{loss_db:>9.3f}  {target:<7}{stated:>13}  "
              f"{verdict(symbol_db, sinr_db, bounds)}")

    if options.specified:
        print()
        print(f"{sum(counts.values())} trials, seed {options.seed}, {time.time() - start:.0f} s")
        return

    print()
    print("narrower formats (f fraction bits, i integer bits), case with the least margin to its bound")
    print(f"{'formats':<14}{'symbol dB':>11}{'SINR dB':>9}{'loss dB':>9}  result  case")
    for v, (name, _) in enumerate(named):
        def margin(c):
            bounds = bounds_for(None, CASES[c][0])
            return max(worst[c, v, 0] - bounds[0], 10.0 * (worst[c, v, 1] - bounds[1]))

        c = max(counts, key=margin)
        symbol_db, sinr_db, loss_db = worst[c, v]
        result = verdict(symbol_db, sinr_db, bounds_for(None, CASES[c][0]))
        print(f"{name:<14}{symbol_db:>11.1f}{sinr_db:>9.3f}{loss_db:>9.3f}  {result:<6}  {CASES[c][0]}")
    print()
    print(f"{sum(counts.values())} trials, seed {options.seed}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
