--- a/model/README.rst
+++ b/model/README.rst
@@ -36,6 +36,15 @@
    ``write_channel(channel, words)`` writes all eight halves. ``reset()`` is ``rst_n``.
    A write to channel state lands at once, so it takes effect from the next block fed to the model.
    ``seed`` fills the state memory with random words as at power-up (zeros without it).
+   ``METRIC_FLOOR`` (0x00E, release 1.1, ``ID`` version 0x02) and ``METRIC_FRACTION`` also land at once: an epoch
+   record's flags use the values in force when the record is made, which stands for the moment the chip forms its
+   prompt metric. For a write that meets a dump the chip may give a record either value; a caller gives both
+   outcomes with one model per outcome, the write made before the block that hands the record over in one and after
+   it in the other (``Case.write_running``, with ``branch``, in ``tb/gen_cases.py``).
+
+``metric_flags(taps, num_taps, metric_fraction, metric_floor=0)``
+   The flags of a finished integration from its taps (prompt first): 0 when prompt's metric is below the 24-bit
+   floor, otherwise the difference and sum flags.
 
 ``Chip.process_block(samples, block_index)``
    Runs every enabled channel over 64 ``(I, Q)`` samples. ``block_index`` is the index of the block's first
--- a/model/corr_model.py
+++ b/model/corr_model.py
@@ -39,6 +39,9 @@
 COS_ARRAY = np.array(cos_table, dtype=np.int64)
 SIN_ARRAY = np.array(sin_table, dtype=np.int64)
 
+# ID version field: 0x02 from release 1.1, the first with METRIC_FLOOR (release 1.0 reads 0x01)
+ID_VERSION = 0x02
+
 REGISTER = {
     "ID": 0x000,
     "CONTROL": 0x001,
@@ -54,6 +57,7 @@
     "STATUS_REQUEST": 0x00B,
     "SAMPLE_COUNT": 0x00C,
     "CORE_CYCLE": 0x00D,
+    "METRIC_FLOOR": 0x00E,
     "TAP_OFFSET": 0x020,
     "CHANNEL_STATE": 0x400,
 }
@@ -90,11 +94,14 @@
     return larger + (smaller >> 1)
 
 
-def metric_flags(taps, num_taps, metric_fraction):
+def metric_flags(taps, num_taps, metric_fraction, metric_floor=0):
+    """Difference and sum flags of a finished integration; all 0 when prompt's metric is below the floor."""
     difference_fraction = metric_fraction & 0xFF
     sum_fraction = (metric_fraction >> 8) & 0xFF
     prompt = magnitude(*taps[0])
     flags = 0
+    if prompt < (metric_floor & 0xFFFFFF):
+        return flags
     for pair in range((num_taps - 1) // 2):
         early = magnitude(*taps[2 * pair + 1])
         late = magnitude(*taps[2 * pair + 2])
@@ -141,6 +148,7 @@
         self.strobe_mode = 0
         self.strobe_pulse = [0, 0, 0]
         self.metric_fraction = 0
+        self.metric_floor = 0
         self.tap_offset = [8] * self.num_taps
         self.mark_number = 0
         self.last_block_index = 0
@@ -177,7 +185,7 @@
         if 0x007 <= address <= 0x009:
             return self.strobe_pulse[address - 0x007]
         values = {
-            0x000: (0x4D43 << 16) | (0x01 << 8) | self.num_taps,
+            0x000: (0x4D43 << 16) | (ID_VERSION << 8) | self.num_taps,
             0x001: self.control,
             0x002: self.status_flags | ((self.control & 0x3) << 2),
             0x003: self.channel_enable,
@@ -187,6 +195,7 @@
             0x00A: self.metric_fraction,
             0x00C: self.sample_count & MASK32,
             0x00D: self.core_cycle & MASK32,
+            0x00E: self.metric_floor,
         }
         return values.get(address, 0)
 
@@ -224,6 +233,8 @@
             self.metric_fraction = value & 0xFFFF
         elif address == 0x00B:
             self.request_status()
+        elif address == 0x00E:
+            self.metric_floor = value & 0xFFFFFF
 
     def write_channel(self, channel, words):
         for word, value in enumerate(words):
@@ -486,7 +497,7 @@
             "epoch": state["start_epoch"],
             "blocks": state["block_count"],
             "phase": state["start_phase"],
-            "flags": metric_flags(taps, self.num_taps, self.metric_fraction),
+            "flags": metric_flags(taps, self.num_taps, self.metric_fraction, self.metric_floor),
         }
         record = {"type": "epoch", "channel": channel, "fields": fields, "taps": taps, "bank": bank}
         return self._queue_record(record)
