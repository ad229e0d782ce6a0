Release 1.7
===========

Release 1.7 is functional ECO 1 on the signed-off Release 1.6 database: a write of ``ALIGN`` now restarts the warm-up of the update rules, as a rise of the aligned transmit-on flag does, so that no update is formed while the tap window still holds samples aligned by the old D (interface specification, Alignment change). The frozen design is untouched. rtl/, tb/, model/, constraints/ and flow/ are those of Release 1.6, ``make`` still builds its final DEF (SHA-256 49bbf566...), and ``signoff/canceller.toml`` still signs it off. The change is a set of patches in eco/eco1/, and the ECO is a stage of its own on the routed database, with its own sign-off configuration, ``signoff/canceller_eco1.toml`` (design plan, Functional ECO 1).

The patch
---------

In the RTL (eco/eco1/rtl.patch) the control registers give the error unit ``align_write``, high in the cycle in which they take a write of ``ALIGN``. The error unit holds it in ``align_restart_reg`` until the next warm-up count, and that count starts from zero instead of from ``rise_count_reg``:

.. code-block:: systemverilog

    align_restart_reg <= align_write || (align_restart_reg && !basis_valid);

    assign rise_count_base = align_restart_reg ? 6'd0 : rise_count_reg;
    rise_count_next = (rise_count_base == 6'd33) ? rise_count_base : rise_count_base + 6'd1;

The model patch adds register accesses that land in traffic and the new case ``align_restart``. The testbench patch plays accesses in traffic and keeps the outcomes that the landing windows allow, as described under Tests below.

The cone
--------

Synthesis of the patched RTL gave 35,298 cells against 35,646 for Release 1.6, restructured throughout, so the ECO copies only the fan-in cones of the registers whose next state changed: ``rise_count_reg[0]`` to ``[5]``, ``warm_reg`` and the new ``align_restart_reg`` (eco/eco1/registers.txt). eco/eco1/cone.py walks back from each D pin to register outputs and found 48 cells with 27 inputs, all of them outputs of registers that the database has under the same names: ``basis_txon``, ``stage_reg[13]`` of the basis generator (the count's strobe), the nine bits of ``average_count_reg``, the count and warm flag themselves, the new flop, and the register bridge's ``request_valid``, ``request_write`` and five address bits with the boot flag for the write decode. No port or constant enters a cone. The same registers' cones in the Release 1.6 netlist hold 42 cells, which bounds what can be removed.

The ECO stage
-------------

``make eco1`` runs eco/eco1/eco.tcl on ``build/flow/6_final.odb`` and writes only under ``build/eco1/flow``. Its report (``reports/eco1.rpt``) and the sign-off command's frozen check give:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - new flop
     - ``u_error_step.align_restart_reg$_DFF_PP0_``, ``sdfrtp_1``, on the clock leaf ``clk_leaf_81_net``, reset and scan enable nets of ``rise_count_reg[0]``
   * - cone cells
     - 48 created and joined to the database's register outputs; the seven changed registers' D pins moved to them
   * - dead gates
     - 26 removed (5 ``nand2_1``, 5 ``a21oi_1`` and 16 others), the gates of the old count and warm flag that no register reads any more
   * - placement
     - every start cell locked; the new cells legalized into free sites with their clear sites; the sign-off command reads 0 cells moved
   * - repair of the new nets
     - 6 buffers (3 ``buf_4``, 3 ``buf_1``), start cells and nets kept from repair; without them the write decode drove the wire to the error unit at 2.52 ns slew, against 0.75 ns
   * - scan
     - the flop stitched into chain 3 between ``gen_lane[2].u_lane.capture_address_reg[5]`` and ``rise_count_reg[0]``, which share its clock leaf; chain 3 has 879 flops (878 before), the others are unchanged
   * - routing
     - 96 nets lose their wires; incremental global route with 0 overflow; detailed routing with 0 violations, no antenna violation, trunk access and spacing rounds as in the route stage
   * - sign-off figures
     - cells added 55, removed 26, resized 0, moved 0, nets routed again 141
   * - repeat
     - the same final DEF on 4 and 8 threads (SHA-256 f58b6003...)

.. image:: ../doc/eco1_cells.png
   :width: 640
   :alt: the ECO's cells and their wires between lane 2's coefficient macro and the AHB registers

The picture (``make eco1-picture``) shows the ECO's 55 cells and their wires alone over the macros: the count and warm flag logic west of lane 2's coefficient macro beside the error unit, the write decode east of it beside the AHB registers, and the wires between them across the channel over lane 2.

What failed on the way
----------------------

* The frozen check could not read the Release 1.6 ``.odb`` (a newer database schema than the sign-off command's own reader). The ``[frozen]`` start is the Release 1.6 final DEF, which is the layout that sign-off passed.
* Without the repair step, the first trial left 12 pins of new cells over the 0.75 ns slew limit (worst 2.52 ns) and three over their capacitance limit in the stage's own report. The cones carry the drive strengths that synthesis chose for its short wires.
* The first trials of the stage stopped on two script faults (a net used after its removal in the sweep, a bad bracket in the chain walk) before they wrote anything.

Tests
-----

The new run ``+test=hops_txoff +then=align_restart`` plays ``hops_txoff`` unchanged, resets both domains and plays ``align_restart``, so the bench keeps its twelve runs. The bench cannot see the cycle in which a write reaches the core, only its issue and its response, so the case carries every outcome that the specification allows in those windows, and the bench keeps the outcomes that agree with every cleaned sample, every ``STATUS.WARM`` read and every coefficient read. Sixteen sub-cases issue the write one clk cycle later each time over two slots, one writes the value that ``ALIGN`` already holds, two clear ``ADAPT``, write ``ALIGN`` and set ``ADAPT`` again within 12 slots, one writes in a pause while warm and adapting, and one is followed by a late strobe. At the ports a write landing in phase 0 or 1 of a slot cannot be told from one in phases 5 to 7 of the slot before, so the bench asks for the two observable kinds: the rise one sample before the first sample with the new D, and two samples before it (phases 2 to 4).

On the frozen RTL the run fails with 22 BENCH FAIL lines, one for each of the 21 sub-cases and the phase check (``signoff run --only bench`` with a scratch configuration of the Release 1.6 RTL and the patched bench, on the final patches), for example::

    BENCH FAIL at 579848.834 ns: align_restart sub-case 0: cleaned sample 311 is 1f6e6a, and no outcome that the specification allows gives it (the last 1 expected 1f8e72)
    BENCH FAIL at 975861.402 ns: align_restart sub-case 19: STATUS.WARM of read of 000c (event 1091) is 8, and no outcome that the specification allows gives it (the last 1 expected 0)
    BENCH FAIL at 1010661.402 ns: align_restart: the ALIGN writes did not land on both sides of the phase boundaries (0 in phases 2 to 4, 0 in 5 to 7 or 0 to 1)

On the patched RTL every run passes. The seven existing cases are byte-identical under the patched model, since they write ``ALIGN`` only before their first sample.

The first round of tests had 19 sub-cases, all in continuous traffic, and the review (design review, T61 to T63) showed three gaps. A restart dropped 8 cycles after the write passed, since every write landed within 8 cycles of a count; the pause and late-strobe sub-cases now catch it. A restart taken by a count in the write's own cycle passed, since it looks like a legal earlier landing at the ports. The model took ``CONTROL`` one slot later than the RTL does. The phase boundaries are now checked by two unit benches on the patched RTL (``make eco1-unit``, 87 checks in 2 s): ``error_step_restart_tb`` drives the error unit cycle by cycle with writes at every offset 0 to 16 from a count, two writes before one count, a write in a count's cycle, across a late strobe and a pause, a count with transmit-on 0 and a reset with a write held; ``canceller_landing_tb`` finds the cycle in which each AHB write reaches the core through probes and checks the first sample with the new D, the rise, and the ``ENABLE`` and ``ADAPT`` boundaries in all 8 phases. ``make eco1-unit-selftest`` plants five fault patches and each fails the unit benches::

    caught restart_never_cleared: error_step restart: 2 passed, 22 failed; canceller landing: 25 passed, 38 failed
    caught restart_not_held: error_step restart: 5 passed, 19 failed; canceller landing: 48 passed, 15 failed
    caught warm_misses_restart: error_step restart: 3 passed, 21 failed; canceller landing: 47 passed, 16 failed
    caught restart_dropped_early: error_step restart: 22 passed, 2 failed; canceller landing: 63 passed, 0 failed
    caught restart_same_cycle: error_step restart: 20 passed, 4 failed; canceller landing: 61 passed, 2 failed

The same five are faults of the ECO's sign-off configuration: four fail the sign-off bench, and ``restart_same_cycle`` fails ``make eco1-unit`` only.

Not exercised by any test: a write that ends with ERROR during the boot clear, ``COMMAND.CLEAR`` with a write held, and ``hresetn`` dropping a request (design review, T66). The sign-off bench has one profile, transmit-on always 1 and one seed, and its WARM reads sit at safe points rather than at the count where WARM rises again; the cleaned samples, the coefficients and the unit benches pin the first applied update exactly. The unit benches run on the RTL only.

Before and after
----------------

Both columns come from the release run, a clean checkout of commit 3e05a07 (``make signoff SIGNOFF_ARGS=--record``), which rebuilt Release 1.6 first and then ran the ECO on it.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.6
     - Release 1.7 (ECO 1)
   * - final DEF (SHA-256)
     - 49bbf566...
     - f58b6003..., the same on 4 and 8 threads
   * - sign-off command
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks (frozen and faults added)
   * - synthesized cells (``files.synth``)
     - 35,646
     - 35,298, the patched RTL's own synthesis; the layout keeps the Release 1.6 cells outside the cones
   * - placed cells, cell area
     - 45,732, 495,403 um²
     - 45,761, 495,582 um²
   * - wire length
     - 2,355,535 um
     - 2,359,417 um
   * - setup slack (ss), hold slack (ff)
     - +0.237 ns, +0.073 ns
     - +0.237 ns, +0.073 ns
   * - power, IR drop
     - 140.42 mW, 0.686% (12.35 mV) on VGND
     - 140.43 mW, 0.686% (12.36 mV) on VGND
   * - ``clk`` sinks, insertion at ss, skew
     - 6,155, 2.501 to 2.921 ns, 0.420 ns
     - 6,156, 2.501 to 2.921 ns, 0.420 ns
   * - scan flops, chain 3
     - 6,233, 878 flops
     - 6,234, 879 flops
   * - global route overflow
     - 0 after the first route, 0 after the repairs
     - 0 in the ECO's incremental route
   * - compliance report
     - 0 violations
     - 0 violations
   * - proof of the final netlist
     - 557 of 557 (placed against RTL), 27,272 of 27,272 (final against placed)
     - 557 of 557 (patched synthesis against patched RTL), 14,801 of 14,801 (ECO netlist against patched synthesis)
   * - testbench
     - 12 runs; 100% lines, 99.7% branches; mutants 29 of 30, 18 of 20
     - 12 runs with ``align_restart``; 100% lines, 99.7% branches; mutants 29 of 30, 18 of 20; 5 of 5 faults
