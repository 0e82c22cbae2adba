#!/usr/bin/env python3

import argparse
import fnmatch
import math
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["SS", "FF"]
LIMIT_PS = 5.0
REFERENCE_PS = 0.5
REFERENCE = "reference"
POSITION_NM = 0.5
CASE_DIR = ROOT / "tests" / "cases" / "views"

# Port groups in report order; a port joins the first group that matches
GROUPS = [
    ("odu4", ["odu4_*"]),
    ("lane_freq", ["lane_*", "freq_*"]),
    ("apb_in", ["paddr", "psel", "penable", "pwrite", "pwdata", "presetn"]),
    ("apb_out", ["prdata", "pready", "pslverr"]),
    ("scan", ["scan_in", "scan_out"]),
    ("rst_n", ["rst_n"]),
]

# The client mapper's clk/4 is timed against the clk pin of the view, with
# the latency that sign-off gives it.
VIRTUAL_CLOCK_PIN = {"vclk_d4": "clk"}
SIGNAL_OBSTRUCTIONS = [f"M{number}" for number in range(1, 8)]
STRAP_OBSTRUCTIONS = ["M8"]
SUPPLY_LAYER = "M9"


class CheckError(Exception):
    pass


def group_of(port):
    base = port.split("[")[0]
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing {path}")
    return path


# LIBERTY
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-!\'\[\]$]+)|([(){}:;,])|(\\\n))', re.S)


def tokens(text, path):
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:]
            if rest.strip() == "":
                return
            raise CheckError(f"{path}:{line}: cannot read '{rest.strip().splitlines()[0][:60]}'")
        line += text.count("\n", position, match.end())
        position = match.end()
        comment, string, word, mark, _ = match.groups()
        if comment is not None or match.group(5) is not None:
            continue
        if string is not None:
            yield ("value", string[1:-1], line)
        elif word is not None:
            yield ("value", word, line)
        elif mark is not None:
            yield (mark, mark, line)


def parse_liberty(path):
    path = need_file(path)
    stream = list(tokens(path.read_text(), path))
    index = 0

    def expect(kind):
        nonlocal index
        if index >= len(stream) or stream[index][0] != kind:
            line = stream[index][2] if index < len(stream) else "end"
            found = stream[index][1] if index < len(stream) else "end of file"
            raise CheckError(f"{path}:{line}: expected '{kind}', found '{found}'")
        index += 1
        return stream[index - 1]

    def body():
        nonlocal index
        items = []
        while index < len(stream) and stream[index][0] != "}":
            _, name, line = expect("value")
            if stream[index][0] == ":":
                index += 1
                _, value, _ = expect("value")
                expect(";")
                items.append({"name": name, "value": value, "line": line})
                continue
            expect("(")
            arguments = []
            while stream[index][0] != ")":
                arguments.append(expect("value")[1])
                if stream[index][0] == ",":
                    index += 1
            expect(")")
            if stream[index][0] == "{":
                index += 1
                group = {"name": name, "args": arguments, "items": body(), "line": line}
                expect("}")
                items.append(group)
            else:
                expect(";")
                items.append({"name": name, "args": arguments, "line": line})
        return items

    items = body()
    if index != len(stream) or len(items) != 1 or items[0]["name"] != "library":
        raise CheckError(f"{path}: not one library group")
    return items[0]


def children(group, name):
    return [item for item in group.get("items", []) if item["name"] == name]


def attribute(group, name):
    for item in group.get("items", []):
        if item["name"] == name and "value" in item:
            return item["value"]
    return None


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").split(",") if value.strip()]


def liberty_model(path):
    library = parse_liberty(path)
    templates = {}
    for template in children(library, "lu_table_template"):
        templates[template["args"][0]] = [numbers(item["args"][0]) for item in template["items"]
                                          if item["name"].startswith("index_")]
    cells = children(library, "cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    for pin in children(cells[0], "pin") + [pin for bus in children(cells[0], "bus") for pin in children(bus, "pin")]:
        arcs = []
        for timing in children(pin, "timing"):
            tables = {}
            for table in timing["items"]:
                if "items" not in table:
                    continue
                values = [item for item in table["items"] if item["name"] == "values"]
                if not values:
                    raise CheckError(f"{path}:{table['line']}: table without values")
                indices = [numbers(item["args"][0]) for item in table["items"] if item["name"].startswith("index_")]
                tables[table["name"]] = {"index": indices or templates.get(table["args"][0], []),
                                         "values": [numbers(row) for row in values[0]["args"]]}
            arcs.append({"type": attribute(timing, "timing_type") or "combinational",
                         "related": attribute(timing, "related_pin"), "tables": tables, "line": timing["line"]})
        pins[pin["args"][0]] = {"direction": attribute(pin, "direction"), "clock": attribute(pin, "clock") == "true",
                                "arcs": arcs}
    return {"path": Path(path), "name": library["args"][0], "cell": cells[0]["args"][0], "pins": pins}


def first_value(table, path, what):
    index = table["index"]
    if index and index[0] and index[0][0] != 0.0:
        raise CheckError(f"{path}: {what} has no entry at zero slew")
    return table["values"][0][0]


# Clock insertion as the view gives it: its earliest and latest clock tree
# paths at a clean edge on the clock pin
def insertion(model, clock):
    pin = model["pins"].get(clock)
    if pin is None or not pin["clock"]:
        raise CheckError(f"{model['path']}: no clock pin {clock}")
    found = {}
    for arc in pin["arcs"]:
        if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
            if "cell_rise" not in arc["tables"]:
                raise CheckError(f"{model['path']}:{arc['line']}: {arc['type']} of {clock} has no cell_rise")
            side = arc["type"].split("_")[0]
            found[side] = first_value(arc["tables"]["cell_rise"], model["path"], f"{arc['type']} of {clock}")
    if len(found) != 2:
        raise CheckError(f"{model['path']}: {clock} lacks a min or max clock tree path")
    if not 0 < found["min"] <= found["max"]:
        raise CheckError(f"{model['path']}: clock tree paths of {clock} out of order ({found})")
    return found


# SIGN-OFF CONSTRAINTS
# The constraints as sign-off's timer resolved them, one row a command, in ns.
def signoff_constraints(folder, corner):
    facts = need_file(Path(folder) / "timing" / "func" / corner / "sta.tsv")
    rows = {"sdc": [], "reference": {}}
    ended = False
    for number, line in enumerate(facts.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sdc":
            rows["sdc"].append((number, fields[1:]))
        elif fields[0] == "reference":
            if len(fields) != 4:
                raise CheckError(f"{facts}:{number}: cannot read '{line}'")
            rows["reference"][fields[1]] = {"pin": fields[2], "mean": float(fields[3]) * 1000}
        elif fields[0] == "end":
            ended = True
    if not ended or not rows["sdc"]:
        raise CheckError(f"{facts}: sign-off's timing facts are cut short")
    return rows


def option(words, name):
    if name not in words:
        return None
    return words[words.index(name) + 1]


# A clock that a port budget names and the view has no pin for: the virtual
# clocks, and clocks generated inside the block, which the view folds into
# their master's port. {clock: {"pin"}}, and for a generated clock also its
# period, waveform and master's period in ps.
def folded_clocks(rows, facts):
    masters = {}
    folded = {name: {"pin": pin} for name, pin in VIRTUAL_CLOCK_PIN.items()}
    for number, fields in rows["sdc"]:
        command, words = fields[0], fields[1:]
        if command == "create_clock" and words[-1].startswith("ports:"):
            period = float(option(words, "-period")) * 1000
            waveform = option(words, "-waveform")
            edges = [float(edge) * 1000 for edge in waveform.split()] if waveform else [0.0, period / 2]
            masters[option(words, "-name")] = {"pin": strip_kind(words[-1]), "period": period, "edges": edges}
        elif command == "create_generated_clock":
            master = strip_kind(option(words, "-master_clock") or "")
            edges = option(words, "-edges")
            if master not in masters or not edges or len(edges.split()) != 3:
                raise CheckError(f"{facts}:{number}: generated clock {option(words, '-name')} needs a master "
                                 f"clock on a port and three -edges")
            source = masters[master]
            first, fall, next_rise = ((edge - 1) // 2 * source["period"] + source["edges"][(edge - 1) % 2]
                                      for edge in map(int, edges.split()))
            folded[option(words, "-name")] = {"pin": source["pin"], "period": next_rise - first,
                                              "waveform": [first, fall], "master_period": source["period"]}
    return folded


def strip_kind(word):
    return word.split(":", 1)[1] if ":" in word else word


def port_budgets(rows, facts):
    # {port: {"direction", "clock", "reference", "max", "min"}} in ps
    budgets = {}
    for number, fields in rows["sdc"]:
        command, words = fields[0], fields[1:]
        if command not in ("set_input_delay", "set_output_delay"):
            continue
        try:
            value = float(words[0]) * 1000
        except (IndexError, ValueError):
            raise CheckError(f"{facts}:{number}: cannot read {command}") from None
        clock = option(words, "-clock")
        if clock is None or not words[-1].startswith("ports:"):
            raise CheckError(f"{facts}:{number}: {command} without a clock or port")
        side = "max" if "-max" in words else "min" if "-min" in words else None
        if side is None:
            raise CheckError(f"{facts}:{number}: {command} names neither -max nor -min")
        for port in words[-1].split(" "):
            port = strip_kind(port)
            entry = budgets.setdefault(port, {"direction": "input" if command == "set_input_delay" else "output",
                                              "clock": strip_kind(clock), "reference": None})
            if entry["clock"] != strip_kind(clock):
                raise CheckError(f"{facts}:{number}: {port} has delays on two clocks")
            reference = option(words, "-reference_pin")
            if reference:
                entry["reference"] = strip_kind(reference)
            entry[side] = value
    return budgets


# VIEW TIMING
def write_view_top(model, path):
    ports = {}
    for pin, data in model["pins"].items():
        direction = data["direction"]
        if direction not in ("input", "output"):
            raise CheckError(f"{model['path']}: pin {pin} has direction {direction}")
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", pin)
        if not match:
            raise CheckError(f"{model['path']}: cannot name pin {pin} in Verilog")
        entry = ports.setdefault(match.group(1), {"direction": direction, "bits": set()})
        if entry["direction"] != direction:
            raise CheckError(f"{model['path']}: bus {match.group(1)} has pins of both directions")
        if match.group(2) is not None:
            entry["bits"].add(int(match.group(2)))
    lines = [f"module view_top ({', '.join(sorted(ports))});"]
    for name, entry in sorted(ports.items()):
        width = ""
        if entry["bits"]:
            if entry["bits"] != set(range(max(entry["bits"]) + 1)):
                raise CheckError(f"{model['path']}: bus {name} has gaps")
            width = f"[{max(entry['bits'])}:0] "
        lines.append(f"  {entry['direction']} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in sorted(ports))
    lines.append(f"  {model['cell']} u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def ps(value_ns):
    return f"{float(value_ns) * 1000:.4f}"


def write_view_sdc(rows, facts, budgets, references, folded, path):
    lines = []
    clocks = set()
    budget_clocks = {budget["clock"] for budget in budgets.values()}
    for number, fields in rows["sdc"]:
        command, words = fields[0], fields[1:]
        if command == "create_generated_clock" and option(words, "-name") in budget_clocks:
            name = option(words, "-name")
            clock = folded[name]
            lines.append(f"create_clock -name {name} -period {clock['period']:.4f} "
                         f"-waveform {{{clock['waveform'][0]:.4f} {clock['waveform'][1]:.4f}}}")
            clocks.add(name)
        elif command == "create_clock":
            name = option(words, "-name")
            source = words[-1] if words[-1].startswith("ports:") else None
            waveform = option(words, "-waveform")
            text = f"create_clock -name {name} -period {ps(option(words, '-period'))}"
            if waveform:
                text += " -waveform {" + " ".join(ps(edge) for edge in waveform.split()) + "}"
            if source:
                text += f" [get_ports {{{strip_kind(source)}}}]\nset_propagated_clock [get_clocks {name}]"
            elif name not in VIRTUAL_CLOCK_PIN:
                raise CheckError(f"{facts}:{number}: virtual clock {name} has no clock pin to follow")
            lines.append(text)
            clocks.add(name)
        elif command == "set_clock_latency" and strip_kind(words[-1]) in VIRTUAL_CLOCK_PIN:
            lines.append(f"set_clock_latency {ps(words[0])} [get_clocks {strip_kind(words[-1])}]")
        elif command == "set_clock_uncertainty" and words[-1] in clocks:
            lines.append(f"set_clock_uncertainty {words[0]} {ps(words[1])} [get_clocks {words[-1]}]")
        elif command == "set_case_analysis":
            lines.append(f"set_case_analysis {words[0]} [get_ports {{{strip_kind(words[-1])}}}]")
        elif command == "set_load":
            for port in words[-1].split(" "):
                lines.append(f"set_load {words[1]} [get_ports {{{strip_kind(port)}}}]")
        elif command == "set_driving_cell":
            for port in words[-1].split(" "):
                lines.append(f"set_driving_cell -lib_cell {option(words, '-lib_cell')} -pin {option(words, '-pin')} "
                             f"[get_ports {{{strip_kind(port)}}}]")
        elif command == "set_timing_derate" and ":" not in words[-1]:
            lines.append(f"set_timing_derate {' '.join(words)}")

    # The chip times the block's delay arcs with its own derates, which the
    # lines above copy from the constraints. The view's setup and hold arcs
    # already hold the block's derates, since no derate reaches a check arc.

    # A budget counts from sign-off's reference register, late for setup and
    # early for hold, as sign-off's timer takes a reference pin.
    for port, budget in sorted(budgets.items()):
        for side in ("max", "min"):
            if side not in budget:
                continue
            offset = references[budget["clock"]][side] if budget["reference"] else 0.0
            if budget["direction"] == "input":
                command = "set_input_delay"
            else:
                command = "set_output_delay"
                offset = -offset
            lines.append(f"{command} -clock {budget['clock']} -{side} -add_delay "
                         f"{budget[side] + offset:.4f} [get_ports {{{port}}}]")

    # The east outputs leave clk_d4 registers, which the view folds into the
    # clk pin: they are checked against the clk/4 edge after the launch.
    for virtual in VIRTUAL_CLOCK_PIN:
        if virtual in clocks:
            pin = VIRTUAL_CLOCK_PIN[virtual]
            lines.append(f"set_multicycle_path -setup -start 4 -from [get_clocks {pin}] -to [get_clocks {virtual}]")
            lines.append(f"set_multicycle_path -hold -start 3 -from [get_clocks {pin}] -to [get_clocks {virtual}]")

    # A port on a clock generated inside the block stands as a virtual clock
    # against the master's pin, whose arcs the view gives. Its registers take
    # one edge of the generated clock, so each path gets that clock's period.
    for name in sorted(clocks - set(VIRTUAL_CLOCK_PIN)):
        clock = folded.get(name, {})
        if "period" not in clock:
            continue
        ratio = clock["period"] / clock["master_period"]
        if abs(ratio - round(ratio)) > 1e-6 or round(ratio) < 2:
            raise CheckError(f"{facts}: generated clock {name} is not a multiple of its master's period")
        ratio = round(ratio)
        pin = clock["pin"]
        directions = {budget["direction"] for budget in budgets.values() if budget["clock"] == name}
        if "input" in directions:
            lines.append(f"set_multicycle_path -setup -end {ratio} -from [get_clocks {name}] -to [get_clocks {pin}]")
            lines.append(f"set_multicycle_path -hold -end {ratio - 1} -from [get_clocks {name}] -to [get_clocks {pin}]")
        if "output" in directions:
            lines.append(f"set_multicycle_path -setup -start {ratio} -from [get_clocks {pin}] -to [get_clocks {name}]")
            lines.append(f"set_multicycle_path -hold -start {ratio - 1} -from [get_clocks {pin}] -to [get_clocks {name}]")
    path.write_text("\n".join(lines) + "\n")


# The worst path from each input and to each output
PORT_TCL = """
set_cmd_units -time ps
proc report_port_slack {port direction} {
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    foreach path [find_timing_paths $end [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      puts "PORT_SLACK\t$port\t$side\t[format %.4f [get_property $path slack]]"
    }
  }
}
"""


# Early and late arrival of a rising clock at a reference register
REFERENCE_TCL = r"""
proc report_reference {clock pin} {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] != 1} {
    puts "REFERENCE_MISSING\t$clock\t$pin"
    return
  }
  with_output_to_variable text [list report_arrival -digits 4 $pins]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {[regexp $pattern $text -> early late]} {
    puts "REFERENCE\t$clock\t$early\t$late"
  } else {
    puts "REFERENCE_MISSING\t$clock\t$pin"
  }
}
"""


def port_lines(budgets):
    lines = [f"report_port_slack {{{port}}} {budgets[port]['direction']}" for port in sorted(budgets)]
    lines.append('puts "PORT_SLACK_END"')
    return lines


# Messages that leave every path in place: no common period between the
# asynchronous pclk and clk_d4, whose paths the constraints bound by delay
QUIET = ["STA-1010"]


def run_timer(command, script, folder, what):
    log = folder / "log.txt"
    with open(log, "w") as handle:
        result = subprocess.run(command + ["-exit", str(script)], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=3600)
    text = log.read_text(errors="replace")
    # A port left unconnected or a command that matched nothing would drop paths.
    problems = [line for line in text.splitlines()
                if re.match(r"\[?(error|warning)", line, re.I) and not any(number in line for number in QUIET)]
    if problems:
        raise CheckError(f"{what} gave {len(problems)} errors or warnings (see {log}), first: {problems[0]}")
    if result.returncode != 0 or "PORT_SLACK_END" not in text:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"{what} failed (see {log}):\n{tail}")
    return port_slacks(text, log)


def port_slacks(text, log):
    # {port: {"max": ps, "min": ps}}, the worst path of each port and side
    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("REFERENCE_MISSING\t"):
            raise CheckError(f"{log}:{number}: no rising arrival at the reference register of {line.split()[1]}")
        if line.startswith("REFERENCE\t"):
            fields = line.split("\t")
            try:
                found.setdefault(REFERENCE, {})[fields[1]] = {"min": float(fields[2]), "max": float(fields[3])}
            except (IndexError, ValueError):
                raise CheckError(f"{log}:{number}: cannot read '{line}'") from None
            continue
        if not line.startswith("PORT_SLACK\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError(f"{log}:{number}: cannot read '{line}'")
        if fields[3] in ("INF", "-INF", "inf", "-inf"):
            continue
        try:
            slack = float(fields[3])
        except ValueError:
            raise CheckError(f"{log}:{number}: slack '{fields[3]}' is not a number") from None
        if math.isnan(slack) or abs(slack) > 1e9:
            continue
        sides = found.setdefault(fields[1], {})
        sides[fields[2]] = min(slack, sides.get(fields[2], slack))
    return found


def time_views(model, rows, facts, budgets, references, folded, libraries, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    write_view_top(model, folder / "view_top.v")
    write_view_sdc(rows, facts, budgets, references, folded, folder / "view.sdc")
    script = [f"read_liberty {{{library}}}" for library in libraries]
    script += [f"read_liberty {{{model['path'].resolve()}}}",
               f"read_verilog {{{folder / 'view_top.v'}}}", "link_design view_top",
               f"read_sdc {{{folder / 'view.sdc'}}}", PORT_TCL] + port_lines(budgets)
    (folder / "run.tcl").write_text("\n".join(script) + "\n")
    return run_timer(["sta", "-no_splash", "-threads", str(threads)], folder / "run.tcl", folder,
                     f"timing of the view {model['path'].name}")



# LAYOUT TIMING
# The routed layout with sign-off's own database, libraries, parasitics and
# constraints, since its report gives each endpoint's worst path only.
def signoff_session(folder, corner):
    script = need_file(Path(folder) / "timing" / "func" / corner / "sta.tcl")
    settings = {}
    for line in script.read_text().splitlines():
        match = re.match(r"set ::so::(odb|spef|libs|sdc|vars|helper) (.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    missing = [key for key in ("odb", "spef", "libs", "sdc", "vars", "helper") if key not in settings]
    if missing:
        raise CheckError(f"{script}: cannot find {', '.join(missing)}")
    return settings


def time_layout(signoff, corner, budgets, references, folder, threads, layout_def):
    settings = signoff_session(signoff, corner)
    spef = need_file(settings["spef"].strip('"'))
    if layout_def and spef.stat().st_mtime < Path(layout_def).stat().st_mtime:
        raise CheckError(f"{spef} is older than {layout_def}: run sign-off's timing on this layout first")
    folder.mkdir(parents=True, exist_ok=True)
    script = [
        "suppress_message STA 1212",
        f"foreach library {settings['libs']} {{ read_liberty $library }}",
        f"read_db {settings['odb']}",
        f"sta::set_path_divider [lindex [exec grep -m1 DIVIDER {settings['spef']}] 1]",
        f"read_spef {settings['spef']}",
        "sta::set_path_divider /",
        f"source {settings['helper']}",
        "set ::clock_tree_built 1",
        f"foreach {{name value}} {settings['vars']} {{ set ::$name $value; set ::env($name) $value }}",
        # Supply ports are ports too, and a load on one stops the timer.
        "rename ::sta::set_port_ext_pin_cap ::sta::view_check_pin_cap",
        "proc ::sta::set_port_ext_pin_cap {port args} {",
        "  if {[sta::port_direction $port] ni {power ground}} { ::sta::view_check_pin_cap $port {*}$args }",
        "}",
        f"cd {{{ROOT}}}",
        f"foreach file {settings['sdc']} {{ source $file }}",
        PORT_TCL,
        REFERENCE_TCL,
    ] + [f"report_reference {clock} {{{entry['pin']}}}" for clock, entry in sorted(references.items())] \
      + port_lines(budgets)
    (folder / "run.tcl").write_text("\n".join(script) + "\n")
    return run_timer(["openroad", "-no_splash", "-no_init", "-threads", str(threads)], folder / "run.tcl", folder,
                     f"timing of the routed layout at {corner}")


def read_figures(path):
    path = need_file(path)
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == REFERENCE and len(fields) == 4 and fields[2] in ("max", "min"):
            key = fields[1]
            fields = fields[1:]
            table = found.setdefault(REFERENCE, {})
        elif len(fields) == 3 and fields[1] in ("max", "min"):
            key = fields[0]
            table = found
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        try:
            table.setdefault(key, {})[fields[1]] = float(fields[2])
        except ValueError:
            raise CheckError(f"{path}:{number}: slack is not a number") from None
    return found


def write_figures(found, path):
    lines = ["# port\tside\tslack_ps, and the reference register's arrival in ps"]
    for clock, sides in sorted(found.get(REFERENCE, {}).items()):
        for side in ("max", "min"):
            lines.append(f"{REFERENCE}\t{clock}\t{side}\t{sides[side]:.4f}")
    for port in sorted(set(found) - {REFERENCE}):
        for side in ("max", "min"):
            if side in found[port]:
                lines.append(f"{port}\t{side}\t{found[port][side]:.4f}")
    path.write_text("\n".join(lines) + "\n")


# ARCS
# Every port that the layout times needs its checks or delays in the view,
# against the clock pin that its budget follows.
def missing_arcs(model, budgets, layout, folded):
    missing = []
    for port, sides in sorted(layout.items()):
        budget = budgets[port]
        clock = folded[budget["clock"]]["pin"] if budget["clock"] in folded else budget["clock"]
        pin = model["pins"].get(port)
        if pin is None:
            missing.append(f"{port}: not in the view")
            continue
        related = [arc for arc in pin["arcs"] if arc["related"] == clock]
        kinds = {arc["type"] for arc in related}
        if budget["direction"] == "input":
            needed = [kind for kind, side in (("setup_rising", "max"), ("hold_rising", "min"))
                      if side in sides and kind not in kinds and kind.replace("setup", "recovery").replace(
                          "hold", "removal") not in kinds]
        else:
            needed = [] if "rising_edge" in kinds else ["rising_edge"]
        if needed:
            missing.append(f"{port}: no {' or '.join(needed)} arc from {clock}")
    return missing


# LEF AGAINST DEF
def parse_def(path):
    path = need_file(path)
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{path}: no units, die area or pins")
    scale = float(units.group(1))
    pins = {}
    for number, entry in enumerate(section.group(1).split(";"), 1):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not place or not shapes:
            raise CheckError(f"{path}: cannot read pin entry '{entry[:80]}'")
        if place.group(3) != "N":
            raise CheckError(f"{path}: pin {name.group(1)} has orientation {place.group(3)}, which is not read")
        x, y = int(place.group(1)), int(place.group(2))
        pins[name.group(1)] = sorted((layer, (x + int(x1)) / scale, (y + int(y1)) / scale,
                                      (x + int(x2)) / scale, (y + int(y2)) / scale)
                                     for layer, x1, y1, x2, y2 in shapes)
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return {"width": width, "height": height, "pins": pins}


def parse_lef(path):
    path = need_file(path)
    pins = {}
    obstructions = {}
    size = None
    pin = None
    layer = None
    block = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "ORIGIN",
                       "SYMMETRY", "MACRO", "DIRECTION", "USE", "PORT", "SHAPE"):
            continue
        if keyword == "SIZE" and len(words) == 4:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            block = pins.setdefault(pin, [])
        elif keyword == "OBS":
            pin = None
            block = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and len(words) == 5 and layer and block is not None:
            rect = (layer, *(float(value) for value in words[1:]))
            if block == "obs":
                obstructions.setdefault(layer, []).append(rect)
            else:
                block.append(rect)
        elif keyword == "END":
            if pin is not None and len(words) == 2 and words[1] == pin:
                pin = None
                block = None
            elif len(words) == 1 and block == "obs":
                block = None
            layer = None if len(words) == 1 else layer
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if size is None:
        raise CheckError(f"{path}: no SIZE")
    return {"size": size, "pins": {name: sorted(rects) for name, rects in pins.items()},
            "obstructions": obstructions}


def edge(rect, width, height):
    _, x1, y1, x2, y2 = rect
    sides = []
    if x1 <= 0.0005:
        sides.append("west")
    if x2 >= width - 0.0005:
        sides.append("east")
    if y1 <= 0.0005:
        sides.append("south")
    if y2 >= height - 0.0005:
        sides.append("north")
    return "+".join(sides) or "inside"


def compare_lef(lef, layout):
    faults = []
    width, height = layout["width"], layout["height"]
    if abs(lef["size"][0] - width) > 0.0005 or abs(lef["size"][1] - height) > 0.0005:
        faults.append(f"size {lef['size'][0]} x {lef['size'][1]} against the die {width} x {height}")
    for name in sorted(set(layout["pins"]) | set(lef["pins"])):
        if name not in lef["pins"]:
            faults.append(f"pin {name}: not in the LEF")
            continue
        if name not in layout["pins"]:
            faults.append(f"pin {name}: not in the DEF")
            continue
        drawn, abstract = layout["pins"][name], lef["pins"][name]
        if len(drawn) != len(abstract):
            faults.append(f"pin {name}: {len(abstract)} shapes in the LEF, {len(drawn)} in the DEF")
            continue
        for want, got in zip(drawn, abstract):
            if want[0] != got[0]:
                faults.append(f"pin {name}: layer {got[0]} in the LEF, {want[0]} in the DEF")
            elif edge(want, width, height) != edge(got, width, height) and name not in ("VDD", "VSS"):
                faults.append(f"pin {name}: edge {edge(got, width, height)} in the LEF, "
                              f"{edge(want, width, height)} in the DEF")
            elif max(abs(a - b) for a, b in zip(want[1:], got[1:])) * 1000 > POSITION_NM:
                faults.append(f"pin {name}: at {got[1:]} in the LEF, {want[1:]} in the DEF")
    for supply in ("VDD", "VSS"):
        layers = {rect[0] for rect in lef["pins"].get(supply, [])}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"pin {supply}: on {sorted(layers)}, expected {SUPPLY_LAYER} alone")
    layers = set(lef["obstructions"])
    for layer in SIGNAL_OBSTRUCTIONS:
        if layer not in layers:
            faults.append(f"obstruction: none on {layer}")
    for layer in sorted(layers - set(SIGNAL_OBSTRUCTIONS) - set(STRAP_OBSTRUCTIONS)):
        faults.append(f"obstruction: on {layer}, beyond the signal layers and the M8 straps")
    return faults


# The reference register's early and late arrival, which must lie either
# side of the mean that sign-off gives for it
def reference_arrivals(rows, budgets, arrivals, facts, corner):
    references = {}
    for clock in sorted({budget["clock"] for budget in budgets.values() if budget["reference"]}):
        if clock not in rows["reference"]:
            raise CheckError(f"{facts}: no reference register for {clock}")
        if set(arrivals.get(clock, {})) != {"min", "max"}:
            raise CheckError(f"{corner}: no arrival at the reference register of {clock} from the layout")
        mean = rows["reference"][clock]["mean"]
        sides = arrivals[clock]
        if abs((sides["min"] + sides["max"]) / 2 - mean) > REFERENCE_PS:
            raise CheckError(f"{corner} {clock}: reference arrivals {sides['min']:.1f} and {sides['max']:.1f} ps "
                             f"do not centre on sign-off's mean of {mean:.1f} ps")
        print(f"{corner} {clock}: reference {rows['reference'][clock]['pin']} at {sides['min']:.1f} early and "
              f"{sides['max']:.1f} late, mean {mean:.1f} ps in sign-off")
        references[clock] = sides
    return references


# REPORT
def group_worst(slacks, budgets):
    worst = {}
    for port, sides in slacks.items():
        name = group_of(port)
        if name is None or port not in budgets:
            continue
        for side, slack in sides.items():
            entry = worst.setdefault(name, {})
            if side not in entry or slack < entry[side][0]:
                entry[side] = (slack, port)
    return worst


def check(args):
    views = Path(args.views)
    lef = parse_lef(views / f"{args.design}.lef")
    layout = parse_def(args.def_file)
    faults = [f"LEF {fault}" for fault in compare_lef(lef, layout)]
    print(f"LEF {views / (args.design + '.lef')} against {args.def_file}: {len(layout['pins'])} pins, "
          f"obstructions on {' '.join(sorted(lef['obstructions']))}, {len(faults)} faults")
    for fault in faults:
        print(f"  {fault}")

    out = Path(args.out)
    table = []
    slow_insertions = {}
    for corner in CORNERS:
        model = liberty_model(views / f"{args.design}_{corner}.lib")
        facts = Path(args.signoff) / "timing" / "func" / corner / "sta.tsv"
        rows = signoff_constraints(args.signoff, corner)
        budgets = port_budgets(rows, facts)
        folded = folded_clocks(rows, facts)
        insertions = {}
        for clock in sorted({budget["clock"] for budget in budgets.values()} |
                            {entry["pin"] for entry in folded.values()}):
            if clock in folded:
                continue
            insertions[clock] = insertion(model, clock)
            print(f"{corner} {clock}: clock tree paths {insertions[clock]['min']:.1f} to "
                  f"{insertions[clock]['max']:.1f} ps in the view")
            if corner == CORNERS[-1] and clock in slow_insertions and \
                    insertions[clock]["max"] >= slow_insertions[clock]["max"]:
                faults.append(f"{corner} Liberty {clock}: clock tree path {insertions[clock]['max']:.1f} ps, "
                              f"not below the slow view's {slow_insertions[clock]['max']:.1f} ps")
        if corner == CORNERS[0]:
            slow_insertions = insertions

        if args.layout_figures:
            layout_slacks = read_figures(Path(args.layout_figures) / f"layout_{corner}.tsv")
        else:
            layout_slacks = time_layout(args.signoff, corner, budgets, rows["reference"], out / f"layout_{corner}",
                                        args.threads, args.def_file)
            write_figures(layout_slacks, out / f"layout_{corner}.tsv")
        references = reference_arrivals(rows, budgets, layout_slacks.pop(REFERENCE, {}), facts, corner)
        libraries = [] if args.layout_figures else signoff_libraries(args.signoff, corner)
        view_slacks = time_views(model, rows, facts, budgets, references, folded, libraries,
                                 out / f"views_{corner}", args.threads)
        write_figures(view_slacks, out / f"views_{corner}.tsv")

        for fault in missing_arcs(model, budgets, layout_slacks, folded):
            faults.append(f"{corner} Liberty {fault}")
        from_layout = group_worst(layout_slacks, budgets)
        from_views = group_worst(view_slacks, budgets)
        required = sorted({group_of(port) for port in budgets if group_of(port)},
                          key=[name for name, _ in GROUPS].index)
        for port in budgets:
            if group_of(port) is None:
                faults.append(f"{corner} port {port} has a budget but no group")
        for name in required:
            for side, label in (("max", "setup"), ("min", "hold")):
                layout_entry = from_layout.get(name, {}).get(side)
                view_entry = from_views.get(name, {}).get(side)
                row = [corner, name, label,
                       f"{view_entry[0]:.1f}" if view_entry else "-",
                       f"{layout_entry[0]:.1f}" if layout_entry else "-"]
                if layout_entry is None or view_entry is None:
                    where = "the layout" if layout_entry is None else "the view"
                    faults.append(f"{corner} {name} {label}: no slack from {where}")
                    row += ["-", "MISSING"]
                else:
                    difference = view_entry[0] - layout_entry[0]
                    over = abs(difference) > args.limit
                    row += [f"{difference:+.1f}", "OVER" if over else "ok"]
                    if over:
                        faults.append(f"{corner} {name} {label}: {view_entry[0]:.1f} ps from the view ({view_entry[1]}), "
                                      f"{layout_entry[0]:.1f} ps from the layout ({layout_entry[1]})")
                table.append(row)
        for name in sorted(set(from_layout) - set(required)):
            faults.append(f"{corner} {name}: timed in the layout without a budget")

    print(f"\n{'corner':6} {'group':10} {'check':6} {'view_ps':>9} {'layout_ps':>10} {'diff_ps':>8}  verdict")
    for row in table:
        print(f"{row[0]:6} {row[1]:10} {row[2]:6} {row[3]:>9} {row[4]:>10} {row[5]:>8}  {row[6]}")
    for fault in faults:
        print(f"FAULT {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"\nVIEW CHECK {verdict}: {len(table)} group checks at {' and '.join(CORNERS)}, "
          f"{len(faults)} faults, limit {args.limit:g} ps, views {views}")
    return 1 if faults else 0


def signoff_libraries(signoff, corner):
    # The cells that the constraints name as drivers
    settings = signoff_session(signoff, corner)
    return [library for library in re.findall(r'"([^"]+)"', settings["libs"]) if "INVBUF" in library]


# SELF-TEST
def spoil(source, target, edits):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    for name, old, new in edits:
        path = target / name
        if new is None:
            path.unlink()
            continue
        text = path.read_text()
        if old not in text:
            raise CheckError(f"self-test: '{old}' not in {path}")
        path.write_text(text.replace(old, new, 1))
    return target


def self_test():
    out = ROOT / "build" / "checks" / "cases" / "views"
    views = CASE_DIR / "views"
    base = ["--def", str(CASE_DIR / "desync.def"), "--signoff", str(CASE_DIR / "signoff"),
            "--layout-figures", str(CASE_DIR / "layout")]
    cases = [
        ("clean", views, True, ["VIEW CHECK PASS"], []),
        ("setup arc 20 ps later", out / "arc", False,
         ["FAULT SS odu4 setup"],
         [("desync_SS.lib", 'values("-60.0");', 'values("-40.0");')]),
        ("pin moved", out / "pin", False,
         ["FAULT LEF pin psel: at"],
         [("desync.lef", "RECT 40.000 79.976 40.024 80.000 ;", "RECT 41.000 79.976 41.024 80.000 ;")]),
        ("pin on another layer", out / "layer", False,
         ["FAULT LEF pin clk: layer M5 in the LEF"],
         [("desync.lef", "LAYER M4 ;\n        RECT 0.000 10.000", "LAYER M5 ;\n        RECT 0.000 10.000")]),
        ("hold arc dropped", out / "hold", False,
         ["no hold_rising arc from pclk"],
         [("desync_FF.lib", "timing_type : hold_rising ;\n        related_pin : \"pclk\" ;",
           "timing_type : min_pulse_width ;\n        related_pin : \"pclk\" ;")]),
        ("supply pin as obstruction", out / "supply", False,
         ["obstruction: on M9"],
         [("desync.lef", "  OBS\n", "  OBS\n    LAYER M9 ;\n      RECT 0 0 60 80 ;\n")]),
        ("fast view missing", out / "missing", False, ["missing"], [("desync_FF.lib", "", None)]),
        ("unreadable Liberty line", out / "unread", False, ["cannot read"],
         [("desync_SS.lib", "direction : output ;", "direction : output ; ?")]),
        ("clock-to-output arc 20 ps later", out / "output", False,
         ["FAULT FF lane_freq setup"],
         [("desync_FF.lib", 'values("230.0");', 'values("250.0");')]),
        ("reference register off sign-off's mean", out / "reference", False,
         ["do not centre on sign-off's mean"],
         [], [("layout_SS.tsv", "reference\tclk\tmax\t230.0", "reference\tclk\tmax\t240.0")]),
        ("no reference arrival from the layout", out / "no_reference", False,
         ["no arrival at the reference register of pclk"],
         [], [("layout_FF.tsv", "reference\tpclk\tmax\t68.0\n", "")]),
    ]
    failures = 0
    for name, folder, expect_pass, expect_text, edits, *layout_edits in cases:
        arguments = list(base)
        try:
            if edits:
                spoil(views, folder, edits)
            if layout_edits:
                layout = spoil(CASE_DIR / "layout", out / "layout" / folder.name, layout_edits[0])
                arguments[arguments.index("--layout-figures") + 1] = str(layout)
        except CheckError as error:
            print(f"case {name}: NOT as expected: {error}")
            failures += 1
            continue
        if not edits:
            folder = views
        command = [sys.executable, str(Path(__file__)), "--views", str(folder), "--out", str(out / "run" / name.replace(" ", "_"))]
        result = subprocess.run(command + arguments, cwd=ROOT, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        good = (result.returncode == 0) == expect_pass and all(text in output for text in expect_text)
        shown = [line for line in output.splitlines() if line.startswith("FAULT") or "VIEW CHECK" in line]
        print(f"case {name}: {'as expected' if good else 'NOT as expected'}")
        for line in shown:
            print(f"  {line}")
        if not good:
            print(output[-3000:])
            failures += 1
    print(f"VIEW CHECK SELF-TEST {'FAIL' if failures else 'PASS'}: {len(cases) - failures} of {len(cases)} cases")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Port timing of the Liberty views and pins of the LEF against "
                                                 "the routed layout")
    parser.add_argument("--design", default="desync")
    parser.add_argument("--views", default=str(ROOT / "build" / "desync" / "views"), help="folder of LEF and Liberty")
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build" / "desync" / "final" / "desync.def"))
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff" / "desync"),
                        help="sign-off's output folder of a timing run on this layout")
    parser.add_argument("--layout-figures", help="folder of port slack tables to use in place of timing the layout")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "views"))
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest difference in ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true", help="run the clean and spoiled cases instead")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        return check(args)
    except CheckError as error:
        print(error)
        print(f"VIEW CHECK FAIL: could not check ({str(error).splitlines()[0]})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
