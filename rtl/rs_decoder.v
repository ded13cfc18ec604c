// RS(544,514) framer, buffer and errors-and-erasures decoder.
module rs_decoder #(
    parameter LATENCY = 456
) (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        rst,
    input  wire [8:0]  stamp,
    input  wire        col_valid,
    input  wire        col_first,
    input  wire [47:0] col_data,
    input  wire [8:0]  col_anchor,
    input  wire        mk_valid,
    input  wire        mk_first,
    input  wire [47:0] mk_erase,
    output wire        dec_valid,
    output wire        dec_start,
    output wire        dec_uncorrectable,
    output wire [79:0] dec_data,
    output wire        ev_rs_decoded,
    output wire        ev_rs_failed,
    output wire        ev_ers_overflow,
    output wire        ev_slip,
    output wire [4:0]  ev_corrected,
    output wire [9:0]  ev_erased,
    output wire        rs_locked,
    output wire        clock_enable
);

    // FRAMER
    // col_valid gives no warning a cycle ahead, which the enable flop of the
    // root gate would need, so every register that samples col_* is on the
    // ungated clock: the framer, the descriptor queue, the col walker and the
    // chunk and anchor registers.
    wire [5:0] start_chunk;
    wire       start_locked;
    wire       framer_busy_unused;
    wire       decode_done;
    wire       decode_failed;

    rs_framer u_framer (
        .clk           (clk),
        .rst           (rst),
        .take          (col_first),
        .result_valid  (decode_done),
        .result_failed (decode_failed),
        .start_chunk   (start_chunk),
        .start_locked  (start_locked),
        .busy          (framer_busy_unused),
        .locked        (rs_locked),
        .slip          (ev_slip)
    );

    // The marker side follows the same descriptors, one inner codeword at a
    // time, because its delay behind col_* is not used.
    wire [5:0] mk_start_chunk;
    wire [2:0] descriptor_count;

    rs_queue #(
        .WIDTH (6)
    ) u_descriptors (
        .clk       (clk),
        .rst       (rst),
        .push      (col_first),
        .push_data (start_chunk),
        .pop       (mk_first),
        .head      (mk_start_chunk),
        .count     (descriptor_count)
    );

    // PAYLOAD STREAM
    reg  [47:0] col_chunks;
    reg  [47:0] mk_chunks;
    reg  [8:0]  inner_anchor;
    reg         inner_locked;
    wire [2:0]  col_keep;
    wire [26:0] col_index;
    wire [8:0]  col_slot;
    wire [8:0]  col_number;
    wire [2:0]  col_start;
    wire [2:0]  col_end;
    wire [2:0]  mk_keep;
    wire [26:0] mk_index;
    wire [8:0]  mk_slot;
    wire [8:0]  mk_number;
    wire [2:0]  mk_start_unused;
    wire [2:0]  mk_end_unused;

    always @(posedge clk) begin
        if (col_valid) begin
            col_chunks <= col_data;
        end
        if (col_first) begin
            inner_anchor <= col_anchor;
            inner_locked <= start_locked;
        end
    end

    always @(posedge gated_clk) begin
        mk_chunks <= mk_erase;
    end

    rs_chunk_walker u_col_walker (
        .clk          (clk),
        .rst          (rst),
        .beat_valid   (col_valid),
        .beat_first   (col_first),
        .start_chunk  (start_chunk),
        .chunk_keep   (col_keep),
        .chunk_index  (col_index),
        .chunk_slot   (col_slot),
        .chunk_number (col_number),
        .chunk_start  (col_start),
        .chunk_end    (col_end)
    );

    rs_chunk_walker u_mk_walker (
        .clk          (gated_clk),
        .rst          (rst),
        .beat_valid   (mk_valid),
        .beat_first   (mk_first),
        .start_chunk  (mk_start_chunk),
        .chunk_keep   (mk_keep),
        .chunk_index  (mk_index),
        .chunk_slot   (mk_slot),
        .chunk_number (mk_number),
        .chunk_start  (mk_start_unused),
        .chunk_end    (mk_end_unused)
    );

    // CODEWORD ANCHOR AND LOCK
    reg codeword_locked;

    always @(posedge gated_clk) begin
        if (|col_start) begin
            codeword_locked <= inner_locked;
        end
    end

    // RS BUFFER
    wire        write_even;
    wire        write_odd;
    wire [6:0]  write_address;
    wire [63:0] write_data;
    wire        read_even;
    wire        read_odd;
    wire [6:0]  read_address_even;
    wire [6:0]  read_address_odd;
    wire [63:0] read_data_even;
    wire [63:0] read_data_odd;

    rs_buffer_writer u_writer (
        .clk           (gated_clk),
        .rst           (rst),
        .chunk_data    (col_chunks),
        .chunk_keep    (col_keep),
        .chunk_index   (col_index),
        .chunk_number  (col_number),
        .write_even    (write_even),
        .write_odd     (write_odd),
        .write_address (write_address),
        .write_data    (write_data)
    );

    regfile_128x64_1r1w u_buffer_even (
        .clk   (gated_clk),
        .ren   (read_even),
        .raddr (read_address_even),
        .rdata (read_data_even),
        .wen   (write_even),
        .waddr (write_address),
        .wdata (write_data)
    );

    regfile_128x64_1r1w u_buffer_odd (
        .clk   (gated_clk),
        .ren   (read_odd),
        .raddr (read_address_odd),
        .rdata (read_data_odd),
        .wen   (write_odd),
        .waddr (write_address),
        .wdata (write_data)
    );

    // The macros give undefined data for a read of the word written in the same cycle.
    always @(posedge gated_clk) begin
        if (!rst) begin
            assert (!(read_even && write_even && read_address_even == write_address));
            assert (!(read_odd && write_odd && read_address_odd == write_address));
        end
    end

    // SYNDROMES AND ERASURES
    wire [299:0] syndromes;
    wire         syndromes_done;
    wire         read_list;
    wire         read_take;
    wire [19:0]  read_locators;
    wire         erasure_done;
    wire [9:0]   erasure_erased;
    wire         erasure_overflow;
    wire         syndromes_pending;
    wire         erasures_pending;

    rs_syndrome u_syndrome (
        .clk            (gated_clk),
        .rst            (rst),
        .chunk_data     (col_chunks),
        .chunk_keep     (col_keep),
        .chunk_index    (col_index),
        .chunk_slot     (col_slot),
        .syndromes      (syndromes),
        .syndromes_done (syndromes_done),
        .busy           (syndromes_pending)
    );

    rs_erasure_list u_erasures (
        .clk           (gated_clk),
        .rst           (rst),
        .chunk_flags   (mk_chunks),
        .chunk_keep    (mk_keep),
        .chunk_index   (mk_index),
        .chunk_slot    (mk_slot),
        .chunk_number  (mk_number),
        .read_list     (read_list),
        .read_take     (read_take),
        .read_locators (read_locators),
        .done          (erasure_done),
        .done_erased   (erasure_erased),
        .done_overflow (erasure_overflow),
        .busy          (erasures_pending)
    );

    // KEY EQUATION
    wire [309:0] scaled;
    wire         load_omega;
    wire         load_lambda;
    wire [4:0]   degree;
    wire         degree_failed;
    wire [9:0]   erased;
    wire         overflow;
    wire         key_busy;

    rs_key_equation u_key_equation (
        .clk              (gated_clk),
        .rst              (rst),
        .syndromes        (syndromes),
        .syndromes_done   (syndromes_done),
        .erasure_done     (erasure_done),
        .erasure_erased   (erasure_erased),
        .erasure_overflow (erasure_overflow),
        .read_list        (read_list),
        .read_take        (read_take),
        .read_locators    (read_locators),
        .scaled           (scaled),
        .load_omega       (load_omega),
        .load_lambda      (load_lambda),
        .degree           (degree),
        .degree_failed    (degree_failed),
        .erased           (erased),
        .overflow         (overflow),
        .busy             (key_busy)
    );

    // CHIEN SEARCH AND CORRECTIONS
    wire        lane_valid;
    wire [9:0]  lane_base;
    wire [5:0]  lane_root;
    wire [59:0] lane_omega;
    wire [59:0] lane_odd;
    wire [4:0]  corrected;
    wire        chien_busy;
    reg         search_list;
    reg  [9:0]  search_erased;
    reg         search_overflow;

    always @(posedge gated_clk) begin
        if (rst) begin
            search_list <= 1'b1;
        end else if (load_lambda) begin
            search_list <= ~search_list;
        end
        if (load_lambda) begin
            search_erased <= erased;
            search_overflow <= overflow;
        end
    end

    rs_chien u_chien (
        .clk           (gated_clk),
        .rst           (rst),
        .scaled        (scaled),
        .load_omega    (load_omega),
        .load_lambda   (load_lambda),
        .degree        (degree),
        .degree_failed (degree_failed),
        .lane_valid    (lane_valid),
        .lane_base     (lane_base),
        .lane_root     (lane_root),
        .lane_omega    (lane_omega),
        .lane_odd      (lane_odd),
        .done          (decode_done),
        .failed        (decode_failed),
        .corrected     (corrected),
        .busy          (chien_busy)
    );

    wire        mask_enable;
    wire        mask_list;
    wire [6:0]  mask_beat;
    wire [79:0] mask;
    wire        list_busy;

    rs_correction_list u_corrections (
        .clk         (gated_clk),
        .rst         (rst),
        .clear       (load_lambda),
        .fill_list   (~search_list),
        .lane_valid  (lane_valid),
        .lane_base   (lane_base),
        .lane_root   (lane_root),
        .lane_omega  (lane_omega),
        .lane_odd    (lane_odd),
        .read_enable (mask_enable),
        .read_list   (mask_list),
        .read_beat   (mask_beat),
        .mask        (mask),
        .busy        (list_busy)
    );

    // OUTPUT
    wire readout_busy;

    rs_readout #(
        .LATENCY (LATENCY)
    ) u_readout (
        .clk               (clk),
        .gated_clk         (gated_clk),
        .rst               (rst),
        .stamp             (stamp),
        .codeword_valid    (|col_end),
        .codeword_anchor   (inner_anchor),
        .codeword_locked   (codeword_locked),
        .result_valid      (decode_done),
        .result_failed     (decode_failed),
        .result_corrected  (corrected),
        .result_erased     (search_erased),
        .result_overflow   (search_overflow),
        .read_even         (read_even),
        .read_odd          (read_odd),
        .read_address_even (read_address_even),
        .read_address_odd  (read_address_odd),
        .read_data_even    (read_data_even),
        .read_data_odd     (read_data_odd),
        .mask_enable       (mask_enable),
        .mask_list         (mask_list),
        .mask_beat         (mask_beat),
        .mask              (mask),
        .dec_valid         (dec_valid),
        .dec_start         (dec_start),
        .dec_uncorrectable (dec_uncorrectable),
        .dec_data          (dec_data),
        .ev_rs_decoded     (ev_rs_decoded),
        .ev_rs_failed      (ev_rs_failed),
        .ev_ers_overflow   (ev_ers_overflow),
        .ev_corrected      (ev_corrected),
        .ev_erased         (ev_erased),
        .busy              (readout_busy)
    );

    // CLOCK ENABLE
    // The root gate takes its enable straight from the inverted output of a
    // flop that holds the inverted enable. Each busy flag rises only on a
    // pulse from a stage that is itself busy in that cycle, so the need of
    // this cycle covers the next one, apart from the inputs. col_keep follows
    // col_valid, and an mk_first is announced by a waiting descriptor, or by
    // col_first when MARKER_DELAY is 1.
    wire clock_need = mk_valid || (|col_keep) || (|mk_keep) || write_even || write_odd
                      || syndromes_pending || erasures_pending || key_busy || chien_busy
                      || list_busy || readout_busy;
    wire clock_need_next = clock_need || col_valid || (descriptor_count != 3'd0);
    reg  gate_closed_q;

    always @(posedge clk) begin
        gate_closed_q <= !(rst || clock_need_next);
    end

    assign clock_enable = ~gate_closed_q;

    // ASSERTIONS
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(gate_closed_q && clock_need));
        end
    end

endmodule
