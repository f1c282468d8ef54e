# Bathinda-DMA

Bathinda-DMA is a virtual-address copy engine for one slice of a server processor's system cache. It takes copy descriptors on a 128-bit command port, translates source and destination pages through its own 256-entry IOTLB (with a miss port to the system MMU on its own 600 MHz clock), reads 64-byte lines from the slice data array, checks and corrects them with SEC-DED, realigns them, and writes them back at one line per cycle on cache hits. Each copy ends with a completion record that gives the bytes written contiguously from its start, so that software can resume a copy that faulted.

The block is one flat level, `bathinda_dma`, in SystemVerilog, implemented on ASAP7 with 20 two-port register-file macros in a die of 240.84 x 121.50 um. The block comes in two speed grades on one layout: 900 MHz (1,111 ps), for slices that run DDR5-7200, and 800 MHz (1,250 ps), for DDR5-6400.

![Routed layout of releases 2.0 and 2.1](runs/2026-12-26-ninth-signoff.png)

## Release 2.1

Release 2.1 is commit 2d44750. `make signoff` from a clean clone of b1dfdf1 rebuilt the layout at 900 MHz from the RTL, byte for byte release 2.0's, and ended in **SIGNOFF PASS** on the 900 MHz and the 800 MHz configurations (28 checks each, the lock check not applicable without the locked files beside the clone), with the figure record unchanged. Commit 2d44750 adds a section of the flow release guide, which the flow does not read, and on that build the release run of each grade ended in **SIGNOFF PASS** with every release bar met, the lock check among them (30 checks each). The block is signed off at both grades, and every project script passed but the two stage margins, which stand in `signoff/pending`. Release 2.1 keeps release 2.0's function, RTL, constraints and layout, and corrects the timing model's hold arcs, two checks, the tests and the documents. The run is recorded in [Tenth whole sign-off](runs/2026-12-27-tenth-signoff.rst), and every release in [Bathinda-DMA releases](doc/releases.rst).

Every figure below comes from that run, and each is release 2.0's but the mutants. Timing is at 0.63 V and 100 C for SS, with extracted parasitics and 5% OCV.

| Target | Limit | 900 MHz | 800 MHz |
|---|---|---|---|
| Setup slack, func, SS / TT / FF, 35 ps uncertainty | at least 0 | +39.0 / +102.3 / +130.0 ps | +178.0 / +241.3 / +269.0 ps |
| Hold slack, func, SS / TT / FF | at least 0 | +25.2 / +17.5 / +4.3 ps | +25.2 / +17.5 / +4.3 ps |
| Setup and hold slack, shift, SS | at least 0 | +800.8, +25.2 ps | +939.8, +25.2 ps |
| Port budgets, crossings and reset pins | as locked | met, bound 1,111 ps | met, bound 1,250 ps |
| Setup WNS after placement, flow at 1.111 ns | at least +150 ps | **missed:** +54.2 ps | -- |
| Setup WNS after the clock tree, flow at 1.111 ns | at least +60 ps | **missed:** +31.3 ps | -- |
| 500 worst endpoints, global route against sign-off | within 60 ps | -1.5 to +15.0 ps | -- |
| Pre-route layer R and C against extraction | within 10% | within 6.7% | -- |
| Port registers against their mean clock arrival | within 30 ps | 12.9 ps | 12.9 ps |
| Clock-path transition, every tree pin | at most 50 ps | 44.4 ps | 44.4 ps |
| SLVT share of cells | at most 32% | 6.97% | same layout |
| Leakage at SS, register files included | at most 4.0 mW | 3.540 mW | 3.541 mW |
| Static IR drop per rail at SS | at most 3% | 2.19% VDD, 1.80% VSS | 1.95% VDD, 1.61% VSS |
| Routing violations, DRC, LVS | none | 0, pass, pass | same layout |
| Outline fixed at RTL freeze | 29,262.0 to 29,262.1 um2 | 29,262.06 um2 | same layout |
| Netlist's fill of the core | at most 52% | 48.70% | same layout |
| Placed instances | at most 100,000 | 67,734 cells and 20 macros | same layout |
| Scan chains | 16, balanced per domain | 15 of 1,130 on `clk`, 542 on `mmu_clk` | same layout |
| Spare cells | 34 clusters, every register within 25 um | 680 idle, farthest 24.7 um | same layout |
| Hit throughput, lines per kcycle | at least 1000 | 1000 (990 unaligned) | 1000 (996 unaligned) |
| Miss efficiency | at least 0.98 | 0.990 | 0.999 |
| Coverage of lines, branches | 90% | 99.5%, 99.1% | 99.5%, 99.1% |
| Mutants caught, all, control logic | 85%, 70% | 93.3%, 95.0% | 93.3%, 95.0% |
| Planted faults of the review's high rows | every one caught | 14 of 14 | 14 of 14 |

The stage margins and the correlation belong to the flow, which builds the layout at 900 MHz, so they are judged at 1.111 ns only (*Bathinda-DMA design review*, row SG-3). Capture's reset paths and the clock gates' enables pass at every corner at both grades (*Targets outside sign-off*, Results).

These items stay open:

- The placement margin is missed on the path from `line_wr_ready` to the 698 write head flip-flops, whose floor at SS is about 182 ps against the 116 ps that the margin leaves. After the tree the read return's `line_rd_data[77]` misses the tree margin (run record *Line port at 900 MHz*, Floor of the write-ready path).
- The flow's figures move with the placer's draw. A second seed gave +18.0 ps after the tree and +17.6 ps of setup at sign-off (run record *Second draw of the placer at 900 MHz*).
- Mutant survivors 17, 29 and 104. No output can show 17, a port synchronizer's first stage held at 1 (*Bathinda-DMA releases*, Release 2.1).
- DR-9 has no planted fault (*Bathinda-DMA design review*). The reset skew runs for review row PR-3 stand outside sign-off's bench, and CI plays them.
- Sign-off does not search the reset pins' paths in capture mode, which the project's capture check times (*Bathinda-DMA specification*, Reset paths in the crossing list).
- No make target or CI job runs the metal-only refusal lists (run record *Metal-only refusal lists on release 2.0's layout*).
- The placement stage leaves one buffer, `port_reset_driver`, driving a net with no load (run record *Reset paths at the synchronizers*).
- The register files have typical-only timing views and specified powers, so power and IR drop are estimates, and the GDS holds them as empty cells (*Bathinda-DMA releases*, Release 2.0).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

```
make ci THREADS=8
```

It runs the reference model's tests, the unit tests, a four-state reset check, the testbench's reset skew runs, the sign-off command's function group at 900 MHz, the flow to timed placement, the floorplan and scan check, equivalence of the placed netlist with the RTL, and sign-off's early checks on the placed layout. Its last line counts the passed and failed steps. It passed all 9 steps on clean clones of b1dfdf1 and 1ad7642, in 21 and 26 minutes on a machine shared with the release runs.

`make signoff` builds the layout from the RTL at 900 MHz through the ECO stage and merges the GDS. It then runs the sign-off command whole on `signoff/bathinda_dma_900.toml` and on `signoff/bathinda_dma.toml` (800 MHz), writes the hand-off views of both grades, and runs the project's checks at 900 MHz: the final floorplan check, `make targets`, `make scan-shift`, `make views-check` and `make census`. The checks that read the constraints run again at 800 MHz (`make targets-grade views-check GRADE=800`). Make fails at the end if any of them failed, as it does on the listed misses. It took 123 minutes on 8 threads. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`.

The layout is always built with `SPEED_GRADE=900`. Give `GRADE=800` when you want a project check to read the 800 MHz constraints and sign-off run, and nothing is rebuilt.

Other targets are `make place` (the flow to timed placement), `make eco` (the final layout), `make bench` (the testbench in Verilator), `make function GRADE=800`, `make refit` (refits the setup's layer R and C), `make picture`, `make unit-picture`, `make metal-eco ECO_CHANGES=FILE` and `make clean`. Set `THREADS` to pin the thread count (default 8), `BUILD` to build outside `build/`, and `PLACE_SEED` to draw another global placement.

## Hand-off

`make signoff` leaves the merged GDS in `build/gds/bathinda_dma.gds`. For each grade, `build/views/900/` and `build/views/800/` hold the abstract (`bathinda_dma.lef`), the netlist (`bathinda_dma.v`), and for SS, TT and FF the SPEF that sign-off timed, a timing model (`.lib`) and stand-alone constraints of both modes. `make views` writes them alone, with the router's own extraction. *Bathinda-DMA integration notes* list each view and what the top must allow for.

## Documents

The design is described in the [specification](doc/spec.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst). [Targets outside sign-off](doc/targets.rst) describes the project's own checks, [Technology setup](tech/README.rst) is the flow release for the next blocks on ASAP7, and [Runs](runs/runs.rst) lists every run that decided something.

## Tools

- `signoff` (required): the project's sign-off command, configured in `signoff/bathinda_dma_900.toml` and `signoff/bathinda_dma.toml` for the two grades, with the locked limits in `signoff/bathinda_dma_900.limits.toml` and `signoff/bathinda_dma.limits.toml`.
- Synthesis, place and route, simulation and equivalence tools: see [Tools](tools/README.rst) for their versions and the step each one runs.
- Open tools: Verilator 5, Yosys, OpenROAD (pictures), KLayout (GDS merge), Python 3, GNU make, and the ASAP7 kit as installed under `$FLOW_HOME/platforms/asap7`.
