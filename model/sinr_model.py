"""Bit-exact reference model of the SINR predictor, from ingest beats to result beats.

K is read from the RTL's parameter package. A `lanes` argument overrides it for studies and tests.
"""

import math
import re
from pathlib import Path
from typing import NamedTuple

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "sinr_pkg.sv"


def read_lanes(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"^\s*localparam\b[^;\n]*\bLANES\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if match is None:
        raise ValueError(f"no LANES = N line in {path}")
    return int(match.group(1))


LANES = read_lanes()

# Shape
ELEMENTS = 32
TILES = 8
SUBBANDS = 16
USERS = 16
MAX_LAYERS = 8
SLOTS = 3

# Tile limits
TRUNCATE_SHIFT = 6
ACC_LIMIT = (1 << 27) - 1
ROUND_SHIFT = 12
ROUNDED_MAX = 32767
LEAKAGE_MASK = (1 << 35) - 1

# Post-processor limits
EXP2_MAX = (1 << 36) - 1
SINR_MIN = -2560
SINR_MAX = 10240
SNR_DB_RESET = [(2 * index - 6) * 256 for index in range(16)]

# Product kinds
KIND_LEAK = 0
KIND_SIGNAL = 1
KIND_NORM = 2

# Packet types
PACKET_NOP = 0
PACKET_CONFIG = 1
PACKET_CHANNEL = 2
PACKET_PRECODER = 3
PACKET_GROUP = 4

LOG2_T = [math.floor(1024 * math.log2(1 + index / 64) + 0.5) for index in range(64)] + [1024]
EXP2_T = [math.floor(16384 * 2 ** (index / 64) + 0.5) for index in range(64)] + [32768]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Element packing, I in [15:0] and Q in [31:16]
def pack_element(element):
    return (element[0] & 0xFFFF) | (element[1] & 0xFFFF) << 16


def unpack_element(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_elements(elements):
    data = 0
    for index, element in enumerate(elements):
        data |= pack_element(element) << (32 * index)
    return data


def unpack_elements(data, count):
    return [unpack_element(data >> (32 * index)) for index in range(count)]


# Tile arithmetic
def chunk_count(lanes):
    return -(-ELEMENTS // lanes)


def chunks(vector, lanes):
    """Chunk c holds elements cK..cK+K-1, with zero lanes past element 31."""
    padded = list(vector) + [(0, 0)] * (chunk_count(lanes) * lanes - len(vector))
    return [padded[index:index + lanes] for index in range(0, len(padded), lanes)]


def lane_sum(h, w):
    """Exact sum of conj(h) * w over one chunk, truncated to 24 fractional bits."""
    real = 0
    imag = 0
    for (h_i, h_q), (w_i, w_q) in zip(h, w):
        real += h_i * w_i + h_q * w_q
        imag += h_i * w_q - h_q * w_i
    return real >> TRUNCATE_SHIFT, imag >> TRUNCATE_SHIFT


def sat28(value):
    return max(-ACC_LIMIT, min(ACC_LIMIT, value))


def accumulate(terms):
    """Accumulator value after a product's truncated lane sums, the first one saturated too."""
    acc = 0
    for index, term in enumerate(terms):
        acc = sat28(term if index == 0 else acc + term)
    return acc


def round16(acc):
    return min((acc + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT, ROUNDED_MAX)


def power(acc_re, acc_im):
    return round16(acc_re) ** 2 + round16(acc_im) ** 2


def product_power(h, w, lanes=None):
    sums = [lane_sum(h_chunk, w_chunk) for h_chunk, w_chunk in zip(chunks(h, lanes or LANES), chunks(w, lanes or LANES))]
    return power(accumulate(s[0] for s in sums), accumulate(s[1] for s in sums))


class Op(NamedTuple):
    valid: int
    first: int
    last: int
    kind: int
    tag: int
    h: list
    w: list


class TileResult(NamedTuple):
    tag: int
    signal: int
    leakage: int
    norm: int


class Tile:
    """One tile from its op_ inputs to its res_ outputs, one op per call."""

    def __init__(self):
        self.acc_re = 0
        self.acc_im = 0
        self.signal = 0
        self.leakage = 0

    def step(self, op):
        if not op.valid:
            return None
        real, imag = lane_sum(op.h, op.w)
        self.acc_re = sat28(real if op.first else self.acc_re + real)
        self.acc_im = sat28(imag if op.first else self.acc_im + imag)
        if not op.last:
            return None

        value = power(self.acc_re, self.acc_im)
        if op.kind == KIND_SIGNAL:
            self.signal = value
        elif op.kind == KIND_LEAK:
            self.leakage = (self.leakage + value) & LEAKAGE_MASK
        elif op.kind == KIND_NORM:
            result = TileResult(op.tag, self.signal, self.leakage, value)
            self.signal = 0
            self.leakage = 0
            return result
        else:
            raise ValueError(f"op_kind {op.kind} is not defined")
        return None


def tile_results(ops):
    tile = Tile()
    results = []
    for op in ops:
        result = tile.step(op)
        if result is not None:
            results.append(result)
    return results


# Post-processor arithmetic
def l2(x):
    """log2 of an unsigned x > 0 in Q.10."""
    if x <= 0:
        raise ValueError("l2 needs x > 0")
    exponent = x.bit_length() - 1
    fraction = ((x - (1 << exponent)) << 16) >> exponent
    index = fraction >> 10
    rest = fraction & 1023
    step = LOG2_T[index + 1] - LOG2_T[index]
    return 1024 * exponent + LOG2_T[index] + ((step * rest) >> 10)


def e2(y):
    """2 to the power of a signed Q.10 y, saturated to 36 bits."""
    exponent = y >> 10
    fraction = y - 1024 * exponent
    index = fraction >> 4
    rest = fraction & 15
    mantissa = EXP2_T[index] + (((EXP2_T[index + 1] - EXP2_T[index]) * rest) >> 4)
    if exponent >= 14:
        value = mantissa << (exponent - 14)
    elif 14 - exponent >= 30:
        value = 0
    else:
        value = mantissa >> (14 - exponent)
    return min(value, EXP2_MAX)


def snr_l2(snr_db):
    return (snr_db * 5443) >> 12


def noise(norm, snr_db):
    # Half the log2 of ||h||^4 plus 12 is log2 ||h||^2 in power units
    if norm == 0:
        return 0
    return e2((l2(norm) >> 1) + 12288 - snr_l2(snr_db))


def sinr(signal, leakage, norm, snr_db, offset):
    """SINR in signed Q7.8 dB, clamped to -10 .. +40 dB."""
    if signal == 0:
        return SINR_MIN
    denominator = leakage + noise(norm, snr_db)
    if denominator == 0:
        return SINR_MAX
    value = (((l2(signal) - l2(denominator)) * 3083) >> 12) + offset
    return max(SINR_MIN, min(SINR_MAX, value))


# Packet encoding
def header(kind, group=0, layers=1, user=0):
    return kind | (group & 0xFF) << 8 | (layers - 1) << 16 | (user & 0xF) << 20


def nop_packet():
    return [(header(PACKET_NOP), 1)]


def config_packet(table):
    payload = 0
    for index, value in enumerate(table):
        payload |= (value & 0xFFFF) << (16 * index)
    return [(header(PACKET_CONFIG), 0), (payload, 1)]


def channel_packet(user, vectors):
    """vectors[s] is user's channel on subband s, 32 elements."""
    beats = [(header(PACKET_CHANNEL, user=user), 0)]
    for beat in range(64):
        subband, quarter = divmod(beat, 4)
        beats.append((pack_elements(vectors[subband][8 * quarter:8 * quarter + 8]), int(beat == 63)))
    return beats


def precoder_packet(group, precoders):
    """precoders[j][s] is layer j's precoder on subband s, 32 elements."""
    count = len(precoders)
    beats = [(header(PACKET_PRECODER, group, count), 0)]
    for beat in range(64 * count):
        layer = beat // 64
        subband = (beat // 4) % 16
        quarter = beat % 4
        beats.append((pack_elements(precoders[layer][subband][8 * quarter:8 * quarter + 8]), int(beat == 64 * count - 1)))
    return beats


def group_packet(group, layers):
    """layers holds (user, cqi, offset) for each layer."""
    data = header(PACKET_GROUP, group, len(layers))
    for index, (user, cqi, offset) in enumerate(layers):
        data |= (user | cqi << 4 | (offset & 0xFFFF) << 8) << (64 + 24 * index)
    return [(data, 1)]


class Result(NamedTuple):
    sinr: int
    subband: int
    layer: int
    group: int
    user: int


def encode_result(result):
    return (result.sinr & 0xFFFF) | result.subband << 16 | result.layer << 20 | result.group << 24 | result.user << 32


def decode_result(data):
    return Result(signed(data, 16), (data >> 16) & 0xF, (data >> 20) & 0x7, (data >> 24) & 0xFF, (data >> 32) & 0xF)


# Group schedule
def group_schedule(layers, slot, lanes):
    """Sequencer order of one group: (sub, layer, product, chunk, op_first, op_last, op_kind, op_tag)."""
    count = len(layers)
    total = chunk_count(lanes)
    for sub in range(2):
        for layer in range(count):
            for product in range(count + 1):
                if product == count:
                    kind = KIND_NORM
                elif product == layer:
                    kind = KIND_SIGNAL
                else:
                    kind = KIND_LEAK
                for chunk in range(total):
                    yield sub, layer, product, chunk, int(chunk == 0), int(chunk == total - 1), kind, slot << 4 | layer << 1 | sub


class Predictor:
    """Decoder state, memories and descriptor order of the top level, from reset."""

    def __init__(self, lanes=None):
        self.lanes = lanes or LANES
        if not 1 <= self.lanes <= ELEMENTS:
            raise ValueError(f"K = {self.lanes} is out of range")
        self.snr_db = list(SNR_DB_RESET)
        self.channel = {}
        self.channel_written = [False] * USERS
        self.precoder = {}
        self.accepted = 0
        self.discarding = True
        self.packet = []
        self.results = []

    def feed(self, data, last):
        # After reset every beat through the first tlast is dropped
        if self.discarding:
            self.discarding = not last
            return
        self.packet.append(data)
        if last:
            self.finish()

    def finish(self):
        if self.packet:
            self.decode(self.packet)
        self.packet = []

    def decode(self, packet):
        head = packet[0]
        kind = head & 0xF
        group = (head >> 8) & 0xFF
        count = ((head >> 16) & 0x7) + 1
        user = (head >> 20) & 0xF

        # An early tlast ends the packet, beats past the expected end are dropped
        if kind == PACKET_CONFIG and len(packet) >= 2:
            self.snr_db = [signed(packet[1] >> (16 * index), 16) for index in range(16)]
        elif kind == PACKET_CHANNEL:
            for beat, data in enumerate(packet[1:65]):
                subband, quarter = divmod(beat, 4)
                self.write(self.channel, (user, subband), quarter, data)
            # Only the 64th payload beat changes a flag, so a cut CHANNEL leaves it as it was
            if len(packet) > 64:
                self.channel_written[user] = True
        elif kind == PACKET_PRECODER:
            for beat, data in enumerate(packet[1:1 + 64 * count]):
                self.write(self.precoder, (group % 2, beat // 64, (beat // 4) % 16), beat % 4, data)
        elif kind == PACKET_GROUP:
            self.run_group(head, group, count, list(self.channel_written))

    @staticmethod
    def write(memory, key, quarter, data):
        vector = memory.setdefault(key, [None] * ELEMENTS)
        vector[8 * quarter:8 * quarter + 8] = unpack_elements(data, 8)

    @staticmethod
    def read(memory, key, what):
        vector = memory.get(key)
        if vector is None or None in vector:
            raise ValueError(f"{what} is read before it is written")
        return vector

    def run_group(self, head, group, count, written):
        layers = []
        for layer in range(count):
            field = head >> (64 + 24 * layer)
            layers.append((field & 0xF, (field >> 4) & 0xF, signed(field >> 8, 16)))
        # Round-robin slots. The RTL may pick another free slot, which changes no result.
        slot = self.accepted % SLOTS
        self.accepted += 1
        bank = group % 2

        # Operand chunks, tile t on subband 2t + sub
        operands = {}
        for tile in range(TILES):
            for sub in range(2):
                subband = 2 * tile + sub
                for layer, (user, _, _) in enumerate(layers):
                    # A zero vector gives the -10 dB of a clear flag, whatever the SRAM holds
                    if written[user]:
                        what = f"group {group}: channel of user {user} on subband {subband}"
                        vector = self.read(self.channel, (user, subband), what)
                    else:
                        vector = [(0, 0)] * ELEMENTS
                    operands[tile, sub, "h", layer] = chunks(vector, self.lanes)
                for product in range(count):
                    what = f"group {group}: precoder {product} of bank {bank} on subband {subband}"
                    operands[tile, sub, "w", product] = chunks(self.read(self.precoder, (bank, product, subband), what), self.lanes)

        # Tiles run the schedule in step
        tile_outputs = []
        for tile in range(TILES):
            unit = Tile()
            outputs = []
            for sub, layer, product, chunk, first, last, kind, tag in group_schedule(layers, slot, self.lanes):
                h = operands[tile, sub, "h", layer][chunk]
                w = h if product == count else operands[tile, sub, "w", product][chunk]
                result = unit.step(Op(1, first, last, kind, tag, h, w))
                if result is not None:
                    outputs.append(result)
            tile_outputs.append(outputs)

        # Post-processor, tile order within each layer-end event
        for event in range(2 * count):
            for tile in range(TILES):
                result = tile_outputs[tile][event]
                layer = (result.tag >> 1) & 0x7
                user, cqi, offset = layers[layer]
                value = sinr(result.signal, result.leakage, result.norm, self.snr_db[cqi], offset)
                beat = Result(value, 2 * tile + (result.tag & 1), layer, group, user)
                last = int(event == 2 * count - 1 and tile == TILES - 1)
                self.results.append((encode_result(beat), last))


def run(beats, lanes=None):
    """Result beats (tdata, tlast) for ingest beats (tdata, tlast) sent after a reset."""
    predictor = Predictor(lanes)
    for data, last in beats:
        predictor.feed(data, last)
    predictor.finish()
    return predictor.results
