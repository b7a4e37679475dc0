#!/usr/bin/env python3
# Model render, format and case tests

import os
import pathlib
import subprocess
import sys
import tempfile

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")
REPOSITORY = pathlib.Path(__file__).resolve().parents[2]

# keep bytecode out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(REPOSITORY / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

import imaging  # noqa: E402
import layouts  # noqa: E402
import render_model as rm  # noqa: E402
from runner import run_all  # noqa: E402

CASES = REPOSITORY / "tests" / "cases"


def unit_dc_kernels():
    kernels = np.zeros((rm.KERNELS, rm.BINS), dtype=np.complex128)
    kernels[0, rm.bin_number(0, 0)] = 4096
    return kernels


# Render

def test_open_field_unit_dc_kernel():
    image, record = rm.render(layouts.open_field(), unit_dc_kernels(), [65535] + [0] * 7, 0, trace=True)
    assert record.mask_spectrum[0][0] == 8160
    assert np.all(record.fields[0][0] == 8)
    assert np.all(record.intensity[0] == 64)
    assert np.all(image == 64)


def test_open_field_renders_at_64():
    for kernel_set in (imaging.circular(), imaging.annular(), imaging.circular_defocus()):
        image = rm.render(layouts.open_field(), kernel_set.kernels, kernel_set.eigenvalues, 0)
        print(f"  {kernel_set.name}: {image.min()} to {image.max()}")
        assert image.min() >= 63 and image.max() <= 65


def test_dark_tile_renders_zero():
    kernel_set = imaging.circular()
    image = rm.render(np.zeros((32, 32), dtype=np.int64), kernel_set.kernels, kernel_set.eigenvalues, 0)
    assert not image.any()


def test_render_near_float_reference():
    kernel_set = imaging.circular()
    for tile in (layouts.edge(), layouts.line_space()):
        fixed = rm.render(tile, kernel_set.kernels, kernel_set.eigenvalues, 0).astype(np.float64)
        exact = rm.render_float(tile, kernel_set.kernels, kernel_set.eigenvalues)
        rms = np.sqrt(np.mean((fixed - exact) ** 2))
        print(f"  rms error {rms:.2f} LSB")
        assert rms < 0.1 * 64


def test_output_shift_in_render():
    kernel_set = imaging.circular()
    tile = layouts.edge()
    _, record = rm.render(tile, kernel_set.kernels, kernel_set.eigenvalues, 0, trace=True)
    core = record.sum[4:28, 4:28]
    for shift in (1, 3):
        image = rm.render(tile, kernel_set.kernels, kernel_set.eigenvalues, shift)
        assert np.array_equal(image, np.floor(core / 2.0 ** shift + 0.5).astype(np.uint16))


def test_kernel_product_saturates():
    bright = np.zeros((rm.KERNELS, rm.BINS), dtype=np.complex128)
    bright[:, 0] = 8191 + 8191j
    image, record = rm.render(layouts.open_field(), bright, [65535] * 8, 0, trace=True)
    assert np.all(record.products[0][:, 0] == 8191)
    assert np.all(record.products[1][:, 0] == 8191)
    assert np.all(image == 1024)


# Kernel sets

def test_kernel_sets_fit_band_and_scale():
    frequencies = np.array([rm.bin_frequency(b) for b in range(rm.BINS)])
    for kernel_set in (imaging.circular(), imaging.annular(), imaging.circular_defocus()):
        used = (kernel_set.kernel_re != 0) | (kernel_set.kernel_im != 0)
        assert np.max(np.abs(frequencies[used.any(axis=0)])) <= 7
        dc = kernel_set.kernel_re[:, 0] + 1j * kernel_set.kernel_im[:, 0]
        gain = np.sum(np.array(kernel_set.eigenvalues) / 65536 * np.abs(dc / 4096) ** 2)
        print(f"  {kernel_set.name}: weighted DC gain {gain:.4f}")
        assert abs(gain - 1.0) < 0.005
        assert max(kernel_set.eigenvalues) <= 65535


# Port formats

def test_tile_and_image_packing():
    rng = np.random.default_rng(5)
    tile = rng.integers(0, 256, (32, 32))
    beats = rm.pack_tile(tile)
    assert len(beats) == 128
    assert beats[5] & 0xFF == tile[1, 8]
    assert beats[5] >> 56 == tile[1, 15]
    assert np.array_equal(rm.unpack_tile(beats), tile)
    image = rng.integers(0, 65536, (24, 24))
    beats = rm.pack_image(image)
    assert len(beats) == 144
    assert beats[7] & 0xFFFF == image[1, 4]
    assert beats[7] >> 48 == image[1, 7]
    assert np.array_equal(rm.unpack_image(beats), image)


def test_slot_and_kernel_words():
    assert rm.kernel_word(-8192, 8191) == 0x1FFF2000
    assert rm.kernel_word(-1, 1) == 0x00013FFF
    assert rm.kernel_value(0x1FFF2000) == (-8192, 8191)
    samples = [(1, -1), (-8192, 8191), (0, 0), (4095, -4096)]
    word = rm.memory_word(samples)
    assert (word >> 32) & 0xFFFFFFFF == 0x1FFF2000
    assert rm.memory_samples(word) == samples


# Generated cases

def read_hex(path, digits):
    lines = path.read_text().splitlines()
    for line in lines:
        assert len(line) == digits, f"{path}: bad line {line!r}"
    return [int(line, 16) for line in lines]


def case_folders():
    folders = sorted(path for path in CASES.iterdir() if path.is_dir() and path.name != "fft_stream")
    assert len(folders) >= 8
    return folders


def test_committed_cases_render_from_their_files():
    for folder in case_folders():
        masks = read_hex(folder / "mask.hex", 16)
        words = read_hex(folder / "kernels.hex", 8)
        config = (folder / "config.hex").read_text().splitlines()
        images = read_hex(folder / "image.hex", 16)
        assert len(words) == 2048 and len(config) == 9
        assert [len(line) for line in config] == [4] * 8 + [2]
        tiles = len(masks) // 128
        assert len(masks) == 128 * tiles and len(images) == 144 * tiles and 1 <= tiles <= 10
        kernels = np.array([rm.kernel_value(word) for word in words]).reshape(8, 256, 2)
        eigenvalues = [int(line, 16) for line in config[:8]]
        shift = int(config[8], 16)
        for t in range(tiles):
            tile = rm.unpack_tile(masks[128 * t:128 * (t + 1)])
            image = rm.render(tile, (kernels[..., 0], kernels[..., 1]), eigenvalues, shift)
            assert rm.pack_image(image) == images[144 * t:144 * (t + 1)], f"{folder.name} tile {t}"
        print(f"  {folder.name}: {tiles} tiles")


def test_saturation_case_exercises_output_stage():
    folder = CASES / "shift_saturation"
    images = read_hex(folder / "image.hex", 16)
    pixels = [(word >> (16 * j)) & 0xFFFF for word in images for j in range(4)]
    saturated = [i for i, pixel in enumerate(pixels) if pixel == 65535]
    assert len(saturated) >= 4
    assert len({i % 4 for i in saturated}) == 4
    config = (folder / "config.hex").read_text().splitlines()
    assert int(config[8], 16) == 1

    # check that the first tile has odd sums, which round up
    tile = rm.unpack_tile(read_hex(folder / "mask.hex", 16)[:128])
    words = read_hex(folder / "kernels.hex", 8)
    kernels = np.array([rm.kernel_value(word) for word in words]).reshape(8, 256, 2)
    eigenvalues = [int(line, 16) for line in config[:8]]
    _, record = rm.render(tile, (kernels[..., 0], kernels[..., 1]), eigenvalues, 1, trace=True)
    core = record.sum[4:28, 4:28]
    assert np.count_nonzero(core % 2) > 100
    assert core.max() > 131070


def test_fft_stream_files():
    folder = CASES / "fft_stream"
    streams = {name: read_hex(folder / f"{name}.hex", 8) for name in ("in", "fwd", "inv")}
    assert all(len(words) == 1024 for words in streams.values())
    samples = np.array([rm.slot_value(word) for word in streams["in"]])
    assert samples.min() == -8192 and samples.max() == 8191
    transforms = (samples[:, 0] + 1j * samples[:, 1]).reshape(8, 32, 4).transpose(0, 2, 1)
    for name, inverse in (("fwd", False), ("inv", True)):
        _, expected = rm.fft_pass_streams(transforms, inverse)
        assert [rm.slot_word(re, im) for re, im in zip(*expected)] == streams[name]


def test_fft_stream_exercises_every_saturation():
    samples = np.array([rm.slot_value(word) for word in read_hex(CASES / "fft_stream" / "in.hex", 8)])
    transforms = samples.reshape(8, 32, 4, 2).transpose(0, 2, 1, 3)
    parts = (transforms[..., 0], transforms[..., 1])
    unsaturated = {
        "halve": lambda value: rm.rne(value, 1),
        "rotate_minus_j": lambda a: (a[1], -a[0]),
        "rotate_plus_j": lambda a: (-a[1], a[0]),
        "multiply": lambda a, w: (rm.rne(a[0] * w[0] - a[1] * w[1], 12), rm.rne(a[0] * w[1] + a[1] * w[0], 12)),
    }
    for name, replacement in unsaturated.items():
        inverse = name == "rotate_plus_j"
        expected = rm.fft32_parts(*parts, inverse)
        original = getattr(rm, name)

        # drop the saturation of one primitive, which must change the stream
        setattr(rm, name, replacement)
        try:
            changed = rm.fft32_parts(*parts, inverse)
        finally:
            setattr(rm, name, original)
        assert not (np.array_equal(changed[0], expected[0]) and np.array_equal(changed[1], expected[1])), name


def test_regenerated_cases_equal_committed():
    with tempfile.TemporaryDirectory() as scratch:
        output = pathlib.Path(scratch)
        subprocess.run([sys.executable, str(REPOSITORY / "model" / "make_cases.py"), "--output", str(output)],
                       check=True, stdout=subprocess.DEVNULL)
        generated = sorted(path.relative_to(output) for path in output.rglob("*") if path.is_file())
        committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*") if path.is_file())
        assert generated == committed
        for name in generated:
            assert (output / name).read_bytes() == (CASES / name).read_bytes(), f"{name} differs"
        print(f"  {len(generated)} files identical")


if __name__ == "__main__":
    sys.exit(run_all(dict(globals())))
