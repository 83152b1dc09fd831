import re
import sys

SUPPLY_LAYER = "M9"
POWER_ONLY_LAYERS = {"M8", "M9"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


# LEF
# write_abstract_lef puts one statement on a line, and any other line fails the check.
def read_lef(path, dbu):
    macro = {"size": None, "origin": (0, 0), "pins": {}, "obs": {}}
    section, pin, layer = None, None, None
    plain = re.compile(r"(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE MICRONS|FOREIGN|CLASS|SYMMETRY|SITE|SHAPE) .*;$")
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.strip()
            words = line.replace(";", " ").split()
            if not words or line.startswith("#") or plain.match(line) or line in ("UNITS", "END UNITS", "END LIBRARY"):
                continue
            if words[0] == "MACRO":
                section = "macro"
            elif words[0] == "SIZE" and len(words) == 4:
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "ORIGIN" and len(words) == 3:
                macro["origin"] = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
            elif words[0] == "PIN" and len(words) == 2:
                section, pin = "pin", {"direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
            elif words[0] in ("DIRECTION", "USE") and section == "pin":
                pin[words[0].lower()] = words[1]
            elif words[0] == "PORT" and section == "pin":
                section = "port"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif words[0] == "RECT" and section in ("port", "obs") and len(words) == 5:
                x1, y1, x2, y2 = (round(float(word) * dbu) for word in words[1:])
                box = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "port":
                    pin["shapes"].add(box)
                else:
                    macro["obs"].setdefault(layer, []).append(box[1:])
            elif words[0] == "END" and section == "port":
                section = "pin"
            elif words[0] == "END" and section in ("pin", "obs"):
                section = "macro"
            elif words[0] == "END" and section == "macro":
                section = None
            else:
                raise Unparsed(f"{path}:{number}: {line}")
    return macro


# DEF
# The pins, the die and the layers that carry wires, with the extent of the wiring on each.
def read_def(path):
    design = {"dbu": None, "die": None, "pins": {}, "wiring": {}}
    section, statement = None, ""
    route = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+|\+ RECT|\+ POLYGON)\s+(\w+)")
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in point.findall(line)]
                xs, ys = [x for x, _ in corners], [y for _, y in corners]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    read_pin(statement, design, path, number)
                    statement = ""
            elif section in ("NETS", "SPECIALNETS"):
                found = route.search(line)
                if found:
                    layer, last = found.group(1), (None, None)
                    for x, y in point.findall(line[found.end():]):
                        last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        if None in last:
                            raise Unparsed(f"{path}:{number}: {line.strip()}")
                        extent = design["wiring"].get(layer, (*last, *last))
                        design["wiring"][layer] = (min(extent[0], last[0]), min(extent[1], last[1]),
                                                   max(extent[2], last[0]), max(extent[3], last[1]))
    if design["dbu"] is None or design["die"] is None or not design["pins"]:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS")
    return design


def read_pin(statement, design, path, number):
    words = statement.replace(";", " ").split()
    if words[0] != "-":
        raise Unparsed(f"{path}:{number}: {statement.strip()[:80]}")
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    layers = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" or word == "SPECIAL":
            index += 1
        elif word in ("NET", "DIRECTION", "USE") and index + 1 < len(words):
            if word != "NET":
                pin[word.lower()] = words[index + 1]
            index += 2
        elif word == "PORT":
            index += 1
        elif word == "LAYER":
            end = words.index(")", words.index(")", index) + 1)
            numbers = [word for word in words[index + 2:end] if re.fullmatch(r"-?\d+", word)]
            layers.append((words[index + 1], *map(int, numbers[-4:])))
            index = end + 1
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            for layer, x1, y1, x2, y2 in layers:
                (ax, ay), (bx, by) = ORIENTATIONS[orient](x1, y1), ORIENTATIONS[orient](x2, y2)
                pin["shapes"].add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            layers = []
            index += 6
        else:
            raise Unparsed(f"{path}:{number}: {word} in pin {words[1]}")
    if layers:
        raise Unparsed(f"{path}:{number}: pin {words[1]} has a shape without a place")
    design["pins"][words[1]] = pin


# COMPARISON
def microns(box, dbu):
    return " ".join(f"{value / dbu:g}" for value in box)


def edges(shapes, die):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        found |= {side for side, touches in (("west", x1 == die[0]), ("south", y1 == die[1]),
                                             ("east", x2 == die[2]), ("north", y2 == die[3])) if touches}
    return found


def covered(box, rects):
    return any(r[0] <= box[0] and r[1] <= box[1] and r[2] >= box[2] and r[3] >= box[3] for r in rects)


def compare(lef, design):
    dbu, die = design["dbu"], design["die"]
    offset = (die[0] + lef["origin"][0], die[1] + lef["origin"][1])
    differences = []

    size = (die[2] - die[0], die[3] - die[1])
    if lef["size"] != size:
        differences.append(f"die: LEF size {microns(lef['size'] or (0, 0), dbu)}, DEF {microns(size, dbu)}")

    for name in sorted(set(design["pins"]) - set(lef["pins"])):
        differences.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(lef["pins"]) - set(design["pins"])):
        differences.append(f"{name}: in the LEF, not in the DEF")

    for name in sorted(set(lef["pins"]) & set(design["pins"])):
        ours, theirs = lef["pins"][name], design["pins"][name]
        shapes = {(layer, x1 + offset[0], y1 + offset[1], x2 + offset[0], y2 + offset[1])
                  for layer, x1, y1, x2, y2 in ours["shapes"]}
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                differences.append(f"{name}: {key} {ours[key]} in the LEF, {theirs[key]} in the DEF")
        for shape in sorted(shapes - theirs["shapes"])[:3]:
            differences.append(f"{name}: LEF {shape[0]} {microns(shape[1:], dbu)} is not in the DEF")
        for shape in sorted(theirs["shapes"] - shapes)[:3]:
            differences.append(f"{name}: DEF {shape[0]} {microns(shape[1:], dbu)} is not in the LEF")
        if theirs["use"] in ("POWER", "GROUND"):
            if not any(shape[0] == SUPPLY_LAYER for shape in shapes):
                differences.append(f"{name}: no {SUPPLY_LAYER} strap in the LEF")
            continue
        if not shapes:
            differences.append(f"{name}: no shape in the LEF")
        on_power_layers = sorted({shape[0] for shape in shapes} & POWER_ONLY_LAYERS)
        if on_power_layers:
            differences.append(f"{name}: signal pin on {', '.join(on_power_layers)}")
        ours_edges, theirs_edges = edges(shapes, die), edges(theirs["shapes"], die)
        if not ours_edges:
            differences.append(f"{name}: not at an edge of the die in the LEF")
        elif ours_edges != theirs_edges:
            differences.append(f"{name}: {'/'.join(sorted(ours_edges))} edge in the LEF, "
                               f"{'/'.join(sorted(theirs_edges)) or 'none'} in the DEF")

    for layer, extent in sorted(design["wiring"].items()):
        rects = [(x1 + offset[0], y1 + offset[1], x2 + offset[0], y2 + offset[1]) for x1, y1, x2, y2 in lef["obs"].get(layer, [])]
        if not covered(extent, rects):
            differences.append(f"obstruction: {layer} carries wires over {microns(extent, dbu)}, which the LEF leaves open")
    return differences


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_lef.py LEF DEF")
    try:
        design = read_def(sys.argv[2])
        lef = read_lef(sys.argv[1], design["dbu"])
    except (OSError, ValueError, IndexError, KeyError, Unparsed) as error:
        print(f"LEF FAIL: cannot read the views: {error}")
        sys.exit(1)

    differences = compare(lef, design)
    for difference in differences:
        print(f"  {difference}")
    if differences:
        print(f"LEF FAIL: {len(differences)} differences between {sys.argv[1]} and {sys.argv[2]}")
        sys.exit(1)
    signals = sum(pin["use"] == "SIGNAL" for pin in lef["pins"].values())
    supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] != "SIGNAL")
    print(f"LEF PASS: {signals} signal pins and {', '.join(supplies)} on the DEF's layers and places, "
          f"die {microns(lef['size'], design['dbu'])} um, wiring on {', '.join(sorted(design['wiring']))} obstructed")


if __name__ == "__main__":
    main()
