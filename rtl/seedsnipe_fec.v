// Seedsnipe-FEC receive decoder top with its reset synchronizers and root clock gates.

// The core count of a build, 3 unless the build defines FEC_CORES.
`ifndef FEC_CORES
`define FEC_CORES 3
`endif

module seedsnipe_fec #(
    parameter CORES = `FEC_CORES
) (
    input  wire         core_clk,
    input  wire         cfg_clk,
    input  wire         core_rst_n,
    input  wire         cfg_rst_n,

    input  wire [239:0] llr_data,
    input  wire         llr_valid,
    input  wire         llr_start,

    output wire [79:0]  dec_data,
    output wire         dec_valid,
    output wire         dec_start,
    output wire         dec_uncorrectable,

    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,       // read only by the stitched netlist
    output wire [15:0]  scan_out
);

    localparam LATENCY_BASE = 250;
    localparam LATENCY = LATENCY_BASE + 36 * CORES;

    // RESETS

    wire core_rst_sync;
    reg  core_rst_q;

    fec_sync2 u_core_rst_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (core_rst_sync)
    );

    always @(posedge core_clk) begin
        core_rst_q <= ~core_rst_sync;
    end

    // cfg_rst_n has one synchronizer, on core_clk. Its output cfg_rst_early is
    // asserted at cfg_clk edge F or one core_clk cycle later, and cfg_rst is its
    // cfg_clk register, so cfg_rst follows cfg_rst_early by exactly one cfg_clk
    // edge. The AXI readies are loaded low from cfg_rst_early, one edge before
    // cfg_rst clears the responses.
    wire cfg_rst_core_sync;
    wire cfg_rst_early;
    reg  cfg_rst_q;
    wire cfg_rst;

    fec_sync2 u_cfg_rst_core_sync (
        .clk (core_clk),
        .d   (cfg_rst_n),
        .q   (cfg_rst_core_sync)
    );

    assign cfg_rst_early = ~cfg_rst_core_sync;

    always @(posedge cfg_clk) begin
        cfg_rst_q <= cfg_rst_early;
    end

    assign cfg_rst = cfg_rst_q;

    // SCAN

    assign scan_out = 16'd0;

    // SETTINGS AND EVENTS

    wire [2:0] cfg_norm;
    wire [1:0] cfg_thresh;
    wire       cfg_erase_en;

    wire       ev_framing;
    wire       ev_inner_decoded;
    wire       ev_inner_unsat;
    wire       ev_rs_decoded;
    wire       ev_rs_failed;
    wire       ev_ers_overflow;
    wire       ev_slip;
    wire [4:0] ev_corrected;
    wire [9:0] ev_erased;
    wire       rs_locked;

    // ROOT CLOCK GATES
    // Every enable comes straight from a flop of its unit, which is also set
    // by rst, because the gates stand at the clock root and see the clock
    // well ahead of the leaf registers.

    wire [CORES-1:0] core_enable;
    wire             deinterleaver_enable;
    wire             crossbar_enable;
    wire             marker_enable;
    wire             rs_enable;

    wire [CORES-1:0] core_gated_clk;
    wire             deinterleaver_clk;
    wire             crossbar_clk;
    wire             marker_clk;
    wire             rs_clk;

    fec_clock_gate u_clock_gate_deinterleaver (
        .clk         (core_clk),
        .enable      (deinterleaver_enable),
        .test_enable (scan_en),
        .gated_clk   (deinterleaver_clk)
    );

    fec_clock_gate u_clock_gate_crossbar (
        .clk         (core_clk),
        .enable      (crossbar_enable),
        .test_enable (scan_en),
        .gated_clk   (crossbar_clk)
    );

    fec_clock_gate u_clock_gate_marker (
        .clk         (core_clk),
        .enable      (marker_enable),
        .test_enable (scan_en),
        .gated_clk   (marker_clk)
    );

    fec_clock_gate u_clock_gate_rs (
        .clk         (core_clk),
        .enable      (rs_enable),
        .test_enable (scan_en),
        .gated_clk   (rs_clk)
    );

    // DEINTERLEAVER

    wire [8:0]   stamp;
    wire         dl_window_start;
    wire         dl_valid;
    wire         dl_first;
    wire [239:0] dl_data;
    wire [2:0]   dl_norm;
    wire [1:0]   dl_thresh;
    wire         dl_erase_en;
    wire [8:0]   dl_anchor;

    fec_deinterleaver u_deinterleaver (
        .clk             (core_clk),
        .gated_clk       (deinterleaver_clk),
        .rst             (core_rst_q),
        .llr_data        (llr_data),
        .llr_valid       (llr_valid),
        .llr_start       (llr_start),
        .cfg_norm        (cfg_norm),
        .cfg_thresh      (cfg_thresh),
        .cfg_erase_en    (cfg_erase_en),
        .stamp           (stamp),
        .dl_window_start (dl_window_start),
        .dl_valid        (dl_valid),
        .dl_first        (dl_first),
        .dl_data         (dl_data),
        .dl_norm         (dl_norm),
        .dl_thresh       (dl_thresh),
        .dl_erase_en     (dl_erase_en),
        .dl_anchor       (dl_anchor),
        .ev_framing      (ev_framing),
        .clock_enable    (deinterleaver_enable)
    );

    // CROSSBAR

    wire [CORES-1:0]     xb_sync;
    wire [CORES-1:0]     xb_valid;
    wire [CORES-1:0]     xb_first;
    wire [CORES*240-1:0] xb_data;
    wire [CORES*3-1:0]   xb_norm;
    wire [CORES*2-1:0]   xb_thresh;
    wire [CORES-1:0]     xb_erase_en;
    wire [CORES*9-1:0]   xb_anchor;

    wire [CORES-1:0]     cr_valid;
    wire [CORES-1:0]     cr_first;
    wire [CORES*48-1:0]  cr_data;
    wire [CORES*2-1:0]   cr_thresh;
    wire [CORES-1:0]     cr_erase_en;
    wire [CORES*9-1:0]   cr_anchor;

    wire                 col_valid;
    wire                 col_first;
    wire [47:0]          col_data;
    wire [1:0]           col_thresh;
    wire                 col_erase_en;
    wire [8:0]           col_anchor;

    fec_crossbar #(
        .CORES (CORES)
    ) u_crossbar (
        .clk             (core_clk),
        .gated_clk       (crossbar_clk),
        .rst             (core_rst_q),
        .stamp           (stamp),
        .dl_window_start (dl_window_start),
        .dl_valid        (dl_valid),
        .dl_first        (dl_first),
        .dl_data         (dl_data),
        .dl_norm         (dl_norm),
        .dl_thresh       (dl_thresh),
        .dl_erase_en     (dl_erase_en),
        .dl_anchor       (dl_anchor),
        .xb_sync         (xb_sync),
        .xb_valid        (xb_valid),
        .xb_first        (xb_first),
        .xb_data         (xb_data),
        .xb_norm         (xb_norm),
        .xb_thresh       (xb_thresh),
        .xb_erase_en     (xb_erase_en),
        .xb_anchor       (xb_anchor),
        .cr_valid        (cr_valid),
        .cr_first        (cr_first),
        .cr_data         (cr_data),
        .cr_thresh       (cr_thresh),
        .cr_erase_en     (cr_erase_en),
        .cr_anchor       (cr_anchor),
        .col_valid       (col_valid),
        .col_first       (col_first),
        .col_data        (col_data),
        .col_thresh      (col_thresh),
        .col_erase_en    (col_erase_en),
        .col_anchor      (col_anchor),
        .clock_enable    (crossbar_enable)
    );

    // DECODER CORES

    genvar c;
    generate
        for (c = 0; c < CORES; c = c + 1) begin : gen_core
            fec_clock_gate u_clock_gate (
                .clk         (core_clk),
                .enable      (core_enable[c]),
                .test_enable (scan_en),
                .gated_clk   (core_gated_clk[c])
            );

            ldpc_core #(
                .CORES (CORES)
            ) u_core (
                .clk          (core_clk),
                .gated_clk    (core_gated_clk[c]),
                .rst          (core_rst_q),
                .xb_sync      (xb_sync[c]),
                .xb_valid     (xb_valid[c]),
                .xb_first     (xb_first[c]),
                .xb_data      (xb_data[240*c +: 240]),
                .xb_norm      (xb_norm[3*c +: 3]),
                .xb_thresh    (xb_thresh[2*c +: 2]),
                .xb_erase_en  (xb_erase_en[c]),
                .xb_anchor    (xb_anchor[9*c +: 9]),
                .cr_valid     (cr_valid[c]),
                .cr_first     (cr_first[c]),
                .cr_data      (cr_data[48*c +: 48]),
                .cr_thresh    (cr_thresh[2*c +: 2]),
                .cr_erase_en  (cr_erase_en[c]),
                .cr_anchor    (cr_anchor[9*c +: 9]),
                .clock_enable (core_enable[c])
            );
        end
    endgenerate

    // ERASURE MARKER

    wire        mk_valid;
    wire        mk_first;
    wire [47:0] mk_erase;

    erasure_marker u_marker (
        .clk              (core_clk),
        .gated_clk        (marker_clk),
        .rst              (core_rst_q),
        .col_valid        (col_valid),
        .col_first        (col_first),
        .col_data         (col_data),
        .col_thresh       (col_thresh),
        .col_erase_en     (col_erase_en),
        .mk_valid         (mk_valid),
        .mk_first         (mk_first),
        .mk_erase         (mk_erase),
        .ev_inner_decoded (ev_inner_decoded),
        .ev_inner_unsat   (ev_inner_unsat),
        .clock_enable     (marker_enable)
    );

    // RS DECODER

    rs_decoder #(
        .LATENCY (LATENCY)
    ) u_rs (
        .clk               (core_clk),
        .gated_clk         (rs_clk),
        .rst               (core_rst_q),
        .stamp             (stamp),
        .col_valid         (col_valid),
        .col_first         (col_first),
        .col_data          (col_data),
        .col_anchor        (col_anchor),
        .mk_valid          (mk_valid),
        .mk_first          (mk_first),
        .mk_erase          (mk_erase),
        .dec_valid         (dec_valid),
        .dec_start         (dec_start),
        .dec_uncorrectable (dec_uncorrectable),
        .dec_data          (dec_data),
        .ev_rs_decoded     (ev_rs_decoded),
        .ev_rs_failed      (ev_rs_failed),
        .ev_ers_overflow   (ev_ers_overflow),
        .ev_slip           (ev_slip),
        .ev_corrected      (ev_corrected),
        .ev_erased         (ev_erased),
        .rs_locked         (rs_locked),
        .clock_enable      (rs_enable)
    );

    // REGISTERS

    fec_registers #(
        .CORES   (CORES),
        .LATENCY (LATENCY)
    ) u_registers (
        .cfg_clk          (cfg_clk),
        .cfg_rst          (cfg_rst),
        .cfg_rst_early    (cfg_rst_early),
        .core_clk         (core_clk),
        .core_rst         (core_rst_q),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .cfg_norm         (cfg_norm),
        .cfg_thresh       (cfg_thresh),
        .cfg_erase_en     (cfg_erase_en),
        .ev_inner_decoded (ev_inner_decoded),
        .ev_inner_unsat   (ev_inner_unsat),
        .ev_framing       (ev_framing),
        .ev_rs_decoded    (ev_rs_decoded),
        .ev_rs_failed     (ev_rs_failed),
        .ev_ers_overflow  (ev_ers_overflow),
        .ev_slip          (ev_slip),
        .ev_corrected     (ev_corrected),
        .ev_erased        (ev_erased),
        .rs_locked        (rs_locked)
    );

endmodule
