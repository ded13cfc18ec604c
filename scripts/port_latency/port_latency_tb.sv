`timescale 1ns/1ps

module port_latency_tb;

  parameter integer CORES = 3;
  parameter integer CODEWORDS = 48;

  localparam integer LOOKBACK = 24;           // cycles of collected beats kept for matching
  localparam integer MATCH_WINDOW = 40;       // cycles a dealt codeword may take to reach a bank

  // DUT PORTS
  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg [239:0] llr_data = 240'd0;
  reg llr_valid = 1'b0;
  reg llr_start = 1'b0;

  // Outputs stay open, because only internal signals are watched.
  seedsnipe_fec #(
    .CORES(CORES)
  ) dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_start(llr_start),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_rready(1'b1),
    .scan_en(1'b0),
    .scan_in(16'd0)
  );

  // CLOCKS
  integer cycle = 0;
  integer errors = 0;

  always #5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cfg_clk <= ~cfg_clk;
    cycle <= cycle + 1;
  end

  // RESULTS
  // Kind 0 is the deal, from dl_first to the bank write, and kind 1 the
  // collect, from a core beat to the buffer write.
  integer samples [0:1][0:CORES-1];
  integer lowest [0:1][0:CORES-1];
  integer highest [0:1][0:CORES-1];
  integer dealt = 0;

  task automatic record(input integer kind, input integer core, input integer latency);
    begin
      $display("LATENCY %0s core %0d cycle %0d cycles %0d", kind == 0 ? "deal" : "collect", core, cycle, latency);
      if (samples[kind][core] == 0 || latency < lowest[kind][core])
        lowest[kind][core] = latency;
      if (samples[kind][core] == 0 || latency > highest[kind][core])
        highest[kind][core] = latency;
      samples[kind][core] = samples[kind][core] + 1;
    end
  endtask

  initial begin : clear_results
    integer k;
    for (k = 0; k < CORES; k = k + 1) begin
      samples[0][k] = 0;
      samples[1][k] = 0;
    end
  end

  // DEAL SIDE
  // Group 0 of codeword k carries the tag (k mod 15) + 1 in all 48 lanes. A
  // positive constant enters the banks unchanged in pass 1, so the first bank
  // word of 16 equal entries, each the tag with zeros above it, marks that
  // codeword's first write. An entry is 7 bits at CORES = 3 and 10 bits above.
  localparam ENTRY = (CORES > 3) ? 10 : 7;
  integer deal_cycle [1:15];
  reg deal_pending [1:15];

  function automatic [16*ENTRY-1:0] tagged_word(input [4:0] tag);
    integer r;
    begin
      for (r = 0; r < 16; r = r + 1)
        tagged_word[ENTRY*r +: ENTRY] = {{(ENTRY-5){1'b0}}, tag};
    end
  endfunction

  initial begin : clear_deal
    integer k;
    for (k = 1; k <= 15; k = k + 1)
      deal_pending[k] = 1'b0;
  end

  always @(negedge core_clk) begin : deal_input
    integer tag;
    if (dut.u_crossbar.dl_valid && dut.u_crossbar.dl_first) begin
      tag = dut.u_crossbar.dl_data[4:0];
      if (tag < 1 || tag > 15 || deal_pending[tag]) begin
        $display("ERROR cycle %0d: dl_first with tag %0d that is out of range or still in flight", cycle, tag);
        errors = errors + 1;
      end else begin
        deal_cycle[tag] = cycle;
        deal_pending[tag] = 1'b1;
      end
    end
  end

  always @(negedge core_clk) begin : deal_timeout
    integer tag;
    for (tag = 1; tag <= 15; tag = tag + 1)
      if (deal_pending[tag] && cycle - deal_cycle[tag] > MATCH_WINDOW) begin
        $display("ERROR cycle %0d: codeword with tag %0d from cycle %0d reached no bank", cycle, tag, deal_cycle[tag]);
        errors = errors + 1;
        deal_pending[tag] = 1'b0;
      end
  end

  genvar core;
  genvar set;
  generate
    for (core = 0; core < CORES; core = core + 1) begin : gen_core_probe
      for (set = 0; set < 2; set = set + 1) begin : gen_set_probe
        always @(negedge core_clk) begin : bank_write
          integer tag;
          if (dut.gen_core[core].u_core.gen_set[set].gen_lane[2].u_post_bank.ce &&
              dut.gen_core[core].u_core.gen_set[set].gen_lane[2].u_post_bank.we) begin
            for (tag = 1; tag <= 15; tag = tag + 1)
              if (deal_pending[tag] &&
                  dut.gen_core[core].u_core.gen_set[set].gen_lane[2].u_post_bank.wdata[16*ENTRY-1:0] == tagged_word(tag[4:0])) begin
                record(0, core, cycle - deal_cycle[tag]);
                dealt = dealt + 1;
                deal_pending[tag] = 1'b0;
              end
          end
        end
      end
    end
  endgenerate

  // COLLECT SIDE
  // Every 16-bit chunk of a core beat is kept with its cycle and core. A
  // buffer word is matched to the beat that delivered its last chunk, and
  // words with a chunk value seen twice in the lookback are not counted.
  integer collected = 0;
  integer ambiguous = 0;
  reg [15:0] history_chunk [0:3*LOOKBACK*8-1];
  integer history_cycle [0:3*LOOKBACK*8-1];
  integer history_core [0:3*LOOKBACK*8-1];
  integer history_next = 0;

  always @(negedge core_clk) begin : collect_input
    integer c;
    integer i;
    for (c = 0; c < CORES; c = c + 1)
      if (dut.u_crossbar.cr_valid[c])
        for (i = 0; i < 3; i = i + 1) begin
          history_chunk[history_next] = dut.u_crossbar.cr_data[48*c + 16*i +: 16];
          history_cycle[history_next] = cycle;
          history_core[history_next] = c;
          history_next = (history_next + 1) % (3*LOOKBACK*8);
        end
  end

  task automatic match_word(input [63:0] word);
    integer slot;
    integer entry;
    integer hits;
    integer latest;
    integer latest_core;
    integer found_cycle;
    integer found_core;
    reg clear;
    begin
      clear = 1'b1;
      latest = -1;
      latest_core = -1;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        hits = 0;
        for (entry = 0; entry < 3*LOOKBACK*8; entry = entry + 1)
          if (history_cycle[entry] >= cycle - LOOKBACK && history_chunk[entry] == word[16*slot +: 16]) begin
            hits = hits + 1;
            found_cycle = history_cycle[entry];
            found_core = history_core[entry];
          end
        if (hits != 1) begin
          clear = 1'b0;
        end else if (found_cycle > latest) begin
          latest = found_cycle;
          latest_core = found_core;
        end
      end
      if (!clear) begin
        ambiguous = ambiguous + 1;
      end else begin
        record(1, latest_core, cycle - latest);
        collected = collected + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin : buffer_write
    if (dut.u_rs.u_buffer_even.wen)
      match_word(dut.u_rs.u_buffer_even.wdata);
    if (dut.u_rs.u_buffer_odd.wen)
      match_word(dut.u_rs.u_buffer_odd.wdata);
  end

  // STIMULUS
  // Codewords back to back, then with gaps of 1 to 13 cycles so that they
  // fall on every phase of the window.
  initial begin : stimulus
    integer k;
    integer beat;
    integer lane;
    integer gap;
    integer seed;
    integer entry;
    seed = 1;
    for (entry = 0; entry < 3*LOOKBACK*8; entry = entry + 1)
      history_cycle[entry] = -1000000;

    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);

    for (k = 0; k < CODEWORDS; k = k + 1) begin
      for (beat = 0; beat < 12; beat = beat + 1) begin
        llr_valid <= 1'b1;
        llr_start <= (beat == 0);
        for (lane = 0; lane < 48; lane = lane + 1)
          llr_data[5*lane +: 5] <= (beat == 0) ? 5'((k % 15) + 1) : 5'($random(seed));
        @(posedge core_clk);
      end
      llr_valid <= 1'b0;
      llr_start <= 1'b0;
      gap = (k < CODEWORDS / 2) ? 0 : 1 + (k % 13);
      repeat (gap) @(posedge core_clk);
    end

    repeat (120 * CORES + 200) @(posedge core_clk);

    if (dealt != CODEWORDS) begin
      $display("ERROR %0d of %0d codewords matched at a bank", dealt, CODEWORDS);
      errors = errors + 1;
    end
    for (k = 0; k < CORES; k = k + 1) begin
      if (samples[0][k] == 0 || samples[1][k] == 0) begin
        $display("ERROR core %0d: %0d deal and %0d collect latencies measured", k, samples[0][k], samples[1][k]);
        errors = errors + 1;
      end else begin
        $display("SUMMARY deal core %0d min %0d max %0d count %0d", k, lowest[0][k], highest[0][k], samples[0][k]);
        $display("SUMMARY collect core %0d min %0d max %0d count %0d", k, lowest[1][k], highest[1][k], samples[1][k]);
      end
    end
    $display("SUMMARY buffer words %0d matched, %0d with a repeated chunk left out", collected, ambiguous);
    if (errors == 0)
      $display("LATENCY BENCH DONE");
    else
      $display("LATENCY BENCH ERRORS %0d", errors);
    $finish;
  end

endmodule
