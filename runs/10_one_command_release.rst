Run 16: sign-off from a clean checkout in one command
=====================================================

Runs 14 and 15 showed that the flow, with address randomization off,
repeats its layout byte for byte in a checkout whose path has the same
length (``09_repeatable_runs.rst``). Run 14's own sign-off run had failed
``rebuilt`` only because run 12's views were committed when it started,
and its passing sign-off and release runs reused its ``build/``. Run 16
is the clean run of a commit that holds run 14's views and record.

How it was made
---------------

Commit fcf95d6 gives the release run a folder of its own
(``build/signoff/release``), so that one command can run the release and
then the recording sign-off run in the same build without the second
emptying the first's report. No stage's input files or recipe change
against e2b3a95, whose flow made run 14's layout.

In a clean clone of fcf95d6 at ``/work/run16``, a path of the same length
as run 14's, with ``build/`` a link to an empty folder of the same path
length as run 14's, one command::

    make release signoff RUN='run 16' CPUS=0-14

started at 22:50. ``make release`` runs the flow from synthesis to the
ECO, builds the views, runs ``signoff run --release`` against the
committed views and ``runs/signoff.csv`` (run 14's), the own checks, the
power figures and the DRC check on seeds 1 to 4. ``make signoff`` then
finds every stage done, builds the views again, runs the whole sign-off
run with ``--record``, which writes ``runs/signoff.csv``, the own checks
and the power figures. The stages ran in the release target's sub-make,
as run 14's did, with the same make variables on the command line; only
the run's name differs, and it has the same length. The rest of the
environment was not compared.

The layout against run 14's
---------------------------

Each stage's database was compared with run 14's as it was written
(SHA-256):

===================================== ==========================================
Run 16 against run 14                 Result
===================================== ==========================================
``1_synth.odb``, ``2_floorplan.odb``  byte-equal
``3_place.odb``                       byte-equal
``4_cts.odb``                         byte-equal
``5_1_grt.odb``                       byte-equal
detailed router                       the same track assignment (46,430 /
                                      90,058 wires) and markers in each pass
                                      (30,056, 4,927, 3,468, 146, 1, 1, 0)
``5_route.odb``, ``6_final.odb``      byte-equal
ECO's log                             the same slacks in each round and the
                                      same 23 hold swaps
ECO ``6_final.odb``                   byte-equal
views: LEF, SS and FF timing models,  byte-equal (the SHA-256 sums below
boundary SDCs, pin table, netlists    equal release 1.1's)
views: GDS                            equal but for the dates of 224 library
                                      and structure headers (of 15,657,051
                                      records; the same size)
views: SPEF                           equal but for its ``*DATE`` line
===================================== ==========================================

Stage times and peak memory, from ``flow/stage.py``'s lines in the log.
The route stage ran 26 minutes longer than run 14's. Further DRC draws
on run 14's GDS (below) ran beside it until its third pass, at the lowest
priority on the three cores that the router leaves free; whether they
slowed it was not measured.

========= ======== ============ ================
Stage     Time     Peak memory  Run 14
========= ======== ============ ================
synth     305 s    0.9 GB       298 s, 0.9 GB
floorplan 95 s     1.2 GB       109 s, 1.2 GB
place     853 s    2.0 GB       806 s, 2.0 GB
cts       570 s    2.5 GB       451 s, 2.5 GB
route     6,526 s  35.6 GB      4,954 s, 35.2 GB
finish    634 s    3.9 GB       427 s, 3.9 GB
eco       785 s    3.9 GB       557 s, 3.9 GB
========= ======== ============ ================

All 56 of the ECO's ``eco:`` log lines equal run 14's; its closing
lines::

    eco: after hold swaps, round 3: slow setup 9.8 ps, slow hold 9.8 ps, fast setup 308.2 ps, fast hold 2.9 ps, 0 slew and 0 capacitance violations
    eco: swaps by kind: setup 0, slew 0, hold 23, total 23

``make views`` then read, as in run 14::

    views: wrote fluting_dfe.lef: die 254.88 x 162 um, 230 pins, 22 M7 bands left open, M7 obstructed in 21 columns
    views: wrote fluting_dfe_pins.rst: 228 signal pins in 29 rows
    views: func SS model in 155 s: mean arrival clk 409.6 ps, reg_clk 133.0 ps, leakage 1.740 mW
    views: func FF model in 156 s: mean arrival clk 262.8 ps, reg_clk 81.3 ps, leakage 1.073 mW
    views: FF: shift model against functional: 902 tables, 0 unmatched, largest difference 0.1890 ps (at most 0.5)

Each timing model was written in an OpenROAD session of its own, with
only its corner's libraries loaded, from constraints without
``set_driving_cell`` (``scripts/views.py``): the FF model's clock to
``out_block`` starts at 361.0 ps, the SS model's at 611.2 ps.

Release run
-----------

``signoff run --release --out build/signoff/release``, inside ``make
release``, against the committed views and run 14's ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        42 of 42 items passed, 464 s
    PASS  clocks       16 of 16 items passed, 834 s
    PASS  drc          3 of 3 items passed, 1100 s
    PASS  routing      5 of 5 items passed, 1254 s
    PASS  rtl          6 of 6 items passed, 1360 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fluting_dfe: 31 passed; not applicable: antenna, levels, faults

(nine of its 31 check lines). Of the 105 figures in its ``report.json``,
104 equal those of release 1.1's release run on run 14's layout; the one
that differs is the RTL simulation's run time (26.8 s against 24.3 s).
So every figure of release 1.1's record (``09_repeatable_runs.rst``)
stands for run 16: setup +9.8 / +253.3 / +309.9 ps at SS / TT / FF, hold
+15.5 / +14.6 / +4.5 ps, port register skew 36.7 ps at SS, register
clock-pin slew 39.7 ps at TT, IR drop 2.11% and 2.08%, 90.22 mW in
sign-off's power check, 596,178 um of wire, and 41,290.6 um2 of die.

Own checks and power figures
----------------------------

After the release run, in the same ``make release``::

    scan_shift PASS: 9 chains shift their pattern, lengths 0:1515 1:1515 2:1515 3:1516 4:1515 5:1515 6:1515 7:1516 8:93 (511 s)
    xcheck PASS: no control output unknown after reset: 1_2_yosys.v 6000 cycles, 6_final.v 6000 cycles (599 s)
    cell_share PASS: SLVT share 0.33% (314 of 94050 standard cells), limit 25% (4 s)
    clock_report PASS: clk and reg_clk in func at SS within budget
    clock_report PASS: clk and reg_clk in shift at FF within budget
    check_floorplan: 228 signal pins against 228 in the pin plan
    check_floorplan: M7 reservation ok
    power_report PASS: run 16, workload at TT 64.16 mW

(eight of the lines; the clock report passed in both modes at SS, TT and
FF). The six clock reports' per-pin files are byte-equal to run 14's, so
the clock tree figures of release 1.1 stand: ``clk`` at SS 489.6 ps
of maximum insertion and 74.8 ps of skew, at FF 306.6 ps and 63.8 ps.
The power table and its JSON in ``views/`` differ from run 14's only in
the run that they name.

Run 16's own checks ran the clock report of fcf95d6, which lifts the
case analysis of ``scan_en`` by name in shift mode. Commit c82d900 makes
it find, from the clock gates, the input ports whose case analysis holds
a gate's SE at 1. Run by hand on run 16's final layout and its release
run's parasitics, in both modes at SS, TT and FF, it read::

    clock_report: 71 of 71 clock gates have SE held at 1; case analysis lifted on: scan_en
    clock_report: 0 of 71 clock gates have SE held at 1; case analysis lifted on: none

(the first in shift, the second in func, at each corner), passed all six,
and wrote per-pin files byte-equal to those of run 16's own checks. With
``tests/cases/clock_gate_se_pin.sdc``, which holds one gate's SE on its
pin, it failed, on run 14's layout at TT::

    cannot run: 1 clock gates have SE held at 1 by no input port's case analysis

DRC on further draws
--------------------

``make release`` ran the ``drc`` check with ``--seed`` 1 to 4 after its
sign-off run, each in a folder of its own; all four passed, and
``scripts/drc_windows.py`` read the same windows as run 14's draws::

    drc_windows: release: 89 windows passed, 89 not in an earlier draw
    drc_windows: drc_seed_4: 89 windows passed, 18 not in an earlier draw
    drc_windows: distinct windows passed: 236 of 442; never checked: 206

While run 16's flow ran, seeds 5 to 8 were run on run 14's GDS, in run
14's checkout at commit b745309 (``signoff run --only drc --seed N``, at
the lowest priority on three cores, 1,294 to 1,688 s each). Run 14's GDS
is the same layout: run 16's differs from it in date stamps only. All
four passed. The window summary over run 16's five draws and these four,
by ``scripts/drc_windows.py`` (run by hand, not by a make target)::

    drc_windows: drc_seed_5: 89 windows passed, 18 not in an earlier draw
    drc_windows: drc_seed_6: 89 windows passed, 14 not in an earlier draw
    drc_windows: drc_seed_7: 89 windows passed, 12 not in an earlier draw
    drc_windows: drc_seed_8: 89 windows passed, 9 not in an earlier draw
    drc_windows: distinct windows passed: 289 of 442; never checked: 153

Each draw adds fewer windows than a uniform draw would (about 33 for the
eighth seed), and the windows never checked lie mostly where the
memories are: the parameter memory along the north edge (rows 13 to 16),
the context memory along the south edge (row 0) and the bank columns at
the west (columns 0 to 5). Why the draws favour some windows was not
read. The 153 windows never checked, by row of the die's grid (column 0
at the west edge, row 0 at the south edge, windows of 9.803 x 9.529 um)::

    never checked, by row (columns):
      row  0 (y   0.00 to   9.53 um): 1 2 3 4 5 6 8 9 10 15 16 17 19 21 22 23 24 25
      row  1 (y   9.53 to  19.06 um): 0 1 3 4 5 16 17 25
      row  2 (y  19.06 to  28.59 um): 0 1 2 4 5 14 15 16 25
      row  3 (y  28.59 to  38.12 um): 0 1 4 14 15 17 19
      row  4 (y  38.12 to  47.65 um): 0 14 15 16 17
      row  5 (y  47.65 to  57.18 um): 4
      row  6 (y  57.18 to  66.71 um): 0 11
      row  7 (y  66.71 to  76.24 um): 0 1 4 5
      row  8 (y  76.24 to  85.76 um): 0 1 4
      row  9 (y  85.76 to  95.29 um): 0 1 4 5 25
      row 10 (y  95.29 to 104.82 um): 1 2 4
      row 11 (y 104.82 to 114.35 um): 0 1
      row 12 (y 114.35 to 123.88 um): 0 1 6 10 23 24 25
      row 13 (y 123.88 to 133.41 um): 0 1 4 5 6 7 12 13 19 20 21 22 23 24 25
      row 14 (y 133.41 to 142.94 um): 0 1 3 4 5 6 7 8 9 10 11 12 13 14 19 21 22 23 24 25
      row 15 (y 142.94 to 152.47 um): 0 3 4 5 6 7 8 9 10 11 12 13 18 19 20 21 22 23 24 25
      row 16 (y 152.47 to 162.00 um): 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 18 19 20 21 22 23 24 25


Recording run (``make signoff``)
--------------------------------

After the further draws, the same command went on to ``make signoff``.
Every stage found its inputs unchanged; ``make views`` built the views
again, and ``signoff run --record --out build/signoff/fluting_dfe``
read::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        42 of 42 items passed, 441 s
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  rtl          6 of 6 items passed, 1407 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fluting_dfe: 30 passed; not applicable: antenna, levels, faults, record

(seven of its lines). The ``runs/signoff.csv`` that it wrote is
byte-equal to the committed one, and its figures equal the release
run's but for the RTL simulation's run time (25.5 s). The own checks and
the power figures then ran again, as ``make signoff`` runs them, and all
passed as before (scan shift, xcheck, SLVT share, the six clock reports,
the routed floorplan check, the power table with the same figures). The
command ended at 04:04 with no failed target, 5 h 14 min after it
started.

Views of release 1.2
--------------------

``build/views/SHA256SUMS`` of run 16 (copied here). The six text views
are the committed ones, as ``rebuilt`` found, and their sums, the
netlists' and the pin table's equal release 1.1's; the GDS and the
parasitics differ from release 1.1's in their date stamps only::

    50e1f2775c6c65b1a62e548a7691a138c46b23d7eac70f1acbd54202f3909834  fluting_dfe.gds
    c901d21ad8f89354e007b9fb8b0a98284b302c7956cb876965b6c72bc9b6516c  fluting_dfe.lef
    47cc2a5e3a5a698390553170f1e7c8c6daea87729d9e5ea2c1000feeb62b8e86  fluting_dfe.v
    90058433a85de3d084f435bab4b0384e568aedab2c06c548da5e28f7235770dd  fluting_dfe_FF.spef
    90058433a85de3d084f435bab4b0384e568aedab2c06c548da5e28f7235770dd  fluting_dfe_SS.spef
    90058433a85de3d084f435bab4b0384e568aedab2c06c548da5e28f7235770dd  fluting_dfe_TT.spef
    6952fdcbc8c3c2c7d1b9e2fa70b5e4a08ccb912804360e13ed5fb4b590c45166  fluting_dfe_func.sdc
    1bfe6f60fc6f5db152a89762d4fba5767c1f71acfb6c65bac7479371c57bad69  fluting_dfe_func_ff.lib
    8ebee028f8469cf7e5ebb4817b099a718df58f801bd2c9a800aeb3e032608c46  fluting_dfe_func_ss.lib
    3a5eabf449749968d692536d11e84d23d983898d39659928b22e17b8fbfe1fce  fluting_dfe_pg.v
    aa51543e23601411c9dc2d16ffdec727880b3daae77dc8b6d8f2bddc2828b7d3  fluting_dfe_pins.rst
    e22e64e9ce8cb882f6232a3097f30a350025eb2f763b742cd4fa0c682425caa0  fluting_dfe_shift.sdc

Known limits and open items
---------------------------

- A run repeats its layout exactly only in a checkout whose path, and
  whose ``build/`` link's target, have the lengths of run 14's and run
  16's. Which allocation carries the path length was not traced.
- Hold at FF is +4.5 ps (``sw_req`` to ``u_control.request``), under the
  ECO's 5 ps aim; the ECO's guard does not read the longer setup time
  that a slower flop asks at its inputs.
- DRC: 153 of the die's 442 windows were never checked by any draw.
- The timing models carry no derate (``doc/integration.rst``, Known
  limits).
- The formal harness of the bank schedule proof repeats the top level's
  wiring of the buffer, control and registers.
- The ECO's three hold rounds repeat the path search each round.
