Sikasso-ACQ interface
=====================

This document specifies what you see at the ports and registers of ``acq``,
the Sikasso-ACQ burst acquisition engine. It is meant to be complete enough to
verify the block from. The algorithm behind the reports is given in the
specification, section Algorithm and section Detector.

The top module has one parameter, ``LANES``, which is 8 in the delivered block
and 4 in the smaller build. It changes only the sample throughput.

The block comes in three revisions with the same ports. The base revision runs
at 115.2 MHz and the 120 MHz revision of release 1.2 at 120 MHz. The energy
floor revision of release 1.3 runs at 120 MHz and adds the energy floor
register at 0x84. Where this document names no revision, all three behave
alike.

Ports
-----

.. table:: Ports

   =============  =====  ===  =====  ======  ================================================
   Port           Width  Dir  Edge   Clock   Function
   =============  =====  ===  =====  ======  ================================================
   ``clk``        1      in   west           core clock
   ``rst_n``      1      in   west   async   core reset, active low
   ``smp_valid``  1      in   west   clk     sample stream valid
   ``smp_ready``  1      out  west   clk     sample stream ready, driven straight from a flop
   ``smp_data``   10     in   west   clk     [9:8] tag, [7:4] I, [3:0] Q
   ``rpt_valid``  1      out  west   clk     report valid, driven straight from a flop
   ``rpt_ready``  1      in   west   clk     report ready
   ``rpt_data``   64     out  west   clk     report record, driven straight from flops
   ``tb_clk``     1      in   south          time base clock
   ``tb_rst_n``   1      in   south  async   time base reset, active low
   ``scan_en``    1      in   south          scan enable, 0 in functional operation
   ``test_mode``  1      in   south          test mode, 0 in functional operation
   ``scan_in``    8      in   south  both    scan chain inputs, chains 0 to 6 on ``clk``, 7 on ``tb_clk``
   ``scan_out``   8      out  south  both    scan chain outputs, tied low until the chains are stitched
   =============  =====  ===  =====  ======  ================================================

Clocks and port timing
----------------------

.. table:: Clocks

   ==========  =====================  ================  ==========
   Clock       Base revision          120 MHz revision  Shift mode
   ==========  =====================  ================  ==========
   ``clk``     8.6806 ns (115.2 MHz)  8.333 ns          40 ns
   ``tb_clk``  100 ns (10 MHz)        100 ns            40 ns
   ==========  =====================  ================  ==========

The energy floor revision runs at the clocks of the 120 MHz revision.

``tb_clk`` is asynchronous to ``clk``. Every signal port is timed against the
clock at the block's pin, so the clock's insertion delay comes out of each
budget. The budgets assume a ``sg13g2_buf_4`` driver and a 20 fF load on every
port.

.. table:: Port budgets, as a share of the clock period

   ==============  =====  =================  =================
   Ports           Mode   Input delay        Output delay
   ==============  =====  =================  =================
   ``smp_*``       func   0 to 65%           0 to 65%
   ``rpt_*``       func   0 to 45%           0 to 45%
   ``scan_in``     shift  0 to 40%
   ``scan_out``    shift                     0 to 40%
   ``scan_in``     func   40% of ``clk``
   ``scan_out``    func                      40% of ``clk``
   ==============  =====  =================  =================

Sample stream
-------------

A transfer happens on a rising ``clk`` edge where ``smp_valid`` and
``smp_ready`` are both 1. The block acts only on transfers, so the source may
drop ``smp_valid`` or change ``smp_data`` between them. ``smp_ready`` comes
from a two-entry skid buffer. It falls when the buffer is full, which happens
while the engine is busy with a frame, while the report queue holds back the
next frame, and in reset.

.. table:: Tags

   ========  =================================================  =========================
   Tag       Word                                               Payload ``smp_data[7:0]``
   ========  =================================================  =========================
   00        live sample                                        I in [7:4], Q in [3:0]
   01        replayed sample                                    I in [7:4], Q in [3:0]
   10        first word of a configuration packet               register address
   11        further configuration word                         data byte
   ========  =================================================  =========================

I and Q are 4-bit two's complement values. Every sample starts one frame. At
``LANES`` = 8 a sustained stream takes one sample every 16 cycles, and the
testbench reports this as ``FIGURE sample_cycles 16``. At ``LANES`` = 4 it
takes one every 32 cycles.

Each sample of a pass gets a stream index, from 0 at the first sample after a
restart. A restart is caused by a core reset, by a write to the code store or
the energy shift, by the restart command, by a write to the energy floor in
the energy floor revision, and by a sample whose tag differs from that of the
previous sample, which then becomes index 0 itself.
Configuration words between samples do not count as samples.

Configuration
-------------

A word with tag 10 sets the register address to its payload. Each word with
tag 11 writes its data byte to the current address and then increments the
address, wrapping from 0xFF to 0x00. The address is 0 after a core reset and
keeps its value between packets, so data words without a first word continue
where the last packet ended. A configuration word is taken only between
frames, so it waits at the head of the stream until no frame is issuing. No
register can be read back.

.. table:: Registers

   =========  ==============================================  ==========  ===========================
   Address    Register                                        Reset       Effect of a write
   =========  ==============================================  ==========  ===========================
   0x00-0x7F  code store byte b, chip 8b + i in bit i         0x00        restarts the search
   0x80       energy shift in bits [3:0], bits [7:4] ignored  8           restarts the search
   0x81       rank in bits [2:0], bits [7:3] ignored          3           applies to frames started
                                                                          after the write
   0x82       scale, unsigned 4.4                             0x40 (4.0)  as for rank
   0x83       restart command, any data                       none        restarts the search
   0x84       energy floor F, energy floor revision only      0           restarts the search
   0x85-0xFF  reserved                                        none        ignored, no restart
   =========  ==============================================  ==========  ===========================

A chip bit of 0 stands for sign +1 and a 1 for sign -1. A packet that runs
across 0xFF wraps into the code store and restarts the search there.

In the energy floor revision an unsaturated start time is reported only if
its largest bin sum P is at least 16 F, in addition to the threshold and peak
pick of the specification, section Detector. F = 1 to 255 asks for 16 to
4,080 in steps of 16, and F = 0 gives the reports of release 1.2. A
saturated start time passes whatever F holds. Every start time decided in a
pass is judged with one floor, because a write to 0x84 restarts the search.
In the base revision and the 120 MHz revision of release 1.2, 0x84 is
reserved, and a write to it is ignored and does not restart the search.

Reports
-------

.. table:: Report record

   =======  ==================================================================================
   Bits     Field
   =======  ==================================================================================
   [63]     stamp valid, 0 while the time base is in reset or settling
   [62]     stream of the pass, 0 live and 1 replayed
   [61:59]  Doppler bin
   [58:43]  largest bin energy, 65,535 when saturated
   [42:27]  start time, the low 16 bits of the stream index
   [26:0]   time base count in 10 MHz ticks when the record enters the queue, 0 when [63] is 0
   =======  ==================================================================================

A transfer happens on a rising ``clk`` edge where ``rpt_valid`` and
``rpt_ready`` are both 1. Once ``rpt_valid`` is 1 it stays 1, and
``rpt_data`` holds its value, until the transfer, unless ``rst_n`` is
asserted. The sink may hold ``rpt_ready`` low for as long as it needs.

The report queue holds 8 records, the output register included. A frame
starts only if the records queued plus the frames started and not yet decided
number fewer than 8. Each frame gives at most one record, so no record is ever
dropped. Records leave in the order in which they were decided, which within a
pass is increasing start time. A pass of B samples reports unsaturated start
times 0 to B - 2,050 and saturated runs up to B - 2,049. The specification,
section Passes and restarts, gives the overlap and the acceptance window that
a canceller needs between passes.

Time base and stamps
--------------------

The time base counts ``tb_clk`` edges in 27 bits from 0 after ``tb_rst_n`` is
released and wraps after 2^27 ticks (13.4 s). A run flag rises with the first
increment after release. The count reaches the core through a 3-flop
synchronizer and the run flag through a 2-flop synchronizer. The stamp is the
binary count as seen in the core in the cycle when the record enters the
queue. A record that finds no record waiting behind the output register, while
the output register is empty or taken in that cycle, shows on ``rpt_data`` at
the ``clk`` edge that ends the cycle in which it enters the queue. The
synchronizer lags the time base by a few ``clk`` cycles, always
less than one ``tb_clk`` period, so a stamp is the count at entry or one less.
A stamp never exceeds the count at the edge where its record first shows on
``rpt_data``.

If ``clk`` stops while ``tb_clk`` runs, the synchronizer holds the last count
that it sampled. A record that enters the queue within 3 ``clk`` cycles after
``clk`` restarts carries the count from before the stop, and later records are
stamped correctly.

Stamp valid rises one ``clk`` cycle after the run flag as seen in the core and
falls together with it. A record that enters the
queue while it is 0 carries 0 in bits [63] and [26:0].

Resets
------

Both resets assert asynchronously and release through a two-flop
synchronizer on their own clock. With ``test_mode`` at 1 the synchronizers are
bypassed and reset comes straight from the pin. Then ``smp_ready`` rises at the
first ``clk`` edge after ``rst_n`` rises, and the time base counts from the
first ``tb_clk`` edge after ``tb_rst_n`` rises. The release times in the table
hold with ``test_mode`` at 0. Assert a reset away from an
edge of its clock. The clock must run during a reset, because the minimum
length is counted in its cycles.

.. table:: Resets

   ============  ================  ==================================================================
   Reset         Minimum low time  Effect alone
   ============  ================  ==================================================================
   ``rst_n``     4 ``clk`` cycles  Clears every ``clk`` register. Configuration returns to its reset
                                   values, the report queue empties, ``smp_ready`` and ``rpt_valid``
                                   go to 0 at the assertion, and the next sample is index 0 of a new
                                   pass. ``smp_ready`` rises no earlier than the third ``clk`` edge
                                   after ``rst_n`` rises. The time base keeps counting.
   ``tb_rst_n``  2 ``tb_clk``      Clears the count and the run flag. Stamps read invalid from at
                 cycles (200 ns)   most 3 ``clk`` cycles after the assertion until the third
                                   ``tb_clk`` edge after the release, plus at most 3 ``clk`` cycles.
                                   The core keeps running and reports keep flowing.
   ============  ================  ==================================================================

No port accepts a transfer while the logic behind it is in reset. The
specification, section Resets, explains why these lengths are enough.

Where requests meet
-------------------

.. table:: Outcomes where two requests meet on one resource

   =============================================  ==============================================================
   Requests                                       Outcome
   =============================================  ==============================================================
   a sample and a configuration word              The order of the stream decides. A configuration word is taken
                                                  between frames and applies to every sample after it.
   a configuration word and a full report queue   The word is taken once it reaches the head of the stream. Only
                                                  samples wait for room in the queue.
   a report and a full queue                      No report is dropped. The next frame waits, the skid buffer
                                                  fills and ``smp_ready`` falls until the sink takes a record.
   a restart and frames in flight                 Frames already started finish their slots and write back to
                                                  their own addresses. Start times of the old pass that are not
                                                  yet decided, the last two and any open saturated run, are
                                                  discarded. The new pass never reports start times below 0, so
                                                  the old sums that its early frames read are ignored.
   a restart command and a tag change             They give one restart. The next sample is index 0.
   ``rst_n`` and a transfer                       No port accepts a transfer in reset. A sample taken just
                                                  before the assertion is lost with its frame, and a record on
                                                  the port or in the queue is lost.
   the detection read and an accumulation read    They never meet. The detection read is in read slot 6 on a
                                                  group that no accumulation read uses in that slot.
   a bank read and a bank write                   They never meet on one address in one cycle.
   a code store write and a frame                 They never meet, because configuration is taken between
                                                  frames.
   a rank or scale write and decisions in flight  A start time is judged with the rank and scale in force when
                                                  the frame that finished it started. Start times finished
                                                  before the write keep the old values, even when their peak
                                                  pick is decided after it.
   an energy shift write and frames in flight     The write restarts the search, so no reported start time mixes
                                                  two shifts.
   an energy floor write and frames in flight     In the energy floor revision the write restarts the search.
                                                  Start times not yet decided are discarded, so every start time
                                                  decided in a pass is judged with one floor. In the other
                                                  revisions the write is ignored.
   ``tb_rst_n`` and a report                      A record keeps the stamp that it got when it entered the
                                                  queue, and the report handshake goes on. A record that enters
                                                  within 3 ``clk`` cycles of the assertion carries either a valid
                                                  stamp from before the reset or an invalid one, and the order
                                                  is free.
   ``rst_n`` and ``tb_rst_n``                     Each clears only its own domain, in any order. Stamps are
                                                  valid again once both releases have settled.
   =============================================  ==============================================================
