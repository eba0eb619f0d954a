#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone_cells.py : cells in the fan-in cones of chosen registers
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

parser = argparse.ArgumentParser()
parser.add_argument("--registers", action="append", required=True, help="register name pattern")
parser.add_argument("netlists", nargs="+")
options = parser.parse_args()


def cone_cells(path):
    text = open(path).read()
    driver = {}
    cells = {}
    for kind, name, body in INSTANCE.findall(text):
        if kind in KEYWORDS:
            continue
        name = name.lstrip("\\")
        pins = dict(CONNECTION.findall(body))
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = name

    def stops(kind, pins):
        return "CLK" in pins or "clk" in pins or kind.startswith("fakeram")

    starts = [name for name, (kind, pins) in cells.items()
              if "CLK" in pins and any(fnmatch.fnmatchcase(name.split("$")[0], pattern)
                                       for pattern in options.registers)]
    if not starts:
        sys.exit(f"cone_cells: no register of {path} matches")
    seen = set()
    waiting = [cells[name][1].get("D") for name in starts]
    while waiting:
        net = waiting.pop()
        cell = driver.get(net)
        if cell is None or cell in seen:
            continue
        kind, pins = cells[cell]
        if stops(kind, pins):
            continue
        seen.add(cell)
        waiting.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
    return len(starts), len(seen)


for path in options.netlists:
    registers, count = cone_cells(path)
    print(f"{path}: {registers} registers, {count} cells in their fan-in cones")
