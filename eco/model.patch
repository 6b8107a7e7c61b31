Release 1.3 model, self-tests and vector generator: the empty-box cull, repeats of the configuration cases inside the clip rectangles, and a twelfth bench run

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -38,7 +38,7 @@
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=7", "+test=culls +seed=2",
                  "+test=hazards +seed=3", "+test=hazards +seed=8", "+test=ring +seed=4", "+test=ring +seed=9",
-                 "+test=resets +seed=5", "+test=resets +seed=6", "+test=resets +seed=10"]
+                 "+test=resets +seed=5", "+test=resets +seed=6", "+test=resets +seed=10", "+test=empty_boxes +seed=11"]
   },
   "spec": "doc/interface.rst",
   "model": "model/tsu_model.py",
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -494,12 +494,142 @@
         registers[model.VIEWPORT_MAX_R] = 0x000A000A
         registers[model.SCISSOR_MIN_R] = 0x00000003
         registers[model.CONTROL] = 0x10 | model.SCISSOR_ENABLE_RIGHT
-        (_, _, left), (_, _, right) = model.setup(v0, v1, v2, 0, registers)
+        (_, left_culled, left), (_, right_culled, right) = model.setup(v0, v1, v2, 0, registers)
         fields = model.unpack_record(right)
         self.assertEqual((fields["box_xmin"], fields["box_ymin"], fields["box_xmax"], fields["box_ymax"]),
                          (20, 20, 10, 8))
         fields = model.unpack_record(left)
         self.assertEqual((fields["box_xmin"], fields["box_xmax"]), (0, 16))
+        self.assertEqual((left_culled, right_culled), (False, True))
+
+
+def rectangle(x, y):
+    return (y & 0xFFF) << 16 | (x & 0xFFF)
+
+
+def clipped(left=None, right=None, control=0x10):
+    """Registers with the given viewports (xmin, ymin, xmax, ymax) and full scissors."""
+    registers = list(model.DEFAULT_CONFIG)
+    for base, viewport in ((model.VIEWPORT_MIN_L, left), (model.VIEWPORT_MIN_R, right)):
+        if viewport is not None:
+            registers[base] = rectangle(viewport[0], viewport[1])
+            registers[base + 1] = rectangle(viewport[2], viewport[3])
+    registers[model.CONTROL] = control
+    return registers
+
+
+def pixel_box(xmin, ymin, xmax, ymax, offset=0):
+    """Vertices of a triangle whose box holds exactly these pixels, the right view offset pixels over."""
+    corners = [(xmin * 256 + 64, ymin * 256 + 64), (xmax * 256 + 192, ymin * 256 + 64),
+               (xmin * 256 + 64, ymax * 256 + 192)]
+    return [model.pack_vertex(x, offset * 256, y, HALF, ONE) for x, y in corners]
+
+
+class EmptyBoxTest(unittest.TestCase):
+    """Views whose clipped box is empty are culled; one-pixel boxes are sent."""
+
+    def outcome(self, vertices, registers):
+        """(sent, box) of each view, the box as signed pixels."""
+        views = []
+        for _, culled, view_record in model.setup(*vertices, 0, registers):
+            fields = model.unpack_record(view_record)
+            box = tuple(model.signed(fields[name], 12) for name in ("box_xmin", "box_ymin", "box_xmax", "box_ymax"))
+            views.append((not culled, box))
+        return views
+
+    def test_empty_on_one_axis_or_both(self):
+        triangle = pixel_box(100, 200, 140, 230)
+        for viewport, box in (((150, 0, 400, 400), (150, 200, 140, 230)),
+                              ((0, 240, 400, 400), (100, 240, 140, 230)),
+                              ((150, 240, 400, 400), (150, 240, 140, 230))):
+            self.assertEqual(self.outcome(triangle, clipped(left=viewport)),
+                             [(False, box), (True, (100, 200, 140, 230))], viewport)
+            self.assertEqual(self.outcome(triangle, clipped(right=viewport)),
+                             [(True, (100, 200, 140, 230)), (False, box)], viewport)
+
+    def test_one_pixel_is_sent(self):
+        triangle = pixel_box(100, 200, 140, 230)
+        for viewport, box in (((140, 0, 400, 400), (140, 200, 140, 230)),
+                              ((0, 0, 100, 400), (100, 200, 100, 230)),
+                              ((0, 230, 400, 400), (100, 230, 140, 230)),
+                              ((0, 0, 400, 200), (100, 200, 140, 200)),
+                              ((140, 230, 400, 400), (140, 230, 140, 230))):
+            self.assertEqual(self.outcome(triangle, clipped(left=viewport, right=viewport)), [(True, box)] * 2)
+
+    def test_minimum_one_above_maximum_is_culled(self):
+        triangle = pixel_box(100, 200, 140, 230)
+        for viewport in ((141, 0, 400, 400), (0, 0, 99, 400), (0, 231, 400, 400), (0, 0, 400, 199)):
+            views = self.outcome(triangle, clipped(left=viewport, right=viewport))
+            self.assertEqual([sent for sent, _ in views], [False, False], viewport)
+
+    def test_range_ends(self):
+        low = (-2048, -2048, -2048, -2048)
+        high = (2047, 2047, 2047, 2047)
+        self.assertEqual(self.outcome(pixel_box(*low), clipped()), [(True, low)] * 2)
+        self.assertEqual(self.outcome(pixel_box(*high), clipped()), [(True, high)] * 2)
+        self.assertEqual(self.outcome(pixel_box(*low), clipped(left=low, right=low)), [(True, low)] * 2)
+        self.assertEqual(self.outcome(pixel_box(-2047, -2047, -2040, -2040), clipped(left=low, right=low)),
+                         [(False, (-2047, -2047, -2048, -2048))] * 2)
+        self.assertEqual(self.outcome(pixel_box(2040, 2040, 2046, 2046), clipped(left=high, right=high)),
+                         [(False, (2047, 2047, 2046, 2046))] * 2)
+        # Signed compare: 2047 above -2048 is empty, -2048 up to 2047 is the whole range
+        views = self.outcome(pixel_box(100, 200, 140, 230), clipped(left=(2047, -2048, -2048, 2047)))
+        self.assertEqual(views[0], (False, (2047, 200, -2048, 230)))
+        wide = (-2048, -100, 2047, -90)
+        self.assertEqual(self.outcome(pixel_box(*wide), clipped()), [(True, wide)] * 2)
+
+    def test_box_empty_reads_signed_fields(self):
+        self.assertTrue(model.box_empty(record(box_xmin=0x7FF, box_xmax=0x800)))
+        self.assertFalse(model.box_empty(record(box_xmin=0x800, box_xmax=0x7FF, box_ymin=0x800, box_ymax=0x7FF)))
+        self.assertTrue(model.box_empty(record(box_ymin=1, box_ymax=0)))
+        self.assertFalse(model.box_empty(record(box_xmin=5, box_xmax=5, box_ymin=0xFFF, box_ymax=0xFFF)))
+
+    def test_scissor_alone_and_off(self):
+        triangle = pixel_box(100, 200, 140, 230)
+        registers = clipped()
+        registers[model.SCISSOR_MIN_L] = rectangle(150, 0)
+        registers[model.SCISSOR_MAX_L] = rectangle(400, 400)
+        self.assertEqual([sent for sent, _ in self.outcome(triangle, registers)], [True, True])
+        registers[model.CONTROL] = 0x10 | model.SCISSOR_ENABLE_LEFT
+        self.assertEqual([sent for sent, _ in self.outcome(triangle, registers)], [False, True])
+
+    def test_release_rule_keeps_the_view(self):
+        triangle = pixel_box(100, 200, 140, 230)
+        registers = clipped(left=(150, 0, 400, 400))
+        self.assertEqual([culled for _, culled, _ in model.setup(*triangle, 0, registers, cull_empty=False)],
+                         [False, False])
+        self.assertEqual([culled for _, culled, _ in model.setup(*triangle, 0, registers)], [True, False])
+
+    def test_ids_skip_and_both_views_culled_send_nothing(self):
+        block = model.TsuModel()
+        for slot, vertex in enumerate(pixel_box(100, 200, 140, 230, offset=-10)):
+            block.vertex(slot, vertex)
+        for address, value in enumerate(clipped(left=(0, 0, 400, 400), right=(131, 0, 400, 400))):
+            block.ring_write(address, value)
+        block.commit()
+        records = []
+        for prim_id in (1, 2):
+            records += block.primitive(model.pack_primitive(0, 1, 2, prim_id, 0))
+        for address, value in enumerate(clipped(left=(0, 0, 400, 199), right=(0, 231, 400, 400))):
+            block.ring_write(address, value)
+        block.commit()
+        records += block.primitive(model.pack_primitive(0, 1, 2, 3, 0))
+        block.ring_write(model.VIEWPORT_MAX_L, rectangle(400, 400))
+        block.commit()
+        records += block.primitive(model.pack_primitive(0, 1, 2, 4, 0))
+        ids = [(model.unpack_record(r)["prim_id"], model.unpack_record(r)["view"]) for r in records]
+        self.assertEqual(ids, [(1, 0), (2, 0), (4, 0)])
+        self.assertEqual((block.views, block.empty_views), (8, 5))
+
+    def test_face_and_zero_area_culls_stay(self):
+        triangle = pixel_box(100, 200, 140, 230)
+        back = [triangle[0], triangle[2], triangle[1]]
+        flat = [model.pack_vertex(x * 256, 0, x * 128, HALF, ONE) for x in (100, 120, 140)]
+        registers = clipped(left=(150, 0, 400, 400), control=0x10 | model.CULL_BACK)
+        self.assertEqual([sent for sent, _ in self.outcome(back, registers)], [False, False])
+        self.assertEqual([sent for sent, _ in self.outcome(triangle, registers)], [False, True])
+        self.assertEqual([sent for sent, _ in self.outcome(flat, clipped(left=(150, 0, 400, 400)))], [False, False])
+        self.assertEqual([sent for sent, _ in self.outcome(flat, clipped())], [False, False])
 
 
 class BlockModelTest(unittest.TestCase):
diff -ruN a/model/tsu_model.py b/model/tsu_model.py
--- a/model/tsu_model.py
+++ b/model/tsu_model.py
@@ -10,6 +10,9 @@
 #   (2^20 - 1)^2. cross() is exact for any 21-bit deltas.
 # * A culled view still gets a full record from the same formulas, so setup()
 #   returns it. The block never sends it, and a unit bench must not compare it.
+# * A view whose clipped box is empty on either axis is culled (release 1.3).
+#   setup() takes cull_empty=False for release 1.2's rule, which the vector
+#   generator needs to repeat 1.2's random choices.
 # * recip() never overflows: p is at most 43 and e at least 1, so the biased
 #   exponent is at most 253. No infinity case is needed for a normal input.
 # * fadd() gives a nonzero sum that flushes to zero the sign of the exact sum.
@@ -385,6 +388,12 @@
     return {name: field(record, low, width) for name, low, width in RECORD_FIELDS}
 
 
+def box_empty(record):
+    """The record's box holds no pixel: a minimum above its maximum, as signed 12-bit values."""
+    xmin, ymin, xmax, ymax = (signed(record >> low, 12) for low in (336, 348, 360, 372))
+    return xmin > xmax or ymin > ymax
+
+
 # Setup
 
 def cross(dx1, dy1, dx2, dy2):
@@ -444,7 +453,7 @@
     return xmin, ymin, xmax, ymax
 
 
-def setup_view(shared, view, prim, registers):
+def setup_view(shared, view, prim, registers, cull_empty=True):
     """One view of a triangle: (culled, record, intermediate terms)."""
     control = registers[CONTROL]
     if view:
@@ -495,7 +504,10 @@
         "box_xmax": box_xmax,
         "box_ymax": box_ymax,
     })
-    terms = {"x": x, "D": d, "ny": ny, "r": r, "dzdx": dzdx, "dzdy": dzdy}
+    empty = box_empty(record)
+    if cull_empty:
+        culled = culled or empty
+    terms = {"x": x, "D": d, "ny": ny, "r": r, "dzdx": dzdx, "dzdy": dzdy, "empty": empty}
     return culled, record, terms
 
 
@@ -509,14 +521,14 @@
     return [value & register_mask(address) for address, value in enumerate(registers)]
 
 
-def setup(v0, v1, v2, prim_word, cfg):
+def setup(v0, v1, v2, prim_word, cfg, cull_empty=True):
     """[(view, culled, record)] for the left view, then the right view."""
     registers = normalize_config(cfg)
     prim = unpack_primitive(prim_word)
     shared = setup_shared([unpack_vertex(v) for v in (v0, v1, v2)])
     results = []
     for view in (0, 1):
-        culled, record, _ = setup_view(shared, view, prim, registers)
+        culled, record, _ = setup_view(shared, view, prim, registers, cull_empty)
         results.append((view, culled, record))
     return results
 
@@ -538,7 +550,8 @@
     idle and clears busy. finish_handshake() does both.
     """
 
-    def __init__(self):
+    def __init__(self, cull_empty=True):
+        self.cull_empty = cull_empty
         self.slots = [None] * 128
         self.shadow = list(DEFAULT_CONFIG)
         self.committed = list(DEFAULT_CONFIG)
@@ -548,6 +561,10 @@
         self.commit_done = False
         self.refused = 0
 
+        # Views set up and those among them with an empty box, for the generator's figures
+        self.views = 0
+        self.empty_views = 0
+
     # Vertex and primitive links
 
     def vertex(self, slot, data):
@@ -563,7 +580,9 @@
             if self.slots[slot] is None:
                 raise UndefinedSlot(f"slot {slot} not written since the last core reset")
             vertices.append(self.slots[slot])
-        results = setup(*vertices, word, self.active)
+        results = setup(*vertices, word, self.active, self.cull_empty)
+        self.views += len(results)
+        self.empty_views += sum(box_empty(record) for _, _, record in results)
         return [record for _, culled, record in results if not culled]
 
     def accept_edge(self, vertex=None, primitive=None):
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -40,6 +40,12 @@
 CORE_RESET_CYCLES = 4
 RING_RESET_PS = 20000
 
+# Register addresses that the ring node serves
+MAPPED = list(range(0x09)) + [0x10, 0x11] + list(range(0x20, 0x29))
+
+# Section of a configuration case's repeat: its own section plus this
+REPEAT_SECTION = 100
+
 FIXED_ONE = 256
 FIXED_MAX = (1 << 19) - 1
 FIXED_MIN = -(1 << 19)
@@ -79,6 +85,9 @@
         self.config_known = True
         self.next_slot = 0
         self.next_id = 0
+        self.section_number = 0
+        self.forked = None
+        self.cases = []
         self.op(OP_SECTION, arg0=0)
 
     # Encoding
@@ -100,6 +109,7 @@
     # Links
 
     def section(self, number):
+        self.section_number = number
         self.op(OP_SECTION, arg0=number)
 
     def step(self, vertex=None, primitive=None):
@@ -117,6 +127,10 @@
         for mask, block in self.models:
             outputs.append((mask, block.accept_edge(vertex=vertex, primitive=primitive)))
         for mask, records in outputs:
+            if self.forked is not None:
+                self.forked[mask] += records
+            if mask < 1:
+                continue
             for record in records:
                 self.op(OP_EXPECT, flags=mask, arg0=tag, payload=record)
                 self.records += 1
@@ -192,14 +206,25 @@
     # Alternatives: the bench keeps whichever list the records follow
 
     def fork(self, active_a, active_b):
-        first = copy.deepcopy(self.main)
-        second = copy.deepcopy(self.main)
-        first.active = list(active_a)
-        second.active = list(active_b)
-        self.models = [(1, first), (2, second)]
+        """Alternatives 1 and 2, and beside them -1 and -2 under release 1.2's rule, never written."""
+        main = self.main
+        self.models = []
+        for mask, active in ((1, active_a), (2, active_b), (-1, active_a), (-2, active_b)):
+            block = copy.deepcopy(main)
+            block.active = list(active)
+            block.cull_empty = mask > 0
+            self.models.append((mask, block))
+        self.forked = {mask: [] for mask, _ in self.models}
 
     def join(self):
+        """Close the alternatives and note whether their records tell the two sets apart."""
         self.drain()
+        self.cases.append({
+            "section": self.section_number,
+            "apart_before": self.forked[-1] != self.forked[-2],
+            "apart": self.forked[1] != self.forked[2],
+        })
+        self.forked = None
         self.models = [(3, self.models[0][1])]
         self.config_known = False
 
@@ -323,6 +348,30 @@
     return strips
 
 
+def pixel_triangle(script, box, offset=0, view=0, clockwise=False, z=None, w=None):
+    """Triangle whose box in one view covers exactly the pixels of box (xmin, ymin, xmax, ymax).
+
+    The right view lies offset pixels to the right of the left view.
+    """
+    xmin, ymin, xmax, ymax = box
+    if view:
+        xmin -= offset
+        xmax -= offset
+    corners = [(xmin + 0.25, ymin + 0.25), (xmax + 0.75, ymin + 0.25), (xmin + 0.25, ymax + 0.75)]
+    if clockwise:
+        corners = [corners[0], corners[2], corners[1]]
+    return tuple(script.vertex(x, y, x_offset=offset * FIXED_ONE, z=z, w=w) for x, y in corners)
+
+
+def view_boxes(points, registers):
+    """Box of each view as signed pixels (xmin, ymin, xmax, ymax)."""
+    boxes = []
+    for _, _, record in model.setup(*points, 0, registers):
+        fields = model.unpack_record(record)
+        boxes.append(tuple(model.signed(fields[name], 12) for name in ("box_xmin", "box_ymin", "box_xmax", "box_ymax")))
+    return boxes
+
+
 # Runs
 
 def workload(seed):
@@ -451,6 +500,14 @@
         send_triangles(script, cull_triangles(script, 24))
         script.drain()
     script.commit(config())
+
+    # The same mix under clip rectangles that hold most triangles
+    script.section(REPEAT_SECTION + 1)
+    for control in range(32):
+        script.commit(wide_config(script, control))
+        send_triangles(script, cull_triangles(script, 24))
+        script.drain()
+    script.commit(config())
     return script
 
 
@@ -528,12 +585,11 @@
 def ring(seed):
     script = Script("ring", seed)
     rng = script.rng
-    mapped = list(range(0x09)) + [0x10, 0x11] + list(range(0x20, 0x29))
     unmapped = [0x09, 0x0F, 0x0A, 0x12, 0x1F, 0x29, 0x2F, 0x30, 0x7F, 0x80, 0xC8, 0xFF]
 
     # Defaults and unmapped addresses
     script.section(1)
-    for address in mapped + unmapped:
+    for address in MAPPED + unmapped:
         script.read(address)
     script.ring_sync()
 
@@ -541,19 +597,60 @@
     script.section(2)
     for address in range(9):
         script.ring(True, address, rng.getrandbits(32), EXPECT_ACK)
-    for address in mapped:
+    for address in MAPPED:
         script.read(address)
     for address in unmapped + [0x11, 0x20, 0x24, 0x28]:
         script.ring(True, address, rng.getrandbits(32), EXPECT_ACK)
-    for address in mapped:
+    for address in MAPPED:
         script.read(address, ack_in=rng.randrange(2))
-    for address in mapped:
+    for address in MAPPED:
         script.ring(rng.randrange(2), address, rng.getrandbits(32), ack_in=rng.randrange(2), other_node=True)
     script.ring_sync()
 
     # Commit, then refused writes and reads while busy
     script.section(3)
-    registers = random_config(script, 0x10)
+    repeats = Repeats(script)
+    commit_while_busy(script, random_config(script, 0x10), lambda: cull_triangles(script, 8))
+    repeats.add(lambda script: commit_while_busy(script, wide_config(script, 0x10), lambda: cull_triangles(script, 8)))
+
+    # Cull-mode change between two draws, committed right after draw A
+    script.section(4)
+    cull_mode_changes(script)
+    repeats.add(cull_mode_changes)
+
+    # Commit while the rasterizer stalls a draw in the pipeline: it may finish only
+    # once every earlier primitive has left the setup pipeline
+    script.section(7)
+    commit_in_stall(script)
+    repeats.add(commit_in_stall)
+
+    # A commit at every offset of the reload that follows a core reset
+    script.section(5)
+    old = random_config(script, 0x10)
+    new = random_config(script, 0x04)
+
+    def near_centre():
+        points = strip_vertices(script, 1, (rng.uniform(-300, 300), 0))
+        assert points_differ(script, points, old, new)
+        return points
+
+    for delay in range(0, 80, 4):
+        commit_in_reload(script, old, new, delay, near_centre)
+        repeats.add(commit_in_reload, old, new, delay, inside(script, old, new))
+
+    # Shadow writes at every offset around the reload
+    script.section(6)
+    for delay in range(0, 60, 3):
+        writes_around_reload(script, old, delay, lambda: strip_vertices(script, 1, (0, 0)))
+        repeats.add(writes_around_reload, old, delay, inside(script, old))
+    script.commit(config())
+
+    repeats.run()
+    script.commit(config())
+    return script
+
+
+def commit_while_busy(script, registers, triangles):
     script.write_config(registers)
     script.ring(True, model.COMMIT, 0, EXPECT_ACK)
     script.ring(True, 0x03, 0x0123_0456, EXPECT_REFUSE)
@@ -565,13 +662,13 @@
     script.read(0x11)
     script.wait_idle(need_done=True)
     script.config_known = True
-    for address in mapped:
+    for address in MAPPED:
         script.read(address)
-    send_triangles(script, cull_triangles(script, 8))
+    send_triangles(script, triangles())
     script.drain()
 
-    # Cull-mode change between two draws, committed right after draw A
-    script.section(4)
+
+def cull_mode_changes(script):
     script.rast(RAST_RANDOM, 60)
     for control in (0x04, 0x08, 0x0C, 0x14, 0x18, 0x00, 0x10):
         stream(script, random_strips(script, 12, 3, 6))
@@ -582,9 +679,8 @@
     script.drain()
     script.rast(RAST_ALWAYS)
 
-    # Commit while the rasterizer stalls a draw in the pipeline: it may finish only
-    # once every earlier primitive has left the setup pipeline
-    script.section(7)
+
+def commit_in_stall(script):
     for number in range(14):
         control = (0x04, 0x08, 0x10)[number % 3]
         strips = random_strips(script, 10, 10, 10)
@@ -598,44 +694,121 @@
         stream(script, random_strips(script, 8, 4, 4))
         script.drain()
 
-    # A commit at every offset of the reload that follows a core reset
-    script.section(5)
-    old = random_config(script, 0x10)
-    new = random_config(script, 0x04)
-    for delay in range(0, 80, 4):
-        script.commit(old)
-        script.write_config(new)
-        script.ring_sync()
-        script.core_reset()
-        script.idle(delay)
-        script.ring(True, model.COMMIT, 0, EXPECT_ANY)
-        script.select_by_ack()
-        script.wait_idle()
-        script.fork(old, new)
-        points = strip_vertices(script, 1, (rng.uniform(-300, 300), 0))
-        assert points_differ(script, points, old, new)
-        send_triangles(script, [points])
-        script.join()
 
-    # Shadow writes at every offset around the reload
-    script.section(6)
-    for delay in range(0, 60, 3):
-        script.commit(old)
-        script.core_reset()
-        script.idle(delay)
-        script.ring(True, rng.randrange(9), rng.getrandbits(32), EXPECT_ANY)
-        script.ring(True, rng.randrange(9), rng.getrandbits(32), EXPECT_ANY)
-        script.wait_idle()
-        for address in range(0x20, 0x29):
-            script.read(address)
-        send_triangles(script, [strip_vertices(script, 1, (0, 0))])
-        script.drain()
-    script.commit(config())
-    return script
+def writes_around_reload(script, old, delay, choose):
+    rng = script.rng
+    script.commit(old)
+    script.core_reset()
+    script.idle(delay)
+    script.ring(True, rng.randrange(9), rng.getrandbits(32), EXPECT_ANY)
+    script.ring(True, rng.randrange(9), rng.getrandbits(32), EXPECT_ANY)
+    script.wait_idle()
+    for address in range(0x20, 0x29):
+        script.read(address)
+    send_triangles(script, [choose()])
+    script.drain()
+
+
+def commit_in_reload(script, old, new, delay, choose):
+    script.commit(old)
+    script.write_config(new)
+    script.ring_sync()
+    script.core_reset()
+    script.idle(delay)
+    script.ring(True, model.COMMIT, 0, EXPECT_ANY)
+    script.select_by_ack()
+    script.wait_idle()
+    script.fork(old, new)
+    send_triangles(script, [choose()])
+    script.join()
 
 
 def points_differ(script, points, first, second):
-    return model.setup(*points, 0, first) != model.setup(*points, 0, second)
+    """Release 1.2's test for a triangle that tells two sets apart, kept so that its cases stay as they were."""
+    return model.setup(*points, 0, first, cull_empty=False) != model.setup(*points, 0, second, cull_empty=False)
+
+
+def sent(points, registers):
+    return [record for _, culled, record in model.setup(*points, 0, registers) if not culled]
+
+
+def clip_overlap(first, second, view):
+    """Pixels inside both sets' clip rectangles of a view, as (xmin, ymin, xmax, ymax), or None."""
+    corners = [model.clip_rectangle(model.normalize_config(registers), view) for registers in (first, second)]
+    xmin = max(corner[0] for corner in corners)
+    ymin = max(corner[1] for corner in corners)
+    xmax = min(corner[2] for corner in corners)
+    ymax = min(corner[3] for corner in corners)
+    if xmin > xmax or ymin > ymax:
+        return None
+    return xmin, ymin, xmax, ymax
+
+
+def inside_both(script, first, second=None):
+    """A triangle inside both sets' clip rectangles in one view, whose records tell the two sets apart.
+
+    Where the two sets' rectangles have no pixel in common in either view, the
+    triangle lies inside the first set's rectangle, and the second set culls it
+    as empty. With no second set, it lies inside the first set's rectangle.
+    """
+    rng = script.rng
+    regions = [(view, clip_overlap(first, second or first, view)) for view in (0, 1)]
+    holding = [first, second] if second is not None and any(region for _, region in regions) else [first]
+    if len(holding) == 1:
+        regions = [(view, clip_overlap(first, first, view)) for view in (0, 1)]
+    regions = [(view, region) for view, region in regions if region]
+    assert regions, "no pixel inside the first set's clip rectangles"
+    for _ in range(200):
+        view, (xmin, ymin, xmax, ymax) = rng.choice(regions)
+        width = rng.randint(0, min(xmax - xmin, 40))
+        height = rng.randint(0, min(ymax - ymin, 40))
+        left = rng.randint(xmin, xmax - width)
+        bottom = rng.randint(ymin, ymax - height)
+        box = (left, bottom, left + width, bottom + height)
+        points = pixel_triangle(script, box, offset=rng.randint(-24, 24), view=view, clockwise=rng.randrange(2))
+        if any(view_boxes(points, registers)[view] != box for registers in holding):
+            continue
+        if second is None or sent(points, first) != sent(points, second):
+            return points
+    raise AssertionError("no triangle inside the clip rectangles tells the sets apart")
+
+
+def inside(script, first, second=None):
+    """inside_both() for a case to call later."""
+    return lambda: inside_both(script, first, second)
+
+
+def wide_config(script, control):
+    """Random viewports and scissors that each hold the pixels from -1024 to 1023 on both axes."""
+    rng = script.rng
+
+    def box():
+        return rng.randint(-2048, -1024), rng.randint(-2048, -1024), rng.randint(1023, 2047), rng.randint(1023, 2047)
+
+    return config(viewport_left=box(), viewport_right=box(), scissor_left=box(), scissor_right=box(), control=control)
+
+
+class Repeats:
+    """Cases of release 1.2's sections, run again after the last section in their section plus REPEAT_SECTION.
+
+    A repeat draws its triangles inside the clip rectangles, where release 1.2's
+    triangles often lie outside and now send no record.
+    """
+
+    def __init__(self, script):
+        self.script = script
+        self.cases = []
+
+    def add(self, case, *arguments):
+        self.cases.append((self.script.section_number, case, arguments))
+
+    def run(self):
+        section = None
+        for number, case, arguments in self.cases:
+            if number != section:
+                section = number
+                self.script.section(REPEAT_SECTION + number)
+            case(self.script, *arguments)
 
 
 def resets(seed):
@@ -655,61 +828,39 @@
 
     # Reload after a core reset with a partly written shadow set
     script.section(2)
+    repeats = Repeats(script)
     first = random_config(script, 0x10)
     second = random_config(script, 0x0C)
-    script.commit(first)
-    for address in (2, 3, 5, 8):
-        script.ring(True, address, second[address], EXPECT_ACK)
-    script.core_reset()
-    script.wait_idle()
-    for address in list(range(9)) + list(range(0x20, 0x29)):
-        script.read(address)
-    send_triangles(script, cull_triangles(script, 8))
-    script.drain()
+    partly = [second[address] if address in (2, 3, 5, 8) else value for address, value in enumerate(first)]
+    reload_partly_written(script, first, second, lambda: cull_triangles(script, 8))
+    repeats.add(reload_partly_written, first, second, lambda: [inside_both(script, first, partly) for _ in range(8)])
 
     # Ring reset alone at every core-cycle offset of a commit
     script.section(3)
     old = random_config(script, 0x10)
     new = random_config(script, 0x14)
     points = None
-    for delay in range(0, 72):
-        script.commit(old)
-        script.write_config(new)
-        script.ring(True, model.COMMIT, 0, EXPECT_ACK)
-        script.ring_sync()
-        script.idle(delay)
-        script.fork(old, new)
-        script.ring_reset()
-        script.wait_idle()
+
+    def near_centre():
+        nonlocal points
         while points is None or not points_differ(script, points, old, new):
             points = strip_vertices(script, 1, (rng.uniform(-300, 300), 0))
-        send_triangles(script, [points])
-        script.join()
+        return points
+
+    for delay in range(0, 72):
+        ring_reset_in_commit(script, old, new, delay, near_centre)
+        repeats.add(ring_reset_in_commit, old, new, delay, inside(script, old, new))
 
     # Ring reset starting up to a ring cycle before the COMMIT write is sampled
     for delay_ps in range(0, 16000, 500):
-        script.commit(old)
-        script.write_config(new)
-        script.ring_sync()
-        script.ring(True, model.COMMIT, 0, EXPECT_ANY)
-        script.fork(old, new)
-        script.ring_reset(at_once=True, delay_ps=delay_ps)
-        script.wait_idle()
-        send_triangles(script, [points])
-        script.join()
+        ring_reset_at_commit_write(script, old, new, delay_ps, near_centre)
+        repeats.add(ring_reset_at_commit_write, old, new, delay_ps, inside(script, old, new))
 
     # Core reset at every offset of a commit: the new set must win
     script.section(4)
     for delay in range(0, 60, 2):
-        script.commit(old)
-        script.write_config(new)
-        script.ring(True, model.COMMIT, 0, EXPECT_ACK)
-        script.ring_sync()
-        script.idle(delay)
-        script.core_reset()
-        script.wait_idle()
-        send_triangles(script, [strip_vertices(script, 1, (0, 0))])
-        script.drain()
+        core_reset_in_commit(script, old, new, delay, lambda: strip_vertices(script, 1, (0, 0)))
+        repeats.add(core_reset_in_commit, old, new, delay, inside(script, new, old))
 
     # Both resets, each at its minimum length, with any overlap
     script.section(5)
@@ -732,16 +883,16 @@
     script.section(6)
     for delay_ps in range(5000, 60000, 2500):
         kept = random_config(script, 0x04)
-        script.commit(kept)
-        script.core_reset(with_ring=True, ring_delay_ps=delay_ps)
-        script.wait_idle()
-        script.fork(kept, model.DEFAULT_CONFIG)
-        while True:
-            points = strip_vertices(script, 1, (rng.uniform(-300, 300), 0))
-            if points_differ(script, points, kept, model.DEFAULT_CONFIG):
-                break
-        send_triangles(script, [points])
-        script.join()
+
+        def near_centre():
+            while True:
+                points = strip_vertices(script, 1, (rng.uniform(-300, 300), 0))
+                if points_differ(script, points, kept, model.DEFAULT_CONFIG):
+                    return points
+
+        ring_reset_after_core_reset(script, kept, model.DEFAULT_CONFIG, delay_ps, near_centre)
+        repeats.add(ring_reset_after_core_reset, kept, model.DEFAULT_CONFIG, delay_ps,
+                    inside(script, kept, model.DEFAULT_CONFIG))
 
     # Traffic after the last reset
     script.section(7)
@@ -750,6 +901,198 @@
     stream(script, random_strips(script, 20, 3, 6))
     script.drain()
     script.rast(RAST_ALWAYS)
+
+    repeats.run()
+    script.commit(config())
+    return script
+
+
+def reload_partly_written(script, first, second, triangles):
+    script.commit(first)
+    for address in (2, 3, 5, 8):
+        script.ring(True, address, second[address], EXPECT_ACK)
+    script.core_reset()
+    script.wait_idle()
+    for address in list(range(9)) + list(range(0x20, 0x29)):
+        script.read(address)
+    send_triangles(script, triangles())
+    script.drain()
+
+
+def core_reset_in_commit(script, old, new, delay, choose):
+    script.commit(old)
+    script.write_config(new)
+    script.ring(True, model.COMMIT, 0, EXPECT_ACK)
+    script.ring_sync()
+    script.idle(delay)
+    script.core_reset()
+    script.wait_idle()
+    send_triangles(script, [choose()])
+    script.drain()
+
+
+def ring_reset_in_commit(script, old, new, delay, choose):
+    script.commit(old)
+    script.write_config(new)
+    script.ring(True, model.COMMIT, 0, EXPECT_ACK)
+    script.ring_sync()
+    script.idle(delay)
+    script.fork(old, new)
+    script.ring_reset()
+    script.wait_idle()
+    send_triangles(script, [choose()])
+    script.join()
+
+
+def ring_reset_at_commit_write(script, old, new, delay_ps, choose):
+    script.commit(old)
+    script.write_config(new)
+    script.ring_sync()
+    script.ring(True, model.COMMIT, 0, EXPECT_ANY)
+    script.fork(old, new)
+    script.ring_reset(at_once=True, delay_ps=delay_ps)
+    script.wait_idle()
+    send_triangles(script, [choose()])
+    script.join()
+
+
+def ring_reset_after_core_reset(script, kept, defaults, delay_ps, choose):
+    """The core keeps the reloaded set or takes the defaults by a second reload."""
+    script.commit(kept)
+    script.core_reset(with_ring=True, ring_delay_ps=delay_ps)
+    script.wait_idle()
+    script.fork(kept, defaults)
+    send_triangles(script, [choose()])
+    script.join()
+
+
+def moved(rectangle, pixels):
+    return rectangle[0] + pixels, rectangle[1], rectangle[2] + pixels, rectangle[3]
+
+
+def box_cases(script):
+    """Directed cases of the empty-box cull, as (registers, triangle, views sent, boxes or None)."""
+    full = (-2048, -2048, 2047, 2047)
+    shift = -10
+    box = (100, 200, 140, 230)
+    triangle = pixel_triangle(script, box, offset=shift)
+    cases = []
+
+    def add(points, views, boxes=None, control=0x10, left=full, right=full, scissor_left=full, scissor_right=full):
+        registers = config(viewport_left=left, viewport_right=right, scissor_left=scissor_left,
+                           scissor_right=scissor_right, control=control)
+        cases.append((registers, points, views, boxes))
+
+    def both(rectangle):
+        return {"left": rectangle, "right": moved(rectangle, shift)}
+
+    # Empty on x, on y and on both, in one view
+    for rectangle in ((150, 0, 400, 400), (0, 240, 400, 400), (150, 240, 400, 400)):
+        add(triangle, (False, True), left=rectangle)
+        add(triangle, (True, False), right=moved(rectangle, shift))
+
+    # A minimum equal to its maximum is one pixel wide and is sent
+    for rectangle, pixels in (((140, 0, 400, 400), (140, 200, 140, 230)),
+                              ((0, 0, 100, 400), (100, 200, 100, 230)),
+                              ((0, 230, 400, 400), (100, 230, 140, 230)),
+                              ((0, 0, 400, 200), (100, 200, 140, 200)),
+                              ((140, 230, 400, 400), (140, 230, 140, 230))):
+        add(triangle, (True, True), [pixels, moved(pixels, shift)], **both(rectangle))
+
+    # A minimum one above its maximum is empty
+    for rectangle in ((141, 0, 400, 400), (0, 0, 99, 400), (0, 231, 400, 400), (0, 0, 400, 199)):
+        add(triangle, (False, False), **both(rectangle))
+
+    # Boxes at -2048 and 2047
+    low = (-2048, -2048, -2048, -2048)
+    high = (2047, 2047, 2047, 2047)
+    add(pixel_triangle(script, low), (True, True), [low, low])
+    add(pixel_triangle(script, high), (True, True), [high, high])
+    add(pixel_triangle(script, low), (True, True), [low, low], left=low, right=low)
+    add(pixel_triangle(script, high), (True, True), [high, high], left=high, right=high)
+    add(pixel_triangle(script, (-2047, -2047, -2040, -2040)), (False, False), left=low, right=low)
+    add(pixel_triangle(script, (2040, 2040, 2046, 2046)), (False, False), left=high, right=high)
+    add(pixel_triangle(script, (-2047, 0, -2040, 10)), (False, True), left=(-2048, -2048, -2048, 2047))
+    add(pixel_triangle(script, (0, 2040, 10, 2046)), (True, False), right=(-2048, 2047, 2047, 2047))
+
+    # Boxes from 2047 to -2048 are empty and boxes from -2048 to 2047 are not, as signed values
+    add(triangle, (False, False), **both((2047, -2048, -2048, 2047)))
+    add(triangle, (False, False), **both((-2048, 2047, 2047, -2048)))
+    add(triangle, (True, False), right=(2047, -2048, -2048, 2047))
+    wide = (-2048, -100, 2047, -90)
+    tall = (-100, -2048, -90, 2047)
+    add(pixel_triangle(script, wide), (True, True), [wide, wide])
+    add(pixel_triangle(script, tall), (True, True), [tall, tall])
+
+    # Viewport alone, scissor alone, and their intersection
+    cut = (150, 0, 400, 400)
+    add(triangle, (True, True), scissor_left=cut, scissor_right=moved(cut, shift))
+    add(triangle, (False, True), control=0x11, scissor_left=cut)
+    add(triangle, (True, False), control=0x12, scissor_right=moved(cut, shift))
+    add(triangle, (False, False), control=0x13, scissor_left=(0, 240, 400, 400), scissor_right=(0, 240, 400, 400))
+    add(triangle, (False, False), control=0x13, left=(0, 0, 120, 400), right=moved((0, 0, 120, 400), shift),
+        scissor_left=(121, 0, 400, 400), scissor_right=moved((121, 0, 400, 400), shift))
+    add(triangle, (True, True), [(140, 230, 140, 230), (130, 230, 130, 230)], control=0x13,
+        scissor_left=(140, 230, 400, 400), scissor_right=moved((140, 230, 400, 400), shift))
+
+    # Empty boxes on views that a face or zero-area cull drops too
+    back = pixel_triangle(script, box, offset=shift, clockwise=True)
+    add(back, (False, False), control=0x14)
+    add(back, (False, False), control=0x14, left=cut)
+    add(triangle, (False, True), control=0x14, left=cut)
+    add(triangle, (False, False), control=0x18, right=moved(cut, shift))
+    flat = tuple(script.vertex(100.25 + step, 200.25 + step / 2, x_offset=shift * FIXED_ONE) for step in (0, 20, 40))
+    add(flat, (False, False))
+    add(flat, (False, False), left=cut)
+    mirrored = (script.vertex(100.25, 200.25, x_offset=fixed(30)), script.vertex(140.75, 200.25, x_offset=fixed(-30)),
+                script.vertex(120.5, 230.75, x_offset=0))
+    add(mirrored, (True, False), control=0x14)
+    add(mirrored, (False, False), control=0x14, left=cut)
+    return cases
+
+
+def empty_boxes(seed):
+    script = Script("empty_boxes", seed)
+    cases = box_cases(script)
+    for registers, points, views, boxes in cases:
+        results = model.setup(*points, 0, registers)
+        assert tuple(not culled for _, culled, _ in results) == views, f"case gives {results}"
+        assert boxes is None or view_boxes(points, registers) == boxes
+
+    # Every directed case, then all of them again with a random rasterizer ready
+    for section, (mode, first) in ((1, (RAST_ALWAYS, 0)), (2, (RAST_RANDOM, 40))):
+        script.section(section)
+        script.rast(mode, first)
+        for registers, points, views, boxes in cases:
+            if model.normalize_config(registers) != script.main.active:
+                script.commit(registers)
+            slots = [script.slot() for _ in points]
+            for slot, point in zip(slots, points):
+                script.step(vertex=(slot, point))
+
+            # The same triangle twice, as close as the primitive link allows
+            script.step(primitive=script.primitive(slots))
+            script.step(primitive=script.primitive(slots))
+        script.drain()
+
+    # Strips across the clip edges at full rate
+    script.section(3)
+    script.commit(config(viewport_left=(-1000, -1200, 600, 900), viewport_right=(-600, -800, 1200, 1400),
+                         scissor_left=(-1500, -400, 1500, 1500), control=0x11))
+    for mode, first, second in ((RAST_ALWAYS, 0, 0), (RAST_RANDOM, 60, 0), (RAST_PULSE, 3, 1)):
+        script.rast(mode, first, second)
+        stream(script, random_strips(script, 150), rewrite=True)
+        script.drain()
+
+    # Random sets and cull modes
+    script.section(4)
+    script.rast(RAST_RANDOM, 70)
+    for control in range(0, 32, 3):
+        script.commit(random_config(script, control))
+        stream(script, random_strips(script, 40, 3, 8))
+        script.drain()
+    script.rast(RAST_ALWAYS)
+    script.commit(config())
     return script
 
 
@@ -760,6 +1103,7 @@
     "hazards": hazards,
     "ring": ring,
     "resets": resets,
+    "empty_boxes": empty_boxes,
 }
 
 
@@ -772,8 +1116,47 @@
     arguments.out.mkdir(parents=True, exist_ok=True)
     for number, name in enumerate(arguments.runs):
         script = RUNS[name](arguments.seed * 1000 + number)
+        views = script.main.views
+        empty = script.main.empty_views
+        print(f"{name}: {len(script.words)} operations, {script.primitives} primitives, {script.records} records, "
+              f"{empty} of {views} views with an empty box ({empty / max(views, 1):.1%})")
+        if script.cases:
+            problems = check_cases(script)
+            if problems:
+                sys.exit("\n".join(f"gen_cases: {name}: {problem}" for problem in problems))
         script.write(arguments.out / f"{name}.hex")
-        print(f"{name}: {len(script.words)} operations, {script.primitives} primitives, {script.records} records")
+
+
+def check_cases(script):
+    """Configuration cases: every case of a section has a repeat that tells the two sets apart.
+
+    A case of release 1.2's sections can lose its records to the empty-box cull,
+    so that neither set sends one. Its section is kept as it was, and the case is
+    run again in section REPEAT_SECTION + its own, with a triangle inside the
+    clip rectangles.
+    """
+    problems = []
+    original = [case for case in script.cases if case["section"] < REPEAT_SECTION]
+    repeated = [case for case in script.cases if case["section"] >= REPEAT_SECTION]
+    for section in sorted({case["section"] for case in script.cases}):
+        if section >= REPEAT_SECTION:
+            continue
+        cases = [case for case in original if case["section"] == section]
+        repeats = [case for case in repeated if case["section"] == REPEAT_SECTION + section]
+        if len(repeats) != len(cases):
+            problems.append(f"section {section} has {len(cases)} configuration cases and section "
+                            f"{REPEAT_SECTION + section} {len(repeats)} repeats")
+        for number, repeat in enumerate(repeats):
+            if not repeat["apart"]:
+                problems.append(f"repeat {number} in section {REPEAT_SECTION + section} does not tell the sets apart")
+        lost = sum(case["apart_before"] and not case["apart"] for case in cases)
+        weak = sum(not case["apart_before"] for case in cases)
+        print(f"  section {section}: {len(cases)} configuration cases, {lost} no longer tell the sets apart and "
+              f"{weak} never did; {sum(case['apart'] for case in repeats)} of {len(repeats)} repeats "
+              f"in section {REPEAT_SECTION + section} do")
+    if len({case["section"] for case in repeated} - {REPEAT_SECTION + case["section"] for case in original}):
+        problems.append("a repeat section has no section of its own")
+    return problems
 
 
 if __name__ == "__main__":
