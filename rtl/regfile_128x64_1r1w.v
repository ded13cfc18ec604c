// One-read one-write 128x64 register file wrapper, both ports on one clock.
module regfile_128x64_1r1w (
    input  wire        clk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,     // valid the cycle after a read
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
