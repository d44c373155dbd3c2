Nopal-FDE interface
===================

``nopal_fde`` has four functional interfaces and a test interface. Samples
arrive on an AXI4-Stream slave on the west edge, LLRs or decisions leave on an
AXI4-Stream master on the east edge, software reaches the registers through an
AHB-Lite slave on the north edge, and a request and acknowledge pair connects
the block to the chip's power controller. Everything except the AHB-Lite
slave runs on ``clk``. The AHB-Lite slave and the registers run on ``hclk``,
which is asynchronous to ``clk``. ``hclk`` must run faster than a quarter of
``clk`` (37.5 MHz with ``clk`` at 150 MHz) and at most at 66.7 MHz, the
frequency at which it is timed. The delays and ages given for the crossings
below are those at 66.7 MHz.


Ports
-----

Reset values hold while the reset of the port's clock is asserted and until
the first clock edge after its release.

================  ====  =====  ======  ===========  ==============================================
Port              Dir   Width  Clock   Reset value  Meaning
================  ====  =====  ======  ===========  ==============================================
clk               in    1                           main clock, 150 MHz
rst_n             in    1      async                reset of the ``clk`` domain, active low
s_axis_tdata      in    24     clk                  sample, I in 11:0 and Q in 23:12, signed
s_axis_tvalid     in    1      clk                  sample valid
s_axis_tready     out   1      clk     0            sample taken when high with ``s_axis_tvalid``
s_axis_tlast      in    1      clk                  last sample of a 288-sample block
s_axis_tuser      in    1      clk                  first sample of a frame (the pilot block)
m_axis_tdata      out   16     clk     0            LLR, or the decision of a symbol-by-symbol block
m_axis_tvalid     out   1      clk     0            output word valid
m_axis_tready     in    1      clk                  decoder takes the word
m_axis_tlast      out   1      clk     0            word 128 of a block
m_axis_tuser      out   1      clk     0            1 for a symbol-by-symbol block
hclk              in    1                           register clock, 66.7 MHz
hresetn           in    1      hclk                 reset of the ``hclk`` domain, released synchronously
hsel              in    1      hclk                 slave select
haddr             in    12     hclk                 byte address
htrans            in    2      hclk                 transfer type
hwrite            in    1      hclk                 write
hsize             in    3      hclk                 transfer size
hwdata            in    32     hclk                 write data
hready            in    1      hclk                 previous transfer complete
hreadyout         out   1      hclk    1            always 1 (no wait states)
hresp             out   1      hclk    0            always OKAY
hrdata            out   32     hclk    ID value     read data
irq               out   1      hclk    0            interrupt, active high level
pctl_req          out   1      clk     0            request for VDD_IT on
pctl_ack          in    1      async                VDD_IT on and settled
scan_en           in    1                           scan shift enable
scan_mode         in    1                           scan mode
scan_in           in    16                          scan chain inputs
scan_out          out   16             none         scan chain outputs, defined only in scan mode
================  ====  =====  ======  ===========  ==============================================

``hrdata`` is driven from the register addressed by the last address phase,
so during reset it shows the ID register. Each ``scan_out`` carries the last
flop of its chain, so outside scan mode it follows that flop and has no
defined value, not even in reset.


Sample input
------------

A block on the stream is 288 samples. The first 32 (the cyclic prefix) are
dropped and the other 256 are written into one of two input buffers. A buffer
is handed to the schedule only after its block has ended correctly with
``s_axis_tlast`` on sample 288. ``s_axis_tuser`` on the first sample marks
the block as a pilot.

The port enters through a two-entry register slice (``nopal_in_slice``).
``s_axis_tready`` comes from a flop of the slice, and every port input goes
into a flop of the slice before the framing logic sees it, so a sample is
written into its buffer two cycles after the transfer (one cycle up to
release 1.5). The slice takes a second sample while the framing logic holds
the first, which keeps the port at one sample per cycle.

The framing logic stalls the slice only when the next sample would be
written into a buffer that is still full. Prefix samples are always taken.
With both buffers full, the framing logic stops at sample 33 of the next
block, the slice takes samples 33 and 34, and ``s_axis_tready`` falls after
sample 34. The stream resumes as soon as the older buffer has been read into
the engine.

Framing errors
~~~~~~~~~~~~~~

Every framing error drops the block in progress and raises the
``INPUT_ERROR`` event once. The input resynchronizes as follows.

==============================================  =====================================================
Case                                            Recovery
==============================================  =====================================================
``s_axis_tlast`` before sample 288              the next sample starts a new block
no ``s_axis_tlast`` on sample 288               samples are discarded up to and including the next
                                                ``s_axis_tlast``, or up to the next ``s_axis_tuser``
``s_axis_tuser`` on a sample other than the     that sample starts a new pilot block
first of a block
``s_axis_tuser`` and ``s_axis_tlast`` on one     a pilot block that ends at its first sample, so the
sample                                          next sample starts a new block
==============================================  =====================================================

After a reset of ``clk`` the input discards samples in the same way until
the first ``s_axis_tlast`` or ``s_axis_tuser``, without raising an error. A
sample with both ends the hunt as a block of one sample, with the error.
Data blocks taken before the first pilot after a reset of ``clk`` leave with
undefined words.

A frame mark (``s_axis_tuser``) in mid-block therefore costs the damaged
block and nothing else. The pilot that follows is processed as usual, and
the frame count (``FRAME_ERROR``) reports the missing data block at that
pilot.

FRAME_ERROR is raised once a frame, when a pilot starts after another number
of data blocks or when a data block beyond FRAME_BLOCKS starts. Blocks
dropped by a framing error do not count, and no frame is compared before the
first pilot after a reset of ``clk``.


Decoder output
--------------

Every output word comes straight from a flop. The port register belongs to a
two-entry register slice (``nopal_out_slice``) between the output buffer and
the pins, and ``m_axis_tready`` loads only the slice's own enable and its
skid flag, so the port needs no logic of the output buffer in the cycle. The
buffer sees the slice's ready from a flop. A word reaches the port two
cycles after the output buffer has taken it from the detector or the
equalizer, as in release 1.5, while the decoder is ready. A word stays on
the port until the decoder takes it. Each block leaves as exactly 128 words, in the order in
which the blocks arrived, with ``m_axis_tlast`` on the 128th. Pilot blocks
produce no output. ``m_axis_tuser`` is 0 for a block detected iteratively
(LLRs of detector pass 2) and 1 for a symbol-by-symbol block, whose words
carry the equalizer's decision in the sign bit.

From release 1.3 every word on ``m_axis_tdata`` lies in -32,767 to +32,767,
because the decoder converts each word to sign and magnitude with a 15-bit
magnitude, which has no -32,768. Iterative LLRs stay within about 18,400
through the detector's scaling and void words are zero, so only a
symbol-by-symbol decision whose sum saturates low reaches the bottom of the
range. Every other word, ``m_axis_tuser``, ``m_axis_tlast``, the order and the
cycle of every word are those of release 1.2.

=======  ===================  ==========================================
Release  Range of a word      Decision whose sum saturates low
=======  ===================  ==========================================
1.2      -32,768 to +32,767   sent as 0x8000 (-32,768)
1.3      -32,767 to +32,767   sent as 0x8001 (-32,767)
=======  ===================  ==========================================

A stall of the decoder backs up through the output buffer to the detector's
LLR drain and then to the schedule, which starts no new block while the
output of the block before the previous one is still waiting. A stall longer
than two blocks therefore fills the input buffers and holds
``s_axis_tready`` low. No word is lost or repeated, and processing resumes
without intervention when the decoder takes words again.

If the switched region is lost (see below), every iterative block that has
not fully left is completed with zero words up to its 128th word, which
carries ``m_axis_tlast`` as usual.


Resets
------

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and
released through a two-flop synchronizer. ``hresetn`` resets the ``hclk``
domain directly. Neither reset reaches the other domain.

======================  =============================================================================
Reset                   Effect
======================  =============================================================================
``rst_n`` alone         Blocks in flight and buffered samples are lost, ``s_axis_tready`` and
                        ``m_axis_tvalid`` go low, and the input hunts for the next block start.
                        The power sequencer goes to its off state (clamps on, region clock
                        stopped, region reset, ``pctl_req`` low) and powers the region up again
                        only through the full handshake. The register side sees the reset and
                        sends every configuration register again, ``CTRL`` last, so the block
                        restarts with the software's settings. Initialization must be commanded
                        again (``INIT_DONE`` reads 0 until then). No interrupt is raised.
``hresetn`` alone       Registers return to their reset values and pending interrupts are
                        cleared. The reset values are then sent to the ``clk`` domain, except
                        for a register that software writes again first, whose new value is
                        sent instead. With ``RUN`` and ``REGION_ON`` at 0 there, blocks in
                        flight complete, no new block starts, and the region is powered down.
                        The ``clk`` domain keeps running throughout.
======================  =============================================================================

``s_axis_tready`` is low while ``rst_n`` is asserted. The AHB-Lite slave
takes a transfer in the first ``hclk`` cycle after ``hresetn`` rises,
because its address-phase flops leave reset at that edge.


Registers
---------

The registers are 32 bits wide at word addresses. Every transfer completes
with zero wait states and an OKAY response. A write of a size other than 32
bits is ignored. A read of any size returns the whole word. Bits 1:0 of
``haddr`` are ignored. An address that is not in the table reads as 0 and
ignores writes. Bits that the table does not list read as 0 and ignore
writes.

=======  ==============  ======  ===========  =====================================================
Address  Name            Access  Reset        Fields
=======  ==============  ======  ===========  =====================================================
0x000    ID              RO      0x4E464445   block identifier
0x004    CTRL            RW      0            0 RUN, 1 REGION_ON, 2 INIT (write 1 to start
                                              initialization, reads 0)
0x008    STATUS          RO      0            1:0 REGION_STATE, 2 BUSY, 3 INIT_DONE,
                                              4 CONFIG_PENDING
0x00C    IRQ_STATUS      W1C     0            0 INPUT_ERROR, 1 FRAME_ERROR, 2 ACK_FALL,
                                              3 POWER_UP_DONE, 4 POWER_DOWN_DONE, 5 INIT_DONE
0x010    IRQ_ENABLE      RW      0            same bits as IRQ_STATUS
0x014    FRAME_BLOCKS    RW      0            7:0 data blocks per frame (0 disables the check)
0x018    SIGMA2          RW      0            15:0 noise variance of the weights
0x01C    DELTA           RW      0            15:0 regularization of the pilot reciprocal
0x020    LLR_SCALE       RW      0            7:0 LLR scale of the detector
0x024    MU0             RO      0            15:0 own-symbol gain of component 0
0x028    MU1             RO      0            15:0 own-symbol gain of component 1
0x02C    BLOCK_COUNT     RO      0            15:0 blocks taken from the input buffers by the
                                              schedule since the ``clk`` reset, pilots
                                              included, wrapping
0x030    LOOP_CYCLES     RO      0            15:0 longest loop turn since the ``clk`` reset,
                                              saturating
0x040    PILOT_BITS0     RW      0            pilot bits 31:0
0x044    PILOT_BITS1     RW      0            pilot bits 63:32
0x048    PILOT_BITS2     RW      0            pilot bits 95:64
0x04C    PILOT_BITS3     RW      0            pilot bits 127:96
=======  ==============  ======  ===========  =====================================================

REGION_STATE is 0 for off, 1 for powering up, 2 for on and 3 for powering
down. BUSY is 1 while any block, drain or initialization is in flight. A
block stops being in flight when its 128th word enters the output buffer, up
to ten words before it leaves the port. CONFIG_PENDING is 1 from a write to a
configuration register until the ``clk`` domain holds the written value. It
is kept in the ``hclk`` domain and reads 1 in the first read after the
write. It also reads 1 from a few ``hclk``
cycles after ``rst_n`` falls until every configuration register has been sent
again after the release. LOOP_CYCLES counts ``clk`` cycles from the start of
a block's soft-mean transform to the completion of its pass-2 detector input.

``irq`` is high while a bit is set in both IRQ_STATUS and IRQ_ENABLE,
registered in ``hclk``.

Crossing to ``clk``
~~~~~~~~~~~~~~~~~~~

The configuration registers (CTRL, FRAME_BLOCKS, SIGMA2, DELTA, LLR_SCALE and
the four PILOT_BITS words) are copied to the ``clk`` domain one word at a
time by a request and acknowledge handshake. Each word changes there as a
whole at one ``clk`` edge, about 150 ns after the write. Words that were
written while a transfer was in progress follow in address order, with CTRL
always last, so a CTRL write that sets RUN or INIT takes effect after every
parameter written before it. Software waits for CONFIG_PENDING to read 0
before relying on a new value.

Status fields (STATUS bits 3:0, MU0, MU1, BLOCK_COUNT, LOOP_CYCLES) are snapshots
taken in the ``clk`` domain and renewed continuously. A value read is at most
about 250 ns old, and the fields of one snapshot belong to the same ``clk``
cycle. No snapshot is taken while ``rst_n`` is asserted, and the fields keep
the last one. After ``hresetn`` they read their reset values until the first
snapshot arrives, which takes no longer than 250 ns once ``rst_n`` is high.
After an ``hresetn`` of only a few ``hclk`` cycles that snapshot can be one
taken shortly before the reset, and the cycle in which it arrives is not
defined.

Events cross as toggles. Two events of the same kind less than four ``clk``
cycles apart set their IRQ_STATUS bit once.

Meeting requests
~~~~~~~~~~~~~~~~

================================================  ==================================================
Requests                                          Outcome
================================================  ==================================================
write to a configuration register while the       The unit sees the old or the new word, never a mix.
``clk`` domain is using it                        FRAME_BLOCKS is compared at each block start,
                                                  LLR_SCALE is used by every detector pass, and
                                                  SIGMA2, DELTA and PILOT_BITS are read by the
                                                  estimator when its operation starts. Software
                                                  changes these with RUN at 0 and BUSY at 0.
event and write-one-to-clear of the same          The event wins and the bit stays set.
IRQ_STATUS bit in one cycle
second INIT before the first has landed           One or two initializations follow, each raising
                                                  INIT_DONE. The last one uses every word written
                                                  before the second INIT.
INIT while blocks are in flight                   Initialization starts once every block in flight
                                                  has left and the output is empty. No block starts
                                                  in between.
================================================  ==================================================


Power handshake
---------------

``pctl_req`` high asks the power controller for VDD_IT, and ``pctl_ack``
follows it once the rail is settled or removed. ``pctl_ack`` is synchronized
into ``clk`` and read as high for the two cycles after a ``clk`` reset, so a
request is raised only after a real low has been seen.

Power-up starts when REGION_ON is 1 and the synchronized ``pctl_ack`` is low.
The block raises ``pctl_req``, waits for ``pctl_ack``, starts the region clock
with the region held in reset for 8 cycles, releases the reset, waits 4
cycles and opens the clamps. REGION_STATE then reads 2 and POWER_UP_DONE is
raised. The first block whose pass-1 sweep starts after that is detected
iteratively.

Power-down starts when REGION_ON is 0. From then on every block whose sweep
has not started goes symbol-by-symbol. Once the output stage has taken the
last LLR of the last iterative block, the region clock stops, then the
clamps close, the region reset is asserted and ``pctl_req`` falls, one step
per cycle. When ``pctl_ack`` has fallen REGION_STATE reads 0 and
POWER_DOWN_DONE is raised. The stream never stops.

A change of REGION_ON during a power-up or power-down is acted on when the
transition has ended.

If ``pctl_ack`` falls while ``pctl_req`` is high and the rail has been
acknowledged, the clamps close, the region clock stops and the region reset
is asserted in the first cycle after the synchronizer has seen the fall, and
``pctl_req`` falls in the same cycle. ACK_FALL is raised, iterative blocks in
flight are completed with zero words, and later blocks go symbol-by-symbol.
It raises ACK_FALL, not POWER_DOWN_DONE. The region stays off until REGION_ON
has been written 0 and then 1 again, and not before the equalizer has ended
the sweep of the block that the loss cut short and the engine has been idle
for 256 cycles. A reset of ``clk`` also ends the hold.

In scan mode (``scan_mode`` high) the clamps are open, the region clock gate
is open, the region reset follows ``rst_n``, ``pctl_req`` is held high and
``pctl_ack`` is ignored.
