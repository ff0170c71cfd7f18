#!/usr/bin/env python3
# ============================================================================
# cell_census.py     Cells of a placed DEF counted by kind
# ============================================================================

import re
import sys
from collections import Counter

# Kinds by instance name, in the order they are tried
KINDS = [
    ("hold buffers",              r"^hold\d+$"),
    ("setup repeaters",           r"^(rebuffer|split|wire)\d+$"),
    ("resized logic copies",      r"^remap\d+$"),
    ("slew and length repeaters", r"^(load_slew|max_length|max_cap|fanout)\d+$"),
    ("port buffers",              r"^(input|output)\d+$|^input_"),
    ("scan repeaters and gates",  r"^repeater_scan_in_|^scan_out_\d+_gate$"),
    ("clock tree",                r"^clk(buf|inv|load)_"),
    ("taps",                      r"^TAP_"),
    ("row end caps",              r"^PHY_EDGE_ROW_"),
]

FILL_MASTER = re.compile(r"^(FILLER|DECAP)")


# Name and master of each component
def components(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                yield match.group(1), match.group(2)


def kind_of(name, master):
    if FILL_MASTER.match(master):
        return "fill and decap"
    for kind, pattern in KINDS:
        if re.search(pattern, name):
            return kind
    return "synthesized"


def census(path):
    counts = Counter(kind_of(name, master) for name, master in components(path))
    if not counts:
        sys.exit(f"cell_census: no components in {path}")
    return counts


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_census.py DEF")
    counts = census(sys.argv[1])
    total = sum(value for kind, value in counts.items() if kind != "fill and decap")
    for kind in ["synthesized"] + [kind for kind, _ in KINDS] + ["fill and decap"]:
        print(f"{kind:28s} {counts.get(kind, 0):8d}")
    print(f"{'cells without fill':28s} {total:8d}")


if __name__ == "__main__":
    main()
