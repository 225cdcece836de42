diff --git a/model/gen_cases.py b/model/gen_cases.py
index c94a2f7..d52ca8c 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -151,7 +151,8 @@ def case_config():
              "iteration count and overlap. The packets also write unknown addresses (0x1F, 0x24, 0x80, 0xFF), "
              "ITERATIONS 0, OVERLAP 7 and 14, SIGMA_SHIFT below TAU_SHIFT + 3, TAU_SHIFT 14, "
              "one node twice, and SIGMA_SHIFT with data 0x00FB (bits 3:0 are kept). "
-             "Packets 2 and 4 carry tuser on every beat, packets 1 and 3 on the first beat only.")
+             "Packets 2 and 4 carry tuser on every beat, packets 1 and 3 on the first beat only. "
+             "The writes to unknown addresses set the address error flag.")
     return beats, notes, 32
 
 
@@ -212,7 +213,7 @@ def case_malformed():
     notes = ("ITERATIONS 1, then a group ending with tlast on beat 700, a group of one beat with tlast, "
              "a group without tlast followed by 37 beats that are dropped (the first has tuser set and writes "
              "ITERATIONS 5, the last has tlast), and a good group with tuser set on beat 101. "
-             "The framing error flag must be set at the end.")
+             "The framing error flag must be set at the end and the address error flag clear.")
     return beats, notes, 32
 
 
@@ -256,13 +257,14 @@ def write_case(directory, build):
     write_hex(directory / "in.hex", [hex_line(*beat) for beat in beats])
     write_hex(directory / "out.hex", [hex_line(*beat) for beat in output])
     groups = len(block.groups)
-    counts = [len(beats), len(output), groups, int(block.framing_error), tile_cols]
+    counts = [len(beats), len(output), groups, int(block.framing_error), tile_cols, int(block.address_error)]
     write_hex(directory / "counts.hex", ["%08x" % value for value in counts])
     return {
         "beats": len(beats),
         "outputs": len(output),
         "groups": groups,
         "framing": int(block.framing_error),
+        "address": int(block.address_error),
         "tile_cols": tile_cols,
         "passes": sum(settings.passes for settings, _, _ in block.groups),
         "notes": notes,
@@ -289,8 +291,9 @@ file           contents
 ============== ===================================================================
 ``in.hex``     input beats in stream order, one a line
 ``out.hex``    expected output beats in stream order, one a line
-``counts.hex`` five 32-bit words: input beats, output beats, groups, framing
-               error flag expected at the end, TILE_COLS of the case
+``counts.hex`` six 32-bit words: input beats, output beats, groups, framing
+               error flag expected at the end, TILE_COLS of the case, address
+               error flag expected at the end
 ============== ===================================================================
 
 A beat line is the 66-bit word {{tuser, tlast, tdata[63:0]}} written as 17 hex
@@ -300,7 +303,7 @@ A testbench can read a file into ``logic [65:0] beats [0:{depth}]``.
 The input is streamed in order and the output is compared beat by beat,
 tuser and tlast included. The output does not depend on when beats are
 offered or taken, so stalls on either side leave it unchanged. The framing
-error flag is bit 26 of MBIST_STATUS.
+error flag is bit 26 of MBIST_STATUS and the address error flag is bit 27.
 
 Cases
 -----
@@ -319,12 +322,12 @@ the fill between passes.
 
 
 def readme(summary):
-    header = ("case", "TILE_COLS", "in beats", "out beats", "groups", "framing error", "cycles")
+    header = ("case", "TILE_COLS", "in beats", "out beats", "groups", "framing error", "address error", "cycles")
     rows = [header]
     for name, item in summary.items():
         cycles = 1024 * (item["passes"] + item["groups"] + 1)
         rows.append((name, str(item["tile_cols"]), str(item["beats"]), str(item["outputs"]),
-                     str(item["groups"]), str(item["framing"]), "{:,}".format(cycles)))
+                     str(item["groups"]), str(item["framing"]), str(item["address"]), "{:,}".format(cycles)))
     widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
     rule = " ".join("=" * width for width in widths)
     lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
@@ -351,8 +354,8 @@ def main(argv):
     for name, build in CASES.items():
         summary[name] = write_case(root / name, build)
         item = summary[name]
-        print("%-10s in %5d  out %5d  groups %d  framing %d" %
-              (name, item["beats"], item["outputs"], item["groups"], item["framing"]))
+        print("%-10s in %5d  out %5d  groups %d  framing %d  address %d" %
+              (name, item["beats"], item["outputs"], item["groups"], item["framing"], item["address"]))
     (root / "README.rst").write_text(readme(summary))
 
 
diff --git a/model/tvd_model.py b/model/tvd_model.py
index f670cd7..0f3c3c5 100644
--- a/model/tvd_model.py
+++ b/model/tvd_model.py
@@ -257,6 +257,7 @@ class Block:
         self.iterations = RESET_ITERATIONS
         self.overlap = RESET_OVERLAP
         self.framing_error = False
+        self.address_error = False
         self.groups = []
         self.state = "idle"
         self.pixels = None
@@ -275,6 +276,8 @@ class Block:
             self.iterations = value & 0xF
         elif address == ADDRESS_OVERLAP:
             self.overlap = value & 0xF
+        else:
+            self.address_error = True
 
     def shadow_settings(self):
         return GroupSettings(tuple(self.nodes), self.sigma_shift, self.tau_shift, self.iterations, self.overlap)
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index ee2b9f4..d0f8dd0 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -17,8 +17,9 @@ file           contents
 ============== ===================================================================
 ``in.hex``     input beats in stream order, one a line
 ``out.hex``    expected output beats in stream order, one a line
-``counts.hex`` five 32-bit words: input beats, output beats, groups, framing
-               error flag expected at the end, TILE_COLS of the case
+``counts.hex`` six 32-bit words: input beats, output beats, groups, framing
+               error flag expected at the end, TILE_COLS of the case, address
+               error flag expected at the end
 ============== ===================================================================
 
 A beat line is the 66-bit word {tuser, tlast, tdata[63:0]} written as 17 hex
@@ -28,7 +29,7 @@ A testbench can read a file into ``logic [65:0] beats [0:4193]``.
 The input is streamed in order and the output is compared beat by beat,
 tuser and tlast included. The output does not depend on when beats are
 offered or taken, so stalls on either side leave it unchanged. The framing
-error flag is bit 26 of MBIST_STATUS.
+error flag is bit 26 of MBIST_STATUS and the address error flag is bit 27.
 
 Cases
 -----
@@ -40,16 +41,16 @@ mirrored about its edge with the edge pixel repeated. The cycle column counts
 1,024 cycles for every load, iteration and final unload pass, and leaves out
 the fill between passes.
 
-========= ========= ======== ========= ====== ============= ======
-case      TILE_COLS in beats out beats groups framing error cycles
-========= ========= ======== ========= ====== ============= ======
-workload  32        4096     2304      4      0             37,888
-config    32        4194     2760      4      0             10,240
-short     32        2050     1152      2      0             6,144
-edge      32        3113     3072      3      0             10,240
-malformed 32        2787     2304      4      1             9,216
-short_w16 16        2050     896       2      0             6,144
-========= ========= ======== ========= ====== ============= ======
+========= ========= ======== ========= ====== ============= ============= ======
+case      TILE_COLS in beats out beats groups framing error address error cycles
+========= ========= ======== ========= ====== ============= ============= ======
+workload  32        4096     2304      4      0             0             37,888
+config    32        4194     2760      4      0             1             10,240
+short     32        2050     1152      2      0             0             6,144
+edge      32        3113     3072      3      0             0             10,240
+malformed 32        2787     2304      4      1             0             9,216
+short_w16 16        2050     896       2      0             0             6,144
+========= ========= ======== ========= ====== ============= ============= ======
 
 ``workload``
   Four groups (a 2 x 2 tiling of a 96 x 96 noisy panel) with reset settings
@@ -62,7 +63,8 @@ short_w16 16        2050     896       2      0             6,144
   unknown addresses (0x1F, 0x24, 0x80, 0xFF), ITERATIONS 0, OVERLAP 7 and
   14, SIGMA_SHIFT below TAU_SHIFT + 3, TAU_SHIFT 14, one node twice, and
   SIGMA_SHIFT with data 0x00FB (bits 3:0 are kept). Packets 2 and 4 carry
-  tuser on every beat, packets 1 and 3 on the first beat only.
+  tuser on every beat, packets 1 and 3 on the first beat only. The writes to
+  unknown addresses set the address error flag.
 
 ``short``
   Two groups with ITERATIONS 1 and 2, each set by a one-beat configuration
@@ -82,7 +84,7 @@ short_w16 16        2050     896       2      0             6,144
   beat with tlast, a group without tlast followed by 37 beats that are
   dropped (the first has tuser set and writes ITERATIONS 5, the last has
   tlast), and a good group with tuser set on beat 101. The framing error
-  flag must be set at the end.
+  flag must be set at the end and the address error flag clear.
 
 ``short_w16``
   The short case for TILE_COLS 16 (groups of 32 x 128 pixels).
diff --git a/tests/cases/config/counts.hex b/tests/cases/config/counts.hex
index 2633c10..141bf34 100644
--- a/tests/cases/config/counts.hex
+++ b/tests/cases/config/counts.hex
@@ -4,3 +4,4 @@
 00000004
 00000000
 00000020
+00000001
diff --git a/tests/cases/edge/counts.hex b/tests/cases/edge/counts.hex
index 542cdd4..f476718 100644
--- a/tests/cases/edge/counts.hex
+++ b/tests/cases/edge/counts.hex
@@ -4,3 +4,4 @@
 00000003
 00000000
 00000020
+00000000
diff --git a/tests/cases/malformed/counts.hex b/tests/cases/malformed/counts.hex
index 7ded1b3..6e8dd3f 100644
--- a/tests/cases/malformed/counts.hex
+++ b/tests/cases/malformed/counts.hex
@@ -4,3 +4,4 @@
 00000004
 00000001
 00000020
+00000000
diff --git a/tests/cases/short/counts.hex b/tests/cases/short/counts.hex
index 4cfd71e..beab536 100644
--- a/tests/cases/short/counts.hex
+++ b/tests/cases/short/counts.hex
@@ -4,3 +4,4 @@
 00000002
 00000000
 00000020
+00000000
diff --git a/tests/cases/short_w16/counts.hex b/tests/cases/short_w16/counts.hex
index 99c8211..41a0783 100644
--- a/tests/cases/short_w16/counts.hex
+++ b/tests/cases/short_w16/counts.hex
@@ -4,3 +4,4 @@
 00000002
 00000000
 00000010
+00000000
diff --git a/tests/cases/workload/counts.hex b/tests/cases/workload/counts.hex
index 5005f05..3b5935f 100644
--- a/tests/cases/workload/counts.hex
+++ b/tests/cases/workload/counts.hex
@@ -4,3 +4,4 @@
 00000004
 00000000
 00000020
+00000000
diff --git a/tests/test_model.py b/tests/test_model.py
index 7075b25..a9881f7 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -73,6 +73,24 @@ def reference_pass(u, ubar, p1, p2, f, a, s, t, first):
     return u_new, ubar_new, pn1, pn2
 
 
+KNOWN_ADDRESSES = set(range(0x00, 0x1F)) | set(range(0x20, 0x24))
+
+
+def check_address_sweep():
+    # each address alone after a reset, then a known address, which leaves the flag as it was
+    flagged = []
+    for address in range(256):
+        block = model.Block()
+        block.run(model.config_beats([(address, 0x0003)]))
+        if block.address_error:
+            flagged.append(address)
+        block.run(model.config_beats([(model.ADDRESS_ITERATIONS, 2)]))
+        assert block.address_error == (address in flagged)
+    expected = [address for address in range(256) if address not in KNOWN_ADDRESSES]
+    assert flagged == expected, "flagged %s" % [hex(address) for address in sorted(set(flagged) ^ set(expected))]
+    return len(flagged)
+
+
 def sample_q(count, seed):
     rng = np.random.RandomState(seed)
     q = rng.randint(-131072, 131072, (2, count)).astype(np.int64)
@@ -286,10 +304,62 @@ class SettingsTest(unittest.TestCase):
         before = block.shadow_settings()
         block.run(model.config_beats([(address, 0xFFFF) for address in range(0x1F, 0x100) if address not in range(0x20, 0x24)]))
         self.assertEqual(block.shadow_settings(), before)
+        self.assertTrue(block.address_error)
         block.run(model.config_beats([(0x120, 3)]))
         self.assertEqual(block.shadow_settings().sigma_shift, 3)
 
 
+class AddressErrorTest(unittest.TestCase):
+    def test_sweep(self):
+        self.assertEqual(check_address_sweep(), 256 - len(KNOWN_ADDRESSES))
+
+    def test_known_addresses(self):
+        block = model.Block()
+        block.run(model.config_beats([(address, 0x1234) for address in sorted(KNOWN_ADDRESSES)], tuser_every_beat=True))
+        block.run(model.config_beats([(0x120, 3), (0x300, 1)]))
+        self.assertFalse(block.address_error)
+
+    def test_pixel_beats(self):
+        # pixel beats with 0xFF in the address byte, in a whole, a short and an unended group, then dropped beats
+        pixels = np.full(model.group_shape(), 0x00FF, dtype=np.int64)
+        block = model.Block()
+        block.run(model.group_beats(pixels))
+        early = model.group_beats(pixels)[:10]
+        early[-1] = (early[-1][0], 0, 1)
+        block.run(early)
+        missing = model.group_beats(pixels)
+        missing[-1] = (missing[-1][0], 0, 0)
+        block.run(missing)
+        self.assertEqual(block.state, "drop")
+        block.run(model.config_beats([(0xFF, 1), (0x80, 1)], tuser_every_beat=True))
+        self.assertEqual(block.state, "idle")
+        self.assertTrue(block.framing_error)
+        self.assertFalse(block.address_error)
+
+    def test_sticky_until_reset(self):
+        block = model.Block()
+        block.run(model.config_beats([(model.ADDRESS_OVERLAP, 2), (0x24, 0)]))
+        block.run(model.config_beats([(model.ADDRESS_TAU_SHIFT, 4)]))
+        block.run(model.group_beats(gen_cases.xray_panel(64, 64, seed=23)))
+        self.assertTrue(block.address_error)
+        self.assertFalse(block.framing_error)
+        self.assertEqual(block.shadow_settings().overlap, 2)
+        block.reset()
+        self.assertFalse(block.address_error)
+
+    def test_dropped_bit_is_caught(self):
+        # a decode that ignores address bit 7 reads 0x80 to 0x9E and 0xA0 to 0xA3 as known
+        original = model.Block.write_register
+
+        def seven_bits(block, address, value):
+            original(block, address & 0x7F, value)
+
+        with mock.patch.object(model.Block, "write_register", seven_bits):
+            with self.assertRaises(AssertionError):
+                check_address_sweep()
+        check_address_sweep()
+
+
 class StreamTest(unittest.TestCase):
     def setUp(self):
         self.panel = gen_cases.xray_panel(96, 96, seed=21)
@@ -345,12 +415,13 @@ class StreamTest(unittest.TestCase):
 
     def test_reset(self):
         block = model.Block()
-        block.run(model.config_beats([(model.ADDRESS_TAU_SHIFT, 2), (0, 7)]))
+        block.run(model.config_beats([(model.ADDRESS_TAU_SHIFT, 2), (0, 7), (0x1F, 7)]))
         block.run(model.group_beats(self.groups[0])[:3])
         block.reset()
         self.assertEqual(block.shadow_settings(), model.GroupSettings())
         self.assertEqual(block.state, "idle")
         self.assertFalse(block.framing_error)
+        self.assertFalse(block.address_error)
 
     def test_tile_cols_16(self):
         block = model.Block(16)
@@ -441,6 +512,7 @@ class CasesTest(unittest.TestCase):
         self.assertEqual([item.crop_width for item in settings], [4, 6, 12, 2])
         self.assertEqual([item.steps for item in settings], [(9, 5), (9, 6), (15, 12), (11, 3)])
         self.assertEqual(settings[2].nodes[5], 0x7000)
+        self.assertTrue(block.address_error)
 
     def read_hex(self, path):
         lines = path.read_text().splitlines()
@@ -462,7 +534,9 @@ class CasesTest(unittest.TestCase):
             decoded = [(int(line[1:], 16), int(line[0], 16) >> 1, int(line[0], 16) & 1) for line in beats]
             block = model.Block(counts[4])
             self.assertEqual([gen_cases.hex_line(*beat) for beat in block.run(decoded)], output)
+            self.assertEqual(len(counts), 6)
             self.assertEqual([len(block.groups), int(block.framing_error)], counts[2:4])
+            self.assertEqual(int(block.address_error), counts[5])
             self.assertEqual(sum(line[0] in "13" for line in output), counts[2])
             total += sum(path.stat().st_size for path in folder.iterdir())
         self.assertLess(total, 3 * 1024 * 1024)
