# ----------------------------------------------------------------------------
# lsu_top.toml : top-level sign-off configuration
# ----------------------------------------------------------------------------

include = ["signoff/lsu_top.limits.toml", "signoff/lsu_top_bumps.toml"]
design  = "designs/lsu_top.json"

# The power window is the store stream unless -D names another, such as
# BIST group 0 (make power-top POWER_WINDOW=bist). Each partition copy counts
# with the power of the partition run that part_report names.
[vars]
power_mode     = "func"
power_workload = "test=workload"
power_from     = "store_window_start_ns"
power_to       = "store_window_end_ns"
part_report    = "build/signoff/lsu_part/report.json"
# the partition's views: those of its final database, the third ECO
# round's (flow variant vt, make part-abstract-final)
part_views     = "build/flow/results/asap7/lsu_part/vt"

[files]
synth = "build/flow/results/asap7/lsu_top/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/lsu_top/base/6_final.odb"
gds   = "build/flow/results/asap7/lsu_top/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/lsu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/lsu_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/lsu_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/sdc/lsu_top.sdc"]

# ============================================================================
# Power and IR
# ============================================================================

# The bump feed points stand in the included lsu_top_bumps.toml.
[power]
mode     = "$power_mode"
workload = "$power_workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ============================================================================
# Port drivers
# ============================================================================

# clocks and resets at speed
[[timing.port]]
name    = ["clk_core", "clk_fabric", "tck", "rst_core_n", "rst_fabric_n", "trst_n"]
modes   = ["func", "capture", "bist"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Macros and hardened partition
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/lsu_fault_pkg.sv", "tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/lsu_fault_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/lsu_fault_pkg.sv", "tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "lsu_part"
lef  = "$part_views/lsu_part.lef"
gds  = "$part_views/6_final.gds"
lib  = { slow = "$part_views/lsu_part_slow.lib", fast = "$part_views/lsu_part_fast.lib", typical = "$part_views/lsu_part_typical.lib" }
report = "$part_report"

# ============================================================================
# Inserted test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in before the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the AHB-Lite register port holds 32-bit registers at word addresses, so it decodes haddr[11:2] only (lsu_top_regs.sv), and it starts a transfer on htrans[1], which is set for both NONSEQ and SEQ, so htrans[0] (SEQ against NONSEQ) selects nothing"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain leaves the partition or changes clock"
