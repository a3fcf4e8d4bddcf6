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

.. image:: 011-clock-tree-v16.png
   :alt: v16 after the tree stage: macros (green), cells by class (make picture FLOW_VARIANT=v16 PICTURE_STAGE=4_cts)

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
again from synthesis on the same flow inputs and thread count (next
section).

Rebuild of ``v16``
------------------

``v16`` was built again from synthesis to global routing with the flow
files of e8f3ac9 (``make synth``, ``make cts``, ``make grt``, 8 threads):
synthesis 5 minutes, floorplan 3, placement 24, the tree stage 60 and
global routing 61. Every figure above from the first build came out the
same again (the tree report to the 0.1 ps and the hold buffers to the
cell, the global route's resources and wirelength to the unit). This time
the repair hook ran to its end::

   global route repair: before, 206 slew and 0 capacitance violations
   worst slack max -243.2
   tns max -190923.6
   global route repair: after design repair, 8 slew and 0 capacitance violations
   [INFO RSZ-0099] Repairing 911 out of 3039 (30.00%) violating endpoints...
   [INFO RSZ-0040] Inserted 67 buffers.
   [INFO RSZ-0051] Resized 1710 instances: 127 up, 0 up match, 0 down, 1583 VT
   [INFO RSZ-0049] Cloned 10 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 1225 seconds: repair_timing -setup_margin 0 -hold_margin 0 -repair_tns 30 -skip_last_gasp -setup -verbose
   worst slack max -40.3
   tns max -2810.6
   worst slack min -153.1

``make grt-timing FLOW_VARIANT=v16`` on the repaired global route
(global-route parasitics, slow and fast corners)::

   grt timing: slow core_clk setup WNS    -40.3 ps     260 failing endpoints
   grt timing: slow core_clk hold  WNS    -78.9 ps     130 failing endpoints
   grt timing: slow half_clk setup WNS     21.4 ps       0 failing endpoints
   grt timing: slow half_clk hold  WNS    -20.6 ps      49 failing endpoints
   grt timing: slow scan_clk hold  WNS    -78.9 ps     176 failing endpoints
   grt timing: fast core_clk setup WNS     79.5 ps       0 failing endpoints
   grt timing: fast core_clk hold  WNS   -153.1 ps     905 failing endpoints
   grt timing: fast half_clk hold  WNS    -20.9 ps     149 failing endpoints
   grt timing: fast scan_clk hold  WNS   -153.1 ps     981 failing endpoints

Hold, met to 4.6 ps at placement estimates after the tree, misses by
153.1 ps at FF on global-route parasitics, because the clock arrivals
move apart once the wires are known. ``make grt-groups FLOW_VARIANT=v16``
shows the move by balance group::

   grt groups: 21925 registers in 497 groups, group means 552.8 to 728.7 ps (spread 175.8 ps)
   grt groups: spread inside a group: median 0.4 ps, 90th percentile 6.7 ps, widest 149.5 ps
   grt groups: latest mean  core_clk u_reasm/u_decode_gate/u_icg   88 registers  mean  728.7  min  670.0  max  819.5
   grt groups: earliest mean core_clk u_split/u_put/u_state_gate/u_icg  139 registers  mean  552.8  min  547.4  max  557.1

The tree step balanced the same groups to a spread of 23.7 ps of their
means (pass 2) on placement estimates, so the balance must be done, or
done again, on global-route delays (as run 009 found for ``v10``).

Where the insertion delay goes
------------------------------

``make clock-stages FLOW_VARIANT=v16`` (new, scripts/analysis/clock_stages.tcl)
splits each register's clock arrival on ``v16``'s tree at the root pin of
its balance group. It reads the platform's clock wire resistance (51
ohm/um) rather than the M5 value that the tree step sets, and the flow's
5% late derate, so its arrivals are about 120 ps above the tree step's
report::

   clock stages: slow core_clk to the group root:     min  424.3  median  646.6  mean  600.5  max  779.7 ps  (20022)
   clock stages: slow core_clk group root to register: min   69.3  median  113.0  mean  161.5  max  426.2 ps  (20022)
   clock stages: slow core_clk register:               min  717.7  median  755.5  mean  762.0  max  858.5 ps  (20022)
   clock stages: slow half_clk register:               min  722.6  median  749.0  mean  749.3  max  772.1 ps  (1903)

The expanded clock path of the median register
(``u_reasm/bank1_wdata[35]``, launch side) is, in ps::

   port 2.4, clock mux 40.5, root 28.0, feed 98.9, middle 93.7,
   branch 80.9, tap 49.6                          -> 394.1 at the tap
   leaf tree 27.9 + 41.9 + 61.0, balance chain 58.4 -> 583.3
   clock gate 31.1, gate tree 24.2 + 40.4 + 89.3  -> 768.9 at the register

The trunk alone takes 394 ps to its taps, where the plan's estimate in
the clock section of the specification is about 170 ps, and every trunk
stage of about 106 um of wire takes 80 to 100 ps. Below the taps, two
trees of three levels each (the tap's tree to the gate, the gate's tree
to the registers) and the balance chains take the rest. Meeting the
350 ps limit needs a faster trunk (wire on the upper layers and shorter
stages) and shallower leaf trees; neither is in this run.

A trial global route of ``v16``'s tree with ``set_routing_layers -clock
M4-M7`` (variant ``v16c``, hook copy outside the repository) gave the same
usage and wirelength to the unit as ``v16``: the router applies the clock
range only to clock nets without register pins. It was stopped in its
repair, and the setting is not used.

Grid check on the placed block
------------------------------

``make placed-gds FLOW_VARIANT=v16`` (new) writes a GDS of the placed
block, with cells, macros and grid but no signal wires, as variant
``v16-placed``. On it, ``signoff run ... --only drc -D variant=v16-placed
-D stage=3_place`` ran the kit's deck on 95 of the die's 473 windows::

   OPEN  drc          3 of 4 items passed, 1267 s
           fail rule/M7.W.2: 460 of 'Max. horizontal width of M7 : 640nm' at (294.68, 19.92) ...
           note: 42120 markers lie in 14 rules that stock blocks break too, and are not judged

The V4 to V6 spacing errors of run 010 are gone with the cut pitch of
0.1 um. The new failure lies in the stacks from the macros' M4 stripes to
the M9 straps: with no bound they are eight cuts wide and their M7
landings are 0.732 um wide, against 0.64. A trial grid on ``v16``'s
floorplan (pdngen with a measuring script, outside the repository) gave a
widest M7 landing of 0.732 um with no bound (3,690 over 0.64 um) and
0.532 um with six cuts (none over), so the macro stacks are now six cuts
wide (flow/pdn.tcl, a838c44). ``--only grid,ir,macros`` on ``v16``'s
placed block passed grid (7 of 7) and macros (15 of 15); ir cannot run
before routing ("extraction found no routed net").

``v17``
-------

``v17`` is ``v16`` with the six-cut macro stacks: a new floorplan, and
everything after it. Its synthesis is ``v16``'s, copied with its key,
since the synthesis inputs are the same. The tree stage reports::

   cts repair: slow core_clk  20022 registers  insertion min  605.6 mean  635.9 max  701.3 ps  spread   95.7 ps
   cts repair: slow half_clk   1903 registers  insertion min  624.8 mean  637.5 max  649.0 ps  spread   24.1 ps
   cts repair: 15173 hold buffers, 1548.4 um2, 17686 cells added by repair
   cts repair: slow core_clk setup WNS    -49.6 ps  TNS     -740.1 ps      37 failing endpoints
   cts repair: slow half_clk setup WNS    -32.5 ps  TNS      -99.3 ps      10 failing endpoints
   cts repair: fast core_clk hold  WNS      0.7 ps  TNS        0.0 ps       0 failing endpoints

The placement differs from ``v16``'s only through the grid's via
blockages over the macros, and the tree and its repair came out within a
few picoseconds of ``v16``'s. ``make check-floorplan FLOW_VARIANT=v17``
passes (52.9% used, aspect 4.00; chain length open as before). The tree
stage took 51 minutes.

The kit's deck on ``v17``'s placed grid (``make placed-gds
FLOW_VARIANT=v17``, then ``--only drc -D variant=v17-placed -D
stage=3_place``, the same 95 windows) finds no judged rule failure::

   FAIL  drc          3 of 4 items passed, 1347 s
           fail pending/rule/*: nothing fails under the pending row rma_engine:drc:rule/*: remove the row
           note: 39516 markers lie in 14 rules that stock blocks break too, and are not judged

The M7 width markers are gone. The check fails only because the pending
row for the deck's rules has nothing under it on a block without signal
wires; the row stays, since it records the routed block of run 010, and is
judged again on the next routed block.

A second draw of 95 windows (``--seed 7``) passed::

   PASS  drc          3 of 3 items passed, 924 s
           note: 38605 markers lie in 14 rules that stock blocks break too, and are not judged

Global routing of ``v17`` (57 minutes) converged without overflow after
10 extra rounds (``v16``: 13)::

   M2              921902        413796           44.89%             0 /  0 /  0
   M3             1325655        532844           40.19%             0 /  0 /  0
   M4             1020501        361012           35.38%             0 /  0 /  0
   M5             1075381        153357           14.26%             0 /  0 /  0
   M6             1094338        336835           30.78%             0 /  0 /  0
   M7              806565          6907            0.86%             0 /  0 /  0
   Total          6244342       1804751           28.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1274393 um

Its repair hook::

   global route repair: before, 70 slew and 0 capacitance violations
   worst slack max -180.5
   tns max -192337.8
   global route repair: after design repair, 9 slew and 0 capacitance violations
   [INFO RSZ-0040] Inserted 30 buffers.
   [INFO RSZ-0051] Resized 927 instances: 109 up, 0 up match, 0 down, 818 VT
   Took 1249 seconds: repair_timing -setup_margin 0 -hold_margin 0 -repair_tns 30 -skip_last_gasp -setup -verbose
   worst slack max -20.2
   tns max -1061.5
   worst slack min -101.3

``make grt-timing FLOW_VARIANT=v17``, which reads the saved database and
the constraints again::

   grt timing: slow core_clk setup WNS    -31.4 ps     178 failing endpoints
   grt timing: slow core_clk hold  WNS    -67.0 ps      17 failing endpoints
   grt timing: slow half_clk setup WNS     -5.4 ps       2 failing endpoints
   grt timing: slow half_clk hold  WNS     23.4 ps       0 failing endpoints
   grt timing: fast core_clk setup WNS    120.2 ps       0 failing endpoints
   grt timing: fast core_clk hold  WNS   -101.3 ps     329 failing endpoints
   grt timing: fast half_clk hold  WNS     -2.2 ps       2 failing endpoints
   grt timing: fast scan_clk hold  WNS   -101.3 ps     288 failing endpoints

The hook's last report and this session differ by 11.2 ps on setup at
SS; why was not looked into. ``v17``'s global route
(``5_1_grt.odb``) is where its detailed routing starts (``make
route-rounds FLOW_VARIANT=v17 DRT_ROUNDS=N``); no detailed route was
started in this session, since a first round (about 90 minutes on 12
threads, with the machine to itself) would not have ended before the
session's results had to be committed.

``make grt-groups FLOW_VARIANT=v17``::

   grt groups: 21925 registers in 497 groups, group means 631.1 to 714.2 ps (spread 83.0 ps)
   grt groups: spread inside a group: median 0.4 ps, 90th percentile 7.0 ps, widest 125.2 ps
   grt groups: latest mean  core_clk clock_gate_copy_31          198 registers  mean  714.2  min  699.4  max  725.6
   grt groups: earliest mean core_clk u_csr/g_vector\[12\].u_data3/u_gate/u_icg  8 registers  mean  631.1
   grt groups: widest     core_clk clock_balance_2305/A         1211 registers  mean  692.5  min  654.5  max  779.7

The groups' means spread 83.0 ps here against 175.8 ps in ``v16``, whose
earliest group (``u_split/u_put/u_state_gate``, 552.8 ps) lay 78 ps below
its next; the two trees differ only by the placement's small changes, so
the spread on global-route delays is not stable from one placement to the
next, and a balance on placement estimates cannot hold it. Inside a
group, the widest (1,211 registers on one tap) spread 125.2 ps.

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

- Detailed routing of ``v17`` (``v16`` lacks the grid fix) to no
  violations, over several sessions, then filler, the final views and
  GDS, the hold ECO, and the whole sign-off run on it with ``--record``.
  No detailed route of the frozen RTL exists yet.
- The clock tree: insertion of about 640 ps at SS at placement estimates
  (the trunk alone about 390 ps to its taps), and the balance groups'
  means spread by 83 to 176 ps on global-route delays, which leaves hold
  101.3 to 153.1 ps short at FF (``v17``, ``v16``). The next tree needs a faster trunk, shallower
  leaf trees and a balance on global-route delays.
- The drop on VSS and the ``scan_clk`` buffer are fixed in the layout but
  not yet judged by ``signoff``; the M7 width fix of the grid is not yet
  judged either.
