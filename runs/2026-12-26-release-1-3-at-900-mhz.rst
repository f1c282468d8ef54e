Release 1.3 timed at 900 MHz
============================

Before any change for release 2.0, release 1.3's layout was timed at the 900 MHz grade's period of 1.111 ns, with the 900 MHz constraints (``SPEED_GRADE=900``) and unchanged port delays. Release 1.3's layout is the build of a67f256 (``build/metal_eco/final.def`` there), and its placement and tree stages are those of its base layers.

- Sign-off timing: ``signoff run`` of a copy of ``signoff/bathinda_dma_900.toml`` that names release 1.3's netlist and DEF, ``--only parasitics,slack,sdc,clocks,constrained``, in a folder of its own. Func and shift at SS, TT and FF.
- Stage margins: the base's ``6_place.odb`` with ideal clocks and ``7_cts.odb`` with propagated clocks, timed with ``constraints/flow.sdc`` at 900 MHz at the slow corner, as the margin check does, over the 3,000 worst endpoints.

The constraint checks (sdc, constrained) and the clock check, port register skew included, passed at 900 MHz. The slack check failed in two items and passed hold at every corner (FF hold +10.5 ps, on scan inputs):

::

   fail setup/func/SS: -0.059849 ns (at least 0), line_req_ready to u_line_streamer.u_request_port.out_valid$_DFF_P_/D;
        214 of 38039 endpoints miss, by 3.255 ns in all
   fail output_setup/func/SS: -0.005809 ns (at least 0), u_write_datapath.head_addr$_DFF_P_/QN to line_wr_addr[6];
        42 of 961 endpoints miss, by 0.1044 ns in all

Worst setup slack at SS in ps, by unit or port group, at each stage. The gain that each group needs is the stage margin less its slack: +150 ps after placement, +60 ps after the tree and 0 at sign-off.

====================================  ==========  ==========  =========  ============
Unit or port path                     Placement   Tree        Sign-off   Missing at
                                                                         sign-off
====================================  ==========  ==========  =========  ============
line_req_ready to the line streamer   (in unit)   (in unit)   -59.8      1
cmd_decoder                           +47.3       -57.8       -53.8      23
write_datapath                        +38.7       -51.7       -44.9      5
line_wr_ready to the write datapath   (in unit)   (in unit)   -41.0      10
copy_scheduler                        +52.0       -31.4       -26.5      15
line_rd_data to the read datapath     (in unit)   (in unit)   -24.6      156
line_wr_addr outputs                  +66.3       -44.6       -5.8       10
line_streamer                         +40.0       -16.5       -5.3       4
line_wr_data outputs                  +44.1       -31.9       -4.5       28
line_wr_be outputs                    +45.8       -32.0       -4.0       4
line_req_addr outputs                 +53.8       -38.2       +0.6       0
iotlb                                 +40.4       -18.8       +2.5       0
line_tracker                          +68.2       +3.0        +5.7       0
line_rd_ready, line_req_valid,        +49.7       -47.7       +17.6      0
line_wr_valid
mmu_rsp_ready, mmu_req_valid          +58.6       +28.5       +30.6      0
====================================  ==========  ==========  =========  ============

The stage tables count an input port's paths under the unit of its register. Every group misses the placement margin by about 100 ps, since the layout was built and repaired at 1.25 ns. That part is the flow's: built at 1.111 ns from release 1.3's RTL, placement repaired every register-to-register group to +194 ps or more (run record *Line port at 900 MHz*). What the flow could not repair lies at the line port:

- The three line handshakes pass an AND with the core reset after their register, and the reset comes from the core reset synchronizer through its scan multiplexer and the reset buffers, 214 ps at placement.
- ``line_wr_ready`` and ``line_req_ready`` reach the port buffers' occupancy and head registers through three to six gates, 211 ps at placement.
- Every line output leaves its register through the port buffer's 2:1 multiplexer and a 42-load select, 160 ps at placement (review row SG-2).
- The read return's registers take hold cells at FF, whose delay at SS leaves 156 of them short at sign-off (review row SG-1).
- The reset pins' paths to the MMU port's handshakes cross the block through the synchronizers' scan multiplexers. At 1.111 ns they have 361 ps (the bound less the MMU output delay of 750 ps), and +30.6 ps were left.

Not run: the 800 MHz grade on this layout (release 1.3's own sign-off), the rest of the timing group, and a second corner for the stage tables.
