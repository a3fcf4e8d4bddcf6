// In-order release of one direction

module rma_reasm_release (
    input          clk,
    input          rst,
    input          scan_en,

    input          head_valid,
    input  [5:0]   head_tag,
    input          head_ready,
    input  [3:0]   head_status,
    output         head_pop,

    output         context_request,
    input          context_grant,
    input          context_arrive,
    input  [57:0]  context_data,
    input  [8:0]   context_length,
    input  [8:0]   context_end,

    output         read_request,
    output         read_bank,
    output [7:0]   read_addr,
    input          read_grant,
    input  [255:0] read_data,

    output reg     release_valid,
    output reg [5:0] release_tag,

    output         wr_valid,
    input          wr_ready,
    output         wr_sop,
    output         wr_eop,
    output [255:0] wr_data,
    output [47:0]  wr_addr,
    output [8:0]   wr_len,
    output         wr_marker,
    output [3:0]   wr_queue,
    output [3:0]   wr_slot,
    output [3:0]   wr_status,
    output         wr_irq
);

    localparam CONTEXT_EMPTY    = 2'd0;
    localparam CONTEXT_WAIT     = 2'd1;
    localparam CONTEXT_CAPTURED = 2'd2;
    localparam CONTEXT_PREPARED = 2'd3;

    localparam STEP_DATA   = 2'd0;
    localparam STEP_MARKER = 2'd1;
    localparam STEP_SKIP   = 2'd2;

    localparam DEPTH   = 4;
    localparam HEADERS = 2;

    // Context fetch for the list head
    reg [1:0]  context_state;
    reg [57:0] context_raw;
    reg [8:0]  head_length;
    reg [8:0]  head_end;

    wire load;

    assign context_request = (context_state == CONTEXT_EMPTY) & head_valid;

    always @(posedge clk) begin
        if (rst)
            context_state <= CONTEXT_EMPTY;
        else if (load)
            context_state <= CONTEXT_EMPTY;
        else if (context_request & context_grant)
            context_state <= CONTEXT_WAIT;
        else if ((context_state == CONTEXT_WAIT) & context_arrive)
            context_state <= CONTEXT_CAPTURED;
        else if (context_state == CONTEXT_CAPTURED)
            context_state <= CONTEXT_PREPARED;
    end

    always @(posedge clk) begin
        if ((context_state == CONTEXT_WAIT) & context_arrive) begin
            context_raw <= context_data;
            head_length <= context_length;
            head_end <= context_end;
        end
    end

    // Chunk geometry
    wire [47:0] destination = context_raw[47:0];
    wire [7:0]  start       = head_end[7:0] - head_length[7:0];
    wire [8:0]  room        = 9'd256 - {1'b0, destination[7:0]};
    wire        split       = head_length > room;
    wire [8:0]  first_len   = split ? room : head_length;

    reg  [9:0]  prepared_base;
    reg  [7:0]  prepared_end;
    reg  [8:0]  prepared_len;
    reg  [7:0]  prepared_second_start;
    reg  [7:0]  prepared_second_end;
    reg  [8:0]  prepared_second_len;
    reg         prepared_split;
    reg  [2:0]  prepared_first_beat;

    always @(posedge clk) begin
        if (context_state == CONTEXT_CAPTURED) begin
            prepared_base <= {2'b00, start} - {8'd0, destination[1:0]};
            prepared_end <= start + first_len[7:0] - 8'd1;
            prepared_len <= first_len;
            prepared_second_start <= start + first_len[7:0];
            prepared_second_end <= head_end[7:0] - 8'd1;
            prepared_second_len <= head_length - first_len;
            prepared_split <= split;
            prepared_first_beat <= start[7:5];
        end
    end

    // Sequencer state
    reg         active;
    reg [1:0]   kind;
    reg [5:0]   tag;
    reg [9:0]   position;
    reg [7:0]   end_position;
    reg [47:0]  addr;
    reg [8:0]   len;
    reg         second;
    reg         has_second;
    reg [7:0]   second_start;
    reg [7:0]   second_end;
    reg [8:0]   second_len;
    reg         start_pending;
    reg         none_read;
    reg [2:0]   last_read;
    reg [2:0]   first_beat;
    reg         released;
    reg         last;
    reg         irq;
    reg [3:0]   queue;
    reg [3:0]   slot;

    // Beats needed by the next output beat
    wire [4:0] position_beat = position[9:5];
    wire [9:0] reach         = position + 10'd31;
    wire [3:0] reach_beat    = reach[8:5];
    wire [2:0] high_beat     = (reach_beat > {1'b0, end_position[7:5]}) ? end_position[7:5] : reach_beat[2:0];
    wire       prefetch      = none_read & (first_beat < high_beat);
    wire [2:0] read_beat     = prefetch ? first_beat : high_beat;
    wire       lag           = {2'b00, high_beat} != position_beat;
    wire [9:0] span          = {2'b00, end_position} - position;
    wire       write_last    = span[9:5] == 5'd0;
    wire       data_last     = write_last & (second | ~has_second);

    wire data_step   = kind == STEP_DATA;
    wire needs_read  = data_step & (none_read | (high_beat != last_read));
    wire emits       = (data_step & ~prefetch) | (kind == STEP_MARKER);

    // Output credit, for beats and for headers
    reg  [2:0] pending;
    reg  [1:0] headers_pending;
    wire       pop         = wr_valid & wr_ready;
    wire       header_pop  = pop & wr_eop;
    wire       marker_step = kind == STEP_MARKER;
    wire       item_start  = start_pending | marker_step;
    wire       credit_ok   = (pending != DEPTH) | pop;
    wire       header_ok   = (headers_pending != HEADERS) | header_pop;
    wire       output_room = ~emits | (credit_ok & (~item_start | header_ok));

    assign read_request = active & needs_read & output_room;
    assign read_bank    = read_beat[0];
    assign read_addr    = {tag, read_beat[2:1]};

    wire go = active & output_room & (~needs_read | read_grant);

    wire chunk_done  = go & ((kind != STEP_DATA) | (~prefetch & data_last & ~last));
    wire to_marker   = go & data_step & ~prefetch & data_last & last;
    wire release_now = go & ~released & ((kind != STEP_DATA) | (~prefetch & data_last));

    assign load     = (context_state == CONTEXT_PREPARED) & head_ready & (~active | chunk_done);
    assign head_pop = load;

    // Descriptor status, first failure in issue order
    reg [3:0] descriptor_status;

    wire marker_go = go & (kind == STEP_MARKER);

    always @(posedge clk) begin
        if (rst)
            descriptor_status <= 4'd0;
        else if (load & (marker_go | (descriptor_status == 4'd0)))
            descriptor_status <= head_status;
        else if (marker_go)
            descriptor_status <= 4'd0;
    end

    // Step the sequencer
    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
        end else if (load) begin
            active <= 1'b1;
        end else if (chunk_done) begin
            active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            kind <= (head_status == 4'd0) ? STEP_DATA : (context_raw[56] ? STEP_MARKER : STEP_SKIP);
            tag <= head_tag;
            position <= prepared_base;
            end_position <= prepared_end;
            addr <= destination;
            len <= prepared_len;
            second <= 1'b0;
            has_second <= prepared_split;
            second_start <= prepared_second_start;
            second_end <= prepared_second_end;
            second_len <= prepared_second_len;
            start_pending <= 1'b1;
            none_read <= 1'b1;
            first_beat <= prepared_first_beat;
            released <= 1'b0;
            queue <= context_raw[51:48];
            slot <= context_raw[55:52];
            last <= context_raw[56];
            irq <= context_raw[57];
        end else if (go) begin
            if (needs_read) begin
                none_read <= 1'b0;
                last_read <= read_beat;
            end

            if (data_step & ~prefetch) begin
                start_pending <= 1'b0;
                position <= position + 10'd32;
                if (write_last & ~second & has_second) begin
                    second <= 1'b1;
                    start_pending <= 1'b1;
                    position <= {2'b00, second_start};
                    end_position <= second_end;
                    addr <= {addr[47:8] + 40'd1, 8'h00};
                    len <= second_len;
                end
            end

            if (to_marker)
                kind <= STEP_MARKER;

            if (release_now)
                released <= 1'b1;
        end
    end

    // Free the tag once its last beat has been read
    always @(posedge clk) begin
        if (rst)
            release_valid <= 1'b0;
        else
            release_valid <= release_now;
    end

    always @(posedge clk)
        if (release_now)
            release_tag <= tag;

    // Header queue, one entry per write or marker
    wire header_push = go & emits & item_start;

    reg  header_write_pointer;
    reg  header_read_pointer;
    wire [139:0] header_entries;

    genvar entry;
    generate
        for (entry = 0; entry < HEADERS; entry = entry + 1) begin : header_entry
            wire       entry_clock;
            reg [69:0] fields;

            rma_clock_gate u_gate (
                .clk       (clk),
                .enable    (header_push & (header_write_pointer == entry)),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock)
                fields <= {addr, len, queue, slot, descriptor_status, irq};

            assign header_entries[70*entry +: 70] = fields;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            header_write_pointer <= 1'b0;
            header_read_pointer <= 1'b0;
            headers_pending <= 2'd0;
        end else begin
            header_write_pointer <= header_write_pointer ^ header_push;
            header_read_pointer <= header_read_pointer ^ header_pop;
            headers_pending <= headers_pending + {1'b0, header_push} - {1'b0, header_pop};
        end
    end

    // Token pipeline through the memory read
    reg [2:0] token_valid;
    reg [2:0] token_read;
    reg [2:0] token_emit;
    reg [8:0] token_fields_1;
    reg [8:0] token_fields_2;
    reg [8:0] token_fields_3;

    wire issue = go & (needs_read | emits);

    wire [8:0] step_fields = {marker_step, lag, position[4:0], item_start, write_last | marker_step};

    always @(posedge clk) begin
        if (rst) begin
            token_valid <= 3'd0;
        end else begin
            token_valid <= {token_valid[1:0], issue};
        end
    end

    always @(posedge clk) begin
        token_read <= {token_read[1:0], needs_read};
        token_emit <= {token_emit[1:0], emits};
        token_fields_1 <= step_fields;
        token_fields_2 <= token_fields_1;
        token_fields_3 <= token_fields_2;
    end

    // Take the read data beside the last beat read.
    // A data beat that spans two source beats always reads the upper one in its own step,
    // so the lower one is the last beat read and one beat of history is enough.
    reg  [255:0] window_last;

    wire [8:0]   out_fields = token_fields_3;
    wire         out_lag    = out_fields[7];
    wire [4:0]   out_shift  = out_fields[6:2];
    wire [255:0] upper      = token_read[2] ? read_data : window_last;
    wire [255:0] lower      = token_read[2] & ~out_lag ? read_data : window_last;
    wire         shift_in   = token_valid[2] & token_read[2];
    wire         window_clock;

    rma_clock_gate u_window_gate (
        .clk       (clk),
        .enable    (shift_in),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (window_clock)
    );

    always @(posedge window_clock)
        window_last <= read_data;

    // Funnel shift to the destination alignment
    wire [511:0] window  = {upper, lower};
    wire [511:0] shifted = window >> {out_shift, 3'b000};
    wire         out_write = token_valid[2] & token_emit[2];

    // Output queue
    reg [1:0] write_pointer;
    reg [1:0] read_pointer;
    reg [2:0] count;

    wire [DEPTH*256-1:0] entry_data;
    wire [DEPTH*3-1:0]   entry_flags;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : output_entry
            wire        entry_clock;
            reg [255:0] data;
            reg [2:0]   flags;

            rma_clock_gate u_gate (
                .clk       (clk),
                .enable    (out_write & (write_pointer == entry)),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= shifted[255:0];
                flags <= {out_fields[8], out_fields[1:0]};
            end

            assign entry_data[256*entry +: 256] = data;
            assign entry_flags[3*entry +: 3] = flags;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            pending <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, out_write};
            read_pointer <= read_pointer + {1'b0, pop};
            count <= count + {2'b00, out_write} - {2'b00, pop};
            pending <= pending + {2'b00, go & emits} - {2'b00, pop};
        end
    end

    wire [2:0]  head_flags  = entry_flags[3*read_pointer +: 3];
    wire [69:0] head_header = header_read_pointer ? header_entries[139:70] : header_entries[69:0];

    assign wr_valid  = count != 3'd0;
    assign wr_data   = entry_data[256*read_pointer +: 256];
    assign wr_marker = head_flags[2];
    assign wr_sop    = head_flags[1];
    assign wr_eop    = head_flags[0];
    assign wr_addr   = head_header[69:22];
    assign wr_len    = head_header[21:13];
    assign wr_queue  = head_header[12:9];
    assign wr_slot   = head_header[8:5];
    assign wr_status = head_header[4:1];
    assign wr_irq    = head_header[0];

endmodule
