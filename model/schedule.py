#!/usr/bin/env python3
"""Operation schedule of the Whistler-LSS datapath: binding, checks, package and tables."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "lss_schedule_pkg.sv"

# Front end and back end of the latency budget, in cycles
FRONT_CYCLES = 5
BACK_CYCLES = 4
LATENCY_BOUND = 72

FMA_LATENCY = 2
RECIP_LATENCY = 4

UNITS = ("engine", "discriminant", "recip", "root", "constant")


# Values
#
# kind: constant (always direct), input (issue bus at time 0), fma, recip (result of an
# operation), flag (evaluated in root selection, usable from the next cycle on).
VALUES = []


def value(name, unit, kind, width=32):
    if all(entry["name"] != name for entry in VALUES):
        VALUES.append({"name": name, "unit": unit, "kind": kind, "width": width})


for name in ("zero", "one", "minus_two"):
    value(name, "constant", "constant")
for vector in ("a", "b", "o", "d"):
    for axis in "xyz":
        value(f"{vector}_{axis}", "engine", "input")
value("ra", "engine", "input")
value("rb", "engine", "input")
value("tmin", "root", "input")

CONSTANT_BITS = {"zero": 0x00000000, "one": 0x3F800000, "minus_two": 0xC0000000}


# Operations of each lane count: result name -> operands; an operand is (value, negated) or
# ("special", name). Three and four lanes solve the cone and both caps around a. Two lanes solve
# the cone around the axis point nearest the ray and the cap at b around b, so a value can have one
# producer per form.
LANE_COUNTS = (2, 3, 4)
AROUND_A = (3, 4)
NEAREST = (2,)
OPS = {lanes: {} for lanes in LANE_COUNTS}
LABELS = {lanes: {} for lanes in LANE_COUNTS}


def fma(label, result, unit, x, y, z, lane_counts=LANE_COUNTS):
    value(result, unit, "fma")
    for lanes in lane_counts:
        OPS[lanes][result] = {"unit": unit, "type": "fma", "x": x, "y": y, "z": z}
        LABELS[lanes][result] = label


def recip(label, result, function, x, lane_counts=LANE_COUNTS):
    value(result, "recip", "recip")
    for lanes in lane_counts:
        OPS[lanes][result] = {"unit": "recip", "type": "recip", "function": function, "x": x}
        LABELS[lanes][result] = label


def pos(name):
    return (name, False)


def neg(name):
    return (name, True)


def special(name):
    return ("special", name)


ONE = pos("one")
ZERO = pos("zero")

# Coefficient engine
for index, axis in enumerate("xyz"):
    fma(f"E{1 + index}", f"ba_{axis}", "engine", pos(f"b_{axis}"), ONE, neg(f"a_{axis}"))
for index, axis in enumerate("xyz"):
    fma(f"E{4 + index}", f"oa_{axis}", "engine", pos(f"o_{axis}"), ONE, neg(f"a_{axis}"))
fma("E7", "rr", "engine", pos("ra"), ONE, neg("rb"))


def dot(first_label, name, left, right):
    partial = [f"{name}_p1", f"{name}_p2", name]
    addend = ZERO
    for index, axis in enumerate("xyz"):
        fma(f"E{first_label + index}", partial[index], "engine",
            pos(f"{left}_{axis}"), pos(f"{right}_{axis}"), addend)
        addend = pos(partial[index])


dot(8, "m3", "d", "oa")
for index, axis in enumerate("xyz"):
    fma(f"E{11 + index}", f"os_{axis}", "engine", neg("m3"), pos(f"d_{axis}"), pos(f"oa_{axis}"))
dot(14, "m0", "ba", "ba")
dot(17, "m1", "ba", "os")
dot(20, "m2", "ba", "d")
dot(23, "m5", "os", "os")
fma("E26", "ra2", "engine", pos("ra"), pos("ra"), ZERO, AROUND_A)
fma("E26", "cross2", "engine", neg("m2"), pos("m2"), pos("m0"), NEAREST)
fma("E27", "q", "engine", pos("rr"), pos("ra"), ZERO)
fma("E28", "d2", "engine", neg("rr"), pos("rr"), pos("m0"))
fma("E29", "c5", "engine", neg("ra"), pos("ra"), pos("m5"))
fma("E30", "g", "engine", neg("rb"), pos("rb"), pos("m5"), AROUND_A)
fma("E30", "rb2", "engine", pos("rb"), pos("rb"), ZERO, NEAREST)

# Frame of the two-lane cone. The frame point f = a + frame*ba is the axis point nearest the ray,
# with frame = m1 / |ba x d|^2 limited to [0, 1], and of is the ray point nearest f, so every
# cone term scales with the length times the ray's distance from the axis. The limit is applied
# where frame is stored, from flags of m1 and cross2 (see CLAMPED).
for index, axis in enumerate("xyz"):
    fma(f"F{1 + index}", f"perp_{axis}", "discriminant", neg("m2"), pos(f"d_{axis}"), pos(f"ba_{axis}"),
        NEAREST)
recip("Q5", "rcross", "rcp", pos("cross2"), NEAREST)
fma("F4", "frame", "discriminant", pos("m1"), pos("rcross"), ZERO, NEAREST)
fma("F5", "m1f", "discriminant", neg("frame"), pos("cross2"), pos("m1"), NEAREST)
fma("F6", "rf", "discriminant", neg("frame"), pos("rr"), pos("ra"), NEAREST)
for index, axis in enumerate("xyz"):
    fma(f"F{7 + index}", f"of_{axis}", "discriminant", neg("frame"), pos(f"perp_{axis}"), pos(f"os_{axis}"),
        NEAREST)
addend = ZERO
for index, (axis, partial) in enumerate(zip("xyz", ("m5f_p1", "m5f_p2", "m5f"))):
    fma(f"F{10 + index}", partial, "discriminant", pos(f"of_{axis}"), pos(f"of_{axis}"), addend, NEAREST)
    addend = pos(partial)
fma("F13", "qf", "discriminant", pos("rr"), pos("rf"), ZERO, NEAREST)
fma("F14", "uf", "discriminant", pos("qf"), ONE, neg("m1f"), NEAREST)
fma("F15", "sf", "root", pos("uf"), ONE, pos("qf"), NEAREST)
fma("F16", "rf2", "root", pos("rf"), pos("rf"), ZERO, NEAREST)
fma("F17", "m0rf2", "root", pos("m0"), pos("rf2"), ZERO, NEAREST)
fma("F18", "p2f", "root", pos("m1f"), pos("sf"), neg("m0rf2"), NEAREST)

# h = k1^2 - k0*k2 regrouped so that only its last operation waits for m5f:
# h = rf*(d2*cross2*rf - 2*rr*d2*m1f) + d2*m1f^2 - (k2*d2)*m5f
fma("F19", "d2c", "root", pos("d2"), pos("cross2"), ZERO, NEAREST)
fma("F20", "rr2", "root", pos("rr"), pos("minus_two"), ZERO, NEAREST)
fma("F21", "rrd2", "root", pos("rr2"), pos("d2"), ZERO, NEAREST)
fma("F22", "hy", "discriminant", pos("rrd2"), pos("m1f"), ZERO, NEAREST)
fma("F23", "hx", "discriminant", pos("d2c"), pos("rf"), pos("hy"), NEAREST)
fma("F24", "hz", "root", pos("d2"), pos("m1f"), ZERO, NEAREST)
fma("F25", "hz2", "discriminant", pos("m1f"), pos("hz"), ZERO, NEAREST)
fma("F26", "ha", "discriminant", pos("rf"), pos("hx"), pos("hz2"), NEAREST)

# Back to the frame of a for the slab test, y = t*m2 + yf, and to the ray origin, tf = t + tf_shift
fma("F27", "yf0", "root", pos("m1f"), ONE, neg("q"), NEAREST)
fma("F28", "yf", "root", pos("frame"), pos("m0"), pos("yf0"), NEAREST)
fma("F29", "tf_shift", "root", pos("frame"), pos("m2"), neg("m3"), NEAREST)

# Discriminant
fma("D1", "k2", "discriminant", neg("m2"), pos("m2"), pos("d2"))
fma("D2", "u", "discriminant", pos("q"), ONE, neg("m1"), AROUND_A)
fma("F30", "hb", "discriminant", pos("k2"), pos("d2"), ZERO, NEAREST)
fma("D3", "k1", "discriminant", pos("m2"), pos("u"), ZERO, AROUND_A)
fma("F31", "k1", "discriminant", pos("m2"), pos("uf"), ZERO, NEAREST)
fma("D4", "s", "discriminant", pos("u"), ONE, pos("q"), AROUND_A)
fma("D5", "p", "discriminant", pos("d2"), pos("m5"), ZERO, AROUND_A)
fma("D6", "p2", "discriminant", neg("m0"), pos("ra2"), pos("p"), AROUND_A)
fma("D7", "k0", "discriminant", pos("m1"), pos("s"), pos("p2"), AROUND_A)
fma("F32", "k0", "discriminant", pos("d2"), pos("m5f"), pos("p2f"), NEAREST)
fma("D8", "r", "discriminant", neg("k0"), pos("k2"), ZERO, AROUND_A)
fma("D9", "h", "discriminant", pos("k1"), pos("k1"), pos("r"), AROUND_A)
fma("F33", "h", "discriminant", neg("hb"), pos("m5f"), pos("ha"), NEAREST)

# Cap at b. Three and four lanes subtract terms of the squared length. Two lanes take the ray
# point nearest b, pb = os - ba + m2*d = os - perp, and form rb^2 - |pb|^2.
fma("D10", "e", "discriminant", pos("m1"), pos("minus_two"), pos("m0"), AROUND_A)
fma("D11", "c7", "discriminant", pos("e"), ONE, pos("g"), AROUND_A)
for index, axis in enumerate("xyz"):
    fma(f"D{10 + index}", f"pb_{axis}", "discriminant", pos(f"os_{axis}"), ONE, neg(f"perp_{axis}"),
        NEAREST)
addend = pos("rb2")
for index, (axis, partial) in enumerate(zip("xyz", ("h2_p1", "h2_p2", "h2"))):
    fma(f"D{13 + index}", partial, "discriminant", neg(f"pb_{axis}"), pos(f"pb_{axis}"), addend, NEAREST)
    addend = pos(partial)
# The value order must put every input before its readers in both forms, so h2 follows the
# partial sums of the two-lane form as well as c7
fma("D12", "h2", "discriminant", pos("m2"), pos("m2"), neg("c7"), AROUND_A)

# Flags of root selection, each evaluated from the listed values
FLAGS = {
    "bad": [],
    "k1_negative": ["k1"],
    "h_flags": ["h"],
    "c5_zero": ["c5"],
    "h2_zero": ["h2"],
    "cap_kind": ["t1", "t2", "c5", "h2"],
    "t_nan": ["t"],
}
FLAG_WIDTH = {"h_flags": 2, "cap_kind": 2}

# Operand modifiers, each evaluated in the cycle of the one operation that uses it
SPECIALS = {
    "h_signed": ("root", ["h", "k1_negative"]),
    "h_root": ("root", ["rh", "h_flags"]),
    "rcp_operand": ("recip", ["w", "k2", "k1_negative"]),
    "t_numerator": ("root", ["k0", "w", "k1_negative"]),
    "h1_root": ("root", ["rh1", "c5_zero"]),
    "h2_root": ("root", ["rh2", "h2_zero"]),
    "t_cap": ("root", ["t1", "t2", "cap_kind"]),
}

# Reciprocal unit
recip("Q1", "rh", "rsqrt", pos("h"))
recip("Q2", "rh1", "rsqrt", neg("c5"))
recip("Q3", "rh2", "rsqrt", pos("h2"))

# Root selection. R6 is done twice, on the cone root beside R3 and early on the chosen cap
# root, and the final select gives exactly fma(tsel, 1.0, -m3). The shifted origin lies at
# ray parameter -m3, so m3 is subtracted.
fma("R1", "w", "root", special("h_signed"), special("h_root"), neg("k1"))
recip("Q4", "rc", "rcp", special("rcp_operand"))
fma("R2", "t", "root", special("t_numerator"), pos("rc"), ZERO)
fma("R3", "y", "root", pos("t"), pos("m2"), neg("u"), AROUND_A)
fma("R3", "y", "root", pos("t"), pos("m2"), pos("yf"), NEAREST)
fma("R4", "t1", "root", pos("c5"), special("h1_root"), ZERO)
fma("R5", "t2", "root", neg("h2"), special("h2_root"), pos("m2"))
fma("R6", "tf_cone", "root", pos("t"), ONE, neg("m3"), AROUND_A)
fma("R6", "tf_cone", "root", pos("t"), ONE, pos("tf_shift"), NEAREST)
fma("R6'", "tf_cap", "root", special("t_cap"), ONE, neg("m3"))

for name in FLAGS:
    value(name, "root", "flag", FLAG_WIDTH.get(name, 1))

# Values limited where they are stored, from flags formed in the discriminant unit as soon as the
# listed values exist: frame reads 0 when m1 is not above 0 (or NaN), and 1 when m1 > cross2
CLAMPED = {2: {"frame": ["m1", "cross2"]}, 3: {}, 4: {}}

# Result token, formed from these values in the final cycle
FINAL = ["y", "tf_cone", "tf_cap", "d2", "tmin", "h_flags", "t_nan", "cap_kind", "bad"]

# Tag that rides with the test: slot, id, opaque
TAG_WIDTH = 8 + 24 + 1

VALUE = {entry["name"]: entry for entry in VALUES}
VALUE_INDEX = {entry["name"]: index for index, entry in enumerate(VALUES)}
SPECIAL_INDEX = {name: index for index, name in enumerate(SPECIALS)}
OP_ORDER = {lanes: [name for name in VALUE if name in OPS[lanes]] for lanes in LANE_COUNTS}
# Critical chains, around a (u to r) and around the nearest axis point (frame to m5f)
CRITICAL = ["oa_x", "m3", "os_x", "m1", "u", "s", "k0", "r", "frame", "of_x", "m5f_p1", "m5f_p2", "m5f",
            "h", "rh", "w", "rc", "t", "y"]


def resources(lanes):
    """Resources of each unit: engine lanes, two FMAs each in discriminant and root, one recip."""
    return {"engine": lanes, "discriminant": 2, "root": 2, "recip": 1}


def interval(lanes):
    return -(-30 // lanes)


def discriminant_count(lanes):
    return 29 if lanes in NEAREST else 12


def op_inputs(lanes, name):
    """Values read by an operation, including the arguments of its modifiers."""
    op = OPS[lanes][name]
    names = []
    for port in ("x", "y", "z"):
        operand = op.get(port)
        if operand is None:
            continue
        if operand[0] == "special":
            names.extend(SPECIALS[operand[1]][1])
        elif VALUE[operand[0]]["kind"] != "constant":
            names.append(operand[0])
    return names


def latency(lanes, name):
    return RECIP_LATENCY if OPS[lanes][name]["type"] == "recip" else FMA_LATENCY


class Schedule:
    """One binding of every operation to a resource and a time, with everything derived from it.

    Times count cycles from the test's slot 0. A value is available at its time p: an FMA result
    in the cycle two after its operation, a recip result four after, an input at 0. A flag's time
    is the cycle in which it is evaluated, and it can be read from the next cycle on.
    """

    def __init__(self, lanes, binding):
        self.lanes = lanes
        self.interval = interval(lanes)
        self.ops = OPS[lanes]
        self.order = OP_ORDER[lanes]
        self.labels = LABELS[lanes]
        self.binding = dict(binding)
        self.derive()

    # Derivation
    def derive(self):
        period = self.interval
        self.avail = {}
        for entry in VALUES:
            if entry["kind"] in ("constant", "input"):
                self.avail[entry["name"]] = 0
        for name in self.order:
            _, _, start = self.binding[name]
            self.avail[name] = start + latency(self.lanes, name)
        self.flag_time = {}
        for name, arguments in FLAGS.items():
            self.flag_time[name] = max([self.ready(a) for a in arguments], default=0)
            self.avail[name] = self.flag_time[name]
        self.final = max(self.ready(name) for name in FINAL)

        # Every read of a value: (value, time, reader)
        self.reads = []
        for name in self.order:
            start = self.binding[name][2]
            for argument in op_inputs(self.lanes, name):
                self.reads.append((argument, start, name))
        for name, arguments in FLAGS.items():
            for argument in arguments:
                self.reads.append((argument, self.flag_time[name], name))
        for argument in FINAL:
            self.reads.append((argument, self.final, "final"))
        self.clamp_time = {}
        for name, arguments in CLAMPED[self.lanes].items():
            self.clamp_time[name] = max(self.avail[a] for a in arguments)
            for argument in arguments:
                self.reads.append((argument, self.clamp_time[name], f"{name} limit"))

        # Copies of each value, one per test in flight while it is still read
        self.copies = {}
        for entry in VALUES:
            self.copies[entry["name"]] = 0
        for argument, time, _ in self.reads:
            if VALUE[argument]["kind"] == "constant":
                continue
            if time > self.avail[argument]:
                needed = (time - self.avail[argument] - 1) // period + 1
                self.copies[argument] = max(self.copies[argument], needed)
        self.tag_copies = (self.final - 1) // period + 1

        # Sources of every operand port
        self.ports = {}
        self.negate = {}
        for name in self.order:
            op = self.ops[name]
            unit, index, start = self.binding[name]
            slot = start % period
            for port in ("x", "y", "z"):
                operand = op.get(port)
                if operand is None:
                    continue
                key = (unit, index, port)
                if operand[0] == "special":
                    source = ("special", operand[1])
                    negated = False
                else:
                    source = ("tap", operand[0], self.tap(operand[0], start))
                    negated = operand[1]
                self.ports.setdefault(key, {}).setdefault(source, set()).add(slot)
                if negated:
                    self.negate.setdefault(key, set()).add(slot)

        # Clock edges each unit must see for one test (edge e ends cycle e)
        edges = {unit: set() for unit in ("engine", "discriminant", "recip", "root")}
        for name in self.order:
            unit, _, start = self.binding[name]
            edges[unit].update(range(start - 1, start + latency(self.lanes, name)))
        for entry in VALUES:
            name = entry["name"]
            if entry["unit"] in edges:
                for copy in range(self.copies[name]):
                    edges[entry["unit"]].add(self.avail[name] + copy * period)
        for time in self.clamp_time.values():
            edges["discriminant"].add(time)
        for copy in range(self.tag_copies):
            edges["root"].add(copy * period)
        edges["root"].update((self.final, self.final + 1))
        # Root selection also keeps the interval phase for every unit, so it runs longest
        edges["root"].add(max(max(e) for e in edges.values()))
        self.window = {unit: (max(0, min(e)), max(e)) for unit, e in edges.items()}

    def ready(self, name):
        """First cycle in which a value can be read by another operation."""
        if VALUE[name]["kind"] == "flag":
            return self.flag_time[name] + 1
        return self.avail[name]

    def tap(self, name, time):
        """Tap of a value read at a time: 0 is the direct value, k is chain copy k-1."""
        if VALUE[name]["kind"] == "constant":
            return 0
        return 0 if time == self.avail[name] else (time - self.avail[name] - 1) // self.interval + 1

    # Checks
    def violations(self):
        found = []
        counts = resources(self.lanes)
        period = self.interval
        used = {}
        for name in self.order:
            unit, index, start = self.binding[name]
            if unit != self.ops[name]["unit"]:
                found.append(f"{name} bound to {unit}")
            if not 0 <= index < counts[unit]:
                found.append(f"{name} on missing resource {unit} {index}")
            if start < 0:
                found.append(f"{name} starts before slot 0")
            key = (unit, index, start % period)
            if key in used:
                found.append(f"{name} and {used[key]} share {unit} {index} slot {start % period}")
            used[key] = name
        for argument, time, reader in self.reads:
            if VALUE[argument]["kind"] == "constant":
                continue
            if time < self.ready(argument):
                if not (time == self.avail[argument] and VALUE[argument]["kind"] != "flag"):
                    found.append(f"{reader} reads {argument} at {time}, "
                                 f"available at {self.ready(argument)}")
        for name, time in self.clamp_time.items():
            if not time < self.avail[name] <= time + period:
                found.append(f"{name} stored at {self.avail[name]}, its limit flags formed at {time}")
        counts_by_unit = {u: len([n for n in self.order if self.ops[n]["unit"] == u]) for u in counts}
        if counts_by_unit["engine"] != 30 or counts_by_unit["discriminant"] != discriminant_count(self.lanes):
            found.append("operation count")
        for unit, (first, last) in self.window.items():
            if first == 0 and unit not in ("engine", "root"):
                found.append(f"{unit} needs a clock edge in the issue cycle")
        return found

    # Figures
    def register_bits(self):
        bits = sum(VALUE[n]["width"] * c for n, c in self.copies.items())
        return bits + (TAG_WIDTH + 1) * self.tag_copies

    def mux_inputs(self):
        return sum(len(sources) - 1 for sources in self.ports.values())

    def select_bits(self):
        return sum(len(sources) for sources in self.ports.values()) + len(self.negate)

    def cost(self):
        return self.register_bits() + 16 * self.mux_inputs() + self.select_bits()

    def latency_worst(self):
        """Acceptance to trv_upd_valid, uncontended, for a request that just missed slot 0."""
        return FRONT_CYCLES + (self.interval - 1) + self.final + 1 + BACK_CYCLES


# Bindings found by --search and checked on every run: result -> (unit, resource, start)
BINDINGS = {}
BINDINGS[2] = {
    'ba_x': ('engine', 1, 0),
    'ba_y': ('engine', 1, 2),
    'ba_z': ('engine', 0, 1),
    'oa_x': ('engine', 0, 0),
    'oa_y': ('engine', 1, 1),
    'oa_z': ('engine', 0, 4),
    'rr': ('engine', 1, 6),
    'm3_p1': ('engine', 0, 2),
    'm3_p2': ('engine', 1, 4),
    'm3': ('engine', 0, 6),
    'os_x': ('engine', 1, 8),
    'os_y': ('engine', 1, 9),
    'os_z': ('engine', 0, 9),
    'm0_p1': ('engine', 0, 3),
    'm0_p2': ('engine', 1, 5),
    'm0': ('engine', 0, 8),
    'm1_p1': ('engine', 0, 10),
    'm1_p2': ('engine', 0, 12),
    'm1': ('engine', 0, 14),
    'm2_p1': ('engine', 1, 3),
    'm2_p2': ('engine', 0, 5),
    'm2': ('engine', 0, 7),
    'm5_p1': ('engine', 0, 11),
    'm5_p2': ('engine', 1, 13),
    'm5': ('engine', 1, 22),
    'cross2': ('engine', 1, 10),
    'q': ('engine', 1, 14),
    'd2': ('engine', 1, 11),
    'c5': ('engine', 1, 27),
    'rb2': ('engine', 0, 13),
    'perp_x': ('discriminant', 1, 11),
    'perp_y': ('discriminant', 0, 10),
    'perp_z': ('discriminant', 1, 13),
    'rcross': ('recip', 0, 12),
    'frame': ('discriminant', 1, 16),
    'm1f': ('discriminant', 1, 18),
    'rf': ('discriminant', 1, 19),
    'of_x': ('discriminant', 0, 18),
    'of_y': ('discriminant', 1, 20),
    'of_z': ('discriminant', 0, 19),
    'm5f_p1': ('discriminant', 0, 20),
    'm5f_p2': ('discriminant', 1, 22),
    'm5f': ('discriminant', 0, 24),
    'qf': ('discriminant', 1, 21),
    'uf': ('discriminant', 0, 23),
    'sf': ('root', 1, 25),
    'rf2': ('root', 0, 25),
    'm0rf2': ('root', 1, 27),
    'p2f': ('root', 0, 29),
    'd2c': ('root', 0, 21),
    'rr2': ('root', 0, 17),
    'rrd2': ('root', 1, 19),
    'hy': ('discriminant', 0, 21),
    'hx': ('discriminant', 1, 23),
    'hz': ('root', 0, 20),
    'hz2': ('discriminant', 0, 22),
    'ha': ('discriminant', 1, 25),
    'yf0': ('root', 1, 22),
    'yf': ('root', 1, 30),
    'tf_shift': ('root', 1, 31),
    'k2': ('discriminant', 0, 14),
    'hb': ('discriminant', 0, 17),
    'k1': ('discriminant', 1, 29),
    'k0': ('discriminant', 0, 31),
    'h': ('discriminant', 1, 27),
    'pb_x': ('discriminant', 0, 13),
    'pb_y': ('discriminant', 0, 12),
    'pb_z': ('discriminant', 0, 15),
    'h2_p1': ('discriminant', 1, 15),
    'h2_p2': ('discriminant', 1, 17),
    'h2': ('discriminant', 1, 24),
    'rh': ('recip', 0, 29),
    'rh1': ('recip', 0, 30),
    'rh2': ('recip', 0, 26),
    'w': ('root', 1, 33),
    'rc': ('recip', 0, 35),
    't': ('root', 0, 39),
    'y': ('root', 1, 41),
    't1': ('root', 1, 35),
    't2': ('root', 0, 30),
    'tf_cone': ('root', 0, 41),
    'tf_cap': ('root', 1, 38),
}
BINDINGS[3] = {
    'ba_x': ('engine', 2, 1),
    'ba_y': ('engine', 1, 3),
    'ba_z': ('engine', 0, 5),
    'oa_x': ('engine', 0, 0),
    'oa_y': ('engine', 1, 1),
    'oa_z': ('engine', 0, 1),
    'rr': ('engine', 1, 7),
    'm3_p1': ('engine', 0, 2),
    'm3_p2': ('engine', 0, 4),
    'm3': ('engine', 0, 6),
    'os_x': ('engine', 2, 8),
    'os_y': ('engine', 1, 8),
    'os_z': ('engine', 0, 8),
    'm0_p1': ('engine', 0, 3),
    'm0_p2': ('engine', 2, 5),
    'm0': ('engine', 0, 7),
    'm1_p1': ('engine', 1, 10),
    'm1_p2': ('engine', 1, 12),
    'm1': ('engine', 2, 14),
    'm2_p1': ('engine', 2, 3),
    'm2_p2': ('engine', 1, 5),
    'm2': ('engine', 2, 17),
    'm5_p1': ('engine', 2, 10),
    'm5_p2': ('engine', 2, 12),
    'm5': ('engine', 1, 14),
    'ra2': ('engine', 1, 9),
    'q': ('engine', 0, 9),
    'd2': ('engine', 2, 9),
    'c5': ('engine', 2, 16),
    'g': ('engine', 1, 16),
    'k2': ('discriminant', 1, 20),
    'u': ('discriminant', 0, 16),
    'k1': ('discriminant', 1, 21),
    's': ('discriminant', 1, 18),
    'p': ('discriminant', 1, 16),
    'p2': ('discriminant', 0, 18),
    'k0': ('discriminant', 0, 20),
    'r': ('discriminant', 1, 22),
    'h': ('discriminant', 0, 24),
    'e': ('discriminant', 0, 19),
    'c7': ('discriminant', 1, 23),
    'h2': ('discriminant', 1, 25),
    'rh': ('recip', 0, 26),
    'rh1': ('recip', 0, 19),
    'rh2': ('recip', 0, 27),
    'w': ('root', 1, 30),
    'rc': ('recip', 0, 32),
    't': ('root', 0, 36),
    'y': ('root', 0, 38),
    't1': ('root', 0, 32),
    't2': ('root', 0, 31),
    'tf_cone': ('root', 1, 38),
    'tf_cap': ('root', 1, 35),
}
BINDINGS[4] = {
    'ba_x': ('engine', 3, 0),
    'ba_y': ('engine', 1, 3),
    'ba_z': ('engine', 1, 1),
    'oa_x': ('engine', 1, 0),
    'oa_y': ('engine', 3, 1),
    'oa_z': ('engine', 0, 0),
    'rr': ('engine', 1, 7),
    'm3_p1': ('engine', 1, 2),
    'm3_p2': ('engine', 0, 4),
    'm3': ('engine', 1, 6),
    'os_x': ('engine', 2, 8),
    'os_y': ('engine', 2, 10),
    'os_z': ('engine', 2, 9),
    'm0_p1': ('engine', 0, 3),
    'm0_p2': ('engine', 0, 5),
    'm0': ('engine', 1, 13),
    'm1_p1': ('engine', 0, 10),
    'm1_p2': ('engine', 1, 12),
    'm1': ('engine', 3, 14),
    'm2_p1': ('engine', 3, 7),
    'm2_p2': ('engine', 0, 9),
    'm2': ('engine', 2, 14),
    'm5_p1': ('engine', 3, 10),
    'm5_p2': ('engine', 3, 12),
    'm5': ('engine', 0, 14),
    'ra2': ('engine', 2, 13),
    'q': ('engine', 2, 12),
    'd2': ('engine', 0, 15),
    'c5': ('engine', 3, 19),
    'g': ('engine', 2, 19),
    'k2': ('discriminant', 1, 20),
    'u': ('discriminant', 1, 16),
    'k1': ('discriminant', 1, 18),
    's': ('discriminant', 1, 19),
    'p': ('discriminant', 1, 17),
    'p2': ('discriminant', 0, 19),
    'k0': ('discriminant', 0, 21),
    'r': ('discriminant', 1, 23),
    'h': ('discriminant', 0, 25),
    'e': ('discriminant', 0, 16),
    'c7': ('discriminant', 1, 21),
    'h2': ('discriminant', 0, 23),
    'rh': ('recip', 0, 27),
    'rh1': ('recip', 0, 21),
    'rh2': ('recip', 0, 30),
    'w': ('root', 0, 31),
    'rc': ('recip', 0, 34),
    't': ('root', 0, 38),
    'y': ('root', 0, 40),
    't1': ('root', 0, 33),
    't2': ('root', 1, 34),
    'tf_cone': ('root', 1, 40),
    'tf_cap': ('root', 1, 38),
}


# Search
def latest_starts(lanes, target):
    """Latest start of every operation for a final cycle at target, ignoring resources."""
    latest_ready = {}

    def need(name, time):
        latest_ready[name] = min(latest_ready.get(name, time), time)

    for name in FINAL:
        need(name, target)
    latest = {}
    # Readers come after their inputs in the operation order, except flags, so sweep until stable
    for _ in range(len(OP_ORDER[lanes]) + len(FLAGS)):
        for name in reversed(OP_ORDER[lanes]):
            if name in latest_ready:
                latest[name] = latest_ready[name] - latency(lanes, name)
                for argument in op_inputs(lanes, name):
                    need(argument, latest[name])
        for name, arguments in FLAGS.items():
            if name in latest_ready:
                for argument in arguments:
                    need(argument, latest_ready[name] - 1)
    return latest


def asap_final(lanes):
    """Final cycle with unlimited resources, the lower bound of every binding."""
    binding = {}
    avail = {e["name"]: 0 for e in VALUES if e["kind"] in ("constant", "input")}
    flag_time = {}

    def ready(name):
        if VALUE[name]["kind"] == "flag":
            return flag_time[name] + 1
        return avail[name]

    for name in FLAGS:
        if not FLAGS[name]:
            flag_time[name] = 0
    while len(binding) < len(OP_ORDER[lanes]):
        for name in OP_ORDER[lanes]:
            if name in binding:
                continue
            try:
                start = max([ready(a) for a in op_inputs(lanes, name)], default=0)
            except KeyError:
                continue
            binding[name] = start
            avail[name] = start + latency(lanes, name)
        for name, arguments in FLAGS.items():
            if name not in flag_time and all(a in avail or a in flag_time for a in arguments):
                try:
                    flag_time[name] = max(ready(a) for a in arguments)
                except KeyError:
                    pass
    return max(ready(name) for name in FINAL)


def precedence(lanes):
    """Edges (before, after, delay): start(after) >= start(before) + delay; "final" is the end."""
    producers = {}
    for name in OP_ORDER[lanes]:
        producers[name] = [(name, latency(lanes, name))]
    for name, arguments in FLAGS.items():
        producers[name] = [(p, d + 1) for a in arguments for p, d in producers[a]]
    edges = set()
    for name in OP_ORDER[lanes]:
        for argument in op_inputs(lanes, name):
            for before, delay in producers.get(argument, []):
                edges.add((before, name, delay))
    for argument in FINAL:
        for before, delay in producers.get(argument, []):
            edges.add((before, "final", delay))
    return sorted(edges)


def first_schedule(lanes, target, rng, node_limit=20000):
    """Depth-first search for start times that fit every unit's slots, or None.

    The operations with the least slack are placed first, each between the bounds that its
    placed neighbours allow. Resources are given out afterwards in order of start time.
    """
    period = interval(lanes)
    counts = resources(lanes)
    edges = precedence(lanes)
    earliest = {name: 0 for name in OP_ORDER[lanes]}
    for _ in OP_ORDER[lanes]:
        for before, after, delay in edges:
            if after != "final":
                earliest[after] = max(earliest[after], earliest[before] + delay)
    latest = {name: target for name in OP_ORDER[lanes]}
    for _ in OP_ORDER[lanes]:
        for before, after, delay in edges:
            bound = target if after == "final" else latest[after]
            latest[before] = min(latest[before], bound - delay)
    if any(earliest[n] > latest[n] for n in OP_ORDER[lanes]):
        return None
    order = sorted(OP_ORDER[lanes], key=lambda n: (latest[n] - earliest[n], earliest[n], rng.random()))
    incoming = {name: [] for name in OP_ORDER[lanes]}
    outgoing = {name: [] for name in OP_ORDER[lanes]}
    for before, after, delay in edges:
        if after != "final":
            incoming[after].append((before, delay))
            outgoing[before].append((after, delay))
    start = {}
    usage = {}
    nodes = [0]

    def place(position):
        if position == len(order):
            return True
        nodes[0] += 1
        if nodes[0] > node_limit:
            return False
        name = order[position]
        unit = OPS[lanes][name]["unit"]
        low = max([earliest[name]] + [start[b] + d for b, d in incoming[name] if b in start])
        high = min([latest[name]] + [start[a] - d for a, d in outgoing[name] if a in start])
        times = list(range(low, high + 1))
        times.sort(key=lambda t: t + rng.random() * 1.5)
        for time in times:
            key = (unit, time % period)
            if usage.get(key, 0) >= counts[unit]:
                continue
            usage[key] = usage.get(key, 0) + 1
            start[name] = time
            if place(position + 1):
                return True
            usage[key] -= 1
            del start[name]
        return False

    if not place(0):
        return None
    binding = {}
    taken = set()
    for name in sorted(OP_ORDER[lanes], key=lambda n: start[n]):
        unit = OPS[lanes][name]["unit"]
        index = next(i for i in range(counts[unit]) if (unit, i, start[name] % period) not in taken)
        taken.add((unit, index, start[name] % period))
        binding[name] = (unit, index, start[name])
    schedule = Schedule(lanes, binding)
    if schedule.final > target or schedule.violations():
        return None
    return schedule


def improve(schedule, target, rng, steps):
    """Simulated annealing on register and multiplexer cost at a fixed final cycle."""
    lanes = schedule.lanes
    period = schedule.interval
    counts = resources(lanes)
    best = schedule
    current = schedule
    temperature = 200.0
    for step in range(steps):
        binding = dict(current.binding)
        name = rng.choice(OP_ORDER[lanes])
        unit, _, start = binding[name]
        if rng.random() < 0.3:
            # Swap with another operation of the same unit
            other = rng.choice([n for n in OP_ORDER[lanes] if OPS[lanes][n]["unit"] == unit])
            binding[name], binding[other] = binding[other], binding[name]
        else:
            time = max(0, start + rng.randint(-period, period))
            index = rng.randrange(counts[unit])
            occupant = [n for n, b in binding.items() if b[0] == unit and b[1] == index
                        and b[2] % period == time % period and n != name]
            if occupant:
                binding[occupant[0]] = (unit, binding[name][1], binding[name][2])
            binding[name] = (unit, index, time)
        candidate = Schedule(lanes, binding)
        if candidate.final > target or candidate.violations():
            continue
        delta = candidate.cost() - current.cost()
        if delta <= 0 or rng.random() < pow(2.718, -delta / temperature):
            current = candidate
            if current.cost() < best.cost():
                best = current
        temperature = max(1.0, temperature * 0.9995)
    return best


def search(lanes, seed, restarts, steps):
    rng = random.Random(seed)
    target = asap_final(lanes) - 1
    start = None
    while start is None:
        target += 1
        for _ in range(restarts):
            start = first_schedule(lanes, target, rng)
            if start is not None:
                break
    # Hand a few starts to the annealer and keep the cheapest
    best = improve(start, target, rng, steps)
    for _ in range(3):
        other = first_schedule(lanes, target, rng)
        if other is not None:
            other = improve(other, target, rng, steps)
            if other.cost() < best.cost():
                best = other
    return best


# Package
RESOURCE_BASE = {"engine": 0, "discriminant": 4, "root": 6, "recip": 8}
RESOURCE_COUNT = 9
PORT_NAMES = ("x", "y", "z")
UNIT_ORDER = ("engine", "discriminant", "recip", "root")


def sv_name(name):
    return "V_" + name.upper().replace("'", "")


def sv_array(values):
    return "'{" + ", ".join(str(v) for v in values) + "}"


def tables(schedule, taps_per_value, port_sources):
    """Flat tables of one binding, in the package's layout."""
    period = schedule.interval
    times = [schedule.avail.get(e["name"], 0) for e in VALUES]
    copies = [schedule.copies[e["name"]] for e in VALUES]
    resource = []
    for entry in VALUES:
        name = entry["name"]
        if name in schedule.ops:
            unit, index, _ = schedule.binding[name]
            resource.append(RESOURCE_BASE[unit] + index)
        else:
            resource.append(-1)
    port_source = []
    port_mask = []
    port_negate = []
    for resource_index in range(RESOURCE_COUNT):
        unit = next(u for u, b in RESOURCE_BASE.items()
                    if b <= resource_index < b + (4 if u == "engine" else 2 if u != "recip" else 1))
        index = resource_index - RESOURCE_BASE[unit]
        for port in PORT_NAMES:
            sources = schedule.ports.get((unit, index, port), {})
            row_source = []
            row_mask = []
            for source, slots in sorted(sources.items(), key=lambda s: min(s[1])):
                if source[0] == "special":
                    row_source.append(f"TAPS + S_{source[1].upper()}")
                else:
                    row_source.append(f"{sv_name(source[1])} * TAPS_PER_VALUE + {source[2]}")
                row_mask.append(sum(1 << s for s in slots))
            row_source += ["-1"] * (port_sources - len(row_source))
            row_mask += [0] * (port_sources - len(row_mask))
            port_source.append(row_source)
            port_mask.append(row_mask)
            port_negate.append(sum(1 << s for s in schedule.negate.get((unit, index, port), set())))
    rsqrt = 0
    recip_times = []
    for name in schedule.order:
        if schedule.ops[name]["type"] == "recip":
            start = schedule.binding[name][2]
            recip_times.append(start)
            if schedule.ops[name]["function"] == "rsqrt":
                rsqrt |= 1 << (start % period)
    windows = [schedule.window[u] for u in UNIT_ORDER]
    return {
        "VALUE_TIME": times, "VALUE_COPIES": copies, "VALUE_RESOURCE": resource,
        "PORT_SOURCE": port_source, "PORT_MASK": port_mask, "PORT_NEGATE": port_negate,
        "RECIP_RSQRT": rsqrt, "RECIP_START": recip_times,
        "FINAL": schedule.final, "TAG_COPIES": schedule.tag_copies,
        "WINDOW_FIRST": [w[0] for w in windows], "WINDOW_LAST": [w[1] for w in windows],
    }


def case_function(out, name, arguments, key, cases, default):
    """A function whose result is picked by LANES and then by its argument."""
    out(f"  function automatic int {name}({', '.join('int ' + a for a in arguments)});")
    out("    case (LANES)")
    for lanes, entries in cases:
        out(f"      {lanes}: begin")
        out(f"        case ({key})")
        grouped = {}
        for label, result in entries:
            if str(result) != str(default):
                grouped.setdefault(str(result), []).append(str(label))
        for result, labels in grouped.items():
            text = ", ".join(labels)
            while len(text) > 80:
                cut = text.rfind(", ", 0, 80)
                out(f"          {text[:cut + 1]}")
                text = text[cut + 2:]
            out(f"          {text}: return {result};")
        out(f"          default: return {default};")
        out("        endcase")
        out("      end")
    out(f"      default: return {default};")
    out("    endcase")
    out("  endfunction")
    out("")


def package(schedules):
    taps_per_value = max(max(s.copies.values()) for s in schedules) + 1
    port_sources = max(len(v) for s in schedules for v in s.ports.values())
    built = [(s.lanes, tables(s, taps_per_value, port_sources)) for s in schedules]
    names = [sv_name(e["name"]) for e in VALUES]
    lines = []
    out = lines.append
    out("// Generated by model/schedule.py from its stored bindings, do not edit")
    out("package lss_schedule_pkg;")
    out("")
    out("  import lss_pkg::LANES;")
    out("  import lss_pkg::INTERVAL;")
    out("")
    out("  localparam int INTERVAL_BITS = $clog2(INTERVAL);")
    out(f"  localparam int FMA_LATENCY = {FMA_LATENCY};")
    out(f"  localparam int RECIP_LATENCY = {RECIP_LATENCY};")
    out("")
    out("  // Units")
    for index, unit in enumerate(UNITS):
        out(f"  localparam int UNIT_{unit.upper()} = {index};")
    out("")
    out("  // Values")
    for index, name in enumerate(names):
        out(f"  localparam int {name} = {index};")
    out(f"  localparam int VALUES = {len(VALUES)};")
    out(f"  localparam int TAPS_PER_VALUE = {taps_per_value};")
    out("  localparam int TAPS = VALUES * TAPS_PER_VALUE;")
    out(f"  localparam int TAG_WIDTH = {TAG_WIDTH};")
    out("")
    out("  // Operand modifiers, numbered after the taps")
    for index, name in enumerate(SPECIALS):
        out(f"  localparam int S_{name.upper()} = {index};")
    out(f"  localparam int SPECIALS = {len(SPECIALS)};")
    out("")
    out("  // Resources, each with ports x, y and z")
    for unit, base in RESOURCE_BASE.items():
        out(f"  localparam int RESOURCE_{unit.upper()} = {base};")
    out(f"  localparam int RESOURCES = {RESOURCE_COUNT};")
    out("  localparam int PORTS = RESOURCES * 3;")
    out(f"  localparam int PORT_SOURCES = {port_sources};")
    out("")

    # Values, the same for every lane count
    single = [(lanes, None) for lanes in (2, 3, 4)]
    out("  // Unit, width and flag mark of each value")
    out("  function automatic int value_unit(int value);")
    out("    case (value)")
    for unit in UNITS:
        labels = [n for n, e in zip(names, VALUES) if e["unit"] == unit]
        text = ", ".join(labels)
        while len(text) > 80:
            cut = text.rfind(", ", 0, 80)
            out(f"      {text[:cut + 1]}")
            text = text[cut + 2:]
        out(f"      {text}: return UNIT_{unit.upper()};")
    out("      default: return UNIT_CONSTANT;")
    out("    endcase")
    out("  endfunction")
    out("")
    out("  function automatic int value_width(int value);")
    out("    case (value)")
    for width in sorted({e["width"] for e in VALUES if e["width"] != 32}):
        labels = [n for n, e in zip(names, VALUES) if e["width"] == width]
        out(f"      {', '.join(labels)}: return {width};")
    out("      default: return 32;")
    out("    endcase")
    out("  endfunction")
    out("")
    out("  function automatic int value_flag(int value);")
    out("    case (value)")
    out(f"      {', '.join(n for n, e in zip(names, VALUES) if e['kind'] == 'flag')}: return 1;")
    out("      default: return 0;")
    out("    endcase")
    out("  endfunction")
    out("")

    # Tables of each lane count
    out("  // Cycle of each value: result of an operation, flag evaluation, 0 for inputs")
    case_function(out, "value_time", ["value"], "value",
                  [(l, list(zip(names, t["VALUE_TIME"]))) for l, t in built], 0)
    out("  // Copies of each value, one per test in flight while it is read")
    case_function(out, "value_copies", ["value"], "value",
                  [(l, list(zip(names, t["VALUE_COPIES"]))) for l, t in built], 0)
    out("  // Resource of the operation that produces each value")
    case_function(out, "value_resource", ["value"], "value",
                  [(l, list(zip(names, t["VALUE_RESOURCE"]))) for l, t in built], -1)
    out("  // Sources of operand port 3 * resource + (x, y, z): a tap, TAPS + modifier, or -1")
    case_function(out, "port_source", ["port", "index"], f"port * {port_sources} + index",
                  [(l, [(str(p * port_sources + i), v) for p, row in enumerate(t["PORT_SOURCE"])
                        for i, v in enumerate(row)]) for l, t in built], "-1")
    out("  // Slots in which each source is selected, one bit per slot")
    case_function(out, "port_mask", ["port", "index"], f"port * {port_sources} + index",
                  [(l, [(str(p * port_sources + i), f"'h{v:x}")
                        for p, row in enumerate(t["PORT_MASK"]) for i, v in enumerate(row) if v])
                   for l, t in built], 0)
    out("  // Slots in which each port negates its operand")
    case_function(out, "port_negate", ["port"], "port",
                  [(l, [(str(p), f"'h{v:x}") for p, v in enumerate(t["PORT_NEGATE"]) if v])
                   for l, t in built], 0)
    out("  // Cycles of the recip evaluations")
    case_function(out, "recip_start", ["index"], "index",
                  [(l, list(enumerate(t["RECIP_START"]))) for l, t in built], 0)
    out("  // Clock windows of the units, first and last edge")
    case_function(out, "window_first", ["unit"], "unit",
                  [(l, [(f"UNIT_{u.upper()}", v) for u, v in zip(UNIT_ORDER, t["WINDOW_FIRST"])])
                   for l, t in built], 0)
    case_function(out, "window_last", ["unit"], "unit",
                  [(l, [(f"UNIT_{u.upper()}", v) for u, v in zip(UNIT_ORDER, t["WINDOW_LAST"])])
                   for l, t in built], 0)
    out("  // Whole-test figures")
    case_function(out, "schedule_figure", ["figure"], "figure",
                  [(l, [("0", t["FINAL"]), ("1", t["TAG_COPIES"]),
                        ("2", f"'h{t['RECIP_RSQRT']:x}"), ("3", len(t["RECIP_START"]))])
                   for l, t in built], 0)
    out("  localparam int FINAL_TIME = schedule_figure(0);")
    out("  localparam int TAG_COPIES = schedule_figure(1);")
    out("  localparam int RECIP_RSQRT_MASK = schedule_figure(2);")
    out("  localparam int RECIPS = schedule_figure(3);")
    out("  localparam int DATAPATH_LATENCY = FINAL_TIME + 1;")
    out("")
    out("  // Start of the operation that produces a value")
    out("  function automatic int op_start(int value);")
    out("    if (value_unit(value) == UNIT_RECIP) begin")
    out("      return value_time(value) - RECIP_LATENCY;")
    out("    end")
    out("    return value_time(value) - FMA_LATENCY;")
    out("  endfunction")
    out("")
    out("  // Tap of a value read in a cycle: 0 is the direct value, k is copy k - 1")
    out("  function automatic int tap_at(int value, int cycle);")
    out("    if (value_unit(value) == UNIT_CONSTANT || cycle == value_time(value)) begin")
    out("      return value * TAPS_PER_VALUE;")
    out("    end")
    out("    return value * TAPS_PER_VALUE + (cycle - value_time(value) - 1) / INTERVAL + 1;")
    out("  endfunction")
    out("")
    out("  // Intervals that a token spends in the datapath, counting the one it starts in")
    out("  localparam int AGES = window_last(UNIT_ROOT) / INTERVAL + 1;")
    out("")
    out("endpackage")
    return "\n".join(lines) + "\n"


# Tables for the schedule document
def simple_table(header, rows):
    """reStructuredText simple table."""
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join((str(c) if c != "" else "..").ljust(w)
                               for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def resource_rows(schedule, unit, count, prefix):
    period = schedule.interval
    rows = []
    for index in range(count):
        row = [f"{prefix}{index}" if count > 1 else prefix]
        for slot in range(period):
            cell = ""
            for name in schedule.order:
                b = schedule.binding[name]
                if b[0] == unit and b[1] == index and b[2] % period == slot:
                    cell = f"{schedule.labels[name]}@{b[2]}"
            row.append(cell)
        rows.append(row)
    return rows


def chain_rows(schedules):
    """Start and result cycle of each operation on the critical chain, from slot 0."""
    rows = []
    for name in CRITICAL + ["tf_cone"]:
        label = ", ".join(dict.fromkeys(s.labels[name] for s in schedules if name in s.binding))
        row = [label, name]
        for s in schedules:
            row.append(f"{s.binding[name][2]}, {s.avail[name]}" if name in s.binding else "")
        rows.append(row)
    return rows


def budget_rows(schedules):
    """Acceptance to trv_upd_valid for a request that just missed slot 0."""
    return [
        ["acceptance to slot 0, front end"] + [str(FRONT_CYCLES) for _ in schedules],
        ["wait for slot 0, worst phase"] + [str(s.interval - 1) for s in schedules],
        ["slot 0 to the result token"] + [str(s.final + 1) for s in schedules],
        ["hit record and output"] + [str(BACK_CYCLES) for _ in schedules],
        ["total"] + [str(s.latency_worst()) for s in schedules],
        ["margin to 72"] + [str(LATENCY_BOUND - s.latency_worst()) for s in schedules],
    ]


def print_tables(schedules):
    for s in schedules:
        header = ["slot"] + [str(slot) for slot in range(s.interval)]
        print(f"LANES = {s.lanes}, engine\n")
        print(simple_table(header, resource_rows(s, "engine", s.lanes, "lane ")))
        print(f"\nLANES = {s.lanes}, discriminant, recip and root selection\n")
        rows = (resource_rows(s, "discriminant", 2, "D-FMA ")
                + resource_rows(s, "recip", 1, "recip")
                + resource_rows(s, "root", 2, "R-FMA "))
        print(simple_table(header, rows))
        copies = ", ".join(f"{n} {c}" for n, c in s.copies.items() if c > 1)
        print(f"\nregisters {s.register_bits()} bits, extra mux inputs {s.mux_inputs()}, "
              f"select bits {s.select_bits()}, windows {s.window}, copies over 1: {copies}\n")
    header = ["op", "value"] + [f"LANES {s.lanes}" for s in schedules]
    print(simple_table(header, chain_rows(schedules)))
    print()
    header = ["part"] + [f"LANES {s.lanes}" for s in schedules]
    print(simple_table(header, budget_rows(schedules)))


def check_bindings():
    schedules = []
    failed = False
    for lanes in (2, 3, 4):
        if lanes not in BINDINGS:
            print(f"LANES = {lanes}: no stored binding")
            failed = True
            continue
        schedule = Schedule(lanes, BINDINGS[lanes])
        problems = schedule.violations()
        missing = set(OP_ORDER[lanes]) - set(BINDINGS[lanes])
        if missing:
            problems.append(f"unbound: {sorted(missing)}")
        if schedule.latency_worst() > LATENCY_BOUND:
            problems.append(f"worst latency {schedule.latency_worst()} over {LATENCY_BOUND}")
        for problem in problems:
            print(f"LANES = {lanes}: {problem}")
        failed |= bool(problems)
        schedules.append(schedule)
        print(f"LANES = {lanes}: interval {schedule.interval}, final cycle {schedule.final}, "
              f"worst latency {schedule.latency_worst()}, "
              f"registers {schedule.register_bits()} bits")
    return schedules, failed


def main():
    # Without options the stored bindings are checked and the package is written
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare the package with the bindings")
    parser.add_argument("--tables", action="store_true", help="print the document tables")
    parser.add_argument("--search", action="store_true", help="search for new bindings")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=15000)
    args = parser.parse_args()

    if args.search:
        for lanes in (2, 3, 4):
            best = search(lanes, args.seed, 50, args.steps)
            print(f"# LANES = {lanes}: final {best.final}, cost {best.cost()}", file=sys.stderr)
            print(f"BINDINGS[{lanes}] = {{")
            for name in OP_ORDER[lanes]:
                print(f"    {name!r}: {best.binding[name]!r},")
            print("}")
        return 0

    schedules, failed = check_bindings()
    if failed:
        return 1
    if args.tables:
        print_tables(schedules)
        return 0
    text = package(schedules)
    if args.check:
        if not PACKAGE.exists() or PACKAGE.read_text() != text:
            print(f"{PACKAGE.relative_to(ROOT)} differs from the stored bindings")
            return 1
        print(f"{PACKAGE.relative_to(ROOT)} matches the stored bindings")
        return 0
    PACKAGE.write_text(text)
    print(f"wrote {PACKAGE.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
