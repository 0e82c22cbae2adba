#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLVT_LIMIT = 0.28
CASE_DIR = ROOT / "tests" / "cases" / "cell_share"

# Physical cells carry no logic and no threshold choice, so they are left out
# of the share. Taps count towards utilization, fill and decap do not.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def flow_settings(design):
    script = ("source flow/config.tcl\n"
              "puts [join [concat [list $tech_lef $macro_lef] $cell_lefs $hardened_lefs] \\n]\n")
    result = subprocess.run(["tclsh"], input=script, cwd=ROOT, capture_output=True, text=True,
                            env=dict(os.environ, DESIGN=design))
    if result.returncode != 0:
        raise RuntimeError(f"cannot read flow/config.tcl: {result.stderr.strip()}")
    return [line for line in result.stdout.splitlines() if line]


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        raise RuntimeError("no cell sizes in the LEF files")
    return sizes


def netlist_masters(path):
    masters = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    return masters


def def_layout(path):
    masters = Counter()
    rows = []
    units = None
    section = None
    pending = ""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            units = float(words[words.index("MICRONS") + 1])
        elif words[0] == "ROW" and len(words) >= 11:
            # ROW name site x y orient DO columns BY rows STEP sx sy
            x, y = int(words[3]), int(words[4])
            columns, lines = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 else 0
            step_y = int(words[12]) if len(words) > 12 else 0
            rows.append((x, y, x + max(columns - 1, 0) * step_x, y + max(lines - 1, 0) * step_y, words[2]))
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif section == "components":
            pending += " " + line
            if line.rstrip().endswith(";"):
                parts = pending.split()
                if len(parts) >= 3 and parts[0] == "-":
                    masters[parts[2]] += 1
                pending = ""
    if units is None or not rows or not masters:
        raise RuntimeError(f"{path}: no units, rows or components")
    return masters, rows, units


def site_sizes(lefs):
    sizes = {}
    for lef in lefs:
        site = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "SITE":
                site = words[1]
            elif site and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[site] = (float(words[1]), float(words[3].rstrip(";")))
            elif site and words[:2] == ["END", site]:
                site = None
    return sizes


# The cells of a top with every copy of each hardened block replaced by the
# block's own cells.
def expand(masters, blocks):
    total = Counter(masters)
    for module, block_masters in blocks.items():
        copies = total.pop(module, 0)
        if copies == 0:
            raise RuntimeError(f"no instance of {module}")
        for master, count in block_masters.items():
            total[master] += copies * count
    return total


def judge(masters, sizes, core_area, source, limit):
    flavours = Counter()
    logic = 0
    physical = 0
    macros = 0
    logic_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    unknown = []
    for master, count in masters.items():
        if master not in sizes and core_area is not None:
            unknown.append(master)
            continue
        area = sizes.get(master, 0.0) * count
        match = FLAVOUR.search(master)
        if match is None:
            macros += count
            macro_area += area
        elif PHYSICAL.match(master):
            physical += count
            if TAP.match(master):
                tap_area += area
        else:
            logic += count
            logic_area += area
            flavours[match.group(1)] += count
    if unknown:
        print(f"CELL SHARE FAIL: no size for {', '.join(sorted(unknown)[:5])} in {source}")
        return 1
    if logic == 0:
        print(f"CELL SHARE FAIL: no standard cells found in {source}")
        return 1

    share = flavours["SL"] / logic
    print(f"Cells of {source}")
    print("Standard cells are counted without taps, fill and decap, and macros apart.")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour, name in [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")]:
        if flavours[flavour]:
            print(f"{name:8} {flavours[flavour]:8d} {100 * flavours[flavour] / logic:6.2f}%")
    print(f"{'total':8} {logic:8d}")
    print(f"physical cells {physical}, macros {macros}")
    print(f"SLVT over all standard cells with the physical ones: "
          f"{100 * flavours['SL'] / (logic + physical):.2f}%")
    figures = f"SLVT {100 * share:.2f}% of {logic} cells (limit {100 * limit:g}%)"
    if core_area is not None:
        utilization = (logic_area + macro_area) / core_area
        with_taps = (logic_area + tap_area + macro_area) / core_area
        print(f"core {core_area:.1f} um2, cells {logic_area:.1f} um2, taps {tap_area:.1f} um2, "
              f"macros {macro_area:.1f} um2")
        figures += f", utilization {100 * utilization:.2f}% ({100 * with_taps:.2f}% with taps)"
    verdict = "FAIL" if share > limit else "PASS"
    print(f"CELL SHARE {verdict}: {figures}, {source}")
    return 1 if share > limit else 0


def self_test():
    cases = [
        ("netlist at 20%", ["--netlist", str(CASE_DIR / "share_20.v")], True),
        ("netlist at 30%", ["--netlist", str(CASE_DIR / "share_30.v")], False),
        ("layout at 30%", ["--def", str(CASE_DIR / "share_30.def")], False),
        ("top at 20% alone", ["--netlist", str(CASE_DIR / "top_20.v")], True),
        ("top at 20% with two blocks at 40%", ["--netlist", str(CASE_DIR / "top_20.v"),
                                               "--block", f"share_block={CASE_DIR / 'block_40.v'}"], False),
    ]
    failures = 0
    for name, extra, expect_pass in cases:
        result = subprocess.run([sys.executable, __file__] + extra, cwd=ROOT, capture_output=True, text=True)
        last = (result.stdout.strip().splitlines() or ["no output"])[-1]
        good = (result.returncode == 0) == expect_pass and "CELL SHARE" in last
        print(f"case {name}: {'as expected' if good else 'NOT as expected'}: {last}")
        failures += 0 if good else 1
    print(f"CELL SHARE SELF-TEST {'FAIL' if failures else 'PASS'}: {len(cases) - failures} of {len(cases)} cases")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="SLVT share and utilization")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="gate-level netlist")
    source.add_argument("--def", dest="def_file", help="layout (DEF)")
    parser.add_argument("--design", default="desync", help="design whose flow settings name the cell views")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=FILE",
                        help="hardened block and its netlist or layout, counted in every copy for the "
                             "whole hierarchy (repeat for each block)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.netlist and not args.def_file:
        args.def_file = str(ROOT / "build" / "desync" / "place" / "desync.def")

    try:
        lefs = flow_settings(args.design)
        blocks = {}
        for item in args.block:
            module, _, path = item.partition("=")
            if not path or not Path(path).is_file():
                raise RuntimeError(f"--block {item}: missing file")
            blocks[module] = netlist_masters(path) if args.netlist else def_layout(path)[0]
        source = args.netlist or args.def_file
        if blocks:
            source += " with " + ", ".join(f"{module} from {item.partition('=')[2]}"
                                          for module, item in zip(blocks, args.block))
        if args.netlist:
            if not Path(args.netlist).is_file():
                raise RuntimeError(f"missing {args.netlist}")
            return judge(expand(netlist_masters(args.netlist), blocks), {}, None, source, args.limit)
        if not Path(args.def_file).is_file():
            raise RuntimeError(f"missing {args.def_file}")
        sizes = read_sizes(lefs[1:])
        masters, rows, units = def_layout(args.def_file)
        masters = expand(masters, blocks)
        sites = site_sizes(lefs)
        # The core is the box of the rows, each ending one site past its last origin.
        xs = []
        ys = []
        for x, y, last_x, last_y, site in rows:
            if site not in sites:
                raise RuntimeError(f"unknown site {site}")
            width, height = sites[site]
            xs += [x / units, last_x / units + width]
            ys += [y / units, last_y / units + height]
        core_area = (max(xs) - min(xs)) * (max(ys) - min(ys))
        return judge(masters, sizes, core_area, source, args.limit)
    except (RuntimeError, OSError, ValueError) as error:
        print(f"CELL SHARE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
