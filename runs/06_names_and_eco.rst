Run 9: register names through synthesis, clock slew at the tree, a metal-free ECO
==================================================================================

Run 8's whole sign-off run left four checks open: ``rtl``, ``slack``,
``clocks`` and ``electrical``. Run 9 starts again from synthesis with the
fixes that those reports justify, and its final layout passes through an
ECO stage that swaps threshold voltages only.

Register names through synthesis
--------------------------------

The sign-off comparison with the RTL pairs the final netlist's registers
with the RTL's by name. On run 8 it reported 4,413 of 12,425 registers'
next states different, with 1,062 RTL registers and 624 netlist registers
unpartnered, most of them in the mixers' and filters' carry-save rows
(``kept_q``, ``rounded_q``, ``p3_carry``, ``p3_sum``), the NCO's lane
offsets and the arrays written at a computed index (``stages_run``,
``tag_set``).

The synthesized netlist shows the cause. ``rounded_q`` in the mixer is an
unpacked array of two 17-bit words, one written by each generate block.
The RTL reader turns such arrays into memories; the memory passes of
coarse synthesis joined the two words into one 34-bit word, and every
flip-flop took the first word's name: ``rounded_q[0][20]`` held bit 3 of
``rounded_q[1]`` (its D pin is ``g_part[1].sum[10]``), while the
comparison, which maps memories word by word, names that register
``rounded_q[1][3]``. Where the joined word's bit numbers exist in the RTL
too, the pairing matched different bits and reported them different.

``flow/synth.tcl`` now maps the arrays to flip-flops word by word
(``proc; memory_collect; memory_map``) before coarse synthesis, as the
comparison reads the RTL. On the synthesized netlist alone the ``rtl``
check then passes: 6 of 6 items, in 129 s (run 8's took 1,064 s and
failed). The netlist grew from 89,593 to 90,382 cells and its area by
0.6%. The RTL is unchanged.

Clock slew at the tree
----------------------

Run 8 moved port registers up to 60 um and ten to a leaf after the tree,
and 15 register clock pins ended at up to 70.4 ps at TT against the
specification's 60 ps. The placement estimate at SS read 69.4 ps on the
worst of them, within 1.5 ps of sign-off's routed TT figure, so
``flow/cts_finish.tcl`` now reads each leaf that took registers at SS,
and while one of its register clock pins is over 45 ps, sends the moved
register farthest from the leaf's driver back to its own leaf. In run 9,
49 registers moved and 16 went back (the farthest at 50 to 51 um from
their new drivers), leaving 33.

The clock arrival and pin slew readings that the tree stage and
``scripts/clock_report.tcl`` both make now live in
``flow/clock_common.tcl``.

Repair margins
--------------

Run 8 lost 23 ps of setup between global route (+5.2 ps) and the routed
design (-18.3 ps), and its routed slew reached 366 ps on a 58-load net in
filter stage 5 that the placement estimate kept under 320 ps. Run 9's
repairs aim 20 ps above zero for setup (``SETUP_SLACK_MARGIN``) and 20%
under the slew limit (``SLEW_MARGIN``).

ECO on the routed database
--------------------------

Run 8's ECO put new cells into the routed database and rerouted the
changed nets, and its detailed router swept the whole die instead (1.19
million markers and 41 GB). Trials on a copy of run 8's database showed
what happens to the routed wires in such a session:

- A repair session that locked every unchanged cell while the new ones
  were legalized, and a routing session of its own, still swept the whole
  die: track assignment took 870,308 guides, and the router held 28 GB at
  a fifth of the die with 7 threads when it was stopped. With every
  untouched net's guides removed, track assignment took only the 53
  changed nets, but the first pass still swept the die (13.8 GB at a
  tenth).
- A session that only swapped threshold voltages, with extraction and the
  global router's incremental mode, left the vias of untouched nets in
  place but lost 83,000 of the router's patches on M2 to M7 (sign-off's
  ``frozen`` check), and the nets on swapped cells lost their wires
  entirely: one untouched net's wire went from 14 elements to 2. Without
  the incremental global route the vias of every net stayed; the patches
  still went, and stayed once the session read the final report's
  parasitics instead of extracting them itself.
- The resizer's ``repair_timing`` stopped in the global router's
  bookkeeping of changed nets when it swapped a cell with no global
  routes loaded (signal 11 in ``grt::GlobalRouter::addDirtyNet``).

``flow/eco.tcl`` therefore makes only threshold-voltage swaps, with
odb's ``swapMaster``, which keeps every wire: along the worst setup paths
(faster twins where hold keeps 15 ps), on the drivers of nets whose loads
see more than 304 ps of slew (the fastest twin) and along the worst hold
paths (slower twins where setup keeps 25 ps). It stops if any cell moved,
changed its footprint, appeared or went; that guard, run on run 8's
database with one buffer moved by 54 database units, stopped naming the
buffer. Sign-off's ``frozen`` check,
configured against the routed design, proves the same from the other
side: every cell, place, pin and M1 to M7 shape stays.

On run 8's database the stage made 23 swaps and the ``slack`` check
passed (setup +11.4 ps, hold +3.0 ps); ``electrical`` kept 34 of its 58
slew pins at SS (worst 357 ps), which swaps cannot fix; ``frozen`` passed
19 of 19 items. One reading in that session, after the slew swaps, gave
-1,345.7 ps of setup; the reading after the hold swaps, the final report
and sign-off all gave +11.4 ps, and the cause of that one reading was not
looked into.

Run 9
-----

Run 9's layout comes from the flow of commit 279ec18, from synthesis to
the ECO (``make eco``). Its final sign-off run and own checks ran with the
files of commit 8bd7d33, whose only changes since 279ec18 are the own
checks' flip-flop models (35203c9), the emptied pending list and the
records.

======================================= ==================================
Figure                                  Value
======================================= ==================================
Synthesized cells                       90,374 (sign-off's count; run 8:
                                        89,585)
Setup WNS at SS, detailed placement     +23.6 ps (the stage's own report,
                                        estimated wires)
Port registers moved after the tree     49, of which 16 went back for
                                        clock slew
Hold buffers after the tree             1,145 (run 8: 3,332)
Setup WNS at SS after the tree          +21.1 ps, estimated wires
Global route                            no overflow, 20.5% of resources,
                                        739 mm; WNS +20.9 ps; 545 more
                                        hold buffers
Detailed route                          0 markers after 6 passes, 1 h 14
                                        min on 12 threads, peak 36.3 GB
Routed, before the ECO                  setup -55.5 ps (TNS -234.7 ps),
                                        hold -4.8 ps, 7 slew pins over
                                        (OpenROAD's extraction)
ECO                                     50 swaps: 30 for setup, 6 for
                                        slew, 14 for hold
Final                                   94,559 cells, 52% utilization,
                                        14,169 um2 of cells; setup +10.4
                                        ps, hold +5.1 ps (sign-off)
SLVT share                              0.4% (352 cells)
======================================= ==================================

The router's passes::

    pass       0      1      2    3    4    5
    markers 32,295  5,045  3,800  179    6    0

The routed setup miss was larger than run 8's: every path under -5 ps ended
at the context memory's save registers (``u_datapath.u_context.east_save``)
and ran through an HB4 hold cell that the tree stage had put there for the
registers' hold at FF. The ECO's setup swaps gave those hold cells their
LVT twins, which took about 50 ps off each path, where hold kept at least
15 ps.

The timer's worst-slack reading inside the ECO's session is not to be
trusted after a swap: it read -1,358.5 ps after the setup swaps and -568.0
ps after the hold swaps, while each swapped path's own endpoint read
positive, the final report's fresh timing of the written database read
+10.4 ps and sign-off read +10.4 ps. The cause was not looked into. The
ECO's guards (hold kept through a cell before a setup swap, setup kept
before a hold swap) read the same timer pin by pin, so they rest on it;
sign-off's slack check on the result is what shows that none of them let
a miss through.

Sign-off
--------

The whole ``signoff run`` on run 9's ECO layout (``--record``, which wrote
``runs/signoff.csv``) passed every check except that four rows of
``signoff/pending`` had nothing left under them: ``rtl`` (12,360 of 12,360
registers' next states proved equal to the RTL), ``slack`` (setup +10.4 ps
at SS, hold +5.1 ps at FF, both modes), ``electrical`` (no slew pin over;
worst 303.5 ps at SS against 320) and ``clocks`` (register clock-pin slew
at most 58.3 ps at TT against 60; port skew at most 32.9 ps against 50).
The rows are removed, and the whole run again on the same layout, with
``signoff/pending`` empty, ended ``SIGNOFF PASS``: 30 checks passed, and
antenna, rebuilt, levels and faults had nothing to judge. ``frozen``
passed 19 of 19 items against the routed design before the ECO, IR drop was 2.11% on VDD and 2.09% on VSS, and the
deck ran on 89 of the die's 442 windows, as the command draws them.

``make signoff`` at commit 969c81e then found every stage's inputs
unchanged (synthesis to the ECO skipped by content hash), and its sign-off
run and own checks gave the same verdicts in 43.5 minutes.

The own checks on the same layout: scan shift through all nine chains
(after the model change below), the four-state simulation, the SLVT
share, the clock report (clk skew 108.4 ps at SS and 99.7 ps at FF on the
platform estimate) and the routed floorplan check (starting utilization
46.1%, 3,816,627 routed wire spans read against the M7 bands) pass.

Scan shift and zero-delay models
--------------------------------

The scan shift simulation first failed on run 9's final netlist, and on
the routed netlist before the ECO alike: chains 4, 5 and 7 shifted 1,511,
1,514 and 1,513 stages where they hold 1,515, 1,515 and 1,516. The kit's
cell models switch in zero time, so behind clock leaves at different
depths a flop can take its neighbour's new value in the same edge. Sign-off's
hold check, with real delays, passes in shift mode. ``scripts/check_common.py``
now gives each flip-flop model's output 20 ps (latches and clock gates keep
zero), and all nine chains then shift their pattern. With those models
the check still fails on a chain order with one flop left out of chain 8:
it names the flop that no chain lists, and finds 93 stages shifting where
the order lists 92. The four-state simulation, which uses the same
models, passed before the change and again with it (6,000 cycles on the
synthesized and on the final netlist).
