First clock tree
================

The clock stage built the trees on the placement of `Routing strips <routing_strips.rst>`_,
then read the constraints again with propagated clocks and repaired setup and hold with a
0.15 ns hold margin. Figures are at the slow corner with placement parasitics, the 5%
late derate in, and the SRAMs' typical-only views, so they are estimates.

The builder of the router made the tree from ``clk`` at the middle of the south edge. Trunk
nets, those that reach no register or macro clock pin (170 nets), carry a rule of double
spacing and are held to met3 and met4. The 442 leaf nets are free. All ten macro clock
pins in use are sinks; the four tied port-1 clocks of the history macros are not clocked.
Before the tree, each of the 30 clock gates was moved to the middle of its registers,
since placement had left gates far from them (all three lanes' datapath gates sat in the
south-east block).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion (ns)
     - Skew (ns)
     - Limit
   * - ``clk``
     - 6,149
     - 3.283 to 3.588
     - 0.304
     - 3.5 insertion, 0.6 skew
   * - ``hclk``
     - 88
     - 0.737 to 0.740
     - 0.002
     -

The macro clock pins arrive at 3.283 to 3.516 ns. After repair, setup slack is 0.406 ns
and hold slack 0.160 ns in the functional mode. The tree has 580 buffers and inverters, 9
to 11 levels deep, and 128.9 mm of wire; the stage takes 8 s on six threads.

Inverters among the tree cells took about half a nanosecond off a tree of buffers alone
(3.31 to 3.58 ns against 3.97 to 4.17 ns on an earlier placement). The tree still misses the insertion limit by
0.09 ns, and on earlier placements global-route parasitics added about 0.2 ns more. The
same settings on other placements gave 3.7 to 5.0 ns, so the figure is not yet held by the
method. The builder makes a binary tree
and balances every register to the gated ones, which sit 1.2 to 1.4 ns below their gates.
The plan's own structure, a hand-placed trunk up the central channel with spines along the
strips and the gates hung high on it, is the next step and has not been built.
