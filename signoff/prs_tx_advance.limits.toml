# prs_tx_advance: the specification's limits for the transmit-advance ECO of prs_tx, the same as prs_tx's
kind = "block"
kit = "sky130hd"
cells = 76000                       # ceiling: twice the planned 38,000 placed cells

[limits]
ir_drop_pct = 2.5                   # static drop per rail

[timing]
max_delay_ns = 12.82                # longest bound on a crossing or an asynchronous input: one clk_core period

# Clocks. Each entry names the modes in which the clock runs at that period.
[[timing.clock]]
name = "clk_core"
modes = ["func", "shift", "capture"]      # in shift it clocks only the OCC controller
period_ns = 12.82                   # 78 MHz
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_smp"
modes = ["func", "shift", "capture"]      # in shift it clocks only the OCC controller
period_ns = 16.276                  # 61.44 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 25.64                   # 39 MHz, clk_core divided by 2, edge-aligned
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 50.0                    # 20 MHz test clock
uncertainty_ns = [0.05, 1.0]

# Port budgets by interface, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "capture"]
input_ns = [0.0, 11.5]              # west edge, AXI4-Lite on clk_cfg
output_ns = [0.0, 11.5]

[[timing.port]]
name = ["ptp_*"]
modes = ["func", "capture"]
input_ns = [0.0, 7.0]               # west edge, PTP reference on clk_core

[[timing.port]]
name = ["tx_*"]
modes = ["func", "capture"]
output_ns = [0.0, 6.5]              # east edge, sample bus on clk_smp

[[timing.port]]
name = ["syn_*"]
modes = ["func", "capture"]
output_ns = [0.0, 5.7]              # east edge, synthesizer control word on clk_smp

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]              # south edge, scan ports on scan_clk
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"   # SoC neighbour's driver, assumed: the requirements give none
load_ff = 20                        # SoC neighbour's pin and wire, assumed: the requirements give none

[routing]
top_layer = "met4"                  # met5 is the SoC grid
top_supply_layer = "met4"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

[[goal]]
figure = "bench_feed_cycles"        # FIGURE feed_cycles: core cycles to feed one symbol's 2,048 bins into the IFFT
max = 2048                          # one subcarrier per core cycle

[[goal]]
figure = "macro_area_um2"           # two 256x32 and eight 512x32 SRAM macros
min = 2657000

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 2,855.68 um x 2,385.44 um from 46% starting utilisation
min = 6812000
max = 6812100
