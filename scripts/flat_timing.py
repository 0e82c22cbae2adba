#!/usr/bin/env python3

import argparse
import glob
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "flat_timing.tcl"
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
SKEW_LIMIT_PS = 60.0
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = ("RVT", "LVT", "SLVT")


# Cell libraries of one corner, the register file's typical view, and the
# block's own view is not read: the block is timed from its netlist.
def corner_libs(kit, corner):
    libs = []
    for flavour in FLAVOURS:
        for group in CELL_GROUPS:
            found = sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {flavour} library at {corner} in {kit}")
            libs.append(found[0])
    libs.append(f"{kit}/lib/NLDM/fakeregfile_128x64.lib")
    return libs


def run_session(args, mode, corner):
    out = Path(args.out) / f"{mode}_{corner}.txt"
    environment = dict(os.environ,
                       FLAT_TOP=args.top, FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=args.top_spef,
                       FLAT_BLOCK=args.block, FLAT_BLOCK_NETLIST=args.block_netlist,
                       FLAT_BLOCK_SPEF=args.block_spef, FLAT_SDC=f"constraints/{args.top}_{mode}.sdc",
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(out),
                       FLAT_LIBS=" ".join(corner_libs(args.kit, corner)))
    log = Path(args.out) / f"{mode}_{corner}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", str(SESSION)], cwd=ROOT, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not out.exists():
        return mode, corner, None, f"the timer stopped (exit {status}), see {log}"
    return mode, corner, out.read_text().splitlines(), None


def main():
    parser = argparse.ArgumentParser(description="Setup, hold and crossing skew of the top with its hardened blocks flat")
    parser.add_argument("--top", default="desync_odu4")
    parser.add_argument("--top-netlist", default="build/desync_odu4/final/desync_odu4.v")
    parser.add_argument("--top-spef", default="build/desync_odu4/views/desync_odu4.spef")
    parser.add_argument("--block", default="odu2_pair")
    parser.add_argument("--block-netlist", default="build/odu2_pair/final/odu2_pair.v")
    parser.add_argument("--block-spef", default="build/odu2_pair/views/odu2_pair.spef")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/desync_odu4/flat_timing")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    inputs = [args.top_netlist, args.top_spef, args.block_netlist, args.block_spef]
    inputs += [f"constraints/{args.top}_{mode}.sdc" for mode in MODES]
    missing = [path for path in inputs if not (ROOT / path).exists()]
    if missing:
        for path in missing:
            print(f"FAIL input: {path} is missing")
        print("FLAT TIMING FAIL")
        return 1
    os.makedirs(ROOT / args.out, exist_ok=True)

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_session(args, *item), sessions))

    failures = []
    print(f"{'mode':6} {'corner':6} {'check':6} {'wns_ps':>9} {'tns_ps':>10} {'failing':>8}")
    skews = []
    for mode, corner, lines, error in results:
        if error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        for line in lines:
            words = line.split()
            if words[0] == "slack":
                check, worst, total, failing = words[1], float(words[2]), float(words[3]), int(words[4])
                print(f"{mode:6} {corner:6} {check:6} {worst:9.1f} {total:10.1f} {failing:8d}")
                if worst < 0:
                    failures.append(f"{check} slack {worst:.1f} ps in mode {mode} at {corner}, {failing} endpoints")
            elif words[0] == "skew":
                launch, capture, pairs, worst = words[1], words[2], int(words[3]), float(words[4])
                end = words[5] if len(words) > 5 else ""
                skews.append((mode, corner, launch, capture, pairs, worst, end))
                if abs(worst) > SKEW_LIMIT_PS:
                    failures.append(f"skew {worst:.1f} ps from {launch} to {capture} in mode {mode} at {corner} ({end})")

    print(f"\n{'mode':6} {'corner':6} {'launch':7} {'capture':7} {'paths':>6} {'worst_ps':>9}  capture end")
    for mode, corner, launch, capture, pairs, worst, end in skews:
        print(f"{mode:6} {corner:6} {launch:7} {capture:7} {pairs:6d} {worst:9.1f}  {end}")

    for line in failures:
        print(f"FAIL {line}")
    print("FLAT TIMING", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
