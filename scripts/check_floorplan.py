#!/usr/bin/env python3
"""Hold the placed slice and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

ASPECT = 2.0            # die height over width
UTILIZATION = (0.48, 0.60)
PIN_LAYERS = {"M4", "M6"}
BAND_SHARE = 1.0 / 3.0  # of the M6 tracks, kept for the top
CHAINS = 8
CHAIN_BALANCE = 0.05

# Order of the port groups along the east edge, north to south
PIN_GROUPS = ["dsp_", "bc_in_", "bc_out_", "done_in_", "done_out_", "ver_", "fill_",
              "iss_", "occ_", "cfg_", "scan_", "clk", "rst_n"]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print("%s  %s" % ("PASS" if ok else "FAIL", text))
        if not ok:
            self.items.append(text)


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def cell_sizes(platform_dir):
    sizes = {}
    classes = {}
    for path in glob.glob(os.path.join(platform_dir, "lef/asap7sc7p5t_28_*_1x_*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "CLASS":
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes, classes


def sections(path):
    """Split a DEF into its header lines and named sections."""
    found = {"HEAD": []}
    current = "HEAD"
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                current = words[0]
                found[current] = []
                continue
            if words and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = "HEAD"
                continue
            found[current].append(line)
    return found


def statements(lines):
    text = "".join(lines)
    return [part.strip() for part in text.split(";") if part.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.config, args.outline):
        if not os.path.isfile(path):
            sys.exit("check_floorplan: missing " + path)

    failures = Failures()
    settings = read_config(args.config)
    platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    sizes, classes = cell_sizes(platform_dir)
    if not sizes:
        sys.exit("check_floorplan: no cell LEF under " + platform_dir)
    parts = sections(args.def_file)
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        if name not in parts:
            sys.exit("check_floorplan: no %s section in %s" % (name, args.def_file))
    head = "".join(parts["HEAD"])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    # FLOW SETTINGS
    failures.check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M6",
                   "routing layers M2 to M6 (%s to %s)" % (settings.get("MIN_ROUTING_LAYER"),
                                                         settings.get("MAX_ROUTING_LAYER")))
    failures.check(settings.get("SCAN_CHAINS") == str(CHAINS), "flow stitches %d chains (%s)" % (CHAINS, settings.get("SCAN_CHAINS")))
    period = int(settings.get("SLICE_BAND_PERIOD_TRACKS", "0"))
    failures.check(period > 0 and period % 3 == 0, "band period of %d M6 tracks divides by three" % period)

    # OUTLINE AND UTILIZATION
    failures.check(abs(height / width - ASPECT) < 0.005 * ASPECT,
                   "outline %.2f x %.2f um, height over width %.3f" % (width, height, height / width))
    core_match = re.search(r"CORE_AREA\s*=\s*([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", open(args.outline).read())
    if core_match is None:
        sys.exit("check_floorplan: no CORE_AREA in " + args.outline)
    core = [float(v) for v in core_match.groups()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    masters = {}
    unknown = set()
    for statement in statements(parts["COMPONENTS"]):
        words = statement.split()
        name, master = words[1], words[2]
        masters[name] = master
        if master not in sizes:
            unknown.add(master)
            continue
        if classes.get(master, "").startswith("CORE WELLTAP"):
            continue
        cell_area += sizes[master]
    failures.check(not unknown, "every component is a standard cell (macros: %s)" % (sorted(unknown) or "none"))
    utilization = cell_area / core_area
    failures.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                   "placed utilization %.1f%% within %.0f%% to %.0f%%" % (100 * utilization, 100 * UTILIZATION[0],
                                                                       100 * UTILIZATION[1]))

    # M6 BANDS
    bands = []
    for statement in statements(parts["BLOCKAGES"]):
        match = re.match(r"- LAYER M6 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            x1, y1, x2, y2 = (int(v) for v in match.groups())
            bands.append((y1, y2))
            if x1 > die[0] or x2 < die[2]:
                failures.check(False, "M6 band at y %d spans the die" % y1)
    band_share = sum(y2 - y1 for y1, y2 in bands) / (die[3] - die[1])
    failures.check(abs(band_share - BAND_SHARE) < 0.03,
                   "M6 bands: %d, %.1f%% of the height" % (len(bands), 100 * band_share))

    def in_band(low, high):
        return any(low < y2 and high > y1 for y1, y2 in bands)

    stripes = re.findall(r"M6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                         "".join(parts["SPECIALNETS"]))
    crossing = [s for s in stripes if in_band(int(s[2]) - int(s[0]) // 2, int(s[2]) + int(s[0]) // 2)]
    failures.check(stripes and not crossing, "M6 straps: %d, %d in a band" % (len(stripes), len(crossing)))

    # PINS
    pins = []
    supply_layers = set()
    for statement in statements(parts["PINS"]):
        name = statement.split()[1]
        layers = set(re.findall(r"\+ LAYER (\w+)", statement))
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            supply_layers |= layers
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            failures.check(False, "pin %s is placed" % name)
            continue
        pins.append((name, layers, int(place.group(1)), int(place.group(2))))
    failures.check(supply_layers == {"M6"}, "supply pins on %s" % (sorted(supply_layers) or "nothing"))
    east = [p for p in pins if abs(p[2] - die[2]) <= 0.2 * units]
    failures.check(len(east) == len(pins), "pins on the east edge, which faces the spine: %d of %d" % (len(east), len(pins)))
    bad_layers = [p[0] for p in pins if not p[1] <= PIN_LAYERS or len(p[1]) != 1]
    failures.check(not bad_layers, "pins on M4 or M6 (others: %s)" % (bad_layers[:5] or "none"))
    banded = [p[0] for p in pins if "M6" in p[1] and in_band(p[3] - 16, p[3] + 16)]
    failures.check(not banded, "no M6 pin in a band (%s)" % (banded[:5] or "none"))

    def group(name):
        for rank, prefix in enumerate(PIN_GROUPS):
            if name.startswith(prefix):
                return rank
        return None

    unknown_pins = [p[0] for p in pins if group(p[0]) is None]
    failures.check(not unknown_pins, "every pin in a group of the data flow (others: %s)" % (unknown_pins[:5] or "none"))
    ranks = [group(p[0]) for p in sorted(pins, key=lambda p: -p[3]) if group(p[0]) is not None]
    failures.check(ranks == sorted(ranks), "pins follow the data flow from north to south")
    if pins:
        span = (max(p[3] for p in pins) - min(p[3] for p in pins)) / (die[3] - die[1])
        failures.check(span > 0.9, "pins spread over %.0f%% of the edge" % (100 * span))

    # SCAN CHAINS
    nets = {}
    loads = {}
    for statement in statements(parts["NETS"]):
        name = statement.split()[1]
        members = re.findall(r"\( (\S+) (\S+) \)", statement)
        nets[name] = members
        for inst, pin in members:
            loads.setdefault((inst, pin), name)
    plain = [n for n, m in masters.items() if re.match(r"DFF[HL]QN", m)]
    scan = {n for n, m in masters.items() if m.startswith("SDF")}
    failures.check(not plain, "every flop is a scan flop (%d plain)" % len(plain))

    def reach(net):
        """SI pins and ports that a net reaches through buffers and inverters."""
        found = []
        todo = [net]
        visited = set()
        while todo:
            current = todo.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" or (pin == "SI" and inst in scan):
                    found.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV)", masters.get(inst, "")):
                    todo.append(loads.get((inst, "Y")))
        return found

    lengths = []
    seen = set()
    for chain in range(CHAINS):
        net = loads.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        reached = False
        for _ in range(len(scan) + 1):
            ends = [end for end in reach(net) if end != ("PIN", "scan_in[%d]" % chain)]
            if ("PIN", "scan_out[%d]" % chain) in ends:
                reached = True
                break
            nexts = [inst for inst, pin in ends if pin == "SI"]
            if len(nexts) != 1 or nexts[0] in seen:
                break
            seen.add(nexts[0])
            length += 1
            net = loads.get((nexts[0], "QN"))
        failures.check(reached, "chain %d runs from scan_in to scan_out (%d flops)" % (chain, length))
        lengths.append(length)
    failures.check(len(seen) == len(scan), "chains hold %d of %d scan flops" % (len(seen), len(scan)))
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        failures.check(spread <= CHAIN_BALANCE, "chain lengths %d to %d, within %.0f%%" % (
            min(lengths), max(lengths), 100 * CHAIN_BALANCE))

    if failures.items:
        print("check_floorplan: %d failed" % len(failures.items))
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
