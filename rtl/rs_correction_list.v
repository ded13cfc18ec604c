// Two lists of up to 30 corrections in eight banks, with their divider.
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

    // Entry e of a list sits in bank e mod 8 and row e / 8. The roots of one
    // search cycle take the next free entries in lane order, at most six
    // consecutive indices, so each bank gets at most one of them and every
    // list stays in position order.
    reg [4:0] count [0:1];
    reg [4:0] issued [0:1];
    reg [4:0] divided [0:1];
    reg       active_list;

    // SCATTER
    wire [4:0] fill_count = count[active_list];
    reg  [17:0] lane_rank;         // roots in the lanes below, three bits a lane
    reg  [2:0]  rank;
    reg  [7:0]  bank_take;
    reg  [39:0] bank_entry;        // entry index written in each bank
    reg  [79:0] bank_position;
    reg  [79:0] bank_numerator;
    reg  [79:0] bank_denominator;
    reg  [2:0]  bank_offset;
    integer     m;
    integer     b;

    always @(*) begin
        rank = 3'd0;
        for (m = 0; m < 6; m = m + 1) begin
            lane_rank[3*m +: 3] = rank;
            rank = rank + {2'd0, lane_root[m]};
        end
        bank_take = 8'd0;
        bank_entry = 40'd0;
        bank_position = 80'd0;
        bank_numerator = 80'd0;
        bank_denominator = 80'd0;
        for (b = 0; b < 8; b = b + 1) begin
            bank_offset = b[2:0] - fill_count[2:0];
            bank_entry[5*b +: 5] = fill_count + {2'd0, bank_offset};
            for (m = 0; m < 6; m = m + 1) begin
                if (lane_valid && lane_root[m] && lane_rank[3*m +: 3] == bank_offset) begin
                    bank_take[b] = 1'b1;
                    bank_position[10*b +: 10] = lane_base + m[9:0];
                    bank_numerator[10*b +: 10] = lane_omega[10*m +: 10];
                    bank_denominator[10*b +: 10] = lane_odd[10*m +: 10];
                end
            end
        end
    end

    wire [5:0] count_sum = {1'b0, fill_count} + {3'd0, rank};

    // DIVISION
    // Issue, the five-stage inverse, the quotient register and the write give
    // seven cycles from issue to the value in the entry. The divider keeps an
    // issue count per list and finishes the list of the previous search first,
    // because 30 roots in the last positions leave divisions for up to about
    // 40 cycles after the search, longer than the gap to the next search.
    wire        other_list = ~active_list;
    wire        other_ready = (issued[other_list] < count[other_list]);
    wire        active_ready = (issued[active_list] < fill_count) && !clear;
    wire        divide_ready = other_ready || active_ready;
    wire        divide_list = other_ready ? other_list : active_list;
    wire [4:0]  divide_index = issued[divide_list];
    reg  [9:0]  divide_numerator;
    reg  [9:0]  divide_denominator;
    reg  [34:0] index_delay;       // issued index, one field a cycle
    reg  [6:0]  list_delay;
    reg  [49:0] numerator_delay;
    reg  [6:0]  valid_delay;
    reg  [9:0]  quotient_q;
    wire [9:0]  denominator_inverse;
    wire [9:0]  quotient;
    wire        write_back = valid_delay[6];
    wire [4:0]  write_index = index_delay[30 +: 5];
    wire        write_list = list_delay[6];

    rs_gf_pipelined_inverse u_inverse (
        .clk     (clk),
        .value   (divide_denominator),
        .inverse (denominator_inverse)
    );

    rs_gf_multiplier u_quotient (
        .a       (numerator_delay[40 +: 10]),
        .b       (denominator_inverse),
        .product (quotient)
    );

    // ENTRIES
    // Numerators are needed only until the division, so the two lists share
    // them. Every entry has its own write enable, and its value field takes
    // the denominator from the scatter or the quotient from the divider, so a
    // scatter and a quotient may write the same bank in one cycle.
    wire [299:0] position_flat [0:1];
    wire [299:0] value_flat [0:1];
    wire [299:0] numerator_flat;
    wire [29:0]  numerator_pending;
    wire [29:0]  numerator_take;

    genvar l;
    genvar e;
    generate
        for (e = 0; e < 30; e = e + 1) begin : gen_numerator
            localparam integer BANK = e % 8;
            reg  [9:0] numerator;
            reg        pending;
            wire       take = bank_take[BANK] && (bank_entry[5*BANK +: 5] == e);
            wire       issued = divide_ready && (divide_index == e);

            always @(posedge clk) begin
                if (take) begin
                    numerator <= bank_numerator[10*BANK +: 10];
                end
                if (rst) begin
                    pending <= 1'b0;
                end else if (take) begin
                    pending <= 1'b1;
                end else if (issued) begin
                    pending <= 1'b0;
                end
            end

            assign numerator_flat[10*e +: 10] = numerator;
            assign numerator_pending[e] = pending;
            assign numerator_take[e] = take;
        end

        for (l = 0; l < 2; l = l + 1) begin : gen_list
            for (e = 0; e < 30; e = e + 1) begin : gen_entry
                localparam integer BANK = e % 8;
                reg  [9:0] position;
                reg  [9:0] value;      // denominator until the division writes the value
                wire       mine = (active_list == l);
                wire       scatter = mine && gen_numerator[e].take;
                wire       divide = (write_list == l) && write_back && (write_index == e);

                always @(posedge clk) begin
                    if (scatter) begin
                        position <= bank_position[10*BANK +: 10];
                    end
                    if (scatter) begin
                        value <= bank_denominator[10*BANK +: 10];
                    end else if (divide) begin
                        value <= quotient_q;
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

    wire [299:0] divide_values = value_flat[divide_list];

    always @(posedge clk) begin
        if (rst) begin
            count[0] <= 5'd0;
            count[1] <= 5'd0;
            issued[0] <= 5'd0;
            issued[1] <= 5'd0;
            divided[0] <= 5'd0;
            divided[1] <= 5'd0;
            active_list <= 1'b0;
            valid_delay <= 7'd0;
        end else begin
            if (clear) begin
                active_list <= fill_list;
                count[fill_list] <= 5'd0;
                issued[fill_list] <= 5'd0;
                divided[fill_list] <= 5'd0;
            end else if (lane_valid) begin
                count[active_list] <= (count_sum > 6'd30) ? 5'd30 : count_sum[4:0];
            end
            if (divide_ready) begin
                issued[divide_list] <= divide_index + 5'd1;
            end
            if (write_back) begin
                divided[write_list] <= divided[write_list] + 5'd1;
            end
            valid_delay <= {valid_delay[5:0], divide_ready};
        end
        divide_numerator <= select_entry(numerator_flat, divide_index);
        divide_denominator <= select_entry(divide_values, divide_index);
        index_delay <= {index_delay[29:0], divide_index};
        list_delay <= {list_delay[5:0], divide_list};
        numerator_delay <= {numerator_delay[39:0], divide_numerator};
        quotient_q <= quotient;
    end

    // READOUT MASK
    // The beat is compared with every entry in the first stage. A list is in
    // position order, so the entries of one beat have consecutive indices and
    // every bank has at most one hit. The second stage takes the value of
    // each bank's hit and gives it to the lane that the hit names.
    wire [299:0] read_positions = position_flat[read_list];
    reg  [29:0]  hits;
    reg  [7:0]   bank_hit;
    reg  [23:0]  bank_lane;
    reg  [29:0]  hits_q;
    reg  [7:0]   bank_hit_q;
    reg  [23:0]  bank_lane_q;
    reg          list_q;
    reg          enable_q;
    integer      h;

    always @(*) begin
        bank_hit = 8'd0;
        bank_lane = 24'd0;
        for (h = 0; h < 30; h = h + 1) begin
            hits[h] = read_enable && (h[4:0] < count[read_list]) && (read_positions[10*h+3 +: 7] == read_beat);
            if (hits[h]) begin
                bank_hit[h % 8] = 1'b1;
                bank_lane[3*(h % 8) +: 3] = bank_lane[3*(h % 8) +: 3] | read_positions[10*h +: 3];
            end
        end
    end

    always @(posedge clk) begin
        hits_q <= hits;
        bank_hit_q <= bank_hit;
        bank_lane_q <= bank_lane;
        list_q <= read_list;
        enable_q <= read_enable;
    end

    wire [299:0] gather_values = value_flat[list_q];
    reg  [79:0]  bank_value;
    reg  [79:0]  mask_next;
    integer      k;
    integer      g;

    always @(*) begin
        bank_value = 80'd0;
        for (g = 0; g < 30; g = g + 1) begin
            if (hits_q[g]) begin
                bank_value[10*(g % 8) +: 10] = bank_value[10*(g % 8) +: 10] | gather_values[10*g +: 10];
            end
        end
        mask_next = 80'd0;
        for (k = 0; k < 8; k = k + 1) begin
            for (g = 0; g < 8; g = g + 1) begin
                if (bank_hit_q[g] && bank_lane_q[3*g +: 3] == k[2:0]) begin
                    mask_next[10*k +: 10] = mask_next[10*k +: 10] | bank_value[10*g +: 10];
                end
            end
        end
    end

    always @(posedge clk) begin
        mask <= enable_q ? mask_next : 80'd0;
    end

    // ASSERTIONS
    // An entry must be divided before its beat is read, a bank holds at most
    // one hit, and a numerator is not replaced before its division issued.
    integer check;
    integer other;

    always @(posedge clk) begin
        if (!rst && read_enable) begin
            for (check = 0; check < 30; check = check + 1) begin
                if (hits[check]) begin
                    assert (check[4:0] < divided[read_list]);
                    for (other = check + 8; other < 30; other = other + 8) begin
                        assert (!hits[other]);
                    end
                end
            end
            assert (!(clear && fill_list == read_list));
        end
        if (!rst) begin
            assert (!(clear && divided[fill_list] != count[fill_list]));
            for (check = 0; check < 30; check = check + 1) begin
                if (numerator_take[check]) begin
                    assert (!numerator_pending[check]);
                end
            end
        end
    end

    assign busy = (valid_delay != 7'd0) || divide_ready;

endmodule
