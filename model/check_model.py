#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy as np

import loop_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "desync_pkg.sv"
TRACES = [REPOSITORY / "tests" / "cases" / "loop_trace.txt",
          REPOSITORY / "tests" / "cases" / "loop_trace_settings.txt"]

STEP_UPDATES = 30000
STEP_HOLD = 2000
STEPS = [                                # cm, r2, r4 held from the initial state
    (15169, 4, 0), (15167, 4, 0), (15170, 4, 0), (15166, 4, 0),
    (15168, 5, 0), (15168, 4, 7), (15168, 0, -40), (15170, 7, 40),
    (15232, 4, 0), (15100, 4, 0), (15232, 7, -2048), (15100, 0, 2047),
]

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {text}")


# CONSTANTS

def package_constants():
    text = PACKAGE.read_text()
    values = {}
    for name in ("Y0", "KF", "F0"):
        match = re.search(rf"localparam\s+int\s+unsigned\s+{name}\s*=\s*([0-9_ *]+);", text)
        if match is None:
            raise ValueError(f"{name} not found in {PACKAGE.name}")
        value = 1
        for factor in match.group(1).replace("_", "").split("*"):
            value *= int(factor)
        values[name] = value
    return values


def check_constants():
    derived = model.derive_constants()
    report(derived["y0"] == model.Y0,
           f"Y0: {derived['nominal_count']:.6f} ODU0 bytes per ODU2 multiframe, "
           f"so Y0 = {derived['y0']} (model {model.Y0})")
    report(derived["kf"] == model.KF,
           f"KF: exact {derived['kf_exact']:.5f} per 1/256 byte, rounded {derived['kf']} (model {model.KF})")
    report(derived["f0"] == model.F0,
           f"F0: Y0 * KF = {derived['f0']}, ideal {derived['f0_ideal']:.1f} "
           f"({derived['f0_offset_ppm']:+.2f} ppm, taken up by the lane fill term) (model {model.F0})")

    try:
        package = package_constants()
    except (OSError, ValueError) as error:
        report(False, f"constants of the RTL package not readable: {error}")
        return
    same = all(package[name] == getattr(model, name) for name in ("Y0", "KF", "F0"))
    report(same, f"RTL package constants Y0 {package['Y0']}, KF {package['KF']}, F0 {package['F0']}")


# JITTER TRANSFER

def check_transfer(kp, ki):
    updates = 1 << 17
    impulse = np.zeros(updates)
    impulse[0] = 1.0
    response = np.fft.rfft(model.linear_response(kp, ki, impulse))
    frequency = np.fft.rfftfreq(updates, model.update_period())
    error = float(np.max(np.abs(response - model.transfer(kp, ki, frequency))))
    report(error < 1e-6, f"transfer function agrees with the update equations (largest error {error:.1e})")

    gain_db, at = model.peaking(kp, ki)
    corner = model.bandwidth(kp, ki)
    corner_text = "none" if corner is None else f"{corner:.1f} Hz"
    report(gain_db < model.PEAKING_LIMIT_DB,
           f"peaking {gain_db:.4f} dB at {at:.2f} Hz, limit {model.PEAKING_LIMIT_DB} dB "
           f"(kp {kp}, ki {ki}, -3 dB at {corner_text}, update rate {1 / model.update_period():.1f} Hz)")


# INTEGER LOOP

def check_nominal(kp, ki, w2, w4):
    state = model.initial_state()
    words = set()
    for _ in range(1000):
        state, word = model.update(state, 15168, 4, 0, kp, ki, w2, w4)
        words.add(word)
    report(words == {model.F0} and state == model.initial_state(),
           f"nominal count (Cm 15168, r2 4, r4 0) gives f = F0 = {model.F0} on all 1000 updates")


def settle(kp, ki, w2, w4, cm, r2, r4):
    state = model.initial_state()
    last_change = 0
    word = None
    for n in range(STEP_UPDATES):
        new_state, word = model.update(state, cm, r2, r4, kp, ki, w2, w4)
        if new_state != state:
            last_change = n
        state = new_state
    y = (state[1] >> 8) + (state[0] >> kp)
    return y, word, last_change


def check_steps(kp, ki, w2, w4):
    worst = 0
    moves = []
    settled = True
    for cm, r2, r4 in STEPS:
        x = model.fuse(cm, r2, r4, w2, w4)
        moves.append(x - model.Y0)
        y, word, last_change = settle(kp, ki, w2, w4, cm, r2, r4)
        worst = max(worst, last_change)
        if last_change >= STEP_UPDATES - STEP_HOLD:
            print(f"      step of {x - model.Y0} in x: state still changes at update {last_change}")
            settled = False
        elif y != x or word != model.frequency_word(x):
            print(f"      step of {x - model.Y0} in x: settled at y {y}, f {word}")
            settled = False
    report(settled,
           f"{len(STEPS)} count steps ({min(moves)} .. {max(moves)} in x) settle to y = x "
           f"with no limit cycle, last state change at update {worst} of {STEP_UPDATES}")


def check_context_word():
    corners = [(0, 0), (-(1 << 27), -(1 << 35)), ((1 << 27) - 1, (1 << 35) - 1), (-1, model.Y0 << 8)]
    same = all(model.unpack_context(model.pack_context(state)) == state for state in corners)
    report(same, "context word {i, p} packs and unpacks at the field limits")


def check_residue_rule():
    changes = [(10, 5), (20, 6)]
    seen = [model.residue_at_capture(changes, edge) for edge in (10, 11, 20, 21)]
    report(seen == [0, 5, 5, 6], "a residue changing at the capture edge applies to later counts only")


# LANE NCO

# frequency, fill, target, shift and the increment, worked by hand
NCO_CASES = [
    (model.F0, 16, 16, 16, model.F0),
    (model.F0, 17, 16, 16, model.F0 + 65536),
    (model.F0, 0, 16, 16, model.F0 - 16 * 65536),
    (5, 15, 16, 2, 1),
    (3, 15, 16, 2, 0),
    (0, 0, 63, 31, 0),
    (model.F_MAX - 65535, 17, 16, 16, model.F_MAX),
    (model.F_MAX - 10, 16, 15, 0, model.F_MAX - 9),
    (model.F_MAX, 33, 0, 31, model.F_MAX),
]


def wrapping_increment(frequency, fill, target, shift):
    return (frequency + ((fill - target) << shift)) % (1 << model.NCO_BITS)


def check_nco_increment():
    wrong = [case for case in NCO_CASES if model.nco_increment(*case[:4]) != case[4]]
    report(not wrong, f"NCO increment of {len(NCO_CASES) - len(wrong)} of {len(NCO_CASES)} worked cases, "
                      f"saturated at 0 and 2^32-1")

    # More fill never gives a smaller increment, whatever the frequency word.
    words = [0, 1, 1 << 16, model.F0, model.F_MAX - (1 << 16), model.F_MAX]
    reversals = 0
    for frequency in words:
        for target in (0, 16, model.TARGET_MAX):
            for shift in range(model.SHIFT_MAX + 1):
                steps = [model.nco_increment(frequency, fill, target, shift) for fill in range(model.FILL_MAX + 1)]
                reversals += sum(1 for low, high in zip(steps, steps[1:]) if high < low)
    report(reversals == 0, f"NCO increment never falls as the fill rises ({reversals} reversals over "
                           f"{len(words)} frequency words, 3 targets and every shift)")


# TRACE FILES

def check_traces():
    for path in TRACES:
        if not path.exists():
            report(False, f"{path.relative_to(REPOSITORY)} missing")
            continue
        states = {}
        lines = 0
        bad = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [int(field) for field in line.split()]
            chan, n, cm, r2, r4, kp, ki, w2, w4, p, i, f = fields
            expected_n, state = states.get(chan, (0, model.initial_state()))
            state, word = model.update(state, cm, r2, r4, kp, ki, w2, w4)
            if n != expected_n or state != (p, i) or word != f:
                bad = number
                break
            states[chan] = (n + 1, state)
            lines += 1
        name = path.relative_to(REPOSITORY)
        if bad is None:
            report(True, f"{name}: {lines} updates of {len(states)} channels agree with the model")
        else:
            report(False, f"{name}: line {bad} differs from the model")


def main():
    parser = argparse.ArgumentParser(description="Check the loop model against its targets.")
    parser.add_argument("--kp", type=int, default=model.KP)
    parser.add_argument("--ki", type=int, default=model.KI)
    parser.add_argument("--w2", type=int, default=model.W2)
    parser.add_argument("--w4", type=int, default=model.W4)
    parser.add_argument("--no-traces", action="store_true", help="skip the trace files")
    parser.add_argument("--wrap-nco", action="store_true",
                        help="replace the NCO increment by a 32-bit wrapping sum, which the check must reject")
    arguments = parser.parse_args()

    if not (0 <= arguments.kp <= 7 and 0 <= arguments.ki <= 15):
        parser.error("kp must be 0 .. 7 and ki 0 .. 15")
    if arguments.wrap_nco:
        model.nco_increment = wrapping_increment

    check_constants()
    check_transfer(arguments.kp, arguments.ki)
    check_nominal(arguments.kp, arguments.ki, arguments.w2, arguments.w4)
    check_steps(arguments.kp, arguments.ki, arguments.w2, arguments.w4)
    check_context_word()
    check_residue_rule()
    check_nco_increment()
    if not arguments.no_traces:
        check_traces()

    print(f"{'PASS' if failures == 0 else 'FAIL'}  loop model, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
