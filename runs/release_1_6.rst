Release 1.6
===========

Release 1.6 changes the floorplan where the global route ran full, sized from the router's own tracks, and clears the last track of overflow: the global route of the release layout has none after the first route and none after the repairs (0 and 1 in Release 1.5). Lane 2 stands one mesh pitch lower with a wire-only channel over it, banks 1 and 2 stand 13.8 um further west, and the met4 straps stand in pairs every 165.6 um. The RTL, the outline, the pin edges, the SRAM orientations, the halos, the reserved met4 tracks, the region ceiling, the padding, the router's layer reserves and the overflow check stay as they were. Two faults that the new layout brought out at sign-off were fixed in the flow: repair hung two SRAM pins on one buffer, and a tie net of 1.3 mm broke the slew limit. With everything that Release 1.5 closed still closed, the design is signed off by the release run of commit 7ac327d: ``make signoff`` gives SIGNOFF PASS and every own check passes, the overflow check included.

The count at the corner
-----------------------

``make track-count`` counts, on a global route, the router's tracks after supply, macro metal and the layer reserves at each gcell edge around lane 2's north-east corner, over lane 2, in the column between banks 2 and 3 and at the feet of the lane macros, and the nets whose route guides cross each edge, sorted by kind: clock trunks, other clock nets, nets of the north ports, nets with pins east and west of lane 2 ("across"), nets of a bank's pins and the rest. The global route stage now writes the same count after its first route (``reports/5_global_route.first.track_count.rpt``). A net with guides in both gcells of an edge need not cross that edge on that layer, so the guide count is an upper bound on the router's use. The Release 1.5 figures below come from its placement and tree routed again by the present stage, whose first route is the same as that of Release 1.5 (no overflow), and from its saved route after the repairs.

At the first route of Release 1.5, the vertical edges from the row under lane 2's top edge into the channel row, across the east column (27 edges from x 1,731.9 to the die edge):

.. list-table::
   :header-rows: 1

   * - boundary crossed (y, um)
     - tracks
     - nets
     - clock trunks, other clock
     - north ports
     - across
     - other
     - edges full
   * - 1,421.4
     - 432
     - 295
     - 5, 17
     - 0
     - 92
     - 181
     - 3
   * - 1,428.3
     - 432
     - 304
     - 5, 17
     - 1
     - 105
     - 176
     - 3
   * - 1,435.2 (lane 2's top edge)
     - 432
     - 302
     - 5, 12
     - 1
     - 121
     - 163
     - 7
   * - 1,442.1
     - 436
     - 272
     - 3, 10
     - 4
     - 106
     - 149
     - 1

The five edges beside the macro at its top edge read 14/14, 16/16, 18/18, 10/10 and 18/18 (nets over tracks). The column had room across its width, 302 nets in 432 tracks, but the crossing nets climb along the macro's edge, the shortest way into the channel. The channel over lane 2 then had 159 tracks (met1 102, met3 57, to the die edge) through the macro's middle for 148 nets, 144 of them across, so it had 11 to spare. The north ports' nets reach the corner's rows at one at most.

The column between banks 2 and 3 carried 199 to 218 nets in 229 to 231 tracks in every row of its top 90 um, 20 to 26 of them nets of the banks' pins before the buffers at shared pins, the rest the wiring of the logic that the column holds. The closed column between banks 0 and 1 had 104 nets across its top in 154 met2 and 57 met4 tracks (``make space-report``). The strip under lane 2 carried 473 nets in 908 tracks through the macro's middle. At the feet of the lane macros, the six edges beside each live edge carried 89 to 99 nets in 89 to 96 tracks.

Every 41.4 um band beside a macro edge held one gcell that a met4 strap crosses, which keeps 10 of its 16 to 18 vertical tracks, because the strap's via stacks reach the rails in every row.

``make space-report`` counts, on the final layout, the nets whose routed wire crosses a line through each channel and column (the design plan, Strips and columns, gives the rule). On both layouts:

.. list-table::
   :header-rows: 1

   * - line
     - Release 1.5
     - Release 1.6
   * - strip, up the clock channel's middle; most on any line
     - 573; 659 (x 1,088)
     - 468; 638 (x 1,101)
   * - strip under the middle of lane 2
     - 415
     - 397
   * - top of the column between banks 0 and 1, clock channel, column between banks 2 and 3
     - 104, 18, 212
     - 85, 21, 204
   * - column between banks 2 and 3, halfway up
     - 158
     - 168
   * - feet of the lane columns, west of lane 0 to east of lane 2
     - 198, 412, 409, 207
     - 194, 260, 354, 211
   * - north channel over lanes 0, 1 and 2, to the core edge (to the die edge)
     - 37, 73, 116 (37, 91, 152)
     - 36, 80, 142 (36, 98, 152)

The floorplan
-------------

The design plan (section "Channel and column sizes") derives the three changes from this count, with the tracks needed, the tracks given and the headroom, and says why the other places that the corner suggested were not changed. In short:

.. list-table::
   :header-rows: 1

   * - change
     - tracks needed (first route)
     - tracks given
     - headroom
   * - lane 2 one mesh pitch lower, rows over it cut: the channel over lane 2 55.91 um high
     - 153 nets through the macro's middle
     - 273 (met1 175, met3 98)
     - 120
   * - banks 1 and 2 13.8 um further west: the column between banks 2 and 3 112.49 um wide
     - up to 223 nets a row in its top 90 um
     - 265 a row
     - 42 to 66
   * - met4 straps in pairs every 165.6 um
     - the edges beside the macros
     - 6 to 8 tracks back in the gcell that each band lost to a strap, at two bands in three
     - see the lane feet below

The cost is rows: lane 2's channel takes 11,224 um² of rows from lane tile 3, whose padded density at the first global placement rises to 59.4%, and the south-west block's open rows read 60.4%, against 59.5%. The static drop rises from 0.55% to 0.69% of the supply (VGND; 0.67% on VPWR). The floorplan script finds every macro by query as before, the target check reads the channel pitches of each lane, and its self-test gained a layout with lane 2 one pitch higher, which fails the check. Lanes 0 and 1 keep one pitch, and their ring's top pieces and lane 2's now get one reversed met5 pair each.

Trials
------

Each trial ran from the floorplan to the global route (about a minute, 4 threads) and changed what the last map or count gave a reason for. "Trial route" is the global route of the placed design before the tree, and the region density is the highest padded density of a plan region at the first global placement. The figures are the flow's.

.. list-table::
   :header-rows: 1

   * - trial
     - trial route
     - overflow, first route and after the repairs
     - region density
     - where, and what it showed
   * - lane 2 one pitch lower, rows over it open
     - 8
     - 5, 3
     - 58.9%
     - lane 2's new corner, the column between banks 2 and 3, the feet of lanes 0 and 1; the placer put lane 2's logic into the channel rows, and its wires to the write port climbed the macro's east edge
   * - lane 2 one pitch lower, rows over it cut
     - 7
     - 4, 8
     - 59.8%
     - all at the mouth of the column between banks 2 and 3, which the cells pushed out of lane tile 3 crowded; the corner and the channel clear (156 to 160 nets in 273 tracks)
   * - the same, with the top 200 um of the column between banks 0 and 1 open at 50%
     - not run
     - 5, 3
     - not measured
     - deeper in the column between banks 2 and 3, and the foot of lane 1's east edge
   * - lane 2 one pitch lower, rows cut only in the 28.03 um over its top edge
     - not run
     - 2, 1
     - 58.8%
     - the mouth of the column between banks 2 and 3, at 217 to 233 nets in 229 to 231 tracks a row over its top 90 um
   * - lane 2 flush with the core edge, so that crossing nets take the strip
     - not run
     - 440, 288
     - not measured
     - the top of the die; stopped
   * - bank shifts of 9.2 and 23.0 um, with lane 2 as in the second and fourth rows and alone
     - 3, 35, 4
     - 5, 4; 32, 58; 3, 4
     - 59.7%, 59.5%, 59.1%
     - the floorplan's pin-edge rule placed bank 1 4.6 um west and left bank 2 where it was, so these widened the clock channel and not the column; the strip above bank 2, the column between banks 2 and 3 and lane 2's corner
   * - lane 2 lower, rows cut, banks 1 and 2 13.8 um further west
     - 1
     - 2, 2
     - 59.4%
     - the feet of lane 0's west edge and lane 1's east edge; the corner and both bank columns clear
   * - the same, with rows cut only over lane 2's top 28.03 um
     - 5
     - 1, 6
     - 59.0%
     - scattered: the clock channel's mouth, the strip, the foot of the column between lanes 0 and 1, lane 2's corner
   * - banks 1 and 2 13.8 um further west alone
     - 1
     - 3, 1
     - 58.6%
     - the feet of lanes 0 and 1
   * - the release floorplan: lane 2 lower, rows cut, banks moved, straps in pairs every 165.6 um
     - 3
     - 0, 0
     - 59.4%
     - none
   * - straps in pairs every 165.6 um alone, on Release 1.5's floorplan
     - 6
     - 3, 5
     - 59.4%
     - the strip above bank 2, the foot of lane 1's east edge and both top corners of lane 2
   * - the release floorplan with a tie cell for each load before the placement repair
     - 4
     - 1, 1
     - 59.4%
     - the foot of lane 0's west edge; the ties went into the routed repair instead, after the global route

The release floorplan's track count at its first route:

.. list-table::
   :header-rows: 1

   * - place
     - Release 1.5
     - Release 1.6
   * - channel over lane 2, through the macro's middle
     - 148 nets in 159 tracks
     - 153 in 273
   * - five edges beside lane 2's east edge at its top edge
     - 76 in 76
     - 75 in 80
   * - across the east column at lane 2's top edge
     - 302 in 432, 7 edges full
     - 258 in 442, 4 edges full
   * - column between banks 2 and 3, fullest row in its top 90 um
     - 218 in 231
     - 223 in 265
   * - strip under lane 2, through the macro's middle
     - 473 in 908
     - 404 in 814
   * - feet of the lane macros, six edges beside each live edge, lanes 0 to 2 west and east
     - 90/93, 90/96, 91/93, 99/96, 91/89, 89/92
     - 91/89, 46/98, 89/95, 100/98, 71/95, 90/96

The aim was two spare tracks on every edge at the corner at the first route. The count does not show it: four of the five edges beside the macro still read as many nets as tracks (14/14, 14/14, 18/18 and 16/16), and the feet of lane 0's west edge and lane 1's east edge read more nets than tracks. The router reports no overflow on any of them, after the first route or after the repairs, but these are the places where the next change to placement is likely to show overflow first.

Faults that sign-off found on the new layout
--------------------------------------------

The first sign-off runs of the new layout, with ``--only`` and then a whole ``make signoff`` in the working tree, failed twice where Release 1.5 had passed.

The antenna check failed at bank 1's ``din0[26]`` (ratio 1,787 on met4, limit 400): timing repair in the global route stage had hung pairs of shared bank pins on one net again, 50 nets in all. The buffers at shared SRAM pins and their nets are now kept from repair, the insertion runs again after the stage's repairs and after each round of the routed repair, and both stages stop unless every net into an SRAM input pin reaches one SRAM pin. The check fails on the global route database of that run (50 nets) and passes on the release layout. In the trial with ties before the placement repair, the repairs shared four pins again despite the hold and the check stopped the stage, which is why the insertion runs again after the repairs. On the release layout the second insertion found nothing to do, so it has not yet run on a real case.

The electrical check failed at four flop inputs of lane 0 (``update_operand_reg[0]`` and ``[16]`` at 0.758 ns, limit 0.75, slow corner), on a net that a ``buf_8`` drove from a shared tie cell 1.3 mm away through repair's buffers. The flow's timing takes a constant net to carry no slew and saw 0.25 ns there. The routed repair now gives each load of a tie cell its own tie cell beside it, which also stops repair from merging them (SRAM pin ties keep theirs); 20 tie cells were added, and no tie net without an SRAM pin spans more than 100 um (half-perimeter; 100 tie cells in all). The global route is unchanged by it. Putting the ties before the placement repair instead moved the placement, and the route overflowed by one track.

The review
----------

One review of the floorplan change, by a reviewer who read only the requirements, the plan and the changed scripts and worked cases through the layout databases, found nine faults (design review, rows T51 to T59). Two were fixed before the documents of the release: the space report measured the strip only up to the lowest lane's bottom edge, so under lanes 0 and 1 it left out 27.88 um (400 nets up the clock channel's line, 468 in full), and the track count wrote zeros on a database without a global route instead of stopping; the plan's note on the corner said two edges stayed full where four are. Neither touches the layout, whose DEF the commit with those fixes rebuilds unchanged. Six stand as findings: the clock channel's rows are fed only by 0.8 um straps without vias to met5 (as in Release 1.5), the south-west block's open rows read 60.4% while the target check, over all its rows, reads 45.1%, a VPWR strap in lane 2's halo takes two tracks from the corner's second edge, nothing checks the tie step's result (two new ties drive only a diode), the channel check holds the layout to the settings rather than the plan, and the second run of the SRAM pin buffer insertion has not met a real case.

Release run
-----------

A clean checkout of commit 7ac327d, built from nothing with an empty ``build/`` and an empty ``HOME``, gave the final DEF of the working tree (SHA-256 49bbf566...), which the working tree gives on 4 and 8 threads alike, stage by stage and in the GDS. ``make signoff SIGNOFF_ARGS=--record`` took 1,383 s: the sign-off command gave SIGNOFF PASS with 28 checks (the lock check is not applicable in a clone) and renewed the record, and every own check passed: the overflow check (0 after the first route and 0 after the repairs), the compliance report (0 violations, 363 trunk nets), the clock report at every corner and mode, the scan shift (8 of 8 chains), the four-state runs and both netlist proofs (557 of 557 and 27,272 of 27,272 compare points). ``signoff run --release`` on the same build gave SIGNOFF PASS with 29 checks (1,002 s), ``make views`` wrote every view without error (62 s), and ``make views-compare`` put the setup arcs of the timing models within 2 ps of sign-off, with the clock-to-output arcs about 5% short as before and within 5 ps with the OCV derate set (48 s). ``make place``, ``make overflow-map``, ``make plate-report``, ``make track-count``, ``make space-report`` and ``make unit-areas`` ran in the same checkout afterwards: the placed design's trial route reads 3 tracks and the router's check says it will route, the overflow map finds no overflowing edge, and ``make compliance-selftest`` failed each of its 17 bad layouts on its own rule and passed both good ones (1,663 s).

The worst setup path is lane 2's read data into its MAC's low product (``gen_lane[2].u_lane.u_ram.read_data[1]`` to ``mac_low_q_reg[25]``, +0.237 ns at ss), the same kind of path as in Release 1.5 (+0.080 ns, lane 0). The clock report with the sign-off parasitics::

    corner        mode  clock sinks mac   max ns   min ns    skew    slew  result
    ss_100C_1v60  func  clk    6155  10    2.921    2.501   0.420   0.195  pass
    tt_025C_1v80  func  clk    6155  10    1.649    1.377   0.272   0.118  pass
    ff_n40C_1v95  func  clk    6155  10    1.090    0.907   0.183   0.088  pass

The global route stage's log::

    global route overflow: 0 tracks (limit 0), first route
    global route overflow: 0 tracks (limit 0), after the repairs

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.5
     - Release 1.6
   * - global route overflow, first route and after the repairs
     - 0 and 1 (met4, lane 2's corner)
     - 0 and 0
   * - setup slack (ss), hold slack (ff), sign-off
     - +0.080 ns, +0.075 ns
     - +0.237 ns, +0.073 ns
   * - ``clk`` at the slow corner, sign-off parasitics: latest sink, skew
     - 2.991 ns, 0.418 ns
     - 2.921 ns, 0.420 ns
   * - compliance report, trunk nets
     - 0, 382
     - 0, 363
   * - placed cells, cell area
     - 45,767, 491,001 um²
     - 45,732, 495,403 um²
   * - highest padded region density at the first global placement
     - 59.2% (lane tile 3)
     - 59.4% (lane tiles 1 and 3)
   * - static drop, power
     - 0.55%, 140.4 mW
     - 0.69%, 140.4 mW

Not run or not checked
----------------------

Every SRAM figure rests on the macros' typical-only views. The trial figures are the flow's, judged at global route only. The track count reads route guides, not the router's own use of each edge, so its figures at edges without overflow are upper bounds. The corner and two lane feet have no spare track by that count. The clock channel's rows hang on 0.8 um straps without vias to met5 (design review, T51), and the sign-off drop, which passed, is the only measure of them. The south-west block's open rows stand at 60.4%. The run records of earlier releases keep their figures, and the design review's rows T22 to T40 give those of the Release 1.5 layout, not re-measured here. The space report's figures in this record and in the plan come from the script of commit 3e38bbc, whose strip window the review corrected, run on the release layout and on that of Release 1.5; the release checkout's own report still has the earlier window. ``make plate-report`` ran in the release checkout, and its figures did not go into the design review's rows. The re-run of the SRAM pin buffer insertion after the repairs found nothing to do in the release layout, so it has not met a real case.
