Integration of rma_engine
=========================

rma_engine is hardened flat as one block, a strip of 424.44 x 107.73 um that
you place between the host-side PCIe controller on its south edge and the
fabric-side controller on its north edge. Clocks, resets, test controls, scan
ports and the AXI4-Lite port enter at the west end. What the ports carry is
given in the Interface of rma_engine, and the structure behind them in the
Specification of rma_engine. The block is not signed off. Each figure below
names the run that made it, and figures that rest on the macros' typical-only
timing or power views are marked as estimates.

Outline and pins
----------------

==============  ==============================================================
Item            Value
==============  ==============================================================
die             424.44 x 107.73 um, origin at the south-west corner
core            x from 1.08 to 423.36 um, y from 1.08 to 106.65 um
signal pins     2,293 on the die edge (``v18``, run 012)
==============  ==============================================================

Pins are placed by flow/floorplan.tcl, evenly spaced over the core's span of
their edge and alternating between the edge's two layers. On each layer that
gives one pin every 0.64 um on the north edge, 1.05 um on the south edge and
1.25 um on the west edge. Inside each interface the signals are ordered by
width, narrowest first, which puts the handshakes and credit limits ahead of
the buses. Each bus is in bit order with bit 0 at the west or south end.

======  =========================================  =====  ========
Edge    Order                                      Pins   Layers
======  =========================================  =====  ========
south   ``htx_`` then ``hrx_``, west to east       806    M5, M7
north   ``ftx_`` then ``frx_``, west to east       1,318  M5, M7
west    south to north, as listed below            169    M4, M6
======  =========================================  =====  ========

The west edge holds, from south to north, ``scan_in``, the AXI4-Lite write
channels (``aw``, ``w``, ``b``), ``core_rst_n``, ``half_rst_n``, ``scan_en``,
``test_mode``, the read channels (``ar``, ``r``), ``scan_out``, and last
``core_clk``, ``half_clk`` and ``scan_clk``. The clock pins have been at the
north end since run 012, where both clock trunks start (in ``v18``,
``core_clk`` at y = 105.07 um, ``half_clk`` at 105.73 um and ``scan_clk`` at
106.32 um). Up to run 011 they lay with the resets near the middle of the
edge, as they do in the hand-off views of run 010. The hand-off views of
run 014 (``v20f``) have them at the north end.

Clocks
------

==========  ======================  ==========================================  =====
Pin         Period (ps)             Source                                      Mode
==========  ======================  ==========================================  =====
core_clk    941.176 (1062.5 MHz)    chip PLL                                    func
half_clk    1,882.352 (531.25 MHz)  the same PLL divided by two, edge-aligned   func
scan_clk    10,000 (100 MHz)        test controller, drives both clock roots    shift
==========  ======================  ==========================================  =====

The block times ``core_clk`` and ``half_clk`` as one related pair, both ways
and without exceptions. A crossing gets one core period for setup and zero
cycles for hold. The constraints put both rising edges at time 0 on their pins
with 10 ps of hold uncertainty. An offset that the chip adds between the two
pins is therefore not covered, and it comes straight off the margin of the
crossing registers (2,980 pairs in run 017). You must deliver each rising edge
of ``half_clk`` together with a rising edge of ``core_clk`` at the pins. Which
core edge it is does not matter, because every crossing passes pointers and
toggles that are written with or after their data and are timed at one core
period. The block declares no generated clock, so you can
declare ``half_clk`` as the divided PLL clock at chip level.

In shift mode ``test_mode`` switches both root muxes to ``scan_clk``. What
each clock must do in each mode is given under Scan. Change ``test_mode`` only
while the clocks are stopped.

Insertion misses the specification's 350 ps in each layout so far. The
figures are the own check's on routed and extracted layouts: run 010
(``v13``, the first tree), run 014 (``v20``, the revised tree of run 012
with its clock pins at the north end) and run 017 (``v20e3``, the same
tree after three ECO passes, the layout that passed sign-off), except the
port registers' row, which is sign-off's ``clocks`` check.

==========================================  =============  =============  =============  =====
Figure at SS (ps)                           Run 010        Run 014        Run 017        Limit
==========================================  =============  =============  =============  =====
latest ``core_clk`` arrival                 901.4          517.2          503.1          350
latest ``half_clk`` arrival                 810.0          469.2          469.8          350
latest ``scan_clk`` arrival, shift          885.3          542.6          528.4          350
skew within ``core_clk``                    203.4          93.7           78.9           80
skew within ``half_clk``                    119.8          30.4           30.9           80
skew within ``scan_clk``, shift             195.6          93.7           78.9           80
crossing registers, capture less launch     -99.4 to 86.4  -22.6 to 28.1  -23.0 to 28.1  80
``core_clk`` port registers from the mean   89.9           within limit   at most 29.6   47.1
==========================================  =============  =============  =============  =====

The mean clock arrival that sign-off reports at SS is 408.8 ps
on ``core_clk``, 409.9 ps on ``half_clk`` and 432.7 ps on ``scan_clk`` in
shift mode, the same in runs 014, 016 and 017 (``sta.tsv``, its
reference rows).

Resets
------

``core_rst_n`` and ``half_rst_n`` are active low and asynchronous at the pins.
Each is synchronized in its own domain for assertion and release, and the
clocks must run while a reset is asserted. Hold each reset for at least 8
cycles of its clock. The logic behind a port leaves reset 2 to 3 cycles of its
clock after the pin rises, and until then the port accepts nothing (Interface
of rma_engine, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n`` alone
     - Resets the engine and its registers. Reads in flight are abandoned and
       each tag is quarantined for 32,768 core cycles (30.8 us), so the
       controllers' completion timeouts must be shorter. A tag whose MRd
       still waits at ``htx_`` or ``ftx_`` during that time stays
       quarantined until at least twice the timeout after the MRd leaves. The core logic is
       cleared at the fourth core edge after the first one that samples the
       pin low, and both receive ports stop taking beats before that. A TLP
       cut on ``htx_``
       or ``ftx_`` is closed with ``eop`` and ``abort``. AXI4-Lite accesses
       get ``SLVERR`` while the core is in reset.
   * - ``half_rst_n`` alone
     - Resets the AXI4-Lite logic and the fabric port registers. The core
       treats the fabric port as down and fails its reads, including a read
       whose completion the reset cuts, and cut puts with status 6. ``htx_``
       is not stopped. A TLP cut on ``ftx_`` is closed with ``eop`` and ``abort``.
   * - both
     - Resets everything, including the transmit output stages and the credit
       counts.

Port budgets
------------

Each port is registered at the pins. The budgets are the specification's (Port
budgets), with the same external delay on inputs and outputs and a minimum of
0 ps. They count from the mean arrival of the port's clock at the block's
registers, not from the clock pin, and the hand-off SDC names the register
clock pin nearest that mean. The constraints drive the inputs through a
``BUFx4_ASAP7_75t_R`` and load the outputs with 5 fF.

==============================================  ========  =============  ===========
Ports                                           Clock     External (ps)  Inside (ps)
==============================================  ========  =============  ===========
``hrx_``, ``htx_``                              core_clk  380 (40%)      533
``frx_``, ``ftx_``                              half_clk  850 (45%)      976
``s_axil_``                                     half_clk  1,035 (55%)    791
``scan_in``, ``scan_out`` bits 0 to 21, func    core_clk  565 (60%)
``scan_in``, ``scan_out`` bits 22 and 23, func  half_clk  1,129 (60%)
every data port, shift                          scan_clk  6,000 (60%)
==============================================  ========  =============  ===========

The resets are bounded inside the block to one period of the mode's clock
from the pin, with no hold check. ``test_mode`` and ``scan_en`` are constants
in each mode.

Scan
----

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 21 hold
894 to 911 flops each in the ``core_clk`` tree, and chains 22 and 23 hold 950
and 951 in the ``half_clk`` tree (placed variant ``s24``, run 012, 21,913
scan flops). No chain crosses from one tree to the other, and there are no
lockup latches. Within each tree the flops are ordered by clock group from
west to east and cut into chains in that order, and chain 0 covers the west
end. Each chain ends on a flop with a synchronous reset, which keeps
``scan_out`` known after reset in functional mode. The four reset synchronizer
flops are in no chain. The stitch writes each chain's length and its first and
last flop to ``scan_chains.txt`` in the flow's reports.

=====  =========  =======  ====================================================
Mode   test_mode  scan_en  Clocks
=====  =========  =======  ====================================================
func   0          0        ``core_clk`` and ``half_clk`` run, ``scan_clk`` low
shift  1          1        ``scan_clk`` runs, ``core_clk`` and ``half_clk`` low
=====  =========  =======  ====================================================

Capture (``test_mode`` at 1 with ``scan_en`` at 0) has no constraints and has
not been timed or simulated.

Supply
------

flow/pdn.tcl builds the grid from the cell rails and M9 straps only, with via
stacks between them, to keep M7 free for signals.

========  ==============================================  =====================================
Layer     Shapes                                          Size
========  ==============================================  =====================================
M1, M2    cell rails along the rows                       0.018 um wide, each net every 0.54 um
M9        straps over the core, south to north, the       0.8 um wide, each net every 10.8 um,
          first (``VSS``) at x = 2.68 um, 39 ``VDD`` and  ``VDD`` 4.6 um from ``VSS``
          40 ``VSS`` (``v18``, run 012)
M2 to M9  via stacks from the rails to the straps         two cuts wide, cut pitch 0.1 um
M4 to M9  via stacks from the macros' M4 supply stripes   at most six cuts wide
========  ==============================================  =====================================

M3 to M8 hold only the landings of these stacks. The specification plans M8
straps, and M7 straps over the macros, and the grid as built has neither. Each
M9 strap is a pin of its net. The specification feeds the grid at bump pads of
16 um on a 50 um pitch, over the strap segments under each pad, and a 16 um pad
anywhere over the core covers at least one strap of its net. Where the pads
lie is not given in the repository.

==========================  ====================================================  =================
Figure                      Value                                                 Source
==========================  ====================================================  =================
current in each rail        about 150 mA at 95 mW and 0.63 V (estimate)           specification
power on the workload       85.6 mW (estimate)                                    sign-off, run 017
static drop                 2.28% (16.0 mV) against 3%, the worse of ``VDD``      sign-off, run 017
                            and ``VSS`` (estimate)
drop fed at each strap, SS  ``VDD`` 1.79%, ``VSS`` 3.44% at 91.2 mW (estimate)    flow, run 010
==========================  ====================================================  =================

The macros' power is the specification's estimate of 6, 3 and 2 mW a macro,
which makes each power and drop figure an estimate. The specification gives
the whole 3% to this level, because the block is signed off at its own bumps.
A drop in your grid ahead of the M9 straps adds to the block's and must come
out of that 3%.

Blockages
---------

Signals use M1 to M7, and the grid M1, M2 and M9 with via landings between.
The abstract blocks each occupied layer (``write_abstract_lef
-bloat_occupied_layers``). Treat the whole outline as blocked on M1 to M9, and
route nothing over the block but supply connections to the M9 straps. Reach
the west pins on M4 and M6 running east-west, and the north and south pins on
M5 and M7 running north-south. The repository gives no keep-out outside the
outline.

Sign-off state
--------------

The block passed sign-off on ``v20e3`` and is not released. The whole
``signoff`` command ran on the present RTL in run 017, on ``v20e3`` (the
routed block of run 014 after three ECO passes) in modes ``func`` and
``shift`` at SS (0.63 V, 100 C), TT and FF, and gave SIGNOFF PASS with 28
checks passed. Its smallest margins are setup +0.7 ps at SS in func mode
and hold +1.0 ps at FF in shift mode (+2.9 ps in func mode, on the scan
input of ``u_csr/g_vector[15].u_data0/value[2]`` fed from ``scan_in[8]``).
Routing, DRC, LVS, slew, clock slew and the drop pass. Release 1.0 waits
for ``make signoff`` to end on a clean checkout, whose ECO passes give
other cells than ``v20e3``'s; until then these views are not a release.

``make handoff`` wrote LEF, netlists, Liberty and SPEF for the three corners
and the SDC of both modes from ``v20e3``, each corner's Liberty view in a
tool session of its own, and ``make handoff-check`` read them back
(HANDOFF CHECK PASS, run 017). Their Liberty uses the macros' typical view
at each corner and their SPEF one RC corner for all three, which makes the
macro arcs estimates.

What was not checked
--------------------

The open sign-off items stand in ``signoff/pending`` with their figures.

- Hold at FF has 1.0 ps of margin at ``scan_in[8]`` with the budget's
  minimum input delay of 0 (run 017): an input that changes earlier than
  the mean clock arrival at FF eats into it directly.
- Insertion delay misses its limit on every clock (see Clocks).
- Hold by class, the own check, is met at SS, TT and FF in both modes in
  run 017, with all 21,913 scan inputs timed in shift mode.
- In shift mode the own check's timer passes no rising edge through a
  clock gate while ``scan_en`` is held at 1, so the own check holds the
  scan flops' SE pins at 1 instead. Sign-off's shift-mode timing does
  clock those registers and gives a hold slack at all 21,913 scan inputs
  (run 015).
- Capture mode is not covered by the scan checks.
- The hand-off check looks for obstructions on M1 to M7 only and does not
  check that they cover the whole outline.
