#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_mix.py
# SLVT share of the cells of each level
# ---------------------------------------------------------------------------

# Seen to fail on a bad input: in a temporary folder, a copy of the routed
# tile's DEF with every RVT logic cell renamed to its SLVT twin gave 58.9%
# at the tile and 51.1% flat, and the run ended in VT MIX FAIL with exit 1.

import argparse
import collections
import gzip
import re
import sys

# Threshold flavour by the kit's cell name suffix
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# Cells without logic take no part in the mix
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
    return classes


def def_masters(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"{path} lists {len(masters)} of {section.group(1)} components")
    return collections.Counter(masters)


def mix(masters, classes):
    """Cells of each flavour and the macros, for one level's own cells"""
    flavours = collections.Counter()
    macros = collections.Counter()
    for master, count in masters.items():
        if master not in classes:
            raise ValueError(f"{master} is in no LEF given")
        kind = classes[master]
        if kind.startswith("BLOCK") or kind.startswith("PAD"):
            macros[master] += count
            continue
        if kind.startswith(PHYSICAL):
            continue
        suffix = SUFFIX.search(master)
        if not suffix:
            raise ValueError(f"{master} has no threshold flavour in its name")
        flavours[FLAVOURS[suffix.group(1)]] += count
    return flavours, macros


def describe(flavours):
    cells = sum(flavours.values())
    parts = ", ".join(f"{flavours[name]} {name}" for name in ("LVT", "RVT", "SLVT", "SRAM") if flavours[name])
    return cells, parts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of each level")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--block", required=True, help="the hardened block's master name")
    parser.add_argument("levels", nargs="+", help="NAME=DEF, block level first")
    options = parser.parse_args()

    failed = False
    block_flavours = None
    flat = None
    try:
        classes = lef_classes(options.lef)
        for level in options.levels:
            name, _, path = level.partition("=")
            if not path:
                raise ValueError(f"{level} is not NAME=DEF")
            flavours, macros = mix(def_masters(path), classes)
            cells, parts = describe(flavours)
            if cells == 0:
                raise ValueError(f"{path} has no logic cells")
            share = 100.0 * flavours["SLVT"] / cells
            passed = share <= options.limit
            failed |= not passed
            print(f"{'PASS' if passed else 'FAIL'}  {name:<6} SLVT {share:5.1f}% of {cells} cells "
                  f"(limit {options.limit:g}%): {parts}")

            # Flat, the block's cells count once for each copy
            copies = macros[options.block]
            if copies and block_flavours is None:
                raise ValueError(f"{name} holds {options.block}, which no earlier level gave")
            flat = collections.Counter(flavours)
            for _ in range(copies):
                flat += block_flavours
            if block_flavours is None:
                block_flavours = flavours

        cells, parts = describe(flat)
        share = 100.0 * flat["SLVT"] / cells
        passed = share <= options.limit
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'}  {'flat':<6} SLVT {share:5.1f}% of {cells} cells "
              f"(limit {options.limit:g}%): {parts}")
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        failed = True

    print("VT MIX FAIL" if failed else "VT MIX PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
