Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. A second review of the plan against the requirements added S1 to S3. The floorplan at the specified outline had a review of its own, by a reviewer who read only the requirements and the plan, which added F1 to F9. The proposal to turn every SRAM by 90 degrees, so that its met4 pins stand clear of the reserved tracks, was reviewed the same way before its first run, which added T1 to T10. Release 1.2 made the turned floorplan the design, and its changes beyond T1 to T10 (macro pins on met3 tracks, the north channel, the bank columns' placement, the column widths and pins, the clock budget, the buffers at shared SRAM pins and the grid's feeds) had one more review by a reviewer who read only the requirements and the plan, which added T11 to T19. Release 1.3's hold on the clock trunks' pin access had one review by a reviewer who read the requirements, the plan and the scripts of the change, which added T20 to T28. Release 1.4's measure of the trunks' double spacing as drawn, and the routing rounds that clear it, had one review the same way, which added T29 to T40. Release 1.5's placement in the placer's routability mode, with the judgement of the placed design and the overflow map, had one review by a reviewer who read only the requirements, the plan and the changed scripts, which added T41 to T50. Release 1.6's floorplan change (lane 2's channel, the bank columns and the strap pitch, with the track count, the space report and the repairs' hold on SRAM pin buffers and tie cells) had one review by a reviewer who read only the requirements, the plan and the changed scripts, and worked cases through the layout databases, which added T51 to T59, and one more weakness found while the integration notes were brought up to the release, T60. Release 1.7's functional ECO 1 (the specification of a write of ``ALIGN`` that restarts the warm-up, the RTL patch, the model and testbench patches, and the ECO plan) had one review by a reviewer who read only the requirements, the plan, the specification and the patches, and worked cases through the RTL in simulation and through the ECO's reports, which added T61 to T65. T66 to T70 are weaknesses of the tests and of the ECO that its run record lists. Release 1.8's metal-only ECO 2 (the grid change in the plan's Power grid section and the ECO script with its strap check) had one review by a reviewer who read only the requirements, the plan and the script, and worked cases through both layout databases, which added T71 to T77 and closed T51 and T55. Release 1.9's power recovery ECO 3 (the plan's section Power recovery ECO 3, the ECO script and its sign-off configuration) had one review by a reviewer who read only the requirements, the plan and the script, and worked cases through both layout databases and a trial sign-off run of all three measures, which added T78 to T84. T85 is a weakness of the ECO that its run record lists. Release 1.10's functional ECO 4 (the RTL patch, the model and testbench patches, the plan's section Functional ECO 4 and the ECO script with its sign-off configuration) had one review by a reviewer who read only the requirements, the plan, the specification and the change, and worked cases through the RTL in simulation and through a run of the ECO stage on the Release 1.9 database, which added T87 to T89. T86 is the defect that the ECO mends, and T90 to T92 are weaknesses of the tests that the run record lists. Rows T22 to T40 give the figures of the Release 1.5 layout. Each row gives the failing case, its severity, the fix now in the design, and the test or run that shows the fault is gone. Tests are runs of the testbench (``test=NAME``), and runs are records in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - After an odd number of transfers both request toggles are 1. ``hresetn`` alone drops the AHB toggle, and the core sees a change and replays the last request. ``rst_n`` alone clears the core's copy of a write in flight, which then runs after the reset.
     - high
     - Either reset clears both ends of the handshake, each domain taking the other's reset through its own synchronizer; transfers end with ERROR until both sides are out of reset.
     - ``test=reset_core``, ``test=reset_ahb``, ``test=reset_both``
   * - R2
     - Through a synchronizer the AHB front end leaves reset two edges after the fabric, and the first transfers complete OKAY with no effect.
     - high
     - The AHB side is reset by ``hresetn`` directly; only the core's copy is synchronized.
     - ``test=reset_ahb`` (write in the first cycle, read back in the second)
   * - R3
     - With the canceller off every lane clock was gated, so the clear never wrote and firmware writes were lost.
     - high
     - Macro clock pins and both port interfaces stay on the ungated clock; the lane gate covers only the MAC and update datapath.
     - ``test=coefficients``, ``test=ahb``
   * - R4
     - With the coefficient row between two macro rows the lane strips started at 89% to 103% density.
     - high
     - History rows centred with four corner blocks, three lane tiles with a wider middle one, spill into the corner blocks, no region above 60%.
     - region densities at global placement: every region 59.0% or less (run: corner block density ceiling)
   * - R5
     - A firmware write leaves the handshake at any phase, and one in eight lands on the cycle in which port 1 reads the same word.
     - medium
     - The write is held while port 1 reads that word; the interface specification states which samples use the new value.
     - ``test=ahb`` (each of the 8 words of lanes 0 and 2 in each of the 8 slot phases), assertion in ``filter_lane``
   * - R6
     - With the error unit at the east edge the loop needs two more wire registers and loses its margin.
     - medium
     - The loop part of error and step sits in the middle tile, one register stage each way.
     - ``test=workload`` and ``test=converge_levels`` against the model, assertion in ``filter_lane``
   * - R7
     - Reserved met4 tracks lay on 81 macro met4 pins.
     - medium
     - Macro x positions chosen for the fewest conflicts (at least 12 per macro remain at any x), and a 2 um escape window on the track outside the macro edge for each pin on or beside it.
     - floorplan macro report: 10 or 11 met4 pins per macro on reserved tracks, against 14 to 22 at the planned x; run "first sign-off of the routed design": 0 router violations, and the compliance report counts the 171 escape wire shapes (open)
   * - R8
     - The history macros' port-1 tie pins face the core edge, and with the die at the core edge the ties could only leave the die.
     - medium
     - The die is the core plus 10 um on every side.
     - run "first sign-off of the routed design": routing, DRC and LVS pass with the ties routed in the margin
   * - R9
     - Flat synthesis merges the per-lane step-error registers into one flop far from two lanes.
     - medium
     - One step-error register group per lane, kept through synthesis.
     - synthesis: 32 step-error flops in each of the three lanes; placed slack of the update paths is in the runs table
   * - R10
     - One fixed 16-bit basis scale leaves the fifth-order basis below 1 LSB at -18 dBFS, and one step for all taps rounds its updates to zero.
     - medium
     - Per-order scaling shifts (``S3``, ``S5``) and per-order step shifts (``SH1``, ``SH3``, ``SH5``).
     - ``test=converge_levels`` and the model's floating-point comparison
   * - R11
     - At the start of a pass the sign register holds the previous pass's samples, which leak a peak 32 lags away.
     - low
     - Each pass shifts 31 samples before it accumulates.
     - ``test=search`` (lags 0, 31, 32, 100, 2047 with N = 1)
   * - R12
     - The plan's text and its loop table disagreed on the coefficient order.
     - low
     - The read cycle of coefficient k of sample m is k - 7 + 8(m - n).
     - assertion in ``filter_lane`` on the port-1 address schedule
   * - R13
     - From a clock pin on the west edge the farthest sinks were 2.7 mm away.
     - low
     - Clock pin in the middle of the south edge.
     - run "first sign-off of the routed design": clk insertion 3.452 to 3.764 ns at the slow corner, against 3.5 (open)
   * - S1
     - The power average decays to zero while the transmitter is off. At the start of the next burst the step is about 20 times too large and the loop diverges.
     - high
     - The average follows only samples with transmit-on, so it holds through pauses. Updates wait for 256 averaged samples after reset and 32 samples after each rise of transmit-on.
     - ``test=hops_txoff`` (long pause, then a burst) against the model
   * - S2
     - A reset of one domain alone, taken asynchronously at the other end of the bridge, can load part of a register or replay a request.
     - high
     - The other domain's reset is synchronized and applied as a synchronous clear, the incoming toggle has three stages against two, and bundle data is not reset.
     - ``test=reset_core``, ``test=reset_ahb``
   * - S3
     - The search ignored transmit-on, so a pause during the pass that holds the true lag gives a wrong peak.
     - medium
     - Transmit-on is shifted with the signs and a slot accumulates only while all 32 flags are high. Each pass ends after N accumulated samples, and firmware can abort.
     - ``test=search`` (lag 5 with a pause during pass 0)
   * - F1
     - The lane tiles' rows include the strip middles that placement keeps empty, so the 60% ceiling holds over all rows of a tile and not over the rows that placement fills (about 69%, 72% and 67%).
     - high
     - None in the floorplan: at the specified outline the padded cells take 63% of the rows left open, and filling the strips overflowed global routing. The density report now gives each region's open figure beside the plan's, and the plan states both.
     - density report of the first global placement (open column), run "outline closure" (open)
   * - F2
     - The halo area behind the outline arithmetic could not be reproduced from full halos, and the die area was rounded.
     - medium
     - The plan gives the halo area as clipped to the core, both for the macros at RTL freeze and as now placed, and the die area as the specification's figure.
     - ``make outline`` on the sign-off layout: 1,895,899 um² of halos, 1,921.33 x 1,477.94 um by the definition
   * - F3
     - Lane 0's cells in both west corner blocks exchange wires through the 60 um west column, which has about 150 free vertical tracks.
     - high
     - None needed by the measurement.
     - global route of the sign-off layout: no overflow over x 10 to 71 um
   * - F4
     - The strips carry an estimated 650 to 730 wires across the die beside their own pins, and the plan described the read port's address pins as facing the north strip, while they sit on three edges.
     - low
     - The plan counts pins by edge from the macro views.
     - global route of the sign-off layout: 95 tracks over, in the south strip at the channel mouth and at the mouths of the column between lanes 1 and 2 (open, see routing)
   * - F5
     - From the pin, the farthest sinks are 2.4 mm away, and a gated register sits seven or eight levels down, which at the stated level delays does not fit 3.5 ns.
     - high
     - None found: the insertion limit stays open with its attempts listed in the plan.
     - ``make clock-report`` on the sign-off parasitics: closed in release 1.1 by the hand-built tree (2.50 to 2.98 ns, five cells to every sink)
   * - F6
     - The plan gave 10 or 11 met4 pins on reserved tracks per macro and also at least 12.
     - medium
     - The floorplan's sweep gives 11 for a history bank and 10 for a coefficient macro, and the plan says so.
     - floorplan stage's macro report
   * - F7
     - The gap between lanes 0 and 1 was misstated.
     - low
     - 168.8 um between the macros, from their placed positions.
     - floorplan stage's macro report
   * - F8
     - The 6.9 um grid of the macro top edges matches no routing pitch.
     - low
     - It is the global router's cell grid (15 met2 pitches); the plan says so and keeps the measured offset.
     - run "first routed layout" (overflow at other offsets)
   * - F9
     - Pins on met2 put met2 on the clock port's net, which the trunk rule allows only as pin access.
     - low
     - The compliance report counts met1 and met2 pieces of trunk nets up to the 1.0 um allowance as pin access.
     - compliance report on the final layout
   * - T1
     - The turned floorplan's regions rest on an assumed split of the units, and two of them had 3 to 6% of headroom to the 60% ceiling.
     - medium
     - None needed by the measurement.
     - turned runs, first global placement: 38.1 to 58.0% and 36.8 to 59.0%
   * - T2
     - The strip between the turned macro rows must carry 510 to 620 nets across the die against 425 met3 tracks, with no room for a wiring reserve.
     - medium
     - None needed by the measurement. The strip carries 125 to 649 nets across its height, and 263 of the 384 met3 tracks up the line at x 948.06 carry a wire.
     - release run: no overflow in the strip; 5 tracks at the lane feet and the open bank column
   * - T3
     - The bank columns' vertical tracks against the nets that cross them.
     - low
     - None needed.
     - turned first run: the column tops overflowed from lane logic placed there, not from their own nets; soft blockages in the second run
   * - T4
     - Seven live pin edges stood in router cells whose centre lay inside the macro, where the upright layout had routed only with 3.5 um or more outside.
     - medium
     - Macros moved by 4.6 or 9.2 um, a whole number of reserved-track periods, leaving 3.81 um or more.
     - turned runs: no DRC at the pin edges in the first run
   * - T5
     - The turned floorplan leaves the farthest sinks 2.4 mm from the pin.
     - medium
     - The first taps gather at the clock channel's mouth, and the routed repair balances once more on extracted wires (design plan, Clock tree).
     - release run, clock report with the sign-off parasitics: 2.486 to 2.958 ns at the slow corner, skew 0.473 ns
   * - T6
     - The read address of a coefficient macro spans three edges once turned.
     - low
     - None needed.
     - turned runs: setup met after the repair of the second run
   * - T7
     - 22 live SRAM pins face the north die edge, reached through a 10.94 um margin.
     - medium
     - The coefficient row stands one mesh pitch lower, which leaves a 28 um channel above it.
     - release run: no overflow in the north channel
   * - T8
     - All four banks would feed from one met5 strap per net, 13 to 21 mV of drop from the macros alone.
     - medium
     - Each ring fed from its top edge as well, by a second pair of met5 straps.
     - release run: static drop 0.55% (9.9 mV) on each rail
   * - T9
     - At most phases of the met4 straps, the turned clock channel held only one supply net.
     - high
     - A strap phase with both nets in the channel.
     - power grid check of the turned runs (passes)
   * - T10
     - The flow's checks, regions and fence assumed upright macros.
     - high
     - Escape windows for every orientation, turned regions and fence in the flow, and the target check and both self-tests follow the turned macros.
     - release run: compliance escape rows 0, target check 0 missed; self-tests of both checks
   * - T11
     - The region check averages the band above banks 2 and 3 with the open column below it, so the band can stand at about 61% while its region reads 45.7%.
     - medium
     - None in this release; the regions stay the plan's.
     - not measured on its own; listed
   * - T12
     - The balancing cannot hold its 0.15 ns window: a tap 0.15 to 0.3 ns early with more than 150 fF gets no step, and a step down to ``clkbuf_8`` adds only 0.04 to 0.17 ns, so the worst case reaches the 0.6 ns limit.
     - medium
     - None; the routed repair's balance on extracted wires narrows the spread in practice.
     - Release 1.3 run, clock report: skew 0.446 ns at the slow corner (0.473 ns in Release 1.2)
   * - T13
     - The column west of lane 0 is 97.49 um, not the 103.8 um of the setting, because the pin-edge shift takes -4.6 um before +9.2 um, and its foot carries 204 nets against about 241 tracks.
     - medium
     - None; the plan gives the placed width.
     - Release 1.3 run: overflow at the lane feet (5 tracks in all)
   * - T14
     - The top of the open column between banks 2 and 3 carries 220 nets against about 245 tracks.
     - medium
     - None; listed in the overflow row.
     - Release 1.3 run: one of the 5 tracks of overflow there
   * - T15
     - The clock tree adds about 33,000 um² of cells after the regions are measured.
     - low
     - None; the regions are the plan's measure at the first global placement.
     - not measured after the tree
   * - T16
     - The clock port's met2 pin takes the whole 1.0 um pin-access allowance of the first trunk net.
     - low
     - None.
     - Release 1.3 run, compliance report: no trunk net over the allowance
   * - T17
     - The leaf clusters' figures disagree: 32 sinks at 2 fF exceed the 60 fF aim, and the macro clock pins are 6.89 fF, not 2 fF.
     - low
     - None; the count limit and the load limit act together, and the clock report measures the leaf slew.
     - Release 1.3 run: largest clock slew 0.225 ns at the slow corner
   * - T18
     - The buffers at shared SRAM pins add about 0.27 ns to writes into the banks, and the macros' timing rests on a typical-only view.
     - low
     - None needed: about 11 ns of setup remains.
     - release run, sign-off slack
   * - T19
     - Lane 1 is not centred (columns of 223.50 and 209.70 um), and the specification's die area does not equal the plan's outline product.
     - low
     - The plan gives lane 1's shift.
     - design plan
   * - T20
     - The compliance report and the route stage measured each met1 or met2 segment of a trunk net alone and without via pads. A run split at a taper point (0.68 and 0.70 um of met1 to ``clk_delay_93/A``) passed, and a stack a whole track from its pin read 0.82 um where the plan's derivation gives about 1.2 um.
     - high
     - Both measure connected pieces of met1 or met2 with their via pads. The same layout then read 41 runs over the allowance.
     - compliance self-test (two 0.7 um segments end to end); release run, compliance report
   * - T21
     - Outputs had no plate, and 33 of those 41 runs sat at X pins, most a stack one track from its via1.
     - high
     - Outputs take full plates like inputs (8 runs left with no plate and 7 with a one-track plate, 0 with full plates).
     - release run, compliance report
   * - T22
     - The access rounds stop after six, or when the set of long nets repeats, and the route stage does not fail on runs that remain. In the Release 1.4 layout the route stage reached 0 only in its sixth round, and the routed repair's first round ended its six with one run (``clk_tap_3_2_net``, a met1 jog to the input of a delay buffer that the repair had added), which its spacing rounds then left at two.
     - medium
     - An access round that gains nothing is tried once more with every net that has met1 to met3 within 3 um of the runs routed again, and the access and spacing rounds take turns up to three times; the repair's first round then ended at 0. The stage still does not fail; the compliance report in ``make signoff`` does.
     - release run of Release 1.5: route stage access rounds 9, 1, 1, then the widened round and 0, spacing 125 pairs of shapes at 26 trunks, 2, 0, then two more turns, access 1, 0 with spacing 2 pairs, 0, and access 1, 0 with spacing 0; routed repair access 7, 0 and spacing 4 pairs, 0 in its first round, access 0 and spacing 10 pairs, 0 in its second
   * - T23
     - A plate fixes the track over a pin, not where the stack sits along it, so a met1 escape beside the plate stays free. In the Release 1.5 layout the nearest met3 via pad of 770 of 1,755 plated inputs lies outside the plate (713 on the plate's track beside it), 705 of them at clock gates' CLK pins; at outputs, whose pins are wide, the nearest pad lies outside the plate at 356 of 380 (Release 1.4: 763 of 1,717 and 320 of 341).
     - medium
     - None beyond the measure of T20, which counts such escapes.
     - ``make plate-report`` on the release layout
   * - T24
     - A plate shrunk to its own track holds it less often: the nearest pad sits a track off at 52 of 106 shrunk input plates against 20 of 1,649 whole ones (Release 1.5 layout; 53 of 111 and 27 of 1,606 in Release 1.4). A pin is checked against its neighbour's whole plate, so two neighbours can shrink each other.
     - medium
     - None.
     - ``make plate-report`` on the release layout
   * - T25
     - Trunk wire that the router tapers near pins keeps the default spacing, not the double spacing, and neither the compliance report, which checked that the rule is attached, nor the sign-off routing check, which holds such nets to the LEF spacing, measured the spacing that trunk wire keeps. On the Release 1.3 layout 24 trunk pieces with another net closer than 0.6 um, all at tapered metal.
     - high
     - The compliance report measures the spacing of every trunk shape on met3 and met4 as drawn, and the route stage and the routed repair end with spacing rounds that route the other net again around a keep-out (design plan, Routing and repair). The Release 1.4 and 1.5 layouts read 0. The router still writes trunk wire at the default rule near pins: 546 um after the routed repair in Release 1.5 (444 um in Release 1.4).
     - compliance self-test (a signal wire 0.3 um from trunk met3, a tapered trunk piece 0.3 um from a signal); release run, compliance report
   * - T26
     - The plate check counted other nets' met3 wire segments only, not their via pads, and at the met3 spacing, and its count only goes to the log.
     - medium
     - It counts via pads too. It stays at the met3 spacing, which is what the router keeps from special wiring, and stays a log figure; the double spacing is now measured by the compliance report and the spacing rounds.
     - ``make trunk-access-selftest``; the route stages' logs
   * - T27
     - With the runs barred, rounds log router violations that it does not count (shorts on met2, touching a bar most likely), and no check names them: in the Release 1.4 run two in each of two rounds of the route stage and one in each of two rounds of the routed repair.
     - low
     - None; the bars go after their round, the later routes end with no violation, and sign-off DRC passes. The Release 1.5 run logged none.
     - release run, sign-off DRC
   * - T28
     - No pin so far has a li1 shape without a met3 track over it, so the branch that puts such a pin's plate on the nearest tracks has never run.
     - low
     - None.
     - not tested; listed
   * - T29
     - The wire reader kept the previous layer's width after a via inside one path: trunk met3 written after a via2 in a met2 path was read 0.14 um wide, and a signal 0.53 um from it read 0.61 um, a pass.
     - high
     - The width is taken from the new layer, or its trunk rule, after each via.
     - compliance self-test (layout "viawidth", 0.530 um)
   * - T30
     - End extensions were dropped: a trunk met3 end extended by 0.45 um read as extended by 0.15 um, and a signal 0.40 um past the real end read 0.70 um, a pass.
     - high
     - Each point's extension, where written, sets the end of its wire.
     - compliance self-test (layout "extension", 0.400 um)
   * - T31
     - The trunks are found by a walk through a fixed list of buffer, inverter and gate cells from the input ports; a tree cell outside the list, or a clock port that is not an input, would drop a subtree from every rule (a) row without notice.
     - high
     - The report stops unless the walk finds exactly ``clk`` and ``hclk``, and counts nets that carry the trunk rule outside the walked trunks in a row of their own (0 on the Release 1.5 layout, where the 382 walked trunks are the 382 nets with the rule; 343 in Release 1.4).
     - compliance self-test (layout "ruled": a signal net given the trunk rule); release run, compliance report
   * - T32
     - The flow's spacing rounds clear the nets that carry the trunk rule, the report measures the walked trunks: a trunk that a repair made without the rule would not be cleared.
     - medium
     - None beyond the report, whose rule row fails such a net, and T31's row, which fails the opposite case.
     - release run, compliance report
   * - T33
     - The count is not a count of places: two trunks too close count once for each, and a shape joins the first piece whose bounding box holds it, so two pieces of one net beside one other net can count once.
     - low
     - Each shape belongs to the piece that it touches, and two trunks too close are one violation for each pair of their pieces, listed under the trunk whose name sorts first; the report stops if it finds a trunk pair from one side only, and counts pieces and nets on both sides.
     - compliance self-test (layout "trunks": 1 violation at 2 pieces of 2 nets, 2 before); a layout with two pieces of one trunk 0.45 um from one signal read 2 (1 before)
   * - T34
     - The self-test covered little of the row: both faults were on met3, beside signal wire, exactly 0.300 um apart in parallel, on the port net ``hclk``, which is a trunk without the walk; its first grep matches the row line even at a count of 0, and the net name went into a regular expression.
     - medium
     - Seven more faults (via width, end extension, a met4 via pad 0.594 um from a signal on the diagonal, a supply piece 0.45 um from trunk met4, a clock leaf and another trunk 0.45 um from trunk met3, trunk met3 0.45 um from an SRAM's obstruction); the faults sit on a delay buffer's net, which only the walk finds; lines are matched by fixed strings of kind, distance and other net; the offenders list must name the trunk. Then a trunk met4 piece 0.45 um from an SRAM pin (must fail), and two layouts that must pass, a signal 0.600 um from trunk met3 under the rule and trunk met4 0.6 um from an SRAM pin; with the first moved to 0.59 um the self-test failed. Not covered: ports as neighbours.
     - compliance self-test on the release layout: every bad layout fails on its rule, and both good ones pass
   * - T35
     - Beside fixed metal the spacing rounds barred the whole other shape widened, a full strap or an SRAM obstruction, for every net during the route.
     - medium
     - Only the window of that shape within the double spacing of the trunk shape is barred. The branch first ran in the Release 1.5 route stage: its first spacing round barred 6 windows, and the next rounds read 2 pairs and then 0.
     - release run, route stage log
   * - T36
     - A trunk that is the later of a trunk pair is taken away, and its keep-outs against signals go with it, so both are routed again unprotected; a keep-out is checked against supply shapes only, not against other trunks or macro metal near it.
     - medium
     - None; the next round measures again.
     - listed
   * - T37
     - Rounds that gain nothing end on the worse layout without going back, and ``route_clean`` ends without an error whatever is left; up to about 76 detailed routes and 18 spacing scans in the worst case.
     - medium
     - The last allowed round is measured again, so the log gives what is left; the compliance report in ``make signoff`` is the gate.
     - release run, route stage logs
   * - T38
     - The access rounds take the nets to route again by their pins' box within 20 um and by met3 wire segments without via pads, so a net that passes over a run without a pin near, or holds a track only by a pad, is not routed again; the bars over the runs stay in the mending route.
     - medium
     - None beyond T22's widened round.
     - listed
   * - T39
     - The wide-metal rows of the spacing table are not doubled: beside a shape 3 um wide or more the LEF asks 0.4 um, and the report asks 0.6 um, not 0.8 um.
     - low
     - The plan states the reading: the trunk rule doubles the minimum spacing only, and the report measures that.
     - design plan; listed
   * - T40
     - The report set its spacing factor again under the flow's name, so a change to either copy would part the flow's rounds from the report; a settings comment spoke of segments where whole pieces are measured.
     - low
     - The report keeps its own factor under its own name, and the comment is corrected.
     - design plan
   * - T41
     - The overflow map looped without end on a route without overflow: with no entry it took the gcell as one database unit and walked every route guide unit by unit, so ``make place``, and with it CI, would hang once the trial route of the placed design came out clean (32 minutes at full load before it was stopped).
     - high
     - The gcell comes from the settings, and a report without entries gives one line that says so.
     - the map on an empty congestion report (0.3 s, one line)
   * - T42
     - ``make overflow-map`` failed on a clean route: its closing grep matched no line of a map without entries, and the rule then deleted the map.
     - medium
     - The grep takes the line of a map without entries.
     - the rule's grep on that map
   * - T43
     - The placer's routability mode, as set, moves the placement little: the bins' cap of 0.6 equals the target density, so the target never rises and cells can hardly swell, and three of the four options restate the placer's own values. The trial route of the placed design reads 6 tracks with the mode and 5 without; the mode acts only with a cap of 0.7, where the east column goes over the 60% ceiling.
     - medium
     - None under the plan's ceiling, since the cells with padding already need 57.9% of the free rows; the settings and the plan say so, and the run record does not credit the lower overflow after the clock tree to the swelling.
     - run record "Release 1.5", placement trials
   * - T44
     - The map's track counts were wrong where they matter: the top gcell row is 11.44 um high, not 6.9 um, and a whole macro outline was taken as blocked where its obstructions start inside the edge, so an edge could read full where the router found room and the other way round.
     - medium
     - The last row and column take the rest of the die, macros block by their own obstructions and pins, and a track counts as blocked where metal meets it anywhere in the two gcells of the edge; this gave the router's own capacity at all 58 entries of three trial routes, and the map prints a line where the two differ.
     - the map on three trial routes (run record "Release 1.5")
   * - T45
     - The map's net lists came from route guides, which count a net that crosses on two layers twice and a net whose guides touch both gcells without crossing, so they did not match the router's usage.
     - low
     - Each entry lists the router's own nets; the per-layer counts and the map excerpt say that they count nets with guides in both gcells.
     - release run, overflow map
   * - T46
     - The map dropped the router's overflow field, so an overflow on one layer beside room on the other read as spare room, and nothing held the entries to the route's total.
     - medium
     - The field is read and printed, and the map stops unless its entries add up to the route's total.
     - the map with a total of 3 given for a route of 1 stops with an error
   * - T47
     - The settings gave reasons that the runs do not bear out: the router's reserves do not make the placer's target the router's capacity, since the placer's figure falls as the reserves rise.
     - low
     - The comment now gives the trials' figures and says that the swelling can hardly act under the ceiling.
     - design plan
   * - T48
     - The router's routability verdict has no consequence, and without the hook the check was skipped without a word.
     - low
     - The report gives the value that the check returned, and without a hook it says that the design was not judged. It stays a report: the overflow check of the global route is the gate.
     - trial route without the hook (report line seen)
   * - T49
     - The map's net kinds and spans misled: every history bank was named as the ring, spans came from instance outlines, the clock ports' nets before the tree were called leaves, and clock cells with clear sites were not counted as padded.
     - low
     - Pin escapes name their macro, spans come from the pins, clock nets without the trunk rule are called so, and the clock trunk and leaf cells count with the padded ones.
     - release run, overflow map
   * - T50
     - The map listed nets in the order of their database handles, which need not repeat, and the plan did not describe the routability mode or the trial route of the placed design.
     - low
     - Guides are read in name order and nets listed by name; the plan's Regions section describes both.
     - design plan; two runs of the map alike
   * - T51
     - The clock channel's rows, where the clock root and four clock gates stand, reach only the grid generator's 0.8 um repair straps (x 926.90 and 928.74 um), which get no via to met5 at any crossing; the regular pair stands in the banks' halos. Their supply runs about 700 um up 0.8 um met4 to the first strip rail, about 9 mV more at the clock root by estimate. It was so in Release 1.5 as well.
     - medium
     - Closed in Release 1.8 by metal-only ECO 2: both straps are 1.18 um wide, the least that takes a via4, and each has a via4 array at every one of its 26 crossings with a met5 strap of its own net. The strap check of the ECO stage stops unless every met4 strap has a via to met5 of its own net, and it failed on both straps of the Release 1.7 database.
     - run record "Release 1.8" (strap check before and after, clock root drop before and after)
   * - T52
     - The space report took the strip's top at the lowest lane's bottom edge for every line, so under lanes 0 and 1 it left out the 27.88 um band below them (400 against 468 nets up the clock channel's line).
     - medium
     - Each line and each part of the sweep runs to the bottom edge of the lane above it, or the lower of its neighbours between lanes.
     - ``make space-report`` on the Release 1.5 and 1.6 layouts, Release 1.5's figures unchanged
   * - T53
     - The track count wrote full capacities and zero nets on a database without route guides, and its horizontal tables left out the bank kind, so the kinds did not add up.
     - medium
     - It stops when the counted windows hold no guides, and every table gives the bank kind.
     - the count on the tree stage's database stops; on the release route the kinds add up
   * - T54
     - The south-west block's open rows read 60.4% at the first global placement (59.5% in Release 1.5), while the target check reads 45.1% over all its rows, closed column included; the clock channel region's open rows read 62.4% and have no limit.
     - medium
     - Open. The plan states the ceiling as the target check measures it and gives the open-row figure.
     - floorplan target check; density report
   * - T55
     - A VPWR strap at x 1,741.56 um stands in lane 2's east halo, reaches no row above y 912.67 um, and takes two tracks from the corner's second edge (16 to 14, full at the first route).
     - medium
     - Closed in Release 1.8 by metal-only ECO 2: the strap stops at its last row's rail (y 911.44 um) with its via stack there, and its 19 via4 arrays above go. The track count gives the corner's second edge 16 tracks again. The strap check stops on a strap that runs more than 30 um past its outermost row; the three halo straps that stay are listed in it (T71).
     - run record "Release 1.8" (track count at the corner before and after)
   * - T56
     - The plan said two corner edges stayed full; four of the five are full at the first route.
     - low
     - The plan and the run record give all four.
     - design plan, run record "Release 1.6"
   * - T57
     - Nothing checks the tie step of the routed repair, and it takes antenna diodes for loads: two new tie cells drive only a diode and one drives a leftover ``buf_6``.
     - low
     - Open. The tie nets of standard cells are short, and a diode on a constant net does no harm.
     - none yet
   * - T58
     - The target check holds each lane to the channel pitches of the settings, so settings of one pitch over every lane would pass, and nothing checks that the rows over lane 2 are cut.
     - low
     - Open. The self-test's raised layout fails on a lane one pitch off its setting.
     - ``make check-targets-selftest``
   * - T59
     - The buffer insertion at SRAM pins looks for a free instance name but not a free net name, takes clock pins too, and its run after the routed repair's rounds has never inserted a buffer on a real case.
     - low
     - Open. Each SRAM clock pin has a net of its own, and a name clash stops the stage with an error.
     - none yet
   * - T60
     - The LEF abstract's count of reserved tracks open from edge to edge builds the track positions by adding the period again and again, so a met4 shape that ends exactly 0.45 um from the track at x 1,904.86 um counts as blocking it: the views log 7 open tracks where 8 are open by the rule.
     - low
     - Open. The integration notes give 8 and say why the log reads 7.
     - ``make views`` log against the integration notes
   * - T61
     - A restart dropped 8 cycles after the write passed every test: the new case wrote ``ALIGN`` only in continuous traffic, where a write always lands within 8 cycles of a warm-up count, and the older cases write it only before their first sample.
     - medium
     - ``align_restart`` gains a write in a pause while warm and adapting, and one followed by a late strobe; the fault patch ``restart_dropped_early`` is a sign-off fault entry.
     - ``test=hops_txoff`` with ``then=align_restart`` (sub-cases 19 and 20), sign-off faults check
   * - T62
     - The sign-off bench cannot see the cycle in which a write reaches the core, so a restart taken by a count in the write's own cycle looks like a legal earlier landing and passed every run.
     - medium
     - Unit benches on the patched RTL: the error unit driven cycle by cycle with writes at every offset from a count, and the canceller with probes that find each write's landing cycle and check the D, rise, ``ENABLE`` and ``ADAPT`` boundaries in all 8 phases. The sign-off bench still cannot tell these faults from a legal landing.
     - ``make eco1-unit`` (87 checks), ``make eco1-unit-selftest``, the fault ``restart_same_cycle``
   * - T63
     - The RTL takes ``CONTROL`` and ``BASIS_SCALE`` in cycle 12 of each sample, so a write that reaches the core in phases 0 to 3 of sample m's slot is used from sample m - 1 on. The specification said the first slot that starts after the write, and the model let sample m + 1 be the first, which the RTL never does. Present in Release 1.6 too.
     - medium
     - The specification gives cycle 12, the model takes ``CONTROL`` there exactly, and the landing bench checks the ``ENABLE`` and ``ADAPT`` boundaries.
     - ``make eco1-unit`` (canceller_landing_tb), ``align_restart`` sub-cases 17 and 18
   * - T64
     - The Release 1.6 workaround of clearing ``ADAPT`` for 4L slots is one slot short: with ``ALIGN`` landing in phase 2 of slot m and ``ADAPT`` set again 96 cycles later, sample m + 11 adapts on a window that still holds sample m.
     - low
     - The specification asks Release 1.6 firmware to keep ``ADAPT`` at 0 until 4L + 1 slots after the write's OKAY.
     - worked by cycles; Release 1.6 is not changed
   * - T65
     - The specification said that the first update comes at least 20 samples after the first sample with the new D; in phases 2 to 4 the oldest sample of its window is 19 samples after it.
     - low
     - The text gives the window's margin, 19 or more samples.
     - ``make eco1-unit`` (error_step_restart_tb checks the restart count at every offset)
   * - T66
     - No test writes ``ALIGN`` during the boot clear (ERROR), with ``COMMAND.CLEAR`` running while a write is held, or with ``hresetn`` dropping the request.
     - low
     - Open. The write decode excludes the boot clear, the clear does not touch the held write, and the bridge is that of Release 1.6; the review read each case in the RTL.
     - none yet
   * - T67
     - The unit benches run on the RTL alone, and the landing bench finds each landing through internal signal names.
     - low
     - Open. A renamed signal stops the bench rather than passing it; the netlists run the sign-off bench at gate level and are proved against the patched RTL.
     - sign-off gate-level runs, ``make eco1-equiv-chain``
   * - T68
     - A core reset with a write held, and a count with transmit-on 0 that takes a held write, look the same at the error unit's outputs whether the write is dropped or kept, since the next count starts from zero anyway.
     - low
     - Open. The specification states both, and neither can show at the block's ports.
     - ``make eco1-unit`` (warm timing in both cases)
   * - T69
     - The ECO's chain table keeps Release 1.6's scan wire length for chain 3, which grew by one flop.
     - low
     - Open. The scan shift check reads only the lengths. The new flop stands 10 um from ``rise_count_reg[0]``, whose clock leaf it shares, and 18 um from ``capture_address_reg[5]`` of lane 2, which adds about 15 um (measured between cell origins) to the chain's 13,222 um.
     - ``make scan-shift`` on the ECO netlist
   * - T70
     - The late-strobe sub-case and the landing bench's phase coverage rest on today's bridge latency and on the drift between ``clk`` and ``hclk``; a faster bridge would move the late-strobe write before the gap.
     - low
     - Open. A change of latency fails the sub-case's windows or the landing bench's phase count rather than passing silently.
     - ``test=hops_txoff`` with ``then=align_restart``, ``make eco1-unit``
   * - T71
     - The strap check as first written measured a strap's overrun against any via, and met5 straps cross every 27.78 um, so it passed the halo strap that the ECO cuts; it skipped horizontal and short met4 pieces, counted a via on the edge of two pieces for both, did not ask that a stack reach a rail or that a via4 land on its own net's met5, and the stage compared only the number of start failures.
     - medium
     - Straps are connected pieces of met4 in any direction; a via counts only where its cut lies on the piece; a row needs a full stack on a met1 rail and a via4 needs its net's met5; every crossing with a met5 strap that can hold a via4 must have one; the overrun is measured past the outermost row, with the three halo straps that stay (VPWR 913.56 and 1,907.16 um, VGND 954.96 um) listed as kept; the stage stops unless the start's failing straps are exactly those it changes. Open: those three straps still run about 700 um past their rows.
     - the strap check on both databases, run record "Release 1.8"
   * - T72
     - The search for displaced nets read a wire's bounding box through a call whose result differs between the router used here and OpenROAD, so the script stopped under OpenROAD.
     - medium
     - The search reads every routed net's shapes directly, as the flow's queries do.
     - ``make eco2`` (18 s)
   * - T73
     - The VGND strap, widened about its centre and then pushed off the reserved track, stood at exactly the met4 spacing (0.30 um) from the reserved wire at 929.66 um over 702 um, where Release 1.7 kept 0.37 um.
     - low
     - It keeps its east edge and widens west (927.96 to 929.14 um), 0.37 um from the reserved wire and 0.47 um from VPWR.
     - design plan, Power grid; ``make eco2``
   * - T74
     - The plan gave the new via4 arrays' met5 pads as 1.42 x 3.2 and 1.42 x 1.6 um; they are 1.42 x 3.02 and 1.42 x 1.42 um.
     - low
     - The plan gives the drawn sizes.
     - design plan, Power grid
   * - T75
     - The plan said the channel's rows hold the clock root and four clock gates; they hold 63 cells, among them scan flops, tie cells and large inverters.
     - low
     - The plan lists them.
     - design plan, Power grid
   * - T76
     - The plan's step 3 said the stage stops on a displaced net with a pin under the new metal, which the script did not check.
     - low
     - The stage stops if a port or macro pin on met4 stands within twice the met4 spacing of the new metal (cell pins are on li1 and met1).
     - ``make eco2``
   * - T77
     - The plan gave no figure for lane 2's drop after the cut of its halo strap, whose 19 via4 arrays joined the VPWR met5 straps over lane 2.
     - low
     - The sign-off drop run is the measure, and the run record gives lane 2's macro and the cells east of it before and after.
     - run record "Release 1.8"
   * - T78
     - Smaller data cells were held to the 0.6 ns slew bound on the wires from before their route only. The route took ``net2413`` from 28.6 to 42.1 fF, and its driver ``load_slew2413``, now a ``buf_1`` in place of a ``buf_2``, reached 0.815 ns of slew at sign-off, over the 0.75 ns limit (6 pins over in all). The stage wrote them into its limits report and did not stop.
     - high
     - After each route the stage holds every pin to the slew, load and fanout limits and stops on a pin that was not over at the start; smaller data cells that the route takes over their bounds go back to their old size and are routed again. The data cells' measure is left out of the release (T79).
     - ``make eco3``, its report ``eco3.rpt``; sign-off's electrical check on the ECO 3 database
   * - T79
     - The data cells' route of 9,026 nets ended with 24 tracks of global overflow (met1 4, met2 18, met3 1, met4 1; the fullest gcells at 1,352 to 1,380 um, 607 to 635 um, at 102%), in every trial (28, 23, 24 and 24), and the stage went on to detailed routing.
     - high
     - The stage stops on any overflow before detailed routing. The data cells' measure is weighed and left out of the release, with its figures in the plan.
     - ``make eco3-route-overflow``, every line 0
   * - T80
     - The stage read the skew 0.027 ns below the clock report on the start database and 0.057 ns below it after the trial (0.423 against 0.480 ns), so its bound of 0.47 ns would allow about 0.53 ns at sign-off, over the plan's budget of 0.5 ns.
     - medium
     - The stage holds its skew at 0.43 ns, 0.07 ns under the budget, and the plan gives both gaps.
     - ``make clock-report`` on the ECO 3 database, against 0.5 ns
   * - T81
     - The stage read hold at the fast corner as +0.079 ns where sign-off read +0.073 ns, so its floor of 0 would allow about -0.006 ns at sign-off.
     - low
     - The floor is 0.01 ns.
     - sign-off's hold slack at the fast corner on the ECO 3 database
   * - T82
     - The plan called its estimates low rather than high. For the 249 flops of the trial the energy ratio gave 70.7 uW against 18.8 uW measured, since a flop's clock pin takes the same energy in both sizes, and for the 162 delay-search gate copies, whose enable never rises, 71.2 uW against 2.6 uW.
     - low
     - The plan says where the estimate is high and where low, and gives the trial's total (2.23 mW estimated, 2.78 mW measured). The flops belong to the data cells' measure, which the release leaves out.
     - run record "Release 1.9", measured saving by element
   * - T83
     - The plan called the power table's 77.4 mW the logic's, though 18.55 mW of it are the macros' typical views; the table's rows for the standard cells add up to 58.9 mW.
     - low
     - The plan gives the table, the macros' share and the standard cells' 58.88 mW apart.
     - design plan, Power recovery ECO 3
   * - T84
     - The goal for added cells counted antenna diodes, which sign-off's frozen figures leave out; of the trial's 7 added cells sign-off counted the one repeater that antenna repair put on a net. The plan gave 248 resized flops where the trial had 249.
     - low
     - The plan states what the goal counts and the trial's figures.
     - sign-off's frozen figures on the ECO 3 database
   * - T85
     - In the route after the clock cells step down, 388 trunk pins get no access plate (1,621 plates for 2,009 pins), because the smaller cells' pins leave no room for one. The stage has no stop of its own on a trunk's pin access.
     - low
     - Open. The flow's trunk access and spacing rounds run after the route and end at zero runs over the allowance and zero pairs under the double spacing, and the compliance report measures both on the result.
     - ``make compliance`` on the ECO 3 database
   * - T86
     - Firmware that cleared ``ENABLE`` while adapting lost the updates of the last two samples that took ``ENABLE`` = ``ADAPT`` = 1. A lane ran a sample's reads only when that sample took ``ENABLE`` = 1, and the update of sample n is formed behind the read for sample n + 2, so with samples m and m + 1 at ``ENABLE`` = 0 the updates of m - 2 and m - 1 were dropped, although the interface specification applies them and the error unit counted them in ``STATUS.DRAINED``. Word 0 of profile 0 in lane 0 read 0x007a019c where the specification gives 0x007a01a1.
     - high
     - ECO 4: each lane keeps the ``ENABLE`` of the last two samples and runs a sample's reads when it or the sample two before took ``ENABLE`` = 1. The read assertions follow.
     - ``test=strobes +then=enable_clear``; the faults of ``signoff/canceller_eco4.toml``
   * - T87
     - The configuration's frozen table named the six new flops ``$_DFF_PP0_``, as synthesis named them on the window's gated clock, where the stage names them ``$_DFFE_PP0P_`` after synthesis of the flops with a load enable on the ungated clock, and its reason put them on a window gate copy. The frozen check failed on 6 added clock sinks and 6 names that matched no change.
     - medium
     - The table names the flops as the stage makes them, on the leaf of the lane's ``read_active_reg``.
     - sign-off's frozen check on the ECO 4 database
   * - T88
     - The stage's repair held only the nets that touch no new cell, so it could have buffered start nets on a new cell's pins: ``lane_enable``, the copy of ``window_shift_reg`` that also drives window gate enables, and the feeding flops' outputs at the scan stitches. No count of the frozen figures would have shown it. The release run's repair added no cell.
     - low
     - The repair holds every start net, acts on the nets that the stage made, and the stage stops if a repair cell lands on a start net.
     - ``make eco4``, its report ``eco4.rpt``
   * - T89
     - The specification's advice for Release 1.9 and earlier gave a wait of 16 cycles after an OKAY without naming the clock, and firmware counts ``hclk``.
     - low
     - Firmware clears ``ENABLE`` only once ``STATUS.DRAINED`` reads 1, which comes after the last update's write.
     - interface specification, Update
   * - T90
     - The bench cannot see the cycle in which a write reaches the core. It pins only the first sample that takes each ``CONTROL`` write, so the sweep of ``enable_clear`` shows that writes took effect from the slot of their issue and from the next, not which phase each landed in. Back-to-back writes land about 16 cycles apart, so ``ENABLE`` was never seen off for a single sample.
     - low
     - Open. The sweep issues each value at every cycle of a slot, and the bench fails when eight or more writes of one value all take effect at the same distance from their issue.
     - ``test=strobes +then=enable_clear``, the bench's report of each ``CONTROL`` write
   * - T91
     - ``STATUS.DRAINED`` is read only in pauses of ``enable_clear``, where it is 1, so its 0 in cycles 14 to 45 of a sample with ``ENABLE`` = ``ADAPT`` = 1 is not checked by that case.
     - low
     - Open.
     - none
   * - T92
     - Three mutants of the sign-off's mutant check survive on every configuration from Release 1.6 on: the bus-done input inverted in the AHB slave's response hand-off (``ahb_slave.sv``), the bridge's busy flag stuck at 0 (``register_bridge.sv``), and lane 2's ``clear_busy_reg`` stuck at 0 in the read-select logic (``filter_lane.sv``). The mutant check passes (29 of 30 and 18 of 20), and the survivors were not listed before.
     - low
     - Open. Each needs a test of its own: a response taken in the cycle that the AHB side leaves its wait state, an ``hresetn`` that falls while the core runs a request, and a ``COMMAND.CLEAR`` with ``ENABLE`` = 1 whose sweep meets a sample's reads on the same word.
     - sign-off's mutant check, its survivor notes
