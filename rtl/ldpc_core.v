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

    // A bank entry is Q in 7 bits, then from four passes on the signs of the
    // last three passes, which give the sign of msg(R(k-3)).
    localparam ENTRY = (CORES > 3) ? 10 : 7;
    localparam WORD  = 16 * ENTRY;

    // CONTROL
    wire [1:0] bank_ce;
    wire [1:0] bank_we;
    wire [5:0] even_addr;
    wire [5:0] odd_addr;
    wire       message_ce;
    wire       message_we;
    wire [5:0] message_addr;
    wire       load_new_select;
    wire       load_new_par;
    wire       load_old;
    wire       read_odd;
    wire [3:0] select_group;
    wire       take_llr;
    wire       shift_first;
    wire       shift_follow;
    wire [3:0] follow_group;
    wire       shift_pass;
    wire [1:0] pass_layer;
    wire [3:0] next_rotate_group;
    wire       use_old;
    wire [3:0] old_group;
    wire       tree_start;
    wire [3:0] tree_group;
    wire [2:0] tree_norm;
    wire       clock_need;
    wire       clock_need_next;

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
        .load_new_select  (load_new_select),
        .load_new_par     (load_new_par),
        .load_old         (load_old),
        .read_odd         (read_odd),
        .select_group     (select_group),
        .take_llr         (take_llr),
        .shift_first      (shift_first),
        .shift_follow     (shift_follow),
        .follow_group     (follow_group),
        .shift_pass       (shift_pass),
        .pass_layer       (pass_layer),
        .next_rotate_group(next_rotate_group),
        .use_old          (use_old),
        .old_group        (old_group),
        .tree_start       (tree_start),
        .tree_group       (tree_group),
        .tree_norm        (tree_norm),
        .cr_valid         (cr_valid),
        .cr_first         (cr_first),
        .cr_thresh        (cr_thresh),
        .cr_erase_en      (cr_erase_en),
        .cr_anchor        (cr_anchor),
        .clock_need       (clock_need),
        .clock_need_next  (clock_need_next)
    );

    // POSTERIOR BANKS
    wire [6*256-1:0] post_rdata;      // bank 3p + i
    wire [3*WORD-1:0] lane_updated;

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
                    .wdata ({{(256-WORD){1'b0}}, lane_updated[WORD*i +: WORD]}),
                    .rdata (post_rdata[256*(3*p+i) +: 256])
                );
            end
        end
    endgenerate

    // MESSAGE BANK AND RECORD REGISTERS
    wire [255:0] message_rdata;
    wire [239:0] tree_record;
    reg  [95:0]  new_idx;
    reg  [63:0]  new_min1;
    reg  [63:0]  new_min2;
    reg  [15:0]  new_par;
    wire [47:0]  new_hit;         // row r of lane i in bit 16i + r
    wire [47:0]  old_hit;
    wire [63:0]  old_min1;
    wire [63:0]  old_min2;
    wire [15:0]  old_par;

    sram_64x256_sp u_msg_bank (
        .clk   (gated_clk),
        .ce    (message_ce),
        .we    (message_we),
        .addr  (message_addr),
        .wdata ({16'd0, tree_record}),
        .rdata (message_rdata)
    );

    // R(k-1) is taken in two steps. The fields used a stage ahead of the adder
    // turn over one cycle before the parity bits used in it.
    genvar r;

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_record
            always @(posedge gated_clk) begin
                if (load_new_select) begin
                    new_idx[6*r +: 6]  <= message_rdata[15*r+8 +: 6];
                    new_min1[4*r +: 4] <= message_rdata[15*r +: 4];
                    new_min2[4*r +: 4] <= message_rdata[15*r+4 +: 4];
                end
                if (load_new_par) begin
                    new_par[r] <= message_rdata[15*r+14];
                end
            end

            // idx is {g, i}, so the group compare is shared by the three lanes
            wire new_group_hit = (new_idx[6*r+2 +: 4] == select_group);

            for (i = 0; i < 3; i = i + 1) begin : gen_lane_hit
                assign new_hit[16*i+r] = new_group_hit & (new_idx[6*r +: 2] == i);
            end
        end
    endgenerate

    // R(k-3) exists only from pass 4 on.
    generate
        if (CORES > 3) begin : gen_old_record
            reg [95:0] idx;
            reg [63:0] min1;
            reg [63:0] min2;
            reg [15:0] par;

            for (r = 0; r < 16; r = r + 1) begin : gen_row
                always @(posedge gated_clk) begin
                    if (load_old) begin
                        idx[6*r +: 6]  <= message_rdata[15*r+8 +: 6];
                        min1[4*r +: 4] <= message_rdata[15*r +: 4];
                        min2[4*r +: 4] <= message_rdata[15*r+4 +: 4];
                        par[r]         <= message_rdata[15*r+14];
                    end
                end

                wire old_group_hit = (idx[6*r+2 +: 4] == old_group);

                for (i = 0; i < 3; i = i + 1) begin : gen_lane_hit
                    assign old_hit[16*i+r] = old_group_hit & (idx[6*r +: 2] == i);
                end
            end

            assign old_min1 = min1;
            assign old_min2 = min2;
            assign old_par  = par;
        end else begin : gen_no_old
            assign old_hit  = 48'd0;
            assign old_min1 = 64'd0;
            assign old_min2 = 64'd0;
            assign old_par  = 16'd0;
        end
    endgenerate

    // LANES
    generate
        for (i = 0; i < 3; i = i + 1) begin : gen_path
            ldpc_lane #(
                .CORES (CORES),
                .LANE  (i),
                .ENTRY (ENTRY)
            ) u_lane (
                .clk              (gated_clk),
                .even_rdata       (post_rdata[256*i +: WORD]),
                .odd_rdata        (post_rdata[256*(3+i) +: WORD]),
                .read_odd         (read_odd),
                .new_hit          (new_hit[16*i +: 16]),
                .new_min1         (new_min1),
                .new_min2         (new_min2),
                .new_par          (new_par),
                .take_llr         (take_llr),
                .llr              (xb_data[80*i +: 80]),
                .shift_first      (shift_first),
                .shift_follow     (shift_follow),
                .follow_group     (follow_group),
                .shift_pass       (shift_pass),
                .pass_layer       (pass_layer),
                .next_rotate_group(next_rotate_group),
                .old_hit          (old_hit[16*i +: 16]),
                .old_min1         (old_min1),
                .old_min2         (old_min2),
                .old_par          (old_par),
                .use_old          (use_old),
                .updated          (lane_updated[WORD*i +: WORD]),
                .decision         (cr_data[16*i +: 16])
            );
        end
    endgenerate

    // MIN TREE
    ldpc_min_tree #(
        .ENTRY (ENTRY)
    ) u_min_tree (
        .clk         (gated_clk),
        .lane0       (lane_updated[WORD-1:0]),
        .lane1       (lane_updated[2*WORD-1:WORD]),
        .lane2       (lane_updated[3*WORD-1:2*WORD]),
        .next_start  (tree_start),
        .merge_group (tree_group),
        .next_norm   (tree_norm),
        .record      (tree_record)
    );

    // CLOCK ENABLE
    // The root gate takes its enable straight from the inverted output of a
    // flop that holds the inverted enable. xb_sync comes every 12 CORES
    // cycles, so a countdown on the ungated clock opens the gate for it.
    // Until the first xb_sync after reset the phase is unknown, and the
    // countdown rests at 0, which keeps the gate open.
    localparam [6:0] SYNC_RELOAD = 12 * CORES - 2;

    reg  [6:0] sync_wait;
    reg        gate_closed_q;
    wire       sync_next = (sync_wait == 7'd0) & ~xb_sync;

    always @(posedge clk) begin
        if (rst) begin
            sync_wait <= 7'd0;
        end else if (xb_sync) begin
            sync_wait <= SYNC_RELOAD;
        end else if (sync_wait != 7'd0) begin
            sync_wait <= sync_wait - 7'd1;
        end
    end

    always @(posedge clk) begin
        gate_closed_q <= ~(rst | clock_need_next | sync_next);
    end

    assign clock_enable = ~gate_closed_q;

    // ASSERTIONS
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(gate_closed_q & clock_need));
        end
    end

endmodule
