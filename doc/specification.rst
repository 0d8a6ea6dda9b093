Fluting-DFE specification
=========================

Fluting-DFE is the EMLSR digital front end of the Wi-Fi 7 client chip. It
takes the 2.0 GS/s complex stream of the converter that spans the 5 and
6 GHz links, buffers it in two banks, and turns each bank into baseband
streams for up to three links in listen mode, or one channel of up to
320 MHz in wide mode. It is one flat ASAP7 hard macro, ``fluting_dfe``,
clocked at 1.0 GHz, with eight SRAM macros and 90,374 standard cells after
synthesis.

The ports, registers, handshakes and resets are specified in the
Fluting-DFE interface document. This document gives the datapath, the
schedule, the context network, the clocks, the floorplan and the budgets.

Data flow
---------

Samples flow west to east. The converter writes two samples per cycle into
the filling bank. When a bank is full, the datapath reads it back at eight
samples per cycle, once for each slot that it serves, while the other bank
fills.

=================== ===================== ============================================ ==========
Unit                Module                Work per cycle                               Estimate
=================== ===================== ============================================ ==========
Sample buffer       ``dfe_buffer``        packs 2 samples, reads one 8-sample row      1,000
DC offset removal   ``dfe_dc_remove``     8 lanes                                      in mixer
NCO and mixer       ``dfe_nco``,          8 lane phases, 16 table reads,               25,000
                    ``dfe_sincos``,       8 complex products
                    ``dfe_mixer``
Halfband decimators ``dfe_halfband`` (6)  8 in and 4 out at stage 1, halving onwards   13,000
Complex gain        ``dfe_gain``          up to 2 samples                              4,000
Output              ``dfe_output``        packs 2 samples a beat                       in gain
Context network     ``dfe_context``       one 256-bit word                             6,500
Control             ``dfe_control``,      schedule, switch, registers, crossing        3,000
                    ``dfe_regs``,
                    ``dfe_reg_bridge``
=================== ===================== ============================================ ==========

SRAMs, clock gates and synchronizers are behind wrappers:
``dfe_sram_256x64``, ``dfe_sram_64x256``, ``dfe_sram_128x64``,
``dfe_clock_gate``, ``dfe_sync`` and ``dfe_reset_sync``.

Sample buffer
-------------

A sample is 24 bits (12-bit I in the low half, 12-bit Q in the high half).
A bank row is one address in the bank's three 256x64 macros, 192 bits, and
holds eight consecutive samples, the earliest in bits [23:0] of macro 0.
The packer collects four beats and writes a whole row, because the macros
have no write mask. A bank fills in 1,024 beats.

A bank is filling, full, in use or free. The packer moves to the other bank
when it has filled one. If that bank is not free, the packer drops beats
until it is, and counts their samples.

Numeric formats
---------------

Every operation below is exact integer arithmetic on two's complement
values. ``rne(v, n)`` divides ``v`` by ``2^n`` and rounds half to even.
``sat(v, b)`` limits ``v`` to the range of a signed ``b``-bit value.

DC removal
  ``d = sat(x - o, 12)`` for I and Q, with the slot's signed 12-bit offsets.

NCO
  The phase is 32 bits. Sample ``n`` of a block (``n`` = 0 to 2,047) uses the
  phase ``p + n*f`` modulo 2^32, where ``p`` is the slot's phase at the
  start of the block and ``f`` its frequency word. After the block
  ``p`` becomes ``p + 2048*f``. The hardware computes the eight lanes of a
  row as the row's base phase plus ``lane*f``.

Sine and cosine
  The address ``a`` is the top 10 bits of the phase. The quarter-wave
  table holds ``T[j] = round(2047 * sin(pi/2 * (j + 0.5) / 256))`` for ``j``
  = 0 to 255. With ``q = a[9:8]`` and ``j = a[7:0]``, ``sin(a)`` is
  ``T[j]``, ``T[255-j]``, ``-T[j]`` and ``-T[255-j]`` for ``q`` = 0 to 3, and
  ``cos(a) = sin((a + 256) mod 1024)``. Both are signed 12-bit.

Mixer
  ``yi = sat(rne(di*c + dq*s, 7), 16)`` and
  ``yq = sat(rne(dq*c - di*s, 7), 16)``, which shifts the slot's frequency
  ``f`` to 0 Hz.

Halfband stage
  A stage with ``N`` taps and coefficients ``h`` takes an input block
  ``x[0..L-1]`` and its delay line ``x[-1..-(N-2)]`` and gives
  ``y[m] = sat(rne(sum over k of h[k]*x[2m+1-k], 17), 16)`` for ``m`` = 0
  to ``L/2 - 1``, on I and Q alike. The sums keep full precision. The delay
  line after the block is its last ``N - 2`` inputs.

Gain
  ``zi = sat(rne(yi*gi - yq*gq, 14), 16)`` and
  ``zq = sat(rne(yi*gq + yq*gi, 14), 16)``, with signed 16-bit gains
  (1.0 = 16384).

A listen-mode slot runs stages 1 to ``k`` of its stage mask. Wide mode runs
stages 1 and 2. The gain takes the output of the last enabled stage.

Halfband coefficients
---------------------

The coefficients are 18-bit signed with 17 fractional bits, so the centre
tap 0.5 is 65,536 and each stage has a gain of exactly 1 at 0 Hz. They are
generated by the reference model's ``coefficients`` module, which also
writes the RTL package ``dfe_coeffs_pkg``.

===== ==== ==========================================================
Stage Taps Non-zero taps from the centre outwards (centre, then pairs)
===== ==== ==========================================================
1     3    65536, 32768
1     7    65536, 35617, -2849
1     11   65536, 39102, -7072, 738
2, 3  11   65536, 39102, -7072, 738
4-6   15   65536, 39792, -9064, 2259, -219
===== ==== ==========================================================

The first stage has ``HB1_TAPS`` taps (3, 7 or 11). The value is set after
the first synthesis, and the throughput does not depend on it.

Link slots and parameters
-------------------------

There are four link slots, with IDs 0 to 3. Each slot has a listen set
(frequency word, DC offset, gain and stage mask) and a wide set (frequency
word, DC offset and gain), written through the parameter memory window and
made active by a commit. The interface document gives the commit rules.

Schedule
--------

At each bank boundary the scheduler takes the full bank and the settings
in force for it: the mode after any switch request and the listen set. Each
slot's active set is loaded when that slot starts, by the rule of the
Fluting-DFE interface document (Commit). The scheduler then serves the bank
and releases it.

Listen mode serves the slots of the listen set that have a committed listen
set, in ascending slot order. Each slot gets a context change of ``C``
cycles, then a read of the whole bank (256 rows, one a cycle). With three
slots a bank takes ``3 * (256 + C)`` cycles from its boundary to the end of
its last read, the figure ``listen_bank_cycles``. The change that a slot
already in the datapath needs is skipped (a one-slot listen set).

Wide mode serves the committed wide set of the wide link, with one read of
each bank. The slot stays in the datapath from bank to bank. Entering wide
mode starts the wide slot from zero state. It takes one context change,
unless the datapath still holds the wide slot from its last block in wide
mode.

Every change takes exactly ``C`` = 38 cycles, whatever the stage masks.
The bound is 64 cycles and the design target 56.

The schedule is exact to the cycle, so the testbench can measure it at the
ports. With ``B`` the boundary cycle:

- The first slot's change starts in cycle ``B`` and its first row enters
  the mixer in cycle ``B + C``. Each later change starts in the cycle after
  the previous block's last row. With three slots the last row of the bank
  is in cycle ``B + 3 * (256 + C) - 1``.
- A slot needs no change when the datapath still holds it from its last
  block, in the same mode, even if banks with nothing to serve, in either
  mode, came in between. Its first row is in cycle ``B + 3``. Any other slot
  gets a change, including a listen slot after wide mode served the same
  slot.
- A bank is released in the cycle after its last row, or in cycle ``B``
  when there is nothing to serve. The scheduler takes no bank for 16 cycles
  after a release, which never delays a legal configuration.

Latency
-------

A block's first row enters the mixer when it is at the input of the DC
removal. The first beat of the block leaves on the output port a fixed
number of cycles later, and so does its last beat after its last row:

==== =========== =========================== ==========================
k    Decimation  First row to first beat     Last row to last beat
==== =========== =========================== ==========================
2    4           23                          23
3    8           27                          26
4    16          33                          30
5    32          41                          34
6    64          53                          38
==== =========== =========================== ==========================

Wide mode has the latencies of ``k`` = 2. The testbench takes the mixer
entry times of rows from these figures, which the RTL's own latency test
measured.

Context network
---------------

Each slot owns 16 words of the 64x256 context memory. They hold the NCO
phase and the delay lines of the six stages. The words of a slot:

===== ============================================================
Word  Contents
===== ============================================================
0-1   stage 1 delay line and the NCO phase (one word for 3 or 7 taps)
2-3   stage 2 delay line
4-5   stage 3 delay line
6-7   stage 4 delay line
8-9   stage 5 delay line
10-11 stage 6 delay line
===== ============================================================

A change follows the old slot's last row down the pipeline. Each stage's
words are written as soon as that row has left the stage, and the new
slot's words for the stage are read straight after, so the early stages are
swapped while the late ones still drain. The new slot's first row enters
the mixer when the last stage's words are back.

Zero state is NCO phase 0 and empty delay lines. A slot restarts a stage
from an empty delay line unless the slot was served in the previous bank,
that stage ran for it there, and no beat was dropped between the two banks.
The NCO phase restarts from 0 unless the first and last of these hold. So no
output depends on memory contents from before a reset, and no block mixes
two separate stretches of input. A mode change starts every slot from zero
state.

Clocks, resets and modes
------------------------

=========== ============ ================================ ===================
Clock       Port         Period in ``func``               Period in ``shift``
=========== ============ ================================ ===================
``clk``     ``clk``      1.0 ns                           10 ns
``reg_clk`` ``reg_clk``  10 ns, asynchronous to ``clk``   10 ns
=========== ============ ================================ ===================

The register port crosses to the core through a four-phase bridge with
two-flop synchronizers on the request and the acknowledge, and address,
data and read data held in registers that the synchronized handshake
qualifies. Every crossing and asynchronous input is bounded by
``set_max_delay -ignore_clock_latency`` of at most 1.0 ns.

Scan is mux-D and is inserted after synthesis by the project's own
scripts: eight chains on ``clk`` and one on ``reg_clk``. Clock gates
(``ICGx1_ASAP7_75t_R``) take ``scan_en`` on their test pin.

Cycle budgets
-------------

The three cycle bounds of the specification follow from the change length
``C`` and the latencies above. Each figure below is the one that the
testbench's workload run prints (``FIGURE`` lines), measured at the ports.

Context change (bound 64, target 56, measured 38)
  The old slot's last row reaches the input of stage 6 in step 28 after
  the change starts (mixer 6, stages 1 to 3 four steps each, stages 4 and 5
  five each). The stage's delay line is final one step later and crosses
  one bus register, its two words are written in steps 31 and 32 and the new
  slot's read in steps 33 and 34, and the read data is registered and loaded
  by step 37. The new first row enters in step 38. The earlier stages swap
  their words while stage 6 still drains, so only stage 6's words add to the
  depth ``D`` of 29 steps.

Listen bank (bound 960, measured 882)
  ``3 * (256 + C) = 882`` cycles from the boundary to the end of the last
  read, which leaves 78 cycles before the next bank is full.

Switch (bound 2,048, measured 1,085)
  The worst request is sampled on the edge that starts a boundary. It takes
  effect at the next boundary, 1,024 cycles later with the converter running,
  then takes a change of 38 cycles and 23 cycles from the first row to the
  first beat: ``1024 + 38 + 23 = 1085``.

Timing budget
-------------

At 1.0 GHz a path has 1,000 ps, less 30 ps of setup uncertainty, about
50 ps of on-chip variation (5% on the launching clock path and the data
path), and 140 ps for the clock to output (106 ps) and setup (34 ps) of an
RVT scan flop at SS. That leaves 780 ps of logic a stage. The RTL therefore
registers each 12 x 12 product over two stages, every 32-bit phase sum,
the carry-save trees of the filters and the gain, and every SRAM input and
output next to the macro. The converter bus arrives 350 ps after the mean
clock, so the first packer stage is a plain register.

The SRAM macros have only the kit's typical Liberty models
(``fakeram_256x64``, ``fakeram7_64x256`` and ``fakeram7_128x64``, with the
one operating condition ``tt_1.0_25.0``), which are read at the slow and
the fast corner alike. Their 10% cell-delay derate stretches the clock to
output but not the setup and hold. Every figure that rests on these models
is therefore an estimate and is marked as one. These are the macros' own
timing, the setup slack at SS and the hold slack at FF, which include the
paths at the macros, and every power figure that includes the macros.

Size and outline
----------------

The first synthesis, with a 7-tap first stage, gave 105,385 cells, twice
the estimate and above the 102,000 cells that the size check allows. Of the
three allowed lengths of the first stage, 3 taps comes nearest the planned
size, since its coefficients (0.25, 0.5, 0.25) need no multiplier, so
``HB1_TAPS`` is 3 (run record 1).

The block has 90,374 standard cells after synthesis at the slow corner
(run 9 onwards, the synthesis that every later run repeats unchanged), 1.77
times the requirements' estimate of about 51,000. The units below are
counted before the netlist is flattened (90,482 cells); flattening removes
108 buffers between units.

============================== ======== ========= =========== =========
Unit                           Cells    Area um2  Estimate    Ratio
============================== ======== ========= =========== =========
Mixer lanes (8)                21,869   2,944
Sine and cosine                7,539    822
NCO and DC removal             5,294    698
Mixer path                     34,702   4,464     25,000      1.39
Stage 1 (3 taps)               3,779    573
Stages 2 to 6                  30,638   4,093
Decimators                     34,417   4,666     13,000      2.65
Sample buffer                  2,323    330
Gain and output                9,123    1,310
Buffer and gain                11,446   1,640     5,000       2.29
Context network                4,068    588       5,000       0.81
Registers and parameter port   3,811    568
Scheduler and bridge           972      141
Datapath registers, top        1,066    167
Control                        5,849    876       3,000       1.95
Total                          90,482   12,234    51,000      1.77
============================== ======== ========= =========== =========

12,217 of the cells are flip-flops. The estimates were missed for these
reasons:

- Mixer path: each of the eight lanes forms four 12 x 12 products (32 in
  all), each registered over two stages, and each lane has its own 32-bit
  phase sum. The sine and cosine table adds 7,539 cells on its own.
- Decimators: the halfband stages' constant-coefficient carry-save trees
  are built out as adders for every lane, and stages 2 to 6 keep their
  delay lines in flip-flops. These trees and lines are 2.65 times the
  estimate.
- Buffer and gain: the gain forms eight 16 x 16 products, which with the
  output stage are 9,123 cells against the 5,000 estimated for the buffer
  and the gain together.
- Control: the register file keeps the frequency, offset and gain of four
  listen and four wide entries in flip-flops as well as in the parameter
  memory, and the datapath's top-level pipeline registers are counted
  here.

The context network is 19% under its estimate, because its bus registers
stand only where the wires need them. The design was neither padded nor cut
to approach the estimate. The size check holds the count to 1.5 times the
planned size of 68,000 cells, 102,000 cells.

The core is sized from the synthesized area of cells and macros
(12,096 + 6,131 um2) at a starting utilization of 46% and an aspect of
1.6:1: 250.56 x 157.68 um inside a die of 254.88 x 162.00 um. The outline
is fixed from here on.

Floorplan
---------

Samples flow west to east, and the macros stand where the data flow needs
them:

- The two banks stand in two columns of three macros at the west edge.
  Bank 0 is at the edge, mirrored so that its pins face east, and bank 1
  faces west across a channel of 20 um. The packer, the bank control and
  the read multiplexer sit in the channel, where all six bank buses land.
  Each column spreads its three macros over the core's 157.68 um, flush
  with the south and north edges, with gaps of 15.84 um between them (on
  the M4 track pitch). The gaps let the channel's wires leave eastward
  under M5 between the macros, and no row above a column is left too short
  for taps.
- The NCO, mixer lanes and first stages fill the region east of the banks,
  and the later stages and the gain follow eastward.
- The context memory stands on the south edge at x = 140 um, under the
  first filter stages, with its pins facing west towards the mixer.
- The parameter memory stands on the north edge at x = 177.6 um, near the
  register port pins.
- Macros lie flush with the core edge or at least 14 um from it and from
  each other, so no row shorter than 14 um is left without taps.

The outline is fixed in ``flow/layout.mk`` and every pin stands at a
fixed place from the floorplan on, so that the block drops into the chip
floorplan without pin changes through rebuilds and ECOs. The pin plan is
``flow/pin_plan.py``, and the layout check holds the final layout to it
pin by pin. Each pin sits on a track of its layer, on every twelfth track
(0.768 um on M6, 0.576 um on M5), so that the top level can reach each pin
on its own track with room for a via beside it. The pins are 0.072 um (M6)
or 0.084 um (M5) deep from the die edge.

=============== ===== ===== ===================== =====================================
Group           Edge  Layer Centres (um)          Order
=============== ===== ===== ===================== =====================================
Converter       west  M6    y 62.544 to 99.408    ``adc_valid``, then ``adc_i0``,
                                                  ``adc_q0``, ``adc_i1``, ``adc_q1``,
                                                  bit 0 first, south to north
Output          east  M6    y 51.984 to 103.440   ``out_valid``, ``out_block``,
                                                  ``out_link``, ``out_i0``, ``out_q0``,
                                                  ``out_i1``, ``out_q1``, south to north
Switch          east  M6    y 107.280 to 110.352  ``sw_req``, ``sw_wide``, ``sw_link``,
                                                  ``sw_ack``
Scan            north M5    x 154.044 to 164.412  ``scan_en``, ``scan_in``, ``scan_out``,
                                                  west to east
Register port   north M5    x 165.564 to 213.948  ``reg_clk``, ``reg_rst_n``, ``reg_req``,
                                                  ``reg_we``, ``reg_ack``, ``reg_addr``,
                                                  ``reg_wdata``, ``reg_rdata``
Core clock      south M5    x 117.324, 117.900    ``clk``, ``rst_n``
=============== ===== ===== ===================== =====================================

The converter pins follow the packer's beat word (``{q1, i1, q0, i0}``),
level with the middle bank 0 macro, and cross bank 0 on M6 to the packer in
the bank channel. The output and switch pins stand mid-height on the east
edge beside the gain and output stage. The scan and register pins stand on
the north edge over the parameter memory (x = 177.6 to 194.3 um) and the
register bridge beside it. ``clk`` stands under the root buffer of run
9's tree (x = 117.3 um), so that the wire from the pin to the root is
straight and short.

Power grid: M1 and M2 rails under the rows, M5 and M6 straps at a 2.7 um
pitch (the platform's grid uses 2.16 um), dense M5 straps over each SRAM joined to its M4 supply bars, and
M7 straps that are the block's power pins. One band of 4 um in every
12 um of M7, counted from the die's west edge, is kept free of every
signal, supply and obstruction of the block for the top level's buses, and
a VDD and VSS strap pair stands in the free part of each pitch. Signals
route on M2 to M7 and nothing of the block lies above M7.

Clock tree and scan order
-------------------------

The tree is built from the data flow rather than from the flow's stock
settings (``flow/cts_prepare.tcl``, ``flow/cts_finish.tcl``):

- The tree builder clusters at most 20 registers within 40 um on a leaf.
- The SRAM clock pins are taken off the clock nets before the tree is built.
  Afterwards each is driven by a buffer of its own beside the nearest ungated
  leaf buffer of its clock, from that buffer's input net, so that no macro
  is clocked from a branch of its own ahead of the registers at its pins,
  and no macro pin is the far load of a register leaf.
- Latency balancing adds delay buffers of about 25 ps each at SS to the
  branches. A delay buffer is bypassed while every leaf below it stays at
  or above the first percentile of the register clock arrivals at SS, which
  takes out the surplus that run 9 left on the gated branches.
- Clock wires are estimated on M5, the tree's main layer, and the nets
  above the leaves keep the default width at double spacing.
- The chains are stitched by location after global placement. Once the tree
  is built, each chain keeps its members and its ends and visits its flops
  leaf by leaf, so that only the hops between leaves can need hold delay in
  shift mode.
- Port budgets count from the mean clock arrival at the registers, so each
  free-running register on a port path that the tree clocks more than
  10 ps from the mean at SS moves to a leaf within 60 um that is nearer
  it, at most ten to a leaf and none onto a leaf of more than 24 loads.
  While a leaf that took registers has a register clock pin over 42 ps at
  SS (placement estimate), the moved register farthest from its driver
  goes back. The estimate read up to 9.2 ps under sign-off's routed slew at
  TT on such leaves in run 9, so 42 ps keeps the clock-pin slew near 54 ps
  at TT, under the 60 ps limit.
- A register more than 40 um from its leaf buffer moves to the nearest leaf
  of the same branch whose buffer is within 20 um of it, has at most 24
  loads and arrives within 20 ps at SS, because the estimate misses the
  routed slew most at such pins. The far pins that no such leaf can take
  go on a buffer of their own at their centre, which shares the leaf
  buffer's input net, as the SRAM clock pins do.
- The constraints are read again once the tree is final, so that the port
  budgets count from a register at the finished tree's mean arrival, and
  setup and hold are repaired at both corners. Hold repair may use the HB delay cells, one of
  which covers an SRAM input's 50 ps of hold (an estimate, the same in all
  three ``fakeram`` models).
- After routing, the ECO stage (``flow/eco.tcl``) swaps cells for their
  twins of another threshold voltage along the worst setup and hold paths
  and on the drivers of slow nets. No cell moves and no wire changes.

The tree is built to these budgets for ``clk`` at its register and SRAM
clock pins, read on the final layout's extracted parasitics in both modes
(``scripts/clock_report.tcl``, run by ``make signoff``, which fails over
them):

========== ===================== ==========
Corner     Insertion delay (max) Skew
========== ===================== ==========
SS         550 ps                100 ps
FF         360 ps                100 ps
========== ===================== ==========

The 5% derates cost a path a tenth of the clock latency that its launch and
capture registers do not share, and the timing budget above allows 50 ps
of on-chip variation, so the tree may have at most 500 ps below its first
split, which lies about 50 ps from the port at SS. The FF bound scales
with the cells' delay ratio of about 0.65 between FF and SS. The skew
stays within a tenth of the period. A hold path whose capture clock is
later than its launch clock by more than about 20 ps at FF (an SDFHx1
clock to output of 35 ps and one gate, less the 10 ps uncertainty and the
10 ps hold margin) needs hold delay, which the repair adds.

Verification
------------

The testbench (``tb/fluting_dfe_tb.sv``) drives the ports only and checks
every output block bit-exactly against the reference model
(``model/dfe_model.py``), in order, together with the schedule, the
handshakes, the registers and the resets to the cycle. Its stimulus and
expected blocks are generated by ``tests/cases/generate.py`` for each
first-stage length, and the bench picks the set that matches the ID
register. The runs:

================= ==============================================================
Run               What it checks
================= ==============================================================
workload          three listen slots with the converter running in every cycle,
                  a switch to wide at the worst moment and back, and the four
                  ``FIGURE`` lines with their bounds
registers         every register, the parameter window, 64-bit holding,
                  unmapped addresses, accesses while blocks flow
core_reset        ``rst_n`` alone in mid-traffic, an access and a beat in the
                  first cycle after, recommit
reg_reset         ``reg_rst_n`` alone in mid-traffic, an access at the first
                  edge allowed
reset_lengths     both resets at their minimum lengths, alone and together,
                  from a random start, asserted in each cycle of a transfer
                  (two seeds)
saturation        full-scale input, extreme offsets and gains
commit            commits in wide mode and in a one-slot listen set, a partial
                  rewrite after a commit, commits that meet timestamp writes
slots             an uncommitted slot in the set, an illegal mask, a four-slot
                  set, the heaviest legal load with no drop
switch_idle       switches to an empty listen set and to an uncommitted wide
                  slot, then a normal wide switch
resume            listen, wide and listen again, a stage mask of six, four and
                  six stages, a wide set whose frequency differs from the
                  listen set
================= ==============================================================

What the bench cannot reach:

- A timestamp carry out of the low word needs 2^32 samples. The holding
  registers are checked on parameter words instead, including a high-half
  read after the word changed.
- No legal configuration drops a sample: three slots need 882 of the 1,024
  cycles of a bank, and a four-slot set is refused. The drop counter, the
  ``overrun`` flag and the contiguity flag of a bank are therefore never
  exercised by the bench, and mutants in them survive.
- Five mutants of the sign-off's draw survive because they change nothing at
  the ports: bit 4 of the DC-removal difference in its saturation compare
  (the compare depends on bits 12 and 11 alone), the bank contiguity write
  address (the drop path above), one term of stage 4's clock-gate enable
  (another term always holds the gate open in the same cycle), the reset
  value of the change start pulse (the extra change it starts neither saves
  nor loads), and one bank release condition (it only swaps two bank states
  that are always tested together).

The project's own checks cover what the sign-off command does not judge.
Each prints a PASS or FAIL line, fails when it cannot run, and was seen to
fail once on a deliberately broken input:

======================== =====================================================
Check                    What it does
======================== =====================================================
``check_floorplan.py``   holds the placed or routed design and the flow
                         settings to the fixed outline, the starting
                         utilization, keep-outs, the pin plan (every pin's
                         layer and rectangle), macro orientation, routing
                         layers, the M7 bands (against every supply shape
                         and the x extent of every routed signal segment
                         and via) and the nine chains; ``make
                         check-layout`` runs it on the final database
``scan_shift.py``        shifts a flush pattern through every chain of a
                         gate-level netlist with ``scan_en`` high
``xcheck.py``            four-state Icarus simulation of a gate-level netlist
                         from unknown flops and memories: no control output
                         is unknown after the resets
``cell_share.py``        the SLVT share of the standard cells (at most 25%)
``clock_report.tcl``     clock insertion delay and skew of ``clk`` and
                         ``reg_clk`` on the final layout's extracted
                         parasitics, one session for each of SS, TT and FF
                         in each mode, held to the tree's budgets at SS and
                         FF (seen to fail on run 9's 113.5 ps of skew at SS)
``check_lef.py``         holds the LEF abstract to the final layout: outline
                         and origin, every pin's layer and rectangle, the
                         lower layers obstructed, and every M7 band open
======================== =====================================================

CI runs the model's tests, the bench with coverage and mutants, the flow
through placement with ``check_floorplan.py`` and the placement checks for
unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, and the sign-off command's early run on the placed
database.

RTL freeze
----------

The RTL is frozen at commit 3f83da2, the last to change it, which moved the
adder-tree level functions into ``dfe_pkg``. The layout of run 9
is synthesized from it, and a later change to the RTL starts the flow again
from synthesis.

Mutation analysis
-----------------

The mutants check of the sign-off run of run 9 caught 28 of the 30 mutants
drawn over all modules and 17 of the 20 in control logic. It left five
survivors, and none of them can be caught at the ports. Four change
nothing there, and the fifth shows only after a dropped beat, which the
bank schedule proof below rules out.

====== ============================================================== ==============================
Mutant Change                                                         Outcome
====== ============================================================== ==============================
7      DC removal, bit 4 of the difference stuck at 0 in the compare  equivalent
       with -2,048
23     buffer, the contiguity flag of every bank written to bank 0's  unreachable, bank schedule
       entry                                                          proof
94     stage 4, ``p1_valid`` stuck at 0 in the clock-gate enable      equivalent
99     scheduler, the change start pulse resets to 1                  equivalent
106    buffer, the release term inverted in bank 1's move to filling  equivalent, with the bank
                                                                      schedule proof
====== ============================================================== ==============================

Bank schedule proof
  ``tests/formal/bank_schedule.sby`` connects the buffer, the scheduler and
  the registers as the top level does. The converter, switch and register
  access inputs and the core reset are free in every cycle, and so is the
  SRAM read data. SymbiYosys proves by induction, with the smtbmc engine,
  that the ``overrun`` flag and the drop counter stay 0, that a bank is
  never released in a cycle in which the packer writes it, that the
  packer's gap flag is set only from a core reset to the first stored beat
  (which goes to bank 0), and that LISTEN_SET never holds four slots. The
  induction rests on the read budget of a bank. When a bank of at most
  three slots is released, the other bank holds at most 883 of its 1,024
  beats. Run it from the repository root with
  ``sby -f -d build/formal/bank_schedule tests/formal/bank_schedule.sby``.
  It passes with ``DONE (PASS, rc=0)`` and fails when LISTEN_SET accepts
  four slots or when a change takes 130 cycles.

Why the drop logic stays
  By the proof, the drop counter, the ``overrun`` flag and the contiguity
  flags never act, and no bench run can reach them. The modem cannot stall
  the output, no register setting gives a fourth slot, and the bench does
  not reach inside the design. The logic stays because the Fluting-DFE
  interface document (Converter input) defines DROPPED, ``overrun`` and the
  restart from zero state after a drop, and because it makes a lost beat
  visible if a later change of the schedule takes a bank past 1,024 cycles.

Mutant 7
  ``difference < -2048`` on the 13-bit difference is true exactly when bit
  12 is 1 and bit 11 is 0. Bit 4 held at 0 changes neither, so the
  saturation is the same for all 8,192 differences, which were checked one
  by one.

Mutant 23
  The mutant writes the contiguity flag of every bank into bank 0's entry,
  so bank 1's flag is never written and keeps its power-up value. Without a
  drop the gap flag is 0 at the first beat of every bank except the first
  after a reset, which is bank 0, so the design writes 1 into bank 1's flag
  each time. The mutant runs start from all ones, so the stale flag reads 1
  as well. Only a drop would make the two differ, and the proof excludes
  it. From a start of zeros the mutant fails the workload run at the first
  block of bank 1.

Mutant 94
  Stage 4's data clock gate opens on an input sample, on ``busy`` or on a
  context load. ``p1_valid`` is high in the cycle after an odd sample, when
  the tree forms the Q sum. Stage 4 receives the 256 samples of a block in
  256 consecutive cycles, because a bank read is 256 consecutive rows and
  stages 1 to 3 have fixed latencies. In that cycle the next sample is
  therefore at the input, or the block has ended and ``p2_valid`` is high
  from the odd sample two cycles before. The gate is open whenever
  ``p1_valid`` is high, so no register sees the missing term.

Mutant 99
  With the change start pulse reset to 1, the context sequencer starts one
  change in the first cycle after a core reset, with its save and restore
  flags at their reset value of 0. Such a change issues no memory access
  and no load. It only refreshes the two bus registers that carry the old
  slot's phase and east stage word to a save, and every saving change loads
  them again before it writes. The extra change ends within 38 cycles of
  the reset, and the first real change starts at the first bank boundary,
  1,024 beats later at the earliest.

Mutant 106
  The mutant keeps bank 1 free while it fills, instead of moving it to
  filling with its first stored beat. It moves bank 1 to filling only in a
  cycle that releases bank 1 while the packer writes it. Free and filling
  are only ever tested together (the packer stores into a bank in either
  state) and lead to the same next states, so only that cycle could make a
  difference, and the proof shows that it never occurs.
