Interface of rma_engine
=======================

The engine talks to four controllers and a control fabric. The host-side PCIe
controller sits on the south edge (streams ``hrx_`` and ``htx_``), the fabric-side
controller on the north edge (``frx_`` and ``ftx_``), and the control fabric reaches
the registers over AXI4-Lite at the west end (``s_axil_``). This document gives what
you see at those ports and in host memory, fully enough to build a testbench from.
The block's structure, clocks and floorplan are in the specification.

Ports
-----

Every port is registered right at the pins. Inputs are sampled at the rising edge of
the port's clock, and outputs change only after that edge.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1062.5 MHz (941.176 ps).
   * - ``half_clk``
     - in
     - 1
     - The core clock divided by two, rising edges aligned with every other core edge.
   * - ``scan_clk``
     - in
     - 1
     - Scan shift clock, 100 MHz. Drives both clock roots when ``test_mode`` is 1.
   * - ``core_rst_n``
     - in
     - 1
     - Core domain reset, active low, asynchronous to the pin.
   * - ``half_rst_n``
     - in
     - 1
     - Half domain reset, active low, asynchronous to the pin.
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use. 1 selects ``scan_clk`` at both clock roots.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - Scan chain ends, on ``scan_clk``. Bits 0 to 21 belong to chains in the
       ``core_clk`` tree and bits 22 and 23 to chains in the ``half_clk`` tree.
       ``scan_out`` is 0 in the RTL because the chains are stitched in the
       layout.

.. list-table:: Streams
   :header-rows: 1

   * - Prefix
     - Edge
     - Direction
     - Clock
     - Data
     - Signals
   * - ``hrx_``
     - south
     - host to engine
     - ``core_clk``
     - 256
     - ``data``, ``hdr[127:0]``, ``sop``, ``eop``, ``err``, ``valid`` in; ``ready`` out
   * - ``htx_``
     - south
     - engine to host
     - ``core_clk``
     - 256
     - ``data``, ``hdr[127:0]``, ``sop``, ``eop``, ``abort``, ``valid`` out; ``ready``,
       ``ph_limit[7:0]``, ``pd_limit[11:0]``, ``nph_limit[7:0]`` in
   * - ``frx_``
     - north
     - fabric to engine
     - ``half_clk``
     - 512
     - as ``hrx_``
   * - ``ftx_``
     - north
     - engine to fabric
     - ``half_clk``
     - 512
     - as ``htx_``

The AXI4-Lite port has 16-bit addresses and 32-bit data on ``half_clk``:
``s_axil_awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``,
``wready``, ``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arvalid``, ``arready``,
``rdata``, ``rresp``, ``rvalid`` and ``rready``. There are no protection signals.

Streams
-------

A beat is transferred at a rising edge where ``valid`` and ``ready`` are both 1.
A TLP is one or more beats, from the beat with ``sop`` to the beat with ``eop``. The
header is on ``hdr`` with the first beat and is ignored on the others. Payload
dword ``i`` of a TLP is in beat ``i / 8`` (host) or ``i / 16`` (fabric), lane
``i mod 8`` or ``i mod 16``, where lane ``k`` is ``data[32k+31:32k]``. Lanes past the
end of the payload are don't care. A TLP without payload is a single beat.

``err`` marks the TLP that the beat belongs to as damaged in the controller. It
may be set on any beat of the TLP.

``abort`` is set by the engine only together with ``eop``. It closes a TLP that a
reset cut short, and the controller must discard that TLP.

The engine never sets ``valid`` on ``htx_`` or ``ftx_`` in a way that depends on
``ready`` in the same cycle, and holds every signal of a beat until it is taken. The
controllers must do the same on ``hrx_`` and ``frx_``. ``hrx_ready`` and
``frx_ready`` can be 0 in any cycle.

Header
~~~~~~

All four streams use one 128-bit header layout. Reserved fields, and the fields that a TLP's
kind does not use, are sent as 0 and ignored on receive.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [7:0]
     - kind
     - ``0x20`` memory read request (MRd), ``0x60`` memory write (MWr), ``0x0A``
       completion without data (Cpl), ``0x4A`` completion with data (CplD)
   * - [17:8]
     - length
     - payload (MWr, CplD) or requested (MRd) length in dwords, 1 to 64
   * - [18]
     - poisoned
     - the payload is poisoned (EP)
   * - [21:19]
     - status
     - completion status: 0 successful, 1 unsupported request, 2 retry, 4 abort
   * - [25:22]
     - first byte enables
     - requests: enabled bytes of the first dword
   * - [29:26]
     - last byte enables
     - requests: enabled bytes of the last dword, 0 when length is 1
   * - [39:32]
     - tag
     - read requests and completions
   * - [51:40]
     - byte count
     - completions: bytes from this completion's first byte to the end of the
       request, 1 to 4095 (0 means 4096)
   * - [58:52]
     - lower address
     - completions: bits [6:0] of the address of this completion's first byte
   * - [127:64]
     - address
     - requests: byte address of the first dword, bits [1:0] zero. The engine
       sends bits [127:112] as 0.

What each stream carries
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stream
     - Engine sends or accepts
   * - ``htx_``
     - MRd for the source of puts. MWr for get data, completion entries and MSI-X
       messages.
   * - ``hrx_``
     - CplD and Cpl for the engine's host reads. MWr into the engine's window.
       Everything else is dropped and counted in ``RX_DROP``.
   * - ``ftx_``
     - MRd for the source of gets. MWr for put data.
   * - ``frx_``
     - CplD and Cpl for the engine's fabric reads. Everything else is dropped and
       counted in ``FRX_DROP``.

Requests
~~~~~~~~

A read request asks for at most 256 bytes, and never crosses a 256-byte aligned
source address. A write carries at most 256 bytes, and never crosses a 256-byte
aligned destination address. Neither crosses a 4 KB boundary. Byte enables mark
the exact bytes, so a request of ``L`` bytes at address ``A`` has a length of
``ceil((A mod 4 + L) / 4)`` dwords.

Completions
~~~~~~~~~~~

The controller returns each read as one or more completions on the stream of the
port that the read went out on. Every completion but the one holding the last
byte of the request must end at a 64-byte aligned address, so a completion
starts either at the request's first byte or at a 64-byte aligned address.
Completions of different tags, and completions of one tag, may arrive in any order.
Payload dword 0 holds the completion's first byte at byte ``lower address mod 4``.

The engine places a completion in its slot from its byte count, which gives its
offset from the end of the request, so arrival order does not matter. A read
fails, and its descriptor reports an error, when any of its completions has a
status other than successful, the poisoned bit, ``err``, or bytes outside the
request. A completion for a tag that has no outstanding read on that port is
dropped and counted in ``CPL_UNEXPECTED``, or in ``CPL_WRONG_PORT`` when the tag's
read is outstanding on the other port.

Credits
~~~~~~~

The engine counts the credits it consumes on each transmit stream and compares
them with the limits that the controller drives, by the PCIe rule: a TLP that needs
``n`` credits of a kind may start when
``(limit - (consumed + n)) mod 2^w <= 2^(w-1)``, where ``w`` is the width of the
limit. An MWr consumes one posted header credit (``ph``) and
``ceil(length / 4)`` posted data credits (``pd``, 16 bytes each). An MRd consumes
one non-posted header credit (``nph``). The engine sends no completions and keeps
room for every completion of its own reads, so it advertises no credits.

Credits are consumed when a TLP's first beat enters the engine's output stage, so
every TLP that consumed credits reaches the pins. A TLP closed with ``abort`` keeps
its credits, and the controller must return them when it discards the TLP.

The counts start at 0 and are cleared only while both ``core_rst_n`` and
``half_rst_n`` are asserted, because the controllers keep their limits across a reset
of one domain.

Host window
-----------

The host writes descriptors, scatter entries and doorbells with MWr TLPs on
``hrx_``. The engine decodes address bits [13:0] and ignores the rest.

.. list-table::
   :header-rows: 1

   * - Offset
     - Content
     - Unit
   * - ``0x0000 + 256 q + 16 s``
     - descriptor slot ``s`` of queue ``q`` (16 queues of 16 slots)
     - exactly 16 bytes, 16-byte aligned
   * - ``0x1000 + 8 i``
     - scatter entry ``i`` (256 entries)
     - exactly 8 bytes, 8-byte aligned
   * - ``0x2000 + 4 q``
     - doorbell of queue ``q``
     - exactly 4 bytes, aligned

Each MWr must write exactly one unit, with every byte enabled, because the memories
behind the window have no byte mask. Any other write to the window (partial, longer,
misaligned, poisoned, with ``err``, or to another offset) is dropped and counted in
``WIN_DROP``.

Window writes take effect in arrival order through one queue, so a doorbell
always sees every descriptor and scatter entry written before it.

Rings and doorbells
~~~~~~~~~~~~~~~~~~~

Each queue has a producer index, written by the doorbell (bits [3:0] of the written
dword), and a consumer index that the engine advances when it fetches a descriptor. Both
are 0 after a core reset. A slot is free again once its completion entry is written. The
queue holds the descriptors in slots ``consumer`` to ``producer - 1``, modulo 16, so at
most 15 are pending. An enabled queue (``QUEUE_ENABLE``) with pending descriptors is
served round-robin with the others, one descriptor at a time. A doorbell for a
disabled queue is kept, and its descriptors start when the queue is enabled.

You must not write a slot between its doorbell and its completion entry. The
engine reads the slot once, when it fetches the descriptor, and a write before that
changes what it fetches.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - opcode: 1 put (local host memory to remote), 2 get (remote to local host
       memory). Any other value fails the descriptor with status 4.
   * - [4]
     - interrupt: send the queue's MSI-X message after the completion entry
   * - [5]
     - scatter: the local side is a scatter list
   * - [15:6]
     - reserved
   * - [31:16]
     - length in bytes, 1 to 65535. Length 0 fails with status 4.
   * - [79:32]
     - local address. With scatter set, bits [39:32] give the first scatter entry.
   * - [127:80]
     - remote address on the fabric

The local side is host memory, read over ``htx_`` and ``hrx_`` for a put and
written over ``htx_`` for a get. The remote side is fabric memory, written over
``ftx_`` for a put and read over ``ftx_`` and ``frx_`` for a get. Addresses and
lengths are in bytes with no alignment rule.

Scatter entry
~~~~~~~~~~~~~

An entry holds a fragment address in bits [47:0] and its length in bytes in bits
[63:48]. A list starts at the descriptor's first entry and continues with the
following entries until the descriptor's length is covered. The last fragment may
be longer than needed. A fragment of length 0, or a list that would run past entry
255, fails the descriptor with status 5 at that point.

Transfers
~~~~~~~~~

The engine cuts each transfer into reads. A read ends at the first of these points:
the next 256-byte aligned source address, the end of the current local fragment, and
the end of the transfer. The data of each read is then written with one MWr, or two
where it crosses a 256-byte aligned destination address. Reads of one direction are
issued in order, and their writes leave in the same order.

Puts and gets share 64 tags. While the other direction has work waiting, one
direction holds at most the tag count less 8 (56 of 64 tags).

Descriptors of one queue are issued and retired in slot order. Their memory
accesses are not ordered with each other: a get that reads what an earlier put of
the same queue writes can see old data. You must post a descriptor that depends on
another only after the other's completion entry is visible.

Completion entries
------------------

The engine retires the descriptors of each queue in slot order. A descriptor
retires once the port has accepted the ``eop`` of its last write, so a get's data is
always ahead of its entry on ``htx_``. For each retired descriptor the engine writes a
16-byte entry with one MWr of four dwords to ``CQ_BASE(q) + 16 n``, where ``n`` is the
queue's entry index. The index starts at 0 after a core reset and counts modulo 16.

.. list-table::
   :header-rows: 1

   * - Dword
     - Bits
     - Field
   * - 0
     - [3:0]
     - descriptor slot
   * - 0
     - [7:4]
     - queue
   * - 0
     - [11:8]
     - status (table below)
   * - 0
     - [16]
     - phase: 1 in the first pass through the 16 entries after a core reset,
       then inverted on each pass
   * - 0 to 3
     - others
     - reserved, 0

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - success
   * - 1
     - a host read failed (completion status, poisoned bit, ``hrx_err`` or a
       malformed completion)
   * - 2
     - a fabric read failed, for the same reasons on ``frx_``
   * - 3
     - a read timed out
   * - 4
     - bad descriptor (opcode or length 0)
   * - 5
     - scatter list error
   * - 6
     - the fabric port was reset while the descriptor was in flight. A put in flight
       at the reset can report 6 even when all its writes were taken.

A descriptor reports the status of the first read that failed, in issue order.
A failed read writes nothing. The other reads of the descriptor still write their
data.

When the descriptor's interrupt bit is set, the MSI-X message of the queue's vector
follows the entry directly, before the next entry: one MWr of one dword with ``MSIX_DATA(q)`` to ``MSIX_ADDR(q)``. If
the vector is masked, its pending bit is set instead, and the message is sent once
when the vector is unmasked. The message and the entry leave through the same
ordered posted queue as the get data.

The engine retires one descriptor at a time. Between queues the order is round
robin: of the queues whose oldest unretired descriptor is complete, it retires from
the first one numbered above the queue it retired from last, wrapping round to queue
0; after a core reset queue 0 comes first. A message left pending by a masked vector
that has since been unmasked is sent before the next retire, the lowest vector
first.

Registers
---------

The registers are 32 bits wide at 4-byte aligned addresses. Byte strobes are
honoured, and a write with no strobe set has no effect. A write to a read-only
register is ignored and gets ``OKAY``. An access to an address that is not listed
gets ``SLVERR`` and has no effect. Address bits [1:0] are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x524D4101``
     - block identity and version
   * - ``0x0004``
     - ``STATUS``
     - RO
     - 0
     - [0] fabric port down
   * - ``0x0008``
     - ``QUEUE_ENABLE``
     - RW
     - 0
     - [15:0] one bit per queue
   * - ``0x000C``
     - ``CPL_TIMEOUT``
     - RW
     - ``0x0100``
     - [15:0] completion timeout in units of 64 core cycles, at least 1
   * - ``0x0010``
     - ``WIN_DROP``
     - RW
     - 0
     - window writes dropped
   * - ``0x0014``
     - ``RX_DROP``
     - RW
     - 0
     - other host TLPs dropped
   * - ``0x0018``
     - ``CPL_UNEXPECTED``
     - RW
     - 0
     - completions for a tag with no outstanding read
   * - ``0x001C``
     - ``CPL_WRONG_PORT``
     - RW
     - 0
     - completions on the other port than their read
   * - ``0x0020``
     - ``TIMEOUT``
     - RW
     - 0
     - reads that timed out
   * - ``0x0024``
     - ``FRX_DROP``
     - RW
     - 0
     - fabric TLPs dropped
   * - ``0x0030``
     - ``MSIX_PENDING``
     - RO
     - 0
     - [15:0] one bit per vector
   * - ``0x0100 + 16 q``
     - ``CQ_BASE_LO(q)``
     - RW
     - 0
     - [31:8] entry ring address bits [31:8], [7:0] read as 0
   * - ``0x0104 + 16 q``
     - ``CQ_BASE_HI(q)``
     - RW
     - 0
     - [15:0] entry ring address bits [47:32]
   * - ``0x0108 + 16 q``
     - ``RING_STATE(q)``
     - RO
     - 0
     - [3:0] producer, [11:8] consumer, [19:16] entry index
   * - ``0x0200 + 16 v``
     - ``MSIX_ADDR_LO(v)``
     - RW
     - 0
     - [31:2] message address bits [31:2], [1:0] read as 0
   * - ``0x0204 + 16 v``
     - ``MSIX_ADDR_HI(v)``
     - RW
     - 0
     - [15:0] message address bits [47:32]
   * - ``0x0208 + 16 v``
     - ``MSIX_DATA(v)``
     - RW
     - 0
     - message data
   * - ``0x020C + 16 v``
     - ``MSIX_CTRL(v)``
     - RW
     - 1
     - [0] mask

The counters are 32 bits and stop at ``0xFFFFFFFF``. A write with any byte strobe set
clears the whole counter. An event in the same core cycle as the clear is counted after it, so the
counter then reads 1.

The AXI4-Lite port accepts one write and one read at a time. A write address and
its data may arrive in either order. The write response is sent once the register
has taken the value, and the read data once the register has been read on the core
side. An access that meets a register updated by the engine in the same cycle gets
the order in the table below.

Timeouts and quarantine
-----------------------

Each read has a completion timeout of ``CPL_TIMEOUT`` times 64 core cycles, counted
from the cycle in which the transmit unit of its port takes the request. That is
before the request leaves the pins, and while non-posted credits are withheld a read
can time out before its request is sent. The request is then still sent, and its
completions are handled as late ones. The engine counts the
timeout in eighths, so a read times out between 1 and 1.125 timeouts after its
request. When it expires, the read fails with status 3 and is counted in
``TIMEOUT``. A read that its last completion or a failure closes in the cycle of
the expiry keeps its own status and is not counted. A value of 0 in ``CPL_TIMEOUT`` acts as 1.

A tag whose read has failed while some of its bytes are still missing is
quarantined, whatever the cause (timeout, error completion, fabric port reset).
Completions for a quarantined tag are dropped and counted in ``CPL_UNEXPECTED``, but
the engine still counts their bytes. A completion with a status other than
successful counts as its whole byte count, because the completer sends nothing for
the rest of the request after it. A poisoned completion, a completion marked with
``err`` and a fabric completion that a fabric port reset cuts count only their own
bytes, because the rest of the request can still arrive. A malformed completion
counts nothing. The tag is freed when the count reaches the length of the read, or
twice the timeout (up to 2.125 timeouts) after the read fails, whichever is first.
The drain does not run while the request still waits in the engine, so it ends at
least twice the timeout after the request leaves the pins. A tag whose read timed
out is therefore free again at the earliest 3 to 3.25 timeouts after its request
was taken, and the controllers' own completion timeouts must be shorter than twice
the timeout. Because completions of one tag may arrive in any order, a single late
completion frees the tag only when it is the last of the read to arrive. After a
core reset every tag is quarantined for twice the reset value of the timeout,
exactly 32,768 core cycles (30.8 us). A tag whose request still waits in an output
stage at any time in those cycles stays quarantined after them. Its drain of twice
the present timeout (up to 2.125 timeouts) then starts at the end of the 32,768
cycles or when the request leaves, whichever is later, so the tag is free at the
earliest twice the timeout after its request leaves the pins.

A tag is reused only after its slot has been read out and every beat that it
received has been written into the buffer.

Resets
------

Each domain has its own reset. A reset pin is sampled by a two-stage synchronizer in
its domain, for assertion and release, so the clocks must run while a reset is
asserted. Hold each reset asserted for at least 8 cycles of its clock. Logic behind a
port leaves reset 2 to 3 cycles of its clock after the pin rises.

While the logic behind a port is in reset, the port accepts nothing: ``hrx_ready``,
``frx_ready``, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are 0.
Every ready and valid output is driven from a register of its own port's clock.

Call C the first core edge that samples ``core_rst_n`` low. ``hrx_ready`` is 0 from
C+1 and ``frx_ready`` from the first ``half_clk`` edge after C+1. The core logic is
cleared at C+4, so neither port takes a beat from the clearing edge on.

While a reset passes its synchronizer, an output stage can still start a TLP. The
last one starts at the fourth ``core_clk`` edge after ``core_rst_n`` falls on ``htx_``,
and at the second ``half_clk`` edge after either pin falls on ``ftx_``, so its first
beat can be taken up to 5 core cycles or 3 half cycles after the fall. A TLP of more
than one beat that starts there is closed with ``eop`` and ``abort``. ``half_rst_n``
alone does not stop ``htx_``.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n`` alone
     - Resets the engine: rings, tags, reassembly, notifier and every register
       (queues disabled). Reads in flight are abandoned and every tag is quarantined.
       ``hrx_ready`` and ``frx_ready`` are 0. A TLP in the middle of ``htx_`` or ``ftx_``
       is closed with one beat that has ``eop`` and ``abort``, held until it is
       taken. AXI4-Lite accesses get ``SLVERR`` until the core leaves reset,
       including an access that was waiting for the core when the reset came.
   * - ``half_rst_n`` alone
     - Resets the AXI4-Lite protocol logic and the fabric port registers. An AXI
       response in progress is dropped, as AXI4-Lite allows under reset. The core
       treats the fabric port as down: it sends nothing to it, fails every fabric
       read in flight and quarantines its tag, and fails every put whose write was
       cut or lost. A fabric completion that the reset cuts fails its read with
       status 6. Those descriptors retire with status 6 through the host side,
       whose configuration is kept. A TLP in the middle of ``ftx_`` is closed with
       ``eop`` and ``abort``. Receive parsers drop beats until the next ``sop``.
   * - both
     - Resets everything, including the transmit output stages and the credit
       counts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A doorbell right behind a descriptor write
     - The descriptor write lands first. Window writes are kept in arrival order.
   * - Two completions for one tag in consecutive cycles
     - Both are placed and counted. The byte count of the slot is exact.
   * - An AXI write and an engine update of one counter in one cycle
     - The clear takes effect and the event is counted after it.
   * - An AXI write to ``MSIX_CTRL(v)`` and a retire on queue ``v`` in one cycle
     - The retire sees the mask as it was before the write. A message is either
       sent or left pending, never lost and never sent twice.
   * - A host write to a descriptor slot in use
     - Not allowed. Before the fetch it changes the descriptor, after it nothing.
   * - Puts and gets of one queue
     - Issued and retired in slot order. Their memory accesses are unordered until
       the earlier descriptor's completion entry is visible.
   * - A completion that arrives for a quarantined tag
     - Dropped and counted. Its bytes count toward the read, and the tag is freed
       early only when the count covers the whole read.
