--- a/model/stx_model.py
+++ b/model/stx_model.py
@@ -7,6 +7,7 @@
 
 ROWS = 256
 FRAME_COLUMNS = 480
+FRAME_NUMBERS = 256
 ENGINES = 4
 COST_MAX = 65535
 
@@ -276,15 +277,15 @@
             | segment.vt << 35 | segment.mean << 27 | segment.n << 18)
 
 
-def end_record(column, result, engine):
+def end_record(column, result, engine, frame=0):
     return (2 << 62 | column << 53 | result.free_space << 44
             | result.object_height << 35 | len(result.segments) << 26
-            | result.cost << 10 | engine << 8)
+            | result.cost << 10 | engine << 8 | frame)
 
 
-def column_records(result, column, engine):
+def column_records(result, column, engine, frame=0):
     records = [segment_record(column, s) for s in result.segments]
-    records.append(end_record(column, result, engine))
+    records.append(end_record(column, result, engine, frame))
     return records
 
 
@@ -300,7 +301,7 @@
         return dict(type="end", column=column, free_space=(record >> 44) & 0x1FF,
                     object_height=(record >> 35) & 0x1FF, segments=(record >> 26) & 0x1FF,
                     cost=(record >> 10) & 0xFFFF, engine=(record >> 8) & 3,
-                    rest=record & 0xFF)
+                    frame=record & 0xFF)
     return dict(type="unknown", raw=record)
 
 
@@ -317,12 +318,33 @@
     return (first + index) % FRAME_COLUMNS
 
 
-def stream_records(columns, settings, first_column=0):
+class FrameCounter:
+    """Frame number of the collector.
+
+    number is that of the last end record of column 0, None after a core
+    reset. Only records that leave count, so a frame restart or memory BIST
+    keeps the counter, and a core reset starts a new one.
+    """
+
+    def __init__(self, number=None):
+        self.number = number
+
+    def stamp(self, column):
+        if column == 0:
+            self.number = 0 if self.number is None else (self.number + 1) % FRAME_NUMBERS
+        return self.number or 0
+
+
+def stream_records(columns, settings, first_column=0, frames=None):
     """Records at stx_data for consecutive columns.
 
     columns is a list of 256 cells of 16 disparities each; settings gives the
-    settings in force at each column's row 0, one entry per column.
+    settings in force at each column's row 0, one entry per column. frames is
+    the frame counter in force, a new one (straight after a core reset) by
+    default.
     """
+    if frames is None:
+        frames = FrameCounter()
     records = []
     results = []
     for index, cells in enumerate(columns):
@@ -331,7 +353,7 @@
         prefix = prefix_column(score_column(cells, applied))
         result = segment_column(prefix, applied.penalty, applied.object_invalid_shift)
         results.append(result)
-        records.extend(column_records(result, column, column % ENGINES))
+        records.extend(column_records(result, column, column % ENGINES, frames.stamp(column)))
     return records, results
 
 
@@ -547,11 +569,16 @@
         cells = [ground_like if v % 2 == 0 else sky_like for v in range(ROWS)]
         for v in range(0, ROWS, 2):
             cells[v] = [ground_disparity(v, settings)] * 16
-        records, results = stream_records([cells] * 3, [settings] * 3, first_column=478)
+        records, results = stream_records([cells] * 3, [settings] * 3, first_column=478,
+                                          frames=FrameCounter(255))
         self.expect(len(records) == 3 * 257, "one-row column gives 256 segments")
         ends = [decode_record(r) for r in records if r >> 62 == 2]
         self.expect([e["column"] for e in ends] == [478, 479, 0], "column numbers wrap at 480")
         self.expect([e["engine"] for e in ends] == [2, 3, 0], "engine number c mod 4")
+        self.expect([e["frame"] for e in ends] == [255, 255, 0],
+                    "frame number 255 wraps to 0 at column 0")
+        self.expect(all(decode_record(r)["rest"] == 0 for r in records if r >> 62 == 1),
+                    "segment records carry no frame number")
         self.expect(all(e["free_space"] == 1 and e["object_height"] == 0 and e["cost"] == 0
                         and e["segments"] == 256 for e in ends), "one-row column summary")
         first = decode_record(records[0])
@@ -562,9 +589,43 @@
                     dict(type="segment", column=311, label=OBJECT, vb=3, vt=200, mean=77,
                          n=256, rest=0), "segment record fields")
         result = Column([segment] * 256, 65535, 256, 256)
-        self.expect(decode_record(end_record(479, result, 3)) ==
+        self.expect(decode_record(end_record(479, result, 3, 0xA5)) ==
                     dict(type="end", column=479, free_space=256, object_height=256,
-                         segments=256, cost=65535, engine=3, rest=0), "end record fields")
+                         segments=256, cost=65535, engine=3, frame=0xA5), "end record fields")
+
+    def frame_numbers(self):
+        def stamps(frames, columns):
+            return [frames.stamp(column) for column in columns]
+
+        frame = list(range(FRAME_COLUMNS))
+        frames = FrameCounter()
+        got = stamps(frames, frame * 2 + frame[:3])
+        self.expect(got == [0] * 480 + [1] * 480 + [2] * 3, "frame number after a core reset")
+        got = stamps(frames, frame * 253 + [0])
+        self.expect(got[-1] == 0 and got[-2] == 255, "frame number wraps after 255")
+
+        frames = FrameCounter()
+        got = stamps(frames, [0, 1, 2]) + stamps(frames, [0, 1])
+        self.expect(got == [0, 0, 0, 1, 1], "column 0 after a frame restart")
+        got = stamps(frames, range(6)) + stamps(frames, []) + stamps(frames, [0])
+        self.expect(got[-1] == 3, "two restarts with no column 0 between them add 1")
+        got = stamps(FrameCounter(), [0, 1, 2])
+        self.expect(got == [0, 0, 0], "core reset starts again at 0")
+
+        frames = FrameCounter()
+        got = stamps(frames, frame[:11]) + stamps(frames, frame[11:] + [0])
+        self.expect(got == [0] * 480 + [1], "memory BIST in mid-frame keeps the frame number")
+
+        cells = [[0] * PIXELS] * ROWS
+        release = stream_records([cells] * 6, [DEFAULT_SETTINGS] * 6)[0]
+        self.expect(all(r & 0xFF == 0 for r in release),
+                    "columns 0 to 5 after a core reset lie in frame 0")
+        frames = FrameCounter()
+        stream_records([cells] * 2, [DEFAULT_SETTINGS] * 2, frames=frames)
+        restarted = stream_records([cells] * 2, [DEFAULT_SETTINGS] * 2, frames=frames)[0]
+        ends = [decode_record(r) for r in restarted if r >> 62 == 2]
+        self.expect([(e["column"], e["frame"]) for e in ends] == [(0, 1), (1, 1)],
+                    "records of the frame after a restart")
 
     def summaries(self):
         def seg(label, vb, vt):
@@ -602,6 +663,7 @@
         self.saturation()
         self.invalid_shift()
         self.records()
+        self.frame_numbers()
         self.summaries()
         self.settings()
         return not self.failures
@@ -635,8 +697,16 @@
     return entries
 
 
+class FrameCounterFromOne(FrameCounter):
+    def stamp(self, column):
+        if column == 0:
+            self.number = ((self.number or 0) + 1) % FRAME_NUMBERS
+        return self.number or 0
+
+
 # known wrong variants for showing that the self-test catches them
 FAULTS = {
+    "frame-from-one": ("FrameCounter", FrameCounterFromOne),
     "ignored-shift": ("object_cost", reset_shift_cost),
     "rounded-variance": ("object_cost", rounded_variance_cost),
     "tie-larger-label": ("entry_costs", larger_label_entries),
