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

The error of sample n updates the coefficients used for sample n + 3, with at most 16 cycles from sample n's last filter product to its updated coefficient being read back. Each coefficient is read once per sample on port 1. That read serves the MAC of the current sample and gives the old value for the update of the sample two slots earlier. A lane therefore runs a sample's reads when that sample or the one two before it took ``ENABLE`` = 1, so that an update gets its read whatever ``ENABLE`` the two samples after its own took. The new value is written on port 0. Cycles count from the read of coefficient 7 of sample n.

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
* each lane's MAC and update datapath from 63 cycles after ``ENABLE`` falls, which lets the last samples that took ``ENABLE`` = 1 finish their updates (a sample's last write comes in its cycle 44);
* the sample-rate input registers between strobes.

The macro clock pins and both port interfaces of every macro stay on the ungated clock, so the clear and firmware access work with the canceller off.

Clock tree
~~~~~~~~~~

The ``clk`` pin sits in the middle of the south edge, at the foot of the clock channel between history banks 1 and 2, and the farthest sinks, at the tops of the lane columns, are about 2.4 mm of Manhattan distance from it. We build the ``clk`` tree ourselves, to a budget of levels, because the tree builder's trees stayed near 3.6 to 3.9 ns at the slow corner on the earlier floorplan (run record "Release 1.1"). The tree has a root buffer next to the pin, three levels of taps and one level of leaf drivers, so every register and macro clock pin sits behind five cells, or more where delay buffers balance its last tap:

* Leaf drivers. The sinks of each clock gate, and the ungated sinks with the macro clock pins, are cut into clusters by halving across the longer side until the estimated load of a cluster (2 fF a pin and 0.25 fF a micron of wire) fits its driver's slew aim of 0.22 ns at the slow corner. That is about 30 fF for a clock gate and 60 fF for a buffer. Each ungated cluster gets a ``clkbuf_8``. Each clock gate is copied once for each cluster of its registers (``sdlclkp_4``, with the same enable and test enable), and the copy drives its cluster directly, so a gated register is exactly as deep as an ungated one. At three lanes there are 1,346 leaf drivers in the release layout: 164 buffers over 1,171 ungated sinks, and 30 gates with 1,152 copies over the rest.
* Taps. The root net runs up the clock channel to its mouth at the top of the bank row (y 709 um). The levels split the leaf drivers 4, 4 and 8 ways into parts of equal count, with a ``clkbuf_16`` at the middle of each part, and at every level the tap moves halfway back towards its parent; the first taps move towards the channel's mouth, since halfway to the pin they landed in the bank columns.
* Balancing. The latest sink under each of the 128 last taps is held to the latest before balancing. A tap more than 0.3 ns early gets a ``clkbuf_8`` 20 um towards its parent (about 0.3 ns), and one 0.15 to 0.3 ns early steps down to ``clkbuf_8`` where its net carries less than 150 fF. A tap delayed twice gets its second buffer in front of the first, so that the chain runs back towards the parent. The routed repair stage balances once more on the extracted wires, where the long last-tap nets had left some sinks 0.13 ns earlier than the placement estimate.

The budget leaves each gate copy its own small cluster. The 1,152 copies drive about four registers each (339 leaf clusters hold up to three sinks, 834 four to seven, 173 eight or more), because the gated registers of a lane or of the search are spread over their unit and a cluster is cut by its load, not its count. Thirty femtofarads is about 100 um of wire and four pins, which keeps the gate's output slew at 0.22 ns at the slow corner. Larger clusters would save copies but give longer, slower leaf nets, and the gate's own delay grows with its load faster than a buffer's.

The tree builder makes the ``hclk`` tree, with leaf clusters of at most 40 sinks within 100 um and the same slew aim. The trunk nets, from the root to the last buffer level (the taps and the delay buffers), carry a non-default rule of double spacing and are held to met3 and met4 in global and detailed routing; the leaf nets are free. Trunk buffers keep four free sites on each side and leaf drivers two, for the pins' access. After the trees the constraints are read again with ``clock_tree_built`` set, and setup and hold are repaired with a hold margin of 0.05 ns, the specification's hold uncertainty.

The budget below is for the latest sink at the slow corner. A level's delay is mostly its cell's own delay and the load of its net's wire, about 0.3 ns plus 1.2 ns per pF for a ``clkbuf_16``. The measured column is the path to the latest sink with the sign-off parasitics of the release layout (``make clock-report``). On that path the last tap stands behind a delay buffer that the routed repair's balancing added, so that level takes 0.80 ns against its 0.70, and the other levels make it up.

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
     - 1,560 (up the channel)
     - 0.60
     - 0.52
   * - first taps
     - ``clkbuf_16``
     - 4 taps
     - 510
     - 0.60
     - 0.54
   * - second taps
     - ``clkbuf_16``
     - 8 taps
     - 690
     - 0.60
     - 0.45
   * - last taps (with delay buffers where early)
     - ``clkbuf_16`` or ``clkbuf_8``
     - about 10 leaf drivers
     - 750
     - 0.70
     - 0.80 (0.49, and 0.31 in a delay buffer)
   * - leaf drivers
     - ``sdlclkp_4`` or ``clkbuf_8``
     - up to 32 sinks, 30 or 60 fF
     - 200
     - 0.55
     - 0.50
   * - wires between levels
     -
     -
     -
     - 0.25
     - 0.11
   * - total
     -
     -
     -
     - 3.30
     - 2.92

The skew budget is 0.5 ns: the balancing window of 0.15 ns, 0.1 to 0.2 ns under each last tap, and about 0.1 ns between the flow's extraction and the sign-off parasitics.

Insertion delay counts from the block's ``clk`` pin to each register and macro clock pin, on the rising edge (falling at a ``CLK_N`` pin), at each corner with its extraction rules and without the OCV derates. The constraints put a driving cell in front of every input port, and the timer counts its delay into the port's net, so the clock report takes the arrival at the nearest load of that net off every sink. Skew is the spread of the same arrivals.

The specification's limits are 3.5 ns of insertion and 0.6 ns of skew. The routed tree reaches 2.50 to 2.92 ns at the slow corner with the sign-off parasitics (skew 0.42 ns), 1.38 to 1.65 ns at the typical corner and 0.91 to 1.09 ns at the fast one.

Bridge and crossings
--------------------

One request bundle (address, write data, write flag, error flags from the decode) crosses from ``hclk`` to ``clk`` and one response bundle (read data, error flag) crosses back. Each bundle is held in its source domain's registers, which have no reset, and a toggle crosses through a three-stage synchronizer. The receiving side detects the toggle's change and takes the bundle. The constraints bound both directions at the ``clk`` period, 12.218 ns (``set_max_delay -ignore_clock_latency``), which is less than one ``hclk`` period and keeps the bundle stable for at least two receiving cycles before the toggle is seen. The interrupt level crosses into ``hclk`` through a two-stage synchronizer.

Resets
------

``rst_n`` asserts the core's registers at once and is released through ``reset_sync``, a two-stage synchronizer. ``hresetn`` drives the AHB slave's registers directly, because the fabric releases it on an ``hclk`` edge, and so a transfer in the first cycle after release is accepted. Its recovery and removal are timed at the AHB input delay.

Each domain takes the other domain's reset through a plain two-stage synchronizer (``sync_bit``) and applies it as a synchronous clear of its end of the bridge: toggles, their synchronizers and the edge detectors. The core end's busy flag is not cleared. It stays up until the response of a request that the core has already taken, and that response is dropped. The incoming toggle has three stages, one more than that clear, so a toggle that falls because the other side was reset reaches the edge detector only after the clear has acted. Bundle data is not reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Either reset must be held for 160 ns. The longer path is a reset seen from the other clock: two stages of ``sync_bit`` (up to 3 cycles with the capture uncertainty) followed by the three-stage toggle synchronizer and its edge detector (4 cycles), which the clear must flush. For ``hclk`` that is 7 cycles (140 ns), and we round it to 8 cycles. In ``clk`` cycles the same 160 ns is 13 cycles, more than the 7 the core needs and more than the 2 of the core's own synchronizer.

In ``shift`` mode (``test_mode`` = 1) the reset synchronizers are bypassed, so the pins control the resets, and the memories are deselected.

Scan
----

Full scan uses eight chains. Chains 0 to 6 hold ``clk`` registers and chain 7 holds ``hclk`` registers, so no chain crosses a domain. Flops are swapped to scan flops after the floorplan and stitched by location after the first global placement, and no chain ends on a synchronizer's first stage. The RTL has the ports ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, with the outputs tied low until the chains are stitched.

Floorplan
---------

The macros take about two thirds of the die, and their metal blocks met1 to met4, so every signal runs in the channels between them. The four history banks stand in one row along the south edge and the three coefficient macros along the north edge, lane 2 one mesh pitch lower than lanes 0 and 1, all turned by 90 degrees. The band between the two rows, the strip, carries the data flow from west to east. The reference and GNSS samples enter it from the west edge. Banks 0 and 1 face each other with their port-0 pins across the column between them, as do banks 2 and 3. Capture and the ring's logic sit above the banks and in the open column between banks 2 and 3, and basis forming sits in the strip between the ring's read port and the lanes. Each lane's logic gathers at the ports of its coefficient macro, whose read port faces the lane column to its west and whose write port faces the column to its east. Error and step sit mostly in the east half, towards the east edge where the cleaned samples leave. The delay search and the AHB front end take the column east of lane 2, under the AHB pins on the north edge. Every macro is found in the netlist by its master and its bank or lane index, and placed by the flow's floorplan script.

The outline is the specified one: the die is 1,918.20 x 1,474.24 um (2,827,887 um², against the specification's 2,831,400 um²) and the core 1,897.96 x 1,452.48 um, the largest outline of whole sites and rows inside the specified area at 1.3:1. The margin of about 10 um carries the routes to the pins and to the port-1 ties on the history banks' south edges, which stand at the core's south edge.

The positions below are those of the release layout. Orientations are OpenDB's names, which DEF writes as FE (MYR90), E (R270) and W (R90).

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um, die)
     - met4 pin edges and what they face
   * - history bank 0
     - MYR90
     - (19.875, 11.030)
     - port 0 on the east edge, facing bank 1 across their column; port-1 ties on the west edge, facing the core edge
   * - history bank 1
     - R270
     - (493.705, 11.030)
     - port 0 on the west edge, facing bank 0; port-1 ties on the east edge, facing the clock channel
   * - history bank 2
     - MYR90
     - (958.275, 11.030)
     - port 0 on the east edge, facing bank 3 across their column; port-1 ties on the west edge, facing the clock channel
   * - history bank 3
     - R270
     - (1,487.305, 11.030)
     - port 0 on the west edge, facing bank 2; port-1 ties on the east edge, facing the core edge
   * - coefficient macro, lane 0
     - MYR90
     - (107.610, 955.550)
     - read port (port 1) on the west edge, facing the column west of lane 0; write port (port 0) on the east edge, facing the column between lanes 0 and 1
   * - coefficient macro, lane 1
     - MYR90
     - (728.610, 955.550)
     - read port on the west edge, facing the column between lanes 0 and 1; write port on the east edge, facing the column between lanes 1 and 2
   * - coefficient macro, lane 2
     - R90
     - (1,335.810, 927.670)
     - read port on the west edge, facing the column between lanes 1 and 2; write port on the east edge, facing the east column

A history bank has 72 met4 pins on its port-0 edge, 70 of them connected: data in, the 30 used bits of data out, the write mask, two address bits and two tied port-1 address bits. The rest of port 0 (clock, select, write enable and seven address bits) stands on met3 along the north edge at the column's corner and faces the strip. The tie edge has 35 met4 pins. Only three of them, the port-1 clock and two address bits, are connected, to tie cells, and the port-1 read data pins are left open. The other port-1 ties stand on met3 on the south edge. A coefficient macro has 34 met4 pins on its read edge (read data, clock and one address bit) and 74 on its write edge, all connected. The write edge also holds four of the read address bits. The remaining pins are on met3. Port 0's seven address bits, select and write enable stand on the north edge of lanes 0 and 1, facing the north channel, and on the south edge of lane 2, facing the strip. Port 1's select and three address bits stand on the opposite edge. Lanes 0 and 1 are mirrored, so that the clock pin near the top of each coefficient macro is the one nearer the die's middle.

Banks 0 and 3 stand next to the core's west and east edges, and banks 1 and 2 beside the clock channel in the middle. Bank 1 is planned 13.8 um west of its place beside the channel and bank 2 27.6 um west of its place (three and six reserved-track periods, two and four router cells). That leaves the clock channel 48.03 um, with 18 um of rows between the halos, widens the column between banks 2 and 3 to 112.49 um and narrows the column between banks 0 and 1 to 57.29 um (see Channel and column sizes). At 84.9 um the column between banks 2 and 3 had 525 of the 1,168 tracks of global route overflow of the first turned run (run record "Release 1.1"). Lanes 0 and 1 stand one met5 pitch below the highest mesh pair that keeps them inside the core, which leaves 28.03 um between their top edges and the core edge (the north channel), and 261.42 um between the two rows (the strip). Lane 2 stands one pitch lower still, so the north channel over it is 55.91 um high and the strip under it 233.54 um. Lane 0 stands 97.49 um from the core's west edge, and lane 2 174.77 um from the east edge, which gives room for the logic at lane 2's write port and for the 90 AHB pins (123 um of edge) over the rows of that column. Lane 1 is planned midway between them and moves by a whole reserved-track period to clear its pin edges' router cells, so it stands 6.9 um east of the middle (columns of 223.50 and 209.70 um). Macros keep a 15 um hard halo on every side.

Macro positions
~~~~~~~~~~~~~~~

Every fifth met4 track, index 4 mod 5 counted from the core origin, is kept empty for the chip's wires over the block. These reserved tracks stand at x = 0.46 + 4.6k um in the die, a period of 4.6 um. An upright SRAM has its met4 pins in a row along a horizontal edge, at spacings unrelated to that period, so at any x about one pin in five stood on a reserved track, and the wire that left it lay on the track outside the macro (run record "Release 1.1"). Turned by 90 degrees, an SRAM has all its met4 pins on its west and east edges, and every pin of an edge reaches the same 1.06 um into the macro. One x then decides the clearance of a whole edge, and the wires leave the pins on met3, across the tracks.

The floorplan script (``place_at``) tries every manufacturing-grid step within 2.3 um of a macro's planned x. It takes the x with no met4 pin on a reserved track or within the met4 spacing (0.3 um) of one, and with at least 1.045 um from the port-0 edge to the next reserved track outside it. That is room for the via to met3, which the router puts 0.43 um outside the edge, with its 0.165 um pad, the spacing and half a track. Among those it takes the x with the largest least clearance, and then the one nearest the plan. The macro then moves by whole reserved-track periods (0, ±4.6 or ±9.2 um, the first that fits inside the core) until every live pin edge, one whose met4 pins are mostly connected, has at least 3.45 um of its global router cell (6.9 um, 15 met2 pitches) outside the macro, so that the cell's centre lies outside. A whole period keeps every pin's clearance. The script stops if any met4 pin ends on or beside a reserved track. In the release layout the nearest reserved track stands 1.015 to 1.350 um outside each pin edge and 2.190 to 2.525 um inside the pins' inner ends, and each live edge has 3.81 to 5.49 um of its router cell outside (floorplan macro report).

In y, each macro's bottom edge stands under a met5 pair (see Power grid), and its met4 pins must stand on met3 track centres (pitch 0.68 um). The router then places the via to met3 on the pin's own centre line. With pins 0.19 um off the tracks, the router put the vias beside the pins, and a via's met4 pad came within spacing of the macro's obstruction, a DRC violation. All met4 pins of one SRAM share one phase to the met3 tracks, and the mesh offset of 1.48 um puts the pins of both rows on the tracks. The script moves a macro by whatever phase is left, at most 0.15 um so that its ring stays over its pair, and it stops on a larger one. A mesh pitch is 0.58 um past a whole number of met3 tracks, so lane 2, one pitch lower, moves down by 0.10 um onto the tracks. No other macro moves.

Strips and columns
~~~~~~~~~~~~~~~~~~

A wire that passes a coefficient macro from west to east runs through the strip below it or the north channel above it, because the macros block met1 to met4. The columns between the history banks hold the banks' port-0 wires on their way up to the strip, and the lane columns hold the logic and wires at the coefficient macros' ports. The table gives the tracks in each space and the nets that cross it in the release layout (``make space-report``). A net counts when a straight piece of its routed wire passes through the named line, vias aside. Tracks are those whose centres lie between the macro edges (or the core edge). Met4 counts leave out the reserved tracks and the tracks beside the supply straps.

.. list-table::
   :header-rows: 1

   * - space
     - place (um)
     - size (um)
     - tracks
     - nets crossing
     - placement
   * - strip
     - y 694.13 to 955.55 (927.67 under lane 2), the whole core width
     - 261.42 high, 233.54 under lane 2
     - met1 768, met3 384 across its height (686 and 343 under lane 2)
     - 468 up the line x 934.26 (the clock channel's middle), 397 under the middle of lane 2, at most 638 (x 1,101)
     - open; the lane tiles take it above y 769.13
   * - column between banks 0 and 1
     - x 436.42 to 493.70, y 11.03 to 694.13
     - 57.29 wide
     - met2 124, met4 45 (of 63, 13 reserved, 5 beside straps)
     - 85 at its top
     - soft blockage over its whole height
   * - clock channel, between banks 1 and 2
     - x 910.25 to 958.27, y 11.03 to 694.13
     - 48.03 wide
     - met2 104, met4 36 (of 53, 11 reserved, 6 beside straps)
     - 21 at its top, one of them the clock root net
     - soft blockage over its whole height
   * - column between banks 2 and 3
     - x 1,374.82 to 1,487.31, y 11.03 to 694.13
     - 112.49 wide
     - met2 244, met4 94 (of 123, 25 reserved, 4 beside straps)
     - 204 at its top
     - open, with a density ceiling of 50% over its whole height during global placement
   * - column west of lane 0
     - x 10.12 to 107.61, y 955.55 to the core edge
     - 97.49 wide
     - met2 212, met4 80 (of 106)
     - 194 at its foot
     - open
   * - column between lanes 0 and 1
     - x 505.11 to 728.61
     - 223.50 wide
     - met2 486, met4 190 (of 243)
     - 260 at its foot
     - open
   * - column between lanes 1 and 2
     - x 1,126.11 to 1,335.81
     - 209.70 wide
     - met2 456, met4 178 (of 228)
     - 354 at lane 1's foot
     - open
   * - east column
     - x 1,733.31 to 1,908.08, y 927.67 to the core edge
     - 174.77 wide
     - met2 380, met4 146 (of 190)
     - 211 at its foot
     - AHB front end fenced at its top
   * - north channel over lanes 0 and 1
     - y 1,435.33 to 1,463.36
     - 28.03 high, 38.91 to the die edge
     - met1 82, met3 41 (114 and 57 to the die edge)
     - 36 and 80 over lanes 0 and 1 (36 and 98 to the die edge)
     - no rows over the macros
   * - north channel over lane 2
     - y 1,407.45 to 1,463.36
     - 55.91 high, 66.79 to the die edge
     - met1 164, met3 82 (196 and 98 to the die edge)
     - 142 (152 to the die edge)
     - rows cut over the macro and its side halos

The bank columns face 144 met4 pins each, 140 of them connected, and the clock channel faces the tie edges of banks 1 and 2, 35 met4 pins each, of which three are connected. The two banks across a column share their write data and most address pins, so every shared SRAM input pin gets a buffer of its own just outside the halo (see Routing and repair), 136 in all. The clock root net runs up the channel from the pin at its mouth. The columns' counts are taken across their tops (y 694.13) and the lane columns' across the foot of the lane to their west (y 955.55, or 927.67 for the east column), where the wires between the strip and the macro ports pass. The column between banks 2 and 3 holds logic over its whole height, and halfway up (y 352.58) 168 nets cross it, against 37 in the closed column between banks 0 and 1. The strip's counts are taken up vertical lines through its whole height. The strip runs up to the bottom edge of the lane over each line. Along the strip the count runs from 105 halfway between lane 2 and the east edge (x 1,820.69) to 638 under the east end of lane 1 (x 1,101), where the strip carries the lanes' own wires as well as those that pass. Met3 is its main horizontal layer, since the rows' rails and the cells' pins take much of met1. The counts of Release 1.5 by the same script are in the run record "Release 1.6".

The north channel carries the wires that cross from one side of a lane macro to the other, and those between lanes, over the coefficient row. Port 0's control pins of lanes 0 and 1 and port 1's of lane 2 face it. Over lanes 0 and 1 it is one mesh pitch high and the halo cut leaves no rows in it. Over lane 2 it is two pitches high, and the floorplan cuts the rows above the macro and its side halos up to the core edge, so it holds wires only there too. The margin above the core edge serves it as well.

Soft blockages keep placement out of the column between banks 0 and 1 and the clock channel over the banks' full height. In the first turned run, without them, lane logic spilled from the strip into the tops of the bank columns and wired back up through their mouths, where global routing overflowed. The column between banks 2 and 3 is open instead, with a density ceiling of 50% over its full height during global placement alone. With both bank columns closed, the cells with padding needed 61% of the rows left, above the ceiling of 60% for a region. In the Release 1.2 layout, the last in which they were counted, the open column held 1,056 cells at the first global placement, 28% of its rows with padding, most of them from the loop part of error and step (753 cells) and the ring (189 cells), and the closed column and the clock channel stayed all but empty. Later steps may still put cells in the closed spaces (295 cells besides taps, fill and decap cells in the column between banks 0 and 1 of that layout, mostly buffers and inverters, and 33 in the clock channel). Apart from that column, no part of the lane columns or the history blocks has a density ceiling.

Channel and column sizes
~~~~~~~~~~~~~~~~~~~~~~~~

The channels are sized from the global router's own tracks at the places where the routes ran full. ``make track-count`` counts, for each gcell edge around lane 2's north-east corner, in the north channel over lane 2, in the column between banks 2 and 3 and at the feet of the lane macros, the router's tracks after supply, macro metal and the layer reserves, and the nets whose route guides cross the edge, sorted by kind. The global route stage writes the same count after its first route. A net with guides in both gcells of an edge need not cross it on that layer, so the count is an upper bound on the router's use, and it can read above the capacity where the router reports no overflow. The table compares the first routes of Release 1.5 and of the release layout. The figures of Release 1.5 come from its placement and tree, routed again by the present global route stage, whose first route is the same as that of Release 1.5.

.. list-table::
   :header-rows: 1

   * - place
     - Release 1.5: tracks, nets
     - this floorplan: tracks, nets
   * - north channel over lane 2, horizontal edges through the macro's middle, summed over the rows to the die edge
     - 159 (met1 102, met3 57), 148; 144 of them join logic east and west of the macro
     - 273 (met1 175, met3 98), 153; 147 join east and west
   * - lane 2's north-east corner, the five vertical edges beside the macro's east edge at its top edge
     - 76, 76 (14, 16, 18, 10 and 18 each)
     - 80, 75 (14, 14, 18, 16 and 13 of 14, 14, 18, 16 and 18)
   * - the 27 vertical edges across the east column at lane 2's top edge
     - 432, 302; 7 edges full
     - 442, 258; 4 edges full
   * - column between banks 2 and 3, fullest row of vertical edges in its top 90 um
     - 231, 218
     - 265, 223
   * - strip under lane 2, horizontal edges through the macro's middle
     - 908, 473
     - 814, 404

Three changes follow from the count. The first is lane 2's channel. The 144 nets that cross over lane 2 join logic west of it, in the column at its read port, to logic east of it, where its write port, the AHB front end and the delay search sit. They left the north channel 11 tracks, and they climb along the macro's east edge to reach it, which filled the corner. The strip under lane 2 was half used. Lane 2 therefore stands one mesh pitch (27.78 um) lower than lanes 0 and 1, and the floorplan cuts the rows above it and its side halos, so the channel over it holds wires only. Its 273 tracks carry the 153 nets with 120 to spare. The strip under lane 2 keeps 814 tracks for 404 nets. With the rows open, in a trial, the placer put some of lane 2's logic into the channel, its wires to the write port climbed the macro's east edge, and the corner overflowed again. The cut takes 11,224 um² of rows from lane tile 3, whose padded density at the first global placement rises to 59.4%.

The second is the column between banks 2 and 3. In every row of its top 90 um the column carried 199 to 218 nets in 231 tracks, from the logic that it holds and the buffers at the banks' shared pins. The closed column between banks 0 and 1 had 154 met2 and 57 met4 tracks for the 104 nets that cross its top (``make space-report``, Release 1.5). Banks 1 and 2 therefore stand 13.8 um further west. The clock channel between them keeps its 48.03 um. The column between banks 2 and 3 widens to 112.49 um and 265 tracks a row, for up to 223 nets, and the column between banks 0 and 1 narrows to 57.29 um, with 124 met2 and 45 met4 tracks for the 85 nets at its top. In the trial with lane 2 lower alone, the cells pushed out of lane tile 3 crowded the column between banks 2 and 3, and its mouth overflowed by 4 tracks at the first route and 8 after the repairs.

The third is the met4 strap pitch. A gcell that a supply strap crosses keeps 10 of its 16 to 18 vertical tracks, because the strap's via stacks reach down to the rails in every row. At a strap every 41.4 um, one gcell in six lost them, and one such gcell fell in every 41.4 um band beside a macro's edge, where lane 2's corner, the feet of the lane macros and the column between banks 2 and 3 run full. The straps now stand in pairs every 165.6 um, VPWR and VGND 41.4 um apart as before, so two gcells in 24 lose tracks. The static drop rises from 0.55% to 0.69% of the supply (sign-off of the release layout), within the limit of 3%. With the other two changes and the old strap pitch, the first route had 2 tracks of overflow at the feet of lane 0's west edge and lane 1's east edge, and with the new pitch and the old floorplan 3.

The other places that the corner suggested were not changed. A wider east column, with lane 2 further west, adds tracks at the column's east end, where the count found room (302 nets in 432 tracks across it), not beside the macro, where the crossing nets climb. The nets of the AHB ports on the north edge reach the corner's rows at one at most, so their span does not matter there. Of the two changes to the AHB front end's fence that Release 1.5 tried, both moved the crowding to the column between banks 2 and 3. Lane 2 flush with the core edge, so that the crossing nets would take the strip, overflowed by 440 tracks at the first route.

The figures of this floorplan leave little margin at two places. Four of the five corner edges beside the macro are still full by the guide count at the first route (14/14, 14/14, 18/18 and 16/16), so the corner has no spare track there where the aim was two, and the feet of lane 0's west edge and lane 1's east edge read 91 and 100 nets over 89 and 98 tracks. The router reports no overflow at either.

Regions
~~~~~~~

Each region's density is measured at the first global placement with padding in, and no region may exceed 60%. The regions follow the macros. The lane tiles run from 60 um above the history halo (y 769.13) to the core's north edge, and meet in the middles of the columns between the coefficient macros. The east column lies east of lane 2 over the same height. Below y 769.13, the south-west block reaches from the core's west edge to bank 1's east edge and the south-east block from bank 2's west edge to the core's east edge, each with its banks, their column and the band above them. The clock channel up to y 769.13 is a region of its own, without a limit, since placement keeps out of it beside the banks.

Global placement runs without the placer's own timing repair. That repair added about 41,000 um² of buffers and sizing (10% of the cell area) before any region was measured, and took the corner blocks to 65% with padding in the upright floorplan. The repairs after detailed placement and the tree add what timing needs.

Global placement runs in the placer's routability mode. The placer routes its placement globally with the router's layer reserves set, and swells cells where its routes pass the target share of the tracks, up to three times their area. The bins may fill only to the 60% region ceiling while cells swell. With 70% allowed, the swollen cells took the east column to 62.8% at a target of 0.9 and to 65.1% at 0.8, over the ceiling. Under the ceiling there is little room to swell, since with padding the cells need 58.4% of the free rows, so the placement moves little. The placed design is then judged for routes before the clock tree: ``make place`` routes it globally on trial and writes the congestion report, an overflow map and the router's own routability verdict under ``reports/``. On the release layout that trial route reads 3 tracks of overflow (6 in Release 1.5), and the router finds 5% of the die above what detailed routing fills with ease, while the first route after the clock tree reads none. The figures below are from the first global placement of the release layout.

.. list-table::
   :header-rows: 1

   * - region
     - place (um)
     - rows (um²)
     - padded density
   * - lane tile 1
     - x 10.12 to 616.86, y 769.13 to 1,463.36
     - 196,639
     - 59.4%
   * - lane tile 2
     - x 616.86 to 1,230.96
     - 201,749
     - 58.5%
   * - lane tile 3
     - x 1,230.96 to 1,733.31
     - 120,898
     - 59.4%
   * - east column
     - x 1,733.31 to 1,908.08
     - 112,965
     - 59.3%
   * - south-west block
     - x 10.12 to 910.25, y 10.88 to 769.13
     - 71,947
     - 45.1%
   * - south-east block
     - x 958.27 to 1,908.08
     - 113,475
     - 44.8%
   * - clock channel
     - x 910.25 to 958.27
     - 15,063
     - 12.9%

Every region stands at or under the 60% ceiling, and the floorplan target check passes. The rows of the south-west block include the closed column between banks 0 and 1, and over its open rows the block stands at 60.4% (59.5% in Release 1.5). The ceiling applies to all of a region's rows, as the target check measures it, so the check passes, but the open rows of this block are filled a little past 60%. The placer counts the cells with padding at 58.4% of the area that it may use, so it keeps its target density of 0.6. The scan-inserted netlist's 403,019 um² of cells fill 48.4% of the rows outside the macros and their halos.

The placer puts each unit where its wires are shortest. The table below gives where the padded area of each unit went at the first global placement, by plan region, with a cell that straddles two regions split between them (``make unit-areas``). A gate belongs to the unit of the nearest register that it feeds. Lane 0 gathers at its write port in the column between lanes 0 and 1, which the edge of tiles 1 and 2 divides, so almost a third of lane 0 falls in tile 2. Lanes 1 and 2 sit mostly in the strip, lane 1 under its macro and lane 2 at its read port. The rest of error and step gathers in the column between lanes 1 and 2. The loop part is split between tile 1 and the column between banks 2 and 3. The ring's logic sits at port 0 in the top of that column, capture above bank 2, and basis forming in the strip above bank 1 and the column between banks 0 and 1.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - padded area (um²)
     - where the padded area is
   * - lane 0
     - 8,051
     - 94,187
     - tile 1 69%, tile 2 30%
   * - lane 1
     - 8,191
     - 98,215
     - tile 2 51%, tile 1 25%, south-west block 14%, south-east block 8%
   * - lane 2
     - 8,421
     - 100,398
     - tile 3 57%, tile 2 15%, south-east block 15%, east column 8%
   * - loop part of error and step
     - 2,013
     - 26,515
     - south-east block 48%, tile 1 35%, south-west block 13%
   * - rest of error and step
     - 1,096
     - 16,461
     - tile 3 60%, tile 2 17%, east column 9%, tile 1 8%, south-west block 6%
   * - delay search
     - 2,436
     - 46,701
     - east column 88%, south-east block 11%
   * - basis forming
     - 3,793
     - 36,218
     - tile 2 49%, south-west block 24%, tile 1 22%
   * - ring
     - 434
     - 8,253
     - south-east block 71%, south-west block 20%, tile 3 6%
   * - capture
     - 249
     - 4,179
     - south-east block 47%, south-west block 35%, tile 1 14%
   * - AHB front end
     - 920
     - 14,038
     - east column 100%

Only the AHB front end is fenced, at the top of the east column under its pins, with the fence sized for its cells at 50% fill. It holds during global placement only, so that repair and clock tree buffers are free later. Lanes are not fenced. On the upright floorplan every arrangement of fences that was tried, from each lane at its macro to only the loop part and basis forming, overflowed global routing by 2,130 to 30,000 tracks (run record "Layout on the specified outline").

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen from the first whole sign-off run of the routed design. Later RTL changes need a reason from a report, a review finding or a failing test.

By the plan's definition the outline comes from the scan-inserted netlist: its 35,646 standard cells (taps aside) have 403,019 um² of area, which over 0.46 gives 876,128 um² of core outside the macros and their halos. With the macros as they were placed at RTL freeze, their 15 um halos clipped to the core took 1,887,570 um², so the core was 2,763,698 um² and a 1.3:1 die with 10 um around the core 1,918.47 x 1,475.75 um. The specification fixes that die area, 2,831,400 um², as the limit, and the layout uses the largest outline of whole sites and rows inside it. ``make outline`` prints the outline by the definition for the macros as now placed (halos 1,889,800 um², die 1,919.24 x 1,476.34 um) beside the layout's.

Pins
~~~~

Each interface sits on its edge in bus order, centred on the space that its wires use. Pins are 1.0 um long and twice the layer's minimum width, three tracks apart. The AHB pins are centred over the rows of the east column, clear of lane 2's halo, since their wires crowded the macro's corner when they were centred on the whole column. The table gives the centres of the first and last pin of each group in the release layout.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - layer, pitch
     - span (um)
   * - west
     - ``rst_n``, ``gnss_valid``, ``gnss_i``, ``gnss_q``, ``ref_valid``, ``ref_txon``, ``ref_channel``, ``ref_i``, ``ref_q`` (53 pins)
     - met3, 2.04 um
     - y 771.46 to 877.54, centred on the strip
   * - east
     - ``clean_valid``, ``clean_i``, ``clean_q`` (25 pins)
     - met3, 2.04 um
     - y 800.02 to 848.98, centred on the strip
   * - north
     - ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` (90 pins)
     - met2, 1.38 um
     - x 1,766.63 to 1,889.45, centred over the east column's rows
   * - south
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - met2, 1.38 um
     - x 459.31 to 470.35, at the mouth of the column between banks 0 and 1
   * - south
     - ``clk``
     - met2
     - x 934.03, at the mouth of the clock channel, where the trunk starts
   * - south
     - ``test_mode``, ``scan_in[7:4]``, ``scan_out[7:4]``
     - met2, 1.38 um
     - x 1,425.31 to 1,436.35, at the mouth of the column between banks 2 and 3

Power grid
----------

Met1 rails, met4 vertical straps and met5 horizontal straps form the grid. The met5 straps cross the macros and join the macros' met4 rings, and the grid is fed at the met5 strap ends on the west and east edges, as the chip's ring would feed it. Static drop must stay within 3% per rail with 9 mW per macro.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width (um)
     - pitch (um)
     - place
   * - met1
     - rails on every row
     - 0.48
     - 2.72
     - along the rows
   * - met4
     - pairs, VPWR and VGND 41.4 um apart
     - 1.6
     - 165.6
     - halfway between two reserved tracks, the first VPWR at x 85.56 um
   * - met5
     - pairs, VGND below VPWR with a 2.0 um gap
     - 3.2
     - 27.78
     - the first VGND centred 1.48 um above the core's bottom edge, 49 pairs
   * - met5
     - reversed pairs, VPWR below VGND, one for each height of the macros' top edges
     - 1.6
     -
     - over the top ring pieces, at y 688.50 and 691.90 (history), 1,429.70 and 1,433.10 (lanes 0 and 1) and 1,401.82 and 1,405.22 (lane 2)

The met4 straps stand in pairs, VGND 41.4 um east of VPWR, every 165.6 um. The pair gap is nine reserved-track periods and the pitch 36, so the straps of both nets fall between reserved tracks. The wide pitch leaves met4 and the tracks under the straps' via stacks to the vertical wires (see Channel and column sizes). The pitch allows 36 phases, and the power grid script takes the one that puts a strap of each net into the clock channel (VPWR at x 913.56 um and VGND at 954.96 um). Among those, it prefers straps that cross the rows of the openings between banks, since those rows reach no other strap. Where the rows between macros still reach no strap of a net, the grid generator's channel repair adds one: a VPWR strap at x 453.10 um in the column between banks 0 and 1, a VGND strap at x 30.82 um in the column west of lane 0, and 0.8 um straps of both nets at x 926.90 and 928.74 um in the clock channel, whose regular straps stand in its halos. These too keep the met4 spacing from every reserved track. The met4 straps stop at the macros.

A turned SRAM has the met4 pieces of its ring along its bottom and top edges, parallel to the met5 straps: at the bottom, VGND 1.36 to 3.10 um and VPWR 4.76 to 6.50 um from the edge, and at the top the other way round. The floorplan puts the middle of each macro's two bottom pieces on the middle of a regular met5 pair (pair 0 for the history row, pair 34 for lanes 0 and 1 and pair 33 for lane 2), so that each strap lies along its own net's piece. A reversed pair of narrower straps runs over the top pieces at each height. It takes the place of the regular pair that it meets (pairs 50 and 51), or of the one just below it (pair 24), because the grid generator dropped a reversed VPWR strap 1.82 um above a regular one although the gap is legal. Each ring is therefore fed at both its bottom and top edges, and the power grid stage stops unless every macro shows met4 to met5 vias of both nets on both pieces. The pitch of 27.78 um puts the highest pair that keeps the coefficient row inside the core within 0.25 um of the core edge, and lanes 0 and 1 stand one pair lower, lane 2 two. At 27.2 um it would stand about 20 um lower, taken from the strip.

Every met5 strap runs from the west to the east die edge, and its ends are the supply pins: 52 of each net on the west edge and 52 on the east edge (49 regular and 3 reversed straps each). The stage stops on a supply pin off met5 or away from those edges, or on a net not fed from both edges.

Clock channel feed and the halo strap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 changes two pieces of the grid on the routed Release 1.7 database (see Metal-only ECO 2); the grid generator's script stays as it is, so this is what the ECO draws.

The clock channel's rows run from x 925.52 to 943.00 um, between the halos of banks 1 and 2, and hold 63 cells below the strip, among them the clock root ``clk_root`` and four clock gates (``u_history_ring.gen_bank[1].u_capture_gate.u_cell_copy_6`` and ``u_history_ring.u_bypass_gate.u_cell_copy_2``, ``_3`` and ``_4``), four scan flops, eight tie cells and a few large inverters and gates. The regular straps of the phase stand in the halos (VPWR at 913.56 um, VGND at 954.96 um) and reach no channel row below the strip, so the rows are fed by the two 0.8 um repair straps alone, VPWR centred at 926.90 um (y 13.36 to 712.88) and VGND at 928.74 um (y 10.64 to 712.88). A via4 cut is 0.8 um with 0.19 um of met4 and 0.31 um of met5 around it (technology LEF, layer via4), so a strap needs 1.18 um of met4 and 1.42 um of met5 to take one, and a 0.8 um strap takes none. The repair straps therefore reach met5 nowhere: the rows hang on about 700 um of 0.8 um met4 (about 41 ohm end to end at 0.047 ohm a square) from where the channel's rows meet the strip rails. In the Release 1.7 sign-off run the clock root read 8.71 mV of drop on VPWR and 9.17 mV on VGND, and the channel's cells 7.33 and 7.78 mV on average, against 3.6 to 3.9 mV on average (5.2 mV at most) for the cells of the columns between banks 0 and 1 and between banks 2 and 3 at the same height, which the mesh feeds through regular straps.

Both repair straps become 1.18 um wide, the least width that takes a via4 with its enclosures, and get a via4 at every crossing with a met5 strap of their own net. Their places follow from the reserved tracks at x 925.06 and 929.66 um (wires 924.91 to 925.21 and 929.51 to 929.81 um), which keep the met4 spacing of 0.3 um from all supply metal, so both straps must lie between 925.51 and 929.21 um, 3.70 um:

.. list-table::
   :header-rows: 1

   * - strap
     - Release 1.7
     - Release 1.8
     - spacing kept
   * - VPWR
     - 926.50 to 927.30 um (centre 926.90)
     - 926.31 to 927.49 um (centre 926.90)
     - 1.10 um to the reserved wire at 925.06
   * - VGND
     - 928.34 to 929.14 um (centre 928.74)
     - 927.96 to 929.14 um (centre 928.55)
     - 0.37 um to the reserved wire at 929.66, as before, and 0.47 um to VPWR

The VPWR strap keeps its centre. Widened about its centre, the VGND strap would come 0.18 um from the reserved wire at 929.66 um, so it keeps its east edge and widens west, which moves its centre 0.19 um west. Both still cover the via stacks that join them to every row's rail (129 on VPWR, 130 on VGND, whose met4 pads are 0.8 um wide on the old centres), so no stack changes. Each crossing gets a column of cuts on the overlap, as many as fit with the met5 enclosure: two cuts at a 1.6 um pitch under a 3.2 um regular strap (met4 pad 1.18 x 2.78 um, met5 pad 1.42 x 3.02 um) and one cut under a 1.6 um reversed strap (met4 and met5 pads 1.18 and 1.42 um square). The VPWR met5 strap at y 712.06 um runs past the VPWR strap's end at 712.88 um, and its overlap of 2.42 um takes one cut. That gives 26 arrays on each strap. Every met5 pad lies inside its strap, so the met5 mask keeps its shapes, although sign-off's frozen check counts each via4 as a change on met4, via4 and met5. The clock trunks in the channel keep their twice-minimum spacing: no trunk runs on met4 within 0.6 um of either new edge, and the clock pin at x 934.03 um is on met2 at the die edge, below the straps' ends.

Two met4 tracks of the channel are lost between y 10.6 and 712.9 um: 925.98 um (the new VPWR edge stands 0.18 um from a wire there) and 927.82 um (0.18 um from VPWR, and under the new VGND metal). The 0.8 um straps left them free. Three signal nets have met4 on the 927.82 um track there and are displaced: ``net8309`` (y 117.83 to 346.61 um), ``net3973`` (y 698.55 to 702.25 um) and ``net5437`` (y 707.39 to 709.73 um). The 925.98 um track holds no wire in the channel; ``net6798`` runs off the track at 925.60 to 925.90 um and keeps 0.41 um from the new VPWR edge. The supply's other layers keep their shapes, and the displaced nets are routed again on li1 to met4.

By estimate the rows are then fed from met5 every 27.78 um, with about 1 ohm of met4 between two crossings and well under a milliamp in the channel (the repair straps' largest segment carried 0.07 mA in the Release 1.7 run, so the old strap itself accounts for at most about 3 mV and the rest came from the strip's feed). The clock root should then read about what the mesh reads at the same place, 3 to 5 mV on each net like the columns beside the banks, against 8.71 and 9.17 mV. The block's worst drop (12.4 mV, under lane 1) does not change.

The VPWR strap at x 1,741.56 um (1.6 um, y 709.68 to 1,430.50 um) runs up lane 2's east halo. Its last row of its own net is the VPWR rail at y 911.20 um, where its top via stack stands, and above the halo's foot at 912.67 um it only joins met5 straps (19 of its 27 via4 arrays). It is cut to y 709.68 to 911.44 um, the rail's top edge, as the strap at 1,575.96 um already ends, and the via4 arrays above that go with it. That frees met4 from 1,740.76 to 1,742.36 um (and its spacing) along the halo, which the track count read as two tracks of the second gcell edge of lane 2's north-east corner (14 of 16). The strap keeps its 8 crossings with met5 below the cut and all 38 of its rows. The 19 arrays above the cut joined the VPWR met5 straps over lane 2 to the strap, so east of lane 2 the nearest upright VPWR tie between met5 straps is then the strap at 1,907.16 um. No row or macro ring loses its feed, since the met5 straps still run to the east edge, and the sign-off drop run is the measure of the change for lane 2 and its east column. The other straps that run past their rows in halos (VPWR at 913.56 um and VGND at 954.96 um beside the clock channel, VPWR at 1,907.16 um beside bank 3) are not changed.

The ECO stage starts and ends with a check of every met4 strap of both nets (eco/eco2/strap_check.tcl), which takes a strap as a connected piece of the net's met4. Each strap must have a via4 of its own net whose cut lies on it and whose met5 pad lies on a met5 strap of the net. It must feed a row of its own net through a full via stack standing on a met1 rail. Every crossing with a met5 strap of its own net whose overlap holds a via4 must have one. Neither end may run more than 30 um past its outermost row, which is about one met5 pitch, since a strap that stops under a macro ends up to 19.9 um past it. The three straps that the paragraph above keeps are listed as exceptions to the last rule. On Release 1.7 the check fails on the two repair straps (no via to met5) and on the strap at 1,741.56 um (519.30 um past its rows), and on the ECO 2 database it passes.

Manufacturability rules
-----------------------

.. list-table::
   :header-rows: 1

   * - rule
     - implementation
     - measured by
   * - clock trunks, root to the last buffer level, on met3 and met4 only, double spacing
     - a non-default rule and layer range on the trunk nets, held in every routing step by the router's hook; through each detailed route every trunk pin holds a met3 plate of its own net over the track above the pin and the tracks beside it, and the trunks that still reach a pin with more than 1.0 um of met1 or met2 (one connected piece with its via pads) are routed again with the plates held, trunks first; after each route, every other net's shape that stands closer than twice the layer's minimum spacing to trunk metal on met3 or met4 is routed again with a keep-out over the trunk shape; leaf nets are free. The 1.0 um of pin access is the 0.685 um of met2 that moving via2 from a pin to the nearest met3 track takes with its pads, rounded up
     - compliance report on the final database: the rule and layers of each trunk net, its access runs, and the spacing that its met3 and met4 keep, measured as drawn
   * - scan flops and cells with five or more signal pins keep one clear site each side
     - placement padding on those masters, found from the library's pin lists, in every legalization, also after the router's antenna repair; the clear site holds no device, and only plain fill cells (wells, implants and rails, no diffusion or poly) may stand in it, since an empty site would leave n-well pieces 0.08 um apart and untapped
     - compliance report and the floorplan target check
   * - one met4 track in five left empty
     - every fifth met4 track (index 4 mod 5 from the core origin) is a routing obstruction over the whole die outside the macros; every macro is turned and placed so that no met4 pin lies on a reserved track or within the met4 spacing of one, so no track is opened for a pin; met4 straps stand between the tracks, and pins are on met2 and met3
     - compliance report: signal and clock wire, pin escapes and power shapes on the tracks, and macro pins within spacing of a track

The floorplan meets the third rule by construction. The tracks are obstructions from the floorplan on, in 1,035 pieces that stop only at the macros, so the router can put no wire on them. Every met4 pin of a macro stands on a vertical edge, and the floorplan places each macro so that no pin lies on a reserved track or within 0.3 um of one (see Macro positions), so no pin needs a window in a track's obstruction. The floorplan log shows no track with an escape window. The straps of the power grid are placed between the tracks. In the release layout the compliance report finds no wire or power shape on any of the 417 reserved tracks, no escape window, and none of the 752 macro met4 pins within spacing of a track. With the macros upright, 10 or 11 pins of each macro stood on reserved tracks at any x, and the escape windows left 136 wire shapes on the tracks (run record "Release 1.1").

Routing and repair
------------------

Global routing keeps back 0.1 of met1, 0.2 of met2, none of met3 and 0.1 of met4. Detailed routing starts from a global route with no overflow. The overflow report gives both the first route and the route after antenna and timing repair, from which detailed routing starts, and the release layout has no overflow in either. Releases 1.1 to 1.5 ended with 83 to 1 tracks over, last on met4 at lane 2's north-east corner, where the nets that cross over lane 2 climbed into a north channel that had 11 tracks to spare. The floorplan now gives that channel two mesh pitches, the column between banks 2 and 3 more width and the vertical wires the tracks of three met4 straps in four (see Channel and column sizes). ``make overflow-map`` lists each overflowing gcell edge of the route after the repairs with its tracks by layer, the nets that use it by kind and a map excerpt around it, and ``make track-count`` counts tracks and nets at the places that ran full. The stage stops above 1,000 tracks, and ``make signoff`` fails on any overflow.

Every input and output port gets a buffer of its own before the placement repair. The layout stages time ``scan_en`` and ``test_mode`` as live inputs, since a net that the functional constraints hold constant would get no repair, and the scan enable tree and the reset bypass selects then broke the slew limit. Antenna repair runs on the global routes with a 30% margin, and each detailed route is followed by a legalization that moves the router's diodes and buffers out of the clear sites, and a route of what moved. The conb_1 and and2_0 cells keep a clear site on each side too, since they break the npc.2 rule beside some neighbours.

The global-route stage repairs slew, capacitance and timing on the global routes' own parasitics, so that the buffers are sized for the paths that the wires take round the macros. In the first turned layout, repaired on placement estimates alone, 419 pins broke the slew limit once routed, on nets that ran up to 19 times their straight length. The same stage gives every SRAM input pin whose net also reaches another SRAM pin a ``buf_2`` of its own just outside the halo (136 buffers). The buffers and their nets are kept from repair, and the insertion runs again after the stage's repairs and after each round of the routed repair, since on the first layout of this floorplan timing repair still hung two SRAM pins on one net four times. Both stages stop unless every net into an SRAM input pin reaches one SRAM pin. Banks that face each other across a column share their write data and most address pins, and the sign-off antenna check gave the second SRAM pin of such a net none of the net's diffusion, reading up to 6,200 on met4 against a limit of 400, where the router's own check passed; a diode between the two pins did not count either.

Each detailed route keeps the met3 track over every clock trunk pin for that pin. A trunk reaches its pin by a via stack to met3, and its double spacing shuts the stack out of the track over the pin and of the tracks beside it wherever another trunk's met3 runs there; in Release 1.2 that was the cell's own output or another trunk at 26 of the 27 runs over the allowance (the 27th lay mid-route), and each reroute put the wire back. Through the detailed routes each trunk pin on a standard cell, inputs and outputs alike, holds a plate of special wiring of its own net: met3, 0.8 um along the track over the pin and as high as that track and one track on each side (0.8 x 1.66 um). The router keeps other nets' met3 off special wiring and lets the pin's own net land inside it, so the stack lands on the track over the pin. A plate that would come within the trunk spacing of another net's plate or pin track, or within the met3 spacing of the supply grid, shrinks to its own track. The plates are taken away before the last route, which mends the met3 that they had covered at the stacks, and any trunk still reaching a pin by a long run is routed again with the plates held, the long trunks first and the run's own met2 barred for that route. A run is measured as the compliance report measures it, as one connected piece of met1 or met2 with its via pads, which is how the 1.0 um allowance is derived.

The trunk rule doubles only the spacing that the router keeps from trunk wire written under the rule. Near pins the router writes trunk wire at the default rule (its taper: 458 um of trunk wire in Release 1.3), so another net may stand at the single spacing from the via pads, patches and short jogs there, and the mending route after the plates go does bring other nets that close. The compliance report therefore measures the spacing as drawn. Every met3 and met4 shape of every trunk net (wire, via pads, the router's patches, and any special wiring) is measured edge to edge, as the straight line between the nearest points of the two rectangles, against every shape on the same layer that is not the trunk's own net: other nets' wire, via pads and patches (signal, clock leaf and other trunk alike), supply wiring and its vias, the pins of macros and ports, and the obstructions of macros. The limit is twice the layer's minimum spacing, 0.6 um on both layers. A violation is one place: a connected trunk piece and the metal of one other net, port or macro too close to it, listed with the closest pair of shapes, its distance and the other net's kind. Each shape belongs to the piece that it touches. Two trunks too close are one violation for each pair of their pieces, listed under the trunk whose name sorts first, and the report counts the pieces, nets and length of trunk metal involved on both sides. Wire is read at its own width on each layer, also after a via inside one path, and with the end extensions written for it. The trunks are the nets that a walk from the input ports through buffers, inverters and clock gates finds, from the root to the last buffer level; the report stops unless the walk finds exactly ``clk`` and ``hclk``, and a net that carries the trunk rule outside those trunks counts in a row of its own, so a tree cell unknown to the walk cannot drop its subtree silently. A macro obstruction counts as metal of another net, at the same double spacing, because it stands for the macro's own wiring: the SRAM views draw their met3 and met4 obstructions from 0.62 um inside the macro edge, and what lies under them is unknown to the layout. The wide-metal rows of the spacing table (0.4 um from 3 um of width) are not doubled, as the trunk rule does not double them either. No exception is taken at pins: the trunk pins on standard cells have no met3 or met4 of their own, and the trunks reach no macro pin, so the measure applies in full everywhere (Release 1.3 layout: 24 violations, all at tapered metal, none beside supply, macro pins or obstructions).

The route stage and each round of the routed repair end with spacing rounds. Each round measures the trunk spacing as the report does. For each pair that is too close, the trunk shape gets a keep-out of special wiring of its own net, the shape widened by 0.3 um (the rest of the double spacing), and the other net's wire is taken away; a net that then keeps the default 0.3 um from the keep-out keeps at least 0.6 um from the trunk metal under it. Of two trunks, the one whose name sorts later is routed again. Beside metal that cannot move (supply, macro pins and obstructions, ports) the trunk itself would be routed again with an obstruction over the window of that metal near the trunk shape, widened the same way, and a keep-out that would come within spacing of supply metal is left out; neither case has arisen. After the last allowed round the layout is measured again, so the stage's log gives what is left. The nets are routed again, the keep-outs go, and one more route mends what they leave. Rounds end at zero, when a round gains nothing, or after six. As rerouting a signal now and then moves a trunk's access off its pin, the access rounds and the spacing rounds take turns, up to three times, until both leave nothing; an access round that gains nothing is tried once more with every net that has met1 to met3 within 3 um of the runs routed again.

The repair stage on the routed design loads the slow and fast corners and extracts each with the kit's maximum and minimum rules. It balances the clock taps once more on the extracted wires, gives each load of a tie cell a tie cell of its own beside it (the ties of SRAM pins keep theirs), and runs two rounds of design and timing repair (20% slew and 20% capacitance margins, 0.05 ns hold margin), each followed by routing of the changed nets. The timing repair there resizes only cells of failing paths, since sizing every cell for area gave back 0.28 ns of slack. The slew margin is 20% because the sign-off extraction read up to 13% above the flow's on nets left at a 10% margin. Synthesis shares a few tie cells across the die, and repair merged and buffered their nets, one of them over 1.3 mm. The flow's timing takes a constant net to carry no slew, but sign-off times it and read 0.758 ns at four flop inputs on that net, against the limit of 0.75 ns, which is why each load gets its own tie cell before the repair rounds. Fill cells go in last.

Functional ECO 1
----------------

Release 1.7 adds one function to the signed-off Release 1.6 database: a write of ``ALIGN`` restarts the warm-up of the update rules, as a rise of the aligned transmit-on flag does (interface specification, Alignment change). In the RTL the change is one flop and a mux. The control registers give the error unit a pulse in the cycle in which they take a write of ``ALIGN``. The error unit holds it in a new flop, ``align_restart_reg``, until the next warm-up count in cycle 13, and that count starts from zero instead of from ``rise_count_reg``. The count then needs 32 more samples with transmit-on before ``warm_reg`` rises, which covers the 4L = 12 slots in which the tap window still holds samples of the old D.

The frozen design stays as it is. rtl/, tb/, model/, constraints/ and flow/ of Release 1.6 do not change, and ``make`` still builds the Release 1.6 database with its final DEF. The change is a set of patches in eco/eco1/ that ``make eco1-source`` applies to a copy under ``build/eco1/src``, whose model also writes the copy's test cases. The ECO is a stage of its own on the routed Release 1.6 database, with its own sign-off configuration, ``signoff/canceller_eco1.toml``, which includes the same limits.

Cells
~~~~~

The block has no spare cells, so this is a base-layer ECO: new cells take free sites, and every layer may change where the new nets run. Synthesis of the patched RTL restructures the whole netlist (35,298 cells against 35,646), so the ECO does not take the new netlist. It takes only the fan-in cones of the registers whose next state changed: the six bits of ``rise_count_reg``, ``warm_reg`` and the new ``align_restart_reg``. Each cone runs back from the register's D pin through combinational cells to register outputs, which the database has under the same names. The estimate below counts cones in the two synthesized netlists alone, without the ECO stage; the repair buffers are a margin for the cone nets that cross the die.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - goal in the configuration
   * - cells added
     - 48 cone cells (counter, compare with 33 and 256, write decode, hold mux), the new scan flop, and up to about 10 repair buffers for cone nets that cross from the register bridge to the error unit
     - at most 60
   * - cells removed
     - at most the 42 cells of the same registers' cones in the Release 1.6 netlist, less those shared with registers that did not change
     - at most 42
   * - cells moved
     - none
     - 0
   * - cells resized
     - none planned, a few if timing repair needs them
     - at most 10
   * - nets routed again
     - about 100 nets of the new cells and the cone inputs, and the neighbours that the router moves
     - at most 200

The RTL change alone would be about one flop and a few gates. The cone copy costs more, because the counter's increment and compares are copied whole where the old gates could have been reused, and that copy is what keeps the step mechanical and provable.

Steps
~~~~~

The ECO stage (``make eco1``, eco/eco1/eco.tcl) runs on the final database of Release 1.6 and writes only under ``build/eco1``.

1. The cones are read from the patched netlist by eco/eco1/cone.py, from the list of changed registers in eco/eco1/registers.txt. A cone input must be a register output, so no port or constant is wired by guesswork.
2. The fill cells are taken out, and an incremental global route starts, so that the router later sees only the nets that change.
3. The new flop is created as the scan twin of its synthesized master (``sdfrtp_1``), with the clock leaf net, reset net and scan enable net of ``rise_count_reg[0]``. It joins the same clock leaf, so the clock tree gains one sink and no cell.
4. The cone cells and their inner nets are created, cone inputs are joined to the register outputs of the database, and each changed register's D pin moves to its new cone.
5. Gates whose outputs no longer reach any load are removed, back from the old D nets, and so are their nets. Registers, macros and clock gates are never removed.
6. New cells start at the mean position of the cells that they connect to. Every cell of the start database is locked, and legalization puts the new cells on the nearest free sites with the clear sites of the manufacturability rules, so no start cell moves.
7. Design repair runs with every start cell and net kept from it, so that it buffers and sizes the new nets alone. The cones were sized for the synthesized netlist's short wires, and without this step the write decode drove the wire to the error unit at 2.5 ns slew.
8. The new flop goes into the scan chain just ahead of the nearest chain flop on its own clock leaf that is fed straight from another flop. The ECO writes its own chain table with that chain one flop longer, and the scan shift check holds the netlist to it.
9. Every net that gained or lost a pin loses its wires, the incremental global route ends, and its overflow is reported against the plan's zero. Detailed routing, antenna repair, the trunk pin access and the trunk spacing rounds run as in the route stage, with the start cells still locked.
10. The layout is extracted at both corners and its timing and limits reported. Timing repair would run only where sign-off needs it. Fill goes back in, supplies are connected and the database, DEF and netlist are written.

``make signoff`` builds Release 1.6 and signs it off, then runs ``make eco1-signoff``: the patched copy, its synthesis, the ECO stage, the GDS, the sign-off command with the ECO's configuration, and every project check on the ECO database. The proof of the ECO netlist runs in two steps, as for Release 1.6: the patched synthesized netlist against the patched RTL, then the ECO's final netlist against that netlist with registers paired by name, clock gates as enables and ``scan_en`` held at 0, since the synthesized netlist has no scan. Under that pairing a register of either netlist that finds no partner of its name leaves the proof undecided, which fails the step, so the second step also shows that the cone copy kept every register's name.

Tests
~~~~~

The sign-off bench of the patched copy keeps its twelve runs. The run of ``hops_txoff`` plays the new case ``align_restart`` after both resets: 21 sub-cases that write ``ALIGN`` in traffic at successive cycles of the slot, with the value it holds, in a pause, before a late strobe, and in the firmware sequence that clears ``ADAPT``, writes ``ALIGN`` and sets ``ADAPT`` again within 12 slots. The bench cannot see the cycle in which a write reaches the core, so the case carries every outcome that the landing windows allow, and the bench keeps those that agree with every cleaned sample, ``STATUS.WARM`` read and coefficient read. The table's phase boundaries are checked by two unit benches on the patched RTL (``make eco1-unit``): one drives the error unit cycle by cycle, and one finds each AHB write's landing cycle in the canceller through probes. ``make eco1-unit-selftest`` plants five fault patches of the changed logic, each of which must fail them, and the sign-off configuration lists the same five as faults.

Metal-only ECO 2
----------------

Release 1.8 mends the two grid weaknesses of the Release 1.7 database that the design review lists as T51 and T55 (see Power grid, Clock channel feed and the halo strap) as a metal-only ECO: no cell is added, removed, resized or moved, the base layers stay, and only supply metal on met4 and via4 and the signal wires that it displaces change. rtl/, tb/, model/, constraints/, flow/ and eco/eco1/ stay as they are, and ``make`` still builds Release 1.6 and Release 1.7 with their final DEFs. The ECO is a stage of its own on the routed Release 1.7 database (``make eco2``, eco/eco2/eco.tcl), which writes only under ``build/eco2``, with its own sign-off configuration, ``signoff/canceller_eco2.toml``. That configuration includes the same limits and the common include, and uses the patched RTL and bench of ECO 1, since ECO 2 changes no logic.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - goal in the configuration
   * - cells added, removed, resized, moved
     - none
     - 0 each
   * - nets routed again
     - the 3 displaced nets and the neighbours that the router moves to make way for them; ECO 1 cut 96 nets and changed 141, so up to about 10 neighbours for 3 nets in the channel
     - at most 20

Steps
~~~~~

1. The strap check runs on the start database and writes its report (``eco2.start_straps.rpt``). On Release 1.7 it fails on the two repair straps and the halo strap, which the stage records, and the stage stops unless the failing straps are exactly those that it changes.
2. The two repair straps are redrawn at 1.18 um where the Power grid section puts them, and each gets a via4 array at every crossing with a met5 strap of its own net, made from the technology LEF's via4 rule as a column of as many cuts as the overlap holds. The strap at x 1,741.56 um is cut at its last row, and its via4 arrays above the cut are removed.
3. Every signal net with met4 (wire, via pad or patch) closer to the new metal than the met4 spacing, or a clock trunk closer than twice it, loses its wires. The stage stops if a port or macro pin on met4 stands that close, since it could not move.
4. The incremental global route gives those nets guides and reports its overflow against the plan's zero, and the detailed router routes them with every other wire loaded and the antenna cure held to metal bridges, which adds no cell. The router may move neighbours to make way; the frozen check counts them.
5. Every cell keeps its place and status; the stage stops if any instance differs from the start in master, place or orientation, or if a cell was added or removed. The fill cells stay in, and supplies are connected again.
6. The layout is extracted at both corners and its timing and limits reported, then the strap check runs on the result and stops the stage unless every strap passes.

``make signoff`` builds and signs off Release 1.6 and Release 1.7 as before, then runs ``make eco2-signoff``: the ECO stage, the GDS, the sign-off command with the ECO 2 configuration, and the project's checks on the ECO 2 database (clock report, compliance, scan shift, four-state run, the ECO route's overflow, the ECO 2 netlist compared with the Release 1.7 netlist, which must be the same file byte for byte, since no cell or connection changes, the mask layers of both GDS files compared by XOR, in which met5 must be the same, and the router's tracks at lane 2's north-east corner on both databases). ``make eco2-figures`` sets the drop, strap currents and slack of both sign-off runs side by side. The configuration's [frozen] table starts from the Release 1.7 final DEF and keeps ports, pins, pin order, outline, placement, base layers, netlist and clock tree. It holds no layer: sign-off's frozen check counts a via on every layer that it joins, so each new via4 is a change on met4, via4 and met5, and the three rerouted nets reach li1 with their pin vias. The met5 mask stays the same by the project's XOR of the two GDS files.

Power recovery ECO 3
--------------------

Release 1.9 recovers power that the routed Release 1.8 database spends without need, as ECO 3 on that database, with every target held. The function does not change: rtl/, tb/, model/, constraints/, flow/, eco/eco1/ and eco/eco2/ stay as they are, and ``make`` still builds the Release 1.6, 1.7 and 1.8 final DEFs. The ECO is a stage of its own (``make eco3``, eco/eco3/eco.tcl) on ``build/eco2/flow/6_final.odb``, which writes only under ``build/eco3``, with its own sign-off configuration, ``signoff/canceller_eco3.toml``. That configuration includes the same limits and the common include, and uses ECO 1's design description.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make eco3-breakdown`` (eco/eco3/breakdown.tcl and breakdown.py) reads sign-off's per-instance power table of the Release 1.8 run, its activity and parasitics, and the database. Sign-off gave 140.43 mW at the typical corner on the workload. That is the table's 77.43 mW and the macros' assumed 9 mW each on top. The table gives the macros 18.55 mW from their typical views, and the standard cells 58.88 mW, which split as follows.

.. list-table::
   :header-rows: 1

   * - element
     - cells
     - internal (mW)
     - switching (mW)
   * - root and taps (``clkbuf_16``, ``clkbuf_8``)
     - 149
     - 1.46
     - 4.29
   * - balancing buffers (``clkbuf_8``, 10 fF each on average)
     - 211
     - 1.46
     - 0.51
   * - leaf buffers (``clkbuf_8``)
     - 164
     - 1.17
     - 1.15
   * - gates and their copies (``sdlclkp_4``)
     - 30 and 1,152
     - 0.10 and 5.07
     - 0.03 and 1.86
   * - ``hclk`` tree
     - 5
     - 0.05
     - 0.06
   * - flops (``sdfxtp``, ``sdfrtp`` and ``sdfstp``), clock pin and data together
     - 6,234
     - 13.54
     - 2.07
   * - other data cells
     - 37,781
     - 8.27
     - 17.71

The clock network is 17.20 mW, as sign-off's clock power. The table counts a net's switching with the cell that drives it, so the registers' clock pins switch in the leaf drivers' figures, and their internal power lies in the flops' own figures. The gate copies draw 4.4 uW each, almost all of it in the clock pin, which takes a full clock edge in every cycle whatever the enable. Their output nets switch at the enable's duty, about 1 for the lanes' datapath gates and the basis pipeline, 0.12 for most others and 0 for the delay search in the workload. The gate copies are cut by load, not count, and drive 4.2 registers on average, with loads from 2 to 33 fF. The balancing buffers are ``clkbuf_8`` cells that drive one tap's input and about 20 um of wire, so most of their power is their own internal power. Most of the data side's combinational cells have 0.5 to 2 ns of setup slack at the slow corner, and 11,500 of them 2 ns or more.

Measures
~~~~~~~~

Each measure is a step of the ECO stage, routed, extracted and timed before the next. The estimates take each cell's internal power from the power table and scale it by the ratio of the two masters' internal energy per transition in the typical Liberty, summed over its arcs at the middle input slew and the table's smallest load (eco/eco3/cell_energy.py). The ratio leaves out the smaller input pins that the cell's driver then sees, which makes a buffer's estimate low. It weighs every arc alike, though, whatever its activity: for a gate copy whose enable never rises (the delay search's) it over-states the saving, since only the clock pin draws power there and that pin's energy is the same in both sizes, and for an enabled copy it under-states it. In a trial sign-off of all three measures below, the estimate of 2.23 mW met a measured 2.78 mW.

1. Merging copies of one gate. Copies with the same enable, test enable and tap net are grouped, since those are what makes them copies of one gate on one branch of the tree. Within a group, the two whose joint cluster has the least estimated load merge first, while that load stays within the gate's aim of 30 fF (the flow's leaf load model of 2 fF a pin and 0.25 fF a micron of wire). The copy with more registers stays and the other's registers move to it. A copy whose registers lie within 0.2 ns of a setup miss or 0.1 ns of a hold miss stays as it is. Each removed copy saves its own internal power and its clock pin on the tap's net, 4.3 fF switching every cycle (1.1 uW). The stage finds 63 merges (13 copies stay for their registers' slack), for 0.38 mW; 138 registers move.
2. Smaller clock cells. Every balancing buffer, leaf buffer and gate copy, found by what its net drives, steps down to the smallest of ``clkbuf_2`` and ``clkbuf_4``, or ``sdlclkp_1`` and ``sdlclkp_2``, that keeps the arrival at the pins that it drives within 0.02 ns at both corners and its output slew under the leaf aim less 0.02 ns at the slow corner, or at its old slew. Where its registers hold the tree's earliest or latest arrival, within 0.05 ns, the step may not move them outwards. A light load is what allows it: a balancing buffer drives about 10 fF, where a ``clkbuf_2`` mostly keeps the arrival within the window, and a ``clkbuf_2`` takes 30% of a ``clkbuf_8``'s internal energy. The stage steps down 194 balancing buffers, 26 leaf buffers and 593 gate copies, for 0.90, 0.11 and 0.49 mW.
3. Smaller data cells. A data cell steps one drive size down within its family where every pin of it has 1.0 ns of setup slack or more at the slow corner, largest estimate first. The smaller cells step down together, and those that end below 0.6 ns of slack, or above 0.6 ns of output slew (the design's 0.75 ns limit less the repair's 20% margin), go back, round by round. Cells on clock nets or at macro pins, clock cells, ties, fill, taps and diodes stay. The smaller cell keeps the old origin, so it may not be wider, and it may not be ``and2_0``, which needs a clear site of its own against npc.2. Of 10,542 cells with a smaller size, 5,371 have the slack, 3,679 keep the smaller size, and they are estimated at 0.35 mW, most of it in inverters, buffers, full adders and 249 flops. This measure is weighed and left out of the release, for its route. Its 3,679 cells touch 9,026 nets, and their incremental global route left 23 to 28 tracks of overflow in each of four trials, over the plan's zero, in gcells that the Release 1.8 route had filled. Its detours also took two ``buf_1`` in place of ``buf_2`` to 0.815 and 0.752 ns of slew at sign-off, over the 0.75 ns limit, which a round that returns such cells to their old size after the route now catches. In the trial sign-off the resized cells' own power fell by 0.41 mW. Only 359 of the cells keep every pin's via landing inside their new pin, so a route of the nets whose pins move would still take some 6,000 nets; that, or steps in small batches away from the full gcells, is for a later ECO. The stage keeps the measure, which ``ECO3_MEASURES`` can name.

The estimate of the two measures in the release is 1.88 mW (0.38 and 1.49), so the goal is a sign-off power of at most 138.55 mW (140.43 less 1.88).

Measures left out, each under 0.3 mW:

* Removing balancing buffers that changed loads no longer need. A buffer is needed while its tap would otherwise come 0.15 ns early, and the merges move the tree's arrivals by about 0.015 ns (the stage's latest sink moves from 2.970 to 2.985 ns), so none becomes free: 0 mW. A removed buffer would save 9.3 uW.
* Smaller taps. The taps drive 100 to 300 fF of long trunk, and the tree builder already stepped the last taps under 150 fF down to ``clkbuf_8``. A step of the 42 ``clkbuf_16`` taps to ``clkbuf_8`` would save about 0.3 mW but moves the arrival of 40 to 1,500 registers each by more than the balancing window, so it is a new tree, not an ECO.
* The ``hclk`` tree, 0.10 mW in all.
* The gate copies of the delay search, which never enables in the workload, draw 0.58 mW in their clock pins. Only fewer copies cut that, which measure 1 does where loads allow.

Risks and how the stage holds them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage reads its own extraction at both corners after each measure and stops when a limit that the measure puts at risk breaks. On the start database the stage reads setup 0.21 ns below sign-off's figure and the skew 0.026 ns below the clock report's, so its bounds allow for those gaps.

.. list-table::
   :header-rows: 1

   * - limit
     - put at risk by
     - start (sign-off, Release 1.8)
     - the stage's bound
   * - leaf slew at the slow corner (aim 0.22 ns), and 150 ps at every register clock pin at the typical corner (the clock cells' ratio of typical to slow slew is about 0.6)
     - larger merged clusters, smaller gates and leaf buffers
     - 0.196 ns at ss, 0.118 ns at tt (breakdown)
     - no new register or macro clock pin over 0.22 ns at ss; the other pins of the tree, on the taps' long nets (up to 0.48 ns already), under 0.6 ns
   * - insertion, 3.5 ns at every flop and macro clock pin
     - later merged clusters, slower clock cells
     - 2.920 ns at ss
     - 3.5 ns, derated
   * - skew, 0.6 ns (the plan's budget 0.5 ns)
     - both measures
     - 0.420 ns at ss
     - 0.43 ns in the stage's extraction, which read 0.027 ns below the clock report on the start and 0.057 ns below it after the trial
   * - hold at the fast corner
     - later capture clocks of moved registers and smaller clock cells
     - +0.073 ns
     - 0.01 ns, since the stage reads hold about 6 ps above sign-off; the merges skip registers under 0.1 ns of hold slack
   * - setup at the slow corner
     - moved clock arrivals
     - +0.236 ns
     - at most 0.1 ns below the start, in the stage's extraction
   * - slew, load and fanout limits of the data cells
     - rerouted nets
     - none over
     - no pin over a limit that was not over at the start
   * - clear sites, reserved met4 tracks, trunk rule
     - resized cells, rerouted nets
     - 0 violations
     - resized cells keep their place and never widen; each route holds trunk nets to met3 and met4 with their rule and runs the flow's trunk access and spacing rounds; the compliance report on the result
   * - the ECO routes' congestion
     - about 1,670 nets routed again
     - overflow 0
     - each incremental global route's overflow held to the plan's zero before detailed routing

The goals in the configuration follow from the estimate: at most 20 cells added (antenna repair's diodes and repeaters on the rerouted nets; sign-off counts the repeaters), 63 removed, 813 resized, 0 moved, 2,400 nets routed again, and at most 138.55 mW. The two measures touch 1,520 nets, and the trunk access and spacing rounds route again the nets whose metal runs near a trunk's new wire. A trial of the stage with a partial sign-off run counted 2,293 nets routed again, where a first goal of 1,800, with few such neighbours, was missed.

Steps
~~~~~

1. The power table and the Liberty energies are read, and the stage stops if a cell of the database is missing from the table. The fill cells are taken out, the start database is extracted at both corners and its timing state recorded.
2. For each measure in turn: an incremental global route starts, the measure edits the database and prints each change with its estimate, every net that gained or lost a pin or whose cell changed master loses its wires, and the global route ends. The stage stops on any overflow. The detailed route, antenna repair, trunk pin access and trunk spacing rounds run as in the route stage with every start cell locked. The layout is extracted again and held to the limits above.
3. A smaller cell keeps the lower left corner of its place, which the database would otherwise move for a mirrored cell. A removed copy's sites, and the sites that smaller cells free, take fill as the flow fills them, and new cells (antenna diodes) take free sites found by legalization with every start cell locked.
4. The stage counts cells added, removed, resized and moved against the start, stops if a start cell moved, and writes the database, DEF and netlist.

``make signoff`` runs ``make eco3-signoff`` last: the ECO stage, the GDS, the sign-off command with the ECO 3 configuration, and the project's checks on the ECO 3 database. Those are the clock report at every corner and mode, the slew at every pin of both clock trees at every corner and mode (``make eco3-tree-slew``, which holds every pin to 0.75 ns and the register and macro clock pins to 150 ps at the typical corner), the compliance report, the scan shift of the eight chains, the four-state run, the ECO routes' overflow, the breakdown of the ECO 3 run, the power and drop figures of both runs side by side (``make eco3-figures``), and the proof of the ECO 3 netlist against the Release 1.8 netlist with registers paired by name and every clock gate taken as its registers' load enable, as the second step of the flow's proof does. A merged copy then leaves its registers on another copy with the same enable, which the proof accepts, and a copy moved to another enable fails it.

A new leaf level
~~~~~~~~~~~~~~~~

The leaf level itself spends most of what the gates draw. A later revision could put the gates above the last taps: each gate once for each last tap that serves its registers, about 360 cells in place of 1,182, driving a gated tap and ``clkbuf`` leaf buffers behind it, which switch only at the enable's duty. The tree keeps its five levels, since the gate takes the last tap's place. By the breakdown, the gate cells would fall from 5.2 to about 1.6 mW, the taps' nets would lose about 3.5 pF of gate clock pins (0.9 mW), and the gated buffers would draw about 1.3 mW at the sinks' mean enable duty of 0.44, for a saving of about 3 mW. The wire from the last taps to today's copies would then switch at the enables' duty too, which that figure leaves out. It is a figure for a later revision and is built nowhere in this release. Its risks are a new balance of gated against free branches, and the gating check at each gate, whose clock then arrives one level earlier.

Functional ECO 4
----------------

Release 1.10 mends the update rule on the signed-off Release 1.9 database. A lane used to start a sample's reads only when that sample took ``ENABLE`` = 1, and the update of sample n rides on the reads of sample n + 2. When firmware cleared ``ENABLE`` while adapting, the two samples after the last one with ``ENABLE`` = 1 ran no reads, and the updates of the last two samples that took ``ENABLE`` = ``ADAPT`` = 1 were dropped, although the interface specification (Update) applies them. The 63-cycle hold of the lane's datapath clock gate already covers those updates, whose last write comes in cycle 44 of their sample, and the error unit already counts them in ``STATUS.DRAINED``. Only the read schedule missed them.

In the RTL each lane keeps the ``ENABLE`` of the last two samples in ``enable_history_reg``, loaded at the window move, and the read schedule starts when ``lane_enable`` or its bit 1 is set. The samples with ``ENABLE`` = 0 whose reads now run still give y(n) = 0, since the error unit zeroes their lane sums, and the firmware write rule of Where requests meet holds, because port 1 reads as it does with ``ENABLE`` = 1 and a firmware write waits for a read of its word as before. The read assertions follow the new start, and a new one checks that no read starts when neither sample took ``ENABLE`` = 1. No other place lets a later sample's ``ENABLE`` stop an earlier update: the error unit takes ``ENABLE`` and ``ADAPT`` once per sample, the tap window's clock runs at every window move, and the datapath gate stays open for 63 cycles after ``ENABLE`` falls, which is past cycle 75 of the last sample that took ``ENABLE`` = 1 and well past its last write in cycle 44.

The history runs on the ungated clock with a load enable, although synthesis could have put it on the window's gated clock. The window clock's copies sit with the tap window in the strip, several hundred um from the read schedule at the coefficient macro, and a flop there would have hung a long wire on a leaf net of the clock tree. On the ungated clock the flops share the clock leaf, reset and scan enable of the lane's ``read_active_reg``.

The frozen sources and ECO 1's patches stay as they are. ECO 4 is a set of patches in eco/eco4/ that ``make eco4-source`` applies after ECO 1's to a copy under ``build/eco4/src``: the RTL change, the model's new case and the bench's report of the CONTROL writes. The ECO is a stage of its own on ``build/eco3/flow/6_final.odb`` (``make eco4``, eco/eco4/eco.tcl), which writes only under ``build/eco4``, with its own sign-off configuration, ``signoff/canceller_eco4.toml``, which includes the same limits.

Cells
~~~~~

Synthesis of the patched RTL builds the read schedule's next-state logic anew, so the stage does not copy cones as ECO 1 did. It inserts the change by hand and lets the proof show that the result is the patched netlist's function. In each lane the history is two scan flops (``sdfrtp_1``, named as synthesis names them) with a ``mux2_1`` each that holds the flop between window moves, and an ``or2_1`` takes the place of ``lane_enable`` at its only load in the read schedule, beside the flop's scan output, which stays.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - goal in the configuration
   * - cells added
     - 6 flops, 6 muxes and 3 OR gates, and a few repair buffers if the new nets need them
     - at most 20
   * - cells removed, moved, resized
     - none
     - 0 each
   * - nets routed again
     - about 32 nets of the new cells, their clock leaves, reset and scan enable nets and scan stitches, and as many neighbours as the router moves
     - at most 100

Steps
~~~~~

1. The fill cells are taken out and an incremental global route starts.
2. For each lane the stage finds the ``lane_enable`` flop and its loads other than scan inputs, and stops if a load is a repeater. The new cells start at the middle of that flop and its load. The hold muxes take the window move from the copy of ``window_shift_reg`` (the net itself or a repeater's) with a load nearest to that point.
3. The flops take the clock leaf, reset and scan enable nets of the lane's ``read_active_reg``, so the clock tree gains sinks and no cell. Legalization puts the new cells on the nearest free sites with every start cell locked.
4. Each lane's two flops form one scan segment, the second flop's scan input being the first's output. The segment goes into a chain ahead of a flop on the same clock leaf where it adds the least scan wire, among places whose feeding flop has 1 ns of setup slack or more, since the scan wire loads that flop's output. The ECO writes its chain table with each chain two flops longer.
5. Design repair and hold repair run with every start cell and net held, so they act on the nets that the stage made alone, and the stage stops if a repair cell lands on a start net.
6. Every net that gained or lost a pin loses its wires, the global route ends and its overflow is reported against the plan's zero, and detailed routing with antenna repair, trunk pin access and trunk spacing follows with the start cells locked.
7. The layout is extracted at both corners and its timing, limits and clock tree reported. Fill goes back in, the stage stops if a start cell moved or was removed, and the database, DEF and netlist are written.

``make signoff`` runs ``make eco4-signoff`` last: the patched copy and its synthesis, the ECO stage, the GDS, the sign-off command with the ECO 4 configuration, and the project's checks on the ECO 4 database (clock report, slew at every pin of both clock trees, compliance, scan shift, four-state runs, the ECO route's overflow). The proof runs in two steps, as for ECO 1: the synthesized netlist of the copy patched by both ECOs against that copy's RTL, and the ECO 4 netlist against it with registers paired by name, clock gates as enables and ``scan_en`` held at 0.

Tests
~~~~~

The bench keeps its twelve runs. The run of ``strobes`` plays the new case ``enable_clear`` after both resets. It writes ``CONTROL`` = 2 and ``CONTROL`` = 0 in traffic while adapting, each issued at every cycle of a slot, then reads the coefficients of every lane after ten slots and checks the cleaned samples after ``ENABLE`` returns, and ends with clears and sets of ``ENABLE`` at random cycles in another profile. The model applies every update two samples on whatever ``ENABLE`` those samples took, and the case's generator checks that in each outcome every update that a later ``ENABLE`` = 0 puts at risk changes words in all three lanes. The sign-off configuration lists five faults in the changed logic, each of which the bench must fail: the reads following the sample's own ``ENABLE`` as before, the history taken one sample back, never loaded, loaded every cycle, and ANDed in place of ORed.
