--- a/model/pfe_model.py
+++ b/model/pfe_model.py
@@ -56,6 +56,7 @@
 CTRL_STRIDE_EN = 1
 CTRL_POINTER_EN = 2
 CTRL_ISSUE_EN = 4
+CTRL_DEGREE_HOLD = 8
 
 
 def stream_hash(key):
@@ -242,7 +243,7 @@
         address &= 0xFFC
         data &= 0xFFFFFFFF
         if address == REG_CTRL:
-            self.ctrl = data & 7
+            self.ctrl = data & 0xF
         elif address == REG_MAX_DEGREE:
             value = data & 7
             self.max_degree = min(max(value, 1), 4)
@@ -569,8 +570,9 @@
         second = self.descriptors.get(t - 2)
         if second is not None:
             second.adjust = self._pending_take(second.stream)
-        for stream, amount in adjustments:
-            self._pending_add(stream, amount)
+        if not self.ctrl & CTRL_DEGREE_HOLD:
+            for stream, amount in adjustments:
+                self._pending_add(stream, amount)
 
         # end of cycle: filter and lane queues
         for bank in range(BANKS):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -196,3 +196,53 @@
     requests = run(model, events, 30)
     assert model.counter("POINTER_FOUND") == 2
     assert sorted(fields["region"] for _, fields in requests) == [1, 1]
+
+
+def test_degree_hold_register():
+    model = PfeModel()
+    assert model.read(0x000) == 0x7
+
+    model.write(0x000, 0xFFFF_FFFF)
+    assert model.read(0x000) == 0xF
+    model.write(0x000, 0x8)
+    assert model.read(0x000) == 0x8
+    model.write(0x000, 0x7)
+    assert model.read(0x000) == 0x7
+
+
+def tracker_round(model, lines):
+    # the second line shares the first one's tracker row, so its record overwrites the unused first
+    start = model.cycle
+    events = {}
+    credits(events, start, 4)
+    add(events, start + 10, fill=(pointer_line({0: lines[0]}), 1))
+    add(events, start + 30, fill=(pointer_line({0: lines[1]}), 2))
+    add(events, start + 50, hit=lines[1])
+    requests = run(model, events, 70)
+    return [(cycle - start, fields["line"], fields["stream"]) for cycle, fields in requests]
+
+
+def test_degree_hold_drops_adjustments():
+    model = PfeModel()
+    for address, data in ((0x200, 0x1000), (0x204, 0), (0x208, 0x2000), (0x20C, 0), (0x210, 1)):
+        model.write(address, data)
+    full = [(0x100 + number, 1) for number in range(8)]
+    model.pending = list(full)
+
+    # held: counted, but nothing added to or pushed out of the full table
+    model.write(0x000, 0xF)
+    requests = tracker_round(model, (0x1000, 0x1801))
+    assert requests == [(18, 0x1000, 1), (38, 0x1801, 2)]
+    assert model.counter("TRACK_UNUSED") == 1
+    assert model.counter("TRACK_USEFUL") == 1
+    assert model.counter("DEGREE_ADJ_DROP") == 0
+    assert model.pending == full
+
+    # cleared: the same round moves the degrees again
+    model.write(0x000, 0x7)
+    requests = tracker_round(model, (0x1002, 0x1803))
+    assert requests == [(18, 0x1002, 1), (38, 0x1803, 2)]
+    assert model.counter("TRACK_UNUSED") == 2
+    assert model.counter("TRACK_USEFUL") == 2
+    assert model.counter("DEGREE_ADJ_DROP") == 2
+    assert model.pending == full[2:] + [(1, -1), (2, 1)]
