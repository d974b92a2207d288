diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -86,8 +86,12 @@
     # Burst header, frame 0, tag 0, first frame, strip 1, first burst, BURST_WORDS 11:
     # bits 32, 33 (strip 1), 35 and 0xB at 36 give 0xBB << 32.
     assert model.burst_header(0, 0, True, 1, True, 11) == 0xB50000BB00000000
-    assert model.frame_header(0, 0, True) == 0xC35A960100000000
-    assert model.frame_header(0x1234, 0xBEEF, False) == 0xC35A9600BEEF1234
+    # Frame header bits 36:33 carry the enables, 0xF << 33 = 0x1E << 32.
+    assert model.frame_header(0, 0, True) == 0xC35A961F00000000
+    assert model.frame_header(0x1234, 0xBEEF, False) == 0xC35A961EBEEF1234
+    assert model.frame_header(0, 0, True, 0x7) == 0xC35A960F00000000
+    assert model.frame_header(0, 0, True, 0x0) == 0xC35A960100000000
+    assert model.frame_header(5, 0, False, 0x1) == 0xC35A960200000005
     assert model.burst_header(0xFFFF, 0xFFFF, False, 3, False, 13) == 0xB50000D6FFFFFFFF
 
 
@@ -95,7 +99,7 @@
     encoded = model.Encoder().encode(model.empty_frame())
     words = encoded.words
     assert len(words) == 10
-    assert words[0] == 0xC35A960100000000
+    assert words[0] == 0xC35A961F00000000
     for strip in range(STRIPS):
         assert words[1 + 2 * strip] == 0xB50000B900000000 | strip << 33
         assert words[2 + 2 * strip] == 0x7F1
@@ -165,7 +169,7 @@
 
 # ROUND TRIP
 
-def check_round_trip(frames, out_fifo_depth, orders, rng, clear_at=()):
+def check_round_trip(frames, out_fifo_depth, orders, rng, clear_at=(), strip_enables=(model.ALL_STRIPS,)):
     encoder = model.Encoder(out_fifo_depth)
     decoder = model.Decoder()
     words = []
@@ -173,7 +177,8 @@
     for position, frame in enumerate(frames):
         if position in clear_at:
             encoder.clear()
-        encoded.append(encoder.encode(frame, tag=rng.getrandbits(16), order=orders[position % len(orders)], rng=rng))
+        encoded.append(encoder.encode(frame, tag=rng.getrandbits(16), order=orders[position % len(orders)], rng=rng,
+                                      strip_enable=strip_enables[position % len(strip_enables)]))
         words += encoded[-1].words
     lasts = [0] * len(words)
     position = -1
@@ -182,17 +187,21 @@
         lasts[position] = 1
 
     decoded = decoder.decode(words, lasts)
-    faults = model.compare_frames([item.strips for item in decoded], frames)
+    expected = [model.masked_frame(frame, item.enables) for frame, item in zip(frames, encoded)]
+    faults = model.compare_frames([item.strips for item in decoded], expected)
     assert not faults, faults[:4]
     burst_words = model.burst_words_for(out_fifo_depth)
     for item, frame in zip(encoded, decoded):
-        assert (frame.number, frame.tag, frame.first) == (item.number, item.tag, item.first)
-        assert frame.burst_words == burst_words
+        assert (frame.number, frame.tag, frame.first, frame.enables) == (item.number, item.tag, item.first,
+                                                                          item.enables)
+        assert frame.burst_words in (burst_words, None if item.enables == 0 else burst_words)
         assert frame.sequence == item.sequence
-        assert frame.payload_words == [len(payload) for payload in item.payloads]
+        sent = [payload if model.enabled(item.enables, strip) else [] for strip, payload in enumerate(item.payloads)]
+        assert frame.payload_words == [len(payload) for payload in sent]
         for payload in item.payloads:
             assert len(payload) >= 1
-        assert sum(-(-len(payload) // burst_words) for payload in item.payloads) == len(item.sequence)
+        assert sum(-(-len(payload) // burst_words) for payload in sent) == len(item.sequence)
+        assert frame.end - frame.start + 1 == 2 + len(item.sequence) + sum(len(payload) for payload in sent)
     return encoded
 
 
@@ -283,7 +292,9 @@
 
     strip2 = burst_positions(good, 2)
     expect_error(edited(0, 1 << 63), "sync")
-    expect_error(edited(0, 1 << 35), "header_zero")
+    expect_error(edited(0, 1 << 37), "header_zero")
+    expect_error(edited(0, 1 << 39), "header_zero")
+    expect_error(edited(0, 1 << 35), "burst_disabled")
     expect_error(edited(strip2[1], 1 << 56), "burst_marker")
     expect_error(edited(strip2[1], 1 << 50), "burst_zero")
     expect_error(edited(strip2[1], 1 << 3), "burst_frame")
@@ -360,6 +371,157 @@
     assert not missed, f"{len(missed)} flips decoded without error, first {missed[:4]}"
 
 
+# STRIP ENABLE
+
+def full_strip():
+    strip_frame = StripFrame()
+    for group in range(GROUPS):
+        for pixel in range(PIXELS):
+            strip_frame.set_hit(group, pixel, group ^ pixel)
+    return strip_frame
+
+
+def test_all_strips_out(rng):
+    # Header and trailer alone: word count 1, CRC over the header.
+    encoder = model.Encoder(12)
+    frame = random_frame(rng, 0.5)
+    encoded = encoder.encode(frame, tag=0x0011, strip_enable=0x0)
+    header = model.frame_header(0, 0x0011, True, 0x0)
+    assert header == 0xC35A960100110000
+    assert encoded.words == [header, 0xE7000001 << 32 | bitwise_crc([header])]
+    assert encoded.sequence == [] and encoded.enables == 0
+    assert all(payload == [0x7F1] for payload in encoded.payloads)
+
+    decoded = model.Decoder().decode(encoded.words, [0, 1])
+    assert decoded[0].enables == 0 and decoded[0].payload_words == [0] * STRIPS
+    assert not model.compare_frames([decoded[0].strips], [model.empty_frame()])
+
+
+def test_one_strip_out(rng):
+    # A fully hit strip left out codes an empty frame, and only the others reach the link.
+    for strip in range(STRIPS):
+        enables = model.ALL_STRIPS & ~(1 << strip)
+        frame = random_frame(rng, 0.02)
+        frame[strip] = full_strip()
+        encoded = model.Encoder(12).encode(frame, strip_enable=enables, order="random", rng=rng)
+        assert encoded.payloads[strip] == [0x7F1]
+        assert strip not in encoded.sequence
+        assert sorted(set(encoded.sequence)) == [s for s in range(STRIPS) if s != strip]
+        assert encoded.words[0] == model.frame_header(0, 0, True, enables)
+        body = encoded.words[:-1]
+        assert encoded.words[-1] == 0xE7 << 56 | len(body) << 32 | bitwise_crc(body)
+
+        decoded = model.Decoder().decode(encoded.words)
+        assert decoded[0].enables == enables
+        assert decoded[0].strips[strip].hits == ZERO_HITS
+        assert not model.compare_frames([decoded[0].strips], [model.masked_frame(frame, enables)])
+
+
+def test_enable_sampling(rng):
+    # Only a first frame samples STRIP_EN, and a left-out strip's history is its zeroed hits.
+    frames = [random_frame(rng, 0.05) for _ in range(5)]
+    encoder = model.Encoder(12)
+    encoded = [encoder.encode(frames[0], strip_enable=0xB)]
+    encoded.append(encoder.encode(frames[1], strip_enable=0xF))
+    assert (encoded[1].first, encoded[1].enables) == (False, 0xB)
+    assert encoded[1].payloads[2] == [0x7F1]
+    assert encoder.previous[2] == ZERO_HITS
+
+    # Strip 2 rejoins at a first frame, coded against zero
+    encoder.clear()
+    encoded.append(encoder.encode(frames[2], strip_enable=0xF))
+    assert (encoded[2].first, encoded[2].enables) == (True, 0xF)
+    assert encoded[2].payloads[2] == model.encode_strip(frames[2][2], ZERO_HITS)
+    encoded.append(encoder.encode(frames[3], strip_enable=0x0))
+    assert encoded[3].enables == 0xF
+    assert encoded[3].payloads[2] == model.encode_strip(frames[3][2], frames[2][2].hits)
+
+    encoder.clear()
+    encoded.append(encoder.encode(frames[4], strip_enable=0x0))
+    assert len(encoded[4].words) == 2
+
+    words = [word for item in encoded for word in item.words]
+    decoded = model.Decoder().decode(words)
+    assert [item.enables for item in decoded] == [0xB, 0xB, 0xF, 0xF, 0x0]
+    expected = [model.masked_frame(frame, item.enables) for frame, item in zip(frames, encoded)]
+    assert not model.compare_frames([item.strips for item in decoded], expected)
+
+    try:
+        model.Encoder().encode(frames[0], strip_enable=0x10)
+    except ValueError:
+        return
+    raise AssertionError("STRIP_EN above the strips was accepted")
+
+
+def test_enable_round_trip(rng):
+    for out_fifo_depth in (12, 28):
+        frames = []
+        previous = None
+        for _ in range(6):
+            previous = random_frame(rng, 0.05, previous, keep=0.7, garbage_counts=True)
+            frames.append(previous)
+        encoded = check_round_trip(frames, out_fifo_depth, model.MERGE_ORDERS, rng, clear_at=(2, 4),
+                                   strip_enables=(0x6, 0x9, 0x0, 0x1, 0xF, 0xE))
+        assert [item.enables for item in encoded] == [0x6, 0x6, 0x0, 0x0, 0xF, 0xF]
+
+
+def test_enable_checks(rng):
+    encoder = model.Encoder(12)
+    frame = random_frame(rng, 0.01)
+    good = encoder.encode(frame, tag=0x0042, strip_enable=0x5).words
+    assert model.Decoder().decode(good)
+
+    def edited(index, xor):
+        words = list(good)
+        words[index] ^= xor
+        return reframe(words)
+
+    # A sent strip left out of the header, or a left-out strip in it
+    expect_error(edited(0, 1 << 33), "burst_disabled")
+    expect_error(edited(0, 1 << 34), "strip_end")
+
+    # A burst of a left-out strip after the header or before the trailer
+    other = model.Encoder(12).encode(frame, tag=0x0042).words
+    start = burst_positions(other, 1)[0]
+    burst = other[start:start + 1 + (other[start] >> 36 & 0x3F)]
+    expect_error(reframe(good[:1] + burst + good[1:]), "burst_disabled")
+    expect_error(reframe(good[:-1] + burst + good[-1:]), "burst_disabled")
+
+    # Enables that change without a first frame
+    second = encoder.encode(frame, tag=0x0042, strip_enable=0xF).words
+    assert model.Decoder().decode(good + second)[1].enables == 0x5
+    changed = list(second)
+    changed[0] ^= 1 << 35
+    expect_error(good + reframe(changed), "enables")
+    encoder.clear()
+    third = encoder.encode(frame, tag=0x0042, strip_enable=0xA).words
+    assert [item.enables for item in model.Decoder().decode(good + second + third)] == [0x5, 0x5, 0xA]
+
+
+def test_every_bit_flip_masked(rng):
+    encoder = model.Encoder(12)
+    words = []
+    previous = None
+    for strip_enable in (0x6, 0x6):
+        previous = random_frame(rng, 0.0004, previous, keep=0.5)
+        previous[1].set_hit(1023, 15, 0x5A5)
+        words += encoder.encode(previous, tag=0x1234, order="random", rng=rng, strip_enable=strip_enable).words
+    encoder.clear()
+    words += encoder.encode(previous, tag=0x1234, strip_enable=0x0).words
+    assert [item.enables for item in model.Decoder().decode(words)] == [0x6, 0x6, 0x0]
+    missed = []
+    for index in range(len(words)):
+        for bit in range(64):
+            corrupted = list(words)
+            corrupted[index] ^= 1 << bit
+            try:
+                model.Decoder().decode(corrupted)
+            except model.DecodeError:
+                continue
+            missed.append((index, bit))
+    assert not missed, f"{len(missed)} flips decoded without error, first {missed[:4]}"
+
+
 # CASE FILES
 
 def test_case_files():
@@ -425,6 +587,12 @@
     test_record_bound,
     test_decoder_checks,
     test_every_bit_flip,
+    test_all_strips_out,
+    test_one_strip_out,
+    test_enable_sampling,
+    test_enable_round_trip,
+    test_enable_checks,
+    test_every_bit_flip_masked,
     test_case_files,
 ]
 
diff -ruN a/model/zse_model.py b/model/zse_model.py
--- a/model/zse_model.py
+++ b/model/zse_model.py
@@ -15,6 +15,7 @@
 WORD_MASK = (1 << WORD_BITS) - 1
 OUT_FIFO_DEPTH = 24
 MAX_RECORD_BITS = 284
+ALL_STRIPS = (1 << STRIPS) - 1
 
 # WORD MARKERS
 FRAME_SYNC = 0xC35A96
@@ -63,6 +64,15 @@
     return [StripFrame() for _ in range(STRIPS)]
 
 
+def enabled(enables, strip):
+    return bool(enables >> strip & 1)
+
+
+def masked_frame(frame, enables):
+    # A left-out strip's hits are forced to zero on their way into its partition.
+    return [frame[strip] if enabled(enables, strip) else StripFrame() for strip in range(STRIPS)]
+
+
 # STRIP CODES
 
 def skip_code(distance):
@@ -138,8 +148,11 @@
 
 # HEADERS AND TRAILER
 
-def frame_header(number, tag, first):
+def frame_header(number, tag, first, enables=ALL_STRIPS):
+    if not 0 <= enables <= ALL_STRIPS:
+        raise ValueError(f"enables {enables:#x} do not fit their field")
     return (FRAME_SYNC << 40
+            | enables << 33
             | int(first) << 32
             | (tag & 0xFFFF) << 16
             | number & 0xFFFF)
@@ -218,9 +231,10 @@
     number: int
     tag: int
     first: bool
-    payloads: list
+    payloads: list                           # what each partition codes, left-out strips included
     sequence: list
     words: list
+    enables: int = ALL_STRIPS
 
 
 class Encoder:
@@ -229,27 +243,36 @@
         self.number = 0
         self.first_pending = True
         self.previous = None
+        self.enables = ALL_STRIPS
 
     def clear(self):
         self.first_pending = True
 
-    def encode(self, frame, tag=0, order="round_robin", rng=None):
+    def encode(self, frame, tag=0, order="round_robin", rng=None, strip_enable=ALL_STRIPS):
+        # strip_enable is the value of STRIP_EN when the frame starts, which only a first frame samples.
         first = self.first_pending
+        if first:
+            if not 0 <= strip_enable <= ALL_STRIPS:
+                raise ValueError(f"STRIP_EN {strip_enable:#x} has bits above the strips")
+            self.enables = strip_enable
+        enables = self.enables
         previous = [[0] * GROUPS] * STRIPS if first else self.previous
         number = self.number
 
-        payloads = [encode_strip(frame[strip], previous[strip]) for strip in range(STRIPS)]
+        coded = masked_frame(frame, enables)
+        payloads = [encode_strip(coded[strip], previous[strip]) for strip in range(STRIPS)]
         bursts = [strip_bursts(payloads[strip], strip, number, tag, first, self.burst_words)
+                  if enabled(enables, strip) else []
                   for strip in range(STRIPS)]
         sequence = merge_order([len(strip_list) for strip_list in bursts], order, rng)
 
-        words = [frame_header(number, tag, first)] + merge_bursts(bursts, sequence)
+        words = [frame_header(number, tag, first, enables)] + merge_bursts(bursts, sequence)
         words.append(frame_trailer(words))
 
-        self.previous = [list(frame[strip].hits) for strip in range(STRIPS)]
+        self.previous = [list(coded[strip].hits) for strip in range(STRIPS)]
         self.first_pending = False
         self.number = (number + 1) & 0xFFFF
-        return EncodedFrame(number, tag, first, payloads, sequence, words)
+        return EncodedFrame(number, tag, first, payloads, sequence, words, enables)
 
 
 # DECODER
@@ -340,12 +363,14 @@
     sequence: list
     start: int
     end: int
+    enables: int = ALL_STRIPS
 
 
 class Decoder:
-    def __init__(self, previous=None, number=None):
+    def __init__(self, previous=None, number=None, enables=None):
         self.previous = previous
         self.number = number
+        self.enables = enables
 
     def decode(self, words, lasts=None):
         frames = []
@@ -367,11 +392,12 @@
         header = self._word(words, start)
         if header >> 40 != FRAME_SYNC:
             raise DecodeError("sync", start, f"expected a frame header, found {header:016x}")
-        if header >> 33 & 0x7F:
-            raise DecodeError("header_zero", start, f"bits 39:33 of {header:016x} are not zero")
+        if header >> 37 & 0x7:
+            raise DecodeError("header_zero", start, f"bits 39:37 of {header:016x} are not zero")
         number = header & 0xFFFF
         tag = header >> 16 & 0xFFFF
         first = bool(header >> 32 & 1)
+        enables = header >> 33 & ALL_STRIPS
 
         # A core reset restarts the numbering at 0 with a first frame.
         if self.number is not None and number != (self.number + 1) & 0xFFFF and not (number == 0 and first):
@@ -382,9 +408,15 @@
             raise DecodeError("first", start, f"frame {number} is not a first frame and no earlier frame is known")
         else:
             previous = self.previous
+        if not first and self.enables is not None and enables != self.enables:
+            raise DecodeError("enables", start, f"frame {number} changes the enables from {self.enables:x} "
+                                                f"to {enables:x} but is not a first frame")
 
         # BURSTS
+        # A left-out strip is done before the frame begins, with its hits at zero.
         parsers = [StripParser(strip, previous[strip]) for strip in range(STRIPS)]
+        for parser in parsers:
+            parser.done = not enabled(enables, parser.strip)
         started = [False] * STRIPS
         sequence = []
         burst_words = None
@@ -402,6 +434,8 @@
                 raise DecodeError("burst_frame", index,
                                   f"burst header {word:016x} disagrees with frame header {header:016x}")
             strip = word >> 33 & 3
+            if not enabled(enables, strip):
+                raise DecodeError("burst_disabled", index, f"burst of strip {strip}, which the frame leaves out")
             if parsers[strip].done:
                 raise DecodeError("burst_strip", index, f"burst of strip {strip} after its end code")
             if bool(word >> 35 & 1) == started[strip]:
@@ -422,6 +456,8 @@
 
         # TRAILER
         trailer = self._word(words, index)
+        if trailer >> 56 == BURST_MARKER and not enabled(enables, trailer >> 33 & 3):
+            raise DecodeError("burst_disabled", index, f"burst of strip {trailer >> 33 & 3}, which the frame leaves out")
         if trailer >> 56 == BURST_MARKER:
             raise DecodeError("burst_strip", index, f"burst of strip {trailer >> 33 & 3} after its end code")
         if trailer >> 56 != TRAILER_MARKER:
@@ -442,10 +478,11 @@
 
         self.previous = [parser.frame.hits for parser in parsers]
         self.number = number
+        self.enables = enables
         return DecodedFrame(number, tag, first, burst_words,
                             [parser.frame for parser in parsers],
                             [parser.words for parser in parsers],
-                            sequence, start, index)
+                            sequence, start, index, enables)
 
 
 # CASE FILES
@@ -573,10 +610,12 @@
         print(f"FAIL {error}")
         return 1
     for frame in frames:
-        print(f"frame {frame.number} tag {frame.tag:04x} first {int(frame.first)} "
+        print(f"frame {frame.number} tag {frame.tag:04x} first {int(frame.first)} enables {frame.enables:x} "
               f"words {frame.end - frame.start + 1} payload {frame.payload_words}")
     if options.case:
-        faults = compare_frames([frame.strips for frame in frames], read_input(pathlib.Path(options.case)))
+        expected = read_input(pathlib.Path(options.case))
+        expected = [masked_frame(wanted, frame.enables) for wanted, frame in zip(expected, frames)] + expected[len(frames):]
+        faults = compare_frames([frame.strips for frame in frames], expected)
         for fault in faults:
             print(f"FAIL {fault}")
         if faults:
