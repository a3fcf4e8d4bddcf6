Run 021: clock gates at their registers, on run 020's placement
================================================================

Run 020's layout of the repaired RTL (commit 5c360a2) missed setup at
global routing by 67.6 ps over 1,348 ``core_clk`` endpoints. This run
looks for the cause in the clock tree, moves the clock gates that stood
far from their registers, and builds the tree, global routing and detailed
routing again on run 020's placed database (variant ``gm``, ``make cts
FLOW_VARIANT=gm FLOW_FROM=base``, then ``make grt``, ``make route`` and
``make final``, 8 threads, 12 for detailed routing). The RTL, synthesis,
floorplan and placement are run 020's.

Where the setup went
--------------------

Run 020's worst path at global routing (``make grt-timing``, report
``grt_setup_paths.rpt``) runs from ``u_hrx/read_pointer[0]`` to
``u_ring/slot_get[226]``. Its data part has two long wires (148.2 and
115.1 ps), and its clock part costs 56.3 ps of its -67.6 ps: the launch
register is clocked at 520.1 ps (late) and the capture register at
419.2 ps (early), with 44.6 ps of reconvergence credit for the part of the
trunk that both share. The two branches leave the trunk at different taps
and run through the tap's group buffer, five or six balance buffers and
three levels of the tree builder's leaf tree.

``make clock-drift FLOW_VARIANT=base`` (new, scripts/analysis/) reads each
register's clock arrival at SS on the tree step's database with the tree
step's estimates (clock wires on M6) and again with the global router's
parasitics, and compares them by balance group (the gate or tap pin that
flow/clock_balance.tcl balances):

.. code-block:: text

   clock drift: 544 groups, drift of the group means from the tree step to global routing: min 15.1, median 21.9, max 77.5 ps
   clock drift: group means at global routing 537.8 to 607.5 ps
   clock drift: most    77.5 ps  tree  529.9  grt  607.5   122 registers at x   328 um  u_reasm/u_host_gate/u_icg
   clock drift: most    74.7 ps  tree  530.9  grt  605.5   124 registers at x   329 um  u_reasm/u_fabric_gate/u_icg
   clock drift: most    59.0 ps  tree  533.1  grt  592.1   149 registers at x   346 um  u_reasm/u_write_gate/u_icg
   clock drift: most    38.1 ps  tree  536.1  grt  574.2    73 registers at x   239 um  u_reasm/u_decode_gate/u_icg

Most groups drift alike (about 22 ps), which costs nothing. The three
groups that drift most belong to gates of ``u_reasm`` that stood at their
enable logic near x = 195 um while the registers they kept lay in the tap
band at x = 317 to 370 um: the gate copies of flow/clock_trunk.tcl were
placed at their registers, but the gate itself stayed where placement had
put it. Its leaf nets then ran about 130 um, much slower after global
routing than estimated, and these groups set the balance target at the
tree step, so every other group was delayed to meet them.

The arrival is read as flow/clock_balance.tcl reads it
(``arrival_max_rise``, the latest over the clocks that reach the pin),
which for the registers of both functional clocks is the ``scan_clk``
arrival through the root mux; the comparison is between stages, on the
same measure.

The change
----------

Commit ff2963e moves a gate whose kept share of registers lies in another
tap band than its own to the middle of those registers, as its copies
are. On run 020's placement 46 gates move (``clock_gate_copies.txt``
lists them as ``(moved)``), most of them by one band at the boundary
near x = 211 um, and the host, fabric and write gates of ``u_reasm`` by
three.

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - Run 021 (``gm``, ff2963e)
     - Run 020 (``base``, 5c360a2)
   * - balance: target of the first pass, spread of the group means
     - 449.5 ps, 122.8 ps
     - 516.1 ps, 189.6 ps
   * - balance buffers
     - 1,684
     - 3,370
   * - tree: ``core_clk`` insertion (``cts_clock.rpt``)
     - 433.4 to 519.3 ps, mean 464.2 (spread 85.9)
     - 492.7 to 564.0 ps, mean 526.0 (spread 71.4)
   * - tree: ``half_clk`` insertion
     - 453.9 to 475.5 ps (spread 21.6)
     - 516.8 to 534.6 ps (spread 17.8)
   * - tree: setup ``core_clk``, ``half_clk``
     - -35.1 ps (33), -28.5 ps (30)
     - -56.9 ps (166), -23.1 ps (16)
   * - tree: hold cells after repair, hold at FF
     - 16,201 (1,653.4 um2), -29.6 ps (19)
     - 16,917 (1,726.4 um2), -32.3 ps (36)
   * - global route: overflow
     - 0 (28.41% of the resources)
     - 0 (28.61%)
   * - global route (``make grt-timing``): setup ``core_clk``
     - -49.3 ps (1,226 endpoints)
     - -67.6 ps (1,348)
   * - global route: setup ``half_clk``
     - -16.0 ps (7)
     - -58.3 ps (58)
   * - global route: hold at FF
     - -89.8 ps (98 endpoints)
     - -94.8 ps (393)
   * - stage times
     - tree 27 min, global route 81 min (beside an ECO route)
     - tree 25 min, global route 28 min

The tree step's figures are from its own report, with placement
estimates; the global-route figures from ``make grt-timing``. The global
route stage ran beside the detailed route of run 020's first ECO pass and
a CI dry run, which slowed it.

The worst setup path at global routing now runs from ``u_hrx/port_hdr[4]``
to ``u_reasm/decode_end[1]`` (-49.3 ps). Its launch branch leaves tap 4
through the group buffer ``core_clk_tap4_gates1`` (63.6 ps at SS, against
33.9 ps for ``core_clk_tap4_gates6`` on the capture branch), and its data
part carries a 136.8 ps stage (``u_reasm/_36644_``) behind two buffers of
57 and 61 ps. The worst ``half_clk`` path is again a core-to-half crossing
in ``u_fport`` (``put_entry[2].credits[1]`` to ``out_address[11]``,
-16.0 ps); at the tree step its neighbour ``out_address[37]`` carried a
144 ps hold delay cell (``hold28839``, HB4) on its data input.

The enable of a moved gate now runs to the gate's new place: after the
tree, ``u_tag/grant_valid`` to the enable of ``u_reasm/u_write_gate``
read -35.1 ps, the worst ``core_clk`` setup at that stage.

Leaf nets across the strip
--------------------------

The worst hold path at global routing (``u_reasm/host_carry[83]`` to the
scan input of ``host_carry[82]``, -89.8 ps at FF) is clocked through
``clock_leaf_961``, whose wire to ``host_carry[82]`` takes 119.7 ps at FF.
That leaf buffer serves registers at x = 189, 238 and 336 um: registers of
small bands join the nearest kept band of their gate, and the patches of
flow/clock_trunk.tcl cut the gate's sinks by count along x, so one patch
took registers of three bands. ``make leaf-spans`` (new) on the
global-routed database:

.. code-block:: text

   leaf spans: 1061 leaf nets, 115 over 30 um, 43 over 50 um, 5 over 80 um
   leaf spans: clock_leaf_907   half perimeter  169.1 um (x  146.1, y  22.9),  21 pins
   leaf spans: clock_leaf_653   half perimeter  168.7 um (x  147.7, y  21.1),  17 pins
   leaf spans: clock_leaf_961   half perimeter  168.2 um (x  148.2, y  20.0),  20 pins
   leaf spans: clock_leaf_652   half perimeter  151.4 um (x  146.6, y   4.9),  18 pins
   leaf spans: clock_leaf_493   half perimeter   98.9 um (x   68.4, y  30.5),  24 pins

Run 020's database gives the same figures: the patches depend on the
registers' places only, not on the gate's.

``make clock-drift FLOW_VARIANT=gm`` after the gate move:

.. code-block:: text

   clock drift: 544 groups, drift of the group means from the tree step to global routing: min 11.8, median 16.9, max 31.7 ps
   clock drift: group means at global routing 467.9 to 507.6 ps
   clock drift: most    31.7 ps  tree  473.8  grt  505.5   122 registers at x   328 um  u_reasm/u_host_gate/u_icg
   clock drift: most    31.3 ps  tree  472.4  grt  503.7   124 registers at x   329 um  u_reasm/u_fabric_gate/u_icg

The group means at global routing now lie within 39.7 ps (69.7 ps in run
020), and the largest drift fell from 77.5 to 31.7 ps. The two groups that
still drift most are the host and fabric gates, whose patches hold the
wide leaf nets above.

Commit 6601b6d splits a gate's registers where two neighbours along x lie
more than 20 um apart, and patches each group on its own. It came after
this run's tree was built, so run 021's layout does not have it. A trial
of the tree step alone (``make cts FLOW_VARIANT=gl FLOW_FROM=base
CTS_TREE_ONLY=1``, which stops after the balance, before repair) at
6601b6d, against this run's tree at the same point (``4_1_balanced.odb``,
``make leaf-spans LEAF_STAGE=4_1_balanced``):

.. list-table::
   :header-rows: 1

   * - Tree before repair (``cts_clock.rpt``, leaf spans)
     - ``gl`` (6601b6d)
     - ``gm`` (ff2963e)
   * - leaf buffers; leaf nets over 30, 50 and 80 um
     - 1,101; 55, 7, 1
     - 1,061; 115, 43, 5
   * - ``core_clk`` insertion at SS
     - 433.1 to 493.3 ps, mean 463.9 (spread 60.2)
     - 433.4 to 519.3 ps, mean 464.2 (spread 85.9)
   * - ``core_clk`` insertion at FF
     - 227.7 to 288.3 ps (spread 60.6)
     - 227.6 to 285.2 ps (spread 57.6)

After the session's detailed route of ``gm`` had ended, the same variant
went on from run 020's placement through the whole tree step with repair
(``make cts FLOW_VARIANT=gl FLOW_FROM=base``, 28 min; its global routing was
first stopped when memory ran short beside the detailed route) and
global routing (``make grt``, 20 min alone), then ``make grt-timing``:

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - ``gl`` (6601b6d)
     - ``gm`` (ff2963e, run 021)
     - ``base`` (run 020)
   * - tree: setup ``core_clk``, ``half_clk``
     - -42.9 ps (32), -28.3 ps (29)
     - -35.1 ps (33), -28.5 ps (30)
     - -56.9 ps (166), -23.1 ps (16)
   * - tree: hold cells, hold at FF
     - 16,247 (1,658.1 um2), -30.0 ps (19)
     - 16,201 (1,653.4 um2), -29.6 ps (19)
     - 16,917 (1,726.4 um2), -32.3 ps (36)
   * - global route: overflow
     - 0 (28.36%)
     - 0 (28.41%)
     - 0 (28.61%)
   * - global route: setup ``core_clk``
     - -23.5 ps (119 endpoints)
     - -49.3 ps (1,226)
     - -67.6 ps (1,348)
   * - global route: setup ``half_clk``
     - +30.0 ps
     - -16.0 ps (7)
     - -58.3 ps (58)
   * - global route: hold at FF
     - -32.1 ps (51 endpoints)
     - -89.8 ps (98)
     - -94.8 ps (393)
   * - global route: total negative setup slack, all clocks (repair log)
     - -676.7 ps
     - -21,392.2 ps
     - -34,153.2 ps

The worst ``gl`` path at global routing runs from
``u_reasm/u_get_release/position[4]`` to ``u_reasm/u_put_release/addr[46]``,
the worst path of run 019 at the same stage. ``gl`` is the layout to
route next: its detailed route, final stage, ECO passes and sign-off have
not run. Its databases up to global routing are in the build folder of
this machine; ``make flow`` at 6601b6d builds this tree on the placement
that run 020's inputs give.

Detailed route
--------------

``make route FLOW_VARIANT=gm`` (12 threads) ended with no violation after
eight rounds (50,694, 7,791, 5,903, 250, 14, 3, 3, 0) in 1 h 49 min 23 s,
peak 43.7 GB, and ``make final`` wrote the final database, its SPEF and
the GDS (design area 26,485 um2 with the macros, against 26,697 in run
020). The picture is runs/021-final-gds-gm.png (``make picture-gds``).

``make routed-timing`` (new, scripts/analysis/: the final database with
its extracted SPEF at each corner and the flow's constraints) on both
layouts:

.. list-table::
   :header-rows: 1

   * - Routed and extracted
     - Run 021 (``gm``)
     - Run 020 (``base``)
   * - setup at SS, ``core_clk``
     - -95.6 ps (1,167 endpoints)
     - -93.9 ps (1,578 endpoints)
   * - setup at SS, ``half_clk``
     - +4.9 ps
     - -44.6 ps (49 endpoints)
   * - hold at FF, ``core_clk``
     - -78.1 ps (71 endpoints)
     - -82.4 ps (308 endpoints)

The worst setup path of run 021 runs from ``u_hrx/read_pointer[0]`` to the
write data of the ring memory (``u_ring/u_mem/u_macro/wd_in[107]``):
the read pointer of ``u_hrx``'s window queue selects one of four 138-bit
entries, and the selected beat crosses from about x = 180 um to the
ring's memory at x = 49 um. Its data part takes 915 ps at SS, 655 ps of
it in buffers and their wires (123.6, 79.0, 117.4, 98.3 and 189.4 ps on
single stages). Run 020's worst routed endpoint was the same kind of path
into the split context memory (``u_split/u_mem/u_macro/wd_in[21]``). The
clock moves no longer explain this path: it is wire-bound, and no ECO
sizing can take back 95 ps there. The window queue's select and data
cross the strip in one cycle; where that queue stands against its two
readers (``u_ring`` at the west end, ``u_split`` next to it) is the next
thing to work on.

The worst hold path (``u_reasm/fabric_carry[79]`` to the scan input of
``fabric_carry[82]``, -78.1 ps at FF) is left to the ECO's hold repair, as
before.

Run 020's first ECO pass
------------------------

The detailed route of run 020's first ECO pass (``make eco-route-run
FLOW_VARIANT=base-eco1``, 8 threads, from the pass's saved edits) was
started again at the beginning of this session. Its rounds read 9,191 and
521 violations; in its third round, between 50% and 70% of it, it stopped
with DRT-1231 on two pins (``u_csr/g_queue[13].u_low1/value[3]/D`` and
``u_htx/skid_data[157]/SE``). The pass's hold loop had worked on the
scan input of the neighbouring register ``u_csr/g_queue[13].u_low1/value[2]``;
whether it moved a cell beside the first pin was not looked up. The script took up the wires
of the last pin's net only and routed again from the start, which read
9,594 violations after its first round. That route was stopped at 23:45
to give the machine to this run: run 020's layout is replaced by this
one. Commit bfedc7c makes the ECO route take up the wires of every pin
that DRT-1231 names before it tries again; no route has run with it yet.

Not run
-------

On run 021's layout: the ECO passes, the whole ``signoff`` run, the own
checks (the hold-cell figure of issue 26 among them), the scan shift and
four-state simulations and the hand-off views. On ``gl``: detailed
routing and every later stage.
