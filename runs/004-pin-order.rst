Run 004: handshakes first
=========================

This run placed the netlist of run 003 with the new pin order, in which each
interface's narrow signals come first along its edge, and with the flat macros
shifted onto the M5 tracks. Floorplan and placement took 22 min, of which
global placement took 12 min.

.. image:: 004-pin-order.png
   :alt: placement density of run 004

The first attempt stopped in the grid step::

   [WARNING PDN-0178] Remaining channel (229.5000, 53.7210) - (229.8240, 75.3390) on M2 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The track shift had moved bank 1 east after the tag context macro had been
placed against it, which left a row 0.32 um wide between the two halos. The
script now places each macro from the final position of its neighbour and
shifts flat macros west only, so a channel between two macros can only
narrow.

Timing at placement
-------------------

::

   check place: core_clk  slow setup WNS    -27.4 ps  TNS     -838.3 ps      89 failing endpoints
   check place: half_clk  slow setup WNS    122.6 ps  TNS        0.0 ps       0 failing endpoints
   check place: scan_clk  slow setup WNS   2526.4 ps  TNS        0.0 ps       0 failing endpoints
   check place: core_clk  fast hold  WNS    -13.4 ps

.. list-table::
   :header-rows: 1

   * - Item
     - Run 003
     - Run 004
   * - core WNS (ps)
     - -83.3
     - -27.4
   * - core TNS (ps)
     - -1,518
     - -838
   * - failing core endpoints
     - 155
     - 89
   * - ``hrx_ready`` slack (ps)
     - -83.3
     - met
   * - placed cells, taps aside
     - 107,118
     - 107,084
   * - routing overflow at global placement
     - 1.94% of tiles
     - 1.65% of tiles

The core WNS is 2.9% of the period, inside the placement target of 5%. The
remaining failures are RTL paths inside the reassembly block and one from the
host receiver to the rings:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_reasm/u_get_release``
     - ``u_reasm/u_put_release``
     - 15
     - -27.4
   * - ``u_reasm/u_get_release``
     - ``u_reasm/u_get_release``
     - 13
     - -22.5
   * - ``u_hrx/read_pointer``
     - ``u_ring/slot_get``
     - 52
     - -18.7
   * - ``u_reasm/u_get_release``, ``read_bank_delay``
     - ``u_reasm`` counters and ``u_put_release``
     - 9
     - -5.5

The worst path compares the get release position, decides in the same cycle
whether the put release may advance, and spreads that enable to 109 loads
through two buffers::

   60.03 v u_reasm/u_get_release/position[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
  435.83 ^ u_reasm/place15579/Y (BUFx3_ASAP7_75t_L)           fanout 11
  697.65 ^ u_reasm/u_put_release/place15012/Y (BUFx5_ASAP7_75t_L)   fanout 38
  783.17 ^ u_reasm/u_put_release/place15011/Y (BUFx6f_ASAP7_75t_L)  fanout 71
  911.26 ^ u_reasm/u_put_release/addr[24]$_DFFE_PP_/D
  -27.36   slack (VIOLATED)

Checks
------

The placement check passed: every supply pin on its net, both grids whole, and
every endpoint constrained. The floorplan check passed utilization (52.9%),
macros, keep-outs, pins, chain trees and layers. Its only misses are the 14
core chains of 1,419 to 1,431 flops against the limit of 1,000, which stand as
open in ``signoff/pending``. On this database the fault test
(``make check-floorplan-faults``) caught all three planted faults: bank 1 turned
to R90, a host data pin moved to the west end, and a scan flop cut out of its
chain.

The early sign-off run (``signoff run --early``) on this database passed lock,
tap placement, exceptions, constrained and sdc in both modes::

   PASS  exceptions   3 of 3 items passed, 249 s
   PASS  constrained  19 of 19 items passed, 251 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, half_rst_n
   PASS  sdc          22 of 22 items passed, 254 s

What was not run
----------------

No timing repair was run at placement, as the stock flow runs none before the
clock tree. No clock tree, routing or sign-off timing was run.
