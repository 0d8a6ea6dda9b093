Runs 19 to 21: the last hold path at FF, closed by the ECO
==========================================================

Run 18 left one hold path at FF short by 1.9 ps in sign-off, in ``func``
and ``shift``: ``scan_in[4]`` through two buffers to the SI of chain 4's
first flop, ``u_stage1``'s ``second[29]``. Three fixes were tried in
turn. The first two were stopped, and the third, a change to the ECO
alone, took the layout to ``SIGNOFF PASS``.

A clock-tree trial, not kept
----------------------------

The clock tree stage clocks every port register near the mean arrival,
but counted no scan port. A trial stage with the scan ports counted, on
run 18's placement, moved one more register (chain 1's first flop, from
-17.0 ps to -0.2 ps of the mean at SS) and left chain 4's first flop
where it was, since on the placement estimate that flop lies within
10 ps of the mean at SS. Its 42 ps lead over the port budgets' reference
register comes from the routed tree. The change was undone before any
routing, and the clock tree stage ran again from its committed script,
whose stage input hash was run 18's (``e43cdebd1a06``).

Run 19: a 20 ps hold aim in the route stage (stopped)
-----------------------------------------------------

In run 18's ECO, the three worst hold endpoints at FF on the routed wires
were 14 to 18.5 ps under the route stage's estimate (from +10 ps to -8.5,
-6.4 and -4.4 ps). Run 19 (commit 9c8cc17) raised the aim of the route
stage's last hold repair from 10 to 20 ps. On the estimate, 8,809
endpoints lay under that aim, and the repair::

    [INFO RSZ-0046] Found 8809 endpoints with hold violations.
    ...
        final |       1 |      68 |            0 |    +4.1% |  15.017 |   0.000 | ...
    global route: setup 9.5 ps, hold 14.4 ps after the hold repair
    Took 3673 seconds: source /work/main/flow/global_route_finish.tcl

It grew the cell area by 4.1%, its legalization moved cells by up to
20.3 um (6% more wire on the estimate), and it left setup at 9.5 ps on the
estimate, against the 30.0 ps with which run 18 entered detailed routing
and came out at +11.4 ps. The run was stopped 20% into the detailed
router's first pass, and the change was reverted (999c0cc). The route
stage's inputs are then run 18's again; its kept result is run 18's
routed database, whose stage hash (``d76fb58aca50``) the reverted inputs
give. The logs of the global route and detailed route stages in
``build/`` are run 19's, cut short; the results are run 18's.

Run 20: delay cells routed by the ECO (stopped)
-----------------------------------------------

The ECO then added a delay cell before each endpoint that its swaps left
under the 5 ps aim: an HB2xp67 before ``second[29]``'s SI and an HB1xp67
before each of two SRAM data inputs (``wd_in[8]`` of the context memory,
``wd_in[9]`` of bank 0's first memory), placed on the fill sites nearest
the pins with every other cell locked, with the incremental global route
started after the swaps and the wires of the six changed nets destroyed.
The detailed router, run on the routed database, swept the whole die
again instead of the six nets::

    Completing 10% with 0 violations.
    elapsed time = 00:01:29, memory = 16638.43 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:04:17, memory = 30315.10 (MB).
    Completing 30% with 400 violations.
    elapsed time = 00:06:11, memory = 36623.41 (MB).
    Completing 40% with 400 violations.
    elapsed time = 00:07:54, memory = 36812.92 (MB).

It was stopped there, before the machine's 47 GB ran out. The ECO stayed
with swaps, which move no wire. With the detailed route left out (a copy
of the script, on run 18's ECO database), the script's check of the
routed nets stopped, as it must, on the six nets without a wire::

    Error: eco_probe.tcl, 410 eco: 6 nets without a wire after the detailed route: net6943 net5638 net11833 eco_hold_net_0 eco_hold_net_1 eco_hold_net_2

Run 21: capture-side swaps (signed off)
---------------------------------------

The ECO now also swaps the capture side of each endpoint that the
data-path swaps leave under the aim (80f72b8): the capture register one
threshold-voltage step slower, and the leaf buffer that clocks it one
step faster, each step kept only where the endpoint gains, every timed
input of the swapped cell's registers keeps 25 ps of setup (or what it
had, if less), and no other endpoint falls under the aim. Run 21 is the
ECO stage alone, on run 18's routed and finished databases, from commit
80f72b8 (``make eco CPUS=0-11``)::

    eco: after hold swaps, round 2: slow setup 11.4 ps, slow hold 12.9 ps, fast setup 305.4 ps, fast hold -2.9 ps, 0 slew and 0 capacitance violations
    eco: hold -2.9 ps at u_datapath.u_stage1.g_tree[2].g_level[0].g_adder[0].second[29]$_DFF_P_/SI, ... SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: 0.1 ps
    eco: hold 0.1 ps at u_datapath.u_stage1.g_tree[2].g_level[0].g_adder[0].second[29]$_DFF_P_/SI, clkbuf_leaf_221_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: 2.4 ps
    eco: hold 3.3 ps at u_datapath.u_context.u_context_ram.u_ram/wd_in[8], sram_clkbuf_6 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: 6.3 ps
    eco: hold 3.7 ps at u_buffer.u_bank0_ram0.u_ram/wd_in[9], sram_clkbuf_0 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL: 7.0 ps
    eco: after capture-side swaps: slow setup 11.4 ps, slow hold 12.9 ps, fast setup 305.4 ps, fast hold 2.4 ps, 0 slew and 0 capacitance violations
    eco: swaps by kind: setup 0, slew 0, hold 20, capture side 4, total 24

The stage took 518 s at 3.9 GB. ``second[29]`` stays under the ECO's
5 ps aim: its register has no slower twin and its leaf buffer no faster
one. A guard was then added for a register that steps slower, on the
setup at its own outputs (7a322c9), and the ECO stage run again with it
wrote the same final database, byte for byte. So did a run of the stage
at 6773fe3, which reads a cell's inputs, outputs and clock pin with one
proc.

The sign-off configuration's frozen check first failed on the three
clock buffers, which its clock tree item counts as changes::

    FAIL  frozen       18 of 19 items passed, 163 s
            fail clock_tree: 3 changes: clkbuf_leaf_221_clk_regs (was BUFx24_ASAP7_75t_L on clkbuf_5_4_0_clk_regs.Y at 100.278 56.16 R0, is BUFx24_ASAP7_75t_SL on clkbuf_5_4_0_clk_regs.Y at 100.278 56.16 R0), ...

They are listed under the check's ``except`` with their reason
(6296296), and every other item of the check, the wires of M1 to M7
among them, still compares the final layout with the routed one.
``make views`` wrote the views committed in b0917a0::

    views: func FF calibrated model at the top level: at most +0.00 ps against the block (reg_we setup fall); outputs on the max side +19.68 ps (sw_ack setup rise), not judged
    views: func SS calibrated model at the top level: at most +0.00 ps against the block (reg_we setup fall); outputs on the min side +72.58 ps (scan_out[6] hold rise), not judged

The whole sign-off run, ``signoff run --record --out
build/signoff/fluting_dfe``, with ``signoff/pending`` as committed in
f65986c::

    PASS  slack        42 of 42 items passed, 379 s
    PASS  frozen       20 of 20 items passed, 426 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  clocks       16 of 16 items passed, 670 s
    PASS  drc          3 of 3 items passed, 935 s
            note: the deck ran on 89 of the die's 442 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1007 s
    SIGNOFF PASS fluting_dfe: 30 passed; not applicable: antenna, levels, faults, record

======================================== ================ ================
Figure                                   Run 18           Run 21
======================================== ================ ================
setup at SS (``func``)                   +11.4 ps         +11.4 ps
setup at SS (``shift``)                  +826.0 ps        +826.0 ps
hold at FF (``func`` and ``shift``)      -1.9 ps          +2.6 ps
hold at SS / TT                          +11.8 / +6.2 ps  +12.2 / +14.4 ps
register clock-pin slew at TT            44.5 ps          44.5 ps
port register skew at SS                 30.2 ps          30.2 ps
IR drop, VDD / VSS                       2.11% / 2.08%    2.11% / 2.08%
sign-off power at TT                     90.23 mW         90.25 mW
wire                                     600,217 um       600,217 um
======================================== ================ ================

The worst hold path at FF is still ``scan_in[4]`` into ``second[29]``,
now at +2.6 ps; at SS and TT it is ``scan_in[2]`` into chain 2's first
flop. The sign-off run counts 24 cells resized and none added, removed
or moved.

The release run, ``make release RUN='run 21' CPUS=0-11`` at 7a322c9,
built the views again (``rebuilt`` passed on all eight), ran the sign-off
run under the release bars against the record above, the project's own
checks and the power table, and then four further DRC draws::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fluting_dfe: 31 passed; not applicable: antenna, levels, faults
    drc_windows: distinct windows passed: 237 of 442; never checked: 205
    drc_windows PASS: 237 of 442 windows passed in 5 draws, 205 never checked (9 s)

Eight further draws then ran on the same GDS at f2d7ac7, whose flow
inputs are 7a322c9's: ``signoff run signoff/fluting_dfe.toml --only drc
--seed N --out build/signoff/drc_seed_N`` for seeds 5 to 12, four at a
time (the commands of ``make drc-seeds DRC_SEEDS='5 6 7 8 9 10 11 12'``),
and ``scripts/drc_windows.py`` over the release run's folder and seeds 1
to 12. ``make drc-seeds DRC_SEEDS='1 2 3 4 5 6 7 8 9 10 11 12'
SIGNOFF_FLAGS=--release`` runs the same commands one after another and
writes its count to ``build/signoff/drc_windows.txt``; it was not run in
that form. All eight passed,
with 19, 14, 13, 8, 7, 4, 5 and 2 windows not in an earlier draw::

    drc_windows: distinct windows passed: 309 of 442; never checked: 133
    drc_windows PASS: 309 of 442 windows passed in 13 draws, 133 never checked (31 s)

Of the 133, 89 lie in the south row and the four northmost rows, and
most of the rest over the two bank columns (columns 0 to 5) and the
context memory (columns 14 to 17 of rows 0 to 4).

Open: the 133 windows that no draw checked, and the timing models'
outputs on the side that their corner does not serve (``signoff/pending``:
the SS models up to +72.6 ps on hold at ``scan_out[6]``, the FF models up
to +19.7 ps on setup at ``sw_ack``). The three clock buffers under the
frozen check's ``except`` are this layout's; a layout built at another
path length would swap others, and its ``rebuilt`` check would fail first.
