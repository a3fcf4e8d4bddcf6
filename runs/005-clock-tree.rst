Run 005: own clock trunks
=========================

This run built the clock trees on a copy of the placed database of run 004
(variant ``cts1``). Each of ``core_clk`` and ``half_clk`` gets a trunk of
five BUFx16f stages from its root mux: a root buffer, an untapped feed to
the middle of the 422 um strip, two branch buffers at the quarter points
and four taps at 53.9, 159.4, 265.0 and 370.6 um. The two trunks run side
by side in two rows just north of the macro band. The tree builder then
made the leaf trees below the seven loaded taps and the 436 clock gates, and
the eight macro clock pins were hung on the leaf net of their nearest
register afterwards. Timing repair followed at both corners with a hold
margin of 15 ps.

.. image:: 005-clock-tree.png
   :alt: clock trunks and leaf buffers of run 005

In the picture the ``core_clk`` trunk and its leaf buffers are red and
orange, the ``half_clk`` trunk and leaf buffers dark and light green, and
the macros blue.

Three problems were met on the way to a tree::

   [ERROR CTS-0056] Error when finding -clk_nets in DB.
   [WARNING CTS-0105] Net "core_clk_tap021583" already has clock buffer core_clk_tap021600. Skipping...

The tree builder reads ``-clk_nets`` as one string split at spaces and
looks each name up in the database, so a Tcl list of names with brackets
failed. The hook now passes the database names joined by spaces. The tree
builder also skips every net that carries a cell of its own buffer list,
so with BUFx12f taps no leaf tree was built and each tap drove up to 2,463
registers. The trunk now uses BUFx16f and the leaf trees BUFx12f.

Last, the tree builder moved each tap towards the middle of its sinks (the
``half_clk`` taps by about 50 um), which put the eight taps between 297
and 327 ps at the slow corner. The hook now legalizes the trunk and sets
it FIRM ahead of the tree. The repair run below was started before this
change. The tree of the final hook was built again in a separate session
(trunk, tree, macro pins, detailed placement and ``check_placement``, no
repair): its loaded taps came within 2 ps of each other, and the arrivals at the
registers moved by at most 20 ps. The picture shows that tree.

The ``half_clk`` tree has no sinks in the east quarter. Its fourth tap is
kept as an unloaded buffer on the east branch, so that both branches see
the same load.

Clock tree
----------

Arrivals in ps, the latest at the slow corner and the earliest at the fast
corner, with the flow's derates, before timing repair. The first column of
each clock is the repair run, the second the final hook:

.. list-table::
   :header-rows: 1

   * - Item
     - Aim (limit)
     - ``core_clk``
     - ``core_clk``, final hook
     - ``half_clk``
     - ``half_clk``, final hook
   * - taps, slow
     - about 170
     - 297 to 316
     - 299 to 300
     - 298 to 327
     - 295 to 300
   * - taps, fast
     -
     - 171 to 185
     - 172 to 173
     - 172 to 193
     - 170 to 172
   * - registers, slow, mean
     - 300 (350)
     - 545
     - 540
     - 542
     - 538
   * - registers, slow, min to max
     -
     - 395 to 697
     - 407 to 717
     - 357 to 588
     - 346 to 583
   * - registers, slow, spread
     - 60 (80)
     - 302
     - 310
     - 231
     - 237
   * - registers, fast, mean
     -
     - 305
     - 300
     - 308
     - 304
   * - registers, fast, min to max
     -
     - 219 to 403
     - 228 to 416
     - 207 to 340
     - 199 to 334

Between the domains, the clock skew of the crossing paths (642 endpoints
from ``core_clk`` to ``half_clk`` and 665 back) was 148 to 321 ps and -30
to 233 ps at the slow corner, and -86 to 38 ps and -160 to -51 ps at the
fast corner, with little change in the final hook. The mean arrivals of the
two domains agree within 4 ps, so the matched trunks hold the domains
together on average, but the leaf trees are not padded to equal depth. The
spread inside each domain is what the crossings see, and it misses the
limit of 80 ps by a factor of three to four.

The trunk costs 60 to 65 ps a stage at the slow corner, with about 100 um
of M5 between stages, so the taps come at 300 ps instead of the planned
170, and the insertion limit of 350 ps is used up before the leaf trees.
The leaf trees add 100 to 400 ps, depending on depth (two levels below the
``half_clk`` taps, up to five below the first ``core_clk`` tap) and on
whether a register sits behind a clock gate. The tree builder builds each
gate's tree after the gate and does not balance it against the ungated
registers of the same tap. A session on the slow libraries alone gave the
gated registers a mean 50 ps later than the ungated ones in ``core_clk``
and 91 ps later in ``half_clk``. Its parasitics were estimated while the
clocks were still ideal, which leaves the clock nets without wire load, so
its figures count the cells only and are about 220 ps below the flow's:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - ``core_clk``, behind a gate
     - 14,384
     - 262.7
     - 317.2
     - 347.3
   * - ``core_clk``, ungated
     - 5,648
     - 223.1
     - 266.9
     - 285.7
   * - ``half_clk``, behind a gate
     - 1,710
     - 290.7
     - 292.5
     - 293.5
   * - ``half_clk``, ungated
     - 195
     - 179.5
     - 201.1
     - 211.9

With SLVT buffers in the trunk and the leaf trees (a separate session, not
the flow's setting), the taps came at 262 to 288 ps and the register mean
at 477 ps, with the spread still at 282 ps. The threshold voltage alone
does not bring the tree to its targets. What is left to try is fewer and
stronger trunk stages (the trunk on M7, or a feed without the separate
root buffer), a delay on the ungated register trees of each tap equal to
the gate's delay, and the tree builder's own balancing for the gated nets.

The clock side of a slow-corner path in the final hook's tree shows the
cost of each stage (the constraints of run 004, clocks propagated)::

   Fanout  Delay   Time   Description
        1   40.4   42.9 ^ u_core_clock_mux/u_clock_select/Y (AO22x2_ASAP7_75t_R)
        1   29.4   72.3 ^ core_clk_root21608/Y (BUFx16f_ASAP7_75t_L)
        1   64.4  136.7 ^ core_clk_feed21607/Y (BUFx16f_ASAP7_75t_L)
        2   61.7  198.4 ^ core_clk_middle21606/Y (BUFx16f_ASAP7_75t_L)
        2   63.5  261.9 ^ core_clk_branch_west21604/Y (BUFx16f_ASAP7_75t_L)
        2   38.5  300.4 ^ core_clk_tap021600/Y (BUFx16f_ASAP7_75t_L)
        1   23.8  324.1 ^ clkbuf_regs_3_/Y (BUFx12f_ASAP7_75t_L)
        4   21.3  345.4 ^ clkbuf_0_core_clk_tap021583_regs/Y (BUFx12f_ASAP7_75t_L)
        2   35.1  380.5 ^ clkbuf_2_1_0_core_clk_tap021583_regs/Y (BUFx12f_ASAP7_75t_L)
        2   28.3  408.8 ^ clkbuf_3_2_0_core_clk_tap021583_regs/Y (BUFx12f_ASAP7_75t_L)
        6   28.3  437.1 ^ clkbuf_4_4__f_core_clk_tap021583_regs/Y (BUFx12f_ASAP7_75t_L)
       15   40.4  477.5 ^ clkbuf_leaf_0_core_clk_tap021583_regs/Y (BUFx12f_ASAP7_75t_L)
             0.8  478.3 ^ u_core_reset_sync/second_stage$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)

Timing after repair
-------------------

The constraints were read again with ``::clock_tree_built`` set, so that
clocks are propagated and the port budgets count from the mean arrival
(reading them took about nine minutes at this size). Setup repair ran
first, over both corners together::

   [INFO RSZ-0094] Found 594 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -122.873 |  -173916.4 |   -31778.1 |    594 | u_ring/slot_get\[85\]$_SDFFE_PP0P_/D
       final |       6 |     154 |       32 |      0 |    15 |    +0.0% |    0.001 |  -170945.1 |        0.0 |      0 | u_reasm/u_write_gate/u_icg/ENA
   [INFO RSZ-0046] Found 21259 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -255.094 | -321907.781 | u_hrx/queue_entry[2].value[85]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Item
     - Run 004 (ideal clocks)
     - Run 005, tree built
     - Run 005, after setup repair
   * - setup WNS (ps), worst corner
     - -27.4
     - -122.9
     - 0.0
   * - setup TNS (ps), summed over endpoints
     - -838
     - -31,778
     - 0
   * - failing setup endpoints
     - 89
     - 594
     - 0
   * - hold WNS (ps), as the repair reports it
     - -13.4
     - -255.1
     - -255.1
   * - hold TNS (ps)
     -
     - -321,908
     - -321,908
   * - failing hold endpoints
     -
     - 21,259
     - 21,259

Setup repair closed with 32 buffers, 154 resized cells (119 of them a Vt
swap) and 15 pin swaps. The worst setup endpoint before repair was a ring slot register
(``u_ring/slot_get``), the group that missed by 18.7 ps at placement. The
worst hold endpoint is the scan input of a host receiver queue flop, that
is a shift path. Hold repair was still running when this record
was written, so the hold figures after repair, the hold buffer count and
area, the per-clock figures of ``cts_timing.rpt`` and the worst paths after
repair are not given here.

Tool lines
----------

::

   clock trunk: core_clk has 6073 sinks on its root
   clock trunk: core_clk_tap021600 at x = 53.9 um drives 2463 sinks
   clock trunk: core_clk_tap121601 at x = 159.4 um drives 1939 sinks
   clock trunk: core_clk_tap221602 at x = 265.0 um drives 1318 sinks
   clock trunk: core_clk_tap321603 at x = 370.6 um drives 353 sinks
   clock trunk: half_clk has 198 sinks on its root
   clock trunk: half_clk_tap3 at x = 370.6 um drives 0 sinks
   clock trunk: 443 nets for the leaf trees
   [INFO CTS-0098] Clock net "core_clk_tap021583_regs"
   [INFO CTS-0099]  Sinks 2334
   [INFO CTS-0100]  Leaf buffers 142
   [INFO CTS-0102]  Path depth 4 - 5

What was not run
----------------

Hold repair was stopped after about 2,970 iterations because it was not
converging: the worst hold slack had stayed at -190.0 ps for hundreds of
iterations while the total fell only from -321,908 to -167,459 ps, with area up
2.3%. The worst endpoint is a scan input::

   2970 |  1 |  202 |  0 |  +2.3% | -189.984 | -167458.531 | u_reasm/write_main_data[162]$_DFF_P_/SI

Scan shift paths run between neighbouring flops on leaves up to 310 ps apart, so
hold buffers cannot close them; the spread of the tree has to come down first.
No detailed placement, no ``4_cts.odb`` of this run and no hold buffer count
exist. The repair run used the hooks as they stood before two changes: the
trunk legalized and set FIRM ahead of the tree, and the clocks propagated
ahead of the parasitic estimate after it. The final clock trunk hook was
run only up to the tree and detailed placement, without repair, and the
final repair hook was not run. No global or detailed routing was run, since the tree
misses its insertion and skew targets and hold is far from met. No
sign-off timing was run on any of these databases.
