route_05 and its ECO: the current RTL, trees without the non-default rule
=========================================================================

The RTL change of commit f792307 (CP selects held off in scan_mode) needed the whole flow
again. synth to hold ran on 8 threads, route on 10, the ECO on 8. The stages before the
clock trees are those of b49f7b2; the clock stage draws its trees without the rule of
double width and spacing (runs/eco_02.rst), and the ECO stage now routes its change.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time
     - result
   * - synth
     - 33 s
     - 37,242 cells
   * - place
     - 10 min
     - func setup -1.118 ns at ss with ideal clocks (u_fft.stage9_delayed_re[0]); 29
       failing endpoints; place_08 read -0.839 ns
   * - cts
     - 6 min
     - clk_core leaf outputs 3.792 to 4.168 ns at ss, clk_smp 3.943 to 4.271 ns, clk_cfg
       3.809 to 4.164 ns (placement estimates); after repair func setup +0.077 ns, hold
       +0.093 ns at ff
   * - grt
     - 4 min
     - first global route 53 s with 15 extra rounds, 361 overflows in the layer table
       (211 on met3, 149 on met4); repair: 49 resized, 5 buffers, 115 hold buffers; setup
       +0.056 ns at ss, hold +0.089 ns at ff on the global routes; 81 slew violators
   * - route
     - 56 min
     - first detailed route 22 min to no violation; antenna rounds of 1,017, 66 and 3
       nets (2,758, 82 and 7 diodes); no router or antenna violation at the end
   * - eco
     - 26 min
     - extraction 3 min, repairs and incremental global route 4 min, detailed route 20
       min: 2,694 violations after the first round, none after the ninth; antenna rounds
       of 5 and 1 nets (6 and 1 diodes); no router or antenna violation at the end, and
       no pin without an access point

The global route of grt_05, with the rule on 228 tree nets, had taken 24 minutes for the
same 15 rounds, and route_04 154 minutes, of which 82 went to the antenna rounds.

ECO on route_05
---------------

The stage's report on the extraction of route_05 (``signoff run --only parasitics``),
before and after its repairs:

::

  eco: shift before   slow min WNS 0.049 ns, typical min WNS -0.022 ns (1 endpoint),
                      fast min WNS -0.026 ns (1 endpoint); 324 slew pins at ss
  eco: func before    slow max WNS 0.349 ns; slow min 0.27, typical min 0.125,
                      fast min 0.044 ns
  eco: 10 nets buffered at their drivers
  eco: capture after  slow max WNS 0.349 ns, slow min 0.291, typical min 0.155,
                      fast min 0.1 ns; 23 slew pins at ss, 0 capacitance
  eco: 496 changed nets, 17 in the clock network, 0 still with their wires,
       0 nets with neither wire nor guide

So route_05 met setup at ss on its extraction before any ECO, where route_04 had missed
by 0.435 ns, and missed hold only on one shift endpoint at tt and ff.

Sign-off of the ECO's database is in runs/signoff_04.rst: setup +0.349 ns and hold met at
every corner, with 27 slew pins and one capacitance pin left at ss, and 88 clock pins over
150 ps at tt.
