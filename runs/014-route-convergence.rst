Run 014: detailed route, final views and the whole sign-off of v20
==================================================================

This run takes the layout of run 012 with the corrected trunk rule (``v20``)
through global routing, a whole detailed route, the final views and the
whole ``signoff`` run, and judges three causes
of the router's first-round classes at global routing: the layers that the
global router gives the signal wires, cell padding at placement, and the via
stacks of the grid. The thread count of the detailed route is 12 throughout
(``ROUTE_CORES``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Start and settings
     - What it tests
   * - ``v20``
     - ``v19``'s placement, tree stage with the trunk rule at default widths
       and double spacing (f064037)
     - the present layout, global and detailed route
   * - ``v21``, ``v22``
     - ``v20``'s tree stage; M2 and M3 derated by 60% and 50% (``v21``) or
       70% and 60% (``v22``) over the whole block at global routing
     - fewer signal wires on M2 and M3
   * - ``v23``
     - ``v18``'s floorplan; one site of padding either side of each cell at
       global and detailed placement and after the tree
     - pin access in dense regions
   * - ``v24``
     - ``v20``'s tree stage; M2 and M3 derated by region, outside the x band
       of the back-to-back bank pair
     - as ``v21``, without the overflow beside the pair
   * - ``v20f``
     - ``v20``'s route, final stage run again with the supply-pin hook
     - the final database that sign-off's ``grid`` and ``ir`` judge
   * - ``v20e``
     - ``v20f``'s final database, ``make eco``
     - the ECO on the routed database

.. image:: 014-final-cells-v20.png

The cells of ``v20``'s final database (``make picture FLOW_VARIANT=v20``):
macros green, clock cells red, hold buffers and delay cells orange,
registers dark blue, other logic light blue. The final GDS, drawn with the
kit's layer colours (``make picture-gds``), is runs/014-final-gds-v20.png.

Where the first-round violations lie
-------------------------------------

The 22,317 markers on M2 that ``v19``'s first round left (run 012), read from
``5_route_drc.rpt``:

- They do not follow the M9 straps. Their x positions modulo the strap pitch
  of 5.4 um are spread evenly, for the end-of-line keep-out, shorts, recheck
  and end-of-line classes alike, and none of them names VDD or VSS. The
  classes that do gather at the strap columns (x modulo 5.4 between 3.0 and
  3.2 um) are smaller: M3 shorts (867 of 1,598 with a supply net), M3 spacing
  (422 of 814), M6 spacing (1,094 of 2,274) and the cut spacing classes of V3
  to V6 (683).
- They follow the logic: by 20 um slice in x, 2,035 and 2,292 in the first
  two, 2,019 to 2,439 between x = 120 and 180 um, and under 300 in the slices
  of the bank pairs; 9,791 name a net of ``u_reasm`` and 8,534 one of
  ``u_notify``.
- Counted in 5 um squares against the cells of the same database (each
  cell in the square of its centre), they rise with pin density: 1 to 4 a
  square below 5 pins per um2, 4 to 7 at 10 to 13, 17 to 23 at 22 to 26
  (the density of most squares) and 26 to 44 at 28 to 30. Against cell area
  alone the rise stops at about half the square (20 to 26 a square from 45%
  to 60%, 12 to 17 above 75%).

The database holds 127,047 cells apart from taps and fill, 16,763 of them
``HB4xp67`` hold buffers and 21,913 scan flops.

The global router's layers
--------------------------

``v20`` at global routing (0 overflow after 14 extra rounds, 48 minutes for
the stage)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              922085        415091           45.02%             0 /  0 /  0
   M3             1325655        531836           40.12%             0 /  0 /  0
   M4             1020501        349311           34.23%             0 /  0 /  0
   M5             1075381        114425           10.64%             0 /  0 /  0
   M6             1094338        334390           30.56%             0 /  0 /  0
   M7              806565         29920            3.71%             0 /  0 /  0
   Total          6244525       1774973           28.42%             0 /  0 /  0

The vertical wires lie mostly on M3 (532 thousand units against 114 on M5
and 30 on M7), and M2, on which every cell pin is reached, carries more
than any other layer. Setup after the repair at global routing
is -5.9 ps at SS (``v19``: -12.9) and hold -22.4 ps at FF.

Derating M2 and M3 over the whole block (``v21``, ``v22``) did not reach 0
overflow. The overflow stayed in the channels north and south of the
back-to-back pair ``bank0_hi`` and ``bank1_lo`` (x = 262 to 300 um), where
the macros block M1 to M4 and only the channels carry horizontal wires on
M2 and M4: 133, 34, 39 and 61 units after 5, 10, 15 and 20 extra rounds in
``v21``, and 185, 66 and 7 in ``v22`` (which also had 186 vertical units
there after 5). Both were stopped (``v21`` after 21 rounds, ``v22`` after
15) to free the machine for ``v20``'s detailed route.

``v24`` derates M2 and M3 only outside the x band of the pair and 5 um
either side (x = 256.8 to 304.6 um), by 55% and 45% on top of the
platform's 25% (``GRT_REGION_M2``, ``GRT_REGION_M3``, flow/grt_pre.tcl;
the block then loses 67.6% of its M2 and 60.5% of its M3 capacity, which
shows that the region's derate applies on top of the layer's). It reached 0 overflow after 29 extra
rounds (the vertical spot beside ``bank1_hi``'s north-east corner, x = 363,
y = 96 um, which ``v20`` met too, came and went)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              415821        220514           53.03%             0 /  0 /  0
   M3              702925        380079           54.07%             0 /  0 /  0
   M4             1020501        467159           45.78%             0 /  0 /  0
   M5             1075381        287989           26.78%             0 /  0 /  0
   M6             1094338        409054           37.38%             0 /  0 /  0
   M7              806565         45306            5.62%             0 /  0 /  0
   Total          5115531       1810101           35.38%             0 /  0 /  0
   Total wirelength: 1276949 um (v20: 1245582)

M2 carries 47% less than in ``v20`` and M3 29% less; M4 and M5 take the
difference, for 2.5% more wire. The stage was stopped after the report, in
its parasitics step, because the machine's memory was needed by ``v20``'s
detailed route (41.8 GB in its second round).

Cell padding
------------

``v23`` padded each cell by one site either side at global and detailed
placement. Placement gave -98.6 ps of setup at SS (``v18``, without
padding: -26.0), and the repair after the tree stopped at -58.1 ps. The
stage then failed (DPL-0033): the placer could not pad five tap and gate
buffers that flow/clock_trunk.tcl places and fixes (``core_clk_tap2_gates0``
and four more). Padding at global placement spreads the whole block, which
costs the timing; ``v25`` pads at detailed placement only, and
flow/padding.tcl leaves the fixed clock cells unpadded.

Detailed route of ``v20``
-------------------------

``make route FLOW_VARIANT=v20`` (12 threads) converged: the router ended
its ninth round with no violation. It ran twice, with the same figures in
every round, the same wire length and the same via count. The first time
(an earlier session) two global routes of other variants and their
analysis ran beside it on the 15 cores during its first two rounds, and
the route took 3 hours 2 minutes in the router (58.4, 62.6 and 39.0
minutes for rounds 0 to 2). The second time it ran alone, as part of a
whole build from an empty build folder (``make cts`` and ``make final``),
and took 1 hour 33 minutes for the step, of which 4.4 minutes were pin
access. Rounds of that second run, from its log
(build/flow/logs/asap7/rma_engine/v20/5_2_route.log)::

   round                     violations after   minutes   peak memory (GB, router)
   0                         50,027             24.7      39.0
   1                          7,933             31.7      42.8
   2                          6,166             18.9      42.8
   3                            257              9.5      42.8
   4                             16              1.4      42.8
   5 to 7 (guide tiles)          2, 1, 1         0.4      42.8
   8 (stubborn tiles)                 0          0.9      42.8

The step's peak was 43.8 GB (the whole process), over the 40 GB that the
closure work aims at; the router holds 36 to 39 GB between rounds at 12
threads. Routed wire, 1,018,667 um in all and 1,407,297 vias::

   M2 188,717   M3 316,931   M4 251,815   M5 70,898   M6 180,801   M7 9,501   (um)

Against the global router (1,245,582 um of guides) the detailed route is
18% shorter; M2 takes 19% of the wire.

The whole build from an empty folder, on 8 threads (12 for the detailed
route), with no other job beside it except short analysis sessions,
took 2 hours 38 minutes from the start of synthesis to the final GDS::

   synthesis 2.7   floorplan 1.5   placement 11.4   tree stage 20.2
   global routing 21.4   detailed routing 93.2   fill, final report and GDS 6.5   (minutes)

Global routing and its repair gave the same figures as in the earlier
session (0 overflow, 28.42% of the resources, 1,245,582 um, setup -5.9 ps
at SS and hold -22.4 ps at FF after repair), in 21.4 minutes against 48.7
there, where two other global routes ran beside it.

The clock tree at global routing
--------------------------------

``make grt-groups FLOW_VARIANT=v20`` (global-route parasitics, SS) puts
the 21,925 registers in 542 balance groups whose means lie 481.9 to
523.5 ps from the clock port (spread 41.5 ps; ``v19``: 53.8 ps, latest
490.9 ps). The insertion limit of 350 ps is missed as in run 012. The
widest groups::

   grt groups: widest     core_clk clock_gate_copy_77     124 registers  mean  521.7  min  511.3  max  577.9  spread   66.6
   grt groups: widest     core_clk clock_gate_copy_76     125 registers  mean  514.2  min  504.8  max  559.6  spread   54.8
   grt groups: widest     core_clk u_reasm/u_decode_gate  80 registers   mean  498.1  min  490.1  max  542.4  spread   52.3

Layers of the trunk
-------------------

``make trunk-layers`` (scripts/analysis/trunk_layers.tcl) reads every net
that flow/clock_trunk.tcl makes (the stages from the root to the taps, and
the gate and register buffers one level below each tap) from the database
and sums its global-route guides and its routed wires by layer. It finds
117 such nets on ``v20``'s tree stage and stops with an error on the
placed database, which has none. At global routing (guide lengths in um,
each guide counted by its longer side)::

   nets                           count  M4   M5   M6     M7
   trunk stages, root to taps     42     0    0    2,036  882
   gate buffers below the taps    54     52   97   1,488  882
   register buffers below taps    21     0    0    75     48

All 42 trunk stages and 21 register-buffer nets lie on M6 and M7 only
(their own rule ``clock_trunk``, or the tree builder's ``CTS_NDR_*``
rules on the register-buffer nets). Two gate-buffer nets,
``core_clk_tap4_gates6_out`` and ``core_clk_tap5_gates0_out``, run partly
on M4 and M5 (82 and 67 um).

After detailed routing (``make trunk-layers FLOW_VARIANT=v20``, routed
wires of 5_route.odb in um, each path segment counted by its length)::

   nets                           count  M2   M3   M4   M5   M6     M7
   trunk stages, root to taps     42     0    8    56   32   1,968  816
   gate buffers below the taps    54     70   108  146  173  1,319  683
   register buffers below taps    21     3    3    6    1    62     39

The trunk stages keep 97% of their wire on M6 and M7; what lies below is
the climb from the cells' pins (a few um a net, 96 um in all). Of the gate
buffers' nets, ``core_clk_tap4_gates6_out`` keeps 81 um below M6, as its
guides did. The first version of the script looped on the wire decoder's
end code (it read the code as 10, which is BTERM) and then stopped on an
unknown code (11, RULE); it now reads the codes by name and stops on any
code it does not know.

Whole sign-off of ``v20``
-------------------------

``signoff run signoff/rma_engine.toml -D variant=v20 -j 8 --record``
took 45.6 minutes (peak 15.5 GB), against 2 hours 11 minutes for run 010,
whose constraint audit alone took about 2 hours 10 minutes; here
``constrained`` and ``sdc`` passed after 45 minutes. It wrote
runs/signoff.csv. The verdict::

   SIGNOFF FAIL rma_engine (not signed off): 20 passed; failed: grid, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

By check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - routing, drc, lvs
     - pass, apart from their pending rows, which no longer have anything
       to cover and are removed
     - the router's checker and the trace of the wires find nothing; the
       deck (95 of 473 windows) judges no failing rule; no short
   * - grid, ir
     - fail, error
     - 234 supply pins of the trunk cells on no net (below); on ``v20f``
       ``grid`` passes and ``ir`` gives 3.08% on VSS at the tag context
       (21.6 mV) against 3%, which is open
   * - slack
     - fail
     - setup -33.8 ps at SS on 167 of 45,089 endpoints
       (``u_reasm/read_bank_delay[2]`` through a placement buffer of fanout
       75 and the compare chain of ``u_get_release``); hold -26.7 ps at FF
       on 50 endpoints in func mode and -28.7 ps on 61 in shift mode, -4.5
       ps at TT, -1.8 ps at SS, the worst from ``scan_in`` ports to scan
       inputs; output hold passes
   * - electrical
     - fail
     - slew over 0.32 ns on 128 pins at SS, 110 at TT and 151 at FF, all on
       two fanout trees of placement's repair in ``u_put_release``
       (``place20803``, a BUFx10 driving 95 pins, and ``place20816``, 118);
       capacitance and the port buffers pass
   * - clocks
     - fail
     - port skew passes; clock slew up to 164.4 ps at TT on 16 register
       clock pins (``u_reasm/write_tag[1]``) against 60 ps
   * - record
     - fail on its pending row only
     - 20 figures written
   * - lock, placement, size, structure, design, equiv, crossings,
       coverage, bench, parasitics, corners, power, gatesim, macros,
       mutants, constrained, sdc, exceptions, rtl, goals
     - pass
     - power 85.5 mW; 92,132 timed endpoints; 1.019 m of wire

The clock slew and the latest register share a cause: leaf buffers of the
gate copies drive registers on the far side of the back-to-back bank pair.
``clock_leaf_491`` (x = 328.9 um) drives ``u_reasm/write_tag[1]`` at
x = 239.3 um, and ``clock_leaf_707`` (x = 313.7 um) drives
``write_tag[5]``, the latest register at SS, at x = 239.6 um.

Own checks on the final database
--------------------------------

``make check-physical FLOW_VARIANT=v20 CHECK_SPEF=.../v20/6_final.spef``
(both modes, SS, TT and FF) ended FAIL on one item, the pending row of the
crossing skew, which now passes and is removed. Excerpt::

   ok   physical_slvt_share: 17534 of 127063 cells are SLVT (*_SL), 13.80% against at most 25% (12.39% of cell area, for information)
   ok   physical_hold_area: 16755 hold buffers and delay cells, 1709.8 of 18200.4 um2 cell area, 9.39% against under 10%
   MISS physical_insertion SS func: core_clk latest arrival (max rise) 517.2 ps at u_reasm/write_tag[5]$_DFF_P_/CLK, against at most 350 ps
   MISS physical_skew SS func: core_clk skew 93.7 ps between u_split/u_mem/u_macro/clk (423.5) and u_reasm/write_tag[5]$_DFF_P_/CLK (517.2), against at most 80 ps
   MISS physical_insertion SS func: half_clk latest arrival (max rise) 469.2 ps at u_fport/receive_write[1]$_SDFF_PP0_/CLK, against at most 350 ps
   ok   physical_skew SS func: half_clk skew 30.4 ps between u_fport/ph_consumed[5]$_SDFF_PP0_/CLK (438.8) and u_fport/receive_write[1]$_SDFF_PP0_/CLK (469.2), against at most 80 ps
   ok   physical_crossing_skew SS func: 2987 launch and capture pairs, capture less launch -22.6 to 28.1 ps, worst u_fport/receive_entry[1].data[5]$_DFF_P_/CLK to u_fport/completion_data[5]$_DFF_P_/CLK, against at most 80 ps
   MISS physical_insertion SS shift: scan_clk latest arrival (max rise) 542.6 ps at u_reasm/write_tag[5]$_DFF_P_/CLK, against at most 350 ps
   MISS physical_hold_cross FF func: worst hold slack -1.5 ps from u_csr/write_data[11]$_DFFE_PP_/QN to u_csr/access_data[11]$_DFFE_PP_/D, 1 failing endpoints
   MISS physical_hold_sram FF func: worst hold slack -0.6 ps from u_reasm/bank0_wdata[168]$_DFF_P_/QN to u_reasm/u_bank0_hi/u_macro/wd_in[40], 5 failing endpoints
   MISS physical_hold_other FF func: worst hold slack -13.9 ps from u_reasm/host_tag[4]$_DFF_P_/QN to u_reasm/write_tag[4]$_DFF_P_/D, 29 failing endpoints
   MISS physical_hold_scan FF shift: worst hold slack -25.8 ps from scan_in[8] to u_csr/g_vector[15].u_data0/value[2]$_SDFF_PP0_/SI, 14 failing endpoints, 21913 of 21913 SI pins with a hold check
   ok   physical_clocked_registers FF shift: 21924 of 21924 register clock pins see a rising edge of scan_clk

Against run 010 (``v13``, the first tree): insertion 517.2 ps against
901.4, skew 93.7 against 203.4, crossing skew within 28.1 ps against 99.4,
worst hold -25.8 ps against -115.0, hold buffers 9.39% of cell area
against 9.68%.

Scan and reset simulations of the final netlist
-----------------------------------------------

``make scan-shift`` on ``v20f``'s final database first stopped in the
Verilator build: the clock-gate copies are ``ICGx4_ASAP7_75t_SL``, and
tb/models/icg_cells.v models only the RVT gates. scripts/scan_cells.sh now
adds the same models under the LVT and SLVT names. The shift then passed
on all 24 chains (134 s)::

   SCAN PASS lengths 911 911 911 911 911 894 911 910 910 910 910 910 911 911 910 910 910 910 910 910 910 910 951 950 (21913 flops)

``make four-state`` on the same netlist::

   FOUR STATE PASS 43 control outputs known for 400 cycles after reset

Hand-off views
--------------

``make handoff FLOW_VARIANT=v20f`` wrote the LEF, the netlists, Liberty
and SPEF for SS, TT and FF (one corner a session) and the SDC of both
modes in 15.9 minutes, and ``make handoff-check`` read them back::

   handoff check: every view read has 2293 ports
   handoff manifest: 12 files match
   HANDOFF CHECK PASS build/handoff

The views are of a block that fails sign-off.

Supply pins of the trunk cells
------------------------------

The whole ``signoff`` run on ``v20`` (below) failed ``grid`` on 234
supply pins on no net and could not run ``ir``: the VDD and VSS pins of
the 117 cells that flow/clock_trunk.tcl makes. They are marked dont_touch,
and every later global_connect skips them (ODB-0383). The final stage's
hook now lifts the mark for one global_connect and stops if any supply pin
is still on no net (flow/supply_pins.tcl, flow/final_report_pre.tcl).
``make check-supply`` fails on ``v20``'s final database (234 pins) and
passes on ``v20f``, a copy of ``v20`` whose final stage was run again with
the hook (same route, 6 minutes). The flow's own drop report of ``v20f``
gives 2.54% (``6_report.log``).

The ECO on the routed database
------------------------------

``make eco FLOW_VARIANT=v20e ECO_FROM=v20f`` ran for the first time here,
and stopped six times before it reached the router, each time on a cause
that flow/eco.tcl now avoids:

- ORD-2018 in the timer after its own extraction and SPEF, with the flow's
  SDC read on top of the final constraints; then a segmentation fault
  (``estimate_parasitics -global_routing``) and ORD-2018 again
  (``estimate_parasitics -placement``). A probe session on ``v20f``
  (load, the flow's SDC again, ``read_spef``, ``report_worst_slack``)
  stopped with ORD-2018 as well, and the same session without the second
  SDC and with ``remove_fillers`` timed cleanly. The ECO now reads the
  source's extracted 6_final.spef on the final constraints alone and
  calls no estimate.
- DPL-0033 after setup repair had upsized 19 cells in place: the ECO
  locked every old cell, resized ones too. Only cells with their old
  master are locked now.
- Three settings of earlier stages that the final stage's variables erase
  (detailed-placement padding, filler cells, the router's last round) are
  now read before the erase.

Its timing before and after the repairs, with the flow's constraints and
the extracted SPEF at both corners (``6_eco.log``)::

   eco: before       slow setup WNS  -33.8 ps  167 failing endpoints
   eco: before       fast hold  WNS  -34.8 ps  105 failing endpoints
   eco: after_setup  slow setup WNS    0.3 ps    0 failing endpoints
   eco: after_hold   slow hold  WNS   -8.3 ps    3 failing endpoints
   eco: after_hold   fast hold  WNS  -34.8 ps   25 failing endpoints

repair_design buffered 7 nets over the slew limit, setup repair resized
100 cells (19 up, 81 by threshold), and hold repair inserted 107 buffers
and left 25 endpoints (RSZ-0064); 156 cells were added in all, and the
wires of 393 of the 549 changed nets were taken up. The first runs printed the first path
group's slack as the worst; the lines above are from the corrected report.

What failed or was not run
--------------------------

- ``v21`` and ``v22`` were stopped before the end of global routing, and
  ``v24`` after its congestion report.
- ``v23`` failed in the tree stage (DPL-0033, above).
- ``v24`` (regional derates) and ``v25`` (padding at detailed placement)
  were not routed, so whether either shortens the detailed route or lowers
  its memory is not known.
- The detailed route's peak (43.8 GB at 12 threads) was not measured at a
  lower thread count.
- ``make signoff`` was not run in one go; its parts were run one after
  another as described above. The own checks ran on ``v20``, whose final
  database lacks the trunk cells' supply connections; these touch no
  timing figure. ``signoff`` was not run on ``v20f`` apart from ``grid``
  and ``ir``.
- The ECO's detailed route did not finish before the session's work had to
  land, and was stopped. Its router's first round covered the whole die,
  as in a full route, though only 393 nets had lost their wires and 156
  cells were new: 43.3 GB and half the die after 13.8 minutes on 8
  threads, with 735 violations so far. No final database of ``v20e``
  exists, so nothing of the ECO is judged by ``signoff``.
