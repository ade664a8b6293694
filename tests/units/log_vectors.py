#!/usr/bin/env python3
"""Expected log densities of every luminance, and the means of the ingest bench's frames."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import ffs_model  # noqa: E402


def main(outdir):
    os.makedirs(outdir, exist_ok=True)
    every = np.arange(65536, dtype=np.int64)
    table = ffs_model.log_density(every)
    with open(os.path.join(outdir, "log.hex"), "w") as out:
        for value in table:
            out.write(f"{int(value):04x}\n")
    # Frame f carries luminance f * 8192 + i at point i, so 8 frames cover all inputs.
    with open(os.path.join(outdir, "means.hex"), "w") as out:
        for frame in range(8):
            out.write(f"{int(table[frame * 8192:(frame + 1) * 8192].sum()) >> 13:04x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
