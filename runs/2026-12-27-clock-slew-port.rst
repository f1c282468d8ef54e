Clock-slew check at the clk port
================================

The specification holds every pin of both clock trees to 50 ps of transition at every corner and in both modes, the clock ports included (*Bathinda-DMA specification*, Clock trees). ``scripts/check_clock_slew.tcl`` judges this on the final layout with the grade's sign-off parasitics of SS, TT and FF. When its preamble was folded into the shared procedures (commit 9f41e7d), a constraint copy that forced a slow slew on the ``clk`` port did not make it fail, and the cause was not found. This record gives the cause and the fix, and shows the check failing on that input and on its three earlier bad inputs.

Every run read release 2.0's final layout (``final.def`` sha256 c39d6a3b) and the sign-off run of its grade, ``build/signoff/bathinda_dma_900`` or ``build/signoff/bathinda_dma``, without writing to the build. The script was called from the checkout at commit b063e7f with this fix, as the recipe of ``make targets-clock-slew`` calls it, at 4 threads, with ``SPEED_GRADE``, ``CLOCK_SLEW_MODE``, ``TARGET_PNR_DIR=build/pnr`` and ``TARGET_SIGNOFF_DIR`` set as make sets them. A bad input is a copy of ``constraints/`` with one change, given to the script in ``TARGET_SDC_DIR``, or a copy of another run's sign-off folder in ``TARGET_SIGNOFF_DIR``. Make itself was not run, because its targets write into the build folder. Each copy is called COPY below.

Cause
-----

``constraints/ports.sdc`` gives every input a driving cell (``set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]``), and ``all_inputs`` includes the clock ports. The probe added ``set_input_transition 400 [get_ports clk]`` at the end of ``func.sdc`` and ``shift.sdc``. In SDC the later of the two commands holds for a port, but the timer keeps the driving cell and drops the transition, with only a warning while the constraints are read.

The check therefore measured the BUFx2's own transition at the port. On the copy the timer gave the port and the root buffer these slews:

======== ============================ ============================ ===============================
Corner   ``clk`` port, rise / fall    ``clkbuf_0_clk/A``           ``clkbuf_0_clk/Y``
======== ============================ ============================ ===============================
SS       15.6 / 14.1 ps               15.6 / 14.1 ps               19.0 / 18.8 ps
TT       10.4 / 9.4 ps                10.4 / 9.4 ps                13.2 / 13.1 ps
FF       7.8 / 7.2 ps                 7.8 / 7.2 ps                 9.9 / 9.9 ps
======== ============================ ============================ ===============================

The other suspects were ruled out on the same layout. The walk starts at the clock's source port, whose pin is measured and counted as a ``port`` pin (2 pins, ``clk`` and ``mmu_clk``), and the clock's limit applies to it. ``clk`` drives a single load, the root buffer ``clkbuf_0_clk`` (``BUFx12_ASAP7_75t_L``). A second copy, which also took ``clk`` out of the driving cell's ports (``[all_inputs -no_clocks]``), failed before the fix with 400.0 ps at the port and 400.3 ps at ``clkbuf_0_clk/A`` at every corner, 6 pin-corner pairs over. The timer's own slew check agreed (``report_check_types -max_slew`` listed ``clkbuf_0_clk/A`` at 400.35 ps and ``clk`` at 400.00 ps against 50 ps). The root buffer's output was 37.4 ps at SS on that copy, so only the port and the root buffer's input go over.

A weak driving cell on ``clk`` was not missed on release 2.0's layout. With ``set_driving_cell -lib_cell INVxp33_ASAP7_75t_R -pin Y [get_ports clk]`` at the end of ``func.sdc`` the check failed before and after the fix, with 62.0 ps at SS and 40.7 ps at TT. The cell that the earlier probe used is recorded neither in the run records nor in the commit.

Fix
---

While the mode's constraints are read, the script wraps ``set_input_transition`` and ``set_driving_cell`` as it already wrapped ``set_max_transition``, and notes for each port the late transition that was set after its last driving cell, by edge. After the reading it assigns that transition to every clock source port that still holds a driving cell (``set_assigned_transition -max`` in each of the three scenes), and the timer then times the tree from it. A transition that comes before the driving cell is left alone, as is a port without a driving cell, which the timer already reads correctly. An unreadable ``set_input_transition`` fails the check as an unreadable limit did, and that line now reads ``unread constraint`` in place of ``unread clock-path limit``. On the probe the log shows::

    Clock slew: clk takes its rise transition of 400.0 ps from the constraints in place of its driving cell's
    Clock slew: clk takes its fall transition of 400.0 ps from the constraints in place of its driving cell's
    Clock slew: over the limit: slow clk 400.0 ps over 50.0 ps (port)
    Clock slew: over the limit: slow clkbuf_0_clk/A 400.0 ps over 50.0 ps (buffer)

Note that the timer puts the assigned transition on the root buffer's input unchanged, 400.0 ps against the 400.3 ps that the copy without a driving cell gave, because the wire's own degradation is not added. A probe that assigned the transition at both early and late gave 37.43 ps at the root buffer's output at SS, against 37.45 ps without a driving cell.

Bad inputs
----------

Every bad input was run at 900 MHz. The 40 ps limit was over on 77 pin-corner pairs of the layout on which it was first tried (run record *Clock tree margin, hold margin and clock transition*), and on 517 of release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Bad input
     - Mode
     - Before the fix
     - After the fix
   * - Constraint copy with ``set_input_transition 400 [get_ports clk]`` after the driving cell
     - func
     - ``PASS clock_slew_func: 22386 clock-tree pins at 3 corners, worst 44.4 ps at clockgate$_324/CLK (gate, slow corner), limit 50 ps``
     - ``FAIL clock_slew_func: 22386 clock-tree pins at 3 corners, worst 400.0 ps at clk (port, slow corner), limit 50 ps; 6 pin-corner pairs over``
   * - The same
     - shift
     - ``PASS clock_slew_shift: 22386 clock-tree pins at 3 corners, worst 44.4 ps at clockgate$_324/CLK (gate, slow corner), limit 50 ps``
     - ``FAIL clock_slew_shift: 22386 clock-tree pins at 3 corners, worst 400.0 ps at clk (port, slow corner), limit 50 ps; 6 pin-corner pairs over``
   * - Constraint copy with a 40 ps clock-path limit
     - func
     - ``FAIL clock_slew_func: 22386 clock-tree pins at 3 corners, worst 44.4 ps at clockgate$_324/CLK (gate, slow corner), limit 40 ps; 517 pin-corner pairs over``
     - The same line
   * - The same
     - shift
     - ``FAIL clock_slew_shift: 22386 clock-tree pins at 3 corners, worst 44.4 ps at clockgate$_324/CLK (gate, slow corner), limit 40 ps; 517 pin-corner pairs over``
     - The same line
   * - Constraint copy without the clock-path limit
     - func
     - ``FAIL clock_slew_func: COPY/func.sdc sets no clock-path limit for clk``
     - The same line
   * - The same
     - shift
     - ``FAIL clock_slew_shift: COPY/shift.sdc sets no clock-path limit for clk``
     - The same line
   * - Copy of a 900 MHz sign-off run of another layout (report and parasitics), whose report names a ``final.def`` of sha256 1282c149
     - func
     - ``FAIL clock_slew_func: COPY is not a sign-off run of build/pnr/final.def``
     - The same line
   * - Constraint copy with ``INVxp33_ASAP7_75t_R`` driving ``clk``
     - func
     - ``FAIL clock_slew_func: 22386 clock-tree pins at 3 corners, worst 62.0 ps at clkbuf_0_clk/A (buffer, slow corner), limit 50 ps; 2 pin-corner pairs over``
     - The same line

A constraint copy with the same ``set_input_transition`` in ``clocks.sdc``, ahead of the driving cell, passed after the fix with the real constraints' figures, since there the driving cell holds.

Real constraints
----------------

After the fix the check passed at both grades and in both modes. Every line that it printed from the mode's line to the verdict equals the clean build's log (``build/logs/targets_clock_slew_*.log``), and no transition was assigned::

    900 MHz  PASS clock_slew_func: 22386 clock-tree pins at 3 corners, worst 44.4 ps at clockgate$_324/CLK (gate, slow corner), limit 50 ps
    900 MHz  PASS clock_slew_shift: 22386 clock-tree pins at 3 corners, worst 44.4 ps at clockgate$_324/CLK (gate, slow corner), limit 50 ps
    800 MHz  PASS clock_slew_func: 22386 clock-tree pins at 3 corners, worst 44.4 ps at clockgate$_324/CLK (gate, slow corner), limit 50 ps
    800 MHz  PASS clock_slew_shift: 22386 clock-tree pins at 3 corners, worst 44.4 ps at clockgate$_324/CLK (gate, slow corner), limit 50 ps

Not run or not checked
----------------------

- ``make targets-clock-slew`` itself and ``make signoff`` were not run. The bad inputs were not run at 800 MHz. The weak driving cell, the copy without a driving cell on ``clk`` and the reordered copy ran in func only, the second of them before the fix only and the third after it only.
- No bad input with an unreadable ``set_input_transition`` was run.
- The fix covers a transition that the timer drops for a driving cell. It does not cover ``set_input_transition -min`` alone, which the check does not judge, or ``set_driving_cell -rise`` or ``-fall`` alone, which is taken to replace both edges of an earlier transition. Neither appears in the constraints.
- The sign-off command reads the same constraints. Whether its own timing of ``clk`` keeps the driving cell was not looked at.
