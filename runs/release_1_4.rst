Release 1.4
===========

Release 1.4 measures the double spacing of the clock trunks as drawn and holds it in the flow. The requirements hold clock trunks, root to the last buffer level, to met3 and met4 at double spacing. Up to Release 1.3 the compliance report's rule (a) checked that each trunk net carries a non-default rule of twice the spacing, not the spacing that its metal keeps, and the router writes trunk wire near pins at the default rule (its taper). The RTL, the floorplan, placement, the clock tree and global routing did not change: the global-routed database is that of Releases 1.2 and 1.3 (same DEF, SHA-256 40c15f4d...), and only detailed routing and the routed repair differ.

The measure
-----------

A new row of the compliance report, "(a) trunk wire at 2x spacing, as drawn", takes every met3 and met4 shape of every trunk net (wire, via pads, the router's patches and any special wiring) and measures it edge to edge, as the straight line between the nearest points of the two rectangles, against every shape on the same layer that is not the trunk's own net: other nets' wire, via pads and patches (signal, clock leaf and other trunks), supply wiring and its vias, the pins of macros and ports, and the obstructions of macros. The limit is twice the layer's minimum spacing, 0.6 um on met3 and met4. Each violation is listed with the trunk net, layer, the trunk shape and its kind (written under the rule or tapered), the distance, and the other shape with its net and kind; the report counts violations, trunk pieces, nets and the length of the trunk shapes involved. The design plan (Routing and repair) says how macro obstructions count and why no exception at pins is needed.

The wire reader behind it now returns the router's patches too. Their offsets cannot be read through the database's decoder from Tcl, so they are read from the wire's own opcode stream, and the reader stops with an error if the two disagree.

The Release 1.3 layout
----------------------

On the final DEF of Release 1.3 (``make compliance`` with ``COMPLIANCE_DEF`` set to it) the row reads 24 violations at 22 trunk pieces of 22 nets, 31.55 um of trunk shapes, all on met3::

    kind of trunk shape      beside a signal   beside another trunk
    patch, tapered                14                  1
    via pad, tapered               4                  1
    wire, tapered                  2                  2

Every one stands at tapered metal within a few microns of a trunk pin, 0.365 to 0.581 um from the other shape; none is beside supply, a macro pin or a macro obstruction, and no trunk shape written under the rule is closer than 0.6 um to anything. By stage (the row run on the stage DEFs of that release): the route stage left 18 (all beside signals) and the routed repair added 6, at the delay buffers that its balancing adds (``clk_delay_eco_17`` beside ``clk_tap_3_3_net`` and ``clk_delay_eco_27`` beside ``clk_tap_0_0_net``, each pair counted once for each trunk) and 2 more beside signals.

To tell the causes apart, the route stage and the routed repair of Release 1.3 were run once more from its global route with the same measure printed after each held route and each mending route (a probe in a scratch copy of the scripts, not kept; trunk pairs only, plates left out of the trunk metal):

::

    route stage        held routes (plates in place): 97 to 110 close pairs of shapes, 56 to 61 trunk and other-net pairs
                       mending routes (plates gone):  39 to 41 pairs, 17 to 18 net pairs; 18 at the end of the stage
    routed repair      held routes: 127 to 147 pairs, 72 to 79 net pairs; mending routes: 41 to 57 pairs, 18 to 24 net pairs

So the cause is the router's taper at pins. The plates of Release 1.3 do not keep other nets at the double spacing from the tapered metal: they keep other nets at the single spacing from the plate, and the tapered patches and jogs reach past the plate's ends. The mending route after the plates go does not add close pairs; it removes about two thirds of those of the held route, and the access rounds change none. The routed repair's routes add the pairs at its new delay buffers. Supply shapes and macro metal cause none.

The flow
--------

The router gives no way to turn its taper off or to bound it (its detailed route has no such option), so the flow clears what it leaves. The route stage and each round of the routed repair end with spacing rounds (``clear_trunk_spacing`` in ``flow/setup.tcl``): the same measure, from the shared queries; for each pair too close, a keep-out of the trunk's own special wiring over the trunk shape widened by 0.3 um, so that a net that keeps the default spacing from it keeps the double spacing from the trunk metal; the other net's wire taken away and routed again; the keep-outs taken away and one more route to mend what they leave. Of two trunks, the later name is routed again; beside fixed metal, the trunk with an obstruction over a window of that metal. The access rounds and the spacing rounds take turns, up to three times, since routing a signal again now and then moves a trunk's access off its pin; and an access round that gains nothing is tried once more with every net that has met1 to met3 within 3 um of the runs routed again. From the global route of Release 1.3::

    route stage        access rounds 11, 3, 1, 1, 1, 0; spacing rounds: 41 close pairs at 16 trunks (17 nets routed
                       again, 22 keep-outs), 3 at 1 (1 net, 2 keep-outs), 0
    routed repair, 1st access rounds 13, 3, 2, 1, 1, then the wider round, 1; spacing 4 pairs (2 nets, 1 keep-out), 0,
                       leaving 2 access runs; second turn: access 1, 0; spacing 0
    routed repair, 2nd access 0; spacing 2 pairs (1 net, 1 keep-out), 0

The stages repeat bit for bit: the working tree on 4 and 8 threads and the release checkout on 8 gave the same final DEF (SHA-256 a235932a...). The flow's own setup slack after the routed repair is +0.001 ns (-0.001 ns in Release 1.3), and hold +0.075 ns. The router reports 426 um of trunk wire written at the default rule after the route stage and 444 um after the routed repair (458 um in Release 1.3); it still tapers, and the rounds move the other nets away from it.

The review and the self-test
----------------------------

One review of the change to the report and the flow, by a reviewer who read only the requirements, the plan and the changed scripts, found twelve faults (design review, rows T29 to T40). Two let the row pass a bad layout and were shown by runs: the wire reader kept the old layer's width after a via inside one path (a 0.53 um gap read 0.61 um), and it dropped end extensions (a 0.40 um gap read 0.70 um). Both are fixed before this release, and the layout did not change with them. The report now also stops unless its tree walk finds exactly ``clk`` and ``hclk``, and counts nets that carry the trunk rule outside the walked trunks in a row of its own.

``make compliance-selftest`` on the release layout (the same final DEF, built in the working tree) fails each of its 16 bad layouts on its own rule; the ten that bear on the new rows::

    spacing    clk_delay_0_net  met3 [wire]          0.300 um  spacing_fault (signal)
    taper      clk_delay_0_net  met3 [wire tapered]  0.300 um  gnss_valid (signal)
    viawidth   clk_delay_0_net  met3 [wire tapered]  0.530 um  viawidth_fault (signal)
    extension  clk_delay_0_net  met3 [wire tapered]  0.400 um  extension_fault (signal)
    corner     clk_delay_0_net  met4 [via]           0.594 um  corner_fault (signal)
    supply     clk_delay_0_net  met4 [wire]          0.450 um  VPWR (supply)
    leaf       clk_delay_0_net  met3 [wire]          0.450 um  clk_leaf_0_net (clock leaf)
    trunks     clk_delay_0_net  met3 [wire]          0.450 um  clk (other trunk)
    obstruction clk_delay_0_net met3 [wire tapered]  0.140 um  gen_lane[0].u_lane.u_ram.u_sram (obstruction)
    ruled      (a) nets with a trunk rule outside the tree: 1, _00001_

The spacing and taper layouts fail on the new row alone (1 violation each, every other row 0).

Release run
-----------

A clean checkout of commit 9d76c65, built from nothing with an empty ``build/`` and an empty ``HOME``, gave the final DEF of the trial runs (SHA-256 a235932a...). ``make signoff SIGNOFF_ARGS=--record`` took 1,367 s: the sign-off command gave SIGNOFF PASS with 28 checks (the lock check is not applicable in a clone) and renewed the record, and of the own checks the compliance report (0 violations, the new rows included), the clock report at every corner and mode, the scan shift (8 of 8 chains, 6,233 scan flops), the four-state runs and both netlist proofs (557 of 557 and 27,272 of 27,272 compare points) passed, while the overflow check (5 and 5) failed. ``signoff run --release`` on the same build gave SIGNOFF PASS with 29 checks (941 s), ``make views`` wrote every view without error (62 s), and ``make views-compare`` put the setup arcs of the timing models within 1 ps of sign-off, with the clock-to-output arcs about 5% short as before and within 4 ps with the OCV derate set (49 s). ``make plate-report`` and ``make trunk-access-selftest`` ran in the same checkout afterwards (the plates two tracks off counted 1,384 other-net shapes). Two earlier checkouts gave no figures used here: one of commit 4276dc4 was stopped during its sign-off once the review's fixes were due (its DRC, IR and RTL checks had passed), and one of commit 5052d10, cloned to the same path, failed its ``make signoff`` at once because the stopped run wrote a traceback into the new checkout's sign-off folder on its way out; that checkout was set aside and the release built anew in another folder.

The compliance report of the release layout::

    (a) nets with a trunk rule outside the tree          343 trunks            0
    (a) clock trunks routed                              343 nets              0
    (a) trunk rule with 2x spacing                       343 nets              0
    (a) trunk wire on met3/met4 only                     343 nets              0
    (a) trunk wire at 2x spacing, as drawn               343 nets              0
    (b) clear site each side of padded cells             16734 cells           0
    (c) empty met4 tracks: signal and clock wire         417 tracks            0
    (c) empty met4 tracks: macro pin escapes             0 tracks              0
    (c) empty met4 tracks: power shapes                  417 tracks            0
    (c) empty met4 tracks: macro pins within spacing     752 pins              0
    compliance: 0 violation(s)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - trunk pieces closer than 0.6 um to other metal, as drawn
     - 24 (22 pieces of 22 nets)
     - 0
   * - compliance report
     - 0 violations (without the spacing row)
     - 0 violations
   * - setup slack (ss), hold slack (ff), sign-off
     - +0.122 ns, +0.073 ns
     - +0.124 ns, +0.073 ns
   * - setup slack after the routed repair, flow
     - -0.001 ns
     - +0.001 ns
   * - ``clk`` at the slow corner, sign-off parasitics
     - 2.493 to 2.938 ns, skew 0.446 ns
     - 2.494 to 2.922 ns, skew 0.428 ns
   * - global route overflow, first route and after the repairs
     - 5 and 5
     - 5 and 5 (same global route)
   * - placed cells, cell area
     - 45,845, 490,587 um²
     - 45,844, 490,554 um²
   * - power, static drop
     - 140.2 mW, 0.55%
     - 140.2 mW, 0.55% (9.9 mV)

The worst setup paths still start at ``u_history_ring.aligned_select[0]`` and end in the basis generator's high and low products (+0.124 ns to ``high_product_i_reg[21]``), so the new routes took no slack from its fan-out and no RTL change was needed. The latest sink's path by level at the slow corner with the sign-off parasitics (``make clock-report``)::

    level            cell          net span     arrival   cell delay   slew
    root             clkbuf_16       46 um       0.518      0.518      0.496
    first tap        clkbuf_16    1,558 um       1.124      0.540      0.230
    second tap       clkbuf_16      509 um       1.651      0.522      0.369
    last tap         clkbuf_16      678 um       2.342      0.663      0.514
    leaf driver      clkbuf_8       751 um       2.920      0.506      0.173
    sink gen_lane[2].u_lane.capture_address_reg[2]    203 um       2.922

Global routing overflow
-----------------------

The route-overflow check ran again on this release's layout and reads 5 tracks after the first route and 5 after the repairs, the figures of Releases 1.2 and 1.3, since the global route is the same. No attempt on it was made in this release, and the row stays in ``signoff/pending``.

Not run or not checked
----------------------

Every SRAM figure rests on the macros' typical-only views. The trial figures are the flow's, not the sign-off command's. The review's open rows stand in the design review: the self-test has no fault beside a macro pin or a port, and no layout with a pair at exactly 0.6 um that must pass; the flow's branch for trunks beside fixed metal has never run; the rounds do not go back when a round makes things worse, and a stage ends without an error whatever is left (the compliance report in ``make signoff`` is the gate); a trunk taken away in a trunk pair loses its keep-outs for that round; the wide-metal rows of the spacing table are not doubled. The count of the new row counts a pair of trunks once for each and may join two pieces of a net beside one other net. The plates hold the pin's track less well where they shrink, and a stack often lands on the plate's track beside the plate (design review, T23 and T24, with the plate report's figures).
