diff --git a/model/gen_cases.py b/model/gen_cases.py
index fe3dd88..223581b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -36,7 +36,28 @@ def row(rng, length, kind, sor=1):
     return columns
 
 
-def build_sequence(rng):
+def extreme_row(rng, length, kind, group):
+    """Row whose windows centered on position 8 mod 16 hold a unique test extreme.
+
+    The reference pixels lie on the two levels of one group at N = 128, most on
+    the upper one.
+    """
+    columns = []
+    for position in range(length):
+        ref = [2 * group + (rng.random() < 0.75) for _ in range(16)]
+        if kind == "peak":
+            test = [rng.randrange(255) for _ in range(16)]
+            extreme = 255
+        else:
+            test = [rng.randrange(1, 256) for _ in range(16)]
+            extreme = 0
+        if position % 16 == 8:
+            test[8] = extreme
+        columns.append((int(position == 0), ref, test))
+    return columns
+
+
+def build_sequence(rng, extremes=False):
     columns = []
     for kind in ("uniform", "few", "narrow", "gradient", "uniform"):
         columns += row(rng, ROW_LENGTH, kind)
@@ -50,6 +71,12 @@ def build_sequence(rng):
     columns += row(rng, 10, "narrow")
     columns += row(rng, ROW_LENGTH, "constant")
     columns += row(rng, ROW_LENGTH, "uniform")
+
+    # Ranks of 256 and 1 with the rule set
+    if extremes:
+        for group in (0, rng.randrange(1, 127), 127):
+            columns += extreme_row(rng, ROW_LENGTH, "peak", group)
+            columns += extreme_row(rng, ROW_LENGTH, "valley", group)
     return columns
 
 
@@ -57,44 +84,48 @@ def hex_column(sor, ref, test):
     return f"{sor:01x}{rmm.column_word(ref):032x}{rmm.column_word(test):032x}"
 
 
-def main():
-    parser = argparse.ArgumentParser()
-    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
-    parser.add_argument("--seed", type=int, default=20)
-    args = parser.parse_args()
-    rng = random.Random(args.seed)
-
-    columns = build_sequence(rng)
-    config = (rng.randrange(1 << 14) << 18) | rmm.pack_config(ROW_LENGTH)
+def write_set(out, name, rng, round_up):
+    # Run the model with random bits 31:19 in the written word
+    columns = build_sequence(rng, extremes=round_up == 1)
+    config = ((rng.randrange(1 << 14) << 18) & ~rmm.CONFIG_MASK) | rmm.pack_config(ROW_LENGTH, round_up=round_up)
     model = rmm.RankMatchModel()
     model.ring_write(config)
     model.settle()
     outputs = model.run(columns)
     status = model.status_word()
-    print(f"{len(columns)} columns, {len(outputs)} outputs, status {status:08x}")
+    print(f"{name}: {len(columns)} columns, {len(outputs)} outputs, status {status:08x}")
 
     # Write the column stimulus
-    os.makedirs(args.out, exist_ok=True)
-    with open(os.path.join(args.out, "vectors_columns.hex"), "w") as handle:
+    with open(os.path.join(out, f"{name}_columns.hex"), "w") as handle:
         handle.write(HEADER)
         handle.write("// {col_sor[3:0], col_ref[127:0], col_test[127:0]} per transferred column\n")
         for column in columns:
             handle.write(hex_column(*column) + "\n")
 
     # Write the expected outputs
-    with open(os.path.join(args.out, "vectors_expected.hex"), "w") as handle:
+    with open(os.path.join(out, f"{name}_expected.hex"), "w") as handle:
         handle.write(HEADER)
         handle.write("// {pix_eor[3:0], pix_test[7:0], pix_mapped[7:0]} per output, in order\n")
         for test, mapped, end_of_row in outputs:
             handle.write(f"{end_of_row:01x}{test:02x}{mapped:02x}\n")
 
     # Write the setup words
-    with open(os.path.join(args.out, "vectors_setup.hex"), "w") as handle:
+    with open(os.path.join(out, f"{name}_setup.hex"), "w") as handle:
         handle.write(HEADER)
         handle.write("// ring configuration word, column count, output count, final status word\n")
         for word in (config, len(columns), len(outputs), status):
             handle.write(f"{word:08x}\n")
 
 
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
+    parser.add_argument("--seed", type=int, default=20)
+    args = parser.parse_args()
+    os.makedirs(args.out, exist_ok=True)
+    write_set(args.out, "vectors", random.Random(args.seed), 0)
+    write_set(args.out, "vectors_round_up", random.Random(args.seed + 1), 1)
+
+
 if __name__ == "__main__":
     main()
diff --git a/model/rank_match_model.py b/model/rank_match_model.py
index 380d44e..8f12ca1 100644
--- a/model/rank_match_model.py
+++ b/model/rank_match_model.py
@@ -8,16 +8,16 @@ FIRST_OUTPUT_POSITION = WINDOW - 1
 
 ROW_LENGTH_RESET = 1024
 CONFIG_RESET = (1 << 16) | ROW_LENGTH_RESET
-CONFIG_MASK = (1 << 18) - 1
+CONFIG_MASK = (1 << 19) - 1
 RING_QUIET_EDGES = 4
 
 
 def config_fields(config):
-    return config & 0xFFFF, (config >> 16) & 1, (config >> 17) & 1
+    return config & 0xFFFF, (config >> 16) & 1, (config >> 17) & 1, (config >> 18) & 1
 
 
-def pack_config(row_length, enable=1, clear=0):
-    return (row_length & 0xFFFF) | ((enable & 1) << 16) | ((clear & 1) << 17)
+def pack_config(row_length, enable=1, clear=0, round_up=0):
+    return (row_length & 0xFFFF) | ((enable & 1) << 16) | ((clear & 1) << 17) | ((round_up & 1) << 18)
 
 
 def column_word(pixels):
@@ -122,6 +122,7 @@ class RankMatchModel:
         self.row_open = False
         self.position = 0
         self.row_length = 0
+        self.row_round_up = 0
         self.framing = 0
         self.pixel_count = 0
         self.pending = []
@@ -143,7 +144,7 @@ class RankMatchModel:
         equal = self.test_histogram.bins[center]
         if self.plant:
             equal += 1
-        return self.test_histogram.below(center) + equal // 2
+        return self.test_histogram.below(center) + (equal + self.row_round_up) // 2
 
     def mapped_level(self, rank):
         if rank == 0:
@@ -168,6 +169,7 @@ class RankMatchModel:
             self.row_open = True
             self.position = 0
             self.row_length = config_fields(self.core_config)[0]
+            self.row_round_up = config_fields(self.core_config)[3]
         elif self.row_open:
             self.position += 1
         else:
@@ -193,7 +195,7 @@ class RankMatchModel:
         return result
 
     def status_word(self):
-        row_length, enable, clear = config_fields(self.core_config)
+        row_length, enable, clear, _ = config_fields(self.core_config)
         return (row_length
                 | (enable << 16)
                 | (clear << 17)
diff --git a/model/test_model.py b/model/test_model.py
index 0c3f868..8f82794 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -18,7 +18,7 @@ def check(condition, message):
             print(f"  FAIL {message}")
 
 
-def direct_window_result(history, index):
+def direct_window_result(history, index, round_up=0):
     """Computes one window from the plain column list, by sorting."""
     window = history[index - 15:index + 1]
     test_pixels = sum((test for _, _, test in window), [])
@@ -27,14 +27,19 @@ def direct_window_result(history, index):
     ordered_test = sorted(test_pixels)
     below = bisect.bisect_left(ordered_test, center)
     equal = bisect.bisect_right(ordered_test, center) - below
-    rank = below + equal // 2
+    rank = below + (equal + round_up) // 2
     ordered_ref = sorted(ref_pixels)
     mapped = 0 if rank == 0 else ordered_ref[rank - 1]
     return center, mapped
 
 
-def direct_run(columns, row_length):
-    """Walks the row rules as a table of positions, with one row length."""
+def direct_run(columns, row_length, round_up=0):
+    """Walks the row rules as a table of positions, with one row length.
+
+    round_up is one rule for all rows, or a list with the rule in force at
+    each column, of which a row uses the one at its col_sor column.
+    """
+    rules = round_up if isinstance(round_up, list) else [round_up] * len(columns)
     outputs = []
     framing = 0
     start = None
@@ -49,7 +54,7 @@ def direct_run(columns, row_length):
             continue
         position = index - start
         if position >= 15:
-            center, mapped = direct_window_result(columns, index)
+            center, mapped = direct_window_result(columns, index, rules[start])
             outputs.append((center, mapped, int(position == row_length - 1)))
         if position == row_length - 1:
             start = None
@@ -86,12 +91,12 @@ def random_columns(rng, count, row_length, kind):
     return columns
 
 
-def compare_run(label, columns, row_length, plant):
+def compare_run(label, columns, row_length, plant, round_up=0):
     model = rmm.RankMatchModel(plant=plant)
-    model.ring_write(rmm.pack_config(row_length))
+    model.ring_write(rmm.pack_config(row_length, round_up=round_up))
     model.settle()
     got = model.run(columns)
-    expected, framing = direct_run(columns, row_length)
+    expected, framing = direct_run(columns, row_length, round_up)
     check(len(got) == len(expected), f"{label}: {len(got)} outputs, expected {len(expected)}")
     mismatches = [i for i, (a, b) in enumerate(zip(got, expected)) if a != b]
     check(not mismatches, f"{label}: {len(mismatches)} outputs differ, first at {mismatches[:1]}")
@@ -221,7 +226,7 @@ def ring_cases(plant):
     model.ring_edge(shift=1, ring_in=1)
     check(model.segment == 1 << 31, "fifth edge shifts")
 
-    word = 0xFFFC0000 | rmm.pack_config(555, 1, 0)
+    word = 0xFFF80000 | rmm.pack_config(555, 1, 0)
     model.ring_write(word)
     model.settle()
     check(model.core_config == rmm.pack_config(555), "reserved bits are ignored")
@@ -253,6 +258,123 @@ def random_cases(rng, plant, rounds):
     return total
 
 
+def window_run(ref_pixels, test_pixels, round_up, plant):
+    """Runs one row of 16 columns, whose single output ranks the given window."""
+    columns = [(int(c == 0), ref_pixels[16 * c:16 * c + 16], test_pixels[16 * c:16 * c + 16]) for c in range(16)]
+    model = rmm.RankMatchModel(plant=plant)
+    model.ring_write(rmm.pack_config(16, round_up=round_up))
+    model.settle()
+    return model.run(columns), columns
+
+
+def place_center(pixels, rng, center):
+    """Shuffles the pixels and puts one pixel of value center at the window's center."""
+    pixels = list(pixels)
+    pixels.remove(center)
+    rng.shuffle(pixels)
+    pixels.insert(16 * 8 + 8, center)
+    return pixels
+
+
+def rounding_cases(rng, plant):
+    print("rounding rule")
+    total = 0
+
+    # Rank 256 inside one coarse group
+    for group in (0, 37, 127):
+        low, high = 2 * group, 2 * group + 1
+        ref = [high] * 200 + [low] * 56
+        rng.shuffle(ref)
+        test = place_center([rng.randrange(200) for _ in range(255)] + [255], rng, 255)
+        for round_up, expected in ((1, high), (0, high)):
+            outputs, columns = window_run(ref, test, round_up, plant)
+            check(outputs == [(255, expected, 1)], f"rank {255 + round_up} in group {group}: {outputs}")
+            total += compare_run(f"group {group} rule {round_up}", columns, 16, plant, round_up)
+
+    # Rank 256 reaches a single top pixel
+    ref = [rng.randrange(100) for _ in range(255)] + [200]
+    rng.shuffle(ref)
+    test = place_center([rng.randrange(255) for _ in range(255)] + [255], rng, 255)
+    for round_up, expected in ((1, 200), (0, sorted(ref)[254])):
+        outputs, _ = window_run(ref, test, round_up, plant)
+        check(outputs == [(255, expected, 1)], f"single top pixel, rule {round_up}: {outputs}")
+
+    # Rank 1 or 0 at a unique minimum
+    ref = [rng.randrange(5, 251) for _ in range(256)]
+    test = place_center([rng.randrange(41, 256) for _ in range(255)] + [40], rng, 40)
+    for round_up, expected in ((1, min(ref)), (0, 0)):
+        outputs, _ = window_run(ref, test, round_up, plant)
+        check(outputs == [(40, expected, 1)], f"unique minimum, rule {round_up}: {outputs}")
+
+    # Half of the equal pixels, rounded each way
+    # A reference window of one pixel per level maps rank r to level r - 1.
+    ref = list(range(256))
+    rng.shuffle(ref)
+    for equal in (1, 2, 3, 4, 5, 16, 17, 100):
+        below = rng.randrange(1, 80)
+        test = [rng.randrange(100) for _ in range(below)] + [100] * equal
+        test += [rng.randrange(101, 256) for _ in range(256 - below - equal)]
+        test = place_center(test, rng, 100)
+        for round_up in (0, 1):
+            outputs, columns = window_run(ref, test, round_up, plant)
+            rank = below + (equal + round_up) // 2
+            check(outputs == [(100, rank - 1, 1)], f"{below} below, {equal} equal, rule {round_up}: {outputs}")
+            total += compare_run(f"{equal} equal rule {round_up}", columns, 16, plant, round_up)
+
+    # Rule taken at each row start
+    for _ in range(4):
+        length = rng.choice((20, 33, 40))
+        columns = []
+        for position in range(6 * length):
+            base = rng.randrange(255)
+            columns.append((int(position % length == 0), random_column(rng, "narrow", base),
+                            random_column(rng, "narrow", base)))
+        rules = []
+        rule = rng.randrange(2)
+        model = rmm.RankMatchModel(plant=plant)
+        model.ring_write(rmm.pack_config(length, round_up=rule))
+        model.settle()
+        got = []
+        for position, column in enumerate(columns):
+            if position % 7 == 3 and rng.random() < 0.5:
+                rule = 1 - rule
+                model.ring_write(rmm.pack_config(length, round_up=rule))
+                model.settle()
+            rules.append(rule)
+            result = model.transfer(*column)
+            if result is not None:
+                got.append(model.take_output())
+        expected, _ = direct_run(columns, length, rules)
+        mismatches = [i for i, (a, b) in enumerate(zip(got, expected)) if a != b]
+        check(len(got) == len(expected) and not mismatches,
+              f"rule changes in rows of {length}: {len(mismatches)} outputs differ, first at {mismatches[:1]}")
+        total += len(expected)
+
+    # Random images with the rule set
+    for index in range(8):
+        length = rng.choice((16, 20, 33))
+        kind = rng.choice(("uniform", "few", "narrow"))
+        columns = random_columns(rng, 150, length, kind)
+        total += compare_run(f"random rounded up {index} {kind}", columns, length, plant, 1)
+
+    # Configuration bits and the status word
+    model = rmm.RankMatchModel(plant=plant)
+    model.ring_write(0xFFF80000 | rmm.pack_config(300, round_up=1))
+    model.settle()
+    check(model.core_config == rmm.pack_config(300, round_up=1), "bits 31:19 are ignored")
+    status = model.ring_read()
+    check(status & 0x7FFFF == rmm.pack_config(300) | 1 << 18, f"status {status:08x} with round_up 1")
+    model.ring_write(rmm.pack_config(300))
+    model.settle()
+    status = model.ring_read()
+    check((status >> 18) & 1 == 1, f"status {status:08x}: bit 18 is not init_done")
+    model.ring_edge(capture=1)
+    model.ring_edge(update=1)
+    model.settle()
+    check(rmm.config_fields(model.core_config)[3] == 1, "a status word written back sets round_up")
+    return total
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--plant", action="store_true", help="make the model's rank off by one on ties")
@@ -267,6 +389,7 @@ def main():
     outputs += rows_cases(rng, args.plant)
     ring_cases(args.plant)
     outputs += random_cases(rng, args.plant, args.rounds)
+    outputs += rounding_cases(rng, args.plant)
 
     print(f"{outputs} windows compared, {failures} failures")
     if failures:
