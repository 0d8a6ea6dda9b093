Runs 10 and 11: fixed pin plan, a tree without surplus delay, route estimate from extraction
=============================================================================================

Run 9 was signed off, but its outline and pins followed each synthesis,
its clock figures came from the placement estimate, and its routed design
only closed after the ECO patched 55.5 ps of setup, 4.8 ps of hold and
7 slew pins. Runs 10 and 11 take the layout again from the floorplan with
the fixes below, each found on run 9's own databases. Each ran from a clean
checkout with an empty ``build/`` in one command (``make signoff
RUN='run 10'`` at commit ac5ad07, ``make signoff RUN='run 11' CPUS=8-14``
at commit a5d9b38, which adds one step to the tree stage).

Outline and pin plan
--------------------

The die (254.88 x 162.00 um) and core (250.56 x 157.68 um) are now fixed
in ``flow/layout.mk``. ``flow/floorplan.py`` checks each synthesis
against them and stops when the starting utilization is more than one
point from 46%. Run 10's synthesis, which equals run 9's line for line
apart from the source paths in its attributes, reads 46.1%.

The pin plan (``flow/pin_plan.py``) puts every one of the 228 signal pins
on every twelfth track of its layer, from the floorplan on, through the
flow's ``FOOTPRINT_TCL`` hook, so the I/O placer has nothing left to
place. The converter pins follow the packer's beat word level with the
middle bank 0 macro, the output and switch pins stand mid-height on the
east edge, scan and the register port stand over the parameter memory,
and ``clk`` stands under run 9's root buffer. ``check_floorplan.py`` now
compares every pin's layer and rectangle with the plan. On a copy of the
floorplan with ``adc_i0[3]`` moved it failed::

    check_floorplan: pin plan FAILED
        adc_i0[3] is on M6 at 0.000 40.000 0.072 40.032, the plan puts it on M6 at 0.000 65.600 0.072 65.632

Why the context save registers needed hold delay
------------------------------------------------

Timed on sign-off's extracted parasitics, run 9's worst routed path ended
at ``u_datapath.u_context.east_save[191]`` through an HB4xp67 hold buffer
that the tree stage had inserted. Without that buffer the endpoint had
+192.6 ps of setup and -20.6 ps of hold at FF. The 256 ``east_save``
registers hang behind the context clock gate on a branch to which the tree
builder's latency balancing had added eight delay buffers, while their
data launchers in stages 5 and 6 sit behind nested clock gates with one
delay buffer or none. At FF they were clocked 42 to 51 ps after their
launchers, and since the branches part at the root, the 5% derates acted
on nearly all of the latency (8.6 ps of reconvergence credit)::

    263.0 ^ u_datapath.u_stage6.line[5][31]$_DFFE_PP_/CLK
    334.3 v u_datapath.u_context.east_save[191]$_SDFFCE_PP0P_/D
    351.1 ^ u_datapath.u_context.east_save[191]$_SDFFCE_PP0P_/CLK
           -20.6   slack (VIOLATED)

The repair met the 25 ps of hold with an HB4xp67 that drives 9.7 fF of
wire, about 100 ps at FF and 232 ps at SS. The skew across the whole tree
had the same cause: 113.5 ps at SS between branches that the builder gave
0 to 10 delay buffers of about 25 ps each.

The tree stage now bypasses each delay buffer while every leaf below it
stays at or above the first percentile of the register arrivals, clusters
at most 20 sinks within 40 um, and drives each SRAM clock pin from a
buffer of its own beside its leaf buffer (the context memory's pin was its
leaf's far load, 15.5 ps after its write-data registers at FF). The guard
on moved port registers is now 42 ps at SS and 24 loads a leaf, because on
run 9's leaves that took registers the estimate at SS read up to 9.2 ps
under sign-off's routed slew at TT, and a register more than 40 um from
its leaf buffer moves to a nearer leaf of its branch.

Where global route lost 76 ps
-----------------------------

Run 9 read +20.9 ps at global route and -55.5 ps routed. On its worst 50
endpoints both clock latencies fell by about 60 ps once extracted and
cancelled within 3 ps. The loss was in the data path, half in wire and
half in cell delay, on long upper-layer nets beside the context memory's
pin face: their 227 nets were estimated at 1,355.8 fF and extracted at
1,550.4 fF. A fit of 93,364 extracted nets against their routed length by
layer gave M6 and M7 15 to 16% more capacitance than the platform's
values away from the macros, and the critical nets 12% more again. The
global-route stage now estimates with those values
(``flow/global_route_prepare.tcl``): on run 9's guides the routed-minus-
estimated gap on the worst 50 endpoints fell from -36.7 ps (mean) and
-76.5 ps (worst) to -10.0 and -35.2 ps. Repair aims 30 ps above zero.

Run 9's 7 slew pins were two read-data inverters of the context memory
that left the global-route stage at 273 and 289 ps, above the stage's own
target of 256 ps, because timing repair after the slew repair removed
buffers and checks slew only against 320 ps. The stage now repairs slew
again after timing repair (``flow/global_route_finish.tcl``). Nets of 64
loads or more reached 302 ps routed against 228 to 250 ps estimated, so
placement repair now splits every net above 32 loads.

The ECO session's timer
-----------------------

Inside ``flow/eco.tcl`` the worst slack read -1,358.5 ps after the setup
swaps, where a fresh session read +10.4 ps. The path slacks, parasitics
and guards were right: the cached worst slack (``sta::worst_slack_cmd``)
went stale when swaps came between pin slack queries. The ECO now reads
the worst slack from the timer's path ends, and again after a full update,
and stops on a gap of more than 1 ps. On run 9's database it made the
same 50 swaps, wrote the same database, and its readings equal fresh
sessions' within 0.05 ps (setup 10.4 ps at SS, hold 3.6 ps at FF). A copy
that kept the cached reading stopped with ``slow setup read -1358.5 ps
incrementally and 10.4 ps from a full update``.

A trial before the run
----------------------

Before run 10, the placement, tree and global-route stages ran from run
9's synthesis in a scratch folder (7 to 8 threads, so its figures differ
slightly from run 10's). Placement repair split 315 nets over 32 loads
with 1,744 buffers. The tree stage bypassed 19 delay buffers, the ``clk``
mean at SS (placement estimate) fell from run 9's 531.6 ps to 470.4 ps,
and hold repair at the tree took 213 buffers (run 9: 1,145). Global route
read +31.0 ps of setup on the new estimate, with 398 hold buffers (run 9:
545), no slew pin over and no overflow.

Run 10
------

Run 10's placement equalled the trial's, and so did its tree. Global
route read +31.0 ps of setup with no slew pin over and no overflow (21.1%
of the routing resources). The detailed router cleared its markers in five
passes (20,775, 4,102, 3,150, 89, 3, 0) in 1 h 21 min at 12 threads, with
a peak of 37.8 GB. Routed and extracted before the ECO, the flow read
+18.6 ps of setup at SS (run 9: -55.5 ps), no slew or capacitance pin over
(run 9: 7), and -8.2 ps of hold at FF on 10 endpoints. The ECO needed no
setup or slew swap, and made 19 hold swaps.

Two misses remained, both read after the ECO. The project's clock report
on the flow's extraction read five packer registers
(``u_buffer.write_row[5]``, ``[30]`` and ``[32]`` to ``[34]``) at up to
65.1 ps of clock-pin slew at TT, over the 60 ps limit. They hang 67 to
69 um from their leaf buffer on a gated leaf of 13 loads, the far-pin step
found no nearer leaf of their branch for them, and the placement estimate
had read 57.7 ps at TT. Every other register clock pin was at 50.1 ps or
less. Sign-off's ``slack`` check (``--only slack,clocks`` on the ECO's
layout) failed on hold::

    FAIL  slack        38 of 42 items passed, 329 s
            fail hold/func/FF: -0.016081 ns (at least 0), sw_wide to u_control.request_wide$_SDFF_PP0_/D; 10 of 25223 endpoints miss, by 0.03578 ns in all
            fail hold/func/TT: -0.004422 ns (at least 0), sw_wide to u_control.request_wide$_SDFF_PP0_/D; 1 of 25223 endpoints miss, by 0.004422 ns in all

The flow had read this path at -8.2 ps before the ECO's swaps and -4.5 ps
after. The port budgets count from a reference register that
``at_mean_arrival`` picks when the constraints are read, and the flow
kept the one that the tree stage picked
(``u_datapath.u_stage1.g_tree[6].g_term[1].field[8]``). On the routed
layout it arrived 13.5 ps after the mean at FF (289.2 against 275.7 ps),
so the flow timed every port input 13.5 ps late and left the hold of the
shortest port paths short. Sign-off picks the reference again in each
session. The other nine endpoints are converter inputs
(``u_buffer.beat_data``) at -0.1 to -3.5 ps.

Run 10 was stopped after its ECO, and run 11 started with the far-pin
buffer in the tree stage (commit a5d9b38): the far pins that no nearer
leaf can take go on a buffer of their own beside them, on the leaf
buffer's input net. On run 10's placement the five packer registers then
read 40.1 ps at SS on the estimate, against 59.7 ps without the buffer.

Run 11
------

Run 11 equals run 10 up to the tree stage, which put the five packer
registers on a buffer of their own (``far_clkbuf_0``) and took 211 hold
buffers. Global route read +30.6 ps of setup with no slew pin over, and
the detailed router cleared its markers in five passes (20,835, 4,159,
3,129, 124, 4, 0). Before the ECO the flow read +17.5 ps of setup at SS
and no slew or capacitance pin over. The project's clock report on the
flow's extraction of the routed layout (the same extraction as
sign-off's) read:

=================================== =============== ===============
``clk``, extracted                  Run 9           Run 11
=================================== =============== ===============
Insertion delay at SS, mean / max   491.0 / 539.4   446.7 / 489.4
Skew at SS                          113.5           74.3
Insertion delay at FF, mean / max   311.2 / 358.6   275.5 / 304.9
Skew at FF                          95.4            61.8
Worst register clock-pin slew, TT   58.3            53.0
=================================== =============== ===============

All within the budgets of 550 and 360 ps of insertion and 100 ps of skew,
and every register clock pin under the 54 ps aimed at. Timed as sign-off
does, with the port budgets' reference picked again at FF, the routed
layout read -21.4 ps of hold at ``u_control.request_wide`` before the ECO,
the same port path as run 10's miss. The ECO made 22 swaps (no setup, 1
slew, 21 hold), but it timed the port inputs against the tree stage's
reference, as in run 10, and no threshold-voltage swap left on that path
can give 16 ps, so the hold miss was expected to remain. The whole
sign-off run on run 11's ECO layout failed ``slack`` alone::

    FAIL  slack        38 of 42 items passed, 311 s
            fail hold/func/FF: -0.017654 ns (at least 0), sw_wide to u_control.request_wide$_SDFF_PP0_/D; 9 of 25223 endpoints miss, by 0.04022 ns in all
    PASS  clocks       16 of 16 items passed, 578 s
    SIGNOFF FAIL fluting_dfe (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup read +17.5 ps, power 90.2 mW at TT, cell area 14,070 um2. The
``lock`` check had no lock folder beside the clone to compare, and
``rebuilt`` had no entries at that commit. ``runs/signoff.csv`` holds this
run's figures. The ``make signoff`` recipe stopped at the failed run, so
the project's own checks and the power figures did not run on run 11.


Port hold for the next run
--------------------------

Commit 919065c picked the reference register again at the end of the
global-route stage and repaired hold against it. On run 10's tree it found
51 endpoints short of hold (worst -4.2 ps at ``u_buffer.beat_data[29]``)
and repaired them with 54 hold buffers. A reading of run 10's tree database
then showed the drift was already there at the end of the tree stage: on
the placement estimate the tree stage's reference
(``u_datapath.u_stage1.g_tree[6].g_term[1].field[8]``) arrived 15.5 ps
after the mean at FF (303.3 against 287.8 ps), and 13.5 ps after routing.
The tree stage had picked it when it first read the constraints, before it
bypassed delay buffers and moved registers. So the tree stage now reads the
constraints again once the tree is final, ahead of its repair, the global
route stage no longer repairs hold twice, and the ECO picks the reference
again on the routed wires, as sign-off does (commit 1c636bd). A tree
stage with this change ran on run 10's placement (three threads in a scratch folder: it ran without error, kept the SRAM and far-pin buffers, and took 211 hold buffers as run 11 did; the new reference's arrival was not read); no layout
has been routed with it.

Results
-------

==================================== ============ ============ ============
Figure                               Run 9        Run 10       Run 11
==================================== ============ ============ ============
Setup at SS, routed before the ECO   -55.5        +18.6        +17.5
Slew pins over, routed               7            0            0
Hold buffers at the tree stage       1,145        213          211
Hold buffers at global route         545          398          395         
Router markers after pass 0          32,295       20,775       20,835
ECO swaps (setup, slew, hold)        30, 6, 14    0, 0, 19     0, 1, 21
Hold at FF after the ECO (sign-off)  +5.1         -16.1        -17.7       
Clock-pin slew at TT (sign-off)      58.3         65.1         53.0 (own)
==================================== ============ ============ ============

Stage wall times and the largest process's peak memory, from
``stage_times.txt`` (run 10, eight threads, twelve for detailed routing):

========== ========= ================
Stage      Wall time Peak memory (GB)
========== ========= ================
synth      0:05:49   0.9
floorplan  0:01:59   1.2
place      0:16:19   2.0
cts        0:10:10   2.4
route      1:39:34   36.1
finish     0:08:53   3.9
========== ========= ================

Run 10's route stage ran beside run 11's placement, and run 11's beside
run 10's ECO, so neither time is that of a run alone. Run 11's detailed
routing took 1 h 14 min 30 s with a peak of 37.2 GB, including about six
minutes held stopped while run 10's router finished.

Not run or not checked
----------------------

- The whole ``signoff run`` was made on run 11 only. On run 10 only
  ``slack`` and ``clocks`` ran (``--only slack,clocks`` on the ECO's
  layout), and run 10 was stopped before its views.
- The port-hold fix (commit 1c636bd) ran through the tree stage on
  run 10's placement only; no layout has been routed with it.
- The own checks other than the clock report (func, SS, TT and FF, on
  the routed layout before the ECO) and the power figures were not run on
  runs 10 and 11. DRC covered the 89 of 442 windows that sign-off draws.
