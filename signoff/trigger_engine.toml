include = "signoff/trigger_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_place.odb"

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

# Scan chains are stitched after placement; the RTL's scan ports are tied until then
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; functional mode holds scan_en and scan_mode at 0"
