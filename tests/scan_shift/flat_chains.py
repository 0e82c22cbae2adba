#!/usr/bin/env python3

import argparse
import re
import sys

BLOCK_ENTRY = re.compile(r"^(\S+)/scan_in\[(\d+)\]$")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) not in (5, 6):
                    raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
                # A chain made only of block chains has no clock of its own.
                clock = words[4] if len(words) == 6 else ""
                current = {"in": words[2], "out": words[3], "clock": clock, "length": int(words[-1]), "stages": []}
                chains[int(words[1])] = current
            elif current is not None and len(words) == 2:
                current["stages"].append((int(words[0]), words[1]))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Chain list of a top with each hardened block's chain written out")
    parser.add_argument("top_chains")
    parser.add_argument("--block-chains", required=True, help="chain list of the hardened block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = read_chains(args.top_chains)
    block = read_chains(args.block_chains)
    used = set()
    lines = ["# chain scan_in scan_out clock length, each hardened block's chain written out in place"]
    for index in sorted(top):
        chain = top[index]
        stages = []
        clocks = [chain["clock"]] if chain["clock"] else []
        carried = 0
        for inverters, name in chain["stages"]:
            inverters += carried
            carried = 0
            entry = BLOCK_ENTRY.match(name)
            if not entry:
                stages.append((inverters, name))
                continue
            path, block_index = entry.group(1), int(entry.group(2))
            if block_index not in block:
                print(f"chain {index}: {name} names no chain of the block")
                return 1
            if (path, block_index) in used:
                print(f"chain {index}: {name} is stitched twice")
                return 1
            used.add((path, block_index))
            inner = block[block_index]
            if inner["clock"] and inner["clock"] not in clocks:
                clocks.append(inner["clock"])
            for position, (inner_inverters, inner_name) in enumerate(inner["stages"]):
                if position == 0:
                    inner_inverters += inverters
                if inner_name == inner["out"]:
                    # Inverters ahead of the block's scan output count with the next stage.
                    carried = inner_inverters
                else:
                    stages.append((inner_inverters, f"{path}.{inner_name}"))
        names = [name for _, name in stages if name != chain["out"]]
        if stages[-1][1] != chain["out"]:
            print(f"chain {index} does not end at {chain['out']}")
            return 1
        lines.append(f"chain {index} {chain['in']} {chain['out']} {'+'.join(clocks) or 'none'} {len(names)}")
        lines.extend(f"  {inverters} {name}" for inverters, name in stages)

    copies = {path for path, _ in used}
    missing = [(path, index) for path in copies for index in block if (path, index) not in used]
    if missing:
        print(f"{len(missing)} block chains are stitched into no top chain, {missing[0][0]} chain {missing[0][1]} first")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(top)} chains through {len(used)} block chains in {len(copies)} copies, "
          f"longest {max(len(chain['stages']) for chain in top.values())} top stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
