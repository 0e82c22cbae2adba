#!/usr/bin/env python3

import argparse
import bisect
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict

CONFIG_SCALARS = [
    "design", "target_utilization", "utilization_tolerance", "placed_utilization_max",
    "frozen_cell_area", "frozen_macro_area",
    "core_margin", "site_width", "macro_channel", "macro_back_spacing", "macro_halo", "tap_rule", "tap_master",
    "macro_master", "pin_layer_horizontal", "pin_layer_vertical", "pin_corner_span",
    "signal_layers", "clock_layers", "tech_lef", "macro_lef", "scan_chain_count",
    "scan_in_port", "scan_out_port", "scan_enable_port", "scan_enable_fanout",
    "synchronizer_pattern", "macro_column", "min_tapped_row",
]
CONFIG_LISTS = ["cell_lefs", "scan_apart_clocks", "scan_unscanned_clocks", "scan_chain_clocks"]
# Settings of a level that holds hardened partitions, absent elsewhere
PARTITION_SCALARS = ["partition_master", "partition_lef", "partition_cell_area", "partition_macros",
                     "partition_halo", "east_channel_min", "spine_height_min", "west_row_min", "row_height"]
PARTITION_PAIRS = ["partition_chains"]
CONFIG_PAIRS = ["macro_kinds", "pin_sides"]
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


# SETTINGS

def read_config(path):
    names = " ".join(CONFIG_SCALARS + CONFIG_LISTS + CONFIG_PAIRS)
    script = f"""
package require json::write
source {{{path}}}
set fields {{}}
foreach name {{{" ".join(CONFIG_SCALARS)}}} {{
  if {{[info exists $name]}} {{
    lappend fields $name [json::write string [set $name]]
  }}
}}
foreach name {{{" ".join(PARTITION_SCALARS)}}} {{
  if {{[info exists $name]}} {{
    lappend fields $name [json::write string [set $name]]
  }}
}}
foreach name {{{" ".join(PARTITION_PAIRS)}}} {{
  if {{[info exists $name]}} {{
    lappend fields $name [json::write object {{*}}[concat {{*}}[lmap {{key value}} [set $name] {{list $key [json::write string $value]}}]]]
  }}
}}
foreach name {{{" ".join(CONFIG_LISTS)}}} {{
  lappend fields $name [json::write array {{*}}[lmap item [set $name] {{json::write string $item}}]]
}}
foreach name {{{" ".join(CONFIG_PAIRS)}}} {{
  set pairs {{}}
  foreach {{key values}} [set $name] {{
    lappend pairs [json::write array [json::write string $key] \\
      [json::write array {{*}}[lmap item $values {{json::write string $item}}]]]
  }}
  lappend fields $name [json::write array {{*}}$pairs]
}}
puts [json::write object {{*}}$fields]
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read {path} ({names}): {result.stderr.strip()}")
    config = json.loads(result.stdout)
    for name in CONFIG_SCALARS + PARTITION_SCALARS:
        if name not in config:
            continue
        try:
            config[name] = float(config[name])
        except (KeyError, ValueError):
            pass
    return config


# LEF

def read_lef(path, library):
    with open(path) as handle:
        tokens = handle.read().split()
    layer = None
    macro = None
    pin = None
    for index, token in enumerate(tokens):
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "MANUFACTURINGGRID":
            library["grid"] = float(following)
        elif token == "LAYER" and macro is None and index + 2 < len(tokens) and tokens[index + 2] == "TYPE":
            layer = following
            library["layers"][layer] = {"index": len(library["layers"]), "type": tokens[index + 3]}
        elif token == "DIRECTION" and layer is not None:
            library["layers"][layer]["direction"] = following
        elif token == "MACRO":
            macro = {"pins": {}, "class": "", "size": (0.0, 0.0)}
            library["macros"][following] = macro
            macro["name"] = following
        elif macro is not None and pin is None and token == "CLASS":
            words = []
            for word in tokens[index + 1:index + 4]:
                if word == ";":
                    break
                words.append(word.rstrip(";"))
            macro["class"] = " ".join(words)
        elif macro is not None and token == "SIZE":
            macro["size"] = (float(following), float(tokens[index + 3]))
        elif macro is not None and token == "PIN":
            pin = following
            macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif pin is not None and token == "DIRECTION":
            macro["pins"][pin]["direction"] = following
        elif pin is not None and token == "USE":
            macro["pins"][pin]["use"] = following
        elif token == "END":
            if layer is not None and following == layer:
                layer = None
            elif pin is not None and following == pin:
                pin = None
            elif macro is not None and following == macro["name"]:
                macro = None


def read_library(config):
    library = {"grid": 0.001, "layers": {}, "macros": {}}
    paths = [config["tech_lef"], *config["cell_lefs"], config["macro_lef"]]
    if "partition_lef" in config:
        paths.append(config["partition_lef"])
    for path in paths:
        if not os.path.exists(path):
            raise RuntimeError(f"{path} is missing")
        read_lef(path, library)
    return library


# DEF

def def_tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split()


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000.0,
              "wire_layers": set()}
    tokens = list(def_tokens(path))
    index = 0
    section = None
    while index < len(tokens):
        token = tokens[index]
        if section is None:
            if token == "UNITS":
                layout["units"] = float(tokens[index + 3])
            elif token == "DIEAREA":
                numbers = [float(value) for value in tokens[index + 1:index + 10] if re.fullmatch(r"-?\d+", value)]
                layout["die"] = numbers[:4]
            elif token == "ROW":
                layout["rows"].append({"x": float(tokens[index + 3]), "y": float(tokens[index + 4]),
                                       "orient": tokens[index + 5], "count": int(tokens[index + 7]),
                                       "step": float(tokens[index + 11])})
            elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and tokens[index - 1] != "END":
                section = token
        elif token == "END" and tokens[index + 1] == section:
            section = None
            index += 1
        elif token == "-":
            end = index + 1
            while tokens[end] != ";":
                end += 1
            record = tokens[index + 1:end]
            if section == "COMPONENTS":
                read_component(record, layout)
            elif section == "PINS":
                read_pin(record, layout)
            elif section == "NETS":
                read_net(record, layout)
            index = end
        index += 1
    return layout


def read_component(record, layout):
    name, master = record[0], record[1]
    component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
    for position, word in enumerate(record):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            component["status"] = word
            component["x"] = float(record[position + 2])
            component["y"] = float(record[position + 3])
            component["orient"] = record[position + 5]
    layout["components"][name] = component


def read_pin(record, layout):
    pin = {"net": record[0], "direction": None, "use": "SIGNAL", "layer": None, "x": None, "y": None}
    for position, word in enumerate(record):
        if word == "DIRECTION":
            pin["direction"] = record[position + 1]
        elif word == "USE":
            pin["use"] = record[position + 1]
        elif word == "LAYER" and pin["layer"] is None:
            pin["layer"] = record[position + 1]
        elif word in ("PLACED", "FIXED", "FIRM") and pin["x"] is None:
            pin["x"] = float(record[position + 2])
            pin["y"] = float(record[position + 3])
    for position, word in enumerate(record):
        if word == "NET":
            pin["net"] = record[position + 1]
    layout["pins"][record[0]] = pin


def read_net(record, layout):
    name = record[0]
    terms = []
    position = 1
    while position + 3 < len(record) and record[position] == "(":
        terms.append((record[position + 1], record[position + 2]))
        position += 4
    for position in range(position, len(record) - 1):
        if record[position] in ("ROUTED", "FIXED", "COVER", "NEW"):
            layout["wire_layers"].add(record[position + 1])
    layout["nets"][name] = terms


# CHECKS

class Report:
    def __init__(self):
        self.failures = []
        self.notes = []
        self.outline_misses = []

    def fail(self, rule, text):
        self.failures.append(f"FAIL {rule}: {text}")

    def note(self, text):
        self.notes.append(text)

    # An outline off its target utilization, which a pending row may accept
    def outline_miss(self, utilization, text):
        self.outline_misses.append((utilization, text))


# PENDING
# The outline's utilization miss may stand in signoff/pending under the key
# DESIGN-floorplan-utilization. The row must give the measured figure as the
# first percentage of its reason, and is taken only while the layout keeps
# that figure within 0.05 points, so that a moved outline shows up here.
PENDING_TOLERANCE = 0.05


def read_pending(path):
    rows = {}
    if not path or not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def settle_outline(design, pending, report):
    key = f"{design}-floorplan-utilization"
    for utilization, text in report.outline_misses:
        reason = pending.get(key)
        listed = re.search(r"(\d+(?:\.\d+)?)%", reason) if reason is not None else None
        if reason is None:
            report.fail("utilization", text)
        elif listed is None:
            report.fail("utilization", f"{text}; the row {key} in the pending list gives no figure")
        elif abs(float(listed.group(1)) - 100 * utilization) > PENDING_TOLERANCE:
            report.fail("utilization", f"{text}; the row {key} in the pending list gives {listed.group(1)}%")
        else:
            report.note(f"pending utilization: {text} ({key}: {reason})")


def plain(name):
    return name.replace("\\", "")


def layer_index(library, name):
    return library["layers"][name]["index"] if name in library["layers"] else None


def check_utilization(config, library, floorplan, placed, core, report):
    units = placed["units"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    for label, layout in (("floorplan", floorplan), ("placed", placed)):
        cells = macros = 0.0
        for component in layout["components"].values():
            macro = library["macros"].get(component["master"])
            if macro is None:
                report.fail("library", f"{component['master']} has no LEF view")
                continue
            area = macro["size"][0] * macro["size"][1]
            if macro["class"].startswith("BLOCK"):
                macros += area
            elif "WELLTAP" not in macro["class"] and "ENDCAP" not in macro["class"]:
                cells += area
        utilization = (cells + macros) / core_area
        report.note(f"{label} utilization {100 * utilization:.2f}% "
                    f"(cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2)")
        if label == "floorplan" and "partition_master" in config:
            check_hierarchy_utilization(config, library, layout, core_area, report)
        elif label == "floorplan":
            # The outline follows the netlist of the RTL freeze, and the macros must not have changed since.
            frozen = (config["frozen_cell_area"] + config["frozen_macro_area"]) / core_area
            report.note(f"utilization at RTL freeze {100 * frozen:.2f}%")
            if abs(frozen - config["target_utilization"]) > config["utilization_tolerance"]:
                report.outline_miss(frozen, f"outline at {100 * frozen:.2f}% of the cells and macros of the RTL freeze, target "
                            f"{100 * config['target_utilization']:.0f}% within {100 * config['utilization_tolerance']:.1f} points")
            if abs(macros - config["frozen_macro_area"]) > 0.5:
                report.fail("utilization", f"macros cover {macros:.1f} um2, {config['frozen_macro_area']:.1f} um2 at RTL freeze")
        if label == "placed" and utilization > config["placed_utilization_max"]:
            report.fail("utilization", f"placed at {100 * utilization:.2f}%, above "
                        f"{100 * config['placed_utilization_max']:.0f}%")


# A top with partitions counts the cells and macros of both levels: each
# copy by its synthesized cells and its register files, the top by its own.
def check_hierarchy_utilization(config, library, layout, core_area, report):
    copies = sum(1 for component in layout["components"].values()
                 if component["master"] == config["partition_master"])
    register_file = library["macros"][config["macro_master"]]["size"]
    register_file_area = register_file[0] * register_file[1]
    macros = sum(register_file_area for component in layout["components"].values()
                 if component["master"] == config["macro_master"])
    content = (config["frozen_cell_area"] + macros +
               copies * (config["partition_cell_area"] + config["partition_macros"] * register_file_area))
    utilization = content / core_area
    report.note(f"utilization of both levels {100 * utilization:.2f}% ({copies} partitions, {content:.0f} um2)")
    if abs(utilization - config["target_utilization"]) > config["utilization_tolerance"]:
        report.outline_miss(utilization, f"outline at {100 * utilization:.2f}% of the cells and macros of both levels, "
                    f"target {100 * config['target_utilization']:.0f}% within "
                    f"{100 * config['utilization_tolerance']:.1f} points")
    if abs(macros - config["frozen_macro_area"]) > 0.5:
        report.fail("utilization", f"the top's macros cover {macros:.1f} um2, {config['frozen_macro_area']:.1f} um2 "
                    f"at the outline")


def macro_boxes(config, library, layout):
    units = layout["units"]
    boxes = []
    for name, component in layout["components"].items():
        macro = library["macros"].get(component["master"])
        if macro is None or not macro["class"].startswith("BLOCK"):
            continue
        width, height = (value * units for value in macro["size"])
        if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        boxes.append({"name": name, "master": component["master"], "orient": DEF_ORIENT.get(component["orient"]),
                      "status": component["status"], "box": (component["x"], component["y"],
                                                             component["x"] + width, component["y"] + height)})
    return boxes


def check_macros(config, library, layout, core, report):
    units = layout["units"]
    grid = round(library["grid"] * units)
    site = round(config["site_width"] * units)
    channel = config["macro_channel"] * units
    # Backs of neighbouring pairs stand the slot's rounding apart: the macro
    # width plus the back spacing, rounded up to whole sites.
    width = library["macros"][config["macro_master"]]["size"][0] * units
    back_gap = math.ceil((width + config["macro_back_spacing"] * units) / site - 1e-9) * site - width
    boxes = macro_boxes(config, library, layout)
    if not boxes:
        report.fail("macros", "no macro in the layout")
    kinds = [kind for kind, _ in config["macro_kinds"]]
    rows = defaultdict(list)
    for macro in boxes:
        if macro["master"] == config.get("partition_master"):
            continue
        name = macro["name"]
        lx, ly, ux, uy = macro["box"]
        if macro["master"] != config["macro_master"]:
            report.fail("macros", f"{plain(name)} is a {macro['master']}")
        if macro["status"] not in ("FIXED", "FIRM"):
            report.fail("macros", f"{plain(name)} is not fixed")
        if macro["orient"] not in ("R0", "MY"):
            report.fail("macros", f"{plain(name)} stands {macro['orient']}, not R0 or MY")
            continue
        if round(lx) % grid or round(ly) % grid:
            report.fail("macros", f"{plain(name)} is off the manufacturing grid")
        if round(lx - core[0]) % site:
            report.fail("macros", f"{plain(name)} is off the site grid")
        if "macro_column" in config:
            rows["column"].append(macro)
        elif abs(ly - core[1]) <= grid:
            rows["south"].append(macro)
        elif abs(uy - core[3]) <= grid:
            rows["north"].append(macro)
        else:
            report.fail("macros", f"{plain(name)} is flush with neither the north nor the south core edge")
        kind = next((index for index, (_, patterns) in enumerate(config["macro_kinds"])
                     if any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)), None)
        if kind is None:
            report.fail("macros", f"{plain(name)} belongs to no macro kind")
        macro["kind"] = kind

    if "column" in rows:
        check_macro_column(config, rows.pop("column"), core, units, grid, report)
    for row_name, members in rows.items():
        members.sort(key=lambda macro: macro["box"][0])
        order = [macro.get("kind") for macro in members if macro.get("kind") is not None]
        if order != sorted(order):
            report.fail("macros", f"{row_name} row is not in the order {', '.join(kinds)} from west to east")
        for position, macro in enumerate(members):
            lx, _, ux, _ = macro["box"]
            if macro["orient"] == "R0":
                neighbour = members[position - 1] if position > 0 else None
                gap = lx - (neighbour["box"][2] if neighbour else core[0])
                if neighbour and neighbour["orient"] != "MY":
                    report.fail("channels", f"{plain(macro['name'])} faces the back of {plain(neighbour['name'])}")
            else:
                neighbour = members[position + 1] if position + 1 < len(members) else None
                gap = (neighbour["box"][0] if neighbour else core[2]) - ux
                if neighbour and neighbour["orient"] != "R0":
                    report.fail("channels", f"{plain(macro['name'])} faces the back of {plain(neighbour['name'])}")
            if gap < channel - grid:
                report.fail("channels", f"pin channel of {plain(macro['name'])} is {gap / units:.3f} um, "
                            f"under {config['macro_channel']:.0f} um")
            if macro["orient"] == "MY" and position > 0 and members[position - 1]["orient"] == "R0":
                gap = lx - members[position - 1]["box"][2]
                if abs(gap - back_gap) >= grid:
                    report.fail("channels", f"backs of {plain(members[position - 1]['name'])} and "
                                f"{plain(macro['name'])} stand {gap / units:.3f} um apart, "
                                f"not {back_gap / units:.3f} um")
        report.note(f"{row_name} row: " + " ".join(f"{macro['orient']}" for macro in members))
    return boxes


# Register files in one column along the east or west core edge, each with
# its pin edge facing the logic across the core: R0 on the east edge, MY on
# the west edge. They stack in the order of their kinds from south to north
# without overlap, and the logic in front of their pin edges has at least a
# tapped row beside the halo.
def check_macro_column(config, members, core, units, grid, report):
    side = config["macro_column"]
    wanted = {"east": "R0", "west": "MY"}.get(side)
    if wanted is None:
        report.fail("macros", f"macro column on the {side} edge, not east or west")
        return
    front = (config["min_tapped_row"] + config["macro_halo"]) * units
    for macro in members:
        lx, ly, ux, uy = macro["box"]
        name = plain(macro["name"])
        if macro["orient"] != wanted:
            report.fail("macros", f"{name} stands {macro['orient']} in the {side} column, not {wanted}")
        # A macro stands on the site grid, so flush means less than one site off.
        edge_gap = core[2] - ux if side == "east" else lx - core[0]
        if edge_gap < -grid or edge_gap >= config["site_width"] * units:
            report.fail("macros", f"{name} stands {edge_gap / units:.3f} um from the {side} core edge, not flush")
        free = lx - core[0] if side == "east" else core[2] - ux
        if free < front - grid:
            report.fail("channels", f"{name} leaves {free / units:.3f} um in front of its pin edge, under "
                        f"{front / units:.2f} um")
    members.sort(key=lambda macro: macro["box"][1])
    order = [macro.get("kind") for macro in members if macro.get("kind") is not None]
    if order != sorted(order):
        report.fail("macros", f"{side} column is not in the order {', '.join(kind for kind, _ in config['macro_kinds'])} "
                    f"from south to north")
    for lower, upper in zip(members, members[1:]):
        if upper["box"][1] < lower["box"][3] + config["macro_back_spacing"] * units - grid:
            report.fail("macros", f"{plain(upper['name'])} stands on {plain(lower['name'])} with "
                        f"{(upper['box'][1] - lower['box'][3]) / units:.3f} um between them")
    report.note(f"{side} column: " + " ".join(macro["orient"] for macro in members) + " from south to north")


# Register files inside the partition, which stands upright at the top
PARTITION_REGISTER_FILES = ("R0", "MY")


def check_partitions(config, library, layout, core, boxes, partition_layout, report):
    units = layout["units"]
    grid = round(library["grid"] * units)
    row = config["row_height"] * units
    parts = [box for box in boxes if box["master"] == config["partition_master"]]
    if not parts:
        report.fail("partitions", f"no copy of {config['partition_master']} in the layout")
        return
    height = library["macros"][config["partition_master"]]["size"][1] * units
    rows = height / row
    if abs(rows - round(rows)) > 1e-6 or round(rows) % 2:
        report.fail("partitions", f"{config['partition_master']} is {rows:g} rows high, not an even number")
    # One row, upright, flush with the north core edge over the spine, in
    # index order from west to east.
    def index_of(part):
        found = re.search(r"g_pair\\?\[(\d+)\\?\]", part["name"])
        return int(found.group(1)) if found else -1
    parts.sort(key=lambda part: part["box"][0])
    indices = [index_of(part) for part in parts]
    if indices != sorted(indices):
        report.fail("partitions", "the partitions are not in index order from west to east: "
                    + " ".join(str(index) for index in indices))
    for part in parts:
        name = plain(part["name"])
        lx, ly, ux, uy = part["box"]
        if part["orient"] != "R0":
            report.fail("partitions", f"{name} stands {part['orient']}, not R0 with its pin edge south")
            continue
        if part["status"] not in ("FIXED", "FIRM"):
            report.fail("partitions", f"{name} is not fixed")
        offset = (ly - core[1]) / row
        if abs(offset - round(offset)) > 1e-6 or round(offset) % 2:
            report.fail("partitions", f"{name} starts {offset:g} rows above the core edge, not on an even row")
        if abs(uy - core[3]) > grid:
            report.fail("partitions", f"{name} is not flush with the north core edge")
        if ly - core[1] < config["spine_height_min"] * units - grid:
            report.fail("partitions", f"{name} leaves a spine of {(ly - core[1]) / units:.3f} um, under "
                        f"{config['spine_height_min']:g} um")
        if core[2] - ux < config["east_channel_min"] * units - grid:
            report.fail("partitions", f"{name} ends {(core[2] - ux) / units:.3f} um from the east core edge, "
                        f"inside the {config['east_channel_min']:g} um east channel")
    west = min(part["box"][0] for part in parts) - core[0]
    register_file = library["macros"][config["macro_master"]]["size"][0] * units
    west_min = register_file + (config["macro_halo"] + config["west_row_min"]) * units
    if west < west_min - grid:
        report.fail("partitions", f"the west column is {west / units:.3f} um, under {west_min / units:.3f} um "
                    f"for a register file, its halo and a tapped row")
    report.note("partitions: " + " ".join(f"{plain(part['name'])} {part['orient']}" for part in parts))

    if partition_layout is None:
        report.fail("partitions", "no layout of the partition, so its register files are unchecked")
        return
    inner = [(name, DEF_ORIENT.get(component["orient"])) for name, component in partition_layout["components"].items()
             if component["master"] == config["macro_master"]]
    if not inner:
        report.fail("partitions", "the partition's layout holds no register file")
    for name, orient in inner:
        if orient not in PARTITION_REGISTER_FILES:
            report.fail("partitions", f"{plain(name)} stands {orient} in the partition, not R0 or MY")


def check_keepouts(config, library, layout, boxes, report):
    halo = config["macro_halo"] * layout["units"] - 1
    for name, component in layout["components"].items():
        macro = library["macros"].get(component["master"])
        if macro is None or macro["class"].startswith("BLOCK") or component["x"] is None:
            continue
        lx, ly = component["x"], component["y"]
        ux = lx + macro["size"][0] * layout["units"]
        uy = ly + macro["size"][1] * layout["units"]
        for box in boxes:
            blx, bly, bux, buy = box["box"]
            if lx < bux + halo and ux > blx - halo and ly < buy + halo and uy > bly - halo:
                report.fail("keepouts", f"{plain(name)} lies within the halo of {plain(box['name'])}")
                break


def check_taps(config, library, layout, boxes, report):
    units = layout["units"]
    limit = config["tap_rule"] * units
    taps = defaultdict(list)
    cells = []
    for name, component in layout["components"].items():
        macro = library["macros"].get(component["master"])
        if macro is None or macro["class"].startswith("BLOCK"):
            continue
        if component["x"] is None:
            report.fail("placement", f"{plain(name)} is not placed")
            continue
        width, height = macro["size"][0] * units, macro["size"][1] * units
        centre = component["x"] + width / 2
        if component["master"] == config["tap_master"] or "WELLTAP" in macro["class"]:
            taps[round(component["y"])].append(centre)
        else:
            cells.append((name, centre, round(component["y"]), round(height)))
    for row in taps.values():
        row.sort()

    def blocked(x1, x2, y_low, y_high):
        low, high = min(x1, x2), max(x1, x2)
        return any(box["box"][0] < high and box["box"][2] > low and box["box"][1] < y_high and box["box"][3] > y_low
                   for box in boxes)

    def reaches(x, rows, y_low, y_high):
        for row_y in rows:
            row = taps.get(row_y, [])
            position = bisect.bisect_left(row, x)
            for candidate in row[max(0, position - 1):position + 1]:
                if abs(candidate - x) <= limit and not blocked(x, candidate, y_low, y_high):
                    return True
        return False

    far = []
    for name, x, y, height in cells:
        if not reaches(x, (y, y - height), y - height, y + height) or \
           not reaches(x, (y, y + height), y, y + 2 * height):
            far.append(name)
    if far:
        report.fail("taps", f"{len(far)} cells lie over {config['tap_rule']:.0f} um from a tap along a well, "
                    f"such as {plain(far[0])}")
    report.note(f"taps: {sum(len(row) for row in taps.values())}, cells checked: {len(cells)}")


def check_pins(config, library, layout, core, report):
    units = layout["units"]
    die = layout["die"]
    top_layer = layer_index(library, config["limit_top_layer"])
    corner_top = core[1] + config.get("pin_corner_span", 0.0) * units
    # A top's east pins stand beside its spine, below the partitions.
    spine_top = min((component["y"] for component in layout["components"].values()
                     if component["master"] == config.get("partition_master")), default=None)
    tolerance = 1.0 * units
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = None
        for rule, patterns in config["pin_sides"]:
            # A bus bit is named as it is, brackets and all.
            if any(plain(name) == pattern or fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns):
                side = rule
                break
        if side is None:
            report.fail("pins", f"{plain(name)} has no side in the settings")
            continue
        if pin["x"] is None:
            report.fail("pins", f"{plain(name)} is not placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        if distances[edge] > tolerance:
            edge = "inside"
        wanted = "west" if side == "west_corner" else side
        if edge != wanted:
            report.fail("pins", f"{plain(name)} is on the {edge} edge, not {wanted}")
        elif side == "west_corner" and pin["y"] > corner_top:
            report.fail("pins", f"{plain(name)} is {(pin['y'] - core[1]) / units:.1f} um up the west edge, "
                        f"over {config['pin_corner_span']:.0f} um from the south-west corner")
        elif side == "east" and spine_top is not None and pin["y"] > spine_top:
            report.fail("pins", f"{plain(name)} is {(pin['y'] - spine_top) / units:.1f} um above the spine "
                        f"on the east edge")
        layer = library["layers"].get(pin["layer"], {})
        direction = "HORIZONTAL" if wanted in ("west", "east") else "VERTICAL"
        if layer.get("direction") != direction:
            report.fail("pins", f"{plain(name)} is on {pin['layer']}, not a {direction.lower()} layer")
        if layer_index(library, pin["layer"]) is None or layer_index(library, pin["layer"]) > top_layer:
            report.fail("layers", f"{plain(name)} is on {pin['layer']}, above {config['limit_top_layer']}")


def check_layers(config, library, layout, report):
    top = layer_index(library, config["limit_top_layer"])
    for setting in ("signal_layers", "clock_layers"):
        low, high = config[setting].split("-")
        if layer_index(library, high) is None or layer_index(library, high) > top:
            report.fail("layers", f"{setting} {config[setting]} reaches above {config['limit_top_layer']}")
    for setting in ("pin_layer_horizontal", "pin_layer_vertical"):
        for layer in config[setting].split():
            if layer_index(library, layer) is None or layer_index(library, layer) > top:
                report.fail("layers", f"{setting} {layer} is above {config['limit_top_layer']}")
    for layer in layout["wire_layers"]:
        if layer in library["layers"] and layer_index(library, layer) > top:
            report.fail("layers", f"a signal wire runs on {layer}")


def trace_clock(net, layout, library, drivers):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return "none"
        instance, pin = driver
        if instance == "PIN":
            return f"port:{pin}"
        master = layout["components"][instance]["master"]
        if not is_transparent(master):
            return f"inst:{plain(instance)}"
        net = input_net(instance, layout, library)
    return "loop"


def is_transparent(master):
    return master.startswith("BUF") or master.startswith("HB") or "INV" in master


def input_net(instance, layout, library):
    pins = library["macros"][layout["components"][instance]["master"]]["pins"]
    for pin, info in pins.items():
        if info["direction"] == "INPUT" and info["use"] == "SIGNAL":
            return layout["term_nets"].get((instance, pin))
    return None


def check_scan(config, library, layout, chain_file, report):
    drivers = {}
    loads = defaultdict(list)
    term_nets = {}
    for net, terms in layout["nets"].items():
        for instance, pin in terms:
            term_nets[(instance, pin)] = net
            if instance == "PIN":
                driving = layout["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                master = library["macros"].get(layout["components"][instance]["master"])
                driving = master is not None and master["pins"].get(pin, {}).get("direction") == "OUTPUT"
            if driving:
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    layout["term_nets"] = term_nets

    scan_flops = {name for name, component in layout["components"].items()
                  if "SI" in library["macros"].get(component["master"], {"pins": {}})["pins"]}
    apart_roots = {f"port:{clock}" for clock in config["scan_apart_clocks"]}

    def root_of(instance):
        if "/" in instance:
            # a partition's chain runs on the tree of the clock pin that the settings give it
            instance, pin = instance.split("/")
            chain = re.search(r"\[(\d+)\]", pin).group(1)
            clock_pin = config.get("partition_chains", {}).get(chain)
            return trace_clock(term_nets.get((instance, clock_pin)), layout, library, drivers)
        clock_pin = next((pin for pin, info in library["macros"][layout["components"][instance]["master"]]["pins"].items()
                          if pin in ("CLK", "CLKN")), None)
        return trace_clock(term_nets.get((instance, clock_pin)), layout, library, drivers)

    def group_of(root):
        return root if root in apart_roots else "line"

    def first_stage(instance):
        if fnmatch.fnmatchcase(plain(instance), config["synchronizer_pattern"]):
            return True
        net = term_nets.get((instance, "D"))
        own = group_of(root_of(instance))
        while net is not None and net in drivers:
            source, pin = drivers[net]
            if source == "PIN":
                return False
            master = layout["components"][source]["master"]
            if library["macros"][master]["class"] == "CORE" and pin in ("Q", "QN") and \
                    any(clock in library["macros"][master]["pins"] for clock in ("CLK", "CLKN")):
                return group_of(root_of(source)) != own
            if not is_transparent(master):
                return False
            net = input_net(source, layout, library)
        return False

    def next_stage(net, out_port):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverters = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    if pin == out_port:
                        found.append((("PIN", pin), inverters))
                elif pin == "SI":
                    found.append((instance, inverters))
                elif layout["components"][instance]["master"] == config.get("partition_master") and \
                        re.fullmatch(rf"{re.escape(config['scan_in_port'])}\[\d+\]", pin):
                    found.append((f"{instance}/{pin}", inverters))
                elif is_transparent(layout["components"][instance]["master"]):
                    flip = "INV" in layout["components"][instance]["master"]
                    pending.append((output_net(instance), inverters + flip))
        if len(found) > 1:
            return "fork", 0
        return found[0] if found else (None, 0)

    def output_net(instance):
        pins = library["macros"][layout["components"][instance]["master"]]["pins"]
        output = next(name for name, info in pins.items() if info["direction"] == "OUTPUT")
        return term_nets.get((instance, output))

    # chains as wired
    count = int(config["scan_chain_count"])
    wired = {}
    covered = set()
    for index in range(count):
        in_port = f"{config['scan_in_port']}[{index}]"
        out_port = f"{config['scan_out_port']}[{index}]"
        net = term_nets.get(("PIN", in_port))
        stages = []
        while True:
            stage, inverters = next_stage(net, out_port)
            if stage is None or stage == "fork":
                report.fail("chains", f"chain {index} {'forks' if stage else 'breaks'} after {len(stages)} flops")
                stages = None
                break
            if isinstance(stage, tuple):
                stages.append((inverters, out_port))
                break
            if stage in covered:
                report.fail("chains", f"chain {index} runs into {plain(stage)} twice")
                stages = None
                break
            covered.add(stage)
            stages.append((inverters, stage))
            if "/" in stage:
                instance, pin = stage.split("/")
                net = term_nets.get((instance, pin.replace(config["scan_in_port"], config["scan_out_port"])))
            else:
                net = term_nets.get((stage, "QN"))
        if stages is None:
            continue
        flops = [stage for _, stage in stages[:-1]]
        if not flops:
            report.fail("chains", f"chain {index} holds no flop")
            continue
        wired[index] = [(inverters, plain(stage)) for inverters, stage in stages]
        roots = {root_of(flop) for flop in flops}
        if len(roots) > 1:
            report.fail("chains", f"chain {index} mixes clock trees {', '.join(sorted(roots))}")
        groups = {group_of(root) for root in roots}
        if len(groups) > 1:
            report.fail("chains", f"chain {index} mixes {' and '.join(sorted(groups))} flops")
        # A block's chains start at its clock ports; a top's trees start at its clock gates.
        if config["scan_chain_clocks"] and "partition_master" not in config and \
                roots != {f"port:{config['scan_chain_clocks'][index]}"}:
            report.fail("chains", f"chain {index} is on {', '.join(sorted(roots))}, not "
                        f"port:{config['scan_chain_clocks'][index]}")
        if "/" not in flops[-1] and first_stage(flops[-1]):
            report.fail("chains", f"chain {index} ends on the synchronizer first stage {plain(flops[-1])}")
        report.note(f"chain {index}: {len(flops)} stages on {', '.join(sorted(roots))}")
    missing = scan_flops - covered
    for name, component in layout["components"].items():
        if component["master"] == config.get("partition_master"):
            for chain in config.get("partition_chains", {}):
                if f"{name}/{config['scan_in_port']}[{chain}]" not in covered:
                    report.fail("chains", f"chain {chain} of {plain(name)} is in no chain of the top")
    if missing:
        report.fail("chains", f"{len(missing)} scan flops are in no chain, such as {plain(sorted(missing)[0])}")

    # chain list for the shift simulation
    if chain_file:
        listed = {}
        current = None
        with open(chain_file) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                if words[0] == "chain":
                    current = int(words[1])
                    listed[current] = []
                else:
                    listed[current].append((int(words[0]), words[1]))
        for index, stages in wired.items():
            if stages != listed.get(index):
                report.fail("chains", f"chain {index} in {chain_file} differs from the layout")

    # scan enable tree
    enable = term_nets.get(("PIN", config["scan_enable_port"]))
    pending = [enable]
    reached = set()
    while pending:
        net = pending.pop()
        fanout = [(instance, pin) for instance, pin in loads.get(net, []) if instance != "PIN"]
        if len(fanout) > config["scan_enable_fanout"]:
            report.fail("scan enable", f"net {plain(net)} drives {len(fanout)} pins, over "
                        f"{config['scan_enable_fanout']:.0f}")
        for instance, pin in fanout:
            master = layout["components"][instance]["master"]
            if is_transparent(master):
                output = next(name for name, info in library["macros"][master]["pins"].items()
                              if info["direction"] == "OUTPUT")
                pending.append(term_nets.get((instance, output)))
            elif pin == "SE":
                reached.add(instance)
    if scan_flops - reached:
        report.fail("scan enable", f"{len(scan_flops - reached)} scan flops miss the scan enable tree")


# SELF TEST
# Each case spoils one rule in a copy of the inputs and must make the check fail.

def spoil_macro(text):
    return re.sub(r"(fakeregfile_128x64 \+ FIXED \( \d+ \d+ \) )(N|FN) ;", r"\1E ;", text, count=1)


def spoil_pin(text):
    return re.sub(r"(- clk \+ NET clk .*?\+ PLACED \( )\d+ (\d+ \) )([NSEW]) ;",
                  lambda match: f"{match.group(1)}999999 {match.group(2)}{match.group(3)} ;", text, count=1, flags=re.S)


def spoil_taps(text):
    return re.sub(r"\n\s*- \S+ TAPCELL_\S+ [^\n]*;", "", text)


# The first register file moves 1 um west, off its column's core edge.
def spoil_column(text):
    return re.sub(r"(fakeregfile_128x64 \+ FIXED \( )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) - 1000}",
                  text, count=1)


def spoil_partition(text):
    return re.sub(r"(odu2_pair \+ FIXED \( \d+ \d+ \) )N ;", r"\1W ;", text, count=1)


def spoil_partition_mirror(text):
    return re.sub(r"(odu2_pair \+ FIXED \( \d+ \d+ \) )N ;", r"\1FS ;", text, count=1)


# The first two partitions swap places.
def spoil_partition_order(text):
    found = re.findall(r"(- \S+ odu2_pair \+ FIXED \( )(\d+ \d+)( \) \w+ ;)", text)
    first, second = sorted(found, key=lambda item: int(item[1].split()[0]))[:2]
    text = text.replace("".join(first), first[0] + "SWAP" + first[2], 1)
    text = text.replace("".join(second), second[0] + first[1] + second[2], 1)
    return text.replace(first[0] + "SWAP" + first[2], first[0] + second[1] + first[2], 1)


# The first lane data pin moves up the east edge, 10 um below the die's
# north edge, beside partition 4.
def spoil_east_pin(text):
    die_top = int(re.search(r"^DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \) ;", text, flags=re.M).group(1))
    return re.sub(r"(- lane_data\[0\] \+ NET lane_data\[0\] .*?\+ PLACED \( \d+ )\d+( \) [NSEW] ;)",
                  lambda match: f"{match.group(1)}{die_top - 10000}{match.group(2)}", text, count=1, flags=re.S)


def self_test(args):
    failures = 0
    cases = [
        ("placed design as built", None, None, True, None),
        ("one macro turned by 90 degrees", spoil_macro, None, False, None),
        ("clk on the east edge", spoil_pin, None, False, None),
        ("taps removed", spoil_taps, None, False, None),
        ("signal layers up to M8", None, "set signal_layers M2-M8\n", False, None),
        ("outline from a netlist a tenth larger", None, "set frozen_cell_area [expr {$frozen_cell_area * 1.1}]\n",
         False, None),
    ]
    # Without its pending row, or with a row of another figure, a listed
    # outline miss fails again.
    pending = read_pending(args.pending)
    key = f"{args.design}-floorplan-utilization"
    unlisted = {name: reason for name, reason in pending.items() if name != key}
    cases += [
        ("placed design as built, without its pending row", None, None, key not in pending, None, unlisted),
        ("placed design as built, pending row with another figure", None, None, key not in pending, None,
         dict(unlisted, **{key: "1.00% of the cells and macros"})),
    ]
    if "macro_column" in read_config(args.config):
        cases.append(("a register file 1 um off its column's core edge", spoil_column, None, False, None))
    elif not args.partition:
        cases.append(("macro slot without the back spacing", None, "set macro_back_spacing 0\n", False, None))
    if args.partition:
        cases += [
            ("one partition turned by 90 degrees", spoil_partition, None, False, None),
            ("one partition mirrored (MX)", spoil_partition_mirror, None, False, None),
            ("two partitions out of index order", spoil_partition_order, None, False, None),
            ("one register file turned by 90 degrees inside the partition", None, None, False, spoil_macro),
            ("a lane pin on the east edge above the spine", spoil_east_pin, None, False, None),
        ]
    with tempfile.TemporaryDirectory() as scratch:
        for label, spoil_def, config_tail, should_pass, spoil_inner, *case_pending in cases:
            placed = args.placed
            config = args.config
            case_args = argparse.Namespace(**vars(args))
            if spoil_def:
                placed = os.path.join(scratch, "placed.def")
                with open(args.placed) as source, open(placed, "w") as target:
                    target.write(spoil_def(source.read()))
            if spoil_inner:
                case_args.partition = os.path.join(scratch, "partition.def")
                with open(args.partition) as source, open(case_args.partition, "w") as target:
                    target.write(spoil_inner(source.read()))
            if config_tail:
                # The copy sources the settings in place, since they find the
                # design's own settings beside them.
                config = os.path.join(scratch, "config.tcl")
                with open(config, "w") as target:
                    target.write(f"source {{{os.path.abspath(args.config)}}}\n" + config_tail)
            report = run_checks(case_args, placed, config, *case_pending)
            passed = not report.failures
            verdict = "as expected" if passed == should_pass else "WRONG"
            print(f"{label}: {'passes' if passed else 'fails'} ({verdict})")
            for line in report.failures[:3]:
                print(f"  {line}")
            failures += passed != should_pass
    return failures


# MAIN

def run_checks(args, placed_path, config_path, pending=None):
    report = Report()
    config = read_config(config_path)
    with open(args.limits, "rb") as handle:
        config["limit_top_layer"] = tomllib.load(handle)["routing"]["top_layer"]
    library = read_library(config)
    floorplan = read_def(args.floorplan)
    placed = read_def(placed_path)
    rows = placed["rows"]
    if not rows:
        report.fail("rows", "the placed design has no rows")
        return report
    core = [min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows),
            max(row["y"] for row in rows) + library["macros"][config["tap_master"]]["size"][1] * placed["units"]]
    check_utilization(config, library, floorplan, placed, core, report)
    boxes = check_macros(config, library, placed, core, report)
    if "partition_master" in config:
        partition_layout = read_def(args.partition) if args.partition and os.path.exists(args.partition) else None
        check_partitions(config, library, placed, core, boxes, partition_layout, report)
    check_keepouts(config, library, placed, boxes, report)
    check_taps(config, library, placed, boxes, report)
    check_pins(config, library, placed, core, report)
    check_layers(config, library, placed, report)
    check_scan(config, library, placed, args.chains, report)
    settle_outline(args.design, read_pending(args.pending) if pending is None else pending, report)
    return report


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of the placed layout")
    parser.add_argument("--design", default="desync")
    parser.add_argument("--build")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--limits")
    parser.add_argument("--partition", help="placed layout of the partition, at a top that holds copies of it")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    os.environ["DESIGN"] = args.design
    args.build = args.build or os.path.join("build", args.design)
    args.limits = args.limits or os.path.join("signoff", f"{args.design}.limits.toml")
    args.floorplan = os.path.join(args.build, "floorplan", f"{args.design}.def")
    args.placed = os.path.join(args.build, "place", f"{args.design}.def")
    args.chains = os.path.join(args.build, "scan_chains.txt")
    inputs = [args.floorplan, args.placed, args.chains, args.config, args.limits]
    partition = read_config(args.config).get("partition_master")
    if partition:
        args.partition = args.partition or os.path.join("build", partition, "place", f"{partition}.def")
        inputs.append(args.partition)
    for path in inputs:
        if not os.path.exists(path):
            print(f"FAIL input: {path} is missing")
            return 1
    if args.self_test:
        return 1 if self_test(args) else 0
    report = run_checks(args, args.placed, args.config)
    for line in report.notes:
        print(line)
    for line in report.failures:
        print(line)
    print("floorplan check", "FAILED" if report.failures else "passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
