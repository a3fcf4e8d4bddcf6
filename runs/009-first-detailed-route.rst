Run 009: gate copies, clock layers and a first detailed-route round
===================================================================

This run started detailed routing of the floorplan of run 008 (``v8``) for
the first time, and changed the clock tree where global routing of ``v8`` had
shown it failing. Variants, all from the placement of ``v8`` (floorplan
4d60987, synthesis of run 007):

.. list-table::
   :header-rows: 1

   * - Variant
     - Commits of the scripts
     - What it is
   * - ``v8``
     - as in run 008 (repair after the tree d37a895); detailed routing with
       the route settings of 78ae304
     - the tree and global route of run 008, then detailed routing: with the
       20 rounds of flow/route.mk on 8 threads (stopped in the second round),
       with ``DETAILED_ROUTE_END_ITERATION=1`` on 8 threads (stopped in the
       second round), and with ``DETAILED_ROUTE_END_ITERATION=0`` on 12
       threads (``make route-run FLOW_VARIANT=v8 ... FLOW_CORES=12``)
   * - ``v10``
     - clock_trunk.tcl with the gate copies only (gates left where the placer
       put them), otherwise as ``v8``
     - tree, setup and hold repair, global routing
   * - ``v11``
     - d3ac4be: gate copies, every gate in the middle of its registers, clock
       wires routed on M5 to M7
     - tree, setup and hold repair, global routing; its two changes were taken
       back in 3d9b979, which commits ``v10``'s tree

The shortened routes of ``v8`` were run outside the stage keys (the inner
``route-run`` target), so ``make route`` runs the committed settings again.

Detailed routing of ``v8``
--------------------------

With the committed 20 rounds, the first round (iteration 0) of the detailed
router took 96.6 minutes on 8 threads and left 53,647 violations, at a peak
of 38.7 GB; the second round had reached 20% after 26 minutes::

   [INFO DRT-0199]   Number of violations = 53647.
   [INFO DRT-0267] cpu time = 12:11:33, elapsed time = 01:36:38, memory = 36810.98 (MB), peak = 38719.44 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 53647 violations.
       Completing 20% with 53647 violations.

At that pace the 20 rounds could not end within the working session, whose
runs all stop with it, so the run was stopped and started again with
``DETAILED_ROUTE_END_ITERATION=1``, to give a routed database, however
dirty, for a first sign-off run. The first round then took 86.3 minutes
and left the same 53,647 violations, but the router went on into a second
round: it stops only after the round whose number exceeds the setting, so
1 means two rounds. That run was stopped too, and the first round was run
once more with the setting at 0, on 12 threads, for its violation report.

The router's options were the flow's own (``detail_route.tcl``); pin access
found an access point for every cell and macro pin (20,186 cell patterns,
1,415 macro access points, none missing). The router gives no violation
report before its fifth round, so where the 53,647 violations lie is not
known from these runs. The third try was still running when this record
was committed.

Clock tree at global routing
----------------------------

The worst paths of ``v8`` at global routing (run 008) ran behind clock gates
whose registers lie far apart. Before the tree is built, 35 gates had
registers over more than 60 um of the strip (up to 192 um, on both sides of
macros). The trunk step now gives such a gate a copy for every further
45 um stretch of its registers (56 copies; the list is written to
``clock_gate_copies.txt`` in the stage's reports).

With the copies alone (``v10``), the tree step gave much the same insertion
and skew as ``v8`` (slow corner, ``core_clk``: 740.6 ps latest, 102.5 ps
spread, against 703.6 and 96.0 ps), 15,508 hold buffers, and global routing
without overflow (30.4% of the resources, 1.32 m of wire). Timed with
global-route parasitics (``make grt-timing``), in ps:

.. list-table::
   :header-rows: 1

   * - Item
     - ``v8`` (run 008)
     - ``v10``
     - ``v11``
   * - slow ``core_clk`` setup
     - -310.6, 3,579 endpoints
     - -273.4, 2,983 endpoints
     - -328.3, 4,970 endpoints
   * - slow ``half_clk`` setup
     - -7.7, 8 endpoints
     - -109.5, 51 endpoints
     - -5.1, 2 endpoints
   * - fast ``core_clk`` hold
     - -199.9, 1,270 endpoints
     - -140.2, 1,679 endpoints
     - -242.2, 3,209 endpoints
   * - fast ``half_clk`` hold
     - -60.4, 1,204 endpoints
     - -22.7, 225 endpoints
     - -51.0, 1,112 endpoints

The worst setup path of ``v10`` still loses most of its time in the clock:
the trunk stages read 88.4 ps (feed), 111.2 ps (middle) and 98.8 ps (east
branch), the gate ``u_reasm/u_write_gate`` (an ICGx2) 149.5 ps, and a leaf
buffer of its tree 144.3 ps. The gate stood 44 um from the root buffer of
its own tree, which the tree builder puts in the middle of the registers.
The global routes of the trunk nets (read from the database's guides)
wander over three layers: the feed, 111 um long on one row, has guides on
M4 (99 um), M5 (64 um) and M6 (23 um); the middle net 53, 70 and 187 um.
The trunk row (y = 76 um) runs over the upright macros, where only M6 is
horizontal, and the platform routes clocks on M4 to M7.

``v11`` therefore places every gate in the middle of its registers, and
routes clock wires on M5 to M7 (flow/grt_pre.tcl), the layers on which the
tree is estimated. Its tree step gave 684.6 ps latest arrival and 101.7 ps
spread (slow, ``core_clk``), 15,015 hold buffers, and -72.5 ps setup from
``scan_in[7]`` in the flow's constraints.

Global routing of ``v11`` ended without overflow too (30.0% of the
resources, 1.30 m of wire), but it timed worse than ``v10``: the trunk stages
were shorter (feed 66.2, middle 74.7, east branch 77.0 ps), while the tap at
x = 265 um read 192.4 ps, and a balance buffer 95.2 ps: the moved gate
``u_reasm/u_decode_gate`` stood 60 um from the leaf buffer of its tap's tree
that fed it. Hold at the fast corner was -242.2 ps on 3,209 endpoints. Both
changes of ``v11`` were taken back; the committed tree is ``v10``'s.

Where the skew lies at global routing was measured on ``v10`` by group of
the balance step (``make grt-groups FLOW_VARIANT=v10``, slow corner)::

   grt groups: 21937 registers in 499 groups, group means 721.3 to 957.6 ps (spread 236.3 ps)
   grt groups: spread inside a group: median 0.5 ps, 90th percentile 7.0 ps, widest 149.0 ps
   grt groups: latest mean  core_clk u_reasm/u_write_gate/u_icg    267 registers  mean  957.6  min  847.7  max  977.0  spread  129.3
   grt groups: latest mean  core_clk clock_gate_copy_50             68 registers  mean  914.5  min  912.4  max  917.8  spread    5.4
   grt groups: earliest mean half_clk clock_balance_4126/A          189 registers  mean  721.3  min  717.6  max  726.9  spread    9.4
   grt groups: widest     core_clk clock_balance_1866/A           1180 registers  mean  835.9  min  805.2  max  954.2  spread  149.0
   grt groups: widest     core_clk clock_balance_3787/A           1003 registers  mean  764.5  min  742.1  max  867.5  spread  125.4

Nine groups in ten spread by 7 ps or less inside: the skew is between the
groups, whose means the balance step had set within 23.6 ps on the placement
estimate and which global routing spreads over 236 ps. A few groups are wide
inside: two tap groups of over 1,000 registers and the two gates
``u_reasm/u_write_gate`` and ``u_decode_gate``, which kept a stretch of
their registers away from themselves.

The tree therefore has to be balanced on the delays that global routing
gives: the group means measured with global-route parasitics, the balance
chains set from them, and the changed nets routed again incrementally,
before any repair there. A trial of that on ``v10`` (``make
grt-balance-trial``, nothing written back) put 4,395 buffers ahead of the
early groups in its first pass, and then stopped in the timer both times it
was run::

   grt balance trial: pass 1, 499 groups, means 721.3 to 957.6 ps
   grt balance trial: pass 1 inserted 4395 buffers
   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

The stack ends in the arrival search of an input delay's reference pin
(``enqueueRefPinInputDelays``); the port budgets name register clock pins as
reference pins. Reading the constraints again after the insertion did not
help. The cause is not settled, so the trial gives no figure.

Not run in this pass
--------------------

Filler, the final report, GDS, the hand-off views, the whole ``signoff``
run in modes ``func`` and ``shift`` at SS, TT and FF, the own checks on a
routed database, the scan and four-state simulations of the final netlist,
and the hold ECO stage (``make eco``, written in this pass) were not run,
because no routed database was finished.

Failures by class
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - First idea of the cause
   * - setup
     - -52.0 ps after the tree and repair, -273.4 ps on 2,983 endpoints at
       global routing (``v10``, ``core_clk``, slow)
     - the tree is balanced on the placement estimate; trunk stages read 60
       to 111 ps and some leaves and gates 145 to 150 ps with global-route
       parasitics
   * - hold
     - -140.2 ps on 1,679 endpoints at global routing (``v10``, ``core_clk``,
       fast)
     - the same skew inside the balanced groups
   * - routing
     - 53,647 violations after the first round of detailed routing (``v8``)
     - not known: no violation report was written before the runs were
       stopped
   * - slew, capacitance, DRC, LVS, IR, power, crossings, structure,
       equivalence
     - not run
     - no routed database

Next pass
---------

Find where the detailed router's violations lie (``make picture-drc`` on the
report of a first round) and remove their cause at placement or global
routing; balance the tree on global-route delays (the group means spread
236 ps there while nine groups in ten spread 7 ps or less inside), then
repair there; then detailed routing with the committed rounds,
the final views, the whole ``signoff`` run, the own checks on the routed
database and the hold ECO stage.
