RTL freeze
==========

The RTL is frozen at commit cea1608: the files that ``design.json`` lists and the macro models in ``rtl/sim``, as that commit holds them. From here on, an RTL change needs a reason from a report, a review or a failing test, and its commit names it.

The runs after that commit asked for no RTL change. The first whole sign-off run failed on the power grid, on one hold endpoint at the fast corner and on two gate-level runs whose fault lay in the testbench. The grid and the ECO stage were mended in the flow (``2026-12-25-power-grid``), and the testbench now gives the reset synchronizers a falling edge at power-on and starts its flip masks at zero.

Outline
-------

The outline is fixed in ``flow/floorplan.tcl`` at the size that the frozen RTL's synthesized netlist gave for 52% starting utilization (standard cells after synthesis plus macros, over the core) in an exact 2:1 core.

======================= ==========================================
Figure                  Value
======================= ==========================================
Die                     240.84 x 121.50 um, 29,262.06 um2
Core                    238.68 x 119.34 um, 28,484.07 um2
Core offset             1.08 um (four rows) on each side
Rows                    442 rows of 4,420 sites
Standard cells          10,272.8 um2 after synthesis
Macros                  4,528.4 um2 (20)
Starting utilization    52.0%
======================= ==========================================

The cell area is that of the synthesis in ``2026-12-25-power-grid``. Synthesis of the same RTL before the pre-route wire values changed gave 65,099 cells and the same outline. The floorplan script now keeps these figures and only reports a netlist that would need another outline.
