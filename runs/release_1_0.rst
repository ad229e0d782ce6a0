Release 1.0
===========

The release run is a clean checkout of commit d2bf6e4 built from nothing on this machine:
``make signoff`` (synthesis, the layout flow to the merged GDS, the sign-off command and the
project's own checks, 1,042 s), ``make views`` (84 s), ``make views-compare`` (66 s), and
``signoff run signoff/canceller.toml --release`` on the same build (878 s, run beside the views).
Its final DEF is identical to the one behind the record of commit fa7119f (same md5), and the
sign-off record check passed 17 of 17 figures against ``runs/signoff.csv``.

Sign-off command
----------------

Both runs end the same way::

    PASS  placement    4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       17 of 17 items passed
    figures: bench_cycles_per_sample=8 synth_cells=35646 die_area_um2=2.8279e+06
      cell_area_um2=4.9065e+05 power_mw=137.22 setup_slack_ns=0.38841 hold_slack_ns=0.072872
    SIGNOFF PASS canceller: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in the checkout, which has no locked copy beside it. The
release run (``--release``) also ends in SIGNOFF PASS: the three rows of ``signoff/pending`` are
the project's own checks, which the command does not judge.

Own checks
----------

``make signoff`` exits with a failure, on three of its own checks::

    ss_100C_1v60  func  clk    6155  10    3.923    3.658   0.265   0.217  FAIL insertion over 3.5
    tt_025C_1v80  func  clk    6155  10    2.209    2.042   0.167   0.139  pass
    ff_n40C_1v95  func  clk    6155  10    1.479    1.359   0.120   0.107  pass
    global route overflow: 95 tracks (limit 0)
    (a) trunk wire on met3/met4 only                     218 nets              1  clknet_8_14__f_clk
    (c) empty met4 tracks: macro pin escapes             106 tracks          135
    compliance: 136 violation(s)
    scan shift: 8 passed, 0 failed
    four-state: 1 passed, 0 failed        (RTL, synthesized and final netlists)

The shift mode gives the same clock figures as the functional mode. The figures and causes of
the three misses stand in ``signoff/pending``, and the attempts on each in the run record
"Layout on the specified outline".

Views
-----

``make views`` wrote the GDS (92.5 MB), the LEF abstract (185 kB), the timing models of the
three corners, the netlist with and without supply pins, the SPEF of each corner, the SDC of
each mode and the pin list, and found every file present and read without error.
``make views-compare`` set the models against sign-off timing on four port arcs at each corner:
setup arcs agree within 1 ps, and the clock-to-output arcs come out 4 to 5% short, since the
models leave out the OCV derate. The integration notes give the table.

What was not run
----------------

The release run made no record (no ``--record``), and the lock check had no locked copy to
compare. The SRAMs' timing is typical only, so every figure through them is an estimate.
