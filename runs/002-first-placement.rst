Run 002: first placement
========================

The first full netlist was carried through ``make place``: floorplan, scan swap,
macro and pin placement, taps, power grid, stitching, global placement, port
buffering, design repair and detailed placement. The outline of this run was
436.32 x 109.08 um, taken from the synthesized netlist before the floorplan step
removed its dead logic. The whole run took 49 min on eight threads.

.. image:: 002-first-placement.png
   :alt: placement density of run 002, with the control macros west of centre
         and the reassembly block in the east half

Timing at placement
-------------------

Timing is taken at the slow corner with ideal clocks, scan flops, clock gates,
5% OCV and the specification's uncertainties, from the flow's own check::

   check place: core_clk  slow setup WNS    -46.4 ps  TNS    -2915.1 ps     193 failing of  42835
   check place: half_clk  slow setup WNS    116.1 ps  TNS        0.0 ps       0 failing of   4440
   check place: scan_clk  slow setup WNS   2420.3 ps  TNS        0.0 ps       0 failing of  67807
   check place: core_clk  fast hold  WNS    -13.4 ps

The core WNS of -46.4 ps is 4.9% of the period, inside the placement target
of 5%. Hold is not repaired before the clock tree. Of the 164 hold violators at
the fast corner, 90 start at registers, and the worst of them end at the tag
context macro's data inputs, which need 60 ps of hold. The other 74 are port
registers fed from inputs with a minimum delay of zero.

The failing endpoints come from two groups of paths:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_split/u_put``
     - ``u_tag`` tag state, context data, requests and grant fields
     - 70
     - -46.4
   * - ``u_reasm/u_put_release``
     - ``u_fport/put_entry``
     - 72
     - -27.5
   * - ``u_reasm/u_put_release``, ``u_get_release``
     - each other and the reassembly counters
     - 61
     - -14.7

The worst path starts at the put splitter's ``active`` flop, runs through the tag
grant and fans out to every tag's age counter through buffers of fanout 52 and
24::

   72.54 ^ u_split/u_put/active$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
  500.53 ^ u_tag/_06642_/Y (INVx8_ASAP7_75t_SL)
  636.69 ^ u_tag/place16540/Y (BUFx5_ASAP7_75t_L)        fanout 52
  752.76 ^ u_tag/place16539/Y (BUFx2_ASAP7_75t_L)        fanout 24
  923.88 ^ u_tag/tag_state[17].age[1]$_SDFFE_PP0P_/D
  -46.40   slack (VIOLATED)

Both groups are RTL paths with a wide fanout inside one cycle. The first follows
from the single-cycle grant, and the second carries the put release from the
reassembly block to the fabric port across the strip.

Checks
------

The placement check found every supply pin connected, both supply nets whole,
and every endpoint constrained. The floorplan check passed the macros,
keep-outs, pins and layers, and failed the utilization and the chains:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Run 002
   * - utilization of the scan netlist with macros
     - 54%
     - 50.7%
   * - longest scan chain
     - 1,000
     - 1,722
   * - placed cells (taps aside)
     - 
     - 109,486, of which 8,404 buffers
   * - SLVT share of cells
     - at most 25%
     - 13.2%
   * - routing overflow at global placement
     - 
     - 1.53% of tiles, not routed

The floorplan step removed 2,019 dead flops and their logic, so the scan
netlist covers 16,156 um2 rather than 17,715 um2. The outline was reduced to
422.28 x 105.57 um, which puts the same netlist at 54.1%. The chains were
stitched 12 in the core tree and 4 in the half tree, which left the core chains
at 1,722 flops. They are now split 14 and 2, in the ratio of the two trees'
flops (20,664 and 1,903), which gives at best 1,476 and 952.

What was not run
----------------

No clock tree, routing or sign-off timing was run. The overflow figure is the
global placer's estimate.
