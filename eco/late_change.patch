--- a/rtl/aegirine_eq.sv
+++ b/rtl/aegirine_eq.sv
@@ -41,6 +41,7 @@
   logic        start;
   logic [3:0]  start_slot_mask;
   logic [2:0]  start_iterations;
+  logic        apr_weight;
   logic        busy;
   logic        loading;
   logic        running;
@@ -168,6 +169,7 @@
     .start            (start),
     .start_slot_mask  (start_slot_mask),
     .start_iterations (start_iterations),
+    .apr_weight       (apr_weight),
     .busy             (busy),
     .loading          (loading),
     .running          (running),
@@ -282,6 +284,7 @@
     .burst_start (burst_start),
     .burst_index (burst_index),
     .use_apriori (use_apriori),
+    .apr_weight  (apr_weight),
     .burst_busy  (burst_busy),
     .burst_done  (burst_done),
     .tap_rd      (tap_rd),
--- a/rtl/eq_apb_slave.sv
+++ b/rtl/eq_apb_slave.sv
@@ -15,7 +15,7 @@
   output logic        request,
   output logic        request_write,
   output logic [11:0] request_addr,
-  output logic [10:0] request_wdata,
+  output logic [11:0] request_wdata,
   input  logic        acknowledge,
   input  logic [31:0] response_rdata,
   input  logic        response_error
@@ -91,7 +91,7 @@
     if (capture) begin
       request_write <= apb_pwrite;
       request_addr <= apb_paddr;
-      request_wdata <= apb_pwdata[10:0];
+      request_wdata <= apb_pwdata[11:0];
     end
     if (refuse) begin
       apb_prdata <= 32'd0;
--- a/rtl/eq_canceller.sv
+++ b/rtl/eq_canceller.sv
@@ -6,6 +6,7 @@
   input  logic [29:0]       tap_i,
   input  logic [29:0]       tap_q,
   input  logic              use_apriori,
+  input  logic              apr_weight,
   input  logic              word_load,
   input  logic [53:0]       word_data,
   input  logic              window_clear,
@@ -54,11 +55,18 @@
   always_comb begin
     for (int i = 0; i < 3; i++) begin
       logic [5:0] lane;
+      logic [7:0] tripled;
       if (word_load) begin
         lane = word_data[18 * enter_group + 6 * i +: 6];
       end else begin
         lane = word[18 * enter_group + 6 * i +: 6];
       end
+      // Weight by 3/4 toward zero: 3a, plus 3 where negative, shifted right by two
+      tripled = {lane[5], lane[5], lane} + {lane[5], lane, 1'b0};
+      tripled = tripled + {6'd0, lane[5], lane[5]};
+      if (apr_weight) begin
+        lane = tripled[7:2];
+      end
       // Read -32 as -31, and zero for known symbols and the first iteration
       if (lane == 6'b100000) begin
         lane = 6'b100001;
--- a/rtl/eq_regs.sv
+++ b/rtl/eq_regs.sv
@@ -17,6 +17,7 @@
   output logic        start,
   output logic [3:0]  start_slot_mask,
   output logic [2:0]  start_iterations,
+  output logic        apr_weight,
   input  logic        busy,
   input  logic        loading,
   input  logic        running,
@@ -39,7 +40,7 @@
   logic        request_sync;
   logic        request_write;
   logic [11:0] request_addr;
-  logic [10:0] request_wdata;
+  logic [11:0] request_wdata;
   logic        acknowledge;
   logic        acknowledge_sync;
   logic [31:0] response_rdata;
@@ -49,6 +50,7 @@
   logic        irq_en;
   logic [3:0]  slot_mask;
   logic [2:0]  iterations;
+  logic        apriori_weight;
   logic        done;
   logic        done_pending;
   logic        irq_level;
@@ -153,6 +155,7 @@
         read_data[1] = irq_en;
         read_data[7:4] = slot_mask;
         read_data[10:8] = iterations;
+        read_data[11] = apriori_weight;
       end
       ADDR_STATUS: begin
         read_data[0] = busy;
@@ -186,6 +189,8 @@
       irq_en <= 1'b0;
       slot_mask <= 4'hF;
       iterations <= 3'd6;
+      apriori_weight <= 1'b0;
+      apr_weight <= 1'b0;
       done <= 1'b0;
       done_pending <= 1'b0;
     end else begin
@@ -193,8 +198,10 @@
         irq_en <= request_wdata[1];
         slot_mask <= request_wdata[7:4];
         iterations <= request_wdata[10:8];
+        apriori_weight <= request_wdata[11];
       end
       if (start) begin
+        apr_weight <= request_wdata[11];
         done <= 1'b0;
       end
       if (access && request_write && request_addr == ADDR_IRQ && request_wdata[0]) begin
--- a/rtl/eq_trellis.sv
+++ b/rtl/eq_trellis.sv
@@ -9,6 +9,7 @@
   input  logic        burst_start,
   input  logic [3:0]  burst_index,
   input  logic        use_apriori,
+  input  logic        apr_weight,
   output logic        burst_busy,
   output logic        burst_done,
   output logic        tap_rd,
@@ -287,6 +288,7 @@
     .tap_i          (tap_i[59:30]),
     .tap_q          (tap_q[59:30]),
     .use_apriori    (use_apriori),
+    .apr_weight     (apr_weight),
     .word_load      (word_pending[1]),
     .word_data      (apr_rdata[53:0]),
     .window_clear   (count == WINDOW_CLEAR),
--- a/tb/aegirine_eq_tb.sv
+++ b/tb/aegirine_eq_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [11:0] ADDR_CYCLES = 12'h010;
   localparam logic [31:0] ID_VALUE = 32'h4145_5130;
   localparam logic [31:0] CTRL_RESET = 32'h0000_06F0;
-  localparam logic [31:0] CTRL_FIELDS = 32'h0000_07F2;
+  localparam logic [31:0] CTRL_WEIGHT = 32'h0000_0800;
 
   // run options
   string test_name = "workload";
@@ -35,6 +35,11 @@
   real clk_period_ns = 8.547;
   int error_count = 0;
 
+  // With +apriori_weight=0 the bench never sets CTRL.apriori_weight and runs each weighted case's twin, so that
+  // every run also serves the lockstep comparison with the first revision.
+  bit weight_allowed = 1'b1;
+  logic [31:0] ctrl_fields = 32'h0000_0FF2;
+
   // design ports
   logic clk = 1'b0;
   logic rst_n = 1'b1;
@@ -151,9 +156,14 @@
   int case_smp_beats = 0;
   int case_ext_beats = 0;
   int case_latency = 0;
+  int case_weight = 0;
 
   task automatic load_case(string name);
     string folder;
+    if (!weight_allowed && name.len() > 9 && name.substr(name.len() - 9, name.len() - 1) == "_weighted") begin
+      $display("bench: case %s replaced by its twin, apriori_weight kept clear", name);
+      name = name.substr(0, name.len() - 10);
+    end
     folder = $sformatf("%s/%s", cases_folder, name);
     foreach (case_word[index]) case_word[index] = 32'hFFFF_FFFF;
     foreach (smp_beat[index]) smp_beat[index] = 32'hDEAD_BEEF;
@@ -171,6 +181,11 @@
     case_ext_beats = int'(case_word[4]);
     case_latency = int'(case_word[5]);
     case_slots = $countones(case_word[0][3:0]);
+
+    // The cases of the first revision have no weight word.
+    case_weight = case_word[7] === 32'hFFFF_FFFF ? 0 : int'(case_word[7]);
+    if (case_weight > 1)
+      stop_with_error($sformatf("case %s: apriori_weight word reads %h", name, case_word[7]));
     if (case_word[6] !== 32'h0 || case_mask < 1 || case_mask > 15)
       stop_with_error($sformatf("case %s: header is missing or damaged", name));
     if (case_iterations < 1 || case_iterations > 6 || case_gain < 0 || case_gain > 8)
@@ -194,8 +209,8 @@
       stop_with_error($sformatf("case %s: smp.hex does not hold %0d beats", name, case_smp_beats));
     if (ext_beat[case_ext_beats - 1][63:60] != 4'h0 || ext_beat[case_ext_beats][63:60] != 4'hF)
       stop_with_error($sformatf("case %s: ext.hex does not hold %0d beats", name, case_ext_beats));
-    $display("bench: case %s: slot mask %04b, %0d iterations, gain %0d, %0d sample beats, %0d extrinsic beats",
-             name, case_mask[3:0], case_iterations, case_gain, case_smp_beats, case_ext_beats);
+    $display("bench: case %s: slot mask %04b, %0d iterations, gain %0d, apriori_weight %0d, %0d sample beats, %0d extrinsic beats",
+             name, case_mask[3:0], case_iterations, case_gain, case_weight, case_smp_beats, case_ext_beats);
   endtask
 
   // Keep only the slots of mask. Each slot is equalized on its own bursts and decoder values alone, so the kept
@@ -603,6 +618,7 @@
     apb_err_seen = 1'b0;
     apb_rdata_seen = '0;
     apb_waits = 0;
+    if (!weight_allowed && address == ADDR_CTRL) data &= ~CTRL_WEIGHT;
 
     // setup phase
     if (!apb_chained) @(posedge pclk);
@@ -666,7 +682,7 @@
 
   function automatic void note_write(logic [11:0] address, logic [31:0] data);
     if (address == ADDR_CTRL) begin
-      ctrl_expected = data & CTRL_FIELDS;
+      ctrl_expected = data & ctrl_fields;
       if (data[0]) done_expected = 1'b0;
     end
     if (address == ADDR_IRQ && data[0]) pending_expected = 1'b0;
@@ -759,7 +775,7 @@
     if (mask != 0) keep_slots(mask);
     open_request++;
     wait (open_ack == open_request);
-    ctrl = {21'h0, 3'(case_iterations), 4'(case_mask), 2'b00, irq_enable, 1'b1};
+    ctrl = {20'h0, 1'(case_weight), 3'(case_iterations), 4'(case_mask), 2'b00, irq_enable, 1'b1};
     apb_write(ADDR_CTRL, ctrl);
     $display("bench: %0.1f ns: started case %s", $realtime, name);
   endtask
@@ -876,6 +892,7 @@
   task automatic run_workload();
     check_stream_rate = 1'b1;
     run_case("workload", 1'b1, 1'b1);
+    run_case("workload_weighted");
   endtask
 
   // run: back-pressure in every other cycle
@@ -917,8 +934,8 @@
     int refused;
     real offset;
 
-    // during the extrinsic stream
-    start_block("one_slot_2", 1'b1);
+    // during the extrinsic stream of a weighted block
+    start_block("one_slot_2_weighted", 1'b1);
     beats = $urandom_range(5, 135);
     wait (ext_count >= beats || block_complete);
     @(posedge clk);
@@ -1030,7 +1047,7 @@
       apb_read(ADDR_CTRL, seen);
       if (!cut) begin
         note_write(ADDR_CTRL, value);
-      end else if (seen === (value & CTRL_FIELDS)) begin
+      end else if (seen === (value & ctrl_fields)) begin
         ctrl_expected = seen;
       end
       if (seen !== ctrl_expected)
@@ -1118,13 +1135,13 @@
 
     // read and write of CTRL
     apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
-    apb_expect(ADDR_CTRL, CTRL_FIELDS);
+    apb_expect(ADDR_CTRL, ctrl_fields);
     apb_write(ADDR_CTRL, 32'h0000_0000);
     apb_expect(ADDR_CTRL, 32'h0000_0000);
     apb_write(ADDR_CTRL, 32'h5555_5554);
-    apb_expect(ADDR_CTRL, 32'h5555_5554 & CTRL_FIELDS);
+    apb_expect(ADDR_CTRL, 32'h5555_5554 & ctrl_fields);
     apb_write(ADDR_CTRL, 32'hAAAA_AAAA);
-    apb_expect(ADDR_CTRL, 32'hAAAA_AAAA & CTRL_FIELDS);
+    apb_expect(ADDR_CTRL, 32'hAAAA_AAAA & ctrl_fields);
     apb_write(ADDR_CTRL, 32'h0000_0702);
     apb_expect(ADDR_CTRL, 32'h0000_0702);
 
@@ -1166,11 +1183,12 @@
     start_block("one_slot_2", 1'b1);
     apb_expect(ADDR_STATUS, 32'h1, 32'h0001_0001);
     apb_write(ADDR_CTRL, 32'h0000_0213, 1'b1);
-    apb_write(ADDR_CTRL, 32'h0000_01F2);
-    apb_write(ADDR_CTRL, 32'h0000_0333, 1'b1);
-    apb_expect(ADDR_CTRL, 32'h0000_01F2);
+    apb_write(ADDR_CTRL, 32'h0000_09F2);
+    apb_write(ADDR_CTRL, 32'h0000_0B33, 1'b1);
+    apb_expect(ADDR_CTRL, 32'h0000_09F2 & ctrl_fields);
     poll_status();
     wait_block();
+    $display("bench: %0.1f ns: apriori_weight set during case %s, which stayed unweighted", $realtime, case_name);
 
     // irq follows irq_en while done_pending is set
     wait_pclk(8);
@@ -1179,6 +1197,14 @@
     apb_write(ADDR_CTRL, 32'h0000_01F2);
     finish_block(1'b1, 1'b1, 1'b0);
 
+    // a weighted block, with apriori_weight cleared while it runs
+    start_block("one_slot_2_weighted", 1'b1);
+    apb_write(ADDR_CTRL, 32'h0000_01F2);
+    apb_expect(ADDR_CTRL, 32'h0000_01F2);
+    wait_block();
+    $display("bench: %0.1f ns: apriori_weight cleared during case %s, which stayed weighted", $realtime, case_name);
+    finish_block(1'b1, 1'b1, 1'b0);
+
     // done stays until the next start, which clears it
     apb_expect(ADDR_STATUS, 32'h0001_0000, 32'h0001_0001);
     start_block("one_slot_1", 1'b0);
@@ -1193,6 +1219,17 @@
     check_stream_rate = 1'b1;
     run_case("one_slot_1");
     run_case("one_slot_2");
+    run_case("one_slot_2_weighted");
+    run_case("one_slot_2");
+  endtask
+
+  // run: saturated values, then the weight over saturated and edge values
+  // Some values of -31 go out as -32 here, which the intake stores as -31.
+  task automatic run_saturated();
+    run_case("saturated");
+    run_case("saturated_weighted");
+    fill_ignored = 1'b1;
+    run_case("edges_weighted");
   endtask
 
   // watchdog
@@ -1208,10 +1245,15 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    if ($test$plusargs("apriori_weight=0")) begin
+      weight_allowed = 1'b0;
+      ctrl_fields = 32'h0000_07F2;
+    end
     void'($value$plusargs("period_ns=%f", clk_period_ns));
     void'($value$plusargs("cases=%s", cases_folder));
     void'($urandom(seed));
-    $display("bench: run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
+    $display("bench: run %s, seed %0d, clk period %0.3f ns, apriori_weight %s", test_name, seed, clk_period_ns,
+             weight_allowed ? "as each case sets it" : "kept clear");
 `ifdef BENCH_STATES
     $display("bench: top built with STATES = %0d", `BENCH_STATES);
 `endif
@@ -1228,7 +1270,7 @@
       "registers": run_registers();
       "one_slot": run_one_slot();
       "gaps": run_case("gaps");
-      "saturated": run_case("saturated");
+      "saturated": run_saturated();
       "interference": run_interference();
       "ties": run_case("ties");
       "low_snr": run_case("low_snr");
--- a/tb/lockstep.mk
+++ b/tb/lockstep.mk
@@ -3,6 +3,7 @@
 LOCKSTEP_DIR := build/lockstep
 LOCKSTEP_PROGRAM := $(LOCKSTEP_DIR)/obj/aegirine_eq_tb
 LOCKSTEP_REFERENCE = $(shell cat tb/reference/files.txt)
+LOCKSTEP_PLUSARGS ?=
 
 .PHONY: lockstep lockstep-build
 
@@ -23,13 +24,13 @@
 
 # run every bench run and compare every output at every clock edge
 lockstep: $(LOCKSTEP_PROGRAM)
-	@echo "lockstep: reference from commit $$(cut -c1-12 tb/reference/commit.txt)"
+	@echo "lockstep: reference from commit $$(cut -c1-12 tb/reference/commit.txt)$(if $(LOCKSTEP_PLUSARGS), with $(LOCKSTEP_PLUSARGS) on every run)"
 	@$(call BENCH_JSON,design["bench"]["plusargs"]) > $(LOCKSTEP_DIR)/runs.txt
 	@failed=0; \
 	while read -r args; do \
 		name=$$(echo $$args | sed 's/+//g; s/ /,/g'); \
 		log=$(LOCKSTEP_DIR)/run.$$name.log; \
-		$(LOCKSTEP_PROGRAM) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
+		$(LOCKSTEP_PROGRAM) $$args $(LOCKSTEP_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
 		summary=$$(grep '^LOCKSTEP compared' $$log | tail -1); \
 		last=$$(grep -v '^- \|^FIGURE \|^LOCKSTEP \|^\s*$$' $$log | tail -1); \
 		if [ -n "$$summary" ] && echo "$$summary" | grep -q ', 0 mismatches' && [ "$$last" = "BENCH PASS" ] \
--- a/tb/unit/eq_trellis_unit_tb.sv
+++ b/tb/unit/eq_trellis_unit_tb.sv
@@ -10,6 +10,7 @@
   logic        burst_start = 1'b0;
   logic [3:0]  burst_index = '0;
   logic        use_apriori = 1'b0;
+  logic        apr_weight = 1'b0;
   logic        burst_busy;
   logic        burst_done;
   logic        tap_rd;
@@ -42,6 +43,7 @@
   logic [95:0] forward_expected [148];
   logic [3:0]  index_file [1];
   logic        use_file [1];
+  logic        weight_file [1];
 
   int          forward_writes [148];
   int          apriori_writes [39];
@@ -61,6 +63,7 @@
     .burst_start (burst_start),
     .burst_index (burst_index),
     .use_apriori (use_apriori),
+    .apr_weight  (apr_weight),
     .burst_busy  (burst_busy),
     .burst_done  (burst_done),
     .tap_rd      (tap_rd),
@@ -178,6 +181,7 @@
     $readmemh({folder, "/fwd.hex"}, forward_expected);
     $readmemh({folder, "/burst_index.hex"}, index_file);
     $readmemh({folder, "/use_apriori.hex"}, use_file);
+    $readmemh({folder, "/apr_weight.hex"}, weight_file);
     base = 39 * int'(index_file[0][3:1]);
     for (int w = 0; w < 4; w++) begin
       tap_memory[4 * int'(index_file[0]) + w] = tap_file[w];
@@ -195,10 +199,11 @@
       apriori_writes[w] = 0;
     end
     previous_errors = errors;
-    $display("unit: burst %0d from %s, use_apriori %0d", index_file[0], folder, use_file[0]);
+    $display("unit: burst %0d from %s, use_apriori %0d, apr_weight %0d", index_file[0], folder, use_file[0], weight_file[0]);
 
     burst_index <= index_file[0];
     use_apriori <= use_file[0];
+    apr_weight <= weight_file[0];
     burst_start <= 1'b1;
     running = 1'b1;
     @(posedge clk);
--- a/tb/unit/run_trellis_unit.sh
+++ b/tb/unit/run_trellis_unit.sh
@@ -33,16 +33,21 @@
     "gaps 3 3 2"
     "low_snr 2 0 3"
     "low_snr 2 1 0"
+    "workload_weighted 2 2 2"
+    "saturated_weighted 6 3 3"
+    "edges_weighted 3 0 1"
+    "edges_weighted 1 2 0 --codes"
+    "edges 1 2 0 --codes"
 )
 echo "unit: dumping ${#bursts[@]} bursts from the model"
 args=()
 index=0
 for burst in "${bursts[@]}"; do
-    read -r name iteration slot frame <<< "$burst"
-    folder="$build/dumps/$name.$iteration.$slot.$frame"
+    read -r name iteration slot frame options <<< "$burst"
+    folder="$build/dumps/$name.$iteration.$slot.$frame${options:+.codes}"
     rm -rf "$folder"
     if ! python3 model/aeq_model.py dump-burst --states "$states" --case "$name" --iteration "$iteration" \
-            --slot "$slot" --frame "$frame" --out "$folder" --no-steps > /dev/null; then
+            --slot "$slot" --frame "$frame" --out "$folder" --no-steps $options > /dev/null; then
         echo "unit: FAIL, the model could not dump $name $iteration $slot $frame"
         exit 1
     fi
