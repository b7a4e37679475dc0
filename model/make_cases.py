#!/usr/bin/env python3
# Test case generator

import argparse
import os
import pathlib
import sys

# Pin the linear algebra threads so that the eigensolver repeats exactly
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "4"

import numpy as np  # noqa: E402


# keep bytecode out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import imaging  # noqa: E402
import layouts  # noqa: E402
import render_model as rm  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
COMMAND = "python3 model/make_cases.py"
FOCUS = (16, 16)
FOCUS_OFFSETS = [(0, 0), (1, 1), (-2, 2), (5, 3)]


class Case:
    def __init__(self, name, description, tiles, kernel_re, kernel_im, eigenvalues, shift, kernel_name):
        self.name = name
        self.description = description
        self.tiles = tiles
        self.kernel_re = kernel_re
        self.kernel_im = kernel_im
        self.eigenvalues = eigenvalues
        self.shift = shift
        self.kernel_name = kernel_name


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_case(directory, case):
    directory.mkdir(parents=True, exist_ok=True)
    kernels = (case.kernel_re, case.kernel_im)

    # tile beats and expected image beats
    mask_beats = []
    image_beats = []
    for tile in case.tiles:
        mask_beats += rm.pack_tile(tile)
        image_beats += rm.pack_image(rm.render(tile, kernels, case.eigenvalues, case.shift))
    write_hex(directory / "mask.hex", mask_beats, 16)
    write_hex(directory / "image.hex", image_beats, 16)

    # kernel k bin b on line 256k + b
    words = [rm.kernel_word(case.kernel_re[k, b], case.kernel_im[k, b])
             for k in range(rm.KERNELS) for b in range(rm.BINS)]
    write_hex(directory / "kernels.hex", words, 8)

    # eigenvalues then OUTPUT_SHIFT
    lines = [f"{value:04x}\n" for value in case.eigenvalues] + [f"{case.shift:02x}\n"]
    (directory / "config.hex").write_text("".join(lines))


# Focusing kernels

def focusing_kernels(tile, focus=FOCUS):
    """Kernels whose phase matches the tile spectrum at one pixel.

    Every bin takes a corner of the kernel range (8191 in both parts) so that
    the eight fields add in phase at the focus. This drives the sum past the
    16-bit output range, which no imaging kernel set can do at a nonzero
    OUTPUT_SHIFT. Kernel k is rotated by j**k so that every lane carries
    different data.
    """
    _, record = rm.render(tile, np.zeros((rm.KERNELS, rm.BINS), dtype=np.int64), [0] * rm.KERNELS, 0, trace=True)
    spectrum = rm.to_complex(record.mask_spectrum)
    frequencies = np.array([rm.bin_frequency(b) for b in range(rm.BINS)])
    phase = np.exp(-2j * np.pi * (frequencies[:, 0] * focus[1] + frequencies[:, 1] * focus[0]) / rm.TILE)
    target = np.conj(spectrum) * phase
    base = np.where(target.real >= 0, 8191, -8191) + 1j * np.where(target.imag >= 0, 8191, -8191)
    kernels = np.array([base * 1j ** k for k in range(rm.KERNELS)])
    return np.rint(kernels.real).astype(np.int64), np.rint(kernels.imag).astype(np.int64)


def saturating_tiles(eigenvalues, shift):
    """First random block tile whose focused image saturates at this shift.

    Circular shifts of the tile move the focus, and so the saturated pixel,
    to each pixel position of an image beat.
    """
    for seed in range(100, 200):
        tile = layouts.random_blocks(np.random.default_rng(seed))
        kernel_re, kernel_im = focusing_kernels(tile)
        tiles = [np.roll(tile, offset, axis=(0, 1)) for offset in FOCUS_OFFSETS]
        images = [rm.render(moved, (kernel_re, kernel_im), eigenvalues, shift) for moved in tiles]
        if all(np.any(image == rm.PIXEL_MAX) for image in images):
            return tiles, kernel_re, kernel_im
    raise RuntimeError("no random block tile saturates the output")


# Case list

def build_cases():
    circular = imaging.circular()
    annular = imaging.annular()
    defocus = imaging.circular_defocus()
    cases = []

    def add(name, description, tiles, kernel_set, shift=0):
        cases.append(Case(name, description, tiles, kernel_set.kernel_re, kernel_set.kernel_im,
                          kernel_set.eigenvalues, shift, kernel_set.name))

    add("open_field", "Clear tile, the clear-field level of about 64", [layouts.open_field()], circular)
    add("edge", "Vertical edge with a 75% coverage pixel at x = 16", [layouts.edge()], circular)
    add("line_space", "Vertical lines and spaces of 4 pixels at pitch 8", [layouts.line_space()], circular)

    rng = np.random.default_rng(2024)
    styles = ["rectangles", "lines", "contacts", "diagonals", "pixels", "rectangles"]
    add("random_6", "Six tiles of mixed content for the sustained run",
        [layouts.random_layout(rng, style) for style in styles], circular)

    rng = np.random.default_rng(7)
    add("random_2", "Random rectangles and contacts",
        [layouts.random_layout(rng, style) for style in ("rectangles", "contacts")], circular)

    rng = np.random.default_rng(11)
    add("random_3_defocus", "Random lines, diagonals and rectangles with complex kernels",
        [layouts.random_layout(rng, style) for style in ("lines", "diagonals", "rectangles")], defocus)

    rng = np.random.default_rng(13)
    add("annular", "Line-space, edge and random rectangles with the annular set",
        [layouts.line_space(), layouts.edge(), layouts.random_layout(rng, "rectangles")], annular)

    # large eigenvalues, output shift 1
    shift = 1
    eigenvalues = [65535 - 257 * k for k in range(rm.KERNELS)]
    tiles, kernel_re, kernel_im = saturating_tiles(eigenvalues, shift)
    cases.append(Case("shift_saturation",
                      "Four focused tiles with one saturated pixel each, then an edge",
                      tiles + [layouts.edge()], kernel_re, kernel_im, eigenvalues, shift, "focusing"))
    return cases, (circular, annular, defocus)


# FFT pass streams

def fft_stream_inputs():
    """Eight groups of four transforms, full range with extreme groups."""
    rng = np.random.default_rng(31)
    shape = (rm.GROUPS, rm.INTERLEAVE, rm.POINTS)
    re = rng.integers(rm.SAMPLE_MIN, rm.SAMPLE_MAX + 1, size=shape)
    im = rng.integers(rm.SAMPLE_MIN, rm.SAMPLE_MAX + 1, size=shape)
    extremes = np.array([rm.SAMPLE_MIN, rm.SAMPLE_MAX])

    # group 0: constant and alternating extremes
    re[0, 0], im[0, 0] = rm.SAMPLE_MIN, rm.SAMPLE_MIN
    re[0, 1], im[0, 1] = rm.SAMPLE_MAX, rm.SAMPLE_MAX
    re[0, 2] = np.tile([rm.SAMPLE_MAX, rm.SAMPLE_MIN], 16)
    im[0, 2] = np.tile([rm.SAMPLE_MIN, rm.SAMPLE_MAX], 16)
    re[0, 3], im[0, 3] = 0, 0
    re[0, 3, 0], im[0, 3, 0] = rm.SAMPLE_MIN, rm.SAMPLE_MIN

    # group 1: random extremes only
    re[1] = rng.choice(extremes, size=shape[1:])
    im[1] = rng.choice(extremes, size=shape[1:])

    # group 2: small values, where rounding ties are frequent
    re[2] = rng.integers(-4, 4, size=shape[1:])
    im[2] = rng.integers(-4, 4, size=shape[1:])

    # group 3: stage 1 differences of -8192 into the stage 2 rotation
    for part in (re, im):
        part[3, :, 8:16] = rm.SAMPLE_MIN
        part[3, :, 24:32] = rm.SAMPLE_MAX
    return re, im


def write_fft_streams(directory):
    directory.mkdir(parents=True, exist_ok=True)
    inputs = fft_stream_inputs()
    stream_in, forward = rm.fft_pass_streams(inputs, inverse=False)
    _, inverse = rm.fft_pass_streams(inputs, inverse=True)
    for name, stream in (("in.hex", stream_in), ("fwd.hex", forward), ("inv.hex", inverse)):
        write_hex(directory / name, [rm.slot_word(re, im) for re, im in zip(*stream)], 8)


# Case table

def write_readme(root, cases, kernel_sets):
    rows = []
    for case in cases:
        rows.append((case.name, str(len(case.tiles)), case.kernel_name, str(case.shift), case.description))
    rows.append(("fft_stream", "", "", "", "One FFT pass of 8 groups of random full-range transforms, "
                 "with extreme values that saturate"))
    header = ("case", "tiles", "kernels", "shift", "content")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    table = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    text = TEMPLATE.format(command=COMMAND, table="\n".join(table),
                           kernel_sets="\n".join(f"- ``{ks.name}``: {ks.description}." for ks in kernel_sets))
    (root / "README.rst").write_text(text)


TEMPLATE = """Test cases
==========

Every file in this folder is generated from the reference model by

.. code-block:: sh

   {command}

and must not be edited by hand. The generator uses fixed seeds, so a rerun
gives identical files, and the model tests check that it does.

Each case folder holds the inputs of one run and the expected image:

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``mask.hex``
     - 128 per tile
     - tile input beats of every tile in order, 16 hex digits
   * - ``kernels.hex``
     - 2048
     - AHB word of kernel ``k`` bin ``b`` on line ``256k + b``, 8 hex digits
   * - ``config.hex``
     - 9
     - EIGENVALUE0 to 7 (4 hex digits), then OUTPUT_SHIFT (2 hex digits)
   * - ``image.hex``
     - 144 per tile
     - expected image beats of every tile in order, 16 hex digits

The ``fft_stream`` folder holds one FFT pass for a unit test of the FFT
pipeline. ``in.hex`` is the input stream in natural order and ``fwd.hex`` and
``inv.hex`` are the forward and inverse output streams in bit-reversed order.
Line ``128g + 4i + t`` belongs to transform ``t`` of group ``g`` at point
``i`` (input) or array position ``i`` (output), in the sample slot format.

{table}

The kernel sets come from a Hopkins imaging model with a uniform source:

{kernel_sets}
- ``focusing``: every bin at 8191 in both parts, with signs that bring the
  fields of the first tile into phase at pixel (16, 16). The next three
  tiles are circular shifts of it, which move the focus. With eigenvalues
  of 0xFFFF down to 0xF8F8 the focus sum exceeds 131,071, so its pixel
  saturates at OUTPUT_SHIFT 1, and every odd sum exercises the rounding.
"""


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--output", type=pathlib.Path, default=REPOSITORY / "tests" / "cases",
                        help="folder to write (default tests/cases)")
    arguments = parser.parse_args()
    root = arguments.output

    cases, kernel_sets = build_cases()
    for case in cases:
        print(f"writing {case.name}: {len(case.tiles)} tiles, {case.kernel_name} kernels, shift {case.shift}")
        write_case(root / case.name, case)
    print("writing fft_stream")
    write_fft_streams(root / "fft_stream")
    write_readme(root, cases, kernel_sets)
    print(f"wrote {len(cases) + 1} cases to {root}")


if __name__ == "__main__":
    main()
