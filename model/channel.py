import cmath
import math
import random

from dseq_model import CM, DD, Config, pack_pair, unpack_pair

ECHOES = ((-1, 0.06 - 0.04j), (1, 0.20 + 0.10j), (2, -0.10 + 0.06j), (4, 0.05 - 0.03j))
PULSE_SPAN = 8
FULL_SCALE = 2048


def levels(qam):
    if qam == 0:
        return [512 * index - 1792 for index in range(8)]
    return [256 * index - 1920 for index in range(16)]


def decision_byte(symbol, qam):
    step = 512 if qam == 0 else 256
    offset = 4 if qam == 0 else 8
    index_re = (symbol[0] - step // 2) // step + offset
    index_im = (symbol[1] - step // 2) // step + offset
    return index_re << 4 | index_im


def rotate(symbol, quarter_turns):
    real, imag = symbol
    for _ in range(quarter_turns % 4):
        real, imag = -imag, real
    return real, imag


def raised_cosine(time, rolloff):
    if time == 0:
        return 1.0
    if abs(abs(2 * rolloff * time) - 1) < 1e-12:
        return math.pi / 4 * math.sin(math.pi / (2 * rolloff)) / (math.pi / (2 * rolloff))
    sinc = math.sin(math.pi * time) / (math.pi * time)
    return sinc * math.cos(math.pi * rolloff * time) / (1 - (2 * rolloff * time) ** 2)


def gaussian_pair(generator):
    # Box-Muller on random() alone, because random() is the only method whose sequence Python keeps across versions
    radius = math.sqrt(-2 * math.log(1 - generator.random()))
    angle = 2 * math.pi * generator.random()
    return radius * math.cos(angle), radius * math.sin(angle)


def quantize(value):
    real = max(-FULL_SCALE, min(FULL_SCALE - 1, round(value.real * FULL_SCALE)))
    imag = max(-FULL_SCALE, min(FULL_SCALE - 1, round(value.imag * FULL_SCALE)))
    return real, imag


# Symbols are (re, im) in units of 2^-12 on the slicer grid. The pulse is a raised cosine truncated to
# 8 symbols each side, and each echo is (delay in half symbols, gain) beside a main path of 1.0.
def transmit(count, qam, seed, echoes=ECHOES, cfo=2e-4, phase=0.0, snr_db=40.0, gain=1.0, rolloff=None):
    generator = random.Random(seed)
    if rolloff is None:
        rolloff = 0.18 if qam == 0 else 0.12
    grid = levels(qam)
    symbols = [(grid[int(generator.random() * len(grid))], grid[int(generator.random() * len(grid))]) for _ in range(count)]

    # pulse and echoes at half-symbol spacing
    response = {}
    for delay, weight in ((0, 1.0),) + tuple(echoes):
        for offset in range(-2 * PULSE_SPAN, 2 * PULSE_SPAN + 1):
            response[offset + delay] = response.get(offset + delay, 0) + weight * raised_cosine(offset / 2, rolloff)

    # two samples per symbol, symbol n peaking on sample A of pair n
    signal_power = 2 * sum(level * level for level in grid) / len(grid) / 4096 ** 2
    noise_sigma = math.sqrt(signal_power / 10 ** (snr_db / 10) / 2)
    samples = []
    for index in range(2 * count):
        value = 0j
        for offset, weight in response.items():
            source = index - offset
            if source % 2 == 0 and 0 <= source < 2 * count:
                real, imag = symbols[source // 2]
                value += weight * complex(real, imag) / 4096
        value *= cmath.exp(2j * math.pi * (cfo * index / 2 + phase))
        noise_re, noise_im = gaussian_pair(generator)
        value += complex(noise_re, noise_im) * noise_sigma
        samples.append(quantize(value * gain))

    words = [pack_pair(*samples[2 * n], *samples[2 * n + 1]) for n in range(count)]
    return words, symbols


def clipped(words):
    return sum(1 for word in words for value in unpack_pair(word) if value in (-FULL_SCALE, FULL_SCALE - 1))


def acquisition(qam):
    cm_symbols, dd_symbols = (1000, 1500) if qam == 0 else (2000, 2000)
    return [
        (cm_symbols, Config(mode=CM, qam=qam, mu_ff=6, mu_fb=7, kp=3, ki=12)),
        (dd_symbols, Config(mode=DD, qam=qam, mu_ff=7, mu_fb=7, kp=3, ki=12)),
    ]
