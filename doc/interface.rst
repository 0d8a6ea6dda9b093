Fluting-DFE interface
=====================

Fluting-DFE (``fluting_dfe``) sits between the 2.0 GS/s converter and the
baseband modem. The converter writes two samples a cycle, the block writes
baseband samples two a beat to the modem, the modem switches the block
between listen and wide mode by a handshake, and software configures it
through a register port on its own 100 MHz clock. Where two requests can
meet on one address or resource, the outcome is given below. The datapath
arithmetic and the schedule are in the Fluting-DFE specification.

Ports
-----

All ports are single-bit or packed vectors. Inputs are sampled and outputs
are launched on the rising edge of the clock named in the table.

========================= ===== ========= ======= ==============================================
Port                      Dir   Width     Clock   Function
========================= ===== ========= ======= ==============================================
``clk``                   in    1         \-      core clock, 1.0 GHz
``rst_n``                 in    1         async   core reset, active low
``adc_valid``             in    1         clk     converter beat valid
``adc_i0``, ``adc_q0``    in    12 each   clk     earlier sample of the beat, signed
``adc_i1``, ``adc_q1``    in    12 each   clk     later sample of the beat, signed
``out_valid``             out   1         clk     output beat valid
``out_i0``, ``out_q0``    out   16 each   clk     earlier output sample, signed
``out_i1``, ``out_q1``    out   16 each   clk     later output sample, signed
``out_link``              out   2         clk     link slot of the beat
``out_block``             out   1         clk     first beat of a block
``sw_req``                in    1         clk     switch request
``sw_wide``               in    1         clk     requested mode: 1 wide, 0 listen
``sw_link``               in    2         clk     requested wide link slot
``sw_ack``                out   1         clk     switch acknowledge
``reg_clk``               in    1         \-      register port clock, 100 MHz
``reg_rst_n``             in    1         async   register port reset, active low
``reg_req``               in    1         reg_clk register request
``reg_we``                in    1         reg_clk 1 write, 0 read
``reg_addr``              in    16        reg_clk register word address
``reg_wdata``             in    32        reg_clk write data
``reg_ack``               out   1         reg_clk register acknowledge
``reg_rdata``             out   32        reg_clk read data, valid while ``reg_ack`` is high
``scan_en``               in    1         \-      scan shift enable, 0 in functional mode
``scan_in``               in    9         \-      scan chain inputs (chains 0 to 7 on ``clk``, 8 on ``reg_clk``)
``scan_out``              out   9         \-      scan chain outputs
========================= ===== ========= ======= ==============================================

The scan ports are in the RTL so that the pin list never changes. In the
RTL ``scan_out`` is tied low and ``scan_in`` is unread. The chains are
stitched after placement. ``scan_en`` must be held low in functional
operation.

Pin edges: converter on the west edge, output and switch on the east edge,
register port and scan on the north edge, ``clk`` and ``rst_n`` on the
south edge.

Converter input
---------------

A beat is accepted in every cycle in which ``adc_valid`` is high and the core
is out of reset. Sample 0 (``adc_i0``, ``adc_q0``) is the earlier of the
two. There is no back pressure: the input rate is at most two samples per
cycle, and every accepted sample is counted by the sample counter, whether
it is stored or dropped.

Samples are packed into a ping-pong buffer of two banks of 2,048 samples.
A bank is full when 1,024 beats have been written to it. The 64-bit
timestamp of a bank is the sample count of its first sample, counted from 0
at the first sample accepted after a core reset.

If the next bank is still being read when the filling bank is full, the
beats that arrive are dropped until it is free. DROPPED counts their samples
and the ``overrun`` flag is set. The next bank then starts at a
beat boundary, and every slot restarts from zero state at that bank. With a
listen set of at most three slots a bank is always released in time, so no
legal configuration drops a sample.

Output
------

Each read of a bank for one slot produces one block of ``2048 / 2^k``
samples, where ``k`` is the number of enabled halfband stages (2 in wide
mode). The samples leave in pairs: sample ``2j`` on ``out_i0``/``out_q0``
and sample ``2j+1`` on ``out_i1``/``out_q1``, in a beat with ``out_valid``
high. ``out_block`` is high on the first beat of each block, and
``out_link`` gives the slot in every beat of the block. The modem cannot
stall the output. Beats of one block need not be in consecutive cycles
(a block with ``k = 6`` gives one beat every 16 cycles), and two blocks never
interleave.

While ``out_valid`` is low, ``out_block``, ``out_link`` and the sample
outputs are 0.

Switch handshake
----------------

The switch handshake is a four-phase handshake synchronous to ``clk``.

1. The modem raises ``sw_req`` with ``sw_wide`` and ``sw_link`` valid, and
   holds ``sw_req`` until it sees ``sw_ack`` high. The modem keeps
   ``sw_wide`` and ``sw_link`` valid while ``sw_req`` is high.
2. The block raises ``sw_ack`` at the bank boundary at which the requested
   mode takes effect.
3. The modem lowers ``sw_req``.
4. The block lowers ``sw_ack`` in the cycle after it sees ``sw_req`` low.

A bank boundary is the cycle in which the scheduler takes a full bank. It
begins two rising edges after the edge that accepts the bank's last beat.
A request sampled at edge ``t`` takes effect at the first bank boundary that
begins at edge ``t+1`` or later, and ``sw_ack`` rises at the start of that
boundary cycle. ``sw_ack`` falls at edge ``p+1``, where ``p`` is the first
edge that samples ``sw_req`` low. The scheduler first finishes the bank in progress, so no block is
cut. ``sw_ack`` rises even when the new mode has nothing to serve (an empty
listen set or a wide slot whose wide set was never committed). The
``idle`` status flag then shows it. A request for the mode and wide link
already in force is acknowledged at the next bank boundary and changes
nothing. A listen request in listen mode is such a request, and a listen
request leaves the wide link as it was.

A bank boundary needs a full bank, so a request is acknowledged only while
the converter delivers beats. From the request to the first wide-mode
output beat takes at most 2,048 cycles while ``adc_valid`` is high in every
cycle.

A request lowered before its ``sw_ack`` is dropped. A ``sw_req`` that is
high after a core reset is a new request.

A request raised while ``sw_ack`` is still high from the previous one is a
protocol error. The block takes it as a new request sampled at edge ``p+1``,
the edge at which ``sw_ack`` falls.

Register port
-------------

The register port is a four-phase handshake synchronous to ``reg_clk``.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
   write, ``reg_wdata`` valid, and holds them until it sees ``reg_ack``.
2. The block performs the access in the core clock domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack`` at the edge after the one that samples
   ``reg_req`` low. The host may raise the next request once it has seen
   ``reg_ack`` low.

An access takes five ``reg_clk`` edges from the edge that samples
``reg_req`` high to ``reg_ack`` high, counting the edge that samples
``reg_req`` as the first, and six when that edge is the first after the one
at which ``reg_ack`` fell. A COMMIT of one set takes one edge more and a
COMMIT of all eight sets three more. A COMMIT of one wide set can take one
edge less when ``reg_clk`` is slower than 100 MHz. A synchronizer that
resolves late adds one edge, so no access takes more than ten. ``reg_rdata``
is 0 except while ``reg_ack`` is high for a read.

Register map
------------

``reg_addr`` is a word address. Every address is acknowledged. An address
not in the table reads 0 and ignores writes.

======== ============ ====== ===================================================
Address  Name         Access Contents
======== ============ ====== ===================================================
0x0000   ID           RO     [31:16] 0xDFE7, [15:8] first-stage taps, [7:0] 0x01
0x0001   LISTEN_SET   RW     [3:0] slots of the listen set
0x0002   COMMIT       W1S    [3:0] commit listen set of slot n, [7:4] commit wide
                             set of slot n. Reads the pending bits
0x0003   STATUS       mixed  see below
0x0004   DROPPED      RO     [31:0] samples dropped since core reset, saturating
0x0100   PARAM        RW     parameter memory window, 256 addresses
======== ============ ====== ===================================================

STATUS:

======= ============ ====== ================================================
Bits    Name         Access Meaning
======= ============ ====== ================================================
0       set_refused  W1C    a LISTEN_SET write with more than three slots
1       mask_refused W1C    a commit with an illegal stage mask
2       overrun      W1C    the packer dropped beats
3       idle         RO     the mode in force has nothing to serve
4       wide         RO     mode in force: 1 wide, 0 listen
6:5     wide_link    RO     wide link in force
11:8    listen_set   RO     listen set in force (taken at the last boundary)
15:12   listen_valid RO     slots with a committed listen set
19:16   wide_valid   RO     slots with a committed wide set
======= ============ ====== ================================================

Outside the parameter memory window, bits not listed read 0. LISTEN_SET
takes effect at the next bank boundary. A write with more than three bits
set (``[3:0]`` = 0xF) is refused as a whole: the register keeps its value
and ``set_refused`` is set. Bits above ``[3:0]`` of LISTEN_SET and
above ``[7:0]`` of COMMIT, and the read-only bits of STATUS, are ignored on
a write. If a STATUS flag is set by an event in
the cycle of a write that clears it, the event wins. ``idle`` is 1 after a
core reset and is updated at each bank boundary.

Parameter memory window
-----------------------

The 128x64 parameter memory gives each slot 32 words of 64 bits. Register
address ``0x0100 + 64*slot + 2*word + half`` reaches bits [31:0]
(``half`` = 0) or [63:32] (``half`` = 1) of word ``word`` of slot ``slot``.

==== ================== ===============================================
Word Name               Contents (bits of the 64-bit word)
==== ================== ===============================================
0    LISTEN_FREQ        [31:0] frequency word, unsigned
1    LISTEN_OFFSET      [11:0] I offset, [27:16] Q offset, signed
2    LISTEN_GAIN        [15:0] I gain, [31:16] Q gain, signed, 1.0 = 16384
3    LISTEN_MASK        [5:0] stage mask
4    WIDE_FREQ          [31:0]
5    WIDE_OFFSET        as word 1
6    WIDE_GAIN          as word 2
8    TIMESTAMP          [63:0] timestamp of the slot's latest block, RO
==== ================== ===============================================

Other words are free for software. Bits outside the listed fields are
stored and read back, and ignored by the datapath.

64-bit words through the 32-bit port: a write of a low half is held in a
write holding register and does not reach the memory. A write of a high
half writes the whole word, with the held low half, and leaves the write
holding register as it is. A read of a low half
returns it and copies the high half of the same word into a read holding
register, which a read of any high half returns. Software therefore writes
low then high, and reads low then high, so a 64-bit value is never torn.
Writes to either half of TIMESTAMP are ignored and leave the write holding
register unchanged. A core reset clears both holding registers, and a
register reset leaves both as they are.

Commit
------

A slot's listen set is words 0 to 3 and its wide set words 4 to 6.
Software writes a set, then writes its bit to COMMIT. A COMMIT write with
several bits handles listen slots 0 to 3, then wide slots 0 to 3, as one
access, and a refused set does not stop the others. Before ``reg_ack`` the
block reads the set from the memory and checks it. A valid set is copied at
once to the slot's active set, which the datapath uses, and the pending bit
is set. The copy is indivisible: the datapath loads either the old or the
new active set, never a mix. A later write to the memory words does not
reach the active set until the next commit.

The stage mask must be one of 0x03, 0x07, 0x0F, 0x1F or 0x3F (stages 1 to
``k``, ``k`` from 2 to 6). A listen commit with any other mask is refused as
a whole: the active set is unchanged, the pending bit is not set and
``mask_refused`` is set. A wide set has no mask and is never refused.

The datapath loads a slot's active set when the slot starts in a bank:
in the cycle its context change begins, or at the bank boundary when it
needs no change. The pending bit clears in that cycle, and the slot's
TIMESTAMP word is written then. It therefore clears within
one bank period (at most 1,024 cycles of converter input) for a slot that is
being served, including a slot that stays in the datapath (wide mode or a
one-slot listen set), and stays set while the slot is not being served.
Committing a slot whose bit is already pending replaces the active set, and
the bit stays set.

A slot is scheduled only after its first valid commit since the last core
reset.

Meeting requests
----------------

Parameter memory. The block uses the memory for commit reads (part of the
COMMIT access itself) and for timestamp writes at the start of each bank
read. A timestamp write has priority, and a register access waits for it
(one cycle, which the access lengths under Register port include). Loads
of the active sets do not use the memory.

Commit during a load. The active set changes in one cycle and the load
takes it in one cycle, so the block loads either the set before or the set
after the commit. If the load takes the old set, the pending bit stays set
and the next read loads the new one.

Switch during a context change. The request is held and takes effect at the
next bank boundary. A second request is only possible after ``sw_ack`` has
fallen.

LISTEN_SET and switch at one boundary. Both take effect at that boundary.

Resets
------

``rst_n`` resets the core clock domain and ``reg_rst_n`` the register
domain. Each is asserted asynchronously and released through its own
synchronizer, followed by two more flops, so that every flop sees both the
assertion and the release of its reset on a clock edge. Each reset must be
held low for at least its minimum length, with its clock running:

=========== =========================== ======================================
Reset       Minimum length               What it must clear
=========== =========================== ======================================
rst_n       64 ``clk`` cycles            core pipeline, scheduler, core side of
                                         the register bridge, and the register
                                         side's request when both resets start
                                         together
reg_rst_n   16 ``reg_clk`` cycles        register side of the bridge, and an
                                         access outstanding in the core (at most
                                         ten ``reg_clk`` cycles)
=========== =========================== ======================================

From the third rising edge of ``clk`` after ``rst_n`` falls until the
fifth after it rises, ``out_valid``, ``out_block``, ``out_link``, the output
samples and ``sw_ack`` are 0, converter beats are neither stored nor counted, and
``sw_req`` is ignored. The first beat accepted is the one presented at the
fifth rising edge of ``clk`` after ``rst_n`` rises. A core reset clears
every slot's commits, the listen set and the mode (listen, empty set, wide
link 0), so software commits again after it. Neither reset changes the
parameter memory.

From the third rising edge of ``reg_clk`` after ``reg_rst_n`` falls until
the fifth after it rises, ``reg_ack`` and ``reg_rdata`` are 0 and
``reg_req`` is ignored. A request
raised at the fifth rising edge of ``reg_clk`` after ``reg_rst_n`` rises is
served.

The register side takes up to three ``reg_clk`` edges (30 ns) to clear its
request after ``reg_rst_n`` falls. When both resets start together, as at
power-up, the core must not leave reset before that, or it would take the
request flop's power-up value as an access. The 64 ``clk`` cycles of
``rst_n`` cover it, with margin for the core's own synchronizer.

While the core is in reset, the register port accepts no new access: a
request raised then waits, with ``reg_ack`` low, until the core reset ends
and is then served.

Core reset during an access. An access whose ``reg_ack`` has risen, before
or during the core reset, completes and is never performed again, but a
low-half write that it carried is lost. An access that the reset meets
before its ``reg_ack`` rises is served again after the reset ends (a write
may be performed twice, a read returns the value after the reset).

Register reset during an access. The core finishes the outstanding access
and then sees the request low and returns to idle, within the minimum
length of ``reg_rst_n``. The access is not acknowledged, a write may or may
not have been performed, and read data is discarded. The first request
after the reset is a new access.

Both resets together. Each must meet its own minimum. The block then starts
from the reset state on both sides.
