Release 1.5
===========

Release 1.5 places the cells with the placer's routability mode, to clear the global routing overflow that Release 1.4 left, and judges each placement for routes before the clock tree. The RTL, the floorplan, the clock tree's method, the router's layer reserves (met1 0.1, met2 0.2, met3 0.0, met4 0.1) and every check stay as they were. The overflow went from 5 and 5 tracks (first route, after the repairs) to 0 and 1, so the design is still not signed off, and everything that Release 1.4 closed still holds.

The overflow of Release 1.4
---------------------------

``make overflow-map`` now lists every overflowing gcell edge of the route after the repairs: the router's usage, capacity and overflow, the tracks of each layer across the edge, the nets that the router names on it by kind, the cells of the two gcells and a map excerpt of the edges around it. The per-layer tracks count a track as blocked where supply metal, a routing obstruction (the reserved met4 tracks) or a macro's own obstruction or pin meets it in either gcell, which gave the router's capacity at all 58 entries of three trial routes. On the global route of Release 1.4 (the same DEF as Releases 1.2 to 1.4) the five edges, all vertical, were these:

.. list-table::
   :header-rows: 1

   * - gcell (um)
     - place
     - usage / capacity
     - layer over
     - nets by kind
     - cells in the two gcells
   * - 1,407.6, 683.1
     - top of the column between banks 2 and 3
     - 17 / 16
     - met2 (13 on 12)
     - 15 passing, 1 local, 1 clock trunk
     - 84% and 75% of the area, 1 padded cell
   * - 103.5, 952.2
     - foot of lane 0's west edge, half over the macro
     - 12 / 11
     - met2 (9 on 8)
     - 8 passing, 1 pin escape of lane 0, 2 clock trunks, 1 clock leaf
     - none (halo)
   * - 696.9, 952.2
     - foot of the column between lanes 0 and 1, west of lane 1's halo
     - 19 / 18
     - met2 (13 on 12)
     - 15 passing, 4 local
     - 39% and 67%, 5 padded cells
   * - 1,331.7, 952.2
     - foot of lane 2's west edge, half over the macro
     - 12 / 11
     - met4 (4 on 3)
     - 10 passing, 1 pin escape of lane 2, 1 clock trunk
     - none (halo)
   * - 538.2, 1,269.6
     - upper part of the column between lanes 0 and 1
     - 17 / 16
     - met4 (5 on 4)
     - 14 passing, 2 local, 1 clock trunk
     - 73% and 82%, 5 padded cells

So the pin escapes of the lane macros are 2 of the 77 nets, and no edge is crowded by them; a blockage in front of the macro pins has nothing to answer for here and was not tried. Two edges lie in dense clusters of cells at the tops of columns (73 to 84% of the gcell), the place that swollen cells are meant to thin. The other three lie at the feet of the lane macros' west edges, where the whole mouth of the column is full, not only the gcell on the macro edge. At lane 2 (map excerpt of the Release 1.4 route, nets with guides in both gcells over capacity, ``*`` the overflowing edge)::

               1297.2   1304.1   1311.0   1317.9   1324.8   1331.7   1338.6
      972.9    10/10    18/18    16/16    18/18    16/16    11/11      0/0
      966.0    10/10    19/18    16/16    18/18    16/16    11/11      0/0
      959.1     9/10    18/18    16/16    18/18    16/16    11/11      0/0
      952.2    10/10    18/18    16/16    19/18    16/16   12/11*      0/0
      945.3     9/10    13/18    13/16    15/18    13/16    13/11      4/0

The nets there join lane logic in the strip under the macro to lane logic in the column beside it; across the column's whole width at y = 1,000 um, 421 nets have guides on met2 and met4, of which 6 reach an SRAM pin. The columns of 10 tracks are the supply straps' via stacks.

Placement in the routability mode
---------------------------------

The placer now runs with ``-routability_driven``, with the router's layer reserves set first so that its own routes see them (``flow/global_place.tcl``, settings under "Routability mode of the placer"). The mode swells cells where its trial routes pass the target share of the tracks, and the settings give the target, the cap on bin density while cells swell, and the steepness and limit of the swelling. The placed design is then judged before the clock tree: ``make place`` routes it globally on trial and writes the congestion report, the overflow map and the router's own routability verdict under ``reports/`` (``3_detail_place.congestion.rpt``, ``3_detail_place.overflow_map.rpt``, ``3_detail_place.routability.rpt``).

Each trial changed one thing that the previous map or figures gave a reason for, and ran to the global route (about a minute each, 4 threads): seven placements in ten runs, five of them with a fresh global route after the repairs in place of the incremental one. "Share over 100%" is the router's check of the placed design (the share of the die that asks for more than detailed routing fills with ease, and the tracks above 115%).

.. list-table::
   :header-rows: 1

   * - placement
     - placed design: overflow, share over 100%
     - first route, after the repairs
     - highest region
     - what it showed
   * - Release 1.4 (mode off)
     - 5, 5% (200 tracks over 115%)
     - 5, 5
     - 59.2%
     - two cluster edges, three column feet
   * - target 0.9, cap 0.7
     - 4, 3% (61)
     - 5, 23
     - east column 62.8%
     - clusters thinned; the swollen cells went to the east column, over the ceiling; after the repairs the north channel over lane 2 filled (a fresh route of the repaired design: 3 by hand, 6 in the stage)
   * - target 0.8, cap 0.7, fresh route after the repairs
     - 4, 2% (122)
     - 3, 5
     - east column 65.1%
     - further over the ceiling; the column feet stay
   * - target 0.9, cap 0.6, fresh route
     - 7, 5% (148)
     - 1, 6
     - 59.7%
     - under the ceiling the cells can hardly swell
   * - target 1.0, cap 0.6, fresh route
     - 6, 5% (200)
     - 0, 2
     - 59.2%
     - foot of lane 2 after the repairs
   * - target 1.0, cap 0.6 (release)
     - 6, 5% (200)
     - 0, 1
     - 59.2%
     - lane 2's north-east corner after the repairs
   * - release with the AHB fence sized at 45% fill
     - 48, 4% (269)
     - 16, 37
     - 59.6%
     - the fence held 62% with padding beside lane 2's halo; a larger one pushed cells to the top of the column between banks 2 and 3
   * - release with the control registers out of the fence
     - 64, 5% (385)
     - 13, 13
     - 59.1%
     - the same column top

The plan's 60% region ceiling decides this. With padding the cells need 57.9% of the free rows, so a cap at the ceiling leaves them almost no room to swell: the placer's target density stays at 0.6 in every round, and the placed design reads as Release 1.4 did (5% of the die over 100%, 200 tracks over 115%). A cap of 0.7 lets the mode act, and the placed design is then far less crowded, but the swollen cells take the east column over the ceiling, and the routes after the repairs came out worse. The release keeps the cap at the ceiling and the target and swelling at the placer's own values. Its first route after the tree has no overflow and its route after the repairs one track, against 5 and 5, but that change cannot be credited to the swelling: the placement differs from Release 1.4's by little, and the figure moves by a few tracks with any change to placement, as the runs of Release 1.2 found. A fresh global route after the repairs, in place of the incremental one, gave 2 on the release placement against 1, and 4 on Release 1.4's placement against 5, so it stays out; more congestion rounds changed nothing, since the router stops at about its 25th round either way.

The release layout
------------------

The one track over after the repairs is on met4 at lane 2's north-east corner (``make overflow-map`` on the release build)::

    vertical edge from gcell (1731.9, 1428.3) to the one above: router usage 15, capacity 14, 1 over, 15 nets
      met2  15 tracks, 13 clear of supply and macro metal, 10 after the reserve; 10 of the nets have guides across
      met4   8 tracks,  5 clear of supply and macro metal,  4 after the reserve;  5 of the nets have guides across
      passing                            15
               1718.1   1725.0   1731.9   1738.8   1745.7
      1435.2     4/18     3/16    11/18    12/16    17/18
      1428.3      0/0      0/0   15/14*    16/16    19/18
      1421.4      0/0      0/0    14/14    15/16    19/18

Every one of the 15 nets joins logic in the east column to logic west of lane 2 (pins from x 1,160 to 1,320 um) over the north channel, which has room: five start at the AHB front end's registers (request address bits, configuration and the clear pulse), three at lane 2's registers, two at registers of error and step (one of them a scan link) and five at gates. The guides of the first route already put 14 nets on the edge, its capacity, and the repairs added one. The top of the east column is full across its width, where the fenced AHB front end holds 62% of its rows with padding; the two trials above that changed the fence moved the crowding to the column between banks 2 and 3.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - global route overflow, first route and after the repairs
     - 5 and 5 (met2 3, met4 2)
     - 0 and 1 (met4)
   * - share of the die above 100% of what detailed routing fills, after the repairs
     - 6.4%
     - 6.0%
   * - placed design before the tree: trial route overflow, share over 100%
     - 5, 5%
     - 6, 5%
   * - highest padded region density at the first global placement
     - 59.2% (lane tile 3), south-west block 59.7% of its open rows
     - 59.2% (lane tile 3), south-west block 59.5% of its open rows
   * - setup slack (ss), hold slack (ff), sign-off
     - +0.124 ns, +0.073 ns
     - +0.080 ns, +0.075 ns
   * - setup slack after the routed repair, flow
     - +0.001 ns
     - +0.002 ns
   * - ``clk`` at the slow corner, sign-off parasitics: latest sink, skew
     - 2.922 ns, 0.428 ns (2.494 to 2.922)
     - 2.991 ns, 0.418 ns (2.573 to 2.991)
   * - compliance report
     - 0 violations
     - 0 violations (spacing counted by place)
   * - placed cells, cell area
     - 45,844, 490,554 um²
     - 45,767, 491,001 um²
   * - clock trunk nets, trunk wire at the default rule after the routed repair
     - 343, 444 um
     - 382, 546 um
   * - power, static drop
     - 140.2 mW, 0.55%
     - 140.4 mW, 0.55% (9.9 mV)

The worst setup path moved from ``u_history_ring.aligned_select[0]`` to lane 0's read data into its MAC's low product (``gen_lane[0].u_lane.u_ram.read_data[25]`` to ``mac_low_q_reg[25]``, +0.080 ns at ss), a path that the placement lengthened; it meets timing, so no RTL change was made. The latest ``clk`` sink's path by level at the slow corner with the sign-off parasitics (``make clock-report``)::

    level            cell          net span     arrival   cell delay   slew
    root             clkbuf_16       52 um       0.520      0.520      0.494
    first tap        clkbuf_16    1,560 um       1.141      0.563      0.266
    second tap       clkbuf_16      520 um       1.685      0.531      0.366
    delay buffer     clkbuf_8       756 um       2.045      0.353      0.074
    last tap         clkbuf_16       20 um       2.502      0.456      0.390
    gate copy        sdlclkp_4      812 um       2.990      0.446      0.111
    sink gen_lane[0].u_lane.accumulator_i_reg[1]      32 um       2.991

Compliance report and self-test
-------------------------------

The trunk spacing row now counts places: each trunk shape belongs to the piece that it touches, and two trunks too close are one violation for each pair of their pieces, listed under the trunk whose name sorts first (design review, T33). Two trunks 0.45 um apart read 1 violation, 2 before; two pieces of one trunk beside one signal read 2, 1 before. The self-test gained a layout with trunk met4 0.45 um from an SRAM pin, which must fail, and two that must pass, a signal exactly 0.6 um from trunk met3 under the rule and trunk met4 0.6 um from an SRAM pin. Moved to 0.59 um, the first failed the self-test.

The review
----------

One review of the change to placement, by a reviewer who read only the requirements, the plan and the changed scripts, found ten faults (design review, rows T41 to T50). The worst was real and would have hung CI: the overflow map looped without end on a route without overflow. Others were wrong capacities at the top row and at macro edges, net lists that did not match the router's, the router's overflow field left unread, and reasons in the settings that the runs did not bear out. All are fixed or stated before the release run; the layout did not change with them. T43 stands as a finding: under the ceiling the mode moves the placement little.

Release run
-----------

A clean checkout of commit 7cd8975, built from nothing with an empty ``build/`` and an empty ``HOME``, gave the final DEF of the working tree (SHA-256 92977f14...), which the working tree gives on 4 and 8 threads alike. ``make signoff SIGNOFF_ARGS=--record`` took 1,339 s: the sign-off command gave SIGNOFF PASS with 28 checks (the lock check is not applicable in a clone) and renewed the record, and of the own checks the compliance report (0 violations), the clock report at every corner and mode, the scan shift (8 of 8 chains), the four-state runs and both netlist proofs (557 of 557 and 27,272 of 27,272 compare points) passed, while the overflow check (0 and 1) failed. ``signoff run --release`` on the same build gave SIGNOFF PASS with 29 checks (1,033 s), ``make views`` wrote every view without error (63 s), and ``make views-compare`` put the setup arcs of the timing models within 1 ps of sign-off, with the clock-to-output arcs about 5% short as before and within 5 ps with the OCV derate set (52 s). ``make place``, ``make overflow-map`` and ``make plate-report`` ran in the same checkout afterwards, and ``make compliance-selftest`` failed each of its 17 bad layouts on its own rule and passed both good ones (1,807 s).

Not run or not checked
----------------------

Every SRAM figure rests on the macros' typical-only views. The trial figures are the flow's, not the sign-off command's, and the trials were judged at global route only. No blockage was put in front of the lane macros' pins, since the map does not show them as the cause. The router's own routability check passed every placement ("the design will route") while the trial routes overflowed by 4 to 64 tracks; it stays a report, and the overflow check of the global route is the gate. The review's open rows of Releases 1.3 and 1.4 stand in the design review, with the figures of this layout.
