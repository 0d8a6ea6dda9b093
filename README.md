# Fluting-DFE

Fluting-DFE is the EMLSR digital front end of a Wi-Fi 7 client chip. It takes
the 2.0 GS/s complex stream of the converter that spans the 5 and 6 GHz
links, buffers it in a ping-pong buffer of two banks, and turns each bank into
baseband streams for up to three links in listen mode (each decimated by 64),
or one channel of up to 320 MHz in wide mode (decimated by 4). It is one flat
ASAP7 hard macro, `fluting_dfe`, clocked at 1.0 GHz, with eight SRAM macros.

![Routed layout](doc/layout.png)

*Routed layout of run 14, the layout of releases 1.1 and 1.2 (the script of `make picture`, on the ECO's final database); run 16 rebuilt it byte for byte. The two bank columns at the west, the context memory on the south edge, the parameter memory on the north edge, and every pin at its place in the pin plan.*

## Status: Release 1.2

Release 1.2 is the layout and views that a clean checkout of commit
fcf95d6 builds, signed off by run 16 (the release record,
`runs/10_one_command_release.rst`). In a clean clone of fcf95d6 with an
empty `build/`, one command,

    make release signoff RUN='run 16' CPUS=0-14

built the layout from synthesis to the ECO, built the views, and then:
- `signoff run --release` ended `SIGNOFF PASS` with `signoff/pending`
  empty, the six committed views equal to those rebuilt, and every figure
  within 2% of the committed `runs/signoff.csv`; the own checks, the power
  figures and the DRC check on four more draws passed;
- `make signoff` (the whole run with `--record`) then ended `SIGNOFF PASS`
  and wrote `runs/signoff.csv` again, with the same figures.

Run 16's databases are byte-equal to run 14's at every stage, and its
views are those of release 1.1 (commit b745309): the LEF, the timing
models, the boundary constraints and the pin table byte for byte; the
GDS and the parasitics differ only in their date stamps. So the figures
below are run 14's and run 16's alike. Release 1.1 had passed only on
run 14's reused `build/`; release 1.2 is the first pass from a clean
checkout in one command.

A run repeats its layout exactly only in a checkout whose path has the
same length as run 14's and run 16's (`/work/run14`, `/work/run16`; the
`build/` link's target too), since OpenROAD's repairs order their work by
memory address (`runs/09_repeatable_runs.rst`). In a path of another
length the flow gives a layout that differs in detail, and `rebuilt`
would then fail until its views are committed.

Commits after fcf95d6 change no stage input and none of the six
compared views. They change the clock report, which now finds the ports
that hold its clock gates' SE at 1 instead of naming `scan_en` (c82d900;
run 16's own checks ran the old script; the new one, run by hand on run
16's final layout in both modes at SS, TT and FF, wrote per-pin reports
byte-equal to the old script's), the power table, which now
names run 16 (same figures), and the documents.

What is closed:
- The outline and the pin plan are fixed and held on the final layout.
- The clock tree is within its budget on extracted parasitics (below).
- The routed design met setup (+10.7 ps) with no slew pin over before
  the ECO, which made 23 hold swaps and nothing else.
- The ECO's timer agrees with sign-off's.
- The hand-off views are built by `make views`, committed and compared.
- `doc/integration.rst` and the power table are written.
- Sign-off from a clean checkout in one command (run 16).

What is open or limited (the release record lists each):
- Hold at FF is +4.5 ps (`sw_req` to `u_control.request`), under the 5
  ps that the ECO aims at.
- DRC: the kit's deck passed on 289 of the die's 442 windows in nine
  draws (the sign-off run's and seeds 1 to 8, seeds 5 to 8 on run 14's
  GDS); the other 153, most of them over the memories, were never
  checked.
- A run repeats its layout only at the same path length (above).
- The timing models carry no derate (`write_timing_model` leaves it out).
- The formal harness repeats the top level's wiring of the buffer,
  control and registers.

All units are in at full size, the bench passes its eleven runs
bit-exactly against the reference model, and the bank schedule proof
shows that no converter beat is ever dropped. The RTL is frozen at commit
3f83da2; later commits change only the flow, the checks and the
documents.

## Targets and results

All figures are run 14's final layout (the ECO's), from run 14's sign-off
run unless named otherwise (`runs/09_repeatable_runs.rst`). Run 16, from
a clean checkout, rebuilt that layout byte for byte, and its release and
recording runs read the same figures (`runs/10_one_command_release.rst`).

| Target (specification) | Bound | Measured (run 14, and run 16 the same) | Where from |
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
| DRC (kit deck) | no violation | 0 violations on 289 of 442 windows in nine draws (the sign-off run's and seeds 1 to 8; run 16's release run and seeds 1 to 4 drew 236 of them); 153 never checked | `signoff run`, drc; `make drc-seeds` |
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
| `make release signoff RUN='run N'` | from an empty `build/`: the release first, against the committed views and record (report in `build/signoff/release`), then the recording run (`build/signoff/fluting_dfe`) |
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
