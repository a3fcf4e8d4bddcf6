Run 015: the ECO on the routed block, and the supply stacks' V5 cuts
====================================================================

This run takes the routed and filled block of run 014 (``v20f``) through
the scripted ECO (``make eco``, flow/eco.tcl) and judges the result with
the whole ``signoff`` run. The ECO now repairs, in order: clock slew at the
register clock pins, slew and setup, hold (the resizer, then delay cells
or buffers at the endpoints it leaves), and the drop at the tag context
macro (V5 cuts in the supply stacks, flow/pdn_vias.tcl). Thread count: 8
(``FLOW_CORES``) throughout.

.. list-table::
   :header-rows: 1

   * - Variant
     - Start and settings
     - What it tests
   * - ``v20v``
     - ``v20f``'s final database with flow/pdn_vias.tcl applied, nothing
       else changed
     - the drop with six-cut V5 levels (``signoff run --only ir``)
   * - ``v20e``
     - ``v20f``, ``make eco`` (first pass)
     - the ECO on the routed block

The drop at the tag context macro
---------------------------------

Read from run 014's ``ir`` reports (``v20f``): the worst VSS node is the
tag context macro's (21.6 mV, 3.08%); every standard cell is at 8.0 mV or
less and the other six macros at 2.2 to 2.9 mV. The context macro draws
7.8 mW and is 8.36 um wide, so one M9 strap of each net crosses it, and
its 19 VSS stripes on M4 each reach that strap through one stack. Each
stack has six cuts on V4, V6, V7 and V8 but a single cut on V5
(``via5_6_24_32_1_1``; read from the database by a probe script): the
landing on M5 runs across M5's routing direction, and the grid generator
fits one cut there. At the sign-off's cut resistances (V4 and V5 11.8 ohm,
V6 and V7 8.2, V8 6.3) that single cut is 11.8 of the stack's 17.6 ohm.

flow/pdn_vias.tcl adds cuts of the same via beside each single V5 cut, at
the 0.1 um pitch of the other arrays, wherever the M5 and M6 landings hold
the whole via and no other cut. On ``v20f`` it adds 7,598 cuts on 1,954
stacks (those of the seven macros); on a database where it has run, it
finds no stack and stops with an error (seen on ``v20v``).

.. list-table:: Static drop, ``signoff run --only ir``
   :header-rows: 1

   * - Variant
     - VSS
     - VDD
   * - ``v20f`` (run 014)
     - 21.6 mV, 3.08% (fails 3%)
     - 16.4 mV, 2.34%
   * - ``v20v``
     - 15.9 mV, 2.27%
     - 16.0 mV, 2.28%

The ECO runs the same script before its router, so that the router sees
the new cuts; the floorplan's grid script does not have it yet, since
changing it would rebuild every stage of the cached layout.

The ECO's steps and their stops
-------------------------------

Each line below is from ``6_eco.log`` of ``v20e``; the ECO's own timing
reads the SPEF of ``v20f`` for every net it does not change and a
placement estimate for the nets it makes or changes.

Five tries of the script stopped before the router, each fixed in the
next (all in commit 944d180):

- Without an estimate for changed nets, the resizer took them as nets of
  no wire (EST-0027). ``estimate_parasitics -placement`` ahead of
  ``read_spef`` gives them one; the SPEF then overwrites every other net.
- With that estimate, setup repair stopped at its first move with
  GRT-0703 (a buffering move builds its load tree from the global
  routes), whichever the order of the estimate and the incremental global
  routing. Setup repair now sizes and swaps pins only
  (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``).
- The hold loop's first form used timing paths found before a netlist
  change after it and stopped with a segmentation fault; the second chose
  HB4 delay cells by twice the hold miss and took setup at SS to -81.7 ps
  on 8 endpoints (a delay cell is four to five times slower at SS than at
  FF here: an HB2 on a 17.5 ps miss cost 83.6 ps of setup); the third
  looked the new cell up by its given name, which the resizer extends
  with a number (STA-0349).
- The detailed router stopped twice after its whole first round (27
  minutes) with DRT-1231 on the SE pin of
  ``u_reasm/u_get_release/output_entry[1].data[154]``, on a net whose
  wires were kept. A probe of the placed ECO database found no cell that
  the ECO added within 3 um of that register; it did not look for cells
  that the ECO resized, which keep their names. The first version then took up every signal wire and began a whole
  route; that was stopped. The script now takes up that net's wires and
  routes again, up to three times (``signoff help closing`` reports the same
  error and cure on another ASAP7 block).

.. list-table:: The ECO's own timing, ``v20e`` (worst slack, failing endpoints)
   :header-rows: 1

   * - After
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - start (``v20f``'s SPEF)
     - -33.8 ps, 167
     - -17.3 ps, 5
     - +69.7 ps
     - -34.8 ps, 105
   * - clock buffers
     - -33.8 ps, 167
     - -17.3 ps, 5
     - +69.7 ps
     - -34.8 ps, 87
   * - slew and setup repair
     - +0.3 ps
     - -17.3 ps, 5
     - +106.8 ps
     - -34.8 ps, 87
   * - the resizer's hold repair
     - +0.3 ps
     - -8.3 ps, 3
     - +106.8 ps
     - -34.8 ps, 25
   * - cells at the endpoints it leaves
     - -9.6 ps, 3
     - +12.8 ps
     - +106.8 ps
     - -1.6 ps, 1

- Clock slew: 9 leaf nets had register clock pins over 55 ps at SS (35
  pins); each group got a BUFx6f at its centre, and none is left over the
  bound in the ECO's timing.
- Slew: the resizer found 7 nets over their limit and inserted 7 buffers;
  ``report_check_types -max_slew -max_capacitance`` then lists no pin.
- Setup: 22 cells resized (6 up, 16 to a faster threshold voltage).
- Hold: the resizer inserted 74 buffers and left 25 endpoints at FF
  (RSZ-0064); the loop then added 22 cells in two rounds (16 plain
  buffers, 6 delay cells). The three setup misses it leaves (-9.6, -2.6 and
  -1.8 ps at SS) are on scan_in paths (``u_csr/g_vector[15].u_data0/value[2]``,
  ``u_ring/u_mem/read_data[65]``, ``u_csr/g_queue[15].u_low1/value[4]``),
  whose hold at FF and setup at SS leave a window of a few ps once the
  port's HB4 delay cell from the flow's hold repair (about 35 ps at FF and
  170 ps at SS) is counted: two buffers gave these endpoints 35 ps of hold
  for 70 ps of setup, and the third broke setup. The loop inserts before it
  can judge the cost, and cannot take a cell out again; both are open.
- In all 166 cells were added; 396 nets changed, and the wires of 230 were
  taken up for the router. 7,598 V5 cuts were added.

The ECO's detailed route
------------------------

After the second DRT-1231 the router ran to its last round (64) and left
1,384 violations: 3,221 after round 0, 1,558 after round 1 (26 minutes:
each of rounds 0 and 1 sweeps the whole die at about 44 GB), 1,516 after
round 2, and 1,384 from round 3 to round 64 (seconds a round). Every net
is connected, so the script went on to filler, the final report and the
GDS. The ECO took 1 hour 50 minutes from its start to the GDS, about 1
hour 25 minutes of it in detailed routing.

.. image:: 015-eco-route-violations-v20e.png

The router's violations of ``v20e`` (``make picture-drc``, from
``6_eco_drc.rpt``) over the macros (green). By type: 686 shorts, 392
end-of-line keep-out, 173 metal spacing, 68 end-of-line spacing, 51 cut
spacing and 14 cut shorts; by layer 518 on M2, 310 on M3, 248 on M6, 154
on M4, 64 on M5, 20 on M1 and 65 on the cuts; 70 name a supply net. They
lie along horizontal lines at a regular pitch in x and along the macros'
pin edges, and the nets that gather most of them are nets that the ECO
changed and the router routed again (``u_split/u_get/_1970_`` 59,
``u_notify/net16907`` 44, ``hrx_data[69]`` 43, ``clock_leaf_707_out``
35, ``clock_leaf_491_out`` 32). This reading (not yet checked net by
net) is that the routes of changed nets are blocked by kept wires that
the router does not take up; the first ECO of run 014, without the V5
cuts, had 1,155 violations at 60% of its round 0, against 960 here at
70%.

Sign-off of ``v20e``
--------------------

``signoff run signoff/rma_engine.toml -D variant=v20e -j 8 --record``
(52 minutes; runs/signoff.csv rewritten by it): **SIGNOFF FAIL, 24 checks
passed**; failed: slack, and ir, clocks and electrical only on their
pending rows, under which nothing fails any more (those rows are
removed). The router's 1,384 markers are not seen by sign-off: routing
(6 items), drc (3) and lvs (7) pass.

.. list-table:: Figures of the sign-off run (report.json)
   :header-rows: 1

   * - Figure
     - ``v20`` / ``v20f`` (run 014)
     - ``v20e`` (run 015)
   * - setup, SS / TT / FF, func
     - -33.8 ps (167 endpoints) / met / met
     - -52.1 ps (149 endpoints, 1.71 ns in all) / +67.0 / +127.4 ps
   * - setup, shift
     - met
     - +2,923.7 ps at SS
   * - hold, func, FF / TT / SS
     - -26.7 ps (50) / -4.5 / -1.8 ps
     - +2.7 / +15.1 / +20.4 ps
   * - hold, shift, FF
     - -28.7 ps (61)
     - +1.4 ps
   * - register clock slew at TT
     - 164.4 ps on 16 pins (limit 60)
     - 51.2 ps, none over
   * - slew (limit 0.32 ns)
     - 128 pins at SS
     - none over
   * - static drop
     - VSS 3.08% (``v20f``)
     - 2.28% (16.0 mV), passes
   * - clock skew (sign-off's figure)
     - not compared
     - 75.7 ps
   * - power
     - 85.5 mW
     - 85.6 mW

The worst setup path is ``scan_in[12]`` to
``u_notify/slot_status[134][0]`` SI, one of the scan_in endpoints that
the ECO's loop gave two buffers for hold (the ECO's own timing read +17.4
ps of setup there after them). The misses come from the ECO's cells on
paths with a narrow window and from the placement estimates that the ECO
timed its changed nets with; a second ECO pass on ``v20e``'s extracted
wires, with the loop choosing cells by their cost before inserting them,
was not run in this session.

Own physical checks of ``v20e``
-------------------------------

``make check-physical FLOW_VARIANT=v20e`` (own extraction, every corner
and mode; its verdict failed only on the four hold rows of
signoff/pending, under which nothing misses any more, so they are
removed; the shift-mode timer limit behind ``physical_hold_scan`` stays
described in the README and in runs/shift-mode-clock-gates.rst):

- hold of cross-domain, SRAM-pin, scan and other paths: met at SS, TT
  and FF in both modes (every scan flop timed in shift mode);
- insertion at SS: ``core_clk`` 504.7 ps (517.2 in run 014), ``half_clk``
  469.3 ps, ``scan_clk`` 530.0 ps, against 350 ps (open);
- skew at SS: ``core_clk`` 80.6 ps against 80 (93.7 in run 014; open by
  0.6 ps), ``half_clk`` 30.5 ps; crossing registers -23.0 to 28.2 ps
  (passes);
- hold buffers and delay cells 9.46% of cell area (1,723.2 of 18,218.4
  um2), SLVT 13.80% of cells.
