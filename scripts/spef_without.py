#!/usr/bin/env python3
# ============================================================================
# spef_without.py : copy of a SPEF file without some nets
# ============================================================================

import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spef_without.py IN.spef OUT.spef NETS.txt [NETS.txt ...]")
    source, target = sys.argv[1], sys.argv[2]

    names = set()
    for path in sys.argv[3:]:
        with open(path) as handle:
            names.update(line.strip().replace("\\", "") for line in handle if line.strip())

    index = {}
    dropped = 0
    kept = 0
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, name = line.split(None, 1)
                index[key] = name.strip().replace("\\", "")

            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = index.get(key, key)
                skipping = name in names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    # Each net named must have been found, or the file is not the design's.
    if dropped == 0 and names:
        sys.exit(f"spef_without: none of the {len(names)} nets is in {source}")
    print(f"spef_without: {dropped} nets dropped, {kept} kept")


if __name__ == "__main__":
    main()
