// Controller model for one link

module rma_tb_link
  import rma_tb_pkg::*;
  import rma_tb_board_pkg::*;
#(
  parameter int PORT = HOST,
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                both_reset,
  input  logic                behind_reset,
  output logic [32*LANES-1:0] rx_data,
  output logic [127:0]        rx_hdr,
  output logic                rx_sop,
  output logic                rx_eop,
  output logic                rx_err,
  output logic                rx_valid,
  input  logic                rx_ready,
  input  logic [32*LANES-1:0] tx_data,
  input  logic [127:0]        tx_hdr,
  input  logic                tx_sop,
  input  logic                tx_eop,
  input  logic                tx_abort,
  input  logic                tx_valid,
  output logic                tx_ready,
  output logic [7:0]          ph_limit,
  output logic [11:0]         pd_limit,
  output logic [7:0]          nph_limit
);

  localparam int PH = 0;
  localparam int PD = 1;
  localparam int NPH = 2;
  localparam int OTHER = (PORT == HOST) ? FABRIC : HOST;

  // Receive driver state
  rma_tb_tlp sending;
  logic seen_rx_ready;
  bit busy;
  bit owed_completion;
  int beat;
  int beats;
  rma_tb_response pending[$];
  int turn;
  bit hold_after_sop;
  bit holding;
  int stall_edges;
  int stall_limit;
  longint stall_host_beats;

  // Transmit monitor state
  bit open;
  bit charged;
  logic [127:0] header;
  int beat_count;
  int expected_beats;
  int unsigned dwords[$];
  logic [32*LANES-1:0] last_data;
  logic [127:0] last_hdr;
  logic [3:0] last_flags;
  int open_in_reset;
  int reset_cycles;
  int aborts;

  // Credit state
  typedef struct {
    realtime due;
    int count[3];
  } credit_return_t;
  longint consumed[3];
  longint returned[3];
  longint owed[3];
  credit_return_t returns[$];
  int widths[3];

  initial begin
    busy = 1'b0;
    stall_edges = 0;
    stall_limit = 32;
    hold_after_sop = 1'b0;
    holding = 1'b0;
    seen_rx_ready = 1'b0;
    last_flags = '0;
    last_data = '0;
    last_hdr = '0;
    owed_completion = 1'b0;
    beat = 0;
    beats = 0;
    turn = 0;
    open = 1'b0;
    charged = 1'b0;
    open_in_reset = 0;
    reset_cycles = 0;
    aborts = 0;
    for (int k = 0; k < 3; k++) begin
      consumed[k] = 0;
      returned[k] = 0;
      owed[k] = 0;
    end
    widths = '{8, 12, 8};
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
    rx_err = 1'b0;
    rx_data = '0;
    rx_hdr = '0;
    tx_ready = 1'b0;
    ph_limit = '0;
    pd_limit = '0;
    nph_limit = '0;
  end

  // Time of a cycle count
  function automatic real cycles_ns(int cycles);
    return real'(cycles) * board.period_ns;
  endfunction

  // Memory side behind this port
  function automatic byte unsigned memory_byte(longint unsigned address);
    return board.read_byte(PORT, address);
  endfunction

  // Make one completion with data
  function automatic rma_tb_tlp completion(int tag, int serial, longint unsigned start, longint unsigned finish,
                                           longint unsigned request_end);
    rma_tb_tlp tlp;
    longint unsigned base;
    int count;
    int unsigned word;
    tlp = new();
    count = span_dwords(start, int'(finish - start));
    tlp.header = make_header(KIND_CPLD, count, 1'b0, CPL_SUCCESS, 4'h0, 4'h0, tag, int'(request_end - start) % 4096,
                             start, 0);
    base = start & ~longint'(3);
    for (int j = 0; j < count; j++) begin
      word = $urandom();
      for (int b = 0; b < 4; b++) begin
        if (base + longint'(4 * j + b) >= start && base + longint'(4 * j + b) < finish)
          word[8*b+:8] = memory_byte(base + longint'(4 * j + b));
      end
      tlp.payload.push_back(word);
    end
    tlp.meta = META_COMPLETION;
    tlp.tag = tag;
    tlp.serial = serial;
    return tlp;
  endfunction

  // Queue the completions of one read
  function automatic void respond(int tag, int serial, longint unsigned address, int length, fate_t fate);
    rma_tb_response response;
    rma_tb_response rest;
    rma_tb_tlp split;
    rma_tb_tlp stray;
    longint unsigned start;
    longint unsigned finish;
    longint unsigned cut;
    int failing;
    real delay;

    if (fate == FATE_DROPPED) return;
    response = new();
    response.tag = tag;
    finish = address + longint'(length);

    // Cut at 64-byte boundaries, or at larger ones where the run asks for them
    start = address;
    while (start < finish) begin
      cut = (start | longint'(board.split_bytes[PORT] - 1)) + 1;
      if (fate == FATE_NORMAL && $urandom_range(99) < board.random_split_percent[PORT])
        cut += 64 * longint'($urandom_range(0, 3));
      if (cut > finish) cut = finish;
      response.splits.push_back(completion(tag, serial, start, cut, finish));
      start = cut;
    end

    // Apply the fate
    case (fate)
      FATE_POISONED: response.splits[response.splits.size() - 1].header[18] = 1'b1;
      FATE_ERR_FLAG: begin
        split = response.splits[response.splits.size() - 1];
        split.err_beat = $urandom_range(0, (split.payload.size() + LANES - 1) / LANES - 1);
      end
      FATE_UNSUPPORTED, FATE_RETRY, FATE_ABORT: begin
        failing = $urandom_range(0, response.splits.size() - 1);
        start = {response.splits[failing].header[111:66], 2'b00};
        start = address + longint'(length) - longint'(response.splits[failing].header[51:40]);
        while (response.splits.size() > failing) void'(response.splits.pop_back());
        split = new();
        split.header = make_header(KIND_CPL, 0, 1'b0,
                                   fate == FATE_UNSUPPORTED ? CPL_UNSUPPORTED : fate == FATE_RETRY ? CPL_RETRY : CPL_ABORT,
                                   4'h0, 4'h0, tag, int'(finish - start) % 4096, start, 0);
        split.meta = META_COMPLETION;
        split.tag = tag;
        split.serial = serial;
        response.splits.push_back(split);
      end
      FATE_FIRST_LATE: begin
        while (response.splits.size() > 1) void'(response.splits.pop_back());
      end
      FATE_LATE_REVERSED: response.splits.reverse();
      FATE_POISONED_FIRST: response.splits[0].header[18] = 1'b1;
      FATE_ERR_FIRST: response.splits[0].err_beat = 0;

      // Send an error for the tail ahead of the earlier splits
      FATE_ERROR_AHEAD: begin
        failing = (response.splits.size() > 1) ? $urandom_range(1, response.splits.size() - 1) : 0;
        start = address + longint'(length) - longint'(response.splits[failing].header[51:40]);
        while (response.splits.size() > failing) void'(response.splits.pop_back());
        split = new();
        split.header = make_header(KIND_CPL, 0, 1'b0, CPL_UNSUPPORTED, 4'h0, 4'h0, tag, int'(finish - start) % 4096,
                                   start, 0);
        split.meta = META_COMPLETION;
        split.tag = tag;
        split.serial = serial;
        response.splits.push_front(split);
      end
      default: ;
    endcase

    // Reorder the splits of one tag
    if (fate == FATE_NORMAL && response.splits.size() > 1 && $urandom_range(99) < board.reorder_percent[PORT])
      response.splits.shuffle();
    response.splits[response.splits.size() - 1].ending = (fate != FATE_FIRST_LATE);

    // Set the due time
    delay = board.latency_ns[PORT];
    if (board.jitter_ns[PORT] > 0.0) delay += board.jitter_ns[PORT] * real'($urandom_range(0, 1000)) / 1000.0;
    if (fate == FATE_LATE || fate == FATE_FIRST_LATE || fate == FATE_LATE_REVERSED)
      delay = 1.5 * board.timeout_ns();
    if (fate == FATE_WRONG_PORT) begin
      delay += 400.0;
      stray = new();
      stray.header = make_header(KIND_CPLD, 1, 1'b0, CPL_SUCCESS, 4'h0, 4'h0, tag, 4, address, 0);
      stray.payload.push_back($urandom());
      stray.meta = META_WRONG_PORT;
      stray.tag = tag;
      stray.serial = serial;
      board.offer(OTHER, stray);
    end
    response.due = $realtime + delay;
    board.owe(serial, tag, PORT, response.splits.size());

    // Send the rest of a read whose first split failed some hundred cycles later,
    // as the completer still does for a poisoned or err-marked completion
    if ((fate == FATE_POISONED_FIRST || fate == FATE_ERR_FIRST) && response.splits.size() > 1) begin
      rest = new();
      rest.tag = tag;
      rest.due = response.due + cycles_ns($urandom_range(board.rest_delay_cycles[PORT][0],
                                                         board.rest_delay_cycles[PORT][1]));
      while (response.splits.size() > 1) rest.splits.push_front(response.splits.pop_back());
      queue_response(rest);
    end

    // Hold the earlier splits back until the tag could have been reused.
    // Failure markers leave in issue order, so a failed tag can come free
    // only after the reads ahead of it, which may run to their timeout.
    if (fate == FATE_ERROR_AHEAD && response.splits.size() > 1) begin
      rest = new();
      rest.tag = tag;
      rest.due = $realtime + 1.7 * board.timeout_ns();
      while (response.splits.size() > 1) rest.splits.push_front(response.splits.pop_back());
      queue_response(rest);
    end

    // Space late splits a tenth of a timeout apart, so that a tag freed by
    // the first one is reused before the next arrives
    if (fate == FATE_LATE_REVERSED) begin
      for (int i = 1; i < response.splits.size(); i++) begin
        rest = new();
        rest.tag = tag;
        rest.due = response.due + 0.1 * real'(i) * board.timeout_ns();
        rest.splits.push_back(response.splits[i]);
        queue_response(rest);
      end
      while (response.splits.size() > 1) void'(response.splits.pop_back());
    end
    queue_response(response);
  endfunction

  // Keep the list in due order
  function automatic void queue_response(rma_tb_response response);
    int index;
    index = pending.size();
    while (index > 0 && pending[index - 1].due > response.due) index--;
    pending.insert(index, response);
  endfunction

  // Hold back all but the first split of a tag's read until a set time
  function automatic void defer_rest(int tag, realtime due);
    rma_tb_response rest;
    for (int i = pending.size() - 1; i >= 0; i--) begin
      if (pending[i].tag != tag || pending[i].splits.size() < 2) continue;
      rest = new();
      rest.tag = tag;
      rest.due = due;
      while (pending[i].splits.size() > 1) rest.splits.push_front(pending[i].splits.pop_back());
      queue_response(rest);
      return;
    end
    board.fail($sformatf("port %0d: no split of tag %0d left to hold back", PORT, tag));
  endfunction

  // Pick the next TLP to offer
  function automatic bit next_tlp(output rma_tb_tlp tlp);
    int due;
    int choice;
    if (PORT == HOST && board.host_inject.size() > 0) begin
      tlp = board.host_inject.pop_front();
      return 1'b1;
    end
    if (PORT == FABRIC && board.fabric_inject.size() > 0) begin
      tlp = board.fabric_inject.pop_front();
      return 1'b1;
    end

    // Interleave the oldest due reads
    due = 0;
    while (due < pending.size() && due < board.interleave[PORT] && pending[due].due <= $realtime) due++;
    if (due == 0) return 1'b0;
    choice = turn % due;
    turn++;
    tlp = pending[choice].splits.pop_front();
    if (pending[choice].splits.size() == 0) pending.delete(choice);
    return 1'b1;
  endfunction

  // Check the header of a TLP from the engine
  function automatic void check_header(logic [127:0] value);
    int count;
    longint unsigned address;
    longint unsigned start;
    longint unsigned finish;
    logic [3:0] first;
    logic [3:0] last;
    count = int'(value[17:8]);
    first = value[25:22];
    last = value[29:26];
    address = {value[111:66], 2'b00};
    if (value[7:0] != KIND_MRD && value[7:0] != KIND_MWR)
      board.fail($sformatf("port %0d sent TLP kind %h", PORT, value[7:0]));
    if (count < 1 || count > 64) board.fail($sformatf("port %0d sent length %0d dwords", PORT, count));
    if (value[21:18] != 0 || value[31:30] != 0 || value[63:59] != 0 || value[127:112] != 0 || value[65:64] != 0)
      board.fail($sformatf("port %0d sent reserved header bits: %h", PORT, value));
    if (first == 0 || (count == 1 && last != 0) || (count > 1 && last == 0))
      board.fail($sformatf("port %0d sent byte enables %h %h for %0d dwords", PORT, first, last, count));
    if (count > 1 && !(first inside {4'hF, 4'hE, 4'hC, 4'h8}))
      board.fail($sformatf("port %0d sent a first byte enable %h that leaves a hole", PORT, first));
    if (count > 1 && !(last inside {4'h1, 4'h3, 4'h7, 4'hF}))
      board.fail($sformatf("port %0d sent a last byte enable %h that leaves a hole", PORT, last));
    if (count == 1 && !(first inside {4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h6, 4'hC, 4'h7, 4'hE, 4'hF}))
      board.fail($sformatf("port %0d sent byte enable %h that leaves a hole", PORT, first));

    // Check the byte range
    start = address + longint'(first[0] ? 0 : first[1] ? 1 : first[2] ? 2 : 3);
    if (count == 1) finish = address + longint'(first[3] ? 4 : first[2] ? 3 : first[1] ? 2 : 1);
    else finish = address + 4 * longint'(count - 1) + longint'(last[3] ? 4 : last[2] ? 3 : last[1] ? 2 : 1);
    if (finish - start > 256) board.fail($sformatf("port %0d sent %0d bytes in one TLP", PORT, finish - start));
    if ((start >> 8) != ((finish - 1) >> 8))
      board.fail($sformatf("port %0d sent %h+%0d across a 256-byte boundary", PORT, start, finish - start));
    if (value[7:0] == KIND_MRD && value[39:32] >= board.tag_count)
      board.fail($sformatf("port %0d sent tag %0d", PORT, value[39:32]));
  endfunction

  // Byte range of a request header
  function automatic void header_range(logic [127:0] value, output longint unsigned start, output int length);
    int count;
    logic [3:0] first;
    logic [3:0] last;
    longint unsigned address;
    longint unsigned finish;
    count = int'(value[17:8]);
    first = value[25:22];
    last = value[29:26];
    address = {value[111:66], 2'b00};
    start = address + longint'(first[0] ? 0 : first[1] ? 1 : first[2] ? 2 : 3);
    if (count == 1) finish = address + longint'(first[3] ? 4 : first[2] ? 3 : first[1] ? 2 : 1);
    else finish = address + 4 * longint'(count - 1) + longint'(last[3] ? 4 : last[2] ? 3 : last[1] ? 2 : 1);
    length = int'(finish - start);
  endfunction

  // Hand a finished TLP to the scoreboard
  function automatic void finish_tlp();
    longint unsigned start;
    int length;
    int serial;
    fate_t fate;
    byte unsigned data[$];
    int offset;
    header_range(header, start, length);
    if (header[7:0] == KIND_MRD) begin
      fate = board.on_read(PORT, int'(header[39:32]), start, length, serial);
      respond(int'(header[39:32]), serial, start, length, fate);
    end else if (header[7:0] == KIND_MWR) begin
      offset = int'(start % 4);
      for (int i = 0; i < length; i++) data.push_back(dwords[(offset + i) / 4][8*((offset + i) % 4)+:8]);
      board.on_write(PORT, start, length, data);
    end
  endfunction

  // Credits that a TLP needs
  function automatic void needs(logic [127:0] value, output int count[3]);
    count = '{0, 0, 0};
    if (value[7:0] == KIND_MWR) begin
      count[PH] = 1;
      count[PD] = (int'(value[17:8]) + 3) / 4;
    end else begin
      count[NPH] = 1;
    end
  endfunction

  // Check and charge the credits of a new TLP
  function automatic void charge(logic [127:0] value);
    int need[3];
    longint limit;
    credit_return_t item;
    needs(value, need);
    for (int k = 0; k < 3; k++) begin
      if (need[k] == 0) continue;
      limit = longint'(board.credit_buffer[PORT][k]) + returned[k];
      if (!credit_allows(limit % (longint'(1) << widths[k]), consumed[k] % (longint'(1) << widths[k]), need[k],
                         widths[k]))
        board.fail($sformatf("port %0d started a TLP needing %0d %s credits with %0d left", PORT, need[k],
                             k == PH ? "ph" : k == PD ? "pd" : "nph", limit - consumed[k]));
      consumed[k] += need[k];
    end
    item.due = $realtime + board.credit_delay_ns[PORT];
    item.count = need;
    returns.push_back(item);
  endfunction

  // Take the beat offered at the last edge and offer the next one
  function automatic void receive_step();

    // Bound the wait of a fabric beat by the shortest timeout the engine allows (64 core
    // cycles), because a get whose completions come in time must not time out
    if (PORT == FABRIC && rx_valid && !seen_rx_ready && !behind_reset) begin
      if (stall_edges == 0) stall_host_beats = board.host_beats;
      stall_edges++;
    end else begin
      stall_edges = 0;
    end
    if (stall_edges == stall_limit + 1)
      board.fail($sformatf("frx_ready held a beat of tag %0d for more than %0d half cycles while hrx_ took %0d beats",
                           busy ? sending.tag : -1, stall_limit, board.host_beats - stall_host_beats));

    if (PORT == HOST && rx_valid && seen_rx_ready) board.host_beats++;
    if (rx_valid && seen_rx_ready) begin
      if (!busy) begin
        board.fail($sformatf("port %0d: bench lost track of the beat it offered", PORT));
      end else begin
        if (beat == 0) sending.sop_time = $realtime;
        beat++;
        if (beat == beats) begin
          board.on_rx_accepted(PORT, sending);
          busy = 1'b0;
          beat = 0;
        end
      end
    end
    if (!(rx_valid && !seen_rx_ready)) begin
      if (!busy) begin
        busy = next_tlp(sending);
        beat = 0;
        beats = 1;
        if (busy) beats = (sending.payload.size() + LANES - 1) / LANES;
        if (beats == 0) beats = 1;
      end
      holding = busy && hold_after_sop && beat == 1 && sending.meta == META_COMPLETION;
      if (busy && !holding && $urandom_range(99) >= board.gap_percent[PORT]) begin
        for (int k = 0; k < LANES; k++)
          rx_data[32*k+:32] = (beat * LANES + k < sending.payload.size()) ? sending.payload[beat * LANES + k] :
                                                                              $urandom();
        rx_hdr = (beat == 0) ? sending.header : {$urandom(), $urandom(), $urandom(), $urandom()};
        if (sending.offer_time < 0.0) sending.offer_time = $realtime;
        rx_sop = beat == 0;
        rx_eop = beat == beats - 1;
        rx_err = beat == sending.err_beat;
        rx_valid = 1'b1;
      end else begin
        rx_valid = 1'b0;
        rx_sop = 1'b0;
        rx_eop = 1'b0;
        rx_err = 1'b0;
      end
    end
    seen_rx_ready = rx_ready;
    owed_completion = busy ? (sending.meta == META_COMPLETION) : 1'b0;
    board.pending_responses[PORT] = pending.size() + (owed_completion ? 1 : 0);
  endfunction

  // Take the beat that the engine offered at the last edge
  function automatic void take_beat();
    if (!open) begin
      if (!last_flags[3]) begin
        board.fail($sformatf("port %0d sent a beat outside a TLP", PORT));
      end else begin
        header = last_hdr;
        open = 1'b1;
        charged = 1'b0;
        beat_count = 0;
        dwords.delete();
        expected_beats = (header[7:0] == KIND_MWR) ? (int'(header[17:8]) + LANES - 1) / LANES : 1;
      end
    end else if (last_flags[3]) begin
      board.fail($sformatf("port %0d sent sop inside a TLP", PORT));
    end
    if (!open) return;
    for (int k = 0; k < LANES; k++) dwords.push_back(last_data[32*k+:32]);
    beat_count++;
    if (last_flags[1] && !last_flags[2]) board.fail($sformatf("port %0d sent abort without eop", PORT));
    if (last_flags[2]) begin
      open = 1'b0;
      if (last_flags[1]) begin
        aborts++;
        board.on_abort(PORT, header);
      end else if (beat_count != expected_beats) begin
        board.fail($sformatf("port %0d sent %0d beats for %0d dwords", PORT, beat_count, header[17:8]));
      end else begin
        finish_tlp();
      end
    end else if (beat_count >= expected_beats) begin
      board.fail($sformatf("port %0d sent no eop after %0d beats", PORT, beat_count));
    end
  endfunction

  // Check the engine's transmit stream
  function automatic void transmit_step();
    if (both_reset) begin
      open = 1'b0;
      charged = 1'b0;
      last_flags = '0;
      returns.delete();
      for (int k = 0; k < 3; k++) begin
        consumed[k] = 0;
        returned[k] = 0;
        owed[k] = 0;
      end
    end else begin

      // Hold every beat until it is taken
      if (last_flags[0] && !tx_ready &&
          (!tx_valid || tx_data != last_data || tx_hdr != last_hdr || {tx_sop, tx_eop, tx_abort} != last_flags[3:1]))
        board.fail($sformatf("port %0d changed a beat before it was taken", PORT));

      // Take the beat of the last edge
      if (last_flags[0] && tx_ready) take_beat();

      // Charge credits when a TLP first shows
      if (tx_valid && tx_sop && !open && !charged) begin
        if (behind_reset && reset_cycles > 64)
          board.fail($sformatf("port %0d started a TLP while its logic is in reset", PORT));
        check_header(tx_hdr);
        charge(tx_hdr);
        charged = 1'b1;
      end

      // Close a cut TLP soon after a reset
      if (behind_reset) reset_cycles++;
      else reset_cycles = 0;
      if (open && behind_reset) open_in_reset++;
      else open_in_reset = 0;
      if (open_in_reset == 64) board.fail($sformatf("port %0d left a TLP open across a reset", PORT));

      // Keep the beat offered for the next edge
      last_data = tx_data;
      last_hdr = tx_hdr;
      last_flags = {tx_sop, tx_eop, tx_abort, tx_valid};
    end

    // Return credits
    while (returns.size() > 0 && returns[0].due <= $realtime) begin
      for (int k = 0; k < 3; k++) owed[k] += returns[0].count[k];
      void'(returns.pop_front());
    end
    for (int k = 0; k < 3; k++) begin
      if (!board.credit_hold[PORT][k]) begin
        returned[k] += owed[k];
        owed[k] = 0;
      end
    end
    ph_limit = 8'((longint'(board.credit_buffer[PORT][PH]) + returned[PH]) % 256);
    pd_limit = 12'((longint'(board.credit_buffer[PORT][PD]) + returned[PD]) % 4096);
    nph_limit = 8'((longint'(board.credit_buffer[PORT][NPH]) + returned[NPH]) % 256);
    tx_ready = $urandom_range(99) < board.ready_percent[PORT];
  endfunction

  // Work a quarter of a cycle after each edge, where every signal is settled, so that
  // the result does not depend on the order in which the edge reaches the registers
  always @(posedge clk) begin
    #(board.period_ns * ((PORT == HOST) ? 0.25 : 0.5));
    receive_step();
    transmit_step();
  end

endmodule
