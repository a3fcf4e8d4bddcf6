Run 020: tags held across the reset drain, and the layout of the RTL that frees them later
==========================================================================================

Commit 5c360a2 keeps a tag quarantined after the 32,768-cycle reset drain
when its read request waited at ``htx_`` or ``ftx_`` after the core reset.
Before it, the end of the reset drain freed every tag, also one whose MRd
had left a few hundred cycles earlier, and a new read then took the tag
while the old answer was still due. The change adds one bit a tag in
``rma_tag`` (64 flip-flops), so it takes a new layout run, and run 019's
layout, which had not been through its ECO, is replaced by this one
(variant ``base`` again).

The defect and its test
-----------------------

``drain_hit`` in ``rma_tag`` took ``settle_done``, the end of the reset
drain, for every draining tag. ``wait_hit`` restarts a tag's drain only
while its request is held, and the tag's age does not count while the
reset drain runs, so nothing kept a tag whose request left just before the
end. A tag now sets ``waited_bit`` while its request is held in a drain.
Such a tag is not freed by ``settle_done``. Its own drain of 16 eighths of
the present timeout starts when the reset drain ends, restarting while the
request still waits, so it is freed 2 to 2.125 timeouts after the later of
the end of the reset drain and the request leaving.

The new bench case ``reads_released_before_drain_end`` (``resets`` run,
commit a542971) holds a put's MRd at ``htx_`` and a get's MRd at ``ftx_``
across a core reset, writes ``CPL_TIMEOUT`` = 0x40, posts a 16 KB put and a
16 KB get, releases both ports 300 to 2,000 cycles before the reset drain
ends and answers every MRd 2,500 to 3,000 cycles after it leaves.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=resets +seed=6``
   * - f7cb93f, 64 tags
     - ``tag 0 reused on htx_ 406 cycles after the MRd held at htx_ left, with
       its answer due`` (and the reissue and ``CPL_WRONG_PORT`` errors it
       causes); seeds 1, 2 and 3 fail the same way
   * - f7cb93f, 48 tags
     - ``tag 0 reused on htx_ 1698 cycles after the MRd held at htx_ left``
       and ``write ... byte 0 is 3d, expected 8d``
   * - 5c360a2, 64 and 48 tags
     - BENCH PASS (seeds 1, 5 and 6 at 64 tags, 5 and 6 at 48)

Two faults of the bench were found on the way and fixed in 5c360a2:

- ``wait_open`` waited for two beats still to go on each transmit port
  before the core reset. The monitors count a beat after its edge, so one
  more beat could be taken unseen, and the beat held at the reset was then
  the TLP's last one, which the engine rightly does not abort. ``resets``
  failed with ``a TLP cut by the core reset was not closed with abort`` for
  seed 5 at 64 tags and seeds 5 and 6 at 48 tags (seeds 1 to 8 tried at
  each). The bench now waits for three beats, in the half reset case too.
- ``reads_held_across_core_reset`` set the controllers' latency by an
  assignment pattern of function calls, which Verilator 5.046 gives as 0.
  With the latency set element by element the case still fails on a copy
  of the RTL with ``wait_hit`` at 0 (``tag 0 reused on htx_ before the MRd
  held at htx_ across the core reset drained``).

.. list-table::
   :header-rows: 1

   * - Check on 5c360a2
     - Result
   * - ``make bench-signoff`` (lock, design, bench, coverage, mutants, 2 threads)
     - pass: lines 99.6%, branches 99.3%; mutants 30 of 30 (29 of 30 by the
       own bench alone) and 20 of 20
   * - ``FIGURE put_gbps``, ``put_unaligned_gbps``
     - 210.1 and 179.3 Gb/s at 64 tags, unchanged
   * - bench runs at 64 tags
     - workload, mixed, errors, registers, resets and shift pass; ``resets``
       now ends at 205.5 us (250 us limit)
   * - ``make lint``
     - clean

Not run on 5c360a2: ``make model`` and ``make model-fault`` (the message
model has no reset drain), ``make latency`` and the quarantine fault script
(neither reaches ``rma_tag``'s reset drain).

The layout
----------

``make flow`` (variant ``base``, 8 threads, 12 for detailed routing) ran
from synthesis to the final stage on 5c360a2, with the bench and check
runs of this record beside it on two to four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 020 (5c360a2)
     - Run 019 (c9c99c3)
   * - synthesis
     - 107,905 instances, 2 min 43 s
     - 107,671 instances
   * - placement, setup at SS before the tree
     - -87.4 ps (462 endpoints)
     - -213.9 ps (443 endpoints)
   * - tree: insertion at SS, ``core_clk``
     - 492.7 to 564.0 ps (spread 71.4)
     - 478.0 to 557.5 ps (spread 79.5)
   * - tree: setup at SS, hold at FF after repair
     - -56.9 ps (166), -32.3 ps; 16,917 hold cells
     - -36.5 ps (77), -31.0 ps; 16,841 hold cells
   * - global route, overflow
     - 0 (28.61% of the resources)
     - 0 (29.14%)
   * - global route, setup at SS (``make grt-timing``)
     - ``core_clk`` -67.6 ps (1,348 endpoints), ``half_clk`` -58.3 ps (58)
     - ``core_clk`` -30.3 ps (119), ``half_clk`` +56.3 ps
   * - global route, hold at FF
     - -94.8 ps (393)
     - -99.6 ps (277)
   * - detailed route
     - 0 after eight rounds (52,424, 7,739, 5,967, 271, 5, 1, 1, 0),
       1 h 44 min 21 s on 12 threads, peak 44.3 GB
     - 0 after eight rounds, 1 h 31 min 50 s, peak 44.4 GB
   * - routed, extracted (the ECO's timing before its edits)
     - setup at SS -93.9 ps (1,627 endpoints), hold at FF -82.4 ps (579)
     - not read

Setup at global routing is much worse than in run 019, from an RTL that
differs by one register a tag. The worst ``core_clk`` path runs from
``u_hrx/read_pointer[0]`` to ``u_ring/slot_get[226]`` with two long wires
(148.2 and 115.1 ps at SS), and the ``half_clk`` miss is a core-to-half
crossing inside ``u_fport`` that carries a hold delay cell from the tree
stage:

.. code-block:: text

   u_fport/put_entry[2].credits[1] (core_clk) -> u_fport/out_address[26] (half_clk)
     93.71 1573.55 ^ u_fport/put_entry[2].credits[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
    133.32 2280.80 v hold28536/Y (HB4xp67_ASAP7_75t_R)
           -58.35   slack (VIOLATED)

After routing, the worst setup endpoint is the write data of the split
context memory (``u_split/u_mem/u_macro/wd_in[21]``, -93.9 ps), whose
path crosses about two thirds of the strip in the flow's worst-path
picture. The cause of the difference between the two runs was not found
in this session: the placement and the tree stage's hold repair of both
runs were not compared unit by unit. The layout picture is
runs/020-final-gds-base.png (``make picture-gds``).

The hold-cell rule on the routed database before the ECO
(``make check-physical`` with its cell stage only, ``base/6_final.odb``):

.. code-block:: text

   ok   physical_hold_area: 16909 hold buffers and delay cells, 1725.6 of 18572.6 um2 cell area, 9.29% against under 10%
   ok   physical_slvt_share: 18684 of 130690 cells are SLVT (*_SL), 14.30% against at most 25%
   ok   physical_utilization: cells 15825 um2 and macros 7959 um2 in a core of 422.28 x 105.57 um, 53.35% against 54 +- 1.5%

That run left out the timing stages, so the check ended with FAIL on its
pending row ``physical_insertion``, which it did not measure. The figure
with the ECO's buffers needs an ECO pass that ends.

The first ECO pass
------------------

``make eco FLOW_VARIANT=base-eco1 ECO_FROM=base ECO_PDN_VIAS=1``, as ``make
signoff`` calls it, with the ECO's own timing (placement estimates for new
nets over the extracted wires):

.. code-block:: text

   before      slow setup WNS -93.9 ps, 1627 failing; fast hold WNS -82.4 ps, 579 failing
   setup_1     slow setup WNS -57.9 ps,  253 failing
   setup_3     slow setup WNS -62.8 ps,  225 failing
   after hold  slow setup WNS -62.8 ps,  230 failing; fast hold WNS  -6.1 ps,   4 failing
               slow setup -62.8 ps at u_ring/slot_get[226]$_SDFFE_PP0P_/D
   508 cells added, 2,810 nets changed, 7,598 V5 cuts on 1,954 supply stacks

Sizing takes back about 31 ps and most endpoints, but the paths that stay
are wire-bound (the ``u_hrx`` to ``u_ring`` path above), and no ECO pass
can close 62.8 ps there. The pass's detailed route (8 threads) was stopped
at 80% of its first round, with 7,115 violations, 38 minutes after it
started and at 41 GB, to end the session; no DRT-1231 had come up by
then. A CI dry run started beside it was killed when the machine's memory
ran out and was run again alone. This pass has no routed database, and the second
and third passes, the whole ``signoff`` run, the own checks on a routed and
edited block, the simulations on its netlist and the hand-off views did
not run on this layout.
