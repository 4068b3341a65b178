Release 1.1 ECO
===============

Release 1.1 makes a write to a read-only register complete with ERROR.
It was built as a metal-only ECO on release 1.0's final top database from the top's spare cells (implementation chapter, Release 1.1 ECO), in four runs of the ECO stage on 4 threads.
Each started from the same database, the one that ``make`` rebuilds from release 1.0's RTL and scripts.

Patch
-----

Yosys mapped the patch cone onto the spare masters as five ``sg13g2_nand2_1`` and one ``sg13g2_inv_2`` (43.5 um2).
Of the 224 free spare logic cells of the top, the final mapping (run X4) used these:

.. list-table::
   :header-rows: 1

   * - patch cell
     - function
     - spare
     - place (um)
     - from the pins' centre (um)
   * - ``patch_0``
     - NAND of address bits 9:8 low and bit 10 inverted (not top space)
     - ``spare_17_nand2_0``
     - 1,249.4, 2,595.0
     - 88
   * - ``patch_1``
     - NAND of address bits 4 and 3
     - ``spare_24_nand2_1``
     - 1,253.8, 2,821.8
     - 182
   * - ``patch_2``
     - read-only address
     - ``spare_24_nand2_0``
     - 1,251.8, 2,821.8
     - 184
   * - ``patch_3``
     - not a refused write
     - ``spare_17_nand2_1``
     - 1,251.4, 2,595.0
     - 86
   * - ``patch_4``
     - NAND with address bit 11 inverted
     - ``spare_18_nand2_0``
     - 1,475.0, 2,595.0
     - 266
   * - ``patch_5``
     - the new net ``eco1_address_11_n_accepted`` to ``_0538_/B1`` and ``_0542_/C``
     - ``spare_17_inv_1``
     - 1,236.5, 2,606.3
     - 89

.. image:: eco1_patch.png
   :width: 500
   :alt: patch region of the routed top, new nets in green, the released nets read by the patch in cyan, spares used in yellow

Runs
----

X1 mapped the patch for the least total wire (1,764 um estimated) and put the NAND of address bits 3 and 4 at ``spare_18``, 360 um from bit 4's register.
The router finished with no violation, but ``check_antennas`` found ``lane_request_offset[4]`` over the limit at ``spare_18_nand2_0/A``, on the long Metal3 run before the net reaches its driver::

    Layer: Metal3
      Cumulative area ratio:  207.70
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

Two rounds of ``repair_antennas -jumper_only`` after the detailed route inserted no jumper, and the stage stopped, as it must, since a diode would add a cell.
The mapping now takes the assignment whose longest connection is shortest (250 um), then the least total wire (1,869 um).

X2 added a jumper repair on the global routes before the detailed route.
It found nothing to repair, but the router then began at 1,188 violations instead of about 100, so that repair was taken out again.

X3 kept the wires of the 104 trunk-rule clock nets through the router session.
Against release 1.0's DEF, 98 of them came back with shorter routes, the segments that the router drops from such nets read from disk (runs E1 and E2 of release 1.0).
Their wires are therefore taken off and drawn anew, as in the release's own final stage.

X4 is the final stage (commit ``082f45b``).
The router began at 95 violations and ended at none after 3 iterations, ``check_antennas`` found nothing, and no cell was added, moved, resized or removed (``filler_placement`` placed no fill).
``eco/rerouted_nets.py`` against release 1.0's DEF:

.. code-block:: text

   nets released 25293, after the ECO 25299
   new nets 6: eco1_10 eco1_11 eco1_12 eco1_13 eco1_14 eco1_address_11_n_accepted
   nets reconnected 12: lane_request_offset\[3\] lane_request_offset\[4\] net12664 spare_17_low_0 ...
   trunk-rule nets with new wires 4: clknet_3_6_0_clk clknet_4_14_0_clk clknet_6_47__leaf_clk clknet_6_56__leaf_clk
   other nets with new wires 0:
   nets missing 0:
   nets rerouted 22

Timing through the patch
------------------------

Worst paths through the two moved pins (``eco/patch_timing.tcl``, the flow's extraction at each corner):

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - release 1.0 (ns)
     - release 1.1 (ns)
     - path after the ECO
   * - slow
     - setup
     - +6.063
     - +3.606
     - ``address[8]`` to ``acknowledge``
   * - slow
     - hold
     - +1.069
     - +1.422
     - ``address[11]`` to ``response_error``
   * - fast
     - setup
     - +7.571
     - +6.780
     - ``address[8]`` to ``acknowledge``
   * - fast
     - hold
     - +0.375
     - +0.483
     - ``address[11]`` to ``response_error``

The flow's final timing of the whole top is unchanged by the ECO: setup +0.360 ns at slow, hold +0.052 ns at fast, as released.

Sign-off
--------

``signoff run signoff/reschen_raw_eco1.toml`` on X4 passed every check but ``record``, since ``runs/signoff.csv`` had no row for the new configuration yet, and the run with ``--record`` then gave SIGNOFF PASS and wrote those rows.
With them committed, ``signoff run signoff/reschen_raw_eco1.toml --release`` passed on the same files (32 checks, ``record`` 17 of 17).
``frozen`` passed all seven items (ports, pins, pin order, outline, placement, base layers and clock tree, 0 changes each) with 0 cells added, removed, resized or moved and 20 nets rerouted by its own count.
``equiv`` proved the layout against the synthesis of the patched RTL, and ``rtl`` against the patched RTL.
The mutants drawn on the patched RTL are caught as on release 1.0's (28 of 30 and 19 of 20), with the same three survivors, none of them in the bridge; no mutant was drawn in the changed lines.
Two more draws were run as a probe (``--only mutants --seed 2`` and ``--seed 3``), and neither drew a mutant in the changed lines either.
Seed 3 passes both bars (46 of 50 caught); its one survivor in the bridge holds the capture of the request's address and data open in every state (``register_bridge.sv`` line 107, unchanged from release 1.0), which changes nothing while the ``hclk`` side holds them through the request.
Seed 2 fails the bar of all modules, 25 of 30 caught, with survivors in the lane's ``block_compare``, ``lane_output``, ``pr4_detector`` and ``copy_store`` (a run-length comparison bit, the output's confirmation, an idle counter bit, a burst constant and a timer without reset), and 16 of 20 in control logic.
These are weaknesses of release 1.0's lane bench, outside the change, and are listed here without new tests.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (T21)
     - release 1.1 (X4)
   * - setup at slow (ns)
     - +0.338
     - +0.337
   * - hold at fast (ns)
     - +0.065
     - +0.064
   * - flat setup at slow, flat hold at fast (ns)
     - +0.381, +0.012
     - +0.380, +0.012
   * - IR drop
     - 0.12%
     - 0.12%
   * - wire length (um)
     - 1,972,016
     - 1,973,621
   * - placed cells, cell area (um2)
     - 26,386, 411,776
     - 26,386, 411,776
   * - power on the workload (mW)
     - 84.04
     - 84.04

Every own check passes on the ECO's top (``make eco-checks``): the trunk report (878 segments on Metal4 and Metal5 at 0.40 um or more, 271 pin escapes), the scan shift through all 20 chains, the four-state reset simulation on the patched RTL, its synthesis and the routed netlist, flat timing and the level checks.

Release run T24
---------------

``make signoff`` in a fresh clone of ``86e1911`` beside the checkout, 8 threads and an empty build folder, took 108 minutes and passed 12 of 12 steps.
Release 1.0's levels came out with DEF and netlists equal to T21's, and the ECO with a final DEF, netlist and patch mapping equal to X4's (the synthesis of the patched copy differs only in the source paths of its attributes).
``read_lane``, ``reschen_raw`` and ``reschen_raw_eco1`` gave SIGNOFF PASS with ``lock`` and the recorded figures compared, ``frozen`` passing, and the own checks passed on both tops.
