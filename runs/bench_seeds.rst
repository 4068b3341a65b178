Seed sweeps B1 and B2
=====================

Both sweeps ran every bench run over seeds 1 to 32 with ``tb/run_seeds.sh`` (384 runs, eight jobs, about 50 s), B1 on the RTL of commit ``9af2420`` with the bench of ``c96f725``, and B2 on the RTL of ``11a3b55``, which fixes finding F8 of the design review.
``equalizer`` was also run over seeds 33 to 40 on both.

.. list-table::
   :header-rows: 1

   * - run
     - B1, failing seeds
     - B2, failing seeds
   * - ``equalizer``
     - 2, 4, 8, 9, 11, 12, 14, 20, 26, 29, 31 (and 33, 34, 37, 38, 39)
     - none
   * - ``framing``
     - 4, 19, 23, 24, 27
     - none
   * - ``resets``
     - 12, 20
     - none
   * - ``ahbreset``
     - 2, 22
     - none
   * - the other eight runs
     - none
     - none

Every failure of B1 first reported a header with 127 errored bytes and a burst of 127, either as an unexpected header or in place of the expected verdict of the same or a neighbouring ID:

.. code-block:: text

   equalizer_2:  ERROR cycle 21514: header of lane 3: expected id 0136 data 0000000000000202 last 0, seen id 0136 data 0000000000007f7f last 0
   framing_4:    ERROR cycle 10991: unexpected header: lane 1 id 0128 data 0000000000007f7f last 0
   resets_12:    ERROR cycle 15583: header of lane 0: expected id 0117 data 0000000000000606 last 0, seen id 0117 data 0000000000007f7f last 0
   ahbreset_2:   ERROR cycle 4206: header of lane 0: expected id 0104 data 0000000000000303 last 0, seen id 0103 data 0000000000007f7f last 0

Seed 9 of ``equalizer`` had been traced to a block started by a false comma among the first bits of a track, formed from the previous track's state in the equalizer's delay line, the detectors and the comma window.
The other failures were not traced one by one.

B2 starts every track in the lane as after a channel reset and counts a comma only with all ten of its bits from the track (interface chapter, Framing and Equalizer and detector).
Every run passed for every seed, and the twelve runs with their own seeds passed as before, with a worst verify latency of 47 cycles.
The reference model, changed in the same way, gives the same cases as before.
