reverse_bits in the reference model, its cases and the sign-off bench, for release 1.4's ECO.
make eco-source applies this to a copy of the frozen model and bench, and regenerates the cases there.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 92211e7..526d245 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,9 +8,10 @@ import os
 import random
 import sys
 
-from lzw import (CLEAR, EOI, FIRST_ENTRY, RESET_CONFIG, STREAMS, TABLE_SIZE,
-                 TIFF_CLEAR_AT, Beat, code_width, config_beat, entry_trace,
-                 lzw_codes, output_beats, pack_beats, pack_codes, run_block)
+from lzw import (CLEAR, EOI, FIRST_ENTRY, RESERVED_BITS, RESET_CONFIG, STREAMS,
+                 TABLE_SIZE, TIFF_CLEAR_AT, Beat, code_width, config_beat,
+                 config_fields, entry_trace, lzw_codes, output_beats, pack_beats,
+                 pack_codes, run_block)
 
 CASES_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                           os.pardir, "tests", "cases"))
@@ -245,11 +246,15 @@ class Case:
     def setting(self, dest):
         return self.pending.get(dest, RESET_CONFIG)
 
-    def configure(self, dest, lsb_first, early_change, reserved=0, keep=0xFF,
-                  last=False):
+    def reserved(self):
+        return self.rng.getrandbits(RESERVED_BITS)
+
+    def configure(self, dest, lsb_first, early_change, reverse_bits=False, reserved=0,
+                  keep=0xFF, last=False):
         self.beats.setdefault(dest, []).append(
-            config_beat(dest, lsb_first, early_change, reserved, keep, last))
-        self.pending[dest] = (lsb_first, early_change)
+            config_beat(dest, lsb_first, early_change, reverse_bits, reserved=reserved,
+                        keep=keep, last=last))
+        self.pending[dest] = (lsb_first, early_change, reverse_bits)
 
     def packet(self, dest, payload, expected, keeps=None, filler=False,
                inserts=(), empty_tail=False):
@@ -267,9 +272,9 @@ class Case:
                 raise ValueError("insert at %d outside the packet" % index)
             beats.insert(index, extra)
         self.beats.setdefault(dest, []).extend(beats)
-        for _, extra in inserts:
+        for _, extra in sorted(inserts, key=lambda item: item[0]):
             if extra.user:
-                self.pending[dest] = ((extra.data & 1) == 1, (extra.data & 2) == 2)
+                self.pending[dest] = config_fields(extra.data)
         if dest < STREAMS:
             self.expected.setdefault(dest, []).append(expected)
         return beats
@@ -530,13 +535,13 @@ def config():
     case.configure(0, False, False)
     case.job(0, source.random(1300))
     case.configure(0, True, True)
-    case.configure(0, False, False, reserved=case.rng.getrandbits(62))
+    case.configure(0, False, False, reserved=case.reserved())
     case.configure(0, True, False)
     case.job(0, source.random(1200))
 
     # configuration beats inside a packet
     inserts = [(3, config_beat(1, True, True)),
-               (6, config_beat(1, True, True, case.rng.getrandbits(62), 0x0F, True))]
+               (6, config_beat(1, True, True, reserved=case.reserved(), keep=0x0F, last=True))]
     case.job(1, source.text(800), inserts=inserts)
     case.job(1, source.strip(600))
 
@@ -566,7 +571,7 @@ def config():
     case.job(4, source.text(300))
 
     # reserved bits, TKEEP and TLAST of configuration beats
-    case.configure(5, True, False, reserved=case.rng.getrandbits(62), keep=0x00, last=True)
+    case.configure(5, True, False, reserved=case.reserved(), keep=0x00, last=True)
     case.job(5, source.random(900))
     case.configure(5, False, True, keep=0x3C)
     case.job(5, source.strip(500))
@@ -669,8 +674,114 @@ def resetload():
     return case
 
 
+# ----------------------------------------------------------------------------
+# reverse_bits
+# ----------------------------------------------------------------------------
+
+# Each vector stream opens with a job in the reset setting and ends with
+# reverse_bits pending, so a second pass after a reset shows on every stream
+# whether the field was cleared.
+SETTINGS = ((False, True, False), (False, True, True), (True, True, False),
+            (True, True, True), (False, False, False), (False, False, True),
+            (True, False, False), (True, False, True))
+
+
+def fillorder():
+    case = Case("fillorder", 1111, "reverse_bits in the four bit orders at both early "
+                "change settings, mixed across streams, set inside packets and "
+                "with reserved bits")
+    source = case.source
+    makers = (source.text, source.random, source.strip, source.halftone)
+
+    # eight settings on one stream
+    for index, setting in enumerate(SETTINGS):
+        if index:
+            case.configure(0, *setting)
+        case.job(0, makers[index % 4](300))
+
+    # settings inside unfinished packets
+    case.job(1, source.text(500), inserts=[(2, config_beat(1, False, True, True))])
+    case.job(1, source.strip(400), inserts=[(2, config_beat(1, True, True, False))])
+    switch = config_beat(1, True, True, True, reserved=case.reserved(), keep=0x00, last=True)
+    case.job(1, source.text(400), inserts=[(3, switch)])
+    case.job(1, source.random(300), inserts=[(2, config_beat(1, False, False, False)),
+                                             (4, config_beat(1, False, False, True))])
+    case.job(1, source.halftone(300))
+
+    # reserved bits 63:3
+    case.job(2, source.halftone(500))
+    case.configure(2, False, True, True, reserved=case.reserved())
+    case.job(2, source.strip(500))
+    case.configure(2, False, True, False, reserved=2**RESERVED_BITS - 1)
+    case.job(2, source.text(400))
+    case.configure(2, True, False, True, reserved=case.reserved(), keep=0x00, last=True)
+    case.job(2, source.random(500))
+    case.configure(2, True, False, False, reserved=case.reserved(), keep=case.rng.randrange(256))
+    case.job(2, source.text(300))
+    case.configure(2, False, True, True, reserved=case.reserved())
+
+    # FillOrder 2 strips with null bytes
+    case.job(3, source.strip(300))
+    case.configure(3, False, True, True)
+    keeps = [case.rng.randrange(256) for _ in range(400)]
+    case.job(3, source.strip(800), keeps=keeps, filler=True)
+    case.job(3, source.strip(500), leading_clear=False, empty_tail=True)
+
+    # width changes with the bytes reversed
+    case.job(4, source.text(300))
+    case.configure(4, True, False, True)
+    case.job(4, boundary_run(case, 512, 500, 0x3C))
+    case.configure(4, False, True, True)
+    case.job(4, boundary_run(case, 511, 500, 0xC3))
+
+    # errors, and a setting in the dropped rest of a packet
+    case.job(5, source.text(300))
+    case.configure(5, True, True, True)
+    prefix = source.text(300)
+    entry = decoder_entry(lzw_codes(prefix)[:-1])
+    switch = config_beat(5, False, False, True)
+    case.failing(5, prefix, [entry + 1 + case.rng.randrange(8)], insert_after=switch)
+    case.job(5, source.strip(400))
+    prefix = source.halftone(300)
+    case.codes(5, lzw_codes(prefix)[:-1], (prefix, True))
+    case.job(5, b"")
+    case.job(5, source.text(300))
+
+    # EOI before TLAST and no leading Clear
+    case.job(6, source.strip(300))
+    case.configure(6, True, True, True)
+    data = source.text(400)
+    codes = lzw_codes(data) + [case.rng.randrange(256) for _ in range(30)]
+    payload = pack_codes(codes, *case.setting(6)) + case.rng.randbytes(40)
+    case.packet(6, payload, (data, False))
+    case.configure(6, False, False, True)
+    case.job(6, source.page(600), leading_clear=False)
+    return case
+
+
+def fillload():
+    case = Case("fillload", 1212, "the workload mix on seven streams, reverse_bits set "
+                "on four of them")
+    source = case.source
+    for dest, setting in enumerate(SETTINGS[1:]):
+        case.configure(dest, *setting)
+    for size in (1600, 1400):
+        case.job(0, source.strip(size))
+    for size in (1500, 1500):
+        case.job(1, source.text(size))
+    for size in (1500, 1400):
+        case.job(2, source.halftone(size))
+    case.job(3, source.page(2900))
+    case.job(4, source.random(2000), clear_at=None)
+    case.job(4, source.text(900), leading_clear=False)
+    case.job(5, source.run(3000, 0x00))
+    case.job(6, source.halftone(1500))
+    case.job(6, source.text(1400))
+    return case
+
+
 CASES = (workload, four, lone, repeat, errors, config, backpressure,
-         longstring, stackfill, resetload)
+         longstring, stackfill, resetload, fillorder, fillload)
 
 
 def main(argv):
diff --git a/model/lzw.py b/model/lzw.py
index 863d95a..14012fd 100644
--- a/model/lzw.py
+++ b/model/lzw.py
@@ -18,7 +18,8 @@ MIN_WIDTH      = 9
 MAX_WIDTH      = 12
 BEAT_BYTES     = 8
 
-RESET_CONFIG   = (False, True)
+RESET_CONFIG   = (False, True, False)
+RESERVED_BITS  = 61
 
 Beat = namedtuple("Beat", "dest data keep last user")
 Job  = namedtuple("Job", "data error cause config")
@@ -29,18 +30,33 @@ def code_width(entry, early_change):
     return min(MAX_WIDTH, max(MIN_WIDTH, limit.bit_length()))
 
 
+def reverse_byte(byte):
+    result = 0
+    for bit in range(8):
+        if (byte >> bit) & 1:
+            result |= 0x80 >> bit
+    return result
+
+
+REVERSED = bytes(reverse_byte(byte) for byte in range(256))
+
+
 # ----------------------------------------------------------------------------
 # Encoder
 # ----------------------------------------------------------------------------
 
 class BitWriter:
 
-    def __init__(self, lsb_first):
+    def __init__(self, lsb_first, reverse_bits=False):
         self.lsb_first = lsb_first
+        self.reverse_bits = reverse_bits
         self.value = 0
         self.count = 0
         self.out = bytearray()
 
+    def _emit(self, byte):
+        self.out.append(REVERSED[byte] if self.reverse_bits else byte)
+
     def put(self, code, width):
         if code >> width:
             raise ValueError("code %d does not fit in %d bits" % (code, width))
@@ -49,7 +65,7 @@ class BitWriter:
             self.value |= code << self.count
             self.count += width
             while self.count >= 8:
-                self.out.append(self.value & 0xFF)
+                self._emit(self.value & 0xFF)
                 self.value >>= 8
                 self.count -= 8
         else:
@@ -57,15 +73,15 @@ class BitWriter:
             self.count += width
             while self.count >= 8:
                 self.count -= 8
-                self.out.append((self.value >> self.count) & 0xFF)
+                self._emit((self.value >> self.count) & 0xFF)
             self.value &= (1 << self.count) - 1
 
     def flush(self):
         if self.count:
             if self.lsb_first:
-                self.out.append(self.value & 0xFF)
+                self._emit(self.value & 0xFF)
             else:
-                self.out.append((self.value << (8 - self.count)) & 0xFF)
+                self._emit((self.value << (8 - self.count)) & 0xFF)
         self.value = 0
         self.count = 0
         return bytes(self.out)
@@ -130,22 +146,22 @@ def entry_trace(codes):
     return entries
 
 
-def pack_codes(codes, lsb_first=False, early_change=True):
+def pack_codes(codes, lsb_first=False, early_change=True, reverse_bits=False):
     """Pack codes at the width the decoder reads them, padded to a byte.
 
     Codes that the decoder would reject are packed the same way, to build
     the error cases.
     """
-    writer = BitWriter(lsb_first)
+    writer = BitWriter(lsb_first, reverse_bits)
     for code, entry in zip(codes, entry_trace(codes)):
         writer.put(code, code_width(entry, early_change))
     return writer.flush()
 
 
 def encode(data, lsb_first=False, early_change=True, leading_clear=True,
-           clear_at=TIFF_CLEAR_AT):
+           clear_at=TIFF_CLEAR_AT, reverse_bits=False):
     codes = lzw_codes(data, leading_clear, clear_at)
-    return pack_codes(codes, lsb_first, early_change)
+    return pack_codes(codes, lsb_first, early_change, reverse_bits)
 
 
 # ----------------------------------------------------------------------------
@@ -153,13 +169,17 @@ def encode(data, lsb_first=False, early_change=True, leading_clear=True,
 # ----------------------------------------------------------------------------
 
 def config_fields(data):
-    return (bool(data & 1), bool(data & 2))
+    return (bool(data & 1), bool(data & 2), bool(data & 4))
 
 
-def config_beat(dest, lsb_first, early_change, reserved=0, keep=0xFF,
-                last=False):
-    data = int(lsb_first) | (int(early_change) << 1) | (reserved << 2)
-    return Beat(dest, data & (2**64 - 1), keep, last, True)
+def config_beat(dest, lsb_first, early_change, reverse_bits=False, *,
+                reserved=0, keep=0xFF, last=False):
+    """Configuration beat. reserved is the value of bits 63:3."""
+    if not 0 <= reserved < 2**RESERVED_BITS:
+        raise ValueError("reserved value %#x is wider than bits 63:3" % reserved)
+    data = (int(lsb_first) | (int(early_change) << 1) | (int(reverse_bits) << 2)
+            | (reserved << 3))
+    return Beat(dest, data, keep, last, True)
 
 
 def pack_beats(dest, data, keeps=None, filler=None):
@@ -214,8 +234,8 @@ class StreamDecoder:
     error flag.
     """
 
-    def __init__(self, lsb_first=False, early_change=True):
-        self.pending = (lsb_first, early_change)
+    def __init__(self, lsb_first=False, early_change=True, reverse_bits=False):
+        self.pending = (lsb_first, early_change, reverse_bits)
         self.state = IDLE
         self.jobs = []
 
@@ -246,7 +266,7 @@ class StreamDecoder:
 
     def _start(self):
         self.config = self.pending
-        self.lsb_first, self.early_change = self.config
+        self.lsb_first, self.early_change, self.reverse_bits = self.config
         self.value = 0
         self.count = 0
         self.out = bytearray()
@@ -264,6 +284,8 @@ class StreamDecoder:
         self.state = ENDED
 
     def _byte(self, byte):
+        if self.reverse_bits:
+            byte = REVERSED[byte]
         if self.lsb_first:
             self.value |= byte << self.count
         else:
@@ -318,9 +340,10 @@ class StreamDecoder:
         self.previous = code
 
 
-def decode_stream(beats, lsb_first=RESET_CONFIG[0], early_change=RESET_CONFIG[1]):
+def decode_stream(beats, lsb_first=RESET_CONFIG[0], early_change=RESET_CONFIG[1],
+                  reverse_bits=RESET_CONFIG[2]):
     """Jobs of one stream's beat list, starting from the given setting."""
-    decoder = StreamDecoder(lsb_first, early_change)
+    decoder = StreamDecoder(lsb_first, early_change, reverse_bits)
     for beat in beats:
         decoder.beat(beat)
     return decoder.jobs
diff --git a/model/test_model.py b/model/test_model.py
index b3e8429..d149c60 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,16 +12,18 @@ import pytest
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import gen_cases
-from lzw import (CLEAR, EOI, STREAMS, Beat, code_width, config_beat,
-                 decode_stream, encode, lzw_codes, output_beats, pack_beats,
-                 pack_codes, run_block)
+from lzw import (CLEAR, EOI, RESET_CONFIG, STREAMS, Beat, code_width,
+                 config_beat, config_fields, decode_stream, encode, lzw_codes,
+                 output_beats, pack_beats, pack_codes, run_block)
 
 # ----------------------------------------------------------------------------
 # Textbook decoder
 # ----------------------------------------------------------------------------
 
-def textbook_decode(payload, lsb_first=False, early_change=True):
+def textbook_decode(payload, lsb_first=False, early_change=True, reverse_bits=False):
     """Plain dictionary decoder for valid code streams, up to EOI."""
+    if reverse_bits:
+        payload = bytes(int("{:08b}".format(byte)[::-1], 2) for byte in payload)
     total = len(payload) * 8
     stream = int.from_bytes(payload, "little" if lsb_first else "big")
     position = 0
@@ -75,18 +77,23 @@ def textbook_decode(payload, lsb_first=False, early_change=True):
 # Helpers
 # ----------------------------------------------------------------------------
 
-CONFIGS = [(lsb, early) for lsb in (False, True) for early in (True, False)]
+CONFIGS = [(lsb, early, reverse) for lsb in (False, True) for early in (True, False)
+           for reverse in (False, True)]
 
 
-def one_job(payload, lsb_first=False, early_change=True, **options):
+def one_job(payload, lsb_first=False, early_change=True, reverse_bits=False, **options):
     beats = pack_beats(0, payload, **options)
-    jobs = decode_stream(beats, lsb_first, early_change)
+    jobs = decode_stream(beats, lsb_first, early_change, reverse_bits)
     assert len(jobs) == 1
     return jobs[0]
 
 
-def packet(codes, lsb_first=False, early_change=True, dest=0):
-    return pack_beats(dest, pack_codes(codes, lsb_first, early_change))
+def packet(codes, lsb_first=False, early_change=True, reverse_bits=False, dest=0):
+    return pack_beats(dest, pack_codes(codes, lsb_first, early_change, reverse_bits))
+
+
+def fill_order_2(payload):
+    return bytes(int("{:08b}".format(byte)[::-1], 2) for byte in payload)
 
 
 def sample_data():
@@ -133,6 +140,37 @@ def test_tiff_example():
     assert textbook_decode(pack_codes(codes, True), True) == data
 
 
+def test_tiff_example_reversed():
+    data = bytes([7, 7, 7, 8, 8, 7, 7, 6, 6])
+    codes = lzw_codes(data)
+    assert pack_codes(codes, False, True, True).hex() == "0180070201221030600101"
+    assert pack_codes(codes, True, True, True).hex() == "00f0102201020580c08080"
+    for setting in CONFIGS:
+        job = one_job(pack_codes(codes, *setting), *setting)
+        assert not job.error and job.data == data
+
+
+def test_reverse_bits_is_fill_order_2():
+    data = SAMPLES["strip"]
+    for lsb_first in (False, True):
+        for early_change in (True, False):
+            plain = encode(data, lsb_first, early_change)
+            reversed_payload = encode(data, lsb_first, early_change, reverse_bits=True)
+            assert reversed_payload == fill_order_2(plain)
+            job = one_job(reversed_payload, lsb_first, early_change, True)
+            assert not job.error and job.data == data
+
+
+def test_settings_not_interchangeable():
+    # Each payload decodes only in its own setting
+    data = SAMPLES["text"][:600]
+    for setting in CONFIGS:
+        payload = encode(data, setting[0], setting[1], reverse_bits=setting[2])
+        for other in CONFIGS:
+            job = one_job(payload, *other)
+            assert (not job.error and job.data == data) == (other == setting), (setting, other)
+
+
 def test_tiff_clear_and_full_table():
     data = SAMPLES["full"]
     tiff = lzw_codes(data)
@@ -149,16 +187,18 @@ def test_tiff_clear_and_full_table():
 # Round trips
 # ----------------------------------------------------------------------------
 
-@pytest.mark.parametrize("lsb_first, early_change", CONFIGS)
+@pytest.mark.parametrize("setting", CONFIGS)
 @pytest.mark.parametrize("name", sorted(SAMPLES))
-def test_round_trip(name, lsb_first, early_change):
+def test_round_trip(name, setting):
     data = SAMPLES[name]
+    lsb_first, early_change, reverse_bits = setting
     for leading_clear, clear_at in ((True, 4094), (False, None)):
-        payload = encode(data, lsb_first, early_change, leading_clear, clear_at)
-        job = one_job(payload, lsb_first, early_change)
+        payload = encode(data, lsb_first, early_change, leading_clear, clear_at,
+                         reverse_bits)
+        job = one_job(payload, *setting)
         assert not job.error
-        assert job.data == data
-        assert textbook_decode(payload, lsb_first, early_change) == data
+        assert job.data == data and job.config == setting
+        assert textbook_decode(payload, *setting) == data
 
 
 def test_random_streams():
@@ -170,14 +210,14 @@ def test_random_streams():
     for _ in range(150):
         data = b"".join(rng.choice(makers)(rng.randrange(0, 1500))
                         for _ in range(rng.randrange(1, 4)))
-        lsb_first, early_change = rng.choice(CONFIGS)
+        setting = rng.choice(CONFIGS)
         clear_at = rng.choice((4094, None, rng.randrange(300, 4094)))
-        payload = encode(data, lsb_first, early_change, rng.random() < 0.5, clear_at)
+        payload = encode(data, setting[0], setting[1], rng.random() < 0.5, clear_at,
+                         setting[2])
         keeps = [rng.randrange(256) for _ in range(len(payload) + 1)]
-        job = one_job(payload, lsb_first, early_change, keeps=keeps,
-                      filler=lambda: rng.randrange(256))
+        job = one_job(payload, *setting, keeps=keeps, filler=lambda: rng.randrange(256))
         assert not job.error and job.data == data
-        assert textbook_decode(payload, lsb_first, early_change) == data
+        assert textbook_decode(payload, *setting) == data
 
 
 def test_corrupted_stream_differs():
@@ -194,7 +234,7 @@ def test_corrupted_stream_differs():
 
 def test_e1_code_above_next_entry():
     assert decode_stream(packet([CLEAR, 65, 66, 259, EOI])) == [
-        (b"ABBB", False, None, (False, True))]
+        (b"ABBB", False, None, (False, True, False))]
     job, = decode_stream(packet([CLEAR, 65, 66, 260, 67, EOI]))
     assert job.error and job.cause == "E1" and job.data == b"AB"
 
@@ -315,15 +355,15 @@ def test_config_applies_at_next_job():
     first.insert(1, config_beat(0, True, False))
     second = packet([CLEAR, 70, EOI], True, False)
     jobs = decode_stream(first + second)
-    assert jobs[0].config == (False, True) and jobs[0].data == b"A" * 20
-    assert jobs[1].config == (True, False) and jobs[1].data == b"F"
+    assert jobs[0].config == RESET_CONFIG and jobs[0].data == b"A" * 20
+    assert jobs[1].config == (True, False, False) and jobs[1].data == b"F"
 
 
 def test_last_of_several_configs_holds():
     beats = [config_beat(0, True, True), config_beat(0, False, False),
              config_beat(0, True, False)] + packet([CLEAR, 70, EOI], True, False)
     job, = decode_stream(beats)
-    assert job.config == (True, False) and job.data == b"F" and not job.error
+    assert job.config == (True, False, False) and job.data == b"F" and not job.error
 
 
 def test_config_during_drop():
@@ -333,17 +373,90 @@ def test_config_during_drop():
              + packet([CLEAR, 71, EOI], True, True))
     jobs = decode_stream(beats)
     assert [(job.data, job.error, job.config) for job in jobs] == [
-        (b"A", True, (False, True)), (b"G", False, (True, True))]
+        (b"A", True, RESET_CONFIG), (b"G", False, (True, True, False))]
 
 
 def test_config_tlast_keep_and_reserved_ignored():
     body = pack_beats(0, pack_codes([CLEAR] + [66] * 20 + [EOI]))
-    body.insert(1, config_beat(0, True, False, reserved=(1 << 62) - 1, keep=0x00, last=True))
+    body.insert(1, config_beat(0, True, False, reserved=(1 << 61) - 1, keep=0x00, last=True))
     job, = decode_stream(body)
     assert job.data == b"B" * 20 and not job.error
-    job, = decode_stream([config_beat(0, False, True, reserved=(1 << 62) - 1)]
+    job, = decode_stream([config_beat(0, False, True, reserved=(1 << 61) - 1)]
                          + packet([CLEAR, 66, EOI]))
-    assert job.config == (False, True) and job.data == b"B"
+    assert job.config == (False, True, False) and job.data == b"B"
+
+
+def test_config_fields():
+    assert config_beat(0, False, False, True).data == 0x4
+    assert config_beat(0, True, True, True, reserved=1).data == 0xF
+    assert config_beat(0, False, True, reserved=(1 << 61) - 1).data == 2**64 - 6
+    assert config_fields(0x4) == (False, False, True)
+    assert config_fields(2**64 - 8) == (False, False, False)
+    assert config_fields(2**64 - 1) == (True, True, True)
+
+
+def test_reserved_value_checked():
+    config_beat(0, False, True, reserved=(1 << 61) - 1)
+    with pytest.raises(ValueError):
+        config_beat(0, False, True, reserved=1 << 61)
+    with pytest.raises(ValueError):
+        config_beat(0, False, True, reserved=-1)
+
+
+@pytest.mark.parametrize("setting", CONFIGS)
+def test_reserved_bits_ignored(setting):
+    rng = random.Random(13)
+    data = SAMPLES["halftone"][:500]
+    for reserved in (0, (1 << 61) - 1, rng.getrandbits(61), rng.getrandbits(61)):
+        beats = [config_beat(0, *setting, reserved=reserved)]
+        beats += pack_beats(0, encode(data, setting[0], setting[1], reverse_bits=setting[2]))
+        job, = decode_stream(beats)
+        assert job.config == setting and job.data == data and not job.error
+
+
+def test_reverse_bits_reset_value():
+    data = SAMPLES["text"][:300]
+    job, = decode_stream(pack_beats(0, encode(data)))
+    assert job.config == RESET_CONFIG == (False, True, False) and job.data == data
+
+    # Reserved ones never set the field
+    beats = [config_beat(0, False, True, True), config_beat(0, False, True, reserved=(1 << 61) - 1)]
+    job, = decode_stream(beats + pack_beats(0, encode(data)))
+    assert job.config == (False, True, False) and job.data == data
+
+
+@pytest.mark.parametrize("first, second", [(False, True), (True, False)])
+def test_reverse_bits_inside_packet(first, second):
+    data = SAMPLES["text"][:800]
+    head = pack_beats(0, encode(data, reverse_bits=first))
+    assert len(head) > 8
+    head.insert(2, config_beat(0, False, True, second))
+    tail = pack_beats(0, encode(data[:300], reverse_bits=second))
+    beats = [config_beat(0, False, True, first)] + head + tail
+    jobs = decode_stream(beats)
+    assert [(job.data, job.error, job.config[2]) for job in jobs] == [
+        (data, False, first), (data[:300], False, second)]
+
+
+def test_reverse_bits_during_drop():
+    failed = packet([CLEAR, 65, 300])
+    failed[-1] = failed[-1]._replace(last=False)
+    beats = (failed + [config_beat(0, False, True, True)] + junk_beats(2)
+             + packet([CLEAR, 71, 72, EOI], False, True, True))
+    jobs = decode_stream(beats)
+    assert [(job.data, job.error, job.config) for job in jobs] == [
+        (b"A", True, RESET_CONFIG), (b"GH", False, (False, True, True))]
+
+
+def test_reverse_bits_per_stream():
+    data = SAMPLES["page"][:700]
+    beats = [config_beat(2, True, False, True)]
+    beats += pack_beats(2, encode(data, True, False, reverse_bits=True))
+    beats += pack_beats(3, encode(data))
+    results = run_block(beats)
+    assert [job.config for job in results[2]] == [(True, False, True)]
+    assert [job.config for job in results[3]] == [RESET_CONFIG]
+    assert results[2][0].data == results[3][0].data == data
 
 
 # ----------------------------------------------------------------------------
@@ -412,11 +525,11 @@ def test_case_files(name):
 def input_packets(beats):
     """Setting and kept bytes of each packet, walked apart from the model."""
     packets = []
-    setting = (False, True)
+    setting = (False, True, False)
     current = None
     for beat in beats:
         if beat.user:
-            setting = (bool(beat.data & 1), bool(beat.data & 2))
+            setting = (bool(beat.data & 1), bool(beat.data & 2), bool(beat.data & 4))
             continue
         if current is None:
             current = (setting, bytearray())
diff --git a/tb/kiviuq_lzwd_tb.sv b/tb/kiviuq_lzwd_tb.sv
index e401bc7..bca0a06 100644
--- a/tb/kiviuq_lzwd_tb.sv
+++ b/tb/kiviuq_lzwd_tb.sv
@@ -18,7 +18,8 @@ module kiviuq_lzwd_tb;
   localparam int WORDS       = DEPTH + 16;
   localparam int MAX_JOBS    = 4096;
 
-  localparam logic [1:0] RESET_CONFIG = 2'b10;
+  // Configuration bits 2:0 are reverse_bits, early_change and lsb_first
+  localparam logic [2:0] RESET_CONFIG = 3'b010;
 
   localparam real FAB_PERIOD   = 1.876;
   localparam real RESET_LENGTH = 8.0;
@@ -220,7 +221,7 @@ module kiviuq_lzwd_tb;
   // configuration at the start of its region
   int          job_in_start  [STREAMS][MAX_JOBS + 1];
   int          job_out_start [STREAMS][MAX_JOBS + 1];
-  logic [1:0]  job_config    [STREAMS][MAX_JOBS + 1];
+  logic [2:0]  job_config    [STREAMS][MAX_JOBS + 1];
   int          job_count     [STREAMS];
 
   // ==========================================================================
@@ -242,7 +243,7 @@ module kiviuq_lzwd_tb;
   int          src_pos      [LANES];
   int          job_limit    [STREAMS];
   bit          inject_valid [STREAMS];
-  logic [1:0]  inject_config[STREAMS];
+  logic [2:0]  inject_config[STREAMS];
   int          late         [STREAMS];
   logic [STREAMS-1:0] room_q;
   bit          src_valid;
@@ -405,7 +406,10 @@ module kiviuq_lzwd_tb;
   task automatic load_case(string name, int rotation);
     string path;
     int    lane;
-    path = {"tests/cases/", name};
+    // The ECO's sources stand in a copy, so +cases= may name its folder
+    if (!$value$plusargs("cases=%s", path))
+      path = "tests/cases/";
+    path = {path, name};
     $readmemh({path, ".in.hex"}, in_mem);
     $readmemh({path, ".out.hex"}, out_mem);
     $readmemh({path, ".jobs.hex"}, job_mem);
@@ -569,14 +573,14 @@ module kiviuq_lzwd_tb;
   localparam logic [63:0] LSB_JOB_DATA  = 64'h0000_0008_0908_8300;
   localparam logic [7:0]  LSB_JOB_KEEP  = 8'h1F;
   localparam logic [63:0] LSB_JOB_BYTES = 64'h0000_0000_0000_4241;
-  localparam logic [1:0]  LSB_JOB_CONFIG = 2'b01;
+  localparam logic [2:0]  LSB_JOB_CONFIG = 3'b001;
 
   // Put the job above in front of every stream's list
   task automatic prepend_lsb_jobs();
     int base;
     base = DEPTH;
     for (int s = 0; s < STREAMS; s++) begin
-      in_mem[base + 2*s]     = {8'(s), 8'h02, 8'hFF, 8'h00, 62'd0, LSB_JOB_CONFIG};
+      in_mem[base + 2*s]     = {8'(s), 8'h02, 8'hFF, 8'h00, 61'd0, LSB_JOB_CONFIG};
       in_mem[base + 2*s + 1] = {8'(s), 8'h01, LSB_JOB_KEEP, 8'h00, LSB_JOB_DATA};
       out_mem[base + s]      = {8'(s), 8'h01, 8'h03, 8'h00, LSB_JOB_BYTES};
       job_mem[base + s]      = {8'(s), 8'h00, 80'd0};
@@ -600,7 +604,7 @@ module kiviuq_lzwd_tb;
   // config_reset_at, so the pending configuration there is the reset one.
   task automatic index_jobs(int config_reset_at);
     logic [95:0] word;
-    logic [1:0]  pending;
+    logic [2:0]  pending;
     bit          open;
     int          jobs;
     int          packets;
@@ -617,7 +621,7 @@ module kiviuq_lzwd_tb;
         end
         word = in_mem[in_list[s][p]];
         if (word[81]) begin
-          pending = word[1:0];
+          pending = word[2:0];
         end else begin
           open = 1'b1;
           if (word[80] && jobs < MAX_JOBS) begin
@@ -732,7 +736,7 @@ module kiviuq_lzwd_tb;
       late[lane]++;
     if (lane < STREAMS && inject_valid[lane]) begin
       cur_inject = 1'b1;
-      word = {8'(lane), 8'h02, 8'hFF, 8'h00, 62'd0, inject_config[lane]};
+      word = {8'(lane), 8'h02, 8'hFF, 8'h00, 61'd0, inject_config[lane]};
     end else begin
       cur_inject = 1'b0;
       word = in_mem[in_list[lane][src_pos[lane]]];
@@ -1579,15 +1583,20 @@ module kiviuq_lzwd_tb;
   endtask
 
   task automatic throughput_run(string name, string figure);
+    case_run(name);
+    measure_rate(name, figure);
+  endtask
+
+  // The workload cases change the source's policy every 512 beats
+  task automatic measure_rate(string name, string figure);
     int  policy_beats;
     real rate;
-    case_run(name);
     sink_mode = SINK_ALWAYS;
     source_policy = ROUND_ROBIN;
     policy_beats = accepted_beats;
     while (!jobs_complete() && !finished) begin
       @(posedge fab_clk);
-      if (name == "workload" && accepted_beats - policy_beats >= 512) begin
+      if ((name == "workload" || name == "fillload") && accepted_beats - policy_beats >= 512) begin
         policy_beats  = accepted_beats;
         source_policy = (source_policy + 1) % 3;
       end
@@ -1707,7 +1716,14 @@ module kiviuq_lzwd_tb;
     $display("run %s, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, core_period, FAB_PERIOD);
 
     case (test_name)
-      "workload":   throughput_run("workload", "bytes_per_cycle");
+      "workload": begin
+        throughput_run("workload", "bytes_per_cycle");
+
+        // Again with reverse_bits set on four streams
+        open_window();
+        next_pass("fillload", 0, 1'b0);
+        measure_rate("fillload", "fillload_bytes_per_cycle");
+      end
       "four":       throughput_run("four", "four_stream_bytes_per_cycle");
       "lone":       lone_run();
       "longstring": throughput_run("longstring", "longstring_bytes_per_cycle");
@@ -1776,6 +1792,19 @@ module kiviuq_lzwd_tb;
         next_pass("config", 3, 1'b1);
         final_checks();
         $display("room rule broken: s_axis stalled in %0d cycles", rule_stalls);
+
+        // reverse_bits on every stream. Each stream ends the first pass with
+        // the field pending and starts the second, after a reset, without a
+        // configuration beat. Two jobs a stream are enough for that.
+        room_rule_kept = 1'b1;
+        gap_percent    = 10;
+        sink_mode      = SINK_BURSTS;
+        next_pass("fillorder", 0, 1'b0);
+        final_checks();
+        next_pass("fillorder", 4, 1'b1);
+        for (int s = 0; s < STREAMS; s++)
+          job_limit[s] = (job_count[s] > 2) ? 2 : job_count[s];
+        final_checks();
       end
 
       "backpressure": begin
