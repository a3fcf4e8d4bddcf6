# rma_engine

rma_engine is the remote memory access engine of a rack-scale PCIe cluster
adapter, built to GDS in ASAP7 at 1062.5 MHz. It takes put and get descriptors
from host memory, reads the source side with tagged reads, puts the completions
back in order in a 16 KB reassembly buffer and writes them to the other side. It
then retires each descriptor in order, writes a completion entry and raises MSI-X.
The block is a flat strip with seven SRAM macros between the host-side controller
(south) and the fabric-side controller (north).

The block is **not signed off**. The tables below say what has been run and what
is open.

## Targets and results

| Target (the specification's) | Limit | Result | Run, commit |
|---|---|---|---|
| Put throughput, 4 KB aligned, 600 ns, 64 tags | at least 200 Gb/s | not measured yet | |

## Status

Open items are listed with their figures in `signoff/pending`.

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
| `tests/` | own test inputs and fault cases |

## Tools

The project needs the machine's installed `signoff` command (the sign-off), Yosys
with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and, outside CI, rumur for the
protocol models.

## Test

```
make test
```

runs the lock, design, bench and mutant checks of `signoff`, synthesis and the
flow through global placement, the floorplan check and `signoff run --early` on
the placed database. `make model` runs the protocol models, and `make latency` the
completion latency check.
