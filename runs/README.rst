Runs
====

Each row is one implementation run that decided something.
Timing is at ``slow_1p08V_125C`` with 5% on-chip variation, the aged derates and the setup uncertainty, with ideal clocks before the clock tree.
Hold, overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - ``read_lane``
     - synthesis, TAPS 5
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`first_synthesis`
   * - S2
     - ``read_lane``
     - synthesis, TAPS 7
     - 
     - 
     - 
     - 
     - 
     - 230,778 without SRAMs
     - :doc:`first_synthesis`
   * - P1
     - ``read_lane``
     - detailed placement
     - +0.562
     - 0
     - not run
     - not run
     - not run
     - 255,988 at floorplan
     - :doc:`trial_placement`
   * - P2
     - ``reschen_raw``
     - detailed placement, before the overflow counter fix
     - -0.409
     - -2.30
     - not run
     - not run
     - not run
     - 374,367
     - :doc:`trial_placement`
   * - P3
     - ``reschen_raw``
     - detailed placement
     - +0.042
     - 0
     - not run
     - not run
     - not run
     - 374,367
     - :doc:`trial_placement`
   * - R1
     - ``read_lane``
     - routed, GDS, whole sign-off run
     - +0.290
     - 0
     - +0.034 (fast)
     - 0
     - 0
     - 290,533
     - :doc:`lane_routed`
