// Host transmit

module rma_htx (
    input          clk,
    input          rst,
    input          scan_en,
    input          half_rst,

    // host transmit port
    output [255:0] htx_data,
    output [127:0] htx_hdr,
    output         htx_sop,
    output         htx_eop,
    output         htx_abort,
    output         htx_valid,
    input          htx_ready,
    input  [7:0]   htx_ph_limit,
    input  [11:0]  htx_pd_limit,
    input  [7:0]   htx_nph_limit,

    // host read requests
    input          hrd_valid,
    output         hrd_ready,
    input  [47:0]  hrd_addr,
    input  [8:0]   hrd_len,
    input  [5:0]   hrd_tag,
    output [2:0]   hrd_held_valid,
    output [17:0]  hrd_held_tag,

    // get data writes and markers
    input          hwr_valid,
    output         hwr_ready,
    input          hwr_sop,
    input          hwr_eop,
    input  [255:0] hwr_data,
    input  [47:0]  hwr_addr,
    input  [8:0]   hwr_len,
    input          hwr_marker,
    input  [3:0]   hwr_queue,
    input  [3:0]   hwr_slot,
    input  [3:0]   hwr_status,
    input          hwr_irq,

    // completion entries and interrupts
    input          msg_valid,
    output         msg_ready,
    input  [47:0]  msg_addr,
    input  [2:0]   msg_dwords,
    input  [127:0] msg_data,

    // descriptors done
    output         hdone_valid,
    output [3:0]   hdone_queue,
    output [3:0]   hdone_slot,
    output [3:0]   hdone_status,
    output         hdone_irq
);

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

    // Reset views
    reg half_rst_seen;

    always @(posedge clk) begin
        half_rst_seen <= half_rst;
    end

    wire both_reset = rst & half_rst_seen;

    // Credits

    reg  [7:0]  ph_limit;
    reg  [11:0] pd_limit;
    reg  [7:0]  nph_limit;
    reg  [7:0]  ph_consumed;
    reg  [11:0] pd_consumed;
    reg  [7:0]  nph_consumed;
    reg         launch_posted;
    reg  [4:0]  launch_data;
    reg         launch_read;
    reg         launch_posted_last;
    reg         launch_read_last;
    reg         ph_ok;
    reg         nph_ok;
    reg  [16:1] pd_ok;
    wire        launch_posted_next;
    wire [4:0]  launch_data_next;
    wire        launch_read_next;

    // Register the limits at the pins
    always @(posedge clk) begin
        ph_limit <= htx_ph_limit;
        pd_limit <= htx_pd_limit;
        nph_limit <= htx_nph_limit;
    end

    // Count the credits of every TLP that enters the output stage
    always @(posedge clk) begin
        if (both_reset) begin
            launch_posted <= 1'b0;
            launch_data <= 5'd0;
            launch_read <= 1'b0;
            launch_posted_last <= 1'b0;
            launch_read_last <= 1'b0;
            ph_consumed <= 8'd0;
            pd_consumed <= 12'd0;
            nph_consumed <= 8'd0;
        end else begin
            launch_posted <= launch_posted_next;
            launch_data <= launch_data_next;
            launch_read <= launch_read_next;
            launch_posted_last <= launch_posted;
            launch_read_last <= launch_read;
            ph_consumed <= ph_consumed + {7'd0, launch_posted};
            pd_consumed <= pd_consumed + {7'd0, launch_data};
            nph_consumed <= nph_consumed + {7'd0, launch_read};
        end
    end

    // Check the credit rule one cycle ahead
    wire [7:0]  ph_left = ph_limit - ph_consumed - 8'd1;
    wire [7:0]  nph_left = nph_limit - nph_consumed - 8'd1;
    wire [11:0] pd_room = pd_limit - pd_consumed;

    always @(posedge clk) begin
        ph_ok <= ph_left <= 8'd128;
        nph_ok <= nph_left <= 8'd128;
    end

    genvar need;
    generate
        for (need = 1; need <= 16; need = need + 1) begin : pd_check
            wire [11:0] pd_left = pd_room - need;

            always @(posedge clk) begin
                pd_ok[need] <= pd_left <= 12'd2048;
            end
        end
    endgenerate

    // The flags lag a launch by two cycles, so a class that has just
    // launched waits for them.
    wire posted_block = launch_posted | launch_posted_last;
    wire read_block = launch_read | launch_read_last;

    // Read request stage

    reg        read_valid;
    reg [47:2] read_address;
    reg [6:0]  read_dwords;
    reg [7:0]  read_byte_enables;
    reg [5:0]  read_tag;
    wire       read_pop;
    wire       read_clock;

    assign hrd_ready = ~read_valid;

    wire read_take = hrd_valid & ~read_valid;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else if (read_take) begin
            read_valid <= 1'b1;
        end else if (read_pop) begin
            read_valid <= 1'b0;
        end
    end

    rma_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_take),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (read_clock)
    );

    // Form the request fields on entry
    always @(posedge read_clock) begin
        read_address <= hrd_addr[47:2];
        read_dwords <= request_dwords(hrd_addr[1:0], hrd_len);
        read_byte_enables <= request_byte_enables(hrd_addr[1:0], hrd_len);
        read_tag <= hrd_tag;
    end

    // Message stage

    reg         message_valid;
    reg [47:2]  message_address;
    reg [2:0]   message_dwords;
    reg [127:0] message_data;
    wire        message_pop;
    wire        message_clock;

    assign msg_ready = ~message_valid;

    wire message_take = msg_valid & ~message_valid;

    always @(posedge clk) begin
        if (rst) begin
            message_valid <= 1'b0;
        end else if (message_take) begin
            message_valid <= 1'b1;
        end else if (message_pop) begin
            message_valid <= 1'b0;
        end
    end

    rma_clock_gate u_message_gate (
        .clk       (clk),
        .enable    (message_take),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (message_clock)
    );

    always @(posedge message_clock) begin
        message_address <= msg_addr[47:2];
        message_dwords <= msg_dwords;
        message_data <= msg_data;
    end

    // Every message fits in four dwords, one data credit
    wire [7:0] message_byte_enables = (message_dwords == 3'd1) ? 8'h0F : 8'hFF;

    // Write stage, head and tail

    reg         head_valid;
    reg         head_sop;
    reg         head_eop;
    reg         head_marker;
    reg [255:0] head_data;
    reg [47:2]  head_address;
    reg [6:0]   head_dwords;
    reg [7:0]   head_byte_enables;
    reg [4:0]   head_credits;
    reg [12:0]  head_done;
    reg         tail_valid;
    reg         tail_sop;
    reg         tail_eop;
    reg         tail_marker;
    reg [255:0] tail_data;
    reg [47:2]  tail_address;
    reg [6:0]   tail_dwords;
    reg [7:0]   tail_byte_enables;
    reg [4:0]   tail_credits;
    reg [12:0]  tail_done;
    wire        head_pop;
    wire        head_clock;
    wire        tail_clock;

    assign hwr_ready = ~tail_valid;

    wire write_take = hwr_valid & ~tail_valid;
    wire head_free = ~head_valid | head_pop;
    wire head_load = head_free & (tail_valid | write_take);
    wire tail_load = write_take & ~head_free;

    // Form the write fields on entry
    wire [6:0]  write_dwords = request_dwords(hwr_addr[1:0], hwr_len);
    wire [7:0]  write_byte_enables = request_byte_enables(hwr_addr[1:0], hwr_len);
    wire [4:0]  write_credits = request_data_credits(hwr_addr[1:0], hwr_len);
    wire [12:0] write_done = {hwr_irq, hwr_status, hwr_slot, hwr_queue};

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= tail_valid | write_take;
            end
            if (head_free) begin
                tail_valid <= 1'b0;
            end else if (write_take) begin
                tail_valid <= 1'b1;
            end
        end
    end

    rma_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (head_clock)
    );

    rma_clock_gate u_tail_gate (
        .clk       (clk),
        .enable    (tail_load),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (tail_clock)
    );

    // Refill the head from the tail first
    always @(posedge head_clock) begin
        if (tail_valid) begin
            head_sop <= tail_sop;
            head_eop <= tail_eop;
            head_marker <= tail_marker;
            head_data <= tail_data;
            head_address <= tail_address;
            head_dwords <= tail_dwords;
            head_byte_enables <= tail_byte_enables;
            head_credits <= tail_credits;
            head_done <= tail_done;
        end else begin
            head_sop <= hwr_sop;
            head_eop <= hwr_eop;
            head_marker <= hwr_marker;
            head_data <= hwr_data;
            head_address <= hwr_addr[47:2];
            head_dwords <= write_dwords;
            head_byte_enables <= write_byte_enables;
            head_credits <= write_credits;
            head_done <= write_done;
        end
    end

    always @(posedge tail_clock) begin
        tail_sop <= hwr_sop;
        tail_eop <= hwr_eop;
        tail_marker <= hwr_marker;
        tail_data <= hwr_data;
        tail_address <= hwr_addr[47:2];
        tail_dwords <= write_dwords;
        tail_byte_enables <= write_byte_enables;
        tail_credits <= write_credits;
        tail_done <= write_done;
    end

    // Arbiter

    reg  in_write;
    reg  posted_turn_message;
    reg  class_turn_read;
    reg  skid_valid;
    wire marker_take;

    // Pick the head of the posted class without looking at credits, so that
    // a message never overtakes a write that waits for credits.
    wire write_start = head_valid & head_sop & ~head_marker;
    wire message_first = message_valid & (~write_start | posted_turn_message);
    wire posted_valid = message_first | write_start;

    // Check credits for each class
    wire [31:0] pd_ok_vector = {15'd0, pd_ok, 1'b0};
    wire        posted_pd_ok = message_first ? pd_ok[1] : pd_ok_vector[head_credits];
    wire        posted_can = posted_valid & ph_ok & posted_pd_ok & ~posted_block;
    wire        read_can = read_valid & nph_ok & ~read_block;

    // Alternate between the classes at TLP boundaries
    wire pick_read = read_can & (~posted_can | class_turn_read);
    wire pick_posted = posted_can & ~pick_read;
    wire stage_open = ~skid_valid & ~rst;

    wire push_read = stage_open & ~in_write & pick_read;
    wire push_message = stage_open & ~in_write & pick_posted & message_first;
    wire push_write_start = stage_open & ~in_write & pick_posted & ~message_first;
    wire push_write_next = stage_open & in_write & head_valid;
    wire push_write = push_write_start | push_write_next;
    wire push = push_read | push_message | push_write;

    assign read_pop = push_read;
    assign message_pop = push_message;
    assign head_pop = push_write | marker_take;

    always @(posedge clk) begin
        if (rst) begin
            in_write <= 1'b0;
            posted_turn_message <= 1'b0;
            class_turn_read <= 1'b0;
        end else begin
            if (push_write) begin
                in_write <= ~head_eop;
            end
            if (push_message) begin
                posted_turn_message <= 1'b0;
            end else if (push_write_start) begin
                posted_turn_message <= 1'b1;
            end
            if (push_read) begin
                class_turn_read <= 1'b0;
            end else if (push_message | push_write_start) begin
                class_turn_read <= 1'b1;
            end
        end
    end

    // Assemble the beat
    wire         beat_write_kind = ~pick_read;
    wire [47:2]  beat_address = pick_read ? read_address : (message_first ? message_address : head_address);
    wire [6:0]   beat_dwords = pick_read ? read_dwords : (message_first ? {4'd0, message_dwords} : head_dwords);
    wire [7:0]   beat_byte_enables = pick_read ? read_byte_enables : (message_first ? message_byte_enables : head_byte_enables);
    wire [5:0]   beat_tag = pick_read ? read_tag : 6'd0;
    wire [255:0] beat_data = {head_data[255:128], (message_first & ~in_write) ? message_data : head_data[127:0]};
    wire         beat_sop = push_write ? head_sop : 1'b1;
    wire         beat_eop = push_write ? head_eop : 1'b1;
    wire         beat_write_eop = push_write & head_eop;
    wire         beat_launch_read = push_read;
    wire         beat_launch_posted = push_message | push_write_start;
    wire [4:0]   beat_launch_data = push_message ? 5'd1 : (push_write_start ? head_credits : 5'd0);

    // Skid and output stage

    reg         skid_write_kind;
    reg [47:2]  skid_address;
    reg [6:0]   skid_dwords;
    reg [7:0]   skid_byte_enables;
    reg [5:0]   skid_tag;
    reg [255:0] skid_data;
    reg         skid_sop;
    reg         skid_eop;
    reg         skid_write_eop;
    reg         skid_launch_read;
    reg         skid_launch_posted;
    reg [4:0]   skid_launch_data;
    reg         out_valid;
    reg         out_sop;
    reg         out_eop;
    reg         out_abort;
    reg         out_open;
    reg         out_cut;
    reg         out_write_eop;
    reg         out_write_kind;
    reg [47:2]  out_address;
    reg [6:0]   out_dwords;
    reg [7:0]   out_byte_enables;
    reg [5:0]   out_tag;
    reg [255:0] out_data;
    wire        skid_clock;
    wire        out_clock;

    wire advance = ~out_valid | htx_ready;
    wire out_closing = rst | out_cut;
    wire out_take = advance & ~out_cut;
    wire skid_load = push & ~out_take;
    wire out_load = out_take & ~rst & (skid_valid | push);

    // Hold a pushed beat while the port stalls
    always @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
        end else if (out_take) begin
            skid_valid <= 1'b0;
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    rma_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (skid_clock)
    );

    always @(posedge skid_clock) begin
        skid_write_kind <= beat_write_kind;
        skid_address <= beat_address;
        skid_dwords <= beat_dwords;
        skid_byte_enables <= beat_byte_enables;
        skid_tag <= beat_tag;
        skid_data <= beat_data;
        skid_sop <= beat_sop;
        skid_eop <= beat_eop;
        skid_write_eop <= beat_write_eop;
        skid_launch_read <= beat_launch_read;
        skid_launch_posted <= beat_launch_posted;
        skid_launch_data <= beat_launch_data;
    end

    // Launch a TLP when its first beat enters the output stage
    assign launch_read_next = out_load & (skid_valid ? skid_launch_read : beat_launch_read);
    assign launch_posted_next = out_load & (skid_valid ? skid_launch_posted : beat_launch_posted);
    assign launch_data_next = out_load ? (skid_valid ? skid_launch_data : beat_launch_data) : 5'd0;

    // Remember a cut TLP while the port stalls, so that the close is not
    // lost when the reset ends before the port takes a beat.
    always @(posedge clk) begin
        if (both_reset) begin
            out_cut <= 1'b0;
        end else if (advance) begin
            out_cut <= 1'b0;
        end else if (rst) begin
            out_cut <= out_open;
        end
    end

    // The output stage is kept through a core reset alone. A TLP that the
    // reset cuts is closed with one beat that has eop and abort.
    always @(posedge clk) begin
        if (both_reset) begin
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
            end else if (skid_valid) begin
                out_valid <= 1'b1;
                out_sop <= skid_sop;
                out_eop <= skid_eop;
                out_abort <= 1'b0;
                out_open <= ~skid_eop;
            end else if (push) begin
                out_valid <= 1'b1;
                out_sop <= beat_sop;
                out_eop <= beat_eop;
                out_abort <= 1'b0;
                out_open <= ~beat_eop;
            end else begin
                out_valid <= 1'b0;
            end
        end
    end

    // Mark get data ends for the done reports
    always @(posedge clk) begin
        if (rst) begin
            out_write_eop <= 1'b0;
        end else if (advance) begin
            if (out_cut) begin
                out_write_eop <= 1'b0;
            end else if (skid_valid) begin
                out_write_eop <= skid_write_eop;
            end else begin
                out_write_eop <= push & beat_write_eop;
            end
        end
    end

    rma_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_load),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (out_clock)
    );

    always @(posedge out_clock) begin
        if (skid_valid) begin
            out_write_kind <= skid_write_kind;
            out_address <= skid_address;
            out_dwords <= skid_dwords;
            out_byte_enables <= skid_byte_enables;
            out_tag <= skid_tag;
            out_data <= skid_data;
        end else begin
            out_write_kind <= beat_write_kind;
            out_address <= beat_address;
            out_dwords <= beat_dwords;
            out_byte_enables <= beat_byte_enables;
            out_tag <= beat_tag;
            out_data <= beat_data;
        end
    end

    // Report the read requests that have not left the pins
    assign hrd_held_valid = {out_valid & out_sop & ~out_write_kind, skid_valid & skid_launch_read, read_valid};
    assign hrd_held_tag = {out_tag, skid_tag, read_tag};

    // Drive the port
    assign htx_valid = out_valid;
    assign htx_sop = out_sop;
    assign htx_eop = out_eop;
    assign htx_abort = out_abort;
    assign htx_data = out_data;
    assign htx_hdr = {16'd0, out_address, 2'b00, 24'd0, 2'b00, out_tag, 2'b00,
                      out_byte_enables, 4'd0, 3'd0, out_dwords,
                      1'b0, out_write_kind, 1'b1, 5'd0};

    // Done reports

    reg [2:0]  writes_pushed;
    reg [2:0]  writes_accepted;
    reg [2:0]  marker_write;
    reg [2:0]  marker_read;
    reg [12:0] marker_done [0:3];
    reg [2:0]  marker_count [0:3];
    reg        done_valid;
    reg [12:0] done_fields;

    wire marker_full = (marker_write[1:0] == marker_read[1:0]) & (marker_write[2] != marker_read[2]);
    wire marker_empty = marker_write == marker_read;

    assign marker_take = head_valid & head_marker & ~marker_full;

    // Count get data ends pushed and accepted at the pins
    always @(posedge clk) begin
        if (rst) begin
            writes_pushed <= 3'd0;
            writes_accepted <= 3'd0;
        end else begin
            if (push_write & head_eop) begin
                writes_pushed <= writes_pushed + 3'd1;
            end
            if (out_valid & htx_ready & out_write_eop) begin
                writes_accepted <= writes_accepted + 3'd1;
            end
        end
    end

    // Queue markers with the write count before them
    always @(posedge clk) begin
        if (marker_take) begin
            marker_done[marker_write[1:0]] <= head_done;
            marker_count[marker_write[1:0]] <= writes_pushed;
        end
    end

    wire marker_ready = ~marker_empty & (marker_count[marker_read[1:0]] == writes_accepted);

    always @(posedge clk) begin
        if (rst) begin
            marker_write <= 3'd0;
            marker_read <= 3'd0;
            done_valid <= 1'b0;
        end else begin
            if (marker_take) begin
                marker_write <= marker_write + 3'd1;
            end
            if (marker_ready) begin
                marker_read <= marker_read + 3'd1;
            end
            done_valid <= marker_ready;
        end
    end

    always @(posedge clk) begin
        if (marker_ready) begin
            done_fields <= marker_done[marker_read[1:0]];
        end
    end

    assign hdone_valid = done_valid;
    assign hdone_queue = done_fields[3:0];
    assign hdone_slot = done_fields[7:4];
    assign hdone_status = done_fields[11:8];
    assign hdone_irq = done_fields[12];

endmodule
