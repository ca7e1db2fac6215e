--- /dev/null
+++ b/tests/model/test_metric_floor.py
@@ -0,0 +1,105 @@
+"""The prompt floor of release 1.1: METRIC_FLOOR at 0x00E and the rule that clears every flag below it."""
+
+import copy
+
+import pytest
+
+from model import REGISTER, Chip, adc_stream, channel_words, metric_flags
+from model.corr_model import magnitude
+
+NOISE = adc_stream(192, seed=4)
+TOP_RATE = 1 << 29
+FLOOR = REGISTER["METRIC_FLOOR"]
+
+# prompt m = 100; pair 0 flags both, pair 1 neither, pairs 2 to 6 (all zero) the sum flag alone
+TAPS = [(100, 0), (60, 0), (20, 10), (-30, 40), (50, -50)] + [(0, 0)] * 12
+FRACTIONS = (0xE0 << 8) | 0x40
+FLAGS = 0b10_10_10_10_10_00_11
+
+
+def test_floor_register():
+    chip = Chip()
+    assert FLOOR == 0x00E
+    assert chip.read(FLOOR) == 0
+    chip.write(FLOOR, 0xFFFF_FFFF)
+    assert chip.read(FLOOR) == 0xFF_FFFF
+    chip.write(FLOOR, 0x5A12_3456)
+    assert chip.read(FLOOR) == 0x12_3456
+    # CONTROL's resets leave it, rst_n clears it
+    chip.write(0x001, 0)
+    chip.write(0x001, 0x3)
+    assert chip.read(FLOOR) == 0x12_3456
+    chip.reset()
+    assert chip.read(FLOOR) == 0
+
+
+@pytest.mark.parametrize("num_taps", [12, 16, 20])
+def test_id_version(num_taps):
+    assert Chip(num_taps=num_taps).read(0x000) == 0x4D43_0200 | num_taps
+
+
+def test_floor_against_prompt():
+    assert magnitude(*TAPS[0]) == 100
+    assert metric_flags(TAPS, 16, FRACTIONS) == FLAGS
+    assert metric_flags(TAPS, 16, FRACTIONS, 0) == FLAGS
+    assert metric_flags(TAPS, 16, FRACTIONS, 99) == FLAGS
+    assert metric_flags(TAPS, 16, FRACTIONS, 100) == FLAGS
+    assert metric_flags(TAPS, 16, FRACTIONS, 101) == 0
+    assert metric_flags(TAPS, 16, FRACTIONS, 0xFF_FFFF) == 0
+    # 24 bits: bits above them are not part of the floor
+    assert metric_flags(TAPS, 16, FRACTIONS, 0x100_0000) == FLAGS
+
+
+def test_largest_floor_clears_the_largest_prompt():
+    taps = [(-(1 << 23), -(1 << 23))] + [(0, 0)] * 16
+    assert magnitude(*taps[0]) == 0xC0_0000
+    assert metric_flags(taps, 16, 0xFF00) != 0
+    assert metric_flags(taps, 16, 0xFF00, 0xC0_0000) != 0
+    assert metric_flags(taps, 16, 0xFF00, 0xC0_0001) == 0
+    assert metric_flags(taps, 16, 0xFF00, 0xFF_FFFF) == 0
+
+
+def epoch_chip():
+    chip = Chip()
+    chip.write(0x001, 0)
+    chip.write(0x00A, 0xFF40)
+    for tap, index in enumerate((8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15, 0)):
+        chip.write(0x020 + tap, index)
+    chip.write_channel(2, channel_words(6, 1000, 0x0000_4400, TOP_RATE, 0, 0, epoch_count=5))
+    chip.write(0x003, 1 << 2)
+    assert chip.process_block(NOISE[:64], 0) == []
+    assert chip.process_block(NOISE[64:128], 64) == []
+    return chip
+
+
+def test_record_flags_follow_the_floor():
+    plain = epoch_chip().process_block(NOISE[128:], 128)[0]
+    prompt = magnitude(*plain["taps"][0])
+    assert plain["fields"]["flags"] != 0
+    assert plain["fields"]["flags"] == metric_flags(plain["taps"], 16, 0xFF40)
+    for floor, cleared in ((prompt - 1, False), (prompt, False), (prompt + 1, True), (0xFF_FFFF, True), (0, False)):
+        chip = epoch_chip()
+        chip.write(FLOOR, floor)
+        record = chip.process_block(NOISE[128:], 128)[0]
+        assert record["fields"]["flags"] == (0 if cleared else plain["fields"]["flags"])
+        assert record["taps"] == plain["taps"]
+        assert record["nibbles"][:20] == plain["nibbles"][:20]
+        assert record["nibbles"][24:] == plain["nibbles"][24:]
+
+
+def test_write_that_meets_a_dump_gives_either_floor():
+    """One model per outcome, as the bench's generator runs them: the write lands before or after the flip, and
+    the record then has every flag of the one floor or of the other, never a mix."""
+    chip = epoch_chip()
+    before = copy.deepcopy(chip)
+    before.write(FLOOR, 0xFF_FFFF)
+    new = before.process_block(NOISE[128:], 128)[0]
+    old = chip.process_block(NOISE[128:], 128)[0]
+    chip.write(FLOOR, 0xFF_FFFF)
+    assert new["fields"]["flags"] == 0
+    assert old["fields"]["flags"] == metric_flags(old["taps"], 16, 0xFF40)
+    assert new["nibbles"] != old["nibbles"]
+    # the next integration has the new floor either way
+    for model in (chip, before):
+        model.write(0x003, 0)
+        assert model.read(FLOOR) == 0xFF_FFFF
--- a/tests/model/test_tables_registers.py
+++ b/tests/model/test_tables_registers.py
@@ -33,7 +33,7 @@
 @pytest.mark.parametrize("num_taps", [12, 16, 20])
 def test_reset_values(num_taps):
     chip = Chip(num_taps=num_taps)
-    assert chip.read(0x000) == 0x4D43_0100 | num_taps
+    assert chip.read(0x000) == 0x4D43_0200 | num_taps
     assert chip.read(0x001) == 0x3
     assert chip.read(0x002) == 0xC
     assert chip.read(0x003) == 0
@@ -45,7 +45,7 @@
 def test_register_widths():
     chip = Chip()
     chip.write(0x000, 0xFFFF_FFFF)
-    assert chip.read(0x000) == 0x4D43_0110
+    assert chip.read(0x000) == 0x4D43_0210
     chip.write(0x001, 0xFFFF_FFFC)
     assert chip.read(0x001) == 0
     assert chip.read(0x002) == 0
