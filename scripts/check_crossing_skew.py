#!/usr/bin/env python3

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_measure as measure  # noqa: E402

LIMIT_PS = 60.0
SHOWN = 10
CASE_DIR = measure.ROOT / "tests" / "cases" / "clock_skew"


def self_test():
    case = ["--netlist"]
    sdc = ["--top", "clock_case", "--sdc", str(CASE_DIR / "clock_case.sdc")]
    out = measure.ROOT / "build" / "checks" / "cases"
    block = ["--block", f"clock_block={CASE_DIR / 'hierarchy_block.v'}"]
    cases = [
        ("balanced", case + [str(CASE_DIR / "balanced.v")] + sdc + ["--out", str(out / "balanced")], True,
         ["pairs"]),
        ("late capture", case + [str(CASE_DIR / "late_capture.v")] + sdc + ["--out", str(out / "late_capture")],
         False, ["capture_late_d2/CLK"]),
        ("hierarchy balanced", case + [str(CASE_DIR / "hierarchy_balanced.v")] + sdc + block
         + ["--out", str(out / "hierarchy_balanced")], True, ["boundary pairs of one clock", "top to block"]),
        ("hierarchy with a late copy", case + [str(CASE_DIR / "hierarchy_late_copy.v")] + sdc + block
         + ["--out", str(out / "hierarchy_late_copy")], False, ["u_copy_1/first_clk/CLK (clk)"]),
    ]
    failures = measure.run_cases(Path(__file__), cases)
    print(f"CROSSING SKEW SELF-TEST {'FAIL' if failures else 'PASS'}: {len(cases) - failures} of {len(cases)} cases")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Skew between launch and capture clocks of every crossing pair")
    measure.add_design_arguments(parser)
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest skew in ps")
    args = parser.parse_args()
    if args.self_test:
        return self_test()

    try:
        design = measure.design_inputs(args)
        folders = measure.measure_corners(args, design, "func", args.sdc)
        results = {}
        for corner, folder in folders.items():
            arrival = {(sink["pin"], sink["clock"]): sink["late_ps"] for sink in measure.sinks(folder)}
            copies = measure.copies(folder)
            rows = []
            for kind, found in [("crossing", measure.pairs(folder)), ("boundary", measure.boundary(folder))]:
                for pair in found:
                    launch = arrival.get((pair["launch"], pair["launch_clock"]))
                    capture = arrival.get((pair["capture"], pair["capture_clock"]))
                    if launch is None or capture is None:
                        raise measure.MeasureError(f"no arrival for {pair['launch']} or {pair['capture']}")
                    where = relation(measure.level(pair["launch"], copies), measure.level(pair["capture"], copies))
                    rows.append(dict(pair, kind=kind, where=where, launch_ps=launch, capture_ps=capture,
                                     skew_ps=capture - launch))
            results[corner] = (measure.header(folder / "sinks.tsv"), rows)
    except measure.MeasureError as error:
        print(error)
        print(f"CROSSING SKEW FAIL: could not measure ({str(error).splitlines()[0]})")
        return 1

    # REPORT
    print(f"Crossing skew of {design['layout']}, capture minus launch clock arrival, limit {args.limit:g} ps")
    if any(row["kind"] == "boundary" for _, rows in results.values() for row in rows):
        print("Pairs of one clock are those that cross the pins of a hardened block.")
    failed = False
    summary = []
    for corner, (setting, rows) in results.items():
        print(f"\n{corner}: {setting}")
        crossings = [row for row in rows if row["kind"] == "crossing"]
        if not crossings:
            print("no crossing pair found")
            failed = True
            summary.append(f"no pairs at {corner}")
            continue
        groups = defaultdict(list)
        for row in rows:
            groups[(row["launch_clock"], row["capture_clock"], row["where"])].append(row)
        print(f"{'launch':8} {'capture':8} {'where':22} {'pairs':>6} {'min_ps':>8} {'max_ps':>8} {'over':>5}")
        for (launch, capture, where), members in sorted(groups.items()):
            skews = [row["skew_ps"] for row in members]
            over = sum(1 for skew in skews if abs(skew) > args.limit)
            print(f"{launch:8} {capture:8} {where:22} {len(members):6d} {min(skews):8.1f} {max(skews):8.1f} {over:5d}")
        worst = sorted(rows, key=lambda row: -abs(row["skew_ps"]))
        print(f"worst pairs at {corner}:")
        print(f"{'skew_ps':>8} {'launch_ps':>9} {'capture_ps':>10}  launch -> capture")
        for row in worst[:SHOWN]:
            print(f"{row['skew_ps']:8.1f} {row['launch_ps']:9.1f} {row['capture_ps']:10.1f}  "
                  f"{row['launch']} ({row['launch_clock']}) -> {row['capture']} ({row['capture_clock']})")
        over = [row for row in rows if abs(row["skew_ps"]) > args.limit]
        if over:
            failed = True
        text = f"worst {abs(worst[0]['skew_ps']):.1f} ps at {corner} ({len(over)} over"
        crossing_over = sum(1 for row in over if row["kind"] == "crossing")
        if crossing_over != len(over):
            text += f", {crossing_over} of them crossings"
        summary.append(text + ")")

    count = max(sum(1 for row in rows if row["kind"] == "crossing") for _, rows in results.values())
    boundary = max(sum(1 for row in rows if row["kind"] == "boundary") for _, rows in results.values())
    pairs = f"{count} crossing pairs" + (f" and {boundary} boundary pairs of one clock" if boundary else "")
    verdict = "FAIL" if failed else "PASS"
    print(f"\nCROSSING SKEW {verdict}: {pairs}, {', '.join(summary)}, limit {args.limit:g} ps, "
          f"{measure.describe(design, folders['SS'])}")
    return 1 if failed else 0


def relation(launch, capture):
    if launch == capture:
        return "top" if launch == "top" else "inside block"
    if launch == "top":
        return "top to block"
    if capture == "top":
        return "block to top"
    return "block to block"


if __name__ == "__main__":
    sys.exit(main())
