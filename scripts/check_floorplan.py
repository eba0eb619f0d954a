#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed block against its floorplan and scan plan
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

DESKEW = "fakeram7_64x256"
REASSEMBLY = "fakeram_256x128"
MANUFACTURING_GRID = 0.001
PIN_CHANNEL_MIN = 15.0
DENSITY_BELOW_BLOCK_MAX = 70.0
CENTRE_WINDOW = 0.05

EDGE_OF_PREFIX = [
    (r"^(cin|cout)_", "top"),
    (r"^(ptx|prx)\d_", "bottom"),
    (r"^(clk_core|rst_core_n)$", "bottom"),
    (r"^(reg|scan)_", "left"),
    (r"^(clk_reg|clk_scan|rst_reg_n)$", "left"),
]

PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF")


# ==========================================================================
# Readers
# ==========================================================================

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}


def read_def(path):
    layout = Layout()
    section = None
    pin = None
    net = None
    text = open(path).read()
    statement = []

    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        head = words[0]

        if section is None:
            if head == "UNITS":
                layout.dbu = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(w) / layout.dbu for w in words if re.match(r"^-?\d+$", w)]
                layout.die = numbers[:4]
            elif head == "ROW":
                x, y = float(words[3]) / layout.dbu, float(words[4]) / layout.dbu
                count = int(words[7])
                step = float(words[11]) / layout.dbu
                layout.rows.append((x, y, x + count * step))
            elif head in ("COMPONENTS", "PINS", "NETS"):
                section = head
            continue

        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        statement.extend(words)
        if not line.rstrip().endswith(";"):
            continue
        words, statement = statement, []

        if section == "COMPONENTS" and words[0] == "-":
            name = unescape(words[1])
            entry = {"master": words[2], "status": None, "x": None, "y": None,
                     "orient": None, "halo": None}
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[i + 1] == "(":
                    entry["status"] = word
                    entry["x"] = float(words[i + 2]) / layout.dbu
                    entry["y"] = float(words[i + 3]) / layout.dbu
                    entry["orient"] = words[i + 5]
                if word == "HALO":
                    entry["halo"] = [float(v) / layout.dbu for v in words[i + 1:i + 5]]
            layout.components[name] = entry
        elif section == "PINS" and words[0] == "-":
            name = unescape(words[1])
            entry = {"x": None, "y": None, "use": "SIGNAL"}
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED") and words[i + 1] == "(":
                    entry["x"] = float(words[i + 2]) / layout.dbu
                    entry["y"] = float(words[i + 3]) / layout.dbu
                if word == "USE":
                    entry["use"] = words[i + 1]
            layout.pins[name] = entry
        elif section == "NETS" and words[0] == "-":
            name = unescape(words[1])
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            layout.nets[name] = [(unescape(a), b) for a, b in terminals]
    return layout


def unescape(name):
    return name.replace("\\", "")


# ==========================================================================
# Geometry
# ==========================================================================

def box_of(entry, sizes):
    width, height = sizes[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlap(a, b):
    tolerance = MANUFACTURING_GRID / 2
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def core_box(settings):
    return [float(v) for v in settings["CORE_AREA"].split()]


def pin_edge(pin, die):
    distances = {
        "left": abs(pin["x"] - die[0]),
        "right": abs(die[2] - pin["x"]),
        "bottom": abs(pin["y"] - die[1]),
        "top": abs(die[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def planned_edge(name):
    for pattern, edge in EDGE_OF_PREFIX:
        if re.match(pattern, name):
            return edge
    return None


# ==========================================================================
# Checks
# ==========================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def sram_roles(layout):
    deskew, reassembly = {}, {}
    for name, entry in layout.components.items():
        if entry["master"] == DESKEW:
            match = re.search(r"rx\D*(\d+)", name)
            deskew[int(match.group(1)) if match else name] = name
        elif entry["master"] == REASSEMBLY:
            match = re.search(r"bank(\d)_q(\d)", name)
            reassembly[(int(match.group(1)), int(match.group(2))) if match else name] = name
    return deskew, reassembly


def check_macros(report, layout, sizes, core):
    deskew, reassembly = sram_roles(layout)
    report.result("macro count", len(deskew) == 5 and len(reassembly) == 8,
                  f"{len(deskew)} deskew and {len(reassembly)} reassembly SRAMs")

    planned = {}
    for plane, name in deskew.items():
        planned[name] = "FN" if plane in (0, 1) else "N"
    for key, name in reassembly.items():
        planned[name] = "FN" if isinstance(key, tuple) and key[0] == 0 else "N"
    wrong = [f"{n} {layout.components[n]['orient']} (planned {o})"
             for n, o in planned.items() if layout.components[n]["orient"] != o]
    report.result("macro orientation", not wrong,
                  "pins face the logic" if not wrong else "; ".join(wrong))

    boxes = {name: box_of(layout.components[name], sizes) for name in planned}
    outside = [n for n, b in boxes.items()
               if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6
               or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    report.result("macros inside core", not outside, ", ".join(outside) or "all 13")

    names = sorted(boxes)
    clashes = [f"{a} / {b}" for i, a in enumerate(names) for b in names[i + 1:]
               if overlap(boxes[a], boxes[b])]
    report.result("macros apart", not clashes, "; ".join(clashes) or "no overlap")

    off_grid = [n for n in names
                for v in (layout.components[n]["x"], layout.components[n]["y"])
                if abs(v / MANUFACTURING_GRID - round(v / MANUFACTURING_GRID)) > 1e-6]
    report.result("macros on grid", not off_grid,
                  ", ".join(sorted(set(off_grid))) or f"{MANUFACTURING_GRID} um")

    unfixed = [n for n in names if layout.components[n]["status"] not in ("FIXED", "FIRM")]
    report.result("macros fixed", not unfixed, ", ".join(unfixed) or "all placed and fixed")

    narrow = []
    for name in names:
        box = boxes[name]
        facing_east = layout.components[name]["orient"] == "FN"
        gap = (core[2] - box[2]) if facing_east else (box[0] - core[0])
        for other in names:
            if other == name:
                continue
            ob = boxes[other]
            if ob[1] >= box[3] or ob[3] <= box[1]:
                continue
            if facing_east and ob[0] >= box[2]:
                gap = min(gap, ob[0] - box[2])
            if not facing_east and ob[2] <= box[0]:
                gap = min(gap, box[0] - ob[2])
        if gap < PIN_CHANNEL_MIN:
            narrow.append(f"{name} {gap:.2f} um")
    report.result("pin channels", not narrow,
                  "; ".join(narrow) or f"every SRAM pin side has {PIN_CHANNEL_MIN:g} um or more")
    return boxes, reassembly


def check_keepouts(report, layout, boxes, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    missing = [n for n in boxes if not layout.components[n]["halo"]]
    report.result("macro halos", not missing, ", ".join(missing) or "every SRAM has a halo")

    row_height = 0.27
    intruding = []
    for name, box in boxes.items():
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for x0, y0, x1 in layout.rows:
            if overlap(keepout, (x0, y0, x1, y0 + row_height)):
                intruding.append(name)
                break
    report.result("rows clear of halos", not intruding,
                  ", ".join(intruding) or f"no row within {halo_x:g} x {halo_y:g} um of an SRAM")


def check_utilisation(report, layout, sizes, core, low, high):
    area = 0.0
    for entry in layout.components.values():
        width, height = sizes.get(entry["master"], (0.0, 0.0))
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    report.result("utilisation", low <= percent <= high,
                  f"{percent:.1f}% of {core_area:.0f} um2 (range {low:g} to {high:g}%)")


def check_density_below_block(report, layout, sizes, boxes, reassembly, core):
    block = [boxes[n] for n in reassembly.values()]
    if not block:
        return
    left = min(b[0] for b in block)
    right = max(b[2] for b in block)
    bottom = core[1]
    top = min(b[1] for b in block)
    region = (left, bottom, right, top)

    cells = 0.0
    for name, entry in layout.components.items():
        if name in boxes or entry["x"] is None:
            continue
        width, height = sizes.get(entry["master"], (0.0, 0.0))
        cx, cy = entry["x"] + width / 2, entry["y"] + height / 2
        if left <= cx < right and bottom <= cy < top:
            cells += width * height

    row_area = 0.0
    for x0, y0, x1 in layout.rows:
        if bottom <= y0 and y0 + 0.27 <= top + 1e-6:
            row_area += max(0.0, min(x1, right) - max(x0, left)) * 0.27
    percent = 100.0 * cells / row_area if row_area else 0.0
    report.result("density below reassembly block", percent <= DENSITY_BELOW_BLOCK_MAX,
                  f"{percent:.1f}% of {row_area:.0f} um2 of rows "
                  f"(x {region[0]:.1f} to {region[2]:.1f}, limit {DENSITY_BELOW_BLOCK_MAX:g}%)")


def check_pins(report, layout, boxes, reassembly, core):
    die = layout.die
    signal_pins = {n: p for n, p in layout.pins.items()
                   if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal_pins.items() if p["x"] is None]
    report.result("pins placed", not unplaced, ", ".join(unplaced[:8]) or f"{len(signal_pins)} pins")

    wrong = []
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            continue
        edge = pin_edge(pin, die)
        planned = planned_edge(name)
        if planned is None:
            wrong.append(f"pin {name} has no planned edge")
        elif edge != planned:
            wrong.append(f"pin {name} on the {edge} edge, planned {planned}")
    report.result("pin edges", not wrong, "; ".join(wrong[:8]) or "every pin on its planned edge")

    block = [boxes[n] for n in reassembly.values()]
    if block:
        left = min(b[0] for b in block)
        right = max(b[2] for b in block)
        stray = [n for n, p in signal_pins.items() if re.match(r"^(cin|cout)_", n)
                 and p["x"] is not None and not (left - 1e-6 <= p["x"] <= right + 1e-6)]
        report.result("client pins above block", not stray,
                      ", ".join(stray[:8]) or f"x {left:.1f} to {right:.1f}")

    spans = {}
    for name, pin in signal_pins.items():
        match = re.match(r"^(?:ptx|prx)(\d)_", name)
        if match and pin["x"] is not None:
            plane = int(match.group(1))
            low, high = spans.get(plane, (pin["x"], pin["x"]))
            spans[plane] = (min(low, pin["x"]), max(high, pin["x"]))
    ordered = [spans[k] for k in sorted(spans)]
    in_order = all(a[1] < b[0] for a, b in zip(ordered, ordered[1:]))
    report.result("plane pins in order", in_order and len(ordered) == 5,
                  ", ".join(f"plane {k} {spans[k][0]:.1f}-{spans[k][1]:.1f}" for k in sorted(spans)))

    middle = (core[0] + core[2]) / 2
    window = CENTRE_WINDOW * (core[2] - core[0])
    off_centre = [n for n in ("clk_core", "rst_core_n") if n in signal_pins
                  and signal_pins[n]["x"] is not None
                  and abs(signal_pins[n]["x"] - middle) > window]
    report.result("clock and reset at mid-south", not off_centre,
                  ", ".join(off_centre) or f"within {window:.1f} um of x {middle:.1f}")


def check_scan(report, layout):
    flops = [(n, e["master"]) for n, e in layout.components.items()
             if PLAIN_FLOP.match(e["master"]) or SCAN_FLOP.match(e["master"])]
    plain = [f"{n} ({m})" for n, m in flops if PLAIN_FLOP.match(m)]
    report.result("scan flops", not plain,
                  "; ".join(plain[:8]) or f"{len(flops)} flops, all with scan")

    scan_inputs = {}
    outputs = defaultdict(list)
    for net, terminals in layout.nets.items():
        for inst, pin in terminals:
            if pin == "SI":
                scan_inputs[inst] = net
            outputs[net].append((inst, pin))
    tied = [i for i, net in scan_inputs.items() if net.startswith("scan_tie_")]
    if len(tied) == len(scan_inputs):
        report.result("scan chains", True, f"not stitched yet ({len(tied)} SI pins tied low)")
        return
    report.result("scan chains", False if tied else True,
                  f"{len(tied)} of {len(scan_inputs)} SI pins still tied low" if tied
                  else f"{len(scan_inputs)} SI pins stitched")


def check_settings(report, settings):
    order = [f"M{i}" for i in range(1, 10)]
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    ok = low in order and high == "M7" and order.index(low) <= order.index(high)
    report.result("signal layers", ok, f"{low} to {high} (allowed M1 to M7, top M7)")


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan and scan plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilisation", default="44:56",
                        help="allowed range in percent, low:high")
    parser.add_argument("--floorplan-only", action="store_true",
                        help="leave out utilisation, density and scan, for a cut-down DEF")
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = read_sizes(args.lef)
    layout = read_def(args.def_file)
    core = core_box(settings)
    report = Report()

    boxes, reassembly = check_macros(report, layout, sizes, core)
    check_keepouts(report, layout, boxes, settings)
    check_pins(report, layout, boxes, reassembly, core)
    check_settings(report, settings)
    if not args.floorplan_only:
        low, high = (float(v) for v in args.utilisation.split(":"))
        check_utilisation(report, layout, sizes, core, low, high)
        check_density_below_block(report, layout, sizes, boxes, reassembly, core)
        check_scan(report, layout)

    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
