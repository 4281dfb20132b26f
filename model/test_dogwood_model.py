import os

import pytest

import dogwood_model as dm

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# saturation and shifts

def test_sat_limits():
    assert dm.sat(511, 10) == 511
    assert dm.sat(512, 10) == 511
    assert dm.sat(-512, 10) == -512
    assert dm.sat(-513, 10) == -512
    assert dm.sat(40000, 16) == 32767
    assert dm.sat(-40000, 16) == -32768


def test_arithmetic_shift_rounds_down():
    assert -1 >> 1 == -1
    assert -33 >> 5 == -2
    assert dm.feedback_tap_use((-1, 31)) == (-1, 0)
    assert dm.feedback_tap_use((-32, 32)) == (-1, 1)


def test_tap_rounding_for_multiply():
    assert dm.tap_for_multiply((16384, 0)) == (256, 0)
    assert dm.tap_for_multiply((31, -32)) == (0, 0)
    assert dm.tap_for_multiply((32, -33)) == (1, -1)
    assert dm.tap_for_multiply((32767, -32768)) == (511, -512)


def test_butterfly_rounding():
    assert dm.butterfly_round((127, -128)) == (0, 0)
    assert dm.butterfly_round((128, -129)) == (1, -1)
    assert dm.butterfly_round((1 << 20, -(1 << 20))) == (1023, -1024)


def test_field_packing_round_trip():
    values = [-512, 511, -1, 0]
    word = dm.pack_fields(values, 10)
    assert word == 0x3FF7FE00
    assert dm.unpack_fields(word, 10, 4) == values


# datapath

def test_identity_butterfly_passes_bins():
    inputs = ((-512, 511), (7, -300))
    assert dm.butterfly_bin(dm.identity_word(), inputs) == inputs


def test_butterfly_cross_terms():
    taps = [(0, 0), (0, 16384), (8192, 0), (0, 0)]
    inputs = ((100, 50), (-20, 30))
    assert dm.butterfly_bin(taps, inputs) == ((-30, -20), (50, 25))


def test_butterfly_tap_step():
    product = dm.gradient_product(1, ((1, 1), (256, -256)), ((512, 0), (0, 0)))
    assert product == (131072, 131072)
    assert dm.butterfly_tap_step((0, 0), product, 4) == (512, 512)
    assert dm.butterfly_tap_step((32767, -32768), (1 << 30, -(1 << 30)), 0) == (32767, -32768)
    assert dm.butterfly_tap_step((0, 0), (-1, 1), 4) == (-1, 0)


def test_feedback_tap_step_sign_and_rounding():
    assert dm.feedback_tap_step((0, 0), (1, -1), 6) == (-1, 0)
    assert dm.feedback_tap_step((0, 0), (64, -64), 6) == (-32, 32)
    assert dm.feedback_tap_step((-32768, 32767), (64, -64), 0) == (-32768, 32767)


def test_decision_slicer():
    assert dm.slice_qpsk((0, -1)) == (1, -1)
    assert dm.slice_qpsk((-1, 0)) == (-1, 1)


def test_feedback_filter_with_zero_taps():
    model = dm.DogwoodModel()
    sample = dm.pair_word(((100, -200), (-1, 0)), 11)
    outputs = [model.step(samples=(1, sample | (sample << 44)))["time_error"] for _ in range(4)]
    assert [valid for valid, _ in outputs] == [0, 0, 0, 1]
    errors = dm.pair_fields(outputs[3][1], 11)
    assert errors == ((262, -162), (-361, 362))


# the package's size parameter

def test_multipliers_come_from_the_package():
    assert dm.package_constant("GRADIENT_MULTIPLIERS") == dm.GRADIENT_MULTIPLIERS in (1, 2)
    assert dm.package_constant("PARTITIONS") == dm.PARTITIONS
    assert dm.package_constant("HISTORY_SLOTS") == dm.HISTORY_SLOTS
    assert dm.package_constant("MAX_ERROR_OFFSET") == dm.MAX_ERROR_OFFSET
    assert all(partition.multipliers == dm.GRADIENT_MULTIPLIERS for partition in dm.DogwoodModel().partitions)


@pytest.mark.parametrize("text", [
    "package p;\n  localparam int PASSES = 2;\nendpackage\n",
    "package p;\n  // localparam int GRADIENT_MULTIPLIERS = 2;\nendpackage\n",
    "package p;\n  localparam int GRADIENT_MULTIPLIERS = 4 / 2;\nendpackage\n",
    "package p;\n  localparam int GRADIENT_MULTIPLIERS = 1;\n  localparam int GRADIENT_MULTIPLIERS = 2;\nendpackage\n",
])
def test_package_without_a_plain_value_fails(tmp_path, text):
    package = tmp_path / "dogwood_pkg.sv"
    package.write_text(text)
    with pytest.raises(RuntimeError):
        dm.package_constant("GRADIENT_MULTIPLIERS", str(package))


def test_unsupported_multipliers_fail():
    with pytest.raises(ValueError):
        dm.DogwoodModel(3)


# pairing and the update

MULTIPLIERS = (1, 2)

# taps written by each pass (0 Hxx, 1 Hxy, 2 Hyx, 3 Hyy)
PASS_TABLE = {1: [[0], [1], [2], [3]], 2: [[0, 1], [2, 3]]}


def play_block(error_offset, error_blocks, multipliers, cycles=250, errors=((51, 0), (0, 0)), inputs=(256, 0, 0, 0)):
    model = dm.DogwoodModel(multipliers)
    model.write(0x7000, 1)
    model.write(0x7008, error_offset)
    bins = dm.pack_fields(list(inputs) * 8, 10)
    error_word = sum(dm.pair_word(errors, 11) << (44 * p) for p in range(8))
    error_valid = set()
    for first, beats in error_blocks:
        error_valid.update(range(first, first + beats))
    starts = {first for first, _ in error_blocks}
    outputs = []
    shadows = {}
    for cycle in range(cycles):
        outputs.append(model.step((1, int(cycle % 32 == 0), bins),
                                  (int(cycle in error_valid), int(cycle in starts), error_word)))
        if cycle % 32 == 31:
            shadows[cycle // 32] = [model.read(0x8A00 + 4 * tap)[0] for tap in range(4)]
    return model, outputs, shadows


def counters(model):
    return [model.read(0x8010 + 4 * index)[0] for index in range(5)]


# the later selections of the eight blocks get no error block, so each of them is cancelled

def unpaired(multipliers):
    return len(range(0, 8, 4 // multipliers)) - 1


@pytest.mark.parametrize("multipliers", MULTIPLIERS)
def test_error_paired_at_exact_offset(multipliers):
    model, outputs, _ = play_block(10, [(18, 32)], multipliers)
    assert counters(model) == [0, 0, unpaired(multipliers), 0, 1]
    assert model.read(0x800C)[0] == 0x4
    assert model.read(0x8800)[0] == 16384 + 51
    assert model.read(0x8A00)[0] == 16384
    assert model.read(0x8810)[0] == 16384 + 51

    # the error completes in block 1, so the passes run from block 2 and the new taps equalize the next block
    swap = 32 * (2 + 4 // multipliers)
    assert dm.pair_fields(outputs[swap - 1 + 8]["butterfly"][2], 11)[0] == (256, 0)
    assert dm.pair_fields(outputs[swap + 8]["butterfly"][2], 11)[0] == (257, 0)


@pytest.mark.parametrize("multipliers", MULTIPLIERS)
def test_each_pass_writes_its_taps(multipliers):
    errors = ((51, 0), (0, -51))
    model, _, shadows = play_block(10, [(18, 32)], multipliers, errors=errors, inputs=(256, 0, 0, 256))
    identity = [16384, 0, 0, 16384]
    stepped = [16384 + 51, 0xFFCD0000, 0xFFCD0000, 16384 - 51]
    assert shadows[1] == identity
    for index in range(len(PASS_TABLE[multipliers]) - 1):
        written = [tap for done in PASS_TABLE[multipliers][:index + 1] for tap in done]
        expected = [stepped[tap] if tap in written else identity[tap] for tap in range(4)]
        assert shadows[2 + index] == expected, index
    assert [model.read(0x8800 + 4 * tap)[0] for tap in range(4)] == stepped
    assert counters(model)[4] == 1


@pytest.mark.parametrize("multipliers", MULTIPLIERS)
def test_error_one_cycle_late_is_dropped(multipliers):
    model, _, _ = play_block(10, [(19, 32)], multipliers)
    assert counters(model) == [1, 0, 1 + unpaired(multipliers), 0, 0]


@pytest.mark.parametrize("multipliers", MULTIPLIERS)
def test_short_error_block_cancels(multipliers):
    model, _, _ = play_block(10, [(18, 20), (38, 32)], multipliers)
    assert counters(model) == [1, 0, 1 + unpaired(multipliers), 0, 0]


# registers

def test_register_map():
    model = dm.DogwoodModel()
    assert model.read(0x0000) == (0x44464531, dm.OKAY)
    assert model.read(0x000C) == (362, dm.OKAY)
    assert model.read(0x8008) == (64, dm.OKAY)
    assert model.read(0xF004) == (4, dm.OKAY)
    assert model.read(0x0010) == (0, dm.SLVERR)
    assert model.read(0x802C) == (0, dm.SLVERR)
    assert model.write(0x7008, 100) == dm.OKAY
    assert model.read(0xB008) == (100, dm.OKAY)
    assert model.write(0x0004, 1, strobe=0x3) == dm.SLVERR
    assert model.read(0x0004) == (0, dm.OKAY)
    assert model.write(0x0000, 5) == dm.OKAY
    assert model.read(0x8800) == (16384, dm.OKAY)
    assert model.read(0x8A0C) == (16384, dm.OKAY)
    assert model.read(0x8804) == (0, dm.OKAY)


# vector sets

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def split(word, data_bits, with_start=True):
    if with_start:
        return (word >> (data_bits + 1)) & 1, (word >> data_bits) & 1, word & ((1 << data_bits) - 1)
    return (word >> data_bits) & 1, word & ((1 << data_bits) - 1)


@pytest.mark.parametrize("name", ["framing", "pause", "roundtrip"])
def test_vector_set_replays(name):
    folder = os.path.join(CASES_DIR, name)
    model = dm.DogwoodModel()
    with open(os.path.join(folder, "config.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "W":
                assert model.write(int(fields[1], 16), int(fields[2], 16)) == dm.OKAY
            elif fields[0] == "CYCLES":
                cycles = int(fields[1])
            elif fields[0] == "DRAIN":
                drain = int(fields[1])

    files = {key: read_hex(os.path.join(folder, key + ".hex"))
             for key in ("bins", "freq_error", "samples", "butterfly", "time_error", "symbols")}
    assert all(len(lines) == cycles for lines in files.values())

    for cycle in range(cycles):
        outputs = model.step(split(files["bins"][cycle], 320), split(files["freq_error"][cycle], 352),
                             split(files["samples"][cycle], 88, False))
        assert outputs["butterfly"] == split(files["butterfly"][cycle], 352), cycle
        assert outputs["time_error"] == split(files["time_error"][cycle], 88, False), cycle
        assert outputs["symbols"] == split(files["symbols"][cycle], 80, False), cycle
    for _ in range(drain):
        model.step()

    with open(os.path.join(folder, "final.txt")) as handle:
        for line in handle:
            _, address, data = line.split()
            assert model.read(int(address, 16)) == (int(data, 16), dm.OKAY), line
