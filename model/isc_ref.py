#!/usr/bin/env python3

import argparse
import sys

SIGNATURE = 0x15CC0F
MAX_WIDTH = 3840
MAX_HEIGHT = 2160
FILL_FIFO_WORDS = 16

CODE_WIDTHS = {2: (5, 5), 3: (4, 3, 3), 4: (3, 3, 2, 2)}

CONTROL = 0x0000
WIDTH = 0x0001
HEIGHT = 0x0002
DECAY = 0x0010
WEIGHT = 0x0018
TABLE = 0x0100

COLORS = 3
BINS = 64
LANES = 4


class TimingDependent(Exception):
    """Raised where the outcome at the ports depends on cycle timing."""


# table entries

def split_entry(entry):
    stress = (entry >> 18) & 0x3FF
    gain = (entry >> 9) & 0x1FF
    offset = entry & 0x1FF
    if offset & 0x100:
        offset -= 0x200
    return stress, gain, offset


def make_entry(stress, gain, offset):
    return ((stress & 0x3FF) << 18) | ((gain & 0x1FF) << 9) | (offset & 0x1FF)


# term codes of one color

def split_codes(bits, time_constants):
    codes = []
    for width in CODE_WIDTHS[time_constants]:
        codes.append(bits & ((1 << width) - 1))
        bits >>= width
    return codes


def join_codes(codes, time_constants):
    bits = 0
    shift = 0
    for code, width in zip(codes, CODE_WIDTHS[time_constants]):
        bits |= code << shift
        shift += width
    return bits


# arithmetic steps

def decompress(code, width):
    return code << (14 - width)


def update(term, stress, decay):
    difference = 16 * stress - term
    value = term + (difference * decay) // 4096
    return min(max(value, 0), 16383)


def residual(terms, weights):
    return sum(term * weight for term, weight in zip(terms, weights)) // 4096


def predistort(code, gain, residual_value, offset):
    value = code - (gain * residual_value) // 4096 - offset
    return min(max(value, 0), 1023)


def dither(index, frame, fraction_bits):
    e = (index + 37 * frame) % 256
    return ((e << 8) | e) >> (16 - fraction_bits)


def recompress(term, width, index, frame):
    fraction_bits = 14 - width
    code = (term + dither(index, frame, fraction_bits)) >> fraction_bits
    return min((1 << width) - 1, code)


def compensate_color(code, entry, state_bits, decays, weights, index, frame,
                     time_constants, zero=False, stats=None):
    """One color of one compensated pixel: returns (y, new state bits)."""
    stress, gain, offset = split_entry(entry)
    widths = CODE_WIDTHS[time_constants]
    codes = [0] * time_constants if zero else split_codes(state_bits, time_constants)

    terms = []
    for i, width in enumerate(widths):
        terms.append(update(decompress(codes[i], width), stress, decays[i]))

    residual_value = residual(terms, weights)
    y = predistort(code, gain, residual_value, offset)

    new_codes = [recompress(term, width, index, frame) for term, width in zip(terms, widths)]

    if stats is not None:
        raw = code - (gain * residual_value) // 4096 - offset
        if raw < 0:
            stats["clamp_low"] += 1
        elif raw > 1023:
            stats["clamp_high"] += 1
        for term, width in zip(terms, widths):
            fraction_bits = 14 - width
            if (term + dither(index, frame, fraction_bits)) >> fraction_bits >= 1 << width:
                stats["code_saturated"] += 1

    return y, join_codes(new_codes, time_constants)


# pixel and state slices

def pixel_colors(pixel):
    """Input or output pixel (30 bits): red 29:20, green 19:10, blue 9:0."""
    return [(pixel >> 20) & 0x3FF, (pixel >> 10) & 0x3FF, pixel & 0x3FF]


def make_pixel(colors):
    return (colors[0] << 20) | (colors[1] << 10) | colors[2]


def slice_colors(state_slice):
    """State slice (32 bits): red 9:0, green 19:10, blue 29:20, 31:30 ignored."""
    return [state_slice & 0x3FF, (state_slice >> 10) & 0x3FF, (state_slice >> 20) & 0x3FF]


def make_slice(colors):
    return colors[0] | (colors[1] << 10) | (colors[2] << 20)


def transfer_pixels(data):
    return [(data >> (30 * p)) & 0x3FFFFFFF for p in range(LANES)]


def make_transfer(pixels):
    data = 0
    for p, pixel in enumerate(pixels):
        data |= pixel << (30 * p)
    return data


def word_slices(word):
    return [(word >> (32 * m)) & 0xFFFFFFFF for m in range(4)]


def make_word(slices):
    word = 0
    for m, state_slice in enumerate(slices):
        word |= state_slice << (32 * m)
    return word


def word_index(lane, group):
    """Position of the word of (lane, group) in the stream order of a line."""
    return 4 * group + lane


def compensate_pixel(pixel, state_slice, tables, decays, weights, index, frame,
                     time_constants, zero=False, stats=None):
    """One compensated pixel: returns (output pixel, new state slice)."""
    codes = pixel_colors(pixel)
    state = [0, 0, 0] if zero else slice_colors(state_slice)
    outputs = []
    new_state = []
    for color in range(COLORS):
        entry = tables[color][codes[color] >> 4]
        if entry is None:
            raise ValueError(f"table entry {color},{codes[color] >> 4} read before it was written")
        if stats is not None:
            stats["bins"][color].add(codes[color] >> 4)
        y, bits = compensate_color(codes[color], entry, state[color], decays[color],
                                   weights[color], index, frame, time_constants,
                                   zero, stats)
        outputs.append(y)
        new_state.append(bits)
    return make_pixel(outputs), make_slice(new_state)


# register decoding

def effective_width(value):
    width = value & 0xFF0
    return MAX_WIDTH if width == 0 or width > MAX_WIDTH else width


def effective_height(value):
    height = value & 0xFFF
    return MAX_HEIGHT if height == 0 or height > MAX_HEIGHT else height


def packet_header(length, address):
    return (SIGNATURE << 96) | ((length & 0xFF) << 88) | ((address & 0xFFFF) << 72)


class Engine:
    """The engine at transaction level, with the fabric memory behind its state streams.

    Feed every input transfer to push() in order. The output transfers collect
    in outputs as (sof, eol, data) and the drained words in drains as
    (sof, word). The memory holds one frame of state words in stream order and
    takes every drained word back at its place.
    """

    def __init__(self, time_constants, memory, stats=None):
        if time_constants not in CODE_WIDTHS:
            raise ValueError(f"TIME_CONSTANTS {time_constants} is not supported")
        self.time_constants = time_constants
        self.memory = list(memory)
        self.stats = stats

        self.tables = [[None] * BINS for _ in range(COLORS)]
        self.decays = [[0] * time_constants for _ in range(COLORS)]
        self.weights = [[0] * time_constants for _ in range(COLORS)]
        self.frame_decays = [row[:] for row in self.decays]
        self.frame_weights = [row[:] for row in self.weights]

        # written registers and the settings in force
        self.control = 0
        self.width_register = MAX_WIDTH
        self.height_register = MAX_HEIGHT
        self.compensate = False
        self.width = MAX_WIDTH
        self.height = MAX_HEIGHT
        self.pending = False
        self.mode_written = False
        self.zero_next = False
        self.settling = False

        # frame and line tracking
        self.frame_count = 0
        self.in_frame = False
        self.line = 0
        self.position = 0
        self.frame_compensated = False
        self.frame_zero = False
        self.frame_width = MAX_WIDTH
        self.frame_height = MAX_HEIGHT
        self.out_of_step = False
        self.line_words = None

        self.packet_left = 0
        self.packet_address = 0

        self.outputs = []
        self.drains = []

    # configuration

    def write_register(self, address, value):
        if address == CONTROL:
            self.control = value & 0x3
            self._mode_write()
        elif address == WIDTH:
            self.width_register = value & 0xFFF
            self._mode_write()
        elif address == HEIGHT:
            self.height_register = value & 0xFFF
            self._mode_write()
        elif 0x10 <= address < 0x40:
            color = (address >> 4) - 1
            term = address & 0x7
            if term < self.time_constants:
                target = self.weights if address & 0x8 else self.decays
                target[color][term] = value & 0xFFF
        elif TABLE <= address < TABLE + COLORS * BINS:
            offset = address - TABLE
            self.tables[offset // BINS][offset % BINS] = value & 0xFFFFFFF

    def _mode_write(self):
        # the engine applies settings only once its streams are quiet, which can
        # fall before or after a write in the same blanking
        if self.settling:
            raise TimingDependent(
                "mode or geometry write in the blanking where the engine applies settings")
        if self.compensate:
            self.pending = True
        else:
            self.mode_written = True

    def _apply(self):
        compensate = bool(self.control & 1)
        width = effective_width(self.width_register)
        height = effective_height(self.height_register)
        if compensate and (not self.compensate or (width, height) != (self.width, self.height)):
            self.zero_next = True
        if self.control & 2:
            self.zero_next = True
            self.control &= 1
        entering = compensate and not self.compensate
        self.compensate, self.width, self.height = compensate, width, height
        self.pending = False
        self.mode_written = False
        return entering

    def _end_packet(self):
        self.packet_left = 0
        if self.mode_written and not self.compensate:
            if self._apply():
                self.settling = True

    # streams

    def push(self, sof, eol, data):
        if sof:
            if self.packet_left:
                self._end_packet()
            self._start_frame()
        elif not self.in_frame:
            self._blanking(eol, data)
            return
        self._active(sof, eol, data)

    def push_all(self, transfers):
        for sof, eol, data in transfers:
            self.push(sof, eol, data)
        return self

    def _blanking(self, eol, data):
        if self.packet_left:
            self.write_register(self.packet_address, data & 0xFFFFFFFF)
            self.packet_address = (self.packet_address + 1) & 0xFFFF
            self.packet_left -= 1
            if not self.packet_left:
                self._end_packet()
        elif (data >> 96) == SIGNATURE:
            self.packet_left = (data >> 88) & 0xFF
            self.packet_address = (data >> 72) & 0xFFFF
            if not self.packet_left:
                self._end_packet()
        else:
            self.outputs.append((0, eol, data))

    def _start_frame(self):
        if self.in_frame:
            self._early_frame_start()
            in_step = not self.out_of_step
        else:
            in_step = True
            self.out_of_step = False

        self.frame_count += 1
        self.frame_decays = [row[:] for row in self.decays]
        self.frame_weights = [row[:] for row in self.weights]
        self.settling = False

        self.frame_compensated = self.compensate and in_step
        self.frame_zero = False
        if self.frame_compensated:
            self.frame_zero = self.zero_next
            self.zero_next = False
        self.frame_width = self.width
        self.frame_height = self.height
        self.in_frame = True
        self.line = 0
        self.position = 0

    def _early_frame_start(self):
        if self.out_of_step:
            raise TimingDependent("early frame start while the fill is out of step")
        if not self.frame_compensated:
            return
        if self.pending:
            raise TimingDependent("early frame start while a settings change is pending")
        # the fill runs at most two lines and the fill FIFO ahead of the pixels,
        # and past the frame end it would resynchronize on a later fill_sof
        words_per_line = self.frame_width // 4
        fetched = (self.line + 2) * words_per_line + FILL_FIFO_WORDS
        if fetched > self.frame_height * words_per_line:
            raise TimingDependent(
                "early frame start near the frame end, where the fill may hold the next frame")
        self.out_of_step = True
        self.line_words = None

    def _active(self, sof, eol, data):
        words_per_line = self.frame_width // 4
        index = self.position

        if self.frame_compensated and index == 0:
            base = self.line * words_per_line
            if base + words_per_line > len(self.memory):
                raise ValueError(f"line {self.line} lies beyond the fabric memory")
            self.line_words = self.memory[base:base + words_per_line]

        if self.frame_compensated and index < words_per_line:
            group, member = divmod(index, 4)
            pixels = transfer_pixels(data)
            shift = 32 * member
            for lane in range(LANES):
                position = word_index(lane, group)
                word = self.line_words[position]
                pixels[lane], new_slice = compensate_pixel(
                    pixels[lane], (word >> shift) & 0xFFFFFFFF, self.tables,
                    self.frame_decays, self.frame_weights, index, self.frame_count,
                    self.time_constants, self.frame_zero, self.stats)
                self.line_words[position] = (word & ~(0xFFFFFFFF << shift)) | (new_slice << shift)
            data = make_transfer(pixels)

            # the lane writes a partly filled group back with bits 31:30 of every slice cleared
            if eol and member != 3:
                spare = sum(0xC0000000 << (32 * m) for m in range(member + 1, 4))
                for lane in range(LANES):
                    position = word_index(lane, group)
                    self.line_words[position] &= ~spare

        self.outputs.append((sof, eol, data))
        self.position += 1
        if eol:
            self._end_line()

    def _end_line(self):
        if self.frame_compensated:
            base = self.line * len(self.line_words)
            for position, word in enumerate(self.line_words):
                self.drains.append((int(self.line == 0 and position == 0), word))
                self.memory[base + position] = word
            self.line_words = None
        self.line += 1
        self.position = 0
        if self.line == self.frame_height:
            self.in_frame = False
            if self.pending:
                self._apply()
                self.settling = True


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in (raw.strip() for raw in handle) if line]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.writelines(f"{value:0{digits}x}\n" for value in values)


def encode_transfer(sof, eol, data):
    return (sof << 121) | (eol << 120) | data


def decode_transfer(value):
    return (value >> 121) & 1, (value >> 120) & 1, value & ((1 << 120) - 1)


def encode_drain(sof, word):
    return (sof << 128) | word


PARAMETERS = ("width", "height", "frames", "line_blanking", "frame_blanking", "time_constants")


def read_case(prefix):
    prefix = str(prefix)
    parameters = dict(zip(PARAMETERS, read_hex(prefix + ".param.hex")))
    transfers = [decode_transfer(value) for value in read_hex(prefix + ".in.hex")]
    memory = read_hex(prefix + ".mem.hex")
    return parameters, transfers, memory


def run_case(parameters, transfers, memory, stats=None):
    engine = Engine(parameters["time_constants"], memory, stats)
    engine.push_all(transfers)
    if engine.frame_count != parameters["frames"]:
        raise ValueError(f"case has {engine.frame_count} frames, parameters say {parameters['frames']}")
    return engine


def write_case(prefix, parameters, transfers, memory, engine):
    prefix = str(prefix)
    write_hex(prefix + ".param.hex", [parameters[name] for name in PARAMETERS], 8)
    write_hex(prefix + ".in.hex", [encode_transfer(*t) for t in transfers], 31)
    write_hex(prefix + ".mem.hex", memory, 32)
    write_hex(prefix + ".out.hex", [encode_transfer(*t) for t in engine.outputs], 31)
    write_hex(prefix + ".drain.hex", [encode_drain(*d) for d in engine.drains], 33)


def first_difference(expected, actual):
    for position, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            return position
    if len(expected) != len(actual):
        return min(len(expected), len(actual))
    return None


def check_case(prefix):
    parameters, transfers, memory = read_case(prefix)
    engine = run_case(parameters, transfers, memory)
    failures = 0
    streams = (
        ("out", [encode_transfer(*t) for t in engine.outputs], 31),
        ("drain", [encode_drain(*d) for d in engine.drains], 33),
    )
    for suffix, actual, digits in streams:
        expected = read_hex(f"{prefix}.{suffix}.hex")
        position = first_difference(expected, actual)
        if position is None:
            print(f"{prefix}.{suffix}.hex: {len(actual)} entries match")
            continue
        failures += 1
        want = f"{expected[position]:0{digits}x}" if position < len(expected) else "end"
        got = f"{actual[position]:0{digits}x}" if position < len(actual) else "end"
        print(f"{prefix}.{suffix}.hex: first difference at entry {position}: "
              f"file {want}, model {got} ({len(expected)} in file, {len(actual)} from model)")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the compensation engine.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="compare case files with the model")
    check.add_argument("prefixes", nargs="+", metavar="PREFIX", help="case path without suffix")

    run = commands.add_parser("run", help="write the expected streams of a case")
    run.add_argument("prefix", metavar="PREFIX", help="case path without suffix")
    run.add_argument("--output", metavar="PREFIX",
                     help="where to write .out.hex and .drain.hex (default: beside the case)")

    arguments = parser.parse_args(argv)

    if arguments.command == "check":
        failures = sum(check_case(prefix) for prefix in arguments.prefixes)
        return 1 if failures else 0

    parameters, transfers, memory = read_case(arguments.prefix)
    engine = run_case(parameters, transfers, memory)
    output = arguments.output or arguments.prefix
    write_hex(output + ".out.hex", [encode_transfer(*t) for t in engine.outputs], 31)
    write_hex(output + ".drain.hex", [encode_drain(*d) for d in engine.drains], 33)
    print(f"{output}: {len(engine.outputs)} output transfers, {len(engine.drains)} drained words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
