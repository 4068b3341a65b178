Hand-off
========

Reschen-RAW is handed to chip integration as the hard block ``reschen_raw``, which contains four instances of the hardened lane ``read_lane`` and two 512x64 SRAMs of its own.
``make handoff`` collects the views of both routed levels in ``build/handoff``, one folder a level, and adds timing reports, constraints that stand alone, the scan chains and a manifest.
Its prerequisites are the final databases, GDS and routed views of both levels, which ``make`` builds first where they are missing or out of date.
The top is release 1.1's, the ECO's layout in ``build/eco1``, by default; ``make handoff HANDOFF_RELEASE=1.0`` hands off release 1.0's top instead.
The lane is the same in both releases, and the manifest names the release whose top it holds.
Release 2.0, the 125 MHz grade, has levels of its own, and ``make grade-handoff`` collects them in the same form in ``build/g125/build/handoff``, with every constraint and timing report at 8.0 ns.

Unless a figure names another run, the figures of this manual come from the hand-off scripts on the databases of the release run T21 (``make signoff`` in a fresh clone of ``15e8ab6``), whose records are in ``runs/``.
The lane of T21 is run R6.

Views
-----

Every file of a level is named after the level (``LEVEL`` is ``read_lane`` or ``reschen_raw``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use
   * - ``LEVEL.odb``, ``LEVEL.def``
     - the final routed database of the flow and its DEF
     - layout, ECO
   * - ``LEVEL.gds``
     - the layout, in the top's file with the lanes' and the SRAMs' layouts merged, so that it is the whole block
     - DRC, LVS, tape-out
   * - ``LEVEL.v``
     - netlist without fill, decap cells and antenna diodes
     - simulation, equivalence, test
   * - ``LEVEL.physical.v``
     - netlist with every cell, fill and antenna diodes included
     - timing with the SPEF files
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extracted parasitics at each corner
     - timing
   * - ``LEVEL.lef``
     - abstract
     - placement at the level above
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model with the level's clock insertion
     - timing at the level above
   * - ``LEVEL.MODE.CORNER.sdc``
     - constraints of one mode at one corner, resolved
     - timing
   * - ``LEVEL.chains.stil``
     - scan chains as STIL scan structures
     - test pattern generation
   * - ``LEVEL.trunks.rpt``
     - every clock trunk segment with its layer, width and length
     - clock routing rule
   * - ``timing/VIEW.MODE.CORNER.rpt``
     - timing reports, ``VIEW`` being ``read_lane``, ``reschen_raw`` or ``flat``
     - review
   * - ``sdc_check.rpt``
     - slack of each resolved SDC against the project's constraints
     - review
   * - ``MANIFEST``
     - every file with its size and SHA-256, the commit and the run
     - delivery

The netlists carry no supply pins, and the supply connections are in the DEF and the GDS.
The SPEF files name the antenna diodes, and a timer that reads them with ``LEVEL.v`` drops the parasitics of every net that has a diode, so timing must read ``LEVEL.physical.v``.
On the lane of T21 that omission lowers the hold slack at slow from +0.100 ns to +0.015 ns at an SRAM data input.

The lane's Liberty views are written one corner a session, because a session with several corners gives the fast view the slow delays.
Their clock arrival includes the lane's own clock tree, and they are written without a driving cell on ``clk`` and with a zero slew there, so the top's tree drives the pin.
The lane's abstract obstructs Metal1 to Metal5 over the whole lane, except a 1 um band of Metal3 and Metal4 along the edges for pin access, and obstructs nothing on TopMetal1 but its own supply straps, so the top routes over the lanes on TopMetal1.

Corners, modes and derates
--------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAM
     - parasitics
     - timed for
   * - ``slow``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - maximum RC, the nominal extraction with capacitance x 1.12
     - setup and hold
   * - ``typ``
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
     - reference only
   * - ``fast``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - minimum RC, the nominal extraction with capacitance x 0.88
     - hold

The SRAM has no fast view at -40 C, so its -55 C view is used.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk`` (top only)
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 8.695 ns
     - 20 ns
     - 0, 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1, 1

Every SDC of the hand-off carries the long-life derates, which include 5% of on-chip variation.

.. list-table::
   :header-rows: 1

   * - derate
     - early
     - late
   * - cell delay, data
     - 0.95
     - 1.11
   * - cell delay, clock path
     - 0.92
     - 1.14
   * - net delay
     - 0.95
     - 1.05

Setup uncertainty is 0.26 ns on ``clk`` and 0.6 ns on ``hclk``, and hold uncertainty 0.05 ns on both.
The transition limits are 0.9 ns on data and 0.5 ns on clock paths.
The top's constraints also set the kit's fanout limit of 8 on the whole design (``set_max_fanout 8 [current_design]``), because the lane's Liberty view gives the lane's outputs no limit of their own (design review, finding F10).

Constraints
-----------

The project's constraints (``constraints/LEVEL.MODE.sdc``) count every port budget from the mean clock arrival at the level's registers, through the sign-off tool's helper, and take the derates from the long-life platform.
Neither is available to an integrator, so ``flow/scripts/handoff_sdc.tcl`` reads them in OpenROAD on the routed database with one corner's parasitics, as sign-off reads them, and writes them back with ``write_sdc``.
Each port delay then refers to the clock pin of the register nearest the mean arrival (``-reference_pin``), and the derates, uncertainty, transition limits and the top's fanout limit are written out.
The register nearest the mean can differ between corners, so there is one file per mode and corner.
A file must be used at its own corner.

The exceptions are those of the project's constraints, and the reason for each is given there and in the implementation chapter.
Every file begins with a comment that names the script, the constraints it was resolved from and the corner.

Each written file is then read alone in a fresh OpenSTA session on ``LEVEL.physical.v`` and the SPEF of its corner, from the hand-off folder, with no other file sourced.
``make handoff`` stops unless the setup and hold WNS and TNS and the worst slack of every path group equal those of the project's constraints to 1 fs.
On T21 all 114 figures of the 12 files were equal (``sdc_check.rpt``), among them setup at slow +0.267416 ns for the lane and +0.337511 ns for the top.

Timing reports
--------------

``flow/scripts/timing_report.tcl`` times each view in each mode and corner in an OpenSTA session of its own, with propagated clocks, on-chip variation and recovery, removal and clock-gating checks.

.. list-table::
   :header-rows: 1

   * - view
     - netlist
     - constraints
   * - ``read_lane``
     - ``read_lane.physical.v``
     - the resolved file of the mode and corner
   * - ``reschen_raw``
     - ``reschen_raw.physical.v``, lanes by their Liberty view
     - the resolved file of the mode and corner
   * - ``flat``
     - both physical netlists, the top's SPEF and the lane's SPEF in each lane
     - ``constraints/reschen_raw.MODE.sdc``, read as the flat timing check reads it

Setup is reported at ``slow`` and ``typ``, and hold at every corner.
A report gives the derates, uncertainty and transition limits in force as the session writes them back, the WNS, TNS and number of violating endpoints, the worst path of every path group and of every pair of clocks in full (clock expanded, with slew, load, input pins, nets and fanout), and the slew, load and fanout checks with their worst pins and every violator.
The fanout check counts antenna diodes as loads, which sign-off does not, so every pin over the fanout limit is counted again without them.
On T21 the diodes put 1 pin of the lane, 6 of the top and 10 of the flat view over the limit of 8, and without them no pin is over it.
No lane output drives more than 8 loads in the top.
The reports are views for integration and are not a sign-off.

.. list-table:: timing in ``func`` on T21
   :header-rows: 1

   * - view
     - setup, slow
     - hold, slow
     - hold, fast
     - setup, typ
     - hold, typ
   * - ``read_lane``
     - +0.267 ns
     - +0.100 ns
     - +0.008 ns
     - +0.917 ns
     - +0.052 ns
   * - ``reschen_raw``
     - +0.338 ns
     - +0.259 ns
     - +0.056 ns
     - +2.107 ns
     - +0.146 ns
   * - ``flat``
     - +0.381 ns
     - +0.119 ns
     - +0.012 ns
     - +2.108 ns
     - +0.062 ns

TNS is 0 in every report, and ``shift`` keeps at least +14.789 ns of setup and the hold slack of ``func``.
No pin is over a slew or load limit in any view.
The worst hold path at fast runs from the register ``down_data[59]`` to the SRAM data input ``u_store/g_bank[1].u_sram/u_macro/A_DIN[59]`` in the lane and in ``u_lane3`` flat, and from ``fmt_last`` to ``u_write_distributor/hold_last`` at the top.
The flow's parasitics at fast give less hold slack than sign-off's own extraction, which T21's sign-off put at +0.019 ns for the lane and +0.065 ns for the top.
At slow and typical the two agree within 3 fs.

``make handoff-record`` writes ``runs/handoff_timing.txt``, a short excerpt of the reports made by ``flow/scripts/timing_excerpt.py``, and the manifest as ``runs/handoff_manifest.txt``.

The lane in the top
-------------------

The four lanes form a 2x2 cluster in the south of the die (2,052.48 x 3,284.82 um), so that every lane's east corridor and clock pin face the centre channel.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left corner
     - scan chains
   * - ``u_lane0``
     - R0
     - (4.80, 15.12) um
     - 0 to 3
   * - ``u_lane1``
     - MY
     - (1,043.52, 15.12) um
     - 4 to 7
   * - ``u_lane2``
     - R0
     - (4.80, 1,073.52) um
     - 8 to 11
   * - ``u_lane3``
     - MY
     - (1,043.52, 1,073.52) um
     - 12 to 15

A lane is 1,004.16 x 1,024.38 um.
The channels are 34.56 um between the columns and 34.02 um between the rows, and the south lanes stand 15.12 um above the die's edge, which leaves two rows for the sample ports' buffers.

.. list-table:: lane pins
   :header-rows: 1

   * - pins
     - edge, in R0
     - layer
   * - ``adc_valid``, ``adc_data[11:0]``
     - south, over the corridor
     - Metal4
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``wc_valid``, ``wc_kind[1:0]``, ``wc_data[63:0]``, ``vf_ready``, ``vf_valid``, ``vf_kind[1:0]``, ``vf_data[31:0]``
     - north, over the corridor, in this order
     - Metal4
   * - ``clk``
     - east, at mid-height (511.98 um)
     - Metal3
   * - ``VDD``, ``VSS``
     - 13 straps each across the lane
     - TopMetal1

The top drives each lane's ``clk`` from a ``sg13g2_buf_16`` beside the pin (``u_laneN_clock_buffer``), at the end of a trunk of ``sg13g2_buf_16`` that runs down the centre channel.
Behind the pin the lane's own tree reaches its registers after a mean of 1.289 ns at slow, 0.818 ns at typical and 0.555 ns at fast (its routed views, run R6).
The top balances its own registers against the lanes' registers with a chain of ``sg13g2_buf_2`` at the root of their tree.
After routing, the lanes' registers of T21 are clocked 0.068 to 0.075 ns ahead of the top's at slow and 0.007 to 0.013 ns after them at fast, within the level check's bar of 0.26 ns.

.. list-table:: clock arrival in ``func``, T21's level check
   :header-rows: 1

   * - quantity
     - slow
     - fast
   * - the top's arrival at the lane ``clk`` pins
     - 1.406 to 1.413 ns
     - 0.582 to 0.588 ns
   * - pin and the lane's insertion, against the lane's registers timed flat
     - -0.026 to -0.024 ns
     - -0.006 to -0.004 ns
   * - the lanes' registers against the top's registers (2.770 ns and 1.130 ns)
     - -0.075 to -0.068 ns
     - +0.007 to +0.013 ns

The lane's supply pins are its TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um with ``VSS`` and ``VDD`` 37.8 um apart.
The top's TopMetal2 straps (4.0 um, pitch 75.6 um) cross every lane and join its TopMetal1 straps by vias, and the top's grid places nothing else over a lane.
The top's own TopMetal1 straps stop at the lanes' edges, and a ``VDD`` and ``VSS`` pair up the centre channel ties the parts of the grid together.

Scan
----

Every register is a scan flop (``sg13g2_sdfrbpq_1`` or ``_2``), and a chain holds registers of one clock only.
The spare flops are on no chain.
While shifting, ``scan_en`` and ``test_mode`` are 1, and ``rst_n`` and ``hresetn`` are held at 1.
``scan_en`` selects the scan path and opens every clock gate, and ``test_mode`` bypasses the reset synchronizers, so every register's reset comes straight from its reset port.
The chains are stitched after placement: the registers of a clock are sorted south to north into equal bands, one band a chain, and each band is walked as a serpentine in 20 um strips, with a synchronizer's second stage right after its first.
Every lane chain ends on a register whose value follows from the reset alone, so ``scan_out`` is known in functional mode.
A top chain ends on its last register with a reset.
The order of every register is in ``LEVEL.chains.stil``, written from the hand-off netlist by ``flow/scripts/scan_chains.py`` with the tracer of the scan shift check, which stops on a broken, branching or mixed-clock chain.
No chain is inverted.

.. list-table:: ``read_lane`` chains of T21
   :header-rows: 1

   * - chain
     - clock
     - registers
     - first register
     - last register
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk``
     - 542
     - ``u_input/sample_odd[4]``
     - ``u_store/g_time[56].value[4]``
   * - ``scan_in[1]`` to ``scan_out[1]``
     - ``clk``
     - 542
     - ``u_equalizer/history[18]``
     - ``u_store/tick[11]``
   * - ``scan_in[2]`` to ``scan_out[2]``
     - ``clk``
     - 542
     - ``u_store/g_time[41].value[1]``
     - ``u_store/g_time[16].value[0]``
   * - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk``
     - 541
     - ``u_store/g_time[38].value[5]``
     - ``u_detector_even/survivor_one[0]``

.. list-table:: ``reschen_raw`` chains of T21
   :header-rows: 1

   * - chains
     - clock
     - registers
     - contents
   * - ``scan_in[4N+3:4N]`` to ``scan_out[4N+3:4N]``
     - ``clk``
     - 542, 542, 542, 541
     - lane N's chains 0 to 3 (N = 0 to 3)
   * - ``scan_in[16]`` to ``scan_out[16]``
     - ``clk``
     - 1,002
     - the top's registers, from ``u_write_distributor/copies_held[19]`` to ``u_rewrite_buffer/phase[0]``
   * - ``scan_in[17]`` to ``scan_out[17]``
     - ``clk``
     - 1,002
     - from ``u_register_bridge/response_data[27]`` to ``u_rewrite_output/prefetch_count[1]``
   * - ``scan_in[18]`` to ``scan_out[18]``
     - ``clk``
     - 1,002
     - from ``u_rewrite_buffer/low_half[19]`` to ``u_rewrite_output/ring_read_pointer[1]``
   * - ``scan_in[19]`` to ``scan_out[19]``
     - ``hclk``
     - 81
     - from ``u_ahb_slave/ahb_hrdata[11]`` to ``u_ahb_slave/ahb_hreadyout``

The longest chain holds 1,002 registers, so a full load takes 1,002 shift cycles, 40.08 us at 25 MHz.

Clocks
------

The lane has 71 clock gates (``sg13g2_slgcp_1``, behind the ``clock_gate`` wrapper), each with a subtree of its own under ``clk``.
The top has none.
The lane's tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` in clusters of at most 8 sinks within 60 um and a buffer every 100 um, and the top's with a buffer every 250 um, so no clock net drives more than 8 loads.
Each SRAM's clock pin has its own ``sg13g2_buf_4``, fed from an earlier level of the tree, so that the SRAM is clocked ahead of the registers that feed it (0.7 ns planned in the lane, 0.51 ns at the top) and its long hold times are met without delay cells.

A trunk is every clock net whose loads are all clock buffers, antenna diodes aside, which is every net above the leaf level, the gated subtrees included.
Trunks carry the non-default rule ``CLOCK_TRUNK``, Metal4 and Metal5 at 0.40 um width and 0.42 um spacing, twice the minimum.
A segment below Metal4 is accepted only within 20 um of one of its net's own pins, as an escape to the cells' Metal1 pins, and the trunk report fails on any other.

.. list-table:: trunk reports of T21
   :header-rows: 1

   * - level
     - trunk nets
     - Metal4
     - Metal5
     - pin escapes on Metal2 and Metal3
   * - ``read_lane``
     - 227
     - 457 segments, 8,629.2 um
     - 325 segments, 10,144.1 um
     - 541 segments, 1,621.3 um
   * - ``reschen_raw``
     - 104
     - 482 segments, 18,410.2 um
     - 395 segments, 15,324.1 um
     - 272 segments, 667.9 um

Every trunk segment on Metal4 and Metal5 is 0.40 um wide or wider at both levels.

Power grid
----------

Both levels have Metal1 rails on every row, 0.44 um wide, and Metal5 straps 2.0 um wide at 20 um over each SRAM's Metal4 supply pins.
The lane's rails reach its TopMetal1 straps through stacked vias, and the lane has no Metal4 strap, so the trunks have Metal4 and Metal5 to themselves over the logic.
The top's supply pins are its TopMetal2 straps, which carry power only, and a ``VDD`` pin on TopMetal2 in the die's margin below the core (1.5 to 5.5 um), which feeds the rows under the south lanes.

The specification's static drop of 3% per rail is shared as 1.5% in each level, since the drops of the levels add.

.. list-table:: static IR drop, T21's sign-off
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
   * - ``read_lane``
     - 0.061% (0.731 mV)
     - 0.064% (0.765 mV)
   * - ``reschen_raw``
     - 0.117% (1.40 mV)
     - 0.080% (0.956 mV)

Spare cells and ECO
-------------------

Both levels contain groups of spare cells for metal-only ECOs, 17 groups in the lane and 28 at the top on T21.
A group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_2``, one ``sg13g2_mux2_1``, one ``sg13g2_buf_2`` and one scan flop ``sg13g2_sdfrbpq_1``, named ``spare_NN_KIND_I`` after the group, the kind and the index (``spare_03_nor2_1``, for example).
Every input is tied low by the cells ``spare_NN_tie_I`` (``sg13g2_tielo``) on the nets ``spare_NN_low_I``, and the flop is clocked by ``clk`` and held in reset.
The spare gates, the tie cells and the tie nets are ``dont_touch``, while the flop is not.
No spare cell is in use on T21.
Both hand-off netlists contain the spares, since they are logic cells.
Their placement and area are given in the section Spare cells of the implementation chapter.

A metal-only ECO finds a group by the prefix ``spare_NN_``, clears ``dont_touch`` on the cells that it takes, and moves their inputs from the tie nets to its own nets.
The nets that it changes are then routed again by increment, as the scripted ECO stage below routes the nets of its own changes.

The final stage of the top ends with a scripted ECO on the routed database, ``flow/scripts/route_eco.tcl``, which ``make top-final`` runs with ``ROUTE_ECO=1`` and its design repair off (``ROUTE_ECO_DESIGN=0``).
It reads the final database with the slow and fast extraction, takes the fill out, repairs hold with a margin of 0.03 ns and setup by sizing alone, and legalizes with every unchanged cell locked, so that only new and resized cells move.
It then takes the wires off every net whose cells or pins changed, and off the trunk-rule clock nets, routes them by increment and in detail, puts the fill back and repairs antennas.
The stage then joins the centre channel's ``VDD`` strap (``grid_bridge.tcl``), and finish and extraction are run again on the result.
In T21 it inserted one hold buffer, which changed 1 cell and 2 nets, and the flow's hold slack at fast went from -0.009 ns before it (at ``u_write_distributor/copies_held[19]``) to +0.052 ns on the final extraction.

``flow/scripts/timing_eco.tcl`` (``make top-timing-eco``) repairs slew, load and setup on the final extraction and reroutes the changed nets by increment.
It is a trial outside the flow, and it rewrites ``detail_route.odb``.

Building the hand-off
---------------------

``make handoff`` needs the final databases, GDS and routed views of both levels and runs the trunk reports first.
``HANDOFF_RUN`` names the run in the manifest (``local`` by default), and ``HANDOFF_JOBS`` sessions run at a time (4), each on one thread.
The hand-off of T21 holds 59 files of 419,687,197 bytes in all.

The target checks that each GDS has its level as its only top cell, that the top's file draws ``read_lane`` and the SRAM, and that no cell is empty but the SRAM's own empty bit-array cells.
The manifest names the commit (``git rev-parse HEAD``), whether the tree was clean and the release, and lists every file with its size and SHA-256.
That of T21 names ``15e8ab6`` with a clean tree.

Not checked and open
--------------------

* Antennas are signed off by the sign-off command's antenna check, which passes at both levels on T21. The top's check leaves out the lanes' input pins, because the lane's abstract gives no gate area. A copy of the kit's deck made strict is not part of the project's checks and was not run on T21 (implementation chapter, section Not covered yet).
* The STIL file has been read by no test tool. Its chains are checked by the tracer alone, and the same chains by the scan shift simulation of the routed netlists.
* The top's abstract and Liberty views are written by OpenROAD as they are and are not used or checked by any step of the project.
* The hand-off timing at fast rests on the flow's scaled extraction, not on sign-off's, and gives 9 to 11 ps less hold slack on T21.
