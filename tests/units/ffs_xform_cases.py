#!/usr/bin/env python3
"""Write stimulus and expected grids for the transform engine unit bench.

Every grid is 64 rows of 128 points, one 16-bit hex value a line, row 0
first. The bench places and reads the points through the package layouts.
"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))
import ffs_model as model  # noqa: E402


def write_grid(path, grid):
    grid = np.asarray(grid)
    assert grid.shape == (64, 128)
    with open(path, 'w') as out:
        for value in grid.reshape(-1):
            out.write(f'{int(value) & 0xffff:04x}\n')


def chain_grids(residual, eig):
    """Expected results of P2 to P5 for one residual, all as [y][x]."""
    rows = model.dct2(residual)
    coeff = model.divide(model.dct2(rows.T), eig.T)
    cols = model.dct3(coeff)
    corr = model.dct3(cols.T)
    return rows, coeff.T, cols.T, corr


def full_scale(rng, shape):
    """Random points with a fifth at each end of the 16-bit range."""
    values = rng.integers(-32768, 32768, size=shape)
    pick = rng.random(shape)
    values = np.where(pick < 0.2, 32767, values)
    values = np.where(pick > 0.8, -32768, values)
    return values


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('outdir')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args(argv)
    os.makedirs(args.outdir, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    eig = model.eig_grid()
    write_grid(os.path.join(args.outdir, 'eig.hex'), eig)

    # chained passes: a first-step residual of a smooth target, and
    # residuals at full scale
    trace = []
    target = model.log_density(model.smooth_target())
    model.solve(target, eig, steps=1, trace=trace)
    cases = {
        'smooth': trace[0]['residual'],
        'wide': full_scale(rng, (64, 128)),
    }
    for name, residual in cases.items():
        grids = chain_grids(residual, eig)
        write_grid(os.path.join(args.outdir, f'{name}_r.hex'), residual)
        for number, grid in zip((2, 3, 4, 5), grids):
            write_grid(os.path.join(args.outdir, f'{name}_p{number}.hex'), grid)

    # single passes from full-scale inputs in their own layouts
    source = full_scale(rng, (64, 128))
    write_grid(os.path.join(args.outdir, 'single_p3_in.hex'), source)
    write_grid(os.path.join(args.outdir, 'single_p3.hex'), model.divide(model.dct2(source.T), eig.T).T)
    source = full_scale(rng, (64, 128))
    write_grid(os.path.join(args.outdir, 'single_p4_in.hex'), source)
    write_grid(os.path.join(args.outdir, 'single_p4.hex'), model.dct3(source.T).T)
    source = full_scale(rng, (64, 128))
    write_grid(os.path.join(args.outdir, 'single_p5_in.hex'), source)
    write_grid(os.path.join(args.outdir, 'single_p5.hex'), model.dct3(source))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
