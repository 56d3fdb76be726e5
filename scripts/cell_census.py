#!/usr/bin/env python3
# ============================================================================
# cell_census.py : placed cells of a DEF by origin and kind
# ============================================================================
"""Counts the components of a DEF by the step that made them.

usage: cell_census.py DEF [DEF ..]
"""

import re
import sys
from collections import Counter

# flow-made instance names, by prefix
ORIGINS = [
    ("rebuffer",    "setup repair, rebuffering"),
    ("split",       "setup repair, split loads"),
    ("hold",        "hold repair"),
    ("clkbuf",      "clock tree"),
    ("clkload",     "clock tree, dummy loads"),
    ("delaybuf",    "clock tree, delay buffers"),
    ("port_buffer", "port buffers"),
    ("input",       "port buffers"),
    ("output",      "port buffers"),
    ("load_slew",   "design repair"),
    ("max_cap",     "design repair"),
    ("max_length",  "design repair"),
    ("fanout",      "design repair"),
    ("wire",        "design repair"),
    ("place",       "design repair"),
    ("TAP",         "taps and end caps"),
    ("PHY_EDGE",    "taps and end caps"),
    ("FILLER",      "fill"),
    ("spare_",      "spare cells"),
    ("DECAP",       "fill"),
]


def origin(name, master):
    leaf = name.split("/")[-1]
    for prefix, label in ORIGINS:
        if leaf.startswith(prefix):
            return label
    if master.startswith(("SDFH", "DFF", "ASYNC")):
        return "synthesis, flops"
    if master.startswith("ICG"):
        return "synthesis, clock gates"
    if master.startswith("fake"):
        return "macros"
    if master.startswith(("TIEHI", "TIELO")):
        return "synthesis, tie cells"
    return "synthesis, logic"


def census(path):
    counts = Counter()
    masters = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                name, master = match.groups()
                kind = origin(name.replace("\\", ""), master)
                counts[kind] += 1
                masters[(kind, re.sub(r"_ASAP7_75t_\w+$", "", master))] += 1
    if not inside:
        sys.exit(f"cell_census: no COMPONENTS section in {path}")
    return counts, masters


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        counts, masters = census(path)
        print(f"# {path}")
        print("origin\tcells\tlargest masters")
        for kind, count in counts.most_common():
            top = sorted(((n, m) for (k, m), n in masters.items() if k == kind), reverse=True)[:4]
            print(f"{kind}\t{count}\t" + ", ".join(f"{m} {n}" for n, m in top))
        print(f"all\t{sum(counts.values())}\t")


if __name__ == "__main__":
    main()
