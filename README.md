# Fluting-DFE

Fluting-DFE is the EMLSR digital front end of a Wi-Fi 7 client chip. It takes
the 2.0 GS/s complex stream of the converter that spans the 5 and 6 GHz
links, buffers it in a ping-pong buffer of two banks, and turns each bank into
baseband streams for up to three links in listen mode (each decimated by 64),
or one channel of up to 320 MHz in wide mode (decimated by 4). It is one flat
ASAP7 hard macro, `fluting_dfe`, clocked at 1.0 GHz, with eight SRAM macros.

![Routed layout](doc/layout.png)

*Routed layout of run 9 after its ECO (`make picture`): the two bank columns at the west, the context memory on the south edge, the parameter memory on the north edge, pins by edge.*

## Status

The block is signed off at the specification's targets: the whole
`signoff run` on the layout of run 9 after its ECO ends `SIGNOFF PASS`
(see `runs/06_names_and_eco.rst`), and `signoff/pending` is empty. The
layout comes from the flow of commit 279ec18 (`make eco`); the sign-off
run (30 checks passed; antenna, rebuilt, levels and faults have nothing
to judge) and the project's own checks ran on it with the files of
commit 8bd7d33, which records run 9. Among the checks: routing with no
marker, DRC (the kit's deck on the 89 of the die's 442 windows that the
command draws; the other windows were not checked), the connectivity
check that stands in for LVS (ASAP7 has no LVS deck: the GDS's metal and
vias are traced to the cells' pins), the static drop, equivalence of the
final netlist with the synthesized one, the register-by-register
comparison with the RTL, the ECO's frozen check against the routed
design, crossings, the bench on the final netlist and the throughput
goals.

All units are in at full size, the bench passes its eleven runs
bit-exactly against the reference model, and the flow runs from synthesis
to GDS at 1.0 GHz. The ECO stage swaps cells for their twins of another
threshold voltage only, so that no wire moves; an ECO that adds cells is
not available (`runs/06_names_and_eco.rst` says why).

The RTL is frozen at commit 3f83da2, which moved the adder-tree level
functions into `dfe_pkg`; later commits change only the flow, the checks
and the documents. Figures below come from that RTL and from the runs
named in `runs/`.

## Targets and results

| Target (specification) | Bound | Measured | Where from |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | WNS +10.4 ps (extracted, run 9 after the ECO); -55.5 ps routed before it | `signoff run`, slack |
| Hold at FF, 10 ps uncertainty | 0 ps | +5.1 ps (run 9) | `signoff run`, slack |
| Slew and capacitance | Liberty | no pin over; worst slew 303.5 ps at SS against 320 ps (run 9) | `signoff run`, electrical |
| Register clock-pin slew at TT | 60 ps | 58.3 ps (run 9) | `signoff run`, clocks |
| Listen-mode context change | 64 cycles | 38 | bench `test=workload`, `FIGURE context_change_cycles` |
| Switch request to first wide output | 2,048 cycles | 1,085 | bench, `FIGURE switch_cycles` |
| Three listen links a bank | 960 cycles | 882 | bench, `FIGURE listen_bank_cycles` |
| Dropped samples at 2.0 GS/s | 0 | 0 | bench, `FIGURE dropped_samples` |
| Synthesized cells | 102,000 (1.5 x 68,000) | 90,374 | `signoff run`, size (run 9) |
| SLVT share of cells | 25% | 0.4% (352 of 94,559 cells) | `scripts/cell_share.py` on the final database (run 9) |
| Starting utilization | 46% | 46.1% (cells and macros over the core, after snapping the outline to the grid) | `scripts/check_floorplan.py` (run 9) |
| Outline | 1.6:1 | 250.56 x 157.68 um core (1.59:1) | run 9 |
| Pin edges, M7 reservation, chains | specification | held on the routed design, every signal wire read | `make check-layout` (run 9) |
| Detailed routing | no marker | 0 markers after 6 passes | run 9 |
| Static IR drop | 3% a rail | 2.11% (14.8 mV), fed at 63 points on the M7 straps of each rail | `signoff run`, ir (run 9) |
| Port budgets, exceptions, constrained endpoints | limits file | pass | `signoff run` (run 9) |
| Line and branch coverage | 90% | 99.0% and 98.3% | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 | pass | `signoff run`, mutants |
| Bench on gate-level netlists | every run | 22 of 22 pass on the synthesized and final netlists | `signoff run`, gatesim (run 9) |
| Scan shift through all nine chains | every chain | pass on the final netlist | `scripts/scan_shift.py` (run 9) |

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
