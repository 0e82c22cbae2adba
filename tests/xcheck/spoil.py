#!/usr/bin/env python3

import sys
from pathlib import Path

# Each copy loses what keeps one output known: a frequency valid without
# reset, a loop setting without its reset value (read back on prdata), and a
# lane word with an unknown bit while it is valid.
SPOILS = [
    ("freq_mux", "freq_valid <= send && !rst_q;", "freq_valid <= freq_valid ^ (send && !rst_q);"),
    ("apb_regs", "loop_kp <= KP_RESET;", "loop_kp <= loop_kp;"),
    ("lane", "? staging[send_chan] :", "? {staging[send_chan][31:1], 1'bx} :"),
]


def main():
    root = Path(sys.argv[1])
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for unit, old, new in SPOILS:
        text = (root / "rtl" / f"{unit}.sv").read_text()
        if old not in text:
            print(f"rtl/{unit}.sv no longer holds '{old}'", file=sys.stderr)
            return 1
        (out / f"{unit}.sv").write_text(text.replace(old, new, 1))
        print(unit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
