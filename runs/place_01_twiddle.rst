First placement: twiddle multipliers too deep
=============================================

The first placement of the full RTL at the real clocks (``make place``, 8
threads, RTL of the working tree just before commit 0e355fa) missed
``clk_core`` by 2 ns at ss_100C_1v60. Every failing endpoint was a product
register of the three full twiddle multipliers:

.. code-block:: text

   clk_core   WNS -2.031474 ns, TNS -35.703 ns, 39 failing endpoints
   clk_smp    WNS -0.072243 ns, TNS -0.171 ns, 3 failing endpoints
   u_fft.u_twiddle512.product_im[14]/D (sky130_fd_sc_hd__sdfxtp_1)   11.99   14.03   -2.03 (VIOLATED)
   u_fft.u_twiddle32.product_im[14]/D (sky130_fd_sc_hd__sdfxtp_1)    12.00   13.99   -1.99 (VIOLATED)

The path ran from the Booth digit select through the carry-save rows and a
24-bit carry chain in one stage, about twelve full-adder levels against the
eight that a stage holds. We now reduce the rows of both products to sum and
carry words in one stage, register them, add them in segments in the next and
saturate in the last. The pipeline keeps four cycles, so the IFFT latency
stays at 536 cycles, and the coefficient table now also holds sine plus cosine
and sine minus cosine, which removes the 18-bit subtractions from the
multiplier. The IFFT grew by 1,910 cells (8.8%) and 3% in area.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS
     - clk_core TNS
     - failing endpoints
     - clk_smp WNS
   * - before
     - -2.031 ns
     - -35.703 ns
     - 39
     - -0.072 ns
   * - after (place_02)
     - -0.019 ns
     - -0.019 ns
     - 1
     - +0.80 ns

The remaining endpoint after the change is ``u_fft.u_rotate8.pair_im[13]``, a
W8 rotation path that the change did not touch. It is within the 5% of the
period allowed at placement. Routing, the clock tree and hold at the fast
corner after the tree were not run.
