Run 008: upright macros, scan by clock group, hold repair
=========================================================

This run stood every macro upright (DR-20), stitched the scan chains by clock
group, and repaired setup and hold after the tree again. Variants, all from the
synthesis of run 007 (``v2``):

.. list-table::
   :header-rows: 1

   * - Variant
     - Commits of the scripts
     - What it is
   * - ``v5``
     - floorplan 4516a0d, scan c2c74b9, repair after the tree 445137b (setup on
       30% of the endpoints, hold with the HB cells and a 10% cap)
     - upright macros in back-to-back pairs, tag context flush west in its
       column with its own M7 and M8 stripes; placement, tree, setup and hold
       repair
   * - ``v6``
     - as ``v5``, run with ``CTS_HOLD_REPAIR=0``
     - the same tree and setup repair, hold not repaired; taken to global
       routing
   * - ``v7``
     - floorplan 689d0f8
     - the tag context flush east under both nets' M9 straps, no M7 stripes;
       placement and tree only
   * - ``v8``
     - floorplan 4d60987, repair after the tree d37a895
     - each bank's halves facing a column of logic; placement, tree, setup and
       hold repair, global routing
   * - ``v9``
     - as ``v8``, run with ``CTS_HOLD_REPAIR=0``
     - the same tree and setup repair, hold not repaired; global routing

The stage keys of ``v5`` and ``v6`` were taken before cts_finish.tcl changed to
30% of the setup endpoints, so those two variants ran the 30% version while
their keys name the 5% one; ``make cts`` would run them again.

.. image:: 008-clock-tree.png
   :alt: cells of run 008 (v6) after the clock tree, by class

In the picture, drawn by ``make picture FLOW_VARIANT=v6 PICTURE_STAGE=4_cts``,
clock gates, clock buffers and the balance chains are red, flip-flops dark
blue, other logic light blue and the macros green. From west: the ring macro
(pins west), the scatter and tag context macros (pins east), the splitter and
tag logic, the bank 0 pair and the bank 1 pair with the reassembly logic between
and east of them.

Floorplan and pin access
------------------------

Every macro stands upright on M4 tracks, centred in height: 11.9 um of rows
below the 84 um macros and 9.7 um above them. Pin access in the flow's global
route step of ``v6`` reached every macro pin, by planar M4 access, where run
007 stopped on ``rd_out[0]``::

   #macroGenAp            = 1148
   #macroValidPlanarAp    = 1148
   #macroValidViaAp       = 0
   #macroNoAp             = 0
   [INFO DRT-0166] Complete pin access.
   Took 820 seconds: pin_access

A grid that joined the macros only through M7 stripes left the four banks
unconnected (M7 and M9 both run north-south), which the placement stage's
supply check stopped on (PSM-0069); the macros now join M9 from M4 directly.
The floorplan check of ``v5`` then found the tag context's own M7 stripes,
which the requirements do not allow (power on M8 and M9 only)::

   MISS supply wires on M7, outside the rails and M8/M9

``v7`` moves the context flush east in its column, under one M9 strap of each
net, with no M7 stripes. Its floorplan check passes, the chain length being
open as before, and its fault test catches a flat and a mirrored bank, a pin on
the wrong edge and a broken chain::

   ok   supply wires on M1, M2, M9
   check floorplan: PASS
   fault test: mirror_bank1 caught
   fault test: PASS

Placement
---------

Placement of ``v5`` took 32 minutes on 8 threads, and of ``v7`` 27 minutes::

   v5  check place: core_clk  slow setup WNS   -150.1 ps  TNS   -22124.1 ps     371 failing endpoints
   v5  check place: core_clk  fast hold  WNS    -14.0 ps
   v7  check place: core_clk  slow setup WNS   -164.0 ps  TNS   -10235.8 ps     422 failing endpoints

Setup is about 120 ps worse than in run 007 (-32.2 ps). The worst path runs
from ``u_reasm/get_head[0]`` through two high-fanout buffers (31 and 51 loads)
to ``u_reasm/u_get_release/second_start[6]``: the reassembly logic now lies on
both sides of the bank pairs. Median positions of the cells on each macro's
pins (``v6``, x in um; a one-off session of the same logic as ``make
macro-pin-sides``) show why:

.. list-table::
   :header-rows: 1

   * - Macro, pins
     - ``rd_out`` loads
     - ``wd_in`` drivers
   * - bank 0 low, pins west at 212
     - 256
     - 303
   * - bank 0 high, pins east at 250
     - 254
     - 361
   * - bank 1 low, pins west at 320
     - 316
     - 318
   * - bank 1 high, pins east at 358
     - 360
     - 362

All the logic of bank 0's low half lies east of the pair, so its 256 data
signals cross both macros of the pair.

Scan by clock group
-------------------

On the balanced tree of run 007 (``v4``), about 31,000 endpoints failed hold
at the fast corner before repair, and almost all of them between registers of
different clock groups (a one-off session, committed afterwards as ``make
hold-by-group``, which has not been run again in its committed form)::

   class SI 20334 worst -166.9
   class D 9699 worst -162.2
   class macro 992 worst -161.7
   hold fails: D same group 54, D other group 9086, SI same 816, SI other 19488

The chains now visit one clock group after the other (437 ``core_clk`` and 5
``half_clk`` groups), and the scan shift and four-state simulations pass on the
placed netlist of ``v5``::

   SCAN PASS lengths 1427 1431 1431 1431 1431 1431 1431 1432 1431 1431 1432 1432 1431 1420 951 952 (21925 flops)
   FOUR STATE PASS 35 control outputs known for 400 cycles after reset

Clock tree
----------

The balance step inserted 2,006 and 342 buffers and left the 443 group means
within 25.1 ps (``v5``; ``v7``: 2,280 and 269, 21.0 ps). Arrivals at the
registers in ps, as the tree step reports them (clock wires estimated on M5):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min to max (spread)
     - Fast, min to max (spread)
     - Limit
   * - ``core_clk`` (``v5``)
     - 571.8 to 658.2 (86.4)
     - 307.4 to 364.9 (57.5)
     - 350 insertion, 80 skew
   * - ``half_clk`` (``v5``)
     - 597.6 to 634.8 (37.2)
     - 322.2 to 354.4 (32.1)
     - 350 insertion, 80 skew
   * - ``core_clk`` (``v7``)
     - 570.4 to 705.5 (135.2)
     - 313.3 to 395.4 (82.1)
     - 350 insertion, 80 skew

The latest arrival is 118 ps earlier than in run 007 (776.5 ps), and still
nearly twice the limit.

Repair after the tree
---------------------

Setup repair on the worst 30% of the failing endpoints took 23 minutes and
brought ``core_clk`` from -180.8 to -38.5 ps; after legalization the step
reports -29.6 ps on 64 endpoints (``v5``). The hold repair of ``v5``, with the
HB delay cells freed and the 15 ps margin, met 17,191 endpoints and took 28
minutes::

   [INFO RSZ-0046] Found 17191 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   cts repair: 15281 hold buffers, 1559.3 um2, 17263 cells added by repair

Timing after the tree step, in ps (estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - ``v5`` (hold repaired)
     - ``v6`` (hold not repaired)
   * - slow ``core_clk`` setup
     - -29.6, 64 endpoints
     - -29.3, 34 endpoints
   * - slow ``half_clk`` setup
     - -3.3, 3 endpoints
     - 4.2
   * - fast ``core_clk`` hold
     - -3.9, 5 endpoints
     - -66.2, 2,016 endpoints
   * - fast ``half_clk`` hold
     - -15.1, 2 endpoints
     - -63.7, 1,808 endpoints
   * - fast ``scan_clk`` hold
     - -15.6, 7 endpoints
     - -66.2, 2,258 endpoints
   * - slow ``core_clk`` hold
     - -9.8, 1 endpoint
     - -96.4, 1,060 endpoints

The worst setup path of ``v5`` runs from ``u_hrx/port_hdr[2]`` to
``u_reasm/decode_active`` (-29.6 ps), the completion header's way into the
reassembly decode. The worst hold paths left at the fast corner are
``scan_in[7]`` to ``u_htx/message_data[60]`` (-3.9 ps), ``u_tag/grant_tag`` to
the tag context macro (-3.0 ps), and ``u_fport/put_entry[2].address[27]`` to
``u_fport/out_address[27]`` in ``half_clk`` (-15.2 ps).

Global routing
--------------

``v6`` went on to the flow's global routing step (``make final
FLOW_VARIANT=v6``). Pin access passed (above), but the router could not remove
its overflow. The total overflow of the congestion reports, every five extra
iterations::

   iteration  5: 3,121 edges, overflow 3,713
   iteration 10: 1,716 edges, overflow 1,757
   iteration 15:   750 edges, overflow   763
   iteration 20: 2,410 edges, overflow 2,862

It rose again after iteration 15, so the step was stopped at iteration 21 of
30; it would have ended in an error. Every overflowing edge is horizontal and
lies between x = 200 and 260 um, over and beside the bank 0 pair, none at bank
1 (``make picture-congestion FLOW_VARIANT=v6 PICTURE_STAGE=4_cts
CONGESTION_REPORT=.../congestion-20.rpt``)::

   congestion boxes: horizontal x 200-220 um: 607
   congestion boxes: horizontal x 220-240 um: 1357
   congestion boxes: horizontal x 240-260 um: 898

.. image:: 008-congestion.png
   :alt: overflow of global routing in run 008 (v6), iteration 20, over the macros

Upright, a macro blocks M1 to M4 over its 84 um height, so horizontal wires can
cross it only on M6 (M5 and M7 run north-south), or on M2, M4 and M6 in the
rows above and below it. Across the bank 0 pair run all the wires between the
west half and the east end, and the 256 data signals of bank 0's low half,
whose logic lies east of the pair (placement, above). Bank 1's pair, with less
beyond it, has no overflow.

Banks facing a column of logic
------------------------------

From this, ``v8`` (commit 4d60987) faces the two halves of each bank across a
45 um column of that bank's logic: bank 0 low half at 199 um with its pins
east, bank 0 high half at 262 um with its pins west, bank 1 low half back to
back with it at 283 um (pins east), and bank 1 high half at 345 um (pins west).
The global router derates M6 by 15% instead of 25% (flow/grt_pre.tcl), since M6
is the only horizontal layer over an upright macro and has no pins there.

.. image:: 008-placement-v8.png
   :alt: cells of run 008 (v8) after placement, by class

Placement took 36 minutes, and setup at placement is about 115 ps better than
with the pairs::

   v8  check place: core_clk  slow setup WNS    -35.0 ps  TNS    -2519.5 ps     170 failing endpoints
   v8  check place: half_clk  slow setup WNS     48.5 ps  TNS        0.0 ps       0 failing endpoints
   v8  check place: core_clk  fast hold  WNS    -14.1 ps

The floorplan check of ``v8`` passes (chain length open as before), with every
macro's pin side as the floorplan means it, and its fault test catches the
mirrored and the flat bank. Where the logic on the bank pins lies in ``v8``
(``make macro-pin-sides FLOW_VARIANT=v8``, median x in um)::

   u_reasm/u_bank0_lo/u_macro MY at x 200.1: rd_out n=128 median=302 wd_in n=128 median=258
   u_reasm/u_bank0_hi/u_macro R0 at x 261.8: rd_out n=128 median=307 wd_in n=128 median=341
   u_reasm/u_bank1_lo/u_macro MY at x 282.9: rd_out n=128 median=303 wd_in n=128 median=303
   u_reasm/u_bank1_hi/u_macro R0 at x 344.6: rd_out n=128 median=341 wd_in n=128 median=342

Bank 1's data and bank 0's write data stay in their columns, but bank 0's read
data goes to the read logic in bank 1's column and crosses the back-to-back
pair, where the remaining overflow of global routing lay. A soft blockage between the ring
and the tag context, which stood back to back in ``v5``, is left over from
then: it now covers a pocket of rows 12.7 um wide, which the placer leaves
empty (white in the picture, left of the context).

The tree of ``v8``, with setup repaired (``v9``, hold left out so that its
global routing compares with ``v6``)::

   cts repair: slow core_clk  20032 registers  insertion min  607.6 mean  635.9 max  703.6 ps  spread   96.0 ps
   cts repair: slow half_clk   1905 registers  insertion min  603.6 mean  639.6 max  658.5 ps  spread   54.8 ps
   cts repair: fast core_clk  20032 registers  insertion min  330.0 mean  345.2 max  399.3 ps  spread   69.2 ps
   cts repair: slow core_clk setup WNS    -53.0 ps  TNS      -66.8 ps       6 failing endpoints
   cts repair: fast core_clk hold  WNS   -109.1 ps  TNS   -69916.3 ps    2265 failing endpoints

Setup repair took 13 minutes. The six setup misses all start at ``scan_in``
ports: chains now run from west to east by clock group, so chain 7 starts at
``u_fport/side_data[83]`` in the east end, about 300 um from its port, and the
flow's constraints time ``scan_in`` against ``core_clk`` as well as against
``scan_clk``. Every ``scan_clk`` path of the flow has at least 2,352.9 ps of
setup slack at the slow corner, and sign-off's mode ``func`` holds ``scan_en``
at 0, so these misses are most likely a figure of the flow's constraints only;
sign-off has not been run on them.

Global routing of ``v9`` (``make grt FLOW_VARIANT=v9``) removed its overflow: 132
at the fifth extra iteration, 25 at the tenth, all of it horizontal between
x = 260 and 300 um, at the back-to-back pair, and none at the end. The step
took 31 minutes (pin access 14, routing 15)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              921506        412470           44.76%             0 /  0 /  0
   M3             1330221        536107           40.30%             0 /  0 /  0
   M4             1016606        377765           37.16%             0 /  0 /  0
   M5             1082126        153059           14.14%             0 /  0 /  0
   M6              953267        304248           31.92%             0 /  0 /  0
   M7              811131         10937            1.35%             0 /  0 /  0
   Total          6114857       1794586           29.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1259141 um
   [INFO ANT-0002] Found 0 net violations.

Hold repair of ``v8`` met 17,742 endpoints and added 15,509 buffers
(1,582.6 um2); the tree step took 60 minutes. After it, in ps (estimated
parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - ``v8``
   * - slow ``core_clk`` setup
     - -53.2, 27 endpoints (the ``scan_in`` paths above; the worst register
       path is ``u_fport/receive_read[0]`` to ``u_fport/side_data[1]``, -24.2)
   * - slow ``half_clk`` setup
     - -36.2, 35 endpoints (``u_fport/put_write[2]`` to
       ``u_fport/out_address[45]``)
   * - fast ``core_clk`` hold
     - -22.4, 26 endpoints
   * - fast ``half_clk`` hold
     - 9.6
   * - slow ``core_clk`` hold
     - -8.9, 2 endpoints

Global routing of ``v8``, with its 15,509 hold buffers, also ends without
overflow (143 at the fifth extra iteration, 32 at the tenth, 6 at the
fifteenth). The step took 48 minutes (pin access 21, routing 25), next to the
CI run of the repository on the same machine::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              921506        427193           46.36%             0 /  0 /  0
   M3             1330221        555080           41.73%             0 /  0 /  0
   M4             1016606        384097           37.78%             0 /  0 /  0
   M5             1082126        161529           14.93%             0 /  0 /  0
   M6              953267        303526           31.84%             0 /  0 /  0
   M7              811131         10571            1.30%             0 /  0 /  0
   Total          6114857       1841996           30.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1303596 um
   [INFO GRT-0014] Routed nets: 132596
   [INFO ANT-0002] Found 0 net violations.

The repair after global routing is skipped in this pass (``SKIP_INCREMENTAL_REPAIR``), so the step reports no timing. A session of its own
(the flow's ``run`` target on ``5_1_grt.odb``, ``estimate_parasitics
-global_routing``, the flow's constraints read again with the built tree)
(``make grt-timing FLOW_VARIANT=v8``) gave, in ps::

   grt timing: slow core_clk setup WNS   -310.6 ps    3579 failing endpoints
   grt timing: slow core_clk hold  WNS   -129.9 ps     303 failing endpoints
   grt timing: slow half_clk setup WNS     -7.7 ps       8 failing endpoints
   grt timing: fast core_clk hold  WNS   -199.9 ps    1270 failing endpoints
   grt timing: fast half_clk hold  WNS    -60.4 ps    1204 failing endpoints
   grt timing: fast scan_clk hold  WNS   -199.9 ps    1658 failing endpoints

Timing is far from met at global routing, so detailed routing was not started.
Both worst paths end behind the clock gate of ``u_reasm/decode_clock``: the
leaf buffer ``clkbuf_leaf_16_u_reasm/decode_clock`` arrives 237.3 ps after its
parent at the slow corner (setup, launch side, ``u_reasm/decode_lower[3]`` to
``u_reasm/write_main_data[32]``), and ``clkbuf_leaf_1_u_reasm/decode_clock``
204.7 ps after its parent at the fast corner (hold, capture side,
``u_hrx/port_hdr[9]`` to ``u_reasm/decode_length[1]``). Sixteen of the 17
leaf nets of that gate are at most 26 um across (one spans 60 um), but they lie
in two clusters about 140 um apart, in bank 0's column (x 225 to 247 um) and at
the east end (x 364 to 402 um), so the gate's own tree crosses three macros and
bank 1's column. The trunk stages
also read longer than with the placement estimate (``half_clk`` branch 154.7
ps, tap 111.3 ps at the slow corner). The tree was built and balanced on the
placement estimate with clock wires on M5, which global routing does not bear
out. Detailed routing of ``v8`` would also take long: the notes of ``signoff``
give about 50 minutes of it for a flat 59,000 cells on 8 cores.

Own checks after the tree
-------------------------

``make check-physical`` on the tree databases (``CHECK_DB=.../4_cts.odb``),
one corner and mode a session, parasitics estimated from placement with the
platform's figures (clock wires at the platform's 51 ohm/um, where the flow
estimates them on M5). ``v8``::

   ok   physical_slvt_share: 15481 of 131970 cells are SLVT (*_SL), 11.73% against at most 25%
   ok   physical_hold_area: 17937 hold buffers and delay cells, 1830.4 of 18748.4 um2 cell area, 9.76% against under 10%
   ok   physical_utilization: ... 52.94% against 54 +- 1.5%
   ok   physical_aspect: core 422.28 x 105.57 um, aspect 4.000 against 4:1 +- 2%
   MISS physical_insertion SS func: core_clk latest arrival (max rise) 862.6 ps at u_tag/u_ctx/u_macro/rclk, against at most 350 ps
   MISS physical_skew SS func: core_clk skew 149.6 ps between u_reasm/u_bank0_hi/read_data[3]$_DFF_P_/CLK (713.0) and u_tag/u_ctx/u_macro/rclk (862.6), against at most 80 ps
   MISS physical_skew SS func: half_clk skew 121.6 ps ...
   ok   physical_crossing_skew SS func: 3023 launch and capture pairs, capture less launch -77.0 to 70.6 ps ...
   MISS physical_hold_cross FF func: worst hold slack -46.4 ps from u_csr/write_data[6]$_DFFE_PP_/QN to u_csr/access_data[6]$_DFFE_PP_/D, 396 failing endpoints
   MISS physical_hold_sram FF func: worst hold slack -63.3 ps from u_tag/grant_tag[2]$_DFF_P_/QN to u_tag/u_ctx/u_macro/waddr_in[2], 172 failing endpoints
   MISS physical_hold_other FF func: worst hold slack -76.6 ps from u_reasm/tag_state[36].used.length_bytes[7]$_DFF_P_/QN to u_reasm/decode_len[7]$_DFF_P_/D, 1344 failing endpoints
   MISS physical_hold_scan FF shift: worst hold slack -46.5 ps ..., 32 failing endpoints, and only 5818 of 21925 SI pins have a hold check

Crossing skew now passes at the slow corner after the tree, so its pending row
is taken out (the check fails on a pending row that nothing misses under). The
hold misses that the flow's estimate does not show come with the check's
clock wire figure; which estimate is nearer is for the routed database and
its extracted parasitics to show. ``v5`` gave 827.6 ps, 158.2 ps, -67.6 to
89.4 ps, and -88.7 ps on 1,625 endpoints for the same items.

Failures by class
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - First idea of the cause
   * - setup
     - ``v8`` after the tree and hold repair: -24.2 ps on register paths
       (``core_clk``), -36.2 ps in ``half_clk``, -53.2 ps from ``scan_in``
       (flow constraints only); at global routing -310.6 ps on 3,579
       endpoints
     - after the tree: ``u_fport`` output registers behind hold buffers, and
       chains that start far from their scan port; at global routing: clock
       leaf delays of up to 237 ps behind a gate whose registers lie 140 um
       apart, on both sides of three macros
   * - hold
     - ``v8``: -22.4 ps at the fast corner on 26 endpoints after repair (flow
       estimate); own check: -76.6 ps on 1,344 endpoints (func, FF); at global
       routing -199.9 ps on 1,270 endpoints (``core_clk``, fast)
     - skew inside the balanced groups; the own check and the flow estimate
       clock wires differently, so the routed database has to decide
   * - insertion and skew
     - 703.6 ps and 96.0 ps (``core_clk``, slow, ``v9`` flow estimate); own
       check of ``v8``: 862.6 ps and 149.6 ps
     - the trunk and the balance chains; every group waits for the latest
   * - global routing
     - overflow 763 at best with bank pairs (``v6``); none with banks facing
       their columns, before (``v9``) and after hold repair (``v8``)
     - horizontal wires cross an upright macro on M6 only
   * - slew, capacitance, DRC, LVS, IR, power, crossings, structure,
       equivalence
     - not run
     - the run has no routed database

Next pass
---------

Before detailed routing, the tree has to hold at global routing: gate groups
that span a macro column (``u_reasm/decode_clock``) need a tree of their own on
each side or their registers kept on one side, and the balance step has to
measure arrivals with global-route parasitics, followed by repair there.
Insertion and skew need the trunk and the balance chains shortened. Then
detailed routing, filler, GDS and the final database of the floorplan of
``v8``, the whole ``signoff`` run in both modes and every corner, the own
checks, the hand-off views, the scan and four-state simulations on the final
netlist, and an ECO stage on the routed database for the last hold misses.
