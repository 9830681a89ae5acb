--- a/rtl/reconstruction.sv
+++ b/rtl/reconstruction.sv
@@ -29,7 +29,8 @@
   output logic [CORES*32-1:0] state_data_base,
   output logic [CORES*32-1:0] state_timestamp,
   output logic [CORES*32-1:0] state_ownership,
-  output logic [CORES-1:0]    state_synchronized
+  output logic [CORES-1:0]    state_synchronized,
+  output logic [CORES-1:0]    state_error       // an Error of the core updates its state
 );
 
   // PER-CORE STATE
@@ -106,6 +107,7 @@
   end
 
   assign error_ahead1 = error0 & (lane0.src[1:0] == lane1.src[1:0]);
+  assign state_error = error_core0 | error_core1;
 
   // LANE 0
   logic [31:0] program_field0;
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -38,6 +38,7 @@
   input  logic [CORES*32-1:0] state_timestamp,
   input  logic [CORES*32-1:0] state_ownership,
   input  logic [CORES-1:0]    state_synchronized,
+  input  logic [CORES-1:0]    state_error,
 
   // CONTROL
   output logic [4:0]          filter,
@@ -197,6 +198,22 @@
     end
   end
 
+  // OVERRUN FLAGS
+  // An Error in the arm's own cycle keeps its flag, because all of it that the
+  // rings can store belongs to the new capture. An Error also outweighs a clear.
+  logic [CORES-1:0] overrun;
+  logic [CORES-1:0] overrun_clear;
+
+  assign overrun_clear = {CORES{status_write}} & command_data[24 +: CORES];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun <= '0;
+    end else begin
+      overrun <= state_error | (overrun & ~overrun_clear & {CORES{!arm}});
+    end
+  end
+
   // COLLISION CHECKS
   clear_wins_drop: assert property (@(posedge clk) disable iff (!rst_n) drop_clear |=> drop_count == '0);
   clear_wins_error: assert property (@(posedge clk) disable iff (!rst_n) error_clear |=> error_count == '0);
@@ -212,6 +229,16 @@
     overflow_holds: assert property (@(posedge clk) disable iff (!rst_n) overflow[core] && !arm && !overflow_clear[core] |=> overflow[core]);
   end
 
+  reset_clears_overrun: assert property (@(posedge clk) $rose(rst_n) |-> overrun == '0);
+
+  for (genvar core = 0; core < CORES; core++) begin : g_overrun_checks
+    error_wins_clear: assert property (@(posedge clk) disable iff (!rst_n) state_error[core] && overrun_clear[core] |=> overrun[core]);
+    error_wins_arm: assert property (@(posedge clk) disable iff (!rst_n) state_error[core] && arm |=> overrun[core]);
+    arm_clears_overrun: assert property (@(posedge clk) disable iff (!rst_n) arm && !state_error[core] |=> !overrun[core]);
+    clear_empties_overrun: assert property (@(posedge clk) disable iff (!rst_n) overrun_clear[core] && !state_error[core] |=> !overrun[core]);
+    overrun_holds: assert property (@(posedge clk) disable iff (!rst_n) overrun[core] && !arm && !overrun_clear[core] |=> overrun[core]);
+  end
+
   // READ-BACK
   logic [31:0] id_value;
   logic [31:0] status;
@@ -231,6 +258,7 @@
     status[3] = drained;
     status[8 +: CORES] = state_synchronized;
     status[16 +: CORES] = overflow;
+    status[24 +: CORES] = overrun;
   end
 
   always_comb begin
--- a/rtl/trace_decoder.sv
+++ b/rtl/trace_decoder.sv
@@ -301,6 +301,7 @@
   logic [CORES*32-1:0] state_timestamp;
   logic [CORES*32-1:0] state_ownership;
   logic [CORES-1:0]    state_synchronized;
+  logic [CORES-1:0]    state_error;
   logic [CORES-1:0]    program_clock_enable;
   logic [CORES-1:0]    program_clk;
   logic [CORES-1:0]    data_clock_enable;
@@ -383,7 +384,8 @@
     .state_data_base        (state_data_base),
     .state_timestamp        (state_timestamp),
     .state_ownership        (state_ownership),
-    .state_synchronized     (state_synchronized)
+    .state_synchronized     (state_synchronized),
+    .state_error            (state_error)
   );
 
   // S6 RECORD BUILDER
@@ -726,6 +728,7 @@
     .state_timestamp       (state_timestamp),
     .state_ownership       (state_ownership),
     .state_synchronized    (state_synchronized),
+    .state_error           (state_error),
     .filter                (filter),
     .trigger_mask          (trigger_mask),
     .trigger_armed         (trigger_armed),
--- a/rtl/trace_pkg.sv
+++ b/rtl/trace_pkg.sv
@@ -38,7 +38,7 @@
   localparam logic [7:0] REG_ERROR_COUNT = 8'h06;
   localparam logic [7:0] REG_CORE_BASE = 8'h10;   // 4 words per core
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4402;
 
   // DECODE PATH TYPES
   localparam int PAYLOAD_BITS = 51;           // record bits [63:13]
--- a/model/eco_cases.py
+++ b/model/eco_cases.py
@@ -3,7 +3,8 @@
 from trace_model import (CORES, RING_DEPTH, TC_OWNERSHIP, TC_DIRECT, TC_INDIRECT, TC_DATA_WRITE,
                          TC_ERROR, TC_DIRECT_SYNC, TC_INDIRECT_SYNC, TC_DATA_WRITE_SYNC,
                          TC_WATCHPOINT, TC_INDIRECT_HIST, TC_INDIRECT_HIST_SYNC, REG_STATUS,
-                         REG_FILTER, REG_TRIGGER, REG_TRIG_MASK, REG_CORE_BASE)
+                         REG_FILTER, REG_TRIGGER, REG_TRIG_MASK, REG_CORE_BASE, REG_ID,
+                         REG_ERROR_COUNT, MARK_NORMAL)
 from stimulus import OP_END, EXACT, SKIPPABLE, message, raw_message, idle
 
 OVERFLOW_BITS = ((1 << CORES) - 1) << 16
@@ -353,11 +354,161 @@
     settle(case)
 
 
+# OVERRUN FLAGS
+
+def errors(case, rng, cores):
+    """Errors of the cores in order, two to a cycle."""
+    case.stream([error(core, [rng.getrandbits(16)]) for core in cores] + [idle(4)])
+
+
+def status_after(case):
+    case.idle_cycles(12)
+    case.read(REG_STATUS)
+
+
+def drain_capture(case, rng, core):
+    """A record of the core after the arm, then a forced trigger that drains the capture."""
+    case.stream([store(rng, core), idle(4)])
+    case.write(REG_TRIGGER, 2)
+    case.wait_drain()
+    case.read(REG_STATUS)
+
+
+def overrun_cases(case):
+    rng = random.Random(16)
+    case.write(REG_FILTER, 0x1F)
+    case.read(REG_ID)
+    quiet_arm(case)
+    case.read(REG_STATUS)
+
+    # an Error sets its core's flag whatever FILTER holds
+    errors(case, rng, [2])
+    status_after(case)
+    for value in (0x0F, 0x00):
+        case.write(REG_FILTER, value)
+        errors(case, rng, [value & 3])
+        case.write(REG_FILTER, 0x1F)
+        case.read(REG_STATUS)
+
+    # untracked sources, cut Errors and discards set none
+    quiet_arm(case)
+    case.write(REG_ERROR_COUNT, 0)
+    case.stream([error(source) for source in (4, 5, 6, 7, 9, 15)] + [idle(4)])
+    case.stream([error(1, [0x1, 0x2])[:2] + idle(1), message(TC_ERROR, 1),
+                 error(1, range(1, 14)), idle(4)])
+    status_after(case)
+    case.read(REG_ERROR_COUNT)
+
+    # both lanes of one core give one flag, two cores in one cycle give two
+    errors(case, rng, [1, 1])
+    status_after(case)
+    case.write(REG_STATUS, 0x0200_0000)
+    case.read(REG_STATUS)
+    errors(case, rng, [3, 0])
+    status_after(case)
+
+    # one-bit clears, and writes of other bits beside a ring-overflow flag
+    errors(case, rng, [1, 2])
+    stores(case, rng, 2, RING_DEPTH + 1)
+    status_after(case)
+    for value in (0x0000_0000, 0x0100_0000, 0xF0FF_FFFF, 0x0C00_0000, 0x0200_0000):
+        case.write(REG_STATUS, value)
+        case.read(REG_STATUS)
+
+    # The placement of an access against a state update is checked first on
+    # the synchronized flag, which an Error clears. A read in the sync
+    # message's state update cycle still shows it clear, one a cycle later set.
+    for before in (0, 1):
+        errors(case, rng, [1])
+        case.meet(REG_STATUS, before, [message(TC_DIRECT_SYNC, 1, 0, [0x1, 0x1000])], write=0)
+        case.join()
+
+    # a read in the Error's state update cycle does not show its flag yet
+    for before, cores in ((0, [3]), (1, [3]), (0, [0, 2]), (1, [0, 2])):
+        case.write(REG_STATUS, 0x0F00_0000)
+        case.meet(REG_STATUS, before, [error(core, [rng.getrandbits(16)]) for core in cores],
+                  write=0)
+        case.join()
+        case.read(REG_STATUS)
+
+    # a clear that meets an Error in its execute cycle leaves the flag set
+    errors(case, rng, [0, 3])
+    status_after(case)
+    for data, cores in ((0x0200_0000, [1]), (0x0300_0000, [1]), (0x0500_0000, [0, 2])):
+        case.meet(REG_STATUS, 0, [error(core, [rng.getrandbits(16)]) for core in cores], data=data)
+        case.join()
+        case.read(REG_STATUS)
+
+    # a clear one to three cycles after the Error takes the flag
+    for before in (1, 2, 3):
+        errors(case, rng, [0, 2])
+        status_after(case)
+        case.meet(REG_STATUS, before, [error(1, [rng.getrandbits(16)])], data=0x0200_0000)
+        case.join()
+        case.read(REG_STATUS)
+
+    # An arm that takes effect clears every flag but those of Errors in its
+    # execute cycle. Records of Errors up to two cycles ahead of it land in
+    # the new capture, in front of a later record of the same core. The arm
+    # comes while the rings record and while they are frozen after a drain.
+    for recording in (True, False):
+        for before, cores in ((0, [2]), (0, [3, 3]), (0, [0, 2]), (1, [1]), (2, [1]), (3, [1]),
+                              (4, [1])):
+            if recording:
+                quiet_arm(case)
+            errors(case, rng, [0, 1, 2, 3])
+            status_after(case)
+            case.meet(REG_TRIGGER, before, [error(core, [rng.getrandbits(16)]) for core in cores],
+                      data=1)
+            case.join()
+            case.read(REG_STATUS)
+            drain_capture(case, rng, cores[-1])
+
+    # An arm while frozen and draining is ignored, so every flag stays, and
+    # the Error in its cycle sets its own. Its live record is dropped.
+    quiet_arm(case)
+    errors(case, rng, [0, 2])
+    stores(case, rng, 1, 9)
+    case.idle_cycles(12)
+    case.fill(1, 0)
+    case.write(REG_TRIGGER, 2)
+    case.read(REG_STATUS)
+    case.mode = SKIPPABLE
+    case.meet(REG_TRIGGER, 0, [error(3, [rng.getrandbits(16)])], data=1, ready=0)
+    case.join()
+    case.mode = EXACT
+    case.read(REG_STATUS)
+    case.fill(1, 1)
+    case.wait_drain()
+    case.read(REG_STATUS)
+    case.check_drops()
+    errors(case, rng, [1])
+    status_after(case)
+
+    # a ring reset leaves the flags, a core reset clears them
+    case.ring_reset(4, 1)
+    case.read(REG_STATUS)
+    case.core_reset(4)
+    case.idle_cycles(4)
+    case.read(REG_STATUS)
+
+    # An Error whose header is sampled at the release edge is decoded after
+    # an idle beat and hunted after a beat inside a message.
+    case.core_reset(4)
+    case.stream([idle(4), error(2, [0x2222]), error(1, [0x1111]), idle(4)])
+    status_after(case)
+    case.core_reset(4)
+    case.stream([[(0x4444, MARK_NORMAL)] * 4, error(0, [0x0000]), error(3, [0x3333]), idle(4)])
+    status_after(case)
+    case.read(REG_ERROR_COUNT)
+
+
 # RUNS
 
 EXTENSIONS = {
     "registers": overflow_cases,
     "discard": validity_cases,
+    "trigger": overrun_cases,
 }
 
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,7 +8,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from trace_model import (CORES, FIELDS, MARK_NORMAL, MARK_FIELD_END, MARK_MSG_END,
-                         ID_VALUE, TC_OWNERSHIP, TC_DIRECT,
+                         TC_OWNERSHIP, TC_DIRECT,
                          TC_INDIRECT, TC_DATA_WRITE, TC_DIRECT_SYNC, TC_INDIRECT_SYNC,
                          TC_DATA_WRITE_SYNC, TC_WATCHPOINT, TC_INDIRECT_HIST,
                          TC_INDIRECT_HIST_SYNC, REG_ID, REG_STATUS, REG_FILTER,
@@ -716,7 +716,7 @@
         case.write(REG_TRIG_MASK, 0xA5A5_0F0F)
     for phase in range(0, 86, 7):
         case.reset_at(1, phase * RING_NS + 23, RING_NS)
-        case.access(REG_ID, expect=ID_VALUE, allowed=DONE | REFUSED | NONE)
+        case.access(REG_ID, expect=case.model.read(REG_ID), allowed=DONE | REFUSED | NONE)
         case.read(REG_ID)
 
     # core reset at each phase of a write and of a read
@@ -775,7 +775,7 @@
         case.access(REG_TRIG_MASK, allowed=DONE | REFUSED, background=1, shadow=1)
         case.idle_cycles(rng.randrange(5, 300))
         case.join()
-        case.access(REG_ID, expect=ID_VALUE, allowed=DONE | REFUSED, background=1)
+        case.access(REG_ID, expect=case.model.read(REG_ID), allowed=DONE | REFUSED, background=1)
         if index % 3 == 0:
             case.idle_cycles(rng.randrange(0, 400))
             case.core_reset(rng.choice([1, 1, 2]))
@@ -958,7 +958,7 @@
                     expect=0x0BAD_0000 | gap)
         case.model.write(REG_TRIG_MASK, 0x7000_0000 | gap)
         case.read(REG_TRIG_MASK)
-    case.access(REG_ID, expect=ID_VALUE, overlap=3, alternative=0x0BAD_0BAD)
+    case.access(REG_ID, expect=case.model.read(REG_ID), overlap=3, alternative=0x0BAD_0BAD)
     case.read(REG_TRIG_MASK)
     case.write(REG_TRIG_MASK, 0)
     case.read(REG_STATUS)
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -16,6 +16,7 @@
 OP_COUNTER = 0x16
 OP_TEST_MODE = 0x17
 OP_OVERFLOW = 0x18
+OP_MEET = 0x19
 OP_SETTLE = 0x1A
 OP_RACE = 0x1B
 OP_END = 0x20
@@ -32,9 +33,11 @@
 
 IDLE_MARKS = 0xAA
 GAP = "gap"
+LATE_STORES = 2             # records of state updates this many cycles ahead of a write land after it
+LATE_STORES_FROZEN = 1      # the same, while the rings are frozen after a drain
 
 # changes on top of revision A that the cases follow
-ECOS = ("B", "A")
+ECOS = ("B", "A", "C")
 
 
 def beats_of(value, count):
@@ -294,6 +297,29 @@
         self.commands.append(OP_OVERFLOW << 128 | last_store << 34 | core << 32 | expect)
         self._fill_effect()
 
+    def meet(self, address, before, items, write=1, data=0, ready=None):
+        """A background access that the bench places so that it executes in the state update
+        cycle of the items' first cycle, or before cycles after it."""
+        position = len(self.commands)
+        self.commands.append(None)
+        beats = [beat for item in items for beat in item]
+        beats += idle((-len(beats)) % 4)
+        beats += idle(4 * max(0, before + 1 - len(beats) // 4))
+        expect = 0
+        late = LATE_STORES_FROZEN if self.model.frozen else LATE_STORES
+        for index in range(len(beats) // 4):
+            if write and 0 < before - index <= late:
+                self.model.hold_stores()
+            if index == before and write:
+                self.model.write(address, data)
+                self.model.land_stores()
+            elif index == before:
+                expect = self.model.read(address)
+            self._emit(beats[4 * index:4 * index + 4], ready)
+        self.commands[position] = (OP_MEET << 128 | before << 111 | 1 << 108 | DONE << 105
+                                   | write << 104 | MASK32 << 72 | expect << 40
+                                   | (data & MASK32) << 8 | address)
+
     def read(self, address, expect=None, mask=MASK32):
         if expect is None:
             expect = self.model.read(address)
--- a/model/test_eco_model.py
+++ b/model/test_eco_model.py
@@ -7,8 +7,9 @@
 
 from trace_model import (TraceModel, TC_DIRECT, TC_INDIRECT, TC_DATA_WRITE, TC_ERROR,
                          TC_DIRECT_SYNC, TC_INDIRECT_SYNC, TC_WATCHPOINT, REG_CORE_BASE,
-                         REG_STATUS, REG_TRIGGER, REG_TRIG_MASK, bits)
-from stimulus import message, raw_message, idle
+                         REG_ID, REG_STATUS, REG_FILTER, REG_TRIGGER, REG_TRIG_MASK,
+                         REG_ERROR_COUNT, bits)
+from stimulus import Case, message, raw_message, idle
 
 
 def run(model, beats):
@@ -31,6 +32,17 @@
     return bits(model.read(REG_STATUS), 16, 8)
 
 
+def overrun(model):
+    return bits(model.read(REG_STATUS), 24, 4)
+
+
+def error(core):
+    return raw_message(TC_ERROR, core, [0x1])
+
+
+ECO_C = ("B", "A", "C")
+
+
 class OverflowFlags(unittest.TestCase):
 
     def test_fill_without_overwrite(self):
@@ -159,5 +171,98 @@
         self.assertEqual(bits(model.read(REG_STATUS), 9, 1), 0)
 
 
+class OverrunFlags(unittest.TestCase):
+
+    def test_error_sets_its_flag_whatever_the_filter(self):
+        for value in (0x1F, 0x0F, 0x00):
+            model = TraceModel(ECO_C)
+            model.write(REG_FILTER, value)
+            records = run(model, error(2))
+            self.assertEqual(overrun(model), 0b0100)
+            self.assertEqual(len(records), 1 if value & 0x10 else 0)
+
+    def test_untracked_cut_and_discarded_errors_set_none(self):
+        model = TraceModel(ECO_C)
+        run(model, raw_message(TC_ERROR, 4, [1]) + raw_message(TC_ERROR, 15, [1])
+            + raw_message(TC_ERROR, 1, [1, 2])[:2] + idle(1) + message(TC_ERROR, 1)
+            + raw_message(TC_ERROR, 1, list(range(1, 14))))
+        self.assertEqual(overrun(model), 0)
+        self.assertEqual(model.read(REG_ERROR_COUNT), 3)
+
+    def test_both_lanes_and_two_cores(self):
+        model = TraceModel(ECO_C)
+        run(model, error(1) + error(1))
+        self.assertEqual(overrun(model), 0b0010)
+        model.write(REG_STATUS, 0x0200_0000)
+        self.assertEqual(overrun(model), 0)
+        run(model, error(0) + error(3))
+        self.assertEqual(overrun(model), 0b1001)
+
+    def test_write_one_clears_one_flag(self):
+        model = TraceModel(ECO_C)
+        run(model, error(0) + error(1) + error(2) + error(3))
+        stores(model, 0, 512)
+        model.write(REG_STATUS, 0xF0FF_FFFF)
+        self.assertEqual(bits(model.read(REG_STATUS), 16, 12), 0xF00)
+        model.write(REG_STATUS, 0x0500_0000)
+        self.assertEqual(overrun(model), 0b1010)
+
+    def test_arm_clears_and_an_ignored_arm_keeps(self):
+        model = TraceModel(ECO_C)
+        model.write(REG_TRIGGER, 1)
+        stores(model, 1, 4)
+        run(model, error(0))
+        model.write(REG_TRIGGER, 2)
+        run(model, error(3))
+        model.write(REG_TRIGGER, 1)
+        self.assertEqual(overrun(model), 0b1001)
+        model.take_drain()
+        model.drain_complete()
+        model.write(REG_TRIGGER, 1)
+        self.assertEqual(overrun(model), 0)
+
+    def test_core_reset_clears_them(self):
+        model = TraceModel(ECO_C)
+        run(model, error(1))
+        model.cycle(1, 0xAA, 0, rst_n=0)
+        model.cycle(1, 0xAA, 0)
+        self.assertEqual(overrun(model), 0)
+
+    def test_id(self):
+        self.assertEqual(TraceModel(ECO_C).read(REG_ID), 0x5452_4402)
+        self.assertEqual(TraceModel(("B", "A")).read(REG_ID), 0x5452_4401)
+
+    def test_stepping_has_no_flags(self):
+        model = TraceModel(("B", "A"))
+        run(model, error(1))
+        self.assertEqual(overrun(model), 0)
+
+    def test_held_records_land_after_an_arm(self):
+        model = TraceModel(ECO_C)
+        model.write(REG_TRIGGER, 1)
+        stores(model, 1, 3)
+        model.hold_stores()
+        records = run(model, error(1))
+        model.write(REG_TRIGGER, 1)
+        model.land_stores()
+        self.assertEqual(overrun(model), 0)
+        self.assertEqual(model.rings[1], records)
+
+    def test_meet_places_the_write_in_the_state_update(self):
+        for address, data in ((REG_TRIGGER, 1), (REG_STATUS, 0x0400_0000)):
+            for before, flag, kept in ((0, 1, 1), (1, 0, 1), (2, 0, 1), (3, 0, 0)):
+                case = Case("meet")
+                case.meet(address, before, [error(2)], data=data)
+                self.assertEqual(bits(case.model.read(REG_STATUS), 26, 1), flag)
+                if address == REG_TRIGGER:
+                    self.assertEqual(len(case.model.rings[2]), kept)
+
+    def test_meet_reads_before_the_state_update(self):
+        for before, flag in ((0, 0), (1, 1)):
+            case = Case("meet")
+            case.meet(REG_STATUS, before, [error(2)], write=0)
+            self.assertEqual(bits(case.commands[0], 40 + 26, 1), flag)
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/model/trace_model.py
+++ b/model/trace_model.py
@@ -9,6 +9,7 @@
 MARK_MSG_END = 3
 
 ID_VALUE = 0x54524401
+ID_ECO_C = 0x54524402
 FILTER_RESET = 0x1F
 COUNTER_MAX = 0xFFFF
 MASK32 = 0xFFFFFFFF
@@ -124,6 +125,7 @@
     def __init__(self, ecos=()):
         self.overflow_flags = "B" in ecos
         self.validity = "A" in ecos
+        self.overrun_flags = "C" in ecos
         self.last_boundary = True
         self.error_events = 0
         self.in_reset = False
@@ -137,6 +139,8 @@
         self.cores = [CoreState() for _ in range(CORES)]
         self.rings = [[] for _ in range(CORES)]
         self.overflow = [0] * CORES
+        self.overrun = [0] * CORES
+        self.held = None
         self.frozen = False
         self.armed = False
         self.triggered = False
@@ -271,13 +275,11 @@
             if (self.armed and klass == CLASS_WATCHPOINT
                     and bits(record, 13, 32) & self.trig_mask):
                 fire = True
-        if not self.frozen:
+        if self.held is not None:
+            self.held.extend(stored)
+        elif not self.frozen:
             for src, record in stored:
-                self.rings[src].append(record)
-                if len(self.rings[src]) > RING_DEPTH:
-                    self.rings[src].pop(0)
-                    if self.overflow_flags:
-                        self.overflow[src] = 1
+                self._store(src, record)
         if fire:
             self._fire()
         if word and self.draining:
@@ -285,6 +287,26 @@
             self.drop_count = None
         return word
 
+    def _store(self, src, record):
+        self.rings[src].append(record)
+        if len(self.rings[src]) > RING_DEPTH:
+            self.rings[src].pop(0)
+            if self.overflow_flags:
+                self.overflow[src] = 1
+
+    # A register write can execute while records of the last few state
+    # updates are still on their way to the rings. Their stores are held
+    # and land after the write.
+    def hold_stores(self):
+        if self.held is None:
+            self.held = []
+
+    def land_stores(self):
+        held, self.held = self.held or [], None
+        if not self.frozen:
+            for src, record in held:
+                self._store(src, record)
+
     def decode(self, beats):
         header = beats[0][0]
         tcode = header & 0x3F
@@ -293,6 +315,8 @@
         if not is_tracked_decoded(tcode, src):
             if self.validity and tcode == TC_ERROR and src < CORES:
                 self._invalidate(self.cores[src])
+            if self.overrun_flags and tcode == TC_ERROR and src < CORES:
+                self.overrun[src] = 1
             beat1 = beats[1][0] if length > 1 else 0
             beat2 = beats[2][0] if length > 2 else 0
             beat3 = beats[3][0] if length > 3 else 0
@@ -414,12 +438,13 @@
         value = int(self.armed) | int(self.triggered) << 1 | int(self.draining) << 2 \
             | int(self.drained) << 3
         for index, core in enumerate(self.cores):
-            value |= core.synchronized << (8 + index) | self.overflow[index] << (16 + index)
+            value |= core.synchronized << (8 + index) | self.overflow[index] << (16 + index) \
+                | self.overrun[index] << (24 + index)
         return value
 
     def read(self, address):
         if address == REG_ID:
-            return ID_VALUE
+            return ID_ECO_C if self.overrun_flags else ID_VALUE
         if address == REG_STATUS:
             return self.status()
         if address == REG_FILTER:
@@ -452,10 +477,13 @@
         elif address == REG_STATUS:
             self.overflow = [flag & ~(data >> (16 + index)) & 1
                              for index, flag in enumerate(self.overflow)]
+            self.overrun = [flag & ~(data >> (24 + index)) & 1
+                            for index, flag in enumerate(self.overrun)]
         elif address == REG_TRIGGER:
             if data & 1 and not self.draining:
                 self.rings = [[] for _ in range(CORES)]
                 self.overflow = [0] * CORES
+                self.overrun = [0] * CORES
                 self.armed = True
                 self.triggered = False
                 self.drained = False
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,7 +40,7 @@
    * - ``trigger``
      - arm, force, watchpoint triggers, drains with wrap and backpressure,
        arm during a drain, a watchpoint trigger that meets a force, and
-       watchpoint pairs that meet an arm
+       watchpoint pairs that meet an arm; on ECO C then the overrun flags
    * - ``core_reset``
      - release at every beat offset, hunts, resets without valid beats,
        resets under traffic and frames, and a refused access in test mode
@@ -534,6 +534,78 @@
      - the reconstruction's assertion, and in ``discard`` the branch after
        the Error gives 0x8020_3040, 0x0000_0040 expected
 
+ECO C
+-----
+
+ECO C's cases continue ``trigger`` with the overrun flags. The model
+follows ``C`` in ``ECOS``, so every ``ID`` read of the copy expects
+0x5452_4402 and every ``STATUS`` read includes bits [27:24].
+
+Placing an access against a state update
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Where an Error meets a clear or an arm, the access must execute in an
+exact cycle against the Error's state update. A lead written by the
+generator cannot give that, because the phase of ``ring_clk`` moves the
+execute by a cycle. The bench places the beats itself (``Case.meet``). It
+issues the access in the background, takes the time *F* of the frame's
+first falling edge and counts the execute cycle from it:
+
+* the ring raises the request at *F* + 43.5 ring periods (1,740 ns)
+* the synchronizer takes it on the next two ``clk`` edges
+* the core executes in the cycle after the second
+
+Idle beats then fill the pins until the meet's beats can go out
+``UPDATE_DEPTH`` + *k* cycles before the execute cycle, where *k* is the
+number of cycles by which their state update comes ahead of it.
+
+``UPDATE_DEPTH`` is 5. The state update cycle is the one at whose end
+the Error clears its core's validity flags, and the reconstruction does
+that work in the fifth cycle after the pins. Counting stages back from
+the trigger, which fires seven cycles after the pins, would give six,
+but the trigger acts in the register file a cycle after the record
+builder has found the hit. The placement is checked before the meets on
+a flag that the stepping already has: a ``STATUS`` read placed in a sync
+message's state update cycle shows the core's synchronized flag clear,
+and one placed a cycle later shows it set.
+
+The model holds the ring stores of state updates one or two cycles ahead
+of a write (``LATE_STORES``), or one cycle while the rings are frozen
+after a drain (``LATE_STORES_FROZEN``), and lets them land after it, as
+the interface gives for a record that meets an arm.
+
+Overrun flags
+~~~~~~~~~~~~~
+
+The cases are:
+
+* Errors with ``FILTER`` at 0x1F, 0x0F and 0x00
+* Errors of SRC 4 to 7, 9 and 15, an Error cut by an idle beat, a
+  one-beat Error and one of 14 beats, which set no flag and count three
+  errors
+* Errors of one core in both lanes, whose flag one clear takes, and of
+  two cores in one cycle
+* one-bit clears, and writes of 0 and of every bit outside [27:24] while
+  a ring-overflow flag is set
+* ``STATUS`` reads placed in the Error's state update cycle, which must
+  not show the flag yet, and a cycle later, which must
+* ``STATUS`` clears placed in the state update cycle, which leave the
+  flag set, and one to three cycles after it, which take it
+* arms placed in the state update cycle, with one Error, two of one core
+  and two of two cores, and one to four cycles after it, each while the
+  rings record and again while they are frozen after a drain, with every
+  flag set before. A record of the same core follows each arm, and a
+  forced trigger drains the capture, which must hold the Error's record
+  in front of it when *k* is 0 to 2 (0 to 1 after a drain)
+* an arm placed in the state update cycle while the drain stalls, which
+  is ignored, so every flag stays and the Error sets its own
+* Errors while the rings are frozen and drained
+* a ring reset, which leaves the flags, and a core reset, which clears
+  them
+* Errors whose header is sampled at the release edge after a core
+  reset, decoded after an idle beat and hunted after a beat inside a
+  message
+
 Weaknesses
 ----------
 
@@ -571,3 +643,7 @@
   are zero then, and a field XORed or added into zero gives the same
   value as one that replaces it. Flags that left reset clear would not
   show at the pins.
+* A change in the crossing latency moves every placed access of ECO C by
+  the same cycles. The synchronized-flag check then fails first.
+* Two Errors of one core in one cycle are seen to set one flag only
+  through the clear that takes it.
--- a/tb/trace_decoder_tb.sv
+++ b/tb/trace_decoder_tb.sv
@@ -14,9 +14,11 @@
   localparam int DROP_LEAD = LATENCY - 3;     // clk cycles from the pins to a drop, at least
   localparam int STORE_EARLY = LATENCY - 2;   // clk cycles from the pins to a ring store, at least
   localparam int STORE_LATE = LATENCY + 3;    // and at most
+  localparam int UPDATE_DEPTH = 5;            // clk cycles from the pins to the state update cycle
   localparam int READY_EDGES = 4;             // ring_clk edges after the core leaves reset before a frame
   localparam int SETTLE_LIMIT = 4000;         // clk cycles a settle may wait for the core
   localparam realtime RING_PERIOD = 40.0;
+  localparam realtime REQUEST_DELAY = 43.5 * RING_PERIOD;   // frame start to the request's rise
   localparam realtime DRIVE_DELAY = 1.0;
 
   localparam logic [7:0] OP_BEATS = 8'h01;
@@ -33,6 +35,7 @@
   localparam logic [7:0] OP_COUNTER = 8'h16;
   localparam logic [7:0] OP_TEST_MODE = 8'h17;
   localparam logic [7:0] OP_OVERFLOW = 8'h18;
+  localparam logic [7:0] OP_MEET = 8'h19;
   localparam logic [7:0] OP_SETTLE = 8'h1A;
   localparam logic [7:0] OP_RACE = 8'h1B;
   localparam logic [7:0] OP_END = 8'h20;
@@ -195,6 +198,12 @@
   int           clk_since_rise = 0;
   int           ready_edges = 0;
 
+  // accesses placed against a state update
+  realtime      frame_began = 0;
+  realtime      edge_time = 0;
+  realtime      edge_before = 0;
+  int           meets = 0;
+
   // CLOCKS
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.14;
@@ -205,6 +214,13 @@
 
   always @(posedge clk) cycle <= cycle + 1;
 
+  always @(posedge clk) begin
+    edge_before = edge_time;
+    edge_time = $realtime;
+  end
+
+  always @(posedge ring_frame) frame_began = $realtime;
+
   // ERRORS
   task automatic fail(input string message);
     errors++;
@@ -220,6 +236,7 @@
     if (flags_kept + flags_cleared + flags_raced > 0)
       $display("overflow clears: %0d kept, %0d cleared, %0d raced (%0d of them kept)",
                flags_kept, flags_cleared, flags_raced, flags_raced_kept);
+    if (meets > 0) $display("meets: %0d accesses placed against a state update", meets);
     if (race_outcomes[0] + race_outcomes[1] + race_outcomes[2] + race_outcomes[3] > 0)
       $display("watchpoint pairs: %0d fired on the first, %0d on the second, %0d kept the second, %0d kept none",
                race_outcomes[FIRST_FIRED], race_outcomes[SECOND_FIRED], race_outcomes[SECOND_KEPT],
@@ -639,6 +656,34 @@
     end
   endtask
 
+  // An access placed against the state update of the next beats. The ring
+  // raises the request 43.5 ring periods after the frame's first falling
+  // edge, the synchronizer takes it on the next two clk edges and the core
+  // executes in the cycle after the second. Idle beats fill the pins until
+  // the next beats' state update comes the given number of cycles ahead.
+  task automatic place_meet(int ahead);
+    realtime request;
+    realtime period;
+    realtime next_edge;
+    longint  execute;
+    longint  pins;
+    while (!ring_frame) drive_fill();
+    request = frame_began + REQUEST_DELAY;
+    period = edge_time - edge_before;
+    execute = cycle + 1;
+    for (next_edge = edge_time; next_edge < request; next_edge += period) execute++;
+    pins = execute - UPDATE_DEPTH - ahead;
+    if (verbose)
+      $display("meet: frame at %0t, request at %0t, execute in cycle %0d, beats in cycle %0d",
+               frame_began, request, execute, pins);
+    if (cycle + 1 > pins) begin
+      fail($sformatf("meet: beats due in cycle %0d, already in cycle %0d", pins, cycle));
+      return;
+    end
+    while (cycle + 1 < pins) drive_fill();
+    meets++;
+  endtask
+
   // outcome and data checks of one access
   task automatic judge_access(logic [135:0] command);
     logic [7:0]  address;
@@ -899,6 +944,15 @@
           blocking_access(REG_STATUS, 1'b0, 32'h0);
           judge_overflow(command);
         end
+        OP_MEET: begin
+          background_command = command;
+          background_pending = 1;
+          fork
+            ring_access(command[7:0], command[104], command[39:8], 41);
+          join_none
+          #0;
+          place_meet(int'(command[114:111]));
+        end
         OP_SETTLE: begin
           count = 0;
           while (ready_edges < READY_EDGES && count < SETTLE_LIMIT) begin
