# Fluting-DFE

Fluting-DFE is the EMLSR digital front end of a Wi-Fi 7 client chip. It takes
the 2.0 GS/s complex stream of the converter that spans the 5 and 6 GHz
links, buffers it in a ping-pong buffer of two banks, and turns each bank into
baseband streams for up to three links in listen mode (each decimated by 64),
or one channel of up to 320 MHz in wide mode (decimated by 4). It is one flat
ASAP7 hard macro, `fluting_dfe`, clocked at 1.0 GHz, with eight SRAM macros.

![Routed layout](doc/layout.png)

*Routed layout of run 14, the layout of release 1.1 (the script of `make picture`, on the ECO's final database): the two bank columns at the west, the context memory on the south edge, the parameter memory on the north edge, and every pin at its place in the pin plan.*

## Status: Release 1.1

Release 1.1 is commit b745309, on run 14's layout. It supersedes release
1.0 (commit c282a06, run 12's layout): the outline, the pins, the LEF and
the pin table are the same; the timing models, the boundary constraints'
clock arrivals and the power table are run 14's.

On b745309, in run 14's checkout, `signoff run --release` ended `SIGNOFF
PASS` (see the release record, `runs/09_repeatable_runs.rst`), with
`signoff/pending` empty, the committed views equal to those rebuilt from
the layout, and every figure within 2% of `runs/signoff.csv`.

How the layout and the verdict were made, plainly:
- Run 14 is `make release RUN='run 14' CPUS=0-14` in a clean clone with
  an empty `build/`, one command. The clone was moved from ad0ba3e to
  e2b3a95 while it routed, before its ECO stage, for the ECO's hold
  rounds; nothing that the earlier stages read changed.
- That run's own sign-off verdict was `SIGNOFF FAIL` on `rebuilt` alone:
  the committed views were still run 12's. Every other check passed.
- Run 14's views, power table and record were then committed (b745309),
  and the sign-off runs with `--record` and with `--release` were made on
  run 14's `build/` at that commit. Both passed.

So `make signoff` or `make release` from a clean checkout with an empty
`build/` has not yet ended `SIGNOFF PASS` in one command. Runs 12 and 13
showed why a second clean run could not: the flow did not repeat its
layout, because OpenROAD's repairs order their work by memory address.
The flow now runs with address randomization off (commit ad0ba3e), and a
run then repeats exactly in a folder of the same path length. Run 15, a
second clean clone of e2b3a95 at a path of the same length, gave
databases byte-equal to run 14's at every stage through detailed routing,
the final GDS stage (the GDS and SPEF differ only in their dates) and the
ECO's final database; it was stopped while it wrote the ECO's GDS, at the
session's end, before its views and sign-off run. A clean one-command
`make release` of this commit in such a folder is the next step.

What is closed:
- The outline and the pin plan are fixed and held on the final layout.
- The clock tree is within its budget on extracted parasitics (below).
- The routed design met setup (+10.7 ps) with no slew pin over before
  the ECO, which made 23 hold swaps and nothing else.
- The ECO's timer agrees with sign-off's.
- The hand-off views are built by `make views`, committed and compared.
- `doc/integration.rst` and the power table are written from run 14.

What is open or limited (the release record lists each):
- The one-command clean run to `SIGNOFF PASS` (above).
- Hold at FF is +4.5 ps (`sw_req` to `u_control.request`), under the 5
  ps that the ECO aims at.
- DRC: the kit's deck passed on 236 of the die's 442 windows in five
  draws; the other 206 were never checked (listed in the release 1.0
  record, `runs/08_port_hold_and_release.rst`: the draws take the same
  windows).
- The timing models carry no derate (`write_timing_model` leaves it out).
- The formal harness repeats the top level's wiring of the buffer,
  control and registers.
- The clock report's shift-mode session names the mode `shift` and the
  port `scan_en` rather than finding the clock gates' held SE pins, and
  the sign-off output folder is spelled out in several Makefile recipes.

All units are in at full size, the bench passes its eleven runs
bit-exactly against the reference model, and the bank schedule proof
shows that no converter beat is ever dropped. The RTL is frozen at commit
3f83da2; later commits change only the flow, the checks and the
documents.

## Targets and results

All figures are run 14's final layout (the ECO's), the layout of release
1.1, from run 14's sign-off run unless named otherwise
(`runs/09_repeatable_runs.rst`); the release run on the same layout read
the same figures.

| Target (specification) | Bound | Measured (run 14) | Where from |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | +9.8 ps after the ECO (+10.7 ps routed); run 9: -55.5 ps routed | `signoff run`, slack |
| Hold at FF, 10 ps uncertainty | 0 ps | +4.5 ps after 23 hold swaps in two rounds (-6.0 ps routed); +14.6 ps at TT, +15.5 ps at SS | `signoff run`, slack |
| Slew and capacitance | Liberty | no pin over, routed and after the ECO | `signoff run`, electrical |
| Register clock-pin slew at TT | 60 ps | 39.7 ps at `u_datapath.u_context.east_load_data[74]`; 0 of 12,219 pins over | `signoff run`, clocks |
| Clock tree budget (clk, extracted, SS / FF) | insertion 550 / 360 ps, skew 100 / 100 ps | SS: 489.6 ps max (446.9 mean), skew 74.8 ps; FF: 306.6 ps max (275.5 mean), skew 63.8 ps; the same in `shift` | `scripts/clock_report.tcl` |
| Port register skew at SS | 50 ps | 36.7 ps | `signoff run`, clocks |
| Die area (goal) | 41,291 um2 | 41,290.6 um2 (254.88 x 162.00 um, fixed) | `signoff run`, goals |
| Pin plan | every pin at its planned track | 228 of 228 on the final layout, M7 bands clear of every routed wire | `scripts/check_floorplan.py` |
| Listen-mode context change | 64 cycles | 38 on the RTL, 38 on the final netlist | bench `test=workload`, `FIGURE context_change_cycles`; gatesim |
| Switch request to first wide output | 2,048 cycles | 1,085 on the RTL, 1,085 on the final netlist | bench, `FIGURE switch_cycles`; gatesim |
| Three listen links a bank | 960 cycles | 882 on the RTL, 882 on the final netlist | bench, `FIGURE listen_bank_cycles`; gatesim |
| Dropped samples at 2.0 GS/s | 0 | 0 on the RTL, 0 on the final netlist | bench, `FIGURE dropped_samples`; gatesim |
| Synthesized cells | 102,000 (1.5 x 68,000) | 90,374 | `signoff run`, size |
| SLVT share of cells | 25% | 0.33% (314 of 94,050 standard cells) | `scripts/cell_share.py` |
| Starting utilization | 46% | 46.1% (cells and macros over the fixed core) | `flow/floorplan.py` |
| Detailed routing | no marker | 0 markers after 7 passes, 1 h 10 min, 35.2 GB at 12 threads | flow, `signoff run`, routing |
| Static IR drop | 3% a rail | 2.11% (14.8 mV) on VDD and 2.08% (14.6 mV) on VSS, fed at 63 points on the M7 straps of each rail | `signoff run`, ir |
| DRC (kit deck) | no violation | 0 violations on 236 of 442 windows in five draws (the sign-off run's and seeds 1 to 4); 206 never checked | `signoff run`, drc; `make drc-seeds` |
| Line and branch coverage | 90% | 98.7% and 98.1% | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; the five survivors argued in the specification | `signoff run`, mutants |
| Bench on gate-level netlists | every run | 22 of 22 pass on the synthesized and final netlists | `signoff run`, gatesim |
| Scan shift through all nine chains | every chain | pass on the final netlist: all nine chains shift their pattern (1,515 or 1,516 stages on `clk`, 93 on `reg_clk`) | `scripts/scan_shift.py` |
| Power, workload window, TT | (none) | 90.22 mW in sign-off (with the 26.0 mW that the SRAMs are assumed); the table of `views/` gives 64.16 mW of the design, by corner, domain and unit | `signoff run`, power; `make power-report` |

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
| `make release RUN='run N'` | the same with `signoff run --release`, which compares the figures with `runs/signoff.csv` and allows nothing open, then `make drc-seeds` |
| `make drc-seeds` | the `drc` check on four further draws of the die's windows, then `make drc-windows`: which windows passed and which were never checked |
| `make power-report POWER_RUN='run N'` | the power table of `views/` from the sign-off run's activity and parasitics |
| `make own-checks` | scan shift, four-state simulation, SLVT share, clock report on the extracted parasitics, routed floorplan and pin-plan check |
| `make views` | GDS, LEF, SS and FF Liberty, netlists, parasitics and boundary SDCs of the final layout, and the LEF check |
| `make test-formal` | the bank schedule proof (SymbiYosys) |

Each stage runs again only when the content of its inputs changes. Results
go under `build/`. The stages run with address randomization off
(`setarch`), since OpenROAD's repairs order their work by memory address:
a run then repeats its layout byte for byte in a folder whose path has the
same length, at the fixed thread counts of the Makefile.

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
