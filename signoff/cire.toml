include = ["signoff/cire.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/cire.v"
def = "build/final/cire.def"
gds = "build/final/cire.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cire.sdc"]
vars = { timing_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cire.sdc"]
vars = { timing_mode = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/cire.sdc"]
vars = { timing_mode = "capture" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 16 chains after placement, and scan_out is driven low until then"

# ERROR INTERRUPT BENCH
# The error interrupt, driven and read at the ports. FRAME_SATURATED takes 67
# million cycles to reach and runs outside sign-off (make bench-irq-long).
[[extra_bench]]
top = "cire_irq_tb"
files = ["tb/cire_irq_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=register +seed=1", "+test=sources +seed=2", "+test=ratio +seed=3", "+test=core_reset +seed=4", "+test=hreset +seed=5"]

# FAULTS IN THE ERROR INTERRUPT
# Each patch breaks one part of the error interrupt's RTL, and the error interrupt bench
# must fail on it.
[[fault]]
patch = "tests/faults/error_enable_bit.patch"
command = "make bench-irq"
says = "FAIL +test="

[[fault]]
patch = "tests/faults/error_enable_kept_in_reset.patch"
command = "make bench-irq"
says = "FAIL +test="

[[fault]]
patch = "tests/faults/error_flag_kept_in_reset.patch"
command = "make bench-irq"
says = "FAIL +test="

[[fault]]
patch = "tests/faults/error_irq_dropped.patch"
command = "make bench-irq"
says = "FAIL +test="

[[fault]]
patch = "tests/faults/error_or_four.patch"
command = "make bench-irq"
says = "FAIL +test="

[[fault]]
patch = "tests/faults/error_read_early.patch"
command = "make bench-irq"
says = "FAIL +test="

[[fault]]
patch = "tests/faults/error_unsynchronized.patch"
command = "make bench-irq"
says = "FAIL +test="

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.req_toggle", "u_cdc_bridge.hclk_alive"]
reason = "request toggle and hclk reset view, each into a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.ack_toggle", "u_cdc_bridge.result_toggle", "u_cdc_bridge.core_alive"]
reason = "acknowledge and result toggles and the core-alive flag (cleared by the core reset), each into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.error_flag"]
reason = "the OR of STATUS bits 12 to 8, registered on clk_core, into the two-flop synchronizer u_ahb.u_error_sync on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.held_write", "u_cdc_bridge.held_addr", "u_cdc_bridge.held_wdata"]
reason = "request held from the launch until the acknowledge, loaded on clk_core when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.held_rdata", "u_cdc_bridge.held_error"]
reason = "response held until the next request, read on hclk when the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, released through the reset synchronizer on clk_core"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizer, and the tester drives the pin in step with the 50 ns test clock"

# VIEWS
# The layout is built from the kit's own technology and cell LEF, whose via rules the
# database's power grid names.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# DECKS
# The extra rules run on one core and take over an hour on a die of this size. A release run
# of a block over 10,000 cells leaves them out as well, so they are run once on the closing
# layout with this switch set to true and patience = 3 at the top of a copy of this file,
# and recorded in runs/. Without patience the extra 0 deck stops at the 180-minute
# time-out (run 65); with it, that deck took 13,169 s and the whole check 14,019 s (run 69).
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: SEQ and NONSEQ are served alike, and IDLE and BUSY alike, so only htrans[1] decides"
