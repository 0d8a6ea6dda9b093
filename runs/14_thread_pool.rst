Runs 24 and 25: one layout from 8 or 12 processors
===================================================

A clean checkout of 0e900ba on a machine of 8 processors repeated run
22's floorplan and placement databases, but not its clock tree
(``4_cts.odb`` ``b1e814c7024d`` against run 22's ``ea7231738a0a``). So a
``make signoff`` there could not rebuild run 22's layout, and its
``rebuilt`` check could not pass against run 22's views. This record
finds what the clock tree followed, mends it, and builds the layout
twice: run 24 in the project's checkout, and run 25 in a clean checkout
at another path, on 8 processors with the machine's processor count
shown to the tools as 8.

What the clock tree followed
----------------------------

Run 22's placed database (``3_place.odb`` ``47c8e2b7c6bc``) went through
the clock tree stage of 0e900ba again, on this machine, in two new
checkouts (``make cts``):

======================= ======================== ================
Processors (``CPUS``)   Checkout                 ``4_cts.odb``
======================= ======================== ================
0-11 (run 22)           ``/work/main``           ``ea7231738a0a``
0-7                     ``/work/c8``             ``b1e814c7024d``
7-14                    ``/work/c8b``            ``b1e814c7024d``
======================= ======================== ================

The 8-processor databases are the second machine's. So the database
follows the number of processors that the stage may run on (its
affinity mask), not which processors they are nor the machine. The logs
of the two are equal but for times. ``write_def`` writes the same file
for both: the same cells with the same names at the same places on the
same nets. What differs is the order in which the stage's repair created
its hold buffers: instance id 36649 is ``hold8736`` in run 22's database
and ``hold8743`` in the 8-processor one, and 36 such buffers trade ids.
A later stage that walks the database in id order then works in another
order.

In the global route step, traced with ``strace -f -e
trace=sched_getaffinity``, the only reads of the affinity mask are
libgomp's, once as each OpenMP program loads; the other stages were not
traced. OpenMP sizes its default
thread pool from the mask unless ``OMP_NUM_THREADS`` sets it. How the
pool's size moves the order of the repair's buffers was not traced; the
addresses that the repairs order their work by (run record 13) are the
likely path.

The clock tree step (ORFS ``do-cts``, through ``flow/fixed_paths.sh``
with ``OMP_NUM_THREADS=8`` added to its environment) on the same placed
database:

======================================================== ================
Processors                                               ``4_cts.odb``
======================================================== ================
0-7                                                      ``d39ca0b0083b``
3-14                                                     ``d39ca0b0083b``
0-11, ``/sys/devices/system/cpu/online`` bound to "0-7"  ``d39ca0b0083b``
======================================================== ================

The third shows the tools an 8-processor machine: ``get_nprocs``, which
``std::thread::hardware_concurrency`` and ``os.cpu_count`` read, returns
8 there.

The mend
--------

``flow/fixed_paths.sh`` takes the stage's thread count and sets
``OMP_NUM_THREADS`` to it in the fixed environment: ``THREADS`` (8) for
every stage, ``ROUTE_THREADS`` (12) for the detailed router. Every stage
lists the script among its inputs, so every stage ran again, and the
layout is a new one, run 24.

The global route database
-------------------------

The global route stage still writes one of two databases, from run to
run rather than from the processor count. Its step (ORFS
``do-5_1_grt``) on run 24's clock tree database:

================================================ ================
Run of the step                                  ``5_1_grt.odb``
================================================ ================
run 24, 8 processors (0-7)                       ``50ded1e51036``
``/work/c8``, 12 processors (3-14)               ``39264046c7b5``
``/work/c8``, 8 processors (0-7)                 ``50ded1e51036``
``/work/c8``, 12 processors (3-14), under strace ``50ded1e51036``
run 25, 8 processors (7-14)                      ``39264046c7b5``
================================================ ================

The two databases differ in two lists of ids, of 270 and 596 entries in
one and 269 and 597 in the other; each pair holds the same ids, one of
them twice in the longer list. By their values (up to 529,865, more than
the design's instances or nets) they are likely pin ids, such as an
access point's list of the pins that use it; which table holds them was
not found. The route guides, the logs and every pin's preferred access
points (dumped with the database's Python interface) are equal. The
detailed router runs its own pin access again at its start.

Runs 24 and 25
--------------

Two builds of 019ef21 from empty build folders:

- Run 24: ``/work/main`` (10 characters), ``build/`` a link to
  ``/var/cache/fluting_build``, ``make eco`` at the Makefile's defaults
  (``CPUS`` 0-7, ``ROUTE_CPUS`` 0-11) from the session's shell.
- Run 25: ``/work/second_machine_b`` (22 characters), a clean clone,
  ``build/`` a link to ``/var/cache/bbuild``, ``make cts`` and then
  ``make eco`` with ``CPUS=7-14 ROUTE_CPUS=7-14``, under
  ``taskset -c 7-14``, with a variable added to the shell's environment
  and ``/sys/devices/system/cpu/online`` bound to "0-7" in a mount
  namespace of its own, so that every stage, the detailed router
  included, saw 8 processors. Its route stage started once run 24's had
  ended.

================= ================ ================
File              Run 24           Run 25
================= ================ ================
``1_synth.odb``   ``e68005901167`` ``e68005901167``
``2_floorplan``   ``7fbee0523121`` ``7fbee0523121``
``3_place.odb``   ``47c8e2b7c6bc`` ``47c8e2b7c6bc``
``4_cts.odb``     ``d39ca0b0083b`` ``d39ca0b0083b``
``5_1_grt.odb``   ``50ded1e51036`` ``39264046c7b5``
``5_route.odb``   ``925195d1e4b0`` ``925195d1e4b0``
``6_final.odb``   ``f8b8071453f5`` ``f8b8071453f5``
``6_final.v``     ``4d2b8b5dc71b`` ``4d2b8b5dc71b``
``6_final.def``   ``537a5efba96a`` ``537a5efba96a``
``6_final.gds``   ``ea09b2deaf57`` ``1e05f8b6529c``
``6_final.spef``  ``ca4b1e4bc0a2`` ``17aabf84fbc2``
================= ================ ================

(``2_floorplan`` is ``2_floorplan.odb``; the ``6_final`` files are the
ECO's.) The two GDS files differ only in the dates of their 210 library
and structure headers: with those fields set to zero, a record-by-record
digest of both is ``7b6f54eeb07c``. The two SPEF files differ only in
their ``*DATE`` line. The placement is run 22's
(``47c8e2b7c6bc``): the placement stage had given one database on 8 and
12 processors before the mend too. The two global route databases are
the two of the table above, and the detailed router wrote one routed
database from both, on 12 processors in run 24 and on 8 in run 25, with
the same marker counts in every pass (31,921, 4,648, 3,671, 140, 1, 1,
0).

Run 24
------

========= ======= ============
Stage     Time    Peak memory
========= ======= ============
synth     194 s   0.9 GB
floorplan 71 s    1.2 GB
place     582 s   2.0 GB
cts       322 s   2.4 GB
route     3,757 s 35.4 GB
finish    308 s   3.9 GB
eco       427 s   3.8 GB
========= ======= ============

Run 25's route stage took 5,048 s (34.3 GB) on its 8 processors.

The ECO::

    eco: routed design: slow setup 3.0 ps, slow hold 1.7 ps, fast setup 302.6 ps, fast hold -7.6 ps, 0 slew and 0 capacitance violations
    eco: after setup swaps: slow setup 10.2 ps, slow hold 1.7 ps, fast setup 302.6 ps, fast hold -7.6 ps, 0 slew and 0 capacitance violations
    eco: after hold swaps, round 1: slow setup 10.2 ps, slow hold 12.4 ps, fast setup 302.6 ps, fast hold -2.0 ps, 0 slew and 0 capacitance violations
    eco: hold -2.0 ps at u_datapath.u_stage1.g_tree[2].g_level[0].g_adder[0].second[29]$_DFF_P_/SI, u_datapath.u_stage1.g_tree\[2\].g_level\[0\].g_adder\[0\].second\[29\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: 1.1 ps
    eco: hold 1.1 ps at u_datapath.u_stage1.g_tree[2].g_level[0].g_adder[0].second[29]$_DFF_P_/SI, clkbuf_leaf_221_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: 3.3 ps
    eco: hold 3.9 ps at u_datapath.u_context.u_context_ram.u_ram/wd_in[8], sram_clkbuf_6 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: 6.9 ps
    eco: hold 4.8 ps at u_buffer.u_bank0_ram0.u_ram/wd_in[9], sram_clkbuf_0 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: 8.2 ps
    eco: after capture-side swaps: slow setup 10.2 ps, slow hold 12.4 ps, fast setup 302.6 ps, fast hold 3.3 ps, 0 slew and 0 capacitance violations
    eco: swaps by kind: setup 2, slew 0, hold 20, capture side 4, total 26

The routed design's setup at SS, +3.0 ps in the ECO's timer, is 9.1 ps
below run 22's; two setup swaps on one ``u_stage5`` adder path took it to
+10.2 ps. The worst hold path at FF is again ``scan_in[4]`` into chain
4's first flop. Three of the capture-side swaps are clock leaf buffers;
the frozen check's ``except`` names them (0897c49).

``make views`` (one model session at a time) wrote the views committed
in 0897c49. The LEF and the pin table are unchanged; the models and
boundary SDCs follow the new layout::

    views: func FF calibrated model at the top level: at most +0.00 ps against the block (reg_we setup fall); outputs on the max side +19.40 ps (sw_ack setup rise), not judged
    views: func SS calibrated model at the top level: at most +0.00 ps against the block (reg_wdata[9] setup rise); outputs on the min side +73.24 ps (scan_out[6] hold rise), not judged

The whole sign-off run, ``make signoff RUN='run 24' CPUS=0-6
VIEWS_JOBS=2`` at 0897c49, built the views again, ran ``signoff run
--record``, the project's own checks and the power table::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        42 of 42 items passed, 176 s
    PASS  frozen       20 of 20 items passed, 275 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  clocks       16 of 16 items passed, 387 s
    PASS  ir           2 of 2 items passed, 640 s
    PASS  drc          3 of 3 items passed, 650 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  routing      5 of 5 items passed, 737 s
    SIGNOFF PASS fluting_dfe: 30 passed; not applicable: antenna, levels, faults, record
    scan_shift PASS: 9 chains shift their pattern, lengths 0:1515 1:1515 2:1515 3:1516 4:1515 5:1515 6:1515 7:1516 8:93 (212 s)
    xcheck PASS: no control output unknown after reset: 1_2_yosys.v 6000 cycles, 6_final.v 6000 cycles (215 s)
    cell_share PASS: SLVT share 0.26% (246 of 94115 standard cells), limit 25% (3 s)
    power_report PASS: run 24, workload at TT 64.19 mW

All six clock reports and the routed floorplan check passed. Figures
(``runs/signoff.csv`` records them):

======================================== ================ ================
Figure                                   Run 22           Run 24
======================================== ================ ================
setup at SS (``func``)                   +12.1 ps         +10.2 ps
setup at SS (``shift``)                  +824.2 ps        +824.4 ps
hold at FF (``func`` and ``shift``)      +2.4 ps          +4.0 ps
hold at SS / TT                          +15.2 / +12.0 ps +13.3 / +13.3 ps
register clock-pin slew at TT            47.2 ps          47.2 ps
port register skew at SS                 30.9 ps          30.8 ps
``clk`` tree at SS: max, skew            484.8, 72.2 ps   485.0, 71.2 ps
``clk`` tree at FF: max, skew            312.9, 71.7 ps   312.4, 71.1 ps
IR drop, VDD / VSS                       2.11% / 2.08%    2.11% / 2.08%
sign-off power at TT                     90.24 mW         90.25 mW
wire                                     600,090 um       600,151 um
cells resized by the ECO                 21               26
======================================== ================ ================

The four further DRC draws of ``make drc-seeds`` (seeds 1 to 4) ran side
by side, each as ``signoff run signoff/fluting_dfe.toml --only drc --seed
N --out build/signoff/drc_seed_N``, the make target's own command, and
all passed; then ``make drc-windows``::

    drc_windows: distinct windows passed: 237 of 442; never checked: 205
    drc_windows PASS: 237 of 442 windows passed in 5 draws, 205 never checked (9 s)

The release run was not run on run 24.

Run 25's sign-off run
---------------------

``make signoff RUN='run 25' CPUS=7-14 ROUTE_CPUS=7-14 VIEWS_JOBS=2``
in run 25's checkout, pulled to 0897c49 (run 24's views) once its ECO had
ended, in the same 8-processor namespace and environment. Every stage was
skipped as unchanged. The eight views that it built are byte-equal to the
committed ones::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        42 of 42 items passed, 278 s
    PASS  drc          3 of 3 items passed, 1084 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    SIGNOFF PASS fluting_dfe: 30 passed; not applicable: antenna, levels, faults, record

Of the report's 105 figures, all but the RTL simulation's time (14.94 s
against 14.92 s) equal run 24's. Its own checks, the routed floorplan
check and the power table passed, and its power table equals run 24's
but for the run's name. The command ended with exit status 0.

Open
----

- Hold at FF is +4.0 ps, under the ECO's own 5 ps aim.
- The timing models' outputs on the side that their corner does not
  serve (``signoff/pending``): the SS models up to +73.2 ps on hold at
  ``scan_out[6]``, the FF models up to +19.4 ps on setup at ``sw_ack``.
- The global route stage writes one of two databases from run to run, of
  a cause that was not found; the detailed router gave one routed
  database from both here.
- No second machine was at hand: run 25 showed the tools an 8-processor
  machine on this one (affinity mask and ``get_nprocs``). Other processor
  models, kernels or libraries were not tried. The route stage needs
  35.4 GB (34.3 GB in run 25), more than a machine of 23 GB has.
- The release run was not run on run 24, and 205 of the 442 windows
  were never checked on this layout.
- A user who is not root needs user namespaces for the flow stages.
