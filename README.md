# Bathinda-DMA

Bathinda-DMA is a virtual-address copy engine for one slice of a server processor's system cache. It takes copy descriptors on a 128-bit command port, translates source and destination pages through its own 256-entry IOTLB (with a miss port to the system MMU on its own 600 MHz clock), reads 64-byte lines from the slice data array, checks and corrects them with SEC-DED, realigns them, and writes them back at one line per cycle on cache hits. Each copy ends with a completion record that gives the bytes written contiguously from its start, so that software can resume a copy that faulted.

The block is one flat level, `bathinda_dma`, in SystemVerilog, implemented on ASAP7 with 20 two-port register-file macros in a die of 240.84 x 121.50 um. The block comes in two speed grades on one layout: 900 MHz (1,111 ps), for slices that run DDR5-7200, and 800 MHz (1,250 ps), for DDR5-6400.

![Routed layout of releases 2.0 and 2.1](runs/2026-12-26-ninth-signoff.png)

A derivative, `bathinda_dma_large`, is built from the same RTL files with 64 tracker entries, a 512-entry IOTLB of 128 sets in 128x64 macros and a 16-record chunk FIFO, for slices whose misses return in 64 to 192 cycles. It keeps release 2.1's ports, clocks, modes and budgets and runs at 800 MHz only, in a die of 245.70 x 123.93 um (see [The derivative](#the-derivative-bathinda_dma_large)).

## Release 2.1

Release 2.1 is commit 2d44750. `make signoff` from a clean clone of b1dfdf1 rebuilt the layout at 900 MHz from the RTL, byte for byte release 2.0's, and ended in **SIGNOFF PASS** on the 900 MHz and the 800 MHz configurations (28 checks each, the lock check not applicable without the locked files beside the clone), with the figure record unchanged. Commit 2d44750 adds a section of the flow release guide, which the flow does not read, and on that build the release run of each grade ended in **SIGNOFF PASS** with every release bar met, the lock check among them (30 checks each). The block is signed off at both grades, and every project script passed but the two stage margins, which stand in `signoff/pending`. Release 2.1 keeps release 2.0's function, RTL, constraints and layout, and corrects the timing model's hold arcs, two checks, the tests and the documents. The run is recorded in [Tenth whole sign-off](runs/2026-12-27-tenth-signoff.rst), and every release in [Bathinda-DMA releases](doc/releases.rst).

The crossing list was narrowed after the release, so that the core reset's entry names only `clk` registers of the crossing FIFOs. `make signoff` from a clean clone of cfeb16a, with the locked files beside it, rebuilt the same layout byte for byte and ended in **SIGNOFF PASS** on both configurations again (30 checks each, the lock and the record among them), with every figure read back as recorded ([Crossing list: the core reset's entry at the crossing FIFOs](runs/2026-12-27-crossing-list-core-reset.rst)).

Every figure below comes from the tenth run and came out the same in the run at cfeb16a. Each is release 2.0's but the mutants. Timing is at 0.63 V and 100 C for SS, with extracted parasitics and 5% OCV.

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

## The derivative, bathinda_dma_large

The derivative's RTL is frozen with its outline: a core of 243.540 x 121.770 um (29,655.9 um2, 451 rows of 4,510 sites) in a die of 245.700 x 123.930 um (30,449.6 um2), sized from its first synthesis at 52% on a 2:1 core. Its first full pass was built from the sources of commit 79616af at 8 threads and is recorded in [Derivative's first full pass](runs/2026-12-27-derivative-first-pass.rst). `make signoff DESIGNS=bathinda_dma_large THREADS=8` from a clean clone of 7e88ddd rebuilt the same netlist, final DEF and GDS byte for byte, ended in **SIGNOFF PASS** (30 checks, the lock and the record among them) and failed only the two project checks listed below, in 58 minutes. Release 2.1's configuration rebuilt byte for byte from the same sources, and its synthesized netlist proved equal to release 2.1's RTL. After the crossing list was narrowed, `make signoff` of both designs from a clean clone of cfeb16a rebuilt the same files and ended in **SIGNOFF PASS** on the derivative again (30 checks), with the same figures and the same two misses.

Its figures come from that pass. Timing is at 0.63 V and 100 C for SS, with extracted parasitics and 5% OCV, at 1.25 ns.

| Target | Limit | `bathinda_dma_large` |
|---|---|---|
| Sign-off, `signoff/bathinda_dma_large.toml` | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks |
| Setup slack, func, SS / TT / FF | at least 0 | +73.9 / +173.8 / +227.5 ps |
| Hold slack, func, SS / TT / FF | at least 0 | +25.7 / +16.2 / +10.1 ps |
| Setup WNS after placement, flow at 1.25 ns | at least +150 ps | +173.7 ps |
| Setup WNS after the clock tree | at least +60 ps | +81.4 ps |
| 500 worst endpoints, global route against sign-off | within 60 ps | **missed:** -4.4 to +64.3 ps, 14 beyond |
| Pre-route layer R and C against the derivative's extraction | within 10% | within 8.9% |
| Port registers against their mean clock arrival | within 30 ps | 12.1 ps |
| Clock-path transition, every tree pin | at most 50 ps | 45.3 ps |
| SLVT share of cells | at most 32% | 0.95% |
| Static IR drop per rail at SS | at most 3% | 1.95% VDD, 1.62% VSS |
| Routing violations, DRC, LVS | none | 0, pass, pass |
| Netlist's fill of the core | at most 52% | 51.95% |
| Placed instances | at most 147,000 | 74,019 cells and 20 macros |
| Scan chains | 16, balanced per domain | 15 of 1,301 or 1,302 on `clk`, 542 on `mmu_clk` |
| Spare cells | 34 clusters, every register within 25 um | 680 idle, **missed:** farthest 28.4 um |
| Hit throughput, lines per kcycle | at least 1000 | 1000 (996 unaligned) |
| Miss efficiency | at least 0.98 | 0.985 |
| `bench_tracker_depth`, `bench_resident_pages` | at least 64, 512 | 64, 512 |
| Coverage of lines, branches | 90% | 99.5%, 99.1% |
| Mutants caught, all, control logic | 85%, 70% | 93.3%, 95.0% |
| Planted faults | every one caught | 14 of 14 |

Capture's reset paths, the clock gates' enables, the scan shift through every chain and the views' read-back at SS, TT and FF passed. These items stay open for the derivative:

- The correlation of the global routes with sign-off misses by 4.3 ps on 14 of the 500 endpoints, the line streamer's clock gate enables, whose nets the global routes overstate. A setup fitted to the derivative's own extraction would pass (+59.4 ps), but release 2.1 is built on the present one.
- The request FIFO registers of the MMU bridge stand in the pin channel between the two columns of IOTLB macros, 28.4 um from the nearest spare cluster, and no cluster fits in the channel.
- The tests of review rows LG-2, LG-4 and LG-5 were seen to fail on patches by hand, but none is a planted fault of sign-off. The miss figure's window ends with a burst that lifts it a little (*Bathinda-DMA testbench*, Figures).
- Release 2.1's open items, the survivors 17, 29 and 104 among them, apply to the derivative as well.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

```
make ci THREADS=8
```

It runs, for release 2.1 and in a chain of its own for the derivative, the sign-off command's function group (release 2.1's at 900 MHz), the flow to timed placement, the floorplan and scan check, equivalence of the placed netlist with the RTL, and sign-off's early checks on the placed layout. Beside them run the reference model's tests, the unit tests, the four-state reset check and the testbench's reset skew runs, each for both designs where it applies. Its last line counts the passed and failed steps, 16 in all. It passed all 16 steps on a clean clone of 4de6d9c in 31 minutes, with nothing else running. The simulations take longest, the unit tests 16 minutes of them.

`make DESIGN=bathinda_dma_large` builds the derivative in `build/large`, and every target takes the same variable. Release 2.1 is the default and builds in `build/`.

`make signoff` builds every design in `DESIGNS` (both by default; give `DESIGNS=bathinda_dma_large` to narrow it) from the RTL through the ECO stage and merges the GDS. It then runs the sign-off command whole on each of the design's configurations (`signoff/bathinda_dma_900.toml` and `signoff/bathinda_dma.toml` for release 2.1, `signoff/bathinda_dma_large.toml` for the derivative), writes the hand-off views of each grade, and runs the project's checks at the grade that builds the layout: the final floorplan check, `make targets`, `make scan-shift`, `make views-check` and `make census`. For release 2.1 the checks that read the constraints run again at 800 MHz. Make fails at the end if any of them failed, as it does on the listed misses. For both designs it took 132 minutes on 8 threads. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`.

Release 2.1's layout is always built with `SPEED_GRADE=900`, and the derivative's with 800. Give `GRADE=800` when you want a project check of release 2.1 to read the 800 MHz constraints and sign-off run, and nothing is rebuilt.

Other targets are `make place` (the flow to timed placement), `make eco` (the final layout), `make bench` (the testbench in Verilator), `make function GRADE=800`, `make refit` (refits the setup's layer R and C), `make picture`, `make unit-picture`, `make metal-eco ECO_CHANGES=FILE` and `make clean`. Set `THREADS` to pin the thread count (default 8), `BUILD_ROOT` to build outside `build/`, and `PLACE_SEED` to draw another global placement.

## Hand-off

`make signoff` leaves the merged GDS in `build/gds/bathinda_dma.gds`, and the derivative's in `build/large/gds/bathinda_dma_large.gds` with its views in `build/large/views/800/`, each named after the cell `bathinda_dma_large`. For each grade, `build/views/900/` and `build/views/800/` hold the abstract (`bathinda_dma.lef`), the netlist (`bathinda_dma.v`), and for SS, TT and FF the SPEF that sign-off timed, a timing model (`.lib`) and stand-alone constraints of both modes. `make views` writes them alone, with the router's own extraction. *Bathinda-DMA integration notes* list each view and what the top must allow for.

## Documents

The design is described in the [specification](doc/spec.rst), the [interface](doc/interface.rst), the [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst). [Targets outside sign-off](doc/targets.rst) describes the project's own checks, [Technology setup](tech/README.rst) is the flow release for the next blocks on ASAP7, and [Runs](runs/runs.rst) lists every run that decided something.

## Tools

- `signoff` (required): the project's sign-off command, configured in `signoff/bathinda_dma_900.toml` and `signoff/bathinda_dma.toml` for release 2.1's two grades and in `signoff/bathinda_dma_large.toml` for the derivative, with the locked limits in the matching `.limits.toml` files.
- Synthesis, place and route, simulation and equivalence tools: see [Tools](tools/README.rst) for their versions and the step each one runs.
- Open tools: Verilator 5, Yosys, OpenROAD (pictures), KLayout (GDS merge), Python 3, GNU make, and the ASAP7 kit as installed under `$FLOW_HOME/platforms/asap7`.
