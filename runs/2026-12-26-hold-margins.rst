Hold margins by endpoint group
==============================

Release 1.0 padded hold to 15 ps at every endpoint on the global routes, because the largest step from that estimate to sign-off, 14.2 ps at FF, had been measured at the line port's input registers (specification, Stage margins). The global route stage then added about 3,700 hold cells, where it had added about 900 at 10 ps, and release 1.0 ended with 6,322.

Step by group
-------------

The step was measured again on release 1.0's layout, at every endpoint whose FF hold slack on sign-off's parasitics is under 60 ps. One session timed the global-route database on its estimate, the other the final database with sign-off's ``FF.spef``, both with the layout constraints, which leave the scan controls free. The line port's input registers are those that a path from ``line_rd_*``, ``line_req_ready`` or ``line_wr_ready`` reaches, 607 of them.

========================== ========= ============ ===============
Release 1.0, FF            Endpoints Largest step 99th percentile
========================== ========= ============ ===============
Line port input registers  731       8.7 ps       4.8 ps
Scan inputs                15,352    10.9 ps      2.4 ps
Other                      4,597     8.4 ps       3.8 ps
========================== ========= ============ ===============

With 15 ps everywhere, this layout shows no step above 10.9 ps. The earlier 14.2 ps came from layouts repaired to 10 ps, where a weak delay cell drove the short wire to a line port register and the global routes overstated that wire. Since a smaller margin can bring that case back, those 607 registers keep 15 ps. Every other endpoint takes 12 ps, the largest step of 10.9 ps rounded up with a picosecond to spare.

Change
------

``::tech_margin_hold_ps`` is 12 and ``::tech_margin_hold_line_input_ps`` 15 in the technology setup. The global route stage finds the line port's input registers by their timing paths and raises the hold uncertainty at their clock pins by the 3 ps difference for the hold repair alone, then removes it.

Hold cells
----------

The count below is the census of the final layout. Release 1.1 also gates register banks, which takes the multiplexer off many short register-to-register paths, and stitches the scan chains again by clock leaf (``runs/2026-12-26-clock-gating.rst``), so the change in hold cells has three causes.

=============================== =========== ==============
Hold cells                      Release 1.0 Release 1.1
=============================== =========== ==============
In front of a scan input        4,612       1,657
In front of a register's D      951         2,203
Elsewhere (logic, macros)       759         625
All                             6,322       4,485
Added in the placement stage    1           5
Added in the clock tree stage   2,357       2,729
Added on the global routes      3,964       1,751
=============================== =========== ==============

By unit, release 1.1's hold cells sit before the read datapath's registers (1,537, most of them the line port's input registers and the first read stages), the write datapath (660), the command decoder (476) and the other units (1,812). The gated netlist with 15 ps everywhere ended with 4,833 hold cells on a layout that gated 8-bit banks, against 3,448 with the new margins on the same netlist.

The ECO stage found nothing under its 3 ps on its own extraction (FF hold +10.4 ps, SS setup +73.0 ps) in the release build. The step was measured again on that layout with the release run's parasitics (``runs/2026-12-26-sixth-signoff.rst``):

========================== ========= ============ =============== ======================
Release 1.1, FF            Endpoints Largest step 99th percentile Least hold on sign-off
                                                                  parasitics
========================== ========= ============ =============== ======================
Line port input registers  636       10.5 ps      5.2 ps          14.8 ps
Scan inputs                16,090    8.7 ps       2.5 ps          10.1 ps
Other                      3,724     10.0 ps      6.5 ps          10.5 ps
========================== ========= ============ =============== ======================

The last column is this session's timing with the layout constraints on sign-off's parasitics, not the sign-off command's own figure. Both margins still cover the largest step of their group, by 4.5 ps at the line port's inputs and by 2.0 ps elsewhere. The largest step elsewhere is at a staging macro's data input (``u_staging_buffer.g_lane[2].u_ram.u_macro/wdata_in[15]``), and at the line port it is ``u_read_datapath.port_tag[0]``.
