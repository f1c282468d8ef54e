Timing model hold at the data inputs
====================================

Release 2.0's read-back of the views (``make views-check``) failed ``views_liberty`` at TT and FF in both grades. The timing model's hold slack at ``mmu_rsp_write`` was better than the netlist's, timed with sign-off's parasitics and the same constraints, by more than the check's bar of 1 ps:

.. code-block:: text

   FAIL views_liberty TT: hold at mmu_rsp_write is +1.1 ps on the model against the netlist
   FAIL views_liberty FF: hold at mmu_rsp_write is +1.0 ps on the model against the netlist
     mmu input hold            59 ports, least   -0.1, median   -0.1, most   +1.1

The lines are from the release 2.0 build (``make signoff`` at bcf83c5). The trial layout of the release had passed the same check.

Cause
-----

The model is written without the mode's driving cells, so that the clock port's driver does not count into every arc. Each input arc is then characterized from an ideal ramp at the port, indexed by the port's transition. The timer adds the wire from the pin to the first cell inside the arc: its delay from the ramp, and the transition that the wire loses before the first cell. A top that reads the model puts its own driver on the pin, and that driver sees the whole wire as a lumped load, the model's pin capacitance. In the netlist the same driver sees the wire's resistance and capacitance, and the timer counts the wire into the driver's delay, which comes out 1.0 ps longer than into the lumped load. On the model the arc adds the wire's own delay from the ramp (1.74 ps), and the ramp loses more transition on the wire than the driver's output does, which slows the first cell by another 0.65 ps. The model's data thus arrives 1.4 ps later than the netlist's, and with the clock pin's own wire the hold slack differs by 1.1 ps. Later data is optimistic for hold and pessimistic for setup.

At ``mmu_rsp_write``, TT, 900 MHz, with the constraints' BUFx2 on both pins:

====================================== ============ ============
Step (ps)                              Netlist      Model
====================================== ============ ============
Driver at the data pin                 11.70        10.66
Wire to the first cell (``hold7523``)  in driver    1.74
Transition at the first cell's input   26.95        29.26
First cell, ``HB1xp67``                23.15        23.80
Clock driver at ``mmu_clk``            4.76         4.55
Hold slack                             48.01        49.14
====================================== ============ ============

Timed from the same ideal ramps at both pins, the model and the netlist agree within 0.1 ps at every point of the arc's table from 0 to 80 ps of transition, so the table itself is sound. The error lies only in how the wire meets the top's driver, and it grows with the wire. ``mmu_rsp_write`` has the longest input wire of the block: its first cell, a hold buffer, stands 24.7 um up the east edge from the pin, on 5.47 fF of M5. The ports with the next longest wires erred less, and none beyond the bar:

==================== ========== ========== ========== ==========
Port                 Wire (fF)  SS (ps)    TT (ps)    FF (ps)
==================== ========== ========== ========== ==========
``mmu_rsp_write``    5.47       +0.83      +1.13      +1.04
``mmu_rsp_ppn[2]``   4.46       +0.49      +0.77      +0.68
``mmu_rsp_ppn[6]``   4.01       +0.33      +0.49      +0.44
``cmd_data[9]``      3.65       +0.42      +0.52      +0.52
``mmu_rsp_read``     2.89       +0.34      +0.37      +0.37
``mmu_rsp_ppn[3]``   2.48       +0.26      +0.25      +0.25
``line_rd_data[53]`` 0.57       +0.09      +0.04      +0.03
==================== ========== ========== ========== ==========

The figures are the model's hold slack less the netlist's at 900 MHz, on release 2.0's views. The error falls with the wire, and every other input has less wire than ``mmu_rsp_write``.

Fix
---

The model's hold arcs at the data inputs now leave the inputs' wires out. A new step of ``flow/views.tcl`` (``VIEWS_STEP=hold``, run by ``make views`` between the shift and model steps) reads the signed-off SPEF without the nets of the input ports other than the clocks, and writes a model from it into the work folder. With no wire, the first cell sees the ramp at the pin, so the arc counts neither the wire's delay nor its lost transition. The model step then writes the model as before and replaces each data input's hold arcs with that model's, with their table templates. A top's driver still sees the wire as the pin's capacitance, and its delay into a lumped load is never longer than its delay to the far end of the same wire, so the hold arcs now err to the pessimistic side. The setup arcs, the clock-to-output arcs and the clock arcs are unchanged. No margin is added.

Results
-------

``make views`` and ``make views-check`` at both grades on release 2.0's layout and sign-off parasitics passed at SS, TT and FF. The hold columns, model less netlist:

=================== ========== ========== ========== ========== ========== ==========
Port                Before SS  Before TT  Before FF  After SS   After TT   After FF
=================== ========== ========== ========== ========== ========== ==========
``mmu_rsp_write``   +0.83      +1.13      +1.04      -2.50      -2.25      -2.09
``mmu_rsp_ppn[2]``  +0.49      +0.77      +0.68      -2.21      -1.96      -1.89
``cmd_data[9]``     +0.42      +0.52      +0.52      -1.40      -1.32      -1.22
=================== ========== ========== ========== ========== ========== ==========

.. code-block:: text

     mmu input hold            59 ports, least   -2.2, median   -0.2, most   -0.1
     line input hold          585 ports, least   -3.3, median   -0.0, most   -0.0
   PASS views_liberty TT: 1719 data port bits timed on the model and the netlist, 0 beyond +1 / -20 ps

The most pessimistic input hold is -4.6 ps, on a line input at SS. Setup and every output arc read as before, and the func and shift views still agree with sign-off within 0.2 ps.

The check was seen to fail on a model that is optimistic at a port: release 2.0's model, whose lines head this record.

Unchecked
---------

- The bound argued above rests on the timer's delay calculation for a driver into a wire. It was read back with the constraints' BUFx2 only, not with other drivers.
- The trial layout's wires were not read, so why it passed is only inferred from its different placement.
- Outputs and clock pins keep the wire inside their arcs. Their hold read within +0.2 ps of the netlist in both grades.
