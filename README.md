# Fluting-DFE

Fluting-DFE is the EMLSR digital front end of a Wi-Fi 7 client chip. It takes
the 2.0 GS/s complex stream of the converter that spans the 5 and 6 GHz
links, buffers it in a ping-pong buffer of two banks, and turns each bank into
baseband streams for up to three links in listen mode (each decimated by 64),
or one channel of up to 320 MHz in wide mode (decimated by 4). It is one flat
ASAP7 hard macro, `fluting_dfe`, clocked at 1.0 GHz, with eight SRAM macros.

![Routed layout](doc/layout.png)

*Routed layout of run 11 (the script of `make picture`, on the routed database before the ECO, which moves no wire): the two bank columns at the west, the context memory on the south edge, the parameter memory on the north edge, and every pin at its place in the pin plan.*

## Status

The block is not signed off on its newest layout. Run 9's layout was
signed off (`SIGNOFF PASS`, `runs/06_names_and_eco.rst`), but its outline
and pins followed each synthesis, its clock figures were estimates, and
its routed design met timing only after the ECO patched 55.5 ps of setup.
The flow now fixes the outline and every pin (`flow/pin_plan.py`), builds a
clock tree without the surplus delay that caused run 9's hold buffers,
estimates global-route wires from run 9's extraction, repairs slew again
after timing repair, and reads timing correctly inside the ECO
(`runs/07_pin_plan_and_tree.rst`).

Runs 10 and 11 ran that flow from a clean checkout with an empty `build/`
(`make signoff RUN='run N'`). Run 10 (commit ac5ad07) routed with +18.6 ps
of setup before its ECO, no slew or capacitance pin over and no router
marker. Sign-off's `slack` and `clocks` checks on its ECO's layout failed:
hold -16.1 ps at FF on the port path from `sw_wide` to
`u_control.request_wide` (10 endpoints), and 65.1 ps of clock-pin slew at
TT on five packer registers far from their leaf buffer, against 60 ps.
Run 11 (commit a5d9b38) gives far clock pins a buffer of their own: its
whole `signoff run` passed `clocks` (worst register clock-pin slew 53.0 ps
at TT) and every other check it reached except `slack`, which failed on
the same port path, -17.7 ps of hold at FF (9 endpoints) and -6.0 ps at
TT. Its other checks passed (27 in all, among them routing, DRC on the 89
of 442 windows drawn, LVS, IR drop, equivalence, the register-by-register
comparison with the RTL, the ECO's frozen check, the bench on the final
netlist and the die-area goal); `lock` had no lock folder beside the
clone to compare, and `rebuilt` had no entries at that commit. The
`make signoff` recipe stopped at the failed sign-off run, so the project's
own checks other than the clock report did not run on run 11.
`signoff/pending` lists the miss, and `runs/signoff.csv` holds run 11's
figures.

The cause of the hold miss is found: the tree stage picked the port
budgets' reference register before it bypassed delay buffers and moved
registers, and by the end of the stage that register arrived 15.5 ps after
the mean at FF (13.5 ps after routing), so the port paths were repaired
short. The tree stage now reads the constraints again on the finished
tree, and the ECO picks the reference again on the routed wires, as
sign-off does (commit 1c636bd). That change ran through the tree stage
on run 10's placement and has not been routed.

All units are in at full size, the bench passes its eleven runs
bit-exactly against the reference model, and the bank schedule proof
shows that no converter beat is ever dropped. The RTL is frozen at commit
3f83da2; later commits change only the flow, the checks and the
documents.

## Targets and results

Run 9 is the last layout that passed the whole `signoff run`. Run 11's
whole run failed `slack` alone, and run 10 ran `slack` and `clocks` only.

| Target (specification) | Bound | Measured | Where from |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | run 11: +17.5 ps (no setup swap in its ECO); run 10: +18.6 ps; run 9: +10.4 ps after its ECO, -55.5 ps before | `signoff run`, slack |
| Hold at FF, 10 ps uncertainty | 0 ps | run 10: -16.1 ps (10 endpoints, port inputs); run 11: -17.7 ps (9 endpoints); run 9: +5.1 ps | `signoff run`, slack |
| Slew and capacitance | Liberty | run 11: no pin over, routed before and after the ECO; run 9: worst 303.5 ps at SS against 320 ps | `signoff run`, electrical |
| Register clock-pin slew at TT | 60 ps | run 10: 65.1 ps on 5 of 12,219 pins; run 11: 53.0 ps; run 9: 58.3 ps | `signoff run`, clocks |
| Clock tree budget (clk, extracted, SS / FF) | insertion 550 / 360 ps, skew 100 / 100 ps | run 11: 489.4 / 304.9 ps, skew 74.3 / 61.8 ps (within); run 9: 539.4 / 358.6 ps, skew 113.5 / 95.4 ps (over) | `scripts/clock_report.tcl` |
| Die area (goal) | 41,291 um2 | 41,290.6 um2 (254.88 x 162.00 um, fixed) | `signoff run`, goals (run 11) |
| Pin plan | every pin at its planned track | 228 of 228 on the trial's tree database (run 10's placement) | `scripts/check_floorplan.py` |
| Listen-mode context change | 64 cycles | 38 on the RTL, 38 on run 11's final netlist | bench `test=workload`, `FIGURE context_change_cycles`; gatesim |
| Switch request to first wide output | 2,048 cycles | 1,085 on the RTL, 1,085 on run 11's final netlist | bench, `FIGURE switch_cycles`; gatesim |
| Three listen links a bank | 960 cycles | 882 on the RTL, 882 on run 11's final netlist | bench, `FIGURE listen_bank_cycles`; gatesim |
| Dropped samples at 2.0 GS/s | 0 | 0 on the RTL, 0 on run 11's final netlist | bench, `FIGURE dropped_samples`; gatesim |
| Synthesized cells | 102,000 (1.5 x 68,000) | 90,374 (runs 9 to 11, the same netlist) | `signoff run`, size (run 9) |
| SLVT share of cells | 25% | 0.4% (352 of 94,559 cells, run 9) | `scripts/cell_share.py` |
| Starting utilization | 46% | 46.1% (cells and macros over the fixed core) | `flow/floorplan.py`, `scripts/check_floorplan.py` |
| Detailed routing | no marker | run 11: 0 markers after 5 passes, 37.2 GB at 12 threads; run 10: 0 after 5, 1 h 21 min | flow, `signoff run`, routing |
| Static IR drop | 3% a rail | pass (run 11, 90.2 mW at TT); 2.11% (14.8 mV) in run 9, fed at 63 points on the M7 straps of each rail | `signoff run`, ir |
| Line and branch coverage | 90% | 98.7% and 98.1% | `signoff run --only bench,coverage,mutants` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; the five survivors argued in the specification | `signoff run`, mutants |
| Bench on gate-level netlists | every run | 22 of 22 pass on the synthesized and final netlists (run 11) | `signoff run`, gatesim |
| Scan shift through all nine chains | every chain | pass on the final netlist (run 9) | `scripts/scan_shift.py` |

## Using the repository

You need the tools installed on the project's build machine:
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), SymbiYosys with Yices, Verilator 5, Icarus Verilog, Python 3
with the packages of `requirements.txt` (CI installs them pinned), and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. The ASAP7 kit comes with the flow.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs (the test command) |
| `make synth`, `make floorplan`, `make place` | the flow up to a stage |
| `make cts`, `make route`, `make finish` | clock tree, routing, GDS |
| `make ci-place` | placement and its checks: constraints, macros, supplies, floorplan |
| `make eco` | the routed ECO stage: threshold-voltage swaps for setup, slew and hold, and the GDS |
| `make signoff RUN='run N'` | the layout to GDS and the ECO, the hand-off views, the whole `signoff run`, the project's own checks and the power figures of run N |
| `make own-checks` | scan shift, four-state simulation, SLVT share, clock report on the extracted parasitics, routed floorplan and pin-plan check |
| `make views` | GDS, LEF, SS and FF Liberty, netlists, parasitics and boundary SDCs of the final layout, and the LEF check |
| `make test-formal` | the bank schedule proof (SymbiYosys) |

Each stage runs again only when the content of its inputs changes. Results
go under `build/`.

## Documents

- `doc/specification.rst`: the block's specification, with its floorplan,
  clocking and budgets.
- `doc/interface.rst`: ports, registers, handshakes and resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: what the top level needs to place, feed, clock
  and time the block, with the pin table and the power figures.
- `flow/pin_plan.py`: the block's pin plan, every pin's layer and place.
- `views/`: the committed text views (LEF, Liberty, boundary SDCs, pin
  table, power figures), each generated by `make views` or
  `make power-report`.
- `runs/`: the record of the flow runs that decided something.
- `signoff/pending`: every open sign-off item with its figure.
