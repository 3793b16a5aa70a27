#!/usr/bin/env python3
"""PNG of a few colours from a PPM picture"""

import struct
import sys
import zlib


def read_ppm(path):
    """Return width, height and the RGB bytes of a binary (P6) PPM."""
    with open(path, "rb") as stream:
        data = stream.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position) + 1
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    magic, width, height, depth = fields[0], int(fields[1]), int(fields[2]), int(fields[3])
    if magic != b"P6" or depth != 255:
        raise ValueError(f"{path}: not an 8-bit binary PPM")
    pixels = data[position + 1:position + 1 + 3 * width * height]
    if len(pixels) != 3 * width * height:
        raise ValueError(f"{path}: short of pixels")
    return width, height, pixels


def palette_of(pixels, size):
    """Return a palette of at most size colours, by median cut, and each colour's index in it."""
    counts = {}
    for offset in range(0, len(pixels), 3):
        colour = pixels[offset:offset + 3]
        counts[colour] = counts.get(colour, 0) + 1

    def spread(box):
        ranges = [max(colour[channel] for colour in box) - min(colour[channel] for colour in box)
                  for channel in range(3)]
        widest = max(ranges)
        return widest, ranges.index(widest)

    # Split the box of the widest channel range at its median pixel, until
    # there are size boxes or each holds one colour
    boxes = [sorted(counts)]
    spreads = [spread(boxes[0])]
    while len(boxes) < size:
        number = max(range(len(boxes)), key=lambda box: (spreads[box][0], len(boxes[box])))
        widest, channel = spreads[number]
        if widest == 0:
            break
        box = sorted(boxes[number], key=lambda colour: (colour[channel], colour))
        half = sum(counts[colour] for colour in box) / 2
        total = 0
        for cut, colour in enumerate(box[:-1], 1):
            total += counts[colour]
            if total >= half:
                break
        boxes[number:number + 1] = [box[:cut], box[cut:]]
        spreads[number:number + 1] = [spread(box[:cut]), spread(box[cut:])]

    palette = []
    index = {}
    for number, box in enumerate(boxes):
        weight = sum(counts[colour] for colour in box)
        palette.append(bytes(round(sum(colour[channel] * counts[colour] for colour in box) / weight)
                             for channel in range(3)))
        for colour in box:
            index[colour] = number
    return palette, index, len(counts)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    source, target, comment = sys.argv[1:4]
    size = int(sys.argv[4]) if len(sys.argv) > 4 else 64
    if not 2 <= size <= 256:
        raise ValueError(f"{size} colours: a palette holds 2 to 256")
    width, height, pixels = read_ppm(source)
    palette, index, colours = palette_of(pixels, size)
    rows = bytearray()
    for row in range(height):
        rows.append(0)
        start = 3 * width * row
        rows.extend(index[pixels[offset:offset + 3]] for offset in range(start, start + 3 * width, 3))
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", b"".join(palette))
    png += chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1"))
    png += chunk(b"IDAT", zlib.compress(bytes(rows), 9))
    png += chunk(b"IEND", b"")
    with open(target, "wb") as stream:
        stream.write(png)
    print(f"png_palette: {target}, {width} x {height}, {colours} colours to {len(palette)}, {len(png)} bytes")


if __name__ == "__main__":
    main()
