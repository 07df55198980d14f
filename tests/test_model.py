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

    # Without the NOP the first CHANNEL is lost, so the layer of its user reports -10 dB
    lost = [model.decode_result(data) for data, _ in model.run(body)]
    assert [result.sinr for result in lost if result.user == 3] == [model.SINR_MIN] * 16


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


def test_unwritten_precoder_is_refused():
    body = small_stream()
    with pytest.raises(ValueError, match="precoder 0"):
        model.run(model.nop_packet() + body[:195] + body[388:])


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


# Channel flags
STREAM_LAYERS = [(3, 2, 0), (9, 3, 100), (12, 4, 200)]


def channel(user, seed, payload=64):
    """CHANNEL of a random vector with tlast after `payload` beats, and the vector."""
    vectors = gen_cases.random_channel(gen_cases.Random(seed))
    return gen_cases.relast(model.channel_packet(user, vectors), payload + 1), vectors


def feed(predictor, beats):
    for data, last in beats:
        predictor.feed(data, last)
    return predictor


def layer_values(results, group, layer):
    return [result.sinr for result in map(model.decode_result, (data for data, _ in results))
            if result.group == group and result.layer == layer]


def computed_values(vectors, precoders, layer, snr_db, offset):
    """The layer's SINR on subbands 0 to 15, worked out from the vectors without the predictor."""
    values = []
    for subband in range(model.SUBBANDS):
        h = vectors[subband]
        powers = [model.product_power(h, precoder[subband]) for precoder in precoders]
        leakage = sum(powers) - powers[layer]
        values.append(model.sinr(powers[layer], leakage, model.product_power(h, h), snr_db, offset))
    return values


def stream_precoders():
    """The precoders of small_stream(), in the order of its PRECODER packet."""
    rng = gen_cases.Random(7)
    for _ in range(3):
        gen_cases.random_channel(rng)
    return gen_cases.random_precoders(rng, 3)


def subband_order(values):
    """Values in subband order put into the result order of one layer, even subbands first."""
    return values[0::2] + values[1::2]


@pytest.mark.parametrize("payload, written", [(0, None), (1, None), (37, None), (63, None), (64, True), (66, True)])
def test_channel_flag_rules(payload, written):
    # Fewer than 64 payload beats keep the flag (None), 64 or more set it
    for before in (False, True):
        predictor = feed(model.Predictor(), model.nop_packet())
        if before:
            feed(predictor, channel(5, 1)[0])
        feed(predictor, channel(5, 2, payload)[0])
        expected = before if written is None else written
        assert predictor.channel_written == [user == 5 and expected for user in range(model.USERS)]


def test_flags_after_reset():
    assert model.Predictor().channel_written == [False] * model.USERS

    # Reset clears the flags but not the SRAMs
    body = small_stream()
    before = feed(model.Predictor(), model.nop_packet() + body[:195])
    after = model.Predictor()
    after.channel = before.channel
    results = feed(after, model.nop_packet() + body[195:]).results
    assert after.channel_written == [False] * model.USERS
    assert all(model.decode_result(data).sinr == model.SINR_MIN for data, _ in results)


def test_clear_flag_changes_its_layer_alone():
    # No CHANNEL 9 before the group, so layer 1 reports -10 dB with its fields intact
    body = small_stream()
    reference = model.run(model.nop_packet() + body)
    results = model.run(model.nop_packet() + body[:65] + body[130:])
    assert [last for _, last in results] == [last for _, last in reference]
    for (data, _), (expected, _) in zip(results, reference):
        result = model.decode_result(data)
        if result.layer == 1:
            assert result == model.decode_result(expected)._replace(sinr=model.SINR_MIN)
        else:
            assert data == expected
    assert set(layer_values(reference, 0x5A, 1)) != {model.SINR_MIN}


def test_complete_channel_before_group():
    precoders = stream_precoders()
    results = model.run(model.nop_packet() + small_stream())
    vectors = gen_cases.random_channel(gen_cases.Random(7))
    expected = computed_values(vectors, precoders, 0, model.SNR_DB_RESET[2], 0)
    assert layer_values(results, 0x5A, 0) == subband_order(expected)


@pytest.mark.parametrize("payload", [0, 20, 64])
def test_group_then_channel(payload):
    # The group keeps the vector and flag it saw, whatever CHANNEL 3 follows it
    body = small_stream()
    for prefix in (body, body[65:]):
        reference = model.run(model.nop_packet() + prefix)
        assert model.run(model.nop_packet() + prefix + channel(3, 4, payload)[0]) == reference


def test_cut_channel_then_group():
    # After a complete CHANNEL 3 the layer takes the mix: subbands 0 to 4 from
    # the cut packet's 20 beats, the rest from the complete one
    body = small_stream()
    cut, new = channel(3, 4, 20)
    old = gen_cases.random_channel(gen_cases.Random(7))
    mixed = new[:5] + old[5:]
    results = model.run(model.nop_packet() + body[:195] + cut + body[195:])
    expected = computed_values(mixed, stream_precoders(), 0, model.SNR_DB_RESET[2], 0)
    assert layer_values(results, 0x5A, 0) == subband_order(expected)
    assert layer_values(results, 0x5A, 1) == layer_values(model.run(model.nop_packet() + body), 0x5A, 1)

    # As the first CHANNEL 3 since reset, the cut leaves the flag clear
    results = model.run(model.nop_packet() + body[65:195] + cut + body[195:])
    assert layer_values(results, 0x5A, 0) == [model.SINR_MIN] * 16


def test_cut_keeps_release_values():
    # A Predictor that ignores its flags computes as release 1.1 did. Each
    # layer with a set flag must give the same value in every case.
    # Users with unwritten words read zeros, and their layers are all in FLAG_CLEAR_LAYERS
    class Unflagged(model.Predictor):
        def run_group(self, head, group, count, written):
            whole = [all(None not in self.channel.get((user, subband), [None]) for subband in range(model.SUBBANDS))
                     for user in range(model.USERS)]
            super().run_group(head, group, count, whole)

    for name, maker in gen_cases.FLAG_CASES.items():
        beats = maker()
        clear = FLAG_CLEAR_LAYERS[name]
        flagged = model.run(beats)
        unflagged = feed(Unflagged(), beats).results
        flagged_set = [data for data, _ in flagged if layer_key(data) not in clear]
        unflagged_set = [data for data, _ in unflagged if layer_key(data) not in clear]
        assert flagged_set == unflagged_set, name


def test_cut_complete_then_group():
    body = small_stream()
    cut, _ = channel(3, 4, 50)
    complete, vectors = channel(3, 5)
    results = model.run(model.nop_packet() + body[:195] + cut + complete + body[195:])
    expected = computed_values(vectors, stream_precoders(), 0, model.SNR_DB_RESET[2], 0)
    assert layer_values(results, 0x5A, 0) == subband_order(expected)


@pytest.mark.parametrize("finish", [True, False])
def test_reset_during_channel(finish):
    # The source either finishes the cut packet, which is discarded, or starts afresh with a NOP
    body = small_stream()
    cut, _ = channel(3, 4)
    before = feed(model.Predictor(), model.nop_packet() + body[:195] + cut[:30])
    after = model.Predictor()
    after.channel = before.channel
    resync = cut[30:] if finish else model.nop_packet()
    results = feed(after, resync + body[65:]).results
    assert layer_values(results, 0x5A, 0) == [model.SINR_MIN] * 16
    assert set(layer_values(results, 0x5A, 1)) != {model.SINR_MIN}


def test_channel_between_two_groups():
    # The first group uses the old vector or no flag, the second the new vector
    body = small_stream()
    precoders = stream_precoders()
    update, vectors = channel(3, 6)
    second = model.group_packet(0x5C, STREAM_LAYERS)
    expected = subband_order(computed_values(vectors, precoders, 0, model.SNR_DB_RESET[2], 0))
    for prefix in (body, body[65:]):
        alone = model.run(model.nop_packet() + prefix)
        results = model.run(model.nop_packet() + prefix + update + second)
        assert results[:48] == alone
        assert layer_values(results, 0x5C, 0) == expected


def test_flags_do_not_cover_precoders():
    # A group of three layers on a bank written with two
    body = small_stream()
    rng = gen_cases.Random(9)
    short = model.precoder_packet(0x5A, gen_cases.random_precoders(rng, 2))
    with pytest.raises(ValueError, match="precoder 2"):
        model.run(model.nop_packet() + body[:195] + short + body[388:])


def test_second_precoder_keeps_other_layers():
    # Eight precoders, then two on the same bank: layers 2 to 7 keep the words of the first packet
    rng = gen_cases.Random(13)
    eight = gen_cases.random_precoders(rng, 8)
    two = gen_cases.random_precoders(rng, 2)
    channels = model.nop_packet() + small_stream()[:195]
    group = model.group_packet(4, STREAM_LAYERS + [(9, 5, 300)])
    mixed = model.run(channels + model.precoder_packet(6, eight) + model.precoder_packet(2, two) + group)
    assert mixed == model.run(channels + model.precoder_packet(4, two + eight[2:4]) + group)


def test_same_user_on_two_layers():
    body = small_stream()
    group = model.group_packet(0x5A, [(3, 2, 0), (9, 3, 100), (3, 4, 200)])
    written = model.run(model.nop_packet() + body[:388] + group)
    unwritten = model.run(model.nop_packet() + body[65:388] + group)
    assert layer_values(unwritten, 0x5A, 0) == layer_values(unwritten, 0x5A, 2) == [model.SINR_MIN] * 16
    assert layer_values(unwritten, 0x5A, 1) == layer_values(written, 0x5A, 1)
    vectors = gen_cases.random_channel(gen_cases.Random(7))
    for layer, (_, cqi, offset) in ((0, (3, 2, 0)), (2, (3, 4, 200))):
        expected = computed_values(vectors, stream_precoders(), layer, model.SNR_DB_RESET[cqi], offset)
        assert layer_values(written, 0x5A, layer) == subband_order(expected)


# Layers at -10 dB in the cases of the channel flags, as (group, layer)
FLAG_CLEAR_LAYERS = {
    "flags_prefill": set(),
    "unwritten_user": {(0, 1), (0, 3), (0, 4), (1, 0), (2, 2)},
    "cut_channel": {(1, 5), (1, 6)},
    "complete_after_cut": {(1, 2)},
    "reset_in_channel_s0": set(),
    "reset_in_channel_s1": {(1, 0), (1, 2)},
    "same_user_in_flight": {(0, 0), (0, 2)},
    "back_to_back_s0": set(),
    "back_to_back_s1": {(2, 0), (2, 2), (2, 4), (2, 6), (4, 0), (4, 2), (6, 0), (8, 0)},
    "reset_at_channel_end_s0": {(0, 0)},
    "reset_at_channel_end_s1": {(1, 1)},
    "short_bank": {(4, 2)},
}


def layer_key(data):
    result = model.decode_result(data)
    return result.group, result.layer


def test_flag_cases():
    files = gen_cases.build(model.LANES)
    names = list(gen_cases.FLAG_CASES)
    assert all(f"{name}.{kind}.hex" in files for name in names for kind in ("in", "len", "out"))
    assert sorted(FLAG_CLEAR_LAYERS) == sorted(names)

    for name, maker in gen_cases.FLAG_CASES.items():
        beats = maker()
        assert beats[0] == (model.header(model.PACKET_NOP), 1), name
        values = {}
        for data, _ in model.run(beats):
            result = model.decode_result(data)
            values.setdefault((result.group, result.layer), []).append(result.sinr)
        clear = {key for key, sinr in values.items() if set(sinr) == {model.SINR_MIN}}
        assert clear == FLAG_CLEAR_LAYERS[name], name

    # Cuts after 37, 63, 1, 45 and 63 beats, two header-only packets, one past the 64th beat and a complete CHANNEL 13
    shapes = [((packet[0] >> 20) & 0xF, len(packet)) for packet in packets(gen_cases.case_cut_channel())
              if packet[0] & 0xF == model.PACKET_CHANNEL]
    assert shapes[4:] == [(1, 38), (4, 64), (12, 2), (10, 46), (11, 64), (7, 1), (12, 1), (3, 67), (13, 65)]

    # The bench holds the result stream at four GROUP packets in a row with the CHANNEL 6 behind them
    for beats in gen_cases.back_to_back_streams():
        heads = [packet[0] for packet in packets(beats)]
        runs = [index for index in range(len(heads) - 4) if heads[index + 4] & 0xF == model.PACKET_CHANNEL
                and all(head & 0xF == model.PACKET_GROUP for head in heads[index:index + 4])]
        assert len(runs) == 1 and (heads[runs[0] + 4] >> 20) & 0xF == 6

    # and resets the block at the end of the complete CHANNEL that ends the first reset stream
    last = packets(gen_cases.case_reset_at_channel_end_s0())[-1]
    assert (last[0] & 0xF, (last[0] >> 20) & 0xF, len(last)) == (model.PACKET_CHANNEL, 9, 65)
    # and which is the stream's only complete CHANNEL 9
    complete = [packet for packet in packets(gen_cases.case_reset_at_channel_end_s0())
                if packet[0] & 0xF == model.PACKET_CHANNEL and (packet[0] >> 20) & 0xF == 9 and len(packet) >= 65]
    assert complete == [last]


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
