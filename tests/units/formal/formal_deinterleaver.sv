module formal_deinterleaver #(
    parameter SPARSE = 0                       // 1: only every fifth window starts, which must fail
) (
    input wire         clk,
    input wire         rst,
    input wire [239:0] llr_data,
    input wire         llr_valid,
    input wire         llr_start,
    input wire [2:0]   cfg_norm,
    input wire [1:0]   cfg_thresh,
    input wire         cfg_erase_en,
    input wire [8:0]   stamp
);

    // TIMEBASE
    reg [3:0] phase = 4'd0;
    reg [2:0] window_count = 3'd0;
    reg       window_start = 1'b0;
    reg       started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
        if (rst) begin
            phase <= 4'd0;
            window_start <= 1'b0;
        end else begin
            phase <= (phase == 4'd11) ? 4'd0 : phase + 4'd1;
            window_start <= (phase == 4'd8) & (SPARSE == 0 || window_count == 3'd0);
            if (phase == 4'd8) begin
                window_count <= (window_count == 3'd4) ? 3'd0 : window_count + 3'd1;
            end
        end
    end

    // The first cycle is a reset, and any later cycle may be one.
    always @(*) begin
        if (!started) begin
            assume (rst);
        end
    end

    // DUT
    // The gated flops run on the free clock here. The gating terms are
    // checked by the testbench, which runs the unit behind its root gate.
    wire         dl_valid;
    wire         dl_first;
    wire [239:0] dl_data;
    wire [2:0]   dl_norm;
    wire [1:0]   dl_thresh;
    wire         dl_erase_en;
    wire [8:0]   dl_anchor;
    wire         ev_framing;
    wire         clock_enable;

    fec_deinterleaver u_dut (
        .clk             (clk),
        .gated_clk       (clk),
        .rst             (rst),
        .llr_data        (llr_data),
        .llr_valid       (llr_valid),
        .llr_start       (llr_start),
        .cfg_norm        (cfg_norm),
        .cfg_thresh      (cfg_thresh),
        .cfg_erase_en    (cfg_erase_en),
        .stamp           (stamp),
        .dl_window_start (window_start),
        .dl_valid        (dl_valid),
        .dl_first        (dl_first),
        .dl_data         (dl_data),
        .dl_norm         (dl_norm),
        .dl_thresh       (dl_thresh),
        .dl_erase_en     (dl_erase_en),
        .dl_anchor       (dl_anchor),
        .ev_framing      (ev_framing),
        .clock_enable    (clock_enable)
    );

endmodule
