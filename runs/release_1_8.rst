Release 1.8
===========

Release 1.8 is metal-only ECO 2 on the signed-off Release 1.7 database. It mends two weaknesses of the power grid that the design review lists as T51 and T55. The clock channel's rows, which hold the clock root and four clock gates, were fed only by two 0.8 um met4 repair straps with no via to met5, and a VPWR strap in lane 2's east halo ran 519 um past its last row and took two met4 tracks from the corner beside lane 2. No cell is added, removed, resized or moved, the base layers stay, and only met4 and via4 supply metal and the three signal nets that it displaces change. rtl/, tb/, model/, constraints/, flow/ and eco/eco1/ are those of Release 1.7, and ``make`` still builds the Release 1.6 and Release 1.7 final DEFs (SHA-256 49bbf566... and f58b6003...), which ``signoff/canceller.toml`` and ``signoff/canceller_eco1.toml`` still sign off. The ECO is a stage of its own on the routed Release 1.7 database, with its own sign-off configuration, ``signoff/canceller_eco2.toml`` (design plan, Power grid and Metal-only ECO 2).

The change
----------

``make eco2`` runs eco/eco2/eco.tcl on ``build/eco1/flow/6_final.odb`` and writes only under ``build/eco2/flow``, in 11 s in the release run. Its report (``reports/eco2.rpt``) reads::

    via4: cut 0.80 um at a 1.60 um pitch, enclosure 0.19 um in met4 and 0.31 um in met5, so a strap takes one at 1.18 um of met4
    strap check on the start database: 3 strap(s) break a rule: {VGND 928.74} {VPWR 1741.56} {VPWR 926.90} (report eco2.start_straps.rpt)
    VPWR strap 926.500 to 927.300 um (y 13.360 to 712.880) becomes 926.310 to 927.490 um
    VGND strap 928.340 to 929.140 um (y 10.640 to 712.880) becomes 927.960 to 929.140 um
    VPWR strap at 926.900 um: 26 via4 arrays to met5
    VGND strap at 928.550 um: 26 via4 arrays to met5
    VPWR strap at 1741.560 um: cut from y 1430.500 to 911.440 um at its last row's rail (38 rows), 19 via4 arrays above removed
    3 net(s) displaced by the new metal: net3973 net5437 net8309
    global route overflow: 0 tracks
    antenna check: 0 net(s) in violation
    cells: none added, removed, resized or moved
    strap check on the ECO database: 0 strap(s) break a rule (report eco2.straps.rpt)

The VPWR strap keeps its centre. The VGND strap keeps its east edge, 0.37 um from the reserved track at 929.66 um, and widens west. Each crossing with a met5 strap of the strap's own net has a column of cuts: two under a regular 3.2 um strap, one under a reversed 1.6 um strap, and one where the VPWR met5 strap at y 712.06 um runs past the VPWR strap's end. The three displaced nets had met4 on the track at 927.82 um, which the wider straps cover or come within 0.18 um of. The detailed router routed them again with every other wire loaded, with 0 violations, and held its antenna cure to metal. The final DEF is d31c347f..., the same on 4 and 8 threads.

.. image:: ../doc/channel_1_7.png
   :width: 320
   :alt: supply metal at the clock root in Release 1.7

.. image:: ../doc/channel_1_8.png
   :width: 320
   :alt: supply metal at the clock root in Release 1.8

The pictures (``make eco2-picture``) show the supply metal at the clock root, 20 um square, in Release 1.7 and in Release 1.8: the two repair straps (upright) under the met5 straps, with the new via4 arrays at the crossings of their own net.

The strap check
---------------

The stage starts and ends with a check of every met4 strap of both supply nets (eco/eco2/strap_check.tcl). A strap must have a via4 of its own net on it that lands on that net's met5, a full via stack to a met1 rail of its own net, a via4 at every crossing with its net's met5 whose overlap holds one, and no end more than 30 um past its outermost row. Three straps in bank halos are listed as kept (design plan, Power grid). On the Release 1.7 database it stops on three straps, and on the ECO 2 database it passes 27 of 27:

.. code-block:: text

    net            x  width         y0         y1  rows  met5 crossing   low_run  high_run  verdict
    VPWR     926.900  0.800     13.360    712.880   129     0      0/0      0.24      2.96  FAIL no via to met5
    VPWR    1741.560  1.600    709.680   1430.500    38    27     0/27      0.24    519.30  FAIL runs 519.30 um above its rows
    VGND     928.740  0.800     10.640    712.880   130     0      0/0      0.24      0.24  FAIL no via to met5

    after the ECO:
    VPWR     926.900  1.180     13.360    712.880   129    26     0/26      0.24      2.96  pass
    VPWR    1741.560  1.600    709.680    911.440    38     8      0/8       0.24      0.24  pass
    VGND     928.550  1.180     10.640    712.880   130    26     0/26      0.24      0.24  pass

The first version of the check measured a strap's run past its last via of any kind. Met5 straps cross every 27.78 um, so it passed the halo strap, and it stopped on the Release 1.7 database on the two repair straps alone. The review showed that and four more gaps (design review, T71), and the check now joins a net's met4 into pieces, counts a via only where its cut lies on the piece, asks for a full stack on a rail and a via4 on its own net's met5, and measures the run past the outermost row.

What failed on the way
----------------------

* The first sign-off of the ECO configuration listed met5 in ``[frozen] layers``, as the change leaves every met5 shape as it was. The frozen check failed on met5 at the new via4 arrays: it counts a via on every layer that it joins. The rerouted nets also change li1 to met4 through their pin vias, so the table holds no layer, and the project's own XOR of the two GDS files shows the met5 mask unchanged (below).
* The first trial put the VGND strap at 928.03 to 929.21 um, exactly the met4 spacing from the reserved wire at 929.66 um. It passed sign-off (all checks but the record), and the review asked for the margin of Release 1.7 back (T73).
* The displaced-net search read a wire's bounding box through a call that OpenROAD answers in another form than the router used here (T72). It now reads every net's shapes, and the stage still takes under 20 s.
* The first working-tree sign-off ended in ERROR on the record check, since ``runs/signoff.csv`` had no row for the new configuration. A run with ``--record`` wrote it.
* The first release run, of commit dd393ee, signed off all three configurations (SIGNOFF PASS with 28, 30 and 29 checks) and passed the clock report, compliance and scan shift on the ECO 2 database, but its four-state check of the ECO 2 netlist then began to rebuild ``build/syn`` from the patched RTL and the flow after it, and was stopped. That check names the netlist with ECO 1's design description, and the netlist's rule led back through the ECO stages to the synthesis of that description, which the clean checkout's newer patched sources made out of date. In the working tree the sources were older, so it had not shown. The netlist now has no rule, as ECO 1's has none, and the release run is that of commit 09cd99d.
* A make call with another thread count rebuilt every stage from synthesis in place, since the stages' stamps hold the count. It gave the same final DEFs on 4 threads as on 8, for Release 1.6, Release 1.7 and ECO 2.

Before and after
----------------

Both columns come from the release run, a clean checkout of commit 09cd99d with an empty ``build/`` and ``HOME`` (``make signoff SIGNOFF_ARGS=--record``), which rebuilt Release 1.6 and Release 1.7 and then ran the ECO. The drop figures are those of ``make eco2-figures``, read from sign-off's ``ir/VPWR.voltage.csv``, ``ir/VGND.voltage.csv`` and the current files.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.7
     - Release 1.8 (ECO 2)
   * - final DEF (SHA-256)
     - f58b6003...
     - d31c347f..., the same on 4 and 8 threads
   * - sign-off command
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks (no faults listed, the lock check not applicable in a clone)
   * - cells added, removed, resized, moved; nets routed again
     - 55, 26, 0, 0; 141
     - 0, 0, 0, 0; 5 (the three displaced nets, VPWR and VGND)
   * - static drop, worst of both nets
     - 12.36 mV (0.686%) on VGND
     - 12.33 mV (0.685%) on VGND
   * - worst drop on VPWR
     - 12.07 mV
     - 12.12 mV
   * - drop at ``clk_root``, VPWR and VGND
     - 8.71 and 9.17 mV
     - 5.30 and 5.61 mV
   * - drop at the four clock gates of the channel, VPWR
     - 7.86, 7.78, 6.11 and 6.93 mV
     - 1.06, 0.86, 5.13 and 0.90 mV
   * - drop at the four clock gates of the channel, VGND
     - 8.32, 8.24, 6.57 and 7.40 mV
     - 1.08, 0.86, 5.14 and 0.88 mV
   * - drop at lane 2's macro, VPWR and VGND
     - 7.66 and 8.15 mV
     - 9.03 and 8.13 mV
   * - worst drop of the cells east of lane 2, VPWR and VGND
     - 2.22 and 2.92 mV
     - 2.21 and 2.91 mV
   * - largest current in the VPWR repair strap, met4 and via4
     - 0.068 mA, no via4
     - 1.314 mA and 1.314 mA
   * - largest current in the VGND repair strap, met4 and via4
     - 0.069 mA, no via4
     - 1.493 mA and 1.492 mA
   * - largest current in the cut VPWR strap at 1,741.56 um, met4 and via4
     - 1.020 mA and 1.578 mA
     - 0.088 mA and 0.122 mA
   * - setup slack (ss), hold slack (ff)
     - +0.237 ns, +0.073 ns
     - +0.236 ns, +0.073 ns
   * - ``clk`` insertion at ss, skew
     - 2.501 to 2.921 ns, 0.420 ns
     - 2.500 to 2.920 ns, 0.420 ns
   * - router tracks at lane 2's north-east corner, second gcell edge of the east side
     - 14 of 14 used, 14 tracks
     - 14 used, 16 tracks
   * - compliance report
     - 0 violations
     - 0 violations, the trunks' spacing from supply and the reserved tracks included
   * - netlist
     - ``build/eco1/flow/final.v``
     - the same file byte for byte
   * - GDS layers against Release 1.7 (XOR)
     -
     - met5 and li1 the same; met4 904 um² gone and 584 um² new, via4 36 cuts gone and 101 new; mcon to via3 changed by the three rerouted nets

The clock root reads 5.30 and 5.61 mV, at the top of the 3 to 5 mV that the plan estimated from the columns beside the banks. It stands at y 43.5 um near the south edge, where the mesh itself reads up to about 5 mV, and it draws more than the gates. Three of the four gates read under 1.1 mV, and the fourth, at y 701.76 um under the strip, reads what the strip does. The new straps now carry mesh current between met5 straps, up to 1.49 mA through a via4 array at the lowest crossing, against the technology LEF's 2.49 mA for each cut. The cut strap had joined the VPWR met5 straps over lane 2, so lane 2's macro reads 1.37 mV more on VPWR (9.03 mV), and the block's worst VPWR figure rises by 0.05 mV. The block's worst drop stays on VGND under lane 1 and falls slightly.

The release run took 4,375 s for ``make signoff``. ``make views`` then wrote the views from the ECO 2 database (78 s), ``make views-compare`` gave the table of the integration notes within 1 ps of Release 1.7's run (57 s), the same run wrote Release 1.7's views from its own database (73 s), and ``make eco2-views-compare`` found the abstract and the pin list byte for byte those of Release 1.7. ``make eco2-layers-selftest`` failed the layer check on via4, which the ECO changed, as it must.

Track count at lane 2's corner (``make eco2-track-count``), the east side's vertical edges from the macro's top row: the second gcell edge, where the strap stood, has 16 tracks again::

    lane 2   east  1731.9-1773.3         96    91 14/14 14/14 18/18 16/16 17/18 12/16    (Release 1.7)
    lane 2   east  1731.9-1773.3         98    91 14/14 14/16 18/18 16/16 17/18 12/16    (Release 1.8)

Not checked
-----------

* The three other straps that run far past their rows in bank halos (VPWR at 913.56 and 1,907.16 um, VGND at 954.96 um) are kept and listed in the strap check. Cutting them would free met4 beside the clock channel and bank 3.
* The ECO changes no logic, so its configuration runs the sign-off bench, coverage, mutants and gate-level runs of ECO 1's patched copy again, and lists no fault. Its netlist is compared with Release 1.7's byte for byte rather than proved.
* Every SRAM figure, drop included, rests on the macros' typical-only views. The lock check is not applicable in a clone.
