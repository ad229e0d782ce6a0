First sign-off of the routed design
===================================

The flow at commit 2fb8e69 took the full design from synthesis to a merged GDS, and a whole
run of the sign-off command in both modes (``make signoff SIGNOFF_ARGS=--record``) ended in
SIGNOFF PASS. The project's own clock report and compliance report failed on the same layout.
The first whole run, one commit earlier, is described after the figures.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (s, 8 threads)
   * - global placement, scan stitching, detailed placement
     - 47,037 placed cells (taps aside)
     - 20
   * - clock tree and repair
     - clk insertion 3.29 to 3.55 ns with placement parasitics
     - 22
   * - global route with antenna and timing repair
     - 36 tracks over the reserve, none short of tracks
     - 15
   * - detailed route, legalization of the antenna cells
     - 0 violations, 0 antenna violations
     - 23
   * - repair on the routed design, two rounds
     - setup +0.348 ns, hold +0.121 ns before; 0 violations after
     - 31
   * - fill and GDS merge
     - 221 masters merged, 434,000 signal via cuts
     - 30

Sign-off
--------

Every check passed: lock, design, size, bench, structure, grid, crossings, placement, equiv,
coverage, parasitics, electrical, corners, slack, antenna, macros, clocks, constrained,
exceptions, sdc, gatesim, routing, power, ir, mutants, rtl, lvs, drc and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss / tt / ff (ns)
     - 0.420 / 2.426 / 2.957
   * - hold slack, ss / tt / ff (ns)
     - 0.458 / 0.233 / 0.132
   * - clock latency, skew, slew at typical
     - 3.576 ns (mean at ss), 0.312 ns, 131 ps
   * - power, of which macros
     - 135.4 mW, 81.7 mW
   * - static IR drop
     - 0.27% (4.8 mV)
   * - router violations, DRC, LVS
     - 0, 0, clean (SRAMs as black boxes)
   * - wire length
     - 2.706 m, 408,828 vias

Own checks on the same layout
-----------------------------

The clock report reads the sign-off parasitics of each corner.

::

    corner        mode  clock sinks mac   max ns   min ns    skew    slew  result
    ss_100C_1v60  func  clk    6155  10    3.764    3.452   0.313   0.201  FAIL insertion over 3.5
    ss_100C_1v60  func  hclk     88   0    0.675    0.663   0.011   0.137  pass
    tt_025C_1v80  func  clk    6155  10    2.102    1.944   0.158   0.132  pass
    ff_n40C_1v95  func  clk    6155  10    1.387    1.299   0.088   0.102  pass

Shift mode gives the same figures. The compliance report on the final DEF:

::

    (a) clock trunks routed                              201 nets              0
    (a) trunk rule with 2x spacing                       201 nets              0
    (a) trunk wire on met3/met4 only                     201 nets             43
    (b) clear site each side of padded cells             16890 cells           0
    (c) empty met4 tracks: signal and clock wire         423 tracks            0
    (c) empty met4 tracks: macro pin escapes             106 tracks          171
    (c) empty met4 tracks: power shapes                  423 tracks            0
    compliance: 214 violation(s)

The 43 trunk nets each have a met2 jog of 1.1 to 2.4 um at a cell pin, over the 1.0 um that
the report allows for pin access. The 171 shapes are the wires out of SRAM pins that stand on
reserved tracks (see the plan's manufacturability rules). The scan shift passed on all eight
chains of the final netlist after its trace learned to follow inverter pairs in the scan
enable tree, and the four-state run passed on the RTL, the synthesized and the final netlist.

Clean rebuild
-------------

``make signoff`` in a fresh clone of commit 0d27069 rebuilt everything from synthesis and
ended in SIGNOFF PASS with 30 checks, the record check among them (every recorded figure
within 2%). Synthesis and placement came out bit for bit the same, the clock tree did not:
setup slack +0.603 ns, hold +0.125 ns, clk insertion 3.388 to 3.749 ns at the slow corner
(skew 0.361 ns), and 211 compliance violations (36 trunk nets with met2 jogs, 175 escape
shapes). Its scan shift failed on chain 2, because the chain trace took a bufinv_8 for a
buffer; the trace was fixed, and all eight chains of that netlist then shifted.

Routing fixes
-------------

These runs, on the layout before the first whole sign-off, decided the routing steps.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - reserved tracks open for 2 um outside a macro edge where an SRAM pin stands on or beside them
     - 178 router violations, 165 of them at SRAM pins
     - 0 violations; 148 to 171 wire shapes counted in the escape windows
   * - trunk nets held to met3 and met4 in every routing step by the router's hook
     - 136 to 167 trunk nets with up to 494 um on met1 and met2
     - 2 to 6 nets; 43 after the two repair rounds, each with a met2 jog of 1.1 to 2.4 um
   * - legalization after each detailed route, for the router's antenna diodes and buffers
     - 17 padded cells with a diode or buffer in their clear site
     - 0
   * - fill cells allowed in clear sites (no device)
     - 16,883 padded cells beside fill
     - counted apart, not as violations

The first whole run
-------------------

The flow of commit a4c9c91, before the sign-off configuration named the run-time SRAM LEFs,
reached the first merged GDS. Its whole sign-off run failed on four checks:
electrical (197 pins over the 0.75 ns slew limit, most on the scan enable tree, which the
functional constraints hold constant so that no repair touched it, and 119 ports without a
buffer), clocks (112 register clock pins at up to 160 ps at typical), drc (11 npc.2 markers,
every one beside an and2_0) and antenna (the SRAM inputs were read from the kit's LEF, which has
no gate areas). The fixes are in commit 2fb8e69: the test ports timed as live inputs, port
buffers, a 0.22 ns clock slew aim, padding for and2_0, two repair rounds with margins on the
routed design, and the run-time SRAM LEFs named in the sign-off configuration.

Tried and left out
------------------

.. list-table::
   :header-rows: 1

   * - change
     - result
     - why left out
   * - clock gates pulled 40% or 70% of the way to the clock pin
     - insertion 3.67 and 3.70 ns at the tree (3.55 kept)
     - no gain
   * - each clock gate split by location into copies whose registers span 300 um at most
     - 111 copies, 3.26 to 3.70 ns at the tree
     - no gain: the tree reaches the copies eight levels down
   * - leaf clusters of 24 sinks within 60 um, or of 64 within 150 um
     - 3.13 to 3.55 and 3.25 to 3.65 ns at the tree
     - no gain on the latest register, more skew
   * - a hand-built top (root at the pin, a five-level inverter tree split at the sink median, 32 taps, 110 to 172 gate copies), with the builder below the taps
     - routed 2.0 to 4.3 ns, skew 0.7 to 2.8 ns in five forms; with delay cells on the early branches 3.20 to 3.91 ns, skew 0.71 ns
     - both limits missed; the gated branches, behind which about 5,000 of the 6,155 sinks sit, still arrive last
   * - the 13 clock gates with the widest registers bypassed (a measurement only, not a design)
     - 3.17 to 3.42 ns at the tree, against 3.19 to 3.56
     - the builder's tree is about 3 ns deep without the gates, so gating alone does not set the insertion
   * - -distance_between_buffers 250 or 600
     - 5.20 to 5.43 and 3.54 to 3.92 ns routed
     - slower
   * - the tree builder allowed to copy clock gates
     - 3.51 ns at the tree, 79 copies
     - gain under 0.05 ns, and copies the equivalence checks would have to follow
   * - trunk rule at double width as well as spacing
     - 3.71 to 4.15 ns after routing
     - slower: the wider wires carry more capacitance
   * - the outline by the plan's definition (1,918.47 x 1,475.75 um die)
     - 498 tracks of overflow after the tree
     - the strips lose the room that their wires need
   * - clock buffers of drive 16 only
     - 3.22 to 3.57 ns at the tree, 73 tracks of overflow
     - overflow
