diff --git a/model/margay_model.py b/model/margay_model.py
index 882afe7..d46055c 100644
--- a/model/margay_model.py
+++ b/model/margay_model.py
@@ -23,6 +23,7 @@ STATUS_SHORT_FRAME = 1 << 9
 STATUS_LONG_FRAME = 1 << 10
 STATUS_MAP_LENGTH = 1 << 11
 STATUS_TABLE_BLANK = 1 << 12
+STATUS_MAP_STALE = 1 << 13
 
 
 # Arithmetic primitives
@@ -181,6 +182,7 @@ class MapStore:
         self.written = [[False] * BANK_WORDS for _ in range(4)]
         self.beat_index = 0
         self.geometry = None
+        self.wrote = False
 
     def reset(self):
         self.beat_index = 0
@@ -201,6 +203,7 @@ class MapStore:
         expected = rows * per_row
         index = self.beat_index
         status = 0
+        self.wrote = index < expected
 
         if index < expected:
             row, beat = divmod(index, per_row)
@@ -446,6 +449,7 @@ class CoreTracker:
 
     def reset(self):
         self.store.reset()
+        self.map_written = False
         self.status = 0
         self.frame_count = 0
         self.seen_sof = False
@@ -454,12 +458,21 @@ class CoreTracker:
 
     def map_beat(self, last, data, width, height):
         self.status |= self.store.write_beat(last, data, width, height)
+        self.map_written |= self.store.wrote
 
     def pixel(self, sof, eol, height):
-        """height is FRAME_HEIGHT as the shadow copy takes it at this sof."""
+        """height is FRAME_HEIGHT as the shadow copy takes it at this sof.
+
+        A beat transferred at the edge after the sof's capture counts for this
+        frame's MAP_STALE but not for its MAP_CUT, which this order of calls
+        cannot give; MapStaleTimeline takes the cycles.
+        """
         if sof:
             if self.store.in_transfer():
                 self.status |= STATUS_MAP_CUT
+            if not self.map_written:
+                self.status |= STATUS_MAP_STALE
+            self.map_written = False
             if self.seen_sof and self.lines < self.height:
                 self.status |= STATUS_SHORT_FRAME
             self.seen_sof = True
@@ -546,3 +559,82 @@ class BlankingTimeline:
 def status_clear_keeps(event_cycle, handshake_edge):
     """True when a STATUS write-1-to-clear leaves the bit of this event set."""
     return event_cycle >= handshake_edge + ACCESS_DECISION_DELAY
+
+
+# MAP_STALE to the cycle
+# A pixel captured at edge c reads the map banks in cycle c + MAP_READ_STAGE, and
+# a sof pixel's read is the event's cycle.
+
+MAP_READ_STAGE = 2
+
+
+class MapStaleTimeline:
+    """MAP_STALE in each cycle from captures, beat transfers, core resets and STATUS writes."""
+
+    def __init__(self):
+        self.captures = {}
+        self.transfers = {}
+        self.reset_edges = set()
+        self.clears = set()
+
+    def capture(self, edge, sof=False):
+        self.captures[edge] = sof
+
+    def transfer(self, edge, written=True):
+        """A beat transferred at this edge; a beat past its map's last beat is not written."""
+        self.transfers[edge] = written
+
+    def core_reset(self, first_edge, last_edge):
+        """Edges first_edge to last_edge clear the core's flops."""
+        self.reset_edges.update(range(first_edge, last_edge + 1))
+
+    def clear(self, decision_cycle):
+        """A STATUS write naming MAP_STALE, decided in this cycle."""
+        self.clears.add(decision_cycle)
+
+    def run(self, last_cycle):
+        """The bit in each cycle 0 to last_cycle, the event cycles and the write cycles."""
+        bits = []
+        events = []
+        writes = []
+        fresh = False
+        bit = False
+        waiting = 0
+        pipeline = {}
+        event = write = read_sof = False
+        for k in range(last_cycle + 1):
+            # Edge k
+            if k in self.reset_edges:
+                fresh = bit = False
+                waiting = 0
+                pipeline.clear()
+            else:
+                if write:
+                    fresh = True
+                if read_sof:
+                    fresh = False
+                if event:
+                    bit = True
+                elif k - 1 in self.clears:
+                    bit = False
+                if k in self.captures:
+                    pipeline[k] = self.captures[k]
+                if self.transfers.get(k):
+                    waiting += 1
+            bits.append(bit)
+
+            # Cycle k: a pixel read keeps a waiting beat in the buffer
+            read = k - MAP_READ_STAGE in pipeline
+            read_sof = read and pipeline.pop(k - MAP_READ_STAGE)
+            event = read_sof and not fresh
+            write = waiting > 0 and not read
+            if write:
+                waiting -= 1
+                writes.append(k)
+            if event:
+                events.append(k)
+        return bits, events, writes
+
+    def read(self, decision_cycle):
+        """MAP_STALE as a STATUS read decided in this cycle returns it."""
+        return self.run(decision_cycle)[0][decision_cycle]
diff --git a/model/test_model.py b/model/test_model.py
index 0e5d75e..a8e16d9 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -223,20 +223,22 @@ def check_status(tracker_class):
             for x in range(width):
                 tracker.pixel(int(x == 0 and y == 0), int(x == width - 1), height)
 
+    # Frames without maps, so MAP_STALE is left out here
     tracker = tracker_class()
     frame(tracker, 3)
     frame(tracker, 3)
-    assert tracker.status == 0, f"normal frames set {tracker.status:#x}"
+    framing = ~model.STATUS_MAP_STALE
+    assert tracker.status & framing == 0, f"normal frames set {tracker.status:#x}"
     assert tracker.frame_count == 2
 
     frame(tracker, 2)
-    assert tracker.status == 0, "a short frame shows before the next sof"
+    assert tracker.status & framing == 0, "a short frame shows before the next sof"
     frame(tracker, 3)
-    assert tracker.status == model.STATUS_SHORT_FRAME, f"short frame gives {tracker.status:#x}"
+    assert tracker.status & framing == model.STATUS_SHORT_FRAME, f"short frame gives {tracker.status:#x}"
 
     tracker.clear(0x1F00)
     frame(tracker, 4)
-    assert tracker.status == model.STATUS_LONG_FRAME, f"long frame gives {tracker.status:#x}"
+    assert tracker.status & framing == model.STATUS_LONG_FRAME, f"long frame gives {tracker.status:#x}"
 
     # A map cut by sof, then a map that ends early
     tracker = tracker_class()
@@ -248,6 +250,38 @@ def check_status(tracker_class):
     tracker.map_beat(True, 0, 256, 130)
     assert tracker.status == model.STATUS_MAP_LENGTH, f"early map_last gives {tracker.status:#x}"
 
+    # MAP_STALE in the order of beats and pixels
+    tracker = tracker_class()
+    frame(tracker, 3)
+    assert tracker.status == model.STATUS_MAP_STALE, f"a first frame without a map gives {tracker.status:#x}"
+    tracker.clear(0x3F00)
+    for beat in model.map_stream([[0] * 2] * 2, 4, 3):
+        tracker.map_beat(*beat, 4, 3)
+    frame(tracker, 3)
+    assert tracker.status == 0, f"a frame after a whole map gives {tracker.status:#x}"
+    frame(tracker, 3)
+    assert tracker.status == model.STATUS_MAP_STALE, f"a second frame on one map gives {tracker.status:#x}"
+    tracker.clear(0x3F00)
+    tracker.map_beat(True, 0, 4, 3)
+    frame(tracker, 3)
+    assert tracker.status == model.STATUS_MAP_LENGTH, f"a frame after a short map gives {tracker.status:#x}"
+    tracker.clear(0x3F00)
+    tracker.reset()
+    frame(tracker, 3)
+    assert tracker.status == model.STATUS_MAP_STALE, f"a frame after a core reset gives {tracker.status:#x}"
+
+    # A beat past the map's end is not written, so it does not count
+    tracker = tracker_class()
+    beats = model.map_stream([[0] * 2] * 2, 4, 3)
+    for last, data in beats:
+        tracker.map_beat(False, data, 4, 3)
+    frame(tracker, 3)
+    tracker.clear(0x3F00)
+    tracker.map_beat(True, 0, 4, 3)
+    frame(tracker, 3)
+    assert tracker.status == model.STATUS_MAP_LENGTH | model.STATUS_MAP_STALE, \
+        f"a frame after a beat past the end gives {tracker.status:#x}"
+
     # A pixel without sof after reset
     tracker = tracker_class()
     tracker.pixel(0, 0, 3)
@@ -485,6 +519,14 @@ def test_status():
     with pytest.raises(AssertionError):
         check_status(NoShortFrame)
 
+    class BeatPastEndCounts(model.CoreTracker):
+        def map_beat(self, last, data, width, height):
+            super().map_beat(last, data, width, height)
+            self.map_written = True
+
+    with pytest.raises(AssertionError, match="beat past the end"):
+        check_status(BeatPastEndCounts)
+
 
 def test_adapt_off():
     tables = realistic_like_tables()
@@ -658,3 +700,143 @@ def test_map_ready_falls_one_cycle_after_a_capture():
     assert not timeline.map_ready(extra + 1)
     assert timeline.beat_edge(extra + 1) == extra + 1
     assert timeline.beat_edge(extra + 2) == extra + model.MAP_READY_DELAY + 1
+
+
+# MAP_STALE to the cycle
+
+def frame_edges(timeline, first, blanking=None, height=2, width=3):
+    """Capture a frame from edge first on; return the edge of its last capture."""
+    edge = first
+    for line in range(height):
+        for x in range(width):
+            timeline.capture(edge, sof=(line == 0 and x == 0))
+            if blanking is not None:
+                blanking.capture(edge, sof=(line == 0 and x == 0), eol=(x == width - 1))
+            edge += 1
+    return edge - 1
+
+
+def check_map_stale(timeline_class):
+    read = model.MAP_READ_STAGE
+
+    # A whole map, then no map, then a map cut by its sof
+    stale = timeline_class()
+    blanking = model.BlankingTimeline(2)
+    last = frame_edges(stale, 100, blanking)
+    first_beat = blanking.beat_edge(last)
+    stale.transfer(first_beat)
+    stale.transfer(first_beat + 1)
+    first = first_beat + 40
+    last = frame_edges(stale, first)
+    second = last + 60
+    last = frame_edges(stale, second)
+    cut = last + 60
+    stale.transfer(cut - 1)
+    frame_edges(stale, cut)
+    bits, events, writes = stale.run(cut + 40)
+    assert writes == [first_beat, first_beat + 1, cut - 1], f"beats written in cycles {writes}"
+    assert events == [100 + read, second + read], f"MAP_STALE events in cycles {events}"
+    assert not bits[100 + read] and bits[100 + read + 1], "the bit does not rise at the edge after the event"
+
+    # One beat at the edge after the sof's capture counts for that frame alone
+    stale = timeline_class()
+    blanking = model.BlankingTimeline(2)
+    last = frame_edges(stale, 100, blanking)
+    sof = last + 60
+    frame_edges(stale, sof, blanking)
+    assert blanking.beat_edge(sof + 1) == sof + 1, "no beat can be transferred at the edge after the capture"
+    assert blanking.beat_edge(sof + 2) > sof + 2 + model.VBLANK_DELAY, "a beat at the second edge after the capture"
+    stale.transfer(sof + 1)
+    next_sof = sof + 200
+    frame_edges(stale, next_sof)
+    _, events, _ = stale.run(next_sof + 10)
+    assert events == [100 + read, next_sof + read], f"a beat at edge c + 1 gives events {events}"
+
+    # A beat past the end of its map is not written
+    stale = timeline_class()
+    stale.transfer(50, written=False)
+    frame_edges(stale, 100)
+    assert stale.run(110)[1] == [100 + read], "a beat past the end counts"
+
+    # A core reset counts as no map, even just after a whole map
+    for beat_after in (False, True):
+        stale = timeline_class()
+        stale.transfer(40)
+        stale.transfer(41)
+        stale.core_reset(50, 65)
+        if beat_after:
+            stale.transfer(66)
+        frame_edges(stale, 100)
+        events = stale.run(110)[1]
+        assert events == ([] if beat_after else [100 + read]), \
+            f"a core reset after a map, beat after it {beat_after}: events {events}"
+
+    # A core reset during the event clears the bit
+    stale = timeline_class()
+    frame_edges(stale, 100)
+    stale.core_reset(100 + read + 1, 100 + read + 16)
+    bits = stale.run(140)[0]
+    assert not any(bits), "a core reset keeps MAP_STALE"
+
+    # A beat that a pixel read holds in the buffer waits past the read
+    stale = timeline_class()
+    stale.capture(98)
+    stale.capture(99)
+    stale.capture(100, sof=True)
+    stale.transfer(100)
+    bits, events, writes = stale.run(110)
+    assert writes == [100 + read + 1] and events == [100 + read], \
+        f"a beat held by pixel reads: writes {writes}, events {events}"
+
+    # A clear decided in cycle d against the event at d - 2 to d + 2
+    for shift in range(-2, 3):
+        stale = timeline_class()
+        frame_edges(stale, 100)
+        event = 100 + read
+        decision = event - shift
+        stale.clear(decision)
+        bits = stale.run(event + 10)[0]
+        assert bits[event + 10] == (shift >= 0), f"a clear at d against the event at d{shift:+d}"
+
+    # A read decided in cycle d returns the events up to d - 1
+    stale = timeline_class()
+    frame_edges(stale, 100)
+    event = 100 + read
+    reads = [stale.read(event + shift) for shift in range(-2, 3)]
+    assert reads == [False, False, False, True, True], f"reads around the event give {reads}"
+
+
+def test_map_stale_cycles():
+    check_map_stale(model.MapStaleTimeline)
+
+
+def test_map_stale_cycles_fail_on_a_late_count():
+    # A beat counted for the frame after its write
+    class LateCount(model.MapStaleTimeline):
+        def transfer(self, edge, written=True):
+            super().transfer(edge + model.MAP_READ_STAGE, written)
+
+    with pytest.raises(AssertionError, match="beat"):
+        check_map_stale(LateCount)
+
+
+def test_map_stale_cycles_fail_when_a_reset_keeps_the_count():
+    class ResetKeepsCount(model.MapStaleTimeline):
+        def core_reset(self, first_edge, last_edge):
+            pass
+
+    with pytest.raises(AssertionError, match="core reset"):
+        check_map_stale(ResetKeepsCount)
+
+
+def test_map_stale_cycles_fail_when_a_clear_wins():
+    class ClearWins(model.MapStaleTimeline):
+        def run(self, last_cycle):
+            bits, events, writes = super().run(last_cycle)
+            for cycle in self.clears:
+                if cycle in events:
+                    bits[cycle + 1:] = [False] * (len(bits) - cycle - 1)
+            return bits, events, writes
+
+    with pytest.raises(AssertionError, match="clear at d"):
+        check_map_stale(ClearWins)
