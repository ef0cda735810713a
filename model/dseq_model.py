#!/usr/bin/env python3
import dataclasses
import math
import sys

CM = 0
DD = 1

FEEDFORWARD_TAPS = 16
FEEDBACK_TAPS = 8
CENTER_TAP = 7
TAP_ONE = 16384
R2 = (14848, 15181)
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
ZERO = (0, 0)


# number formats

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat12(value):
    return saturate(value, 12)


def rhaz(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def rhu(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rtz(value, shift):
    magnitude = abs(value) >> shift
    return -magnitude if value < 0 else magnitude


# sine and cosine table

def _table_entry(index):
    angle = 2 * math.pi * index / 1024
    cosine = math.floor(2047 * math.cos(angle) + 0.5)
    sine = math.floor(2047 * math.sin(angle) + 0.5)
    return cosine, sine


SINCOS_TABLE = tuple(_table_entry(index) for index in range(1024))


def sincos(index):
    return SINCOS_TABLE[index]


# configuration

@dataclasses.dataclass
class Config:
    mode: int = CM
    qam: int = 0
    mu_ff: int = 10
    mu_fb: int = 12
    kp: int = 4
    ki: int = 12

    def __post_init__(self):
        for name, high in (("mode", 1), ("qam", 1), ("mu_ff", 15), ("mu_fb", 15), ("kp", 31), ("ki", 31)):
            value = getattr(self, name)
            if not 0 <= value <= high:
                raise ValueError(f"{name} = {value} is outside 0 to {high}")
        self.mu_ff = max(self.mu_ff, 6)
        self.mu_fb = max(self.mu_fb, 6)


def cfg_word(cfg):
    return cfg.mode | cfg.qam << 1 | cfg.mu_ff << 4 | cfg.mu_fb << 8 | cfg.kp << 16 | cfg.ki << 24


def cfg_from_word(word):
    return Config(
        mode=word & 1,
        qam=word >> 1 & 1,
        mu_ff=word >> 4 & 15,
        mu_fb=word >> 8 & 15,
        kp=word >> 16 & 31,
        ki=word >> 24 & 31,
    )


# sample pairs

def pack_pair(a_re, a_im, b_re, b_im):
    word = 0
    for position, value in enumerate((a_re, a_im, b_re, b_im)):
        if not -2048 <= value <= 2047:
            raise ValueError(f"sample value {value} does not fit 12 bits")
        word |= (value & 0xFFF) << (12 * position)
    return word


def unpack_pair(word):
    return tuple(wrap(word >> (12 * position), 12) for position in range(4))


# complex helpers, each value an (re, im) tuple of ints

def tap_product(tap, operand):
    real = tap[0] * operand[0] - tap[1] * operand[1]
    imag = tap[0] * operand[1] + tap[1] * operand[0]
    return real, imag


def tap_update(tap, error, operand, shift):
    real = error[0] * operand[0] + error[1] * operand[1]
    imag = error[1] * operand[0] - error[0] * operand[1]
    return sat16(tap[0] + rhaz(real, shift)), sat16(tap[1] + rhaz(imag, shift))


def slice_axis(value, qam):
    if qam == 0:
        level = max(-4, min(3, value >> 9))
        return 512 * level + 256, level + 4
    level = max(-8, min(7, value >> 8))
    return 256 * level + 128, level + 8


class Channel:
    def __init__(self):
        self.restart()

    def restart(self):
        self.w = [ZERO] * FEEDFORWARD_TAPS
        self.w[CENTER_TAP] = (TAP_ONE, 0)
        self.b = [ZERO] * FEEDBACK_TAPS
        self.window = [ZERO] * FEEDFORWARD_TAPS
        self.history = [ZERO] * (FEEDBACK_TAPS + 1)
        self.error = ZERO
        self.previous = Config(mode=CM)
        self.theta = 0
        self.f = 0
        self.count = 0
        self.last = {}

    def symbol(self, pair, cfg):
        if isinstance(pair, (tuple, list)):
            pair = pack_pair(*pair)
        a_re, a_im, b_re, b_im = unpack_pair(pair)

        # windows of this symbol and the previous one
        window_previous = self.window
        window = [(b_re, b_im), (a_re, a_im)] + window_previous[:14]
        feedback = self.history[:FEEDBACK_TAPS]
        feedback_previous = self.history[1:]

        # tap update
        shift_ff = 9 + self.previous.mu_ff
        self.w = [tap_update(tap, self.error, x, shift_ff) for tap, x in zip(self.w, window_previous)]
        if cfg.mode == CM:
            self.b = [ZERO] * FEEDBACK_TAPS
        elif self.previous.mode == DD:
            shift_fb = 9 + self.previous.mu_fb
            self.b = [tap_update(tap, self.error, dh, shift_fb) for tap, dh in zip(self.b, feedback_previous)]

        # filter
        total_re = 0
        total_im = 0
        for tap, operand in zip(self.w + self.b, window + feedback):
            real, imag = tap_product(tap, operand)
            total_re += real
            total_im += imag
        sum_re = wrap(total_re, 32)
        sum_im = wrap(total_im, 32)
        y_re = sat16(rtz(sum_re, 13))
        y_im = sat16(rtz(sum_im, 13))

        # derotation
        table_index = self.theta >> 14
        cosine, sine = sincos(table_index)
        z_re = sat16(rhu(y_re * cosine + y_im * sine, 11))
        z_im = sat16(rhu(y_im * cosine - y_re * sine, 11))

        # slicer
        d_re, index_re = slice_axis(z_re, cfg.qam)
        d_im, index_im = slice_axis(z_im, cfg.qam)
        decision = index_re << 4 | index_im

        # decision-directed error and decision in the equalizer frame
        u_re = sat16(d_re - z_re)
        u_im = sat16(d_im - z_im)
        e_dd = (sat16(rhu(u_re * cosine - u_im * sine, 11)), sat16(rhu(u_re * sine + u_im * cosine, 11)))
        d_eq = (sat12(rhu(d_re * cosine - d_im * sine, 12)), sat12(rhu(d_re * sine + d_im * cosine, 12)))

        # constant-modulus error
        modulus = (y_re * y_re + y_im * y_im) >> 8
        gap = R2[cfg.qam] - modulus
        e_cm = (sat16(rhu(y_re * gap, 16)), sat16(rhu(y_im * gap, 16)))

        # carrier loop
        # pd is shifted at its full width (up to 29 bits), and only the sums wrap to 24 bits
        pd = z_im * d_re - z_re * d_im
        self.f = (self.f + (pd >> cfg.ki)) & PHASE_MASK
        self.theta = (self.theta + self.f + (pd >> cfg.kp)) & PHASE_MASK

        # state for the next symbol
        self.error = e_dd if cfg.mode == DD else e_cm
        self.previous = dataclasses.replace(cfg)
        self.window = window
        # d_eq enters the history in CM mode too, and the second DD symbol after CM updates with it
        self.history = [d_eq] + self.history[:FEEDBACK_TAPS]
        self.last = {
            "n": self.count,
            "sum": (sum_re, sum_im),
            "y": (y_re, y_im),
            "table_index": table_index,
            "cos_sin": (cosine, sine),
            "z": (z_re, z_im),
            "d": (d_re, d_im),
            "u": (u_re, u_im),
            "e_dd": e_dd,
            "e_cm": e_cm,
            "d_eq": d_eq,
            "pd": pd,
        }
        self.count += 1
        return z_re, z_im, decision

    def state(self):
        return {
            "w": list(self.w),
            "b": list(self.b),
            "theta": self.theta,
            "f": self.f,
            "error": self.error,
            "error_mode": self.previous.mode,
            "error_mu_ff": self.previous.mu_ff,
            "error_mu_fb": self.previous.mu_fb,
            "window": list(self.window),
            "history": list(self.history),
            "symbols": self.count,
            "last": dict(self.last),
        }


def selftest():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got}, expected {expected}")

    # rounding and saturation
    check("rhaz(3, 1)", rhaz(3, 1), 2)
    check("rhaz(-3, 1)", rhaz(-3, 1), -2)
    check("rhaz(-5, 2)", rhaz(-5, 2), -1)
    check("rtz(-8193, 13)", rtz(-8193, 13), -1)
    check("rtz(-2**31, 13)", rtz(-2**31, 13), -2**18)
    check("rhu(-3, 1)", rhu(-3, 1), -1)
    check("sat16(40000)", sat16(40000), 32767)
    check("sat12(-3000)", sat12(-3000), -2048)
    check("wrap(2**31, 32)", wrap(2**31, 32), -2**31)

    # table
    check("sincos(0)", sincos(0), (2047, 0))
    check("sincos(256)", sincos(256), (0, 2047))
    check("sincos(512)", sincos(512), (-2047, 0))
    check("sincos(768)", sincos(768), (0, -2047))

    # register and pair packing
    check("reset CHAN_CFG", cfg_word(Config()), 0x0C040CA0)
    check("step clamp", cfg_from_word(0x1F1F0033), Config(mode=1, qam=1, mu_ff=6, mu_fb=6, kp=31, ki=31))
    check("pair round trip", unpack_pair(pack_pair(-2048, 2047, -1, 5)), (-2048, 2047, -1, 5))

    # restart and the three-symbol delay of tap 7
    channel = Channel()
    pairs = [(100 * (n + 1), -50 * (n + 1), 7, -7) for n in range(4)]
    for n, pair in enumerate(pairs):
        channel.symbol(pair, Config())
        expected = ZERO if n < 3 else (2 * pairs[n - 3][0], 2 * pairs[n - 3][1])
        check(f"y of symbol {n}", channel.last["y"], expected)
    channel.restart()
    check("taps after restart", channel.state()["w"][CENTER_TAP], (TAP_ONE, 0))

    for failure in failures:
        print("FAIL", failure)
    print("selftest", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: dseq_model.py --selftest", file=sys.stderr)
    sys.exit(2)
