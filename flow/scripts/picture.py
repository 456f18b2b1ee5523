#!/usr/bin/env python3
"""Usage: picture.py BOXES PNG WIDTH

Draws the boxes that flow/scripts/picture_boxes.tcl wrote: macros in grey,
cells coloured by the unit at the first level of the hierarchy, pins in red.
"""
import struct
import sys
import zlib

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (255, 187, 120),
    (152, 223, 138), (197, 176, 213), (196, 156, 148), (219, 219, 141), (158, 218, 229),
]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    boxes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    boxes = []
    for line in open(boxes_path):
        kind, unit, *numbers = line.split()
        boxes.append((kind, unit, [float(n) for n in numbers]))
    die = next(b for kind, _, b in boxes if kind == "die")
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    # Units by cell count, largest first, so that colours are stable.
    counts = {}
    for kind, unit, _ in boxes:
        if kind == "cell":
            counts[unit] = counts.get(unit, 0) + 1
    colours = {unit: PALETTE[i % len(PALETTE)] for i, unit in enumerate(sorted(counts, key=lambda u: -counts[u]))}

    def fill(box, colour, outline=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, max(x0, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, max(y0, int((die[3] - box[1]) * scale)))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                i = (y * width + x) * 3
                pixels[i:i + 3] = bytes(colour)

    for kind, unit, box in boxes:
        if kind == "cell":
            fill(box, colours[unit])
    for kind, _, box in boxes:
        if kind == "macro":
            fill(box, (170, 170, 170))
            fill(box, (60, 60, 60), outline=True)
    for kind, _, box in boxes:
        if kind == "pin":
            centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            fill([centre_x - 0.4, centre_y - 0.4, centre_x + 0.4, centre_y + 0.4], (200, 0, 0))
    fill(die, (0, 0, 0), outline=True)
    write_png(png_path, width, height, pixels)

    legend = ", ".join(f"{unit} {'#%02x%02x%02x' % colours[unit]}" for unit in sorted(counts, key=lambda u: -counts[u]))
    print(f"picture: {png_path}, {width} x {height}; units {legend}")


if __name__ == "__main__":
    main()
