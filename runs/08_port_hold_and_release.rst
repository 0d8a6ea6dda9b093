Runs 12 and 13 and release 1.0: the port-hold mend routed
==========================================================

Run 11 failed sign-off on one item, hold at the port inputs (-17.7 ps at
FF from ``sw_wide`` to ``u_control.request_wide``), because the tree stage
picked the port budgets' reference register before it bypassed delay
buffers and moved registers (``07_pin_plan_and_tree.rst``). Commit 1c636bd
makes the tree stage read the constraints again on the finished tree and
the ECO pick the reference again on the routed wires. Runs 12 and 13 route
that change; release 1.0 is signed off on run 12's layout.

How the runs were made
----------------------

- Run 12: a clean clone of commit 88dc7e1 with an empty ``build/``,
  ``make signoff RUN='run 12' CPUS=3-14``. Commit 88dc7e1 is 1c636bd's flow
  with the ``make signoff`` recipe changed to go on to the own checks and
  the power figures after a failed sign-off run.
- Run 13: a second clean clone of the same commit with an empty
  ``build/``, ``make release RUN='run 13' CPUS=0-11``, started ten minutes
  after run 12, so that a release run from a clean checkout could compare
  its views with run 12's once those were committed. Its detailed routing
  was held stopped (SIGSTOP) while run 12's ran, since two routers do not
  fit in the machine's 48 GB together.
- Release run: run 12's clone, moved to commit c282a06, which adds run
  12's views and its ``runs/signoff.csv``, empties ``signoff/pending`` and
  adds the DRC window summary (no stage input changes), then ``make
  release RUN='run 12' CPUS=0-14``. Every stage found its inputs
  unchanged and was skipped; the run rebuilt the views, ran ``signoff run
  --release``, the own checks, the power figures and the further DRC
  draws.

So the release run's layout was made from a clean checkout with an empty
``build/`` in one command (run 12), but the release run itself reused that
``build/``: it is not the single clean run from an empty ``build/`` that
the release asks for. Run 13 was to be that run and did not finish (see
below).

The port reference on the finished tree
---------------------------------------

On run 12's tree database, timed at FF alone on the placement estimate
with the constraints read afresh, the register nearest the mean arrival is
``u_datapath.u_output.held_sample[13]`` (287.81 ps against a mean of
287.82 ps), and the worst hold from an input port is +10.3 ps at
``u_buffer.beat_data[2]``, the tree stage's 10 ps margin. The tree stage
took 211 hold buffers, global route 374.

Routed, the flow read +15.5 ps of setup at SS and no slew or capacitance
pin over. Hold read -7.2 ps at FF and -3.8 ps at SS, no longer on a port
path: the worst endpoints were a scan input of the context memory's
load register (``u_datapath.u_context.near_load_data[121]/SI``) and the
context save registers (``east_save``), with the port path to
``u_control.request`` at -0.4 ps. The ECO made 29 swaps, all for hold
(none for setup or slew), and read afterwards::

    eco: routed design: slow setup 15.5 ps, slow hold -3.8 ps, fast setup 306.8 ps, fast hold -7.2 ps, 0 slew and 0 capacitance violations
    eco: after hold swaps: slow setup 15.5 ps, slow hold 9.3 ps, fast setup 306.8 ps, fast hold 0.9 ps, 0 slew and 0 capacitance violations
    eco: swaps by kind: setup 0, slew 0, hold 29, total 29

The hold left at FF, +0.9 ps at ``near_load_data[121]/SI``, is thin: the
ECO aims at 5 ps, but it makes one pass and one threshold-voltage step a
cell, and the path's only cell, its launching flop ``u_datapath.mask_q[3]``
(the flop before it in its scan chain), went from SDFHx2 SLVT to LVT. A
second step to RVT was not tried.

Run 12
------

The detailed router cleared its markers in seven passes (29,707, 5,023,
3,624, 129, 8, 4, 4, 0) in 1 h 15 min with a peak of 35.6 GB, against
five passes from 20,835 in run 11. Run 12 took fewer hold buffers at
global route than run 11 (374 against 395), so the larger first count
does not come from them; its cause was not looked for.

Run 12's whole sign-off run, at commit 88dc7e1 with run 11's views still
committed, read::

    FAIL  slack        42 of 43 items passed, 376 s
            fail pending/*: nothing fails under the pending row fluting_dfe:slack: remove the row
    FAIL  rebuilt      2 of 6 items passed, 0 s
    SIGNOFF FAIL fluting_dfe (not signed off): 28 passed; failed: slack, rebuilt; not applicable: antenna, levels, faults, record

Every timing item passed; the one ``slack`` failure is the pending row that
nothing failed under any more. ``rebuilt`` compared run 11's committed
timing models and boundary constraints with run 12's (the LEF and the pin
table were equal). ``lock`` passed, the clone standing beside the lock
folder. The own checks and power figures of run 12 were stopped in favour
of the release run, which makes them on the same layout.

Run 13
------

Run 13 matched run 12 through global route: the synthesized netlists are
equal apart from the source paths, the floorplan and placement databases
are byte-equal, the tree stage's DEF is equal, and after global route the
DEF is equal apart from the order in which the supply net lists its
connections, with byte-equal routing guides. Its detailed router's first
pass then read 30,121 markers, against run 12's 29,707, so the flow's
result does not repeat between two clones from the detailed router on;
whether the connection order or the router's threads cause it was not
found. At 13:35, with run 12's views and sign-off run starting beside it, the
kernel's out-of-memory killer stopped run 13's router at 36.0 GB. It was
not run again: a second router would have had to wait for the release
run's sign-off, and would not have ended within the session.

Release run
-----------

The first release try stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

at commit e25d57a, since ``make release`` passed ``--release --record``;
its make was stopped in the own checks that followed. Commit c282a06
commits run 12's ``runs/signoff.csv`` from its whole sign-off run and
makes the release pass ``--release`` alone. The second try, at c282a06,
read::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        42 of 42 items passed, 303 s
    PASS  clocks       16 of 16 items passed, 580 s
    PASS  drc          3 of 3 items passed, 890 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fluting_dfe: 31 passed; not applicable: antenna, levels, faults

(six of its check lines; the whole report is
``build/signoff/fluting_dfe/report.json``). Its figures:

================================== ==========================================================
Figure                             Release run (run 12's final layout)
================================== ==========================================================
Setup, func, SS / TT / FF          +15.5 / +252.1 / +307.1 ps
Hold, func, SS / TT / FF           +14.7 / +9.7 / +0.9 ps (shift mode the same)
Worst hold path at FF              ``u_datapath.mask_q[3]`` to ``near_load_data[121]/SI``
Slew and capacitance               no pin over; worst slew 285.9 ps at SS against 320 ps
Register clock-pin slew, TT        43.4 ps, ``east_load_data[74]`` (0 of 12,219 over 60 ps)
Port register skew, SS             37.8 ps against 50 ps
Static IR drop, VDD / VSS          2.11% (14.8 mV) / 2.08% (14.6 mV)
Power, workload window, TT         90.21 mW (with the 26.0 mW that the SRAMs are assumed)
Routing                            0 opens, 0 shorts, 0 violations, 596,055 um of wire
DRC, the run's draw                0 violations on 89 of 442 windows
ECO, frozen check                  0 cells added, removed or moved, 29 resized, 0 nets rerouted
Bench on the final netlist         22 of 22; FIGURE lines 38, 1,085, 882, 0
================================== ==========================================================

The project's own checks in the release run, on the same layout:

- ``scan_shift.py``: pass, all nine chains shift their pattern on the
  final netlist (lengths 1,515, 1,515, 1,515, 1,516, 1,515, 1,515, 1,515,
  1,516 and 93).
- ``xcheck.py``: pass, no control output unknown after reset on the
  synthesized and the final netlist (6,000 cycles each).
- ``cell_share.py``: pass, SLVT 0.33% of 94,050 standard cells (LVT
  32.7%, RVT 67.0%).
- ``check_floorplan.py`` on the final layout: pass; 228 of 228 pins on
  the pin plan, the M7 bands clear of 3,825,714 routed wire spans, nine
  chains in the tree stage's order.
- ``clock_report.tcl``: pass in ``func`` at SS, TT and FF; failed in
  ``shift`` at all three corners with 7,138 problems each, of the kind::

      clk at SS: no propagated latency at u_buffer.bank_address[0][0]$_DFFE_PP_/CLK

  ``shift`` holds ``scan_en``, which drives every clock gate's SE, at 1,
  and OpenSTA passes no clock edge through a gate whose SE is held at 1.
  Commit 2e21b2e lifts that case analysis in the report's ``shift``
  sessions (the gates' clock arcs are the same with SE free). Run again
  from that commit on the release run's layout and parasitics, the three
  ``shift`` sessions passed and read what ``func`` reads:

===================================== ===================== ===================== =====================
``clk``, extracted, func and shift    SS                    TT                    FF
===================================== ===================== ===================== =====================
Insertion, mean / min / max (ps)      446.6 / 414.4 / 490.3 336.1 / 303.4 / 370.0 275.3 / 242.5 / 306.3
Skew (ps)                             75.9                  66.6                  63.8
Budget: insertion / skew (ps)         550 / 100             none                  360 / 100
``reg_clk`` insertion mean, skew (ps) 151.9, 14.4           111.8, 7.0            89.8, 3.3
Worst register clock-pin slew (ps)    \-                    43.45                 \-
===================================== ===================== ===================== =====================

The register clock-pin slew is the per-pin report's worst at TT
(``u_datapath.u_context.east_load_data[74]``), which sign-off's
``clocks`` check also names (43.448 ps, 0 of 12,219 pins over 60 ps).

Because of that failure, ``make release`` ended with a failed status
after its sign-off run passed; the release verdict is sign-off's.

DRC on further draws
--------------------

The sign-off run's ``drc`` check runs the kit's deck on 89 of the die's
442 windows of about 10 um. ``make drc-seeds`` ran the check again with
``--seed`` 1 to 4, each in a folder of its own, and every draw passed (354
to 379 s each). ``scripts/drc_windows.py`` then placed each drawn window on
the die's grid from the extent of its clipped vias and wrote
``build/signoff/drc_windows.txt``::

    Die of 26 x 17 = 442 windows of 9.803 x 9.529 um (column 0 at the west edge, row 0 at the south edge)
    fluting_dfe: 89 windows passed, 89 not in an earlier draw
    drc_seed_1: 89 windows passed, 58 not in an earlier draw
    drc_seed_2: 89 windows passed, 45 not in an earlier draw
    drc_seed_3: 89 windows passed, 26 not in an earlier draw
    drc_seed_4: 89 windows passed, 18 not in an earlier draw
    distinct windows passed: 236 of 442; never checked: 206
    never checked, by row (columns):
      row  0 (y   0.00 to   9.53 um): 1 2 3 4 5 6 7 8 9 10 11 15 16 17 18 19 21 22 23 24 25
      row  1 (y   9.53 to  19.06 um): 0 1 3 4 5 15 16 17 18 19 23 25
      row  2 (y  19.06 to  28.59 um): 0 1 2 3 4 5 14 15 16 25
      row  3 (y  28.59 to  38.12 um): 0 1 2 3 4 10 12 14 15 17 19
      row  4 (y  38.12 to  47.65 um): 0 8 9 13 14 15 16 17 18 22
      row  5 (y  47.65 to  57.18 um): 0 4
      row  6 (y  57.18 to  66.71 um): 0 1 4 5 6 8 11 22
      row  7 (y  66.71 to  76.24 um): 0 1 4 5 7 8 13 16
      row  8 (y  76.24 to  85.76 um): 0 1 4 8 24
      row  9 (y  85.76 to  95.29 um): 0 1 3 4 5 17 18 20 21 23 25
      row 10 (y  95.29 to 104.82 um): 0 1 2 3 4 5 12
      row 11 (y 104.82 to 114.35 um): 0 1 10 17 18 19
      row 12 (y 114.35 to 123.88 um): 0 1 3 5 6 10 21 22 23 24 25
      row 13 (y 123.88 to 133.41 um): 0 1 4 5 6 7 10 12 13 19 20 21 22 23 24 25
      row 14 (y 133.41 to 142.94 um): 0 1 3 4 5 6 7 8 9 10 11 12 13 14 15 18 19 21 22 23 24 25
      row 15 (y 142.94 to 152.47 um): 0 2 3 4 5 6 7 8 9 10 11 12 13 18 19 20 21 22 23 24 25
      row 16 (y 152.47 to 162.00 um): 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 18 19 20 21 22 23 24 25

So 236 distinct windows passed and 206 were never checked by any draw.
Most of those lie along the north and south edges (rows 0 and 14 to 16)
and in the six westmost columns, where the bank memories stand; how the
check draws its windows was not read. On run 11's
draw, the script failed on a copy with one window file removed and on a
copy whose report read ``fail`` for the drc check.

Views of release 1.0
--------------------

``make views`` built these from run 12's final layout in the release
run; ``build/views/SHA256SUMS`` lists their SHA-256 checksums (copied
here). The LEF, both timing models, both boundary constraints and the pin
table are committed under ``views/`` and equal these files, as the
``rebuilt`` check found. The GDS, netlists and parasitics are built, not
committed. The three parasitic files are equal, since the kit has one set
of extraction rules::

    7411c9414b17234425c391e4df9f02bb98b882276533eac0fcb6bd2c5a03104a  fluting_dfe.gds
    c901d21ad8f89354e007b9fb8b0a98284b302c7956cb876965b6c72bc9b6516c  fluting_dfe.lef
    51e7e32d02d17e6b5cba57be47514155ec73c9fc00d0a34dcc7b036a15ec71fa  fluting_dfe.v
    698719c72101f42490e636323db3d4798bb9f73416a4d3e15e59fe8d3de783c5  fluting_dfe_FF.spef
    698719c72101f42490e636323db3d4798bb9f73416a4d3e15e59fe8d3de783c5  fluting_dfe_SS.spef
    698719c72101f42490e636323db3d4798bb9f73416a4d3e15e59fe8d3de783c5  fluting_dfe_TT.spef
    fbbe459a1a11bfb33af881b86b1e2fcf8b6e7453cdec47e90c72783eedc6d0d0  fluting_dfe_func.sdc
    49e4ab77258a52e6541212034e08a0410ed254c763bf1d2b510c2f7c763b020d  fluting_dfe_func_ff.lib
    763b08841b27f78257e882eaf01f72c7040a7878c811a5eaea471fe34451155e  fluting_dfe_func_ss.lib
    0a80797dcd76a79be8dbdc61c5a435c37fe051dd8e9381f1574826491916880f  fluting_dfe_pg.v
    aa51543e23601411c9dc2d16ffdec727880b3daae77dc8b6d8f2bddc2828b7d3  fluting_dfe_pins.rst
    cd580c4af6a1cca6d6b8b3cb317510e731ce91713aa5287ac333f884c1f80d91  fluting_dfe_shift.sdc


Stage times
-----------

Wall time and the largest process's peak memory of each stage, from
``stage_times.txt``; run 12 at eight threads and twelve for detailed
routing, beside run 13 up to run 13's kill:

========== ========= ================ =========
Stage      Run 12    Peak memory (GB) Run 13
========== ========= ================ =========
synth      0:04:35   0.9              0:04:38
floorplan  0:01:32   1.2              0:01:37
place      0:12:39   2.0              0:12:15
cts        0:08:46   2.5              0:08:37
route      1:28:30   35.6             killed
finish     0:08:52   3.9              \-
eco        0:12:46   3.9              \-
========== ========= ================ =========

Run 12's route stage includes about 14 minutes of global route and fill; run 13's router
stood stopped for 72 minutes of it.

Known limits and open items
---------------------------

- The release run reused run 12's ``build/`` in the same checkout, moved
  from 88dc7e1 to c282a06 with no stage input changed; no single run from
  a clean checkout with an empty ``build/`` reached the release verdict.
  Run 13, which was to be that run, was killed for memory, and its first
  detailed-routing pass already differed from run 12's.
- The flow repeats a layout bit for bit only up to global route (run 12
  against run 13); the detailed router's result differs between clones.
- Hold at FF is +0.9 ps on one scan path, thin for a flat top-level
  timing; the ECO makes one threshold-voltage step a cell and one pass.
- The release run's own clock report failed in ``shift`` mode (7,138
  registers without latency, an OpenSTA limit at clock gates whose SE is
  held at 1); it passed once fixed (commit 2e21b2e) on the same layout,
  but not inside a ``make release``.
- DRC: 206 of the die's 442 windows were never checked by any of the
  five draws (above); 236 passed.
- The timing models carry no derate (``doc/integration.rst``, Known
  limits).
- The formal harness of the bank schedule proof repeats the top level's
  wiring of the buffer, control and registers.
