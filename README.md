# Bathinda-DMA

Bathinda-DMA is a virtual-address copy engine for one slice of a server processor's system cache. It takes copy descriptors on a 128-bit command port, translates source and destination pages through its own 256-entry IOTLB (with a miss port to the system MMU on its own 600 MHz clock), reads 64-byte lines from the slice data array, checks and corrects them with SEC-DED, realigns them, and writes them back at one line per cycle on cache hits. Each copy ends with a completion record that gives the bytes written contiguously from its start, so that software can resume a copy that faulted.

The block is one flat level, `bathinda_dma`, in SystemVerilog, implemented on ASAP7 at 800 MHz with 20 two-port register-file macros.

![Placed layout](runs/2026-12-25-first-synthesis.png)

**The block is not signed off.** The design is placed with scan and meets its placement margin. The clock tree, routing and the full sign-off run are the next work, and every open item is listed in `signoff/pending`.

## Targets

Figures name the run record under `runs/` that produced them. Where no run has measured a target yet, the row says so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed instances | about 50,000 planned, at most 100,000 | 75,620 (macros aside) | first synthesis, depth 32 |
| Starting utilization of the 2:1 outline | 52% | 51.9% (core 238.68 x 119.34 um) | first synthesis, depth 32 |
| Setup WNS after placement, ideal clocks, SS | at least +150 ps | +173.8 ps | first synthesis, depth 32 |
| SLVT share of cells | at most 32% | 2.7% after placement | first synthesis, depth 32 |
| Setup WNS after clock tree synthesis | at least +60 ps | not yet run | |
| Setup and hold slack at sign-off, every mode and corner | at least 0 | not yet run | |
| Static IR drop per rail at SS | at most 3% | not yet run | |
| Pre-route layer R and C against extraction | within 10% | not yet run | |
| 500 worst setup endpoints, global route against sign-off | within 60 ps | not yet run | |
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | see `tb/README.rst` | |
| Miss efficiency | at least 0.98 | see `tb/README.rst` | |

## Documents

- `doc/spec.rst`: the specification, with clocking, units, pipelines, floorplan, grid, clock trees, scan and budgets.
- `doc/interface.rst`: everything seen at the ports, packet and record layouts, resets, ordering rules.
- `doc/integration.rst`: what the surrounding design must provide.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the reference model's tests, the unit tests, a four-state reset check, the sign-off command's function group (lock, design, bench and mutants), the flow through timed placement, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the sign-off command's early checks on the placed layout. Its last line counts the passed and failed steps.

Other targets: `make place` (the flow to timed placement; each stage reruns only when the content of its inputs changes), `make bench` (the testbench in Verilator), `make picture`, `make clean`. Set `THREADS` to pin the thread count (default 8).

## Tools

- `signoff` (required): the project's sign-off command, configured in `signoff/bathinda_dma.toml` with the locked limits in `signoff/bathinda_dma.limits.toml`.
- Synthesis, place and route, simulation and equivalence tools: see `tools/README.rst` for their versions and the step each one runs.
- Open tools: Verilator 5, Yosys, OpenROAD (pictures), KLayout (GDS merge), Python 3, GNU make, and the ASAP7 kit as installed under `$FLOW_HOME/platforms/asap7`.

The block is one level, so flat timing across a hierarchy does not apply.
