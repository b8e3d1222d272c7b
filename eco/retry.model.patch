diff -ruN a/model/test_pou_ref.py b/model/test_pou_ref.py
--- a/model/test_pou_ref.py
+++ b/model/test_pou_ref.py
@@ -76,7 +76,8 @@
     for time, what, item in fabric.events:
         if what == "request" and item.kind != STORE and item.target == target:
             sent[item.kind] = time
-        if what == "response" and item[1] == target and item[2] != ERROR:
+        # A commit answered RETRY was not carried out.
+        if what == "response" and item[1] == target and item[2] != ERROR and (item[0], item[2]) != (COMMIT, RETRY):
             if item[0] == FLUSH and sent[FLUSH] > after:
                 flushes.append(time)
             if item[0] == COMMIT and any(sent[COMMIT] > flush for flush in flushes) and time < before:
@@ -104,6 +105,23 @@
     assert set(delivered) == expected
 
 
+# Answers one request that the fabric holds back, as if its delay had run out.
+def answer(fabric, kind, target, status=OK):
+    entry = next(entry for entry in fabric.due if entry[1] == kind and entry[2] == target)
+    fabric.due.remove(entry)
+    fabric.now += 1
+    fabric.events.append((fabric.now, "response", (kind, target, status)))
+    fabric.unit.respond(kind, target, status)
+
+
+def run_until_sent(fabric, kind, target, count, limit=200):
+    for _ in range(limit):
+        if len(fabric.requests(kind, target)) >= count:
+            return
+        fabric.run()
+    raise AssertionError(f"request {count} of kind {kind} to target {target} not sent")
+
+
 def run_program(program, unit=None, **options):
     unit = unit or ref.Unit()
     for index, descriptors in program.items():
@@ -139,13 +157,110 @@
     assert [request.record for request in fabric.requests(STORE)] == [0x5]
 
 
-def test_retry_acts_as_ok():
+# COMMIT RETRY
+
+def test_flush_retry_acts_as_ok():
     program = {0: [store(3, 2, 0x1), barrier(3), store(3, 2, 0x2)]}
-    unit, fabric = run_program(program, status=lambda kind, target: RETRY)
+    unit, fabric = run_program(program, status=lambda kind, target: RETRY if kind == FLUSH else OK)
     check_all_delivered(program, fabric)
+    assert len(fabric.requests(COMMIT)) == 1
     assert unit.slices[0].status == 0
 
 
+def test_commit_retry_sends_the_commit_again():
+    answers = [RETRY, RETRY, OK]
+    program = {0: [store(3, 2, 0x1), barrier(3), store(3, 2, 0x2)]}
+    unit, fabric = run_program(program, status=lambda kind, target: answers.pop(0) if kind == COMMIT else OK)
+    check_all_delivered(program, fabric)
+    commits = [time for time, what, request in fabric.events if what == "request" and request.kind == COMMIT]
+    assert len(commits) == 3
+    assert fabric.delivered()[0x2] > commits[-1]
+    assert unit.slices[0].status == ref.COMMIT_RETRY
+
+
+def test_commit_retry_then_error_keeps_the_store():
+    answers = [RETRY, ERROR]
+    program = {0: [store(3, 2, 0x1), barrier(3), store(3, 2, 0x2)]}
+    unit = ref.Unit()
+    unit.feed(0, *program[0])
+    fabric = Fabric(unit, status=lambda kind, target: answers.pop(0) if kind == COMMIT else OK)
+    fabric.run(100)
+    assert len(fabric.requests(COMMIT)) == 2
+    assert unit.slices[0].status == ref.COMMIT_RETRY | ref.COMMIT_ERR
+    assert unit.slices[0].open_count == 1 and unit.slices[0].held_count == 1
+    check_order(program, fabric)
+    check_all_delivered(program, fabric, held=(0x2,))
+
+
+def test_endless_commit_retry_holds_only_its_barrier():
+    program = {0: [store(3, 2, 0x1), barrier(3), store(3, 2, 0x2)],
+               1: [store(7, 5, 0x3), barrier(7), store(7, 5, 0x4)]}
+    unit = ref.Unit()
+    for index, descriptors in program.items():
+        unit.feed(index, *descriptors)
+    fabric = Fabric(unit, status=lambda kind, target: RETRY if (kind, target) == (COMMIT, 2) else OK)
+    fabric.run(300)
+    assert len(fabric.requests(COMMIT, 2)) > 20
+    assert not unit.idle()
+    check_order(program, fabric)
+    check_all_delivered(program, fabric, held=(0x2,))
+
+
+def test_slice_joins_the_retried_commit():
+    unit = ref.Unit()
+    fabric = Fabric(unit, delay=10**6)
+    unit.feed(0, store(0, 1, 0x1), barrier(0), store(0, 8, 0x2))
+    run_until_sent(fabric, FLUSH, 1, 1)
+    answer(fabric, FLUSH, 1)
+    run_until_sent(fabric, COMMIT, 1, 1)
+
+    # slice 1's commit marker waits while slice 0's commit is in flight
+    unit.feed(1, store(1, 1, 0x3), barrier(1), store(1, 10, 0x4))
+    run_until_sent(fabric, FLUSH, 1, 2)
+    answer(fabric, FLUSH, 1)
+    fabric.run(10)
+    assert unit.waiting[(COMMIT, 1)] == {1}
+    assert len(fabric.requests(COMMIT, 1)) == 1
+
+    answer(fabric, COMMIT, 1, RETRY)
+    run_until_sent(fabric, COMMIT, 1, 2)
+    assert unit.in_flight[(COMMIT, 1)] == {0, 1}
+    assert not {0x2, 0x4} & set(fabric.delivered())
+
+    answer(fabric, COMMIT, 1)
+    fabric.run(20)
+    assert len(fabric.requests(COMMIT, 1)) == 2
+    assert {0x2, 0x4} <= set(fabric.delivered())
+    assert [piece.status for piece in unit.slices[:2]] == [ref.COMMIT_RETRY, 0]
+    program = {0: [store(0, 1, 0x1), barrier(0), store(0, 8, 0x2)], 1: [store(1, 1, 0x3), barrier(1), store(1, 10, 0x4)]}
+    check_order(program, fabric)
+
+
+def test_retry_on_a_failed_row_sends_the_commit_again():
+    unit = ref.Unit()
+    fabric = Fabric(unit, delay=10**6)
+    program = {0: [store(0, 0, 0x1), store(0, 1, 0x2), barrier(0), store(0, 2, 0x3)]}
+    unit.feed(0, *program[0])
+    run_until_sent(fabric, FLUSH, 1, 1)
+    run_until_sent(fabric, FLUSH, 0, 1)
+    answer(fabric, FLUSH, 1)
+    run_until_sent(fabric, COMMIT, 1, 1)
+    answer(fabric, FLUSH, 0, ERROR)
+    fabric.run(5)
+    answer(fabric, COMMIT, 1, RETRY)
+    run_until_sent(fabric, COMMIT, 1, 2)
+    answer(fabric, COMMIT, 1)
+    fabric.run(20)
+    piece = unit.slices[0]
+    assert fabric.requests(COMMIT, 0) == []
+    assert len(fabric.requests(COMMIT, 1)) == 2
+    assert piece.status == ref.FLUSH_ERR | ref.COMMIT_RETRY
+    assert piece.open_count == 1 and piece.held_count == 1
+    assert piece.rows[0].commit_pending == {0} and not piece.rows[0].commit_issued
+    check_order(program, fabric)
+    check_all_delivered(program, fabric, held=(0x3,))
+
+
 # R1 MARKERS BEHIND STORES
 
 def test_r1_flush_waits_behind_stores_without_credit():
