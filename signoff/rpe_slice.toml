# ============================================================================
# rpe_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================
include = "signoff/rpe_slice.limits.toml"
design  = "designs/rpe_slice.json"

[files]
synth = "build/rpe_slice/results/1_2_yosys.v"
odb   = "build/rpe_slice/results/6_final.odb"
gds   = "build/rpe_slice/results/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/rpe_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpe_slice/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/rpe_slice/mbist.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Every slice port is registered on both sides, and half the period each way
# leaves the top room for its spine wire and clamp (constraints/rpe_slice/ports.sdc).
[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ============================================================================
# Power
# ============================================================================
# Full rate at k = 2, where the drain runs in nearly every cycle, from the
# first drain to the last verdict.
[power]
workload = "test=rate_k2"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["mbist_start"]
reason = "MBIST request, a level from the TAP clock domain of the top"

# ============================================================================
# Inserted logic
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]"]
reason = "bits 30 to 20 of a configuration write are reserved in every slice register (COEF uses 15 to 0, SLOT 31 and 19 to 0), so the slice does not read them"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice has no logic that depends on test mode, since its clock gates take scan_en and no register has an asynchronous reset to bypass; the pin is kept so that every slice port of the specification exists"
