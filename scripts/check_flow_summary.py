#!/usr/bin/env python3

import argparse
import fnmatch
import os
import sys

# Items that every summary must hold, and the bound of each check
REQUIRED = [("routing", "wiring"), ("routing", "unrouted"), ("slack", "setup/func/SS"),
            ("slack", "hold/func/SS"), ("slack", "hold/func/FF")]
PASSES = {
    "routing": lambda value: value == 0,
    "slack": lambda value: value >= 0,
}


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            parts = words[0].split(":", 2)
            if len(parts) < 2:
                continue
            name, check, item = (parts + ["*"])[:3]
            rows.append((name, check, item, words[1].strip() if len(words) > 1 else ""))
    return rows


def pending_reason(rows, design, check, item):
    for name, row_check, row_item, reason in rows:
        if fnmatch.fnmatchcase(design, name) and row_check == check and fnmatch.fnmatchcase(item, row_item):
            return reason or "listed"
    return None


def judge(path, design, rows):
    failures = 0
    if not os.path.exists(path):
        print(f"FAIL {path} is missing")
        return 1
    found = set()
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    print(path)
    for fields in lines:
        if len(fields) != 3 or fields[0] not in PASSES:
            print(f"  FAIL unreadable line: {' '.join(fields)}")
            failures += 1
            continue
        check, item, text = fields
        found.add((check, item))
        try:
            passed = PASSES[check](float(text))
        except ValueError:
            passed = False
        if passed:
            print(f"  pass     {check}:{item} {text}")
            continue
        reason = pending_reason(rows, design, check, item)
        if reason is not None:
            print(f"  pending  {check}:{item} {text} ({reason})")
        else:
            print(f"  FAIL     {check}:{item} {text}")
            failures += 1
    for check, item in REQUIRED:
        if (check, item) not in found:
            print(f"  FAIL     {check}:{item} is not in the summary")
            failures += 1
    if not any(check == "routing" and item.startswith("rules") for check, item in found):
        print("  FAIL     routing:rules is not in the summary")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Router markers, wiring and slack of layout stages "
                                                 "against the pending list")
    parser.add_argument("--design", default="desync")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("summaries", nargs="+")
    args = parser.parse_args()
    rows = read_pending(args.pending)
    failures = sum(judge(path, args.design, rows) for path in args.summaries)
    print("flow check", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
