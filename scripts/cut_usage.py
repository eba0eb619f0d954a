#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_usage.py : horizontal track use across cuts of the strip
# ----------------------------------------------------------------------------

import argparse
import re
from collections import defaultdict

HORIZONTAL = ("M2", "M4", "M6")
MACRO_OBSTRUCTS = ("M2", "M4")
ROW_HEIGHT = 0.27

# Usable horizontal tracks per um of cut height. M2 has seven tracks a row,
# one under the rail. M6 loses about 15% to the strap pairs every 5.4 um.
TRACKS_PER_UM = {
    "M2": 6 / ROW_HEIGHT,
    "M4": 1 / 0.048,
    "M6": 0.85 / 0.064,
}


def read_guides(path, dbu):
    spans = defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and words[4] in HORIZONTAL:
            x0, x1 = int(words[0]) / dbu, int(words[2]) / dbu
            spans[net].append((x0, x1))
    return spans


def read_macros(def_path, sizes):
    dbu = 1000.0
    macros = []
    for line in open(def_path):
        if line.startswith("UNITS"):
            dbu = float(line.split()[3])
        match = re.match(r"\s+- \S+ (\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            x, y = int(match.group(2)) / dbu, int(match.group(3)) / dbu
            macros.append((x, y, x + width, y + height))
    return dbu, macros


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words[:1] == ["CLASS"] and words[1] != "BLOCK":
                master = None
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def core_area(config):
    for line in open(config):
        match = re.match(r"^\s*export\s+CORE_AREA\s*=\s*(.*)$", line)
        if match:
            return [float(v) for v in match.group(1).split()]
    raise SystemExit(f"no CORE_AREA in {config}")


def main():
    parser = argparse.ArgumentParser(description="Track use across vertical cuts of a global route.")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="layout settings with CORE_AREA")
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--limit", type=float, default=70.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    dbu, macros = read_macros(args.def_file, sizes)
    spans = read_guides(args.guides, dbu)
    x0, y0, x1, y1 = core_area(args.config)

    print(f"{'x um':>8} {'nets':>6} {'tracks':>7} {'use %':>6}")
    worst = (0.0, 0.0)
    cut = x0 + args.step
    while cut < x1:
        nets = sum(1 for boxes in spans.values() if any(a < cut < b for a, b in boxes))
        blocked = sum(max(0.0, min(m[3], y1) - max(m[1], y0))
                      for m in macros if m[0] < cut < m[2])
        tracks = 0.0
        for layer, density in TRACKS_PER_UM.items():
            height = (y1 - y0) - (blocked if layer in MACRO_OBSTRUCTS else 0.0)
            tracks += density * height
        use = 100.0 * nets / tracks
        worst = max(worst, (use, cut))
        print(f"{cut:8.1f} {nets:6d} {tracks:7.0f} {use:6.1f}")
        cut += args.step

    verdict = "under" if worst[0] < args.limit else "over"
    print(f"worst cut x {worst[1]:.1f} um at {worst[0]:.1f}%, {verdict} the {args.limit:g}% limit")
    return 0 if worst[0] < args.limit else 1


if __name__ == "__main__":
    raise SystemExit(main())
