# Render engine reference model

import math

import numpy as np

SAMPLE_MIN = -8192
SAMPLE_MAX = 8191
POINTS = 32
TILE = 32
HALO = 4
CORE = 24
KERNELS = 8
BINS = 256
SUM_MAX = (1 << 32) - 1
PIXEL_MAX = 65535
TILE_BEATS = 128
IMAGE_BEATS = 144
GROUPS = 8
INTERLEAVE = 4


# Rounding and saturation

def _integer_result(value, like):
    if np.ndim(like) == 0:
        return int(value)
    return value


def rne(x, shift):
    """x / 2**shift rounded to the nearest integer, ties to even."""
    value = np.asarray(x, dtype=np.int64)
    if shift == 0:
        return _integer_result(value, x)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return _integer_result(quotient + round_up, x)


def sat14(x):
    value = np.clip(np.asarray(x, dtype=np.int64), SAMPLE_MIN, SAMPLE_MAX)
    return _integer_result(value, x)


def halve(x):
    return sat14(rne(x, 1))


# Complex arithmetic on (re, im) pairs

def butterfly(a, b):
    total = (halve(a[0] + b[0]), halve(a[1] + b[1]))
    difference = (halve(a[0] - b[0]), halve(a[1] - b[1]))
    return total, difference


def multiply(a, w):
    """Complex product with w at 12 fractional bits, each part rounded once."""
    re = sat14(rne(a[0] * w[0] - a[1] * w[1], 12))
    im = sat14(rne(a[0] * w[1] + a[1] * w[0], 12))
    return re, im


def rotate_minus_j(a):
    return a[1], sat14(-a[0])


def rotate_plus_j(a):
    return sat14(-a[1]), a[0]


def intensity(field):
    re = np.asarray(field[0], dtype=np.int64)
    im = np.asarray(field[1], dtype=np.int64)
    return _integer_result(re * re + im * im, field[0])


def weighted_term(intensity_value, eigenvalue):
    return rne(np.asarray(intensity_value, dtype=np.int64) * int(eigenvalue), 16)


def accumulate(total, term):
    value = np.minimum(SUM_MAX, np.asarray(total, dtype=np.int64) + np.asarray(term, dtype=np.int64))
    return _integer_result(value, total)


def output_pixel(total, shift):
    """Output shift rounded half up, saturated to 16 bits."""
    value = np.asarray(total, dtype=np.int64)
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return _integer_result(np.minimum(PIXEL_MAX, value), total)


# Twiddle tables

def _twiddle32(m):
    angle = 2.0 * math.pi * m / 32.0
    return (int(math.floor(4096.0 * math.cos(angle) + 0.5)),
            int(math.floor(-4096.0 * math.sin(angle) + 0.5)))


W32 = [_twiddle32(m) for m in range(32)]
W8 = [W32[4 * m] for m in range(8)]


def bitrev5(p):
    return int(f"{p:05b}"[::-1], 2)


BITREV5 = np.array([bitrev5(p) for p in range(POINTS)])
POSITION = np.arange(POINTS)

# Twiddle exponent of every array position for the two twiddle steps
TWIDDLE_A = (POSITION & 7) * (((POSITION >> 4) & 1) + 2 * ((POSITION >> 3) & 1))
TWIDDLE_B = 4 * (POSITION & 1) * (((POSITION >> 2) & 1) + 2 * ((POSITION >> 1) & 1))


def _twiddle_arrays(exponents, inverse):
    re = np.array([W32[m][0] for m in exponents], dtype=np.int64)
    im = np.array([W32[m][1] for m in exponents], dtype=np.int64)
    if inverse:
        im = -im
    return re, im


# Sample conversion

def to_parts(x):
    """Split complex integer samples into int64 (re, im) arrays."""
    if isinstance(x, tuple):
        re = np.asarray(x[0], dtype=np.int64)
        im = np.asarray(x[1], dtype=np.int64)
    else:
        values = np.asarray(x)
        real = np.real(values)
        imaginary = np.imag(values)
        re = np.rint(real).astype(np.int64)
        im = np.rint(imaginary).astype(np.int64)
        if np.any(re != real) or np.any(im != imaginary):
            raise ValueError("samples must be complex integers")
    for part in (re, im):
        if np.any(part < SAMPLE_MIN) or np.any(part > SAMPLE_MAX):
            raise ValueError("sample outside the 14-bit range")
    return re, im


def to_complex(parts):
    return parts[0].astype(np.float64) + 1j * parts[1].astype(np.float64)


# 32-point FFT

def _stage(re, im, span, rotate=None, rotate_positions=None):
    """Butterfly every position p that has bit `span` clear with p + span."""
    shape = re.shape[:-1] + (POINTS // (2 * span), 2, span)
    if rotate is not None:
        selected = (re[..., rotate_positions], im[..., rotate_positions])
        re = re.copy()
        im = im.copy()
        re[..., rotate_positions], im[..., rotate_positions] = rotate(selected)
    re = re.reshape(shape)
    im = im.reshape(shape)
    total, difference = butterfly((re[..., 0, :], im[..., 0, :]), (re[..., 1, :], im[..., 1, :]))
    out_re = np.stack([total[0], difference[0]], axis=-2).reshape(re.shape[:-3] + (POINTS,))
    out_im = np.stack([total[1], difference[1]], axis=-2).reshape(im.shape[:-3] + (POINTS,))
    return out_re, out_im


def fft32_parts(re, im, inverse=False, steps=False):
    """FFT of the last axis, natural order in, bit-reversed order out."""
    rotate = rotate_plus_j if inverse else rotate_minus_j
    trace = []

    # stage 1, span 16
    re, im = _stage(re, im, 16)
    trace.append((re, im))

    # stage 2, span 8, rotate positions 24 to 31
    re, im = _stage(re, im, 8, rotate, POSITION[(POSITION & 24) == 24])
    trace.append((re, im))

    # twiddle A
    re, im = multiply((re, im), _twiddle_arrays(TWIDDLE_A, inverse))
    trace.append((re, im))

    # stage 3, span 4
    re, im = _stage(re, im, 4)
    trace.append((re, im))

    # stage 4, span 2, rotate positions with bits 2 and 1 set
    re, im = _stage(re, im, 2, rotate, POSITION[(POSITION & 6) == 6])
    trace.append((re, im))

    # twiddle B
    re, im = multiply((re, im), _twiddle_arrays(TWIDDLE_B, inverse))
    trace.append((re, im))

    # stage 5, span 1
    re, im = _stage(re, im, 1)
    trace.append((re, im))

    if steps:
        return (re, im), trace
    return re, im


def fft32(x, inverse=False, steps=False):
    """FFT of complex integer samples along the last axis.

    The result is in array-position order, where position p holds DFT index
    bitrev5(p). With steps set, the arrays after each of the seven steps are
    returned as well.
    """
    re, im = to_parts(x)
    if re.shape[-1] != POINTS:
        raise ValueError("the last axis must hold 32 points")
    if steps:
        result, trace = fft32_parts(re, im, inverse, steps=True)
        return to_complex(result), [to_complex(parts) for parts in trace]
    return to_complex(fft32_parts(re, im, inverse))


def natural_order(parts):
    """Reorder FFT output from array positions to DFT index."""
    return parts[0][..., BITREV5], parts[1][..., BITREV5]


def _transform(re, im, inverse):
    return natural_order(fft32_parts(re, im, inverse))


# Band and bin numbering

BAND_INDICES = np.array(list(range(8)) + list(range(24, 32)))


def in_band(index):
    return index < 8 or index >= 24


def bin_number(u, v):
    return ((v & 15) << 4) | (u & 15)


def bin_index(b):
    """DFT indices (u, v) of bin b."""
    def index(coordinate):
        return coordinate if coordinate < 8 else coordinate + 16
    return index(b & 15), index(b >> 4)


def bin_frequency(b):
    """Spatial frequencies (fu, fv) of bin b, in units of 1/32 per pixel."""
    u, v = bin_index(b)
    return (u if u < 16 else u - 32), (v if v < 16 else v - 32)


BIN_U = np.array([bin_index(b)[0] for b in range(BINS)])
BIN_V = np.array([bin_index(b)[1] for b in range(BINS)])


# Render

class RenderTrace:
    """Intermediate arrays of one render, indexed [y][x], [y][u] or [v][u]."""

    def __init__(self):
        self.samples = None
        self.rows = None
        self.spectrum = None
        self.mask_spectrum = None
        self.products = None
        self.columns = None
        self.fields = None
        self.intensity = None
        self.terms = None
        self.sum = None


def _check_inputs(mask, kernels, eigenvalues, shift):
    mask = np.asarray(mask, dtype=np.int64)
    if mask.shape != (TILE, TILE) or np.any(mask < 0) or np.any(mask > 255):
        raise ValueError("mask must be 32x32 coverage values 0 to 255")
    kernel_re, kernel_im = to_parts(kernels)
    if kernel_re.shape != (KERNELS, BINS):
        raise ValueError("kernels must be 8 x 256 bins")
    eigenvalues = [int(value) for value in eigenvalues]
    if len(eigenvalues) != KERNELS or min(eigenvalues) < 0 or max(eigenvalues) > 65535:
        raise ValueError("eight 16-bit eigenvalues are required")
    if not 0 <= int(shift) <= 31:
        raise ValueError("OUTPUT_SHIFT is 0 to 31")
    return mask, (kernel_re, kernel_im), eigenvalues, int(shift)


def render(mask, kernels, eigenvalues, shift, trace=False):
    """Render one 32x32 tile to its 24x24 core image.

    kernels is 8 x 256 complex integers (or an (re, im) pair), bin b of kernel
    k at [k][b]. With trace set, a RenderTrace is returned with the image.
    """
    mask, kernels, eigenvalues, shift = _check_inputs(mask, kernels, eigenvalues, shift)
    record = RenderTrace()

    # forward pass 1 over x, one transform per row y
    sample_re = mask << 5
    sample_im = np.zeros_like(sample_re)
    record.samples = sample_re
    rows = _transform(sample_re, sample_im, inverse=False)
    record.rows = rows

    # forward pass 2 over y, one transform per column u
    columns = _transform(rows[0].T, rows[1].T, inverse=False)
    spectrum = (columns[0].T, columns[1].T)
    record.spectrum = spectrum

    # keep the band
    mask_spectrum = (spectrum[0][BIN_V, BIN_U], spectrum[1][BIN_V, BIN_U])
    record.mask_spectrum = mask_spectrum

    # kernel products, zero outside the band
    products = multiply(mask_spectrum, kernels)
    record.products = products
    product_re = np.zeros((KERNELS, TILE, TILE), dtype=np.int64)
    product_im = np.zeros((KERNELS, TILE, TILE), dtype=np.int64)
    product_re[:, BIN_V, BIN_U] = products[0]
    product_im[:, BIN_V, BIN_U] = products[1]

    # inverse pass 1 over v, one transform per column u
    inverse_columns = _transform(np.swapaxes(product_re, 1, 2), np.swapaxes(product_im, 1, 2), inverse=True)
    column_re = np.swapaxes(inverse_columns[0], 1, 2)
    column_im = np.swapaxes(inverse_columns[1], 1, 2)
    record.columns = (column_re, column_im)

    # inverse pass 2 over u, one transform per row y
    fields = _transform(column_re, column_im, inverse=True)
    record.fields = fields

    # detect, weight and sum
    intensities = intensity(fields)
    record.intensity = intensities
    terms = np.stack([weighted_term(intensities[k], eigenvalues[k]) for k in range(KERNELS)])
    record.terms = terms
    total = np.zeros((TILE, TILE), dtype=np.int64)
    for k in range(KERNELS):
        total = accumulate(total, terms[k])
    record.sum = total

    # core and output shift
    image = output_pixel(total[HALO:HALO + CORE, HALO:HALO + CORE], shift).astype(np.uint16)
    if trace:
        return image, record
    return image


# Floating-point reference

def render_float(mask, kernels, eigenvalues, shift=0):
    """Render with exact transforms, no halving and no rounding.

    The scale of the fixed-point datapath is restored (1/1024 for each
    two-dimensional transform), so the result is directly comparable with
    render(). Returns the 24x24 core before saturation, as floats.
    """
    mask, kernels, eigenvalues, shift = _check_inputs(mask, kernels, eigenvalues, shift)
    spectrum = np.fft.fft2(32.0 * mask) / 1024.0
    kernel_values = to_complex(kernels) / 4096.0
    total = np.zeros((TILE, TILE))
    for k in range(KERNELS):
        product = np.zeros((TILE, TILE), dtype=np.complex128)
        product[BIN_V, BIN_U] = spectrum[BIN_V, BIN_U] * kernel_values[k]
        field = np.fft.ifft2(product)
        total += eigenvalues[k] / 65536.0 * np.abs(field) ** 2
    return total[HALO:HALO + CORE, HALO:HALO + CORE] / 2.0 ** shift


# Port and memory formats

def pack_tile(mask):
    """Tile input beats: beat i holds row i/4, pixel j in bits 8j+7:8j."""
    mask = np.asarray(mask, dtype=np.int64)
    beats = []
    for i in range(TILE_BEATS):
        row = i // 4
        first = 8 * (i % 4)
        word = 0
        for j in range(8):
            word |= int(mask[row, first + j]) << (8 * j)
        beats.append(word)
    return beats


def unpack_tile(beats):
    mask = np.zeros((TILE, TILE), dtype=np.int64)
    for i, word in enumerate(beats):
        for j in range(8):
            mask[i // 4, 8 * (i % 4) + j] = (word >> (8 * j)) & 0xFF
    return mask


def pack_image(image):
    """Image output beats: beat i holds core row i/6, pixel j in bits 16j+15:16j."""
    image = np.asarray(image, dtype=np.int64)
    beats = []
    for i in range(IMAGE_BEATS):
        row = i // 6
        first = 4 * (i % 6)
        word = 0
        for j in range(4):
            word |= int(image[row, first + j]) << (16 * j)
        beats.append(word)
    return beats


def unpack_image(beats):
    image = np.zeros((CORE, CORE), dtype=np.uint16)
    for i, word in enumerate(beats):
        for j in range(4):
            image[i // 6, 4 * (i % 6) + j] = (word >> (16 * j)) & 0xFFFF
    return image


def _signed14(value):
    value &= 0x3FFF
    return value - 0x4000 if value & 0x2000 else value


def slot_word(re, im):
    """Sample slot and kernel AHB word: real in 13:0, imaginary in 29:16."""
    return (int(re) & 0x3FFF) | ((int(im) & 0x3FFF) << 16)


def slot_value(word):
    return _signed14(word), _signed14(word >> 16)


kernel_word = slot_word
kernel_value = slot_value


def memory_word(samples):
    """128-bit memory word of four (re, im) samples, slot t in bits 32t+31:32t."""
    word = 0
    for t, (re, im) in enumerate(samples):
        word |= slot_word(re, im) << (32 * t)
    return word


def memory_samples(word):
    return [slot_value((word >> (32 * t)) & 0xFFFFFFFF) for t in range(INTERLEAVE)]


# FFT pass streams

def fft_pass_streams(transforms, inverse=False):
    """Input and expected output streams of one pass of the pipelined FFT.

    transforms holds 8 groups of 4 transforms of 32 points, [g][t][n]. In both
    streams sample g*128 + 4*i + t belongs to transform t of group g. The input
    runs over point n = i in natural order, the output over array position
    p = i, which holds DFT index bitrev5(p). Each stream is an (re, im) pair of
    1024-element arrays.
    """
    re, im = to_parts(transforms)
    if re.shape != (GROUPS, INTERLEAVE, POINTS):
        raise ValueError("a pass is 8 groups of 4 transforms of 32 points")
    out_re, out_im = fft32_parts(re, im, inverse)

    def stream(parts):
        return np.swapaxes(parts, 1, 2).reshape(GROUPS * INTERLEAVE * POINTS)

    return (stream(re), stream(im)), (stream(out_re), stream(out_im))
