Run 019: the repaired RTL, its checks and its new layout
========================================================

Commit c9c99c3 repairs six defects that simulation found in the RTL of
75b7d49. They change the RTL of a block that had been laid out, so they
take a new layout run (variant ``base``, as ``make signoff`` builds it)
and then sign-off again. This record gives the checks on the repaired RTL
and the layout as far as it got in this session.

Checks on the repaired RTL
--------------------------

Each defect has a bench case that fails on the RTL of 75b7d49 and passes on
c9c99c3 (Verilator, the six bench runs). The first message of each case on
the old RTL:

.. list-table::
   :header-rows: 1

   * - Defect
     - Run
     - Old RTL
   * - poisoned or ``err`` completion ends the quarantine
     - ``errors``
     - ``tag 0 issued again on port 0 43.3 ns after its read on port 0, with 3 completions due``
   * - completion cut by a fabric reset: status and quarantine
     - ``resets``
     - ``retired with status 2, expected 0 or 6``
   * - request held at its port past its timeout and drain
     - ``errors``
     - ``write ... belongs to read 7 of descriptor 733 ..., whose request has not left the engine``
   * - ``TIMEOUT`` counts a read that retired with status 0
     - ``errors``
     - ``TIMEOUT reads 88, expected 87 to 87``
   * - host completions starve fabric completions
     - ``mixed``
     - ``frx_ready held a beat of tag 5 for more than 32 half cycles while hrx_ took 64 beats``
   * - ``frx_ready`` takes a beat after the core clear
     - ``resets``
     - ``frx_ready is 1 for a half edge 1 core cycles after the edge that clears the core logic``

The ``frx_ready`` check is held to the clearing edge that the interface
gives, C+4 after the repair (C is the first core edge that samples
``core_rst_n`` low). With ``+core_clear_edge=2``, the clearing edge of the
old RTL, the check fails on both RTLs, and at C+4 it passes on the
repaired one. A request held in the ``htx_`` and ``ftx_`` output stages
across a core reset, for longer than the reset drain, was added to the
``resets`` run from a case of the message model; on a copy of the repaired
RTL without the drain restart (``wait_hit`` at 0) it fails with ``tag 0
reused on htx_ before the MRd held at htx_ across the core reset drained``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - pass: lines 99.6%, branches 99.3%, mutants 30 of 30 and 20 of 20
       (before the held-request case was added to ``resets``)
   * - bench runs on c9c99c3 (wall time)
     - workload 2.8 s, mixed 5.3 s, errors 6.5 s, resets 9.7 s, registers
       4.4 s, shift 1.9 s, all BENCH PASS
   * - ``FIGURE put_gbps`` and ``put_unaligned_gbps``
     - 210.1 and 179.3 Gb/s at 64 tags, 157.5 and 148.6 Gb/s at 48 tags
       (48 tags from a build-folder copy of the RTL with its default changed)
   * - ``tests/faults/check_quarantine_faults.sh``
     - PASS, both seeded faults caught
   * - ``make model``, ``make model-fault``
     - pass; the message model has 428,939 states (26 s), eight seeded
       faults caught
   * - ``make latency``
     - 5 cycles, limit 5
   * - ``make lint``
     - clean
   * - synthesis
     - 107,671 instances (106,267 before)

The unaligned put misses 200 Gb/s. Probes in a copy of the testbench show
why: 15 of the 17 reads of a 4 KB put from offset 0x10 cross a 256-byte
destination boundary and leave as two writes, the fabric port leaves an
empty half cycle after each one-beat write, and the put release stalls on
its two-entry header queue (14.6% of cycles) and on bank conflicts
(9.4%). Completed tags wait 67 cycles for readout, against 2 for an
aligned source, and the loop grows from 624 to 688 ns with 63.9 tags in
use. A trial on a copy of the RTL without the launch gap and with a header
queue of four gave 196.8 Gb/s, the tag bound, still under 200.

The hold-cell rule
------------------

The physical check now counts hold cells by the ECO's rule
(flow/hold_cells.tcl, commit db877de). On the tree stage of this layout
(``base/4_cts.odb`` of the first tree, 16,841 hold cells), the fault case
with ECO hold buffers (``eco_hold_area``: unconnected BUFx2 named
``eco_hold_<N>`` of 15% of the cell area) reads 21.10% and misses with
the new check, and 8.06% (no miss) with the check of 75b7d49, which
counted those buffers as logic.

The layout
----------

Synthesis and placement ran once. The clock tree stage ran five times:
first as committed, then three times with other cuts of the gate leaves,
which the global route of the first had shown to be too long, and last as
committed again, because each of the three raised the spread of clock
arrival at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - setup at SS -213.9 ps on ``core_clk`` (443 endpoints), hold at FF
       -14.1 ps, before the tree
   * - first tree (leaf patches by count)
     - insertion at SS 478.0 to 557.5 ps (spread 79.5), setup at SS -36.5
       ps (77 endpoints) and -29.1 ps on ``half_clk``, hold at FF -31.0 ps
       after repair with 16,841 hold cells (1,718.7 um2)
   * - its global route
     - no overflow (29.14% of the resources), setup at SS -30.3 ps (119
       endpoints), hold at FF -99.6 ps (277 endpoints, 263 of them scan)
       and at SS -82.8 ps (4)

The hold miss of 99.6 ps is at ``u_reasm/host_carry[76]``, whose clock
comes from ``clock_leaf_979`` under the gate ``u_reasm/u_host_gate``: 98.2
ps in the leaf buffer and 126.2 ps of leaf wire at FF. That leaf drove 19
registers spread over 132.6 x 9.2 um. Three leaves spanned 120 to 133 um
and 21 of 1,055 spanned over 60 um (x plus y), because the gate leaves
were cut into patches by count only, in a square grid, whatever the
sinks' shape. Two cuts were tried at the tree stage. Shaping the grid to
the sinks' box left two leaves of 120 and 126 um (gates whose few sinks
lie far apart) and raised the spread at SS to 95.7 ps. Cutting every
patch to 30 um squares left many leaves of a few sinks, faster than the
rest of their group, and the spread rose to 125.1 ps (insertion 451.0 to
576.1 ps). Keeping the first cut and halving any patch wider or taller
than 60 um along its longer side left no leaf over 58 um, but the spread
stayed at 119.7 ps (456.4 to 576.1 ps). In that tree the latest and the
earliest registers both hang below tap 3's gate buffer
``core_clk_tap3_gates6``: the latest under ``u_reasm/u_host_gate``
(``host_carry``, ``host_rotate``), the earliest under
``u_reasm/u_fabric_gate`` (``fabric_tag``). The two gates' registers lie
over about 180 um of the strip, and the balance equalizes each gate's mean
only, so the spread inside a gate's group grows with the number and reach
of its leaves. That cause was not worked on in this run. The tree was
built again as committed, and its hold misses at the host gate's leaves
are left to the ECO's hold repair.

The fifth tree equals the first (the same insertion, balance and repair
figures to the tenth of a picosecond), so the global route of the first
was kept by its stage key, and the detailed route started from it. It
ended with no violation after eight rounds (51,507, 8,117, 6,346, 234, 24,
2, 2 and 0), in 1 h 31 min 50 s on 12 threads with a peak of 44.4 GB, over
the 40 GB aim and near the machine's 47 GB. The final stage wrote
``base/6_final.gds`` (runs/019-final-gds-base.png, drawn by ``make
picture-gds``).

Not run or not read in this record: the final stage's timing figures, the
ECO passes, the whole ``signoff`` run, the own checks on the routed
block, the simulations on its netlist and the hand-off views.
