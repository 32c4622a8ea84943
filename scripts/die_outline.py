#!/usr/bin/env python3
"""Die outline at a starting utilization, from the placed area of standard cells and macros."""

import argparse
import math
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="area report of the placement (report_design_area)")
    parser.add_argument("--utilization", type=float, default=0.60)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--margin-x", type=float, default=10.08)
    parser.add_argument("--margin-y", type=float, default=11.34)
    parser.add_argument("--row", type=float, default=3.78)
    parser.add_argument("--site", type=float, default=0.48)
    args = parser.parse_args()

    text = open(args.report).read()
    match = re.search(r"Design area ([0-9.]+) um\^2", text)
    if not match:
        raise SystemExit(f"die_outline: no design area in {args.report}")
    placed = float(match.group(1))

    # Core area at the target, then the die height for that core at the aspect ratio, on whole rows
    core_area = placed / args.utilization
    a = args.aspect
    b = -(2 * args.margin_x + 2 * args.margin_y * a)
    c = 4 * args.margin_x * args.margin_y - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    rows = round((height - 2 * args.margin_y) / args.row)
    height = round(rows * args.row + 2 * args.margin_y, 2)
    width = round(a * height, 2)
    core_width = math.floor(round((width - 2 * args.margin_x) / args.site, 6)) * args.site
    core_height = rows * args.row
    utilization = placed / (core_width * core_height)
    print(f"placed_area_um2 {placed:.0f}")
    print(f"die_um {width:.2f} {height:.2f}")
    print(f"die_area_um2 {width * height:.0f}")
    print(f"core_um {core_width:.2f} {core_height:.2f}")
    print(f"starting_utilization_pct {100 * utilization:.1f}")


if __name__ == "__main__":
    main()
