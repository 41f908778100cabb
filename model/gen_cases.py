#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

import isc_ref
from isc_ref import CONTROL, DECAY, HEIGHT, SIGNATURE, TABLE, WIDTH

LINE_BLANKING = 24
FRAME_BLANKING = 256
MASK64 = (1 << 64) - 1


class Random:
    """splitmix64, so the cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, limit):
        return (self.next() * limit) >> 64

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def bits(self, count):
        value = 0
        for shift in range(0, count, 64):
            value |= self.next() << shift
        return value & ((1 << count) - 1)


class Stream:
    def __init__(self, random):
        self.random = random
        self.transfers = []
        self.frames = 0

    def blank(self, count=1):
        for _ in range(count):
            data = self.random.bits(120)
            if (data >> 96) == SIGNATURE:
                data ^= 1 << 96
            self.transfers.append((0, self.random.below(2), data))

    def packet(self, address, values, stop_after=None):
        """With stop_after, only that many payload transfers follow the header."""
        self.transfers.append((0, 0, isc_ref.packet_header(len(values), address)))
        for value in values[:stop_after]:
            junk = self.random.bits(88) << 32
            self.transfers.append((0, int(self.random.below(8) == 0), junk | (value & 0xFFFFFFFF)))

    def frame(self, lines):
        """lines: one list of transfer data per line."""
        self.frames += 1
        for number, line in enumerate(lines):
            for position, data in enumerate(line):
                sof = int(number == 0 and position == 0)
                eol = int(position == len(line) - 1)
                self.transfers.append((sof, eol, data))


# configuration content

def random_tables(random):
    tables = []
    for _ in range(isc_ref.COLORS):
        entries = []
        for bin_index in range(isc_ref.BINS):
            stress = random.bits(10)
            gain = random.bits(9)
            offset = random.between(-128, 127)
            if bin_index < 4:
                offset = random.between(48, 255)
            elif bin_index >= 60:
                gain = random.bits(5)
                offset = random.between(-256, -48)
            if bin_index % 16 == 5:
                stress = 1023
            entries.append(isc_ref.make_entry(stress, gain, offset))
        tables.append(entries)
    return tables


def random_coefficients(random, time_constants):
    decay_ranges = [(2048, 4095), (256, 1023), (32, 255), (4, 31)]
    decays = [[random.between(*decay_ranges[i]) for i in range(time_constants)] for _ in range(3)]
    weights = [[random.between(128, 767) for _ in range(time_constants)] for _ in range(3)]
    decays[0][0] = 4095
    return decays, weights


def table_packet(stream, tables):
    stream.packet(TABLE, [entry for color in tables for entry in color])


def coefficient_packet(stream, decays, weights, time_constants, stop_after=None):
    values = [0] * 0x2C
    for color in range(3):
        for term in range(time_constants):
            values[16 * color + term] = decays[color][term]
            values[16 * color + 8 + term] = weights[color][term]
    stream.packet(DECAY, values, stop_after)


def mode_packet(stream, control, width=None, height=None):
    if height is not None:
        stream.packet(CONTROL, [control, width, height])
    elif width is not None:
        stream.packet(CONTROL, [control, width])
    else:
        stream.packet(CONTROL, [control])


# image content

def random_line(random, transfers):
    return [random.bits(120) for _ in range(transfers)]


def moving_image(random, base, change_one_in):
    """A still image with a share of its transfers replaced in each frame."""
    return [[random.bits(120) if random.below(change_one_in) == 0 else data for data in line]
            for line in base]


def random_memory(random, width, height):
    return [random.bits(128) for _ in range(height * width // 4)]


# cases

def workload(time_constants):
    random = Random(0x15C0001)
    width, height, frames = 3840, 8, 5
    stream = Stream(random)
    tables = random_tables(random)
    decays, weights = random_coefficients(random, time_constants)

    stream.blank(2)
    table_packet(stream, tables)
    coefficient_packet(stream, decays, weights, time_constants)
    mode_packet(stream, 1, width, height)
    stream.blank()

    base = [random_line(random, width // 4) for _ in range(height)]
    for _ in range(frames):
        stream.frame(moving_image(random, base, 4))
        stream.blank(3)

    memory = random_memory(random, width, height)
    return width, height, stream, memory


def modes(time_constants):
    random = Random(0x15C0002)
    wide, narrow = 3840, 1920
    tall, short = 6, 4
    stream = Stream(random)
    tables = random_tables(random)
    decays, weights = random_coefficients(random, time_constants)

    table_packet(stream, tables)
    coefficient_packet(stream, decays, weights, time_constants)
    mode_packet(stream, 1, wide, tall)

    def frame(width, height):
        stream.frame([random_line(random, width // 4) for _ in range(height)])
        stream.blank()

    # 1 entering compensation, zero state; 2 state from frame 1
    frame(wide, tall)
    frame(wide, tall)
    mode_packet(stream, 1, narrow)

    # 3 still wide; 4 narrow with zero state; 5 narrow
    frame(wide, tall)
    frame(narrow, tall)
    frame(narrow, tall)
    mode_packet(stream, 1, wide)

    # 6 still narrow; 7 wide with zero state, new coefficients and tables
    frame(narrow, tall)
    decays, weights = random_coefficients(random, time_constants)
    coefficient_packet(stream, decays, weights, time_constants)
    table_packet(stream, random_tables(random))
    frame(wide, tall)
    stream.packet(HEIGHT, [short])

    # 8 still tall; 9 short with zero state
    frame(wide, tall)
    frame(wide, short)
    mode_packet(stream, 0)

    # 10 still compensated; 11 bypass; 12 entering again, zero state
    frame(wide, short)
    frame(wide, short)
    mode_packet(stream, 1)
    frame(wide, short)
    mode_packet(stream, 3)

    # 13 state from frame 12; 14 cleared state; 15 state from frame 14
    frame(wide, short)
    frame(wide, short)
    frame(wide, short)

    memory = random_memory(random, wide, tall)
    return wide, tall, stream, memory


def edges(time_constants):
    random = Random(0x15C0003)
    width, height = 3840, 7
    full = width // 4
    stream = Stream(random)
    tables = random_tables(random)
    decays, weights = random_coefficients(random, time_constants)

    table_packet(stream, tables)
    coefficient_packet(stream, decays, weights, time_constants)
    stream.packet(0x0003, [random.bits(32) for _ in range(13)])
    stream.packet(0x0014, [random.bits(32) for _ in range(4)])
    stream.packet(0x001C, [random.bits(32) for _ in range(4)])
    stream.packet(TABLE + 3 * isc_ref.BINS, [random.bits(32) for _ in range(3)])
    stream.packet(WIDTH, [])
    mode_packet(stream, 1, width, height)
    stream.blank()

    def frame(lengths):
        stream.frame([random_line(random, length) for length in lengths])

    # 1 zero state; 2 and 3 early and over-long lines; 4 and 5 read their state back
    frame([full] * height)
    stream.blank(2)
    frame([full, 601, full, full + 21, full, full, 480])
    # the frame start cuts this packet after DECAY[1][0], so DECAY[2][0] keeps its value
    decays[1][0] = random.between(2048, 4095)
    decays[2][0] = random.between(2048, 4095)
    coefficient_packet(stream, decays, weights, time_constants, stop_after=17)
    frame([full, full, 3, full, 2 * full, full + 3, 959])
    stream.blank()
    frame([full] * height)
    frame([full] * height)
    stream.blank()

    memory = random_memory(random, width, height)
    return width, height, stream, memory


CASES = {"workload": workload, "modes": modes, "edges": edges}


def new_stats():
    return {"bins": [set() for _ in range(isc_ref.COLORS)], "clamp_low": 0,
            "clamp_high": 0, "code_saturated": 0}


def generate(name, time_constants, directory):
    width, height, stream, memory = CASES[name](time_constants)
    parameters = {
        "width": width,
        "height": height,
        "frames": stream.frames,
        "line_blanking": LINE_BLANKING,
        "frame_blanking": FRAME_BLANKING,
        "time_constants": time_constants,
    }
    stats = new_stats()
    engine = isc_ref.run_case(parameters, stream.transfers, memory, stats)

    bins = min(len(color) for color in stats["bins"])
    if bins != isc_ref.BINS or not (stats["clamp_low"] and stats["clamp_high"] and stats["code_saturated"]):
        raise RuntimeError(f"{name}: coverage short: {bins} bins, {stats}")

    isc_ref.write_case(directory / name, parameters, stream.transfers, memory, engine)
    print(f"{name}: {stream.frames} frames, {len(stream.transfers)} input transfers, "
          f"{len(engine.outputs)} output transfers, {len(engine.drains)} drained words, "
          f"{len(memory)} memory words, clamps {stats['clamp_low']} low "
          f"{stats['clamp_high']} high, {stats['code_saturated']} saturated codes")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the engine's test cases.")
    parser.add_argument("--time-constants", type=int, default=4, choices=sorted(isc_ref.CODE_WIDTHS),
                        help="TIME_CONSTANTS of the engine under test (default 3)")
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases",
                        help="folder for the case files (default tests/cases)")
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help=f"cases to write: {', '.join(CASES)} (default all)")
    arguments = parser.parse_args(argv)
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    arguments.output.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases or CASES:
        generate(name, arguments.time_constants, arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
