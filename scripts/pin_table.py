#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py : pin tables of the block abstract for the integration notes
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["north", "south", "west", "east"]
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
GROUP_PREFIX = re.compile(r"^(cin_|cout_|ptx\d_|prx\d_|reg_|scan_)")


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.direction = "INPUT"
        self.shapes = []


# ==========================================================================
# Abstract
# ==========================================================================

def read_abstract(path, macro_name):
    pins = {}
    size = None
    inside = False
    pin = None
    layer = None
    in_port = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            inside = words[1] == macro_name
            continue
        if not inside:
            continue
        if head == "END" and len(words) == 2 and words[1] == macro_name:
            inside = False
        elif head == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = Pin(words[1])
            pins[pin.name] = pin
        elif pin is not None and head == "END" and len(words) == 2 and words[1] == pin.name:
            pin = None
        elif pin is not None and head == "USE":
            pin.use = words[1]
        elif pin is not None and head == "DIRECTION":
            pin.direction = words[1]
        elif pin is not None and head == "PORT":
            in_port = True
        elif pin is not None and head == "END" and in_port:
            in_port = False
        elif pin is not None and head == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and head == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if size is None:
        raise ValueError("no macro %s in %s" % (macro_name, path))
    return size, pins


def edge_of(shape, size, tolerance=0.5):
    layer, x0, y0, x1, y1 = shape
    width, height = size
    if y1 >= height - tolerance:
        return "north", (x0 + x1) / 2
    if y0 <= tolerance:
        return "south", (x0 + x1) / 2
    if x0 <= tolerance:
        return "west", (y0 + y1) / 2
    if x1 >= width - tolerance:
        return "east", (y0 + y1) / 2
    return "inside", (x0 + x1) / 2


# ==========================================================================
# Tables
# ==========================================================================

def group_name(name):
    match = BUS_BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    match = GROUP_PREFIX.match(name)
    if match and not name.startswith("scan_in") and not name.startswith("scan_out"):
        return match.group(1) + "*", name
    return name, None


def label(base, members):
    if base.endswith("*"):
        return ", ".join(sorted(members))
    bits = [member for member in members if isinstance(member, int)]
    if bits:
        return "%s[%d:%d]" % (base, max(bits), min(bits))
    return base


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="fairmont_sar")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        size, pins = read_abstract(args.lef, args.macro)
    except (OSError, ValueError) as error:
        print("FAIL pin table: cannot run (%s)" % error)
        return 2
    digest = hashlib.sha256(open(args.lef, "rb").read()).hexdigest()[:16]

    # Build named in the views' manifest
    build = {}
    try:
        for line in open(args.manifest):
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0] in ("commit", "changes", "run"):
                build[fields[0]] = fields[1].strip()
    except OSError as error:
        print("FAIL pin table: cannot run (%s)" % error)
        return 2
    if set(build) != {"commit", "changes", "run"}:
        print("FAIL pin table: cannot run (%s names no commit, changes and run)" % args.manifest)
        return 2
    built = "commit %s" % build["commit"]
    if build["changes"] != "none":
        built += " with uncommitted changes"
    if build["run"] != "not given":
        built += " (run %s)" % build["run"]

    # Signal pins by edge and group
    groups = defaultdict(lambda: {"members": [], "positions": [], "layers": set(), "sizes": set()})
    misplaced = []
    for pin in pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.shapes:
            misplaced.append(pin.name)
            continue
        edge, position = edge_of(pin.shapes[0], size)
        if edge == "inside":
            misplaced.append(pin.name)
            continue
        base, member = group_name(pin.name)
        group = groups[(edge, base, pin.direction)]
        group["members"].append(member if member is not None else pin.name)
        group["positions"].append(position)
        for layer, x0, y0, x1, y1 in pin.shapes:
            group["layers"].add(layer)
            if edge in ("north", "south"):
                group["sizes"].add((round(x1 - x0, 3), round(y1 - y0, 3)))
            else:
                group["sizes"].add((round(y1 - y0, 3), round(x1 - x0, 3)))
    if misplaced:
        print("FAIL pin table: %d pins off the die edge (%s)" % (len(misplaced), ", ".join(sorted(misplaced)[:5])))
        return 1

    rows = []
    for (edge, base, direction), group in groups.items():
        positions = group["positions"]
        rows.append((EDGE_ORDER.index(edge), min(positions), [
            edge, label(base, group["members"]), direction.lower(), len(positions),
            " ".join(sorted(group["layers"])), "%.3f" % min(positions), "%.3f" % max(positions)]))
    rows.sort(key=lambda row: (row[0], row[1]))
    signal_rows = [row[2] for row in rows]
    shape_sizes = sorted({shape for group in groups.values() for shape in group["sizes"]})

    # Supply straps
    supply_rows = []
    for pin in sorted(pins.values(), key=lambda pin: pin.name):
        if pin.use not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in pin.shapes:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            shapes.sort(key=lambda shape: shape[1])
            widths = {round(shape[3] - shape[1], 3) for shape in shapes}
            pitches = {round(b[1] - a[1], 3) for a, b in zip(shapes, shapes[1:])}
            supply_rows.append([
                pin.name, layer, len(shapes), "/".join("%.3f" % width for width in sorted(widths)),
                "/".join("%.3f" % pitch for pitch in sorted(pitches)) or "-",
                "%.3f" % shapes[0][1], "%.3f to %.3f" % (min(s[2] for s in shapes), max(s[4] for s in shapes))])

    # Output
    signal_count = sum(int(row[3]) for row in signal_rows)
    size_text = " or ".join("%.3f um along the edge and %.3f um deep" % shape for shape in shape_sizes)
    lines = [
        "..",
        "   " + "-" * 76,
        "   %s : pins of the block abstract" % args.out.split("/")[-1],
        "   " + "-" * 76,
        "",
        "   Written by scripts/pin_table.py from %s (SHA-256 %s)," % (args.lef.split("/")[-1], digest),
        "   built in the checkout of %s." % built,
        "   Edits are lost at the next run.",
        "",
        "The abstract places %d signal pins on the edges of the" % signal_count,
        "%.2f x %.2f um outline, as listed below. Positions are pin centres in um from" % size,
        "the lower left corner, along x on the north and south edges and along y on the",
        "west edge. Each signal pin is a rectangle of %s." % size_text,
        "",
    ]
    lines += rst_table(["Edge", "Pins", "Dir", "Count", "Layer", "From", "To"], signal_rows)
    lines += [
        "",
        "The supply pins are the straps listed below. Width, pitch and the position of",
        "the first strap's left edge are in um along x.",
        "",
    ]
    lines += rst_table(["Net", "Layer", "Straps", "Width", "Pitch", "First", "Span in y"], supply_rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("PASS pin table: %d signal pins in %d rows, %d supply layers, written to %s" % (
        signal_count, len(signal_rows), len(supply_rows), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
