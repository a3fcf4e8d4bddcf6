Run 003: measured outline
=========================

This run placed the second RTL, in which the reassembly block was cut by a
quarter, on the outline measured in run 002 (422.28 x 105.57 um). The chains
were split 14 in the core tree and 2 in the half tree. The run took 34 min
with the stock metric reports skipped.

.. image:: 003-measured-outline.png
   :alt: placement density of run 003

Netlist
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 002
     - Run 003
   * - synthesized instances
     - 122,854
     - 106,550
   * - flip-flops
     - 24,590
     - 22,073
   * - ``u_reasm`` instances
     - 62,692
     - 46,442
   * - scan netlist at the floorplan (um2)
     - 16,156
     - 15,641
   * - utilization of the scan netlist with macros
     - 50.7% (436 x 109 um)
     - 52.9% (422 x 106 um)
   * - placed cells, taps aside
     - 109,486
     - 107,118
   * - longest chain, core and half trees
     - 1,722 and 476
     - 1,431 and 952

Timing at placement
-------------------

::

   check place: core_clk  slow setup WNS    -83.3 ps  TNS    -1517.9 ps     155 failing endpoints
   check place: half_clk  slow setup WNS    121.0 ps  TNS        0.0 ps       0 failing endpoints
   check place: scan_clk  slow setup WNS   2427.5 ps  TNS        0.0 ps       0 failing endpoints
   check place: core_clk  fast hold  WNS    -14.0 ps

The split-to-tag paths of run 002 are gone with the new RTL. One endpoint sets
the WNS: the core reset synchronizer gates ``hrx_ready``, whose pin was at the
east end of the south edge, 367 um from the gate::

   50.03 v u_core_reset_sync/second_stage$_DFF_P_/QN   at  54.9, 51.8 um
  301.86 v u_hrx/_3215_/Y (NOR2x1_ASAP7_75t_R)         at 138.8, 58.9 um
  421.56 v place19452/Y (BUFx6f_ASAP7_75t_L)           at 193.4,  1.9 um
  514.63 v place19451/Y (BUFx5_ASAP7_75t_L)            at 305.0,  1.6 um
  615.66 v wire3873/Y (BUFx16f_ASAP7_75t_R)            at 420.6,  1.6 um
  616.20 v hrx_ready (out)                             at 422.0,  0.0 um
  -83.32   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_core_reset_sync``
     - ``hrx_ready``
     - 1
     - -83.3
   * - ``u_hrx/read_pointer``
     - ``u_ring/slot_get``
     - 114
     - -29.8
   * - ``u_reasm/read_bank_delay``, ``get_head``
     - ``u_reasm/u_get_release``, ``u_put_release``
     - 36
     - -19.5
   * - ``u_hrx/port_valid``
     - ``u_fport``, ``u_reasm/decode_end``
     - 4
     - -10.0

Fix
---

The pins of each interface were ordered by name, which put every handshake
after its data bus. The floorplan script now puts the narrow signals of each
interface first, so the handshakes and credit limits lie at the west end of
the interface's span, and each bus still runs in bit order. Flat macros are
also shifted by up to seven sites so that their pins lie on M5 tracks. Run 004
places the same netlist with both changes.

The outline is kept. The measured netlist of this RTL would give 54% on
418 x 104.5 um, and the floorplan check accepts 52.9%.

Checks
------

The placement check passed (supplies, grid, constrained endpoints). The
floorplan check passed utilization, macros, keep-outs, pins and layers, and
failed the 14 core chains, which hold 1,419 to 1,431 flops each.
