#!/usr/bin/env python3
"""Count a level's cells by unit in its synthesized netlist, and by kind from synthesis to its final netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
BIT = re.compile(rf"^({IDENTIFIER})\s*(\[\s*\d+\s*\])?$")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxzXZ_]+$|^\d+$")

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TIE = re.compile(r"^TIE")


class NetlistError(Exception):
    pass


# LIBRARY
class Library:
    def __init__(self):
        self.directions = {}
        self.classes = {}

    def read_lef(self, path):
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.directions[macro] = {}
                    self.classes[macro] = ""
                elif macro and words[0] == "CLASS" and pin is None:
                    self.classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def read_block(self, path):
        """A hardened block's pins, from its synthesized module header and declarations."""
        text = Path(path).read_text()
        name = re.search(r"^module\s+(\S+?)\s*\(", text, re.M)
        if not name:
            raise NetlistError(f"{path}: no module")
        pins = {}
        for statement in text[name.end():].split(";"):
            match = DECLARATION.match(statement.strip())
            if match and match.group(1) in ("input", "output", "inout"):
                for port in match.group(5).split(","):
                    pins[port.strip().lstrip("\\")] = match.group(1).upper()
        self.directions[name.group(1)] = pins
        self.classes[name.group(1)] = "BLOCK"

    def output_pins(self, master):
        if master not in self.directions:
            raise NetlistError(f"no pin directions for cell {master}")
        return {pin for pin, direction in self.directions[master].items() if direction == "OUTPUT"}


# NETLIST
class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name, self.master, self.pins = name, master, pins


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits(expression, widths):
    """Net bits of a connection: a net, a bit of a bus, a whole bus or a concatenation."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"cannot read connection {expression[:60]}")
        result = []
        for part in expression[1:-1].split(","):
            result += bits(part, widths)
        return result
    if CONSTANT.match(expression):
        return []
    match = BIT.match(expression)
    if not match:
        raise NetlistError(f"cannot read connection {expression[:60]}")
    name = plain(match.group(1))
    if match.group(2):
        return [f"{name}{match.group(2).replace(' ', '')}"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(Path(path).read_text(), library)

    def read(self, text, library):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^module\s", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: {len(modules)} modules, expected one flat module")
        body = text[text.index(")", text.index("module")) + 1:]
        if "endmodule" not in body:
            raise NetlistError(f"{self.path}: no endmodule")
        body = body[:body.rindex("endmodule")]
        widths = {}
        statements = [statement.strip() for statement in body.split(";")]
        for statement in statements:
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                for name in declaration.group(5).split(","):
                    name = plain(name.strip())
                    if declaration.group(2):
                        widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        self.ports[name] = declaration.group(1)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                targets, sources = bits(assign.group(1), widths), bits(assign.group(2), widths)
                if len(sources) == len(targets):
                    for target, source in zip(targets, sources):
                        self.loads[source].append(("port", target))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{self.path}: cannot parse: {statement[:100]}")
            master, name = instance.group(1), plain(instance.group(2))
            outputs = library.output_pins(master)
            pins = {}
            for pin, expression in CONNECTION.findall(instance.group(3)):
                pin = plain(pin)
                nets = bits(expression, widths)
                pins[pin] = nets
                for net in nets:
                    if pin in outputs:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
            if name in self.instances:
                raise NetlistError(f"{self.path}: instance {name} twice")
            self.instances[name] = Instance(name, master, pins)
        if not self.instances:
            raise NetlistError(f"{self.path}: no instances")
        for port, direction in self.ports.items():
            if direction == "input":
                for net in ([f"{port}[{index}]" for index in range(min(widths[port]), max(widths[port]) + 1)]
                            if port in widths else [port]):
                    self.drivers.setdefault(net, ("port", net))
            elif direction == "output":
                for net in ([f"{port}[{index}]" for index in range(min(widths[port]), max(widths[port]) + 1)]
                            if port in widths else [port]):
                    self.loads[net].append(("port", net))

    def output_nets(self, instance, library):
        outputs = library.output_pins(instance.master)
        return [net for pin, nets in instance.pins.items() if pin in outputs for net in nets]

    def input_nets(self, instance, library):
        outputs = library.output_pins(instance.master)
        return [net for pin, nets in instance.pins.items() if pin not in outputs for net in nets]

    def reach(self, start_nets, library, through, pin_filter=None):
        """Instances reached from the nets through cells that pass a signal on (buffers, inverters, gates)."""
        seen = set()
        queue = list(start_nets)
        while queue:
            net = queue.pop()
            for name, pin in self.loads.get(net, []):
                if name == "port" or name in seen:
                    continue
                instance = self.instances[name]
                if not through(instance.master) or (pin_filter and not pin_filter(instance.master, pin)):
                    continue
                seen.add(name)
                queue += self.output_nets(instance, library)
        return seen


def def_components(path):
    names = set()
    declared = None
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif inside and words[0] == "END":
                break
            elif inside and words[0] == "-":
                names.add(words[1].replace("\\", ""))
    if declared is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if declared != len(names):
        raise NetlistError(f"{path}: COMPONENTS declares {declared} instances, {len(names)} were read")
    return names


# KINDS
def physical_kind(master, library):
    kind = library.classes.get(master, "")
    if "WELLTAP" in kind or master.startswith("TAPCELL"):
        return "taps"
    if "SPACER" in kind or master.startswith(("FILLER", "DECAP")):
        return "fillers"
    if kind.startswith("BLOCK"):
        return "macros"
    return None


def logic_kind(master):
    if SEQUENTIAL.match(master):
        return "flops"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if BUFFER.match(master):
        return "buffers"
    if INVERTER.match(master):
        return "inverters"
    if TIE.match(master):
        return "tie cells"
    return "logic"


def passes_signal(master):
    return bool(BUFFER.match(master) or INVERTER.match(master) or CLOCK_GATE.match(master))


def clock_pin(master, pin):
    return not CLOCK_GATE.match(master) or pin == "CLK"


def buffer_or_inverter(master):
    return bool(BUFFER.match(master) or INVERTER.match(master))


# UNITS
def unit_of(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        return "level's own ports and glue"
    if len(parts) > 2 and re.match(r"g_lane\[\d+\]$", parts[1]):
        depth += 1
    return ".".join(parts[:min(depth, len(parts) - 1)])


def units(netlist, library, numbered, depth):
    """Every cell goes to the unit of its name or, if synthesis named it by number, to the unit
    that most of its loads belong to, taken back from the registers through the logic."""
    owner = {}
    for name, instance in netlist.instances.items():
        if numbered.match(name):
            continue
        owner[name] = unit_of(name, depth)
    pending = {name for name in netlist.instances if name not in owner}
    load_cells = {}
    waiting = Counter()
    users = defaultdict(list)
    for name in pending:
        cells = []
        for net in netlist.output_nets(netlist.instances[name], library):
            for load, _ in netlist.loads.get(net, []):
                cells.append(load)
        load_cells[name] = cells
        for load in cells:
            if load in pending:
                waiting[name] += 1
                users[load].append(name)
    ready = [name for name in pending if waiting[name] == 0]
    while ready:
        name = ready.pop()
        votes = Counter(owner.get(load, "level's own ports and glue") if load != "port"
                        else "level's own ports and glue" for load in load_cells[name])
        owner[name] = max(sorted(votes), key=lambda unit: votes[unit]) if votes else "unloaded"
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    loops = [name for name in pending if name not in owner]
    if loops:
        raise NetlistError(f"{netlist.path}: {len(loops)} cells in combinational loops, e.g. {loops[0]}")
    return owner


# GROWTH
def growth(synth, final, library, clocks, scan_enable):
    rows = Counter()
    synth_rows = Counter()
    for instance in synth.instances.values():
        kind = physical_kind(instance.master, library) or logic_kind(instance.master)
        synth_rows[kind] += 1

    clock_cells = final.reach([clock for clock in clocks], library, passes_signal, clock_pin)
    scan_cells = final.reach([scan_enable], library, buffer_or_inverter)
    added = {}
    for name, instance in final.instances.items():
        physical = physical_kind(instance.master, library)
        kind = physical or logic_kind(instance.master)
        if physical or name in synth.instances or kind not in ("buffers", "inverters"):
            if kind in ("buffers", "inverters") and name in clock_cells:
                kind = "clock tree " + kind
            rows[kind] += 1
            if name not in synth.instances and not physical:
                added[name] = kind
            continue
        if name in clock_cells:
            kind = "clock tree " + kind
        elif name in scan_cells:
            kind = "scan enable " + kind
        elif name.startswith("hold"):
            kind = "hold " + kind
        elif re.search(r"_port\d*$", name):
            kind = "port " + kind
        else:
            kind = "repair " + kind
        rows[kind] += 1
        added[name] = kind
    removed = Counter(logic_kind(instance.master) for name, instance in synth.instances.items()
                      if name not in final.instances)
    return synth_rows, rows, added, removed


def hold_paths(final, library, added, first):
    """Where each chain of hold buffers ends, by the pin that its last buffer drives."""
    ends = Counter()
    lengths = Counter()
    holds = {name for name, kind in added.items() if kind.startswith("hold")}
    starts = []
    for name in holds:
        driver = final.drivers.get(final.input_nets(final.instances[name], library)[0], ("", ""))[0]
        if driver not in holds:
            starts.append(name)
    for start in starts:
        chain = [start]
        frontier = [start]
        end_pins = []
        while frontier:
            name = frontier.pop()
            for net in final.output_nets(final.instances[name], library):
                for load, pin in final.loads.get(net, []):
                    if load in holds:
                        chain.append(load)
                        frontier.append(load)
                    else:
                        end_pins.append((load, pin))
        lengths[len(chain)] += 1
        stage = f" ({first[start]})" if first else ""
        for load, pin in end_pins:
            ends[end_kind(final, load, pin, library) + stage] += len(chain) / len(end_pins)
    return ends, lengths, len(starts)


def end_kind(netlist, load, pin, library):
    if load == "port":
        return "output port"
    master = netlist.instances[load].master
    if physical_kind(master, library) == "macros":
        return "macro input"
    if SEQUENTIAL.match(master):
        return {"SI": "scan input of a flop", "SE": "scan enable of a flop"}.get(pin, "data input of a flop")
    if CLOCK_GATE.match(master):
        return "clock gate enable"
    return "logic"


def scan_links(final, library):
    """Each scan input traced back through buffers and inverters to the flop before it, with the
    hold buffers on the way, split by whether the two flops hang on the same clock net."""
    links = Counter()
    holds = Counter()
    for instance in final.instances.values():
        if not SEQUENTIAL.match(instance.master) or "SI" not in instance.pins or "CLK" not in instance.pins:
            continue
        net = instance.pins["SI"][0] if instance.pins["SI"] else None
        driver = final.drivers.get(net, ("port", ""))[0]
        on_path = 0
        while driver in final.instances and buffer_or_inverter(final.instances[driver].master):
            on_path += driver.startswith("hold")
            driver = final.drivers.get(final.input_nets(final.instances[driver], library)[0], ("port", ""))[0]
        if driver not in final.instances or not SEQUENTIAL.match(final.instances[driver].master):
            kind = "from a port or other cell"
        elif final.instances[driver].pins["CLK"] == instance.pins["CLK"]:
            kind = "on one clock net"
        else:
            kind = "across two clock nets"
        links[kind] += 1
        holds[kind] += on_path
    return links, holds


def inverter_pairs(netlist, library):
    """Inverters whose output drives exactly one load, which is another inverter."""
    pairs = 0
    for instance in netlist.instances.values():
        if not INVERTER.match(instance.master):
            continue
        outputs = netlist.output_nets(instance, library)
        if len(outputs) != 1:
            continue
        loads = netlist.loads.get(outputs[0], [])
        if len(loads) == 1 and loads[0][0] != "port" and INVERTER.match(netlist.instances[loads[0][0]].master):
            pairs += 1
    return pairs


def pair_loads(netlist, library):
    counts = Counter()
    for instance in netlist.instances.values():
        if not INVERTER.match(instance.master):
            continue
        outputs = netlist.output_nets(instance, library)
        if len(outputs) != 1:
            continue
        loads = netlist.loads.get(outputs[0], [])
        if len(loads) == 1 and loads[0][0] != "port" and INVERTER.match(netlist.instances[loads[0][0]].master):
            second = netlist.output_nets(netlist.instances[loads[0][0]], library)
            fanout = len(netlist.loads.get(second[0], [])) if second else 0
            counts["1" if fanout == 1 else "2 to 4" if fanout <= 4 else "5 or more"] += 1
    return counts


# REPORTS
GROWTH_ROWS = [
    "flops", "clock gates", "logic", "tie cells", "buffers", "inverters",
    "scan enable buffers", "scan enable inverters", "clock tree buffers", "clock tree inverters",
    "hold buffers", "hold inverters", "port buffers", "port inverters", "repair buffers", "repair inverters",
]


def report_units(args, library):
    netlist = Netlist(args.synth, library)
    owner = units(netlist, library, re.compile(args.numbered), args.depth)
    counts = defaultdict(Counter)
    for name, unit in owner.items():
        instance = netlist.instances[name]
        kind = physical_kind(instance.master, library) or logic_kind(instance.master)
        counts[unit][kind] += 1
    total = Counter()
    print(f"units of {args.level}, synthesized netlist {args.synth}")
    print(f"{'unit':40s} {'cells':>8s} {'flops':>7s} {'gates':>6s} {'macros':>6s}")
    for unit in sorted(counts, key=lambda unit: -sum(counts[unit].values())):
        cells = sum(value for kind, value in counts[unit].items() if kind != "macros")
        total.update(counts[unit])
        print(f"{unit:40s} {cells:8d} {counts[unit]['flops']:7d} {counts[unit]['clock gates']:6d} "
              f"{counts[unit]['macros']:6d}")
    cells = sum(value for kind, value in total.items() if kind != "macros")
    print(f"{'all':40s} {cells:8d} {total['flops']:7d} {total['clock gates']:6d} {total['macros']:6d}")
    if cells + total["macros"] != len(netlist.instances):
        raise NetlistError(f"{len(netlist.instances)} instances read, {cells + total['macros']} counted")


def report_growth(args, library):
    synth = Netlist(args.synth, library)
    final = Netlist(args.final, library)
    synth_rows, final_rows, added, removed = growth(synth, final, library, args.clock, args.scan_enable)
    unknown = set(final_rows) - set(GROWTH_ROWS) - {"taps", "fillers", "macros"}
    if unknown:
        raise NetlistError(f"no row for {sorted(unknown)}")

    print(f"growth of {args.level}, {args.synth} to {args.final}")
    print(f"{'kind':24s} {'synthesized':>11s} {'final':>8s} {'change':>8s}")
    for row in GROWTH_ROWS:
        before, after = synth_rows[row], final_rows[row]
        if before or after:
            print(f"{row:24s} {before:11d} {after:8d} {after - before:+8d}")
    before = sum(synth_rows[row] for row in GROWTH_ROWS)
    after = sum(final_rows[row] for row in GROWTH_ROWS)
    print(f"{'standard cells':24s} {before:11d} {after:8d} {after - before:+8d}")
    for row in ("macros", "taps", "fillers"):
        print(f"{row:24s} {synth_rows[row]:11d} {final_rows[row]:8d} {final_rows[row] - synth_rows[row]:+8d}")
    total = sum(final_rows.values())
    if total != len(final.instances):
        raise NetlistError(f"{len(final.instances)} instances read, {total} counted")
    print(f"placed cells (standard cells, taps and fill aside) {after}")
    print(f"synthesized cells removed in layout: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(removed.items())))
    scan_flops = sum(1 for instance in final.instances.values() if instance.master.startswith("SDF"))
    print(f"scan flops {scan_flops} of {final_rows['flops']} flops")

    if args.stage:
        first = {}
        stages = []
        for item in args.stage:
            stage, _, path = item.partition("=")
            stages.append(stage)
            for name in def_components(path):
                first.setdefault(name, stage)
        missing = [name for name in added if name not in first]
        if missing:
            raise NetlistError(f"{len(missing)} added cells in no stage, e.g. {missing[0]}")
        table = Counter((added[name], first[name]) for name in added)
        kinds = [row for row in GROWTH_ROWS if any(table[row, stage] for stage in stages)]
        print("cells added in layout, by the stage that first holds them:")
        print(f"{'kind':24s} " + " ".join(f"{stage:>15s}" for stage in stages))
        for kind in kinds:
            print(f"{kind:24s} " + " ".join(f"{table[kind, stage]:15d}" for stage in stages))

    ends, lengths, chains = hold_paths(final, library, added, first if args.stage else None)
    print(f"hold buffers by the pin that their chain drives ({chains} chains):")
    for kind, count in sorted(ends.items()):
        print(f"  {kind:44s} {count:8.0f}")
    print("  chain length " + ", ".join(f"{length}: {count}" for length, count in sorted(lengths.items())))
    links, holds = scan_links(final, library)
    print("scan links, flop to flop, and the hold buffers on them:")
    for kind in sorted(links):
        print(f"  {kind:28s} {links[kind]:8d} links {holds[kind]:8d} hold buffers")
    print(f"inverter pairs (an inverter whose one load is an inverter): synthesized {inverter_pairs(synth, library)}, "
          f"final {inverter_pairs(final, library)}")
    print("  in the final netlist, by the loads of the second inverter: "
          + ", ".join(f"{loads}: {count}" for loads, count in sorted(pair_loads(final, library).items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", help="final netlist; without it the synthesized cells are counted by unit")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells and macros, for pin directions")
    parser.add_argument("--block", action="append", default=[], help="synthesized netlist of a hardened block")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--stage", action="append", default=[], metavar="STAGE=DEF",
                        help="a stage's DEF, in flow order, to date each added cell")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that make a unit")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--numbered", default=r"^(_\d+_|clockgate\$_\d+)$",
                        help="names that synthesis gives by number")
    args = parser.parse_args()

    library = Library()
    try:
        for path in args.lef:
            library.read_lef(path)
        for path in args.block:
            library.read_block(path)
        if args.final:
            if not args.clock:
                parser.error("--clock is needed with --final")
            report_growth(args, library)
        else:
            report_units(args, library)
    except (OSError, NetlistError) as error:
        print(f"FAIL {args.level}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
