Register polarity
=================

Release 1.0 carries about 9,000 inverters whose input is a register's output (``runs/2026-12-26-release-1-0-census.rst``). The kit's flip-flops, DFFHQNx1 in synthesis and SDFHx1 after the scan step, have only an inverted output, and synthesis keeps every register's polarity (``set_design_rules -same_polarity`` in the synthesis script). This record follows four routes to fewer of them. Only the fourth, clock gating, was taken.

Does sign-off pair a register that stores the complement?
----------------------------------------------------------

Synthesis without ``-same_polarity`` gave a netlist byte for byte equal to release 1.0's: 65,173 cells, 11,339 inverters. The register policy ``keep``, which sign-off's register pairing needs, already ties each register to the source's value. With the policy ``free`` as well, synthesis gave 65,367 cells and 12,738 inverters, and no register in it stores a complement.

To put the question to the checks themselves, a scratch copy of release 1.0's final layout was edited so that 32 registers store the complement. Each of them had an inverter as the only driver of D and a single inverter on QN. D was moved to that inverter's input, the readers of the true value were moved to QN, and both inverters were removed, so the outputs are unchanged. Only 32 registers in the whole netlist have this form. ``signoff run --only rtl,equiv`` on that layout, with its own ``--out``, failed both checks:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 178 s
           fail registers: 2966 of 17521 registers' next states differ from the synthesised netlist:
                u_cmd_decoder.inflight_limit[0], ...
           fail macros: 8 of 2744 macro inputs differ from the synthesised netlist: ...
   FAIL  rtl          4 of 6 items passed, 331 s
           fail registers: 4413 of 17391 registers' next states differ from the RTL: ...
           fail macros: 214 of 2744 macro inputs differ from the RTL: ...

The complemented registers (``u_cmd_decoder.limit_value[0]`` and the others) and every register that reads them are listed as different. Both checks pair registers by name and by value, so a register must keep its polarity, and ``-same_polarity`` stays.

Scan cell and chain polarity
----------------------------

The kit has no scan flip-flop with a true output. SDFHx1 to SDFHx4 and SDFLx1 to SDFLx4 have QN alone, and the two cells with Q, DFFHQx4 and DFFLQx4, have no scan twin (their Liberty was read for this). The scan step therefore has no cell to choose that would take the inverter in. Every SDFH stage inverts from SI to QN whatever its D, so the chains' data polarity does not bear on the inverters of the function either.

Fractional-drive inverting cells
--------------------------------

Most polarity inverters feed the AO32 gate that holds an enabled register's value. The inverting AOI and OAI forms that would take the inversion in exist in the kit only at fractional drive (xp33, xp5), which the cell lists bar as the kit's platform does. A scratch build let synthesis use them, on top of the clock gating below:

===================================== ================= =====================
Clock-gated netlist, 8-bit banks      Cells barred      AOI and OAI xp allowed
===================================== ================= =====================
Polarity inverters after synthesis    6,347             4,056
Logic cells after synthesis           25,700            28,077
Cells after synthesis                 53,564            54,331
Standard-cell area after synthesis    9,139 um2         8,520 um2
Placed instances, final layout        65,921            67,441
Standard-cell area, final layout      11,382 um2        11,069 um2
===================================== ================= =====================

The inverters fall, but synthesis builds more logic cells than it saves, so the count rises by about 1,500. The route was not taken: the count is a target of this release, and the bar on these cells eases routing.

Clock gating
------------

A register bank whose enable becomes a clock gate loses its hold multiplexer, and with it the inverter that fed the register's own value back. With the gates of release 1.1 (``runs/2026-12-26-clock-gating.rst``) the census gives 6,524 polarity inverters after synthesis and 6,453 in the final layout, against 8,940 and 9,012. What remains mostly feeds data inputs and arithmetic, where the true value is used.

The scan shift through all 16 chains of the final netlist is part of ``make signoff``, and its expected patterns count one inversion for each stage (``runs/2026-12-26-sixth-signoff.rst``).
