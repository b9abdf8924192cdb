#!/usr/bin/env python3
"""Generator of the README's small layout picture"""
import argparse
import sys

import numpy
from klayout import lay


def weights(size_in, size_out):
    # share of each source pixel in each target pixel, so that every target averages its own area
    scale = size_in / size_out
    matrix = numpy.zeros((size_out, size_in))
    for target in range(size_out):
        start, end = target * scale, (target + 1) * scale
        for source in range(int(start), min(int(numpy.ceil(end)), size_in)):
            matrix[target, source] = min(end, source + 1) - max(start, source)
    return matrix / matrix.sum(axis=1, keepdims=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=int, default=520)
    args = parser.parse_args()

    # read the picture
    try:
        picture = lay.PixelBuffer.read_png(args.source)
    except RuntimeError as error:
        sys.exit(f"small picture: FAIL cannot read {args.source}: {error}")
    width, height = picture.width(), picture.height()
    if not 0 < args.width < width:
        sys.exit(f"small picture: FAIL width {args.width} is not below the source's {width}")
    print(f"small picture: read {args.source}, {width} x {height}")

    # split the ARGB words into channels
    packed = numpy.array([[picture.pixel(x, y) for x in range(width)] for y in range(height)], dtype=numpy.uint64)
    channels = numpy.stack([(packed >> shift) & 0xFF for shift in (24, 16, 8, 0)], axis=-1).astype(float)

    # average each channel over the target pixels' areas
    new_width = args.width
    new_height = max(1, round(height * new_width / width))
    rows, columns = weights(height, new_height), weights(width, new_width)
    small = numpy.stack([rows @ channels[..., channel] @ columns.T for channel in range(4)], axis=-1)
    small = numpy.clip(numpy.rint(small), 0, 255).astype(numpy.uint64)
    words = (small[..., 0] << 24) | (small[..., 1] << 16) | (small[..., 2] << 8) | small[..., 3]

    # write the reduced copy
    result = lay.PixelBuffer(new_width, new_height)
    result.transparent = picture.transparent
    for y in range(new_height):
        for x in range(new_width):
            result.set_pixel(x, y, int(words[y, x]))
    result.write_png(args.target)
    print(f"small picture: wrote {args.target}, {new_width} x {new_height}")


if __name__ == "__main__":
    main()
