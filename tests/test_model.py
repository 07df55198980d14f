"""Hand-worked checks of the reference model, and of tests/cases against its generator."""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import sinr_model as model  # noqa: E402

MINUS = (-32768, -32768)
NEAR_ONE = (32767, 32767)
ZERO = (0, 0)
RAIL = 2**27 - 1


def packets(beats):
    found = []
    current = []
    for data, last in beats:
        current.append(data)
        if last:
            found.append(current)
            current = []
    assert not current, "stream does not end on tlast"
    return found


def small_stream(seed=7, group=0x5A, count=3):
    """CHANNEL for three users, one PRECODER and one GROUP, without the leading NOP."""
    rng = gen_cases.Random(seed)
    beats = []
    for user in (3, 9, 12):
        beats += model.channel_packet(user, gen_cases.random_channel(rng))
    beats += model.precoder_packet(group, gen_cases.random_precoders(rng, count))
    beats += model.group_packet(group, [((3, 9, 12)[layer % 3], layer + 2, 100 * layer) for layer in range(count)])
    return beats


# Parameter file
def test_lanes_from_package(tmp_path):
    package = tmp_path / "pkg.sv"
    package.write_text("package p;\n  // LANES sets K\n  localparam int unsigned LANES = 2;\nendpackage\n")
    assert model.read_lanes(package) == 2
    package.write_text("package p;\n  localparam int unsigned LANES = 16;\nendpackage\n")
    assert model.read_lanes(package) == 16
    package.write_text("package p;\nendpackage\n")
    with pytest.raises(ValueError):
        model.read_lanes(package)
    assert model.LANES in (2, 4)


# Tile arithmetic
def test_finding_7_depends_on_lanes():
    h = [MINUS] * 32
    w = [MINUS] * 6 + [NEAR_ONE] * 2 + [ZERO] * 24
    at_four = model.product_power(h, w, 4)
    at_two = model.product_power(h, w, 2)

    # K = 4 stays on the positive rail, K = 2 leaves it on the last chunk
    assert at_four == 32767**2
    assert at_two == 2**28
    assert at_four != at_two

    # The saturation case carries the vector, so its results change with K too
    beats = gen_cases.case_saturation()
    assert model.run(beats, 4) != model.run(beats, 2)


def test_first_chunk_of_eight_saturates():
    eight, zero = model.lane_sum([MINUS] * 4, [MINUS] * 4)
    assert (eight, zero) == (2**27, 0)
    assert model.accumulate([eight]) == RAIL

    tile = model.Tile()
    tile.step(model.Op(1, 1, 0, model.KIND_SIGNAL, 0, [MINUS] * 4, [MINUS] * 4))
    assert (tile.acc_re, tile.acc_im) == (RAIL, 0)


def test_eight_then_minus_one_starts_from_the_rail():
    eight, _ = model.lane_sum([MINUS] * 4, [MINUS] * 4)
    minus_one, _ = model.lane_sum([MINUS] * 4, [(0x4000, 0x4000), ZERO, ZERO, ZERO])
    assert minus_one == -(2**24)

    # A wrapped first chunk would end on the negative rail instead
    acc = model.accumulate([eight, minus_one])
    assert acc == RAIL - 2**24
    assert model.round16(acc) == 28672
    assert model.accumulate([eight, eight, minus_one]) == RAIL - 2**24
    assert model.accumulate([-eight, -eight]) == -RAIL


def test_truncation_floors():
    assert model.lane_sum([(-32768, 0), (1, 0)], [(4, 4), (-1, 0)]) == (-2049, -2048)
    assert model.lane_sum([(1, 0)], [(-1, 0)]) == (-1, 0)


def test_rounding():
    assert model.round16(RAIL) == 32767
    assert model.round16(2**27 - 2048) == 32767
    assert model.round16(2**27 - 2049) == 32767
    assert model.round16(2**27 - 6144) == 32767
    assert model.round16(2**27 - 6145) == 32766
    assert model.round16(-RAIL) == -32768
    assert [model.round16(value) for value in (2047, 2048, -2048, -2049)] == [0, 1, 0, -1]
    assert model.power(RAIL, -RAIL) == 32767**2 + 2**30


def test_tile_layer_sums_and_bubbles():
    rng = gen_cases.Random(3)
    h = gen_cases.random_vector(rng)
    precoders = [gen_cases.random_vector(rng) for _ in range(3)]
    layer = gen_cases.TileLayer(0x15, h, [(model.KIND_LEAK, precoders[0]), (model.KIND_SIGNAL, precoders[1]),
                                          (model.KIND_LEAK, precoders[2])])
    plain = model.tile_results(gen_cases.tile_ops(rng, [layer, layer], 4, 0))
    bubbly = model.tile_results(gen_cases.tile_ops(rng, [layer, layer], 4, 40))

    expected = model.TileResult(0x15, model.product_power(h, precoders[1], 4),
                                model.product_power(h, precoders[0], 4) + model.product_power(h, precoders[2], 4),
                                model.product_power(h, h, 4))
    assert plain == [expected, expected]
    assert bubbly == plain


# Post-processor arithmetic
def test_table_end_points():
    assert len(model.LOG2_T) == 65 and len(model.EXP2_T) == 65
    assert (model.LOG2_T[0], model.LOG2_T[32], model.LOG2_T[63], model.LOG2_T[64]) == (0, 599, 1012, 1024)
    assert (model.EXP2_T[0], model.EXP2_T[32], model.EXP2_T[63], model.EXP2_T[64]) == (16384, 23170, 32415, 32768)

    # Entries that round up
    assert (model.LOG2_T[1], model.LOG2_T[3]) == (23, 68)
    assert (model.EXP2_T[2], model.EXP2_T[5]) == (16743, 17296)


def test_log2():
    assert model.l2(1) == 0
    assert model.l2(3) == 1024 + 599
    assert model.l2(2**31) == 31 * 1024
    assert model.l2(2**32 - 1) == 32 * 1024 - 1
    assert model.l2(2**37 - 1) == 37 * 1024 - 1
    with pytest.raises(ValueError):
        model.l2(0)


def test_exp2():
    assert model.e2(0) == 1
    assert model.e2(14 * 1024) == 16384
    assert model.e2(14 * 1024 + 512) == 23170
    assert model.e2(-1) == 0
    assert model.e2(36 * 1024 - 1) == 32745 << 21
    assert model.e2(36 * 1024) == 2**36 - 1
    assert model.e2(60 * 1024) == 2**36 - 1


def test_noise_and_sinr():
    # ||h||^2 = 1 is 2^24 in power units, so at 0 dB the noise is 2^24
    assert model.snr_l2(2560) == 3401
    assert model.noise(2**24, 0) == 2**24
    assert model.noise(0, 0) == 0
    assert model.noise(2**24, 32767) == 0
    assert model.noise(2**30, -32768) == 2**36 - 1

    assert model.sinr(2**24, 2**22, 0, 0, 0) == 1541
    assert model.sinr(2**24, 2**22, 0, 0, -256) == 1285
    assert model.sinr(0, 5, 7, 0, 0) == -2560
    assert model.sinr(1000, 0, 0, 0, 0) == 10240
    assert model.sinr(1000, 0, 2**24, 32767, -0x8000) == 10240
    assert model.sinr(2**20, 2**20, 0, 0, 0x7FFF) == 10240
    assert model.sinr(2**20, 2**20, 0, 0, -0x8000) == -2560


# Packet decoding
def test_discard_through_first_tlast_after_reset():
    body = small_stream()
    reference = model.run(model.nop_packet() + body)
    assert len(reference) == 48

    # A CONFIG, the tail of a cut PRECODER, or a GROUP ahead of the first tlast are all dropped
    table = [32767] * 16
    assert model.run(model.config_packet(table) + body) == reference
    assert model.run([(0x1234, 0), (0x5678, 0), (0x9ABC, 1)] + body) == reference
    assert model.run(body[-1:] + body) == reference
    assert model.run(body[-1:]) == []

    # Without the NOP the first CHANNEL is lost, so its user is never written
    with pytest.raises(ValueError, match="user 3"):
        model.run(body)


def test_early_tlast_and_overlong_packets():
    predictor = model.Predictor(4)
    for data, last in model.nop_packet() + model.channel_packet(3, [[(1, 2)] * 32] * 16):
        predictor.feed(data, last)

    # CHANNEL cut after ten payload beats keeps them, and the next header is decoded
    cut = model.channel_packet(3, [[(5, 6)] * 32] * 16)[:11]
    cut[-1] = (cut[-1][0], 1)
    short_config = [(model.header(model.PACKET_CONFIG), 1)]
    long_config = model.config_packet([512] * 16)
    long_config[-1] = (long_config[-1][0], 0)
    long_config.append((model.group_packet(0, [(3, 0, 0)])[0][0], 1))
    for data, last in cut + short_config + long_config:
        predictor.feed(data, last)

    assert predictor.channel[3, 0] == [(5, 6)] * 32
    assert predictor.channel[3, 2] == [(5, 6)] * 16 + [(1, 2)] * 16
    assert predictor.channel[3, 3] == [(1, 2)] * 32
    assert predictor.snr_db == [512] * 16
    assert predictor.results == []


def test_unwritten_memory_is_refused():
    beats = model.nop_packet() + small_stream()[65:]
    with pytest.raises(ValueError):
        model.run(beats)


# Result stream
def test_result_order_and_tlast():
    results = model.run(model.nop_packet() + small_stream(group=0x5A, count=3) + small_stream(seed=8, group=0x21, count=1))
    decoded = [model.decode_result(data) for data, _ in results]
    assert len(results) == 48 + 16

    order = [(2 * tile + sub, layer) for sub in range(2) for layer in range(3) for tile in range(8)]
    order += [(2 * tile + sub, 0) for sub in range(2) for tile in range(8)]
    assert [(result.subband, result.layer) for result in decoded] == order
    assert [index for index, (_, last) in enumerate(results) if last] == [47, 63]
    assert [result.group for result in decoded] == [0x5A] * 48 + [0x21] * 16
    assert all(result.user == (3, 9, 12)[result.layer % 3] for result in decoded)
    assert all(data >> 36 == 0 and (data >> 23) & 1 == 0 for data, _ in results)


def test_results_follow_stream_order():
    # A later PRECODER on the same bank and a later CONFIG leave the group before them alone
    body = small_stream(group=4)
    reference = model.run(model.nop_packet() + body)
    rng = gen_cases.Random(11)
    later = model.precoder_packet(6, gen_cases.random_precoders(rng, 3)) + model.config_packet([0] * 16)
    assert model.run(model.nop_packet() + body + later)[:48] == reference


# Generated vectors
def test_cases_match_generator():
    files = gen_cases.build(model.LANES)
    cases = ROOT / "tests" / "cases"
    # Only the .hex files come from the generator; other checks keep their own fixtures here
    on_disk = {path.name: path.read_text() for path in cases.glob("*.hex")}
    assert sorted(on_disk) == sorted(files)
    assert [name for name in files if on_disk[name] != files[name]] == []


def test_case_contents():
    for name, maker in gen_cases.TOP_CASES.items():
        beats = maker()
        assert beats[0] == (model.header(model.PACKET_NOP), 1), name

    workload = [packet[0] & 0xF for packet in packets(gen_cases.case_workload())]
    assert workload == [0, 1] + [2] * 16 + [3, 4] * 6

    # Six CHANNEL packets follow two or more groups
    groups = 0
    channels = 0
    for packet in packets(gen_cases.case_order_channel()):
        groups += (packet[0] & 0xF) == model.PACKET_GROUP
        channels += (packet[0] & 0xF) == model.PACKET_CHANNEL and groups >= 2
    assert channels == 6

    ops = gen_cases.case_tile_random(model.LANES)
    inside = [index for index, op in enumerate(ops) if not op.valid and 0 < index < len(ops) - 1
              and ops[index - 1].valid and not ops[index - 1].last]
    assert inside
    assert {op.kind for op in ops if op.valid} == {model.KIND_LEAK, model.KIND_SIGNAL, model.KIND_NORM}


def test_low_power_reaches_every_log2_size():
    table, channels, groups = gen_cases.low_power_plan()
    zeros = set()
    norm_zero_signals = []
    for _, precoders, layers in groups:
        for layer, (user, cqi, offset) in enumerate(layers):
            for subband in range(model.SUBBANDS):
                h = channels[user][subband]
                powers = [model.product_power(h, precoder[subband]) for precoder in precoders]
                leakage = sum(power for index, power in enumerate(powers) if index != layer)
                norm = model.product_power(h, h)
                interference = leakage + model.noise(norm, table[cqi])
                zeros.add(36 - (interference.bit_length() - 1))
                if norm == 0:
                    norm_zero_signals.append(powers[layer])
                    assert 1 <= interference < 32
                    assert model.SINR_MIN < model.sinr(powers[layer], leakage, norm, table[cqi], offset) < model.SINR_MAX

    # Leading-zero counts of the 37-bit interference, and a zero norm under a live signal
    assert zeros == set(range(37))
    assert len(norm_zero_signals) == model.SUBBANDS and min(norm_zero_signals) > 0


def test_carry_layer_sits_below_a_rounding_step():
    rng = gen_cases.Random(5)
    for chunk in (0, model.chunk_count(4) - 1):
        layer = gen_cases.carry_layer(rng, 0x11, chunk, 4)
        h_chunk = model.chunks(layer.h, 4)[chunk]
        for (kind, w), part in zip(layer.products, (1, 0)):
            w_chunks = model.chunks(w, 4)
            assert all(value == (0, 0) for index, vector in enumerate(w_chunks) if index != chunk for value in vector)
            terms = [(h_i * w_q - h_q * w_i, h_i * w_i + h_q * w_q)[1 - part]
                     for (h_i, h_q), (w_i, w_q) in zip(h_chunk, w_chunks[chunk])]
            assert all(sum(terms[:count]) % 2 == 0 for count in range(1, 4))
            assert sum(terms) % (1 << 18) == (1 << 17) - 1


def test_tile_reset_streams():
    first = gen_cases.case_tile_reset_s0(4)
    second = gen_cases.case_tile_reset_s1(4)
    norm_end = max(index for index, op in enumerate(first) if op.valid and op.last and op.kind == model.KIND_NORM)
    tail = first[norm_end + 1:]
    assert first[-1].valid and not first[-1].last
    assert sum(op.valid and op.last for op in tail) == 3
    assert second[0].valid and second[0].first


def test_framing_shapes():
    shapes = [(packet[0] & 0xF, len(packet)) for packet in packets(gen_cases.case_framing())]
    assert (5, 3) in shapes and (model.PACKET_NOP, 4) in shapes
    assert (model.PACKET_CONFIG, 4) in shapes and (model.PACKET_CONFIG, 1) in shapes
    assert (model.PACKET_CHANNEL, 68) in shapes and (model.PACKET_CHANNEL, 23) in shapes
    assert (model.PACKET_PRECODER, 131) in shapes and (model.PACKET_PRECODER, 70) in shapes
