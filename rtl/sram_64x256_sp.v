// Single-port 64x256 SRAM wrapper with one cycle of read latency.
module sram_64x256_sp (
    input  wire         clk,
    input  wire         ce,       // access enable
    input  wire         we,       // write when ce is high
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata     // valid the cycle after a read, held until the next access
);

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
