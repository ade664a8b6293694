#!/usr/bin/env python3
"""Write stimulus and expected data for the P1, P5 and P6 unit benches."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ffs_model as model  # noqa: E402

W = model.W
H = model.H


def row_word_image(grid):
    """1,024 words (macro * 256 + address) in the row-word layout."""
    image = [0] * 1024
    for y in range(H):
        for x in range(W):
            macro = 2 * (y % 2) + (x // 8) % 2
            address = 8 * (y // 2) + x // 16
            slot = x % 8
            image[macro * 256 + address] |= (int(grid[y, x]) & 0xFFFF) << (16 * slot)
    return image


def tile_image(grid):
    """1,024 words (macro * 256 + address) in the height tile layout."""
    image = [0] * 1024
    for y in range(H):
        for x in range(W):
            macro = (x // 4) % 4
            address = 8 * (y // 2) + x // 16
            slot = 4 * (y % 2) + x % 4
            image[macro * 256 + address] |= (int(grid[y, x]) & 0xFFFF) << (16 * slot)
    return image


def write_words(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{int(word) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def solve_trace(target, eig, steps, disp):
    """Heights and P5 corrections of each step, as model.solve forms them."""
    mean = int(target.sum()) >> 13
    recip = model.recip_disp(disp)
    height = np.zeros((H, W), dtype=np.int64)
    trace = []
    for _ in range(steps):
        residual, _ = model.resample(target, height, max(disp, 256), mean)
        coeff = model.dct2(model.dct2(residual).T)
        coeff = model.divide(coeff, eig.T)
        corr = model.dct3(model.dct3(coeff).T)
        trace.append((height.copy(), corr))
        height = model.sat16(height + model.rnd(corr * recip, 10))
    return trace, mean


def p1_cases(rng, eig):
    cases = []
    smooth = model.log_density(model.smooth_target())
    cases.append(("step1", smooth, np.zeros((H, W), dtype=np.int64), 0x2000, 1))
    random = model.log_density(model.random_target(11))
    trace, _ = solve_trace(random, eig, 3, 0x0800)
    cases.append(("lens", random, trace[2][0], 0x0800, 0))
    stripes = model.log_density(model.stripe_target(5))
    trace, _ = solve_trace(stripes, eig, 3, 0xF000)
    cases.append(("stripes", stripes, trace[2][0], 0xF000, 0))
    wild_target = rng.integers(-32768, 32768, size=(H, W))
    wild_height = rng.integers(-32768, 32768, size=(H, W))
    cases.append(("wild", wild_target, wild_height, 0x9ABC, 0))
    small = rng.integers(-400, 400, size=(H, W))
    cases.append(("small", smooth, small, 0x0100, 0))
    # slopes of opposite sign in even and odd columns send the two lanes of
    # every pair to different row pairs, so every pair stalls
    ys, xs = np.mgrid[0:H, 0:W]
    every = ys * 256 * np.where(xs % 2 == 0, 1, -1)
    cases.append(("every", random, every, 0x1000, 0))
    return cases


def write_p1(outdir, rng, eig):
    count = 0
    for name, target, height, disp, first in p1_cases(rng, eig):
        target = np.asarray(target, dtype=np.int64)
        mean = int(target.sum()) >> 13
        if name == "wild":
            mean = int(rng.integers(-32768, 32768))
        used = np.zeros((H, W), dtype=np.int64) if first else height
        residual, stalls = model.resample(target, used, disp, mean)
        prefix = f"{outdir}/p1_{count}"
        write_words(f"{prefix}_tgt.hex", row_word_image(target), 32)
        write_words(f"{prefix}_hgt.hex", tile_image(height if not first else rng.integers(-32768, 32768, size=(H, W))), 32)
        write_words(f"{prefix}_exp.hex", row_word_image(residual), 32)
        write_words(f"{prefix}_param.hex", [first, disp, mean & 0xFFFF, stalls], 8)
        print(f"p1_{count} {name}: first_step={first} disp=0x{disp:04x} stalls={stalls}")
        count += 1
    write_words(f"{outdir}/p1_count.hex", [count], 8)


def write_p5(outdir, rng, eig):
    random = model.log_density(model.random_target(11))
    trace, _ = solve_trace(random, eig, 2, 0x0800)
    cases = [
        ("first", trace[0][0], trace[0][1], model.recip_disp(0x0800), 1),
        ("update", trace[1][0], trace[1][1], model.recip_disp(0x0800), 0),
        ("wild", rng.integers(-32768, 32768, size=(H, W)), rng.integers(-32768, 32768, size=(H, W)),
         model.recip_disp(0x0100), 0),
        ("scale", rng.integers(-32768, 32768, size=(H, W)), rng.integers(-3000, 3000, size=(H, W)),
         model.recip_disp(0x3456), 0),
    ]
    count = 0
    for name, height, corr, recip, first in cases:
        height = np.asarray(height, dtype=np.int64)
        corr = np.asarray(corr, dtype=np.int64)
        base = np.zeros((H, W), dtype=np.int64) if first else height
        result = model.sat16(base + model.rnd(corr * recip, 10))
        beats = []
        for pair in range(H // 2):
            for x in range(W):
                beats.append((int(corr[2 * pair, x]) & 0xFFFF) | (int(corr[2 * pair + 1, x]) & 0xFFFF) << 16)
        prefix = f"{outdir}/p5_{count}"
        write_words(f"{prefix}_hgt.hex", tile_image(height), 32)
        write_words(f"{prefix}_corr.hex", beats, 8)
        write_words(f"{prefix}_exp.hex", tile_image(result), 32)
        write_words(f"{prefix}_param.hex", [first, recip], 8)
        print(f"p5_{count} {name}: first_step={first} recip=0x{recip:04x}")
        count += 1
    write_words(f"{outdir}/p5_count.hex", [count], 8)


def write_p6(outdir, rng):
    cases = [
        ("unit", rng.integers(-32768, 32768, size=(H, W)), 0x0100),
        ("random", rng.integers(-32768, 32768, size=(H, W)), int(rng.integers(0, 65536))),
        ("full", rng.integers(-32768, 32768, size=(H, W)), 0xFFFF),
    ]
    count = 0
    for name, height, scale in cases:
        height = np.asarray(height, dtype=np.int64)
        phase = ((height * scale) >> 8) & 0xFFFF
        prefix = f"{outdir}/p6_{count}"
        write_words(f"{prefix}_hgt.hex", tile_image(height), 32)
        write_words(f"{prefix}_exp.hex", model.grid_to_frame(phase), 16)
        write_words(f"{prefix}_param.hex", [scale], 8)
        print(f"p6_{count} {name}: phase_scale=0x{scale:04x}")
        count += 1
    write_words(f"{outdir}/p6_count.hex", [count], 8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.outdir, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    eig = model.eig_grid()
    write_p1(args.outdir, rng, eig)
    write_p5(args.outdir, rng, eig)
    write_p6(args.outdir, rng)
    return 0


if __name__ == "__main__":
    sys.exit(main())
