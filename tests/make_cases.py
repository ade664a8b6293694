#!/usr/bin/env python3
"""Writes every case file that the testbench reads into tests/cases/."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import ffs_model as model  # noqa: E402

H = model.H
W = model.W


def encode(value):
    """One eigenvalue entry for a positive value, as the divider reads it."""
    exponent = math.floor(math.log2(value)) + 10
    mantissa = math.floor(value * 2.0 ** (21 - exponent) + 0.5)
    if mantissa == 4096:
        mantissa = 2048
        exponent += 1
    assert 1 <= exponent <= 15 and 2048 <= mantissa <= 4095
    return (exponent << 12) | mantissa


def decode(entry):
    return (entry & 0xFFF) * 2.0 ** ((entry >> 12) - 21)


def scaled_grid(grid, factor):
    out = np.zeros_like(grid)
    for ky in range(H):
        for kx in range(W):
            if grid[ky, kx]:
                out[ky, kx] = encode(decode(int(grid[ky, kx])) * factor)
    return out


# Resampler stall case
#
# Even and odd columns get opposite vertical log slopes, and the grid is flat,
# so the first step's height is the same alternating pattern. Every later step
# then displaces the two lanes of a pair in opposite vertical directions, and
# their rows land in different words of one macro. Only the outer columns and
# the top row escape.
STALL_AMPLITUDE = 3.6
STALL_OFFSET = 0.2
STALL_BASE = 6.3
STALL_GRID_VALUE = 0.53
STALL_DISP_SCALE = 0x8000


def stall_target():
    ys, xs = np.mgrid[0:H, 0:W]
    sign = np.where(xs % 2 == 0, 1.0, -1.0)
    log_l = STALL_BASE + sign * STALL_AMPLITUDE * (ys / (H - 1) + STALL_OFFSET)
    return np.clip(np.round(np.exp(log_l)), 1, 65535).astype(np.int64)


def stall_grid():
    grid = np.full((H, W), encode(STALL_GRID_VALUE), dtype=np.int64)
    grid[0, 0] = 0
    return grid


def main(outdir):
    os.makedirs(outdir, exist_ok=True)
    base = model.eig_grid()
    grids = {
        "eig": (base, "model eig_grid(), the reciprocal eigenvalues"),
        "eig2": (scaled_grid(base, 1.5), "eig_grid() with every entry times 1.5, re-encoded"),
        "eigstall": (stall_grid(), f"flat grid of {STALL_GRID_VALUE}, zero at (0, 0)"),
    }
    defaults = (model.DEFAULT_STEPS, model.DEFAULT_DISP_SCALE, model.DEFAULT_PHASE_SCALE)

    # name: (luminance, input file, steps, disp, phase, grid, note)
    cases = {
        "smooth": (model.smooth_target(), None, *defaults, "eig", "smooth_target()"),
        "random": (model.random_target(11), None, 4, 0x0800, 0x0300, "eig", "random_target(11)"),
        "stripes": (model.stripe_target(5), None, 4, 0xF000, 0x0100, "eig", "stripe_target(5)"),
        "steps1": (model.random_target(12, 100, 9000), None, 1, 0x1000, 0x0200, "eig",
                   "random_target(12, 100, 9000)"),
        "steps15": (model.smooth_target(0.8), None, 15, 0x1800, 0x0100, "eig", "smooth_target(0.8)"),
        "dark": (model.random_target(13, 0, 3), None, 4, 0x0080, 0x0100, "eig", "random_target(13, 0, 3)"),
        "rewrite": (model.random_target(14, 0, 3), None, 1, 0x1000, 0x0200, "eig",
                    "random_target(14, 0, 3), the steps1 settings"),
        "queued": (model.random_target(15, 200, 20000), None, 2, 0x0C00, 0x0180, "eig",
                   "random_target(15, 200, 20000)"),
        "smooth_eig2": (model.smooth_target(), "smooth", *defaults, "eig2", "smooth input against eig2"),
        "stall": (stall_target(), None, 4, STALL_DISP_SCALE, 0x0100, "eigstall",
                  "stall_target() against eigstall"),
    }

    lines = ["# Written by tests/make_cases.py from model/ffs_model.py; do not edit.",
             "# grid NAME: NAME.hex, 2,048 beats of eigenvalue entries",
             "# case NAME: NAME_in.hex (or the in= case's) and NAME_out.hex, solved with the fields shown"]
    for name, (grid, note) in grids.items():
        model.write_hex(f"{outdir}/{name}.hex", model.grid_to_frame(grid), 16)
        lines.append(f"grid {name} # {note}")
    for name, (lum, source, steps, disp, phase, grid, note) in cases.items():
        result, _, stalls = model.solve(model.log_density(lum), grids[grid][0], steps, disp, phase)
        if source is None:
            model.write_hex(f"{outdir}/{name}_in.hex", model.grid_to_frame(lum), 16)
        model.write_hex(f"{outdir}/{name}_out.hex", model.grid_to_frame(result), 16)
        fields = f"case {name} steps={steps} disp_scale=0x{disp:04x} phase_scale=0x{phase:04x} grid={grid}"
        fields += f" in={source or name}"
        lines.append(f"{fields} stalls={','.join(map(str, stalls))} # {note}")
        print(lines[-1])
    with open(f"{outdir}/cases.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "cases")))
