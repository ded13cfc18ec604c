diff -ruN a/tb/seedsnipe_fec_c6_tb.sv b/tb/seedsnipe_fec_c6_tb.sv
--- a/tb/seedsnipe_fec_c6_tb.sv
+++ b/tb/seedsnipe_fec_c6_tb.sv
@@ -33,7 +33,7 @@
 
   localparam [31:0] ID_VALUE = 32'h5EED_FEC1;
   localparam [31:0] CONTROL_RESET = 32'h0000_0122;
-  localparam [31:0] CONTROL_FIELDS = 32'h0000_0137;
+  localparam [31:0] CONTROL_FIELDS = 32'h0000_0337;
   localparam [1:0] RESP_OKAY = 2'd0;
   localparam [1:0] RESP_SLVERR = 2'd2;
 
@@ -203,6 +203,7 @@
   reg [35:0] cfg_mem [0:0];
   string case_name;
   string case_dir;
+  string chained_case_dir = "";             // +then_cases, once the chained tests start
   integer n_lines = 0;
   integer n_beats = 0;
   integer n_codewords = 0;
@@ -227,6 +228,8 @@
 
       if (!$value$plusargs("cases=%s", case_dir))
         case_dir = "tests/cases";
+      if (chained_case_dir != "")
+        case_dir = chained_case_dir;
       $readmemh({case_dir, "/", name, ".stim.hex"}, stim_mem);
       $readmemh({case_dir, "/", name, ".out.hex"}, out_mem);
       $readmemh({case_dir, "/", name, ".anchor.hex"}, anchor_mem);
@@ -1040,7 +1043,7 @@
       axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hC, RESP_OKAY);
       expect_register(ADDR_CONTROL, 32'h0000_0037, "CONTROL after bytes 2 and 3 of all ones");
       axi_write(ADDR_CONTROL, 32'hFFFF_FEC8, 4'hF, RESP_OKAY);
-      expect_register(ADDR_CONTROL, 32'h0000_0000, "CONTROL after 0xFFFFFEC8");
+      expect_register(ADDR_CONTROL, 32'h0000_0200, "CONTROL after 0xFFFFFEC8");
 
       // low address bits
       axi_write(ADDR_CONTROL | 12'h003, 32'h0000_0115, 4'hF, RESP_OKAY);
@@ -1407,6 +1410,395 @@
     end
   endtask
 
+  // BYPASS CORRECTION
+  // A plan line places a CONTROL write (kind 1) or a cfg reset (kind 2)
+  // against the output: its edge comes `lead` core_clk cycles ahead of the
+  // cycle of the first beat of RS codeword `codeword`. That edge is a
+  // cfg_clk edge, the one that ends the write handshake or the first one
+  // that samples the reset pin low.
+  localparam [31:0] CONTROL_BYPASS = 32'h0000_0322;
+  localparam integer MAX_EVENTS = 16;
+  localparam [3:0] PLAN_WRITE = 4'd1;
+  localparam [3:0] PLAN_CFG_RESET = 4'd2;
+  localparam integer INNER_READ_LEAD = 80;   // core_clk cycles from the CNT_INNER read to a cfg reset
+
+  reg [72:0] plan_mem [0:MAX_EVENTS-1];
+  reg [35:0] after_mem [0:COUNTERS-1];
+  integer n_events = 0;
+  reg [31:0] control_shadow = 32'd0;
+  reg [31:0] inner_before = 32'd0;
+  integer inner_read_edge = 0;
+
+  task automatic load_plan(input string name);
+    integer i;
+    begin
+      for (i = 0; i < MAX_EVENTS; i = i + 1)
+        plan_mem[i] = {1'b1, 72'd0};
+      $readmemh({case_dir, "/", name, ".plan.hex"}, plan_mem);
+      n_events = 0;
+      while (n_events < MAX_EVENTS && !plan_mem[n_events][72])
+        n_events = n_events + 1;
+      if (n_events == 0 || n_events == MAX_EVENTS)
+        fail($sformatf("case %s: plan missing, empty or too long (%0d events)", name, n_events));
+      for (i = 0; i < n_events; i = i + 1) begin
+        if (plan_mem[i][63:48] >= n_codewords)
+          fail($sformatf("case %s: plan event %0d names RS codeword %0d of %0d", name, i, plan_mem[i][63:48], n_codewords));
+        if (plan_mem[i][71:68] != PLAN_WRITE && plan_mem[i][71:68] != PLAN_CFG_RESET)
+          fail($sformatf("case %s: plan event %0d has kind %0d", name, i, plan_mem[i][71:68]));
+      end
+    end
+  endtask
+
+  task automatic load_after(input string name);
+    integer k;
+    begin
+      for (k = 0; k < COUNTERS; k = k + 1)
+        after_mem[k] = {1'b1, 35'd0};
+      $readmemh({case_dir, "/", name, ".after.hex"}, after_mem);
+      for (k = 0; k < COUNTERS; k = k + 1)
+        if (after_mem[k][35])
+          fail($sformatf("case %s: counter file after the cfg reset has fewer than %0d lines", name, COUNTERS));
+    end
+  endtask
+
+  function automatic integer plan_lead(input integer i);
+    plan_lead = $signed(plan_mem[i][47:32]);
+  endfunction
+
+  // Core edge of event i, counted from the edge that samples line 0
+  function automatic integer plan_offset(input integer i);
+    plan_offset = anchor_mem[plan_mem[i][63:48]][31:0] + param_latency - 1 - plan_lead(i);
+  endfunction
+
+  function automatic [31:0] written_control(input [31:0] old, input [31:0] data, input [3:0] strobe);
+    integer b;
+    begin
+      written_control = old;
+      for (b = 0; b < 4; b = b + 1)
+        if (strobe[b])
+          written_control[8*b +: 8] = data[8*b +: 8];
+      written_control = written_control & CONTROL_FIELDS;
+    end
+  endfunction
+
+  // The handshake of a write whose valids rise in the high phase after cfg
+  // edge T - 2 falls on edge T.
+  task automatic place_write(input integer i, input integer edge_core);
+    integer target;
+    begin
+      target = (edge_core + 1) / 2;
+      if (edge_core % 2 != 1)
+        fail($sformatf("plan event %0d at core edge %0d falls between cfg_clk edges", i, edge_core));
+      if (cfg_edge >= target - 3)
+        fail($sformatf("plan event %0d at cfg edge %0d comes too soon (now %0d)", i, target, cfg_edge));
+      while (cfg_edge < target - 3 || cfg_clk !== 1'b1)
+        @(negedge core_clk);
+      axi_write(ADDR_CONTROL, plan_mem[i][31:0], plan_mem[i][67:64], RESP_OKAY);
+      if (write_handshake_edge != target)
+        fail($sformatf("plan event %0d: CONTROL write at cfg edge %0d, want %0d", i, write_handshake_edge, target));
+      $display("NOTE plan event %0d: CONTROL write 0x%08h strobe %01h at core edge %0d, %0d cycles ahead of RS codeword %0d",
+               i, plan_mem[i][31:0], plan_mem[i][67:64], 2 * write_handshake_edge - 1, plan_lead(i), plan_mem[i][63:48]);
+      control_shadow = written_control(control_shadow, plan_mem[i][31:0], plan_mem[i][67:64]);
+      expect_register(ADDR_CONTROL, control_shadow, $sformatf("CONTROL after plan event %0d", i));
+    end
+  endtask
+
+  // The pin falls just before the event's edge. CNT_INNER is read shortly
+  // before, to bound the inner codewords that the reset loses.
+  task automatic place_cfg_reset(input integer i, input integer edge_core);
+    begin
+      if (edge_core % 2 != 1)
+        fail($sformatf("plan event %0d at core edge %0d falls between cfg_clk edges", i, edge_core));
+      if (core_edge >= edge_core - INNER_READ_LEAD)
+        fail($sformatf("plan event %0d at core edge %0d comes too soon (now %0d)", i, edge_core, core_edge));
+      while (core_edge < edge_core - INNER_READ_LEAD)
+        @(negedge core_clk);
+      axi_read(counter_address(CNT_INNER), inner_before, RESP_OKAY);
+      inner_read_edge = core_edge;
+      if (core_edge >= edge_core - 1)
+        fail($sformatf("plan event %0d: CNT_INNER read ends at core edge %0d, after the reset", i, core_edge));
+      while (core_edge < edge_core - 1)
+        @(negedge core_clk);
+      cfg_rst_n = 1'b0;
+      $display("NOTE plan event %0d: cfg_rst_n falls before core edge %0d, %0d cycles ahead of RS codeword %0d",
+               i, edge_core, plan_lead(i), plan_mem[i][63:48]);
+      cfg_reset_end(8);
+      control_shadow = CONTROL_RESET;
+      expect_register(ADDR_CONTROL, CONTROL_RESET, $sformatf("CONTROL after the cfg reset of plan event %0d", i));
+    end
+  endtask
+
+  task automatic play_plan(input integer started);
+    integer i;
+    begin
+      while (exp_id == started)
+        @(negedge core_clk);
+      for (i = 0; i < n_events; i = i + 1)
+        if (plan_mem[i][71:68] == PLAN_WRITE)
+          place_write(i, exp_t0 + plan_offset(i));
+        else
+          place_cfg_reset(i, exp_t0 + plan_offset(i));
+    end
+  endtask
+
+  // Line 0 is sampled at core edge x + 2 when play_lines starts after the
+  // falling edge of edge x. One cycle more moves every event to a cfg_clk
+  // edge, since the plan keeps them all on one phase.
+  task automatic play_case_with_plan;
+    integer started;
+    begin
+      @(negedge core_clk);
+      if ((core_edge + 2 + plan_offset(0)) % 2 != 1)
+        @(negedge core_clk);
+      started = exp_id;
+      fork
+        play_lines(0, n_lines);
+        play_plan(started);
+      join
+    end
+  endtask
+
+  // Words 13 to 15 follow the counters but lie outside the map.
+  task automatic writes_outside_map_hold(input string what);
+    integer k;
+    begin
+      save_counters;
+      for (k = 0; k < 3; k = k + 1)
+        axi_write(12'h034 + 12'(4 * k), 32'd0, 4'hF, RESP_SLVERR);
+      read_counters;
+      for (k = 0; k < COUNTERS; k = k + 1)
+        if (counter_value[k] !== counter_before[k])
+          fail($sformatf("%s: %s moved from %0d to %0d with writes outside the map", what, counter_name(k),
+                         counter_before[k], counter_value[k]));
+    end
+  endtask
+
+  // Each counter is cleared alone, from the last to the first, and every
+  // other counter must hold.
+  task automatic clear_each_counter(input string what);
+    integer j;
+    integer k;
+    begin
+      writes_outside_map_hold(what);
+      save_counters;
+      for (j = COUNTERS - 1; j >= 0; j = j - 1) begin
+        axi_write(counter_address(j), 32'd0, 4'hF, RESP_OKAY);
+        read_counters;
+        for (k = 0; k < COUNTERS; k = k + 1)
+          if (counter_value[k] !== ((k >= j) ? 32'd0 : counter_before[k]))
+            fail($sformatf("%s: %s = %0d after clearing %s, want %0d", what, counter_name(k), counter_value[k],
+                           counter_name(j), (k >= j) ? 0 : counter_before[k]));
+      end
+    end
+  endtask
+
+  // The monitor fails any ready that rises while only one valid is high.
+  task automatic axi_write_one_valid_first(input [31:0] data, input integer address_first);
+    reg [1:0] resp;
+    begin
+      cfg_mid;
+      s_axi_awaddr = ADDR_CONTROL;
+      s_axi_wdata = data;
+      s_axi_wstrb = 4'hF;
+      if (address_first != 0)
+        s_axi_awvalid = 1'b1;
+      else
+        s_axi_wvalid = 1'b1;
+      repeat (4)
+        cfg_mid;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+      wait_write_handshake;
+      wait_write_response(resp);
+      if (resp != RESP_OKAY)
+        fail($sformatf("write 0x%08h with one valid first: response %0d", data, resp));
+      expect_register(ADDR_CONTROL, data & CONTROL_FIELDS, "CONTROL after a write with one valid first");
+    end
+  endtask
+
+  // Every codeword is sent uncorrected, and flagged where the decoder finds
+  // an error. After a core reset the bit must still be set, and a cfg reset
+  // in idle must clear it and every counter.
+  task automatic run_bypass;
+    integer k;
+    begin
+      run_case("bypass");
+      if (case_control != CONTROL_BYPASS)
+        fail("bypass: the case does not set BYPASS_CORRECT");
+      core_reset_between;
+      expect_register(ADDR_CONTROL, CONTROL_BYPASS, "CONTROL after a core reset");
+      clear_counters;
+      play_lines(0, n_lines);
+      drain_case;
+      check_counts("counters after case bypass again, with CONTROL kept through a core reset");
+      check_counters_hold(1000, "after bypass");
+      writes_outside_map_hold("after bypass");
+
+      cfg_reset_start;
+      cfg_reset_end(8);
+      expect_register(ADDR_CONTROL, CONTROL_RESET, "CONTROL after a cfg reset in idle");
+      read_counters;
+      for (k = 0; k < COUNTERS; k = k + 1)
+        if (counter_value[k] !== 32'd0)
+          fail($sformatf("%s = %0d after a cfg reset in idle, %0d before it", counter_name(k), counter_value[k],
+                         counts_mem[k][31:0]));
+
+      axi_write_one_valid_first(CONTROL_BYPASS, 1);
+      axi_write_one_valid_first(CONTROL_RESET, 0);
+    end
+  endtask
+
+  task automatic run_bypass_write;
+    begin
+      load_case("bypass_write");
+      load_plan("bypass_write");
+      set_control(case_control);
+      control_shadow = case_control & CONTROL_FIELDS;
+      clear_counters;
+      play_case_with_plan;
+      drain_case;
+      check_counts("counters after case bypass_write");
+      expect_register(ADDR_STATUS, 32'h0000_0001, "STATUS after case bypass_write");
+      clear_each_counter("after bypass_write");
+    end
+  endtask
+
+  // The reset clears CONTROL and the counters. The RS counters must then
+  // hold exactly the codewords sent after it. The inner counters are held to
+  // bounds, as in the resets run. The bypass_cfgedge case then puts two cfg
+  // resets 9 and 10 cycles ahead of a first beat, where its counters can only
+  // be bounded.
+  task automatic run_bypass_cfgreset;
+    integer k;
+    integer slack;
+    begin
+      load_case("bypass_cfgreset");
+      load_plan("bypass_cfgreset");
+      load_after("bypass_cfgreset");
+      set_control(case_control);
+      control_shadow = case_control & CONTROL_FIELDS;
+      clear_counters;
+      play_case_with_plan;
+      drain_case;
+      read_counters;
+      for (k = 0; k < COUNTERS; k = k + 1)
+        if (k == CNT_INNER || k == CNT_UNSAT || k == CNT_FRAMING || k == CNT_SLIPS) begin
+          if (counter_value[k] > after_mem[k][31:0])
+            fail($sformatf("%s = %0d after the cfg reset, more than the %0d of the whole case",
+                           counter_name(k), counter_value[k], after_mem[k][31:0]));
+        end else if (counter_value[k] !== after_mem[k][31:0]) begin
+          fail($sformatf("counters after the cfg reset in bypass_cfgreset: %s = %0d, want %0d",
+                         counter_name(k), counter_value[k], after_mem[k][31:0]));
+        end
+      slack = (2 * cfg_release_edge - 1 - inner_read_edge) / 12 + 2;
+      if (inner_before == 0)
+        fail("CNT_INNER was 0 before the cfg reset, it clears nothing");
+      if (counter_value[CNT_INNER] + inner_before > counts_mem[CNT_INNER][31:0])
+        fail($sformatf("CNT_INNER %0d after cfg reset and %0d before it exceed the %0d decoded",
+                       counter_value[CNT_INNER], inner_before, counts_mem[CNT_INNER][31:0]));
+      if (counter_value[CNT_INNER] + inner_before + slack < counts_mem[CNT_INNER][31:0])
+        fail($sformatf("CNT_INNER %0d after cfg reset: more than %0d events lost", counter_value[CNT_INNER], slack));
+      expect_register(ADDR_STATUS, 32'h0000_0001, "STATUS after case bypass_cfgreset");
+
+      core_reset_between;
+      load_case("bypass_cfgedge");
+      load_plan("bypass_cfgedge");
+      set_control(case_control);
+      control_shadow = case_control & CONTROL_FIELDS;
+      clear_counters;
+      play_case_with_plan;
+      drain_case;
+      read_counters;
+      for (k = 0; k < COUNTERS; k = k + 1)
+        if (counter_value[k] > counts_mem[k][31:0])
+          fail($sformatf("%s = %0d after the cfg resets of bypass_cfgedge, more than the %0d of the whole case",
+                         counter_name(k), counter_value[k], counts_mem[k][31:0]));
+      expect_register(ADDR_STATUS, 32'h0000_0001, "STATUS after case bypass_cfgedge");
+    end
+  endtask
+
+  // CHAINED TESTS
+  // Each test named by +then starts as a run does, so the AXI pacing and
+  // the state that the tests keep between steps are put back to their
+  // values at time zero. Both pins fall in the low phase of cfg_clk, so the
+  // next core_clk edge is a cfg_clk edge, as at time zero.
+  task automatic restart_run;
+    begin
+      @(negedge core_clk);
+      while (cfg_clk !== 1'b0)
+        @(negedge core_clk);
+      core_rst_n = 1'b0;
+      cfg_rst_n = 1'b0;
+      transactions = 0;
+      play_line = 0;
+      n_events = 0;
+      control_shadow = 32'd0;
+      inner_before = 32'd0;
+      inner_read_edge = 0;
+      reset_both;
+      read_params;
+    end
+  endtask
+
+  // resets starts from a reset sequence of its own, and sustained and idle
+  // print the figures of their run, so none of them can follow another test.
+  task automatic run_chained(input string name);
+    begin
+      $display("NOTE then %s on %s", name, chained_case_dir);
+      if (name == "resets" || name == "sustained" || name == "idle") begin
+        fail($sformatf("+then: %s runs only as a run of its own", name));
+      end else begin
+        restart_run;
+        if (name == "threshold")
+          run_threshold;
+        else if (name == "registers")
+          run_registers;
+        else if (name == "framelock")
+          run_framelock;
+        else if (name == "noisy")
+          run_noisy;
+        else if (name == "corrlist")
+          run_corrlist;
+        else if (name == "bypass")
+          run_bypass;
+        else if (name == "bypass_write")
+          run_bypass_write;
+        else if (name == "bypass_cfgreset")
+          run_bypass_cfgreset;
+        else if (name == "bypass_lock") begin
+          run_single("bypass_lock");
+          clear_each_counter("after bypass_lock");
+        end
+        else if (name == "gaps" || name == "erasures" || name == "malformed" || name == "short")
+          run_single(name);
+        else
+          fail($sformatf("+then: unknown test %s", name));
+      end
+    end
+  endtask
+
+  task automatic run_then_tests;
+    string names;
+    string folder;
+    integer first;
+    integer i;
+    begin
+      if ($value$plusargs("then=%s", names)) begin
+        if (!$value$plusargs("then_cases=%s", folder) || folder == "") begin
+          fail("+then without +then_cases, no case folder for the chained tests");
+        end else begin
+          chained_case_dir = folder;
+          first = 0;
+          for (i = 0; i <= names.len(); i = i + 1)
+            if (i == names.len() || names.getc(i) == ",") begin
+              run_chained(names.substr(first, i - 1));
+              first = i + 1;
+            end
+        end
+      end
+    end
+  endtask
+
   // MAIN
   string test_name;
 
@@ -1451,6 +1843,16 @@
         run_noisy;
       else if (test_name == "corrlist")
         run_corrlist;
+      else if (test_name == "bypass")
+        run_bypass;
+      else if (test_name == "bypass_write")
+        run_bypass_write;
+      else if (test_name == "bypass_cfgreset")
+        run_bypass_cfgreset;
+      else if (test_name == "bypass_lock") begin
+        run_single("bypass_lock");
+        clear_each_counter("after bypass_lock");
+      end
       else if (test_name == "gaps" || test_name == "erasures" || test_name == "malformed" ||
                test_name == "short")
         run_single(test_name);
@@ -1458,6 +1860,8 @@
         fail($sformatf("unknown test %s", test_name));
     end
 
+    run_then_tests;
+
     // LATENCY
     if (lat_count == 0) begin
       fail("no RS codeword came out, latency not measured");
