Cell count and the choice of IFFT_W
===================================

The first synthesis of the full RTL at ``IFFT_W`` = 14 gave 35,172 cells
(350,679 um²). With the pipelined twiddle multipliers it became 37,295 cells
(357,512 um²), of which 8,555 are flip-flops and 87 clock gates. Placement
with port buffers and repair then held 38,288 cells (place_02), against the
plan's 38,000.

The IFFT is the only unit whose size follows ``IFFT_W``. Its own synthesis gave
20,642 cells at 14 bits, 19,301 at 13 and 18,132 at 12, so each bit is worth
about 1,300 cells. At 13 bits the placed count would be about 37,000, and at
12 about 35,700, so 14 comes nearest 38,000 and stays. The width also sets the
IFFT's clipping level. At 14 bits a comb-2 symbol at AMP = 2,047 never
saturates, while at 12 bits the same symbol saturates 64 times in 12 symbols.

.. list-table::
   :header-rows: 1

   * - IFFT_W
     - IFFT cells
     - placed cells
   * - 12
     - 18,132
     - about 35,700 (estimate)
   * - 13
     - 19,301
     - about 37,000 (estimate)
   * - 14
     - 20,642
     - 38,288 (place_02)

The IFFT cell counts come from the unit's own synthesis before the twiddle
pipeline was reworked. The rework adds about the same number of cells at every
width, so the choice stands.
