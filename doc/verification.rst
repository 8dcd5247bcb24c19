Verification plan
=================

The top-level testbench ``prs_tx_tb`` drives ``prs_tx`` only through its ports
and checks every sample on the sample bus against the reference model. It is
written from the specification and the interface document, and runs under
Verilator in eleven runs, each selected by its ``+test`` and ``+part``
arguments. Four more runs of the same bench sweep the resets across the
handshakes between clocks (see Reset matrix below). Every run ends with
``BENCH PASS``, or ``BENCH FAIL`` and the first error.

Bench structure
---------------

``model/gen_cases.py`` takes the layer sets of each run, calls the bit-exact
model for every symbol the run checks, and writes ``tests/cases/NAME.hex``.
A case file holds the time of day, up to eight layer sets (the five register
values of each layer), the number of saturated parts that the builds of each set
give in the model, and one block of 4 x 512 words per symbol, each word
``{Q, I}`` in natural order, with the saturations of that symbol. The bench
programs the registers from the file, so the file and the run cannot drift
apart. It applies the cyclic prefix and the layer rotation itself: cycle c of a
symbol carries layer c mod 4 and word (512 - CP + c / 4) mod 512.

The scoreboard samples the bus in the middle of each ``clk_smp`` cycle. While the
block is unaligned every output must be 0. After an aligning PPS the first
``tx_sym`` must come 2,226 or 2,227 cycles after the pin, which is the
specification's 3 to 4 cycles of PPS latency, symbol 0 of 2,224 cycles from
PPS_LAT = 4, and TX_LAT = 3. From then on each symbol is checked whole. The run
states for each slot and symbol which layer set is expected, and where a reset
makes two outcomes legal, which alternative (the other set, or zeros for an
underrun) is accepted. A symbol that matches neither fails with the first
differing cycle, layer, word and values.

Other checks run in every run:

- ``syn_fcw`` changes only with ``syn_fcw_stb`` and is 0 during ``rst_smp_n``.
  This rule and the next are judged from the bench's second assertion of the
  resets on. A start from random flops can hold a reset synchroniser at 0 from
  time zero, and a two-state simulator then sees no reset edge until that
  second assertion.
- ``syn_fcw_stb`` is never high while ``scan_mode`` is 1.
- ``scan_out`` is 0 while ``scan_mode`` is 0.
- The AXI ready and valid outputs are low while ``rst_cfg_n`` is asserted,
  ``awready`` equals ``wready``, and B and R hold until they are taken.
- The SRAM models return undefined data for a read and a write of one address
  in one cycle and print ``SRAM COLLISION``. A CP buffer read within 100 ns of
  a write to it, or written within 100 ns of a read, is an error, and so is a
  CP buffer port selected at its clock edge while ``scan_mode`` is 1. The bench
  copies its own ``scan_mode`` into a variable of the 512x32 model's file, so the
  model needs no path into the design and still builds alone.
- The IFFT's clock gate holds both delay-line macros still while no build runs.
  The 256x32 model counts the clock edges at its pins in a package of its own
  file, and the count must not move between the reset and the first request of
  every data run, nor after the last build of the first part of
  ``+test=mixed``. The specification does not state this; the bench takes it
  from the plan's clock gate on the IFFT between builds.
- A watchdog ends the run at 30 ms of simulated time (60 ms for the DPLL runs).

The bench samples the DUT at a clock edge and drives its inputs 1 ns after it.
``clk_core`` takes ``+period_ns``, and ``clk_cfg`` is made by the same process
at twice the period with rising edges aligned. ``scan_clk`` runs at 50 ns.

Synthesizer model
~~~~~~~~~~~~~~~~~

``clk_smp`` comes from a model of the RF synthesizer. It loads ``syn_fcw`` on
each strobe and runs at

  f = 61.44 MHz x (1 + 2^-13 (FCW - FCW0 + E))

where FCW0 = 0x800000 is the word that FCW_NOM is programmed to before the
first DPLL commit and E is the synthesizer's own error in LSB. Before the first
strobe it runs at FCW0. With E = 0 and FCW = FCW0 the period is exactly
16.276 ns. Edges are placed on a picosecond grid with the fraction carried,
so the mean frequency is exact.

In the DPLL runs PPS_PERIOD is 6,410 cycles, a second of 104 us, so that a run
of fourteen seconds fits the time budget. This is twice 3,205 cycles, after
which ``clk_core`` and ``clk_smp`` return to the same phase, so with an exact
clock every PPS meets both clocks at the same phase. One LSB moves the phase by
0.78 cycles a second. The loop gains KP 246, KI 82, SHIFT 8 and AVG_SHIFT 2
then give a proportional gain of about 0.75 and an integral gain of about 0.25,
which settle E = 13 (1,590 ppm fast) to FCW0 - 13 in about eight updates.

The data runs keep ``clk_smp`` at 16.276 ns, set the gains to 0 and PPS_PERIOD
to 4,000 cycles, so that an aligning PPS can be sent every 4,000 cycles. The
DPLL edges run also returns ``clk_smp`` to 16.276 ns before its integrator-limit
exits, whose words lie far outside the synthesizer's tuning range.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - run
     - checks
     - covers
   * - ``+test=workload``
     - Comb 2 on all four layers, AMP 2,047 (no saturation in the model). Set A
       in slot 0 (symbols 1 to 13), set B committed while aligned and copied at
       the request for slot 1 symbol 0, slot 1 symbols 0 to 2 (long and short
       CP). Every sample checked, FEED_MAX must be 2,048 and is printed as
       ``FIGURE feed_cycles``, no underrun, no saturation, TIME. Prints
       ``traffic_start_ns`` and ``traffic_end_ns`` for the power window.
     - R1, throughput, power activity
   * - ``+test=mixed``
     - Combs 4, 6 and 12 with k_off, l_start and each NSYM, periods of 4 to
       4,096 slots with offsets, a muted layer and one sent only by its own
       muting bit, a disabled layer holding an invalid setting, a second set
       committed while aligned. Then a full-scale set after realignment: comb 2
       at AMP 4,095 on three layers, whose symbols 1 (positive) and 11 (negative)
       saturate in the model, and comb 4 at AMP 4,095. Every sample checked,
       SATURATION_COUNT equal to the model's count after each set and after
       symbol 3, STATUS.SATURATION with it, cleared by W1C only under its strobe.
     - mapping, occasions, muting, saturation
   * - ``+test=dpll +part=loop``
     - Closed loop from E = 13 over nine updates: every update checked against
       the loop equations (PHASE_ERROR, strobe word, FCW, FCW_AVG), e within 1
       and FCW within 2 of FCW0 - 13 at the last two. A spurious PPS at 0.3 s is counted and ignored.
       One missing PPS: at 1.5 PPS_PERIOD one strobe with FCW_AVG, within 1 LSB
       of the settled word, HOLDOVER set. The second PPS after the gap sends
       exactly FCW_AVG and clears HOLDOVER.
     - R2, R3, R4, spurious PPS
   * - ``+test=dpll +part=edges``
     - No strobe before the first DPLL commit, one FCW_NOM strobe per commit
       before lock and after ``rst_smp_n``, none after ``rst_cfg_n`` following two
       commits or one, and the DPLL keeps the committed PPS_PERIOD. Loss before
       the first lock sends FCW_NOM. With an exact clock the second PPS reads
       e = 0. After REALIGN, one update and a loss send the seeded FCW_AVG.
       Two holdover exits with SHIFT 31 and FCW_NOM committed 2^17 below and
       then above FCW_AVG load an integrator beyond ±(2^47 - 1), so the exit
       words are FCW_NOM + 65,535 and FCW_NOM - 65,536. A DPLL commit after
       lock sends no strobe.
     - R3, R4, R5, R12, S1, S4, S5
   * - ``+test=dpll +part=rescale``
     - PPS_PERIOD 6,000 with PPS edges 6,000 cycles apart. KP and KI 0, SHIFT 0,
       FCW_NOM 0x9A0000, AVG_SHIFT 8: four updates send 0x9A0000, then
       AVG_SHIFT 4 is committed while locked, one more update, and the loss at
       1.5 PPS_PERIOD must send 0x9A0000 with FCW_AVG reading 0x9A0000. Then a
       REALIGN, KP 1,500 and KI 300 with PPS offsets that move the average, a
       commit of a new KP alone that leaves the accumulator, AVG_SHIFT 4 to 12,
       one update and a loss, each word and FCW_AVG from the bench model. Listed
       under ``[[extra_bench]]``
     - R18
   * - ``+test=resets +part=alone``
     - Each reset alone in traffic at its minimum length, with an AXI access in
       the first cycle after it: ``rst_cfg_n`` (requests presented during it are
       not taken, ENABLE clears, the active set and the DPLL settings survive),
       ``rst_core_n`` (the symbol on air goes on, one underrun, then zeros),
       ``rst_smp_n`` (outputs zero at once, FCW_NOM again, realignment sends the
       kept set). A long PPS pulse with ``rst_core_n`` past PPS_PERIOD / 2 in its
       high phase and another with ``rst_smp_n`` make no PPS event. ``rst_cfg_n``
       after an even commit count. All three resets from a random point, released
       in a random order, then a full restart.
     - R10, R12, S2, S4, S5
   * - ``+test=resets +part=core``
     - ``rst_core_n`` at each cycle from 4 before to 4 after a boundary, and at
       1,000, 2,050 and 2,175 cycles into the build. The underrun count must
       rise by exactly the symbols that the reset can spoil, and every spoiled
       symbol must be zeros. The handshake then builds a new set correctly.
     - R10
   * - ``+test=resets +part=smp``
     - ``rst_smp_n`` at each cycle from 2 before to 3 after a boundary and at
       1,000, 2,050 and 2,170 cycles into the build, each followed by
       realignment and a checked symbol 1. ``rst_smp_n`` at each of 13 cycles into a DPLL commit and
       ``rst_cfg_n`` at each of 9: the last word sent is the committed one or the
       commit is dropped whole, DPLL_PENDING clears, and the next commit works.
     - R10, R12
   * - ``+test=resets +part=realign``
     - A PPS without REALIGN changes nothing. REALIGN with its PPS detected at
       each cycle from 2 before to 2 after a boundary and at 40, 1,300 to 1,302
       and 2,100 cycles into a build, and the REALIGN write itself on a
       boundary: symbol 1 after each realignment is exact and no underrun is
       counted. The aborts at 1,300 to 1,302 cycles come while the IFFT is
       sending samples, in three phases of the layer rotation, so a sample of
       the aborted build written into the buffer that has just left the air
       breaks the SRAM model's 100 ns rule.
     - R10, S3
   * - ``+test=config``
     - COMMIT without PPS completes at once. A refused COMMIT for each check
       (pair, K_OFF, L_START + L_PRS, P low and high, OFFSET) sets CONFIG_ERROR,
       changes nothing, and lets the other CTRL bits act. While aligned
       COMMIT_PENDING holds, layer writes and a second COMMIT return SLVERR with
       no effect, and the copy follows once unaligned. ``rst_cfg_n`` at each
       cycle from one before to four after the COMMIT leaves the old or the new
       set whole on air.
     - R11, S6
   * - ``+test=axi``
     - Reset values and writable bits of every register, unmapped and misaligned
       addresses (SLVERR, read data 0, no effect), byte strobes including W1 and
       W1C bits, a read and a write of one register presented together, address
       without data and data without address, back-pressure on B and R, and
       DPLL_COMMIT while DPLL_PENDING. A distinct byte pattern in every staging
       register of the four layers and every RW DPLL register, read back after
       writes and reads of the others, writes without strobes and to read-only
       and unmapped addresses, and again after a write with one to four byte
       strobes to each.
     - interface
   * - ``+test=occ``
     - The four disabled layers get OFFSET 4,095, and a ToD whose low byte is 0
       aligns to SFN 0, so every slot index lies below OFFSET. The bus carries
       zeros and TIME reads SFN 0 in slot 0. Then, while the next build writes the
       CP buffers and with a DPLL commit in flight, the clocks stop and shift
       starts with ``scan_clk`` stopped. While the functional clocks run there, no
       output may change. Two falls of ``scan_en`` from that state each give
       exactly two ``clk_smp`` pulses one period apart, seen on ``tx_layer``, and
       the outputs are quiet again after each rise. Then ``scan_clk`` runs with
       ``scan_in`` inverted every cycle. Outputs change only on its rising edges,
       and the sample bus, the control word or ``scan_out`` must change within
       4,096 cycles. A third capture from the shifted state may change the
       ``clk_smp`` outputs on at most two consecutive ``clk_smp`` edges,
       ``scan_out`` on at most two edges of each functional clock, and AXI not at
       all. No strobe appears. The RTL's own assertions in ``occ`` check the
       pulses of both OCCs. The resets are asserted through the test-mode bypass
       before ``scan_mode`` falls, and the block then runs again. Every check
       holds on the RTL, where the sample domain steps on ``scan_clk`` in shift,
       and on a scan-inserted netlist, where the chains shift instead.
     - R12, OCC

Coverage of the review findings R6 to R9 comes from the flow, not the bench.

PRS symbols cannot make stages 6 and 7, or the W128 and W32 multipliers,
saturate. ``tb/ifft_stage_bound.py`` computes the model's IFFT without rounding
for every c_init that the n_ID, slot and symbol ranges give, every comb and
offset, at AMP 4,095, and adds the largest rounding error of each stage. The
largest stage 7 part is 6,519.4 plus at most 30 LSB of rounding, against the
limit of 8,191, while stage 8 reaches 8,102 in the model and saturates in a few
symbols. The saturation logic of those stages is therefore checked by no run.

The sweeps are limited by the time budget of 40 s for all runs. The eleven runs
simulate about 11.1 ms together and take 25 s to 35 s one after another,
depending on the load of the machine (Verilator 5.046, one thread, 250 to
470 us of simulated time a second).

The exact cycle in which ``clk_smp`` decides a buffer's validity is not visible
at the ports, so ``resets +part=core`` accepts one or two underruns for a reset
that starts within three cycles of a boundary or ends within 16 cycles of the
next, and exactly one elsewhere.

Reset matrix
------------

The specification gives ``rst_core_n`` and ``rst_smp_n`` a minimum length of 8
``clk_smp`` cycles and ``rst_cfg_n`` one of 8 ``clk_cfg`` cycles. Every reset in
the bench is held for exactly that length unless stated otherwise. The four
runs below belong to the same bench and are listed under ``[[extra_bench]]`` in
the sign-off configuration, because the eleven runs already take 26 s to 36 s
of the 40 s budget. The coverage and mutant checks run them, but the sign-off
bench check runs only the eleven, so they are not part of its verdict.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - run
     - checks
     - covers
   * - ``+test=resets +part=done``
     - ``rst_smp_n`` and then ``rst_core_n`` at each of 12 consecutive cycles
       from 2,055 to 2,066 cycles after a boundary. Done toggles 2,059 or 2,060
       cycles after the boundary and is taken by ``clk_smp`` one or two cycles
       later, so the sweep runs from about three cycles before the toggle to
       about six after the take. After ``rst_smp_n`` the bus is idle at once,
       one FCW_NOM strobe follows the release, and after realignment symbol 1
       is exact with no underrun. After ``rst_core_n`` exactly one underrun is counted and every
       later symbol is zeros. The handshake then builds a committed set again.
     - R10
   * - ``+test=resets +part=snapshot``
     - The status snapshot runs one round in six or seven ``clk_smp`` cycles and
       starts again after either reset. ``rst_cfg_n`` at 12 consecutive
       ``clk_cfg`` cycles from a fixed point after the previous release: a STATUS
       read in the first cycle after it shows DPLL_PENDING and not ALIGNED, and
       14 cycles later UNDERRUN_COUNT, PPS_SPURIOUS, FCW and TIME read the values
       that ``clk_smp`` kept (1, 1, FCW_NOM and the last symbol). The snapshot
       registers read 0 during a long ``rst_smp_n``. ``rst_smp_n`` at 12
       consecutive ``clk_smp`` cycles, each after a DPLL commit of a new FCW_NOM:
       DPLL_PENDING in the first cycle after it, one strobe with the committed
       word, then FCW with that word and the counts and TIME at 0.
     - R10
   * - ``+test=resets +part=together``
     - The pairs ``rst_core_n`` and ``rst_smp_n``, ``rst_core_n`` and
       ``rst_cfg_n``, ``rst_smp_n`` and ``rst_cfg_n``, and all three, each pair
       twice, asserted together at a random point of a symbol and a random
       fraction of a cycle and each released at its own minimum length. ID read
       in the first cycle after the last release, the bus idle, one FCW_NOM
       strobe at the release of ``rst_smp_n`` unless ``rst_cfg_n`` was part of
       it, UNDERRUN_COUNT 0 after ``rst_smp_n``, then the staged set (kept
       through ``rst_cfg_n``) committed again and three exact symbols with no
       underrun.
     - R10, R12, S5
   * - ``+test=resets +part=toggle``
     - ``rst_smp_n`` alone in traffic three times while the done toggle stands
       at 1, as counted from the builds since the bench start: 1,000 cycles
       after the boundary of symbol 5 (five builds done, the sixth aborted),
       2,120 cycles after that of symbol 1 (two more done, none running) and
       1,000 cycles after that of symbol 4 (four more done, the fifth aborted),
       each after a realignment. The last build before each reset is the 5th,
       2nd and 4th since the request tag restarted, so one of them returns tag 0
       however the count starts. The bus is idle from each assertion to the next
       aligning PPS and every symbol after it is exact, seven after the last
       reset. Every ``syn_fcw_stb`` must match exactly one release (seen 9 cycles
       after it) or one loss of reference 1.5 PPS_PERIOD after an aligning PPS
       (seen 6,005 or 6,006 cycles after the pin), all with FCW_NOM. No AXI output
       changes while no request is presented, STATUS shows DPLL_PENDING in the
       first cycle after each release, and STATUS, UNDERRUN_COUNT,
       SATURATION_COUNT, PPS_SPURIOUS, TIME, FEED_MAX, PHASE_ERROR, FCW and
       FCW_AVG read 300 cycles into symbol 2 after a realignment return the
       values and responses that they returned before the first reset.
     - R10
   * - ``+test=resets +part=pending``
     - Layers disabled and committed, aligned, then a set staged and COMMIT
       written during symbol 3 of slot 0, and ``rst_core_n`` held for exactly 8
       ``clk_smp`` cycles 900 cycles into the symbol, three times with the
       release at three phases of ``clk_core``. ALIGNED stays 1, COMMIT_PENDING
       reads 1 until 40 cycles before the request for symbol 0 of slot 1 and 0
       within 100 cycles after it, there is exactly one extra underrun, the rest
       of slot 0 is zeros, and where the set sends in slot 1 its symbols 0 to 2
       are exact. Listed under ``[[extra_bench]]``
     - R19
   * - ``+test=resets +part=abort``
     - Full-scale set 2 of the mixed case, whose symbol 1 build gives 6
       saturation events in the model. One alignment and ENABLE cleared give
       the baseline count. A second alignment, then ``rst_smp_n`` for 8 cycles
       100 ``clk_smp`` cycles after the PPS pin, about 130 ``clk_core`` cycles
       into the build of symbol 1: SATURATION_COUNT and STATUS.SATURATION stay
       at the baseline, since the build is aborted before any stage result.
       A third alignment sends symbol 1 exactly, adds the model's 6 events and
       no underrun. Listed under ``[[extra_bench]]``
     - R10

Together with the eleven runs this gives the following matrix. The build
request and the DPLL commit are swept by the existing runs, the done and the
status snapshot by the new ones.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - case
     - ``rst_core_n``
     - ``rst_smp_n``
     - ``rst_cfg_n``
   * - alone at minimum length, in traffic, access after it
     - resets alone
     - resets alone
     - resets alone
   * - each cycle of a build request
     - resets core (-4 to 4)
     - resets smp (-2 to 3)
     - not involved
   * - each cycle of a done
     - resets done
     - resets done
     - not involved
   * - each cycle of a DPLL commit
     - not involved
     - resets smp (13 cycles)
     - resets smp (9 cycles)
   * - each cycle of a status snapshot
     - not involved
     - resets snapshot
     - resets snapshot
   * - alone with the done toggle at 1
     - not involved
     - resets toggle
     - not involved
   * - around a layer set copy
     - resets pending (one cycle, three phases)
     - not swept
     - config (-1 to 4)
   * - in pairs and all three, random point
     - resets together
     - resets together
     - resets together
   * - all three, random release order
     - resets alone
     - resets alone
     - resets alone

A random start state comes from three sources. The runs reset the block at
random points of traffic (``resets alone`` and ``resets together``, drawn from
``+seed``). All fifteen runs also pass on the RTL from random flop and
variable states (Verilator ``+verilator+rand+reset+2`` with seeds 2, 3 and 4),
and the sign-off netlist runs start the eleven from three random states and
from all ones, while the mutant runs start from all ones.

After a release of ``rst_smp_n`` alone the timing unit takes a done toggle that
stands at 1 as a done (see Resets in the specification). ``resets +part=toggle``
meets this case three times, and at the third reset the returned tag equals the
request tag 0, so buffer 0 is marked valid. The run finds no change at the
ports beyond the documented effects of the reset. It was seen to fail on a copy
of ``cp_read`` that reads a valid buffer for the symbol on air at alignment,
with samples before the first ``tx_sym`` after the third reset and after no
other (``resets +part=smp`` fails on that copy too, ``alone``, ``done`` and
``together`` pass). It also fails when the bench forces one extra
``syn_fcw_stb``, one ``tx_i`` or ``s_axi_rdata`` cycle while they must be
still, or one bit of a reference register value.

Coverage and mutants
--------------------

Over the eleven runs the bench reaches 99.7% of the RTL's lines (1,237 of
1,241) and 99.1% of its branches (538 of 543), against bars of 90%. The four
reset matrix runs add nothing to either (signoff_07). The five branches that no run reaches
are these:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - branch
     - reason
   * - ``build_seq``, FEED_MAX stop at 4,095
     - A feed takes exactly 2,048 cycles, because the stream has no bubble,
       so the count stays far below its stop.
   * - ``build_seq``, a feed cycle without a bin
     - The stream has no bubble, which the workload run checks through FEED_MAX.
   * - ``cp_write``, SATURATION_COUNT stop at 65,535
     - The full-scale symbols of ``+test=mixed`` give at most six saturated
       parts each, so the stop would need more than 10,000 symbols.
   * - ``timing_unit``, the request after slot 19 symbol 13
     - Alignment always starts at slot 0, and slot 19 ends 10 ms later, which
       is nearly all of the 11.1 ms that the runs simulate together.
   * - ``ifft512``, a datapath clock edge with no bin, no running build and no
       clear
     - The clock gate opens only for a bin or a running build, and a bin with
       no running build either launches one or meets a clear. Only the gate's
       test enable gives such an edge.

The occasion wrap in ``numerology_occasion`` (a slot index below OFFSET) is
reached by ``+test=occ``, but it has no effect at the ports. It needs
s < OFFSET < 2^P, and then (s - OFFSET) mod 2^P is never 0, so the slot is no
occasion with or without the wrap.

Six mutants of the mutant check survive the bench, and the check passes with
27 of 30 over all modules and 17 of 20 in control logic. Five of them (4, 30,
90, 100 and 107) change no output in functional mode, and the sixth (13) sits in
the stage 7 saturation that no PRS symbol reaches. The records of the second and third mutant runs give
the reason or proof for each. Mutant 14, which holds the IFFT clock gate's test
enable at 1, is caught by the delay-line clock check.

Netlist checks
--------------

Five short checks of the project's own run on netlists, outside the bench. Each was
seen to fail on a damaged copy of its input, and the reset view check also on the
netlists of the RTL before the DPLL and snapshot enables took the retimed views and
before COMMIT_PENDING and the pending DPLL_COMMIT cleared from a retimed view of
``rst_cfg_n``.

.. list-table::
   :header-rows: 1

   * - check
     - what it judges
   * - ``scripts/four_state_reset.sh``
     - Icarus, four-state: no control output is unknown after reset
   * - ``scripts/scan_chains.py``
     - eight chains traced from ``scan_out`` to ``scan_in``, lengths within 10%, a
       lockup latch clocked by the launching domain at every domain change, no
       OCC controller on a chain, no chain ending on a synchroniser's first stage,
       ``scan_out`` gated by ``scan_mode``
   * - ``scripts/scan_shift.sh``
     - Icarus on the netlist in shift: a pattern comes out of every chain after
       exactly its traced length
   * - ``scripts/occ_capture.sh``
     - Icarus on the netlist in capture, three captures back to back: exactly two
       pulses at the functional period (within 1%), each phase at least 40% of the
       period, nothing else until ``scan_en`` rises, then ``scan_clk`` pulses only.
       It runs once with zero delay and once with the SDF of each of
       ss_100C_1v60 and ff_n40C_1v95, written by ``scripts/occ_sdf.tcl`` from the
       routed database and the sign-off extraction
   * - ``scripts/reset_views.py``
     - structural: no view of another domain's reset that asserts asynchronously
       reaches a clock gate's enable through logic alone, unless every register
       behind the gate is reset by the same view. A domain's own reset may reach
       a gate with registers behind it that it does not reset only where the
       reset abandons what they hold, or where the timing senses of the Liberty
       arcs on the way show that the assertion can only lower the enable. It
       runs on the synthesised netlist in CI and on the final netlist in
       ``make checks``

The scan shift simulation has no clock skew, so it passes with a lockup latch
removed; only the structural check finds that. The SDF runs annotate the OCCs, the
logic that drives them and the buffers from each mux to one leaf register, and
judge the pulses at the mux outputs and at that leaf. A runt behind a gate in
another branch of the tree would not be seen, and Icarus filters pulses narrower
than a cell delay.

Trunk routes
------------

``flow/trunk_check.tcl`` judges the clock trunk nets in the layout flow: each
must have a wire no longer than 1.1 times its span plus 20 um, with half as much
again for a net of more than two pins. The trunks stage fails on it after
routing the trunks alone, and the route stage after the whole detailed route;
each ECO route reports it. Run on route_09's routed database, where the router
had detoured the trunks, it fails 9 of the 162 trunk nets
(``clk_core_trunk_26_clk``: 3,238 um against a limit of 1,506 um). It judges
length only; the insertion and skew that follow are judged by
``scripts/clock_tree.sh`` on the extraction.

Transmit advance (release 1.3)
------------------------------

The release's runs keep their checks with two additions for TX_ADVANCE. 0x05C
is left out of the unmapped list of ``+test=axi``, because it answers OKAY. The
scoreboard expects the first ``tx_sym`` after an aligning PPS 2,226 - A or
2,227 - A cycles after the pin, where A is the committed advance (0 in every run
but the advance runs), or either of two values of A where a commit races the
alignment.

Five runs check the advance. ``+test=advance +part=shift`` is the twelfth and
last run that ``design.json`` allows, and the other four are listed under
``[[extra_bench]]`` beside the reset matrix runs. The edges of
``clk_core`` and ``clk_smp`` repeat every 52,164.58 ns (4,069 and 3,205 cycles),
so PPS pins a whole number of these steps apart meet both clocks in one phase.
The shift and period runs record the sample bus for 9,200 cycles from each pin.
From cycle 12 on, cycle c at A must equal cycle c + A at A = 0, with zeros for
a symbol 1 sent as zeros, and the DPLL record (e, FCW and FCW_AVG of each
update, cycle and word of each strobe) must be the same.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - drives and checks
   * - ``+test=advance +part=shift``
     - PPS_PERIOD 3,200, the DPLL runs' gains, and the same PPS stimulus at
       each advance of the case file (0, 1, 156, 157, 1,000, 2,047): the
       aligning PPS and two updates with e = -5 and -10. The next advance,
       committed after the first update, changes nothing until the REALIGN that
       ends the step. Each alignment is compared with A = 0. Symbol 1 is exact up
       to 156, and zeros with one underrun (UNDERRUN_COUNT, STATUS) from 157.
   * - ``+test=advance +part=period``
     - PPS_PERIOD 2,000, pulses 1,997 cycles apart, at A = 0 and A = 2,047: e = 3
       and 6 within one, a missing pulse (FCW_AVG, HOLDOVER), no strobe at the
       first PPS in holdover, and an exit with one FCW_AVG strobe, e of 14 to 16,
       FCW and FCW_AVG as the model gives. A = 2,047 is compared with A = 0.
   * - ``+test=advance +part=commit``
     - Gains 0, PPS_PERIOD 1,000, and pairs of PPS_LAT and A (4, 2,000) and
       (9, 1,900) whose sums differ from the mixed ones, with FCW_NOM 40 and 60
       above FCW0. A DPLL_COMMIT of the other pair meets the PPS after ENABLE 0
       to 16 ``clk_core`` cycles after the write's ``clk_cfg`` edge. The new
       pair must be used exactly when the FCW_NOM strobe puts the DPLL's load
       before the aligning cycle, and the sweep must show both pairs and a load
       in that cycle. With REALIGN and DPLL_COMMIT in one write and the PPS 3 to
       8 cycles after its acceptance, either pair is legal, never one of each.
       A REALIGN after DPLL_PENDING clears uses the new pair.
   * - ``+test=advance +part=realign``
     - A = 153, four REALIGNs with the aligning cycle from the boundary at the
       end of symbol 2 to three cycles after it, so that the request for symbol
       1 waits up to three cycles. Symbol 1 is exact with no underrun each time.
   * - ``+test=advance +part=resets``
     - Reset value 0, 0x7FF after writing all ones, byte lanes 0 (bits 7:0) and
       1 (bits 10:8), and no effect from lanes 2 and 3 or from no strobe.
       Traffic at A = 100, then each reset alone after a commit not yet used.
       After ``rst_cfg_n`` (1,500 committed) TX_ADVANCE reads 0 in the first
       cycle and the next alignment uses 1,500. After ``rst_smp_n`` (700
       committed) it reads 700, one FCW_NOM strobe follows, ALIGNED clears,
       and the next alignment uses 700. ``rst_smp_n`` after ``rst_cfg_n`` gives no strobe
       and A = 0 until a commit of 300.

For the advance the model has ``aligning_load``, ``symbol1_outcome`` (exact or zeros, from a
buffer valid 2,063 cycles after its request and the request's wait at a
REALIGN), ``aligned_symbols`` and a ``tx_advance`` DPLL
setting. Three tests cover the move of every symbol by A, the
specification's symbol 1 limits, and e = 0 for an exact PPS at PPS_PERIOD 2,000
and A = 2,047. ``advance.hex`` holds four layers (combs 2, 4, 6 and 12), the
model's symbols 1 to 7 of slot 0, and at word 176 the six advances, each with
the outcome of symbol 1 at PPS_LAT 4 from ``symbol1_outcome``. The bench derives
the outcome for any A from that table.

Coverage and mutants count the twelve runs and the eight ``[[extra_bench]]``
runs, the advance runs among them. Every shift alignment meets the clocks in one
phase. The request wait is checked at A = 153 alone, and ``rst_core_n`` is
never asserted at a nonzero advance.

Regenerating the vectors
------------------------

The case files are committed with their generator and regenerated by::

  python3 model/gen_cases.py

The first line of each file names the generator. ``gen_cases.py`` stops if a
workload symbol saturates in the model, or if a build that a run may make
without checking it saturates, since the saturation count that the bench reads
would then depend on where the run stops.
