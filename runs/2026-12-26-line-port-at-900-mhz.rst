Line port at 900 MHz
====================

The flow was run at 1.111 ns on release 1.3's RTL first, and then after each change below, each time from synthesis through the clock tree stage (``make cts THREADS=8``), and the worst endpoints were read by unit after placement and after the tree. The slacks are at the slow corner with the flow's constraints, ideal clocks after placement and the built tree after it.

Release 1.3's RTL
-----------------

Built at 900 MHz, release 1.3's RTL met the placement margin of +150 ps in every register-to-register group: the worst unit was the top's own logic at +194.1 ps, and the paths named in the run record *Correlation margin* (the IOTLB's way compare, the tracker's limit, the streamer's entries and the write datapath's ``chunk_ready``) all had +195 ps or more. After the tree they kept +130 ps or more. Every path under the margin touched the line port:

::

      52.0  u_core_reset_sync.stage[1]$_DFF_PN0_/CLK -> line_req_valid
      53.3  u_core_reset_sync.stage[1]$_DFF_PN0_/CLK -> line_rd_ready
      54.9  line_wr_ready -> u_write_datapath.head_addr$_DFF_P_/D
     106.0  u_write_datapath.head_lane[1]$_DFF_P_/CLK -> line_wr_be[9]

The first two run from the core reset synchronizer through its scan multiplexer (an OA222, 48 ps), a buffer and two inverters into each handshake's reset gate, 214 ps in all. The third crosses six gates between ``line_wr_ready`` and the write port buffer's head register, and the fourth is the output multiplexer after the buffer's entries, behind a select buffered to 42 loads (review row SG-2). The RTL was therefore changed at the line port only.

Changes and what each gained
----------------------------

====================================================================  =================  =====================
Change                                                                Worst, placement   Worst after the tree
====================================================================  =================  =====================
Release 1.3's RTL                                                     +52.0              -13.3
Line request port with its output register at the pins, one line      +106.4             not run
port reset synchronizer for the three handshake gates
One synchronizer beside each line handshake gate, two for the MMU     +131.4             -81.3
port's gates; write head behind nine clock gates
Write head with a load enable from ``line_wr_ready``                  +7.7               -7.9
Nine lanes of load enables, items' flags in a ring of their own       +22.2              -5.7
Write handshake pins between lanes 3 and 4                            +54.2              +28.1
====================================================================  =================  =====================

- The reset gates' synchronizers took the line handshakes from +52.0 to +218 ps, and the MMU port's gates from +110.6 ps (``rst_n`` to ``mmu_req_valid`` through the scan multiplexers, 250 ps of the 361 ps that the reset pins' bound leaves after the MMU output delay of 750 ps) to a path in ``mmu_clk`` with 600 ps to spare.
- The output registers took every line output from +106 to +218 ps after placement.
- Moving the output multiplexer before the register puts ``line_wr_ready`` on the load of all 698 write head flip-flops (576 data, 64 byte enables, 58 address bits), the failing case of review row DR-9, which release 1.0 avoided with the multiplexer after the register. With clock gates on the head, the gates' enables missed by 81.3 ps after the tree: an ``ICGx8DC`` enable needs 90.3 ps of setup with its 106 ps slew, against about 24 ps for a flip-flop, and the gate's clock arrived at 211 ps, 85 ps before the port registers' mean of 296 ps. A second trial with one gate for every 16 flip-flops, built in a folder of its own, gave +40.2 ps after placement and -82.5 ps after the tree. Synthesis's own gates on the enable registers gave +69.0 ps after placement.
- With multiplexers, the path was the pin, seven buffers and inverters, an ``OR2`` for the enable and an ``AO332``, at +7.7 ps. Nine lanes, each with its own copy of the head's valid flop, cut the gates after the enable's fanout. The ring takes the items' context and flags, which never leave by the pins, off ready's load.
- ``line_wr_ready`` entered at the east end of the south edge, 200 um from lane 0. Between lanes 3 and 4 the farthest lane is half as far, and placement gained 32 ps.

Line inputs
-----------

Each line input bit got one delay cell behind its port buffer, sized at the tree stage for 15 ps of hold at FF (``flow/line_inputs.tcl``): 578 ``HB4xp67``, 4 ``HB2xp67``, 1 ``HB3xp67`` and 1 ``HB1xp67`` on the last run. ``HB4xp67`` alone left 220 of the read return's inputs at 10.2 to 13.4 ps, so the step now makes the port buffer a delay cell too where the largest delay cell is not enough. The line inputs' worst setup slack was then +29.9 ps on the global routes.

What is left
------------

``line_wr_ready`` to the write head is the block's worst path at every stage: +54.2 ps after placement against +150 ps, and +28.1 ps after the tree against +60 ps. Its path after placement is the pin, an inverter, two buffers, the lane's enable gate, a buffer to 57 loads, and an ``OR2`` and ``OAI21`` before the flip-flop. The two stage margins stay missed on this path after the three attempts above (clock gates, lane enables, the pin's place), and are listed in ``signoff/pending``. Every other group met +176 ps after placement.

Floor of the write-ready path
-----------------------------

The +150 ps placement margin leaves 116 ps of the port's 266 ps for the path from ``line_wr_ready`` and the register's setup. That is about six and a half fanout-of-four inverter delays at SS (17.9 ps each with the constraints' late derate of 1.05). In ``build/pnr/final.def`` the pin is placed at x = 108.8 um, between lane 3's pins (94.5 to 108.5 um) and lane 4's (121.7 to 135.7 um). The farthest head register is lane 7's ``head_data[30]``, 107.3 um from the pin, in a box of 25 by 10 um whose centre lies 97 um east, and lane 0's centre lies about 92 um west. Ready reaches 713 registers: the 698 of the head, each through its lane's gate and the enable logic before D, and 15 control flip-flops (the nine copies of the head's valid flop, ``head_skip``, ``item_head``, ``buffer_ready``, ``event_valid``, ``skid_valid`` and ``line_wr_valid``).

The floor was computed from the kit's SS Liberty tables (SLVT logic, and the LVT ``SDFHx1``, since the setup allows only LVT scan flip-flops) and from the placement's wire of 0.0225 kohm and 0.161 fF per um, the length-weighted average of M2 to M7 in the flow release guide (Layer RC). The pin's arrival is the ``BUFx2`` driving cell of the constraints, counted as the timer counts it, and each net adds its Elmore delay to its farthest load, with 0.8 um of wire a load inside a lane (lane 6's enable net after placement). Every combination of a short list of cells, of one, two or four buffers a lane and of up to three trunk repeaters was tried at both edges, and the fastest is given. The same model gives 215.9 ps for the placed path below, where the timer gives 211.8 ps. The model is not in the repository, and its floor is the best of the shapes that it tries, not a bound that no layout can beat.

The actual paths were timed with ``report_checks`` on copies of ``6_place.odb`` and ``7_cts.odb``, as ``scripts/check_margin.tcl`` times them (``constraints/flow.sdc``, ``SPEED_GRADE=900``, corners slow and fast, ideal clocks after placement and the built tree after it, the slow corner reported). Figures are in ps:

=================================  =============================  ============================  ==========================
Part                               After placement, lane 6        After the tree, lane 7        Floor of the head as built
=================================  =============================  ============================  ==========================
Pin, driving cell into its load    11.7                           10.2                          10
Buffers to the lane gate           55.2 (INVx4, BUFx12f, BUFx6f)  35.4 (BUFx12f, INVx8)         54 (BUFx12f, 21 of wire)
Lane gate                          35.2 (AO21x2)                  35.2 (AO21x2)                 41 (OA21x2)
Lane buffers                       30.8 (BUFx12f to 57 loads)     54.4 (INVx6, BUFx12f, INVx8)  28 (four BUFx6f)
Logic before D                     46.4 (OR2x2, OAI21x1)          30.7 (AOI21x1, AO21x1)        21 (AO22x1)
Setup                              32.5                           22.2                          28
Head's clock before the reference  0 (ideal)                      43.2                          0
Total                              211.8                          231.3                         182
Slack in the 266 ps                +54.2                          +34.7                         +84
=================================  =============================  ============================  ==========================

After placement the worst path of every lane lies between +54.2 ps (lane 6) and +80.3 ps (lane 2), and lane 3, whose registers lie 5 to 18 um from the pin, has +62.1 ps. The placed path is therefore set by its seven cells more than by its length. Most of its 30 ps above the floor lies in the two gates before each register, where one ``AO22x1`` takes 21 ps, and in the lane buffer, which drives its lane from one end (10.9 ps of wire to the farthest load). Even the 15 control flip-flops, two or three gates behind the pin's buffers, had only +94 to +117 ps. Note that an ideal clock has no slew, so the setup is read below the table's first index of 5 ps, and it is 32.5 ps after placement against 22.2 ps at the tree's clock slew of 27 ps.

The structures considered are compared below. For (b) and (c) the row gives the side of the cycle that binds, and Logic includes the pin's 10 ps or the select register's clock to output.

=====================================================================  =====  =========  ==========  ==========  ==========  ===========
Structure                                                              Cells  Wire (ps)  Logic (ps)  Setup (ps)  Floor (ps)  Margin (ps)
=====================================================================  =====  =========  ==========  ==========  ==========  ===========
(a) Lane-loaded head, as built                                         4      23         131         28          182         +84
(a) The same, with no distance to any lane                             4      1          112         23          136         +130
(a) The same, ready as the select of each register's multiplexer       3      36         111         29          176         +90
(b) Release 1.3's output multiplexer, a select for each lane, outputs  4      4          130         --          134         +132
(c) Two entries at the pins, a select for every 40 bits, ready side    2      28         73          29          129         +137
(c) The same, a select for every 10 bits, ready side                   3      27         96          28          151         +115
(d) Lane-loaded head, ``line_wr_ready`` at the east end                7      44         169         23          236         +30
=====================================================================  =====  =========  ==========  ==========  ==========  ===========

The head's 713 loads come to about 380 fF of multiplexer inputs and lane wire, and the two trunks add 31 fF. From the 2.3 fF of a ``BUFx12f`` at the pin that is a gain of about 180, four stages at a fanout of four, before the lane gate and the multiplexer are counted, so the head needs 136 ps with no distance at all. The 97 um to lane 7 costs 46 ps more, 21 ps of it the trunk's RC delay and the rest the trunk's capacitance on its driver and the slower edge that it gives the lane gate. No repeater paid on that length. In (b), ready reaches only two select registers a lane and its side would allow +145 ps, but each output then leaves through the select's fan-out of 80, the multiplexer and the port buffer, 134 ps of the same budget. Release 1.3's RTL built at 1.111 ns had +106.0 ps on that side (above). In (c), more select copies move load from the outputs to ready, and the two sides balance near one select for every 40 bits, against the rule of review row SG-2 that a line output leaves its register through at most a buffer. In (d) the trunk is 212 um and the floor 54 ps worse than at the centre, where the trials gained 32 ps. The write port's pins span 214 um of the 241 um edge and the pin lies within 4 um of the middle of the lanes' registers, so no order of the pins brings lane 7 much nearer.

After the tree, the head's registers on each lane's worst path are clocked at 250.8 to 257.8 ps, 40 to 47 ps before ``u_iotlb.slot_pasid[0][10]`` (297.3 ps, behind a clock gate), the register nearest the mean arrival from which the port budgets count. With lane 7's 43.2 ps and a clock slew of 27 ps, the floor of (a) allows +47 ps after the tree, and the built path has +34.7 ps. The block's worst path after the tree, +31.3 ps, is not this one but the read return's ``line_rd_data[77]`` through its ``HB2xp67`` port buffer and ``HB4xp67`` delay cell to ``u_read_datapath.port_data[77]``. The +28.1 ps given above is the pin trial's build, not the release build.

The placement margin is out of reach on this path for every structure considered, because fanning ``line_wr_ready`` out to 713 registers through a lane gate and a multiplexer takes about 136 ps at SS with the setup before any wire, and the 97 um to the farthest lane brings the floor to about 182 ps against the 116 ps that +150 ps leaves. After the tree, the head's clocks run 43 ps ahead of the budgets' reference register, which holds the floor of this path to about +47 ps against +60 ps.

Not run: no layout of (b), (c) or (d) was built for this section, and their floors leave out the area of the selects and the hold of the entries at FF. The model prices every wire at the placement's average, and with M7's R and C alone the floor of (a) would be 170 ps. The 800 MHz grade, whose stage margins are not judged, was not timed.
