# ----------------------------------------------------------------------------
# lsu_part.toml : partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/lsu_part.limits.toml"
design  = "designs/lsu_part.json"

# The power window is the store stream unless -D names another, such as
# partition 0's BIST group (make power-part POWER_WINDOW=bist).
[vars]
power_mode     = "func"
power_workload = "test=workload"
power_from     = "store_window_start_ns"
power_to       = "store_window_end_ns"
# the flow variant of the final database (flow.mk PART_FINAL_VARIANT);
# -D part_variant=base judges the routed database before any ECO round
part_variant   = "vt"

[files]
synth = "build/flow/results/asap7/lsu_part/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/lsu_part/$part_variant/6_final.odb"
gds   = "build/flow/results/asap7/lsu_part/$part_variant/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/lsu_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/lsu_part.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/sdc/lsu_part.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/sdc/lsu_part.sdc"]

# ============================================================================
# Power and IR
# ============================================================================

# Power is that of u_part0 in the top's bench. The pending-element and
# staging macros take their power from their Liberty clock pins, and the
# partition is fed at its M6 supply pins.
[power]
mode     = "$power_mode"
workload = "$power_workload"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ============================================================================
# Port budgets
# ============================================================================

# scan ports in shift: 40% of the shift period
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# at speed a scan output feeds only the top segment's scan input, which
# samples it in shift alone
[[timing.port]]
name       = "scan_out*"
modes      = ["func", "capture", "bist"]
input_pct  = [0.0, 0.0]
output_pct = [0.0, 10.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# the top keeps 65% of the period outside every partition port
[[timing.port]]
name       = "*"
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ============================================================================
# Macros and inserted test logic
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/lsu_fault_pkg.sv", "tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in before the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain leaves the partition or changes clock"

[[allow]]
what   = "constant_output"
names  = ["err_oob[2]"]
reason = "err_oob counts the out-of-bounds dwords of one cycle, at most NUM_SLOTS; the port is sized for four slots and bit 2 stays 0 at two"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is part of the partition's planned pin list (plan, ports and scan); it selects the reset pins directly only at the top's reset synchronizers, and the partition, whose flip-flops all reset synchronously and whose clock gates take scan_en, has nothing for it to select"
