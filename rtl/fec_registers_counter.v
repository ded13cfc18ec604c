// One event counter with its core-side pair collector.
module fec_registers_counter #(
    parameter WIDTH = 1
) (
    input  wire             core_clk,
    input  wire             cfg_clk,
    input  wire             cfg_rst,
    input  wire             pair_first,     // core cycle starts at a cfg_clk edge
    input  wire [WIDTH-1:0] event_count,
    input  wire             clear,
    output reg  [31:0]      count
);

    // CORE SIDE

    reg [WIDTH-1:0] event_q;
    reg [WIDTH-1:0] first_half;
    reg [WIDTH:0]   pair_sum;

    always @(posedge core_clk) begin
        event_q <= event_count;
        first_half <= event_q;
    end

    // The pair sum is zero in every cycle in which it is not loaded, so the
    // cfg side adds each pair of core cycles exactly once.
    always @(posedge core_clk) begin
        if (pair_first) begin
            pair_sum <= {1'b0, first_half} + {1'b0, event_q};
        end else begin
            pair_sum <= {(WIDTH + 1){1'b0}};
        end
    end

    // CFG SIDE

    reg  [WIDTH:0] increment;
    wire [32:0]    total;

    assign total = {1'b0, count} + {{(32 - WIDTH){1'b0}}, increment};

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            increment <= {(WIDTH + 1){1'b0}};
            count <= 32'd0;
        end else begin
            increment <= pair_sum;
            if (clear) begin
                count <= {{(31 - WIDTH){1'b0}}, increment};
            end else if (total[32]) begin
                count <= 32'hFFFF_FFFF;
            end else begin
                count <= total[31:0];
            end
        end
    end

endmodule
