PRS transmit baseband interface
===============================

This is what ``prs_tx`` shows at its ports and registers. The function behind
them is in the specification. All resets are active low and asserted
asynchronously.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     - 
     - southwest corner
     - 78 MHz core clock
   * - ``clk_smp``
     - in
     - 1
     - 
     - southwest corner
     - 61.44 MHz sample clock from the RF synthesizer
   * - ``clk_cfg``
     - in
     - 1
     - 
     - southwest corner
     - 39 MHz, ``clk_core`` divided by 2, edge-aligned
   * - ``scan_clk``
     - in
     - 1
     - 
     - southwest corner
     - 20 MHz test clock
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_cfg_n``
     - in
     - 1 each
     - asynchronous
     - southwest corner
     - domain resets
   * - ``s_axi_*``
     - 
     - 
     - clk_cfg
     - west, north half
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT
   * - ``ptp_pps``
     - in
     - 1
     - clk_core
     - west, south half
     - pulse per second, rising edge at the second
   * - ``ptp_tod``
     - in
     - 48
     - clk_core
     - west, south half
     - second of the PPS edge
   * - ``tx_i``, ``tx_q``
     - out
     - 12 each
     - clk_smp
     - east
     - sample, two's complement
   * - ``tx_layer``
     - out
     - 2
     - clk_smp
     - east
     - layer of the sample
   * - ``tx_sym``
     - out
     - 1
     - clk_smp
     - east
     - high with layer 0's first CP sample of each symbol
   * - ``syn_fcw``
     - out
     - 24
     - clk_smp
     - east, south part
     - frequency control word, larger is faster
   * - ``syn_fcw_stb``
     - out
     - 1
     - clk_smp
     - east, south part
     - one-cycle pulse with each word sent, also when the word is unchanged, and
       low while ``scan_mode`` is 1
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan_clk
     - south
     - test mode select
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - south
     - scan chain outputs, low while ``scan_mode`` is 0

Timing at the ports, counted from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - ports
     - input delay max
     - output delay max
     - min
   * - ``s_axi_*``
     - 11.5 ns
     - 11.5 ns
     - 0
   * - ``ptp_*``
     - 7.0 ns
     - 
     - 0
   * - ``tx_*``
     - 
     - 6.5 ns
     - 0
   * - ``syn_*``
     - 
     - 5.7 ns
     - 0
   * - ``scan_*``
     - 20 ns
     - 20 ns
     - 0

Every input is assumed to be driven by a ``sky130_fd_sc_hd__buf_2`` and every
output to drive 20 fF, since the SoC does not state them.

Sample bus
~~~~~~~~~~

Every ``clk_smp`` cycle carries one sample. Cycle c of a symbol period carries
layer c mod 4, so each layer runs at 15.36 Msps. ``tx_sym`` marks layer 0's first
cyclic-prefix sample and comes exactly 3 cycles after the timing unit's symbol
boundary. While the block is not aligned, all of ``tx_i``, ``tx_q``, ``tx_layer``
and ``tx_sym`` are 0. During an underrun, ``tx_i`` and ``tx_q`` are 0 and the
other two keep their cadence.

Synthesizer control
~~~~~~~~~~~~~~~~~~~

``syn_fcw`` changes only in the cycle of a ``syn_fcw_stb`` pulse and holds between
them. It is 0 after ``rst_smp_n`` until the first strobe.

AXI4-Lite
---------

The slave follows AMBA AXI4-Lite with these choices:

- A write is accepted when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high:
  ``s_axi_awready`` and ``s_axi_wready`` then rise together for one cycle.
  ``s_axi_bvalid`` follows in the next cycle and holds until ``s_axi_bready``. No
  other write is accepted while a response is pending.
- A read is accepted with ``s_axi_arready`` for one cycle, and ``s_axi_rvalid``
  follows in the next cycle with the data, holding until ``s_axi_rready``. No
  other read is accepted while a read response is pending.
- A read and a write accepted in the same cycle are both served. The read
  returns the value from before the write. A read accepted in a later cycle
  than a write sees that write's effect.
- ``s_axi_wstrb`` selects the bytes written. A byte with a low strobe keeps its
  value, and its W1 bits have no effect.
- An unmapped address, or one with bits 1:0 not zero, returns SLVERR (2'b10) and
  has no effect. A read then returns 0.
- While ``clk_cfg``'s domain is in reset, every ready and valid output is low.

Register map
------------

Offsets are byte addresses. Reserved bits read 0 and ignore writes. RW is read
and write, RO read only, W1 a bit that acts when written with 1 and reads 0, W1C
a sticky bit that a 1 clears. Where a set and a clear of a sticky bit meet in one
cycle, the set wins.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x50525401
     - block identifier
   * - 0x004
     - CTRL
     - 0 ENABLE
     - RW
     - 0
     - timing unit runs, builds are requested
   * - 
     - 
     - 1 REALIGN
     - W1
     - 
     - align again at the next accepted PPS
   * - 
     - 
     - 2 COMMIT
     - W1
     - 
     - check the staged layer set and copy it
   * - 
     - 
     - 3 DPLL_COMMIT
     - W1
     - 
     - move the DPLL registers to the DPLL
   * - 0x008
     - STATUS
     - 0 LOCKED
     - RO
     - 0
     - DPLL has updated since alignment
   * - 
     - 
     - 1 HOLDOVER
     - RO
     - 0
     - reference lost after lock, FCW_AVG sent
   * - 
     - 
     - 2 ALIGNED
     - RO
     - 0
     - timing unit aligned to PPS
   * - 
     - 
     - 3 COMMIT_PENDING
     - RO
     - 0
     - checked layer set waiting for its copy
   * - 
     - 
     - 4 DPLL_PENDING
     - RO
     - 0
     - DPLL commit not yet acknowledged, or ``clk_smp`` unable to acknowledge
       (during either reset, and until the tenth rising edge of ``clk_cfg``
       after its release at the pin)
   * - 
     - 
     - 8 UNDERRUN
     - W1C
     - 0
     - a symbol was sent as zeros for an incomplete buffer
   * - 
     - 
     - 9 SATURATION
     - W1C
     - 0
     - the IFFT or the output rounding saturated
   * - 
     - 
     - 10 CONFIG_ERROR
     - W1C
     - 0
     - a COMMIT was refused
   * - 0x00C
     - UNDERRUN_COUNT
     - 15:0
     - RO
     - 0
     - symbols underrun, stops at 65,535
   * - 0x010
     - SATURATION_COUNT
     - 15:0
     - RO
     - 0
     - saturated parts, stops at 65,535
   * - 0x014
     - PPS_SPURIOUS
     - 15:0
     - RO
     - 0
     - PPS edges closer than PPS_PERIOD / 2, stops at 65,535
   * - 0x018
     - TIME
     - 9:0 SFN, 20:16 SLOT, 27:24 SYMBOL
     - RO
     - 0
     - snapshot of the symbol on air. While unaligned, TIME keeps the last
       symbol sent (0 after ``rst_smp_n``)
   * - 0x01C
     - FEED_MAX
     - 11:0
     - RO
     - 0
     - most ``clk_core`` cycles any build took from its first bin into the IFFT to
       its 2,048th, both counted; stops at 4,095
   * - 0x040
     - DPLL_KP
     - 15:0
     - RW
     - 0
     - proportional gain
   * - 0x044
     - DPLL_KI
     - 15:0
     - RW
     - 0
     - integral gain
   * - 0x048
     - DPLL_SHIFT
     - 4:0
     - RW
     - 16
     - loop filter output shift
   * - 0x04C
     - DPLL_AVG_SHIFT
     - 3:0
     - RW
     - 8
     - averager time constant, 2^AVG_SHIFT updates
   * - 0x050
     - FCW_NOM
     - 23:0
     - RW
     - 0
     - nominal control word
   * - 0x054
     - PPS_PERIOD
     - 25:0
     - RW
     - 61,440,000
     - ``clk_smp`` cycles per second
   * - 0x058
     - PPS_LAT
     - 3:0
     - RW
     - 4
     - pin-to-detector latency in ``clk_smp`` cycles
   * - 0x05C
     - TX_ADVANCE
     - 10:0
     - RW
     - 0
     - transmit advance A in ``clk_smp`` cycles, from release 1.3
   * - 0x060
     - PHASE_ERROR
     - 31:0
     - RO
     - 0
     - last phase error e, sign-extended
   * - 0x064
     - FCW
     - 23:0
     - RO
     - 0
     - control word last sent
   * - 0x068
     - FCW_AVG
     - 23:0
     - RO
     - 0
     - averaged control word
   * - 0x100 + 0x20 n
     - LAYER_CFG n
     - 0 ENABLE, 2:1 COMB, 5:4 NSYM, 11:8 L_START, 19:16 K_OFF
     - RW
     - none
     - COMB and NSYM code 0, 1, 2, 3 for 2, 4, 6, 12
   * - 0x104 + 0x20 n
     - LAYER_NID n
     - 11:0
     - RW
     - none
     - sequence identity n_ID
   * - 0x108 + 0x20 n
     - LAYER_PERIOD n
     - 3:0 P, 27:16 OFFSET
     - RW
     - none
     - period 2^P slots, offset in slots
   * - 0x10C + 0x20 n
     - LAYER_MUTING n
     - 31:0
     - RW
     - none
     - bit q mod 32 is 1 to send occasion q
   * - 0x110 + 0x20 n
     - LAYER_AMP n
     - 11:0
     - RW
     - none
     - QPSK amplitude

The layer registers (n = 0 to 3) are staging registers without reset. They read
undefined until written, so software writes LAYER_CFG of all four layers, and
every field of an enabled layer, before the first COMMIT. A write to a read-only
register returns OKAY and has no effect. The snapshot registers read 0 while the
``clk_smp`` domain is in reset. ``rst_smp_n`` clears UNDERRUN_COUNT and
PPS_SPURIOUS, and ``rst_core_n`` clears SATURATION_COUNT and FEED_MAX. After
``rst_cfg_n`` the snapshot values read 0 until the first snapshot, within 16
``clk_cfg`` cycles of the release at the pin. UNDERRUN is set by each underrun
event, so it still works once UNDERRUN_COUNT has stopped. The DPLL read-only
values and the ``clk_smp`` counts come from the snapshot and are at most about 12
``clk_cfg`` cycles old.

Transmit advance
~~~~~~~~~~~~~~~~

TX_ADVANCE exists from release 1.3. In release 1.2 offset 0x05C is unmapped and
returns SLVERR. From release 1.3 it returns OKAY, and while TX_ADVANCE is 0 that
is the only difference at the ports and registers. ID is the same in both
releases, so software tells them apart by the response at 0x05C.

Bits 10:0 hold A, 0 to 2,047 ``clk_smp`` cycles (0 to 33.3 us), and bits 31:11
read 0. Byte lane 0 writes bits 7:0 and byte lane 1 bits 10:8, each under its
strobe, and a write with only strobes 2 and 3 returns OKAY with no effect. No
value is refused. TX_ADVANCE is one of the DPLL registers, like PPS_LAT: a read
returns the register file's value, and DPLL_COMMIT moves it to ``clk_smp``, where
only an aligning PPS uses it.

For the same PPS, every ``tx_sym`` and ``tx_layer`` value comes exactly A cycles
earlier than with TX_ADVANCE = 0, and so does every sample, except that symbol 1
after the alignment is sent as zeros and counted as one underrun when PPS_LAT + A
leaves less than a build's time before its boundary. The specification gives
that limit. PHASE_ERROR, FCW, FCW_AVG, ``syn_fcw`` and ``syn_fcw_stb`` are the
same as at TX_ADVANCE = 0.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - layer register write while COMMIT_PENDING is 1
     - SLVERR, no effect
   * - COMMIT while COMMIT_PENDING is 1
     - SLVERR, the whole CTRL write has no effect
   * - DPLL_COMMIT while DPLL_PENDING is 1
     - SLVERR, the whole CTRL write has no effect
   * - COMMIT with a layer that fails a check
     - OKAY, CONFIG_ERROR set, other CTRL bits of the write take effect, no copy
   * - COMMIT and a slot boundary
     - the copy takes effect at the first request for symbol 0 after
       ``clk_core`` registers the pending flag, or at once while not aligned
   * - read and write of one register accepted in one cycle
     - the read returns the old value
   * - sticky status set and W1C in one cycle
     - the bit stays set
   * - REALIGN next to a symbol boundary
     - the boundary's request and the realignment's request are issued at most
       once each, and a build in flight is aborted by the newer request
   * - COMMIT next to an aligning PPS
     - the new set is used from symbol 1 of slot 0 or from slot 1, never within a
       slot
   * - PPS closer than PPS_PERIOD / 2 to the previous accepted one
     - ignored, PPS_SPURIOUS counts it
   * - DPLL_COMMIT of a new TX_ADVANCE while aligned
     - nothing changes at the ports until the next alignment (REALIGN, or ENABLE
       cleared and set), which uses the new value
   * - DPLL_COMMIT next to an aligning PPS, or REALIGN in the same CTRL write as
       DPLL_COMMIT
     - the alignment uses the old or the new pair of PPS_LAT and TX_ADVANCE,
       never one of each. It uses the old pair when the commit's load reaches
       ``clk_smp`` in the aligning cycle or later, and the new pair applies at
       the next alignment. A REALIGN written after DPLL_PENDING has cleared uses
       the new pair
   * - ``rst_cfg_n`` alone after a DPLL_COMMIT
     - TX_ADVANCE reads 0, and alignments use the committed value until the next
       DPLL_COMMIT
   * - ``rst_smp_n`` alone after a DPLL_COMMIT
     - unaligned, and the next alignment uses the committed value
   * - ``rst_smp_n`` released after ``rst_cfg_n`` and before the next
       DPLL_COMMIT
     - alignments use TX_ADVANCE 0 and PPS_LAT 4, the DPLL's reset values, until
       that commit

Commit checks
~~~~~~~~~~~~~

A COMMIT is refused when any layer with ENABLE = 1 has a (COMB, NSYM) pair
outside Table 7.4.1.7.3-1 (comb 2 with 2, 4, 6 or 12 symbols, comb 4 with 4 or 12,
comb 6 with 6 or 12, comb 12 with 12), K_OFF not below K, L_START + L_PRS above
14, P outside 2 to 12, or OFFSET not below 2^P. Disabled layers are not checked.
