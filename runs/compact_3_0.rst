Release 3.0 compact top
=======================

Release 3.0 places release 1.2's top in the controller's slot, 2,052.48 um wide and at most 2,750 um high, as the implementation chapter derives it (Release 3.0, the compact top).
Every run here builds the compact top in release 1.2's copy on seven threads (``make compact-top-final compact-top-gds``), on the lane of run L5, and sign-off is ``signoff run signoff/reschen_raw_compact.toml`` on the routed top.
Timing is at ``slow_1p08V_125C`` with the aged derates and the setup uncertainty, and hold at ``fast_1p32V_m40C``.

Trial at placement
------------------

Run K1 placed the compact top from its own synthesis, whose netlist equals release 1.2's top's byte for byte.
The strip above the north lanes is 635.04 um high in place of 1,171.80 um, and the top's own cells fill 37.7% of its rows, against 18.0% in release 1.2's top (``strip-utilization``).
Placed slack was -0.029 ns with scan flops, clock gates and ideal clocks, within the 5% of the period that the plan allows, on a path from ``u_lane0``'s ``vf_valid`` through the rewrite buffer's decode into the rewrite output's order list, the path group that binds release 1.2 too:

::

   0.826 ^ u_lane0/vf_valid (read_lane)
   1.183 ^ u_rewrite_buffer/place12234/X (sg13g2_buf_4)
   ...
   4.297 ^ u_rewrite_output/_07936_/Y (sg13g2_a221oi_1)
   ...
   8.126   data arrival time
  -0.029   slack (VIOLATED)

The global route of K1's clock tree left no overflow, on 2,357,215 um of wire against release 1.2's 2,477,318 um, and its layers' use rose with the smaller die (Metal2 48% against 30%, Metal3 32% against 15%).

Clock tree
----------

The trunk from the ``clk`` pin is about 540 um shorter, and K1's lane pins came 0.24 ns earlier than release 1.2's.
The register tree's root chain was sized from the lane pins' arrival measured once, before the chain, but the chain takes the tree's root off the clock port's net and the lane pins then came 0.23 ns earlier again (1.718 to 1.486 ns at slow).
K1's lane registers were so left 0.27 ns ahead of the top's registers, beyond the level check's 0.26 ns.
The chain now measures the gap again after every step, and aims at the lane registers ``LANE_REGISTER_LEAD`` (0.15 ns) ahead of the top's, as release 1.2's tree left them.
Run K2 built the tree so: 10 root buffers, the lanes 0.176 ns ahead, and setup -0.274 ns after the tree's repair against K1's -0.186 ns, with the lanes' lead 0.1 ns smaller on the binding lane-to-top paths.

Route repair
------------

K2's route repair stopped on 8 units of overflow after its first design repair, against the 4 that it lets through.
All 8 lay on one net, from a placement buffer in the crossing of the channels (``place12303``) to a repair buffer that the legalizer had put in the centre channel's window at the lanes' clock pins (``wire13467``), whose route jogged over ``u_lane3`` on no horizontal track.
The window is kept for the lanes' clock buffers, so the repair's new cells are now kept out of it (``CHANNEL_KEEPOUT``, run K3), and every route of K3's repair had no overflow.
K3's repairs ended at -0.005 ns on the global routes, and its detailed route left no violation.

Closure
-------

K3 routed at -0.055 ns at slow, and its sign-off failed two checks:

* ``slack``: 8 endpoints of the order list and its head missed by up to 0.055 ns, from ``u_lane3``'s ``vf_data[16]`` through a delay cell that the hold repair on the global routes had put on that net (``hold13743``, 1.33 ns), whose other loads lie on the worst path. The setup repair had reached +0.066 ns there, and the hold repair, allowed to spend setup down to zero, took it to 0.0.
* ``electrical``: 36 pins of the scan enable's tree over the 0.9 ns limit, up to 1.098 ns. The antenna repair's diodes left five of its nets over the limit on the global routes, and the further design repairs stopped on ``EST-0104``, as in every top since run T11.

Every other check of K3's sign-off passed, ``frozen``, ``lvs``, ``ir`` and ``mutants`` among them, and the kit's antenna deck made strict marked two gate shapes, none over 220.
A trial of the final ECO with its design repair on (``ROUTE_ECO_DESIGN = 1``, run K3e) read +0.097 ns on its placement but -0.048 ns after extraction, on other endpoints, with a new net of its own at 1.04 ns, and was not taken.

Run K4 put two fixes into the route repair, from the global route on:

* The hold repair must leave 0.1 ns of setup (``ROUTE_REPAIR_HOLD_SETUP_MARGIN``) where it had been allowed to spend setup down to zero. It then added no delay cell on the lanes' outputs, and K4's extraction before the final ECO read +0.296 ns at slow.
* The design repair's slew margin went from 35% to 50%, the figure that served another top whose antenna diodes had broken the limit. It did not mend the five drivers: they are ``sg13g2_buf_1`` from placement, and they passed the first repairs and went over only after the antenna repair, where the further repairs stop on ``EST-0104``.

The final ECO now sizes up the drivers of the pins over the slew limit and repairs setup by sizing, with its design repair still off, so every route stays where it is.
A trial of that ECO on K3's routed database (run K3s) took setup to +0.103 ns and left no pin over the limit.
Run K5 is K4's route with that ECO: five drivers sized up, eight cells new, resized or moved, ten nets changed, no router violation, setup +0.301 ns at slow and hold +0.078 ns at fast on the flow's extraction.
Its sign-off passed ``slack`` and ``electrical`` and every other check but ``drc``, which found one M4.b marker (spacing 0.175 um against 0.21 um) at 1,058.5 um by 2,104.8 um, 0.7 um inside ``u_lane3``'s north edge.
The ECO had routed ``vf_data[80]``, whose diodes it places, along the north lanes' 1 um edge band on Metal3 and down to it on Metal4 there, beside a wire of the lane that its abstract does not show.
The route stage's router has those bands closed, all but the lanes' pins (``lane_edge_obstructions.tcl``), and the route repair opens them again after the detailed route, so the ECO's router found them open.
The ECO now closes them for its own routes, and run K6 is K5 with that ECO.

K6 signed off with ``--record`` (commit ``fb008dd``): SIGNOFF PASS, every check passed.
The own checks passed on it in the checkout: the floorplan check with the slot's bounds, the trunk report, the scan shift through all 20 chains, the four-state reset run, flat timing and the level checks, and the kit's antenna deck made strict marked two gate shapes at 206.6, none over 220.

.. list-table:: release 1.2's top (L16) and release 3.0's (K6), sign-off figures unless named
   :header-rows: 1

   * - figure
     - L16
     - K6
   * - die
     - 2,052.48 x 3,284.82 um, 6,742,027 um2
     - 2,052.48 x 2,748.06 um, 5,640,338 um2
   * - north strip
     - 1,171.80 um
     - 635.04 um
   * - strip rows used, placed and routed (``strip-utilization``)
     - 18.0% and 19.9%
     - 37.7% and 42.6%
   * - wire length
     - 2,016,106 um
     - 1,891,628 um
   * - global route overflow, after the route repair
     - 0
     - 0
   * - detailed router's violations, first iteration to last
     - 8,586 to 0
     - 10,168 to 0
   * - setup, slow
     - +0.509 ns
     - +0.301 ns
   * - hold, fast
     - +0.047 ns
     - +0.081 ns
   * - setup at fast, hold at slow
     - +2.902 ns, +0.203 ns
     - +3.131 ns, +0.298 ns
   * - flat timing, setup at slow and hold at fast (``flat-timing``)
     - +0.565 ns, +0.039 ns
     - +0.266 ns, +0.040 ns
   * - lanes' registers against the top's at slow (``level-checks``)
     - 0.116 to 0.147 ns ahead
     - 0.146 to 0.150 ns ahead
   * - IR drop
     - 0.107%
     - 0.119%
   * - DRC
     - 0
     - 0
   * - cell area
     - 425,932 um2
     - 430,846 um2
   * - power, ``workload`` run
     - 46.909 mW
     - 46.868 mW
   * - the top's own part (``make compact-power``)
     - 5.7147 mW
     - 5.6742 mW

The worst path at slow runs, as in release 1.2, from a lane's output through the rewrite buffer's decode into the rewrite output, here ``u_lane1``'s ``vf_valid`` to ``rw_id[0]``:

::

   3.836 ^ u_lane1/vf_valid (read_lane)
   4.041 ^ u_rewrite_buffer/place12133/X (sg13g2_buf_16)
   ...
   5.531 ^ load_slew13559/X (sg13g2_buf_8)
   ...
   8.508 ^ u_rewrite_output/_12331_/Y (sg13g2_a221oi_1)
   ...
  10.298   data arrival time
  +0.301   slack (MET), flow's final report

The north mouth of the centre channel, where about 110 of the top's nets fan out into the strip, keeps release 1.2's cell-free rows.
The global routes had no overflow there or anywhere after each repair of K3 to K6, and the detailed route of K4 (and K6) left no violation after its last iteration, against K2's 8 units over ``u_lane3`` by the clock window before the window was closed to new cells.

.. image:: compact_top_routed.png
   :width: 400
   :alt: routed compact top, run K6, with the four lanes in the south and the strip with the SRAMs along the north edge

Release run
-----------

KR2, ``make fresh-signoff RELEASE=3.0`` of ``cabfbb5`` in a fresh clone, built release 1.2's lane and the compact top on 7 threads beside release 1.0's top on 8 in 57 minutes, and took 85 minutes in all.
The compact top's global route, DEF and netlists equal K6's byte for byte, the lane's equal L5's as LR5 handed them off, and release 1.0's top equals T21's, through the route repair's changed ``canonical_stage.sh``.
``read_lane_lp`` and ``reschen_raw_compact`` gave SIGNOFF PASS under ``--release``, the second with ``record`` compared to K6's records (``fb008dd``, pulled into the clone during the build) and ``frozen`` to release 1.0's top.
Every own check passed, and the hand-off of ``79405a7``'s form (pulled in before that step) wrote ``runs/compact_handoff_manifest.txt`` and ``runs/compact_handoff_timing.txt``.
Its last step failed as first written: it compared every lane file of the hand-off with LR5's, the GDS and SPEF too, which carry their write time.
Run again in the clone without those two, it passed on the other 16 files; the lane's SPEF without its time line is compared by the run's ``lane-l5`` step, which passed.

Not run again here: the lane's flow and sign-off (L5's, compared with LR5's hand-off in the release run), the testbench, mutants, coverage and lockstep on this configuration's own files (``reschen_raw_lp``'s, the same files), and the power window study.

