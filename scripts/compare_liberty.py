import argparse
import os
import re
import sys

TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
ATTRIBUTE_GROUPS = {"lu_table_template", "type", "operating_conditions"}
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0, "10ns": 10000.0, "100ns": 100000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
TIME_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
CAPACITANCE_VARIABLES = {"total_output_net_capacitance"}
SIDES = ("late", "early")


class Unparsed(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind, self.names, self.line = kind, names, line
        self.simple, self.complex, self.groups, self.lines = {}, {}, [], {}


# TOKENS
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokens(path):
    with open(path) as liberty:
        text = liberty.read()
    line, position = 1, 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found and text[position] == '"':
            raise Unparsed(f"{path}:{line}: a string is not closed, so the file may be cut short")
        if not found:
            raise Unparsed(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        word = found.group()
        if not (word.isspace() or word.startswith(("/*", "//", "\\"))):
            yield line, word
        line += word.count("\n")
        position = found.end()


# GROUPS
# Every statement is a simple attribute (name : value ;), a complex one (name (values) ;) or a group
# (name (names) { ... }).
def parse(path):
    stream = list(tokens(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise Unparsed(f"{path}: file ends inside a group, so it may be cut short")
        line, word = stream[position]
        if expected is not None and word != expected:
            raise Unparsed(f"{path}:{line}: '{expected}' expected, found '{word}'")
        position += 1
        return line, word

    def arguments():
        values = []
        while True:
            line, word = take()
            if word == ")":
                return values
            if word in "{}(:;":
                raise Unparsed(f"{path}:{line}: '{word}' inside (...)")
            if word != ",":
                values.append(word.strip('"'))

    def body(group):
        while True:
            line, word = take()
            if word == "}":
                return group
            if word in "{}():;,":
                raise Unparsed(f"{path}:{line}: '{word}' where a statement should start")
            follow = take()[1]
            if follow == ":":
                value = take()[1]
                take(";")
                if word in group.simple:
                    raise Unparsed(f"{path}:{line}: {word} appears twice in {group.kind} ({', '.join(group.names)})")
                group.simple[word] = value.strip('"')
                group.lines[word] = line
                continue
            if follow != "(":
                raise Unparsed(f"{path}:{line}: '{word} {follow}' is neither an attribute nor a group")
            values = arguments()
            after = take()[1]
            if after == ";" and word not in group.complex:
                group.complex[word] = values
                group.lines[word] = line
            elif after == "{":
                group.groups.append(body(Group(word, values, line)))
            else:
                raise Unparsed(f"{path}:{line}: '{after}' after {word} (...), or {word} twice")

    line, _ = take("library")
    take("(")
    library = Group("library", arguments(), line)
    take("{")
    body(library)
    if position != len(stream):
        raise Unparsed(f"{path}:{stream[position][0]}: text after the library group")
    return library


# MODEL
def numbers(text, path, line):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise Unparsed(f"{path}:{line}: '{text}' is not a list of numbers") from None


def unit(table, value, what, path):
    if value not in table:
        raise Unparsed(f"{path}: {what} '{value}' is not one of {', '.join(table)}")
    return table[value]


def read_table(group, model, path):
    if len(group.names) != 1:
        raise Unparsed(f"{path}:{group.line}: {group.kind} needs one template")
    template = group.names[0]
    unknown = set(group.complex) - {"values", "index_1", "index_2", "index_3"}
    if group.simple or group.groups or unknown or "values" not in group.complex:
        raise Unparsed(f"{path}:{group.line}: {group.kind} holds more or less than index_N and values")
    if template == "scalar":
        variables = []
    elif template in model["templates"]:
        variables = model["templates"][template]
    else:
        raise Unparsed(f"{path}:{group.line}: {group.kind} uses the template {template}, which is not defined")
    indexes = []
    for number, variable in enumerate(variables, 1):
        text = group.complex.get(f"index_{number}") or model["template_indexes"][template].get(number)
        if text is None:
            raise Unparsed(f"{path}:{group.line}: {group.kind} has no index_{number}")
        scale = model["time"] if variable in TIME_VARIABLES else model["capacitance"]
        indexes.append([value * scale for value in numbers(" ".join(text), path, group.line)])
    rows = [numbers(row, path, group.line) for row in group.complex["values"]]
    values = [value * model["time"] for row in rows for value in row]
    expected = 1
    for index in indexes:
        expected *= len(index)
    if len(values) != expected:
        raise Unparsed(f"{path}:{group.line}: {group.kind} has {len(values)} values for {expected} index points")
    return {"template": template, "variables": variables, "indexes": indexes, "values": values}


def read_pin(group, name, inherited, model, path, side):
    pin = {"attributes": dict(inherited), "arcs": {}}
    pin["attributes"].update(group.simple)
    if group.complex:
        attribute = next(iter(group.complex))
        raise Unparsed(f"{path}:{group.lines[attribute]}: {attribute} in pin {name} is not understood")
    for timing in group.groups:
        if timing.kind != "timing":
            raise Unparsed(f"{path}:{timing.line}: {timing.kind} in pin {name} is not understood")
        unknown = sorted(set(timing.simple) - set(ARC_KEYS)) + sorted(timing.complex)
        if unknown:
            raise Unparsed(f"{path}:{timing.lines[unknown[0]]}: {unknown[0]} in a timing group of {name} is not understood")
        key = (name,) + tuple(timing.simple.get(attribute, "") for attribute in ARC_KEYS)
        # Release 1.0 and 1.1 models hold both sides in one file, told apart by sdf_cond.
        if side and key[4] in SIDES:
            if key[4] != side:
                continue
            key = key[:4] + ("",) + key[5:]
        if key in pin["arcs"]:
            raise Unparsed(f"{path}:{timing.line}: two timing groups of {name} share {arc_name(key)}")
        tables = {}
        for table in timing.groups:
            if table.kind not in TABLES:
                raise Unparsed(f"{path}:{table.line}: {table.kind} in a timing group of {name} is not understood")
            if table.kind in tables:
                raise Unparsed(f"{path}:{table.line}: {table.kind} appears twice in {arc_name(key)}")
            tables[table.kind] = read_table(table, model, path)
        if not tables:
            raise Unparsed(f"{path}:{timing.line}: {arc_name(key)} has no table")
        pin["arcs"][key] = tables
    return pin


def read_model(path, side=None):
    library = parse(path)
    model = {"name": library.names, "header": dict(library.simple), "templates": {}, "template_indexes": {},
             "attribute_groups": {}, "pins": {}, "cells": []}
    if "time_unit" not in library.simple:
        raise Unparsed(f"{path}: no time_unit")
    model["time"] = unit(TIME_UNITS, library.simple["time_unit"], "time_unit", path)
    load = library.complex.get("capacitive_load_unit")
    if not load or len(load) != 2:
        raise Unparsed(f"{path}: no capacitive_load_unit (n, unit)")
    model["capacitance"] = float(load[0]) * unit(CAPACITANCE_UNITS, load[1].lower(), "capacitive_load_unit", path)
    for name, values in library.complex.items():
        model["header"][name] = ", ".join(values)

    # Header groups
    for group in library.groups:
        if group.kind in ATTRIBUTE_GROUPS:
            if group.groups:
                raise Unparsed(f"{path}:{group.line}: {group.kind} ({', '.join(group.names)}) holds groups")
            attributes = dict(group.simple)
            attributes.update({name: ", ".join(values) for name, values in group.complex.items()})
            model["attribute_groups"][(group.kind, ", ".join(group.names))] = attributes
            if group.kind == "lu_table_template":
                template = group.names[0]
                variables = [group.simple[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.simple]
                for variable in variables:
                    if variable not in TIME_VARIABLES | CAPACITANCE_VARIABLES:
                        raise Unparsed(f"{path}:{group.line}: template {template} variable {variable} is not understood")
                model["templates"][template] = variables
                model["template_indexes"][template] = {n: group.complex[f"index_{n}"]
                                                       for n in (1, 2, 3) if f"index_{n}" in group.complex}
        elif group.kind == "cell":
            model["cells"].append(group)
        else:
            raise Unparsed(f"{path}:{group.line}: {group.kind} in the library is not understood")
    if len(model["cells"]) != 1:
        raise Unparsed(f"{path}: {len(model['cells'])} cells, where the block model must hold one")

    # Cell, buses and pins
    cell = model["cells"][0]
    model["cell"] = {"name": ", ".join(cell.names), **cell.simple}
    if cell.complex:
        raise Unparsed(f"{path}:{cell.line}: {', '.join(cell.complex)} in the cell is not understood")
    for group in cell.groups:
        if group.kind == "pin":
            members = [(group, {})]
        elif group.kind == "bus":
            inherited = {f"bus {name}": value for name, value in group.simple.items()}
            if group.complex or any(member.kind != "pin" for member in group.groups):
                raise Unparsed(f"{path}:{group.line}: bus {', '.join(group.names)} holds more than pins")
            members = [(member, inherited) for member in group.groups]
        else:
            raise Unparsed(f"{path}:{group.line}: {group.kind} in the cell is not understood")
        for member, inherited in members:
            for name in member.names:
                if name in model["pins"]:
                    raise Unparsed(f"{path}:{member.line}: pin {name} appears twice")
                model["pins"][name] = read_pin(member, name, inherited, model, path, side)
    return model


# COMPARISON
def arc_name(key):
    pin, related, timing_type, sense, sdf_cond, when = key
    words = [pin]
    if related:
        words.append(f"from {related}")
    words += [word for word in (timing_type, sense) if word]
    if sdf_cond:
        words.append(f"sdf_cond={sdf_cond}")
    if when:
        words.append(f"when={when}")
    return " ".join(words)


def value_text(value):
    return f"{value:.3f}"


def index_text(table, point, units):
    if not table["indexes"]:
        return ""
    coordinates = []
    for index, unit_name in zip(reversed(table["indexes"]), reversed(units)):
        coordinates.append(f"{value_text(index[point % len(index)]).rstrip('0').rstrip('.')} {unit_name}")
        point //= len(index)
    return " at " + ", ".join(reversed(coordinates))


def same_index(before, after):
    return len(before) == len(after) and all(
        len(old) == len(new) and all(abs(a - b) <= 1e-6 * max(1.0, abs(a)) for a, b in zip(old, new))
        for old, new in zip(before, after))


# A table's value at one point, interpolated as a timer does it and extrapolated past the ends
def table_at(table, transition, load):
    coordinates = [load if variable in CAPACITANCE_VARIABLES else transition for variable in table["variables"]]

    def at(values, indexes, coordinates):
        if not indexes:
            return values[0]
        index, rest = indexes[0], indexes[1:]
        stride = len(values) // len(index)
        rows = [at(values[i * stride:(i + 1) * stride], rest, coordinates[1:]) for i in range(len(index))]
        if len(index) == 1:
            return rows[0]
        lower = max(0, min(len(index) - 2, sum(1 for value in index if value <= coordinates[0]) - 1))
        x0, x1 = index[lower], index[lower + 1]
        return rows[lower] + (rows[lower + 1] - rows[lower]) * (coordinates[0] - x0) / (x1 - x0)

    return at(table["values"], table["indexes"], coordinates)


# The largest change of a table and the point where it is, with that point's values before and after.
# Tables of another shape, a scalar among them, are compared at the SDC's driver alone.
def compare_tables(name, before, after, template_units, driver):
    if not same_index(before["indexes"], after["indexes"]) or len(before["values"]) != len(after["values"]):
        transition, load = driver
        old, new = table_at(before, transition, load), table_at(after, transition, load)
        where = f"{name} at the SDC's driver ({transition:g} ps, {load:g} fF)"
        return round(abs(new - old), 6), f"{name} {value_text(old)} -> {value_text(new)}{where[len(name):]}, reshaped", where
    # Rounded to take out the error of a change of time unit
    differences = [round(abs(new - old), 6) for old, new in zip(before["values"], after["values"])]
    largest = max(differences)
    if largest == 0:
        return 0.0, f"{name} same", name
    point = differences.index(largest)
    where = name + index_text(after, point, template_units.get(after["template"], []))
    old, new = before["values"][point], after["values"][point]
    return largest, f"{name} {value_text(old)} -> {value_text(new)}{where[len(name):]}", where


def compare_arcs(before, after, template_units, driver):
    parts, largest, largest_at, changed = [], 0.0, "", False
    for name in sorted(set(before) | set(after)):
        if name not in after or name not in before:
            parts.append(f"{name} only in the {'old' if name in before else 'new'}")
            changed = True
            continue
        difference, text, where = compare_tables(name, before[name], after[name], template_units, driver)
        parts.append(text)
        if text.endswith(", reshaped"):
            changed = True
        if difference > largest:
            largest, largest_at = difference, where
    return largest, largest_at, changed, parts


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def arc_order(key):
    return (natural(key[0]),) + key[1:]


def plain(value):
    try:
        return float(value)
    except ValueError:
        return value


def compare_attributes(where, before, after, lines):
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name, "none"), after.get(name, "none")
        if plain(old) != plain(new):
            lines.append(f"  {where}: {name} {old} -> {new}")


def main():
    parser = argparse.ArgumentParser(prog="compare_liberty.py")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold", type=float, default=0.05, metavar="PS")
    parser.add_argument("--fail-over", type=float, metavar="PS")
    parser.add_argument("--side", choices=SIDES, help="take only this side's arcs of a model that tags them by sdf_cond")
    parser.add_argument("--driver-transition", type=float, default=10.0, metavar="PS")
    parser.add_argument("--driver-load", type=float, default=10.0, metavar="FF")
    arguments = parser.parse_args()
    driver = (arguments.driver_transition, arguments.driver_load)
    try:
        old, new = read_model(arguments.old, arguments.side), read_model(arguments.new, arguments.side)
    except (OSError, UnicodeDecodeError, Unparsed) as error:
        print(f"LIBERTY FAIL: {error}")
        sys.exit(2)

    # Header, templates, cell
    lines = []
    if old["name"] != new["name"]:
        lines.append(f"  library: name {', '.join(old['name'])} -> {', '.join(new['name'])}")
    compare_attributes("library", old["header"], new["header"], lines)
    for key in sorted(set(old["attribute_groups"]) | set(new["attribute_groups"])):
        compare_attributes(f"{key[0]} ({key[1]})", old["attribute_groups"].get(key, {}),
                           new["attribute_groups"].get(key, {}), lines)
    compare_attributes("cell", old["cell"], new["cell"], lines)

    # Pins
    for name in sorted(set(old["pins"]) - set(new["pins"]), key=natural):
        lines.append(f"  pin {name}: only in the old")
    for name in sorted(set(new["pins"]) - set(old["pins"]), key=natural):
        lines.append(f"  pin {name}: only in the new")
    common = sorted(set(old["pins"]) & set(new["pins"]), key=natural)
    for name in common:
        before, after = dict(old["pins"][name]["attributes"]), dict(new["pins"][name]["attributes"])
        for attributes, model in ((before, old), (after, new)):
            if "capacitance" in attributes:
                attributes["capacitance"] = value_text(float(attributes["capacitance"]) * model["capacitance"]) + " fF"
        compare_attributes(f"pin {name}", before, after, lines)

    # Arcs
    template_units = {template: ["ps" if variable in TIME_VARIABLES else "fF" for variable in variables]
                      for template, variables in new["templates"].items()}
    compared = differ = one_side = 0
    largest, largest_at = 0.0, "none"
    over = set(old["pins"]) != set(new["pins"])
    for name in common:
        old_arcs, new_arcs = old["pins"][name]["arcs"], new["pins"][name]["arcs"]
        for key in sorted(set(old_arcs) ^ set(new_arcs), key=arc_order):
            lines.append(f"  {arc_name(key)}: only in the {'old' if key in old_arcs else 'new'}")
            one_side += 1
        for key in sorted(set(old_arcs) & set(new_arcs), key=arc_order):
            compared += 1
            difference, where, changed, parts = compare_arcs(old_arcs[key], new_arcs[key], template_units, driver)
            if difference > largest:
                largest, largest_at = difference, f"{arc_name(key)}, {where}"
            if changed or difference > arguments.threshold:
                differ += 1
                lines.append(f"  {arc_name(key)}: {', '.join(parts)}, largest {value_text(difference)} ps")
            if changed or (arguments.fail_over is not None and difference > arguments.fail_over):
                over = True

    for line in lines:
        print(line)
    print(f"LIBERTY DIFF {os.path.basename(arguments.new)}: {compared} arcs compared, {differ} differ, largest {value_text(largest)} ps at {largest_at}"
          + (f", {one_side} arcs in one file only" if one_side else ""))
    if arguments.fail_over is not None and (over or one_side):
        print(f"LIBERTY FAIL: pins or arcs added or removed, a table reshaped, or an arc moved by more than "
              f"{arguments.fail_over:g} ps")
        sys.exit(1)


if __name__ == "__main__":
    main()
