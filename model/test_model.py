#!/usr/bin/env python3
"""Checks of the reference model against floating point and the lens physics."""

import math
import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ffs_model as m  # noqa: E402


def float_dct2(x):
    n = x.shape[-1]
    k = np.arange(n)
    basis = np.cos(np.pi * np.outer(k, 2 * k + 1) / (2 * n))
    return x @ basis.T / n


def float_dct3(coeff):
    n = coeff.shape[-1]
    k = np.arange(n)
    basis = np.cos(np.pi * np.outer(k, 2 * k + 1) / (2 * n))
    return coeff[:, :1] + 2 * (coeff[:, 1:] @ basis[1:])


def float_solve(target_log, steps, disp):
    """The same linearized solve in floating point, with exact transforms."""
    kx = np.arange(m.W)[:, None]
    ky = np.arange(m.H)[None, :]
    lam = -4 * np.sin(np.pi * kx / 256) ** 2 - 4 * np.sin(np.pi * ky / 128) ** 2
    recip = np.where(lam == 0, 0.0, 1.0 / np.where(lam == 0, 1.0, lam))
    source = target_log.mean()
    height = np.zeros((m.H, m.W))
    errors = []
    ys, xs = np.mgrid[0:m.H, 0:m.W]
    for _ in range(steps):
        padded = np.pad(height, 1, mode="edge")
        gx = (padded[1:-1, 2:] - padded[1:-1, :-2]) / 2
        gy = (padded[2:, 1:-1] - padded[:-2, 1:-1]) / 2
        lap = (padded[1:-1, :-2] + padded[1:-1, 2:] + padded[:-2, 1:-1]
               + padded[2:, 1:-1] - 4 * height)
        px = np.clip(xs + disp * gx, 0, m.W - 1)
        py = np.clip(ys + disp * gy, 0, m.H - 1)
        x0 = np.floor(px).astype(int)
        y0 = np.floor(py).astype(int)
        x1 = np.minimum(x0 + 1, m.W - 1)
        y1 = np.minimum(y0 + 1, m.H - 1)
        fx = px - x0
        fy = py - y0
        t = target_log
        sample = ((t[y0, x0] * (1 - fx) + t[y0, x1] * fx) * (1 - fy)
                  + (t[y1, x0] * (1 - fx) + t[y1, x1] * fx) * fy)
        residual = source - sample - disp * lap
        coeff = float_dct2(float_dct2(residual).T) * recip
        height = height + float_dct3(float_dct3(coeff).T) / disp
        errors.append(m.light_conservation_error(target_log, height, disp))
    return height, errors


class LogConversion(unittest.TestCase):

    def test_within_one_lsb(self):
        lum = np.arange(1, 65536)
        exact = np.round(np.log(lum) * 2048)
        self.assertLessEqual(np.abs(m.log_density(lum) - exact).max(), 1)

    def test_zero_is_one(self):
        self.assertEqual(int(m.log_density(np.array([0]))[0]), 0)


class Transforms(unittest.TestCase):

    def test_forward_matches_float(self):
        rng = np.random.default_rng(1)
        for n in (128, 64):
            x = rng.integers(-20000, 20000, (16, n))
            self.assertLess(np.abs(m.dct2(x) - float_dct2(x)).max(), 1.0)

    def test_inverse_matches_float(self):
        rng = np.random.default_rng(2)
        for n in (128, 64):
            coeff = rng.integers(-200, 200, (16, n))
            exact = np.clip(float_dct3(coeff), -32768, 32767)
            self.assertLess(np.abs(m.dct3(coeff) - exact).max(), 4.5)

    def test_pair_is_identity_on_smooth_rows(self):
        xs = np.arange(128)
        rows = np.array([np.round(3000 * np.cos(np.pi * (xs + 0.5) * f / 128)) for f in range(1, 9)])
        back = m.dct3(m.dct2(rows))
        self.assertLess(np.abs(back - rows).max(), 64)


class Solve(unittest.TestCase):
    """The correction shrinks, and the fixed-point lens follows the floating-point one."""

    def setUp(self):
        self.eig = m.eig_grid()

    def test_eigenvalue_codes(self):
        self.assertEqual(int(self.eig[0, 0]), 0)
        exponent = self.eig[self.eig > 0] >> 12
        self.assertGreaterEqual(exponent.min(), 1)
        self.assertLessEqual(exponent.max(), 15)

    def test_correction_shrinks(self):
        trace = []
        m.solve(m.log_density(m.smooth_target()), self.eig, 5, 0x2000, 0x100, trace=trace)
        rms = [float(np.sqrt(np.mean(step["correction"].astype(float) ** 2))) for step in trace]
        for before, after in zip(rms[:3], rms[1:4]):
            self.assertLess(after, 0.5 * before)

    def test_follows_float(self):
        target = m.log_density(m.smooth_target())
        _, height, _ = m.solve(target, self.eig, 4, 0x2000, 0x100)
        reference, errors = float_solve(target / 2048.0, 4, 2.0)
        diff = np.sqrt(np.mean((height / 64.0 - reference) ** 2))
        self.assertLess(diff / np.sqrt(np.mean(reference ** 2)), 0.002)
        self.assertLess(errors[-1], 0.6 * errors[0])

    def test_light_conservation(self):
        """The solved lens moves light as the target asks, in natural-log units."""
        target = m.log_density(m.smooth_target())
        _, height, _ = m.solve(target, self.eig, 4, 0x2000, 0x100)
        before = m.light_conservation_error(target / 2048.0, np.zeros((m.H, m.W)), 2.0)
        after = m.light_conservation_error(target / 2048.0, height / 64.0, 2.0)
        self.assertLess(after, 0.3 * before)

    def test_step_one_never_stalls(self):
        _, _, stalls = m.solve(m.log_density(m.random_target(3)), self.eig, 1, 0x2000, 0x100)
        self.assertEqual(stalls, [0])


if __name__ == "__main__":
    unittest.main()
