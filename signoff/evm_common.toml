[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/evm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evm_shift.sdc"]

# PORTS BEYOND THE LOCKED INTERFACES
[[timing.port]]
name = "ctl_phase"             # a core-clock output with the stream-out budget
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 30

[[timing.port]]
name = "scan_*"                # chain ends also toggle in functional operation
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"                # asynchronous, bounded by set_max_delay
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"                     # shift at 25 MHz: the tester holds functional inputs and ignores outputs
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# MACRO PINS
[[timing.macro_pin]]
name = ["u_state/u_state_*/u_sram/A_DOUT[*]", "u_stats/u_bin_*/u_sram/A_DOUT[*]"]
reason = "the SRAM views state max_capacitance 6.4e-14 under a picofarad unit, a limit no cell meets; the SDC holds these pins to the 0.064 pF that ends their load tables"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each reset is synchronized to clk in its own chain, and both low clear every chain at once"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb", "s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[22]", "s_axis_tdata[23]"]
reason = "every write is a full word, and the top bits of each 12-bit sample lane are not part of the 10-bit sample"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis; the RTL declares the scan ports and drives scan_out low"
