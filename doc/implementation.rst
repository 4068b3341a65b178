Implementation
==============

Reschen-RAW is built at two levels on IHP SG13G2.
The lane, ``read_lane``, is hardened once and placed four times in the top, ``reschen_raw``, as a hard macro with its own abstract and timing view.
Both levels are synthesized by OpenROAD-flow-scripts and then floorplanned, scanned, given a power grid and placed by the team's own OpenROAD scripts in ``flow/scripts``.
Every stage reads a long-life copy of the kit's platform and the constraints in ``constraints``, and writes its database to ``build/flow/LEVEL``.
This manual covers the lane from synthesis to GDS and the top up to detailed placement.

Long-life platform
------------------

``flow/platform/make_platform.py`` copies the kit's platform to ``build/platform/ihp-sg13g2-longlife`` at build time and changes only the copy.

.. list-table::
   :header-rows: 1

   * - file of the copy
     - change
   * - standard-cell and 512x64 SRAM Liberty, all corners
     - every ``max_transition`` at most 0.9 ns, and 0.5 ns on pins marked ``clock``
   * - 512x64 SRAM Liberty
     - the output load limit ``6.4e-14`` becomes 0.064 pF
   * - technology LEF
     - non-default rule ``CLOCK_TRUNK``: Metal4 and Metal5 at 0.40 um width and 0.42 um spacing
   * - ``make_tracks.tcl``
     - Metal1 to Metal5 tracks at 0.48 um in x and 0.42 um in y
   * - ``fastroute.tcl``
     - global-route adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 above, and clock nets above the leaf level on Metal4 and Metal5 only

The SRAM views state their output load limit in farads against a picofarad unit, which stops the resizer.
The copy takes the top of the view's own load tables instead.
Note that the kit's unchanged view still carries the old figure wherever a tool reads the kit directly.

The trunk rule is twice the minimum width and spacing of Metal4 and Metal5.
``set_routing_layers -clock Metal4-Metal5`` applies to clock nets that do not drive registers directly, so leaf nets keep the signal layers.
The rule is assigned to the trunk nets when the clock tree is built, which is a later stage than this manual covers.

The script also writes ``build/platform/longlife.sdc``, which every mode's SDC sources right after its clocks.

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

The late cell derate of 1.11 is the 5% on-chip variation plus the 6% ageing derate for setup, and the clock path adds 3% early and late for hold.
The fragment also sets the transition limits, 0.9 ns on the design and 0.5 ns on every clock path.

Constraints
-----------

There is one SDC per level and mode, arranged by clock and then by interface.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 8.695 ns
     - 20 ns
     - 0, 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1, 1

Setup uncertainty is 0.26 ns on ``clk`` and 0.6 ns on ``hclk``, and hold uncertainty 0.05 ns on both.
Every input is driven by ``sg13g2_buf_4`` and every output carries 20 fF.
Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), so they follow the tree once it is built.

.. list-table:: top budgets in ``func``
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``adcN_valid``, ``adcN_data``
     - ``clk``
     - 4.4 ns
     -
   * - ``fmt_*``, ``rw_*``
     - ``clk``
     - 3.5 ns
     - 3.5 ns
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 8.0 ns
     - 9.0 ns
   * - ``scan_in``, ``scan_out`` 0 to 18
     - ``clk``
     - 3.5 ns
     - 3.5 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 3.5 ns
     - 3.5 ns

Every lane port is registered at the pin, so the lane's own part of a port path is one buffer, the wire to the port register and its setup time on the input side, and a clock-to-output and one buffer on the output side.
At the slow corner with the aged derates that is about 0.6 ns for an input and 0.9 to 1.0 ns for an output.
The lane is given 2.2 ns beside the 0.26 ns uncertainty, twice its need, and the top the remaining 6.5 ns (8.695 - 0.26 - 2.2 rounded up to the nearest budget the lane meets).
The lane's SDC therefore sets 6.5 ns on every input and output in ``func``, ``rst_n`` included, because the top drives it from its own reset synchronizer.
In ``shift`` every port of either level has 16 ns, which leaves the tester and the neighbouring level 24 ns of the 40 ns cycle.

The exceptions are few and each has its reason written above it in the SDC.

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - ``set_max_delay 8.695 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n``
     - ``func``
     - asynchronous reset into the first stage of the reset synchronizers
   * - the same pair between ``hclk`` and ``clk``, both ways
     - ``func``
     - every such path is in ``register_bridge``, where a ``sync_2ff`` carries each flag and the data is held for at least two cycles of the receiving clock
   * - the same pair at 40 ns
     - ``shift``
     - the crossings above, and ``hresetn`` through the bypass of the bridge's ``clk``-side reset synchronizer, with both resets held while shifting

There are no clock groups and no full false paths.
``rst_n`` also carries an input delay of 0 ns in ``clk`` so that the bound has a start point and ``check_setup`` stays clean.

Synthesis
---------

Each level is synthesized by OpenROAD-flow-scripts with the settings of ``flow/LEVEL/config.mk``: the Yosys ``read_slang`` front end on ``rtl/*.sv`` with the package first, ``SYNTH_HIERARCHICAL = 1``, ``ABC_AREA = 1`` and mapping against the slow corner at 8.695 ns.
The first floorplan stage removes ABC's buffers (``REMOVE_ABC_BUFFERS = 1``) and gives every tie-off its own tie cell.
At the top the lane is a black box with the lane's abstract LEF and Liberty view.

Lane floorplan
--------------

The lane is near square for die cost and is sized from its synthesized netlist, with every flop counted at the area of its scan twin and the spare cells added.
The figures below are those of the release run T21.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, scan area, with 2,653 um2 of spare cells
     - 260,419 um2
   * - two SRAMs (784.48 x 191.34 um)
     - 300,205 um2
   * - core at 56%
     - (260,419 + 300,205) / 0.56 = 1,001,114 um2
   * - core width, the square root held to the corridor's 200 um and rounded up to the 0.48 um site
     - 994.56 um
   * - core height, the area over the width rounded up to the 3.78 um row
     - 1,009.26 um (267 rows)
   * - margins, die to core
     - 4.80 um in x, 7.56 um (two rows) in y
   * - die
     - 1,004.16 x 1,024.38 um (1,028,641 um2, against the goal of 1,038,000 um2)
   * - east corridor, core width less SRAM and keep-out
     - 994.56 - 784.48 - 10 = 200.08 um

The width rule keeps the corridor between 150 um and 200 um, so a larger netlist makes the lane taller, up to 1.2 times its width, and a smaller one narrows the corridor first.
With the current RTL (about 15,600 cells before placement) the lane is smaller than the 1,000 x 1,200 um of the plan, and the top shrinks with it.
The top's outline follows from the lane's width and the 1.6:1 ratio, so the lane's extra 11.34 um of height in T21 only narrowed the top's strip, and the top's die stayed at 2,052.48 x 3,284.82 um (6,742,030 um2, against the goal of 6,880,000 um2).

The SRAM whose instance name sorts first lies along the south edge, mirrored (``MX``) so that its pins face north, and the other along the north edge (``R0``) with its pins facing south.
Both are flush with the core's west edge.
Rows are cut at the SRAMs with a 10 um keep-out on every side, which leaves room at the pin edge for the read registers and for pin access.
The 64 read registers of each ``sram_512x64`` (``read_data``, found from the nets of ``A_DOUT``) are moved to the first row past the keep-out, under their own pins, after global placement, and legalized from there.

.. list-table:: lane pins
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``adc_valid``, ``adc_data``
     - south
     - Metal4
     - spread over the corridor
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``wc_*``, ``vf_*``
     - north
     - Metal4
     - spread over the corridor in this order, buses by bit
   * - ``clk``
     - east
     - Metal3
     - mid-height

Lane power grid
---------------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - rails on every row
     - 0.44 um
     - 3.78 um
   * - Metal5
     - straps across each SRAM's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
     - 2.0 um
     - 20 um
   * - TopMetal1
     - vertical straps, the lane's supply pins
     - 2.2 um
     - 75.6 um, ``VSS`` and ``VDD`` 37.8 um apart

The Metal5 straps lie only over the SRAMs, and there is no Metal4 strap anywhere, so the double-width clock trunks have both layers to themselves over the logic band.
The rails reach TopMetal1 through stacked vias, which stand in columns under the TopMetal1 straps and leave 33 um of Metal4 free between a ``VSS`` and a ``VDD`` column for the vertical trunks.
A VDD and VSS pair every 75.6 um also leaves the top 27 free TopMetal1 tracks per pitch for its signals over the lane.

Top floorplan
-------------

The top is built around the lane cluster.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core width, two lanes and the centre channel
     - 2 x 1004.16 + 34.56 = 2042.88 um
   * - die width, with 4.80 um margins
     - 2052.48 um
   * - die height, 1.6 times the width, in whole rows
     - 3284.82 um
   * - channels, 35 um at most, on the site and row grids
     - 34.56 um between the columns, 34.02 um between the rows
   * - south lanes above the core edge, two rows
     - 7.56 um, 15.12 um from the die's south edge
   * - north strip, north lanes to the die's north edge
     - about 1,200 um

``u_lane0`` and ``u_lane2`` form the west column (``R0``) and ``u_lane1`` and ``u_lane3`` the east column (``MY``), so that every corridor and every lane clock pin faces the centre channel.
The two SRAMs of ``rewrite_buffer`` lie side by side along the north edge from the west corner, ``R0`` with their pins facing south, 20 um apart.
They keep a 10 um keep-out, and the lanes a 2 um keep-out, both as placement blockages, because the rows are cut at the macros themselves so that the two south rows survive.
The 1.6:1 outline leaves the strip sparsely used (the top's own cells fill about 15% of its rows), since the lanes came out smaller than planned while the outline ratio is a target of the specification.

.. list-table:: top pins
   :header-rows: 1

   * - ports
     - edge
     - position
   * - ``fmt_*``, ``rw_*``
     - west, Metal3
     - between the strip's south end and the SRAMs
   * - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``ahb_*``
     - north, Metal4
     - east of the SRAMs, in this order
   * - ``adc0_*``
     - south, Metal4
     - under ``u_lane0``'s corridor
   * - ``adc1_*``
     - south, Metal4
     - under ``u_lane1``'s corridor
   * - ``adc2_*``, ``adc3_*``
     - south, Metal4
     - at the foot of the centre channel, from where they rise to the north lanes

About 110 of the top's nets run through the centre channel between the north lanes on Metal2 and Metal4 and fan out into the strip at the north lanes' north edge, and some of them into the crossing of the channels.
Rows within 10 um of the channel's sides (``MOUTH_MARGIN``) take no cells for 18.9 um above the north lanes (``MOUTH_DEPTH``, five rows) and 7.56 um below them (``CROSSING_DEPTH``), as placement blockages: in run T1 the detailed router left 60 violations at the north mouth, among the first rows' cells and seven buffers of the design repair, and 10 at the crossing; in run T2, with the blockages, none was left at either place.

The lane abstract obstructs Metal1 to Metal5 over the whole lane (Metal3 and Metal4 leave a 1 um band at the edges for pin access) and nothing on TopMetal1 but its straps, which are its pins.
The top can therefore route over the lanes on TopMetal1 between those straps.

Top power grid
--------------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - rails on the top's rows
     - 0.44 um
     - 3.78 um
   * - TopMetal1
     - vertical straps outside the lanes, and one pair up the centre channel
     - 2.2 um
     - 75.6 um
   * - TopMetal2
     - horizontal straps, power only, the top's supply pins
     - 4.0 um
     - 75.6 um
   * - Metal5
     - straps across each SRAM's Metal4 supply pins
     - 2.0 um
     - 20 um
   * - TopMetal2
     - one VDD supply pin in the die's margin below the core, 1.5 to 5.5 um
     - 4.0 um
     - one

Each lane is joined from TopMetal2 by a macro grid that holds only ``add_pdn_connect`` between TopMetal2 and the lane's TopMetal1 pins.
The two rows below the south lanes (7.56 to 15.12 um) hold the south inputs' port buffers from run T10 on. The VDD rail between them has its via stacks up to the TopMetal1 straps, but the straps' pieces there end at the lanes, below the first TopMetal2 VDD stripe, so the rail drew its current from the centre channel's pair alone: sign-off read 2.35% of VDD drop on T10 at the band's east end (``wire13832``), the voltage falling all along the rail from the centre.
``top_grid.tcl`` therefore adds a VDD supply pin on TopMetal2 across the die's margin below the core (1.5 to 5.5 um, 2.5 um from the VSS stripe over the band) and draws each of the band's 27 VDD strap pieces down to it on TopMetal1, with a TopMetal1 to TopMetal2 via.
Its first form, a Metal5 VDD bar along the band over the rail's via stacks (run T11's first try), left the detailed router on one tile of its iteration 4 for over 50 minutes, where T9's router had spent 12 s on the whole iteration; it was taken out, and the run was not continued.
pdngen draws the core's TopMetal1 straps across the whole core, so the grid script cuts them at the lanes and removes their vias there, leaving the lanes' TopMetal1 to their own straps and the top's signals.
Because the straps stop at the lanes, the rows between the lane rows and the north strip would otherwise hang on TopMetal2 alone, which ``check_power_grid`` does not accept as one piece, so a ``VDD`` and ``VSS`` pair runs the full height of the centre channel and ties every part of the grid together in metal.
The pair's first strap is centred 3.8 um west of the channel's centre line (from run T3 on), where the regular straps already put a VSS strap at 1,024.3 um; pdngen then draws the pair's VDD strap in four pieces, broken at the crossing and at the north mouth and ending below the strip, so that VDD falls into three parts: the strip, the north lanes' band and the south lanes' band (sign-off's grid check on run T4: 2,000 pins and shapes cut off; its LVS: VDD in three pieces).
``grid_bridge.tcl`` therefore joins the pieces on the routed database, in the final stage after the ECO: TopMetal1 rectangles from each piece to the next and from the top piece to the strip's first TopMetal2 VDD stripe, with one TopMetal1 to TopMetal2 via there and no via below TopMetal1.
It stops when any other shape on TopMetal1, of a signal net or of VSS, would come within TopMetal1's spacing of a rectangle; on T4's database with the ECO its first form, one rectangle over the whole strap, stopped on ``u_rewrite_buffer/net12596``, which runs on TopMetal1 1.46 um from it, and the present form passed, and ``check_power_grid`` then found VDD in one piece.
The strap is not made whole before routing, because the global routes are sensitive to the channel's power vias: with the pair 3.8 um east of the centre (VDD whole at 1,032.74 um, run T6) or where T2 had it (VDD at 1,039.94 um and a second VSS strap at 1,032.34 um, run T7), on T4's placement and clock tree, the route stage's repair left -1.909 and -2.915 ns at slow against T4's -0.583 ns.
In run T2 it stood 11 um east of the centre line, 1.44 um from ``u_lane3``, closer than TopMetal1's spacing of 1.64 um, and two of the top's nets that dropped from TopMetal1 there broke it (two TM1.b markers, three TopMetal1 and two Metal5 spacing violations at sign-off).

Scan
----

``scan_replace`` swaps every flop for its scan twin right after the floorplan, before the grid exists, because it fails on IHP once the grid is built.
After global placement the chains are stitched by location: the flops of one clock domain are sorted south to north into equal bands, one band a chain, and each band is walked as a serpentine in 20 um strips.
A synchronizer's first stage is followed in its chain by its own second stage, so its output reaches no other register, where both stages fall into the same band.
Until run T3 the second stage was pulled in from any band: in runs T2 and T3 ``u_register_bridge/u_request_sync``'s stages fell into two bands, so its second stage was stitched into both chains, its output fed two scan inputs and chain 18 was cut (``scan-shift-top`` on T2: "chain scan_in[18] branches after u_register_bridge/u_request_sync/data_out"; 1,003 registers listed in chain 18 of T3).
``scan_stitch.tcl`` now pairs stages within a chain only, and stops on a register that it would stitch into two chains; run with the old pairing on T3's placement, it stopped with "u_register_bridge/u_request_sync/data_out$_DFF_PN0_ is in two chains", and with the new one it stitched 1,002, 1,002, 1,002 and 81 registers.
The routed T3 still carries the cut chain; the fix reaches the layout with the next run from global placement.
Each chain ends on a quiet register, one whose D input reads, through logic and other registers, only registers with a reset: no input port, no SRAM or lane, and no register without a reset (``is_quiet`` in ``scan_stitch.tcl``, with a cone of at most 4,000 cells).
Its ``scan_out`` is then known from the reset on in functional mode, while the chain is idle.
The lane's four chains end so (run R3). The top's registers read the lanes and the bus, and only 2 of its 3,087 scan registers are quiet, so a top chain without one ends on its last register with a reset, which the four-state reset run judges; the top of run T1 was stitched before this rule, by the last register with a reset.
Each ``scan_in`` and ``scan_out`` port gets a ``sg13g2_buf_4`` beside its pin, and the tie cell that held ``scan_out`` low in the RTL is removed.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - registers
   * - ``read_lane``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``, all ``clk``
     - 539, 539, 539, 538
   * - ``reschen_raw``
     - lane N on bits 4N+3 to 4N, 16 to 18 the top's ``clk`` registers, 19 its ``hclk`` registers
     - 1002, 1002, 1002 and 81 in the top

Placement
---------

Ports are buffered first (``buffer_ports``, with ``sg13g2_buf_4``), then global placement runs timing-driven with a density of the rows' own fill plus 0.10, but never below 0.55, because spreading a thin design over empty rows only lengthens its wires.
After the chains are stitched, the resizer repairs slew, capacitance and fanout with ``scan_en`` and ``test_mode`` free of case analysis, so that the scan enable and reset bypass nets are buffered too.
Held at 0 by case analysis, ``scan_en`` was left unbuffered on more than 2,000 pins with a 35 ns slew.
Timing repair then only sizes gates and swaps pins (``-sequence "sizeup,swap"``), and detailed placement legalizes every cell.
With buffering allowed, the resizer strung 93 buffers along the top's worst paths and left them worse after legalization (an earlier RTL of ``lane_counters``):

.. list-table:: top, detailed placement
   :header-rows: 1

   * - timing repair
     - WNS
     - TNS
   * - none
     - -0.517 ns
     - -3.56 ns
   * - default sequence, with buffering
     - -0.855 ns
     - -6.19 ns
   * - sizing and pin swaps only
     - -0.409 ns
     - -2.30 ns

Timing is reported at ``slow_1p08V_125C`` alone, with the aged derates, uncertainty and ideal clocks, after global and after detailed placement (``build/flow/LEVEL/*.timing.rpt``).

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only ECOs after release, inserted by ``flow/scripts/spare_cells.tcl`` at the end of global placement, once the scan chains are stitched, so that no spare flop joins a chain.
A group holds the cells below, placed in two adjacent rows and legalized with the rest by detailed placement.

.. list-table:: one spare group
   :header-rows: 1

   * - cells
     - names
   * - two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_2``
     - ``spare_NN_nand2_I``, ``spare_NN_nor2_I``, ``spare_NN_inv_I``
   * - one ``sg13g2_mux2_1`` and one ``sg13g2_buf_2``
     - ``spare_NN_mux2_0``, ``spare_NN_buf_0``
   * - one scan flop ``sg13g2_sdfrbpq_1``
     - ``spare_NN_flop_0``
   * - three ``sg13g2_tielo``, six inputs each
     - ``spare_NN_tie_I`` driving ``spare_NN_low_I``

Every input is tied low, the flop's ``RESET_B`` included, so the flop is held in reset and its ``Q`` is known.
Its ``CLK`` is on the level's ``clk`` port net, so the tree builder gives it a leaf, and an ECO that uses it needs no clock wiring.
The gates, the tie cells and the tie nets are ``dont_touch``, so that no repair removes or resizes them, and they get their supply pins before the flag is set, because ``global_connect`` skips a ``dont_touch`` cell.
The flop is left free, because a ``dont_touch`` flop stops the tree builder (ODB-0370), and the scan trace leaves ``spare_NN_flop_0`` out of its count of flops that must lie on a chain.
An ECO script finds a group by the prefix ``spare_NN_``, clears ``dont_touch`` on the cells it uses, and moves their inputs from the tie nets to its own.

The groups are spread over a square grid on the core, made finer until it has a free site for each group.
A site is free when a 24 x 7.56 um box there keeps clear of every macro or block by ``SPARE_KEEP`` and of every placement blockage, so the lane's spares stay out of the SRAMs' keep-outs and the top's stay in its strip, out of the channels.

.. list-table:: spare cells
   :header-rows: 1

   * - level
     - groups (``SPARE_GROUPS``)
     - cells
     - area
     - keep-out (``SPARE_KEEP``)
   * - ``read_lane``
     - 17
     - 204, of which 153 logic cells
     - 2,653 um2
     - 10 um
   * - ``reschen_raw``
     - 28
     - 336, of which 252 logic cells
     - 4,370 um2
     - 40 um

The logic cells are about 1% of each level's cells after placement (15,200 in the lane, 25,000 at the top), and the lane's floorplan counts the spares' area in its core at 56%.

Until the lane is routed the top reads the lane's timing views from the placed lane, one corner a session, so that no view takes another corner's clock-to-output.
That view would otherwise give ``clk`` the load of every register (3.7 pF) and the delay of an unbuffered net (4.0 to 5.5 ns), so ``flow/scripts/ideal_clock_view.py`` gives ``clk`` in every view the input load of one ``sg13g2_buf_8`` and no insertion delay, to match the ideal clocks of the top's placement.

Flow
----

``flow/flow.mk`` is included by the project's Makefile and can also be run alone with ``make -f flow/flow.mk TARGET``.
Every step depends on its inputs, so a target rebuilds only what changed.
Every run uses at most 8 threads (``FLOW_CORES``).

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``platform``
     - the long-life platform and ``longlife.sdc``
   * - ``lane-synth``, ``top-synth``
     - ``build/flow/LEVEL/orfs/results/ihp-sg13g2/LEVEL/base/1_2_yosys.v``
   * - ``lane-floorplan``, ``top-floorplan``
     - ``floorplan.odb`` and ``scan.odb``
   * - ``lane-grid``, ``top-grid``
     - ``grid.odb``
   * - ``lane-global-place``, ``top-global-place``
     - ``global_place.odb``, chains stitched
   * - ``lane-place``, ``top-place``
     - ``placed.odb``
   * - ``lane-views``
     - the lane's abstract LEF and its Liberty views at the slow, typical and fast corners, each written in a session of its own
   * - ``lane-check``, ``top-check``
     - the floorplan check on the placed level (the top's also runs the CI checks)
   * - ``lane-image``, ``top-image``
     - ``build/flow/read_lane.png``, ``build/flow/reschen_raw.png``
   * - ``lane-ci``
     - the lane from a clean checkout through global placement, with the checks below
   * - ``lane-check-fails``
     - the floorplan check on a wrong setting, which must fail

The sign-off run times the slow corner with maximum RC and the fast one with minimum RC.
On this kit that is the nominal extraction with its coupling and ground capacitance scaled by 1.12 at slow and 0.88 at fast, resistance as nominal: the flow's extraction of run T1 so scaled gave sign-off's setup at slow exactly (-0.434 ns, TNS -2.40 ns), and sign-off's wire capacitance in T1 was 379 pF at slow, 339 pF at typical and 298 pF at fast.
From the clock tree on, every estimate of the flow takes the same factors (``read_rc`` in ``load_corners.tcl``), and ``corner_spef.tcl`` writes the final extraction at each corner (``6_final_slow.spef``, ``6_final_fast.spef``, with ``6_final.spef`` the nominal one for typical), which the final reports, the routed views, the hand-off and flat timing read.
Placement and the views of the placed lane still read the nominal values.
On run T1 the flow's fast corner read 6 ps less hold than sign-off (+0.022 ns against +0.028 ns).

Every stage fails on a constraint name that matches nothing (its log is searched for OpenSTA's "not found" warnings).
``flow/scripts/integrity.tcl`` fails on a name in either mode's SDC that matches nothing, on anything ``check_setup`` lists (unconstrained endpoints, unclocked registers, missing input delays, loops), on a macro outside the core, off the manufacturing grid, not fixed or overlapping another, and on a supply pin that is not on a supply net or a supply net that ``check_power_grid`` finds in pieces once the cells are legal.

``scripts/check_floorplan.tcl`` holds a placed or globally placed level to its targets: utilization within 4 points of 56% (lane only), the outline ratio, every macro keep-out, SRAM orientation and the west edge, the lane cluster's orientations, channels and south clearance, the edge of every port group, the lane's pins over its corridor and ``clk`` at mid-height, signal pins and wires up to ``MAX_ROUTING_LAYER`` which must equal the level's limit (Metal5 in the lane, TopMetal1 at the top), supply pins on TopMetal1 (lane) or TopMetal2 (top), every register a scan flop, and every chain from its ``scan_in`` to its ``scan_out`` through all scan flops.
``lane-check-fails`` runs it with ``MAX_ROUTING_LAYER=TopMetal1`` and passes only when the check fails with "signals may reach TopMetal1".

Results after placement
-----------------------

All figures are at ``slow_1p08V_125C`` with ideal clocks, scan flops, clock gates, 5% OCV, the aged derates and uncertainty.
The SRAM and the lane at the top are timed by their own Liberty views.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - utilization
     - WNS, global
     - WNS, detailed
     - TNS, detailed
   * - ``read_lane``
     - 17,162
     - 57.7%
     - -0.303 ns
     - +0.562 ns
     - 0
   * - ``reschen_raw``
     - 23,335
     - 71.0% (lanes as macros)
     - -0.066 ns
     - +0.042 ns
     - 0

The lane's global-placement miss is ``scan_out[0]``, whose last register sits far from its new port buffer until the resizer repairs the wire.
After detailed placement the lane's worst endpoint is ``scan_out[0]`` (+0.56 ns against its 6.5 ns budget), its worst register path runs inside ``u_equalizer`` from ``history`` to ``early_sum_odd`` (7.1 ns over 31 cells, +0.90 ns), and the SRAM read path into ``read_data`` keeps +0.96 ns.
The top's worst endpoint is the first stage of the ``clk``-side reset synchronizer in ``u_register_bridge`` (+0.04 ns), because the 8.695 ns bound between the clocks includes ``hresetn``'s 8 ns input delay.
Its worst register path runs from a lane's ``vf_valid`` (1.0 ns in the lane's view) through ``u_rewrite_buffer`` (2.0 ns) into ``u_rewrite_output`` (``ring_mode``, 4.6 ns, +0.17 ns).
With the earlier ``lane_counters`` the same start ran through about 3.4 ns of ``u_rewrite_buffer`` into the 32-bit overflow counter and missed by 0.41 ns.

Lane clock tree and routing
---------------------------

The placed lane is taken to a routed database and GDS by five more stages, each a script of its own in ``flow/scripts`` and a database of its own in ``build/flow/read_lane``.
Timing repair from the clock tree on loads ``slow_1p08V_125C`` and ``fast_1p32V_m40C`` (the SRAM's ``fast_1p32V_m55C``) in one session through ``flow/scripts/load_corners.tcl``, with a setup margin and a hold margin of 0.05 ns each.
That file reads the platform's wire and layer values once for each corner, because without ``-corner`` they reach only one of them and estimates on global routes crash in the other.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
   * - clock tree, SRAM branches, trunk rule, repair in ``func``
     - ``lane_cts.tcl``
     - ``clock_tree.odb``
   * - hold repair in ``shift``
     - ``hold_shift.tcl``
     - ``cts.odb``
   * - global route, repair, antennas
     - ``global_route.tcl``
     - ``global_route.odb``
   * - fill, detailed route, antenna rounds
     - ``detail_route.tcl``
     - ``detail_route.odb``
   * - final database, DEF, netlist, extraction
     - ``finish.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``

Clock tree
~~~~~~~~~~

The tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with sink clusters of at most 8 (``CTS_CLUSTER_SIZE``) within 60 um and a buffer every 100 um (``CTS_BUF_DISTANCE``), so every level keeps the kit's fanout limit of 8.
The 71 clock gates form a tree of their own under ``clk``, which the builder balances against the 1,203 ungated registers, and the registers behind each gate get a subtree under the gate.
The built tree has 548 buffers, 13 delay buffers that balance its branches and 147 dummy loads (``clkload*``), which the builder adds for the same purpose.

The two SRAM clock pins are taken off ``clk`` before the tree is built, because the builder would otherwise balance them to the register leaves.
Once the tree stands, each SRAM gets an ``sg13g2_buf_4`` under its clock pin, fed from the nearest ungated tree net whose driver is within 80 ps of the mean register arrival less ``SRAM_CLOCK_ADVANCE`` (0.7 ns) and ``SRAM_CLOCK_BUFFER_DELAY`` (0.15 ns).
The branch thus leaves the register tree at a buffer output, ahead of the last buffer levels, and carries no clock gate.

.. list-table:: SRAM clock at the slow corner, after the tree
   :header-rows: 1

   * - SRAM
     - fed from
     - clock arrival
     - ahead of the mean register arrival (1.594 ns)
   * - ``g_bank[0]`` (south)
     - ``clknet_2_0_0_clk``, 355 um away
     - 0.902 ns
     - 0.692 ns
   * - ``g_bank[1]`` (north)
     - ``clknet_1_1_0_clk``, 329 um away
     - 0.914 ns
     - 0.680 ns

After the tree the script sets ``::clock_tree_built``, reads the SDC again so that the port budgets follow the tree, repairs setup by sizing and pin swaps and then hold at both corners, and legalizes.
Hold in ``shift`` is repaired in a session of its own on the shift SDC, because OpenSTA can't replace an input delay that has a reference pin, which a second mode in the same session would need.

With the advance, every SRAM input met hold without a delay cell of its own.
The smallest slack over both corners is +0.06 ns on ``g_bank[1]`` ``A_DIN[55]`` after the tree and +0.07 ns on ``A_DIN[37]`` after routing, against library hold times of 0.6 to 0.85 ns at the slews seen there.
The plan's budget of one delay cell on each of the 76 switching inputs was therefore not spent, and the flow would add such cells only where a slack falls under the margin.
Every input is listed in ``build/flow/read_lane/6_final.func.sram_hold.rpt``.

Trunk rule
~~~~~~~~~~

A trunk is every clock net whose loads are all clock buffers (antenna diodes aside), which is every net above the leaf level, the gated subtrees included.
The tree is built with ``-apply_ndr none``, and ``CLOCK_TRUNK`` is then set on the 234 trunk nets.
The platform's rule names only Metal4 and Metal5, and parasitic estimates on global routes crash on a trunk's pin stubs below them (a segmentation fault in ``layerRC``), so the script adds Metal1 to Metal3 to the rule in the database at their minimum width and spacing.
The global router keeps clock nets above the leaf level on Metal4 and Metal5 (``fastroute.tcl``), and the detailed router follows its guides.

``flow/scripts/trunk_report.tcl`` lists every wire segment of every trunk with its layer, width, length and position in ``build/flow/read_lane/6_final.trunks.rpt``.
It fails on a segment on any other layer than ``TRUNK_LAYERS`` (Metal4 and Metal5) or narrower than twice the layer's minimum width.
Clock pins of the cells are on Metal1, so a segment below Metal4 that lies within ``TRUNK_PIN_ESCAPE`` (20 um) of one of the net's own pins is counted as a pin escape instead, and any other fails.

.. list-table:: trunk report of the routed lane (run R5)
   :header-rows: 1

   * - layer
     - segments
     - length
     - narrowest
   * - Metal4
     - 515
     - 10,881 um
     - 0.40 um
   * - Metal5
     - 379
     - 10,357 um
     - 0.40 um
   * - Metal3, pin escapes
     - 305
     - 1,255 um
     - 0.20 um
   * - Metal2, pin escapes
     - 265
     - 518 um
     - 0.20 um

The escapes are 8% of the trunk length, the longest 16 um on Metal3 beside a clock gate's output.

Where a trunk's Metal4 wire must step sideways round the via stack under a TopMetal1 strap, and its guide there holds Metal4 alone, the detailed router makes the step on Metal3, off the guide (4 segments of one net in run R4).
With ``TRUNK_STRAY_REROUTE = 1``, ``detail_route.tcl`` therefore looks for trunk segments below Metal4 away from a pin after the antenna rounds, gives each such net a guide on the trunk layer of the segment's direction over the guide boxes that the segment lies in, takes its wires off and routes again, in the same session and for two rounds at most.
Obstructions over the segments did not serve, because a router call ignored obstructions made after an earlier call of the same session.
``lane-trunks-fails`` adds a 20 um Metal4 segment at the single width of 0.20 um to ``clk`` in a copy of the final database and passes only when the report fails on it with "clk has a 0.20 um segment on Metal4".

Routing
~~~~~~~

Global routing uses the adjustments of ``fastroute.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and ends without overflow, Metal2 at 57% and Metal3 at 43% of their derated capacity, Metal4 at 19% and Metal5 at 5%.
Setup is then repaired by sizing, hold with buffers, and the changed nets are routed again.
``repair_antennas`` with ``sg13g2_antennanp`` and a ratio margin of 30% places 52 diodes, after which ``check_antennas`` finds nothing.

Fill (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells) is placed before detailed routing.
The router then leaves no violation, but 10 nets over the antenna limit, so each round takes the fill out, adds diodes and routes again.
Two rounds (14 and 6 diodes) cleared them.

``finish.tcl`` writes the final database, DEF and netlist before extraction, which would drop the router's patches.
The SPEF reader misses top-level instances whose names carry an index before their end (``scan_in[0]_buffer``), so the eight scan port buffers are renamed (``scan_in_0_buffer``) first.
Extraction uses the platform's ``rcx_patterns.rules``. ``finish.tcl`` writes the nominal extraction (``6_final.spef``), and ``corner_spef.tcl`` writes ``6_final_slow.spef`` and ``6_final_fast.spef`` from it with the coupling and ground capacitance scaled by 1.12 and 0.88, as derived above.
``final_timing.tcl`` reports each mode at both corners on the extracted parasitics.

The GDS is streamed with KLayout's ``def2stream.py`` from ``build/flow/read_lane/stream``, because KLayout reads every LEF in the DEF's folder and the lane's own abstract there has the design's name.
Pins are on datatype 2 and their labels on datatype 25, as the kit's map gives them, and the kit's DRC deck reads them as they are.

Routed lane views
~~~~~~~~~~~~~~~~~

``lane-routed-views`` writes ``read_lane_routed_CORNER.lib`` for the slow, typical and fast corner, each in a session that has that corner alone and the extracted parasitics, and ``read_lane_routed.lef`` through ``lane_abstract.py``.
The views carry the lane's real clock insertion, so ``ideal_clock_view.py`` is not applied to them.
``write_timing_model`` counts the clock port's driving cell into every arc, so the session keeps the SDC's driving cell off ``clk``.
The top's clock tree and the stages after it read these views.

Results after routing
~~~~~~~~~~~~~~~~~~~~~

The lane of the release run T21 (run R6, the final RTL with its spare cells) gives SIGNOFF PASS with setup +0.267 ns at slow, hold +0.019 ns at fast, 0.06% of IR drop, 18,571 placed cells and 296,344 um2 of cells.
The floorplan was sized at 55.9% for the synthesized netlist with the spare cells, the placed netlist fills 56.1% of the core, and the routed lane 59.4%.

.. list-table:: growth of the lane from the placed netlist (15,585 cells) to the routed one, run R6
   :header-rows: 1

   * - cause
     - cells
     - area
   * - buffers of timing-driven placement
     - 1,611
     - 12,799 um2
   * - design repair
     - 448
     - 3,469 um2
   * - clock tree, with the buffers below the clock gates
     - 718
     - 14,903 um2
   * - hold repair
     - 142
     - 2,319 um2
   * - antenna diodes
     - 67
     - 365 um2
   * - scan port buffers
     - 8
     - 116 um2
   * - resizing
     -
     - 74 um2

The tables below are those of run R1, the first routed lane.

Timing is on estimated parasitics up to global routing and on extracted ones after, at 5% OCV, the aged derates and uncertainty, with propagated clocks.
The ``shift`` mode has the same hold slack as ``func`` at every stage and at least 17.9 ns of setup slack.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow
     - setup WNS fast
     - hold WNS slow
     - hold WNS fast
     - cells
     - utilization
   * - detailed placement, ideal clocks
     - +0.562 ns
     - +1.273 ns
     - -0.261 ns
     - -0.104 ns
     - 17,162
     - 57.7%
   * - clock tree, before repair
     - +0.513 ns
     - +1.254 ns
     - -0.001 ns
     - -0.066 ns
     -
     -
   * - clock tree, repaired (``func``)
     - +0.219 ns
     - +1.207 ns
     - +0.143 ns
     - +0.050 ns
     - 18,009
     - 59.4%
   * - global route
     - -0.081 ns
     - +1.222 ns
     - +0.052 ns
     - -0.009 ns
     -
     -
   * - global route, repaired
     - +0.008 ns
     - +1.222 ns
     - +0.149 ns
     - +0.050 ns
     - 18,081
     - 59.5%
   * - routed, extracted
     - +0.281 ns
     - +1.242 ns
     - +0.139 ns
     - +0.034 ns
     - 18,101
     - 59.5%

TNS is 0 at every stage from the repaired clock tree on.
Cells count everything but fill and the SRAMs, and the standard cells take 290,533 um2 after routing.
Utilization counts cells and SRAMs over the core.
The 939 cells added by the flow are the tree's 708 cells, the 2 SRAM clock buffers, 152 hold delay cells, 72 antenna diodes and 5 buffers of timing repair.
In the views' single-corner sessions the typical corner has +0.913 ns of setup and +0.083 ns of hold slack.

The stages from the clock tree to the GDS took about 9 minutes on 8 threads, of which detailed routing took 6.5 (217 s for the first pass and two antenna rounds of about 80 s each).

``signoff run signoff/read_lane.toml`` on ``1_synth.v``, ``6_final.odb`` and ``6_final.gds`` passed every check of the lane itself, with these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow
     - +0.290 ns
   * - hold slack, fast
     - +0.034 ns
   * - clock latency, skew
     - 1.48 ns, 0.39 ns
   * - port skew
     - 0.22 ns
   * - clock slew at typical
     - 79 ps
   * - router violations, DRC markers
     - 0, 0
   * - static IR drop
     - 0.08%
   * - power
     - 14.8 mW

Its verdict was still FAIL, because every row of the lane in ``signoff/pending`` now stands over a check that passes, and the run was not recorded.

Top clock tree and routing
--------------------------

The placed top goes through the same stages as the lane, with ``top_cts.tcl`` for its clock tree.
Synthesis and placement read the placed lane's views, whose clock is ideal like the top's own before its tree.
From the clock tree on, the stages read the routed lane's views, which carry the lane's insertion delay (``LANE_VIEW=routed``).

Clock tree
~~~~~~~~~~

``clk`` reaches three kinds of sinks at the top: the top's own registers and clock gates, the two SRAMs of ``rewrite_buffer``, and the four lanes' ``clk`` pins, behind which the lanes' registers lie 1.289 ns at the slow corner (mean register arrival of the routed lane, from its view session).
The SRAM and lane pins are taken off ``clk`` before the tree is built, and the builder then builds the trees of the top's registers in ``clk`` and ``hclk`` as in the lane, with a buffer every 250 um.
At the lane's 100 um the register tree of the 2 mm wide strip took 2.28 ns, and at 250 um it takes 1.754 ns.

The lanes get a trunk of ``sg13g2_buf_16`` of their own.
It runs from the ``clk`` pin south through the strip and west along its south edge to the centre channel, with buffers at most 500 um apart (``TRUNK_BUF_DISTANCE``), then down the channel to a buffer in the window that the floorplan leaves there at the north lanes' clock pins and to a buffer at the crossing of the channels.
The crossing buffer drives one buffer beside each lane's clock pin, so the four lanes are clocked within 2 ps of each other.
The register tree is then delayed at its root by a chain of ``sg13g2_buf_2`` until its mean arrival meets the lanes' registers within 0.05 ns (``LANE_BALANCE_TOLERANCE``).
Buffers track the lanes' own buffers across the corners better than delay cells would.

.. list-table:: clock arrival at the slow corner, after the tree, estimated from placement
   :header-rows: 1

   * - sinks
     - arrival
   * - the top's registers, tree alone
     - 1.754 ns
   * - lane clock pins
     - 1.811 to 1.813 ns
   * - lane registers, pin and 1.289 ns
     - 3.108 ns
   * - the top's registers, behind 13 chain buffers
     - 3.133 ns
   * - SRAM clock pins
     - 2.624 and 2.608 ns, 0.508 and 0.524 ns ahead of the registers

The SRAMs are fed as in the lane, but from a tree net up to 0.3 ns earlier than the wanted arrival, since the top's tree has few levels near the memories.
The nearest such nets are the tree's first level, 764 um and 667 um away, and the advance is 0.51 ns instead of 0.7 ns.
Every SRAM input met hold at both corners after the tree.
``CLOCK_TRUNK`` is set on the 134 trunk nets, the lane trunk and the root chain among them.

``hclk``'s 81 sinks lie within about 200 x 420 um, less than the buffer distance, so the builder drops its H-tree's inner levels and its root drove all 16 leaf buffers in run T2, over the kit's fanout limit of 8 (sign-off ``electrical``).
After the builder, ``top_cts.tcl`` splits every clock net with more than eight loads by position into groups of eight at most, each behind an ``sg13g2_buf_8`` at the group's centre; in run T3 that is ``clknet_0_hclk`` alone, now with two buffers.

Centre channel and TopMetal1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The south lanes' pins, about 115 for each lane within 200 um of the centre channel on its north edge, are reached from the strip over the north lanes on TopMetal1 and down into the channel between the rows of lanes.
The first global route put the repeaters that placement had added on those nets into the centre channel between the north lanes, the only rows on their way, and overflowed there by about 12,000 units.
The floorplan therefore keeps the centre channel between the north lanes free of cells, but for a 24 um window at the north lanes' clock pins.

The global router then still found no capacity over the lanes.
It closes its top routing layer over a block whose next layer down is obstructed, so with TopMetal1 as the top layer it shut TopMetal1 over the whole lane.
``global_route.tcl`` therefore gives the router TopMetal2 as one more layer at no capacity (``ROUTING_CEILING``), so that no signal reaches it.
With TopMetal2 in range, the router takes TopMetal1 for a fat-via layer, because the platform's TopMetal1 tracks are 2.28 um apart while a TopVia2 pad is 1.9 um wide, and halves its capacity over the lanes.
TopMetal1 wires stand at their width and spacing of 1.64 um, so the stage makes its tracks 3.28 um apart (``TOPMETAL1_PITCH``), which is both the layer's real pitch and clear of that rule.
The horizontal layers keep their full tracks at the top for the lanes' pin rows, and Metal2 and Metal4 get half of theirs (``route.mk``), where the lane keeps the platform's adjustments for its pin access.
With every layer at full tracks (up to run T12) the router filled the centre channel between the north lanes (127 routed wires across it in T11) and the crossing, put almost nothing on TopMetal1 over the lanes (one wire across each north lane), and sent the nets that no longer fitted round the lanes by the die's 5 um side margins, up to 5.8 mm long.
Those nets carried T11's slew misses at sign-off.
With the vertical layers at half, the first global route of T11's clock tree database sent no net round the lanes, and 98 nets crossed the north lanes on TopMetal1 (trials A1 to A5 in :doc:`../runs/top_routed`).

The lanes' TopMetal1 straps and the top's own TopMetal1 stripes lie off the TopMetal1 track grid, so a wire on the track beside a strap breaks the spacing.
With signals over the lanes, the detailed router left 48 such violations in run T13.
``strap_tracks.tcl`` closes every such track with an obstruction over the wire's footprint along the strap (303 footprints beside 296 straps), at the start of the route-repair stage, so that the global routes count without them, and in the ECO; ``route_repair.tcl`` removes the obstructions after the last router session.
In run T14 the detailed router then ended without violations.

The global routes that led there are in the run record :doc:`../runs/top_routed`.

Repairs on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nets between the strip and the south lanes whose pins lie beside the crossing of the channels found it full and were routed round the south lanes, up to 5.9 mm long, with slews up to 6.2 ns at the pins of ``u_lane0``.
Placement had buffered them for their shorter estimate.
``top_route_repair.tcl`` therefore repairs slew and load again on the global routes with the clock buffers held in place, and routes globally again.
A buffer that splits a wire over a lane lands where no row is, so the legalizer is given a reach of 1,200 um across and 600 um along the rows, and a repair that stops on such a buffer is legalized and run again.
The new route may leave up to ``ROUTE_REPAIR_OVERFLOW`` (4) units of overflow where nets jog from TopMetal1 over a lane into the window of the centre channel, which the detailed router clears.
The router writes its congestion report only where it leaves overflow, so the stage removes an earlier run's report first and counts a missing one as none; until run T3 it read T1's stale report and printed 2 units for every later run.
The new routes differ from those that the first repair saw: in run T2 they left 73 pins over the slew limit at slow, and sign-off found 98.
From run T3 a second repair works on the new routes.
Every repair is followed by a full global route of all nets with the stage's settings (half a minute each), not an incremental one: in run T4 the incremental route after the second repair sent 40 nets through the gcells between the die's edge and the lanes, where no horizontal track is, and the incremental route after the timing repair stopped on that congestion (``GRT-0232``).
The stage then repairs setup (margin 0.1 ns) and hold on the routes, with a hold margin of 0.12 ns (``ROUTE_REPAIR_HOLD_MARGIN``), since run T2 went from +0.058 ns of hold there to -0.019 ns at sign-off's fast corner on an input path (``fmt_data[0]`` to ``u_write_distributor/hold_data[0]``), and places the antenna diodes.
Each full route sends some nets round the channels again, so that pins go over the limits after the last repair: in run T10 the repairs left 369, 108 and then 14 violations of the slew and load limits after their routes, the worst ``u_lane0/wc_data[2]`` at 6.26 ns, and sign-off found 29 pins over the slew limit after detailed routing.
From run T11 up to ``ROUTE_REPAIR_SLEW_ROUNDS`` (3) more design repairs, each with a full route, follow the antenna repair while the routes break a limit, with the clock buffers held again.
Every pass of these further repairs stops on ``EST-0104`` (an inconsistent parasitic estimate) in runs T11, T13 and T14, also with the estimate made again after each legalization, so these rounds only route again; a full route alone took T14's 34 violations to 2.

The kit's ``setRC.tcl`` has no ``set_layer_rc`` line for TopMetal1, so every estimate on the global routes took TopMetal1 wires as free.
In run T14, nets that flops of ``u_write_distributor`` drive to both north lanes across the lanes on TopMetal1 passed the route repair and reached 1.13 ns of slew after extraction.
``make_platform.py`` therefore adds TopMetal1 to the run-time ``setRC.tcl``: the LEF's 0.021 ohm per square at the 1.64 um width (12.8 mohm/um) and 0.17 fF/um, the capacitance that T14's extraction gave ``wc_data[37]`` for its 1,021 um on the layer.
With it, run T16's route repair found 75 violations after the antenna repair's route, against T14's 34, and the flow's final report none.
The global router keeps the name of its congestion report and writes the antenna repair's incremental routes under the last name that it was given; that name is kept in a global variable, since one held only by a procedure was freed with it, and a report of run T10 had landed in the checkout under a name of garbage bytes (committed by mistake with ``b9c5e59``, removed in ``be715b0``).
Both antenna repairs on the global routes use diodes alone at the top (``GLOBAL_ANTENNA_ARGS = -diode_only``): in run T2 the parasitic estimate after a repair that had inserted 259 jumpers crashed (signal 11 in ``MakeWireParasitics::layerRC``), and with diodes alone it did not.

The lane's abstract leaves a 1 um band of Metal3 and Metal4 open along its edges for pin access, but the lane's own wires reach into it beside the pins, and a top wire touched one there (sign-off ``lvs``, macro edge).
``lane_edge_obstructions.tcl`` closes the band with routing obstructions, 544 in all, except at the pins themselves.

The detailed router stops after its iteration 6 (``DROUTE_END_ITER`` in ``flow/reschen_raw/route.mk``; 7 until run T1).
In run T1 its iterations 0 to 6 took about 14 minutes on 8 threads, from 20,876 violations to 64; iteration 7, its first over the guides' tiles, then ran 19 minutes on one thread and left 64, and an earlier try without the bound ran such an iteration for over an hour.
Two antenna rounds (95 diodes, then one net) and their routes left 211 violations, 180 of them at the north end of the centre channel, where it meets the strip (in the square x 1,000 to 1,100 um, y 2,000 to 2,100 um).
There the lane's north-edge pins on Metal4, 1.92 um apart, meet the strip's first rows, where the design repair on the global routes had legalized seven of its ``sg13g2_buf_8`` buffers beside the lane trunk's buffer.

``route_repair.tcl`` then cuts back the half of the followpin rails that lies inside a lane's outline, because the rows beside a lane end on its edge, and every rail end that lies on an SRAM's west or east edge by 0.24 um, because the SRAM's own Metal1 stands 0.06 um inside its edge (M1.b, 0.18 um, 86 markers at the strip's second SRAM in T0), and removes the obstructions.
It can also reroute afresh the nets of the violations that are left and repair their antennas, but at the top both are off (``ROUTE_REPAIR_REROUTE`` and ``ROUTE_REPAIR_ANTENNAS`` in ``route.mk``): in run T1 the rerouting alone went from 211 violations to 163 within its iteration bound, and every router session that followed an ECO broke clock nets (``DRT-0206``).
The route stage repairs antennas in up to three rounds after its first pass, in the same router session. In run T10 one net (``u_rewrite_output/net10486``, Metal2 at ``_11052_/B2``, cumulative ratio 218 against 200) kept its ratio through five rounds, since the router kept its wires whatever diode was added; a net that still breaks the rule after two rounds now loses its wires before the third, and the router draws it anew from its guides. A net still over the rule after the third round is named in the log and left to sign-off's antenna check, and the flow goes on.

Two ECOs were tried on run T1 as stages of their own, outside the route stage, and neither is used:

* ``hotspot_eco.tcl`` (``make top-hotspot-eco``) grows each cluster of violations by 8 um (``HOTSPOT_MARGIN``), closes it to cells with a placement blockage, moves the 17 cells in it out (the clock buffers stay), takes the wires off their nets and the violating nets, routes them globally by increment and in detail again, and removes the blockages. It took the violations from 211 to 13, but setup at slow from +0.008 ns to -2.068 ns: the buffers that it moved drive nets of over 1 mm between the lanes and the strip, which came back with up to 0.86 pF.
* ``timing_eco.tcl`` (``make top-timing-eco``) repairs slew, load and setup on the final extraction with a margin of 0.5 ns (``TIMING_ECO_SETUP_MARGIN``), reaching +0.360 ns before routing, and routes the 426 changed nets by increment. It took the violations from 211 to 25, with 24 nets over the antenna limit, but the rerouted long nets came back with slews up to 4.5 ns and setup at slow at -3.073 ns.

In both, the long nets that were routed again by increment came back far slower than the route stage had left them; how the incremental route treats them was not examined. The cluster itself comes from before routing, from where the design repair on the global routes legalizes its buffers, which is not changed yet.

ECO of the final stage
~~~~~~~~~~~~~~~~~~~~~~

The final stage of the top (``make top-final``) runs ``finish.tcl`` and ``corner_spef.tcl``, then ``route_eco.tcl`` on the final database with each corner's extraction, then ``grid_bridge.tcl`` (see the power grid section), then ``finish.tcl`` and ``corner_spef.tcl`` again on the result in ``build/flow/reschen_raw/eco``, whose files replace the first ones.
``route_eco.tcl`` takes the fill out, repairs slew, capacitance and fanout with a slew margin of 20%, sizes up the buffers that still drive a pin over 0.81 ns (three steps at most), repairs hold with a margin of 0.03 ns and setup by sizing alone (margin 0.05 ns), and legalizes with every unchanged cell locked, so only new and resized cells move.
It then takes the wires off every net whose cells or pins changed, routes them globally by increment and in detail (``REPAIR_ROUTE_END_ITER``), puts the fill back and repairs antennas as the route stage does.
On T4's final database it mended 11 nets over the slew limit and 4 over the fanout limit, mostly the south inputs' port nets, which the placer had left 1,040 um long behind their port buffers; the router then left 6 violations, against 49 before.
With a margin of 10% and no sizing step it left one net at 0.93 ns and setup at slow went from +0.031 to -0.017 ns; with the present settings, one net at 0.92 ns before the sizing target was lowered to 0.81 ns, and setup +0.053 ns (flow's final report).
The nets that it reroutes are short or few, unlike the 426 of ``timing_eco.tcl``.

Its first form (run T4c, on T4's final database with the strap joined) left 46 nets open at sign-off, the ECO's new nets and nets of the clock tree among them, and 48 minimum-area violations on Metal4 and Metal5 of clock nets; with them it had 2 pins over the slew limit at slow, against 41 without it, but the open nets had no parasitics and were not timed.
The cause was the order: ``global_route -start_incremental`` came after the repairs, and the incremental router learns of new nets, moved cells and changed pins only through the database's callbacks, which it sets up at the start, so the new nets got no guides.
It now starts before the repairs, and the stage stops when a changed net with two pins or more has no guide after the incremental route, or when any such net has no wire after detailed routing (neither stop has been seen to fire).
On T4's database (run T4e) that order met three more faults, each mended in the script:

* the incremental route stopped on congestion (``GRT-0232``), since it counts the routed wires as they stand, which fill the channels more than the route stage's estimate; it now runs with ``-allow_congestion``;
* the router then marks the guides that it puts through full gcells, the antenna repair's own incremental route writes them so, and the detailed router stops on a marked guide (``DRT-0352``); they are written again unmarked before each detailed route (48 to 304 of them in T4e);
* stopped after iteration 4 the router left 18 violations; with ``ROUTE_ECO_END_ITER`` of 12 it left 2, a new net on TopMetal1 1.26 um from the centre channel's VDD stripe (spacing 1.64 um) for 127 um, since that stripe stands 0.1 um off the TopMetal1 track grid. Each TopMetal1 track whose wire would come within the spacing of a power stripe is now closed by an obstruction over the wire's footprint while the ECO routes (170 footprints on T4), and the router left none. From run T14 the ECO uses ``strap_tracks.tcl``, which closes the tracks beside the lanes' straps too.

That run routed clean, but the flow's final report then gave setup -2.885 ns at slow and slews up to 4.97 ns: the incremental global route sent the new nets round the full centre channel, for example the new buffer chain of the south input ``adc2_data[5]`` with 0.75 pF for a span of 900 um.
Three trials of that route on T4's database, stopped before detailed routing, gave the same 5.37 ns at ``input2738/A`` with and without the track obstructions, and with a full global route run first (the incremental start then routes again from the wires as they stand).
Its design repair was therefore turned off (``ROUTE_ECO = 0`` until run T11).
In the release run T9, where it was still on, the sign-off run found 19 clock nets open after it; run T10, without it, had the same nets open after its antenna rounds were resumed from the first pass in a second session, so the clock nets break in any router session on a routed top read back from disk, by the runs so far (T1, T4c, T9, T10), and not in the session of the first route (T4b).
Run E1 tested it: the router on T10's first pass read back from disk, with nothing changed, opened the same 19 clock nets, while T9's route-stage database, whose antenna rounds followed the first pass in one session, had none open. The nets concerned carry the trunk rule (double width); why the router loses their segments on a database read from disk is not found. Run E2, with those nets' wires taken off before the router's session so that it drew them anew from their guides, left none open. ``route_eco.tcl`` now does so before its detailed route.

From run T11e the ECO is on again for hold alone (``ROUTE_ECO = 1``, ``ROUTE_ECO_DESIGN = 0``): T11 missed hold by 0.021 ns at sign-off's fast corner on ``fmt_data[0]`` to ``u_write_distributor/hold_data[0]``, the endpoint that T2 and T10 missed too, although the route-repair stage had left it with +0.112 ns on the global routes, and the ECO, working on the final extraction, mended it with two buffers (+0.035 ns by the flow's report, setup unchanged at +0.139 ns).
With its design repair as well, the ECO mended the hold miss but sent its new nets round the channels as in T4e (setup -0.637 ns, 26 pins over the slew limit up to 4.11 ns), so that part stays off. Its legalization gets the wider reach of the route repair when the first one stops (``DPL-0036`` on one new buffer in that trial).

Input buffers far from their ports are moved beside them before the placement repair (``PORT_BUFFERS_AT_PORTS`` in ``config.mk``, in um).
Moving all 340 port buffers (run T5) made the global routes worse: setup -2.164 ns at slow after the route stage's repair, against -0.583 ns in T4, and 86 pins over the slew limit before the second design repair, against 43.
From run T10 only input buffers more than 500 um from their ports move, 83 of them, among them the south inputs' buffers that stood 1,040 um up the centre channel at the middle lanes' pins.

Results
~~~~~~~

The top was taken through detailed routing, fill, extraction and GDS before the design repair and the edge-band obstructions existed (run T0), and again with them (run T1); the run record :doc:`../runs/top_routed` gives both.
Each had a whole sign-off run, whose misses for T1 are listed in ``signoff/pending``.

The latest top on record is the release run T21, ``make signoff`` in a fresh clone of ``15e8ab6`` with eight threads, on the final RTL with the spare cells and the lane of run R6.
Its sign-off, with ``--record`` on its files, gives SIGNOFF PASS: setup +0.338 ns at slow, hold +0.065 ns at fast, no pin over a transition, load or fanout limit at any corner with the fanout limit of 8 now set on the top's nets, routing, DRC, LVS and antennas clean and 0.12% of IR drop, 26,386 placed cells and 411,776 um2 of cells.
Its route repair on the global routes again stopped on ``EST-0104`` in every further design repair, and its final ECO repaired hold alone, as listed below.

.. list-table:: growth of the top from the placed netlist (20,099 cells) to the routed one, run T21
   :header-rows: 1

   * - cause
     - cells
     - area
   * - buffers of timing-driven placement
     - 3,280
     - 29,041 um2
   * - design repair
     - 967
     - 11,217 um2
   * - clock tree
     - 687
     - 14,288 um2
   * - hold repair
     - 139
     - 2,270 um2
   * - antenna diodes
     - 1,194
     - 6,499 um2
   * - scan port buffers and others
     - 28
     - 551 um2
   * - resizing
     -
     - 818 um2

T21's top was not rebuilt byte for byte in every fresh clone.
Its route repair stage sets its session to one thread, but the session was started on eight, and two of the five fresh clones made during release 1.2 (T26 and LR3) built the top with other placements from that stage on; release 1.2's Closure below gives the cause.
The stage now runs through ``scripts/canonical_stage.sh``, as release 1.2's does: on one thread, with the repository reached through a link of fixed length in a fresh temporary folder, and with only a fixed environment.
The global routes were built again from T21's clock tree database in a scratch clone (on six threads, with the same reports as T21's), and the stage so run from two folders (trials T27 and T28) wrote T21's global route database byte for byte, in 6.5 minutes.
The same stage on release 2.0's grade top, from the global routes built again from H7's clock tree (trial H11), wrote H7's database byte for byte.
The stage's script and settings are unchanged, and the layouts of releases 1.0, 1.1 and 2.0 with them.

The release run T18, ``make signoff`` in a fresh clone of ``1816423`` with eight threads, on the lane of run R5 and the RTL before the fix of finding F8, is the previous top on record.
Its whole sign-off run gives SIGNOFF PASS with 30 checks passed: setup +0.441 ns at slow, hold +0.036 ns at fast, no pin over a transition, load or fanout limit at any corner, routing, DRC, LVS and antennas clean and 0.14% of IR drop.
The top first passed in run T16, the flow of commit ``a13caf1`` from the global route on, on the clock tree database of run T11. The release run T17 (``make signoff`` in a fresh clone of ``1bb2197``) rebuilt it from synthesis with the same DEF and the same sign-off figures, and T18, whose lane differs from R4 in one clock net, gave the top the same DEF again.
Before it, run T14 (the same flow without TopMetal1's RC in the estimates) gave SIGNOFF OPEN on 29 pins over the slew limit at slow, and run T11e, with every routing layer at full tracks, SIGNOFF OPEN on 21 such pins up to 3.141 ns.
The release run T12 (``make signoff`` in a fresh clone of ``12b8746``) rebuilt T11 with the same sign-off figures, so the top repeats at eight threads.
Earlier, run T4b, T4's routed database with the channel's VDD strap joined, passed every check but ``electrical`` (41 pins over the slew limit at slow); :doc:`../runs/top_routed` gives its figures and its own checks.
The release run T9, ``make signoff`` in a fresh clone, rebuilt the lane as R4 (SIGNOFF PASS) and the top with the ECO then on, whose router session left 19 clock nets open (SIGNOFF FAIL); the run record gives its figures.

.. list-table::
   :header-rows: 1

   * - figure, sign-off run
     - T0
     - T1
   * - setup WNS, slow
     - -1.057 ns (``u_lane0/rst_n``)
     - -0.434 ns (``u_lane1/vf_valid`` to ``u_rewrite_output``)
   * - hold WNS, fast
     - +0.028 ns
     - +0.028 ns
   * - pins over the slew or load limit at slow
     - 407
     - 159
   * - router rule violations and shorts
     - 3
     - 73 and 32
   * - DRC markers
     - 8,283
     - 15
   * - clock latency, skew
     - 2.80 ns, 0.22 ns
     - 2.80 ns, 0.21 ns
   * - static IR drop
     - 0.12%
     - 0.20%

The routed die outline is 2,052.48 x 3,284.82 um with a core of 2,042.88 x 3,269.70 um.

Not covered yet
~~~~~~~~~~~~~~~

The further design repairs after the antenna repair on the global routes stop on ``EST-0104`` in every pass (runs T11, T13, T14, T16 and T21) and only route again; the cause inside the estimator was not found.
The ECO's design repair sends the nets that it creates round the channels (runs T4e, T11's trial and T14d), so the final stage repairs hold alone.
In run T20, whose top lacked the fanout limit on its nets, three pins stayed over the slew limit at slow (up to 1.056 ns, behind ``u_write_distributor/wc_valid[0]``, a ``sg13g2_sdfrbpq_2`` that has no stronger size), which only a design repair could have mended; T21 had none.
Neither weakness decided a figure of T21, so both stay as they are.
Flat hold at the fast corner is +0.012 ns on T21 (+0.007 ns on T16 to T18), against +0.055 ns for the top on the lane's views in the flat check's own session.
The antenna sign-off is the sign-off command's antenna check, which passes on every run from T16 on.
A copy of the kit's antenna deck made strict, run once on the GDS of T17 and of T18, found 42 markers at 4 gates inside SRAM layouts, with cumulative ratios of 203.1, 203.8, 207.6 and 225.4 against the limit of 200.
Beside them, repair buffers drive SRAM address and data pins over 300 to 480 um of Metal2 and Metal3.
The sign-off check and the flow's own check count the driving buffer's diffusion, which joins the net on Metal3, as protection for the gates that the net reaches, while the strict copy counts no driver's diffusion.
That copy is not part of the project's checks and was not run again.


Release 1.1 ECO
---------------

Release 1.1 makes a write to a read-only register complete with ERROR (interface chapter, Registers).
It is built as a metal-only ECO on release 1.0's final top database, ``build/flow/reschen_raw/6_final.odb``, which ``make`` still rebuilds from the released RTL and scripts.
The changed specification, RTL and benches are ``eco/release_1_1.patch``, which ``make eco-src`` applies to a copy in ``build/eco1/src``.
``make eco-synth`` synthesizes that copy with the released top's settings (``eco/config.mk``), and the result is the reference of sign-off's ``equiv`` for the ECO.

The patch point
~~~~~~~~~~~~~~~

In the released netlist the bridge's decode reads the inverted address bit 11 (``u_register_bridge/_0157_``) at two pins, ``_0538_/B1`` and ``_0542_/C``, which feed the next state, the acknowledge and the error register.
Fed with ``~address[11] & ~refused`` instead, a refused write looks like an unmapped address in the decode state, which already sets ERROR and goes back to idle without a lane access.
Address bit 11 is low for every mapped register, so there the top space is bits 10:8 all low, which the released nets ``_0134_`` (bits 9:8 low) and ``_0156_`` (bit 10 inverted) give.
``eco/refusal_patch.v`` writes this cone, and ``eco/release_1_1.points`` names the released nets at its inputs and the two pins at its output.
The point was found by evaluating the released netlist's decode cone with the patch over a million random patterns, a one-off analysis outside the flow, in which the next state, the acknowledge and the error register changed in the decode state exactly as in the patched RTL and nothing else changed. Sign-off's ``equiv`` proves the layout against the patched RTL's synthesis.

Spare mapping
~~~~~~~~~~~~~

Yosys maps the cone onto the spare cells' masters alone (a Liberty file of those five cells, ``eco/spare_lib.py``): five ``sg13g2_nand2_1`` and one ``sg13g2_inv_2``.
``eco/patch_points.tcl`` lists the free spares and the places of the pins on the patch's nets, and ``eco/map_patch.py`` gives each patch cell a free spare of its master within 300 um of the pins' centre.
Of all such assignments it takes the one whose longest connection is shortest, then the least total wire.
With fewer spares in reach than the patch needs it stops, and says which master was short, how many were free and how far the nearest were.
The first mapping took the least total wire alone (run X1) and put the NAND of address bits 3 and 4 at ``spare_18`` with 360 um of wire to bit 4's register, whose long Metal3 run to the spare's input gate broke the antenna rule (cumulative ratio 207.7 against 200) before the net reached its driver.

Reconnection and routing
~~~~~~~~~~~~~~~~~~~~~~~~

``eco/release_1_1.tcl`` reads the released database and its constraints, closes the TopMetal1 tracks beside the straps and starts the incremental global route as the release's final stage does, then takes each spare input off its tie net, connects the patch, and moves the two pins to the new output net.
Every net whose pins changed loses its wires, and the incremental global route gives the changed nets new guides.
The trunk-rule clock nets lose their wires too and are drawn anew from their own guides in the same router session, as in the release's final stage, because the router drops segments of such nets read from disk: with their wires kept (run X3), 98 of the 104 came back shorter than released.
Antennas on the rerouted nets may be mended only by a change of layer (``repair_antennas -jumper_only``), never by a diode.
A jumper repair on the global routes ahead of the detailed route (run X2) rewrote the guides of every net and started the router at 1,188 violations, so the repair runs only after the detailed route, where it has not been needed.
The stage fails if a cell was added, moved, resized or removed, or if a net is left without wires.
Fill stays as released, since no cell moved, and ``filler_placement`` runs again only to confirm that.

``finish.tcl`` and ``corner_spef.tcl`` of the release then write the final database, DEF, netlist and each corner's extraction into ``build/eco1``, and ``eco/rerouted_nets.py`` compares the DEF with release 1.0's.
It fails when a net that the patch did not reconnect has new wires without a non-default rule, or when a net is missing (``make eco-rerouted-fails`` shows it failing on a moved wire).
``eco/patch_timing.tcl`` reports the worst setup and hold through the two moved pins before and after, at slow and fast.
The GDS is streamed and merged as the top's, and ``make eco-image`` draws the patch region.

Release 1.1's sign-off configuration, ``signoff/reschen_raw_eco1.toml``, includes the locked limits and the implementation part that it shares with ``reschen_raw.toml``, keeps ports, pins, pin order, outline, placement, base layers and the clock tree in its ``[frozen]`` table against release 1.0's database, and has the goals of no cell added, removed or moved, with the figure of nets rerouted recorded.
``make eco-checks`` runs the trunk report, the scan shift, the four-state reset simulation, flat timing and the level checks on the ECO's top.

Flat timing and level checks
----------------------------

The sign-off command times each level on its own, with the lane at the top as its Liberty view, and does not measure utilization, the top's channels or the clock arrival between the levels.
Two checks of the project cover them, both in ``checks/physical.mk``, with their reports in ``build/checks/physical/routed``.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - fails on
   * - ``flat-timing``
     - both levels' ``6_final.v`` and ``6_final.spef``, the routed lane views ``read_lane_routed_slow.lib`` and ``read_lane_routed_fast.lib``, the platform's Liberty and both modes' SDC
     - negative setup or hold slack, recovery and removal included, a missing netlist or SPEF, more than 10 nets with loads but no parasitics, a warning while reading a SPEF, anything that ``check_setup`` lists
   * - ``level-checks``
     - both levels' ``6_final.odb`` and the clock arrivals of the ``func`` timing sessions
     - a missed bar in the table below or a missing input
   * - ``flat-timing-fails``, ``level-checks-fails``
     - the same inputs, made wrong on purpose
     - passes only when the check fails with the expected message
   * - ``physical-estimate``
     - an earlier stage of the top (``TOP_STAGE``, default ``cts``) with parasitics estimated from placement
     - runs both checks into ``build/checks/physical/TOP_STAGE``

Flat timing
~~~~~~~~~~~

OpenSTA (``sta``) reads the lane's netlist and the top's, links ``reschen_raw`` with ``u_lane0`` to ``u_lane3`` as hierarchical instances, and reads the top's SPEF and then the lane's SPEF once for each instance with ``read_spef -path``.
The order matters, because reading the top's SPEF replaces the parasitics of every net that it names, and each lane's SPEF then adds its side of the nets that cross its boundary.
The mode's SDC is read from the project's root with ``::clock_tree_built`` set, clocks are propagated, and the analysis is on-chip variation with recovery, removal and clock-gating checks, as the sign-off command times them.
The SDC brings the 5% derates, the aged derates and the transition limits through ``longlife.sdc``.
Each mode and corner is a session of its own, as in the sign-off command.

Two hierarchical sessions are run beside each flat one, on the same SPEF files, so that the report compares like with like.
The top is timed with the lane as ``read_lane_routed_CORNER.lib``, and the lane alone with its own SDC, without a driving cell on ``clk`` and with a zero slew there, the conditions under which its view was written.
The report ``flat_timing.rpt`` gives setup and hold WNS and TNS of all three at each mode and corner, and the worst setup and hold slack into and out of each lane (flat, top on the view, lane at its ports), with the start and end of each flat path.
Each session's paths, unannotated nets and ``check_setup`` listing are in ``VIEW.MODE.CORNER.rpt`` beside it.

Two differences from the sign-off command are expected.
The flat sessions read the flow's extraction at each corner (``6_final_slow.spef`` and ``6_final_fast.spef``, the nominal extraction with its capacitance scaled by 1.12 and 0.88, resistance as nominal), while the sign-off command runs its own extraction at maximum and minimum RC.
In the flat sessions ``at_mean_arrival`` averages the lanes' registers with the top's, so the register that the top's port budgets count from can differ from the one that the top alone picks.
When the registers of both levels are balanced, as the level check requires, the two agree within the skew between the levels.

Level checks
~~~~~~~~~~~~

``checks/levels/levels.tcl`` reads both databases with ``odb`` and the clock arrivals that the ``func`` sessions write at each corner.
Utilization counts standard cells, antenna diodes and macros over the core and leaves out fill.
The floorplan utilization is taken on the placed netlist, the lane's database after global placement, without the buffers that timing-driven placement adds (named ``place*``).
That netlist is the synthesized one with scan flops, tie cells, port buffers and spare cells, which the floorplan sized the core for.
Every cell of the routed database that is not in it is then counted by the cause that its name gives (the placer's buffers, design repair, hold repair, clock tree, antenna diodes, scan port buffers), and cells present in both add the area that resizing changed.
The channels are found from the placed lanes and SRAMs, sorted into columns and rows by their centres.
A clock arrival is taken midway between the early and the late arrival of the rising edge at a register's clock pin, as the port budgets count it, and averaged over the registers of a level, macros left out.
The top's arrival at each lane's ``clk`` pin comes from the session with the lane's view, and the lane's own insertion delay from the lane timed alone as its view was written.
Their sum is the arrival that the hierarchical flow expects at the lane's registers.
It is compared with the arrival that the flat session measures there, which shows how far the view is from the routed lane, and with the top's registers, which is the skew between the levels.

.. list-table::
   :header-rows: 1

   * - quantity
     - bar
     - source
   * - ``read_lane`` floorplan utilization on the placed netlist
     - 56%, within 1 point
     - the specification's partition utilization, for which the floorplan sizes the core
   * - ``read_lane`` utilization after routing
     - 56%, within 4 points
     - the specification's partition utilization, with the tolerance of the floorplan check, since the tree and the repairs add cells
   * - ``reschen_raw`` utilization
     - reported only
     - the specification sets no utilization for the top, whose outline follows the lane cluster and the 1.6:1 ratio
   * - channels between the lanes
     - more than 0 and at most 35 um
     - the specification's channel width between partitions
   * - lanes to the core's west, east and south edges, SRAMs to its north and west edges, and between the SRAMs
     - at most 35 um
     - the same channel width, since the floorplan puts these blocks flush with the edge or 20 um apart
   * - south lanes to the die's south edge
     - at least 10 um
     - two rows for the sample ports' buffers, as the floorplan check holds it
   * - each lane's registers against the top's registers
     - within 0.26 ns
     - the specification gives no number, so the check holds the offset to the setup uncertainty, the only clock allowance that the specification states
   * - the sum at each lane against its registers timed flat
     - within 0.05 ns
     - the hold uncertainty, because an error of the view beyond it would make the top's hierarchical hold slack unreliable

The shift mode has the same clock tree and is not checked again.

Checks on bad inputs
~~~~~~~~~~~~~~~~~~~~

``flat-timing-fails`` runs the flat check with the top's SPEF pointed at a file that does not exist and expects "top SPEF ... is missing" in the report.
It then gives ``u_lane3`` a copy of the lane's SPEF cut after its first net and expects "nets with loads have no parasitics" from the ``func`` session at the slow corner.
``level-checks-fails`` moves ``u_lane1`` and ``u_lane3`` 20 um east in a copy of the top's database and expects the centre channel to be reported wider than 35 um.
It then adds 0.4 ns to the flat arrival of ``u_lane2``'s registers in a copy of the figures and expects the view check to fail for ``u_lane2``, and last gives the routed lane as the placed netlist and expects the floorplan utilization to fail its bar of 1 point.

Results
~~~~~~~

The top is not routed yet, so neither check has run on its final database.
``make physical-estimate TOP_STAGE=cts`` ran both checks on the top's ``cts.odb`` (clock tree built on the routed lane's views, parasitics estimated from placement) and the routed lane of the same build.
Its figures for the top and across the boundaries are estimates.

.. list-table:: flat timing on the top's clock tree database, ``func``
   :header-rows: 1

   * - corner
     - session
     - setup WNS
     - hold WNS
   * - slow
     - flat
     - -0.056 ns
     - +0.086 ns
   * - slow
     - top on the lane's view
     - -0.007 ns
     - +0.124 ns
   * - slow
     - lane alone
     - +0.348 ns
     - +0.158 ns
   * - fast
     - flat
     - +2.728 ns
     - +0.034 ns
   * - fast
     - top on the lane's view
     - +2.822 ns
     - +0.051 ns
   * - fast
     - lane alone
     - +1.258 ns
     - +0.034 ns

The worst flat setup path is a recovery check inside the top, from the channel reset synchronizer to ``u_lane_counters``, which the top on the lane's view puts at -0.007 ns.
Out of the lanes the flat slack is within 0.05 ns of the hierarchical one, except setup at the fast corner, where it is 0.08 to 0.09 ns higher.
Into the lanes it is lower at the slow corner, by 0.13 to 0.32 ns for setup and 0.19 to 0.27 ns for hold, and by up to 0.18 ns for setup and 0.05 ns for hold at the fast corner.
At the slow corner the worst paths into the lanes start at the top's ``adc`` and ``scan_in`` ports.
For ``adc0_data[5]`` the lane's view gives a hold time of 0.239 ns at the pin, while flat the lane's late clock insertion (1.406 ns), its input path (0.707 ns) and the register's hold time (-0.227 ns) require 0.472 ns.
The difference is close to the spread between the early and the late insertion of that register in the lane alone (1.120 and 1.381 ns), which the view's arcs do not carry, so the top timed on the view is optimistic at the lane inputs.
Every such path still has positive flat slack in this run (hold at least +0.071 ns, at the fast corner).
In ``shift`` setup keeps at least 14.0 ns and hold is as in ``func``.
Every net with a load among the 247,573 instances is annotated, no SPEF warning is given and ``check_setup`` lists nothing.

.. list-table:: level checks on the same run
   :header-rows: 1

   * - quantity
     - slow
     - fast
   * - top's arrival at the lane ``clk`` pins
     - 1.810 to 1.812 ns
     - 1.045 to 1.047 ns
   * - lane insertion delay, as its view gives it
     - 1.291 ns
     - 0.582 ns
   * - sum, and its difference from the lanes' registers timed flat
     - 3.101 to 3.103 ns, -0.023 to -0.022 ns
     - 1.627 to 1.629 ns, -0.005 to -0.004 ns
   * - top's registers, and the skew of the lanes against them
     - 3.183 ns, -0.082 to -0.080 ns
     - 1.508 ns, +0.119 to +0.121 ns

``read_lane`` is at 59.5% (290,533 um2 of cells and 300,205 um2 of SRAMs over 992,491 um2), and the top's clock tree database at 71.3%, 17.1% for its own cells over the core outside the lanes and SRAMs.
The channels are 34.56 um between the columns and 34.02 um between the rows, every lane and SRAM is flush with its core edges, the SRAMs are 20.00 um apart, and the south lanes are 15.12 um from the die's south edge.
Both checks on bad inputs passed on the same inputs.
A flat session took about 50 s on one thread, and the whole run, with four sessions at a time, 84 s.

Once the top is routed, ``make -k flat-timing level-checks flat-timing-fails level-checks-fails`` runs both checks on ``6_final`` and both again on bad inputs.


Release 2.0, the 125 MHz grade
------------------------------

Release 2.0 runs ``clk`` at 8.0 ns with release 1.1's function, the same long-life grade and every other target of release 1.1.
Its top is a drop-in for release 1.0's, with the same outline, ports, pin shapes and pin order.
Both levels are built again from the RTL.
The grade's changes to the specification, RTL, constraints and flow are ``grade/release_2_0.patch``, which ``make grade-src`` lays over release 1.1's patch in a copy of the repository at ``build/g125``.
The copy builds in its own ``build/g125/build`` folder with the same targets, called from the checkout as ``make grade-TARGET`` (``make grade-lane-place``, ``make grade-top-final``), so releases 1.0 and 1.1 still build from the committed files as they are.
The grade builds on seven threads (``GRADE_CORES``), so that release 1.0's top, which the grade's top is compared with, can build beside it on eight.

Budgets at 8.0 ns
~~~~~~~~~~~~~~~~~

The interface delays of the requirements are delays outside the block, so they keep their values in ns, and each budget inside gives up the whole 0.695 ns by which the cycle is shorter.

.. list-table::
   :header-rows: 1

   * - path
     - at 8.695 ns
     - at 8.0 ns
   * - a lane's part of a port path (registered at the pin), beside 0.26 ns of uncertainty
     - 1.935 ns (top's part 6.5 ns)
     - 1.94 ns (top's part 5.8 ns)
   * - SRAM read into the capture register, lane (advance 0.69 ns)
     - 9.125 ns
     - 8.43 ns
   * - SRAM read into the capture register, top (advance 0.51 ns)
     - 8.945 ns
     - 8.25 ns
   * - SRAM address, enables and data, lane, before the macro's setup
     - 7.745 ns
     - 7.05 ns
   * - SRAM address, enables and data, top, before the macro's setup
     - 7.925 ns
     - 7.23 ns
   * - formatter and rewrite inputs into the top's registers
     - 4.935 ns
     - 4.24 ns
   * - samples into a lane's input registers, through the top
     - 4.035 ns
     - 3.34 ns
   * - ``hresetn`` into the bridge's ``clk``-side synchronizer
     - 17.39 ns
     - 16.0 ns
   * - a detector's add-compare-select loop
     - 8.435 ns
     - 7.74 ns

The lane's port budget is derived as before.
The lane's own part of a port path needs about 0.6 ns for an input and 0.9 to 1.0 ns for an output, so it keeps twice that, and the top takes the rest, 8.0 - 0.26 - 1.94 = 5.8 ns.
The budgets count from the mean clock arrival at the lane's registers (``at_mean_arrival``), 1.594 ns after the lane's ``clk`` pin in release 1.0, so they follow the tree once it is built.

An SRAM's clock branch leaves the register tree ahead of the leaves, which lengthens the read and shortens the inputs.
The read therefore gets the period plus the advance less the uncertainty, and the inputs the period less the advance less the uncertainty, less the macro's setup time.
The advances stay as built, 0.69 ns in the lane and 0.51 ns at the top, because they carry the SRAM inputs' hold requirement of up to 1.25 ns at slow, and without them each of the 76 switching inputs of every SRAM would need a delay cell again.
The specification's Memories section gave the read 8.695 - 0.7 ns, with the advance on the wrong side, and is corrected in the grade.

The clock insertion does not shrink with the period.
The top's registers and the lanes' registers are reached about 3.1 ns after ``clk`` at the slow corner, the lanes' through 1.29 ns of their own tree, and the branches to a lane and to the top's registers share nothing below the lane's clock pin.
The aged derates on those 3.1 ns therefore take from a path between a lane and the top what they took at 8.695 ns, while the cycle is 0.695 ns shorter.
The lane's output register, its clock-to-output and the lane's insertion leave the top's logic about 5.1 ns after a lane's ``vf_valid`` or ``vf_data`` leaves the pin.

A detector's add-compare-select loop is one cycle and kept +3.47 ns at 8.0 ns on release 1.0's routed lane, so it needs no change.

Paths expected to fail
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed levels timed again at 8.0 ns (run H0, ``runs/grade_trial.rst``) showed which paths would fail.
Each was fixed at its cause before the trial ended, and each fix is in the grade's patch.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - path
     - H0 slack
     - fix
   * - the lane's port paths, ``scan_in`` into the copy store's counters among them, in ``func``
     - -0.43 ns
     - the port budget derived again (above), which gives the lane's part of a port path what it had at 8.695 ns
   * - ``u_equalizer`` from ``history`` and the tap registers to ``early_sum_odd``
     - +0.30 ns routed, -0.09 ns placed in H1
     - the seven products are summed in carry-save form from their Baugh-Wooley partial products, with no carry chain in the first stage; the sum and carry words take the flops of the two partial sums, and the one final adder joins the rounding in the second stage
   * - ``fmt_data`` into ``u_write_distributor/hold_id_match``
     - -0.335 ns
     - ``fmt_id`` is held with the beat and the ID is compared on the held beat, so the formatter inputs keep only their hold delay cells and a load enable in front of the register
   * - a lane's ``vf_valid`` through ``u_rewrite_buffer`` into ``u_rewrite_output``
     - -0.144 ns
     - the header bypass is removed, so every header passes through the queue (one cycle more on the verify path); the commit's room is compared from the held count before the verdicts arrive, and queue entries are chosen by their distance from the tail
   * - the copy store's SRAM address, enables and data
     - +1.8 ns at the top
     - none needed; they lose the advance and keep more than 1.3 ns in the trial

The trial found four more, each fixed the same way: verdict beats into ``u_lane_counters`` (counted a cycle later, which the counters' read rule allows), ``rw_ready`` into ``ring_mode`` (both outcomes worked out, ``rw_ready`` selecting) and into the order list (its entry past the tail written whatever ``rw_ready``), and ``copies_held`` into itself through the first beat's room and ID checks (a last beat counted without them).

Area and latency
~~~~~~~~~~~~~~~~

The lane's width is fixed by the drop-in top, 994.56 um of core, and the locked die-area goal of 1,038,000 um2 allows 269 rows against release 1.0's 267.
At 56% that is about 266,000 um2 of synthesized cells, and about 306,500 um2 routed at the level check's 60%.
The changes were chosen to keep to it: the carry-save equalizer has the same 68 flops as the two partial sums, and took the synthesized lane from 260,419 um2 to 258,351 um2, one row fewer than release 1.0.
The top gains 92 flops (the held ID, the counted verdict beats), inside an outline that release 1.0 fixed.

Every added stage is counted in the specification's latency table before it is added.
The grade adds one, the header queue, which takes the budget from 48 to 49 cycles of the 50-cycle bound, so no other stage may be added on the verdict's way.
The locked testbench's worst verify latency on the grade's RTL is 49 cycles (``gaps``).

Placement
~~~~~~~~~

The placement stage sizes the long paths before legalization with a setup margin (``PLACE_SETUP_MARGIN``, 0.7 ns in the lane and 1.0 ns at the top), because the clock tree and routing took about 0.3 ns from the lane's placed slack in release 1.0 and about 0.6 ns from the top's paths through the lanes' pins.
Each SRAM's clock pin gets its tree's advance as a clock latency in that session (``PLACED_SRAM_ADVANCE``), since the reads would otherwise stand first in every repair of the ideal-clock placement, and no repair can shorten them.
The top's floorplan places the formatter and rewrite pins from release 1.0's lane height (``PIN_LANE_HEIGHT``, 1,024.38 um), so that the pins stay where they were whatever the grade's lane height.

The trial (runs H1 to H5) ended with +0.606 ns placed at slow in the lane and +0.639 ns on the top's worst path, which runs through a lane's pins, both with sign-off's wire capacitance at slow.

Closure
~~~~~~~

The closure runs are in ``runs/grade_closure.rst``.
The lane of run H6 signed off at the first full pass with setup +0.257 ns at slow and hold +0.037 ns at fast, its worst path a port path against the 5.8 ns budget, as in release 1.0.
The top lost about 0.5 ns of its placed margin to the clock tree on the paths from the lanes, and kept +0.4 ns at slow after routing.
The final ECO repairs hold as released, and in the grade it also sizes up the buffers that drive a slew miss, with no new cell or net; in run H7 it added one hold buffer and sized two buffers, whose net had been 0.01 ns over the transition limit at sign-off.
H6's top failed ``frozen`` on its west pins, which the floorplan had placed from the grade's shorter lane, and H7 is the top built again with those pins at release 1.0's places.


Release 1.2, power recovery
---------------------------

Release 1.2 keeps release 1.1's function, period, library grade and every other target, and spends at most 85% of release 1.1's power on the testbench's ``workload`` run at each level.
Release 1.1 spends 14.9227 mW in the lane (run R6) and 84.0392 mW at the top (run X4), of which 24.3484 mW is the top's own logic and SRAMs, so the goals are 12.68 mW for the lane, 71.43 mW for the top and 20.69 mW for the top's own part.
The RTL changes are ``lp/release_1_2.patch``, which ``make lp-src`` lays over release 1.1's patch in a copy of the repository at ``build/lp12``.
The copy builds in its own ``build/lp12/build`` folder with the same targets, called from the checkout as ``make lp-TARGET`` (``make lp-lane-place``, ``make lp-top-final``), on seven threads (``LP_CORES``), so that release 1.0's top, the start of the top's frozen comparison, can build beside it.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown of release 1.1 is ``runs/power_1_1.rst``.
Registers and the clock tree take most of it, and most registers are clocked in every cycle while their contents stand still.

.. list-table::
   :header-rows: 1

   * - part
     - lane (R6)
     - top's own part (X4)
   * - scan flops clocked in every cycle
     - 1,232 flops, 6.39 mW
     - 3,034 flops, 13.51 mW
   * - of these, Q toggling in fewer than 3% of cycles
     - 909 flops, 3.99 mW
     - 3,026 flops, 13.49 mW
   * - flops behind a clock gate
     - 952 flops, 0.39 mW
     - none (81 flops on ``hclk``, 0.18 mW)
   * - clock-tree buffers (``clkbuf``)
     - 303 cells, 4.53 mW
     - 526 cells, 8.60 mW
   * - the tree builder's dummy loads and delay buffers
     - 69 cells, 0.56 mW
     - 27 cells, 0.22 mW
   * - SRAMs
     - 0.12 mW
     - 0.22 mW
   * - other logic
     - 2.9 mW
     - 1.6 mW

A free-running flop costs about 4.5 uW at the typical corner whether or not it loads, and a gated flop whose gate stays shut about 0.06 uW.
The clock-tree buffers come to about 3.5 uW in the lane and 2.8 uW at the top for each free-running sink.
The SRAMs are charged for each read and write, not for each enabled cycle, so holding an enable off in idle cycles would save nothing.

Plan
~~~~

The saving of gating a register group is estimated as its flops' power plus its share of the tree (the sink count times the figures above), times the share of cycles in which its gate stays shut.
That share is taken as 0.85, since every group below toggles in fewer than 3% of cycles, and it is measured on the workload once the gates are in.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - fix
     - cause in the breakdown
     - estimated saving
     - cost
   * - lane: clock gates on 789 flops in nine groups (the copy of the down bus, the copy store's words, issue pipeline, queue and limits, the SRAM capture registers, the register file's read value and UNMATCHED, the detectors' valid history, the output register, the block comparison's counts, the framer's byte registers)
     - 3.41 mW of idle flops and 2.76 mW of their tree
     - 5.2 mW (35% of 14.92)
     - about 40 gate cells and their enables (under 0.5% of the lane's area); an enable path ends at a gate whose clock comes about 0.4 ns ahead of its flops; more skew between gated and free branches, so more hold buffers at the fast corner
   * - top: clock gates on 2,497 flops in 16 groups (the rewrite buffer's pending words, low halves, IDs and area list, the SRAM capture registers, the lane counters, the down bus and copy counts, the bridge's held request and answer, the rewrite output's order list, header queue, prefetch, staged data, output register, counts and ring pointers)
     - 10.98 mW of idle flops and 7.0 mW of their tree
     - 15.3 mW (63% of the top's own 24.35)
     - about 35 gate cells; enables kept off ``rw_ready`` and the formatter ports; the same hold cost as the lane
   * - not taken first: smaller leaf buffers in the tree, fewer dummy loads, power-recovery sizing, the top's repeaters
     - 2.56 mW of clock-buffer internal power in the lane, 0.56 mW of dummy loads and delay buffers, 2.7 mW of combinational logic, 0.5 mW of the top's repeaters and port buffers
     - up to about 1.5 mW in the lane, 0.5 mW at the top
     - slew and skew at the long-life transition caps; setup on the sized paths; held in reserve

The estimates give the lane 9.7 mW against a goal of 12.68 mW, and the top's own part 9.0 mW against 20.69 mW, so the top at about 48 mW against 71.43 mW.
Each gate's enable is the register group's own load condition, or a wider condition that contains it, and the group keeps its own condition inside, so the registers hold the same values as in release 1.1 in every cycle.
The enables read no top-level input port, because the testbench drives the formatter and rewrite ports from class methods, and ``rw_ready`` arrives 3.5 ns into the cycle.
Each gate's ``test_enable`` is ``scan_en``, so that shift clocks every flop.

Gates as built
~~~~~~~~~~~~~~

The lane has 22 new gates on 659 flops, and each of its two SRAM wrappers a gate on its 64 capture flops, which now load only in the cycle after a read.
The largest are the copy store's window, compare and forward words (75, 64 and 64 flops), its header queue (50) and the detectors' valid history (32 each).
Four small registers carry a load condition into the next cycle where an enable would otherwise come late from the copy store's deepest control.
The copy of the down bus stays free-running, since the lane's inputs are registered at the pin, and ``wc_valid`` would reach a gate with 1.9 ns of the lane's port budget.
The top has 32 gates on about 2,500 flops, as planned, two of them in its SRAM wrappers.

Three things changed after the trial (``runs/power_1_2.rst``):

* The lane counters take the gate as their only load enable. Decoding ``verdict_valid`` from a lane's ``vf_kind`` had joined each 32-bit count's carry chain, 0.34 ns over at placement (run L1).
* The order list's gate opens on ``header_ready`` alone, which keeps the gate's load off ``header_entry``, the header path's last net (run L2, -0.30 ns).
* Every gate in front of registers with an asynchronous reset is also open while that reset is asserted. A register without a clock edge never took its reset value in simulation when the reset was held from power-up, so the counters read random values in ``testmode`` from a random start (``gatesim`` of run L4).

Power estimate
~~~~~~~~~~~~~~

Sign-off measures power only on the final netlist, so the flow's own estimate reads a placed database or one with its clock tree (``make power-estimate LEVEL=read_lane DB=...``, ``scripts/power/estimate.py``).
It writes the level's netlist from the database and runs the testbench's ``workload`` run on it in Verilator, with the cells modelled from the kit's typical Liberty and the SRAM from its behavioural model, inside release 1.1's top RTL for a lane, or with the lanes' netlists for the top.
Every pin's toggle rate and duty from that run is set in OpenROAD, at least 95% of the pins must get one, and power is reported at ``typ_1p20V_25C`` and 8.695 ns with placement-estimated parasitics.
A placed level has no tree, so its tree is counted by clock sinks at the clock power per sink of a tree of the same level (``TREE_REFERENCE``).
Correlated on release 1.1's final databases read as if placed, the estimate gave 15.283 mW for the lane against R6's 14.9227 mW (+2.4%) and 24.736 mW for the top's own part against X4's 24.3486 mW (+1.6%), with every group within 4.5% but the top's combinational part (-2.1%).
The excess is switching power, since the estimated wires carry more capacitance than the extracted ones; internal power agrees within 0.2%.
Read on release 1.0's placed levels with their own trees' figure for a sink, it gave +2.6% (lane) and +2.2% (top's own part), and a simulation takes about 7 minutes for the lane and 14 for the top.
A placed level's tree counts every sink as free-running, so before the tree is built the estimate overstates a gated level's tree (``runs/power_1_2.rst``).

Closure
~~~~~~~

The runs are in ``runs/power_1_2.rst``.
The lane of run L5 signed off with setup +0.205 ns at slow and hold +0.041 ns at fast and 10.2986 mW, and every later change of the flow left its layout as it was.
The top of run L6 routed with setup +0.558 ns at slow and hold +0.062 ns at fast and passed every sign-off check but ``frozen``, at 46.9835 mW, of which 5.7892 mW is its own part.
Its formatter and rewrite pins were placed from the lane's height, one row more than release 1.0's, and the pin window now starts at release 1.0's lane height (``PIN_LANE_HEIGHT``), as in the grade.
With those pins the top places at +0.3 ns, but its timing repair in the global-route stage left one unit of overflow in the centre channel, and routing with that overflow allowed sent the lanes' buses round the die (runs L7 to L11).
The top's timing and antennas are therefore repaired on its global routes by its route repair stage alone (``GLOBAL_ROUTE_REPAIR = 0``), which routes every net again after each repair, and run L12 routed with setup +0.538 ns at slow and hold +0.051 ns at fast, and flat +0.605 ns and +0.039 ns, with ``frozen`` holding release 1.0's pins.
Its sign-off gave SIGNOFF PASS with setup +0.555 ns at slow, hold +0.052 ns at fast and 46.907 mW, of which 5.7127 mW is its own part.

L12 could not be built again from another folder.
The route repair stage sets its session to one thread, since on several its repairs placed cells differently from run to run, but the session itself was started on seven; so started, the first design repair on L12's global route gave a different placement in each of five trials, and the first release run's routes went apart from L12's there and stopped on 8 units of overflow.
Started on one thread, the stage still placed buffers differently from another folder, or with one more environment variable, where the legalizer failed on buffers over the lanes: the placement follows the memory layout, which the paths' lengths and the environment change.
In release 1.2 the stage therefore runs through ``scripts/canonical_stage.sh``: on one thread, with the repository reached through a link of fixed length in a fresh temporary folder, and with only a fixed environment.
So run, the checkout's build (L14) and the release run's (LR3) gave the same global routes and the same final DEF and netlists.
L14's final ECO, which draws every trunk-rule net anew, left one 1.88 um trunk segment on Metal3, and the ECO stage now draws such segments anew on the trunk layers, as the lane's detailed route stage does (``flow/scripts/trunk_strays.tcl``).
Run L15, the result, signed off with setup +0.509 ns at slow, hold +0.047 ns at fast and 46.909 mW, of which 5.7147 mW is its own part.
The kit's antenna deck made strict, so that a diode or a driver counts only where it joins the net at or below the checked metal, was then run on the GDS of L15, of its lane L5, of T21 and of the grade's top H7, one KLayout session each, about 10 minutes a top (``checks/strict_antenna/run.sh``, which writes the deck from the kit's at run time and fails on a marker over 220; ``make lp-strict-antenna`` on release 1.2's top).
It found nothing on L5, T21 or H7, and on L15 one net over the limit: ``vf_data[80]``, ``u_lane2``'s output ``vf_data[16]``, with cumulative ratios of 330.2 and 331.7 against 200 at the gates of ``fanout13833`` and ``fanout13834``.
Inside the lane, the output buffer ``output642`` joins that pin through a Metal5 jumper, so the pin's 282 um of Metal4 and the top's Metal4 wire reach the two buffers' gates with no diffusion on them until Metal5 is made.
``global_route.tcl`` places a diode beside each gate that a lane output drives, but these two buffers came later, from the route repair's design repair.
The sign-off's antenna check and the kit's own deck pass the net, since they count the driver wherever it joins the net.
On L15, 47 gates on lane outputs have no diode within 20 um (31 on T21); the strict deck passes all the others, since their lanes' drivers join the pins below Metal5.
The top's final ECO therefore places a diode beside each gate of the nets listed in the copy's ``flow/reschen_raw/antenna_eco_nets.txt``, now ``vf_data[80]`` alone, and routes that net again.
Run L16 is L15 with that ECO: two diodes beside the two buffers, one net routed again, and the netlist otherwise L15's.
The strict deck then found nothing, and the sign-off gave SIGNOFF PASS with setup +0.509 ns at slow, hold +0.047 ns at fast and 46.909 mW, of which 5.7147 mW is its own part, each equal to L15's to the digits given here, with 11 um2 more cell area.
The release run LR5 rebuilt L16's top and L5's lane byte for byte from a fresh clone and passed every step (release notes, Release 1.2).
Release 1.0's top had the same stage as released, and two of the fresh clones of this work built it with another layout. Its stage runs through the same script since trials T27 and T28 gave T21's database with it byte for byte (Top clock tree and routing, Results).

Release 3.0, the compact top
----------------------------

Release 3.0 is release 1.2 in a later controller's slot for the read channel, 2,052.48 um wide and at most 2,750 um from south to north.
It keeps release 1.2's RTL, function, ports, register map, clocks, modes, budgets, library grade, clock gates and hardened lane (run L5), and only the top is floorplanned again and closed from its synthesis.
For release 3.0 the slot replaces the outline ratio of 1.6:1, which releases 1.0 to 2.0 keep.
``compact/release_3_0.patch`` changes release 1.2's flow in a flow folder of its own, ``build/lp12/build/compact/flow``, and ``make compact-TARGET`` runs a target of release 1.2's copy on the compact top, which builds in ``build/lp12/build/compact/reschen_raw``.
The lane's build, stamps and platform are then L5's, and every lane file is given to make as old, so that no rule of the compact build can make the lane again.
The patch touches the top's settings, its floorplan, clock tree, route repair and final ECO scripts, and the specification's outline and integration chapter of the copy, and nothing that the lane reads.

Outline and strip
~~~~~~~~~~~~~~~~~

The outline is set from a row count, because a ratio rounds up to whole rows: 1.34 gives 724 rows and a 2,751.84 um die, over the slot.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.2
     - release 3.0
   * - rows of the core (``CORE_ROWS``)
     - 865, from the ratio
     - 723
   * - core height, rows of 3.78 um
     - 3,269.70 um
     - 2,732.94 um
   * - die, with 7.56 um margins in y and 4.80 um in x
     - 2,052.48 x 3,284.82 um, 6,742,027 um2
     - 2,052.48 x 2,748.06 um, 5,640,338 um2 (16.3% less)
   * - north lanes' north edge
     - 2,105.46 um
     - 2,105.46 um
   * - north strip, to the core's north edge
     - 1,171.80 um
     - 635.04 um
   * - strip rows used by the top's own cells at placement
     - 18.0%
     - 37.7%

The lane cluster, its channels of 34.56 and 34.02 um, the lanes' orientations and the two rows under the south lanes are release 1.2's, so the core width and everything south of the strip are unchanged.
The two SRAMs of the rewrite buffer stand side by side along the north edge from the west corner at 4.80 and 809.28 um, ``R0`` with their pins facing south, now at 2,549.16 um, with their 10 um keep-outs.
The top's logic fills the strip below and east of them.
What is tied to the lanes keeps its released value, because the lanes do not move: the north mouth's blockages, the channel's cell-free rows and clock window, the centre channel's supply pair and its bridge, and the TopMetal1 straps' offset and pitch (runs T6 and T7 showed that moving the channel's power costs 1.3 to 2.3 ns).

Pins
~~~~

The ports, their edges and their order are release 1.0's top's, held by ``[frozen] keep = ["ports", "pin_order"]``; their places follow the shorter strip, so the top is not a drop-in for release 1.0's (integration chapter of release 3.0's copy).

.. list-table::
   :header-rows: 1

   * - ports
     - edge, layer
     - window
     - pins
     - spacing
   * - ``fmt_*``, ``rw_*``
     - west, Metal3
     - 2,131.92 to 2,539.16 um, from where release 1.0's north lanes ended (``PIN_LANE_HEIGHT``) to the SRAMs' keep-out, 407.24 um
     - 171
     - 2.37 um, on the 0.42 um track grid (5.49 um in release 1.2)
   * - clocks, resets, test and ``ahb_*``
     - north, Metal4
     - 1,603.76 to 2,047.68 um, east of the SRAMs' keep-out, 443.92 um
     - 139
     - 3.17 um, on the 0.48 um track grid, as in release 1.2
   * - ``adc*``
     - south, Metal4
     - as in release 1.2
     - 52
     - as in release 1.2

Power grid
~~~~~~~~~~

The grid script is release 1.2's.
The TopMetal2 stripes are drawn across the core at release 1.2's pitch and offset, so the strip carries 17 of them (9 VDD, 8 VSS, 37.8 um apart) where release 1.2's carried 31, and the TopMetal1 straps in the strip are release 1.2's.

Clock tree
~~~~~~~~~~

The lanes' trunk runs from the ``clk`` pin south to 10 um above the north lanes, west to the centre channel and down it to the crossing, with a ``sg13g2_buf_16`` at most every 500 um, one in the channel's window at the lanes' clock pins and one at the crossing.
The pin is 536.76 um further south than in release 1.2, so the trunk is about 540 um shorter and has six buffers in place of seven, and the lanes' clock pins come 0.24 ns earlier at slow.
The register tree is delayed at its root by a chain of ``sg13g2_buf_2`` until its registers are clocked ``LANE_REGISTER_LEAD`` (0.15 ns) after the lanes' registers at slow, as release 1.2's tree left them (0.11 ns at its clock tree, 0.15 ns at sign-off), since the lanes' outputs into the rewrite buffer bind setup.
The chain takes the tree's root off the clock port's net, and the lane pins then come earlier: in run K1 0.23 ns, measured once before the chain, left the lanes 0.27 ns ahead, beyond the level check's 0.26 ns.
The gap is therefore measured again after every step of the chain.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

The scan bands and the spare cells' sites are found by the same scripts as in release 1.2.
The top's ``clk`` registers fall into three bands of 1,003, 1,003 and 1,002 registers and its ``hclk`` registers into one of 81, as before.
The spare groups' grid, made finer until each of the 28 groups has a free site in the strip out of the channels, has a pitch of 141.2 um over 44 free sites, against 224.0 um over 38 in release 1.2.

Closure
~~~~~~~

The runs are in ``runs/compact_3_0.rst``.
The strip's rows are about twice as full as release 1.2's, and four repairs that release 1.2's top did without were needed to close it:

* The route repair keeps its new cells out of the centre channel's clock window (``CHANNEL_KEEPOUT``, 1,008.96 to 1,043.52 um by 1,579.38 to 1,603.38 um). Run K2's first design repair put a buffer there, and its net's route jogged over ``u_lane3`` on no horizontal track: 8 units of overflow.
* The route repair's hold repair leaves 0.1 ns of setup (``ROUTE_REPAIR_HOLD_SETUP_MARGIN``). In run K3 it put a 1.33 ns delay cell on ``u_lane3``'s ``vf_data[16]``, whose other loads lie on the worst path into the rewrite output's order list, and K3 signed off at -0.055 ns.
* The final ECO sizes up the drivers of pins over the slew limit and repairs setup by sizing, with its design repair still off. The antenna repair's diodes put five ``sg13g2_buf_1`` of the scan enable's tree over the limit after the last design repair that works (K3: 36 pins, up to 1.10 ns at sign-off), and a design repair in the ECO sends new nets round the channels, as in release 1.0's runs T4 and T11.

* The final ECO closes the lanes' edge bands to its routes, as the route stage does. In run K5 it routed ``vf_data[80]`` in the north lanes' band and left a Metal4 via 0.175 um from a wire of ``u_lane3`` that the lane's abstract does not show (one M4.b marker at sign-off).

The slew margin of the route repair was also raised from 35% to 50% in run K4, to no effect on those five drivers, and it stands.
Run K6 signed off with setup +0.301 ns at slow, hold +0.081 ns at fast, 0.119% of IR drop and 46.868 mW, of which 5.6742 mW is the top's own part (release 1.2's: 5.7147 mW), and flat timing gave +0.266 ns and +0.040 ns, with the lanes' registers 0.15 ns ahead of the top's at slow and 0.03 ns behind at fast.
The strip's rows are 42.6% used after routing, and the wire is 1,891,628 um against release 1.2's 2,016,106 um.


Releases 1.3, 2.1 and 3.1, the repairs
--------------------------------------

Releases 1.3 and 2.1 are releases 1.2 and 2.0.1 with the repairs of design review findings G1 to G3, built in the same copies with repair layers on them, and release 3.1 is release 3.0's compact top on release 1.3's copy with a layer after release 3.0's patch. The layers are now ``repair/release_1_4.patch``, ``repair/release_2_2.patch`` and ``compact/release_3_2.patch``, which carry releases 1.4, 2.2 and 3.2 (below); releases 1.3, 2.1 and 3.1 build from their commits.
The RTL changes are small: the copy store's assignment at byte 2 and its drop rule, the verdict's early-end count, the lane's output register, which parks a refused beat for read data, and the rewrite buffer's and output's area rules, order queue and counters.
Every level was laid out again from its synthesis with its release's floorplan, grid, clock structure and settings, and these flow changes were needed to close them (``runs/repairs.rst``):

* The lane's tree step shares out the loads of any clock buffer over the kit's fanout limit of 8 among new buffers beside it (``lane_cts.tcl``). The tree of the window registers' gated clock had middle levels of no length in release 1.3's first lane, and its root drove 16 leaf buffers.
* Release 2.1's route repair gets eight passes of legalization, as release 1.2's, and keeps its new cells out of the centre channel's clock window, as release 3.0's (``CHANNEL_KEEPOUT``). Its buffers of long nets had piled into the window, and two nets then jogged over the north lanes' edges on no horizontal track.
* The final ECO of releases 1.3 and 2.1 sizes up the buffers that drive a pin over the slew limit and puts a ``sg13g2_buf_16`` repeater halfway along a net whose driver is already that size or is no buffer, which the legalizer takes to the nearest row (``slew_eco.tcl`` in release 1.3, ``route_eco.tcl`` in release 2.1). Release 1.3's detailed routes left 18 pins over the limit, the north lanes' ``adc_data`` inputs among them, and release 2.1's one net of 1,750 um round the north lanes.
* Release 2.1's final ECO repairs setup by sizing, and clocks ``u_rewrite_output/ring_mode`` through two ``sg13g2_dlygate4sd1_1`` (``clock_delay_eco.txt``), with the same cells in front of its scan input. The path from ``rw_ready`` into it missed setup after the routes, with its clock 0.29 ns ahead of the port registers' mean arrival and 2.29 ns to spare on every path from it; one ``sg13g2_dlygate4sd3_1`` took it 0.59 ns past that mean at sign-off, over the port skew limit of 0.5 ns.
* Release 3.1's final ECO gives a trunk stray that its two rounds of stray repair leave guides on both trunk layers over the gcells beside it across its direction, for up to four rounds, sizes setup to 0.2 ns on the lanes' views, and sizes up the driver of the register tree's net that holds a spare flop. The root net ``clknet_0_clk`` had stepped 5.48 um onto Metal3 under a TopMetal1 strap's via stack, 21 um from a buffer's input, and flat timing had read a lane's outputs 0.09 ns worse than the views. In the released top (run F22) one such jog of ``clknet_0_u_rewrite_buffer/pending_clk[5]`` is left, listed in ``tb/pending``.

Releases 1.4, 2.2 and 3.2
-------------------------

Releases 1.4, 2.2 and 3.2 flag the verdict of a block whose ID is invalid at byte 2 (design review, J1), one register and one gate in ``block_compare``, and every level was laid out again from its synthesis (``runs/repairs_1_4.rst``).
Three flow changes closed them:

* The lane's global route stage repairs again on the routes that its first repair gave: a design repair with 20% margins, a hold repair with 0.03 ns more margin than the first, and a sizing of the buffers that drive an SRAM input over 0.35 ns on placement's estimate, up to three steps, before legalizing and routing every net again. Release 2.2's first lane had 0.005 ns of hold at fast after its repair's routes and -0.024 ns after detailed routing, on a scan input; release 1.4's first lane had an SRAM data input at 0.614 ns routed against its 0.595 ns limit, driven by a ``sg13g2_buf_2`` over 481 um that the global routes estimated at 0.237 ns and placement at 0.434 ns. Release 2.2's lane was built before the sizing step was added and passed without it, so its copy of the stage has only the two repairs.
* The tops' route repair holds every clock buffer in place through all of its legalizations (design review, J2). Release 3.1's top had its buffer at ``u_lane2``'s clock pin moved 525 um down the centre channel by the wide legalization after the antenna repair, which put that lane's registers 0.065 ns later than its view gives.
* Release 3.2's route repair frees the cells that it holds in the window at the north lanes' clock pins and legalizes them again when the placement check fails after its first repair: in run N8 a ``sg13g2_buf_4`` there, 0.96 um from ``u_lane3``, failed the rows check (``DPL-0004``).
* Release 3.2's final ECO sizes up to ``sg13g2_buf_16`` the driver of every net of the register tree above its leaves that holds registers, where release 3.1's named one buffer: run N9's sign-off read 176 ps of clock transition at typ on two registers of the rewrite buffer on ``clknet_3_6_0_clk_regs``, against the 150 ps of the clock check, and the ECO of run N10 sized six such drivers.
