Second mutant run: survivors and coverage
==========================================

The mutant check passed on the bench of the first run, but eight mutants
survived it. The run that reproduced them printed these lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 364 s
     note: survivor 4 (all): rtl/ifft_twiddle.sv:43: u_fft.u_twiddle32.u_rom.sine_negated[3] stuck at 1 in '!bits[0]', in the logic of u_fft.u_twiddle32.sine_negated_digits
     note: survivor 13 (all): rtl/ifft_saturate.sv:17: u_fft.u_stage7.g_saturate.u_diff_re.low stuck at 0
     note: survivor 14 (all): rtl/clock_gate.sv:9: u_regs.g_layer[0].g_word[0].u_reg.g_lane[0].g_used.u_gate.test_enable stuck at 1 at pin SCE of u_fft.u_clock_gate.u_cell
     note: survivor 30 (all): rtl/timing_unit.sv:381: bit 1 of 'or' stuck at 1 in 'buffer_valid[req_buffer] <= 1'b1;', in the logic of u_tmu.buffer_valid (Yosys's $mux, pin B, bit 1 of 2)
     note: survivor 90 (control): rtl/ifft512.sv:72: u_fft.input_frames is never reset
     note: survivor 100 (control): rtl/sync_bit.sv:13: u_tmu.u_enable_sync.q is never reset
     note: survivor 106 (control): rtl/cp_write.sv:51: u_seq.build_abort stuck at 0 in '!build_abort', in the logic of u_cpw.take
     note: survivor 107 (control): rtl/build_seq.sv:190: u_cpw.last_write stuck at 1 in 'state == DRAIN && last_write', in the logic of u_seq.done_tag

We worked each one through the specification and the RTL. Only one changes
what the block does, and the bench now catches it.

The aborted build's last sample
-------------------------------

Mutant 106 lets ``cp_write`` take the IFFT output of the abort cycle, so one
sample of the aborted build is written into the new build's buffer. After a
REALIGN that buffer is the one that was on air until the realignment. The new
build overwrites the word before the buffer becomes valid, so the sample never
reaches the bus, but the write comes about 80 ns after the last read of that
macro, where the correct design first writes the buffer about 580 clk_core
cycles later. The realign run had one abort while the IFFT was sending
(1,300 cycles into a build), and in its phase of the layer rotation the write
fell outside the SRAM model's 100 ns window. We added aborts at 1,301 and
1,302 cycles, which move the layer rotation by one and two cycles. The first of
them already stops the mutant:

.. code-block:: text

   %Error: sky130_sram_2kbyte_1rw1r_32x512_8.sv:86: Assertion failed in prs_tx_tb.dut.u_cp.u_ram_l2a.u_macro: buffer written at 1050378.0 while it is read

Survivors without an effect
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mutant
     - reason
   * - 4
     - The mutant drops the -2 case of Booth digit 2 (coefficient bits 5:3 =
       100) of -sin - cos in the W32 multiplier. The 32 positions of a W32
       block give twelve coefficient values, whose bits 5:3 are 000, 001, 010,
       101, 110 and 111, so the digit never takes that value. A simulation of
       the ROM over 80 positions confirms it.
   * - 13
     - Negative saturation of stage 7. PRS symbols do not reach it: over 12,288
       comb-2 symbols at AMP 4,095 the model's largest stage 7 value is 5,579
       against the limit of 8,191.
   * - 14
     - The IFFT datapath clock no longer stops between builds. While the IFFT
       is idle its control registers hold at 0, the delay-line selects follow
       ``running``, every unit restarts its position at its own start pulse,
       and the saturation events are masked until each unit's first valid
       result. The gate saves power and changes no output.
   * - 30
     - A matching done also marks buffer 1 valid. Buffer 1's flag is read only
       at a boundary while ``req_buffer`` is 1, and ``req_buffer`` becomes 1
       only through a request, which clears that flag after any done that could
       have set it (in the same cycle the clear wins).
   * - 90
     - ``input_frames`` is loaded at every launch, and read only while the
       IFFT runs or sends outputs, which both follow a launch.
   * - 100
     - The ENABLE synchroniser's output keeps its value until the first
       ``clk_smp`` edge of ``rst_smp_n`` (or, in the test modes, where the reset
       synchroniser is bypassed, into the first cycle after the release). While
       it differs, ``aligned`` is 0 and the PPS edge detector, which resets to 1,
       cannot flag an edge, so alignment, updates and ``realign_pending`` are as
       in the correct design. The third mutant run record corrects the first
       wording of this reason.
   * - 107
     - ``done_tag`` loads the build's tag when the drain starts instead of at
       the last write. ``done_toggle`` is not affected, and clk_smp reads the
       tag within a few cycles after a toggle, when both designs hold the
       same tag. The next drain starts more than 2,048 cycles later. It also
       reads the tag after a release of ``rst_smp_n`` while the toggle is 1,
       which this reason first missed. The third mutant run record shows that
       this read cannot change an output either.

The check's rule for clock-gate test pins did not set mutant 14 aside.

Other checks added
------------------

The coverage check reached 99.4% of lines and 98.7% of branches before this
work. Two items of the uncovered list are defined by the specification and were
added. The DPLL edges run now exits holdover twice with SHIFT 31 and FCW_NOM
committed 2^17 below and above FCW_AVG, so the loaded integrator passes
±(2^47 - 1), and checks the exit words against the loop equations with the
limit. The bench's DPLL model gained that limit at the holdover exit. The occ
run aligns to a ToD that gives SFN 0 with disabled layers at OFFSET 4,095,
which reaches the occasion wrap, and checks TIME for SFN 0.

Each new check was seen to fail on a bad input. With the upper or the lower
integrator limit removed from a copy of ``dpll.sv`` the edges run fails
(``integrator upper limit: FCW 8257523 at the holdover exit, expected
8323058``). With a ToD of low byte 01 the occ run fails on ``TIME 02000064``.
With the wrap removed from a copy of ``numerology_occasion.sv`` the occ run
still passes, as it must, since the wrap has no effect at the ports.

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
     - 26 of 30 (86.7%)
     - 85%
   * - mutants, control
     - 16 of 20 (80%)
     - 17 of 20 (85%)
     - 70%
   * - lines
     - 99.36% (1,233 of 1,241)
     - 99.68% (1,237 of 1,241)
     - 90%
   * - branches
     - 98.71% (536 of 543)
     - 99.26% (539 of 543)
     - 90%
   * - simulated time, eleven runs
     - 10.34 ms
     - 11.07 ms
     -
   * - bench time, eleven runs
     - 23.6 s to 30.3 s
     - 25.0 s to 35.1 s
     - 40 s

The bench times are the check's own figure from two runs each, on a machine
under varying load. The coverage check still fails on its pending entry, which
must go now that the figures pass. Gate-level runs were not made.
