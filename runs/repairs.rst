Repaired releases 1.3, 2.1 and 3.1
==================================

Releases 1.3, 2.1 and 3.1 carry the repairs of design review findings G1 to G3 (design review, Repairs of releases 1.3, 2.1 and 3.1) in the lane's copy store, framer verdict and output, and in the top's rewrite buffer and output.
Every level was laid out again from its synthesis, in the copies of releases 1.2 (``build/lp12``) and 2.0 (``build/g125``) with the repair layers of ``repair/``, on seven threads each.
Timing is at ``slow_1p08V_125C`` with the aged derates and the setup uncertainty, and hold at ``fast_1p32V_m40C``; the flow's figures are its own final reports, and sign-off's are ``signoff run`` on the routed level.

Lanes
-----

Run F1 built release 1.3's lane (``make lp-lane-final lp-lane-gds lp-lane-routed-views``) in 21 minutes, and run F2 release 2.1's at 8.0 ns in 20.
Both closed in the flow: F1 at +0.243 ns and +0.029 ns of hold, F2 at +0.314 and +0.034 ns.

F1's first sign-off failed ``electrical`` on one pin:

::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_store/window_clk/X 16 (at most 8)

The tree of the window registers' gated clock (80 sinks in a region of 99 x 205 um) had middle levels of no length, so its root drove all 16 leaf buffers.
The lane's tree step now shares out any clock buffer's loads over the fanout limit among new buffers beside it (``lane_cts.tcl``), and run F9 rebuilt F1 from its tree: the 16 loads went to two buffers, and the flow closed at +0.216 ns and +0.025 ns.
F2's tree had no such driver and was kept.
The first attempt of F9 stopped in the final stage, since the new buffers and their nets had the same names, which made the SPEF's nodes read as pins (``STA-1652 ... pin clkbuf_0_u_store_window_clk_split_1:93 not found``); the nets are now named ``clknet_..._split_N``.

Both lanes signed off with ``--record``: ``read_lane_lp`` on F9 at +0.197 ns and +0.030 ns, 10.389 mW, and ``read_lane_125`` on F2 at +0.276 ns and +0.029 ns, 17.072 mW, every check passing.
Their trunk reports pass, and the report without pin escapes fails as listed: 878 segments on Metal2 and Metal3 (2,500.4 um, up to 17.96 um long) in F9 and 696 (1,934.7 um, up to 32.84 um) in F2.

Release 2.1's top
-----------------

Run F4 built the top on F2.
Its route repair stopped four times on legalization (``DPL-0036``) and failed the stage:

::

   [INFO DPL-0035]  wire13420
   ...
   route: repair_design stopped (DPL-0036), pass 4
   Error: top_route_repair.tcl, 106 route: repair_design stopped 4 times

A trial of the same repair that listed the new cells put the failing buffers in the centre channel's window at the lanes' clock pins, 34.56 x 24 um, which holds the lanes' clock buffers and is the only open part of the channel.
Run F6 gave the repair eight passes, as release 1.2 does: it went through after six stops, and the following global route left 6 units of overflow on two nets (``net12305`` and ``vf_data[41]``) at the north lanes' edges beside the window, against the 4 that the stage lets through.
That is the case of release 3.0's run K2, and run F7 closed the window to the repair's new cells in the same way (``CHANNEL_KEEPOUT`` over 1008.96 1579.38 to 1043.52 1603.38 um): no overflow after any of the repair's routes.

F7's routes left one setup miss in the flow's final report, -0.169 ns from ``rw_ready`` into ``u_rewrite_output/ring_mode``, whose clock came 0.62 ns ahead of the mean arrival that the port budget is taken from; every path from that register had 2.29 ns to spare.
Setup sizing in the final ECO (F12) changed one cell and left -0.232 ns.
Run F13 put a ``sg13g2_dlygate4sd3_1`` on the register's clock pin and another in front of its scan input, named in ``flow/reschen_raw/clock_delay_eco.txt``, with the hold repair after them: +0.374 ns.
F13 left one pin over the transition limit, ``place12479/A`` at 1.06 ns, on a 1,750 um net from the strip round the north lanes that a ``sg13g2_buf_16`` of the route repair drives, which sizing cannot help.
The final ECO now puts a repeater of the same size halfway along such a net, which the legalizer takes to the nearest row (F14 put two, one for each of the net's two pins over the limit, and run F15 one for the net).

Release 1.3's and 3.1's tops
----------------------------

Run F3 built release 1.3's top on F1, and run F5 release 3.1's compact top, both closed in the flow, and both were built again on F9 as runs F10 and F11.
F10 closed at +0.628 ns and +0.032 ns in the flow.

F5's trunk report failed on one segment:

::

   trunks: clknet_0_clk has a segment on Metal3 at 1250.30 2358.20

The final ECO draws the trunk-rule nets anew, and its two rounds of stray repair left a 5.48 um Metal3 jog of the root net ``clknet_0_clk``, 21 um from ``clkbuf_1_1_0_clk``'s input, just beyond the 20 um of a pin escape.
Its Metal5 track beside the clock buffers' row passes a TopMetal1 VSS strap whose via stack to the rails stands at 7.56 um pitch, and the net stepped under it.
The compact top's final ECO (``compact/release_3_1.patch``) now gives a stray that those rounds leave guides on both trunk layers over the gcells beside it across its direction, and draws it anew: run F8, on F5's routed database, left no stray after one such round, at +0.069 ns and +0.074 ns in the flow.
F11 is the compact top again from its floorplan on F9, with the same flow as F8.
