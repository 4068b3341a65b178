Routed top
==========

``reschen_raw`` was taken from its placed database through its own clock tree, global and detailed routing, fill and GDS on the routed lane's views (``make top-final top-gds``, 8 threads), and then through the whole sign-off run.
It took seven global routes to reach a route without overflow, each judged at global route before detailed routing was started.

Clock tree
----------

The first tree, with the lane's buffer distance of 100 um, put the top's registers at 2.28 ns and the lane pins, fed by a trunk of ``sg13g2_buf_16`` 250 um apart, at 2.15 ns.
With the lanes' own 1.29 ns behind their pins, every register of the design would have been clocked about 3.7 ns after the pin, and the aged clock derates (0.92 early, 1.14 late) cost about a fifth of the part that two registers don't share.
A buffer distance of 250 um in the register tree and 500 um on the lane trunk brought them to 1.754 ns and 1.811 ns:

::

   cts: register tree mean arrival 1.754 ns slow
   cts: lane pins at 1.820 1.820 1.818 1.818 ns slow, registers 1.289 ns behind, register tree short by 1.354 ns
   cts: 13 root buffers, registers at 3.133 ns slow, lane registers at 3.108 ns
   cts: u_rewrite_buffer/u_bank0/u_macro clock at 2.624 ns slow, 0.508 ns ahead of the registers
   timing cts_func slow: setup WNS 0.073 ns, TNS 0.00 ns, hold WNS 0.210 ns, TNS 0.00 ns

Global route
------------

.. list-table::
   :header-rows: 1

   * - route
     - change before it
     - overflow
     - where
   * - G1
     - none
     - 14,011, of it 12,079 vertical
     - over the north lanes, with capacity 0
   * - G2
     - no cells in the centre channel between the north lanes, but a window at their clock pins
     - 10,250 overflowing edges, 9,799 of them vertical with capacity 0
     - over the north lanes
   * - G3
     - TopMetal2 given to the router at no capacity
     - 536
     - the die's west margin beside ``u_lane2`` and the crossing of the channels
   * - G4
     - Metal2 and Metal3 adjustments 0.3 in the top
     - 284
     - the same
   * - G5
     - Metal2 and Metal3 0.15, TopMetal1 0
     - 227
     - the same
   * - G6
     - TopMetal1 tracks at 3.28 um
     - 63
     - the crossing
   * - G7
     - every layer at adjustment 0 in the top, 100 iterations
     - 0
     -

G1 and G2 are probes of five and two iterations, each started beside a full route that was stopped once the probe had shown the cause; G3 to G6 are full routes of 30 to 100 iterations that ended with overflow, and G7 the stage that passed.
G1 ran after the first clock tree.
The nets between the strip and the south lanes, whose pins lie on the lanes' north edges within 200 um of the centre channel, had repeaters from placement in the centre channel between the north lanes, the only rows on their way, so the nets were drawn into the channel.
Its 72 Metal2 and 72 Metal4 tracks can't carry the south lanes' buses, which the plan sends over the north lanes on TopMetal1, and the router found no capacity there either:

::

   violation type: Vertical congestion
   	srcs: net:net11880
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (1152.0000, 1195.2000) - (1159.2000, 1202.4000) on Layer -

G2 moved the repeaters out of the channel, and the overflow stayed over the lanes with capacity 0.
The global router's source shows the cause: when a block has obstructions on the layer below the top routing layer, the router closes the top routing layer over it as well.
The lane's abstract obstructs Metal1 to Metal5, so TopMetal1 was shut over the whole lane.
G3 gave the router TopMetal2 at an adjustment of 1.0, which keeps it from every signal and leaves TopMetal1 open.

The remaining overflow lay at the crossing and in the die's 4.8 um west margin, where 14 nets of the down bus ran south beside ``u_lane2`` on Metal2 and Metal4, one more than the margin holds.
TopMetal1 over the lanes carried under 3% of its capacity.
With TopMetal2 in range the router takes TopMetal1 for a fat-via layer, since a TopVia2 pad is 1.9 um wide and the platform's TopMetal1 tracks are 2.28 um apart (over 0.8 of a pitch), and halves its tracks over the lanes' Metal5 obstruction.
TopMetal1 wires need 1.64 um width and 1.64 um spacing, so G6 put its tracks 3.28 um apart, and the rule no longer applies.
The top's strip is sparse and its channels hold few cells, so G7 gave every layer its full tracks in the top, where the lane keeps the platform's adjustments.
The final route has Metal2 at 18.6% of its capacity, Metal3 at 15.2% and TopMetal1 at 1.1%.

Repair on the global routes took setup at the slow corner from -2.873 ns to -0.080 ns (TNS -3.91 ns), the worst endpoints in ``rewrite_output``'s order queue.
Hold stayed at +0.131 ns slow and +0.074 ns fast.

Detailed route
--------------

The first pass took 1,389 s and left no violation after six stubborn-tile iterations (11,966, 10,308, 363, 45 and then 0).
It left 50 nets over the antenna limit, which the first round of repair mended with 78 diodes.
