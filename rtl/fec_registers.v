// AXI4-Lite register block, settings and event counters on cfg_clk.
module fec_registers #(
    parameter CORES   = 6,
    parameter LATENCY = 456
) (
    input  wire        cfg_clk,
    input  wire        cfg_rst,
    input  wire        cfg_rst_early,  // synchronized pin, one cfg_clk edge ahead of cfg_rst
    input  wire        core_clk,
    input  wire        core_rst,       // unused: the collector empties itself during a core reset

    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    output reg  [2:0]  cfg_norm,
    output reg  [1:0]  cfg_thresh,
    output reg         cfg_erase_en,

    input  wire        ev_inner_decoded,
    input  wire        ev_inner_unsat,
    input  wire        ev_framing,
    input  wire        ev_rs_decoded,
    input  wire        ev_rs_failed,
    input  wire        ev_ers_overflow,
    input  wire        ev_slip,
    input  wire [4:0]  ev_corrected,
    input  wire [9:0]  ev_erased,
    input  wire        rs_locked
);

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [3:0] WORD_ID            = 4'd0;
    localparam [3:0] WORD_PARAMS        = 4'd1;
    localparam [3:0] WORD_CONTROL       = 4'd2;
    localparam [3:0] WORD_STATUS        = 4'd3;
    localparam [3:0] WORD_FIRST_COUNTER = 4'd4;
    localparam [3:0] WORD_LAST_COUNTER  = 4'd12;

    localparam [31:0] ID_VALUE      = 32'h5EED_FEC1;
    localparam [3:0]  CORES_FIELD   = CORES;
    localparam [8:0]  LATENCY_FIELD = LATENCY;
    localparam [31:0] PARAMS_VALUE  = {7'd0, LATENCY_FIELD, 12'd0, CORES_FIELD};

    // PAIR ALIGNMENT

    // The toggle is sampled on core_clk as an ordinary timed path, because
    // cfg_clk is core_clk divided by two from one source. The XOR of the
    // toggle and its sample is high in every core cycle that starts at a
    // cfg_clk edge. A cfg reset holds the toggle at 0, which keeps the XOR
    // low so that no pair sum is loaded until the reset ends.
    reg  cfg_toggle;
    reg  toggle_seen;
    wire pair_first;

    always @(posedge cfg_clk) begin
        cfg_toggle <= ~cfg_toggle & ~cfg_rst;
    end

    always @(posedge core_clk) begin
        toggle_seen <= cfg_toggle;
    end

    assign pair_first = cfg_toggle ^ toggle_seen;

    // WRITE CHANNEL

    reg        write_ready;
    wire       write_start;
    wire [3:0] write_word;
    wire       write_page;
    wire       write_in_map;
    wire       control_write;
    wire       counter_write;

    // Ready is raised only after both valids were seen, and AXI holds them
    // until the handshake, so the ready cycle is the handshake cycle. Ready
    // is loaded low once cfg_rst_early is seen, so no write handshake can
    // close at the edge where cfg_rst clears its response.
    assign write_start = s_axi_awvalid & s_axi_wvalid & ~write_ready & (~s_axi_bvalid | s_axi_bready);
    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;

    assign write_word = s_axi_awaddr[5:2];
    assign write_page = s_axi_awaddr[11:6] == 6'd0;
    assign write_in_map = write_page & (write_word <= WORD_LAST_COUNTER);
    assign control_write = write_ready & write_page & (write_word == WORD_CONTROL);
    assign counter_write = write_ready & write_page & (|s_axi_wstrb);

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            write_ready <= 1'b0;
            s_axi_bvalid <= 1'b0;
        end else begin
            write_ready <= write_start & ~cfg_rst_early;
            s_axi_bvalid <= write_ready | (s_axi_bvalid & ~s_axi_bready);
        end
    end

    always @(posedge cfg_clk) begin
        if (write_ready) begin
            s_axi_bresp <= write_in_map ? OKAY : SLVERR;
        end
    end

    // CONTROL

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            cfg_norm <= 3'd2;
            cfg_thresh <= 2'd2;
            cfg_erase_en <= 1'b1;
        end else if (control_write) begin
            if (s_axi_wstrb[0]) begin
                cfg_norm <= s_axi_wdata[2:0];
                cfg_thresh <= s_axi_wdata[5:4];
            end
            if (s_axi_wstrb[1]) begin
                cfg_erase_en <= s_axi_wdata[8];
            end
        end
    end

    // COUNTERS

    // Counter k sits at word 4 + k and counts the event field that starts at
    // bit event_offset(k) of the events bus.
    localparam COUNTERS = 9;

    function integer event_width;
        input integer k;
        case (k)
            2: event_width = 10;
            4: event_width = 5;
            default: event_width = 1;
        endcase
    endfunction

    function integer event_offset;
        input integer k;
        integer i;
        begin
            event_offset = 0;
            for (i = 0; i < k; i = i + 1) begin
                event_offset = event_offset + event_width(i);
            end
        end
    endfunction

    wire [21:0]            events;
    wire [32*COUNTERS-1:0] counts;

    assign events = {ev_slip, ev_framing, ev_ers_overflow, ev_rs_failed, ev_corrected,
                     ev_rs_decoded, ev_erased, ev_inner_unsat, ev_inner_decoded};

    genvar k;
    generate
        for (k = 0; k < COUNTERS; k = k + 1) begin : gen_counter
            fec_registers_counter #(
                .WIDTH (event_width(k))
            ) u_counter (
                .core_clk    (core_clk),
                .cfg_clk     (cfg_clk),
                .cfg_rst     (cfg_rst),
                .pair_first  (pair_first),
                .event_count (events[event_offset(k) +: event_width(k)]),
                .clear       (counter_write && write_word == WORD_FIRST_COUNTER + k),
                .count       (counts[32*k +: 32])
            );
        end
    endgenerate

    // READ CHANNEL

    wire       read_accept;
    wire       read_valid_next;
    wire [3:0] read_word;
    wire       read_in_map;
    reg [31:0] read_value;

    assign read_accept = s_axi_arvalid & s_axi_arready;
    assign read_valid_next = read_accept | (s_axi_rvalid & ~s_axi_rready);
    assign read_word = s_axi_araddr[5:2];

    assign read_in_map = (s_axi_araddr[11:6] == 6'd0) & (read_word <= WORD_LAST_COUNTER);

    // RS_LOCKED is a core_clk register read here directly, a timed path of
    // one core_clk period.
    integer i;

    always @(*) begin
        read_value = 32'd0;
        case (read_word)
            WORD_ID:      read_value = ID_VALUE;
            WORD_PARAMS:  read_value = PARAMS_VALUE;
            WORD_CONTROL: read_value = {23'd0, cfg_erase_en, 2'd0, cfg_thresh, 1'b0, cfg_norm};
            WORD_STATUS:  read_value = {31'd0, rs_locked};
            default: begin
                for (i = 0; i < COUNTERS; i = i + 1) begin
                    if (read_word == WORD_FIRST_COUNTER + i[3:0]) begin
                        read_value = counts[32*i +: 32];
                    end
                end
            end
        endcase
    end

    // Read ready is loaded low once cfg_rst_early is seen, like the write
    // ready, so no read handshake can close at the edge where cfg_rst clears
    // its response.
    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            s_axi_arready <= ~read_valid_next & ~cfg_rst_early;
            s_axi_rvalid <= read_valid_next;
        end
    end

    always @(posedge cfg_clk) begin
        if (read_accept) begin
            s_axi_rdata <= read_in_map ? read_value : 32'd0;
            s_axi_rresp <= read_in_map ? OKAY : SLVERR;
        end
    end

endmodule
