Second draw of the placer at 900 MHz
====================================

Release 1.3's review found that the flow release rests on one draw of the placer: its correlation margin and its counts of tree and hold cells moved with the seed (run record *Tree and hold cells*). The 900 MHz flow was therefore run twice on the same commit, once with the placer's own draw, as the release builds it, and once with ``PLACE_SEED=2``, which gives global placement ``-random_seed 2``. The second draw was built to the final layout in a folder of its own (``make eco BUILD=... PLACE_SEED=2 THREADS=4``) and timed by sign-off (``signoff run signoff/bathinda_dma_900.toml --only parasitics,slack``, in its own folder). Its stage margins and correlation came from ``make targets-margin-place targets-margin-cts targets-correlation`` on that folder, and its cell classes from the census script.

The first draw's figures are those of the release build, from its whole sign-off at 900 MHz and the project checks that ``make signoff`` ran after it (run record *Ninth whole sign-off*), built at 8 threads. The second draw ran at 4 threads, so it differs from the first in the thread count as well as the seed.

==================================================== ========================== ==========================
Figure                                               Placer's own draw          Seed 2
==================================================== ========================== ==========================
Setup WNS after placement, SS, at least +150 ps      +54.2 ps                   +56.4 ps
Setup WNS after the tree, SS, at least +60 ps        +31.3 ps                   +18.0 ps
Global routes after repair, SS setup / FF hold       +33.4 / +12.0 ps           +22.9 / +12.0 ps
500 worst endpoints, sign-off less global route      -1.5 to +15.0 ps           -3.0 to +21.9 ps
Sign-off setup, func, SS                             +39.0 ps (``line_rd_data``) +17.6 ps (``line_rd_data``)
Sign-off hold, func, FF                              +4.3 ps                    +9.8 ps
Clock tree cells                                     927                        660
Hold cells                                           2,928                      2,890
==================================================== ========================== ==========================

Both draws miss the placement margin on the same path, from ``line_wr_ready`` to the write head (run record *Line port at 900 MHz*), by about the same amount. After the tree the release build's worst path was later read to be the read return's ``line_rd_data[77]``, not this one; the second draw's worst path after the tree was not read again. After the tree the second draw lost 13 ps more on it. Both meet the correlation bar of 60 ps with room. The sign-off setup slack of the second draw is 21 ps lower, at the read return's inputs, whose delay cells are sized for hold at FF and take setup at SS: the window between the two is narrow, and the draw moves where it falls. The tree builder again chose a different leaf size, and the tree cell count moved by 267, as release 1.3's record found at 800 MHz.

These are weaknesses of the flow release, not targets: a team that takes this flow should expect the margin after the tree, the sign-off slack at the read return and the tree's size to move by 10 to 20 ps and by a few hundred cells from one draw to the next.

Not run on the second draw: the rest of sign-off (power, IR drop, DRC, LVS and the function group), the views and the scan shift.
