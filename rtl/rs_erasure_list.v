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
    input  wire [4:0]  read_entry,
    output wire [9:0]  read_locator,     // alpha^(543 - 8g) of group g
    output wire [7:0]  read_mask,        // erased symbols 8g to 8g+7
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

    // The key equation fetches one entry ahead, up to index 30.
    wire        entry_present = read_entry < 5'd30;
    wire [17:0] entry_even = entry_present ? list_even[read_entry] : 18'd0;
    wire [17:0] entry_odd = entry_present ? list_odd[read_entry] : 18'd0;
    wire [17:0] entry = read_list ? entry_odd : entry_even;

    assign read_locator = entry[17:8];
    assign read_mask = entry[7:0];

    assign busy = group_valid || done;

endmodule
