Design review of rma_engine
===========================

The plan of rma_engine was reviewed before design work by reviewers who had no
part in it and who had only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a failing
case. The plan was then corrected, and the specification holds the result. A
second review of the corrected plan followed, on resets and on the tag protocol.

Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Bench runs are named as in ``design.json``
(``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With few posted data credits on ``htx_``, a get's completion entry and
       its MSI-X message could leave before the get's last data write, so the
       driver reads stale data.
     - serious
     - A descriptor retires only after the port has taken the ``eop`` of its
       last write. The entry and then the MSI-X message go through the same
       ordered posted queue as the get data.
     - bench, ``registers`` run (a get with ``htx_pd_limit`` held below what one write needs)
   * - DR-2
     - A 4 KB put from a source at offset 0x10 needs 17 reads and misses
       200 Gb/s at 64 tags.
     - serious
     - Not met. The requirement names no source alignment. A put whose source
       and destination differ in offset modulo 256 reaches 179.3 Gb/s, limited
       by the put readout (see the specification, Throughput), and it is listed
       as a miss. The aligned figure is ``put_gbps`` and the unaligned one
       ``put_unaligned_gbps``.
     - bench, ``workload`` run (the workload run, which prints both figures)
   * - DR-3
     - A get into the scatter list {1000 B, 3096 B} wrote 24 bytes past the end
       of fragment 0, because one read spanned two local fragments.
     - serious
     - A read also ends at the end of the local fragment, on the source side for
       a put and on the destination side for a get.
     - bench, ``mixed`` run (puts and gets with fragment ends off 256-byte boundaries)
   * - DR-4
     - Two 8-byte host writes to one descriptor corrupted it, because the ring
       macro has no byte mask, and a doorbell could overtake a descriptor write.
     - serious
     - Descriptors are written as aligned 16-byte units and scatter entries as
       aligned 8-byte units. Any other window write is dropped and counted.
       Window writes take effect in arrival order through one queue.
     - bench, ``errors`` run (a partial write dropped and counted, and a doorbell right behind a descriptor write)
   * - DR-5
     - The tag context needed 67 bits in a 64-bit word.
     - minor
     - The direction comes from the issue-order list and the length from the
       per-tag state, which leaves 57 bits.
     - first synthesis of the tag unit
   * - DR-6
     - 48 tags cannot use three macros with a two-bank layout of 256-bit beats.
     - minor
     - Four macros are used at any tag count above 32. A three-macro layout is
       designed only if 48 tags are chosen.
     - cell count of the first synthesis
   * - DR-7
     - A split completion that arrived before an earlier split of the same tag
       landed at the wrong offset.
     - minor
     - The offset comes from the header, as the request end less the Byte Count.
     - bench, ``mixed`` run (splits reordered within a tag), and ``make model``
       (message model)
   * - DR-8
     - A reset of one domain cleared the consumed credit counts while the
       controller kept its limits, so the engine overran the controller or hung.
     - serious
     - The credit counts and the transmit output stages are cleared only when
       both domains are in reset.
     - bench, ``resets`` run (each reset alone with credits partly used, then full traffic)
   * - DR-9
     - After a fabric port reset or a timeout, a freed tag was issued again and
       the stale completion landed in the new read's slot.
     - serious
     - A failed tag is quarantined until its request ends or the drain time
       passes, every tag is quarantined after a core reset, and completions are
       checked against the expected port. The models refined the end of the
       quarantine (see SR-1).
     - bench, ``errors`` and ``resets`` runs (a late completion after a timeout, after a fabric port reset and on the wrong port), and ``make model``
   * - DR-10
     - A reset in the middle of a TLP left ``htx_valid`` or ``ftx_valid`` low
       without an ``eop``, and the controller saw a malformed TLP.
     - serious
     - The output stage closes an open TLP with one beat carrying ``eop`` and
       ``abort`` (see SR-4). The receive parsers drop beats until the next
       ``sop``.
     - bench, ``resets`` run (each reset in mid-TLP on both transmit ports)
   * - DR-11
     - With ``test_mode`` free in the flow SDC, every register path was also
       timed from a ``scan_clk`` edge to a core edge 117.6 ps later.
     - serious
     - ``scan_clk`` is logically exclusive with ``core_clk`` and ``half_clk``
       behind the root muxes, with the reason written in the SDC.
     - flow timing report at placement
   * - DR-12
     - Registers behind a closed clock gate never saw the synchronous reset, so
       the tag free vector stayed full after a reset and the engine deadlocked.
     - serious
     - The clock-gate wrapper ORs the domain's reset into the enable.
     - bench, ``resets`` run (a core reset with every tag busy). The four-state
       reset simulation (``make four-state``) passes on the synthesized
       netlist; on the placed netlist of run 006 it found ``scan_out[13]``
       unknown after reset, and chains now end on reset flops (run 007). It
       passes on the placed netlist of run 008 (``v5``), whose chains follow
       the clock groups. On the final netlist of run 010 (``v13``) it fails:
       ``scan_out[1]`` stays unknown after reset in functional mode, because
       its chain ends on a tag's age counter, whose next state the gate
       netlist turns unknown one cycle after reset. Chains now end on a queue
       or vector control register, and the simulation passes on the placed
       netlist of run 011 (``v16``), and on the final netlist of run 014
       (``v20f``), with the shift simulation through all 24 chains.
   * - DR-13
     - After ``core_rst_n`` fell, ``frx_ready`` and the AXI4-Lite ready outputs
       stayed high for two or three half cycles and accepted transfers that were
       lost.
     - serious
     - Ready and valid outputs are gated by the reset of the logic behind them,
       taken from flops of the port's own clock (see SR-3). The core clear
       follows the core reset synchronizer by two core cycles, so that
       ``frx_ready`` is 0 at every half edge from the clearing edge in both
       phases of ``half_clk``.
     - bench, ``resets`` run (a transfer offered in the cycle the reset asserts and in the first cycle after it ends, and ``frx_ready`` checked at every half edge from the clearing edge, with two core-only resets, one in each phase)
   * - DR-14
     - A masked MSI-X vector lost the interrupt of a descriptor that retired
       while it was masked.
     - serious
     - Each vector has a readable pending bit, and the message is sent on unmask.
     - bench, ``registers`` run (mask, retire, unmask)
   * - DR-15
     - When host posted credits stalled the get releases, gets took all 64 tags
       and puts starved.
     - minor
     - One direction holds at most 56 tags while the other has work waiting.
     - bench, ``mixed`` run (mixed traffic with host credits withheld)
   * - DR-16
     - Periods of 941.18 ps and 1882.35 ps are not exactly 2:1, so the timer
       paired edges 0.01 ps apart and half-to-core paths got almost no time.
     - serious
     - The SDC computes the half period as twice the core period.
     - constraints read back in the flow and in sign-off
   * - DR-17
     - A chained clock trunk put about 170 ps between its first and last tap,
       against 80 ps of skew, and pushed the insertion delay at the east end past
       350 ps.
     - serious
     - Each clock gets a balanced one-dimensional tree with equal-depth taps near
       x = 60, 140, 230 and 310 um, and the ``half_clk`` tree is padded to the
       same depth.
     - own skew and insertion script after clock tree synthesis
       (``make check-physical``). In run 007 the taps agree, but the leaf
       groups behind clock gates spread over 100 ps, and a balancing step now
       delays every group to the latest one (runs 006 and 007). In run 008 the
       group means lie within 25 ps, but insertion (658 ps in the flow's
       estimate, 828 ps in the own check) and skew inside groups still miss
       their limits. At global routing (run 008, ``v8``) leaves behind gates
       whose registers lie up to 192 um apart arrived up to 237 ps late; with
       a copy of each such gate for every 45 um of its registers (run 009,
       ``v10``) setup there went from -310.6 to -273.4 ps and hold from
       -199.9 to -140.2 ps, still far from met, because the trunk and leaf
       wires of global routing are slower than the tree's estimate. Routed
       and extracted (run 010, ``v13``), the latest ``core_clk`` arrival is
       901.4 ps and the skew 203.4 ps at SS, and the crossing registers
       spread -99.4 to 86.4 ps (open). In run 011 (``v16``) the trunk alone
       takes about 390 ps to its taps at SS, against the plan's estimate of
       170 ps, and the groups' means spread 83 to 176 ps on global-route
       delays (``v17``, ``v16``). The revised tree of run 012, routed and
       extracted in run 014 (``v20``), gives 517.2 ps of insertion and 93.7
       ps of skew on ``core_clk`` at SS (limits 350 and 80, open), 30.4 ps
       of skew on ``half_clk``, and crossing registers within -22.6 to 28.1
       ps (passes).
   * - DR-18
     - Single feed points at 50 um bumps gave about 2.7% drop at 1.6 W/mm2,
       and this block runs at more than that.
     - serious
     - The grid is fed over the strap segments under each 16 um pad, the M8
       pitch of each net over a macro is at most 8 um, and strap widths are set
       from the workload's power.
     - ``signoff`` static IR check at the first full pass (run 010, ``v13``):
       VDD passes, VSS drops 3.09% against 3% (open). With the tag
       context's supply pins wholly under a VSS strap (from run 011) the drop
       was 3.08% on the routed block of run 014 (``v20f``). Its cause is the
       single V5 cut in each of the context's supply stacks; with six-cut V5
       levels (flow/pdn_vias.tcl) the same database drops 2.27% on VSS and
       2.28% on VDD (run 015, ``v20v``, ``signoff run --only ir``), and the
       ECO adds those cuts. The whole sign-off's ir check passes on the
       ECO's blocks: 2.28% (runs 015, ``v20e``, and 016, ``v20e2``).
   * - DR-19
     - The shipped fakeram models OR each write into the old word, so a reused
       slot held the OR of two tags' data.
     - serious
     - The project has its own simulation model for each of the three macro
       types.
     - bench, ``mixed`` run (slot reuse with different data)
   * - DR-20
     - MX90 is not an orientation, and MXR90 put bank 1's pins on the south
       edge, facing the channel.
     - serious
     - Run 007 found that the router reaches no M4 pin of a macro turned flat,
       in any orientation, while an upright macro passes. From run 008 every
       macro stands upright, R0 with its pins west or MY with its pins east,
       each facing the logic, in back-to-back pairs (the specification,
       floorplan).
     - floorplan check in CI (``make check-floorplan``: orientation and pin
       side of each macro, with a mirrored and a flat bank as fault cases);
       pin access in the global-route stage of run 008
   * - DR-21
     - Choosing the bank as ``(b xor s) & 1`` made in-order reads collide with
       the writes of interleaved 64-byte completions, giving about 2/3 of a beat
       per cycle.
     - serious
     - The bank is chosen by beat parity alone. Each completion beat gives at
       most two buffer writes, to different banks, so writes always take their
       bank at once and release reads use the bank that is free. The two-entry
       write queue of the plan is not needed.
     - bench, ``workload`` run (workload run with interleaved completions), and
       ``make model`` (pipeline model)
   * - DR-22
     - The 2x2 reassembly block with halos is about 176 um wide and did not fit
       the east half as stated.
     - minor
     - The x budget is stated as 30 + 90 + 12 + 176 = 308 of 340 um, with the
       control macros stacked.
     - floorplan at the first synthesis

One finding was kept as it stands. The west port budget uses 55% of the
``half_clk`` period (1,035 ps), which is stricter than the stated 1,030 ps by half
a percent, so no change is needed.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - SR-1
     - A quarantined tag could be freed by the first of several late split
       completions, so stale data from the next split entered the next read on
       the tag.
     - serious
     - A quarantined tag is freed early only by the completion that ends its
       request, otherwise after the drain time (twice the completion timeout),
       and always by the drain time after a core reset, or, for a tag whose
       request waited at its port after the reset, by its own drain from the
       later of the end of that time and the request leaving. The message model showed
       that the end of the request must be taken from the received count, not
       from one completion's header, because the completions of one tag may be
       reordered. Only a completion with a bad status counts as its whole
       Byte Count. A poisoned, ``err`` or cut completion counts its own bytes,
       because the rest of the request can still arrive. Any failure with
       bytes outstanding quarantines the tag, and the drain does not run while
       the tag's request still waits in the engine.
     - bench, ``errors`` run (a read whose first split alone comes late, under
       full load), and ``make model`` with ``make model-fault``. The two
       reordered cases that the model found (late splits after a timeout, the
       last one first, and an error completion ahead of an earlier split) are
       in the ``errors`` run, and each fails on a faulty RTL copy
       (tests/faults/check_quarantine_faults.sh). A poisoned or ``err`` first
       split followed by the rest of its read, with a second read posted in
       between, and reads whose requests wait at the port past their drain,
       are in the ``errors`` run. Completions cut by a fabric port reset, and
       requests held in the ``htx_`` and ``ftx_`` output stages across a core
       reset, leaving after the reset drain or shortly before it ends, are in
       the ``resets`` run. The controller models of the bench fail any tag issued
       again while a completion of its last read is still due.
   * - SR-2
     - A fabric port reset could lose a put write that sat in the gearbox and
       never reached the pins, without failing its descriptor.
     - serious
     - The fabric port tracks every write handed to it. A write that is
       discarded or cut because of the fabric port reset fails its descriptor
       with status 6, reported at that descriptor's marker.
     - bench, ``resets`` run (a fabric port reset with a put write in the gearbox)
   * - SR-3
     - An asynchronous reset assertion changed ``valid`` and ``ready`` at the
       pins of running controllers, and a core-domain flag gating a half-clock
       port left a slack of -94 ps.
     - serious
     - Each reset synchronizer asserts and releases synchronously in its own
       domain, with the clocks running during reset. Every port ``valid`` and
       ``ready`` is gated only from flops of the port's own clock, and the other
       domain's reset is re-registered there first.
     - bench, ``resets`` run (each reset alone in mid-traffic), and the flow timing
       report
   * - SR-4
     - The reset gate on ``valid`` would have suppressed the abort beat that
       closes a cut TLP.
     - serious
     - ``htx_valid`` and ``ftx_valid`` are not gated by reset. The input of the
       output stage is blocked instead, and the stage holds ``valid`` until the
       controller takes the abort beat. The output stages and the credit counts
       are cleared only when both domains are in reset.
     - bench, ``resets`` run (each reset in mid-TLP with ``ready`` held low)
   * - SR-5
     - A core reset alone could leave an accepted AXI4-Lite access without a
       response.
     - serious
     - The half-clock protocol logic answers every accepted access with
       ``SLVERR`` while the core is in reset, also when the reset hits a pending
       access, and discards any late core reply. ``s_axil_rvalid`` and
       ``s_axil_bvalid`` are not gated by the core reset.
     - bench, ``resets`` run (an access pending when the core reset asserts, and one during the reset)
   * - SR-6
     - The memory order between descriptors of one queue was not defined.
     - minor
     - Memory accesses of different descriptors are unordered until the earlier
       descriptor's completion entry is visible, and software must post a
       dependent descriptor only after that. The reference model accepts either
       outcome for overlapping descriptors.
     - not a bench case, because every descriptor in the runs has its own buffers; the reference model needs no order between descriptors

Review of the revised clock tree
--------------------------------

The revised clock plan (eight taps a clock, inverter stages of at most 53 um
under a wide rule, gate copies by band; the specification, trees) was reviewed
before its first run by a reviewer who had no part in it and who had only the
requirements, the specification's clock section and the plan. The reviewer
timed small netlists of the planned stages with the kit's SS, TT and FF
Liberty tables in OpenSTA. Trials t1 to t3 of run 012 built the tree on
``v17``'s placement (with its clock muxes moved to the north-west corner) and
stopped after the balance step (``CTS_TREE_ONLY=1``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The trunk's own stage table sums to 185 ps against 170 (217 ps from
       the port, 228 ps with OCV against 215). Global-route estimation takes
       M6 at its minimum width, which adds about 16 ps at SS and 21 at FF.
     - serious
     - Open. The stage count follows from stages of at most 53 um over the
       394 um from the root to a tap. With the clock pins at the north end
       of the west edge, beside the roots, the port and mux take 40.4 ps
       and the trunk 192 ps on global-route parasitics (``v19``). A feed of
       two 105 um stages (trial t4) gave about the same.
     - run 012, t2 (tap outputs within 1.1 ps of each other per clock), t4
       and ``v19`` at global routing
   * - CR-2
     - A tap that drives a whole band (64 fF) takes 23 ps with 68 ps of
       slew, and the next stage 57 ps.
     - serious
     - From t3, each tap drives one level of buffers placed among its sinks,
       one for every 12 clock gates and one for every 400 ungated registers,
       on nets with the trunk's rule.
     - run 012, t3
   * - CR-3
     - Neighbouring taps 3 and 4 share only the path up to the middle
       inverter, so OCV alone adds about 27 ps of skew at SS between them.
     - minor
     - Kept. The skew limit of 80 ps is judged with OCV; the aim of 60 ps
       leaves about 33 ps for built-in skew across the middle.
     - own check of skew, from the first routed database of the tree
   * - CR-4
     - The two clocks enter on separate ports, so a crossing gets no common
       path credit: about 39 ps of OCV at SS and 25 ps at FF, and about
       -25 ps of hold at FF on a direct crossing.
     - serious
     - Hold repair pads crossings, within the hold-buffer budget. The own
       check reports crossing skew and cross-domain hold per corner.
     - own check of crossings and hold by class, on the routed database (open)
   * - CR-5
     - A macro clock pin (25 fF) on a leaf net arrives about 17 ps after the
       registers on the same net, and a macro needs 50 ps of input hold at
       every corner, so each of about 900 macro inputs needs 50 to 75 ps of
       padding.
     - serious
     - From t2, each macro joins the net one level above its nearest
       register, so it is clocked about one buffer delay early.
     - own check of hold at the macro pins, on the routed database (open)
   * - CR-6
     - With ``scan_en`` held at 1 by case analysis the timer passes no clock
       edge through a clock gate, so every gated register is untimed in
       shift mode, with no warning.
     - serious
     - The timer drops the gate's unconditional arc while its falling-edge
       arc's condition holds, which is listed as a tool row under
       ``physical_hold_scan``. The own check holds the scan flops' SE pins
       at 1 in shift mode instead of the port, and counts the registers that
       see a rising edge. Sign-off times these registers itself.
     - ``make check-physical`` on ``v17``: 21,924 of 21,924 register clock
       pins clocked in shift mode, and a fault case with one gate's enable
       tied high fails (runs/shift-mode-clock-gates.rst)
   * - CR-7
     - A scan hop from one tree to the other fails hold by about 18 ps at FF,
       and every functional crossing is timed again in shift mode.
     - serious
     - No chain leaves its tree (22 chains on ``core_clk``, 2 on
       ``half_clk``), and the stitch visits one clock group after another.
     - floorplan check in CI (clock tree of every chain), scan shift simulation
   * - CR-8
     - A 900-register gate needs two buffer levels, and a 20-register gate
       driven straight from ICGx2 reaches 71 ps of clock slew at TT against
       60.
     - serious
     - From t2, a gate copy serves at most 180 registers, and the tree
       builder puts a leaf buffer under every gate.
     - run 012, t2 and t3
   * - CR-9
     - The segment budgets sum to the limit of 350 ps, and the reviewer's
       recomputation gives about 400 to 408 ps at SS with OCV (343.5 ps with
       copies of at most 180 registers, SLVT leaf cells and the wide rule on
       the tap nets).
     - serious
     - Open. Three designs below the taps were measured (t2, t3 and t6);
       the best, ``v19``, puts its latest balance group at 490.9 ps at SS
       on global-route parasitics, and the insertion row in the pending
       list gives the cause.
     - run 012 (``v18``, ``v19`` at global routing)
   * - CR-10
     - The platform's clock wire estimate (51 ohm/um) puts the trunk at
       349 ps and over-pads the small groups by about 11 ps.
     - minor
     - The tree step estimates clock nets that drive no register on M6
       (``set_wire_rc -clock -layer M6``), and the tree is judged again at
       global routing (``make tree-grt``).
     - run 012, t1 at global routing
   * - CR-11
     - The global router's clock layer range applies to the tree builder's
       own upper nets as well, which get minimum width.
     - minor
     - Kept: the range is M6 to M7 for every clock net that drives no
       register pin, and the trunk, tap and gate-buffer nets carry the wide
       rule.
     - run 012, layers of the trunk nets at global routing
   * - CR-12
     - The plan's first clock section still gives a 340 um strip, four taps
       and a feed on M7, which is a vertical layer here.
     - minor
     - The specification holds the revised figures; the trunk runs on M6.
     - specification, trees
