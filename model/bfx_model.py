# ============================================================================
# bfx_model.py : bit-exact reference model of vinita-bfx
# ============================================================================

import math
import pathlib
import re

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "bfx_pkg.sv"


def read_weight_width(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+WEIGHT_WIDTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"WEIGHT_WIDTH not found in {path}")
    width = int(match.group(1))
    if not 3 <= width <= 16:
        raise RuntimeError(f"WEIGHT_WIDTH {width} out of range in {path}")
    return width


WEIGHT_WIDTH = read_weight_width()

CARRIERS       = 4
LANES          = 2
LANE_SUBARRAYS = 8
SUBARRAYS      = 16
LAYERS         = 4
TONES          = 792
GROUP_TONES    = 24
GROUPS         = 34
CENTER_BIN     = 396

PHASE_WIDTH    = 24
PHASE_MODULUS  = 1 << PHASE_WIDTH
TABLE_ENTRIES  = 256
SAMPLE_WIDTH   = 16

ROT_WIDTH      = 7
ROT_LIMIT      = 72
DELAY_WIDTH    = 16
DELAY_FRACTION = 9
RESIDUE_SLOPE  = 32

BANK_STRIDE    = 128
MEMORY_WORDS   = 256

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID_VALUE         = 0x42465801

REG_ID           = 0x0000
REG_STATUS       = 0x0001
REG_ROT_MAX      = 0x0002
REG_ERROR        = 0x0003
REG_DELAY        = 0x0040
PARTITION_BASE   = 0x1000
PARTITION_STRIDE = 0x1000
BROADCAST_BASE   = 0x5000
WINDOW_WORDS     = 0x1000

CTRL             = 0x000
BANK             = 0x001
PERROR           = 0x002
LAYER_NEXT       = 0x010
LAYER_ACTIVE     = 0x020
PHASOR           = 0x100
PHASOR_STRIDE    = 0x100
WEIGHT           = 0x800
WEIGHT_STRIDE    = 0x400


def delay_address(carrier, subarray):
    return REG_DELAY + 16 * carrier + subarray


def partition_address(carrier, register):
    return PARTITION_BASE + PARTITION_STRIDE * carrier + register


def broadcast_address(register):
    return BROADCAST_BASE + register


def phasor_register(lane, index):
    return PHASOR + PHASOR_STRIDE * lane + index


def weight_register(lane, group, subarray):
    return WEIGHT + WEIGHT_STRIDE * lane + 16 * group + subarray


def layer_next_register(subarray):
    return LAYER_NEXT + subarray


def layer_active_register(subarray):
    return LAYER_ACTIVE + subarray


# word 128b + 2g + q holds subarrays 4q to 4q+3 of the lane
def weight_word_address(bank, group, quad):
    return BANK_STRIDE * bank + 2 * group + quad


# ----------------------------------------------------------------------------
# Words and fixed point
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# real part in [15:0], imaginary part in [31:16]
def unpack(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack(value):
    real, imag = value
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


# top W bits of each half
def field_components(word, width=WEIGHT_WIDTH):
    real, imag = unpack(word)
    shift = SAMPLE_WIDTH - width
    return (real >> shift, imag >> shift)


def layer_sample(tone, layer):
    return unpack(tone >> (32 * layer))


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# ----------------------------------------------------------------------------
# Weight interpolation
# ----------------------------------------------------------------------------

def interpolation_factor(k):
    return (1024 * k + 12) // GROUP_TONES


INTERPOLATION = [interpolation_factor(k) for k in range(GROUP_TONES)]


def interpolate_component(low, high, k):
    difference = high - low
    return low + ((difference * INTERPOLATION[k] + 512) >> 10)


def interpolate(low, high, k):
    return (interpolate_component(low[0], high[0], k),
            interpolate_component(low[1], high[1], k))


# ----------------------------------------------------------------------------
# Phase and phasor
# ----------------------------------------------------------------------------

def phase_start(slope):
    return (-CENTER_BIN * slope) % PHASE_MODULUS


# accumulator form, as the lane computes it
def phase_ramp(slope, tones=TONES):
    phases = []
    phase = phase_start(slope)
    for t in range(tones):
        if t > 0:
            phase = (phase + slope) % PHASE_MODULUS
        phases.append(phase)
    return phases


def phase_index(phase):
    return (phase >> (PHASE_WIDTH - 10)) & (TABLE_ENTRIES - 1)


def phase_quadrant(phase):
    return (phase >> (PHASE_WIDTH - 2)) & 3


def negate(value, width=WEIGHT_WIDTH):
    return saturate(-value, width)


def rotate_quadrant(cosine, sine, quadrant, width=WEIGHT_WIDTH):
    if quadrant == 0:
        return (cosine, sine)
    if quadrant == 1:
        return (negate(sine, width), cosine)
    if quadrant == 2:
        return (negate(cosine, width), negate(sine, width))
    return (sine, negate(cosine, width))


# table entry: sin in [31:16], cos in [15:0]
def phasor(table, phase, width=WEIGHT_WIDTH):
    entry = table[phase_index(phase)]
    if entry is None:
        raise RuntimeError("phasor entry read before it was written")
    cosine, sine = field_components(entry, width)
    return rotate_quadrant(cosine, sine, phase_quadrant(phase), width)


def quarter_wave_table(amplitude=32767):
    table = []
    for i in range(TABLE_ENTRIES):
        angle = 2.0 * math.pi * i / (4 * TABLE_ENTRIES)
        cosine = min(32767, math.floor(math.cos(angle) * amplitude + 0.5))
        sine = min(32767, math.floor(math.sin(angle) * amplitude + 0.5))
        table.append(pack((cosine, sine)))
    return table


# ----------------------------------------------------------------------------
# Products
# ----------------------------------------------------------------------------

# Q2.(W-1), one integer bit more than the operands
def combine(weight, phasor_value, width=WEIGHT_WIDTH):
    product = complex_product(weight, phasor_value)
    return tuple(saturate(round_shift(v, width - 1), width + 1) for v in product)


def apply_weight(sample, combined, width=WEIGHT_WIDTH):
    product = complex_product(sample, combined)
    return tuple(saturate(round_shift(v, width - 1), SAMPLE_WIDTH) for v in product)


# ----------------------------------------------------------------------------
# Delay split and rotation
# ----------------------------------------------------------------------------

def split_delay(delay, rot_max=ROT_LIMIT):
    delay &= (1 << DELAY_WIDTH) - 1
    if delay >= (rot_max << DELAY_FRACTION):
        return (rot_max, 0, True)
    return (delay >> DELAY_FRACTION, delay & ((1 << DELAY_FRACTION) - 1), False)


def residue_slope(residue):
    return (-(RESIDUE_SLOPE * residue)) % PHASE_MODULUS


def rotation_word(rotations):
    word = 0
    for s, n in enumerate(rotations):
        word |= (n & ((1 << ROT_WIDTH) - 1)) << (ROT_WIDTH * s)
    return word


# ----------------------------------------------------------------------------
# Egress words
# ----------------------------------------------------------------------------

def sample_tag(subarray, tone):
    return subarray | (0x10 if tone == 0 else 0)


# {3'b000, tag[4:0], data[31:0]}
def egress_word(tag, data):
    return (tag << 32) | data


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

class Carrier:

    def __init__(self, width=WEIGHT_WIDTH):
        self.width = width
        self.reset()

    def reset(self):
        self.enabled = False
        self.active_bank = 0
        self.swap_pending = False
        self.perror = 0
        self.layer_maps = [[0] * SUBARRAYS, [0] * SUBARRAYS]
        self.slopes = [0] * SUBARRAYS

        # None stands for contents not defined after reset
        self.phasor_tables = [[None] * TABLE_ENTRIES for _ in range(LANES)]
        self.weight_memories = [[None] * MEMORY_WORDS for _ in range(LANES)]
        self.staging = [[None] * 3 for _ in range(LANES)]

    @property
    def inactive_bank(self):
        return 1 - self.active_bank

    @property
    def error(self):
        return self.perror != 0

    # bank swap
    def request_swap(self):
        if self.enabled:
            self.swap_pending = True
        else:
            self.active_bank = self.inactive_bank

    def fetch_point(self):
        if self.swap_pending:
            self.active_bank = self.inactive_bank
            self.swap_pending = False

    # A swap requested while enabled and still pending when the carrier is
    # disabled takes place at the disable, since a disabled carrier swaps at once.
    def set_enable(self, enable):
        if self.enabled and not enable:
            self.fetch_point()
        self.enabled = bool(enable)

    # register writes
    def write(self, register, data):
        data &= 0xFFFFFFFF

        if register == CTRL:
            self.set_enable(data & 1)
        elif register == BANK:
            self.request_swap()
        elif register == PERROR:
            self.perror &= ~data & 3
        elif LAYER_NEXT <= register < LAYER_NEXT + SUBARRAYS:
            if self.swap_pending:
                self.perror |= 1
            else:
                self.layer_maps[self.inactive_bank][register - LAYER_NEXT] = data & 3
        elif PHASOR <= register < PHASOR + LANES * PHASOR_STRIDE:
            lane, index = divmod(register - PHASOR, PHASOR_STRIDE)
            if self.enabled:
                self.perror |= 2
            else:
                self.phasor_tables[lane][index] = data
        elif WEIGHT <= register < WEIGHT + LANES * WEIGHT_STRIDE:
            lane, offset = divmod(register - WEIGHT, WEIGHT_STRIDE)
            group, subarray = divmod(offset, 16)
            if group < GROUPS and subarray < LANE_SUBARRAYS:
                self.write_weight(lane, group, subarray, data)

    def write_weight(self, lane, group, subarray, data):
        if self.swap_pending:
            self.perror |= 1
            return
        quad, field = divmod(subarray, 4)
        if field < 3:
            self.staging[lane][field] = data
            return
        address = weight_word_address(self.inactive_bank, group, quad)
        self.weight_memories[lane][address] = self.staging[lane] + [data]

    # register reads, None where the contents are not defined
    def read(self, register):
        if register == CTRL:
            return int(self.enabled)
        if register == BANK:
            return self.active_bank | (int(self.swap_pending) << 1)
        if register == PERROR:
            return self.perror
        if LAYER_NEXT <= register < LAYER_NEXT + SUBARRAYS:
            return self.layer_maps[self.inactive_bank][register - LAYER_NEXT]
        if LAYER_ACTIVE <= register < LAYER_ACTIVE + SUBARRAYS:
            return self.layer_maps[self.active_bank][register - LAYER_ACTIVE]
        if PHASOR <= register < PHASOR + LANES * PHASOR_STRIDE:
            if self.enabled:
                return 0
            lane, index = divmod(register - PHASOR, PHASOR_STRIDE)
            return self.phasor_tables[lane][index]
        return 0

    # weight SRAM word as 128 bits
    def weight_word(self, lane, address):
        fields = self.weight_memories[lane][address]
        if fields is None or None in fields:
            return None
        word = 0
        for f, field in enumerate(fields):
            word |= field << (32 * f)
        return word

    # weight of subarray s (0 to 15), group g, in the active bank
    def weight(self, subarray, group):
        lane, index = divmod(subarray, LANE_SUBARRAYS)
        quad, field = divmod(index, 4)
        fields = self.weight_memories[lane][weight_word_address(self.active_bank, group, quad)]
        if fields is None or fields[field] is None:
            raise RuntimeError(f"weight of subarray {subarray} group {group} not written")
        return field_components(fields[field], self.width)

    def interpolated_weight(self, subarray, tone):
        group, k = divmod(tone, GROUP_TONES)
        return interpolate(self.weight(subarray, group), self.weight(subarray, group + 1), k)

    def layer(self, subarray):
        return self.layer_maps[self.active_bank][subarray]

    # one output sample, phase given
    def sample(self, subarray, tone, tone_word, phase):
        lane = subarray // LANE_SUBARRAYS
        weight = self.interpolated_weight(subarray, tone)
        rotor = phasor(self.phasor_tables[lane], phase, self.width)
        combined = combine(weight, rotor, self.width)
        return apply_weight(layer_sample(tone_word, self.layer(subarray)), combined, self.width)

    # A pending swap is taken before tone 0, which stands for the first-group
    # fetch at the end of the previous symbol or in the idle gap.
    def symbol(self, tones, slopes=None):
        if not self.enabled:
            raise RuntimeError("carrier disabled")
        if not 0 < len(tones) <= TONES:
            raise ValueError(f"{len(tones)} tones in a symbol")
        self.fetch_point()
        if slopes is not None:
            self.slopes = [slope % PHASE_MODULUS for slope in slopes]

        ramps = [phase_ramp(slope, len(tones)) for slope in self.slopes]
        streams = ([], [])
        for t, tone_word in enumerate(tones):
            for s in range(SUBARRAYS):
                output = self.sample(s, t, tone_word, ramps[s][t])
                streams[s // LANE_SUBARRAYS].append((sample_tag(s, t), pack(output)))
        return streams


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

class Top:

    def __init__(self, width=WEIGHT_WIDTH):
        self.width = width
        self.carriers = [Carrier(width) for _ in range(CARRIERS)]
        self.reset()

    def reset(self):
        for carrier in self.carriers:
            carrier.reset()
        self.rot_max = ROT_LIMIT
        self.error = 0

        # d per carrier and subarray, split when used
        self.delays = [[0] * SUBARRAYS for _ in range(CARRIERS)]

    def write(self, address, data):
        data &= 0xFFFFFFFF

        if address == REG_ROT_MAX:
            self.rot_max = min(data & ((1 << ROT_WIDTH) - 1), ROT_LIMIT)
        elif address == REG_ERROR:
            self.error &= ~data
        elif REG_DELAY <= address < REG_DELAY + CARRIERS * SUBARRAYS:
            carrier, subarray = divmod(address - REG_DELAY, SUBARRAYS)
            delay = data & ((1 << DELAY_WIDTH) - 1)
            self.delays[carrier][subarray] = delay
        elif PARTITION_BASE <= address < BROADCAST_BASE:
            carrier, register = divmod(address - PARTITION_BASE, PARTITION_STRIDE)
            self.carriers[carrier].write(register, data)
        elif BROADCAST_BASE <= address < BROADCAST_BASE + WINDOW_WORDS:
            for carrier in self.carriers:
                carrier.write(address - BROADCAST_BASE, data)

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            enabled = sum(int(p.enabled) << c for c, p in enumerate(self.carriers))
            errors = sum(int(p.error) << c for c, p in enumerate(self.carriers))
            return enabled | (errors << 4)
        if address == REG_ROT_MAX:
            return self.rot_max
        if address == REG_ERROR:
            return self.error
        if REG_DELAY <= address < REG_DELAY + CARRIERS * SUBARRAYS:
            carrier, subarray = divmod(address - REG_DELAY, SUBARRAYS)
            delay = self.delays[carrier][subarray]
            n, _, saturated = split_delay(delay, self.rot_max)
            return delay | (n << 16) | (int(saturated) << 31)
        if PARTITION_BASE <= address < BROADCAST_BASE:
            carrier, register = divmod(address - PARTITION_BASE, PARTITION_STRIDE)
            return self.carriers[carrier].read(register)
        return 0

    def splits(self, carrier):
        return [split_delay(delay, self.rot_max) for delay in self.delays[carrier]]

    def rotations(self, carrier):
        return [split[0] for split in self.splits(carrier)]

    def slopes(self, carrier):
        return [residue_slope(split[1]) for split in self.splits(carrier)]

    def rotation_word(self, carrier):
        return rotation_word(self.rotations(carrier))

    # egress streams 2c and 2c+1 and the rotation word of one symbol
    def symbol(self, carrier, tones):
        rotation = self.rotation_word(carrier)
        streams = self.carriers[carrier].symbol(tones, self.slopes(carrier))
        return streams, rotation
