// Input framing and four-bank deinterleaver from beat order to group order.
module fec_deinterleaver (
    input  wire         clk,
    input  wire         gated_clk,
    input  wire         rst,

    input  wire [239:0] llr_data,
    input  wire         llr_valid,
    input  wire         llr_start,
    input  wire [2:0]   cfg_norm,
    input  wire [1:0]   cfg_thresh,
    input  wire         cfg_erase_en,
    input  wire [8:0]   stamp,
    input  wire         dl_window_start,

    output wire         dl_valid,
    output wire         dl_first,
    output wire [239:0] dl_data,
    output wire [2:0]   dl_norm,
    output wire [1:0]   dl_thresh,
    output wire         dl_erase_en,
    output wire [8:0]   dl_anchor,
    output wire         ev_framing,
    output wire         clock_enable
);

    // INPUT REGISTERS
    // The valid register is cleared while rst is high, which also drops the
    // beat sampled at the edge where rst falls.
    reg         in_valid;
    reg         in_start;
    reg [239:0] in_data;                           // zero after a cycle without a beat
    reg [5:0]   in_settings;

    // Lane value -16 becomes -15 ahead of the register, so that the bank
    // write data leaves a register with no logic on its way up the column.
    wire [239:0] llr_clamped;

    genvar lane;
    generate
        for (lane = 0; lane < 48; lane = lane + 1) begin : gen_clamp
            wire [4:0] llr = llr_data[5*lane +: 5];
            wire is_minus16 = llr[4] & ~(|llr[3:0]);

            assign llr_clamped[5*lane +: 5] = {llr[4:1], llr[0] | is_minus16};
        end
    endgenerate

    always @(posedge clk) begin
        in_valid <= llr_valid & ~rst;
        in_start <= llr_start;
        if (llr_valid | in_valid) begin
            in_data <= llr_clamped & {240{llr_valid}};
        end
        if (llr_valid) begin
            in_settings <= {cfg_erase_en, cfg_thresh, cfg_norm};
        end
    end

    // FRAME STATE
    wire accepted = in_valid & in_start;

    reg       frame_open;
    reg [3:0] frame_group;                         // group of the next beat
    reg [1:0] write_bank;
    reg       framing_error;

    wire write_now = accepted | frame_open;
    wire [3:0] write_group = accepted ? 4'd0 : frame_group;
    wire frame_done = frame_open & ~accepted & (frame_group == 4'd7);

    always @(posedge gated_clk) begin
        if (rst) begin
            frame_open <= 1'b0;
            frame_group <= 4'd0;
            write_bank <= 2'd0;
            framing_error <= 1'b0;
        end else begin
            framing_error <= frame_open ? (~in_valid | in_start) : (in_valid & ~in_start);
            if (accepted) begin
                frame_open <= 1'b1;
                frame_group <= 4'd5;
            end else if (frame_done) begin
                frame_open <= 1'b0;
                write_bank <= write_bank + 2'd1;
            end else if (frame_open) begin
                frame_group <= (frame_group >= 4'd7) ? frame_group - 4'd7 : frame_group + 4'd5;
            end
        end
    end

    assign ev_framing = framing_error;

    // WRITE WORD
    // Lane 3r+i of a beat moves to row r of column i. Bits 254:240 carry the
    // settings and the stamp. Only those of word 0 are used, so the side
    // fields leave with group 0.
    wire [255:0] write_word;

    genvar r;
    genvar i;
    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_row
            for (i = 0; i < 3; i = i + 1) begin : gen_column
                assign write_word[80*i + 5*r +: 5] = in_data[5*(3*r+i) +: 5];
            end
        end
    endgenerate

    assign write_word[255:240] = {1'b0, stamp, in_settings};

    // READ SEQUENCE
    // A codeword waits at most one window, and frames complete at least
    // 12 cycles apart, so one pending flag is enough.
    reg       read_pending;
    reg       read_active;
    reg [3:0] read_group;
    reg [1:0] read_bank;
    reg       fetch_valid;
    reg       fetch_first;
    reg [1:0] fetch_bank;

    wire read_begin = dl_window_start & (read_pending | frame_done);
    wire read_last = read_active & (read_group == 4'd11);

    always @(posedge gated_clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            read_active <= 1'b0;
            read_group <= 4'd0;
            read_bank <= 2'd0;
            fetch_valid <= 1'b0;
            fetch_first <= 1'b0;
            fetch_bank <= 2'd0;
        end else begin
            read_pending <= (read_pending | frame_done) & ~dl_window_start;
            if (read_begin) begin
                read_active <= 1'b1;
                read_group <= 4'd0;
            end else if (read_last) begin
                read_active <= 1'b0;
            end else if (read_active) begin
                read_group <= read_group + 4'd1;
            end
            if (read_last) begin
                read_bank <= read_bank + 2'd1;
            end
            fetch_valid <= read_active;
            fetch_first <= read_active & (read_group == 4'd0);
            fetch_bank <= read_bank;
        end
    end

    // BANKS
    wire [255:0] bank_data [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_bank
            wire write_here = write_now & (write_bank == b);
            wire read_here = read_active & (read_bank == b);

            sram_64x256_sp u_bank (
                .clk   (gated_clk),
                .ce    (write_here | read_here),
                .we    (write_here),
                .addr  ({2'b00, write_here ? write_group : read_group}),
                .wdata (write_word),
                .rdata (bank_data[b])
            );
        end
    endgenerate

    // OUTPUT REGISTER
    reg         out_valid;
    reg         out_first;
    reg [254:0] out_word;

    always @(posedge gated_clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            out_valid <= fetch_valid;
            out_first <= fetch_first;
        end
        if (fetch_valid) begin
            out_word <= bank_data[fetch_bank][254:0];
        end
    end

    assign dl_valid = out_valid;
    assign dl_first = out_first;
    assign dl_data = out_word[239:0];
    assign dl_norm = out_word[242:240];
    assign dl_thresh = out_word[244:243];
    assign dl_erase_en = out_word[245];
    assign dl_anchor = out_word[254:246];

    // CLOCK ENABLE
    // The root gate takes its enable straight from a flop, so the flop is
    // loaded with the need of the next cycle. framing_error and out_valid
    // follow flops that are already in the list, so they have no term here.
    // The flop holds the inverted enable, because the kit's flops have only
    // an inverted output, and that output then drives the gate directly.
    wire clock_need = in_valid | frame_open | framing_error | read_pending | read_active | fetch_valid | out_valid;
    wire clock_need_next = llr_valid | in_valid | frame_open | read_pending | read_active | fetch_valid;
    reg  gate_closed_q;

    always @(posedge clk) begin
        gate_closed_q <= ~(rst | clock_need_next);
    end

    assign clock_enable = ~gate_closed_q;

    // ASSERTIONS
    // A second frame closing while one is still pending would be lost, a
    // bank must never be read and written in one cycle, and the gate must be
    // open whenever a gated flop has to change.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(frame_done & read_pending));
            assert (!(write_now & read_active & (write_bank == read_bank)));
            assert (!(gate_closed_q & clock_need));
        end
    end

endmodule
