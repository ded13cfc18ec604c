// Four-entry first-in first-out queue of small records.
module rs_queue #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output reg  [2:0]       count
);

    reg [WIDTH-1:0] entry [0:3];
    reg [1:0]       write_pointer;
    reg [1:0]       read_pointer;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
        end
        if (push) begin
            entry[write_pointer] <= push_data;
        end
    end

    assign head = entry[read_pointer];

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(pop && count == 3'd0));
            assert (!(push && !pop && count == 3'd4));
        end
    end

endmodule
