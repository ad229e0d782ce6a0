Size and lane count
===================

The first synthesis of the full RTL at ``LANES`` = 3 gave 35,646 cells, 6,227 of them
registers, and the synthesis after the scan-output and register-snapshot changes 35,653 cells
with 6,233 registers (synthesis log, FLOW-040). By unit, as synthesized alone at the slow
corner: each lane 8,106 to 8,316 cells, the basis generator 3,148, error and step 3,043, the
delay search 2,419, the ring and capture about 780 and the AHB front end about 860.

After scan swap, timing-driven global placement, repair and detailed placement, the CI run
on commit 3cc4db5 holds 45,843 placed instances, taps aside (58,307 with its 12,464 taps):
45,836 standard cells and 7 macros. The growth over synthesis is buffering from
timing-driven placement and repair, and the buffer trees of the resets and scan enable.

``LANES`` sets the size. Each lane is about 8,200 cells and one coefficient macro, so two
lanes would give about 37,000 placed instances and four about 54,000. The plan asks for about
38,000 placed instances with seven macros. Only three lanes give seven macros (four history
banks and three coefficient macros), so ``LANES`` stays at 3. The placed count is 21% over the
estimate, which we leave as it is: the lanes are at their estimate, and the excess is repair
buffering that the clock tree and routing passes will revisit.

Utilization is 49.1% of the rows outside the macros and their halos, against the 46% that
the plan's outline was sized for. The outline is fixed at RTL freeze from that definition.
