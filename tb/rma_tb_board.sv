// Bench scoreboard

package rma_tb_board_pkg;
  import rma_tb_pkg::*;

  // One expected write
  typedef struct {
    int descriptor;
    int read_index;
    longint unsigned source;
    longint unsigned destination;
    int length;
    int state;
  } piece_t;

  // One read seen on a transmit port
  typedef struct {
    bit valid;
    int port;
    int state;
    int descriptor;
    int read_index;
    int serial;
    longint unsigned address;
    int length;
    realtime issued;
    realtime quarantine_end;
    bit ended;
    bit counted;
    bit cut;
    bit near_timeout;
    fate_t fate;
  } read_t;

  class rma_tb_board;
    // Run settings
    string test_name;
    int seed;
    real period_ns;
    int errors;
    int error_limit;
    bit random_window_bits;
    bit verbose;

    // Link settings per port
    real latency_ns[2];
    real jitter_ns[2];
    int interleave[2];
    int random_split_percent[2];
    int reorder_percent[2];
    int gap_percent[2];
    int ready_percent[2];
    int credit_buffer[2][3];
    real credit_delay_ns[2];
    bit credit_hold[2][3];
    int pending_responses[2];
    int split_bytes[2];
    longint host_beats;
    int rest_delay_cycles[2][2];
    bit requests_held[2];

    // Memories
    byte unsigned host_memory[longint unsigned];
    byte unsigned fabric_memory[longint unsigned];

    // Offered TLPs
    rma_tb_tlp host_inject[$];
    rma_tb_tlp fabric_inject[$];

    // Engine state as the bench programmed it
    longint unsigned scatter_table[256];
    longint unsigned cq_base[16];
    longint unsigned msix_address[16];
    int unsigned msix_data[16];
    bit msix_masked[16];
    bit msix_uncertain[16];
    int msix_expected[16];
    bit pending_expected[16];
    int entry_index[16];
    int next_slot[16];
    int timeout_value;

    // Descriptors
    int next_id;
    rma_tb_descriptor descriptors[int];
    int posted[16][$];
    int current[2];
    piece_t pieces[2][$];
    piece_t stale_pieces[$];
    int retired_count;
    int entry_queues[$];
    rma_tb_descriptor late_requests[$];

    // Descriptor whose completion a scan shift cut, and what became of it
    int cut_descriptor;
    bit cut_retired;
    int cut_status;
    int cut_wrong_bytes;

    // Reads by tag
    int tag_count;
    read_t reads[64];

    // Completions that the controllers still owe, by read serial
    int owed[int];
    int owed_tag[int];
    int owed_port[int];
    realtime owed_request[int];
    realtime owed_until[int];
    int next_serial;
    int outstanding;
    int max_outstanding;
    bit [63:0] tags_seen;
    longint reads_issued[2];

    // Counter expectations
    longint count_min[COUNTERS];
    longint count_max[COUNTERS];

    // Reset state
    bit core_in_reset;
    bit half_in_reset;
    realtime core_fall_time;
    realtime core_rise_time;
    realtime half_fall_time;
    realtime core_stale_end;
    realtime core_quarantine_end;
    realtime half_stale_end;
    realtime half_tolerance_end;
    realtime boundary_end[2];

    // Put throughput samples
    realtime window_start;
    realtime window_end;
    longint put_bytes;
    realtime put_sample_time[$];
    longint put_sample_bytes[$];

    function new();
      errors = 0;
      error_limit = 10;
      seed = 1;
      period_ns = 0.941176;
      test_name = "workload";
      random_window_bits = 1'b0;
      verbose = 1'b0;
      next_id = 0;
      next_serial = 1;
      retired_count = 0;
      cut_descriptor = -1;
      cut_retired = 1'b0;
      cut_status = 0;
      cut_wrong_bytes = 0;
      put_bytes = 0;
      window_start = 0.0;
      window_end = 0.0;
      outstanding = 0;
      max_outstanding = 0;
      tags_seen = '0;
      tag_count = 64;
      host_beats = 0;
      core_fall_time = 0.0;
      core_rise_time = 0.0;
      half_fall_time = 0.0;
      foreach (reads[tag]) begin
        reads[tag].valid = 1'b0;
        reads[tag].ended = 1'b0;
        reads[tag].counted = 1'b0;
        reads[tag].cut = 1'b0;
        reads[tag].serial = 0;
      end
      for (int port = 0; port < 2; port++) begin
        latency_ns[port] = 200.0;
        jitter_ns[port] = 0.0;
        interleave[port] = 2;
        random_split_percent[port] = 0;
        reorder_percent[port] = 0;
        gap_percent[port] = 0;
        ready_percent[port] = 100;
        credit_buffer[port][0] = 32;
        credit_buffer[port][1] = 1024;
        credit_buffer[port][2] = 32;
        credit_delay_ns[port] = 40.0;
        credit_hold[port] = '{0, 0, 0};
        pending_responses[port] = 0;
        split_bytes[port] = 64;
        rest_delay_cycles[port] = '{200, 600};
        requests_held[port] = 1'b0;
        reads_issued[port] = 0;
        boundary_end[port] = 0.0;
      end
      for (int i = 0; i < 256; i++) scatter_table[i] = 0;
      core_in_reset = 1'b1;
      half_in_reset = 1'b1;
      core_stale_end = 0.0;
      half_stale_end = 0.0;
      half_tolerance_end = 0.0;
      core_quarantine_end = 0.0;
      clear_engine_state();
    endfunction

    // Report a failed check
    function void fail(string message);
      errors++;
      if (errors <= 20 || errors <= error_limit) $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
      if (errors >= error_limit) begin
        $display("[%10.3f us] %0d errors, run stopped", $realtime / 1000.0, errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // Report progress
    function void note(string message);
      $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, message);
    endfunction

    // Forget what a core reset clears
    function void clear_engine_state();
      for (int q = 0; q < 16; q++) begin
        cq_base[q] = 0;
        msix_address[q] = 0;
        msix_data[q] = 0;
        msix_masked[q] = 1'b1;
        msix_uncertain[q] = 1'b0;
        msix_expected[q] = 0;
        pending_expected[q] = 1'b0;
        entry_index[q] = 0;
        next_slot[q] = 0;
        posted[q].delete();
      end
      current[PUT] = -1;
      current[GET] = -1;
      timeout_value = TIMEOUT_RESET;
      for (int c = 0; c < COUNTERS; c++) begin
        count_min[c] = 0;
        count_max[c] = 0;
      end
    endfunction

    // Memory access
    function byte unsigned read_byte(int side, longint unsigned address);
      address &= ADDRESS_MASK;
      if (side == HOST) begin
        if (host_memory.exists(address)) return host_memory[address];
      end else begin
        if (fabric_memory.exists(address)) return fabric_memory[address];
      end
      return pattern(side, address, seed);
    endfunction

    function void write_byte(int side, longint unsigned address, byte unsigned value);
      address &= ADDRESS_MASK;
      if (side == HOST) host_memory[address] = value;
      else fabric_memory[address] = value;
    endfunction

    // Time helpers
    function real cycles_ns(longint cycles);
      return real'(cycles) * period_ns;
    endfunction

    function real timeout_ns();
      return cycles_ns(longint'(timeout_value) * 64);
    endfunction

    // Queue a TLP toward the engine
    function void offer(int port, rma_tb_tlp tlp);
      if (port == HOST) host_inject.push_back(tlp);
      else fabric_inject.push_back(tlp);
    endfunction

    // Count an expected counter event
    function void expect_count(int counter, bit certain);
      if (certain) count_min[counter]++;
      count_max[counter]++;
    endfunction

    // Build a window write
    function rma_tb_tlp window_tlp(int offset, int unsigned dwords[$]);
      rma_tb_tlp tlp;
      longint unsigned address;
      tlp = new();
      address = WINDOW_BASE + longint'(offset);
      if (random_window_bits) address += longint'($urandom_range(1, 255)) << 20;
      tlp.header = make_header(KIND_MWR, dwords.size(), 1'b0, 0, 4'hF, dwords.size() > 1 ? 4'hF : 4'h0, 0, 0, 0,
                               address);
      tlp.payload = dwords;
      tlp.meta = META_WINDOW;
      return tlp;
    endfunction

    // Write one scatter entry
    function void write_scatter(int index, longint unsigned address, int length);
      int unsigned dwords[$];
      longint unsigned entry;
      entry = (address & ADDRESS_MASK) | (longint'(length & 16'hFFFF) << 48);
      scatter_table[index] = entry;
      dwords.push_back(entry[31:0]);
      dwords.push_back(entry[63:32]);
      offer(HOST, window_tlp(16'h1000 + 8 * index, dwords));
    endfunction

    // Write one descriptor into its slot
    function rma_tb_descriptor post(int queue, int opcode, bit interrupt, bit scatter, int length,
                                    longint unsigned local_address, longint unsigned remote_address);
      rma_tb_descriptor descriptor;
      int unsigned dwords[$];
      if (posted[queue].size() >= 15) fail($sformatf("bench posted a sixteenth descriptor on queue %0d", queue));
      descriptor = new(next_id);
      next_id++;
      descriptor.queue = queue;
      descriptor.slot = next_slot[queue];
      descriptor.opcode = opcode;
      descriptor.interrupt = interrupt;
      descriptor.scatter = scatter;
      descriptor.length = length;
      descriptor.local_address = local_address & ADDRESS_MASK;
      descriptor.remote_address = remote_address & ADDRESS_MASK;
      descriptor.posted_time = $realtime;
      descriptor.encode();
      descriptor.plan(scatter_table);
      descriptors[descriptor.id] = descriptor;
      posted[queue].push_back(descriptor.id);
      next_slot[queue] = (next_slot[queue] + 1) % 16;
      for (int k = 0; k < 4; k++) dwords.push_back(descriptor.raw[32*k+:32]);
      offer(HOST, window_tlp(256 * queue + 16 * descriptor.slot, dwords));
      return descriptor;
    endfunction

    // Ring the doorbell of a queue
    function void doorbell(int queue);
      int unsigned dwords[$];
      int unsigned value;
      value = next_slot[queue];
      if (random_window_bits) value |= $urandom() & 32'hFFFF_FFF0;
      dwords.push_back(value);
      offer(HOST, window_tlp(16'h2000 + 4 * queue, dwords));
    endfunction

    // Count posted descriptors not yet retired
    function int in_flight();
      int total;
      total = 0;
      for (int q = 0; q < 16; q++) total += posted[q].size();
      return total;
    endfunction

    // Find the read of a descriptor that a request matches
    function int match_read(rma_tb_descriptor descriptor, longint unsigned address, int length);
      for (int i = descriptor.issued; i < descriptor.read_length.size(); i++) begin
        if (descriptor.read_source[i] == address && descriptor.read_length[i] == length) return i;
        if (!descriptor.tolerant) break;
      end
      return -1;
    endfunction

    // Pick the descriptor that a new read starts
    function bit find_start(int direction, longint unsigned address, int length, output rma_tb_descriptor found);
      rma_tb_descriptor candidate;
      for (int q = 0; q < 16; q++) begin
        foreach (posted[q][i]) begin
          candidate = descriptors[posted[q][i]];
          if (candidate.direction != direction || candidate.issued >= candidate.read_length.size()) continue;
          if ((candidate.issued == 0 || candidate.tolerant) && match_read(candidate, address, length) >= 0) begin
            found = candidate;
            return 1'b1;
          end
          if (!candidate.tolerant) break;
        end
      end
      return 1'b0;
    endfunction

    // Tell whether a request has waited at its port since before the last core reset
    function bit waited_across_reset(int direction, longint unsigned address, int length);
      foreach (late_requests[i]) begin
        if (late_requests[i].direction == direction && late_requests[i].posted_time < core_fall_time &&
            late_requests[i].read_source[late_requests[i].issued] == address &&
            late_requests[i].read_length[late_requests[i].issued] == length)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Check that a tag may be issued
    function void check_tag(int port, int tag, bit waited);
      read_t read;
      if (tag >= tag_count) begin
        fail($sformatf("read on port %0d uses tag %0d, beyond the %0d tags", port, tag, tag_count));
        return;
      end

      // A tag is unique among the requests whose completions can still arrive
      foreach (owed[serial]) begin
        if (owed_tag[serial] != tag || owed[serial] <= 0 || $realtime >= owed_until[serial]) continue;
        fail($sformatf("tag %0d issued again on port %0d %0.1f ns after its read on port %0d, with %0d completions due",
                       tag, port, $realtime - owed_request[serial], owed_port[serial], owed[serial]));
      end

      // A request taken before a core reset may leave during the quarantine
      if ($realtime < core_quarantine_end && !waited)
        fail($sformatf("tag %0d issued %0.1f ns before the reset quarantine ends", tag,
                       core_quarantine_end - $realtime));
      read = reads[tag];
      if (!read.valid || read.ended) return;
      if (read.state == READ_LIVE)
        fail($sformatf("tag %0d reissued while its read of %h is outstanding", tag, read.address));
      else if ($realtime < read.quarantine_end)
        fail($sformatf("quarantined tag %0d reissued %0.1f ns before its drain time ends, its read had fate %s", tag,
                       read.quarantine_end - $realtime, read.fate.name()));
    endfunction

    // Add the writes of one read
    function void add_pieces(rma_tb_descriptor descriptor, int index, int state);
      piece_t piece;
      longint unsigned boundary;
      int first;
      piece.descriptor = descriptor.id;
      piece.read_index = index;
      piece.source = descriptor.read_source[index];
      piece.destination = descriptor.read_destination[index];
      piece.length = descriptor.read_length[index];
      piece.state = state;
      boundary = (piece.destination | 64'hFF) + 1;
      if (piece.destination + longint'(piece.length) > boundary) begin
        first = int'(boundary - piece.destination);
        piece.length = first;
        pieces[descriptor.direction].push_back(piece);
        piece.source += longint'(first);
        piece.destination = boundary;
        piece.length = descriptor.read_length[index] - first;
      end
      pieces[descriptor.direction].push_back(piece);
    endfunction

    // Status that a read fate gives
    function int fate_status(int port, fate_t fate);
      case (fate)
        FATE_NORMAL, FATE_WRONG_PORT: return STATUS_SUCCESS;
        FATE_NEAR_TIMEOUT: return STATUS_SUCCESS;
        FATE_DROPPED, FATE_LATE, FATE_FIRST_LATE, FATE_LATE_REVERSED: return STATUS_TIMEOUT;
        default: return (port == HOST) ? STATUS_HOST_ERROR : STATUS_FABRIC_ERROR;
      endcase
    endfunction

    // A read request left the engine
    function fate_t on_read(int port, int tag, longint unsigned address, int length, output int serial);
      rma_tb_descriptor descriptor;
      int direction;
      int index;
      fate_t fate;
      bit stale;
      bit matched;
      read_t read;

      direction = (port == HOST) ? PUT : GET;
      reads_issued[port]++;
      serial = next_serial;
      next_serial++;
      check_tag(port, tag, waited_across_reset(direction, address, length));
      if (tag >= tag_count) return FATE_NORMAL;
      tags_seen[tag] = 1'b1;

      // Classify reads around a reset
      stale = core_in_reset || $realtime < core_stale_end;
      if (port == FABRIC && (half_in_reset || $realtime < half_stale_end)) stale = 1'b1;

      // A request that leaves after its descriptor retired on its timeout draws late completions only
      foreach (late_requests[i]) begin
        descriptor = late_requests[i];
        if (descriptor.direction != direction || descriptor.read_source[descriptor.issued] != address ||
            descriptor.read_length[descriptor.issued] != length)
          continue;
        descriptor.issued++;
        if (descriptor.issued >= descriptor.read_length.size()) late_requests.delete(i);
        read.valid = 1'b1;
        read.port = port;
        read.state = READ_FAILED;
        read.descriptor = -1;
        read.read_index = 0;
        read.serial = serial;
        read.address = address;
        read.length = length;
        read.issued = $realtime;
        read.quarantine_end = $realtime + 2.0 * timeout_ns() - cycles_ns(64);
        read.ended = 1'b0;
        read.counted = 1'b0;
        read.cut = 1'b0;
        read.near_timeout = 1'b0;
        read.fate = FATE_NORMAL;
        reads[tag] = read;
        if (verbose) note($sformatf("read port %0d tag %0d %h+%0d sent after its descriptor retired", port, tag,
                                    address, length));
        return FATE_NORMAL;
      end

      // Match the read to its descriptor
      matched = 1'b0;
      if (current[direction] >= 0 && descriptors.exists(current[direction])) begin
        descriptor = descriptors[current[direction]];
        matched = descriptor.issued < descriptor.read_length.size();
      end
      if (matched) begin
        index = descriptor.issued;
        if (match_read(descriptor, address, length) < 0) begin
          if (!descriptor.tolerant)
            fail($sformatf("read %h+%0d on port %0d, expected %h+%0d as read %0d of %s", address, length, port,
                           descriptor.read_source[index], descriptor.read_length[index], index,
                           descriptor.describe()));
          matched = find_start(direction, address, length, descriptor);
        end
      end else begin
        matched = find_start(direction, address, length, descriptor);
      end
      if (!matched && !(core_in_reset || $realtime < core_stale_end))
        fail($sformatf("read %h+%0d on port %0d with tag %0d matches no descriptor", address, length, port, tag));

      // Record the read
      read.valid = 1'b1;
      read.port = port;
      read.state = stale ? ((port == FABRIC && !core_in_reset && $realtime >= core_stale_end) ? READ_MAYBE_STALE :
                            READ_STALE) : READ_LIVE;
      read.descriptor = -1;
      read.read_index = 0;
      read.serial = serial;
      read.address = address;
      read.length = length;
      read.issued = $realtime;
      read.quarantine_end = $realtime + 2.0 * timeout_ns() - cycles_ns(64);
      read.ended = 1'b0;
      read.cut = 1'b0;
      read.near_timeout = 1'b0;
      fate = FATE_NORMAL;
      if (matched) begin
        index = match_read(descriptor, address, length);

        // Reads skipped while the fabric port was down fail the descriptor
        while (descriptor.issued < index) begin
          descriptor.read_status.push_back(STATUS_FABRIC_RESET);
          descriptor.missed++;
          descriptor.issued++;
        end
        descriptor.issued++;
        current[direction] = descriptor.id;
        if (index == 0 && (half_in_reset || $realtime < half_tolerance_end)) descriptor.tolerant = 1'b1;
        if (stale) descriptor.tolerant = 1'b1;
        read.descriptor = descriptor.id;
        read.read_index = index;
        fate = descriptor.fate[index];
        if (stale) fate = FATE_NORMAL;
        descriptor.read_status.push_back(fate_status(port, fate));

        // A read answered near its timeout, or held at the port past it, may fail with status 3
        if (fate == FATE_NEAR_TIMEOUT || requests_held[port]) begin
          descriptor.held = requests_held[port];
          descriptor.may_time_out[index] = 1'b1;
          read.near_timeout = 1'b1;
        end
        if (fate == FATE_DROPPED || fate == FATE_LATE || fate == FATE_FIRST_LATE ||
            fate == FATE_LATE_REVERSED) begin
          read.state = READ_DOOMED;
          expect_count(COUNT_TIMEOUT, 1'b1);
          if (descriptor.retire_not_before < $realtime + timeout_ns() - cycles_ns(64))
            descriptor.retire_not_before = $realtime + timeout_ns() - cycles_ns(64);
        end
        if (stale || descriptor.tolerant) add_pieces(descriptor, index, PIECE_UNCERTAIN);
        else if (read.near_timeout) add_pieces(descriptor, index, PIECE_IF_SUCCESS);
        else add_pieces(descriptor, index, fate_status(port, fate) == STATUS_SUCCESS ? PIECE_PENDING : PIECE_FAILED);
      end
      read.counted = read.state == READ_LIVE && (fate == FATE_NORMAL || fate == FATE_NEAR_TIMEOUT);
      read.fate = fate;
      if (verbose)
        note($sformatf("read port %0d tag %0d %h+%0d %s read %0d fate %s%s", port, tag, address, length,
                       matched ? $sformatf("descriptor %0d", descriptor.id) : "no descriptor",
                       read.read_index, fate.name(), stale ? " stale" : ""));
      reads[tag] = read;
      if (read.counted) begin
        outstanding++;
        if (outstanding > max_outstanding) max_outstanding = outstanding;
      end
      return fate;
    endfunction

    // Record the completions that a controller will send for one read. It
    // gives up on them twice the timeout after the request, as the drain does.
    function void owe(int serial, int tag, int port, int count);
      if (count <= 0) return;
      owed[serial] = count;
      owed_tag[serial] = tag;
      owed_port[serial] = port;
      owed_request[serial] = $realtime;
      owed_until[serial] = $realtime + 2.0 * timeout_ns() - cycles_ns(64);
    endfunction

    function void paid(int serial);
      if (!owed.exists(serial)) return;
      owed[serial]--;
      if (owed[serial] > 0) return;
      owed.delete(serial);
      owed_tag.delete(serial);
      owed_port.delete(serial);
      owed_request.delete(serial);
      owed_until.delete(serial);
    endfunction

    // Stop counting a read as outstanding
    function void uncount(int tag);
      if (reads[tag].counted) outstanding--;
      reads[tag].counted = 1'b0;
    endfunction

    // A TLP offered to the engine was taken
    function void on_rx_accepted(int port, rma_tb_tlp tlp);
      read_t read;
      bit certain;
      certain = !core_in_reset && tlp.sop_time >= boundary_end[port];
      if (port == FABRIC && half_in_reset) certain = 1'b0;
      if (verbose)
        note($sformatf("port %0d took %s header %h tag %0d", port, tlp.meta.name(), tlp.header, tlp.tag));
      case (tlp.meta)
        META_WINDOW_DROP: expect_count(COUNT_WIN_DROP, certain);
        META_RX_DROP: expect_count(COUNT_RX_DROP, certain);
        META_FRX_DROP: expect_count(COUNT_FRX_DROP, certain);
        META_UNEXPECTED: begin
          if (tlp.tag < tag_count && reads[tlp.tag].valid && !reads[tlp.tag].ended &&
              reads[tlp.tag].state == READ_LIVE) begin
            if (reads[tlp.tag].port == port) fail($sformatf("bench sent a stray completion for live tag %0d", tlp.tag));
            else expect_count(COUNT_CPL_WRONG_PORT, certain);
          end else begin
            expect_count(COUNT_CPL_UNEXPECTED, certain);
          end
        end
        META_WRONG_PORT: begin
          read = reads[tlp.tag];
          if (read.valid && !read.ended && read.serial == tlp.serial && read.state == READ_LIVE && read.port != port)
            expect_count(COUNT_CPL_WRONG_PORT, certain);
          else
            expect_count(COUNT_CPL_UNEXPECTED, certain);
        end
        META_COMPLETION: begin
          paid(tlp.serial);
          read = reads[tlp.tag];
          if (!read.valid || read.serial != tlp.serial) begin
            expect_count(COUNT_CPL_UNEXPECTED, certain);
          end else if (read.state == READ_LIVE && !read.ended) begin
            if (read.near_timeout) expect_count(COUNT_CPL_UNEXPECTED, 1'b0);
            else if (tlp.offer_time > read.issued + timeout_ns() - cycles_ns(64))
              fail($sformatf("bench answered tag %0d only %0.1f ns after its request, past the timeout", tlp.tag,
                             tlp.offer_time - read.issued));
            if (tlp.ending) begin
              reads[tlp.tag].ended = 1'b1;
              uncount(tlp.tag);
            end

            // Quarantine a tag whose read failed with bytes still missing
            if (!tlp.ending && (tlp.header[21:19] != 0 || tlp.header[18] || tlp.err_beat >= 0)) begin
              reads[tlp.tag].state = READ_FAILED;
              uncount(tlp.tag);
            end
          end else begin
            if (read.state == READ_MAYBE_STALE) certain = 1'b0;
            if (read.state == READ_DOOMED && $realtime < read.issued + timeout_ns())
              fail($sformatf("bench sent a late completion for tag %0d before its timeout", tlp.tag));
            expect_count(COUNT_CPL_UNEXPECTED, certain);
            if (tlp.ending && !read.ended) reads[tlp.tag].ended = 1'b1;
          end
        end
        default: ;
      endcase
    endfunction

    // Compare a write with its source
    function void check_data(int direction, piece_t piece, byte unsigned data[$]);
      int source_side;
      int wrong;
      source_side = (direction == PUT) ? HOST : FABRIC;
      wrong = 0;
      if (piece.descriptor == cut_descriptor) begin
        for (int i = 0; i < piece.length; i++)
          if (data[i] != read_byte(source_side, piece.source + longint'(i))) cut_wrong_bytes++;
        return;
      end
      for (int i = 0; i < piece.length; i++) begin
        if (data[i] != read_byte(source_side, piece.source + longint'(i))) begin
          if (wrong == 0)
            fail($sformatf("write to %h byte %0d is %h, expected %h from %h", piece.destination, i, data[i],
                           read_byte(source_side, piece.source + longint'(i)), piece.source + longint'(i)));
          wrong++;
        end
      end
    endfunction

    // A write left the engine
    function void on_write(int port, longint unsigned address, int length, byte unsigned data[$]);
      int direction;
      piece_t piece;
      bit found;
      rma_tb_descriptor descriptor;

      if (port == HOST && address >= CQ_REGION && address < CQ_REGION + 16 * CQ_STRIDE) begin
        on_entry(address, length, data);
        return;
      end
      if (port == HOST && address >= MSIX_REGION && address < MSIX_REGION + 16 * MSIX_STRIDE) begin
        on_message(address, length, data);
        return;
      end
      direction = (port == HOST) ? GET : PUT;
      if (verbose) note($sformatf("write port %0d %h+%0d", port, address, length));

      // Skip reads that wrote nothing
      found = 1'b0;
      while (pieces[direction].size() > 0) begin
        piece = pieces[direction][0];
        if (piece.destination == address && piece.length == length) begin
          found = 1'b1;
          break;
        end
        if (piece.state == PIECE_PENDING) break;
        if (piece.state == PIECE_UNCERTAIN && descriptors.exists(piece.descriptor))
          descriptors[piece.descriptor].missed++;
        if (piece.state == PIECE_IF_SUCCESS && descriptors.exists(piece.descriptor))
          descriptors[piece.descriptor].near_missed++;
        void'(pieces[direction].pop_front());
      end

      // Accept an old write around a core reset
      if (!found) begin
        foreach (stale_pieces[i]) begin
          if (stale_pieces[i].destination == address && stale_pieces[i].length == length) begin
            check_data(direction, stale_pieces[i], data);
            stale_pieces.delete(i);
            return;
          end
        end
        if (pieces[direction].size() > 0)
          fail($sformatf("write %h+%0d on port %0d, expected %h+%0d of read %0d of %s", address, length, port,
                         pieces[direction][0].destination, pieces[direction][0].length,
                         pieces[direction][0].read_index,
                         descriptors.exists(pieces[direction][0].descriptor) ?
                         descriptors[pieces[direction][0].descriptor].describe() : "a retired descriptor"));
        else if (unsent_read(direction, address, length) != "")
          fail($sformatf("write %h+%0d on port %0d belongs to %s, whose request has not left the engine", address,
                         length, port, unsent_read(direction, address, length)));
        else
          fail($sformatf("write %h+%0d on port %0d matches no read", address, length, port));

        // Skip to a later match so that one fault is reported once
        foreach (pieces[direction][i]) begin
          if (pieces[direction][i].destination == address && pieces[direction][i].length == length) begin
            for (int k = 0; k < i; k++) begin
              if (descriptors.exists(pieces[direction][0].descriptor)) descriptors[pieces[direction][0].descriptor].missed++;
              void'(pieces[direction].pop_front());
            end
            piece = pieces[direction].pop_front();
            check_data(direction, piece, data);
            for (int b = 0; b < length; b++) write_byte(port, address + longint'(b), data[b]);
            break;
          end
        end
        return;
      end
      void'(pieces[direction].pop_front());
      if (piece.state == PIECE_FAILED) begin
        fail($sformatf("write %h+%0d on port %0d carries the data of a failed read", address, length, port));
        return;
      end

      // Check and store the data
      check_data(direction, piece, data);
      for (int i = 0; i < length; i++) write_byte(port, address + longint'(i), data[i]);
      if (descriptors.exists(piece.descriptor)) begin
        descriptor = descriptors[piece.descriptor];
        descriptor.written++;
        if (piece.state == PIECE_IF_SUCCESS) descriptor.near_written++;
      end
      if (direction == PUT) begin
        put_bytes += length;
        put_sample_time.push_back($realtime);
        put_sample_bytes.push_back(put_bytes);
      end
    endfunction

    // Name the planned read whose write this is, if its request has not been seen
    function string unsent_read(int direction, longint unsigned address, int length);
      foreach (descriptors[id]) begin
        if (descriptors[id].direction != direction) continue;
        for (int i = descriptors[id].issued; i < descriptors[id].read_length.size(); i++)
          if (descriptors[id].read_destination[i] == address)
            return $sformatf("read %0d of %s", i, descriptors[id].describe());
      end
      return "";
    endfunction

    // A TLP was closed with abort
    function void on_abort(int port, logic [127:0] header);
      int direction;
      longint unsigned address;
      if (verbose) note($sformatf("abort on port %0d of %h", port, header));
      if (header[7:0] != KIND_MWR) return;
      direction = (port == HOST) ? GET : PUT;
      address = {header[111:66], 2'b00};
      foreach (pieces[direction][i]) begin
        if ((pieces[direction][i].destination & ~longint'(3)) == address) begin
          if (pieces[direction][i].state == PIECE_PENDING)
            fail($sformatf("write to %h on port %0d aborted outside a reset", address, port));
          if (descriptors.exists(pieces[direction][i].descriptor)) begin
            descriptors[pieces[direction][i].descriptor].missed++;
            if (port == FABRIC) descriptors[pieces[direction][i].descriptor].must_fail_reset = 1'b1;
          end
          pieces[direction].delete(i);
          return;
        end
      end
    endfunction

    // A completion entry arrived
    function void on_entry(longint unsigned address, int length, byte unsigned data[$]);
      int queue;
      int unsigned dword[4];
      rma_tb_descriptor descriptor;
      int status;
      int direction;
      bit phase;
      bit allowed;
      int least;
      int most;
      longint unsigned expected_address;

      queue = int'((address - CQ_REGION) / CQ_STRIDE);
      for (int k = 0; k < 4; k++) dword[k] = {data[4*k+3], data[4*k+2], data[4*k+1], data[4*k]};
      if (core_in_reset || $realtime < core_stale_end) return;
      if (length != 16) begin
        fail($sformatf("entry write to %h has %0d bytes", address, length));
        return;
      end
      expected_address = cq_base[queue] + 16 * longint'(entry_index[queue] % 16);
      if (address != expected_address)
        fail($sformatf("entry of queue %0d written to %h, expected %h", queue, address, expected_address));
      if (posted[queue].size() == 0) begin
        fail($sformatf("entry %h on queue %0d with no descriptor in flight", dword[0], queue));
        return;
      end
      descriptor = descriptors[posted[queue][0]];
      status = int'(dword[0][11:8]);
      if (verbose) note($sformatf("entry %h of %s", dword[0], descriptor.describe()));
      phase = ((entry_index[queue] / 16) % 2) == 0;

      // Check the fields
      if (dword[0][3:0] != descriptor.slot[3:0] || dword[0][7:4] != queue[3:0])
        fail($sformatf("entry names queue %0d slot %0d, expected queue %0d slot %0d", dword[0][7:4], dword[0][3:0],
                       queue, descriptor.slot));
      if (dword[0][16] != phase)
        fail($sformatf("entry %0d of queue %0d has phase %0d", entry_index[queue], queue, dword[0][16]));
      if (dword[0][31:17] != 0 || dword[0][15:12] != 0 || dword[1] != 0 || dword[2] != 0 || dword[3] != 0)
        fail($sformatf("entry of queue %0d has reserved bits set: %h %h %h %h", queue, dword[0], dword[1], dword[2],
                       dword[3]));
      entry_queues.push_back(queue);
      allowed = descriptor.status_allowed(status);
      if (descriptor.tolerant && status == STATUS_FABRIC_RESET) allowed = 1'b1;
      if (descriptor.id == cut_descriptor) begin
        allowed = 1'b1;
        cut_retired = 1'b1;
        cut_status = status;
        note($sformatf("%s retired with status %0d after the shift", descriptor.describe(), status));
      end
      if (descriptor.must_fail_reset && status != STATUS_FABRIC_RESET && descriptor.expected_status() == 0)
        allowed = 1'b0;
      if (!allowed)
        fail($sformatf("%s retired with status %0d, expected %0d%s", descriptor.describe(), status,
                       descriptor.expected_status(), descriptor.tolerant ? " or 6" : ""));
      if ($realtime < descriptor.retire_not_before)
        fail($sformatf("%s retired %0.1f ns before its read could time out", descriptor.describe(),
                       descriptor.retire_not_before - $realtime));

      // Every write of the descriptor must be ahead of its entry
      direction = descriptor.direction;
      if (direction != NO_DIRECTION) begin
        for (int i = 0; i < pieces[direction].size(); i++) begin
          if (pieces[direction][i].descriptor != descriptor.id) continue;
          if (pieces[direction][i].state == PIECE_PENDING)
            fail($sformatf("entry of %s arrived before its write to %h", descriptor.describe(),
                           pieces[direction][i].destination));
          if (pieces[direction][i].state == PIECE_UNCERTAIN) descriptor.missed++;
          if (pieces[direction][i].state == PIECE_IF_SUCCESS) descriptor.near_missed++;
          pieces[direction].delete(i);
          i--;
        end
        // Reads held at the port past their timeout can leave after the retire
        if (descriptor.issued < descriptor.read_length.size() && descriptor.held && status == STATUS_TIMEOUT) begin
          count_min[COUNT_TIMEOUT] += descriptor.read_length.size() - descriptor.issued;
          count_max[COUNT_TIMEOUT] += descriptor.read_length.size() - descriptor.issued;
          late_requests.push_back(descriptor);
        end else if (descriptor.issued < descriptor.read_length.size() &&
            !(descriptor.tolerant && status == STATUS_FABRIC_RESET))
          fail($sformatf("%s retired after %0d of %0d reads", descriptor.describe(), descriptor.issued,
                         descriptor.read_length.size()));
        if (descriptor.missed > 0 && status != STATUS_FABRIC_RESET && descriptor.id != cut_descriptor)
          fail($sformatf("%s retired with status %0d but %0d of its writes were lost", descriptor.describe(), status,
                         descriptor.missed));
        if (current[direction] == descriptor.id) current[direction] = -1;

        // Reads near their timeout write only if they succeed, and count only if they fail
        descriptor.timeouts_possible(status, least, most);
        count_min[COUNT_TIMEOUT] += least;
        count_max[COUNT_TIMEOUT] += most;
        if (status == STATUS_SUCCESS && descriptor.near_missed > 0)
          fail($sformatf("%s retired with status 0 but %0d writes of reads near their timeout were lost",
                         descriptor.describe(), descriptor.near_missed));
        if (status == STATUS_TIMEOUT && descriptor.read_length.size() == 1 && descriptor.near_written > 0)
          fail($sformatf("%s retired with status 3 but its read wrote its data", descriptor.describe()));
      end

      // Check the memory behind a successful descriptor
      if (status == STATUS_SUCCESS && allowed && descriptor.id != cut_descriptor) check_destination(descriptor);

      // Retire it
      void'(posted[queue].pop_front());
      entry_index[queue]++;
      retired_count++;
      if (descriptor.interrupt) begin
        if (msix_masked[queue] && !msix_uncertain[queue]) pending_expected[queue] = 1'b1;
        else msix_expected[queue]++;
      end
      descriptors.delete(descriptor.id);
    endfunction

    // Compare the destination of a finished descriptor with its source
    function void check_destination(rma_tb_descriptor descriptor);
      int source_side;
      int destination_side;
      int wrong;
      source_side = (descriptor.direction == PUT) ? HOST : FABRIC;
      destination_side = (descriptor.direction == PUT) ? FABRIC : HOST;
      wrong = 0;
      foreach (descriptor.read_length[i]) begin
        for (int b = 0; b < descriptor.read_length[i]; b++) begin
          if (read_byte(destination_side, descriptor.read_destination[i] + longint'(b)) !=
              read_byte(source_side, descriptor.read_source[i] + longint'(b)))
            wrong++;
        end
      end
      if (wrong > 0) fail($sformatf("%s left %0d wrong bytes in memory", descriptor.describe(), wrong));
    endfunction

    // An MSI-X message arrived
    function void on_message(longint unsigned address, int length, byte unsigned data[$]);
      int vector;
      int unsigned value;
      if (core_in_reset || $realtime < core_stale_end) return;
      vector = -1;
      for (int v = 0; v < 16; v++) if (msix_address[v] == address) vector = v;
      if (vector < 0 || length != 4) begin
        fail($sformatf("message write %h+%0d matches no vector", address, length));
        return;
      end
      value = {data[3], data[2], data[1], data[0]};
      if (value != msix_data[vector])
        fail($sformatf("message of vector %0d carries %h, expected %h", vector, value, msix_data[vector]));
      if (msix_expected[vector] == 0)
        fail($sformatf("message of vector %0d with none due", vector));
      else
        msix_expected[vector]--;
    endfunction

    // Reset pins changed
    function void core_reset_fall();
      core_in_reset = 1'b1;
      core_fall_time = $realtime;
      foreach (reads[tag]) begin
        if (reads[tag].valid && !reads[tag].ended) begin
          uncount(tag);
          reads[tag].state = READ_STALE;
        end
      end
      for (int direction = 0; direction < 2; direction++) begin
        foreach (pieces[direction][i]) stale_pieces.push_back(pieces[direction][i]);
        pieces[direction].delete();
      end
      descriptors.delete();
      clear_engine_state();
      note("core reset asserted");
    endfunction

    function void core_reset_rise();
      core_in_reset = 1'b0;
      core_rise_time = $realtime;
      core_stale_end = $realtime + cycles_ns(32);
      core_quarantine_end = $realtime + cycles_ns(32768) - cycles_ns(16);
      foreach (reads[tag]) if (reads[tag].valid && reads[tag].state == READ_STALE) reads[tag].quarantine_end = 0.0;
      boundary_end[HOST] = $realtime + cycles_ns(4);
      boundary_end[FABRIC] = $realtime + cycles_ns(8);
      note("core reset released");
    endfunction

    function void half_reset_fall();
      rma_tb_descriptor descriptor;
      half_in_reset = 1'b1;
      half_fall_time = $realtime;
      foreach (reads[tag]) begin
        if (reads[tag].valid && !reads[tag].ended && reads[tag].port == FABRIC &&
            (reads[tag].state == READ_LIVE || reads[tag].state == READ_DOOMED)) begin
          uncount(tag);
          reads[tag].state = READ_MAYBE_STALE;
          reads[tag].cut = 1'b1;
        end
      end
      foreach (descriptors[id]) begin
        descriptor = descriptors[id];
        if (descriptor.direction == NO_DIRECTION) continue;
        descriptor.tolerant = 1'b1;
      end
      for (int direction = 0; direction < 2; direction++) begin
        foreach (pieces[direction][i])
          if (pieces[direction][i].state == PIECE_PENDING) pieces[direction][i].state = PIECE_UNCERTAIN;
      end
      note("half reset asserted");
    endfunction

    function void half_reset_rise();
      half_in_reset = 1'b0;

      // A fabric read whose completions had not all come in by now was in flight
      foreach (reads[tag]) begin
        if (!reads[tag].valid || !reads[tag].cut || reads[tag].ended) continue;
        if (descriptors.exists(reads[tag].descriptor)) descriptors[reads[tag].descriptor].must_fail_reset = 1'b1;
      end
      foreach (reads[tag]) reads[tag].cut = 1'b0;
      half_stale_end = $realtime + cycles_ns(48);
      half_tolerance_end = $realtime + cycles_ns(96);
      boundary_end[FABRIC] = $realtime + cycles_ns(48);
      note("half reset released");
    endfunction

    // Count what is still moving
    function bit idle();
      if (in_flight() > 0 || host_inject.size() > 0 || fabric_inject.size() > 0) return 1'b0;
      if (pending_responses[HOST] > 0 || pending_responses[FABRIC] > 0) return 1'b0;
      for (int v = 0; v < 16; v++) if (msix_expected[v] > 0) return 1'b0;
      return 1'b1;
    endfunction

    // Explain what a wait is stuck on
    function void report_waiting();
      rma_tb_descriptor descriptor;
      for (int q = 0; q < 16; q++) begin
        if (posted[q].size() == 0) continue;
        descriptor = descriptors[posted[q][0]];
        note($sformatf("waiting on %s, %0d of %0d reads issued, %0d pieces written", descriptor.describe(),
                       descriptor.issued, descriptor.read_length.size(), descriptor.written));
      end
      for (int v = 0; v < 16; v++)
        if (msix_expected[v] > 0) note($sformatf("waiting on %0d messages of vector %0d", msix_expected[v], v));
      note($sformatf("offered TLPs %0d host %0d fabric, responses owed %0d host %0d fabric", host_inject.size(),
                     fabric_inject.size(), pending_responses[HOST], pending_responses[FABRIC]));
    endfunction

    // Put throughput between two byte marks
    function real put_gbps(longint from_bytes, longint to_bytes);
      realtime start_time;
      realtime end_time;
      longint start_bytes;
      longint end_bytes;
      start_time = 0.0;
      end_time = 0.0;
      start_bytes = -1;
      end_bytes = -1;
      foreach (put_sample_bytes[i]) begin
        if (start_bytes < 0 && put_sample_bytes[i] >= from_bytes) begin
          start_bytes = put_sample_bytes[i];
          start_time = put_sample_time[i];
        end
        if (end_bytes < 0 && put_sample_bytes[i] >= to_bytes) begin
          end_bytes = put_sample_bytes[i];
          end_time = put_sample_time[i];
        end
      end
      window_start = start_time;
      window_end = end_time;
      if (start_bytes < 0 || end_bytes <= start_bytes || end_time <= start_time) return 0.0;
      return real'(end_bytes - start_bytes) * 8.0 / (end_time - start_time);
    endfunction
  endclass

  // The one scoreboard of the run
  rma_tb_board board;

endpackage
