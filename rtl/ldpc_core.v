// Layered min-sum decoder core holding three codewords in three bank regions.
module ldpc_core #(
    parameter CORES = 6
) (
    input  wire         clk,
    input  wire         gated_clk,
    input  wire         rst,
    input  wire         xb_sync,
    input  wire         xb_valid,
    input  wire         xb_first,
    input  wire [239:0] xb_data,
    input  wire [2:0]   xb_norm,
    input  wire [1:0]   xb_thresh,
    input  wire         xb_erase_en,
    input  wire [8:0]   xb_anchor,
    output wire         cr_valid,
    output wire         cr_first,
    output wire [47:0]  cr_data,
    output wire [1:0]   cr_thresh,
    output wire         cr_erase_en,
    output wire [8:0]   cr_anchor,
    output wire         clock_enable
);

    // Decisions of group 0 are visible this many cycles after xb_sync.
    localparam CORE_OUT_DELAY = 1;

    // CONTROL
    wire [1:0] bank_ce;
    wire [1:0] bank_we;
    wire [5:0] even_addr;
    wire [5:0] odd_addr;
    wire       message_ce;
    wire       message_we;
    wire [5:0] message_addr;
    wire       load_new;
    wire       load_old_idx;
    wire       load_old_value;
    wire       read_odd;
    wire [1:0] next_new_layer;
    wire [3:0] next_add_group;
    wire       take_llr;
    wire       shift_first;
    wire       shift_follow;
    wire [3:0] follow_group;
    wire       shift_pass;
    wire [1:0] pass_layer;
    wire [3:0] pass_group;
    wire [3:0] rotate_group;
    wire [1:0] next_layer;
    wire       no_old;
    wire [3:0] next_out_group;
    wire       tree_start;
    wire [3:0] tree_group;
    wire [2:0] tree_norm;

    ldpc_control #(
        .CORES (CORES)
    ) u_control (
        .clk              (gated_clk),
        .rst              (rst),
        .xb_sync          (xb_sync),
        .xb_valid         (xb_valid),
        .xb_first         (xb_first),
        .xb_norm          (xb_norm),
        .xb_thresh        (xb_thresh),
        .xb_erase_en      (xb_erase_en),
        .xb_anchor        (xb_anchor),
        .bank_ce          (bank_ce),
        .bank_we          (bank_we),
        .even_addr        (even_addr),
        .odd_addr         (odd_addr),
        .message_ce       (message_ce),
        .message_we       (message_we),
        .message_addr     (message_addr),
        .load_new         (load_new),
        .load_old_idx     (load_old_idx),
        .load_old_value   (load_old_value),
        .read_odd         (read_odd),
        .next_new_layer   (next_new_layer),
        .next_add_group   (next_add_group),
        .take_llr         (take_llr),
        .shift_first      (shift_first),
        .shift_follow     (shift_follow),
        .follow_group     (follow_group),
        .shift_pass       (shift_pass),
        .pass_layer       (pass_layer),
        .pass_group       (pass_group),
        .rotate_group     (rotate_group),
        .next_layer       (next_layer),
        .no_old           (no_old),
        .next_out_group   (next_out_group),
        .tree_start       (tree_start),
        .tree_group       (tree_group),
        .tree_norm        (tree_norm),
        .cr_valid         (cr_valid),
        .cr_first         (cr_first),
        .cr_thresh        (cr_thresh),
        .cr_erase_en      (cr_erase_en),
        .cr_anchor        (cr_anchor),
        .clock_enable     (clock_enable)
    );

    // POSTERIOR BANKS
    wire [6*256-1:0] post_rdata;      // bank 3p + i
    wire [3*176-1:0] lane_updated;

    genvar p;
    genvar i;

    generate
        for (p = 0; p < 2; p = p + 1) begin : gen_set
            for (i = 0; i < 3; i = i + 1) begin : gen_lane
                sram_64x256_sp u_post_bank (
                    .clk   (gated_clk),
                    .ce    (bank_ce[p]),
                    .we    (bank_we[p]),
                    .addr  ((p == 0) ? even_addr : odd_addr),
                    .wdata ({80'd0, lane_updated[176*i +: 176]}),
                    .rdata (post_rdata[256*(3*p+i) +: 256])
                );
            end
        end
    endgenerate

    // MESSAGE BANK AND RECORD REGISTERS
    wire [255:0] message_rdata;
    wire [239:0] tree_record;
    reg  [239:0] new_record;
    reg  [95:0]  old_idx;
    reg  [63:0]  old_min1;
    reg  [63:0]  old_min2;
    reg  [15:0]  old_par;

    sram_64x256_sp u_msg_bank (
        .clk   (gated_clk),
        .ce    (message_ce),
        .we    (message_we),
        .addr  (message_addr),
        .wdata ({16'd0, tree_record}),
        .rdata (message_rdata)
    );

    always @(posedge gated_clk) begin
        if (load_new) begin
            new_record <= message_rdata[239:0];
        end
    end

    // R(k-3) is split so that its column numbers turn over one cycle before its values.
    genvar r;

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_old
            always @(posedge gated_clk) begin
                if (load_old_idx) begin
                    old_idx[6*r +: 6] <= message_rdata[15*r+8 +: 6];
                end
                if (load_old_value) begin
                    old_min1[4*r +: 4] <= message_rdata[15*r +: 4];
                    old_min2[4*r +: 4] <= message_rdata[15*r+4 +: 4];
                    old_par[r]         <= message_rdata[15*r+14];
                end
            end
        end
    endgenerate

    // A pass with k <= 3 sees a zero R(k-3), whatever the registers hold.
    wire [63:0] masked_min1 = no_old ? 64'd0 : old_min1;
    wire [63:0] masked_min2 = no_old ? 64'd0 : old_min2;
    wire [15:0] masked_par  = no_old ? 16'd0 : old_par;

    // LANES
    generate
        for (i = 0; i < 3; i = i + 1) begin : gen_path
            ldpc_lane #(
                .CORES (CORES),
                .LANE  (i)
            ) u_lane (
                .clk              (gated_clk),
                .even_rdata       (post_rdata[256*i +: 176]),
                .odd_rdata        (post_rdata[256*(3+i) +: 176]),
                .read_odd         (read_odd),
                .new_record       (new_record),
                .next_new_layer   (next_new_layer),
                .next_add_group   (next_add_group),
                .take_llr         (take_llr),
                .llr              (xb_data[80*i +: 80]),
                .shift_first      (shift_first),
                .shift_follow     (shift_follow),
                .follow_group     (follow_group),
                .shift_pass       (shift_pass),
                .pass_layer       (pass_layer),
                .pass_group       (pass_group),
                .old_idx          (old_idx),
                .old_min1         (masked_min1),
                .old_min2         (masked_min2),
                .old_par          (masked_par),
                .rotate_group     (rotate_group),
                .next_layer       (next_layer),
                .next_out_group   (next_out_group),
                .updated          (lane_updated[176*i +: 176]),
                .decision         (cr_data[16*i +: 16])
            );
        end
    endgenerate

    // MIN TREE
    ldpc_min_tree u_min_tree (
        .clk         (gated_clk),
        .lane0       (lane_updated[175:0]),
        .lane1       (lane_updated[351:176]),
        .lane2       (lane_updated[527:352]),
        .next_start  (tree_start),
        .merge_group (tree_group),
        .next_norm   (tree_norm),
        .record      (tree_record)
    );

endmodule
