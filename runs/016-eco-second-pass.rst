Run 016: a second ECO pass, on the extracted wires of the first
================================================================

This run takes the routed block of run 015 (``v20e``) through the scripted
ECO a second time (``make eco FLOW_VARIANT=v20e2 ECO_FROM=v20e
ECO_PDN_VIAS=0``; the supply stacks already have their V5 cuts) and judges
the result with the whole ``signoff`` run. Thread count: 8
(``FLOW_CORES``) throughout. Commit 935f16b holds the ECO as run here, and
the route ran by flow/eco_route.tcl of commit 4a7d9e5 (see below).

Why run 015's ECO missed
------------------------

Two probe sessions on ``v20e`` (its final database, constraints and
extracted SPEF at both corners, as the ECO reads them) compared the ECO's
timing with sign-off's:

- Register to register, the ECO's timing and sign-off's agree to 0.1 ps:
  ``u_reasm/u_put_release/output_entry[3].data[141]`` misses setup by
  31.5188 ps at SS in the probe and by 31.519 ps in sign-off, and the
  clock arrives at its launching register at 482.07 ps in both.
- The ECO's own repairs are judged on placement estimates. The resizer
  estimates again every net of a cell it resizes or buffers, so its view
  of those nets drifts from their routed wires: in run 015 sizing alone
  read setup +0.3 ps at SS (22 cells resized, fast setup from +69.7 to
  +106.8 ps on the same resizes), where sign-off then read -31.5 ps on the
  same paths. After a hold buffer was inserted, its endpoint's hold read
  worse and its setup better than before (``slot_status[134][0]``: hold
  +0.2 to -14.2 ps, setup 54.0 to 73.3 ps), so the loop added three
  buffers where one would do, and that path's setup at SS went to
  -52.1 ps.
- The port budgets count from the register nearest the mean clock
  arrival. The ECO read the source's final constraints, whose reference
  registers were chosen after the tree on placement estimates: on the
  extracted block they lie 7.2 ps (``core_clk``, slow), 1.8 ps
  (``half_clk``) and 11.3 ps (``scan_clk``) before the mean. With the
  registers chosen again in the ECO's session, the new ones lie within
  0.5 ps of the mean at both corners, and sign-off's own choices
  (``window_last[252]`` at SS, ``head_dwords[5]`` at FF) lie at +0.0 ps
  of the mean at their corner in the ECO's timing.

With the registers chosen again, the ECO's timing of ``v20e`` reads setup
-52.6 ps on 149 endpoints at SS and hold +0.6 ps at FF (sign-off: -52.1 ps
on 149, +1.4 ps).

What changed in the ECO (commit 935f16b)
----------------------------------------

- flow/eco_refs.tcl, a session of its own ahead of the ECO: reads the
  source's database, constraints and SPEF, asks ``at_mean_arrival`` for
  each clock's register, and writes the constraints again with each
  clock's reference pin replaced (4,674 statements). The SDC is rewritten
  as text, because OpenSTA cannot replace an input delay that has a
  reference pin within a session.
- Setup repair runs in passes (at most three), sizing and threshold
  voltage only, without pin swaps, and the extracted SPEF is read again
  after each pass, so that each pass starts from the routed wires. The
  hold cells (16,904 delay cells and hold buffers) are kept out of these
  passes.
- A rebalance step swaps hold cells on a path that still misses setup for
  faster ones (a delay cell down to a buffer, then the buffer's faster
  threshold voltages), one step at a time, keeping each step only while
  the endpoint's hold stays at the margin; only cells from which the path
  runs to that endpoint alone are touched.
- The hold loop reads the extracted SPEF again at the start of each round;
  a buffer goes in only where setup is at least the floor and 30 ps (a
  buffer cost 28.7 to 29.1 ps at SS here); where setup cannot pay for one,
  the slowest delay cell on the endpoint's own path is swapped for a
  buffer once, and undone where that does not free enough setup.
- An endpoint's slack is the least over its path groups: a scan input is
  reached by ``core_clk``'s and ``scan_clk``'s groups, and the first try
  read only the first.
- The report lists the three worst endpoints of each class.

The tries
---------

Three tries of the new ECO ran before the router; the first two were
stopped there, the third was routed.

.. list-table:: The ECO's own timing on the extracted wires (worst slack, failing endpoints)
   :header-rows: 1

   * - Try, after
     - setup, SS
     - hold, FF
   * - all tries, start
     - -52.6 ps, 149
     - +0.6 ps
   * - 1, sizing pass (hold cells not kept out)
     - +0.2 ps
     - -35.6 ps, 5
   * - 1, the hold loop (8 buffers)
     - -8.3 ps, 1
     - -1.9 ps, 1
   * - 2, sizing passes (hold cells kept out) and rebalance
     - +1.0 ps
     - -0.5 ps, 1
   * - 3, sizing passes and rebalance
     - -0.8 ps, 1
     - -0.5 ps, 1
   * - 3, sizing after the slew step (hold cells not kept out)
     - +0.2 ps
     - -23.7 ps, 3
   * - 3, the hold loop (8 buffers, 2 delay cells swapped)
     - +0.2 ps
     - -3.6 ps, 2

- Try 1: the sizing pass made the scan_in paths' delay cells and hold
  buffers faster (354 threshold-voltage swaps, 13 upsizes), and hold at FF
  then missed by up to 35.6 ps on five scan inputs. The hold loop put a
  buffer where hold was met but within the margin
  (``u_csr/g_queue[15].u_low1/value[4]``, setup 19.7 ps; the loop's own
  reading after it was -9.0 ps), and setup then read -8.3 ps on one
  endpoint. Stopped; the hold cells are now kept out of sizing,
  and a buffer needs 30 ps of setup beyond the floor.
- Try 2 read only the first path group's slack at each endpoint: at
  ``read_data[65]`` the hold loop read +1.6 ps of hold where the report of
  the same view read -0.5 ps in the other group, and the rebalance judged
  its swaps the same way. Stopped; slacks are now the least over the
  groups.
- Try 3: the rebalance gave ``u_notify/slot_status[134][0]`` (the worst
  of run 015) its setup back, -25.5 to +27.6 ps, with hold +16.8 ps. The
  slew step stopped with RSZ-0074 (a tree from the global routes), and the
  sizing after it, which does not keep the hold cells out, made
  ``u_csr/g_vector[15].u_data0/value[2]`` miss hold by 23.7 ps. The window
  swap turned the HB4 cells of ``u_ring/u_mem/read_data[65]`` and
  ``u_csr/g_queue[15].u_low1/value[4]`` into buffers (setup 1.7 to
  97.5 ps, hold to -37.2 ps on the first), and three buffers then took
  its hold to -3.6 ps with 12.8 ps of setup left. A buffer gave 11 to
  12 ps of hold at FF for 29 ps of setup at SS here, and an HB1 delay cell
  12.5 ps for 31.9 ps (``slot_status[134][0]`` in try 1, hold +0.6 to
  +13.1 ps), both read on the estimate that follows an insertion: neither
  cell fits a window of a few ps.

The logs of the two stopped tries were overwritten by the third (the
flow's log of a variant has one name); the figures above were read from
each try's log while it ran. The third try's log is ``6_eco.log`` of
``v20e2``.

The router, out of memory, and a session of its own
---------------------------------------------------

In the third try the detailed router began in the ECO's session, at
13.3 GB after pin access, and the kernel killed it in its first round
(``Out of memory: Killed process ... openroad.bin ... anon-rss:49005364kB``,
about 47 GB, at 20% of round 0). The session also holds the timer with
the extracted parasitics of both corners, read six times in this ECO (once at the start and after each repair).
The ECO now ends after the global routes of its changed nets and writes
``6_eco_placed.odb``; flow/eco_route.tcl (``make eco-route-run``) routes
from that database in a session of its own, fills and writes the final
views (commit 4a7d9e5). The placed database holds the global-route guides
of 128,946 of its 129,129 signal nets; 783 nets have no wires, 600 of them
with guides. Run here on ``v20e2``'s placed database from the third try,
the router started its first round at 2.4 GB after pin access
(6 min 45 s).


The ECO's detailed route
------------------------

``make eco-route-run FLOW_VARIANT=v20e2`` (8 threads), from the third
try's placed database (``6_eco_route.log``)::

   [INFO DRT-0199]   Number of violations = 2838.   (round 0, 29 min 30 s)
   [INFO DRT-0199]   Number of violations = 174.    (round 1, 30 min 17 s)
   [INFO DRT-0199]   Number of violations = 117.    (round 2, 1 min 53 s)
   [INFO DRT-0199]   Number of violations = 0.      (round 3, 1 min 25 s)
   [INFO DRT-0267] cpu time = 07:57:07, elapsed time = 01:03:07, memory = 37872.49 (MB), peak = 40385.68 (MB)

The route ends with no violation after four rounds in 63 minutes, where
run 015's route, in the ECO's own session, kept 1,384 markers from its
third round to its 64th. Its first two rounds still sweep the whole die
(about 30 minutes each), and the peak of 40.4 GB is at the 40 GB that the
closure aims at. No picture of router violations is drawn, since there is
none. Fill, the final report (with its drop analysis) and the GDS merge
followed in the same target.

.. image:: 016-final-gds-v20e2.png
   :alt: Final GDS of v20e2, drawn with the kit's layer colours

The layout picture is ``make picture-gds FLOW_VARIANT=v20e2``.

Own physical checks of ``v20e2``
--------------------------------

``make check-physical FLOW_VARIANT=v20e2`` (own extraction, 4 threads;
the outline from ``v20``'s floorplan). Verdict FAIL, on one stale row
only: ``physical_skew`` is listed in ``signoff/pending`` and now passes,
so the row was removed. Excerpt of the results::

   MISS physical_insertion SS func: core_clk latest arrival (max rise) 503.1 ps at u_reasm/write_tag[5]$_DFF_P_/CLK, against at most 350 ps
   MISS physical_insertion SS func: half_clk latest arrival (max rise) 469.2 ps at u_fport/receive_write[1]$_SDFF_PP0_/CLK, against at most 350 ps
   MISS physical_insertion SS shift: scan_clk latest arrival (max rise) 528.4 ps at u_reasm/write_tag[5]$_DFF_P_/CLK, against at most 350 ps
   ok physical_skew SS func 78.9 {core_clk skew 78.9 ps between u_split/u_mem/u_macro/clk (424.2) and u_reasm/write_tag[5]$_DFF_P_/CLK (503.1), against at most 80 ps}
   ok physical_skew SS func 30.4 {half_clk skew 30.4 ps ...}
   ok physical_crossing_skew SS func 28.1 {2980 launch and capture pairs, capture less launch -22.6 to 28.1 ps ...}
   ok physical_hold_area - - 9.46 {16897 hold buffers and delay cells, 1723.7 of 18220.1 um2 cell area, 9.46% against under 10%}
   ok physical_slvt_share - - 14.02 {17843 of 127244 cells are SLVT (*_SL), 14.02% against at most 25% ...}
   ok physical_hold_scan FF shift 0.6 {worst hold slack 0.6 ps from scan_in[0] to u_ring/u_mem/read_data[65]$_DFF_P_/SI, 0 failing endpoints, 21913 of 21913 SI pins with a hold check}
   ok physical_hold_sram FF func 5.0 {worst hold slack 5.0 ps from u_hrx/queue_entry[0].value[47]$_DFF_P_/QN to u_split/u_mem/u_macro/wd_in[47], 0 failing endpoints}
   ok physical_hold_cross FF func 5.8 {worst hold slack 5.8 ps ...}
   ok physical_hold_other FF func 4.6 {worst hold slack 4.6 ps from hrx_data[58] to u_hrx/port_data[58]$_DFF_P_/D, 0 failing endpoints}

Hold by class is met at SS, TT and FF in both modes. The own check reads
+0.6 ps at ``read_data[65]``'s scan input in shift mode at FF, where
sign-off reads -2.1 ps: the two extract the wires on their own and
differ there by 2.7 ps.

A probe of that endpoint
------------------------

A probe session on ``v20e2`` (its final database and SPEF at both corners,
the ECO's constraints) reads the endpoint as sign-off does (setup +10.9 ps
at SS, hold -2.2 ps at FF) and then swaps the port's input buffer
``input1523`` (``BUFx2_ASAP7_75t_SL``) in place, without a route:

.. list-table::
   :header-rows: 1

   * - ``input1523``
     - setup, SS
     - hold, FF
   * - SLVT (as built)
     - +10.9 ps
     - -2.2 ps
   * - LVT
     - +2.9 ps
     - -0.0 ps
   * - RVT
     - -10.5 ps
     - +3.5 ps

A threshold-voltage swap alone does not fit the window, and by the cell
figures of the tries neither does another buffer or delay cell in front of
the pin. What narrows the window is the capture register's late clock
(below); a change at that branch was not tried.

The verdict stage read again with the pending row removed
(``CHECK_STAGE=verdict``, same results)::

   check physical: OPEN, every miss is listed in signoff/pending

Worst slack by mode and corner
------------------------------

From sign-off's endpoint tables (``timing/MODE/CORNER/sta.tsv`` of
``v20e2``), register and port paths alike:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup
     - hold
   * - func, SS
     - +0.7 ps (``u_htx/head_data[39]`` D)
     - +19.9 ps (``u_hrx/port_data[58]`` D)
   * - func, TT
     - +93.7 ps
     - +14.5 ps
   * - func, FF
     - +126.4 ps
     - -0.9 ps (``u_ring/u_mem/read_data[65]`` SI, from ``scan_in[0]``)
   * - shift, SS
     - +2,924.0 ps
     - +18.4 ps
   * - shift, TT
     - +3,120.7 ps
     - +11.7 ps
   * - shift, FF
     - +3,226.0 ps
     - -2.1 ps (the same endpoint)

The one hold miss, data path at FF in shift mode (``timing/shift/FF/hold.rpt``)::

                                 0.0000    0.2731 v input external delay
        1    1.4389    0.0075    0.0016    0.2748 v scan_in[0] (in)
        1    1.7939    0.0082    0.0139    0.2887 v hold23072/Y (BUFx2_ASAP7_75t_R)
        1    7.1740    0.0199    0.0150    0.3037 v input1523/Y (BUFx2_ASAP7_75t_SL)
        1    0.6289    0.0055    0.0202    0.3239 v eco_hold_139140/Y (BUFx2_ASAP7_75t_R)
        1    0.7513    0.0053    0.0119    0.3358 v eco_hold_1739156/Y (BUFx2_ASAP7_75t_R)
        1    0.6226    0.0050    0.0117    0.3475 v eco_hold_139169/Y (BUFx2_ASAP7_75t_R)
        1    0.6096    0.0049    0.0116    0.3591 v eco_hold_439172/Y (BUFx2_ASAP7_75t_R)
        1    0.6373    0.0050    0.0116    0.3706 v eco_hold_639174/Y (BUFx2_ASAP7_75t_R)
                       0.0050    0.0000    0.3707 v u_ring/u_mem/read_data[65]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3707   data arrival time
   ...
                                 0.0100    0.3672   clock uncertainty
                                 0.0000    0.3672   clock reconvergence pessimism
                                 0.0055    0.3728   library hold time
                                           0.3728   data required time
   -------------------------------------------------------------------------------------
                                           0.3728   data required time
                                          -0.3707   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0021   slack (VIOLATED)

The capture clock reaches ``read_data[65]`` at 357.2 ps at FF, 84.1 ps
after the port budget's reference register (273.1 ps): its branch leaves
the west tap (``core_clk_tap0``) through ``core_clk_tap0_registers0``,
which takes 78.0 ps at FF (a BUFx16f with one load and 2.3 fF on its
output in the clock part of the same report; why its delay is so large
for that load was not looked into). Hold on a port path counts from the
mean arrival, so this late register is what narrows the window.

Sign-off of ``v20e2``
---------------------

``signoff run signoff/rma_engine.toml -D variant=v20e2 -j 8 --out
build/signoff/v20e2 --record``, in modes ``func`` and ``shift`` at SS, TT
and FF (57.5 minutes to its last check). The verdict line::

   SIGNOFF FAIL rma_engine (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the slack check::

   FAIL  slack        34 of 37 items passed, 1003 s
           fail hold/func/FF: -0.000927 ns (at least 0), scan_in[0] to u_ring/u_mem/read_data[65]$_DFF_P_/SI; 1 of 45087 endpoints miss, by 0.000927 ns in all
           fail hold/shift/FF: -0.002102 ns (at least 0), scan_in[0] to u_ring/u_mem/read_data[65]$_DFF_P_/SI; 1 of 45087 endpoints miss, by 0.002102 ns in all
           fail pending/setup/*: nothing fails under the pending row rma_engine:slack:setup/*: remove the row

The setup row was removed and a hold row added with this figure and its
cause (``signoff/pending``); the verdict was not read again with the new
file. Figures from ``report.json``: setup slack +0.7 ps, hold slack
-2.1 ps, static drop 2.28% (16.0 mV), register clock slew 48.8 ps at TT,
port registers within 29.6 ps of their mean, power 85.6 mW, 92,132 timed
endpoints; ``--record`` wrote its 20 figures to ``runs/signoff.csv``.
Against run 015 (``v20e``): setup -52.1 to +0.7 ps, hold +1.4 to -2.1 ps
(one endpoint), clock slew 51.2 to 48.8 ps; every other check passes as
it did.

After sign-off, on the same final database: ``make scan-shift`` passes on
all 24 chains (894 to 951 flops, 21,913 flops) and ``make four-state``
passes (43 control outputs known for 400 cycles after reset), and
``make handoff FLOW_VARIANT=v20e2`` then ``make handoff-check`` wrote the
views and read them back::

   handoff check: every view read has 2293 ports
   handoff manifest: 12 files match
   HANDOFF CHECK PASS build/handoff

Not run on ``v20e2``
--------------------

- A clean ``make signoff``; the ECO's first pass of this block is run
  015's, by the ECO of commit 944d180.
- The clock insertion split by stage was not measured again. The only
  clock change that the ECO reports is one clock buffer for seven
  register clock pins of ``clock_leaf_707_out``; the own check's latest
  arrival moved from 504.7 to 503.1 ps and its earliest (the SRAM clock
  pin) from 424.1 to 424.2 ps.
- Global routing congestion: the ECO's incremental global routing reports
  none, and no picture was drawn.
