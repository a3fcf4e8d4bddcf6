// Host receive

module rma_hrx (
    input          clk,
    input          rst,
    input          scan_en,

    input  [255:0] hrx_data,
    input  [127:0] hrx_hdr,
    input          hrx_sop,
    input          hrx_eop,
    input          hrx_err,
    input          hrx_valid,
    output         hrx_ready,

    output         hcpl_valid,
    input          hcpl_yield,
    output         hcpl_sop,
    output         hcpl_eop,
    output         hcpl_err,
    output [127:0] hcpl_hdr,
    output [255:0] hcpl_data,

    output         win_valid,
    output [1:0]   win_kind,
    output [7:0]   win_index,
    output [127:0] win_data,
    input          ring_win_ready,
    input          split_win_ready,

    output reg     count_win_drop,
    output reg     count_rx_drop
);

    localparam KIND_MWR  = 8'h60;
    localparam KIND_CPL  = 8'h0A;
    localparam KIND_CPLD = 8'h4A;

    localparam WIN_DESCRIPTOR = 2'd0;
    localparam WIN_SCATTER    = 2'd1;
    localparam WIN_DOORBELL   = 2'd2;

    // Port registers
    reg  [255:0] port_data;
    reg  [127:0] port_hdr;
    reg          port_sop;
    reg          port_eop;
    reg          port_err;
    reg          port_valid;
    reg          port_hold;
    reg          ready_q;
    wire         port_clock;

    // Ready drops with the reset synchronizer output at once, not one cycle later.
    assign hrx_ready = ready_q & ~rst & ~port_hold;

    // Hold the port register for one cycle after a fabric completion beat
    // waited behind a host one
    always @(posedge clk) begin
        if (rst)
            port_hold <= 1'b0;
        else
            port_hold <= hcpl_yield;
    end

    rma_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (~port_hold),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (port_clock)
    );

    always @(posedge port_clock) begin
        port_data <= hrx_data;
        port_hdr <= hrx_hdr;
        port_sop <= hrx_sop;
        port_eop <= hrx_eop;
        port_err <= hrx_err;
    end

    always @(posedge clk) begin
        if (rst)
            port_valid <= 1'b0;
        else if (~port_hold)
            port_valid <= hrx_valid & hrx_ready;
    end

    // A held beat moves on in the cycle after the hold
    wire port_step = port_valid & ~port_hold;

    // Header fields
    wire [7:0]  kind        = port_hdr[7:0];
    wire [9:0]  length      = port_hdr[17:8];
    wire        poisoned    = port_hdr[18];
    wire [3:0]  first_bytes = port_hdr[25:22];
    wire [3:0]  last_bytes  = port_hdr[29:26];
    wire [13:2] offset      = port_hdr[77:66];

    wire is_write      = kind == KIND_MWR;
    wire is_completion = (kind == KIND_CPL) | (kind == KIND_CPLD);
    wire start         = port_step & port_sop;

    // Completion framing
    reg in_completion;

    always @(posedge clk) begin
        if (rst)
            in_completion <= 1'b0;
        else if (start)
            in_completion <= is_completion & ~port_eop;
        else if (port_step & port_eop)
            in_completion <= 1'b0;
    end

    assign hcpl_valid = port_step & (port_sop ? is_completion : in_completion);
    assign hcpl_sop   = port_sop;
    assign hcpl_eop   = port_eop;
    assign hcpl_err   = port_err;
    assign hcpl_hdr   = port_hdr;
    assign hcpl_data  = port_data;

    // Window unit checks
    wire whole = port_eop & ~port_err & ~poisoned & (first_bytes == 4'hF);

    wire descriptor_unit = (offset[13:12] == 2'b00) & (offset[3:2] == 2'b00) &
                           (length == 10'd4) & (last_bytes == 4'hF);
    wire scatter_unit    = (offset[13:11] == 3'b010) & ~offset[2] &
                           (length == 10'd2) & (last_bytes == 4'hF);
    wire doorbell_unit   = (offset[13:6] == 8'h80) &
                           (length == 10'd1) & (last_bytes == 4'h0);

    wire window_take = start & is_write & whole & (descriptor_unit | scatter_unit | doorbell_unit);

    reg [1:0] take_kind;
    reg [7:0] take_index;

    always @* begin
        take_kind = WIN_DESCRIPTOR;
        take_index = offset[11:4];
        if (scatter_unit) begin
            take_kind = WIN_SCATTER;
            take_index = offset[10:3];
        end
        if (doorbell_unit) begin
            take_kind = WIN_DOORBELL;
            take_index = {offset[5:2], 4'b0000};
        end
    end

    // Drop counts
    always @(posedge clk) begin
        if (rst) begin
            count_win_drop <= 1'b0;
            count_rx_drop <= 1'b0;
        end else begin
            count_win_drop <= start & is_write & ~window_take;
            count_rx_drop <= start & ~is_write & ~is_completion;
        end
    end

    // Window queue
    localparam DEPTH = 4;

    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   count;
    wire [DEPTH*138-1:0] entries;

    // The head entry moves to the output stage when that stage is empty or
    // hands its entry on in the same cycle.
    wire queue_valid = count != 3'd0;
    wire out_take    = win_valid & ((win_kind == WIN_SCATTER) ? split_win_ready : ring_win_ready);
    wire pop         = queue_valid & (~win_valid | out_take);
    wire push        = window_take;

    wire [2:0] count_next = count + {2'b00, push} - {2'b00, pop};

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : queue_entry
            wire        entry_clock;
            reg [137:0] value;

            rma_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & (write_pointer == entry)),
                .reset     (1'b0),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock)
                value <= {take_kind, take_index, port_data[127:0]};

            assign entries[138*entry +: 138] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer <= read_pointer + {1'b0, pop};
            count <= count_next;
        end
    end

    wire [137:0] head = entries[138*read_pointer +: 138];

    // Output stage: the rings and the splitter sit across the macro row from
    // the host port, so the window reaches them from registers and the
    // queue's read multiplexer stays beside the queue.
    reg          out_valid;
    reg  [137:0] out_entry;
    wire         out_clock;

    rma_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (pop),
        .reset     (1'b0),
        .scan_en   (scan_en),
        .gated_clk (out_clock)
    );

    always @(posedge out_clock)
        out_entry <= head;

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else if (~out_valid | out_take)
            out_valid <= queue_valid;
    end

    assign win_valid = out_valid;
    assign win_kind  = out_entry[137:136];
    assign win_index = out_entry[135:128];
    assign win_data  = out_entry[127:0];

    // Keep room for the beat in the port register and the one taken next edge.
    always @(posedge clk) begin
        if (rst)
            ready_q <= 1'b0;
        else
            ready_q <= count_next <= DEPTH - 2;
    end

endmodule
