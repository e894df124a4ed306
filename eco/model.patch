# ---------------------------------------------------------------------------
# model.patch  Revision 1.1 model, its tests and case ID words
# ---------------------------------------------------------------------------

--- a/model/sfn_model.py
+++ b/model/sfn_model.py
@@ -25,6 +25,8 @@
 PHASE_HALF     = PHASE_PERIOD // 2
 WRAP_STEP      = (1 << 48) % CODE_LENGTH
 HISTORY_DEPTH  = 8
+ID_VERSION     = 2
+PERSIST_LIMIT  = 3
 
 ADDR_ID              = 0x0000
 ADDR_SITE_START      = 0x0004
@@ -36,6 +38,7 @@
 ADDR_PPS_TIME_LO     = 0x001C
 ADDR_PPS_TIME_HI     = 0x0020
 ADDR_QUEUE_PEAK      = 0x0024
+ADDR_IRQ_PERSIST     = 0x0028
 BASE_CFG_CODE        = 0x1000
 BASE_CFG_OFFSET      = 0x2000
 BASE_RESULT          = 0x4000
@@ -404,6 +407,8 @@
 
         self.irq_pending = 0
         self.irq_enable = 0
+        self.irq_persist = 0
+        self.persist_count = [0] * self.site_count
         self.loop_gain = 0
         self.wrap_correction = 0
         self.time_last = 0
@@ -431,6 +436,8 @@
             self.wrap_correction = (data & 0x1FFF) % CODE_LENGTH
         elif address == ADDR_QUEUE_PEAK:
             pass
+        elif address == ADDR_IRQ_PERSIST:
+            self.irq_persist = data & 0x3
         elif wide_word(address, BASE_CFG_CODE, 64) is not None:
             self.write_wide(self.cfg_code, address - BASE_CFG_CODE, data)
         elif wide_word(address, BASE_CFG_OFFSET, 64) is not None:
@@ -466,7 +473,7 @@
         if word is not None:
             return word >> 32 if address & 4 else word & 0xFFFFFFFF
         if address == ADDR_ID:
-            return 0x5346 << 16 | self.lanes << 8 | 0x01
+            return 0x5346 << 16 | self.lanes << 8 | ID_VERSION
         if address == ADDR_SITE_ACTIVE:
             return sum(1 << site.number for site in self.sites if site.mode == "active")
         if address == ADDR_IRQ_PENDING:
@@ -479,6 +486,8 @@
             return self.wrap_correction
         if address == ADDR_SITE_START:
             return 0
+        if address == ADDR_IRQ_PERSIST:
+            return self.irq_persist
         raise ValueError(f"read of 0x{address:04X} is not modelled")
 
     def start(self, number):
@@ -502,6 +511,20 @@
         site.lock_tag = (site.lock_tag + 1) % 4
 
         site.sequence = 0
+        self.persist_count[number] = 0
+
+    def core_reset(self):
+        """Every register and site clears, and the SRAMs keep their words.
+
+        The record lists and the frame count are the model's own and carry on.
+        """
+        memories = (self.cfg_code, self.cfg_offset, self.result, self.history)
+        lists = (self.dumps, self.locks, self.results)
+        frame = self.frame
+        self.__init__(self.lanes)
+        self.cfg_code, self.cfg_offset, self.result, self.history = memories
+        self.dumps, self.locks, self.results = lists
+        self.frame = frame
 
     # -----------------------------------------------------------------------
     # Sample stream
@@ -595,8 +618,12 @@
         out_of_tolerance = abs(offset) > tolerance
 
         self.result[index] = (offset & 0xFFFFFF) | int(out_of_tolerance) << 24 | record.fine << 32 | sequence << 48
-        if out_of_tolerance:
+
+        # pending bit after P earlier out-of-tolerance records in a row
+        count = self.persist_count[record.site]
+        if out_of_tolerance and count >= self.irq_persist:
             self.irq_pending |= 1 << record.site
+        self.persist_count[record.site] = min(count + 1, PERSIST_LIMIT) if out_of_tolerance else 0
         self.results.append(ResultRecord(record.frame, record.site, sequence, offset, out_of_tolerance, record.fine))
 
         site.sequence = (sequence + 1) & 0xFFFF
--- a/tests/cases/carry/expect.hex
+++ b/tests/cases/carry/expect.hex
@@ -94,7 +94,7 @@
 9B0C0000F82A
 A308C40123BD
 A30C0000FDF3
-000053460401
+000053460402
 000C00000000
 000800001842
 001800000000
--- a/tests/cases/irq/expect.hex
+++ b/tests/cases/irq/expect.hex
@@ -118,7 +118,7 @@
 9BC400000001
 A3C095FFFEE4
 A3C400000000
-000053460401
+000053460402
 000C00005182
 00080000DBA6
 001800000000
--- a/tests/cases/muted/expect.hex
+++ b/tests/cases/muted/expect.hex
@@ -46,7 +46,7 @@
 9BCC0000FDD8
 A3C892F9C752
 A3CC0000FED9
-000053460401
+000053460402
 000C00000000
 000800008200
 001800000000
--- a/tests/cases/restart/expect.hex
+++ b/tests/cases/restart/expect.hex
@@ -142,7 +142,7 @@
 9B4C000008B2
 A34855FECEF2
 A34C000001F0
-000053460401
+000053460402
 000C000002A1
 0008000026A1
 001800000000
--- a/tests/cases/start_all/expect.hex
+++ b/tests/cases/start_all/expect.hex
@@ -190,7 +190,7 @@
 9BC400000000
 A3C0EF000002
 A3C40000FFFF
-000053460401
+000053460402
 000C00000000
 00080000FFFF
 001800000000
--- a/tests/cases/track/expect.hex
+++ b/tests/cases/track/expect.hex
@@ -118,7 +118,7 @@
 9BA400000786
 A3A0A6FDA847
 A3A4000001E8
-000053460401
+000053460402
 000C00000000
 000800004008
 001800000000
--- a/tests/cases/tswrap/expect.hex
+++ b/tests/cases/tswrap/expect.hex
@@ -70,7 +70,7 @@
 9BC40000FFFC
 A3C095FFFFF2
 A3C400000001
-000053460401
+000053460402
 000C00000000
 00080000A512
 001800000200
--- a/tests/cases/wide/expect.hex
+++ b/tests/cases/wide/expect.hex
@@ -94,7 +94,7 @@
 9B8400000000
 A3801CFFFF60
 A38400000001
-000053460401
+000053460402
 000C00000000
 0008000065A9
 001800000000
--- a/tests/cases/workload/expect.hex
+++ b/tests/cases/workload/expect.hex
@@ -190,7 +190,7 @@
 9BC40000FFFF
 A3C01900019C
 A3C40000FFFF
-000053460401
+000053460402
 000C00000000
 00080000FFFF
 001800000000
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -17,9 +17,10 @@
 import gen_cases  # noqa: E402
 from signal_source import quantize, site_signal  # noqa: E402
 from sfn_model import (  # noqa: E402
-    A_TAPS, ADDR_ID, ADDR_IRQ_ENABLE, ADDR_LOOP_GAIN, ADDR_SITE_ACTIVE, ADDR_SITE_START, BASE_CFG_CODE,
+    A_TAPS, ADDR_ID, ADDR_IRQ_ENABLE, ADDR_IRQ_PENDING, ADDR_IRQ_PERSIST, ADDR_LOOP_GAIN, ADDR_SITE_ACTIVE,
+    ADDR_SITE_START, BASE_CFG_CODE, BASE_RESULT,
     B_TAPS, CODE_LENGTH, PHASE_HALF, PHASE_PERIOD, SITES, WRAP_STEP, DumpRecord, Pilchuck, Site, arrival_phase, centred_offset,
-    cfg_code_word, discriminator, divide_round_away, evaluate, farrow_terms, lfsr_step, loop_filter,
+    cfg_code_word, cfg_offset_word, discriminator, divide_round_away, evaluate, farrow_terms, lfsr_step, loop_filter,
     m_sequence, power_input, round_away, state_at, weights,
 )
 
@@ -58,13 +59,13 @@
 
 def test_default_size_is_four_lanes():
     assert SITES == 16
-    assert Pilchuck().read(ADDR_ID) == 0x5346_0401
+    assert Pilchuck().read(ADDR_ID) == 0x5346_0402
 
 
 @pytest.mark.parametrize("lanes", [4, 5, 8])
 def test_site_bits_follow_lanes(lanes):
     block = Pilchuck(lanes)
-    assert block.read(ADDR_ID) == 0x5346_0001 | lanes << 8
+    assert block.read(ADDR_ID) == 0x5346_0002 | lanes << 8
     block.write(ADDR_IRQ_ENABLE, 0xFFFF_FFFF)
     assert block.read(ADDR_IRQ_ENABLE) == (1 << 4 * lanes) - 1
 
@@ -261,6 +262,109 @@
 
 
 # ---------------------------------------------------------------------------
+# Alarm persistence
+# ---------------------------------------------------------------------------
+
+
+def persist_record(block, number, out_of_tolerance):
+    """Retire one record of a site, 8/1024 sample off, with a tolerance of 0 or 16."""
+    time = 100 + len(block.results)
+    arrival = arrival_phase(time, block.wrap_correction, 8190, 0)
+    block.cfg_offset[number] = cfg_offset_word((arrival - 8) % PHASE_PERIOD, 0 if out_of_tolerance else 16)
+    block.retire(DumpRecord(len(block.results), number, 0, [[0, 0]] * 5, time, 8190, 0))
+    return block.read(ADDR_IRQ_PENDING) >> number & 1
+
+
+def pending_and_clear(block, number, out_of_tolerance):
+    pending = persist_record(block, number, out_of_tolerance)
+    block.write(ADDR_IRQ_PENDING, 0xFFFF_FFFF)
+    return pending
+
+
+@pytest.mark.parametrize("persist", [0, 1, 2, 3])
+def test_pending_waits_for_persist_records(persist):
+    block = Pilchuck()
+    block.write(ADDR_IRQ_PERSIST, persist)
+    assert block.read(ADDR_IRQ_PERSIST) == persist
+    assert [pending_and_clear(block, 6, True) for _ in range(6)] == [int(index >= persist) for index in range(6)]
+    assert all(record.out_of_tolerance for record in block.results)
+
+
+def test_persist_field_is_two_bits():
+    block = Pilchuck()
+    assert block.read(ADDR_IRQ_PERSIST) == 0
+    block.write(ADDR_IRQ_PERSIST, 0xFFFF_FFFE)
+    assert block.read(ADDR_IRQ_PERSIST) == 2
+
+
+def test_sites_keep_their_own_counts():
+    block = Pilchuck()
+    block.write(ADDR_IRQ_PERSIST, 1)
+    assert persist_record(block, 3, True) == 0
+    assert persist_record(block, 5, True) == 0
+    assert persist_record(block, 3, False) == 0
+    assert persist_record(block, 5, True) == 1
+    assert persist_record(block, 3, True) == 0
+    assert persist_record(block, 3, True) == 1
+    assert block.read(ADDR_IRQ_PENDING) == 1 << 3 | 1 << 5
+
+
+def test_record_within_tolerance_clears_the_count():
+    block = Pilchuck()
+    block.write(ADDR_IRQ_PERSIST, 2)
+    assert [pending_and_clear(block, 0, out) for out in (True, True, False, True, True, True)] == [0, 0, 0, 0, 0, 1]
+    assert [record.out_of_tolerance for record in block.results] == [True, True, False, True, True, True]
+
+
+def test_start_clears_the_count_of_its_site():
+    block = Pilchuck()
+    block.write(ADDR_IRQ_PERSIST, 1)
+    assert persist_record(block, 9, True) == 0
+    assert persist_record(block, 10, True) == 0
+    block.write(ADDR_SITE_START, 1 << 9)
+    assert persist_record(block, 9, True) == 0
+    assert persist_record(block, 10, True) == 1
+    assert persist_record(block, 9, True) == 1
+
+
+def test_count_saturates_and_survives_a_persist_write():
+    block = Pilchuck()
+    block.write(ADDR_IRQ_PERSIST, 3)
+    assert [pending_and_clear(block, 15, True) for _ in range(5)] == [0, 0, 0, 1, 1]
+    block.write(ADDR_IRQ_PERSIST, 2)
+    assert pending_and_clear(block, 15, True) == 1
+    block.write(ADDR_IRQ_PERSIST, 3)
+    assert pending_and_clear(block, 15, True) == 1
+    assert pending_and_clear(block, 15, False) == 0
+    block.write(ADDR_IRQ_PERSIST, 1)
+    assert [pending_and_clear(block, 15, True) for _ in range(2)] == [0, 1]
+
+
+def test_pending_clear_keeps_the_count():
+    block = Pilchuck()
+    block.write(ADDR_IRQ_PERSIST, 1)
+    assert persist_record(block, 4, True) == 0
+    block.write(ADDR_IRQ_PENDING, 1 << 4)
+    block.write(ADDR_IRQ_ENABLE, 1 << 4)
+    assert persist_record(block, 4, True) == 1
+
+
+def test_core_reset_clears_counts_and_persist():
+    block = Pilchuck()
+    block.write(ADDR_IRQ_PERSIST, 2)
+    assert [persist_record(block, 7, True) for _ in range(2)] == [0, 0]
+    kept = block.read(BASE_RESULT + 8 * 7 * 8)
+    block.core_reset()
+    assert block.read(ADDR_IRQ_PERSIST) == 0
+    assert block.read(ADDR_IRQ_PENDING) == 0
+    assert block.read(BASE_RESULT + 8 * 7 * 8) == kept
+    block.write(ADDR_IRQ_PERSIST, 2)
+    assert [pending_and_clear(block, 7, True) for _ in range(3)] == [0, 0, 1]
+    block.core_reset()
+    assert pending_and_clear(block, 7, True) == 1
+
+
+# ---------------------------------------------------------------------------
 # Vectors
 # ---------------------------------------------------------------------------
 
