Fluting-DFE runs
================

Each row is one run of the flow that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty), and hold
at the fast corner. A dash means that the run did not reach the stage that
gives the figure. Marker counts are those of the detailed router's pass
named, for runs that were stopped before the router finished. Run 9's
routed row is the flow's final report (OpenROAD's extraction) before the
ECO; its final row is the sign-off command's, on the ECO's layout. Run
10's routed row is the flow's, and its ECO row is the sign-off command's
``slack`` check alone. Run 11's and run 12's final rows are the whole
sign-off run's. Run 13, a second clean clone of run 12's commit, was
killed for memory in its first detailed-routing pass. Run 14's final row
is its whole sign-off run's. Run 15, a second clean clone of run 14's
commit, gave run 14's databases byte for byte through the ECO's final
database and was stopped while it wrote the ECO's GDS. Run 16, a clean
clone of fcf95d6 (the same stage inputs) made with one command, gave run
14's databases and views byte for byte; its final row is its release
run's. Run 17 is the first layout of ac4419f with the new shift
constraints; its final row is its whole sign-off run's, which failed. Run
18 mended its misses; its final row is its whole sign-off run's. Run 19
raised the route stage's hold aim and was stopped in detailed routing; its
row is the route stage's own estimate after its last repair. Run 20 added
delay cells in the ECO and was stopped in the ECO's detailed route. Run
21 is the ECO stage alone on run 18's routed layout; its final row is its
whole sign-off run's. Run 22 is the first layout built at fixed paths
with a fixed environment; its final row is its whole sign-off run's. Run 23, a
second checkout of run 22's commit, was stopped in its detailed routing;
its row is the router's first pass. Run 24 is the first layout built with
OpenMP's pool fixed at each stage's thread count; its final row is its
whole sign-off run's. Run 25 is a clean checkout of run 24's commit, on 8
processors with the tools shown an 8-processor machine; its final row is
its whole sign-off run's, whose figures equal run 24's. Run 26 is a clean
checkout of 9daef51, with the global route step on one thread, built and
signed off with one ``make signoff`` on 8 processors in 22 GB of memory
with swap; it gave run 24's layout and views, and its final row is its
whole sign-off run's, whose figures equal run 24's. Run 27 is a clean
checkout of 97bfdea with no build folder, run with one ``make
signoff``; it gave run 24's databases through the global route and was
stopped in detailed routing, whose pass its row names.

=== ============================== ============== ============ ====== ======= ======== =============== ============= ============================
Run What changed                   Stage          WNS ps       TNS ps Hold ps Overflow DRC markers     Cell area um2 Record
=== ============================== ============== ============ ====== ======= ======== =============== ============= ============================
1   first synthesis, 7-tap stage 1 synthesis      \-           \-     \-      \-       \-              13,295        01_first_synthesis.rst
2   SLVT out of mapping            placement      +114.5       0      \-      \-       \-              14,083        02_first_placement.rst
3   3-tap stage 1, clock tree      clock tree     +39.0        0      -17     \-       \-              14,246        03_clock_tree.rst
4   first global route             global route   \-           \-     \-      stopped  \-              \-            04_routing.rst
5   scan enable buffered           detailed route +90.4 placed 0      \-      0        6,566 (pass 2)  12,931 placed 04_routing.rst
6   trunk rule at default width    detailed route \-           \-     \-      0        29,926 (pass 0) \-            04_routing.rst
7   leaf-ordered chains, HB cells  detailed route +4.1 tree    0      \-      0        31,225 (pass 0) 12,949 placed 05_hold_and_routing.rst
8   port registers at the mean     final          -18.3        -18.3  -4.1    0        0               14,090 final  05_hold_and_routing.rst
9   arrays by word, slew guard,    routed         -55.5        -234.7 -4.8    0        0               \-            06_names_and_eco.rst
\   repair margins, swap ECO       ECO (final)    +10.4        0      +5.1    0        0               14,169 final  06_names_and_eco.rst
10  pin plan, tree bypass, route   routed         +18.6        0      -8.2    0        0               14,208 routed 07_pin_plan_and_tree.rst
\   RC, fanout 32, ECO timer       ECO            +18.6        0      -16.1   0        0               \-            07_pin_plan_and_tree.rst
11  far clock pins on own buffer   routed         +17.5        0      -11.8   0        0               \-            07_pin_plan_and_tree.rst
\                                  ECO (final)    +17.5        0      -17.7   0        0               14,070 final  07_pin_plan_and_tree.rst
12  port reference after the tree  routed         +15.5        0      -7.2    0        0               \-            08_port_hold_and_release.rst
\                                  ECO (final)    +15.5        0      +0.9    0        0               14,070 final  08_port_hold_and_release.rst
13  second clone of run 12         detailed route \-           \-     \-      0        30,121 (pass 0) \-            08_port_hold_and_release.rst
14  randomization off, hold rounds routed         +10.7        0      -6.0    0        0               \-            09_repeatable_runs.rst
\                                  ECO (final)    +9.8         0      +4.5    0        0               14,070 final  09_repeatable_runs.rst
15  second clone of run 14         ECO database   \-           \-     \-      0        0, as run 14    \-            09_repeatable_runs.rst
16  one command, clean checkout    ECO (final)    +9.8         0      +4.5    0        0, as run 14    14,070 final  10_one_command_release.rst
17  bridge, shift case, models     ECO (final)    +11.0        0      -11.8   0        0               14,086 final  11_reset_and_shift.rst
18  trunk registers, route hold    ECO (final)    +11.4        0      -1.9    0        0               14,073 final  11_reset_and_shift.rst
19  route hold aim 20 ps           global route   +9.5 est.    \-     +14.4   0        \-              +4.1%         12_capture_side_eco.rst
20  ECO delay cells, routed        ECO route      \-           \-     \-      \-       400 (pass 0)    \-            12_capture_side_eco.rst
21  ECO capture-side swaps         ECO (final)    +11.4        0      +2.6    0        0               14,073 final  12_capture_side_eco.rst
22  fixed paths and environment    ECO (final)    +12.1        0      +2.4    0        0               14,073 final  13_fixed_paths.rst
23  run 22 from another checkout   detailed route \-           \-     \-      0        31,731 (pass 0) \-            13_fixed_paths.rst
24  OpenMP pool at thread count    ECO (final)    +10.2        0      +4.0    0        0               14,073 final  14_thread_pool.rst
25  run 24 on 8 processors         ECO (final)    +10.2        0      +4.0    0        0, as run 24    14,073 final  14_thread_pool.rst
26  one-thread global route, 22 GB ECO (final)    +10.2        0      +4.0    0        0, as run 24    14,073 final  15_one_thread_route.rst
27  clean checkout, no build/      detailed route \-           \-     \-      0        140 (pass 3)    \-            16_clean_checkout.rst
=== ============================== ============== ============ ====== ======= ======== =============== ============= ============================
