# rma_engine

rma_engine is the remote memory access engine of a rack-scale PCIe cluster
adapter, built in ASAP7 at 1062.5 MHz. It takes put and get descriptors from host
memory, reads the source side with tagged reads, puts the completions back in
order in a 16 KB reassembly buffer and writes them to the other side. It then
retires each descriptor in order, writes a completion entry and raises MSI-X. The
block is a flat strip with seven SRAM macros between the host-side controller
(south) and the fabric-side controller (north).

![Cells of run 008 (v8, the present floorplan) after placement](runs/008-placement-v8.png)

The block is **not signed off**. It has been carried through placement, a
balanced clock tree with setup and hold repair, and the flow's global routing
without overflow (runs 008 and 009). Timed with global-route parasitics it
misses setup by 273.4 ps and hold by 140.2 ps (`v10`, run 009), because the
tree was balanced on the placement estimate. Detailed routing was started for
the first time in run 009: its first round took about 90 minutes and left
53,647 violations, and the following rounds could not end within a working
session. No routed database, GDS or full sign-off run exists yet.

The RTL is frozen at commit 2729918, with a die of 424.44 x 107.73 um and a core
of 422.28 x 105.57 um (see the floorplan section of the specification). A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| put throughput, 4 KB, aligned source, 600 ns, 64 tags | at least 200 Gb/s | 210.1 Gb/s (`FIGURE put_gbps`) | bench `+test=workload`, 26b486c |
| put throughput, source at offset 0x10 | reported only | 179.3 Gb/s | bench `+test=workload`, 26b486c |
| completion header at the pins to its first beat in the buffer | at most 5 core cycles | 5 cycles | `make latency`, 2729918 |
| mutants caught | 85% of 30, 70% of 20 | 90% (27 of 30) and 100% (20 of 20) | `signoff --only mutants`, eaf5b4b |
| RTL coverage, in CI | 90% of lines and branches | 99.6% and 99.1% | `signoff --only coverage`, 26b486c |
| size | about 50,000 cells (estimate) | 106,550 instances synthesized, 131,970 cells after the tree and hold repair | runs 003, 008 (`v8`) |
| utilization at the floorplan and aspect | 54%, 4:1 | 52.9%, 4.00 | `make check-physical`, run 008 (`v8`) |
| SLVT share of cells | at most 25% | 11.7% after the tree and hold repair | `make check-physical`, run 008 (`v8`) |
| scan chains of at most 1,000 flops, 16 chains | 1,000 | 1,432 (open) | run 008, c2c74b9 |
| insertion delay, slow corner | at most 350 ps | 703.6 ps (flow estimate, clock wires on M5, `v9`), 862.6 ps (own check, the platform's clock wire figure, `v8`) (open) | run 008, 4d60987 |
| skew within a domain, slow corner | at most 80 ps | `core_clk` 96.0 ps, `half_clk` 54.8 ps (flow estimate, `v9`); 149.6 and 121.6 ps (own check, `v8`) (open) | run 008, 4d60987 |
| skew between the domains at crossing registers | at most 80 ps | -77.0 to 70.6 ps at SS (own check after the tree, `v8`; not yet on a routed database) | run 008, 4d60987 |
| setup after the tree, slow corner | 0 ps at sign-off | -24.2 ps on register paths (`core_clk`), -36.2 ps (`half_clk`), -53.2 ps from `scan_in` in the flow's constraints (`v8`) | run 008, 4d60987 |
| hold after the tree | 0 ps at sign-off | flow: -22.4 ps on 26 endpoints after repair; own check: -76.6 ps on 1,344 endpoints (FF, func) (`v8`) | run 008, 4d60987 |
| hold buffers and delay cells | under 10% of cell area | 9.76% (1,830.4 of 18,748.4 um2) | `make check-physical`, run 008 (`v8`) |
| global routing overflow | none | 0 with each bank facing its own column of logic, 30.1% of the resources used (`v8`, after hold repair); 763 at best and not removed with the first bank pairs (`v6`) | run 008, 4d60987 |
| setup and hold with global-route parasitics | 0 ps at sign-off | setup -273.4 ps on 2,983 endpoints, hold -140.2 ps on 1,679 endpoints (`core_clk`, slow and fast) with wide clock gates copied (`v10`); -310.6 and -199.9 ps without (`v8`) | `make grt-timing`, runs 008 and 009, 3d9b979 |
| detailed routing | no violation | 53,647 violations after the first round (`v8`); not finished | run 009 |
| setup and hold at sign-off in both modes, slew, DRC, LVS, IR, power | `signoff` | not run: no routed database | |

## Status

Closed: the full-size RTL (64 tags, seven macros) passes its five bench runs
under `signoff`, with coverage and mutants above their bars, and coverage runs
in CI. The protocol models pass with their seeded faults caught. Every macro
stands upright with its pins facing its logic, and the router reaches all of
them (DR-20). Scan chains visit one clock group after the other, which took the
failing hold endpoints before repair from about 30,000 to about 6,000 at the
fast corner; a shift simulation passes through all 16 chains of the placed
netlist, and the four-state reset simulation passes. Hold repair after the tree
now finishes (about 30 minutes and 15,500 buffers; the own check counts hold
buffers and delay cells at 9.8% of the cell area). The own
physical checks, the hand-off views and `make signoff` are written, each check
with a fault target that has been seen to fail.

Open, each with its figure in `signoff/pending` where a check measures it:

- The cell count is about twice the estimate, and with 21,925 scan flops the 16
  chains cannot stay within 1,000 flops each.
- Insertion delay is about twice the limit, and skew within each domain is
  over 80 ps (own check after the tree, run 008). Skew between the domains at
  crossing registers is within 80 ps there, not yet on a routed database.
- Global routing overflowed horizontally over the first bank pair (run 008,
  `v6`). The banks now face their halves across a column of logic each, which
  took setup at placement from -150 to -35 ps and routes globally without
  overflow, hold buffers included (`v8`).
- Setup after the tree is -24.2 ps on register paths and -36.2 ps in
  `half_clk` (slow corner, `v8`), and the own check finds hold misses at the
  fast corner after repair that the flow's estimate does not show (its clock
  wires are estimated on M5, the check's with the platform's figure).
- At global routing (`v8`) setup was -310.6 ps on 3,579 endpoints and hold
  -199.9 ps on 1,270 endpoints (`core_clk`), with clock leaf delays of up to
  237 ps behind a clock gate whose registers lie 140 um apart. A copy of each
  wide gate for every 45 um of its registers (`v10`, run 009) gave -273.4 and
  -140.2 ps; moving the gates to their registers and routing clocks on M5 to
  M7 as well (`v11`) gave -328.3 and -242.2 ps and was taken back. With
  global-route parasitics the balance groups' means spread 236 ps, while nine
  groups in ten spread 7 ps or less inside (`make grt-groups`, `v10`), so the
  tree has to be balanced on global-route delays before detailed routing.
- Detailed routing of `v8` (run 009) left 53,647 violations after its first
  round of about 90 minutes, and its second round would have taken over two
  hours; the cause of the violations is to be found before it is run again.
- GDS, the hand-off views of a routed block, the full `signoff` run in modes
  `func` and `shift` at SS, TT and FF, the scan and four-state simulations of
  the final netlist, and the hold ECO stage (`make eco`, written, never run)
  have not been run.
- The own check of hold by class times only 5,817 of 21,925 scan inputs in
  shift mode, because OpenSTA passes no rising edge through a clock gate whose
  SE is held at 1 by case analysis. The notes of `signoff` for ASAP7 say that
  it times those registers; that has not been run here.
- The two reordered quarantine cases from the model were not seen to fail on a
  faulty RTL copy, and three mutants survive.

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

runs the lock, design, bench, coverage and mutant checks of `signoff`,
synthesis and the flow through placement, the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database. A check that misses an item listed in `signoff/pending` reports it as
open.

## Other targets

| Target | What it does |
|---|---|
| `make flow` | synthesis to GDS; a stage reruns only when the content of its inputs changed |
| `make signoff` | `make flow`, then the whole `signoff` run in both modes and the own checks below; fails at the end if any step failed |
| `make check-physical` | SLVT share, insertion and skew, hold-buffer area and hold by class, utilization and aspect, per corner and mode |
| `make scan-shift`, `make four-state` | scan shift through all 16 chains and the four-state reset simulation |
| `make latency` | completion header at the pins to its first beat in the reassembly buffer |
| `make handoff`, `make handoff-check` | GDS, LEF, timing model and SPEF for each corner, netlists and SDC for each mode, and their read-back |
| `make model` | the protocol models |
| `make picture`, `make picture-gds` | a picture of a stage's database by cell class (`FLOW_VARIANT=v5 PICTURE_STAGE=3_place`), or of the final GDS in the kit's layer colours |
| `make picture-congestion` | the global router's overflow over the core and macros (`CONGESTION_REPORT=...`) |
| `make picture-drc` | the detailed router's violations over the core and macros, with counts by type, layer and slice (`DRC_REPORT=...`) |
| `make eco` | hold ECO on a routed block, written as a new variant (`FLOW_VARIANT=NEW ECO_FROM=OLD`); not yet run |
| `make grt-timing`, `make grt-groups`, `make grt-balance-trial`, `make hold-by-group`, `make macro-pin-sides` | analysis sessions behind figures of the run records: timing and clock arrival by balance group with global-route parasitics, a trial of balancing there (stops with ORD-2018, run 009), failing hold endpoints by clock group after the tree, and where the logic on each macro bus lies |

Each own check has a `-fault` or `-faults` target that shows it failing on a
bad input.
