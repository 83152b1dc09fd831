"""Output slack in the flow's views against sign-off's extraction, for the output chains' aims.

Usage: output_offsets.py CTS_LOG ECO_LOG SS_SLACKS FF_SLACKS

CTS_LOG holds the chains' view on the legalized placement (FLW-0946), ECO_LOG the timing ECO's view of the
routed database (FLW-0970), and the slack files come from scripts/output_slacks.tcl.
"""
import re
import statistics
import sys

VIEW = re.compile(r"FLW-09(46|70)\] (?:ECO: )?(\S+)\s+setup\s+(-?[\d.]+) ps, hold\s+(-?[\d.]+) ps")


def read_view(path, code):
    view = {}
    with open(path) as log:
        for line in log:
            match = VIEW.search(line)
            if match and match.group(1) == code:
                view[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    if not view:
        sys.exit(f"OFFSETS FAIL: no FLW-09{code} lines in {path}")
    return view


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            port, setup, hold = line.split()
            slacks[port] = (float(setup), float(hold))
    if not slacks:
        sys.exit(f"OFFSETS FAIL: no slacks in {path}")
    return slacks


def kind(port):
    if port.startswith("scan_out"):
        return "scan"
    if port.startswith("apb_"):
        return "apb"
    return "data"


chains = read_view(sys.argv[1], "46")
eco = read_view(sys.argv[2], "70")
slow = read_slacks(sys.argv[3])
fast = read_slacks(sys.argv[4])

print(f"{'output':16s} {'chains setup':>12s} {'hold':>7s} {'eco setup':>10s} {'hold':>7s} {'signoff setup SS':>17s} {'hold FF':>8s}")
groups = {}
for port in sorted(chains):
    if port not in slow or port not in fast:
        sys.exit(f"OFFSETS FAIL: {port} has no sign-off slack")
    chain_setup, chain_hold = chains[port]
    eco_setup, eco_hold = eco.get(port, (float("nan"), float("nan")))
    setup, hold = slow[port][0], fast[port][1]
    print(f"{port:16s} {chain_setup:12.1f} {chain_hold:7.1f} {eco_setup:10.1f} {eco_hold:7.1f} {setup:17.1f} {hold:8.1f}")
    entry = groups.setdefault(kind(port), {"chain hold": [], "eco setup": [], "eco hold": []})
    entry["chain hold"].append(chain_hold - hold)
    if port in eco:
        entry["eco setup"].append(eco_setup - setup)
        entry["eco hold"].append(eco_hold - hold)

print()
print("view minus sign-off, by kind of output (mean, least, most; ps)")
for name, entry in sorted(groups.items()):
    for figure, values in entry.items():
        if values:
            print(f"{name:5s} {figure:11s} {statistics.mean(values):7.1f} {min(values):7.1f} {max(values):7.1f}  ({len(values)} outputs)")
