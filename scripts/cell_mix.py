#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_mix.py : SLVT share and core utilisation of a layout
# ----------------------------------------------------------------------------

import argparse
import sys

from layout_files import LayoutError, core_box, read_def, read_lef

SLVT_SUFFIX = "_SL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-max-pct", type=float, default=25.0)
    parser.add_argument("--plan-utilisation-pct", type=float, default=48.0)
    args = parser.parse_args()

    print("read: " + args.def_file)
    try:
        masters, sites = read_lef(args.lef)
        layout = read_def(args.def_file)
        core = core_box(layout, sites)
    except (LayoutError, OSError) as error:
        print("FAIL cell mix: cannot run (%s)" % error)
        return 2

    # Census by kind
    unknown = sorted({master for master in layout.components.values() if master not in masters})
    if unknown:
        print("FAIL cell mix: cannot run (no LEF for %s)" % ", ".join(unknown[:5]))
        return 2

    cells = slvt = taps = spacers = slvt_spacers = macros = 0
    cell_area = tap_area = macro_area = 0.0
    for master_name in layout.components.values():
        master = masters[master_name]
        if master.is_macro:
            macros += 1
            macro_area += master.area
        elif master.is_tap:
            taps += 1
            tap_area += master.area
        elif master.is_spacer:
            spacers += 1
            slvt_spacers += master_name.endswith(SLVT_SUFFIX)
        else:
            cells += 1
            cell_area += master.area
            slvt += master_name.endswith(SLVT_SUFFIX)
    if cells == 0:
        print("FAIL cell mix: cannot run (no standard cells in the layout)")
        return 2

    # Share and utilisation
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used_area = cell_area + tap_area + macro_area
    slvt_pct = 100.0 * slvt / cells
    utilisation_pct = 100.0 * used_area / core_area

    print("%-26s %10s %12s" % ("", "count", "area um2"))
    print("%-26s %10d %12.1f" % ("standard cells", cells, cell_area))
    print("%-26s %10d %12s" % ("of which SLVT", slvt, ""))
    print("%-26s %10d %12.1f" % ("taps", taps, tap_area))
    print("%-26s %10d %12.1f" % ("macros", macros, macro_area))
    print("%-26s %10d %12s" % ("fill and decap, left out", spacers, ""))
    print("%-26s %10s %12.1f" % ("core (row extent)", "", core_area))
    print("note: %d SLVT fill and decap cells are not counted as cells" % slvt_spacers)
    print("utilisation %.1f%% of the core (cells, taps and macros), against a starting plan of %.0f%%"
          % (utilisation_pct, args.plan_utilisation_pct))

    verdict = "PASS" if slvt_pct <= args.slvt_max_pct else "FAIL"
    print("%s SLVT share: %.2f%% of %d cells (limit %.0f%%), utilisation %.1f%% (plan %.0f%%)"
          % (verdict, slvt_pct, cells, args.slvt_max_pct, utilisation_pct, args.plan_utilisation_pct))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
