First netlist of the full RTL
=============================

The first synthesis of the full RTL (35,639 cells, three lanes, seven macros) went through
the flow to detailed placement with the functional constraints, unchanged scripts and six
threads: ``make place placed-checks check-targets``. Every placed check and target check
passed. No constraint was unmatched and no endpoint unconstrained. Scan swap replaced
6,227 flops (4,453 ``dfxtp``, 1,737 ``dfrtp``, 37 ``dfstp``), and the stitch made seven clk
chains of 877 flops and one hclk chain of 88.

The whole run took 1 min 41 s. Global placement took 10 s and the trial global route 8 s,
and every other stage one or two seconds.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - global placement
     - -0.362
     - -0.568
     - -0.136
   * - repair and detailed placement
     - -0.081
     - -0.086
     - 0.056

The clocks are ideal and the SRAMs typical-only, so these are estimates. The placed WNS is
within the -0.61 ns allowed before the first full layout pass. The worst path runs from
``u_history_ring.aligned_bypass`` through 32 cells, two of them full adders, to
``u_basis_generator.low_product_i_reg[19]``, so logic depth rather than wire sets it.
Timing-driven global placement added 11.4% to the cell area in buffers and sizes, and
repair 380 buffers.

Density
-------

After global placement, with padding:

.. list-table::
   :header-rows: 1

   * - Region
     - Density
     - With padding
   * - lane tile 1
     - 47.6%
     - 51.7%
   * - lane tile 2
     - 48.6%
     - 52.8%
   * - lane tile 3
     - 52.4%
     - 57.1%
   * - south-west block
     - 52.9%
     - 57.9%
   * - north-west block
     - 54.0%
     - 59.2%
   * - south-east block
     - 54.5%
     - 59.2%
   * - north-east block
     - 52.8%
     - 58.1%

Every region is under 60%, but two corner blocks are within a point of it. The netlist's
cells without taps fill 48.5% of the rows, against the 46% that the outline was sized for.

Congestion
----------

The trial global route overflowed by 24,186 tracks with the planned capacity reserve
(0.45, 0.35, 0.1 and 0.1 on met1 to met4). 8.8% of the die is above 100%, and the tightest
spot, at 154%, is at the south-west corner of the last coefficient macro. By place, 54% of
the overflow is in the south strip, 23% in the north strip and 18% in the gaps of the
coefficient row. It is mostly horizontal, on met1.

.. list-table::
   :header-rows: 1

   * - Capacity reserve (met1, met2, met3, met4)
     - Overflow (tracks)
   * - 0.45, 0.35, 0.1, 0.1
     - 24,186
   * - 0.2 on every layer
     - 10,736
   * - none
     - 2

The raw capacity suffices, but not with the reserve that flat SRAM blocks have needed for
detailed routing. We also placed the netlist in a larger 1.3:1 outline, 2,015.72 x
1,550.40 um (core 1,995.48 x 1,528.64 um, strips of 148 um), to see whether area alone
helps. Overflow fell only to 18,959 tracks (6.5% of the die above 100%), and WNS went to
-0.712 ns on the longer wires, so we kept the plan's outline. The strips between the macro
rows are the design's routing limit, and the next runs should work on what crosses them.
