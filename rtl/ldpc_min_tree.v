// Check-node accumulation of one layer pass into a normalized record.
module ldpc_min_tree #(
    parameter ENTRY = 10                   // width of a bank entry, Q in its low 7 bits
) (
    input  wire                clk,
    input  wire [16*ENTRY-1:0] lane0,
    input  wire [16*ENTRY-1:0] lane1,
    input  wire [16*ENTRY-1:0] lane2,
    input  wire                next_start,    // group 0 in the merge stage next cycle
    input  wire [3:0]          merge_group,
    input  wire [2:0]          next_norm,
    output wire [239:0]        record
);

    // min(|q|, 15), negative values through ~q to keep the increment at 4 bits
    function [3:0] clipped;
        input [6:0] q;
        reg   [6:0] inverted;
        begin
            inverted = ~q;
            if (!q[6]) begin
                clipped = (q[5:4] != 2'd0) ? 4'd15 : q[3:0];
            end else if ((inverted[5:4] != 2'd0) || (inverted[3:0] == 4'd15)) begin
                clipped = 4'd15;
            end else begin
                clipped = inverted[3:0] + 4'd1;
            end
        end
    endfunction

    function [3:0] scaled;
        input [3:0] value;
        input [2:0] n;
        reg   [7:0] product;
        begin
            product = {4'd0, value} * (8'd8 - {5'd0, n});
            scaled = product[6:3];
        end
    endfunction

    reg       start;
    reg [2:0] norm;

    always @(posedge clk) begin
        start <= next_start;
        norm  <= next_norm;
    end

    genvar r;

    generate
        for (r = 0; r < 16; r = r + 1) begin : gen_row

            // MAGNITUDES
            // They come straight from the lane output registers, and the sort
            // below takes them in the same cycle.
            wire [3:0] m0    = clipped(lane0[ENTRY*r +: 7]);
            wire [3:0] m1    = clipped(lane1[ENTRY*r +: 7]);
            wire [3:0] m2    = clipped(lane2[ENTRY*r +: 7]);
            wire       signs = lane0[ENTRY*r+6] ^ lane1[ENTRY*r+6] ^ lane2[ENTRY*r+6];

            // LOCAL SORT OF THREE COLUMNS
            wire       le01 = (m0 <= m1);
            wire       le02 = (m0 <= m2);
            wire       le12 = (m1 <= m2);
            reg  [3:0] local_min1;
            reg  [3:0] local_min2;
            reg  [1:0] local_idx;
            reg        local_par;

            always @(posedge clk) begin
                if (le01 && le02) begin
                    local_min1 <= m0;
                    local_min2 <= le12 ? m1 : m2;
                    local_idx  <= 2'd0;
                end else if (le12) begin
                    local_min1 <= m1;
                    local_min2 <= le02 ? m0 : m2;
                    local_idx  <= 2'd1;
                end else begin
                    local_min1 <= m2;
                    local_min2 <= le01 ? m0 : m1;
                    local_idx  <= 2'd2;
                end
                local_par <= signs;
            end

            // MERGE INTO THE RUNNING ROW
            reg  [3:0] run_min1;
            reg  [3:0] run_min2;
            reg  [5:0] run_idx;
            reg        run_par;
            wire       take = (local_min1 < run_min1);
            wire [3:0] low_second  = (run_min1 < local_min2) ? run_min1 : local_min2;
            wire [3:0] keep_second = (run_min2 < local_min1) ? run_min2 : local_min1;

            // idx is kept as {group, lane}, which orders like the block column 3g + lane
            always @(posedge clk) begin
                if (start) begin
                    run_min1 <= local_min1;
                    run_min2 <= local_min2;
                    run_idx  <= {merge_group, local_idx};
                    run_par  <= local_par;
                end else begin
                    run_min1 <= take ? local_min1 : run_min1;
                    run_min2 <= take ? low_second : keep_second;
                    run_idx  <= take ? {merge_group, local_idx} : run_idx;
                    run_par  <= run_par ^ local_par;
                end
            end

            // NORMALIZED RECORD
            // The running row holds the finished row for one cycle after
            // group 11 has merged, and the record is written from it in that
            // cycle, through the normalization.
            assign record[15*r +: 15] = {run_par, run_idx, scaled(run_min2, norm), scaled(run_min1, norm)};
        end
    endgenerate

endmodule
