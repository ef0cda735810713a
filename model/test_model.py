import sys
import time

import channel
from dseq_model import (
    CM, DD, CENTER_TAP, TAP_ONE, Channel, Config, cfg_from_word, cfg_word, pack_pair, rhaz, rhu, rtz,
    sat12, sat16, sincos, slice_axis, tap_update, unpack_pair, wrap,
)

# Error power limits in units of 2^-24. They put half the decision distance (256 and 128) at 4.5
# standard deviations per axis, where the symbol error rate is about 1e-5.
ERROR_POWER_LIMIT = {0: 6400, 1: 1600}
MEASURED_SYMBOLS = 500


def test_rounding():
    assert rhaz(5, 1) == 3
    assert rhaz(-5, 1) == -3
    assert rhaz(2, 2) == 1
    assert rhaz(-2, 2) == -1
    assert rhaz(1, 2) == 0
    assert rhaz(-6, 2) == -2
    assert rtz(5, 1) == 2
    assert rtz(-5, 1) == -2
    assert rtz(-8191, 13) == 0
    assert rtz(-8192, 13) == -1
    assert rtz(-2**31, 13) == -2**18
    assert rhu(5, 1) == 3
    assert rhu(-5, 1) == -2
    assert rhu(-6, 2) == -1


def test_saturation():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768
    assert sat12(2048) == 2047
    assert sat12(-2049) == -2048
    assert wrap(2**31, 32) == -2**31
    assert wrap(-2**31 - 1, 32) == 2**31 - 1


def test_sum_wraps_at_32_bits():
    # every tap (32767, -32768) on operand (2047, 2047) adds 134150145 to the real sum,
    # so 24 of them pass 2^31 and the wrapped sum is negative
    channel_state = Channel()
    channel_state.w = [(32767, -32768)] * 16
    channel_state.b = [(32767, -32768)] * 8
    channel_state.window = [(2047, 2047)] * 16
    channel_state.history = [(2047, 2047)] * 9
    channel_state.previous = Config(mode=DD)
    channel_state.symbol(pack_pair(2047, 2047, 2047, 2047), Config(mode=DD))
    last = channel_state.state()["last"]
    assert 24 * 134150145 == 3219603480
    assert last["sum"] == (3219603480 - 2**32, -49128)
    assert last["y"] == (-32768, -5)


def test_sine_table():
    assert sincos(0) == (2047, 0)
    assert sincos(256) == (0, 2047)
    assert sincos(512) == (-2047, 0)
    assert sincos(768) == (0, -2047)
    assert sincos(128) == (1447, 1447)


def test_slicer():
    assert slice_axis(0, 0) == (256, 4)
    assert slice_axis(-1, 0) == (-256, 3)
    assert slice_axis(511, 0) == (256, 4)
    assert slice_axis(512, 0) == (768, 5)
    assert slice_axis(-2000, 0) == (-1792, 0)
    assert slice_axis(32767, 0) == (1792, 7)
    assert slice_axis(-129, 1) == (-128, 7)
    assert slice_axis(255, 1) == (128, 8)
    assert slice_axis(5000, 1) == (1920, 15)
    assert slice_axis(-32768, 1) == (-1920, 0)
    assert channel.decision_byte((-1792, 1280), 0) == 0x06
    assert channel.decision_byte((1920, -128), 1) == 0xF7


def test_configuration_word():
    assert cfg_word(Config()) == 0x0C040CA0
    assert cfg_from_word(0x0C040CA0) == Config()
    assert cfg_from_word(0x1F1F0033) == Config(mode=DD, qam=1, mu_ff=6, mu_fb=6, kp=31, ki=31)
    assert Config(mu_ff=2, mu_fb=0) == Config(mu_ff=6, mu_fb=6)
    assert cfg_from_word(0xE0E0F0F0) == Config(mu_ff=15, mu_fb=6, kp=0, ki=0)


def test_pair_packing():
    word = pack_pair(-2048, 2047, -1, 1)
    assert word == 0x001FFF7FF800
    assert unpack_pair(word) == (-2048, 2047, -1, 1)


def test_constant_modulus_error():
    # y = (3000, -1000): m = 10000000 >> 8 = 39062
    for qam, expected in ((0, (-1108, 369)), (1, (-1093, 364))):
        channel_state = Channel()
        for n in range(4):
            a = (1500, -500) if n == 0 else (0, 0)
            channel_state.symbol(pack_pair(*a, 0, 0), Config(qam=qam))
        last = channel_state.state()["last"]
        assert last["y"] == (3000, -1000)
        assert last["e_cm"] == expected
        assert channel_state.state()["error"] == expected


def test_restart():
    pairs = [(37 * n - 400, 900 - 53 * n, 11 * n, -13 * n) for n in range(8)]
    channel_state = Channel()
    for word in channel.transmit(300, 0, 5)[0]:
        channel_state.symbol(word, Config(mode=DD, mu_ff=7, mu_fb=7, kp=2, ki=10))
    state = channel_state.state()
    assert state["theta"] != 0 and any(tap != (0, 0) for tap in state["b"])

    channel_state.restart()
    state = channel_state.state()
    assert state["w"] == [(TAP_ONE, 0) if k == CENTER_TAP else (0, 0) for k in range(16)]
    assert state["b"] == [(0, 0)] * 8
    assert (state["theta"], state["f"], state["error"], state["error_mode"]) == (0, 0, (0, 0), CM)

    for n in range(4):
        channel_state.symbol(pack_pair(*pairs[n]), Config())
        expected = (0, 0) if n < 3 else (2 * pairs[0][0], 2 * pairs[0][1])
        assert channel_state.state()["last"]["y"] == expected
    assert channel_state.state()["w"][CENTER_TAP] == (TAP_ONE, 0)


def test_carrier_loop():
    channel_state = Channel()
    cfg = Config(mode=DD, kp=3, ki=9)
    for word in channel.transmit(40, 0, 7)[0]:
        theta = channel_state.theta
        f = channel_state.f
        channel_state.symbol(word, cfg)
        last = channel_state.state()["last"]
        assert last["table_index"] == theta >> 14
        z, d = last["z"], last["d"]
        pd = z[1] * d[0] - z[0] * d[1]
        f_next = (f + (pd >> 9)) % 2**24
        assert channel_state.f == f_next
        assert channel_state.theta == (theta + f_next + (pd >> 3)) % 2**24
    theta, f = channel_state.theta, channel_state.f
    channel_state.symbol(pack_pair(300, 300, 0, 0), Config(mode=CM, kp=3, ki=9))
    last = channel_state.state()["last"]
    pd = last["z"][1] * last["d"][0] - last["z"][0] * last["d"][1]
    assert channel_state.f == (f + (pd >> 9)) % 2**24
    assert channel_state.theta == (theta + channel_state.f + (pd >> 3)) % 2**24


def run_acquisition(qam, seed):
    schedule = channel.acquisition(qam)
    count = sum(length for length, _ in schedule)
    words, symbols = channel.transmit(count, qam, seed)
    channel_state = Channel()
    decisions = []
    error_power = []
    modes = []
    for length, cfg in schedule:
        for _ in range(length):
            decisions.append(channel_state.symbol(words[len(decisions)], cfg)[2])
            u = channel_state.state()["last"]["u"]
            error_power.append(u[0] ** 2 + u[1] ** 2)
            modes.append(cfg.mode)

    # align the decisions with the symbols over delay and quarter turns
    start = count - MEASURED_SYMBOLS
    best = None
    for delay in range(2, 5):
        for quarter_turns in range(4):
            errors = sum(
                1 for n in range(start, count)
                if decisions[n] != channel.decision_byte(channel.rotate(symbols[n - delay], quarter_turns), qam)
            )
            if best is None or errors < best[0]:
                best = (errors, delay, quarter_turns)

    # first decision-directed symbol from which the running error power stays under the limit
    limit = ERROR_POWER_LIMIT[qam]
    first_dd = modes.index(DD)
    window = 100
    converged = None
    for n in range(count - window, first_dd - 1, -1):
        if sum(error_power[n:n + window]) / window >= limit:
            break
        converged = n - first_dd

    return {
        "error_power": sum(error_power[start:]) / MEASURED_SYMBOLS,
        "symbol_errors": best[0],
        "delay": best[1],
        "quarter_turns": best[2],
        "converged_after": converged,
        "clipped": channel.clipped(words),
    }


def check_acquisition(qam, seed):
    result = run_acquisition(qam, seed)
    assert result["error_power"] < ERROR_POWER_LIMIT[qam], result
    assert result["symbol_errors"] == 0, result
    assert result["delay"] == 3, result
    print(f"{('64', '256')[qam]}-QAM seed {seed}:", ", ".join(f"{key} {value}" for key, value in result.items()))


def test_acquisition_64qam():
    check_acquisition(0, 1)


def test_acquisition_256qam():
    check_acquisition(1, 1)


def test_return_to_constant_modulus():
    words, _ = channel.transmit(1600, 0, 3)
    channel_state = Channel()
    cm_cfg = Config(mode=CM, qam=0, mu_ff=6, mu_fb=7, kp=3, ki=12)
    dd_cfg = Config(mode=DD, qam=0, mu_ff=7, mu_fb=7, kp=3, ki=12)

    # the first decision-directed symbol keeps the feedback taps at zero
    for n in range(1000):
        channel_state.symbol(words[n], cm_cfg)
        assert channel_state.b == [(0, 0)] * 8
    channel_state.symbol(words[1000], dd_cfg)
    assert channel_state.b == [(0, 0)] * 8
    for n in range(1001, 1599):
        channel_state.symbol(words[n], dd_cfg)
    assert any(tap != (0, 0) for tap in channel_state.b)

    # back to constant modulus: feedback forced to zero, feedforward still updated with the DD error
    before = channel_state.state()
    channel_state.symbol(words[1599], cm_cfg)
    after = channel_state.state()
    assert after["b"] == [(0, 0)] * 8
    shift = 9 + dd_cfg.mu_ff
    expected_w = [tap_update(tap, before["error"], x, shift) for tap, x in zip(before["w"], before["window"])]
    assert after["w"] == expected_w
    window = after["window"]
    total_re = sum(w[0] * x[0] - w[1] * x[1] for w, x in zip(expected_w, window))
    total_im = sum(w[0] * x[1] + w[1] * x[0] for w, x in zip(expected_w, window))
    assert after["last"]["y"] == (sat16(rtz(wrap(total_re, 32), 13)), sat16(rtz(wrap(total_im, 32), 13)))
    assert after["error"] == after["last"]["e_cm"]


def main():
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            started = time.time()
            try:
                function()
                status = "passed"
            except AssertionError as failure:
                status = f"FAILED {failure}"
                failed += 1
            print(f"{name}: {status} ({time.time() - started:.1f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
