// Descriptor rings

module rma_ring (
    input              clk,
    input              rst,
    input              scan_en,

    // window writes
    input              win_valid,
    input      [1:0]   win_kind,
    input      [7:0]   win_index,
    input      [127:0] win_data,
    output             ring_win_ready,

    // register block
    input      [15:0]  queue_enable,
    output     [63:0]  ring_producer,
    output     [63:0]  ring_consumer,

    // descriptors to the splitter
    output reg         desc_valid,
    output reg         desc_get,
    input              desc_ready_put,
    input              desc_ready_get,
    output reg [3:0]   desc_queue,
    output reg [3:0]   desc_slot,
    output     [127:0] desc_data
);

    localparam KIND_DESCRIPTOR = 2'd0;
    localparam KIND_DOORBELL   = 2'd2;

    integer q;

    // Ring state
    reg  [3:0]   producer [0:15];
    reg  [3:0]   consumer [0:15];
    reg  [255:0] slot_get;

    // Fetch state
    reg          fetch_busy;
    reg          read_issue;
    reg          read_stage1;
    reg          read_stage2;
    reg  [3:0]   last_queue;
    reg  [127:0] desc_store;

    wire [127:0] mem_rdata;

    // Decode window writes
    wire         descriptor_write = win_valid && win_kind == KIND_DESCRIPTOR && !read_issue;
    wire         doorbell_write   = win_valid && win_kind == KIND_DOORBELL && !read_issue;
    wire [3:0]   write_opcode     = win_data[3:0];

    // The macro is single-port, so the window waits in the cycle of a fetch read.
    assign ring_win_ready = !read_issue;

    // Find queues ready to fetch
    reg  [15:0]  head_get;
    reg  [15:0]  eligible;

    always @(*) begin
        for (q = 0; q < 16; q = q + 1) begin
            head_get[q] = slot_get[{q[3:0], consumer[q]}];
            eligible[q] = queue_enable[q]
                          && producer[q] != consumer[q]
                          && (head_get[q] ? desc_ready_get : desc_ready_put);
        end
    end

    // Pick round-robin after the last queue
    reg  [15:0]  upper_mask;
    reg  [15:0]  upper;
    reg          pick_found;
    reg  [3:0]   pick_queue;

    always @(*) begin
        for (q = 0; q < 16; q = q + 1)
            upper_mask[q] = q > last_queue;
        upper = eligible & upper_mask;
        pick_found = 1'b0;
        pick_queue = 4'd0;
        for (q = 15; q >= 0; q = q - 1) begin
            if (eligible[q]) begin
                pick_found = 1'b1;
                pick_queue = q[3:0];
            end
        end
        for (q = 15; q >= 0; q = q - 1) begin
            if (upper[q])
                pick_queue = q[3:0];
        end
    end

    wire pick = !fetch_busy && pick_found;

    wire desc_take = desc_valid && (desc_get ? desc_ready_get : desc_ready_put);

    // Producer and consumer indices
    always @(posedge clk) begin
        if (rst) begin
            for (q = 0; q < 16; q = q + 1) begin
                producer[q] <= 4'd0;
                consumer[q] <= 4'd0;
            end
        end else begin
            if (doorbell_write)
                producer[win_index[7:4]] <= win_data[3:0];
            if (desc_take)
                consumer[desc_queue] <= consumer[desc_queue] + 4'd1;
        end
    end

    // Capture the direction of each written slot
    always @(posedge clk) begin
        if (rst)
            slot_get <= 256'd0;
        else if (descriptor_write)
            slot_get[win_index] <= write_opcode == 4'd2;
    end

    // Fetch sequence
    always @(posedge clk) begin
        if (rst) begin
            fetch_busy  <= 1'b0;
            read_issue  <= 1'b0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            desc_valid  <= 1'b0;
            last_queue  <= 4'd15;
        end else begin
            read_issue  <= pick;
            read_stage1 <= read_issue;
            read_stage2 <= read_stage1;
            if (pick) begin
                fetch_busy <= 1'b1;
                last_queue <= pick_queue;
            end
            if (read_stage2)
                desc_valid <= 1'b1;
            if (desc_take) begin
                desc_valid <= 1'b0;
                fetch_busy <= 1'b0;
            end
        end
    end

    // Hold the picked slot
    always @(posedge clk) begin
        if (pick) begin
            desc_queue <= pick_queue;
            desc_slot  <= consumer[pick_queue];
            desc_get   <= head_get[pick_queue];
        end
    end

    // Descriptor memory
    rma_sram_256x128 u_mem (
        .clk   (clk),
        .ce    (read_issue || descriptor_write),
        .we    (!read_issue),
        .addr  (read_issue ? {desc_queue, desc_slot} : win_index),
        .wdata (win_data),
        .rdata (mem_rdata)
    );

    // Hold the fetched descriptor
    wire store_clk;

    rma_clock_gate u_store_gate (
        .clk       (clk),
        .enable    (read_stage2),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
    );

    always @(posedge store_clk)
        desc_store <= mem_rdata;

    assign desc_data = desc_store;

    // Index outputs
    genvar g;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_index
            assign ring_producer[4*g+3:4*g] = producer[g];
            assign ring_consumer[4*g+3:4*g] = consumer[g];
        end
    endgenerate

endmodule
