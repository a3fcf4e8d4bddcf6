# rma_engine

rma_engine is the remote memory access engine of a rack-scale PCIe cluster
adapter, built in ASAP7 at 1062.5 MHz. It takes put and get descriptors from host
memory, reads the source side with tagged reads, puts the completions back in
order in a 16 KB reassembly buffer and writes them to the other side. It then
retires each descriptor in order, writes a completion entry and raises MSI-X. The
block is a flat strip with seven SRAM macros between the host-side controller
(south) and the fabric-side controller (north).

![Final GDS of run 014 (v20), drawn with the kit's layer colours](runs/014-final-gds-v20.png)

The block is **not signed off**. Run 015 took the routed block of run 014
(`v20f`) through the scripted ECO (`make eco`, variant `v20e`) and ran the
whole `signoff` command on it in modes `func` and `shift` at SS, TT and FF
(52 minutes, with `--record`): SIGNOFF FAIL, 24 checks passed. The one
miss left is setup: -52.1 ps at SS in func mode on 149 endpoints (the
worst from `scan_in[12]`, on a path where the ECO added buffers for
hold). Hold now passes in both modes at every corner (+1.4 ps at FF in
shift mode), no pin is over the slew limit, the register clock slew is
51.2 ps at TT (limit 60), the static drop is 2.28% (V5 cuts added to the
supply stacks, flow/pdn_vias.tcl), and routing, DRC and LVS pass,
although the ECO's own detailed route ended with 1,384 router markers
that did not clear in 64 rounds. The own checks on `v20e` pass hold by
class in both modes at every corner; the clock tree still misses its
insertion limit (504.7 ps at SS against 350) and `core_clk`'s skew limit
by 0.6 ps (80.6 against 80).

The RTL is frozen at commit 9308882, with a die of 424.44 x 107.73 um and a core
of 422.28 x 105.57 um (see the floorplan section of the specification). Two
changes have followed the first freeze (2729918). Commit 73ef5e2 narrows the
stored read tags to six bits, for sign-off's `rtl` check. Commit 9308882 widens
`scan_in` and `scan_out` from 16 to 24 bits, because 16 chains could not hold
the netlist's scan flops within 1,000 each (the floorplan check's open item
`floorplan_chain_length`, 1,432 flops in runs 008 to 010). A later RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| put throughput, 4 KB, aligned source, 600 ns, 64 tags | at least 200 Gb/s | 210.1 Gb/s (`FIGURE put_gbps`) | bench `+test=workload`, 26b486c |
| put throughput, source at offset 0x10 | reported only | 179.3 Gb/s | bench `+test=workload`, 26b486c |
| completion header at the pins to its first beat in the buffer | at most 5 core cycles | 5 cycles | `make latency`, 73ef5e2 |
| mutants caught | 85% of 30, 70% of 20 | 100% (30 of 30; 29 of 30 without the extra shift run, which a release does not count) and 100% (20 of 20) | `signoff --only mutants`, d3f9f3a |
| RTL coverage, in CI | 90% of lines and branches | 99.8% and 99.6% | `signoff --only coverage`, d3f9f3a |
| size | about 50,000 cells (estimate) | 106,267 instances synthesized, 127,063 standard cells in the final database (fill, taps and macros aside) | run 014 (`v20`) |
| utilization at the floorplan and aspect | 54%, 4:1 | 52.9%, 4.00 | `make check-physical`, run 010 (`v13`) |
| SLVT share of cells | at most 25% | 13.8% in the final database | `make check-physical`, run 014 (`v20`) |
| scan chains of at most 1,000 flops, 24 chains | 1,000 | 911 on `core_clk` (22 chains of 894 to 911), 951 on `half_clk` (950 and 951); the shift simulation passes on all 24 chains of the placed netlist | `make check-floorplan`, `make scan-shift`, variant `s24` placed, e14d5e0 |
| insertion delay, slow corner | at most 350 ps | `core_clk` 504.7 ps, `half_clk` 469.3 ps, `scan_clk` 530.0 ps (own check, routed and extracted) (open) | run 015 (`v20e`) |
| skew within a domain, slow corner | at most 80 ps | `core_clk` 80.6 ps (open), `half_clk` 30.5 ps, `scan_clk` 80.6 ps (open) (own check, routed and extracted) | run 015 (`v20e`) |
| skew between the domains at crossing registers | at most 80 ps | -22.6 to 28.1 ps at SS over 2,987 pairs (own check, routed and extracted) | run 014 (`v20`) |
| setup after the tree, slow corner | 0 ps at sign-off | -0.9 ps on 6 endpoints (`core_clk`), +6.1 ps (`half_clk`), flow constraints, placement estimates (`v19`) | run 012, e0e63a6 |
| hold after the tree | 0 ps at sign-off | -12.3 ps on 13 endpoints (`core_clk`, FF) after repair with 14,889 hold buffers (1,519.3 um2), placement estimates (`v19`) | run 012, e0e63a6 |
| hold buffers and delay cells | under 10% of cell area | 9.39% (1,709.8 of 18,200.4 um2) | `make check-physical`, run 014 (`v20`) |
| global routing overflow | none | 0, 28.42% of the resources used (`v20`) | runs 012, 014 |
| setup and hold with global-route parasitics | 0 ps at sign-off | after repair there: setup -5.9 ps (SS), hold -22.4 ps (FF) (`v20`); -12.9 and -18.5 ps (`v19`) | `make grt-timing`, runs 012 and 014 |
| detailed routing | no violation | 0 after nine rounds, 93 minutes on 12 threads, peak 43.8 GB (aim: 40 GB) (`v20`) | run 014 |
| setup and hold at sign-off in both modes, slew, DRC, LVS, IR, power | `signoff` | SIGNOFF FAIL (24 passed): setup -52.1 ps (SS, func, 149 endpoints); hold met (+1.4 ps, FF, shift), slew and clock slew (51.2 ps at TT) met, drop 2.28%, DRC, LVS and routing pass, power 85.6 mW | run 015 (`v20e`) |

## Status

Closed: the full-size RTL (64 tags, seven macros) passes its five bench runs
under `signoff`, with coverage and mutants above their bars, and coverage runs
in CI. The protocol models pass with their seeded faults caught. Every macro
stands upright with its pins facing its logic, and the router reaches all of
them (DR-20). In the whole `signoff` run of run 014 on the routed block
(`v20`) these checks passed: lock, design, bench, coverage, mutants, gatesim
(synthesized and final netlist), size, equiv, structure, crossings, rtl,
placement, macros, power, corners, parasitics, sdc, constrained,
exceptions and goals; routing, DRC and LVS found nothing (each failed
only on its old pending row, now removed), and the skew
between the domains at crossing registers is within 28.1 ps. Detailed
routing converges in one session. The 24 chains of the placed variant `s24` hold at most
951 flops each, and the shift and four-state simulations pass on its netlist.
On `v20f`'s final netlist the shift simulation passes on all 24 chains
(910 to 951 flops) and the four-state simulation passes, and its hand-off
views were written and read back (`make handoff`, `make handoff-check`:
HANDOFF CHECK PASS, run 014). The own physical
checks, the hand-off views and `make signoff` are written, each check with a
fault target that has been seen to fail.

Open, each with its figure in `signoff/pending` where a check measures it
(run 014, `v20`, or run 015, `v20e`, as named):

- The clock tree misses its insertion limit: 504.7 ps at SS on `core_clk`
  (469.3 on `half_clk`, 530.0 on `scan_clk`) against 350 ps, and `core_clk`
  spreads 80.6 ps against 80 (run 015; 517.2 and 93.7 ps in run 014). The port, the root mux and the trunk take
  259 to 264 ps to the tap outputs (plan: 170). The latest registers
  (`u_reasm/write_tag`) and the 16 clock pins over the slew limit in run
  014 (now fed by the ECO's clock buffers) are
  driven by leaf buffers of the gate copies 75 to 90 um away, across the
  back-to-back bank pair. It stands, with this cause in `signoff/pending`;
  the best of three designs (run 012), and the limit does not move.
- Setup misses by 52.1 ps at SS in func mode on 149 endpoints after the
  ECO (run 015, `v20e`; before it -33.8 ps on 167). The worst are
  `scan_in` paths whose hold at FF and setup at SS leave a few ps beside
  the port's HB4 delay cell, where the ECO added buffers for hold, timed
  on placement estimates for the nets it changed. A second ECO pass on
  the extracted wires, choosing each cell by its cost before inserting
  it, has not been run.
- The ECO's detailed route ends with 1,384 router markers (shorts and
  end-of-line rules on M2, M3 and M6, on nets it routed again) that did
  not clear from its third round to its 64th; sign-off's routing, DRC and
  LVS pass on it. Its first two rounds sweep the whole die (26 minutes
  each at about 44 GB), and it stopped twice on DRT-1231 at one register's
  SE pin, cured by taking up that net's wires.
- Detailed routing needs 43.8 GB at its peak on 12 threads, over the 40 GB
  that the closure aims at; it took 3 hours 2 minutes in an earlier session
  where other flow runs shared the cores, and 93 minutes alone.
- `make signoff` has not yet been run in one go from a clean checkout. Run
  014 ran its parts one after another in one session: the flow from an
  empty build folder (2 hours 38 minutes), the whole `signoff` run (45.6
  minutes), the own physical checks, the scan and four-state simulations
  and the hand-off views (15.9 minutes). Release 1.0 has not been made,
  because the block is not signed off.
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
| `make signoff` | `make flow`, the ECO on the routed block twice (`make eco` into `FLOW_VARIANT-eco1`, with the supply stacks' V5 cuts, and from there into `FLOW_VARIANT-eco`), then the whole `signoff` run in both modes and the own checks below on that variant; fails at the end if any step failed |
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
| `make eco` | ECO on a routed block, written as a new variant (`FLOW_VARIANT=NEW ECO_FROM=OLD`): the port budgets' reference registers chosen again on the extracted block (flow/eco_refs.tcl), setup repair by sizing in passes checked on the extracted wires with the hold cells kept out, faster hold cells where a path still misses setup, clock buffers for far registers over the clock slew bound, slew repair, hold repair with delay cells or buffers at the endpoints the resizer leaves, V5 cuts in the supply stacks (flow/pdn_vias.tcl, `ECO_PDN_VIAS=1`), then the changed nets routed again (runs 015, 016) |
| `make grt-timing`, `make grt-groups`, `make grt-balance-trial`, `make hold-by-group`, `make macro-pin-sides`, `make clock-stages` | analysis sessions behind figures of the run records: timing and clock arrival by balance group with global-route parasitics, a trial of balancing there (stops with ORD-2018, run 009), failing hold endpoints by clock group after the tree, where the logic on each macro bus lies, and the clock insertion split at the balance groups' roots after the tree |

Each own check has a `-fault` or `-faults` target that shows it failing on a
bad input.
