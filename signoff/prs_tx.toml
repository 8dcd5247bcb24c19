include = ["signoff/prs_tx.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The ECO stage extracts its routed database before it is final (-D layout=build/route).
[vars]
layout = "build/final"

[files]
synth = "build/synth/prs_tx.v"
odb = "$layout/prs_tx.odb"
gds = "$layout/prs_tx.gds"

# Power from the workload run, with each SRAM drawing the 4 mW assumed for IR analysis
[power]
mode = "func"
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# In shift every port register runs on scan_clk, against which the smallest functional
# budgets are held.
[[timing.port]]
name = ["s_axi_*", "ptp_*", "tx_*", "syn_*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 5.7]

[[timing.macro_pin]]
name = ["u_fft.u_dl*.u_macro/addr0*", "u_fft.u_dl*.u_macro/addr1*", "u_fft.u_dl*.u_macro/wmask0*",
        "u_cp.u_ram_*.u_macro/addr0*", "u_cp.u_ram_*.u_macro/addr1*", "u_cp.u_ram_*.u_macro/wmask0*"]
reason = "the SRAM views limit their address and mask pins to 0.04 ns, which no sky130hd driver meets and which lies at the end of the views' slew tables; the views' default_max_transition of 0.5 ns applies instead, and the SDC holds these pins to it"

# Macros
# The layout is made with run-time LEF copies that give each SRAM input an antenna gate area.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# Reset matrix runs of the same bench (each reset in each cycle of the done and snapshot
# handshakes, resets two and three at a time, rst_core_n with a COMMIT pending, and rst_smp_n
# early in a saturating build), the longer transmit-advance runs and AVG_SHIFT changed while
# locked. They count for coverage and mutants.
[[extra_bench]]
top = "prs_tx_tb"
files = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
         "tb/prs_tx_tb.sv"]
plusargs = ["+test=resets +part=done", "+test=resets +part=snapshot", "+test=resets +part=together",
            "+test=resets +part=toggle", "+test=advance +part=period", "+test=advance +part=commit",
            "+test=advance +part=realign", "+test=advance +part=resets", "+test=resets +part=pending",
            "+test=dpll +part=rescale", "+test=resets +part=abort"]

# Crossings
# The eight CP buffer macros, written on clk_core and read on clk_smp, carry the sample
# crossing under the ping-pong schedule. Crossings inside a macro are not traced, so they
# take no entry here, and the testbench asserts that no buffer is read while it is written.
[[crossing]]
scheme = "synchroniser"
from = ["u_tmu.pps_pin", "done_toggle"]
reason = "clk_core to clk_smp: the registered PPS level and the build-done toggle, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_tmu.tod_sfn"]
reason = "clk_core to clk_smp: the SFN from the ToD holding register, held for the whole second and taken at the PPS edge that the PPS synchroniser detects"

[[crossing]]
scheme = "qualified"
from = ["done_tag"]
reason = "clk_core to clk_smp: the returned tag, held beside the done toggle and read when the done synchroniser shows a change"

[[crossing]]
scheme = "synchroniser"
from = ["req_toggle", "aligned"]
reason = "clk_smp to clk_core: the build-request toggle and the aligned level, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["next_buffer", "req_tag", "req_sfn", "req_slot", "req_symbol"]
reason = "clk_smp to clk_core: the buffer index, tag and symbol numbers, held until the next request and copied when the request synchroniser shows a change"

[[crossing]]
scheme = "synchroniser"
from = ["enable", "realign_toggle", "dpll_commit_toggle", "dpll_valid", "snap_req_toggle"]
reason = "clk_cfg to clk_smp: the enable level, the realign and DPLL commit toggles, the DPLL valid level and the snapshot request, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["held_kp", "held_ki", "held_shift", "held_avg_shift", "held_fcw_nom", "held_pps_period", "held_pps_lat",
        "held_tx_advance"]
reason = "clk_cfg to clk_smp: the held DPLL settings, loaded through clock gates that the commit synchroniser opens"

[[crossing]]
scheme = "synchroniser"
from = ["snap_ack_toggle", "dpll_ack_toggle"]
reason = "clk_smp to clk_cfg: the snapshot and DPLL commit acknowledge toggles, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["snap_*"]
to = ["u_regs.*"]
reason = "clk_smp to clk_cfg: the status snapshot, held after its acknowledge toggle and copied through a clock gate that the acknowledge synchroniser opens"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset pin asserts a reset synchroniser in every domain that watches it, which releases on that domain's clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "in the test modes the reset synchronisers are bypassed so that the tester drives every flop's reset, and the retimed views of the other domains' resets, from the pins"

[[crossing]]
scheme = "other"
from = ["stage_cfg", "commit_pending", "commit_ack", "sat_count", "feed_max"]
modes = ["capture"]
reason = "in capture the clk_cfg flops run on scan_clk, so these paths, synchronous between clk_cfg and clk_core in func, meet unrelated clocks; the test program captures no path between scan_clk and an OCC clock"

# The eight chain ends of the current stitching, as the place stage reports them
# (build/place/scan_chains.rpt); they move whenever the placement does.
[[crossing]]
scheme = "other"
from = ["u_fft.u_line64.line[602]", "u_fft.u_line64.line[988]", "u_fft.u_twiddle512.upper_re[0]", "u_fft.u_line16.line[63]", "u_fft.u_line32.line[484]", "u_fft.stage7_delayed_re[0]", "u_fft.u_twiddle32.sine_negated_digits[11]", "u_cpr.read_word[173]"]
to = ["scan_out"]
modes = ["capture"]
reason = "the last register of each scan chain reaches scan_out, which runs on scan_clk; the tester strobes scan_out only in shift, and the capture SDC disables the data arc of the scan_out gates, so the path is not timed in capture"

# Structure
[[allow]]
what = "unread_input"
names = ["ptp_tod[8]", "ptp_tod[9]", "ptp_tod[10]", "ptp_tod[11]", "ptp_tod[12]", "ptp_tod[13]", "ptp_tod[14]", "ptp_tod[15]", "ptp_tod[16]", "ptp_tod[17]", "ptp_tod[18]", "ptp_tod[19]", "ptp_tod[20]", "ptp_tod[21]", "ptp_tod[22]", "ptp_tod[23]", "ptp_tod[24]", "ptp_tod[25]", "ptp_tod[26]", "ptp_tod[27]", "ptp_tod[28]", "ptp_tod[29]", "ptp_tod[30]", "ptp_tod[31]", "ptp_tod[32]", "ptp_tod[33]", "ptp_tod[34]", "ptp_tod[35]", "ptp_tod[36]", "ptp_tod[37]", "ptp_tod[38]", "ptp_tod[39]", "ptp_tod[40]", "ptp_tod[41]", "ptp_tod[42]", "ptp_tod[43]", "ptp_tod[44]", "ptp_tod[45]", "ptp_tod[46]", "ptp_tod[47]"]
reason = "SFN = (ToD x 100) mod 1024 depends on ToD bits 7:0 alone"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, both with bit 0 low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one OCC domain to the next, open while the launching register's clock is low"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops and stitches the eight chains after synthesis"

# Released hand-off views, committed by make release_views from the hand-off build
[[rebuilt]]
committed = "views/prs_tx.lef"
built = "build/handoff/prs_tx.lef"

[[rebuilt]]
committed = "views/prs_tx_pins.csv"
built = "build/handoff/prs_tx_pins.csv"

[[rebuilt]]
committed = "views/prs_tx_*.lib"
built = "build/handoff/prs_tx_*.lib"
