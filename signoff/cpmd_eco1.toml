# CPMD detector sign-off, reset ECO 1

include = ["signoff/cpmd.limits.toml", "signoff/cpmd_power.toml"]
design = "eco/eco1/design.json"
# 105,000 cells and eight macros: every tool gets three times its time-out
patience = 3

# the patched RTL's synthesis and the ECO's layout
[files]
synth = "build/eco1/synth/flow/results/sky130hd/cpmd/base/1_2_yosys.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# the base's final layout, which the ECO changes
[frozen]
start = "build/flow/results/sky130hd/cpmd/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The ECO ties the reset and set pins of the held crossing data and of both reset flags high on the base's final layout, so the block keeps its ports, pin shapes, pin order and outline for the parent."

# modes
[[mode]]
name = "func"
sdc = ["build/eco1/constraints/cpmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/constraints/cpmd_shift.sdc"]

# run-time copies of the kit's views, with antenna areas and without the 0.04 ns slew limit
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# drivers and loads
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# test ports in shift
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "The kit's view limits these SRAM inputs to 0.04 ns, the end of its characterisation table, which no cell meets at the slow corner. The SDC holds them to 0.5 ns, as it does the macro's other inputs."

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core reset port clears the core reset synchronizer at once and is released through its two flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage"]
modes = ["func"]
reason = "the APB reset port clears the APB reset synchronizer at once and is released through its two flops"

# reset flags
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_apb.u_core_reset_sync.stage"]
reason = "the core reset level reaches the APB side as the core-down flag through two pclk flops, which have no reset, so the flag follows core_rst_n while presetn is low"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_registers.u_apb_reset_sync.stage"]
reason = "the APB reset level reaches the core as the APB-down flag through two core_clk flops, which have no reset, so the flag follows presetn while the core is in reset"

# request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle"]
stages = 3
reason = "the request toggle crosses through three core_clk flops, one more than the reset flags"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_toggle"]
stages = 3
reason = "the acknowledge toggle crosses through three pclk flops, one more than the reset flags"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_apb.capture_address", "u_apb.capture_write", "u_apb.capture_wdata"]
reason = "the captured access holds from its request toggle until the acknowledge returns, and the core takes it on the synchronized request; the capture registers have no reset, so presetn cannot change them while the core decodes them"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_rdata"]
reason = "the read data holds from the acknowledge toggle until the next request, and the APB side takes it on the synchronized acknowledge; the register has no reset, so core_rst_n cannot change it while the APB side takes it"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chains and their port buffers are added in the flow. The RTL ties scan_out low and reads no scan input, and func holds scan_en and test_mode low."

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch where chain 7 passes from core_clk flops to pclk flops"

# inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]",
  "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
  "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
  "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave ignores address bits 1:0, and CTRL, the only register that takes write data, has bits 1:0 alone"
