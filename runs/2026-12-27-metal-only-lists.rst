Metal-only refusal lists on release 2.0's layout
================================================

A metal-only change to release 2.0 runs the metal-only ECO stage (``flow/metal_eco.tcl``) on the release's final layout, which serves both speed grades. Before it changes anything, the stage checks a change list in four steps: the commands, each instance, pin and net in the order of the list, the drivers of each touched net, and the open inputs and undriven nets. Each list in ``tests/metal_eco/bad_*.changes`` carries one fault and must be refused at the step for that fault. The lists name cells and nets of release 1.1's layout, and they were last run on release 1.1's and release 1.2's layouts (run record *Metal-only ECO stage and its trial*).

Runs
----

Every list was run through make on a copy of the build folder that holds only the technology setup, its stamp and the final layout of release 2.0's clean build (``final.odb``, ``final.def`` and ``final.v``). The lists ran first as they stood and again after the rebase:

.. code-block:: sh

   make metal-eco BUILD=COPY THREADS=4 ECO_CHANGES=tests/metal_eco/bad_fill.changes

Every list was refused before any change, in 4 to 6 s. Make stopped with exit status 2 on the stage's error, the stage's folder was left empty, and no ``final.odb`` was written.

Cause and fix
-------------

Eleven lists reached their own check on release 2.0's layout as they stood. The names that they look up (the context table's register files and their pins, ``clk`` and ``VSS``) are in release 2.0's layout as in the older ones, and the new nets and the missing instance carry the ``metal_eco_`` prefix, which no stage gives. The operands of ``bad_command`` are never looked up, because the commands are checked first.

``bad_fill`` did not. Its first two lines named ``FILLER_0_6`` and ``FILLER_0_1382``, a filler and a decap of release 1.1's layout, and release 2.0's layout has neither. The stage refused them at the right step, but by the fill and tap prefix that it keeps for names missing from the base, not by their masters. The list therefore no longer showed that a placed filler or decap is refused. It now names two cells of row 0 of release 2.0's layout, ``FILLER_0_176`` (``FILLERxp5_ASAP7_75t_R``) and ``FILLER_0_1090`` (``DECAPx1_ASAP7_75t_R``), and its comment names the release. The tap cell and the end cell of row 0 are in release 2.0's layout too and stay, as does ``FILLER_999999_0``, which no layout holds. No other list was changed, and the stage was not changed either, because none of its checks was found wrong.

Two refusals name other nets than on the older layouts, because the nets were renamed, not because the lists changed. Bank 0's ``ren_in`` now sits on ``_021343_`` (``_021508_`` before), and bank 0's ``rdata_out[0]`` drives ``_017767_`` with 3 loads (``_017762_`` with 4).

Refusals
--------

Each line below follows ``Metal ECO: refused:`` in the stage's log. The check is the step named in the stage's closing error. The last column gives the line before the rebase where it differed.

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - List
     - Check
     - Refusal on release 2.0's layout
     - Before the rebase
   * - ``bad_command``
     - commands
     - ``line 3: unknown command 'size'; a metal-only ECO takes only connect and disconnect``

       ``line 4: unknown command 'place'; ...``, ``line 5: unknown command 'remove'; ...`` and ``line 6: unknown command 'add'; ...``
     - Same
   * - ``bad_syntax``
     - commands
     - ``line 2: cannot parse 'connect u_context_table.g_bank[0].u_ram.u_macro ren_in'; the form is 'connect INSTANCE PIN NET'``

       ``line 3: cannot parse 'disconnect u_context_table.g_bank[0].u_ram.u_macro ren_in now'; the form is 'disconnect INSTANCE PIN'``
     - Same
   * - ``bad_empty``
     - commands
     - ``the list holds no command``
     - Same
   * - ``bad_instance``
     - instances, pins and nets
     - ``line 3: instance metal_eco_missing_instance is not in the base database``
     - Same
   * - ``bad_fill``
     - instances, pins and nets
     - ``line 5: FILLER_0_176 is a fill, decap or tap cell (FILLERxp5_ASAP7_75t_R); they must not change``

       ``line 6: FILLER_0_1090 is a fill, decap or tap cell (DECAPx1_ASAP7_75t_R); they must not change``

       ``line 7: TAP_TAPCELL_ROW_0_4476 is a fill, decap or tap cell (TAPCELL_ASAP7_75t_L); they must not change``

       ``line 8: PHY_EDGE_ROW_0_Left_678 is a fill, decap or tap cell (TAPCELL_ASAP7_75t_L); they must not change``

       ``line 9: FILLER_999999_0 is named as fill, decap and tap cells are; they must not change``
     - ``line 5: FILLER_0_6 is named as fill, decap and tap cells are; ...``

       ``line 6: FILLER_0_1382 is named as fill, decap and tap cells are; ...``

       Lines 7 to 9 the same
   * - ``bad_pin``
     - instances, pins and nets
     - ``line 3: fakeregfile_32x46 has no pin rdata_out[99]``
     - Same
   * - ``bad_supply``
     - instances, pins and nets
     - ``line 2: u_context_table.g_bank\[0\].u_ram.u_macro/VDD is a supply pin``

       ``line 4: VSS is a supply net``
     - Same
   * - ``bad_connected``
     - instances, pins and nets
     - ``line 3: u_context_table.g_bank\[0\].u_ram.u_macro/ren_in is already on net _021343_; disconnect it first in the list``
     - Same
   * - ``bad_disconnect_twice``
     - instances, pins and nets
     - ``line 3: u_context_table.g_bank\[0\].u_ram.u_macro/ren_in is not connected at this point of the list``
     - Same
   * - ``bad_drivers``
     - drivers
     - ``net clk would have 2 drivers: u_context_table.g_bank\[2\].u_ram.u_macro/rdata_out[0], port clk``

       ``net metal_eco_shared would have 2 drivers: u_context_table.g_bank\[0\].u_ram.u_macro/rdata_out[0], u_context_table.g_bank\[1\].u_ram.u_macro/rdata_out[0]``
     - Same
   * - ``bad_open_input``
     - open inputs and undriven nets
     - ``input u_context_table.g_bank\[0\].u_ram.u_macro/ren_in would be left unconnected``
     - Same
   * - ``bad_undriven``
     - open inputs and undriven nets
     - ``net _017767_ would have 3 loads and no driver, such as _090484_/B1``
     - Same

The trial list
--------------

``tests/metal_eco/release_2_0_trial.changes`` puts the spare buffer ``spare_c00_bufx2_0`` in front of input B of the OR gate ``_073065_``, on net ``_014063_``, which keeps the function. It ran once through the same target with ``THREADS=4`` and went through to the merged GDS in 32 s, 23 s of it in the stage:

.. code-block:: text

   Metal ECO: 5 commands on 3 nets: _014063_ metal_eco_release_2_0_trial spare_c00_tielox1_1_low
   Metal ECO: dont_touch lifted from 1 cells and 1 nets
   Metal ECO: 0 routing violations left after 2 s of detailed routing
   Metal ECO: 0 routing violations in the whole block with fill
   Metal ECO: 0 antenna violations
   Metal ECO: instance comparison: 153472 instances against 153472 in the base, 0 differences in count, master, location, orientation or status
   Metal ECO: connection comparison: 0 pins differ from the base with the list applied
   Metal ECO: 3 touched nets rerouted: _014063_ spare_c00_tielox1_1_low metal_eco_release_2_0_trial
   Metal ECO: 0 other nets rerouted
   Metal ECO: 0 nets of two pins or more without a wire

No cell moved, and the router rerouted the three touched nets and no other. On the stage's own extraction the block's worst slack did not move:

=================================== ============ ============
Figure                              Before       After
=================================== ============ ============
Setup, slow corner                  +31.3 ps     +31.3 ps
Hold, fast corner                   +5.9 ps      +5.9 ps
Setup through ``_014063_``, slow    +879.1 ps    +851.2 ps
Hold through ``_014063_``, fast     +15.5 ps     +17.3 ps
=================================== ============ ============

The total negative slack was 0 at both corners before and after.

Unchecked
---------

- Sign-off was not run on the trial's layout, so it has no frozen, equivalence, RTL, DRC, LVS or timing check and no scan shift. The stage's own checks above are all that judged it, and it is not a release.
- The lists were run on release 2.0's layout alone. On release 1.1's and 1.2's layouts the two new fill names were not looked up, and they may be missing there and fall to the prefix rule.
- The prefix rule hid the stale names. Make stops in the same way whether a fill name is found or missing, and only the master in the refusal line tells the two apart. No make target or CI job runs the lists or compares their refusal lines, so the same can happen on the next base layout.
- No list reaches the stage's test of the end cap master type. The end cells of release 2.0's layout use the tap cell master (``TAPCELL_ASAP7_75t_L``, class ``CORE WELLTAP``), and the filler and decap masters are caught by name as well as by their ``CORE SPACER`` class.
- The checks after routing were not tried again on a bad layout. The run record *Metal-only ECO stage and its trial* gives their failures on patched copies of the stage.
- The stage's netlist mode (``METAL_ECO_NETLIST``) was not run.
