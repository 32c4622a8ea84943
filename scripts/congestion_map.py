#!/usr/bin/env python3
"""Congestion map of a layout: cell density in tiles, with the router's tightest area (yellow outline) and the
gcell edges over the capacity held back for detailed routing drawn on top. Writes a PNG."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np


def read_lef_areas(paths):
    areas = {}
    macro = None
    for path in paths:
        for line in open(path):
            found = re.match(r'MACRO (\S+)', line)
            if found:
                macro = found.group(1)
            found = re.match(r'\s*SIZE ([\d.]+) BY ([\d.]+)', line)
            if found and macro:
                areas[macro] = (float(found.group(1)), float(found.group(2)))
    return areas


def read_def(path, sizes):
    units = 1000.0
    die = None
    cells = []
    macros = []
    in_components = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [float(n) for n in re.findall(r'-?\d+', line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            found = re.match(r'\s*- (\S+) (\S+) .*?(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if not found:
                continue
            master = found.group(2)
            if master not in sizes or 'fill' in master or 'decap' in master:
                continue
            x = int(found.group(4)) / units
            y = int(found.group(5)) / units
            width, height = sizes[master]
            if found.group(6) in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            if width * height > 1000.0:
                macros.append((x, y, width, height))
            else:
                cells.append((x, y, width * height))
    if die is None:
        sys.exit('congestion map: no DIEAREA in ' + path)
    return die, cells, macros


def read_edges(paths):
    edges = []
    for path in paths:
        text = open(path).read()
        for block in text.split('violation type:')[1:]:
            box = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', block)
            if not box:
                sys.exit('congestion map: unparsed violation in ' + path)
            edges.append(tuple(float(v) for v in box.groups()))
    return edges


def read_tightest(path):
    for line in open(path):
        found = re.search(r'Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)%', line)
        if found:
            return tuple(float(v) for v in found.groups()[:4]), int(found.group(5))
    sys.exit('congestion map: no tightest area in ' + path)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--congestion', action='append', default=[],
                        help="the router's congestion report of its first pass (red)")
    parser.add_argument('--repair', action='append', default=[],
                        help="its congestion report after the repair's incremental updates (orange)")
    parser.add_argument('--log', required=True, help='global routing log with the tightest area')
    parser.add_argument('--tile', type=float, default=14.4)
    parser.add_argument('--scale', type=float, default=0.4, help='pixels per um')
    parser.add_argument('--window', type=float, nargs=4, help='x1 y1 x2 y2 in um; default the die')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    sizes = read_lef_areas(args.lef)
    die, cells, macros = read_def(args.def_file, sizes)
    edges = read_edges(args.congestion)
    repair_edges = read_edges(args.repair)
    tightest, percent = read_tightest(args.log)
    x1, y1, x2, y2 = args.window if args.window else (0.0, 0.0, die[0], die[1])

    # Density per tile
    columns = int(np.ceil((x2 - x1) / args.tile))
    rows = int(np.ceil((y2 - y1) / args.tile))
    density = np.zeros((rows, columns))
    for x, y, area in cells:
        column = int((x - x1) // args.tile)
        row = int((y - y1) // args.tile)
        if 0 <= column < columns and 0 <= row < rows:
            density[row, column] += area
    density /= args.tile * args.tile

    # Grey for empty, up to white at 100% and over
    width = int((x2 - x1) * args.scale)
    height = int((y2 - y1) * args.scale)
    pixel_x = ((np.arange(width) + 0.5) / args.scale // args.tile).astype(int).clip(0, columns - 1)
    pixel_y = ((np.arange(height)[::-1] + 0.5) / args.scale // args.tile).astype(int).clip(0, rows - 1)
    level = np.clip(density[pixel_y][:, pixel_x], 0.0, 1.0)
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :, 0] = (40 + 215 * level).astype(np.uint8)
    image[:, :, 1] = (40 + 215 * level).astype(np.uint8)
    image[:, :, 2] = (60 + 195 * level).astype(np.uint8)

    def fill(box, colour, outline=False, thickness=2):
        left = int((box[0] - x1) * args.scale)
        right = max(int((box[2] - x1) * args.scale), left + 1)
        top = height - int((box[3] - y1) * args.scale)
        bottom = max(height - int((box[1] - y1) * args.scale), top + 1)
        left, right = max(left, 0), min(right, width)
        top, bottom = max(top, 0), min(bottom, height)
        if left >= right or top >= bottom:
            return
        if outline:
            image[top:top + thickness, left:right] = colour
            image[bottom - thickness:bottom, left:right] = colour
            image[top:bottom, left:left + thickness] = colour
            image[top:bottom, right - thickness:right] = colour
        else:
            image[top:bottom, left:right] = colour

    for x, y, w, h in macros:
        fill((x, y, x + w, y + h), (90, 160, 60))
    for box in repair_edges:
        fill((box[0] - 3, box[1] - 3, box[2] + 3, box[3] + 3), (255, 140, 0))
    for box in edges:
        fill((box[0] - 3, box[1] - 3, box[2] + 3, box[3] + 3), (230, 30, 30))
    fill(tightest, (255, 200, 0), outline=True, thickness=3)
    write_png(args.output, image)
    print(f'{args.output}: {len(cells)} cells, {len(edges)} edges over the held-back capacity at the first '
          f'pass and {len(repair_edges)} after repair, '
          f'tightest area {tightest} at {percent}%')


if __name__ == '__main__':
    main()
