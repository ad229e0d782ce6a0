Canceller integration notes
===========================

The canceller is delivered as a hard block of 1,918.20 x 1,474.24 um (the level ``canceller``), flat sky130 HD logic around seven SRAM macros, routed on met1 to met4 with its power grid on met4 and met5. Every SRAM stands turned by 90 degrees. The four history banks lie along the south edge (banks 0 to 3 from west to east, in MYR90, R270, MYR90 and R270), and the coefficient macros of lanes 0 to 2 along the north edge (MYR90, MYR90 and R90). Lanes 0 and 1 leave a channel of 28.03 um, about one mesh pitch, between their top edges and the core's north edge. Lane 2 stands one mesh pitch lower, and the rows over it are cut, so the channel of 55.91 um over it holds wires only. The block runs on the core clock ``clk`` at 81.84 MHz and the AHB fabric clock ``hclk`` at 50 MHz, and has a scan shift mode at 20 MHz. These notes tell the chip team what the block needs at its edge and what its views hold. What the ports and registers do is in the Canceller interface document.

Release 1.10
------------

The handed-off database is that of Release 1.10, the Release 1.9 layout with functional ECO 4. The ECO added 15 cells inside the block, two flops, two muxes and an OR gate at each lane's coefficient macro, on free sites, with every other cell, the pins, the outline and the met5 and via4 masks with the supply pins frozen. The clock tree gained six sinks on three leaves and no cell. For firmware, clearing ``ENABLE`` while adapting now keeps the updates of the last two samples that took ``ENABLE`` = ``ADAPT`` = 1 (Canceller interface document, Update). With Release 1.9 and earlier, firmware clears ``ADAPT`` first and ``ENABLE`` only once ``STATUS.DRAINED`` reads 1. The register map, the ports and their timing are unchanged, the clock report gives the ranges of Release 1.9 to the picosecond, and the block draws 138.33 mW at the typical corner on the workload, 0.04 mW more.

``make views`` now writes the views from the ECO 4 database and its sign-off run. In the release run of Release 1.10 (commit 78d9650, described in the README under "Release 1.10"), the pin list and the abstract came out byte for byte as those of Release 1.9, which the same run wrote from its own database, obstructions included, since the ECO's wires stay clear of the reserved tracks' clearance. The timing views differ from Release 1.9's in one arc of 711 at each corner, the setup of ``rst_n`` from ``clk``, by 0.1 ps, and the table under Timing views holds. That run gave the clock report and the drop of the ECO 4 database within 1 ps and 0.01 mV of Release 1.9's, so the figures below stand for both.

Release 1.9
-----------

The handed-off database was that of Release 1.9, the Release 1.8 layout with power recovery ECO 3. The ECO removed 63 copies of clock gates, whose registers now hang on another copy of the same gate, and gave 813 clock cells a smaller size in their places: 194 balancing buffers, 26 leaf buffers and 593 gate copies. Only the nets of the changed cells were routed again. The function, the register map, the pins, the outline and the met5 and via4 masks with the supply pins are those of Release 1.8, and the block draws 138.29 mW at the typical corner on the workload, 2.14 mW less. The clock tree's latency moved by a few tens of picoseconds, and the table under Clocks gives the new figures.

``make views`` then wrote the views from the ECO 3 database and its sign-off run. In the release run of Release 1.9 (commit 2698a6b, described in the README under "Release 1.9"), the pin list came out byte for byte as that of Release 1.8, which the same run wrote from its own database, and the abstract with the same size, pins and layers. Its obstructions differ in 9 rectangles: rerouted met4 of the block that reaches into a reserved track's clearance, which the abstract keeps, so 6 such shapes are gone and 3 are new, and the reserved tracks stay open over 40.5% of their length. Use the new abstract. The timing views differ from Release 1.8's in 440 to 467 of their 711 arcs, by at most 65 ps, on the minimum pulse width at ``clk``, which the smaller gates' rise and fall delays move, and the table under Timing views is that run's: the port arcs moved by up to 20 ps against Release 1.8's (``clean_i[8]`` at the slow corner, 5.030 to 5.010 ns). That run also gave the clock report, the power and the drop of the ECO 3 database, which the figures below give where they differ from earlier releases'.

Release 1.8
-----------

The handed-off database was that of Release 1.8, the Release 1.7 layout with metal-only ECO 2. The ECO changed supply metal on met4 and via4 inside the block and the wires of three signal nets, and nothing else: every cell, the netlist, the pins, the outline and the met5 mask with the supply pins are those of Release 1.7. The clock channel's rows, where the clock root and four clock gates stand, are now fed from met5 at every crossing, and the clock root reads 5.30 mV of drop on ``VPWR`` and 5.61 mV on ``VGND`` in place of 8.71 and 9.17 mV. The ``VPWR`` strap in lane 2's east halo stops at its last row. For the chip team nothing at the block's edge changes.

``make views`` now writes the views from the ECO 2 database and its sign-off run. In the release run of Release 1.8 (commit 09cd99d, described in the README under "Release 1.8"), the abstract and the pin list came out byte for byte as those of Release 1.7, which the same run wrote from its own database, and ``make views-compare`` gave the table under Timing views within 1 ps. That run also gave the clock report, the power and the drop of the ECO 2 database, which the figures below give where they differ from Release 1.6's.

Release 1.7
-----------

The handed-off database is that of Release 1.7, the Release 1.6 layout with functional ECO 1. The ECO added 55 cells and removed 26 inside the block, with every other cell, the pins, the outline, the power grid on met5 and the clock tree frozen, and the clock tree gained one sink. For firmware, a write of ``ALIGN`` now holds the coefficient updates off for 32 samples with transmit-on and clears ``STATUS.WARM`` until then, so ``ADAPT`` need not be cleared around the write (Canceller interface document, Alignment change). The register map, the ports and their timing are unchanged.

``make views`` now writes the views from the ECO's database and its sign-off run. In the release run of Release 1.7 (commit 3e05a07, described in the README under "Release 1.7"), the abstract and the pin list came out byte for byte as those of Release 1.6, which the same run wrote from the Release 1.6 database, and ``make views-compare`` gave the table under Timing views within 1 ps (two entries of the slow corner differ by 1 ps). That run also gave the clock report, the power and the drop of the ECO database, which equal the figures below (6,156 ``clk`` sinks in place of 6,155). The other figures were measured on Release 1.6 and hold for both databases, since the ECO moved nothing that they depend on.

Every figure below names the run that made it. Unless it says otherwise, it comes from the release run of Release 1.6, a clean checkout of commit 7ac327d (``make signoff``, ``make views``, ``make views-compare``), which is described in the README under "Release 1.6". It built the layout on the specified outline from nothing, ran the sign-off command and the project's own checks on it, and wrote and compared the views. The positions, latencies and drop figures hold for these layouts only.

Views
-----

``make views`` writes the views into ``build/views`` (``VIEWS_DIR``) from the final database, and takes the parasitics from the sign-off command's last run. It stops unless that run was made on the same final layout, and fails on any error of the steps below. The rebuild from a checkout is::

    make signoff        # layout to GDS, the sign-off command and the project's own checks
    make views          # the views below, into build/views
    make views-compare  # build/views/liberty_compare.txt

In the release run, ``make views`` wrote the thirteen view files below without an error in 62 s, and ``make views-compare`` wrote ``liberty_compare.txt`` in 48 s.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``canceller.gds``
     - the flow's merged GDS: the final database streamed with the standard cell and SRAM layouts, with the pin shapes copied to the drawing datatype
   * - abstract
     - ``canceller.lef``
     - the router's abstract of the final database, written after the flow's routing blockages on the reserved met4 tracks are taken out. The obstructions are then compacted: li1 to met3 are one rectangle each over the block, met4 is closed between the reserved tracks and keeps the block's shapes that reach into a track's clearance, and met5 keeps the grid as drawn. Pins, antenna data and the supply pins are as written.
   * - timing
     - ``canceller.ss_100C_1v60.lib``, ``.tt_025C_1v80.lib``, ``.ff_n40C_1v95.lib``
     - one session for each corner, with only that corner's libraries loaded: the final database, the corner's sign-off SPEF and the functional constraints without their ``set_driving_cell`` lines, written as one Liberty cell
   * - netlist
     - ``canceller.v``, ``canceller.pg.v``
     - written from the final database, without and with the supply pins (``VPWR``, ``VGND`` and the supply pins of the cells)
   * - parasitics
     - ``canceller.CORNER.spef``
     - the sign-off command's extraction of each corner, copied
   * - constraints
     - ``canceller.func.sdc``, ``canceller.shift.sdc``
     - each mode's constraints read on the netlist view with the slow corner's sign-off SPEF, in the same timer as sign-off, and written out resolved. They source nothing, and a second session reads each on the netlist view alone without a warning.
   * - pin list
     - ``canceller.pins.txt``
     - from the final database, by bus and edge
   * - model check
     - ``liberty_compare.txt``
     - ``make views-compare``, below

The constraints are written in the units of the sky130 HD library, ns and pF. Their port budgets count from a named register clock pin, the one whose arrival is closest to the mean of its clock's registers at the slow corner, so they need the netlist view. Sign-off chose the same two pins at the slow corner and the same ``hclk`` pin at the typical corner. Elsewhere it chose other registers near the mean.

Pins
----

Signal pins are 0.28 x 1.0 um on met2 (north and south edges) or 1.0 x 0.6 um on met3 (west and east edges). Within a group they stand three routing tracks apart, which is 1.38 um on met2 and 2.04 um on met3. The west and east groups face the strip between the two macro rows, the AHB pins stand east of lane 2's macro, the two scan groups face the columns between history banks 0 and 1 and between banks 2 and 3, and ``clk`` enters at the mouth of the clock channel between banks 1 and 2. Positions are pin centres in um from the block's lower left corner, x along the north and south edges and y along the west and east edges. The table is ``canceller.pins.txt`` that ``make views`` wrote in the release run.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - direction
     - layer
     - position (um)
   * - west
     - ``rst_n``
     - in
     - met3
     - 771.46
   * - west
     - ``gnss_valid``, ``gnss_i[9:0]``, ``gnss_q[9:0]``
     - in
     - met3
     - 773.50 to 814.30
   * - west
     - ``ref_valid``, ``ref_txon``, ``ref_channel[4:0]``, ``ref_i[11:0]``, ``ref_q[11:0]``
     - in
     - met3
     - 816.34 to 877.54
   * - north
     - ``hclk``, ``hresetn``
     - in
     - met2
     - 1,766.63 and 1,768.01
   * - north
     - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_haddr[12:0]``, ``ahb_hwdata[31:0]``
     - in
     - met2
     - 1,769.39 to 1,841.15
   * - north
     - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``
     - out
     - met2
     - 1,842.53 to 1,889.45
   * - east
     - ``clean_valid``, ``clean_i[11:0]``, ``clean_q[11:0]``
     - out
     - met3
     - 800.02 to 848.98
   * - south
     - ``clk``
     - in
     - met2
     - 934.03
   * - south
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - met2
     - 459.31 to 470.35
   * - south
     - ``test_mode``, ``scan_in[7:4]``, ``scan_out[7:4]``
     - in, out
     - met2
     - 1,425.31 to 1,436.35
   * - west and east
     - ``VPWR`` (52 shapes each side), ``VGND`` (52)
     - supply
     - met5
     - ``VPWR`` 17.56 to 1,429.70, ``VGND`` 12.36 to 1,433.10, mostly at a 27.78 um pitch (see Power)

Clocks
------

``clk`` (12.218 ns) and ``hclk`` (20 ns) are asynchronous. The block passes everything between them through synchronizers. The chip should declare the two clocks asynchronous and time nothing between them. In shift mode the tester drives both pins at 50 ns.

Sign-off drove every input, the clock pins included, from a ``sky130_fd_sc_hd__buf_4``. That gave the rise slews at the clock pins in the table below, and the block's clock slew (110 ps at the registers at the typical corner, against sign-off's limit of 150 ps) was measured with them. We therefore ask for edges no slower than these at the pins. The timing views hold the latency as a table over the pin slew up to 0.75 ns, the block's slew limit, so a different slew is still timed correctly at the chip. At the slow corner the latest ``clk`` sink moves from 2.878 ns with an ideal edge to 2.979 ns with a 0.224 ns edge.

For the chip's tree balancing, the latency of each clock is given from the clock pin to the earliest and the latest sink (register or macro clock pin), without OCV derate. The views carry these as their minimum and maximum clock tree delays. The clock report counts from the pin as well. It takes the delay of the driving cell that the constraints put in front of the port (0.070 ns for ``clk`` at the slow corner) off every arrival, and agrees with the views within 2 ps. The port budgets of the constraints count from the mean arrival at the block's registers, which sign-off takes midway between its early and late (derated) arrival. Shift mode has the same tree and the same figures as functional mode.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - rise slew at the pin (ns)
     - earliest and latest sink from the pin, timing views (ns)
     - same, clock report (ns)
     - skew, clock report (ns)
     - mean register arrival, sign-off (ns)
   * - ss
     - ``clk``
     - 0.099
     - 2.490 to 2.958
     - 2.488 to 2.956
     - 0.467
     - 2.784
   * - ss
     - ``hclk``
     - 0.106
     - 0.599 to 0.608
     - 0.598 to 0.608
     - 0.010
     - 0.679
   * - tt
     - ``clk``
     - 0.057
     - 1.370 to 1.646
     - 1.369 to 1.645
     - 0.276
     - 1.540
   * - tt
     - ``hclk``
     - 0.062
     - 0.340 to 0.347
     - 0.339 to 0.346
     - 0.007
     - 0.387
   * - ff
     - ``clk``
     - 0.041
     - 0.900 to 1.087
     - 0.899 to 1.086
     - 0.187
     - 1.017
   * - ff
     - ``hclk``
     - 0.045
     - 0.233 to 0.238
     - 0.232 to 0.238
     - 0.006
     - 0.266

The slews come from the sign-off timing of ``make views-compare``, the sink range from the pin from the timing views read at those slews, the clock report range and skew from ``make clock-report`` with the sign-off parasitics, and the mean from the sign-off command's port skew check. The ``clk`` rows are those of the ECO 3 database in the release run of Release 1.9, and the ``hclk`` rows, which ECO 3 did not touch, agree with that run within 1 ps. Every corner is inside the specification's 3.5 ns of insertion and 0.6 ns of skew. Release 1.8 had 2.501 to 2.921 ns at the slow corner, with a skew of 0.420 ns.

Resets
------

Both resets are active low, and each must be held low for at least 160 ns (8 ``hclk`` cycles, 13 ``clk`` cycles). The Canceller interface document gives what each reset clears.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted
     - released
     - timing at the pin
   * - ``rst_n``
     - at once, without a clock
     - through the core's two-stage synchronizer on ``clk``
     - no clock relation. The constraints bound its wire to the synchronizers at one ``clk`` period and check no hold or removal.
   * - ``hresetn``
     - at once, without a clock
     - by the fabric on an ``hclk`` edge
     - timed against ``hclk`` with the AHB input delay (10 ns), as recovery and removal at the AHB registers, so a transfer in the first cycle after the release is taken. It reaches the core only through a synchronizer on ``clk``, whose wire is bounded at 14 ns from the ``hclk`` edge.

In shift mode ``test_mode`` is 1, which bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk``
     - ``test_mode``, ``scan_en``
     - constraints
   * - functional
     - 12.218 ns
     - 20 ns
     - 0, 0
     - ``canceller.func.sdc``
   * - scan shift
     - 50 ns
     - 50 ns
     - 1, 1
     - ``canceller.shift.sdc``

Both modes keep the same port budgets. Input and output delays count from the mean register arrival of the port's clock, as above.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max (ns)
     - output delay, max (ns)
   * - ``gnss_*``
     - ``clk``
     - 5.5
     -
   * - ``ref_*``
     - ``clk``
     - 6.1
     -
   * - ``clean_*``
     - ``clk``
     -
     - 4.9
   * - ``ahb_*`` and ``hresetn``
     - ``hclk``
     - 10.0
     - 9.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 40% of the period
     - 40% of the period

Minimum delays are 0. The boundary is a ``sky130_fd_sc_hd__buf_4`` driving each input and 10 fF on each output, with 0.37 ns of setup and 0.05 ns of hold uncertainty and an OCV derate of 5% (10% on the SRAMs).

Power
-----

The grid is fed at the ends of its met5 straps on the west and east edges, the supply pins in the table of pins, 52 for each rail on each edge. The regular straps run in pairs, VGND below VPWR, at a 27.78 um pitch, and each of their ends is 1.6 x 3.2 um. Over the top ring pieces of the bank row, of lanes 0 and 1 and of lane 2, where the turned SRAMs have VPWR below VGND, a narrower pair takes the place of a regular one, with ends of 1.6 x 1.6 um (``VPWR`` at 688.50, 1,401.82 and 1,429.70, ``VGND`` at 691.90, 1,405.22 and 1,433.10). The pair over lane 2 stands one mesh pitch below the one over lanes 0 and 1, as the macro does, and 49 regular pairs remain. Every SRAM's ring is thus fed from met5 at both ends, by a regular pair over its bottom ring pieces and a narrower pair over its top ones, and the power grid stage found met4 to met5 vias of both rails on both ends of all seven rings. The chip's ring should join all 208 strap ends, because the drop figures below take each one as an ideal source. The block draws 138.3 mW at the typical corner on the workload run in functional mode, which is about 77 mA on each rail at 1.8 V. The largest current in any one segment of the grid is 4.0 mA. Since Release 1.8 the two met4 straps of the clock channel (1.18 um, at x 926.90 and 928.55 um) have a via4 at each of their 26 crossings with their net's met5, and carry up to 1.49 mA.

.. list-table::
   :header-rows: 1

   * - rail
     - static drop
     - worst point
   * - ``VPWR``
     - 0.67% (12.05 mV)
     - coefficient macro of lane 1, at (927.36, 1,195.44)
   * - ``VGND``
     - 0.68% (12.25 mV)
     - coefficient macro of lane 1, at (927.36, 1,195.44)

The figures are from the power and drop checks of the sign-off command on the ECO 3 database in the release run of Release 1.9 (Release 1.8: 12.12 and 12.33 mV at the same point), and the ECO 4 database gave the same in the release run of Release 1.10. The specification allows 3% per rail, and the chip's drop up to the strap ends adds to the block's. The SRAMs' power is known only from their typical Liberty view, so each of the seven is counted at the specification's 9 mW on top of the 2.3 to 3.2 mW that this view gives for the workload. That puts 81.6 mW of the 138.3 mW in the macros, and 15.1 mW in the clock network, and makes the power, the current and the drop estimates.

Reserved met4 tracks
--------------------

Every fifth met4 track from the core origin is left to the chip's routing over the block. In block coordinates these are the vertical tracks at x = 0.46 + 4.6 k um (k = 0 to 416), each 0.3 um wide on the 0.92 um met4 pitch. The abstract leaves them open along their whole length except where a met4 shape of the block comes closer than 0.45 um to a track's centre line (half its width and the met4 spacing). The block's routing and its met4 power straps keep off the tracks, and each SRAM fills its own area with met4, so the tracks are closed over the seven macros and run open over the logic, the strip between the macro rows and the channels. In the abstract 8 tracks are open from the south edge to the north edge, x 0.46 to 18.86 um west of history bank 0 and x 1,904.86 to 1,914.06 um east of bank 3. The track at x 506.46 um, open in Release 1.5, now crosses bank 1, which stands 13.8 um further west. The summary line of ``make views`` counts 7 open tracks, because it takes the track at x 1,904.86 um as closed at y 817.7 um. A met4 shape of the block ends there exactly 0.45 um from the centre line, so the track is open at that point by the rule above. The other 409 tracks each cross one or two macros. 40.5% of the tracks' total length is open. These figures are measured on the abstract that ``make views`` wrote in the release run.

No SRAM pin escape lies on a reserved track any more. On the final layout the compliance report finds no escape wire, no other signal or clock wire and no power shape on any of the 417 tracks, and none of the 752 macro pins on met4 within spacing of one. The pin access of the clock trunks, the open row of Release 1.2, passes as well. Each of the 363 trunk nets reaches its pins within the 1.0 um of met1 and met2 that the trunk rule allows, measured as whole pieces with their via pads, and its met3 and met4 keep at least 0.6 um, twice the minimum spacing, from all other metal as drawn. The report reads 0 violations.

Timing views
------------

Each timing view is one Liberty cell with setup and hold arcs at the inputs, clock-to-output arcs at the outputs, the clock tree delays, pin loads and limits, all from the signed-off parasitics of its corner. ``make views-compare`` times the netlist view with each corner's SPEF view and the functional constraints, as sign-off does, takes the worst port of four arcs, and looks the same arcs up in the view at the slews and the load that sign-off saw at those pins. Setup is counted before the clock's edge at the clock pin without the uncertainty, and an output arc runs from that edge to the output pin. The derated column sets the block's 5% OCV derate on the view's delay arcs. The table is ``liberty_compare.txt`` of ``make views-compare`` on the ECO 3 database in the release run of Release 1.9.

.. list-table::
   :header-rows: 1

   * - corner
     - arc
     - worst port
     - sign-off (ns)
     - view (ns)
     - view, derated (ns)
     - sign-off slack (ns)
   * - ss
     - GNSS input setup
     - ``gnss_i[8]``
     - -0.970
     - -0.972
     - -0.972
     - 4.440
   * - ss
     - cleaned output
     - ``clean_i[8]``
     - 5.010
     - 4.774
     - 5.013
     - 4.790
   * - ss
     - AHB input setup
     - ``ahb_hsize[2]``
     - 2.336
     - 2.336
     - 2.336
     - 6.631
   * - ss
     - AHB output
     - ``ahb_hresp``
     - 2.644
     - 2.523
     - 2.649
     - 8.620
   * - tt
     - GNSS input setup
     - ``gnss_i[8]``
     - -0.640
     - -0.640
     - -0.640
     - 5.397
   * - tt
     - cleaned output
     - ``clean_i[8]``
     - 2.693
     - 2.566
     - 2.694
     - 5.831
   * - tt
     - AHB input setup
     - ``ahb_hsize[2]``
     - 1.119
     - 1.119
     - 1.119
     - 8.134
   * - tt
     - AHB output
     - ``ahb_hresp``
     - 1.380
     - 1.316
     - 1.382
     - 9.611
   * - ff
     - GNSS input setup
     - ``gnss_i[8]``
     - -0.486
     - -0.486
     - -0.486
     - 5.784
   * - ff
     - cleaned output
     - ``clean_i[8]``
     - 1.741
     - 1.659
     - 1.742
     - 6.247
   * - ff
     - AHB input setup
     - ``ahb_hsize[2]``
     - 0.645
     - 0.645
     - 0.645
     - 8.726
   * - ff
     - AHB output
     - ``ahb_hresp``
     - 0.883
     - 0.842
     - 0.884
     - 9.995

A negative setup figure means that the data may reach the pin after the clock edge does, because the edge reaches the registers well after the pin (see Clocks). The setup arcs agree with sign-off within 2 ps. The clock-to-output arcs are about 5% short, because the timing-model writer keeps the OCV derate in the setup arcs but not in the delay arcs. With the derate set on the view, they agree within 5 ps. The chip should therefore put the block's derate on the view's delay arcs, ``set_timing_derate -cell_delay -late 1.05`` and ``-early 0.95`` on the ``canceller`` cell, which leaves its check arcs as they are.

The views leave out the following, and the chip's constraints must cover them:

* The clock uncertainty, which the chip sets for its clocks.
* The driver ahead of each input, since the views are written without ``set_driving_cell``. The chip's timer computes the real driver against the pin loads of the view.
* Path exceptions that name ``-to`` or ``-through``, which the writer drops with a warning (in the log of each corner). Those between ``clk`` and ``hclk`` lie inside the block and change nothing at its pins. Those on ``hresetn`` (its 14 ns bound to the ``clk`` registers and its false hold path there) do, and the views give ``hresetn`` setup and hold arcs to ``clk`` as well as to ``hclk``. With the two clocks declared asynchronous at the chip, these ``clk`` arcs are not timed. The exceptions on ``rst_n`` name only ``-from``, and the views give ``rst_n`` a setup arc to ``clk`` and no hold arc, as its false hold path asks.
* Scan shift. The views are written in functional mode, where ``test_mode`` and ``scan_en`` are held at 0, so those two pins and ``scan_out`` have no arcs. Shift timing at the chip needs the netlist view, the SPEF views and ``canceller.shift.sdc``.

Open items and estimates
------------------------

The sign-off command and every one of the project's own checks pass on the Release 1.6 layout and on the ECO's, so both are signed off, and no item stands in the sign-off pending list. The last item to close was the global routing overflow, which the floorplan of this release brought to zero.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - figure
     - run
   * - global routing overflow
     - none
     - 0 tracks over the reserve after the first route and 0 after the repairs, and detailed routing clean
     - the flow's global route, release run

The SRAMs have a typical Liberty view only, which the flow and sign-off use at all three corners with twice the block's derate. Each figure that passes through an SRAM is therefore an estimate: the slack of the paths into and out of the macros, the power and drop figures above, and the clock latencies, whose trees load ten SRAM clock pins with their typical capacitance. The port arcs of the timing views pass through no SRAM, since timing the netlist view in the functional mode at the slow corner finds no path from an input or to an output through an SRAM pin. They rest on the typical view only through the clock tree delay.
