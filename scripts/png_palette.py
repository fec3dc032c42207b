#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import numpy


def read_chunks(data):
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit("not a PNG file")
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(left, up, corner):
    estimate = left + up - corner
    to_left = numpy.abs(estimate - left)
    to_up = numpy.abs(estimate - up)
    to_corner = numpy.abs(estimate - corner)
    return numpy.where((to_left <= to_up) & (to_left <= to_corner), left,
                       numpy.where(to_up <= to_corner, up, corner))


def decode(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = None
    compressed = b""
    for kind, body in read_chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"unsupported PNG: depth {depth}, colour type {color}, interlace {interlace}")
    stride = width * channels
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8).reshape(height, stride + 1)
    pixels = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)

    # undo the row filters
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    value = line[x] + left
                elif kind == 3:
                    value = line[x] + (left + previous[x]) // 2
                elif kind == 4:
                    value = line[x] + int(paeth(numpy.int32(left), numpy.int32(previous[x]), numpy.int32(corner)))
                else:
                    sys.exit(f"unknown filter {kind} in row {row}")
                current[x] = value & 0xFF
        pixels[row] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description="write a layout picture as an indexed PNG with few colours")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--colors", type=int, default=32)
    args = parser.parse_args()

    image = decode(args.source)
    height, width, _ = image.shape
    flat = image.reshape(-1, 3)
    colours, inverse, counts = numpy.unique(flat, axis=0, return_inverse=True, return_counts=True)

    # palette of the most frequent colours, every other colour mapped to its nearest
    palette = colours[numpy.argsort(-counts)[:args.colors]].astype(numpy.int32)
    distance = ((colours[:, None, :].astype(numpy.int32) - palette[None, :, :]) ** 2).sum(axis=2)
    index = distance.argmin(axis=1).astype(numpy.uint8)[inverse.reshape(-1)].reshape(height, width)

    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), index])
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", palette.astype(numpy.uint8).tobytes())
    png += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    png += chunk(b"IEND", b"")
    with open(args.target, "wb") as handle:
        handle.write(png)
    print(f"palette: {width} x {height} pixels, {len(colours)} colours in, {len(palette)} out, "
          f"{len(png)} bytes")


if __name__ == "__main__":
    main()
