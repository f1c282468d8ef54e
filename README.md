# Bathinda-DMA

Bathinda-DMA is a virtual-address copy engine for one slice of a server processor's system cache. It takes copy descriptors on a 128-bit command port, translates source and destination pages through its own 256-entry IOTLB (with a miss port to the system MMU on its own 600 MHz clock), reads 64-byte lines from the slice data array, checks and corrects them with SEC-DED, realigns them, and writes them back at one line per cycle on cache hits. Each copy ends with a completion record that gives the bytes written contiguously from its start, so that software can resume a copy that faulted.

The block is one flat level, `bathinda_dma`, in SystemVerilog, implemented on ASAP7 at 800 MHz with 20 two-port register-file macros.

![Routed layout](runs/2026-12-26-fourth-signoff.png)

The sign-off command passed the whole block: `make signoff` from a clean clone of commit 18ac707 rebuilt it from the RTL to GDS in 29 minutes and ended in **SIGNOFF PASS** with 28 checks passed (`runs/2026-12-26-fourth-signoff.rst`). **The block is not yet signed off by the project's own scripts**: one of the 500 worst endpoints at global route lies 60.5 ps from its sign-off slack, against 60 ps. That miss stands in `signoff/pending` with its cause and the fixes tried.

The RTL is frozen at commit cea1608, and the outline with it: a die of 240.84 x 121.50 um (29,262 um2) around a core of 238.68 x 119.34 um at 52.0% starting utilization (`runs/2026-12-25-rtl-freeze.rst`). An RTL change from here on needs a reason from a report, a review or a failing test.

## Targets

The first estimate was 50,000 placed instances. The first synthesis at full size gave about 17,400 flip-flops against the 13,000 estimated, and 10,700 inverters that keep the scan flip-flops' register polarity, so the plan was corrected to about 76,000 at the smallest accepted tracker depth of 32. Nothing was added or removed to reach either figure (`runs/2026-12-25-first-synthesis.rst`).

Every figure comes from the fourth whole sign-off run (`runs/2026-12-26-fourth-signoff.rst`): the sign-off command's own figures, or those of the project's scripts that `make signoff` runs after it. Timing is at 0.63 V and 100 C for SS, with extracted parasitics and 5% OCV. Figures for the register files rest on their typical-only timing views and the specified macro powers, so power and IR drop are estimates.

| Target | Limit | Measured |
|---|---|---|
| Placed instances | about 76,000 planned, at most 100,000 | 75,927 (no fill, decap or tap); 65,153 after synthesis |
| Starting utilization of the 2:1 outline | 52% | 51.9% (core 238.68 x 119.34 um) |
| Setup WNS after placement, ideal clocks, SS | at least +150 ps | +201.9 ps |
| Setup WNS after clock tree synthesis, SS | at least +60 ps | +65.6 ps |
| Setup slack, func, SS / TT / FF | at least 0 | +129.8 / +211.2 / +253.4 ps |
| Hold slack, func, SS / TT / FF | at least 0 | +27.1 / +16.5 / +8.5 ps |
| Setup and hold slack, shift, SS | at least 0 | +905.2 ps, +27.1 ps |
| Port registers against their mean clock arrival | within 30 ps | 9.1 ps |
| SLVT share of cells | at most 32% | 1.66% |
| Static IR drop per rail at SS | at most 3% | 1.52% VDD, 1.60% VSS |
| Pre-route layer R and C against extraction | within 10% | every layer within 2.8% (M2 to M7) |
| 500 worst setup endpoints, global route against sign-off | within 60 ps | **-31.2 to +60.5 ps; cmd_ready misses by 0.5 ps** |
| Routing violations, DRC, LVS | none | 0, pass, pass |
| Scan chains | 16, balanced in each domain | 1,130 or 1,131 flip-flops on `clk`, 540 on `mmu_clk`; every chain shifts a pattern |
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | 1000 (copies with equal line offsets), 992 with unequal ones |
| Miss efficiency | at least 0.98 | 0.985 (206 lines per 1000 cycles, round trip 153, depth 32) |
| Coverage, in CI | 90% of lines and branches | 99.5%, 98.9% |

`runs/runs.rst` lists every run that decided something, and `doc/targets.rst` describes the project's own target checks. The block is one level, so flat timing across a hierarchy does not apply.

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

`make signoff` rebuilds the block from the RTL through every layout stage, the ECO stage, the GDS merge and the hand-off views, then runs the sign-off command whole, the final floorplan check, the project's target scripts (`make targets`) and the scan shift through every chain (`make scan-shift`). It fails at the end if any of them failed. From a clean checkout it took 29 minutes on 8 threads. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`.

Other targets: `make place` (the flow to timed placement; each stage reruns only when the content of its inputs changes), `make eco` (the flow to the final layout), `make bench` (the testbench in Verilator), `make picture`, `make clean`. Set `THREADS` to pin the thread count (default 8), and `BUILD` to build outside `build/`.

## Hand-off

`make gds views` writes the merged GDS to `build/gds/bathinda_dma.gds`, and the abstract (`bathinda_dma.lef`), the netlist (`bathinda_dma.v`), a timing model and SPEF for each of SS, TT and FF (each written in a session of its own), and the constraints to `build/views/`. The register files are black boxes in the GDS, as their kit views have no layout.

## Tools

- `signoff` (required): the project's sign-off command, configured in `signoff/bathinda_dma.toml` with the locked limits in `signoff/bathinda_dma.limits.toml`.
- Synthesis, place and route, simulation and equivalence tools: see `tools/README.rst` for their versions and the step each one runs.
- Open tools: Verilator 5, Yosys, OpenROAD (pictures), KLayout (GDS merge), Python 3, GNU make, and the ASAP7 kit as installed under `$FLOW_HOME/platforms/asap7`.

