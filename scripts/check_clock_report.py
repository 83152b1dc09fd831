import gzip
import math
import os
import re
import sys


class Unparsed(Exception):
    pass


# LIBERTY
# A register has an ff or latch group, a clock gate is marked as one, and a macro is any other cell
# with a clock pin. Each gets the names of its clock pins.
def read_liberty(paths):
    cells = {}
    cell_start = re.compile(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_start = re.compile(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell, pin = None, None
        with opener(path, "rt") as text:
            for line in text:
                found = cell_start.match(line)
                if found:
                    cell, pin = {"sequential": False, "gate": False, "clocks": []}, None
                    cells[found.group(1)] = cell
                    continue
                if cell is None:
                    continue
                found = pin_start.match(line)
                if found:
                    pin = found.group(1)
                elif re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cell["sequential"] = True
                elif "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
                elif re.match(r'\s*clock\s*:\s*"?true"?\s*;', line) and pin:
                    cell["clocks"].append(pin)
    return cells


# NETLIST
# Every instance with its cell, from write_verilog's one instance a line.
def read_netlist(path):
    instances = []
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    start = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as text:
        for line in text:
            found = start.match(line)
            if found and found.group(1) not in keywords:
                instances.append((found.group(1), found.group(2).lstrip("\\")))
    if not instances:
        raise Unparsed(f"{path}: no instance")
    return instances


# LISTING
# clock, kind, pin, arrival and offset on each line, and a last line that counts the pins.
def read_listing(path):
    listed = {}
    counted = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                found = re.fullmatch(r"# end: (\d+) register and (\d+) macro clock pins", line.strip())
                if found:
                    counted = {"register": int(found.group(1)), "macro": int(found.group(2))}
                continue
            if len(words) != 5 or words[1] not in ("register", "macro") or counted is not None:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            if not all(math.isfinite(float(word)) for word in words[3:]):
                raise Unparsed(f"{path}:{number}: no arrival in {line.strip()}")
            listed.setdefault(words[2], []).append(words[1])
    if counted is None:
        raise Unparsed(f"{path}: no end line, so the listing was cut")
    for kind, count in counted.items():
        if sum(kind in kinds for kinds in listed.values()) != count:
            raise Unparsed(f"{path}: the end line counts {count} {kind} pins, the rows differ")
    return listed


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_clock_report.py NETLIST LISTING... LIBERTY...")
    netlist = sys.argv[1]
    listings = [path for path in sys.argv[2:] if not re.search(r"\.lib(\.gz)?$", path)]
    libraries = [path for path in sys.argv[2:] if path not in listings]
    if not listings or not libraries:
        print("CLOCK REPORT FAIL: no listing or no Liberty file given")
        sys.exit(1)
    try:
        cells = read_liberty(libraries)
        expected = {}
        for cell, name in read_netlist(netlist):
            if cell not in cells:
                raise Unparsed(f"{netlist}: cell {cell} of {name} is in no Liberty file given")
            view = cells[cell]
            if view["gate"] or not view["clocks"]:
                continue
            for pin in view["clocks"]:
                expected[f"{name}/{pin}"] = "register" if view["sequential"] else "macro"
        listed = {os.path.basename(path): read_listing(path) for path in listings}
    except (OSError, ValueError, Unparsed) as error:
        print(f"CLOCK REPORT FAIL: cannot read the views: {error}")
        sys.exit(1)

    registers = sum(kind == "register" for kind in expected.values())
    macros = len(expected) - registers
    if not registers or not macros:
        print(f"CLOCK REPORT FAIL: {netlist} has {registers} register and {macros} macro clock pins")
        sys.exit(1)

    failures = 0
    for corner, pins in listed.items():
        missing = sorted(pin for pin in expected if pin not in pins)
        extra = sorted(pin for pin in pins if pin not in expected)
        wrong = sorted(pin for pin in expected if pin in pins and set(pins[pin]) != {expected[pin]})
        for label, names in (("left out", missing), ("not a register or macro clock pin of the netlist", extra),
                             ("listed under the wrong kind", wrong)):
            if names:
                failures += 1
                shown = ", ".join(names[:5]) + (", ..." if len(names) > 5 else "")
                print(f"  {corner}: {len(names)} pins {label}: {shown}")
    corners = ", ".join(listed)
    if failures:
        print(f"CLOCK REPORT FAIL: the listings {corners} differ from the {registers} register and {macros} macro clock pins of {netlist}")
        sys.exit(1)
    print(f"CLOCK REPORT PASS: every one of the {registers} register and {macros} macro clock pins of {netlist} is listed in {corners}")


if __name__ == "__main__":
    main()
