#!/usr/bin/env python3
# Kidwelly-ACQ reference model

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

HISTORY_BEATS = 64
TAP_SYMBOLS = 64
HISTORY_SYMBOLS = HISTORY_BEATS * TAP_SYMBOLS
FEED_SYMBOLS = 8
REPLAY_BEATS = HISTORY_SYMBOLS // FEED_SYMBOLS
TILES = 8
PATTERN_WORDS = 128
PILOTS = 16
FIELDS = 4
FIELD_BITS = 6
SYMBOL_BITS = FIELDS * FIELD_BITS

PERIOD_MIN = 16
PERIOD_MAX = 256
SEGMENT_LENGTH_MIN = 4
SEGMENT_LENGTH_MAX = 16

ANGLE_BITS = 16
CORDIC_STEPS = 16
CORDIC_WIDTH = 22
FREQUENCY_MIN = -(1 << 15)
FREQUENCY_MAX = (1 << 15) - 1

# CORDIC angle table, 2^20 units per turn, half up
CORDIC_TABLE = [math.floor((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(CORDIC_STEPS)]


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def round_half_even(numerator, denominator):
    if denominator < 0:
        numerator = -numerator
        denominator = -denominator
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator:
        quotient += 1
    elif 2 * remainder == denominator and quotient & 1:
        quotient += 1
    return quotient


# Files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def unpack_symbol(word):
    return tuple(signed(word >> (FIELD_BITS * field), FIELD_BITS) for field in range(FIELDS))


def pack_symbol(symbol):
    word = 0
    for field, value in enumerate(symbol):
        word |= (value & ((1 << FIELD_BITS) - 1)) << (FIELD_BITS * field)
    return word


def unpack_history(beats):
    history = np.zeros((HISTORY_SYMBOLS, FIELDS), dtype=np.int64)
    for beat, word in enumerate(beats):
        for lane in range(TAP_SYMBOLS):
            symbol = (word >> (SYMBOL_BITS * lane)) & ((1 << SYMBOL_BITS) - 1)
            history[beat * TAP_SYMBOLS + lane] = unpack_symbol(symbol)
    return history


def pack_history(history):
    beats = []
    for beat in range(HISTORY_BEATS):
        word = 0
        for lane in range(TAP_SYMBOLS):
            symbol = tuple(int(value) for value in history[beat * TAP_SYMBOLS + lane])
            word |= pack_symbol(symbol) << (SYMBOL_BITS * lane)
        beats.append(word)
    return beats


# Configurations

@dataclass(frozen=True)
class Configuration:
    index: int
    period: int
    segment_length: int
    pattern: int

    @property
    def segment_count(self):
        return HISTORY_SYMBOLS // (self.period * self.segment_length)

    @property
    def scale(self):
        return self.segment_count * self.segment_length * self.segment_length

    @property
    def hypotheses(self):
        return PILOTS * self.period

    def pilot(self, number):
        return (self.pattern >> (4 * (number % PILOTS))) & 0xF


def decode_configuration(words, index):
    record = words[2 * index]
    period = clamp(record & 0x1FF, PERIOD_MIN, PERIOD_MAX)
    segment_length = clamp((record >> 16) & 0x1F, SEGMENT_LENGTH_MIN, SEGMENT_LENGTH_MAX)
    return Configuration(index, period, segment_length, words[2 * index + 1])


def decode_configurations(words, count):
    return [decode_configuration(words, index) for index in range(count)]


# Derotation

def pilot_signs(pilot):
    return tuple(-1 if (pilot >> bit) & 1 else 1 for bit in range(FIELDS))


def derotate_polarization(real, imaginary, sign_real, sign_imaginary):
    return (sign_real * real + sign_imaginary * imaginary,
            sign_real * imaginary - sign_imaginary * real)


def derotate(symbol, pilot):
    xi, xq, yi, yq = symbol
    ax, bx, ay, by = pilot_signs(pilot)
    x_real, x_imaginary = derotate_polarization(xi, xq, ax, bx)
    y_real, y_imaginary = derotate_polarization(yi, yq, ay, by)
    return x_real + y_real, x_imaginary + y_imaginary


# Segment sums of every hypothesis

def segment_sums(history, configuration):
    period = configuration.period
    count = configuration.segment_count * configuration.segment_length
    numbers = np.arange(count)

    # Gather pilot symbols by offset
    positions = np.arange(period)[:, None] + period * numbers[None, :]
    symbols = history[positions]

    # Look up pilot signs by phase
    nibbles = np.array([configuration.pilot(number) for number in range(PILOTS)])
    pilots = nibbles[(np.arange(PILOTS)[:, None] + numbers[None, :]) % PILOTS]
    signs = 1 - 2 * ((pilots[:, :, None] >> np.arange(FIELDS)) & 1)

    # Derotate and add polarizations
    xi, xq, yi, yq = (symbols[:, None, :, field] for field in range(FIELDS))
    ax, bx, ay, by = (signs[None, :, :, field] for field in range(FIELDS))
    real = ax * xi + bx * xq + ay * yi + by * yq
    imaginary = ax * xq - bx * xi + ay * yq - by * yi

    # Sum segments, hypothesis h = 16 * offset + phase
    shape = (configuration.hypotheses, configuration.segment_count, configuration.segment_length)
    return real.reshape(shape).sum(axis=2), imaginary.reshape(shape).sum(axis=2)


def metrics(history, configuration):
    real, imaginary = segment_sums(history, configuration)
    return (real * real + imaginary * imaginary).sum(axis=1)


# One slot over one replay, as the tile steers it

def replay_slot(history, configuration, hypothesis):
    offset, phase = divmod(hypothesis, PILOTS)
    period = configuration.period
    length = configuration.segment_length
    countdown = offset
    number = 0
    sum_real = 0
    sum_imaginary = 0
    sums = []
    for beat in range(REPLAY_BEATS):
        if countdown >= FEED_SYMBOLS:
            countdown -= FEED_SYMBOLS
            continue
        symbol = history[beat * FEED_SYMBOLS + countdown]
        countdown += period - FEED_SYMBOLS

        # Accumulate, the first pilot of a segment overwrites
        real, imaginary = derotate(tuple(int(value) for value in symbol), configuration.pilot(phase + number))
        if number % length == 0:
            sum_real = real
            sum_imaginary = imaginary
        else:
            sum_real += real
            sum_imaginary += imaginary

        # Keep counted segments only
        if number % length == length - 1 and number // length < configuration.segment_count:
            sums.append((sum_real, sum_imaginary))
        number += 1
    return sums


# Packing into passes, tiles and sets

@dataclass(frozen=True)
class SlotSet:
    configuration: Configuration
    first_slot: int
    count: int
    first_hypothesis: int


def pass_count(configurations, slots):
    total = sum(configuration.hypotheses for configuration in configurations)
    return -(-total // (TILES * slots))


def pack(configurations, slots):
    starts = []
    total = 0
    for configuration in configurations:
        starts.append(total)
        total += configuration.hypotheses
    ends = starts[1:] + [total]

    layout = []
    for number in range(pass_count(configurations, slots)):
        tiles = []
        for tile in range(TILES):
            base = (number * TILES + tile) * slots
            first = base
            last = min(base + slots, total)
            sets = []
            index = 0
            while index < len(configurations) and ends[index] <= first:
                index += 1

            # Fill set A, then set B across a configuration boundary
            while first < last:
                count = min(last, ends[index]) - first
                sets.append(SlotSet(configurations[index], first - base, count, first - starts[index]))
                first += count
                index += 1
            assert len(sets) <= 2, "a tile needs a third set"
            assert all(slot_set.first_slot % FEED_SYMBOLS == 0 for slot_set in sets), "a set starts off a slot group"
            tiles.append(sets)
        layout.append(tiles)
    return layout


# Reports and the search best

@dataclass(frozen=True)
class Report:
    pass_number: int
    tile: int
    set_number: int
    configuration: int
    hypothesis: int
    metric: int
    scale: int

    @property
    def word(self):
        return self.metric | (self.hypothesis << 32) | (self.configuration << 44) | (self.scale << 50)


def tile_reports(layout, all_metrics):
    reports = []
    for number, tiles in enumerate(layout):
        for tile, sets in enumerate(tiles):
            for set_number, slot_set in enumerate(sets):
                configuration = slot_set.configuration

                # Take the largest metric, the lower slot on a tie. Every active slot is scored, because every
                # counted pilot lies inside the history.
                values = all_metrics[configuration.index][slot_set.first_hypothesis:
                                                          slot_set.first_hypothesis + slot_set.count]
                best = int(np.argmax(values))
                reports.append(Report(number, tile, set_number, configuration.index,
                                      slot_set.first_hypothesis + best, int(values[best]), configuration.scale))
    return reports


def search_best(reports):
    best = None
    for report in reports:
        if best is None or report.metric * best.scale > best.metric * report.scale:
            best = report
    return best


@dataclass
class SearchResult:
    layout: list
    reports: list
    winner: Report
    metrics: dict


def search(history, configurations, slots):
    all_metrics = {configuration.index: metrics(history, configuration) for configuration in configurations}
    layout = pack(configurations, slots)
    reports = tile_reports(layout, all_metrics)
    return SearchResult(layout, reports, search_best(reports), all_metrics)


# Fit

def cordic_angle(real, imaginary):
    if real == 0 and imaginary == 0:
        return 0
    x = real << 6
    y = imaginary << 6
    z = 0

    # Fold the left half plane
    if x < 0:
        x = -x
        y = -y
        z = 1 << 19

    # Rotate towards the x axis
    limit = 1 << (CORDIC_WIDTH - 1)
    for step, angle in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        assert -limit <= x < limit and -limit <= y < limit, "CORDIC overflows its width"
    return round_half_even(z, 16) % (1 << ANGLE_BITS)


@dataclass(frozen=True)
class Fit:
    frequency: int
    phase: int
    single: bool
    angles: tuple
    unwrapped: tuple


def unwrap(angles):
    unwrapped = [signed(angles[0], ANGLE_BITS)]
    for previous, current in zip(angles, angles[1:]):
        unwrapped.append(unwrapped[-1] + signed(current - previous, ANGLE_BITS))
    return unwrapped


def fit(sums, period, segment_length):
    angles = tuple(cordic_angle(real, imaginary) for real, imaginary in sums)
    unwrapped = tuple(unwrap(angles))
    count = len(angles)
    if count == 1:
        return Fit(0, angles[0], True, angles, unwrapped)

    # Solve the least squares line over j = 0 .. n-1
    sum_x = sum(range(count))
    sum_xx = sum(j * j for j in range(count))
    sum_y = sum(unwrapped)
    sum_xy = sum(j * value for j, value in enumerate(unwrapped))
    divisor = count * sum_xx - sum_x * sum_x
    slope = count * sum_xy - sum_x * sum_y
    intercept = sum_y * sum_xx - sum_x * sum_xy

    # Scale the slope to 2 pi / 2^22 per symbol
    frequency = round_half_even(64 * slope, divisor * segment_length * period)
    # Check the range, which P * L >= 64 guarantees without saturation
    if not FREQUENCY_MIN <= frequency <= FREQUENCY_MAX:
        raise ValueError(f"frequency {frequency} out of range")
    phase = round_half_even(intercept, divisor) % (1 << ANGLE_BITS)
    return Fit(frequency, phase, False, angles, unwrapped)


# Pilot position at reference beat N

def pilot_position(beat, offset, phase, period):
    position = (TAP_SYMBOLS * beat - offset) % (PILOTS * period)
    whole, rest = divmod(position, period)
    following = whole + (1 if rest else 0)
    next_offset = period - rest if rest else 0
    return next_offset, (phase + following) % PILOTS


def result_word(fit_result, configuration, next_offset=0, pilot_index=0):
    word = fit_result.frequency & 0xFFFF
    word |= fit_result.phase << 16
    word |= next_offset << 32
    word |= pilot_index << 40
    word |= configuration << 44
    word |= int(fit_result.single) << 50
    return word


# Whole case

@dataclass
class Outcome:
    configurations: list
    search: SearchResult
    winner: Configuration
    sums: list
    fit: Fit
    expect: list


def run(words, history, configuration_count, slots=32):
    configurations = decode_configurations(words, configuration_count)
    result = search(history, configurations, slots)
    winner = configurations[result.winner.configuration]

    # Replay the winner alone and fit its segment sums
    sums = replay_slot(history, winner, result.winner.hypothesis)
    real, imaginary = segment_sums(history, winner)
    expected = list(zip(real[result.winner.hypothesis].tolist(), imaginary[result.winner.hypothesis].tolist()))
    assert sums == expected, "countdown replay disagrees with the segment sums"
    fit_result = fit(sums, winner.period, winner.segment_length)

    expect = [
        configuration_count - 1,
        winner.index,
        result.winner.hypothesis,
        winner.period,
        winner.segment_length,
        result_word(fit_result, winner.index),
        result.winner.metric,
        result.winner.scale,
        sum(configuration.hypotheses for configuration in configurations),
    ]
    return Outcome(configurations, result, winner, sums, fit_result, expect)


EXPECT_NAMES = ["config", "winner configuration", "winner h", "winner P", "winner L", "result",
                "winner metric", "winner scale", "hypotheses"]


def summary(name, outcome, slots):
    winner = outcome.search.winner
    return (f"{name}: configuration {winner.configuration} h {winner.hypothesis}"
            f" P {outcome.winner.period} L {outcome.winner.segment_length}"
            f" metric {winner.metric} scale {winner.scale}"
            f" passes {len(outcome.search.layout)} at {slots} slots"
            f" frequency {outcome.fit.frequency} phase {outcome.fit.phase}"
            f" single {int(outcome.fit.single)}")


def check_case(directory, slots=32, reports_path=None):
    directory = Path(directory)
    words = read_hex(directory / "pattern.hex")
    history = unpack_history(read_hex(directory / "history.hex"))
    expect = read_hex(directory / "expect.hex")
    assert len(words) == PATTERN_WORDS and len(expect) == len(EXPECT_NAMES)
    outcome = run(words, history, expect[0] + 1, slots)

    # Compare line by line
    failures = []
    for number, (name, wanted, got) in enumerate(zip(EXPECT_NAMES, expect, outcome.expect)):
        if wanted != got:
            failures.append(f"line {number} {name}: file {wanted:016x} model {got:016x}")

    # Write reports in arrival order
    if reports_path:
        lines = ["// Reports of " + directory.name + f" at {slots} slots"]
        lines += [f"{report.word:016x}" for report in outcome.search.reports]
        Path(reports_path).write_text("\n".join(lines) + "\n")
    return failures, outcome


def main():
    parser = argparse.ArgumentParser(description="Kidwelly-ACQ reference model")
    parser.add_argument("cases", nargs="*", help="case folders to recompute")
    parser.add_argument("--table", action="store_true", help="print the CORDIC angle table")
    parser.add_argument("--slots", type=int, default=32, help="slots per tile")
    parser.add_argument("--reports", help="write the reports of a single case to this file")
    arguments = parser.parse_args()

    if arguments.table:
        for step, angle in enumerate(CORDIC_TABLE):
            print(f"A_{step} = {angle}")
    if arguments.reports and len(arguments.cases) != 1:
        parser.error("--reports takes exactly one case")

    # Recompute each case
    status = 0
    for case in arguments.cases:
        failures, outcome = check_case(case, arguments.slots, arguments.reports)
        verdict = "FAIL" if failures else "PASS"
        print(f"{verdict} {summary(Path(case).name, outcome, arguments.slots)}")
        for failure in failures:
            print("  " + failure)
        if failures:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
