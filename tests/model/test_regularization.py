import math
import random

import numpy as np
import pytest

from model import SPEC, config_for, estimate_update
from model import reference
from model.error_analysis import OPERATING_LAMBDA, bounds_for, draw, measure, samples, tracking_estimates

# time constants for the floating-point recursion to settle from another channel
CONVERGENCE = 7.0


def check_against_mmse(factor, H, sigma, cfg, y, lam):
    W_float, sinr_float = reference.mmse(reference.to_complex(H, 2.0**-15), sigma**2)
    symbol_db, sinr_db = measure(H, sigma, y, W_float, sinr_float, factor, cfg, SPEC)
    symbol_bound, sinr_bound = bounds_for(lam)
    assert symbol_db <= symbol_bound, f"symbol error {symbol_db:.1f} dB"
    assert sinr_db <= sinr_bound, f"SINR error {sinr_db:.3f} dB"


@pytest.mark.parametrize("seed", range(6))
def test_restart_gives_mmse(seed):
    rng = random.Random(100 + seed)
    H, sigma = draw(rng)
    y = samples(rng, H, sigma)
    cfg = config_for(0.9, sigma)
    factor = estimate_update(None, H, cfg, True)
    check_against_mmse(factor, H, sigma, cfg, y, None)


# 0.9, the top of the operating range, and 0.99 above it are held to the looser bounds measured there
@pytest.mark.parametrize("lam, seeds", [(0.0, 3), (0.75, 3), (0.9, 3), (0.99, 2)])
def test_tracking_settles_at_mmse(lam, seeds):
    assert (lam < OPERATING_LAMBDA) == (bounds_for(lam) == bounds_for(None))
    for seed in range(seeds):
        rng = random.Random(200 + seed)
        H, sigma = draw(rng)
        start, _ = draw(rng)
        y = samples(rng, H, sigma)
        cfg = config_for(lam, sigma)

        factor = estimate_update(None, start, cfg, True)
        for _ in range(tracking_estimates(lam)):
            factor = estimate_update(factor, H, cfg, False)
        check_against_mmse(factor, H, sigma, cfg, y, lam)


def test_constant_channel_reaches_a_fixed_point():
    rng = random.Random(300)
    H, sigma = draw(rng)
    start, _ = draw(rng)
    cfg = config_for(OPERATING_LAMBDA, sigma)
    factor = estimate_update(None, start, cfg, True)
    for _ in range(tracking_estimates(OPERATING_LAMBDA)):
        factor = estimate_update(factor, H, cfg, False)
    # the rounding settles on one factor, so further estimates of the channel change no bit
    settled = factor
    for _ in range(20):
        factor = estimate_update(factor, H, cfg, False)
        assert factor == settled


def float_channel(seed):
    rng = np.random.default_rng(seed)
    return rng.uniform(-0.5, 0.5, (8, 4)) + 1j * rng.uniform(-0.5, 0.5, (8, 4))


def settle(R, H, lam, sigma, weighted=True):
    for _ in range(math.ceil(3 * CONVERGENCE / (1.0 - lam))):
        R = reference.track(R, H, lam, sigma, weighted)
    return R


def errors(R, H, sigma):
    W, sinr = reference.detector(R, H, sigma**2)
    W_mmse, sinr_mmse = reference.mmse(H, sigma**2)
    w_error = np.linalg.norm(W - W_mmse) / np.linalg.norm(W_mmse)
    sinr_error = np.max(np.abs(10 * np.log10(sinr / sinr_mmse)))
    return w_error, sinr_error


LAM = 0.9
SIGMA = math.sqrt(0.1)


def test_float_recursion_settles_at_mmse():
    H = float_channel(1)
    R = settle(reference.restart(float_channel(2), SIGMA), H, LAM, SIGMA)
    gram = H.conj().T @ H + SIGMA**2 * np.eye(4)
    assert np.allclose(R.conj().T @ R, gram, rtol=1e-9, atol=1e-9)
    w_error, sinr_error = errors(R, H, SIGMA)
    assert w_error < 1e-6 and sinr_error < 1e-6


def test_unweighted_regularization_settles_wrong():
    H = float_channel(1)
    R = settle(reference.restart(H, SIGMA), H, LAM, SIGMA, weighted=False)
    wrong = H.conj().T @ H + SIGMA**2 / (1.0 - LAM) * np.eye(4)
    assert np.allclose(R.conj().T @ R, wrong, rtol=1e-9, atol=1e-9)
    w_error, sinr_error = errors(R, H, SIGMA)
    assert w_error > 0.3 and sinr_error > 1.0


def test_restart_that_also_absorbs_regularization_is_wrong():
    H = float_channel(1)
    R = reference.restart(H, SIGMA)
    for k in range(4):
        row = np.zeros(4, dtype=complex)
        row[k] = SIGMA
        R = reference.absorb_row(R, row)
    wrong = H.conj().T @ H + 2 * SIGMA**2 * np.eye(4)
    assert np.allclose(R.conj().T @ R, wrong, rtol=1e-9, atol=1e-9)
    w_error, sinr_error = errors(R, H, SIGMA)
    assert w_error > 0.05 and sinr_error > 0.5
