#!/usr/bin/env python3
"""Bit-exact reference model of Langen-FFS, written from its specification."""

import argparse
import math
import sys

import numpy as np

W = 128
H = 64
POINTS = W * H
BEATS = POINTS // 4

LN_STEPS = [math.floor(65536 * math.log(1 + 2.0 ** -i) + 0.5) for i in range(1, 14)]
LN_TWO = 45426

TWC = np.array([math.floor(16384 * math.cos(2 * math.pi * t / 128) + 0.5) for t in range(64)], dtype=np.int64)
TWS = np.array([math.floor(16384 * math.sin(2 * math.pi * t / 128) + 0.5) for t in range(64)], dtype=np.int64)
CQ = np.array([math.floor(16384 * math.cos(math.pi * k / 256) + 0.5) for k in range(128)], dtype=np.int64)
SQ = np.array([math.floor(16384 * math.sin(math.pi * k / 256) + 0.5) for k in range(128)], dtype=np.int64)

GUARD = 7
COMPONENT_LIMIT = 1 << 23

DEFAULT_STEPS = 4
DEFAULT_DISP_SCALE = 0x2000
DEFAULT_PHASE_SCALE = 0x0100


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return np.clip(value, -32768, 32767)


# Log conversion

def log_density(luminance):
    lum = np.maximum(np.asarray(luminance, dtype=np.int64), 1)
    exponent = np.zeros_like(lum)
    for bit in range(16):
        exponent = np.where(lum >= (1 << bit), bit, exponent)
    mantissa = lum << (15 - exponent)
    target = mantissa << 5
    y = np.full_like(lum, 1 << 20)
    acc = np.zeros_like(lum)
    for i in range(1, 14):
        trial = y + (y >> i)
        take = trial <= target
        y = np.where(take, trial, y)
        acc = acc + np.where(take, LN_STEPS[i - 1], 0)
    return rnd(exponent * LN_TWO + acc, 5)


# Eigenvalue grid

def eig_entry(kx, ky):
    if kx == 0 and ky == 0:
        return 0
    lam = 4 * math.sin(math.pi * kx / 256) ** 2 + 4 * math.sin(math.pi * ky / 128) ** 2
    value = 1.0 / lam / 64.0
    exponent = math.floor(math.log2(value)) + 10
    mantissa = math.floor(value * 2.0 ** (21 - exponent) + 0.5)
    if mantissa == 4096:
        mantissa = 2048
        exponent += 1
    assert 1 <= exponent <= 15 and 2048 <= mantissa <= 4095
    return (exponent << 12) | mantissa


def eig_grid():
    """Entries indexed [ky, kx], as the host loads them in raster order."""
    grid = np.zeros((H, W), dtype=np.int64)
    for ky in range(H):
        for kx in range(W):
            grid[ky, kx] = eig_entry(kx, ky)
    return grid


def divide(coeff, entry):
    exponent = entry >> 12
    mantissa = entry & 0xFFF
    product = -(coeff * mantissa)
    shift = 21 - exponent
    return sat16((product + (np.int64(1) << (shift - 1))) >> shift)


# Cosine transforms

def bitrev(value, bits):
    out = 0
    for _ in range(bits):
        out = (out << 1) | (value & 1)
        value >>= 1
    return out


def fft_kernel(re, im, direction):
    """Radix-2 DIF with halving in every stage. Rows are independent vectors."""
    rows, n = re.shape
    m = n.bit_length() - 1
    re = re.copy()
    im = im.copy()
    for stage in range(m):
        length = n >> stage
        half = length // 2
        re = re.reshape(rows, n // length, length)
        im = im.reshape(rows, n // length, length)
        a_re, b_re = re[..., :half], re[..., half:]
        a_im, b_im = im[..., :half], im[..., half:]
        index = np.arange(half) * (1 << stage) * (128 // n)
        w_re = TWC[index]
        w_im = direction * TWS[index]
        sum_re = rnd(a_re + b_re, 1)
        sum_im = rnd(a_im + b_im, 1)
        p_re = a_re - b_re
        p_im = a_im - b_im
        dif_re = rnd(p_re * w_re - p_im * w_im, 15)
        dif_im = rnd(p_re * w_im + p_im * w_re, 15)
        re = np.concatenate([sum_re, dif_re], axis=-1).reshape(rows, n)
        im = np.concatenate([sum_im, dif_im], axis=-1).reshape(rows, n)
        assert np.all(np.abs(re) < COMPONENT_LIMIT) and np.all(np.abs(im) < COMPONENT_LIMIT)
    order = np.array([bitrev(k, m) for k in range(n)])
    return re[:, order], im[:, order]


def rotation(n):
    step = 128 // n
    return CQ[::step][:n], SQ[::step][:n]


def dct2(x):
    """Forward DCT-II along the last axis, scale 1/N."""
    x = np.asarray(x, dtype=np.int64)
    rows, n = x.shape
    v = np.zeros_like(x)
    v[:, : n // 2] = x[:, 0::2]
    v[:, n // 2:] = x[:, 1::2][:, ::-1]
    v = v << GUARD
    z_re, z_im = fft_kernel(v, np.zeros_like(v), -1)
    cq, sq = rotation(n)
    return sat16(rnd(z_re * cq + z_im * sq, 14 + GUARD))


def dct3(coeff):
    """Inverse DCT-III along the last axis, exact inverse of dct2."""
    coeff = np.asarray(coeff, dtype=np.int64)
    rows, n = coeff.shape
    p = coeff
    q = np.zeros_like(coeff)
    q[:, 1:] = coeff[:, :0:-1]
    cq, sq = rotation(n)
    v_re = rnd(p * cq + q * sq, 14 - GUARD)
    v_im = rnd(p * sq - q * cq, 14 - GUARD)
    z_re, _ = fft_kernel(v_re, v_im, 1)
    if n == 64:
        z_re = rnd(z_re, 1)
    y = np.zeros_like(coeff)
    y[:, 0::2] = z_re[:, : n // 2]
    y[:, 1::2] = z_re[:, ::-1][:, : n // 2]
    return sat16(y)


# P1: warper and resampler

def row_word(x, y):
    """(macro, address) of a point in the row-word layout."""
    return 2 * (y % 2) + (x // 8) % 2, 8 * (y // 2) + x // 16


def resample(target, height, disp, mean):
    """Returns the residual r[y, x] and the stall count of the pass."""
    h = np.asarray(height, dtype=np.int64)
    padded = np.pad(h, 1, mode="edge")
    centre = padded[1:-1, 1:-1]
    west = padded[1:-1, :-2]
    east = padded[1:-1, 2:]
    north = padded[:-2, 1:-1]
    south = padded[2:, 1:-1]
    gx = east - west
    gy = south - north
    lap = west + east + north + south - 4 * centre
    ux = np.clip(rnd(disp * gx, 13), -8192, 8191)
    uy = np.clip(rnd(disp * gy, 13), -8192, 8191)
    ys, xs = np.mgrid[0:H, 0:W]
    px = np.clip(64 * xs + ux, 0, 64 * (W - 1))
    py = np.clip(64 * ys + uy, 0, 64 * (H - 1))
    dl = np.clip(rnd(disp * lap, 7), -131072, 131071)
    x0 = px >> 6
    fx = px & 63
    x1 = np.minimum(x0 + 1, W - 1)
    y0 = py >> 6
    fy = py & 63
    y1 = np.minimum(y0 + 1, H - 1)
    t = np.asarray(target, dtype=np.int64)
    a0 = t[y0, x0] * (64 - fx) + t[y0, x1] * fx
    a1 = t[y1, x0] * (64 - fx) + t[y1, x1] * fx
    sample = rnd(a0 * (64 - fy) + a1 * fy, 12)
    residual = sat16(mean - sample - dl)
    stalls = count_stalls(x0, x1, y0, y1)
    return residual, stalls


def count_stalls(x0, x1, y0, y1):
    """A pair of x-adjacent lanes stalls when one macro is asked for two words."""
    stalls = 0
    for y in range(H):
        for x in range(0, W, 2):
            asked = [{}, {}]
            for lane in range(2):
                for yy in (y0[y, x + lane], y1[y, x + lane]):
                    for xx in (x0[y, x + lane], x1[y, x + lane]):
                        macro, address = row_word(int(xx), int(yy))
                        asked[lane][macro] = address
            if any(m in asked[1] and asked[1][m] != a for m, a in asked[0].items()):
                stalls += 1
    return stalls


# Solve

def recip_disp(disp):
    return (1 << 23) // max(disp, 256)


def solve(target, eig, steps=DEFAULT_STEPS, disp_scale=DEFAULT_DISP_SCALE,
          phase_scale=DEFAULT_PHASE_SCALE, trace=None):
    """target: log density T[y, x]; eig: entries [ky, kx]. Returns (phase, height, stalls)."""
    target = np.asarray(target, dtype=np.int64)
    eig = np.asarray(eig, dtype=np.int64)
    mean = int(target.sum()) >> 13
    disp = max(disp_scale, 256)
    recip = recip_disp(disp_scale)
    height = np.zeros((H, W), dtype=np.int64)
    stalls = []
    for step in range(steps):
        residual, stall_count = resample(target, height, disp, mean)
        stalls.append(stall_count)
        rows = dct2(residual)
        coeff = dct2(rows.T)
        coeff = divide(coeff, eig.T)
        cols = dct3(coeff)
        corr = dct3(cols.T)
        update = rnd(corr * recip, 10)
        height = sat16(height + update)
        if trace is not None:
            trace.append({"residual": residual, "correction": update, "height": height.copy()})
    phase = ((height * phase_scale) >> 8) & 0xFFFF
    return phase, height, stalls


def frame_to_grid(beats):
    """2,048 beats of 64 bits to a [y, x] grid of 16-bit points."""
    points = []
    for beat in beats:
        for lane in range(4):
            points.append((int(beat) >> (16 * lane)) & 0xFFFF)
    return np.array(points, dtype=np.int64).reshape(H, W)


def grid_to_frame(grid):
    flat = [int(v) & 0xFFFF for v in np.asarray(grid).reshape(-1)]
    return [flat[i] | flat[i + 1] << 16 | flat[i + 2] << 32 | flat[i + 3] << 48 for i in range(0, POINTS, 4)]


# Test inputs

def smooth_target(amplitude=0.4, seed=None):
    """A target luminance with a few low-frequency bumps."""
    ys, xs = np.mgrid[0:H, 0:W]
    log_l = np.full((H, W), math.log(4000.0))
    log_l += amplitude * np.cos(math.pi * (xs + 0.5) / W)
    log_l += 0.6 * amplitude * np.cos(2 * math.pi * (ys + 0.5) / H)
    log_l += 0.5 * amplitude * np.exp(-((xs - 80) ** 2 + (ys - 20) ** 2) / 200.0)
    return np.clip(np.round(np.exp(log_l)), 0, 65535).astype(np.int64)


def random_target(seed, low=0, high=65535):
    rng = np.random.default_rng(seed)
    return rng.integers(low, high + 1, size=(H, W), dtype=np.int64)


def stripe_target(seed):
    """High-contrast stripes in y and noise, to push the lens into many resampler stalls."""
    rng = np.random.default_rng(seed)
    ys, xs = np.mgrid[0:H, 0:W]
    log_l = 6.0 + 3.0 * ((ys // 2) % 2) + 2.0 * ((xs // 2) % 2) + rng.normal(0, 0.5, (H, W))
    return np.clip(np.round(np.exp(log_l)), 1, 65535).astype(np.int64)


# Floating-point checks

def light_conservation_error(target_log, height_units, disp):
    """RMS of ln S - ln T(p + u) - ln det(I + Du) in floating point, height in grid units."""
    h = height_units
    padded = np.pad(h, 1, mode="edge")
    gx = (padded[1:-1, 2:] - padded[1:-1, :-2]) / 2
    gy = (padded[2:, 1:-1] - padded[:-2, 1:-1]) / 2
    ux = disp * gx
    uy = disp * gy
    pg = np.pad(ux, 1, mode="edge")
    qg = np.pad(uy, 1, mode="edge")
    dxx = (pg[1:-1, 2:] - pg[1:-1, :-2]) / 2
    dxy = (pg[2:, 1:-1] - pg[:-2, 1:-1]) / 2
    dyx = (qg[1:-1, 2:] - qg[1:-1, :-2]) / 2
    dyy = (qg[2:, 1:-1] - qg[:-2, 1:-1]) / 2
    det = (1 + dxx) * (1 + dyy) - dxy * dyx
    ys, xs = np.mgrid[0:H, 0:W]
    px = np.clip(xs + ux, 0, W - 1)
    py = np.clip(ys + uy, 0, H - 1)
    x0 = np.floor(px).astype(int)
    y0 = np.floor(py).astype(int)
    x1 = np.minimum(x0 + 1, W - 1)
    y1 = np.minimum(y0 + 1, H - 1)
    fx = px - x0
    fy = py - y0
    t = target_log
    sample = ((t[y0, x0] * (1 - fx) + t[y0, x1] * fx) * (1 - fy)
              + (t[y1, x0] * (1 - fx) + t[y1, x1] * fx) * fy)
    source = math.log(np.exp(target_log).mean())
    err = source - sample - np.log(np.maximum(det, 1e-6))
    return float(np.sqrt(np.mean((err - err.mean()) ** 2)))


# Case files for the testbench

def write_hex(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{int(word):0{digits}x}\n")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    eig = sub.add_parser("eig", help="write the eigenvalue grid as 2,048 beats")
    eig.add_argument("path")
    run = sub.add_parser("solve", help="solve one frame of beats and print the phase beats")
    run.add_argument("frame")
    run.add_argument("--steps", type=int, default=DEFAULT_STEPS)
    run.add_argument("--disp-scale", type=lambda v: int(v, 0), default=DEFAULT_DISP_SCALE)
    run.add_argument("--phase-scale", type=lambda v: int(v, 0), default=DEFAULT_PHASE_SCALE)
    args = parser.parse_args(argv)
    if args.command == "eig":
        write_hex(args.path, grid_to_frame(eig_grid()), 16)
    elif args.command == "solve":
        beats = [int(line, 16) for line in open(args.frame) if line.strip()]
        lum = frame_to_grid(beats)
        phase, _, stalls = solve(log_density(lum), eig_grid(), args.steps, args.disp_scale, args.phase_scale)
        for word in grid_to_frame(phase):
            print(f"{word:016x}")
        print(f"stalls {stalls}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
