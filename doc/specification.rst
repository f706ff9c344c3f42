=========================
Gummite-IMC Specification
=========================

Interleaved-digitizer mismatch corrector, one channel of the 8 GS/s
oscilloscope front end, ASAP7 at 1.0 GHz.


1 Design
========

Gummite-IMC corrects the mismatch between the eight interleaved converters of
one digitizer channel. Each converter samples at 1 GS/s with 12 bits and sends
its samples over its own serial lane, on a clock that its PHY recovers with an
unknown phase. The block aligns the eight lanes into one sample stream, filters
every phase with a periodically time-varying FIR, and delivers eight corrected
16-bit samples on every 1.0 GHz core cycle. A background estimator measures
the remaining offset, gain and timing error of each phase and steps the
coefficients between records. The ASIC carries four instances, one per input
channel.

The design has two levels. The lane partition ``imc_lane`` is hardened once and
placed eight times as ``u_lane0`` to ``u_lane7``. The top ``imc_top`` holds the
deskew controller, the acquisition output registers, swap control, the
coefficient loader, the estimator, the ten SRAMs and the AHB-Lite slave. It is
timed at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% OCV.

1.1 Data flow
-------------

A sample takes the following path through the design.

1. Lane n delivers a 24-bit word of two samples with a marker flag and a valid
   on ``rx<n>_clk`` (500 MHz). Partition n writes the word into its 16-word
   elastic buffer.
2. The partition reads one 12-bit sample per core cycle, starting at the
   buffer's marker word. The deskew controller starts all eight lanes in one
   cycle, so the samples that leave the buffers together form one vector.
   The elastic buffers are therefore the deskew buffer.
3. The deskew controller registers the eight samples as the aligned vector
   (96 bits) and broadcasts it to all eight partitions.
4. Each partition holds three consecutive vectors and forms the output of its
   own phase from ``TAPS`` samples around that phase, with the active
   coefficient set and offset.
5. The eight 16-bit results are registered beside their pins on the north edge
   and leave as ``acq_data`` with ``acq_valid`` and ``acq_overrange``.

Beside this path, the coefficient loader copies the selected coefficient set
from the eight coefficient SRAMs and the eight offset registers into the shadow
bank of each partition, and swap control makes it active between records. The
estimator decimates the output into two ping-pong block SRAMs, computes its
statistics per block and steps the set held in the SRAMs. A host reaches the
registers and both SRAM windows over the AHB-Lite slave.

1.2 Levels and units
--------------------

The units used throughout are listed below. A vector is the set of eight
samples taken in one 1 ns sample period, and sample ``x[8m+n]`` is phase n of
vector m, carried by lane n.

=================  ===========================  ======================  ========================
Quantity           Format                       Range                   One LSB
=================  ===========================  ======================  ========================
Input sample x     12-bit two's complement      -2048 to 2047           one converter LSB
Coefficient c      16-bit signed Q2.14          -2.0 to 1.99994         2^-14 (unity is 16384)
Offset             16-bit two's complement      -32768 to 32767         one output LSB
Output y           16-bit two's complement      -32768 to 32767         1/16 of an input LSB
=================  ===========================  ======================  ========================

A unity filter reproduces the input scaled by 16, so a full-scale input maps
onto -32768 to 32752 and the output has no headroom above the converter's full
scale. A gain correction above unity therefore saturates at full scale, and the
overrange flag of that phase marks the sample.

The throughput is one vector, eight samples, per core cycle. Each lane carries
1 GS/s as one 24-bit word per ``rx_clk`` cycle.


2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The design has ten functional clocks. SDC clock names equal the port names.

============================  ================  =========  =================  ===============================================
Clock                         Partition port    Period     Setup / hold unc.  Source
============================  ================  =========  =================  ===============================================
``core_clk``                  ``core_clk``      1.0 ns     30 / 10 ps         chip PLL, locked to the sample reference
``rx0_clk`` to ``rx7_clk``    ``rx_clk``        2.0 ns     60 / 10 ps         lane PHY, recovered, unknown phase
``hclk``                      none              4.0 ns     120 / 10 ps        fabric clock
shift clock                   every clock port  10 ns      120 / 10 ps        tester, mode ``shift`` only
============================  ================  =========  =================  ===============================================

Every ``rx_clk`` runs at exactly half the core frequency, because both derive
from the digitizer's sample reference, but its phase is unknown after every
lock of the PHY. Its crossings are therefore synchronized as asynchronous ones.
The frequency lock keeps the fill level of every elastic buffer constant once
the lane runs. ``hclk`` is unrelated to both.

2.2 Modes
---------

Two modes are timed and signed off. Both test inputs are constants in each mode.

=========  ===========  =============  ====================================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ====================================================
func       0            0              as in section 2.1
shift      1            1              every clock port at 100 MHz from the tester
=========  ===========  =============  ====================================================

2.3 Reset scheme
----------------

Every reset is active low and asserted asynchronously at its port. In every
clock domain that it clears it passes a reset synchronizer (``reset_sync``) of
four flops. The first two carry an asynchronous clear and release the reset
synchronously. The last two have no clear and retime the assertion as well, so
the synchronized reset changes only at an edge of its clock and every flop of
the domain takes it at the same edge. A reset that reached the flops' D inputs
at the moment it is asserted could otherwise clear one flop of a running
transfer and not its neighbour. The first two stages are the only flops with
an asynchronous clear, because the kit has no scan flop with a reset. All other
control flops take the synchronized reset synchronously, and datapath flops and
SRAMs have no reset. The three register clock gates of the top's RTL
(section 10.2) open while the synchronized reset is asserted, so the flops
behind them are cleared at the same edge as the rest of their domain. No
logic uses a reset port except the synchronizers and their bypass. In
``test_mode`` each synchronizer is bypassed and its output follows the reset
port.

The synchronizers and the logic behind each are listed below. Where two
synchronized resets of one clock are combined, both change only at that
clock's edges.

=====================================  ===============  =============  ================================================
Synchronizer                           Port             Clock          Logic reset
=====================================  ===============  =============  ================================================
``u_reset_core_core``                  ``core_rst_n``   ``core_clk``   Deskew controller, acquisition output, swap
                                                                       control, loader, coefficient SRAM slices,
                                                                       estimator, register file, and with
                                                                       ``u_reset_host_core`` the core end of the AHB
                                                                       request crossing
``u_reset_host_core``                  ``hresetn``      ``core_clk``   Core end of the AHB request crossing
``u_reset_host_hclk``                  ``hresetn``      ``hclk``       AHB slave, and with ``u_reset_core_hclk`` the
                                                                       host end of the AHB request crossing
``u_reset_core_hclk``                  ``core_rst_n``   ``hclk``       Host end of the AHB request crossing, the AHB
                                                                       slave's core-ready input
``u_lane<n>.u_reset_core_core``        ``core_rst_n``   ``core_clk``   Coefficient bank, and with ``u_reset_rx_core``
                                                                       the read side of the elastic buffer, the tap
                                                                       window and the filter
``u_lane<n>.u_reset_rx_core``          ``rx<n>_rst_n``  ``core_clk``   As the line above, except the coefficient bank
``u_lane<n>.u_reset_rx_rx``            ``rx<n>_rst_n``  ``rx<n>_clk``  With ``u_reset_core_rx``, the write side of the
                                                                       elastic buffer
``u_lane<n>.u_reset_core_rx``          ``core_rst_n``   ``rx<n>_clk``  As the line above
=====================================  ===============  =============  ================================================

Each reset is synchronized into both domains of every crossing that it touches,
so both ends of that crossing are cleared together. The table below gives what
each reset clears when it is asserted alone.

==================  ==============================  ==============================================================  ==================================================
Reset               Synchronized into               State cleared                                                   State kept
==================  ==============================  ==============================================================  ==================================================
``rx<n>_rst_n``     ``rx_clk`` and ``core_clk``     In lane n, the aligned state, both pointers, re-arm handshake   Stored words, the coefficient bank of lane n
                    of ``u_lane<n>``                and event toggles of the elastic buffer, and the control flops  with its port registers, every other lane,
                                                    of its core side (window and filter valid bits)                 the top
``core_rst_n``      top ``core_clk``, ``hclk``,     Deskew controller, swap control, loader, estimator, register    SRAM contents, every coefficient bank, the AHB
                    both domains of every           file with the offsets, ``acq_valid``, both ends of the AHB      slave's own state
                    partition                       request crossing, and every lane as for ``rx<n>_rst_n``
``hresetn``         ``hclk``, ``core_clk``          AHB slave, both ends of the AHB request crossing                The register file and every core-side unit
==================  ==============================  ==============================================================  ==================================================

A lane reset clears only that lane, but while the deskew controller runs, the
lane's stop makes every other lane re-arm and realign with it (section 3.5).

The coefficient bank of a partition takes only the synchronized core reset.
A load beat or a swap that reaches lane n while the lane alone is in reset
therefore still reaches phase n, and all eight phases keep one set.

No port accepts a transfer while the logic behind it is in reset. The
outcome at each port is as follows.

==================================  ==========================================  ====================================================================
Port                                Reset that holds the logic behind it        Outcome
==================================  ==========================================  ====================================================================
Lane n (``rx<n>_data``)             ``rx<n>_rst_n`` or ``core_rst_n``           Words are dropped. After release the lane drops words until a marker.
AHB, any address                    ``hresetn``                                 While the port is low no transfer is presented (masters drive IDLE),
                                                                                ``hreadyout`` is high and the response is OKAY. A transfer sampled
                                                                                after the port has risen and before the slave's own reset has
                                                                                ended is held with wait states and then performed.
AHB, core-side address              ``core_rst_n``                              The access ends with the two-cycle ERROR response, and so does an
                                                                                access that was waiting for the core when the reset came, unless
                                                                                the ``hclk`` domain had already taken its answer. That access
                                                                                ends OKAY and was performed.
Acquisition                         ``core_rst_n``                              ``acq_record_active`` has no effect and ``acq_valid`` is 0.
==================================  ==========================================  ====================================================================

The synchronized reset falls at the second edge of its clock after the port
falls, so the flops behind it are cleared at the third edge. It rises at the
fourth edge after the port rises, and the logic behind it runs from the fifth
edge on. The AHB cases are given cycle by cycle in section 6 of the interface.

2.4 Minimum reset lengths
-------------------------

A reset must be held long enough to clear every flop, pipeline and handshake
behind it, in every domain that it drives. The synchronizer stages of a
crossing (``sync_2ff``) and the edge-detect flops behind them have no reset, so
a value that was in flight when the reset came must have passed them before
the receiving side leaves reset. Otherwise the receiving side would see a
stale toggle, pointer or request at release. The assertion therefore has to
cover, in cycles of the slowest clock that the reset clears:

* three cycles for the sending flop to take the synchronized reset, two
  through the retiming stages of its synchronizer and one for the flop itself,
* two cycles for the cleared value to pass the two synchronizer stages,
* one cycle for the edge-detect flop, which also covers the unknown phase
  between the two clocks.

The release through the receiving side's own reset synchronizer adds four more
cycles, which are kept as margin and not counted. The minimum lengths follow.

================  ===============================  ================  ======================
Reset             Clocks it must clear             Slowest period    Minimum assertion
================  ===============================  ================  ======================
``core_rst_n``    ``core_clk``, ``hclk``, rx       4.0 ns            6 cycles, 24 ns
``hresetn``       ``hclk``, ``core_clk``           4.0 ns            6 cycles, 24 ns
``rx<n>_rst_n``   ``rx<n>_clk``, ``core_clk``      2.0 ns            6 cycles, 12 ns
================  ===============================  ================  ======================

As an example, a lane's overflow toggle is cleared at most 6 ns after
``rx<n>_rst_n`` falls, the cleared value leaves the core-side synchronizer
within 3 ns more and the edge-detect flop within 1 ns, so after 10 ns nothing
stale is left. The core side leaves reset no earlier than 12 ns plus four core
edges after the fall. Every clock that a reset clears must run while it is
asserted.


3 Lanes and the deskew buffer
=============================

3.1 Sample and marker convention
--------------------------------

Lane n carries phase n. Word w of lane n holds ``x[8(2w)+n]`` in
``rx_data[11:0]`` (the earlier sample) and ``x[8(2w+1)+n]`` in
``rx_data[23:12]`` (the later sample). ``rx_marker`` set marks the word whose
earlier sample is the marker sample, and all lanes mark the same vector index.
Markers recur every ``MARKER_PERIOD`` vectors. ``rx_valid`` is 1 on every
``rx_clk`` cycle once the PHY is locked.

3.2 Elastic buffer and start
----------------------------

Each partition holds 16 words of 25 bits (marker, later sample, earlier sample)
with 5-bit Gray write and read pointers in word units. Each pointer crosses
through a two-flop synchronizer. The stored words are held data, read on
``core_clk`` only once the synchronized write pointer shows them written, and
never rewritten before the synchronized read pointer has passed them.

In normal operation the lane goes through three states.

1. Unaligned. The write side drops words until a marker word and writes it at
   address 0, where both pointers stand after a reset or re-arm. It then
   writes every word.
2. Ready. Once the synchronized write pointer differs from the read pointer,
   the marker word is visible and ``lane_ready`` is 1. The deskew controller
   starts the lanes from a fresh all-ready, the cycle in which the last of the
   eight ready flags rises while no lane is in reset and ``CTRL.ALIGN_EN`` is
   set. It waits ``START_DELAY`` (2) more cycles and then asserts ``eb_start``
   to all eight lanes in one cycle.
3. Running. ``eb_start`` is registered at the partition's pin. When that
   register samples 1 at edge t, the read register loads the marker sample at
   edge t+1 and one sample at every later edge, earlier then later sample of
   each word. ``lane_valid`` is 1 from edge t+1 on.

Lanes that are already ready when ``ALIGN_EN`` rises hold an unknown fill,
because they have been writing since their marker. They are not started.
They overflow, re-arm at their next marker and set their overflow bits in
``LANE_ERR``, and the start comes at the next fresh all-ready. A start over
such lanes would begin with up to 15 words, and the earliest lanes would
overflow and restart at every marker. The host clears these bits once
``STATUS.ALIGNED`` is set.

Every lane reads from its own marker word, so all lanes leave their buffers
aligned to the sample whatever their skew. The deskew controller then predicts
each marker with a down-counter of ``MARKER_PERIOD`` vectors, loaded by the
common start, and compares every running lane's ``lane_marker`` with the
prediction. ``bcast_valid`` is 1 only while the controller runs and all eight
lanes are valid. A lane that stops running stops the controller, and all eight
lanes realign as in section 3.5.

The path from a marker word's write to its read is listed below, in core
edges after the first core edge c1 that follows the write. The unknown phase
puts c1 between 0 and 1 ns after the write.

=======  =============================================================
Edge     Step
=======  =============================================================
c1       first synchronizer stage takes the write pointer
c1+1     second stage
c1+2     ``lane_ready`` register
c1+3     deskew controller's lane status register, fresh all-ready seen
c1+4     start delay, first cycle
c1+5     start delay, second cycle
c1+6     ``eb_start`` register in the deskew controller
c1+7     ``eb_start`` register at the partition pin
c1+8     read register loads the marker sample
=======  =============================================================

3.3 Margins at 12 samples of skew
---------------------------------

Skew between lanes is up to 12 samples, which is 6 words or 12 ns. The write
side adds one word per 2 ns and the read side removes one word per 2 ns once
running, so a lane's fill stays at its value at the start.

The latest lane sets the start. Its marker sample is read 8 to 9 ns after the
marker word's write (section 3.2), so it holds 5 words when its read starts,
the marker word and the four written at 2, 4, 6 and 8 ns. The earliest lane
started writing up to 12 ns sooner and holds at most 11 words.

The read side sees the write pointer as it stood two core edges earlier. For
the latest lane the word being read and the next three are therefore always
visible, a margin of 3 words against underflow. The write side sees the read
pointer as it stood two ``rx_clk`` edges (4 ns, two words of reading) earlier.
For the earliest lane the fill seen by the write side therefore peaks at 13
words, the word being written included, which leaves 3 of the 16 words free.
Where the two clocks' edges coincide, a first synchronizer stage can take the
pointer one step late, which costs one word of each margin. The margins are
summed up below.

================================  ==============  ==================================  ====================
Case                              Fill at start   Limit                               Margin
================================  ==============  ==================================  ====================
Latest lane, underflow            5 words         2 words of write-pointer lag        3 words (2 at worst)
Earliest lane, overflow           11 words        16 words less 2 of read-pointer     3 words (2 at worst)
                                                  lag
================================  ==============  ==================================  ====================

The two cycles of start delay move one word from the overflow margin to the
underflow margin. Beyond the specified 12 samples, the skew could grow by
4 samples (2 words at worst) before the earliest lane overflows.

3.4 Marker period
-----------------

``MARKER_PERIOD`` is even, because every marker must fall on the earlier
sample of a word. Its minimum of 64 vectors follows from the re-arm on
overflow. Lanes that were armed at different times can hold different markers.
A lane holding an older marker overflows when it would write its 17th word,
32 ns after its marker word. The overflow event reaches the read side within
3 ns, and the re-arm handshake (section 3.6) lets the write side search again
within 15 ns more. The lane must search again before its next marker arrives,
so the period must exceed 32 + 3 + 15 = 50 vectors. A period of 64 vectors
leaves 14 ns of margin. Above 32 vectors no buffer can hold two marker
words, so the marker word is always the one at address 0.

The register stores any even value. Values below 64 void the derivation above,
and the host must keep the period between 64 and 65534 and change it only
while ``CTRL.ALIGN_EN`` is 0.

3.5 Stop and realignment
------------------------

The deskew controller is in one of the three states below. The core reset
puts it in Idle.

========  =================================================================  ========================
State     Behaviour                                                          Next state
========  =================================================================  ========================
Idle      Waits for a fresh all-ready while ``CTRL.ALIGN_EN`` is set         Starting
Starting  Counts ``START_DELAY`` cycles, then asserts ``eb_start`` to all    Running, or Idle if the
          eight lanes in one cycle                                           all-ready falls
Running   Predicts and checks every marker, and asserts ``bcast_valid``      Idle at a stop
          while all eight lanes are valid
========  =================================================================  ========================

While the controller runs, any of the following stops it:

* a lane whose ``lane_valid`` is 0 at edge c1+8 of section 3.2 or later, after
  its own reset, one of its errors or a start that it did not take,
* a misaligned lane (section 3.6),
* ``CTRL.ALIGN_EN`` at 0.

At a stop the controller returns to Idle and asserts ``eb_rearm`` to all eight
lanes in one cycle, whether they are running or not. ``bcast_valid``, and with
it ``acq_valid``, is 0 from the vector after the stop until the next common
start has reached every lane. A lane reset also clears the valid bits of that
lane's filter, so the vectors still in the pipeline leave with ``acq_valid``
at 0. Every lane re-arms (section 3.6) and drops words
until a marker word, and a lane that is in reset does so after its release.
Once all eight lanes are ready, the controller starts them together from a
fresh all-ready as in section 3.2, exactly as after a full reset. No lane is
ever started alone. The fill at the start, the margins of section 3.3 and the
latency of section 7 are therefore the same after a realignment as after a
full reset, for any phase with which a lane comes back within the 12 samples
of skew.

The lanes run again at most one marker period plus 50 ns after the stop, or
after the release of the last lane reset if that comes later. Every lane
searches again at most 18 ns after the stop (section 3.6), and a lane that was
in reset at most 10 ns after its release. The next marker word then reaches
the pins of the latest lane within one marker period plus 12 ns of skew, it is
written one ``rx_clk`` cycle (2 ns) later, and its marker sample is read at
most 9 ns after the write (section 3.2). This uses 41 ns of the 50.

Lanes that search again at different times can catch different markers, for
example a lane that an error re-armed a few cycles before the stop, or the
other lanes while one lane is still in reset. A lane that holds the older
marker overflows, re-arms and catches the next one (section 3.4), and it sets
its overflow bit in ``LANE_ERR``. While one lane stays in reset, the others
therefore overflow at every marker. The stop itself records no error, so after
a lane reset alone ``LANE_ERR`` can show overflows of any lane, the reset one
too, while the reset itself sets no bit. The host clears these bits once
``STATUS.ALIGNED`` is set.

Clearing ``CTRL.ALIGN_EN`` stops the controller in the same way. The lanes
re-arm, then wait ready and overflow at every marker until ``ALIGN_EN`` is set
again.

3.6 Lane errors
---------------

The lane errors below are kept, sticky per lane, in ``LANE_ERR``. The first
three come from the partition as one-cycle events on ``lane_status``, and the
fourth from the deskew controller. Each returns the lane to unaligned. A lane
error while the controller runs stops it, and all eight lanes realign as in
section 3.5.

=============  ============================================================================
Error          Failing case
=============  ============================================================================
Overflow       A write would overrun the unread word, including while ready and not started
Underflow      The read needs a word that the synchronized write pointer does not show
Framing        ``rx_valid`` is 0 after the marker word was written
Misaligned     A running lane's ``lane_marker`` differs from the deskew prediction
=============  ============================================================================

Every re-arm clears both pointers by a four-phase handshake. The read side
raises a request, the write side stops writing, clears its pointer and
acknowledges, the read side clears its pointer and drops the request, and the
write side searches again once it sees the request fall. The read side arms
only after the acknowledge has fallen. The write side searches again at most
15 ns after the request is raised, and the read side is armed at most 18 ns
after it. An ``eb_rearm`` that comes while the lane's handshake runs is
absorbed by it, so the lane can keep a marker that its write side took before
the pulse.


4 Filter
========

4.1 Formula
-----------

Partition p computes the output of phase p (``lane_index``) for vector m as

.. math::

   S = \sum_{k=0}^{TAPS-1} c_k \, x[8m + p + k - TAPS/2] + offset \cdot 2^{10} + 2^9

   y = \mathrm{sat}_{16}(\lfloor S / 2^{10} \rfloor)

The shift is arithmetic, so adding 2^9 rounds half up. ``out_overrange`` is 1
when the result saturates. ``c_{TAPS/2}`` weights the sample of the phase itself,
and a unity filter has ``c_{TAPS/2} = 16384`` and every other tap 0.

The sum needs 31 bits, because eight products of 12 by 16 bits reach 2^29 in
magnitude and the offset term reaches 2^25.

4.2 Tap window
--------------

The tap window holds vectors m-1, m and m+1. Tap k of phase p reads index
``j = p + k - TAPS/2``, which selects a lane and a vector as follows.

===============  ===============  ===========
Index j          Vector           Lane
===============  ===============  ===========
j < 0            m-1              j + 8
0 to 7           m                j
j > 7            m+1              j - 8
===============  ===============  ===========

At 8 taps, j runs from p-4 to p+3. ``lane_index`` is tied at the top, so the
selection is static in every partition. ``out_valid`` for ``y(m)`` is set when
``bcast_valid`` was set for all three vectors.

The offset enters the compressor tree as ``offset x 2^10``, so every vector
meets one bank at one pipeline stage and a swap never pairs old taps with a new
offset.


5 Coefficients
==============

5.1 Storage
-----------

The eight coefficient SRAMs (``fakeram_256x128``) hold one phase each. A word
holds the taps of one set, tap k in bits 16k+15 to 16k, and bits above
16 x ``TAPS`` are 0. The address is the set, formed as shown below.

==========  ======================  ===========
Bits        Field                   Values
==========  ======================  ===========
7:4         range                   16
3:2         bandwidth limit         4
1:0         temperature bin         4
==========  ======================  ===========

The word has no room for the offset at 8 taps, so the offset of each phase is
kept in its own register ``OFFSET[p]`` at the top.

5.2 Load
--------

A load is requested by ``COEF_CMD.LOAD`` or by the estimator after a step. The
coefficient loader sends five 32-bit beats to every partition at once. Beats 0
to ``TAPS/2-1`` carry taps 2i (bits 15:0) and 2i+1 (bits 31:16), each read
afresh from address ``SET_SELECT`` of every coefficient SRAM, and beat 4
carries ``OFFSET[p]`` in bits 15:0. The shadow bank takes each beat by
``coef_index``, and the active bank is not touched. Four cycles after the last
beat has been granted it has reached every shadow bank, and the set is then
pending (``STATUS.PENDING``).

A new load request, or a host write to ``SET_SELECT``, to any ``OFFSET[p]`` or
a commit to the selected set while a load runs, restarts the beats from 0, so
the set that becomes pending is the one that the registers and SRAMs hold after
the last of those writes. A load while a set is pending loads again and the set
stays pending.

5.3 Swap
--------

Swap control raises a one-cycle swap request when a set is pending, no load
runs, no swap is in flight, and either the captured ``acq_record_active`` has
just fallen (a record has ended) or a swap has been requested by
``COEF_CMD.SWAP_NOW`` and the captured ``acq_record_active`` is low. A record
that ends while a load runs raises no swap request, and the set then waits for the next
record end or for ``SWAP_NOW``. A
``SWAP_NOW`` stays requested until a swap is applied, so one written while no
set is pending swaps the next set that becomes pending, whether the host or
the estimator loaded it. Without records and without ``SWAP_NOW`` a pending set
is never swapped. After a core reset the estimator waits for the first
applied swap (section 5.5), so a ``SWAP_NOW`` written with the estimator
enabled and no host load waits until the host loads a set.

A record end is the only swap point that swap control finds by itself, so a
set loaded while no record runs would stay pending through the next record and
be swapped only after it. The host therefore swaps such a set with
``SWAP_NOW`` and arms the next record only once ``STATUS.SWAP_BUSY`` has
cleared. Swap control holds that bit while ``SWAP_NOW`` is requested or a set
is pending, and for five more core edges after the banks take a set, which are
the stages from the active bank to ``acq_data`` in the table of section 5.4.
The bit therefore falls at edge F+9, where ``acq_data`` launches the first word
of the new set, and a record that the capture flop first samples high after
that edge holds only words of the new set. The estimator's sets are still
swapped at record ends. The banks have no reset, so until the first swap after
a core reset ``acq_data`` carries words filtered with whatever set the active
banks hold (unknown after power-up), and ``acq_valid`` is held at 0 for them
(section 5.5).

The request (``coef_swap``) and a copy of the captured record-active
(``record_active``) go to all eight partitions through one fan-out register
beside each partition, and are registered again at the partition's pin. The
record-active copy leaves one cycle after the sample that the decision used, so
each bank sees whether a record started in the meantime.

A bank swaps at an edge where its port registers hold ``coef_swap`` at 1 and
``record_active`` at 0, and then takes taps and offset from the shadow
together. With ``record_active`` at 1 the swap is cancelled at that bank and
not remembered. Because both signals travel at equal depth, all eight banks
make the same choice in the same cycle. Swap control keeps a mirror of that
depth, computes the same choice from the same values and clears the pending
flag only when the swap was applied, so a cancelled set stays pending and is
swapped at the end of the next record, unless that record lasts one cycle
(interface, section 7).

5.4 Minimum low time of acq_record_active
-----------------------------------------

A record holds the ``acq_data`` words that the receiver captures at edges where
our capture flop also samples ``acq_record_active`` high. The word captured at
an edge is the one launched at the edge before. Let F be the first edge at
which the capture flop samples the fall. The stages from F to the first word
filtered with the new set are listed below.

=======  ==========================================================
Edge     Step
=======  ==========================================================
F        capture flop beside the pin samples the fall
F+1      swap decision register in swap control
F+2      fan-out register beside the partition
F+3      port register at the partition pin
F+4      active bank takes the shadow
F+5      products with the new bank
F+6      compressor tree with the new offset
F+7      carry-propagate adder
F+8      round, saturate, ``out_data``
F+9      ``acq_data`` launches the first word of the new set
=======  ==========================================================

``STATUS.PENDING`` clears at F+4 and ``STATUS.SWAP_BUSY`` at F+9. A swap
requested by ``SWAP_NOW`` follows the same stages, with its decision register
at F+1. A record that rises at F+1 (one low sample) cancels the swap, because
the record-active copy that the banks use is the one sampled at F+1. A record
sampled high first at edge R opens with the word launched at R-1, which is new
only if R-1 is at least F+9. The acquisition side must therefore hold
``acq_record_active`` low for at least **10 core cycles** between two records.
A low time of 2 to 9 cycles would open the record with old words and switch to
the new set inside it.

5.5 Valid flag after a core reset
---------------------------------

``acq_valid`` is 0 from every core reset until the first swap that the banks
apply after it. Swap control holds one state bit for this,
``coef_set_active``. It is a core register like the others, cleared
synchronously by the core reset and set by the fourth settling stage
(``settling[3]``) at edge F+8 of the table in section 5.4. The ``acq_valid``
register takes the bit at F+9, so ``acq_valid`` rises exactly with the first
``acq_data`` word filtered with the new set, at the edge where
``STATUS.SWAP_BUSY`` falls. From then on ``acq_valid`` follows the alignment
of the lanes. The flag does not change ``acq_data``, ``acq_overrange``, the
latency or the minimum reset lengths of section 2.4. The block behaves so
from release 1.2 on, and in release 1.1 ``acq_valid`` follows the alignment
alone. The events that move the bit are listed below.

===================================================  ==========================  ==============================================
Event                                                ``coef_set_active``         ``acq_valid``
===================================================  ==========================  ==============================================
Power-up, before the first core reset                unknown                     unknown until the reset clears it
Core reset                                           0 at the third edge after   0 at the third edge after the port falls
                                                     the port falls
Swap applied at the banks at edge F+4                1 at F+8                    1 from F+9 while all lanes are aligned
Swap cancelled at the banks by ``record_active``     unchanged                   unchanged
Host reset alone                                     unchanged                   unchanged
Lane reset, lane error or realignment                unchanged                   0 until the lanes are aligned again
===================================================  ==========================  ==============================================

A record armed as soon as ``SWAP_BUSY`` falls therefore opens on a word that
carries ``acq_valid``. The estimator samples the registered ``acq_valid``
(section 6.1), so after a core reset it captures nothing until the first
applied swap. Only a host load can then start it, and a ``SWAP_NOW`` that
waits for an estimator set waits, with ``SWAP_BUSY`` at 1, until the host
loads one. The estimator is kept on the registered flag because a step taken
from an unknown set has no meaning.


6 Estimator
===========

6.1 Decimator and blocks
------------------------

The estimator runs while ``CTRL.EST_EN`` is set. It captures a block only while
no set is pending or loading, and starts six cycles after a swap is applied,
when the first word of the new set reaches the decimator's input register. It
samples the registered ``acq_valid``, which is 0 from a core reset until the
first applied swap (section 5.5), so after a core reset only a host load and
swap can start it. A block is complete at the second core edge after the one
that launches the ``acq_data`` word carrying its last vector. A load, a pending
set, a swap or an ``EST_EN`` clear that reaches the estimator before that edge
discards the block, and the estimator goes back to wait for the set to settle.
One that reaches it from that edge on leaves the block's step to complete.

The decimation is D = 2^DECIM, with ``EST_CTRL.DECIM`` taken between 2 and 12
(values outside are used as the nearest limit). On every D-th valid output
vector m the decimator takes the pair ``y(m)`` and ``y(m+1)``, so the phase 7 to
phase 0 neighbours are seen. An invalid vector restarts the block at the next
valid one, at word 0 of the same SRAM. The first valid vector of a block is
``y(m)`` of pair 0, so a block is complete 63D + 2 vectors after it starts.
Each pair is written as four 64-bit words into the block SRAM being filled, as
listed below, and 64 pairs (256 words) fill a block. Block 0 is filled first
after a core reset.

======  ==================================================
Word    Content
======  ==================================================
0       ``y(m)`` phases 0 to 3, phase 0 in bits 15:0
1       ``y(m)`` phases 4 to 7
2       ``y(m+1)`` phases 0 to 3
3       ``y(m+1)`` phases 4 to 7
======  ==================================================

The two block SRAMs (``fakeram_256x64``) alternate at every completed block.
They keep the captured pairs for the host, and the estimator accumulates its
statistics from the pairs as they are captured, so it never reads them back.
At D = 16 a block spans 1024 vectors, about 1 us, and at D = 4096 about
262 us. A new ``DECIM`` takes effect at once, also inside a block: the pair
in progress keeps both of its vectors, and where the new spacing is shorter
than the vectors already counted since that pair's first, the next valid
vector starts the next pair.

6.2 Statistics
--------------

Over the 64 pairs of a block, the estimator computes for each phase p the
exact signed sums below.

=============  ==============================================================  ======================
Sum            Definition                                                      Measures
=============  ==============================================================  ======================
``S_p``        sum of ``y_p(m) + y_p(m+1)``                                    offset
``A_p``        sum of ``|y_p(m)| + |y_p(m+1)|``                                gain
``C_p``        sum of ``y_p(m) y_{p+1}(m)`` for p = 0 to 6,                    timing
               and of ``y_7(m) y_0(m+1)`` for p = 7
=============  ==============================================================  ======================

The sums take 23 bits for ``S_p`` and ``A_p`` and 38 bits for ``C_p``, so none
can overflow.

6.3 Step
--------

After a block the estimator forms the signs below in 16 cycles and takes one
sign-LMS step. With ``sgn`` giving -1, 0 or +1 and
``d = sgn(C_{(p-1) mod 8} - C_p)``, the step for phase p is as follows.

=====================  ==================================================
Target                 Change
=====================  ==================================================
``OFFSET[p]``          minus ``sgn(S_p) x OFF_STEP``
``c[TAPS/2]``          minus ``sgn(8 A_p - sum of A_q) x GAIN_STEP``
``c[TAPS/2+1]``        minus ``d x TIME_STEP``
``c[TAPS/2-1]``        plus ``d x TIME_STEP``
=====================  ==================================================

Every result saturates to 16-bit signed. The step reads address ``SET_SELECT``
of all eight coefficient SRAMs in one cycle and writes the stepped words back
in the next, and the offset registers are stepped in the same write cycle. The
estimator then requests a load and waits until that set has been swapped in,
so it steps once per swap and never while a record holds the set pending.
``STATUS.EST_BUSY`` is set from the completed block until that swap is
applied. Clearing ``CTRL.EST_EN`` stops a capture at once, and a step already
past its block completes. If ``EST_EN`` is cleared meanwhile, ``EST_BUSY``
falls once the step's load has started, without waiting for the swap.

6.4 SRAM access and addresses
-----------------------------

Each SRAM takes one access per cycle, and its clock pin receives an edge only
in the cycles with an access (section 10.2). The coefficient SRAMs serve the
host first, then the estimator's step, then the loader's beats, and a loser
waits.
A block SRAM serves the decimator's write first, and a host read waits while
the decimator writes the same block.

A host commit to the coefficient SRAMs at address ``SET_SELECT``, or a host
write to any ``OFFSET[p]`` or to ``SET_SELECT``, from the step's read up to and
including its write cycle cancels the whole step. Nothing of the step is
written and ``EST_STATUS.CANCELLED`` counts it, so the host always wins. The
estimator then starts a new block with the first valid ``acq_data`` word
launched from the edge at which ``CANCELLED`` counts the step, once no set is
pending or loading. The window is two core cycles unless host accesses delay
the pair. A host access that only uses the SRAM in that window delays the
step's read and write by a cycle. A commit before the step's read is stepped
with the rest of the entry, and one after its write replaces the stepped entry.
The outcome of every collision seen at the ports is listed in section 7 of the
interface.


7 Pipeline and latency
======================

The latency from the deskew buffer's read register to the acquisition output
register is fixed by construction, with no stall anywhere. The stages are
listed below, numbered by the core edge at which each register takes vector m,
with edge 0 loading the sample of lane 0 into its read register.

=======  ==========================================================  =========================
Edge     Stage                                                       Place
=======  ==========================================================  =========================
0        elastic buffer read register (``lane_sample``)              partition, north edge
1        aligned-vector register (``bcast_data``)                    top, channel centre
2        capture register at the partition pin, newest vector        partition, north edge
3        vector m+1 captured, window for vector m complete           partition
4        partial products, with the active bank                      partition
5        compressor tree with the offset                             partition
6        carry-propagate adder, bits 19:0                            partition
7        bits 30:20, round, saturate, ``out_data``                   partition, north edge
8        acquisition output register (``acq_data``)                  top, north edge
=======  ==========================================================  =========================

Vector m therefore reaches ``acq_data`` 8 edges after its read, which is 9
cycles counted with both ends, against the limit of 11 cycles. The deskew
simulation (``tests/run_deskew.sh``, seed 1) measures the same 8 edges after
each of its 20 resets, from the marker sample's load into the read register to
the ``acq_data`` word that carries that vector through the unity set.

The bank used for ``y(m)`` is the one active at the products edge, taps and
offset together. A swap that the port registers take at edge s reaches the
active bank at s+1, so the first vector filtered with the new set is the one
whose ``bcast_data`` the capture register takes at edge s, and its result
leaves the partition at s+5.


8 Sizing parameter
==================

``TAPS`` is the number of taps per phase, 8 by default, and 6 is the only other
legal value. The design uses 8, the largest accepted value, because the
partition at 8 taps places at about 12,800 cells, well below the 24,000 cells
that were planned for it (section 9). ``TAPS`` is a parameter of each level.
``imc_lane`` passes it to ``coef_bank``, ``tap_window`` and ``fir``, and
``imc_top`` passes it to ``coef_slice`` and ``coef_loader``. The top does not
pass it to the hardened partitions, so both levels must be built with the same
value. The products and the compressor tree grow with ``TAPS`` and are most of
the partition, so ``TAPS`` sets the partition's size. The throughput does not
change. At 6 taps, j runs from p-3 to p+2, beat 3 is unused and SRAM bits above
95 are 0.


9 Floorplan
===========

9.1 Outlines
------------

The first outlines assume 0.135 um2 per placed cell and the kit's SRAM
macros, and are derived as follows.

* Partition. 24,000 cells need 3,240 um2, or 6,000 um2 of core at 54%. The row
  of eight partitions with seven 12 um channels must fit under the top's width,
  which sets the partition at 62 um wide, and 6,000 um2 then needs 98 um of
  height (62 x 98 um = 6,076 um2).
* Top width. 8 x 62 + 7 x 12 = 580 um for the row, plus about 40 um at the west
  end for the AHB slave, the register file and the core margins, gives 620 um.
* Top height. The partitions (98 um), the channel north of them (16 um) and a
  coefficient SRAM standing upright (84 um) give 198 um, and the core margins
  bring it to 207 um, so the top is about 3:1.
* Top utilization. The partitions take 48,600 um2, the eight coefficient SRAMs
  (16.7 x 84 um) 11,240 um2, the two block SRAMs (16.7 x 42 um) 1,400 um2 and
  the top's own 15,000 cells 2,030 um2. The sum of 63,300 um2 is 49% of
  620 x 207 um, and the remaining 3 points cover the partitions' die margins,
  the SRAM halos and the hold buffers on the 1,262 SRAM inputs.

The utilization counts the partitions and SRAMs as placed area, as the flow's
core utilization does. Counted over the free area alone, 52% would leave no
room north of a partition row 98 um tall.

Both outlines were derived again from the first synthesis and placement of
each level. The floorplan scripts size them from every synthesis, so they move
only with the RTL (section 13). The partition's core is sized from its
synthesized cell area, with the scan flops' extra area and 6% for repair, the
clock tree and hold buffers, at 54% and an aspect of 1.35. Its die adds the
power ring and pin margins. The top's core is sized so that its own cells, the
ten SRAMs and the eight partition dies fill 52% of it, at about 3:1, with
channels of at most 12 um between the partitions. The table below gives the
outlines with the routed figures
(``runs/lane_signoff_pass/imc_lane_6_final.txt`` and
``runs/top_route_second/imc_top_6_final.txt``).

==========  ================  ==================  ====================  ==================  ===========
Level       Cells, planned    Cells, routed       Core (um)             Die (um, um2)       Utilization
==========  ================  ==================  ====================  ==================  ===========
imc_lane    24,000            14,244              51.8 x 69.7           55.3 x 70.7, 3,912  54.5%
imc_top     15,000 own        36,284 own          528.8 x 177.1         535.7 x 181.4,      52.2%
                                                                        97,176
==========  ================  ==================  ====================  ==================  ===========

The derivation at the specified utilization is as follows.

* Partition. The routed cells take 1,967 um2, including taps, so 54% needs a
  core of 3,643 um2. At an aspect of 1.35 that is 51.9 x 70.1 um, against the
  51.8 x 69.7 um (3,610 um2) that the synthesized area gave, which is why the
  routed utilization is 54.5%.
* Top. The top's own cells take 4,914 um2 and the SRAMs and partition dies
  43,933 um2, 48,847 um2 in all, so 52% needs a core of 93,940 um2. The core
  of 528.8 x 177.1 um (93,650 um2) is 2.99:1, and the die with its margins is
  535.7 x 181.4 um.

The partition came out at about half its planned size and the top's own logic
at about twice its planned size, and both stay under the ceilings of the
limits. The counts include taps, clock and hold buffers.

9.2 Placement
-------------

The partitions sit in one row against the south edge with 12 um channels,
lane 0 at the west, each above its lane pins. A channel about 16 um tall runs
north of the row and carries the broadcast trunk on M4 and M6 from the deskew
controller at its centre. At the centre each side of the trunk carries 97
broadcast wires, 76 wires of lane samples and status from its four lanes and 16
control wires, about 190 in all, against about 580 horizontal tracks of M4 and
M6 in 16 um.

Over the partitions the top routes only on M7, which is vertical, so no top
wire crosses a partition horizontally. Each coefficient SRAM sits against the
north edge above its partition, with its pins facing the coefficient loader of
that column. The acquisition pins and output registers of lane p sit beside
SRAM p, so each output path runs straight north. The two block SRAMs and the
estimator sit at the centre of the north edge, beside ``core_clk``,
``acq_valid`` and ``acq_record_active``. The AHB slave and the register file
sit at the west end with their pins on the west edge.

The partition has 179 pins on its north edge of 62 um, one per 0.35 um,
which is about one in seven M4 tracks.

At both levels the buffer of every output is moved to its pin after global
placement. A port carries no transition limit that repair can see, so the
wire from the driver must end at a buffer input, where repair holds it to the
cells' limit.


9.3 Spare cells
---------------

Both levels carry spare cells, so that a late logic fix can be made by a
change of metal alone. The spares stand in groups beside the control logic
that such a fix would most likely touch. Each group is placed at the
centroid of the placed cells of its unit, found by their instance names, and
every input of the group is tied low by a TIELOx1 of its own, so every spare
output is static. The spare gates and the tie cells are marked dont_touch,
so that no repair step removes or resizes them. The spare flops are not,
since the clock tree builder must connect their clock pins. Each spare is
named ``spare_<group>_<kind>_<n>``, its tie cell ``spare_<group>_tie`` and a
flop ``spare_<group>_flop_<clock>``.

The groups are listed below. The elastic buffer control starts, stops and
re-arms its lane across two clocks (section 3.5), and the swap decides when
a pending set becomes active (section 5.3). The filter, tap window and
coefficient storage are datapath, where a fix would need more than a few
gates. At the top, the deskew controller, the register file, the AHB
handshake and the estimator's step control hold the sequencing that the host
sees.

==========  =============  ===========================================  ==============  =====
Level       Group          Unit, by instance name                       Flop clocks     Cells
==========  =============  ===========================================  ==============  =====
imc_lane    ``eb``         write and read control of the elastic        none            5
                           buffer with their pointer synchronizers
                           (``u_buffer.u_write``, ``u_buffer.u_read``,
                           ``u_buffer.u_sync_*_gray``)
imc_lane    ``coef_swap``  swap request, record flag and active bank    none            5
                           clock gate (``u_coef``)
imc_top     ``deskew``     deskew controller (``u_deskew``)             ``core_clk``    12
imc_top     ``regs``       register file (``u_regs``)                   ``core_clk``    12
imc_top     ``handshake``  AHB request handshake (``u_handshake``)      ``core_clk``,   13
                                                                        ``hclk``
imc_top     ``estimator``  estimator (``u_estimator``)                  ``core_clk``    12
==========  =============  ===========================================  ==============  =====

Each group holds the cells below.

=======================  ========  ========  ==============================================
Cell                     imc_lane  imc_top   Use in a fix
=======================  ========  ========  ==============================================
``INVx1_ASAP7_75t_R``    1         2         inversion of a term or of a select
``NAND2x1_ASAP7_75t_R``  1         2         two-input gating
``NOR2x1_ASAP7_75t_R``   1         2         two-input gating
``AOI21x1_ASAP7_75t_R``  1         1         and-or term in one stage
``OAI21x1_ASAP7_75t_R``  none      1         or-and term in one stage
``AO22x1_ASAP7_75t_R``   none      1         two-way select, with a spare inverter
``BUFx2_ASAP7_75t_L``    none      1         repeater or fanout split
``SDFHx1_ASAP7_75t_L``   none      1         one state bit, one flop for each clock
``TIELOx1_ASAP7_75t_R``  1         1         holds every input of the group
Area of a group, um2     0.379     1.283     1.648 for the handshake's two flops
=======================  ========  ========  ==============================================

Every kind is an x1 master that synthesis maps the control logic to, in the
flavour that the synthesized netlists use for it. The flow's dont-use list
bars the x1p and xp drives, the SDF and ICG masters and DFFHQx4 from
synthesis. The spare flop is the SDFHx1 that the flow's scan swap puts in
place of every flop. The kit has no two-way multiplexer, so an AO22x1 with a
spare inverter on its select takes that role. No TIEHIx1 is placed, because
a spare NAND2, NOR2 or inverter gives a constant 1 with its inputs low.

The partition routes at the top of its utilization band (54.47% on the
signed-off build, against less than 54.5%), so its groups carry four gates
and no flop, 0.758 um2 in all. A spare flop alone takes 0.365 um2. The first
trial, with the top's groups in the partition, came to 54.60% at the clock
tree stage against 54.39% without spares, since the spares moved their
neighbours in legalization and the tree and hold repair changed with them.
The partition's spares are therefore added after detailed placement with
every other cell held in place, which leaves its tree and repairs as they
are without spares. The top's groups take 5.50 um2, under 0.01% of its core.

A top spare flop is added for each clock that clocks the unit's flops,
before the clock tree is built. The tree builder therefore clocks it from a
leaf of the balanced tree like any other register of the top, not from the
root, so its arrival lies within the tree's skew of its neighbours. It lies on
that clock's scan chain like any other flop (section 11), and with D tied low
it holds 0 in ``func``. A block thus carries 10 spares in each partition and
49 at the top, 129 in all.

Release 1.2 made the change of section 5.5 in metal alone on release 1.1's
routed top, with five spares of the deskew group (record "Release 1.2:
acq_valid held until the first swap, in metal only", section 2). From
release 1.3 on that change is part of the RTL and the top is implemented
anew, so every spare of both levels is unused and tied low.


10 Clock trees and power grid
=============================

10.1 Clock trees
----------------

The core tree starts at the north-centre pin. Each ``rx_clk`` enters its
partition from the pin directly below and gets its own tree there. The hclk
tree serves the west end.

The core tree is built in four steps. The tree builder first builds the
register tree, after each clock gate whose registers span more than one
45 um tile has been cloned into every further tile, so that no gated leaf
runs far. The builder puts the partitions and the SRAMs on a macro tree of
their own, so the clock pins of the SRAMs' clock gates (section 10.2) are
taken off before the tree is built. Each gate is placed at its SRAM's clock
pin and then fed from the net that feeds the nearest leaf buffer of the
register tree, so that the gate takes the place of a leaf buffer and the
SRAM clock pin is a leaf like a register's.

The eight partition pins get a trunk of their own. A buffer below the pin
drives the drop to the channel above the partitions, where the pins are
split in halves by x down to pairs. A group of more than two pins gets one
driver for each half, both at the group's centre, so that every trunk net
runs in one direction only. The trunk's nets up to the pairs are routed
as wide wires (0.12 um on M4, 0.16 um on M6 and M7), which makes their
delay nearly independent of the layer that the router picks. The nets into
the partition pins and every M5 wire keep the default width, since a wide
M5 wire cannot join the narrow M5 pin of a partition. A flop more than
20 um from its leaf buffer is moved to the nearest leaf buffer under the
same clock root, where that is at most half as far, and a leaf buffer
whose flops lie within 40 um is moved to their centre.

The tree is then balanced on the parasitics of a first global route, since
the placement estimate put the top's flops up to 40 ps off their routed
arrivals. Every sink is counted, partitions at their pin's arrival plus
the view's insertion and SRAMs at their clock pin behind the gate, and
every branch whose sinks are early is delayed by buffers at the highest
point where the whole branch can take the delay, until each sink lies
within 25 ps of a buffer step below the latest. Setup and hold are repaired
after that. The ECO stage of the flow then repairs hold at FF on the routed
database to 5 ps, with hold buffers on the SRAM inputs where needed, and
can swap the flavour of clock buffers, a faster one for a late leaf and a
slower one for an early leaf, which keeps every wire.

The limits are listed below. Insertion and skew are measured flat across the
hierarchy at the leaves, which are the clock pins of the registers of both
levels and of the ten SRAMs. A clock gate's own clock pin is never counted,
because the tap that feeds an SRAM's gate is early by the gate's delay by
design. The implementation holds two of the limits to a tighter target of
its own, so that a late fix that moves one clock buffer still meets the
limit. The targets are judged by the project's clock tree check (skew, with
the arrival of each SRAM clock pin listed at SS and FF) and by the sign-off
configurations of both levels (clock slew).

===============  =======================  ====================================  ===============================
Clock            Insertion                Skew                                  Implementation target
===============  =======================  ====================================  ===============================
``core_clk``     under 600 ps             100 ps across the hierarchy,          85 ps across the hierarchy
                                          80 ps in a partition                  at SS and FF
``rx<n>_clk``    under 350 ps             80 ps                                 none
every clock      clock slew at TT 60 ps                                         clock slew at TT 55 ps
===============  =======================  ====================================  ===============================

Hold at FF at the top is held to an implementation target of +3 ps, a goal of
the top's sign-off configuration.

Every Gray pointer bus (a write and a read pointer per lane, 16 in all) must
arrive at its first synchronizer stage within 800 ps for each bit, with a
bit-to-bit spread under 250 ps.

10.2 Clock gates
----------------

Up to release 1.2 the core clock reached the ten SRAM clock pins in every
cycle, while the SRAMs are accessed only for loads, estimator steps and host
accesses, and of the two block SRAMs only the one being filled, which takes
four writes every D vectors. At the workload (the testbench's sustained
run) these clock pins took 26.9 mW of the top's 111.7 mW in release 1.2
(record "Power of release 1.2", power table). The top's power at that
workload is held to at most 90.0 mW, a goal of the top's sign-off
configuration.

Each SRAM wrapper (``sram_coef``, ``sram_block``) therefore clocks its macro
through a clock gate, ``u_clock_gate``. The gate's enable is the registered
access enable that also drives the macro's ``ce_in``, so the macro receives
a rising edge in exactly the cycles in which ``ce_in`` is 1 and works as an
ungated macro does. Its test input is tied low (section 11). In the
sustained workload run the rising edges at each SRAM clock pin must equal
the cycles with ``ce_in`` at 1. The project counts both for every SRAM, and
a gate whose enable is tied high must fail the count.

The wrapper holds the kit's smallest gate, ``ICGx1_ASAP7_75t_R``, which
gives about 228 ps of transition at TT into the SRAM clock pin's 0.025 pF.
The flow swaps every SRAM gate for the kit's strongest,
``ICGx8DC_ASAP7_75t_R``, whose transition into the pin alone is about 33 ps
at TT and 53 ps at SS by the kit's tables, against the clock slew target of
55 ps at TT and the macro's maximum transition of 0.227 ns at SS. The gate
is placed at the pin, so its output wire stays short, and it is fed from the
tree as section 10.1 gives. Its delay does not scale from SS to FF as the tree's
buffers do, so a tap matched at SS is early at FF, and the SRAM clock pins
are therefore measured at both corners.

The gates themselves are judged by the kit's clock-gating setup and hold
checks at their enable pins in sign-off timing. The SRAM inputs and the
gate enables are held to the top's hold target at FF and to setup at SS.

Three register groups of the top that load seldom at the workload are also
gated in the RTL, through the same wrapper, with ``scan_en`` on the test
input. Their flops take the synchronized core reset synchronously and need
a clock edge for it, so each gate's enable is its group's load or that
reset. Without the reset term, a core reset between two host writes would
leave ``CTRL`` as the host wrote it. The groups are listed below.

=================================  ==========================================  ==============================================
Gate                               Registers                                   Enable, besides the synchronized core reset
=================================  ==========================================  ==============================================
``u_regs.u_config_gate``           ``CTRL``, ``MARKER_PERIOD``,                host write of one of these registers
                                   ``SET_SELECT``, ``EST_CTRL``
``u_regs.u_offsets_gate``          ``OFFSET[0]`` to ``OFFSET[7]``              host write of an ``OFFSET[p]``, or the commit
                                                                               of an estimator step
``u_estimator.u_counters_gate``    ``EST_STATUS.STEPS`` and ``CANCELLED``      end of a completed or a cancelled step
=================================  ==========================================  ==============================================

Groups that load in most cycles at the workload stay ungated, among them the
deskew, broadcast and output registers. The partition is unchanged, since
its registers load in every cycle at the workload apart from the elastic
buffer's words and the coefficient bank, which it already gates.

The power of release 1.3 at the workload, by unit and by SRAM against release
1.2, is recorded from the release 1.3 build.

10.3 Power grid
---------------

The partition's grid has rails on M1 and M2 along the rows and straps on M5
(vertical) and M6 (horizontal) at a 5.4 um pitch, with its supply pins on M6. The top adds M7 straps, which are its supply pins and join the
partitions' M6 straps with vias. The static drop limit of 3% per rail is split
between the levels because their drops add.

==========  ===================  ===========================================
Level       Static drop          Power taken
==========  ===================  ===========================================
imc_lane    1.5%                 its own cells
imc_top     1.5%                 its cells, and each SRAM's Liberty power
                                 plus 3 mW
==========  ===================  ===========================================

Adding 3 mW to each SRAM's own power keeps every SRAM at 3 mW or more whatever
its activity or clock gating, which is stricter than 3 mW in total.


11 Design for test
==================

Scan is mux-D scan in mode ``shift``. Scan chains never mix clock domains, so
no lockup latches are needed. The chains and their ports are listed below.

=============================  ============  ==================  ======================
Chain                          Domain        Top ports           Partition ports
=============================  ============  ==================  ======================
``u_lane<n>`` chain 0          ``rx_clk``    bit 2n              bit 0
``u_lane<n>`` chain 1          ``core_clk``  bit 2n+1            bit 1
top chain 0                    ``core_clk``  bit 16              none
top chain 1                    ``core_clk``  bit 17              none
top chain 2                    ``hclk``      bit 18              none
=============================  ============  ==================  ======================

The scan ports are ``scan_in[18:0]``, ``scan_out[18:0]``, ``scan_en`` and
``test_mode`` at the top, and ``scan_in[1:0]``, ``scan_out[1:0]``, ``scan_en`` and
``test_mode`` at the partition. In the RTL every ``scan_out`` is tied to 0. The
flow replaces every flop by the kit's scan flop after the floorplan and
stitches the chains by place after global placement, and the top wires the
partition's scan pins through. A chain can end across the die from its
``scan_out`` pin, so the pin is driven by a buffer beside it, fed by a
buffer beside the last flop.

The kit's scan flop has only an inverted output, so a chain passes QN to the
next scan input and the data inverts at every stage. The tester's patterns
must allow for it. A synchronizer's first stage is always followed on its chain
by the flop that it feeds, so that no chain ends on a first stage.

``test_mode`` bypasses every reset synchronizer, so the reset ports control the
synchronized resets directly and are held released during shift. ``scan_en``
drives the SE pin of every clock gate in front of flops, so every gated flop
shifts. The SE pins of the ten SRAM clock gates are tied low, and scan
insertion keeps them low. In shift an SRAM is therefore clocked whenever the
scan flop that holds its access enable holds 1, and those are the only
cycles in which the macro acted before it had a gate. An SE on ``scan_en``
would add edges that change nothing in the SRAM and a term that no
functional test reaches. The first two stages of each reset synchronizer
carry an asynchronous clear, have no scan twin in the kit and are not on a
chain. The two retiming stages behind
them have no clear and are on the chains like any other flop. The bypass by
``test_mode`` keeps the logic behind them controllable.


12 Further rules
================

The rules below fix behaviour that the sections above leave open. Each one is
what the RTL does and what the reference model and the testbench expect.

==============================================  ===================================================================
Case                                            Behaviour
==============================================  ===================================================================
Load beat and swap at the same edge             The active bank takes the shadow as it stood before that edge, and
                                                the beat goes to the shadow only.
Beat index 3 at 6 taps, beat indices 5 to 7     Ignored by the bank.
Coefficient banks at power-up                   No reset. The host loads and swaps a set before the first record.
``COEF_CMD`` with LOAD and SWAP_NOW             The load runs first, and the swap follows once the set is pending.
One swap in flight                              No new swap is requested from the decision up to the edge before
                                                the bank edge, so after a cancelled swap the next decision can
                                                come at F+4.
``EST_CTRL.DECIM`` outside 2 to 12              Stored as written and read back, used as the nearest limit.
``MARKER_PERIOD``                               Bit 0 reads 0. Values below 64 are stored and used as written.
``OFFSET[p]`` bits 31:16                        Read 0.
Lane error and ``LANE_ERR`` clear in one        The new error is set whatever the write clears.
cycle
Lane reset                                      Sets no ``LANE_ERR`` bit. ``lane_status[3]`` rises at the third
                                                core edge after the reset is asserted.
Core reset                                      Clears the registers, the deskew controller, swap control, the
                                                loader and the estimator with its counters. The SRAMs, the banks,
                                                the COEF staging register and both holding registers keep their
                                                contents.
COEF commit                                     Writes all 128 staged bits, whatever was staged before. The
                                                staging register is not cleared.
Elastic buffer overflow                         The overflowing word is dropped and the lane re-arms. A lane that
                                                is ready and not started and fills up counts as an overflow.
``rx_valid`` low                                A framing error only from the marker word on. While the lane
                                                searches for a marker it is ignored.
Framing error with no read margin left          The word that was not written is missing when the read needs it in
                                                the cycle in which the framing event arrives, so ``LANE_ERR`` shows
                                                underflow and framing together.
Lane errors during a re-arm                     Not reported once the write side has seen the lane's re-arm
                                                request, which takes two ``rx_clk`` edges. An error that it found
                                                before that is still reported.
``lane_marker`` and ``lane_sample``             ``lane_marker`` is 0 in every cycle without a sample load, and
                                                ``lane_sample`` holds its value. At the edge where a reset clears
                                                ``lane_valid`` the read register can still take a sample, with
                                                ``lane_marker`` at 0.
Misaligned lane                                 The misaligned vector still leaves with ``bcast_valid``, which
                                                drops from the next vector on.
``CTRL.ALIGN_EN`` cleared                       Every lane is re-armed and the deskew controller returns to
                                                idle, with no error recorded.
Completed block                                 No register tells which of the two block SRAMs completed last.
==============================================  ===================================================================


13 RTL freeze
=============

The RTL in ``rtl/`` was first frozen at commit ``826b608``, after both levels
had been routed to GDS and had run the whole sign-off once. That commit holds
the last changes that those runs and the second review of the plan called
for: the retimed reset synchronizers, the AHB transfers held after
``hresetn``, the realignment of all lanes at a stop, ``STATUS.SWAP_BUSY`` and
the registered AHB request. Releases 1.1 and 1.2 are built from that RTL, and
release 1.2 applies its change of section 5.5 to a copy of it.

The freeze was lifted for release 1.3, because the power table of the record
"Power of release 1.2" shows that a large share of the top's power is taken
at the SRAM clock pins, which the core clock reached in every cycle, and
only clock gates in the RTL can recover it (section 10.2). The RTL is frozen
again at commit ``cdb52db``, which holds release 1.2's change of section 5.5
in ``rtl/`` itself and adds the clock gates of section 10.2. From then on an
RTL change needs a reason from a report, a review or a failing test, and the
reason is recorded with the change.


14 Verification
===============

The self-checking testbench has twelve runs in sign-off, each named by its
test and given its own ``+seed``. The seed sets the sample stream and the phase
of ``hclk`` against ``core_clk``. The simulator's seed sets the testbench's
random choices of lanes, sets, skews and waits. Sign-off runs the RTL at
simulator seed 1 and reseeds the simulator for the netlists.

14.1 Exact estimator step
-------------------------

Run ``test=estimator`` predicts each step that it checks from the block that
the step used, read back through the block window, and from the active set,
with the rules of section 6.3. The block's first vector is the latest of the
last 40,000 output vectors from which all 64 pairs match, so the check takes
nothing from the seed. Two expectations of the first step rest on the stimulus
instead: every gain tap at 16384 plus or minus 2 and ``OFFSET[5]`` at -3, with
lane 2 at three times the gain of the others and lane 5 offset by 150 LSB.
Both signs are decided by about five standard deviations of the block's sums,
so a stream seed breaks them with a chance of a few in a million.

The run failed for most seeds until the three causes below were removed from
the testbench.

=================================================  =================================================================
Cause                                              Fault and testbench change
=================================================  =================================================================
``OFFSET`` write after the step's set is pending   The banks keep the stepped value and the register holds the
                                                   host's (interface, section 7), but the testbench took the
                                                   registers for the pending set. Every trial now loads the banks
                                                   again from the registers before its record ends.
New block after a cancelled step                   At ``DECIM`` 2 it could step again while the testbench read the
                                                   offsets. The estimator is now disabled from the cancellation
                                                   until the offsets have been read.
Block start with every phase alike                 A vector carries about ten bits, and pair 0 alone matched a
                                                   later vector. The start must now match in every pair.
=================================================  =================================================================

With these changes the run passes at ``+seed`` 1 to 32 with simulator seed 1,
and at ``+seed=8`` with simulator seeds 2 to 9, on the frozen RTL.

14.2 Framing error with no read margin left
-------------------------------------------

Run ``test=lane_errors`` restarts the lanes from equal skews and makes one lane
at a time later in steps of 0.5 ns from 3.25 ns, with a framing error after
each step, until the lane underflows. The read margin is zero over 1 ns of
skew, so one step lands there, and section 12 then requires underflow and
framing in ``LANE_ERR`` together. In the sign-off run (``+seed=9``) every lane
underflows first at 5.75 ns, with its framing error. A word written while
``rx_valid`` is low would leave the framing error alone.
