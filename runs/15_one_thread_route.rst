Run 26: one global route database, the route's memory, and a second checkout in 22 GB
======================================================================================

Record 14 left two questions of a clean checkout on a second machine
open: the global route stage wrote one of two databases from run to run,
and the route stage needed 34.3 to 35.4 GB, more than the 23 GB of the
machine that the question came from. This record finds what the global
route database followed and mends it, reads where the route's memory
goes, and builds the layout again from a clean checkout on an emulated
machine of 8 processors and 22 GB of memory with swap (run 26).

The global route database
-------------------------

The global route step (ORFS ``do-5_1_grt``) ran on run 24's clock tree
database (``4_cts.odb`` ``d39ca0b0083b``) in three clean clones of
8c31116, each with its own build folder, through ``flow/fixed_paths.sh``
with a thread count of 1 (``NUM_CORES`` and ``OMP_NUM_THREADS``), each on
one processor (12, 13, 14), three side by side and then three more:

================================ ============================ ================
Threads                          Runs                         ``5_1_grt.odb``
================================ ============================ ================
8 (record 14)                    5                            ``50ded1e51036`` 3 times, ``39264046c7b5`` twice
12 (record 14)                   2 (in the 5 above)           both of the two
1                                6                            ``50ded1e51036`` every time
================================ ============================ ================

The second three ran while run 26 (below) built its placement and clock
tree on processors 0 to 7. Each took 13.0 to 13.3 minutes and 3.48 GB.

On one thread the step wrote run 24's database every time, and its route
guides (``cfe46d2af4a7``) and slack lines equal run 24's. So the
run-to-run difference came with the step's threads: which of its
threaded parts (the pin access at its start, the router, the repairs)
adds the duplicated id was not traced. On one thread the step takes 13
minutes, against 8.0 minutes on eight in run 24, where it kept 2.05
processors busy on average.

The mend (9daef51): the route target runs the global route step with
``GRT_THREADS``, 1, and the detailed router with ``ROUTE_THREADS`` (12)
as before. The step's database is run 24's, from which the detailed
router wrote run 24's routed database, so the layout is unchanged.

The route's memory
------------------

The detailed router's log of run 24 gives its memory as the first pass
goes::

    [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, memory = 3614.52 (MB), peak = 3613.31 (MB)
    [INFO DRT-0194] Start detail routing.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:00:29, memory = 10904.80 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:01:26, memory = 20805.70 (MB).
        Completing 30% with 6456 violations.
        elapsed time = 00:02:11, memory = 25077.75 (MB).
    ...
    [INFO DRT-0267] cpu time = 02:30:40, elapsed time = 00:13:54, memory = 31403.98 (MB), peak = 33854.15 (MB)

and the later passes stay between 31 and 36 GB. On 8 threads (run 25)
the stage's peak was 34.3 GB, on 12 (run 24) 35.4 GB: the memory hardly
follows the thread count.

To tell live data from memory that the C library keeps after it is
freed, the detailed router ran again on run 24's global route database
(12 threads, in a memory cgroup of 22 GiB) with
``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=65536:glibc.malloc.trim_threshold=65536``
added to its fixed environment in a scratch clone, so that large blocks
go back to the system as they are freed. It grew as before (10,901.52 MB
at 10%, 20,755.20 MB at 20%) and the cgroup stopped it at 23.1 GB, 2.5
minutes in. So the memory is held, not lost to the allocator.

The detailed router's source (OpenROAD's ``FlexDR::optimizationFlow``
and ``FlexDR::endWorkersBatch``, read in a public version of the
repository; this install's source is not on the machine) splits the die
into workers of a few global routing cells, sorts them into four
checkerboard groups, and runs each group as batches of workers that
keep their results until the batch ends. The die has 447 by 284 global
routing cells. By that reading, the memory follows the die's area (up
to a quarter of the die's workers held at a time), not the thread
count, as the two runs' peaks suggest; this install's router was not
traced further. Neither the
router's options (``help detailed_route``) nor ORFS's variables set the
batch. The route stage's memory is left as it is, and the README gives
it as what a machine needs, in memory and swap.

Run 26
------

A clean clone of 9daef51 at ``/work/second_machine_26`` (24
characters), ``build/`` a link to an empty ``/var/cache/build26``, and
one command from it::

    make signoff RUN='run 26' CPUS=0-7 ROUTE_CPUS=0-7

under ``taskset -c 0-7``, with a variable added to the shell's
environment and ``/sys/devices/system/cpu/online`` bound to "0-7" in a
mount namespace of its own (as run 25), and in a memory cgroup whose
limit was 22,000,000,000 bytes, with a swap file of 24 GiB on the
machine. So every stage saw 8 processors and at most 22 GB of memory,
and had swap for the rest. Nothing else ran beside it but the second
three global route steps above, on processors 12 to 14, outside its
cgroup.

================= ================ ================
File              Run 24           Run 26
================= ================ ================
``1_synth.odb``   ``e68005901167`` ``e68005901167``
``2_floorplan``   ``7fbee0523121`` ``7fbee0523121``
``3_place.odb``   ``47c8e2b7c6bc`` ``47c8e2b7c6bc``
``4_cts.odb``     ``d39ca0b0083b`` ``d39ca0b0083b``
``5_1_grt.odb``   ``50ded1e51036`` ``50ded1e51036``
``5_route.odb``   ``925195d1e4b0`` ``925195d1e4b0``
``6_final.odb``   ``f8b8071453f5`` ``f8b8071453f5``
``6_final.v``     ``4d2b8b5dc71b`` ``4d2b8b5dc71b``
``6_final.def``   ``537a5efba96a`` ``537a5efba96a``
``6_final.gds``   ``ea09b2deaf57`` ``13e7628f3e73``
``6_final.spef``  ``ca4b1e4bc0a2`` ``559e381bd7e5``
================= ================ ================

(The ``6_final`` files are the ECO's.) With the dates of their 210
library and structure headers set to zero, both GDS files digest to
``7b6f54eeb07c``, as in record 14; the SPEF files are equal but for
their ``*DATE`` line. The detailed router's marker counts in its seven
passes are run 24's (31,921, 4,648, 3,671, 140, 1, 1, 0).

========= ======= =============
Stage     Time    Peak resident
========= ======= =============
synth     197 s   0.9 GB
floorplan 73 s    1.2 GB
place     596 s   2.0 GB
cts       324 s   2.4 GB
route     7,000 s 20.4 GB
finish    332 s   3.9 GB
eco       456 s   3.9 GB
========= ======= =============

The route stage's global route step took 764 s on its one thread; the
detailed route step took 6,220 s (its ``detailed_route`` 6,168 s),
against 5,048 s for the whole route stage of run 25 on 8 processors in
memory. The cgroup's memory, sampled every 30 s, stood at its limit
through the detailed router's first passes, and the machine's free swap
fell to 5,382,276 kB of 25,165,820 kB: up to 20.3 GB of swap in use, and
memory and swap together up to 36.4 GB.

The sign-off part of the command built the views (three model sessions
at a time), ran ``signoff run --record``, the project's own checks and
the power table::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  ir           2 of 2 items passed, 713 s
    PASS  drc          3 of 3 items passed, 1067 s
    PASS  mutants      2 of 2 items passed, 1145 s
    SIGNOFF PASS fluting_dfe: 30 passed; not applicable: antenna, levels, faults, record
    scan_shift PASS: 9 chains shift their pattern, lengths 0:1515 1:1515 2:1515 3:1516 4:1515 5:1515 6:1515 7:1516 8:93 (229 s)
    xcheck PASS: no control output unknown after reset: 1_2_yosys.v 6000 cycles, 6_final.v 6000 cycles (200 s)
    cell_share PASS: SLVT share 0.26% (246 of 94115 standard cells), limit 25% (3 s)
    power_report PASS: run 26, workload at TT 64.19 mW

The six clock reports and the routed floorplan check passed, and the
command ended with exit status 0 after 3 hours 7 minutes. The eight
views that it built are byte-equal to the committed ones (``rebuilt``).
Of the report's 1,477 values, those that differ from run 24's report are
the checks' times, the paths of the build folder, the GDS's digest and
the RTL simulation's time (14.39 s against 14.92 s); every other figure
is run 24's, and ``runs/signoff.csv``, which the recording run wrote
again, is unchanged. Its power table equals the committed one but for
the run's name, and was not committed.

Open
----

- No second machine was at hand: run 26 emulated one on this machine
  (affinity mask, ``get_nprocs`` and a memory cgroup). Other processor
  models, kernels or libraries were not tried.
- The route stage holds about 36 GB. A machine with less memory builds
  the layout only with swap for the rest, and more slowly: run 26 took
  7,000 s for the stage in 22 GB with up to 20.3 GB of swap.
- Which threaded part of the global route step added the duplicated id
  was not traced; one thread was seen to give one database in 7 runs
  (the six above and run 26's).
- The fix stays at the wrong depth: the tool's order follows addresses
  and thread pools, and the project fixes the environment and the
  thread counts.
- Hold at FF is +4.0 ps, under the ECO's own 5 ps aim, and the timing
  models' other-side figures stand (``signoff/pending``), as in record
  14.
- The release run was not run on this layout.
