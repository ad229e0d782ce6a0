Global route after the clock tree
=================================

On the current netlist (35,653 cells) global routing after the clock tree overflowed by
981 tracks, 951 of them horizontal in the south strip. These runs found where the demand
comes from, cut the overflow to 8 tracks and took the design through detailed routing and
fill as a trial. Figures are at the slow corner, and every run gave the same figures with
four and with six threads.

Cause
-----

The overflow sits on met1 and met3 (497 and 454 tracks) in the south strip, above history
bank 0 and below the west end of lane 1's macro (x 700 to 900 um), where a vertical cut
crosses only the two strips. The tightest place read 121% of what detailed routing can
fill. Every overflowing edge still had free tracks, so the overflow was against the reserve
and not against the tracks themselves.

Most wires across that cut are long repeated nets between the west and the middle of the
die. Lane 1's update products and a third of its tap line were placed in lane 0's tile,
lane 0's address registers sat near x 1,100 um, 1,000 um from their macro, and the error
unit's step error runs from the east edge to both western lanes. The trial route of the
placed design overflowed by 577 tracks, and the tree with its repair added about 400.

Fixes
-----

* Global routing holds back 0.1 of met1 in place of 0.2, and none of met3 in place of 0.1.
  No cell pin lies on met3, and about half of the strips' rows hold no cells (macro halos
  and the kept-empty middle), so the met1 reserve for pin access was more than the strips
  need there.
* After the tree and its repair, the clock stage anneals the placement with the router's
  reserves in view (``improve_placement``). On the same tree that took the overflow from
  981 to 745 tracks, with setup slack 0.554 ns and hold slack 0.197 ns.
* Detailed routing runs a second antenna repair and route: the buffers of timing repair
  come after the antenna repair on global routes, and the first detailed route left 522
  nets over the ratio.

Tried and left out, each on the same placement unless noted:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow after the tree (tracks)
     - Why left out
   * - coefficient row one more grid step north
     - 968
     - 270 tracks moved into the north strip, so both strips are full
   * - south strip 60% kept empty, north 45%
     - 987
     - the north strip took the overflow, and the south-east block reached 60.1%
   * - placer given the router's reserves
     - 1,362 (new placement)
     - 399 before the tree, but the tree then added more; placed WNS -0.568 ns
   * - lane cells moved back into their tiles and placed again
     - not routed
     - most lane logic lies in the corner blocks; corners rose to 63.7%, WNS -0.999 ns
   * - no trunk rule, or the clock layers freed
     - 957, 972
     - little gain, and the trunk rule is a product rule
   * - leaf clusters of 250 um
     - 6 (with the new reserves)
     - insertion rose to 4.66 to 4.98 ns
   * - routing without timing (``-critical_nets_percentage 0``)
     - 893; 4 with the new reserves
     - small gain, and placed-route slack worse
   * - region adjustments on met1 over the strips
     - 2,357 and more
     - the router's region adjustment lowers capacity even at 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Regions at global placement, padded
     - Placed WNS (ns)
     - Overflow before the tree / after (tracks)
     - After the tree: setup / hold (ns)
     - clk insertion (ns)
   * - before
     - 48.9% to 58.7%
     - -0.336
     - 577 / 981
     - 0.518 / 0.161
     - 3.300 to 3.700
   * - after
     - 48.9% to 58.7%
     - -0.336
     - 11 / 8
     - 0.544 / 0.147
     - 3.297 to 3.704

The 8 tracks sit on seven edges at macro corners, two of them at the bottom corners of the
lane 0 and lane 1 macros, where the row of gcells straddles the macro edge and holds 15
tracks. A second placement seed gave 22 tracks, and a floorplan with other macro x gave
761, so the margin is small. The stage still stops on this overflow. More router rounds,
a full reroute and placement improvement between routes left 3 to 19 tracks.

Trial route
-----------

To see what detailed routing makes of it, the global route stage was run with the overflow
allowed, and the detailed route and fill stages then ran unchanged, on six threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - global route, antenna and timing repair
     - 8 tracks, 19 after repair; setup 0.473, hold 0.254 ns
     - 30
   * - detailed route, antenna repair, second route
     - 178 violations, 14 nets over the antenna ratio
     - 31
   * - fill
     - 88,938 fill cells
     - 2
   * - extraction with the platform's rules
     - setup 1.233, hold 0.002 ns; clk insertion 1.585 to 2.323 ns, skew 0.738 ns
     - 4

The global-route parasitics put clk insertion at 3.700 to 4.337 ns with 0.637 ns of skew,
over both limits. The platform's extraction rules are not the sign-off rules, so neither
set of figures is final.

165 of the 178 violations lie within 1 um of a reserved met4 track, at the macros' met4
pins: a met4 wire out of such a pin is closer than the spacing rule to the reserved-track
obstruction, and a via from met3 meets the macro's met3 obstruction. With the obstruction
stopped 2 um short of each macro edge the same flow routed with no violation and no
antenna fault, but the compliance report then counted 180 wires on reserved tracks.

The compliance report on the trial layout also failed rules (a) and (b). Trunk nets carry
up to 494 um of wire on met1 and met2 (143 of 194 nets), although the clock layers are met3
and met4; holding them by ``set_net_routing`` cut the longest to 93 um but did not clear
them. Fill cells stand in the clear sites beside 16,883 padded cells, and the fill stage
has no way to leave those sites empty.
