First synthesis and the equalizer size
======================================

The equalizer's tap count ``TAPS`` is the lane's main area lever, and was to be set after the first synthesis to come nearest the planned 17,000 lane cells.

The first synthesis of ``read_lane`` (Yosys with ``read_slang``, flat, mapped to the slow library, SRAMs as black boxes) gave 9,586 cells at ``TAPS`` = 5, of which 3,368 were the equalizer and 3,461 the copy store.
Unit synthesis of the equalizer gave 2,826 cells at 3 taps, 4,540 at 5 and 6,956 at 7 (ABC buffers included), so 7 taps is the setting nearest the plan.
The reference model and the generated cases follow the package constant, and were regenerated.

With ``TAPS`` = 7 the hierarchical ORFS synthesis (``make lane-synth``) gives:

.. list-table::
   :header-rows: 1

   * - count
     - ``read_lane``
     - ``reschen_raw`` own logic
   * - all cells
     - 15,492
     - 18,532
   * - buffers
     - 883
     - 2,003
   * - ties
     - 9
     - 15
   * - logic cells without buffers and ties
     - 14,600
     - 16,514

The lane stays below its planned 17,000 cells at the largest accepted tap count.
The specification therefore gives the lane's planned size as about 15,500 cells, with no padding and no cut function.
The top's own logic is above the planned 14,000 because the rewrite buffer keeps a 264-entry header queue, which the second review of the plan added.

Seven taps need a second pair of look-ahead, which adds one cycle to the verify budget (48 of 50 cycles).
The first stage of the equalizer keeps 2.32 ns of slack at 7 taps in the unit's slow-corner timing, so no third stage is needed.
