Capture timing and layout pictures
==================================

Two findings on release 1.0 are answered here: the reset paths of scan capture were timed in no mode, and the layout pictures of the run records showed the macros on a grey field, with no cells and no wiring.

Reset paths in capture
----------------------

Capture runs at the shift clock with ``scan_en`` = 0 and ``scan_mode`` = 1. The func constraints held ``scan_mode`` at 0 and said that func covers capture. That holds for every path within a clock, which func times at a shorter period, but not for the paths from ``rst_n`` and ``mmu_rst_n`` through the reset synchronizers' scan bypass to the synchronous reset of every flip-flop. Func does not see them, because the bypass multiplexer selects the synchronizer there, and shift holds both resets at 1.

``constraints/capture.sdc`` now describes capture, and ``scripts/check_capture.tcl`` (``make targets-capture``, part of ``make targets``) times it on the final layout with sign-off's parasitics, one corner a session. The resets are inputs at 30% of the 10 ns period against the mean clock arrival, as every port in shift. Each reset's path to the clock that a capture cycle does not pulse is cut, and so are the asynchronous reset pins of the eight synchronizer stages, as in func. The func constraints' comment was corrected, and the specification's Modes section lists the mode.

On release 1.0's final layout (commit c64a5c8) the check passed at every corner:

====== ================================ ================================ ===================================== =====================================
Corner Setup, ``rst_n`` (1,891 ends)    Hold, ``rst_n``                  Setup, ``mmu_rst_n`` (35 ends)        Hold, ``mmu_rst_n``
====== ================================ ================================ ===================================== =====================================
SS     +3585.1 ps at ``cmd_ready``      +66.6 ps                         +3669.6 ps at ``mmu_req_valid``       +71.1 ps
TT     +3682.2 ps                       +46.5 ps                         +3752.1 ps                            +46.7 ps
FF     +3737.9 ps                       +34.4 ps                         +3798.0 ps                            +31.6 ps
====== ================================ ================================ ===================================== =====================================

The worst hold of both resets ends at ``u_mmu_reset_seen_sync.stage[0]``. Without the exception on the synchronizer stages, removal at ``u_mmu_reset_in_core_sync.stage[1]`` read -21.5 ps at FF and -29.9 ps at SS. That check is the usual asynchronous release into a synchronizer, which func also leaves out, and ``scan_mode`` deselects the stages' outputs in capture.

The check was seen to fail on a missing SPEF, on constraints that leave ``scan_mode`` at 0 or hold the resets at 1, on a SPEF without one net of the reset tree, and without the synchronizer exception. The comparison of the whole capture mode with func, endpoint by endpoint with the reset pins cut, found capture's setup and hold no worse than func's at SS and TT. At FF one endpoint read 0.13 ps lower (``u_copy_scheduler.started[25]``, 31.21 against 31.34 ps), which was not followed up. Paths between ``clk`` and ``mmu_clk`` are bounded to 1250 ps in every mode and have no hold check, so the rule that a capture cycle pulses one clock stands.

A weakness was noticed and left: synthesis built the bypass multiplexer into OA222 cells with a redundant term, so the timer still finds paths from the reset pins with ``scan_mode`` at 0. The check therefore judges the mode by its constants rather than by the paths it finds. The release run's figures are in ``runs/2026-12-26-sixth-signoff.rst``.

Pictures
--------

``make unit-picture`` (``scripts/unit_picture.py``) draws every standard cell of a placed or routed DEF as a box in the colour of its unit, the macros outlined in a pale tint of theirs, and a legend with the cells of each unit. A cell named under a unit takes that unit. A cell that synthesis or the layout named alone takes the unit of most of its loads, then of its drivers, looking through the buffers that the layout adds, and scan pins and macro inputs do not count. The clock tree, port buffers, hold cells and scan enable tree are drawn in greys. On release 1.0's final layout 88.1% of the standard cells got a unit and 40 got none, and a test that hid a fifth of the named registers gave the cell beside each of them the right unit nine times in ten.

``make picture`` now draws a routed DEF with its signal and clock wires by layer, and a placed DEF with its macros and rows.

.. image:: 2026-12-26-capture-and-pictures.png

The picture of this record is release 1.0's placed layout (``6_place.def`` of commit c64a5c8) coloured by unit. It shows the floorplan's zones with these departures, which were noted and left:

- The completion reporter's per-context byte counters sit in the west end of the south band, not in the north-west.
- The tracker's entry registers sit in the east of the south band, and the staging buffer's error records under the IOTLB column, far from their macros.
- The scheduler sits in the west, not the centre north, and half the IOTLB's logic lies west of its macros.
- 49 of lane 0's 72 read return registers lie 10 to 45 um east of their pins.

Each run record of this release names what its picture shows.
