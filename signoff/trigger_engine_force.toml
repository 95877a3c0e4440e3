include = "signoff/trigger_engine.limits.toml"

# The patched copy of the sources that make eco-sources writes, and the netlist that the base
# synthesis script makes of its RTL
design = "build/force_trigger/design.json"

[files]
synth = "build/force_trigger/flow/1_synth.v"
odb = "build/force_trigger/flow/force_trigger.odb"
gds = "build/force_trigger/flow/trigger_engine.gds"

# The ECO edits the finished release 1.2 database. It removes the fill and puts it back after the
# new cells, and the fill cells are named by row and site, so no start cell is listed as changed.
[frozen]
start = "build/flow/13_finish.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Hand-off views of the ECO'd layout committed under views/force_trigger/, held to the ones that make eco-views writes
[[rebuilt]]
committed = "views/force_trigger/trigger_engine.lef"
built = "build/force_trigger/views/trigger_engine.lef"

[[rebuilt]]
committed = "views/force_trigger/trigger_engine_func_ss_100C_1v60.lib"
built = "build/force_trigger/views/trigger_engine_func_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/force_trigger/trigger_engine_shift_ss_100C_1v60.lib"
built = "build/force_trigger/views/trigger_engine_shift_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/force_trigger/trigger_engine_func_ff_n40C_1v95.lib"
built = "build/force_trigger/views/trigger_engine_func_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/force_trigger/trigger_engine_shift_ff_n40C_1v95.lib"
built = "build/force_trigger/views/trigger_engine_shift_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/force_trigger/trigger_engine_pins.txt"
built = "build/force_trigger/views/trigger_engine_pins.txt"

# Views that the flow reads: the approved cells and the SRAM layouts with their input gate areas
[platform]
lef = ["build/kit/tech.lef", "build/kit/cells.lef"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trigger_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trigger_engine.sdc"]

# Port budgets in scan shift, as in func, since the functional ports keep their timing while the
# chains shift
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 6.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "fifo_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan data: 40% of the 50 ns shift period for the tester, half a period of the chain's clock in func
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 12.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 12.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Clocks, resets and test controls are driven like the data ports
[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_mode"
driver = "sky130_fd_sc_hd__buf_4"

# SRAM address and write-mask pins
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM views allow 0.04 ns of slew on these pins, which no approved cell meets at ss_100C_1v60 (clkinv_8 into the pin alone gives about 0.05 ns). Each pin is driven by its own clkinv_8, placed at the pin, and is held to the SDC limit of 0.75 ns. After placement the worst slew at these pins was 0.16 ns at ss_100C_1v60 (build/flow/9_place_macro_pins.txt)."

# Header fields and APB signals that the design has no use for. The interface specification lists the
# header fields that are read: these are DW3[1:0] (address bits 1:0), and DW0[11:10], DW0[17:14] and
# DW0[23:19] (AT, TD, EP, TH, LN, T8, TC and T9). APB addresses are word aligned, so apb_paddr[1:0] are
# ignored, and a transfer starts on apb_psel alone, so apb_penable is not needed.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "hdr_data[0]", "hdr_data[1]", "hdr_data[106]",
    "hdr_data[107]", "hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[115]",
    "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]"]
reason = "Header fields that no unit reads (DW3[1:0], and AT, TD, EP, TH, LN, T8, TC and T9 of DW0), the byte address bits of a word-aligned APB, and apb_penable, which the APB slave does not need since it starts a transfer on apb_psel."

# Scan, added after synthesis: the flops are swapped to sdfxtp and stitched from scan_in to scan_out
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop but the reset synchronizers for sdfxtp and stitches eight chains after global placement; in functional mode scan_en and scan_mode are 0."

# APB handshake: the request level into core_clk, the acknowledge level and the core reset state into
# apb_clk, each through sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_config_registers.core_acknowledge", "u_apb_bridge.core_in_reset"]
reason = "Levels of the request and acknowledge handshake, and the core reset state, each into a two-flop synchronizer of the other domain."

# Held transfer data, sampled only once the synchronized level shows it stable
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_address", "u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata"]
reason = "Address, direction and write data are held in apb_clk from before the request rises until the acknowledge is seen, and the core acts on them only after its synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.core_rdata"]
reason = "Read data is held in core_clk while the acknowledge is high, and apb_prdata loads it only on the synchronized acknowledge."

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "Each reset asserts its domain's two-stage reset synchronizer (dfrtp) directly and is released through both stages."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "With scan_mode at 1 the tester drives each domain's reset straight through the synchronizer's bypass, and holds it steady while shifting."

# Faults of the forced trigger, each caught by the force bench run. The patch names the patched
# copy under build/force_trigger/src, which the fault's copy of the build holds.
[[fault]]
name = "force_record_keeps_fields"
patch = "tests/cases/faults/force_record_keeps_fields.patch"
fails = "bench:run/test=force,seed=15"

# Targets of the ECO: a small change, and the release 1.2 power and area goals
[[goal]]
figure = "power_mw"
max = 120.0

[[goal]]
figure = "cell_area_um2"
max = 590000

[[goal]]
figure = "nets_rerouted"
max = 500
