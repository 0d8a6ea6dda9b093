Run 27: make signoff from a clean checkout, with no build folder
================================================================

A clean checkout has no ``build/`` (it is in ``.gitignore``), and up to
c1e1151 no target made one: ``flow/fixed_paths.sh`` checked that
``rtl``, ``flow``, ``constraints`` and ``build`` were folders of the
current folder and stopped with exit 2 when one was not. So ``make
signoff`` in a clean checkout ended at once, before its first stage::

    stage synth: inputs changed or no result, running
    fixed_paths.sh: <clone>/build is not a folder; run from the checkout's top folder
    stage synth: failed (exit 2) in sh flow/fixed_paths.sh /tmp/flute /tmp/flute_build_mounted 8 setarch ...
    make: *** [Makefile:52: synth] Error 1

Runs 24 to 26 were all built with ``build/`` made before the first
stage (a folder or a link to one), and CI makes ``build/ci`` before it
calls ``make``, so none of them met the stop. This record mends it and
builds from a clean checkout (run 27).

The mend
--------

In 97bfdea, ``flow/fixed_paths.sh`` still requires ``rtl``, ``flow`` and
``constraints`` (the checkout's top folder) and makes ``build/`` there
when it is missing. A ``build`` that is there but is not a folder (a
file, or a link to a missing folder) is still refused, with a message
that says which. Every stage goes through the script, so every target
that runs a stage (``make synth`` to ``make eco``, ``make ci-place``,
``make test``, ``make signoff``, ``make release``) gets its build
folder. The sign-off command makes its own ``--out`` folders.

The script ran in a scratch folder with ``true`` as its command, once
for each case:

=========================================== ===========================================
Case                                        Result
=========================================== ===========================================
no ``rtl``, ``flow``, ``constraints``       exit 2, "... rtl is not a folder; run from the checkout's top folder"
``build`` a file                            exit 2, "... build is there but is not a folder (a file, or a link to a missing folder)"
``build`` a link to a missing folder        exit 2, the same message
no ``build``                                exit 0, ``build/`` made
``build`` a folder                          exit 0
``build`` a link to a folder                exit 0
=========================================== ===========================================

The script's content is an input of every stage, so the mend makes
every stage run again; its commands inside the namespace are unchanged.

Run 27
------

``git clone`` of the repository into an empty ``/work/clean39``, then
``git checkout 97bfdea``, with nothing else made in it, and from its top
folder, at the Makefile's defaults (``CPUS`` 0-7, ``ROUTE_CPUS`` 0-11)::

    make signoff RUN='run 27'

with the pinned packages of ``requirements.txt`` in a virtual
environment outside the checkout, first on ``PATH``, as the README's
tool list asks. The first stage made ``build/``, and every stage that
finished wrote run 24's database:

================= ================ ================ ============ ============
File              Run 24           Run 27           Run 27, time Run 26, time
================= ================ ================ ============ ============
``1_synth.odb``   ``e68005901167`` ``e68005901167`` 677 s        197 s
``2_floorplan``   ``7fbee0523121`` ``7fbee0523121`` 215 s        73 s
``3_place.odb``   ``47c8e2b7c6bc`` ``47c8e2b7c6bc`` 1,739 s      596 s
``4_cts.odb``     ``d39ca0b0083b`` ``d39ca0b0083b`` 847 s        324 s
``5_1_grt.odb``   ``50ded1e51036`` ``50ded1e51036`` 2,270 s      764 s
================= ================ ================ ============ ============

(The first 12 hexadecimal digits of each file's SHA-256. The times are
the stage's wall time, and for ``5_1_grt.odb`` the global route step's
within the route stage.)

The detailed router's passes gave run 24's marker counts as far as they
ran: 31,921, 4,648, 3,671 and 140 after passes 0 to 3. The run was
stopped at 06:02 UTC, 4 h 37 min after it began, as the detailed
router's pass 4 began, to leave the session's time for CI: it did not
reach the ECO, the views or the sign-off run. So run 27 shows the clean
checkout passing the point where it stopped before, its databases equal
to run 24's through the global route and its marker counts equal to run
24's through pass 3; it is not a ``SIGNOFF PASS``.

This machine's processors (Intel Xeon at 2.00 GHz, 15 of them) ran the
stages 2.6 to 3.4 times slower than run 26's machine (table above), and
the detailed router's first pass 3.8 times (53 min 1 s, against 13 min
54 s in run 24). At that pace the route stage would take about four
hours and the whole ``make signoff`` seven to eight, more than fits in
one session with time left for CI. A CI rehearsal (below) ran beside
the run's first four stages, on processors 8 to 14 apart from the run's
0 to 7; the detailed router ran alone.

CI's script, ``.ci/run``, was rehearsed in another clean clone of
97bfdea with an empty ``HOME`` (``env -i``) and ``CPUS=8-14``: install,
then ``make -k test`` in 3,440 s, 2 passed and 0 failed. CI makes
``build/ci`` before it calls ``make``, so it does not show the mend;
run 27 does.

A second machine
----------------

Before the mend, a clean checkout of c1e1151 was built on a second
machine (8 processors, 23 GB of memory with a swap file added for the
route, run as root), with only an empty ``build/`` made before, by
``make signoff`` at the Makefile's defaults. These figures are as
reported from that machine; they were not made here. Every database
from synthesis to the ECO's, and the ECO's netlist and DEF, were run
24's (``1_synth.odb`` ``e68005901167`` to ECO ``6_final.odb``
``f8b8071453f5``, ``6_final.v`` ``4d2b8b5dc71b``, ``6_final.def``
``537a5efba96a``), with run 24's marker counts in the detailed router's
passes (31,921, 4,648, 3,671, 140, 1, 1, 0). The route stage took
8,450 s. ``make signoff`` ended with exit status 0 after 4 h 7 min:
``SIGNOFF PASS`` with ``rebuilt`` 8 of 8, setup and hold slack and
power as run 24's, and the project's own checks and power table passed.
So the repeatability mend of 019ef21 and 9daef51 held on a second
machine of another memory size, once ``build/`` existed.

Open
----

- ``make signoff`` from a clean checkout with no ``build/`` has not yet
  ended on this machine: run 27 was stopped in detailed routing. The
  last finished layout is run 24's (the flow of 019ef21, signed off at
  0897c49), rebuilt by run 26 at 9daef51 and by the second machine at
  c1e1151, both with ``SIGNOFF PASS``. That run 27's later stages would
  give run 24's layout is expected, since the mend changes no command
  inside the stages' namespace, but it was not shown.
- One second machine was tried, by its reported figures; no other
  processor model, kernel or library.
- The other open items of record 15 stand: the route stage's memory,
  the untraced threaded part of the global route step, the fix at the
  wrong depth, hold at FF, the timing models' other-side figures, and
  the release run.
