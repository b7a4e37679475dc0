# Partially coherent imaging kernels

import numpy as np

import render_model as rm

# Pupil cutoff NA / wavelength, in units of 1/32 per pixel
PUPIL_CUTOFF = 3.8
SOURCE_STEP = 0.05


class KernelSet:
    """Quantized kernels (8 x 256 bins, re and im) and 16-bit eigenvalues."""

    def __init__(self, name, description, kernel_re, kernel_im, eigenvalues, float_kernels, float_eigenvalues):
        self.name = name
        self.description = description
        self.kernel_re = kernel_re
        self.kernel_im = kernel_im
        self.eigenvalues = eigenvalues
        self.float_kernels = float_kernels
        self.float_eigenvalues = float_eigenvalues

    @property
    def kernels(self):
        return self.kernel_re, self.kernel_im


def source_points(sigma_outer, sigma_inner=0.0, cutoff=PUPIL_CUTOFF, step=SOURCE_STEP):
    """Uniform source on a square grid, weights summing to one."""
    count = int(np.ceil(sigma_outer * cutoff / step))
    axis = step * np.arange(-count, count + 1)
    su, sv = np.meshgrid(axis, axis, indexing="xy")
    radius = np.hypot(su, sv)
    inside = (radius <= sigma_outer * cutoff + 1e-9) & (radius >= sigma_inner * cutoff - 1e-9)
    points = np.stack([su[inside], sv[inside]], axis=1)
    weights = np.full(len(points), 1.0 / len(points))
    return points, weights


def pupil(fu, fv, cutoff=PUPIL_CUTOFF, defocus=0.0):
    """Circular pupil with a defocus phase of `defocus` waves at its edge."""
    rho2 = (fu * fu + fv * fv) / (cutoff * cutoff)
    return np.where(rho2 <= 1.0 + 1e-12, np.exp(2j * np.pi * defocus * rho2), 0.0)


def transmission_cross_coefficients(points, weights, cutoff=PUPIL_CUTOFF, defocus=0.0):
    """Hopkins TCC over the 256 band bins, TCC[f, g] = sum_s S(s) P(f+s) P*(g+s)."""
    frequencies = np.array([rm.bin_frequency(b) for b in range(rm.BINS)], dtype=np.float64)
    fu = frequencies[None, :, 0] + points[:, None, 0]
    fv = frequencies[None, :, 1] + points[:, None, 1]
    shifted = np.sqrt(weights)[:, None] * pupil(fu, fv, cutoff, defocus)
    return shifted.T @ shifted.conj()


def _parity_blocks():
    """Orthonormal bases of the four mirror-parity classes over bins -7 to 7."""
    index = {rm.bin_frequency(b): b for b in range(rm.BINS)}
    blocks = []
    for parity_u in (1, -1):
        for parity_v in (1, -1):
            columns = []
            for a in range(8):
                for c in range(8):
                    vector = np.zeros(rm.BINS)
                    for sign_u in (1, -1):
                        for sign_v in (1, -1):
                            weight = (parity_u if sign_u < 0 else 1) * (parity_v if sign_v < 0 else 1)
                            vector[index[(sign_u * a, sign_v * c)]] += weight
                    # skip odd combinations at a zero frequency, which cancel
                    norm = np.linalg.norm(vector)
                    if norm > 0.5:
                        columns.append(vector / norm)
            blocks.append(np.array(columns).T)
    return blocks


def eigenpairs(tcc, count=rm.KERNELS):
    """Largest eigenpairs of the TCC, taken per mirror-parity class.

    The TCC commutes with both mirrors, and a circular source makes the x-odd
    and y-odd classes exactly degenerate. Diagonalizing each class alone, and
    breaking ties by class, gives the same kernels on every run.
    """
    candidates = []
    for block_number, basis in enumerate(_parity_blocks()):
        values, vectors = np.linalg.eigh(basis.T @ tcc @ basis)
        for value, coefficients in zip(values, vectors.T):
            largest = np.max(np.abs(coefficients))
            reference = np.nonzero(np.abs(coefficients) >= 0.5 * largest)[0][0]
            coefficients = coefficients * np.exp(-1j * np.angle(coefficients[reference]))
            candidates.append((value, block_number, basis @ coefficients))
    scale = max(value for value, _, _ in candidates)
    candidates.sort(key=lambda item: (-round(item[0] / scale, 9), item[1]))
    values = np.array([item[0] for item in candidates[:count]])
    vectors = np.array([item[2] for item in candidates[:count]])
    return values, vectors


def quantize(name, description, values, vectors):
    """Scale to unit weighted DC gain and quantize to the register formats.

    Each kernel is scaled to a peak magnitude of 1.0, or just above where its
    eigenvalue would reach 1.0, and its eigenvalue takes the inverse square of
    that scale. The DC gain must stay at or under 1.0 because the DC bin of
    an open field is 8160. Other bins of a mask spectrum stay under about
    8160 / pi, so a larger gain there cannot saturate the product.
    """
    dc = rm.bin_number(0, 0)
    values = values / np.sum(values * np.abs(vectors[:, dc]) ** 2)
    scales = 1.0 / np.max(np.abs(vectors), axis=1)
    scales = np.maximum(scales, np.sqrt(values * 65536.0 / 65535.0))
    kernels = vectors * scales[:, None]
    eigenvalues = values / scales ** 2
    kernel_re = np.rint(4096.0 * kernels.real).astype(np.int64)
    kernel_im = np.rint(4096.0 * kernels.imag).astype(np.int64)
    eigenvalue_words = np.rint(65536.0 * eigenvalues).astype(np.int64)
    dc_magnitude = np.hypot(kernel_re[:, dc], kernel_im[:, dc])
    if np.max(dc_magnitude) > 4096 or np.max(np.abs(kernels)) > 2.0 or np.max(eigenvalue_words) > 65535:
        raise ValueError(f"kernel set {name} does not fit its formats")
    return KernelSet(name, description, kernel_re, kernel_im, [int(v) for v in eigenvalue_words], kernels, eigenvalues)


def kernel_set(name, sigma_outer, sigma_inner=0.0, defocus=0.0, cutoff=PUPIL_CUTOFF):
    points, weights = source_points(sigma_outer, sigma_inner, cutoff)
    tcc = transmission_cross_coefficients(points, weights, cutoff, defocus)
    values, vectors = eigenpairs(tcc)
    if sigma_inner > 0:
        source = f"annular source, sigma {sigma_inner} to {sigma_outer}"
    else:
        source = f"circular source, sigma {sigma_outer}"
    description = f"{source}, pupil cutoff {cutoff}/32 per pixel"
    if defocus:
        description += f", defocus {defocus} waves at the pupil edge"
    return quantize(name, description, values, vectors)


def circular():
    return kernel_set("circular", 0.6)


def annular():
    return kernel_set("annular", 0.8, 0.5)


def circular_defocus():
    return kernel_set("circular_defocus", 0.6, defocus=0.25)
