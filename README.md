# Bathinda-DMA

Bathinda-DMA is a virtual-address copy engine for one slice of a server processor's system cache. It takes copy descriptors on a 128-bit command port, translates source and destination pages through its own 256-entry IOTLB (with a miss port to the system MMU on its own 600 MHz clock), reads 64-byte lines from the slice data array, checks and corrects them with SEC-DED, realigns them, and writes them back at one line per cycle on cache hits. Each copy ends with a completion record that gives the bytes written contiguously from its start, so that software can resume a copy that faulted.

The block is one flat level, `bathinda_dma`, in SystemVerilog, implemented on ASAP7 at 800 MHz with 20 two-port register-file macros.

![Placed layout](runs/2026-12-25-first-synthesis.png)

**The block is not signed off.** The first routed layout reached GDS with no routing violation, with DRC and LVS passing and func-mode timing met at every corner, but no whole sign-off run has been made yet. Open items stand in `signoff/pending`.

## Targets

Figures name the run record under `runs/` that produced them. Where no run has measured a target yet, the row says so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed instances | about 50,000 planned, at most 100,000 | 75,620 after placement, 77,490 routed (macros aside) | first synthesis (depth 32); first route (depth 48) |
| Starting utilization of the 2:1 outline | 52% | 51.9% (core 238.68 x 119.34 um) | first synthesis, depth 32 |
| Setup WNS after placement, ideal clocks, SS | at least +150 ps | +173.8 ps | first synthesis, depth 32 |
| Setup WNS after clock tree synthesis, SS | at least +60 ps | +78.8 ps | first route |
| Setup slack at sign-off, func, SS / TT / FF | at least 0 | +78.1 / +183.9 / +240.5 ps | first route |
| Hold slack at sign-off, func, SS / TT / FF | at least 0 | +28.4 / +16.3 / +9.2 ps | first route |
| Setup slack at sign-off, shift | at least 0 | -2.218 ns on `rst_n` paths, fixed in the constraints since, not run again | first route |
| Port registers against their mean clock arrival | within 30 ps | 6.1 ps | first route |
| SLVT share of cells | at most 32% | 2.2% routed | first route |
| 500 worst setup endpoints, global route against sign-off | within 60 ps | -4 to +35 ps, flow constraints | first route |
| Routing violations, DRC, LVS | none | 0, pass, pass | first route |
| Static IR drop per rail at SS | at most 3% | not yet run | |
| Pre-route layer R and C against extraction | within 10% | not yet run | |
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | 1000 (copies with equal line offsets), 992 with unequal ones | testbench `workload` run |
| Miss efficiency | at least 0.98 | 206 x 153 / (1000 x 32) = 0.985 | testbench `miss` run |

The first-route figures come from the layout of the first complete RTL at tracker depth 48, before the depth was set to 32 and before two control fixes. Testbench figures are from the RTL at the commit that last changed `tb/`.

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
