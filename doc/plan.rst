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

The ``clk`` pin sits in the middle of the south edge, at the mouth of the channel between the south history banks. We build the ``clk`` tree ourselves, to a budget of levels, because the tree builder's trees stayed near 3.6 to 3.9 ns at the slow corner (see below). The tree has a root buffer next to the pin, three levels of taps and one level of leaf drivers, so every register and macro clock pin sits behind five cells, or six where a delay buffer balances its last tap:

* Leaf drivers. The sinks of each clock gate, and the ungated sinks with the macro clock pins, are cut into clusters by halving across the longer side until the estimated load of a cluster (2 fF a pin and 0.25 fF a micron of wire) fits its driver's slew aim of 0.22 ns at the slow corner. That is about 30 fF for a clock gate and 60 fF for a buffer. Each ungated cluster gets a ``clkbuf_8``. Each clock gate is copied once for each cluster of its registers (``sdlclkp_4``, with the same enable and test enable), and the copy drives its cluster directly, so a gated register is exactly as deep as an ungated one. At three lanes there are 1,365 leaf drivers, 1,168 of them gate copies.
* Taps. The levels split the leaf drivers 4, 4 and 8 ways into parts of equal count, with a ``clkbuf_16`` at the middle of each part. At every level the tap moves halfway back towards its parent, which halves the wire that the parent's net carries for all branches below it.
* Balancing. The latest sink under each of the 128 last taps is held to the latest before balancing. A tap more than 0.3 ns early gets a ``clkbuf_8`` 20 um towards its parent (about 0.3 ns), and one 0.15 to 0.3 ns early steps down to ``clkbuf_8`` where its net carries less than 150 fF. Nearly all skew lies between last taps, 0.1 to 0.2 ns under each.

The tree builder makes the ``hclk`` tree, with leaf clusters of at most 40 sinks within 100 um and the same slew aim. The trunk nets, from the root to the last buffer level (the taps and the delay buffers), carry a non-default rule of double spacing and are held to met3 and met4 in global and detailed routing; the leaf nets are free. After the trees the constraints are read again with ``clock_tree_built`` set, and setup and hold are repaired with a hold margin of 0.05 ns, the specification's hold uncertainty.

The budget below is for the latest sink at the slow corner. A level's delay is mostly its cell's own delay and the load of its net's wire, about 0.3 ns plus 1.2 ns per pF for a ``clkbuf_16``. The measured column is the latest sink with the sign-off parasitics of the routed layout.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - fanout
     - net span (um)
     - budget (ns)
     - measured (ns)
   * - root, at the pin
     - ``clkbuf_16``
     - 4 taps
     - 1,300
     - 0.60
     - 0.50
   * - first taps
     - ``clkbuf_16``
     - 4 taps
     - 850
     - 0.70
     - 0.64
   * - second taps
     - ``clkbuf_16``
     - 8 taps
     - 800
     - 0.70
     - 0.67
   * - last taps (with a delay buffer where early)
     - ``clkbuf_16`` or ``clkbuf_8``
     - about 10 leaf drivers, at most 330 fF
     - 500
     - 0.60
     - 0.55
   * - leaf drivers
     - ``sdlclkp_4`` or ``clkbuf_8``
     - up to 32 sinks, 30 or 60 fF
     - 150
     - 0.55
     - 0.51
   * - wires between levels
     -
     -
     -
     - 0.15
     - 0.11
   * - total
     -
     -
     -
     - 3.30
     - 2.98

Insertion delay counts from the block's ``clk`` pin to each register and macro clock pin, on the rising edge (falling at a ``CLK_N`` pin), at each corner with its extraction rules and without the OCV derates. The constraints put a driving cell in front of every input port, and the timer counts its delay into the port's net, so the clock report takes the arrival at the nearest load of that net off every sink. Skew is the spread of the same arrivals.

The aim is 3.0 ns of insertion at the slow corner with 0.3 ns of spread, against limits of 3.5 ns and 0.6 ns. The routed tree reaches 2.50 to 2.98 ns at the slow corner with the sign-off parasitics (skew 0.49 ns), 1.40 to 1.66 ns at the typical corner and 0.91 to 1.08 ns at the fast one. The skew is above the aim, and most of it is the spread of the last taps that the 0.15 ns window of the balancing leaves. Before this tree, the tree builder balanced every register to the gated branches whose registers spread over the die. Those gates were reached at 1.7 to 2.5 ns and their own trees took 1.1 to 2.0 ns more, which gave 3.66 to 3.92 ns. Fenced lanes, a top cut along the plan's regions with gate copies, the builder's own gate copies and a two-way hand-built top with the builder below it did not get under 3.5 ns (run records "Layout on the specified outline" and "Release 1.1").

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

The macros take about two thirds of the die, and their metal blocks met1 to met4, so every signal runs in the channels between them. The history banks sit in two rows on the south and north edges, centred, which leaves a logic block in each corner. The coefficient macros sit in a row across the middle band. Every macro is found in the netlist by its master and its bank or lane index, and placed by the flow's floorplan script.

The outline is the specified one: the die is 1,918.20 x 1,474.24 um (2,827,887 um², against the specification's 2,831,400 um²) and the core 1,897.96 x 1,452.48 um, the largest outline of whole sites and rows inside the specified area at 1.3:1. The margin of about 10 um carries the routes to the pins and to the history macros' port-1 ties, whose pins face the core edge.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um, die)
     - ports facing
   * - history banks 0 and 1
     - MX
     - (246.05, 12.06) and (989.61, 12.06)
     - port 0 north, into the south strip
   * - history banks 2 and 3
     - R0
     - (246.05, 1,040.16) and (989.61, 1,040.16)
     - port 0 south, into the north strip
   * - coefficient macros of lanes 0 to 2
     - R0
     - (70.89, 555.50), (719.49, 555.50), (1,308.30, 555.50)
     - read port up, write port down

The channel between the two banks of each history row is 60 um wide and carries the clock trunk. Every macro's top edge lies 0.8 um above a multiple of 6.9 um, the global router's cell grid (15 met2 pitches), where the macros' pin rows routed cleanly and other offsets overflowed. The north banks therefore stand 6.66 um below the core's top edge, within one grid step. Within 2.3 um of its planned x, each macro takes the position with the fewest met4 pins on reserved tracks, 11 for a history bank and 10 for a coefficient macro. No position does better for either SRAM, since their met4 pins sit at pitches unrelated to the 4.6 um reserved-track period. A pin must leave its macro on met4, so where a macro pin stands on a reserved track, or within met4 spacing of it, the track's obstruction ends 2 um short of the macro edge. That escape window lets the router reach the pin, and the compliance report counts each wire in it that touches the track. Macros keep a 15 um hard halo on every side that faces logic, and the channels between history banks carry soft blockages, so that the placer leaves them to buffers.

Strips and columns
~~~~~~~~~~~~~~~~~~

Every wire between the west and east halves runs in the two strips above and below the coefficient row, beside the macro pins that face them. The south strip meets the coefficient write ports and port 0 of banks 0 and 1 (3 x 74 and 2 x 72 pins), the north strip the read ports and port 0 of banks 2 and 3 (3 x 34 and 2 x 72 pins), so the row sits three 6.9 um steps north of the band's middle. That leaves 126.9 um below the row and 87.2 um above it. Global routing after the tree measured the choice: at two steps it overflowed by 4,590 tracks, at three by 97, at four by 5,803. Global placement keeps the middle 45% of each strip's rows empty over the span of the history rows, which leaves rows along each macro edge for the logic at its pins.

The column west of lane 0 is 60 um wide. It carries lane 0's port-0 address and select pins, which sit on the macro's west edge, and the wires between the two west corner blocks. The column east of lane 2 is 120 um wide, since lane 2's logic and the loop part of error and step share it and the south-east block. Lane 1 is centred, which leaves 168.8 um between lanes 0 and 1 and 109.0 um between lanes 1 and 2.

Regions
~~~~~~~

Each region's density is measured at the first global placement with padding in, and no region may exceed 60%. Global placement runs without the placer's own timing repair. That repair added about 41,000 um² of buffers and sizing (10% of the cell area) before any region was measured, and took the corner blocks to 65% with padding. The repairs after detailed placement and the tree add what timing needs. The AHB front end is fenced at the top of the north-east block, under its pins. The figures below are from the first global placement of the layout in the sign-off record.

.. list-table::
   :header-rows: 1

   * - region
     - rows (um²)
     - padded density
   * - lane tile 1 (band, west of a third of the way from lane 0 to lane 1)
     - 132,625
     - 55.9%
   * - lane tile 2 (band, between tiles 1 and 3)
     - 165,280
     - 51.8%
   * - lane tile 3 (band, east of two thirds of the way from lane 1 to lane 2)
     - 155,270
     - 55.2%
   * - south-west block
     - 92,233
     - 56.8%
   * - north-west block
     - 93,443
     - 58.0%
   * - south-east block
     - 92,040
     - 58.1%
   * - north-east block
     - 93,248
     - 57.1%

The scan-inserted netlist's 403,019 um² of cells fill 47.5% of the rows outside the macros and their halos at that point.

The placer puts each unit where its wires are shortest, and the table below gives where the padded area of each unit went at the first global placement, by plan region. A gate belongs to the unit of the nearest register that it feeds (``make unit-areas`` gives each unit's area from the netlist). Lane 2 stays in its tile and the south-east block beside it. Lane 0 takes the two west corner blocks, 350 um from its macro at the median, because lane 1 fills the column between lanes 0 and 1 and spills into the south-west block.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - padded area (um²)
     - where the padded area is
   * - lane 0
     - 8,051
     - 94,187
     - south-west block 40%, north-west block 36%, tile 1 22%
   * - lane 1
     - 8,191
     - 98,215
     - tile 2 53%, tile 1 34%, south-west block 13%
   * - lane 2
     - 8,421
     - 100,398
     - tile 3 57%, south-east block 40%
   * - loop part of error and step
     - 2,013
     - 26,515
     - south-east block 45%, tile 2 37%, tile 3 11%
   * - rest of error and step
     - 1,096
     - 16,461
     - tile 3 53%, tile 2 43%
   * - delay search
     - 2,436
     - 46,701
     - north-east block 71%, tile 3 29%
   * - basis forming
     - 3,793
     - 36,218
     - north-west block 51%, tile 1 40%
   * - ring and capture
     - 683
     - 12,432
     - tile 2 44%, north-east block 29%, tile 1 19%
   * - AHB front end
     - 920
     - 14,038
     - north-east block 100%

Over the rows that placement may fill, leaving out the empty middles of the strips, the three lane tiles stand at 69%, 72% and 67% with padding (the density report's open column). At the specified outline the cells with padding take 54% of all rows outside the macros and their halos, and 63% of the rows left open once the strips keep their middles for wires and the channels for the clock. Fenced units that filled the strips overflowed global routing by 18,000 tracks and more, so the tiles' open rows stay above the ceiling, and the check holds the plan's figure over all rows of each region.

Fenced lanes
~~~~~~~~~~~~

Fencing each lane into a region beside its macro at the density ceiling was tried first and left out. The band between the history rows holds 450,000 um² of rows outside the coefficient macros and halos, and the three lanes and the loop part need 532,000 um² at 60%, so a fenced lane fills the strips around its macro and wraps round it. The strips then carry the lanes' own wiring on top of every wire between the halves, and each end lane's north and south parts exchanged about 280 nets through a 40 to 55 um column. Global routing after the tree overflowed by 19,000 to 30,000 tracks in four arrangements. The placer also closes a region to every cell outside its group, buffers of its own timing repair included. Fences drawn on the units' own clusters (lanes 0 and 2 with their corner blocks, lane 1 in the middle) came to 2,544 and 3,848 tracks with two seeds, and fencing only the loop part and the basis forming to 2,130 to 3,647. The run record of the outline closure has the figures.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from the first whole sign-off run of the routed design. Later RTL changes need a reason from a report, a review finding or a failing test.

By the plan's definition the outline comes from the scan-inserted netlist: its 35,646 standard cells (taps aside) have 403,019 um² of area, which over 0.46 gives 876,128 um² of core outside the macros and their halos. With the macros as they were placed at RTL freeze, their 15 um halos clipped to the core took 1,887,570 um², so the core was 2,763,698 um² and a 1.3:1 die with 10 um around the core 1,918.47 x 1,475.75 um. The specification fixes that die area, 2,831,400 um², as the limit, and the layout uses the largest outline of whole sites and rows inside it. ``make outline`` prints the outline by the definition for the macros as now placed (halos 1,895,899 um², die 1,921.33 x 1,477.94 um) beside the layout's.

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
     - a non-default rule and layer range on the trunk nets, held in every routing step by the router's hook; each detailed route ends by routing again, trunks first, the trunks that reach a pin with more than 1.0 um of met1 or met2 and the nets whose met3 crowds them; leaf nets are free. The 1.0 um of pin access is the 0.685 um of met2 that moving via2 from a pin to the nearest met3 track takes with its pads, rounded up
     - compliance report on the final database
   * - scan flops and cells with five or more signal pins keep one clear site each side
     - placement padding on those masters, found from the library's pin lists, in every legalization, also after the router's antenna repair; the clear site holds no device, and only plain fill cells (wells, implants and rails, no diffusion or poly) may stand in it, since an empty site would leave n-well pieces 0.08 um apart and untapped
     - compliance report and the floorplan target check
   * - one met4 track in five left empty
     - every fifth met4 track (index 4 mod 5 from the core origin) is a routing obstruction outside the macros, open for 2 um outside a macro edge where a macro pin stands on or beside it
     - compliance report, with the wire in those escape windows counted in a row of its own

The third rule cannot be met in full with the macros upright. At any x, at least 11 of a history bank's met4 pins and 10 of a coefficient macro's lie on a reserved track, all but a few of them connected, and the wire that leaves such a pin lies on the track for a micron or two outside the macro edge, where the track ends at the macro anyway. The shortest window that routes without a DRC violation is 0.9 um (the pin's via lands 0.43 um out, with a 0.165 um pad and 0.3 um of spacing), which still leaves a wire and a pad on the track at each pin, and flipped macros put as many connected pins on tracks. Reaching the pin with a via from met3 inside its shape does not fit either: the macro's met3 obstruction starts 0.62 um inside the edge, so the via's met3 pad must end 0.32 um inside it, and the via's met4 pad then reaches 5 nm past the edge onto the track. With every macro turned by 90 degrees the pins stand on vertical edges clear of every track, and two layouts of that kind had no escape shape on a track, but they missed sign-off checks that this floorplan passes (run record "Release 1.1"). The compliance report counts the escape shapes as violations.

Routing and repair
------------------

Global routing keeps back 0.1 of met1, 0.2 of met2, none of met3 and 0.1 of met4. Detailed routing is to start from a global route with no overflow, and that is not met. The overflow report gives both the first route and the route after antenna and timing repair, from which detailed routing starts. The sign-off layout ends 83 tracks over after both, single tracks on met1 and met2 in the south strip under lane 1. The figure moves from tens to thousands of tracks with small changes to placement or the tree, and detailed routing of this layout is clean. The stage stops above 1,000 tracks, and ``make signoff`` fails on any overflow.

Every input and output port gets a buffer of its own before the placement repair. The layout stages time ``scan_en`` and ``test_mode`` as live inputs, since a net that the functional constraints hold constant would get no repair, and the scan enable tree and the reset bypass selects then broke the slew limit. Antenna repair runs on the global routes with a 30% margin, and each detailed route is followed by a legalization that moves the router's diodes and buffers out of the clear sites, and a route of what moved. The conb_1 and and2_0 cells keep a clear site on each side too, since they break the npc.2 rule beside some neighbours.

The repair stage on the routed design loads the slow and fast corners, extracts each with the kit's maximum and minimum rules, and runs two rounds of design and timing repair (10% slew and 20% capacitance margins, 0.05 ns hold margin), each followed by routing of the changed nets. Fill cells go in last.
