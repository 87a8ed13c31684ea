#!/usr/bin/env python3
"""Derive the slice outline from the synthesized cell area."""
import argparse
import glob
import math
import os
import re
import sys

ROW_HEIGHT = 0.27  # um, asap7sc7p5t
OUTLINE_STEP = 0.27  # die width on rows and sites alike, so the 1:2 height is too
MARGIN = 1.08  # um, die edge to core on every side


def liberty_areas(platform_dir):
    areas = {}
    for path in glob.glob(os.path.join(platform_dir, "lib/NLDM/asap7sc7p5t_SEQ_*_SS_nldm_*.lib")):
        with open(path) as lib:
            text = lib.read()
        for match in re.finditer(r"cell \((\w+)\)\s*\{\s*area : ([\d.]+)", text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell usage report of synthesis")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--mk", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    areas = liberty_areas(platform_dir)
    if not areas:
        sys.exit("outline: no sequential Liberty found under " + platform_dir)

    cell_area = None
    scan_growth = 0.0
    flops = 0
    with open(args.cells) as report:
        for line in report:
            words = line.split()
            if len(words) == 3 and words[2] == "cells":
                cell_area = float(words[1])
            elif len(words) == 3:
                match = re.match(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", words[2])
                if match:
                    count = int(words[0])
                    twin = "SDF%sx%s_%s" % match.groups()
                    plain = words[2]
                    if twin not in areas or plain not in areas:
                        sys.exit("outline: no area for %s or %s" % (plain, twin))
                    scan_growth += count * (areas[twin] - areas[plain])
                    flops += count
    if cell_area is None:
        sys.exit("outline: no cell area in " + args.cells)

    # Solve (W - 2m)(2W - 2m) = area / utilization for the die width W.
    needed = (cell_area + scan_growth) / args.utilization
    m = MARGIN
    width = (6 * m + math.sqrt(36 * m * m - 8 * (4 * m * m - needed))) / 4
    width = math.ceil(width / OUTLINE_STEP) * OUTLINE_STEP
    height = 2 * width
    core = (width - 2 * m) * (height - 2 * m)
    utilization = (cell_area + scan_growth) / core

    with open(args.mk, "w") as mk:
        mk.write("export DIE_AREA = 0 0 %.3f %.3f\n" % (width, height))
        mk.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % (m, m, width - m, height - m))
    with open(args.record, "w") as record:
        record.write("synthesized cell area  %10.1f um2\n" % cell_area)
        record.write("scan flops             %10d\n" % flops)
        record.write("scan growth            %10.1f um2\n" % scan_growth)
        record.write("target utilization     %10.1f %%\n" % (100 * args.utilization))
        record.write("die                    %10.3f x %.3f um\n" % (width, height))
        record.write("core                   %10.3f x %.3f um\n" % (width - 2 * m, height - 2 * m))
        record.write("starting utilization   %10.1f %%\n" % (100 * utilization))


if __name__ == "__main__":
    main()
