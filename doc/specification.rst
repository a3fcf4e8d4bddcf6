Specification of rma_engine
===========================

rma_engine is one remote memory access engine of a rack-scale PCIe cluster
adapter. The adapter has two of them, one for each Gen5 x8 host link. The engine
takes put and get descriptors from host memory, reads the source side with tagged
read requests, puts the completions back in order in a reassembly buffer and
writes them to the other side. It then retires each descriptor in order, writes a
completion entry to host memory and raises MSI-X.

The block is a strip between the host-side PCIe controller on its south edge and
the fabric-side controller on its north edge. It is built in ASAP7 at 1062.5 MHz,
holds about 107,000 standard cells and seven SRAM macros, and is hardened flat as
one level named ``rma_engine``. A hardened partition was not chosen, because a
flat run of this size takes under two hours on eight cores and flat timing sees
the clock-tree and crossing paths at the east end of the strip.

What you see at the ports, in host memory and in the registers is given in the
interface specification (Interface of rma_engine). This document gives the
structure behind it, the floorplan, the clocks and the budgets that the
implementation is held to.

Data flow
---------

A put reads host memory through the south port and writes fabric memory through
the north port. A get reads the fabric and writes host memory. Both directions
share 64 tags and one 16 KB reassembly buffer, with one 256-byte slot per tag. The
datapath carries one 256-bit beat per core cycle each way, which is 272 Gb/s.

The buffer has four single-port macros, which give 512 bits of access per cycle,
so it moves one beat in and one beat out per cycle in total. A put alone or a get
alone runs at full rate, and the two share the buffer when both run.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - host receive
     - ``rma_hrx``
     - core
     - Parses the ``hrx_`` stream. Completions go to the reassembly writer.
       Window writes go, in arrival order through one queue, to the rings, the
       scatter memory and the doorbells. The queue holds four writes and
       hands them on from an output register, because its readers sit
       across the macro row.
   * - fabric port
     - ``rma_fport``
     - half and core
     - ``half_clk`` registers at the north pins, the 512-to-256 and 256-to-512
       gearboxes, and the core-side parser of fabric completions. It also
       arbitrates fabric read requests and put data writes within the fabric's
       credits.
   * - descriptor rings
     - ``rma_ring``
     - core
     - 16 queues of 16 descriptors in one 256x128 macro, producer and consumer
       indices, and a round-robin queue arbiter.
   * - splitter
     - ``rma_split``
     - core
     - Cuts each transfer into reads at the next 256-byte aligned source
       address, the end of the local scatter fragment or the end of the transfer,
       whichever comes first. Walks scatter lists in one 256x64 macro.
   * - tags
     - ``rma_tag``
     - core
     - Grants one of 64 tags per cycle from a free vector, keeps the tag context
       in a 64x64 two-port macro, and runs the completion timeout and the drain
       of each tag. One direction holds at most the tag count less 8 (56 of 64
       tags) while the other has work waiting.
   * - reassembly
     - ``rma_reasm``
     - core
     - Writes completion data, rotated to its source lanes, into the slot of its
       tag. Releases slots in issue order per direction through a byte funnel
       shifter that aligns them to the destination, and cuts the writes at
       256-byte and 4 KB destination boundaries.
   * - host transmit
     - ``rma_htx``
     - core
     - Arbitrates read requests, get data writes, completion entries and MSI-X
       writes onto ``htx_`` within the host's credits.
   * - notifier
     - ``rma_notify``
     - core
     - Retires descriptors in order per queue once the port has taken the
       ``eop`` of the last write, then writes the completion entry and the
       MSI-X message through the same ordered posted queue as the get data.
   * - registers
     - ``rma_csr``
     - half and core
     - AXI4-Lite slave. The protocol logic runs on ``half_clk`` and the register
       storage on ``core_clk``.
   * - wrappers
     - ``rma_sram_*``, ``rma_clock_gate``, ``rma_clock_mux``,
       ``rma_reset_sync``
     - both
     - One wrapper for each kind of macro, clock cell and synchronizer.

Completion path
~~~~~~~~~~~~~~~

A host completion takes five core cycles from the south pins to its first beat
in the buffer. Each cycle ends in a register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - port register
     - ``hrx_`` beat taken at the pins
   * - 2
     - header decode
     - per-tag state looked up, slot offset computed as the request end less the
       Byte Count, drop decision (wrong port, quarantine, error)
   * - 3
     - rotation
     - payload dwords rotated into their source lanes, per-tag state written back
   * - 4
     - bank select
     - rotated beat split into its two bank writes, which are the memory input
       registers of the banks
   * - 5
     - memory write
     - both bank writes of the beat taken by their banks

Because the place of a completion in its slot comes from its header, the
completions of one tag can arrive in any order. Fabric completions join the same
path after the gearbox. While both ports have a beat waiting, they take turns beat
by beat: the host port register is held, with ``hrx_ready`` at 0, for the cycle
that a fabric beat enters, so a fabric beat waits at most one core cycle there.

The per-tag state that this path reads and writes is kept in flip-flops.

.. list-table:: Per-tag state
   :header-rows: 1

   * - Field
     - Use
   * - bytes received
     - bytes of the request accounted for so far, with a completion of a bad
       status counted as its whole Byte Count
   * - start offset
     - offset of the request's first byte in the slot, with the length giving
       the request end
   * - error
     - status of the first failure of the read
   * - expected port
     - the port that the read went out on
   * - quarantine
     - set while a failed read still has completions that may arrive

The decoder reads this state one cycle before the rotation stage writes it back.
A completion of a single beat can therefore be followed, in the
next cycle, by another completion of the same tag whose decode would read the old
count. A bypass from the rotation stage to the decoder gives that decode the
value being written. Completions of two beats or more do not need it, because
their write-back lands before the next header is decoded.

The context macro holds only what the release and the notifier read later: the
destination address (48 bits), the queue (4), the descriptor slot (4) and the
last-chunk flag (1), 57 bits of 64. The direction comes from the issue-order
list and the length from the per-tag state.

Tags and release
~~~~~~~~~~~~~~~~

The tag grant is a single-cycle loop over the 64-bit free vector with a
find-first-set. Each direction keeps its own issue-order list, so a slow get
does not hold back a put. The head slot of a list is released when every byte of
its read has been written into the banks, or at once when the read has failed.
A failed slot writes nothing and only carries its descriptor's marker, so the
order is kept and the descriptor retires with the error status.

A release starts only once every beat of the slot has been written to the
macros. The received count is not enough, because it is complete as soon as the
last header is decoded, while the beats of that completion can still be in the
pipeline or, with ``hrx_valid`` low in the middle of the completion, still on
the port. The slot becomes ready when the last beat of the completion that fills
it enters the memory input registers. This is equivalent to a count of written
bytes because the completions of one tag come through one port in order and
writes never wait for a bank, so every earlier beat of the tag has been written
by then. The earliest release read reaches the macro one cycle after that last
write.

A tag goes back to the free vector when all three of these hold:

* its slot has been read out, or its failure marker has left in order
* it is not quarantined
* no beat of it is left in the completion path, from the port register to the
  memory input registers, and no completion of it is open at the decoder

Quarantine
~~~~~~~~~~

A read fails on an error completion (a status other than successful, the
poisoned bit, ``*_err`` or a malformed completion), on its timeout, or on a reset
of the fabric port for a fabric read, including a fabric completion that the reset
cuts (status 6). When a read fails while some of its bytes are still unaccounted
for, its tag is quarantined. Completions for a quarantined tag are dropped and
counted, but their bytes are still added to the received count.

The quarantine ends at the first of these:

* the received count reaches the request length, so no completion of the
  request can still arrive
* the drain time passes, which is twice the completion timeout after the
  failure

The drain does not run while the tag's request still waits in its port's
transmit unit or output stage (the read register and skid stage of ``rma_htx``,
the request gearbox and output stage of ``rma_fport``), and starts again when the
request leaves. A tag is therefore never freed by the drain before twice the
timeout has passed since its request left the pins.

A completion with a status other than successful counts as its whole Byte Count,
because the completer sends nothing for the rest of the request after it. A
poisoned completion and a completion marked with ``*_err`` carry successful
status, and the completer still sends the rest of the request, so they count
only the bytes that their header covers. So does a completion of successful
status that a fabric port reset cuts. A malformed completion counts nothing. When the completions of a request
arrive in address order, the count reaches the length on the completion whose
payload covers the remaining Byte Count, or on a completion with a bad status. An
earlier split never ends the quarantine.

A core reset clears the per-tag counts, so after it every tag is quarantined
until the drain time has passed. The drain after a core reset runs on the reset
value of the timeout. A tag whose request waits in a transmit unit or output stage
at any time in that drain is not freed when it ends. The tag keeps draining on the
present timeout from the end of the reset drain, restarting while its request
waits, so it is freed twice the timeout (up to 2.125 timeouts) after the later of
the end of the reset drain and the cycle its request leaves.

The per-tag state is written from two places in one cycle, the rotation stage
and the timer. They are merged field by field. A timeout in the cycle in which
the read closes, by its last bytes or by a failure, is ignored, so the read keeps
its status and is not counted in ``TIMEOUT``. ``TIMEOUT`` counts in the cycle
after a read is failed by its timeout.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_ring/u_mem``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - descriptors, address ``{queue, slot}``
   * - ``u_split/u_mem``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - scatter entries of a 48-bit address and a 16-bit length
   * - ``u_tag/u_ctx``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - tag context, written at the grant and read at the release
   * - ``u_reasm/u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo``, ``u_bank1_hi``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - two banks of 256-bit beats, beat ``b`` of a slot in bank ``b & 1``

Every macro is on ``core_clk`` and sits behind a wrapper with registered read
data, so a read has two cycles of latency. Macro outputs go straight into a
register next to the pins. Each macro input needs about 50 ps of hold at every
corner, so room is left beside each pin edge for hold buffers.

The bank is chosen by beat parity alone. A rotated completion beat covers at most
two slot beats of consecutive parity, so it gives at most two writes, one to each
bank. Writes therefore always take their bank at once, and the release read uses
the bank that no write needs in that cycle. The plan's two-entry write queue is
not needed, because the completion path never waits for a bank.

The project has its own simulation model for each of the three macro types. The
models shipped with the kit merge each write into the old word by OR, and the
register file's model has the wrong ports.

Floorplan
---------

The strip is four times as wide as it is tall. It is sized at 54% utilization of
the first scan netlist with its macros.

.. list-table:: Core area (estimate)
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells (estimate before synthesis)
     - 7,600
   * - five 256x128 macros
     - 7,022
   * - one 256x64 macro
     - 702
   * - one 64x64 register file
     - 234
   * - total
     - 15,558
   * - core at 54% utilization
     - 28,812

A 4:1 rectangle of 28,812 um2 is 339.5 x 84.9 um, so the core was planned at
340 x 85 um. The first synthesis replaced the estimate. The plan expected about
50,000 cells, and the full RTL came to 122,854 instances. After the reassembly
unit was reduced it is 106,550 instances with 22,073 flip-flops (runs 001 and
003 in ``runs/``).

.. list-table:: Core area (measured, run 003)
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells of the scan netlist
     - 16,156
   * - macros
     - 7,959
   * - total
     - 24,115
   * - core at 54% utilization
     - 44,657

A 4:1 rectangle of 44,657 um2 is 422.6 x 105.7 um, so the core is 422.28 x
105.57 um, with a margin of 1.08 um to the die edge on every side.

The RTL was first frozen at commit 2729918, and the outline below is fixed with
it. One change has followed, at commit 73ef5e2: the tag paths into the
transmit ports hold the six bits that 64 tags use, and the headers' top two
tag bits are driven as constants. Sign-off's ``rtl`` check had found those two
bits of both headers different from the netlist in the first cycle of its
random runs (run 010), because the 8-bit tag registers had no reset and
synthesis dropped the constant bits. A second change, at commit 9308882, widens
``scan_in`` and ``scan_out`` from 16 to 24 bits, because 16 chains could not hold
the netlist's scan flops within 1,000 each (the floorplan check's open item
``floorplan_chain_length``, 1,432 flops in the longest chain in runs 008 to
010). The RTL is now frozen at commit 9308882. A later RTL change needs a
reason from a report, a review or a failing test, and the run that shows it.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 424.44 x 107.73 um (45,725 um2)
   * - core
     - 422.28 x 105.57 um (44,580 um2), aspect 4.00
   * - cells and macros at the floorplan (run 006)
     - 15,641 um2 of scan netlist and 7,959 um2 of macros, 52.9% of the core
   * - die area at exactly 54%
     - 43,704 um2 of core (418.1 x 104.5 um) for the 23,600 um2 of run 006,
       and 44,837 um2 of die with the 1.08 um margin. The fixed core of
       44,580 um2 gives 52.9%.

Along the strip
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From west (x in um from the core's edge)
     - Width (um)
     - Content
   * - west end, 0 to 48
     - 48
     - clock roots and muxes, reset synchronizers, AXI4-Lite logic, scan ports,
       and the ring logic in front of the ring macro's pins
   * - ring column, 48 to 65
     - 16.7
     - ring macro upright, pins west
   * - scatter column, 69 to 86
     - 16.7
     - scatter macro (south) and tag context macro (north), upright, pins east,
       back to back with the ring macro across a channel of two halos
   * - control logic, 86 to 199
     - 113
     - splitter, tag and notifier logic in front of the scatter and context pins
   * - bank 0 low half, 199 to 216
     - 16.7
     - pins east
   * - bank 0 column, 216 to 261
     - 45
     - bank 0's read and write logic, between the pins of its two halves
   * - bank 0 high half and bank 1 low half, 261 to 299
     - 38
     - back to back: bank 0's high half with its pins west, bank 1's low half
       with its pins east
   * - bank 1 column, 299 to 344
     - 45
     - bank 1's read and write logic, between the pins of its two halves
   * - bank 1 high half, 344 to 360
     - 16.7
     - pins west
   * - east end, 360 to 422
     - 62
     - fabric port and host transmit logic

Every macro stands upright (16.72 um wide; 84, 42 and 28 um tall), centred in
height on M4 tracks, with 9.7 um of rows above and 11.9 um below the 84 um
macros. Its pins lie on M4 along one long edge and face the logic. Each
back-to-back pair is two halos apart, so the channel between them holds no
row, and a soft blockage covers it. The narrow tag context lies flush with the
scatter macro's pin edge, under an M9 strap of each net.

Horizontal wires cross an upright macro only on M6, or on M2, M4 and M6 in the
rows above and below it. Run 008 first placed the banks in back-to-back pairs
(bank 0 at 211 to 249 um, bank 1 at 319 to 357 um). The low half of bank 0
then faced west while all its logic lay east of the pair, setup at placement
was -150 ps, and global routing overflowed over that pair. With each bank's
halves facing one column of logic, setup at placement is -35 ps (run 008,
variant ``v8``), and the global router derates M6 by 15% instead of the
platform's 25%, since M6 has no pins over the macros.

The plan laid the macros flat, with bank 0 in R90 (pins south) and bank 1 in
R270 (pins north) as a 2x2 block. Run 007 showed that the router reaches no M4
pin of a macro turned flat: each would need a via inside the macro's M4
blockage. Upright macros pass pin access. The host receive and transmit logic
is still in the south band and the fabric port logic in the north band, and
wide buses cross the macros on M5 to M7.

Pins
~~~~

Pins are placed by script from their prefix to their edge, in bit order along
the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Length (um)
   * - north
     - ``frx_``, ``ftx_``
     - 1,318
     - M5, M7
     - 422
   * - south
     - ``hrx_``, ``htx_``
     - 806
     - M5, M7
     - 422
   * - west
     - clocks, resets, test, scan, ``s_axil_``
     - 169
     - M4, M6
     - 106

On the north edge, 1,318 pins on two layers give 659 pins per layer over
422 um, one every 0.64 um. That is about 13 tracks of M5 (0.048 um pitch) or 10 of
M7 (0.064 um pitch) for each pin. The south edge has 806 pins, one every 1.05 um on
each layer, and the west end 169 pins, one every 1.25 um on each layer.

Signals route on M1 to M7. The power grid uses M8 and M9 only.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Setup uncertainty (ps)
     - Clocks
   * - ``core_clk``
     - port, chip PLL
     - 941.176
     - 28.3
     - datapath, memories, control, register storage
   * - ``half_clk``
     - port, same PLL divided by two, edge-aligned
     - 1882.352
     - 56.5
     - fabric port registers, AXI4-Lite protocol logic
   * - ``scan_clk``
     - port, test controller
     - 10,000
     - 300
     - both trees in shift mode

Setup uncertainty is 3% of the period and hold uncertainty is 10 ps on every
clock. Timing uses 5% OCV derates, and 10% on the macros because they have only a
typical view. The SDC computes the ``half_clk`` period as twice the core period.
Two periods that differ by a hundredth of a picosecond would make the timer pair
nearly coincident edges and leave a half-to-core path almost no time.

``core_clk`` and ``half_clk`` are timed both ways without exceptions. A path
between them always gets one core period, and its hold check has zero cycles.
No generated clock is declared, because the divided clock enters on its own port.
When you read a value from the other domain, your logic must tolerate seeing it
one core cycle late. No crossing depends on which core edge carries the ``half_clk``
edge, because the crossings (the receive, request and put gearboxes and the AXI4-Lite
handshake) pass pointers and toggles that are written with or after their data and
are timed at one core period.

Clock muxes
~~~~~~~~~~~

A clock mux at each root (``rma_clock_mux``, at the west end) selects
``scan_clk`` for both trees in shift mode. The flow SDC declares all three clocks
with ``test_mode`` and ``scan_en`` left free, so that repair sees the shift paths
too, and makes ``scan_clk`` logically exclusive with the two functional clocks
behind the root muxes. Without that group every register path would also be
timed from a ``scan_clk`` edge to a core edge 117.6 ps later. The sign-off SDCs
fix the mode by case analysis, one file for each mode.

Clock gates are explicit ICG instances behind ``rma_clock_gate``, with the test
enable tied to ``scan_en``. The wrapper ORs its domain's reset into the enable.

The shift-mode SDC holds ``scan_en`` at 1, and OpenSTA then passes no rising
edge through an ICG. It disables the cell's unconditional CLK to GCLK arc while
the condition of another arc (ENA+(!ENA*SE)) is true, and that arc carries a
falling edge only. The registers behind every gate would be untimed in shift
mode. The own physical check therefore holds the SE pins of the scan flops at
1 in place of the port, leaves the gates' SE pins free, and fails when any
register clock pin sees no rising edge. Sign-off states that it times these
registers itself.

Trees
~~~~~

Both roots are at the west end, and the strip runs 422.3 um east. Each clock
gets a balanced one-dimensional tree of placed cells, built by the project's
own script, with eight taps at the sixteenths of the core width, one every
52.8 um. Every tap serves the registers, clock gates and macros of its 52.8 um
band of the strip. The ``core_clk`` and ``half_clk`` trunks have the same cells
at the same x, in neighbouring rows just north of the macro band, so their
arrivals track each other along the strip.

The first trees (runs 005 to 011) had four taps and trunk stages of about
106 um on minimum-width wire, and took about 390 ps from the port to the taps
and 900 ps to the registers once routed. Two things made the stages slow. A
106 um wire on M6 adds about 35 ps at SS on its own, and a BUFx16f, whose
input stage is small, adds another 25 to 29 ps. The revised trunk therefore
uses inverters with a large input stage, stages of at most 53 um and
spaced wires, which cuts the delay per stage to about 20 ps.

.. list-table:: Trunk of each clock
   :header-rows: 1

   * - Stage
     - Cells and x (um)
     - Wire per branch (um)
     - At SS with OCV, ``v19`` (ps)
   * - port and root mux
     - port, ``u_*_clock_mux/u_clock_select`` (AO22x2, sized to SLVT)
     - short
     - 40.4
   * - root
     - INVx13 at x = 3, beside the mux
     - 52.3
     - 14.3
   * - feed
     - INVx13 at 55.4, 107.7 and 160.0
     - 52.3
     - 21.3, 17.6, 20.1
   * - middle
     - INVx13 at 212.2, two branches
     - 52.7
     - 22.3
   * - half points
     - INVx13 at 159.5 and 265.0
     - 52.8
     - 24.0
   * - quarter points
     - INVx13 at 106.7 and 317.9, two branches each
     - 52.8
     - 23.1
   * - eighth points
     - INVx13 at 53.9, 159.5, 265.0 and 370.7, two branches each
     - 26.4
     - 25.3
   * - taps
     - BUFx16f at 27.5, 80.3, 133.1, 185.9, 238.7, 291.5, 344.3 and 397.1
     - to the buffers below
     - 24.2

Every path from the root to a tap has the same cells and the same wire
lengths, and the eight inverters keep the clock's polarity. The taps are
buffers because the tree step clones any clock inverter that drives
registers, and every trunk cell is ``dont_touch`` for the same reason. The
trunk cells and the root mux are SLVT, which saves 2 to 4 ps a stage at SS;
these 23 cells a clock are well under 0.1% of the cells. The last column is
one ``half_clk`` path of run 012 on global-route parasitics: the taps'
outputs arrive at 232.5 ps, against the plan's 45 ps for the port and root
mux and 170 ps for the trunk. The reviewer's chain model of the same stages
gave 195 ps (CR-1).

Every trunk net carries the non-default rule ``clock_trunk``, which doubles
the spacing on M6 and M7 (0.064 um) at the default width, and is a clock net
to the global router. The kit's width tables allow only 0.032 um and then
0.16 um on M6 and M7, so a rule of twice the width is not legal there. The
clock layer range of the global router, which applies to clock nets that
drive no register pin, is M6 to M7. The platform's own range is M4 to M7,
which is why setting that range in run 011 changed nothing.

Below each tap there is one level of buffers placed among its sinks: one
for every 12 clock gates and one for every 400 ungated registers. Each clock
gate that has registers in more than one tap band gets a copy for each
further band that holds at least 16 of its registers, and a copy serves at
most 180 registers; copies are fed by the same clock, enable and scan
enable and placed in the middle of their registers. Every gate is an
ICGx4 SLVT and drives one leaf buffer for every 24 of its registers itself,
so a gated register sits three cells below its tap (gate buffer, gate, leaf
buffer). The tree builder makes the trees below the ungated registers'
buffers, two levels deep. A balancing step then groups the registers by
their clock gate, or by the branch by which they leave a tap's buffer, and
delays each group with a chain of small buffers until its mean arrival at
SS meets the latest group mean of both clocks. Macro clock pins are hung on
the register tree one level above their nearest register. The groups are
balanced on placement estimates and judged again at global routing with the
layers that the clock nets take there (``make tree-grt``, ``make
grt-groups``).

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS with OCV (ps)
   * - port and root mux
     - 45
   * - trunk to the tap outputs
     - 170
   * - tap to register: one level, the clock gate, at most two levels
     - 135
   * - insertion delay
     - aim 300, limit 350
   * - skew within a domain, and between the domains at crossing registers
     - aim 60, limit 80

Resets and modes
----------------

Each domain has its own reset pin, ``core_rst_n`` and ``half_rst_n``. Each pin
goes through a two-stage synchronizer in its own domain (``rma_reset_sync``),
which asserts and releases synchronously, so the clocks run during reset. Every
other flip-flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. Each domain sees the other domain's reset only through a
flop of its own clock.

Every ready and valid output that offers or accepts a transfer is driven from
flops of its own port's clock. ``hrx_ready``, ``frx_ready`` and the AXI4-Lite
ready outputs are gated by the reset of the logic behind them, re-registered in
the port's clock where that logic is in the other domain, so that no port accepts
a transfer while the logic behind it is in reset. The receive parsers drop beats
until the next ``sop`` after either reset.

The core clear is taken two core cycles after the output of the core reset
synchronizer (``rst_ahead``), through two more flops, because ``frx_ready`` can
fall only at a ``half_clk`` edge. ``hrx_ready`` falls on ``rst_ahead`` and the fabric
port samples ``rst_ahead`` in the half domain, so both ports stop taking beats
before the core logic is cleared. The delay applies to assertion only, and release
is as fast as before.

The transmit output stages of ``htx_`` and ``ftx_`` and the credit counts of both
ports are cleared only when both domains are in reset. The controllers keep
counting their limits across a reset of one domain, so the engine keeps its
counts too. ``htx_valid`` and ``ftx_valid`` are not gated by reset. When the
logic behind an output stage is reset in the middle of a TLP, the input of the
stage is blocked and the stage sends one beat with ``eop`` and ``abort``, holding
it until the controller takes it. The stage is then idle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the engine
   * - ``core_rst_n`` alone
     - Engine state and configuration registers reset, queues disabled.
       Outstanding reads are abandoned and every tag is quarantined for the
       drain time. The half-clock AXI4-Lite logic answers every accepted access
       with ``SLVERR`` while the core is in reset, also an access that was
       waiting for the core when the reset came, and drops any late core reply.
       ``s_axil_rvalid`` and ``s_axil_bvalid`` are not gated by the core reset.
   * - ``half_rst_n`` alone
     - AXI4-Lite protocol logic and fabric port registers reset. The core sees
       the fabric port as down (``fabric_down``), issues nothing toward it,
       fails every outstanding fabric read with status 6 and quarantines its
       tag. The fabric port tracks every put write handed to it, and a write
       that is discarded or cut because of the reset fails its descriptor with
       status 6 at that descriptor's marker. These descriptors retire through
       the host side, whose configuration is kept.
   * - both
     - Everything, including the transmit output stages and the credit counts.

The block has two modes, ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``test_mode`` = 1, ``scan_en`` = 1). Full scan uses 24 chains, each
within one clock tree, so no chain hops between the trees and no lockup latch is
needed. A chain holds at most 1,000 flops. Flops are swapped to scan cells by the
project's own script after the floorplan, and the chains are stitched by location
after global placement. The reset synchronizer flops stay out of the chains.

Scan chains
~~~~~~~~~~~

The chain count follows the measured flop count. The first plan had 16 chains,
but the netlist has 21,913 scan flops, and with 16 chains the longest held
1,432 flops (runs 008 to 010). The chains are divided between the trees in
about the ratio of their flops:

.. list-table:: Scan chains (variant ``s24``, placed)
   :header-rows: 1

   * - Chains
     - Clock tree
     - Ports
     - Scan flops in the tree
     - Length
   * - 0 to 21
     - ``core_clk``
     - ``scan_in[21:0]``, ``scan_out[21:0]``
     - 20,012
     - 894 to 911
   * - 22 and 23
     - ``half_clk``
     - ``scan_in[23:22]``, ``scan_out[23:22]``
     - 1,901
     - 950 and 951

Within a tree the flops are ordered by clock group, which is the registers of
one clock gate or the ungated registers of one trunk tap. Groups follow each
other in 20 um slices from west to east, and inside a group the flops run in a
serpentine of 5.4 um stripes, so that few shift paths cross between clock
branches. The order is then cut into runs whose lengths differ by at most one
flop.

Each chain ends on a flop with a synchronous reset whose D pin the output of a
reset synchronizer reaches within four gates, so that ``scan_out`` is known
after reset in functional mode. A queue or vector register of the register
file is preferred, because it holds its reset value until the bus writes it. A
chain without such a flop takes one from another chain, which spreads the
lengths a little (chain 4 gives up 16 flops in ``s24``).

Memory order
~~~~~~~~~~~~

Memory accesses of different descriptors are unordered until the earlier
descriptor's completion entry is visible. Software must post a dependent
descriptor only after that, and the reference model accepts either outcome for
overlapping descriptors.

Main sizes and margins
----------------------

Throughput
~~~~~~~~~~

A sustained put is limited by the tags in flight. By Little's law, 64 tags of
256 bytes over 600 ns of host latency carry
64 x 2,048 bits / 600 ns = 218 Gb/s. The loop outside the host adds about 30 core
cycles (28.2 ns) for request formatting, completion transfer, the five-cycle
write, the in-order wait, the readout and the tag return.

.. list-table::
   :header-rows: 1

   * - Case
     - Bytes per tag
     - Loop (ns)
     - Rate (Gb/s)
   * - host latency alone
     - 256
     - 600
     - 218
   * - aligned 4 KB put
     - 256
     - 628.2
     - 209
   * - 4 KB put from a source at offset 0x10 to an aligned destination (17 reads, 32 writes)
     - 241
     - 688
     - 180

The target of 200 Gb/s is met with a margin of 4% for a 4 KB put whose source is
256-byte aligned. That margin is why tags are freed at readout and why the grant
takes one cycle. The target scales with the tag count, and 48 to 64 tags are
accepted.

A put whose source and destination differ in offset modulo 256 misses the
target. From a source at offset 0x10 a 4 KB put needs 17 reads, and 15 of them
cross a 256-byte destination boundary, so they leave as two writes each (16 and
240 bytes), 32 writes for 4 KB. The fabric port then takes 96 ``half_clk``
cycles for 4 KB, because each one-beat write is followed by an empty half cycle,
and the put release stalls behind its two-entry header queue at the same rate.
That bounds the rate at 4,096 x 8 bits / (192 x 0.941 ns) = 181 Gb/s. Completed
tags then wait for readout, and the loop grows from 628 to 688 ns. The
testbench measures 179.3 Gb/s at 64 tags (``put_unaligned_gbps`` of the workload
run, run 019), against 200, and 148.6 Gb/s at 48 tags, against 150. A source and
destination at the same offset do not split their writes. In a trial on a copy
of the RTL without the launch gap and with a header queue of four entries, the
rate rose to 196.8 Gb/s, the tag bound of 64 x 241 bytes over 628 ns, which is
still under 200 Gb/s. The unaligned case is therefore listed as a miss.

The link itself carries about 230 Gb/s of 256-byte payload. Gen5 x8 gives
256 Gb/s, and 128b/130b coding and 24 bytes of framing, header and LCRC per TLP
leave 256 x 128/130 x 2,048/2,240 = 230 Gb/s (thesis on an SR-IOV FPGA network
interface and its DMA engine, chapter on experiments and results). The datapath
carries 272 Gb/s.

The two-bank layout needs four macros at any tag count above 32. If the first
synthesis calls for 48 tags, each macro would use 192 of its 256 words, and a
three-macro layout with 384 bits of access per cycle, enough for the pro-rata
150 Gb/s, would be designed then.

Port budgets
~~~~~~~~~~~~

Every port is registered at the pins. The external delay leaves the rest of the
period, less uncertainty, for the clock insertion, the register and the wire to
the pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Clock
     - External (ps)
     - Uncertainty (ps)
     - Inside (ps)
   * - south
     - ``core_clk``
     - 380 (40%)
     - 28.3
     - 533
   * - north
     - ``half_clk``
     - 850 (45%)
     - 56.5
     - 976
   * - west, AXI4-Lite
     - ``half_clk``
     - 1,035 (55%)
     - 56.5
     - 791

On an output, the clock arrives about 300 ps after the root, so the south edge
leaves about 230 ps for the clock-to-output delay, the one gate after the
register and the BUFx4 load of 5 fF at the pin. The west budget is stricter than
the 1,030 ps that the requirement allows, by half a percent.

Latency
~~~~~~~

A completion header at the south pins reaches the buffer in five core cycles
without contention, one for each stage of the completion path. Writes never wait
for a bank, so only a fabric completion that meets a host completion waits, at
the entry of the path.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
   * - five 256x128 macros at 6 mW
     - 30
   * - one 256x64 macro at 3 mW
     - 3
   * - one two-port macro at 2 mW
     - 2
   * - standard cells (estimate)
     - 40 to 60
   * - total
     - 75 to 95

Over the planned core of 0.0289 mm2 this is 2.6 to 3.3 W/mm2. Above the four
bank macros alone it is 24 mW over 5,617 um2, about 4.3 W/mm2. The drop limit is
3% per rail, 18.9 mV at 0.63 V. The whole of it belongs to this level, because
the block is hardened flat and is signed off at its own bumps. At 95 mW a rail
carries about 150 mA, so the path from the bumps to the farthest cell must stay
below about 0.125 ohm in effect.

The grid uses M8 and M9 only, with via stacks down to the cell rails and to the
macro pins. It is fed at bump pads of 16 um on a 50 um pitch, over the strap
segments under each pad. With the macros upright their M4 supply stripes run
east-west. M7 straps of 0.416 um cross them every 2 um, each net every 4 um, so
that the 8.36 um register file meets both nets, and join the M9 straps above.
Strap widths are set from the workload's power at the first full pass.

Other margins
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - setup at placement, slow corner, with scan, clock gates, OCV and uncertainty
     - within 5% of the period
   * - hold margin in repair
     - 15 ps at the fast corner
   * - SLVT cells
     - at most 25% of cells (LVT first for flops and clock buffers, then RVT,
       then SLVT)
   * - hold buffers and delay cells
     - under 10% of standard-cell area
   * - insertion delay and skew
     - aim 300 ps and 60 ps, limits 350 ps and 80 ps

Protocol models
---------------

The tag, completion and in-order release protocol is model-checked with Murphi.
There are two models in ``models/``, checked with rumur.

* ``messages.m`` has the messages between the engine and its two ports: the tag
  grant, the read request, which can wait at its port for any time, split
  completions in any order across tags and within a tag, poisoned and ``err``
  completions that carry data, completions with a bad status, timeouts,
  quarantine and drain, a fabric port reset that can cut a completion, a core
  reset, lost completions and completions on the wrong port. A message
  that its state does not expect is an error, except the cases that the design
  drops and counts.
* ``completion_pipeline.m`` has the completion path cycle by cycle: the five
  stages, the per-tag state with its bypass, the plan's two-entry write queue
  and the in-order release reads competing for the two banks. The design has no
  write queue, which the model allows as the case where the queue never holds a
  beat for more than its own cycle.

The message model checks that a tag is granted again only when no request or
completion of its previous read is waiting or in flight, ownership (a completion
never lands in a tag it was not issued for), data (a slot released as a success holds only its own read's
bytes) and order (slots are released in issue order). The pipeline model checks
ownership and data at the memory write, exact byte counts, and that a release
never reads a beat before its write lands. Both check that no state is stuck and
that every tag can always return to the free vector.

Running the models
~~~~~~~~~~~~~~~~~~

You run them with ``make model``, which installs rumur if it is missing,
generates the C verifiers into ``build/model/``, compiles them with
``-O2 -mcx16`` and runs both. It fails on any error and on a model that runs
past five minutes. If you change a model, also run ``make model-fault``, which
applies each seeded fault in ``tests/faults/`` to a copy of its model and passes
only if the model catches it with the expected message. Neither target is part
of CI.

.. list-table:: Model runs (4 threads)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time (s)
   * - ``messages.m``
     - 2 tags, 2 ports, reads of two 64-byte units
     - 428,939
     - 4,793,676
     - 26
   * - ``completion_pipeline.m``
     - 2 tags, one port, reads of three beats
     - 125,461
     - 446,445
     - 26

.. list-table:: Seeded faults
   :header-rows: 1

   * - Fault
     - Caught as
   * - quarantine ends on the first late completion
     - tag issued while a completion of its last read can still arrive
   * - request end taken from one completion header
     - tag issued while a completion of its last read can still arrive
   * - poisoned completion counted to the end of the request
     - unexpected completion beyond the request
   * - completion cut by a fabric reset counted to the end of the request
     - unexpected completion beyond the request
   * - drain counted while the request waits at its port
     - tag issued while a completion of its last read can still arrive
   * - decoder without the bypass
     - byte count differs from the completions
   * - release starts on the received count
     - release starts before every byte is written
   * - tag returned with beats still in the write path
     - tag freed with a completion still to come

What the models found
~~~~~~~~~~~~~~~~~~~~~

The models found four faults in the protocol as first written. The rules in the
sections above are the fixes.

* A quarantine ended by a completion whose own header says it ends the request
  frees the tag too early when the completions of one tag are reordered. The
  last split, or an error completion, can arrive before an earlier split, and
  that split then lands in the next read on the tag. The quarantine now ends
  only when the received count reaches the length.
* An error completion that arrives before an earlier split failed the slot
  without quarantining the tag, so the tag was freed at readout with the split
  still in flight. Any failure with bytes still unaccounted for now quarantines
  the tag.
* A release that starts on the received count can read a beat before it is
  written, when the completion's later beats are still in the write queue or
  not yet at the port. The release now waits for the written count.
* A failed tag can be freed while beats that it accepted before the failure are
  still in the write path. The free vector now waits until no beat of the tag is
  in the path.

The models also showed the following.

* The bypass is needed only for a one-beat completion followed in the next cycle
  by another completion of the same tag. Without it the count of that tag ends
  short.
* With the quarantine rules above, no completion ever reached a free tag. The
  unexpected-completion counter therefore counts only completions for
  quarantined tags and completions after a core reset.
* The expected-port check is not needed for safety. A completion that arrives on
  the wrong port belongs to the tag's own read, so accepting it would still place
  the right data. The check is kept so that misrouting is counted, and the read
  then times out.
* A probe run of the pipeline model found no state in which both queue entries
  wanted the bank of the release read, so at this size the release read was
  never held back. This was not checked at the full slot size.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Time is not modelled. A timeout can fire at any point while a read is open, and
a drain ends only once the tag's request has left its port and no completion of
the tag is left, which assumes that the drain time exceeds the life of any
completion. The message model has two tags and
reads of two 64-byte units, with data as a mark per unit. A poisoned completion
stands for both the poisoned bit and ``err``, and a request that a reset discards
is treated as sent and lost. It leaves out status values (so status 6 against
status 2 is not checked), the 56-tag cap, the release funnel, the markers and the
notifier, and takes each reset once so that a later reset cannot hide a lost tag.

The pipeline model has one port and one release direction, because the reads of
both directions share one beat per cycle. Its only failed completion has a bad
status. Every read covers slot beats 1 to 3, so a split read has a one-beat and
a two-beat completion. It leaves out resets, the context macro, the funnel
shifter and the read data return, and it arbitrates the banks in the cycle
of the macro access.

Tests from the models
~~~~~~~~~~~~~~~~~~~~~

Each counterexample becomes a testbench case.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
     - Test
   * - error completion ahead of an earlier split
     - A put chunk of 128 bytes from a 64-byte aligned source. The host answers
       with a successful 64-byte completion for the first half (Byte Count 128)
       and a Completer Abort for the rest (Byte Count 64), and sends the abort
       first. The split follows after the tag could have been reused.
     - The descriptor retires with status 1. No read request reuses the tag
       before the split has arrived. The split is counted in
       ``CPL_UNEXPECTED``, and the next read on the tag carries only its own data.
     - bench, ``errors`` run
   * - last split ahead of the first, after a timeout
     - A put chunk of 128 bytes split into two 64-byte completions, held past
       ``CPL_TIMEOUT``. The second split (Byte Count 64) is sent first and the
       first split (Byte Count 128) some cycles later.
     - Status 3. The tag stays out of use until the first split arrives. Both
       splits are counted in ``CPL_UNEXPECTED``.
     - bench, ``errors`` run
   * - late split after a timeout, either order
     - As above, with each split sent alone and the other withheld, so that the
       tag is freed only by the drain time.
     - Status 3. The tag is not reused for twice the timeout.
     - test: to be named
   * - back-to-back completions of one tag
     - A read of 96 bytes at source offset 0x20 of a 64-byte line, answered as a
       32-byte completion (Byte Count 96) followed with no idle cycle by a 64-byte
       completion (Byte Count 64). Run it again with the two in reverse order.
     - Exactly the 96 bytes are written, and the descriptor retires with status 0.
     - test: to be named
   * - completion with gaps at the release head
     - A read of 96 bytes at offset 0x20 answered as one completion of three
       beats, with ``hrx_valid`` low for several cycles between the header beat
       and the rest, while the read is the oldest of its direction. The slot was
       last used with other data.
     - The write carries the new bytes only, and no older slot data.
     - test: to be named
   * - timeout during a completion with gaps
     - As above with a short ``CPL_TIMEOUT``, swept so that the timeout falls on
       each cycle from the header beat to the ``eop`` beat, followed by new reads
       that reuse the tag.
     - Status 3 or 0 for that read. The next read on the tag carries only its own
       data.
     - test: to be named
   * - poisoned or ``err`` completion ahead of the rest of its read
     - A put of 256 bytes whose first 64-byte completion (Byte Count 256) is
       poisoned, or marked with ``err``, and whose other three arrive 200 cycles
       later, with a second put posted in between.
     - Status 1 for the first put. Its tag is not reused before the other
       three have arrived, and the second put writes its own data with status 0.
     - bench, ``errors`` run
   * - completion cut by a fabric port reset
     - A get of 256 bytes answered in 64-, 128- or 256-byte completions, with
       ``half_rst_n`` asserted from one cycle before to five cycles after the
       first beat is taken, and the rest sent after the release.
     - Status 6. The tag stays quarantined until the rest has arrived or the
       drain has passed.
     - bench, ``resets`` run
   * - request held at its port past its timeout
     - Reads whose requests wait for non-posted credit or ``ready`` for 300 to
       700 cycles with ``CPL_TIMEOUT`` at 1.
     - Status 3. No tag is issued again before its request has left and its
       drain has passed, and no read gets another read's data.
     - bench, ``errors`` run
   * - request held in the ``htx_`` output stage across a core reset
     - An MRd held by ``htx_ready`` at 0 across a core reset and for longer than
       the drain after it, then sent and answered, with a new put posted.
     - The old completion is dropped and counted. The new put writes its own
       data with status 0.
     - bench, ``resets`` run

Verification plan
-----------------

The specification and a transaction-level reference model come before the RTL.
The model gives, for each descriptor, the memory writes and the completion entry
that must result, and it accepts either outcome for overlapping descriptors. The
self-checking testbench is written from the interface specification by someone
other than the RTL's author. Its host and fabric memory models return completions
out of order, split at 64-byte boundaries, after a set latency.

The bench has at most twelve runs, under 40 seconds together. The sustained run
of 4 KB puts at 600 ns host latency, with each read returned as four 64-byte
completions and the completions of neighbouring tags interleaved, prints
``FIGURE put_gbps`` and ``FIGURE tags``, and gives the activity for power. The
same run measures ``put_unaligned_gbps``, which is judged against the same
target (see Throughput). The controller models fail a tag that is issued again
while a completion of its last read is still due, and a fabric beat that waits at
``frx_`` for more than 32 half cycles, the shortest timeout. ``TIMEOUT`` must rise
by exactly the reads that fail with status 3. Each reset is
tested alone in mid-traffic, together with an access in the first cycle after it
ends. The cases of the design review and of the models above are bench cases,
and the review table names the run that covers each one.

.. list-table::
   :header-rows: 1

   * - Check
     - How
     - Where it runs
   * - protocol models
     - ``make model`` and ``make model-fault``
     - outside CI
   * - bench, design and lock
     - ``signoff run --only lock,design,bench``
     - CI, every landing
   * - mutants
     - sign-off mutants, from the first landing whose bench passes
     - CI
   * - coverage
     - sign-off coverage
     - CI, from the first RTL freeze at commit 2729918
   * - flow to global placement
     - fails on an unconstrained endpoint, an unmatched constraint, an illegal
       macro or an unconnected supply
     - CI
   * - early sign-off
     - ``signoff run --early`` on the placed database
     - CI
   * - floorplan and scan targets
     - own script on the placed design and the flow settings
     - CI
   * - full sign-off
     - ``make signoff`` from a clean checkout to GDS, then ``signoff run``
     - outside CI, hours
   * - scan shift
     - own simulation through every chain
     - with the full sign-off
   * - reset check
     - own four-state simulation (Icarus), no control output unknown after reset
     - with the full sign-off
   * - physical targets
     - own script (``make check-physical``) on the SLVT share, clocked
       registers, insertion and skew, hold-buffer area, hold of cross-domain,
       SRAM-pin, scan and other paths per corner and mode, and utilization and
       aspect
     - with the full sign-off
   * - hand-off views
     - ``make handoff`` and ``make handoff-check``
     - with the full sign-off

Each own check has a fault target that shows it failing on a bad input. The
protocol models, the bench, mutants and coverage have been run as the README
gives. The full sign-off ran first in run 010, on a block whose detailed
routing had run one round only (``v13``): it failed on routing, DRC, LVS,
slack, slew and the drop on VSS, and on four header bits in the comparison
with the RTL (run 010 lists every item). Earlier, the flow stopped in the
pin access of global routing in run 007; in run 008, with upright macros,
global routing passed without overflow once each bank faced its own column
of logic; in run 009 the first round of detailed routing left 53,647
violations. In run 014 the frozen RTL with 24 scan ports and the revised
clock tree (``v20``) was built from an empty folder through a detailed
route that ends with no violation, and the whole sign-off ran on it:
SIGNOFF FAIL with 20 checks passed, failing on setup (-33.8 ps at SS),
hold (-28.7 ps at FF), slew on two fanout trees, clock slew at 16
register clock pins, the drop on VSS (3.08%) and the supply pins of the
clock trunk cells (fixed in the final stage, ``v20f``). The own physical
checks, the scan shift and four-state simulations and the hand-off views
ran on that final database; the shift and four-state simulations pass.
Run 015 takes that block through the scripted ECO (``v20e``); its record
gives what the ECO repaired and what sign-off found on it. Run 016 takes
``v20e`` through the ECO a second time (``v20e2``): SIGNOFF FAIL with 27
checks passed, failing on slack alone, where hold misses by 2.1 ps at FF
on one scan input fed from ``scan_in[0]`` and setup is met everywhere
(+0.7 ps at SS); the scan shift and four-state simulations pass on its
final netlist. Run 017 takes ``v20e2`` through the ECO a third time
(``v20e3``), with an SL buffer and one threshold-voltage step at that
input: SIGNOFF PASS with 28 checks passed, setup +0.7 ps at SS and hold
+1.0 ps at FF; the own checks miss only insertion (503.1 ps at SS against
350), and the simulations and the hand-off views pass on it. No release
has been made from it (README, Open).
