# Bathinda-DMA

Bathinda-DMA is a virtual-address copy engine for one slice of a server processor's system cache. It takes copy descriptors on a 128-bit command port, translates source and destination pages through its own 256-entry IOTLB (with a miss port to the system MMU on its own 600 MHz clock), reads 64-byte lines from the slice data array, checks and corrects them with SEC-DED, realigns them, and writes them back at one line per cycle on cache hits. Each copy ends with a completion record that gives the bytes written contiguously from its start, so that software can resume a copy that faulted.

The block is one flat level, `bathinda_dma`, in SystemVerilog, implemented on ASAP7 with 20 two-port register-file macros. Release 2.0 comes in two speed grades on one layout: 900 MHz, for slices that run DDR5-7200, and 800 MHz, for DDR5-6400.

![Placement by unit](runs/2026-12-26-ninth-signoff-units.png)

**Release 2.0, commit 52c00a9, is signed off at both grades.** `make signoff` from a clean clone of commit bcf83c5, which 52c00a9 follows with the figure record and run records, rebuilt the layout at 900 MHz from the RTL and ended in **SIGNOFF PASS** on the 900 MHz configuration (29 checks) and on the 800 MHz configuration (29 checks), in 97 minutes on 8 threads. Every project script passed, at 900 MHz and, for those that read the constraints, at 800 MHz, except the two stage margins of the 900 MHz flow, which one path misses after three attempts, and the read-back of the timing model's hold at one MMU input, 0.1 ps over its bar. These three stand in `signoff/pending`, so the block is signed off by the sign-off command at both grades, and its own flow targets are not all met (`runs/2026-12-26-ninth-signoff.rst`). The release runs of both configurations ended in **SIGNOFF PASS** with every release bar met. The picture shows the placed layout with each standard cell in the colour of its unit and the spare cells in black.

Release 2.0 keeps release 1.3's function, the outline fixed at RTL freeze (a die of 240.84 x 121.50 um, 29,262 um2, around a core of 238.68 x 119.34 um sized for 52.0%, `runs/2026-12-25-rtl-freeze.rst`), the pin sides and the layers, and builds new base layers.

## Releases

| Release | Commit | Verdicts | Record |
|---|---|---|---|
| 1.0 | c64a5c8 | `make signoff` from a clean clone of e99b75a: SIGNOFF PASS, every project script passing; `--release`: SIGNOFF PASS | `runs/2026-12-26-fifth-signoff.rst` |
| 1.1 | 36623e0 | `make signoff` from a clean clone of 15b012d: SIGNOFF PASS, every project script passing; `--release`: SIGNOFF PASS | `runs/2026-12-26-sixth-signoff.rst` |
| 1.2 | 280ebc4 | `make signoff` from a clean clone of 986220b: SIGNOFF PASS, every project script passing; `--release`: SIGNOFF PASS | `runs/2026-12-26-seventh-signoff.rst` |
| 1.3 | a67f256 | `make signoff` from a clean clone of a67f256: SIGNOFF PASS on the metal-only configuration, every project script passing; `--release`: SIGNOFF PASS | `runs/2026-12-26-eighth-signoff.rst` |
| 2.0 | 52c00a9 | `make signoff` from a clean clone of bcf83c5: SIGNOFF PASS at 900 and at 800 MHz, every project script passing but the two stage margins and one model hold arc, listed; `--release` of each grade: SIGNOFF PASS | `runs/2026-12-26-ninth-signoff.rst` |

Each release builds from its own commit, since every result rebuilds from committed files. Release 1.3's base check, change list and netlist proof, which made its metal-only change over release 1.2's layout, are in commit a67f256 only.

## Targets

The first estimate was 50,000 placed instances. The first synthesis at full size gave about 17,400 flip-flops against the 13,000 estimated, and 10,700 inverters that keep the scan flip-flops' register polarity, so the plan was corrected to about 76,000 at the smallest accepted tracker depth of 32 (`runs/2026-12-25-first-synthesis.rst`). Release 2.0 holds 67,734, spares included, 3,678 more than release 1.3. By the census's classes, logic grew by 1,345 cells (the multiplexers before the line port's output registers, and the faster logic that repair built for 900 MHz), buffers and inverters by 1,767 and polarity inverters by 1,055 (repair at 900 MHz and the ready inputs' fan-out), and the clock tree by 298 (another leaf size). Hold cells fell by 689, since one delay cell on each read return input replaced chains, and clock gates by 110, since the write port's entries are no longer gated. Nothing was added to reach any of these figures, and the spares serve later changes.

Every figure comes from the ninth whole sign-off run, of release 2.0 (`runs/2026-12-26-ninth-signoff.rst`): the sign-off command's own figures at each grade, or those of the project's scripts that `make signoff` runs after it. Timing is at 0.63 V and 100 C for SS, with extracted parasitics and 5% OCV. Figures for the register files rest on their typical-only timing views and the specified macro powers, so power and IR drop are estimates.

| Target | Limit | 900 MHz | 800 MHz |
|---|---|---|---|
| Setup slack, func, SS / TT / FF, 35 ps uncertainty | at least 0 | +39.0 / +102.3 / +130.0 ps | +178.0 / +241.3 / +269.0 ps |
| Hold slack, func, SS / TT / FF | at least 0 | +25.2 / +17.5 / +4.3 ps | +25.2 / +17.5 / +4.3 ps |
| Setup and hold slack, shift, SS | at least 0 | +800.8 ps, +25.2 ps | +939.8 ps, +25.2 ps |
| Port budgets, crossings and reset pins | as locked; crossings within the shorter period | met; bound 1,111 ps | met; bound 1,250 ps |
| Setup WNS after placement, ideal clocks, SS (flow, at 1.111 ns) | at least +150 ps | **missed:** +54.2 ps | -- |
| Setup WNS after clock tree synthesis, SS (flow, at 1.111 ns) | at least +60 ps | **missed:** +31.3 ps | -- |
| 500 worst setup endpoints, global route against sign-off | within 60 ps | -1.5 to +15.0 ps | -- |
| Pre-route layer R and C against extraction | within 10% | every layer within 6.7% (M2 to M7) | -- |
| Port registers against their mean clock arrival | within 30 ps | 12.9 ps | 12.9 ps |
| Clock-path transition at every tree pin, both modes, all corners | at most 50 ps | 44.4 ps (a clock gate at SS) | 44.4 ps |
| SLVT share of cells | at most 32% | 6.97% | same layout |
| Leakage at SS, register files included | at most 4.0 mW (900 MHz) | 3.540 mW | same layout |
| Static IR drop per rail at SS | at most 3% | 2.19% VDD, 1.80% VSS | 1.95% VDD, 1.61% VSS |
| Routing violations, DRC, LVS | none | 0, pass, pass | same layout |
| Outline fixed at RTL freeze | 29,262.0 to 29,262.1 um2 | 29,262.06 um2 | same layout |
| Netlist's fill of the core | at most 52% | 48.70% | same layout |
| Placed instances | at most 100,000 | 67,734 standard cells and 20 macros | same layout |
| Scan chains | 16, balanced in each domain | 1,130 flip-flops in each of 15 `clk` chains, 542 on `mmu_clk`; every chain shifts a pattern | same layout |
| Spare cells, by the census | 34 clusters of the planned mix, every register within 25 um of one | 34 clusters of 20, 680 cells, all idle; registers within 24.7 um (99% within 19.9 um) | same layout |
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1000 | 1000 (990 with unequal line offsets) | 1000 (996 with unequal line offsets) |
| Miss efficiency | at least 0.98 | 0.990 | 0.999 |
| Coverage of lines and branches | 90% | 99.5%, 99.1% | 99.5%, 99.1% |
| Mutants caught, all and in control logic | 85%, 70% | 90.0%, 95.0% | 90.0%, 95.0% |
| Planted faults of the design review's high rows | every one caught | 14 of 14 | 14 of 14 |

The port budgets are the locked limits' (810 ps at the line port, 560 ps at the command and completion ports, 750 ps at the MMU port), which leave the block 266, 516 and 882 ps at 900 MHz. The stage margins and the correlation belong to the flow, which builds the layout at 900 MHz, so they are judged at 1.111 ns only (`doc/design_review.rst`, SG-3). The clock-path transition limit and the spare plan are the project's own (`doc/spec.rst`), and so are the capture reset paths and the clock gates' enables, which pass at every corner at both grades (`doc/targets.rst`).

`runs/runs.rst` lists every run that decided something, and `doc/targets.rst` describes the project's own target checks. The block is one level, so flat timing across a hierarchy does not apply.

## Documents

- `doc/spec.rst`: the specification, with clocking, speed grades, units, pipelines, floorplan, grid, clock trees, scan, spare cells, budgets of both grades and stage margins.
- `doc/interface.rst`: everything seen at the ports, packet and record layouts, resets, the supported clock periods, ordering rules.
- `doc/integration.rst`: the hand-off views of each grade, the clock latency and port timing that the top must allow for, and what the surrounding design must provide.
- `doc/design_review.rst`: the review findings, the tests that cover them and the planted fault of each high row.
- `doc/targets.rst`: the project's own target checks and how they run at each grade.
- `tech/README.rst`: the technology setup, which is handed to the next blocks on ASAP7 as the flow release, with its stage margins, correlation figures, how to refit it, and the spare cells and metal-only changes.
- `runs/`: the run table and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the reference model's tests, the unit tests, a four-state reset check, the sign-off command's function group (lock, design, bench, mutants and coverage) on the 900 MHz configuration, the flow through timed placement at 900 MHz, the floorplan and scan check, equivalence of the placed netlist with the RTL, and the sign-off command's early checks of the 900 MHz configuration on the placed layout. The single-thread simulations run beside the rest. Its last line counts the passed and failed steps. On a clean clone it took 15 minutes.

`make signoff` builds the layout from the RTL at 900 MHz through every layout stage and the ECO stage and merges the GDS, then runs the sign-off command whole on `signoff/bathinda_dma_900.toml` and then on `signoff/bathinda_dma.toml` (800 MHz), writes the hand-off views of both grades with the parasitics that sign-off timed, and runs the final floorplan check, the project's target scripts (`make targets`), the scan shift through every chain (`make scan-shift`), the read-back of the views (`make views-check`) and the cell census, with the spare clusters and each class's workload power (`make census`), at 900 MHz. The checks whose figures follow from the constraints (clock slew, gate enables, capture and the views' read-back) run again at 800 MHz (`make targets-grade views-check GRADE=800`). It fails at the end if any of them failed; with the two stage margins missed, it does. From a clean checkout it took 97 minutes on 8 threads. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`.

The constraints read the speed grade from `SPEED_GRADE`, which make sets to 900 for the layout. `GRADE=800` points a project check at the 800 MHz constraints and sign-off run without rebuilding anything.

Other targets: `make place` (the flow to timed placement; each stage reruns only when the content of its inputs changes), `make eco` (the flow to the final layout), `make bench` (the testbench in Verilator at 1.25 ns), `make function GRADE=800` (the function group at the 800 MHz grade), `make refit` (refits the setup's layer R and C to a routed block and correlates again), `make picture` (the routed layout with its wires), `make unit-picture` (the placement coloured by unit), `make census`, `make metal-eco ECO_CHANGES=FILE` (a change list on the final layout, on metal only; `tech/README.rst`, Spare cells and metal-only changes), `make clean`. Set `THREADS` to pin the thread count (default 8), `BUILD` to build outside `build/`, and `PLACE_SEED` to draw another global placement.

## Hand-off

`make signoff` leaves the hand-off views of the signed-off layout in `build/`: the merged GDS in `build/gds/bathinda_dma.gds`, and in `build/views/900/` and `build/views/800/` the abstract (`bathinda_dma.lef`), the netlist (`bathinda_dma.v`), and for each of SS, TT and FF the SPEF that sign-off timed, a timing model (`.lib`) and stand-alone constraints for the func and shift modes of that grade, both with port delays as numbers for a top that reads the model and as block constraints that keep sign-off's reference register. `make views` alone writes the same views with the router's own extraction. The register files are empty cells in the GDS, as their kit views have no layout. `doc/integration.rst` lists each view and what the top must allow for, and `runs/2026-12-26-hand-off-views.rst` records how they were read back.

The technology setup in `tech/` is the flow release for the next blocks on ASAP7; `tech/README.rst` is its guide.

## Release 2.0

Release 2.0 is commit 52c00a9: the commit bcf83c5, from whose clean clone `make signoff THREADS=8 SIGNOFF_ARGS=--record` ran, with the figure record of that run (`runs/signoff.csv`), the pending list and the run records and documents, none of which the flow reads. The run took 97 minutes and ended in **SIGNOFF PASS** on `signoff/bathinda_dma_900.toml` and on `signoff/bathinda_dma.toml` (29 checks each). Every project script passed but the two stage margins and the timing model's hold at one port, which stand in `signoff/pending`. On the same build at 52c00a9, `signoff run signoff/bathinda_dma_900.toml --release` and `signoff run signoff/bathinda_dma.toml --release`, each with its own `--out`, ended in **SIGNOFF PASS** with every release bar met, 30 checks each with the record check among them, in 42 and 42 minutes (`runs/2026-12-26-ninth-signoff.rst`). CI passed all 8 steps on clean clones of bcf83c5 and of 52c00a9, in 15 and 19 minutes.

It closes release 1.3's function at 900 MHz (1.111 ns) on new base layers, and signs off the 800 MHz grade on the same layout with its limits unchanged. The MMU clock stays at 600 MHz. What changed:

- Constraints by grade. The mode constraints take the core period and the bound of the crossings and reset pins from `SPEED_GRADE` (`constraints/grade.sdc`), 1,111 ps at 900 MHz and 1,250 ps at 800 MHz, and stop without it. The port delays stay in nanoseconds, so the block's share of the line port falls from 405 to 266 ps (`doc/spec.rst`, Budgets).
- The line port, the only part of the RTL that release 1.3's timing at 1.111 ns asked to change (`runs/2026-12-26-release-1-3-at-900-mhz.rst`, `runs/2026-12-26-line-port-at-900-mhz.rst`). The request and write port buffers keep their head entry in the output register, so a line output leaves its register through the port buffer alone (review row SG-2); the ready input chooses between precomputed next states, the write head loads by nine lanes, and the items' flags wait in a ring of their own. Each line handshake gate, and the MMU port's gates, take a reset synchronizer of their own beside their pins. What the ports show is unchanged cycle for cycle, and the locked testbench passes at both periods.
- The flow builds at 900 MHz. Each input of the read return gets one delay cell behind its port buffer, sized for 18 ps of hold at FF, with the port buffer counted, in place of chains of hold cells (SG-1). The write handshake pins moved between lanes 3 and 4. Synthesis keeps multiplexers on the line port's output registers. `PLACE_SEED` draws another placement.
- Sign-off of both grades, with a power window over the workload's sustained copies in each configuration (`runs/2026-12-26-workload-power-at-900-mhz.rst`), hand-off views for each grade, and the checks that read the constraints run at both. Release 1.3's base check and change-list proof left `make signoff` and CI. The metal-only stage stays, and a trial list (`tests/metal_eco/release_2_0_trial.changes`) rerouted its 3 nets on this layout with no cell moved and no violation, while every refusal list was refused before any change.
- The design review gained rows SG-1 to SG-5 for the plan at 900 MHz and PR-1 to PR-4 from a review of the port changes (`doc/design_review.rst`). The repeated preambles of four checks and the stitch stage's netlist walks were folded, with identical outputs.

| Figure | Release 1.3, 800 MHz | Release 2.0, 900 MHz | Release 2.0, 800 MHz |
|---|---|---|---|
| Placed instances, sign-off's count | 64,056 | 67,734 | same layout |
| Registers | 17,507 | 17,510 | same layout |
| SLVT share of cells | 1.46% | 6.97% | same layout |
| Standard-cell area, netlist's fill of the core | 11,427.6 um2, 48.1% | 11,659.1 um2, 48.7% | same layout |
| Setup, func, SS / TT / FF | +79.2 / +184.6 / +240.8 ps | +39.0 / +102.3 / +130.0 ps | +178.0 / +241.3 / +269.0 ps |
| Hold, func, SS / TT / FF | +28.8 / +17.8 / +10.5 ps | +25.2 / +17.5 / +4.3 ps | +25.2 / +17.5 / +4.3 ps |
| Setup, shift, SS / TT / FF | +909.4 / +1,024.0 / +1,084.5 ps | +800.8 / +902.5 / +960.6 ps | +939.8 / +1,041.5 / +1,099.6 ps |
| Hold, shift, SS / TT / FF | +28.8 / +17.8 / +10.5 ps | +25.2 / +17.5 / +4.3 ps | +25.2 / +17.5 / +4.3 ps |
| Setup WNS after placement / after the tree | +177.7 / +81.2 ps at 1.25 ns | +54.2 / +31.3 ps at 1.111 ns | judged at 900 MHz only |
| Correlation, 500 endpoints, sign-off less global route | -3.3 to +42.5 ps | -1.5 to +15.0 ps | judged at 900 MHz only |
| Clock latency at the port registers, SS; tree skew; port register spread | 259.2 ps, 25.1 ps, 13.7 ps | 259.1 ps, 30.4 ps, 12.9 ps | same tree |
| Wire length | 522,540 um | 531,407 um | same layout |
| Standard-cell workload power, sustained copies | 18.25 mW | 21.52 mW | 19.29 mW |
| Leakage at SS, register files included | 3.248 mW | 3.540 mW | 3.541 mW |
| IR drop, VDD / VSS | 1.28% / 1.60% | 2.19% / 1.80% | 1.95% / 1.61% |

Release 1.3's figures are its eighth sign-off's, but for the power and leakage over the sustained copies, which its layout gave in a run of the power check alone with release 2.0's window, and its clock latency and skew, from its layout's timing at 900 MHz. Its margins and correlation were those of its base at 1.25 ns. The register files' power rises with the clock and sets the IR drop, which uses their specified powers scaled to 900 MHz in that grade.

These items remain open:

- The stage margins of the 900 MHz flow: +54.2 ps after placement against +150 ps and +31.3 ps after the tree against +60 ps, on one path, from `line_wr_ready` to the load of the 698 write head flip-flops. Every other path met +176 ps after placement. The registered outputs that SG-2 asks for bring back DR-9's failing case, and three attempts (clock gates on the head, lane enables, the pins' place) did not close it. At sign-off the path keeps +42.9 ps at SS at 900 MHz.
- The timing model's hold at `mmu_rsp_write` is 1.0 to 1.1 ps better than the netlist's at TT and FF, over the read-back's bar of 1 ps. The integration notes give the top that margin.
- The flow's figures move with the placer's draw: a second seed gave +18.0 ps after the tree, +17.6 ps of setup at sign-off and 267 fewer tree cells (`runs/2026-12-26-second-draw-at-900-mhz.rst`).
- Mutant survivors: 16 (the request port's output register loading with no item), which the unit test of the output buffer now catches but the locked testbench does not; 17 (a port synchronizer's first stage held at 1), which no output can show; and 29 and 104 as in release 1.3. DR-9 has no planted fault, and the review's PR-2 and PR-3 have no directed test.
- The clock-slew check did not see a slow slew forced on the `clk` port itself when it was tried during the fold of its preamble; the cause was not found.
- The refusal lists of the metal-only stage name cells and nets of release 1.2's layout, so on this layout some were refused at the right check for a name that is missing rather than for their own fault.
- Figures that depend on the register files rest on their typical-only timing views and the specified macro powers, and the GDS holds them as empty cells.

## Release 1.3

Release 1.3 is commit a67f256. From a clean clone of it, `make signoff THREADS=8 SIGNOFF_ARGS=--record` ended in **SIGNOFF PASS** on `signoff/bathinda_dma_metal.toml` (30 checks passed) with every project script passing, in 48 minutes, and left `runs/signoff.csv` as it was. On the same build, `signoff run signoff/bathinda_dma_metal.toml --release --out build/signoff/release` ended in **SIGNOFF PASS** with every release bar met (31 checks, the record check among them), in 38 minutes. The first run of the release, at 7d4753a, gave the same figures, and its release run at 79717df passed every bar too. CI then found the four-state reset check short of time for the longer drain, which neither sign-off nor `make signoff` runs, and a67f256 lengthens its wait (`runs/2026-12-26-eighth-signoff.rst`).

What it changes:

- The function: the system MMU may answer up to 1,024 `mmu_clk` cycles after accepting a request, and the drain after either reset grows from 512 to 2,048 cycles with a 12-bit counter (`doc/interface.rst`, Resets; `doc/spec.rst`, Reset lengths and drains). The testbench's MMU answers that late, and a new test makes responses to requests accepted before a core reset arrive more than 512 cycles after its release, while requests with the same ids are outstanding. It fails on release 1.2's RTL, where such a response is matched with the later request and its frame written, and passes on 1.3's (`runs/2026-12-26-mmu-latency-bench.rst`).
- The layout, on metal only. Make rebuilds the base from release 1.2's RTL (rtl/ less `eco/release_1_3.patch`) and holds every cell to release 1.2's layout by a committed digest (`make base-check`). The change list `eco/release_1_3.changes` uses two spare flip-flops and ten spare gates of the cluster beside the counter, derived from the resynthesized RTL, and is proved on the netlist before layout (`make equivalence-eco`, also in CI). The stage routed the 22 nets that it touched and no other (`runs/2026-12-26-mmu-drain-change-list.rst`).
- Make's layout targets now run in a copied build folder: stage stamps name build files relative to the folder.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Placed instances, sign-off's count | 64,056 | 64,056 |
| Registers | 17,505 | 17,507 |
| Spares used / idle | 0 / 680 | 12 / 668 |
| Used spares by type | none | SDFHx1 2, INVx2 2, NAND2x1 2, NOR2x1 2, NAND3x1, AO21x1, XOR2x1, XNOR2x1 |
| Cells added, removed, resized, moved (frozen check) | -- | 0, 0, 0, 0 |
| Nets rerouted | -- | 22, all named by the change list |
| Wire length | 522,368 um | 522,540 um |
| Setup, func, SS / TT / FF | +79.5 / +184.4 / +240.8 ps | +79.2 / +184.6 / +240.8 ps |
| Hold, func, SS / TT / FF | +28.8 / +17.8 / +10.5 ps | +28.8 / +17.8 / +10.5 ps |
| Setup, shift, SS / TT / FF | +907.7 / +1,022.8 / +1,083.6 ps | +909.4 / +1,024.0 / +1,084.5 ps |
| Hold, shift, SS / TT / FF | +28.8 / +17.8 / +10.5 ps | +28.8 / +17.8 / +10.5 ps |
| Scan chains | 15 of 1,130 or 1,131 on `clk`, 540 on `mmu_clk` | 15 of 1,130 or 1,131 on `clk`, 542 on `mmu_clk` |
| Workload run | 4,615.6 ns | 7,221.9 ns |
| Standard-cell workload power | 15.46 mW | 13.85 mW |
| Leakage | 3.244 mW | 3.244 mW |

The standard-cell power misses the release's target of 1% of release 1.2's as stated, by -10.4%. Sign-off averages power over the whole workload run, which now spans the 2,048-cycle drain at power-on. On the same run, release 1.2's layout gives 13.849 mW and release 1.3's 13.852 mW, so the change itself costs 3 uW. Every other target of this release is met.

These items remain open:

- The standard-cell workload power, as above. No power window was set, because the power settings stand in the locked limits.
- The block has one `mmu_clk` scan chain, so both new flip-flops joined chain 15, which is now two longer than before. A second `mmu_clk` chain would have to be stitched in the base layers.
- The netlist proof of a wrong change list (bit 9 left on its old logic) ended undecided after 13 minutes, naming `drain_count[9]` as the register that differs, rather than with a counterexample. Only exit 0 passes, so make fails on it.
- The correlation's margin rests on the draw of the placer, and the tree and hold cell counts move with it too (`runs/2026-12-26-tree-and-hold-cells.rst`). The flow keeps the placer's default seed.
- Mutant survivors 28 and 104 show at no port, and the review's DR-9 has no planted fault, as in release 1.2. No mutant of the new counter bits was drawn.
- Figures that depend on the register files rest on their typical-only timing views and the specified macro powers, and the GDS holds them as empty cells.

## Release 1.2

Release 1.2 is commit 280ebc4: the signed-off commit 986220b with the figure record (`runs/signoff.csv`) of its run, the run records and documents, and the spares' colour in the unit picture, none of which the flow reads. From a clean clone of 986220b, `make signoff THREADS=8 SIGNOFF_ARGS=--record` ended in **SIGNOFF PASS** (29 checks passed) with every project script passing, in 34 minutes. On the same build at 280ebc4, `signoff run signoff/bathinda_dma.toml --release --out build/signoff/release` ended in **SIGNOFF PASS** with every release bar met (30 checks, the record check among them), in 28 minutes (`runs/2026-12-26-seventh-signoff.rst`).

It keeps release 1.1's RTL (cea1608), testbench, outline and function, and meets every target of release 1.1. What it adds:

- Spare cells in the base layers: 34 clusters of 20 LVT cells (two scan flip-flops, decode, compare, multiplexer and gating terms, inverters and a buffer, two tie cells), on a 29.8 um grid over the core and among the MMU clock's registers, inputs tied low, outputs open, fixed before repair and the clock tree (`doc/spec.rst`, Spare cells; `runs/2026-12-26-spare-cells.rst`).
- A metal-only ECO stage, `make metal-eco`, that applies a list of connections, refuses any list that would add, move, remove or resize a cell or touch fill, and routes the touched nets; and the sign-off configuration of a metal-only release, whose frozen table keeps the base layers. A trial that splices an inverter pair of spares and clocks a spare flip-flop into a scan chain in each clock domain passed sign-off's frozen, equivalence, RTL, DRC, LVS and timing checks and the scan shift (`runs/2026-12-26-metal-eco-trial.rst`). The trial is not released.
- Global placement holds each lane's read return registers over their pins, and the specification's zones for the tracker and the completion reporter follow their nets (`runs/2026-12-26-floorplan-zones.rst`).
- Power recovery above the tree stage's margin, by threshold swaps with cell sizes kept, after the tree and on the global routes. It holds leakage and power under release 1.1's with the spares added, and the correlation of the 500 worst endpoints went from +54.9 to +42.5 ps (`runs/2026-12-26-spare-cells.rst`, `runs/2026-12-26-correlation-margin.rst`).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Placed instances, sign-off's count (no macros, fill, decap or tap) | 64,887 | 64,056 |
| Registers, clock gates | 17,505, 1,600 | 17,505, 1,600 |
| Spare cells, with their ties | 0 | 680 (85.3 um2) |
| Clock tree cells | 847 | 629 |
| Hold cells | 4,485 | 3,617 |
| Polarity inverters | 5,339 | 5,279 |
| Other inverters and buffers | 7,765 | 7,405 |
| Logic, ties | 26,066, 1,280 | 26,061, 1,280 |
| Standard-cell area | 11,440.9 um2 | 11,427.6 um2 |
| Utilization of the core by the netlist | 48.1% | 48.1% |
| Workload power: sequential / clock / combinational | 7.34 / 5.63 / 2.62 mW | 7.35 / 5.54 / 2.57 mW |
| Standard-cell power (total less macros) | 15.58 mW | 15.46 mW |
| Leakage, of which the spares' | 3.268 mW, 0 | 3.244 mW, 6.7 uW |
| Setup, func, SS / TT / FF | +83.0 / +189.7 / +243.7 ps | +79.5 / +184.4 / +240.8 ps |
| Hold, func, SS / TT / FF | +28.8 / +16.4 / +10.1 ps | +28.8 / +17.8 / +10.5 ps |
| Setup WNS after the clock tree | +80.3 ps | +81.2 ps |
| Correlation, 500 endpoints, sign-off minus global route | -1.5 to +54.9 ps | -5.2 to +42.5 ps |
| Wire length | 518,532 um | 522,368 um |

The census classes are those of `scripts/census.tcl`, and the macros' power (108.3 mW in both) and their leakage (2.578 mW) are the specified and Liberty figures. The targets of this release were every 1.1 target, at most 68,000 placed instances with the spares counted, workload power and leakage no higher than 1.1's by more than the spares' own leakage, and the spares as planned, measured by the census; all are met.

These items remain open, none of them against a limit:

- The correlation's margin rests on the draw of the placer: in a second seed, before recovery kept sizes, two layouts reached +62.5 and +65.7 ps, at deep paths where weak cells drive long nets (`runs/2026-12-26-correlation-margin.rst`). The flow keeps the placer's default seed.
- Leakage rests on the slack that recovery finds on one placement, and between layouts it moved by tens of uW.
- No functional change has been made on metal, so the step from an RTL patch in `eco/` to the resynthesized netlist that the metal-only configuration names has no make target yet. The trial's list names cells and nets of this release's layout.
- The layout targets rebuild the layout in a copy of a build folder, because the stage stamps hold the folder's path; the trial ran its scan shift by hand for that reason.
- Mutant survivors 28 and 104 show at no port (`runs/2026-12-26-clock-ratio.rst`), and the review's DR-9 has no planted fault (`runs/2026-12-26-planted-faults.rst`), as in release 1.1.
- Figures that depend on the register files rest on their typical-only timing views and the specified macro powers, and the GDS holds them as empty cells, so their DRC and LVS are left to the top.
- The testbench runs `clk` only at its specified 1.25 ns; `mmu_clk` runs at 600 and 300 MHz.

## Release 1.1

Release 1.1 is commit 36623e0: the signed-off commit 15b012d with the figure record (`runs/signoff.csv`) of its run. From a clean clone of 15b012d, `make signoff THREADS=8 SIGNOFF_ARGS=--record` ended in **SIGNOFF PASS** (29 checks passed) with every project script passing, in 38 minutes. On the same build at 36623e0, `signoff run signoff/bathinda_dma.toml --release` ended in **SIGNOFF PASS** with every release bar met (30 checks, the record check among them), in 29 minutes (`runs/2026-12-26-sixth-signoff.rst`).

It keeps release 1.0's RTL (cea1608), testbench, outline and function, and meets every target of release 1.0, with the 52% starting utilization read as the sizing of the outline at RTL freeze (see Targets). The runs that decided it are recorded in `runs/2026-12-26-release-1-0-census.rst` (the baseline), `runs/2026-12-26-register-polarity.rst`, `runs/2026-12-26-clock-gating.rst`, `runs/2026-12-26-hold-margins.rst` and `runs/2026-12-26-capture-and-pictures.rst`.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Placed instances, sign-off's count (no macros, fill, decap or tap) | 79,689 | 64,887 |
| Registers | 17,505 | 17,505 |
| Clock gates | 48 | 1,600 |
| Clock tree cells | 716 | 847 |
| Hold cells | 6,322 | 4,485 |
| Polarity inverters | 9,012 | 5,339 |
| Other inverters and buffers | 8,763 | 7,765 |
| Logic | 36,047 | 26,066 |
| Ties | 1,276 | 1,280 |
| Standard-cell area | 12,580.0 um2 | 11,440.9 um2 |
| Utilization of the core by the netlist | 51.9% | 48.1% |
| Workload power: sequential / clock / combinational | 15.20 / 5.81 / 3.30 mW | 7.34 / 5.63 / 2.62 mW |
| Standard-cell power (total less macros) | 24.31 mW | 15.58 mW (-35.9%) |
| Leakage | 3.373 mW | 3.268 mW |
| Setup, func, SS / TT / FF | +120.3 / +204.6 / +250.2 ps | +83.0 / +189.7 / +243.7 ps |
| Hold, func, SS / TT / FF | +29.0 / +17.7 / +10.5 ps | +28.8 / +16.4 / +10.1 ps |
| Setup WNS after the clock tree | +101.2 ps | +80.3 ps |
| Correlation, 500 endpoints, sign-off minus global route | -9.3 to +42.4 ps | -1.5 to +54.9 ps |

The census classes are those of `scripts/census.tcl`, and the macros' power (108.3 mW in both) is the specified figure. The targets of this release were at most 68,000 placed instances, cell area below 12,580 um2, standard-cell power at least 20% below 24.31 mW and leakage not above 3.37 mW; all four are met.

These items remain open, none of them against a limit:

- The polarity inverters cannot go: sign-off's register pairing failed on a layout whose registers stored the complement, and the kit has no scan flip-flop with a true output. 5,339 remain, most of them feeding logic that uses the true value (`runs/2026-12-26-register-polarity.rst`).
- The bank width and the gates kept were chosen on the sustained hit workload alone, and power leaves out glitches.
- The setup slack at SS fell from +120.3 to +83.0 ps, and the clock tree stage's from +101.2 to +80.3 ps, with less repair buffering and the enables on clock gates.
- Mutant survivors 28 and 104 show at no port (`runs/2026-12-26-clock-ratio.rst`), and the review's DR-9 has no planted fault (`runs/2026-12-26-planted-faults.rst`), as in release 1.0.
- Figures that depend on the register files rest on their typical-only timing views and the specified macro powers, and the GDS holds them as empty cells, so their DRC and LVS are left to the top.
- The testbench runs `clk` only at its specified 1.25 ns; `mmu_clk` runs at 600 and 300 MHz.

## Release 1.0

Release 1.0 is commit c64a5c8: the signed-off commit e99b75a with the figure record (`runs/signoff.csv`) of its run. From a clean clone of e99b75a, `make signoff THREADS=8 SIGNOFF_ARGS=--record` ended in **SIGNOFF PASS** (29 checks passed) with every project script passing, in 50 minutes. On the same build at c64a5c8, `signoff run signoff/bathinda_dma.toml --release` ended in **SIGNOFF PASS** with every release bar met (30 checks, the record check among them), in 39 minutes (`runs/2026-12-26-fifth-signoff.rst`).

The release contains the RTL frozen at cea1608 with its testbench, unit tests, reference model and planted faults; the constraints for the func and shift modes; the flow from synthesis to the merged GDS and the hand-off views; the flow release in `tech/`; and the documents and run records. The hand-off views are built by `make signoff` and are not committed.

These items remain open, none of them against a limit:

- The hold margin of 15 ps at global routing, which sign-off's extraction requires at the line port's inputs, costs about 2,960 hold cells more than the fourth run's 10 ps (6,322 in all). A repair aimed at those inputs would be cheaper.
- Mutant survivors 28 and 104 show at no port: a full IOTLB set has always set its whole replacement tree, and the response FIFO's early pointer clear is absorbed by the reset handshake (`runs/2026-12-26-clock-ratio.rst`).
- The review's DR-9 (a ready input on a wide enable) has no planted fault, because no check fails on it; the placement margin catches only a return that costs more than 51.9 ps (`runs/2026-12-26-planted-faults.rst`).
- Figures that depend on the register files rest on their typical-only timing views and the specified macro powers, and the GDS holds them as empty cells, so their DRC and LVS are left to the top.
- The testbench runs `clk` only at its specified 1.25 ns; `mmu_clk` runs at 600 and 300 MHz.

## Tools

- `signoff` (required): the project's sign-off command, configured in `signoff/bathinda_dma_900.toml` and `signoff/bathinda_dma.toml` for the two grades, with the locked limits in `signoff/bathinda_dma_900.limits.toml` and `signoff/bathinda_dma.limits.toml`.
- Synthesis, place and route, simulation and equivalence tools: see `tools/README.rst` for their versions and the step each one runs.
- Open tools: Verilator 5, Yosys, OpenROAD (pictures), KLayout (GDS merge), Python 3, GNU make, and the ASAP7 kit as installed under `$FLOW_HOME/platforms/asap7`.

