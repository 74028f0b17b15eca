#!/usr/bin/env python3
"""Compare the port times of a level's views, timed as a black box, with those of its routed database."""

import argparse
import re
import sys

# An arrival without a clock comes from a port timed only by set_max_delay.
TIMES = re.compile(r"^(?:\((\S+) ([\^v])\) )?r (\S+):(\S+) f (\S+):(\S+)$")
FIELDS = ("rise early", "rise late", "fall early", "fall late")


class ReportError(Exception):
    pass


def number(text, where):
    if text == "---":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is no time")


def read_report(path):
    """Ports of a report: name to direction and, for arrival and required, the times by clock edge."""
    ports = {}
    port = None
    section = None
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("top "):
        raise ReportError(f"{path}: no 'top' line")
    for count, line in enumerate(lines[1:], start=2):
        where = f"{path}:{count}"
        if line.startswith("port "):
            words = line.split()
            if port is not None or len(words) != 3:
                raise ReportError(f"{where}: port line out of place: {line}")
            port = {"direction": words[2], "arrival": None, "required": None}
            ports[words[1]] = port
            name = words[1]
            section = None
        elif line in ("arrival", "required"):
            if port is None or port[line] is not None:
                raise ReportError(f"{where}: '{line}' out of place")
            section = line
            port[section] = {}
        elif line == "end":
            if port is None or port["arrival"] is None or port["required"] is None:
                raise ReportError(f"{where}: port {name} lacks a section")
            port = None
            section = None
        elif line.strip() == "":
            continue
        else:
            match = TIMES.match(line)
            if not match or section is None:
                raise ReportError(f"{where}: cannot parse: {line}")
            clock, edge = match.group(1) or "unclocked", match.group(2) or "-"
            port[section][(clock, edge)] = [number(text, where) for text in match.groups()[2:]]
    if port is not None:
        raise ReportError(f"{path}: the last port has no 'end'")
    if not ports:
        raise ReportError(f"{path}: no ports")
    return ports


def lef_supply_layers(path, top):
    """Layers of each supply pin of the macro."""
    layers = {}
    pin = None
    supply = False
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", top]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "PIN":
                pin, supply = words[1], False
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                supply = True
                layers[pin] = set()
            elif words[0] == "LAYER" and pin and supply:
                layers[pin].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == top:
                break
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="report of the routed top without common-path credit")
    parser.add_argument("--routed-credit", required=True, help="report of the routed top as sign-off times it")
    parser.add_argument("--view", required=True, help="report of the black box")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--supplies", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--unbounded", nargs="*", default=[],
                        help="ports bound by set_max_delay -ignore_clock_latency, whose required time is shown, not judged")
    parser.add_argument("--name", required=True, help="what is checked, for the verdict")
    args = parser.parse_args()

    misses = []

    def result(ok, text):
        print(f"{'pass ' if ok else 'FAIL '} {text}")
        if not ok:
            misses.append(text)

    try:
        routed = read_report(args.routed)
        credit = read_report(args.routed_credit)
        view = read_report(args.view)
    except (OSError, ReportError) as error:
        print(f"FAIL  {error}")
        print(f"FAIL {args.name}: a report cannot be read")
        return 1

    # LIBERTY AND LEF
    with open(args.liberty) as liberty:
        text = liberty.read()
    for supply in args.supplies:
        result(re.search(rf'pg_pin\s*\(\s*"?{supply}"?\s*\)', text) is not None, f"Liberty has the supply pin {supply}")
    for clock in args.clocks:
        result(re.search(rf'related_pin\s*:\s*"?{clock}"?\s*;', text) is not None, f"Liberty has arcs from {clock}")
    layers = lef_supply_layers(args.lef, args.top)
    for supply in args.supplies:
        found = sorted(layers.get(supply, ()))
        result(args.supply_layer in found, f"LEF pin {supply} on {args.supply_layer} (layers {' '.join(found) or 'none'})")

    # PORTS
    missing = sorted(set(routed) - set(view))
    extra = sorted(set(view) - set(routed))
    result(not missing, f"every port of the routed top is in the view ({len(missing)} missing{': ' + ' '.join(missing[:8]) if missing else ''})")
    result(not extra, f"the view has no port that the routed top lacks ({len(extra)}{': ' + ' '.join(extra[:8]) if extra else ''})")

    worst = (0.0, "")
    compared = 0
    unmatched = []
    for name in sorted(set(routed) & set(view)):
        # A clock port's required time comes from its own tree's checks,
        # which the view does not carry, and no budget counts from it.
        for section in ("arrival",) if name in args.clocks else ("arrival", "required"):
            expected = routed[name][section]
            found = view[name][section]
            for key in sorted(set(expected) | set(found)):
                want = expected.get(key, [None] * 4)
                have = found.get(key, [None] * 4)
                for field, a, b in zip(FIELDS, want, have):
                    if a is None and b is None:
                        continue
                    label = f"{name} {section} ({key[0]} {key[1]}) {field}"
                    if a is None or b is None:
                        unmatched.append(f"{label}: routed {a}, view {b}")
                        continue
                    difference = b - a
                    # The view's arc holds the clock latency that such a bound ignores.
                    if name in args.unbounded and section == "required":
                        print(f"note  {label}: view {b:.3f}, routed {a:.3f} ps ({difference:+.3f}), bound without clock latency")
                        continue
                    compared += 1
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, label)
                    if abs(difference) > args.tolerance:
                        result(False, f"{label}: view {b:.3f}, routed {a:.3f} ps ({difference:+.3f})")
    for text in unmatched[:20]:
        result(False, f"timed on one side only: {text}")
    if len(unmatched) > 20:
        result(False, f"and {len(unmatched) - 20} more times on one side only")
    result(compared > 0, f"{compared} port times compared")
    print(f"data  worst difference {worst[0]:+.3f} ps at {worst[1] or 'none'}, tolerance {args.tolerance} ps")

    # COMMON-PATH CREDIT
    # The view cannot carry the credit for clock paths that an output's
    # register shares with the reference pin, so it reads that much earlier.
    largest = (0.0, "")
    for name in routed:
        if name not in credit or name in args.clocks:
            continue
        for key, times in routed[name]["required"].items():
            for field, plain, full in zip(FIELDS, times, credit[name]["required"].get(key, [None] * 4)):
                if plain is not None and full is not None and abs(full - plain) > largest[0]:
                    largest = (abs(full - plain), f"{name} ({key[0]} {key[1]}) {field}")
    print(f"note  common-path credit that the view leaves out: up to {largest[0]:.3f} ps at {largest[1] or 'none'}")

    print(f"{'FAIL' if misses else 'PASS'} {args.name} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
