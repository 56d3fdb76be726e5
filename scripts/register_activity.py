#!/usr/bin/env python3
# ============================================================================
# register_activity.py : register change rates and clock gate enables
# ============================================================================
"""Usage: register_activity.py VCD --netlist NETLIST --out DIR [WINDOW]

The registers are the flip-flops of the synthesized netlist, under their
RTL names once the cell suffix ($_DFF_P_ and kin) is taken off. The VCD may
come from the RTL, where each name is a bit of a variable of the DUT, or
from that netlist, where each flop is a scope with its QN pin.

Rising clock edges are numbered from 1 at the start of the dump. A bit
changes at edge k when its value just before edge k+1 differs from its
value just before edge k. The window is a range of edges (--edges), the
edges inside a span of time (--window, in ns), or else every edge from the
first that sees the reset high to the end of the dump.

A register's clock is traced back through buffers and clock gates to a
port. Only the gates whose ENA is in the VCD count, so the gates that
synthesis inferred count on a netlist VCD alone. A gate's enable share is
the part of the window's edges that see its ENA high, and a register's
clocked share the rising edges at its clock pin over the window's edges.

Exits 1 on an input that it cannot read whole: a cut header or last line,
a clock or register missing from the VCD, or a window that the dump does
not reach."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
INDEX = re.compile(r"\[(\d+)\]$")
QUIET = 0.10


class InputError(Exception):
    pass


def split_path(name):
    """Dotted name into parts, keeping dots inside brackets."""
    parts, depth, start = [], 0, 0
    for position, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:position])
            start = position + 1
    parts.append(name[start:])
    return parts


def natural(name):
    return [int(word) if word.isdigit() else word for word in re.split(r"(\d+)", name)]


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    """Flops, clock gates and the driver of every clock-like net."""
    with open(path) as handle:
        text = handle.read()
    flops, gates, drivers = {}, {}, {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if FLOP.match(cell):
            flops[name] = {"clock": pins.get("CLK"), "output": "QN" if "QN" in pins else "Q"}
        elif GATE.match(cell):
            gates[name] = {"clock": pins.get("CLK")}
            drivers[pins.get("GCLK")] = ("gate", name, pins.get("CLK"))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            kind = "inverter" if INVERTER.match(cell) else "buffer"
            drivers[pins.get("Y")] = (kind, name, pins.get("A"))
    if not flops:
        raise InputError(f"{path}: no flip-flops found")
    return flops, gates, drivers


def trace_clock(net, drivers):
    """Gates from the root down to the net, and the root."""
    chain, inverted, seen = [], False, set()
    while net in drivers and net not in seen:
        seen.add(net)
        kind, name, source = drivers[net]
        if kind == "gate":
            chain.insert(0, name)
        elif kind == "inverter":
            inverted = not inverted
        net = source
    return chain, ("~" if inverted else "") + str(net)


def gate_kind(name):
    return "inferred" if name.startswith("clockgate$") else "xcc_icg"


# ============================================================================
# VCD header
# ============================================================================

def open_dump(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rb")
    return open(path, "rb", buffering=1 << 24)


def read_header(path):
    """Variables by full name, the scope names and the tick in ns."""
    variables = defaultdict(list)
    scopes = set()
    stack = []
    tick_ns = None
    pending = b""
    with open_dump(path) as handle:
        for raw in handle:
            if not raw.endswith(b"\n"):
                break
            pending += raw
            if b"$end" not in pending:
                continue
            words = pending.decode("ascii", "replace").split()
            pending = b""
            keyword = words[0]
            if keyword == "$scope":
                stack.append(words[2])
                scopes.add(".".join(stack))
            elif keyword == "$upscope":
                stack.pop()
            elif keyword == "$var":
                width, ident, name = int(words[2]), words[3], words[4]
                left, right = width - 1, 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    left, right = int(bounds[0]), int(bounds[-1])
                variables[".".join(stack + [name])].append((ident.encode(), width, left, right))
            elif keyword == "$timescale":
                tick_ns = timescale_ns(" ".join(words[1:-1]))
            elif keyword == "$enddefinitions":
                return variables, scopes, tick_ns or 1.0
    raise InputError("the VCD header ends before $enddefinitions")


def timescale_ns(text):
    match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise InputError(f"unreadable timescale '{text}'")
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    return int(match[1]) * scale[match[2]]


def find_bit(variables, name, bit=None):
    """(ident, position from the right, width) of one bit of a variable."""
    for ident, width, left, right in variables.get(name, ()):
        if bit is None:
            if width == 1:
                return ident, 0, width
        elif min(left, right) <= bit <= max(left, right):
            return ident, (bit - right if left >= right else right - bit), width
    return None


def find_register(variables, scope, instance, name, output, netlist_mode):
    if netlist_mode:
        return find_bit(variables, f"{scope}.{instance}.{output}")
    parts = split_path(name)
    prefix = ".".join([scope] + parts[:-1])
    index = INDEX.search(parts[-1])
    if not index:
        return find_bit(variables, f"{prefix}.{parts[-1]}")
    found = find_bit(variables, f"{prefix}.{parts[-1][:index.start()]}", int(index[1]))
    return found or find_bit(variables, f"{prefix}.{parts[-1]}")


# ============================================================================
# Value changes
# ============================================================================

def extend(value, width):
    """A VCD vector value at its full width."""
    if len(value) >= width:
        return value[-width:]
    fill = value[:1] if value[:1] in (b"x", b"z", b"X", b"Z") else b"0"
    return fill * (width - len(value)) + value


class Activity:
    """Samples before each clock edge, kept lazily for each signal."""

    def __init__(self, first, last, span):
        self.slot = {}
        self.width = []
        self.bits = []
        self.enables = []
        self.pulses = []
        self.value = []
        self.mark = []
        self.last_edge = []
        self.changes = defaultdict(int)
        self.high = defaultdict(int)
        self.rises = defaultdict(int)
        self.pulse_names = set()
        self.reset = b"x"
        self.first = first
        self.last = last
        self.span = span
        self.edges = 0
        self.first_time = None
        self.last_time = None

    # what is watched, one slot per VCD identifier
    def watch(self, found):
        ident, position, width = found
        if ident not in self.slot:
            self.slot[ident] = len(self.width)
            for column in (self.bits, self.enables, self.pulses):
                column.append(None)
            self.width.append(width)
            self.value.append(b"x")
            self.mark.append(b"x")
            self.last_edge.append(0)
        return self.slot[ident], position

    def watch_bit(self, name, found):
        index, position = self.watch(found)
        if self.bits[index] is None:
            self.bits[index] = {}
        self.bits[index][position] = name

    def watch_enable(self, name, found):
        index, _ = self.watch(found)
        self.enables[index] = (self.enables[index] or []) + [name]

    def watch_pulse(self, name, found):
        index, _ = self.watch(found)
        self.pulse_names.add(name)
        self.pulses[index] = (self.pulses[index] or []) + [name]

    def in_window(self, edge):
        return self.first is not None and self.first <= edge <= (self.last or edge)

    def settle(self, index, edge):
        """Take the samples of the edges up to edge from the value held."""
        last_edge = self.last_edge[index]
        if edge <= last_edge:
            return
        held = self.value[index]
        if self.bits[index] and last_edge and held != self.mark[index] and self.in_window(last_edge):
            self.count_bits(index, self.mark[index], held)
        if self.enables[index] and held == b"1" and self.first is not None:
            top = min(edge, self.last) if self.last else edge
            count = top - max(last_edge + 1, self.first) + 1
            if count > 0:
                for name in self.enables[index]:
                    self.high[name] += count
        self.mark[index] = held
        self.last_edge[index] = edge

    def count_bits(self, index, before, after):
        bits = self.bits[index]
        if self.width[index] == 1:
            self.changes[bits[0]] += 1
            return
        try:
            flipped = int(before, 2) ^ int(after, 2)
        except ValueError:
            width = self.width[index]
            before, after = extend(before, width), extend(after, width)
            for position, name in bits.items():
                if before[width - 1 - position] != after[width - 1 - position]:
                    self.changes[name] += 1
            return
        while flipped:
            low = flipped & -flipped
            name = bits.get(low.bit_length() - 1)
            if name is not None:
                self.changes[name] += 1
            flipped ^= low

    def apply(self, changes):
        edge = self.edges
        for index, new in changes:
            self.settle(index, edge)
            if self.pulses[index] and new == b"1" and self.value[index] != b"1" and self.in_window(edge):
                for name in self.pulses[index]:
                    self.rises[name] += 1
            self.value[index] = new

    def edge(self, time):
        """A rising clock edge at time; False once past the window."""
        self.edges += 1
        edge = self.edges
        if self.span is not None:
            if self.first is None and time >= self.span[0]:
                self.first = edge
            if time > self.span[1]:
                self.last = edge - 1
        elif self.first is None and self.reset == b"1":
            self.first = edge
        if self.last is not None and edge > self.last:
            self.finish(edge)
            return False
        if self.in_window(edge):
            if self.first_time is None:
                self.first_time = time
            self.last_time = time
        return True

    def finish(self, edge):
        for index in range(len(self.width)):
            self.settle(index, edge)


def scan(path, activity, clock_ident, reset_ident, tick_ns):
    """Stream the value changes through the counters; whether the window
    ended before the dump, and the last time."""
    slot = activity.slot
    clock = b"x"
    reset = None
    rose = False
    time = 0
    changes = []
    line = b"\n"
    with open_dump(path) as handle:
        for line in handle:
            if line.startswith(b"$enddefinitions"):
                break

        # One block of changes a time step. The samples of an edge are the
        # values before its step, so the step's changes wait for its edge.
        for line in handle:
            head = line[0]
            if head == 35:
                if rose and not activity.edge(time * tick_ns):
                    return True, time * tick_ns
                if changes:
                    activity.apply(changes)
                    changes = []
                if reset is not None:
                    activity.reset, reset = reset, None
                rose = False
                time = int(line[1:])
                continue
            if head == 98 or head == 114:
                new, _, ident = line[1:].rstrip(b"\r\n").partition(b" ")
                if not ident:
                    raise InputError(f"unreadable value change '{line.decode(errors='replace').rstrip()}'")
            elif head == 36:
                continue
            else:
                new = line[0:1]
                ident = line[1:].rstrip(b"\r\n")
            if ident == clock_ident:
                rose = new == b"1" and clock != b"1"
                clock = new
            if ident == reset_ident:
                reset = new
            index = slot.get(ident)
            if index is not None:
                changes.append((index, new))
    if not line.endswith(b"\n"):
        raise InputError("the VCD ends inside a line: cut short")
    if rose and not activity.edge(time * tick_ns):
        return True, time * tick_ns
    activity.apply(changes)
    return False, time * tick_ns


# ============================================================================
# Tables
# ============================================================================

def unit_and_bank(name):
    parts = split_path(name)
    if len(parts) == 1:
        return "top", re.sub(r"\[\d+\]", "", parts[0])
    return parts[0], re.sub(r"\[\d+\]", "", ".".join(parts[1:]))


def ranges(names):
    """Bits of each vector as name[high:low] runs."""
    groups = defaultdict(list)
    for name in names:
        index = INDEX.search(name)
        if index:
            groups[name[:index.start()]].append(int(index[1]))
        else:
            groups[name].append(None)
    words = []
    for base in sorted(groups, key=natural):
        bits = sorted(bit for bit in groups[base] if bit is not None)
        if not bits:
            words.append(base)
            continue
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            words.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
    return words


def mean(values, digits=4):
    values = [value for value in values if value is not None]
    return f"{sum(values) / len(values):.{digits}f}" if values else ""


def ratio(value):
    return "" if value is None else f"{value:.4f}"


def write_groups(path, rows, key_of, key_names):
    groups = defaultdict(list)
    for row in rows:
        groups[key_of(row)].append(row)
    order = sorted(groups, key=lambda key: (-len(groups[key]), key))
    with open(path, "w") as handle:
        handle.write("\t".join(key_names) + "\tbits\tmean_rate\tquiet_bits\tquiet_share"
                     "\tdirect_bits\txcc_icg_bits\tinferred_bits\tquiet_direct\tquiet_xcc_icg\tquiet_inferred"
                     "\tclock\tgates\tenable_share\tclocked_share\n")
        for key in order:
            group = groups[key]
            quiet = [row for row in group if row["rate"] < QUIET]
            kinds = defaultdict(int)
            quiet_kinds = defaultdict(int)
            clocks = defaultdict(int)
            for row in group:
                kinds[row["kind"]] += 1
                clocks[row["root"] if row["kind"] == "direct" else row["kind"]] += 1
            for row in quiet:
                quiet_kinds[row["kind"]] += 1
            clock = " ".join(f"{name}:{count}" for name, count in sorted(clocks.items())) \
                if len(clocks) > 1 else next(iter(clocks))
            gates = len({row["gate"] for row in group if row["gate"]})
            handle.write("\t".join(key) + f"\t{len(group)}\t{mean(row['rate'] for row in group)}"
                         f"\t{len(quiet)}\t{len(quiet) / len(group):.4f}"
                         f"\t{kinds['direct']}\t{kinds['xcc_icg']}\t{kinds['inferred']}"
                         f"\t{quiet_kinds['direct']}\t{quiet_kinds['xcc_icg']}\t{quiet_kinds['inferred']}"
                         f"\t{clock}\t{gates}\t{mean(row['enable'] for row in group)}"
                         f"\t{mean(row['clocked'] for row in group)}\n")


def write_tables(out, rows, gate_rows):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "registers.tsv"), "w") as handle:
        handle.write("register\tunit\tbank\tchanges\trate\troot\tkind\tgates\tenable_share\tclocked_share\n")
        for row in rows:
            handle.write(f"{row['name']}\t{row['unit']}\t{row['bank']}\t{row['changes']}\t{row['rate']:.4f}"
                         f"\t{row['root']}\t{row['kind']}\t{' > '.join(row['chain'])}"
                         f"\t{ratio(row['enable'])}\t{ratio(row['clocked'])}\n")
    write_groups(os.path.join(out, "units.tsv"), rows, lambda row: (row["unit"],), ["unit"])
    write_groups(os.path.join(out, "banks.tsv"), rows, lambda row: (row["unit"], row["bank"]), ["unit", "bank"])
    with open(os.path.join(out, "gates.tsv"), "w") as handle:
        handle.write("gate\tkind\tupstream\troot\tenable_share\tpulse_share\tregisters\tmean_rate\tdrives\n")
        for row in gate_rows:
            handle.write(f"{row['gate']}\t{row['kind']}\t{row['upstream']}\t{row['root']}"
                         f"\t{ratio(row['enable'])}\t{ratio(row['pulse'])}\t{len(row['registers'])}"
                         f"\t{mean(register['rate'] for register in row['registers'])}"
                         f"\t{', '.join(ranges(register['name'] for register in row['registers']))}\n")


# ============================================================================
# Main
# ============================================================================

def parse_range(text, kind):
    try:
        low, high = text.split(":")
        return kind(low), kind(high)
    except ValueError:
        raise InputError(f"unreadable range '{text}'")


def measure(options):
    """The counters of one VCD against the netlist's registers."""
    flops, gates, drivers = read_netlist(options.netlist)
    variables, scopes, tick_ns = read_header(options.vcd)
    netlist_mode = f"{options.scope}.{next(iter(flops))}" in scopes

    # window
    first = last = span = None
    if options.edges:
        first, last = parse_range(options.edges, int)
        if first < 1 or last < first:
            raise InputError(f"empty edge range {options.edges}")
        described = f"edges {first} to {last}"
    elif options.window:
        span = parse_range(options.window, float)
        described = f"the edges from {span[0]} ns to {span[1]} ns"
    else:
        described = f"every edge from the first with {options.reset} high to the end of the dump"
    activity = Activity(first, last, span)

    # registers, gates and clocks
    registers, missing = {}, []
    for instance, flop in flops.items():
        name = CELL_SUFFIX.sub("", instance)
        found = find_register(variables, options.scope, instance, name, flop["output"], netlist_mode)
        if found is None:
            missing.append(name)
            continue
        activity.watch_bit(name, found)
        registers[name] = instance
    if missing:
        raise InputError(f"{len(missing)} of {len(flops)} registers are not in the VCD under {options.scope} "
                         f"(first: {', '.join(missing[:3])})")
    present = set()
    for gate in gates:
        enable = find_bit(variables, f"{options.scope}.{gate}.ENA")
        output = find_bit(variables, f"{options.scope}.{gate}.GCLK")
        if enable and output:
            activity.watch_enable(gate, enable)
            activity.watch_pulse(gate, output)
            present.add(gate)
    clock = find_bit(variables, f"{options.scope}.{options.clock}")
    if clock is None:
        raise InputError(f"no one-bit clock {options.scope}.{options.clock} in the VCD")
    traced = {instance: trace_clock(flops[instance]["clock"], drivers) for instance in registers.values()}
    for root in {root for _, root in traced.values()}:
        found = find_bit(variables, f"{options.scope}.{root.lstrip('~')}")
        if found:
            activity.watch_pulse(root, found)
    reset = find_bit(variables, f"{options.scope}.{options.reset}") if options.reset else None
    if reset is None and not (first or span):
        raise InputError(f"no reset {options.scope}.{options.reset} in the VCD to start the window at")

    # The dump's last values close a window that ends at its last edge.
    reached, end_time = scan(options.vcd, activity, clock[0], reset[0] if reset else None, tick_ns)
    if not reached:
        if (last is not None and activity.edges < last) or (span is not None and end_time < span[1]):
            raise InputError(f"the VCD ends at edge {activity.edges} ({end_time:.3f} ns), before the end of "
                             f"the window ({described})")
        activity.last = activity.edges
        activity.finish(activity.edges + 1)
    if activity.first is None or activity.last < activity.first:
        raise InputError(f"no edge of {options.clock} inside the window ({described})")
    edges = activity.last - activity.first + 1

    # one row per register bit, with the gates of the VCD alone; each gate
    # of the netlist with the registers that it clocks
    rows = []
    driven = defaultdict(list)
    for name, instance in sorted(registers.items(), key=lambda item: natural(item[0])):
        chain, root = traced[instance]
        chain = [gate for gate in chain if gate in present]
        gate = chain[-1] if chain else None
        kind = "xcc_icg" if any(gate_kind(each) == "xcc_icg" for each in chain) else \
            "inferred" if chain else "direct"
        unit, bank = unit_and_bank(name)
        changes = activity.changes[name]
        pulsed = gate or (root if root in activity.pulse_names else None)
        rows.append({"name": name, "unit": unit, "bank": bank, "changes": changes, "rate": changes / edges,
                     "root": root, "kind": kind, "chain": chain, "gate": gate,
                     "enable": activity.high[gate] / edges if gate else None,
                     "clocked": activity.rises[pulsed] / edges if pulsed else None})
        if traced[instance][0]:
            driven[traced[instance][0][-1]].append(rows[-1])
    gate_rows = []
    for gate in sorted(gates, key=lambda gate: (gate_kind(gate), natural(gate))):
        chain, root = trace_clock(gates[gate]["clock"], drivers)
        gate_rows.append({"gate": gate, "kind": gate_kind(gate), "upstream": " > ".join(chain), "root": root,
                          "enable": activity.high[gate] / edges if gate in present else None,
                          "pulse": activity.rises[gate] / edges if gate in present else None,
                          "registers": driven.get(gate, [])})
    write_tables(options.out, rows, gate_rows)

    quiet = sum(1 for row in rows if row["rate"] < QUIET)
    print(f"register_activity: {'netlist' if netlist_mode else 'RTL'} VCD, window of {described}")
    print(f"register_activity: {edges} edges of {options.clock} from {activity.first_time:.3f} ns "
          f"to {activity.last_time:.3f} ns")
    print(f"register_activity: {len(rows)} register bits, {quiet} change on under {QUIET:.0%} of the edges")
    print(f"register_activity: {len(present)} of the netlist's {len(gates)} clock gates are in the VCD")
    print(f"register_activity: tables in {options.out}")


def main():
    parser = argparse.ArgumentParser(description="register change rates and clock gate enables")
    parser.add_argument("vcd")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", default="xcc_tb.dut")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--reset", default="core_rst_n")
    window = parser.add_mutually_exclusive_group()
    window.add_argument("--edges", help="FIRST:LAST, rising edges counted from 1")
    window.add_argument("--window", help="FROM:TO in ns")
    options = parser.parse_args()
    try:
        measure(options)
    except (InputError, OSError) as error:
        print(f"register_activity: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
