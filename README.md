# rma_engine

rma_engine is the remote memory access engine of a rack-scale PCIe cluster
adapter, built in ASAP7 at 1062.5 MHz. It takes put and get descriptors from host
memory, reads the source side with tagged reads, puts the completions back in
order in a 16 KB reassembly buffer and writes them to the other side. It then
retires each descriptor in order, writes a completion entry and raises MSI-X. The
block is a flat strip with seven SRAM macros between the host-side controller
(south) and the fabric-side controller (north).

![Placement density of run 004](runs/004-pin-order.png)

The block is **not signed off**. It has been carried through placement and a
first clock tree, and no routing, GDS or full sign-off run has been made yet.

## Targets and results

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| put throughput, 4 KB, aligned source, 600 ns, 64 tags | at least 200 Gb/s | 210.1 Gb/s (`FIGURE put_gbps`) | bench `+test=workload`, 26b486c |
| put throughput, source at offset 0x10 | reported only | 179.3 Gb/s | bench `+test=workload`, 26b486c |
| completion header at the pins to its first beat in the buffer | at most 5 core cycles | 5 cycles | `make latency`, 2729918 |
| core setup at placement, slow corner, scan, gates, OCV | within about 5% (-47 ps) | -27.4 ps | flow run 004, ea3035c |
| SLVT share of cells | at most 25% | 13.3% at placement | flow run 004, ea3035c |
| utilization of the scan netlist with macros | 54% | 52.9% | flow run 004, ea3035c |
| scan chains of at most 1,000 flops, 16 chains | 1,000 | 1,431 (open) | flow run 004, ea3035c |
| size | about 50,000 cells (estimate) | 106,550 instances | flow run 003 |
| mutants caught | 85% of 30, 70% of 20 | 90% (27 of 30) and 100% (20 of 20) | `signoff --only mutants`, eaf5b4b |
| RTL coverage | 90% of lines and branches | 99.6% and 99.1% (not yet in CI) | `signoff --only coverage`, 26b486c |
| insertion delay and skew | 350 ps, 80 ps | about 540 ps and up to 310 ps at the slow corner (open) | flow run 005, f2dd439 |
| hold buffers and delay cells | under 10% of cell area | not measured | |
| setup and hold at sign-off, IR drop, DRC, LVS | `signoff` | not run | |

## Status

Closed: the full-size RTL (64 tags, seven macros) passes its five bench runs
under `signoff`, with coverage and mutants above their bars; the protocol models
pass with their seeded faults caught; the flow places the full design at
941.176 ps within the setup target; a shift simulation passes a pattern through
all 16 chains of the placed netlist (`make scan-shift`), and a four-state
simulation of the synthesized netlist finds no control output unknown after
reset (`make four-state`).

Open, each with its figure in `signoff/pending`:

- The cell count is about twice the estimate, and with 21,925 scan flops the 16
  chains cannot stay within 1,000 flops each.
- On the placed netlist four `scan_out` bits stay unknown after reset in
  functional mode, because their chains end on flops without reset.
- The first own clock tree (run 005) misses the insertion and skew targets, and
  hold repair on it did not converge. Routing, GDS, the hand-off views and the
  full sign-off in both modes are not done.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/` | testbench, reference model, macro and clock-gate simulation models |
| `models/` | Murphi models of the tag and completion protocol |
| `constraints/` | SDC for the flow and for sign-off in modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | the project's own checks |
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

runs the lock, design, bench and mutant checks of `signoff`, synthesis and the
flow through placement, the floorplan and scan check (`scripts/check_floorplan.tcl`)
and `signoff run --early` on the placed database. A check that misses an item
listed in `signoff/pending` reports it as open. `make model` runs the protocol
models and `make model-fault` their seeded faults, `make latency` measures the
completion latency, and `make scan-shift` and `make four-state` (each with a
`-fault` target) run the scan and reset simulations.
