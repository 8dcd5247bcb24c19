First mutant run: the DPLL part-select
======================================

The bench passed on the RTL (11 runs, 28 s), but the first mutant check failed
before any mutant was drawn, because two runs did not pass on the RTL as Yosys
reads it:

.. code-block:: text

   error run: with no mutant on, run test=dpll,part=loop of prs_tx_tb does not pass on the RTL as Yosys reads it:
   %Error: verilated_timing.cpp:76: Encountered process that should've been resumed at an earlier simulation time.

The bench's synthesizer model had been given a control word of 16,777,215 and
then 1,023, which made its half period negative. The DPLL unit vectors (3,715
checks) reproduced the fault on the RTL after Yosys's ``proc``: 11 of the first
13 checks failed, with FCW 3,646 where 4,046,397 was expected. A five-line
probe showed the cause: the sliced adder wrote its result with
``work_next[slice * SLICE +: SLICE] = ...`` in an ``always_comb``, and after
``proc`` that slice read as zeros in simulation. The same probe through
``synth`` was correct, so the synthesised netlist was not affected.

The work register is now written with one compare per slice. The DPLL vectors
pass on both readings (3,715 checks, 0 errors), and the bench's synthesizer
model now fails a run on a word outside its tuning range of ±10% instead of
stopping the simulator.

The mutant check then ran whole:

.. list-table::
   :header-rows: 1

   * - set
     - caught
     - bar
   * - all
     - 25 of 30 (83.3%)
     - 85%
   * - control
     - 16 of 20 (80%)
     - 70%

Two survivors of the first set pointed at missing tests, a layer staging byte
that loads while not written (no readback of the staging registers) and a
negative saturation that is never flagged (no run saturates). The bench gains
both checks, recorded in the verification plan.
