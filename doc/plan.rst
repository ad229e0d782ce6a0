Canceller design plan
=====================

The canceller removes the leakage of an L-band satcom transmitter from the L1 samples of a GNSS receiver. It keeps a 2,048-sample history of the transmitter's own baseband samples, finds the coupling delay with a bank of sign-bit correlators, and subtracts the output of an adaptive memory-polynomial filter driven by the aligned history. It is built flat on sky130 HD as the level ``canceller``, with seven SRAM macros, at 81.84 MHz (12.218 ns). What is seen at the ports and registers is in the interface specification, which this plan does not repeat.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - reference capture
     - ``reference_capture``
     - input registers, write of each reference word at the sample count, count of written entries
   * - history ring
     - ``history_ring``, ``history_ram`` x 4
     - 2,048 x 32 ring in four 512 x 32 banks, bank = count bits [10:9]; per slot one write, the basis read (phase 4) and the search read (phase 6), all on port 0
   * - delay search
     - ``delay_search``
     - 32 sign-bit complex correlators, 64 passes, peak and lag
   * - basis generator
     - ``basis_generator``
     - x, x|x|², x|x|⁴ with per-order scaling, the power term p2, and the tap window as one slice per lane
   * - filter lanes
     - ``filter_lane`` x LANES, each with ``coefficient_ram``
     - one complex MAC and one normalized-LMS update per cycle on 8 coefficients
   * - error and step
     - ``error_step``
     - lane sum, error, cleaned output, power average, reciprocal, step times error
   * - AHB front end
     - ``ahb_slave``, ``register_bridge``, ``control_registers``
     - AHB-Lite protocol on ``hclk``, toggle handshake to the core, registers on ``clk``, coefficient access and clear
   * - wrappers
     - ``history_ram``, ``coefficient_ram``, ``clock_gate``, ``sync_bit``, ``reset_sync``
     - macros, ``sdlclkp`` clock gates, two- and three-stage synchronizers

``LANES`` is 3 (range 2 to 4). Each lane holds 8 coefficients per profile, so there are 24 at three lanes: 12 linear, 6 third-order and 6 fifth-order taps.

Fixed-point formats
-------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - GNSS sample d
     - 10-bit I and Q
   * - reference sample x
     - 12-bit I and Q
   * - basis b1, b3, b5
     - 16-bit I and Q (b1 = 16x)
   * - coefficient c
     - 16-bit I and Q, 1.0 = 32,768
   * - filter sum y
     - 38-bit I and Q, exact
   * - cleaned sample e
     - 12-bit I and Q, two fraction bits below the GNSS LSB
   * - power average P
     - 24 bits (accumulator 32 bits)
   * - step
     - 17-bit unsigned (MU x R)
   * - step-error se
     - 16-bit I and Q
   * - search accumulator
     - 18-bit I and Q per correlator

The arithmetic that links them is given exactly in the interface specification, and the Python model follows it bit for bit.

Slot and pipeline
-----------------

A slot is 8 cycles, and phase 0 is the cycle in which ``gnss_valid`` is high. Cycles below count from that cycle for sample n.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - GNSS and reference inputs registered
   * - 1 to 3
     - reference word written into the ring
   * - 4
     - basis read at the ring (address at the macro)
   * - 5
     - ring data captured; profile and transmit-on known
   * - 6 to 12
     - p2, x·p2, p2·p2, x·p4, rounding and saturation
   * - 13 to 15
     - new basis entered into the tap window; power average and reciprocal start
   * - 16 + k
     - read of coefficient k on port 1 of every lane (k = 0 to 7)
   * - 23
     - read of coefficient 7, cycle 0 of the loop table below
   * - 30
     - e(n) registered
   * - 32
     - ``clean_valid`` with e(n) at the east edge

The reciprocal has from cycle 13 to cycle 31 to settle, so it is computed over several cycles.

The adaptation loop
~~~~~~~~~~~~~~~~~~~

The error of sample n updates the coefficients used for sample n + 3, with at most 16 cycles from sample n's last filter product to its updated coefficient being read back. Each coefficient is read once per sample on port 1. That read serves the MAC of the current sample and gives the old value for the update of the sample two slots earlier. The new value is written on port 0. Cycles count from the read of coefficient 7 of sample n.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - read of coefficient 7, sample n (address at the macro)
   * - 1
     - read data captured next to the macro (data leaves after the falling edge)
   * - 2, 3
     - complex product, two register stages
   * - 4
     - lane sum complete
   * - 5
     - lane sum registered at the error unit
   * - 6
     - sum of the lanes
   * - 7
     - e(n) = d(n) - y(n); cleaned sample registered
   * - 8, 9
     - step(n) x e(n), two stages, rounding and saturation to se(n)
   * - 10
     - se(n) registered in each lane, one register per lane
   * - 11 + k, 12 + k
     - se(n) x conj(b_j(n)) for coefficient k, two stages, shift by E + SH
   * - 13 + k
     - saturating add to coefficient k as read for sample n + 2
   * - 14 + k
     - write of coefficient k on port 0
   * - 17 + k
     - read of coefficient k for sample n + 3

Coefficient k of sample m is read at cycle k - 7 + 8(m - n), so its read for sample n + 2 is at cycle 9 + k and for sample n + 3 at 17 + k. The write at 14 + k lands three cycles ahead of that read. The macro leaves a read undefined when the other port writes the same address in that cycle, and the write of coefficient k meets only reads of coefficients k + 5 or k - 3, so it never meets its own word. An assertion in ``filter_lane`` checks that a port-0 write and a port-1 read of one address never share a cycle. No bypass is needed.

The tap window moves by one entry per slot, and the update of coefficient k runs up to 19 cycles after the read, so the lane takes b_j(n) from two or three entries further on, as the cycle requires. Each window line therefore holds two entries beyond its taps, three where the timing needs it.

Clocks
------

``clk`` drives every core register and the clock pins of all macros (one per history macro, two per coefficient macro, ten at three lanes). ``hclk`` drives only the AHB slave and its end of the bridge.

Clock gates (``sdlclkp``, test enable from ``scan_en``) switch off:

* the search bank while no search runs;
* each lane's MAC and update datapath while ``ENABLE`` is 0;
* the sample-rate input registers between strobes.

The macro clock pins and both port interfaces of every macro stay on the ungated clock, so the clear and firmware access work with the canceller off.

Clock tree
~~~~~~~~~~

The ``clk`` pin sits in the middle of the south edge, at the mouth of the channel between the south history banks. Before the tree is built, each clock gate is moved to the middle of its registers, since placement leaves gates far from them. The tree builder then makes the trees of both clocks from clock buffers and inverters, with all ten macro clock pins as sinks, leaf clusters of at most 40 sinks within 100 um, and a slew aim of 0.22 ns at the slow corner, which keeps the typical corner under the 150 ps that sign-off allows at register clock pins. The trunk nets, from the root to the last buffer level, carry a non-default rule of double spacing and are held to met3 and met4 in global and detailed routing; the leaf nets are free. After the tree the constraints are read again with ``clock_tree_built`` set, and setup and hold are repaired with a hold margin of 0.15 ns.

The aim is 3.0 ns of insertion at the slow corner with 0.3 ns of spread, against limits of 3.5 ns and 0.6 ns. The routed tree reaches about 3.4 to 3.7 ns at the slow corner with the kit's maximum extraction rules, with 0.3 ns of skew, so the insertion limit is not met there. The tree is as deep as it is because the builder balances every register to the gated ones, and each lane's datapath gate clocks 546 registers that placement spread over most of the die, so a gated register sits a full tree below its gate. Pulling the gates toward the clock pin, and letting the builder copy them, moved the insertion by less than 0.05 ns. A hand-built top of strong inverters reached 32 regions in 1.6 to 2.3 ns, but the gated branches behind it still arrived last, and balancing them cost more than it saved (3.2 to 3.9 ns, 0.7 ns of skew). Each level costs 0.25 to 0.45 ns at the slow corner, however it is built. What remains is a top cut along the floorplan's logic areas rather than at sink medians, balanced round by round, or lane logic held in its tile so that each gate's registers stay together.

Bridge and crossings
--------------------

One request bundle (address, write data, write flag, error flags from the decode) crosses from ``hclk`` to ``clk`` and one response bundle (read data, error flag) crosses back. Each bundle is held in its source domain's registers, which have no reset, and a toggle crosses through a three-stage synchronizer. The receiving side detects the toggle's change and takes the bundle. Every crossing bound is one period of the receiving clock (``set_max_delay -ignore_clock_latency``), which keeps the bundle stable for at least two receiving cycles before the toggle is seen. The interrupt level crosses into ``hclk`` through a two-stage synchronizer.

Resets
------

``rst_n`` asserts the core's registers at once and is released through ``reset_sync``, a two-stage synchronizer. ``hresetn`` drives the AHB slave's registers directly, because the fabric releases it on an ``hclk`` edge, and so a transfer in the first cycle after release is accepted. Its recovery and removal are timed at the AHB input delay.

Each domain takes the other domain's reset through a plain two-stage synchronizer (``sync_bit``) and applies it as a synchronous clear of its end of the bridge: toggles, their synchronizers, the edge detectors and the busy flags. The incoming toggle has three stages, one more than that clear, so a toggle that falls because the other side was reset reaches the edge detector only after the clear has acted. Bundle data is not reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Either reset must be held for 160 ns. The longer path is a reset seen from the other clock: two stages of ``sync_bit`` (up to 3 cycles with the capture uncertainty) followed by the three-stage toggle synchronizer and its edge detector (4 cycles), which the clear must flush. For ``hclk`` that is 7 cycles (140 ns), and we round it to 8 cycles. In ``clk`` cycles the same 160 ns is 13 cycles, more than the 7 the core needs and more than the 2 of the core's own synchronizer.

In ``shift`` mode (``test_mode`` = 1) the reset synchronizers are bypassed, so the pins control the resets, and the memories are deselected.

Scan
----

Full scan uses eight chains. Chains 0 to 6 hold ``clk`` registers and chain 7 holds ``hclk`` registers, so no chain crosses a domain. Flops are swapped to scan flops after the floorplan and stitched by location after the first global placement, and no chain ends on a synchronizer's first stage. The RTL has the ports ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, with the outputs tied low until the chains are stitched.

Floorplan
---------

The macros take about two thirds of the die, and their metal blocks met1 to met4, so every signal runs in the channels between them. The history banks sit in two rows on the south and north edges, centred, which leaves a logic block in each corner. The coefficient macros sit in a row across the middle band, and each lane's logic surrounds its macro. Every macro is found in the netlist by its master and its bank or lane index, and placed by the flow's floorplan script.

The core is 1,924.64 x 1,474.24 um and the die 1,944.88 x 1,496.00 um, which is 1.3:1 with 10 um or more around the core. The margin carries the routes to the pins and to the history macros' port-1 ties, whose pins face the core edge.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um, core)
     - ports facing
   * - history banks 0 and 1
     - MX
     - (259.4, 12.1) and (1,003.4, 12.1)
     - port 0 north, into the south strip
   * - history banks 2 and 3
     - R0
     - (259.4, 1,067.8) and (1,003.4, 1,067.8)
     - port 0 south, into the north strip
   * - coefficient macros of lanes 0 to 2
     - R0
     - (70.9, 562.4), (733.3, 562.4), (1,335.9, 562.4)
     - read port up, write port down

The channel between the two banks of each history row is 60 um wide and carries the clock trunk. The coefficient row sits two 6.9 um steps north of the band's middle, because the south strip meets the write ports and the ring's port 0, half as many pins again as the north strip. That leaves strips of 133.8 um below the row and 107.9 um above it. The column east of the last coefficient macro is 120 um wide, since lane 2's wires to the east corner blocks run there. Every macro's top edge lies 0.8 um above a multiple of 6.9 um, which routes cleanly on the sky130 track grid. Within 2.3 um of its planned x, each macro takes the position with the fewest met4 pins on reserved tracks (10 or 11 each, against 14 to 22 at the planned x). No position does better than 12 for either SRAM, since their met4 pins sit at pitches unrelated to the 4.6 um reserved-track period. A pin must leave its macro on met4, so where a macro pin stands on a reserved track, or within met4 spacing of it, the track's obstruction ends 2 um short of the macro edge. That escape window lets the router reach the pin, and the compliance report counts each wire in it that touches the track. Macros keep a 15 um hard halo on every side that faces logic, and the channels between macros carry soft blockages, so that the placer leaves them to buffers.

Regions
~~~~~~~

Each region's density is measured at the first global placement with padding in, and no region may exceed 60%. Every wire between the west and east halves crosses the coefficient row in the two strips, so global placement keeps the middle 45% of each strip's rows empty. The corner blocks lie beside the macro ports and pins and draw logic from the lanes, so global placement also holds each to a density ceiling. The AHB front end is fenced at the top of the north-east block, under its pins. The figures below are from the layout of the first sign-off pass (commit 2fb8e69).

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - rows (um²)
     - padded density
   * - lane tile 1
     - lane 0 and its tap slice
     - 153,194
     - 57.8%
   * - lane tile 2
     - lane 1, its tap slice, the loop part of error and step
     - 196,279
     - 52.0%
   * - lane tile 3
     - lane 2 and its tap slice, output registers
     - 176,448
     - 56.7%
   * - south-west block
     - input registers, capture, ring control, power average and reciprocal
     - 97,805
     - 56.3%
   * - north-west block
     - basis forming
     - 97,721
     - 57.0%
   * - south-east block
     - delay search
     - 97,421
     - 57.2%
   * - north-east block
     - AHB slave, bridge, registers
     - 97,337
     - 56.7%

After the clock tree and every repair the standard cells (487,600 um², taps aside, in the sign-off run) fill about 52% of the rows outside the macros and their halos, against the 46% at which the outline is to start.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from the first whole sign-off run of the routed design. Later RTL changes need a reason from a report, a review finding or a failing test.

By the plan's definition the outline comes from the scan-inserted netlist: its 35,646 standard cells (taps aside) have 403,019 um² of area, which over 0.46 gives 876,128 um² of core outside the macros and their halos. The seven macros with their 15 um halos take 1,887,570 um², so the core is 2,763,698 um², and a 1.3:1 die with 10 um around the core is 1,918.47 x 1,475.75 um (core 1,898.47 x 1,455.75 um). The layout keeps the slightly larger outline above, 1,944.88 x 1,496.00 um (core 1,924.64 x 1,474.24 um), which is 42.4% by the same definition. The routing strips between the macro rows set it, since every horizontal wire across the middle of the die passes them: the outline by the definition overflowed global routing by 498 tracks after the tree, against 6 to 44 on the kept outline. ``make outline`` prints both outlines.

Pins
~~~~

GNSS and reference inputs and ``rst_n`` are on the west edge, the cleaned samples on the east edge, the AHB ports with ``hclk`` and ``hresetn`` on the north edge, and the test ports on the south edge. ``clk`` is in the middle of the south edge, at the mouth of the channel between the south history banks. Pins are on met2 and met3.

Power grid
----------

Met1 rails, met4 vertical straps and met5 horizontal straps form the grid. The met4 straps are 1.6 um wide at an 82.8 um pitch, half of which is a multiple of the 4.6 um reserved-track period, so the straps of both nets fall between reserved tracks. The wide pitch leaves met4 to the vertical wires in the strips. The met5 straps are 3.2 um wide at a 27.2 um pitch, cross the macros and join their met4 rings. The grid is fed at the met5 strap ends on the west and east edges, as the chip's ring would feed it. Static drop must stay within 3% per rail with 9 mW per macro.

Manufacturability rules
-----------------------

.. list-table::
   :header-rows: 1

   * - rule
     - implementation
     - measured by
   * - clock trunks, root to the last buffer level, on met3 and met4 only, double spacing
     - a non-default rule and layer range on the trunk nets; leaf nets are free
     - compliance report on the final database
   * - scan flops and cells with five or more signal pins keep one clear site each side
     - placement padding on those masters, found from the library's pin lists, in every legalization, also after the router's antenna repair; the clear site holds no device, and only plain fill cells (wells, implants and rails, no diffusion or poly) may stand in it, since an empty site would leave n-well pieces 0.08 um apart and untapped
     - compliance report and the floorplan target check
   * - one met4 track in five left empty
     - every fifth met4 track (index 4 mod 5 from the core origin) is a routing obstruction outside the macros, open for 2 um outside a macro edge where a macro pin stands on or beside it
     - compliance report, with the wire in those escape windows counted in a row of its own

The third rule cannot be met in full with these SRAMs. At any x, at least 12 of each macro's met4 pins lie on a reserved track, and the wire that leaves such a pin lies on the track for a micron or two outside the macro edge, where the track ends at the macro anyway. The compliance report counts these as violations.

Routing and repair
------------------

Global routing keeps back 0.1 of met1, 0.2 of met2, none of met3 and 0.1 of met4. It ends some tracks over that reserve at the corners and pin edges of the coefficient macros, where a gcell straddles the macro edge, and the figure moves between 6 and 90 tracks with small changes of placement. Every such layout routed in detail without a violation, so the stage goes on up to 100 tracks and records the figure, and zero overflow is not met.

Every input and output port gets a buffer of its own before the placement repair. The layout stages time ``scan_en`` and ``test_mode`` as live inputs, since a net that the functional constraints hold constant would get no repair, and the scan enable tree and the reset bypass selects then broke the slew limit. Antenna repair runs on the global routes with a 30% margin, and each detailed route is followed by a legalization that moves the router's diodes and buffers out of the clear sites, and a route of what moved. The conb_1 and and2_0 cells keep a clear site on each side too, since they break the npc.2 rule beside some neighbours.

The repair stage on the routed design loads the slow and fast corners, extracts each with the kit's maximum and minimum rules, and runs two rounds of design and timing repair (10% slew and 20% capacitance margins, 0.05 ns hold margin), each followed by routing of the changed nets. Fill cells go in last.
