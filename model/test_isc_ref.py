import filecmp
from pathlib import Path

import pytest

import isc_ref
from isc_ref import (CONTROL, DECAY, HEIGHT, TABLE, WIDTH, Engine, TimingDependent,
                     make_entry, packet_header)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# arithmetic, worked by hand

def test_table_entry_fields():
    assert isc_ref.split_entry(0xAAEABFD) == (683, 341, -3)
    assert isc_ref.split_entry(0x00000FF) == (0, 0, 255)
    assert isc_ref.split_entry(0x0000100) == (0, 0, -256)
    assert make_entry(683, 341, -3) == 0xAAEABFD


def test_code_split_for_each_term_count():
    assert isc_ref.split_codes(0x2D3, 2) == [19, 22]
    assert isc_ref.split_codes(0x2D3, 3) == [3, 5, 5]
    assert isc_ref.split_codes(0x2D3, 4) == [3, 2, 3, 2]
    for count in (2, 3, 4):
        assert isc_ref.join_codes(isc_ref.split_codes(0x2D3, count), count) == 0x2D3


def test_decompress():
    assert isc_ref.decompress(3, 4) == 3072
    assert isc_ref.decompress(5, 3) == 10240
    assert isc_ref.decompress(31, 5) == 15872
    assert isc_ref.decompress(3, 2) == 12288


def test_update_floors_toward_minus_infinity():
    assert isc_ref.update(3072, 100, 1000) == 2712
    assert isc_ref.update(0, 1000, 2048) == 8000
    assert isc_ref.update(0, 1023, 4095) == 16364
    assert isc_ref.update(10240, 100, 4095) == 1602


def test_update_clamp():
    # a 12-bit decay never reaches the clamp, so these use out-of-range decays
    assert isc_ref.update(0, 1023, 8192) == 16383
    assert isc_ref.update(16000, 0, 8192) == 0


def test_residual():
    assert isc_ref.residual([2712, 8000, 16364], [100, 200, 300]) == 1655
    assert isc_ref.residual([16383] * 4, [4095] * 4) == 65516


def test_predistortion_and_clamps():
    assert isc_ref.predistort(500, 300, 1655, -3) == 382
    assert isc_ref.predistort(10, 511, 4096, 0) == 0
    assert isc_ref.predistort(1020, 0, 0, -256) == 1023
    assert isc_ref.predistort(1023, 0, 0, 0) == 1023
    assert isc_ref.predistort(0, 0, 0, 0) == 0
    assert isc_ref.predistort(100, 0, 0, 101) == 0


def test_dither():
    assert isc_ref.dither(5, 7, 10) == 32
    assert isc_ref.dither(5, 7, 9) == 16
    assert isc_ref.dither(5, 7, 11) == 64
    assert isc_ref.dither(5, 7, 12) == 128
    assert isc_ref.dither(200, 300, 10) == 144
    assert isc_ref.dither(255, 0, 10) == 1023
    assert isc_ref.dither(0, 256, 12) == 0


def test_recompress():
    assert isc_ref.recompress(2712, 4, 5, 7) == 2
    assert isc_ref.recompress(3060, 4, 5, 7) == 3
    assert isc_ref.recompress(3060, 4, 0, 0) == 2
    assert isc_ref.recompress(10240, 3, 5, 7) == 5
    assert isc_ref.recompress(16364, 4, 255, 0) == 15


def test_whole_color():
    entry = make_entry(100, 300, -3)
    decays, weights = [1000, 2048, 4095], [100, 200, 300]
    assert isc_ref.compensate_color(500, entry, 0x2D3, decays, weights, 5, 7, 3) == (469, 0x22)
    assert isc_ref.compensate_color(500, entry, 0x2D3, decays, weights, 5, 7, 3, zero=True) == (491, 0)


def test_pixel_and_slice_color_order():
    tables = [[make_entry(0, 64, 1)] * 64, [make_entry(0, 0, 2)] * 64, [make_entry(0, 0, 3)] * 64]
    decays = [[0] * 3 for _ in range(3)]
    weights = [[2048, 0, 0], [0] * 3, [0] * 3]
    pixel = (500 << 20) | (200 << 10) | 300
    out, new_slice = isc_ref.compensate_pixel(pixel, 0xC010000F, tables, decays, weights, 9, 3, 3)
    assert out == (379 << 20) | (198 << 10) | 297
    assert new_slice == 0x0010000F


def test_transfer_and_word_packing():
    data = isc_ref.make_transfer([1, 2, 3, 0x3FFFFFFF])
    assert data == 1 | (2 << 30) | (3 << 60) | (0x3FFFFFFF << 90)
    assert isc_ref.transfer_pixels(data) == [1, 2, 3, 0x3FFFFFFF]
    word = isc_ref.make_word([0x11111111, 0x22222222, 0x33333333, 0x44444444])
    assert word == 0x44444444333333332222222211111111
    assert isc_ref.word_slices(word)[2] == 0x33333333
    assert [isc_ref.word_index(lane, 2) for lane in range(4)] == [8, 9, 10, 11]


def test_register_decoding():
    assert isc_ref.effective_width(1920) == 1920
    assert isc_ref.effective_width(1927) == 1920
    assert isc_ref.effective_width(0) == 3840
    assert isc_ref.effective_width(15) == 3840
    assert isc_ref.effective_width(3856) == 3840
    assert isc_ref.effective_height(7) == 7
    assert isc_ref.effective_height(0) == 2160
    assert isc_ref.effective_height(2161) == 2160
    assert packet_header(3, 0x0100) == (0x15CC0F << 96) | (3 << 88) | (0x0100 << 72)


# stream helpers

def packet(address, values):
    return [(0, 0, packet_header(len(values), address))] + [(0, 0, v) for v in values]


def blank(data=0x123, eol=0):
    return [(0, eol, data)]


def frame(lines):
    transfers = []
    for number, line in enumerate(lines):
        for position, data in enumerate(line):
            transfers.append((int(number == 0 and position == 0), int(position == len(line) - 1), data))
    return transfers


class Content:
    def __init__(self, seed):
        self.state = seed

    def bits(self, count):
        value = 0
        for _ in range(0, count, 32):
            self.state = (self.state * 6364136223846793005 + 1442695040888963407) % (1 << 64)
            value = (value << 32) | (self.state >> 32)
        return value & ((1 << count) - 1)

    def lines(self, width, height, lengths=None):
        lengths = lengths or [width // 4] * height
        return [[self.bits(120) for _ in range(length)] for length in lengths]

    def tables(self):
        return [[make_entry(self.bits(10), self.bits(9), self.bits(9)) for _ in range(64)]
                for _ in range(3)]


def setup(content, tables, decays, weights, control=1, width=16, height=2):
    transfers = packet(TABLE, [entry for color in tables for entry in color])
    values = [0] * 0x2C
    for color in range(3):
        for term in range(len(decays[color])):
            values[16 * color + term] = decays[color][term]
            values[16 * color + 8 + term] = weights[color][term]
    transfers += packet(DECAY, values)
    transfers += packet(CONTROL, [control, width, height])
    return transfers


def expected_frame(lines, memory, width, zero, frame_count, tables, decays, weights, count=3):
    """Independent per-column walk of one compensated frame: returns outputs, drains, memory."""
    memory = list(memory)
    per_line = width // 4
    outputs, drains = [], []
    for number, line in enumerate(lines):
        words = memory[number * per_line:(number + 1) * per_line]
        for index, data in enumerate(line):
            pixels = isc_ref.transfer_pixels(data)
            if index < per_line:
                for lane in range(4):
                    address = 4 * (index // 4) + lane
                    member = index % 4
                    state = (words[address] >> (32 * member)) & 0xFFFFFFFF
                    pixels[lane], new_slice = isc_ref.compensate_pixel(
                        pixels[lane], state, tables, decays, weights, index, frame_count, count, zero)
                    slices = isc_ref.word_slices(words[address])
                    slices[member] = new_slice
                    words[address] = isc_ref.make_word(slices)
            outputs.append((int(number == 0 and index == 0), int(index == len(line) - 1),
                            isc_ref.make_transfer(pixels)))
        for position, word in enumerate(words):
            drains.append((int(number == 0 and position == 0), word))
            memory[number * per_line + position] = word
    return outputs, drains, memory


def coefficients(content, count=3):
    decays = [[content.bits(12) for _ in range(count)] for _ in range(3)]
    weights = [[content.bits(9) for _ in range(count)] for _ in range(3)]
    return decays, weights


# stream rules

def test_bypass_passes_transfers_and_consumes_packets():
    content = Content(1)
    lines = content.lines(16, 2)
    lines[1][1] = packet_header(1, CONTROL)
    stream = blank(0x5) + packet(HEIGHT, [2]) + blank(0x6, eol=1) + frame(lines) + blank(0x7)
    engine = Engine(3, []).push_all(stream)
    assert engine.outputs == blank(0x5) + blank(0x6, eol=1) + frame(lines) + blank(0x7)
    assert engine.drains == []
    assert engine.control == 0 and engine.height == 2


def test_packet_payload_bits_and_unlisted_addresses():
    stream = packet(0x0010, [(0xABCDE << 32) | 0xFFFF0123] + [0] * 3 + [7] * 4)
    stream += packet(0x0003, [1] * 13)
    stream += packet(0x01C0, [5] * 2)
    stream += packet(0x0100, [])
    engine = Engine(3, []).push_all(stream)
    assert engine.decays[0] == [0x123, 0, 0]
    assert engine.weights[0] == [0, 0, 0]
    assert engine.control == 0 and engine.width == 3840 and engine.height == 2160
    assert engine.outputs == []

    engine = Engine(4, []).push_all(packet(0x0013, [9]) + packet(0x001B, [8]))
    assert engine.decays[0][3] == 9 and engine.weights[0][3] == 8


def test_packet_address_runs_on():
    engine = Engine(3, []).push_all(packet(0x01BE, [1, 2, 3]))
    assert engine.tables[2][62:64] == [1, 2]


def test_first_frame_after_entering_takes_zero_state():
    content = Content(2)
    tables = content.tables()
    decays, weights = coefficients(content)
    memory = [content.bits(128) for _ in range(8)]
    first, second = content.lines(16, 2), content.lines(16, 2)
    stream = setup(content, tables, decays, weights) + frame(first) + blank() + frame(second)
    engine = Engine(3, memory).push_all(stream)

    outputs, drains, after_first = expected_frame(first, memory, 16, True, 1, tables, decays, weights)
    more_outputs, more_drains, after_second = expected_frame(second, after_first, 16, False, 2,
                                                             tables, decays, weights)
    assert engine.outputs == outputs + [(0, 0, 0x123)] + more_outputs
    assert engine.drains == drains + more_drains
    assert engine.memory == after_second
    assert [sof for sof, _ in engine.drains] == [1, 0, 0, 0, 0, 0, 0, 0] * 2


def test_drain_order_is_group_then_lane():
    content = Content(3)
    tables = [[make_entry(0, 0, 0)] * 64 for _ in range(3)]
    decays = [[0] * 3 for _ in range(3)]
    memory = [0] * 16
    lines = content.lines(32, 2)
    engine = Engine(3, memory).push_all(setup(content, tables, decays, decays, width=32) + frame(lines))
    assert engine.drains == [(int(i == 0), 0) for i in range(16)]
    assert engine.outputs == frame(lines)

    # a stress of 1023 with the largest decay saturates every code, so each drained
    # word shows which pixels reached it
    tables = [[make_entry(1023, 0, 0)] * 64 for _ in range(3)]
    decays = [[4095] * 3 for _ in range(3)]
    short = content.lines(32, 2, [5, 8])
    engine = Engine(3, memory).push_all(setup(content, tables, decays, decays, width=32) + frame(short))
    full = 0x3FFFFFFF
    assert [word for _, word in engine.drains[:8]] == [isc_ref.make_word([full] * 4)] * 4 + [full] * 4


def test_change_while_compensating_waits_one_frame():
    content = Content(4)
    tables = content.tables()
    decays, weights = coefficients(content)
    memory = [content.bits(128) for _ in range(8)]
    frames = [content.lines(16, 2), content.lines(16, 2), content.lines(32, 2), content.lines(32, 2)]
    stream = setup(content, tables, decays, weights) + frame(frames[0]) + packet(WIDTH, [32])
    stream += frame(frames[1]) + frame(frames[2]) + frame(frames[3])
    engine = Engine(3, memory + [0] * 8).push_all(stream)

    state = memory + [0] * 8
    outputs, drains = [], []
    for number, (lines, width, zero) in enumerate(zip(frames, [16, 16, 32, 32],
                                                     [True, False, True, False])):
        more_outputs, more_drains, state = expected_frame(lines, state, width, zero, number + 1,
                                                          tables, decays, weights)
        outputs += more_outputs
        drains += more_drains
    assert engine.outputs == outputs
    assert engine.drains == drains
    assert len(drains) == 8 + 8 + 16 + 16


def test_height_change_and_clear_state():
    content = Content(5)
    tables = content.tables()
    decays, weights = coefficients(content)
    memory = [content.bits(128) for _ in range(12)]
    frames = [content.lines(16, 3), content.lines(16, 3), content.lines(16, 2),
              content.lines(16, 2), content.lines(16, 2), content.lines(16, 2)]
    stream = setup(content, tables, decays, weights, height=3) + frame(frames[0])
    stream += packet(HEIGHT, [2]) + frame(frames[1]) + frame(frames[2])
    stream += packet(CONTROL, [3]) + frame(frames[3]) + frame(frames[4]) + frame(frames[5])
    engine = Engine(3, memory).push_all(stream)

    state, outputs, drains = memory, [], []
    for number, zero in enumerate([True, False, True, False, True, False]):
        more_outputs, more_drains, state = expected_frame(frames[number], state, 16, zero, number + 1,
                                                          tables, decays, weights)
        outputs += more_outputs
        drains += more_drains
    assert engine.outputs == outputs
    assert engine.drains == drains
    assert engine.control == 1


def test_leaving_and_entering_compensation():
    content = Content(6)
    tables = content.tables()
    decays, weights = coefficients(content)
    memory = [content.bits(128) for _ in range(8)]
    frames = [content.lines(16, 2) for _ in range(5)]
    stream = setup(content, tables, decays, weights) + frame(frames[0])
    stream += packet(CONTROL, [0]) + frame(frames[1]) + frame(frames[2])
    stream += packet(CONTROL, [1]) + frame(frames[3]) + frame(frames[4])
    engine = Engine(3, memory).push_all(stream)

    outputs, drains, state = expected_frame(frames[0], memory, 16, True, 1, tables, decays, weights)
    more_outputs, more_drains, state = expected_frame(frames[1], state, 16, False, 2, tables, decays, weights)
    outputs += more_outputs + frame(frames[2])
    drains += more_drains
    for number, zero in ((3, True), (4, False)):
        more_outputs, more_drains, state = expected_frame(frames[number], state, 16, zero, number + 1,
                                                          tables, decays, weights)
        outputs += more_outputs
        drains += more_drains
    assert engine.outputs == outputs
    assert engine.drains == drains


def test_coefficients_at_frame_start_and_tables_at_once():
    content = Content(7)
    tables = content.tables()
    decays, weights = coefficients(content)
    new_decays, new_weights = coefficients(content)
    new_tables = content.tables()
    memory = [content.bits(128) for _ in range(8)]
    first, second = content.lines(16, 2), content.lines(16, 2)
    values = []
    for color in range(3):
        values += new_decays[color] + [0] * 5 + new_weights[color] + [0] * 5
    stream = setup(content, tables, decays, weights) + frame(first)
    stream += packet(DECAY, values[:-5])
    stream += packet(TABLE, [entry for color in new_tables for entry in color])
    stream += frame(second)
    engine = Engine(3, memory).push_all(stream)

    outputs, drains, state = expected_frame(first, memory, 16, True, 1, tables, decays, weights)
    more_outputs, more_drains, _ = expected_frame(second, state, 16, False, 2,
                                                  new_tables, new_decays, new_weights)
    assert engine.outputs == outputs + more_outputs
    assert engine.drains == drains + more_drains


def test_frame_start_cuts_packet_and_keeps_its_writes():
    content = Content(8)
    tables = content.tables()
    decays, weights = coefficients(content)
    memory = [content.bits(128) for _ in range(4)]
    lines = content.lines(16, 1)
    stream = setup(content, tables, decays, weights, height=1)
    stream += [(0, 0, packet_header(4, DECAY)), (0, 1, 77)] + frame(lines)
    engine = Engine(3, memory).push_all(stream)

    decays[0][0] = 77
    outputs, drains, _ = expected_frame(lines, memory, 16, True, 1, tables, decays, weights)
    assert engine.outputs == outputs
    assert engine.drains == drains


def test_early_end_of_line_keeps_missing_state():
    content = Content(9)
    tables = content.tables()
    decays, weights = coefficients(content)
    memory = [content.bits(128) for _ in range(16)]
    warm = content.lines(32, 2)
    short = content.lines(32, 2, [2, 8])
    stream = setup(content, tables, decays, weights, width=32) + frame(warm) + frame(short)
    engine = Engine(3, memory).push_all(stream)

    _, _, state = expected_frame(warm, memory, 32, True, 1, tables, decays, weights)
    outputs, drains, _ = expected_frame(short, state, 32, False, 2, tables, decays, weights)
    assert engine.outputs[-10:] == outputs
    assert engine.drains[16:] == drains
    assert [word for _, word in drains[4:8]] == state[4:8]
    for lane in range(4):
        slices = isc_ref.word_slices(drains[lane][1])
        assert slices[2:] == isc_ref.word_slices(state[lane])[2:]
        assert slices[:2] != isc_ref.word_slices(state[lane])[:2]


def test_early_end_of_line_in_zero_frame_keeps_missing_codes():
    content = Content(10)
    tables = content.tables()
    decays, weights = coefficients(content)
    memory = [content.bits(128) | (1 << 127) for _ in range(8)]
    lines = content.lines(16, 2, [2, 4])
    engine = Engine(3, memory).push_all(setup(content, tables, decays, weights) + frame(lines))
    for lane in range(4):
        slices = isc_ref.word_slices(engine.drains[lane][1])
        assert slices[2:] == [s & 0x3FFFFFFF for s in isc_ref.word_slices(memory[lane])[2:]]
        assert all(s >> 30 == 0 for s in slices)


def test_over_long_line_passes_extra_transfers():
    content = Content(11)
    tables = content.tables()
    decays, weights = coefficients(content)
    memory = [content.bits(128) for _ in range(8)]
    lines = content.lines(16, 2, [7, 4])
    engine = Engine(3, memory).push_all(setup(content, tables, decays, weights) + frame(lines))

    trimmed = [lines[0][:4], lines[1]]
    outputs, drains, _ = expected_frame(trimmed, memory, 16, True, 1, tables, decays, weights)
    assert engine.drains == drains
    assert engine.outputs[:4] == [(sof, 0, data) for sof, _, data in outputs[:4]]
    assert engine.outputs[4:7] == [(0, int(i == 6), lines[0][i]) for i in range(4, 7)]
    assert engine.outputs[7:] == outputs[4:]


def test_odd_height_and_frame_count_through_bypass():
    content = Content(12)
    tables = content.tables()
    decays, weights = coefficients(content)
    memory = [content.bits(128) for _ in range(12)]
    frames = [content.lines(16, 3) for _ in range(4)]
    stream = setup(content, tables, decays, weights, height=3) + frame(frames[0])
    stream += packet(CONTROL, [0]) + frame(frames[1]) + frame(frames[2])
    stream += packet(CONTROL, [1]) + frame(frames[3])
    engine = Engine(3, memory).push_all(stream)

    _, _, state = expected_frame(frames[0], memory, 16, True, 1, tables, decays, weights)
    _, _, state = expected_frame(frames[1], state, 16, False, 2, tables, decays, weights)
    outputs, drains, _ = expected_frame(frames[3], state, 16, True, 4, tables, decays, weights)
    assert engine.outputs[-12:] == outputs
    assert engine.drains[-12:] == drains
    assert engine.frame_count == 4


def test_early_frame_start():
    content = Content(13)
    tables = content.tables()
    decays, weights = coefficients(content)
    memory = [content.bits(128) for _ in range(96)]
    first = content.lines(64, 6)
    cut = content.lines(64, 6, [16, 16, 5])
    passed, resumed = content.lines(64, 6), content.lines(64, 6)
    cut_transfers = frame(cut)
    cut_transfers[-1] = cut_transfers[-1][:1] + (0,) + cut_transfers[-1][2:]
    stream = setup(content, tables, decays, weights, width=64, height=6) + frame(first)
    stream += cut_transfers + frame(passed) + frame(resumed)
    engine = Engine(3, memory).push_all(stream)

    outputs, drains, state = expected_frame(first, memory, 64, True, 1, tables, decays, weights)
    cut_outputs, cut_drains, cut_state = expected_frame(cut, state, 64, False, 2, tables, decays, weights)
    cut_outputs[-1] = cut_outputs[-1][:1] + (0,) + cut_outputs[-1][2:]
    state = cut_state[:32] + state[32:]
    last_outputs, last_drains, _ = expected_frame(resumed, state, 64, False, 4, tables, decays, weights)
    assert engine.outputs == outputs + cut_outputs + frame(passed) + last_outputs
    assert engine.drains == drains + cut_drains[:32] + last_drains


def test_early_frame_start_near_frame_end_is_timing_dependent():
    content = Content(14)
    tables = content.tables()
    decays, weights = coefficients(content)
    stream = setup(content, tables, decays, weights, height=6) + frame(content.lines(16, 4))
    with pytest.raises(TimingDependent):
        Engine(3, [0] * 24).push_all(stream + frame(content.lines(16, 6)))


def test_settings_write_while_applying_is_timing_dependent():
    content = Content(15)
    tables = content.tables()
    decays, weights = coefficients(content)
    stream = setup(content, tables, decays, weights) + frame(content.lines(16, 2))
    stream += packet(CONTROL, [0]) + frame(content.lines(16, 2))
    with pytest.raises(TimingDependent):
        Engine(3, [0] * 8).push_all(stream + packet(CONTROL, [1]))
    with pytest.raises(TimingDependent):
        Engine(3, [0] * 8).push_all(setup(content, tables, decays, weights) + packet(WIDTH, [32]))


def test_unwritten_table_entry_is_an_error():
    content = Content(16)
    stream = packet(CONTROL, [1, 16, 1]) + frame(content.lines(16, 1))
    with pytest.raises(ValueError):
        Engine(3, [0] * 4).push_all(stream)


# case files

def test_case_file_round_trip(tmp_path):
    content = Content(17)
    tables = content.tables()
    decays, weights = coefficients(content)
    memory = [content.bits(128) for _ in range(8)]
    transfers = setup(content, tables, decays, weights) + frame(content.lines(16, 2))
    parameters = {"width": 16, "height": 2, "frames": 1, "line_blanking": 24,
                  "frame_blanking": 256, "time_constants": 3}
    engine = isc_ref.run_case(parameters, transfers, memory)
    prefix = tmp_path / "tiny"
    isc_ref.write_case(prefix, parameters, transfers, memory, engine)

    assert isc_ref.read_case(prefix) == (parameters, transfers, memory)
    lines = (tmp_path / "tiny.in.hex").read_text().split()
    assert len(lines[0]) == 31 and lines[0].startswith("015cc0f")
    drains = (tmp_path / "tiny.drain.hex").read_text().split()
    assert len(drains) == 8 and all(len(line) == 33 for line in drains) and drains[0][0] == "1"
    assert isc_ref.check_case(str(prefix)) == 0

    (tmp_path / "tiny.drain.hex").write_text("\n".join(drains[:-1]) + "\n")
    assert isc_ref.check_case(str(prefix)) == 1


@pytest.mark.skipif(not (CASES / "workload.param.hex").exists(), reason="no generated cases")
def test_generator_reproduces_committed_cases(tmp_path):
    import gen_cases

    time_constants = isc_ref.read_hex(CASES / "workload.param.hex")[5]
    gen_cases.main(["--time-constants", str(time_constants), "--output", str(tmp_path)])
    for path in sorted(tmp_path.iterdir()):
        assert filecmp.cmp(path, CASES / path.name, shallow=False), path.name
