Trial placement of both levels
==============================

Both levels were taken through the project's floorplan, grid, scan and placement stages (``make lane-place`` and ``make top-place``) at full size with ``TAPS`` = 7.
The top is placed on an abstract and a timing view of the placed lane, with an ideal clock at the lane's pins.

Lane
----

The core is 994.56 um by 997.92 um, near square, because the synthesized lane is smaller than planned.
Standard cells and SRAMs fill 55.9% of the core at the floorplan and 57.7% after placement.
The SRAMs sit flush with the west edge, one along the north edge and one mirrored along the south edge, with a 200 um corridor on the east side.
Four scan chains of 538 and 539 registers are stitched south to north.

At global placement the worst path was ``scan_out[0]`` at -0.303 ns, because its last register was still far from its new port buffer.
After detailed placement with sizing repair the lane has +0.562 ns, set by the same port against its 6.5 ns output budget:

::

   0.634    0.634 ^ u_store/g_time[61].value[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.319    1.030 ^ wire5062/X (sg13g2_buf_8)
   0.256    1.372 ^ scan_out[0]_buffer/X (sg13g2_buf_4)
  -6.500    1.935   output external delay
            0.562   slack (MET)

The worst register path runs from ``u_equalizer/history[29]`` through the multipliers to ``u_equalizer/early_sum_odd[14]`` (7.10 ns over 31 cells, +0.90 ns).
The SRAM read into the wrapper's capture register keeps +0.96 ns before the SRAM's early clock branch.

Top
---

The die is 2,052.48 um by 3,284.82 um (1.6:1), with the lanes in a 2x2 cluster in the south, channels of 34.56 um and 34.02 um, and 15.12 um between the south lanes and the die's south edge.

The first placement missed by 0.517 ns.
The path ran from ``u_lane1/vf_valid`` through the rewrite buffer's slot search (3.35 ns, 22 cells) into the 32-bit increment of ``RW_OVERFLOW`` (3.90 ns, 22 cells).
Default repair with buffering made it worse (-0.855 ns), and sizing with pin swaps alone reached -0.409 ns.
The fix was in the RTL: the overflow count is registered ahead of its adder, which the register's order-free read rule allows.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
   * - P2, before the fix, sizing repair
     - -0.409
     - -2.30
   * - P3, after the fix
     - +0.042
     - 0

The worst endpoint of P3 is the first stage of the bridge's ``hresetn`` synchronizer, bounded at 8.695 ns from the 8 ns input delay, which the clock tree may take away.
The worst register path is ``u_lane1/vf_valid`` to ``u_rewrite_output/ring_mode`` at +0.17 ns.

Not run: clock trees, hold at either corner, routing, and any timing with extracted parasitics.
