# Mask tiles for cases and accuracy

import numpy as np

import render_model as rm

SUBSAMPLES = 8


def rasterize(shapes):
    """Coverage of a union of shapes, 8x8 subsamples a pixel.

    Each shape is a function of subsample centre coordinates (y, x), in
    pixels, that returns a boolean array.
    """
    size = rm.TILE * SUBSAMPLES
    centres = (np.arange(size) + 0.5) / SUBSAMPLES
    y, x = np.meshgrid(centres, centres, indexing="ij")
    covered = np.zeros((size, size), dtype=bool)
    for shape in shapes:
        covered |= shape(y, x)
    counts = covered.reshape(rm.TILE, SUBSAMPLES, rm.TILE, SUBSAMPLES).sum(axis=(1, 3))
    return np.rint(255.0 * counts / SUBSAMPLES ** 2).astype(np.int64)


def rectangle(top, left, bottom, right):
    return lambda y, x: (y >= top) & (y < bottom) & (x >= left) & (x < right)


def diagonal_line(offset, width):
    return lambda y, x: np.abs(x - y - offset) < width / 2.0


def open_field():
    return np.full((rm.TILE, rm.TILE), 255, dtype=np.int64)


def edge(position=16.25):
    """Vertical edge, dark to the left of x = position."""
    return rasterize([rectangle(0, position, rm.TILE, rm.TILE)])


def line_space(pitch=8, width=4):
    """Vertical clear lines on a dark field."""
    return rasterize([rectangle(0, start, rm.TILE, start + width) for start in range(0, rm.TILE, pitch)])


# Random layouts

def random_rectangles(rng, count=6):
    shapes = []
    for _ in range(count):
        top, left = rng.uniform(-4, 30, size=2)
        height, width = rng.uniform(2, 14, size=2)
        shapes.append(rectangle(top, left, top + height, left + width))
    return rasterize(shapes)


def random_lines(rng):
    pitch = rng.uniform(6, 12)
    width = rng.uniform(0.3, 0.7) * pitch
    phase = rng.uniform(0, pitch)
    starts = np.arange(phase - pitch, rm.TILE, pitch)
    if rng.random() < 0.5:
        shapes = [rectangle(0, start, rm.TILE, start + width) for start in starts]
    else:
        shapes = [rectangle(start, 0, start + width, rm.TILE) for start in starts]
    return rasterize(shapes)


def random_contacts(rng):
    pitch = rng.uniform(5, 9)
    size = rng.uniform(2, 4)
    shapes = []
    for top in np.arange(rng.uniform(0, pitch) - pitch, rm.TILE, pitch):
        for left in np.arange(rng.uniform(0, pitch) - pitch, rm.TILE, pitch):
            if rng.random() < 0.8:
                shapes.append(rectangle(top, left, top + size, left + size))
    return rasterize(shapes)


def random_diagonals(rng):
    width = rng.uniform(2, 5)
    pitch = rng.uniform(9, 14)
    return rasterize([diagonal_line(offset, width) for offset in np.arange(-rm.TILE, rm.TILE, pitch)])


def random_pixels(rng):
    return rng.integers(0, 256, size=(rm.TILE, rm.TILE), dtype=np.int64)


def random_blocks(rng, block=3, fill=0.5):
    """Binary tile of random square blocks."""
    count = -(-rm.TILE // block)
    blocks = (rng.random((count, count)) < fill).astype(np.int64) * 255
    return np.kron(blocks, np.ones((block, block), dtype=np.int64))[:rm.TILE, :rm.TILE]


STYLES = {
    "rectangles": random_rectangles,
    "lines": random_lines,
    "contacts": random_contacts,
    "diagonals": random_diagonals,
    "pixels": random_pixels,
    "blocks": random_blocks,
}


def random_layout(rng, style):
    return STYLES[style](rng)
