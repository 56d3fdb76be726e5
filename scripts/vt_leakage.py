#!/usr/bin/env python3
# ============================================================================
# vt_leakage.py : leakage of a netlist's SLVT cells against other VTs
# ============================================================================
"""Sum the typical-corner leakage of the SLVT cells of a netlist, and of the
same cells at LVT and RVT, from the kit's Liberty files.

usage: vt_leakage.py LIB_DIR NETLIST [NAMES]

NAMES, if given, is a file of instance names; only those count. The state
independent VDD leakage of each cell is used (the mean over its states).
"""

import gzip
import re
import sys
from pathlib import Path

VTS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")


def read_leakage(lib_dir):
    leakage = {}
    unit_scale = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6}
    for path in sorted(Path(lib_dir).glob("asap7sc7p5t_*_TT_nldm_*.lib*")):
        if not any(f"_{group}_" in path.name for group in GROUPS) or "FAKE" in path.name or "SRAM" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text).group(1)
        scale = unit_scale[unit]
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            for group in re.finditer(r"leakage_power\s*\(\)\s*\{([^}]*)\}", block):
                body = group.group(1)
                if "when" not in body and "VDD" in body:
                    leakage[name] = float(re.search(r"value\s*:\s*([-\d.eE]+)", body).group(1)) * scale
                    break
    return leakage


def main():
    lib_dir, netlist = sys.argv[1], sys.argv[2]
    names = None
    if len(sys.argv) > 3:
        names = set(Path(sys.argv[3]).read_text().split())
    leakage = read_leakage(lib_dir)
    cell_line = re.compile(r"^\s*(\S+)_ASAP7_75t_SL\s+\\?(\S+)")
    totals = {"SL": 0.0, "L": 0.0, "R": 0.0}
    count = 0
    missing = set()
    with open(netlist) as handle:
        for line in handle:
            match = cell_line.match(line)
            if not match:
                continue
            base, name = match.groups()
            if re.match(r"(TAPCELL|FILLER|DECAP)", base) or (names is not None and name not in names):
                continue
            cells = {vt: f"{base}_ASAP7_75t_{vt}" for vt in totals}
            if any(cell not in leakage for cell in cells.values()):
                missing.add(base)
                continue
            count += 1
            for vt, cell in cells.items():
                totals[vt] += leakage[cell]
    print(f"SLVT cells counted: {count}" + (f" (left out, no Liberty at every VT: {sorted(missing)})" if missing else ""))
    for vt in ("SL", "L", "R"):
        print(f"  as {VTS[vt]:5s} {totals[vt] * 1e6:9.3f} uW at TT")
    print(f"  SLVT over LVT {(totals['SL'] - totals['L']) * 1e6:9.3f} uW, over RVT {(totals['SL'] - totals['R']) * 1e6:9.3f} uW")


if __name__ == "__main__":
    main()
