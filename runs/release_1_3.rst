Release 1.3
===========

Release 1.3 closes the last rule of the compliance report, the pin access of the clock trunk nets. Release 1.2 left 23 trunk nets that reached a pin by 1.2 to 2.7 um of met2, over the plan's 1.0 um allowance. The RTL, the floorplan, placement, the clock tree and global routing did not change: the global-routed database of this release is the one of Release 1.2 (same DEF), and only detailed routing and the routed repair differ.

Unless a row says otherwise, the trial figures are the flow's own, from the global-routed database of Release 1.2: trunk runs over the allowance (met1 or met2 pieces of a trunk net longer than 1.0 um, counted by the route stage the way the compliance report counts them), after the route stage and after the routed repair.

The runs over the allowance in Release 1.2
-------------------------------------------

The compliance report now names, for every long run, the pin that it reaches, the met3 track nearest the pin's via and the net whose met3 holds that track, or the track beside it within the trunk's double spacing. On the final DEF of Release 1.2 (``make compliance`` with ``COMPLIANCE_DEF`` set to it, measuring segment by segment as the report then did) the 23 nets had 27 runs::

    net                pin                                                        run (met2, y)    track    held by
    clk_tap_2_net      clk_tap_2_2/A                                              785.67-787.51    787.78   clk_tap_2_2_net (own output)
    clk_tap_0_0_net    clk_delay_eco_4/A                                          752.01-753.85    751.74   clk_delay_eco_4_net (own output)
    clk_tap_0_0_net    clk_delay_108/A                                            791.11-792.95    793.22   clk_delay_108_net (own output)
    clk_tap_0_0_net    clk_delay_eco_30/A                                         749.97-751.13    749.7    clk_delay_eco_30_net (own output)
    clk_tap_0_2_net    clk_delay_106/A                                            586.77-587.93    586.5    clk_delay_106_net (own output)
    clk_tap_1_0_net    clk_delay_eco_10/A                                         883.59-885.43    885.7    clk_delay_eco_10_net (own output)
    clk_tap_1_3_net    clk_delay_28/A                                             1027.41-1029.25  1027.14  clk_delay_28_net (own output)
    clk_tap_2_1_net    clk_delay_158/A                                            755.41-756.57    755.14   clk_delay_158_net (own output)
    clk_tap_2_2_net    clk_delay_124/A                                            779.21-780.37    778.94   clk_delay_124_net (own output)
    clk_tap_3_0_net    clk_delay_40/A                                             1029.45-1030.61  1029.18  clk_delay_40_net (own output)
    clk_tap_3_1_net    clk_tap_3_1_7/A                                            936.97-938.81    936.7    clk_tap_3_net (other trunk)
    clk_tap_3_1_net    clk_delay_eco_16/A                                         931.53-932.69    931.26   clk_tap_3_1_1_net (other trunk)
    clk_tap_3_2_net    clk_delay_eco_25/A                                         918.95-920.11    920.38   clk_delay_139_net (other trunk)
    clk_tap_3_3_net    (no pin at either end)                                     1054.44-1057.13  -        - (mid-route)
    clk_delay_2_net    clk_tap_1_0_1/A                                            885.63-887.47    887.74   clk_tap_1_0_1_net (own output)
    clk_delay_145_net  clk_delay_15/A                                             891.07-892.91    893.18   clk_delay_15_net (own output)
    clk_delay_115_net  clk_delay_18/A                                             1156.27-1157.43  1157.7   clk_delay_18_net (own output)
    clk_tap_3_1_2_net  gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_136/CLK     971.31-972.47    972.74   clk_tap_3_2_4_net (other trunk)
    clk_tap_3_1_2_net  gen_lane[2].u_lane.u_datapath_gate.u_cell_copy_128/CLK     927.79-928.95    929.22   clk_delay_89_net (other trunk)
    clk_tap_1_1_3_net  clk_tap_1_1_3/X                                            1250.79-1252.29  1250.86  clk_delay_eco_2_net (other trunk)
    clk_delay_22_net   clk_tap_1_2_4/A                                            886.31-887.47    887.74   clk_delay_147_net (other trunk)
    clk_tap_2_0_2_net  gen_lane[2].u_lane.u_window_gate.u_cell_copy_21/CLK        719.37-720.53    719.1    clk_delay_58_net (other trunk)
    clk_tap_0_0_1_net  gen_lane[0].u_lane.u_datapath_gate.u_cell_copy_4/CLK       741.13-742.29    740.86   _00456__copy_4 (own output)
    clk_tap_0_3_3_net  gen_lane[1].u_lane.u_window_gate.u_cell_copy_12/CLK        801.99-803.83    804.1    clk_delay_44_net (other trunk)
    clk_tap_2_2_2_net  gen_lane[2].u_lane.u_window_gate.u_cell_copy_48/CLK        786.35-787.51    787.78   clk_delay_130_net (other trunk)
    clk_tap_2_3_1_net  clk_leaf_119/A                                             799.27-800.43    800.7    clk_leaf_119_net (own output)
    clk_tap_3_2_4_net  u_delay_search.gen_chain[2].u_bank_gate.u_cell_copy_31/CLK 1003.27-1005.11  1005.38  clk_tap_3_2_6_net (other trunk)

Fifteen runs sit under the cell's own output, eleven under another trunk and one lies in the middle of a route; no signal net holds any of the tracks. The output of a delay buffer or tap leaves its wide X pin on the track that also runs over the A pin and heads back over A towards its loads, and with double spacing the input's stack then has to land two or three tracks away. The rip-up rounds of Release 1.2 rerouted both nets in the same pass, and the router put the output back, since nothing kept the input's track.

What the router honours
-----------------------

Each attempt below is one run of the route stage and the routed repair on the same global-routed database, 40 s to 2.5 minutes on 8 threads. These first attempts counted runs as the report then did, one wire segment at a time (see the next section).

.. list-table::
   :header-rows: 1

   * - attempt
     - runs over the allowance
   * - Release 1.2's route
     - 75 after the detailed routes, 26 after its rip-up rounds, 23 after the routed repair
   * - trunk nets routed alone, every other net set special and left unrouted
     - 77, so the conflicts lie among the trunks themselves
   * - a via2 of the trunk net's own special wiring over each input pin
     - 16, and 1,495 met3 violations that did not clear (the via's lone met3 pad is under the 0.24 um² area rule)
   * - the via2 and a 1.0 um met3 bar on the pin's track
     - 9, no violation; with the bars taken away 2,119 met3 width and 221 area violations, because the router's own metal leant on the bars, which one more route mended (9 left, wiring check clean)
   * - the bars kept as regular wiring of the nets, as paths appended to their wires
     - not used: the wiring check found 5,067 dead ends and 2,180 paths not joined to the net's wire
   * - a plate over the pin's track and one track each side, 0.8 um long
     - 2 after the route, 1 after the routed repair
   * - bars on the two tracks beside the pin's track only, so that they touch none of the net's own metal
     - 37 after the route
   * - bars with a 0.86 um slot over the pin's track
     - 135 with the bars held
   * - plates, then bars beside the track while the mending route runs
     - 4 after the route, 2 after the routed repair
   * - plates, and the rounds for long runs routed with the plates held, each run's own layer barred for its round
     - 1 after the route and 1 after the routed repair, where a plate on the output of ``clk_delay_15`` shut its input out of its own track
   * - the same, with no plate on outputs
     - 0 after the route, 0 after the routed repair

The plate is the shape that works. Other nets keep their spacing from special wiring of a trunk net, and the net's own via stack lands inside it. With bars beside the track only, or a slot between two bars, the router did not land the stacks between them. It seems to keep the net's own stack spaced from special wiring that the stack does not overlap, but we did not confirm the cause. Once the plates are taken away, the met3 that they covered at the stacks falls short of the area and width rules, so a last route mends it, and that route moves a few stacks again. The rounds catch those: each routes the long trunks, and the nets whose met3 passes within 1.5 um of their runs, with the plates held and each run's own layer barred over its length for that route.

The route stage checks that the router honoured the plates: after every held route it counts other nets' met3, wire and via pads, within the met3 spacing of a plate. Each held route of this release counted none. ``make trunk-access-selftest`` sets the plates two tracks off every pin on the routed design, where the check counts over a thousand shapes of other nets (1,347 on the release layout, wire and via pads). ``make compliance-selftest`` on the release layout fails each of its six bad layouts on its own rule.

How a run is measured
---------------------

A fresh review of the change, by a reviewer who read the requirements, the plan and these scripts, found that the report measured each met1 or met2 segment alone and without its via pads. A run that the router split in two at a taper point passed (1.38 um of met1 to ``clk_delay_93/A``, in segments of 0.68 and 0.70 um), and a via stack a whole track from its pin measured 0.82 um, where the plan's derivation of the 1.0 um allowance, 0.685 um of met2 with the via pads for the nearest track, gives about 1.2 um. The report and the route stage now take each connected piece of met1 or met2 of a trunk net, segments and via pads together, and measure its longer side. The compliance self-test gains a layout with two 0.7 um met2 segments end to end, which the report fails.

On the layout of the last attempt above, the new measure found 41 runs over the allowance: 33 at the X pins of taps and delay buffers (31 of 1.19 to 1.20 um, a stack one track from its via1, and 2 of 1.53 um), 5 at inputs and 3 mid-route pieces of met1. With the rounds on the new measure:

.. list-table::
   :header-rows: 1

   * - outputs
     - runs after the route stage
     - after the routed repair
   * - no plate
     - 8
     - 8
   * - the output's own track only, two tracks or more from its cell's input track
     - 7
     - 7
   * - full plates like the inputs (kept)
     - 0
     - 0

So outputs now take full plates too.

The stage
---------

``flow/trunk_access.tcl`` finds the trunk nets by their non-default rule and their pins by query: every pin on a standard cell, 2,002 pins of 315 nets in the route stage and 2,058 of 343 in the routed repair, whose balancing adds delay buffers. The via point of each pin lies where a met2 track crosses the pin's li1 or met1 shape, under the met3 track nearest the pin's middle. A plate that would come within the trunk spacing of another net's plate or pin track, or within the met3 spacing of the supply grid, shrinks to the pin's own track (144 and 150 plates), and none was left out. ``route_clean`` in ``flow/setup.tcl`` holds the plates through the three routes and legalizations, sets them again after each legalization, takes them away for the mending route, and then runs up to six rounds:

::

    route stage           held route 12 long, 0 other-net met3 at plates; rounds 11, 3, 1, 1, 1, 0
    routed repair, 1st    held route 14 long, 0 other-net met3 at plates; rounds 12, 1, 0
    routed repair, 2nd    held route 1 long, 0 other-net met3 at plates; round 0

The stages repeat bit for bit: the route stage and the routed repair on 4 and 8 threads gave the same final DEF (SHA-256 7ee029dc...). The compliance self-test gains a layout in which one trunk output is put back over its own input (the output's met3 along the input pin's track, the input reaching the pin by met2 from two tracks below). The report fails it and names the holder as the cell's own output::

    (a) trunk wire on met3/met4 only    343 nets    1  clk_delay_eco_0_net
      clk_delay_eco_0_net    clk_delay_0/A    met2 x 1233.35-1233.64 y 1237.76-1239.48  track 1239.3  held at 1239.3 by clk_delay_0_net (own output)

Release run
-----------

A clean checkout of commit 2a1b5f6, built from nothing with an empty ``build/`` and an empty ``HOME``, gave the final DEF of the trial runs on 4 and 8 threads (SHA-256 7ee029dc...). ``make signoff SIGNOFF_ARGS=--record`` took 1,318 s: the sign-off command gave SIGNOFF PASS with 28 checks and renewed the record, and of the own checks the compliance report (0 violations), the clock report at every corner and mode, the scan shift (8 of 8 chains), the four-state runs and both netlist proofs (557 of 557 and 27,272 of 27,272 compare points) passed, while the overflow check (5 and 5) failed. ``signoff run --release`` on the same build gave SIGNOFF PASS with 29 checks (923 s), ``make views`` wrote every view without error (62 s), and ``make views-compare`` put the setup arcs of the timing models within 1 ps of sign-off, with the clock-to-output arcs about 5% short as before (47 s). The compliance report of the release layout::

    (a) clock trunks routed                              343 nets              0
    (a) trunk rule with 2x spacing                       343 nets              0
    (a) trunk wire on met3/met4 only                     343 nets              0
    (b) clear site each side of padded cells             16734 cells           0
    (c) empty met4 tracks: signal and clock wire         417 tracks            0
    (c) empty met4 tracks: macro pin escapes             0 tracks              0
    (c) empty met4 tracks: power shapes                  417 tracks            0
    (c) empty met4 tracks: macro pins within spacing     752 pins              0
    compliance: 0 violation(s)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - trunk nets over the pin-access allowance
     - 23
     - 0
   * - compliance report
     - 23 violations
     - 0 violations
   * - setup slack (ss), hold slack (ff), sign-off
     - +0.113 ns, +0.070 ns
     - +0.122 ns, +0.073 ns
   * - setup slack after the routed repair, flow
     - -0.011 ns
     - -0.001 ns
   * - ``clk`` at the slow corner, sign-off parasitics
     - 2.486 to 2.958 ns, skew 0.473 ns
     - 2.493 to 2.938 ns, skew 0.446 ns
   * - global route overflow, first route and after the repairs
     - 5 and 5
     - 5 and 5 (same global route)
   * - placed cells, cell area
     - 45,861, 490,753 um²
     - 45,845, 490,587 um²
   * - power, static drop
     - 140.3 mW, 0.55%
     - 140.2 mW, 0.55%

The latest sink's path by level at the slow corner with the sign-off parasitics of the release layout (``make clock-report``)::

    level            cell          net span     arrival   cell delay   slew
    root             clkbuf_16       46 um       0.518      0.518      0.495
    first tap        clkbuf_16    1,558 um       1.124      0.540      0.231
    second tap       clkbuf_16      509 um       1.658      0.530      0.380
    last tap         clkbuf_16      678 um       2.358      0.668      0.514
    leaf driver      clkbuf_8       751 um       2.935      0.506      0.173
    sink gen_lane[2].u_lane.capture_address_reg[2]    203 um       2.938

The tree is the same as in Release 1.2 up to the routed repair's balancing, and the latest sink is the same register; the last tap's net now spans 678 um. The worst setup paths still start at ``u_history_ring.aligned_select[0]``, now into the basis generator's low and high products at +0.122 ns, so its select fan-out was left as it is.

Global routing overflow
-----------------------

The route-overflow check ran again on this release's layout and reads 5 tracks after the first route and 5 after the repairs, the figures of Release 1.2, since this release did not touch global routing. No attempt on it was made in this release, and the row stays in ``signoff/pending``.

Not run or not checked
----------------------

Every SRAM figure rests on the macros' typical-only views. The fresh review of this change is in the design review (rows T20 to T28), and its open rows stand here too. The route stage reached zero only in the sixth of its six rounds, and a stage ends without an error when runs remain: the compliance report in ``make signoff`` is the gate. A plate fixes the track over a pin but not where the stack sits along it, and a plate shrunk to its own track (144 in the route stage, 150 in the routed repair) holds the track less often. The router writes 458 um of trunk wire near pins with the default spacing instead of the double spacing (its taper), and neither the compliance report, which checks that each trunk net carries the rule, nor the sign-off routing check, which holds such nets to the LEF spacing, measures the spacing that trunk wire keeps. The plate check counts at the met3 spacing and only goes to the log. No pin has yet had a li1 shape without a met3 track over it, so that branch of the via point has not run. The trial figures are the flow's, not the sign-off command's.
