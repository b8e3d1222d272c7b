diff -ruN a/model/test_pou_ref.py b/model/test_pou_ref.py
--- a/model/test_pou_ref.py
+++ b/model/test_pou_ref.py
@@ -471,3 +471,111 @@
     fabric.drain()
     assert all(row is None for row in unit.slices[0].rows)
     assert sorted(fabric.delivered()) == [1, 2, 3, 4]
+
+
+# BARRIER WATERMARK
+
+def test_watermark_resets_to_the_table_size():
+    assert [piece.watermark for piece in ref.Unit().slices] == [ref.OPEN_BARRIERS] * ref.NUM_SLICES
+    assert ref.Unit(open_barriers=24).slices[0].watermark == 24
+
+
+def test_watermark_stores_six_bits():
+    piece = ref.Unit().slices[0]
+    for value, stored in ((0, 0), (0x3F, 0x3F), (0x40, 0), (0xFFFFFFC1, 1)):
+        piece.watermark = value
+        assert piece.watermark == stored
+
+
+def test_watermark_refuses_a_barrier():
+    unit = ref.Unit()
+    piece = unit.slices[0]
+    piece.watermark = 1
+    fabric = Fabric(unit, delay=10**6)
+    unit.feed(0, store(0, 0, 0x1), barrier(0), store(1, 2, 0x2), barrier(1), store(2, 4, 0x3), barrier(3))
+    fabric.run(20)
+    assert piece.open_count == 1
+    assert piece.descriptors[0] == barrier(1)
+    assert 0x3 not in fabric.delivered()
+
+    # a larger limit lets the waiting barrier in while both commits are held
+    piece.watermark = 2
+    run_until_sent(fabric, FLUSH, 2, 1)
+    fabric.run(5)
+    assert piece.open_count == 2
+    assert 0x3 in fabric.delivered() and not piece.descriptors
+
+    # an empty barrier passes at the limit
+    unit.feed(0, barrier(5), store(5, 6, 0x4))
+    fabric.run(5)
+    assert piece.open_count == 2 and 0x4 in fabric.delivered()
+
+
+def test_close_lets_the_waiting_barrier_in():
+    unit = ref.Unit()
+    piece = unit.slices[0]
+    piece.watermark = 1
+    fabric = Fabric(unit, delay=10**6)
+    unit.feed(0, store(0, 0, 0x1), barrier(0), store(1, 2, 0x2), barrier(1))
+    run_until_sent(fabric, FLUSH, 0, 1)
+    answer(fabric, FLUSH, 0)
+    run_until_sent(fabric, COMMIT, 0, 1)
+    fabric.run(5)
+    assert fabric.requests(FLUSH, 2) == []
+    answer(fabric, COMMIT, 0)
+    run_until_sent(fabric, FLUSH, 2, 1)
+    assert piece.open_count == 1
+
+
+def test_zero_watermark_stops_only_barriers_that_need_a_row():
+    unit = ref.Unit()
+    piece = unit.slices[0]
+    piece.watermark = 0
+    fabric = Fabric(unit)
+    unit.feed(0, barrier(4), store(0, 0, 0x1), barrier(0), store(1, 1, 0x2))
+    fabric.run(20)
+    assert piece.open_count == 0
+    assert sorted(fabric.delivered()) == [0x1]
+    piece.watermark = 0x40
+    fabric.run(20)
+    assert piece.open_count == 0 and len(piece.descriptors) == 2
+    piece.watermark = 0x3F
+    fabric.drain()
+    assert sorted(fabric.delivered()) == [0x1, 0x2]
+
+
+def test_back_to_back_barriers_at_one_below_the_watermark():
+    unit = ref.Unit()
+    piece = unit.slices[0]
+    piece.watermark = 2
+    fabric = Fabric(unit, delay=10**6)
+    unit.feed(0, store(0, 0, 0x1), barrier(0))
+    fabric.run(5)
+    assert piece.open_count == 1
+    unit.feed(0, store(1, 2, 0x2), store(2, 4, 0x3), barrier(1), barrier(2))
+    fabric.run(10)
+    assert piece.open_count == 2
+    assert piece.descriptors[0] == barrier(2)
+
+
+def test_lower_watermark_leaves_open_rows_to_drain():
+    unit = ref.Unit()
+    piece = unit.slices[0]
+    fabric = Fabric(unit, delay=10**6)
+    unit.feed(0, *[descriptor for stream in range(3) for descriptor in (store(stream, 2 * stream, stream), barrier(stream))])
+    fabric.run(10)
+    assert piece.open_count == 3
+    piece.watermark = 1
+    unit.feed(0, store(3, 6, 0x10), barrier(3), store(3, 6, 0x11))
+    for _ in range(200):
+        if barrier(3) not in piece.descriptors:
+            break
+        for entry in list(fabric.due):
+            answer(fabric, entry[1], entry[2])
+        fabric.run()
+    assert piece.open_count == 1 and piece.rows[0].entry == 3
+    fabric.delay = 1
+    for entry in fabric.due:
+        entry[0] = 1
+    fabric.drain()
+    assert sorted(fabric.delivered()) == [0, 1, 2, 0x10, 0x11]
