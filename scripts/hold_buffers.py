#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py : hold-buffer area of a layout by cause
# ----------------------------------------------------------------------------

import argparse
import glob
import hashlib
import os
import re
import sys

from layout_files import LayoutError, read_def, read_lef

# OpenROAD's hold repair names each buffer that it inserts "hold" with a
# serial number, and logs the count of each round as "Inserted N hold
# buffers". Instance names from the RTL carry their module path, so the
# bare pattern cannot meet them (u_reg_bridge.hold_data is a register).
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_REPORT = re.compile(r"Inserted (\d+) hold buffers")

CAUSES = ["SRAM inputs", "scan chains", "ports", "other"]


def repair_counts(log_dir):
    counts = []
    for path in sorted(glob.glob(os.path.join(log_dir, "*.log"))):
        inserted = sum(int(number) for number in HOLD_REPORT.findall(open(path, errors="replace").read()))
        if inserted:
            counts.append((os.path.basename(path), inserted))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--logs", help="folder of the repair logs")
    parser.add_argument("--limit-pct", type=float, default=10.0)
    parser.add_argument("--table", help="reStructuredText table to write")
    args = parser.parse_args()

    print("read: " + args.def_file)
    try:
        masters, _ = read_lef(args.lef)
        layout = read_def(args.def_file, with_nets=True)
    except (LayoutError, OSError) as error:
        print("FAIL hold buffers: cannot run (%s)" % error)
        return 2

    unknown = sorted({master for master in layout.components.values() if master not in masters})
    if unknown:
        print("FAIL hold buffers: cannot run (no LEF for %s)" % ", ".join(unknown[:5]))
        return 2

    # ==========================================================================
    # Loads of every net
    # ==========================================================================

    driven = {}
    loads = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                loads.setdefault(net, []).append((component, pin))
                continue
            direction = masters[layout.components[component]].pins.get(pin)
            if direction is None:
                print("FAIL hold buffers: cannot run (pin %s of %s is in no LEF)" % (pin, component))
                return 2
            if direction == "OUTPUT":
                driven[component] = net
            else:
                loads.setdefault(net, []).append((component, pin))

    # Nets that an input port drives, directly or through one buffer, and the
    # net into each component
    input_of = {}
    port_nets = set()
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                port_nets.add(net)
            elif masters[layout.components[component]].pins.get(pin) == "INPUT" and pin == "A":
                input_of[component] = net
    for component, net in driven.items():
        if input_of.get(component) in port_nets and layout.components[component].startswith("BUF"):
            port_nets.add(net)

    # A string of hold buffers that starts on a port net guards a port path.
    def from_port(component, seen):
        net = input_of.get(component)
        while net is not None:
            if net in port_nets:
                return True
            driver = drivers.get(net)
            if driver is None or not HOLD_NAME.match(driver) or driver in seen:
                return False
            seen.add(driver)
            net = input_of.get(driver)
        return False

    drivers = {net: component for component, net in driven.items()}

    # A hold buffer that drives another one takes the cause of the loads at
    # the end of its string. An SRAM input wins over a scan input or output,
    # and these over a port path and anything else.
    def cause_of(component, seen):
        causes = set()
        for load, pin in loads.get(driven.get(component), []):
            if load == "PIN":
                causes.add("scan chains" if pin.startswith("scan_out") else "other")
            elif HOLD_NAME.match(load) and load not in seen:
                seen.add(load)
                causes.add(cause_of(load, seen))
            elif masters[layout.components[load]].is_macro:
                causes.add("SRAM inputs")
            elif pin == "SI":
                causes.add("scan chains")
            else:
                causes.add("other")
        if causes <= {"other"} and from_port(component, {component}):
            causes = {"ports"}
        for cause in CAUSES:
            if cause in causes:
                return cause
        return "other"

    # ==========================================================================
    # Census
    # ==========================================================================

    cell_area = 0.0
    count = dict.fromkeys(CAUSES, 0)
    area = dict.fromkeys(CAUSES, 0.0)
    for component, master_name in layout.components.items():
        master = masters[master_name]
        if master.is_macro or master.is_tap or master.is_spacer:
            continue
        cell_area += master.area
        if HOLD_NAME.match(component):
            cause = cause_of(component, {component})
            count[cause] += 1
            area[cause] += master.area

    found = sum(count.values())
    total_area = sum(area.values())
    if cell_area == 0.0:
        print("FAIL hold buffers: cannot run (no standard cells in the layout)")
        return 2

    if args.logs:
        counts = repair_counts(args.logs)
        inserted = sum(number for _, number in counts)
        print("repair logs: " + (", ".join("%s %d" % entry for entry in counts) or "no hold repair reported"))
        if inserted and not found:
            print("FAIL hold buffers: the logs report %d hold buffers and none named hold* is in the layout"
                  % inserted)
            return 2
    else:
        print("note: no repair logs read, so the buffer names are not matched against them")

    # ==========================================================================
    # Table
    # ==========================================================================

    header = "%-14s %8s %10s %8s" % ("Cause", "Buffers", "Area um2", "Share")
    rule = "%s %s %s %s" % ("=" * 14, "=" * 8, "=" * 10, "=" * 8)
    lines = [rule, header, rule]
    for cause in CAUSES:
        lines.append("%-14s %8d %10.1f %7.2f%%" % (cause, count[cause], area[cause], 100.0 * area[cause] / cell_area))
    lines.append("%-14s %8d %10.1f %7.2f%%" % ("total", found, total_area, 100.0 * total_area / cell_area))
    lines.append(rule)
    print("\n".join(lines))
    print("standard-cell area %.1f um2 (fill, decap and taps left out)" % cell_area)

    if args.table:
        with open(args.table, "w") as table:
            # the layout is named by its content, since build folders are restored with new dates
            digest = hashlib.sha256()
            with open(args.def_file, "rb") as layout:
                for block in iter(lambda: layout.read(1 << 20), b""):
                    digest.update(block)
            table.write("..\n   %s\n   %s : hold buffers of the routed block by cause\n   %s\n\n"
                        % ("-" * 76, os.path.basename(args.table), "-" * 76))
            table.write("   Written by scripts/hold_buffers.py from %s, SHA-256 %s.\n\n"
                        % (os.path.basename(args.def_file), digest.hexdigest()[:16]))
            table.write("The table below gives the hold buffers of the routed block by what they\n")
            table.write("guard, as a share of the standard-cell area of %.1f um2.\n\n" % cell_area)
            table.write("\n".join(lines) + "\n")

    share = 100.0 * total_area / cell_area
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print("%s hold buffers: %.1f um2, %.2f%% of cell area (limit %.0f%%); SRAM inputs %.2f%%, scan chains %.2f%%, "
          "ports %.2f%%, other %.2f%%" % (verdict, total_area, share, args.limit_pct,
                            *(100.0 * area[cause] / cell_area for cause in CAUSES)))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
