// Completion notifier

module rma_notify (
    input              clk,
    input              rst,
    input              scan_en,

    // descriptors done on the host side
    input              hdone_valid,
    input      [3:0]   hdone_queue,
    input      [3:0]   hdone_slot,
    input      [3:0]   hdone_status,
    input              hdone_irq,

    // descriptors done on the fabric side
    input              fdone_valid,
    input      [3:0]   fdone_queue,
    input      [3:0]   fdone_slot,
    input      [3:0]   fdone_status,
    input              fdone_irq,

    // posted writes to the host
    output reg         msg_valid,
    input              msg_ready,
    output reg [47:0]  msg_addr,
    output     [2:0]   msg_dwords,
    output     [127:0] msg_data,

    // register block
    input      [639:0] cq_base,
    output     [63:0]  cq_index,
    input      [735:0] msix_addr,
    input      [511:0] msix_data,
    input      [15:0]  msix_mask,
    output     [15:0]  msix_pending
);

    localparam [1:0] STATE_IDLE       = 2'd0;
    localparam [1:0] STATE_LOAD_ENTRY = 2'd1;
    localparam [1:0] STATE_ENTRY      = 2'd2;
    localparam [1:0] STATE_MESSAGE    = 2'd3;

    integer q;

    // Done reports
    reg          host_valid;
    reg  [7:0]   host_index;
    reg  [2:0]   host_status;
    reg          host_irq;
    reg          fabric_valid;
    reg  [7:0]   fabric_index;
    reg  [2:0]   fabric_status;
    reg          fabric_irq;

    // Slot table
    reg  [255:0] slot_done;
    reg  [255:0] slot_irq;
    reg  [2:0]   slot_status [0:255];

    // Queue state
    reg  [3:0]   retire_pointer [0:15];
    reg  [3:0]   entry_index [0:15];
    reg  [15:0]  phase;
    reg  [15:0]  pending;

    // Retire state
    reg  [1:0]   state;
    reg  [3:0]   last_queue;
    reg  [3:0]   retire_queue;
    reg  [3:0]   retire_slot;
    reg          retire_irq;
    reg          message_entry;
    reg  [31:0]  message_dword;

    // Register done reports
    always @(posedge clk) begin
        if (rst) begin
            host_valid   <= 1'b0;
            fabric_valid <= 1'b0;
        end else begin
            host_valid   <= hdone_valid;
            fabric_valid <= fdone_valid;
        end
    end

    // Status codes fit in three bits, since the highest one is 7.
    always @(posedge clk) begin
        host_index    <= {hdone_queue, hdone_slot};
        host_status   <= hdone_status[2:0];
        host_irq      <= hdone_irq;
        fabric_index  <= {fdone_queue, fdone_slot};
        fabric_status <= fdone_status[2:0];
        fabric_irq    <= fdone_irq;
    end

    // Retire strobe
    wire entry_sent = state == STATE_ENTRY && msg_ready;

    // Decode report and retire slots
    reg  [15:0]  host_queue_hit;
    reg  [15:0]  host_slot_hit;
    reg  [15:0]  fabric_queue_hit;
    reg  [15:0]  fabric_slot_hit;
    reg  [15:0]  retire_queue_hit;
    reg  [15:0]  retire_slot_hit;

    always @(*) begin
        for (q = 0; q < 16; q = q + 1) begin
            host_queue_hit[q]   = host_valid && host_index[7:4] == q[3:0];
            host_slot_hit[q]    = host_index[3:0] == q[3:0];
            fabric_queue_hit[q] = fabric_valid && fabric_index[7:4] == q[3:0];
            fabric_slot_hit[q]  = fabric_index[3:0] == q[3:0];
            retire_queue_hit[q] = entry_sent && retire_queue == q[3:0];
            retire_slot_hit[q]  = retire_slot == q[3:0];
        end
    end

    // Mark done slots and clear retired ones
    genvar g;

    generate
        for (g = 0; g < 256; g = g + 1) begin : g_slot
            wire host_set   = host_queue_hit[g/16] && host_slot_hit[g%16];
            wire fabric_set = fabric_queue_hit[g/16] && fabric_slot_hit[g%16];
            wire clear      = retire_queue_hit[g/16] && retire_slot_hit[g%16];

            always @(posedge clk) begin
                if (rst)
                    slot_done[g] <= 1'b0;
                else if (host_set || fabric_set)
                    slot_done[g] <= 1'b1;
                else if (clear)
                    slot_done[g] <= 1'b0;
            end

            always @(posedge clk) begin
                if (host_set) begin
                    slot_status[g] <= host_status;
                    slot_irq[g]    <= host_irq;
                end else if (fabric_set) begin
                    slot_status[g] <= fabric_status;
                    slot_irq[g]    <= fabric_irq;
                end
            end
        end
    endgenerate

    // Find queues whose oldest slot is done
    reg  [15:0]  head_done;
    reg  [15:0]  upper;
    reg          pick_found;
    reg  [3:0]   pick_queue;

    always @(*) begin
        for (q = 0; q < 16; q = q + 1) begin
            head_done[q] = slot_done[{q[3:0], retire_pointer[q]}];
            upper[q]     = head_done[q] && q > last_queue;
        end
        pick_found = 1'b0;
        pick_queue = 4'd0;
        for (q = 15; q >= 0; q = q - 1) begin
            if (head_done[q]) begin
                pick_found = 1'b1;
                pick_queue = q[3:0];
            end
        end
        for (q = 15; q >= 0; q = q - 1) begin
            if (upper[q])
                pick_queue = q[3:0];
        end
    end

    // Find unmasked pending vectors
    wire [15:0] release_vectors = pending & ~msix_mask;
    reg         release_found;
    reg  [3:0]  release_vector;

    always @(*) begin
        release_found  = 1'b0;
        release_vector = 4'd0;
        for (q = 15; q >= 0; q = q - 1) begin
            if (release_vectors[q]) begin
                release_found  = 1'b1;
                release_vector = q[3:0];
            end
        end
    end

    // Select the fields of the queue being retired
    wire [3:0]  load_slot    = retire_pointer[retire_queue];
    wire [2:0]  load_status  = slot_status[{retire_queue, load_slot}];
    wire        load_irq     = slot_irq[{retire_queue, load_slot}];
    wire        vector_masked = msix_mask[retire_queue];

    // Retire sequence
    always @(posedge clk) begin
        if (rst) begin
            state      <= STATE_IDLE;
            msg_valid  <= 1'b0;
            last_queue <= 4'd15;
            pending    <= 16'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (release_found) begin
                        pending[release_vector] <= 1'b0;
                        msg_valid               <= 1'b1;
                        state                   <= STATE_MESSAGE;
                    end else if (pick_found) begin
                        last_queue <= pick_queue;
                        state      <= STATE_LOAD_ENTRY;
                    end
                end
                STATE_LOAD_ENTRY: begin
                    msg_valid <= 1'b1;
                    state     <= STATE_ENTRY;
                end
                STATE_ENTRY: begin
                    if (msg_ready) begin
                        if (retire_irq && !vector_masked) begin
                            pending[retire_queue] <= 1'b0;
                            state                 <= STATE_MESSAGE;
                        end else begin
                            if (retire_irq)
                                pending[retire_queue] <= 1'b1;
                            msg_valid <= 1'b0;
                            state     <= STATE_IDLE;
                        end
                    end
                end
                default: begin
                    if (msg_ready) begin
                        msg_valid <= 1'b0;
                        state     <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the queue and slot being retired
    always @(posedge clk) begin
        if (state == STATE_IDLE)
            retire_queue <= pick_queue;
        if (state == STATE_LOAD_ENTRY) begin
            retire_slot <= load_slot;
            retire_irq  <= load_irq;
        end
    end

    // Advance the queue after its entry is sent
    always @(posedge clk) begin
        if (rst) begin
            phase <= 16'hffff;
            for (q = 0; q < 16; q = q + 1) begin
                retire_pointer[q] <= 4'd0;
                entry_index[q]    <= 4'd0;
            end
        end else if (entry_sent) begin
            retire_pointer[retire_queue] <= retire_slot + 4'd1;
            entry_index[retire_queue]    <= entry_index[retire_queue] + 4'd1;
            if (entry_index[retire_queue] == 4'd15)
                phase[retire_queue] <= !phase[retire_queue];
        end
    end

    // Message payload
    wire load_entry   = state == STATE_LOAD_ENTRY;
    wire load_message = (state == STATE_IDLE && release_found)
                        || (entry_sent && retire_irq && !vector_masked);
    wire message_clk;

    rma_clock_gate u_message_gate (
        .clk       (clk),
        .enable    (load_entry || load_message),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (message_clk)
    );

    // Pending messages use the vector found in the same cycle, because the held queue is loaded only then.
    wire [3:0]  message_vector = state == STATE_IDLE ? release_vector : retire_queue;
    reg  [39:0] load_base;
    reg  [45:0] message_addr;
    reg  [31:0] message_data;

    always @(*) begin
        load_base    = 40'd0;
        message_addr = 46'd0;
        message_data = 32'd0;
        for (q = 0; q < 16; q = q + 1) begin
            load_base    = load_base | ({40{retire_queue == q[3:0]}} & cq_base[40*q +: 40]);
            message_addr = message_addr | ({46{message_vector == q[3:0]}} & msix_addr[46*q +: 46]);
            message_data = message_data | ({32{message_vector == q[3:0]}} & msix_data[32*q +: 32]);
        end
    end

    always @(posedge message_clk) begin
        if (load_entry) begin
            message_entry <= 1'b1;
            msg_addr      <= {load_base, entry_index[retire_queue], 4'd0};
            message_dword <= {15'd0, phase[retire_queue], 5'd0, load_status, retire_queue, load_slot};
        end else begin
            message_entry <= 1'b0;
            msg_addr      <= {message_addr, 2'd0};
            message_dword <= message_data;
        end
    end

    // Entries carry only their first dword, and the other three are reserved zero.
    assign msg_dwords = message_entry ? 3'd4 : 3'd1;
    assign msg_data   = {96'd0, message_dword};

    // Register outputs
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_index
            assign cq_index[4*g+3:4*g] = entry_index[g];
        end
    endgenerate

    assign msix_pending = pending;

endmodule
