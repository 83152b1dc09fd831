import collections
import decimal
import re
import sys

PASSED_OVER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR"}
PASSED_OVER_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SITE"}


class Unparsed(Exception):
    pass


# STATEMENTS
# Words up to each semicolon, with the line the statement starts on. A line that opens or closes a block (MACRO,
# PIN, PORT, OBS, END, and UNITS, PROPERTYDEFINITIONS or SITE outside a macro) has no semicolon and stands alone.
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END"} | PASSED_OVER_BLOCKS


def statements(path):
    pending, start = [], None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0]
            words = text.split()
            if not pending and words and words[0] in BLOCK_WORDS and ";" not in text:
                yield (number, line.strip()), words
                continue
            for word in re.findall(r'"[^"]*"|[^\s;]+|;', text):
                if word == ";":
                    yield start, pending
                    pending = []
                    continue
                if not pending:
                    start = (number, line.strip())
                pending.append(word)
    if pending:
        raise Unparsed(f"{path}:{start[0]}: {start[1]}\n  file ends inside this statement")


def number(word):
    try:
        return decimal.Decimal(word)
    except decimal.InvalidOperation:
        raise Unparsed(f"'{word}' is not a number") from None


# Rectangles by their corners, polygons from their lowest point and in either direction.
def shape(words):
    mask = ()
    if len(words) > 2 and words[1] == "MASK":
        mask, words = (words[2],), words[:1] + words[3:]
    values = [number(word) for word in words[1:]]
    if words[0] == "RECT" and len(values) == 4:
        x1, y1, x2, y2 = values
        return ("RECT", *mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if words[0] == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        points = list(zip(values[0::2], values[1::2]))
        candidates = []
        for order in (points, points[::-1]):
            start = order.index(min(order))
            candidates.append(tuple(order[start:] + order[:start]))
        return ("POLYGON", *mask, *[value for point in min(candidates) for value in point])
    raise Unparsed(f"{words[0]} with {len(values)} numbers")


# LEF
def read_lef(path):
    macros = {}
    macro = pin = port = layer = None
    block = []
    library_ended = False
    for (line_number, line), words in statements(path):
        where = f"{path}:{line_number}: {line}"
        keyword = words[0]
        try:
            if library_ended:
                raise Unparsed("statement after END LIBRARY")

            # Outside the macro
            if macro is None:
                if block:
                    if keyword == "END" and len(words) == 2 and words[1] == block[-1]:
                        block.pop()
                    continue
                if keyword in PASSED_OVER:
                    continue
                if keyword in PASSED_OVER_BLOCKS:
                    block.append(words[1] if keyword == "SITE" else keyword)
                    continue
                if keyword == "END" and words == ["END", "LIBRARY"]:
                    library_ended = True
                    continue
                if keyword == "MACRO" and len(words) == 2:
                    if words[1] in macros:
                        raise Unparsed(f"macro {words[1]} appears twice")
                    macro = {"name": words[1], "pins": {}, "obs": collections.Counter(), "in_obs": False,
                             "statements": {}}
                    macros[words[1]] = macro
                    continue
                raise Unparsed("statement outside a macro")

            # Pin ports
            if port is not None:
                if keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON"):
                    if layer is None:
                        raise Unparsed("shape before any LAYER")
                    port.append((layer, *shape(words)))
                elif words == ["END"]:
                    pin["ports"].append(tuple(sorted(port, key=str)))
                    port = layer = None
                else:
                    raise Unparsed("not understood in a PORT")
                continue

            # Pins
            if pin is not None:
                if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                    if pin[keyword.lower()] is not None:
                        raise Unparsed(f"{keyword} twice in PIN {pin['name']}")
                    pin[keyword.lower()] = words[1]
                elif words == ["PORT"]:
                    port, layer = [], None
                elif keyword == "END" and words == ["END", pin["name"]]:
                    pin = None
                else:
                    raise Unparsed(f"not understood in PIN {pin['name']}")
                continue

            # Obstructions
            if macro["in_obs"]:
                if keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON"):
                    if layer is None:
                        raise Unparsed("shape before any LAYER")
                    macro["obs"][(layer, *shape(words))] += 1
                elif words == ["END"]:
                    macro["in_obs"], layer = False, None
                else:
                    raise Unparsed("not understood in OBS")
                continue

            # Macro statements
            if keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise Unparsed(f"pin {words[1]} appears twice")
                pin = {"name": words[1], "direction": None, "use": None, "shape": None, "ports": []}
                macro["pins"][words[1]] = pin
            elif words == ["OBS"]:
                macro["in_obs"], layer = True, None
            elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE") and len(words) > 1:
                if keyword in macro["statements"]:
                    raise Unparsed(f"{keyword} twice in MACRO {macro['name']}")
                if keyword == "SIZE" and (len(words) != 4 or words[2] != "BY"):
                    raise Unparsed("SIZE must read SIZE w BY h")
                if keyword == "ORIGIN" and len(words) != 3:
                    raise Unparsed("ORIGIN must have two numbers")
                if keyword in ("SIZE", "ORIGIN"):
                    values = [number(word) for word in words[1:] if word != "BY"]
                    macro["statements"][keyword] = " ".join(f"{value.normalize():f}" for value in values)
                elif keyword == "SYMMETRY":
                    macro["statements"][keyword] = " ".join(sorted(words[1:]))
                else:
                    macro["statements"][keyword] = " ".join(words[1:])
            elif keyword == "END" and words == ["END", macro["name"]]:
                macro = None
            else:
                raise Unparsed(f"not understood in MACRO {macro['name']}")
        except Unparsed as error:
            raise Unparsed(f"{where}\n  {error}") from None

    if macro is not None:
        raise Unparsed(f"{path}: file ends inside MACRO {macro['name']}")
    if not library_ended:
        raise Unparsed(f"{path}: no END LIBRARY, so the file may be cut short")
    if len(macros) != 1:
        raise Unparsed(f"{path}: {len(macros)} macros, where the abstract must hold one")
    return next(iter(macros.values()))


# COMPARISON
def text(item):
    layer, kind, *values = item
    return f"{layer} {kind} " + " ".join(f"{value.normalize():f}" if isinstance(value, decimal.Decimal) else value
                                        for value in values)


def pin_shapes(pin):
    return collections.Counter(item for port in pin["ports"] for item in port)


def compare(old, new):
    differences = []
    counts = collections.Counter()

    if old["name"] != new["name"]:
        differences.append(f"macro: {old['name']} in the old, {new['name']} in the new")
    for keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        before, after = old["statements"].get(keyword, "none"), new["statements"].get(keyword, "none")
        if before != after:
            differences.append(f"macro: {keyword} {before} -> {after}")

    for name in sorted(set(old["pins"]) - set(new["pins"])):
        differences.append(f"pin {name}: removed")
        counts["pins removed"] += 1
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        differences.append(f"pin {name}: added")
        counts["pins added"] += 1

    for name in sorted(set(old["pins"]) & set(new["pins"])):
        before, after = old["pins"][name], new["pins"][name]
        for key in ("direction", "use", "shape"):
            if before[key] != after[key]:
                differences.append(f"pin {name}: {key.upper()} {before[key] or 'none'} -> {after[key] or 'none'}")
        old_shapes, new_shapes = pin_shapes(before), pin_shapes(after)
        removed, added = old_shapes - new_shapes, new_shapes - old_shapes
        for item in sorted(removed.elements(), key=str):
            differences.append(f"pin {name}: removed {text(item)}")
            counts["pin shapes removed"] += 1
        for item in sorted(added.elements(), key=str):
            differences.append(f"pin {name}: added {text(item)}")
            counts["pin shapes added"] += 1
        if not removed and not added and sorted(before["ports"], key=str) != sorted(after["ports"], key=str):
            differences.append(f"pin {name}: same shapes in {len(before['ports'])} -> {len(after['ports'])} PORTs")

    for item in sorted((old["obs"] - new["obs"]).elements(), key=str):
        differences.append(f"obstruction: removed {text(item)}")
        counts["obstructions removed"] += 1
    for item in sorted((new["obs"] - old["obs"]).elements(), key=str):
        differences.append(f"obstruction: added {text(item)}")
        counts["obstructions added"] += 1
    return differences, counts


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py OLD.lef NEW.lef")
        sys.exit(2)
    try:
        old, new = read_lef(sys.argv[1]), read_lef(sys.argv[2])
    except (OSError, UnicodeDecodeError, Unparsed) as error:
        print(f"LEF FAIL: {error}")
        sys.exit(2)

    differences, counts = compare(old, new)
    for difference in differences:
        print(f"  {difference}")
    if differences:
        details = ", ".join(f"{what} {count}" for what, count in counts.items())
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"LEF DIFFERS: {len(differences)} {noun}" + (f" ({details})" if details else ""))
        sys.exit(1)
    shapes = sum(sum(pin_shapes(pin).values()) for pin in new["pins"].values())
    print(f"LEF SAME: {len(new['pins'])} pins, {shapes} shapes, {sum(new['obs'].values())} obstruction shapes")


if __name__ == "__main__":
    main()
