#!/usr/bin/env python3
# usage: scripts/check_scan_faults.py swap|break NETLIST CHAINS OUT
import re
import sys


def scan_input(text, name):
    instance = re.escape(name.replace("\\", ""))
    pattern = re.compile(r"\s\\?" + instance + r"\s+\((.*?)\);", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"instance {name} not found")
    connection = re.search(r"\.SI\(([^()]*)\)", found.group(1))
    if not connection:
        sys.exit(f"instance {name} has no SI connection")
    return found.start(1) + connection.start(1), found.start(1) + connection.end(1)


def main():
    kind, netlist, chains, out = sys.argv[1:5]
    text = open(netlist).read()

    # the faults go into chain 3, from the first and last flop of the traced chain
    rows = {int(fields[0]): fields for fields in (line.split() for line in open(chains)) if fields}
    first, last = rows[3][3], rows[3][4]
    first_span = scan_input(text, first)
    last_span = scan_input(text, last)

    # swap: the first flop takes the last one's scan input and the other way round, so the
    # chain runs scan_in, last flop, scan_out and the rest closes on itself
    if kind == "swap":
        spans = sorted([first_span, last_span])
        pieces = [text[spans[0][0]:spans[0][1]], text[spans[1][0]:spans[1][1]]]
        text = (text[:spans[0][0]] + pieces[1] + text[spans[0][1]:spans[1][0]] + pieces[0]
                + text[spans[1][1]:])
    elif kind == "break":
        start, end = last_span
        text = text[:start] + text[end:]
    else:
        sys.exit(f"unknown fault {kind}")

    with open(out, "w") as handle:
        handle.write(text)
    print(f"{kind}: chain 3, {first} and {last}, written to {out}")


if __name__ == "__main__":
    main()
