// Window timebase, codeword deal to the cores and decision collect.
module fec_crossbar #(
    parameter CORES = 6
) (
    input  wire                 clk,
    input  wire                 gated_clk,
    input  wire                 rst,

    output wire [8:0]           stamp,
    output wire                 dl_window_start,
    input  wire                 dl_valid,
    input  wire                 dl_first,
    input  wire [239:0]         dl_data,
    input  wire [2:0]           dl_norm,
    input  wire [1:0]           dl_thresh,
    input  wire                 dl_erase_en,
    input  wire [8:0]           dl_anchor,

    output wire [CORES-1:0]     xb_sync,
    output wire [CORES-1:0]     xb_valid,
    output wire [CORES-1:0]     xb_first,
    output wire [CORES*240-1:0] xb_data,
    output wire [CORES*3-1:0]   xb_norm,
    output wire [CORES*2-1:0]   xb_thresh,
    output wire [CORES-1:0]     xb_erase_en,
    output wire [CORES*9-1:0]   xb_anchor,

    input  wire [CORES-1:0]     cr_valid,
    input  wire [CORES-1:0]     cr_first,
    input  wire [CORES*48-1:0]  cr_data,
    input  wire [CORES*2-1:0]   cr_thresh,
    input  wire [CORES-1:0]     cr_erase_en,
    input  wire [CORES*9-1:0]   cr_anchor,

    output wire                 col_valid,
    output wire                 col_first,
    output wire [47:0]          col_data,
    output wire [1:0]           col_thresh,
    output wire                 col_erase_en,
    output wire [8:0]           col_anchor,

    output wire                 clock_enable
);

    // Cores 0 to UPPER-1 form the row above the spine.
    localparam UPPER = (CORES + 1) / 2;
    localparam DEAL_WIDTH = 255;                   // data, norm, thresh, erase_en, anchor
    localparam COLLECT_WIDTH = 60;                 // data, thresh, erase_en, anchor

    // TIMEBASE
    reg [3:0] phase;
    reg [2:0] slot;
    reg [8:0] stamp_count;
    reg       window_start;

    always @(posedge clk) begin
        if (rst) begin
            phase <= 4'd0;
            slot <= 3'd0;
            stamp_count <= 9'd0;
            window_start <= 1'b0;
        end else begin
            stamp_count <= stamp_count + 9'd1;
            window_start <= (phase == 4'd8);
            if (phase == 4'd11) begin
                phase <= 4'd0;
                if (slot == CORES - 1) begin
                    slot <= 3'd0;
                end else begin
                    slot <= slot + 3'd1;
                end
            end else begin
                phase <= phase + 4'd1;
            end
        end
    end

    assign stamp = stamp_count;
    assign dl_window_start = window_start;

    // Window sync, phase 0 seen three stages later
    reg [CORES-1:0] sync_out;

    always @(posedge clk) begin
        if (rst) begin
            sync_out <= {CORES{1'b0}};
        end else begin
            sync_out <= {CORES{1'b0}};
            if (phase == 4'd2) begin
                sync_out[slot] <= 1'b1;
            end
        end
    end

    assign xb_sync = sync_out;

    // DEAL STAGE 1
    // The slot is decoded here and travels one-hot with the beat, because the
    // timebase has moved to the next window by the time the last beats leave.
    wire [DEAL_WIDTH-1:0] deal_in = {dl_anchor, dl_erase_en, dl_thresh, dl_norm, dl_data};

    reg [CORES-1:0]      deal1_select;
    reg                  deal1_first;
    reg [DEAL_WIDTH-1:0] deal1_bus;

    always @(posedge clk) begin
        if (rst) begin
            deal1_select <= {CORES{1'b0}};
            deal1_first <= 1'b0;
        end else begin
            deal1_select <= {CORES{1'b0}};
            if (dl_valid) begin
                deal1_select[slot] <= 1'b1;
            end
            deal1_first <= dl_valid & dl_first;
        end
    end

    // dl_valid gives no warning a cycle ahead, which the enable flop of the
    // root gate would need, so stage 1 is on the ungated clock and loads with
    // the beat.
    always @(posedge clk) begin
        if (dl_valid) begin
            deal1_bus <= deal_in;
        end
    end

    // DEAL STAGE 2
    reg [CORES-1:0]      deal2_select;
    reg                  deal2_first;
    reg [DEAL_WIDTH-1:0] deal2_bus;

    always @(posedge clk) begin
        if (rst) begin
            deal2_select <= {CORES{1'b0}};
            deal2_first <= 1'b0;
        end else begin
            deal2_select <= deal1_select;
            deal2_first <= deal1_first;
        end
    end

    // Stage 1 holds its word between codewords, so stage 2 loads without an
    // enable and still toggles only with the beats.
    always @(posedge gated_clk) begin
        deal2_bus <= deal1_bus;
    end

    // DEAL STAGE 3, ONE COPY A ROW
    // A row register feeds every core of its row, and only the row of the
    // dealt core loads.
    wire [CORES-1:0] upper_mask = {{(CORES-UPPER){1'b0}}, {UPPER{1'b1}}};
    wire [1:0]       deal2_row = {|(deal2_select & ~upper_mask), |(deal2_select & upper_mask)};

    reg [CORES-1:0]      deal3_select;
    reg [CORES-1:0]      deal3_first;
    reg [DEAL_WIDTH-1:0] deal3_bus [0:1];

    always @(posedge clk) begin
        if (rst) begin
            deal3_select <= {CORES{1'b0}};
            deal3_first <= {CORES{1'b0}};
        end else begin
            deal3_select <= deal2_select;
            deal3_first <= deal2_select & {CORES{deal2_first}};
        end
    end

    genvar c;
    genvar row;
    generate
        for (row = 0; row < 2; row = row + 1) begin : gen_row
            always @(posedge gated_clk) begin
                if (deal2_row[row]) begin
                    deal3_bus[row] <= deal2_bus;
                end
            end
        end

        for (c = 0; c < CORES; c = c + 1) begin : gen_deal
            localparam ROW = (c < UPPER) ? 0 : 1;

            assign xb_valid[c] = deal3_select[c];
            assign xb_first[c] = deal3_first[c];
            assign xb_data[c*240 +: 240] = deal3_bus[ROW][239:0];
            assign xb_norm[c*3 +: 3] = deal3_bus[ROW][242:240];
            assign xb_thresh[c*2 +: 2] = deal3_bus[ROW][244:243];
            assign xb_erase_en[c] = deal3_bus[ROW][245];
            assign xb_anchor[c*9 +: 9] = deal3_bus[ROW][254:246];
        end
    endgenerate

    // COLLECT STAGE 1, ONE REGISTER A CORE
    // On the ungated clock for the same reason as deal stage 1.
    reg  [CORES-1:0]               collect1_valid;
    reg  [CORES-1:0]               collect1_first;
    reg  [CORES*COLLECT_WIDTH-1:0] collect1_bus;
    wire [COLLECT_WIDTH-1:0]       collect1_merged [0:CORES];

    always @(posedge clk) begin
        if (rst) begin
            collect1_valid <= {CORES{1'b0}};
            collect1_first <= {CORES{1'b0}};
        end else begin
            collect1_valid <= cr_valid;
            collect1_first <= cr_valid & cr_first;
        end
    end

    assign collect1_merged[0] = {COLLECT_WIDTH{1'b0}};

    generate
        for (c = 0; c < CORES; c = c + 1) begin : gen_collect
            always @(posedge clk) begin
                if (cr_valid[c]) begin
                    collect1_bus[c*COLLECT_WIDTH +: COLLECT_WIDTH] <= {cr_anchor[c*9 +: 9], cr_erase_en[c], cr_thresh[c*2 +: 2], cr_data[c*48 +: 48]};
                end
            end

            assign collect1_merged[c+1] = collect1_merged[c] | (collect1_bus[c*COLLECT_WIDTH +: COLLECT_WIDTH] & {COLLECT_WIDTH{collect1_valid[c]}});
        end
    endgenerate

    // COLLECT STAGES 2 AND 3
    reg                     collect2_valid;
    reg                     collect2_first;
    reg                     collect3_valid;
    reg                     collect3_first;
    reg [COLLECT_WIDTH-1:0] collect2_bus;
    reg [COLLECT_WIDTH-1:0] collect3_bus;

    always @(posedge clk) begin
        if (rst) begin
            collect2_valid <= 1'b0;
            collect2_first <= 1'b0;
            collect3_valid <= 1'b0;
            collect3_first <= 1'b0;
        end else begin
            collect2_valid <= |collect1_valid;
            collect2_first <= |collect1_first;
            collect3_valid <= collect2_valid;
            collect3_first <= collect2_first;
        end
    end

    // Between codewords the merge gives zeros, so stages 2 and 3 need no enable.
    always @(posedge gated_clk) begin
        collect2_bus <= collect1_merged[CORES];
        collect3_bus <= collect2_bus;
    end

    assign col_valid = collect3_valid;
    assign col_first = collect3_first;
    assign col_data = collect3_bus[47:0];
    assign col_thresh = collect3_bus[49:48];
    assign col_erase_en = collect3_bus[50];
    assign col_anchor = collect3_bus[59:51];

    // CLOCK ENABLE
    // The root gate takes its enable straight from a flop, so the flop is
    // loaded with the need of the next cycle. It holds the inverted enable,
    // whose inverted output then drives the gate with no cell between.
    wire clock_need = (|deal1_select) | (|deal2_select) | (|collect1_valid) | collect2_valid;
    wire clock_need_next = dl_valid | (|deal1_select) | (|cr_valid) | (|collect1_valid);
    reg  gate_closed_q;

    always @(posedge clk) begin
        gate_closed_q <= ~(rst | clock_need_next);
    end

    assign clock_enable = ~gate_closed_q;

    // ASSERTIONS
    // The merge is an OR of the qualified core outputs, so two valid cores
    // would corrupt the collected codeword without any other sign.
    always @(posedge clk) begin
        if (!rst) begin
            assert ((cr_valid & (cr_valid - 1'b1)) == {CORES{1'b0}});
            assert (!(gate_closed_q & clock_need));
        end
    end

endmodule
