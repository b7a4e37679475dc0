#!/usr/bin/env python3
# Fixed-point accuracy report

import os
import pathlib
import sys

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "4"

import numpy as np  # noqa: E402


# keep bytecode out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import imaging  # noqa: E402
import layouts  # noqa: E402
import render_model as rm  # noqa: E402


def tile_sets():
    rng = np.random.default_rng(2024)
    styles = ["rectangles", "lines", "contacts", "diagonals", "pixels", "rectangles"]
    return [
        ("open field", [layouts.open_field()]),
        ("edge", [layouts.edge()]),
        ("line-space", [layouts.line_space()]),
        ("random x6", [layouts.random_layout(rng, style) for style in styles]),
    ]


def errors(kernel_set, tiles):
    differences = []
    for tile in tiles:
        fixed = rm.render(tile, kernel_set.kernels, kernel_set.eigenvalues, 0).astype(np.float64)
        exact = rm.render_float(tile, kernel_set.kernels, kernel_set.eigenvalues)
        differences.append(fixed - exact)
    differences = np.concatenate([d.ravel() for d in differences])
    return np.max(np.abs(differences)), np.sqrt(np.mean(differences ** 2))


def main():
    print("kernels   tiles       clear   max LSB  rms LSB  max %   rms %")
    for kernel_set in (imaging.circular(), imaging.annular()):
        clear = rm.render_float(layouts.open_field(), kernel_set.kernels, kernel_set.eigenvalues)[0, 0]
        for name, tiles in tile_sets():
            largest, rms = errors(kernel_set, tiles)
            print(f"{kernel_set.name:9} {name:11} {clear:6.2f}  {largest:7.2f}  {rms:7.2f}  "
                  f"{100 * largest / clear:5.1f}  {100 * rms / clear:5.1f}")


if __name__ == "__main__":
    main()
