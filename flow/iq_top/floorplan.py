#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def read_slice(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.S | re.M)
    if not body:
        sys.exit(f"{path}: no MACRO {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    if not size:
        sys.exit(f"{path}: {macro} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="iq_slice")
    parser.add_argument("--spine", type=float, default=40.0)
    parser.add_argument("--channel", type=float, default=5.4)
    parser.add_argument("--channel-max", type=float, default=10.0)
    parser.add_argument("--edge", type=float, default=4.32)
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = read_slice(args.lef, args.macro)

    # SPINE
    spine = math.ceil(args.spine / SITE_WIDTH - 1e-6) * SITE_WIDTH

    # CHANNELS
    channel = math.ceil(args.channel / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
    if channel > args.channel_max + 1e-9:
        sys.exit(f"channel {channel:.3f} um is over the limit of {args.channel_max} um")
    row_pitch = height + channel

    # DIE AND CORE
    core_width = 2 * width + spine
    core_height = 4 * height + 3 * channel + 2 * args.edge
    core_width = math.ceil(core_width / SITE_WIDTH - 1e-6) * SITE_WIDTH
    core_height = math.ceil(core_height / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
    die_width = core_width + 2 * args.margin
    die_height = core_height + 2 * args.margin
    core = (args.margin, args.margin, args.margin + core_width, args.margin + core_height)

    # SLICE ORIGINS, slice 0 and 4 in the north row
    west_x = core[0]
    east_x = core[2] - width
    top_y = core[3] - args.edge - height
    rows = [top_y - k * row_pitch for k in range(4)]

    values = {
        "DIE_AREA": f"0 0 {die_width:.3f} {die_height:.3f}",
        "CORE_AREA": " ".join(f"{v:.3f}" for v in core),
        "TOP_SLICE_WIDTH": f"{width:.3f}",
        "TOP_SLICE_HEIGHT": f"{height:.3f}",
        "TOP_SLICE_COLUMNS": f"{west_x:.3f} {east_x:.3f}",
        "TOP_SLICE_ROWS": " ".join(f"{y:.3f}" for y in rows),
        "TOP_CHANNEL": f"{channel:.3f}",
        "TOP_SPINE": f"{spine:.3f}",
        "TOP_EDGE": f"{args.edge:.3f}",
    }
    with open(args.out, "w") as out:
        for key, value in values.items():
            out.write(f"export {key} = {value}\n")
    print(f"die {die_width:.3f} x {die_height:.3f} um, slice {width} x {height} um, "
          f"spine {spine:.3f} um, channel {channel:.3f} um")


if __name__ == "__main__":
    main()
