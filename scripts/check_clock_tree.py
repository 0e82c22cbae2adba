#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_measure as measure  # noqa: E402

SKEW_LIMIT_PS = 60.0
INSERTION_LIMIT_PS = {"clk": 380.0, "clk_d2": 450.0, "clk_d4": 450.0}
CLOCKS = ["clk", "clk_d2", "clk_d4", "pclk"]
SHOWN = 5
CASE_DIR = measure.ROOT / "tests" / "cases" / "clock_skew"


def self_test():
    out = measure.ROOT / "build" / "checks" / "cases"
    common = ["--top", "clock_case", "--clocks", "clk,clk_d2,clk_d4",
              "--shift-sdc", str(CASE_DIR / "clock_case_shift.sdc")]
    cases = [
        ("balanced", ["--netlist", str(CASE_DIR / "balanced.v"), "--sdc", str(CASE_DIR / "clock_case.sdc"),
                      "--out", str(out / "balanced")] + common, True, ["CLOCK TREE PASS"]),
        ("late capture", ["--netlist", str(CASE_DIR / "late_capture.v"), "--sdc", str(CASE_DIR / "clock_case.sdc"),
                          "--out", str(out / "late_capture")] + common, False, ["clk_d2 skew"]),
        ("slew limit", ["--netlist", str(CASE_DIR / "balanced.v"), "--sdc", str(CASE_DIR / "clock_case_slew.sdc"),
                        "--out", str(out / "slew_limit")] + common, False,
         ["over the clock-path slew limit in mode func", "over the clock-path slew limit in mode shift"]),
        ("hierarchy with a late copy", ["--netlist", str(CASE_DIR / "hierarchy_late_copy.v"),
                                        "--block", f"clock_block={CASE_DIR / 'hierarchy_block.v'}",
                                        "--sdc", str(CASE_DIR / "clock_case.sdc"),
                                        "--out", str(out / "hierarchy_late_copy")] + common, False,
         ["clk skew", "u_copy_1/first_clk/CLK"]),
        ("long insertion", ["--netlist", str(CASE_DIR / "balanced.v"), "--sdc", str(CASE_DIR / "clock_case.sdc"),
                            "--out", str(out / "balanced"), "--insertion", "clk_d2=20"] + common, False,
         ["clk_d2 insertion"]),
    ]
    failures = measure.run_cases(Path(__file__), cases)
    print(f"CLOCK TREE SELF-TEST {'FAIL' if failures else 'PASS'}: {len(cases) - failures} of {len(cases)} cases")
    return 1 if failures else 0


def spread(rows):
    latest = max(rows, key=lambda row: row["late_ps"])
    earliest = min(rows, key=lambda row: row["late_ps"])
    return earliest, latest


def main():
    parser = argparse.ArgumentParser(description="Skew, insertion delay and slew of each clock tree")
    measure.add_design_arguments(parser)
    parser.add_argument("--shift-sdc", default=str(measure.ROOT / "constraints" / "desync_shift.sdc"), help="scan shift constraints")
    parser.add_argument("--clocks", default=",".join(CLOCKS), help="clocks to judge, comma separated")
    parser.add_argument("--insertion", action="append", default=[],
                        help="CLOCK=PS, replaces an insertion limit")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    insertion_limit = dict(INSERTION_LIMIT_PS)
    for item in args.insertion:
        name, value = item.split("=")
        insertion_limit[name] = float(value)
    clocks = args.clocks.split(",")

    failures = []
    try:
        design = measure.design_inputs(args)
        func = measure.measure_corners(args, design, "func", args.sdc)

        # TREE FIGURES
        print(f"Clock trees of {design['layout']}, latency of the rising edge from the clock port")
        print(f"skew at most {SKEW_LIMIT_PS:g} ps in every clock, insertion at most "
              + ", ".join(f"{value:g} ps ({name})" for name, value in insertion_limit.items()))
        figures = []
        for corner, folder in func.items():
            rows = measure.sinks(folder)
            print(f"\n{corner}: {measure.header(folder / 'sinks.tsv')}")
            print(f"{'clock':8} {'sinks':>6} {'macros':>6} {'min_ps':>8} {'max_ps':>8} {'skew_ps':>8}  result")
            for clock in clocks:
                members = [row for row in rows if row["clock"] == clock and row["kind"] != "root"]
                if not members:
                    failures.append(f"no sink of {clock} at {corner}")
                    print(f"{clock:8} no sinks")
                    continue
                earliest, latest = spread(members)
                skew = latest["late_ps"] - earliest["late_ps"]
                insertion = latest["late_ps"]
                notes = []
                if skew > SKEW_LIMIT_PS:
                    notes.append("skew over")
                    failures.append(f"{clock} skew {skew:.1f} ps at {corner}")
                if clock in insertion_limit and insertion > insertion_limit[clock]:
                    notes.append("insertion over")
                    failures.append(f"{clock} insertion {insertion:.1f} ps at {corner}")
                macros = sum(1 for row in members if row["kind"] == "macro")
                print(f"{clock:8} {len(members):6d} {macros:6d} {earliest['late_ps']:8.1f} {insertion:8.1f} "
                      f"{skew:8.1f}  {', '.join(notes) or 'ok'}")
                if notes:
                    print(f"  earliest {earliest['pin']}, latest {latest['pin']}")
                figures.append((corner, clock, skew, insertion))

            root = [row for row in rows if row["kind"] == "root"]
            if root:
                earliest, latest = spread(root)
                print(f"clock generator registers on the ungated root: {len(root)}, "
                      f"{earliest['late_ps']:.1f} to {latest['late_ps']:.1f} ps")

        # CLOCK-PATH SLEW
        # Read in every mode at both corners where the constraints limit it.
        # A mode whose own constraints set no limit takes the strictest one
        # of the others for all its clocks, since the trees are the same.
        sessions = {("func", corner): folder for corner, folder in func.items()}
        if any("set_max_transition" in Path(sdc).read_text() for sdc in [args.sdc, args.shift_sdc]):
            for corner, folder in measure.measure_corners(args, design, "shift", args.shift_sdc).items():
                sessions[("shift", corner)] = folder
        own_limits = {key: {row["clock"]: row["limit_ps"] for row in measure.slew_limits(folder)}
                      for key, folder in sessions.items()}
        strictest = min((value for limits in own_limits.values() for value in limits.values()), default=None)
        print()
        limited = False
        worst_slew = None
        for (mode, corner), folder in sessions.items():
            limits = own_limits[(mode, corner)]
            pins = measure.tree(folder)
            if not limits and strictest is not None:
                limits = {clock: strictest for row in pins for clock in row["clocks"].split(",")}
            if not pins:
                failures.append(f"no clock tree pins in mode {mode} at {corner}")
                continue
            worst = max(pins, key=lambda row: row["slew_ps"])
            if mode == "func" and corner == "SS":
                worst_slew = worst
            if not limits:
                print(f"{mode} {corner}: {len(pins)} tree pins, no clock-path slew limit in the constraints, "
                      f"worst {worst['slew_ps']:.1f} ps at {worst['pin']}")
                continue
            limited = True
            over = []
            for row in pins:
                bounds = [limits[clock] for clock in row["clocks"].split(",") if clock in limits]
                if bounds and row["slew_ps"] > min(bounds):
                    over.append((row["slew_ps"] - min(bounds), row, min(bounds)))
            print(f"{mode} {corner}: {len(pins)} tree pins, limits "
                  + ", ".join(f"{clock} {value:g} ps" for clock, value in sorted(limits.items()))
                  + f", worst {worst['slew_ps']:.1f} ps, {len(over)} over")
            for excess, row, bound in sorted(over, key=lambda item: -item[0])[:SHOWN]:
                print(f"  {row['slew_ps']:.1f} ps against {bound:g} ps at {row['pin']}")
            if over:
                failures.append(f"{len(over)} pins over the clock-path slew limit in mode {mode} at {corner}")
    except measure.MeasureError as error:
        print(error)
        print(f"CLOCK TREE FAIL: could not measure ({str(error).splitlines()[0]})")
        return 1

    worst_skew = max(figures, key=lambda item: item[2]) if figures else None
    parts = []
    if worst_skew:
        parts.append(f"worst skew {worst_skew[2]:.1f} ps ({worst_skew[1]} at {worst_skew[0]})")
        for clock in clocks:
            values = [item[3] for item in figures if item[1] == clock]
            if values:
                parts.append(f"{clock} insertion {max(values):.1f} ps")
    parts.append("slew " + ("within limits" if limited and not any("slew" in item for item in failures)
                            else "over" if limited else
                            f"unlimited, worst {worst_slew['slew_ps']:.1f} ps" if worst_slew else "unread"))
    print()
    for failure in failures:
        print(f"fail: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"CLOCK TREE {verdict}: {', '.join(parts)}, {measure.describe(design, func['SS'])}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
