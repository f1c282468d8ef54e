# Bathinda-DMA

Bathinda-DMA is a virtual-address copy engine for one slice of a server processor's system cache. It takes copy descriptors on a 128-bit command port, translates source and destination pages through its own 256-entry IOTLB (with a miss port to the system MMU on its own 600 MHz clock), reads 64-byte lines from the slice data array, checks and corrects them with SEC-DED, realigns them, and writes them back at one line per cycle on cache hits. Each copy ends with a completion record that gives the bytes written contiguously from its start, so that software can resume a copy that faulted.

The block is one flat level, `bathinda_dma`, in SystemVerilog, implemented on ASAP7 at 800 MHz with 20 two-port register-file macros.

![Routed layout](runs/2026-12-25-first-signoff.png)

**The block is not signed off.** The first whole sign-off run (`runs/2026-12-25-first-signoff.rst`) passed 25 checks and failed four: one hold endpoint at the fast corner by 0.9 ps (mended by the ECO stage, whose slack check then passed), the static IR drop (5.7% against 3%), two gate-level runs whose failure lies in the testbench's handling of random start values, and the figure record, which is written only once the rest passes. Every open item stands in `signoff/pending`.

The RTL is frozen at commit cea1608, and the outline with it: a die of 240.84 x 121.50 um (29,262 um2) around a core of 238.68 x 119.34 um at 52.0% starting utilization (`runs/2026-12-25-rtl-freeze.rst`). An RTL change from here on needs a reason from a report, a review or a failing test.

## Targets

Figures name the run record under `runs/` that produced them. Where no run has measured a target yet, the row says so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed instances | about 50,000 planned, at most 100,000 | 75,302 (no fill, decap or tap) | first sign-off |
| Starting utilization of the 2:1 outline | 52% | 52.0% (core 238.68 x 119.34 um) | first sign-off |
| Setup WNS after placement, ideal clocks, SS | at least +150 ps | +168.7 ps | first sign-off |
| Setup WNS after clock tree synthesis, SS | at least +60 ps | +105.9 ps | first sign-off |
| Setup slack at sign-off, func, SS / TT / FF | at least 0 | +150.2 / +225.2 / +264.7 ps | first sign-off |
| Hold slack at sign-off, func, SS / TT / FF | at least 0 | +15.4 / +4.8 / -0.9 ps (one endpoint); +8.9 ps at FF after the ECO stage | first sign-off |
| Setup slack at sign-off, shift, SS | at least 0 | +892.8 ps | first sign-off |
| Port registers against their mean clock arrival | within 30 ps | 6.6 ps | first sign-off |
| SLVT share of cells | at most 32% | 2.2% | first route (`make targets`) |
| Static IR drop per rail at SS | at most 3% | **5.67% VDD, 5.57% VSS** | first sign-off |
| Pre-route layer R and C against extraction | within 10% | **M2 to M5 miss, up to 55% (R of M2)** | first route (`make targets`) |
| 500 worst setup endpoints, global route against sign-off | within 60 ps | -0.7 to +34.9 ps | first route (`make targets`) |
| Routing violations, DRC, LVS | none | 0, pass, pass | first sign-off |
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | 1000 (copies with equal line offsets), 992 with unequal ones | first sign-off (bench) |
| Miss efficiency | at least 0.98 | 0.985 | first sign-off (bench) |

Run records are under `runs/`, and `doc/targets.rst` describes the project's own target checks. The figures marked "first route" come from the layout of the first complete RTL at tracker depth 48.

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

It runs the reference model's tests, the unit tests, a four-state reset check, the sign-off command's function group (lock, design, bench, mutants and coverage), the flow through timed placement, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the sign-off command's early checks on the placed layout. The single-thread simulations run beside the rest. Its last line counts the passed and failed steps.

Other targets: `make place` (the flow to timed placement; each stage reruns only when the content of its inputs changes), `make bench` (the testbench in Verilator), `make picture`, `make clean`. Set `THREADS` to pin the thread count (default 8).

## Tools

- `signoff` (required): the project's sign-off command, configured in `signoff/bathinda_dma.toml` with the locked limits in `signoff/bathinda_dma.limits.toml`.
- Synthesis, place and route, simulation and equivalence tools: see `tools/README.rst` for their versions and the step each one runs.
- Open tools: Verilator 5, Yosys, OpenROAD (pictures), KLayout (GDS merge), Python 3, GNU make, and the ASAP7 kit as installed under `$FLOW_HOME/platforms/asap7`.

The block is one level, so flat timing across a hierarchy does not apply.
