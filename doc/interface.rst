=====================
Gummite-IMC Interface
=====================

Ports, registers and host access of both levels, as seen from outside each
level. Formats, units and the rules behind them are given in the specification.


1 Top level ports
=================

The top ``imc_top`` has the ports below, grouped by interface. Inputs from the
lanes and the acquisition side are registered at the pin before any logic, and
every output comes straight from a flop. The clock column names the clock that
a port is timed against, and asynchronous inputs are marked as such.

1.1 Lane n (n = 0 to 7)
-----------------------

The lane pins of lane n are on the south edge, below partition n.

===================  =====  =====  ================  =========================================================
Port                 Dir.   Width  Clock             Description
===================  =====  =====  ================  =========================================================
``rx<n>_clk``        in     1      clock             Lane clock from the PHY, 500 MHz, unknown phase
``rx<n>_rst_n``      in     1      asynchronous      Lane reset, active low
``rx<n>_data``       in     24     ``rx<n>_clk``     Two samples, earlier in bits 11:0, later in bits 23:12
``rx<n>_marker``     in     1      ``rx<n>_clk``     The word's earlier sample is the marker sample
``rx<n>_valid``      in     1      ``rx<n>_clk``     Word present, 1 on every cycle once the PHY is locked
===================  =====  =====  ================  =========================================================

1.2 Core and acquisition
------------------------

The core clock, its reset and the acquisition interface are on the north
edge. The bits of lane p (``acq_data[16p+15:16p]`` and ``acq_overrange[p]``)
sit above the column of partition p, and the others at the centre.

=======================  =====  =====  ==============  =========================================================
Port                     Dir.   Width  Clock           Description
=======================  =====  =====  ==============  =========================================================
``core_clk``             in     1      clock           Core clock, 1.0 GHz, locked to the sample reference
``core_rst_n``           in     1      asynchronous    Core reset, active low
``acq_data``             out    128    ``core_clk``    Corrected vector, phase p in bits 16p+15:16p
``acq_overrange``        out    8      ``core_clk``    Bit p set when phase p saturated
``acq_valid``            out    1      ``core_clk``    ``acq_data`` holds a valid vector of a swapped set
``acq_record_active``    in     1      ``core_clk``    A record is being taken, coefficients must not change
=======================  =====  =====  ==============  =========================================================

1.3 AHB-Lite
------------

The AHB-Lite slave and its interrupt are on the west edge.

==================  =====  =====  ==============  =========================================================
Port                Dir.   Width  Clock           Description
==================  =====  =====  ==============  =========================================================
``hclk``            in     1      clock           Bus clock, 250 MHz
``hresetn``         in     1      asynchronous    Bus reset, active low
``hsel``            in     1      ``hclk``        Slave select
``haddr``           in     16     ``hclk``        Byte address
``htrans``          in     2      ``hclk``        Transfer type
``hwrite``          in     1      ``hclk``        Write
``hsize``           in     3      ``hclk``        Transfer size, only word (2) is legal
``hwdata``          in     32     ``hclk``        Write data
``hready``          in     1      ``hclk``        Previous transfer complete on the bus
``hrdata``          out    32     ``hclk``        Read data
``hreadyout``       out    1      ``hclk``        Slave ready
``hresp``           out    1      ``hclk``        0 OKAY, 1 ERROR
``irq``             out    1      ``hclk``        Lane error interrupt, level, active high
==================  =====  =====  ==============  =========================================================

1.4 Test
--------

The test ports are used in mode ``shift`` only and are constants in ``func``.
The chains of partition n are on the south edge below it, and the top's own
chains on the west edge.

=================  =====  =====  ==============  ==========================================================
Port               Dir.   Width  Clock           Description
=================  =====  =====  ==============  ==========================================================
``scan_en``        in     1      static          Shift enable, also the SE pin of every register clock gate
``test_mode``      in     1      static          Bypasses every reset synchronizer
``scan_in``        in     19     chain's clock   Bit 2n lane n ``rx_clk`` chain, bit 2n+1 lane n core chain,
                                                 bits 16 and 17 top core chains, bit 18 top ``hclk`` chain
``scan_out``       out    19     chain's clock   Same order as ``scan_in``
=================  =====  =====  ==============  ==========================================================

1.5 Port budgets
----------------

The top's budgets are the specification's limits and are listed below. Every
input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF, in
both modes. At that load every output of either level must reach its pin with
a transition of at most 320 ps, the data transition limit of the kit's cells.

=================================================  ======  ===============  ========================================
Ports                                              Mode    Budget           Reference
=================================================  ======  ===============  ========================================
``rx<n>_data``, ``rx<n>_marker``, ``rx<n>_valid``  func    input 0.8 ns     ``rx<n>_clk``
``acq_data``, ``acq_overrange``, ``acq_valid``     func    output 0.65 ns   mean clock arrival at the registers
``acq_record_active``                              func    input 0.65 ns    mean clock arrival at the registers
AHB inputs and outputs, ``irq``                    func    2.0 ns           ``hclk``
every port                                         shift   4.0 ns           the shift clock of the chain
=================================================  ======  ===============  ========================================


2 Partition ports
=================

The partition ``imc_lane`` has the ports below. The lane and scan pins are on
its south edge, all others on its north edge. Every north-edge port is timed
against ``core_clk``, and ``lane_index`` is tied at the top to n for
``u_lane<n>``. Every input is registered at its pin before any logic, and every
output comes straight from a flop.

==================  =====  =====  ============  =====  ============================================================
Port                Dir.   Width  Clock         Edge   Description
==================  =====  =====  ============  =====  ============================================================
``rx_clk``          in     1      clock         south  Lane clock
``rx_rst_n``        in     1      async.        south  Lane reset, synchronized into both domains
``rx_data``         in     24     ``rx_clk``    south  Two samples
``rx_marker``       in     1      ``rx_clk``    south  Marker word
``rx_valid``        in     1      ``rx_clk``    south  Word present
``scan_en``         in     1      static        south  Shift enable
``test_mode``       in     1      static        south  Reset synchronizer bypass
``scan_in``         in     2      chain's       south  Bit 0 ``rx_clk`` chain, bit 1 ``core_clk`` chain
``scan_out``        out    2      chain's       south  Same order
``core_clk``        in     1      clock         north  Core clock
``core_rst_n``      in     1      async.        north  Core reset, synchronized into both domains
``lane_index``      in     3      static        north  Phase of this partition
``lane_sample``     out    12     core          north  Sample in the elastic buffer read register
``lane_marker``     out    1      core          north  ``lane_sample`` is the marker sample
``lane_valid``      out    1      core          north  Lane running, one sample per cycle
``lane_ready``      out    1      core          north  Marker word written and visible, not running
``lane_status``     out    4      core          north  Bit 0 overflow, 1 underflow, 2 framing (one-cycle events),
                                                       3 in reset (level)
``eb_start``        in     1      core          north  One-cycle pulse, start reading at the marker word
``eb_rearm``        in     1      core          north  One-cycle pulse, stop and drop words until the next marker
``bcast_data``      in     96     core          north  Aligned vector, lane n in bits 12n+11:12n
``bcast_valid``     in     1      core          north  ``bcast_data`` valid
``coef_data``       in     32     core          north  Load beat
``coef_index``      in     3      core          north  Beat number, 0 to TAPS/2-1 taps, 4 offset
``coef_valid``      in     1      core          north  Beat present
``coef_swap``       in     1      core          north  One-cycle swap request
``record_active``   in     1      core          north  Record-active, same register depth as ``coef_swap``
``out_data``        out    16     core          north  Corrected sample of phase ``lane_index``
``out_overrange``   out    1      core          north  ``out_data`` saturated
``out_valid``       out    1      core          north  ``out_data`` valid
==================  =====  =====  ============  =====  ============================================================

While either of its resets is asserted, ``lane_valid``, ``lane_ready``,
``lane_status`` bits 0 to 2 and ``out_valid`` are 0 and ``lane_status[3]`` is 1.
The coefficient bank and its port registers take only ``core_rst_n``.

Every north input is registered at the pin. An ``eb_start`` that the pin
register takes at edge t loads the marker sample at edge t+1, where
``lane_valid`` rises and ``lane_ready`` falls. An ``eb_rearm`` taken at edge t
clears ``lane_valid`` at edge t+1. A ``coef_swap`` taken at edge s with
``record_active`` at 0 loads the active bank at edge s+1, and a beat taken at
edge s is in the shadow at s+1.

2.1 Partition port budgets
--------------------------

The partition's budgets are the project's own. They are derived from the top's
paths that end or start at each pin, which hold the top's launching or
capturing register, the buffered wire across the top (up to about 300 um for the
broadcast and the start and swap fan-out) and the clock arrival at the
partition's pin. Each budget is the part of the path that lies outside the
partition, counted from the mean ``core_clk`` arrival (``rx_clk`` for the lane
pins), with a minimum of 0. The part that the top needs is formed from a
clock-to-output delay of 105 ps, 240 ps for 300 um of M5 with ``BUFx8``
repeaters, a register setup of 23 ps and 100 ps of clock skew across the
hierarchy. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
loaded with 10 fF. The budgets and their derivation are listed below.

====================================================  ======  ========  ==============================================
Ports                                                 Mode    Budget    Top's part
====================================================  ======  ========  ==============================================
``eb_start``, ``eb_rearm``, ``bcast_data``,           func    in 650    105 + 240 + 100 = 445, the rest is margin
``bcast_valid``, ``coef_*``, ``record_active``
``lane_sample``, ``lane_marker``, ``lane_valid``,     func    out 550   240 + 23 + 100 = 363 and one logic level
``lane_ready``, ``lane_status``                                         in the deskew controller
``out_data``, ``out_overrange``, ``out_valid``        func    out 500   138 (short wire) + 23 + 100 = 261
``rx_data``, ``rx_marker``, ``rx_valid``              func    in 850    the top's 800 and 51 for its port buffer,
                                                                        against ``rx_clk``
``core_rst_n``, ``rx_rst_n``                          func    max 500   inside the partition, 1000 from the top's
                                                                        synchronizer, no hold check
``lane_index``                                        func    max 1000  static, no hold check
scan ports                                            shift   4050      the top's 4000 and the wire. A false path in
                                                                        ``func``
====================================================  ======  ========  ==============================================

All figures are in ps. Inside the partition, every crossing is bounded at
1000 ps and every Gray pointer bit at 800 ps. The SRAM macros have only a
typical view, so the top adds a 10% cell-delay derate to them. These budgets
are estimates until the top's placed wire delays confirm them, and they must be
checked again whenever the top's floorplan moves.


3 Register map
==============

The AHB-Lite slave decodes the 16-bit byte address as listed below. Every
register except ``ID`` lives in the core domain and is reached through the
request and acknowledge crossing. Reads of reserved bits return 0 and writes
to them have no effect.

========  ==================  ======  ======================================================
Offset    Name                Access  Content
========  ==================  ======  ======================================================
0x0000    ``ID``              RO      Identification, 0x494D4301
0x0004    ``CTRL``            RW      Enables
0x0008    ``STATUS``          RO      Alignment, pending set, estimator, swap
0x000C    ``LANE_ERR``        RW1C    Sticky lane errors
0x0010    ``MARKER_PERIOD``   RW      Marker period in vectors
0x0014    ``SET_SELECT``      RW      Coefficient set address
0x0018    ``COEF_CMD``        WO      Load and swap commands, reads 0
0x001C    ``EST_CTRL``        RW      Estimator settings
0x0020    ``EST_STATUS``      RO      Estimator counters
0x0040    ``OFFSET[p]``       RW      Offset of phase p at 0x0040 + 4p, p = 0 to 7
0x4000    BLOCK window        RO      Block SRAMs, section 5
0x8000    COEF window         RW      Coefficient SRAMs, section 4
========  ==================  ======  ======================================================

The fields of each register follow. The reset value is the one taken on
``core_rst_n``.

========================  ======  ======  =======  ===============================================================
Register and field        Bits    Access  Reset    Effect
========================  ======  ======  =======  ===============================================================
``CTRL.ALIGN_EN``         0       RW      0        Deskew controller may start the lanes
``CTRL.EST_EN``           1       RW      0        Estimator captures blocks and steps
``CTRL.IRQ_EN``           2       RW      0        ``irq`` follows ``LANE_ERR``
``STATUS.ALIGNED``        0       RO      0        Deskew running with all eight lanes
``STATUS.PENDING``        1       RO      0        A loaded set waits for its swap
``STATUS.EST_BUSY``       2       RO      0        Estimator between a completed block and the swap of its step,
                                                   or the start of its load if ``EST_EN`` is cleared
``STATUS.SWAP_BUSY``      3       RO      0        A swap is requested, a set is pending, or a swapped set has not
                                                   yet reached ``acq_data``
``STATUS`` running mask   15:8    RO      0        Bit n, lane n is running (``lane_valid``)
``STATUS`` ready mask     23:16   RO      0        Bit n, lane n is ready and not running
``LANE_ERR`` overflow     7:0     RW1C    0        Bit n, lane n overflowed
``LANE_ERR`` underflow    15:8    RW1C    0        Bit n, lane n underflowed
``LANE_ERR`` framing      23:16   RW1C    0        Bit n, lane n framing error
``LANE_ERR`` misaligned   31:24   RW1C    0        Bit n, lane n marker differed from the prediction
``MARKER_PERIOD``         15:0    RW      64       Vectors between markers, bit 0 reads 0. The host must write
                                                   64 to 65534, and only while ``ALIGN_EN`` is 0
``SET_SELECT``            7:0     RW      0        Set address {range, bandwidth, temperature} for load and step
``COEF_CMD.LOAD``         0       WO      0        Write 1 to load the selected set into every shadow bank
``COEF_CMD.SWAP_NOW``     1       WO      0        Write 1 to swap the next pending set as soon as
                                                   record-active is low. Stays requested until a swap
``EST_CTRL.DECIM``        3:0     RW      4        Decimation 2^DECIM. Stored as written, used between 2 and 12
``EST_CTRL.OFF_STEP``     11:8    RW      1        Offset step, output LSBs
``EST_CTRL.GAIN_STEP``    19:16   RW      1        Gain tap step, coefficient LSBs
``EST_CTRL.TIME_STEP``    27:24   RW      1        Timing tap step, coefficient LSBs
``EST_STATUS.STEPS``      15:0    RO      0        Completed steps, wraps
``EST_STATUS.CANCELLED``  31:16   RO      0        Steps cancelled by the host, wraps
``OFFSET[p]``             15:0    RW      0        Signed offset of phase p, output LSBs
========================  ======  ======  =======  ===============================================================

Both ``COEF_CMD`` bits may be set in one write, and the load then runs first.

``STATUS.SWAP_BUSY`` rises at the first core edge after a ``COEF_CMD`` write
with ``SWAP_NOW`` reaches the register file, and whenever a set becomes
pending. It stays 1 while ``SWAP_NOW`` is requested or a set is pending, and it
falls at the fifth core edge after the banks take the set, the edge at which
``acq_data`` launches the first word filtered with it (F+9 in section 5.4 of
the specification, where ``STATUS.PENDING`` falls at F+4). A swap cancelled by
a record keeps the bit at 1, since the set stays pending. A load that has not
yet made its set pending leaves the bit as it is.

A record that ``acq_record_active`` opens after ``SWAP_BUSY`` reads 0 holds
only words of the active set. The host brings up or changes a set in the
following order, with no record running:

1. write the set through the COEF window, select it in ``SET_SELECT`` and
   write ``OFFSET[p]``,
2. write ``COEF_CMD`` with ``LOAD`` and ``SWAP_NOW`` (3), or the two bits in
   two writes in that order,
3. read ``STATUS`` until ``SWAP_BUSY`` is 0,
4. arm the next record.

The coefficient banks have no reset. From power-up until the first swap,
``acq_data`` and ``acq_overrange`` carry words filtered with an unknown set,
and after a core reset with the set that was active before it. ``acq_valid``
is unknown from power-up until the first core reset. It is 0 from every core
reset until the first swap that the banks apply, and rises with the first
word of the new set, at the edge where ``SWAP_BUSY`` falls (specification,
section 5.5), so after a core reset these words do not carry it. A swap
cancelled by a record does not count, and a host reset alone leaves the flag
as it is. ``SWAP_BUSY`` is 0 after a core reset although no set has been
swapped, so the order above is needed at every bring-up. The block behaves
so from release 1.2 on. In release 1.1 ``acq_valid`` follows the alignment
alone, and these words carry it although they must not be used.

The estimator samples the registered ``acq_valid``, so it captures nothing
after a core reset until the first applied swap. The host starts it by the
order above, with a set of its own. A ``SWAP_NOW`` written with
``CTRL.EST_EN`` set and no load waits for an estimator set that never comes,
with ``SWAP_BUSY`` at 1, until the host loads one. The estimator's sets are
swapped at record ends, and ``SWAP_BUSY`` is 1 while one of them is pending.

``irq`` is ``CTRL.IRQ_EN`` and any ``LANE_ERR`` bit set, registered in the core
domain and synchronized into the hclk domain as a level, so it follows
``LANE_ERR`` within one core cycle and two ``hclk`` edges. A lane error that
arrives in the cycle of a ``LANE_ERR`` write stays set whatever the write
clears.


4 Coefficient window
====================

The COEF window at 0x8000 reaches every entry of the eight coefficient SRAMs.
The address fields are listed below.

=============  ==========================================
``haddr``      Field
=============  ==========================================
15             1, selects the window
14:12          phase p, the SRAM
11:4           set address
3:2            32-bit word w of the 128-bit entry, w0 = bits 31:0
=============  ==========================================

Writes are staged in one 128-bit staging register common to all phases. A
write of words 0 to 2 only stages. A write of word 3 commits the staged words
and its own data to SRAM p at the set address of that write. The host must
therefore write words 0 to 3 of one entry in order, with no other COEF write in
between.

A read of word 0 reads the whole entry into a holding register and returns bits
31:0. Reads of words 1 to 3 return the holding register, which keeps the entry
read by the last word-0 read whatever their own address, so an entry is never
returned torn.


5 Block window
==============

The BLOCK window at 0x4000 to 0x4FFF reads the two block SRAMs. It is
read-only, and a write ends with ERROR. The address fields are listed below.

=============  ==========================================
``haddr``      Field
=============  ==========================================
15:12          0100, selects the window
11             block b
10:3           word address (pair x 4 + word, section 6.1
               of the specification)
2              half, 0 = bits 31:0
=============  ==========================================

A read of half 0 reads the 64-bit word into a holding register and returns its
lower half. A read of half 1 returns the upper half of the holding register,
whatever its own address. The decimator fills the two blocks in turn, and no
register shows which block was completed last.


6 AHB-Lite behaviour
====================

Only word accesses are supported (``hsize`` = 2 and ``haddr[1:0]`` = 0).
NONSEQ and SEQ transfers are served alike, and IDLE and BUSY get a zero-wait
OKAY with no effect. The following accesses end with the two-cycle ERROR
response, after one wait state, and have no effect:

* any other size or alignment,
* an unmapped address (0x0024 to 0x003C, 0x0060 to 0x3FFF, 0x5000 to 0x7FFF),
* a write to ``ID``, ``STATUS``, ``EST_STATUS`` or the BLOCK window,
* an access to a core-side address while the core is in reset, and one that
  was waiting for the core when the core reset came.

``ID`` is answered in the hclk domain. Every other access crosses to the core by
a request and acknowledge handshake, and ``hreadyout`` is low until the answer
is back. The wait states of each access are listed below, with no other access
in flight. The figures are for ``hclk`` at 4.0 ns, and a slower ``hclk`` gives
at most these. An access can take one wait state more where an edge of the
other clock meets its request or its answer.

=============================================  ================================================
Access                                         Wait states (``hclk`` cycles)
=============================================  ================================================
``ID`` read                                    1
Register read or write, COEF write,            4
COEF read of words 1 to 3, BLOCK read of
half 1
COEF read of word 0                            5
BLOCK read of half 0                           6, more while the decimator writes the same
                                               block
Refused access                                 1, then the two-cycle ERROR
=============================================  ================================================

The slave takes one transfer at a time, and the next address phase is held by
``hreadyout`` until the previous data phase ends.

From release 1.3 on every SRAM is clocked only in the cycles in which it is
accessed (specification, section 10.2). This is not seen at any port. The
wait states above, the contents of both windows and the outcomes of
section 7 are those of release 1.2, and no register controls or shows the
gating. It changes the block's power alone, which the integration notes
give from the release build.

Both resets reach the AHB slave through reset synchronizers (section 2.3 of
the specification). Each synchronized reset falls at the second ``hclk`` edge
after its port falls and rises at the fourth edge after its port rises. The
slave performs every transfer whose address phase is sampled while
``hresetn`` is high, unless ``hresetn`` falls again before it is done, and no
transfer is answered OKAY without being performed. The cases at a reset are
as follows.

* The address phase registers have no reset and sample at every ``hclk`` edge
  with ``hready`` high, also while the slave is in reset.
* The slave is cleared at the third ``hclk`` edge after ``hresetn`` falls. From
  then until ``hresetn`` rises, ``hreadyout`` is high and ``hresp`` OKAY,
  except in the held and power-up cases below. A data phase that was running
  when ``hresetn`` fell may end at the first two edges, and the master, being
  in reset, ignores it. Masters drive IDLE while ``hresetn`` is low, so no
  transfer is presented then.
* A transfer whose address phase is sampled at the first to fourth ``hclk``
  edge after ``hresetn`` rises, while the slave's own reset is still asserted,
  is held with ``hreadyout`` low. It is decoded at the fifth edge and then
  served as usual, so a transfer sampled at edge k has 5 - k wait states more
  than the table above gives. A transfer sampled at the fifth edge or later is
  served at once. The host may therefore start at the first edge after the
  release.
* A held transfer that is still in reset at the fourth edge after its address
  phase can only belong to a new assertion of ``hresetn``. It is dropped, and
  ``hreadyout`` rises at that edge. In the first reset after power-up
  ``hreadyout`` is high from the fourth edge after the fall at the latest.
* ``hresetn`` clears the request crossing at both ends. An access that was
  waiting for the core when it fell is either done once or not at all, and is
  never repeated after the release. The register file keeps its values and
  finishes an access that it has begun, and the first access after the
  release waits until it has.
* While ``core_rst_n`` is low, an access to a core-side address ends with
  ERROR. An access that was waiting for the core when it fell ends with ERROR,
  whose first cycle starts at the third ``hclk`` edge after the fall at the
  latest, and it may or may not have taken effect. An access whose answer
  the ``hclk`` domain had already taken at an edge before the fall ends OKAY
  by the second ``hclk`` edge after the fall instead, and was performed. An
  access whose address phase is at the first to third ``hclk`` edge after
  ``core_rst_n`` rises also ends with ERROR and has no effect, and one at the
  fourth edge or later is served. ``ID`` is answered throughout.
* ``hresetn`` leaves the register file, the SRAMs and every core-side unit as
  they are, and ``core_rst_n`` leaves the AHB slave's own state as it is.


7 Collisions
============

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free. The step window is
the time from the estimator's read of the eight coefficient SRAMs to its write
of them and of the offsets, two core cycles unless host accesses delay it.

===============================================  ===================================================================
Requests                                         Outcome
===============================================  ===================================================================
Host commit to set ``SET_SELECT`` vs estimator   Inside the step window the step is cancelled. Nothing of it is
step                                             written, ``EST_STATUS.CANCELLED`` counts it and the estimator
                                                 starts a new block, with the first valid ``acq_data`` word launched
                                                 from the edge at which ``CANCELLED`` counts the step, once no set
                                                 is pending or loading. A commit before the window is read and
                                                 stepped with the rest of the entry. A commit after it replaces the
                                                 stepped entry.
Host commit to another set vs estimator step     No interaction. The SRAM serves the host first and the step waits
                                                 a cycle.
Host ``OFFSET[p]`` or ``SET_SELECT`` write vs    Inside the step window, including its write cycle, the step is
estimator step                                   cancelled and the host's value stands. After it, the host's value
                                                 replaces the stepped one.
Host commit to set ``SET_SELECT`` vs load        The load restarts from beat 0 and carries the committed word. A
                                                 commit after the set became pending reaches the banks only with
                                                 the next load.
Host ``OFFSET[p]`` or ``SET_SELECT`` write vs    The load restarts from beat 0 with the new value. A write after the
load                                             set became pending reaches the banks only with the next load.
Host COEF read vs estimator write or load        The word-0 read takes the whole entry in one SRAM access, before or
                                                 after the other access. The order is free.
Host COEF access vs estimator step               The host is served first. Between the step's read and its write a
                                                 host access only delays the pair by a cycle.
Estimator step vs load beats                     The step is served first and the beat waits.
Estimator step vs a load that runs               A step finishes by requesting a load, which restarts a running one
                                                 from beat 0.
Decimator write vs host BLOCK read               The write is served first and the read waits. A read of the block
                                                 being filled returns whatever the word holds. The order is free.
Estimator vs block SRAMs                         No conflict. The estimator takes its statistics from each pair as
                                                 it is captured and never reads the block SRAMs.
``COEF_CMD.LOAD`` while a load runs              The load restarts from beat 0.
``COEF_CMD.LOAD`` while a set is pending         The set is loaded again and stays pending. No swap is requested while
                                                 the load runs, and a record that ends meanwhile requests none.
``COEF_CMD.LOAD`` while a swap is in flight      The swap applies the set that was pending, and the new load
                                                 leaves its set pending after it.
``COEF_CMD.SWAP_NOW`` during a record            The swap waits until the captured record-active is low.
``COEF_CMD.SWAP_NOW`` with no set pending        The request stays, and the next set that becomes pending is
                                                 swapped as soon as the captured record-active is low.
Swap request vs record start                     A record sampled high one cycle after the fall cancels the swap at
                                                 every bank, and the set stays pending until the next record ends.
                                                 A record whose fall the capture flop samples at F+2 (a record of
                                                 one cycle) raises no request, and the set waits for the next
                                                 record end or ``SWAP_NOW``. A record that starts 2 to 9 cycles
                                                 after the fall breaks the minimum low time of the specification,
                                                 section 5.4.
Record start vs ``STATUS.SWAP_BUSY``             A record that the capture flop first samples high after the bit
                                                 has fallen holds only words of the active set. A record that
                                                 starts while it is 1 may open with old words, cancel the swap or
                                                 defer it to its own end, as the row above gives.
Swap or load vs lane reset                       The bank takes only the core reset, so a beat or swap that reaches
                                                 lane n while it is in reset still reaches phase n.
New lane error vs ``LANE_ERR`` write of 1        The error wins and the bit stays set.
Lanes ready before ``CTRL.ALIGN_EN`` rises       They are not started. They overflow and set their ``LANE_ERR``
                                                 overflow bits, and the host clears them after alignment.
``MARKER_PERIOD`` write while aligned            The prediction takes the new period at the next predicted marker,
                                                 and a lane whose marker does not follow is reported as misaligned, and all eight lanes realign (specification, section 3.5).
===============================================  ===================================================================
