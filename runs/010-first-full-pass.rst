Run 010: the first full pass to GDS and sign-off
================================================

This run took the block through detailed routing, the final views and GDS
for the first time, and ran the whole ``signoff`` command on the result,
however dirty, so that every failure class is known. It starts from the
tree of run 009 (``v10``: gate copies, hold repair; placement of ``v8``,
synthesis of run 007).

.. list-table::
   :header-rows: 1

   * - Variant
     - Scripts
     - What it is
   * - ``v12``
     - global routing with M2 derated by half and M3 by 40% (and M5 20%,
       M6 and M7 15%), nets renamed (flow/grt_pre.tcl of this run's first
       form)
     - stopped in global routing, see below
   * - ``v13``
     - flow/grt_pre.tcl as committed in this run (M6 derated by 15%, the
       platform's 25% elsewhere, nets renamed); one detailed-route round on
       14 threads (flow/route.mk, mk/flow.mk); the flow's final steps and GDS
     - the first routed database and GDS
   * - ``v14``
     - ``make cts-restart`` from ``v10``'s balanced tree with repair_design
       added ahead of timing repair (flow/cts_finish.tcl, 858b0d7)
     - a check of that step only: 28 slew violations in the placement
       estimate before it, 10 after; the run was stopped in timing repair
       before the session landed

``v13``'s global route was run by hand with the hook of the committed form
(the inner ``grt-run`` target, its hook file given on the command line) and
then taken into the stage keys with ``STAGE_ADOPT=1``, because route.mk
changed afterwards only in its detailed-route settings.

Netlist checks before routing
-----------------------------

The netlist checks of ``signoff`` were run early on ``v10``'s global-route
database (``-D stage=5_1_grt``, a configuration variable added in this run),
because its netlist is the final one but for filler. They found:

- The netlist could not be read by the sign-off tools at all: the balance
  step and the gate copies name a buffer and the net it drives alike
  (``clock_balance_0``), which a Verilog module cannot hold. 4,195 nets had
  an instance's name (4,139 balance buffers, 56 gate copies). The global
  route hook now renames each such net with the suffix ``_net`` before
  routing (``rename_shadowed_nets``); ``v13`` and a renamed copy of ``v10``
  (``v10r``, renamed in a session of its own) carry it.
- structure: 118 constant outputs and 142 unread inputs. Each is a header
  bit that the header layout fixes for the requests the engine sends or
  leaves unused in the packets it accepts, or bit 0 of the AXI4-Lite
  responses and address (interface, header and registers). They are listed
  under ``[[allow]]`` with that reason, bit by bit.
- crossings: 5,872 crossings without an entry, nearly all between
  ``core_clk`` and ``half_clk``. The two come from one PLL at a fixed phase
  (specification, clocks), which the configuration now states
  (``related_clocks``), and each reset gets a ``reset`` entry for its own
  synchronizer. structure and crossings then passed on ``v10r``.
- equiv passed (six of six items, 180 s); size passed (106,540 cells
  synthesized).
- rtl failed one item of seven: in 64 random runs of 20,000 cycles
  ``ftx_hdr[38]``, ``ftx_hdr[39]``, ``htx_hdr[38]`` and ``htx_hdr[39]``
  differ from the RTL in cycle 0. The RTL keeps 8-bit tag registers
  (``u_fport.out_tag``, ``u_htx.out_tag``, ``u_fport.request_entry[*].tag``)
  whose top two bits are only ever written with 0, and it has no reset on
  them; synthesis removed the stored constant bits, while the check starts
  the RTL's registers at random values. The check's list of undecided
  registers (``points.txt``, 111 in the run on ``v13``) names the same kind
  elsewhere: 96 bits of ``u_htx.message_data``, two each of
  ``u_htx.skid_tag`` and ``read_tag``, ``u_htx.message_dwords``,
  ``u_reasm.fabric_rest[3]`` and ``host_rest[3]``. The cure is an RTL
  change (tags held in 6 bits, constant bits not stored), which needs a new
  synthesis and layout; it is open.
- gatesim passed on the synthesized and the global-route netlist of
  ``v10r`` (ten of ten items, 1,451 s).
- The own scan shift (``make scan-shift``) on ``v10r``'s global-route
  database passed on all 16 chains (951 to 1,432 flops, 0 mismatches). The
  four-state reset simulation of that netlist failed: ``scan_out[1]`` stays
  unknown after reset in functional mode (its chain ends on a flop without
  reset), as it did on the placed netlist of run 008.

Global routing
--------------

``v12`` derated M2 by half and M3 by 40%, because 33,465 of the 53,647
first-round violations of run 009 lay on M2 and 11,035 on M3, where every
cell pin is reached, while global routing had left M5 at 16% and M7 at 1%.
Its global router needed extra rounds to remove overflow, as ``v10`` had
(17): 120 overflowing places after 5 rounds, 40 after 15, 15 after 25, all
horizontal, at x = 262 to 294 um near the north and south edges. In round
29 it dropped the non-default rule of a clock net
(``clknet_0_clock_gate_copy_50``, GRT-0273), started a second series of
rounds, and was back at 117 ten rounds later. It was stopped after 62
minutes; the layer settings went back to ``v10``'s.

``v13`` routed globally like ``v10``, to the same figures: no overflow,
30.42% of the resources (M2 46.6%, M3 42.3%, M4 38.6%, M5 15.5%, M6 31.1%,
M7 1.4%), in 45 minutes on 6 threads, 18 of them in pin access.

Detailed routing
----------------

The first round of ``v13`` on 14 threads took 64.6 minutes after 10 minutes
of pin access, at a peak of 41.4 GB, and left 54,231 violations (run 009,
``v8`` on 8 threads: 86 to 97 minutes, 53,647)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    503      0    332      0     32      0    106      0
   EOL                  0   3054      0    603      0    371      0     49      0     57      0     33
   Metal Spacing       49   1315      0   1369      0    913      0    282      0   1507      0     36
   Recheck             62   8040      0   5568      0   1621      0    367      0    159      0     12
   Short                0   4791    193   1544     20    780     44    116      2    135      9     29
   eolKeepOut           0  16029      0   2085      0   1606      0    179      0    190      0     38

The report file holds 38,275 of them, because the router writes at most
10,000 markers of one type (end-of-line keep-out and recheck each reached
that cap). ``make picture-drc FLOW_VARIANT=v13 PICTURE_STAGE=3_place`` drew
them (010-drc-first-round.png): they lie all along the strip, outside the
macros, 209 to 3,727 in each 20 um slice, with no hot spot; 22,658 of the
38,275 are on M2. Counted by x within the 10.8 um pitch of the M9 straps,
two 0.2 um bins at the straps' via stacks hold 2,376 and 2,233 markers
against about 650 in every other bin, so the stacks from the M2 rails up
to M9 account for about 3,300 of them. The rest is spread evenly.

.. image:: 010-drc-first-round.png
   :alt: First-round violations of v13 (magenta) over the macros (green)

With no hot spot, this pass shows no single place that cannot be routed;
whether the router's later rounds remove the violations was not run, and
the time of a round (over an hour) is what keeps them out of a session.

Final views and GDS
-------------------

Filler, the flow's final report and the GDS merge (``GDS_ALLOW_EMPTY`` for
the fake register file) ran without error on 14 threads in about 17
minutes. The final database holds 134,251 standard cells (19,024.1 um2),
7 macros, 5,681 taps and 141,359 filler and decap cells. The flow's own drop
analysis, fed over every M9 strap, read 1.79% on VDD and 3.44% on VSS at
the slow corner with 91.2 mW. 010-gds.png is ``make picture-gds
FLOW_VARIANT=v13``.

.. image:: 010-gds.png
   :alt: GDS of v13 in the kit's layer colours

Sign-off
--------

``make signoff-run FLOW_VARIANT=v13`` (``signoff run signoff/rma_engine.toml
-D variant=v13 -j 8``) ran every check on the final database, netlist and
GDS of ``v13``, in modes ``func`` and ``shift`` at SS, TT and FF. Results,
in the order they ended (times are each check's own, in a run that started
at 08:31):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failures
   * - lock, design, bench, coverage, mutants, size, placement, structure,
       grid, equiv, crossings, parasitics, corners, macros, power, gatesim
     - pass
     - bench ten of ten; equiv six of six (functional mode, scan outputs
       not compared); gatesim ten of ten on the synthesized and the final
       netlist; power four of four
   * - rebuilt, frozen, antenna
     - not applicable
     - no rebuilt view listed; nothing frozen; the kit has no antenna rules
   * - lvs
     - fail, six of seven items
     - 2,871 shorts, among them VDD to VSS and clock nets to each other;
       the first is given at a V8 cut that the database does not hold
       (408.012, 103.410 um)
   * - electrical
     - fail, none of 13 items
     - slew: 530 pins over the limit at SS (323 at TT, 334 at FF), worst
       0.94 ns against 0.32 ns at ``clock_gate_copy_33/SE``; the first 14 of
       the list are gate copies' SE and ENA pins, because a copy joins its
       gate's enable and scan-enable nets and nothing buffers them again.
       Capacitance: one pin over in each corner and mode (hold buffer
       ``u_reasm/u_bank1_hi/hold23527``, 24.88 fF against 23.04 fF)
   * - slack
     - fail, 26 of 36 items
     - setup at SS in func -236.7 ps on 3,395 of 45,078 endpoints
       (``u_reasm/decode_sop`` to ``fabric_carry[31]``); at TT one endpoint
       from ``scan_in[7]`` (-29.4 ps); hold -115.0 ps at FF on 1,394
       endpoints in func and 1,465 in shift (``u_reasm/fabric_carry[25]`` to
       ``write_main_data[25]``), -91.1 ps at TT, -51.6 ps at SS (scan input
       of ``u_htx/tail_data[198]``); output hold -5.8 ps at FF on 26 of 973
       outputs (``ftx_data[472]``)
   * - ir
     - fail, one of two items
     - VSS drops 3.09% (21.6 mV at the tag context macro) against 3%; VDD
       passes
   * - drc
     - fail, three of 20 items
     - the kit's deck finds spacing and bend errors on M2 to M7 (for
       example 219 of M4.S.2, 186 of M6.S.1, 160 of M4.AUX.3)
   * - routing
     - fail, four of 41 items
     - the router's checker, run afresh, finds 36,222 markers (15,861
       end-of-line keep-out on M2, 4,637 shorts on M2, 1,407 on M3); the
       trace of the wires finds 5,864 shorts
   * - rtl
     - fail, six of seven items
     - four header tag bits in cycle 0, see above
   * - exceptions, constrained, sdc
     - pass
     - three, 19 and 22 items; the audit of the constraints behind them
       took about 2 hours 10 minutes at SS in each mode
   * - clocks
     - fail, eight of 13 items
     - port skew: 42 of 730 ``core_clk`` port registers up to 89.9 ps from
       the mean arrival at SS against 47.1 ps (``u_hrx/port_data[53]``);
       clock slew up to 206.9 ps at TT against 60 ps on 52 register clock
       pins
   * - goals
     - pass
     - put throughput 210.1 Gb/s at 64 tags
   * - levels, faults
     - not applicable
     - no hardened block; no project fault listed
   * - record
     - error
     - ``runs/signoff.csv`` has no row; it is written by a run with
       ``--record``, which was not repeated in this session

The verdict::

   SIGNOFF FAIL rma_engine (not signed off): 20 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 2 hours 11 minutes on 8 jobs. Its figures include power 89.3 mW
on the workload, 1.08 m of signal wire and 92,102 timed endpoints. Two more
items came from the report: the ``scan_clk`` port meets the clock muxes
with no buffer (electrical, port_buffers), and 3,847 of the deck's V6
spacing errors (with V4 and V5) lie in the via stacks from the rails to
the M9 straps, whose cuts stand closer than the deck allows. Every failing
item now has a row in ``signoff/pending`` with its figure.

Own checks on the final database
--------------------------------

``make check-physical FLOW_VARIANT=v13 CHECK_SPEF=.../v13/6_final.spef``
(the flow's extracted SPEF, both modes, SS, TT and FF) ended FAIL on one
item that had no pending row, the skew at the crossing registers; every
other miss is listed. Excerpt::

   ok   physical_slvt_share: 16018 of 134251 cells are SLVT (*_SL), 11.93% against at most 25%
   ok   physical_hold_area: 18054 hold buffers and delay cells, 1842.0 of 19024.1 um2 cell area, 9.68% against under 10%
   ok   physical_utilization: cells 15641 um2 and macros 7959 um2 in a core of 422.28 x 105.57 um, 52.94% against 54 +- 1.5%
   ok   physical_aspect: core 422.28 x 105.57 um, aspect 4.000 against 4:1 +- 2%
   MISS physical_insertion SS func: core_clk latest arrival (max rise) 901.4 ps at u_reasm/decode_tag[3]$_DFF_P_/CLK, against at most 350 ps
   MISS physical_skew SS func: core_clk skew 203.4 ps between u_hrx/queue_entry[2].value[48]$_DFF_P_/CLK (697.9) and u_reasm/decode_tag[3]$_DFF_P_/CLK (901.4), against at most 80 ps
   MISS physical_insertion SS func: half_clk latest arrival (max rise) 810.0 ps at u_fport/receive_entry[0].data[25]$_DFF_P_/CLK, against at most 350 ps
   MISS physical_skew SS func: half_clk skew 119.8 ps between u_csr/rdata_reg[8]$_DFFE_PP_/CLK (690.3) and u_fport/receive_entry[0].data[25]$_DFF_P_/CLK (810.0), against at most 80 ps
   MISS physical_crossing_skew SS func: 3008 launch and capture pairs, capture less launch -99.4 to 86.4 ps, worst u_csr/read_value[15]$_SDFFE_PP0P_/CLK to u_csr/rdata_reg[15]$_DFFE_PP_/CLK, against at most 80 ps
   MISS physical_hold_other FF func: worst hold slack -115.0 ps from u_reasm/fabric_carry[25]$_DFF_P_/QN to u_reasm/write_main_data[25]$_DFF_P_/D, 1068 failing endpoints
   MISS physical_hold_sram FF func: worst hold slack -62.6 ps from u_tag/grant_tag[2]$_DFF_P_/QN to u_tag/u_ctx/u_macro/waddr_in[2], 53 failing endpoints
   MISS physical_hold_cross FF func: worst hold slack -43.1 ps from u_fport/receive_entry[0].data[419]$_DFF_P_/QN to u_fport/side_data[163]$_DFF_P_/D, 214 failing endpoints
   MISS physical_hold_scan FF shift: worst hold slack -54.5 ps from u_tag/put_write_pointer$_SDFF_PP0_/QN to u_hrx/port_data[28]$_DFF_P_/SI, 26 failing endpoints, and only 5818 of 21925 SI pins have a hold check

The crossing skew now has a pending row with its figure. The hold figures
agree with the ``signoff`` slack check at FF (-115.0 ps on the same path).

Scan, reset and hand-off
------------------------

- ``make scan-shift SCAN_DB=.../v13/6_final.odb`` first stopped in the
  Verilator build: the final netlist holds filler and decap cells, which
  have no model. scripts/scan_cells.sh now writes empty modules for them, as
  for the taps; the shift then passed on all 16 chains (951 to 1,432 flops,
  0 mismatches, 421 s).
- ``make four-state`` on that netlist failed: ``scan_out[1]`` is unknown
  from the first cycle after the resets are released, in functional mode,
  because its chain ends on a flop without reset (DR-12, open).
- ``make handoff FLOW_VARIANT=v13`` wrote the LEF, the netlists, Liberty and
  SPEF for SS, TT and FF (one corner a session) and the SDC of both modes,
  and ``make handoff-check`` read them back: HANDOFF CHECK PASS, 2,277 ports
  in every view, 12 files in the manifest. The views are of a block that
  fails sign-off.

Failures by class
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Cause as far as known
   * - routing, DRC, LVS
     - 54,231 router violations, 36,222 checker markers, 2,871 LVS shorts
     - one detailed-route round only; the rest of the rounds did not fit a
       session
   * - setup
     - -236.7 ps at SS, 3,395 endpoints
     - clock tree balanced on placement delays: routed, 901.4 ps insertion
       and 203.4 ps skew
   * - hold
     - -115.0 ps at FF, 1,394 endpoints (func)
     - the same skew; the hold ECO stage not run
   * - slew, capacitance
     - 530 pins at SS; one hold buffer over its load
     - gate copies' enable and scan-enable nets unbuffered
   * - IR
     - VSS 3.09% against 3%
     - grid with M9 straps only, fed at the block pins
   * - rtl
     - four header bits in cycle 0
     - constant tag bits stored without reset in the RTL
   * - four-state
     - ``scan_out[1]`` unknown after reset
     - chain 1 ends on a flop without reset
   * - clocks
     - port skew 89.9 ps against 47.1 ps; clock slew 206.9 ps at TT
     - the tree's skew; slow leaf nets
   * - DRC in the grid
     - 3,847 V6 spacing errors, with V4 and V5
     - via stacks from the rails to M9 with the default cut pitch
   * - port buffer
     - ``scan_clk`` unbuffered
     - the flow buffers no clock input under case analysis
   * - record
     - no row in ``runs/signoff.csv``
     - no run with ``--record`` yet

Next pass
---------

Start detailed routing first in a session, with enough rounds to converge,
or split it into stages that continue from a saved database; judge the
repair of the gate copies' enable and scan-enable nets (repair_design after
the tree, ``v14``) on a routed block; balance the tree on
global-route delays (the trial stops with ORD-2018); run the hold ECO stage;
make the RTL change for the tag bits with its new synthesis and layout; end
chain 1 on a reset flop; widen the VSS feed; give the grid's via stacks a
cut pitch that the deck accepts; buffer the ``scan_clk`` port; run
``signoff`` once with ``--record``.
