#!/usr/bin/env python3

import argparse
import re
import sys


def chain_stages(path, index):
    stages = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "chain":
                current = int(words[1])
            elif current == index and not words[1].startswith("scan_out"):
                stages.append(words[1])
    return stages


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one scan input tied low")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = chain_stages(args.chains, args.chain)
    if not stages:
        print(f"chain {args.chain} is not in {args.chains}")
        return 1
    victim = stages[len(stages) // 2]
    text = open(args.netlist).read()
    pattern = re.compile(r"(\\" + re.escape(victim) + r" \s*\([^;]*?\.SI\()([^)]*)(\))", re.DOTALL)
    spoiled, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        print(f"no SI pin of {victim} in {args.netlist}")
        return 1
    open(args.out, "w").write(spoiled)
    print(f"SI of {victim} (stage {len(stages) // 2} of chain {args.chain}) tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
