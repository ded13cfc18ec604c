// Two lists of up to 30 corrections, filled by the search and read by beat.
module rs_correction_list (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,          // a search starts on list fill_list
    input  wire        fill_list,
    input  wire        lane_valid,
    input  wire [9:0]  lane_base,
    input  wire [5:0]  lane_root,
    input  wire [59:0] lane_omega,
    input  wire [59:0] lane_odd,
    input  wire        read_enable,
    input  wire        read_list,
    input  wire [6:0]  read_beat,
    output reg  [79:0] mask,           // error values of beat read_beat, one cycle later
    output wire        busy
);

    reg [9:0] position [0:59];     // entry i of list l at index 30l + i
    reg [9:0] numerator [0:59];
    reg [9:0] value [0:59];        // denominator until the division writes the value
    reg [4:0] count [0:1];
    reg [4:0] divided [0:1];
    reg       active_list;

    // SCATTER
    // Roots of one cycle take consecutive entries in lane order, so every list
    // is in position order.
    reg [4:0] prefix [0:5];
    reg [2:0] ahead;
    integer   m;

    always @(*) begin
        ahead = 3'd0;
        for (m = 0; m < 6; m = m + 1) begin
            prefix[m] = count[active_list] + {2'd0, ahead};
            ahead = ahead + {2'd0, lane_root[m]};
        end
    end

    wire [5:0] count_sum = {1'b0, count[active_list]} + {3'd0, ahead};

    // DIVISION
    reg  [4:0] divide_index;
    reg        divide_valid;
    reg  [9:0] divide_numerator;
    reg  [9:0] divide_denominator;
    reg  [4:0] index_delay [0:2];
    reg  [9:0] numerator_delay [0:1];
    reg  [1:0] valid_delay;
    wire [9:0] denominator_inverse;
    wire [9:0] quotient;
    wire [5:0] divide_slot = {1'b0, divide_index} + (active_list ? 6'd30 : 6'd0);
    wire       divide_ready = (divide_index < count[active_list]) && !clear;

    rs_gf_inverse u_inverse (
        .clk     (clk),
        .value   (divide_denominator),
        .inverse (denominator_inverse)
    );

    rs_gf_multiplier u_quotient (
        .a       (numerator_delay[1]),
        .b       (denominator_inverse),
        .product (quotient)
    );

    wire [5:0] write_back_slot = {1'b0, index_delay[2]} + (active_list ? 6'd30 : 6'd0);

    always @(posedge clk) begin
        if (rst) begin
            count[0] <= 5'd0;
            count[1] <= 5'd0;
            divided[0] <= 5'd0;
            divided[1] <= 5'd0;
            active_list <= 1'b0;
            divide_index <= 5'd0;
            divide_valid <= 1'b0;
            valid_delay <= 2'd0;
        end else begin
            if (clear) begin
                active_list <= fill_list;
                count[fill_list] <= 5'd0;
                divided[fill_list] <= 5'd0;
                divide_index <= 5'd0;
            end else begin
                if (lane_valid) begin
                    count[active_list] <= (count_sum > 6'd30) ? 5'd30 : count_sum[4:0];
                end
                if (divide_ready) begin
                    divide_index <= divide_index + 5'd1;
                end
                if (valid_delay[1]) begin
                    divided[active_list] <= divided[active_list] + 5'd1;
                end
            end
            divide_valid <= divide_ready;
            valid_delay <= {valid_delay[0], divide_valid};
        end

        for (m = 0; m < 6; m = m + 1) begin
            if (lane_valid && lane_root[m] && prefix[m] < 5'd30) begin
                position[{1'b0, prefix[m]} + (active_list ? 6'd30 : 6'd0)] <= lane_base + m[9:0];
                numerator[{1'b0, prefix[m]} + (active_list ? 6'd30 : 6'd0)] <= lane_omega[10*m +: 10];
                value[{1'b0, prefix[m]} + (active_list ? 6'd30 : 6'd0)] <= lane_odd[10*m +: 10];
            end
        end

        divide_numerator <= numerator[divide_slot];
        divide_denominator <= value[divide_slot];
        index_delay[0] <= divide_index;
        index_delay[1] <= index_delay[0];
        index_delay[2] <= index_delay[1];
        numerator_delay[0] <= divide_numerator;
        numerator_delay[1] <= numerator_delay[0];
        if (valid_delay[1]) begin
            value[write_back_slot] <= quotient;
        end
    end

    // READOUT MASK
    reg [79:0] mask_next;
    reg [5:0]  slot;
    reg        hit;
    integer    e;

    always @(*) begin
        mask_next = 80'd0;
        for (e = 0; e < 30; e = e + 1) begin
            slot = e[5:0] + (read_list ? 6'd30 : 6'd0);
            hit = (e[4:0] < count[read_list]) && (position[slot][9:3] == read_beat);
            if (hit) begin
                mask_next[10*position[slot][2:0] +: 10] = mask_next[10*position[slot][2:0] +: 10] | value[slot];
            end
        end
    end

    always @(posedge clk) begin
        mask <= read_enable ? mask_next : 80'd0;
    end

    // An entry must be divided before its beat is read.
    always @(posedge clk) begin
        if (!rst && read_enable) begin
            for (e = 0; e < 30; e = e + 1) begin
                if ((e[4:0] < count[read_list]) && (position[e[5:0] + (read_list ? 6'd30 : 6'd0)][9:3] == read_beat)) begin
                    assert (e[4:0] < divided[read_list]);
                end
            end
            assert (!(clear && fill_list == read_list));
        end
        if (!rst) begin
            assert (!(clear && (divide_valid || valid_delay != 2'd0)));
        end
    end

    assign busy = divide_valid || (valid_delay != 2'd0) || divide_ready;

endmodule
