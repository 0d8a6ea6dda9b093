Runs 22 and 23: the same layout from a checkout at any path
===========================================================

A clean checkout of 4fa810f at another path, built with ``make
signoff``, gave a layout other than run 21's. Its ECO read the routed
design at +13.5 ps of setup at SS and -8.1 ps of hold at FF, where run
18's routed design had read +11.4 ps and -8.5 ps. Such a layout can't
pass sign-off's ``rebuilt`` check against views committed from run 21.
Run 14 had found the cause in part: OpenROAD's repairs order their work
by memory address, and with address randomization off a run repeated
only in a checkout whose path had the same length
(``09_repeatable_runs.rst``). The flow now runs every stage at fixed
paths with a fixed environment, and runs 22 and 23 build one layout from
two checkouts.

What the addresses follow
-------------------------

Three builds of 4fa810f's stages up to the clock tree, started side by
side at 8 threads:

- A: ``/work/main`` (10 characters), ``build/`` a link to a folder of
  24, the stages as committed at 4fa810f (no namespace): ``4_cts.odb``
  ``3666f9f0184d``.
- B: ``/work/fluting_dfe_b`` (19), ``build/`` a link to a folder of 15,
  the stages at fixed paths (the first version of
  ``flow/fixed_paths.sh``, which kept the shell's environment):
  ``9d30ecd0cd96``.
- C: ``/work/f31`` (9), ``build/`` a folder, the same as B:
  ``3666f9f0184d``.

The synthesis, floorplan and placement databases of all three are
byte-equal. B's SDC already differs from the floorplan stage on: two
``set_timing_derate`` lines of the ``fakeram7_64x256`` cells are written
in another order. The first version of ``flow/fixed_paths.sh`` fixed the
paths but not the environment, and B and C were started from one shell in
different ways, so their environments differed; which variable differed
was not traced.

The floorplan stage's first step (ORFS ``do-2_1_floorplan``, 36 s) was
then run on C's synthesis through that first version, in checkouts whose
``rtl``, ``flow`` and ``constraints`` link to one set of files:

====================================================== =======================
Checkout, ``build/``, environment                      ``2_1_floorplan.sdc``
====================================================== =======================
10 characters, a folder, the shell's                   ``523a78266006`` (A's)
26 characters, a folder, the shell's                   ``523a78266006``
10 characters, a link to a folder of 33, the shell's   ``523a78266006``
26 characters, a folder, only ``PATH`` and ``HOME``    ``523a78266006``
10 characters, a folder, the shell's and one variable  ``23c52292819b`` (B's)
of 16 characters
====================================================== =======================

The database (``4d76934d6b9f``) is the same in all five. So with the
paths fixed, the order still follows the environment's size: one
variable added changes it. Run 14's test, in which a 300-character
variable changed nothing, did not show the opposite; why that variable
left the order alone was not traced.

The mend
--------

``flow/fixed_paths.sh`` runs each flow stage in a mount namespace of its
own (``unshare``; a user namespace as well where the user isn't root).
There the checkout's ``rtl``, ``flow`` and ``constraints`` are mounted
read-only under ``/tmp/flute``, the build folder is mounted at
``/tmp/flute_build_mounted``, ``/tmp/flute/build`` links to it, and the
stage starts in ``/tmp/flute`` with only ``HOME`` (an empty folder of
its own), ``LANG`` and ``PATH`` (``/usr/local/bin:/usr/bin:/bin``). The
Makefile hands ORFS the design's settings and the work folder at those
paths. The host sees only the two empty folders that the namespaces
mount over. Every stage lists the script among its inputs.

With it, the same floorplan step gave ``23c52292819b`` and the same
database in three checkouts: 10 characters with the shell's environment,
38 characters with a build link to a folder of 28 and a variable added,
and 10 characters with an environment of ``PATH`` in another order and
one variable. The order that the step writes differs from the whole
floorplan stage's (``523a78266006``), where ORFS is started with another
target; why the target moves the order was not traced. The stage's
command is fixed, so that does not vary from run to run.

Runs 22 and 23
--------------

Two builds of 69fd4d5 from empty build folders:

- Run 22: ``/work/main`` (10 characters), ``build/`` a link to
  ``/var/cache/fluting_build``, ``make eco CPUS=0-11`` from the
  session's shell.
- Run 23: ``/work/f31`` (9 characters), ``build/`` a folder in the
  checkout, ``env -i PATH=/usr/local/bin:/usr/bin:/bin:/sbin HOME=/root
  EXTRA_VARIABLE_FOR_THE_TEST=abcdefghijklmnopqrstuvwxyz make cts
  CPUS=12-14``, then ``make eco CPUS=0-14`` with the same environment
  once run 22's route stage had finished.

Their databases are byte-equal through the clock tree stage
(``4_cts.odb`` ``ea7231738a0a`` in both). The clock tree differs from
A's (``3666f9f0184d``), which was built as run 18 was: the fixed
environment is not the one in which run 18 was built, so run 22 is a new
layout.

Run 22
------

========= ======= ============
Stage     Time    Peak memory
========= ======= ============
synth     207 s   0.9 GB
floorplan 73 s    1.2 GB
place     616 s   2.0 GB
cts       337 s   2.4 GB
route     3,801 s 35.5 GB
finish    319 s   3.9 GB
eco       506 s   3.9 GB
========= ======= ============

The detailed router cleared its markers in seven passes (31,731, 4,790,
3,417, 114, 1, 1, 0). The ECO::

    eco: routed design: slow setup 12.1 ps, slow hold 0.6 ps, fast setup 302.6 ps, fast hold -8.9 ps, 0 slew and 0 capacitance violations
    eco: after hold swaps, round 1: slow setup 12.1 ps, slow hold 12.3 ps, fast setup 302.6 ps, fast hold -3.3 ps, 0 slew and 0 capacitance violations
    eco: after hold swaps, round 2: slow setup 12.1 ps, slow hold 12.3 ps, fast setup 302.6 ps, fast hold -3.3 ps, 0 slew and 0 capacitance violations
    eco: hold -3.3 ps at u_datapath.u_stage1.g_tree[2].g_level[0].g_adder[0].second[29]$_DFF_P_/SI, u_datapath.u_stage1.g_tree\[2\].g_level\[0\].g_adder\[0\].second\[29\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: -0.4 ps
    eco: hold -0.4 ps at u_datapath.u_stage1.g_tree[2].g_level[0].g_adder[0].second[29]$_DFF_P_/SI, clkbuf_leaf_221_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: 1.8 ps
    eco: hold 3.0 ps at u_datapath.u_context.u_context_ram.u_ram/wd_in[8], sram_clkbuf_6 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: 6.0 ps
    eco: after capture-side swaps: slow setup 12.1 ps, slow hold 12.3 ps, fast setup 302.6 ps, fast hold 1.8 ps, 0 slew and 0 capacitance violations
    eco: swaps by kind: setup 0, slew 0, hold 18, capture side 3, total 21

The worst hold path at FF is again ``scan_in[4]`` into chain 4's first
flop, as in runs 18 and 21. Two of the capture-side swaps are clock leaf
buffers; the frozen check's ``except`` names them (e4b2d08), and run
21's third, ``sram_clkbuf_0``, is not swapped here.

``make views`` (one model session at a time, beside run 23's routing)
wrote the views committed in e4b2d08. The LEF and the pin table are
unchanged; the models and boundary SDCs follow the new layout::

    views: func FF calibrated model at the top level: at most +0.00 ps against the block (reg_wdata[31] setup rise); outputs on the max side +21.28 ps (sw_ack setup rise), not judged
    views: func SS calibrated model at the top level: at most +0.00 ps against the block (adc_q1[1] setup rise); outputs on the min side +74.49 ps (scan_out[6] hold rise), not judged

The whole sign-off run, ``make signoff RUN='run 22' CPUS=12-14
VIEWS_JOBS=1`` at e4b2d08, built the views again, ran ``signoff run
--record``, the project's own checks and the power table::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        42 of 42 items passed, 284 s
    PASS  frozen       20 of 20 items passed, 303 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  clocks       16 of 16 items passed, 525 s
    PASS  ir           2 of 2 items passed, 594 s
    PASS  drc          3 of 3 items passed, 674 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  routing      5 of 5 items passed, 787 s
    SIGNOFF PASS fluting_dfe: 30 passed; not applicable: antenna, levels, faults, record
    scan_shift PASS: 9 chains shift their pattern, lengths 0:1515 1:1515 2:1515 3:1516 4:1515 5:1515 6:1515 7:1516 8:93 (239 s)
    xcheck PASS: no control output unknown after reset: 1_2_yosys.v 6000 cycles, 6_final.v 6000 cycles (199 s)
    cell_share PASS: SLVT share 0.26% (243 of 94115 standard cells), limit 25% (3 s)
    power_report PASS: run 22, workload at TT 64.19 mW

All six clock reports and the routed floorplan check passed. Figures
(f041167 records them in ``runs/signoff.csv``):

======================================== ================ ================
Figure                                   Run 21           Run 22
======================================== ================ ================
setup at SS (``func``)                   +11.4 ps         +12.1 ps
setup at SS (``shift``)                  +826.0 ps        +824.2 ps
hold at FF (``func`` and ``shift``)      +2.6 ps          +2.4 ps
hold at SS / TT                          +12.2 / +14.4 ps +15.2 / +12.0 ps
register clock-pin slew at TT            44.5 ps          47.2 ps
port register skew at SS                 30.2 ps          30.9 ps
``clk`` tree at SS: max, skew            485.3, 72.4 ps   484.8, 72.2 ps
``clk`` tree at FF: max, skew            312.9, 71.5 ps   312.9, 71.7 ps
IR drop, VDD / VSS                       2.11% / 2.08%    2.11% / 2.08%
sign-off power at TT                     90.25 mW         90.24 mW
wire                                     600,217 um       600,090 um
cells resized by the ECO                 24               21
======================================== ================ ================

Further DRC draws, ``make drc-seeds`` (seeds 1 to 4) and then seeds 5 to
8 two at a time with the same command, all passed. Their window count,
``scripts/drc_windows.py`` over the sign-off run's folder and seeds 1 to
8::

    drc_windows: distinct windows passed: 291 of 442; never checked: 151
    drc_windows PASS: 291 of 442 windows passed in 9 draws, 151 never checked (16 s)

Seeds 9 and 10 were stopped unfinished, and 11 and 12 never started, to
end the session's runs in time.

Run 23
------

Run 23's global route database is not run 22's: the two differ in one
small table (a list of 14 entries where run 22's has 13, four bytes).
Their route guides and global route logs are equal. The global route
step alone (ORFS ``do-5_1_grt``), run again on run 23's clock tree
database in the same checkout pinned to 12 cores, wrote run 23's
database again; run in a third checkout (``/work/f32``, a copy of run
23's build) pinned to 8 cores, it wrote a third database. Which table
this is, and why it differs, was not traced.

Run 23's first detailed route attempt was killed for memory (beside run
22's sign-off run) 80% into the router's second pass. Its log, times and
memory aside, is equal to run 22's up to that point: the first pass read
31,731 markers and the second pass's progress counts match. Started
again, alone, it read 31,731 in its first pass and was stopped in its
second when the session's runs had to end. So run 23's final layout was
not compared with run 22's, and repeatability from another checkout is
shown through the clock tree stage only.

Open
----

- Hold at FF is +2.4 ps, under the ECO's own 5 ps aim.
- The timing models' outputs on the side that their corner does not
  serve (``signoff/pending``): the SS models up to +74.5 ps on hold at
  ``scan_out[6]``, the FF models up to +21.3 ps on setup at ``sw_ack``.
- The release run (``make release``) was not run on run 22.
- Run 23 did not reach its final layout; the global route databases of
  two checkouts differ in one small table, of unknown cause.
- DRC: 151 of the 442 windows were never checked on this layout.
- A user who is not root needs user namespaces for the flow stages.
