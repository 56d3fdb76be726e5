#!/usr/bin/env python3
# ============================================================================
# metal_wiring.py : wiring of a metal-only change, layer by layer, from DEF
# ============================================================================
"""Usage: metal_wiring.py START.def NEW.def CHANGED_NETS.txt [--report FILE]
                       [--above LAYER]

Reads the regular nets' wiring of both DEFs and reports, for the nets that
the change names (CHANGED_NETS.txt, one a line) and for every other net:
how many nets differ, and the wire and via segments removed and added on
each layer. It also gives each changed net's layers before and after, so
that the masks that the change cannot leave alone while it routes whole nets
again can be read: a net whose pins change loses its old wiring on every
layer that it used. With --above M4, each changed net's segments removed
and added on V4, M5 and higher are listed one a line.

This is a report for the run record, not a pass/fail check. It exits 1 if a
file can't be read whole: no NETS section, a net count that differs from the
section's header, a line of a net that it does not know, or a changed net
found in neither file."""

import argparse
import collections
import re
import sys

SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW)\s+(\S+)(.*)$")
VIA_NAME = re.compile(r"^(VIA\w+|\w+_\w+_\w+)$")


class ParseError(Exception):
    pass


def read_nets(path):
    """Net name -> set of wiring segments (layer, rest of the line)."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    if not header:
        raise ParseError(f"{path}: no NETS section")
    end = text.find("\nEND NETS", header.end())
    if end < 0:
        raise ParseError(f"{path}: NETS section has no end")
    nets = {}
    name = None
    for number, raw in enumerate(text[header.end():end].split("\n")):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("- "):
            name = line.split()[1]
            if name in nets:
                raise ParseError(f"{path}: net {name} twice")
            nets[name] = set()
            continue
        if name is None:
            raise ParseError(f"{path}: line {number} of NETS before any net: {line[:60]}")
        match = SEGMENT.match(line)
        if match:
            layer, rest = match.groups()
            fields = rest.split()
            vias = [field for field in fields if VIA_NAME.match(field) and not field.startswith("(")]
            kind = vias[-1] if vias else layer
            nets[name].add((kind, " ".join(fields)))
        elif line.startswith("(") or line.startswith("+ USE") or line.startswith("+ SOURCE"):
            continue
        else:
            raise ParseError(f"{path}: line {number} of NETS not understood: {line[:60]}")
    if len(nets) != int(header.group(1)):
        raise ParseError(f"{path}: {len(nets)} nets read, header says {header.group(1)}")
    return nets


def layer_order(kind):
    """M2 before M10, and each via after the metal below it."""
    match = re.match(r"(?:M|VIA)(\d)", kind)
    return (int(match.group(1)) if match else 99, kind)


def counts(counter):
    return " ".join(f"{kind}:{counter[kind]}" for kind in sorted(counter, key=layer_order)) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start")
    parser.add_argument("new")
    parser.add_argument("changed")
    parser.add_argument("--report")
    parser.add_argument("--above", metavar="LAYER",
                        help="also list each changed net's segments removed and added above this metal layer")
    args = parser.parse_args()
    try:
        start = read_nets(args.start)
        new = read_nets(args.new)
        with open(args.changed) as handle:
            changed = [line.strip() for line in handle if line.strip()]
        missing = [name for name in changed if name not in start and name not in new]
        if missing:
            raise ParseError(f"changed nets in neither DEF: {' '.join(missing[:5])}")
    except (OSError, ParseError) as error:
        print(f"metal_wiring: FAIL {error}")
        return 1

    changed_set = set(changed)
    lines = [f"metal_wiring: {args.start} -> {args.new}",
             f"nets: {len(start)} before, {len(new)} after; {len(changed)} changed nets listed"]
    for group, member in (("changed", lambda n: n in changed_set), ("other", lambda n: n not in changed_set)):
        names = sorted(n for n in set(start) | set(new) if member(n) and start.get(n) != new.get(n))
        removed = collections.Counter()
        added = collections.Counter()
        for name in names:
            before = start.get(name, set())
            after = new.get(name, set())
            removed.update(kind for kind, _ in before - after)
            added.update(kind for kind, _ in after - before)
        lines.append(f"{group} nets that differ: {len(names)}")
        lines.append(f"  segments removed: {counts(removed)}")
        lines.append(f"  segments added:   {counts(added)}")
    lines.append("changed nets: layers before -> after (new: the net did not exist)")
    for name in changed:
        before = sorted({kind for kind, _ in start.get(name, set()) if kind.startswith("M")}, key=layer_order)
        after = sorted({kind for kind, _ in new.get(name, set()) if kind.startswith("M")}, key=layer_order)
        old = " ".join(before) if name in start else "new"
        lines.append(f"  {name}: {old or 'none'} -> {' '.join(after) or 'none'}")
    if args.above:
        floor = layer_order(args.above)[0]
        lines.append(f"changed nets' segments above {args.above} (- removed, + added)")
        for name in changed:
            before = start.get(name, set())
            after = new.get(name, set())
            for sign, segments in (("-", before - after), ("+", after - before)):
                for kind, rest in sorted(segments, key=lambda item: (layer_order(item[0]), item[1])):
                    if layer_order(kind)[0] >= floor and kind != args.above:
                        lines.append(f"  {name} {sign} {kind} {rest}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
