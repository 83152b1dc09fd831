"""Compares two clock pin listings of the hand-off (clock_pins_CORNER.txt): the set of register and macro clock
pins, and how far each pin's arrival moved."""
import sys


def read_listing(path):
    arrivals = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unexpected line: {line.rstrip()}")
            clock, kind, pin, arrival, _ = fields
            arrivals[(clock, kind, pin)] = float(arrival)
    if not arrivals:
        sys.exit(f"{path}: no clock pins")
    return arrivals


old = read_listing(sys.argv[1])
new = read_listing(sys.argv[2])
only_old = sorted(set(old) - set(new))
only_new = sorted(set(new) - set(old))
for key in only_old:
    print("CLOCK PIN removed:", " ".join(key))
for key in only_new:
    print("CLOCK PIN added:", " ".join(key))
shared = sorted(set(old) & set(new))
largest, where = max((abs(new[key] - old[key]), key) for key in shared)
if only_old or only_new:
    print(f"CLOCK PINS DIFFER: {len(only_old)} removed, {len(only_new)} added, {len(shared)} kept")
    sys.exit(1)
print(f"CLOCK PINS SAME: {len(shared)} pins, largest arrival change {largest:.1f} ps at {where[2]}")
