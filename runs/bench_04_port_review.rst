Port review faults: the DPLL average, the copy after rst_core_n and the reset views
====================================================================================

Release 1.2 with the transmit advance was checked at its ports against the
requirements, the specification and the interface. Three RTL faults came out of
it (review rows R18 to R20). Each fix comes with a run of the bench, or for the
reset views a netlist check, that fails on the RTL before the fix and passes
after it. The RTL before the fix is that of ``3c72d7c``, where the transmit
advance had just been folded into ``rtl/``; the fixes are in ``c54b5aa``.

DPLL average across an AVG_SHIFT change
---------------------------------------

The accumulator keeps the average times 2^AVG_SHIFT. A DPLL load that changed
AVG_SHIFT took the new shift into DECAY and AVERAGE while the accumulator stayed
at the old scale, so lowering 8 to 4 multiplied FCW_AVG by 16 and wrapped it at
24 bits, and raising 4 to 12 divided it by 256. The error fades over about
2^AVG_SHIFT updates, and a loss in that time sends the wrong word.

The fix loads the accumulator with FCW_AVG << (new AVG_SHIFT) in the cycle of a
load that changes AVG_SHIFT, through the shifter that already seeds it. With a
rounding term of 2^(AVG_SHIFT-1) the next FCW_AVG is then exactly the old one,
and only the fraction below one LSB of the average is lost. We chose the reseed
over shifting the accumulator by the difference, since a right shift keeps
FCW_AVG exact only for a new AVG_SHIFT above 0 and needs a second shifter.

``+test=dpll +part=rescale`` runs the failing case at PPS_PERIOD 6,000 (gains 0,
FCW_NOM 0x9A0000, AVG_SHIFT 8 to 4, one update, a loss), then a REALIGN, gains
that move the average, a commit of KP alone, AVG_SHIFT 4 to 12, one update and a
loss, with every word from the bench model. On ``3c72d7c``:

.. code-block:: text

   ERROR at 497164.0 ns: first PPS at AVG_SHIFT 4 FCW_AVG: register 068 reads 000fa000, expected 009a0000
   ERROR at 641683.0 ns: loss after AVG_SHIFT 8 to 4: strobe with 1024000, expected 10092544
   ERROR at 1234467.0 ns: PPS 6 at AVG_SHIFT 12 FCW_AVG: register 068 reads 0000a382, expected 0099e0b2
   ERROR at 1378986.0 ns: loss after AVG_SHIFT 4 to 12: strobe with 41858, expected 10084530

On ``c54b5aa`` it passes. A trial copy that reseeds at every load fails it with
FCW_AVG one LSB off (0099ddc5 for 0099ddc6) after the KP-only commit. The
model's ``Dpll.load`` follows the same rule, and its new test fails when the
load never reseeds and when it always does.

Layer set copy after rst_core_n alone
-------------------------------------

``build_seq`` copies the staging set at once when the synchronised ``aligned``
level is 0. Its synchroniser resets with ``clk_core``, so for two cycles after
``rst_core_n`` it reads 0 whatever the timing unit holds, and a pending COMMIT
was copied in the middle of a slot. The copy now waits until two cycles after
the reset. The other levels that cross into a domain cannot act in their first
two cycles: ``enable`` in ``clk_smp`` matters only with an aligning PPS, and
no PPS can be detected before the fourth cycle after reset, while the DPLL's
valid level acts only on a rise. The toggles already wait for a reference of
their own.

``+test=resets +part=pending`` stages a set, writes COMMIT during symbol 3 of
slot 0 while aligned and holds ``rst_core_n`` for exactly 8 ``clk_smp`` cycles,
three times with the release at three phases of ``clk_core``. On ``3c72d7c``:

.. code-block:: text

   ERROR at 128717.0 ns: set 0 after disabled layers: COMMIT_PENDING cleared 20797 cycles before the request for symbol 0 of slot 1
   ERROR at 217505.0 ns: slot 0 symbol 5 (started at cycle 11173): cycle 0 layer 0 word 476: expected I 0 Q 0, got I -192 Q -175

and the same for symbols 6 to 12 and in the third phase. On ``c54b5aa`` it
passes, 44 symbols checked.

Reset views at clock-gate enables
---------------------------------

The ``clk_smp`` view of ``rst_cfg_n`` (``u_smp_cfg_reset``) asserts with the pin
and entered the enable of ``u_dpll.u_settings_gate`` through ``load``, and that
of ``u_tmu.u_snap_gate`` through the snapshot handshake. An assertion in the
latch's setup window can leave a runt on the gated clock, so that some of the
106 settings flops take the new set and others keep the old one. No simulation
shows this, so the evidence is structural. ``scripts/reset_views.py`` reads a
gate-level netlist with the kit's Liberty and follows each reset port and each
synchroniser flop that the port resets through logic and through the reset
pins of registers to their outputs. Such a path may reach a clock gate's enable
only when every register behind the gate is reset by the same source.

Each of the three views of another domain's reset now passes a flop on its
domain's own clock (``rtl/reset_view.sv``) before any logic. On the synthesised
netlists:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - netlist
     - foreign-clock paths
     - own-clock paths
     - verdict
   * - ``3c72d7c``
     - 4 fail
     - 114 open
     - RESET VIEWS FAIL: 4 paths (the settings and snapshot gates, each from
       the port's scan bypass and from ``u_smp_cfg_reset.held``)
   * - ``c54b5aa``
     - 0
     - 114 open
     - RESET VIEWS PASS

Small netlists written by hand (a retimed view, a foreign view, mixed resets,
an unknown cell, a cut file) and a copy of the netlist with 8,980 added
buffers gave the expected verdicts.

The 114 open paths are of ``rst_cfg_n`` into gates of its own domain: the 56
layer word gates of the register file and the gate of the held DPLL set, whose
enables come from write-channel registers with an asynchronous reset. The
registers behind these gates have no reset, since the staging set must survive
``rst_cfg_n``. An assertion during a write can tear the word written, and a
glitch of an enable as the write-channel registers reset together could reach
a word that is not written, so a copy in flight could take a torn set. The
held DPLL set is used only after the next DPLL_COMMIT, which rewrites it whole,
so a tear there is not seen. This is not part of the fixes here and stays open;
the check lists these paths and does not judge them.

The clk_core view of rst_smp_n
------------------------------

The first mutant run after the fixes (CI of ``965db0d``) left a new survivor,
26: ``u_core_smp_view.running`` stuck at 1, so that ``clk_core`` never sees
``rst_smp_n``. ``+test=resets +part=abort`` asserts ``rst_smp_n`` 100
``clk_smp`` cycles into a saturating build of symbol 1, which must be aborted
before any stage result, so SATURATION_COUNT must keep its value until the next
alignment. On a copy with ``build_seq``'s view tied to 1:

.. code-block:: text

   ERROR at 110564.0 ns: rst_smp_n 100 cycles into the build of symbol 1: SATURATION_COUNT 12, expected 6

The mutant run in the CI of ``43dbd98`` catches 26 and leaves 4 and 13 of the
draw over all modules and 90 and 100 of the control draw (28 of 30 and 18 of 20).
