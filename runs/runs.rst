Runs
====

Each row is a run that decided something. The record named in the first column gives its cause, reports and fixes. Slack is at the SS corner in ps, hold at the FF corner, area is standard-cell area without fill.

===================================== ============= ==================== ========= ===== ========= ======== ========= ===========
Record                                Tracker depth Stage reached        Setup WNS TNS   Hold WNS  Overflow DRC       Cell area
===================================== ============= ==================== ========= ===== ========= ======== ========= ===========
2026-12-25-first-synthesis            48            timed placement      +174.1    0     --        --       --        12,219 um2
2026-12-25-first-synthesis            32            timed placement      +173.8    0     --        --       --        12,034 um2
2026-12-25-first-route                48            GDS, sign-off groups +78.1     0     +9.2      0        0         12,606 um2
2026-12-25-first-signoff              32            whole sign-off       +150.2    0     -0.9      0        0         12,360 um2
2026-12-25-first-signoff              32            ECO, slack check     +150.1    0     +8.9      0        --        --
2026-12-25-power-grid                 32            slack and IR checks  +118.4    0     +8.3      0        0         --
2026-12-25-second-signoff             32            whole sign-off       +118.4    0     +8.3      0        0         12,366 um2
2026-12-26-third-signoff              32            whole sign-off       +129.8    0     +8.5      0        0         12,391 um2
2026-12-26-fourth-signoff             32            SIGNOFF PASS         +129.8    0     +8.5      0        0         12,391 um2
2026-12-26-clock-ratio                32            function group       --        --    --        --       --        --
2026-12-26-correlation                32            ECO, slack check     +154.4    0     +7.5      0        --        12,399 um2
2026-12-26-clock-tree-margin          32            ECO, slack checks    +99.7     0     +12.2     0        --        12,525 um2
2026-12-26-hand-off-views             32            views read back      +129.8    0     +8.5      0        0         12,391 um2
2026-12-26-planted-faults             32            faults check         --        --    --        --       --        --
2026-12-26-fifth-signoff              32            PASS, views miss     +120.3    0     +10.5     0        0         12,580 um2
2026-12-26-fifth-signoff              32            SIGNOFF PASS, all    +120.3    0     +10.5     0        0         12,580 um2
2026-12-26-fifth-signoff              32            release, PASS        +120.3    0     +10.5     0        0         12,580 um2
2026-12-26-release-1-0-census         32            release 1.0 census   +120.3    0     +10.5     0        0         12,580 um2
2026-12-26-register-polarity          32            rtl and equiv, FAIL  --        --    --        --       --        --
2026-12-26-clock-gating               32            power check, 7 runs  +73.0     0     +10.4     0        --        11,441 um2
2026-12-26-hold-margins               32            ECO, step measured   +73.0     0     +10.4     0        --        11,441 um2
2026-12-26-capture-and-pictures       32            capture check        --        --    --        --       --        --
2026-12-26-sixth-signoff              32            record, views miss   +118.3    0     +10.0     0        0         11,427 um2
2026-12-26-sixth-signoff              32            SIGNOFF PASS, all    +83.0     0     +10.1     0        0         11,441 um2
2026-12-26-sixth-signoff              32            release, PASS        +83.0     0     +10.1     0        0         11,441 um2
2026-12-26-spare-cells                32            ECO, census FAIL     +99.6     0     +9.8      0        --        --
2026-12-26-spare-cells                32            record FAIL, others  +113.9    0     +10.2     0        0         11,464.6 um2
2026-12-26-spare-cells                32            power check          +76.2     0     +9.4      0        --        --
2026-12-26-floorplan-zones            32            slack group          +91.2     0     +9.4      0        --        11,486.1 um2
2026-12-26-floorplan-zones            32            slack, second seed   +81.2     0     +10.7     0        --        11,467.5 um2
2026-12-26-correlation-margin         32            correlation FAIL     +88.0     0     +10.1     0        --        --
2026-12-26-spare-cells                32            slack, correlation   +79.5     0     +10.5     0        --        --
2026-12-26-metal-eco-trial            32            metal ECO, 13 checks +79.4     0     +10.5     0        0         --
2026-12-26-seventh-signoff            32            SIGNOFF PASS, all    +79.5     0     +10.5     0        0         11,427.6 um2
2026-12-26-seventh-signoff            32            release, PASS        +79.5     0     +10.5     0        0         11,427.6 um2
2026-12-26-tree-and-hold-cells        32            global route, 12     --        --    --        --       --        --
2026-12-26-mmu-latency-bench          32            function group       --        --    --        --       --        --
2026-12-26-mmu-drain-change-list      32            metal ECO, proof     +73.0     0     +10.9     0        0         --
2026-12-26-eighth-signoff             32            SIGNOFF PASS, all    +79.2     0     +10.5     0        0         11,427.6 um2
2026-12-26-eighth-signoff             32            release, PASS        +79.2     0     +10.5     0        0         11,427.6 um2
2026-12-26-eighth-signoff             32            SIGNOFF PASS, all    +79.2     0     +10.5     0        0         11,427.6 um2
2026-12-26-eighth-signoff             32            release, faults FAIL +79.2     0     +10.5     0        0         11,427.6 um2
2026-12-26-eighth-signoff             32            release, PASS        +79.2     0     +10.5     0        0         11,427.6 um2
2026-12-26-release-1-3-at-900-mhz     32            slack at 1.111 ns    -59.8     -3255 +10.5     0        0         11,427.6 um2
2026-12-26-line-port-at-900-mhz       32            tree, 1.3's RTL      -13.3     -27   +8.8      --       --        --
2026-12-26-line-port-at-900-mhz       32            tree, gated head     -81.3     -493  +7.7      --       --        --
2026-12-26-line-port-at-900-mhz       32            tree, pins moved     +28.1     0     +9.9      --       --        --
2026-12-26-ninth-signoff              32            trial, 3 checks FAIL +35.0     0     +9.5      0        0         11,634.5 um2
2026-12-26-second-draw-at-900-mhz     32            slack, seed 2        +17.6     0     +9.8      0        --        --
2026-12-26-workload-power-at-900-mhz  32            power, release 1.3   --        --    --        --       --        --
2026-12-26-ninth-signoff              32            SIGNOFF PASS, 900    +39.0     0     +4.3      0        0         11,659.1 um2
2026-12-26-ninth-signoff              32            SIGNOFF PASS, 800    +178.0    0     +4.3      0        0         11,659.1 um2
2026-12-26-ninth-signoff              32            release, PASS, 900   +39.0     0     +4.3      0        0         11,659.1 um2
2026-12-26-ninth-signoff              32            release, PASS, 800   +178.0    0     +4.3      0        0         11,659.1 um2
2026-12-27-timing-model-hold          32            views read back      +39.0     0     +4.3      0        0         11,659.1 um2
2026-12-27-metal-only-lists           32            metal ECO, trial     +31.3     0     +5.9      --       0         --
2026-12-27-reset-paths                32            crossings, 3 configs --        --    --        --       --        --
2026-12-27-clock-slew-port            32            clock-slew check     --        --    --        --       --        --
2026-12-27-tenth-signoff              32            SIGNOFF PASS, 900    +39.0     0     +4.3      0        0         11,659.1 um2
2026-12-27-tenth-signoff              32            SIGNOFF PASS, 800    +178.0    0     +4.3      0        0         11,659.1 um2
2026-12-27-tenth-signoff              32            release, PASS, 900   +39.0     0     +4.3      0        0         11,659.1 um2
2026-12-27-tenth-signoff              32            release, PASS, 800   +178.0    0     +4.3      0        0         11,659.1 um2
2026-12-27-derivative-first-pass      64            timed placement      +173.7    0     --        --       --        --
2026-12-27-derivative-first-pass      64            sign-off FAIL, 3     +73.9     0     +10.1     0        0         13,059.6 um2
2026-12-27-derivative-first-pass      64            SIGNOFF PASS         +73.9     0     +10.1     0        0         13,059.6 um2
2026-12-27-crossing-list-core-reset   32 and 64     crossings check      --        --    --        --       --        --
2026-12-27-crossing-list-core-reset   32            SIGNOFF PASS, 900    +39.0     0     +4.3      0        0         11,659.1 um2
2026-12-27-crossing-list-core-reset   32            SIGNOFF PASS, 800    +178.0    0     +4.3      0        0         11,659.1 um2
2026-12-27-crossing-list-core-reset   64            SIGNOFF PASS         +73.9     0     +10.1     0        0         13,059.6 um2
===================================== ============= ==================== ========= ===== ========= ======== ========= ===========

Release 2.0's rows are at 900 MHz unless named. The first gives sign-off's timing of release 1.3's layout at 1.111 ns, the line-port rows the tree stage of three of that record's trials, the trial row the whole sign-off that failed on crossings, faults and the record, the second-draw row sign-off's timing of the placer's second draw, and the power row release 1.3's layout at 800 MHz over the new window. The next four rows are the clean run at bcf83c5, which passed at both grades, and the release runs of both grades at 52c00a9 on the same build. The timing-model row is the read-back of both grades' views on that build, with the hold arcs written without the input wires. The metal-only lists row gives the stage's timing of release 2.0's trial list on its own extraction, after every refusal list was refused at its own check. The reset-paths row is sign-off's crossing check alone on release 1.3's rebuilt metal-only layout and on release 2.0's two configurations. The clock-slew row is the check alone on release 2.0's layout, on the real constraints and on each bad input. The tenth-run rows are release 2.1's clean run at b1dfdf1, whose layout is byte-equal to release 2.0's, and the release runs of both grades at 2d44750 on the same build. The derivative's rows are at 800 MHz (1.25 ns): its placement, its first whole sign-off, which failed on crossings, macros and the record, and the second on the same layout, with the derivative's crossing entry and the final testbench. Its cell area leaves out 4,903 um2 of macros. The crossing-list rows are sign-off's crossing check alone on every configuration, with the old and the narrowed entry, and the clean ``make signoff`` of both designs at cfeb16a, whose layouts are byte-equal to the tenth run's and the derivative's first pass.

The spare-cell rows are, in order, the run with the macros' pin channels closed to clusters (the ECO stage's timing), the clean ``make signoff`` of d1b0471, whose record check failed against release 1.1's figures, the power check of the first recovery, and the variant that keeps cell sizes, which the release took. The floorplan-zone rows are the lane boxes in the placer's default and second seed, and the correlation row is the layout of 6e55f43, where recovery also resized cells. The trial row gives the timing group of the layout that the metal-only stage changed. The seventh-run rows are the clean run at 986220b and the release run on the same build. The tree and hold row stands for twelve builds up to the global routes, with no slack of its own. The change-list row gives the metal-only stage's timing on its own extraction, and the eighth-run rows the clean run at 7d4753a and its release run at 79717df, then the clean run at a67f256, which is release 1.3, its release run that the full disk failed, and its release run after the disk was cleared. The base of each is release 1.2's layout.

The sixth-run rows are the trial at 8-bit banks, whose record check and views read-back missed, the clean run at 15b012d, and the release run at 36623e0 on the same build. The clock-gating and hold-margin rows give the ECO stage's timing on its own extraction. The first fifth-run row is the run at c551dcb, whose views read-back missed in shift mode; the second is the clean run at e99b75a, in which every project script passed, and the third is the release run at c64a5c8 on the same build. Cell area leaves out the 4,528 um2 of macros. The placement rows take the placer's design area less the macros.
