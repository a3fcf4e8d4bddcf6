// Read tags

module rma_tag #(
    parameter TAGS = 64
) (
    input          clk,
    input          rst,
    input          scan_en,

    input          put_chunk_valid,
    output         put_chunk_ready,
    input  [47:0]  put_chunk_src_addr,
    input  [47:0]  put_chunk_dst_addr,
    input  [8:0]   put_chunk_len,
    input  [3:0]   put_chunk_queue,
    input  [3:0]   put_chunk_slot,
    input          put_chunk_last,
    input  [3:0]   put_chunk_status,
    input          put_chunk_irq,
    input          put_busy,

    input          get_chunk_valid,
    output         get_chunk_ready,
    input  [47:0]  get_chunk_src_addr,
    input  [47:0]  get_chunk_dst_addr,
    input  [8:0]   get_chunk_len,
    input  [3:0]   get_chunk_queue,
    input  [3:0]   get_chunk_slot,
    input          get_chunk_last,
    input  [3:0]   get_chunk_status,
    input          get_chunk_irq,
    input          get_busy,

    output         hrd_valid,
    input          hrd_ready,
    output [47:0]  hrd_addr,
    output [8:0]   hrd_len,
    output [5:0]   hrd_tag,
    input  [2:0]   hrd_held_valid,
    input  [17:0]  hrd_held_tag,

    output         frd_valid,
    input          frd_ready,
    output [47:0]  frd_addr,
    output [8:0]   frd_len,
    output [5:0]   frd_tag,
    input  [2:0]   frd_held_valid,
    input  [17:0]  frd_held_tag,

    output reg     grant_valid,
    output reg [7:0] grant_tag,
    output reg     grant_get,
    output reg [8:0] grant_len,
    output reg [7:0] grant_offset,
    output reg [3:0] grant_status,

    input          release_put_valid,
    input  [7:0]   release_put_tag,
    input          release_get_valid,
    input  [7:0]   release_get_tag,

    input          cpl_done_valid,
    input  [7:0]   cpl_done_tag,
    input          cpl_done_open,

    output reg     timeout_valid,
    output reg [7:0] timeout_tag,
    output reg     fail_fabric,

    input          ctx_read_enable,
    input  [7:0]   ctx_read_tag,
    output [57:0]  ctx_read_data,

    input          fabric_down,
    input  [15:0]  cpl_timeout
);

    localparam CAP           = TAGS - 8;
    localparam STATUS_FABRIC = 4'd6;
    localparam AGE_TIMEOUT   = 5'd8;
    localparam AGE_DRAIN     = 5'd16;
    localparam RESET_TIMEOUT = 16'h0100;

    // Tag state
    wire [TAGS-1:0] busy;
    wire [TAGS-1:0] expired;

    // Find the lowest free tag
    wire       free_found;
    wire [5:0] free_tag;

    rma_tag_first u_free_first (
        .vector ({{(64-TAGS){1'b0}}, ~busy}),
        .found  (free_found),
        .index  (free_tag)
    );

    // Choose the direction for this cycle
    reg       turn_get;
    reg [6:0] held_put;
    reg [6:0] held_get;
    reg [1:0] put_count;
    reg [1:0] get_count;

    wire put_room = put_count != 2'd2;
    wire get_room = get_count != 2'd2;
    wire put_cap  = (held_put < CAP) | ~get_busy;
    wire get_cap  = (held_get < CAP) | ~put_busy;

    assign put_chunk_ready = ~turn_get & free_found & put_cap & put_room;
    assign get_chunk_ready = turn_get & free_found & get_cap & get_room;

    wire grant_put_now = put_chunk_valid & put_chunk_ready;
    wire grant_get_now = get_chunk_valid & get_chunk_ready;
    wire grant_now     = grant_put_now | grant_get_now;

    always @(posedge clk) begin
        if (rst)
            turn_get <= 1'b0;
        else if (turn_get)
            turn_get <= ~put_chunk_valid;
        else
            turn_get <= get_chunk_valid;
    end

    // Select the granted chunk
    wire [47:0] chunk_src    = grant_get_now ? get_chunk_src_addr : put_chunk_src_addr;
    wire [47:0] chunk_dst    = grant_get_now ? get_chunk_dst_addr : put_chunk_dst_addr;
    wire [8:0]  chunk_len    = grant_get_now ? get_chunk_len : put_chunk_len;
    wire [3:0]  chunk_queue  = grant_get_now ? get_chunk_queue : put_chunk_queue;
    wire [3:0]  chunk_slot   = grant_get_now ? get_chunk_slot : put_chunk_slot;
    wire        chunk_last   = grant_get_now ? get_chunk_last : put_chunk_last;
    wire [3:0]  chunk_given  = grant_get_now ? get_chunk_status : put_chunk_status;
    wire        chunk_irq    = grant_get_now ? get_chunk_irq : put_chunk_irq;

    // A get taken while the fabric port is down fails at once.
    wire [3:0] chunk_status = (chunk_given != 4'd0) ? chunk_given :
                              (grant_get_now & fabric_down) ? STATUS_FABRIC : 4'd0;
    wire       chunk_reads  = chunk_status == 4'd0;

    // Register the grant
    wire grant_clock;

    rma_clock_gate u_grant_gate (
        .clk       (clk),
        .enable    (grant_now),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (grant_clock)
    );

    reg [57:0] context_data;

    always @(posedge grant_clock) begin
        grant_tag <= {2'b00, free_tag};
        grant_get <= grant_get_now;
        grant_len <= chunk_len;
        grant_offset <= chunk_src[7:0];
        grant_status <= chunk_status;
        context_data <= {chunk_irq, chunk_last, chunk_slot, chunk_queue, chunk_dst};
    end

    always @(posedge clk) begin
        if (rst)
            grant_valid <= 1'b0;
        else
            grant_valid <= grant_now;
    end

    // Context memory
    wire [63:0] context_read_word;

    rma_sram_64x64_2p u_ctx (
        .clk          (clk),
        .write_enable (grant_valid),
        .write_addr   (grant_tag[5:0]),
        .write_data   ({6'b000000, context_data}),
        .read_enable  (ctx_read_enable),
        .read_addr    (ctx_read_tag[5:0]),
        .read_data    (context_read_word)
    );

    assign ctx_read_data = context_read_word[57:0];

    // Host read requests
    wire [125:0] put_entries;
    reg          put_write_pointer;
    reg         put_read_pointer;

    wire put_push = grant_put_now & chunk_reads;
    wire put_pop  = hrd_valid & hrd_ready;

    genvar entry;
    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : put_request
            wire entry_clock;

            rma_clock_gate u_gate (
                .clk       (clk),
                .enable    (put_push & (put_write_pointer == entry)),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            reg [62:0] value;

            always @(posedge entry_clock)
                value <= {free_tag, chunk_len, chunk_src};

            assign put_entries[63*entry +: 63] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            put_write_pointer <= 1'b0;
            put_read_pointer <= 1'b0;
            put_count <= 2'd0;
        end else begin
            put_write_pointer <= put_write_pointer ^ put_push;
            put_read_pointer <= put_read_pointer ^ put_pop;
            put_count <= put_count + {1'b0, put_push} - {1'b0, put_pop};
        end
    end

    wire [62:0] put_head = put_read_pointer ? put_entries[125:63] : put_entries[62:0];

    assign hrd_valid = put_count != 2'd0;
    assign hrd_addr  = put_head[47:0];
    assign hrd_len   = put_head[56:48];
    assign hrd_tag   = put_head[62:57];

    // Fabric read requests
    reg         fabric_down_seen;
    wire [125:0] get_entries;
    reg          get_write_pointer;
    reg         get_read_pointer;

    wire fabric_drop = fabric_down & ~fabric_down_seen;
    wire get_push    = grant_get_now & chunk_reads;
    wire get_pop     = frd_valid & frd_ready;

    always @(posedge clk) begin
        if (rst)
            fabric_down_seen <= 1'b0;
        else
            fabric_down_seen <= fabric_down;
    end

    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : get_request
            wire entry_clock;

            rma_clock_gate u_gate (
                .clk       (clk),
                .enable    (get_push & (get_write_pointer == entry)),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            reg [62:0] value;

            always @(posedge entry_clock)
                value <= {free_tag, chunk_len, chunk_src};

            assign get_entries[63*entry +: 63] = value;
        end
    endgenerate

    // Drop queued fabric reads when the port goes down. Reassembly fails their tags.
    always @(posedge clk) begin
        if (rst | fabric_drop) begin
            get_write_pointer <= 1'b0;
            get_read_pointer <= 1'b0;
            get_count <= 2'd0;
        end else begin
            get_write_pointer <= get_write_pointer ^ get_push;
            get_read_pointer <= get_read_pointer ^ get_pop;
            get_count <= get_count + {1'b0, get_push} - {1'b0, get_pop};
        end
    end

    wire [62:0] get_head = get_read_pointer ? get_entries[125:63] : get_entries[62:0];

    assign frd_valid = (get_count != 2'd0) & ~fabric_down;
    assign frd_addr  = get_head[47:0];
    assign frd_len   = get_head[56:48];
    assign frd_tag   = get_head[62:57];

    always @(posedge clk) begin
        if (rst)
            fail_fabric <= 1'b0;
        else
            fail_fabric <= fabric_drop;
    end

    // Held tags per direction
    always @(posedge clk) begin
        if (rst) begin
            held_put <= 7'd0;
            held_get <= 7'd0;
        end else begin
            held_put <= held_put + {6'd0, grant_put_now} - {6'd0, release_put_valid};
            held_get <= held_get + {6'd0, grant_get_now} - {6'd0, release_get_valid};
        end
    end

    // Epoch prescaler, one eighth of the timeout
    reg [18:0] epoch_count;
    reg [15:0] epoch_timeout;

    wire [15:0] timeout_value = (cpl_timeout == 16'd0) ? 16'd1 : cpl_timeout;
    wire        timeout_changed = timeout_value != epoch_timeout;
    wire        tick = epoch_count == 19'd0;

    // Restart the epoch when the timeout is rewritten, so no read waits out an old, longer epoch.
    always @(posedge clk) begin
        if (rst) begin
            epoch_count <= {RESET_TIMEOUT - 16'd1, 3'b111};
            epoch_timeout <= RESET_TIMEOUT;
        end else begin
            epoch_timeout <= timeout_value;
            if (tick | timeout_changed)
                epoch_count <= {timeout_value - 16'd1, 3'b111};
            else
                epoch_count <= epoch_count - 19'd1;
        end
    end

    // Count the reset quarantine apart from the timeout
    reg [14:0] settle_count;
    reg        settling;

    wire settle_done = settling & (settle_count == 15'h7FFF);
    wire age_tick    = tick & ~settling;

    always @(posedge clk) begin
        if (rst) begin
            settle_count <= 15'd0;
            settling <= 1'b1;
        end else if (settling) begin
            settle_count <= settle_count + 15'd1;
            if (settle_done)
                settling <= 1'b0;
        end
    end

    // Report timeouts one at a time
    wire       report_now;
    wire [5:0] report_tag;

    rma_tag_first u_report_first (
        .vector ({{(64-TAGS){1'b0}}, expired}),
        .found  (report_now),
        .index  (report_tag)
    );

    always @(posedge clk) begin
        if (rst)
            timeout_valid <= 1'b0;
        else
            timeout_valid <= report_now;
    end

    always @(posedge clk)
        timeout_tag <= {2'b00, report_tag};

    // Mark the tags whose requests still wait in a transmit unit
    reg [63:0] held;
    integer    stage;

    always @* begin
        held = 64'd0;
        for (stage = 0; stage < 3; stage = stage + 1) begin
            if (hrd_held_valid[stage])
                held[hrd_held_tag[6*stage +: 6]] = 1'b1;
            if (frd_held_valid[stage])
                held[frd_held_tag[6*stage +: 6]] = 1'b1;
        end
    end

    // Per-tag state
    genvar tag;
    generate
        for (tag = 0; tag < TAGS; tag = tag + 1) begin : tag_state
            reg       busy_bit;
            reg       running_bit;
            reg       draining_bit;
            reg       released_bit;
            reg       fabric_bit;
            reg       expired_bit;
            reg       waited_bit;
            reg [4:0] age;

            wire grant_hit   = grant_now & (free_tag == tag);
            wire issue_hit   = (put_pop & (put_head[62:57] == tag)) |
                               (get_pop & (get_head[62:57] == tag));
            wire release_hit = (release_put_valid & (release_put_tag == tag)) |
                               (release_get_valid & (release_get_tag == tag));
            wire event_hit   = cpl_done_valid & (cpl_done_tag == tag);
            wire done_hit    = event_hit & ~cpl_done_open;
            wire open_hit    = event_hit & cpl_done_open & running_bit & ~draining_bit;
            wire fabric_hit  = fabric_drop & fabric_bit & running_bit & ~draining_bit;
            wire report_hit  = report_now & (report_tag == tag);
            wire expire_hit  = age_tick & running_bit & ~draining_bit & (age == AGE_TIMEOUT);
            wire drain_hit   = draining_bit & ((age_tick & (age == AGE_DRAIN)) | (settle_done & ~waited_bit));
            wire wait_hit    = draining_bit & held[tag];
            wire free_hit    = busy_bit & ~running_bit & (released_bit | release_hit);

            // Tags leave reset quarantined until the reset drain ends. The
            // drain restarts while the request has not left the pins, as its
            // completions can only follow it. A tag whose request waited at
            // a port after the reset is not freed by the end of the reset
            // drain: its own drain runs from there, so it ends at least
            // twice the timeout after the request left.
            always @(posedge clk) begin
                if (rst) begin
                    busy_bit <= 1'b1;
                    running_bit <= 1'b1;
                    draining_bit <= 1'b1;
                    released_bit <= 1'b1;
                    fabric_bit <= 1'b0;
                    expired_bit <= 1'b0;
                    waited_bit <= 1'b0;
                    age <= 5'd0;
                end else if (grant_hit) begin
                    busy_bit <= 1'b1;
                    running_bit <= 1'b0;
                    draining_bit <= 1'b0;
                    released_bit <= 1'b0;
                    fabric_bit <= grant_get_now;
                    expired_bit <= 1'b0;
                    waited_bit <= 1'b0;
                end else begin
                    if (free_hit)
                        busy_bit <= 1'b0;

                    if (release_hit)
                        released_bit <= 1'b1;

                    if (wait_hit)
                        waited_bit <= 1'b1;

                    if (issue_hit) begin
                        running_bit <= 1'b1;
                        age <= 5'd0;
                    end else if (done_hit) begin
                        running_bit <= 1'b0;
                        draining_bit <= 1'b0;
                    end else if (open_hit | fabric_hit | expire_hit | wait_hit) begin
                        draining_bit <= 1'b1;
                        age <= 5'd0;
                    end else if (drain_hit) begin
                        running_bit <= 1'b0;
                        draining_bit <= 1'b0;
                    end else if (age_tick & running_bit) begin
                        age <= age + 5'd1;
                    end

                    if (done_hit | report_hit)
                        expired_bit <= 1'b0;
                    else if (expire_hit)
                        expired_bit <= 1'b1;
                end
            end

            assign busy[tag]    = busy_bit;
            assign expired[tag] = expired_bit;
        end
    endgenerate

endmodule
