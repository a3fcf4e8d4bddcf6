// Bench types and reference model

package rma_tb_pkg;

  // Ports and directions
  localparam int HOST = 0;
  localparam int FABRIC = 1;
  localparam int PUT = 0;
  localparam int GET = 1;
  localparam int NO_DIRECTION = -1;

  // TLP kinds
  localparam logic [7:0] KIND_MRD = 8'h20;
  localparam logic [7:0] KIND_MWR = 8'h60;
  localparam logic [7:0] KIND_CPL = 8'h0A;
  localparam logic [7:0] KIND_CPLD = 8'h4A;

  // Completion status codes
  localparam int CPL_SUCCESS = 0;
  localparam int CPL_UNSUPPORTED = 1;
  localparam int CPL_RETRY = 2;
  localparam int CPL_ABORT = 4;

  // Entry status codes
  localparam int STATUS_SUCCESS = 0;
  localparam int STATUS_HOST_ERROR = 1;
  localparam int STATUS_FABRIC_ERROR = 2;
  localparam int STATUS_TIMEOUT = 3;
  localparam int STATUS_BAD_DESCRIPTOR = 4;
  localparam int STATUS_SCATTER = 5;
  localparam int STATUS_FABRIC_RESET = 6;

  // Registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_QUEUE_ENABLE = 16'h0008;
  localparam logic [15:0] REG_CPL_TIMEOUT = 16'h000C;
  localparam logic [15:0] REG_WIN_DROP = 16'h0010;
  localparam logic [15:0] REG_RX_DROP = 16'h0014;
  localparam logic [15:0] REG_CPL_UNEXPECTED = 16'h0018;
  localparam logic [15:0] REG_CPL_WRONG_PORT = 16'h001C;
  localparam logic [15:0] REG_TIMEOUT = 16'h0020;
  localparam logic [15:0] REG_FRX_DROP = 16'h0024;
  localparam logic [15:0] REG_MSIX_PENDING = 16'h0030;
  localparam logic [15:0] REG_CQ_BASE_LO = 16'h0100;
  localparam logic [15:0] REG_CQ_BASE_HI = 16'h0104;
  localparam logic [15:0] REG_RING_STATE = 16'h0108;
  localparam logic [15:0] REG_MSIX_ADDR_LO = 16'h0200;
  localparam logic [15:0] REG_MSIX_ADDR_HI = 16'h0204;
  localparam logic [15:0] REG_MSIX_DATA = 16'h0208;
  localparam logic [15:0] REG_MSIX_CTRL = 16'h020C;
  localparam logic [31:0] ID_VALUE = 32'h524D4101;
  localparam int TIMEOUT_RESET = 16'h0100;

  // Counters in register order
  localparam int COUNT_WIN_DROP = 0;
  localparam int COUNT_RX_DROP = 1;
  localparam int COUNT_CPL_UNEXPECTED = 2;
  localparam int COUNT_CPL_WRONG_PORT = 3;
  localparam int COUNT_TIMEOUT = 4;
  localparam int COUNT_FRX_DROP = 5;
  localparam int COUNTERS = 6;

  // Bench address map
  localparam longint unsigned ADDRESS_MASK = 64'h0000_FFFF_FFFF_FFFF;
  localparam longint unsigned WINDOW_BASE = 64'h0000_0040_0000_0000;
  localparam longint unsigned CQ_REGION = 64'h0000_0070_0000_0000;
  localparam longint unsigned CQ_STRIDE = 64'h1000;
  localparam longint unsigned MSIX_REGION = 64'h0000_007E_0000_0000;
  localparam longint unsigned MSIX_STRIDE = 64'h40;

  // Read fates chosen by the bench
  typedef enum int {
    FATE_NORMAL,
    FATE_POISONED,
    FATE_ERR_FLAG,
    FATE_UNSUPPORTED,
    FATE_RETRY,
    FATE_ABORT,
    FATE_DROPPED,
    FATE_LATE,
    FATE_FIRST_LATE,
    FATE_WRONG_PORT,
    FATE_LATE_REVERSED,
    FATE_ERROR_AHEAD,
    FATE_POISONED_FIRST,
    FATE_ERR_FIRST,
    FATE_NEAR_TIMEOUT
  } fate_t;

  // Injected TLP purposes
  typedef enum int {
    META_WINDOW,
    META_WINDOW_DROP,
    META_RX_DROP,
    META_FRX_DROP,
    META_COMPLETION,
    META_UNEXPECTED,
    META_WRONG_PORT
  } meta_t;

  // Write piece states
  localparam int PIECE_PENDING = 0;
  localparam int PIECE_FAILED = 1;
  localparam int PIECE_UNCERTAIN = 2;
  localparam int PIECE_IF_SUCCESS = 3;

  // Outstanding read states
  localparam int READ_LIVE = 0;
  localparam int READ_DOOMED = 1;
  localparam int READ_STALE = 2;
  localparam int READ_MAYBE_STALE = 3;
  localparam int READ_FAILED = 4;

  // Build a header
  function automatic logic [127:0] make_header(logic [7:0] kind, int dwords, bit poisoned, int status,
                                               logic [3:0] first_enable, logic [3:0] last_enable, int tag,
                                               int byte_count, longint unsigned lower_address,
                                               longint unsigned address);
    logic [127:0] header;
    header = '0;
    header[7:0] = kind;
    header[17:8] = dwords[9:0];
    header[18] = poisoned;
    header[21:19] = status[2:0];
    header[25:22] = first_enable;
    header[29:26] = last_enable;
    header[39:32] = tag[7:0];
    header[51:40] = byte_count[11:0];
    header[58:52] = lower_address[6:0];
    header[127:64] = {16'h0000, address[47:2], 2'b00};
    return header;
  endfunction

  // Count dwords spanned by a byte range
  function automatic int span_dwords(longint unsigned address, int length);
    return int'(((address % 4) + longint'(length) + 3) / 4);
  endfunction

  // Mix an address into a data byte
  function automatic byte unsigned pattern(int side, longint unsigned address, int seed);
    longint unsigned mixed;
    mixed = (address & ADDRESS_MASK) ^ (longint'(side) << 56) ^ (longint'(seed) << 40);
    mixed = mixed * 64'h9E37_79B9_7F4A_7C15;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
    mixed = mixed ^ (mixed >> 32);
    return mixed[7:0];
  endfunction

  // Test the credit rule of the specification
  function automatic bit credit_allows(longint unsigned limit, longint unsigned consumed, int need, int width);
    longint unsigned modulus;
    longint unsigned gap;
    modulus = longint'(1) << width;
    gap = (limit + modulus * 4 - consumed - longint'(need)) % modulus;
    return gap <= (modulus >> 1);
  endfunction

  // One TLP offered to the engine
  class rma_tb_tlp;
    logic [127:0] header;
    int unsigned payload[$];
    int err_beat;
    meta_t meta;
    int tag;
    int serial;
    bit ending;
    realtime sop_time;
    realtime offer_time;

    function new();
      header = '0;
      err_beat = -1;
      meta = META_WINDOW;
      tag = 0;
      serial = 0;
      ending = 1'b0;
      sop_time = 0.0;
      offer_time = -1.0;
    endfunction
  endclass

  // Completions owed for one read
  class rma_tb_response;
    int tag;
    realtime due;
    rma_tb_tlp splits[$];
  endclass

  // One descriptor and its expected outcome
  class rma_tb_descriptor;
    int id;
    int queue;
    int slot;
    logic [127:0] raw;
    int opcode;
    bit interrupt;
    bit scatter;
    int length;
    longint unsigned local_address;
    longint unsigned remote_address;

    // Reads planned by the model
    int direction;
    longint unsigned read_source[$];
    longint unsigned read_destination[$];
    int read_length[$];
    fate_t fate[$];
    int tail_status;
    bit may_time_out[$];

    // Progress seen on the ports
    int issued;
    int read_status[$];
    int missed;
    int written;
    bit tolerant;
    bit must_fail_reset;
    bit held;
    int near_missed;
    int near_written;
    realtime retire_not_before;
    realtime posted_time;

    function new(int id);
      this.id = id;
      issued = 0;
      missed = 0;
      written = 0;
      tolerant = 1'b0;
      must_fail_reset = 1'b0;
      held = 1'b0;
      near_missed = 0;
      near_written = 0;
      retire_not_before = 0.0;
      tail_status = STATUS_SUCCESS;
      direction = NO_DIRECTION;
    endfunction

    // Pack the fields into the ring format
    function void encode();
      raw = '0;
      raw[3:0] = opcode[3:0];
      raw[4] = interrupt;
      raw[5] = scatter;
      raw[31:16] = length[15:0];
      raw[79:32] = local_address[47:0];
      raw[127:80] = remote_address[47:0];
    endfunction

    // Add one read to the plan
    function void add_read(longint unsigned source, longint unsigned destination, int count);
      read_source.push_back(source & ADDRESS_MASK);
      read_destination.push_back(destination & ADDRESS_MASK);
      read_length.push_back(count);
      fate.push_back(FATE_NORMAL);
      may_time_out.push_back(1'b0);
    endfunction

    // Cut the transfer into reads
    function void plan(longint unsigned scatter_table[256]);
      longint unsigned source;
      longint unsigned destination;
      longint unsigned remote;
      longint unsigned fragment_address;
      int fragment_left;
      int remaining;
      int entry;
      int count;

      read_source.delete();
      read_destination.delete();
      read_length.delete();
      fate.delete();
      may_time_out.delete();
      tail_status = STATUS_SUCCESS;

      // Reject a bad descriptor
      if ((opcode != 1 && opcode != 2) || length == 0) begin
        direction = NO_DIRECTION;
        tail_status = STATUS_BAD_DESCRIPTOR;
        return;
      end
      direction = (opcode == 1) ? PUT : GET;
      remaining = length;

      // Walk a contiguous transfer
      if (!scatter) begin
        source = (direction == PUT) ? local_address : remote_address;
        destination = (direction == PUT) ? remote_address : local_address;
        while (remaining > 0) begin
          count = 256 - int'(source % 256);
          if (count > remaining) count = remaining;
          add_read(source, destination, count);
          source += longint'(count);
          destination += longint'(count);
          remaining -= count;
        end
        return;
      end

      // Walk the scatter list
      entry = int'(local_address % 256);
      remote = remote_address;
      fragment_address = scatter_table[entry] & ADDRESS_MASK;
      fragment_left = int'(scatter_table[entry] >> 48);
      if (fragment_left == 0) begin
        tail_status = STATUS_SCATTER;
        return;
      end
      while (remaining > 0) begin
        if (fragment_left == 0) begin
          entry++;
          if (entry > 255) begin
            tail_status = STATUS_SCATTER;
            return;
          end
          fragment_address = scatter_table[entry] & ADDRESS_MASK;
          fragment_left = int'(scatter_table[entry] >> 48);
          if (fragment_left == 0) begin
            tail_status = STATUS_SCATTER;
            return;
          end
        end
        source = (direction == PUT) ? fragment_address : remote;
        destination = (direction == PUT) ? remote : fragment_address;
        count = 256 - int'(source % 256);
        if (count > fragment_left) count = fragment_left;
        if (count > remaining) count = remaining;
        add_read(source, destination, count);
        fragment_address += longint'(count);
        fragment_left -= count;
        remote += longint'(count);
        remaining -= count;
      end
    endfunction

    // Status the entry must carry
    function int expected_status();
      for (int i = 0; i < read_status.size(); i++) begin
        if (read_status[i] != STATUS_SUCCESS) return read_status[i];
      end
      return tail_status;
    endfunction

    // A read near its timeout may fail with status 3 ahead of the expected status
    function bit status_allowed(int status);
      for (int i = 0; i < read_status.size(); i++) begin
        if (may_time_out[i] && status == STATUS_TIMEOUT) return 1'b1;
        if (read_status[i] != STATUS_SUCCESS) return status == read_status[i];
      end
      return status == tail_status;
    endfunction

    // Reads near their timeout that can have timed out, given the status
    function void timeouts_possible(int status, output int least, output int most);
      bit certain_timeout;
      least = 0;
      most = 0;
      certain_timeout = 1'b0;
      foreach (read_status[i]) begin
        if (may_time_out[i]) most++;
        else if (read_status[i] == STATUS_TIMEOUT) certain_timeout = 1'b1;
      end
      if (status == STATUS_SUCCESS) most = 0;
      if (status == STATUS_TIMEOUT && !certain_timeout && most > 0) least = 1;
    endfunction

    function string describe();
      return $sformatf("descriptor %0d (queue %0d slot %0d, %s %0d bytes, local %h remote %h)", id, queue, slot,
                       opcode == 1 ? "put" : opcode == 2 ? "get" : "bad", length, local_address, remote_address);
    endfunction
  endclass

endpackage
