// Window schedule, memory control and readout control of the decoder core.
module ldpc_control #(
    parameter CORES = 6
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       xb_sync,
    input  wire       xb_valid,
    input  wire       xb_first,
    input  wire [2:0] xb_norm,
    input  wire [1:0] xb_thresh,
    input  wire       xb_erase_en,
    input  wire [8:0] xb_anchor,
    output reg  [1:0] bank_ce,            // set 0 (even groups), set 1 (odd groups)
    output reg  [1:0] bank_we,
    output reg  [5:0] even_addr,
    output reg  [5:0] odd_addr,
    output reg        message_ce,
    output reg        message_we,
    output reg  [5:0] message_addr,
    output wire       load_new_select,
    output wire       load_new_par,
    output wire       load_old,
    output wire       read_odd,
    output wire [3:0] select_group,       // group in the cycle after its bank read
    output reg        take_llr,
    output wire       shift_first,
    output wire       shift_follow,
    output wire [3:0] follow_group,
    output wire       shift_pass,
    output wire [1:0] pass_layer,
    output wire [3:0] next_rotate_group,
    output reg        use_old,
    output wire [3:0] old_group,          // group in stage S
    output wire       tree_start,
    output wire [3:0] tree_group,
    output wire [2:0] tree_norm,
    output reg        cr_valid,
    output reg        cr_first,
    output reg  [1:0] cr_thresh,
    output reg        cr_erase_en,
    output reg  [8:0] cr_anchor,
    output wire       clock_need,         // a gated flop must change in this cycle
    output wire       clock_need_next     // and in the next one, xb_sync aside
);

    localparam integer LAST_PASS_LAYER = (CORES - 1) % 3;
    localparam [1:0]   LAST_LAYER = LAST_PASS_LAYER[1:0];
    localparam integer LAST_WINDOW_INDEX = CORES - 1;
    localparam [2:0]   LAST_WINDOW = LAST_WINDOW_INDEX[2:0];

    // The issue stage runs one cycle ahead of the bank read and xb_sync is seen
    // with group 4 there, so the bank reads of window N1 start 3 cycles before it.
    localparam [3:0] SYNC_GROUP = 4'd4;

    // CONTROL WORD FIELDS
    localparam GROUP   = 0;    // [3:0]
    localparam REGION  = 4;    // [5:4]
    localparam LAYER   = 6;    // [7:6]
    localparam EARLY   = 8;    // pass k <= 3, R(k-3) is zero
    localparam PASS    = 9;    // pass of a held codeword, banks and record written
    localparam PREV    = 10;   // [11:10] layer of R(k-1), or of R(C) in a readout
    localparam READOUT = 12;
    localparam WIDE    = 13;
    localparam NARROW  = 10;

    // WINDOW TABLES, {age, pass}
    function [4:0] plan_of;
        input [2:0] window;
        begin
            plan_of = {2'd0, 3'd1};
            case (CORES)
                3: case (window)
                       3'd1:    plan_of = {2'd2, 3'd3};
                       3'd2:    plan_of = {2'd1, 3'd2};
                       default: plan_of = {2'd0, 3'd1};
                   endcase
                4: case (window)
                       3'd1:    plan_of = {2'd2, 3'd4};
                       3'd2:    plan_of = {2'd1, 3'd3};
                       3'd3:    plan_of = {2'd0, 3'd2};
                       default: plan_of = {2'd0, 3'd1};
                   endcase
                5: case (window)
                       3'd1:    plan_of = {2'd1, 3'd3};
                       3'd2:    plan_of = {2'd2, 3'd5};
                       3'd3:    plan_of = {2'd0, 3'd2};
                       3'd4:    plan_of = {2'd1, 3'd4};
                       default: plan_of = {2'd0, 3'd1};
                   endcase
                default: case (window)
                       3'd1:    plan_of = {2'd2, 3'd5};
                       3'd2:    plan_of = {2'd1, 3'd3};
                       3'd3:    plan_of = {2'd0, 3'd2};
                       3'd4:    plan_of = {2'd2, 3'd6};
                       3'd5:    plan_of = {2'd1, 3'd4};
                       default: plan_of = {2'd0, 3'd1};
                   endcase
            endcase
        end
    endfunction

    function [1:0] layer_of;
        input [2:0] pass;
        begin
            case (pass)
                3'd2, 3'd5: layer_of = 2'd1;
                3'd3, 3'd6: layer_of = 2'd2;
                default:    layer_of = 2'd0;
            endcase
        end
    endfunction

    function [1:0] region_of;
        input [1:0] round_region;
        input [1:0] age;
        reg   [2:0] sum;
        begin
            sum = {1'b0, round_region} + 3'd3 - {1'b0, age};
            region_of = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
        end
    endfunction

    // REGION SELECT, {valid, norm, thresh, erase_en, anchor}
    function [15:0] region_of_state;
        input [47:0] state;
        input [1:0]  region;
        begin
            case (region)
                2'd0:    region_of_state = state[15:0];
                2'd1:    region_of_state = state[31:16];
                default: region_of_state = state[47:32];
            endcase
        end
    endfunction

    function [5:0] bank_address;
        input [1:0] region;
        input [3:0] group;
        begin
            bank_address = {2'd0, region, 2'd0} + {3'd0, region, 1'd0} + {3'd0, group[3:1]};
        end
    endfunction

    function [3:0] record_address;
        input [1:0] region;
        input [1:0] record_layer;
        begin
            record_address = {1'b0, region, 1'b0} + {2'd0, region} + {2'd0, record_layer};
        end
    endfunction

    // REGION STATE
    localparam VALID = 15;
    localparam NORM  = 12;     // [14:12]
    localparam THRESH = 10;    // [11:10]
    localparam ERASE = 9;
    localparam ANCHOR = 0;     // [8:0]

    reg  [47:0] region_state;
    reg  [1:0]  round_region;
    wire        arrival = xb_sync & xb_valid & xb_first;
    integer     r;
    wire [2:0]  region_valid = {region_state[32+VALID], region_state[16+VALID], region_state[VALID]};

    // Each region is written at a constant offset, so that the two blocks
    // below drive disjoint bits in the netlist of the mutant check. There a
    // variable index becomes a write of the whole vector, and a variable
    // part-select a select at a negative offset, which the check's simulator
    // reads as offset 0.
    always @(posedge clk) begin
        for (r = 0; r < 3; r = r + 1) begin
            if (rst) begin
                region_state[16*r+VALID] <= 1'b0;
            end else if (xb_sync && round_region == r[1:0]) begin
                region_state[16*r+VALID] <= arrival;
            end
        end
    end

    always @(posedge clk) begin
        for (r = 0; r < 3; r = r + 1) begin
            if (arrival && round_region == r[1:0]) begin
                region_state[16*r +: 15] <= {xb_norm, xb_thresh, xb_erase_en, xb_anchor};
            end
        end
    end

    // ISSUE COUNTER
    reg  [3:0] issue_group;
    reg  [2:0] issue_window;
    wire       window_end = (issue_group == 4'd11);
    wire       round_end  = window_end && (issue_window == LAST_WINDOW);

    always @(posedge clk) begin
        if (rst) begin
            issue_group  <= 4'd0;
            issue_window <= 3'd0;
            round_region <= 2'd0;
        end else if (xb_sync) begin
            issue_group  <= SYNC_GROUP + 4'd1;
            issue_window <= 3'd0;
        end else begin
            issue_group <= window_end ? 4'd0 : issue_group + 4'd1;
            if (round_end) begin
                issue_window <= 3'd0;
                round_region <= (round_region == 2'd2) ? 2'd0 : round_region + 2'd1;
            end else if (window_end) begin
                issue_window <= issue_window + 3'd1;
            end
        end
    end

    // WINDOW CONTEXT
    // The context of the next window is prepared in every cycle and taken at
    // its group 0, then held for the window.
    wire            last_window  = (issue_window == LAST_WINDOW);
    wire [2:0]      ahead_window = last_window ? 3'd0 : issue_window + 3'd1;
    wire [1:0]      ahead_round  = ~last_window ? round_region : ((round_region == 2'd2) ? 2'd0 : round_region + 2'd1);
    wire [4:0]      plan         = plan_of(ahead_window);
    wire [2:0]      plan_pass    = plan[2:0];
    wire [1:0]      plan_region  = region_of(ahead_round, plan[4:3]);
    wire            plan_first   = (plan_pass == 3'd1);
    wire [15:0]     plan_state   = region_of_state(region_state, plan_region);
    wire            plan_held    = plan_state[VALID];
    wire [WIDE-1:0] plan_next;
    reg  [WIDE-1:0] plan_word;
    reg  [WIDE-1:0] window_word;
    wire [WIDE-1:0] issue_word;
    reg  [3:0]      plan_new_address;   // record addresses of the next window
    reg  [3:0]      plan_old_address;
    reg  [3:0]      window_old_address;

    assign plan_next[GROUP +: 4]  = 4'd0;
    assign plan_next[REGION +: 2] = plan_region;
    assign plan_next[LAYER +: 2]  = layer_of(plan_pass);
    assign plan_next[EARLY]       = (plan_pass <= 3'd3);
    assign plan_next[PASS]        = ~plan_first & plan_held;
    assign plan_next[PREV +: 2]   = plan_first ? LAST_LAYER : layer_of(plan_pass - 3'd1);
    assign plan_next[READOUT]     = plan_first & plan_held;

    assign issue_word = (issue_group == 4'd0) ? plan_word : {window_word[WIDE-1:REGION], issue_group};

    always @(posedge clk) begin
        if (rst) begin
            plan_word   <= {WIDE{1'b0}};
            window_word <= {WIDE{1'b0}};
        end else begin
            plan_word   <= plan_next;
            window_word <= issue_word;
        end
    end

    always @(posedge clk) begin
        plan_new_address <= record_address(plan_region, plan_next[PREV +: 2]);
        plan_old_address <= record_address(plan_region, plan_next[LAYER +: 2]);
        if (issue_group == 4'd0) begin
            window_old_address <= plan_old_address;
        end
    end

    // FIRST PASS SEQUENCER
    // The arriving codeword is followed from xb_sync itself, so its pass is
    // right even when the issue counter was stopped behind a closed clock gate.
    reg        first_busy;
    reg  [3:0] first_group;
    wire [3:0] first_now_group = xb_sync ? 4'd0 : first_group;
    wire       first_now_valid = xb_sync ? arrival : first_busy;
    wire       first_now = xb_sync | first_busy;

    always @(posedge clk) begin
        if (rst) begin
            first_busy  <= 1'b0;
            first_group <= 4'd0;
        end else if (xb_sync) begin
            first_busy  <= arrival;
            first_group <= 4'd1;
        end else if (first_busy) begin
            first_busy  <= (first_group != 4'd11);
            first_group <= first_group + 4'd1;
        end
    end

    // STAGE PIPELINE
    reg  [WIDE-1:0]   read_word;
    reg  [WIDE-1:0]   lane_word;
    reg  [WIDE-1:0]   add_word;
    reg  [WIDE-1:0]   rotate_word;
    reg  [NARROW-1:0] update_word;
    reg  [NARROW-1:0] sort_word;
    reg  [NARROW-1:0] merge_word;
    wire [NARROW-1:0] first_word = {first_now_valid, 1'b1, 2'd0, round_region, first_now_group};

    always @(posedge clk) begin
        if (rst) begin
            read_word   <= {WIDE{1'b0}};
            lane_word   <= {WIDE{1'b0}};
            add_word    <= {WIDE{1'b0}};
            rotate_word <= {WIDE{1'b0}};
            update_word <= {NARROW{1'b0}};
            sort_word   <= {NARROW{1'b0}};
            merge_word  <= {NARROW{1'b0}};
        end else begin
            read_word   <= issue_word;
            lane_word   <= read_word;
            add_word    <= lane_word;
            rotate_word <= add_word;
            update_word <= first_now ? first_word : rotate_word[NARROW-1:0];
            sort_word   <= update_word;
            merge_word  <= sort_word;
        end
    end

    // POSTERIOR BANKS
    // Reads come from the issue stage and writes from stage B, five groups
    // apart, so the two requests always fall on different sets.
    wire       read_request  = issue_word[PASS] | issue_word[READOUT];
    wire [5:0] read_address  = bank_address(issue_word[REGION +: 2], issue_group);
    wire       write_request = update_word[PASS];
    wire [5:0] write_address = bank_address(update_word[REGION +: 2], update_word[GROUP +: 4]);
    wire [1:0] read_set;
    wire [1:0] write_set;

    assign read_set  = {read_request & issue_group[0], read_request & ~issue_group[0]};
    assign write_set = {write_request & update_word[GROUP], write_request & ~update_word[GROUP]};

    always @(posedge clk) begin
        if (rst) begin
            bank_ce <= 2'd0;
            bank_we <= 2'd0;
        end else begin
            bank_ce <= read_set | write_set;
            bank_we <= write_set;
        end
    end

    always @(posedge clk) begin
        even_addr <= write_set[0] ? write_address : read_address;
        odd_addr  <= write_set[1] ? write_address : read_address;
    end

    // MESSAGE BANK
    // R(k-1) is read at cycle 11 of the window before and R(k-3) at cycle 1,
    // and the record of the previous window is written at cycle 6, the cycle
    // after group 11 has merged. R(k-1) is taken from the macro output in two
    // steps, so cycle 0 stays free.
    wire store_now = merge_word[PASS] & (merge_word[GROUP +: 4] == 4'd11);
    wire read_new  = (plan_word[PASS] | plan_word[READOUT]) & (issue_group == 4'd11);
    wire read_old  = issue_word[PASS] & ~issue_word[EARLY] & (issue_group == 4'd1);

    always @(posedge clk) begin
        if (rst) begin
            message_ce <= 1'b0;
            message_we <= 1'b0;
        end else begin
            message_ce <= store_now | read_new | read_old;
            message_we <= store_now;
        end
    end

    reg [3:0] store_address;

    always @(posedge clk) begin
        store_address <= record_address(sort_word[REGION +: 2], sort_word[LAYER +: 2]);
        if (store_now) begin
            message_addr <= {2'd0, store_address};
        end else if (issue_group == 4'd11) begin
            message_addr <= {2'd0, plan_new_address};
        end else begin
            message_addr <= {2'd0, window_old_address};
        end
    end

    assign load_new_select = (read_word[GROUP +: 4] == 4'd0);
    assign load_new_par    = (lane_word[GROUP +: 4] == 4'd0);
    assign load_old        = (lane_word[GROUP +: 4] == 4'd1);

    // LANE CONTROLS
    assign read_odd     = lane_word[GROUP];
    assign select_group = lane_word[GROUP +: 4];
    assign old_group    = rotate_word[GROUP +: 4];

    // Stage S takes xb_data whenever it has no pass of a held codeword, so the
    // select is a register and xb_sync stays off the wide bypass mux.
    always @(posedge clk) begin
        take_llr <= ~add_word[PASS];
        use_old  <= add_word[PASS] & ~add_word[EARLY];
    end

    // The rotator amount is registered in the lanes. When stage S has no pass
    // next, it is set for group 0 of a first pass, which an unexpected xb_sync
    // after a closed gate will need.
    assign shift_first  = arrival;
    assign shift_follow = first_busy & (first_group != 4'd11);
    assign follow_group = first_group;
    assign shift_pass        = add_word[PASS];
    assign pass_layer        = add_word[LAYER +: 2];
    assign next_rotate_group = add_word[GROUP +: 4];

    // MIN TREE CONTROLS
    assign tree_start = (sort_word[GROUP +: 4] == 4'd0);
    assign tree_group = merge_word[GROUP +: 4];
    wire [15:0] tree_state = region_of_state(region_state, merge_word[REGION +: 2]);

    assign tree_norm  = tree_state[NORM +: 3];

    // READOUT SIDE FIELDS
    // They are taken at cycle 2, before the arriving codeword replaces them at
    // the xb_sync edge, and held through cr_first.
    reg        side_load;
    reg  [1:0] side_region;
    wire [15:0] side_state = region_of_state(region_state, side_region);

    always @(posedge clk) begin
        if (rst) begin
            side_load <= 1'b0;
        end else begin
            side_load <= lane_word[READOUT] & (lane_word[GROUP +: 4] == 4'd0);
        end
        side_region <= lane_word[REGION +: 2];
    end

    always @(posedge clk) begin
        if (rst) begin
            cr_valid    <= 1'b0;
            cr_first    <= 1'b0;
            cr_thresh   <= 2'd0;
            cr_erase_en <= 1'b0;
            cr_anchor   <= 9'd0;
        end else begin
            cr_valid <= rotate_word[READOUT];
            cr_first <= rotate_word[READOUT] & (rotate_word[GROUP +: 4] == 4'd0);
            if (side_load) begin
                cr_thresh   <= side_state[THRESH +: 2];
                cr_erase_en <= side_state[ERASE];
                cr_anchor   <= side_state[ANCHOR +: 9];
            end
        end
    end

    // CLOCK ENABLE TERMS
    // The readout flag moves one stage a cycle, and a region turns valid
    // only with xb_valid, so each term of the next cycle is known here.
    assign clock_need = xb_sync | xb_valid | (|region_valid) | window_word[READOUT]
                      | read_word[READOUT] | lane_word[READOUT] | add_word[READOUT]
                      | rotate_word[READOUT] | cr_valid;

    assign clock_need_next = xb_valid | (|region_valid) | issue_word[READOUT]
                           | read_word[READOUT] | lane_word[READOUT] | add_word[READOUT]
                           | rotate_word[READOUT];

endmodule
