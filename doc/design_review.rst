Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second set of cases came from a later reading of the
plan, and a third, R13 and R14, from a reading of the clock trunk design against
the requirements before it was built. A fourth, R15 to R17, came from a reading
of the plan for the transmit advance of release 1.3 against the released
specification and RTL, and a fifth, R18 to R20, from a check of the RTL with the
transmit advance at its ports. Each fault below gives the failing case, its severity,
the fix that is now in the specification, and the bench run or flow run that
covers it. Bench runs
are named by their ``+test`` and ``+part`` arguments and are described in the
verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Layer 0's Gold pre-roll of 1,600 steps was not in the symbol budget. At 8
       steps a cycle it adds 200 cycles, giving 2,828 cycles against a symbol of
       2,782, so layer 3 underruns every symbol.
     - serious
     - x2 is loaded from c_init through a fixed 31 x 31 GF(2) jump matrix in one
       cycle, and x1 after 1,600 steps is a constant. The build takes about
       2,630 cycles.
     - ``test=workload`` (comb 2 on four layers over long- and short-CP symbols, fails
       on any underrun)
   * - R2
     - The phase error had the wrong sign. With e = count - PPS_LAT a fast
       ``clk_smp`` gives a positive error, and positive gains speed it up further
       until FCW saturates.
     - serious
     - e = PPS_LAT - count, positive gains, and a larger FCW raises the
       frequency.
     - ``test=dpll part=loop`` (closed loop with the bench's ``clk_smp`` following the FCW, from
       a frequency offset)
   * - R3
     - Holdover exit loaded the integrator with FCW_AVG, which is in other units.
       With FCW_NOM 8,388,608, SHIFT 8 and FCW_AVG 8,388,808 the word jumps by
       32,568 LSB.
     - serious
     - The integrator is loaded with ((FCW_AVG - FCW_NOM) << SHIFT) - KP e, so
       the first word after holdover equals FCW_AVG.
     - ``test=dpll part=loop`` (holdover exit with no FCW step)
   * - R4
     - The average truncated each update, so an offset of 200 LSB with AVG_SHIFT 8
       never reached it, and it started from its reset value.
     - serious
     - A 40-bit accumulator keeps AVG_SHIFT fraction bits, FCW_AVG is rounded,
       and the accumulator is seeded at the first update. Holdover before the
       first lock sends FCW_NOM.
     - ``test=dpll part=loop`` (holdover word within 1 LSB of the settled FCW),
       ``test=dpll part=edges`` (loss before lock)
   * - R5
     - The first PPS loaded the counters PPS_LAT cycles late, so the next PPS read
       e = -PPS_LAT with an exact clock.
     - minor
     - The first PPS loads the counters with PPS_LAT.
     - ``test=dpll part=edges`` (e = 0 at the second PPS with an exact clock)
   * - R6
     - The CP macro pin edges were wrong. Clock, select and address pins sit on
       the left and right edges, so columns flush with the core edge leave pins
       without a channel.
     - serious
     - Vertical channels west of, between and east of the two macro columns,
       every channel at least 60 um.
     - ``scripts/check_floorplan.py`` and the global-route estimate of run
       place_03 (no overflow)
   * - R7
     - The 4.0 ns insertion cap fails with a stock tree from the southwest
       corner: 1.37 ns before the trunk plus about 3.2 ns of buffered trunk.
     - serious
     - One cloned clock gate or buffer per cluster of ten registers, a trunk of
       clkinv_16 repeaters from each mux to the taps of its sink regions with
       one buf_12 level below each tap, built by the flow, and padding for
       early branches and leaves; the ECO balances it again on the extraction
       in two rounds, with no pad in front of a trunk inverter. Earlier
       designs, a hand trunk with the tree builder below it, a clkbuf_16 tree
       balanced by sizing down and trees of buf_12 levels, missed by 0.3 to
       1.7 ns once extracted.
     - ``scripts/clock_tree.sh`` at every corner on the extraction. route_07
       with eco_12 and eco_13: insertion 3.72 to 3.84 ns at ss, skew 0.370 and
       0.283 ns at ss, both within their limits at every corner
       (runs/clock_01_paths.rst, runs/clock_02_tree.rst,
       runs/clock_03_balance.rst, runs/clock_04_trunk.rst)
   * - R8
     - The logic budget per stage left out clock-to-output and setup, so nine
       full adders missed by about 0.2 ns.
     - serious
     - About 10.5 ns of logic a stage, eight full-adder levels, with the
       multipliers pipelined to that.
     - placed timing at ss_100C_1v60 within 5% of each period (run place_03)
   * - R9
     - The locked cell limit is twice the planned size.
     - minor
     - None. The limit is a ceiling for the size check, and the planned size is
       held by IFFT_W and the placed-cell figure.
     - placed-cell figure in the run records
   * - R10
     - A reset of one domain could make the request and done toggles match
       falsely, so a half-built buffer went on air. A lost DPLL commit toggle and
       a REALIGN next to a boundary failed the same way.
     - serious
     - Buffer index and tag with each request, valid only on its own tag, valid
       cleared during the other domain's reset, toggles masked during a foreign
       reset and taken as reference after it, REALIGN merged into the next PPS.
     - ``test=resets`` parts ``core``, ``smp`` and ``realign`` (each reset alone
       around a boundary and inside a build and a DPLL commit, REALIGN beside a
       boundary)
   * - R11
     - A layer set could be torn between the commit check and the copy, for
       example comb 12 with two symbols for a whole slot.
     - serious
     - COMMIT_PENDING from commit to copy with layer writes refused, the pending
       flag registered on ``clk_core`` before the copy, staging registers without
       reset.
     - ``test=config`` (SLVERR during pending, ``rst_cfg_n`` around the copy)
   * - R12
     - In test modes the strobe took scan patterns, so the synthesizer moved
       ``clk_smp`` during capture. After a reset it kept a stale word.
     - serious
     - ``syn_fcw_stb`` low while ``scan_mode`` is 1, FCW_NOM with one strobe after a
       commit and after ``rst_smp_n`` until the first lock.
     - ``test=occ`` (no strobe in shift), ``test=dpll part=edges`` (FCW_NOM
       after reset)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The averager was seeded with FCW instead of FCW << AVG_SHIFT. With
       AVG_SHIFT 4 and FCW 8,000,000 the average reads 500,000 after the first
       update, and a loss soon after lock sends that word.
     - serious
     - The seed is FCW << AVG_SHIFT in a 40-bit accumulator.
     - ``test=dpll part=edges`` (loss right after one update)
   * - S2
     - A domain reset during a long PPS pulse created a false PPS edge, either
       from the cleared ``clk_core`` register or from the cleared synchroniser.
     - serious
     - The ``clk_core`` PPS and ToD registers have no reset, and the ``clk_smp``
       synchroniser and edge detector reset to 1.
     - ``test=resets part=alone`` (long PPS pulse with each reset inside it)
   * - S3
     - A REALIGN in the middle of a build issued a request that changed the held
       fields under the running build.
     - serious
     - The sequencer copies the fields on acceptance, and a new request aborts
       the running build and drops its samples in the IFFT.
     - ``test=resets part=realign`` (REALIGN at several phases of a build)
   * - S4
     - ``rst_cfg_n`` alone cleared the DPLL commit toggle, so the DPLL reloaded
       reset values after an odd number of commits.
     - serious
     - ``clk_smp`` ignores the commit toggle while ``rst_cfg_n`` is seen asserted
       and takes its level as the reference afterwards.
     - ``test=dpll part=edges`` (after odd and even commit counts)
   * - S5
     - Releasing ``rst_smp_n`` sent FCW_NOM before software had written it.
     - serious
     - No strobe until a DPLL commit since ``rst_cfg_n``, and the committed set is
       sent again after later ``rst_smp_n`` releases.
     - ``test=dpll part=edges`` (bench ``clk_smp`` follows the control word)
   * - S6
     - A COMMIT before timing starts never completed, because the copy waited
       for a slot boundary.
     - serious
     - The copy happens at once while the timing unit is not aligned.
     - ``test=config`` (commit without PPS)

Clock trunk review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - Once the OCC mux drives a clkinv_16 (38 fF) instead of a buf_12, the front
       end grows from 0.94 to about 1.1 ns at ss. With the first repeater 1 mm
       out, the mux2_4 would drive 0.24 pF and take 1.12 ns with a 1.07 ns edge,
       over the 0.5 ns slew limit.
     - serious
     - The first inverter of every trunk stands at its mux output, and the
       budget carries 1.1 ns of front end.
     - The clock stage's front-end report per clock at ss (route_07): mux
       outputs at 1.059 ns (clk_core), 1.079 ns (clk_smp) and 0.715 ns
       (clk_cfg) with a 0.23 ns edge, the first inverter 4.1 to 5.5 um from
       its mux.
   * - R14
     - With trunk delay growing with distance, the latest sink becomes the
       farthest, 4.6 mm away behind a cloned sdlclkp_4: 1.1 + 1.6 + 0.45 + 0.5
       = 3.65 ns, about 0.35 ns under the cap, if the trunk keeps to 0.35 ns/mm.
     - serious
     - Trunk paths on the shortest way through the channels, repeaters about
       every millimetre, the tap's joins costed in inverters as well as wire,
       and the budget taken against the farthest gated sink (3.8 ns at
       0.39 ns/mm).
     - ``scripts/clock_tree.sh`` on the extraction of route_07 with eco_12 and
       eco_13: insertion 3.836 ns (clk_core), 3.723 ns (clk_smp), 3.817 ns
       (clk_cfg) and 3.823 ns (scan_clk in shift) at ss, 2.13 ns at most at tt
       and 1.42 ns at ff. The latest sinks are not the farthest: a padded
       clk_cfg gate and middle-distance clk_core and clk_smp taps behind a
       first stage with joins (0.43 to 0.50 ns edges), with their paths stage
       by stage in runs/clock_04_trunk.rst.

Transmit advance review (release 1.3)
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - The new register's offset, 0x05C, is one that the release bench's AXI run
       tests as unmapped. It reads 0x05C and writes 0x2222 there, expecting
       SLVERR both times. With the change both return OKAY and TX_ADVANCE becomes
       546, so the release runs cannot pass unchanged at TX_ADVANCE = 0.
     - serious
     - 0x05C answering OKAY is specified as the one intended difference from
       release 1.2, and the bench takes that offset alone out of its
       list of unmapped words.
     - the release's runs on the bench, among them ``test=axi`` with
       0x05C out of its unmapped list, and ``test=advance part=resets`` (reset
       value, write and read-back under each byte lane, bits 31:11 read 0)
   * - R16
     - Adding A to the cycle-in-second count and the phase detector, as well as
       to the cycle-in-symbol count, moves the detector's wrap. With PPS_PERIOD
       2,000, PPS_LAT 4 and A 2,047 the aligning load of 2,052 lies past the
       period and the count wraps to 0 at once, so every exact PPS reads
       e = +53 and the integrator runs to saturation.
     - serious
     - A loads the cycle-in-symbol count alone. The cycle-in-second count and
       the phase detector stay as in release 1.2, since A cancels from e, which
       depends only on the cycles between accepted PPS edges.
     - ``test=advance part=shift`` (one PPS stimulus at each advance of the
       case file, with the same PHASE_ERROR, FCW, FCW_AVG and ``syn_`` traffic
       as at A = 0 and every output exactly A cycles earlier, a symbol 1 sent
       as zeros aside),
       ``test=advance part=period`` (PPS_PERIOD 2,000 with a missing pulse and
       holdover, at A = 0 and 2,047)
   * - R17
     - The register file gates each byte lane, so TX_ADVANCE[10:0], which spans
       lanes 0 and 1, brings two new sdlclkp cells with new gated leaf nets. In an
       ECO on release 1.2's database the frozen check would fail on them, and
       their registers would have to join existing leaves.
     - minor
     - Release 1.3 is laid out anew from its RTL, so the new gates and flops get
       their own leaves from the clock tree like every other register.
     - the clocks check of the sign-off run of release 1.3. The ECO trials that
       preceded the new layout are in runs/eco_07_advance.rst.

Port review (release 1.3)
-------------------------

Release 1.2 with the transmit advance was checked at its ports against the
requirements, the specification and the interface. Each row names the failing
case on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - The accumulator holds the average times 2^AVG_SHIFT, and a DPLL load
       that changed AVG_SHIFT left it at the old scale. Locked at 0x9A0000 with
       AVG_SHIFT 8, a commit of AVG_SHIFT 4 and one more update gave FCW_AVG
       0x0FA000, and a loss then sent that word to the synthesizer.
     - serious
     - A load that changes AVG_SHIFT loads the accumulator with FCW_AVG shifted
       by the new AVG_SHIFT (Loop filter in the specification).
     - ``test=dpll part=rescale`` (AVG_SHIFT lowered and raised while locked,
       each followed by a loss), and the model test of the load
   * - R19
     - The ``clk_core`` synchroniser of the aligned level resets to 0, so in the
       two cycles after ``rst_core_n`` alone the layer set copy took the unit
       as unaligned and copied a pending set at once, in the middle of a slot.
     - serious
     - The copy waits until the synchroniser has had two cycles after the
       reset. The other levels that cross (ENABLE and the DPLL valid flag in
       ``clk_smp``) cannot act in those cycles, because no PPS can be detected
       before the fourth cycle and the valid flag acts only on a rise.
     - ``test=resets part=pending`` (``rst_core_n`` at its minimum length with
       a COMMIT pending while aligned, three release phases)
   * - R20
     - The ``clk_smp`` view of ``rst_cfg_n`` asserts asynchronously and entered
       the enables of the DPLL settings gate and the snapshot gate, and the
       REALIGN and commit handshakes. Asserted in the setup window of a gate's
       latch it can leave a runt on the gated clock, so that the 106 settings
       flops take a mix of the old and new set. The ``clk_smp`` view of
       ``rst_core_n`` and the ``clk_core`` view of ``rst_smp_n`` steered
       handshakes in the same way.
     - serious
     - Each of the three views is retimed by a flop on its domain's own clock
       (``reset_view``) before it reaches logic. The register file already took
       its view of ``rst_smp_n`` through such a flop.
     - ``scripts/reset_views.py`` on the synthesised and final netlists (no
       view of another domain's reset reaches a clock-gate enable); it fails on
       the netlist of the RTL before the fix, on the two gates
   * - R21
     - ``rst_cfg_n`` reset COMMIT_PENDING and the pending DPLL_COMMIT
       asynchronously, and both refuse writes that would reach the clock gates
       of the layer staging words and of the held DPLL set, whose registers
       have no reset. Asserted beside a refused write, the reset could clear
       the refusal before the write channel, so that an enable rose for a
       moment and a staging word or the held set took some bits of a write
       that no COMMIT checked, just before a copy in flight.
     - serious
     - Both flags clear from a flop on ``clk_cfg`` behind the reset
       synchroniser (``u_cfg_view``), at the first ``clk_cfg`` edge of the
       reset. At the assertion only the write channel's acceptance changes,
       so these enables can only fall.
     - ``scripts/reset_views.py`` judges the edges that an assertion can make
       at each enable: it fails on the synthesised netlist of the RTL before
       the fix (114 paths that can raise an enable) and on the final netlist
       of route_11 (270), and passes on the netlist after it
