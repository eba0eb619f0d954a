#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py : cells and flops of each unit in a netlist
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import Counter

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(", re.M)
END = re.compile(r"^\s*endmodule\b", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
GENERATE_INDEX = re.compile(r"^g_\w+\[\d+\]\.")

COLUMNS = ("cells", "flops", "inverters", "macros")


def read_modules(path):
    text = open(path).read()
    modules = {}
    for start in MODULE.finditer(text):
        end = END.search(text, start.end())
        if end is None:
            sys.exit(f"unit_cells: module {start.group(1)} in {path} has no endmodule")
        body = text[start.end():end.start()]
        modules[start.group(1)] = [(kind, name.lstrip("\\"))
                                   for kind, name in INSTANCE.findall(body)
                                   if kind not in KEYWORDS]
    return modules


def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def leaf_counts(cell, args):
    counts = Counter()
    if matches(cell, args.macros):
        counts["macros"] += 1
        return counts
    counts["cells"] += 1
    if matches(cell, args.flops):
        counts["flops"] += 1
    if matches(cell, args.inverters):
        counts["inverters"] += 1
    return counts


def module_counts(name, modules, args, known):
    if name in known:
        return known[name]
    counts = Counter()
    for kind, _ in modules[name]:
        if kind in modules:
            counts.update(module_counts(kind, modules, args, known))
        else:
            counts.update(leaf_counts(kind, args))
    known[name] = counts
    return counts


def unit_rows(top, modules, args):
    rows = {}
    instances = Counter()
    known = {}
    for kind, name in modules[top]:
        if kind in modules:
            unit = GENERATE_INDEX.sub("", name)
            counts = module_counts(kind, modules, args, known)
        else:
            unit = "top level"
            counts = leaf_counts(kind, args)
        rows.setdefault(unit, Counter()).update(counts)
        if kind in modules:
            instances[unit] += 1
    return rows, instances


def main():
    parser = argparse.ArgumentParser(description="Count cells, flops, inverters and macros by unit.")
    parser.add_argument("netlist", help="structural Verilog, flat or with kept modules")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flops", nargs="+", default=["DFF*", "SDF*"])
    parser.add_argument("--inverters", nargs="+", default=["INV*", "CKINV*"])
    parser.add_argument("--macros", nargs="+", default=["fakeram*"])
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_cells: no module {args.top} in {args.netlist}")

    rows, instances = unit_rows(args.top, modules, args)
    total = Counter()
    for counts in rows.values():
        total.update(counts)

    print(f"{'Unit':<24}{'Copies':>8}" + "".join(f"{column.capitalize():>11}" for column in COLUMNS))
    for unit in sorted(rows, key=lambda unit: (unit == "top level", unit)):
        copies = instances[unit] if instances[unit] else "-"
        print(f"{unit:<24}{copies:>8}" + "".join(f"{rows[unit][column]:>11,}" for column in COLUMNS))
    print(f"{'total':<24}{'':>8}" + "".join(f"{total[column]:>11,}" for column in COLUMNS))


if __name__ == "__main__":
    main()
