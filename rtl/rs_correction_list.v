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
    output reg  [79:0] mask,           // error values of beat read_beat, two cycles later
    output wire        busy
);

    // Entry e of a list sits in row e / 6 and column e mod 6. The roots of one
    // search cycle take the next free entries in lane order, so each column
    // gets at most one of them and every list stays in position order.
    reg [4:0] count [0:1];
    reg [4:0] divided [0:1];
    reg       active_list;

    // SCATTER
    wire [4:0] fill_count = count[active_list];
    wire [4:0] fill_column_wide = fill_count % 5'd6;
    wire [4:0] fill_row_wide = fill_count / 5'd6;
    wire [2:0] fill_column = fill_column_wide[2:0];
    wire [2:0] fill_row = fill_row_wide[2:0];
    reg  [2:0] rank;
    reg  [3:0] offset;
    reg  [17:0] lane_column;       // column of each lane's root, three bits a lane
    reg  [5:0] column_take;
    reg  [59:0] column_position;
    reg  [59:0] column_numerator;
    reg  [59:0] column_denominator;
    integer    m;
    integer    c;

    always @(*) begin
        rank = 3'd0;
        for (m = 0; m < 6; m = m + 1) begin
            offset = {1'b0, fill_column} + {1'b0, rank};
            lane_column[3*m +: 3] = (offset >= 4'd6) ? offset[2:0] - 3'd6 : offset[2:0];
            rank = rank + {2'd0, lane_root[m]};
        end
        column_take = 6'd0;
        column_position = 60'd0;
        column_numerator = 60'd0;
        column_denominator = 60'd0;
        for (c = 0; c < 6; c = c + 1) begin
            for (m = 0; m < 6; m = m + 1) begin
                if (lane_root[m] && lane_column[3*m +: 3] == c[2:0]) begin
                    column_take[c] = 1'b1;
                    column_position[10*c +: 10] = lane_base + m[9:0];
                    column_numerator[10*c +: 10] = lane_omega[10*m +: 10];
                    column_denominator[10*c +: 10] = lane_odd[10*m +: 10];
                end
            end
        end
    end

    wire [5:0] count_sum = {1'b0, fill_count} + {3'd0, rank};

    // DIVISION
    reg  [4:0] divide_index;
    reg        divide_valid;
    reg  [9:0] divide_numerator;
    reg  [9:0] divide_denominator;
    reg  [4:0] index_1;
    reg  [4:0] index_2;
    reg  [4:0] index_3;
    reg  [9:0] numerator_1;
    reg  [9:0] numerator_2;
    reg  [1:0] valid_delay;
    wire [9:0] denominator_inverse;
    wire [9:0] quotient;
    wire       divide_ready = (divide_index < fill_count) && !clear;
    wire       write_back = valid_delay[1];

    rs_gf_inverse u_inverse (
        .clk     (clk),
        .value   (divide_denominator),
        .inverse (denominator_inverse)
    );

    rs_gf_multiplier u_quotient (
        .a       (numerator_2),
        .b       (denominator_inverse),
        .product (quotient)
    );

    // ENTRIES
    // Numerators are needed only until the division, so the two lists share them.
    wire [299:0] position_flat [0:1];
    wire [299:0] value_flat [0:1];
    wire [299:0] numerator_flat;

    genvar l;
    genvar e;
    generate
        for (e = 0; e < 30; e = e + 1) begin : gen_numerator
            reg [9:0] numerator;
            localparam integer ROW = e / 6;
            localparam integer COLUMN = e % 6;
            wire      take = lane_valid && column_take[COLUMN] && ((fill_column > COLUMN[2:0]) ? fill_row + 3'd1 : fill_row) == ROW[2:0];

            always @(posedge clk) begin
                if (take) begin
                    numerator <= column_numerator[10*(e % 6) +: 10];
                end
            end

            assign numerator_flat[10*e +: 10] = numerator;
        end

        for (l = 0; l < 2; l = l + 1) begin : gen_list
            for (e = 0; e < 30; e = e + 1) begin : gen_entry
                reg [9:0] position;
                reg [9:0] value;       // denominator until the division writes the value
                wire      mine = (active_list == l);

                always @(posedge clk) begin
                    if (mine && gen_numerator[e].take) begin
                        position <= column_position[10*(e % 6) +: 10];
                        value <= column_denominator[10*(e % 6) +: 10];
                    end else if (mine && write_back && index_3 == e) begin
                        value <= quotient;
                    end
                end

                assign position_flat[l][10*e +: 10] = position;
                assign value_flat[l][10*e +: 10] = value;
            end
        end
    endgenerate

    // DIVIDER SEQUENCE
    function [9:0] select_entry(input [299:0] entries, input [4:0] index);
        integer n;
        begin
            select_entry = 10'd0;
            for (n = 0; n < 30; n = n + 1) begin
                if (index == n[4:0]) begin
                    select_entry = entries[10*n +: 10];
                end
            end
        end
    endfunction

    wire [299:0] active_values = value_flat[active_list];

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
                if (write_back) begin
                    divided[active_list] <= divided[active_list] + 5'd1;
                end
            end
            divide_valid <= divide_ready;
            valid_delay <= {valid_delay[0], divide_valid};
        end
        divide_numerator <= select_entry(numerator_flat, divide_index);
        divide_denominator <= select_entry(active_values, divide_index);
        index_1 <= divide_index;
        index_2 <= index_1;
        index_3 <= index_2;
        numerator_1 <= divide_numerator;
        numerator_2 <= numerator_1;
    end

    // READOUT MASK
    // The beat is compared in the first stage and the values are gathered in
    // the second, to keep the list select and the 30-entry gather apart.
    wire [299:0] read_positions = position_flat[read_list];
    reg  [29:0]  hits;
    reg  [29:0]  hits_q;
    reg  [89:0]  lanes_q;
    reg          list_q;
    reg          enable_q;
    integer      h;

    always @(*) begin
        for (h = 0; h < 30; h = h + 1) begin
            hits[h] = read_enable && (h[4:0] < count[read_list]) && (read_positions[10*h+3 +: 7] == read_beat);
        end
    end

    always @(posedge clk) begin
        hits_q <= hits;
        list_q <= read_list;
        enable_q <= read_enable;
        for (h = 0; h < 30; h = h + 1) begin
            lanes_q[3*h +: 3] <= read_positions[10*h +: 3];
        end
    end

    wire [299:0] gather_values = value_flat[list_q];
    reg  [79:0]  mask_next;
    integer      k;
    integer      g;

    always @(*) begin
        mask_next = 80'd0;
        for (k = 0; k < 8; k = k + 1) begin
            for (g = 0; g < 30; g = g + 1) begin
                if (hits_q[g] && lanes_q[3*g +: 3] == k[2:0]) begin
                    mask_next[10*k +: 10] = mask_next[10*k +: 10] | gather_values[10*g +: 10];
                end
            end
        end
    end

    always @(posedge clk) begin
        mask <= enable_q ? mask_next : 80'd0;
    end

    // An entry must be divided before its beat is read.
    integer check;

    always @(posedge clk) begin
        if (!rst && read_enable) begin
            for (check = 0; check < 30; check = check + 1) begin
                if (hits[check]) begin
                    assert (check[4:0] < divided[read_list]);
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
