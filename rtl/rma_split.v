// Transfer splitter

module rma_split (
    input          clk,
    input          rst,
    input          scan_en,

    // window writes
    input          win_valid,
    input  [1:0]   win_kind,
    input  [7:0]   win_index,
    input  [127:0] win_data,
    output         split_win_ready,

    // descriptors from the ring
    input          desc_valid,
    input          desc_get,
    output         desc_ready_put,
    output         desc_ready_get,
    input  [3:0]   desc_queue,
    input  [3:0]   desc_slot,
    input  [127:0] desc_data,

    // put chunks
    output         put_chunk_valid,
    input          put_chunk_ready,
    output [47:0]  put_chunk_src_addr,
    output [47:0]  put_chunk_dst_addr,
    output [8:0]   put_chunk_len,
    output [3:0]   put_chunk_queue,
    output [3:0]   put_chunk_slot,
    output         put_chunk_last,
    output [3:0]   put_chunk_status,
    output         put_chunk_irq,
    output         put_busy,

    // get chunks
    output         get_chunk_valid,
    input          get_chunk_ready,
    output [47:0]  get_chunk_src_addr,
    output [47:0]  get_chunk_dst_addr,
    output [8:0]   get_chunk_len,
    output [3:0]   get_chunk_queue,
    output [3:0]   get_chunk_slot,
    output         get_chunk_last,
    output [3:0]   get_chunk_status,
    output         get_chunk_irq,
    output         get_busy
);

    localparam KIND_SCATTER = 2'd1;

    // Entry read pipeline
    reg          read_issue;
    reg          read_issue_get;
    reg  [7:0]   read_issue_index;
    reg          read_stage1;
    reg          read_stage1_get;
    reg          read_stage2;
    reg          read_stage2_get;
    reg          last_grant_get;

    wire         put_want;
    wire         get_want;
    wire [7:0]   put_index;
    wire [7:0]   get_index;
    wire [63:0]  mem_rdata;

    // Grant entry reads, alternating when both contexts ask
    wire grant_put = put_want && (!get_want || last_grant_get);
    wire grant_get = get_want && (!put_want || !last_grant_get);

    always @(posedge clk) begin
        if (rst) begin
            read_issue     <= 1'b0;
            read_stage1    <= 1'b0;
            read_stage2    <= 1'b0;
            last_grant_get <= 1'b0;
        end else begin
            read_issue  <= grant_put || grant_get;
            read_stage1 <= read_issue;
            read_stage2 <= read_stage1;
            if (grant_put || grant_get)
                last_grant_get <= grant_get;
        end
    end

    always @(posedge clk) begin
        read_issue_get   <= grant_get;
        read_issue_index <= grant_get ? get_index : put_index;
        read_stage1_get  <= read_issue_get;
        read_stage2_get  <= read_stage1_get;
    end

    // The macro is single-port, so the window waits in the cycle of an entry read.
    assign split_win_ready = !read_issue;

    wire scatter_write = win_valid && win_kind == KIND_SCATTER && !read_issue;

    // Scatter memory
    rma_sram_256x64 u_mem (
        .clk   (clk),
        .ce    (read_issue || scatter_write),
        .we    (!read_issue),
        .addr  (read_issue ? read_issue_index : win_index),
        .wdata (win_data[63:0]),
        .rdata (mem_rdata)
    );

    // Put context
    rma_split_context #(
        .GET (0)
    ) u_put (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .load           (desc_valid && !desc_get && desc_ready_put),
        .desc_data      (desc_data),
        .desc_queue     (desc_queue),
        .desc_slot      (desc_slot),
        .ready          (desc_ready_put),
        .read_want      (put_want),
        .read_index     (put_index),
        .read_grant     (grant_put),
        .entry_valid    (read_stage2 && !read_stage2_get),
        .entry_data     (mem_rdata),
        .chunk_valid    (put_chunk_valid),
        .chunk_ready    (put_chunk_ready),
        .chunk_src_addr (put_chunk_src_addr),
        .chunk_dst_addr (put_chunk_dst_addr),
        .chunk_len      (put_chunk_len),
        .chunk_queue    (put_chunk_queue),
        .chunk_slot     (put_chunk_slot),
        .chunk_last     (put_chunk_last),
        .chunk_status   (put_chunk_status),
        .chunk_irq      (put_chunk_irq),
        .busy           (put_busy)
    );

    // Get context
    rma_split_context #(
        .GET (1)
    ) u_get (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .load           (desc_valid && desc_get && desc_ready_get),
        .desc_data      (desc_data),
        .desc_queue     (desc_queue),
        .desc_slot      (desc_slot),
        .ready          (desc_ready_get),
        .read_want      (get_want),
        .read_index     (get_index),
        .read_grant     (grant_get),
        .entry_valid    (read_stage2 && read_stage2_get),
        .entry_data     (mem_rdata),
        .chunk_valid    (get_chunk_valid),
        .chunk_ready    (get_chunk_ready),
        .chunk_src_addr (get_chunk_src_addr),
        .chunk_dst_addr (get_chunk_dst_addr),
        .chunk_len      (get_chunk_len),
        .chunk_queue    (get_chunk_queue),
        .chunk_slot     (get_chunk_slot),
        .chunk_last     (get_chunk_last),
        .chunk_status   (get_chunk_status),
        .chunk_irq      (get_chunk_irq),
        .busy           (get_busy)
    );

endmodule
