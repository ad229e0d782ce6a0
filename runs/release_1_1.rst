Release 1.1: clock tree, pin escapes, overflow and the final netlist
===================================================================

Release 1.0 left three rows open: clk insertion at the slow corner (3.658 to 3.923 ns against 3.5 ns), the compliance report (135 SRAM escape shapes on reserved met4 tracks and one trunk net) and the global routing overflow (95 tracks against zero). This record gives each structural attempt of this release once, with the figures before and after, and the final-netlist proof that ``make signoff`` now runs. Timing at the slow corner, extraction by the sign-off command unless a row says otherwise.

Clock tree built to a level budget
----------------------------------

The latest sink of release 1.0 sat behind ten cells: the builder reached the bank 1 capture gate through seven (2.53 ns), and the gate drove a tree of its own, two levels more with a net of 1,130 um. Every version of the builder's tree branched two ways, at 0.3 to 0.5 ns a level.

The tree is now built by the clock stage itself (design plan, Clock tree): a root at the pin, three levels of taps that branch 4, 4 and 8 ways, and leaf drivers, with a copy of the clock gate for each cluster of its registers. It has 1 root, 148 taps, 167 leaf buffers, 1,198 clock gates (1,168 of them copies) and 149 delay buffers. The path to the latest sink, before and after:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 (cell, net span, delay)
     - release 1.1 (cell, net span, delay)
   * - root
     - ``clkbuf_16``, 775 um, 0.36 ns
     - ``clkbuf_16``, 1,276 um, 0.50 ns
   * - 2
     - ``clkbuf_16``, 506 um, 0.49 ns
     - ``clkbuf_16`` tap, 839 um, 0.64 ns
   * - 3
     - ``clkinv_16``, 537 um, 0.29 ns
     - ``clkbuf_16`` tap, 812 um, 0.67 ns
   * - 4
     - ``clkinv_16``, 768 um, 0.29 ns
     - ``clkbuf_16`` last tap, 493 um, 0.55 ns
   * - 5
     - ``clkbuf_16``, 32 um, 0.29 ns
     - ``sdlclkp_4`` gate copy, 146 um, 0.51 ns
   * - 6
     - ``clkbuf_16``, 727 um, 0.43 ns
     -
   * - 7
     - ``clkbuf_8``, 6 um, 0.32 ns
     -
   * - 8
     - ``sdlclkp_2`` capture gate, 14 um, 0.32 ns
     -
   * - 9
     - ``clkbuf_16``, 1,130 um, 0.59 ns
     -
   * - 10
     - ``clkbuf_8``, 111 um, 0.46 ns
     -
   * - latest sink
     - 3.923 ns, ``u_history_ring.gen_bank[1].captured[18]``
     - 2.981 ns, ``u_error_step.lane_sum_i_reg[2][11]``

.. list-table::
   :header-rows: 1

   * - clock report, clk
     - release 1.0
     - release 1.1
   * - slow corner, insertion and skew
     - 3.658 to 3.923 ns, 0.265 ns (fail)
     - 2.496 to 2.981 ns, 0.485 ns (pass)
   * - typical corner
     - 2.209 ns at most
     - 1.395 to 1.662 ns, 0.267 ns
   * - fast corner
     - 1.479 ns at most
     - 0.913 to 1.080 ns, 0.167 ns

The first versions were judged at the tree stage, with placement parasitics, and then routed:

.. list-table::
   :header-rows: 1

   * - version
     - result
     - what followed
   * - taps weighted by their sinks, four levels of four-way taps, leaf clusters of 24 sinks within 100 um
     - 2.75 to 3.66 ns at the tree; the root net spanned 2,680 um (0.90 ns, slew 1.06 ns) and one last tap carried the leaves of a dense area
     - taps halfway back towards their parent, taps weighted by leaf count, leaf clusters cut by load: 2.29 to 3.12 ns with three levels
   * - small buffers in front of early leaves (window 0.35 ns)
     - 2.44 to 2.89 ns routed, but 1,361 delay buffers, whose short trunk nets gave 161 compliance violations (met1 or met2 over 1 um)
     - balancing moved to the last taps, where nearly all of the skew lies (0.57 ns between taps, 0.1 to 0.2 ns under each)
   * - gate copies driving 100 fF
     - 4,512 of 4,984 gated sinks over 0.22 ns of slew at the slow corner
     - gate copies load limited to 30 fF and buffers to 60 fF, with 0.25 fF a micron of wire; 0.219 ns at most routed
   * - last taps of 21 to 24 leaves, stepped down a size where early
     - sign-off electrical check: 22 leaf inputs over the 0.75 ns slew limit (0.866 ns)
     - the last level branches eight ways (65 to 330 fF a tap); a tap steps down only under 150 fF; sign-off electrical, clocks and slack pass

A gate copy is a netlist change that the flow makes. The sign-off command's equivalence check passes on the final netlist with the copies (6 of 6 items, scan_en at 0), and so do the gate-level runs, the scan shift through every chain and the four-state runs of ``make signoff``. The gate enables now fan out to the copies, and their clock-gating checks are in the slack report, which passes. The placed cell area rose from 490,650 to 509,820 um², mostly gate copies and taps, and block power from 137.2 to 144.5 mW, 17.5 mW of it in the clock network.

The capture registers of each history bank were not placed beside the bank's pins. With a gate copy for each cluster their leaf nets are at most about 100 um, and they are no longer the latest sinks.

SRAM pin escapes
----------------

Each SRAM's met4 pins stand in a row on a horizontal edge at spacings unrelated to the 4.6 um reserved-track period, so at any x about one pin in five stands on a reserved track.

A via from met3 inside the pin. With no escape window (the track's obstruction up to the macro edge), the router reached those pins with via3 from met3 and left 162 violations after detailed routing (69 metal spacing, 90 shorts and 3 of the kind the router calls NS Metal), at the pins: met3 against the macro's met3 and met4 against the track's obstruction. The geometry leaves no room. The macro's met3 obstruction starts 0.62 um inside the edge, so a via3 pad must end 0.32 um inside it, which puts the cut at 0.06 to 0.26 um and its met4 enclosure (0.065 um) 5 nm outside the edge, on the track.

Turned macros. Every SRAM turned by 90 degrees puts its met4 pins on vertical edges, and one x for each edge, between reserved tracks, clears them all (0 of 752 pins within 0.3 um of a track). The floorplan was drawn up and reviewed first (design review, T1 to T10). The review asked for the grid to feed each ring from both ends, for macro positions that leave each live pin edge 3.45 um of its router cell outside the macro, and for the checks, regions and fence to follow the turned macros. Two runs followed:

.. list-table::
   :header-rows: 1

   * - figure
     - upright (this release)
     - turned, first run
     - turned, second run
   * - region densities, first global placement
     - 51.8 to 58.1%
     - 38.1 to 58.0%
     - 36.8 to 59.0%
   * - global route overflow, first route and after repair
     - 83 and 83
     - 1,168 and 1,033
     - 19 and 72
   * - escape shapes on reserved tracks
     - 136
     - 0
     - 0
   * - trunk nets over the pin-access allowance
     - 0
     - 1
     - 1
   * - setup after the routed-design repair (flow's timer)
     - +0.165 ns
     - -0.817 ns
     - +0.264 ns
   * - slew and capacitance misses after repair
     - 0
     - 176 and 0
     - 205 and 3
   * - router DRC and antenna after repair
     - 0 and 0
     - 0 and 0
     - 1 and 1
   * - clk, slow corner, clock report on the flow's extraction
     - 2.36 to 2.78 ns
     - 2.61 to 3.05 ns
     - 2.65 to 3.23 ns, skew 0.58 ns

The first turned run overflowed at the tops of the two history bank columns and at the foot of the column between lanes 1 and 2, where lane logic pushed out of the full strip had settled. The second widened the column between banks 2 and 3 by 13.8 um, kept the tops of both bank columns free of logic with soft blockages, held the foot of the lane column to 30% during global placement, and timed the first repair round on global routes. The AHB-to-lane-0 write path had lost 0.95 ns there because the repair sized its buffers for a straight wire over lane 1 that routing took round through the strip. The patch of the second run against the flow of commit b3e9954 is ``runs/turned_macros.patch`` (made by ``diff -ru``).

We keep the upright floorplan. The turned one clears the escape shapes, but after routing it misses three of the sign-off command's checks that the upright layout passes (205 slew and 3 capacitance misses, one DRC and one antenna violation), and its global route is no better after the repairs. Moving to it also needs the plan's floorplan sections, the target check and the integration notes rewritten. The compliance row therefore stays open with 136 escape shapes.

Global routing overflow
-----------------------

The overflow report now gives the route after antenna and timing repair as well as the first, since detailed routing starts from the former. The new tree changed the first route from 95 to between 23 and 83 tracks, with no change elsewhere, which again shows how far the figure moves with small changes. Two further attempts were made on a routed tree with 23 and 39 tracks:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the cells in each overflowing gcell and the next one round given two more sites of padding, legalized and routed again, up to four rounds
     - 39, 241, 815 tracks: the spread cells crowd their neighbours in the full strip
   * - 100 congestion rounds in place of 50, and a fresh route after the repairs
     - the router stops after 26 rounds either way; the fresh route ends at 65

The final layout has 83 tracks over after the first route and 83 after the repairs, on met1 and met2 in the south strip under lane 1, and detailed routing is clean. The row stays open.

Equivalence of the final netlist
--------------------------------

``make signoff`` now proves the netlist after the last repair and fill (``make equiv-final``), and fails unless the summary shows a full proof. On the release layout the equivalence checker left the netlist with its copied clock gates undecided (stopped after 11 minutes; a netlist with one copied gate stayed undecided for an hour). Its setting for copied gates needs registers paired one to one, which the registers that synthesis merged rule out. The job therefore folds every duplicate clock gate into the first of its kind before the proof, where both are the same cell and each input traces to the same net through buffers and an equal number of inverters (tools/README.rst):

::

    pass  equivalence of build/flow/final.v with the RTL (canceller): 557 of 557 compare points proved
      (60 outputs, 407 macro pins, 90 sequential inputs), scan_en held at 0, 85078 physical-only cells
      left out, 1171 duplicate clock gates folded, result: proved

The 1,171 are the clock stage's 1,168 copies and three gates of the delay search that share one enable. The fold is a structural step outside the proof. ``make equiv-final-selftest`` turns the first AND gate that a lane 0 register drives into an OR and the proof fails (``result: differs``). The sign-off command's own equivalence check passes on the netlist without the fold, with 764 of its 19,166 compare points resting on 20,000 random cycles.

Release run
-----------

A clean checkout of commit 066a274, built from nothing with an empty ``build/``, gave the same final DEF as the working tree (SHA-256 6f3f2d93...). ``make signoff SIGNOFF_ARGS=--record`` took 1,326 s: the sign-off command gave SIGNOFF PASS with 28 checks and renewed the record, and of the own checks the clock report at every corner and mode, the scan shift (8 of 8 chains), the four-state runs and the final-netlist proof passed, while the compliance report (136) and the overflow check (83 and 83) failed. ``signoff run --release`` on the same build gave SIGNOFF PASS with 29 checks, ``make views`` wrote every view without error, and ``make views-compare`` put the setup arcs of the timing models within 2 ps of sign-off. Sign-off figures: setup slack +0.346 ns (ss), hold slack +0.062 ns (ff), static drop 0.27% (4.78 mV), 144.5 mW, 509,820 um² of placed cells.

Not run or not checked
----------------------

Static IR of the turned floorplans was not measured, nor were the floorplan target check and the compliance self-test adapted to it. Every SRAM figure rests on the typical-only views.
