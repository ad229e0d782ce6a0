Layout on the specified outline
===============================

The specification fixes the outline at RTL freeze as a die of at most 2,831,400 um², the
1,918.47 x 1,475.75 um die that the plan's definition gave. The first sign-off layout kept a
2.8% larger die, so the layout moved to the largest outline of whole sites and rows inside the
figure: a 1,918.20 x 1,474.24 um die (2,827,887 um²) with a 1,897.96 x 1,452.48 um core. The
record below covers the floorplan at that outline, global routing, the clock tree and the
compliance report. The sign-off figures come from ``make signoff SIGNOFF_ARGS=--record`` on the
commit that brought this record in.

Floorplan
---------

The previous floorplan, moved to the new outline as it was, overflowed global routing by 4,590
tracks after the tree. The runs below were made from that working tree, one change at a time,
through global routing on the same synthesized netlist (both corners loaded, 8 threads, or 4 and
6 for runs side by side). They are exploratory runs of the flow's stage scripts in folders of
their own, and the table names each by its change.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - clk insertion at the tree, ss (ns, with the port's driving cell)
   * - e0
     - the previous floorplan on the new outline
     - 4,590
     - 3.231 to 3.540
   * - e1
     - coefficient row three 6.9 um steps north of the band's middle, not two
     - 97
     - 3.372 to 3.558
   * - e4
     - four steps
     - 5,803
     - 3.473 to 3.690
   * - e2, e3
     - west column 80 um, with two and three steps
     - 672, 1,018
     - 3.583 to 3.888, 3.411 to 3.682
   * - e6
     - e1 with the placer's seed 2
     - 5,959
     - 4.199 to 4.398
   * - n1, n2, n3
     - e1 without the placer's own timing repair, seeds 1 to 3
     - 188, 11,183, 1,260
     - 3.612 to 3.795 (n1)
   * - r1
     - n1 with a hold margin of 0.05 ns in the tree and global-route stages
     - 95
     - 3.609 to 3.796
   * - r2, r3
     - r1 with a met1 reserve of 0.3, and with met2 at 0.3 as well
     - 4,653, 5,704
     - as r1
   * - r4
     - r1 with two rows fewer, to put the north banks flush with the core edge
     - 7,696
     - 3.396 to 3.635
   * - o1, o2
     - r1 with a density ceiling of 40% and 30% for global placement over the south strip west of the clock channel, where most of r1's overflow lies
     - 4,478, 6,896
     - 3.437 to 3.648, 3.379 to 3.560
   * - o3, o4
     - the same with the mouths of the column between lanes 1 and 2 capped too
     - 78, 129
     - 3.474 to 3.638, 3.581 to 3.770

The overflow moves by two orders of magnitude with the placer's seed, and as much with a density ceiling over the cells where r1's overflow lies (o1 to o4, made after the release from its layout's first placement). Where it is high, a
unit that feeds every lane splits across the die: in e6 and n2 the loop part of error and step
lay in three places, in n3 in the east column and the north-west block. In the good runs each
lane sits beside its macro or in the corner block next to it, and the loop part in the
south-east block and the column beside it.

The layout keeps r1, whose remaining 95 tracks are single tracks over in 84 global-routing cells
(73 on met1, 15 on met2, 7 on met4). They lie in the south strip at the mouth of the clock
channel, where lanes 0 and 1 meet and the clock root sits, and at both mouths of the 109 um column
between lanes 1 and 2. Taking met1's reserve up to 0.3 to push wires onto met3, which had room,
raised met1's own overflow to 4,535, since most met1 use in those cells is pin access. The stage
now goes on below 1,000 tracks, and ``make signoff`` fails on any overflow through
``make route-overflow``. Detailed routing of r1 ended with no violation.

Placement without the placer's timing repair
--------------------------------------------

With its own timing repair, global placement added 41,000 um² of buffers and sizing (6,876 cells
that stayed to the end of the flow) before any region was measured, and took the corner blocks
to 63 to 65% with padding against the plan's ceiling of 60%. Without it the first global
placement stands at 51.8 to 58.1%, and the repairs after detailed placement and the tree add
what timing needs. The check of the floorplan targets now reads the region densities and the
utilization from the first global placement's density report, as the plan defines them.

Fenced lanes
------------

The plan's answer to the earlier layout (lane logic spread over the die) was to fence each lane
and the loop part into a region beside its macro at the density ceiling. Four arrangements of
such fences were placed and routed globally on the new outline.

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - overflow (tracks)
     - clk insertion at the tree, ss (ns)
   * - fp1
     - lanes 0 and 2 against the core edges, lane 1 with a column west of its macro, the loop part in a column east of it, the end lanes' remainder in the corner blocks
     - 22,844
     - 3.694 to 3.912
   * - fp3
     - 40 um columns at the core edges, the loop part in the strip under lane 1
     - 19,315
     - 3.405 to 3.601
   * - fp4
     - fp3 with every unit fenced, the basis forming beside the ring in the south-west block
     - 30,051
     - 3.168 to 3.384
   * - fp6
     - fp4 without the placer's timing repair
     - 29,942
     - 3.252 to 3.445
   * - fp7
     - fences drawn on the units' own clusters: lane 0 with the basis forming on the west side, lane 2 with the loop part on the east side, lane 1 with the ring, capture and step between them, search and AHB front end in the north-east block
     - 2,544, and 3,848 with seed 2
     - 3.199 to 3.528
   * - fp8, fp10
     - fp7 with the loop part in the middle; fp7's regions with no empty strip middles
     - 11,366, 18,465
     - 3.430 to 3.654, 3.395 to 3.579
   * - sf1 to sf3
     - only the loop part and the basis forming fenced, where the good unfenced runs put them
     - 3,647, 3,303, 2,130
     - 3.305 to 3.904

The band between the history rows holds 450,000 um² of rows outside the coefficient macros and
their halos. Lanes and loop part need 532,000 um² at 60%, so fenced lanes fill the strips round
their macros, and each lane's north and south halves exchange their wires through the columns
beside it. In fp4, 277 of the 400 nets in the overflowing cells of the 55 um west column were
lane 0's own. The placer also closes a region to every cell outside its group, its own timing
buffers included, which in fp3 piled about 150 of them against the west edge of bank 0. The fenced lanes
did shorten the tree, by up to 0.4 ns at the tree stage, since each lane's gated registers stayed
together, but no fenced layout came near a global route that detailed routing could take, so the
layout keeps the placer's own clustering.

Clock tree
----------

The clock report now counts insertion from the block's ``clk`` pin, as the specification states
it. The constraints put a driving cell in front of every input port, and the timer counted its
delay (0.065 ns at ss in this layout, 0.125 ns in the previous one) into every arrival. The
report takes the arrival at the nearest load of the port's net off every sink, and prints the
path to the latest sink level by level.

The tree misses the 3.5 ns limit at the slow corner. The path to the latest sink, with the
sign-off parasitics, is a history bank's capture registers behind their clock gate::

  clkbuf_0_clk/X                        0.362  clkbuf_16   0.362 ns, slew 0.237
  clkbuf_1_0_0_clk/X                    0.873  clkbuf_16   0.491 ns, net span 775 um
  clkbuf_2_1_0_clk/Y                    1.175  clkinv_16   0.293 ns
  clkbuf_3_1__f_clk/Y                   1.470  clkinv_16   0.284 ns
  clkbuf_4_3_0_clk/X                    1.777  clkbuf_16   0.292 ns
  clkbuf_5_3__f_clk/X                   2.203  clkbuf_16   0.426 ns, net span 32 um before it
  clkbuf_leaf_11_clk/X                  2.528  clkbuf_8    0.319 ns
  u_capture_gate.u_cell/GCLK            2.848  sdlclkp_2   0.320 ns
  clkbuf_0__00462_/X                    3.435  clkbuf_16   0.586 ns, slew 0.533
  clkbuf_leaf_6__00462_/X               3.916  clkbuf_8    0.461 ns, net span 1,130 um before it
  captured[18]/CLK                      3.919

The builder balances every register to the latest gated branch, so the earliest sink is at
3.658 ns. The deepest branches are the gates whose registers spread over the die: each lane's
datapath gate (546 registers over up to 1,258 x 1,450 um), the loop gate (349 over
1,608 x 1,180 um), the basis output gate (86 over 1,478 um) and the four capture gates (30 over
up to 709 x 462 um). The builder reaches them at 1.7 to 2.5 ns and their own trees take 1.1 to
2.0 ns more.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - lanes fenced beside their macros (fp1 to fp6)
     - 3.17 to 3.45 ns at the tree with the driving cell, but 19,000 to 30,000 tracks of overflow
   * - skew limit of the builder 0.55 ns, to balance to the 0.6 ns window rather than to the latest sink
     - unchanged at the tree (3.609 to 3.796 ns), since the latest branch sets the insertion
   * - the builder told to ignore the delay behind gates
     - 2.864 to 4.868 ns, skew 2.0 ns
   * - earlier: gate copies by location, the builder's gate copies, a hand-built top split at sink medians, gates pulled towards the pin, cluster sizes (run record "First sign-off of the routed design")
     - none under 3.5 ns with the skew inside 0.6 ns

A top cut along the plan's regions was built in the tree stage of r1: one buffer of drive 16
for each of the seven plan regions, at the middle of the region's registers, gates and macro
clock pins, and a copy of every clock gate in each further region (or 450 um grid cell) that
holds its registers, with the builder making the tree from the pin to the region buffers and
below each. The table gives the slow corner at the tree, all in one timer with placement
parasitics, from the pin.

.. list-table::
   :header-rows: 1

   * - tree
     - gate copies
     - insertion (ns)
     - skew (ns)
   * - r1, the builder alone
     - none
     - 3.675 to 3.934
     - 0.259
   * - region top, gates copied by region
     - 35
     - 3.482 to 3.852
     - 0.370
   * - region top, gates copied by 450 um cell
     - 66
     - 3.352 to 3.841
     - 0.489
   * - region top, gates copied by 300 um cell
     - 100
     - 3.417 to 3.982
     - 0.565

The region buffers stand four levels below the pin (1.6 to 1.8 ns), and below them the builder
again balances the macro clock pins and the gated registers to the latest branch, up to five
levels more, with a buffer of 7 um span among them. The latest sink moved by 0.1 ns at most,
the skew grew, and the copies would have had to pass the equivalence check, so the region top
was left out.

Hold margin
-----------

The tree stage repaired hold with a 0.15 ns margin, three times the specification's hold
uncertainty. Carrying 0.15, 0.10 and 0.05 ns through the routed repair of the previous layout
gave 612, 476 and 440 hold buffers, and a fast-corner hold slack of +0.121, +0.098 and
+0.080 ns at the end (the routed repair's own extraction), every figure with the constraints'
uncertainty and derates in. The margin is now 0.05 ns, the specification's uncertainty.

Compliance report
-----------------

The first sign-off layout on the new outline counted 151 violations: 16 trunk nets with a met1
or met2 piece over the 1.0 um pin-access allowance, and 135 wire shapes of SRAM pin escapes on
reserved met4 tracks.

The trunk pieces come from detailed routing, not from the routed-design repair: the routed
and the repaired database list the same 16 nets with the same lengths (1.005 to 1.98 um), and
the repair moved no clock cell. In 13 of them another net's met3 passes within about 0.9 um of
the trunk's pin, in 10 of those another trunk, often the buffer's own output, and the double
spacing keeps the trunk's via stack off the pin, so the router reaches it with 1 to 2 um of
met2. The other 3 are a buffer feeding an abutting buffer through 0.92 um of met1. Routing the
trunks first, or with vias inside the pins, left 16 and 11. Each routing step now ends by
taking up the trunks with long pieces and the nets whose met3 passes within 1.5 um of them, and
routing them again with the trunks first, for up to six rounds: 16 nets became 1, with no
DRC violation, the same slack and insertion within 3 ps. The 1.0 um allowance is the 0.685 um
of met2 that moving via2 from a pin to the nearest met3 track takes with its pads (via and
via2 enclosures, met2 minimum area), rounded up.

For the escapes on reserved tracks, each attempt ran the whole flow.

.. list-table::
   :header-rows: 1

   * - attempt
     - overflow
     - DRC after detailed route
     - escape shapes on reserved tracks
   * - escape windows of 2.0 um (the layout)
     - 95
     - 0
     - 135
   * - 1.0 um
     - 179
     - 0
     - 130
   * - 0.9 um, the shortest clean depth (via pad 0.43 um out, 0.165 um pad, 0.3 um spacing)
     - 60
     - 0
     - 124
   * - 0.8, 0.75 and 0.5 um
     - 152, 407, 136
     - 29, 38, 47
     - 79, 76, 57
   * - no window
     - 358
     - 161
     - 0, and 31 shapes of other wire on the tracks
   * - macros flipped (MY, R180)
     - counted only
     - 
     - no gain: 10 connected met4 pins of each coefficient macro and 7 of each bank on tracks in both orientations
   * - x chosen on connected pins only
     - 10,214
     - not routed
     - 
   * - windows only at connected pins
     - 237
     - 0
     - 142

Every escape shape belongs to a connected pin, so leaving unused outputs unrouted gains
nothing. A window shorter than the pin's via and its spacing breaks DRC, and at every clean
depth each pin still puts a wire and a via pad on the track. The layouts with shorter windows
also came out with 4.0 to 4.4 ns of insertion, which is the flow's sensitivity to a changed
floorplan rather than the depth itself. The layout keeps the 2.0 um windows.

Cells added by the flow
-----------------------

``make cell-origins`` counts what placement, the tree and the repairs add to the synthesized
netlist, by kind and by the stage that first holds each cell. On the first sign-off layout
(47,037 placed cells, 35,646 synthesized) the placer's own timing repair added 6,876 cells, setup
repair 1,879, the clock tree 831, hold repair 612, the scan enable tree 599, slew and
capacitance repair 307, port buffers 175, the reset trees 182, antenna cells 99, tie cells 81
and the scan-out gates 8. The placer's repair and the hold margin are the two that this record
removes or cuts.

Sign-off
--------

The layout of r1, rebuilt by ``make signoff``, ends in SIGNOFF PASS with the die goal met. The
figures are in the runs table and ``runs/signoff.csv``.

What was not run
----------------

The exploratory runs above stopped at global routing, except r1. None of them had a sign-off run.
The clock figures at the tree in the first tables use placement parasitics and include the
port's driving cell. The region top stopped at the tree stage and was not routed.
