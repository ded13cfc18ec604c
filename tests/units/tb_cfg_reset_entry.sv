`timescale 1ns / 1ps

module tb_cfg_reset_entry;

    localparam [11:0] ADDR_ID = 12'h000;
    localparam [11:0] ADDR_CONTROL = 12'h008;
    localparam [31:0] ID_VALUE = 32'h5EED_FEC1;
    localparam [31:0] CONTROL_RESET = 32'h0000_0122;
    localparam [31:0] CONTROL_WRITTEN = 32'h0000_0107;

    localparam integer PHASES = 6;
    localparam integer CATEGORIES = 12;
    localparam integer CASES = 2;                 // pin at the synchronizer, pin late
    localparam integer FAR = 1 << 30;             // reset end not yet seen
    localparam integer AXI_TIMEOUT = 32;          // cfg_clk cycles
    localparam integer WATCHDOG_CYCLES = 200000;  // core_clk cycles
    localparam integer ERROR_LIMIT = 1000;        // printed per case
    localparam integer LATE_PS = 10;              // pin to u_cfg_rst_core_sync in the late case
    localparam realtime LATE_PIN = LATE_PS * 0.001;
    localparam realtime DRIVE_DELAY = 0.100;      // master outputs after a cfg_clk edge

    // DUT PORTS

    reg          core_clk = 1'b0;
    reg          cfg_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          cfg_rst_n = 1'b0;
    reg  [239:0] llr_data = 240'd0;
    reg          llr_valid = 1'b0;
    reg          llr_start = 1'b0;
    wire [79:0]  dec_data;
    wire         dec_valid;
    wire         dec_start;
    wire         dec_uncorrectable;
    reg  [11:0]  s_axi_awaddr = 12'd0;
    reg          s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    reg  [31:0]  s_axi_wdata = 32'd0;
    reg  [3:0]   s_axi_wstrb = 4'd0;
    reg          s_axi_wvalid = 1'b0;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    reg          s_axi_bready = 1'b1;
    reg  [11:0]  s_axi_araddr = 12'd0;
    reg          s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    reg          s_axi_rready = 1'b1;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    seedsnipe_fec dut (
        .core_clk          (core_clk),
        .cfg_clk           (cfg_clk),
        .core_rst_n        (core_rst_n),
        .cfg_rst_n         (cfg_rst_n),
        .llr_data          (llr_data),
        .llr_valid         (llr_valid),
        .llr_start         (llr_start),
        .dec_data          (dec_data),
        .dec_valid         (dec_valid),
        .dec_start         (dec_start),
        .dec_uncorrectable (dec_uncorrectable),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // CLOCKS

    // cfg_clk toggles at every core_clk rising edge, so its rising edges
    // fall on every other core_clk rising edge.
    real period_ns = 0.7407;

    initial begin
        forever begin
            #(period_ns / 2.0);
            core_clk = 1'b1;
            cfg_clk = ~cfg_clk;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    // ERRORS

    // Each process keeps its own counts, so that no count has two writers.
    integer pin_case = 0;                         // 1: pin LATE_PIN late at the synchronizer
    integer monitor_errors [0:CASES-1] = '{0, 0};
    integer sequence_errors [0:CASES-1] = '{0, 0};
    integer stage_errors [0:CASES-1] = '{0, 0};

    function automatic integer case_errors(input integer which);
        case_errors = monitor_errors[which] + sequence_errors[which] + stage_errors[which];
    endfunction

    function automatic integer total_errors();
        total_errors = case_errors(0) + case_errors(1);
    endfunction

    // The run goes on after the last printed error, so that the summary
    // shows how often a fault was hit.
    task automatic print_error(input string message);
        if (case_errors(pin_case) <= ERROR_LIMIT) begin
            $display("ERROR at %0.3f ns: %0s", $realtime, message);
        end
        if (case_errors(pin_case) == ERROR_LIMIT) begin
            $display("NOTE no further errors of this case are printed");
        end
    endtask

    task automatic monitor_fail(input string message);
        monitor_errors[pin_case] = monitor_errors[pin_case] + 1;
        print_error(message);
    endtask

    task automatic sequence_fail(input string message);
        sequence_errors[pin_case] = sequence_errors[pin_case] + 1;
        print_error(message);
    endtask

    task automatic stage_fail(input string message);
        stage_errors[pin_case] = stage_errors[pin_case] + 1;
        print_error(message);
    endtask

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge core_clk);
        $display("ERROR watchdog: the run did not end within %0d core_clk cycles", WATCHDOG_CYCLES);
        $display("FAIL tb_cfg_reset_entry");
        $finish;
    end

    // RESET WINDOW

    // The sequence sets these between clock edges, when the pin moves. F and
    // E are the edges that first sample the pin as u_cfg_rst_core_sync sees it.
    integer reset_fall = 0;       // F, first cfg_clk edge after the pin falls
    integer reset_rise = FAR;     // E, first cfg_clk edge after the pin rises
    integer reset_phase = 0;
    integer rise_phase = 0;
    integer cfg_edge = 0;
    reg     checking = 1'b0;

    string phase_names [0:PHASES-1] = '{"after cfg edge", "first half", "before mid edge",
                                         "after mid edge", "second half", "before cfg edge"};
    string category_names [0:CATEGORIES-1] = '{"W F-1", "W F", "W F+1", "R F-1", "R F", "R F+1",
                                               "W rst", "R rst", "B drop", "R drop", "W E+3", "R E+3"};

    function automatic string relative(input integer edge_number, input string base, input integer base_edge);
        integer offset;
        offset = edge_number - base_edge;
        if (offset == 0) begin
            relative = base;
        end else if (offset > 0) begin
            relative = $sformatf("%0s+%0d", base, offset);
        end else begin
            relative = $sformatf("%0s-%0d", base, -offset);
        end
    endfunction

    function automatic string edge_name(input integer edge_number);
        string tag;
        tag = pin_case == 0 ? "" : $sformatf(", pin delay %0d ps", LATE_PS);
        if (edge_number - reset_fall >= -4 && edge_number - reset_fall <= 4) begin
            edge_name = $sformatf("cfg edge %0d (%0s, fall %0s%0s)", edge_number,
                                  relative(edge_number, "F", reset_fall), phase_names[reset_phase], tag);
        end else if (reset_rise != FAR && edge_number - reset_rise >= -4 && edge_number - reset_rise <= 6) begin
            edge_name = $sformatf("cfg edge %0d (%0s, rise %0s%0s)", edge_number,
                                  relative(edge_number, "E", reset_rise), phase_names[rise_phase], tag);
        end else if (pin_case != 0) begin
            edge_name = $sformatf("cfg edge %0d (pin delay %0d ps)", edge_number, LATE_PS);
        end else begin
            edge_name = $sformatf("cfg edge %0d", edge_number);
        end
    endfunction

    // SYNCHRONIZER INPUT

    // In the late case the first stage of u_cfg_rst_core_sync is forced to a
    // copy of that flop fed by the pin LATE_PIN late. Its input d is not
    // forced, because the simulator collapses d with the port cfg_rst_n and a
    // force there would delay every load of the pin.
    wire cfg_rst_late;
    reg  late_first_stage = 1'b0;

    assign #(LATE_PIN) cfg_rst_late = cfg_rst_n;

    always @(posedge dut.u_cfg_rst_core_sync.clk) begin
        late_first_stage <= cfg_rst_late;
    end

    // first stage against its input
    integer stage_apart [0:CASES-1] = '{0, 0};   // core_clk edges where it differs from the port

    always @(posedge dut.u_cfg_rst_core_sync.clk) begin : stage_check
        reg port_level;
        reg late_level;
        reg want;

        port_level = cfg_rst_n;
        late_level = cfg_rst_late;
        #(DRIVE_DELAY / 2.0);
        want = pin_case == 0 ? port_level : late_level;
        if (dut.u_cfg_rst_core_sync.stage1 !== want) begin
            stage_fail($sformatf("first stage of u_cfg_rst_core_sync is %b, want %b%0s", dut.u_cfg_rst_core_sync.stage1,
                                 want, pin_case == 0 ? "" : $sformatf(" (pin delay %0d ps)", LATE_PS)));
        end
        if (dut.u_cfg_rst_core_sync.stage1 !== port_level) begin
            stage_apart[pin_case] = stage_apart[pin_case] + 1;
        end
    end

    // AXI MONITOR

    // Every output is sampled at the cfg_clk edge, before the design's own
    // registers move, so each value is that of the cycle the edge closes.
    integer    counts [0:CASES-1][0:PHASES-1][0:CATEGORIES-1];
    integer    rise_counts [0:CASES-1][0:PHASES-1][0:1];   // held write and read taken at E + 3
    integer    reset_handshakes [0:CASES-1][0:1];          // write and read from F + 2 to E + 2
    integer    unanswered [0:CASES-1][0:1];                // no response in the next cycle
    integer    cfg_rst_handshakes [0:CASES-1][0:1];        // closed with dut.cfg_rst asserted
    reg        write_waiting = 1'b0;
    reg        write_seen = 1'b0;
    integer    write_edge = 0;
    reg        read_waiting = 1'b0;
    reg        read_seen = 1'b0;
    integer    read_edge = 0;
    reg        read_check_data = 1'b0;
    reg        write_held = 1'b0;
    reg        read_held = 1'b0;
    reg        expect_write_ready = 1'b0;
    reg        expect_arready = 1'b0;
    integer    write_responses = 0;
    integer    read_responses = 0;
    reg [31:0] last_read_data = 32'd0;

    always @(posedge cfg_clk) begin : monitor
        integer x;
        integer c;
        integer category;
        reg     write_handshake;
        reg     read_handshake;
        reg     port_reset;
        reg     in_reset;
        reg     blocked;

        cfg_edge = cfg_edge + 1;
        x = cfg_edge;
        c = pin_case;
        write_handshake = s_axi_awvalid && s_axi_awready;
        read_handshake = s_axi_arvalid && s_axi_arready;
        port_reset = dut.cfg_rst;

        if (checking) begin
            // reset entry and exit
            in_reset = x >= reset_fall + 2 && x <= reset_rise + 2;
            if (in_reset) begin
                if (write_handshake) begin
                    monitor_fail($sformatf("%0s: write handshake closed during the cfg reset", edge_name(x)));
                    counts[c][reset_phase][6] = counts[c][reset_phase][6] + 1;
                    reset_handshakes[c][0] = reset_handshakes[c][0] + 1;
                end
                if (read_handshake) begin
                    monitor_fail($sformatf("%0s: read handshake closed during the cfg reset", edge_name(x)));
                    counts[c][reset_phase][7] = counts[c][reset_phase][7] + 1;
                    reset_handshakes[c][1] = reset_handshakes[c][1] + 1;
                end
                if (s_axi_awready || s_axi_wready || s_axi_arready) begin
                    monitor_fail($sformatf("%0s: awready %b, wready %b, arready %b during the cfg reset",
                                           edge_name(x), s_axi_awready, s_axi_wready, s_axi_arready));
                end
            end
            if (port_reset !== 1'b0 && write_handshake) begin
                monitor_fail($sformatf("%0s: write handshake closed with cfg_rst asserted", edge_name(x)));
                cfg_rst_handshakes[c][0] = cfg_rst_handshakes[c][0] + 1;
            end
            if (port_reset !== 1'b0 && read_handshake) begin
                monitor_fail($sformatf("%0s: read handshake closed with cfg_rst asserted", edge_name(x)));
                cfg_rst_handshakes[c][1] = cfg_rst_handshakes[c][1] + 1;
            end
            if (x == reset_rise + 3) begin
                if (write_held && !write_handshake) begin
                    monitor_fail($sformatf("%0s: write held through the cfg reset is not taken", edge_name(x)));
                end
                if (read_held && !read_handshake) begin
                    monitor_fail($sformatf("%0s: read held through the cfg reset is not taken", edge_name(x)));
                end
                if (write_held && write_handshake) begin
                    counts[c][reset_phase][10] = counts[c][reset_phase][10] + 1;
                    rise_counts[c][rise_phase][0] = rise_counts[c][rise_phase][0] + 1;
                end
                if (read_held && read_handshake) begin
                    counts[c][reset_phase][11] = counts[c][reset_phase][11] + 1;
                    rise_counts[c][rise_phase][1] = rise_counts[c][rise_phase][1] + 1;
                end
            end
            category = x - reset_fall + 1;
            if (category >= 0 && category <= 2) begin
                if (write_handshake) counts[c][reset_phase][category] = counts[c][reset_phase][category] + 1;
                if (read_handshake) counts[c][reset_phase][category + 3] = counts[c][reset_phase][category + 3] + 1;
            end

            // write channel
            if (s_axi_awready !== s_axi_wready) begin
                monitor_fail($sformatf("%0s: awready %b and wready %b differ", edge_name(x), s_axi_awready,
                                       s_axi_wready));
            end
            if (!in_reset && s_axi_awready !== expect_write_ready) begin
                monitor_fail($sformatf("%0s: write ready is %b, want %b", edge_name(x), s_axi_awready,
                                       expect_write_ready));
            end
            if (write_handshake && !s_axi_wvalid) begin
                monitor_fail($sformatf("%0s: address handshake without wvalid", edge_name(x)));
            end
            if (write_waiting) begin
                if (s_axi_bvalid === 1'b1) begin
                    write_seen = 1'b1;
                    if (s_axi_bresp !== 2'b00) begin
                        monitor_fail($sformatf("%0s: bresp %0d, want OKAY", edge_name(x), s_axi_bresp));
                    end
                    if (s_axi_bready) begin
                        write_waiting = 1'b0;
                        write_responses = write_responses + 1;
                    end
                end else if (write_seen && x == reset_fall + 3) begin
                    write_waiting = 1'b0;
                    counts[c][reset_phase][8] = counts[c][reset_phase][8] + 1;
                end else begin
                    monitor_fail($sformatf("%0s: %0s after the write handshake at %0s", edge_name(x),
                                           write_seen ? "bvalid fell before bready" : "no bvalid in the cycle",
                                           edge_name(write_edge)));
                    if (!write_seen) unanswered[c][0] = unanswered[c][0] + 1;
                    write_waiting = 1'b0;
                end
            end else if (s_axi_bvalid !== 1'b0) begin
                monitor_fail($sformatf("%0s: bvalid %b without a write handshake", edge_name(x), s_axi_bvalid));
            end
            if (write_handshake) begin
                if (write_waiting) begin
                    monitor_fail($sformatf("%0s: write taken while the response of %0s waits", edge_name(x),
                                           edge_name(write_edge)));
                end
                write_waiting = 1'b1;
                write_seen = 1'b0;
                write_edge = x;
            end

            // read channel
            if (!in_reset && s_axi_arready !== expect_arready) begin
                monitor_fail($sformatf("%0s: arready is %b, want %b", edge_name(x), s_axi_arready, expect_arready));
            end
            if (read_waiting) begin
                if (s_axi_rvalid === 1'b1) begin
                    read_seen = 1'b1;
                    if (s_axi_rresp !== 2'b00 || (read_check_data && s_axi_rdata !== ID_VALUE)) begin
                        monitor_fail($sformatf("%0s: read response %0d, 0x%08h, want OKAY, 0x%08h", edge_name(x),
                                               s_axi_rresp, s_axi_rdata, ID_VALUE));
                    end
                    if (s_axi_rready) begin
                        read_waiting = 1'b0;
                        read_responses = read_responses + 1;
                        last_read_data = s_axi_rdata;
                    end
                end else if (read_seen && x == reset_fall + 3) begin
                    read_waiting = 1'b0;
                    counts[c][reset_phase][9] = counts[c][reset_phase][9] + 1;
                end else begin
                    monitor_fail($sformatf("%0s: %0s after the read handshake at %0s", edge_name(x),
                                           read_seen ? "rvalid fell before rready" : "no rvalid in the cycle",
                                           edge_name(read_edge)));
                    if (!read_seen) unanswered[c][1] = unanswered[c][1] + 1;
                    read_waiting = 1'b0;
                end
            end else if (s_axi_rvalid !== 1'b0) begin
                monitor_fail($sformatf("%0s: rvalid %b without a read handshake", edge_name(x), s_axi_rvalid));
            end
            if (read_handshake) begin
                if (read_waiting) begin
                    monitor_fail($sformatf("%0s: read taken while the response of %0s waits", edge_name(x),
                                           edge_name(read_edge)));
                end
                read_waiting = 1'b1;
                read_seen = 1'b0;
                read_edge = x;
                // CONTROL is checked by the sequence, which knows which write came last
                read_check_data = s_axi_araddr == ADDR_ID;
            end
        end

        // Readies for the next cycle under the AXI rules. The port loads all
        // three low from edge F + 1 until cfg_rst has ended.
        if (x == reset_rise + 2) begin
            write_held = s_axi_awvalid;
            read_held = s_axi_arvalid;
        end
        blocked = x >= reset_fall + 1 && x <= reset_rise + 1;
        expect_write_ready = !blocked && s_axi_awvalid && s_axi_wvalid && !s_axi_awready &&
                             (!s_axi_bvalid || s_axi_bready);
        expect_arready = !blocked && !read_handshake && !(s_axi_rvalid && !s_axi_rready);
    end

    // AXI MASTER

    // The master is not reset with the port. It raises each request just
    // after its start edge and holds it until the handshake.
    integer     write_start = -1;
    integer     read_start = -1;
    reg  [11:0] read_address = ADDR_ID;
    integer     ready_low_from = -1;
    integer     ready_low_until = -1;

    always @(posedge cfg_clk) begin : master
        reg     write_taken;
        reg     read_taken;
        integer now;

        write_taken = s_axi_awvalid && s_axi_awready;
        read_taken = s_axi_arvalid && s_axi_arready;
        #(DRIVE_DELAY);
        now = cfg_edge;

        if (write_taken) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
        end
        if (now == write_start) begin
            s_axi_awaddr = ADDR_CONTROL;
            s_axi_wdata = CONTROL_WRITTEN;
            s_axi_wstrb = 4'hF;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
        end
        if (read_taken) begin
            s_axi_arvalid = 1'b0;
        end
        if (now == read_start) begin
            s_axi_araddr = read_address;
            s_axi_arvalid = 1'b1;
        end
        s_axi_bready = !(now >= ready_low_from && now < ready_low_until);
        s_axi_rready = s_axi_bready;
    end

    // SEQUENCE

    realtime core_period;
    realtime phase_offsets [0:PHASES-1];
    integer  control_checks [0:CASES-1][0:1];
    realtime shortest_reset [0:CASES-1] = '{1.0e9, 1.0e9};

    task automatic wait_edge(input integer edge_number);
        wait (cfg_edge >= edge_number);
    endtask

    // In the late case a pin that moves less than LATE_PIN before a cfg_clk
    // edge reaches the synchronizer after it, so it moves one edge earlier.
    function automatic integer late_edges(input integer phase);
        late_edges = pin_case != 0 && phase_offsets[phase] + LATE_PIN >= 2.0 * core_period;
    endfunction

    task automatic write_control;
        integer count_before;
        integer waited;
        count_before = write_responses;
        write_start = cfg_edge + 1;
        waited = 0;
        while (write_responses == count_before && waited < AXI_TIMEOUT) begin
            @(posedge cfg_clk);
            waited = waited + 1;
        end
        #(DRIVE_DELAY * 2);
        if (write_responses == count_before) begin
            sequence_fail($sformatf("write to CONTROL got no response at %0s", edge_name(cfg_edge)));
        end
    endtask

    task automatic check_control(input [31:0] want, input string what);
        integer count_before;
        integer waited;
        count_before = read_responses;
        read_address = ADDR_CONTROL;
        read_start = cfg_edge + 1;
        waited = 0;
        while (read_responses == count_before && waited < AXI_TIMEOUT) begin
            @(posedge cfg_clk);
            waited = waited + 1;
        end
        #(DRIVE_DELAY * 2);
        read_address = ADDR_ID;
        if (read_responses == count_before) begin
            sequence_fail($sformatf("read of CONTROL %0s got no response at %0s", what, edge_name(cfg_edge)));
        end else if (last_read_data !== want) begin
            sequence_fail($sformatf("CONTROL %0s reads 0x%08h, want 0x%08h at %0s", what, last_read_data, want,
                                    edge_name(cfg_edge)));
        end else begin
            control_checks[pin_case][want == CONTROL_RESET] = control_checks[pin_case][want == CONTROL_RESET] + 1;
        end
    endtask

    // Modes: 0 write, 1 read, 2 both at the start edge, 3 the read one edge
    // after the write. Requests start just after edge F + start_offset.
    task automatic run_reset(input integer fall_phase, input integer pin_rise_phase, input integer start_offset,
                             input integer mode, input bit ready_low, input integer length);
        integer  fall_edge;
        integer  start_edge;
        realtime fall_time;
        realtime low_time;
        bit      has_write;

        write_control;
        check_control(CONTROL_WRITTEN, "after a write without a reset");

        fall_edge = cfg_edge + 5;
        start_edge = fall_edge + start_offset;
        has_write = mode != 1;
        write_start = has_write ? start_edge : -1;
        read_start = mode == 0 ? -1 : (mode == 3 ? start_edge + 1 : start_edge);
        ready_low_from = ready_low ? cfg_edge + 1 : -1;
        ready_low_until = ready_low ? start_edge + 4 : -1;

        // The monitor needs F from edge F - 1 on, so it is set ahead and the
        // fall is checked against it.
        reset_phase = fall_phase;
        reset_fall = fall_edge;
        reset_rise = FAR;
        wait_edge(fall_edge - 1 - late_edges(fall_phase));
        #(phase_offsets[fall_phase]);
        cfg_rst_n = 1'b0;
        fall_time = $realtime;
        if (cfg_edge + 1 + late_edges(fall_phase) != fall_edge) begin
            sequence_fail($sformatf("pin fell before cfg edge %0d, planned %0d", cfg_edge + 1 + late_edges(fall_phase),
                                    fall_edge));
        end

        wait_edge(fall_edge + length - 1);
        #(phase_offsets[pin_rise_phase]);
        rise_phase = pin_rise_phase;
        reset_rise = cfg_edge + 1 + late_edges(pin_rise_phase);
        cfg_rst_n = 1'b1;
        low_time = $realtime - fall_time;
        if (low_time < shortest_reset[pin_case]) shortest_reset[pin_case] = low_time;
        if (low_time < 8 * 2 * core_period) sequence_fail($sformatf("pin low for only %0.3f ns", low_time));

        wait_edge(reset_rise + 6);
        while (s_axi_awvalid || s_axi_arvalid || write_waiting || read_waiting) begin
            if (cfg_edge > reset_rise + AXI_TIMEOUT) begin
                sequence_fail($sformatf("requests of the reset at %0s never completed", edge_name(reset_fall)));
                break;
            end
            @(posedge cfg_clk);
            #(DRIVE_DELAY * 2);
        end
        write_start = -1;
        read_start = -1;

        // only a write held through the reset lands after it
        check_control(has_write && start_offset >= 0 ? CONTROL_WRITTEN : CONTROL_RESET, "after the cfg reset");
    endtask

    initial begin : sequence_main
        realtime first_rise;
        integer  which;
        integer  fall_phase;
        integer  start_offset;
        integer  mode;
        integer  ready_low;
        integer  resets;
        integer  phase;
        integer  category;
        integer  missing;
        string   prefix;
        string   line;

        for (which = 0; which < CASES; which = which + 1) begin
            for (phase = 0; phase < PHASES; phase = phase + 1) begin
                for (category = 0; category < CATEGORIES; category = category + 1) begin
                    counts[which][phase][category] = 0;
                end
                rise_counts[which][phase][0] = 0;
                rise_counts[which][phase][1] = 0;
            end
            for (category = 0; category < 2; category = category + 1) begin
                control_checks[which][category] = 0;
                reset_handshakes[which][category] = 0;
                unanswered[which][category] = 0;
                cfg_rst_handshakes[which][category] = 0;
            end
        end

        @(posedge core_clk);
        first_rise = $realtime;
        @(posedge core_clk);
        core_period = $realtime - first_rise;
        phase_offsets[0] = 0.001;
        phase_offsets[1] = core_period / 2.0;
        phase_offsets[2] = core_period - 0.001;
        phase_offsets[3] = core_period + 0.001;
        phase_offsets[4] = core_period * 1.5;
        phase_offsets[5] = core_period * 2.0 - 0.001;

        // both resets from time zero, then core_rst_n stays high
        wait_edge(12);
        #(DRIVE_DELAY);
        reset_rise = cfg_edge + 1;
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        wait_edge(reset_rise + 4);
        #(DRIVE_DELAY * 2);
        checking = 1'b1;

        // Each case and fall phase meets every start, mode and ready pattern,
        // and the rise phase and the length move on with every reset.
        for (which = 0; which < CASES; which = which + 1) begin
            if (which == 1) begin
                force dut.u_cfg_rst_core_sync.stage1 = late_first_stage;
            end
            pin_case = which;
            resets = 0;
            for (fall_phase = 0; fall_phase < PHASES; fall_phase = fall_phase + 1) begin
                for (start_offset = -3; start_offset <= 1; start_offset = start_offset + 1) begin
                    for (mode = 0; mode < 4; mode = mode + 1) begin
                        for (ready_low = 0; ready_low < 2; ready_low = ready_low + 1) begin
                            run_reset(fall_phase, resets % PHASES, start_offset, mode, ready_low, 9 + (resets / PHASES) % 2);
                            resets = resets + 1;
                        end
                    end
                end
            end
            repeat (4) @(posedge cfg_clk);
        end
        release dut.u_cfg_rst_core_sync.stage1;

        // SUMMARY
        missing = 0;
        for (which = 0; which < CASES; which = which + 1) begin
            prefix = $sformatf("SUMMARY pin delay %0d ps", which == 0 ? 0 : LATE_PS);
            line = prefix;
            for (category = 0; category < CATEGORIES; category = category + 1) begin
                line = {line, $sformatf(" %7s", category_names[category])};
            end
            $display("%0s   fall phase", line);
            for (phase = 0; phase < PHASES; phase = phase + 1) begin
                line = prefix;
                for (category = 0; category < CATEGORIES; category = category + 1) begin
                    line = {line, $sformatf(" %7d", counts[which][phase][category])};
                    // no handshake may close in the reset, every other count must be reached
                    if (category != 6 && category != 7 && counts[which][phase][category] == 0) begin
                        missing = missing + 1;
                    end
                end
                $display("%0s   %0s", line, phase_names[phase]);
            end
            for (phase = 0; phase < PHASES; phase = phase + 1) begin
                $display("%0s, held requests taken at E+3 with the rise %0s: %0d writes, %0d reads", prefix,
                         phase_names[phase], rise_counts[which][phase][0], rise_counts[which][phase][1]);
                if (rise_counts[which][phase][0] == 0 || rise_counts[which][phase][1] == 0) begin
                    missing = missing + 1;
                end
            end
            $display("%0s, %0d cfg resets, shortest %0.3f ns (%0.2f cfg_clk cycles), CONTROL read 0x107 %0d times and 0x122 %0d times",
                     prefix, resets, shortest_reset[which], shortest_reset[which] / (2 * core_period),
                     control_checks[which][0], control_checks[which][1]);
            $display("%0s, handshakes in the cfg reset: %0d writes, %0d reads", prefix, reset_handshakes[which][0],
                     reset_handshakes[which][1]);
            $display("%0s, handshakes with cfg_rst asserted: %0d writes, %0d reads", prefix,
                     cfg_rst_handshakes[which][0], cfg_rst_handshakes[which][1]);
            $display("%0s, handshakes without a response: %0d writes, %0d reads", prefix, unanswered[which][0],
                     unanswered[which][1]);
            $display("%0s, first synchronizer stage apart from the port at %0d core_clk edges", prefix,
                     stage_apart[which]);
            if (control_checks[which][0] == 0 || control_checks[which][1] == 0) begin
                sequence_fail($sformatf("CONTROL was not read back at both values with the pin delay %0d ps",
                                        which == 0 ? 0 : LATE_PS));
            end
        end
        // The late case must have moved the first stage away from the port.
        if (stage_apart[1] == 0) begin
            sequence_fail("the late pin never changed what the first synchronizer stage took");
        end
        if (missing != 0) begin
            sequence_fail($sformatf("%0d counts of the sweep stayed at zero", missing));
        end

        if (total_errors() == 0) begin
            $display("PASS tb_cfg_reset_entry");
        end else begin
            $display("FAIL tb_cfg_reset_entry with %0d errors", total_errors());
        end
        $finish;
    end

endmodule
