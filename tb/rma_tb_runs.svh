// Runs of the engine testbench

  // Program every queue and vector
  task automatic setup_all(bit unmask);
    for (int q = 0; q < 16; q++) setup_queue(q, unmask);
  endtask

  // Ring every queue that has new descriptors
  task automatic ring_all();
    for (int q = 0; q < 16; q++) board.doorbell(q);
  endtask

  // Post random descriptors on every queue and wait for them
  task automatic random_wave(int per_queue, int max_length, int scatter_percent, real limit_ns, string what);
    int fragments[$];
    int offsets[$];
    int length;
    int total;
    board.note($sformatf("%s: %0d random descriptors on each queue", what, per_queue));
    for (int i = 0; i < per_queue; i++) begin
      for (int q = 0; q < 16; q++) begin
        wait_space(q);
        if ($urandom_range(99) < scatter_percent) begin
          length = $urandom_range(1, max_length);
          fragments.delete();
          offsets.delete();
          total = 0;
          while (total < length) begin
            fragments.push_back($urandom_range(1, 1500));
            offsets.push_back($urandom_range(0, 4095));
            total += fragments[fragments.size() - 1];
          end

          // Reuse scatter entries only once no descriptor can still read them
          if (scatter_next + fragments.size() > 256) begin
            ring_all();
            wait_idle(limit_ns, what);
            scatter_next = 0;
          end
          void'(post_scatter(q, $urandom_range(1, 2), fragments, offsets, length, $urandom_range(0, 4095),
                             $urandom_range(0, 1)));
        end else begin
          void'(post_random(q, max_length));
        end
      end
      ring_all();
    end
    wait_idle(limit_ns, what);
  endtask

  // Workload run

  task automatic run_workload();
    realtime steady_start;
    realtime steady_end;
    real aligned;
    real unaligned;
    int tags;
    board.latency_ns[HOST] = 600.0;
    board.interleave[HOST] = 2;
    board.credit_buffer[HOST] = '{32, 1024, 64};
    board.credit_buffer[FABRIC] = '{64, 2048, 32};
    start_run();

    // Post both phases while the tags drain
    setup_all(1'b0);
    board.note("posting 48 aligned 4 KB puts on queues 0-7 and 48 at offset 0x10 on queues 8-15");
    for (int i = 0; i < 6; i++) begin
      for (int q = 0; q < 8; q++) void'(post_put(q, 4096, 0, 0, 1'b0));
      for (int q = 8; q < 16; q++) void'(post_put(q, 4096, 16'h10, 0, 1'b0));
    end
    ring_all();
    enable_queues(16'h00FF);
    wait_quarantine();

    // Measure aligned sources
    board.note("aligned phase running");
    wait_queues(16'h00FF, 40000.0, "aligned puts");
    aligned = board.put_gbps(24 * 1024, 48 * 4096 - 24 * 1024);
    steady_start = board.window_start;
    steady_end = board.window_end;
    tags = $countones(board.tags_seen);
    board.note($sformatf("aligned puts: %0.1f Gb/s, %0d tags used, %0d outstanding at most", aligned, tags,
                         board.max_outstanding));

    // Measure sources at offset 0x10
    board.put_bytes = 0;
    board.put_sample_time.delete();
    board.put_sample_bytes.delete();
    enable_queues(16'hFF00);
    board.note("unaligned phase running");
    wait_idle(40000.0, "unaligned puts");
    unaligned = board.put_gbps(24 * 1024, 48 * 4096 - 24 * 1024);
    board.note($sformatf("puts from offset 0x10: %0.1f Gb/s", unaligned));

    $display("FIGURE put_gbps %0.1f", aligned);
    $display("FIGURE tags %0d", tags);
    $display("FIGURE put_unaligned_gbps %0.1f", unaligned);
    $display("FIGURE steady_start_ns %0.0f", steady_start);
    $display("FIGURE steady_end_ns %0.0f", steady_end);
    if (aligned < 200.0 * real'(tags) / 64.0)
      board.fail($sformatf("aligned put throughput %0.1f Gb/s is below %0.1f Gb/s for %0d tags", aligned,
                           200.0 * real'(tags) / 64.0, tags));
    check_counters("workload");
    check_rings("workload");
  endtask

  // Unaligned addresses, 4 KB crossings and scatter lists
  task automatic unaligned_phase();
    rma_tb_descriptor descriptor;
    longint unsigned destination[$];
    longint unsigned source;
    int fragments[$];
    int offsets[$];

    // Scatter lists with fragment ends off 256-byte boundaries
    board.note("posting scatter lists, 4 KB crossings and short transfers");
    fragments = '{1000, 3096};
    offsets = '{0, 0};
    void'(post_scatter(0, 2, fragments, offsets, 4096, 0, 1'b1));
    void'(post_scatter(0, 1, fragments, offsets, 4096, 0, 1'b1));
    fragments = '{300, 77, 1, 700, 5000};
    offsets = '{13, 250, 4095, 3, 2000};
    void'(post_scatter(1, 2, fragments, offsets, 3000, 129, 1'b0));
    void'(post_scatter(1, 1, fragments, offsets, 3000, 129, 1'b0));

    // Transfers across 4 KB and of a few bytes
    void'(post_put(2, 5000, 4000, 3990, 1'b1));
    void'(post_get(2, 5000, 3990, 4000, 1'b1));
    for (int length = 1; length <= 9; length++) begin
      void'(post_put(3, length, 4096 - length / 2 - 1, 255 - length / 3, 1'b0));
      void'(post_get(4, length, 255 - length / 3, 4096 - length / 2 - 1, 1'b0));
    end
    void'(post_put(5, 65535, 7, 9, 1'b1));
    void'(post_get(6, 20000, 4093, 2, 1'b1));
    ring_all();
    wait_idle(80000.0, "directed unaligned transfers");

    // Rewrite the same destinations from new sources
    board.note("rewriting destinations with new data through reused slots and tags");
    for (int i = 0; i < 8; i++) begin
      descriptor = post_put(7 + i % 4, 1500 + 37 * i, 11 * i, 5 * i, 1'b0);
      destination.push_back(descriptor.remote_address);
    end
    ring_all();
    wait_idle(40000.0, "first writes");
    for (int i = 0; i < 8; i++) begin
      source = allocate(PUT_SOURCE, 1500 + 37 * i, 200 + i);
      void'(board.post(7 + i % 4, 1, 1'b0, 1'b0, 1500 + 37 * i, source, destination[i]));
    end
    ring_all();
    wait_idle(40000.0, "rewrites");

    // Random lengths, offsets and scatter lists
    random_wave(3, 9000, 30, 80000.0, "random unaligned wave");
  endtask

  // A get beside puts whose host completions come back to back, so that hrx_
  // carries a beat in every cycle for longer than the timeout
  task automatic get_beside_full_rate_puts();
    rma_tb_descriptor get;
    board.note("eight 64 KB puts answered by back-to-back 256-byte completions, and a 1 KB get after 2000 cycles");
    set_timeout(16'h10);
    board.latency_ns[HOST] = cycles_ns(60);
    board.latency_ns[FABRIC] = cycles_ns(10);
    board.jitter_ns = '{0.0, 0.0};
    board.interleave = '{2, 2};
    board.random_split_percent = '{0, 0};
    board.reorder_percent = '{0, 0};
    board.gap_percent = '{0, 0};
    board.ready_percent = '{100, 100};
    board.split_bytes[HOST] = 256;
    board.credit_buffer[HOST] = '{64, 2048, 64};
    board.credit_buffer[FABRIC] = '{64, 2048, 64};
    board.credit_delay_ns = '{40.0, 40.0};
    for (int i = 0; i < 2; i++) for (int q = 0; q < 4; q++) void'(post_put(q, 65535, 0, 0, 1'b0));
    ring_all();
    core_cycles(2000);
    get = post_read(GET, 4, 1024);
    wait_idle(60000.0, "get beside full-rate puts");
    board.split_bytes[HOST] = 64;
  endtask

  // Mixed run
  task automatic run_mixed();
    longint reads_before;
    longint reads_after;
    scan_running = 1'b1;
    board.random_window_bits = 1'b1;
    board.latency_ns = '{400.0, 300.0};
    board.jitter_ns = '{200.0, 300.0};
    board.interleave = '{2, 3};
    board.random_split_percent = '{30, 30};
    board.reorder_percent = '{50, 50};
    board.gap_percent = '{10, 10};
    board.ready_percent = '{80, 90};
    board.credit_buffer[HOST] = '{16, 256, 16};
    board.credit_delay_ns[HOST] = 60.0;
    start_run();
    setup_all(1'b1);
    enable_queues(16'hFFFF);

    // Gets of every size and alignment
    board.note("posting 3 gets on each queue");
    for (int i = 0; i < 3; i++) begin
      for (int q = 0; q < 16; q++)
        void'(post_get(q, $urandom_range(1, 6000), $urandom_range(0, 4095), $urandom_range(0, 4095),
                       $urandom_range(0, 1)));
    end
    ring_all();
    wait_quarantine();
    wait_idle(60000.0, "gets");
    unaligned_phase();

    // Stall get data behind withheld host credits while puts wait
    board.note("withholding host posted credits with gets on queues 0-7 and puts on queues 8-15");
    board.credit_hold[HOST] = '{1, 1, 0};
    for (int i = 0; i < 2; i++) for (int q = 0; q < 8; q++) void'(post_get(q, 2048, 0, 0, 1'b0));
    for (int i = 0; i < 2; i++) for (int q = 8; q < 16; q++) void'(post_put(q, 4096, 0, 0, 1'b0));
    ring_all();
    core_cycles(3000);
    reads_before = board.reads_issued[HOST];
    core_cycles(4000);
    reads_after = board.reads_issued[HOST];
    board.note($sformatf("puts issued %0d reads while host posted credits were withheld", reads_after - reads_before));
    if (reads_after - reads_before < 16)
      board.fail($sformatf("puts issued only %0d reads in 4000 cycles while gets waited on host credits",
                           reads_after - reads_before));
    board.credit_hold[HOST] = '{0, 0, 0};
    wait_idle(80000.0, "withheld credits");
    get_beside_full_rate_puts();

    check_counters("mixed");
    check_rings("mixed");
  endtask

  // Clear every counter with no event near and read it back
  task automatic clear_counters(string when);
    for (int c = 0; c < COUNTERS; c++) begin
      reg_write(REG_WIN_DROP + 16'(4 * c), $urandom() | 32'h1);
      board.count_min[c] = 0;
      board.count_max[c] = 0;
    end
    check_counters(when);
  endtask

  // Alternate host-reported and fabric-reported retires through every slot
  task automatic status_sweep();
    localparam int FIRST_ENTRY = 128;
    int pass;
    int slot;
    board.note("sweeping every slot twice with failing gets and short puts in turn");
    board.write_scatter(FIRST_ENTRY, allocate(GET_DESTINATION, 64, 0), 64);
    board.write_scatter(FIRST_ENTRY + 1, allocate(GET_DESTINATION, 64, 0), 0);
    for (int round = 0; round < 4; round++) begin
      for (int q = 0; q < 16; q++) begin
        for (int i = 0; i < 8; i++) begin
          pass = (8 * round + i) / 16;
          slot = board.next_slot[q];

          // Get with status 5 on one slot parity, put with status 0 on the other
          if ((slot + pass) % 2 == 0)
            void'(board.post(q, 2, pass == 0, 1'b1, 100, FIRST_ENTRY,
                             allocate(GET_SOURCE, 100, $urandom_range(0, 255))));
          else
            void'(post_put(q, 4, $urandom_range(0, 255), $urandom_range(0, 255), pass == 1));
        end
      end
      ring_all();
      wait_idle(40000.0, "slot sweep");
    end
  endtask

  // Errors run
  task automatic run_errors();
    rma_tb_descriptor descriptor;
    int fragments[$];
    int offsets[$];
    board.latency_ns = '{150.0, 150.0};
    board.interleave = '{2, 2};
    board.credit_buffer[HOST] = '{32, 1024, 64};
    start_run();
    set_timeout(16);
    setup_all(1'b1);
    enable_queues(16'hFFFF);

    // Window writes that must be dropped and counted
    board.note("offering window writes that must be dropped");
    descriptor = post_put(0, 700, 5, 6, 1'b1);
    offer_window(16'h0000, 2, 4'hF, 4'hF, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h0008, 2, 4'hF, 4'hF, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h0008, 4, 4'hF, 4'hF, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h0000, 4, 4'h7, 4'hF, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h0000, 4, 4'hF, 4'hE, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h0000, 8, 4'hF, 4'hF, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h0000, 4, 4'hF, 4'hF, 1'b1, 1'b0, META_WINDOW_DROP);
    offer_window(16'h0000, 4, 4'hF, 4'hF, 1'b0, 1'b1, META_WINDOW_DROP);
    offer_window(16'h1028, 1, 4'hF, 4'h0, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h1030, 4, 4'hF, 4'hF, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h1034, 2, 4'hF, 4'hF, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h2000, 2, 4'hF, 4'hF, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h2004, 1, 4'h3, 4'h0, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h2040, 1, 4'hF, 4'h0, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h3000, 1, 4'hF, 4'h0, 1'b0, 1'b0, META_WINDOW_DROP);
    offer_window(16'h3FFC, 1, 4'hF, 4'h0, 1'b0, 1'b0, META_WINDOW_DROP);
    board.doorbell(0);

    // Other TLPs that must be dropped and counted
    board.note("offering TLPs of other kinds and completions nobody asked for");
    offer_raw(HOST, make_header(KIND_MRD, 1, 1'b0, 0, 4'hF, 4'h0, 3, 0, 0, 64'h1234_5670), 0, META_RX_DROP, -1);
    offer_raw(HOST, make_header(8'h30, 2, 1'b0, 0, 4'hF, 4'hF, 0, 0, 0, 64'h1234_5670), 2, META_RX_DROP, -1);
    offer_raw(HOST, make_header(8'h04, 1, 1'b0, 0, 4'hF, 4'h0, 0, 0, 0, 64'h40), 1, META_RX_DROP, -1);
    offer_raw(FABRIC, make_header(KIND_MWR, 4, 1'b0, 0, 4'hF, 4'hF, 0, 0, 0, 64'h8000), 4, META_FRX_DROP, -1);
    offer_raw(FABRIC, make_header(KIND_MRD, 1, 1'b0, 0, 4'hF, 4'h0, 7, 0, 0, 64'h8000), 0, META_FRX_DROP, -1);
    offer_raw(FABRIC, make_header(8'h30, 20, 1'b0, 0, 4'hF, 4'hF, 0, 0, 0, 64'h8000), 20, META_FRX_DROP, -1);
    offer_raw(HOST, make_header(KIND_CPLD, 16, 1'b0, 0, 4'h0, 4'h0, 5, 64, 0, 0), 16, META_UNEXPECTED, -1);
    offer_raw(HOST, make_header(KIND_CPL, 0, 1'b0, CPL_ABORT, 4'h0, 4'h0, 63, 8, 0, 0), 0, META_UNEXPECTED, -1);
    offer_raw(FABRIC, make_header(KIND_CPLD, 20, 1'b0, 0, 4'h0, 4'h0, 9, 80, 0, 0), 20, META_UNEXPECTED, -1);
    offer_raw(HOST, make_header(KIND_CPLD, 1, 1'b0, 0, 4'h0, 4'h0, 200, 4, 0, 0), 1, META_UNEXPECTED, -1);
    core_cycles(400);
    check_counters("drops during the reset quarantine");
    board.note("clearing every counter while idle");
    clear_counters("counters cleared while idle");

    // Reads that fail in every way
    board.note("posting reads that fail");
    descriptor = post_put(1, 1024, 0, 0, 1'b1);
    descriptor.fate[1] = FATE_POISONED;
    descriptor = post_get(2, 1024, 0, 0, 1'b1);
    descriptor.fate[2] = FATE_POISONED;
    descriptor = post_put(3, 512, 0, 0, 1'b0);
    descriptor.fate[0] = FATE_ERR_FLAG;
    descriptor = post_get(4, 512, 0, 0, 1'b0);
    descriptor.fate[1] = FATE_ERR_FLAG;
    descriptor = post_put(5, 768, 0, 0, 1'b0);
    descriptor.fate[2] = FATE_UNSUPPORTED;
    descriptor = post_get(5, 256, 0, 0, 1'b0);
    descriptor.fate[0] = FATE_ABORT;
    descriptor = post_put(5, 300, 100, 0, 1'b0);
    descriptor.fate[1] = FATE_RETRY;
    descriptor = post_put(6, 1024, 0, 0, 1'b1);
    descriptor.fate[0] = FATE_DROPPED;
    descriptor.fate[2] = FATE_POISONED;
    descriptor = post_get(7, 1024, 0, 0, 1'b1);
    descriptor.fate[1] = FATE_LATE;
    descriptor = post_put(7, 512, 0, 0, 1'b1);
    descriptor.fate[0] = FATE_LATE;
    descriptor = post_put(8, 1024, 0, 0, 1'b0);
    descriptor.fate[3] = FATE_WRONG_PORT;
    descriptor = post_get(8, 512, 0, 0, 1'b0);
    descriptor.fate[0] = FATE_WRONG_PORT;

    // Bad descriptors and scatter lists
    void'(board.post(9, 3, 1'b1, 1'b0, 100, 64'h1000_0000_0000, 64'h3000_0000_0000));
    void'(board.post(9, 0, 1'b0, 1'b0, 100, 64'h1000_0000_0000, 64'h3000_0000_0000));
    void'(board.post(9, 1, 1'b0, 1'b0, 0, 64'h1000_0000_0000, 64'h3000_0000_0000));
    void'(post_get(9, 64, 0, 0, 1'b1));
    fragments = '{600, 0, 500};
    offsets = '{0, 0, 0};
    void'(post_scatter(10, 2, fragments, offsets, 1100, 0, 1'b0));
    fragments = '{0};
    offsets = '{0};
    void'(post_scatter(11, 1, fragments, offsets, 100, 0, 1'b0));
    scatter_next = 254;
    fragments = '{100, 100};
    offsets = '{0, 0};
    void'(post_scatter(11, 1, fragments, offsets, 500, 0, 1'b0));
    for (int i = 0; i < 3; i++) begin
      void'(post_put(12, 333, 1, 2, 1'b1));
      void'(post_get(12, 333, 3, 4, 1'b1));
    end
    ring_all();
    wait_quarantine();
    wait_idle(40000.0, "failing reads");
    check_counters("failing reads");
    status_sweep();
    check_counters("slot sweep");

    // Time out a read on every tag
    board.note("dropping 80 reads so that every tag times out");
    board.tags_seen = '0;
    for (int q = 0; q < 5; q++) begin
      descriptor = post_put(q, 4096, 0, 0, 1'b1);
      foreach (descriptor.fate[i]) descriptor.fate[i] = FATE_DROPPED;
    end
    ring_all();
    wait_idle(40000.0, "timeouts on every tag");
    if ($countones(board.tags_seen) < board.tag_count)
      board.fail($sformatf("only %0d tags were used before the timeouts", $countones(board.tags_seen)));
    check_counters("timeouts on every tag");

    // A late first split must not free its tag while every tag is busy
    board.note("timing out a read under full load and sending only its first split late");
    board.latency_ns = '{600.0, 600.0};
    set_timeout(48);
    descriptor = post_put(0, 1024, 0, 0, 1'b1);
    descriptor.fate[1] = FATE_FIRST_LATE;

    // Late splits in reverse order, and an error ahead of earlier splits
    board.note("sending late splits last-first and error completions ahead of earlier splits");
    descriptor = post_put(1, 1024, 0, 0, 1'b1);
    descriptor.fate[2] = FATE_LATE_REVERSED;
    descriptor = post_get(2, 1024, 0, 0, 1'b1);
    descriptor.fate[1] = FATE_LATE_REVERSED;
    descriptor = post_put(3, 1024, 0, 0, 1'b1);
    descriptor.fate[1] = FATE_ERROR_AHEAD;
    descriptor = post_get(4, 1024, 0, 0, 1'b1);
    descriptor.fate[2] = FATE_ERROR_AHEAD;
    descriptor = post_put(5, 2048, 64, 0, 1'b1);
    descriptor.fate[3] = FATE_ERROR_AHEAD;
    descriptor.fate[5] = FATE_LATE_REVERSED;
    for (int i = 0; i < 14; i++) for (int q = 13; q < 16; q++) void'(post_put(q, 4096, 0, 0, 1'b0));
    for (int i = 0; i < 14; i++) void'(post_get(12, 4096, 0, 0, 1'b0));
    ring_all();
    wait_idle(80000.0, "late first split");
    check_counters("late first split");

    // Tags of reads that failed on their last byte come back at once
    board.note("failing reads on their last completion, then loading every tag");
    board.latency_ns = '{1000.0, 1000.0};
    set_timeout(TIMEOUT_RESET);
    for (int q = 0; q < 8; q++) begin
      descriptor = post_put(q, 1024, 0, 0, 1'b0);
      descriptor.fate[q % 4] = (q < 4) ? FATE_POISONED : FATE_UNSUPPORTED;
      descriptor = post_get(8 + q, 1024, 0, 0, 1'b0);
      descriptor.fate[q % 4] = (q < 4) ? FATE_ABORT : FATE_ERR_FLAG;
    end
    ring_all();
    wait_idle(40000.0, "reads failing on their last completion");
    board.max_outstanding = 0;
    for (int i = 0; i < 3; i++) for (int q = 0; q < 8; q++) void'(post_put(q, 4096, 0, 0, 1'b0));
    ring_all();
    wait_idle(60000.0, "full load after failed reads");
    board.note($sformatf("%0d tags in use at once after the failed reads", board.max_outstanding));
    if (board.max_outstanding < board.tag_count)
      board.fail($sformatf("only %0d tags were in use at once after reads that failed on their last byte",
                           board.max_outstanding));
    check_counters("late first split and full load");
    first_splits_fail();
    reads_near_timeout();
    requests_held_at_port();
    check_rings("errors");
  endtask

  // Post one 256-byte read from an aligned source on a queue and start it
  function automatic rma_tb_descriptor post_read(int direction, int queue, int length);
    rma_tb_descriptor descriptor;
    if (direction == PUT) descriptor = post_put(queue, length, 0, 0, 1'b0);
    else descriptor = post_get(queue, length, 0, 0, 1'b0);
    board.doorbell(queue);
    return descriptor;
  endfunction

  // Tag of the last read that a descriptor issued
  function automatic int read_tag(rma_tb_descriptor descriptor);
    for (int tag = 0; tag < 64; tag++)
      if (board.reads[tag].valid && board.reads[tag].descriptor == descriptor.id &&
          board.reads[tag].read_index == descriptor.issued - 1)
        return tag;
    return -1;
  endfunction

  // A read whose first split is poisoned or err-marked while its other splits
  // are still coming, and a second read posted before they arrive
  task automatic first_split_fails(int direction, fate_t fate, int second_split);
    rma_tb_descriptor first;
    rma_tb_descriptor second;
    int port;
    port = (direction == PUT) ? HOST : FABRIC;
    board.note($sformatf("%s of 256 bytes with a %s first split, then a second read answered in %0d-byte splits",
                         direction == PUT ? "put" : "get", fate == FATE_POISONED_FIRST ? "poisoned" : "err-marked",
                         second_split));
    board.split_bytes[port] = 64;
    board.latency_ns[port] = cycles_ns(10);
    board.rest_delay_cycles[port] = '{190, 190};
    first = post_read(direction, 0, 256);
    first.fate[0] = fate;
    while (first.issued == 0) @(posedge core_clk);

    // Answer the second read after the rest of the first
    board.latency_ns[port] = cycles_ns(300);
    board.split_bytes[port] = second_split;
    core_cycles(30);
    second = post_read(direction, 1, 256);
    wait_idle(20000.0, "reads after a failed first split");
    board.split_bytes[port] = 64;
  endtask

  task automatic first_splits_fail();
    rma_tb_descriptor descriptor;
    board.note("failing the first split of reads whose other splits still come");
    set_timeout(16'h40);
    board.latency_ns = '{150.0, 150.0};
    board.interleave = '{2, 2};
    first_split_fails(PUT, FATE_POISONED_FIRST, 64);
    first_split_fails(PUT, FATE_ERR_FIRST, 256);
    first_split_fails(GET, FATE_POISONED_FIRST, 64);
    first_split_fails(GET, FATE_ERR_FIRST, 256);
    check_counters("failed first splits");

    // The same under load, with the other splits 200 to 600 cycles late
    board.note("failing first splits under load, with the other splits 200 to 600 cycles late");
    board.latency_ns = '{600.0, 600.0};
    board.rest_delay_cycles = '{'{200, 600}, '{200, 600}};
    for (int i = 0; i < 2; i++) begin
      for (int q = 0; q < 8; q++) begin
        descriptor = post_put(q, 4096, 0, 0, 1'b0);
        descriptor.fate[$urandom_range(0, 15)] = (q % 2) ? FATE_ERR_FIRST : FATE_POISONED_FIRST;
        descriptor = post_get(8 + q, 2048, 0, 0, 1'b0);
        descriptor.fate[$urandom_range(0, 7)] = (q % 2) ? FATE_POISONED_FIRST : FATE_ERR_FIRST;
      end
    end
    ring_all();
    wait_idle(60000.0, "failed first splits under load");
    check_counters("failed first splits under load");
  endtask

  // Single reads answered around their timeout, with TIMEOUT read after each
  task automatic reads_near_timeout();
    rma_tb_descriptor descriptor;
    int direction;
    int delay;
    int length;
    int offset;
    board.note("answering single reads 50 to 65 cycles after the request, with a timeout of 64 cycles");
    set_timeout(1);
    board.jitter_ns = '{0.0, 0.0};
    for (int i = 0; i < 48; i++) begin
      direction = (i < 32) ? PUT : GET;
      delay = 50 + i % 16;
      board.latency_ns[direction == PUT ? HOST : FABRIC] = cycles_ns(delay);
      length = $urandom_range(1, 32);
      offset = 256 * $urandom_range(0, 15) + $urandom_range(0, 256 - length);
      if (direction == PUT) descriptor = post_put(i % 16, length, offset, 0, 1'b0);
      else descriptor = post_get(i % 16, length, offset, 0, 1'b0);
      descriptor.fate[0] = FATE_NEAR_TIMEOUT;
      board.doorbell(i % 16);
      wait_idle(20000.0, "read near its timeout");
      core_cycles(300);
      check_counters($sformatf("%s answered %0d cycles after its request", direction == PUT ? "put" : "get", delay));
    end
    set_timeout(16);
  endtask

  // Let the reads of one descriptor leave one at a time, 300 to 700 cycles
  // apart, by non-posted credits on htx_ and by ftx_ready on ftx_
  task automatic release_one_by_one(rma_tb_descriptor descriptor);
    int port;
    int issued;
    port = (descriptor.direction == PUT) ? HOST : FABRIC;
    while (descriptor.issued < descriptor.read_length.size() && board.posted[descriptor.queue].size() > 0) begin
      core_cycles($urandom_range(300, 700));
      issued = descriptor.issued;
      if (port == HOST) board.credit_hold[HOST][2] = 1'b0;
      else board.ready_percent[FABRIC] = 100;
      for (int cycles = 0; cycles < 200 && descriptor.issued == issued; cycles++) @(posedge core_clk);
      if (port == HOST) board.credit_hold[HOST][2] = 1'b1;
      else board.ready_percent[FABRIC] = 0;
    end
  endtask

  // Reads held at the port past their timeout and drain
  task automatic requests_held_at_port();
    rma_tb_descriptor descriptor;
    board.note("holding the reads of a 3 KB put at htx_ with one non-posted credit, 300 to 700 cycles apart");
    set_timeout(1);
    for (int port = 0; port < 2; port++) begin
      board.latency_ns[port] = cycles_ns(8);
      board.jitter_ns[port] = cycles_ns(4);
    end
    board.requests_held = '{1, 1};
    board.credit_buffer[HOST][2] = 1;
    board.credit_hold[HOST][2] = 1'b1;
    descriptor = post_read(PUT, 0, 12 * 256);
    release_one_by_one(descriptor);
    board.credit_hold[HOST][2] = 1'b0;
    wait_idle(20000.0, "put with reads held at the port");
    board.credit_buffer[HOST][2] = 64;
    check_counters("put with reads held at the port");

    board.note("holding the reads of a 3 KB get at ftx_ with ftx_ready, 300 to 700 cycles apart");
    board.ready_percent[FABRIC] = 0;
    descriptor = post_read(GET, 1, 12 * 256);
    release_one_by_one(descriptor);
    board.ready_percent[FABRIC] = 100;
    wait_idle(20000.0, "get with reads held at the port");
    board.requests_held = '{0, 0};
    board.jitter_ns = '{0.0, 0.0};
    set_timeout(16);
    check_counters("get with reads held at the port");
  endtask

  // Reset run

  bit reader_running;
  bit reader_done;
  int reader_slverr;
  int reader_okay;

  // Read ID without pause, across resets
  task automatic keep_reading(logic [15:0] address, logic [31:0] expected, bit core_only);
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    realtime start;
    reader_slverr = 0;
    reader_okay = 0;
    reader_done = 1'b0;
    while (reader_running) begin
      start = $realtime;
      axil_read(address, value, response, dropped);
      if (dropped) continue;
      if (response == 2'b00) begin
        reader_okay++;
        if (value !== expected) board.fail($sformatf("register %h read %h during a reset, expected %h", address, value,
                                                     expected));
      end else if (response == 2'b10) begin
        reader_slverr++;
        if (!core_only || $realtime < board.core_fall_time ||
            (!board.core_in_reset && board.core_rise_time > board.core_fall_time &&
             start > board.core_rise_time + cycles_ns(64)))
          board.fail($sformatf("register %h read got SLVERR outside a core reset", address));
      end else begin
        board.fail($sformatf("register %h read got response %0d", address, response));
      end
    end
    reader_done = 1'b1;
  endtask

  // Wait for a moment with TLPs open on both transmit ports
  // Ask for three beats still to go, because the monitors count a beat after
  // its edge and one more can be taken before ready falls. With two, the
  // beat held at the reset can be the last one, which is not aborted.
  task automatic wait_open(bit both, int limit);
    int cycles;
    cycles = 0;
    while (!(u_host.open && u_host.expected_beats - u_host.beat_count >= 3 &&
             (!both || (u_fabric.open && u_fabric.expected_beats - u_fabric.beat_count >= 3))) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    board.note($sformatf("transmit ports open: host %0d fabric %0d, %0d reads outstanding", u_host.open,
                         u_fabric.open, board.outstanding));
  endtask

  // Cut a get's fabric completion with a half reset, some core cycles from the
  // edge that takes its first beat, then start a put and a get
  task automatic cut_fabric_completion(int split_bytes, int offset);
    rma_tb_descriptor get;
    int tag;
    board.split_bytes[FABRIC] = split_bytes;
    get = post_read(GET, 8, 256);
    while (get.issued == 0) @(posedge core_clk);
    tag = read_tag(get);
    if (split_bytes < 256) u_fabric.defer_rest(tag, $realtime + cycles_ns(offset + 240));

    // Find the half edge that takes the first beat
    while (!(u_fabric.rx_valid && u_fabric.rx_sop && u_fabric.busy && u_fabric.sending.tag == tag))
      @(posedge core_clk);
    if (offset >= 0) begin
      @(posedge half_clk);
      repeat (offset) @(posedge core_clk);
    end
    #(period_ns * 0.3);
    half_rst_n = 1'b0;
    half_epoch++;
    board.half_reset_fall();
    core_cycles(20);
    release_half_reset();

    // Start new reads while the splits are due, some cycles apart so that one
    // of them meets the moment the tag would come free
    for (int i = 0; i < 4; i++) begin
      void'(post_read(PUT, 0, 256));
      core_cycles(30);
    end
    void'(post_read(GET, 9, 256));
    wait_idle(20000.0, "reads after a cut fabric completion");
    board.split_bytes[FABRIC] = 64;
  endtask

  task automatic cut_fabric_completions();
    board.note("cutting fabric completions with half resets around their first beat");
    set_timeout(16'h20);
    board.latency_ns[HOST] = 300.0;
    board.latency_ns[FABRIC] = cycles_ns(10);
    board.ready_percent = '{100, 100};
    for (int split = 64; split <= 256; split *= 2)
      for (int offset = -1; offset <= 5; offset++) cut_fabric_completion(split, offset);
    set_timeout(64);
    board.latency_ns = '{300.0, 500.0};
    board.ready_percent = '{90, 50};
    check_counters("after the cut fabric completions");
  endtask

  // Pulse the core reset alone while fabric TLPs are offered, falling either
  // just after a half edge or one core cycle later
  task automatic core_reset_beside_frx(bit after_half_edge);
    string when;
    if (after_half_edge) when = "just after";
    else when = "one core cycle after";
    board.note($sformatf("core reset alone beside frx_ traffic, falling %s a half edge", when));
    for (int i = 0; i < 8; i++)
      offer_raw(FABRIC, make_header(KIND_MWR, 64, 1'b0, 0, 4'hF, 4'hF, 0, 0, 0, 64'h8000 + 256 * i), 64,
                META_FRX_DROP, -1);
    while (!u_fabric.rx_valid) @(posedge core_clk);
    @(posedge half_clk);
    if (!after_half_edge) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    board.core_reset_fall();
    core_cycles(16);
    release_core_reset();
    core_cycles(100);
  endtask

  // Tag of an MRd offered at a transmit port, or -1
  function automatic int offered_read(int port);
    if (port == HOST && u_host.tx_valid && u_host.tx_sop && u_host.tx_hdr[7:0] == KIND_MRD)
      return int'(u_host.tx_hdr[39:32]);
    if (port == FABRIC && u_fabric.tx_valid && u_fabric.tx_sop && u_fabric.tx_hdr[7:0] == KIND_MRD)
      return int'(u_fabric.tx_hdr[39:32]);
    return -1;
  endfunction

  // Wait for the first read of each new descriptor, and fail where it takes
  // a tag whose held MRd has not left or drained
  task automatic wait_new_reads(rma_tb_descriptor held[2], int held_tag[2], rma_tb_descriptor fresh[2],
                                inout realtime drain_end[2], output int tag[2]);
    string names[2];
    names = '{"htx_", "ftx_"};
    tag = '{-1, -1};
    for (int cycles = 0; cycles < 4000 && (tag[HOST] < 0 || tag[FABRIC] < 0); cycles++) begin
      @(posedge core_clk);
      for (int side = 0; side < 2; side++)
        if (held[side].issued > 0 && drain_end[side] > $realtime + 2.0 * board.timeout_ns())
          drain_end[side] = $realtime + 2.0 * board.timeout_ns();
      for (int port = 0; port < 2; port++) begin
        if (tag[port] >= 0 || fresh[port].issued == 0) continue;
        tag[port] = read_tag(fresh[port]);
        for (int side = 0; side < 2; side++)
          if (tag[port] == held_tag[side] && $realtime < drain_end[side])
            board.fail($sformatf("tag %0d reused on %s before the MRd held at %s across the core reset drained",
                                 tag[port], names[port], names[side]));
      end
    end
    if (tag[HOST] < 0 || tag[FABRIC] < 0) board.fail("the reads after the core reset did not leave");
  endtask

  // Hold a put's MRd at htx_ and a get's MRd at ftx_ across a core reset and
  // past the reset quarantine. New reads posted before they leave must not
  // take their tags, and the old completions are dropped.
  task automatic reads_held_across_core_reset();
    rma_tb_descriptor held[2];
    rma_tb_descriptor fresh[2];
    int held_tag[2];
    int tag[2];
    realtime drain_end[2];
    realtime last_drain;
    int split_bytes[2];
    logic [31:0] value;
    string names[2];
    names = '{"htx_", "ftx_"};
    board.note("holding a put's MRd at htx_ and a get's MRd at ftx_ across a core reset");
    board.latency_ns[HOST] = cycles_ns(10);
    board.latency_ns[FABRIC] = cycles_ns(10);
    board.jitter_ns = '{0.0, 0.0};
    board.ready_percent = '{0, 0};
    split_bytes = board.split_bytes;
    board.split_bytes = '{256, 256};
    held[HOST] = post_read(PUT, 0, 256);
    held[FABRIC] = post_read(GET, 8, 256);
    for (int cycles = 0; cycles < 4000 && (offered_read(HOST) < 0 || offered_read(FABRIC) < 0); cycles++) begin
      @(posedge core_clk);
      #(period_ns * 0.5);
    end

    // Assign the tags one at a time. Verilator 5.046 gave both elements of
    // an assignment pattern of these calls as 0.
    held_tag[HOST] = offered_read(HOST);
    held_tag[FABRIC] = offered_read(FABRIC);
    board.note($sformatf("MRds held with tag %0d at htx_ and tag %0d at ftx_", held_tag[HOST], held_tag[FABRIC]));

    // Expect tags 0 and 1, which a drain that ignores the held MRds frees first
    if (held_tag[HOST] + held_tag[FABRIC] != 1 || held_tag[HOST] < 0 || held_tag[FABRIC] < 0)
      board.fail("the held MRds did not take tags 0 and 1");

    // Pulse the core reset and set up again
    assert_core_reset();
    foreach (held[port]) board.late_requests.push_back(held[port]);
    core_cycles(16);
    release_core_reset();
    setup_all(1'b1);
    enable_queues(16'hFFFF);
    set_timeout(16);
    drain_end = '{1.0e12, 1.0e12};

    // Post new reads after the reset quarantine, before the held MRds leave
    #(board.core_rise_time + cycles_ns(33500) - $realtime);
    @(posedge core_clk);
    #(period_ns * 0.5);
    for (int port = 0; port < 2; port++)
      if (offered_read(port) != held_tag[port])
        board.fail($sformatf("the MRd held at %s was lost in the core reset", names[port]));
    fresh[HOST] = post_read(PUT, 1, 256);
    fresh[FABRIC] = post_read(GET, 9, 256);
    #(board.core_rise_time + cycles_ns(34000) - $realtime);
    @(posedge core_clk);
    board.note("releasing the held MRds 34,000 cycles after the core reset");
    board.ready_percent = '{100, 100};
    wait_new_reads(held, held_tag, fresh, drain_end, tag);
    wait_idle(20000.0, "reads after the held MRds");

    // Count the two old completions
    reg_read(REG_CPL_UNEXPECTED, value);
    if (value != 2)
      board.fail($sformatf("CPL_UNEXPECTED reads %0d after the MRds held across the core reset were answered, %s",
                           value, "expected 2"));

    // Start two more reads after the drain, which take the held tags again
    if (held[HOST].issued == 0 || held[FABRIC].issued == 0) board.fail("the held MRds did not leave");
    last_drain = (drain_end[HOST] > drain_end[FABRIC]) ? drain_end[HOST] : drain_end[FABRIC];
    #(last_drain + 0.25 * board.timeout_ns() - $realtime);
    @(posedge core_clk);
    fresh[HOST] = post_read(PUT, 2, 256);
    fresh[FABRIC] = post_read(GET, 10, 256);
    wait_new_reads(held, held_tag, fresh, drain_end, tag);
    for (int side = 0; side < 2; side++)
      if (tag[HOST] != held_tag[side] && tag[FABRIC] != held_tag[side])
        board.fail($sformatf("tag %0d of the MRd held at %s did not come back after its drain", held_tag[side],
                             names[side]));
    wait_idle(20000.0, "reads after the drain");
    board.split_bytes = split_bytes;
    set_timeout(64);
    check_counters("after the MRds held across the core reset");
  endtask

  // Hold a put's MRd at htx_ and a get's MRd at ftx_ across a core reset and
  // let them leave shortly before the reset drain ends, with their answers due
  // after it. Their tags must not be reused while an answer is due, and the
  // 16 KB transfers posted meanwhile must retire with status 0 and write their
  // own data.
  task automatic reads_released_before_drain_end();
    rma_tb_descriptor held[2];
    rma_tb_descriptor fresh[2];
    rma_tb_descriptor probe[2];
    int held_tag[2];
    int held_serial[2];
    int seen_serial[2];
    int tag[2];
    int margin;
    int wrong;
    int split_bytes[2];
    realtime left_time[2];
    realtime drain_end[2];
    realtime settle_end;
    read_t read;
    string names[2];
    string kinds[2];
    names = '{"htx_", "ftx_"};
    kinds = '{"put", "get"};

    // Hold a 256-byte read at each transmit port
    board.note("holding a put's MRd at htx_ and a get's MRd at ftx_ across a core reset, until the drain nearly ends");
    for (int port = 0; port < 2; port++) board.latency_ns[port] = cycles_ns(10);
    board.jitter_ns = '{0.0, 0.0};
    board.ready_percent = '{0, 0};
    split_bytes = board.split_bytes;
    board.split_bytes = '{256, 256};
    held[HOST] = post_read(PUT, 0, 256);
    held[FABRIC] = post_read(GET, 8, 256);
    for (int cycles = 0; cycles < 4000 && (offered_read(HOST) < 0 || offered_read(FABRIC) < 0); cycles++) begin
      @(posedge core_clk);
      #(period_ns * 0.5);
    end
    held_tag[HOST] = offered_read(HOST);
    held_tag[FABRIC] = offered_read(FABRIC);
    if (held_tag[HOST] < 0 || held_tag[FABRIC] < 0) begin
      board.fail("the MRds to hold did not reach htx_ and ftx_");
      return;
    end
    board.note($sformatf("MRds held with tag %0d at htx_ and tag %0d at ftx_", held_tag[HOST], held_tag[FABRIC]));
    foreach (held_tag[side]) seen_serial[side] = board.reads[held_tag[side]].serial;

    // Pulse the core reset
    assert_core_reset();
    foreach (held[port]) board.late_requests.push_back(held[port]);
    core_cycles($urandom_range(8, 29));
    release_core_reset();

    // Set up again and post 16 KB on each side, answered 2,500 to 3,000 cycles late
    setup_all(1'b1);
    enable_queues(16'hFFFF);
    set_timeout(16'h40);

    // Set each element alone, as an assignment pattern of these calls gives 0 in Verilator 5.046
    for (int port = 0; port < 2; port++) begin
      board.latency_ns[port] = cycles_ns(2500);
      board.jitter_ns[port] = cycles_ns(500);
    end
    fresh[HOST] = post_read(PUT, 1, 16384);
    fresh[FABRIC] = post_read(GET, 9, 16384);

    // Release the held MRds before the drain ends. The logic leaves reset two
    // edges after the pin, and the drain counts from there.
    settle_end = board.core_rise_time + cycles_ns(32768 + 2);
    margin = $urandom_range(300, 2000);
    #(settle_end - cycles_ns(margin) - $realtime);
    @(posedge core_clk);
    #(period_ns * 0.5);
    for (int port = 0; port < 2; port++)
      if (offered_read(port) != held_tag[port])
        board.fail($sformatf("the MRd held at %s was lost in the core reset", names[port]));
    board.note($sformatf("releasing the held MRds %0d cycles before the reset drain ends", margin));
    board.ready_percent = '{100, 100};

    // Watch every MRd that takes a held tag until the new transfers retire
    held_serial = '{-1, -1};
    left_time = '{0.0, 0.0};
    for (int cycles = 0; cycles < 30000; cycles++) begin
      if (board.posted[fresh[HOST].queue].size() == 0 && board.posted[fresh[FABRIC].queue].size() == 0) break;
      @(posedge core_clk);
      for (int side = 0; side < 2; side++) begin
        read = board.reads[held_tag[side]];
        if (!read.valid || read.serial == seen_serial[side]) continue;
        seen_serial[side] = read.serial;

        // Note the held MRd as it leaves
        if (held_serial[side] < 0 && read.descriptor < 0) begin
          held_serial[side] = read.serial;
          left_time[side] = read.issued;
          continue;
        end

        // Fail a new MRd that takes the tag while the held one waits or its answer is due
        if (held_serial[side] < 0)
          board.fail($sformatf("tag %0d reused on %s while the MRd held at %s with that tag still waits",
                               held_tag[side], names[read.port], names[side]));
        else if (board.owed.exists(held_serial[side]) && read.issued < left_time[side] + 2.0 * board.timeout_ns())
          board.fail($sformatf("tag %0d reused on %s %0d cycles after the MRd held at %s left, with its answer due",
                               held_tag[side], names[read.port], int'((read.issued - left_time[side]) / period_ns),
                               names[side]));
      end
    end
    for (int side = 0; side < 2; side++)
      if (held_serial[side] < 0) board.fail($sformatf("the MRd held at %s did not leave", names[side]));
    if (board.posted[fresh[HOST].queue].size() > 0 || board.posted[fresh[FABRIC].queue].size() > 0)
      board.fail("the 16 KB transfers after the core reset did not retire");
    wait_idle(20000.0, "16 KB transfers after the core reset");
    board.note("16 KB put and get after the core reset retired");

    // Compare each new transfer with its source
    for (int port = 0; port < 2; port++) begin
      wrong = 0;
      foreach (fresh[port].read_length[i])
        for (int b = 0; b < fresh[port].read_length[i]; b++)
          if (board.read_byte(port == HOST ? FABRIC : HOST, fresh[port].read_destination[i] + longint'(b)) !=
              board.read_byte(port, fresh[port].read_source[i] + longint'(b)))
            wrong++;
      if (wrong > 0)
        board.fail($sformatf("the 16 KB %s after the core reset wrote %0d bytes that are not its own", kinds[port],
                             wrong));
    end

    // Expect both held tags back once their drains are over
    for (int port = 0; port < 2; port++) board.latency_ns[port] = cycles_ns(10);
    board.jitter_ns = '{0.0, 0.0};
    if ($realtime < settle_end + 2.125 * board.timeout_ns() + cycles_ns(64))
      #(settle_end + 2.125 * board.timeout_ns() + cycles_ns(64) - $realtime);
    @(posedge core_clk);
    board.note("posting a put and a get after the drains of the held tags");
    probe[HOST] = post_read(PUT, 2, 256);
    probe[FABRIC] = post_read(GET, 10, 256);
    foreach (drain_end[side]) drain_end[side] = left_time[side] + 2.0 * board.timeout_ns();
    wait_new_reads(held, held_tag, probe, drain_end, tag);
    for (int side = 0; side < 2; side++)
      if (tag[HOST] != held_tag[side] && tag[FABRIC] != held_tag[side])
        board.fail($sformatf("tag %0d of the MRd held at %s did not come back after its drain", held_tag[side],
                             names[side]));
    wait_idle(20000.0, "reads after the drain");
    board.split_bytes = split_bytes;
    set_timeout(64);
    check_counters("after the MRds released just before the reset drain ended");
  endtask

  task automatic run_resets();
    rma_tb_descriptor descriptor;
    int host_aborts;
    int fabric_aborts;
    scan_running = 1'b1;
    board.latency_ns = '{300.0, 500.0};
    board.ready_percent = '{90, 50};
    board.credit_buffer[HOST] = '{16, 512, 64};
    board.credit_buffer[FABRIC] = '{16, 512, 64};
    board.credit_delay_ns = '{300.0, 300.0};
    start_run();
    set_timeout(64);
    setup_all(1'b1);
    enable_queues(16'hFFFF);
    board.note("running puts and gets");
    for (int i = 0; i < 4; i++) begin
      for (int q = 0; q < 8; q++) void'(post_put(q, 2048, 0, 0, 1'b1));
      for (int q = 8; q < 16; q++) void'(post_get(q, 1024, 0, 0, 1'b1));
    end
    ring_all();
    wait_quarantine();
    core_cycles(1500);
    while (!(u_fabric.open && u_fabric.expected_beats - u_fabric.beat_count >= 3)) @(posedge core_clk);

    // Reset the half domain in the middle of a put write
    reader_running = 1'b1;
    fork
      keep_reading(REG_QUEUE_ENABLE, 32'h0000FFFF, 1'b0);
    join_none
    board.ready_percent[FABRIC] = 0;
    assert_half_reset();
    core_cycles(8);
    board.ready_percent[FABRIC] = 50;
    core_cycles(24);
    release_half_reset();
    core_cycles(200);
    reader_running = 1'b0;
    wait (reader_done);
    board.note($sformatf("QUEUE_ENABLE reads across the half reset: %0d OKAY, %0d TLPs closed with abort on ftx",
                         reader_okay, u_fabric.aborts));
    if (u_fabric.aborts == 0) board.fail("the put write cut by the half reset was not closed with abort");
    wait_idle(60000.0, "traffic across the half reset");

    // Configuration is kept
    reg_expect(REG_QUEUE_ENABLE, 32'h0000FFFF, "QUEUE_ENABLE after the half reset");
    reg_expect(REG_CPL_TIMEOUT, 32'd64, "CPL_TIMEOUT after the half reset");
    reg_expect(REG_CQ_BASE_LO + 16'h0050, board.cq_base[5][31:0], "CQ_BASE_LO(5) after the half reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after the half reset");
    check_counters("after the half reset");
    cut_fabric_completions();

    // Fill every tag with puts and gets
    board.note("filling every tag with puts and gets");
    board.latency_ns = '{1000.0, 800.0};
    board.ready_percent = '{50, 50};
    for (int i = 0; i < 6; i++) begin
      for (int q = 0; q < 8; q++) void'(post_put(q, 4096, 0, 0, 1'b1));
      for (int q = 8; q < 16; q++) void'(post_get(q, 2048, 0, 0, 1'b1));
    end
    ring_all();
    core_cycles(2500);

    // Reset the core in mid-TLP with every tag busy and credits in use
    host_aborts = u_host.aborts;
    fabric_aborts = u_fabric.aborts;
    reader_running = 1'b1;
    fork
      keep_reading(REG_ID, ID_VALUE, 1'b1);
    join_none
    for (int cycles = 0; cycles < 10000 && board.outstanding < board.tag_count - 4; cycles++) @(posedge core_clk);
    wait_open(1'b1, 20000);
    board.ready_percent = '{0, 0};
    if (board.outstanding < board.tag_count * 3 / 4)
      board.fail($sformatf("only %0d reads outstanding before the core reset", board.outstanding));
    assert_core_reset();
    core_cycles(4);
    descriptor = post_put(0, 2000, 3, 5, 1'b1);
    descriptor = post_get(1, 2000, 7, 9, 1'b1);
    board.doorbell(0);
    board.doorbell(1);
    core_cycles(8);
    board.ready_percent = '{50, 50};
    core_cycles(32);
    release_core_reset();
    core_cycles(400);
    reader_running = 1'b0;
    wait (reader_done);
    board.note($sformatf("ID reads across the core reset: %0d SLVERR, %0d OKAY", reader_slverr, reader_okay));
    if (reader_slverr == 0) board.fail("no AXI access got SLVERR while the core was in reset");
    board.note($sformatf("TLPs closed with abort: %0d on htx, %0d on ftx", u_host.aborts - host_aborts,
                         u_fabric.aborts - fabric_aborts));
    if (u_host.aborts == host_aborts || u_fabric.aborts == fabric_aborts)
      board.fail("a TLP cut by the core reset was not closed with abort");

    // Registers are back at reset values
    reg_expect(REG_QUEUE_ENABLE, 32'h0, "QUEUE_ENABLE after the core reset");
    reg_expect(REG_CPL_TIMEOUT, 32'h100, "CPL_TIMEOUT after the core reset");
    reg_expect(REG_MSIX_CTRL, 32'h1, "MSIX_CTRL(0) after the core reset");
    reg_expect(REG_RING_STATE, 32'h1, "RING_STATE(0) after the core reset");
    core_reset_beside_frx(1'b1);
    core_reset_beside_frx(1'b0);
    setup_all(1'b1);
    enable_queues(16'hFFFF);

    // Stale completions are counted during the quarantine
    board.note("stale completions arrive during the quarantine");
    wait_quarantine();
    check_counters("after the core reset");

    // Credits are still counted from before the reset
    board.note("running traffic on the credits left from before the reset");
    random_wave(1, 5000, 10, 80000.0, "traffic after the core reset");

    // Every tag is free again
    board.note("checking that every tag comes back");
    board.credit_buffer[HOST] = '{64, 2048, 64};
    board.credit_buffer[FABRIC] = '{64, 2048, 64};
    board.ready_percent = '{100, 100};
    board.max_outstanding = 0;
    for (int i = 0; i < 3; i++) for (int q = 0; q < 8; q++) void'(post_put(q, 4096, 0, 0, 1'b0));
    ring_all();
    wait_idle(60000.0, "full load after the core reset");
    if (board.max_outstanding < board.tag_count)
      board.fail($sformatf("only %0d tags were in use at once after the core reset", board.max_outstanding));
    check_counters("after the core reset traffic");
    reads_held_across_core_reset();
    reads_released_before_drain_end();

    // Reset both domains in mid-traffic
    board.note("resetting both domains in mid-traffic");
    board.latency_ns = '{300.0, 300.0};
    board.ready_percent = '{50, 50};
    for (int q = 0; q < 16; q++) void'(post_random(q, 4096));
    ring_all();
    core_cycles(600);
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    half_rst_n = 1'b0;
    half_epoch++;
    board.core_reset_fall();
    board.half_reset_fall();
    core_cycles(32);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    half_rst_n = 1'b1;
    board.half_reset_rise();
    board.core_reset_rise();
    core_cycles(8);
    reg_expect(REG_CPL_TIMEOUT, 32'h100, "CPL_TIMEOUT after both resets");
    setup_all(1'b1);
    enable_queues(16'hFFFF);
    board.ready_percent = '{85, 85};
    wait_quarantine();
    random_wave(1, 4000, 10, 60000.0, "traffic after both resets");
    check_counters("resets");
    check_rings("resets");
  endtask

  // Registers run

  // Check that a register keeps the bits it holds
  task automatic check_field(logic [15:0] address, logic [31:0] mask, string name);
    logic [31:0] value;
    reg_write(address, 32'hFFFF_FFFF);
    reg_expect(address, mask, $sformatf("%s after writing ones", name));
    value = $urandom();
    reg_write(address, value);
    reg_expect(address, value & mask, $sformatf("%s after writing %h", name, value));
    reg_write(address, 32'h0);
    reg_expect(address, 32'h0, $sformatf("%s after writing zero", name));
  endtask

  // Write alternate byte lanes and check that only they change
  task automatic check_lanes(logic [15:0] address, logic [31:0] mask, string name);
    logic [31:0] expected;
    logic [31:0] value;
    logic [3:0] strobe;
    logic [1:0] response;
    bit dropped;
    expected = $urandom();
    reg_write(address, expected);
    expected &= mask;
    for (int step = 0; step < 2; step++) begin
      strobe = step == 0 ? 4'b0101 : 4'b1010;
      value = ~expected ^ (32'($urandom()) & 32'h0101_0101);
      axil_write(address, value, strobe, response, dropped);
      if (response != 2'b00 || dropped) board.fail($sformatf("strobed write to %s got response %0d", name, response));
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane]) expected[8*lane+:8] = value[8*lane+:8] & mask[8*lane+:8];
      reg_expect(address, expected, $sformatf("%s after a write with strobes %b", name, strobe));
    end
  endtask

  // An unlisted address answers SLVERR and changes nothing
  task automatic check_unlisted(logic [15:0] address);
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    axil_write(address, 32'hFFFF_FFFF, 4'hF, response, dropped);
    if (response != 2'b10) board.fail($sformatf("write to unlisted address %h got response %0d", address, response));
    axil_read(address, value, response, dropped);
    if (response != 2'b10) board.fail($sformatf("read of unlisted address %h got response %0d", address, response));
  endtask

  // Sweep a counter clear across one counted event
  task automatic sweep_clear();
    logic [31:0] value;
    int results[$];
    bit seen_zero;
    bit seen_one;
    board.note("clearing RX_DROP around one counted event, one core cycle apart");
    axi_jitter = 1'b0;
    for (int offset = 0; offset < 24; offset++) begin
      reg_write(REG_RX_DROP, 32'h0);
      half_step();
      fork
        begin
          core_cycles(offset);
          offer_raw(HOST, make_header(KIND_MRD, 1, 1'b0, 0, 4'hF, 4'h0, 1, 0, 0, 64'h100), 0, META_RX_DROP, -1);
        end
        begin
          reg_write(REG_RX_DROP, 32'h0);
        end
      join
      core_cycles(40);
      reg_read(REG_RX_DROP, value);
      results.push_back(int'(value));
    end
    axi_jitter = 1'b1;
    seen_zero = 1'b0;
    seen_one = 1'b0;
    foreach (results[i]) begin
      if (results[i] > 1) board.fail($sformatf("RX_DROP reads %0d after one event and a clear", results[i]));
      if (results[i] == 0) seen_zero = 1'b1;
      if (results[i] == 1) seen_one = 1'b1;
    end
    foreach (results[i]) begin
      if (i > 0 && results[i - 1] == 1 && results[i] == 0)
        board.fail($sformatf("RX_DROP counted an event %0d cycles after the clear began but not one %0d cycles after",
                             i - 1, i));
    end
    if (!(seen_zero && seen_one)) board.fail("the clear sweep never met the event");
    board.note($sformatf("clear sweep results %p", results));
    reg_write(REG_RX_DROP, 32'h0);
    board.count_min[COUNT_RX_DROP] = 0;
    board.count_max[COUNT_RX_DROP] = 0;
  endtask

  // Mask a vector around the retire of one descriptor
  task automatic mask_race(int vector, int delay, ref int sent, ref int pending);
    logic [31:0] value;
    set_mask(vector, 1'b0);
    board.msix_uncertain[vector] = 1'b1;
    void'(post_put(vector, 4, 0, 0, 1'b1));
    board.doorbell(vector);
    core_cycles(delay);
    reg_write(REG_MSIX_CTRL + 16'(16 * vector), 32'h1);
    board.msix_masked[vector] = 1'b1;
    while (board.posted[vector].size() > 0) core_cycles(8);
    core_cycles(100);

    // Sent at once or left pending, never both
    reg_read(REG_MSIX_PENDING, value);
    if (value[vector]) begin
      pending++;
      if (board.msix_expected[vector] == 0) begin
        board.fail($sformatf("vector %0d sent its message and is still pending", vector));
      end else begin
        board.msix_expected[vector]--;
        board.pending_expected[vector] = 1'b1;
      end
    end else begin
      sent++;
    end
    board.msix_uncertain[vector] = 1'b0;
    set_mask(vector, 1'b0);
    wait_idle(20000.0, "mask race");
    reg_read(REG_MSIX_PENDING, value);
    if (value[vector]) board.fail($sformatf("vector %0d still pending after unmask", vector));
  endtask

  // Time one retire from its doorbell
  task automatic time_retire(int vector, output int cycles);
    realtime start;
    set_mask(vector, 1'b0);
    void'(post_put(vector, 4, 0, 0, 1'b1));
    start = $realtime;
    board.doorbell(vector);
    while (board.posted[vector].size() > 0) @(posedge core_clk);
    cycles = int'(($realtime - start) / period_ns);
    wait_idle(20000.0, "retire timing");
  endtask

  bit toggling;
  bit toggler_done;

  // Withhold credits of one kind at a time, for less than a timeout
  task automatic toggle_credits();
    int port;
    int kind;
    toggler_done = 1'b0;
    while (toggling) begin
      core_cycles($urandom_range(100, 1000));
      if (!toggling) break;
      port = $urandom_range(0, 1);
      kind = $urandom_range(0, 2);
      board.credit_hold[port][kind] = 1'b1;
      core_cycles($urandom_range(100, 1500));
      board.credit_hold[port][kind] = 1'b0;
    end
    toggler_done = 1'b1;
  endtask

  // Register accesses with both roots on scan_clk
  task automatic test_mode_accesses();
    logic [31:0] value;
    board.note("register accesses in test mode, clocked by scan_clk");
    enter_test_mode();
    reg_expect(REG_ID, ID_VALUE, "ID in test mode");
    value = $urandom();
    reg_write(REG_MSIX_DATA + 16'h00A0, value);
    board.msix_data[10] = value;
    reg_expect(REG_MSIX_DATA + 16'h00A0, value, "MSIX_DATA(10) in test mode");
    reg_expect(REG_QUEUE_ENABLE, 32'h0000_FFFF, "QUEUE_ENABLE in test mode");
    leave_test_mode();
    reg_expect(REG_MSIX_DATA + 16'h00A0, value, "MSIX_DATA(10) back in functional mode");
  endtask

  // Wait until each of some descriptors has written all its pieces
  task automatic wait_written(rma_tb_descriptor descriptors[$], real limit_ns, string what);
    realtime start;
    bit waiting;
    start = $realtime;
    forever begin
      waiting = 1'b0;
      foreach (descriptors[i]) if (descriptors[i].written < descriptors[i].read_length.size()) waiting = 1'b1;
      if (!waiting) break;
      core_cycles(16);
      if ($realtime - start > limit_ns) begin
        board.fail($sformatf("%s did not finish within %0.0f ns", what, limit_ns));
        return;
      end
    end
  endtask

  // Retire a backlog on every queue, queue 15 included
  task automatic retire_turns();
    rma_tb_descriptor waiting[$];
    string order;
    int counts[16];
    bit seen_fifteen;
    board.note("spending the host posted header credits and holding their return");
    wait (toggler_done);
    wait_idle(20000.0, "traffic before the retire turns");
    core_cycles(400);
    board.credit_hold[HOST][0] = 1'b1;
    for (int q = 0; q < 16; q++) void'(post_put(q, 4, 0, 0, 1'b0));
    ring_all();
    wait_idle(20000.0, "entries on the last header credits");

    // Finish one put on queues 0 to 14 first, so that the few entries taken
    // before the stall name different queues
    board.note("finishing puts on every queue while their entries wait for credits");
    for (int q = 0; q < 15; q++) waiting.push_back(post_put(q, 4, 0, 0, 1'b0));
    ring_all();
    wait_written(waiting, 20000.0, "first puts behind the held credits");
    for (int i = 0; i < 2; i++) for (int q = 0; q < 15; q++) waiting.push_back(post_put(q, 4, 0, 0, 1'b0));
    for (int i = 0; i < 3; i++) waiting.push_back(post_put(15, 4, 0, 0, 1'b0));
    ring_all();
    wait_written(waiting, 20000.0, "puts behind the held credits");
    core_cycles(200);
    board.entry_queues.delete();
    board.credit_hold[HOST][0] = 1'b0;
    wait_idle(20000.0, "entries after the credits return");

    // Every queue has finished descriptors, so the notifier takes them in turn
    order = "";
    foreach (board.entry_queues[i]) order = $sformatf("%s %0d", order, board.entry_queues[i]);
    board.note($sformatf("entries by queue after the credits return:%s", order));
    counts = '{default: 0};
    seen_fifteen = 1'b0;
    foreach (board.entry_queues[i]) begin
      if (board.entry_queues[i] == 15) begin
        seen_fifteen = 1'b1;
        break;
      end
      counts[board.entry_queues[i]]++;
      if (counts[board.entry_queues[i]] == 3) begin
        board.fail($sformatf("queue %0d retired three descriptors before queue 15 retired one",
                             board.entry_queues[i]));
        break;
      end
    end
    if (!seen_fifteen) board.fail("queue 15 retired nothing after the credits returned");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    rma_tb_descriptor descriptor;
    int retire_cycles;
    int sent;
    int pending;
    int sent_before;
    string outcomes;
    real host_jitter;
    sent = 0;
    pending = 0;
    scan_running = 1'b1;
    board.latency_ns = '{200.0, 200.0};
    board.jitter_ns = '{200.0, 200.0};
    board.ready_percent = '{90, 90};
    board.credit_buffer[HOST] = '{16, 8, 16};
    board.credit_buffer[FABRIC] = '{2, 24, 2};
    board.credit_delay_ns = '{150.0, 150.0};
    start_run();

    // Reset values
    board.note("checking reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_STATUS, 32'h0, "STATUS");
    reg_expect(REG_QUEUE_ENABLE, 32'h0, "QUEUE_ENABLE");
    reg_expect(REG_CPL_TIMEOUT, 32'h100, "CPL_TIMEOUT");
    for (int c = 0; c < COUNTERS; c++) reg_expect(REG_WIN_DROP + 16'(4 * c), 32'h0, "counter");
    reg_expect(REG_MSIX_PENDING, 32'h0, "MSIX_PENDING");
    for (int q = 0; q < 16; q++) begin
      reg_expect(REG_CQ_BASE_LO + 16'(16 * q), 32'h0, $sformatf("CQ_BASE_LO(%0d)", q));
      reg_expect(REG_CQ_BASE_HI + 16'(16 * q), 32'h0, $sformatf("CQ_BASE_HI(%0d)", q));
      reg_expect(REG_RING_STATE + 16'(16 * q), 32'h0, $sformatf("RING_STATE(%0d)", q));
      reg_expect(REG_MSIX_ADDR_LO + 16'(16 * q), 32'h0, $sformatf("MSIX_ADDR_LO(%0d)", q));
      reg_expect(REG_MSIX_ADDR_HI + 16'(16 * q), 32'h0, $sformatf("MSIX_ADDR_HI(%0d)", q));
      reg_expect(REG_MSIX_DATA + 16'(16 * q), 32'h0, $sformatf("MSIX_DATA(%0d)", q));
      reg_expect(REG_MSIX_CTRL + 16'(16 * q), 32'h1, $sformatf("MSIX_CTRL(%0d)", q));
    end

    // Writable bits
    board.note("checking writable bits and strobes");
    check_field(REG_QUEUE_ENABLE, 32'h0000_FFFF, "QUEUE_ENABLE");
    check_field(REG_CPL_TIMEOUT, 32'h0000_FFFF, "CPL_TIMEOUT");
    for (int q = 0; q < 16; q++) begin
      check_field(REG_CQ_BASE_LO + 16'(16 * q), 32'hFFFF_FF00, $sformatf("CQ_BASE_LO(%0d)", q));
      check_field(REG_CQ_BASE_HI + 16'(16 * q), 32'h0000_FFFF, $sformatf("CQ_BASE_HI(%0d)", q));
      check_field(REG_MSIX_ADDR_LO + 16'(16 * q), 32'hFFFF_FFFC, $sformatf("MSIX_ADDR_LO(%0d)", q));
      check_field(REG_MSIX_ADDR_HI + 16'(16 * q), 32'h0000_FFFF, $sformatf("MSIX_ADDR_HI(%0d)", q));
      check_field(REG_MSIX_DATA + 16'(16 * q), 32'hFFFF_FFFF, $sformatf("MSIX_DATA(%0d)", q));
    end
    for (int q = 0; q < 16; q++) begin
      check_lanes(REG_CQ_BASE_LO + 16'(16 * q), 32'hFFFF_FF00, $sformatf("CQ_BASE_LO(%0d)", q));
      check_lanes(REG_CQ_BASE_HI + 16'(16 * q), 32'h0000_FFFF, $sformatf("CQ_BASE_HI(%0d)", q));
      check_lanes(REG_MSIX_ADDR_LO + 16'(16 * q), 32'hFFFF_FFFC, $sformatf("MSIX_ADDR_LO(%0d)", q));
      check_lanes(REG_MSIX_ADDR_HI + 16'(16 * q), 32'h0000_FFFF, $sformatf("MSIX_ADDR_HI(%0d)", q));
      check_lanes(REG_MSIX_DATA + 16'(16 * q), 32'hFFFF_FFFF, $sformatf("MSIX_DATA(%0d)", q));
    end
    check_field(REG_MSIX_CTRL + 16'h0050, 32'h0000_0001, "MSIX_CTRL(5)");
    reg_write(REG_MSIX_CTRL + 16'h0050, 32'h1);

    // Byte strobes
    reg_write(REG_MSIX_DATA + 16'h0070, 32'h1122_3344);
    axil_write(REG_MSIX_DATA + 16'h0070, 32'hAABB_CCDD, 4'b0101, value[1:0], value[2]);
    reg_expect(REG_MSIX_DATA + 16'h0070, 32'h11BB_33DD, "MSIX_DATA(7) after a strobed write");
    axil_write(REG_MSIX_DATA + 16'h0070, 32'h5566_7788, 4'b1000, value[1:0], value[2]);
    reg_expect(REG_MSIX_DATA + 16'h0070, 32'h55BB_33DD, "MSIX_DATA(7) after a one-byte write");
    axil_write(REG_QUEUE_ENABLE, 32'hFFFF_FFFF, 4'b0010, value[1:0], value[2]);
    reg_expect(REG_QUEUE_ENABLE, 32'h0000_FF00, "QUEUE_ENABLE after a strobed write");
    reg_write(REG_QUEUE_ENABLE, 32'h0);

    // Read-only registers keep their value
    axil_write(REG_ID, 32'h0, 4'hF, value[1:0], value[2]);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    axil_write(REG_RING_STATE + 16'h0030, 32'hFFFF_FFFF, 4'hF, value[1:0], value[2]);
    reg_expect(REG_RING_STATE + 16'h0030, 32'h0, "RING_STATE(3) after a write");
    axil_write(REG_MSIX_PENDING, 32'hFFFF_FFFF, 4'hF, value[1:0], value[2]);
    reg_expect(REG_MSIX_PENDING, 32'h0, "MSIX_PENDING after a write");

    // Unlisted addresses
    board.note("checking unlisted addresses");
    check_unlisted(16'h0028);
    check_unlisted(16'h002C);
    check_unlisted(16'h0034);
    check_unlisted(16'h0040);
    check_unlisted(16'h00FC);
    check_unlisted(16'h010C);
    check_unlisted(16'h01FC);
    check_unlisted(16'h0300);
    check_unlisted(16'h1000);
    check_unlisted(16'hFFFC);
    reg_expect(REG_QUEUE_ENABLE, 32'h0, "QUEUE_ENABLE after unlisted writes");
    reg_expect(REG_CPL_TIMEOUT, 32'h0, "CPL_TIMEOUT after unlisted writes");
    set_timeout(TIMEOUT_RESET);

    // A counter cleared in the cycle of an event
    sweep_clear();
    check_counters("after the clear sweep");

    // Gets whose writes need more posted data credits than there are
    board.note("holding htx_pd_limit 8 credits ahead, below one 256-byte write");
    setup_all(1'b1);
    enable_queues(16'hFDFF);
    void'(post_get(0, 256, 0, 0, 1'b1));
    void'(post_get(0, 512, 0, 0, 1'b1));
    void'(post_get(1, 1000, 0, 0, 1'b1));

    // A doorbell for a disabled queue is kept
    descriptor = post_get(9, 300, 1, 2, 1'b1);
    set_mask(3, 1'b1);
    void'(post_put(3, 1000, 0, 0, 1'b1));
    ring_all();
    wait_quarantine();
    core_cycles(4000);
    if (board.posted[0].size() != 2 || board.posted[1].size() != 1)
      board.fail("a get retired before its data could be written");
    if (descriptor.issued != 0) board.fail("a disabled queue started its descriptor");
    reg_expect(REG_RING_STATE + 16'h0090, 32'h0000_0001, "RING_STATE(9) while disabled");
    board.note("raising the posted data credits and enabling queue 9");
    board.credit_buffer[HOST] = '{16, 256, 16};
    enable_queues(16'hFFFF);
    wait_idle(20000.0, "gets behind posted data credits and the disabled queue");

    // Retire while masked, then unmask
    reg_expect(REG_MSIX_PENDING, 32'h0000_0008, "MSIX_PENDING after a masked retire");
    void'(post_get(3, 100, 0, 0, 1'b1));
    board.doorbell(3);
    wait_idle(20000.0, "second masked retire");
    reg_expect(REG_MSIX_PENDING, 32'h0000_0008, "MSIX_PENDING after two masked retires");
    set_mask(3, 1'b0);
    wait_idle(20000.0, "unmask");
    reg_expect(REG_MSIX_PENDING, 32'h0000_0000, "MSIX_PENDING after unmask");
    void'(post_put(3, 10, 0, 0, 1'b1));
    void'(post_put(3, 10, 0, 0, 1'b0));
    void'(post_put(3, 10, 0, 0, 1'b1));
    board.doorbell(3);
    wait_idle(20000.0, "unmasked retires");

    // Mask writes that meet a retire. Hold the host completions at their base
    // latency, because their jitter spreads the retire wider than the sweep
    // and each race draws it afresh.
    host_jitter = board.jitter_ns[HOST];
    board.jitter_ns[HOST] = 0.0;
    time_retire(4, retire_cycles);
    board.note($sformatf("masking vectors around retires %0d cycles after the doorbell, completions after %0.0f ns",
                         retire_cycles, board.latency_ns[HOST]));
    outcomes = "";
    for (int step = 0; step < 16; step++) begin
      sent_before = sent;
      mask_race(4 + step % 8, retire_cycles - 64 + 5 * step, sent, pending);
      outcomes = {outcomes, (sent > sent_before) ? "s" : "p"};
    end
    board.jitter_ns[HOST] = host_jitter;
    board.note($sformatf("messages sent before the mask %0d times, left pending %0d times, by offset %s", sent, pending,
                         outcomes));
    if (sent == 0 || pending == 0) board.fail("the mask writes never met a retire");

    // Few credits of every kind, withheld at random
    board.note("running traffic on few credits withheld at random");
    toggling = 1'b1;
    fork
      toggle_credits();
    join_none
    random_wave(2, 3000, 10, 120000.0, "traffic on few credits");
    toggling = 1'b0;
    wait_idle(40000.0, "credits released");
    check_counters("registers");
    check_rings("registers");

    // Test mode and the retire order across queues
    test_mode_accesses();
    retire_turns();
    check_counters("retire turns");
    check_rings("retire turns");
  endtask

  // Shift run

  // This run is for the RTL only. A scan netlist shifts its chains while
  // scan_en is 1, so nothing of the functional state can be predicted there.
  task automatic run_shift();
    rma_tb_descriptor descriptor;
    logic [31:0] spread;
    realtime start;
    start_run();
    setup_queue(2, 1'b1);
    enable_queues(16'h0004);
    wait_quarantine();

    // The last write leaves its data on the register bus
    spread = 32'h8040_C0FF;
    reg_write(REG_MSIX_DATA + 16'h00F0, spread);
    board.msix_data[15] = spread;

    // Hold a two-beat completion after its first beat
    board.note("holding a host completion between its two beats");
    descriptor = post_put(2, 64, 0, 0, 1'b0);
    board.cut_descriptor = descriptor.id;
    u_host.hold_after_sop = 1'b1;
    board.doorbell(2);
    wait (u_host.holding);
    foreach (board.pieces[PUT][i])
      if (board.pieces[PUT][i].descriptor == descriptor.id) board.pieces[PUT][i].state = PIECE_UNCERTAIN;

    // Allow the cut read to end by its timeout
    board.count_max[COUNT_TIMEOUT]++;

    // Shift two edges once the first beat is in the decode stage
    @(posedge core_clk);
    enter_test_mode();
    board.note("shifting two scan_clk edges with scan_en asserted");
    shift_pulses(2);
    leave_test_mode();

    // Every register field took the bus data although none was written
    reg_expect(REG_CQ_BASE_LO + 16'h0050, 32'h8040_C000, "CQ_BASE_LO(5) after the shift");
    reg_expect(REG_CQ_BASE_HI + 16'h0050, 32'h0000_C0FF, "CQ_BASE_HI(5) after the shift");
    reg_expect(REG_CPL_TIMEOUT, 32'h0000_C0FF, "CPL_TIMEOUT after the shift");
    board.timeout_value = 32'hC0FF;

    // Restore what the cut completion needs, then let it finish
    setup_queue(2, 1'b1);
    set_timeout(64);
    enable_queues(16'h0004);
    board.note("sending the second beat");
    u_host.hold_after_sop = 1'b0;
    start = $realtime;
    while (!board.cut_retired && $realtime - start < 20000.0) core_cycles(16);

    // The shift reloaded the completion path, so the second beat must not
    // complete the read as if nothing had happened
    if (!board.cut_retired) board.note("the cut descriptor did not retire");
    else board.note($sformatf("the cut descriptor retired with status %0d and %0d wrong bytes", board.cut_status,
                              board.cut_wrong_bytes));
    if (board.cut_retired && board.cut_status == STATUS_SUCCESS && board.cut_wrong_bytes == 0 && descriptor.written > 0)
      board.fail("the completion cut by the shift was written whole, so the decode stage held its beat in shift");
    check_counters("shift");
  endtask
