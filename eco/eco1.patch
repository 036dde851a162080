diff --git a/model/gen_top_cases.py b/model/gen_top_cases.py
index 1f02939..59756f7 100644
--- a/model/gen_top_cases.py
+++ b/model/gen_top_cases.py
@@ -65,6 +65,7 @@ TX_COUNT = 0x08
 DROP_COUNT = 0x09
 ABANDON_COUNT = 0x0A
 FRAME_COUNT = 0x0B
+FILTER = 0x0C
 ID_VALUE = 0x464D4301
 
 # STATUS bits
@@ -168,8 +169,8 @@ class Case:
     def reset_block(self, epoch):
         self.epoch = epoch
         self.enable = False
-        self.staged = {"start": 0, "blocks": 32, "step": 16}
-        self.committed = {"start": 0, "blocks": 32, "step": 16, "tag": 0}
+        self.staged = {"start": 0, "blocks": 32, "step": 16, "keep_all": False}
+        self.committed = {"start": 0, "blocks": 32, "step": 16, "tag": 0, "keep_all": False}
         self.tag = 0
         self.timeout = 16
         self.status = 0
@@ -241,13 +242,16 @@ class Case:
             self.staged["blocks"] = value & 0x3F
         elif address == LMS_STEP:
             self.staged["step"] = value & 0xFF
+        elif address == FILTER:
+            self.staged["keep_all"] = bool(value & 1)
         elif address == SETTINGS_TAG:
             self.tag = value & 0xFF
             blocks = self.staged["blocks"]
             if blocks == 0 or blocks > model.MAX_BLOCKS:
                 blocks = model.MAX_BLOCKS
             self.committed = {"start": self.staged["start"], "blocks": blocks,
-                              "step": self.staged["step"], "tag": self.tag}
+                              "step": self.staged["step"], "tag": self.tag,
+                              "keep_all": self.staged["keep_all"]}
         elif address == DESKEW_TIMEOUT:
             self.timeout = value & 0xFF
         elif address == STATUS:
@@ -262,6 +266,7 @@ class Case:
             GATE_START: self.staged["start"],
             GATE_BLOCKS: self.staged["blocks"],
             LMS_STEP: self.staged["step"],
+            FILTER: int(self.staged["keep_all"]),
             SETTINGS_TAG: self.tag,
             DESKEW_TIMEOUT: self.timeout,
             STATUS: self.status,
@@ -472,7 +477,7 @@ class Case:
         settings = transmit.settings
         length = settings["blocks"] * model.BLOCK_SAMPLES
         for group in range(model.GROUPS):
-            kept = bin(model.keep_mask(transmit.tx, group)).count("1")
+            kept = bin(model.keep_mask(transmit.tx, group, settings["keep_all"])).count("1")
             if kept == 0 or all(groups[group] for groups in group_empty):
                 transmit.busy_until[group] = cycle
                 continue
@@ -485,9 +490,9 @@ class Case:
         settings = transmit.settings
         count = 0
         for group in range(model.GROUPS):
-            record = model.Record(transmit.tx, transmit.sequence, settings["tag"],
-                                  model.keep_mask(transmit.tx, group), settings["start"],
-                                  settings["blocks"], settings["step"])
+            keep = model.keep_mask(transmit.tx, group, settings["keep_all"])
+            record = model.Record(transmit.tx, transmit.sequence, settings["tag"], keep,
+                                  settings["start"], settings["blocks"], settings["step"])
             group_transmit = model.Transmit(record, [f.words[group] for f in transmit.firings],
                                             group_outcomes(outcomes, group), transmit.programmed)
             for frame in model.transmit_frames(group_transmit):
@@ -1178,12 +1183,12 @@ def run_registers():
     case = Case("registers", seed=1010)
     case.text("reset values")
     for address in (ID, CONTROL, GATE_START, GATE_BLOCKS, LMS_STEP, SETTINGS_TAG, DESKEW_TIMEOUT,
-                    STATUS, TX_COUNT, DROP_COUNT, ABANDON_COUNT):
+                    STATUS, TX_COUNT, DROP_COUNT, ABANDON_COUNT, FILTER):
         case.read(address)
     case.frame_count()
 
     case.text("unused addresses")
-    for address in range(0x0C, 0x100):
+    for address in range(0x0D, 0x100):
         case.write(address, 0xFFFFFFFF)
         case.read(address, expect=0, mask=0xFFFFFFFF)
 
@@ -1196,9 +1201,9 @@ def run_registers():
 
     case.text("read and write")
     for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000000):
-        for address in (CONTROL, GATE_START, GATE_BLOCKS, LMS_STEP, SETTINGS_TAG, DESKEW_TIMEOUT):
+        for address in (CONTROL, GATE_START, GATE_BLOCKS, LMS_STEP, FILTER, SETTINGS_TAG, DESKEW_TIMEOUT):
             case.write(address, pattern)
-        for address in (CONTROL, GATE_START, GATE_BLOCKS, LMS_STEP, SETTINGS_TAG, DESKEW_TIMEOUT):
+        for address in (CONTROL, GATE_START, GATE_BLOCKS, LMS_STEP, FILTER, SETTINGS_TAG, DESKEW_TIMEOUT):
             case.read(address)
     case.overlap(LMS_STEP, 0x21, 0x42)
     case.read(LMS_STEP)
diff --git a/rtl/fmc_regfile.sv b/rtl/fmc_regfile.sv
index 1f97062..2525a78 100644
--- a/rtl/fmc_regfile.sv
+++ b/rtl/fmc_regfile.sv
@@ -21,6 +21,7 @@ module fmc_regfile (
   output logic [5:0]  gate_blocks,
   output logic [7:0]  step,
   output logic [7:0]  tag,
+  output logic        keep_all,
   output logic [7:0]  deskew_timeout
 );
 
@@ -38,6 +39,7 @@ module fmc_regfile (
   localparam logic [7:0] ADDR_DROP_COUNT = 8'h09;
   localparam logic [7:0] ADDR_ABANDON_COUNT = 8'h0A;
   localparam logic [7:0] ADDR_FRAME_COUNT = 8'h0B;
+  localparam logic [7:0] ADDR_FILTER = 8'h0C;
 
   logic        request;
   logic        write;
@@ -50,6 +52,7 @@ module fmc_regfile (
   logic [11:0] staged_start;
   logic [5:0]  staged_blocks;
   logic [7:0]  staged_step;
+  logic        staged_keep_all;
   logic [11:0] status;
 
   logic [31:0] tx_count;
@@ -104,10 +107,12 @@ module fmc_regfile (
       staged_start <= 12'd0;
       staged_blocks <= 6'd32;
       staged_step <= 8'd16;
+      staged_keep_all <= 1'b0;
       gate_start <= 12'd0;
       gate_blocks <= 6'd32;
       step <= 8'd16;
       tag <= 8'd0;
+      keep_all <= 1'b0;
       deskew_timeout <= 8'd16;
     end else if (accept_write) begin
       case (address)
@@ -115,11 +120,13 @@ module fmc_regfile (
         ADDR_GATE_START: staged_start <= write_data[11:0];
         ADDR_GATE_BLOCKS: staged_blocks <= write_data[5:0];
         ADDR_LMS_STEP: staged_step <= write_data[7:0];
+        ADDR_FILTER: staged_keep_all <= write_data[0];
         ADDR_SETTINGS_TAG: begin
           tag <= write_data[7:0];
           gate_start <= staged_start;
           gate_blocks <= commit_blocks;
           step <= staged_step;
+          keep_all <= staged_keep_all;
         end
         ADDR_DESKEW_TIMEOUT: deskew_timeout <= write_data[7:0];
         default: ;
@@ -176,6 +183,7 @@ module fmc_regfile (
       ADDR_DROP_COUNT: read_value = drop_count;
       ADDR_ABANDON_COUNT: read_value = abandon_count;
       ADDR_FRAME_COUNT: read_value = frame_count;
+      ADDR_FILTER: read_value = {31'd0, staged_keep_all};
       default: read_value = 32'd0;
     endcase
   end
diff --git a/rtl/fmc_top.sv b/rtl/fmc_top.sv
index 6434899..7a81e49 100644
--- a/rtl/fmc_top.sv
+++ b/rtl/fmc_top.sv
@@ -56,6 +56,7 @@ module fmc_top (
   logic [5:0]       gate_blocks;
   logic [7:0]       step;
   logic [7:0]       tag;
+  logic             keep_all;
   logic [7:0]       deskew_timeout;
   logic [11:0]      status_set;
 
@@ -166,6 +167,7 @@ module fmc_top (
     .gate_blocks      (gate_blocks),
     .step             (step),
     .tag              (tag),
+    .keep_all         (keep_all),
     .deskew_timeout   (deskew_timeout)
   );
 
@@ -195,6 +197,7 @@ module fmc_top (
     .gate_blocks     (gate_blocks),
     .step            (step),
     .tag             (tag),
+    .keep_all        (keep_all),
     .sts_free        (sts_free),
     .fire_next       (fire_next),
     .ctl_fire        (ctl_fire),
diff --git a/rtl/fmc_tx_sequencer.sv b/rtl/fmc_tx_sequencer.sv
index be249ba..b166a54 100644
--- a/rtl/fmc_tx_sequencer.sv
+++ b/rtl/fmc_tx_sequencer.sv
@@ -12,6 +12,7 @@ module fmc_tx_sequencer (
   input  logic [5:0]       gate_blocks,
   input  logic [7:0]       step,
   input  logic [7:0]       tag,
+  input  logic             keep_all,
   input  logic [3:0]       sts_free,
 
   output logic             fire_next,
@@ -78,10 +79,11 @@ module fmc_tx_sequencer (
   assign fire_next = tx_started || (follow && open_started);
   assign last = first ? (strobe_avg == 4'd0) : (firings_left == 4'd1);
 
-  // Keep receive channel c only when it is at or above the transmit index
+  // Keep receive channel c only when it is at or above the transmit index,
+  // or every channel when the committed keep-all setting is set
   always_comb begin
     for (int channel = 0; channel < 16; channel++) begin
-      keep[channel] = 5'(channel) >= {1'b0, strobe_tx};
+      keep[channel] = keep_all || 5'(channel) >= {1'b0, strobe_tx};
     end
   end
 
diff --git a/tb/fmc_top_tb.sv b/tb/fmc_top_tb.sv
index dcf69f9..9831298 100644
--- a/tb/fmc_top_tb.sv
+++ b/tb/fmc_top_tb.sv
@@ -32,6 +32,7 @@ module fmc_top_tb;
   localparam logic [7:0] OP_OVERLAP = 8'h22;
   localparam logic [7:0] OP_AFTER_RESET = 8'h23;
   localparam logic [7:0] OP_FRAME_COUNT = 8'h24;
+  localparam logic [7:0] OP_WRITE_FIRE = 8'h25;
   localparam logic [7:0] OP_READY = 8'h30;
   localparam logic [7:0] OP_READY_SWEEP = 8'h31;
   localparam logic [7:0] OP_CORE_RESET = 8'h40;
@@ -231,11 +232,13 @@ module fmc_top_tb;
   int measure_lane_cycle [MEASURES][4];
   bit measure_done [MEASURES];
   bit measure_full_scale [MEASURES];
+  bit measure_keep_all [MEASURES];
   int measure_samples [MEASURES];
   int measure_bits [MEASURES];
   int measure_words [MEASURES];
   int drain_limit = 0;
   int drain_worst = -1;
+  int keep_all_worst = -1;
   int full_scale_worst = -1;
 
   // Frame collection
@@ -297,7 +300,7 @@ module fmc_top_tb;
     end
     show_frames = $test$plusargs("show_frames");
     fault_scan_edge = $test$plusargs("fault_scan_edge");
-    folder = {"tests/cases/top/", test_name, "/"};
+    folder = {"build/eco1/src/tests/cases/top/", test_name, "/"};
     $display("run %s from %s", test_name, folder);
 
     for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = 64'd0;
@@ -761,6 +764,8 @@ module fmc_top_tb;
                    sequence_number, measure_words[m], measure_bits[m], measure_samples[m],
                    real'(measure_bits[m]) / real'(measure_samples[m]));
           if (drain > full_scale_worst) full_scale_worst = drain;
+        end else if (measure_keep_all[m]) begin
+          if (drain > keep_all_worst) keep_all_worst = drain;
         end else if (drain > drain_worst) begin
           drain_worst = drain;
         end
@@ -1006,6 +1011,41 @@ module fmc_top_tb;
     drive_idle_lines();
   endtask
 
+  // A register write and a fire strobe, with the request sampled lead edges
+  // before the strobe (after it when lead is negative, at the same edge for 0)
+  task automatic write_fire(input logic [7:0] address, input logic [31:0] data, input int lead,
+                            input logic [3:0] tx, input logic [3:0] avg);
+    int first_step;
+    int last_step;
+    first_step = (lead < 0) ? lead : 0;
+    last_step = (lead > 0) ? lead : 0;
+    for (int step = first_step; step <= last_step; step++) begin
+      if (step == 0) begin
+        reg_req = 1'b1;
+        reg_write = 1'b1;
+        reg_addr = address;
+        reg_wdata = data;
+        ack_expected_cycle = cycle + 2;
+        ack_received = 1'b0;
+        ack_was_write = 1'b1;
+        ack_address = address;
+      end
+      if (step == lead) begin
+        request_scans(4'b0000, 0, 0.0);
+        fire_strobe = 1'b1;
+        fire_tx = tx;
+        fire_avg = avg;
+      end
+      @(negedge core_clk);
+      reg_req = 1'b0;
+      fire_strobe = 1'b0;
+    end
+    drive_idle_lines();
+    repeat (2) @(negedge core_clk);
+    if (!ack_received) fail($sformatf("write to 0x%02h around a fire was not acknowledged", address));
+    $display("[%0d] write to 0x%02h sampled at edge %0d, the fire strobe at edge 0", cycle, address, -lead);
+  endtask
+
   // One lane reset at its minimum length and a fire fire_delay cycles after its
   // release. The lane's marker is sampled at its lane_clk edge marker_edge after
   // the release, and the other lanes start their scans at about the same time.
@@ -1191,6 +1231,12 @@ module fmc_top_tb;
         fail($sformatf("drain of %0d cycles exceeds %0d", drain_worst, drain_limit));
       end
     end
+    if (keep_all_worst >= 0) begin
+      $display("FIGURE drain_cycles_keep_all %0d", keep_all_worst);
+      if ((drain_limit > 0) && (keep_all_worst > drain_limit)) begin
+        fail($sformatf("keep-all drain of %0d cycles exceeds %0d", keep_all_worst, drain_limit));
+      end
+    end
     if (full_scale_worst >= 0) begin
       $display("FIGURE full_scale_drain_cycles %0d", full_scale_worst);
       if ((drain_limit > 0) && (full_scale_worst > drain_limit)) begin
@@ -1288,6 +1334,7 @@ module fmc_top_tb;
           measure_epoch[measure_count] = epoch;
           measure_done[measure_count] = 1'b0;
           measure_full_scale[measure_count] = command[48];
+          measure_keep_all[measure_count] = command[49];
           measure_samples[measure_count] = 32 * int'(command[31:16]);
           measure_bits[measure_count] = 0;
           measure_words[measure_count] = 0;
@@ -1354,6 +1401,13 @@ module fmc_top_tb;
           after_reset(command[47:40], command[31:0], late[31:0], command[32], command[33]);
         end
 
+        OP_WRITE_FIRE: begin
+          logic [63:0] data;
+          data = script[position];
+          position++;
+          write_fire(command[47:40], data[31:0], int'($signed(command[55:48])), command[7:4], command[3:0]);
+        end
+
         OP_FRAME_COUNT: begin
           logic [31:0] value;
           wait_quiet(8);
diff --git a/tests/cases/top/README.rst b/tests/cases/top/README.rst
index 86f46ad..911b2bc 100644
--- a/tests/cases/top/README.rst
+++ b/tests/cases/top/README.rst
@@ -14,7 +14,10 @@ sections. The runs it does not extend come out the same from both scripts,
 apart from the first line of each file, which names the script.
 
 The testbench ``tb/fmc_top_tb.sv`` takes the run name from ``+test=NAME`` and
-reads the folder of that name with ``$readmemh``.
+reads the folder of that name with ``$readmemh``, as
+``build/eco1/src/tests/cases/top/NAME`` from the project root. Release 1.1
+runs against a copy of the sources at ``build/eco1/src``, and in a working
+clone that folder is a link to the clone's root.
 
 Files
 -----
@@ -44,14 +47,19 @@ Runs
 Run            Scenario
 =============  ================================================================
 ``workload``   four transmits of transmit 0 at the 20 kHz pulse period with the
-               full gate, and the ``drain_cycles`` figure
+               full gate, and the ``drain_cycles`` figure, then four transmits
+               of transmits 9 and 15 with ``keep_all`` set, and the
+               ``drain_cycles_keep_all`` figure
 ``skew``       marker skews up to 8 words (exact), 12 words (abandoned) and
                9 words (exact or abandoned), then two firings in test mode
                with every domain on ``scan_clk``
 ``settings``   gate start 1,400 then 0, settings written during a transmit,
                transmit 0 then 12, a transmit dropped for lack of a half, and
                odd gates (start 1 with 3 blocks, 77 with 5, 3 with 31, and
-               4,095 with all 32)
+               4,095 with all 32), then the tag commit written 3, 2 and 1
+               edges before a first fire's strobe, at its edge and 1 and 2
+               edges after it, with ``keep_all`` toggled each time, and
+               ``keep_all`` committed while transmits 10 and 11 are open
 ``stall``      ``frame_ready`` low for 10,000 cycles while fires go on, then
                noise on eight-block gates with ``frame_ready`` low for 1 to 9
                cycles between single cycles high
@@ -74,9 +82,15 @@ Run            Scenario
                a strobe at the third edge after a core reset (ignored) with a
                fire within 16 cycles of it (taken)
 ``txchange``   a transmit closed early by a transmit change and by a core
-               reset while the fires go on
+               reset while the fires go on, a full matrix with ``keep_all``
+               set (transmits 0 to 15, two firings each, 256 traces of four
+               blocks), ``keep_all`` switched on and off between eight
+               transmits, staged without a commit, and a ``keep_all``
+               transmit closed early by a transmit change
 ``registers``  every register, staged settings, tag commit and write one to
-               clear
+               clear, ``FILTER`` with only bit 0 held, a commit that keeps all
+               channels while ``FILTER`` reads 0, and core resets that clear
+               the committed and the staged ``keep_all``
 ``cutshort``   firings cut short by an early fire, after release and while
                armed, a cut-short last firing, sixteen firings at full scale
                in each half that reach the 16-bit limits without saturating,
@@ -133,6 +147,28 @@ taken, and a strobe inside the guard does not restart it.
 Frames of a transmit that is still being sent when the core is reset are
 optional. Each one that arrives must still match exactly.
 
+Keep-all setting
+----------------
+
+The generator models ``FILTER`` as a staged register. A write sets the staged
+``keep_all`` bit, a read returns it, a ``SETTINGS_TAG`` write commits it with
+the gate settings and the tag, and a core reset clears both. A transmit takes
+the committed bit at its first fire, and with it set, every group keeps all
+four channels, so each transmit sends 16 traces.
+
+The commit sections in ``settings`` place the ``SETTINGS_TAG`` request at a
+given number of ``core_clk`` edges from the fire strobe, both as sampled at
+the pins. A request sampled one edge or more before the strobe applies to
+that transmit. One sampled at the same edge or later applies from the next
+first fire, which then follows at once. Transmit 9 keeps 16 traces with
+``keep_all`` and 7 without, so each transmit's frame count and tag show which
+commit it took.
+
+The workload's keep-all transmits are measured as the ones of transmit 0 are,
+from the last gate word to the transmit's last frame. The testbench prints
+``FIGURE drain_cycles_keep_all N`` after ``FIGURE drain_cycles N``, and holds
+both to the run's drain limit of 5,000 cycles.
+
 Test clocking
 -------------
 
@@ -146,7 +182,7 @@ falling edge then sees only inverted words and markers.
 Fault runs
 ----------
 
-``more_cases.py --faults BENCH`` writes six runs into ``build/cases_faults/faults``
+``more_cases.py --faults BENCH`` writes eight runs into ``build/cases_faults/faults``
 (or ``--out DIR``), each expecting what the RTL must not do, and runs the
 built testbench binary ``BENCH`` on them. Each must end in ``BENCH FAIL`` with
 the error given below.
@@ -169,4 +205,9 @@ Fault run              Wrong expectation                     Error
                        ignored
 ``together_overflow``  ``overflow`` of lane 2 set after      ``register 0x07 reads``
                        resets released in one instant
+``keep_all``           transmit 9 keeps channels 9 to 15     ``unexpected frame``
+                       although ``keep_all`` is committed
+                       (the release 1.0 filter)
+``keep_all_drain``     a keep-all transmit drains within     ``keep-all drain of``
+                       3,000 cycles
 =====================  ====================================  =======================
diff --git a/tests/cases/top/more_cases.py b/tests/cases/top/more_cases.py
index 1291654..fd370be 100644
--- a/tests/cases/top/more_cases.py
+++ b/tests/cases/top/more_cases.py
@@ -13,6 +13,7 @@ sys.path.insert(0, str(ROOT / "model"))
 import fmc_model as model
 import gen_top_cases as base
 
+OP_WRITE_FIRE = 0x25
 OP_READY_SWEEP = 0x31
 OP_TEST_CLOCK = 0x45
 OP_LANE_RESET_FIRE = 0x46
@@ -79,15 +80,35 @@ class Case(base.Case):
         self.pending_reset = None
         return sequence
 
-    # A drain measured for the full-scale figure also carries the transmit's samples.
+    # A register write whose request the block samples lead edges before the fire
+    # strobe, or after it for a negative lead. Only a lead of 1 or more makes a
+    # commit early enough for this fire.
+    def write_fire(self, cycle, address, value, lead, tx, avg, **options):
+        ahead = max(lead, 0)
+        self.at(cycle - ahead)
+        self.now += ahead
+        if lead >= 1:
+            self.apply_write(address, value)
+        self.pending_write = (address, value, lead)
+        sequence = self.fire(None, tx, avg, **options)
+        self.pending_write = None
+        if lead < 1:
+            self.apply_write(address, value)
+        self.now += max(-lead, 0) + 2
+        return sequence
+
+    # A drain measured for the full-scale figure also carries the transmit's samples,
+    # and one measured for the keep-all figure is reported apart from the others.
     # Lanes in quiet send no valid word after their scan until the next one.
-    def fire(self, cycle, tx, avg, measure=False, full_scale=False, quiet=(), **options):
+    def fire(self, cycle, tx, avg, measure=False, full_scale=False, keep_all_figure=False, quiet=(),
+             **options):
         self.quiet_lanes = quiet
-        self.measure_extra = 0
+        self.measure_extra = int(keep_all_figure) << 49
         if full_scale:
             continuing = self.open is not None and self.open.tx == tx
             gate = self.open.settings if continuing else self.committed
-            kept = sum(bin(model.keep_mask(tx, group)).count("1") for group in range(model.GROUPS))
+            kept = sum(bin(model.keep_mask(tx, group, gate["keep_all"])).count("1")
+                       for group in range(model.GROUPS))
             self.measure_extra = (1 << 48) | ((kept * gate["blocks"]) << 16)
         sequence = super().fire(cycle, tx, avg, measure=measure, **options)
         self.measure_extra = 0
@@ -103,6 +124,11 @@ class Case(base.Case):
             lane, marker_edge, delay = self.pending_reset
             operation = OP_LANE_RESET_FIRE
             value |= (lane << 48) | (marker_edge << 40) | (delay << 32)
+        if operation == base.OP_FIRE and getattr(self, "pending_write", None):
+            address, data, lead = self.pending_write
+            super().emit(OP_WRITE_FIRE, value | ((lead & 0xFF) << 48) | (address << 40), cycles)
+            self.script.append(data & 0xFFFFFFFF)
+            return
         super().emit(operation, value, cycles)
 
 
@@ -275,12 +301,163 @@ def gate_edges(case):
     case.read(base.STATUS)
 
 
+def kept_traces(tx, keep_all):
+    return sum(bin(model.keep_mask(tx, group, keep_all)).count("1") for group in range(model.GROUPS))
+
+
+def keep_all_workload(case):
+    case.text("keep_all on, transmits 9 and 15 at the 20 kHz pulse period")
+    case.write(base.FILTER, 1)
+    case.write(base.SETTINGS_TAG, 0x12)
+    case.mark()
+    for n, tx in enumerate((9, 15, 9, 15)):
+        sequence = case.fire(100 + 5000 * n, tx, 0, measure=True, keep_all_figure=True)
+    case.wait_sequence(sequence)
+
+
+def full_matrix(case):
+    case.text("full matrix with keep_all, transmits 0 to 15, two firings each")
+    base.start_case(case, 24, 4, 16, 0x9A)
+    case.write(base.FILTER, 1)
+    case.write(base.SETTINGS_TAG, 0x9B)
+    case.mark()
+    for tx in range(model.CHANNELS):
+        case.fire(100 + 900 * tx, tx, 1)
+        sequence = case.fire(550 + 900 * tx, tx, 1)
+    case.wait_sequence(sequence)
+    traces = sum(kept_traces(tx, True) for tx in range(model.CHANNELS))
+    case.text(f"full matrix sent, {traces} traces expected")
+    case.read(base.TX_COUNT)
+
+
+def keep_all_switching(case):
+    case.text("keep_all switched between transmits")
+    case.settings(0, 2, 16, 0x9C)
+    case.mark()
+    steps = ((6, False, 0x9D), (6, True, 0x9E), (12, False, 0x9F), (15, True, 0xA0), (15, False, 0xA1),
+             (0, True, 0xA2), (9, False, 0xA3), (9, True, 0xA4))
+    for number, (tx, keep_all, tag) in enumerate(steps):
+        case.write(base.FILTER, int(keep_all))
+        case.write(base.SETTINGS_TAG, tag)
+        sequence = case.fire(100 + 700 * number, tx, 0)
+    case.wait_sequence(sequence)
+
+    # The staged bit alone changes nothing
+    case.text("keep_all staged without a commit")
+    case.write(base.FILTER, 0)
+    case.read(base.FILTER)
+    case.mark()
+    sequence = case.fire(100, 12, 0)
+    case.wait_sequence(sequence)
+
+    case.text("keep_all transmit closed early by a transmit change")
+    case.mark()
+    case.fire(100, 7, 3)
+    case.fire(700, 7, 3)
+    case.write(base.SETTINGS_TAG, 0xA5)
+    sequence = case.fire(1300, 8, 0)
+    case.wait_sequence(sequence)
+    case.read(base.STATUS)
+    case.write(base.STATUS, base.EARLY_CLOSE)
+
+
+def commit_at_first_fire(case):
+    case.text("tag commit around a first fire, keep_all toggled each time")
+    base.start_case(case, 40, 2, 16, 0xE8)
+    at = 100
+    keep_all = False
+    tag = 0xE9
+    for lead in (3, 2, 1, 0, -1, -2):
+        keep_all = not keep_all
+        old = case.committed["keep_all"]
+        taken = keep_all if lead >= 1 else old
+        case.write(base.FILTER, int(keep_all))
+        edges = "1 edge" if abs(lead) == 1 else f"{abs(lead)} edges"
+        if lead > 0:
+            when = f"{edges} before the strobe"
+        elif lead < 0:
+            when = f"{edges} after the strobe"
+        else:
+            when = "at the strobe's edge"
+        case.text(f"commit {when}, transmit 9 keeps {kept_traces(9, taken)} traces")
+        sequence = case.write_fire(at, base.SETTINGS_TAG, tag, lead, 9, 0)
+        at += 700
+        if lead < 1:
+            case.text(f"next first fire keeps {kept_traces(9, keep_all)} traces")
+            sequence = case.fire(at, 9, 0)
+            at += 700
+        tag += 1
+    case.wait_sequence(sequence)
+
+
+def commit_open_transmit(case):
+    case.text("keep_all committed while a transmit is open")
+    case.write(base.FILTER, 0)
+    case.settings(8, 2, 16, 0xF0)
+    case.mark()
+    case.fire(100, 10, 2)
+    case.write(base.FILTER, 1)
+    case.write(base.SETTINGS_TAG, 0xF1)
+    case.fire(700, 10, 2)
+    case.fire(1300, 10, 2)
+    case.fire(1900, 11, 1)
+    case.write(base.FILTER, 0)
+    case.write(base.SETTINGS_TAG, 0xF2)
+    case.fire(2500, 11, 1)
+    sequence = case.fire(3100, 3, 0)
+    case.wait_sequence(sequence)
+
+
+def filter_register(case):
+    case.text("FILTER holds bit 0 only")
+    for pattern in (0xFFFFFFFE, 0x00000001, 0x80000000, 0xFFFFFFFF):
+        case.write(base.FILTER, pattern)
+        case.read(base.FILTER)
+
+    case.text("FILTER reads the staged bit, the commit keeps all")
+    case.settings(16, 2, 16, 0xA8)
+    case.write(base.FILTER, 0)
+    case.read(base.FILTER)
+    case.mark()
+    sequence = case.fire(100, 14, 0)
+    case.wait_sequence(sequence)
+
+    case.text("core reset clears the committed keep_all")
+    case.write(base.FILTER, 1)
+    case.write(base.SETTINGS_TAG, 0xA9)
+    case.mark()
+    case.core_reset(100)
+    case.wait(4)
+    case.read(base.FILTER)
+    case.read(base.SETTINGS_TAG)
+    case.write(base.CONTROL, 1)
+    case.mark()
+    sequence = case.fire(100, 14, 0)
+    case.wait_sequence(sequence)
+
+    case.text("core reset clears the staged keep_all")
+    case.write(base.FILTER, 1)
+    case.mark()
+    case.core_reset(100)
+    case.wait(4)
+    case.write(base.CONTROL, 1)
+    case.settings(16, 2, 16, 0xAA)
+    case.read(base.FILTER)
+    case.mark()
+    sequence = case.fire(100, 14, 0)
+    case.wait_sequence(sequence)
+
+
 Case.openings = {"resets": (random_start,)}
 Case.endings = {"resets": (lane_reset_edges, together_sweep, core_reset_strobe),
                 "skew": (scan_clock_lanes,),
                 "contend": (full_scale_rate,),
                 "stall": (compressor_stalls,),
-                "cutshort": (gate_edges,)}
+                "cutshort": (gate_edges,),
+                "workload": (keep_all_workload,),
+                "txchange": (full_matrix, keep_all_switching),
+                "settings": (commit_at_first_fire, commit_open_transmit),
+                "registers": (filter_register,)}
 
 
 # Fault runs: each one expects what the RTL must not do, so the bench must fail it
@@ -327,6 +504,26 @@ def fault_together_overflow(case):
     case.read(base.STATUS)
 
 
+# Commit keep_all behind the model's back, so that it expects the release 1.0 filter
+def fault_keep_all(case):
+    base.start_case(case, 0, 2, 16, 0xF7)
+    case.emit(base.OP_WRITE, (base.FILTER << 40) | 1, 3)
+    case.write(base.SETTINGS_TAG, 0xF8)
+    case.mark()
+    sequence = case.fire(100, 9, 0)
+    case.wait_sequence(sequence)
+
+
+def fault_keep_all_drain(case):
+    base.start_case(case, 0, 32, 16, 0xF9)
+    case.write(base.FILTER, 1)
+    case.write(base.SETTINGS_TAG, 0xFA)
+    case.emit(base.OP_DRAIN_LIMIT, 3000)
+    case.mark()
+    sequence = case.fire(100, 15, 0, measure=True, keep_all_figure=True)
+    case.wait_sequence(sequence)
+
+
 # Fault run, plusargs, and the error that the bench must report
 FAULTS = {
     "lane_edge": ("", "incomplete"),
@@ -335,11 +532,13 @@ FAULTS = {
     "overrun": ("", "incomplete"),
     "fire_guard": ("", "register 0x07 reads 0x00000000, expected 0x00000080"),
     "together_overflow": ("", "register 0x07 reads 0x00000000, expected 0x00000400"),
+    "keep_all": ("", "unexpected frame epoch 0 seq 0 chan"),
+    "keep_all_drain": ("", "keep-all drain of"),
 }
 
 
 def run_faults(bench, folder):
-    cases = ROOT / "tests" / "cases" / "top"
+    cases = (ROOT / "build" / "eco1" / "src" / "tests" / "cases" / "top").resolve()
     failures = 0
     for name, (plusargs, error) in FAULTS.items():
         case = Case("fault_" + name, seed=4242)
