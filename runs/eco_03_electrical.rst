Second ECO round: the slew misses that the first round's estimates left
=======================================================================

signoff_05 left 19 data pins over the 0.75 ns slew limit at ss_100C_1v60, worst
``u_regs.sat_count_last[8]/SCD`` at 0.839 ns. The ECO had repaired every net that it
saw on the route stage's extraction with a 15% slew margin, and its own estimate
showed none over the limit. This record traces the 19 pins to their cause and covers
the second ECO round that now mends such nets on the extraction of the routed result.

Cause
-----

The 19 pins lie on five nets. Their routed lengths come from the final database of
signoff_05 and the route_06 database before the ECO, their loads from the signoff_05
SPEF:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - slew at ss (ns)
     - load (fF, wire + pins)
     - routed length (um), route_06 → final
     - what the ECO changed
   * - ``u_regs.pps_period_value[4]`` Q (sdfrbp_2)
     - 0.839
     - 83 + 6
     - 371 → 393, for pins within 110 um
     - driver sized up from sdfrbp_1 by the setup repair
   * - ``place17944`` (buf_2)
     - 0.810
     - 95 + 11, from x = 46 um to loads at x = 199 to 227 um
     - 467 → 465
     - two loads sized up from mux2i_1 to mux2i_2
   * - ``_32451_`` Y (a222oi_1)
     - 0.792
     - 4 + 7, 19 um to ``eco_drive22499``
     - 49 → 19
     - a buffer at its driver; the edge follows from its B2 input, on the first net
   * - ``fcw_avg[14]`` Q (sdfrbp_2)
     - 0.767
     - 72 + 9, with two antenna diodes
     - 292 → 326
     - load ``u_dpll.fcw_nom[14]`` sized up from sdfrbp_1 and moved
   * - ``u_cpr.read_word[73]`` Q (sdfxtp_4)
     - 0.754
     - 150 + 8, on met1 and met2 only
     - 865 → 863
     - load ``place18703`` sized up from buf_4 to buf_6

Each of these nets took a larger cell from the first round's timing repair, on a pin
or at its driver. A net whose cells change is timed on placement estimates from then
on, and the estimate does not see the detours that these nets have in the routed
design (393 um against a span of 110 um on the first). The repair's 15% margin covers
the estimate's average error, not a detour of three times the span.

Second round
------------

The ECO stage now runs twice (``make eco`` and ``make eco2``, the same
``flow/eco.tcl`` with ``ECO_ROUND`` set). The second round reads the sign-off
extraction of the first round's routed result, where these detours are measured.
Before its repair estimates anything, every net with a pin over a limit on that
extraction gets a buf_8 at its driver, except where the driver's own input is over the
limit and the edge follows from the net ahead. A buf_8 drives such a net at about
0.3 ns even at twice its estimated length.

On eco_08 with the signoff_05 extraction (a trial of the second round on its own), the
round found the 19 pins, buffered seven nets and passed over two behind a violating
input, and its estimate then showed 2 pins over, which the repair mended.

Result
-------

The flow of ``d8feb04`` ran both rounds on route_06 in a clean clone (eco_09 and
eco_10, 8 threads):

.. list-table::
   :header-rows: 1

   * - step
     - slew pins over 0.75 ns at ss
     - func setup at ss (ECO's own figure)
     - time
   * - route_06, extracted, before the first round
     - 406 (on the route stage's result)
     - +0.409 ns
     -
   * - eco_09 (first round), after its repairs, on its estimates
     - 0
     - +0.233 ns
     - 395 s, then detailed routing
   * - eco_09 routed, extracted, before the second round
     - 17
     - -0.002 ns (one endpoint, after the clock balance)
     -
   * - eco_10 (second round): seven nets buffered at their drivers on the extraction,
       two passed over behind a violating input
     - 2 on its estimates, 0 after the repair
     - +0.183 ns
     - 350 s; the detailed route met DRT-1231 at
       ``u_regs.u_held_gate.u_cell_14/CLK`` once and passed on the second attempt
   * - final, extracted (``signoff run --only parasitics,electrical``)
     - 0; the electrical check passes in every mode
     -
     -

The whole sign-off run on that final database, signoff_06, passes the electrical check
with all 28 items, so the pending row that signoff_05 needed is gone
(runs/signoff_06.rst). Setup stays at +0.297 ns at ss and hold at +0.085 ns at ff.
