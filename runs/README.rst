Layout runs
===========

Each row is a run that decided something. Up to the routed runs, timing is at the slow
corner (ss, 1.60 V, 100 C) with ideal clocks and placement parasitics; the routed runs give
the sign-off command's figures over all corners. Every figure through an SRAM rests on its
typical-only view and is an estimate. Overflow is from global routing. Area is the placed
cell area with taps and its share of the rows outside the macros and their halos. DRC counts
come from the router's own check, and from the sign-off DRC where that ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks)
     - DRC
     - Cell area (um²), utilization
   * - `First netlist of the full RTL <first_rtl_netlist.rst>`_
     - synthesis, 35,639 cells
     - detailed placement
     - -0.081
     - -0.086
     - 0.056
     - 24,186
     - not routed
     - 472,700, 50.2%
   * - `Larger outline <first_rtl_netlist.rst>`_
     - synthesis, 35,639 cells
     - detailed placement
     - -0.712
     - -17.789
     - -0.513
     - 18,959
     - not routed
     - 475,700, 41.2% (larger rows)
   * - `Corner block density ceiling <corner_density.rst>`_
     - synthesis, 35,653 cells
     - detailed placement
     - -0.075
     - -0.075
     - -0.493
     - not run
     - not routed
     - 469,700 (regions), 49.1%
   * - `Routing strips <routing_strips.rst>`_
     - synthesis, 35,639 cells
     - global route, with overflow
     - 0.217
     - 0.000
     - -0.496
     - 4,128 (planned reserve), 321 (reserve 0.2, 0.2, 0.1, 0.1)
     - not routed
     - 474,400 (regions), 50.4%
   * - `First clock tree <first_clock_tree.rst>`_
     - synthesis, 35,639 cells
     - global route, with overflow
     - 0.406 (propagated clocks)
     - 0.000
     - 0.160
     - 32 after the tree (reserve 0.2, 0.2, 0.1, 0.1)
     - not routed
     - 474,400 (regions), 50.4%
   * - `Routing strips, current netlist <routing_strips.rst>`_
     - synthesis, 35,653 cells
     - global route, with overflow
     - -0.336 placed; 0.518 after the tree
     - -0.693 placed
     - 0.161 after the tree
     - 981 after the tree (reserve 0.2, 0.2, 0.1, 0.1)
     - not routed
     - regions 48.9% to 58.7%
   * - `Global route after the clock tree <global_route_closure.rst>`_
     - synthesis, 35,653 cells
     - global route, with overflow; trial detailed route and fill
     - -0.336 placed; 0.544 after the tree
     - -0.693 placed
     - 0.147 after the tree
     - 8 after the tree (reserve 0.1, 0.2, 0.0, 0.1)
     - 178 (trial route)
     - regions 48.9% to 58.7%

   * - `First whole sign-off, commit a4c9c91 <first_signoff.rst>`_
     - synthesis, 35,646 cells
     - GDS, whole sign-off run: FAIL (electrical, clocks, drc, antenna)
     - 0.556
     - 0.000
     - 0.088
     - 6 (reserve 0.1, 0.2, 0.0, 0.1)
     - router 0; sign-off DRC 11 (npc.2)
     - 493,100, 47,000 cells
   * - `First sign-off of the routed design, commit 2fb8e69 <first_signoff.rst>`_
     - synthesis, 35,646 cells
     - GDS, whole sign-off run: SIGNOFF PASS; clock report and compliance fail
     - 0.420
     - 0.000
     - 0.132
     - 36 (reserve 0.1, 0.2, 0.0, 0.1)
     - 0
     - 487,600, 47,037 cells

   * - `Fenced lanes and placement on the specified outline <outline_closure.rst>`_
     - synthesis, 35,646 cells
     - global route, with overflow (exploratory runs)
     - not read
     - not read
     - not read
     - 2,130 to 30,051 with fences, 95 to 11,183 without
     - not routed
     - regions 51.8% to 58.1% at the first placement
   * - `Sign-off on the specified outline, commit db7248a <outline_closure.rst>`_
     - synthesis, 35,646 cells
     - GDS, whole sign-off run: SIGNOFF PASS with the die goal; clock report, compliance and overflow fail
     - 0.389
     - 0.000
     - 0.073
     - 95 (reserve 0.1, 0.2, 0.0, 0.1)
     - 0
     - 490,600, 46,555 cells

   * - `Trunks routed again at their pins, commit fa7119f <outline_closure.rst>`_
     - synthesis, 35,646 cells
     - GDS, whole sign-off run: SIGNOFF PASS; clock report, compliance (136) and overflow fail
     - 0.388
     - 0.000
     - 0.073
     - 95 (reserve 0.1, 0.2, 0.0, 0.1)
     - 0
     - 490,650, 46,564 cells
   * - `Release 1.0, clean checkout of commit d2bf6e4 <release_1_0.rst>`_
     - synthesis, 35,646 cells
     - GDS and views; SIGNOFF PASS, also with --release; clock report, compliance (136) and overflow fail
     - 0.388
     - 0.000
     - 0.073
     - 95 (reserve 0.1, 0.2, 0.0, 0.1)
     - 0
     - 490,650, 46,564 cells
   * - `SRAM pins reached by a via from met3, no escape window <release_1_1.rst>`_
     - synthesis, 35,646 cells
     - detailed route (flow's timer)
     - 0.411
     - 0.000
     - 0.052
     - 54
     - 162 (router), at the SRAM pins
     - not measured
   * - `Turned macros, first run <release_1_1.rst>`_
     - synthesis, 35,646 cells
     - routed-design repair (flow's timer)
     - -0.817
     - -2.603
     - 0.081
     - 1,168; 1,033 after the repairs
     - 0 (router)
     - not measured
   * - `Turned macros, second run <release_1_1.rst>`_
     - synthesis, 35,646 cells
     - routed-design repair (flow's timer); 205 slew misses
     - 0.264
     - 0.000
     - 0.080
     - 19; 72 after the repairs
     - 1 (router), 1 antenna
     - not measured
   * - `Release 1.1, clean checkout of commit 066a274 <release_1_1.rst>`_
     - synthesis, 35,646 cells
     - GDS and views; SIGNOFF PASS; clock report passes, compliance (136) and overflow fail
     - 0.346
     - 0.000
     - 0.062
     - 83; 83 after the repairs (reserve 0.1, 0.2, 0.0, 0.1)
     - 0
     - 509,820, 47,484 cells
   * - `Turned floorplan on the current flow <release_1_2.rst>`_
     - synthesis, 35,646 cells
     - routed repair (flow's figures)
     - -0.969
     - -16.275
     - 0.072
     - 87; 36 after the repairs
     - 1 (router)
     - not measured
   * - `Repair on global routes, closed bank columns, north channel <release_1_2.rst>`_
     - synthesis, 35,646 cells
     - routed repair (flow's figures)
     - 0.575
     - 0.000
     - 0.076
     - 13; 12 after the repairs
     - 0 (router)
     - not measured
   * - `Release 1.2, clean checkout of commit 0dd9cd4 <release_1_2.rst>`_
     - synthesis, 35,646 cells
     - GDS and views; SIGNOFF PASS; clock report passes, compliance (23) and overflow fail
     - 0.113
     - 0.000
     - 0.070
     - 5; 5 after the repairs (reserve 0.1, 0.2, 0.0, 0.1)
     - 0
     - 490,753, 45,861 cells
   * - `Trunk pin plates on the Release 1.2 global route <release_1_3.rst>`_
     - synthesis, 35,646 cells
     - routed repair (flow's figures); 0 trunk runs over the allowance on whole pieces with via pads
     - -0.001
     - -0.001
     - 0.075
     - 5; 5 after the repairs (same global route)
     - 0 (router)
     - not measured
   * - `Release 1.3, clean checkout of commit 2a1b5f6 <release_1_3.rst>`_
     - synthesis, 35,646 cells
     - GDS and views; SIGNOFF PASS; compliance 0, clock report passes, overflow fails
     - 0.122
     - 0.000
     - 0.073
     - 5; 5 after the repairs (reserve 0.1, 0.2, 0.0, 0.1)
     - 0
     - 490,587, 45,845 cells

   * - `Trunk spacing rounds on the Release 1.2 global route <release_1_4.rst>`_
     - synthesis, 35,646 cells
     - routed repair (flow's figures); 0 trunk pieces closer than 0.6 um to other metal, 0 access runs
     - 0.001
     - 0.000
     - 0.075
     - 5; 5 after the repairs (same global route)
     - 0 (router)
     - not measured
   * - `Release 1.4, clean checkout of commit 9d76c65 <release_1_4.rst>`_
     - synthesis, 35,646 cells
     - GDS and views; SIGNOFF PASS; compliance 0 with the spacing measured as drawn, clock report passes, overflow fails
     - 0.124
     - 0.000
     - 0.073
     - 5; 5 after the repairs (reserve 0.1, 0.2, 0.0, 0.1)
     - 0
     - 490,554, 45,844 cells
   * - `Routability placement trials on the Release 1.4 netlist <release_1_5.rst>`_
     - synthesis, 35,646 cells
     - global route (flow's figures), seven placements in ten runs; each placed design routed on trial before the tree
     - not measured
     - not measured
     - not measured
     - 0 to 16; 1 to 37 after the repairs
     - not routed
     - not measured
   * - `Release 1.5, clean checkout of commit 7cd8975 <release_1_5.rst>`_
     - synthesis, 35,646 cells
     - GDS and views; SIGNOFF PASS; compliance 0, clock report passes, overflow fails
     - 0.080
     - 0.000
     - 0.075
     - 0; 1 after the repairs (reserve 0.1, 0.2, 0.0, 0.1)
     - 0
     - 491,001, 45,767 cells
   * - `Floorplan trials at lane 2's corner, from track counts <release_1_6.rst>`_
     - synthesis, 35,646 cells
     - global route (flow's figures), thirteen floorplans in fourteen runs; each placed design routed on trial before the tree
     - not measured
     - not measured
     - not measured
     - 0 to 440; 0 to 288 after the repairs
     - not routed
     - not measured
   * - `Release 1.6, clean checkout of commit 7ac327d <release_1_6.rst>`_
     - synthesis, 35,646 cells
     - GDS and views; SIGNOFF PASS; every own check passes, the overflow check included; signed off
     - 0.237
     - 0.000
     - 0.073
     - 0; 0 after the repairs (reserve 0.1, 0.2, 0.0, 0.1)
     - 0
     - 495,403, 45,732 cells
   * - `ECO 1 trials on the Release 1.6 database <release_1_7.rst>`_
     - patched synthesis, 35,298 cells; 48 cone cells copied
     - ECO stage trials: the first without the repair of the new nets (the stage's own report only), then with it to GDS and a sign-off run without the function checks, whose figures these are
     - 0.237
     - 0.000
     - 0.073
     - 0 (incremental route)
     - 0; 12 pins over the slew limit in the stage's own report before the repair step
     - 495,582, 45,761 cells
   * - `Release 1.7, clean checkout of commit 3e05a07 <release_1_7.rst>`_
     - Release 1.6 netlist with ECO 1 (55 cells added, 26 removed)
     - GDS and views from the ECO database; SIGNOFF PASS with both configurations; every own check passes on both databases; signed off
     - 0.237
     - 0.000
     - 0.073
     - 0 (incremental route)
     - 0
     - 495,582, 45,761 cells
   * - `ECO 2 trials on the Release 1.7 database <release_1_8.rst>`_
     - Release 1.7 netlist, unchanged
     - ECO stage to GDS and sign-off runs: the first with the VGND strap at the reserved track's spacing (every check but the record passed), then the reviewed stage with ``--record``, whose figures these are
     - 0.236
     - 0.000
     - 0.073
     - 0 (incremental route)
     - 0
     - 495,582, 45,761 cells
   * - `Release 1.8, clean checkout of commit 09cd99d <release_1_8.rst>`_
     - Release 1.7 netlist, unchanged (metal-only ECO 2)
     - GDS and views from the ECO 2 database; SIGNOFF PASS with all three configurations; every own check passes on every database; signed off
     - 0.236
     - 0.000
     - 0.073
     - 0 (incremental route)
     - 0
     - 495,582, 45,761 cells
   * - `ECO 3 trials on the Release 1.8 database <release_1_9.rst>`_
     - Release 1.8 netlist with gates merged and cells resized
     - ECO stage trials, each stop listed in the record; with the data cells' measure a working-tree sign-off gave SIGNOFF FAIL (6 slew violations up to 0.815 ns) and the ECO route 24 tracks of overflow; the two measures of the release passed a partial sign-off run but for the goal on nets routed again
     - 0.252 (with the data cells), 0.232
     - 0.000
     - 0.073
     - 24 (data cells' route), 0
     - 0
     - 490,634, 45,698 cells
   * - `Release 1.9, clean checkout of commit 2698a6b <release_1_9.rst>`_
     - Release 1.8 netlist with 63 gate copies merged and 813 clock cells resized (power recovery ECO 3)
     - GDS and views from the ECO 3 database; SIGNOFF PASS with all four configurations; every own check passes on every database; 138.29 mW against 140.43 mW; signed off
     - 0.232
     - 0.000
     - 0.073
     - 0 (incremental routes)
     - 0
     - 490,634, 45,698 cells
   * - `ECO 4 trials on the Release 1.6 database <release_1_10.rst>`_
     - Release 1.6 netlist with the ENABLE history, the hold muxes and the OR gates
     - ECO stage trials while the release chain was rebuilt: with the history on the window's gated clock the flops landed some 730 um from their gate copy's sinks, and the nearest-flop scan stitch put -0.105 ns on a multiplier path; with the history on the ungated clock and the stitch at the least added scan wire behind 1 ns of slack, 0 repair cells
     - -0.105, +0.022 (the stage's extraction)
     - -0.199, 0.000
     - 0.033, 0.079
     - 0
     - 0
     - not signed off
   * - `Release 1.10, clean checkout of commit 78d9650 <release_1_10.rst>`_
     - Release 1.9 netlist with two history flops, two hold muxes and an OR gate in each lane (functional ECO 4)
     - GDS and views from the ECO 4 database; SIGNOFF PASS with all five configurations; every own check passes on every database; 138.33 mW; signed off
     - 0.232
     - 0.000
     - 0.073
     - 0 (incremental route)
     - 0
     - 490,908, 45,713 cells

The synthesized and placed cell counts, and the choice of three lanes, are in `Size and lane count <size.rst>`_.
