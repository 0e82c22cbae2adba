import numpy as np

# RATES
ODU2_RATE = 239 / 237 * 9.95328e9        # b/s, 10.0372739 Gb/s
ODU0_RATE = 1.24416e9                    # b/s
CLK_D4_RATE = 352.5e6                    # Hz
ODU2_MULTIFRAME_BYTES = 8 * 4 * 3824
NCO_BITS = 32
HALF_WORD_BYTES = 4
COUNT_FRACTION_BITS = 8

# LOOP CONSTANTS
Y0 = 15168 * 256
KF = 122
F0 = 473726976

# LOOP_CFG DEFAULTS
KP = 3
KI = 13
W2 = 32
W4 = -4

# LANE_CFG LIMITS
FILL_MAX = 33
TARGET_MAX = 63
SHIFT_MAX = 31

# FIELD WIDTHS
CM_BITS = 14
R2_BITS = 3
R4_BITS = 12
SETTING_WEIGHT_BITS = 8
P_BITS = 28
I_BITS = 36
F_MAX = (1 << NCO_BITS) - 1

PEAKING_LIMIT_DB = 0.1


# DERIVED CONSTANTS

def update_period():
    return ODU2_MULTIFRAME_BYTES * 8 / ODU2_RATE


def derive_constants():
    period = update_period()
    nominal_count = ODU0_RATE / 8 * period
    half_word_rate = ODU0_RATE / 8 / HALF_WORD_BYTES
    f0_ideal = (1 << NCO_BITS) * half_word_rate / CLK_D4_RATE

    # One unit of y is 1/256 byte per multiframe, and one NCO carry is one half-word.
    kf_exact = (1 << NCO_BITS) / ((1 << COUNT_FRACTION_BITS) * HALF_WORD_BYTES * period * CLK_D4_RATE)
    y0 = round(nominal_count) << COUNT_FRACTION_BITS
    kf = round(kf_exact)
    return {
        "update_period": period,
        "update_rate": 1 / period,
        "nominal_count": nominal_count,
        "y0": y0,
        "kf_exact": kf_exact,
        "kf": kf,
        "f0_ideal": f0_ideal,
        "f0": y0 * kf,
        "f0_offset_ppm": (y0 * kf / f0_ideal - 1) * 1e6,
    }


# LOOP ARITHMETIC

def sat(bits, value):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def initial_state():
    return 0, Y0 << 8


def fuse(cm, r2, r4, w2=W2, w4=W4):
    return (cm << 8) + w2 * (r2 - 4) + w4 * r4


def frequency_word(y):
    return min(max(F0 + (y - Y0) * KF, 0), F_MAX)


def update(state, cm, r2, r4, kp=KP, ki=KI, w2=W2, w4=W4):
    """One count update. Returns the new context (p, i) and the frequency word."""
    p, i = state
    check_inputs(cm, r2, r4, kp, ki, w2, w4)
    x = fuse(cm, r2, r4, w2, w4)
    y_previous = (i >> 8) + (p >> kp)
    p = sat(P_BITS, p + x - y_previous)
    i = sat(I_BITS, i + ((p << 8) >> ki))
    y = (i >> 8) + (p >> kp)
    return (p, i), frequency_word(y)


def check_inputs(cm, r2, r4, kp, ki, w2, w4):
    limits = [
        ("cm", cm, 0, (1 << CM_BITS) - 1),
        ("r2", r2, 0, (1 << R2_BITS) - 1),
        ("r4", r4, -(1 << (R4_BITS - 1)), (1 << (R4_BITS - 1)) - 1),
        ("kp", kp, 0, 7),
        ("ki", ki, 0, 15),
        ("w2", w2, -(1 << (SETTING_WEIGHT_BITS - 1)), (1 << (SETTING_WEIGHT_BITS - 1)) - 1),
        ("w4", w4, -(1 << (SETTING_WEIGHT_BITS - 1)), (1 << (SETTING_WEIGHT_BITS - 1)) - 1),
    ]
    for name, value, low, high in limits:
        if not low <= value <= high:
            raise ValueError(f"{name} = {value} outside {low} .. {high}")


# LANE NCO

def nco_increment(frequency, fill, target, shift):
    """Increment of a lane NCO for one clk_d4 cycle.

    The frequency word plus the fill term, taken without wrapping and then
    saturated, so the fill feedback keeps its sign at both ends of the range.
    """
    limits = [
        ("frequency", frequency, 0, F_MAX),
        ("fill", fill, 0, FILL_MAX),
        ("target", target, 0, TARGET_MAX),
        ("shift", shift, 0, SHIFT_MAX),
    ]
    for name, value, low, high in limits:
        if not low <= value <= high:
            raise ValueError(f"{name} = {value} outside {low} .. {high}")
    return min(max(frequency + ((fill - target) << shift), 0), F_MAX)


# CONTEXT WORD

def pack_context(state):
    p, i = state
    return ((i & ((1 << I_BITS) - 1)) << P_BITS) | (p & ((1 << P_BITS) - 1))


def unpack_context(word):
    p = word & ((1 << P_BITS) - 1)
    i = word >> P_BITS
    if p >> (P_BITS - 1):
        p -= 1 << P_BITS
    if i >> (I_BITS - 1):
        i -= 1 << I_BITS
    return p, i


# RESIDUE LATCH

def residue_at_capture(changes, capture_edge, reset_value=0):
    """Residue latched beside a count captured at a clk_d4 edge.

    changes holds (edge, value) pairs, the edge being the one at which the
    engine's residue register takes the value. A change at the capture edge
    itself is not seen by that count.
    """
    value = reset_value
    for edge, new_value in sorted(changes):
        if edge >= capture_edge:
            break
        value = new_value
    return value


# JITTER TRANSFER

def transfer(kp, ki, frequency):
    """Transfer from x to y at frequency (Hz), linear in the absence of rounding and saturation.

    With a = 2^-kp, b = 2^-ki and the one-update delay of y in the
    feedback, H(z) = (a + b - a z^-1) / (1 - (2 - a - b) z^-1 + (1 - a) z^-2).
    """
    a = 2.0 ** -kp
    b = 2.0 ** -ki
    z_inverse = np.exp(-2j * np.pi * np.asarray(frequency) * update_period())
    numerator = (a + b) - a * z_inverse
    denominator = 1 - (2 - a - b) * z_inverse + (1 - a) * z_inverse ** 2
    return numerator / denominator


def peaking(kp, ki):
    """Largest gain in dB and its frequency, over 0 .. half the update rate."""
    nyquist = 0.5 / update_period()
    grid = np.geomspace(nyquist * 1e-7, nyquist, 200001)
    gain = np.abs(transfer(kp, ki, grid))
    index = int(np.argmax(gain))
    low = grid[max(index - 1, 0)]
    high = grid[min(index + 1, grid.size - 1)]
    fine = np.linspace(low, high, 2001)
    fine_gain = np.abs(transfer(kp, ki, fine))
    best = int(np.argmax(fine_gain))
    return 20 * np.log10(fine_gain[best]), fine[best]


def bandwidth(kp, ki):
    """Lowest frequency at which the gain falls to -3 dB."""
    nyquist = 0.5 / update_period()
    grid = np.geomspace(nyquist * 1e-7, nyquist, 200001)
    gain_db = 20 * np.log10(np.abs(transfer(kp, ki, grid)))
    below = np.nonzero(gain_db < -3.0)[0]
    if below.size == 0:
        return None
    return grid[below[0]]


def linear_response(kp, ki, x):
    """Response of y to the sequence x, in real arithmetic and in the update's own order."""
    a = 2.0 ** -kp
    b = 2.0 ** -ki
    p = 0.0
    integral = 0.0
    response = np.empty(len(x))
    for n, x_value in enumerate(x):
        y_previous = integral + a * p
        p = p + x_value - y_previous
        integral = integral + b * p
        response[n] = integral + a * p
    return response
