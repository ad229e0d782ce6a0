Release 1.2
===========

Release 1.2 makes the turned-macro floorplan the design. Every SRAM stands turned by 90 degrees, so its met4 pins lie on its west and east edges, clear of the reserved met4 tracks, and the compliance report has no escape shape left. The work of this release was the closure of that floorplan: slew and capacitance after routing, a router DRC at a bank pin, the antenna check, region densities, the clock tree's budget and global routing. The RTL did not change.

Unless a row says otherwise, the figures of the trial runs are the flow's own: global route overflow after the first route and after the repairs, slack after the routed repair at the slow corner on the flow's extraction, and ``clk`` insertion on the same extraction. The layout stages give the same DEF at any thread count, and every trial changed one thing from the run before it.

Starting point
--------------

The second turned run's scripts (patch against commit b3e9954) were put on the current flow and its level-budget clock tree. That layout missed in the same places as before, and worse:

.. list-table::
   :header-rows: 1

   * - figure
     - turned floorplan on the current flow
   * - global route overflow, first route and after the repairs
     - 87 and 36
   * - pins over the slew limit before and after the routed repair
     - 416 and 174, with 5 capacitance misses after it
   * - setup slack after the routed repair
     - -0.969 ns
   * - router DRC
     - 1 (met4 spacing at bank 2, ``din0[11]``)
   * - compliance report
     - no escape shape; 4 trunk nets over the pin-access allowance

Slew and capacitance
--------------------

The nets that missed were repair buffers' nets whose routes ran far longer than their pins' box. Of the 124 nets still missing after the routed repair, half ran more than 3 times their half-perimeter, and the worst lay in the column between banks 0 and 1:

::

    net       driver                        loads  half-perimeter  routed
    net16245  load_slew20415/X buf_8            1        132 um    2,533 um
    net16356  load_slew20526/X buf_4            1        141 um    2,657 um
    net10477  rebuffer11471/X clkbuf_16         1        130 um    2,214 um
    net15991  load_slew20123/X buf_6            1        172 um    2,411 um
    net16461  load_slew20631/X buf_12           6        176 um    2,311 um
    net16439  load_slew20609/X buf_6            1        207 um    2,232 um

The half-perimeter is what the repair priced: it sized its buffers on placement estimates before routing, and on straight lines for the nets that it cut in the routed repair. The cause was placement, not repair. Lane logic had settled deep in the two bank columns, below the soft blockages at their tops (924 cells in one column), and every wire from there reached the strip through the column's mouth, which the banks' own port-0 wires already filled. Other nets went round the coefficient macros, which stood against the core's north edge, to cross from one side of a lane macro to the other.

Three changes followed, in this order:

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - slew misses before and after the routed repair
     - setup (ns)
   * - turned floorplan on the current flow
     - 87 and 36
     - 416 and 174
     - -0.969
   * - design repair on the global routes' parasitics before detailed routing, and both bank columns closed to placement over their full height
     - 9 and 3
     - 124 and 108
     - -0.746
   * - coefficient row one mesh pitch below the core's north edge, a channel for the crossing wires
     - 13 and 12
     - 1 and 0
     - +0.575

Two mesh pitches cleared the first route (0 tracks) but cost the strip another 28 um of rows and brought ``clk`` to 2.74 to 3.13 ns, so the channel stays at one pitch. The routed repair then gave back slack on every later layout (+0.523 to +0.244 ns on one of them) because its timing repair resized 4,421 cells for area; it now changes only cells of failing paths (+0.523 ns kept). The sign-off command's electrical check still found 6 pins at 0.756 to 0.761 ns on the release layout's first build, on nets that the repair had left inside its 10% margin, so the routed repair's slew margin is now 20%. No pin is over a slew or capacitance limit in the release run.

Router DRC at a bank pin
------------------------

The one DRC violation sat at bank 2's ``din0[11]`` pin: met4 spacing between the router's via pad and the macro's met4 obstruction 0.6 um above the pin. The router leaves a turned macro's pin by a via to met3 on a met3 track, and every met4 pin of the banks lay 0.19 um off the track centres (0.09 um for the coefficient macros), so the via stood beside the pin, and its pad reached towards the obstruction. The floorplan now puts every macro's met4 pins on met3 track centres: a mesh offset of 1.48 um (from 1.67 um) brings both rows' pins onto the tracks with their rings still over their met5 pairs, and the flow moves each macro by what is left, up to 0.15 um. Every layout since has had no router DRC violation, and the sign-off DRC passes.

Antenna
-------

The flow's antenna check passed, but the sign-off command's failed on 5 nets of the release layout's first build, each at the second SRAM pin of a net shared by two banks that face each other across a column (``din0[11]`` of bank 1, ratio 3,238 on met4 against 400). The sign-off check gave that pin none of the net's diffusion, while the first pin on the same wires got the driver's. A diode halfway between the two pins left 2 nets (one at 6,193). The global-route stage now gives every SRAM input pin whose net reaches another SRAM pin a buffer of its own just outside the halo (138 buffers), and the antenna check passes.

Region densities
----------------

With both bank columns and the clock channel closed, the cells with padding needed 61% of the rows left open (the placer reported a least feasible density of 0.654 and held 0.63 to 0.66), and lane tiles 1 and 2 and the east column started at 62.6, 61.7 and 65.2%, over the plan's 60%. Asking the placer for 0.55 or 0.50 changed nothing. The attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - highest region
     - overflow
   * - both bank columns closed, ceilings at two lane-column feet and on the history blocks
     - east column 65.2%
     - 11 and 36
   * - the history blocks' ceilings and the lane-foot ceilings removed
     - lane tile 3 61.1%
     - not routed
   * - tops of both bank columns open, the ring and the capture fenced there
     - 59.6%
     - 142 and 162, at the mouth of the column between banks 0 and 1
   * - both bank columns open under a 50% ceiling
     - 60.0%
     - 25 and 27, at both column mouths
   * - column between banks 0 and 1 closed, the wider column between banks 2 and 3 open under a 50% ceiling
     - 59.4%
     - 3 and 7

The last is the release floorplan. The column between banks 0 and 1 is 71 um wide and its mouth already carries the wires of 140 connected bank pins, while the column between banks 2 and 3 is 98.7 um wide.

Global routing overflow
-----------------------

Each next run took the overflow map of the run before it:

.. list-table::
   :header-rows: 1

   * - attempt
     - cause in the map
     - overflow
   * - column west of lane 0 widened by 13.8 um (three reserved-track periods) to 97.49 um
     - vertical, foot of the column west of lane 0
     - 13 and 12 to 3 and 8
   * - density ceilings of 30% at the feet of the columns west of lane 0 and between lanes 1 and 2; at all four feet
     - vertical, lane feet
     - 1 and 0; 1 and 2
   * - clock trunk buffers and leaf drivers padded by 4 and 2 sites
     - trunk pin access
     - 0 and 0 on that placement
   * - AHB pins centred over the east column's rows, 3 tracks apart
     - vertical and horizontal, lane 2's north-east corner under the AHB pins
     - 3 and 7 to 2 and 2
   * - met2 reserve 0.15 in place of 0.2; router's early end of its congestion rounds off
     - single tracks at lane corners
     - 2 and 1 (not kept); no change, the rounds stop at 18 either way

The release layout ends 5 tracks over after both routes, single tracks of vertical congestion at the feet of the lane macros' west edges, between lanes 0 and 1 and at the top of the open bank column, and detailed routing is clean. The density fix took back the gains at the lane feet, and each change to placement moves the figure by a few tracks. The row stays in ``signoff/pending``.

Clock tree
----------

The budget for the turned floorplan (design plan, Clock tree) allows 3.30 ns to the latest sink and 0.5 ns of skew with the sign-off parasitics. The attempts, at the slow corner:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - first taps pulled halfway to the channel's mouth instead of the pin, where they had landed in the bank columns
     - 2.64 to 3.04 ns, flow extraction, to 2.56 to 2.98 ns (kept)
   * - a trunk buffer at the channel's mouth
     - 2.74 to 3.18 ns (not kept)
   * - balancing window 0.10 ns in place of 0.15 ns
     - skew 0.407 ns against 0.396 ns (not kept)
   * - a tap delayed twice gets its second buffer in front of the first
     - the chain runs back towards the parent instead of stacking cells
   * - one more balancing round in the routed repair, on extracted wires
     - sign-off parasitics 2.392 to 2.951 ns (skew 0.559 ns) to 2.486 to 2.958 ns (skew 0.473 ns) (kept)

The latest sink's path by level at the slow corner with the sign-off parasitics of the release layout (``make clock-report``)::

    level            cell          net span     arrival   cell delay   slew
    root             clkbuf_16       46 um       0.515      0.515      0.491
    first tap        clkbuf_16    1,558 um       1.120      0.540      0.234
    second tap       clkbuf_16      509 um       1.655      0.530      0.378
    last tap         clkbuf_16      693 um       2.355      0.669      0.526
    leaf driver      clkbuf_8       751 um       2.955      0.514      0.173
    sink gen_lane[2].u_lane.capture_address_reg[2]    203 um       2.958

The root's net runs up the clock channel and out to the four first taps. The last tap's net spans 693 um to its ten leaf drivers, the longest level of the path.

Clock trunk pin access
----------------------

The compliance report of the release layout counts 23 trunk nets whose pin access runs over the 1.0 um allowance on met1 or met2 (1.2 to 2.7 um of met2, wire ends included). Most sit at the input of a delay buffer or a tap in the full strip: a trunk's via to met3 needs a track with room for its double spacing, and the buffer's own other trunk net often holds the next track, so the via lands on the second or third track. The attempts, each on the same route:

.. list-table::
   :header-rows: 1

   * - attempt
     - trunk nets over the allowance
   * - none (route as before)
     - 30
   * - ripping up every net with met2 or met3 within 3 um of a long access, in place of met3 within 1.5 um
     - 26
   * - trunk buffers padded by 4 sites
     - 23
   * - trunk nets routed first in the first detailed route
     - 28
   * - delay chains run back towards the parent
     - 25

None cleared the rule, and the row stays in ``signoff/pending``. The clear-site and reserved-track rows of the report have no violation.

Power grid
----------

The turned grid feeds each SRAM ring from both its bottom and its top pieces through met5 pairs, and the grid is fed at the met5 strap ends on the west and east edges. The sign-off command's static analysis of the release layout, with 9 mW for each SRAM, gave 0.55% of drop on each rail: 9.87 mV on VGND at bank 1 and 9.91 mV on VPWR at bank 2, against 3%. The worst points lie inside the two middle banks, farthest from both edges. The whole block draws 140.3 mW, 17.3 mW of it in the clock.

Equivalence
-----------

The final netlist is proved in two steps, the placed netlist against the RTL and the final netlist against the placed one with registers paired by name, and both run inside ``make signoff`` (tools/README.rst). From empty folders on the release 1.1 layout, twice, the first step took 16.5 and 15.3 s and the second 1.3 and 1.2 s, all fully proved (557 and 27,272 compare points). The self-test's swapped gate and its gate copy with a moved enable were both found to differ. The release 1.1 proof, with duplicate gates folded, ended undecided after 3,600 s from a clean checkout, so it did not repeat.

Release run
-----------

A clean checkout of commit 0dd9cd4, built from nothing with an empty ``build/``, gave the same final DEF as the working tree (SHA-256 f4e67f6f...). ``make signoff SIGNOFF_ARGS=--record`` took 1,196 s: the sign-off command gave SIGNOFF PASS with 28 checks and renewed the record, and of the own checks the clock report at every corner and mode, the scan shift (8 of 8 chains), the four-state runs and both netlist proofs passed, while the compliance report (23, all trunk pin access) and the overflow check (5 and 5) failed. ``signoff run --release`` on the same build gave SIGNOFF PASS with 29 checks (943 s), ``make views`` wrote every view without error (63 s), and ``make views-compare`` put the setup arcs of the timing models within 2 ps of sign-off. Sign-off figures: setup slack +0.113 ns (ss), hold slack +0.070 ns (ff), static drop 0.55% (9.9 mV), 140.3 mW, 490,753 um² of placed cells.

.. list-table::
   :header-rows: 1

   * - figure
     - turned floorplan on the current flow
     - release 1.2
   * - escape shapes on reserved tracks, trunk nets over the allowance
     - 0, 4
     - 0, 23
   * - slew and capacitance misses after the routed repair
     - 174 and 5 (flow)
     - 0 and 0 (sign-off)
   * - router DRC, sign-off DRC and antenna
     - 1, not run
     - 0, pass
   * - global route overflow, first route and after the repairs
     - 87 and 36
     - 5 and 5
   * - clk at the slow corner
     - not measured with the sign-off parasitics
     - 2.486 to 2.958 ns, skew 0.473 ns (sign-off parasitics)
   * - static IR drop
     - not measured
     - 0.55% per rail

Not run or not checked
----------------------

Every SRAM figure rests on the macros' typical-only views. The fresh review of this floorplan's changes is in the design review (rows from T11). The band above banks 2 and 3 was not measured as a region of its own (review row T11), nor the regions after the clock tree (T15). The trial runs' figures are the flow's, not the sign-off command's.
