# ============================================================================
# test_model.py : checks of the reference model against the specification
# ============================================================================

import cmath
import math
import pathlib
import random
import re
import sys
from fractions import Fraction

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import bfx_model as bfx
import gen_vectors

W = bfx.WEIGHT_WIDTH
WIDTHS = range(10, 15)
MODULUS = 1 << 24
VECTORS = ROOT / "tests" / "cases" / "vectors"


def nearest(value):
    return math.floor(value + Fraction(1, 2))


def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def word(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def enabled_carrier(width=W):
    carrier = bfx.Carrier(width)
    for lane in range(2):
        for i, entry in enumerate(bfx.quarter_wave_table()):
            carrier.write(0x100 + 0x100 * lane + i, entry)
    for bank in range(2):
        for lane in range(2):
            for g in range(34):
                for j in range(8):
                    carrier.write(0x800 + 0x400 * lane + 16 * g + j, 0)
        carrier.write(0x001, 1)
    carrier.write(0x000, 1)
    return carrier


# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------

def test_sizes_follow_package():
    text = (ROOT / "rtl" / "bfx_pkg.sv").read_text()
    values = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
    assert int(values["WEIGHT_WIDTH"]) == bfx.WEIGHT_WIDTH
    assert bfx.WEIGHT_WIDTH in WIDTHS
    assert int(values["TONES"]) == bfx.TONES
    assert int(values["GROUP_TONES"]) == bfx.GROUP_TONES
    assert int(values["GROUPS"]) == bfx.GROUPS
    assert int(values["LANE_SUBS"]) == bfx.LANE_SUBARRAYS
    assert int(values["CENTER_BIN"]) == bfx.CENTER_BIN
    assert int(values["ROT_WIDTH"]) == bfx.ROT_WIDTH
    assert int(values["ROT_LIMIT"]) == bfx.ROT_LIMIT
    assert int(values["PHASE_WIDTH"]) == bfx.PHASE_WIDTH


# ----------------------------------------------------------------------------
# Phase
# ----------------------------------------------------------------------------

def test_phase_matches_per_bin():
    rng = random.Random(1)
    slopes = [(-(32 * r)) % MODULUS for r in range(512)]
    slopes += [rng.getrandbits(24) for _ in range(64)] + [1, MODULUS - 1, MODULUS // 2]
    for slope in slopes:
        expected = [((t - 396) * slope) % MODULUS for t in range(792)]
        assert bfx.phase_ramp(slope) == expected, f"slope {slope:#x}"


# The ramp carries the residue and the rotation n carries whole samples, so
# together they must give the phase of the full delay d at every bin.
@pytest.mark.parametrize("delays", [(5631, 5632), (511, 512), (36351, 36352)])
def test_phase_continuous_across_residue_wrap(delays):
    top = bfx.Top()
    for s, delay in enumerate(delays):
        top.write(0x0040 + s, delay)
    rotations = top.rotations(0)
    slopes = top.slopes(0)

    totals = []
    for s, delay in enumerate(delays):
        ramp = bfx.phase_ramp(slopes[s])
        total = []
        for t in range(792):
            rotation_phase = (-(t - 396) * rotations[s] * (MODULUS // 1024)) % MODULUS
            total.append((ramp[t] + rotation_phase) % MODULUS)
            assert total[t] == (-(t - 396) * 32 * delay) % MODULUS, f"d {delay} tone {t}"
        totals.append(total)

    for t in range(792):
        step = (totals[1][t] - totals[0][t] + MODULUS // 2) % MODULUS - MODULUS // 2
        assert abs(step) <= 396 * 32


def test_residue_wrap_split():
    top = bfx.Top()
    top.write(0x0040, 5631)
    top.write(0x0041, 5632)
    assert top.read(0x0040) == 5631 | (10 << 16)
    assert top.read(0x0041) == 5632 | (11 << 16)
    assert top.slopes(0)[:2] == [MODULUS - 32 * 511, 0]


# ----------------------------------------------------------------------------
# Phasor
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("width", WIDTHS)
def test_phasor_angle(width):
    table = bfx.quarter_wave_table()
    amplitude = 32767 / (1 << (16 - width))
    resolution = amplitude * 2 * math.pi / 1024
    rng = random.Random(width)
    for step in range(1024):
        for low in (0, rng.getrandbits(14), (1 << 14) - 1):
            phase = (step << 14) | low
            real, imag = bfx.phasor(table, phase, width)

            # against the table's own angle, within one LSB
            coarse = amplitude * cmath.exp(2j * math.pi * step / 1024)
            assert abs(real - coarse.real) < 1.1 and abs(imag - coarse.imag) < 1.1, \
                f"phase {phase:#x}"

            # against the true angle, within the table's resolution
            fine = amplitude * cmath.exp(2j * math.pi * phase / MODULUS)
            assert abs(complex(real, imag) - fine) < resolution + 1.6, f"phase {phase:#x}"


def test_phasor_negation_saturates():
    table = [word(-32768, -32768)] * 256
    lowest = -(1 << (W - 1))
    highest = (1 << (W - 1)) - 1
    assert bfx.phasor(table, 0 << 22, W) == (lowest, lowest)
    assert bfx.phasor(table, 1 << 22, W) == (highest, lowest)
    assert bfx.phasor(table, 2 << 22, W) == (highest, highest)
    assert bfx.phasor(table, 3 << 22, W) == (lowest, highest)


# ----------------------------------------------------------------------------
# Combined weight and output
# ----------------------------------------------------------------------------

def exact_combined(weight, rotor, width):
    real = weight[0] * rotor[0] - weight[1] * rotor[1]
    imag = weight[0] * rotor[1] + weight[1] * rotor[0]
    scale = 1 << (width - 1)
    return (Fraction(real, scale), Fraction(imag, scale))


def sign(value):
    return (value > 0) - (value < 0)


def test_unit_weight_at_45_degrees():
    assert bfx.combine((1448, 1448), (1448, 1448), 12) == (0, 2048)
    assert bfx.combine((1448, 1448), (-1448, -1448), 12) == (0, -2048)
    assert bfx.combine((1448, -1448), (1448, -1448), 12) == (0, -2048)
    assert bfx.combine((-1448, 1448), (1448, -1448), 12) == (0, 2048)


@pytest.mark.parametrize("width", WIDTHS)
@pytest.mark.parametrize("kind", ["unit", "full"])
def test_combined_weight_does_not_wrap(width, kind):
    scale = 1 << (width - 1)
    if kind == "unit":
        magnitude = math.floor(scale / math.sqrt(2.0) + 0.5)
    else:
        magnitude = scale - 1
    table = bfx.quarter_wave_table()

    for signs in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
        weight = (signs[0] * magnitude, signs[1] * magnitude)
        for step in range(1024):
            rotor = bfx.phasor(table, step << 14, width)
            combined = bfx.combine(weight, rotor, width)
            for value, exact in zip(combined, exact_combined(weight, rotor, width)):
                assert abs(value - exact) <= Fraction(1, 2), f"w {weight} p {rotor}"
                if abs(exact) >= 1:
                    assert sign(value) == sign(exact), f"w {weight} p {rotor}"


@pytest.mark.parametrize("width", WIDTHS)
def test_combined_weight_saturates(width):
    lowest = -(1 << (width - 1))
    top = (1 << width) - 1
    assert bfx.combine((lowest, lowest), (lowest, lowest), width) == (0, top)
    assert bfx.combine((lowest, -lowest - 1), (lowest, lowest), width)[0] == top


@pytest.mark.parametrize("width", WIDTHS)
def test_rounding_of_products(width):
    rng = random.Random(100 + width)
    scale = 1 << (width - 1)
    half = 1 << (width - 1)
    for _ in range(4000):
        weight = (rng.randrange(-half, half), rng.randrange(-half, half))
        rotor = (rng.randrange(-half, half), rng.randrange(-half, half))
        expected = tuple(clamp(nearest(v), width + 1) for v in exact_combined(weight, rotor, width))
        assert bfx.combine(weight, rotor, width) == expected

        sample = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        combined = (rng.randrange(-2 * half, 2 * half), rng.randrange(-2 * half, 2 * half))
        real = sample[0] * combined[0] - sample[1] * combined[1]
        imag = sample[0] * combined[1] + sample[1] * combined[0]
        expected = (clamp(nearest(Fraction(real, scale)), 16), clamp(nearest(Fraction(imag, scale)), 16))
        assert bfx.apply_weight(sample, combined, width) == expected

    assert bfx.apply_weight((-32768, -32768), (0, 2 * half - 1), width) == (32767, -32768)
    assert bfx.apply_weight((32767, 0), (half, 0), width) == (32767, 0)
    assert bfx.apply_weight((-32768, 0), (half, 0), width) == (-32768, 0)


# ----------------------------------------------------------------------------
# Delay split
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("rot_max", [72, 40, 1])
def test_delay_split_edges(rot_max):
    limit = 512 * rot_max
    cases = {
        0: (0, 0, False),
        511: (0, 511, False),
        512: (1, 0, False) if rot_max > 1 else (1, 0, True),
        limit - 1: (rot_max - 1, 511, False),
        limit: (rot_max, 0, True),
        65535: (rot_max, 0, True),
    }
    top = bfx.Top()
    top.write(0x0002, rot_max)
    for s, (delay, (n, residue, saturated)) in enumerate(sorted(cases.items())):
        assert bfx.split_delay(delay, rot_max) == (n, residue, saturated), f"d {delay}"
        top.write(0x0040 + 16 * 3 + s, delay)
        assert top.read(0x0040 + 16 * 3 + s) == delay | (n << 16) | (int(saturated) << 31)
        assert top.slopes(3)[s] == (-(32 * residue)) % MODULUS
        assert top.rotations(3)[s] == n


def test_rot_max_register():
    top = bfx.Top()
    assert top.read(0x0002) == 72
    top.write(0x0040, 65535)
    top.write(0x0041, 30000)
    top.write(0x0002, 50)
    assert top.read(0x0002) == 50
    assert top.read(0x0040) == 65535 | (50 << 16) | (1 << 31)
    assert top.read(0x0041) == 30000 | (50 << 16) | (1 << 31)
    top.write(0x0002, 100)
    assert top.read(0x0002) == 72
    assert top.read(0x0041) == 30000 | (58 << 16)


# second-review case 6: a ROT_MAX change reaches entries already written
def test_rot_max_applies_to_stored_entries():
    top = bfx.Top()
    top.write(0x0040, 30720)
    assert top.rotations(0)[0] == 60
    top.write(0x0002, 40)
    assert top.rotations(0)[0] == 40
    assert top.slopes(0)[0] == 0
    assert top.read(0x0040) >> 31 == 1
    top.write(0x0002, 72)
    assert top.rotations(0)[0] == 60
    assert top.read(0x0040) >> 31 == 0


def test_rotation_word_layout():
    top = bfx.Top()
    for s in range(16):
        top.write(0x0040 + 16 * 2 + s, 512 * (4 * s + 3) + s)
    word = top.rotation_word(2)
    for s in range(16):
        assert (word >> (7 * s)) & 0x7F == 4 * s + 3
    assert word >> 112 == 0


# ----------------------------------------------------------------------------
# Weight interpolation
# ----------------------------------------------------------------------------

def test_interpolation_factor():
    for k in range(24):
        assert bfx.interpolation_factor(k) == nearest(Fraction(1024 * k, 24))
    assert [bfx.interpolation_factor(k) for k in (0, 1, 12, 23)] == [0, 43, 512, 981]


@pytest.mark.parametrize("width", WIDTHS)
def test_interpolation_between_end_points(width):
    lowest = -(1 << (width - 1))
    highest = (1 << (width - 1)) - 1
    points = [lowest, lowest + 1, -1, 0, 1, highest - 1, highest]
    for low in points:
        for high in points:
            previous = low
            for k in range(24):
                value = bfx.interpolate_component(low, high, k)
                assert min(low, high) <= value <= max(low, high), f"{low} {high} k {k}"
                assert (value - previous) * sign(high - low) >= 0
                previous = value
            assert bfx.interpolate_component(low, high, 0) == low


def test_tone_791_interpolates_toward_last_group():
    carrier = enabled_carrier()
    highest = (1 << (W - 1)) - 1
    lowest = -(1 << (W - 1))
    shift = 16 - W
    carrier.write(0x000, 0)
    carrier.write(0x800 + 0x400 + 16 * 33 + 0, word(highest << shift, lowest << shift))
    carrier.write(0x800 + 0x400 + 16 * 33 + 1, 0)
    carrier.write(0x800 + 0x400 + 16 * 33 + 2, 0)
    carrier.write(0x800 + 0x400 + 16 * 33 + 3, 0)
    carrier.write(0x001, 1)

    assert carrier.interpolated_weight(8, 768) == (0, 0)
    expected = ((highest * 981 + 512) >> 10, (lowest * 981 + 512) >> 10)
    assert carrier.interpolated_weight(8, 791) == expected
    assert 0 < expected[0] < highest and lowest < expected[1] < 0
    assert carrier.interpolated_weight(9, 791) == (0, 0)


# ----------------------------------------------------------------------------
# Weight memory and registers
# ----------------------------------------------------------------------------

def test_weight_word_layout():
    carrier = bfx.Carrier()
    fields = [0x11111111 * (f + 1) for f in range(4)]
    for f in range(4):
        carrier.write(0x800 + 0x400 * 1 + 16 * 5 + 4 + f, fields[f])
    expected = sum(field << (32 * f) for f, field in enumerate(fields))
    assert carrier.weight_word(1, 128 + 2 * 5 + 1) == expected
    assert carrier.weight_word(1, 2 * 5 + 1) is None
    assert carrier.weight_word(0, 128 + 2 * 5 + 1) is None

    # staged fields kept for the next word
    carrier.write(0x800 + 0x400 * 1 + 16 * 6 + 7, 0xCAFEF00D)
    assert carrier.weight_word(1, 128 + 2 * 6 + 1) == (expected & ((1 << 96) - 1)) | (0xCAFEF00D << 96)

    carrier.write(0x001, 0)
    assert carrier.read(0x001) == 1
    shift = 16 - W
    for f in range(4):
        assert carrier.weight(8 + 4 + f, 5)[0] == bfx.to_signed(fields[f], 16) >> shift
        assert carrier.weight(8 + 4 + f, 5)[1] == bfx.to_signed(fields[f] >> 16, 16) >> shift


def test_register_map():
    top = bfx.Top()
    assert top.read(0x0000) == 0x42465801
    assert top.read(0x0004) == 0

    top.write(0x32FF, 0x12345678)
    assert top.carriers[2].phasor_tables[1][255] == 0x12345678
    assert top.read(0x32FF) == 0x12345678
    top.write(0x1100, 0x0000ABCD)
    assert top.carriers[0].phasor_tables[0][0] == 0x0000ABCD

    for j in range(4, 8):
        top.write(0x4E10 + j, 0x01010101 * j)
    assert top.carriers[3].weight_word(1, 128 + 67) >> 96 == 0x07070707
    assert top.read(0x4E17) == 0

    top.write(0x5010 + 15, 3)
    assert [top.read(0x1000 * (c + 1) + 0x01F) for c in range(4)] == [3] * 4
    assert top.read(0x501F) == 0

    top.write(0x007F, 1000)
    assert top.read(0x007F) == 1000 | (1 << 16)
    assert top.delays[3][15] == 1000

    top.write(0x5000, 1)
    assert top.read(0x0001) == 0xF


def test_bank_swap_and_refusals():
    carrier = enabled_carrier()
    assert carrier.read(0x001) == 0

    # pending while enabled
    carrier.write(0x010, 2)
    carrier.write(0x001, 1)
    assert carrier.read(0x001) == 0b10
    carrier.write(0x800, 0x7FF07FF0)
    carrier.write(0x010, 1)
    assert carrier.read(0x002) == 1
    assert carrier.read(0x010) == 2

    # phasor locked while enabled
    carrier.write(0x100, 0)
    assert carrier.read(0x002) == 3
    assert carrier.read(0x100) == 0
    carrier.write(0x002, 1)
    assert carrier.read(0x002) == 2

    # swap at the next symbol
    carrier.symbol([0] * 792)
    assert carrier.read(0x001) == 1
    assert carrier.read(0x020) == 2
    carrier.write(0x001, 1)
    carrier.write(0x000, 0)
    assert carrier.read(0x001) == 0
    assert carrier.read(0x100) == bfx.quarter_wave_table()[0]


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def test_streams_against_float():
    rng = random.Random(7)
    top = bfx.Top()
    table = bfx.quarter_wave_table()
    weights = [[rng.getrandbits(32) for _ in range(34)] for _ in range(16)]
    layers = [rng.randrange(4) for _ in range(16)]
    delays = [rng.randrange(1 << 16) for _ in range(16)]
    base = 0x1000 + 0x1000 * 2

    for lane in range(2):
        for i in range(256):
            top.write(base + 0x100 + 0x100 * lane + i, table[i])
        for g in range(34):
            for j in range(8):
                top.write(base + 0x800 + 0x400 * lane + 16 * g + j, weights[8 * lane + j][g])
    for s in range(16):
        top.write(base + 0x010 + s, layers[s])
        top.write(0x0040 + 16 * 2 + s, delays[s])
    top.write(base + 0x001, 1)
    top.write(base + 0x000, 1)

    tones = [rng.getrandbits(128) for _ in range(792)]
    streams, rotation = top.symbol(2, tones)

    scale = 1 << (W - 1)
    amplitude = 32767 / (1 << (16 - W))
    for s in range(16):
        d = delays[s]
        n, residue = (d >> 9, d & 511) if d < 512 * 72 else (72, 0)
        assert (rotation >> (7 * s)) & 0x7F == n
        slope = (-(32 * residue)) % MODULUS
        stream = streams[s // 8]
        for t in range(792):
            tag, data = stream[8 * t + s % 8]
            assert tag == s | (16 if t == 0 else 0)

            group, k = divmod(t, 24)
            low = complex(*[bfx.to_signed(weights[s][group] >> h, 16) >> (16 - W) for h in (0, 16)])
            high = complex(*[bfx.to_signed(weights[s][group + 1] >> h, 16) >> (16 - W) for h in (0, 16)])
            weight = low + (high - low) * k / 24
            phase = (((t - 396) * slope) % MODULUS) >> 14 << 14
            rotor = amplitude * cmath.exp(2j * math.pi * phase / MODULUS)
            sample = complex(*[bfx.to_signed(tones[t] >> (32 * layers[s] + h), 16) for h in (0, 16)])
            output = sample * (weight * rotor / scale) / scale

            real = bfx.to_signed(data, 16)
            imag = bfx.to_signed(data >> 16, 16)
            # K[k] carries 10 fraction bits, whatever the weight width
            tolerance = 1 + (abs(sample.real) + abs(sample.imag)) * (4 / scale + 1 / 1024)
            assert abs(real - min(32767, max(-32768, output.real))) <= tolerance, f"s {s} t {t}"
            assert abs(imag - min(32767, max(-32768, output.imag))) <= tolerance, f"s {s} t {t}"


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def test_vectors_are_current():
    files = gen_vectors.build()
    names = {"regs.hex"} | {f"tones_c{c}.hex" for c in range(4)}
    names |= {f"rotation_c{c}.hex" for c in range(4)} | {f"expect_s{k}.hex" for k in range(8)}
    assert set(files) == names
    for name, text in files.items():
        path = VECTORS / name
        assert path.exists(), f"{name} missing, run model/gen_vectors.py"
        assert path.read_text() == text, f"{name} stale, run model/gen_vectors.py"


def test_vector_file_format():
    digits = {"regs": 12, "tones": 32, "rotation": 28, "expect": 10}
    for path in sorted(VECTORS.glob("*.hex")):
        lines = path.read_text().splitlines()
        assert lines[0] == "// generated by model/gen_vectors.py; do not edit"
        data = [line for line in lines if not line.startswith("//")]
        count = int(data[0], 16)
        assert count == len(data) - 1, path.name
        width = digits[path.name.split("_")[0].split(".")[0]]
        assert all(len(line) == width for line in data[1:]), path.name
        if path.name.startswith("expect"):
            stream = int(path.name[8])
            assert count == 792 * 8
            tags = [int(line, 16) >> 32 for line in data[1:]]
            assert tags == [(8 * (stream % 2) + j) | (16 if t == 0 else 0)
                            for t in range(792) for j in range(8)]
