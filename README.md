# rma_engine

rma_engine is the remote memory access engine of a rack-scale PCIe cluster
adapter, built in ASAP7 at 1062.5 MHz. It takes put and get descriptors from host
memory, reads the source side with tagged reads, puts the completions back in
order in a 16 KB reassembly buffer and writes them to the other side. It then
retires each descriptor in order, writes a completion entry and raises MSI-X. The
block is a flat strip with seven SRAM macros between the host-side controller
(south) and the fabric-side controller (north).

![Cells of run 008 (v8, the present floorplan) after placement](runs/008-placement-v8.png)

The block is **not signed off**. Run 010 took it for the first time through
detailed routing, filler, the final views and GDS (`v13`), and ran the whole
`signoff` command on the result in modes `func` and `shift` at SS, TT and FF
(2 hours 11 minutes): SIGNOFF FAIL, 20 checks passed and 9 failed; every
failing item is listed in `signoff/pending` with its figure, and in run 010.
Detailed routing ran its first round only and left 54,231 violations, and the
clock tree (about 900 ps of insertion, over 200 ps of skew) left setup 236.7 ps
short at SS and hold 115.0 ps short at FF. Run 011 took the frozen RTL through
global routing (`v16`, `v17`) with run 010's fixes; no detailed route of it
exists.

Run 012 rebuilt the clock tree to the revised clock plan, after a review of
the plan by a reviewer who had no part in it (the design review, CR-1 to
CR-12): eight taps a clock, inverter stages of at most 53 um on M6 under a
spaced rule, clock gates copied per tap band and driving their own leaf
buffers, and the clock pins at the north end of the west edge. It also widened
the scan ports to 24 chains of at most 951 flops. The trunk is balanced (its
taps within about 1 ps of each other), but insertion still misses in all
three designs below the taps: the best (`v19`) puts its latest balance group
at 490.9 ps at SS on global-route parasitics against 350 ps, because the
trunk takes 192 ps to the taps (plan: 170), a gated register sits about
100 ps below its tap, and the balance pads every group to the latest.
`v19` routed globally without overflow, with setup at -12.9 ps (SS) and hold
at -18.5 ps (FF) after the repair there, the best so far (run 012).
CI now takes about 19 minutes (run 013), every mutant is caught (30 of 30),
and the own check times every scan flop in shift mode.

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
| size | about 50,000 cells (estimate) | 106,550 instances synthesized, 134,251 standard cells in the final database (fill, taps and macros aside) | runs 003, 010 (`v13`) |
| utilization at the floorplan and aspect | 54%, 4:1 | 52.9%, 4.00 | `make check-physical`, run 010 (`v13`) |
| SLVT share of cells | at most 25% | 11.9% in the final database | `make check-physical`, run 010 (`v13`) |
| scan chains of at most 1,000 flops, 24 chains | 1,000 | 911 on `core_clk` (22 chains of 894 to 911), 951 on `half_clk` (950 and 951); the shift simulation passes on all 24 chains of the placed netlist | `make check-floorplan`, `make scan-shift`, variant `s24` placed, e14d5e0 |
| insertion delay, slow corner | at most 350 ps | `core_clk` 901.4 ps, `half_clk` 810.0 ps, `scan_clk` 885.3 ps (own check, routed and extracted) (open); revised tree: latest balance group at 490.9 ps on global-route parasitics, best of three designs (`v19`) (open) | runs 010 (`v13`), 012 (`v19`, e0e63a6) |
| skew within a domain, slow corner | at most 80 ps | `core_clk` 203.4 ps, `half_clk` 119.8 ps, `scan_clk` 195.6 ps (own check, routed and extracted) (open); revised tree: group means 53.8 ps apart on global-route parasitics (`v19`) | runs 010 (`v13`), 012 (`v19`) |
| skew between the domains at crossing registers | at most 80 ps | -99.4 to 86.4 ps at SS over 3,008 pairs (own check, routed and extracted) (open) | run 010 (`v13`) |
| setup after the tree, slow corner | 0 ps at sign-off | -0.9 ps on 6 endpoints (`core_clk`), +6.1 ps (`half_clk`), flow constraints, placement estimates (`v19`) | run 012, e0e63a6 |
| hold after the tree | 0 ps at sign-off | -12.3 ps on 13 endpoints (`core_clk`, FF) after repair with 14,889 hold buffers (1,519.3 um2), placement estimates (`v19`) | run 012, e0e63a6 |
| hold buffers and delay cells | under 10% of cell area | 9.68% (1,842.0 of 19,024.1 um2) | `make check-physical`, run 010 (`v13`) |
| global routing overflow | none | 0, 28.40% of the resources used (`v19`); 0, 28.79% (`v18`) | run 012, e0e63a6 |
| setup and hold with global-route parasitics | 0 ps at sign-off | after repair there: setup -12.9 ps on 58 endpoints (SS), hold -18.5 ps on 16 endpoints (FF) (`v19`); -34.7 and -162.0 ps (`v18`); -20.2 and -101.3 ps (`v17`) | `make grt-timing`, runs 011 and 012, e0e63a6 |
| detailed routing | no violation | 54,231 violations after the first round, the only one run (`v13`); 53,647 (`v8`) | runs 009, 010 |
| setup and hold at sign-off in both modes, slew, DRC, LVS, IR, power | `signoff` | SIGNOFF FAIL (20 passed, 9 failed): setup -236.7 ps (SS), hold -115.0 ps (FF), 530 slew misses, DRC and LVS fail on routing errors and grid vias, VSS drop 3.09%; power 89.3 mW, passes | run 010 (`v13`) |

## Status

Closed: the full-size RTL (64 tags, seven macros) passes its five bench runs
under `signoff`, with coverage and mutants above their bars, and coverage runs
in CI. The protocol models pass with their seeded faults caught. Every macro
stands upright with its pins facing its logic, and the router reaches all of
them (DR-20). In the whole `signoff` run of run 010 on the routed block these
checks passed: lock, design, bench, coverage, mutants, gatesim (synthesized
and final netlist), size, equiv, structure, crossings, placement, grid, macros,
power, corners, parasitics, sdc, constrained, exceptions and goals. A shift simulation passed through all 16 chains
of that final netlist. The 24 chains of the placed variant `s24` hold at most
951 flops each, and the shift and four-state simulations pass on its netlist.
The hand-off views of `v13` were written and read back
(`make handoff`, `make handoff-check`: HANDOFF CHECK PASS). The own physical
checks, the hand-off views and `make signoff` are written, each check with a
fault target that has been seen to fail.

Open, each with its figure in `signoff/pending` where a check measures it
(run 010, `v13`, unless another run is named):

- Detailed routing has run one round only (65 minutes on 14 threads) and
  leaves 54,231 violations spread along the strip, about 3,300 of them at the
  via stacks of the M9 straps; `routing`, `drc` and `lvs` fail on them (36,222
  markers, 17 of 20 deck rule groups, 2,871 shorts). A whole route (`v15`,
  run 011) was stopped in its second round, which would have taken about two
  hours. Deeper derating of M2 and M3 at global routing did not converge
  (`v12`). The first round of `v19`'s detailed route ran in run 012; no
  detailed route of the present RTL has converged yet.
- The clock tree misses its insertion limit. Routed (run 010), insertion is
  901.4 ps (`core_clk`) and skew 203.4 ps at SS against 350 and 80 ps, and
  the skew between the domains at crossing registers spans -99.4 to 86.4 ps.
  Three designs of the revised tree (run 012) miss it too; the best (`v19`)
  puts its latest balance group at 490.9 ps at SS on global-route
  parasitics, because the trunk takes 192 ps to the taps (plan: 170), a
  gated register sits about 100 ps below its tap, and the balance pads every
  group to the latest, 54 ps above the earliest. It stands, with this cause
  in `signoff/pending`.
  Setup misses by 236.7 ps at SS and hold by 115.0 ps at FF on run 010's
  routed block (`slack`); `v19` is at -12.9 and -18.5 ps at global routing.
  The hold ECO stage (`make eco`) has not been run.
- `v19`'s first detailed-route round left 72,501 violations, among them
  21,882 from the trunk rule's widths, which the kit's width tables do not
  allow; the rule now doubles the spacing at the default widths (`v20`, not
  yet routed).
- Slew misses on 530 pins at SS, most on the SE and ENA pins of the clock gate
  copies, whose nets were not buffered again (`electrical`); repair_design now
  runs after the tree, not yet through routing (`v14`). The static drop on VSS
  is 3.09% against 3% (`ir`).
- `clocks` fails on port skew (42 port registers up to 89.9 ps from the mean
  against 47.1 ps) and on clock slew at 52 pins; the `scan_clk` port has no
  buffer; the grid's via stacks to M9 break the deck's V4 to V6 spacing
  (3,847 errors on V6); `record` has no row in `runs/signoff.csv` yet.
- The four-state reset simulation of run 010's final netlist left
  `scan_out[1]` unknown after reset in functional mode (DR-12). Chains now
  end on control registers, and it passes on `v16`'s placed netlist; a final
  netlist of `v16` does not exist yet.
- The grid's via spacing passes the deck on `v16`'s placed block (95 of
  473 windows); the M7 width error found there is fixed in `v17` and not
  yet judged. The drop on VSS and the `scan_clk` buffer are fixed in the
  layout and not yet judged by `signoff` (ir needs a routed block).
- The layouts up to `v17` have 16 chains of up to 1,432 flops. From `v18`
  (run 012) the layouts have the 24 chains; none of them is routed yet.
- OpenSTA passes no rising edge through a clock gate whose SE is held at 1
  by case analysis, so the own check holds the scan flops' SE pins at 1 in
  shift mode instead of the `scan_en` port and then times all 21,913 scan
  inputs (a `tool:` row under `physical_hold_scan`; runs/shift-mode-clock-gates.rst).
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
| `make signoff` | `make flow`, then the whole `signoff` run in both modes and the own checks below; fails at the end if any step failed |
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
| `make eco` | hold ECO on a routed block, written as a new variant (`FLOW_VARIANT=NEW ECO_FROM=OLD`); not yet run |
| `make grt-timing`, `make grt-groups`, `make grt-balance-trial`, `make hold-by-group`, `make macro-pin-sides`, `make clock-stages` | analysis sessions behind figures of the run records: timing and clock arrival by balance group with global-route parasitics, a trial of balancing there (stops with ORD-2018, run 009), failing hold endpoints by clock group after the tree, where the logic on each macro bus lies, and the clock insertion split at the balance groups' roots after the tree |

Each own check has a `-fault` or `-faults` target that shows it failing on a
bad input.
