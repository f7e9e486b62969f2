Sikasso-ACQ specification
=========================

Sikasso-ACQ (top module ``acq``) is the burst acquisition engine of the
gateway receiver die, in IHP SG13G2. Beacons send unsynchronized bursts
spread by one long code. The engine searches the first 1,024 chips of that
code at every half-chip start time, over eight Doppler bins, and sends one
64-bit report for each burst that it detects to the cancellation engine. The
base revision runs at 115.2 MHz. A second revision reaches 120 MHz by a timing
ECO on the routed base database, with the same outline, pins, macros and
power grid. The energy floor revision of release 1.3 adds one register, the
energy floor, to the 120 MHz revision by a change in metal alone on its spare
cells, and runs at 120 MHz too.

This document is the plan of the block. What is seen at the ports and
registers is specified, fully enough to verify from, in the interface
specification.

Data flow
---------

Samples enter on a 10-bit valid/ready stream from the west. A 128-sample
window register feeds eight correlator lanes (four in the 4-lane build), and
each lane correlates 16 samples with 8 chips from the code store. An 8-point
DFT over the lane partials gives eight Doppler bins. Their squared magnitudes,
shifted and saturated to 16 bits, accumulate noncoherently in 16 two-port
512 x 32 SRAM banks, which hold the sums of the 2,048 start times in flight.
When a start time has received all 16 segments, the detector applies an
order-statistic threshold to its bins and a peak pick over neighbouring start
times. A detection becomes a record, stamped from the gateway's time base and
queued for the report port.

.. table:: Units

   ==================  =========================================================
   Module              Function
   ==================  =========================================================
   ``acq_input``       skid buffer on the sample port, tags, restart detection
   ``acq_config``      configuration packet parser and control registers
   ``acq_code_store``  1,024 chip flops and the registered segment select
   ``acq_window``      128 x 8-bit window and the registered pair sums
   ``acq_lane``        one 8-chip partial correlation, I and Q
   ``acq_dft8``        pipelined 8-point DFT
   ``acq_energy``      squared magnitude, shift and saturation
   ``acq_sequencer``   frame slots, bank addresses, detection read, pass validity
   ``acq_street``      one word column of 4 banks with its read, add and write-back
   ``acq_bank``        wrapper of one ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   ``acq_detect``      rank selection, scale product, peak bin, peak pick
   ``acq_report``      record assembly and the 8-entry report queue
   ``acq_timebase``    27-bit Gray counter on ``tb_clk`` and its crossing into ``clk``
   ``acq_clock_gate``  wrapper of the ``sg13g2_slgcp_1`` clock gate
   ``acq_sync``        synchronizer
   ``acq_reset_sync``  reset synchronizer
   ==================  =========================================================

Algorithm
---------

Window and samples
~~~~~~~~~~~~~~~~~~

Each accepted sample gets a stream index n, counted from 0 at the start of a
pass. When sample n has just entered, window position j (0 to 127) holds sample
n - 127 + j, so position 127 is the newest. I(j) is the signed 4-bit value of
``smp_data[7:4]`` and Q(j) that of ``smp_data[3:0]``, both two's complement.

Code chip c (0 to 1,023) is stored as a bit, and its sign is +1 for a 0 bit
and -1 for a 1 bit. A start time t aligns chip c with samples t + 2c and
t + 2c + 1. Segment s (0 to 15) of a start time uses chips 64 s to 64 s + 63.

Frames and segments
~~~~~~~~~~~~~~~~~~~

Every accepted sample n starts one frame. In that frame the window holds
segment s of start time t = n - 127 - 128 s for every s, so one frame
processes 16 (start time, segment) pairs. Chip i of the segment (0 to 63) uses
window positions 2i and 2i + 1. A start time gets its segment 0 in the frame
of sample t + 127 and its segment 15 in the frame of sample t + 2,047, which
finishes it.

Lane partials
~~~~~~~~~~~~~

The window first forms 64 pair sums per component, I(2p) + I(2p + 1) and
Q(2p) + Q(2p + 1), each 6-bit signed. Partial k (0 to 7) of segment s is::

   pI[k] = sum over i = 0..7 of sign(chip 64s + 8k + i) * (I(16k + 2i) + I(16k + 2i + 1))
   pQ[k] = the same with Q

A partial lies in -128 to +128 and is held as 9-bit signed. At 8 lanes, lane k
computes partial k. At 4 lanes a segment takes two halves, and lane k computes
partial k in half 0 and partial k + 4 in half 1.

DFT
~~~

The 8-point DFT is radix-2 decimation in frequency on complex values
(re, im) = (pI, pQ). The two twiddles at 45 degrees use::

   r(v) = floor(v * 181 / 256)      (arithmetic shift right by 8 of v * 181)

The three stages are::

   Stage A, k = 0..3   a[k] = p[k] + p[k+4]      d[k] = p[k] - p[k+4]

   Stage B             e0 = d0
                       e1 = ( r(d1.re + d1.im), r(d1.im - d1.re) )     times (1 - j)/sqrt2
                       e2 = ( d2.im, -d2.re )                          times -j
                       e3 = ( r(d3.im - d3.re), r(-d3.re - d3.im) )    times (-1 - j)/sqrt2

   Stage C, u = a and u = e, each a 4-point DFT
                       c0 = u0 + u2    c1 = u1 + u3
                       g0 = u0 - u2    h = u1 - u3    g1 = ( h.im, -h.re )
                       Y0 = c0 + c1    Y2 = c0 - c1    Y1 = g0 + g1    Y3 = g0 - g1

   Bins                X[0] = Ya0  X[2] = Ya1  X[4] = Ya2  X[6] = Ya3
                       X[1] = Ye0  X[3] = Ye1  X[5] = Ye2  X[7] = Ye3

Note that r() rounds toward minus infinity, so r(-1) = -1. Every bin component
stays within -1,448 to +1,448 and is held as 12-bit signed.

Energy and accumulation
~~~~~~~~~~~~~~~~~~~~~~~

The energy of bin b in one segment is::

   E[b] = min(65535, (X[b].re^2 + X[b].im^2) >> shift)

where shift is the energy shift register (0 to 15). The squared magnitude
reaches 2^21 at full scale and needs 22 bits.

Each start time t and bin b has a 16-bit sum S. Segment 0 writes S = E without
reading the bank, which clears whatever the entry held before. Every later
segment writes S = min(65535, S + E).

.. table:: Value widths

   ===================  =================  ================
   Value                Width              Range
   ===================  =================  ================
   window entry (I, Q)  2 x 4 bits signed  -8 to +7
   pair sum             6 bits signed      -16 to +14
   lane partial         9 bits signed      -128 to +128
   DFT bin component    12 bits signed     -1,448 to +1,448
   squared magnitude    22 bits unsigned   0 to 2^21
   segment energy E     16 bits unsigned   0 to 65,535
   accumulated sum S    16 bits unsigned   0 to 65,535
   ===================  =================  ================

Frame schedule
--------------

Slots at 8 lanes
~~~~~~~~~~~~~~~~

A frame issues 16 slots in 16 cycles. Slot q (0 to 15) carries segment
s = 15 - q, so the frame works from the start time that it finishes down to
the one that it opens. Frames run back to back, and the next frame may start
in the cycle of slot 15, so a sustained stream takes one sample every 16
cycles. A frame, once started, runs all its slots without stalling.

Each slot passes the code store select (1 cycle), the lanes (1 cycle), the DFT
(3 cycles) and the energy unit (2 cycles), so its eight energies are ready
exactly 7 cycles after the slot is issued (``FRONT_LATENCY``). The window
shifts one cycle after a frame starts and the pair sums reload one cycle after
that, after slot 15 of the previous frame has used the old ones.

Bank mapping
~~~~~~~~~~~~

The banks are addressed from a frame index f that counts every frame since the
core reset. It uses 11 bits and a restart never resets it. The address index
of slot q in frame f is::

   a = (f + 1 + 128 q) mod 2048

which equals f - 2047 + 128 q, the start time of that slot counted on the frame
index instead of the stream index. Word column w (0 to 3) holds bins 2w in bits
[15:0] and 2w + 1 in bits [31:16], and lives in street w. Within the street the
group is g = a[8:7] and the 9-bit SRAM address is {a[10:9], a[6:0]}. The 16
banks are 4 streets by 4 groups, and the 4 words of one start time lie in 4
different banks at the same address.

Consecutive slots of one frame are 128 index values apart, so they fall in
consecutive groups, and every group is read once in 4 cycles.

Read, add and write-back
~~~~~~~~~~~~~~~~~~~~~~~~

The banks work on a read-slot timeline that lags the frame's issue by a fixed
delay, the front latency plus the street mouth registers. For read slot q,
every street does the following:

#. At edge r, port A of the slot's group samples the read address.
#. At edge r + 1, the read data is captured.
#. At edge r + 2, the saturated sum of the read data and the energy is registered.
#. At edge r + 3, the write data is registered.
#. At edge r + 4, port B writes the sum back to the same address.

The loop takes 4 cycles, within the limit of 5. Slot 15 carries
segment 0 and does not read. Its sum is the energy itself.

Detection read
~~~~~~~~~~~~~~

The start time finished by a frame is the one in its slot 0, at index f + 1.
Its last write-back lands in read slot 4. In read slot 6, port A of group
(f + 1)[8:7] reads index f + 1 in all 4 streets and delivers the 8 finished
sums to the detector. The accumulation read of slot 6 is on group
((f + 1)[8:7] + 2) mod 4, so the detection read never meets an accumulation
read.

.. table:: Slots at 8 lanes, frame f of stream sample n, g0 = (f + 1)[8:7]

   ====  =======  ==========  =============  ======  ===============================================
   Slot  Segment  Start time  Address index  Group   Bank activity in this read slot
   ====  =======  ==========  =============  ======  ===============================================
   0     15       n - 2047    f + 1          g0      read, finishes the start time
   1     14       n - 1919    f + 129        g0 + 1  read
   2     13       n - 1791    f + 257        g0 + 2  read
   3     12       n - 1663    f + 385        g0 + 3  read
   4     11       n - 1535    f + 513        g0      read, slot 0 writes back
   5     10       n - 1407    f + 641        g0 + 1  read, slot 1 writes back
   6     9        n - 1279    f + 769        g0 + 2  read, slot 2 writes back, detection read of
                                                     index f + 1 on g0
   7     8        n - 1151    f + 897        g0 + 3  read, slot 3 writes back
   8     7        n - 1023    f + 1025       g0      read, slot 4 writes back
   9     6        n - 895     f + 1153       g0 + 1  read, slot 5 writes back
   10    5        n - 767     f + 1281       g0 + 2  read, slot 6 writes back
   11    4        n - 639     f + 1409       g0 + 3  read, slot 7 writes back
   12    3        n - 511     f + 1537       g0      read, slot 8 writes back
   13    2        n - 383     f + 1665       g0 + 1  read, slot 9 writes back
   14    1        n - 255     f + 1793       g0 + 2  read, slot 10 writes back
   15    0        n - 127     f + 1921       g0 + 3  no read, slot 11 writes back
   ====  =======  ==========  =============  ======  ===============================================

Address indices are taken mod 2048 and groups mod 4. The write-backs of slots
12 to 15 land in read slots 0 to 3 of the next frame when frames run back to
back, and later when idle cycles separate the frames.

Within a frame a write and a read on one bank in the same cycle are 512 index
values apart, which is a different SRAM address. Across a frame boundary they
are 513, 385, 257 or 129 apart for 0 to 3 idle cycles, and with 4 or more idle
cycles they no longer share a cycle. No bank therefore sees a read and a write
to the same address in one cycle, and the SRAM needs no conflict handling.

Slots at 4 lanes
~~~~~~~~~~~~~~~~

At 4 lanes each slot takes two cycles, half 0 and half 1, so a frame takes 32
cycles and a sustained stream one sample every 32 cycles. The next frame may
start in the cycle of slot 15 half 1. The DFT holds the half-0 partials and
starts on the half-1 set, so each slot still yields one set of energies, 7
cycles after its half-1 cycle. The slot order, the address index and the group
of each slot are those of the table above. Bank reads happen in the cycle of
the second half. The 4-cycle loop then spans two slots, so slot q writes back
in read slot q + 2, on the group two away from the one read in that slot. The
detection read is again in read slot 6, on a group that no accumulation read
uses in that slot.

Detector
--------

Threshold
~~~~~~~~~

For a finished start time t with sums S[0] to S[7], the detector forms:

* P(t), the largest of the 8 sums.
* B(t), the lowest bin b with S[b] = P(t), so the lowest bin wins a tie.
* R(t), the (rank + 1)-th largest of the 8 sums, sorted in descending order
  with duplicates kept. Rank 0 selects the largest.
* sat(t), true when P(t) = 65,535.

The start time passes the threshold when sat(t) is true or when
16 P(t) > scale R(t), with scale an unsigned 4.4 fixed-point value and a
strict comparison. A saturated largest bin always passes, because clipping
flattens the bins and would otherwise defeat the rank threshold. The detector
uses the rank and scale in force when the frame that finishes t started.

In the energy floor revision an unsaturated start time must also reach the
energy floor, P(t) >= 16 F, where F is the floor register. A saturated start
time passes as before. The floor enters the threshold alone, so a start time
below it still counts with its P(t) as a neighbour in the peak pick. The
detector reads the floor straight from its register, with no copy per frame.
A write to the floor restarts the search, and the restart discards every
start time not yet decided, so every start time decided in a pass is judged
with one floor. With F = 0 the threshold is that of the other revisions.

Only start times t >= 0 of the current pass are detected. A start time below 0
holds sums from before the restart and counts as P = 0, not passing and not
saturated.

Peak pick
~~~~~~~~~

An unsaturated start time t is reported when it passes the threshold and::

   P(t) > P(t-1),  P(t) > P(t-2),  P(t) >= P(t+1),  P(t) >= P(t+2)

The decision is made when t + 2 finishes. The comparisons give ties to the
earlier start time. Start times 0 and 1 of a pass are decided with zero left
neighbours.

Saturated runs
~~~~~~~~~~~~~~

Consecutive saturated start times t1 to t2 form a run of length
L = t2 - t1 + 1. A run gives one report, at the middle start time::

   tm = t1 + floor((L - 1) / 2)

with bin B(tm) and energy 65,535. The run is decided when t2 + 1 finishes
unsaturated. A run that reaches L = 31 is closed at once, when t2 finishes,
with tm = t1 + 15, and the next saturated start time opens a new run. The
detector keeps the last 16 values of B for this. The middle rule matters
because a strong burst saturates its neighbours too, and the canceller cannot
correct a bias of one start time.

At most one report results from each frame. Reports of one pass leave in
increasing start time.

Choosing the energy shift
~~~~~~~~~~~~~~~~~~~~~~~~~

A burst of amplitude A on I and Q at zero Doppler gives ``|X|^2`` = 32,768 A^2 in
every segment, and a 16-segment sum of 16 floor(32,768 A^2 / 2^shift), which is
2^(19 - shift) A^2. A burst in another bin gives a little less. Choose the
smallest shift for which 2^(19 - shift) A^2 <= 32,768, that is
shift >= 4 + 2 log2(A), rounded up.

.. table:: Energy shift for the expected burst amplitude

   ===========  =====  ===================
   Amplitude A  Shift  Sum at zero Doppler
   ===========  =====  ===================
   1            4      32,768
   2            6      32,768
   3            8      18,432
   4            8      32,768
   ===========  =====  ===================

With this shift the expected burst fills at most half of the 16-bit range. A
burst up to just under twice that energy (3 dB) still does not saturate, and a
stronger one is caught by the saturation rule. A write to the energy shift
restarts the search, because a change in the middle of a pass would mix sums
at two weights within the start times in flight.

Choosing the energy floor
~~~~~~~~~~~~~~~~~~~~~~~~~

Where the energy shift is set for strong bursts and the channel is quiet, most
bin sums are 0. The ranked bin R(t) is then 0, any P(t) of 1 or more passes
the threshold, and the peak pick reports local peaks of noise with small
energies, below 16 at 0.5 LSB rms and shift 8 and at 0.3 LSB rms and shift 6.
Each such report takes a report queue entry, and a frame starts only while
the queue can take every report that the frames in flight may produce, so a
quiet antenna can fill the queue and hold back the sample stream. The
canceller also spends a demodulation attempt on each report.

The reference model over noise alone of 0.5 LSB rms at shift 8, with the
reset rank and scale, gives 153 reports in 4,001 start times with seed 1
(133 to 230 over seeds 1 to 2,000). At one start time per live sample that is
about 68,800 reports a second at the base revision's 1.8 Msps, and 71,700 at
the 1.875 Msps of the 120 MHz plan. The integration notes, section Energy
floor, give the figures for other noise levels and shifts.

The floor only has to clear these noise peaks, so keep it far below the
bursts that you must detect. At the shift that the rule above gives, a planned
burst at zero Doppler sums to more than 16,384 and at most 32,768. A burst in
another bin sums to less, and a weaker burst to less in proportion to its
energy. Set 16 F to about one sixteenth of the expected peak sum of the
weakest burst that must still be detected, which leaves 12 dB for the loss
between Doppler bins and for noise on the sum. For a burst at the planned
amplitude this allows F up to 64, and for one at a quarter of it F up to 4.

Over seeds 1 to 2,000 of the reference model's noise, F = 1 (16) removes
every noise report at 0.5 LSB rms and shift 8 and at 0.3 LSB rms and shift 6.
F = 4 (64) also removes those at 1.0 LSB rms and shift 8 and at 0.5 LSB rms
and shift 6. At 0.8 LSB rms and shift 6 a report of energy up to 115 passes
F = 4. The integration notes list each noise level and shift. A floor of 64
lies 24 dB below the smallest planned sum. Even the highest floor, 4,080 at
F = 255, lies just under one quarter of the smallest planned sum and one
eighth of the largest, so no setting of the floor stops a planned burst at
zero Doppler.

Configuration
-------------

Configuration words share the sample stream. A word with tag 10 sets the
register address to its payload. Each word with tag 11 writes its payload byte
to the current address and then increments the address, which wraps from 0xFF
to 0x00. The address is 0 after reset and keeps its value between packets.
Configuration words are taken only between frames, never while a frame is
issuing slots. No register can be read back.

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
   0x84       energy floor F, unsaturated P must reach 16 F   0           restarts the search
   0x85-0xFF  reserved                                        none        ignored
   =========  ==============================================  ==========  ===========================

Register 0x84 exists in the energy floor revision only. In the base revision
and in the 120 MHz revision of release 1.2 it is reserved, so a write to it is
ignored and does not restart the search.

Passes and restarts
-------------------

Restart
~~~~~~~

A pass is the stretch of samples between two restarts. After a restart, the
next sample taken is stream index 0 of a new pass. The search restarts on a
core reset, on a write to the code store or the energy shift, on the restart
command, and on a sample whose tag (live or replayed) differs from that of the
previous sample. In the last case that sample is index 0 of the new pass. In
the energy floor revision a write to the energy floor restarts it too, for
the same reason as the energy shift. The start times in flight belong to
frames that started under the old floor, and the restart discards those not
yet decided.

A restart clears neither the window nor the banks, and the frame index runs on.
Frames already issued finish their slots, and their write-backs land on their
own addresses, which a frame of the new pass cannot reach in the same cycle.
The new pass's early frames read sums of start times below 0, which are never
reported, and every start time t >= 0 is cleared by its own segment 0. A
restart discards every start time that is not yet decided, which is the last
two start times of the old pass and any open saturated run.

Coverage and overlap
~~~~~~~~~~~~~~~~~~~~

A pass of B samples (stream indices 0 to B - 1) finishes start times 0 to
B - 2,048. An unsaturated start time needs the two after it, so the pass can
report unsaturated start times 0 to B - 2,050. A saturated run needs only the
start time after it, so its report can reach B - 2,049. A pass judges a run in
full only if it holds the unsaturated start time before the run and the one
after it.

A canceller that must cover every start time overlaps consecutive passes by
2,079 samples, which is 2,048 plus the run cap of 31. From every pass but the
first, it accepts only reports with start time 16 or more, and from every pass
that another follows, only reports with start time B - 2,064 or less. Pass
k + 1 then begins at the sample that is start time B - 2,079 of pass k, and its
start time 16 is B - 2,063 of pass k, right after the last one that pass k
accepts.

With this rule every unsaturated start time and every saturated run of up to
31 start times is reported exactly once, at the start time that one pass over
the whole stream would give:

* A report that pass k accepts belongs to a run that ends by B - 2,049, so
  pass k decides it with the start time after the run.
* A report that pass k + 1 accepts belongs to a run that begins at its start
  time 1 or later, so the pass holds the run's first start time and the one
  before it. An unsaturated start time there has both left neighbours.
* A run that pass k cuts at its end is never reported by pass k, and pass
  k + 1 reports it at its start time 16 or later.
* A run that pass k + 1 cuts at its start is reported there at start time 15
  or less, which the canceller drops, and pass k reports it in full.

A run longer than 31 start times gives one report for every 31 of them. At a
seam the canceller keeps at least one report of such a run, and no two less
than 16 start times apart, but where pass k + 1 cuts the run at its start, the
reports after the seam can lie up to 15 start times away from those of one
pass.

Replays
~~~~~~~

At 8 lanes and 115.2 MHz the engine takes 7.2 Msps. The live stream is
1.8 Msps, 900 kcps at 2 samples per chip, so the engine is exactly 4 times
faster. The canceller buffers each block and sends the live pass and its
replays back to back at the full rate. Every pass holds B samples and
advances the stream by B - 2,079 new samples. Those arrive in
(B - 2,079) / 1.8 Msps, and in that time the engine takes 4 (B - 2,079)
samples. The live pass and R replays need (R + 1) B samples, so::

   R <= 3 - 8,316 / B

The restart command between two replays costs the engine 4 cycles, a quarter
of a sample, so two full replays need B of at least 8,317. For B = 32,768 this
gives R <= 2.75, so two full replays fit. At exactly 4 times the live rate no
block length allows three. The 120 MHz revision keeps the ratio (7.5 Msps
against 1.875 Msps) and the count.

.. table:: Replays per block

   ==============  ===============  ============
   Block length B  Replay budget R  Full replays
   ==============  ===============  ============
   4,158           1.00             1
   8,192           1.985            1
   8,317           2.00             2
   16,384          2.49             2
   32,768          2.75             2
   65,536          2.87             2
   ==============  ===============  ============

The start time field of a report holds the low 16 bits of the stream index,
so a pass longer than 65,536 samples repeats start time values, and the
canceller must extend them from the pass position.

Reports
-------

.. table:: Report record

   =======  ==================================================================================
   Bits     Field
   =======  ==================================================================================
   [63]     stamp valid, 0 while the time base is in reset or settling
   [62]     stream of the pass, 0 live and 1 replayed
   [61:59]  Doppler bin B
   [58:43]  largest bin energy P, 65,535 when saturated
   [42:27]  start time, the low 16 bits of the stream index
   [26:0]   time base count in 10 MHz ticks when the record enters the queue, 0 when [63] is 0
   =======  ==================================================================================

The report queue has 8 entries, the output register included. A frame starts
only if the reports queued plus the frames started and not yet decided number
fewer than 8. Each frame yields at most one report, so no report is ever
dropped, and a full queue stalls the sample stream through ``smp_ready``.
Reports leave in the order in which they were decided.

Time base
---------

The time base is a 27-bit Gray counter on ``tb_clk`` that counts up on every
``tb_clk`` edge while it runs, and wraps after 2^27 ticks (13.4 s). A run flag
rises with the first increment after ``tb_rst_n`` is released. The count
crosses into ``clk`` through 3-flop synchronizers and the run flag through
2-flop synchronizers, and the core converts the count from Gray to binary.
Because the run flag has one stage fewer, a count that ``tb_rst_n`` is
clearing, which changes many bits at once, never reaches the core while the
run flag still reads 1. Stamp valid rises one ``clk`` cycle after the run flag
as synchronized into ``clk``, so that the first valid stamp comes from a count
that has passed the whole synchronizer, and falls together with it. A record that enters the queue while it is 0 carries 0 in bits [63]
and [26:0].

Resets
------

Each clock domain has its own reset, with asynchronous assertion and a release
synchronized by ``acq_reset_sync`` (two flops) on its own clock. With
``test_mode`` at 1 both synchronizers are bypassed and reset comes straight
from the pin. The release times below hold with ``test_mode`` at 0.

.. table:: Resets

   ============  ================  ==================================================================
   Reset         Minimum low time  Effect alone
   ============  ================  ==================================================================
   ``rst_n``     4 ``clk`` cycles  Clears every ``clk`` register. Configuration returns to its reset
                                   values, the report queue empties, ``smp_ready`` and ``rpt_valid``
                                   go to 0, the frame index goes to 0 and a restart is pending. The
                                   time base keeps counting.
   ``tb_rst_n``  2 ``tb_clk``      Clears the count and the run flag. Stamps read invalid from at
                 cycles (200 ns)   most 3 ``clk`` cycles after the assertion until the third
                                   ``tb_clk`` edge after the release, plus at most 3 ``clk`` cycles.
                                   The core keeps running and reports keep flowing.
   ============  ================  ==================================================================

After ``rst_n`` rises, ``smp_ready`` rises no earlier than the third ``clk``
edge. The SRAM contents are not cleared, and need not be, since every start
time t >= 0 is cleared by its own segment 0.

Four ``clk`` cycles are enough for everything that ``rst_n`` must clear:

* Assertion needs no clock. Both synchronizer flops and every register clear
  at once, including those behind clock gates, which have their own
  asynchronous reset. The internal reset then stays low until the second
  ``clk`` edge after release, so every flop sees at least 5 cycles of reset,
  far more than the insertion delay of the reset tree.
* The valid bits of the 7-cycle front pipeline, the 4-cycle bank loop and the
  report queue clear with the rest. A bank write cut short by the assertion is
  harmless for the same reason as above.
* A clock gate latch takes its enable, now 0, during the next low phase of
  ``clk``, so every gated clock stops within one cycle and stays stopped
  through the release.
* The clock-side synchronizers of the time base (3 flops for the count, 2 for
  the run flag) refill within 3 cycles after release, while stamp valid reads
  0. No record can be enqueued that early.
* The handshakes see ``smp_ready`` and ``rpt_valid`` at 0 from the assertion
  on, for the whole pulse and for at least 3 edges after it.

Two ``tb_clk`` cycles are enough for everything that ``tb_rst_n`` must clear:

* Assertion clears the count, the run flag and both synchronizer flops on
  ``tb_clk`` without a clock.
* The cleared run flag reaches the core within 3 ``clk`` cycles and the
  cleared count within 4, both well inside the 200 ns pulse, which lasts 23
  ``clk`` cycles. The clock-side synchronizers therefore hold the cleared
  values before the release can take effect.
* After release the synchronizer needs 2 ``tb_clk`` edges and the first
  increment comes at the third, so the run flag rises only after the core has
  seen the cleared count.

Clock gating
------------

``acq_clock_gate`` wraps one ``sg13g2_slgcp_1`` (GATE from the enable, SCE from
``scan_en``). Gates serve the window (on ``window_shift``), the pair sums (the
cycle after a shift), the code store bytes (on ``code_write``), each front
pipeline stage (on its own valid bit), each bank's capture and write-data
registers and the report queue. Registers behind a gate have an asynchronous
reset and load on every gated edge.

Every enable comes from valid bits that travel with each segment through the
stages that the gate serves, never from whether a frame is running. The valid
bits sit in ungated registers. A bank's write-data register opens for the group
being written, which was read 4 cycles earlier, not for the group being read.
At the live rate a frame is followed by 48 idle cycles, and the tail of each
frame must still drain through the lanes, DFT, energy unit, streets and
detector. In shift mode ``scan_en`` opens every gate.

Floorplan
---------

Size
~~~~

At 8 lanes the block is estimated at about 6,700 flops and 25,000 logic
cells, about 0.7 mm^2 of standard cells. These cell figures are estimates
until trial synthesis measures them. The 16 macros take
16 x 685.49 x 219.77 um = 2.41 mm^2. At the 52% starting utilization the core
needs (2.41 + 0.7) / 0.52 = 5.98 mm^2, which at 1.6:1 is about 1,934 um by
3,094 um. The outline is planned at 1,940 um wide by 3,100 um tall
(6.01 mm^2, 1.598:1). The final die outline is set at RTL freeze from the
measured cell area.

Macro field
~~~~~~~~~~~

The macros are not rotated, because their VDD!, VDDARRAY! and VSS! pins run
upright on Metal4 and are crossed by the block's Metal5 straps. All their
signal pins lie on the south long edge in R0. The field sits in the north-east
corner, 2 columns by 8 rows. Two columns take 2 x 685.49 = 1,371 um of the 1,390
um between x = 550 um and x = 1,940 um. Eight rows take 1,758 um and 4 streets
of 128 um (32 cell rows of 3.78 um inside the halos) another 512 um, so the
field spans y = 809 um to y = 3,100 um.

The plan first gave each street about 60 um. The streets were then 66% full,
while the south band was 30% full, and global routing overflowed along them.
Doubling the streets left the south band 39% full.

The macros are paired across the 4 horizontal streets. The upper macro of each
pair is R0 and the lower one MX, so both face the street. Street w holds word
column w, its 4 groups, one group in each of its 4 macros. The street holds
its banks' capture flops, group multiplexer, adder and write-back registers,
under the pins that they serve, and one hold cell on every SRAM input that
they drive. Signal routes over the macros use Metal5, which runs east-west
along the streets.

Logic placement and pins
~~~~~~~~~~~~~~~~~~~~~~~~

The street mouths open west into a logic strip (x below 550 um) that carries
the energy bus and the detection read data, with the sequencer, detector and
report queue. The south band (y below 809 um) holds the input unit,
configuration, code store, window, lanes, DFT and energy unit, near the sample
port. The energy bus runs about 2.9 mm to the farthest street, about 1.2 ns,
and it and the detection read data are registered at the street mouths. Both
are feed-forward, so that latency only moves the read issue time. Outside the
macros the cells fill about 19% of 3.6 mm^2.

Placement regions hold each street's logic in its street, and the detector,
sequencer and report queue in the west strip, through global placement. They
are released before legalization, so that repair and clock buffers may sit
anywhere. Each street's energy register and its clock gate are moved to the
street's mouth before the placement repair, so that the energy bus climbs the
west strip and no bit of it crosses a bank.

The banks block Metal1 to Metal4, and the block's Metal5 runs east-west, so no
wire can cross the field from north to south. The placement repair buffers a
net along its Steiner tree, which ignores the banks. Before the repair, every
net that enters or leaves a street is therefore given a buffer at the street's
mouth, and every net between the south band and the core above it a buffer at
the foot of the west strip. The core reset, the scan enable and the
sequencer's controls reach the streets in this way.

.. table:: Pins by edge

   =====  ==========================================================================================
   Edge   Pins
   =====  ==========================================================================================
   west   sample port on the lower part, report port beside the detector, ``clk`` and ``rst_n``
          between them (80 pins)
   south  ``tb_clk``, ``tb_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, west of x
          = 1,000 um, beside ``acq_timebase`` (20 pins)
   =====  ==========================================================================================

Clocking
--------

Clock tree
~~~~~~~~~~

The ``clk`` tree is rooted at the west-edge pin. Each street's 8 SRAM clock
pins (A_CLK and B_CLK of its 4 macros) are tapped from the street's own branch
a few levels above its register leaves, so that they arrive about 0.8 ns before
the street's registers at the slow corner. The lead helps the read path, whose
clock to output is 6.62 ns at the slow corner, and part of the SRAM input hold.
A separate branch from the root to the far streets would run up to 3.4 mm,
about 1.8 ns, and push the registers' mean insertion to about 2.6 ns, which
breaks the sample port.

The SRAM DIN hold reaches 1.05 ns at the slow corner. With 5% OCV on both
branches the lead is worth only about 0.6 ns, so every street-driven SRAM input
gets one hold cell, about 900 cells in all, counted in the street area.
``tb_clk`` has a small tree in the south-west. The IHP fanout limit of 8
applies to every tree.

As built, the clock pin drives six zone taps, one for the south band, one for
the west strip and one for each street. The trunk from the pin to the taps
runs up the west strip, and each tap drives a tree of its own inside its zone,
so that no clock wire crosses a bank. The tree builder balances the registers
alone, with a buffer every 300 um. Since release 1.1 the trees below the taps
are built for power from ``sg13g2_buf_4`` branches and ``sg13g2_buf_2``
leaves without balancing loads. A buffer with 64 or more registers below it is
then sized to ``sg13g2_buf_8``, with 512 or more to ``sg13g2_buf_16``, and a
buffer that leaves a register's clock pin slow is stepped up. Each clock gate
with 8 registers or fewer drives them through one buffer. For each street, a
buffer at the mouth hangs on the trunk net beside the street's zone tap and
drives the west column's 4 SRAM clock pins and a second buffer between the
columns, which drives the east column's 4.

Port registers
~~~~~~~~~~~~~~

The sample port carries an input and output delay of 65% of the period,
measured against the clock at the block's pin. The 120 MHz revision keeps the
clock tree, so the budget is taken at 8.333 ns, where 35% of the period leaves
2.92 ns from the clock edge at the pin to ``smp_ready`` at the pin. The sample
and report port registers must therefore see their clock by 1.9 ns at the slow
corner, which leaves about 1.0 ns for clock to output and the port buffer.
Either the tree's mean insertion stays near 2 ns with the port registers within
500 ps of it, or the port registers take an early tap listed under
``[[timing.offset]]`` with its reason. The sample inputs need added hold delay
of about their registers' insertion delay. The report port carries 45% each
way, which leaves 55% of the period less the insertion.

The main tree's mean insertion came out at 2.5 to 2.8 ns, so the port
registers take the early tap. The 109 registers on the sample and report
ports, and the report output gate above 64 of them, hang on a small tree of
their own from a buffer beside the clock pin, and are listed under
``[[timing.offset]]``.

Scan
~~~~

Every flop is a scan flop, in 8 chains. Chains 0 to 6 are balanced on ``clk``
and chain 7 is on ``tb_clk``. In shift mode both clocks run at 25 MHz from the
tester, and the scan ports carry 40% of the 40 ns shift period. In functional
mode the SDC gives the scan ports 40% of the ``clk`` period, because scan
flops check setup on their scan input whatever ``scan_en`` holds. No chain ends
on the first stage of a synchronizer. The scan ports stand in the RTL, with
``scan_out`` tied low until stitching. Once the clock tree is built, each
chain is ordered again so that neighbours share a leaf buffer where placement
allows, since a link from an early branch into a later one needs hold delay
cells for the difference. The spare flops are on no chain. In the energy floor
revision the eight spare flops that hold the floor become functional flops on
links of chains 0 to 5 near their clusters, so that chains 0 to 6 stay within
one flop of each other.

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps
running east-west over the whole core, which cross each macro's Metal4 supply
pins, and TopMetal1 straps running north-south, which are the block's supply
pins. The block has no shape on TopMetal2, which belongs to the chip, and
VDDARRAY! joins VDD.

Static IR drop is held to 3% per rail at the slow corner, 32.4 mV of 1.08 V,
with the supplies fed only where the chip's TopMetal2 straps cross the
TopMetal1 pins. The grid is frozen for the 120 MHz revision, whose dynamic
current is 4.2% higher. A base grid at exactly 3% would read 3.13% there, so
the base is sized to 2.85% (30.8 mV), which reads 2.97% at 120 MHz, or it is
measured with the 120 MHz workload.

Decoupling
~~~~~~~~~~

Each region of the block, the south band, the west strip and each street,
holds its first-order supply droop to 10% of the supply, 108 mV at 1.08 V.
The droop is the charge that the region switches in one cycle at the slow
corner, divided by the capacitance of its decap cells. Each SRAM's charge
counts in the street that it faces. The slow corner is signed off at 1.08 V,
the kit's low supply, and the kit has no timing views below it, so the budget
limits how far one cycle's switching can pull the local supply under the
signed-off voltage. The figure is a first-order estimate. It leaves out the
grid's resistance, the package and the capacitance of cells that do not
switch, and does not replace a dynamic drop analysis of the chip. The decap
cells are placed before detailed routing, so that the router sees them.

Spare cells
~~~~~~~~~~~

Clusters of spare cells over the logic let a late change be made in metal
alone. Every logic cell lies within 250 um of a cluster, and the clusters
within 500 um of it hold at least 8 spare flops and 30 spare gates. The mix
follows the netlist's own use of cells. Every spare is named ``spare_*``, its
inputs are tied through tie cells and its outputs are open. The spare flops'
clock pins are tied too, so that they take no clock power.

The energy floor revision uses spares of the 120 MHz revision for its logic.
A spare map names them, and the checks treat those as functional cells and
the rest as tied spares. Release 1.2 meets the reach rule with no slack, so
the rule cannot stay met once spares are used. The reach left after the
change is reported as its cost, not as met.

Budgets
~~~~~~~

.. table:: Budgets at the slow corner

   =========================  ======================================================================
   Path                       Budget
   =========================  ======================================================================
   core clock                 8.6806 ns base, 8.333 ns after ECO, setup uncertainty 0.2604 ns, hold
                              50 ps
   SRAM read to capture flop  about +0.4 ns at 8.333 ns without skew, about +1.2 ns with the lead
                              after OCV
   SRAM inputs                setup over 5 ns spare, hold up to 1.05 ns covered by the lead and one
                              hold cell each
   ``smp_ready`` out          2.92 ns at 8.333 ns, register clock by 1.9 ns
   energy bus                 about 1.2 ns to the farthest street, registered at the street mouths
   read, add, write-back      4 cycles of 5 allowed
   IR drop                    32.4 mV per rail, base sized to 2.85%
   =========================  ======================================================================

The SRAM figures come from the kit's slow-corner model of the macro and are
estimates until the routed database is timed.

Verification
------------

A bit-exact reference model writes stimulus and expected reports, and the
self-checking testbench compares every report with them. Assertions check that
no bank sees a read and a write to one address in a cycle and that the
detection read never meets an accumulation read.

.. table:: Testbench runs

   ============  ===================================================================================
   Run           Stimulus
   ============  ===================================================================================
   workload      sustained stream, prints ``FIGURE sample_cycles`` and gives the power activity
   stalls        ``rpt_ready`` stalls that fill the report queue
   config        configuration and restarts in the middle of the stream, and an energy shift write
                 in the middle of a pass (case shift_change)
   config_floor  the stimulus of config, then noise that the floor removes, bursts at 16 F and one
                 below, a saturated burst at F = 255 and a write to 0x85 within noise (case floor)
   core_reset    ``rst_n`` alone in mid-traffic, with an access in the first cycle after it, and
                 one minimum core reset in test mode, which bypasses the synchronizer
   tb_reset      ``tb_rst_n`` alone around a detection
   min_resets    both resets at their minimum lengths, alone and together, in every cycle of a time
                 base transfer
   live_rate     one sample every 64 cycles, so that pipeline tails sit behind closed gates
   tag_change    live to replayed right after sample 2,560, with 0 to 3 idle cycles
   saturate      a strong half-bin burst whose sums saturate
   edges         bursts at start time 0 and at the last reportable start time of a pass, and one
                 beyond it
   seam          two overlapping passes with bursts at the seam
   seam_runs     saturated runs of 1, 5, 16, 31 and 40 start times at each offset where the seam
                 changes their outcome, each in a pair of overlapping passes
   ============  ===================================================================================

Each revision has twelve runs. The energy floor revision runs config_floor in
place of config, and the other revisions run config.
