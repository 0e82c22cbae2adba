import argparse
import hashlib
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MEASURE_SCRIPT = ROOT / "scripts" / "clock_arrivals.tcl"
CORNERS = ["SS", "FF"]


class MeasureError(Exception):
    pass


def add_design_arguments(parser):
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_file", help="layout of any stage (DEF)")
    source.add_argument("--netlist", help="netlist, timed without wires unless --spef is given")
    parser.add_argument("--top", default="desync", help="top module of a netlist")
    parser.add_argument("--spef", help="parasitics of a routed layout (default: the SPEF beside the DEF)")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST[,SPEF]",
                        help="hardened block instanced in the netlist, read from its own final netlist "
                             "and parasitics (repeat for each block)")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "desync_func.sdc"), help="functional constraints")
    parser.add_argument("--out", help="folder for the measurements (default: build/checks/STAGE)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true", help="run the spoiled and clean cases instead")


def design_inputs(args):
    if not args.def_file and not args.netlist:
        args.def_file = str(ROOT / "build" / "desync" / "place" / "desync.def")
    layout = Path(args.def_file or args.netlist).absolute()
    if not layout.is_file():
        raise MeasureError(f"missing {layout}")
    spef = args.spef
    if args.def_file and spef is None:
        beside = layout.with_suffix(".spef")
        spef = str(beside) if beside.is_file() else None
    if spef and not Path(spef).is_file():
        raise MeasureError(f"missing {spef}")
    blocks = []
    for item in args.block:
        if args.def_file or "=" not in item:
            raise MeasureError(f"--block {item}: give MODULE=NETLIST[,SPEF] with --netlist")
        module, files = item.split("=", 1)
        netlist, _, block_spef = files.partition(",")
        for path in [netlist, block_spef]:
            if path and not Path(path).is_file():
                raise MeasureError(f"missing {path}")
        if bool(block_spef) != bool(spef):
            raise MeasureError(f"--block {module}: parasitics must be given for every level or for none")
        blocks.append((module, str(Path(netlist).absolute()), str(Path(block_spef).absolute()) if block_spef else ""))
    stage = layout.parent.name
    out = Path(args.out) if args.out else ROOT / "build" / "checks" / stage
    return {"layout": layout, "spef": spef, "stage": stage, "out": out, "blocks": blocks}


def fingerprint(paths):
    items = []
    for path in paths:
        if path is None:
            items.append(None)
            continue
        info = os.stat(path)
        items.append([str(Path(path).resolve()), info.st_size, info.st_mtime_ns])
    return items


# One timer session per corner and mode. The results are kept beside a
# stamp of their inputs and reused while it matches.
def measure(args, design, corner, mode, sdc):
    folder = design["out"] / f"clock_{mode}_{corner.lower()}"
    script_hash = hashlib.sha256(MEASURE_SCRIPT.read_bytes()).hexdigest()
    stamp = {
        "inputs": fingerprint([design["layout"], design["spef"], sdc, ROOT / "flow" / "config.tcl"]
                              + [path or None for block in design["blocks"] for path in block[1:]]),
        "script": script_hash, "top": args.top, "corner": corner, "mode": mode,
    }
    stamp_file = folder / "stamp.json"
    if stamp_file.is_file() and json.loads(stamp_file.read_text()) == stamp:
        return folder
    folder.mkdir(parents=True, exist_ok=True)
    if stamp_file.exists():
        stamp_file.unlink()

    env = dict(os.environ)
    env.update({
        "CHECK_CORNER": corner, "CHECK_MODE": mode, "CHECK_SDC": str(Path(sdc).resolve()),
        "CHECK_OUT": str(folder), "CHECK_THREADS": str(args.threads),
        "CHECK_SPEF": design["spef"] or "",
        "CHECK_DEF": str(design["layout"]) if args.def_file else "",
        "CHECK_NETLIST": str(design["layout"]) if args.netlist else "",
        "CHECK_TOP": args.top,
        "CHECK_BLOCKS": " ".join("{" + " ".join(block) + "}" for block in design["blocks"]),
    })
    # The layout needs OpenROAD's database; a bare netlist runs in the plain timer.
    timer = ["openroad", "-no_splash", "-threads", str(args.threads)] if args.def_file else \
            ["sta", "-no_splash", "-threads", str(args.threads)]
    log = folder / "log.txt"
    # One write, since the corners run side by side.
    sys.stdout.write(f"timing {design['layout']} at {corner} in mode {mode}\n")
    sys.stdout.flush()
    with open(log, "w") as handle:
        result = subprocess.run(timer + ["-exit", str(MEASURE_SCRIPT)], cwd=ROOT, env=env,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "clock_arrivals: " not in text or "boundary pairs" not in text:
        tail = "\n".join(line for line in text.splitlines() if "1212" not in line)[-2000:]
        raise MeasureError(f"timer session failed at {corner} in mode {mode} (see {log}):\n{tail}")
    stamp_file.write_text(json.dumps(stamp))
    return folder


# Both corners at once, each session with its share of the threads
def measure_corners(args, design, mode, sdc):
    share = argparse.Namespace(**vars(args))
    share.threads = max(1, args.threads // len(CORNERS))
    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        folders = list(pool.map(lambda corner: measure(share, design, corner, mode, sdc), CORNERS))
    return dict(zip(CORNERS, folders))


def describe(design, folder):
    layout = design["layout"]
    try:
        layout = layout.relative_to(ROOT)
    except ValueError:
        pass
    parasitics = header(folder / "sinks.tsv").split("parasitics ")[-1].replace(f"{ROOT}/", "")
    if parasitics.startswith("spef "):
        spef = Path(parasitics[5:])
        try:
            spef = spef.relative_to(ROOT)
        except ValueError:
            pass
        parasitics = f"SPEF {spef}"
    blocks = "".join(f", {block[0]} from {relative(block[1])}" for block in design["blocks"])
    return f"{layout}{blocks} with parasitics {parasitics}"


def relative(path):
    try:
        return str(Path(path).relative_to(ROOT))
    except ValueError:
        return str(path)


def read_table(path, columns):
    rows = []
    if not path.is_file():
        raise MeasureError(f"missing {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise MeasureError(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(columns, fields))
        for key in columns:
            if key.endswith("_ps"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise MeasureError(f"{path}:{number}: {key} is not a number") from None
        rows.append(row)
    return rows


def header(path):
    first = path.read_text().splitlines()[0]
    return first.lstrip("# ")


def sinks(folder):
    return read_table(folder / "sinks.tsv", ["pin", "clock", "kind", "late_ps", "early_ps"])


def pairs(folder):
    return read_table(folder / "pairs.tsv", ["launch", "capture", "launch_clock", "capture_clock"])


def boundary(folder):
    return read_table(folder / "boundary.tsv", ["launch", "capture", "launch_clock", "capture_clock"])


def copies(folder):
    return [row["path"] for row in read_table(folder / "copies.tsv", ["path", "module"])]


# Hardened block copy that holds a pin, or "top"
def level(pin, paths):
    for path in paths:
        if pin.startswith(path + "/"):
            return path
    return "top"


def tree(folder):
    return read_table(folder / "tree.tsv", ["pin", "clocks", "slew_ps"])


def slew_limits(folder):
    return read_table(folder / "slew_limits.tsv", ["clock", "limit_ps"])


def run_cases(script, cases):
    # Each case runs this script on a small netlist and must end as stated.
    failures = 0
    for name, extra, expect_pass, expect_text in cases:
        command = [sys.executable, str(script)] + extra
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
        output = result.stdout + result.stderr
        passed = result.returncode == 0
        good = passed == expect_pass and all(text in output for text in expect_text)
        last = [line for line in output.splitlines() if "PASS" in line or "FAIL" in line]
        print(f"case {name}: {'as expected' if good else 'NOT as expected'}: {last[-1] if last else 'no verdict'}")
        if not good:
            print(output[-3000:])
            failures += 1
    return failures
