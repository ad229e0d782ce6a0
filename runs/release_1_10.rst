Release 1.10
============

Release 1.10 is functional ECO 4 on the signed-off Release 1.9 database. Firmware that cleared ``ENABLE`` while adapting lost the coefficient updates of the last two samples that took ``ENABLE`` = ``ADAPT`` = 1, which the interface specification (Update) applies. The lane now runs a sample's reads when that sample or the one two before it took ``ENABLE`` = 1. The frozen design and ECO 1's patches are untouched, ``make`` still builds the Release 1.6 to 1.9 final DEFs, and their configurations still sign them off. The change is a set of patches in eco/eco4/, and the ECO is a stage of its own on ``build/eco3/flow/6_final.odb`` with its own sign-off configuration, ``signoff/canceller_eco4.toml`` (design plan, Functional ECO 4).

The defect
----------

A lane started a sample's port-1 reads at the window move only when the sample took ``ENABLE`` = 1 (``read_next_active = lane_enable``), and the update of sample n is formed behind the read for sample n + 2 (``partial_update_reg <= operand_valid_reg && step_update_reg``). With a write of ``CONTROL`` = 2 or 0 that samples m on take, the reads of m and m + 1 never ran, so the updates of m - 2 and m - 1 were dropped, although the error unit had counted them in ``STATUS.DRAINED`` and the datapath clock gate's 63-cycle hold was there to let them finish. In the failing case, word 0 of profile 0 in lane 0 read 0x007a019c where the specification's arithmetic gives 0x007a01a1 at three lanes. Every other place that a later sample's ``ENABLE`` reaches was worked through and found to keep the update: the error unit takes ``ENABLE`` and ``ADAPT`` for sample n alone, the window's gated clock runs at every window move, and the datapath gate stays open past cycle 75 of the last sample that took ``ENABLE`` = 1, whose last write comes in cycle 44.

The patch
---------

In the RTL (eco/eco4/rtl.patch) each lane keeps the ``ENABLE`` of the two samples before, loaded at the window move, and the read schedule starts when either the sample's own or bit 1 is set:

.. code-block:: systemverilog

    end else if (window_shift_reg) begin
        enable_history_reg <= {enable_history_reg[0], lane_enable};
    end

    read_next_active = lane_enable || enable_history_reg[1];

The read-start assertion follows the new start, and ``read_idle`` checks that no read starts when neither sample took ``ENABLE`` = 1. The first version of the patch put the history on the window's gated clock. Its trial on the Release 1.6 database (below) showed why the second one runs on the ungated clock with a load enable.

The ECO stage
-------------

``make eco4`` runs eco/eco4/eco.tcl on ``build/eco3/flow/6_final.odb`` and writes only under ``build/eco4/flow`` (13 s in the release run). Synthesis of the patched copy (35,527 cells) restructures the read schedule's logic, so the stage inserts the change by hand and the two-step proof shows that the result has the patched netlist's function. Its report (``reports/eco4.rpt``) and the sign-off command's frozen check give:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - loads of ``lane_enable``
     - one in each lane, the ``a32o`` of the read schedule (``_36719_``, ``_62086_`` and ``_62471_``, pin B1), beside the flop's scan output, which stays
   * - new cells
     - per lane two ``sdfrtp_1`` named as synthesis names them (``enable_history_reg[0]`` and ``[1]``, ``$_DFFE_PP0P_``), a ``mux2_1`` each that holds the flop between window moves, and an ``or2_1`` at the ``a32o``'s pin; 15 in all
   * - clock, reset and scan enable
     - those of each lane's ``read_active_reg``: the leaves ``clk_leaf_56_net``, ``clk_leaf_64_net`` and ``clk_leaf_50_net``, which now drive 11 sinks each in place of 9
   * - window move
     - the copy of ``window_shift_reg`` with a load nearest the new cells: the net itself in lanes 0 and 1, a repeater's (``net636``) in lane 2
   * - placement
     - every start cell locked; three new cells legalized more than 12 rows from their start, at most 45.0 um (``enable_history_reg[1]`` of lane 0); the sign-off command reads 0 cells moved
   * - scan
     - each lane's pair as one segment: chain 2 between ``gen_lane[0].u_lane.operand_address_reg[3]`` (setup slack 10.6 ns) and ``product_address_reg[4]``, 18.1 um of scan wire added; chain 3 between ``u_basis_generator.lane_enable[1]`` and ``gen_lane[1].u_lane.read_active_reg``, 51.6 um; chain 4 between ``gen_lane[2].u_lane.access_return_reg`` and ``access_ack_reg``, 20.0 um; 6,240 scan flops on the eight chains
   * - repair of the new nets
     - no cell: design repair and hold repair found nothing to do on the nets that the stage made
   * - routing
     - 32 nets lose their wires; incremental global route with 0 overflow; detailed routing with 0 violations and no antenna violation, trunk access and spacing rounds as in the route stage
   * - timing in the stage's extraction
     - worst setup -0.012 ns and hold +0.079 ns, the figures of ECO 3's own stage on the same lane 2 update path; sign-off reads +0.232 ns
   * - sign-off figures
     - cells added 15, removed 0, resized 0, moved 0, nets routed again 38
   * - repeat
     - the same final DEF (SHA-256 2b607757...) from a run of the stage on 4 threads, in the working tree on the same start database

.. image:: ../doc/eco4_cells.png
   :width: 640
   :alt: the ECO's cells and their wires in three groups beside the coefficient macros

The picture (``make eco4-picture`` in the release run) shows the ECO's 15 cells and their 29 nets alone over the macros, in a window from x 637.0 to 1,339.62 um and y 1,286.48 to 1,441.68 um: three groups in the columns beside the coefficient macros, each by its lane's read schedule, with lane 1's macro between the first two.

What failed on the way
----------------------

Two trials ran on the Release 1.6 database, whose lanes have the same read schedule and window gates, while the chain of releases was rebuilt.

* With the history on the window's gated clock, the stage took the window gate copy nearest to the read schedule. Its registers sit with the tap window in the strip, and the flops landed some 730 um from the copy's other sinks, on a leaf net that would have run the length of the lane. The history now runs on the ungated clock beside the read schedule.
* The same trial stitched each new flop ahead of the nearest chain flop on its clock net, whatever fed that flop's scan input. One stitch hung 602 um of scan wire on a flop of lane 1's read data, another put the scan load on lane 2's ``mac_operand_reg[18]``, and the stage's extraction read -0.105 ns on that register's path to ``mac_low_q_reg[23]``; design repair added seven buffers to the scan nets. The stage now inserts each lane's pair where it adds the least scan wire, behind a flop with at least 1 ns of setup slack, and adds 18 to 52 um.
* The first ECO build of the session found no Release 1.7 netlist: the recursive synthesis call of ECO 1 took the netlist name that the top level exports and judged the Release 1.6 netlist up to date, since the patched copy had been made before it. ECO 4's rule names its netlist on the call's command line and leaves itself out of the call. ECO 1's rule is as it was, and works in a clean build, where the patched copy is always the newer.
* The first sign-off configuration named the new flops as synthesis had named them on the gated clock, and its frozen check failed on 6 added clock sinks (design review, T87).

Tests
-----

The bench keeps its twelve runs. ``+test=strobes +then=enable_clear`` plays ``strobes`` unchanged, resets both domains and plays the new case ``enable_clear`` (844 records, 1,022 events and 18 groups with 328 outcomes). After 300 samples of adaptation, 16 sub-cases write ``CONTROL`` = 2 and ``CONTROL`` = 0 in traffic, each issued at every cycle of a slot. Each pause writes ``CONTROL`` = 0, reads ``STATUS`` and the eight words of profile 0 in every lane, restores the starting words and sets ``CONTROL`` = 3. Two more sub-cases clear and set ``ENABLE`` and ``ADAPT`` at random cycles in profile 13. The case's generator checks that in every outcome each update that a later ``ENABLE`` = 0 puts at risk is applied and changes words in all three lanes (549 in all). The other cases are byte-identical under the patched model.

The five faults of the configuration each fail the bench in that run's first sub-case. ``reads_follow_enable`` takes the mend out, so it is the behaviour of Release 1.9::

    BENCH FAIL at 328021.402 ns: enable_clear sub-case 0: read of 1000 (event 58) is ffad00fd, and no outcome that the specification allows gives it (the last 1 expected ffa8012c)

``history_held`` gives the same read, ``history_one_back`` reads ffab0124, and ``history_every_cycle`` and ``history_and`` fail as well. Three of the faults change the read assertions with the logic, so that the bench's own checks must find them.

Not checked by the case: the slot phase in which each write landed, which the ports do not show, ``ENABLE`` off for a single sample, and ``STATUS.DRAINED`` while updates are in flight (design review, T90 and T91). Three mutants survive on this configuration as on every one before it (T92).

Before and after
----------------

Both columns come from the release run, a clean checkout of commit 78d9650 with an empty ``build/`` and ``HOME`` (``make signoff SIGNOFF_ARGS=--record``, 8,689 s), which rebuilt Release 1.6 to Release 1.9 with their final DEFs unchanged and then ran ECO 4. The stage's report above is that run's, and the same as the working tree's.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.9 (ECO 3)
     - Release 1.10 (ECO 4)
   * - final DEF (SHA-256)
     - 00ce1a14...
     - 2b607757..., the same on 4 and 8 threads
   * - sign-off command
     - SIGNOFF PASS, 29 checks in a clone
     - SIGNOFF PASS, 30 checks in a clone (faults added)
   * - synthesized cells (``files.synth``)
     - 35,298 (ECO 1's patched copy)
     - 35,527 (the copy patched by ECO 1 and ECO 4)
   * - wire length
     - 2,361,006 um
     - 2,362,128 um
   * - placed cells (macros, fill and taps aside), cell area
     - 45,698, 490,634 um²
     - 45,713, 490,908 um²
   * - setup slack (ss), hold slack (ff)
     - +0.232 ns, +0.073 ns
     - +0.232 ns, +0.073 ns
   * - clock report, ss
     - 2.488 to 2.956 ns, skew 0.467 ns, 6,156 sinks
     - 2.488 to 2.956 ns, skew 0.467 ns, 6,162 sinks
   * - power (tt, workload), clock network
     - 138.29 mW, 15.06 mW
     - 138.33 mW, 15.07 mW
   * - static IR drop
     - 12.25 mV (VGND), 12.05 mV (VPWR)
     - 12.26 mV (VGND), 12.1 mV (VPWR)
   * - scan flops, chains
     - 6,234, 8 of 8
     - 6,240, 8 of 8
   * - proof
     - 30,733 of 30,733 against Release 1.8's netlist
     - 557 of 557 (patched netlist against patched RTL) and 14,819 of 14,819 (ECO 4 netlist against the patched netlist)
   * - bench, coverage, mutants, faults
     - 12 runs; 100% lines, 99.7% branches; 29 of 30, 18 of 20
     - 12 runs with ``enable_clear``; 100% lines, 99.7% branches; 29 of 30, 18 of 20; 5 of 5 faults
