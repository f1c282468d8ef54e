Runs
====

Each row is a run that decided something. The record named in the first column gives its cause, reports and fixes. Slack is at the SS corner in ps, hold at the FF corner, area is standard-cell area without fill.

================================ ============= ==================== ========= ===== ========= ======== ========= ===========
Record                           Tracker depth Stage reached        Setup WNS TNS   Hold WNS  Overflow DRC       Cell area
================================ ============= ==================== ========= ===== ========= ======== ========= ===========
2026-12-25-first-synthesis       48            timed placement      +174.1    0     --        --       --        12,219 um2
2026-12-25-first-synthesis       32            timed placement      +173.8    0     --        --       --        12,034 um2
2026-12-25-first-route           48            GDS, sign-off groups +78.1     0     +9.2      0        0         12,606 um2
2026-12-25-first-signoff         32            whole sign-off       +150.2    0     -0.9      0        0         12,360 um2
2026-12-25-first-signoff         32            ECO, slack check     +150.1    0     +8.9      0        --        --
2026-12-25-power-grid            32            slack and IR checks  +118.4    0     +8.3      0        0         --
2026-12-25-second-signoff        32            whole sign-off       +118.4    0     +8.3      0        0         12,366 um2
2026-12-26-third-signoff         32            whole sign-off       +129.8    0     +8.5      0        0         12,391 um2
2026-12-26-fourth-signoff        32            SIGNOFF PASS         +129.8    0     +8.5      0        0         12,391 um2
2026-12-26-clock-ratio           32            function group       --        --    --        --       --        --
2026-12-26-correlation           32            ECO, slack check     +154.4    0     +7.5      0        --        12,399 um2
2026-12-26-clock-tree-margin     32            ECO, slack checks    +99.7     0     +12.2     0        --        12,525 um2
2026-12-26-hand-off-views        32            views read back      +129.8    0     +8.5      0        0         12,391 um2
2026-12-26-planted-faults        32            faults check         --        --    --        --       --        --
2026-12-26-fifth-signoff         32            PASS, views miss     +120.3    0     +10.5     0        0         12,580 um2
2026-12-26-fifth-signoff         32            SIGNOFF PASS, all    +120.3    0     +10.5     0        0         12,580 um2
2026-12-26-fifth-signoff         32            release, PASS        +120.3    0     +10.5     0        0         12,580 um2
2026-12-26-release-1-0-census    32            release 1.0 census   +120.3    0     +10.5     0        0         12,580 um2
2026-12-26-register-polarity     32            rtl and equiv, FAIL  --        --    --        --       --        --
2026-12-26-clock-gating          32            power check, 7 runs  +73.0     0     +10.4     0        --        11,441 um2
2026-12-26-hold-margins          32            ECO, step measured   +73.0     0     +10.4     0        --        11,441 um2
2026-12-26-capture-and-pictures  32            capture check        --        --    --        --       --        --
2026-12-26-sixth-signoff         32            record, views miss   +118.3    0     +10.0     0        0         11,427 um2
2026-12-26-sixth-signoff         32            SIGNOFF PASS, all    +83.0     0     +10.1     0        0         11,441 um2
2026-12-26-sixth-signoff         32            release, PASS        +83.0     0     +10.1     0        0         11,441 um2
================================ ============= ==================== ========= ===== ========= ======== ========= ===========

The sixth-run rows are the trial at 8-bit banks, whose record check and views read-back missed, the clean run at 15b012d, and the release run at 36623e0 on the same build. The clock-gating and hold-margin rows give the ECO stage's timing on its own extraction. The first fifth-run row is the run at c551dcb, whose views read-back missed in shift mode; the second is the clean run at e99b75a, in which every project script passed, and the third is the release run at c64a5c8 on the same build. Cell area leaves out the 4,528 um2 of macros. The placement rows take the placer's design area less the macros.
