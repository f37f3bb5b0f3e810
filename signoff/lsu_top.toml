# ----------------------------------------------------------------------------
# lsu_top.toml : top-level sign-off configuration
# ----------------------------------------------------------------------------

include = ["signoff/lsu_top.limits.toml", "signoff/lsu_top_bumps.toml"]
design  = "designs/lsu_top.json"

# ============================================================================
# Clock-domain crossings
# ============================================================================

# The tester drives all three clock pins from one 10 ns clock in shift, the
# only mode whose constraints time these clocks together.
related_clocks = [["clk_core", "clk_fabric", "tck"]]

# capture
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_core_n", "rst_fabric_n"]
reason = "test_mode passes each reset pin around its lsu_reset_sync pair (rst_n = rst_pin_n), so that scan test drives the synchronous resets from the pins"

# handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.snap_req", "u_regs.inval_req", "u_regs.count_req", "u_regs_core.snap_ack", "u_regs_core.inval_ack", "u_regs_core.count_ack"]
reason = "request and acknowledge levels, each into a two-flop lsu_sync (u_regs_core.u_*_req_sync, u_regs.u_*_ack_sync)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snap_mode", "u_regs.snap_base"]
reason = "u_desc loads mode, base and base_high_next and clears valid only on apply, which needs snap_valid from u_snap_req_sync. MODE and DESC_BASE change only by a write, which waits while snap_req or its acknowledge is up, or at the end of a fabric reset. They hold through the reset, load their reset values in the first fabric cycle after u_fabric_rst_sync releases, and snap_req rises a cycle later. A request from before a fabric reset can still be applied until u_fabric_rst_core_sync has cleared u_snap_req_sync, by the third core edge after rst_fabric_n falls. rst_fabric_n is held low for at least four cycles of the slower clock, so the data are still held then, whatever the ratio of the clocks. In a core reset a write can change them while such a request is still applied, but u_desc is reset at the next core edge, with every operation that could use them"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.inval_all", "u_regs.inval_index"]
reason = "loaded by the INVAL write with inval_req and held until acknowledged, and u_desc clears valid with them only under inval_valid from u_inval_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.count_sel"]
reason = "set with count_req and held until acknowledged, and u_regs_core reads it only for count_take and count_ack, both behind u_count_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs_core.count_data"]
reason = "loaded at the edge that raises count_ack and held until the next request, and u_regs takes it into count_value and hrdata only on count_take, behind u_count_ack_sync"

# BIST control and status
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_ctrl[5]"]
to     = ["u_bist_sched.u_start_sync.stage1"]
reason = "the start level into the two-flop lsu_sync u_bist_sched.u_start_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.bist_ctrl"]
reason = "mask and select come from the Update-DR that raises start, and u_bist_sched samples them only on start_rise, behind u_start_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_sched.bist_status"]
reason = "each bit of the core's status register into its own two-flop lsu_sync in the TCK domain (u_tap.g_status_sync), which Capture-DR reads. A run's results settle two core cycles before bit 51 falls, and a new select a few core cycles after its Update-DR, long before the next Capture-DR, so the word that the host reads arrives whole"

# Shift times the reset pins against its clock, so this entry leaves it out.
[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_core_n", "rst_fabric_n"]
reason = "each pin enters an lsu_reset_sync pair in each clock domain (u_core_rst_sync, u_core_rst_fabric_sync, u_fabric_rst_sync, u_fabric_rst_core_sync)"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 TAP reset on the asynchronous clears of state, instruction, bist_ctrl and tdo, so that it acts without TCK. It is released with tms high, where each of them loads its reset value again"

# partition outputs
[[crossing]]
scheme = "static"
from   = ["u_part*.err_oob[2]"]
reason = "constant 0, since lsu_part_split sums NUM_SLOTS = 2 bits into oob_count, so the partition drives it from a TIELO cell and its view has no timing arc"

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
# the top's final flow variant, as TOP_FINAL_VARIANT in flow/flow.mk: vt
# for its threshold-voltage round, or base, or eco2 for its ECO round (the
# rounds' extraction steps name base)
top_variant    = "vt"

[files]
synth = "build/flow/results/asap7/lsu_top/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/lsu_top/$top_variant/6_final.odb"
gds   = "build/flow/results/asap7/lsu_top/$top_variant/6_final.gds"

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
