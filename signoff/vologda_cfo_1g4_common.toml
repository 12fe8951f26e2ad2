# Release 1.4 levels, what both share

# Word-aligned register map
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register map is word aligned and the interface ignores the two low address bits"

# Own macro models and power-free Liberty copies
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macros/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/macros/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# Modes, crossings and scan for the timing and logic checks

# Modes, all read from one SDC that picks its part by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/vologda_cfo.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vologda_cfo.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vologda_cfo.sdc"]

# Clock, reset and test pins, driven like the data pins
[[timing.port]]
name = ["clk_adc", "clk_dsp", "clk_cfg", "scan_clk", "rst_adc_n", "rst_dsp_n", "rst_cfg_n", "test_mode", "scan_en", "test_capture", "scan_in*", "scan_out*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Data pins in shift, timed against scan_clk with the register port's budget
[[timing.port]]
name = ["adc_*", "dsp_*", "cfg_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Write pointer into the read side
[[crossing]]
scheme = "synchroniser"
from = ["u_read_align.write_gray*"]
reason = "9-bit Gray code of the write address, in which one bit changes per clk_adc cycle and at the wrap. The delay-line macros, whose two ports hold no crossing that a netlist search can see, are read 378 words behind it."

# Write side running
[[crossing]]
scheme = "synchroniser"
from = ["u_write_reset.running*"]
reason = "level that stops and restarts the read side, held for at least six clk_adc cycles"

# Side ring
[[crossing]]
scheme = "qualified"
from = ["u_side_ring.g_bank[*].entry_valid", "u_side_ring.g_bank[*].entry_start", "u_side_ring.g_bank[*].entry_burst"]
reason = "ring flags are read at the pointer distance, by a read address loaded from the synchronized Gray pointer"

# Burst table
[[crossing]]
scheme = "qualified"
from = ["u_burst_table.tag*", "u_burst_table.inc*", "u_burst_table.status*"]
reason = "descriptors are written at least 10 cycles before the start word that selects them is read from the ring"

# Control copies, clk_cfg to the fast domains
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_adc_ctrl.request_reg*", "u_regfile.u_dsp_ctrl.request_reg*"]
reason = "four-phase request level of the control copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_adc_ctrl.ack_reg*", "u_regfile.u_adc_ctrl.resetting_reg*", "u_regfile.u_adc_ctrl.stale_reg*", "u_regfile.u_dsp_ctrl.ack_reg*", "u_regfile.u_dsp_ctrl.resetting_reg*", "u_regfile.u_dsp_ctrl.stale_reg*"]
reason = "acknowledge, reset and stale levels of the control copy, back into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_adc_ctrl.held_value_reg*", "u_regfile.u_dsp_ctrl.held_value_reg*"]
reason = "held bus, stable from before the request rises until the acknowledge is seen"

# Status and counters, fast domains to clk_cfg
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_adc_status.request_reg*", "u_regfile.u_dsp_status.request_reg*"]
reason = "four-phase request level of the status snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_adc_status.ack_reg*", "u_regfile.u_adc_status.resetting_reg*", "u_regfile.u_adc_status.levels_reg*", "u_regfile.u_dsp_status.ack_reg*", "u_regfile.u_dsp_status.resetting_reg*", "u_regfile.u_dsp_status.levels_reg*"]
reason = "acknowledge, reset state and status levels, each a level of its own into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_adc_status.held_select_reg*", "u_regfile.u_dsp_status.held_select_reg*"]
reason = "register select, held for the whole snapshot handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_adc_status.snapshot_reg*", "u_regfile.u_dsp_status.snapshot_reg*"]
reason = "snapshot, held from its capture until clk_cfg takes it on the synchronized acknowledge"

# Resets in the functional mode
[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_dsp_n", "rst_cfg_n"]
to = ["u_adc_reset_sync.*", "u_dsp_reset_sync.*", "u_cfg_reset_sync.*"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_adc_n", "rst_dsp_n"]
to = ["u_adc_clock.*", "u_dsp_clock.*"]
modes = ["func"]
reason = "the clock controllers' own flops are cleared asynchronously; after release capture_seen_reg (reset 1) loads the synchronized test_capture, 0 in func mode, on the first edge, and while test_capture is low neither the edge detect nor pulses_left_reg can move, so a release close to an edge changes no controller output, and in func mode the gate is open whatever the controller holds"

# Resets in the test modes
[[crossing]]
scheme = "reset"
from = ["rst_adc_n", "rst_dsp_n", "rst_cfg_n"]
to = ["u_adc_reset_sync.*", "u_dsp_reset_sync.*", "u_cfg_reset_sync.*"]
modes = ["shift", "capture"]
reason = "the reset synchronizers are not scanned and keep their structure in the test modes"

[[crossing]]
scheme = "other"
from = ["rst_adc_n", "rst_dsp_n"]
to = ["u_adc_clock.*", "u_dsp_clock.*"]
modes = ["shift", "capture"]
reason = "the clock controllers' own flops are cleared asynchronously and run on the raw fast clocks in every mode, and the tester holds the resets while it pulses test_capture"

# Capture request
[[crossing]]
scheme = "synchroniser"
from = ["test_capture"]
reason = "tester pin, asynchronous to both fast clocks, taken by a two-flop synchronizer in each clock controller"

# Test controls
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by case analysis in every mode, and changed by the tester only while scan_clk and clk_cfg are low and no capture is running"

# Scan, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, and the RTL ties scan_out low"

# Peak-share test, its own bench beside the release bench
# make peak-share-cases writes the vectors from the model.
[[extra_bench]]
top = "peak_share_tb"
files = ["tb/peak_share_tb.sv"]
plusargs = [
  "+test=noise +cases=build/peak_share/cases",
  "+test=worst_bin +cases=build/peak_share/cases",
  "+test=equality +cases=build/peak_share/cases",
  "+test=change +cases=build/peak_share/cases",
  "+test=reset_cfg +cases=build/peak_share/cases",
  "+test=reset_adc +cases=build/peak_share/cases",
  "+test=regs +cases=build/peak_share/cases",
  "+test=ratio_off +cases=build/peak_share/cases",
]

# The grade's power budget, release 1.2's 52.5 mW scaled by 1.40/1.25
[[goal]]
figure = "power_mw"
max = 59.0
