#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_scan_inputs.py : netlist copy with two scan inputs swapped
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def flop_at(record, chain, position):
    current = None
    for line in open(record):
        words = line.split()
        if len(words) == 6 and words[0] == "chain":
            current = int(words[1])
        elif current == chain and len(words) == 3 and words[0] == str(position):
            return words[1]
    sys.exit("no flop at position %d of chain %d in %s" % (position, chain, record))


def scan_input_span(text, flop):
    # Names with brackets or dots are escaped in the netlist and end at
    # the next blank.
    match = re.search(r"(?:\\%s|\b%s)\s+\(" % (re.escape(flop), re.escape(flop)), text)
    if not match:
        sys.exit("flop %s is not in the netlist" % flop)
    end = text.index(");", match.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, match.end(), end + 2)
    if not pin:
        sys.exit("flop %s has no SI connection" % flop)
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan chain record of the layout")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--positions", type=int, nargs=2, default=[10, 20])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = [flop_at(args.chains, args.chain, position) for position in args.positions]
    spans = sorted(scan_input_span(text, flop) for flop in flops)
    (start_a, end_a), (start_b, end_b) = spans
    net_a, net_b = text[start_a:end_a], text[start_b:end_b]
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    open(args.out, "w").write(text)
    print("swapped the scan inputs of %s and %s (chain %d, positions %d and %d)"
          % (flops[0], flops[1], args.chain, *args.positions))


if __name__ == "__main__":
    main()
