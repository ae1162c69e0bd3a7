#!/usr/bin/env python3
# Reference model unit test

import random
from fractions import Fraction

import numpy as np

import acq_model as model


def check(name, got, wanted):
    print(f"{name}: {got}")
    assert got == wanted, f"{name}: got {got}, wanted {wanted}"


# Derotate by the conjugate of 1+j
check("derotate (20, 20) by 1+j", model.derotate_polarization(20, 20, 1, 1), (40, 0))
check("derotate both polarizations", model.derotate((20, 20, 20, 20), 0x0), (80, 0))
check("derotate (-20, 20) by -1+j", model.derotate_polarization(-20, 20, -1, 1), (40, 0))

# Check CORDIC angles on the axes at segment sum sizes
for size in (640, 2048):
    check(f"angle of ({size}, 0)", model.cordic_angle(size, 0), 0)
    check(f"angle of (0, {size})", model.cordic_angle(0, size), 16384)
    check(f"angle of (-{size}, 0)", model.cordic_angle(-size, 0), 32768)
    check(f"angle of (0, -{size})", model.cordic_angle(0, -size), 49152)
check("angle of (0, 0)", model.cordic_angle(0, 0), 0)

# The specified steps leave a residual on very short vectors, so unit vectors miss the axes. These values were
# traced by hand through the steps, and each ends on a tie that rounds to even.
check("angle of (1, 0)", model.cordic_angle(1, 0), 154)
check("angle of (0, 1)", model.cordic_angle(0, 1), 16230)
check("angle of (-1, 0)", model.cordic_angle(-1, 0), 32922)

# Check segment count and scale
for period, length, count in [(16, 4, 64), (17, 4, 60), (23, 12, 14), (128, 16, 2), (129, 16, 1), (256, 16, 1),
                              (256, 4, 4)]:
    configuration = model.Configuration(0, period, length, 0)
    check(f"n_c at P {period} L {length}", configuration.segment_count, count)
check("scale at P 16 L 4", model.Configuration(0, 16, 4, 0).scale, 1024)

# Check clamping of a raw record
words = [9 | (2 << 16), 0, 300 | (20 << 16), 0]
low = model.decode_configuration(words, 0)
check("clamped low", (low.period, low.segment_length), (16, 4))
high = model.decode_configuration(words, 1)
check("clamped high", (high.period, high.segment_length), (256, 16))

# Round half to even at x.5
for numerator, denominator, wanted in [(1, 2, 0), (3, 2, 2), (5, 2, 2), (7, 2, 4), (-1, 2, 0), (-3, 2, -2),
                                       (-5, 2, -2), (3, -2, -2), (5, 4, 1), (7, 4, 2), (-7, 4, -2)]:
    check(f"round {numerator}/{denominator}", model.round_half_even(numerator, denominator), wanted)

# Compare normalized metrics, A 256 / (4 * 16) against B 512 / (64 * 16)
report_a = model.Report(0, 0, 0, 1, 0, 256, 4 * 16)
report_b = model.Report(0, 0, 0, 0, 0, 512, 64 * 16)
check("best of B then A", model.search_best([report_b, report_a]), report_a)
check("best of A then B", model.search_best([report_a, report_b]), report_a)
check("tie keeps the first", model.search_best([report_b, model.Report(1, 0, 0, 0, 5, 512, 1024)]), report_b)

# Check pilot positions worked by hand
check("position N 1 o 5 p 0 P 17", model.pilot_position(1, 5, 0, 17), (9, 4))
check("position N 0 o 0 p 3 P 16", model.pilot_position(0, 0, 3, 16), (0, 3))
check("position N 2 o 0 p 15 P 16", model.pilot_position(2, 0, 15, 16), (0, 7))
check("position N 3 o 100 p 2 P 100", model.pilot_position(3, 100, 2, 100), (8, 3))

# Fit alternating half turns, the end of the frequency range
alternating = model.fit([(100, 0), (-100, 0)] * 4, 16, 4)
check("frequency of half turns", alternating.frequency, -32768)

# Fit one segment
single = model.fit([(0, 100)], 256, 16)
check("one segment", (single.frequency, single.phase, single.single), (0, 16384, True))

# Fit a quarter turn per segment
line = model.fit([(1000, 0), (0, 1000), (-1000, 0), (0, -1000)], 16, 4)
check("quarter turns", (line.frequency, line.phase), (16384, 0))

# Steer by countdown against direct indexing
generator = random.Random(1)
history = np.array([[generator.randrange(-32, 32) for _ in range(model.FIELDS)]
                    for _ in range(model.HISTORY_SYMBOLS)], dtype=np.int64)
for period, length in [(17, 4), (40, 12), (256, 16)]:
    configuration = model.Configuration(0, period, length, generator.getrandbits(64))
    real, imaginary = model.segment_sums(history, configuration)
    for hypothesis in range(0, configuration.hypotheses, 1 if period < 256 else 97):
        sums = model.replay_slot(history, configuration, hypothesis)
        assert sums == list(zip(real[hypothesis].tolist(), imaginary[hypothesis].tolist())), \
            f"replay differs at P {period} h {hypothesis}"
    print(f"countdown replay at P {period} L {length}: matches")

# Check metrics against a plain loop
configuration = model.Configuration(0, 19, 8, generator.getrandbits(64))
vectorized = model.metrics(history, configuration)
for hypothesis in range(0, configuration.hypotheses, 7):
    offset, phase = divmod(hypothesis, model.PILOTS)
    metric = 0
    for segment in range(configuration.segment_count):
        total_real = 0
        total_imaginary = 0
        for number in range(segment * 8, segment * 8 + 8):
            symbol = tuple(int(value) for value in history[offset + number * 19])
            real, imaginary = model.derotate(symbol, configuration.pilot(phase + number))
            total_real += real
            total_imaginary += imaginary
        metric += total_real * total_real + total_imaginary * total_imaginary
    assert metric == vectorized[hypothesis], f"metric differs at h {hypothesis}"
print("metrics against a plain loop: match")

# Search against the search order, with repeated records so the best is tied across configurations
for trial in range(8):
    coarse = np.array([[generator.choice((-1, 0, 0, 0, 1)) for _ in range(model.FIELDS)]
                       for _ in range(model.HISTORY_SYMBOLS)], dtype=np.int64)
    records = [(generator.choice((16, 17, 20, 24, 33)), generator.choice((4, 8, 16)),
                generator.choice((0, generator.getrandbits(64)))) for _ in range(3)]
    configurations = [model.Configuration(index, *generator.choice(records)) for index in range(generator.randrange(2, 6))]
    ranked = [(Fraction(int(value), configuration.scale), -configuration.index, -hypothesis)
              for configuration in configurations
              for hypothesis, value in enumerate(model.metrics(coarse, configuration))]
    best, configuration_index, hypothesis = max(ranked)
    ties = sum(item[0] == best for item in ranked)
    for slots in (24, 32, 40):
        winner = model.search(coarse, configurations, slots).winner
        assert (winner.configuration, winner.hypothesis) == (-configuration_index, -hypothesis), \
            f"trial {trial} at {slots} slots picks {winner}"
    print(f"search trial {trial}: configuration {-configuration_index} h {-hypothesis} of {ties} tied,"
          f" at 24, 32 and 40 slots")

print("test_model: PASS")
