// Shift mode flush of every scan chain of the stitched netlist.
`timescale 1ns/10ps
module scan_shift_tb;

    localparam HALF_PERIOD = 2.5;     // 200 MHz on both clock pins
    localparam CHAINS = 16;
    localparam MAX_LENGTH = 2400;
    localparam EXTRA_BITS = 200;
    localparam MAX_BITS = 2 * MAX_LENGTH + EXTRA_BITS;
    localparam REPORTED_ERRORS = 4;

    reg          core_clk;
    reg          cfg_clk;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    wire [79:0]  dec_data;
    wire         dec_valid;
    wire         dec_start;
    wire         dec_uncorrectable;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;

    seedsnipe_fec dut (
        .core_clk          (core_clk),
        .cfg_clk           (cfg_clk),
        .core_rst_n        (1'b1),
        .cfg_rst_n         (1'b1),
        .llr_data          (240'd0),
        .llr_valid         (1'b0),
        .llr_start         (1'b0),
        .dec_data          (dec_data),
        .dec_valid         (dec_valid),
        .dec_start         (dec_start),
        .dec_uncorrectable (dec_uncorrectable),
        .s_axi_awaddr      (12'd0),
        .s_axi_awvalid     (1'b0),
        .s_axi_awready     (s_axi_awready),
        .s_axi_wdata       (32'd0),
        .s_axi_wstrb       (4'd0),
        .s_axi_wvalid      (1'b0),
        .s_axi_wready      (s_axi_wready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (1'b0),
        .s_axi_araddr      (12'd0),
        .s_axi_arvalid     (1'b0),
        .s_axi_arready     (s_axi_arready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (1'b0),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // CLOCKS

    initial begin
        core_clk = 1'b0;
        cfg_clk = 1'b0;
    end

    always #(HALF_PERIOD) core_clk = ~core_clk;
    always #(HALF_PERIOD) cfg_clk = ~cfg_clk;

    // CHAIN PARAMETERS

    integer chain_length [0:CHAINS-1];
    reg     out_inverted [0:CHAINS-1];
    reg     sent [0:CHAINS-1][0:MAX_BITS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer longest;
    integer value;
    integer total_errors;
    reg     expected;
    reg     missing;
    reg [8*16-1:0] plusarg;

    initial begin
        missing = 1'b0;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            chain_length[chain] = 0;
            out_inverted[chain] = 1'b0;
            compared[chain] = 0;
            errors[chain] = 0;
            lfsr[chain] = 32'h1F2E_3D4C ^ (chain * 32'h0101_0101 + 1);
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(plusarg, "length%0d=%%d", chain);
            if ($value$plusargs(plusarg, value)) begin
                chain_length[chain] = value;
            end else begin
                missing = 1'b1;
            end
        end
        if (!$value$plusargs("inverted=%h", value)) missing = 1'b1;
        if (missing) begin
            $display("scan shift: FAIL, a chain length or the inversion mask is missing");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            out_inverted[chain] = value[chain];
            if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
                $display("scan shift: FAIL, chain %0d length %0d is out of range", chain, chain_length[chain]);
                $finish;
            end
            if (chain_length[chain] > longest) longest = chain_length[chain];
        end
    end

    // SHIFT AND COMPARE

    // A bit driven at negedge n is expected at scan_out at negedge n + length,
    // after exactly length rising edges. Lockup latches add no edge, so the
    // length counts flops alone. Every chain sees at least its own length plus
    // EXTRA_BITS compared bits.
    initial begin
        scan_in = 16'd0;
        total_errors = 0;
        #(4 * HALF_PERIOD);
        for (cycle = 0; cycle < 2 * longest + EXTRA_BITS; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (cycle % 500 == 0) $display("progress: cycle %0d of %0d", cycle, 2 * longest + EXTRA_BITS);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_length[chain]) begin
                    expected = sent[chain][cycle - chain_length[chain]] ^ out_inverted[chain];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        errors[chain] = errors[chain] + 1;
                        if (errors[chain] <= REPORTED_ERRORS) begin
                            $display("scan shift: chain %0d bit %0d came out %b, expected %b", chain, cycle - chain_length[chain], scan_out[chain], expected);
                        end
                    end
                end
                lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0420_0007 : 32'd0);
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan shift: chain %0d length %0d compared %0d errors %0d", chain, chain_length[chain], compared[chain], errors[chain]);
            total_errors = total_errors + errors[chain];
            if (compared[chain] != 2 * longest + EXTRA_BITS - chain_length[chain]) total_errors = total_errors + 1;
        end
        if (total_errors == 0) begin
            $display("scan shift: PASS");
        end else begin
            $display("scan shift: FAIL");
        end
        $finish;
    end

endmodule
