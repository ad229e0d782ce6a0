Routing strips
==============

The first placement overflowed global routing by 23,620 tracks (26,070 by layer) with the
planned capacity reserve of 0.45, 0.35, 0.1 and 0.1 on met1 to met4. These runs found the
cause, moved the placement, floorplan and grid to remove most of it, and took the design
through the clock tree to global routing. They used the synthesized netlist of 35,639 cells
that was current when they started; synthesis has changed since.

Cause
-----

Every horizontal wire between the west and east halves of the die crosses the coefficient
row in the two strips, 241 um of height together, wherever a history macro lies below or
above a coefficient macro (about 1,000 um of the die's width). Counted from the trial
routes, 1,000 to 1,400 horizontal wires crossed each such vertical cut. The strips hold 709
tracks there at the planned reserve and 1,063 with none, so no arrangement of the cells
could route with the planned reserve, and the first run needed almost all of the raw
capacity (2 tracks of overflow with no reserve).

Three things filled the strips beyond that. The placer put about 48% of their rows under
cells, whose short wires took a third of the strips' tracks. Units that belong to one
place spread along them: the basis generator sent 440 of the 1,256 wires across the cut at
x 400 um, and the error unit 250 of 1,189 at x 1,550 um. The strip below the coefficient row
meets the macros' write ports and the ring's port 0 (366 macro pins against 246 above) and
carried 52 to 57% of the overflow in every run.

Fixes
-----

* Global placement keeps out of the middle 60% of each strip's rows over the span of the
  history rows (soft blockages), which leaves rows along each macro edge for the logic at
  its pins.
* The coefficient row sits two 6.9 um grid steps north of the band's middle, so the south
  strip is 133.8 um high and the north strip 107.9 um.
* The placement density target is 0.65 rather than 0.56, which shortened the placer's wire
  estimate by about 5%.
* The AHB front end is fenced into the top of the north-east block during global
  placement. Left free it settled beside the search, and its bus took 22% of the east
  column's tracks.
* The column east of the last coefficient macro is 120 um wide rather than 60 um. Lane 3's
  wires between the east corner blocks run there, and it overflowed in every run.
* The met4 straps repeat every 82.8 um rather than 27.6 um. The static drop estimated at
  274 mW with 9 mW per macro rose from 0.52% to 0.57% of the supply.
* Global routing holds back 0.2 of met1 and met2 (the platform's reserve) and the plan's
  0.1 of met3 and met4. The planned 0.45 and 0.35 could not be met by any placement.

Fences for the plan's corner units made routing worse in every form tried (overflow 32,000
to 49,000 tracks), because they pushed lane logic back into the strips.

The corner blocks keep the density ceiling of the placement flow, at 72% rather than 80%,
so that the rows taken from the strips go to the lane tiles' columns more than to the
corners.

Results
-------

The trial global route runs on the placed design, the flow's global route after the clock
tree and its timing repair. Timing is at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Reserve (met1 to met4)
     - Overflow (tracks)
     - Region density, padded
     - WNS / hold WNS (ns)
   * - first placement, trial
     - 0.45, 0.35, 0.1, 0.1
     - 23,620
     - 51.6% to 59.2%
     - -0.055 / 0.229 (ideal clocks)
   * - final settings, trial
     - 0.45, 0.35, 0.1, 0.1
     - 4,128
     - 47.5% to 61.5%
     - 0.217 / -0.496 (ideal clocks)
   * - final settings, trial
     - 0.2, 0.2, 0.1, 0.1
     - 321
     - 47.5% to 61.5%
     -
   * - final settings, after the clock tree
     - 0.2, 0.2, 0.1, 0.1
     - 32
     - 47.5% to 61.5%
     - 0.406 / 0.160 (propagated)

The double-spaced clock trunk accounts for most of what the clock tree adds: on an
earlier placement the same routes overflowed by 279 tracks with the trunk rule and by 51
without it. More iterations of the router left the 32 tracks as they were, and rounds of
placement improvement between routes made them worse (about 500).

What is open
------------

Global routing is not yet free of overflow, so detailed routing, antenna repair and fill
have not run. The tightest place is at the west end of the south strip (x 221 to 248 um), at 119% of what
detailed routing can fill, and 6% of the die is above 100% by the router's own estimate.
The overflow moves with each placement: draws of nearly the same settings gave 32 to 3,118
tracks after the clock tree, and a ceiling of 68% gave 898. Three corner blocks stand at
60.4% to 61.5% with padding after detailed placement, above the plan's 60%, and the target
check fails on them. Region and wire figures come from the router with six threads, and
fewer threads give another placement.

Back under 60% on the current netlist
-------------------------------------

On the current synthesized netlist (35,653 cells, the RTL of commit 3cc4db5), the final
settings above gave 1,620 tracks of overflow after the clock tree and corner blocks of 65.6%
to 66.6% with padding, well over the plan's 60%. The cells kept out of the strips go to the
corners. We gave some of the strip rows back: 45% of each strip's middle is kept empty in
place of 60%, and the density target is 0.60 in place of 0.65, with the 72% corner ceiling
kept.

.. list-table::
   :header-rows: 1

   * - Settings
     - Regions, padded
     - Placed WNS (ns)
     - Overflow after the tree (tracks)
     - clk insertion (ns)
   * - strips 60%, density 0.65
     - 47.1% to 66.6%
     - not read
     - 1,620
     - 3.315 to 3.703
   * - strips 45%, density 0.60
     - 48.9% to 58.7%
     - -0.336
     - 981
     - 3.300 to 3.700

The second is the flow's setting now. Every region is under 60% (the CI run with four
threads reads 49.6% to 59.0%), placed WNS with ideal clocks is within the 0.61 ns allowed,
and after the tree and repair setup slack is 0.518 ns and hold slack 0.161 ns at the slow
corner. Global routing still overflows by 981 tracks, and insertion misses 3.5 ns by 0.2 ns,
so detailed routing has not started. Both runs used six threads.
