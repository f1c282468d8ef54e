Clock gating of register banks
==============================

Release 1.0 gated only the staging macros and the tracker entries (48 gates). Every other register with an enable held its value through an AO32 multiplexer and took its clock in every cycle, at about 0.84 uW a register on the workload (``runs/2026-12-26-release-1-0-census.rst``). Release 1.1 lets synthesis turn the enables of register banks into clock gates (``set_clock_gating`` in the synthesis script). The RTL is unchanged.

Changes to the flow
-------------------

- Synthesis uses ``ICGx1_ASAP7_75t_L``, the LVT gate, as the clock tree does. It ties each inferred gate's test enable low, and the scan swap stage connects it to ``scan_en``, as the wrapped gates have it, so that every gate passes the clock in shift. The stage fails if a gate's test enable is driven by anything but a tie.
- The placement stage's walk from the reset-gated handshake ports back to their gates steps over the buffers and inverter pairs that timing-driven global placement adds. With the gated netlists it had stopped at such a buffer ("no reset net reaches all of cmd_ready ...").
- The clock tree stage stitches the scan chains again by clock leaf (below).

Scan chains and hold
--------------------

The first gated build added 6,761 hold cells in the clock tree stage, against 2,478 in release 1.0, and ended with 11,405 hold cells. The census of their loads showed 8,354 in front of scan inputs. A shift path is a bare wire from one flip-flop to the next, and the chains, stitched by placement alone, hopped between leaves of the tree and between clock gates at most stages. At FF a hop whose capture clock came 28 ps late needed two delay cells:

.. code-block:: text

   148.5 ^ u_write_datapath.head[129]$_DFFE_PP_/CLK     (behind clockgate$_415)
   183.5 v u_write_datapath.head[129]$_DFFE_PP_/QN
   202.6 v u_write_datapath.head[160]$_DFFE_PP_/SI      (through hold8843)
   176.8 ^ u_write_datapath.head[160]$_DFFE_PP_/CLK     (behind clockgate$_418)

Once the tree is built, each chain now keeps its flip-flops and its last stage, and the flip-flops of one leaf net follow each other: a flip-flop up to 64 places further on in placement order that shares the current one's leaf comes next. A first version grouped whole leaves by their mean position. It cut the hops further but strung long wires onto port registers, and the clock tree stage's setup slack fell from +109.4 to +74.6 ps, so the window was kept. The walk has to pass the buffers and inverter pairs that repair puts on a register's output, or it loses the chain there, and the stage fails unless the chains hold every scan flip-flop.

================================== =============== =================
8-bit banks, hold margin 15 ps     Placement order Leaf order
================================== =============== =================
Hops between leaves                9,599           2,592
Delay cells at scan inputs         8,354           2,240
Hold cells                         11,405          4,833
Placed instances                   72,489          65,921
Setup WNS after the clock tree     +114.7 ps       +109.4 ps
================================== =============== =================

Bank width
----------

Each variant below ran from synthesis through the ECO stage and the sign-off command's power check (``--only power``, its own ``--out``) on the sustained hit workload. Variants marked 15 ps ran with the earlier hold margin of 15 ps everywhere, the rest with the margins of ``runs/2026-12-26-hold-margins.rst``. Power is that of the standard cells (total less macros), at SS.

=============== ======== ====== ========= ========== ===== ====== ======== ===== ===== ===== ======= =========
Least width     Write    Gates  Placed    Cell area  Tree  Hold   CTS WNS  Cells Seq   Clock Comb    Leakage
                stages                    (um2)      cells cells  (ps)     (mW)  (mW)  (mW)  (mW)    (mW)
=============== ======== ====== ========= ========== ===== ====== ======== ===== ===== ===== ======= =========
8 (15 ps)       gated    1,430  65,921    11,382     556   4,833  +109.4   16.19 8.08  5.53  2.58    3.339
16 (15 ps)      gated    751    64,766    11,236     674   5,130  +89.4    15.75 8.09  5.08  2.58    3.317
none            gated    1,803  62,722    11,241     606   4,485  +103.9   15.60 7.15  5.89  2.56    3.347
8               kept     1,252  66,032    11,427     884   3,448  +91.5    16.48 --    --    --      3.392
16              kept     661    65,030    11,319     645   3,684  +111.1   15.82 8.27  4.81  2.74    3.371
32              kept     363    67,913    11,424     1,876 5,410  +101.4   15.55 8.24  4.41  2.90    3.415
none            kept     1,600  64,907    11,441     847   4,485  +80.3    15.58 7.34  5.63  2.62    3.268
=============== ======== ====== ========= ========== ===== ====== ======== ===== ===== ===== ======= =========

"Write stages kept" means that the write datapath's merge and ECC stages (``encode_*``, ``residue``, ``merge_*``) keep their multiplexers. With no least width synthesis gates about 1,800 more register bits than with 8 or more, in gates of five to seven registers, and the sequential power is lowest. Wide banks need a tree behind each gate: at 32 bits the clock tree took 1,876 cells and the layout held the most cells. Between layouts the figures move by a few tenths of a mW with the SLVT cells that repair happens to use, so the leakage column is not a property of the width alone.

Which gates pay
---------------

For each gate the saving on the workload was taken as its registers' clock power when ungated (0.84 uW each, from release 1.0) less their power behind the gate and the gate's own power, from the power check's figures for each instance. With every bank gated, 204 of 1,763 gates lost power, together 0.58 mW, and 200 of them sit in the write datapath's merge and ECC stages, which load in nearly every cycle of a copy. With those stages kept on their multiplexers, 6 of 1,570 gates lose, together 6 uW, and the gates save about 7.4 mW. The release therefore gates every bank with no least width, except those stages.

================================ ============ ============
Registers by unit (mW)           Release 1.0  Release 1.1
================================ ============ ============
Write datapath                   4.54         2.39
Completion reporter              2.24         0.43
Read datapath                    2.15         2.21
IOTLB                            1.68         0.79
Line streamer                    1.18         0.13
Command decoder                  0.92         0.18
Staging buffer                   0.89         0.15
Scheduler                        0.62         0.61
MMU bridge                       0.60         0.08
Tracker                          0.36         0.36
Clock gates                      0.04         0.91
Total                            15.23        8.24
================================ ============ ============

The units that gained are the completion reporter, the line streamer, the command decoder, the staging buffer, the MMU bridge, the IOTLB and the write datapath's port buffer and chunk FIFO. The read datapath's return registers capture in every cycle and have no enable. The scheduler's registers kept their multiplexers and the tracker already had its gates. Synthesis reports 200 bits whose enable is late or untimed, which it does not gate.

Not checked here
----------------

Gating checks on the gates' enables are timed by the sign-off command in both modes at every corner, and the clock-path transition of every gate pin by ``make targets-clock-slew``. Both ran in the release run (``runs/2026-12-26-sixth-signoff.rst``), not in these variants. Power rests on activity from a run without cell delays, so glitch power is left out, and the macros' power is the specified figure.
