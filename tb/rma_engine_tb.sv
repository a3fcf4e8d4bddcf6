// Engine testbench

module rma_engine_tb;
  import rma_tb_pkg::*;
  import rma_tb_board_pkg::*;

  // Clocks and resets
  logic core_clk;
  logic half_clk;
  logic scan_clk;
  logic core_rst_n;
  logic half_rst_n;
  real period_ns;
  realtime core_edge_time;
  realtime half_edge_time;
  bit scan_running;
  bit functional_stopped;
  logic test_mode;
  logic scan_en;
  bit armed;
  string test_name;
  int seed;

  // Host streams
  logic [255:0] hrx_data;
  logic [127:0] hrx_hdr;
  logic hrx_sop;
  logic hrx_eop;
  logic hrx_err;
  logic hrx_valid;
  wire hrx_ready;
  wire [255:0] htx_data;
  wire [127:0] htx_hdr;
  wire htx_sop;
  wire htx_eop;
  wire htx_abort;
  wire htx_valid;
  logic htx_ready;
  logic [7:0] htx_ph_limit;
  logic [11:0] htx_pd_limit;
  logic [7:0] htx_nph_limit;

  // Fabric streams
  logic [511:0] frx_data;
  logic [127:0] frx_hdr;
  logic frx_sop;
  logic frx_eop;
  logic frx_err;
  logic frx_valid;
  wire frx_ready;
  wire [511:0] ftx_data;
  wire [127:0] ftx_hdr;
  wire ftx_sop;
  wire ftx_eop;
  wire ftx_abort;
  wire ftx_valid;
  logic ftx_ready;
  logic [7:0] ftx_ph_limit;
  logic [11:0] ftx_pd_limit;
  logic [7:0] ftx_nph_limit;

  // Register port
  logic [15:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;

  // Clocks that the engine's roots select, as the bench sees them
  wire core_root = test_mode ? scan_clk : core_clk;
  wire half_root = test_mode ? scan_clk : half_clk;

  rma_engine dut (
    .core_clk       (core_clk),
    .half_clk       (half_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .half_rst_n     (half_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .hrx_data       (hrx_data),
    .hrx_hdr        (hrx_hdr),
    .hrx_sop        (hrx_sop),
    .hrx_eop        (hrx_eop),
    .hrx_err        (hrx_err),
    .hrx_valid      (hrx_valid),
    .hrx_ready      (hrx_ready),
    .htx_data       (htx_data),
    .htx_hdr        (htx_hdr),
    .htx_sop        (htx_sop),
    .htx_eop        (htx_eop),
    .htx_abort      (htx_abort),
    .htx_valid      (htx_valid),
    .htx_ready      (htx_ready),
    .htx_ph_limit   (htx_ph_limit),
    .htx_pd_limit   (htx_pd_limit),
    .htx_nph_limit  (htx_nph_limit),
    .frx_data       (frx_data),
    .frx_hdr        (frx_hdr),
    .frx_sop        (frx_sop),
    .frx_eop        (frx_eop),
    .frx_err        (frx_err),
    .frx_valid      (frx_valid),
    .frx_ready      (frx_ready),
    .ftx_data       (ftx_data),
    .ftx_hdr        (ftx_hdr),
    .ftx_sop        (ftx_sop),
    .ftx_eop        (ftx_eop),
    .ftx_abort      (ftx_abort),
    .ftx_valid      (ftx_valid),
    .ftx_ready      (ftx_ready),
    .ftx_ph_limit   (ftx_ph_limit),
    .ftx_pd_limit   (ftx_pd_limit),
    .ftx_nph_limit  (ftx_nph_limit),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // Host and fabric controllers
  rma_tb_link #(
    .PORT  (HOST),
    .LANES (8)
  ) u_host (
    .clk          (core_clk),
    .both_reset   (!core_rst_n && !half_rst_n),
    .behind_reset (!core_rst_n),
    .rx_data      (hrx_data),
    .rx_hdr       (hrx_hdr),
    .rx_sop       (hrx_sop),
    .rx_eop       (hrx_eop),
    .rx_err       (hrx_err),
    .rx_valid     (hrx_valid),
    .rx_ready     (hrx_ready),
    .tx_data      (htx_data),
    .tx_hdr       (htx_hdr),
    .tx_sop       (htx_sop),
    .tx_eop       (htx_eop),
    .tx_abort     (htx_abort),
    .tx_valid     (htx_valid),
    .tx_ready     (htx_ready),
    .ph_limit     (htx_ph_limit),
    .pd_limit     (htx_pd_limit),
    .nph_limit    (htx_nph_limit)
  );

  rma_tb_link #(
    .PORT  (FABRIC),
    .LANES (16)
  ) u_fabric (
    .clk          (half_clk),
    .both_reset   (!core_rst_n && !half_rst_n),
    .behind_reset (!core_rst_n || !half_rst_n),
    .rx_data      (frx_data),
    .rx_hdr       (frx_hdr),
    .rx_sop       (frx_sop),
    .rx_eop       (frx_eop),
    .rx_err       (frx_err),
    .rx_valid     (frx_valid),
    .rx_ready     (frx_ready),
    .tx_data      (ftx_data),
    .tx_hdr       (ftx_hdr),
    .tx_sop       (ftx_sop),
    .tx_eop       (ftx_eop),
    .tx_abort     (ftx_abort),
    .tx_valid     (ftx_valid),
    .tx_ready     (ftx_ready),
    .ph_limit     (ftx_ph_limit),
    .pd_limit     (ftx_pd_limit),
    .nph_limit    (ftx_nph_limit)
  );

  // Start the clocks and the board
  initial begin
    core_clk = 1'b0;
    half_clk = 1'b0;
    scan_clk = 1'b0;
    core_rst_n = 1'b0;
    half_rst_n = 1'b0;
    armed = 1'b0;
    scan_running = 1'b0;
    functional_stopped = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_edge_time = 0.0;
    half_edge_time = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    board = new();
    board.period_ns = period_ns;
    board.seed = seed;
    if (!$value$plusargs("tags=%d", board.tag_count)) board.tag_count = 64;
    board.test_name = test_name;
    board.verbose = $test$plusargs("verbose");
    if (!$value$plusargs("error_limit=%d", board.error_limit)) board.error_limit = 10;
  end

  // Core clock, with the half clock rising on every other core edge
  initial begin
    realtime next_edge;
    bit half_phase;
    half_phase = 1'b0;
    #1;
    next_edge = $realtime + period_ns;
    forever begin
      #(next_edge - $realtime);
      if (!functional_stopped) begin
        core_edge_time = $realtime;
        if (!half_phase) half_edge_time = $realtime;
      end
      core_clk = !functional_stopped;
      half_clk = !half_phase && !functional_stopped;
      half_phase = !half_phase;
      #(next_edge + period_ns / 2.0 - $realtime);
      core_clk = 1'b0;
      next_edge += period_ns;
    end
  end

  // Scan clock, which must not matter in functional mode
  initial begin
    forever begin
      #5.0;
      if (scan_running) scan_clk = !scan_clk;
    end
  end

  // In test mode both roots take the rising edge of scan_clk
  always @(posedge scan_clk) begin
    if (test_mode) begin
      core_edge_time = $realtime;
      half_edge_time = $realtime;
    end
  end

  // Stop both functional clocks low, and restart them on the core grid
  task automatic stop_functional_clocks();
    functional_stopped = 1'b1;
    #(2.0 * period_ns);
  endtask

  task automatic start_functional_clocks();
    functional_stopped = 1'b0;
    @(posedge core_clk);
  endtask

  // Switch the root muxes while every clock is low, as a tester does
  task automatic enter_test_mode();
    stop_functional_clocks();
    if (scan_running) begin
      @(negedge scan_clk);
      #1.0;
    end
    test_mode = 1'b1;
    board.note("test mode: both roots on scan_clk");
  endtask

  task automatic leave_test_mode();
    if (scan_running) begin
      @(negedge scan_clk);
      #1.0;
    end
    test_mode = 1'b0;
    start_functional_clocks();
    board.note("functional mode: roots back on core_clk and half_clk");
  endtask

  // Give the roots scan_clk pulses with scan_en asserted, changing scan_en
  // only while the clock is low because the clock gates latch it then
  task automatic shift_pulses(int count);
    scan_en = 1'b1;
    repeat (count) begin
      #2.5;
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #2.5;
    end
    scan_en = 1'b0;
  endtask

  // Step to a quarter of a half-clock cycle past its edge
  task automatic half_step();
    @(posedge half_root);
    #(period_ns / 2.0);
  endtask

  // Wait whole core cycles, ending between edges
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_root);
    #(period_ns / 2.0);
  endtask

  function automatic real cycles_ns(longint cycles);
    return real'(cycles) * period_ns;
  endfunction

  // Outputs change only at an edge of their own clock
  always @(hrx_ready or htx_valid) begin
    if (armed && $realtime != core_edge_time)
      board.fail($sformatf("hrx_ready or htx_valid changed %0.3f ns after a core edge", $realtime - core_edge_time));
  end

  always @(frx_ready or ftx_valid or s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or
           s_axil_rvalid) begin
    if (armed && $realtime != half_edge_time)
      board.fail($sformatf("a half-clock ready or valid output changed %0.3f ns after a half edge",
                           $realtime - half_edge_time));
  end

  // Ports behind a reset accept nothing
  int core_low_edges;
  int half_low_edges;
  int core_clear_edge;
  realtime core_clear_time;

  // The core logic is cleared at the fourth edge after the first edge that samples
  // the pin low (interface, resets). +core_clear_edge=2 gives the edge of the RTL
  // before that clear was delayed, on which this check must fail.
  initial begin
    core_low_edges = 0;
    half_low_edges = 0;
    core_clear_time = 1.0e18;
    if (!$value$plusargs("core_clear_edge=%d", core_clear_edge)) core_clear_edge = 4;
  end

  // Count, between edges, the edges up to the next one with the reset pin low.
  // The first edge that samples the pin low is the edge after the first count.
  always @(posedge core_clk) begin
    #(period_ns * 0.35);
    if (!core_rst_n) core_low_edges++;
    else core_low_edges = 0;
    if (core_low_edges == 1) core_clear_time = core_edge_time + (core_clear_edge + 1) * period_ns;
    if (core_rst_n) core_clear_time = 1.0e18;
    if (core_low_edges >= 3 && hrx_ready) board.fail("hrx_ready is 1 while the core is in reset");
  end

  // Check frx_ready as the next half edge will sample it, from the edge that clears the core logic on
  always @(posedge half_clk) begin
    #(period_ns * 0.45);
    if (!half_rst_n) half_low_edges++;
    else half_low_edges = 0;
    if (armed && !core_rst_n && half_edge_time + 2.0 * period_ns > core_clear_time - 0.25 * period_ns && frx_ready)
      board.fail($sformatf("frx_ready is 1 for a half edge %0d core cycles after the edge that clears the core logic",
                           int'((half_edge_time + 2.0 * period_ns - core_clear_time) / period_ns)));
    if (half_low_edges >= 3 && frx_ready)
      board.fail("frx_ready is 1 while the logic behind it is in reset");
    if (half_low_edges >= 3 && (s_axil_awready || s_axil_wready || s_axil_arready))
      board.fail("an AXI ready is 1 while the half domain is in reset");
  end

  int half_epoch;
  bit axi_jitter;
  int writes_open;
  int reads_open;
  int aw_taken;
  int w_taken;
  bit seen_awready;
  bit seen_wready;
  bit seen_arready;
  bit seen_bvalid;
  bit seen_rvalid;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;

  initial begin
    half_epoch = 0;
    axi_jitter = 1'b1;
    writes_open = 0;
    reads_open = 0;
    aw_taken = 0;
    w_taken = 0;
    seen_awready = 1'b0;
    seen_wready = 1'b0;
    seen_arready = 1'b0;
    seen_bvalid = 1'b0;
    seen_rvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  end

  // Count accesses and their responses, between edges
  always @(posedge half_root) begin
    #(period_ns * 0.45);
    if (!half_rst_n) begin
      writes_open = 0;
      reads_open = 0;
      aw_taken = 0;
      w_taken = 0;
      seen_bvalid = 1'b0;
      seen_rvalid = 1'b0;
    end else if (armed && half_low_edges == 0) begin
      if (seen_bvalid && !s_axil_bready && (!s_axil_bvalid || s_axil_bresp != last_bresp))
        board.fail("the write response changed before it was taken");
      if (seen_rvalid && !s_axil_rready && (!s_axil_rvalid || s_axil_rresp != last_rresp || s_axil_rdata != last_rdata))
        board.fail("the read response changed before it was taken");
      if (s_axil_awvalid && seen_awready) aw_taken++;
      if (s_axil_wvalid && seen_wready) w_taken++;
      while (aw_taken > 0 && w_taken > 0) begin
        aw_taken--;
        w_taken--;
        writes_open++;
      end
      if (s_axil_arvalid && seen_arready) reads_open++;
      if (seen_bvalid && s_axil_bready) begin
        if (writes_open == 0) board.fail("write response without a write");
        else writes_open--;
      end
      if (seen_rvalid && s_axil_rready) begin
        if (reads_open == 0) board.fail("read response without a read");
        else reads_open--;
      end

      // Take one write and one read at a time
      if ((aw_taken > 0 || writes_open > 0) && s_axil_awready)
        board.fail("awready is 1 while a write address waits for its response");
      if ((w_taken > 0 || writes_open > 0) && s_axil_wready)
        board.fail("wready is 1 while write data waits for its response");
      if (reads_open > 0 && s_axil_arready) board.fail("arready is 1 while a read waits for its response");
    end
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_arready = s_axil_arready;
    seen_bvalid = s_axil_bvalid && half_rst_n;
    seen_rvalid = s_axil_rvalid && half_rst_n;
    last_bresp = s_axil_bresp;
    last_rresp = s_axil_rresp;
    last_rdata = s_axil_rdata;
  end

  // Write one register, address and data in either order
  task automatic axil_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
                            output logic [1:0] response, output bit dropped);
    int epoch;
    int address_wait;
    int data_wait;
    int ready_wait;
    int cycles;
    bit address_done;
    bit data_done;
    bit address_take;
    bit data_take;
    bit take;
    epoch = half_epoch;
    dropped = 1'b0;
    response = 2'b00;
    address_wait = axi_jitter ? $urandom_range(0, 2) : 0;
    data_wait = axi_jitter ? $urandom_range(0, 2) : 0;
    ready_wait = axi_jitter ? $urandom_range(0, 2) : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    half_step();
    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_wstrb = strobe;

    // Offer address and data
    while (!(address_done && data_done)) begin
      s_axil_awvalid = !address_done && address_wait == 0;
      s_axil_wvalid = !data_done && data_wait == 0;
      address_take = s_axil_awvalid && s_axil_awready;
      data_take = s_axil_wvalid && s_axil_wready;
      half_step();
      if (address_take) address_done = 1'b1;
      if (data_take) data_done = 1'b1;
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
      cycles++;
      if (cycles == 2000) begin
        board.fail($sformatf("AXI write to %h was never taken", address));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    // Take the response
    cycles = 0;
    forever begin
      s_axil_bready = ready_wait == 0;
      take = s_axil_bvalid && s_axil_bready;
      if (take) response = s_axil_bresp;
      half_step();
      if (take) break;
      if (ready_wait > 0) ready_wait--;
      if (half_epoch != epoch) begin
        dropped = 1'b1;
        break;
      end
      cycles++;
      if (cycles == 2000) begin
        board.fail($sformatf("AXI write to %h got no response", address));
        break;
      end
    end
    s_axil_bready = 1'b0;
  endtask

  // Read one register
  task automatic axil_read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response,
                           output bit dropped);
    int epoch;
    int ready_wait;
    int cycles;
    bit take;
    epoch = half_epoch;
    dropped = 1'b0;
    value = '0;
    response = 2'b00;
    ready_wait = axi_jitter ? $urandom_range(0, 2) : 0;
    cycles = 0;
    half_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      take = s_axil_arready;
      half_step();
      if (take) break;
      cycles++;
      if (cycles == 2000) begin
        board.fail($sformatf("AXI read of %h was never taken", address));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    cycles = 0;
    forever begin
      s_axil_rready = ready_wait == 0;
      take = s_axil_rvalid && s_axil_rready;
      if (take) begin
        response = s_axil_rresp;
        value = s_axil_rdata;
      end
      half_step();
      if (take) break;
      if (ready_wait > 0) ready_wait--;
      if (half_epoch != epoch) begin
        dropped = 1'b1;
        break;
      end
      cycles++;
      if (cycles == 2000) begin
        board.fail($sformatf("AXI read of %h got no response", address));
        break;
      end
    end
    s_axil_rready = 1'b0;
  endtask

  // Register access that must succeed
  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [1:0] response;
    bit dropped;
    axil_write(address, value, 4'hF, response, dropped);
    if (response != 2'b00 || dropped)
      board.fail($sformatf("write of %h to register %h got response %0d", value, address, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit dropped;
    axil_read(address, value, response, dropped);
    if (response != 2'b00 || dropped) board.fail($sformatf("read of register %h got response %0d", address, response));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) board.fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  // Program the entry ring and vector of a queue
  task automatic setup_queue(int queue, bit unmask);
    longint unsigned base;
    longint unsigned message;
    int unsigned data;
    base = CQ_REGION + longint'(queue) * CQ_STRIDE;
    message = MSIX_REGION + longint'(queue) * MSIX_STRIDE + 4 * longint'($urandom_range(0, 7));
    data = $urandom();
    reg_write(REG_CQ_BASE_LO + 16'(16 * queue), base[31:0]);
    reg_write(REG_CQ_BASE_HI + 16'(16 * queue), {16'h0000, base[47:32]});
    board.cq_base[queue] = base;
    reg_write(REG_MSIX_ADDR_LO + 16'(16 * queue), message[31:0]);
    reg_write(REG_MSIX_ADDR_HI + 16'(16 * queue), {16'h0000, message[47:32]});
    reg_write(REG_MSIX_DATA + 16'(16 * queue), data);
    board.msix_address[queue] = message;
    board.msix_data[queue] = data;
    set_mask(queue, !unmask);
  endtask

  // Mask or unmask one vector
  task automatic set_mask(int vector, bit masked);
    if (!masked && board.pending_expected[vector]) begin
      board.msix_expected[vector]++;
      board.pending_expected[vector] = 1'b0;
    end
    if (!masked) board.msix_masked[vector] = 1'b0;
    reg_write(REG_MSIX_CTRL + 16'(16 * vector), {31'h0, masked});
    if (masked) board.msix_masked[vector] = 1'b1;
  endtask

  task automatic enable_queues(logic [15:0] mask);
    reg_write(REG_QUEUE_ENABLE, {16'h0000, mask});
  endtask

  task automatic set_timeout(int value);
    reg_write(REG_CPL_TIMEOUT, value);
    board.timeout_value = value;
  endtask

  // Check every counter against the events the bench made
  task automatic check_counters(string when);
    logic [31:0] value;
    string names[COUNTERS];
    names = '{"WIN_DROP", "RX_DROP", "CPL_UNEXPECTED", "CPL_WRONG_PORT", "TIMEOUT", "FRX_DROP"};
    for (int c = 0; c < COUNTERS; c++) begin
      reg_read(REG_WIN_DROP + 16'(4 * c), value);
      if (longint'(value) < board.count_min[c] || longint'(value) > board.count_max[c])
        board.fail($sformatf("%s: %s reads %0d, expected %0d to %0d", when, names[c], value, board.count_min[c],
                             board.count_max[c]));
    end
    board.note($sformatf("%s: counters checked", when));
  endtask

  // Check producer, consumer, entry index and pending bits at rest
  task automatic check_rings(string when);
    logic [31:0] value;
    logic [31:0] expected;
    logic [15:0] pending;
    for (int q = 0; q < 16; q++) begin
      expected = '0;
      expected[3:0] = board.next_slot[q][3:0];
      expected[11:8] = board.next_slot[q][3:0];
      expected[19:16] = board.entry_index[q][3:0];
      reg_expect(REG_RING_STATE + 16'(16 * q), expected, $sformatf("%s: RING_STATE(%0d)", when, q));
    end
    pending = '0;
    for (int v = 0; v < 16; v++) pending[v] = board.pending_expected[v];
    reg_expect(REG_MSIX_PENDING, {16'h0000, pending}, $sformatf("%s: MSIX_PENDING", when));
  endtask

  localparam int PUT_SOURCE = 0;
  localparam int GET_DESTINATION = 1;
  localparam int PUT_DESTINATION = 2;
  localparam int GET_SOURCE = 3;
  longint unsigned region_next[4];
  int scatter_next;

  initial begin
    region_next = '{64'h0010_0000_0000, 64'h0020_0000_0000, 64'h0030_0000_0000, 64'h0050_0000_0000};
    scatter_next = 0;
  end

  // Take a fresh buffer at an offset within a 4 KB page
  function automatic longint unsigned allocate(int region, int length, int offset);
    longint unsigned address;
    address = ((region_next[region] + 4095) & ~longint'(4095)) + longint'(offset);
    region_next[region] = address + longint'(length) + 64;

    // Vary address bits [47:40] above the region
    return address | (longint'($urandom_range(0, 255)) << 40);
  endfunction

  function automatic rma_tb_descriptor post_put(int queue, int length, int source_offset, int destination_offset,
                                                bit interrupt);
    return board.post(queue, 1, interrupt, 1'b0, length, allocate(PUT_SOURCE, length, source_offset),
                      allocate(PUT_DESTINATION, length, destination_offset));
  endfunction

  function automatic rma_tb_descriptor post_get(int queue, int length, int source_offset, int destination_offset,
                                                bit interrupt);
    return board.post(queue, 2, interrupt, 1'b0, length, allocate(GET_DESTINATION, length, destination_offset),
                      allocate(GET_SOURCE, length, source_offset));
  endfunction

  // Write a scatter list and a descriptor that uses it
  function automatic rma_tb_descriptor post_scatter(int queue, int opcode, int fragments[$], int offsets[$],
                                                    int length, int remote_offset, bit interrupt);
    int first;
    longint unsigned remote;
    if (scatter_next + fragments.size() > 256) scatter_next = 0;
    first = scatter_next;
    foreach (fragments[i])
      board.write_scatter(first + i, allocate(opcode == 1 ? PUT_SOURCE : GET_DESTINATION, fragments[i], offsets[i]),
                          fragments[i]);
    scatter_next += fragments.size();
    remote = allocate(opcode == 1 ? PUT_DESTINATION : GET_SOURCE, length, remote_offset);
    return board.post(queue, opcode, interrupt, 1'b1, length, longint'(first), remote);
  endfunction

  // Post a random descriptor
  function automatic rma_tb_descriptor post_random(int queue, int max_length);
    int length;
    length = $urandom_range(1, max_length);
    if ($urandom_range(0, 3) == 0) length = 256 * $urandom_range(1, max_length / 256 + 1);
    if (length > max_length) length = max_length;
    if ($urandom_range(0, 1) == 0)
      return post_put(queue, length, $urandom_range(0, 4095), $urandom_range(0, 4095), $urandom_range(0, 1));
    return post_get(queue, length, $urandom_range(0, 4095), $urandom_range(0, 4095), $urandom_range(0, 1));
  endfunction

  // Wait for room in a ring
  task automatic wait_space(int queue);
    int cycles;
    cycles = 0;
    while (board.posted[queue].size() >= 15) begin
      core_cycles(8);
      cycles += 8;
      if (cycles > 200000) begin
        board.fail($sformatf("queue %0d never drained", queue));
        board.report_waiting();
        return;
      end
    end
  endtask

  // Wait until every descriptor has retired and every message has arrived
  task automatic wait_idle(real limit_ns, string what);
    realtime start;
    int quiet;
    start = $realtime;
    quiet = 0;
    while (quiet < 200) begin
      core_cycles(8);
      if (board.idle()) quiet += 8;
      else quiet = 0;
      if ($realtime - start > limit_ns) begin
        board.fail($sformatf("%s did not finish within %0.0f ns", what, limit_ns));
        board.report_waiting();
        return;
      end
    end
  endtask

  // Wait until some queues have retired everything
  task automatic wait_queues(logic [15:0] mask, real limit_ns, string what);
    realtime start;
    bit busy;
    start = $realtime;
    forever begin
      busy = 1'b0;
      for (int q = 0; q < 16; q++) if (mask[q] && board.posted[q].size() > 0) busy = 1'b1;
      if (!busy) break;
      core_cycles(16);
      if ($realtime - start > limit_ns) begin
        board.fail($sformatf("%s did not finish within %0.0f ns", what, limit_ns));
        board.report_waiting();
        return;
      end
    end
  endtask

  // Wait out the reset quarantine of the tags
  task automatic wait_quarantine();
    if ($realtime < board.core_quarantine_end + cycles_ns(16)) begin
      board.note($sformatf("waiting %0.1f us for the reset quarantine", (board.core_quarantine_end - $realtime) / 1000.0));
      #(board.core_quarantine_end + cycles_ns(16) - $realtime);
    end
  endtask

  // Offer a raw TLP and count its expected effect
  function automatic void offer_raw(int port, logic [127:0] header, int dwords, meta_t meta, int err_beat);
    rma_tb_tlp tlp;
    tlp = new();
    tlp.header = header;
    for (int i = 0; i < dwords; i++) tlp.payload.push_back($urandom());
    tlp.meta = meta;
    tlp.err_beat = err_beat;
    tlp.tag = int'(header[39:32]);
    board.offer(port, tlp);
  endfunction

  // Offer a window write with chosen enables and flags
  function automatic void offer_window(int offset, int dwords, logic [3:0] first, logic [3:0] last, bit poisoned,
                                       bit err, meta_t meta);
    rma_tb_tlp tlp;
    tlp = new();
    tlp.header = make_header(KIND_MWR, dwords, poisoned, 0, first, last, 0, 0, 0, WINDOW_BASE + longint'(offset));
    for (int i = 0; i < dwords; i++) tlp.payload.push_back($urandom());
    tlp.meta = meta;
    tlp.err_beat = err ? 0 : -1;
    board.offer(HOST, tlp);
  endfunction

  // Leave the reset applied at time zero
  task automatic start_run();
    board.note($sformatf("core period %0.6f ns, seed %0d", period_ns, seed));
    core_cycles(16);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    half_rst_n = 1'b1;
    board.half_reset_rise();
    board.core_reset_rise();
    core_cycles(8);
    armed = 1'b1;
    reg_expect(REG_ID, ID_VALUE, "ID");
  endtask

  // Pulse one reset at a fixed point inside a core cycle
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    board.core_reset_fall();
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    board.core_reset_rise();
  endtask

  task automatic assert_half_reset();
    @(posedge core_clk);
    #(period_ns * 0.3);
    half_rst_n = 1'b0;
    half_epoch++;
    board.half_reset_fall();
  endtask

  task automatic release_half_reset();
    @(posedge half_clk);
    #(period_ns * 0.3);
    half_rst_n = 1'b1;
    board.half_reset_rise();
  endtask

  task automatic finish_run();
    if (board.stale_pieces.size() > 0 && !board.core_in_reset) board.stale_pieces.delete();
    for (int direction = 0; direction < 2; direction++) begin
      foreach (board.pieces[direction][i]) begin
        if (board.pieces[direction][i].state == PIECE_PENDING)
          board.fail($sformatf("write %h+%0d never arrived", board.pieces[direction][i].destination,
                               board.pieces[direction][i].length));
      end
    end
    board.note($sformatf("%0d descriptors retired, %0d host reads, %0d fabric reads, most tags outstanding %0d",
                         board.retired_count, board.reads_issued[HOST], board.reads_issued[FABRIC],
                         board.max_outstanding));
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%10.3f us] %0d errors", $realtime / 1000.0, board.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 250.0;
    #(limit_us * 1000.0);
    board.fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    board.report_waiting();
    $display("BENCH FAIL");
    $finish;
  end

  // Runs
  `include "rma_tb_runs.svh"

  initial begin
    #2;
    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "errors": run_errors();
      "resets": run_resets();
      "registers": run_registers();
      "shift": run_shift();
      default: begin
        board.fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
