# Fluting-DFE

Fluting-DFE is the EMLSR digital front end of a Wi-Fi 7 client chip. It takes
the 2.0 GS/s complex stream of the converter that spans the 5 and 6 GHz
links, buffers it in a ping-pong buffer of two banks, and turns each bank into
baseband streams for up to three links in listen mode (each decimated by 64),
or one channel of up to 320 MHz in wide mode (decimated by 4). It is one flat
ASAP7 hard macro, `fluting_dfe`, clocked at 1.0 GHz, with eight SRAM macros.

![Routed layout](doc/layout.png)

*Routed layout of run 24 (the script of `make picture`, on the ECO's final database). The two bank columns at the west, the context memory on the south edge, the parameter memory on the north edge, and every pin at its place in the pin plan.*

## Status: run 24 signed off

Run 24 (`runs/14_thread_pool.rst`) is the layout and views of the flow
at 019ef21, built from an empty `build/` with `make eco` at the
Makefile's defaults. Its whole sign-off run, `make signoff RUN='run 24'`
at 0897c49 (the views committed), ended `SIGNOFF PASS` with 30 checks
passed, `func` and `shift` both timed at SS, TT and FF, and the project's
own checks and power figures passed.
Run 26, a clean checkout of 9daef51 at another path, built the same
layout from an empty `build/` with one `make signoff RUN='run 26'` on an
emulated second machine: 8 processors, shown to the tools as 8, and a
memory cgroup of 22 GB, with up to 20.3 GB of swap in use. Every
database from synthesis to the ECO's final one, its netlist and DEF are
byte-equal to run 24's (the GDS and SPEF differ only in their dates). Its
sign-off run ended `SIGNOFF PASS` with `rebuilt` among the 30 passed
checks: the eight views that it built are byte-equal to the committed
ones, and its sign-off figures equal run 24's but for the RTL
simulation's time (`runs/15_one_thread_route.rst`).
A clean checkout of c1e1151 on a second machine (8 processors, 23 GB of
memory with swap), with an empty `build/` made beforehand, built the same
layout with `make signoff` at the Makefile's defaults, which ended
`SIGNOFF PASS` with `rebuilt` 8 of 8 (figures as reported from that
machine, `runs/16_clean_checkout.rst`).
Run 27, `make signoff RUN='run 27'` in a clean checkout of 97bfdea
(clone and checkout only, no `build/`), wrote run 24's databases through
the global route and was stopped in detailed routing, on a machine about
three times slower, to leave the session's time for CI (same record).
The four further DRC draws of `make drc-seeds` passed on run 24 (seeds 1
to 4, run side by side with its command); the release run was not run on
this layout.

What changed against release 1.4 (run 21):
- Every flow stage runs at fixed paths, in a fixed environment, with
  OpenMP's thread pool fixed at the stage's thread count
  (`flow/fixed_paths.sh`, and Using the repository below).
- The global route step runs on one thread, where it wrote one database
  in each of seven runs; on eight it wrote one of two from run to run
  (9daef51).
- So run 24 is a new layout of the same inputs. Its ECO made 2 setup, 20
  hold and 4 capture-side swaps, three of them clock leaf buffers, which
  the sign-off configuration's frozen check lists with their reason.
- `make signoff` without `RUN` names the commit in the power figures;
  before, it stopped after the whole flow had run.

Release 1.4's changes stand: the ECO swaps the capture side of a hold
path that its data-path swaps leave short (80f72b8), the register bridge
withdraws its request in the `reg_clk` cycle that raises `reg_ack`
(ac4419f), shift mode clocks every register, and the timing models carry
the derates in their port arcs.

What is open or limited (the run record lists each):
- The timing models' outputs are optimistic on the side that their
  corner does not serve: the SS models on hold by up to 73.2 ps
  (`scan_out[6]`), the FF models on setup by up to 19.4 ps (`sw_ack`)
  (`signoff/pending`). One clock-to-output table serves both checks, so
  time setup with the SS models and hold with the FF models.
- Hold at FF is +4.0 ps, under the ECO's own 5 ps aim, on `scan_in[4]`
  into chain 4's first flop, whose register and leaf buffer have no
  further twin.
- DRC: the kit's deck passed on 237 of the die's 442 windows, in the
  sign-off run's draw and the four further draws of `make drc-seeds`;
  205 windows were never checked on this layout.
- `make signoff` from a clean checkout with no `build/` has not yet
  ended: run 27 (97bfdea) was stopped in detailed routing. The last
  finished layout is run 24's (the flow of 019ef21), rebuilt at 9daef51
  (run 26) and at c1e1151 (the second machine). One second machine was
  tried; no other processor model, kernel or library.
- The route stage holds about 36 GB (35.4 GB in run 24, 34.3 GB on 8
  processors), most of it in the detailed router, which by its source
  (read in a public version) keeps a batch of finished workers at a
  time, a batch that follows the die's area; no setting of the router or
  the flow sets it. A machine with less memory needs swap
  for the rest, and takes longer: run 26, in 22 GB with up to 20.3 GB of
  swap, took 7,000 s for the stage, against 5,048 s in memory on 8
  processors (run 25).
- The release run (`make release`) was not run on run 24.
- The flow stages need root or user namespaces (`unshare`).
- The bench's host never raises a request at the first `reg_clk` edge
  after `reg_ack` falls, so the access that takes one edge more for that
  reason is not exercised, and the bench's edge limits do not count it.
- The formal harness repeats the top level's wiring of the buffer,
  control and registers.

All units are in at full size, the bench passes its twelve runs
bit-exactly against the reference model, and the bank schedule proof
shows that no converter beat is ever dropped. The RTL changed last at
commit ac4419f (the register bridge).

## Targets and results

All figures are run 24's final layout (the ECO's), from run 24's sign-off
run unless named otherwise (`runs/14_thread_pool.rst`). Setup at SS,
hold at FF and the power rest on the kit's typical-only SRAM models
(`fakeram_256x64`, `fakeram7_64x256` and `fakeram7_128x64`, one operating
condition, tt_1.0_25.0, read at every corner), so they are estimates
wherever a path or a figure includes the macros.

| Target (specification) | Bound | Measured (run 24) | Where from |
|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | +10.2 ps in `func` after the ECO (+3.0 ps routed in the ECO's timer, before 2 setup swaps), +824.4 ps in `shift`; an estimate at the SRAM paths | `signoff run`, slack |
| Hold at FF, 10 ps uncertainty | 0 ps | +4.0 ps in `func` and in `shift`, with every register clocked in both (-7.6 ps routed in the ECO's timer, before 20 data-path and 4 capture-side swaps); +13.3 ps at TT, +13.3 ps at SS; an estimate at the SRAM paths | `signoff run`, slack |
| Slew and capacitance | Liberty | no pin over after the ECO | `signoff run`, electrical |
| Register clock-pin slew at TT | 60 ps | 47.2 ps at `u_control.request_link[0]`; 0 of 12,219 pins over | `signoff run`, clocks |
| Clock tree budget (clk, extracted, SS / FF) | insertion 550 / 360 ps, skew 100 / 100 ps | SS: 485.0 ps max (441.9 mean), skew 71.2 ps; FF: 312.4 ps max (272.3 mean), skew 71.1 ps; the same in `shift`, where 12,227 of 12,227 register clock pins have a clock | `scripts/clock_report.tcl` |
| Port register skew at SS | 50 ps | 30.8 ps | `signoff run`, clocks |
| Die area (goal) | 41,291 um2 | 41,290.6 um2 (254.88 x 162.00 um, fixed) | `signoff run`, goals |
| Pin plan | every pin at its planned track | 228 of 228 on the final layout, M7 bands clear of every routed wire | `scripts/check_floorplan.py` |
| Listen-mode context change | 64 cycles | 38 on the RTL, 38 on the final netlist | bench `test=workload`, `FIGURE context_change_cycles`; gatesim |
| Switch request to first wide output | 2,048 cycles | 1,085 on the RTL, 1,085 on the final netlist | bench, `FIGURE switch_cycles`; gatesim |
| Three listen links a bank | 960 cycles | 882 on the RTL, 882 on the final netlist | bench, `FIGURE listen_bank_cycles`; gatesim |
| Dropped samples at 2.0 GS/s | 0 | 0 on the RTL, 0 on the final netlist | bench, `FIGURE dropped_samples`; gatesim |
| Synthesized cells | 102,000 (1.5 x 68,000) | 90,337 | `signoff run`, size |
| SLVT share of cells | 25% | 0.26% (246 of 94,115 standard cells) | `scripts/cell_share.py` |
| Starting utilization | 46% | 46.1% (cells and macros over the fixed core) | `flow/floorplan.py` |
| Detailed routing | no marker | 0 markers after 7 passes (31,921 in the first); the route stage took 3,757 s and 35.4 GB at 12 threads (run 26: 7,000 s in 22 GB with up to 20.3 GB of swap) | flow, `signoff run`, routing |
| Static IR drop | 3% a rail | 2.11% (14.7 mV) on VDD and 2.08% (14.5 mV) on VSS, fed at 63 points on the M7 straps of each rail; an estimate, with the SRAMs at their assumed power | `signoff run`, ir |
| DRC (kit deck) | no violation | 0 violations on the 89 of 442 windows that the sign-off run drew and on four further draws (seeds 1 to 4): 237 of the 442 windows passed, 205 never checked | `signoff run`, drc |
| Line and branch coverage | 90% | 98.7% and 98.1% | `signoff run`, coverage |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; the five survivors argued in the specification | `signoff run`, mutants |
| Bench on gate-level netlists | every run | 24 of 24 pass on the synthesized and final netlists | `signoff run`, gatesim |
| Scan shift through all nine chains | every chain | pass on the final netlist: all nine chains shift their pattern (1,515 or 1,516 stages on `clk`, 93 on `reg_clk`) | `scripts/scan_shift.py` |
| Timing models against the block's own port slacks | no arc optimistic | inputs and the outputs' served side at most +0.00 ps; not met on the outputs' other side: SS models up to +73.2 ps (`scan_out[6]`) on hold, FF models up to +19.4 ps (`sw_ack`) on setup | `scripts/views.py` |
| Power, workload window, TT | (none) | 90.25 mW in sign-off (with the 26.0 mW that the SRAMs are assumed); the table of `views/` gives 64.19 mW of the design, by corner, domain and unit; estimates, since the SRAMs are the kit's models | `signoff run`, power; `make power-report` |

## Using the repository

You need the tools installed on the project's build machine:
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), SymbiYosys with Yices, Verilator 5, Icarus Verilog, Python 3
with the packages of `requirements.txt` (CI installs them pinned), and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. The ASAP7 kit comes with the flow.
The flow stages run under `unshare` and `setarch` (util-linux), in a
mount namespace, and so need root or user namespaces.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs (the test command) |
| `make synth`, `make floorplan`, `make place` | the flow up to a stage |
| `make cts`, `make route`, `make finish` | clock tree, routing, GDS |
| `make ci-place` | placement and its checks: constraints, macros, supplies, floorplan |
| `make eco` | the routed ECO stage: threshold-voltage swaps for setup, slew and hold (on the data path, then the capture side), and the GDS |
| `make signoff RUN='run N'` | the layout to GDS and the ECO, the hand-off views, the whole `signoff run`, the project's own checks and the power figures, which name run N (without `RUN`, the commit) |
| `make release RUN='run N'` | the same with `signoff run --release`, which compares the figures with `runs/signoff.csv` and allows nothing open, then `make drc-seeds` |
| `make release signoff RUN='run N'` | from a clean checkout: the release first, against the committed views and record (report in `build/signoff/release`), then the recording run (`build/signoff/fluting_dfe`) |
| `make drc-seeds` | the `drc` check on four further draws of the die's windows, then `make drc-windows`: which windows passed and which were never checked |
| `make power-report POWER_RUN='run N'` | the power table of `views/` from the sign-off run's activity and parasitics |
| `make own-checks` | scan shift, four-state simulation, SLVT share, clock report on the extracted parasitics, routed floorplan and pin-plan check |
| `make views` | GDS, LEF, `func` and `shift` Liberty at SS and FF with the derates in their port arcs (timed against the block's own port slacks), netlists, parasitics and boundary SDCs of the final layout, and the LEF check |
| `make test-formal` | the bank schedule proof (SymbiYosys) |

Each stage runs again only when the content of its inputs changes. Results
go under `build/`, which the first stage makes where a clean checkout has
none (a `build` that is a file, or a link to a missing folder, stops it).
The stages run with address randomization off
(`setarch`), at fixed paths, in a fixed environment and with OpenMP's
thread pool at the stage's thread count (`flow/fixed_paths.sh`), since
OpenROAD's repairs order their work by memory address; the global route
step runs on one thread. What that gave from other checkouts and a
second machine is in the status above (runs 26 and 27). A machine with
fewer processors than a stage's thread count runs the stage's threads on
the processors that it has. The route stage's memory, and swap where a
machine has less, is in the open items above.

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
