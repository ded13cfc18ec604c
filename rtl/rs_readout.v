// Sends each RS codeword at its fixed latency, corrected from its list.
module rs_readout #(
    parameter LATENCY = 456
) (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        rst,
    input  wire [8:0]  stamp,
    input  wire        codeword_valid,     // last chunk of an RS codeword written
    input  wire [8:0]  codeword_anchor,
    input  wire        codeword_locked,
    input  wire        result_valid,       // decode of the next RS codeword finished
    input  wire        result_failed,
    input  wire [4:0]  result_corrected,
    input  wire [9:0]  result_erased,
    input  wire        result_overflow,
    output reg         read_even,
    output reg         read_odd,
    output reg  [6:0]  read_address_even,
    output reg  [6:0]  read_address_odd,
    input  wire [63:0] read_data_even,
    input  wire [63:0] read_data_odd,
    output wire        mask_enable,
    output wire        mask_list,
    output wire [6:0]  mask_beat,
    input  wire [79:0] mask,
    output reg         dec_valid,
    output reg         dec_start,
    output reg         dec_uncorrectable,
    output reg  [79:0] dec_data,
    output reg         ev_rs_decoded,
    output reg         ev_rs_failed,
    output reg         ev_ers_overflow,
    output reg  [4:0]  ev_corrected,
    output reg  [9:0]  ev_erased,
    output wire        busy
);

    // A codeword starts in the cycle in which stamp = anchor + LATENCY - 6.
    // Its beat 0 is then in the issue register, the read request register,
    // the macro and the read data register, and reaches the output register
    // at the end of the cycle in which stamp = anchor + LATENCY - 2. The
    // stamp is registered here, one behind the crossbar, so the compare is
    // against LATENCY - 7.
    localparam integer LEAD = (LATENCY - 7) % 512;

    reg [8:0] stamp_q;

    always @(posedge clk) begin
        stamp_q <= stamp;
    end

    // CODEWORD QUEUES
    reg        issuing;
    reg  [6:0] issue_beat;
    reg  [2:0] codeword_number;    // modulo 6: region is mod 3, list is mod 2
    wire [9:0] target_head;
    wire [2:0] target_count;
    wire [16:0] result_head;
    wire [2:0] result_count;
    wire       start = !issuing && (target_count != 3'd0) && (stamp_q == target_head[9:1]);
    wire       issue_last = issuing && (issue_beat == 7'd67);

    // BEAT PIPELINE
    reg [6:0] beat_1;
    reg [6:0] beat_2;
    reg [6:0] beat_3;
    reg [2:0] valid_delay;         // beat present in stages 1 to 3
    reg       list_1;
    reg       low_odd_1;
    reg       low_odd_2;
    reg [127:0] pair;
    reg       send_corrected;

    wire       first_out = valid_delay[2] && (beat_3 == 7'd0);

    rs_queue #(
        .WIDTH (10)
    ) u_targets (
        .clk       (gated_clk),
        .rst       (rst),
        .push      (codeword_valid),
        .push_data ({codeword_anchor + LEAD[8:0], codeword_locked}),
        .pop       (start),
        .head      (target_head),
        .count     (target_count)
    );

    rs_queue #(
        .WIDTH (17)
    ) u_results (
        .clk       (gated_clk),
        .rst       (rst),
        .push      (result_valid),
        .push_data ({result_failed, result_corrected, result_erased, result_overflow}),
        .pop       (first_out),
        .head      (result_head),
        .count     (result_count)
    );

    // READ REQUESTS
    // Beat m takes words floor(5m/4) and the next one; consecutive words are
    // in different macros.
    wire [1:0] region = (codeword_number >= 3'd3) ? codeword_number[1:0] - 2'd3 : codeword_number[1:0];
    wire [7:0] region_base = (region == 2'd0) ? 8'd0 : (region == 2'd1) ? 8'd85 : 8'd170;
    wire [8:0] five_beats = {issue_beat, 2'd0} + {2'd0, issue_beat};
    wire [6:0] beat_word = five_beats[8:2];
    wire [7:0] low_word = region_base + {1'b0, beat_word};
    wire [6:0] low_half = low_word[7:1];

    reg locked_current;

    always @(posedge gated_clk) begin
        if (rst) begin
            issuing <= 1'b0;
            issue_beat <= 7'd0;
            codeword_number <= 3'd0;
            read_even <= 1'b0;
            read_odd <= 1'b0;
            valid_delay <= 3'd0;
        end else begin
            if (start) begin
                issuing <= 1'b1;
                issue_beat <= 7'd0;
                locked_current <= target_head[0];
            end else if (issuing) begin
                issuing <= !issue_last;
                issue_beat <= issue_beat + 7'd1;
            end
            if (issue_last) begin
                codeword_number <= (codeword_number == 3'd5) ? 3'd0 : codeword_number + 3'd1;
            end
            read_even <= issuing;
            read_odd <= issuing;
            valid_delay <= {valid_delay[1:0], issuing};
        end
        read_address_even <= low_word[0] ? low_half + 7'd1 : low_half;
        read_address_odd <= low_half;
        list_1 <= codeword_number[0];
        beat_1 <= issue_beat;
        beat_2 <= beat_1;
        beat_3 <= beat_2;
        low_odd_1 <= low_word[0];
        low_odd_2 <= low_odd_1;
        pair <= low_odd_2 ? {read_data_even, read_data_odd} : {read_data_odd, read_data_even};
    end

    // CORRECTION MASK REQUEST, TWO STAGES AHEAD OF THE OUTPUT
    assign mask_enable = valid_delay[0];
    assign mask_list = list_1;
    assign mask_beat = beat_1;

    // OUTPUT
    wire [79:0] aligned = pair[16*beat_3[1:0] +: 80];
    wire        corrected_now = first_out ? (!result_head[16] && locked_current) : send_corrected;

    always @(posedge gated_clk) begin
        if (rst) begin
            dec_valid <= 1'b0;
            dec_start <= 1'b0;
            dec_uncorrectable <= 1'b0;
            dec_data <= 80'd0;
            ev_rs_decoded <= 1'b0;
            ev_rs_failed <= 1'b0;
            ev_ers_overflow <= 1'b0;
            ev_corrected <= 5'd0;
            ev_erased <= 10'd0;
            send_corrected <= 1'b0;
        end else begin
            dec_valid <= valid_delay[2];
            dec_start <= first_out;
            dec_uncorrectable <= valid_delay[2] && !corrected_now;
            dec_data <= valid_delay[2] ? (aligned ^ (corrected_now ? mask : 80'd0)) : 80'd0;
            ev_rs_decoded <= first_out;
            ev_rs_failed <= first_out && result_head[16];
            ev_ers_overflow <= first_out && result_head[0];
            ev_corrected <= (first_out && corrected_now) ? result_head[15:11] : 5'd0;
            ev_erased <= first_out ? result_head[10:1] : 10'd0;
            if (first_out) begin
                send_corrected <= corrected_now;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (!rst) begin
            assert (!(first_out && result_count == 3'd0));
        end
    end

    assign busy = (target_count != 3'd0) || issuing || (valid_delay != 3'd0) || dec_valid
                  || ev_rs_decoded;

endmodule
