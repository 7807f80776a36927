# ============================================================================
# runnel_mbist.common.toml
# Sign-off settings shared by both speed grades
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the block
# ----------------------------------------------------------------------------

# Scan ports: half a period of the clock they are timed against, in
# either mode.
[[timing.port]]
name       = "scan_in*"
input_pct  = [0, 50]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 50]

# Lane ports in shift carry no words: half a shift period.
[[timing.port]]
name       = "wr*_*"
modes      = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name       = "rd*_*"
modes      = ["shift"]
input_pct  = [0, 50]

# APB and the repair stream keep the 1.125 GHz budgets in shift, as the
# one shift constraints file of both grades gives them.
[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "fuse_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_rlane0.u_fifo.write_pointer*", "u_rlane1.u_fifo.write_pointer*"]
to     = ["u_rlane0.u_fifo.u_pointer_sync.first_stage*", "u_rlane1.u_fifo.u_pointer_sync.first_stage*"]
reason = "receive FIFO write pointer, Johnson coded so one bit changes per word, into two flops on clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_toggle*", "u_apb.response_toggle*"]
to     = ["u_apb.u_request_sync.first_stage*", "u_apb.u_acknowledge_sync.first_stage*"]
reason = "APB request and acknowledge toggles, each into two flops of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_rlane0.u_fifo.g_entry*", "u_rlane1.u_fifo.g_entry*"]
to     = ["u_rlane0.u_fifo.word*", "u_rlane1.u_fifo.word*"]
reason = "receive FIFO words, read only once the synchronized write pointer has passed their entry"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.bus_write*", "u_apb.bus_address*", "u_apb.bus_wdata*", "u_apb.response_data*", "u_apb.response_error*"]
reason = "APB request and response fields, held still while their toggle crosses and read after it is synchronized"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "presetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "presetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers so that scan controls the resets; the tester holds them still while shifting"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Netlist findings
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["fuse_data[25]", "fuse_data[26]", "fuse_data[27]", "fuse_data[28]", "fuse_data[29]", "fuse_data[30]", "fuse_data[31]"]
reason = "fixed fields of the repair record: bit 31 is always 1 and bits 30 to 25 are always 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits of word-aligned registers, ignored by the interface"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Static drop is judged at the slow corner, where the specification sets its
# 3% limit (18.9 mV at 0.63 V), with the die grid's feed points of
# signoff/feed_points.toml.
[power]
workload = "test=workload"
mode     = "func"
corner   = "SS"
