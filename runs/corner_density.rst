Corner block density ceiling
============================

The CI run of the full RTL after the scan-output gate failed the floorplan target check on
three corner blocks, at 60.0% (south-west), 60.9% (north-west) and 60.9% (south-east) with
padding, against the plan's 60%. The lane tiles sat at 52.6% to 54.7%. The corner blocks lie
beside the history macros' ports and the pins, and the timing-driven placer pulls lane logic
into them. Placed slow-corner WNS was -0.159 ns (ideal clocks).

A lower target density for the whole core did not help: at 0.52 in place of 0.56 the corners
rose to 62.3% to 65.5%, because the placer spreads the tiles and still packs the corners.

The fix is a partial placement blockage over each corner block with a density ceiling, held
during global placement only (taps lie under it, so detailed placement must not see it).
The ceiling is not a plain density: with 50% the corners fell to about 40% and the tiles
rose to 70%, so we ran a few ceilings on the same netlist and read the regions.

.. list-table::
   :header-rows: 1

   * - ceiling (%)
     - lane tiles, padded (%)
     - corner blocks, padded (%)
     - placed WNS (ns)
   * - none
     - 52.6 to 54.7
     - 59.4 to 60.9
     - -0.159
   * - 50
     - 62.9 to 69.8
     - 41.0 to 42.9
     - (global placement -6.0)
   * - 60
     - 60.9 to 64.8
     - 45.7 to 46.8
     - -0.252
   * - 66
     - 59.6 to 62.9
     - 48.7 to 49.6
     - -0.063
   * - 74
     - 53.6 to 58.6
     - 54.1 to 55.0
     - -0.594
   * - 77
     - 54.7 to 60.3
     - 54.5 to 55.4
     - -0.237
   * - 80
     - 51.6 to 56.0
     - 56.7 to 59.0
     - -0.075

We kept 80%. Every region is under 60% and placed WNS is the best of the set. The results
move by a point or two between nearby ceilings, so the margin to 60% is small, and a netlist
change can push a region over. The check in CI then fails, which is what it is for. Timing is
estimated with ideal clocks and the SRAMs' typical-only view.
