import collections
import json
import re
import sys

TOP = "hae"
MACROS = ("fakeram_256x64", "fakeram7_256x32")

# Table rows in data-flow order, by module
ROWS = [
    "hae_capture", "hae_correlator", "hae_corr_lane", "hae_align", "hae_interp", "hae_derotate", "hae_accum",
    "hae_template", "hae_readout", "hae_control", "hae_regs", "hae_sync", "hae_reset_sync", "hae_clock_gate",
    "hae_sram_256x64", "hae_sram_256x32", TOP,
]


# LABELS
# Every cell of the flattened coarse netlist gets the module instance that it came from, as a submod attribute.
# Cells of the top module itself get none.
def unit_of_scope(scope):
    return scope.replace(" ", ".")


def rtl_file(src):
    for location in src.split("|"):
        match = re.match(r"(?:.*/)?(\w+\.sv):", location)
        if match:
            return match.group(1)
    return None


def label(coarse_json, labels_txt, units_json):
    design = json.load(open(coarse_json))
    cells = design["modules"][TOP]["cells"]

    # Scopes and their modules, from the flattening's scope records
    module_of_unit = {TOP: TOP}
    units_of_file = collections.defaultdict(set)
    for cell in cells.values():
        if cell["type"] == "$scopeinfo" and cell["parameters"].get("TYPE") == "module":
            unit = unit_of_scope(cell["attributes"]["hdlname"])
            module_of_unit[unit] = cell["attributes"]["module"].split("$")[0]
            units_of_file[rtl_file(cell["attributes"].get("module_src", ""))].add(unit)
    units_of_file["%s.sv" % TOP] = {TOP}

    # A scope inside a module instance (a generate block) counts to that instance
    def instance(scope):
        unit = unit_of_scope(scope)
        while unit not in module_of_unit:
            unit = unit.rsplit(".", 1)[0] if "." in unit else TOP
        return unit

    # Scope name, hierarchical name or a source file that belongs to one unit. A file of several instances
    # (a correlator lane, a reset synchronizer) leaves the choice among them to the nets.
    unit_of_cell = {}
    rule_of_cell = {}
    choices_of_cell = {}
    for name, cell in cells.items():
        if cell["type"] == "$scopeinfo":
            continue
        attributes = cell["attributes"]
        if "scopename" in attributes:
            unit_of_cell[name] = instance(attributes["scopename"])
            rule_of_cell[name] = "scope"
        elif "hdlname" in attributes and " " in attributes["hdlname"]:
            unit_of_cell[name] = instance(attributes["hdlname"].rsplit(" ", 1)[0])
            rule_of_cell[name] = "scope"
        else:
            units = units_of_file.get(rtl_file(attributes.get("src", "")), set())
            if len(units) == 1:
                unit_of_cell[name] = next(iter(units))
                rule_of_cell[name] = "source"
            elif units:
                choices_of_cell[name] = units

    # The rest by their nets, in rounds: the most common unit among the labelled cells that share a net
    cells_on_bit = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    cells_on_bit[bit].append(name)
    unlabelled = [name for name, cell in cells.items()
                  if name not in unit_of_cell and cell["type"] != "$scopeinfo"]
    while unlabelled:
        found = {}
        for name in unlabelled:
            votes = collections.Counter()
            for bits in cells[name]["connections"].values():
                for bit in bits:
                    if isinstance(bit, int):
                        votes.update(unit_of_cell[other] for other in cells_on_bit[bit] if other in unit_of_cell)
            choices = choices_of_cell.get(name)
            if choices:
                votes = collections.Counter({unit: count for unit, count in votes.items() if unit in choices})
            if votes:
                found[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not found:
            break
        for name, unit in found.items():
            unit_of_cell[name] = unit
            rule_of_cell[name] = "nets"
        unlabelled = [name for name in unlabelled if name not in found]

    by_rule = collections.Counter()
    with open(labels_txt, "w") as labels:
        for name, cell in cells.items():
            if cell["type"] == "$scopeinfo":
                continue
            unit = unit_of_cell.get(name, TOP)
            if unit != TOP:
                labels.write("%s\t%s\n" % (name, unit))
            by_rule[unit, rule_of_cell.get(name, "top")] += 1

    macro_area = {macro: float(design["modules"][macro]["attributes"]["area"]) for macro in MACROS}
    json.dump({"units": module_of_unit, "macro_area": macro_area}, open(units_json, "w"), indent=1, sort_keys=True)
    for (unit, rule), count in sorted(by_rule.items()):
        print("size_by_unit: %-32s %-6s %5d coarse cells" % (unit, rule, count))


# TABLE
def module_stats(stat_json):
    # The report starts with the liberty reader's messages
    text = open(stat_json).read()
    report = json.loads(text[text.index("\n{") + 1:])
    modules = {name.lstrip("\\"): module for name, module in report["modules"].items()}

    # The area of a module includes its submodules, which are taken out again
    result = {}
    for name, module in modules.items():
        types = module.get("num_cells_by_type", {})
        submodule_area = sum(modules[cell]["area"] * count for cell, count in types.items() if cell in modules)
        macros = {cell: count for cell, count in types.items() if cell in MACROS}
        standard = {cell: count for cell, count in types.items() if cell.endswith("_ASAP7_75t_L")}
        unknown = set(types) - set(macros) - set(standard) - set(modules)
        if unknown:
            raise SystemExit("size_by_unit: %s holds cells of no known kind: %s" % (name, sorted(unknown)))

        # submod names each new module after its parent and the unit
        if name.startswith(TOP + "_"):
            name = name[len(TOP) + 1:]
        result[name] = (sum(standard.values()), module["area"] - submodule_area, macros)
    return result


def table(flat_stat, units_stat, units_json):
    units_file = json.load(open(units_json))
    module_of_unit = units_file["units"]
    area_of = units_file["macro_area"]
    flat = module_stats(flat_stat)[TOP]
    units = module_stats(units_stat)

    rows = collections.OrderedDict((module, [0, 0, 0.0]) for module in ROWS)
    macros = collections.Counter()
    for unit, (cells, area, unit_macros) in units.items():
        if unit not in module_of_unit:
            raise SystemExit("size_by_unit: module %s is not a unit of %s" % (unit, TOP))
        macro_area = sum(area_of[macro] * count for macro, count in unit_macros.items())
        if module_of_unit[unit] not in rows:
            raise SystemExit("size_by_unit: module %s has no row in the table" % module_of_unit[unit])
        row = rows[module_of_unit[unit]]
        row[0] += 1
        row[1] += cells
        row[2] += area - macro_area
        macros.update(unit_macros)

    total_cells = sum(row[1] for row in rows.values())
    total_area = sum(row[2] for row in rows.values())
    flat_macro_area = sum(area_of[macro] * count for macro, count in flat[2].items())
    flat_cells = flat[0]
    flat_area = flat[1] - flat_macro_area

    lines = [
        ".. Generated by make size-by-unit (scripts/size_by_unit.tcl and scripts/size_by_unit.py).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 34 12 12 14 14",
        "",
        "   * - unit",
        "     - instances",
        "     - cells",
        "     - area (um2)",
        "     - share of cells",
    ]
    for module, (instances, cells, area) in rows.items():
        lines += [
            "   * - ``%s``" % module,
            "     - %d" % instances,
            "     - {:,}".format(cells),
            "     - {:,.1f}".format(area),
            "     - %.1f%%" % (100.0 * cells / total_cells),
        ]
    lines += [
        "   * - total",
        "     - ",
        "     - {:,}".format(total_cells),
        "     - {:,.1f}".format(total_area),
        "     - 100.0%",
        "",
        "Macros, apart from the cells, at their Liberty area: %s." % ", ".join(
            "%d %s (%s um2)" % (count, macro, "{:,.1f}".format(area_of[macro] * count))
            for macro, count in sorted(macros.items(), reverse=True)),
        "",
        "Flat mapping of the same netlist: {:,} cells, {:,.1f} um2. Units against it: {:+,} cells ({:+.2f}%), "
        "{:+,.1f} um2 ({:+.2f}%).".format(
            flat_cells, flat_area, total_cells - flat_cells, 100.0 * (total_cells - flat_cells) / flat_cells,
            total_area - flat_area, 100.0 * (total_area - flat_area) / flat_area),
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "label":
        label(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "table":
        table(*sys.argv[2:])
    else:
        raise SystemExit("usage: size_by_unit.py label COARSE.json LABELS.txt UNITS.json\n"
                         "       size_by_unit.py table FLAT_STAT.json UNIT_STAT.json UNITS.json")
