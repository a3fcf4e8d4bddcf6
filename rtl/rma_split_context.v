// Splitter context

module rma_split_context #(
    parameter GET = 0
) (
    input              clk,
    input              rst,
    input              scan_en,

    // descriptor
    input              load,
    input      [127:0] desc_data,
    input      [3:0]   desc_queue,
    input      [3:0]   desc_slot,
    output             ready,

    // scatter entry reads
    output             read_want,
    output     [7:0]   read_index,
    input              read_grant,
    input              entry_valid,
    input      [63:0]  entry_data,

    // chunks
    output reg         chunk_valid,
    input              chunk_ready,
    output reg [47:0]  chunk_src_addr,
    output reg [47:0]  chunk_dst_addr,
    output reg [8:0]   chunk_len,
    output reg [3:0]   chunk_queue,
    output reg [3:0]   chunk_slot,
    output reg         chunk_last,
    output reg [3:0]   chunk_status,
    output reg         chunk_irq,
    output             busy
);

    localparam [3:0] OPCODE        = GET ? 4'd2 : 4'd1;
    localparam [3:0] STATUS_BAD    = 4'd4;
    localparam [3:0] STATUS_LIST   = 4'd5;
    localparam [8:0] FULL          = 9'd256;

    // Descriptor state
    reg          active;
    reg          fail_pending;
    reg  [3:0]   fail_status;
    reg  [3:0]   queue;
    reg  [3:0]   slot;
    reg          irq;
    reg          scatter;

    // Transfer state
    reg  [15:0]  remain;
    reg          remain_big;
    reg  [47:0]  local_addr;
    reg  [8:0]   local_dist;
    reg  [47:0]  remote_addr;
    reg  [8:0]   remote_dist;

    // Fragment state
    reg  [15:0]  fragment;
    reg          fragment_big;
    reg          fragment_empty;

    // Prefetched entry
    reg          next_valid;
    reg          next_bad;
    reg  [47:0]  next_addr;
    reg  [15:0]  next_len;
    reg          next_big;
    reg  [8:0]   next_dist;

    // Entry reads
    reg          read_busy;
    reg  [8:0]   read_pointer;

    // Output stage
    reg          skid_valid;
    reg  [47:0]  skid_src_addr;
    reg  [47:0]  skid_dst_addr;
    reg  [8:0]   skid_len;
    reg  [3:0]   skid_queue;
    reg  [3:0]   skid_slot;
    reg          skid_last;
    reg  [3:0]   skid_status;
    reg          skid_irq;

    // Decode the descriptor
    wire [3:0]   load_opcode = desc_data[3:0];
    wire [15:0]  load_length = desc_data[31:16];
    wire [47:0]  load_local  = desc_data[79:32];
    wire [47:0]  load_remote = desc_data[127:80];
    wire         load_bad    = load_opcode != OPCODE || load_length == 16'd0;

    // Cap each distance at one full read
    wire [8:0]   cap_remain   = remain_big ? FULL : remain[8:0];
    wire [8:0]   cap_fragment = (!scatter || fragment_big) ? FULL : fragment[8:0];
    wire [8:0]   cap_source   = GET ? remote_dist : local_dist;

    // Take the smallest distance as the length
    wire         source_le_remain   = cap_source <= cap_remain;
    wire         source_le_fragment = cap_source <= cap_fragment;
    wire         remain_le_source   = cap_remain <= cap_source;
    wire         remain_le_fragment = cap_remain <= cap_fragment;
    wire         fragment_le_source = cap_fragment <= cap_source;
    wire         fragment_le_remain = cap_fragment <= cap_remain;

    wire         source_min   = source_le_remain && source_le_fragment;
    wire         remain_min   = !source_min && remain_le_fragment;
    wire         fragment_min = !source_min && !remain_min;

    wire [8:0]   length = ({9{source_min}} & cap_source)
                        | ({9{remain_min}} & cap_remain)
                        | ({9{fragment_min}} & cap_fragment);

    // Find which limits the read reaches
    wire         transfer_end = !remain_big && remain_le_source && remain_le_fragment;
    wire         fragment_end = scatter && !fragment_big
                                && fragment_le_source && fragment_le_remain;

    // Generate a chunk
    wire         generate_valid = active && (fail_pending || !(scatter && fragment_empty));
    wire         generate_fire  = generate_valid && !skid_valid;
    wire         advance        = generate_fire && !fail_pending;
    wire         finish         = generate_fire && (fail_pending || transfer_end);

    wire [47:0]  generate_src_addr = GET ? remote_addr : local_addr;
    wire [47:0]  generate_dst_addr = GET ? local_addr : remote_addr;
    wire [8:0]   generate_len      = fail_pending ? 9'd1 : length;
    wire         generate_last     = fail_pending || transfer_end;
    wire [3:0]   generate_status   = fail_pending ? fail_status : 4'd0;

    // Step the remaining length
    wire [15:0]  remain_less    = remain - {7'd0, length};
    wire [15:0]  remain_excess  = remain - 16'd257;
    wire         remain_big_now = remain_big && (remain_excess[15:9] != 7'd0 || remain_excess[8:0] >= length);

    // Step the fragment
    wire [15:0]  fragment_less    = fragment - {7'd0, length};
    wire [15:0]  fragment_excess  = fragment - 16'd257;
    wire         fragment_big_now = fragment_big
                                    && (fragment_excess[15:9] != 7'd0 || fragment_excess[8:0] >= length);

    // Step the addresses
    wire [8:0]   local_low      = {1'b0, local_addr[7:0]} + length;
    wire [39:0]  local_high     = local_addr[47:8] + 40'd1;
    wire [7:0]   local_gap      = local_dist[7:0] - length[7:0];
    wire [47:0]  local_step     = {local_low[8] ? local_high : local_addr[47:8], local_low[7:0]};
    wire [8:0]   local_dist_now = {local_gap[7:0] == 8'd0, local_gap[7:0]};

    wire [8:0]   remote_low      = {1'b0, remote_addr[7:0]} + length;
    wire [39:0]  remote_high     = remote_addr[47:8] + 40'd1;
    wire [7:0]   remote_gap      = remote_dist[7:0] - length[7:0];
    wire [47:0]  remote_step     = {remote_low[8] ? remote_high : remote_addr[47:8], remote_low[7:0]};
    wire [8:0]   remote_dist_now = {remote_gap[7:0] == 8'd0, remote_gap[7:0]};

    // Switch to the prefetched entry
    wire         fragment_done = scatter && (fragment_empty || (advance && fragment_end && !transfer_end));
    wire         promote       = active && !fail_pending && fragment_done && next_valid && !next_bad;
    wire         list_error    = active && !fail_pending && fragment_done && next_valid && next_bad;

    // Request the next entry
    wire         more_needed = fragment_empty || remain > fragment;
    wire         list_past   = read_pointer[8];

    assign read_want  = active && scatter && !fail_pending && !next_valid && !read_busy && more_needed && !list_past;
    assign read_index = read_pointer[7:0];

    wire         past_mark = active && scatter && !fail_pending && !next_valid && !read_busy && more_needed && list_past;

    // Take descriptors only when no entry read is in flight
    assign ready = !active && !read_busy;
    assign busy  = active || chunk_valid || skid_valid;

    // Descriptor control
    always @(posedge clk) begin
        if (rst) begin
            active       <= 1'b0;
            fail_pending <= 1'b0;
            fail_status  <= 4'd0;
        end else if (load) begin
            active       <= 1'b1;
            fail_pending <= load_bad;
            fail_status  <= STATUS_BAD;
        end else begin
            if (finish)
                active <= 1'b0;
            if (list_error) begin
                fail_pending <= 1'b1;
                fail_status  <= STATUS_LIST;
            end
            if (finish)
                fail_pending <= 1'b0;
        end
    end

    // Descriptor fields
    always @(posedge clk) begin
        if (rst) begin
            queue   <= 4'd0;
            slot    <= 4'd0;
            irq     <= 1'b0;
            scatter <= 1'b0;
        end else if (load) begin
            queue   <= desc_queue;
            slot    <= desc_slot;
            irq     <= desc_data[4];
            scatter <= desc_data[5];
        end
    end

    // Transfer state
    wire state_clk;

    rma_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (load || advance || promote),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
    );

    always @(posedge state_clk) begin
        if (load) begin
            remain      <= load_length;
            remain_big  <= load_length > 16'd256;
            local_addr  <= load_local;
            local_dist  <= 9'd256 - {1'b0, load_local[7:0]};
            remote_addr <= load_remote;
            remote_dist <= 9'd256 - {1'b0, load_remote[7:0]};
        end else begin
            if (advance) begin
                remain      <= remain_less;
                remain_big  <= remain_big_now;
                remote_addr <= remote_step;
                remote_dist <= remote_dist_now;
                local_addr  <= local_step;
                local_dist  <= local_dist_now;
            end
            if (promote) begin
                local_addr <= next_addr;
                local_dist <= next_dist;
            end
        end
    end

    // Fragment state
    always @(posedge clk) begin
        if (rst) begin
            fragment_empty <= 1'b0;
        end else if (load) begin
            fragment_empty <= desc_data[5];
        end else begin
            if (advance && fragment_end)
                fragment_empty <= 1'b1;
            if (promote)
                fragment_empty <= 1'b0;
        end
    end

    always @(posedge state_clk) begin
        if (promote) begin
            fragment     <= next_len;
            fragment_big <= next_big;
        end else if (advance) begin
            fragment     <= fragment_less;
            fragment_big <= fragment_big_now;
        end
    end

    // Entry read control
    always @(posedge clk) begin
        if (rst) begin
            read_busy    <= 1'b0;
            read_pointer <= 9'd0;
            next_valid   <= 1'b0;
            next_bad     <= 1'b0;
        end else begin
            if (load)
                read_pointer <= {1'b0, load_local[7:0]};
            if (read_grant) begin
                read_busy    <= 1'b1;
                read_pointer <= read_pointer + 9'd1;
            end
            if (entry_valid)
                read_busy <= 1'b0;

            if (load || promote)
                next_valid <= 1'b0;
            if (entry_valid) begin
                next_valid <= 1'b1;
                next_bad   <= entry_data[63:48] == 16'd0;
            end
            if (past_mark) begin
                next_valid <= 1'b1;
                next_bad   <= 1'b1;
            end
        end
    end

    // Prefetched entry
    wire next_clk;

    rma_clock_gate u_next_gate (
        .clk       (clk),
        .enable    (entry_valid),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
    );

    always @(posedge next_clk) begin
        next_addr <= entry_data[47:0];
        next_len  <= entry_data[63:48];
        next_big  <= entry_data[63:48] > 16'd256;
        next_dist <= 9'd256 - {1'b0, entry_data[7:0]};
    end

    // Output register and skid buffer
    wire output_take = !chunk_valid || chunk_ready;
    wire output_load = output_take && (skid_valid || generate_fire);
    wire skid_load   = !output_take && generate_fire;

    always @(posedge clk) begin
        if (rst) begin
            chunk_valid <= 1'b0;
            skid_valid  <= 1'b0;
        end else begin
            if (output_take) begin
                chunk_valid <= skid_valid || generate_fire;
                skid_valid  <= 1'b0;
            end else if (generate_fire) begin
                skid_valid <= 1'b1;
            end
        end
    end

    wire output_clk;
    wire skid_clk;

    rma_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_load),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    rma_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_src_addr <= generate_src_addr;
        skid_dst_addr <= generate_dst_addr;
        skid_len      <= generate_len;
        skid_queue    <= queue;
        skid_slot     <= slot;
        skid_last     <= generate_last;
        skid_status   <= generate_status;
        skid_irq      <= irq;
    end

    always @(posedge output_clk) begin
        if (skid_valid) begin
            chunk_src_addr <= skid_src_addr;
            chunk_dst_addr <= skid_dst_addr;
            chunk_len      <= skid_len;
            chunk_queue    <= skid_queue;
            chunk_slot     <= skid_slot;
            chunk_last     <= skid_last;
            chunk_status   <= skid_status;
            chunk_irq      <= skid_irq;
        end else begin
            chunk_src_addr <= generate_src_addr;
            chunk_dst_addr <= generate_dst_addr;
            chunk_len      <= generate_len;
            chunk_queue    <= queue;
            chunk_slot     <= slot;
            chunk_last     <= generate_last;
            chunk_status   <= generate_status;
            chunk_irq      <= irq;
        end
    end

endmodule
