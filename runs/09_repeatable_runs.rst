Run 14: repeatable runs
=======================

Runs 12 and 13 were two clean clones of one commit, made with one command
each (``08_port_hold_and_release.rst``), and their detailed routers' first
passes read 29,707 and 30,121 markers. A release from a clean checkout
can pass sign-off's ``rebuilt`` check only if a fresh run gives the
committed views again, so the difference was traced to its cause before
the next run.

Where the runs part
-------------------

The two routers' logs are equal, times aside, up to track assignment, the
router's first step after pin access::

    run 12: [INFO DRT-0186] Done with 46435 vertical wires in 9 frboxes and 90030 horizontal wires in 6 frboxes.
    run 13: [INFO DRT-0186] Done with 46443 vertical wires in 9 frboxes and 90032 horizontal wires in 6 frboxes.

Each database from the floorplan on was dumped with a short OpenROAD
script: every instance in database order (name, cell, position,
orientation, status), every net in database order with its connections
in order, and each net's routing guides in order. Run by run:

- The synthesis and floorplan databases are byte-equal (runs 12 and 14),
  and so are runs 12 and 13's placement databases.
- After the tree stage (``4_1_cts.odb``) the same instances hold the same
  cells at the same positions, but 33 hold buffers (``hold8707`` to
  ``hold8739``, made by the stage's hold repair) sit in other database
  slots, 32 nets likewise, and the supply nets list their connections in
  another order. The DEF, which lists by name, is equal.
- After global route the guides, taken as sets, are equal; the order of
  the nets, and of the guides within the buffers' nets, is not.

So the release 1.0 record's reading, that runs 12 and 13 matched through
global route, holds for their DEF and guide files, not for their
databases, which part at the tree stage.

Track assignment from each global-route database, run to its end and
stopped (12 threads, as the flow's router):

=============================================== ========================
Global-route database                           Track assignment wires
=============================================== ========================
run 12, twice                                   46,435 / 90,030 both
run 12, supply connections reconnected by name  46,435 / 90,030
run 13, supply connections reconnected by name  46,443 / 90,032
=============================================== ========================

So the router repeats itself on one database, the supply order does not
matter, and the difference is the order of the objects, which the router
follows. The tree stage was then run alone (ORFS ``do-cts``, 8 threads) on
run 12's placement, in folders beside each other:

========================================== ===================================================
Runs of the tree stage                     ``4_1_cts.odb``
========================================== ===================================================
two folders of one path length             differ: 15 hold buffers and one other cell in other slots
the same, address randomization off        byte-equal
the same, and a 300-character variable     byte-equal to the one before
added to the environment
a folder with a longer path, off           differs: 33 hold buffers in other slots
========================================== ===================================================

So the stage frees and reuses database slots in an order that follows
memory addresses. With randomization on, the addresses change from run to
run; with it off they repeat, as long as the folder's path keeps its
length. Which allocation carries the path length was not traced; the
environment's size alone did not matter.

The mend
--------

Commit ad0ba3e runs every flow stage under ``setarch --addr-no-randomize``
(the Makefile's ``FIXED_ADDRESSES``). A run then repeats exactly in a
checkout at the same path, or one of the same length, with the same
command line. A checkout at a path of another length still gives a layout
that differs in detail. The thread counts are already fixed (8 for the
stages, 12 for the router), and ``CPUS`` only pins them.

Run 14
------

How it was made: a clean clone of commit ad0ba3e at ``/work/run14`` with
an empty ``build/`` (a link to an empty folder), ``make release RUN='run
14' CPUS=0-14``, one command. During its detailed routing, before its ECO
stage began, the clone was moved to commit e2b3a95, which changes only
``flow/eco.tcl`` (hold swaps in up to three rounds) and this record; no
input of the stages before the ECO changed, so run 14's layout is what a
clean run of e2b3a95 gives in that folder.

Its synthesis, floorplan and placement databases are byte-equal to run
12's; its tree stage differs from run 12's in the slots only, as above,
and took 211 hold buffers, global route 374, as in run 12.

========= ======== ============
Stage     Time     Peak memory
========= ======== ============
synth     298 s    0.9 GB
floorplan 109 s    1.2 GB
place     806 s    2.0 GB
cts       451 s    2.5 GB
route     4,954 s  35.2 GB
finish    427 s    3.9 GB
eco       557 s    3.9 GB
========= ======== ============

The detailed router cleared its markers in seven passes (30,056, 4,927,
3,468, 146, 1, 1, 0) in 1 h 10 min. The routed design read +10.7 ps of
setup at SS and no slew or capacitance pin over; hold read -2.8 ps at SS
and -6.0 ps at FF. The ECO::

    eco: routed design: slow setup 10.7 ps, slow hold -2.8 ps, fast setup 308.2 ps, fast hold -6.0 ps, 0 slew and 0 capacitance violations
    eco: after hold swaps, round 1: slow setup 10.7 ps, slow hold 9.8 ps, fast setup 308.2 ps, fast hold 2.1 ps, 0 slew and 0 capacitance violations
    eco: after hold swaps, round 2: slow setup 9.8 ps, slow hold 9.8 ps, fast setup 308.2 ps, fast hold 2.9 ps, 0 slew and 0 capacitance violations
    eco: after hold swaps, round 3: slow setup 9.8 ps, slow hold 9.8 ps, fast setup 308.2 ps, fast hold 2.9 ps, 0 slew and 0 capacitance violations
    eco: swaps by kind: setup 0, slew 0, hold 23, total 23

(22 cells resized, one of them twice). The second round took the scan
path into ``u_datapath.u_context.near_load_data[121]`` from +2.1 to +15.3
ps. The port paths to ``u_control.request`` (+2.9 ps) and
``u_control.request_link[0]`` (+4.0 ps) stayed under the 5 ps aim in
rounds 2 and 3: no cell on them was swapped (each was held by the
guard or had no slower twin; which, was not read);
sign-off reads the first at +4.5 ps.

Run 14's own sign-off run, at e2b3a95 with run 12's views still committed::

    FAIL  rebuilt      2 of 6 items passed, 0 s
            fail views/fluting_dfe_func_ss.lib: 234 entries differ from build/views/fluting_dfe_func_ss.lib: fluting_dfe/adc_valid/timing/rise_constraint/values (-157.90816 against -159.54005), ...
            fail views/fluting_dfe_func_ff.lib: 199 entries differ from build/views/fluting_dfe_func_ff.lib: fluting_dfe/out_block/capacitance (4.5223 against 4.3564), ...
            fail views/fluting_dfe_func.sdc: differs from build/views/fluting_dfe_func.sdc
            fail views/fluting_dfe_shift.sdc: differs from build/views/fluting_dfe_shift.sdc
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL fluting_dfe (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults

Every other check passed, the record's 19 figures among them (within 2%
of run 12's). The LEF and the pin table were equal to run 12's; the
timing models differ in 234 entries at SS and 199 at FF beyond the
check's 1% or 0.5 ps (the first listed: 1.6 ps in ``adc_valid``'s setup
at SS, 0.17 fF in ``out_block``'s capacitance at FF), and the boundary
constraints by the arrivals (``clk`` mean 409.6 ps at SS against 409.5).
So two layouts of one flow from two checkouts give the same abstract but
not the same timing views, and only a run that repeats the committed
layout exactly can pass ``rebuilt`` from a clean checkout.

Its own checks and power figures in the same make all passed:
``scan_shift.py`` (nine chains), ``xcheck.py``, ``cell_share.py`` (SLVT
0.33%, 314 of 94,050 cells), ``check_floorplan.py`` on the final layout
(228 of 228 pins on the plan, the M7 bands clear of 3,831,446 routed wire
spans), and ``clock_report.tcl`` in ``func`` and ``shift`` at SS, TT and
FF:

===================================== ===================== ===================== =====================
``clk``, extracted, func and shift    SS                    TT                    FF
===================================== ===================== ===================== =====================
Insertion, mean / min / max (ps)      446.9 / 414.8 / 489.6 336.2 / 303.8 / 370.2 275.5 / 242.8 / 306.6
Skew (ps)                             74.8                  66.5                  63.8
Budget: insertion / skew (ps)         550 / 100             none                  360 / 100
``reg_clk`` insertion mean, skew (ps) 151.7, 13.5           111.6, 6.3            89.7, 2.6
===================================== ===================== ===================== =====================

Release 1.1 on run 14's layout
------------------------------

Commit b745309 commits run 14's views, its power table and
``runs/signoff.csv``. In run 14's clone, with those views copied in, a
whole sign-off run with ``--record`` (``--out build/signoff/record``)
read::

    PASS  rebuilt      6 of 6 items passed, 0 s
    SIGNOFF PASS fluting_dfe: 30 passed; not applicable: antenna, levels, faults, record

in 20 min 16 s, its largest process at 13.8 GB, and wrote the record.

Then, in the same clone moved to b745309 (no stage input changed), the
release run, ``signoff run --release`` (``--out build/signoff/release``),
read::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        42 of 42 items passed, 587 s
    PASS  clocks       16 of 16 items passed, 1177 s
    PASS  drc          3 of 3 items passed, 1631 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fluting_dfe: 31 passed; not applicable: antenna, levels, faults

(six of its check lines) in 32 min beside run 15, its largest process at
14.5 GB. Its figures, the same as run 14's own sign-off run:

================================== ==========================================================
Figure                             Release run (run 14's final layout)
================================== ==========================================================
Setup, func, SS / TT / FF          +9.8 / +253.3 / +309.9 ps
Worst setup path at SS             ``u_datapath.mask_q[3]`` to ``u_datapath.u_stage4.line[0][31]``
Hold, func, SS / TT / FF           +15.5 / +14.6 / +4.5 ps (shift mode the same)
Worst hold path at FF              ``sw_req`` to ``u_control.request``
Slew and capacitance               no pin over; worst slew 283 ps at SS against 320 ps
Register clock-pin slew, TT        39.7 ps, ``east_load_data[74]`` (0 of 12,219 over 60 ps)
Port register skew, SS             36.7 ps against 50 ps
Static IR drop, VDD / VSS          2.11% (14.8 mV) / 2.08% (14.6 mV)
Power, workload window, TT         90.22 mW (with the 26.0 mW that the SRAMs are assumed)
Routing                            0 opens, 0 shorts, 0 violations, 596,178 um of wire
DRC, the run's draw                0 violations on 89 of 442 windows
ECO, frozen check                  0 cells added, removed or moved, 22 resized, 0 nets rerouted
Bench on the final netlist         22 of 22; FIGURE lines 38, 1,085, 882, 0
================================== ==========================================================

The worst setup path starts at the flop that the ECO's second hold round
made slower (``mask_q[3]``, LVT to RVT); the guard kept it above 25 ps
at the flop's output before the swap.

Views of release 1.1
--------------------

``make views`` built these from run 14's final layout in run 14;
``build/views/SHA256SUMS`` lists their SHA-256 checksums (copied here).
The LEF, both timing models, both boundary constraints and the pin table
are committed under ``views/`` and equal these files, as the ``rebuilt``
check found. The GDS, netlists and parasitics are built, not committed::

    dbbd8ec2af8633d50c2136c2a2969962080d6365a85b5ff726ecc32087dd40ca  fluting_dfe.gds
    c901d21ad8f89354e007b9fb8b0a98284b302c7956cb876965b6c72bc9b6516c  fluting_dfe.lef
    47cc2a5e3a5a698390553170f1e7c8c6daea87729d9e5ea2c1000feeb62b8e86  fluting_dfe.v
    831b89c4f5e9be5cf6b494d484640871d653810647ccb05e0137fa188f082e91  fluting_dfe_FF.spef
    831b89c4f5e9be5cf6b494d484640871d653810647ccb05e0137fa188f082e91  fluting_dfe_SS.spef
    831b89c4f5e9be5cf6b494d484640871d653810647ccb05e0137fa188f082e91  fluting_dfe_TT.spef
    6952fdcbc8c3c2c7d1b9e2fa70b5e4a08ccb912804360e13ed5fb4b590c45166  fluting_dfe_func.sdc
    1bfe6f60fc6f5db152a89762d4fba5767c1f71acfb6c65bac7479371c57bad69  fluting_dfe_func_ff.lib
    8ebee028f8469cf7e5ebb4817b099a718df58f801bd2c9a800aeb3e032608c46  fluting_dfe_func_ss.lib
    3a5eabf449749968d692536d11e84d23d983898d39659928b22e17b8fbfe1fce  fluting_dfe_pg.v
    aa51543e23601411c9dc2d16ffdec727880b3daae77dc8b6d8f2bddc2828b7d3  fluting_dfe_pins.rst
    e22e64e9ce8cb882f6232a3097f30a350025eb2f763b742cd4fa0c682425caa0  fluting_dfe_shift.sdc

The LEF and the pin table have the same checksums as release 1.0's.

DRC on further draws
--------------------

Run 14's ``make release`` ran the ``drc`` check again with ``--seed`` 1 to
4 after its sign-off run, each in a folder of its own, and every draw
passed (399 to 718 s each, beside other runs). ``scripts/drc_windows.py``
then read::

    drc_windows: fluting_dfe: 89 windows passed, 89 not in an earlier draw
    drc_windows: drc_seed_1: 89 windows passed, 58 not in an earlier draw
    drc_windows: drc_seed_2: 89 windows passed, 45 not in an earlier draw
    drc_windows: drc_seed_3: 89 windows passed, 26 not in an earlier draw
    drc_windows: drc_seed_4: 89 windows passed, 18 not in an earlier draw
    drc_windows: distinct windows passed: 236 of 442; never checked: 206

Its window list, ``build/signoff/drc_windows.txt``, is byte-equal to run
12's, so the draws take the same windows for each seed, and the 206
windows never checked are the ones that the release 1.0 record lists.
The ``make release`` itself ended with a failed status, from its sign-off
run's ``rebuilt`` failure above.

Run 15: a second clean clone
----------------------------

How it was made: a clean clone of commit e2b3a95 at ``/work/run15``
with an empty ``build/`` (a link to an empty folder), both paths of the
same length as run 14's, ``make release RUN='run 15' CPUS=0-14``,
started at 19:13, after run 14's views were built, beside run 14's own
checks, its sign-off runs and its DRC draws.

Compared with run 14's, file by file (``cmp``):

===================================== ==========================================
Run 15 against run 14                 Result
===================================== ==========================================
``1_synth.odb``, ``2_floorplan.odb``  byte-equal
``3_place.odb``                       byte-equal
``4_1_cts.odb``, ``4_cts.odb``        byte-equal (where runs 12 and 13 parted)
``5_1_grt.odb``, ``route.guide``      byte-equal
detailed router's log                 the same track assignment (46,430 /
                                      90,058 wires) and markers in each pass
                                      (30,056, 4,927, 3,468, 146, 1, 1, 0)
``5_2_route.odb``, ``5_route.odb``    byte-equal
``6_final.odb``, ``.def``, ``.v``     byte-equal
``6_final.spef``                      equal but for its ``*DATE`` line
``6_final.gds``                       equal but for the dates of its 222
                                      library and structure headers (of
                                      15,654,980 records, read by a short
                                      script)
ECO: its log's slacks and 23 swaps    the same
ECO ``6_1_fill.odb``                  byte-equal
ECO ``6_final.odb``                   byte-equal
ECO ``6_final.def``, ``.v``           byte-equal
===================================== ==========================================

Run 15 was stopped at the session's landing time, after its ECO had
written the final database and while it wrote the ECO's GDS, before its
views and its sign-off run. Its stages ran at 8 threads and its router
at 12, as run 14's; its route stage took 5,466 s (35.6 GB) beside the
other runs.

Known limits and open items
---------------------------

- No run has yet gone from a clean checkout with an empty ``build/`` to
  ``SIGNOFF PASS`` in one command: run 14 ended ``SIGNOFF FAIL`` on
  ``rebuilt`` alone, since run 12's views were committed when it started;
  the passing sign-off and release runs reused its ``build/``.
- A run repeats exactly only in a folder of the same path length; the
  cause inside OpenROAD was not traced beyond the database slots.
- Hold at FF is +4.5 ps (``sw_req`` to ``u_control.request``), under the
  ECO's 5 ps aim; the ECO's guard does not read the longer setup time
  that a slower flop asks at its inputs (run 12's trial: setup 15.5 to
  11.3 ps).
- DRC: 206 of the die's 442 windows were never checked by any draw.
- The timing models carry no derate (``doc/integration.rst``, Known
  limits).
- The formal harness of the bank schedule proof repeats the top level's
  wiring of the buffer, control and registers.

