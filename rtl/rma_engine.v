// Remote memory access engine

module rma_engine #(
    parameter TAGS = 64
) (
    // clocks, resets and test
    input          core_clk,
    input          half_clk,
    input          scan_clk,
    input          core_rst_n,
    input          half_rst_n,
    input          test_mode,
    input          scan_en,
    input  [23:0]  scan_in,
    output [23:0]  scan_out,

    // host receive
    input  [255:0] hrx_data,
    input  [127:0] hrx_hdr,
    input          hrx_sop,
    input          hrx_eop,
    input          hrx_err,
    input          hrx_valid,
    output         hrx_ready,

    // host transmit
    output [255:0] htx_data,
    output [127:0] htx_hdr,
    output         htx_sop,
    output         htx_eop,
    output         htx_abort,
    output         htx_valid,
    input          htx_ready,
    input  [7:0]   htx_ph_limit,
    input  [11:0]  htx_pd_limit,
    input  [7:0]   htx_nph_limit,

    // fabric receive
    input  [511:0] frx_data,
    input  [127:0] frx_hdr,
    input          frx_sop,
    input          frx_eop,
    input          frx_err,
    input          frx_valid,
    output         frx_ready,

    // fabric transmit
    output [511:0] ftx_data,
    output [127:0] ftx_hdr,
    output         ftx_sop,
    output         ftx_eop,
    output         ftx_abort,
    output         ftx_valid,
    input          ftx_ready,
    input  [7:0]   ftx_ph_limit,
    input  [11:0]  ftx_pd_limit,
    input  [7:0]   ftx_nph_limit,

    // register access
    input  [15:0]  s_axil_awaddr,
    input          s_axil_awvalid,
    output         s_axil_awready,
    input  [31:0]  s_axil_wdata,
    input  [3:0]   s_axil_wstrb,
    input          s_axil_wvalid,
    output         s_axil_wready,
    output [1:0]   s_axil_bresp,
    output         s_axil_bvalid,
    input          s_axil_bready,
    input  [15:0]  s_axil_araddr,
    input          s_axil_arvalid,
    output         s_axil_arready,
    output [31:0]  s_axil_rdata,
    output [1:0]   s_axil_rresp,
    output         s_axil_rvalid,
    input          s_axil_rready
);

    // Scan chains are stitched in the layout flow.
    assign scan_out = 24'b0;

    // Clock roots
    wire clk;
    wire half_root;

    rma_clock_mux u_core_clock_mux (
        .clk_func (core_clk),
        .clk_scan (scan_clk),
        .select   (test_mode),
        .clk_out  (clk)
    );

    rma_clock_mux u_half_clock_mux (
        .clk_func (half_clk),
        .clk_scan (scan_clk),
        .select   (test_mode),
        .clk_out  (half_root)
    );

    // Reset synchronizers
    wire rst;
    wire rst_ahead;
    wire half_rst;

    rma_reset_sync u_core_reset_sync (
        .clk      (clk),
        .rst_n_in (core_rst_n),
        .rst      (rst_ahead)
    );

    // Clear the core two cycles after the synchronizer output rises, and
    // release it with that output. The fabric port samples the output in
    // the half domain, and the delay lets frx_ready fall before the clear.
    reg rst_delay_first;
    reg rst_delay_second;

    always @(posedge clk) begin
        rst_delay_first <= rst_ahead;
        rst_delay_second <= rst_delay_first;
    end

    assign rst = rst_ahead & rst_delay_second;

    rma_reset_sync u_half_reset_sync (
        .clk      (half_root),
        .rst_n_in (half_rst_n),
        .rst      (half_rst)
    );

    // Window writes
    wire         win_valid;
    wire [1:0]   win_kind;
    wire [7:0]   win_index;
    wire [127:0] win_data;
    wire         ring_win_ready;
    wire         split_win_ready;

    // Descriptors
    wire         desc_valid;
    wire         desc_get;
    wire         desc_ready_put;
    wire         desc_ready_get;
    wire [3:0]   desc_queue;
    wire [3:0]   desc_slot;
    wire [127:0] desc_data;

    // Chunks, one bus per direction
    wire         put_chunk_valid;
    wire         put_chunk_ready;
    wire [47:0]  put_chunk_src_addr;
    wire [47:0]  put_chunk_dst_addr;
    wire [8:0]   put_chunk_len;
    wire [3:0]   put_chunk_queue;
    wire [3:0]   put_chunk_slot;
    wire         put_chunk_last;
    wire [3:0]   put_chunk_status;
    wire         put_chunk_irq;
    wire         put_busy;
    wire         get_chunk_valid;
    wire         get_chunk_ready;
    wire [47:0]  get_chunk_src_addr;
    wire [47:0]  get_chunk_dst_addr;
    wire [8:0]   get_chunk_len;
    wire [3:0]   get_chunk_queue;
    wire [3:0]   get_chunk_slot;
    wire         get_chunk_last;
    wire [3:0]   get_chunk_status;
    wire         get_chunk_irq;
    wire         get_busy;

    // Read requests
    wire         hrd_valid;
    wire         hrd_ready;
    wire [47:0]  hrd_addr;
    wire [8:0]   hrd_len;
    wire [5:0]   hrd_tag;
    wire [2:0]   hrd_held_valid;
    wire [17:0]  hrd_held_tag;
    wire         frd_valid;
    wire         frd_ready;
    wire [47:0]  frd_addr;
    wire [8:0]   frd_len;
    wire [5:0]   frd_tag;
    wire [2:0]   frd_held_valid;
    wire [17:0]  frd_held_tag;

    // Fabric completions
    wire         fcpl_valid;
    wire         fcpl_ready;
    wire         fcpl_sop;
    wire         fcpl_eop;
    wire         fcpl_err;
    wire         fcpl_cut;
    wire [127:0] fcpl_hdr;
    wire [255:0] fcpl_data;

    // Release writes toward the host
    wire         hwr_valid;
    wire         hwr_ready;
    wire         hwr_sop;
    wire         hwr_eop;
    wire [255:0] hwr_data;
    wire [47:0]  hwr_addr;
    wire [8:0]   hwr_len;
    wire         hwr_marker;
    wire [3:0]   hwr_queue;
    wire [3:0]   hwr_slot;
    wire [3:0]   hwr_status;
    wire         hwr_irq;

    // Release writes toward the fabric
    wire         fwr_valid;
    wire         fwr_ready;
    wire         fwr_sop;
    wire         fwr_eop;
    wire [255:0] fwr_data;
    wire [47:0]  fwr_addr;
    wire [8:0]   fwr_len;
    wire         fwr_marker;
    wire [3:0]   fwr_queue;
    wire [3:0]   fwr_slot;
    wire [3:0]   fwr_status;
    wire         fwr_irq;

    // Descriptors done
    wire         hdone_valid;
    wire [3:0]   hdone_queue;
    wire [3:0]   hdone_slot;
    wire [3:0]   hdone_status;
    wire         hdone_irq;
    wire         fdone_valid;
    wire [3:0]   fdone_queue;
    wire [3:0]   fdone_slot;
    wire [3:0]   fdone_status;
    wire         fdone_irq;

    // Completion entries and interrupts
    wire         msg_valid;
    wire         msg_ready;
    wire [47:0]  msg_addr;
    wire [2:0]   msg_dwords;
    wire [127:0] msg_data;

    // Register storage
    wire [15:0]  queue_enable;
    wire [63:0]  ring_producer;
    wire [63:0]  ring_consumer;
    wire [15:0]  cpl_timeout;
    wire [639:0] cq_base;
    wire [735:0] msix_addr;
    wire [511:0] msix_data;
    wire [15:0]  msix_mask;
    wire [15:0]  msix_pending;
    wire [63:0]  cq_index;

    // Event counts and port state
    wire         count_win_drop;
    wire         count_rx_drop;
    wire         count_cpl_unexpected;
    wire         count_cpl_wrong_port;
    wire         count_timeout;
    wire         count_frx_drop;
    wire         fabric_down;

    // Host receive
    wire         hcpl_valid;
    wire         hcpl_yield;
    wire         hcpl_sop;
    wire         hcpl_eop;
    wire         hcpl_err;
    wire [127:0] hcpl_hdr;
    wire [255:0] hcpl_data;

    rma_hrx u_hrx (
        .clk             (clk),
        .rst             (rst_ahead),
        .scan_en         (scan_en),
        .hrx_data        (hrx_data),
        .hrx_hdr         (hrx_hdr),
        .hrx_sop         (hrx_sop),
        .hrx_eop         (hrx_eop),
        .hrx_err         (hrx_err),
        .hrx_valid       (hrx_valid),
        .hrx_ready       (hrx_ready),
        .hcpl_valid      (hcpl_valid),
        .hcpl_yield      (hcpl_yield),
        .hcpl_sop        (hcpl_sop),
        .hcpl_eop        (hcpl_eop),
        .hcpl_err        (hcpl_err),
        .hcpl_hdr        (hcpl_hdr),
        .hcpl_data       (hcpl_data),
        .win_valid       (win_valid),
        .win_kind        (win_kind),
        .win_index       (win_index),
        .win_data        (win_data),
        .ring_win_ready  (ring_win_ready),
        .split_win_ready (split_win_ready),
        .count_win_drop  (count_win_drop),
        .count_rx_drop   (count_rx_drop)
    );

    // Descriptor rings
    rma_ring u_ring (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .win_valid      (win_valid),
        .win_kind       (win_kind),
        .win_index      (win_index),
        .win_data       (win_data),
        .ring_win_ready (ring_win_ready),
        .queue_enable   (queue_enable),
        .ring_producer  (ring_producer),
        .ring_consumer  (ring_consumer),
        .desc_valid     (desc_valid),
        .desc_get       (desc_get),
        .desc_ready_put (desc_ready_put),
        .desc_ready_get (desc_ready_get),
        .desc_queue     (desc_queue),
        .desc_slot      (desc_slot),
        .desc_data      (desc_data)
    );

    // Splitter
    rma_split u_split (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .win_valid          (win_valid),
        .win_kind           (win_kind),
        .win_index          (win_index),
        .win_data           (win_data),
        .split_win_ready    (split_win_ready),
        .desc_valid         (desc_valid),
        .desc_get           (desc_get),
        .desc_ready_put     (desc_ready_put),
        .desc_ready_get     (desc_ready_get),
        .desc_queue         (desc_queue),
        .desc_slot          (desc_slot),
        .desc_data          (desc_data),
        .put_chunk_valid    (put_chunk_valid),
        .put_chunk_ready    (put_chunk_ready),
        .put_chunk_src_addr (put_chunk_src_addr),
        .put_chunk_dst_addr (put_chunk_dst_addr),
        .put_chunk_len      (put_chunk_len),
        .put_chunk_queue    (put_chunk_queue),
        .put_chunk_slot     (put_chunk_slot),
        .put_chunk_last     (put_chunk_last),
        .put_chunk_status   (put_chunk_status),
        .put_chunk_irq      (put_chunk_irq),
        .put_busy           (put_busy),
        .get_chunk_valid    (get_chunk_valid),
        .get_chunk_ready    (get_chunk_ready),
        .get_chunk_src_addr (get_chunk_src_addr),
        .get_chunk_dst_addr (get_chunk_dst_addr),
        .get_chunk_len      (get_chunk_len),
        .get_chunk_queue    (get_chunk_queue),
        .get_chunk_slot     (get_chunk_slot),
        .get_chunk_last     (get_chunk_last),
        .get_chunk_status   (get_chunk_status),
        .get_chunk_irq      (get_chunk_irq),
        .get_busy           (get_busy)
    );

    // Tags and completion path
    wire              grant_valid;
    wire [7:0]        grant_tag;
    wire              grant_get;
    wire [8:0]        grant_len;
    wire [7:0]        grant_offset;
    wire [3:0]        grant_status;
    wire              release_put_valid;
    wire [7:0]        release_put_tag;
    wire              release_get_valid;
    wire [7:0]        release_get_tag;
    wire              cpl_done_valid;
    wire [7:0]        cpl_done_tag;
    wire              cpl_done_open;
    wire              timeout_valid;
    wire [7:0]        timeout_tag;
    wire              fail_fabric;
    wire              ctx_read_enable;
    wire [7:0]        ctx_read_tag;
    wire [57:0]       ctx_read_data;

    rma_tag #(
        .TAGS (TAGS)
    ) u_tag (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .put_chunk_valid    (put_chunk_valid),
        .put_chunk_ready    (put_chunk_ready),
        .put_chunk_src_addr (put_chunk_src_addr),
        .put_chunk_dst_addr (put_chunk_dst_addr),
        .put_chunk_len      (put_chunk_len),
        .put_chunk_queue    (put_chunk_queue),
        .put_chunk_slot     (put_chunk_slot),
        .put_chunk_last     (put_chunk_last),
        .put_chunk_status   (put_chunk_status),
        .put_chunk_irq      (put_chunk_irq),
        .put_busy           (put_busy),
        .get_chunk_valid    (get_chunk_valid),
        .get_chunk_ready    (get_chunk_ready),
        .get_chunk_src_addr (get_chunk_src_addr),
        .get_chunk_dst_addr (get_chunk_dst_addr),
        .get_chunk_len      (get_chunk_len),
        .get_chunk_queue    (get_chunk_queue),
        .get_chunk_slot     (get_chunk_slot),
        .get_chunk_last     (get_chunk_last),
        .get_chunk_status   (get_chunk_status),
        .get_chunk_irq      (get_chunk_irq),
        .get_busy           (get_busy),
        .hrd_valid          (hrd_valid),
        .hrd_ready          (hrd_ready),
        .hrd_addr           (hrd_addr),
        .hrd_len            (hrd_len),
        .hrd_tag            (hrd_tag),
        .hrd_held_valid     (hrd_held_valid),
        .hrd_held_tag       (hrd_held_tag),
        .frd_valid          (frd_valid),
        .frd_ready          (frd_ready),
        .frd_addr           (frd_addr),
        .frd_len            (frd_len),
        .frd_tag            (frd_tag),
        .frd_held_valid     (frd_held_valid),
        .frd_held_tag       (frd_held_tag),
        .grant_valid        (grant_valid),
        .grant_tag          (grant_tag),
        .grant_get          (grant_get),
        .grant_len          (grant_len),
        .grant_offset       (grant_offset),
        .grant_status       (grant_status),
        .release_put_valid  (release_put_valid),
        .release_put_tag    (release_put_tag),
        .release_get_valid  (release_get_valid),
        .release_get_tag    (release_get_tag),
        .cpl_done_valid     (cpl_done_valid),
        .cpl_done_tag       (cpl_done_tag),
        .cpl_done_open      (cpl_done_open),
        .timeout_valid      (timeout_valid),
        .timeout_tag        (timeout_tag),
        .fail_fabric        (fail_fabric),
        .ctx_read_enable    (ctx_read_enable),
        .ctx_read_tag       (ctx_read_tag),
        .ctx_read_data      (ctx_read_data),
        .fabric_down        (fabric_down),
        .cpl_timeout        (cpl_timeout)
    );

    // Reassembly and release
    rma_reasm #(
        .TAGS (TAGS)
    ) u_reasm (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .hcpl_valid           (hcpl_valid),
        .hcpl_yield           (hcpl_yield),
        .hcpl_sop             (hcpl_sop),
        .hcpl_eop             (hcpl_eop),
        .hcpl_err             (hcpl_err),
        .hcpl_hdr             (hcpl_hdr),
        .hcpl_data            (hcpl_data),
        .fcpl_valid           (fcpl_valid),
        .fcpl_ready           (fcpl_ready),
        .fcpl_sop             (fcpl_sop),
        .fcpl_eop             (fcpl_eop),
        .fcpl_err             (fcpl_err),
        .fcpl_cut             (fcpl_cut),
        .fcpl_hdr             (fcpl_hdr),
        .fcpl_data            (fcpl_data),
        .grant_valid          (grant_valid),
        .grant_tag            (grant_tag),
        .grant_get            (grant_get),
        .grant_len            (grant_len),
        .grant_offset         (grant_offset),
        .grant_status         (grant_status),
        .release_put_valid    (release_put_valid),
        .release_put_tag      (release_put_tag),
        .release_get_valid    (release_get_valid),
        .release_get_tag      (release_get_tag),
        .cpl_done_valid       (cpl_done_valid),
        .cpl_done_tag         (cpl_done_tag),
        .cpl_done_open        (cpl_done_open),
        .timeout_valid        (timeout_valid),
        .timeout_tag          (timeout_tag),
        .fail_fabric          (fail_fabric),
        .ctx_read_enable      (ctx_read_enable),
        .ctx_read_tag         (ctx_read_tag),
        .ctx_read_data        (ctx_read_data),
        .hwr_valid            (hwr_valid),
        .hwr_ready            (hwr_ready),
        .hwr_sop              (hwr_sop),
        .hwr_eop              (hwr_eop),
        .hwr_data             (hwr_data),
        .hwr_addr             (hwr_addr),
        .hwr_len              (hwr_len),
        .hwr_marker           (hwr_marker),
        .hwr_queue            (hwr_queue),
        .hwr_slot             (hwr_slot),
        .hwr_status           (hwr_status),
        .hwr_irq              (hwr_irq),
        .fwr_valid            (fwr_valid),
        .fwr_ready            (fwr_ready),
        .fwr_sop              (fwr_sop),
        .fwr_eop              (fwr_eop),
        .fwr_data             (fwr_data),
        .fwr_addr             (fwr_addr),
        .fwr_len              (fwr_len),
        .fwr_marker           (fwr_marker),
        .fwr_queue            (fwr_queue),
        .fwr_slot             (fwr_slot),
        .fwr_status           (fwr_status),
        .fwr_irq              (fwr_irq),
        .count_cpl_unexpected (count_cpl_unexpected),
        .count_cpl_wrong_port (count_cpl_wrong_port),
        .count_timeout        (count_timeout)
    );

    // Host transmit
    rma_htx u_htx (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .half_rst      (half_rst),
        .htx_data      (htx_data),
        .htx_hdr       (htx_hdr),
        .htx_sop       (htx_sop),
        .htx_eop       (htx_eop),
        .htx_abort     (htx_abort),
        .htx_valid     (htx_valid),
        .htx_ready     (htx_ready),
        .htx_ph_limit  (htx_ph_limit),
        .htx_pd_limit  (htx_pd_limit),
        .htx_nph_limit (htx_nph_limit),
        .hrd_valid     (hrd_valid),
        .hrd_ready     (hrd_ready),
        .hrd_addr      (hrd_addr),
        .hrd_len       (hrd_len),
        .hrd_tag       (hrd_tag),
        .hrd_held_valid (hrd_held_valid),
        .hrd_held_tag  (hrd_held_tag),
        .hwr_valid     (hwr_valid),
        .hwr_ready     (hwr_ready),
        .hwr_sop       (hwr_sop),
        .hwr_eop       (hwr_eop),
        .hwr_data      (hwr_data),
        .hwr_addr      (hwr_addr),
        .hwr_len       (hwr_len),
        .hwr_marker    (hwr_marker),
        .hwr_queue     (hwr_queue),
        .hwr_slot      (hwr_slot),
        .hwr_status    (hwr_status),
        .hwr_irq       (hwr_irq),
        .msg_valid     (msg_valid),
        .msg_ready     (msg_ready),
        .msg_addr      (msg_addr),
        .msg_dwords    (msg_dwords),
        .msg_data      (msg_data),
        .hdone_valid   (hdone_valid),
        .hdone_queue   (hdone_queue),
        .hdone_slot    (hdone_slot),
        .hdone_status  (hdone_status),
        .hdone_irq     (hdone_irq)
    );

    // Fabric port
    rma_fport u_fport (
        .clk            (clk),
        .rst            (rst),
        .rst_ahead      (rst_ahead),
        .scan_en        (scan_en),
        .half_clk       (half_root),
        .half_rst       (half_rst),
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
        .frd_valid      (frd_valid),
        .frd_ready      (frd_ready),
        .frd_addr       (frd_addr),
        .frd_len        (frd_len),
        .frd_tag        (frd_tag),
        .frd_held_valid (frd_held_valid),
        .frd_held_tag   (frd_held_tag),
        .fcpl_valid     (fcpl_valid),
        .fcpl_ready     (fcpl_ready),
        .fcpl_sop       (fcpl_sop),
        .fcpl_eop       (fcpl_eop),
        .fcpl_err       (fcpl_err),
        .fcpl_cut       (fcpl_cut),
        .fcpl_hdr       (fcpl_hdr),
        .fcpl_data      (fcpl_data),
        .fwr_valid      (fwr_valid),
        .fwr_ready      (fwr_ready),
        .fwr_sop        (fwr_sop),
        .fwr_eop        (fwr_eop),
        .fwr_data       (fwr_data),
        .fwr_addr       (fwr_addr),
        .fwr_len        (fwr_len),
        .fwr_marker     (fwr_marker),
        .fwr_queue      (fwr_queue),
        .fwr_slot       (fwr_slot),
        .fwr_status     (fwr_status),
        .fwr_irq        (fwr_irq),
        .fdone_valid    (fdone_valid),
        .fdone_queue    (fdone_queue),
        .fdone_slot     (fdone_slot),
        .fdone_status   (fdone_status),
        .fdone_irq      (fdone_irq),
        .fabric_down    (fabric_down),
        .count_frx_drop (count_frx_drop)
    );

    // Notifier
    rma_notify u_notify (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .hdone_valid  (hdone_valid),
        .hdone_queue  (hdone_queue),
        .hdone_slot   (hdone_slot),
        .hdone_status (hdone_status),
        .hdone_irq    (hdone_irq),
        .fdone_valid  (fdone_valid),
        .fdone_queue  (fdone_queue),
        .fdone_slot   (fdone_slot),
        .fdone_status (fdone_status),
        .fdone_irq    (fdone_irq),
        .msg_valid    (msg_valid),
        .msg_ready    (msg_ready),
        .msg_addr     (msg_addr),
        .msg_dwords   (msg_dwords),
        .msg_data     (msg_data),
        .cq_base      (cq_base),
        .cq_index     (cq_index),
        .msix_addr    (msix_addr),
        .msix_data    (msix_data),
        .msix_mask    (msix_mask),
        .msix_pending (msix_pending)
    );

    // Registers
    rma_csr u_csr (
        .clk                  (clk),
        .rst                  (rst),
        .half_clk             (half_root),
        .half_rst             (half_rst),
        .scan_en              (scan_en),
        .s_axil_awaddr        (s_axil_awaddr),
        .s_axil_awvalid       (s_axil_awvalid),
        .s_axil_awready       (s_axil_awready),
        .s_axil_wdata         (s_axil_wdata),
        .s_axil_wstrb         (s_axil_wstrb),
        .s_axil_wvalid        (s_axil_wvalid),
        .s_axil_wready        (s_axil_wready),
        .s_axil_bresp         (s_axil_bresp),
        .s_axil_bvalid        (s_axil_bvalid),
        .s_axil_bready        (s_axil_bready),
        .s_axil_araddr        (s_axil_araddr),
        .s_axil_arvalid       (s_axil_arvalid),
        .s_axil_arready       (s_axil_arready),
        .s_axil_rdata         (s_axil_rdata),
        .s_axil_rresp         (s_axil_rresp),
        .s_axil_rvalid        (s_axil_rvalid),
        .s_axil_rready        (s_axil_rready),
        .queue_enable         (queue_enable),
        .ring_producer        (ring_producer),
        .ring_consumer        (ring_consumer),
        .cpl_timeout          (cpl_timeout),
        .cq_base              (cq_base),
        .cq_index             (cq_index),
        .msix_addr            (msix_addr),
        .msix_data            (msix_data),
        .msix_mask            (msix_mask),
        .msix_pending         (msix_pending),
        .count_win_drop       (count_win_drop),
        .count_rx_drop        (count_rx_drop),
        .count_cpl_unexpected (count_cpl_unexpected),
        .count_cpl_wrong_port (count_cpl_wrong_port),
        .count_timeout        (count_timeout),
        .count_frx_drop       (count_frx_drop),
        .fabric_down          (fabric_down)
    );

endmodule
