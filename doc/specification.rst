PRS transmit baseband specification
===================================

``prs_tx`` is the PRS transmit baseband of a positioning beacon. It builds up to
four PRS layers in the frequency domain on ``clk_core``, turns each symbol into
the time domain with one shared 512-point IFFT, and writes the samples into a
ping-pong pair of buffers per layer. The buffers are read on ``clk_smp`` with the
cyclic prefix and sent east to the RF neighbours, one sample per ``clk_smp``
cycle with the layers in rotation. A timing unit on ``clk_smp`` aligns the frame
count to the SoC's PPS and time of day, and its DPLL steers the RF synthesizer
that generates ``clk_smp``. An AXI4-Lite slave on ``clk_cfg`` holds the
configuration.

The block is implemented flat in sky130hd as one level. Its ports and registers
are specified in the interface document; this document gives the function,
the numbers that verification needs, the clocking, the floorplan and the test
modes.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - ``u_regs``
     - ``axi_regs``
     - clk_cfg
     - AXI4-Lite slave, register file, staging registers, commit checks
   * - ``u_seq``
     - ``build_seq``
     - clk_core
     - accepts build requests, runs the four layer passes, returns done
   * - ``u_nge``
     - ``numerology``
     - clk_core
     - Gold generator, bit store, RE mapper, QPSK with amplitude
   * - ``u_fft``
     - ``ifft512``
     - clk_core
     - radix-2² single-delay-feedback IFFT, decimation in frequency
   * - ``u_cpw``
     - ``cp_write``
     - clk_core
     - rounds to 12-bit I/Q and writes the free buffer at the bit-reversed address
   * - ``u_tmu``
     - ``timing_unit``
     - clk_smp
     - sample, symbol, slot, frame and second counters, PPS and ToD alignment, build requests
   * - ``u_dpll``
     - ``dpll``
     - clk_smp
     - phase detector, PI loop filter, averager, holdover, control word
   * - ``u_cpr``
     - ``cp_read``
     - clk_smp
     - ping-pong select, CP start, layer rotation, output registers
   * - ``u_cp``
     - ``cp_buf``
     - both
     - the eight CP buffer macros behind wrappers
   * - ``u_occ_core``, ``u_occ_smp``, ``u_cfg_clkmux``
     - ``occ``, ``clock_mux``
     - 
     - clock control for test

The sizing parameter ``IFFT_W`` is the IFFT's internal width. It is 14 and may be
set from 12 to 16. Every figure below is given for 14.

Air interface
-------------

The carrier has 24 PRBs at 30 kHz spacing, subcarriers k = 0 to 287, with point
A at k = 0. A symbol is 512 samples at 15.36 Msps per layer. The cyclic prefix
is 44 samples for symbol 0 of every slot and 36 for the other 13, so a slot has
7,680 samples per layer. With four layers in rotation this is 30,720 ``clk_smp``
cycles, or exactly 39,000 ``clk_core`` cycles, per 0.5 ms slot. A frame is 20
slots (10 ms), and a second holds 100 frames, so one second is exactly 61,440,000
``clk_smp`` cycles. The system frame number (SFN) runs from
0 to 1,023.

Sequence
~~~~~~~~

Each layer uses the pseudo-random sequence of TS 38.211, clause 5.2.1, with
Nc = 1,600:

- x1(0) = 1, x1(n) = 0 for n = 1 to 30, x1(n+31) = x1(n+3) xor x1(n)
- x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n), x2(0..30) = c_init bits 0 to 30
- c(n) = x1(n+1600) xor x2(n+1600)

The initial value follows clause 7.4.1.7.2 with n_ID from 0 to 4,095, slot n_s
from 0 to 19 and symbol l from 0 to 13::

  c_init = (2^22 floor(n_ID/1024) + 2^10 (14 n_s + l + 1)(2 (n_ID mod 1024) + 1)
            + (n_ID mod 1024)) mod 2^31

The QPSK value of index m is r(m) = (1 - 2 c(2m)) + j (1 - 2 c(2m+1)), scaled by
the layer's amplitude AMP (a 12-bit unsigned register). The IFFT input is
therefore re = c(2m) ? -AMP : +AMP and im = c(2m+1) ? -AMP : +AMP.

The generator does not run the 1,600-step pre-roll. x1 after 1,600 steps is a
constant, and x2 after 1,600 steps is a fixed GF(2) linear function of c_init,
applied as a 31 x 31 matrix in one cycle. The generator then advances 8 steps a
cycle. A layer needs 2 x 288 / K bits, at most 288 (comb 2), or 36 cycles.

Resource mapping
~~~~~~~~~~~~~~~~

Mapping follows clause 7.4.1.7.3 with N_start = 0: the RE at subcarrier k of
symbol l carries r(m) when k = m K + ((k_off + k') mod K), for m = 0 to 288/K - 1
and l_start <= l < l_start + L_PRS. k' depends on l - l_start:

.. list-table:: k' for each comb K and symbol count L_PRS (Table 7.4.1.7.3-1)
   :header-rows: 1

   * - K
     - L_PRS
     - k' for l - l_start = 0, 1, 2, ...
   * - 2
     - 2, 4, 6, 12
     - 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1
   * - 4
     - 4, 12
     - 0, 2, 1, 3, 0, 2, 1, 3, 0, 2, 1, 3
   * - 6
     - 6, 12
     - 0, 3, 1, 4, 2, 5, 0, 3, 1, 4, 2, 5
   * - 12
     - 12
     - 0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11

These are the only (K, L_PRS) pairs accepted. k_off must be less than K, and
l_start + L_PRS must not exceed 14. Every other RE is zero.

Occasions and muting
~~~~~~~~~~~~~~~~~~~~

A layer transmits in slots whose slot index s = 20 SFN + n_s (0 to 20,479)
satisfies (s - OFFSET) mod 2^P = 0, where the period is 2^P slots with P from 2
to 12 (4 to 4,096 slots) and OFFSET < 2^P. These periods divide 20,480, so the
pattern is continuous across the SFN wrap. We support power-of-two periods only,
because the other periods of TS 38.214 need a divider on ``clk_core`` for a
feature that the beacon's deployments do not use.

The occasion number is q = ((s - OFFSET) mod 20,480) >> P. The occasion is sent
when bit (q mod 32) of the layer's MUTING register is 1 and muted when it is 0.
A layer that is disabled, outside its occasion, muted, or outside its symbols
l_start to l_start + L_PRS - 1 is fed zero bins, so its buffer holds zeros for
that symbol.

IFFT
----

Bin b of the IFFT carries subcarrier k = (b + 144) mod 512 for b = 0 to 143 and
b = 368 to 511 (k = 144 to 287 and 0 to 143). Bins 144 to 367 are zero. The
stream feeds the bins in natural order, b = 0 to 511, one per ``clk_core``
cycle, layer 0 first and then layers 1, 2 and 3 with no gap.

The transform is x[n] = sum over b of X[b] exp(+j 2 pi b n / 512), computed in
fixed point with W = ``IFFT_W`` bit two's complement real and imaginary parts,
as a radix-2² decimation-in-frequency pipeline of nine radix-2 stages. Its
arithmetic is defined below on an array of 512 complex values; the hardware
computes exactly these numbers.

For each stage pair p = 0 to 3, with block size M = 512 / 4^p and Q = M / 4,
and within every block of M values:

1. First butterfly, stage s = 2p + 1: for i = 0 to M/2 - 1, a = x[i], b =
   x[i + M/2], x[i] = a + b, x[i + M/2] = a - b.
2. Trivial rotation: for i = 3Q to M - 1, x[i] = +j x[i], that is
   (re, im) becomes (-im, re).
3. Second butterfly, stage s = 2p + 2: for h = 0 and 1, for i = 0 to Q - 1,
   a = x[hM/2 + i], b = x[hM/2 + Q + i], x[hM/2 + i] = a + b,
   x[hM/2 + Q + i] = a - b.
4. Twiddle: the value at position j = h M/2 + k Q + i (h, k in {0, 1}, i < Q)
   is multiplied by exp(+j 2 pi (h + 2k) i / M). For p = 0, 1 and 2 this is a
   full complex multiplier (W512, W128, W32). For p = 3 (M = 8) only the
   factors 1, +j, exp(+j pi/4) and exp(+j 3 pi/4) occur.

Stage 9 is a last radix-2 butterfly on each pair x[2i], x[2i + 1]. The output
array is in bit-reversed order: position t holds x[bitrev9(t)].

Scaling, rounding and saturation:

- Stages 1 to 5 scale each butterfly result by one half with rounding:
  y = (a ± b + 1) >> 1, arithmetic shift. This cannot overflow.
- Stages 6 to 9 do not scale. Their results saturate to ±(2^(W-1) - 1).
- Every value is kept within ±(2^(W-1) - 1), so the trivial rotation is exact.
- Full twiddles use 16-bit coefficients c = round(cos θ x 2^15) and s =
  round(sin θ x 2^15), each limited to 32,767. A product is
  re = (a_re c - a_im s + 2^14) >> 15 and im = (a_re s + a_im c + 2^14) >> 15,
  then saturated to ±(2^(W-1) - 1). round() rounds half away from zero.
- The W8 factor exp(+j pi/4) is (1 + j) x 181/256 by shift and add:
  re = ((a_re - a_im) x 181 + 128) >> 8, im = ((a_re + a_im) x 181 + 128) >> 8,
  with the sum and difference taken at full width first, then saturated.
  exp(+j 3 pi/4) is +j times that result.
- Every saturation of a stage or twiddle result (real or imaginary part counted
  once each) adds one to the IFFT saturation count.

Output rounding, in ``cp_write``: the 12-bit sample is (v + 2) >> 2, saturated to
±2,047. Each saturated part also adds one to the saturation count.

Rounding half up in stages 1 to 5 leaves a small positive bias on x[0] and its
neighbours, about 20 LSB at 14 bits and under 4 LSB at the 12-bit output. We
accept it, since it is far below the PRS level and round-half-even would cost a
carry chain per stage.

The inputs are integers of at most ±4,095 and the schedule is fixed, so
``IFFT_W`` sets only the clipping level, not the precision. At IFFT_W = 12 an
AMP above 2,047 is clipped to 2,047 at the IFFT input, and the clip is not
counted. At 14 bits a comb-2 symbol at AMP = 2,047 never saturates. At 12 bits
the same symbol saturates, so AMP must be lower there.

With AMP = 2,047 and comb 2 the output has an RMS of about 190 LSB, so typical
PRS symbols use a quarter of the 12-bit range and leave 20 dB of headroom for
peaks.

The IFFT datapath and both delay-line macros run on a gated copy of ``clk_core``
that is enabled while bins arrive and while the pipeline still holds a build's
data. Between builds, and from reset to the first request, the delay lines see
no clock edge. The state they hold then is never read, since every build
restarts the pipeline, so the gate changes no output and saves the macros' clock
power.

Cyclic prefix and output
~~~~~~~~~~~~~~~~~~~~~~~~

``cp_write`` writes output position t of a layer to word bitrev9(t) of that
layer's free buffer, so each buffer holds the symbol in natural order, x[0] at
word 0. I sits in bits 11:0 and Q in bits 23:12, and bits 31:24 are written as
0.

``cp_read`` sends a symbol of 512 + CP samples per layer, CP = 44 for symbol 0 of
a slot and 36 otherwise. Sample i of the symbol (i = 0 to 511 + CP) is word
(512 - CP + i) mod 512. The output rotates through the layers every cycle: cycle
c of the symbol period carries layer c mod 4, sample c >> 2. ``tx_layer`` gives
the layer, and ``tx_sym`` is high in the cycle that carries layer 0's sample 0 of
every symbol. A symbol period is 2,192 cycles (2,224 for symbol 0).

Every layer's output is zero while the timing unit is not aligned, and for a
symbol whose buffer is incomplete at its boundary (an underrun). ``tx_layer`` and
``tx_sym`` keep their cadence through an underrun. While the timing unit is not
aligned ``tx_sym`` stays low and ``tx_layer`` is 0.

Latency: the first cycle of a symbol period, as counted by the timing unit, is
the boundary. ``tx_sym`` rises exactly TX_LAT = 3 ``clk_smp`` cycles after the
boundary. The read address is registered in the boundary cycle, the macro gives
the word after the falling edge of the next, a register takes it, and the output
register drives the pins.

Symbol schedule
---------------

At the boundary of symbol n every layer starts to read its buffer for symbol n,
and the buffer it read during symbol n - 1 becomes free. In the same cycle the
timing unit issues a build request for symbol n + 1 into the free buffer. The
request carries the buffer index, a 2-bit tag that counts requests, and the
SFN, slot and symbol number of symbol n + 1, held until the next request. The
request toggle crosses to ``clk_core`` through a two-flop synchroniser, and the
sequencer copies the fields in the cycle it sees the toggle change.

A build runs the four layer passes back to back. Each pass loads x2 for its
layer, fills the bit store (36 cycles at most), and streams 512 bins into the
IFFT. Layer 0's stream starts once its fill has passed bit 151, which covers
every bit that bins 0 to 143 (k = 144 to 287) can need before the fill ends, so
only half of that fill is exposed. The fills of layers 1 to 3 run while the
layer before streams, into the other half of the double-buffered store. The stream of
2,048 bins has no bubble. When ``cp_write`` has written the last word of layer 3
the sequencer toggles done and returns the tag.

.. list-table:: Build budget in ``clk_core`` cycles, from the boundary
   :header-rows: 1

   * - step
     - cycles
   * - request through the synchroniser, sequencer start
     - 4
   * - layer 0 parameters, c_init, jump and fill
     - 40
   * - 2,048 bins into the IFFT
     - 2,048
   * - IFFT latency, last bin to last output
     - 530
   * - ``cp_write`` and the last macro write
     - 3
   * - done toggle to ``clk_smp``, valid
     - 5
   * - total
     - 2,630
   * - shortest symbol period (548 samples x 4 x 78 / 61.44)
     - 2,782

The margin is about 150 cycles. It is measured by the workload run, which fails
on any underrun, and recorded in the run records once the IFFT latency is fixed.

A buffer is marked valid when the done toggle returns the tag of the latest
request for that buffer. At its boundary a buffer that is not valid is an
underrun: every layer sends zeros for that symbol, the sticky UNDERRUN bit is set
and UNDERRUN_COUNT counts one. The symbol that is on air at alignment, and the
first symbol after a REALIGN, are not counted, since no request could precede
them. Symbol 1 after an alignment is an underrun, and counted, when a large
transmit advance leaves too little time for its build (see Transmit advance, below).

A new request while a build is running aborts that build. The sequencer drops
the samples of the aborted build still in the IFFT (``cp_write`` writes only
outputs that belong to the running build) and starts the new build at once.
This happens only after a REALIGN, and at symbol 1's boundary after an
alignment with a large transmit advance, because requests are otherwise a
symbol apart. A build in flight when ENABLE is cleared may finish or stop, and
its samples are never sent.

Timing unit and DPLL
--------------------

``ptp_pps`` and ``ptp_tod`` are registered on ``clk_core`` beside the west pins.
These registers and the rising-edge detector that holds ``ptp_tod`` have no reset,
so that a reset of either domain cannot create a PPS edge. The registered PPS
level goes straight into a two-flop synchroniser on ``clk_smp`` and an edge
detector, whose flops reset to 1, so that a low level must be seen before a rise
counts. The pulse must be high for at least 200 ns and low for at least 200 ns.
``ptp_tod`` gives the second of the PPS rising edge as a 48-bit count. It must be
stable from 200 ns before that edge until 1 ms after it. The holding register
takes it on the rising edge seen by ``clk_core`` and holds it for the whole second,
so it crosses to ``clk_smp`` as data qualified by the PPS synchroniser.

PPS_LAT is the pin-to-detector latency in ``clk_smp`` cycles, 4 after reset. A
PPS edge is detected 3 to 4 cycles after the pin, depending on the phase of the
two clocks, so PPS_LAT = 4 leaves at most one cycle of phase error from the
crossing itself.

The timing unit counts the cycle in second (0 to PPS_PERIOD - 1), the cycle in
symbol, the symbol (0 to 13), the slot (0 to 19) and the SFN. PPS_PERIOD is
61,440,000 after reset and can be set lower for tests. The symbol, slot and SFN
counters run on the air-interface cadence alone, so a short PPS_PERIOD changes
only the DPLL's view.

PPS_PERIOD is changed only while ENABLE is 0, and a loss that is due then may
come at any time up to 1.5 new periods after the load. PPS_PERIOD / 2 is rounded
down in the acceptance rule, in the wrap of e (-floor(PPS_PERIOD/2) to
PPS_PERIOD - 1 - floor(PPS_PERIOD/2)) and in 1.5 PPS_PERIOD
(PPS_PERIOD + floor(PPS_PERIOD/2)).

Alignment: with ENABLE set, the first accepted PPS after enable or after REALIGN
loads the cycle-in-second count with PPS_LAT, the cycle-in-symbol count with
PPS_LAT + A, where A is the transmit advance (0 before release 1.3, see Transmit
advance below), symbol and slot with 0, and SFN with (ToD x 100) mod 1,024. The
unit is then aligned and issues the build request for symbol 1 in the same
cycle. At the pins the aligning cycle still shows the state from before the
alignment (all 0 when unaligned, the old timing at a REALIGN), and the new
timing starts with the next cycle, so with PPS_LAT + A = 0 symbol 0 has no
``tx_sym``. From then on the counters run freely. Clearing ENABLE returns the
unit to unaligned and stops requests. REALIGN while aligned makes the next
accepted PPS load the counters again; REALIGN is merged into that PPS, so it
toggles the request at most once.

A PPS edge is accepted when it comes at least PPS_PERIOD / 2 cycles after the
previous accepted one; an earlier edge is spurious, is counted in PPS_SPURIOUS and
changes nothing else.

Phase detector: at each accepted PPS after alignment the error is e = PPS_LAT -
count, where count is the cycle-in-second count in the detection cycle, wrapped
into -floor(PPS_PERIOD/2) to PPS_PERIOD - 1 - floor(PPS_PERIOD/2). A fast
``clk_smp`` gives a negative error. An aligning PPS leaves PHASE_ERROR unchanged.
The synthesizer's convention is that a larger FCW raises the ``clk_smp``
frequency.

Loop filter, once per accepted PPS after the aligning one, with KP, KI (16-bit
unsigned), SHIFT (0 to 31), AVG_SHIFT (0 to 15) and FCW_NOM (24-bit):

- integrator = integrator + KI e, saturated to ±(2^47 - 1)
- FCW = FCW_NOM + ((KP e + integrator) >>> SHIFT), saturated to 0 to 2^24 - 1,
  with one ``syn_fcw_stb`` pulse
- accumulator = accumulator + FCW - (accumulator >> AVG_SHIFT), and
  FCW_AVG = (accumulator + 2^(AVG_SHIFT-1)) >> AVG_SHIFT (with no rounding term
  when AVG_SHIFT is 0). The accumulator is 40 bits. At the first update after
  enable or REALIGN it is seeded with FCW << AVG_SHIFT.

The accumulator holds the average times 2^AVG_SHIFT, so a DPLL load that
changes AVG_SHIFT puts it on the new scale in the same cycle: it is loaded with
FCW_AVG << AVG_SHIFT, with the new AVG_SHIFT. FCW_AVG keeps its value, and a loss
that follows sends it. Only the fraction below one LSB of the average is lost. A
load that leaves AVG_SHIFT unchanged leaves the accumulator alone.

KP e + integrator is formed at 49 bits before the shift. The first update sets
LOCKED. Alignment clears LOCKED, HOLDOVER, the integrator and the averager seed.
While ENABLE is 0 the loop makes no update and FCW holds. PPS edges are still
accepted or counted as spurious, and LOCKED keeps its value until the next
alignment.

Holdover: when no PPS has been accepted for 1.5 PPS_PERIOD, the reference is
lost. With no PPS accepted since the release of ``rst_smp_n``, the 1.5
PPS_PERIOD are counted from that release. A loss is declared once, and the next
only after an accepted PPS. If LOCKED is set, the DPLL sets HOLDOVER and sends
FCW_AVG with one strobe; otherwise it sends FCW_NOM with one strobe. The
counters keep running. In holdover a PPS is noted and does not update the loop.
The second accepted PPS in a row, within 1.5 PPS_PERIOD of the first, ends
holdover: the integrator is loaded with ((FCW_AVG - FCW_NOM) << SHIFT) - KP e,
saturated like every integrator value, so that the FCW of that update equals
FCW_AVG, and normal updates follow. The averager runs at that update too. A
further loss while in holdover restarts the count of good PPS edges and sends no
strobe. A loss while LOCKED is 0 sends FCW_NOM once for each loss.

The strobe of a loop update comes 52 ``clk_smp`` cycles after the detection
cycle of its PPS (42 at the holdover exit), and that of a loss 1.5 PPS_PERIOD + 1
cycles after the detection cycle of the last accepted PPS.

Control word on reset and commit: the DPLL settings are written to the
registers and moved to ``clk_smp`` by a DPLL commit. While LOCKED is 0, each
DPLL commit and each release of ``rst_smp_n`` with a committed set present sends
FCW_NOM with one strobe. The DPLL loads the set at the end of one ``clk_smp``
cycle, the new settings apply from the next cycle, and the strobe comes 4 cycles
after the load (load in cycle n, ``syn_fcw_stb`` high in cycle n + 4). No strobe
is sent before the first DPLL commit after ``rst_cfg_n``, because FCW_NOM is not
known before then. ``syn_fcw_stb`` is held low
while ``scan_mode`` is 1, because the synthesizer must not load scan patterns
while it generates ``clk_smp``.

Transmit advance (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds the register TX_ADVANCE, so that software can take out the
group delay of the RF chain behind the ``tx_`` pins (DAC, filters, upconverter
and antenna cable, which 3GPP counts in the transmit timing error). The SoC
calibrates that delay in whole ``clk_smp`` cycles and writes it as the advance
A, so that the PRS leaves the antenna, rather than the pins, aligned to the PPS.
The fraction of a cycle is taken out in the RF neighbours. In release 1.2 A is
always 0.

The aligning PPS loads the cycle-in-symbol count with PPS_LAT + A instead of
PPS_LAT, where A is the value that the DPLL holds in the aligning cycle. Symbol
0 of slot 0 therefore begins A cycles before the PPS at the pin, and for the
same PPS every symbol boundary and ``tx_sym`` comes exactly A cycles earlier
than with A = 0, and so does every sample, apart from symbol 1 when A is large
(see below). TX_LAT stays 3. A has 11 bits, 0 to 2,047 cycles (0 to 33.3 us).
The range keeps PPS_LAT + A, at most 15 + 2,047 = 2,062, inside symbol 0 of slot
0, whose period is 2,224 cycles, so the loaded count is always a cycle of that
symbol. No value is refused.

The cycle-in-second count is loaded with PPS_LAT as before and the phase
detector is unchanged, so PHASE_ERROR, FCW, FCW_AVG and the ``syn_`` traffic are
the same as at A = 0, while the air-interface counters run A cycles ahead of the
cycle-in-second count. Adding A to that count and to the detector would gain
nothing, because e depends only on the cycles between accepted PPS edges and A
would cancel. It would also break the wrap at a short PPS_PERIOD. With
PPS_PERIOD 2,000, PPS_LAT 4 and A 2,047 the aligning load of 2,052 lies past the
period and the count wraps to 0 at once, so every exact PPS would read e = +53
and the integrator would run to saturation.

TX_ADVANCE is one of the DPLL registers. A DPLL_COMMIT copies it into the held
set with the others, and the DPLL loads its own copy behind the commit toggle,
so it takes the existing DPLL settings crossing and adds no crossing scheme. A
is read only by the aligning load. A DPLL_COMMIT of a new value while the unit
is aligned therefore changes nothing until the next alignment (REALIGN, or
ENABLE cleared and set), and the DPLL never sees a phase step. An alignment
uses a commit that the DPLL loaded before the aligning cycle. A commit loaded in
the aligning cycle or later applies at the next alignment, and while LOCKED is 0
its FCW_NOM strobe, 4 cycles after the load as given above, shows which
case occurred. PPS_LAT and A of one alignment always come from the same load,
and once DPLL_PENDING has cleared after a commit the next alignment uses the new
value.

A reset of one domain treats A as it treats the other DPLL settings.
``rst_cfg_n`` alone returns TX_ADVANCE to 0 in the register file, while the held
set and the DPLL keep the committed value until the next DPLL_COMMIT, so the next
alignment uses the committed value although the register reads 0. ``rst_smp_n``
alone leaves the unit unaligned and resets the DPLL's copy to 0. The held set is
loaded again a few cycles after the release, before any PPS can be accepted, so
the next alignment uses the committed value. A ``rst_smp_n`` released after
``rst_cfg_n`` and before the next DPLL_COMMIT finds no committed set, and A then
stays 0 until that commit.

The symbol on air at the alignment, symbol 0, is sent as zeros without a buffer
read and is not counted as an underrun, as before. The build of symbol 1 is
requested in the aligning cycle, and at the nominal clocks its buffer is valid
from 2,063 ``clk_smp`` cycles after the request, at every phase of the clocks.
Symbol 1 is exact when its buffer is valid in the last cycle of symbol 0, which
comes 2,223 - (PPS_LAT + A) cycles after the aligning cycle. Otherwise the
request for symbol 2 aborts the build at symbol 1's boundary, and symbol 1 is
sent as zeros and counted as one underrun (UNDERRUN set, UNDERRUN_COUNT up by
one). Symbol 2 and every later symbol are exact with no underrun, because each
of their builds has a whole symbol period of 2,192 cycles or more.

As in release 1.2, a request that would come within three cycles of the one
before it waits until the fourth cycle after it, so that ``clk_core`` copies
each request whole. This happens only at a REALIGN whose aligning cycle comes 1,
2 or 3 cycles after the last cycle of a symbol. The request for symbol 1 then
waits w = 3, 2 or 1 cycles, and its buffer becomes valid that much later. After
ENABLE, and at any other REALIGN, w is 0. Symbol 1 is therefore exact while
PPS_LAT + A is at most 160 - w, and sent as zeros above that. The table gives
the limits at PPS_LAT = 4. Every alignment sends symbol 1 exact for A up to 153,
and none does for A of 157 or more.

.. list-table:: Symbol 1 after an alignment at PPS_LAT = 4
   :header-rows: 1

   * - aligning cycle
     - w
     - exact
     - zeros, one underrun
   * - after ENABLE, or at a REALIGN other than below
     - 0
     - A up to 156
     - A from 157
   * - 3 cycles after the last cycle of a symbol
     - 1
     - A up to 155
     - A from 156
   * - 2 cycles after the last cycle of a symbol
     - 2
     - A up to 154
     - A from 155
   * - 1 cycle after the last cycle of a symbol
     - 3
     - A up to 153
     - A from 154

For example, with PPS_LAT = 4 and A = 100 the aligning cycle is cycle 104 of
symbol 0. The last cycle of symbol 0 comes 2,119 cycles later, so symbol 1's
buffer is valid 56 cycles before it is needed and symbol 1 is exact. Its
``tx_sym`` comes 2,123 cycles after the aligning cycle against 2,223 with A = 0.
With A = 1,000 only 1,220 cycles remain to symbol 1's boundary. The request for
symbol 2 aborts the build of symbol 1 partway, symbol 1 is sent as zeros with
``tx_sym`` and ``tx_layer`` in their cadence, and UNDERRUN_COUNT rises by one.
The build of symbol 2 then has symbol 1's 2,192 cycles, and its buffer is valid
129 cycles before it is needed.

Configuration
-------------

Layer settings are written into staging registers on ``clk_cfg``. A COMMIT checks
every enabled layer. A set that fails a check is refused: CONFIG_ERROR is set and
nothing changes. A set that passes sets COMMIT_PENDING, and while it is set
every write to a layer register returns SLVERR, so a checked set cannot be torn
by a later write. ``clk_core`` registers the pending flag once and then copies the
whole staging set into the active set in one cycle: at the acceptance of the next
request for symbol 0 of a slot while the timing unit is aligned, or at once when
it is not. The copy is acknowledged to ``clk_cfg``, which clears COMMIT_PENDING.
The staging registers have no reset, so ``rst_cfg_n`` during the copy leaves a
complete old or new set. COMMIT_PENDING, and the DPLL's pending flag below, clear
at the first ``clk_cfg`` edge of ``rst_cfg_n``, from a flop behind the reset
synchroniser: an assertion changes only whether a write is taken, so a refused
write stays refused and the clock gates of the staging and held registers can
only stop. ``clk_cfg`` is ``clk_core`` divided by two and
edge-aligned, so these paths are timed synchronously in one ``clk_core`` period.

The DPLL settings are written directly, and a DPLL_COMMIT copies them into a held
set and toggles a commit flag towards ``clk_smp``. A DPLL_COMMIT while the previous
one is not yet acknowledged returns SLVERR. ``clk_smp`` loads the held set when
it sees the toggle change, and acknowledges with a toggle of its own. The status
of the ``clk_smp`` domain comes back as a snapshot taken behind a request and
acknowledge toggle pair that runs continuously, so a read sees values at most
about 12 ``clk_cfg`` cycles old.

Resets
------

Each domain has its own active-low reset port and its own reset synchroniser,
which asserts asynchronously and releases two cycles after the port on its own
clock. In ``shift`` and ``capture`` the synchronisers are bypassed and the ports
drive the flops directly.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - its own domain
     - the other domains
   * - ``rst_cfg_n``
     - AXI ready signals low, registers to their reset values, COMMIT_PENDING and
       the DPLL commit state cleared
     - the active layer set and the DPLL keep their settings; a copy in flight
       completes or is dropped as a whole
   * - ``rst_core_n``
     - build aborted, active layer set cleared (all layers disabled), counters of
       the domain cleared
     - ``clk_smp`` clears both buffers' valid flags while the reset is asserted,
       so underruns are sent and counted until a build completes
   * - ``rst_smp_n``
     - timing unit unaligned, DPLL state cleared, outputs zero, held DPLL set
       loaded again on release
     - ``clk_core`` aborts a running build and ignores the request toggle while
       the reset is asserted

Each domain sees the others' resets through a reset synchroniser of its own
clock, whose output asserts at once with the foreign reset port, and a flop on
the same clock behind it. The flop keeps an assertion out of the clock-gate
enables and handshakes until the next clock edge, because an assertion inside a
gate latch's setup window could leave a runt on the gated clock. While the view
is asserted the domain ignores the toggles that come from the reset domain, and
after the release it takes their current levels as its reference. A toggle that a
reset clears can therefore never be seen as a request, a done or a commit.

A reset of one domain alone clears that domain's synchronisers and the
reference flops behind them, while the toggles that the other domains drive
keep their levels. The sequencer on ``clk_core`` and the register file on
``clk_cfg`` ignore the incoming toggles after their own reset until both flops
hold the current level, so they see nothing. ``clk_smp`` does not wait. Its DPLL
loads the held set once after the release, whether the commit toggle stands at
1 or not, and that load sends the FCW_NOM strobe. The timing unit takes a done
toggle that stands at 1 as one done a few cycles after the release. Only
``rst_core_n`` clears that toggle and every completed build inverts it, so it
stands at 1 after an odd number of builds. The false done comes before any
request, because a request needs ENABLE through its synchroniser and a new
aligning PPS. Its tag is compared with the request tag, which the reset has set
to 0, and if the last build returned tag 0, buffer 0 is marked valid. That flag
is never read. The request at alignment builds into buffer 1 and clears buffer
1's flag, the symbol on air at alignment is sent as zeros without a buffer read,
and the request at the first boundary clears buffer 0's flag before any boundary
reads it. Nothing at the ports changes beyond the effects in the table above.
The sample bus is zero until the next aligning PPS, FCW_NOM is sent once after
the release, and the symbols after the realignment are exact with no underrun
counted.

Minimum reset length: ``rst_core_n`` and ``rst_smp_n`` must be held for 8
``clk_smp`` cycles and ``rst_cfg_n`` for 8 ``clk_cfg`` cycles. That covers the
two-flop synchronisers of every domain that watches the reset, and the slowest
clock involved. A reset may be released in any cycle and in any order.

No port accepts a transfer while the logic behind it is in reset. The AXI ready
signals are low while ``clk_cfg``'s domain is in reset, and a request from
``clk_smp`` is ignored while ``clk_core``'s domain is in reset.

Clocks and test modes
---------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - source
   * - ``clk_core``
     - 12.82 ns (78 MHz)
     - 0.35 ns
     - SoC PLL
   * - ``clk_smp``
     - 16.276 ns (61.44 MHz)
     - 0.45 ns
     - RF synthesizer, asynchronous to ``clk_core``
   * - ``clk_cfg``
     - 25.64 ns (39 MHz)
     - 0.75 ns
     - ``clk_core`` / 2 in the SoC PLL, edge-aligned
   * - ``scan_clk``
     - 50 ns (20 MHz)
     - 1.0 ns
     - test pin

Hold uncertainty is 0.05 ns on every clock. ``clk_cfg`` is declared as a
generated clock of ``clk_core`` at its own port so that the two are timed
synchronously.

Each fast clock has an on-chip clock controller (OCC) built from a kit clock gate
with test enable and a kit mux. Modes are set by ``scan_mode`` and ``scan_en``, and
change only while the clocks are stopped, so the muxes need no glitch-free
switching.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - ``clk_core`` and ``clk_smp`` trees
     - ``clk_cfg`` tree
   * - ``func``
     - 0
     - 0
     - functional clock
     - ``clk_cfg``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - two functional pulses from the OCC
     - ``scan_clk``

In ``capture`` the OCC controller, on the free-running functional clock,
synchronises the fall of ``scan_en`` through two flops, then opens its clock gate
for exactly two cycles (launch and capture) and closes it until ``scan_en`` rises
and falls again. The gate's latch keeps every pulse whole. The controller's
flops are not on a scan chain.

There are eight scan chains of equal length within 10%. A chain that passes from
one OCC domain to another does so through a lockup latch (``dlxtn``). No chain ends
on a synchroniser's first stage, and ``scan_out`` is driven only while
``scan_mode`` is 1.

While ``scan_mode`` is 1 both select pins of every CP buffer (``csb0`` and
``csb1``) are held high, so the eight buffers are neither written nor read in
``shift`` or ``capture``. In those modes their select registers hold chain
data, and in capture the write and read ports would take pulses from two
unrelated OCCs. The hold is an OR with ``scan_mode`` at each select pin, which
adds no timed path because ``scan_mode`` is constant in every mode. A read
register behind a CP buffer (``u_cpr.read_word``) therefore captures undefined
data, and patterns must treat it as unknown. The buffers themselves are not
tested by scan.

The two IFFT delay lines keep running in both test modes. Their ports share
the ``clk_core`` tree, so a shift or capture can only leave them with arbitrary
contents. That is no different from their state at power-up, and the IFFT
uses no word of a delay line that the running build has not written.

Floorplan
---------

The outline follows from 46% starting utilisation, counted as standard cells,
taps and macros over the core area. The ten macros cover 2,657,733 um² (eight
CP buffers of 683.1 um x 416.54 um and two IFFT delay lines of 479.78 um x
397.5 um). The first synthesis gave 357,273 um² of cells, and taps take
1.6% of the free row area (one 0.46 um tap every 28 um of row), about
66,400 um². So the core is (357,273 + 2,657,733 + 66,400) / 0.46, or
6.70 mm². At an aspect ratio of 1.2 (width over height) this is a core of
2,835.44 um x 2,363.68 um inside a die of 2,855.68 um x 2,385.44 um. The outline
is fixed at RTL freeze.

.. list-table:: Macro placement (lower left corner, um)
   :header-rows: 1

   * - instances
     - orientation
     - x
     - y
   * - ``u_cp.u_ram_l0a``, ``u_cp.u_ram_l1a``
     - R0
     - 1,358.84 and 2,102.20
     - 447.11
   * - ``u_cp.u_ram_l0b``, ``u_cp.u_ram_l1b``
     - MX
     - 1,358.84 and 2,102.20
     - 930.11
   * - ``u_cp.u_ram_l2a``, ``u_cp.u_ram_l3a``
     - R0
     - 1,358.84 and 2,102.20
     - 1,413.11
   * - ``u_cp.u_ram_l2b``, ``u_cp.u_ram_l3b``
     - MX
     - 1,358.84 and 2,102.20
     - 1,896.11
   * - ``u_fft.u_dl256``, ``u_fft.u_dl128``
     - R0
     - 144.44 and 684.22
     - 997.45

The CP buffers stand in two columns of four on the east side, layers 0 and 2 in
the west column and layers 1 and 3 in the east one. A CP macro has its write
port's data on the bottom edge and its read port's data and clock on the top
edge, with select and address pins on the left (write) and right (read) edges.
Buffers a stand in R0 and buffers b in MX, so each layer's pair faces one shared
read channel and each pair of layers faces one write channel. Vertical channels
run west of the first column, between the columns and east of the second, for
the side pins. Every channel is 60 um or more (66.46 um between rows, 60.26 um
between and beside the columns), and each macro's top edge sits 1.15 um above a
multiple of 6.9 um, where the router reaches the pins cleanly. The channels
carry soft placement blockages so that the placer keeps logic out of them,
while their mouths stay open for the write and read registers. The block
spans 1,547 um by 1,990 um. The read channels open east onto the ``tx_`` pins.

The IFFT delay lines stand side by side in the middle of the west region, with
a 60 um channel between them, because both their ports are used by the IFFT
stages around them. The register file sits against the west edge with the AXI
pins, and the timing unit and DPLL below the CP block near the ``syn_`` pins
and the ``clk_smp`` sinks.

.. list-table:: Pins
   :header-rows: 1

   * - group
     - edge
     - layer
   * - ``s_axi_*``
     - west, north half
     - met3
   * - ``ptp_*``
     - west, south half
     - met3
   * - ``tx_*``
     - east, between the read-channel mouths
     - met3
   * - ``syn_*``
     - east, below the CP block
     - met3
   * - clocks, resets, then ``scan_*``
     - south, from the west end
     - met2

Signals route on met1 to met4, and met5 is left to the SoC grid.

Power
-----

There is one 1.8 V domain (VPWR and VGND, which the SRAMs call vccd1 and
vssd1). The rows get met1 followpins, and met4 straps 1.6 um wide run
vertically every 27.6 um. The SRAM rings are reached through met4 straps laid
on their own met4 bars and a met3 and met4 ring in a 20 um halo, which the row
rails join. The block's supply pins are its met4 straps. For the IR check each
macro draws 4 mW, and the supply is fed where an assumed SoC met5 grid crosses
the met4 straps. That grid is assumed to run horizontal met5 straps, one VPWR and
one VGND in every 180 um, with VPWR at 45 um and VGND at 135 um above the die's
lower edge in each pitch. Its crossings with the met4 straps give 776 VPWR and 705
VGND feed points (signoff/power_sources.toml).

Clock plan
----------

The four clocks enter at the south edge's west end, beside the SoC clock
controller. Each clock pin has a buf_8 beside it, and the OCCs, their controllers
and the ``clk_cfg`` mux sit next to those buffers. The farthest sinks are the read
clocks of ``u_ram_l2b`` and ``u_ram_l3b`` in the northeast, about 4.6 mm from the
``clk_smp`` mux by Manhattan distance, while most ``clk_core`` and ``clk_cfg``
registers lie in the west half within 3.6 mm of their mux.

Each tree is built by the flow's own script (``flow/cts.tcl`` with
``flow/clock_trunk.tcl``) in four parts.

- Every register and macro clock pin hangs one cell below the tree. That cell is a
  clone of the register's own clock gate, with the enable shared, or a buf_8 where
  the register has no gate. A cluster holds at most 10 registers within 60 um, or
  one macro clock pin, so that a leaf net stays under about 40 fF and its edge
  under 150 ps at tt_025C_1v80.
- The leaf cells of each clock are split into sink regions by bisection at the
  median of the longer side, until a region holds at most 60 leaf cells (40 for
  ``clk_smp``) within a half-perimeter of 600 um. Each region gets a tap at its
  centre, moved clear of the macros: 59 taps for ``clk_core``, 43 for ``clk_smp``
  and 12 for ``clk_cfg``.
- A trunk of clkinv_16 repeaters runs from each mux to every tap of its clock. The
  first inverter stands at the mux output, so the mux2_4 drives one input of 38 fF
  over a few micrometres. The trunk grows from the farthest tap inward. Each tap's
  path is the shortest on a 10 um grid with the macros and an 8 um clearance
  blocked, so the trunks keep to the south strip and the channels between the CP
  buffers. A tap joins the grown trunk where the wire and the inverters from the mux
  cost it least, a stage counted as half a spacing of wire, within 10% of its
  shortest path. Repeaters follow about every 1,000 um (1,250 um at most), a
  trunk net carries at most 1,500 um of wire with each inverter input counted as
  210 um of wire (2,000 um where a near tap finds no other way), and every tap
  sees an even number of inversions from its mux: 2 to 6, checked by the script.
  The trunks hold 86 inverters for ``clk_core``, 72 for ``clk_smp`` and 17 for
  ``clk_cfg``. Where a tap needs one inversion less, its last inverter may drive up
  to 750 um to the tap rather than add a short stage.
- Below each tap the tree builder places one level of buf_12, one buffer per group
  of about ten leaf cells, toward the group's centre, and splits a group while its
  buffer would drive more than 0.20 pF. A balancing pass on placement parasitics
  then slows every branch whose latest leaf is more than 0.1 ns ahead of its
  clock's latest: first by sizing its buf_12 down to buf_8, as long as the edge
  stays under 0.40 ns, then with clkbuf_2 pads in front, each counted at 0.30 ns,
  and leaf cells that end early are padded too. The ``clk_cfg`` tree is balanced
  to the latest ``clk_core`` leaf, because the two clocks are timed as synchronous
  and ``scan_clk`` drives both trees in shift.

The trunk and tree nets are the only clock nets for the router and run on met3
and met4 with the default width and spacing, while the leaf nets reach the
register pins as ordinary nets. We give the trunks no double-spacing rule: global
routing of route_07 left 88 overflow units on met2 to met4, against 222 for
route_06, and its congestion report names one region, at the top edge of
``u_fft.u_dl128`` on a read data pin, not a trunk. With a non-default rule every detailed
route after the first counted thousands of spacing violations on the tree nets of
route_04 (runs/eco_02.rst).

The trunk nets are routed before every other net. In route_09 the global router's
congestion rounds laid trunk nets round the crowded channel between the IFFT delay
lines, up to 3.6 times their span, and insertion at ss came out 0.6 to 0.8 ns over
its cap (runs/route_09.rst). After the global route stage's repair, the trunks stage
(``flow/trunk_route.tcl``) routes the trunk nets alone, globally and in detail, and
fails any trunk net longer than 1.1 times its span plus 20 um (half as much again for
a net of more than two pins; ``flow/trunk_check.tcl``). Every other net is then routed
globally again around the trunks' wires (``flow/trunk_grt.tcl``), and the detailed
route keeps them; the route stage applies the same check. The trunks are routed after
the repair and its legalisation, so that no cell on them moves before the detailed
route.

The ECO balances the trees again on the sign-off extraction of the routed design
(``flow/clock_eco.tcl`` and ``flow/clock_balance.tcl``), in two rounds: the first on
the route stage's result, the second on the extraction of the first round's routed
result. The balance walks trunk inverters, tree buffers and clock gates alike as
nodes. Each round sends any tree buffer that was sized down and shows an edge over
0.45 ns back to buf_12. It then takes as each clock's target the latest sink that the
tree gives with every pad taken out, and walks the tree from the top: a branch whose
latest sink ends more than 0.03 ns after the target loses pads, and one that ends more
than 0.25 ns before it gains pads until it lies in the upper half of that window. A pad
is counted at the delay that its input edge gives (0.19 ns plus 0.42 times the edge at
the head of a chain, 0.20 ns further down, less what the node gains from a sharper
edge). A pad is non-inverting, so it keeps every tap's parity. No pad goes in front of a
trunk inverter: a clkbuf_2 into its 41 fF input took 0.47 to 0.59 ns with a slow edge,
far from the model, so an early trunk branch is padded at its taps
(runs/clock_04_trunk.rst).

Clock budget
~~~~~~~~~~~~

The parts of a clock path take these delays at ss_100C_1v60 with the 5% late
derate that ``scripts/clock_tree.sh`` counts, on the wire values fitted to the
extraction, as the clock stage of route_07 built them. Routed, the tree nets on
met3 and met4 carry 0.18 to 0.20 fF/um (runs/clock_01_paths.rst).

.. list-table:: Clock path budget at ss_100C_1v60 with derate (clock stage of route_07)
   :header-rows: 1

   * - part
     - load, input edge
     - delay (ns)
     - output edge (ns)
   * - clock pin, port buffer buf_8, OCC gate sdlclkp_4 and OCC mux mux2_4
     - 38 fF at the mux, 0.09 to 0.11 ns
     - 1.06 (``clk_core``), 1.08 (``clk_smp``), 0.72 (``clk_cfg``, no OCC gate)
     - 0.23
   * - first trunk inverter, clkinv_16 at the mux, with the joins of the near taps
     - 0.25 to 0.35 pF, 0.23 ns
     - 0.37 (``clk_smp``) to 0.49 (``clk_core``)
     - 0.34 to 0.50
   * - trunk stage, clkinv_16, about 900 um and one inverter
     - 0.20 pF, 0.25 ns
     - 0.35
     - 0.25
   * - tap level, buf_12 (buf_8 where balanced)
     - 0.05 to 0.15 pF, 0.05 to 0.10 ns
     - 0.20 to 0.35
     - 0.10 to 0.38
   * - leaf clock gate, sdlclkp_4
     - 30 fF, 0.15 ns
     - 0.42 to 0.45
     - 0.15
   * - leaf buffer, buf_8
     - 30 fF, 0.15 ns
     - 0.20
     - 0.05
   * - pad, clkbuf_2
     - 9 fF, 0.05 to 0.35 ns
     - 0.18 to 0.34
     - 0.10

A trunk covers about 0.39 ns/mm, against 0.45 to 0.55 ns/mm for the buffer
strides of the earlier trees. The farthest sink behind a leaf clock gate lies about
4.6 mm from its mux, so its budget is 1.08 ns of front end, 2.0 ns for six trunk
inverters over 4.6 mm, 0.25 ns at the tap and 0.45 ns in the leaf gate: 3.8 ns. The
read clock of ``u_ram_l3b`` at 4.59 mm, behind a leaf buf_8, lands at 3.50 ns in
the clock stage. The latest leaves are not the farthest: they are taps in the
middle distance that joined a trunk through one or two extra inverters, such as
``u_fft.u_clock_gate.u_cell_906`` at 3.835 ns, and the balance brings the others up
to them. The clock stage gave 3.835 ns (``clk_core``), 3.721 ns (``clk_smp``) and
3.649 ns (``clk_cfg``) at ss, 2.165, 2.104 and 2.037 ns at tt_025C_1v80 and 1.507,
1.476 and 1.397 ns at ff_n40C_1v95, with global routing of route_07 within 0.01 ns
of these. Routed and extracted, the figures are those of the README's targets
table.

We hold tree nodes to 0.40 ns edges on placement estimates where the balance sizes
them and 0.45 ns on the extraction, inside the 0.5 ns limit, because each
0.1 ns of input edge adds about 0.04 ns to the next level. The clock stage of
route_07 left the slowest trunk edge at 0.51 ns (``clk_smp_trunk_47``, a first
stage with joins) and the slowest tree edge at 0.38 ns. Register clock pins aim at
150 ps at tt_025C_1v80, about 0.25 ns at ss, through the leaf clusters. A cluster's
routed wire can still carry it over. In signoff_07 an sdlclkp_4 drove eight
``clk_cfg`` registers through 31 fF of wire with a 160 ps edge. The touch-up round
after the second ECO round therefore splits every leaf net whose slowest sink edge
on the extraction is over 145 ps at tt, with a clone of its driver that takes the far
half of the sinks (runs/eco_04_touchup.rst).

Skew is judged within ``clk_core`` and within ``clk_smp`` over the sinks behind each
OCC mux only. The five OCC controller registers of each clock sit beside the pins on
the raw clock, about 0.3 ns after the pin, and are left out: they reach the tree
registers only through the OCC gate's enable, which the sign-off run times as a
clock-gating check. Over all
sinks the spread would be the insertion itself. The balance window sets the skew:
after the second round every branch is expected within 0.28 ns of its clock's latest
sink, and the routed result spreads about 0.1 ns further, since the router lays the
tree nets whose pins moved again (runs/clock_03_balance.rst).

Duty cycle: each inverter passes the edges with slightly different rise and fall
delays, and with an even count the differences largely cancel. ``scripts/clock_tree.sh``
reports the change of the high time at every sink behind the control, the latest
falling arrival less the latest rising one. At the clock stage of route_07 it is
-0.02 to +0.24 ns at ss, +0.04 to +0.18 ns at tt and +0.02 to +0.10 ns at ff, against
half periods of 6.41 ns (``clk_core``) and 8.14 ns (``clk_smp``). The CP buffers give
their read word from the falling edge of their clock, and a register takes it at the
next rising edge, so a longer high time shortens that half-cycle path by the same
amount. The sign-off timing runs on propagated rising and falling arrivals and
counts it. The SRAMs' minimum pulse width is 0.98 ns, far inside either phase.

In shift mode ``scan_clk`` reaches every tree through its mux, so hold between the
leaves of different trees is repaired in a pass of its own with the shift
constraints.

Scan chains
-----------

The flow replaces every register with a scan flop and stitches eight chains after
global placement. Each domain's registers are walked in vertical strips 140 um
wide, up one strip and down the next, and the ``clk_cfg``, ``clk_core`` and
``clk_smp`` walks follow one another. Cutting that order into eight equal parts
gives chains of 1,068 or 1,069 registers, and only two of them change domain, each
through a ``dlxtn`` lockup latch that is open while the launching register's clock is
low. A chain whose last register would be a synchroniser's first stage ends one
register earlier. ``scan_out`` is the last register ANDed with ``scan_mode``. The ten
OCC controller registers run on the free-running functional clocks and stay off the
chains, with their scan inputs tied low.
