# rma_engine

rma_engine is the remote memory access engine of a rack-scale PCIe cluster
adapter, built in ASAP7 at 1062.5 MHz. It takes put and get descriptors from host
memory, reads the source side with tagged reads, puts the completions back in
order in a 16 KB reassembly buffer and writes them to the other side. It then
retires each descriptor in order, writes a completion entry and raises MSI-X. The
block is a flat strip with seven SRAM macros between the host-side controller
(south) and the fabric-side controller (north).

![Final GDS of run 017 (v20e3), the layout of the RTL before the repairs of commit c9c99c3, drawn with the kit's layer colours](runs/017-final-gds-v20e3.png)

The block is **not signed off** and **not released**. Commit c9c99c3
repaired six defects of the RTL that simulation found: a tag reused while
completions of its last read were still due (after a poisoned or
`err` completion, after a completion cut by a fabric reset, and while a
read request waited at its port), a cut fabric completion failing with
status 2 instead of 6, a `TIMEOUT` count for a read that ended with status
0, fabric completions starved by full-rate host completions, and
`frx_ready` taking a beat after the core logic was cleared. Commit 5c360a2
repaired one more case of the first: a tag whose read request waited at its
port across a core reset and left shortly before the reset drain ended was
freed at the end of that drain, while its answer was still due. Each has a
bench case that fails on the RTL before its repair. The repaired RTL
passes the bench, coverage, mutant, design and lock checks of `signoff`
(run 020). The layout of run 020 missed setup by 93.9 ps at SS over 1,627
endpoints after routing. Run 021 found three clock gates placed 130 um
from their registers, whose groups were clocked 59 to 78 ps later at
global routing than the tree step had estimated and set the balance
target for every group; it moved such gates to their registers (commit
ff2963e) and built the tree and routing again on run 020's placement:
setup at global routing reads -49.3 ps over 1,226 `core_clk` endpoints
(was -67.6 over 1,348) and -16.0 ps on `half_clk` (was -58.3), and the
tree's mean insertion at its own estimate is 464.2 ps (was 526.0).
Run 021 routes with no violation, but after routing it still misses setup
by 95.6 ps over 1,167 endpoints (run 020: 93.9 ps over 1,578), on a
wire-bound path from the window queue of `u_hrx` to the ring memory. A
second tree change (commit 6601b6d) splits leaf nets that spanned three
tap bands; on the same placement it reads -23.5 ps over 119 endpoints at
global routing, with hold at FF -32.1 ps over 51 endpoints. That layout
(`gl`) has not been routed yet, and it is what `make flow` builds at
this commit. The ECO
passes, the whole `signoff` run and the own checks of a layout of the
repaired RTL are still to run to their end.

The sign-off of run 017 (`v20e3`, SIGNOFF PASS with 28 checks) was on the
RTL before the repairs (commit 75b7d49) and describes that RTL's layout
only. The targets below name the run and commit of each figure, and the
rows of runs 010 to 017 are of that earlier RTL.

The RTL was first frozen at commit 2729918, with a die of 424.44 x 107.73 um
and a core of 422.28 x 105.57 um (see the floorplan section of the
specification). Three changes have followed, each with its reason:

- commit 73ef5e2 narrows the stored read tags to six bits, for sign-off's
  `rtl` check
- commit 9308882 widens `scan_in` and `scan_out` from 16 to 24 bits,
  because 16 chains could not hold the netlist's scan flops within 1,000
  each (`floorplan_chain_length`, 1,432 flops in runs 008 to 010)
- commits c9c99c3 and 5c360a2 repair the seven defects above, each shown
  by a failing bench case

A later RTL change needs a reason from a report, a review or a failing
test. No ECO script or metal patch has left the build: `make signoff`
runs the ECO (flow/eco.tcl and the scripts it sources) on the new layout
as it did on the old one.

## Targets and results

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| put throughput, 4 KB, aligned source, 600 ns, 64 tags | at least 200 Gb/s | 210.1 Gb/s (`FIGURE put_gbps`) | bench `+test=workload`, run 020, 5c360a2 |
| put throughput, 4 KB, source at offset 0x10, 600 ns, 64 tags | at least 200 Gb/s | 179.3 Gb/s (`FIGURE put_unaligned_gbps`), **not met** (148.6 Gb/s at 48 tags against 150, run 019) | bench `+test=workload`, run 020, 5c360a2 |
| completion header at the pins to its first beat in the buffer | at most 5 core cycles | 5 cycles | `make latency`, run 020, 5c360a2 |
| mutants caught | 85% of 30, 70% of 20 | 100% (30 of 30; 29 of 30 without the extra shift run, which a release does not count) and 100% (20 of 20) | `signoff --only mutants`, run 020, 5c360a2 |
| RTL coverage, in CI | 90% of lines and branches | 99.6% and 99.3% | `signoff --only coverage`, run 020, 5c360a2 |
| size | about 50,000 cells (estimate) | 107,905 instances synthesized (run 020, 5c360a2), and 130,690 standard cells in its routed database before the ECO (fill, decap, taps and macros aside) | run 020 |
| utilization at the floorplan and aspect | 54%, 4:1 | 52.9%, 4.00 | `make check-physical`, run 010 (`v13`) |
| SLVT share of cells | at most 25% | 14.02% in the final database | `make check-physical`, run 017 (`v20e3`), f55e26a |
| scan chains of at most 1,000 flops, 24 chains | 1,000 | 911 on `core_clk` (22 chains of 894 to 911), 951 on `half_clk` (950 and 951); the shift simulation passes on all 24 chains of the placed netlist | `make check-floorplan`, `make scan-shift`, variant `s24` placed, e14d5e0 |
| insertion delay, slow corner | at most 350 ps | `core_clk` 503.1 ps, `half_clk` 469.8 ps, `scan_clk` 528.4 ps (own check, routed and extracted) (open) | run 017 (`v20e3`), f55e26a |
| skew within a domain, slow corner | at most 80 ps | `core_clk` 78.9 ps, `half_clk` 30.9 ps, `scan_clk` 78.9 ps (own check, routed and extracted) | run 017 (`v20e3`), f55e26a |
| skew between the domains at crossing registers | at most 80 ps | -23.0 to 28.1 ps at SS over 2,980 pairs (own check, routed and extracted) | run 017 (`v20e3`), f55e26a |
| setup after the tree, slow corner | 0 ps at sign-off | -0.9 ps on 6 endpoints (`core_clk`), +6.1 ps (`half_clk`), flow constraints, placement estimates (`v19`) | run 012, e0e63a6 |
| hold after the tree | 0 ps at sign-off | -12.3 ps on 13 endpoints (`core_clk`, FF) after repair with 14,889 hold buffers (1,519.3 um2), placement estimates (`v19`) | run 012, e0e63a6 |
| hold buffers and delay cells | under 10% of cell area | 9.29% in the routed database of run 020 before the ECO (16,909 cells, 1,725.6 of 18,572.6 um2); the ECO's own hold buffers are counted by the same rule, but no ECO pass of this layout has ended yet; run 017's 9.46% left out the ECO's buffers | own check (cell stage) on `base/6_final.odb`, run 020, 5c360a2 |
| global routing overflow | none | 0, 28.42% of the resources used (`v20`) | runs 012, 014 |
| setup and hold with global-route parasitics | 0 ps at sign-off | after repair there: setup -5.9 ps (SS), hold -22.4 ps (FF) (`v20`); -12.9 and -18.5 ps (`v19`) | `make grt-timing`, runs 012 and 014 |
| detailed routing | no violation | 0 after nine rounds, 93 minutes on 12 threads, peak 43.8 GB (aim: 40 GB) (`v20`); the ECO's route: 0 after four rounds, 63 minutes on 8 threads, peak 40.4 GB (`v20e2`), and 54 minutes, peak 40.8 GB (`v20e3`) | runs 014, 016, 017 |
| setup and hold at sign-off in both modes, slew, DRC, LVS, IR, power | `signoff` | SIGNOFF PASS (28 passed): setup +0.7 ps (SS, func), hold +1.0 ps (FF, shift) and +2.9 ps (FF, func); no slew or capacitance miss, clock slew 48.8 ps at TT, port registers within 29.6 ps, drop 2.28%, DRC, LVS and routing pass, power 85.6 mW (estimate) | run 017 (`v20e3`), f55e26a |

## Status

Closed on the repaired RTL (commit 5c360a2, run 020): the full-size RTL
(64 tags, seven macros) passes its five bench runs and the shift run under
`signoff`, with coverage and mutants above their bars, and coverage runs in
CI. The bench's controller models fail any tag issued again while a
completion of its last read is still due, and the `resets` run holds read
requests at both transmit ports across a core reset, released after the
reset drain and shortly before it ends. The quarantine fault cases fail on
their faulty RTL copies and the completion latency is 5 cycles (run 020).
The protocol models pass with their seeded faults caught (run 019; the
change of run 020 is outside what they model).

Closed on the layout of the RTL before the repairs (run 017, `v20e3`,
commit f55e26a): the whole `signoff` run gave SIGNOFF PASS with 28 checks
passed (lock, placement, size, structure, design, grid, crossings, equiv,
bench, coverage, lvs, electrical, parasitics, slack, corners, macros,
power, gatesim on the synthesized and final netlists, ir, drc, mutants,
routing, rtl, exceptions, clocks, constrained, sdc and goals), with setup
and hold met in both modes at SS, TT and FF. The own checks met skew,
crossing skew, hold by class in both modes at every corner and the SLVT
share, the scan shift and four-state simulations passed on its final
netlist, and its hand-off views were written and read back. Every macro
stands upright with its pins facing its logic, and the router reaches all
of them (DR-20). These results show what the flow and the ECO reach, but
they are not a sign-off of the repaired RTL.

Open, each with its figure in `signoff/pending` where a check measures it:

- The repaired RTL is not signed off. Its latest layout (run 021, variant
  `gm`, commit ff2963e on run 020's placement) reads -49.3 ps over 1,226
  `core_clk` endpoints, -16.0 ps over 7 `half_clk` endpoints and hold
  -89.8 ps over 98 at FF at global routing; routed and extracted, -95.6
  ps over 1,167 endpoints at SS and -78.1 ps over 71 at FF (`make
  routed-timing`). Its worst path runs from the read pointer of `u_hrx`'s
  window queue to the write data of the ring memory, 915 ps of data with
  655 ps in buffers and their wires across the strip: wire-bound, out of
  reach of ECO sizing. Where that queue stands against its readers is the
  next layout question. Commit 6601b6d splits leaf nets that served
  registers of three tap bands (one register 119.7 ps late at FF); on the
  same placement (`gl`) it reads -23.5 ps over 119 endpoints, `half_clk`
  +30.0 ps and hold -32.1 ps over 51 at global routing, not yet routed. No ECO pass has ended on a layout of the
  repaired RTL (run 020's first pass stopped at DRT-1231 in its third
  round). Release 1.0 waits for a layout that signs off on a clean
  checkout.
- A 4 KB put from a source at offset 0x10 reaches 179.3 Gb/s at 64 tags
  against 200 (148.6 at 48 tags against 150). 15 of its 17 reads cross a
  256-byte destination boundary and leave as two writes, and the put
  readout then binds at about 181 Gb/s (specification, Throughput).
- The hold-cell budget of run 017 (9.46%) left out the ECO's hold buffers
  (`eco_hold_N`), which the check counts since commit db877de. On run
  020's routed database before the ECO the rule counts 9.29% (16,909
  cells). No ECO pass of this layout has ended, so the figure with the
  ECO's buffers is still to come.
- The ECO's detailed route can stop with DRT-1231 (a pin without access
  point): twice on one SE pin in run 018, and on two pins at once in the
  third round of run 020's first pass, when the script took up only one
  of the two nets and routed again from 9,594 violations. It now takes up
  every named pin's net (commit bfedc7c), not yet seen on a route; the
  cause of the lost access points was not found.
- The clock tree misses its insertion limit: 503.1 ps at SS on `core_clk`
  (469.8 on `half_clk`, 528.4 on `scan_clk`) against 350 ps (run 017; 517.2
  ps in run 014); skew is within its limit (78.9 ps on `core_clk`).
  The port, the root mux and the trunk take
  259 to 264 ps to the tap outputs (plan: 170). The latest registers
  (`u_reasm/write_tag`) and the 16 clock pins over the slew limit in run
  014 (now fed by the ECO's clock buffers) are
  driven by leaf buffers of the gate copies 75 to 90 um away, across the
  back-to-back bank pair. It stands, with this cause in `signoff/pending`;
  the best of three designs (run 012), and the limit does not move. The
  tree step of run 021 estimates 464.2 ps mean and 519.3 ps at the latest
  register at SS (placement estimates); the own check has not run on a
  layout of it.
- On run 017's layout, hold at FF had 1.0 ps of margin in shift mode and 2.9 ps in func mode
  (`scan_in[8]` to the scan input of `u_csr/g_vector[15].u_data0/value[2]`),
  and setup at SS 0.7 ps, thin margins that the new layout must reach again (`u_reasm/u_get_release/read_pointer[1]` to
  `u_htx/head_data[39]`). The last hold window (`scan_in[0]` to
  `u_ring/u_mem/read_data[65]`, run 016) was opened by an SL buffer and
  one threshold-voltage step (run 017); its cause, the capture register's
  clock branch from the west tap (58.1 ps of wire at FF on a net of 23
  loads), was not changed.
- The ECO's detailed route runs in a session of its own and ends with no
  violation (four rounds, 63 minutes, run 016; 54 minutes, run 017), but
  its first two rounds sweep the whole die (about 25 to 30 minutes each)
  even for three changed nets, and its peak is 40.4 to 40.8 GB on 8
  threads, at the 40 GB that the closure aims at. In the ECO's own
  session it grew past the machine's 47 GB and was killed (run 016); in
  run 015 it kept 1,384 markers from its third round to its 64th. A pass
  that changes no net is not routed again (flow/eco_route.tcl; tried on
  `v20e3`'s placed cells, whose filled block then equals the routed one,
  DEF for DEF).
- The ECO times its edits on placement estimates for new nets over the
  extracted wires, and a net that a new cell splits keeps its whole old
  wire when the wires are read again, so the loop's slacks move between
  rounds (run 018: `u_ring/desc_store[108]` read +12.4 ps of hold after
  its first buffer and -19.9 ps in the next round). Sign-off after the
  route is the judge of each pass.
- The flow's own detailed route needs 43.0 to 43.8 GB at its peak on 12 threads,
  over the 40 GB aim (run 014: 93 minutes alone; run 018: 90 minutes).
- The ECO's slew step (`repair_design`) stops with RSZ-0074 (a tree from
  the global routes) on the incremental global routing, so the ECO repairs
  no slew; sign-off finds no slew miss on `v20e3` (run 017). Its second
  sizing step, after the slew step, no longer touches the hold cells
  (run 017); before, it made one scan input miss hold by 23.7 ps, which
  the hold loop then repaired (run 016).
- `make signoff` takes longer than a session: the flow from an empty
  build folder took 2 hours 38 minutes (run 014), each ECO pass about an
  hour with its route, the whole `signoff` run 45 to 49 minutes, and the
  own checks, the simulations and the hand-off views about 16 minutes. A
  run continues from the stages it has saved, since a stage is redone only
  when its inputs' content changes.
- OpenSTA in OpenROAD, the own check's timer, passes no rising edge through
  a clock gate whose SE is held at 1 by case analysis (`make icg-probe`,
  seen again in run 016 with OpenSTA 3.1.0), so the own check holds the
  scan flops' SE pins at 1 in shift mode instead of the `scan_en` port and
  then times all 21,913 scan inputs. Sign-off's shift-mode timing shows
  rising edges through the clock gates and a hold slack at all 21,913 scan
  inputs (run 015), so no sign-off item rests on this and no `tool:` row
  stands (runs/shift-mode-clock-gates.rst).
- The extra shift run that catches the `scan_en` mutant is not counted at a
  release (29 of 30 there).

Flat timing across a hierarchy does not apply, because the block has one level.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | testbench, reference model, macro and clock-gate simulation models |
| `models/` | Murphi models of the tag and completion protocol |
| `constraints/` | SDC for the flow and for sign-off in modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | the project's own checks, the hand-off views and the layout pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `doc/integration.rst` | integration notes: outline, pins, clocks, resets, port budgets, scan, supply and what is open |
| `runs/` | run table and run records |
| `tests/` | own test inputs, fault cases and the latency harness |

## Tools

The project needs the machine's installed `signoff` command, which is its
sign-off, and Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Verilator, Icarus Verilog and KLayout. Outside CI,
`make model` installs rumur from Debian for the protocol models.

## Test

```
make test
```

runs what CI runs, in two branches side by side. One branch runs the lock,
design, bench, coverage and mutant checks of `signoff`. The other
synthesizes the block, builds its floorplan and places it as variant `ci`.
Once both are done, three checks of the placed database run at the same
time: the placement checks (`flow/check_place.tcl`), the floorplan and scan
check (`scripts/check_floorplan.tcl`) and `signoff run --early`. CI fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply. A check that misses an item listed in
`signoff/pending` reports it as open. From a fresh clone `.ci/run` took
19 minutes, against 42 minutes when the same checks ran one after another
on the release placement (run 013).

CI differs from the release flow (`make flow`) only in these CI-only
variables and targets of `mk/ci.mk`:

| CI only | Setting | Reason |
|---|---|---|
| `CI_VARIANT` | `ci` | a release build in the same folder is never overwritten |
| `CI_PLACE_SETTINGS` | `GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0` | these passes took 11 of the 13 minutes of global placement (15 routability rounds that did not reach their target, two timing-driven rounds), and no CI check depends on them |
| `CI_PLACE_SETTINGS` | `POST_DETAIL_PLACE_TCL=` | the placement checks leave the placement stage for `ci-check-place`, so that their 3-minute grid check runs beside `signoff run --early` |
| `ci-bench`, `ci-flow` | the two branches, with `ci-place`, `ci-check-place`, `ci-check-floorplan` and `ci-early` in the second | the bench needs no layout, and the three checks only read the placed database |
| `CI_BENCH_JOBS`, `CI_FLOW_CORES`, `CI_EARLY_JOBS`, `CI_AFTER_BENCH` | 4, 4 and 6 jobs or threads, and the checks wait for the bench | the bench and the placement share 8 threads, then the three checks do |

CI still resizes and legalizes the placement, because on a global placement
the grid check finds the cells off their rails (PSM-0069) and the floorplan
check finds cells inside the macro halos. Note that the setup figures that the
placement checks print in CI are not comparable with those of the release
flow, whose global placement is timing-driven.

## Other targets

| Target | What it does |
|---|---|
| `make flow` | synthesis to GDS; a stage reruns only when the content of its inputs changed |
| `make route-rounds DRT_ROUNDS=N`, `make route-finish` | N rounds of detailed routing, from global routing or from the saved route, for a route that takes more than one session; then filler and the route views |
| `make signoff` | `make flow`, the ECO on the routed block three times (`make eco` into `FLOW_VARIANT-eco1`, with the supply stacks' V5 cuts, then into `FLOW_VARIANT-eco2` and `FLOW_VARIANT-eco`, each from the pass before), then the whole `signoff` run in both modes and the own checks below on that variant; fails at the end if any step failed |
| `make check-physical` | SLVT share, clocked registers, insertion and skew, hold-buffer area and hold by class, utilization and aspect, per corner and mode |
| `make check-place-faults FLOW_VARIANT=ci` | the placement checks on damaged copies of CI's placed database (no supply connection rules, one register without a clock) |
| `make scan-shift`, `make four-state` | scan shift through all 24 chains and the four-state reset simulation |
| `make latency` | completion header at the pins to its first beat in the reassembly buffer |
| `make handoff`, `make handoff-check` | GDS, LEF, timing model and SPEF for each corner, netlists and SDC for each mode, and their read-back |
| `make model` | the protocol models |
| `make picture`, `make picture-gds` | a picture of a stage's database by cell class (`FLOW_VARIANT=v5 PICTURE_STAGE=3_place`), or of the final GDS in the kit's layer colours |
| `make picture-congestion` | the global router's overflow over the core and macros (`CONGESTION_REPORT=...`) |
| `make picture-drc` | the detailed router's violations over the core and macros, with counts by type, layer and slice (`DRC_REPORT=...`) |
| `make placed-gds` | a GDS of a placed block (cells, macros and grid, no signal wires) as variant `X-placed`, for judging the grid with `signoff run --only drc` before routing |
| `make check-supply` | every power and ground pin of the final database is on a supply net (fails on `v20`, passes on `v20f`) |
| `make trunk-layers` | the clock trunk's nets by layer, from the guides and the routed wires (`TRUNK_STAGE`) |
| `make eco` | ECO on a routed block, written as a new variant (`FLOW_VARIANT=NEW ECO_FROM=OLD`): the port budgets' reference registers chosen again on the extracted block (flow/eco_refs.tcl), setup repair by sizing in passes checked on the extracted wires with the hold cells kept out, faster hold cells where a path still misses setup, clock buffers for far registers over the clock slew bound, slew repair, hold repair with delay cells or buffers at the endpoints the resizer leaves, an SL buffer and single threshold-voltage steps where setup leaves a narrow hold window, V5 cuts in the supply stacks (flow/pdn_vias.tcl, `ECO_PDN_VIAS=1`), then the changed nets routed again, or none when no net changed (runs 015 to 017) |
| `make grt-timing`, `make grt-groups`, `make grt-balance-trial`, `make hold-by-group`, `make macro-pin-sides`, `make clock-stages`, `make clock-drift`, `make leaf-spans`, `make routed-timing` | analysis sessions behind figures of the run records: timing and clock arrival by balance group with global-route parasitics, timing of the routed block on its extracted wires, a trial of balancing there (stops with ORD-2018, run 009), failing hold endpoints by clock group after the tree, where the logic on each macro bus lies, the clock insertion split at the balance groups' roots after the tree, the drift of each balance group's clock arrival from the tree step's estimate to global routing, and the extent of the clock gates' leaf nets |

Each own check has a `-fault` or `-faults` target that shows it failing on a
bad input.
