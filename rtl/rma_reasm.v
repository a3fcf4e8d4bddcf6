// Reassembly buffer

module rma_reasm #(
    parameter TAGS = 64
) (
    input          clk,
    input          rst,
    input          scan_en,

    input          hcpl_valid,
    output         hcpl_yield,
    input          hcpl_sop,
    input          hcpl_eop,
    input          hcpl_err,
    input  [127:0] hcpl_hdr,
    input  [255:0] hcpl_data,

    input          fcpl_valid,
    output         fcpl_ready,
    input          fcpl_sop,
    input          fcpl_eop,
    input          fcpl_err,
    input          fcpl_cut,
    input  [127:0] fcpl_hdr,
    input  [255:0] fcpl_data,

    input          grant_valid,
    input  [7:0]   grant_tag,
    input          grant_get,
    input  [8:0]   grant_len,
    input  [7:0]   grant_offset,
    input  [3:0]   grant_status,

    output         release_put_valid,
    output [7:0]   release_put_tag,
    output         release_get_valid,
    output [7:0]   release_get_tag,

    output reg     cpl_done_valid,
    output reg [7:0] cpl_done_tag,
    output reg     cpl_done_open,

    input          timeout_valid,
    input  [7:0]   timeout_tag,
    input          fail_fabric,

    output reg     ctx_read_enable,
    output reg [7:0] ctx_read_tag,
    input  [57:0]  ctx_read_data,

    output         hwr_valid,
    input          hwr_ready,
    output         hwr_sop,
    output         hwr_eop,
    output [255:0] hwr_data,
    output [47:0]  hwr_addr,
    output [8:0]   hwr_len,
    output         hwr_marker,
    output [3:0]   hwr_queue,
    output [3:0]   hwr_slot,
    output [3:0]   hwr_status,
    output         hwr_irq,

    output         fwr_valid,
    input          fwr_ready,
    output         fwr_sop,
    output         fwr_eop,
    output [255:0] fwr_data,
    output [47:0]  fwr_addr,
    output [8:0]   fwr_len,
    output         fwr_marker,
    output [3:0]   fwr_queue,
    output [3:0]   fwr_slot,
    output [3:0]   fwr_status,
    output         fwr_irq,

    output reg     count_cpl_unexpected,
    output reg     count_cpl_wrong_port,
    output reg     count_timeout
);

    localparam KIND_CPLD      = 8'h4A;
    localparam STATUS_HOST    = 3'd1;
    localparam STATUS_FABRIC  = 3'd2;
    localparam STATUS_TIMEOUT = 3'd3;
    localparam STATUS_DOWN    = 3'd6;

    // Per-tag state, padded to 64 entries
    wire [63:0]  active;
    wire [63:0]  quarantine;
    wire [63:0]  port;
    wire [63:0]  ready;
    wire [191:0] status;
    wire [255:0] missing;
    wire [575:0] end_offset;
    wire [575:0] length;
    wire [383:0] next;

    // Completion update from the rotate stage
    reg       update_valid;
    reg [5:0] update_tag;
    reg       update_missing_write;
    reg [3:0] update_missing;
    reg       update_close;
    reg       update_fail;
    reg [2:0] update_status;
    reg       update_quarantine_set;
    reg       update_quarantine_clear;

    // Select the source, host completions first. A fabric beat that waits
    // makes the host port hold its next beat for one cycle, so the two
    // sources take turns while both are busy.
    assign fcpl_ready = ~hcpl_valid;
    assign hcpl_yield = fcpl_valid & hcpl_valid;

    wire         take_host = hcpl_valid;
    wire         beat_valid = hcpl_valid | fcpl_valid;
    wire [127:0] beat_hdr = take_host ? hcpl_hdr : fcpl_hdr;
    wire [255:0] beat_data = take_host ? hcpl_data : fcpl_data;
    wire         beat_sop = take_host ? hcpl_sop : fcpl_sop;
    wire         beat_eop = take_host ? hcpl_eop : fcpl_eop;
    wire         beat_err = take_host ? hcpl_err : fcpl_err;
    wire         beat_cut = ~take_host & fcpl_cut;

    // Header fields
    wire [7:0]  beat_kind = beat_hdr[7:0];
    wire [9:0]  beat_length = beat_hdr[17:8];
    wire        beat_poisoned = beat_hdr[18];
    wire [2:0]  beat_completion_status = beat_hdr[21:19];
    wire [7:0]  beat_tag = beat_hdr[39:32];
    wire [11:0] beat_byte_count = beat_hdr[51:40];
    wire [6:0]  beat_lower = beat_hdr[58:52];

    // Work out what the header alone gives
    wire [12:0] byte_count = {beat_byte_count == 12'd0, beat_byte_count};
    wire [8:0]  payload = {beat_length[6:0], 2'b00} - {7'd0, beat_lower[1:0]};
    wire        length_ok = (beat_length != 10'd0) & (beat_length <= 10'd64);
    wire        ending = byte_count <= {4'd0, payload};
    wire [8:0]  surplus = payload - byte_count[8:0];
    wire        shaped = (beat_kind == KIND_CPLD) & length_ok & (~ending | (surplus[8:2] == 7'd0));
    wire        failed = beat_completion_status != 3'd0;
    wire [8:0]  after = ending ? 9'd0 : byte_count[8:0] - payload;

    // Look up the tag, with the update in flight
    wire [5:0] lookup = beat_tag[5:0];
    wire       lookup_bypass = update_valid & (update_tag == lookup);

    // Take a timeout or port failure of this cycle, as the tag state only sees it next cycle
    wire       lookup_failing = (timeout_valid & (timeout_tag[5:0] == lookup)) | (fail_fabric & port[lookup]);

    // Drop a completion that meets the grant of its tag, as it belongs to the read before.
    wire       lookup_granted = grant_valid & (grant_tag[5:0] == lookup);
    wire       lookup_open = active[lookup] & ~(lookup_bypass & update_close);
    wire       lookup_active = lookup_open & ~lookup_failing & ~lookup_granted;
    wire       lookup_held = lookup_bypass & update_quarantine_set ? 1'b1 :
                             lookup_bypass & update_quarantine_clear ? 1'b0 :
                             quarantine[lookup] | (lookup_failing & lookup_open);
    wire       lookup_quarantine = lookup_held & ~lookup_granted;
    wire [3:0] lookup_missing = lookup_bypass & update_missing_write ? update_missing :
                                missing[4*lookup +: 4];

    // Decode registers
    reg         decode_valid;
    reg         decode_host;
    reg         decode_sop;
    reg         decode_eop;
    reg         decode_err;
    reg         decode_cut;
    reg [255:0] decode_data;
    reg [7:0]   decode_tag;
    reg [6:0]   decode_lower;
    reg [6:0]   decode_length;
    reg [12:0]  decode_byte_count;
    reg [8:0]   decode_after;
    reg         decode_shaped;
    reg         decode_failed;
    reg         decode_poisoned;
    reg         decode_ending;
    reg         decode_active;
    reg         decode_quarantine;
    reg         decode_port;
    reg [8:0]   decode_end;
    reg [8:0]   decode_len;
    reg [3:0]   decode_missing;

    always @(posedge clk) begin
        if (rst)
            decode_valid <= 1'b0;
        else
            decode_valid <= beat_valid;
    end

    wire decode_clock;

    rma_clock_gate u_decode_gate (
        .clk       (clk),
        .enable    (beat_valid),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (decode_clock)
    );

    always @(posedge decode_clock) begin
        decode_host <= take_host;
        decode_sop <= beat_sop;
        decode_eop <= beat_eop;
        decode_err <= beat_err;
        decode_cut <= beat_cut;
        decode_data <= beat_data;
        decode_tag <= beat_tag;
        decode_lower <= beat_lower;
        decode_length <= beat_length[6:0];
        decode_byte_count <= byte_count;
        decode_after <= after;
        decode_shaped <= shaped;
        decode_failed <= failed;
        decode_poisoned <= beat_poisoned;
        decode_ending <= ending;
        decode_active <= lookup_active;
        decode_quarantine <= lookup_quarantine;
        decode_port <= port[lookup];
        decode_end <= end_offset[9*lookup +: 9];
        decode_len <= length[9*lookup +: 9];
        decode_missing <= lookup_missing;
    end

    // Rotate stage

    // Apply the update of the previous completion of this tag
    wire       stage_bypass = update_valid & (update_tag == decode_tag[5:0]);
    wire       stage_granted = grant_valid & (grant_tag[5:0] == decode_tag[5:0]);
    wire       tag_active = decode_active & ~(stage_bypass & update_close) & ~stage_granted;
    wire       stage_held = stage_bypass & update_quarantine_set ? 1'b1 :
                            stage_bypass & update_quarantine_clear ? 1'b0 : decode_quarantine;
    wire       tag_quarantine = stage_held & ~stage_granted;
    wire [3:0] tag_missing = stage_bypass & update_missing_write ? update_missing : decode_missing;

    // Classify the completion
    wire in_range = decode_tag < TAGS;
    wire port_match = decode_port == ~decode_host;
    wire owned = in_range & (tag_active | tag_quarantine);
    wire wrong_port = owned & ~port_match;
    wire accept = in_range & tag_active & port_match;
    wire held = in_range & tag_quarantine & port_match;
    wire start_beat = decode_valid & decode_sop;

    // Place the completion in its slot from the byte count
    wire [8:0] first = decode_end - decode_byte_count[8:0];
    wire       in_request = decode_byte_count <= {4'd0, decode_len};
    wire       lower_ok = decode_lower == first[6:0];
    wire       start_ok = (decode_byte_count[8:0] == decode_len) | (first[5:0] == 6'd0);
    wire [8:0] stop = decode_end - decode_after;
    wire       end_ok = decode_ending | (stop[5:0] == 6'd0);

    // Mark the 64-byte blocks covered, by this completion and by the request at grant.
    // Splits fall on 64-byte boundaries, so a block map counts the bytes exactly.
    wire [3:0] covered;
    wire [3:0] rest;
    wire [3:0] grant_blocks;
    wire [8:0] grant_end = {1'b0, grant_offset} + grant_len;

    genvar block;
    generate
        for (block = 0; block < 4; block = block + 1) begin : block_mark
            localparam [2:0] INDEX = block;

            assign covered[block] = ({1'b0, first[7:6]} <= INDEX) &
                                    ((stop[8:6] > INDEX) | ((stop[8:6] == INDEX) & (stop[5:0] != 6'd0)));
            assign rest[block] = ~in_request | ({1'b0, first[7:6]} <= INDEX);
            assign grant_blocks[block] = ({1'b0, grant_offset[7:6]} <= INDEX) &
                                         ((grant_end[8:6] > INDEX) | ((grant_end[8:6] == INDEX) & (grant_end[5:0] != 6'd0)));
        end
    endgenerate

    // Count a completion with a failed status as every byte from its first to
    // the end of the request, because the completer sends nothing after it.
    // A poisoned or err completion is counted by its own bytes, and a
    // malformed one not at all, as the rest of the request can still arrive.
    wire       fits = (covered & ~tag_missing) == 4'd0;
    wire       formed = decode_shaped & in_request & lower_ok & start_ok & end_ok;
    wire       sound = formed & ~decode_failed & ~decode_poisoned & ~decode_err;
    wire       well = sound & fits;
    wire [3:0] counted = decode_failed ? rest : (formed ? covered : 4'd0);
    wire [3:0] left_missing = tag_missing & ~counted;
    wire       completes = left_missing == 4'd0;
    wire [7:0] lane_total = {5'd0, first[4:2]} + {1'b0, decode_length} + 8'd7;
    wire [3:0] beats = lane_total[6:3];

    // Completion in progress, one per source
    reg         host_write;
    reg         host_err;
    reg         host_completes;
    reg [2:0]   host_rotate;
    reg [2:0]   host_index;
    reg [3:0]   host_left;
    reg [5:0]   host_tag;
    reg [223:0] host_carry;
    reg         fabric_write;
    reg         fabric_err;
    reg         fabric_completes;
    reg [2:0]   fabric_rotate;
    reg [2:0]   fabric_index;
    reg [3:0]   fabric_left;
    reg [5:0]   fabric_tag;
    reg [223:0] fabric_carry;

    wire         current_write = decode_sop ? accept & well :
                                 decode_host ? host_write : fabric_write;
    wire         current_completes = decode_sop ? completes :
                                     decode_host ? host_completes : fabric_completes;
    wire         current_err = decode_err | (~decode_sop & (decode_host ? host_err : fabric_err));
    wire         current_cut = decode_cut & ~decode_host;
    wire [2:0]   current_rotate = decode_sop ? decode_lower[4:2] :
                                  decode_host ? host_rotate : fabric_rotate;
    wire [2:0]   current_index = decode_sop ? first[7:5] :
                                 decode_host ? host_index : fabric_index;
    wire [3:0]   current_left = decode_sop ? beats :
                                decode_host ? host_left : fabric_left;
    wire [5:0]   current_tag = decode_sop ? decode_tag[5:0] :
                               decode_host ? host_tag : fabric_tag;
    wire [223:0] current_carry = decode_host ? host_carry : fabric_carry;

    // Rotate payload dwords into their slot lanes
    wire [511:0] doubled = {decode_data, decode_data};
    wire [3:0]   rotate_base = 4'd8 - {1'b0, current_rotate};
    wire [255:0] rotated = doubled[32*rotate_base +: 256];
    wire [255:0] merged;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : merge_lane
            if (lane < 7) begin : low
                assign merged[32*lane +: 32] = (lane < current_rotate) ? current_carry[32*lane +: 32] :
                                                                       rotated[32*lane +: 32];
            end else begin : top
                assign merged[32*lane +: 32] = rotated[32*lane +: 32];
            end
        end
    endgenerate

    // Check the framing at the last beat
    wire beat_on = decode_valid & current_write;
    wire write_main = beat_on & (current_left != 4'd0);
    wire write_left = beat_on & decode_eop & (current_left >= 4'd2);
    wire framing_bad = (current_left == 4'd0) | (current_left > 4'd2);
    wire late_fail = beat_on & decode_eop & (current_err | framing_bad);

    always @(posedge clk) begin
        if (rst) begin
            host_write <= 1'b0;
            fabric_write <= 1'b0;
        end else if (decode_valid) begin
            if (decode_host)
                host_write <= current_write & ~decode_eop;
            else
                fabric_write <= current_write & ~decode_eop;
        end
    end

    // Hold the state of each source between its beats
    wire host_clock;
    wire fabric_clock;

    rma_clock_gate u_host_gate (
        .clk       (clk),
        .enable    (decode_valid & decode_host),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (host_clock)
    );

    rma_clock_gate u_fabric_gate (
        .clk       (clk),
        .enable    (decode_valid & ~decode_host),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (fabric_clock)
    );

    always @(posedge host_clock) begin
        host_err <= current_err;
        host_completes <= current_completes;
        host_rotate <= current_rotate;
        host_index <= current_index + 3'd1;
        host_left <= current_left - {3'd0, current_left != 4'd0};
        host_tag <= current_tag;
        host_carry <= rotated[223:0];
    end

    always @(posedge fabric_clock) begin
        fabric_err <= current_err;
        fabric_completes <= current_completes;
        fabric_rotate <= current_rotate;
        fabric_index <= current_index + 3'd1;
        fabric_left <= current_left - {3'd0, current_left != 4'd0};
        fabric_tag <= current_tag;
        fabric_carry <= rotated[223:0];
    end

    // Build the state update
    wire start_accept = start_beat & accept;
    wire start_fail = start_accept & ~well;
    wire start_held = start_beat & held;
    wire fail_any = start_fail | late_fail;
    wire still_open = late_fail ? ~current_completes : ~completes;
    wire held_end = start_held & completes;

    always @(posedge clk) begin
        if (rst) begin
            update_valid <= 1'b0;
            cpl_done_valid <= 1'b0;
            count_cpl_unexpected <= 1'b0;
            count_cpl_wrong_port <= 1'b0;
        end else begin
            update_valid <= fail_any | start_accept | start_held;
            cpl_done_valid <= (start_accept & (~well | completes)) | (late_fail & ~current_completes) | held_end;
            count_cpl_unexpected <= start_beat & ~accept & ~wrong_port;
            count_cpl_wrong_port <= start_beat & wrong_port;
        end
    end

    // Count a timeout where it fails the read, as a read that closes in the
    // same cycle keeps its status
    wire timeout_fails = timeout_valid & active[timeout_tag[5:0]] &
                         ~(update_valid & update_close & (update_tag == timeout_tag[5:0])) &
                         ~(grant_valid & (grant_tag[5:0] == timeout_tag[5:0]));

    always @(posedge clk) begin
        if (rst)
            count_timeout <= 1'b0;
        else
            count_timeout <= timeout_fails;
    end

    always @(posedge clk) begin
        update_tag <= current_tag;
        update_missing_write <= start_accept | start_held;
        update_missing <= left_missing;
        update_close <= fail_any | (start_accept & well & completes);
        update_fail <= fail_any;
        update_status <= decode_host ? STATUS_HOST : (late_fail & current_cut) ? STATUS_DOWN : STATUS_FABRIC;
        update_quarantine_set <= fail_any & still_open;
        update_quarantine_clear <= held_end;
        cpl_done_tag <= {2'b00, current_tag};
        cpl_done_open <= fail_any & still_open;
    end

    // Write registers
    reg         write_main_valid;
    reg         write_left_valid;
    reg         write_land;
    reg [2:0]   write_index;
    reg [5:0]   write_tag;
    reg [255:0] write_main_data;
    reg [223:0] write_left_data;

    always @(posedge clk) begin
        if (rst) begin
            write_main_valid <= 1'b0;
            write_left_valid <= 1'b0;
            write_land <= 1'b0;
        end else begin
            write_main_valid <= write_main;
            write_left_valid <= write_left;
            write_land <= beat_on & decode_eop & current_completes & ~late_fail;
        end
    end

    wire write_clock;

    rma_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (beat_on),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (write_clock)
    );

    always @(posedge write_clock) begin
        write_index <= current_index;
        write_tag <= current_tag;
        write_main_data <= merged;
        write_left_data <= rotated[223:0];
    end

    // Bank select stage

    // Place writes first, beat b of a slot in bank b & 1
    wire       main_bank = write_index[0];
    wire [2:0] left_index = write_index + 3'd1;
    wire [7:0] main_addr = {write_tag, write_index[2:1]};
    wire [7:0] left_addr = {write_tag, left_index[2:1]};

    wire bank0_write = (write_main_valid & ~main_bank) | (write_left_valid & main_bank);
    wire bank1_write = (write_main_valid & main_bank) | (write_left_valid & ~main_bank);

    wire [7:0]   bank0_write_addr = main_bank ? left_addr : main_addr;
    wire [7:0]   bank1_write_addr = main_bank ? main_addr : left_addr;
    wire [255:0] bank0_write_data = main_bank ? {32'd0, write_left_data} : write_main_data;
    wire [255:0] bank1_write_data = main_bank ? write_main_data : {32'd0, write_left_data};

    // Give one release read per cycle a free bank, taking turns
    wire       put_read_request;
    wire       put_read_bank;
    wire [7:0] put_read_addr;
    wire       get_read_request;
    wire       get_read_bank;
    wire [7:0] get_read_addr;
    reg        read_turn_get;

    wire put_read_can = put_read_request & (put_read_bank ? ~bank1_write : ~bank0_write);
    wire get_read_can = get_read_request & (get_read_bank ? ~bank1_write : ~bank0_write);

    wire put_read_grant = put_read_can & (~get_read_can | ~read_turn_get);
    wire get_read_grant = get_read_can & (~put_read_can | read_turn_get);

    always @(posedge clk) begin
        if (rst)
            read_turn_get <= 1'b0;
        else if (put_read_grant | get_read_grant)
            read_turn_get <= put_read_grant;
    end

    // Track the bank of the read through the memory latency
    reg [2:0] read_bank_delay;

    always @(posedge clk)
        read_bank_delay <= {read_bank_delay[1:0], get_read_grant ? get_read_bank : put_read_bank};

    wire bank0_put_read = put_read_grant & ~put_read_bank;
    wire bank0_get_read = get_read_grant & ~get_read_bank;
    wire bank1_put_read = put_read_grant & put_read_bank;
    wire bank1_get_read = get_read_grant & get_read_bank;

    // Memory input registers
    reg         bank0_ce;
    reg         bank0_we;
    reg [7:0]   bank0_addr;
    reg [255:0] bank0_wdata;
    reg         bank1_ce;
    reg         bank1_we;
    reg [7:0]   bank1_addr;
    reg [255:0] bank1_wdata;

    always @(posedge clk) begin
        if (rst) begin
            bank0_ce <= 1'b0;
            bank0_we <= 1'b0;
            bank1_ce <= 1'b0;
            bank1_we <= 1'b0;
        end else begin
            bank0_ce <= bank0_write | bank0_put_read | bank0_get_read;
            bank0_we <= bank0_write;
            bank1_ce <= bank1_write | bank1_put_read | bank1_get_read;
            bank1_we <= bank1_write;
        end
    end

    always @(posedge clk) begin
        bank0_addr <= bank0_write ? bank0_write_addr :
                      bank0_get_read ? get_read_addr : put_read_addr;
        bank1_addr <= bank1_write ? bank1_write_addr :
                      bank1_get_read ? get_read_addr : put_read_addr;
    end

    wire bank0_clock;
    wire bank1_clock;

    rma_clock_gate u_bank0_gate (
        .clk       (clk),
        .enable    (bank0_write),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (bank0_clock)
    );

    rma_clock_gate u_bank1_gate (
        .clk       (clk),
        .enable    (bank1_write),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (bank1_clock)
    );

    always @(posedge bank0_clock)
        bank0_wdata <= bank0_write_data;

    always @(posedge bank1_clock)
        bank1_wdata <= bank1_write_data;

    // Buffer memories
    wire [255:0] bank0_rdata;
    wire [255:0] bank1_rdata;
    wire [255:0] read_data = read_bank_delay[2] ? bank1_rdata : bank0_rdata;

    rma_sram_256x128 u_bank0_lo (
        .clk   (clk),
        .ce    (bank0_ce),
        .we    (bank0_we),
        .addr  (bank0_addr),
        .wdata (bank0_wdata[127:0]),
        .rdata (bank0_rdata[127:0])
    );

    rma_sram_256x128 u_bank0_hi (
        .clk   (clk),
        .ce    (bank0_ce),
        .we    (bank0_we),
        .addr  (bank0_addr),
        .wdata (bank0_wdata[255:128]),
        .rdata (bank0_rdata[255:128])
    );

    rma_sram_256x128 u_bank1_lo (
        .clk   (clk),
        .ce    (bank1_ce),
        .we    (bank1_we),
        .addr  (bank1_addr),
        .wdata (bank1_wdata[127:0]),
        .rdata (bank1_rdata[127:0])
    );

    rma_sram_256x128 u_bank1_hi (
        .clk   (clk),
        .ce    (bank1_ce),
        .we    (bank1_we),
        .addr  (bank1_addr),
        .wdata (bank1_wdata[255:128]),
        .rdata (bank1_rdata[255:128])
    );

    // Issue-order lists, one per direction

    reg  [5:0] put_head;
    reg  [5:0] put_tail;
    reg  [6:0] put_count;
    reg  [5:0] get_head;
    reg  [5:0] get_tail;
    reg  [6:0] get_count;
    wire       put_pop;
    wire       get_pop;


    wire put_append = grant_valid & ~grant_get;
    wire get_append = grant_valid & grant_get;

    // Link the new tag behind the tail of its list
    wire       link = (put_append & (put_count != 7'd0)) | (get_append & (get_count != 7'd0));
    wire [5:0] link_tag = grant_get ? get_tail : put_tail;

    always @(posedge clk) begin
        if (rst) begin
            put_count <= 7'd0;
            get_count <= 7'd0;
        end else begin
            put_count <= put_count + {6'd0, put_append} - {6'd0, put_pop};
            get_count <= get_count + {6'd0, get_append} - {6'd0, get_pop};
        end
    end

    always @(posedge clk) begin
        if (put_append)
            put_tail <= grant_tag[5:0];
        if (put_pop & (put_count != 7'd1))
            put_head <= next[6*put_head +: 6];
        else if ((put_count == 7'd0) | put_pop)
            put_head <= grant_tag[5:0];

        if (get_append)
            get_tail <= grant_tag[5:0];
        if (get_pop & (get_count != 7'd1))
            get_head <= next[6*get_head +: 6];
        else if ((get_count == 7'd0) | get_pop)
            get_head <= grant_tag[5:0];
    end

    // Hold a failed slot while beats of its tag are in the completion path
    wire [5:0] decode_tag_low = decode_tag[5:0];

    wire put_head_in_path = (decode_valid & decode_sop & (decode_tag_low == put_head)) |
                            (host_write & (host_tag == put_head)) |
                            (fabric_write & (fabric_tag == put_head)) |
                            ((write_main_valid | write_left_valid) & (write_tag == put_head)) |
                            (update_valid & (update_tag == put_head));
    wire get_head_in_path = (decode_valid & decode_sop & (decode_tag_low == get_head)) |
                            (host_write & (host_tag == get_head)) |
                            (fabric_write & (fabric_tag == get_head)) |
                            ((write_main_valid | write_left_valid) & (write_tag == get_head)) |
                            (update_valid & (update_tag == get_head));

    wire put_head_ready = ready[put_head] & ~put_head_in_path;
    wire get_head_ready = ready[get_head] & ~get_head_in_path;

    // Context reads, shared by both directions

    wire put_context_request;
    wire get_context_request;
    reg  context_turn_get;
    reg  context_get;
    reg  [1:0] context_wait;
    reg  [1:0] context_wait_get;

    wire put_context_grant = put_context_request & (~get_context_request | ~context_turn_get);
    wire get_context_grant = get_context_request & (~put_context_request | context_turn_get);

    always @(posedge clk) begin
        if (rst) begin
            ctx_read_enable <= 1'b0;
            context_turn_get <= 1'b0;
            context_wait <= 2'b00;
        end else begin
            ctx_read_enable <= put_context_grant | get_context_grant;
            if (put_context_grant | get_context_grant)
                context_turn_get <= put_context_grant;
            context_wait <= {context_wait[0], ctx_read_enable};
        end
    end

    always @(posedge clk) begin
        ctx_read_tag <= {2'b00, get_context_grant ? get_head : put_head};
        context_get <= get_context_grant;
        context_wait_get <= {context_wait_get[0], context_get};
    end

    wire put_context_arrive = context_wait[1] & ~context_wait_get[1];
    wire get_context_arrive = context_wait[1] & context_wait_get[1];

    // Look up the chunk geometry as the context arrives. The head waits for it, so it is still in place.
    wire [5:0] context_tag    = context_wait_get[1] ? get_head : put_head;
    wire [8:0] context_length = length[9*context_tag +: 9];
    wire [8:0] context_end    = end_offset[9*context_tag +: 9];

    // Release, puts toward the fabric and gets toward the host

    wire [5:0] put_release_tag;
    wire [5:0] get_release_tag;

    assign release_put_tag = {2'b00, put_release_tag};
    assign release_get_tag = {2'b00, get_release_tag};

    rma_reasm_release u_put_release (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .head_valid      (put_count != 7'd0),
        .head_tag        (put_head),
        .head_ready      (put_head_ready),
        .head_status     ({1'b0, status[3*put_head +: 3]}),
        .head_pop        (put_pop),
        .context_request (put_context_request),
        .context_grant   (put_context_grant),
        .context_arrive  (put_context_arrive),
        .context_data    (ctx_read_data),
        .context_length  (context_length),
        .context_end     (context_end),
        .read_request    (put_read_request),
        .read_bank       (put_read_bank),
        .read_addr       (put_read_addr),
        .read_grant      (put_read_grant),
        .read_data       (read_data),
        .release_valid   (release_put_valid),
        .release_tag     (put_release_tag),
        .wr_valid        (fwr_valid),
        .wr_ready        (fwr_ready),
        .wr_sop          (fwr_sop),
        .wr_eop          (fwr_eop),
        .wr_data         (fwr_data),
        .wr_addr         (fwr_addr),
        .wr_len          (fwr_len),
        .wr_marker       (fwr_marker),
        .wr_queue        (fwr_queue),
        .wr_slot         (fwr_slot),
        .wr_status       (fwr_status),
        .wr_irq          (fwr_irq)
    );

    rma_reasm_release u_get_release (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .head_valid      (get_count != 7'd0),
        .head_tag        (get_head),
        .head_ready      (get_head_ready),
        .head_status     ({1'b0, status[3*get_head +: 3]}),
        .head_pop        (get_pop),
        .context_request (get_context_request),
        .context_grant   (get_context_grant),
        .context_arrive  (get_context_arrive),
        .context_data    (ctx_read_data),
        .context_length  (context_length),
        .context_end     (context_end),
        .read_request    (get_read_request),
        .read_bank       (get_read_bank),
        .read_addr       (get_read_addr),
        .read_grant      (get_read_grant),
        .read_data       (read_data),
        .release_valid   (release_get_valid),
        .release_tag     (get_release_tag),
        .wr_valid        (hwr_valid),
        .wr_ready        (hwr_ready),
        .wr_sop          (hwr_sop),
        .wr_eop          (hwr_eop),
        .wr_data         (hwr_data),
        .wr_addr         (hwr_addr),
        .wr_len          (hwr_len),
        .wr_marker       (hwr_marker),
        .wr_queue        (hwr_queue),
        .wr_slot         (hwr_slot),
        .wr_status       (hwr_status),
        .wr_irq          (hwr_irq)
    );

    // Per-tag state registers

    genvar tag;
    generate
        for (tag = 0; tag < 64; tag = tag + 1) begin : tag_state
            if (tag < TAGS) begin : used
                reg       active_bit;
                reg       quarantine_bit;
                reg       port_bit;
                reg       ready_bit;
                reg [2:0] status_code;
                reg [3:0] missing_blocks;
                reg [8:0] end_byte;
                reg [8:0] length_bytes;
                reg [5:0] next_tag;

                wire grant_hit   = grant_valid & (grant_tag[5:0] == tag);
                wire update_hit  = update_valid & (update_tag == tag);
                wire close_hit   = update_hit & update_close;
                wire timeout_hit = timeout_valid & (timeout_tag[5:0] == tag) & active_bit & ~close_hit;
                wire down_hit    = fail_fabric & port_bit & active_bit & ~close_hit;
                wire land_hit    = write_land & (write_tag == tag);
                wire fail_hit    = (update_hit & update_fail) | timeout_hit | down_hit;

                always @(posedge clk) begin
                    if (rst) begin
                        active_bit <= 1'b0;
                        quarantine_bit <= 1'b0;
                        ready_bit <= 1'b0;
                    end else if (grant_hit) begin
                        active_bit <= grant_status == 4'd0;
                        quarantine_bit <= 1'b0;
                        ready_bit <= grant_status != 4'd0;
                    end else begin
                        if (close_hit | timeout_hit | down_hit)
                            active_bit <= 1'b0;

                        if ((update_hit & update_quarantine_set) | timeout_hit | down_hit)
                            quarantine_bit <= 1'b1;
                        else if (update_hit & update_quarantine_clear)
                            quarantine_bit <= 1'b0;

                        if (fail_hit | land_hit)
                            ready_bit <= 1'b1;
                    end
                end

                always @(posedge clk) begin
                    if (grant_hit) begin
                        status_code <= grant_status[2:0];
                        missing_blocks <= grant_blocks;
                    end else begin
                        if (update_hit & update_missing_write)
                            missing_blocks <= update_missing;

                        if (status_code == 3'd0) begin
                            if (update_hit & update_fail)
                                status_code <= update_status;
                            else if (timeout_hit)
                                status_code <= STATUS_TIMEOUT;
                            else if (down_hit)
                                status_code <= STATUS_DOWN;
                        end
                    end
                end

                // Gate the fields that only a grant or a link writes
                wire link_hit = link & (link_tag == tag);
                wire grant_clock;
                wire link_clock;

                rma_clock_gate u_grant_gate (
                    .clk       (clk),
                    .enable    (grant_hit),
                    .reset     (1'b0),
                    .scan_en   (scan_en),
                    .gated_clk (grant_clock)
                );

                rma_clock_gate u_link_gate (
                    .clk       (clk),
                    .enable    (link_hit),
                    .reset     (1'b0),
                    .scan_en   (scan_en),
                    .gated_clk (link_clock)
                );

                always @(posedge grant_clock) begin
                    port_bit <= grant_get;
                    end_byte <= grant_end;
                    length_bytes <= grant_len;
                end

                always @(posedge link_clock)
                    next_tag <= grant_tag[5:0];

                assign active[tag] = active_bit;
                assign quarantine[tag] = quarantine_bit;
                assign port[tag] = port_bit;
                assign ready[tag] = ready_bit;
                assign status[3*tag +: 3] = status_code;
                assign missing[4*tag +: 4] = missing_blocks;
                assign end_offset[9*tag +: 9] = end_byte;
                assign length[9*tag +: 9] = length_bytes;
                assign next[6*tag +: 6] = next_tag;
            end else begin : unused
                assign active[tag] = 1'b0;
                assign quarantine[tag] = 1'b0;
                assign port[tag] = 1'b0;
                assign ready[tag] = 1'b0;
                assign status[3*tag +: 3] = 3'd0;
                assign missing[4*tag +: 4] = 4'd0;
                assign end_offset[9*tag +: 9] = 9'd0;
                assign length[9*tag +: 9] = 9'd0;
                assign next[6*tag +: 6] = 6'd0;
            end
        end
    endgenerate

endmodule
