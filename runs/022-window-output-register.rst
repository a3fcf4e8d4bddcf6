Run 022: window queue output register, layout from synthesis
=============================================================

The worst routed path of runs 020 and 021 ran from the read pointer of
``u_hrx``'s window queue through the queue's 138-bit 4:1 read multiplexer,
across the macro row, into the write data of the ring memory, the
ring's 256-entry ``slot_get`` decoder and the scatter memory. In run 021
it held 915 ps of data at SS, 655 ps of it in buffers and their wires,
which ECO sizing cannot take back. This run changes the RTL there and
lays the block out again from synthesis (``make flow``, variant
``base``, 8 threads, 12 for detailed routing, commit dbd8ee4). The build
folder was empty at the start.

The change
----------

The window queue now loads its head entry into an output register
(``out_entry``, 138 flops behind a clock gate, and ``out_valid``), and
``win_valid``, ``win_kind``, ``win_index`` and ``win_data`` come from
those flops. The head moves into the register when the register is empty
or hands its entry on in the same cycle, so the queue still passes one
window write a cycle. Window writes (descriptors, scatter entries and
doorbells) take one more core cycle. The completion path is not touched,
and ``make latency`` still reads 5 cycles against 5.

Bench
-----

The first bench run on the new RTL failed in ``registers``: "the mask
writes never met a retire". The race timed one doorbell-to-retire
interval and swept 16 mask writes over 75 cycles around it, but the host
model draws a new completion jitter of 0 to 200 ns (0 to 212 cycles) for
every read, so each race's retire fell elsewhere. The old RTL's sample
was 384 cycles (11 sent, 5 pending, a pass by chance), the new RTL's 256
(16 pending). The race now runs with the host jitter held at zero:

.. code-block:: text

   masking vectors around retires 252 cycles after the doorbell, completions after 200 ns
   messages sent before the mask 6 times, left pending 10 times, by offset ppppppppppssssss

The retire stays at 250 to 254 cycles on both RTLs over seeds 1 to 12.
Two faulty RTL copies (the mask ignored at retire, mask writes dropped)
fail the run, but at earlier mask checks: a fault that only the race
would see has not been tried.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (dbd8ee4)
   * - ``signoff run --only lock,design,bench,coverage,mutants`` (64 tags)
     - pass: lines 99.6%, branches 99.3%, mutants 30 of 30 and 20 of 20
       (29 of 30 by the design's bench alone)
   * - ``FIGURE put_gbps``, ``put_unaligned_gbps``
     - 210.1 and 179.3 Gb/s at 64 tags; 157.5 and 148.6 Gb/s at 48 tags
   * - the six bench runs at 48 tags (a copy of the RTL with ``TAGS`` = 48,
       ``+tags=48``)
     - all BENCH PASS
   * - ``make latency``
     - 5 cycles, limit 5

The layout
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 022 (dbd8ee4)
     - Run 020 (5c360a2)
   * - synthesis
     - 108,070 cells
     - 107,905 instances
   * - placement, setup at SS before the tree
     - -61.8 ps (153 endpoints)
     - -87.4 ps (462 endpoints)
   * - tree: insertion at SS, ``core_clk`` (tree step's estimate)
     - 432.7 to 539.7 ps, mean 469.2 (spread 107.0)
     - 492.7 to 564.0 ps (spread 71.4)
   * - tree: setup at SS, hold at FF after repair
     - -80.7 ps (181), -29.0 ps (32); 16,852 hold cells (1,719.9 um2)
     - -56.9 ps (166), -32.3 ps; 16,917 hold cells
   * - global route, overflow
     - 0 (28.01% of the resources)
     - 0 (28.61%)
   * - global route after its repair, setup at SS
     - -15.5 ps (14 endpoints), TNS -85.1 ps
     - -67.6 ps (1,348 endpoints)
   * - global route after its repair, hold (flow's corners)
     - -36.6 ps
     - -94.8 ps (393)
   * - detailed route
     - 0 after six rounds (50,492, 7,275, 5,440, 257, 5, 0), 1 h 37 min
       on 12 threads, peak 44.0 GB (stage 1 h 44 min)
     - 0 after eight rounds, 1 h 44 min, peak 44.3 GB
   * - routed, extracted (``make routed-timing``), setup at SS
     - ``core_clk`` -52.4 ps (81 endpoints), ``half_clk`` +14.5 ps
     - ``core_clk`` -93.9 ps (1,627 endpoints), ``half_clk`` -44.6 ps
   * - routed, extracted, hold at FF
     - ``core_clk`` -45.5 ps (93), ``half_clk`` -6.9 ps (3), ``scan_clk``
       -47.5 ps (82)
     - -82.4 ps (579)

The flow from an empty build folder to the final stage took about 2 h 51 min
(synthesis to global routing about 1 h 7 min). The layout picture is
runs/022-final-gds-base.png (``make picture-gds``).

The window path no longer shows among the worst paths. The worst routed
setup path is logic inside ``u_notify``, from ``u_notify/retire_queue[0]``
to ``u_notify/message_dword[8]``, eleven gates and one wire buffer:

.. code-block:: text

   446.72 ^ u_notify/retire_queue[0]$_SDFFCE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
   532.57 ^ u_notify/retire_queue[0]$_SDFFCE_PP1P_/QN (SDFHx1_ASAP7_75t_L)
   683.51 ^ u_notify/place21104/Y (BUFx3_ASAP7_75t_L)
   ...
  1101.39 ^ u_notify/_14474_/Y (OAI22x1_ASAP7_75t_R)
  1322.32 ^ u_notify/message_dword[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -52.43   slack (VIOLATED)

The worst hold paths at FF run from ``scan_in[8]`` to the scan input of
``u_csr/g_vector[1].u_low3/value[7]`` (-45.5 ps on ``core_clk``, -47.5 ps
on ``scan_clk``), which the ECO's hold repair takes.

The own check on the routed database before the ECO
----------------------------------------------------

``make check-physical FLOW_VARIANT=base`` (all corners and modes, on
``base/6_final.odb``) ended with FAIL and 11 failures, most of them the
hold misses that the ECO is there to repair. The lines that the ECO does
not change:

.. code-block:: text

   ok   physical_slvt_share: 17924 of 129094 cells are SLVT (*_SL), 13.88% against at most 25%
   ok   physical_hold_area: 16815 hold buffers and delay cells, 1716.0 of 18472.9 um2 cell area, 9.29% against under 10%
   ok   physical_utilization: cells 15870 um2 and macros 7959 um2 in a core of 422.28 x 105.57 um, 53.45% against 54 +- 1.5%
   MISS physical_insertion SS func: core_clk latest arrival (max rise) 513.0 ps at u_reasm/u_bank0_hi/u_macro/clk, against at most 350 ps
   MISS physical_skew SS func: core_clk skew 108.1 ps between u_reasm/u_bank0_lo/read_data[73]$_DFF_P_/CLK (404.9) and u_reasm/u_bank0_hi/u_macro/clk (513.0), against at most 80 ps
   ok   physical_skew SS func: half_clk skew 34.1 ps between u_fport/receive_entry[1].data[399]$_DFF_P_/CLK (436.2) and u_fport/receive_entry[1].data[60]$_DFF_P_/CLK (470.3), against at most 80 ps
   ok   physical_crossing_skew SS func: 4197 launch and capture pairs, capture less launch -54.7 to 59.7 ps

The skew miss is new (run 017: 78.9 ps). ``make clock-drift
FLOW_VARIANT=base`` reads each register's clock arrival with the tree
step's estimates and by balance group. The earliest and the latest
``core_clk`` sinks both belong to one group, the 384 free registers of the
tap band at x = 236 um (``clock_balance_397``):

.. code-block:: text

   core_clk u_reasm/u_bank0_lo/read_data[73]$_DFF_P_/CLK            433.0 ps  x 241.8  y 35.9
   core_clk u_reasm/tag_state[10].used.missing_blocks[2]$_DFFE_PP_/CLK 516.0 ps  x 224.9  y 74.2
   core_clk u_reasm/u_bank0_hi/u_macro/clk                         540.0 ps  x 261.8  y 13.0
   clock drift: 551 groups, drift of the group means from the tree step to global routing: min 14.2, median 19.3, max 26.8 ps

The balance step (flow/clock_balance.tcl) brought the group means within
26.9 ps of each other, and the drift to global routing is even (14 to
27 ps, run 021: up to 77.5), but the tree builder's leaf tree under this
one group spreads its sinks over 107 ps, and the macro clock pin that is
hung on one of its leaf nets after the tree is the latest. The fix
belongs to the tree step, so the layout has to be built again from the
tree; it is not part of this run.

The first ECO pass
------------------

``make eco FLOW_VARIANT=base-eco1 ECO_FROM=base ECO_PDN_VIAS=1``, as ``make
signoff`` calls it, in the ECO's own timing (extracted wires, placement
estimates for new nets):

.. code-block:: text

   before                slow setup WNS  -52.4 ps   81 failing; fast hold WNS -47.5 ps  178 failing
   setup_1               slow setup WNS    0.1 ps    0 failing
   after_hold            slow setup WNS    0.1 ps    0 failing; fast hold WNS -47.5 ps   14 failing
   after_hold_cells      slow setup WNS   -6.7 ps    1 failing; fast hold WNS -10.7 ps    8 failing
                         slow setup -6.7 ps at u_ring/producer[15][2]$_SDFFCE_PN0P_/SI (narrow window)
   209 cells added, 575 nets changed, wires taken up on 203; 7,598 V5 cuts on 1,954 supply stacks

The edits took 49 minutes. Four scan inputs fed from ``scan_in[8]`` and
nearby ports (``u_csr/g_vector[1].u_low3/value[7]``,
``u_csr/g_queue[3].u_low1/value[2]``, ``u_ring/u_mem/read_data[70]`` and
``u_ring/producer[15][2]``) took a buffer in each round. Each buffer
gives 11 to 17 ps of hold at FF for 25 to 28 ps of setup at SS, and these
paths start at ports whose budgets leave little setup. For
``u_ring/u_mem/read_data[70]``:

.. code-block:: text

   round 1  short of the 5 ps margin by 49.5 ps, buffer, hold -18.1, setup 42.0 ps
   round 2  short by 41.1 ps (read again: 18 ps worse), buffer, hold -24.4, setup 36.9 ps
   round 3  short by 29.6 ps, buffer, hold -13.3, setup 9.0 ps
   window   a delay cell on the path swapped for a buffer: setup 89.1, hold -44.2 ps
   round 4  short by 49.2 ps, buffer, hold -32.8, setup 60.8 ps
   round 5  short by 38.0 ps, buffer, hold -21.7, setup 32.9 ps
   narrow window: an SL buffer and one swap, hold -10.7 ps at the end

Only the step from round 1 to round 2 shows the in-loop drift listed in
the README; the rest is the narrow window between the port budgets.

The own check's cell stage on the pass's placed database
(``base-eco1/6_eco_placed.odb``), which counts the ECO's hold buffers:

.. code-block:: text

   ok   physical_hold_area: 16990 hold buffers and delay cells, 1732.3 of 18493.6 um2 cell area, 9.37% against under 10%
   ok   physical_slvt_share: 17980 of 129303 cells are SLVT (*_SL), 13.91% against at most 25%

The pass's detailed route (flow/eco_route.tcl, 8 threads) stopped with
DRT-1231 twice, each time in the whole-die round and on the SE pin of a
scan flop that the ECO had not edited:

.. code-block:: text

   [ERROR DRT-1231] Pin u_split/u_get/next_addr\[9\]$_DFF_P_/SE does not have access point
   eco route: wires of net21519 taken up after DRT-1231 on u_split/u_get/next_addr\[9\]$_DFF_P_/SE
   [ERROR DRT-1231] Pin u_htx/out_data\[99\]$_DFF_P_/SE does not have access point
   eco route: wires of net21535 taken up after DRT-1231 on u_htx/out_data\[99\]$_DFF_P_/SE

The script took up the named nets' wires and routed again, as commit
bfedc7c has it, but each attempt runs the whole-die round again (16 and
22 minutes to the stop). The third attempt was stopped to end the
session, so the pass has no routed database. A likely cause is stale
access points of cells that the ECO's legalization moved, which the
router does not recompute incrementally (OpenROAD issue 5867); it has not
been tried.

Sign-off on the routed database before the ECO
----------------------------------------------

``make signoff-run FLOW_VARIANT=base`` (8 jobs, 62 minutes, a CI dry run beside it for 15 of them) was
run on the routed database before the ECO, so that the checks that the
ECO does not touch are seen on this layout:

.. code-block:: text

   PASS  size, placement, design, structure, equiv, grid, crossings, bench, coverage,
         lvs, parasitics, corners, power, gatesim, macros, drc, mutants, routing
   FAIL  electrical   slew/func/SS: 180 pins over; worst u_reasm/u_put_release/_14902_/A 0.378 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.052435 ns, u_notify/retire_queue[0] to u_notify/message_dword[8]; 81 endpoints
                      hold/func/FF: -0.044674 ns, scan_in[8] to u_csr/g_vector[1].u_low3/value[7] SI; 95 endpoints
                      hold/func/TT: -0.021551 ns; 6 endpoints
   FAIL  ir           drop/VSS: 3.0807 % (at most 3), 21.6 mV at u_tag/u_ctx/u_macro
   FAIL  clocks       port_skew/func/SS/core_clk: 0.056633 ns (at most 0.047059), u_hrx/port_hold$_SDFF_PP0_/CLK; 1 of 745 port registers over
                      slew/func/TT: 69.586 ps (at most 60), u_hrx/queue_entry[1].value[83]$_DFF_P_/CLK; 11 of 22121 pins over
   FAIL  record       hold_slack_ns -0.047368 and setup_slack_ns -0.052435 against run 017's recorded figures
   SIGNOFF FAIL rma_engine (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record

Its slack figures equal ``make routed-timing``'s to 0.1 ps. The drop is
on the supply stacks that the first ECO pass widens (V5 cuts, run 017's
final drop 2.28%). The slew misses are new: 118 of the 180 pins lie in
``u_reasm/u_put_release``, and the ECO's slew step stops with RSZ-0074, so
the ECO as it stands does not repair them. ``tests/faults/check_quarantine_faults.sh``
passes on this RTL (both seeded faults caught).
