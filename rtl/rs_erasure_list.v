// Collects the erased symbols of each RS codeword from the marker flags.
module rs_erasure_list (
    input  wire        clk,
    input  wire        rst,
    input  wire [47:0] chunk_flags,
    input  wire [2:0]  chunk_keep,
    input  wire [26:0] chunk_index,
    input  wire [8:0]  chunk_slot,
    input  wire [8:0]  chunk_number,
    input  wire        read_list,        // list of the codeword being decoded
    input  wire        read_take,        // the key equation has used the head of read_list
    output wire [19:0] read_locators,    // X = alpha^(543 - n) of the next erased symbol n, list 1 above list 0
    output reg         done,             // all flags of an RS codeword are in
    output reg  [9:0]  done_erased,      // its erased symbols
    output reg         done_overflow,    // more than 30: decoded without erasures
    output wire        busy
);

    // GROUP ASSEMBLY
    wire        complete;
    wire [79:0] group;
    wire [8:0]  complete_index;
    wire [2:0]  complete_number;

    rs_chunk_assembler #(
        .SLOTS (5)
    ) u_assembler (
        .clk             (clk),
        .chunk_data      (chunk_flags),
        .chunk_keep      (chunk_keep),
        .chunk_slot      (chunk_slot),
        .chunk_index     (chunk_index),
        .chunk_number    (chunk_number),
        .complete        (complete),
        .group           (group),
        .complete_index  (complete_index),
        .complete_number (complete_number)
    );

    // SYMBOL FLAGS
    reg [7:0] mask;
    integer   k;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            mask[k] = |group[10*k +: 10];
        end
    end

    reg [7:0] mask_q;
    reg       group_valid;
    reg       group_first;
    reg       group_last;
    reg       group_list;

    always @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= complete;
        end
        mask_q <= mask;
        group_first <= (complete_index == 9'd4);
        group_last <= (complete_index == 9'd339);
        group_list <= complete_number[0];
    end

    // GROUP LOCATOR
    reg  [9:0] locator;
    wire [9:0] locator_next;

    rs_gf_constant_multiplier #(
        .EXPONENT (1023 - 8)
    ) u_locator_step (
        .value   (locator),
        .product (locator_next)
    );

    wire [9:0] first_locator;

    rs_gf_constant_multiplier #(
        .EXPONENT (543)
    ) u_first_locator (
        .value   (10'd1),
        .product (first_locator)
    );

    wire [9:0] group_locator = group_first ? first_locator : locator_next;

    always @(posedge clk) begin
        if (group_valid) begin
            locator <= group_locator;
        end
    end

    // COUNT
    reg  [3:0] popcount;
    reg  [9:0] erased;
    reg  [4:0] entries;
    integer    b;

    always @(*) begin
        popcount = 4'd0;
        for (b = 0; b < 8; b = b + 1) begin
            popcount = popcount + {3'd0, mask_q[b]};
        end
    end

    wire [9:0] erased_before = group_first ? 10'd0 : erased;
    wire [4:0] entries_before = group_first ? 5'd0 : entries;
    wire [9:0] erased_after = erased_before + {6'd0, popcount};
    wire       store = group_valid && (popcount != 4'd0) && (erased_after <= 10'd30);

    always @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
            erased <= 10'd0;
            entries <= 5'd0;
        end else begin
            done <= group_valid && group_last;
            if (group_valid) begin
                erased <= erased_after;
                entries <= entries_before + {4'd0, store};
            end
        end
        if (group_valid && group_last) begin
            done_erased <= erased_after;
            done_overflow <= (erased_after > 10'd30);
        end
    end

    // LISTS
    // Codewords alternate between two lists, so one list fills while the key
    // equation reads the other.
    reg [17:0] list_even [0:29];
    reg [17:0] list_odd  [0:29];

    always @(posedge clk) begin
        if (store && !group_list) begin
            list_even[entries_before] <= {group_locator, mask_q};
        end
        if (store && group_list) begin
            list_odd[entries_before] <= {group_locator, mask_q};
        end
    end

    // READ STATE
    // Each list keeps the next X ready in its head register. The group
    // registers hold the entry that the head came from and its symbols not yet
    // handed over. A step forms the next X from the lowest of them, and an
    // empty group is refilled from the next entry in the following cycle, so
    // the key equation may take one X every two cycles. The write of entry 0
    // loads the group, and a step primes the head from it.
    reg  [9:0] head [0:1];
    reg  [1:0] head_valid;
    reg  [9:0] group_locator_held [0:1];
    reg  [7:0] group_mask [0:1];
    reg  [4:0] pointer [0:1];
    reg  [4:0] written [0:1];
    reg  [1:0] prime;              // head to be formed after the write of entry 0
    reg  [1:0] write_first;
    reg  [1:0] refill;
    reg  [17:0] entry [0:1];
    integer    l;

    // Entry 0 is written exactly when a group with an erasure follows none,
    // which needs neither the count adder nor the overflow compare of store.
    always @(*) begin
        for (l = 0; l < 2; l = l + 1) begin
            write_first[l] = group_valid && (group_list == l) && (mask_q != 8'd0) && (erased_before == 10'd0);
            refill[l] = (group_mask[l] == 8'd0) && (pointer[l] < written[l]) && !write_first[l];
        end
        // A refill uses the entry only below the written count, so pointer
        // values 30 and 31 need no guard.
        entry[0] = list_even[pointer[0]];
        entry[1] = list_odd[pointer[1]];
    end

    // SHARED STEP
    // The two lists share the eight constant multipliers. A take by the key
    // equation goes first, and a prime waits at most one cycle, because takes
    // come at most every other cycle. The prime of a list is due well before
    // its codeword reaches the key equation.
    wire       step = read_take || (|prime);
    wire       step_list = read_take ? read_list : prime[1];
    wire [9:0] step_locator = group_locator_held[step_list];
    wire [7:0] step_mask = group_mask[step_list];
    reg  [2:0] lowest;
    integer    bit_index;

    always @(*) begin
        lowest = 3'd0;
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
            if (step_mask[bit_index]) begin
                lowest = bit_index[2:0];
            end
        end
    end

    wire [79:0] shifted;
    wire [7:0]  step_rest = step_mask & ~(8'd1 << lowest);

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : gen_symbol_locator
            rs_gf_constant_multiplier #(
                .EXPONENT (1023 - e)
            ) u_symbol_locator (
                .value   (step_locator),
                .product (shifted[10*e +: 10])
            );
        end
    endgenerate

    always @(posedge clk) begin
        for (l = 0; l < 2; l = l + 1) begin
            if (rst) begin
                head_valid[l] <= 1'b0;
                group_mask[l] <= 8'd0;
                pointer[l] <= 5'd0;
                written[l] <= 5'd0;
                prime[l] <= 1'b0;
            end else begin
                if (write_first[l]) begin
                    prime[l] <= 1'b1;
                end else if (step && step_list == l) begin
                    prime[l] <= 1'b0;
                end
                if (store && group_list == l) begin
                    written[l] <= entries_before + 5'd1;
                end
                if (write_first[l]) begin
                    group_mask[l] <= mask_q;
                    pointer[l] <= 5'd1;
                end else if (refill[l]) begin
                    group_mask[l] <= entry[l][7:0];
                    pointer[l] <= pointer[l] + 5'd1;
                end else if (step && step_list == l) begin
                    group_mask[l] <= step_rest;
                end
                if (step && step_list == l) begin
                    head_valid[l] <= (step_mask != 8'd0);
                end
            end
            if (write_first[l]) begin
                group_locator_held[l] <= group_locator;
            end else if (refill[l]) begin
                group_locator_held[l] <= entry[l][17:8];
            end
            if (step && step_list == l) begin
                head[l] <= shifted[10*lowest +: 10];
            end
        end
    end

    assign read_locators = {head[1], head[0]};

    assign busy = group_valid || done || (|prime);

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(read_take && !head_valid[read_list]));
            assert (!(read_take && prime[read_list]));
            assert (prime != 2'b11);
            assert ((|write_first) == (store && entries_before == 5'd0));
        end
    end

endmodule
