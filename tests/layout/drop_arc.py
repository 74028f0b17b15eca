#!/usr/bin/env python3
"""Write a copy of a Liberty view with one timing arc of one pin taken out, for the view check to fail on."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="view to copy")
    parser.add_argument("out", help="copy to write")
    parser.add_argument("--pin", required=True, help="pin whose arc goes, such as wbo_i[3]")
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as rising_edge")
    args = parser.parse_args()

    with open(args.liberty) as source:
        lines = source.read().splitlines(keepends=True)

    # The arc is the pin's first timing group of that type; braces are
    # counted from the group's opening line to its close.
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{')
    start = next((number for number, line in enumerate(lines) if pin_line.match(line)), None)
    if start is None:
        raise SystemExit(f"drop_arc: no pin {args.pin} in {args.liberty}")
    depth = 0
    group = None
    for number in range(start, len(lines)):
        line = lines[number]
        if group is None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            group = number
            group_depth = depth
        depth += line.count("{") - line.count("}")
        if group is not None and depth == group_depth:
            kind = re.search(r"timing_type\s*:\s*(\w+)", "".join(lines[group:number + 1]))
            if kind and kind.group(1) == args.type:
                break
            group = None
        if depth == 0:
            raise SystemExit(f"drop_arc: pin {args.pin} has no {args.type} arc")
    else:
        raise SystemExit(f"drop_arc: {args.liberty} ends inside pin {args.pin}")

    with open(args.out, "w") as out:
        out.writelines(lines[:group] + lines[number + 1:])
    print(f"drop_arc: took the {args.type} arc of {args.pin} out (lines {group + 1} to {number + 1}) into {args.out}")


if __name__ == "__main__":
    main()
