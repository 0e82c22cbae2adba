#!/usr/bin/env python3
# Usage: prove.py --out FOLDER [--jobs N] NAME...
# Each NAME is a table of proofs.toml. Exits 0 only if every proof passes.

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]


def port_name(name):
    return "\\" + name + " "


def wire_name(prefix, name):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9]", "_", name)


def pin_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else port_name(name)


def input_name(name):
    return re.sub(r"[^A-Za-z0-9]", "_", name)


def read_command(files, top, parameters, cut=()):
    options = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    options += "".join(f" --blackboxed-module {module}" for module in cut)
    return f"read_slang --ignore-assertions {' '.join(str(f) for f in files)} --top {top} {options}"


def cut_instances(top, cut):
    # A module listed as cut stays a black box. Its input pins become outputs
    # of the unit and its outputs become inputs, which the miter gives both
    # copies alike.
    return [f"expose -evert {top}/t:{module}" for module in cut]


def flat_unit(files, top, parameters, name, cut=()):
    return [
        read_command(files, top, parameters, cut),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        *cut_instances(top, cut),
        "memory_map",
        f"rename {top} {name}",
        f"expose -dff {name}",
    ]


# The survivors belong to the RTL of one release, which --commit names. Its
# design description, RTL and models are taken from that commit into SOURCE.
SOURCE = ROOT


def release_tree(commit, out):
    tree = out / f"rtl_{commit}"
    shutil.rmtree(tree, ignore_errors=True)
    tree.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "design.json", "rtl", "sim"],
                             capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)
    return tree


def source_files(folder):
    design = json.loads((SOURCE / "design.json").read_text())
    models = sorted((SOURCE / "sim").glob("*.sv"))
    return [folder / f for f in design["files"]] + [folder / "sim" / m.name for m in models]


def copy_sources(folder):
    design = json.loads((SOURCE / "design.json").read_text())
    for file in design["files"] + [f"sim/{m.name}" for m in (SOURCE / "sim").glob("*.sv")]:
        target = folder / file
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(SOURCE / file, target)


def ports_of(work, files, top, parameters, cut=()):
    # One pass on the RTL alone gives the unit's ports and the registers that
    # expose -dff turns into ports.
    script = work / "ports.ys"
    script.write_text("\n".join([
        read_command(files, top, parameters, cut),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        *cut_instances(top, cut),
        "memory_map",
        "write_json ports_before.json",
        f"expose -dff {top}",
        "write_json ports_after.json",
    ]) + "\n")
    subprocess.run(["yosys", "-q", "-l", "ports.log", "ports.ys"], cwd=work, check=True,
                   stdout=subprocess.DEVNULL)
    before = json.loads((work / "ports_before.json").read_text())["modules"][top]["ports"]
    after = json.loads((work / "ports_after.json").read_text())["modules"][top]["ports"]
    module = json.loads((work / "ports_before.json").read_text())["modules"][top]
    state_bits = set()
    for cell in module["cells"].values():
        if "dff" in cell["type"] or cell["type"] == "$ff":
            state_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
    ports = {k: (v["direction"], len(v["bits"])) for k, v in before.items()}
    registers = {k: len(v["bits"]) for k, v in after.items() if k not in before}
    # Output ports that registers drive directly belong to the start state too.
    held = {k: [i for i, b in enumerate(v["bits"]) if b in state_bits]
            for k, v in before.items() if v["direction"] == "output"}
    return ports, registers, {k: v for k, v in held.items() if v}


def write_miter(work, proof, ports, registers, held):
    free = set(proof.get("free", []))
    unknown = free - set(registers) - {k for k, v in ports.items() if v[0] == "output"}
    if unknown:
        raise ValueError(f"free registers not in the unit: {sorted(unknown)}")
    # Inputs listed as separate reach each copy on their own, and the
    # invariants say when they are equal.
    separate = set(proof.get("separate", []))
    lines = ["module miter ("]
    inputs = [k for k, v in ports.items() if v[0] == "input" and k not in separate]
    declared = [f"  input wire [{ports[k][1] - 1}:0] {input_name(k)}" for k in inputs]
    declared += [f"  input wire [{ports[k][1] - 1}:0] {side}_{input_name(k)}"
                 for k in sorted(separate) for side in ("gold", "gate")]
    lines.append(",\n".join(declared))
    lines.append(");")
    lines.append("")
    for side in ("gold", "gate"):
        for k, (direction, width) in ports.items():
            if direction == "output":
                lines.append(f"  wire [{width - 1}:0] {wire_name(side, k)};")
        for k, width in registers.items():
            lines.append(f"  wire [{width - 1}:0] {wire_name(side, k)};")
        connections = [f".{pin_name(k)}({input_name(k)})" for k in inputs]
        connections += [f".{pin_name(k)}({side}_{input_name(k)})" for k in sorted(separate)]
        connections += [f".{pin_name(k)}({wire_name(side, k)})" for k, v in ports.items() if v[0] == "output"]
        connections += [f".{port_name(k)}({wire_name(side, k)})" for k in registers]
        lines.append(f"  {side} u_{side} (")
        lines.append(",\n".join("    " + c for c in connections))
        lines.append("  );")
        lines.append("")

    # START STATE
    # Both copies start from the same state, whatever it is, and see the
    # same inputs from then on, the reset among them.
    # A proof that needs the reset holds the reset input for its first
    # cycles, and its own invariants start once the reset has been seen.
    cycles = proof.get("reset_cycles", 0)
    lines.append("  reg [7:0] step = 8'd0;")
    lines.append("  wire checking = step != 8'd0;")
    lines.append(f"  wire settled = step > 8'd{cycles};")
    lines.append("")
    lines.append("  always @($global_clock) begin")
    lines.append(f"    if (step <= 8'd{cycles}) begin")
    lines.append("      step <= step + 8'd1;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    if cycles:
        lines.append("  always @* begin")
        lines.append(f"    if (step < 8'd{cycles}) begin")
        lines.append(f"      assume ({proof['reset']} == 1'b1);")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    lines.append("  always @* begin")
    lines.append("    if (!checking) begin")
    for k in registers:
        lines.append(f"      assume ({wire_name('gold', k)} == {wire_name('gate', k)});")
    for k, bits in held.items():
        for i in bits:
            lines.append(f"      assume ({wire_name('gold', k)}[{i}] == {wire_name('gate', k)}[{i}]);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # OUTPUTS
    lines.append("  always @* begin")
    for k, (direction, width) in ports.items():
        if direction == "output" and k not in free:
            lines.append(f"    assert ({wire_name('gold', k)} == {wire_name('gate', k)});")
    lines.append("  end")
    lines.append("")

    # REGISTERS
    # Equal registers are invariants of the proof. Those listed as free
    # differ in reachable states and get their own invariants below.
    lines.append("  always @* begin")
    lines.append("    if (checking) begin")
    for k in registers:
        if k not in free:
            lines.append(f"      assert ({wire_name('gold', k)} == {wire_name('gate', k)});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    if "invariants" in proof:
        lines.append((HERE / proof["invariants"]).read_text())
    lines.append("endmodule")
    (work / "miter.sv").write_text("\n".join(lines) + "\n")


def engines_of(proof):
    if "engines" in proof:
        return proof["engines"]
    return [proof.get("engine", "smtbmc yices")]


def write_sby(work, proof, engine, gold_files, gate_files):
    top = proof["top"]
    parameters = proof.get("parameters", {})
    cut = proof.get("cut", [])
    script = flat_unit(gold_files, top, parameters, "gold", cut) + ["design -stash gold"]
    script += flat_unit(gate_files, top, parameters, "gate", cut) + ["design -stash gate"]
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "read_verilog -formal miter.sv",
        "hierarchy -top miter",
        "proc",
        "flatten",
        "opt_clean",
    ]
    (work / "prep.ys").write_text("\n".join(script) + "\n")
    options = ["mode prove", f"depth {proof.get('depth', 2)}"]
    if proof.get("multiclock"):
        options.append("multiclock on")
    # The PDR engines prove on the bit level. Their traces are replayed by
    # z3, because the installed Yices can pass a false property on a wide sum.
    if engine.startswith("abc"):
        options.append("aigsmt z3")
    (work / "proof.sby").write_text("\n".join([
        "[options]",
        *options,
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        "script prep.ys",
        "",
        "[files]",
        "prep.ys",
        "miter.sv",
        "",
    ]))


def prove(name, proof, engine, out, timeout):
    work = out / name / engine.replace(" ", "_")
    shutil.rmtree(work, ignore_errors=True)
    gate_root = work / "mutant"
    copy_sources(gate_root)
    # A proof without a patch compares the RTL with itself, and its
    # invariants state a property that another proof assumes.
    if "patch" in proof:
        result = subprocess.run(["patch", "--quiet", "--fuzz=0", "--no-backup-if-mismatch", "-p1",
                                 "-d", str(gate_root), "-i", str(ROOT / proof["patch"])],
                                capture_output=True, text=True)
        if result.returncode != 0:
            return "ERROR", f"the patch does not apply: {result.stdout}{result.stderr}".strip()
    gold_files = source_files(SOURCE)
    gate_files = source_files(gate_root)
    ports, registers, held = ports_of(work, gold_files, proof["top"], proof.get("parameters", {}),
                                      proof.get("cut", []))
    write_miter(work, proof, ports, registers, held)
    write_sby(work, proof, engine, gold_files, gate_files)
    with open(work / "sby.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "TIMEOUT", f"no answer within {timeout} s"
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if process.returncode != 0 and status == "PASS":
        status = "ERROR"
    summary = []
    miter = (work / "miter.sv").read_text().splitlines()
    for line in (work / "sby.log").read_text().splitlines():
        if "summary: " not in line:
            continue
        text = line.split("summary: ", 1)[1].strip()
        if text.startswith("engine_0") and "returned" in text:
            summary.append(text)
        found = re.search(r"failed assertion .* at miter.sv:(\d+)\S* (step \d+)?", text)
        if found and len(summary) < 4:
            summary.append(f"{found.group(2) or 'induction'}: {miter[int(found.group(1)) - 1].strip()}")
    return status, "\n  ".join(summary)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--engine", help="run every named proof on this engine alone")
    parser.add_argument("--proofs", type=Path, default=HERE / "proofs.toml")
    parser.add_argument("--commit", help="take the RTL from this commit")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    proofs = tomllib.loads(args.proofs.read_text())
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.commit:
        global SOURCE
        SOURCE = release_tree(args.commit, args.out)
    failed = 0
    missing = [name for name in args.names if name not in proofs]
    for name in missing:
        print(f"{name}: ERROR, no such proof in {args.proofs.name}")
        failed = 1

    def run(job):
        name, engine = job
        start = time.time()
        try:
            status, detail = prove(name, proofs[name], engine, args.out, args.timeout)
        except Exception as error:
            status, detail = "ERROR", str(error)
        return name, engine, status, detail, time.time() - start

    # A proof runs on every engine of its table, each in its own folder.
    jobs = [(name, engine) for name in args.names if name in proofs
            for engine in ([args.engine] if args.engine else engines_of(proofs[name]))]

    # Each proof runs two solver processes, base case and induction.
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in concurrent.futures.as_completed([pool.submit(run, job) for job in jobs]):
            name, engine, status, detail, seconds = future.result()
            print(f"{name}: {status} in {seconds:.0f} s ({proofs[name]['top']}, {engine})", flush=True)
            if detail:
                print(f"  {detail}")
            if status != "PASS":
                failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
