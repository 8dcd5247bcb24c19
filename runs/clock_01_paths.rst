Clock paths of signoff_04 at ss_100C_1v60
=========================================

This record takes apart the clock paths that the landed layout (route_05 with its ECO,
eco_07) shows on the signoff_04 extraction at ss_100C_1v60, so that the clock budget in
the specification can be set from measured parts. For each clock we traced the earliest
and the latest sink behind the clock control back to its pin. The tables come from
``scripts/clock_paths.tcl`` (arrivals, cell and wire delays, input slews, loads) and
``scripts/clock_wires.py`` (routed length of each net by layer), run on the final
database with the signoff_04 SPEF::

   CLOCK_PATHS_CORNER=ss_100C_1v60 CLOCK_PATHS_MODE=func CLOCK_PATHS_ODB=build/final/prs_tx.odb \
   CLOCK_PATHS_SPEF=build/signoff/prs_tx/parasitics/ss_100C_1v60.spef \
   CLOCK_PATHS_CLOCKS="clk_core clk_smp clk_cfg" openroad -exit scripts/clock_paths.tcl
   openroad -python scripts/clock_wires.py build/final/prs_tx.odb PATHS_LOG...

``scan_clk`` was traced the same way in ``shift``. Arrivals are the latest rising edge
with the SDC's 5% late derate, as ``scripts/clock_tree.sh`` measures insertion. The
wire column is the delay from the driver's output to this cell's input, the cell column
is the cell's own delay, and the load is the driven net's pin and wire capacitance.

Where the time goes
-------------------

Every clock spends 0.94 ns before its tree (``clk_cfg`` 0.58 ns, without an OCC gate):
0.06 ns of pin, 0.26 ns in the port buffer, 0.31 ns in the OCC gate and 0.31 ns in the
OCC mux. The leaf cell takes 0.34 to 0.46 ns. The rest, 2.0 to 3.1 ns, is the tree.

The latest ``clk_core`` sink (4.532 ns) sits in the IFFT's west half, 1.6 mm from the
mux, and not at a far macro. Its path has two faults. ``clk_core_tree_2_4`` is a
clkbuf_16 with twelve children on 2.56 mm of wire (553 fF), so it takes 0.79 ns and
hands on a 0.83 ns edge. The load limit of the clock stage was checked on the children
only, so this node took every split that its children asked for. Its child
``clk_core_tree_3_30`` is a clkbuf_8 that the balancing pass had downsized on
placement estimates. It drives one child over 1.41 mm (263 fF) and takes 1.02 ns with a
0.88 ns input edge. These two levels take 1.80 ns, against 0.9 ns for two levels at the
0.2 pF and 0.3 ns edges that the rest of the tree shows. The 0.7 ns slew at the next
level then costs that level another 0.2 ns.

The earliest ``clk_core`` sink (3.523 ns) runs through the pad and the smaller buffers
that the balance pass put in front of its branch, and every level there is lightly
loaded. Of the 1.010 ns skew, about 0.9 ns is the two overloaded or downsized levels of
the latest branch. Extraction adds to them most, since their delay grows with the slew
that their load sets.

``clk_smp`` (latest 4.416 ns, ``req_sfn[5]``) shows the same pattern: the first level
drives seventeen children (268 fF), and the third level is a clkbuf_8 on 1.51 mm
(284 fF), 0.87 ns with a 0.74 ns edge. ``clk_cfg`` (latest 4.239 ns) was balanced to
``clk_core``'s latest leaf on purpose, and the pass did so by sizing its second to
fourth levels down to clkbuf_4, which take 0.63, 0.99 and 0.75 ns with edges up to
0.73 ns. In ``shift`` ``scan_clk`` skips the OCC gate and reaches the ``clk_cfg`` tree
through its mux, so its latest sink is the same register at 4.259 ns.

Against the specification's budget
-----------------------------------

.. list-table::
   :header-rows: 1

   * - part
     - specification (ns)
     - latest clk_core sink (ns)
     - latest clk_smp sink (ns)
   * - pin and port buffer
     - 0.32
     - 0.32
     - 0.33
   * - OCC gate and mux
     - 0.57
     - 0.62
     - 0.62
   * - tree levels
     - 2.59 (four levels)
     - 3.14 (four levels)
     - 2.96 (four levels and one pad)
   * - leaf cell
     - 0.33
     - 0.46
     - 0.51
   * - sum with derate
     - 4.21
     - 4.53
     - 4.42

The front end matches the budget. The tree levels take 0.55 ns more than budgeted on
the latest ``clk_core`` path, all of it in the two levels named above, and the leaf is a
clock gate with a slow input edge where the budget assumed a buffer.

Conclusion
----------

The miss is not set by distance. The tree's own rules let some nodes carry 0.5 pF and
let the balance pass slow branches by sizing buffers down, and both give slow edges
that extraction makes slower still. The next tree holds every node to a load and edge
limit, keeps the tree's own buffer size on every node, and delays early branches only
with padding, leaves included. The front end (0.94 ns) and the leaf gate (0.4 ns) are
fixed by the OCC and the clock-gate cells, which leaves about 2.6 ns for the tree at ss
before derate.

Paths
-----

clk_core, earliest sink ``u_fft.u_twiddle32.saved_carry_re[26]/CLK``, 3.523 ns

.. code-block:: text

   cell                               type        wire  cell  slew       load fF  fo length um (met1..4)
   clk_core                           pin                    0.080   4.2 +   3.6   1    27 2:2 3:5 4:20
   clk_core_port_buffer               clkbuf_8   0.057 0.258 0.080  16.6 +   6.1   6    42 1:27 2:15
   u_occ_core.u_gate.u_cell           sdlclkp_4  0.001 0.309 0.090   2.4 +   2.6   1    15 1:15
   u_occ_core.u_mux.u_cell            mux2_4     0.000 0.313 0.071   7.9 +   0.4   1     3 2:3
   clk_core_tree_1_1                  clkbuf_16  0.000 0.408 0.092  24.2 + 146.0   9  1177 1:2 2:9 3:508 4:659
   clk_core_tree_2_2_pad_1            clkbuf_2   0.022 0.308 0.282   7.9 +   0.1   1     0 
   clk_core_tree_2_2                  clkbuf_16  0.000 0.395 0.087  36.3 + 123.4  17  1020 1:8 2:9 3:572 4:430
   clk_core_tree_3_10                 clkbuf_8   0.024 0.506 0.267   8.3 +  96.9   2   708 2:6 3:442 4:260
   clk_core_tree_4_23                 clkbuf_8   0.013 0.526 0.292  46.5 +  61.0  11   359 2:18 3:106 4:234
   u_fft.u_clock_gate.u_cell_309      sdlclkp_4  0.003 0.379 0.296   1.7 +   2.1   1    14 1:10 2:4
   u_twiddle32.saved_carry_re[26]/CLK sdfxtp_1   0.000       0.066

clk_core, latest sink ``u_fft.u_twiddle128.saved_sum_re[23]/CLK``, 4.532 ns

.. code-block:: text

   cell                               type        wire  cell  slew       load fF  fo length um (met1..4)
   clk_core                           pin                    0.080   4.2 +   3.6   1    27 2:2 3:5 4:20
   clk_core_port_buffer               clkbuf_8   0.057 0.258 0.080  16.6 +   6.1   6    42 1:27 2:15
   u_occ_core.u_gate.u_cell           sdlclkp_4  0.001 0.309 0.090   2.4 +   2.6   1    15 1:15
   u_occ_core.u_mux.u_cell            mux2_4     0.000 0.313 0.071   7.9 +   0.4   1     3 2:3
   clk_core_tree_1_1                  clkbuf_16  0.000 0.408 0.092  24.2 + 146.0   9  1177 1:2 2:9 3:508 4:659
   clk_core_tree_2_4                  clkbuf_16  0.027 0.789 0.283  53.6 + 499.5  12  2564 1:30 2:69 3:1063 4:1402
   clk_core_tree_3_30                 clkbuf_8   0.157 1.015 0.878   7.9 + 254.9   1  1409 2:6 3:583 4:820
   clk_core_tree_4_60                 clkbuf_16  0.060 0.676 0.698  38.0 + 131.3   9   656 1:26 2:20 3:152 4:458
   u_fft.u_clock_gate.u_cell_625      sdlclkp_4  0.004 0.455 0.278  10.3 +  11.3   6    73 1:53 2:21
   .u_twiddle128.saved_sum_re[23]/CLK sdfxtp_1   0.002       0.140

clk_smp, earliest sink ``u_smp_reset.meta/CLK``, 3.825 ns

.. code-block:: text

   cell                               type        wire  cell  slew       load fF  fo length um (met1..4)
   clk_smp                            pin                    0.089   4.2 +   5.0   1    37 2:1 3:9 4:27
   clk_smp_port_buffer                clkbuf_8   0.065 0.260 0.089  16.6 +   4.8   6    32 1:16 2:16
   u_occ_smp.u_gate.u_cell            sdlclkp_4  0.001 0.307 0.087   2.4 +   2.4   1    14 1:12 2:2
   u_occ_smp.u_mux.u_cell             mux2_4     0.000 0.313 0.070   7.9 +   0.5   1     4 1:2 2:2
   clk_smp_tree_1_1                   clkbuf_16  0.000 0.488 0.092  47.2 + 221.1  17  1767 1:10 2:10 3:858 4:889
   clk_smp_tree_2_1_pad_1             clkbuf_2   0.041 0.338 0.424   4.2 +   0.1   1     0 
   clk_smp_tree_2_1                   clkbuf_8   0.000 0.427 0.062  23.0 +  93.8   6   614 2:24 3:17 4:573
   clk_smp_tree_3_5                   clkbuf_8   0.015 0.547 0.322   8.4 + 123.6   4   633 1:6 2:396 3:109 4:122
   clk_smp_tree_4_9                   clkbuf_8   0.066 0.611 0.379  37.7 +  94.1   9   488 2:15 3:209 4:264
   clk_smp_leaf_9                     clkbuf_8   0.006 0.338 0.355   2.5 +   2.0   1    11 1:9 2:2
   u_smp_reset.meta/CLK               sdfrbp_1   0.000       0.052

clk_smp, latest sink ``req_sfn[5]/CLK``, 4.416 ns

.. code-block:: text

   cell                               type        wire  cell  slew       load fF  fo length um (met1..4)
   clk_smp                            pin                    0.089   4.2 +   5.0   1    37 2:1 3:9 4:27
   clk_smp_port_buffer                clkbuf_8   0.065 0.260 0.089  16.6 +   4.8   6    32 1:16 2:16
   u_occ_smp.u_gate.u_cell            sdlclkp_4  0.001 0.307 0.087   2.4 +   2.4   1    14 1:12 2:2
   u_occ_smp.u_mux.u_cell             mux2_4     0.000 0.313 0.070   7.9 +   0.5   1     4 1:2 2:2
   clk_smp_tree_1_1                   clkbuf_16  0.000 0.488 0.092  47.2 + 221.1  17  1767 1:10 2:10 3:858 4:889
   clk_smp_tree_2_2_pad_1             clkbuf_2   0.051 0.365 0.427   7.9 +   0.1   1     0 
   clk_smp_tree_2_2                   clkbuf_16  0.000 0.492 0.090  29.1 + 229.3   7  1291 1:11 2:21 3:608 4:651
   clk_smp_tree_3_8                   clkbuf_8   0.040 0.874 0.409  12.0 + 271.8   2  1510 2:11 3:616 4:882
   clk_smp_tree_4_16                  clkbuf_16  0.071 0.577 0.754  33.5 +  33.7   8   174 1:25 2:72 3:44 4:33
   u_tmu.u_request_gate.u_cell        sdlclkp_4  0.004 0.504 0.139  27.3 +  23.1  11   119 1:48 2:71
   req_sfn[5]/CLK                     sdfrbp_1   0.003       0.258

clk_cfg, earliest sink ``s_axi_bresp[1]/CLK``, 3.650 ns

.. code-block:: text

   cell                               type        wire  cell  slew       load fF  fo length um (met1..4)
   clk_cfg                            pin                    0.089   4.2 +   4.9   1    42 2:1 3:22 4:19
   clk_cfg_port_buffer                clkbuf_8   0.065 0.214 0.089   2.4 +   1.4   1    10 1:5 2:5
   u_cfg_clkmux.u_cell                mux2_4     0.000 0.303 0.047   7.9 +   0.6   1     4 1:2 2:2
   clk_cfg_tree_1_1                   clkbuf_16  0.000 0.351 0.093  11.4 + 101.8   5   736 1:2 2:7 3:88 4:639
   clk_cfg_tree_2_4_pad_1             clkbuf_2   0.015 0.235 0.197   2.3 +   0.5   1     3 1:1 2:2
   clk_cfg_tree_2_4_pad_2             clkbuf_2   0.000 0.161 0.047   2.2 +   0.3   1     2 2:1
   clk_cfg_tree_2_4                   clkbuf_4   0.000 0.525 0.045   8.5 +  84.3   6   644 1:3 2:23 3:12 4:606
   clk_cfg_tree_3_9                   clkbuf_4   0.012 0.840 0.436   7.4 + 126.1   3   684 1:33 2:31 3:50 4:571
   clk_cfg_tree_4_17                  clkbuf_8   0.020 0.619 0.616  37.9 +  43.2   9   241 1:5 2:22 3:116 4:99
   clk_cfg_leaf_12                    clkbuf_8   0.002 0.287 0.234   2.5 +   2.4   1    15 1:10 2:4
   s_axi_bresp[1]/CLK                 sdfrbp_1   0.000       0.050

clk_cfg, latest sink ``stage_cfg[101]/CLK``, 4.239 ns

.. code-block:: text

   cell                               type        wire  cell  slew       load fF  fo length um (met1..4)
   clk_cfg                            pin                    0.089   4.2 +   4.9   1    42 2:1 3:22 4:19
   clk_cfg_port_buffer                clkbuf_8   0.065 0.214 0.089   2.4 +   1.4   1    10 1:5 2:5
   u_cfg_clkmux.u_cell                mux2_4     0.000 0.303 0.047   7.9 +   0.6   1     4 1:2 2:2
   clk_cfg_tree_1_1                   clkbuf_16  0.000 0.351 0.093  11.4 + 101.8   5   736 1:2 2:7 3:88 4:639
   clk_cfg_tree_2_5_pad_1             clkbuf_2   0.015 0.235 0.197   2.3 +   0.4   1     3 1:1 2:1
   clk_cfg_tree_2_5_pad_2             clkbuf_2   0.000 0.161 0.046   2.2 +   0.3   1     2 2:1
   clk_cfg_tree_2_5                   clkbuf_4   0.000 0.631 0.045   8.5 + 117.7   6   637 1:1 2:13 3:6 4:617
   clk_cfg_tree_3_12                  clkbuf_4   0.018 0.993 0.586   7.4 + 151.2   3   757 1:5 2:5 3:86 4:661
   clk_cfg_tree_4_24                  clkbuf_4   0.023 0.751 0.728  38.0 +  29.5   9   139 1:11 2:41 3:55 4:33
   reg.g_lane[0].g_used.u_gate.u_cell sdlclkp_4  0.002 0.475 0.328   6.9 +  15.0   4    73 1:19 2:34 3:20
   stage_cfg[101]/CLK                 sdfxtp_1   0.001       0.142

scan_clk, earliest sink ``u_fft.u_twiddle32.saved_carry_re[26]/CLK``, 3.185 ns

.. code-block:: text

   cell                               type        wire  cell  slew       load fF  fo length um (met1..4)
   scan_clk                           pin                    0.075   4.2 +   2.9   1    21 2:1 3:1 4:20
   scan_clk_port_buffer               clkbuf_8   0.053 0.237 0.075   7.3 +   7.5   3    46 1:18 2:5 3:23
   u_occ_core.u_mux.u_cell            mux2_4     0.001 0.312 0.072   7.9 +   0.4   1     3 2:3
   clk_core_tree_1_1                  clkbuf_16  0.000 0.408 0.092  24.2 + 146.0   9  1177 1:2 2:9 3:508 4:659
   clk_core_tree_2_2_pad_1            clkbuf_2   0.022 0.308 0.282   7.9 +   0.1   1     0 
   clk_core_tree_2_2                  clkbuf_16  0.000 0.395 0.087  36.3 + 123.4  17  1020 1:8 2:9 3:572 4:430
   clk_core_tree_3_10                 clkbuf_8   0.024 0.506 0.267   8.3 +  96.9   2   708 2:6 3:442 4:260
   clk_core_tree_4_23                 clkbuf_8   0.013 0.526 0.292  46.5 +  61.0  11   359 2:18 3:106 4:234
   u_fft.u_clock_gate.u_cell_309      sdlclkp_4  0.003 0.379 0.296   1.7 +   2.1   1    14 1:10 2:4
   u_twiddle32.saved_carry_re[26]/CLK sdfxtp_1   0.000       0.066

scan_clk, latest sink ``stage_cfg[101]/CLK``, 4.259 ns

.. code-block:: text

   cell                               type        wire  cell  slew       load fF  fo length um (met1..4)
   scan_clk                           pin                    0.075   4.2 +   2.9   1    21 2:1 3:1 4:20
   scan_clk_port_buffer               clkbuf_8   0.053 0.237 0.075   7.3 +   7.5   3    46 1:18 2:5 3:23
   u_cfg_clkmux.u_cell                mux2_4     0.001 0.313 0.072   7.9 +   0.6   1     4 1:2 2:2
   clk_cfg_tree_1_1                   clkbuf_16  0.000 0.351 0.093  11.4 + 101.8   5   736 1:2 2:7 3:88 4:639
   clk_cfg_tree_2_5_pad_1             clkbuf_2   0.015 0.235 0.197   2.3 +   0.4   1     3 1:1 2:1
   clk_cfg_tree_2_5_pad_2             clkbuf_2   0.000 0.161 0.046   2.2 +   0.3   1     2 2:1
   clk_cfg_tree_2_5                   clkbuf_4   0.000 0.631 0.045   8.5 + 117.7   6   637 1:1 2:13 3:6 4:617
   clk_cfg_tree_3_12                  clkbuf_4   0.018 0.993 0.586   7.4 + 151.2   3   757 1:5 2:5 3:86 4:661
   clk_cfg_tree_4_24                  clkbuf_4   0.023 0.751 0.728  38.0 +  29.5   9   139 1:11 2:41 3:55 4:33
   reg.g_lane[0].g_used.u_gate.u_cell sdlclkp_4  0.002 0.475 0.328   6.9 +  15.0   4    73 1:19 2:34 3:20
   stage_cfg[101]/CLK                 sdfxtp_1   0.001       0.142
