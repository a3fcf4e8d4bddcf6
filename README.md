# rma_engine

rma_engine is the remote memory access engine of a rack-scale PCIe cluster
adapter, built in ASAP7 at 1062.5 MHz. It takes put and get descriptors from host
memory, reads the source side with tagged reads, puts the completions back in
order in a 16 KB reassembly buffer and writes them to the other side. It then
retires each descriptor in order, writes a completion entry and raises MSI-X. The
block is a flat strip with seven SRAM macros between the host-side controller
(south) and the fabric-side controller (north).

![Final GDS of run 022 (variant base, commit dbd8ee4) before its ECO, drawn with the kit's layer colours](runs/022-final-gds-base.png)

The block is **not signed off** and **not released**. The last layout
that passed sign-off is run 017 (`v20e3`, commit f55e26a). It holds the
RTL of commit 75b7d49, from before the repairs below, so a block built
from it carries the eight defects that they repair.

The RTL at this commit repairs eight defects that simulation found
(commits c9c99c3 and 5c360a2), four of them serious: a tag was used again
while a completion of its last read could still arrive, after a poisoned
or `err` completion that was not the last, after a completion cut by the
fabric reset, while a read request waited at its port past its timeout,
and while it waited across a core reset drain. The others are a `TIMEOUT`
count for a read that ended with status 0, a cut fabric completion that
failed with status 2 instead of 6, fabric completions starved by
full-rate host completions, and `frx_ready` taking a beat after the core
logic was cleared. Each has a bench case that fails on the RTL before its
repair. Commit dbd8ee4 hands the host window queue's writes on from an
output register, because the path from the queue's read multiplexer to
the rings and the scatter memory across the macro row was the worst
routed path of the earlier layouts (runs 020 and 021) and was out of
reach of ECO sizing.

The layout of this RTL (run 022, variant `base`) routes with no
violation in six rounds. Routed and extracted, before its ECO, it misses
setup at SS by 52.4 ps over 81 `core_clk` endpoints (inside `u_notify`)
and hold at FF by 47.5 ps over 178 endpoints, mostly scan inputs.
Its first ECO pass (`base-eco1`) takes setup to -6.7 ps on one
scan input and hold at FF to -10.7 ps over 8 endpoints in the ECO's own
timing (209 cells added, 575 nets changed), but its detailed route
stopped twice with DRT-1231 on SE pins of scan flops and was stopped in
its third attempt, so that pass has no routed database.
The whole `signoff` run on the routed database before the ECO (`-D
variant=base`) ended with SIGNOFF FAIL, 24 checks passed. It fails slack
(the misses above), clocks (`u_hrx/port_hold` 56.6 ps from the port
registers' mean at SS against 47.1, and 11 clock pins over the 60 ps
slew limit at TT, worst 69.6 ps in `u_hrx`'s window queue), electrical (180 pins at SS over the 0.32 ns slew limit, 118 of
them in `u_reasm/u_put_release`, worst 0.378 ns) and ir (VSS drop 3.08%
against 3%, at `u_tag/u_ctx`, on the supply stacks that the first ECO
pass widens), and record for the setup and hold figures; lvs, drc,
routing, gatesim, power and mutants pass. The
second and third ECO passes, the own checks after the ECO, the
scan-shift and four-state simulations and the hand-off views have not
run on this layout. The own check on its routed database
before the ECO finds the clock skew over its limit (108.1 ps against 80,
`signoff/pending`).

The RTL was first frozen at commit 2729918, with a die of 424.44 x 107.73 um
and a core of 422.28 x 105.57 um (see the floorplan section of the
specification). Four changes have followed, each with its reason:

- commit 73ef5e2 narrows the stored read tags to six bits, for sign-off's
  `rtl` check
- commit 9308882 widens `scan_in` and `scan_out` from 16 to 24 bits,
  because 16 chains could not hold the netlist's scan flops within 1,000
  each (`floorplan_chain_length`, 1,432 flops in runs 008 to 010)
- commits c9c99c3 and 5c360a2 repair the eight defects above, each shown
  by a failing bench case
- commit dbd8ee4 adds the window queue's output register, for the routed
  path above

A later RTL change needs a reason from a report, a review or a failing
test. No ECO script or metal patch has left the build: `make signoff`
runs the ECO (flow/eco.tcl and the scripts it sources) on the new layout
as it did on the old one.

## Targets and results

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| put throughput, 4 KB, aligned source, 600 ns, 64 tags | at least 200 Gb/s | 210.1 Gb/s (`FIGURE put_gbps`) | bench `+test=workload`, run 022, dbd8ee4 |
| put throughput, 4 KB, source at offset 0x10, 600 ns, 64 tags | at least 200 Gb/s | 179.3 Gb/s (`FIGURE put_unaligned_gbps`), **not met** (148.6 Gb/s at 48 tags against 150) | bench `+test=workload`, run 022, dbd8ee4 |
| completion header at the pins to its first beat in the buffer | at most 5 core cycles | 5 cycles | `make latency`, run 022, dbd8ee4 |
| mutants caught | 85% of 30, 70% of 20 | 100% (30 of 30; 29 of 30 without the extra shift run, which a release does not count) and 100% (20 of 20) | `signoff --only mutants`, run 022, dbd8ee4 |
| RTL coverage, in CI | 90% of lines and branches | 99.6% and 99.3% | `signoff --only coverage`, run 022, dbd8ee4 |
| size | about 50,000 cells (estimate) | 108,070 cells synthesized | run 022, dbd8ee4 |
| utilization at the floorplan and aspect | 54%, 4:1 | 53.45%, 4.00 | `make check-physical`, run 022, dbd8ee4 |
| SLVT share of cells | at most 25% | 13.88% in the routed database before the ECO | `make check-physical`, run 022, dbd8ee4 |
| scan chains of at most 1,000 flops, 24 chains | 1,000 | 911 on `core_clk` (22 chains of 894 to 911), 951 on `half_clk` (950 and 951); the shift simulation passes on all 24 chains of the placed netlist | `make check-floorplan`, `make scan-shift`, variant `s24` placed, e14d5e0 |
| insertion delay, slow corner | at most 350 ps | `core_clk` 513.0 ps, `half_clk` 470.3 ps, `scan_clk` 538.2 ps (own check, routed and extracted, before the ECO) (open) | run 022, dbd8ee4 |
| skew within a domain, slow corner | at most 80 ps | `core_clk` 108.1 ps (open), `half_clk` 34.1 ps, `scan_clk` 108.1 ps (open) (own check, routed and extracted, before the ECO) | run 022, dbd8ee4 |
| skew between the domains at crossing registers | at most 80 ps | -54.7 to 59.7 ps at SS over 4,197 pairs (own check, routed and extracted, before the ECO) | run 022, dbd8ee4 |
| setup after the tree, slow corner | 0 ps at sign-off | -80.7 ps on 181 endpoints (`core_clk`), -14.2 ps on 15 (`half_clk`), flow constraints, placement estimates | run 022, dbd8ee4 |
| hold after the tree | 0 ps at sign-off | -29.0 ps on 32 endpoints (`core_clk`, FF) after repair with 16,852 hold buffers (1,719.9 um2), placement estimates | run 022, dbd8ee4 |
| hold buffers and delay cells | under 10% of cell area | 9.37% after the edits of the first ECO pass, the ECO's own hold buffers counted (16,990 cells, 1,732.3 of 18,493.6 um2); 9.29% on the routed database before the ECO. Not measured on a final database after all ECO passes (open) | own check (cell stage) on `base-eco1/6_eco_placed.odb`, run 022, dbd8ee4 |
| global routing overflow | none | 0, 28.01% of the resources used | run 022, dbd8ee4 |
| setup and hold with global-route parasitics | 0 ps at sign-off | after repair there: setup -15.5 ps over 14 endpoints, TNS -85.1 ps (SS), hold -36.6 ps (the flow's report) | run 022, dbd8ee4 |
| detailed routing | no violation | 0 after nine rounds, 93 minutes on 12 threads, peak 43.8 GB (aim: 40 GB) (`v20`); the ECO's route: 0 after four rounds, 63 minutes on 8 threads, peak 40.4 GB (`v20e2`), and 54 minutes, peak 40.8 GB (`v20e3`) | runs 014, 016, 017 |
| setup and hold at sign-off in both modes, slew, DRC, LVS, IR, power | `signoff` | SIGNOFF PASS (28 passed): setup +0.7 ps (SS, func), hold +1.0 ps (FF, shift) and +2.9 ps (FF, func); no slew or capacitance miss, clock slew 48.8 ps at TT, port registers within 29.6 ps, drop 2.28%, DRC, LVS and routing pass, power 85.6 mW (estimate) | run 017 (`v20e3`), f55e26a |

## Status

Closed on the RTL of this commit (dbd8ee4, run 022): the full-size RTL
(64 tags, seven macros) passes its five bench runs and the shift run under
`signoff`, with coverage and mutants above their bars, and the six runs
also pass at 48 tags. The bench's controller models fail any tag issued
again while a completion of its last read is still due, and the `resets`
run holds read requests at both transmit ports across a core reset,
released after the reset drain and shortly before it ends. The quarantine
fault cases fail on their faulty RTL copies and the completion latency
is 5 cycles. The protocol models passed with their seeded faults
caught in run 019; the later changes are outside what they model.

Closed on the layout of the RTL before the repairs (run 017, `v20e3`,
commit f55e26a): the whole `signoff` run gave SIGNOFF PASS with 28 checks,
with setup and hold met in both modes at SS, TT and FF, and the own checks,
the scan shift and four-state simulations and the hand-off views passed on
it. That shows what the flow and the ECO reach, but it is not a sign-off
of this RTL.

Open, each with its figure in `signoff/pending` where a check measures it:

- This RTL is not signed off. Run 022's layout is at its first ECO pass
  (see above); next come the second and third passes, then the whole
  `signoff` run and the steps of `make signoff` after it.
- The `core_clk` skew of run 022 is 108.1 ps at SS against 80 (404.9 ps
  at `u_reasm/u_bank0_lo/read_data[73]` to 513.0 ps at the clock pin of
  `u_reasm/u_bank0_hi`, own check on the routed database before the ECO;
  run 017: 78.9 ps). The spread lies inside one balance group: the 384
  free registers of the tap band at x = 236 um span 433.0 to 540.0 ps at
  the tree step's own estimate, because the balance step equalizes the
  groups' means (26.9 ps apart) and not the leaf tree under a group. A
  fix changes the tree step, so the layout is built again from the tree.
- Sign-off's clocks check fails on run 022 before the ECO: the `hrx_`
  port register `u_hrx/port_hold` is clocked 56.6 ps after the port
  registers' mean at SS (at most 47.1), and 11 clock pins in `u_hrx`'s
  window queue see 69.6 ps of clock slew at TT (at most 60). The ECO's
  clock buffers for far registers may take the second; neither has been
  tried.
- A 4 KB put from a source at offset 0x10 reaches 179.3 Gb/s at 64 tags
  against 200 (148.6 at 48 tags against 150). 15 of its 17 reads cross a
  256-byte destination boundary and leave as two writes, and the put
  readout then binds at about 181 Gb/s (specification, Throughput).
- The hold-cell budget is not measured on a final database of a layout of
  the repaired RTL after all its ECO passes. The own check, which counts
  the ECO's hold buffers, reads 9.37% after the edits of run 022's first
  pass, before its route.
- The clock tree misses its insertion limit: 503.1 ps at SS on `core_clk`
  (469.8 on `half_clk`, 528.4 on `scan_clk`) against 350 ps in the own
  check of run 017, with skew within its limit (78.9 ps on `core_clk`).
  The port, the root mux and the trunk take 259 to 264 ps to the tap
  outputs (plan: 170), and the balance pads every group to the latest.
  It stands, with this cause in `signoff/pending`; the limit does not
  move. On run 022's routed database before the ECO the own check reads
  513.0 ps (`core_clk`), 470.3 ps (`half_clk`) and 538.2 ps (`scan_clk`).
- The ECO's detailed route can stop with DRT-1231 (a pin without access
  point), as in runs 018 and 020, and the cause of the lost access points
  was not found. The script then takes up the wires of every pin that the
  message names and routes again. In run 022's first pass it stopped
  twice, each time 15 to 22 minutes into the whole-die round, on a
  different SE pin. The stored access points of cells that the ECO's
  legalization moved may be stale (an incremental route recomputes them
  from scratch, OpenROAD issue 5867); this has not been tried.
- The ECO times its edits on placement estimates for new nets over the
  extracted wires, and a net that a new cell splits keeps its whole old
  wire when the wires are read again, so the loop's slacks move between
  rounds (run 018: `u_ring/desc_store[108]` read +12.4 ps of hold after
  its first buffer and -19.9 ps in the next round). Sign-off after the
  route is the judge of each pass.
- The flow's own detailed route needs 43 to 44 GB at its peak on 12
  threads, over the 40 GB aim (run 022: 44.0 GB, 97 minutes), and the
  ECO's route sweeps the whole die in its first rounds even for a few
  changed nets.
- The ECO's slew step (`repair_design`) stops with RSZ-0074 (a tree from
  the global routes) on the incremental global routing, so the ECO repairs
  no slew. Sign-off found no slew miss on `v20e3` (run 017), but 180
  pins over the limit at SS on run 022's routed database before the ECO
  (118 in `u_reasm/u_put_release`, worst 0.378 ns against 0.32), which
  that ECO cannot repair as it stands.
- `make signoff` takes longer than a session: the flow from an empty
  build folder took 2 hours 51 minutes (run 022), each ECO pass one to
  two hours with its route, the whole `signoff` run 45 to 49 minutes, and
  the own checks, the simulations and the hand-off views about 16
  minutes. A run continues from the stages it has saved, since a stage is
  redone only when its inputs' content changes.
- OpenSTA in OpenROAD, the own check's timer, passes no rising edge through
  a clock gate whose SE is held at 1 by case analysis (`make icg-probe`,
  seen again in run 016 with OpenSTA 3.1.0), so the own check holds the
  scan flops' SE pins at 1 in shift mode instead of the `scan_en` port and
  then times all scan inputs. Sign-off's shift-mode timing shows rising
  edges through the clock gates (run 015), so no sign-off item rests on
  this and no `tool:` row stands (runs/shift-mode-clock-gates.rst).
- The extra shift run that catches the `scan_en` mutant is not counted at a
  release (29 of 30 there).
- The `registers` bench run's mask race holds the host completion jitter
  at zero while it runs. Faulty RTL copies with the mask ignored fail the
  run at earlier mask checks; a fault that only the race would show has
  not been tried.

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
