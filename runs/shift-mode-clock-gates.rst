Shift-mode timing through the clock gates
=========================================

In shift mode both root muxes pass ``scan_clk``, and 491 clock gates
(``ICGx2_ASAP7_75t_R``, copies included) sit between the trees and most of
the registers. The shift-mode SDC holds ``test_mode`` and ``scan_en`` at 1 by
case analysis. The own physical check timed only the registers on ungated
branches in this mode: in run 010 only 5,818 of 21,925 SI pins had a hold
check. This record covers the cause, the change to the check and its runs on
the ``v17`` databases of run 011.

Cause
-----

The gate's Liberty gives GCLK three arcs from CLK: an unconditional one with
both edges, and two with a condition (``ENA+(!ENA*SE)`` and ``!ENA*!SE``)
that carry a falling edge only. OpenSTA, as built into OpenROAD 26Q2,
disables the unconditional arc while the condition of another arc between
the same pins evaluates to 1. With SE at 1, ``ENA+(!ENA*SE)`` does, so only
the falling edge passes. ``report_edges`` on one gate of ``v17/4_cts.odb``
with ``constraints/shift.sdc`` at SS::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 25.48:28.72
     v -> v 24.66:27.35
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 24.97:27.70
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 24.66:27.35
   u_csr/g_counter[0].u_counter/u_gate/u_icg/GCLK rise -INF fall 5754.698242

``report_disabled_edges`` gives the reason for every gate, for example
``clock_gate_copy_0 CLK GCLK constant SE=1``. A netlist of one gate and two
scan flops in ``sta`` with the SS Liberty shows the same, and shows that ENA
held at 1 has the same effect:

.. list-table::
   :header-rows: 1

   * - Case analysis
     - Rising arrival at the flop clock (ps)
     - Falling arrival (ps)
   * - none
     - 17.5
     - 5,018.4
   * - SE = 1
     - none
     - 5,018.0
   * - ENA = 1
     - none
     - 5,018.0
   * - SE = 0
     - 17.5
     - 5,018.4

The constraints are right, because the tester holds ``scan_en`` at 1 during
shift, so ``constraints/shift.sdc`` is left as it is. The fault lies in the
timer with this Liberty.

Change
------

In shift mode ``scripts/check_physical.tcl`` now removes the case analysis
from the ``scan_en`` port after reading the SDC and sets it on the SE pins of
the 21,913 scan flops, which stay on SI. The SE pins of the gates are left
free, so the unconditional arc passes both edges. The falling edge may now
take the slower of the two conditional arcs, 0.35 ps more in the gate above.
The port's only remaining paths, to the gates' SE pins, are set false,
because ``scan_en`` does not change during shift. The gates' ENA checks stay,
now with their arcs for SE at 0 as well, and the worse of the two counts.

A new row, ``physical_clocked_registers``, counts the register clock pins
(clock gates left out) that see a rising edge of a clock of the mode, and
misses if any does not. It is judged in every mode and corner. The scan hold
row now always gives the number of SI pins with a hold check, and it misses
when that is fewer than all of them.

Results
-------

``make check-physical`` with ``CHECK_DB``, ``CHECK_FLOORPLAN_DB`` and
``CHECK_OUT`` set on the command line, on ``v17/4_cts.odb`` at SS in shift
mode, parasitics estimated from placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - register clock pins with a rising ``scan_clk`` edge
     - 5,842 of 21,924
     - 21,924 of 21,924
   * - SI pins with a hold check
     - 5,824 of 21,913
     - 21,913 of 21,913
   * - hold paths collected
     - 7,839
     - 24,529
   * - scan-input hold
     - -4.2 ps, 1 endpoint
     - -11.1 ps, 8 endpoints
   * - latest ``scan_clk`` arrival
     - 845.4 ps
     - 859.5 ps

The whole check then ran on ``v17/5_1_grt.odb`` at SS, TT and FF in both
modes. That database has no detailed wires, so the check estimated
parasitics from placement. Every corner and mode has 21,924 of 21,924
register clock pins clocked, and every shift-mode session has 21,913 of
21,913 SI pins with a hold check::

   ok   physical_clocked_registers FF shift: 21924 of 21924 register clock pins see a rising edge of scan_clk
   MISS physical_hold_scan FF shift: worst hold slack -88.8 ps from u_csr/g_queue[8].u_low1/value[1]$_SDFF_PP0_/QN to u_csr/g_queue[2].u_low1/value[2]$_SDFF_PP0_/SI, 110 failing endpoints, 21913 of 21913 SI pins with a hold check
   ok   physical_hold_area: 17635 hold buffers and delay cells, 1799.7 of 18861.7 um2 cell area, 9.54% against under 10%

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Cross-domain (ps)
     - SRAM pin (ps)
     - Scan (ps)
     - Other (ps)
   * - SS
     - func
     - -1.1
     - -14.9
     -
     - -15.8
   * - SS
     - shift
     -
     - -14.9
     - -73.1
     - -15.8
   * - TT
     - func
     - -5.1
     - -53.8
     -
     - -54.1
   * - TT
     - shift
     -
     - -53.8
     - -71.1
     - -54.1
   * - FF
     - func
     - -21.1
     - -79.8
     -
     - -92.9
   * - FF
     - shift
     -
     - -79.8
     - -88.8
     - -92.9

The verdict was FAIL on one item only: ``signoff/pending`` lists
``physical_crossing_skew``, which ``v17`` meets (-32.6 to 31.5 ps at SS). The
hold figures rest on placement estimates and a database without hold repair,
so they only show that every class is measured.

The SPEF input was checked with a SPEF written by ``estimate_parasitics
-global_routing -spef_file`` from ``v17/5_1_grt.odb``, because no routed
``v17`` exists. The whole check ran again with ``CHECK_SPEF`` set to it. Every
session reported 1,601 drivers without parasitics and none partly annotated,
and gave the same counts of clocked registers and timed SI pins. Its verdict
failed on the same pending row alone:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Cross-domain (ps)
     - SRAM pin (ps)
     - Scan (ps)
     - Other (ps)
   * - SS
     - func
     - 24.2
     - 46.5
     -
     - -29.7
   * - SS
     - shift
     -
     - 46.5
     - -65.7
     - -29.7
   * - TT
     - func
     - 13.9
     - 4.0
     -
     - -56.4
   * - TT
     - shift
     -
     - 4.0
     - -84.1
     - -56.4
   * - FF
     - func
     - -11.8
     - -20.0
     -
     - -77.2
   * - FF
     - shift
     -
     - -20.0
     - -100.4
     - -77.2

The extraction of a routed database inside the check was not run.

Fault test
----------

``make check-physical-faults`` damages a copy of ``v17/4_cts.odb`` by tying
the ENA pin of the first clock gate with registers behind it to a
``TIEHIx1_ASAP7_75t_R``. The timer then loses the rising edge to its 32
registers again, and both rows miss::

   MISS physical_clocked_registers SS shift 21892 {21892 of 21924 register clock pins see a rising edge of scan_clk, 32 do not, for example u_csr/g_counter[0].u_counter/value[0]$_DFFE_PP_/CLK}
   MISS physical_hold_scan SS shift -11.1 {worst hold slack -11.1 ps from u_reasm/u_put_release/output_entry[1].data[17]$_DFF_P_/QN to u_csr/g_vector[4].u_high0/value[3]$_SDFF_PP0_/SI, 7 failing endpoints, 21880 of 21913 SI pins with a hold check}

The 33rd SI pin without a check belongs to the flop after the last gated
one in its chain, which no clocked flop launches. The fault test also runs
``scripts/check_physical.sh`` on a file that is no database and with a time
limit of 5 s, and both verdicts fail because the sessions left no result.

Not covered
-----------

- Sign-off was not run. ``signoff help closing`` states that it times the
  registers behind such gates, and its timing check reads the same SDC in
  each mode and corner.
- The gates' ENA checks in shift mode stay as the timer builds them, although
  SE at 1 masks ENA.

Sign-off's shift mode, read later
---------------------------------

The whole ``signoff`` run of run 015 (``v20e``) was read for this question
in run 016. Its shift-mode hold report at FF
(``build/signoff/v20e/timing/shift/FF/hold.rpt``) shows rising edges through
the clock gates (``^ clock_gate_copy_45/GCLK``,
``^ u_csr/g_queue[15].u_low1/u_gate/u_icg/GCLK``), and its table of
endpoints (``sta.tsv``) holds a hold slack for each of the 21,913 SI pins in
shift mode, as in func mode. The limit above is therefore one of the own
check's timer only; no sign-off item rests on it, and ``signoff/pending``
has no ``tool:`` row for it. ``make icg-probe`` was run again in run 016
with the installed OpenSTA 3.1.0 and still passes only the falling edge
with SE or ENA at 1.
