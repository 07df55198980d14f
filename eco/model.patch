--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -420,6 +420,289 @@
 }
 
 
+# Channel flags (ECO 1)
+class FlagStream(Stream):
+    """A stream that also keeps the last vector sent for each user, which the SRAM holds whatever the flag says."""
+
+    def __init__(self, held=None):
+        super().__init__()
+        self.held = dict(held or {})
+
+    def channel(self, user, vectors, payload=64):
+        """CHANNEL with tlast after `payload` beats: 0 is a header alone, and beats past the 64th are random."""
+        if payload == 64:
+            super().channel(user, vectors)
+        else:
+            self.beats += relast(model.channel_packet(user, vectors), payload + 1)
+        if payload:
+            self.held[user] = vectors
+
+    def matched(self, rng, users, ahead=None):
+        """A precoder per user, matched to what the SRAM holds for it, or to `ahead` for vectors sent later."""
+        held = {**self.held, **(ahead or {})}
+        return [matched_precoders(rng, held, [(user, 0, 0)], 100)[0] if user in held else random_channel(rng)
+                for user in users]
+
+    def flag_group(self, rng, group, users):
+        """PRECODER and GROUP, each precoder matched to what the SRAM holds for the layer's user.
+
+        A layer whose flag is clear then gives a high SINR where the flag is
+        ignored. CQI 8 and above keeps the other layers well above -10 dB.
+        """
+        layers = flag_layers(rng, users)
+        self.precoder(group, self.matched(rng, users))
+        self.group(group, layers)
+
+
+def flag_layers(rng, users):
+    return [(user, rng.between(8, 15), rng.between(0, 512)) for user in users]
+
+
+def prefill_channels():
+    # User 15 is never written, so its SRAM words stay undefined
+    rng = Random(301)
+    return {user: random_channel(rng) for user in range(model.USERS - 1)}
+
+
+def case_flags_prefill():
+    """Channels that the bench leaves in the SRAMs before it resets the block."""
+    rng = Random(302)
+    stream = FlagStream()
+    for user, vectors in prefill_channels().items():
+        stream.channel(user, vectors)
+    stream.flag_group(rng, 0, [0, 5, 10, 14])
+    return stream.beats
+
+
+def case_unwritten_user():
+    """After the prefill and a reset. User 5 was written before the reset only, user 15 never."""
+    rng = Random(303)
+    stream = FlagStream(prefill_channels())
+    stream.channel(2, random_channel(rng))
+    stream.channel(9, random_channel(rng))
+    stream.flag_group(rng, 0, [2, 5, 9, 15, 5])
+    stream.channel(5, random_channel(rng), 0)
+    stream.channel(5, random_channel(rng), 30)
+    stream.flag_group(rng, 1, [5, 9])
+    stream.channel(5, random_channel(rng))
+    stream.flag_group(rng, 2, [9, 5, 15])
+    return stream.beats
+
+
+def case_cut_channel():
+    rng = Random(304)
+    stream = FlagStream()
+    for user in (1, 4, 7, 12):
+        stream.channel(user, random_channel(rng))
+    stream.flag_group(rng, 0, [1, 4, 7, 12])
+
+    # Cuts after complete packets keep the flags, so the layers take the mix
+    # of old and new words. A cut as the first CHANNEL 10 leaves its flag clear.
+    stream.channel(1, random_channel(rng), 37)
+    stream.channel(4, random_channel(rng), 63)
+    stream.channel(12, random_channel(rng), 1)
+    stream.channel(10, random_channel(rng), 45)
+    stream.channel(11, random_channel(rng), 63)
+
+    # Header-only packets keep a set and a clear flag
+    stream.channel(7, random_channel(rng), 0)
+    stream.channel(12, random_channel(rng), 0)
+
+    # No tlast on the 64th beat
+    stream.channel(3, random_channel(rng), 66)
+    stream.flag_group(rng, 1, [1, 7, 4, 3, 12, 10, 11])
+
+    # Group 3 of one layer takes a second slot while group 2 of eight
+    # computes, and ends last. The first layer of group 4, after the first
+    # complete CHANNEL 13, comes right after group 3's last layer, whose slot
+    # keeps a copy with user 13's flag clear.
+    stream.precoder(2, stream.matched(rng, [1, 4, 7, 12, 1, 4, 7, 12]))
+    stream.precoder(3, stream.matched(rng, [4]))
+    stream.group(2, flag_layers(rng, [1, 4, 7, 12, 1, 4, 7, 12]))
+    stream.group(3, flag_layers(rng, [4]))
+    stream.channel(13, random_channel(rng))
+    stream.flag_group(rng, 4, [13, 1])
+    return stream.beats
+
+
+def case_complete_after_cut():
+    rng = Random(305)
+    stream = FlagStream()
+    stream.channel(6, random_channel(rng))
+    stream.channel(8, random_channel(rng))
+    stream.flag_group(rng, 0, [6, 8])
+    stream.channel(6, random_channel(rng), 20)
+    stream.channel(2, random_channel(rng), 33)
+    stream.flag_group(rng, 1, [8, 6, 2])
+    stream.channel(6, random_channel(rng))
+    stream.channel(2, random_channel(rng))
+    stream.flag_group(rng, 2, [6, 8, 2])
+    stream.channel(6, random_channel(rng), 50)
+    stream.channel(6, random_channel(rng), 65)
+    stream.flag_group(rng, 3, [6, 8, 6])
+    return stream.beats
+
+
+def reset_in_channel_streams():
+    """The bench resets the block in the middle of the last CHANNEL of the first stream."""
+    rng = Random(306)
+    first = FlagStream()
+    for user in (4, 10, 13):
+        first.channel(user, random_channel(rng))
+    first.flag_group(rng, 0, [4, 10, 13])
+    first.channel(10, random_channel(rng))
+    first.channel(4, random_channel(rng))
+
+    second = FlagStream(first.held)
+    second.channel(13, random_channel(rng))
+    second.flag_group(rng, 1, [4, 13, 10])
+    second.channel(4, random_channel(rng))
+    second.flag_group(rng, 2, [13, 4])
+    return first.beats, second.beats
+
+
+def case_reset_in_channel_s0():
+    return reset_in_channel_streams()[0]
+
+
+def case_reset_in_channel_s1():
+    return reset_in_channel_streams()[1]
+
+
+def case_same_user_in_flight():
+    """After the prefill and a reset. Groups 0, 2, 4 and 6 are each followed by a CHANNEL 3."""
+    rng = Random(308)
+    stream = FlagStream(prefill_channels())
+    stream.channel(1, random_channel(rng))
+    stream.channel(2, random_channel(rng))
+    stream.flag_group(rng, 0, [3, 1, 3])
+    stream.channel(3, random_channel(rng))
+    stream.flag_group(rng, 1, [3, 2])
+    stream.flag_group(rng, 2, [2, 3])
+    stream.channel(3, random_channel(rng))
+    stream.flag_group(rng, 3, [3, 1])
+    stream.flag_group(rng, 4, [3, 1, 3])
+
+    # A one-beat CHANNEL lets group 6, on the precoders of group 4, be
+    # accepted while group 4 still drains
+    stream.channel(3, random_channel(rng), 1)
+    stream.group(6, flag_layers(rng, [3, 1, 3]))
+    stream.channel(3, random_channel(rng))
+    stream.flag_group(rng, 7, [3])
+    return stream.beats
+
+
+def back_to_back_streams():
+    """Two streams with a reset between them. In each, the bench holds result_tready low from the
+    first of four GROUP packets in a row until the fourth waits for a slot with the CHANNEL 6
+    behind it in the port.
+    """
+    rng = Random(309)
+    first = FlagStream()
+
+    # A GROUP right behind the complete CHANNEL 6 that sets the flag, with a cut user 11
+    first.channel(11, random_channel(rng))
+    first.channel(11, random_channel(rng), 30)
+    first.channel(2, random_channel(rng))
+    vectors = random_channel(rng)
+    layers = flag_layers(rng, [6, 11, 2])
+    first.precoder(0, first.matched(rng, [6, 11, 2], {6: vectors}))
+    first.channel(6, vectors)
+    first.group(0, layers)
+
+    # The CONFIG waits for group 0 to leave, so the first three groups below
+    # find every slot free. Bank 1 is matched to the next CHANNEL 6 in advance.
+    first.config(list(model.SNR_DB_RESET))
+    update = random_channel(rng)
+    first.precoder(2, first.matched(rng, [2, 6, 11, 2, 6, 11, 2, 6]))
+    first.precoder(3, first.matched(rng, [6, 2], {6: update}))
+    for group, users in ((2, [2, 6, 11, 2, 6, 11, 2, 6]), (4, [2, 6, 11]), (6, [2, 6]), (8, [2, 6])):
+        first.group(group, flag_layers(rng, users))
+    first.channel(6, update)
+    first.group(3, flag_layers(rng, [6, 2]))
+
+    # After the reset the flag of user 6 is clear up to the new CHANNEL 6
+    second = FlagStream(first.held)
+    second.channel(2, random_channel(rng))
+    update = random_channel(rng)
+    second.precoder(2, second.matched(rng, [6, 2, 6, 2, 6, 2, 6, 2]))
+    second.precoder(3, second.matched(rng, [2, 6], {6: update}))
+    for group, users in ((2, [6, 2, 6, 2, 6, 2, 6, 2]), (4, [6, 2, 6]), (6, [6, 2]), (8, [6, 2])):
+        second.group(group, flag_layers(rng, users))
+    second.channel(6, update)
+    second.group(3, flag_layers(rng, [2, 6]))
+    return first.beats, second.beats
+
+
+def case_back_to_back_s0():
+    return back_to_back_streams()[0]
+
+
+def case_back_to_back_s1():
+    return back_to_back_streams()[1]
+
+
+def reset_at_channel_end_streams():
+    """The bench resets the block around the end of the CHANNEL 9 that ends the first stream.
+
+    That CHANNEL is the first complete one for user 9, so its flag is set only
+    when the decoder takes the 64th beat before the reset reaches it.
+    """
+    rng = Random(310)
+    first = FlagStream()
+    first.channel(13, random_channel(rng))
+    first.channel(9, random_channel(rng), 50)
+    first.flag_group(rng, 0, [9, 13])
+    first.channel(9, random_channel(rng))
+
+    second = FlagStream(first.held)
+    second.channel(13, random_channel(rng))
+    second.flag_group(rng, 1, [13, 9, 13])
+    second.channel(9, random_channel(rng))
+    second.flag_group(rng, 2, [9, 13])
+    return first.beats, second.beats
+
+
+def case_reset_at_channel_end_s0():
+    return reset_at_channel_end_streams()[0]
+
+
+def case_reset_at_channel_end_s1():
+    return reset_at_channel_end_streams()[1]
+
+
+def case_short_bank():
+    """A PRECODER of two layers over one of eight in the same bank, then a group of four on it."""
+    rng = Random(311)
+    stream = FlagStream()
+    for user in (1, 5, 8):
+        stream.channel(user, random_channel(rng))
+    stream.channel(12, random_channel(rng), 41)
+
+    # Groups 6, 2 and 4 all use bank 0. Layers 0 and 1 take the second packet's words.
+    layers = flag_layers(rng, [5, 1, 12, 8])
+    stream.precoder(6, random_precoders(rng, 2) + stream.matched(rng, [12, 8]) + random_precoders(rng, 4))
+    stream.precoder(2, stream.matched(rng, [5, 1]))
+    stream.group(4, layers)
+    return stream.beats
+
+
+ECO1_CASES = {
+    "flags_prefill": case_flags_prefill,
+    "unwritten_user": case_unwritten_user,
+    "cut_channel": case_cut_channel,
+    "complete_after_cut": case_complete_after_cut,
+    "reset_in_channel_s0": case_reset_in_channel_s0,
+    "reset_in_channel_s1": case_reset_in_channel_s1,
+    "same_user_in_flight": case_same_user_in_flight,
+    "back_to_back_s0": case_back_to_back_s0,
+    "back_to_back_s1": case_back_to_back_s1,
+    "reset_at_channel_end_s0": case_reset_at_channel_end_s0,
+    "reset_at_channel_end_s1": case_reset_at_channel_end_s1,
+    "short_bank": case_short_bank,
+}
+
+
 # Tile cases
 class TileLayer:
     def __init__(self, tag, h, products):
@@ -639,16 +922,16 @@
     return f"{value:027x}"
 
 
-def build(lanes):
-    """Every case file as {name: text}."""
+def build(lanes, eco1=False):
+    """Every case file as {name: text}, or with eco1 those of the channel flags alone."""
     files = {"lanes.hex": text([f"{lanes:x}"])}
-    for name, maker in TOP_CASES.items():
+    for name, maker in (ECO1_CASES if eco1 else TOP_CASES).items():
         beats = maker()
         results = model.run(beats, lanes)
         files[f"{name}.in.hex"] = text([ingest_line(data, last) for data, last in beats])
         files[f"{name}.out.hex"] = text([result_line(data, last) for data, last in results])
         files[f"{name}.len.hex"] = length_text(len(beats), len(results))
-    for name, maker in TILE_CASES.items():
+    for name, maker in ({} if eco1 else TILE_CASES).items():
         ops = maker(lanes)
         results = model.tile_results(ops)
         files[f"{name}.in.hex"] = text([op_line(op, lanes) for op in ops])
@@ -661,9 +944,12 @@
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--lanes", type=int, default=model.LANES, help="K, for studies only (default: the RTL's)")
     parser.add_argument("--output", type=Path, default=CASES)
+    parser.add_argument("--eco1", action="store_true", help="only the cases of the channel flags, into --output")
     arguments = parser.parse_args()
+    if arguments.eco1 and arguments.output.resolve() == CASES:
+        parser.error("--eco1 needs an --output other than tests/cases")
 
-    files = build(arguments.lanes)
+    files = build(arguments.lanes, arguments.eco1)
     arguments.output.mkdir(parents=True, exist_ok=True)
     for stale in sorted(arguments.output.glob("*.hex")):
         if stale.name not in files:
@@ -671,7 +957,7 @@
             print(f"removed {stale.name}")
     for name, content in files.items():
         (arguments.output / name).write_text(content)
-    for name in list(TOP_CASES) + list(TILE_CASES):
+    for name in list(ECO1_CASES) if arguments.eco1 else list(TOP_CASES) + list(TILE_CASES):
         inputs, outputs = (int(value, 16) for value in files[f"{name}.len.hex"].split("\n")[1:3])
         print(f"{name:16s} {inputs:6d} in {outputs:6d} out")
     print(f"K = {arguments.lanes}, {len(files)} files in {arguments.output}")
--- a/model/sinr_model.py
+++ b/model/sinr_model.py
@@ -328,6 +328,7 @@
             raise ValueError(f"K = {self.lanes} is out of range")
         self.snr_db = list(SNR_DB_RESET)
         self.channel = {}
+        self.channel_written = [False] * USERS
         self.precoder = {}
         self.accepted = 0
         self.discarding = True
@@ -362,11 +363,14 @@
             for beat, data in enumerate(packet[1:65]):
                 subband, quarter = divmod(beat, 4)
                 self.write(self.channel, (user, subband), quarter, data)
+            # Only the 64th payload beat changes a flag, so a cut CHANNEL leaves it as it was
+            if len(packet) > 64:
+                self.channel_written[user] = True
         elif kind == PACKET_PRECODER:
             for beat, data in enumerate(packet[1:1 + 64 * count]):
                 self.write(self.precoder, (group % 2, beat // 64, (beat // 4) % 16), beat % 4, data)
         elif kind == PACKET_GROUP:
-            self.run_group(head, group, count)
+            self.run_group(head, group, count, list(self.channel_written))
 
     @staticmethod
     def write(memory, key, quarter, data):
@@ -380,7 +384,7 @@
             raise ValueError(f"{what} is read before it is written")
         return vector
 
-    def run_group(self, head, group, count):
+    def run_group(self, head, group, count, written):
         layers = []
         for layer in range(count):
             field = head >> (64 + 24 * layer)
@@ -396,8 +400,13 @@
             for sub in range(2):
                 subband = 2 * tile + sub
                 for layer, (user, _, _) in enumerate(layers):
-                    what = f"group {group}: channel of user {user} on subband {subband}"
-                    operands[tile, sub, "h", layer] = chunks(self.read(self.channel, (user, subband), what), self.lanes)
+                    # A zero vector gives the -10 dB of a clear flag, whatever the SRAM holds
+                    if written[user]:
+                        what = f"group {group}: channel of user {user} on subband {subband}"
+                        vector = self.read(self.channel, (user, subband), what)
+                    else:
+                        vector = [(0, 0)] * ELEMENTS
+                    operands[tile, sub, "h", layer] = chunks(vector, self.lanes)
                 for product in range(count):
                     what = f"group {group}: precoder {product} of bank {bank} on subband {subband}"
                     operands[tile, sub, "w", product] = chunks(self.read(self.precoder, (bank, product, subband), what), self.lanes)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -186,9 +186,9 @@
     assert model.run(body[-1:] + body) == reference
     assert model.run(body[-1:]) == []
 
-    # Without the NOP the first CHANNEL is lost, so its user is never written
-    with pytest.raises(ValueError, match="user 3"):
-        model.run(body)
+    # Without the NOP the first CHANNEL is lost, so the layer of its user reports -10 dB
+    lost = [model.decode_result(data) for data, _ in model.run(body)]
+    assert [result.sinr for result in lost if result.user == 3] == [model.SINR_MIN] * 16
 
 
 def test_early_tlast_and_overlong_packets():
@@ -213,10 +213,10 @@
     assert predictor.results == []
 
 
-def test_unwritten_memory_is_refused():
-    beats = model.nop_packet() + small_stream()[65:]
-    with pytest.raises(ValueError):
-        model.run(beats)
+def test_unwritten_precoder_is_refused():
+    body = small_stream()
+    with pytest.raises(ValueError, match="precoder 0"):
+        model.run(model.nop_packet() + body[:195] + body[388:])
 
 
 # Result stream
@@ -243,6 +243,274 @@
     assert model.run(model.nop_packet() + body + later)[:48] == reference
 
 
+# Channel flags
+STREAM_LAYERS = [(3, 2, 0), (9, 3, 100), (12, 4, 200)]
+
+
+def channel(user, seed, payload=64):
+    """CHANNEL of a random vector with tlast after `payload` beats, and the vector."""
+    vectors = gen_cases.random_channel(gen_cases.Random(seed))
+    return gen_cases.relast(model.channel_packet(user, vectors), payload + 1), vectors
+
+
+def feed(predictor, beats):
+    for data, last in beats:
+        predictor.feed(data, last)
+    return predictor
+
+
+def layer_values(results, group, layer):
+    return [result.sinr for result in map(model.decode_result, (data for data, _ in results))
+            if result.group == group and result.layer == layer]
+
+
+def computed_values(vectors, precoders, layer, snr_db, offset):
+    """The layer's SINR on subbands 0 to 15, worked out from the vectors without the predictor."""
+    values = []
+    for subband in range(model.SUBBANDS):
+        h = vectors[subband]
+        powers = [model.product_power(h, precoder[subband]) for precoder in precoders]
+        leakage = sum(powers) - powers[layer]
+        values.append(model.sinr(powers[layer], leakage, model.product_power(h, h), snr_db, offset))
+    return values
+
+
+def stream_precoders():
+    """The precoders of small_stream(), in the order of its PRECODER packet."""
+    rng = gen_cases.Random(7)
+    for _ in range(3):
+        gen_cases.random_channel(rng)
+    return gen_cases.random_precoders(rng, 3)
+
+
+def subband_order(values):
+    """Values in subband order put into the result order of one layer, even subbands first."""
+    return values[0::2] + values[1::2]
+
+
+@pytest.mark.parametrize("payload, written", [(0, None), (1, None), (37, None), (63, None), (64, True), (66, True)])
+def test_channel_flag_rules(payload, written):
+    # Fewer than 64 payload beats keep the flag (None), 64 or more set it
+    for before in (False, True):
+        predictor = feed(model.Predictor(), model.nop_packet())
+        if before:
+            feed(predictor, channel(5, 1)[0])
+        feed(predictor, channel(5, 2, payload)[0])
+        expected = before if written is None else written
+        assert predictor.channel_written == [user == 5 and expected for user in range(model.USERS)]
+
+
+def test_flags_after_reset():
+    assert model.Predictor().channel_written == [False] * model.USERS
+
+    # Reset clears the flags but not the SRAMs
+    body = small_stream()
+    before = feed(model.Predictor(), model.nop_packet() + body[:195])
+    after = model.Predictor()
+    after.channel = before.channel
+    results = feed(after, model.nop_packet() + body[195:]).results
+    assert after.channel_written == [False] * model.USERS
+    assert all(model.decode_result(data).sinr == model.SINR_MIN for data, _ in results)
+
+
+def test_clear_flag_changes_its_layer_alone():
+    # No CHANNEL 9 before the group, so layer 1 reports -10 dB with its fields intact
+    body = small_stream()
+    reference = model.run(model.nop_packet() + body)
+    results = model.run(model.nop_packet() + body[:65] + body[130:])
+    assert [last for _, last in results] == [last for _, last in reference]
+    for (data, _), (expected, _) in zip(results, reference):
+        result = model.decode_result(data)
+        if result.layer == 1:
+            assert result == model.decode_result(expected)._replace(sinr=model.SINR_MIN)
+        else:
+            assert data == expected
+    assert set(layer_values(reference, 0x5A, 1)) != {model.SINR_MIN}
+
+
+def test_complete_channel_before_group():
+    precoders = stream_precoders()
+    results = model.run(model.nop_packet() + small_stream())
+    vectors = gen_cases.random_channel(gen_cases.Random(7))
+    expected = computed_values(vectors, precoders, 0, model.SNR_DB_RESET[2], 0)
+    assert layer_values(results, 0x5A, 0) == subband_order(expected)
+
+
+@pytest.mark.parametrize("payload", [0, 20, 64])
+def test_group_then_channel(payload):
+    # The group keeps the vector and flag it saw, whatever CHANNEL 3 follows it
+    body = small_stream()
+    for prefix in (body, body[65:]):
+        reference = model.run(model.nop_packet() + prefix)
+        assert model.run(model.nop_packet() + prefix + channel(3, 4, payload)[0]) == reference
+
+
+def test_cut_channel_then_group():
+    # After a complete CHANNEL 3 the layer takes the mix: subbands 0 to 4 from
+    # the cut packet's 20 beats, the rest from the complete one
+    body = small_stream()
+    cut, new = channel(3, 4, 20)
+    old = gen_cases.random_channel(gen_cases.Random(7))
+    mixed = new[:5] + old[5:]
+    results = model.run(model.nop_packet() + body[:195] + cut + body[195:])
+    expected = computed_values(mixed, stream_precoders(), 0, model.SNR_DB_RESET[2], 0)
+    assert layer_values(results, 0x5A, 0) == subband_order(expected)
+    assert layer_values(results, 0x5A, 1) == layer_values(model.run(model.nop_packet() + body), 0x5A, 1)
+
+    # As the first CHANNEL 3 since reset, the cut leaves the flag clear
+    results = model.run(model.nop_packet() + body[65:195] + cut + body[195:])
+    assert layer_values(results, 0x5A, 0) == [model.SINR_MIN] * 16
+
+
+def test_cut_keeps_release_values():
+    # A Predictor that ignores its flags computes as release 1.1 did. Each
+    # layer with a set flag must give the same value in every case.
+    # Users with unwritten words read zeros, and their layers are all in FLAG_CLEAR_LAYERS
+    class Unflagged(model.Predictor):
+        def run_group(self, head, group, count, written):
+            whole = [all(None not in self.channel.get((user, subband), [None]) for subband in range(model.SUBBANDS))
+                     for user in range(model.USERS)]
+            super().run_group(head, group, count, whole)
+
+    for name, maker in gen_cases.ECO1_CASES.items():
+        beats = maker()
+        clear = FLAG_CLEAR_LAYERS[name]
+        flagged = model.run(beats)
+        unflagged = feed(Unflagged(), beats).results
+        flagged_set = [data for data, _ in flagged if layer_key(data) not in clear]
+        unflagged_set = [data for data, _ in unflagged if layer_key(data) not in clear]
+        assert flagged_set == unflagged_set, name
+
+
+def test_cut_complete_then_group():
+    body = small_stream()
+    cut, _ = channel(3, 4, 50)
+    complete, vectors = channel(3, 5)
+    results = model.run(model.nop_packet() + body[:195] + cut + complete + body[195:])
+    expected = computed_values(vectors, stream_precoders(), 0, model.SNR_DB_RESET[2], 0)
+    assert layer_values(results, 0x5A, 0) == subband_order(expected)
+
+
+@pytest.mark.parametrize("finish", [True, False])
+def test_reset_during_channel(finish):
+    # The source either finishes the cut packet, which is discarded, or starts afresh with a NOP
+    body = small_stream()
+    cut, _ = channel(3, 4)
+    before = feed(model.Predictor(), model.nop_packet() + body[:195] + cut[:30])
+    after = model.Predictor()
+    after.channel = before.channel
+    resync = cut[30:] if finish else model.nop_packet()
+    results = feed(after, resync + body[65:]).results
+    assert layer_values(results, 0x5A, 0) == [model.SINR_MIN] * 16
+    assert set(layer_values(results, 0x5A, 1)) != {model.SINR_MIN}
+
+
+def test_channel_between_two_groups():
+    # The first group uses the old vector or no flag, the second the new vector
+    body = small_stream()
+    precoders = stream_precoders()
+    update, vectors = channel(3, 6)
+    second = model.group_packet(0x5C, STREAM_LAYERS)
+    expected = subband_order(computed_values(vectors, precoders, 0, model.SNR_DB_RESET[2], 0))
+    for prefix in (body, body[65:]):
+        alone = model.run(model.nop_packet() + prefix)
+        results = model.run(model.nop_packet() + prefix + update + second)
+        assert results[:48] == alone
+        assert layer_values(results, 0x5C, 0) == expected
+
+
+def test_flags_do_not_cover_precoders():
+    # A group of three layers on a bank written with two
+    body = small_stream()
+    rng = gen_cases.Random(9)
+    short = model.precoder_packet(0x5A, gen_cases.random_precoders(rng, 2))
+    with pytest.raises(ValueError, match="precoder 2"):
+        model.run(model.nop_packet() + body[:195] + short + body[388:])
+
+
+def test_second_precoder_keeps_other_layers():
+    # Eight precoders, then two on the same bank: layers 2 to 7 keep the words of the first packet
+    rng = gen_cases.Random(13)
+    eight = gen_cases.random_precoders(rng, 8)
+    two = gen_cases.random_precoders(rng, 2)
+    channels = model.nop_packet() + small_stream()[:195]
+    group = model.group_packet(4, STREAM_LAYERS + [(9, 5, 300)])
+    mixed = model.run(channels + model.precoder_packet(6, eight) + model.precoder_packet(2, two) + group)
+    assert mixed == model.run(channels + model.precoder_packet(4, two + eight[2:4]) + group)
+
+
+def test_same_user_on_two_layers():
+    body = small_stream()
+    group = model.group_packet(0x5A, [(3, 2, 0), (9, 3, 100), (3, 4, 200)])
+    written = model.run(model.nop_packet() + body[:388] + group)
+    unwritten = model.run(model.nop_packet() + body[65:388] + group)
+    assert layer_values(unwritten, 0x5A, 0) == layer_values(unwritten, 0x5A, 2) == [model.SINR_MIN] * 16
+    assert layer_values(unwritten, 0x5A, 1) == layer_values(written, 0x5A, 1)
+    vectors = gen_cases.random_channel(gen_cases.Random(7))
+    for layer, (_, cqi, offset) in ((0, (3, 2, 0)), (2, (3, 4, 200))):
+        expected = computed_values(vectors, stream_precoders(), layer, model.SNR_DB_RESET[cqi], offset)
+        assert layer_values(written, 0x5A, layer) == subband_order(expected)
+
+
+# Layers at -10 dB in the cases of the channel flags, as (group, layer)
+FLAG_CLEAR_LAYERS = {
+    "flags_prefill": set(),
+    "unwritten_user": {(0, 1), (0, 3), (0, 4), (1, 0), (2, 2)},
+    "cut_channel": {(1, 5), (1, 6)},
+    "complete_after_cut": {(1, 2)},
+    "reset_in_channel_s0": set(),
+    "reset_in_channel_s1": {(1, 0), (1, 2)},
+    "same_user_in_flight": {(0, 0), (0, 2)},
+    "back_to_back_s0": set(),
+    "back_to_back_s1": {(2, 0), (2, 2), (2, 4), (2, 6), (4, 0), (4, 2), (6, 0), (8, 0)},
+    "reset_at_channel_end_s0": {(0, 0)},
+    "reset_at_channel_end_s1": {(1, 1)},
+    "short_bank": {(4, 2)},
+}
+
+
+def layer_key(data):
+    result = model.decode_result(data)
+    return result.group, result.layer
+
+
+def test_flag_cases():
+    files = gen_cases.build(model.LANES, eco1=True)
+    names = list(gen_cases.ECO1_CASES)
+    assert sorted(files) == sorted(["lanes.hex"] + [f"{name}.{kind}.hex" for name in names for kind in ("in", "len", "out")])
+    assert sorted(FLAG_CLEAR_LAYERS) == sorted(names)
+
+    for name, maker in gen_cases.ECO1_CASES.items():
+        beats = maker()
+        assert beats[0] == (model.header(model.PACKET_NOP), 1), name
+        values = {}
+        for data, _ in model.run(beats):
+            result = model.decode_result(data)
+            values.setdefault((result.group, result.layer), []).append(result.sinr)
+        clear = {key for key, sinr in values.items() if set(sinr) == {model.SINR_MIN}}
+        assert clear == FLAG_CLEAR_LAYERS[name], name
+
+    # Cuts after 37, 63, 1, 45 and 63 beats, two header-only packets, one past the 64th beat and a complete CHANNEL 13
+    shapes = [((packet[0] >> 20) & 0xF, len(packet)) for packet in packets(gen_cases.case_cut_channel())
+              if packet[0] & 0xF == model.PACKET_CHANNEL]
+    assert shapes[4:] == [(1, 38), (4, 64), (12, 2), (10, 46), (11, 64), (7, 1), (12, 1), (3, 67), (13, 65)]
+
+    # The bench holds the result stream at four GROUP packets in a row with the CHANNEL 6 behind them
+    for beats in gen_cases.back_to_back_streams():
+        heads = [packet[0] for packet in packets(beats)]
+        runs = [index for index in range(len(heads) - 4) if heads[index + 4] & 0xF == model.PACKET_CHANNEL
+                and all(head & 0xF == model.PACKET_GROUP for head in heads[index:index + 4])]
+        assert len(runs) == 1 and (heads[runs[0] + 4] >> 20) & 0xF == 6
+
+    # and resets the block at the end of the complete CHANNEL that ends the first reset stream
+    last = packets(gen_cases.case_reset_at_channel_end_s0())[-1]
+    assert (last[0] & 0xF, (last[0] >> 20) & 0xF, len(last)) == (model.PACKET_CHANNEL, 9, 65)
+    # and which is the stream's only complete CHANNEL 9
+    complete = [packet for packet in packets(gen_cases.case_reset_at_channel_end_s0())
+                if packet[0] & 0xF == model.PACKET_CHANNEL and (packet[0] >> 20) & 0xF == 9 and len(packet) >= 65]
+    assert complete == [last]
+
+
 # Generated vectors
 def test_cases_match_generator():
     files = gen_cases.build(model.LANES)
