#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unchanged_cones.py : fan-in cones an ECO left as they were
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

parser = argparse.ArgumentParser()
parser.add_argument("--changed", action="append", default=[], help="pattern of a register that the ECO changed")
parser.add_argument("frozen")
parser.add_argument("eco")
options = parser.parse_args()


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL unchanged cones: cannot read {path}: {error}")
    cells = {}
    driver = {}
    for kind, name, body in INSTANCE.findall(text):
        if kind in KEYWORDS:
            continue
        pins = dict(CONNECTION.findall(body))
        cells[name.lstrip("\\")] = (kind, pins)
        for pin, net in pins.items():
            if net and (pin in OUTPUTS or pin.startswith("rd_out")):
                driver[net] = name.lstrip("\\")
    outputs = []
    for high, low, names in OUTPUT_PORT.findall(text):
        for port in names.split(","):
            port = port.strip()
            if high:
                outputs += [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
            else:
                outputs.append(port)
    return cells, driver, outputs


def is_sink(kind, pins):
    return "CLK" in pins or "clk" in pins


def is_output(pin):
    return pin in OUTPUTS or pin.startswith("rd_out")


# Buffers and delay cells, which repairs add, pass their input on unchanged.
def is_buffer(kind):
    return kind.startswith(("BUF", "HB"))


def source(cells, driver, net):
    while net in driver and is_buffer(cells[driver[net]][0]):
        net = cells[driver[net]][1].get("A", "")
    return net


# Each cell of the cone with its inputs traced back through buffers. A
# register or SRAM ends the cone and is taken with its outputs alone.
def cone(cells, driver, outputs, roots):
    seen = {}
    nets = list(outputs)
    for name, pin in roots:
        if name not in cells:
            sys.exit(f"FAIL unchanged cones: {name} is missing")
        nets.append(cells[name][1].get(pin, ""))
    waiting = [source(cells, driver, net) for net in nets if net]
    while waiting:
        net = waiting.pop()
        name = driver.get(net)
        if name is None or name in seen:
            continue
        kind, pins = cells[name]
        if is_sink(kind, pins) or kind.startswith("fakeram"):
            seen[name] = (kind, tuple(sorted((pin, net) for pin, net in pins.items() if is_output(pin))))
            continue
        inputs = {pin: source(cells, driver, net) for pin, net in pins.items() if not is_output(pin)}
        seen[name] = (kind, tuple(sorted(inputs.items())),
                      tuple(sorted((pin, net) for pin, net in pins.items() if is_output(pin))))
        waiting.extend(inputs.values())
    return seen


def changed(name):
    return any(fnmatch.fnmatchcase(name.split("$")[0], pattern) for pattern in options.changed)


frozen_cells, frozen_driver, frozen_outputs = read(options.frozen)
eco_cells, eco_driver, eco_outputs = read(options.eco)

# Roots: every input pin of each unchanged register, clock gate and SRAM
# of the frozen netlist, taken in each netlist, and every output port
roots = []
registers = 0
for name, (kind, pins) in frozen_cells.items():
    if (is_sink(kind, pins) or kind.startswith("fakeram")) and not changed(name):
        registers += 1
        roots += [(name, pin) for pin in pins if not is_output(pin)]

frozen_cone = cone(frozen_cells, frozen_driver, frozen_outputs, roots)
eco_cone = cone(eco_cells, eco_driver, frozen_outputs, roots)
differ = sorted(name for name in set(frozen_cone) | set(eco_cone) if frozen_cone.get(name) != eco_cone.get(name))
if differ:
    print(f"FAIL unchanged cones: {len(differ)} of {len(frozen_cone)} cells differ in the cones of {registers} "
          f"unchanged registers and macros, first {', '.join(differ[:5])}")
    sys.exit(1)
print(f"PASS unchanged cones: {len(frozen_cone)} cells in the cones of {registers} unchanged registers and macros "
      f"and {len(frozen_outputs)} outputs are the same")
