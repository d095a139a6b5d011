#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_in.py
# A grade's abstracts and feed points against release 1.1's
# ---------------------------------------------------------------------------
# Seen to fail on bad inputs: copies of the 1.1 GHz tile's LEF with one pin
# moved by 0.216 um and with the outline 0.054 um wider, a copy of its
# netlist with two ports swapped in the module header, and a copy of the
# feed points with one VDD point moved, each gave its FAIL line and the run
# ended in DROP-IN FAIL with exit 1.
import argparse
import re
import sys


def read_lef(path):
    """Macro name, size and each pin's direction, use and port shapes"""
    macro = None
    size = None
    pins = {}
    order = []
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
                order.append(pin)
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(words[1:5])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
    if macro is None or size is None or not pins:
        raise ValueError(f"{path}: no macro, size or pins")
    return macro, size, pins


def read_sources(path):
    """Feed points of each supply net, as the grid stage writes them"""
    sources = {}
    pattern = re.compile(r'^sources\.(\w+)\s*=\s*\[(.*)\]\s*$')
    point = re.compile(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                sources[match.group(1)] = sorted(point.findall(match.group(2)))
            elif line.strip() and not line.startswith("#"):
                raise ValueError(f"{path}: unread line: {line.strip()[:60]}")
    if not sources:
        raise ValueError(f"{path}: no feed points")
    return sources


def read_ports(path):
    """Ports of a netlist's first module in declaration order, with widths"""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError(f"{path}: no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    body = text[header.end():text.find("endmodule", header.end())]
    declarations = re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?);", body, re.M)
    widths = {port: width for width, port in declarations}
    missing = [name for name in names if name not in widths]
    if missing:
        raise ValueError(f"{path}: no direction for {missing[:4]}")
    return header.group(1), [(name, widths[name]) for name in names]


def compare_ports(name, reference, grade, report):
    ref_module, ref_ports = read_ports(reference)
    new_module, new_ports = read_ports(grade)
    report(name, "port order", ref_module == new_module and ref_ports == new_ports,
           f"{len(new_ports)} ports of {new_module} (release {len(ref_ports)} of {ref_module})")


def compare_lef(name, reference, grade, report):
    ref_macro, ref_size, ref_pins = read_lef(reference)
    new_macro, new_size, new_pins = read_lef(grade)
    report(name, "macro", ref_macro == new_macro, f"{new_macro} (release {ref_macro})")
    report(name, "size", ref_size == new_size,
           f"{new_size[0]} by {new_size[1]} um (release {ref_size[0]} by {ref_size[1]})")
    missing = sorted(set(ref_pins) - set(new_pins))
    extra = sorted(set(new_pins) - set(ref_pins))
    report(name, "pin names", not missing and not extra,
           f"{len(new_pins)} pins (release {len(ref_pins)})"
           + (f", missing {missing[:4]}" if missing else "")
           + (f", extra {extra[:4]}" if extra else ""))
    moved = [pin for pin in ref_pins if pin in new_pins
             and ref_pins[pin]["shapes"] != new_pins[pin]["shapes"]]
    report(name, "pin shapes", not moved,
           f"{len(moved)} pins differ in layer or place" + (f": {moved[:4]}" if moved else ""))
    kinds = [pin for pin in ref_pins if pin in new_pins
             and (ref_pins[pin]["direction"], ref_pins[pin]["use"])
             != (new_pins[pin]["direction"], new_pins[pin]["use"])]
    report(name, "pin kinds", not kinds,
           f"{len(kinds)} pins differ in direction or use" + (f": {kinds[:4]}" if kinds else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=3, action="append", default=[],
                        metavar=("NAME", "RELEASE", "GRADE"))
    parser.add_argument("--netlist", nargs=3, action="append", default=[],
                        metavar=("NAME", "RELEASE", "GRADE"))
    parser.add_argument("--sources", nargs=2, metavar=("RELEASE", "GRADE"))
    args = parser.parse_args()

    failures = []

    def report(level, item, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {level:<8} {item:<12} {text}")
        if not passed:
            failures.append(f"{level} {item}")

    try:
        for name, reference, grade in args.lef:
            compare_lef(name, reference, grade, report)
        for name, reference, grade in args.netlist:
            compare_ports(name, reference, grade, report)
        if args.sources:
            old = read_sources(args.sources[0])
            new = read_sources(args.sources[1])
            for net in sorted(set(old) | set(new)):
                same = old.get(net) == new.get(net)
                report("engine", f"feed {net}", same,
                       f"{len(new.get(net, []))} points (release {len(old.get(net, []))})")
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        failures.append("input")

    if not args.lef and not args.netlist and not args.sources:
        failures.append("nothing to compare")
    print("DROP-IN FAIL" if failures else "DROP-IN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
