Fluting-DFE integration
=======================

Fluting-DFE (``fluting_dfe``) is a hard macro of 254.88 x 162.00 um that
you place in the chip's top level as one block. It uses the routing layers
M1 to M7, keeps one band of M7 in every 12 um free for your buses, takes
its supplies on M7 straps, and leaves M8 and above to you. You receive its
GDS, LEF abstract, timing models, netlists, parasitics, boundary
constraints and power figures. The ports and their protocols are specified
in the Fluting-DFE interface document. This guide gives what you need to
place, feed, clock and time the block.

The views under ``views/``, the pin table and the power figures are from
run 24's final layout after its ECO (``runs/14_thread_pool.rst``). Its
outline, pins and M7 bands are unchanged, because the pin plan fixes them.
Each figure below names its run.

Outline and pins
----------------

The die is 254.88 x 162.00 um with its origin at the lower left corner
(0, 0), which is also the LEF's origin. The core, where the rows stand,
runs from (2.16, 2.16) to (252.72, 159.84) um. Place the block in R0 or
MX: the M7 bands count from the west edge, so a mirror about the vertical
axis moves them off the 12 um grid, and the LEF allows only ``SYMMETRY X``.

Every signal pin is a rectangle on the die edge: M6 on the west and east
edges, M5 on the north and south edges. The table gives each pin's edge,
layer and the position of its centre along that edge (y on the west and
east edges, x on the north and south edges). Bits of a bus that stand in
order at one pitch share a row.

.. include:: ../views/fluting_dfe_pins.rst

M7 bands
--------

One band of 4 um in every 12 um of M7, counted from the die's west edge,
is yours: the bands run from x = 12k to 12k + 4 um for k = 0 to 20, and a
last band from 252 um to the east edge at 254.88 um. The block has no
wire, pin, supply strap or obstruction of M7 in a band, over its full
height. On the block's M7 track grid (x = 0.016 + 0.064k um) a band holds
62 or 63 tracks, depending on where it falls on the grid. With the kit's
0.032 um spacing to the obstruction at each side, 61 or 62 of them are
free for your wires. Route your north-south buses over the block there,
and anything on M8 and above.

The LEF obstructs M1 to M6 over the whole block, and M7 between the bands
except where the supply straps are its pins. ``check_lef.py`` holds the
LEF to the final layout: the same outline and origin, the same pins on the
same layers and rectangles, the lower layers obstructed, no M7 obstruction
or pin in any band, and every M7 shape of the layout under an obstruction
or its own pin.

Supplies
--------

The block has one supply, ``VDD`` (0.7 V at TT), and one ground,
``VSS``. Both are pins on M7 straps of 0.544 um that run from y = 2.151 to
159.849 um, one pair in the free part of every 12 um pitch:

====== ===================== ======
Pin    Strap centres x (um)  Straps
====== ===================== ======
VSS    6 + 12k, k = 0 to 20  21
VDD    10 + 12k, k = 0 to 20 21
====== ===================== ======

Feed them from M8 straps that cross the block over the M7 straps, with
V7 vias onto every strap of the strap's own net. The block's static drop
was computed with each M7 strap fed at y = 30, 80 and 130 um, 63 points a
rail: put a VDD and a VSS M8 strap next to each of those heights. At
that feed the drop of run 24 was 2.11% on VDD (14.7 mV) and 2.08% on VSS
(14.5 mV), against the specification's 3%, at the workload's power of
90.2 mW at TT (the SRAM macros counted with the power that the drop
analysis assumes, see Power). Your own grid's drop down to those points
comes on top.

Clocks
------

The block has two clocks, both driven from outside:

=========== ============ ==================== ===================
Clock       Port         Period in ``func``   Period in ``shift``
=========== ============ ==================== ===================
``clk``     ``clk``      1.0 ns               10 ns
``reg_clk`` ``reg_clk``  10 ns                10 ns
=========== ============ ==================== ===================

``reg_clk`` is asynchronous to ``clk``. The block's own trees drive every
register, clock gate and SRAM clock pin, so you deliver each clock to its
pin only. Balance your tree against the block's insertion delay, which is
the arrival of the clock at the block's registers after its pin:

=========== ====== ========= ========= ========= ============
Clock       Corner Earliest  Latest    Mean      Spread
=========== ====== ========= ========= ========= ============
``clk``     SS     378.1 ps  449.2 ps  405.4 ps  71.1 ps
``clk``     FF     229.0 ps  299.2 ps  259.6 ps  70.2 ps
``reg_clk`` SS     126.5 ps  139.7 ps  133.4 ps  13.1 ps
``reg_clk`` FF     80.1 ps   83.2 ps   81.8 ps   3.1 ps
=========== ====== ========= ========= ========= ============

These are the 12,124 ``clk`` and 95 ``reg_clk`` registers of run 24,
timed from the pins with no driver, each register at the midpoint of its
early and late arrival. The timing models carry the tree as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The project's
clock report, which keeps the port's BUFx4 driver ahead of the tree as
sign-off does, reads 441.8 ps for the ``clk`` mean at SS on the same
layout.

Sign-off times the block with 30 ps of setup and 10 ps of hold
uncertainty on both clocks, and with 5% early and late derates on cells
and nets (10% on the SRAM macros, which have a typical view only). Your
own uncertainty and derates on the paths to the block's pins come on top.

Port budgets
------------

Each port's budget counts from the mean clock arrival at the block's
registers, not from the clock pin. An input budget is the latest time
after that arrival at which the input may change, and an output budget is
the time that your logic may take after the block's output, before the
next edge at that arrival. To time your side against the clock at the
block's pin, add the mean arrival of the table above to an input budget,
and subtract it from an output budget. The boundary constraints do this
for you.

===================================================== ======= ======== ========= =======
Ports                                                 Clock   ``func`` ``shift`` Minimum
===================================================== ======= ======== ========= =======
``adc_*`` inputs                                      clk     350 ps   4,000 ps  0 ps
``out_*`` outputs                                     clk     500 ps   4,000 ps  0 ps
``sw_req``, ``sw_wide``, ``sw_link``, ``sw_ack``      clk     500 ps   4,000 ps  0 ps
``reg_*`` inputs and outputs                          reg_clk 4,000 ps 4,000 ps  0 ps
``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]`` clk     500 ps   4,000 ps  0 ps
``scan_in[8]``, ``scan_out[8]``                       reg_clk 500 ps   4,000 ps  0 ps
===================================================== ======= ======== ========= =======

Every input is driven by a BUFx4_ASAP7_75t_R and every output loaded
with 10 fF. ``rst_n`` and ``reg_rst_n`` are asynchronous: each reaches its
synchronizer within one core period (1.0 ns) and has no hold check.
``scan_en`` is timed to no pin in either mode: ``func`` holds it at 0,
and ``shift`` holds the scan flops' SE pins at 1 and the clock gates' SE
pins at 0 in its place (see the open items).

Resets and register port
------------------------

Assert both resets at power-up, with both clocks running, and hold
``rst_n`` low for at least 64 ``clk`` cycles and ``reg_rst_n`` for at
least 16 ``reg_clk`` cycles. Each is asserted asynchronously and released
through the block's own synchronizer, so you may release it in any phase
of its clock. At power-up, release ``rst_n`` no earlier than 30 ns after
``reg_rst_n`` falls, so that the register side has cleared its request
before the core leaves reset. Converter beats are taken from the fifth
rising edge of ``clk`` after ``rst_n`` rises, and a register request from
the fifth rising edge of
``reg_clk`` after ``reg_rst_n`` rises. The Fluting-DFE interface document
(Resets) gives the cycle-exact behaviour, and what happens when one reset
meets an access.

The register port is a four-phase handshake on ``reg_clk``: raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid, hold
them until ``reg_ack`` rises, then lower ``reg_req`` and wait for
``reg_ack`` to fall before the next request. An access takes at most ten
``reg_clk`` edges from the edge that samples ``reg_req`` to ``reg_ack``,
counting the edge that samples ``reg_req`` as the first.

Scan
----

The block has nine mux-D scan chains, each from ``scan_in[n]`` to
``scan_out[n]``. Every stage inverts (the kit's scan flop has only QN), so
a chain of odd length returns its input inverted.

===== ======= =======
Chain Clock   Length
===== ======= =======
0     clk     1,515
1     clk     1,515
2     clk     1,515
3     clk     1,516
4     clk     1,515
5     clk     1,515
6     clk     1,515
7     clk     1,516
8     reg_clk 93
===== ======= =======

The lengths are run 24's. Shift at 100 MHz on both clocks (the
``shift`` mode, 10 ns) with ``scan_en`` high, which also opens every clock
gate. Hold ``scan_en`` at 0 in functional operation: the functional mode
is timed with it at 0.

Time the scan ports in shift mode with the ``shift`` timing models and
boundary constraints.

Power
-----

The figures below are the workload window that sign-off's power check
uses (the bench's ``workload`` run, three listen slots with a switch to
wide and back, from 4,500 to 13,600 ns), in ``func`` with ``clk`` at
1.0 GHz, on the final netlist with its extracted parasitics and the
simulated activity of its pins. The leakage row is the leakage alone. The
idle figures have no simulation behind them: with both clocks running at
their periods and every other pin still, they bracket idle (``adc_valid``
low, no register access) between every clock gate open and every clock
gate closed.

.. include:: ../views/fluting_dfe_power.rst

The clock tree is every buffer, inverter, clock gate and load cell on the
clock nets; the registers' own clock pins count with their unit. The
datapath's row and parameter registers count with the mixer path, and the
port buffers and the repair and hold buffers outside the units form a
group of their own. An instance counts with the clocks whose data or
clock reach its outputs.

The SRAM macros are the kit's models, whose Liberty gives each one a
fixed clock-pin energy and 0.129 mW of leakage at every corner, so their
figure does not change with access or corner. The drop analysis adds the
power that the limits file assumes for each macro (the Assumed column,
26.0 mW in all) to that figure, which is how sign-off reads 90.25 mW at
TT in run 24: 64.25 mW of the design and 26.0 mW assumed. The table's
64.19 mW at TT is 0.1% lower, because 1,408 of the 331,784 pins (0.42%)
take no activity when the flow's database, which keeps its modules, is
read in place of sign-off's flat one.

Views
-----

``make views`` builds every view from the final layout (``FINAL``, the
ECO's results) and the flow's extraction of it into ``VIEWS_OUT``
(``build/views``), and runs ``make check-lef`` on the LEF. ``make
signoff`` builds the views ahead of the sign-off run.
The text views are committed under ``views/``, and sign-off's ``rebuilt``
check compares each with the one just built. ``SHA256SUMS`` in the output
folder gives the checksum of every view, for the release record.

========================================= ================================================== =========
View                                      Built by                                           Committed
========================================= ================================================== =========
``fluting_dfe.gds``                       the final, filled GDS that sign-off reads, copied  no
``fluting_dfe.lef``                       ``views.py`` from the layout's ports and M7 straps yes
``fluting_dfe_func_ss.lib``, ``_ff.lib``  ``views_liberty.tcl``, one session a corner        yes
``fluting_dfe_shift_ss.lib``, ``_ff.lib`` ``views_liberty.tcl``, one session a corner        yes
``fluting_dfe.v``, ``fluting_dfe_pg.v``   ``views_layout.tcl``, without and with supplies    no
``fluting_dfe_SS.spef``, ``_TT``, ``_FF`` the flow's extraction, copied                      no
``fluting_dfe_func.sdc``, ``_shift.sdc``  ``views.py`` from the mode constraints             yes
``fluting_dfe_pins.rst``                  ``views.py``, the pin table above                  yes
``fluting_dfe_power.json``, ``.rst``      ``power_report.py`` (``make power-report``)        yes
========================================= ================================================== =========

The timing models are written by OpenSTA's ``write_timing_model`` from
the sign-off constraints less ``set_driving_cell``, in a session of their
own for each mode and corner, since the driver would count into every arc
and a session with several corners gives the fast model the slow
clock-to-output. Each model has the setup and hold of every input to its
clock, the clock-to-output of every output, both clocks with their tree,
the block's footprint as its area, its leakage, and ``VDD`` and ``VSS``
as supply pins. SS is 0.63 V and 100 C, FF 0.77 V and 0 C.

``write_timing_model`` leaves out ``set_timing_derate``, so ``views.py``
moves each port arc by the slack that the derates take at that port, read
in the same session with and without them, edge by edge. Every input's
setup and hold move at both corners. A clock-to-output table serves both
checks, so each output's moves late in the SS model and early in the FF
model, at the constraints' 10 fF and in proportion at the other loads.
``views.py`` then times each model at the top level, in a wrapper with the
boundary constraints, and stops if a port gives over 0.5 ps more slack
than the block's own timing in that session: every input on setup and
hold, the outputs on setup at SS and on hold at FF. Time setup with the SS
models and hold with the FF models (see the open items for the other
side of the outputs).

The boundary constraints hold each mode's clocks, uncertainty, drivers,
loads and port budgets, with the budgets moved from the mean arrival to
the clock pin by the arrivals above. Set ``fluting_dfe_corner`` to SS or
FF before you read them (SS if unset).

The netlists leave out the fill and tap cells. The three parasitic files
are equal, because the kit has one set of extraction rules.

Known limits and open items
---------------------------

- One clock-to-output table serves both checks, so in run 24 the SS
  models give up to 73.2 ps too much hold slack at the outputs
  (``scan_out[6]``) and the FF models up to 19.4 ps too much setup slack
  (``sw_ack``). Time setup with the SS models and hold with the FF
  models.
- ``scan_en`` is static in both modes, so its own timing to the scan flops
  and clock gates is not checked. Change it only while the clocks are
  stopped, or leave several shift periods around each change, until a
  capture mode is timed.
- The idle figures are bounds from the timer, not a simulation with
  ``adc_valid`` low.
- The SRAMs' power is that of the kit's models (see Power).
- Hold at FF is +4.0 ps in run 24's sign-off, in both modes, on the
  scan input of the first flop of chain 4
  (``u_datapath.u_stage1.g_tree[2].g_level[0].g_adder[0].second[29]``),
  from ``scan_in[4]``: keep that port's hold at the top level to its
  0 ps minimum or above, with your own margin on top.
- The GDS passed the kit's DRC deck on the 89 of the die's 442 windows
  that run 24's sign-off run checked and on four further draws: 237 of
  the 442 windows passed, and 205 were never checked on this layout.
- The flow stages run with address randomization off, at fixed paths,
  in a fixed environment and with OpenMP's pool at each stage's thread
  count, since OpenROAD's repairs order their work by memory address,
  and the global route step runs on one thread. A clean checkout of
  c1e1151 on a second machine of 8 processors and 23 GB of memory with
  swap built the same final layout and passed sign-off with ``make
  signoff`` (figures as reported from that machine,
  ``runs/16_clean_checkout.rst``), as did run 26 on this machine with 8
  processors and 22 GB (``runs/15_one_thread_route.rst``). The first
  stage makes ``build/`` where a clean checkout has none. The route
  stage needs about 36 GB of memory, or swap for what the machine
  lacks.
