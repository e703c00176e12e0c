=====================================
Noise-radar correlator specification
=====================================

The correlator takes one complex sample pair per core clock cycle. The pair holds the
transmitted noise (4-bit I and Q) and the received echo (8-bit I and Q). Eight range-gate
slices correlate the echo against delayed copies of the transmitted noise, integrate every
range bin coherently over blocks of 1,024 samples and form eight Doppler filters over 16
blocks. The top merges the finished cells of all slices, takes their magnitude, detects
targets with a cell-averaging threshold across range, and sends each detection run as a
64-bit word on the output link.

You work from this document to verify the design and to lay it out. The ports, the
register map and every case where two requests meet are given in the interface
document. Chip integration is covered by the integration notes.


Levels and clocks
=================

The design is built at two levels.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Level
     - Instances
     - Contents
   * - ``nrc_slice``
     - 8, hardened
     - One range gate: delay line, lanes, Doppler unit, readout and memory BIST
   * - ``nrc_top``
     - 1
     - Eight slices placed as macros, AHB-Lite register file, ingress, merge, magnitude,
       threshold, run-length coder and output link

.. list-table::
   :header-rows: 1
   :widths: 12 20 30 38

   * - Clock
     - Period
     - Levels
     - Logic
   * - ``clk``
     - 941 ps (1.0627 GHz)
     - top and slice
     - everything except the AHB slave
   * - ``hclk``
     - 4.0 ns
     - top only
     - AHB-Lite slave and its register file

The requirement is 1.0625 GHz, and 941 ps meets it with 0.2 ps to spare. The two clocks
are asynchronous. Single control bits cross through ``nrc_sync`` (two flip-flops). The
configuration and the status cross as whole words by a four-phase request and acknowledge
handshake in which the data is held stable while the request is up.

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock in every mode. Setup is
judged at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets. The SRAM
macros have a typical view only and are derated by 10%. Every SRAM timing figure in this
project is therefore an estimate. Because the kit's cells are 1.3 to 1.5 times slower at SS
than at TT, the flow keeps at least 100 ps of SS setup slack on every path to or from a
macro pin and reports it.

LVT is the main threshold flavour (flip-flops, clock buffers and port drivers). RVT is used
where slack allows. SLVT must stay at or below 25% of the instances at each level. After
routing, the top's timing ECO swaps the cells on the paths that fail setup at SS, flip-flops
among them, to SLVT, whose cells have the footprint and pins of the other flavours.


Modes
=====

Each mode has its own SDC per level, ``constraints/nrc_slice.MODE.sdc`` and
``constraints/nrc_top.MODE.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Mode
     - Case analysis
     - ``clk``
     - ``hclk`` (top only)
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
     - 941 ps
     - 4.0 ns
   * - ``shift``
     - ``test_mode`` and ``scan_en`` free and timed
     - 10 ns
     - 10 ns
   * - ``bist``
     - ``mbist_en`` 1, ``test_mode`` 0, ``scan_en`` 0
     - 941 ps
     - 4.0 ns

The case values apply at the ports of each level. At the top, ``mbist_en`` passes a
synchronizer, so the case value is set on the top port and propagates to every slice's
``mbist_en`` pin. In ``shift`` the two test pins are left free, so that ``scan_en`` is timed
to every scan flip-flop, for setup before the capture edge after the last shift and for hold
at the shift edges, and ``test_mode`` to every clock gate. While the chains shift, both pins
are 1, every clock gate is open through its test enable, and the clocks of the two domains
never meet on one chain.


Resets
======

The core reset ``rst_n`` and the fabric reset ``hresetn`` are active low and asynchronous
at the top ports. Each passes ``nrc_reset_sync``, a plain chain of three flip-flops, into
its own domain, so both assertion and release are synchronous. ``hresetn`` reaches the
logic three ``hclk`` edges after the port changes. The top registers the synchronized core
reset once more in front of the ingress, the detection path and the result links, so
``rst_n`` reaches them four ``clk`` edges after the port changes. Every register uses a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. Every clock gate is forced open while its
domain's reset is asserted, so the registers behind it take the reset as well.

``mbist_en`` acts as a third reset. While it is high, the functional logic of the core
domain (ingress, slices, merge and detection) is held in reset and only the memory BIST
runs. The slice takes ``rst_n`` already synchronized and registers it once more.

.. list-table::
   :header-rows: 1
   :widths: 14 40 24 22

   * - Reset
     - What it alone does
     - Clears
     - Minimum length
   * - ``rst_n`` (top)
     - Clears the core domain: ingress, slices, merge, detection, output link, BIST results
       and status counters. The register file keeps its values and sends them again.
     - ``clk`` domain
     - 8 ``clk`` cycles low
   * - ``hresetn`` (top)
     - Returns every register to its reset value. The core keeps running and receives the
       default image with the next transfer.
     - ``hclk`` domain
     - 4 ``hclk`` cycles low
   * - ``rst_n`` (slice)
     - Clears all slice state, BIST results included. The banks are not cleared, since
       block 0 of every frame writes instead of adding.
     - slice
     - 4 ``clk`` cycles low
   * - ``mbist_en``
     - Holds the functional core logic in reset and runs the BIST. The AHB side and the
       core side of the register handshake keep running.
     - functional core logic
     - until ``mbist_done`` is high

The slice needs four cycles at its pin: one to register the pin, one for the clock gates'
latches to open, one clocking edge to load the reset values, and one spare. The top's
synchronizer passes the low time on to within one cycle and the top may add a register
toward each slice, so 8 cycles at the top port leave a margin of two. A core reset alone
does not reset the hclk side of the handshake, and an hclk reset does not reset the core
side. The handshake recovers by itself in both cases, so neither reset needs a length
counted in the other clock.

While the logic behind a port is in reset, the port accepts no transfer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - In reset
   * - ``smp_*`` (top), ``smp_in_*`` (slice)
     - Ignored. No sample is counted.
   * - ``smp_out_*`` (slice)
     - ``smp_out_valid`` and ``smp_out_sof`` are 0.
   * - ``res_valid`` (slice), ``out_valid`` (top)
     - 0. A word on offer when the reset arrives is withdrawn without a transfer.
   * - ``res_ready``, ``res_drop``, ``cfg_delay`` (slice)
     - Ignored.
   * - ``mbist_done``, ``mbist_fail``
     - 0 during and after ``rst_n``. During ``mbist_en`` they show the running test.
   * - ``ahb_hreadyout``
     - 1 during ``hresetn`` and for the three ``hclk`` edges after it rises. A transfer in
       that time is ignored and answered OKAY with read data 0.
   * - ``scan_out``
     - Follows the chains. Reset does not act in ``shift`` mode.


Data flow
=========

The ingress registers the sample bus at the west edge of the top, marks the first sample of
every frame with ``sof`` and feeds the first slice of each row in the same cycle. The sample
bus then runs through the four slices of a row. Each slice passes it on exactly 2 cycles
later, registered at its west and east edges, so slice ``c`` of a row (c = 0 to 3) sees a
sample ``2c`` cycles after the first slice of that row. Slices 0 to 3 form the north row
and slices 4 to 7 the south row, west to east.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Level
     - Function
   * - ``nrc_ahb_regs``
     - top
     - AHB-Lite slave on ``hclk``, register file, handshake of configuration and status
   * - ``nrc_ingress``
     - top
     - sample registers, frame scheduling, hold-back, frame configuration slots
   * - ``nrc_refdelay``
     - slice
     - delay line in the 256x32 SRAM (four 8-bit transmit samples a word), tap chain feed,
       fixed delay of the receive path
   * - ``nrc_lane`` (x L)
     - slice
     - tap register, complex multiply, 24-bit I and Q accumulators, holding register
   * - ``nrc_doppler``
     - slice
     - rotation of block results into eight filters, read-modify-write in two 256x64 banks
   * - ``nrc_readout``
     - slice
     - reads the finished bank onto the result link through an output FIFO
   * - ``nrc_mbist``
     - slice
     - March C- test of the three SRAMs
   * - ``nrc_link_slice``
     - top
     - two-entry register slice on each result link, in the strip
   * - ``nrc_merge``
     - top
     - takes the eight result links in range order, decides overruns
   * - ``nrc_magnitude``, ``nrc_cfar``, ``nrc_rle``
     - top
     - magnitude, cell-averaging threshold, run-length coding
   * - ``nrc_outlink``
     - top
     - 64-bit valid/ready output link at the east edge

A slice with start delay ``d`` covers the delays ``d`` to ``d + L - 1``. Lane ``r``
multiplies the receive sample ``rx[n]`` by the conjugate of ``tx[n - d - r]``. Samples are
numbered by arrival among valid samples, so gaps in ``smp_valid`` change no result.

The delay line writes each transmit sample into the 256x32 SRAM and reads it back ``d``
samples later, one write and one read every four samples. The reads feed a tap chain that
runs through the lanes in range order. The receive sample is broadcast to every lane through
a pipelined fan-out of the same depth for all lanes. Because a transmit sample is packed,
written and read back before it reaches lane 0, the receive path passes a fixed delay of the
same length before its fan-out, so ``d = 0`` is served.

At the end of each block every lane moves its two accumulators into its holding register
and restarts. The holding registers shift east toward the Doppler unit, so results arrive
there in lane order ``r = L-1`` down to 0, each with its own lane, block and frame parity.
The Doppler unit takes at most 16 cycles per result (eight reads and eight writes of the
single port), so a block's ``L`` results need ``16L`` port cycles of the block's 1,024.


Number formats
==============

All values are two's complement unless the table says unsigned.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Quantity
     - Width
     - Rule
   * - receive sample I, Q
     - 8 bits
     - signed
   * - transmit sample I, Q
     - 4 bits
     - signed
   * - lane product
     - 13 bits
     - ``(rxI*txI + rxQ*txQ) + j(rxQ*txI - rxI*txQ)``, each partial product 12 bits
   * - block result ``X(r, b)``
     - 24 bits
     - sum of 1,024 lane products, never exceeds 2^21 in magnitude
   * - Doppler coefficient ``C``, ``S``
     - 12 bits
     - fractions scaled by 2048, from the table below
   * - rotated product
     - 37 bits before rounding
     - rounded back by 11 bits
   * - Doppler cell sum I, Q
     - 32 bits
     - wraps modulo 2^32, but stays below 2^26 for every legal input
   * - magnitude
     - 32 bits unsigned
     - ``max(|I|,|Q|) + (min(|I|,|Q|) >> 1)``

Filter index ``f`` (0 to 7) is Doppler bin ``k = f - 4``. Block ``b`` (0 to 15 within the
frame) is rotated for filter ``f`` by the phase index ``m = (k * b) mod 16``. The rotation
is by ``exp(-j 2 pi m / 16)``, written as ``C - jS`` with both scaled by 2048:

.. code-block:: text

   re = XI * C[m] + XQ * S[m]
   im = XQ * C[m] - XI * S[m]
   rotated = (value + 1024) >>> 11

The shift is arithmetic, so the rounding is half up. ``C[m]`` is
``2048 cos(2 pi m / 16)`` and ``S[m]`` is ``2048 sin(2 pi m / 16)``, each rounded half away
from zero and clamped to the range -2047 to 2047.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 10 15 15

   * - m
     - C
     - S
     - m
     - C
     - S
   * - 0
     - 2047
     - 0
     - 8
     - -2047
     - 0
   * - 1
     - 1892
     - 784
     - 9
     - -1892
     - -784
   * - 2
     - 1448
     - 1448
     - 10
     - -1448
     - -1448
   * - 3
     - 784
     - 1892
     - 11
     - -784
     - -1892
   * - 4
     - 0
     - 2047
     - 12
     - 0
     - -2047
   * - 5
     - -784
     - 1892
     - 13
     - 784
     - -1892
   * - 6
     - -1448
     - 1448
     - 14
     - 1448
     - -1448
   * - 7
     - -1892
     - 784
     - 15
     - 1892
     - -784

Block 0 of a frame writes its rotated value into the cell, and blocks 1 to 15 add to it.
Cell ``(f, r)`` lies at bank address ``f * L + r``. The largest rotated component is about
2^22, so 16 blocks stay below 2^26 and a full-scale coherent return cannot wrap.

For the magnitude, ``|x|`` of a 32-bit signed value is taken as a 32-bit unsigned value, so
``|-2^31|`` is ``2^31``.


Frames and blocks
=================

A frame is the 16,384 valid samples that start with the ``sof`` sample, split into blocks
``b = 0`` to 15 of 1,024 samples. Each slice counts its blocks from the ``sof`` it sees. The
frame parity toggles at every ``sof`` and is 0 for the first frame after a reset or BIST run.
The top numbers frames from 0 after the same events (the 16-bit frame number ``F``), and the
parity is ``F[0]``.

Every block result carries its frame's parity, and the Doppler unit writes it into the bank
of that parity. The bank is never chosen from a frame counter. Block 15's updates run for
about ``16L`` cycles after the frame's last sample, while block 0 of the next frame already
fills the other bank. The finished bank becomes readable only after block 15's last write.

With ``smp_valid`` high in every cycle and the delays unchanged, the next frame starts on the
sample right after the last one, so the frame interval is exactly 16,384 cycles.


Start delays
============

Each slice has its own start delay ``d(s)``, from 0 to ``DELAY_MAX`` = 1023 samples, the
largest value of the 10-bit field. The register refuses any other value.

DELAY_MAX is confirmed against the delay-line schedule of ``nrc_refdelay``. The 256 words
hold 1,024 samples. A word is written with its fourth sample, and the word that holds
``tx[n - d + 4]`` is fetched while sample ``n`` arrives, so every read lies ``d - 4``
samples behind the write, or ``d - 3`` when it yields the port to a write. The word must be
complete (at least 4 behind) and not yet overwritten by the next pass (at most 1,027
behind). The memory therefore serves delays from 8 to 1,030, and delays 0 to 7 are taken
from a register history of the last eight samples. The schedule's limit of 1,030 lies above
the field's largest value, so every 10-bit delay is legal. Assertions in ``nrc_refdelay`` check both bounds on
every read, and the slice bench runs at ``d`` = 0, 1 and DELAY_MAX.

A start delay takes effect only at a frame boundary. When a frame ends, the ingress reads the
register mirror once and latches all eight delays together. The slices receive that copy,
not the mirror, and the top keeps the same copy with the frame until its readout ends. A
slice also freezes its own delay while it has a frame open.

The ingress holds back the next ``sof`` by ``HOLDBACK`` = 1088 valid samples after each of
these events:

* a core reset,
* the end of a BIST run,
* an enable (``CTRL.enable`` from 0 to 1),
* a frame boundary at which any start delay differs from the frame just ended.

During the hold-back the samples still pass through the slices, so the delay lines and tap
chains refill at the new delay. Without it, a delay line would hold words from before the
reset or the BIST background, and after a delay change lane ``r`` would still hold ``r``
references read at the old delay. The deepest reference any lane reads is
``DELAY_MAX + L - 1`` samples back, 1,046 at the largest accepted L of 24. The other 42
samples cover the delay line's pipeline and the registering of the new delay. The hold-back
counts from the first valid sample after the event as sample 0, and sample ``HOLDBACK``
carries the ``sof``. After a core reset the ingress waits for the register file's values,
which it sends again over the handshake; the hold-back counts from the first valid sample
after they arrive. Samples between the end of the reset and that transfer pass through the
slices but are not counted, so the first frame after a reset starts a few samples later when
samples arrive in those cycles. A change of the threshold scale or the minimum level alone takes effect
at the next frame without a hold-back.


Readout and merge
=================

A finished bank is read out in address order, filter-major: filter 0 lanes 0 to ``L-1``,
then filter 1, and so on. Each cell is one 64-bit beat ``{Q[31:0], I[31:0]}`` with its frame
parity on ``res_frame``. The slice sustains one beat per cycle while ``res_ready`` is high.

For each filter the merge takes the ``L`` cells of slice 0, then those of slice 1 and so on to
slice 7. The detection logic therefore sees each filter's range profile of ``8L`` cells in
order with no gap, and all ``64L`` cells (768 at L = 12) of a frame. The merge expects
parity 0 after a reset and flips its expectation after every frame that completes or is
dropped. It consumes and discards every beat whose parity differs, so a profile never joins
two frames.

With ``out_ready`` high, the merge must take the ``64L`` cells in at most 1.05 cycles a cell,
counted from the first beat to the last inclusive. That readout starts about ``16L`` cycles
after the frame's last sample and ends long before the next bank is finished.


Detection
=========

Cell ``(s, r)`` of a profile has the absolute range delay ``d(s) + r``, using the frame's own
delays. The boundary between slice ``s`` and slice ``s + 1`` (s = 0 to 6) is continuous only
when ``d(s+1) = d(s) + L``. A segment is a maximal run of slices joined by continuous
boundaries. Gates that overlap or are out of order are legal, and the detection treats them
as separate segments.

The threshold test of cell ``i`` uses the reference cells ``j`` of the same segment with
``3 <= |i - j| <= 10`` (two guard cells and eight reference cells on each side). With ``n``
the number of those cells and ``S`` the sum of their magnitudes, cell ``i`` is detected when
all three hold:

* ``n > 0``,
* ``mag[i] > MIN_LEVEL``,
* ``16 * n * mag[i] > CFAR_SCALE * S``, in exact integer arithmetic (at least 45 bits).

A run is a maximal sequence of detected cells that are consecutive in the profile and lie in
one segment. A run closes at an undetected cell, at a segment boundary and at the end of the
profile. Run words leave in the order their runs close. After the last cell of filter 7, or
on a drop, the frame's trailer follows.


Output words
============

.. list-table:: Run word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:62]
     - 2'b01
   * - [61:58]
     - ``F[3:0]``, low bits of the frame number
   * - [57:55]
     - filter index ``f``
   * - [54:44]
     - absolute range delay of the run's first cell, 11 bits
   * - [43:36]
     - run length in cells, 1 to ``8L``
   * - [35:32]
     - 0
   * - [31:0]
     - largest magnitude in the run

.. list-table:: Frame trailer
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:62]
     - 2'b10
   * - [61:58]
     - ``F[3:0]``
   * - [57]
     - overrun, 1 when the frame was dropped
   * - [56:48]
     - 0
   * - [47:32]
     - number of run words sent for this frame
   * - [31:16]
     - 0
   * - [15:0]
     - ``F``


Overrun
=======

The top alone decides an overrun. When the ingress ends a frame and the merge has not yet
taken all ``64L`` cells of the frame before it, that older frame is dropped. Its bank has
the same parity as the frame that starts now, whose block 0 would overwrite it about 1,024
cycles later, and the earliest slice finishes the next bank about ``16L`` cycles later.

On a drop the top pulses ``res_drop`` to all eight slices at once. Every slice abandons its
readout and empties its output FIFO. The merge discards the rest of the frame and every beat
of it still in flight, which it recognises by the stale parity. It then restarts at filter
0, slice 0 for the next frame.

What a dropped frame keeps:

* run words already sent, which form an exact prefix of the run list that the frame would
  have produced,
* its trailer, with the overrun bit set and the count of run words actually sent.

A run still open at the drop is discarded. The ``OVERRUNS`` register counts the drops and
``FRAMES`` counts every trailer, dropped frames included. The next frame is read out whole.
If the output link stays stalled over several frames, each frame is dropped in turn, and
the trailers wait in frame order until the link moves again.


Memory BIST
===========

``nrc_mbist`` tests the three macros of its slice in parallel at the core clock with March
C-, using all-zero and all-one words:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

A test starts in the first cycle the slice sees ``mbist_en`` high and takes well under
4,000 cycles. ``mbist_done`` rises when all three macros are finished, and ``mbist_fail``
has one bit per macro (bit 0 reference SRAM, bit 1 bank 0, bit 2 bank 1). Both hold until the
next start or until ``rst_n``. The top reports the AND of all done bits and the OR of all
fail bits at its pins, and every bit in the registers ``MBIST_DONE`` and ``MBIST_FAIL``. The
flags cross the die through two register stages, the first beside each slice, so the top's pins
follow a slice's flags by three cycles.

You must keep ``mbist_en`` high until ``mbist_done`` is seen. After it falls, the ingress
starts as after a reset, including the hold-back.


Scan and clock gating
=====================

Every flip-flop is on a scan chain except the first stage (``meta_q``) of each synchronizer
and reset synchronizer. The flow replaces flip-flops by ``SDFHx1_ASAP7_75t_L`` and stitches
chains by placement, since ASAP7 has no scan flip-flop with an asynchronous reset. No chain
mixes clock domains or ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Chains
     - Clock
   * - slice
     - 4 (``scan_in[3:0]``, ``scan_out[3:0]``)
     - ``clk``
   * - top
     - 5 (``scan_in[4:0]``, ``scan_out[4:0]``)
     - chains 0 to 3 ``clk``, through chains 0 to 3 of all eight slices, chain 4 ``hclk``

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``nrc_clock_gate``. The test
enable is ``test_mode``, and the enable is forced high while the domain's reset is asserted.
Gates are used where a wide group of registers is loaded rarely: holding registers, readout
buffers, the register file and the frame configuration slots.


Sizes
=====

The sizing parameter is ``LANES`` (L), planned at 16 and accepted from 12 to 24. It is set
once, from the first synthesis, so that the slice comes nearest 26,000 placed instances and
the top's own logic nearest 12,000. The first synthesis gave about 11,700 cells of fixed logic
and 1,900 cells a lane, so L = 12 (about 34,500 cells) comes nearest, and the design uses
L = 12. Every field in this document holds the largest accepted L.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - At L = 12
     - Rule
   * - range bins covered
     - 96
     - ``8L``
   * - cells per slice and frame
     - 96
     - ``8L``, bank addresses up to 191 at L = 24
   * - cells per frame
     - 768
     - ``64L``
   * - Doppler port cycles per block
     - 192
     - ``16L`` of 1,024
   * - frame interval
     - 16,384 cycles
     - 16 blocks of 1,024 samples
   * - reset delays ``DELAY[s]``
     - 0, 12, ..., 84
     - ``s * L``, adjacent gates
   * - largest absolute range
     - 1,034
     - ``DELAY_MAX + L - 1``, in 11 bits


Floorplan
=========

Slice
-----

The slice is a rectangle of 172.8 by 77.76 um, routed on M1 to M6. The three macros stand on
the south edge, flush with it, so that no short rows form beside them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Placement
   * - ``fakeram7_256x32`` (8.36 x 42 um)
     - south-west corner, mirrored so that its pins face east into the first lanes
   * - two ``fakeram_256x64`` (16.72 x 42 um)
     - south-east corner, pins facing each other across a channel of about 16 um that holds
       the read-modify-write datapath, the eastern one flush with the east edge
   * - lanes
     - the middle, in range order from west to east, with the tap chain and the receive
       broadcast running east from the delay line
   * - readout output stage
     - above the Doppler SRAMs, beside the result pins
   * - configuration and BIST control
     - along the north edge

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Side
     - Pins
   * - west
     - ``smp_in_*``, above the macros
   * - east
     - ``smp_out_*`` at the same height as ``smp_in_*``, and the result link ``res_*`` above
       the Doppler SRAMs
   * - north
     - ``clk``, ``rst_n``, ``cfg_delay``, ``mbist_*``, ``test_mode``, ``scan_en``, ``scan_*``

Top
---

The top places the slices in two rows of four. The north row is unturned and the south row
is mirrored north to south, so the macros of both rows face the channel between the rows and
the control pins face the outer strips. Channels between slices are at most 12 um wide.

The top's M7 power straps repeat every 5.4 um (a VDD and VSS pair), and every slice stands at
an x position that is a multiple of 10.8 um, so every instance sees the same M7 landings. With the slice
172.8 um wide, a slice pitch of 183.6 um (17 x 10.8) leaves a channel of 10.8 um. The next
pitch, 194.4 um, would leave 21.6 um and break the 12 um limit.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - west column
     - ``nrc_ingress``, next to the ``smp_*`` pins, feeding slices 0 and 4
   * - east column
     - merge, magnitude, threshold, run-length coder and output link, next to the ``out_*``
       pins
   * - north strip
     - ``nrc_ahb_regs`` below the ``ahb_*`` pins, the register slices and wires of the north
       row's result links, and the flip-flops that drive the slices' north pins
   * - south strip
     - the result links of the south row, and the flip-flops that drive its slices' control
       pins

The result links run east in the strips. The ready path is registered at every stage:
``nrc_outlink`` registers ``out_ready``, each result link ends in a two-entry register slice
at the merge, and a further ``nrc_link_slice`` in the strip cuts every link near its slice.
The top routes signals on M1 to M7 and uses M8 and M9 for power only. Over a slice only M7 is
free for the top's signals.


Power grid and IR drop
======================

The bumps are the package's standard array. VDD and VSS alternate in a checkerboard on a 50
um pitch over the whole die. A script writes the bump map from the die outline, and the same
map gives the sign-off run its source points, on the rail's M9 straps inside each bump's pad.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Level
     - Layer
     - Use
   * - slice
     - M1, M2
     - cell rails
   * - slice
     - M5
     - straps running north to south
   * - slice
     - M6
     - straps running east to west, which are the slice's power pins
   * - top
     - M7
     - straps 0.544 um wide over the whole die, a VDD and VSS pair every 5.4 um, landing on
       the slices' M6 pins (every 10.8 um up to run top-r14a; the halved pitch cuts the drop
       along the slices' M6 pins between landings)
   * - top
     - M8, M9
     - mesh taking the bumps, straps as wide as the bump current needs, up to 2.0 um
   * - top cells
     - M1, M2, M5, M6
     - as in the slice

The via arrays between M6 and M7 and between M8 and M9 are drawn at a wider cut pitch than
the grid generator's default, because the default breaks the via spacing rules. The M5 and M6
straps take tracks that the lane array needs, so their density is set from the slice's IR
budget at its measured power density and no higher.

The IR limit is 3% per rail at 1.25 times the power of the peak workload, in every slice
instance and in the top. The drops of the two levels add, so the limit is split between them:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Share
     - Top
     - Slice
     - Sum
   * - at 1.25 x peak power
     - 2.0%
     - 1.0%
     - 3.0%
   * - at the workload's power (the locked limits)
     - 1.6%
     - 0.8%
     - 2.4%

The sign-off run computes drop at the workload's own power, which is 1/1.25 of the limit's.
The top's figure runs from the bumps to each slice's pins. The slice's run is fed at the M7
landing points on its M6 straps, not over the whole of its pins, so its figure includes the
drop along M6 between landings. In the top's run each slice instance draws its own signed-off
workload power, SRAMs included (1.8 mW per 256x64 and 0.7 mW per 256x32, both estimates from
the requirements), spread over its M7 landings. A project script adds the top's drop at each
instance to the slice's worst drop, scales the sum to 1.25 times peak, and records each
instance against its position in the bump array. It fails if the top's total power leaves out any slice
instance, since the top's grid would then be judged without its main load.

The peak workload is the bench run that correlates full-scale uncorrelated noise in every
slice, with Doppler updates and readout overlapping. The power window covers that overlap
only.


Derivation of sizes and margins
===============================

Slice outline
-------------

Utilization is judged on the final layout as the area of the cells (without fill, decap and
taps) plus the macros, over the core area. Cell area grows by 8 to 24% from the first
placement to the routed layout (buffers, clock tree and repair), so the outline is set from
the first placement's cell area grown by the growth measured there.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - core, 172.8 x 77.76 um less one row at the north and south edges
     - 13,344 um^2
   * - at 53% utilization
     - 7,072 um^2
   * - macros, 8.36 x 42 + 2 x 16.72 x 42 um
     - 1,756 um^2
   * - standard cells on the final layout
     - 5,316 um^2
   * - standard cells at first placement, measured
     - 4,550 um^2 (17% below the final budget)

The outline is computed by the floorplan script from the synthesized cell area, with a growth
factor of 1.15 and an aspect ratio of 2, and rounded to the 10.8 um pitch in x and the row
height in y. The aspect ratio of two follows from the data flow: the lanes run west to east in
range order, and the height must hold the 42 um macros plus enough rows above them for the
control along the north edge. The first placement (run ``slice-l12`` in runs/) measured 47.3%
utilization, which leaves room for the clock tree, hold buffers and repair.

Slice port budgets
------------------

The budgets count from the mean clock arrival at the registers. Every slice port is
registered inside the slice. The top must drive or capture every slice pin from a flip-flop
within about 60 um of wire. For the sample bus that flip-flop is in the neighbouring slice
(or the ingress, for slices 0 and 4), and for everything else it is in the strip beside the
slice. One flip-flop cannot serve all eight slices, since they span about 650 um, so the
top must give each slice its own copy of the last register of ``cfg_delay``, ``res_drop``,
``mbist_en`` and ``rst_n``. The copies load from the same source in the same cycle, so
they add no latency, and synthesis must keep them apart.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Ports
     - Direction
     - Delay
     - Outside path
   * - ``smp_in_*``
     - input
     - 250 ps
     - flip-flop at the neighbour's east edge, port buffer, one 10 um channel
   * - ``smp_out_*``
     - output
     - 250 ps
     - one channel, the neighbour's port buffer and setup
   * - ``res_valid``, ``res_frame``, ``res_data``
     - output
     - 300 ps
     - up to 60 um to the register slice in the strip, one repeater, setup
   * - ``res_ready``, ``res_drop``, ``cfg_delay``, ``mbist_en``, ``rst_n``
     - input
     - 300 ps
     - flip-flop in the strip, up to 60 um of wire with one repeater
   * - ``mbist_done``, ``mbist_fail``
     - output
     - 300 ps
     - as for the result link
   * - ``scan_in``, ``scan_out``
     - both
     - 300 ps
     - chains joined through the strip, judged in ``shift``
   * - ``test_mode``, ``scan_en``
     - input
     - 300 ps
     - timed in ``shift`` to every scan flip-flop and clock gate, held by case analysis in
       ``func`` and ``bist``

An LVT scan flip-flop (``SDFHx1``) has a clock-to-output of 90 to 125 ps at SS for loads of
6 to 12 fF, and the port buffer adds about 40 ps. The wire of the sample bus across a channel
is short, and 60 um of M4 or M5 (about 20 ohm and 0.19 fF per um) add tens of ps behind a
repeater. The sample path from flip-flop to pin is about 150 ps, so 250 ps leaves about 70 ps
for the skew between the two instances' port registers and for OCV. The result and control
paths are longer, so they get 300 ps. Inside the slice 941 - 300 - 28 = 613 ps remain for
the slice's own part of such a path, which is a flip-flop and a pin buffer.
