// Register block

module rma_csr (
    input              clk,
    input              rst,
    input              half_clk,
    input              half_rst,
    input              scan_en,

    // AXI4-Lite, half clock
    input      [15:0]  s_axil_awaddr,
    input              s_axil_awvalid,
    output             s_axil_awready,
    input      [31:0]  s_axil_wdata,
    input      [3:0]   s_axil_wstrb,
    input              s_axil_wvalid,
    output             s_axil_wready,
    output     [1:0]   s_axil_bresp,
    output             s_axil_bvalid,
    input              s_axil_bready,
    input      [15:0]  s_axil_araddr,
    input              s_axil_arvalid,
    output             s_axil_arready,
    output     [31:0]  s_axil_rdata,
    output     [1:0]   s_axil_rresp,
    output             s_axil_rvalid,
    input              s_axil_rready,

    // register storage, core clock
    output     [15:0]  queue_enable,
    input      [63:0]  ring_producer,
    input      [63:0]  ring_consumer,
    output     [15:0]  cpl_timeout,
    output     [639:0] cq_base,
    input      [63:0]  cq_index,
    output     [735:0] msix_addr,
    output     [511:0] msix_data,
    output reg [15:0]  msix_mask,
    input      [15:0]  msix_pending,

    // event counts and port state
    input              count_win_drop,
    input              count_rx_drop,
    input              count_cpl_unexpected,
    input              count_cpl_wrong_port,
    input              count_timeout,
    input              count_frx_drop,
    input              fabric_down
);

    localparam [31:0] IDENTITY = 32'h524d4101;
    localparam [1:0]  OKAY     = 2'b00;
    localparam [1:0]  SLVERR   = 2'b10;

    genvar  g;
    integer q;

    // AXI4-Lite protocol, half clock

    reg          awready_reg;
    reg          wready_reg;
    reg          bvalid_reg;
    reg  [1:0]   bresp_reg;
    reg          arready_reg;
    reg          rvalid_reg;
    reg  [1:0]   rresp_reg;
    reg  [31:0]  rdata_reg;

    reg          address_held;
    reg  [15:2]  write_addr;
    reg          data_held;
    reg  [31:0]  write_data;
    reg  [3:0]   write_strb;
    reg          write_request;
    reg          write_busy;

    reg          read_held;
    reg  [15:2]  read_addr;
    reg          read_request;
    reg          read_busy;

    // Core replies
    reg          write_ack;
    reg  [1:0]   write_resp;
    reg          read_ack;
    reg  [1:0]   read_resp;
    reg  [31:0]  read_value;

    // Gate every ready and valid with the half reset, which asserts at once.
    assign s_axil_awready = awready_reg && !half_rst;
    assign s_axil_wready  = wready_reg && !half_rst;
    assign s_axil_bvalid  = bvalid_reg && !half_rst;
    assign s_axil_bresp   = bresp_reg;
    assign s_axil_arready = arready_reg && !half_rst;
    assign s_axil_rvalid  = rvalid_reg && !half_rst;
    assign s_axil_rresp   = rresp_reg;
    assign s_axil_rdata   = rdata_reg;

    // Handshakes at the pins
    wire address_take = s_axil_awvalid && s_axil_awready;
    wire data_take    = s_axil_wvalid && s_axil_wready;
    wire write_done   = s_axil_bvalid && s_axil_bready;
    wire read_take    = s_axil_arvalid && s_axil_arready;
    wire read_done    = s_axil_rvalid && s_axil_rready;

    // A request is answered when the core acknowledge toggle catches up with it.
    wire write_issue = address_held && data_held && !write_busy && !bvalid_reg;
    wire write_reply = write_busy && write_ack == write_request;
    wire read_issue  = read_held && !read_busy && !rvalid_reg;
    wire read_reply  = read_busy && read_ack == read_request;

    // Write channel
    always @(posedge half_clk) begin
        if (half_rst) begin
            awready_reg   <= 1'b0;
            wready_reg    <= 1'b0;
            address_held  <= 1'b0;
            data_held     <= 1'b0;
            write_request <= 1'b0;
            write_busy    <= 1'b0;
            bvalid_reg    <= 1'b0;
            bresp_reg     <= OKAY;
        end else begin
            awready_reg <= !(address_held || address_take) || write_done;
            wready_reg  <= !(data_held || data_take) || write_done;
            if (address_take)
                address_held <= 1'b1;
            if (data_take)
                data_held <= 1'b1;
            if (write_issue) begin
                write_request <= !write_request;
                write_busy    <= 1'b1;
            end
            if (write_reply) begin
                write_busy <= 1'b0;
                bvalid_reg <= 1'b1;
                bresp_reg  <= write_resp;
            end
            if (write_done) begin
                address_held <= 1'b0;
                data_held    <= 1'b0;
                bvalid_reg   <= 1'b0;
            end
        end
    end

    always @(posedge half_clk) begin
        if (address_take)
            write_addr <= s_axil_awaddr[15:2];
        if (data_take) begin
            write_data <= s_axil_wdata;
            write_strb <= s_axil_wstrb;
        end
    end

    // Read channel
    always @(posedge half_clk) begin
        if (half_rst) begin
            arready_reg  <= 1'b0;
            read_held    <= 1'b0;
            read_request <= 1'b0;
            read_busy    <= 1'b0;
            rvalid_reg   <= 1'b0;
            rresp_reg    <= OKAY;
        end else begin
            arready_reg <= !(read_held || read_take) || read_done;
            if (read_take)
                read_held <= 1'b1;
            if (read_issue) begin
                read_request <= !read_request;
                read_busy    <= 1'b1;
            end
            if (read_reply) begin
                read_busy  <= 1'b0;
                rvalid_reg <= 1'b1;
                rresp_reg  <= read_resp;
            end
            if (read_done) begin
                read_held  <= 1'b0;
                rvalid_reg <= 1'b0;
            end
        end
    end

    always @(posedge half_clk) begin
        if (read_take)
            read_addr <= s_axil_araddr[15:2];
        if (read_reply)
            rdata_reg <= read_value;
    end

    // Capture requests in the core

    reg          half_reset_seen;
    reg          write_seen;
    reg          read_seen;
    reg          access_valid;
    reg          access_write;
    reg  [13:0]  access_addr;
    reg  [31:0]  access_data;
    reg  [3:0]   access_strb;

    always @(posedge clk)
        half_reset_seen <= half_rst;

    // While either domain is in reset, the core follows the request toggles so that no stale toggle
    // reads as a new request afterwards. Replies made during a core reset carry SLVERR.
    wire track        = rst || half_reset_seen;
    wire write_event  = !track && !access_valid && write_request != write_seen;
    wire read_event   = !track && !access_valid && !write_event && read_request != read_seen;
    wire access_event = write_event || read_event;

    always @(posedge clk) begin
        if (track) begin
            write_seen   <= write_request;
            read_seen    <= read_request;
            access_valid <= 1'b0;
        end else begin
            if (write_event)
                write_seen <= write_request;
            if (read_event)
                read_seen <= read_request;
            access_valid <= access_event;
        end
    end

    always @(posedge clk) begin
        if (access_event) begin
            access_write <= write_event;
            access_addr  <= write_event ? write_addr : read_addr;
            access_data  <= write_data;
            access_strb  <= write_strb;
        end
    end

    // Decode the address

    wire [3:0]  index  = access_addr[5:2];
    wire [1:0]  word   = access_addr[1:0];
    wire [3:0]  offset = access_addr[3:0];

    wire        general_block = access_addr[13:4] == 10'd0;
    wire        queue_block   = access_addr[13:6] == 8'd1;
    wire        vector_block  = access_addr[13:6] == 8'd2;

    wire        hit_identity = general_block && offset == 4'd0;
    wire        hit_status   = general_block && offset == 4'd1;
    wire        hit_enable   = general_block && offset == 4'd2;
    wire        hit_timeout  = general_block && offset == 4'd3;
    wire        hit_counter  = general_block && offset >= 4'd4 && offset <= 4'd9;
    wire        hit_pending  = general_block && offset == 4'd12;
    wire        hit_queue    = queue_block && word != 2'd3;
    wire        hit_vector   = vector_block;

    wire        mapped = hit_identity || hit_status || hit_enable || hit_timeout
                         || hit_counter || hit_pending || hit_queue || hit_vector;

    wire        write_perform = access_valid && access_write && mapped;
    wire [3:0]  write_lanes   = {4{write_perform}} & access_strb;

    // Register storage

    // Queue enables and completion timeout
    rma_csr_field #(
        .WIDTH (8)
    ) u_enable_low (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .write   (hit_enable && write_lanes[0]),
        .data    (access_data[7:0]),
        .value   (queue_enable[7:0])
    );

    rma_csr_field #(
        .WIDTH (8)
    ) u_enable_high (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .write   (hit_enable && write_lanes[1]),
        .data    (access_data[15:8]),
        .value   (queue_enable[15:8])
    );

    rma_csr_field #(
        .WIDTH (8),
        .RESET (8'h00)
    ) u_timeout_low (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .write   (hit_timeout && write_lanes[0]),
        .data    (access_data[7:0]),
        .value   (cpl_timeout[7:0])
    );

    rma_csr_field #(
        .WIDTH (8),
        .RESET (8'h01)
    ) u_timeout_high (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .write   (hit_timeout && write_lanes[1]),
        .data    (access_data[15:8]),
        .value   (cpl_timeout[15:8])
    );

    // Event counters
    wire [5:0]   count_events = {count_frx_drop, count_timeout, count_cpl_wrong_port,
                                 count_cpl_unexpected, count_rx_drop, count_win_drop};
    wire [191:0] counter_value;

    generate
        for (g = 0; g < 6; g = g + 1) begin : g_counter
            rma_csr_counter u_counter (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .event_pulse (count_events[g]),
                .clear       (hit_counter && offset == g + 4 && write_lanes != 4'd0),
                .value       (counter_value[32*g+31:32*g])
            );
        end
    endgenerate

    // Completion queue bases, address bits [47:8]
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_queue
            wire base_low  = hit_queue && index == g && word == 2'd0;
            wire base_high = hit_queue && index == g && word == 2'd1;

            rma_csr_field u_low1 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (base_low && write_lanes[1]),
                .data    (access_data[15:8]),
                .value   (cq_base[40*g+7:40*g])
            );

            rma_csr_field u_low2 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (base_low && write_lanes[2]),
                .data    (access_data[23:16]),
                .value   (cq_base[40*g+15:40*g+8])
            );

            rma_csr_field u_low3 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (base_low && write_lanes[3]),
                .data    (access_data[31:24]),
                .value   (cq_base[40*g+23:40*g+16])
            );

            rma_csr_field u_high0 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (base_high && write_lanes[0]),
                .data    (access_data[7:0]),
                .value   (cq_base[40*g+31:40*g+24])
            );

            rma_csr_field u_high1 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (base_high && write_lanes[1]),
                .data    (access_data[15:8]),
                .value   (cq_base[40*g+39:40*g+32])
            );
        end
    endgenerate

    // MSI-X vectors, address bits [47:2]
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_vector
            wire vector_low  = hit_vector && index == g && word == 2'd0;
            wire vector_high = hit_vector && index == g && word == 2'd1;
            wire vector_data = hit_vector && index == g && word == 2'd2;

            rma_csr_field #(
                .WIDTH (6)
            ) u_low0 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (vector_low && write_lanes[0]),
                .data    (access_data[7:2]),
                .value   (msix_addr[46*g+5:46*g])
            );

            rma_csr_field u_low1 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (vector_low && write_lanes[1]),
                .data    (access_data[15:8]),
                .value   (msix_addr[46*g+13:46*g+6])
            );

            rma_csr_field u_low2 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (vector_low && write_lanes[2]),
                .data    (access_data[23:16]),
                .value   (msix_addr[46*g+21:46*g+14])
            );

            rma_csr_field u_low3 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (vector_low && write_lanes[3]),
                .data    (access_data[31:24]),
                .value   (msix_addr[46*g+29:46*g+22])
            );

            rma_csr_field u_high0 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (vector_high && write_lanes[0]),
                .data    (access_data[7:0]),
                .value   (msix_addr[46*g+37:46*g+30])
            );

            rma_csr_field u_high1 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (vector_high && write_lanes[1]),
                .data    (access_data[15:8]),
                .value   (msix_addr[46*g+45:46*g+38])
            );

            rma_csr_field u_data0 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (vector_data && write_lanes[0]),
                .data    (access_data[7:0]),
                .value   (msix_data[32*g+7:32*g])
            );

            rma_csr_field u_data1 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (vector_data && write_lanes[1]),
                .data    (access_data[15:8]),
                .value   (msix_data[32*g+15:32*g+8])
            );

            rma_csr_field u_data2 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (vector_data && write_lanes[2]),
                .data    (access_data[23:16]),
                .value   (msix_data[32*g+23:32*g+16])
            );

            rma_csr_field u_data3 (
                .clk     (clk),
                .rst     (rst),
                .scan_en (scan_en),
                .write   (vector_data && write_lanes[3]),
                .data    (access_data[31:24]),
                .value   (msix_data[32*g+31:32*g+24])
            );
        end
    endgenerate

    // Vector masks, set after reset
    always @(posedge clk) begin
        if (rst)
            msix_mask <= 16'hffff;
        else if (hit_vector && word == 2'd3 && write_lanes[0])
            msix_mask[index] <= access_data[0];
    end

    // Read data and replies

    reg [31:0] general_value;
    reg [31:0] queue_value;
    reg [31:0] vector_value;

    // Select the general register
    always @(*) begin
        case (offset)
            4'd0:    general_value = IDENTITY;
            4'd1:    general_value = {31'd0, fabric_down};
            4'd2:    general_value = {16'd0, queue_enable};
            4'd3:    general_value = {16'd0, cpl_timeout};
            4'd4:    general_value = counter_value[31:0];
            4'd5:    general_value = counter_value[63:32];
            4'd6:    general_value = counter_value[95:64];
            4'd7:    general_value = counter_value[127:96];
            4'd8:    general_value = counter_value[159:128];
            4'd9:    general_value = counter_value[191:160];
            default: general_value = {16'd0, msix_pending};
        endcase
    end

    // Select the queue and vector
    reg  [39:0] base_read;
    reg  [11:0] ring_read;
    reg  [45:0] vector_read;
    reg  [31:0] vector_data_read;

    always @(*) begin
        base_read        = 40'd0;
        ring_read        = 12'd0;
        vector_read      = 46'd0;
        vector_data_read = 32'd0;
        for (q = 0; q < 16; q = q + 1) begin
            base_read        = base_read | ({40{index == q[3:0]}} & cq_base[40*q +: 40]);
            ring_read        = ring_read | ({12{index == q[3:0]}} & {cq_index[4*q +: 4], ring_consumer[4*q +: 4], ring_producer[4*q +: 4]});
            vector_read      = vector_read | ({46{index == q[3:0]}} & msix_addr[46*q +: 46]);
            vector_data_read = vector_data_read | ({32{index == q[3:0]}} & msix_data[32*q +: 32]);
        end
    end

    // Select the queue register
    always @(*) begin
        case (word)
            2'd0:    queue_value = {base_read[23:0], 8'd0};
            2'd1:    queue_value = {16'd0, base_read[39:24]};
            default: queue_value = {12'd0, ring_read[11:8], 4'd0, ring_read[7:4], 4'd0, ring_read[3:0]};
        endcase
    end

    // Select the vector register
    always @(*) begin
        case (word)
            2'd0:    vector_value = {vector_read[29:0], 2'd0};
            2'd1:    vector_value = {16'd0, vector_read[45:30]};
            2'd2:    vector_value = vector_data_read;
            default: vector_value = {31'd0, msix_mask[index]};
        endcase
    end

    // Answer the request
    always @(posedge clk) begin
        if (track) begin
            write_ack <= write_request;
            read_ack  <= read_request;
        end else if (access_valid) begin
            if (access_write)
                write_ack <= write_seen;
            else
                read_ack <= read_seen;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_resp <= SLVERR;
            read_resp  <= SLVERR;
            read_value <= 32'd0;
        end else if (access_valid) begin
            if (access_write) begin
                write_resp <= mapped ? OKAY : SLVERR;
            end else begin
                read_resp <= mapped ? OKAY : SLVERR;
                if (hit_queue)
                    read_value <= queue_value;
                else if (hit_vector)
                    read_value <= vector_value;
                else if (mapped)
                    read_value <= general_value;
                else
                    read_value <= 32'd0;
            end
        end
    end

endmodule
