#!/usr/bin/env python3
import argparse
import itertools
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

import scene  # noqa: E402
from lacework import CHANNELS, OFFSET, SLICE, TAPS, Lacework  # noqa: E402

CASES = REPO / "tests" / "cases"
PACKAGE = REPO / "rtl" / "common" / "lacework_pkg.sv"

# TOP REGISTERS
ID = 0x0000
CHAN_EN = 0x0004
STATUS = 0x0008
CAP_CTRL = 0x0010
CAP_ECC = 0x0014
CAP_INJECT = 0x0018
IRQ_PENDING = 0x0040
IRQ_MASK = 0x0044
CAP_RX = 0x4000
CAP_TX = 0x6000
ID_VALUE = 0x4C57_0100
CAPTURE_WORDS = 2048

# CHANNEL REGISTERS, word addresses
CTRL = 0x400
DROPS = 0x401
TAP_ECC = 0x402
TAP_INJECT = 0x403
CTRL_RESET = 0x110

# BENCH CODES
OUT_FREE, OUT_EXACT, OUT_NONE, OUT_MAYBE, OUT_DROP = 0, 1, 2, 3, 4
OKAY, ERROR, CUT = 0, 1, 3
FULL = 0xFFFF_FFFF

FAST = (22, 23, 22, 23)          # 90 core cycles every four strobes
DRAIN = 48                       # fabric cycles for the last period and the converters to finish
CLEAR_CYCLES = 256
ENABLE_SPREAD = 230              # core cycles from a strobe to the latest clear start of a CHAN_EN write after it
SETTLE = 100                     # fabric cycles after an idle enable, longer than its clear
ECHO_DELAY = 41                  # strobes, for a round trip of a whole number of samples
FABRIC_NS = 2.5
FABRIC_PS = 1250                 # half periods of the fabric clock
FAST_FABRIC_PS = 600
# CTRL writes in fabric_reset: mu, fabric cycles from the wait to the write,
# and cycles added to the gap ahead of the period's strobe
CTRL_TIMING = ((1, 6, -1), (11, 7, 1))
CORE_NS = 0.6896


def read_lanes():
    text = PACKAGE.read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"{PACKAGE}: LANES not found")
    return int(match.group(1))


LANES = read_lanes()
LAST = LANES - 1                 # the outermost lane


def channel_addr(k, word):
    return 0x8000 + 0x2000 * k + 4 * word


def tap_addr(k, lane, tap, high=False):
    return channel_addr(k, 128 * lane + 2 * tap + int(high))


def tap_lo(word):
    return ((word["active"] << 31) | (word["select"] << 30) | (word["delay"] << 22)
            | (word["coef_i"] & 0x3F_FFFF))


def tap_hi(word):
    return word["coef_q"] & 0x3F_FFFF


def tap(active, select, delay, coef_i=0, coef_q=0):
    return {"active": active, "select": select, "delay": delay, "coef_i": coef_i, "coef_q": coef_q}


def sample_word(trace_row):
    return ((int(trace_row[1]) & 0xFFFF) << 16) | (int(trace_row[2]) & 0xFFFF)


class Case:
    """One run: the strobe list, the bus program and the model that predicts them.

    A build function is run once per branch. Branches differ only in where an
    access whose timing the bench cannot know takes effect; all of them see
    the nominal branch's input stream.
    """

    def __init__(self, name, choices=None, wideband=None):
        self.name = name
        self.choices = choices
        self.recorded = wideband
        self.points = []
        self.fabric = []
        self.strobes = []
        self.gate = None
        self.release = None
        self.ops = 0
        self.marks = 0
        self.model = Lacework(lanes=LANES)
        self.base = 0                # global index of the model's strobe 0
        self.actions = defaultdict(list)
        self.echo = None
        self.source = None
        self.alternatives = defaultdict(list)
        self.constraints = []
        self.starts = []
        self.figures = []
        self.printed = []
        self.delays = 0
        self.slow_ops = 0

    # STROBES

    def traffic(self, source, gaps=FAST, mode=OUT_EXACT):
        for value in source:
            g = len(self.strobes)
            for action in self.actions.pop(g, []):
                action(self.model)
            if self.recorded is not None:
                wbi = self.recorded[g]
            else:
                if self.echo is not None:
                    self.echo.push(*self.model.peek())
                    value = value + self.echo.feedback()
                wbi = scene.quantize(value)
            wbo = self.model.step(*wbi)
            self.strobe_line(gaps[g % len(gaps)], wbi, wbo, mode)

    def idle_strobes(self, count, mode=OUT_NONE, gap=FAST[0]):
        """Strobes that the model does not see: in core reset, or around its start."""
        rng = np.random.default_rng(len(self.strobes))
        for _ in range(count):
            value = tuple(int(v) for v in rng.integers(-20000, 20000, size=2))
            self.strobe_line(gap, value, (0, 0), mode)

    def new_model(self):
        """The core came out of reset: strobes count from 0 again."""
        self.model = Lacework(lanes=LANES)
        self.base = self.sent
        self.actions.clear()

    def strobe_line(self, gap, wbi, wbo, mode):
        gate, release = self.gate, self.release
        self.gate = self.release = None
        self.strobes.append((gap, int(wbi[0]), int(wbi[1]), int(wbo[0]), int(wbo[1]), mode, gate, release))

    def after_release(self, edge, source=None):
        """A strobe that the design samples at the given core clock edge after core_rst_n rises (1 for the
        first edge). In the first two it must be dropped; from the fourth on it is taken, with the model."""
        if edge in (1, 2):
            self.release = edge
            self.idle_strobes(1, mode=OUT_DROP, gap=0)
        elif edge >= 4:
            self.release = edge
            self.traffic(source, gaps=(0,))
        else:
            raise ValueError(f"{self.name}: a strobe at edge 3 after the core reset may or may not be taken")

    @property
    def sent(self):
        return len(self.strobes)

    @property
    def t(self):
        """The design's index of the next strobe."""
        return self.sent - self.base

    def strobe_of(self, t):
        return self.base + t

    # BUS PROGRAM

    def access(self, write, addr, data=0, mask=FULL, resp=OKAY, flags="-", bound="-",
               reference=-1, size=2):
        op = self.ops
        self.ops += 1
        if bound in "ise":
            self.slow_ops += 1
        self.fabric.append(("A", op, "W" if write else "R", size, addr, data & FULL, mask, resp,
                            flags or "-", bound, reference))
        return op

    def write(self, addr, data, **options):
        return self.access(True, addr, data, **options)

    def read(self, addr, expect=0, **options):
        return self.access(False, addr, expect, **options)

    def read_value(self, addr, value, **options):
        """A read whose expected value follows this branch's model."""
        op = self.read(addr, 0, **options)
        self.alternatives[op].append((-1, value))
        return op

    def wait_strobes(self, count):
        self.fabric.append(("W", count))

    def delay(self, cycles):
        self.delays += cycles
        self.fabric.append(("D", cycles))

    def irq(self, level):
        self.fabric.append(("Q", level))

    def reset(self, domain, level):
        self.fabric.append(("R", domain, level))

    def fabric_clock(self, fast):
        """Bulk register traffic at idle runs the fabric clock faster, to save simulation time."""
        self.fabric.append(("C", FAST_FABRIC_PS if fast else FABRIC_PS))

    def mark(self):
        self.marks += 1
        self.fabric.append(("K", self.marks))
        return self.marks

    def stop_traffic(self):
        """Let the strobes sent so far and their periods finish, then go on idle."""
        self.wait_strobes(self.sent)
        self.delay(DRAIN)

    def resume(self):
        self.gate = self.mark()

    # UNCERTAIN TIMING

    def ahead(self, strobe, margin=8):
        """Strobes up to `margin` before `strobe`, after which the bus program waits for it."""
        self.traffic(self.source.take(strobe - margin - self.sent))
        self.wait_strobes(strobe)

    def choose(self, op, kind, candidates, place):
        """An access whose effect lands at one of the candidate strobes (None: no effect)."""
        if min(g + (1 if kind == "P" else 0) for g in candidates if g is not None) < self.sent:
            raise ValueError(f"{self.name}: candidates of access {op} lie in the past")
        index = len(self.points)
        self.points.append((op, kind, tuple(candidates)))
        chosen = candidates[self.choices[index] if self.choices else 0]
        self.constraints.append((op, -1 if chosen is None else chosen, "N" if chosen is None else kind))
        if chosen is not None:
            self.actions[chosen + (1 if kind == "P" else 0)].append(place)

    def period_candidates(self, start, before=6, after=9):
        """Global strobe indices of sample-making strobes near `start`."""
        return [g for g in range(start - before, start + after + 1)
                if g >= self.base + 3 and (g - self.base) % 4 == 3]

    def probe(self, op, tags, value):
        """Read alternatives: the value after the period of each candidate strobe."""
        if min(tags) + 1 < self.sent:
            raise ValueError(f"{self.name}: tags of access {op} lie in the past")
        for tag in tags:
            self.actions[tag + 1].append(lambda model, tag=tag: self.alternatives[op].append((tag, value(model))))

    # CONFIGURATION HELPERS

    def preamble(self):
        self.delay(4)
        self.read(ID, ID_VALUE, bound="c")
        for k in range(CHANNELS):
            self.read(channel_addr(k, CTRL), CTRL_RESET, bound="c")

    def set_ctrl(self, k, mu, adapt):
        self.write(channel_addr(k, CTRL), mu | (int(adapt) << 8), bound="c")
        self.model.set_ctrl(k, mu=mu, adapt=adapt)

    def enable_idle(self, mask, started=(), settle=True):
        """CHAN_EN written with the input idle; the new channels start at the next phase-0 strobe."""
        op = self.write(CHAN_EN, mask, bound="c")
        t_s = -(-self.t // 16) * 16
        for k in range(CHANNELS):
            if mask >> k & 1 and k not in started:
                self.model.enable(k, t_s)
                self.starts.append((op, self.strobe_of(t_s)))
            if not mask >> k & 1 and k in started:
                self.model.disable(k, self.t)
        if settle:
            self.delay(SETTLE)
        return op

    def enable_in_traffic(self, mask, k, phase, gaps=FAST):
        """CHAN_EN written after the strobe of the given phase, timed so that t_s is determined."""
        t_w = self.t + (phase - self.t) % 16
        g_w = self.strobe_of(t_w)
        self.wait_strobes(g_w + 1)
        op = self.write(CHAN_EN, mask, bound="c")
        offset, t, t_s, earlier = 0, t_w, None, None
        while t_s is None:
            t += 1
            offset += gaps[self.strobe_of(t) % len(gaps)]
            if t % 16 == 0:
                if offset > CLEAR_CYCLES + ENABLE_SPREAD:
                    t_s = t
                else:
                    earlier = offset
        if earlier is not None and earlier >= CLEAR_CYCLES:
            raise ValueError(f"{self.name}: enable after t = {t_w} does not fix the start")
        self.model.enable(k, t_s)
        self.starts.append((op, self.strobe_of(t_s)))
        return op, t_s

    def write_tap(self, k, lane, index, word, bound="i", flags="-", reference=-1):
        """TAP_LO then TAP_HI. Right after an enable the first of the two waits for the clear."""
        first = "e" if bound == "e" else "i"
        self.write(tap_addr(k, lane, index), tap_lo(word), bound=first, flags=flags,
                   reference=reference if bound == "e" else -1)
        op = self.write(tap_addr(k, lane, index, True), tap_hi(word), bound="i" if bound == "e" else bound,
                        flags=flags)
        self.model.write_tap(k, lane, index, **word)
        return op

    def check_tap(self, k, lane, index, bound="i", reference=-1):
        word = self.model.read_tap(k, lane, index)
        self.read_value(tap_addr(k, lane, index), tap_lo(word), bound=bound, reference=reference)
        self.read_value(tap_addr(k, lane, index, True), tap_hi(word), bound="i")

    def capture_words(self, k, first, words, flags="-", ecc=None):
        """Reads of CAP_RX and CAP_TX words against y and e of sample first + word."""
        y = self.model.trace(k, "y")
        e = self.model.trace(k, "e")
        index = {int(row[0]): position for position, row in enumerate(y)}
        for word in words:
            row = index[first + word]
            self.read(CAP_RX + 4 * word, sample_word(y[row]), flags=flags)
            if ecc is not None:
                self.read(CAP_ECC, ecc, bound="c")
            self.read(CAP_TX + 4 * word, sample_word(e[row]), flags=flags)
            if ecc is not None:
                self.read(CAP_ECC, ecc, bound="c")

    # OUTPUT

    def watchdog_ns(self):
        strobe_ns = sum(entry[0] for entry in self.strobes) * CORE_NS
        bus_ns = self.ops * 40.0 + self.slow_ops * 200.0 + self.delays * FABRIC_NS
        return int(2 * (strobe_ns + bus_ns) + 20000)


def lines_of(command):
    kind = command[0]
    if kind == "A":
        _, op, direction, size, addr, data, mask, resp, flags, bound, reference = command
        return f"A {op} {direction} {size} {addr:04x} {data:08x} {mask:08x} {resp} {flags} {bound} {reference}"
    return " ".join(str(part) for part in command)


def generate(name, build, out):
    nominal = Case(name)
    build(nominal)
    branches = [nominal]
    if nominal.points:
        wideband = [(entry[1], entry[2]) for entry in nominal.strobes]
        ranges = [range(len(candidates)) for _, _, candidates in nominal.points]
        for combination in itertools.product(*ranges):
            if not any(combination):
                continue
            branch = Case(name, choices=combination, wideband=wideband)
            build(branch)
            if branch.fabric != nominal.fabric or len(branch.strobes) != len(nominal.strobes):
                raise ValueError(f"{name}: branch {combination} changes the stimulus")
            branches.append(branch)

    lines = [f"# Generated by tb/gen_cases.py from the reference model (model/lacework.py). Do not edit.",
             f"# Run {name}: {len(nominal.strobes)} strobes, {nominal.ops} accesses, "
             f"{len(branches)} branches, LANES = {LANES}.",
             f"Z {nominal.watchdog_ns()}"]
    for figure in nominal.printed:
        lines.append(f"F {figure}")

    values = {}
    for op in range(nominal.ops):
        found = [(number, tag, value) for number, branch in enumerate(branches)
                 for tag, value in branch.alternatives.get(op, [])]
        if found:
            values[op] = found

    for command in nominal.fabric:
        if command[0] == "A" and command[1] in values:
            found = values[command[1]]
            if len({(tag, value) for _, tag, value in found}) == 1 and found[0][1] < 0:
                command = command[:5] + (found[0][2] & FULL,) + command[6:]
                lines.append(lines_of(command))
                continue
            lines.append(lines_of(command))
            seen = set()
            for number, tag, value in found:
                shared = all(any(t == tag and v == value for t, v in branch.alternatives.get(command[1], []))
                             for branch in branches)
                entry = (-1 if shared else number, tag, value & FULL)
                if entry not in seen:
                    seen.add(entry)
                    lines.append(f"V {command[1]} {entry[0]} {entry[1]} {entry[2]:08x}")
            continue
        lines.append(lines_of(command))

    for op, strobe in dict.fromkeys(nominal.starts):
        lines.append(f"N {op} {strobe}")
    for figure in nominal.figures:
        lines.append("T " + " ".join(str(part) for part in figure))
    if len(branches) > 1:
        for number, branch in enumerate(branches):
            for op, tag, kind in branch.constraints:
                lines.append(f"B {number} {op} {tag} {kind}")
        for number, branch in enumerate(branches[1:], start=1):
            for g, (entry, other) in enumerate(zip(nominal.strobes, branch.strobes)):
                if entry[5] == OUT_EXACT and entry[3:5] != other[3:5]:
                    lines.append(f"O {number} {g} {other[3]} {other[4]}")

    for gap, wbi_i, wbi_q, wbo_i, wbo_q, mode, gate, release in nominal.strobes:
        if gate is not None:
            lines.append(f"G {gate}")
        if release is not None:
            lines.append(f"H {release}")
        lines.append(f"S {gap} {wbi_i} {wbi_q} {wbo_i} {wbo_q} {mode}")

    path = out / f"{name}.txt"
    path.write_text("\n".join(lines) + "\n")
    print(f"{path}: {len(nominal.strobes)} strobes, {nominal.ops} accesses, "
          f"{len(branches)} branches")
    return nominal


def dropped_ticks(case, first):
    """Ticks dropped from strobe `first` on, which must start after a pause."""
    time, last, drops = 0, None, 0
    for g in range(first, case.sent):
        if g > first:
            if case.strobes[g][6] is not None:
                raise ValueError("a pause inside the overrun burst")
            time += case.strobes[g][0]
        if (g - case.base) % 4 == 3:
            if last is not None and time - last < 90:
                drops += 1
            else:
                last = time
    return drops


class Source:
    """A stimulus array consumed in order by the traffic segments of a run."""

    def __init__(self, values):
        self.values = np.asarray(values)
        self.position = 0

    def take(self, count):
        part = self.values[self.position:self.position + count]
        if len(part) != count:
            raise ValueError("stimulus too short for the run")
        self.position += count
        return part


def spread_taps(k, rng, scale):
    """Every tap of every lane active: pairs of both selects, delays from 0 to 255 over the slice."""
    for lane in range(LANES):
        for index in range(TAPS):
            pair = index // 2
            if pair == 0:
                delay = 0
            elif pair == TAPS // 2 - 1:
                delay = SLICE - 1
            else:
                delay = (8 * pair + lane + k) % SLICE
            coef_i, coef_q = (int(v) for v in rng.integers(-scale, scale + 1, size=2))
            yield lane, index, tap(1, index % 2, delay, coef_i, coef_q)


def buffered_taps(channels):
    """Taps 0 to 4 of every lane, which the lanes also hold in their prefetch buffers."""
    return [(k, lane, index) for k in channels for lane in range(LANES) for index in range(5)]


def check_buffered(case, channels):
    """Read back taps 0 to 4 of every lane, which the lanes hold in their prefetch buffers."""
    for k, lane, index in buffered_taps(channels):
        case.check_tap(k, lane, index)


def first_nonzero(model, k, name="x"):
    rows = model.trace(k, name)
    nonzero = np.flatnonzero(np.any(rows[:, 1:] != 0, axis=1))
    return int(rows[nonzero[0], 0]) if len(nonzero) else None


# RUNS

def build_workload(case):
    # The traffic runs until every lane's history has held data for many
    # sample periods, so that its last periods give the activity of full
    # load. e(n) reaches the history about 32 periods after the traffic
    # starts.
    strobes = 4 * (LANES * SLICE + 100)
    case.preamble()

    # Each channel is enabled alone while its taps are written, because an
    # enabled channel costs simulation time while it waits. Taps are kept
    # over a disable, so all four then start together. The fabric clock stays
    # at its signed-off period, since this run's activity gives power.
    rng = np.random.default_rng(7)
    for k in range(CHANNELS):
        enable = case.write(CHAN_EN, 1 << k, bound="c")
        for position, (lane, index, word) in enumerate(spread_taps(k, rng, 3000)):
            if position == 0:
                case.write_tap(k, lane, index, word, bound="e", reference=enable)
            else:
                case.write_tap(k, lane, index, word, flags="p")
        case.set_ctrl(k, 12, True)
    case.write(CHAN_EN, 0, bound="c")
    case.enable_idle(0xF, settle=False)
    for k, lane, index in ((0, 0, 0), (1, LAST, TAPS - 1), (2, 1, 17), (3, LAST, 40)):
        case.check_tap(k, lane, index, bound="e" if k == 0 else "i", reference=case.ops - 1 if k == 0 else -1)
    case.read(CHAN_EN, 0xF, bound="c")
    case.read(STATUS, 0x0, bound="c")

    case.echo = scene.Echo(gain=0.2 * np.exp(0.6j), delay=ECHO_DELAY, cubic=1.1e-9)
    case.resume()
    case.traffic(scene.channels(strobes, [-18.0] * CHANNELS, seed=5))
    case.stop_traffic()
    for k in range(CHANNELS):
        case.read(channel_addr(k, DROPS), 0, bound="c")
        case.check_tap(k, k % LANES, 5 + k, bound="i")
    for k, lane, index in buffered_taps(range(CHANNELS)):
        case.read_value(tap_addr(k, lane, index), tap_lo(case.model.read_tap(k, lane, index)), bound="i")
    case.read(IRQ_PENDING, 0, bound="f")
    case.read(STATUS, 0xF, bound="c")
    case.printed.append("sample_cycles")


def build_core_reset(case):
    case.preamble()
    enable = case.enable_idle(0x3, settle=False)
    case.write_tap(0, 0, 5, tap(0, 1, 77, 1234, -4321), bound="e", reference=enable)
    case.write_tap(0, 1, 9, tap(1, 0, 30, 20000, -15000))
    case.write_tap(1, 0, 3, tap(1, 0, 0, -30000, 9000))
    case.set_ctrl(0, 5, True)
    case.write(IRQ_MASK, 0x1F0, bound="f")
    case.delay(SETTLE)
    source = Source(scene.channels(1000, [-15.0, -15.0, None, None], seed=21))
    case.resume()
    case.traffic(source.take(160))

    # A tap commit waits for its slot when the core reset comes
    case.wait_strobes(case.sent)
    case.write(tap_addr(0, 1, 9), tap_lo(tap(1, 0, 31, 5, 5)), bound="i")
    case.write(tap_addr(0, 1, 9, True), 7, resp=ERROR, flags="b")
    case.delay(2)
    case.reset("core", 0)
    case.idle_strobes(3, mode=OUT_MAYBE)
    case.gate = case.mark()
    case.idle_strobes(4)
    case.read(ID, resp=ERROR)
    case.write(CHAN_EN, 0xF, resp=ERROR)
    case.read(channel_addr(0, CTRL), resp=ERROR)
    case.read(tap_addr(1, 0, 3), resp=ERROR)
    case.read(IRQ_MASK, 0x1F0, bound="f")
    case.read(IRQ_PENDING, 0, bound="f")
    case.delay(20)
    case.reset("core", 1)
    case.read(ID, resp=ERROR)
    case.delay(4)

    # Normal service, with the core registers back at their defaults
    case.new_model()
    case.read(ID, ID_VALUE, bound="c")
    case.read(CHAN_EN, 0, bound="c")
    case.read(channel_addr(0, CTRL), CTRL_RESET, bound="c")
    case.read(IRQ_MASK, 0x1F0, bound="f")
    case.read(tap_addr(0, 0, 5), resp=ERROR)
    enable = case.enable_idle(0x3, settle=False)
    case.check_tap(0, 0, 5, bound="e", reference=enable)
    case.check_tap(0, 1, 9)
    case.check_tap(1, 0, 3)
    case.write_tap(0, 0, 2, tap(1, 0, 0, 60000, 30000))
    case.write_tap(1, LAST, 40, tap(1, 1, 200, -40000, 1000))
    case.delay(SETTLE)
    case.resume()
    case.traffic(source.take(160))

    # A CHAN_EN write in flight at the second core reset is never performed
    case.wait_strobes(case.sent)
    case.write(CHAN_EN, 0xF, resp=ERROR, flags="b")
    case.delay(1)
    case.reset("core", 0)
    case.idle_strobes(3, mode=OUT_MAYBE)
    case.gate = case.mark()
    case.idle_strobes(2)
    # Strobes at the first and second core edges after the release are
    # dropped, and one at the fourth is the new strobe 0 (R3-7)
    case.after_release(1)
    case.after_release(2)
    case.new_model()
    case.after_release(4, source.take(1))
    case.delay(40)
    case.reset("core", 1)
    case.delay(10)
    case.read(CHAN_EN, 0, bound="c")
    case.read(STATUS, 0, bound="c")
    enable = case.enable_idle(0x2, settle=False)
    case.write_tap(1, 0, 0, tap(1, 0, 3, 50000, -20000), bound="e", reference=enable)
    case.set_ctrl(1, 11, True)
    case.delay(SETTLE)
    case.resume()
    case.traffic(source.take(160))
    case.stop_traffic()
    case.check_tap(1, 0, 0)
    case.read(STATUS, 0x2, bound="c")


def build_fabric_reset(case):
    case.preamble()
    case.enable_idle(0x7)

    # An overrun burst sets the pending bits that the fabric reset must clear
    case.resume()
    case.traffic(scene.channels(40, [-20.0] * CHANNELS, seed=31), gaps=(22,), mode=OUT_FREE)
    case.stop_traffic()
    case.read(IRQ_PENDING, 0x007, bound="f")
    case.write(IRQ_MASK, 0x1FF, bound="f")
    case.delay(4)
    case.irq(1)
    case.enable_idle(0x0, started=range(3))
    case.enable_idle(0x7)

    rng = np.random.default_rng(3)
    for lane, index in ((0, 1), (0, 40), (1, 7), (LAST, 33), (LAST, 60)):
        word = tap(1, 0, int(rng.integers(0, SLICE)), 0, 0)
        case.write_tap(0, lane, index, word)
        case.write_tap(1, lane, index + 1, word)
    for index in (10, 11, 12):
        case.write_tap(1, LAST, index, tap(0, 1, 100 + index, 1000 * index, -1000 * index))
    # An adapting tap of three samples, whose updates show when CTRL changes mu
    case.write_tap(0, 0, 2, tap(1, 0, 2, 0, 0))
    for k in (0, 1):
        case.set_ctrl(k, 11, True)
    case.echo = scene.Echo(gain=0.3 * np.exp(1.1j), delay=ECHO_DELAY)
    source = Source(scene.channels(600, [-15.0] * CHANNELS, seed=33))
    case.resume()
    case.traffic(source.take(160))

    # A tap commit cut by the fabric reset, then a write in the first cycle after it
    case.wait_strobes(case.sent)
    staged = tap(0, 1, 5, -77777, 55555)
    case.write(tap_addr(1, LAST, 11), tap_lo(staged), bound="i")
    case.write(tap_addr(1, LAST, 11, True), tap_hi(staged), resp=CUT, flags="b")
    case.delay(2)
    case.reset("fabric", 0)
    case.delay(12)
    case.reset("fabric", 1)
    case.write(channel_addr(2, CTRL), 0x005)
    case.model.set_ctrl(2, mu=5, adapt=False)
    case.read(channel_addr(2, CTRL), 0x005, bound="c")
    case.read(IRQ_MASK, 0, bound="f")
    case.read(IRQ_PENDING, 0, bound="f")
    case.irq(0)
    case.traffic(source.take(120))

    # A tap read cut by the fabric reset must not answer the next read
    case.wait_strobes(case.sent)
    case.read(tap_addr(0, 0, 1), resp=CUT, flags="b")
    case.delay(2)
    case.reset("fabric", 0)
    case.delay(12)
    case.reset("fabric", 1)
    case.read(channel_addr(2, CTRL), 0x005)
    case.traffic(source.take(120))

    # CTRL writes in traffic (R3-6). The gap ahead of each period's strobe
    # places its tick against the write, whose crossing the fabric clock's
    # phase sets, so that the first write lands in a tick's cycle and the
    # second a cycle after one. The bench holds each to the interface's
    # window, and the adapted tap picks the period.
    case.source = source
    for mu, lead, late in CTRL_TIMING:
        start = case.t + 20 + (3 - case.t) % 4
        case.traffic(source.take(case.strobe_of(start) - case.sent), gaps=(23,))
        case.wait_strobes(case.sent)
        case.delay(lead)
        op = case.write(channel_addr(0, CTRL), 0x100 | mu, bound="c")
        case.choose(op, "C", case.period_candidates(case.sent, before=0, after=16),
                    lambda model, mu=mu: model.set_ctrl(0, mu=mu, adapt=True))
        case.traffic(source.take(1), gaps=(23 + late,))
        case.traffic(source.take(12), gaps=(23,))
    case.traffic(source.take(40))
    case.stop_traffic()
    case.read(channel_addr(0, CTRL), 0x100 | CTRL_TIMING[-1][0], bound="c")
    case.check_tap(0, 0, 2)

    old = case.model.read_tap(1, LAST, 11)
    op = case.read(tap_addr(1, LAST, 11), bound="i")
    case.alternatives[op] += [(-1, tap_lo(old)), (-1, tap_lo(staged))]
    op = case.read(tap_addr(1, LAST, 11, True), bound="i")
    case.alternatives[op] += [(-1, tap_hi(old)), (-1, tap_hi(staged))]
    case.check_tap(1, LAST, 10)
    case.check_tap(1, LAST, 12)
    case.check_tap(1, 0, 11)
    case.read(channel_addr(2, CTRL), 0x005, bound="c")


def build_echo_taps(case):
    early = 96
    span = SLICE * LANES
    case.preamble()
    enable = case.enable_idle(0x7, settle=False)
    rng = np.random.default_rng(9)
    index = 0
    for lane in range(LANES):
        for delay in (0, SLICE - 1):
            for select in (0, 1):
                coef_i, coef_q = (int(v) for v in rng.integers(-20000, 20001, size=2))
                case.write_tap(0, lane, index, tap(1, select, delay, coef_i, coef_q),
                               bound="e" if index == 0 else "i", reference=enable if index == 0 else -1)
                index += 1
    case.set_ctrl(0, 13, True)
    case.write_tap(1, 0, 0, tap(1, 0, 0, 9000, -3000))
    case.write_tap(2, 0, 0, tap(1, 0, SLICE - 1, -5000, 7000))
    case.check_tap(0, 0, 1)
    case.check_tap(0, LAST, 4 * LAST + 3)

    # The echo lands exactly at the last tap of the last lane
    delay = 4 * span - int(4 * case.model.latency["round_trip_samples"])
    case.echo = scene.Echo(gain=0.25 * np.exp(0.3j), delay=delay)
    source = Source(scene.channels(4 * (span + 2 * early), [-15.0, -15.0, -15.0, None], seed=41))

    # Channels 1 and 2 give channel 0 its cross-terms for the first samples,
    # which its taps at every slice edge read again as they age. Channel 0
    # then runs alone, which keeps the run short.
    case.resume()
    case.traffic(source.take(4 * early))
    case.stop_traffic()
    case.enable_idle(0x1, started=range(3), settle=False)
    case.resume()
    start = first_nonzero(case.model, 0)
    case.traffic(source.take(4 * (span + start + early // 2 - early)))
    case.stop_traffic()
    x = case.model.trace(0, "x")
    if not np.any(x[x[:, 0] <= x[-1, 0] - span, 1:] != 0):
        raise ValueError("echo_taps: the last tap of the last lane never reads a nonzero sample")
    for lane in range(LANES):
        case.check_tap(0, lane, 4 * lane + 3)


def build_enable_disable(case):
    case.preamble()
    rng = np.random.default_rng(13)

    def taps(k, reference):
        for index in range(12):
            word = tap(1, 0, int(rng.integers(0, SLICE)), *(int(v) for v in rng.integers(-8000, 8001, size=2)))
            case.write_tap(k, index % LANES, index, word, bound="e" if index == 0 and reference is not None else "i",
                           reference=reference if index == 0 and reference is not None else -1)

    # Channel 1 runs alone until its output is steady, so that the disable
    # below masks real samples; channels 0 and 2 join at a pause.
    enable = case.enable_idle(0x2, settle=False)
    taps(1, enable)
    case.set_ctrl(1, 12, False)
    case.read(STATUS, 0x0, bound="c")
    case.echo = scene.Echo(gain=0.3 * np.exp(2.0j), delay=ECHO_DELAY)
    case.source = source = Source(scene.channels(2400, [-15.0] * CHANNELS, seed=17))
    case.resume()
    case.traffic(source.take(896))
    case.stop_traffic()
    enable = case.enable_idle(0x7, started=(1,), settle=False)
    taps(0, enable)
    taps(2, None)
    case.set_ctrl(0, 12, True)
    case.set_ctrl(2, 11, True)
    case.delay(SETTLE)
    case.resume()

    # Channel 1 disabled in mid-traffic
    start = case.sent + 96
    case.ahead(start)
    case.read(STATUS, 0x7, bound="c")
    case.wait_strobes(start)
    op = case.write(CHAN_EN, 0x5, bound="c")
    case.choose(op, "T", list(range(start - 6, start + 7)), lambda model: model.disable(1, model.strobe))
    case.traffic(source.take(88))

    # and enabled again, then channel 3 after an odd strobe count
    case.enable_in_traffic(0x7, 1, 8)
    case.traffic(source.take(144))
    case.enable_in_traffic(0xF, 3, 9)
    case.traffic(source.take(144))
    case.stop_traffic()
    case.read(STATUS, 0xF, bound="c")

    # Cross-term taps read x of all channels, only from after the disable
    for k in (0, 2):
        for index in range(12, 16):
            word = tap(1, 1, index - 12, *(int(v) for v in rng.integers(-8000, 8001, size=2)))
            case.write_tap(k, 0, index, word)
    case.resume()
    case.traffic(source.take(128))
    case.stop_traffic()
    case.check_tap(0, 0, 13)
    case.check_tap(2, 7 % LANES, 7)


def build_tap_access(case):
    case.preamble()

    # A disabled channel refuses tap accesses and still answers its control registers
    case.read(tap_addr(1, 0, 4), resp=ERROR)
    case.write(tap_addr(1, 0, 4), 0x8000_1234, resp=ERROR)
    case.write(tap_addr(1, 0, 4, True), 0x1234, resp=ERROR)
    case.write(channel_addr(1, CTRL), 0x10C, bound="c")
    case.model.set_ctrl(1, mu=12, adapt=True)
    case.read(channel_addr(1, CTRL), 0x10C, bound="c")

    # Right after an enable the access waits for the clear
    enable = case.write(CHAN_EN, 0x1, bound="c")
    case.model.enable(0, 0)
    case.starts.append((enable, case.strobe_of(0)))
    case.read(tap_addr(0, LAST, 9), 0, bound="e", reference=enable)
    case.read(tap_addr(0, LAST, 9, True), 0, bound="i")

    # Staging: TAP_HI commits the TAP_LO that was written last, to any tap
    first = tap(1, 0, 17, 100, 0)
    second = tap(0, 1, 200, -300000, 0)
    case.write(tap_addr(0, 0, 1), tap_lo(first), bound="i")
    case.write(tap_addr(0, LAST, 7), tap_lo(second), bound="i")
    case.write(tap_addr(0, 1, 3, True), tap_hi(tap(0, 0, 0, 0, 123456)), bound="i")
    case.model.write_tap(0, 1, 3, **dict(second, coef_q=123456))
    case.check_tap(0, 1, 3)
    case.check_tap(0, 0, 1)
    case.check_tap(0, LAST, 7)
    case.read(tap_addr(0, 1, 3), tap_lo(case.model.read_tap(0, 1, 3)), bound="i")
    case.read(tap_addr(0, LAST, 7, True), 0, bound="i")
    case.read(tap_addr(0, 1, 3, True), tap_hi(case.model.read_tap(0, 1, 3)), bound="i")

    # Lanes past LANES and unknown control words
    for address in (tap_addr(0, LANES, 0), tap_addr(0, 7, 63, True), channel_addr(0, 0x404), channel_addr(0, 0x7FF)):
        case.read(address, resp=ERROR)
        case.write(address, 0xFFFF_FFFF, resp=ERROR)
    case.read(tap_addr(0, 0, 0), 0, bound="i")

    # The latch answers only for the lane and tap of the last TAP_LO read.
    # Each pair differs in one bit of the address, read both ways round.
    case.fabric_clock(True)
    singles = [(0, 1 << bit) for bit in range(6)] + [(1, 0)]
    for position, (lane, index) in enumerate([(0, 0)] + singles):
        case.write_tap(0, lane, index, tap(0, position % 2, 20 + position, 1000 * position, -5000 - 7 * position))
    for lane, index in singles:
        for first, second in (((0, 0), (lane, index)), ((lane, index), (0, 0))):
            word = case.model.read_tap(0, *first)
            case.read_value(tap_addr(0, *first), tap_lo(word), bound="i")
            case.read_value(tap_addr(0, *second, True), tap_hi(case.model.read_tap(0, *second)), bound="i")
    latched = tap_hi(case.model.read_tap(0, 0, 2))
    case.read_value(tap_addr(0, 0, 2), tap_lo(case.model.read_tap(0, 0, 2)), bound="i")
    case.write_tap(0, 0, 2, tap(0, 1, 99, -4321, 8765))
    case.read(tap_addr(0, 0, 2, True), latched, bound="i")
    case.check_tap(0, 0, 2)
    case.fabric_clock(False)

    # Inactive taps with large fields leave the channels as pass-through
    enable = case.write(CHAN_EN, 0xF, bound="c")
    for k in (1, 2, 3):
        case.model.enable(k, 0)
        case.starts.append((enable, case.strobe_of(0)))
    rng = np.random.default_rng(19)
    case.fabric_clock(True)
    for k in range(CHANNELS):
        for lane in range(LANES):
            for index in (0, 31, 63):
                coef_i, coef_q = (int(v) for v in rng.integers(-(1 << 21) + 1, 1 << 21, size=2))
                word = tap(0, int(rng.integers(0, 2)), int(rng.integers(0, SLICE)), coef_i, coef_q)
                case.write_tap(k, lane, index, word, bound="e" if (k, lane, index) == (1, 0, 0) else "i",
                               reference=enable if (k, lane, index) == (1, 0, 0) else -1)
    case.fabric_clock(False)
    case.source = source = Source(scene.channels(1200, [-12.0] * CHANNELS, seed=23))
    case.resume()
    case.traffic(source.take(240))
    case.stop_traffic()

    # Active taps, then accesses against the LMS schedule
    case.enable_idle(0x1, started=range(CHANNELS))
    for lane, index, delay in ((0, 5, 3), (0, 6, 20), (0, 8, 45), (0, 10, 70), (LAST, 8, 100)):
        case.write_tap(0, lane, index, tap(1, 0, delay, 4000 * (lane + 1), -2000))
    case.set_ctrl(0, 12, True)
    case.resume()

    start = case.sent + 160
    case.ahead(start)
    tags = case.period_candidates(start)
    op = case.read(tap_addr(0, 0, 6), bound="s")
    case.probe(op, tags, lambda model: tap_lo(model.read_tap(0, 0, 6)))
    latched = case.read(tap_addr(0, 0, 6, True), bound="i", reference=op)
    case.probe(latched, tags, lambda model: tap_hi(model.read_tap(0, 0, 6)))
    later = case.period_candidates(start, before=2, after=16)
    op = case.read(tap_addr(0, 0, 8, True), bound="s")
    case.probe(op, later, lambda model: tap_hi(model.read_tap(0, 0, 8)))
    case.read_value(tap_addr(0, LAST, 8), tap_lo(case.model.read_tap(0, LAST, 8)), bound="s")
    case.read(channel_addr(0, CTRL), 0x10C, bound="c")

    # A commit to an adapting tap wins over that period's update
    start += 120
    case.ahead(start)
    committed = tap(1, 0, 9, -500000, 250000)
    case.write(tap_addr(0, 0, 10), tap_lo(committed), bound="i")
    op = case.write(tap_addr(0, 0, 10, True), tap_hi(committed), bound="s")
    case.choose(op, "P", case.period_candidates(start, before=4, after=12),
                lambda model: model.write_tap(0, 0, 10, **committed))

    # Commits to buffered taps (0 to 4) during traffic reach the next period
    # only because the write is forwarded into the lane's buffer (R3-3)
    for lane, index, word in ((0, 0, tap(1, 0, 4, 60000, -45000)), (0, 4, tap(1, 0, 2, -50000, 70000))):
        start += 100
        case.ahead(start)
        case.write(tap_addr(0, lane, index), tap_lo(word), bound="i")
        op = case.write(tap_addr(0, lane, index, True), tap_hi(word), bound="s")
        case.choose(op, "P", case.period_candidates(start, before=4, after=8),
                    lambda model, lane=lane, index=index, word=word: model.write_tap(0, lane, index, **word))
    case.traffic(source.take(240))
    case.stop_traffic()
    case.check_tap(0, 0, 10)
    case.check_tap(0, 0, 5)
    case.check_tap(0, 0, 0)
    case.check_tap(0, 0, 4)


def build_overrun(case):
    case.preamble()
    case.enable_idle(0x3)
    case.read(IRQ_MASK, 0, bound="f")
    source = Source(scene.channels(800, [-15.0] * CHANNELS, seed=29))
    case.resume()
    case.traffic(source.take(120))
    case.stop_traffic()
    for k in range(CHANNELS):
        case.read(channel_addr(k, DROPS), 0, bound="c")
    case.read(IRQ_PENDING, 0, bound="f")

    # 89 cycles for every four strobes: every other period is dropped
    case.resume()
    before = case.sent
    case.traffic(source.take(80), gaps=(22, 22, 22, 23), mode=OUT_FREE)
    case.traffic(source.take(40), mode=OUT_FREE)
    drops = dropped_ticks(case, before)
    case.stop_traffic()
    case.irq(0)
    case.read(IRQ_PENDING, 0x003, bound="f")
    for k in range(CHANNELS):
        case.read(channel_addr(k, DROPS), drops if k < 2 else 0, bound="c")
    case.write(IRQ_MASK, 0x001, bound="f")
    case.delay(3)
    case.irq(1)
    case.write(IRQ_PENDING, 0x001, bound="f")
    case.read(IRQ_PENDING, 0x002, bound="f")
    case.delay(3)
    case.irq(0)
    case.write(IRQ_MASK, 0x002, bound="f")
    case.delay(3)
    case.irq(1)
    case.write(IRQ_PENDING, 0x1F1, bound="f")
    case.read(IRQ_PENDING, 0x002, bound="f")
    case.irq(1)
    case.write(IRQ_PENDING, 0x002, bound="f")
    case.delay(3)
    case.irq(0)
    case.read(IRQ_PENDING, 0, bound="f")
    for k in (0, 1):
        case.write(channel_addr(k, DROPS), 0, bound="c")
        case.read(channel_addr(k, DROPS), 0, bound="c")

    # A clear makes the outputs defined again
    case.enable_idle(0x0, started=range(2))
    case.enable_idle(0x3)
    case.resume()
    case.traffic(source.take(160))
    case.stop_traffic()
    for k in (0, 1):
        case.read(channel_addr(k, DROPS), 0, bound="c")
    case.read(IRQ_PENDING, 0, bound="f")
    check_buffered(case, (0,))
    inject_buffered(case, source)


def inject_buffered(case, source):
    """Commits with one and with two flipped code bits to taps 0 to 4 of every lane and channel."""
    case.enable_idle(0xF, started=(0, 1))
    case.write(IRQ_MASK, 0x0F0, bound="f")
    rng = np.random.default_rng(53)
    doubles = defaultdict(list)
    singles = defaultdict(list)
    case.fabric_clock(True)
    for k in range(CHANNELS):
        # One staged low word serves every commit of the channel
        low = tap(1, k % 2, int(rng.integers(0, SLICE)), int(rng.integers(-4000, 4001)))
        case.write(tap_addr(k, 0, 0), tap_lo(low), bound="i")
        for lane, index in ((lane, index) for lane in range(LANES) for index in range(5)):
            word = dict(low, coef_q=int(rng.integers(-4000, 4001)))
            first = int(rng.integers(0, 61))
            if (index + lane + k) % 2:
                second = (first + int(rng.integers(1, 61))) % 61
                injection = 0x4040 | second << 8 | first
                doubles[k].append((lane, index))
                case.model.write_tap(k, lane, index, **tap(0, 0, 0))
            else:
                injection = 0x0040 | first
                singles[k].append((lane, index))
                case.model.write_tap(k, lane, index, **word)
            case.write(channel_addr(k, TAP_INJECT), injection, bound="c")
            if (lane, index) == (0, 1):
                case.read(channel_addr(k, TAP_INJECT), injection, bound="c")
            case.write(tap_addr(k, lane, index, True), tap_hi(word), bound="i")
        case.read(channel_addr(k, TAP_INJECT), first, bound="c")
    case.fabric_clock(False)

    # Idle long enough for the buffer's rereads to pass every entry
    case.delay(40)
    for k in range(CHANNELS):
        lane, index = doubles[k][k % len(doubles[k])]
        case.read(tap_addr(k, lane, index), resp=ERROR, bound="i")
        case.read(tap_addr(k, lane, index, True), resp=ERROR, bound="i")
        case.check_tap(k, *singles[k][k % len(singles[k])])
        case.read(channel_addr(k, TAP_ECC), 0, bound="c")
    case.read(IRQ_PENDING, 0, bound="f")
    case.irq(0)

    # The first period corrects or clears every word and counts it once
    case.resume()
    case.traffic(source.take(16))
    case.stop_traffic()
    for k in range(CHANNELS):
        case.read(channel_addr(k, TAP_ECC), len(doubles[k]) << 16 | len(singles[k]), bound="c")
    case.read(IRQ_PENDING, 0x0F0, bound="f")
    case.irq(1)
    case.write(IRQ_PENDING, 0x0F0, bound="f")
    case.delay(3)
    case.irq(0)
    case.fabric_clock(True)
    for k in range(CHANNELS):
        for lane, index in doubles[k]:
            case.read(tap_addr(k, lane, index), 0, bound="i")
        case.check_tap(k, *singles[k][-1])
    case.fabric_clock(False)


def build_saturation(case):
    strobes = 600
    case.preamble()
    enable = case.enable_idle(0xF, settle=False)
    # e(n) = y(n) + (4 - 2j) e(n-2) in channel 0 grows in band and swings e
    # and x from rail to rail
    case.write_tap(0, 0, 0, tap(1, 0, 1, -(1 << 20), 1 << 19), bound="e", reference=enable)
    case.set_ctrl(0, 16, False)
    # channel 3 swings too and adapts its taps into coefficient saturation
    case.write_tap(3, 0, 0, tap(1, 0, 0, (1 << 21) - 1000, -(1 << 21) + 1000))
    case.write_tap(3, 0, 1, tap(1, 1, 3, 1 << 20, 1 << 20))
    case.set_ctrl(3, 4, True)
    # Channels 1 and 2 weigh their cross-terms, which the full-scale x of
    # channels 0 and 3 drive into saturation, by 16 and 4
    case.write_tap(1, 0, 0, tap(1, 1, 2, 1 << 18, 0))
    case.write_tap(2, 0, 0, tap(1, 1, 2, 1 << 16, -(1 << 15)))
    for k in (1, 2):
        case.set_ctrl(k, 16, False)
    strobe = np.arange(strobes)
    source = (scene.tone(strobes, scene.centre(0) + 1.0, 0.0)
              + scene.tone(strobes, scene.centre(1) - 0.7, -20.0)
              + scene.tone(strobes, scene.centre(2) + 2.1, -6.0)
              + scene.tone(strobes, scene.centre(3) - 0.7, -3.0))
    source = source * (0.6 + 0.4 * np.cos(2 * np.pi * strobe / 700.0))
    case.resume()
    case.traffic(source)
    case.stop_traffic()
    case.check_tap(3, 0, 0)
    case.check_tap(3, 0, 1)
    case.check_tap(0, 0, 0)

    e = case.model.trace(0, "e")[:, 1:]
    x = case.model.trace(0, "x")[:, 1:]
    up = sum(case.model.trace(k, "up")[:, 1:].astype(np.int64) for k in range(CHANNELS))
    coefficients = [case.model.read_tap(3, 0, index)[part] for index in (0, 1) for part in ("coef_i", "coef_q")]
    reached = {
        "e at +32767": (e == 32767).any(), "e at -32768": (e == -32768).any(),
        "x at +2047": (x == 2047).any(), "x at -2047": (x == -2047).any(),
        "combiner above +32767": (up > 32767).any(), "combiner below -32768": (up < -32768).any(),
        "a coefficient at a limit": any(abs(value) == (1 << 21) - 1 for value in coefficients),
    }
    for k in (1, 2):
        c = case.model.trace(k, "c")[:, 1:]
        e_k = case.model.trace(k, "e")[:, 1:]
        reached[f"c of channel {k} at both limits in both parts"] = all(
            (c[:, part] == limit).any() for part in (0, 1) for limit in (2047, -2047))
        at_rails = (e_k == 32767) | (e_k == -32768)
        reached[f"e of channel {k} short of its rails in one part at least"] = not at_rails.all(axis=1).any()
    missing = [name for name, seen in reached.items() if not seen]
    if missing:
        raise ValueError(f"saturation: the stimulus never reaches {', '.join(missing)}")


def build_capture(case):
    start, single, double = 24, 200, 400
    case.preamble()
    case.write(IRQ_MASK, 0x100, bound="f")
    case.write(CAP_CTRL, 0x102, bound="c")
    case.read(CAP_CTRL, 0x002, bound="c")
    case.read(STATUS, 0x100, bound="c")
    enable = case.enable_idle(0x4, settle=False)
    rng = np.random.default_rng(37)
    for index in range(8):
        word = tap(1, 0, int(rng.integers(0, SLICE)), *(int(v) for v in rng.integers(-6000, 6001, size=2)))
        case.write_tap(2, index % LANES, index, word, bound="e" if index == 0 else "i",
                       reference=enable if index == 0 else -1)
    case.set_ctrl(2, 12, True)
    case.write_tap(2, LAST, 50, tap(0, 1, 99, 123456, -654321))
    case.echo = scene.Echo(gain=0.3 * np.exp(0.4j), delay=ECHO_DELAY)
    total = start + CAPTURE_WORDS + 40
    source = Source(scene.channels(4 * total, [-30.0, -15.0, -15.0, None], seed=43))
    case.delay(SETTLE)

    # The first capture waited for channel 2; its words are read while it runs
    case.resume()
    case.traffic(source.take(4 * start))
    case.stop_traffic()
    case.capture_words(2, 0, range(4), ecc=0)
    case.read(STATUS, 0x104, bound="c")

    # A second start restarts at word 0, with single and then double errors written
    case.write(CAP_CTRL, 0x102, bound="c")
    case.write(CAP_INJECT, 0x0043, bound="c")
    case.read(CAP_INJECT, 0x0043, bound="c")
    restart = start
    for end, injection in ((single, 0x0000_5443), (double, 0x0000_0000)):
        case.resume()
        case.traffic(source.take(4 * (restart + end - case.model.strobe // 4)))
        case.stop_traffic()
        case.write(CAP_INJECT, injection, bound="c")
    case.read(STATUS, 0x104, bound="c")
    case.resume()
    case.traffic(source.take(4 * (restart + CAPTURE_WORDS + 4 - case.model.strobe // 4)))
    case.stop_traffic()
    case.read(STATUS, 0x204, bound="c")
    case.irq(1)
    case.read(IRQ_PENDING, 0x100, bound="f")
    case.write(IRQ_PENDING, 0x100, bound="f")
    case.delay(3)
    case.irq(0)

    # Tap ECC: one flipped code bit is corrected by the next period and counted
    case.write(channel_addr(2, TAP_INJECT), 0x47, bound="c")
    case.read(channel_addr(2, TAP_INJECT), 0x47, bound="c")
    case.write_tap(2, LAST, 50, tap(0, 1, 98, -123457, 654320))
    case.read(channel_addr(2, TAP_INJECT), 0x07, bound="c")
    case.read(channel_addr(2, TAP_ECC), 0, bound="c")
    case.resume()
    case.traffic(source.take(16))
    case.stop_traffic()
    case.read(channel_addr(2, TAP_ECC), 0x0000_0001, bound="c")
    case.check_tap(2, LAST, 50)
    case.write(channel_addr(2, TAP_ECC), 0, bound="c")
    case.read(channel_addr(2, TAP_ECC), 0, bound="c")
    case.read(IRQ_PENDING, 0, bound="f")

    # The memories are read with the channel off
    case.enable_idle(0x0, started=(2,), settle=False)
    case.capture_words(2, restart, (0, 1, 199), ecc=1)
    case.capture_words(2, restart, (200, 201, 399), flags="h", ecc=2)
    case.capture_words(2, restart, (400, 599, 600, 1500, CAPTURE_WORDS - 1), ecc=0)


def build_ahb_errors(case):
    case.preamble()

    # Sizes other than a word, unaligned and unmapped addresses
    for size in (0, 1, 3, 4):
        case.read(ID, resp=ERROR, size=size)
    case.write(CHAN_EN, 0x1, resp=ERROR, size=0)
    case.write(IRQ_MASK, 0x1FF, resp=ERROR, size=1)
    for address in (0x0001, 0x0002, 0x0006, 0x0043, 0x8001 + 4 * CTRL):
        case.read(address, resp=ERROR)
    case.write(0x0045, 0xFF, resp=ERROR)
    for address in (0x000C, 0x001C, 0x0020, 0x003C, 0x0048, 0x0100, 0x2000, 0x3FFC):
        case.read(address, resp=ERROR)
        case.write(address, 0xFFFF_FFFF, resp=ERROR)
    case.read(CHAN_EN, 0, bound="c")
    case.read(IRQ_MASK, 0, bound="f")

    # Read-only registers ignore writes
    for address, value in ((ID, ID_VALUE), (STATUS, 0), (CAP_ECC, 0)):
        case.write(address, 0xFFFF_FFFF, bound="c")
        case.read(address, value, bound="c")
    case.write(CAP_RX + 20, 0x1234_5678)
    case.write(CAP_TX + 8188, 0x1234_5678)

    # Field widths of the read-write registers
    for address, written, read, bound in ((CHAN_EN, 0xFFFF_FFF0, 0, "c"), (CAP_CTRL, 0xFFFF_FEFF, 0x3, "c"),
                                           (CAP_INJECT, FULL, 0x7F7F, "c"), (CAP_INJECT, 0, 0, "c"),
                                           (IRQ_MASK, FULL, 0x1FF, "f"), (IRQ_MASK, 0, 0, "f"),
                                           (channel_addr(3, CTRL), FULL, 0x11F, "c"),
                                           (channel_addr(3, CTRL), 0x100, 0x100, "c"),
                                           (channel_addr(2, TAP_INJECT), 0xFFFF_FFBF, 0x3F, "c"),
                                           (channel_addr(2, TAP_INJECT), 0, 0, "c")):
        case.write(address, written, bound=bound)
        case.read(address, read, bound=bound)
    for k in range(CHANNELS):
        case.write(channel_addr(k, TAP_INJECT), FULL, bound="c")
        case.read(channel_addr(k, TAP_INJECT), 0x7F7F, bound="c")
        case.write(channel_addr(k, TAP_INJECT), 0, bound="c")
        case.read(channel_addr(k, TAP_INJECT), 0, bound="c")
    case.write(CAP_CTRL, 0, bound="c")
    case.model.set_ctrl(3, mu=0, adapt=True)
    case.read(channel_addr(3, DROPS), 0, bound="c")
    case.write(channel_addr(3, TAP_ECC), FULL, bound="c")
    case.read(channel_addr(3, TAP_ECC), 0, bound="c")

    # Pipelined transfers, an idle transfer, another slave's wait states and a SEQ transfer
    case.read(ID, ID_VALUE, bound="c")
    case.read(CHAN_EN, 0, flags="p")
    case.read(0x0030, resp=ERROR, flags="p")
    case.read(IRQ_MASK, 0, flags="p")
    case.write(IRQ_MASK, 0x0F0, flags="p")
    case.read(IRQ_MASK, 0x0F0, flags="p")
    case.read(channel_addr(1, CTRL), CTRL_RESET, flags="p")
    case.write(CHAN_EN, 0xF, flags="I")
    case.write(CHAN_EN, 0xF, flags="o")
    case.read(CHAN_EN, 0, flags="p")
    case.read(IRQ_MASK, 0x0F0, flags="o")
    case.read(IRQ_MASK, 0x0F0, flags="p")
    case.read(ID, ID_VALUE, flags="q")
    case.write(IRQ_MASK, 0, bound="f")

    # Pending bits from overruns in two channels
    case.enable_idle(0x3)
    source = Source(scene.channels(400, [-15.0] * CHANNELS, seed=47))
    case.resume()
    case.traffic(source.take(120))
    case.traffic(source.take(24), gaps=(22,), mode=OUT_FREE)
    case.stop_traffic()
    case.enable_idle(0x0, started=range(2), settle=False)
    case.read(IRQ_PENDING, 0x003, bound="f")
    case.irq(0)
    case.write(IRQ_PENDING, 0x1FC, bound="f")
    case.read(IRQ_PENDING, 0x003, bound="f")
    case.write(IRQ_MASK, 0x1FE, bound="f")
    case.delay(3)
    case.irq(1)
    case.write(IRQ_PENDING, 0x002, bound="f")
    case.read(IRQ_PENDING, 0x001, bound="f")
    case.delay(3)
    case.irq(0)
    case.write(IRQ_PENDING, 0x001, bound="f")
    case.read(IRQ_PENDING, 0, bound="f")


def build_tones(case):
    words, settle = 256, 280
    case.preamble()
    case.write(CAP_CTRL, 0x101, bound="c")
    case.enable_idle(0x2)
    bin_mhz = 16.0 / words
    inside, outside = 62, 66
    wanted = scene.centre(1)
    level = -15.0
    strobes = 4 * (settle + words + 8)
    source = (scene.tone(strobes, wanted + inside * bin_mhz, level)
              + scene.tone(strobes, wanted - inside * bin_mhz, level, phase=0.5)
              + scene.tone(strobes, wanted + outside * bin_mhz, level, phase=1.3)
              + scene.tone(strobes, wanted - outside * bin_mhz, level, phase=2.2))
    source = Source(source)
    case.resume()
    case.traffic(source.take(4 * settle))
    case.stop_traffic()
    case.write(CAP_CTRL, 0x101, bound="c")
    case.resume()
    case.traffic(source.take(4 * (words + 8)))
    case.stop_traffic()
    # Never-written taps read as the initialization's zero word
    check_buffered(case, (1,))
    case.enable_idle(0x0, started=(1,), settle=False)

    y = case.model.trace(1, "y")
    captured = y[settle:settle + words]
    if int(captured[0][0]) != settle:
        raise ValueError("tones: capture does not start where planned")
    case.fabric_clock(True)
    first = case.ops
    for word in range(words):
        case.read(CAP_RX + 4 * word, sample_word(captured[word]))
    case.fabric_clock(False)
    values = captured[:, 1] + 1j * captured[:, 2]
    spectrum = np.fft.fft(values)
    for wanted_bin, other_bin in ((inside, outside), (words - inside, words - outside)):
        rejection = 10 * math.log10(abs(spectrum[wanted_bin]) ** 2 / abs(spectrum[other_bin]) ** 2)
        if rejection < 60.0:
            raise ValueError(f"tones: the model rejects bin {other_bin} by only {rejection:.2f} dB")
        case.figures.append(("tone", first, 0, words, wanted_bin, other_bin, round(rejection * 1000), 60000))


def crossterm_preset(empty, crossterm_tap, echo_tap, gain, source):
    """The cross-term coefficient that the empty channel reaches over the whole source."""
    model = Lacework(lanes=LANES)
    configure_cubic(model, empty, crossterm_tap, echo_tap, gain, 0, 0)
    others = tuple(k for k in range(CHANNELS) if k != empty)
    scene.run(model, source, scene.Echo(gain=gain, delay=ECHO_DELAY, cubic=1.1e-9, channels=(empty,), sources=others))
    lane, _ = divmod(crossterm_tap - 1, SLICE)
    word = model.read_tap(empty, lane, 0)
    return word["coef_i"], word["coef_q"]


def configure_cubic(target, empty, crossterm_tap, echo_tap, gain, coef_i, coef_q, enable=None):
    """Taps of the cubic_echo scene, on a model or through the bus of a case."""
    write = target.write_tap if isinstance(target, Case) else None
    lane, field = divmod(crossterm_tap - 1, SLICE)
    words = [(empty, lane, 0, tap(1, 1, field, coef_i, coef_q), 7)]
    for k in range(CHANNELS):
        if k != empty:
            coefficient = gain * np.exp(-2j * np.pi * OFFSET[k] * ECHO_DELAY / 16) * (32767 / 32768) ** 2 * (1 << 18)
            lane, field = divmod(echo_tap - 1, SLICE)
            words.append((k, lane, 0, tap(1, 0, field, round(coefficient.real), round(coefficient.imag)), 12))
    for position, (k, lane, index, word, mu) in enumerate(words):
        if write:
            write(k, lane, index, word, bound="e" if position == 0 else "i", reference=enable if position == 0 else -1)
            target.set_ctrl(k, mu, True)
        else:
            target.enable(k, 0)
            target.write_tap(k, lane, index, **word)
            target.set_ctrl(k, mu=mu, adapt=True)


def build_cubic_echo(case):
    converge, measure, crossterm = 300, 128, 320
    empty = 0
    case.preamble()
    enable = case.enable_idle(0xF, settle=False)
    round_trip = case.model.latency["round_trip_samples"] + ECHO_DELAY / 4
    echo_tap = int(round_trip)
    crossterm_tap = echo_tap - case.model.latency["xband_group_samples"]
    gain = 0.5 * np.exp(0.6j)
    levels = [None if k == empty else -18.0 for k in range(CHANNELS)]

    # The other channels start at their own echo's coefficient and the empty
    # one, which sees only the intermodulation of theirs, at the cross-term
    # coefficient that a long run of the same scene reaches.
    stimulus = scene.channels(4 * 1500, levels, width=2.5, seed=11)
    coef_i, coef_q = crossterm_preset(empty, crossterm_tap, echo_tap, gain, stimulus)
    configure_cubic(case, empty, crossterm_tap, echo_tap, gain, coef_i, coef_q, enable)
    others = tuple(k for k in range(CHANNELS) if k != empty)
    case.echo = scene.Echo(gain=gain, delay=ECHO_DELAY, cubic=1.1e-9, channels=(empty,), sources=others)
    source = Source(stimulus)
    case.resume()
    case.traffic(source.take(4 * converge))
    case.stop_traffic()
    case.write(CAP_CTRL, 0x100 | empty, bound="c")
    case.resume()
    case.traffic(source.take(4 * (measure + 8)))
    case.stop_traffic()

    # Large fixed cross-term tap in channel 1
    # One LSB of c_1 moves e_1 by about 12 LSB, so that an error in the
    # carry-save bits of channel 1's cross-term reaches wbo.
    held = case.model.trace(1, "e")
    large = 200000
    case.write_tap(1, 0, 1, tap(1, 1, 2, large, -large))
    case.set_ctrl(1, 12, False)
    case.resume()
    case.traffic(source.take(4 * crossterm))
    case.stop_traffic()
    e_1 = case.model.trace(1, "e")[len(held):, 1:]
    c_1 = case.model.trace(1, "c_f")[-crossterm:, 1:]
    if ((e_1 == 32767) | (e_1 == -32768)).any():
        raise ValueError("cubic_echo: e of channel 1 reaches its rails under the large cross-term tap")
    if np.sqrt(np.mean((c_1.astype(float) * large / (1 << 14)) ** 2)) < 1000.0:
        raise ValueError("cubic_echo: channel 1's cross-term estimate is too small")
    check_buffered(case, range(CHANNELS))
    case.enable_idle(0x0, started=range(CHANNELS), settle=False)

    y = case.model.trace(empty, "y")
    e = case.model.trace(empty, "e")
    rows = slice(converge, converge + measure)
    if int(y[converge][0]) != converge:
        raise ValueError("cubic_echo: capture does not start where planned")
    case.fabric_clock(True)
    rx = case.ops
    for word, row in enumerate(y[rows]):
        case.read(CAP_RX + 4 * word, sample_word(row))
    tx = case.ops
    for word, row in enumerate(e[rows]):
        case.read(CAP_TX + 4 * word, sample_word(row))
    case.fabric_clock(False)
    power = lambda part: float(np.sum(part[:, 1].astype(float) ** 2 + part[:, 2].astype(float) ** 2))
    depth = 10 * math.log10(power(y[rows]) / power(e[rows]))
    if depth < 20.0:
        raise ValueError(f"cubic_echo: the model cancels only {depth:.2f} dB")
    case.figures.append(("depth", rx, tx, measure, 0, 0, round(depth * 1000), 20000))


BUILDS = {
    "workload": build_workload,
    "core_reset": build_core_reset,
    "fabric_reset": build_fabric_reset,
    "echo_taps": build_echo_taps,
    "enable_disable": build_enable_disable,
    "tap_access": build_tap_access,
    "overrun": build_overrun,
    "saturation": build_saturation,
    "capture": build_capture,
    "ahb_errors": build_ahb_errors,
    "tones": build_tones,
    "cubic_echo": build_cubic_echo,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's cases from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES, help="folder for the case files")
    options = parser.parse_args()
    unknown = [name for name in options.runs if name not in BUILDS]
    if unknown:
        parser.error(f"unknown runs: {', '.join(unknown)}")
    options.out.mkdir(parents=True, exist_ok=True)
    for name in options.runs or BUILDS:
        generate(name, BUILDS[name], options.out)


if __name__ == "__main__":
    main()
