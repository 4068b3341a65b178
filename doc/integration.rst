Integration
===========

``reschen_raw`` is delivered as a hard block with the ports of the interface chapter.
It contains four instances of the hardened partition ``read_lane`` and two SRAMs of its own.

Hand-off views
--------------

``make handoff`` builds the views of both routed levels in ``build/handoff``: database, DEF, GDS, netlists, SPEF, abstracts, Liberty views and constraints that stand alone, one file for each mode and corner.
The hand-off chapter describes each view with its corners, modes and derates (:doc:`handoff`).
The project's own constraints source the long-life platform's derate fragment and the sign-off tool's helper, so they are read only inside the project, after ``make platform``.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``hclk`` (50 MHz) are asynchronous to each other, and the block carries every crossing inside.
Integration must not add a clock relation between them.

``rst_n`` may be asserted asynchronously and must stay low for at least 8 ``clk`` cycles with ``clk`` running.
``hresetn`` follows the AHB-Lite rule of an asynchronous assertion and a release synchronous to ``hclk``, and must stay low for at least 4 ``hclk`` cycles.
The block synchronizes ``rst_n`` on both edges itself.

In scan shift both clocks run at 25 MHz on their own ports, and ``scan_en`` and ``test_mode`` are 1.
Chains 0 to 15 run through the lanes (lane N has chains 4N to 4N+3), chains 16 to 18 hold the top's ``clk`` registers and chain 19 its ``hclk`` registers.
No chain mixes clock domains.

Port timing
-----------

Every input is budgeted from the mean clock arrival at the block's registers, against a driver of ``sg13g2_buf_4``, and every output sees 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``adcN_valid``, ``adcN_data``
     - ``clk``
     - 4.4
     -
   * - formatter and rewrite streams
     - ``clk``
     - 3.5
     - 3.5
   * - AHB-Lite
     - ``hclk``
     - 8.0
     - 9.0
   * - ``hresetn``
     - ``hclk``
     - 8.0
     -
   * - scan ports in functional mode
     - ``clk`` or ``hclk``
     - 3.5
     - 3.5
   * - every port in shift mode
     - ``clk`` or ``hclk``
     - 16.0
     - 16.0

The lane's own ports are registered inside the lane and budgeted at 6.5 ns for the top's side of each path, leaving 2.2 ns inside the lane.

Placement
---------

The sample ports lie on the south edge, the formatter and rewrite streams on the west edge, and the AHB, clock, reset and test ports on the north edge.
The lanes are placed as a 2x2 cluster in the south of the die, ``u_lane0`` and ``u_lane2`` in the west column (R0), ``u_lane1`` and ``u_lane3`` in the east column (MY).

Power
-----

The block's supply pins are its TopMetal2 straps, which carry only power.
The static drop limit of 3% of the supply is shared as 1.5% inside the lanes and 1.5% in the top's grid, so the integration must deliver the supply to the TopMetal2 straps with no further drop budget.
