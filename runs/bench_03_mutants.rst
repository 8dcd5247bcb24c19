Third mutant run: the IFFT clock gate and the reset matrix
==========================================================

The second mutant run left seven survivors: 4, 13, 14 and 30 of the draw over
all modules, and 90, 100 and 107 of the control draw. We worked 30, 90, 100 and
107 through again on the RTL as the check builds it, looking for resets in other
cycles, realignments and second requests that the first reasons might have
missed. Mutant 14 changes no output
but can be seen at the pins of the delay-line macros, and the bench now catches
it. The other four cannot change any output in functional mode. For 13 the
second record had only a search over 12,288 symbols, and we replaced it with a
bound over every PRS input. The proofs are below, and two reasons of the second
record were corrected.

The same work added three runs of the reset matrix, listed under
``[[extra_bench]]`` because the eleven runs of the bench already use most of the
40 s budget.

The IFFT clock gate
-------------------

Mutant 14 holds the SCE pin of ``u_fft.u_clock_gate`` at 1, so the IFFT datapath
and both delay-line macros are clocked in every ``clk_core`` cycle. The IFFT
holds its state between builds, so no output changes. The 256x32 model now
counts the clock edges at its ``clk0`` pin in a package of its own file, the way
the 512x32 model already takes ``scan_mode``, and every data run checks that the
count does not move between the reset and the first request. The first part of
``+test=mixed`` checks it again after the last build. The mutant check now
catches the mutant, in its run of ``+test=occ``:

.. code-block:: text

   14,all,caught,test=occ,rtl/clock_gate.sv:9: ... test_enable stuck at 1 at pin SCE of u_fft.u_clock_gate.u_cell
   ERROR at 4414.0 ns: before the first request: the IFFT delay lines took 544 clock edges while no build ran

A copy of ``ifft512.sv`` with the gate's test enable tied to 1 fails
``+test=workload`` and ``+test=mixed`` with the same line.

Survivors without an effect
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mutant
     - proof
   * - 30
     - A matching done also sets ``buffer_valid[1]``. This differs from the
       design only while ``req_buffer`` is 0, and the flag is read only as
       ``next_ready`` while ``req_buffer`` is 1. In functional mode
       ``req_buffer`` changes only on a request, through its clock gate, and
       that cycle clears ``buffer_valid[!req_buffer]``, which is bit 1 when it
       turns 1. The clear follows the set in the process, so it also wins
       against a done in the same cycle. ``rst_smp_n`` clears both flags and
       ``req_buffer``, and the ``clk_core`` reset clears both flags. So the two
       designs differ at most in bit 1 while ``req_buffer`` is 0, which holds
       after reset and after every step, and no read sees it. Only in shift,
       where ``scan_en`` opens the request gate, does ``req_buffer`` move without
       the clear. A shift leaves chain data in every register, and the occ run
       resets the block before it returns to functional mode.
   * - 90
     - ``input_frames`` has no reset and keeps taking its D input at every
       datapath clock edge. It is read only through ``last_output``, which is
       ANDed with ``out_valid``, and inside the ``running`` branch. Both flags
       are reset and rise only after a launch, which loads ``input_frames``
       with 1 in the edge that sets ``running``. The flop is therefore always
       written before it is read. A four-state run would not see it either,
       since both reads are masked by flags that are 0.
   * - 100
     - The ENABLE synchroniser's output has no reset, so it takes ``meta`` at
       every ``clk_smp`` edge, and ``meta`` is held at 0 by the reset. It can
       differ only between the reset's assertion and the next ``clk_smp``
       edge, because the reset synchroniser releases two edges after the pin.
       In that window ``enable_sync`` reaches the rest only through
       ``align_load``, ``pps_update`` and ``aligned_next``, which are ANDed with
       ``pps_detect`` or ``aligned``, both held at 0 by the same reset. In shift
       and capture the bypass can release the reset with no edge, and the first
       capture cycle then sees the same zeros.
   * - 107
     - ``done_tag`` loads the running build's tag in every drain cycle, so
       after a drain that ends without its last write (an abort by a new request
       or by ``rst_smp_n``) it holds the aborted build's tag instead of the last
       finished one. ``clk_smp`` reads the tag only with a done event. After a
       toggle both designs have just loaded the same tag, and the next drain
       is more than 2,048 cycles away. The done run showed a second read: after
       a release of ``rst_smp_n`` the timing unit's reference restarts at 0,
       so a toggle standing at 1 is taken as a done (``done_event tag 3
       req_tag 0`` in a debug trace of that run). There a different tag can
       change only ``buffer_valid[0]``, since ``req_buffer`` and ``req_tag`` are
       0 after the reset. The unit is then unaligned, and ``cp_read`` ignores
       ``next_ready`` until it aligns. The alignment's request turns
       ``req_buffer`` to 1, so the first boundary reads bit 1, and its request
       clears bit 0. A second alignment before that boundary also clears it.
       Bit 0 is therefore cleared before any read.
   * - 4
     - Unchanged from the second record: the Booth digit value does not occur
       in the W32 coefficients.
   * - 13
     - No PRS input reaches the saturation of stage 7, by the bound below.

The second record's reason for 100 said that the flop keeps its value through
``rst_smp_n``, which holds only in the test modes, and its reason for 107 missed
the read after ``rst_smp_n``. Both are corrected there. The done taken after a
release of ``rst_smp_n`` is a behaviour that the specification does not
describe. It has no effect at the ports, as the proof of 107 shows, and it is
listed in the verification plan.

A four-state check does not help with 90 and 100, and the mutant runs are
two-state Verilator runs from all ones (``+verilator+rand+reset+1``), so a
check of unknown outputs would not reach the check anyway.

The stage 7 bound
-----------------

A layer's IFFT input is fixed by c_init, the comb K, the offset
(k_off + k') mod K and AMP, and the values are linear in AMP.
``tb/ifft_stage_bound.py`` takes every c_init that n_ID 0 to 4,095, slot 0 to 19 and symbol 0 to 13 give
(1,146,880 values), every comb with every offset and AMP 4,095, and computes the
IFFT of the model without rounding, as a linear map of the 512 bins. Its final
output lies within 11.5 LSB of the model's fixed-point IFFT on three test
frames. While nothing saturates, the fixed-point values differ from these by at
most an error that the script adds up stage by stage (0.5 for each rounding,
twice the inputs' error for an unscaled stage, sqrt(2) times it for a twiddle).
The run took five minutes on four threads:

.. code-block:: text

   twiddle128: largest part 3257.4 + error 4.6 is below 8191 (c_init 4277248, comb 2, offset 0, real part of position 112)
   stage6: largest part 4361.9 + error 10.2 is below 8191 (c_init 76237004, comb 2, offset 0, imaginary part of position 450)
   twiddle32: largest part 4428.1 + error 15.0 is below 8191 (c_init 41051377, comb 2, offset 0, imaginary part of position 30)
   stage7: largest part 6519.4 + error 30.0 is below 8191 (c_init 12237739, comb 2, offset 1, imaginary part of position 363)

The script exits with 1 when a part is not below the limit, and it does so
against the limit of a 12-bit IFFT (``--width 12``), where the first 32,768
values already give ``stage7: largest part 5769.7 + error 30.0 is NOT below
2047``. W512 needs no search, since its inputs are at most 4,095 per part. So
stages 6 and 7 and the W128 and W32 multipliers never saturate on a PRS symbol,
and
their saturation logic, including mutant 13, can be reached by no run. The
largest stage 7 value, 6,519 for n_ID 2,987 in slot 0, symbol 1, is above the
5,579 of the earlier search, which shows why the search was no proof.

Reset matrix
------------

Three runs of the same bench sweep what the eleven runs did not:
``+test=resets +part=done`` puts ``rst_smp_n`` and then ``rst_core_n`` at each of
12 consecutive cycles across the done handshake, ``+test=resets
+part=snapshot`` puts ``rst_cfg_n`` and ``rst_smp_n`` at 12 consecutive cycles of
the status snapshot handshake, and ``+test=resets +part=together`` asserts the
resets in pairs and all three at random points of a symbol, each released at
its minimum length. A debug trace of the done run placed the sweep from three
cycles before the done toggle to six after ``clk_smp`` takes it. All three pass
on the RTL. The verification plan gives what each checks and the whole matrix.

Each new check was seen to fail on a copy of one RTL file with a fault:

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - fault in the copy
     - run
     - first error
   * - ``timing_unit.sv``: valid flags not cleared during the ``clk_core``
       reset
     - resets done
     - ``rst_core_n at 2061 cycles from a boundary: 0 underruns, expected 1``
   * - ``axi_regs.sv``: snapshot copies not cleared while ``clk_smp`` is in reset
     - resets snapshot
     - ``while rst_smp_n is asserted: register 00c reads 00000001, expected 00000000``
   * - ``axi_regs.sv``: no snapshot request after a reset
     - resets snapshot
     - ``UNDERRUN_COUNT 0 and PPS_SPURIOUS 0 before the snapshot sweeps, expected 1 and 1``
   * - ``axi_regs.sv``: DPLL_PENDING without the 8-cycle window after a reset
     - resets snapshot
     - ``rst_cfg_n at 0 cycles into the snapshot sweep: STATUS 00000000 in the first cycle after it, expected DPLL_PENDING and not ALIGNED``
   * - ``axi_regs.sv``: staging registers with a reset
     - resets together
     - ``slot 0 symbol 1 (started at cycle 20811): cycle 0 layer 0 word 476: expected I -51 Q 239, got I 0 Q 0``
   * - ``dpll.sv``: settings reloaded while no DPLL commit is held
     - resets together
     - none: the copy reloads in every cycle, which keeps its FCW_NOM strobe
       waiting, so nothing at the ports changes

Random start state
------------------

The sign-off checks start the RTL runs from zeros (bench) or all ones
(mutants). We ran all fourteen runs from random states as well, with
Verilator's ``+verilator+rand+reset+2`` and seeds 2, 3 and 4. With seed 2 the
three reset matrix runs, the first we tried, failed in their first cycles:

.. code-block:: text

   ERROR at 1.0 ns: syn_fcw is 5003954 during rst_smp_n
   ERROR at 3.0 ns: AXI ready or valid high while rst_cfg_n is asserted

The random start had left the ``clk_smp`` reset synchroniser at 0, so the
reset that the bench holds from time zero never gave the flops behind it an
edge, and they kept their random values until the bench released and asserted
the resets again 20 cycles later. That second assertion is already in the bench
for the same reason. The two reset rules are now judged only from it on, and
all 42 runs pass. A copy of ``dpll.sv`` whose control word keeps its value
through the reset still fails ``+test=resets +part=alone`` on that rule
(``syn_fcw is 8388608 during rst_smp_n``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - bar
   * - mutants, all
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
     - 85%
   * - mutants, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 70%
   * - mutant check time
     - 1,129 s (whole sign-off run)
     - 500 s and 536 s (alone)
     - 
   * - lines
     - 99.68% (1,237 of 1,241)
     - 99.68% (1,237 of 1,241)
     - 90%
   * - branches
     - 99.08% (538 of 543)
     - 99.08% (538 of 543)
     - 90%
   * - bench, eleven runs, time in simulation
     - 26.1 s and 32.6 s (36.2 s in the whole sign-off run)
     - 27.9 s
     - 40 s
   * - reset matrix, three runs
     - 
     - 11 s, 4.2 ms simulated
     - 

The mutant figures are the check's own, from ``signoff run --only mutants``, and
the catch of 14 counts with the eleven runs alone, which is what binds at a
release. The checks added to the eleven runs cost no simulated time. The
coverage check, run on the same tree, gives the same figures as before, so the
new runs reach nothing that the eleven did not. All times depend on the load of
the machine, and the last whole sign-off run already took 36.2 s for the eleven
runs, which is why the reset matrix is not among them.

The three reset matrix runs are not part of the sign-off bench check, which runs
only the runs of ``design.json``, so a failure there shows only in the coverage
and mutant checks. Gate-level runs were not made.
