Runs 17 and 18: acknowledged accesses across a core reset, shift-mode clocks, derated models
============================================================================================

Three changes reach the layout at once. The register bridge no longer
serves an acknowledged access again after a core reset, the shift
constraints clock every register, and the timing models carry the
derates. Run 17 was the first layout of the new RTL. Its sign-off run
failed on one hold path, one clock pin's slew and the shift-mode reset
crossings, and run 18 mended all three.

Register bridge
---------------

The register side kept ``request`` high in ``PORT_ACK`` until it sampled
``reg_req`` low. A core reset returned the core side to idle with its
holding registers cleared, and the still-high request then started the
acknowledged access again: a high-half PARAM write became {hi, 0}, and a
LISTEN_SET or COMMIT write was performed again after the reset that had
cleared it. Commit ac4419f withdraws the request in the ``reg_clk`` cycle
that raises ``reg_ack``, so a core reset at any time after that edge finds
no request to serve, while ``reg_ack`` still waits for ``reg_req`` to
fall.

The bench's new run, ``test=reset_acknowledge``, holds ``reg_req`` high
for eight edges after ``reg_ack`` through a minimum core reset, and raises
``reg_ack`` during the reset, each with a high-half PARAM write, a
LISTEN_SET write and a COMMIT. On the RTL before ac4419f it failed all six
read-backs::

    BENCH FAIL: read 0x011c: 0x00000000, expected 0x11111111 under mask 0xffffffff (command 21)
    BENCH FAIL: read 0x0001: 0x00000006, expected 0x00000000 under mask 0x0000000f (command 29)
    BENCH FAIL: read 0x0002: 0x00000001, expected 0x00000000 under mask 0x000000ff (command 36)
    BENCH FAIL: read 0x0003: 0x00001008, expected 0x00000008 under mask 0x000fff7f (command 37)
    ...
    BENCH FAIL: 8 errors

On ac4419f every bench run passes, and coverage and mutants are
unchanged (98.7% of lines, 98.1% of branches, 28 of 30 and 17 of 20
mutants caught, none of the five survivors in the bridge).

Shift-mode clocks
-----------------

``constraints/shift.sdc`` held the ``scan_en`` port at 1. OpenSTA passes
no clock edge through a clock gate whose SE is held at 1, so in every
``shift`` session the registers behind the gates had no clock and no
check. On run 17's layout, with the old constraints, the clock report's
new count read::

    clock_report: 5089 of 12227 register clock pins have a propagated clock in shift

The constraints now hold the scan flops' SE pins at 1 and the gates' SE
pins at 0, so the gates pass the clock as in functional mode, and the
clock report reads each mode's constraints as they stand::

    clock_report: 12227 of 12227 register clock pins have a propagated clock in shift

A first try left the gates' SE pins free and timed them from the
``scan_en`` port. The port's shift budget (the specification's 4 ns) and
the 1 ns bound on crossings then left no way to time the one gate on
``reg_clk`` from a budget on ``clk``, so the gates' enables are held
instead and ``scan_en`` reaches no timed pin in either mode, as before.
The clock report failed, as it must, on ``tests/cases/clock_gate_se_pin.sdc``,
which holds one gate's SE at 1 (12179 of 12227 pins clocked, 49 problems).

The hold checks on the scan inputs were already timed in functional mode,
where the kit's scan flops check SI whatever their SE, so the tree and
the hold repair needed no change for them. A probe on run 17's tree that
read -41 ps of hold at a scan input in shift mode had used the platform's
clock wire estimate instead of the flow's M5 estimate; with the flow's
own estimate the same check read as in functional mode.

Derated timing models
---------------------

``write_timing_model`` leaves out ``set_timing_derate``. Each views
session now reads every port's slack with and without the derates and
moves the port's arcs by the difference, edge by edge. Each model is then
timed in a wrapper at the top level with the boundary constraints and
propagated clocks and compared with the block's own slacks. An arc that
still gives more slack is moved back by the difference, since some
differences are not the derates' (``rst_n`` and ``reg_rst_n``, which the
block times with ``set_max_delay -ignore_clock_latency``, read 278 ps and
426 ps more in the models at FF and SS before this step). On run 17::

    views: func SS derated model at the top level: at most +426.42 ps against the block (rst_n setup rise); outputs on the min side +74.17 ps (scan_out[6] hold rise), not judged
    views: func SS calibrated model at the top level: at most +0.00 ps against the block (scan_in[8] setup fall); outputs on the min side +74.17 ps (scan_out[6] hold rise), not judged

One clock-to-output table serves both setup and hold, so the SS models'
outputs stay optimistic on hold and the FF models' on setup. Those figures
are listed, not judged. Given run 18's raw models from
``write_timing_model``, with no arc moved (a copy of ``build/views`` and
``views.py``'s own comparison), the check stopped as it must::

    bad_models FAIL: the func FF model gives 266.80 ps more slack than the block at rst_n setup rise

Run 17
------

Run 17 built commit 6f00db6 in ``/work/main`` (``build/`` a link to
``/var/cache/fluting_build``) with ``make eco CPUS=0-11``. Its sign-off run
(``signoff run --record``) failed three checks::

    FAIL  crossings    9 of 10 items passed, 267 s
            fail unlisted/shift: 4 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_reg_reset.release_sync (reg_clk), rst_n (asynchronous) to u_core_reset.release_sync (clk). ...
    FAIL  slack        40 of 42 items passed, 330 s
            fail hold/func/FF: -0.011833 ns (at least 0), u_datapath.u_context.ram_write_data[141]$_DFFE_PP_/QN to u_datapath.u_context.u_context_ram.u_ram/wd_in[141]; 1 of 25223 endpoints miss, by 0.01183 ns in all
            fail hold/shift/FF: -0.011833 ns (at least 0), ...
    FAIL  clocks       14 of 16 items passed, 574 s
            fail slew/func/TT: 67.893 ps (at most 60), u_datapath.u_stage2.p1_valid$_SDFF_PP0_/CLK; 1 of 12219 pins over
            fail slew/shift/TT: 67.893 ps (at most 60), ...

- Crossings: the reset entries of the sign-off configuration named
  ``func`` only, and the shift constraints now time the reset
  synchronizers in ``shift`` too. Both entries name both modes
  (c92c235); the ``crossings`` check alone then passed on run 17.
- Hold: the clock tree stage had put an HB4 delay cell before the
  context memory's ``wd_in[141]`` (+18.7 ps at FF on the tree's
  estimate). The route stage's repairs, which bar the HB cells, and its
  last repair, for setup alone, left that cell a BUFx2, 42 ps faster, and
  the routed pin read -19.2 ps. The flop is the path's only cell, so the
  ECO's swap took it to -11.8 ps and no further. The route stage now
  repairs hold after its setup repair, with the HB cells allowed
  (aba3050).
- Clock slew: the tree builder had left ``u_stage2.p1_valid`` on a
  level-5 trunk net, 39 um from its BUFx24. The clock tree stage now moves
  every register on a net that drives leaf buffers to the nearest of
  those leaves (aba3050); on run 17's placement that was this one
  register, 20.6 um from its new leaf's buffer.

Run 18
------

Run 18 built commit aba3050 in the same checkout and ``build/``, from
the clock tree stage on (``make eco CPUS=0-11``; synthesis, floorplan and
placement were kept, their inputs unchanged). The clock tree stage moved
one register::

    cts: u_datapath.u_stage2.p1_valid$_SDFF_PP0_ moved from trunk net clknet_5_5_0_clk_regs to clknet_leaf_232_clk_regs (20.6 um)

The route stage's last hold repair found four endpoints under its 10 ps
margin and ended at the margin on the global-route estimate::

    global route: setup 30.0 ps, hold 10.0 ps after the hold repair

The detailed router read 21,851, 4,308, 3,174, 164, 5, 4, 4 and 0 markers
in its eight passes. The ECO::

    eco: routed design: slow setup 11.4 ps, slow hold 2.8 ps, fast setup 305.4 ps, fast hold -8.5 ps, 0 slew and 0 capacitance violations
    eco: after hold swaps, round 2: slow setup 11.4 ps, slow hold 12.9 ps, fast setup 305.4 ps, fast hold -2.9 ps, 0 slew and 0 capacitance violations
    eco: swaps by kind: setup 0, slew 0, hold 20, total 20

========= ======== ============
Stage     Time     Peak memory
========= ======== ============
cts       381 s    2.4 GB
route     4,549 s  35.3 GB
finish    329 s    3.9 GB
eco       478 s    3.9 GB
========= ======== ============

``make views`` wrote the views committed in 2265a97::

    views: func FF calibrated model at the top level: at most +0.00 ps against the block (reg_we setup fall); outputs on the max side +20.08 ps (sw_ack setup rise), not judged
    views: func SS calibrated model at the top level: at most +0.00 ps against the block (reg_we setup fall); outputs on the min side +72.43 ps (scan_out[6] hold rise), not judged

The whole sign-off run, ``signoff run --record --out
build/signoff/fluting_dfe``, with ``signoff/pending`` as committed in
b01554a::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  crossings    10 of 10 items passed, 222 s
    OPEN  slack        40 of 42 items passed, 280 s
            fail hold/func/FF: -0.001902 ns (at least 0), scan_in[4] to u_datapath.u_stage1.g_tree[2].g_level[0].g_adder[0].second[29]$_DFF_P_/SI; 1 of 25223 endpoints miss, by 0.001902 ns in all [open: ...]
            fail hold/shift/FF: -0.001902 ns (at least 0), ...
    PASS  clocks       16 of 16 items passed, 496 s
    PASS  drc          3 of 3 items passed, 689 s
    PASS  ir           2 of 2 items passed, 739 s
    SIGNOFF OPEN fluting_dfe (not signed off): 29 passed; open: slack; not applicable: antenna, levels, faults, record

Both modes time the same 25,223 hold endpoints, and ``shift`` reads
+826.0 ps of setup at SS. The clock report read every register clock pin
clocked in both modes at SS, TT and FF (``12227 of 12227``), and the
scan shift, four-state, SLVT share, floorplan and pin-plan checks
passed. The power table was written for run 18 (``make power-report``).

======================================== ============ ============
Figure                                   Run 17       Run 18
======================================== ============ ============
setup at SS (``func``)                   +11.0 ps     +11.4 ps
hold at FF (``func`` and ``shift``)      -11.8 ps     -1.9 ps
hold at SS / TT                          +14.8 / +8.1 +11.8 / +6.2
register clock-pin slew at TT            67.9 ps      44.5 ps
port register skew at SS                 34.1 ps      30.2 ps
IR drop, VDD                             2.11%        2.11%
sign-off power at TT                     90.28 mW     90.23 mW
wire                                     600,470 um   600,217 um
======================================== ============ ============

Open: the hold miss. The path from ``scan_in[4]`` runs through two
buffers to the SI of chain 4's first flop, whose leaf is clocked 42 ps
after the register that the port budgets count from (296 ps against
254 ps at FF), so the port's 0 ps minimum leaves it 42 ps of hold to
find in the wires. The route stage left it at its 10 ps margin on the
estimate, and the routed wires took 12 ps more. The ECO took both buffers
to the slowest threshold voltage and cannot add a cell. Not tried for
lack of time in this session: clocking the chains' first flops near the
mean arrival, as the clock tree stage already clocks the other port
registers, or a larger hold margin on the port paths in the route stage.
The release run and the further DRC draws were not run on run
18; its sign-off run checked 89 of the die's 442 DRC windows.
