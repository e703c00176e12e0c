=====================
Correlator interface
=====================

This document gives everything that you can see at the ports and registers of
``nrc_top`` and ``nrc_slice``. Every signal is sampled on the rising edge of its clock.
Widths, formats and rules that the specification already fixes (number formats, output
words, threshold and overrun) are cited by section there and not repeated.


Top ports
=========

.. list-table:: West, sample ingress (``clk``)
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``smp_valid``
     - in
     - 1
     - the pair on the bus is a sample
   * - ``smp_rx_i``, ``smp_rx_q``
     - in
     - 8 each
     - receive sample, signed
   * - ``smp_tx_i``, ``smp_tx_q``
     - in
     - 4 each
     - transmit sample, signed

.. list-table:: East, output link (``clk``)
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``out_valid``
     - out
     - 1
     - ``out_data`` holds a word
   * - ``out_data``
     - out
     - 64
     - run word or frame trailer
   * - ``out_ready``
     - in
     - 1
     - the receiver takes the word

.. list-table:: North, AHB-Lite slave (``hclk``)
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave selected
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - must be 3'b010 (32 bits)
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - the previous transfer on the bus completes
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave completes its data phase
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR

.. list-table:: North, clocks, resets and test
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``hclk``
     - in
     - 1 each
     - core clock and fabric clock
   * - ``rst_n``, ``hresetn``
     - in
     - 1 each
     - asynchronous active-low resets of the two domains
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - scan test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     - chains 0 to 3 on ``clk``, chain 4 on ``hclk``
   * - ``mbist_en``
     - in
     - 1
     - asynchronous, starts the memory BIST of every slice
   * - ``mbist_done``
     - out
     - 1
     - AND of the eight slices' done bits
   * - ``mbist_fail``
     - out
     - 1
     - OR of all 24 fail bits


Slice ports
===========

Every slice port is synchronous to ``clk``. ``rst_n`` is already synchronized by the top.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 8 42

   * - Side
     - Port
     - Dir
     - Width
     - Meaning
   * - west
     - ``smp_in_valid``, ``smp_in_sof``
     - in
     - 1 each
     - sample valid, first sample of a frame
   * - west
     - ``smp_in_rx_i``, ``smp_in_rx_q``
     - in
     - 8 each
     - receive sample
   * - west
     - ``smp_in_tx_i``, ``smp_in_tx_q``
     - in
     - 4 each
     - transmit sample
   * - east
     - ``smp_out_*``
     - out
     - as ``smp_in_*``
     - the sample bus, 2 cycles later
   * - east
     - ``res_valid``
     - out
     - 1
     - ``res_data`` holds a cell
   * - east
     - ``res_frame``
     - out
     - 1
     - frame parity of the cell
   * - east
     - ``res_data``
     - out
     - 64
     - ``{Q[31:0], I[31:0]}``
   * - east
     - ``res_ready``
     - in
     - 1
     - the top takes the cell
   * - east
     - ``res_drop``
     - in
     - 1
     - one-cycle pulse, abandon the readout
   * - north
     - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, synchronous active-low reset
   * - north
     - ``cfg_delay``
     - in
     - 10
     - start delay ``d``
   * - north
     - ``mbist_en``
     - in
     - 1
     - run the BIST, synchronized by the top
   * - north
     - ``mbist_done``
     - out
     - 1
     - BIST finished
   * - north
     - ``mbist_fail``
     - out
     - 3
     - bit 0 reference SRAM, bit 1 bank 0, bit 2 bank 1
   * - north
     - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - scan test mode and shift enable
   * - north
     - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains (the RTL ties ``scan_out`` to 0 and the flow stitches the chains)


Sample bus
==========

At the top, a sample is taken on every rising edge of ``clk`` at which ``smp_valid`` is 1.
There is no ready signal, so the correlator must take every valid sample. ``smp_valid`` may
be 0 in any cycle. Every count in the design (blocks, frames, delays, hold-back) is in
valid samples, so gaps change no result. The receive and transmit halves of a pair belong to
the same instant.

At the slice, every ``smp_out_*`` equals the ``smp_in_*`` of exactly 2 cycles earlier.
``smp_in_sof`` counts only together with ``smp_in_valid`` and marks the first sample of a
frame. The top never sends a ``sof`` while a frame is open at the slice. If one arrives, the
slice abandons the open frame, loses the block results not yet produced, and starts a new
frame with the parity toggled.

The slice's start delay follows ``cfg_delay`` in every cycle while no frame is open and is
frozen while a frame is open. A ``cfg_delay`` above ``DELAY_MAX`` is not legal at the slice
pin.


Result link (slice)
===================

The link is a valid/ready link. A beat transfers on a rising edge at which ``res_valid`` and
``res_ready`` are both 1.

* ``res_valid``, ``res_frame`` and ``res_data`` come from flip-flops.
* Once ``res_valid`` is 1, it stays 1 and ``res_frame`` and ``res_data`` hold until the beat
  transfers. Only ``res_drop`` and reset withdraw a beat.
* ``res_ready`` may fall and rise in any cycle. While it is 1, the slice sends one beat per
  cycle. After it returns to 1, the slice is back at full rate within one cycle.
* A finished bank is sent in address order ``f * L + r``, from 0 to ``8L - 1``, with
  ``res_frame`` equal to the frame's parity.

``res_drop`` is a one-cycle pulse. The slice abandons the readout in progress at once and
empties its output FIFO, and ``res_valid`` is 0 from the next cycle. A bank that finishes
later is read out normally. ``res_drop`` while no readout is in progress does nothing.


Output link (top)
=================

A word transfers on a rising edge at which ``out_valid`` and ``out_ready`` are both 1.
``out_valid`` and ``out_data`` come from flip-flops. Once ``out_valid`` is 1, it stays 1 and
``out_data`` holds until the word transfers, except at a core reset or the start of a BIST
run. ``out_ready`` may change in any cycle. The link registers it before it reaches the
pipeline behind, which stalls without loss. A
long stall leads to an overrun as the specification describes in its section Overrun.

Per frame, the link carries the run words of filter 0 to filter 7 in the order the runs
close, then exactly one trailer. The word formats are given in the specification, section
Output words.


Registers
=========

The AHB-Lite slave runs on ``hclk``. A transfer is taken in the address phase when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are all 1. IDLE and BUSY transfers get
OKAY and have no effect. Only 32-bit word accesses are supported.

Responses:

* A valid access completes with no wait state and OKAY, except a write to ``DELAY[s]``.
  Read data comes in the data phase.
* A write to ``DELAY[s]`` inserts one wait state (``ahb_hreadyout`` 0, ``ahb_hresp`` 0),
  because its data must be checked against ``DELAY_MAX`` before the response. With 2.0 ns
  of input and output delay in a 4.0 ns cycle, no time is left to check ``ahb_hwdata`` and
  answer in the same cycle. A legal value then completes with OKAY, an illegal one with the
  ERROR response.
* An ERROR takes two cycles. In the first ``ahb_hreadyout`` is 0 and ``ahb_hresp`` is 1, in
  the second both are 1. An erroneous write changes nothing.
* These get ERROR: an offset that the map does not list (unaligned ones included), an
  ``ahb_hsize`` other than 3'b010, and a write to ``DELAY[s]`` whose 32-bit data exceeds
  ``DELAY_MAX`` (1023). An offset or size error is answered at once, without the wait state,
  also at ``DELAY[s]``.
* A write to a read-only register is ignored and answered OKAY.
* Unused bits read 0. Writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4E524301
     - [31:0] identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] enable
   * - 0x008
     - ``CFAR_SCALE``
     - RW
     - 64
     - [7:0] threshold factor, in sixteenths
   * - 0x00C
     - ``MIN_LEVEL``
     - RW
     - 0
     - [31:0] smallest magnitude that can be detected, exclusive
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - see below
   * - 0x014
     - ``FRAMES``
     - RO
     - 0
     - [15:0] trailers made, counted as the run-length coder makes them, wrapping
   * - 0x018
     - ``OVERRUNS``
     - RO
     - 0
     - [15:0] frames dropped, wrapping
   * - 0x01C
     - ``MBIST_DONE``
     - RO
     - 0
     - [7:0] bit ``s`` for slice ``s`` done
   * - 0x020
     - ``MBIST_FAIL``
     - RO
     - 0
     - [23:0] bit ``3s + m`` for slice ``s``, macro ``m`` (0 reference, 1 bank 0, 2 bank 1)
   * - 0x024
     - ``READOUT_CYCLES``
     - RO
     - 0
     - [15:0] cycles from the first cell taken by the merge to the last, inclusive, for
       the last frame read out in full, saturating at 0xFFFF
   * - 0x028
     - ``READOUT_CELLS``
     - RO
     - 0
     - [15:0] cells taken for that frame (``64L``)
   * - 0x040 + 4s
     - ``DELAY[s]``
     - RW
     - ``s * L``
     - [9:0] start delay of slice ``s``, s = 0 to 7

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Meaning
   * - [0]
     - a frame is open at the ingress
   * - [1]
     - every slice's BIST is done
   * - [2]
     - some macro failed its BIST
   * - [3]
     - the core is responding: the last status snapshot was taken out of core reset, and a
       transfer has completed within the last 64 ``hclk`` cycles (0 before the first transfer).
       It stays 1 during a BIST run.

The counters ``FRAMES`` and ``OVERRUNS``, the frame number and the readout figures start
from 0 after a core reset and after a BIST run.

Configuration and status transfer
---------------------------------

The register file lives in the ``hclk`` domain, and the core works from a mirror of it. A
four-phase handshake repeats without pause. Each transfer carries the whole configuration
image, held stable while the request is up. When the core acknowledges, it takes the image
into its mirror and sends back a snapshot of the status (``STATUS`` to ``READOUT_CELLS``),
which the slave holds until the next transfer. Reads of the status registers therefore
return the last snapshot. While both clocks run, and once a transfer has completed after
``hresetn``, a status read shows the core's state of at most 40 ``clk`` cycles plus 12
``hclk`` cycles before the read.

A register write reaches the core mirror at most 40 ``clk`` cycles plus 12 ``hclk`` cycles
after its data phase ends. The bound is not cycle-exact, so you cannot predict the cycle in
which the core first sees the write. After a core reset ends, the mirror is valid within the
same bound. Until then the core behaves as if ``CTRL.enable`` were 0.

Settings take effect at frame boundaries only. Start delays, ``CFAR_SCALE`` and
``MIN_LEVEL`` are latched together when a frame ends or a hold-back begins, and that copy
stays with the next frame until its readout ends. ``CTRL.enable`` set to 1 starts the hold-back. Cleared to 0, it lets
the open frame finish and starts no new one.

A testbench must keep ``smp_valid`` at 0 after enabling the core until the bound has passed,
and likewise after a core reset or BIST run while ``CTRL.enable`` is 1. Sample 0 of the
hold-back is then the first valid sample, and the ``sof`` falls on valid sample 1088. A write
that is meant to apply at a given frame boundary must be made at least the bound before that
frame's last sample. A write made later takes effect at that boundary or at the next one.


Resets and first accesses
=========================

``hresetn`` reaches the slave three ``hclk`` edges after it falls, and the slave leaves reset
three edges after it rises. ``rst_n`` reaches the ingress, the detection path and the result
links four ``clk`` edges after the port changes. Counted from the fall of ``rst_n``,
``out_valid`` is 0 after the fifth edge, so a word on offer can still transfer at the first
five. The slice registers its ``rst_n`` once more.

* AHB: a transfer whose address phase falls while the slave is in reset, or within the three
  ``hclk`` edges after ``hresetn`` rises, is ignored, answered OKAY with read data 0, and
  ``ahb_hreadyout`` stays 1. From the fourth edge on, every access, also in the first cycle,
  behaves normally.
* Slice: a sample, ``res_ready`` or ``res_drop`` presented in the first cycle that ``rst_n``
  is 1 at the slice pin may be taken or ignored. From the second cycle on it is taken.
* Top: the ingress counts no sample until it has entered the hold-back, which needs the
  mirror. A sample presented right after a core reset is therefore not counted, and the
  output link offers nothing until the first frame's readout.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - AHB write to ``DELAY[s]`` during a frame
     - The running frame keeps its delays. At the next frame boundary all eight delays are
       latched together, the next ``sof`` is held back by 1088 samples, and the new copy stays
       with its frame until that frame's readout ends.
   * - Several delays written one after another
     - They can reach the mirror in different transfers and so take effect at two successive
       boundaries, each with its own hold-back. To change several gates at once, clear
       ``CTRL.enable``, write the delays and set it again.
   * - Write to a register while its mirror transfer is in flight
     - The transfer in flight carries the old image. The write goes with the next transfer,
       within the bound above. The core never sees part of one transfer.
   * - Write directly followed by a read of the same register
     - The read returns the new value. A read of ``DELAY[s]`` or ``CTRL`` returns the written
       value, not the one in use by the core.
   * - Write of an illegal delay
     - ERROR, and the register keeps its value.
   * - ``CFAR_SCALE`` or ``MIN_LEVEL`` written during a frame
     - Applies from the next frame, without a hold-back.
   * - ``CTRL.enable`` cleared during a frame
     - The frame completes and is read out and coded normally. No further frame starts.
   * - ``CTRL.enable`` cleared and set again during a frame
     - The frame ends as if the enable had stayed 1, so the next frame follows at once, or
       after the hold-back if a delay changed.
   * - Any write during a hold-back
     - The hold-back and the frame after it use the configuration latched when the hold-back
       began. The write applies at the end of that frame.
   * - ``CTRL.enable`` cleared during a hold-back
     - The hold-back ends and no frame starts. Setting the enable again starts a new hold-back
       of 1088 samples with the configuration latched then.
   * - Readout against an overrun
     - When a frame ends before the merge has taken every cell of the frame before it, that
       older frame is dropped. Run words already sent stay sent, the open run is discarded,
       and its trailer carries the overrun bit and the count of run words sent. Cells still
       in flight are discarded by parity. The next frame is read out whole.
   * - ``res_drop`` in the cycle in which a new bank finishes (slice)
     - The order is free. The top never does this, since it drops at least ``16L`` cycles
       before the next bank finishes.
   * - New bank finished while the previous one is still read out (slice)
     - The slice abandons the old readout and starts the new one. The beat on offer still
       transfers, and the old bank's other beats are discarded. The top prevents this with
       ``res_drop``.
   * - ``hresetn`` during an AHB transfer
     - Every register returns to its reset value, so whether the transfer completed leaves no
       trace. The master must treat it as lost.
   * - ``rst_n`` during an AHB transfer
     - The transfer completes normally. The register file keeps its values.
   * - ``rst_n`` during a result-link or output-link handshake
     - Once the reset reaches the link, the word on offer is withdrawn without a transfer.
       Words already transferred stay transferred, and the interrupted frame gets no
       trailer. The first frame after the reset is numbered 0.
   * - ``hresetn`` while frames run
     - The core keeps running. The default image reaches it with the next transfer, and
       ``CTRL.enable`` at 0 then stops new frames at the next boundary.
   * - ``mbist_en`` during functional traffic
     - The functional core logic is reset as by ``rst_n``, so the open frame and its
       readout are abandoned without a trailer and ``out_valid`` falls. Samples are ignored.
       The AHB slave and the handshake keep running. After ``mbist_en`` falls, the first
       frame follows the hold-back and is numbered 0.
   * - ``rst_n`` during BIST
     - The test stops, and ``mbist_done`` and ``mbist_fail`` are 0. If ``mbist_en`` is still
       high when the reset ends, the test starts again.
   * - Status read during a core reset
     - Returns the last snapshot, which is stale until the first transfer after the reset
       ends.
   * - Status read after ``hresetn`` alone
     - Returns 0 until the next transfer brings a snapshot.
   * - Transfer during the slave's reset
     - Ignored, OKAY, read data 0, ``ahb_hreadyout`` 1.
