diff -ruN a/rtl/mossbank_delta_expander.sv b/rtl/mossbank_delta_expander.sv
--- a/rtl/mossbank_delta_expander.sv
+++ b/rtl/mossbank_delta_expander.sv
@@ -19,6 +19,7 @@
   output logic                                       last_write,
 
   input  logic [BANKS_PER_BRANCH-1:0]                stage_read,
+  input  logic [5:0]                                 stage_slot,
   output logic [BANKS_PER_BRANCH-1:0]                access_valid,
   output logic                                       access_write,
   output logic [7:0]                                 access_address,
@@ -42,7 +43,11 @@
   output logic [WORD_BITS-1:0]                       stage_word,
 
   output logic                                       corrected,
-  output logic                                       uncorrectable
+  output logic                                       uncorrectable,
+  output logic                                       uncorrectable_source,
+  output logic [BRANCH_BANK_BITS-1:0]                uncorrectable_bank,
+  output logic [1:0]                                 uncorrectable_tile,
+  output logic [5:0]                                 uncorrectable_slot
 );
 
   // Assertions are judged only once a reset has acted, since every register
@@ -56,7 +61,7 @@
   end
 
   localparam int EXPANDER_DEPTH = 3;
-  localparam int BANK_BITS      = BANKS_PER_BRANCH > 1 ? $clog2(BANKS_PER_BRANCH) : 1;
+  localparam int BANK_BITS      = BRANCH_BANK_BITS;
   localparam int ADDRESS_BITS   = BANK_BITS + 8;
   localparam int HELD_BITS      = $clog2(EXPANDER_DEPTH + 4);
 
@@ -472,6 +477,18 @@
     end
   end
 
+  // Fields of the checked word, read only with the uncorrectable flag
+  always_ff @(posedge clk) begin
+    uncorrectable_source <= !capture_stage;
+    uncorrectable_bank   <= capture_bank;
+    uncorrectable_tile   <= capture_tile;
+    if (capture_stage) begin
+      uncorrectable_slot <= stage_slot;
+    end else begin
+      uncorrectable_slot <= capture_record.base;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset_n && checking) begin
       for (int i = 0; i < EXPANDER_DEPTH; i++) begin
diff -ruN a/rtl/mossbank_pkg.sv b/rtl/mossbank_pkg.sv
--- a/rtl/mossbank_pkg.sv
+++ b/rtl/mossbank_pkg.sv
@@ -10,6 +10,7 @@
   localparam int SELECT_BITS      = $clog2(BRANCH_TILES);
   localparam int BANKS            = 4;
   localparam int BANKS_PER_BRANCH = BANKS / ROW_BRANCHES;
+  localparam int BRANCH_BANK_BITS = BANKS_PER_BRANCH > 1 ? $clog2(BANKS_PER_BRANCH) : 1;
   localparam int QUADRANTS        = 4;
   localparam int SLOTS            = 64;
 
diff -ruN a/rtl/mossbank_quadrant.sv b/rtl/mossbank_quadrant.sv
--- a/rtl/mossbank_quadrant.sv
+++ b/rtl/mossbank_quadrant.sv
@@ -74,6 +74,9 @@
   logic [SELECT_BITS-1:0] request_tile;
   logic [5:0]             request_slot;
 
+  logic [5:0]             sram_read_slot;
+  logic [5:0]             read_slot;
+
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       stage_command <= 1'b0;
@@ -115,21 +118,30 @@
     end
   end
 
+  // Slot of each stage read beside the bank pipeline. stage_slot always holds
+  // the request_slot of the cycle before, so it serves as the address stage.
+  always_ff @(posedge clk) begin
+    sram_read_slot <= stage_slot;
+    read_slot      <= sram_read_slot;
+  end
+
   // ==========================================================================
   // Register ring node and error injection
   // ==========================================================================
 
   logic                   event_valid;
+  logic                   event_kind;
   // Only the named fields of the configuration registers are read.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [47:0]            event_config;
   /* verilator lint_on UNUSEDSIGNAL */
-  logic [47:0]            node_status;
+  logic [63:0]            node_status;
 
   logic [1:0]             inject_bank;
   logic                   inject_double;
   logic [6:0]             inject_bit_0;
   logic [6:0]             inject_bit_1;
+  logic                   inject_arm;
   logic                   inject_armed;
   logic [CODE_BITS-1:0]   inject_mask;
   logic [BANKS-1:0]       inject_select;
@@ -137,11 +149,13 @@
 
   logic [15:0]            corrected_count;
   logic [15:0]            uncorrectable_count;
+  logic [15:0]            uncorrectable_capture;
 
   mossbank_ring_node #(
     .CONFIG_REGS      (3),
-    .STATUS_REGS      (3),
-    .CONFIG_READ_MASK ({16'h007F, 16'h007F, 16'h0103})
+    .STATUS_REGS      (4),
+    .CONFIG_READ_MASK ({16'h007F, 16'h007F, 16'h0103}),
+    .CLEAR_EVENT      (1'b1)
   ) u_ring_node (
     .ring_clk       (ring_clk),
     .ring_reset_n   (ring_reset_n),
@@ -152,16 +166,18 @@
     .clk            (clk),
     .core_reset_n   (core_reset_n),
     .event_valid    (event_valid),
+    .event_kind     (event_kind),
     .event_config   (event_config),
     .status         (node_status)
   );
 
-  assign node_status = {15'd0, inject_armed, uncorrectable_count, corrected_count};
+  assign node_status = {uncorrectable_capture, 15'd0, inject_armed, uncorrectable_count, corrected_count};
+  assign inject_arm  = event_valid && !event_kind;
 
-  // The fields are copied at the event, so that an arm arriving in the cycle
+  // The fields are copied at the arm, so that an arm arriving in the cycle
   // in which a write takes the previous injection changes only the next one.
   always_ff @(posedge clk) begin
-    if (event_valid) begin
+    if (inject_arm) begin
       inject_bank   <= event_config[1:0];
       inject_double <= event_config[8];
       inject_bit_0  <= event_config[22:16];
@@ -172,7 +188,7 @@
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       inject_armed <= 1'b0;
-    end else if (event_valid) begin
+    end else if (inject_arm) begin
       inject_armed <= 1'b1;
     end else if (|inject_taken) begin
       inject_armed <= 1'b0;
@@ -237,6 +253,10 @@
   logic [ROW_BRANCHES-1:0][WORD_BITS-1:0]   branch_stage_word;
   logic [ROW_BRANCHES-1:0]          branch_corrected;
   logic [ROW_BRANCHES-1:0]          branch_uncorrectable;
+  logic [ROW_BRANCHES-1:0]          branch_uncorrectable_source;
+  logic [ROW_BRANCHES-1:0][BRANCH_BANK_BITS-1:0] branch_uncorrectable_bank;
+  logic [ROW_BRANCHES-1:0][1:0]     branch_uncorrectable_tile;
+  logic [ROW_BRANCHES-1:0][5:0]     branch_uncorrectable_slot;
 
   // Stage reads by bank
   always_comb begin
@@ -279,32 +299,37 @@
     localparam int LAST  = FIRST + BANKS_PER_BRANCH - 1;
 
     mossbank_delta_expander u_delta_expander (
-      .clk            (clk),
-      .reset_n        (core_reset_n),
-      .scan_en        (scan_en),
-      .record_valid   (dispatch_valid[branch]),
-      .record         (dispatch_record),
-      .record_ready   (dispatch_ready[branch]),
-      .busy           (branch_busy[branch]),
-      .last_write     (branch_last_write[branch]),
-      .stage_read     (stage_read[LAST:FIRST]),
-      .access_valid   (access_valid[LAST:FIRST]),
-      .access_write   (access_write[branch]),
-      .access_address (access_address[branch]),
-      .access_data    (access_data[branch]),
-      .read_valid     (read_valid[LAST:FIRST]),
-      .read_select    (read_select[LAST:FIRST]),
-      .read_stage     (read_stage[LAST:FIRST]),
-      .read_tile      (read_tile[LAST:FIRST]),
-      .read_word      (read_word[LAST:FIRST]),
-      .inject_select  (inject_select[LAST:FIRST]),
-      .inject_mask    (inject_mask),
-      .inject_taken   (inject_taken[branch]),
-      .stage_valid    (branch_stage_valid[branch]),
-      .stage_select   (branch_stage_select[branch]),
-      .stage_word     (branch_stage_word[branch]),
-      .corrected      (branch_corrected[branch]),
-      .uncorrectable  (branch_uncorrectable[branch])
+      .clk                  (clk),
+      .reset_n              (core_reset_n),
+      .scan_en              (scan_en),
+      .record_valid         (dispatch_valid[branch]),
+      .record               (dispatch_record),
+      .record_ready         (dispatch_ready[branch]),
+      .busy                 (branch_busy[branch]),
+      .last_write           (branch_last_write[branch]),
+      .stage_read           (stage_read[LAST:FIRST]),
+      .stage_slot           (read_slot),
+      .access_valid         (access_valid[LAST:FIRST]),
+      .access_write         (access_write[branch]),
+      .access_address       (access_address[branch]),
+      .access_data          (access_data[branch]),
+      .read_valid           (read_valid[LAST:FIRST]),
+      .read_select          (read_select[LAST:FIRST]),
+      .read_stage           (read_stage[LAST:FIRST]),
+      .read_tile            (read_tile[LAST:FIRST]),
+      .read_word            (read_word[LAST:FIRST]),
+      .inject_select        (inject_select[LAST:FIRST]),
+      .inject_mask          (inject_mask),
+      .inject_taken         (inject_taken[branch]),
+      .stage_valid          (branch_stage_valid[branch]),
+      .stage_select         (branch_stage_select[branch]),
+      .stage_word           (branch_stage_word[branch]),
+      .corrected            (branch_corrected[branch]),
+      .uncorrectable        (branch_uncorrectable[branch]),
+      .uncorrectable_source (branch_uncorrectable_source[branch]),
+      .uncorrectable_bank   (branch_uncorrectable_bank[branch]),
+      .uncorrectable_tile   (branch_uncorrectable_tile[branch]),
+      .uncorrectable_slot   (branch_uncorrectable_slot[branch])
     );
 
     mossbank_row_branch u_row_branch (
@@ -369,4 +394,79 @@
     end
   end
 
+  // ==========================================================================
+  // Uncorrectable word capture
+  // ==========================================================================
+
+  logic                          capture_clear;
+  logic                          capture_empty;
+  logic                          any_flagged;
+  logic                          several_flagged;
+  logic [ROW_BRANCHES-1:0][10:0] flagged_capture;
+  logic [10:0]                   lowest_capture;
+
+  logic                          capture_valid;
+  logic                          capture_further;
+  logic                          capture_source;
+  logic [1:0]                    capture_bank;
+  logic [7:0]                    capture_address;
+
+  // A clear acts ahead of a word met in its own cycle, which is then captured.
+  assign capture_clear   = event_valid && event_kind;
+  assign capture_empty   = capture_clear || !capture_valid;
+  assign any_flagged     = |branch_uncorrectable;
+  assign several_flagged = uncorrectable_sum > COUNT_STEP_BITS'(1);
+
+  // Source, bank and word address of each branch's flagged word
+  always_comb begin
+    for (int branch = 0; branch < ROW_BRANCHES; branch++) begin
+      flagged_capture[branch] = {branch_uncorrectable_source[branch],
+                                 2'(branch * BANKS_PER_BRANCH + int'(branch_uncorrectable_bank[branch])),
+                                 branch_uncorrectable_slot[branch],
+                                 branch_uncorrectable_tile[branch]};
+    end
+  end
+
+  // The lowest flagged branch holds the lower bank. The last branch needs no
+  // test, because the fields are taken only when some branch is flagged.
+  always_comb begin
+    lowest_capture = flagged_capture[ROW_BRANCHES-1];
+    for (int branch = ROW_BRANCHES - 2; branch >= 0; branch--) begin
+      if (branch_uncorrectable[branch]) begin
+        lowest_capture = flagged_capture[branch];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      capture_valid   <= 1'b0;
+      capture_further <= 1'b0;
+    end else if (capture_empty) begin
+      capture_valid   <= any_flagged;
+      capture_further <= several_flagged;
+    end else if (any_flagged) begin
+      capture_further <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      capture_source  <= 1'b0;
+      capture_bank    <= '0;
+      capture_address <= '0;
+    end else if (capture_empty && any_flagged) begin
+      capture_source  <= lowest_capture[10];
+      capture_bank    <= lowest_capture[9:8];
+      capture_address <= lowest_capture[7:0];
+    end else if (capture_clear) begin
+      capture_source  <= 1'b0;
+      capture_bank    <= '0;
+      capture_address <= '0;
+    end
+  end
+
+  assign uncorrectable_capture = {capture_valid, capture_further, 1'b0, capture_source, 2'd0,
+                                  capture_bank, capture_address};
+
 endmodule
diff -ruN a/rtl/mossbank_ring_node.sv b/rtl/mossbank_ring_node.sv
--- a/rtl/mossbank_ring_node.sv
+++ b/rtl/mossbank_ring_node.sv
@@ -5,7 +5,8 @@
 module mossbank_ring_node #(
   parameter int                        CONFIG_REGS      = 3,
   parameter int                        STATUS_REGS      = 3,
-  parameter logic [16*CONFIG_REGS-1:0] CONFIG_READ_MASK = '1
+  parameter logic [16*CONFIG_REGS-1:0] CONFIG_READ_MASK = '1,
+  parameter bit                        CLEAR_EVENT      = 1'b0
 ) (
   // Ring domain
   input  logic                        ring_clk,
@@ -19,6 +20,7 @@
   input  logic                        clk,
   input  logic                        core_reset_n,
   output logic                        event_valid,
+  output logic                        event_kind,
   output logic [16*CONFIG_REGS-1:0]   event_config,
   input  logic [16*STATUS_REGS-1:0]   status
 );
@@ -32,6 +34,7 @@
   localparam int         ANSWERED_BIT          = 11;
   localparam int         REFUSED_BIT           = 10;
   localparam logic [4:0] EVENT_ADDRESS         = 5'h08;
+  localparam logic [4:0] CLEAR_ADDRESS         = 5'h09;
   localparam logic [4:0] STATUS_ADDRESS        = 5'h10;
   localparam logic [4:0] REFUSED_COUNT_ADDRESS = 5'h1F;
 
@@ -100,6 +103,7 @@
   logic [2:0] hop;
   logic       take;
   logic       event_write;
+  logic       event_clear;
   logic       event_ready;
   logic       event_start;
   logic       event_refused;
@@ -109,11 +113,16 @@
   assign data_word     = ring_reset_n && ring_in_valid && data_phase;
   assign hop           = ring_in_data[HOP_LSB +: 3];
   assign take          = command_word && (hop == 3'd0) && !ring_in_data[ANSWERED_BIT];
-  assign event_write   = take && ring_in_data[WRITE_BIT] && (ring_in_data[4:0] == EVENT_ADDRESS);
+  assign event_write   = take && ring_in_data[WRITE_BIT]
+                      && (ring_in_data[4:0] == EVENT_ADDRESS
+                          || (CLEAR_EVENT && ring_in_data[4:0] == CLEAR_ADDRESS));
   assign event_ready   = link_open && (event_request == event_acknowledge_seen);
   assign event_start   = event_write && event_ready;
   assign event_refused = event_write && !event_ready;
 
+  // The clear's address differs from the arm's in bit 0 alone
+  assign event_clear = CLEAR_EVENT && ring_in_data[0];
+
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_n) begin
       ring_out_valid <= 1'b0;
@@ -164,6 +173,10 @@
 
   // Event request
   logic [16*CONFIG_REGS-1:0] event_hold;
+  // A node without the clear never reads the kind.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic                      event_kind_hold;
+  /* verilator lint_on UNUSEDSIGNAL */
 
   always_ff @(posedge ring_clk) begin
     if (ring_clear) begin
@@ -173,12 +186,23 @@
     end
   end
 
+  // A clear carries no values, so only an arm loads the configuration word.
   always_ff @(posedge ring_clk) begin
-    if (event_start) begin
+    if (event_start && !event_clear) begin
       event_hold <= config_flat;
     end
   end
 
+  if (CLEAR_EVENT) begin : g_clear_hold
+    always_ff @(posedge ring_clk) begin
+      if (event_start) begin
+        event_kind_hold <= event_clear;
+      end
+    end
+  end else begin : g_arm_hold
+    assign event_kind_hold = 1'b0;
+  end
+
   // Status copies
   logic [16*STATUS_REGS-1:0] status_hold;
   logic [16*STATUS_REGS-1:0] status_copy;
@@ -312,6 +336,16 @@
     end
   end
 
+  if (CLEAR_EVENT) begin : g_clear_kind
+    always_ff @(posedge clk) begin
+      if (event_perform) begin
+        event_kind <= event_kind_hold;
+      end
+    end
+  end else begin : g_arm_kind
+    assign event_kind = 1'b0;
+  end
+
   // Status refresh
   logic status_send;
 
