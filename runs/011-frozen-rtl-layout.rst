Run 011: the frozen RTL through the tree and global routing
============================================================

This run makes the RTL change that run 010's sign-off called for, freezes
the RTL again at commit 73ef5e2, and takes it through a new layout (``v16``)
with the fixes that run 010 found for the scan chains, the grid's vias, the
supply of the tag context and the ``scan_clk`` port. Beside it, the whole
detailed route of run 010's block was tried (``v15``), to see how the
router's later rounds behave.

.. list-table::
   :header-rows: 1

   * - Variant
     - Start and scripts
     - What it is
   * - ``v15``
     - ``v13``'s global route (run 010), taken into the keys with
       ``STAGE_ADOPT=1``; detailed routing to 64 rounds on 12 threads
       (flow/drt.mk, 73ef5e2)
     - stopped in the second round, see below
   * - ``v16``
     - synthesis to global routing from commit ab64f3e (RTL of 73ef5e2)
     - the layout of the frozen RTL

RTL change
----------

Sign-off's ``rtl`` check failed in run 010 on ``ftx_hdr[39:38]`` and
``htx_hdr[39:38]`` in cycle 0 of its random runs. The tag paths into the
two transmit ports (``u_tag`` to ``u_htx`` and ``u_fport``) now carry the six
bits that 64 tags use, the stored request and output tags are six bits
wide, and the headers' top two tag bits are constants. The headers on the
pins are unchanged. On the change, ``signoff run --only
lock,design,bench,coverage,mutants`` passed (bench ten of ten with put
throughput 210.1 Gb/s, coverage three of three, mutants two of two in
1,279 s), and ``make latency`` still measures 5 cycles.

Synthesis gave 106,266 cells (106,550 before).

Layout changes
--------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (run 010)
     - Seen in this run
   * - each ``core_clk`` chain ends on a queue or vector control register
       (flow/scan_stitch.tcl)
     - chain 1 ended on a tag's age counter, and ``scan_out[1]`` was
       unknown after reset in the four-state simulation
     - 11 chains end on a register taken from chain 3; the four-state
       simulation passes
   * - ``-cut_pitch {0.1 0.1}`` on both grid via stacks (flow/pdn.tcl)
     - 3,847 V6 spacing errors in the grid's stacks: the generator spaces
       V6 cuts by 34 nm, and the deck wants 45
     - V6 cuts now 68 nm apart and V8 cuts 60 nm (the LEF's 57), read from
       the via definitions of a trial grid; the deck was not run on it
   * - the tag context 0.378 um (seven sites) west (flow/floorplan.tcl)
     - its M4 supply pins covered 0.47 um of the 0.8 um VSS strap, and the
       drop on VSS peaked there (3.09% against 3%)
     - the VSS strap (78.28 to 79.08 um) now lies wholly over the pins
       (78.23 to 86.40 um); the drop was not analysed
   * - a buffer on the ``scan_clk`` port ahead of both clock muxes
       (flow/clock_trunk.tcl)
     - ``electrical`` port_buffers
     - built in the tree stage; not yet judged
   * - slew, capacitance and setup repair on global-route parasitics, each
       followed by an incremental route (flow/grt_repair.tcl)
     - setup -236.7 ps at SS; the worst path spent 0.96 ns in data through
       single-drive cells on 20 fF nets
     - see global routing below

Checks before the tree
----------------------

- ``make check-floorplan FLOW_VARIANT=v16``: CHECK FLOORPLAN PASS, with
  52.9% of the core used at the floorplan and 53.4% after placement; chains
  0 to 13 hold 1,420 to 1,431 flops against 1,000 (open, as before).
- ``make early FLOW_VARIANT=v16``: lock, placement, sdc, constrained and
  exceptions pass.
- ``make scan-shift FLOW_VARIANT=v16``: SCAN PASS on all 16 chains of the
  placed netlist (21,913 flops, 420 s). ``make four-state`` on that netlist:
  FOUR STATE PASS, 35 control outputs known for 400 cycles after reset
  (DR-12).
- ``signoff run --only rtl,structure,crossings,size,equiv -D variant=v16
  -D stage=3_place``: size, equiv (six of six) and crossings (four of four)
  pass. structure failed on four constant outputs, the headers' top tag bits,
  which the change makes constant in the RTL too; they are now listed under
  ``[[allow]]``, and structure passes (122 constant outputs listed).
  rtl passed seven of eight items in 2,662 s: the random runs found no
  difference from the RTL, so its pending row was removed (the eighth
  item). 99 of 67,548 compare points rest on the random cycles, against 111
  in run 010.

Clock tree
----------

The tree stage of ``v16`` took 62 minutes. At placement estimates
its report reads::

   slow core_clk  20022 registers  insertion min  616.5 mean  638.2 max  699.6 ps  spread   83.2 ps
   slow half_clk   1903 registers  insertion min  626.3 mean  638.2 max  649.1 ps  spread   22.8 ps
   before design repair 32 slew and 0 capacitance violations
   after design repair 0 slew and 0 capacitance violations
   15135 hold buffers, 1544.6 um2, 17600 cells added by repair
   slow core_clk setup WNS    -41.5 ps  TNS     -246.9 ps      26 failing endpoints
   fast core_clk hold  WNS     -4.6 ps  TNS      -26.8 ps      12 failing endpoints

Global routing
--------------

The first global route of ``v16``, with M6 derated by 15% as in ``v13``,
did not converge. After 30 extra rounds it dropped the non-default rule of a
clock net (GRT-0273, ``clknet_0_u_reasm/u_get_release/output_entry[0].entry_clock``),
ran 30 more, and stopped with GRT-0116 after 86 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              922031        403589           43.77%             1 /  0 /  3
   M3             1325655        563363           42.50%             0 /  0 /  0
   M4             1017527        400887           39.40%             1 /  0 / 27
   M5             1073018        192311           17.92%             1 /  1 /  9
   M6              953527        300440           31.51%             1 /  0 / 11
   M7              802267         15028            1.87%             1 /  0 /  1
   Total          6094025       1875618           30.78%             5 /  1 / 51
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 12%

The congestion report names 12 places, all horizontal, at x = 262 to 292 um
(011-congestion-first-grt.png, ``make picture-congestion``): over the
back-to-back pair of bank 0's high half and bank 1's low half, where M6 is
the only horizontal layer that crosses the macros, and in the south and
north channels beside the pair. The nets there are bank 0's read data and
the release logic's, on their way east across the pair. ``v13`` had routed
the same floorplan after 17 extra rounds, so the layout is at the edge of
what this capacity routes. M6 and M4 carry no cell pins, so the second
global route derates M6 by 5% and M4 by 20% (flow/grt_pre.tcl, e8f3ac9).

.. image:: 011-congestion-first-grt.png
   :alt: Overflow of v16's first global route (magenta) over the macros (green)

The second global route (M6 derated by 5%, M4 by 20%) converged without
overflow after pin access of about 20 minutes. M6 gained 14.7% of
resource and M4 lost little, because the stock derating of M4 is 20%
already::

   Layer         Resource        Demand        Usage (%)
   M2              922031        414292           44.93%
   M3             1325655        534389           40.31%
   M4             1020501        363362           35.61%
   M5             1073018        156840           14.62%
   M6             1093839        334025           30.54%
   M7              802267          6956            0.87%
   Total          6237311       1809864           29.02%
   wirelength 1,278,380 um, overflow 0

The repair hook (flow/grt_repair.tcl) then read the global router's
parasitics: 206 slew violations and a setup WNS of -243.2 ps at SS
(TNS -190,923.6 ps), against -41.5 ps at placement estimates after the
tree. repair_design left 8 slew violations. Setup repair worked on 911 of
3,039 failing endpoints (the worst 30%) and had reached -48.2 ps after 350
of them when the machine was shut down, with the run, about 25 minutes
into the repair. The build folder was lost with it, so ``v16`` was built
again from synthesis on the same commit and thread count (next section).

Detailed routing of run 010's block
-----------------------------------

``v15`` ran the detailed router on ``v13``'s global route with 64 rounds
allowed, on 12 threads, while ``v16``'s placement and tree ran beside it.
Pin access took 14 minutes. The first round took 82.9 minutes and ended
with 54,231 violations, the same count as ``v13``'s round on 14 threads,
at 38.3 GB (peak 41.1 GB)::

   [INFO DRT-0199]   Number of violations = 54231.
   [INFO DRT-0267] cpu time = 14:41:17, elapsed time = 01:22:52, memory = 38258.47 (MB), peak = 41085.79 (MB)

The second round had done a fifth of its work after 23.5 minutes, so it
would have taken about two hours, and the router's memory had grown to
44.3 GB. With ``v16``'s tree step beside it, under 0.5 GB was left free,
and ``v15`` was stopped there; no database of it was written. A whole
detailed route of this block therefore needs the machine alone, and more
time than one working session. Detailed routing can now run a few rounds a
session (``make route-rounds DRT_ROUNDS=N``), from the saved route in the
next one (flow/drt_continue.tcl), and ``make route-finish`` ends it. On a
small block from the flow's examples, a route saved after its first round
(63 violations) kept 49 through the first three rounds of the continued
run, which start from no markers, and had none after the fourth.

Open after this run
-------------------

- Detailed routing of ``v16`` to no violations, over several sessions,
  then filler, the final views and GDS, and the whole sign-off run on it
  with ``--record``.
- The clock tree's insertion (638 ps mean at SS at placement estimates)
  and its spread once routed; setup and hold after routing; the hold ECO.
- The drop on VSS, the grid's deck errors and the ``scan_clk`` buffer are
  fixed in the layout but not yet judged by ``signoff``.
