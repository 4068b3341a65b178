Release notes
=============

Release 1.0
-----------

Release 1.0 is the first hand-off of Reschen-RAW to chip integration: the routed ``read_lane`` partition and the routed ``reschen_raw`` top with its four lanes, on IHP SG13G2 at 115 MHz under the long-life library grade.
It is built by ``make signoff`` from a clean checkout of the release commit, and ``make handoff`` collects its views (hand-off chapter).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - RTL
     - frozen at commit ``11a3b55``, with the lane's track start of design review finding F8
   * - ``read_lane``
     - routed, 1,004.16 x 1,024.38 um, 17 spare groups, SIGNOFF PASS
   * - ``reschen_raw``
     - routed, 2,052.48 x 3,284.82 um, 28 spare groups, SIGNOFF PASS
   * - views
     - databases, DEF, GDS (the top's with the lanes and SRAMs merged), netlists with and without physical cells, SPEF, LEF and Liberty at three corners, SDC by mode and corner, timing reports at the aged corners, trunk reports, STIL scan chains and a manifest
   * - open items
     - none in ``signoff/pending``

Changes from the layout of run T18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every track starts in the lane as after a channel reset, and a comma counts only with all ten bits from the track (finding F8). The bench's seed sweep passes every run over 32 seeds.
* Both levels carry spare cells for metal-only ECOs (implementation chapter, Spare cells).
* The top's constraints set the kit's fanout limit of 8 on its nets, which the lane's view leaves unset at the lane's outputs (finding F10).
* The lane's global route stage routes every net again after its repairs, instead of routing the changed nets by increment.
* The level check holds the lane's floorplan utilization on the placed netlist to 56% within 1 point and reports the growth to the routed lane by cause.

Known limitations
~~~~~~~~~~~~~~~~~

The weaknesses that the implementation chapter lists under Not covered yet remain: the design repairs after the antenna repair on the top's global routes stop on ``EST-0104``, the final ECO of the top repairs hold alone, and the hold margin at the fast corner is thin (+0.012 ns flat).
The mutants that survive the bench, and the reason for each, are listed in the verification chapter.
