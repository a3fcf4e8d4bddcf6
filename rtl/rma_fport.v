// Fabric port

module rma_fport (
    input          clk,
    input          rst,
    input          rst_ahead,
    input          scan_en,
    input          half_clk,
    input          half_rst,

    // fabric receive port
    input  [511:0] frx_data,
    input  [127:0] frx_hdr,
    input          frx_sop,
    input          frx_eop,
    input          frx_err,
    input          frx_valid,
    output         frx_ready,

    // fabric transmit port
    output [511:0] ftx_data,
    output [127:0] ftx_hdr,
    output         ftx_sop,
    output         ftx_eop,
    output         ftx_abort,
    output         ftx_valid,
    input          ftx_ready,
    input  [7:0]   ftx_ph_limit,
    input  [11:0]  ftx_pd_limit,
    input  [7:0]   ftx_nph_limit,

    // fabric read requests
    input          frd_valid,
    output         frd_ready,
    input  [47:0]  frd_addr,
    input  [8:0]   frd_len,
    input  [5:0]   frd_tag,
    output [2:0]   frd_held_valid,
    output [17:0]  frd_held_tag,

    // fabric completions
    output         fcpl_valid,
    input          fcpl_ready,
    output         fcpl_sop,
    output         fcpl_eop,
    output         fcpl_err,
    output         fcpl_cut,
    output [127:0] fcpl_hdr,
    output [255:0] fcpl_data,

    // put data writes and markers
    input          fwr_valid,
    output         fwr_ready,
    input          fwr_sop,
    input          fwr_eop,
    input  [255:0] fwr_data,
    input  [47:0]  fwr_addr,
    input  [8:0]   fwr_len,
    input          fwr_marker,
    input  [3:0]   fwr_queue,
    input  [3:0]   fwr_slot,
    input  [3:0]   fwr_status,
    input          fwr_irq,

    // descriptors done
    output         fdone_valid,
    output [3:0]   fdone_queue,
    output [3:0]   fdone_slot,
    output [3:0]   fdone_status,
    output         fdone_irq,

    // port state and events
    output         fabric_down,
    output         count_frx_drop
);

    localparam [3:0] STATUS_PORT_RESET = 4'd6;

    // Request fields
    function [6:0] request_dwords;
        input [1:0] offset;
        input [8:0] length;
        reg   [8:0] span;
        begin
            span = length + {7'd0, offset} + 9'd3;
            request_dwords = span[8:2];
        end
    endfunction

    function [4:0] request_data_credits;
        input [1:0] offset;
        input [8:0] length;
        reg   [8:0] span;
        begin
            span = length + {7'd0, offset} + 9'd15;
            request_data_credits = span[8:4];
        end
    endfunction

    // Returns {last byte enables, first byte enables}
    function [7:0] request_byte_enables;
        input [1:0] offset;
        input [8:0] length;
        reg   [8:0] last_byte;
        reg   [3:0] first_mask;
        reg   [3:0] last_mask;
        begin
            last_byte = length + {7'd0, offset} - 9'd1;
            first_mask = 4'b1111 << offset;
            last_mask = 4'b1111 >> (2'd3 - last_byte[1:0]);
            if (last_byte[8:2] == 7'd0) begin
                request_byte_enables = {4'b0000, first_mask & last_mask};
            end else begin
                request_byte_enables = {last_mask, first_mask};
            end
        end
    endfunction

    // Test (room - need) mod 4096 <= 2048 for a need of at most 31. The
    // need arrives late from the put gearbox, so it only meets five bits.
    function data_credit_ok;
        input [11:0] room;
        input [4:0]  need;
        begin
            if (room[11]) begin
                data_credit_ok = (room[10:5] == 6'd0) & (room[4:0] <= need);
            end else begin
                data_credit_ok = (room[10:5] != 6'd0) | (room[4:0] >= need);
            end
        end
    endfunction

    // Put gearbox pointers count 0, 1, 2 with a wrap bit
    function [2:0] slot_next;
        input [2:0] pointer;
        begin
            if (pointer[1:0] == 2'd2) begin
                slot_next = {~pointer[2], 2'd0};
            end else begin
                slot_next = pointer + 3'd1;
            end
        end
    endfunction

    function [1:0] slots_used;
        input [2:0] write_pointer;
        input [2:0] read_pointer;
        begin
            if (write_pointer[2] == read_pointer[2]) begin
                slots_used = write_pointer[1:0] - read_pointer[1:0];
            end else begin
                slots_used = write_pointer[1:0] + 2'd3 - read_pointer[1:0];
            end
        end
    endfunction

    // Reset views
    reg half_rst_seen;
    reg half_rst_seen_last;
    reg core_rst_seen;

    always @(posedge clk) begin
        half_rst_seen <= half_rst;
        half_rst_seen_last <= half_rst_seen;
    end

    // Sample the core reset two core cycles ahead of the clear, so that
    // frx_ready is 0 at every half edge from the one that clears the core
    always @(posedge half_clk) begin
        core_rst_seen <= rst_ahead;
    end

    wire core_flush = rst | half_rst_seen;
    wire half_blocked = half_rst | core_rst_seen;
    wire both_reset_half = half_rst & core_rst_seen;
    wire half_reset_start = half_rst_seen & ~half_rst_seen_last;

    // The gearboxes cross between the two clocks without synchronizers. Each
    // pointer is read directly by the other domain, on a path timed at one
    // core period. During a reset of either domain the core pointer follows
    // the half pointer, which empties the gearbox.

    // Receive gearbox, half side
    reg  [1:0]    receive_write;
    reg  [1:0]    receive_read;
    reg           receive_ready;
    wire [1023:0] receive_data_words;
    wire [127:0]  receive_hdr_words;
    wire [1:0]    receive_sop_words;
    wire [1:0]    receive_eop_words;
    wire [1:0]    receive_err_words;

    assign frx_ready = receive_ready & ~half_blocked;

    wire       receive_take = frx_valid & frx_ready;
    wire [1:0] receive_write_next = receive_write + {1'b0, receive_take};
    wire [1:0] receive_used_next = receive_write_next - receive_read;

    // Offer a beat only when one entry is still free after this edge
    always @(posedge half_clk) begin
        if (half_rst) begin
            receive_write <= 2'd0;
            receive_ready <= 1'b0;
        end else begin
            receive_write <= receive_write_next;
            receive_ready <= ~receive_used_next[1];
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : receive_entry
            wire        entry_clock;
            reg [511:0] data;
            reg [63:0]  hdr;
            reg         sop;
            reg         eop;
            reg         err;

            rma_clock_gate u_gate (
                .clk       (half_clk),
                .enable    (receive_take & (receive_write[0] == entry)),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            // Register the pins
            always @(posedge entry_clock) begin
                data <= frx_data;
                hdr <= frx_hdr[63:0];
                sop <= frx_sop;
                eop <= frx_eop;
                err <= frx_err;
            end

            assign receive_data_words[512*entry +: 512] = data;
            assign receive_hdr_words[64*entry +: 64] = hdr;
            assign receive_sop_words[entry] = sop;
            assign receive_eop_words[entry] = eop;
            assign receive_err_words[entry] = err;
        end
    endgenerate

    // Receive gearbox, core side
    reg          receive_discard;
    reg          receive_upper_last;
    reg          receive_open;
    reg          receive_cut;
    reg          side_valid;
    reg          side_eop;
    reg          side_err;
    reg [255:0]  side_data;
    reg          completion_valid;
    reg          completion_sop;
    reg          completion_eop;
    reg          completion_err;
    reg          completion_cut;
    reg [63:0]   completion_hdr;
    reg [255:0]  completion_data;
    reg          drop_count;
    wire         side_clock;
    wire         completion_clock;

    wire [1:0]   receive_used = receive_write - receive_read;
    wire         receive_available = (receive_used != 2'd0) & ~core_flush;
    wire [511:0] head_data = receive_read[0] ? receive_data_words[1023:512] : receive_data_words[511:0];
    wire [63:0]  head_hdr = receive_read[0] ? receive_hdr_words[127:64] : receive_hdr_words[63:0];
    wire         head_sop = receive_sop_words[receive_read[0]];
    wire         head_eop = receive_eop_words[receive_read[0]];
    wire         head_err = receive_err_words[receive_read[0]];

    // Pass completions, drop other TLPs whole
    wire       head_completion = (head_hdr[7:0] == 8'h0A) | (head_hdr[7:0] == 8'h4A);
    wire       head_wanted = head_sop ? head_completion : ~receive_discard;

    // Send the upper half of the last beat only when payload reaches it
    wire [9:0] head_length_less = head_hdr[17:8] - 10'd1;
    wire       head_upper_last = (head_hdr[7:0] == 8'h4A) & head_length_less[3];
    wire       upper_last = head_sop ? head_upper_last : receive_upper_last;
    wire       head_needs_upper = ~head_eop | upper_last;

    wire completion_advance = ~completion_valid | fcpl_ready;
    wire completion_closing = half_rst_seen | receive_cut;
    wire receive_idle = receive_available & ~side_valid;
    wire head_drop = receive_idle & ~head_wanted;
    wire head_pass = receive_idle & head_wanted & completion_advance & ~receive_cut;
    wire receive_pop = head_drop | head_pass;

    always @(posedge clk) begin
        if (core_flush) begin
            receive_read <= receive_write;
        end else if (receive_pop) begin
            receive_read <= receive_read + 2'd1;
        end
    end

    // Drop beats until the next sop after either reset
    always @(posedge clk) begin
        if (core_flush) begin
            receive_discard <= 1'b1;
        end else if (receive_pop & head_sop) begin
            receive_discard <= ~head_completion;
        end
    end

    always @(posedge clk) begin
        if (receive_pop & head_sop) begin
            receive_upper_last <= head_upper_last;
        end
    end

    // Count each dropped TLP once
    always @(posedge clk) begin
        if (rst) begin
            drop_count <= 1'b0;
        end else begin
            drop_count <= head_drop & head_sop;
        end
    end

    assign count_frx_drop = drop_count;

    // Split each fabric beat into two core beats. A completion that a
    // fabric reset cuts is closed with one beat that has eop, err and cut,
    // also when fcpl_ready stays low until the reset has ended.
    always @(posedge clk) begin
        if (rst) begin
            receive_cut <= 1'b0;
        end else if (completion_advance) begin
            receive_cut <= 1'b0;
        end else if (half_rst_seen) begin
            receive_cut <= receive_open;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            side_valid <= 1'b0;
        end else if (half_rst_seen) begin
            side_valid <= 1'b0;
        end else if (side_valid) begin
            side_valid <= ~completion_advance;
        end else if (head_pass) begin
            side_valid <= head_needs_upper;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            completion_valid <= 1'b0;
            completion_sop <= 1'b0;
            completion_eop <= 1'b0;
            completion_err <= 1'b0;
            completion_cut <= 1'b0;
            receive_open <= 1'b0;
        end else if (completion_advance) begin
            if (completion_closing) begin
                completion_valid <= receive_open;
                completion_sop <= 1'b0;
                completion_eop <= 1'b1;
                completion_err <= 1'b1;
                completion_cut <= 1'b1;
                receive_open <= 1'b0;
            end else if (side_valid) begin
                completion_valid <= 1'b1;
                completion_sop <= 1'b0;
                completion_eop <= side_eop;
                completion_err <= side_err;
                completion_cut <= 1'b0;
                receive_open <= ~side_eop;
            end else if (head_pass) begin
                completion_valid <= 1'b1;
                completion_sop <= head_sop;
                completion_eop <= head_eop & ~head_needs_upper;
                completion_err <= head_err;
                completion_cut <= 1'b0;
                receive_open <= ~(head_eop & ~head_needs_upper);
            end else begin
                completion_valid <= 1'b0;
            end
        end
    end

    rma_clock_gate u_side_gate (
        .clk       (clk),
        .enable    (head_pass & head_needs_upper),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (side_clock)
    );

    always @(posedge side_clock) begin
        side_data <= head_data[511:256];
        side_eop <= head_eop;
        side_err <= head_err;
    end

    rma_clock_gate u_completion_gate (
        .clk       (clk),
        .enable    (completion_advance & ~completion_closing & (side_valid | head_pass)),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (completion_clock)
    );

    always @(posedge completion_clock) begin
        completion_hdr <= head_hdr;
        if (side_valid) begin
            completion_data <= side_data;
        end else begin
            completion_data <= head_data[255:0];
        end
    end

    assign fcpl_valid = completion_valid;
    assign fcpl_sop = completion_sop;
    assign fcpl_eop = completion_eop;
    assign fcpl_err = completion_err;
    assign fcpl_cut = completion_cut;
    assign fcpl_hdr = {64'd0, completion_hdr};
    assign fcpl_data = completion_data;

    // Port state
    reg  down_hold;
    reg  [1:0] request_write;
    reg  [1:0] request_read;
    reg  [2:0] put_write;
    reg  [2:0] put_read;
    reg        put_high;

    wire gearboxes_empty = (receive_write == receive_read) & (request_write == request_read) & (put_write == put_read) & ~put_high;

    always @(posedge clk) begin
        if (half_rst_seen) begin
            down_hold <= 1'b1;
        end else if (gearboxes_empty) begin
            down_hold <= 1'b0;
        end
    end

    assign fabric_down = half_rst_seen | down_hold;

    // Request gearbox, core side
    reg         request_ready;
    wire [133:0] request_words;

    assign frd_ready = request_ready;

    // Requests that arrive while the port is down are dropped
    wire       request_take = frd_valid & request_ready;
    wire       request_push = request_take & ~fabric_down;
    wire [1:0] request_write_next = request_write + {1'b0, request_push};
    wire [1:0] request_used_next = request_write_next - request_read;

    always @(posedge clk) begin
        if (core_flush) begin
            request_write <= request_read;
        end else begin
            request_write <= request_write_next;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            request_ready <= 1'b0;
        end else begin
            request_ready <= ~request_used_next[1];
        end
    end

    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : request_entry
            wire       entry_clock;
            reg [47:2] address;
            reg [6:0]  dwords;
            reg [7:0]  byte_enables;
            reg [5:0]  tag;

            rma_clock_gate u_gate (
                .clk       (clk),
                .enable    (request_push & (request_write[0] == entry)),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            // Form the request fields on entry
            always @(posedge entry_clock) begin
                address <= frd_addr[47:2];
                dwords <= request_dwords(frd_addr[1:0], frd_len);
                byte_enables <= request_byte_enables(frd_addr[1:0], frd_len);
                tag <= frd_tag;
            end

            assign request_words[67*entry +: 67] = {tag, byte_enables, dwords, address};
        end
    endgenerate

    // Put gearbox, core side
    reg         put_ready;
    reg         put_open;
    reg         put_discard;
    reg  [2:0]  put_pushed;
    reg  [2:0]  put_done;
    reg  [2:0]  put_sop_words;
    reg  [2:0]  put_eop_words;
    wire [767:0] put_low_words;
    wire [767:0] put_high_words;
    wire [197:0] put_field_words;
    wire        marker_room;

    assign fwr_ready = put_ready;

    // Pack two core beats into one fabric beat. Writes that arrive while the
    // port is down, and the rest of a write that the port dropped, are
    // discarded.
    wire put_take = fwr_valid & put_ready;
    wire put_beat = put_take & ~fwr_marker;
    wire put_beat_discard = fwr_sop ? fabric_down : (fabric_down | put_discard);
    wire put_store = put_beat & ~put_beat_discard;
    wire put_store_low = put_store & ~put_high;
    wire put_store_high = put_store & put_high;
    wire put_commit = put_store & (put_high | fwr_eop);

    wire [2:0] put_write_next = put_commit ? slot_next(put_write) : put_write;
    wire       put_high_next = put_store ? (~put_high & ~fwr_eop) : put_high;
    wire [1:0] put_used_next = slots_used(put_write_next, put_read);

    always @(posedge clk) begin
        if (core_flush) begin
            put_write <= put_read;
            put_high <= 1'b0;
        end else begin
            put_write <= put_write_next;
            put_high <= put_high_next;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            put_ready <= 1'b0;
        end else begin
            put_ready <= marker_room & (put_high_next | (put_used_next != 2'd3));
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            put_open <= 1'b0;
            put_discard <= 1'b0;
        end else if (put_beat) begin
            put_open <= ~fwr_eop;
            put_discard <= put_beat_discard & ~fwr_eop;
        end
    end

    // Form the write fields on entry
    wire [6:0] put_dwords = request_dwords(fwr_addr[1:0], fwr_len);
    wire [7:0] put_byte_enables = request_byte_enables(fwr_addr[1:0], fwr_len);
    wire [4:0] put_credits = request_data_credits(fwr_addr[1:0], fwr_len);

    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : put_entry
            wire        low_clock;
            wire        high_clock;
            reg [255:0] low_data;
            reg [255:0] high_data;
            reg [47:2]  address;
            reg [6:0]   dwords;
            reg [7:0]   byte_enables;
            reg [4:0]   credits;

            rma_clock_gate u_low_gate (
                .clk       (clk),
                .enable    (put_store_low & (put_write[1:0] == entry)),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (low_clock)
            );

            rma_clock_gate u_high_gate (
                .clk       (clk),
                .enable    (put_store_high & (put_write[1:0] == entry)),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (high_clock)
            );

            always @(posedge low_clock) begin
                low_data <= fwr_data;
                address <= fwr_addr[47:2];
                dwords <= put_dwords;
                byte_enables <= put_byte_enables;
                credits <= put_credits;
            end

            always @(posedge high_clock) begin
                high_data <= fwr_data;
            end

            assign put_low_words[256*entry +: 256] = low_data;
            assign put_high_words[256*entry +: 256] = high_data;
            assign put_field_words[66*entry +: 66] = {credits, byte_enables, dwords, address};
        end
    endgenerate

    // Mark the first and last beat of each entry
    always @(posedge clk) begin
        if (put_store_low) begin
            put_sop_words[put_write[1:0]] <= fwr_sop;
        end
        if (put_commit) begin
            put_eop_words[put_write[1:0]] <= fwr_eop;
        end
    end

    // Count write ends stored. A reset of either domain loads the count of
    // ends done, so that both sides agree again.
    always @(posedge clk) begin
        if (core_flush) begin
            put_pushed <= put_done;
        end else if (put_commit & fwr_eop) begin
            put_pushed <= put_pushed + 3'd1;
        end
    end

    // Markers, two deep
    reg  [1:0]  marker_write;
    reg  [1:0]  marker_read;
    reg  [12:0] marker_done [0:1];
    reg  [2:0]  marker_count [0:1];
    reg  [1:0]  marker_has_writes;
    reg  [1:0]  marker_cut;
    reg         put_since_marker;
    reg         put_cut_since_marker;
    reg         done_valid;
    reg  [12:0] done_fields;

    wire [1:0] marker_used = marker_write - marker_read;
    wire       marker_take = put_take & fwr_marker;
    wire       marker_head = marker_read[0];

    // A marker completes when every write before it is done. Once the
    // fabric reset is seen, every queued marker completes.
    wire marker_ready = (marker_used != 2'd0) & ((marker_count[marker_head] == put_done) | (half_rst_seen & half_rst_seen_last));

    wire [1:0] marker_used_next = marker_used + {1'b0, marker_take} - {1'b0, marker_ready};

    assign marker_room = ~marker_used_next[1];

    // Writes since the last marker that a fabric reset leaves undone are cut
    wire cut_new = half_reset_start & put_since_marker & (put_open | (put_pushed != put_done));

    always @(posedge clk) begin
        if (rst) begin
            put_since_marker <= 1'b0;
            put_cut_since_marker <= 1'b0;
        end else if (marker_take) begin
            put_since_marker <= 1'b0;
            put_cut_since_marker <= 1'b0;
        end else begin
            put_since_marker <= put_since_marker | (put_store & fwr_sop);
            put_cut_since_marker <= put_cut_since_marker | cut_new | (put_beat & put_beat_discard);
        end
    end

    // Mark queued markers whose own writes are still undone
    integer queued;

    always @(posedge clk) begin
        for (queued = 0; queued < 2; queued = queued + 1) begin
            if (half_reset_start & marker_has_writes[queued] & (marker_count[queued] != put_done)) begin
                marker_cut[queued] <= 1'b1;
            end
        end
        if (marker_take) begin
            marker_done[marker_write[0]] <= {fwr_irq, fwr_status, fwr_slot, fwr_queue};
            marker_count[marker_write[0]] <= put_pushed;
            marker_has_writes[marker_write[0]] <= put_since_marker;
            marker_cut[marker_write[0]] <= put_cut_since_marker | cut_new;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            marker_write <= 2'd0;
            marker_read <= 2'd0;
            done_valid <= 1'b0;
        end else begin
            if (marker_take) begin
                marker_write <= marker_write + 2'd1;
            end
            if (marker_ready) begin
                marker_read <= marker_read + 2'd1;
            end
            done_valid <= marker_ready;
        end
    end

    // Report the port reset in place of the marker's own status
    always @(posedge clk) begin
        if (marker_ready) begin
            done_fields[3:0] <= marker_done[marker_head][3:0];
            done_fields[7:4] <= marker_done[marker_head][7:4];
            done_fields[11:8] <= marker_cut[marker_head] ? STATUS_PORT_RESET : marker_done[marker_head][11:8];
            done_fields[12] <= marker_done[marker_head][12];
        end
    end

    assign fdone_valid = done_valid;
    assign fdone_queue = done_fields[3:0];
    assign fdone_slot = done_fields[7:4];
    assign fdone_status = done_fields[11:8];
    assign fdone_irq = done_fields[12];

    // Transmit heads, half side
    wire [1:0]   request_used = request_write - request_read;
    wire         request_available = request_used != 2'd0;
    wire [66:0]  request_head = request_read[0] ? request_words[133:67] : request_words[66:0];

    wire [1:0]   put_used = slots_used(put_write, put_read);
    wire         put_available = put_used != 2'd0;
    wire [1:0]   put_head_index = put_read[1:0];
    wire [255:0] put_head_low = (put_head_index == 2'd0) ? put_low_words[255:0] : ((put_head_index == 2'd1) ? put_low_words[511:256] : put_low_words[767:512]);
    wire [255:0] put_head_high = (put_head_index == 2'd0) ? put_high_words[255:0] : ((put_head_index == 2'd1) ? put_high_words[511:256] : put_high_words[767:512]);
    wire [65:0]  put_head_fields = (put_head_index == 2'd0) ? put_field_words[65:0] : ((put_head_index == 2'd1) ? put_field_words[131:66] : put_field_words[197:132]);
    wire         put_head_sop = put_sop_words[put_head_index];
    wire         put_head_eop = put_eop_words[put_head_index];
    wire [4:0]   put_head_credits = put_head_fields[65:61];

    // Credits, half side
    reg  [7:0]  ph_limit;
    reg  [11:0] pd_limit;
    reg  [7:0]  nph_limit;
    reg  [7:0]  ph_consumed;
    reg  [11:0] pd_consumed;
    reg  [7:0]  nph_consumed;
    reg         launch_posted;
    reg  [4:0]  launch_data;
    reg         launch_read;
    reg         turn_read;
    reg         out_valid;
    reg         out_sop;
    reg         out_eop;
    reg         out_abort;
    reg         out_open;
    reg         out_cut;
    reg         out_counts;
    reg         out_write_kind;
    reg [47:2]  out_address;
    reg [6:0]   out_dwords;
    reg [7:0]   out_byte_enables;
    reg [5:0]   out_tag;
    reg [511:0] out_data;
    wire        out_clock;

    // Register the limits at the pins
    always @(posedge half_clk) begin
        ph_limit <= ftx_ph_limit;
        pd_limit <= ftx_pd_limit;
        nph_limit <= ftx_nph_limit;
    end

    wire [7:0]  ph_left = ph_limit - ph_consumed - 8'd1;
    wire [7:0]  nph_left = nph_limit - nph_consumed - 8'd1;
    wire [11:0] pd_room = pd_limit - pd_consumed;

    // The counts lag a launch by one half cycle, so a class that has just
    // launched waits for them.
    wire read_can = request_available & (nph_left <= 8'd128) & ~launch_read;
    wire put_can = put_available & put_head_sop & (ph_left <= 8'd128) & data_credit_ok(pd_room, put_head_credits) & ~launch_posted;

    // Alternate between reads and writes at TLP boundaries
    wire pick_read = read_can & (~put_can | turn_read);
    wire advance = ~out_valid | ftx_ready;
    wire out_closing = half_blocked | out_cut;
    wire out_normal = advance & ~out_closing;
    wire load_read = out_normal & ~out_open & pick_read;
    wire load_put_start = out_normal & ~out_open & put_can & ~pick_read;
    wire load_put_next = out_normal & out_open & put_available;
    wire load_put = load_put_start | load_put_next;

    always @(posedge half_clk) begin
        if (half_rst) begin
            request_read <= 2'd0;
            put_read <= 3'd0;
            turn_read <= 1'b0;
        end else begin
            if (load_read) begin
                request_read <= request_read + 2'd1;
            end
            if (load_put) begin
                put_read <= slot_next(put_read);
            end
            if (load_read) begin
                turn_read <= 1'b0;
            end else if (load_put_start) begin
                turn_read <= 1'b1;
            end
        end
    end

    // Count the credits of every TLP that enters the output stage
    always @(posedge half_clk) begin
        if (both_reset_half) begin
            launch_posted <= 1'b0;
            launch_data <= 5'd0;
            launch_read <= 1'b0;
            ph_consumed <= 8'd0;
            pd_consumed <= 12'd0;
            nph_consumed <= 8'd0;
        end else begin
            launch_posted <= load_put_start;
            launch_data <= load_put_start ? put_head_credits : 5'd0;
            launch_read <= load_read;
            ph_consumed <= ph_consumed + {7'd0, launch_posted};
            pd_consumed <= pd_consumed + {7'd0, launch_data};
            nph_consumed <= nph_consumed + {7'd0, launch_read};
        end
    end

    // Remember a cut TLP while the port stalls, so that the close is not
    // lost when the reset ends before the port takes a beat.
    always @(posedge half_clk) begin
        if (both_reset_half) begin
            out_cut <= 1'b0;
        end else if (advance) begin
            out_cut <= 1'b0;
        end else if (half_blocked) begin
            out_cut <= out_open;
        end
    end

    // The output stage is kept through a reset of one domain. A TLP that
    // the reset cuts is closed with one beat that has eop and abort.
    always @(posedge half_clk) begin
        if (both_reset_half) begin
            out_valid <= 1'b0;
            out_open <= 1'b0;
            out_sop <= 1'b0;
            out_eop <= 1'b0;
            out_abort <= 1'b0;
        end else if (advance) begin
            if (out_closing) begin
                out_valid <= out_open;
                out_sop <= 1'b0;
                out_eop <= out_open;
                out_abort <= out_open;
                out_open <= 1'b0;
            end else if (load_read) begin
                out_valid <= 1'b1;
                out_sop <= 1'b1;
                out_eop <= 1'b1;
                out_abort <= 1'b0;
            end else if (load_put) begin
                out_valid <= 1'b1;
                out_sop <= put_head_sop;
                out_eop <= put_head_eop;
                out_abort <= 1'b0;
                out_open <= ~put_head_eop;
            end else begin
                out_valid <= 1'b0;
            end
        end
    end

    // Count write ends accepted at the pins
    always @(posedge half_clk) begin
        if (half_blocked) begin
            out_counts <= 1'b0;
        end else if (advance) begin
            out_counts <= load_put & put_head_eop;
        end
    end

    always @(posedge half_clk) begin
        if (half_rst) begin
            put_done <= 3'd0;
        end else if (out_valid & ftx_ready & out_counts) begin
            put_done <= put_done + 3'd1;
        end
    end

    rma_clock_gate u_out_gate (
        .clk       (half_clk),
        .enable    (load_read | load_put),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (out_clock)
    );

    // Select the header by the arbiter alone. It is ignored on the beats
    // that continue a write.
    always @(posedge out_clock) begin
        out_data <= {put_head_high, put_head_low};
        if (pick_read) begin
            out_write_kind <= 1'b0;
            out_address <= request_head[45:0];
            out_dwords <= request_head[52:46];
            out_byte_enables <= request_head[60:53];
            out_tag <= request_head[66:61];
        end else begin
            out_write_kind <= 1'b1;
            out_address <= put_head_fields[45:0];
            out_dwords <= put_head_fields[52:46];
            out_byte_enables <= put_head_fields[60:53];
            out_tag <= 6'd0;
        end
    end

    // Report the read requests that have not left the pins
    assign frd_held_valid = {out_valid & out_sop & ~out_write_kind,
                             (request_used == 2'd2) | ((request_used == 2'd1) & request_read[0]),
                             (request_used == 2'd2) | ((request_used == 2'd1) & ~request_read[0])};
    assign frd_held_tag = {out_tag, request_words[133:128], request_words[66:61]};

    // Drive the port
    assign ftx_valid = out_valid;
    assign ftx_sop = out_sop;
    assign ftx_eop = out_eop;
    assign ftx_abort = out_abort;
    assign ftx_data = out_data;
    assign ftx_hdr = {16'd0, out_address, 2'b00, 24'd0, 2'b00, out_tag, 2'b00,
                      out_byte_enables, 4'd0, 3'd0, out_dwords,
                      1'b0, out_write_kind, 1'b1, 5'd0};

endmodule
