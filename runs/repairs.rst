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

Both lanes signed off with ``--record``, every check passing (Sign-off below).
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
F15's sign-off failed one item:

::

   fail port_skew/func/slow_1p08V_125C/clk: 0.59284 ns (at most 0.5), u_rewrite_output/ring_mode$_DFF_PN0_/CLK at 3.375, mean 2.782; 1 of 221 port registers over

``ring_mode`` captures a port's path, and the delay cell took its clock from 0.29 ns ahead of the port registers' mean to 0.59 ns behind it, where the flow had estimated 0.54 ns for the cell.
Run F17 clocks it through two ``sg13g2_dlygate4sd1_1`` instead, and closed at +0.217 ns in the flow, on the same path, and at +0.264 ns in sign-off.

Release 1.3's and 3.1's tops
----------------------------

Run F3 built release 1.3's top on F1, and run F5 release 3.1's compact top, both closed in the flow, and both were built again on F9 as runs F10 and F11.

F10's detailed routes left 18 pins over the transition limit at slow, up to 1.28 ns, on nets that the route repair had left within the limit on their global routes:

::

   place12431/A                            0.90    1.28   -0.38 (VIOLATED)
   u_lane2/adc_data[2]                     0.90    1.19   -0.29 (VIOLATED)

Release 1.2's final ECO repairs hold alone, so run F16 gave release 1.3's final ECO the compact top's repair of them (``slew_eco.tcl``): seven drivers sized up in its first step and three in its second, and repeaters on three nets whose drivers could not be sized, with no pin left over the limit.

F5's trunk report failed on one segment:

::

   trunks: clknet_0_clk has a segment on Metal3 at 1250.30 2358.20

The final ECO draws the trunk-rule nets anew, and its two rounds of stray repair left a 5.48 um Metal3 jog of the root net ``clknet_0_clk``, 21 um from ``clkbuf_1_1_0_clk``'s input, just beyond the 20 um of a pin escape.
Its Metal5 track along the clock buffers' row passes over a VSS rail where a TopMetal1 strap's via stack to the rails stands, and the net stepped under it on Metal3.
The compact top's final ECO (``compact/release_3_1.patch``) now gives a stray that those rounds leave guides on both trunk layers over the gcells beside it across its direction, and draws it anew: run F8, on F5's routed database, left no stray after one such round.
F11 built the compact top again on F9, and its final stage ran again with each change of the ECO (F18 to F21):

.. list-table:: the compact top's final stage on F11 (flow's figures, ns)
   :header-rows: 1

   * - run
     - change
     - setup
     - hold
     - trunk strays left
     - flat setup
   * - F18
     - release 1.3's slew repair added (none to repair)
     - +0.079
     - +0.075
     - 1, off its net's guides, so that the rounds beside it added none
     -
   * - F19
     - the guide nearest to a stray that no guide holds
     - +0.079
     - +0.075
     - 0
     - -0.014
   * - F20
     - setup sized to 0.2 ns on the lanes' views
     - +0.149
     - +0.075
     - 1
     -
   * - F21
     - four rounds with guides beside a stray
     - +0.149
     - +0.075
     - 1
     - +0.104
   * - F22
     - the register tree's net that holds a spare flop driven by a ``sg13g2_buf_16``
     - +0.150
     - +0.075
     - 1
     - +0.105

F19's flat timing read ``u_lane2``'s ``vf_valid`` into the rewrite output at -0.014 ns, against +0.079 ns with the lane's view, through a chain of ``sg13g2_buf_1`` of fanout 8; sizing setup to 0.2 ns on the views closed it.
F20 and F21 left one stray of ``clknet_0_u_rewrite_buffer/pending_clk[5]``, a 5.00 um Metal3 jog at 1306.46 2355.26 um where the net's Metal5 track passes over a VDD rail's via stack under a TopMetal1 strap, through four rounds with guides beside it.
It stands in ``tb/pending`` (``compact-top-trunks``).
F21's sign-off failed ``clocks`` on one pin, ``spare_13_flop_0/CLK`` at 157 ps of transition at typ against 150 ps: the spare flop hangs on a net of the register tree's third level beside six leaf buffers, and run F22 sizes that net's driver up. F22 is release 3.1's top.

Sign-off
--------

.. list-table:: sign-off with ``--record`` (slow setup, fast hold, ns)
   :header-rows: 1

   * - level
     - run
     - setup
     - hold
     - IR drop
     - power
     - mutants (all, control)
   * - ``read_lane_lp``
     - F9
     - +0.197
     - +0.030
     - 0.06%
     - 10.389 mW
     - 26 of 30, 19 of 20
   * - ``reschen_raw_lp``
     - F16
     - +0.626
     - +0.047
     - 0.12%
     - 47.163 mW, own part 5.6054 mW
     - 29 of 30, 20 of 20
   * - ``read_lane_125``
     - F2
     - +0.276
     - +0.029
     - 0.07%
     - 17.072 mW
     - 29 of 30, 20 of 20
   * - ``reschen_raw_125``
     - F17
     - +0.264
     - +0.045
     - 0.13%
     - 97.924 mW
     - 28 of 30, 20 of 20
   * - ``reschen_raw_compact``
     - F22
     - +0.150
     - +0.047
     - 0.10%
     - 47.026 mW, own part 5.4687 mW
     - 29 of 30, 20 of 20

Each was run again with the final bench, whose part ``timeout`` was timed to the lanes' tick after the top's draws had left bit 1 of a lane's ``DISTANCE`` stuck at 0 in ``D + 21``; that mutant, drawn in ``u_lane2``, still survives, since only lane 3 has a limit below the cap (verification chapter of the copies).
The own checks passed on each level but release 3.1's level checks, which read ``u_lane2``'s register clock 0.065 ns later flat than from its view at slow, against 0.05 ns allowed (listed in ``tb/pending``): the trunk reports (but F22's, listed), the scan shift through every chain, the four-state reset run, flat timing (+0.615 and +0.028 ns for release 1.3, +0.277 and +0.032 ns for release 2.1, +0.105 and +0.025 ns for release 3.1), the level checks and release 1.3's own power.
The trunk reports without pin escapes fail as listed.
No fresh-clone release run was made of these releases.
Release 3.1's hand-off (``make compact-handoff``) stops on its top's trunk report, a prerequisite, so ``runs/compact_handoff_manifest.txt`` and ``runs/compact_handoff_timing.txt`` still hold release 3.0's (KR2); releases 1.3 and 2.1 were handed off (``runs/lp_handoff_*`` of F9 and F16, ``runs/grade_handoff_*`` of F2 and F17).

Pictures
--------

.. figure:: repaired_1_3_lane_routed.png
   :width: 320

   Release 1.3's routed lane, run F9.

.. figure:: repaired_1_3_top_routed.png
   :width: 320

   Release 1.3's routed top, run F16.

.. figure:: repaired_2_1_top_routed.png
   :width: 320

   Release 2.1's routed top, run F17.

.. figure:: repaired_3_1_top_routed.png
   :width: 320

   Release 3.1's routed compact top, run F22.
