Repaired releases 1.4, 2.2 and 3.2
==================================

Releases 1.4, 2.2 and 3.2 carry the repair of design review finding J1 in the lane's verdict and the flow changes of J2 (design review, Repairs of releases 1.4, 2.2 and 3.2).
Every level was laid out again from its synthesis, in the copies of releases 1.2 (``build/lp12``) and 2.0 (``build/g125``) with the layers ``repair/release_1_4.patch`` and ``repair/release_2_2.patch``, and release 3.2's compact top on release 1.4's lane with ``compact/release_3_2.patch``, on seven threads each.
Timing is at ``slow_1p08V_125C`` with the aged derates and the setup uncertainty, and hold at ``fast_1p32V_m40C``; the flow's figures are its own final reports, and sign-off's are ``signoff run`` on the routed level.

Lanes
-----

Run N1 built release 1.4's lane and N2 release 2.2's at 8.0 ns (``make lp-lane-final lp-lane-gds lp-lane-routed-views`` and the grade's targets), in about ten minutes each.
N1 closed in the flow at +0.178 ns and -0.000 ns of hold, and its sign-off failed ``electrical`` on one SRAM input:

::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_store/g_bank[1].u_sram/u_macro/A_DIN[16] 0.6144 ns (at most 0.5952)

A ``sg13g2_buf_2`` drove that pin over 481 um; the global routes estimated its transition at 0.237 ns and placement at 0.434 ns.
N2 closed at +0.296 ns and -0.024 ns of hold at fast, on ``scan_in[1]`` into a copy store register's scan input, after 0.005 ns on the routes of its global route repair.
The lane's global route stage now repairs again on the routes that its first repair gave: a design repair with 20% margins and a hold repair with 0.03 ns more margin, then every net routed again.
Runs N3 and N4 rebuilt N1 and N2 from their global routes with it: N4 closed at +0.275 ns and +0.032 ns and was kept, and N3 left the SRAM input at 0.61 ns.
The stage of release 1.4 then also sizes up the buffers that drive an SRAM input over 0.35 ns on placement's estimate, up to three steps (48, 13 and 5 buffers in run N5), and run N5 rebuilt the lane from its global route with it: +0.154 ns and +0.032 ns in the flow, no pin over a limit but fanouts of diodes, which sign-off does not count.

Both lanes signed off with ``--record``, every check passing:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - setup (ns)
     - hold (ns)
     - power (mW)
     - IR drop
     - mutants, all and control
   * - N5
     - ``read_lane_lp``
     - +0.177
     - +0.038
     - 10.346
     - 0.06%
     - 26 of 30, 19 of 20
   * - N4
     - ``read_lane_125``
     - +0.264
     - +0.041
     - 17.135
     - 0.08%
     - 30 of 30, 20 of 20

Their trunk reports pass, and the report without pin escapes fails as listed: 846 segments on Metal2 and Metal3 (2,482.8 um, up to 20.36 um long) in N5 and 623 (1,812.1 um, up to 20.32 um) in N4.

Tops
----

Run N6 built release 1.4's top on N5 and N7 release 2.2's on N4, both from their synthesis with the clock buffers held through the route repair's legalizations.
N6 closed in the flow at +0.512 ns and +0.022 ns, N7 at +0.261 ns and +0.037 ns, and in both the buffers at the lanes' clock pins stayed beside the pins.
Run N8 built release 3.2's compact top on N5 and stopped in its route repair: after the first design repair the placement check failed on one held cell.

::

   [WARNING DPL-0004] Placed in rows check failed (1).
    place11896
   [ERROR DPL-0033] detailed placement checks failed.

A trial of the stage up to that check, through the same one-thread runner, found ``place11896``, a ``sg13g2_buf_4`` on ``vf_data[44]`` that the placement had put in the window at the north lanes' clock pins, 0.96 um from ``u_lane3``, held there by the window's keepout and standing on sites that the legalizer's grid does not count.
Release 3.2's route repair now frees its held cells and legalizes them again when that check fails, and run N9 built the compact top again from its global route: the check failed as in N8, the held cells were legalized, and the stage went through with at most 3 units of overflow.
Its final ECO found trunk segments off the trunk layers on ``clknet_0_u_rewrite_buffer/pending_clk[5]`` and ``pending_clk[0]``; the two rounds of stray repair left one on ``pending_clk[0]``, and the first round with guides beside it cleared it.
N9 closed in the flow at +0.224 ns and +0.046 ns, and the buffer at ``u_lane2``'s clock pin stayed beside it (a net of 9.98 um, against 534.99 um in F22).
Its level checks and trunk report passed, and its sign-off failed one check:

::

   fail slew/func/typ_1p20V_25C: 175.93 ps (at most 150), u_rewrite_buffer/u_bank1/read_pending$_DFF_P_/CLK; 2 of 3114 pins over

Two registers of the rewrite buffer hang on ``clknet_3_6_0_clk_regs``, a net of the register tree's third level with five leaf buffers on 0.238 pF of wire, driven by a ``sg13g2_buf_8``, the case of the spare flop of F21 on another net.
Release 3.2's final ECO now sizes up to ``sg13g2_buf_16`` the driver of every register-tree net above the leaves that holds registers, and run N10 made N9's final stage again with it: six drivers sized, the same two trunk strays cleared the same way, and +0.212 ns and +0.039 ns in the flow.

The tops signed off with ``--record``, every check passing:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - setup (ns)
     - hold (ns)
     - power (mW)
     - IR drop
     - mutants, all and control
   * - N6
     - ``reschen_raw_lp``
     - +0.512
     - +0.031
     - 46.924, own part 5.5412
     - 0.13%
     - 29 of 30, 20 of 20
   * - N7
     - ``reschen_raw_125``
     - +0.272
     - +0.041
     - 97.936
     - 0.13%
     - 28 of 30, 20 of 20
   * - N10
     - ``reschen_raw_compact``
     - +0.212
     - +0.035
     - 46.831, own part 5.4487
     - 0.12%
     - 29 of 30, 20 of 20

Own checks
----------

Every own check of the release runs passed on N5 with N6, N4 with N7, and N5 with N10, except the trunk reports without pin escapes, which fail as ``tb/pending`` lists:

.. list-table::
   :header-rows: 1

   * - check
     - 1.4 (N5, N6)
     - 2.2 (N4, N7)
     - 3.2 (N10 on N5)
   * - flat timing, setup at slow and hold at fast
     - +0.472, +0.034 ns
     - +0.281, +0.049 ns
     - +0.175, +0.036 ns
   * - level checks, the lanes' views against flat timing at slow
     - -0.023 to -0.025 ns
     - -0.024 to -0.028 ns
     - -0.023 to -0.025 ns
   * - trunk reports
     - pass at both levels
     - pass at both levels
     - pass
   * - trunk reports without pin escapes
     - fail: 846 segments in the lane, 632 at the top
     - fail: 623 and 484
     - fail: 787 at the top
   * - scan shift, reset X check
     - pass
     - pass
     - pass
   * - the top's own power
     - 5.5412 mW against 20.69
     - no target
     - not a target
   * - other
     - power window, lockstep: pass
     - 
     - floorplan check, strip utilization (42.4% of the strip's rows used): pass

Hand-offs
---------

Release 1.4's hand-off of N5 and N6 and release 2.2's of N4 and N7 were made on clean trees (``runs/lp_handoff_manifest.txt``, ``runs/grade_handoff_manifest.txt``, 59 files each), and release 3.2's of N5 and N10 on the clean tree that ``runs/compact_handoff_manifest.txt`` names.
Release run
-----------

Run NR1 is release 1.4's release run, ``make fresh-signoff RELEASE=1.4`` in a fresh clone of ``7e68b54`` with an empty build folder, on release 1.0's top for the frozen comparison.
It passed all 16 steps in about 100 minutes: ``read_lane_lp`` and ``reschen_raw_lp`` gave SIGNOFF PASS under ``--release``, and every own check and the hand-off passed.
Its lane's and top's DEF and netlists equal N5's and N6's byte for byte, and every file of its hand-off but the GDS and SPEF, which carry the time of their writing, has the hash of the recorded hand-off of N5 and N6.
No release run was made of releases 2.2 and 3.2.

Strict antenna deck
-------------------

The kit's antenna deck made strict (``checks/strict_antenna``) ran by hand on the three tops after their sign-off:

.. list-table::
   :header-rows: 1

   * - top
     - gate shapes marked
     - over 220
     - largest ratio
     - nets
   * - N6, release 1.4
     - 16
     - 16
     - 389.9
     - ``vf_data[65]``, ``[66]``, ``[75]``, ``[97]``, ``[98]``
   * - N7, release 2.2
     - 28
     - 16
     - 421.7
     - ``vf_data[71]``, ``[74]``, ``[75]``, ``[107]``, ``[110]``
   * - N10, release 3.2
     - 4
     - 0
     - 200.6
     - 

Each marked gate is a buffer on a lane's ``vf_data`` output at the top. The final ECO of releases 1.2 and 1.4 puts diodes beside the gates of the nets that ``flow/reschen_raw/antenna_eco_nets.txt`` names (``vf_data[80]``); the nets above are not named, and release 2.2's final ECO has no such step. They are not mended in these releases.
