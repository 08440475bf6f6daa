# ============================================================================
# rpe_top.toml
# Sign-off configuration of the top level
# ============================================================================
include = "signoff/rpe_top.limits.toml"
design  = "design.json"

# The top holds six slices and about 110,000 cells of its own, and its
# extraction, timing and layout checks need longer than the default time-outs.
patience = 4

[files]
synth = "build/rpe_top/results/1_2_yosys.v"
odb   = "build/rpe_top/results/6_final.odb"
gds   = "build/rpe_top/results/6_final.gds"

[vars]
slice_views = "build/rpe_slice/views"

[[macro]]
name  = "rpe_slice"
lef   = "$slice_views/rpe_slice.lef"
gds   = "build/rpe_slice/results/6_final.gds"
lib   = { slow = "$slice_views/rpe_slice_slow.lib", typical = "$slice_views/rpe_slice_typical.lib", fast = "$slice_views/rpe_slice_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/rpe_top/func.sdc"]

[[mode]]
name = "func_off"
sdc  = ["constraints/rpe_top/func_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpe_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/rpe_top/mbist.sdc"]

# ============================================================================
# Port budgets beyond the specification's modes
# ============================================================================
# The ingress and egress keep their budgets in shift, since the sender and
# the write engine do not change with the mode.
[[timing.port]]
name       = "ing_*"
modes      = ["shift"]
input_ns   = [0.0, 0.425]
output_ns  = [0.0, 0.425]

[[timing.port]]
name       = "egr_*"
modes      = ["shift"]
input_ns   = [0.0, 0.470]
output_ns  = [0.0, 0.470]

# scan_en is free in shift, where it keeps the scan ports' 40%.
[[timing.port]]
name       = "scan_en"
modes      = ["shift"]
input_pct  = [0.0, 40.0]

# The scan ports keep 40% of the period in every mode.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "func_off", "mbist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
reason = "board reset, asynchronous, into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 TAP reset: it clears the TAP registers asynchronously while tms is held high, so the controller stays in Test-Logic-Reset when it is released"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap/mbist_start*"]
reason = "MBIST requests, levels into rpe_sync in each slice's narrow"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap/status_clk*"]
reason = "MBIST done and fail, levels into the TAP"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress/dest_drops*", "u_ingress/clamp_drops*"]
reason = "drop counters, read through the TAP only while they are not counting"

[[crossing]]
scheme = "other"
from   = ["scan_in*"]
to     = ["u_slice*.scan_in*"]
modes  = ["func", "func_off", "mbist"]
reason = "scan_in carries data only in shift; these modes hold scan_en and scan_mode at 0 and leave the setup of scan_in untimed (constraints/rpe_top/scan_idle.sdc), and make scan-shift proves on the netlist that scan_in then reaches no register's next state: every scan flip-flop's SE is 0 and scan_in meets only SI pins, inside the slices too"

# ============================================================================
# Inserted logic
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# Coverage exclusions
# ============================================================================
[[coverage.exclude]]
module = "rpe_merge_stage"
text   = ["turn_after = (UPSTREAM_WEIGHT > 1) ? TURN_BITS'(1) : TURN_A;"]
reason = "the TURN_A arm is taken only at an upstream weight of 0 or 1; a stage of weight 0 has no upstream input, so u is always 0, and the one stage of weight 1, u_output, has no local inputs, so its turn moves from 0 to TURN_A at the first upstream grant and stays there, never reaching TURN_B, the only turn that evaluates this line"

[[coverage.exclude]]
module = "rpe_packer"
text   = ["if (word_valid && held && move) begin", "fill_next = word_valid ? 2'd1 : 2'd0;"]
reason = "a word can meet four held words only as a fifth word after drn_ready fell; drn_ready falls once the beat register is blocked with one word in assembly, so the slice's two words after the fall and the one in its output register fill the assembly to exactly four, and drn_ready rises again only in the cycle after the held words move, two cycles before the next word can arrive"

# ============================================================================
# Power
# ============================================================================
# Each rail is fed at its own bumps alone. The points lie on the M9 straps
# under each 16 um pad, every 3.2 um along it, as the floorplan writes them
# to results/bumps.toml, and must be written again when the grid moves.
# The workload is the top bench's line-rate phase, in which all six slices
# take PDUs at k = 2 and drain, from the first parity beat of the last slice
# to drain until the last ingress beat.
[power]
workload = "test=workload,seed=1"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
# Generated by scripts/power_sources.py from the floorplan's results/bumps.toml.
sources.VDD = [
  ["M9", 40.016, 186.000], ["M9", 40.016, 189.200], ["M9", 40.016, 192.400], ["M9", 40.016, 195.600], ["M9", 40.016, 198.800],
  ["M9", 37.416, 186.000], ["M9", 37.416, 189.200], ["M9", 37.416, 192.400], ["M9", 37.416, 195.600], ["M9", 37.416, 198.800],
  ["M9", 32.216, 186.000], ["M9", 32.216, 189.200], ["M9", 32.216, 192.400], ["M9", 32.216, 195.600], ["M9", 32.216, 198.800],
  ["M9", 27.016, 186.000], ["M9", 27.016, 189.200], ["M9", 27.016, 192.400], ["M9", 27.016, 195.600], ["M9", 27.016, 198.800],
  ["M9", 141.416, 186.000], ["M9", 141.416, 189.200], ["M9", 141.416, 192.400], ["M9", 141.416, 195.600], ["M9", 141.416, 198.800],
  ["M9", 136.216, 186.000], ["M9", 136.216, 189.200], ["M9", 136.216, 192.400], ["M9", 136.216, 195.600], ["M9", 136.216, 198.800],
  ["M9", 131.016, 186.000], ["M9", 131.016, 189.200], ["M9", 131.016, 192.400], ["M9", 131.016, 195.600], ["M9", 131.016, 198.800],
  ["M9", 125.816, 186.000], ["M9", 125.816, 189.200], ["M9", 125.816, 192.400], ["M9", 125.816, 195.600], ["M9", 125.816, 198.800],
  ["M9", 240.216, 186.000], ["M9", 240.216, 189.200], ["M9", 240.216, 192.400], ["M9", 240.216, 195.600], ["M9", 240.216, 198.800],
  ["M9", 235.016, 186.000], ["M9", 235.016, 189.200], ["M9", 235.016, 192.400], ["M9", 235.016, 195.600], ["M9", 235.016, 198.800],
  ["M9", 229.816, 186.000], ["M9", 229.816, 189.200], ["M9", 229.816, 192.400], ["M9", 229.816, 195.600], ["M9", 229.816, 198.800],
  ["M9", 227.216, 186.000], ["M9", 227.216, 189.200], ["M9", 227.216, 192.400], ["M9", 227.216, 195.600], ["M9", 227.216, 198.800],
  ["M9", 339.016, 186.000], ["M9", 339.016, 189.200], ["M9", 339.016, 192.400], ["M9", 339.016, 195.600], ["M9", 339.016, 198.800],
  ["M9", 333.816, 186.000], ["M9", 333.816, 189.200], ["M9", 333.816, 192.400], ["M9", 333.816, 195.600], ["M9", 333.816, 198.800],
  ["M9", 331.216, 186.000], ["M9", 331.216, 189.200], ["M9", 331.216, 192.400], ["M9", 331.216, 195.600], ["M9", 331.216, 198.800],
  ["M9", 328.616, 186.000], ["M9", 328.616, 189.200], ["M9", 328.616, 192.400], ["M9", 328.616, 195.600], ["M9", 328.616, 198.800],
  ["M9", 437.816, 186.000], ["M9", 437.816, 189.200], ["M9", 437.816, 192.400], ["M9", 437.816, 195.600], ["M9", 437.816, 198.800],
  ["M9", 435.216, 186.000], ["M9", 435.216, 189.200], ["M9", 435.216, 192.400], ["M9", 435.216, 195.600], ["M9", 435.216, 198.800],
  ["M9", 432.616, 186.000], ["M9", 432.616, 189.200], ["M9", 432.616, 192.400], ["M9", 432.616, 195.600], ["M9", 432.616, 198.800],
  ["M9", 427.416, 186.000], ["M9", 427.416, 189.200], ["M9", 427.416, 192.400], ["M9", 427.416, 195.600], ["M9", 427.416, 198.800],
  ["M9", 541.816, 186.000], ["M9", 541.816, 189.200], ["M9", 541.816, 192.400], ["M9", 541.816, 195.600], ["M9", 541.816, 198.800],
  ["M9", 539.216, 186.000], ["M9", 539.216, 189.200], ["M9", 539.216, 192.400], ["M9", 539.216, 195.600], ["M9", 539.216, 198.800],
  ["M9", 536.616, 186.000], ["M9", 536.616, 189.200], ["M9", 536.616, 192.400], ["M9", 536.616, 195.600], ["M9", 536.616, 198.800],
  ["M9", 531.416, 186.000], ["M9", 531.416, 189.200], ["M9", 531.416, 192.400], ["M9", 531.416, 195.600], ["M9", 531.416, 198.800],
  ["M9", 526.216, 186.000], ["M9", 526.216, 189.200], ["M9", 526.216, 192.400], ["M9", 526.216, 195.600], ["M9", 526.216, 198.800],
  ["M9", 640.616, 186.000], ["M9", 640.616, 189.200], ["M9", 640.616, 192.400], ["M9", 640.616, 195.600], ["M9", 640.616, 198.800],
  ["M9", 635.416, 186.000], ["M9", 635.416, 189.200], ["M9", 635.416, 192.400], ["M9", 635.416, 195.600], ["M9", 635.416, 198.800],
  ["M9", 630.216, 186.000], ["M9", 630.216, 189.200], ["M9", 630.216, 192.400], ["M9", 630.216, 195.600], ["M9", 630.216, 198.800],
  ["M9", 625.016, 186.000], ["M9", 625.016, 189.200], ["M9", 625.016, 192.400], ["M9", 625.016, 195.600], ["M9", 625.016, 198.800],
  ["M9", 742.016, 186.000], ["M9", 742.016, 189.200], ["M9", 742.016, 192.400], ["M9", 742.016, 195.600], ["M9", 742.016, 198.800],
  ["M9", 739.416, 186.000], ["M9", 739.416, 189.200], ["M9", 739.416, 192.400], ["M9", 739.416, 195.600], ["M9", 739.416, 198.800],
  ["M9", 734.216, 186.000], ["M9", 734.216, 189.200], ["M9", 734.216, 192.400], ["M9", 734.216, 195.600], ["M9", 734.216, 198.800],
  ["M9", 729.016, 186.000], ["M9", 729.016, 189.200], ["M9", 729.016, 192.400], ["M9", 729.016, 195.600], ["M9", 729.016, 198.800],
  ["M9", 726.416, 186.000], ["M9", 726.416, 189.200], ["M9", 726.416, 192.400], ["M9", 726.416, 195.600], ["M9", 726.416, 198.800],
]
sources.VDD_EC = [
  ["M9", 89.416, 336.000], ["M9", 89.416, 339.200], ["M9", 89.416, 342.400], ["M9", 89.416, 345.600], ["M9", 89.416, 348.800],
  ["M9", 84.216, 336.000], ["M9", 84.216, 339.200], ["M9", 84.216, 342.400], ["M9", 84.216, 345.600], ["M9", 84.216, 348.800],
  ["M9", 79.016, 336.000], ["M9", 79.016, 339.200], ["M9", 79.016, 342.400], ["M9", 79.016, 345.600], ["M9", 79.016, 348.800],
  ["M9", 188.216, 336.000], ["M9", 188.216, 339.200], ["M9", 188.216, 342.400], ["M9", 188.216, 345.600], ["M9", 188.216, 348.800],
  ["M9", 183.016, 336.000], ["M9", 183.016, 339.200], ["M9", 183.016, 342.400], ["M9", 183.016, 345.600], ["M9", 183.016, 348.800],
  ["M9", 177.816, 336.000], ["M9", 177.816, 339.200], ["M9", 177.816, 342.400], ["M9", 177.816, 345.600], ["M9", 177.816, 348.800],
  ["M9", 292.216, 336.000], ["M9", 292.216, 339.200], ["M9", 292.216, 342.400], ["M9", 292.216, 345.600], ["M9", 292.216, 348.800],
  ["M9", 287.016, 336.000], ["M9", 287.016, 339.200], ["M9", 287.016, 342.400], ["M9", 287.016, 345.600], ["M9", 287.016, 348.800],
  ["M9", 281.816, 336.000], ["M9", 281.816, 339.200], ["M9", 281.816, 342.400], ["M9", 281.816, 345.600], ["M9", 281.816, 348.800],
  ["M9", 276.616, 336.000], ["M9", 276.616, 339.200], ["M9", 276.616, 342.400], ["M9", 276.616, 345.600], ["M9", 276.616, 348.800],
  ["M9", 391.016, 336.000], ["M9", 391.016, 339.200], ["M9", 391.016, 342.400], ["M9", 391.016, 345.600], ["M9", 391.016, 348.800],
  ["M9", 385.816, 336.000], ["M9", 385.816, 339.200], ["M9", 385.816, 342.400], ["M9", 385.816, 345.600], ["M9", 385.816, 348.800],
  ["M9", 380.616, 336.000], ["M9", 380.616, 339.200], ["M9", 380.616, 342.400], ["M9", 380.616, 345.600], ["M9", 380.616, 348.800],
  ["M9", 375.416, 336.000], ["M9", 375.416, 339.200], ["M9", 375.416, 342.400], ["M9", 375.416, 345.600], ["M9", 375.416, 348.800],
  ["M9", 489.816, 336.000], ["M9", 489.816, 339.200], ["M9", 489.816, 342.400], ["M9", 489.816, 345.600], ["M9", 489.816, 348.800],
  ["M9", 484.616, 336.000], ["M9", 484.616, 339.200], ["M9", 484.616, 342.400], ["M9", 484.616, 345.600], ["M9", 484.616, 348.800],
  ["M9", 479.416, 336.000], ["M9", 479.416, 339.200], ["M9", 479.416, 342.400], ["M9", 479.416, 345.600], ["M9", 479.416, 348.800],
  ["M9", 588.616, 336.000], ["M9", 588.616, 339.200], ["M9", 588.616, 342.400], ["M9", 588.616, 345.600], ["M9", 588.616, 348.800],
  ["M9", 583.416, 336.000], ["M9", 583.416, 339.200], ["M9", 583.416, 342.400], ["M9", 583.416, 345.600], ["M9", 583.416, 348.800],
  ["M9", 578.216, 336.000], ["M9", 578.216, 339.200], ["M9", 578.216, 342.400], ["M9", 578.216, 345.600], ["M9", 578.216, 348.800],
  ["M9", 687.416, 336.000], ["M9", 687.416, 339.200], ["M9", 687.416, 342.400], ["M9", 687.416, 345.600], ["M9", 687.416, 348.800],
  ["M9", 682.216, 336.000], ["M9", 682.216, 339.200], ["M9", 682.216, 342.400], ["M9", 682.216, 345.600], ["M9", 682.216, 348.800],
  ["M9", 677.016, 336.000], ["M9", 677.016, 339.200], ["M9", 677.016, 342.400], ["M9", 677.016, 345.600], ["M9", 677.016, 348.800],
  ["M9", 37.416, 286.000], ["M9", 37.416, 289.200], ["M9", 37.416, 292.400], ["M9", 37.416, 295.600], ["M9", 37.416, 298.800],
  ["M9", 32.216, 286.000], ["M9", 32.216, 289.200], ["M9", 32.216, 292.400], ["M9", 32.216, 295.600], ["M9", 32.216, 298.800],
  ["M9", 141.416, 286.000], ["M9", 141.416, 289.200], ["M9", 141.416, 292.400], ["M9", 141.416, 295.600], ["M9", 141.416, 298.800],
  ["M9", 136.216, 286.000], ["M9", 136.216, 289.200], ["M9", 136.216, 292.400], ["M9", 136.216, 295.600], ["M9", 136.216, 298.800],
  ["M9", 131.016, 286.000], ["M9", 131.016, 289.200], ["M9", 131.016, 292.400], ["M9", 131.016, 295.600], ["M9", 131.016, 298.800],
  ["M9", 125.816, 286.000], ["M9", 125.816, 289.200], ["M9", 125.816, 292.400], ["M9", 125.816, 295.600], ["M9", 125.816, 298.800],
  ["M9", 240.216, 286.000], ["M9", 240.216, 289.200], ["M9", 240.216, 292.400], ["M9", 240.216, 295.600], ["M9", 240.216, 298.800],
  ["M9", 235.016, 286.000], ["M9", 235.016, 289.200], ["M9", 235.016, 292.400], ["M9", 235.016, 295.600], ["M9", 235.016, 298.800],
  ["M9", 229.816, 286.000], ["M9", 229.816, 289.200], ["M9", 229.816, 292.400], ["M9", 229.816, 295.600], ["M9", 229.816, 298.800],
  ["M9", 339.016, 286.000], ["M9", 339.016, 289.200], ["M9", 339.016, 292.400], ["M9", 339.016, 295.600], ["M9", 339.016, 298.800],
  ["M9", 333.816, 286.000], ["M9", 333.816, 289.200], ["M9", 333.816, 292.400], ["M9", 333.816, 295.600], ["M9", 333.816, 298.800],
  ["M9", 328.616, 286.000], ["M9", 328.616, 289.200], ["M9", 328.616, 292.400], ["M9", 328.616, 295.600], ["M9", 328.616, 298.800],
  ["M9", 437.816, 286.000], ["M9", 437.816, 289.200], ["M9", 437.816, 292.400], ["M9", 437.816, 295.600], ["M9", 437.816, 298.800],
  ["M9", 432.616, 286.000], ["M9", 432.616, 289.200], ["M9", 432.616, 292.400], ["M9", 432.616, 295.600], ["M9", 432.616, 298.800],
  ["M9", 427.416, 286.000], ["M9", 427.416, 289.200], ["M9", 427.416, 292.400], ["M9", 427.416, 295.600], ["M9", 427.416, 298.800],
  ["M9", 541.816, 286.000], ["M9", 541.816, 289.200], ["M9", 541.816, 292.400], ["M9", 541.816, 295.600], ["M9", 541.816, 298.800],
  ["M9", 536.616, 286.000], ["M9", 536.616, 289.200], ["M9", 536.616, 292.400], ["M9", 536.616, 295.600], ["M9", 536.616, 298.800],
  ["M9", 531.416, 286.000], ["M9", 531.416, 289.200], ["M9", 531.416, 292.400], ["M9", 531.416, 295.600], ["M9", 531.416, 298.800],
  ["M9", 526.216, 286.000], ["M9", 526.216, 289.200], ["M9", 526.216, 292.400], ["M9", 526.216, 295.600], ["M9", 526.216, 298.800],
  ["M9", 640.616, 286.000], ["M9", 640.616, 289.200], ["M9", 640.616, 292.400], ["M9", 640.616, 295.600], ["M9", 640.616, 298.800],
  ["M9", 635.416, 286.000], ["M9", 635.416, 289.200], ["M9", 635.416, 292.400], ["M9", 635.416, 295.600], ["M9", 635.416, 298.800],
  ["M9", 630.216, 286.000], ["M9", 630.216, 289.200], ["M9", 630.216, 292.400], ["M9", 630.216, 295.600], ["M9", 630.216, 298.800],
  ["M9", 625.016, 286.000], ["M9", 625.016, 289.200], ["M9", 625.016, 292.400], ["M9", 625.016, 295.600], ["M9", 625.016, 298.800],
  ["M9", 739.416, 286.000], ["M9", 739.416, 289.200], ["M9", 739.416, 292.400], ["M9", 739.416, 295.600], ["M9", 739.416, 298.800],
  ["M9", 734.216, 286.000], ["M9", 734.216, 289.200], ["M9", 734.216, 292.400], ["M9", 734.216, 295.600], ["M9", 734.216, 298.800],
  ["M9", 729.016, 286.000], ["M9", 729.016, 289.200], ["M9", 729.016, 292.400], ["M9", 729.016, 295.600], ["M9", 729.016, 298.800],
  ["M9", 89.416, 236.000], ["M9", 89.416, 239.200], ["M9", 89.416, 242.400], ["M9", 89.416, 245.600], ["M9", 89.416, 248.800],
  ["M9", 84.216, 236.000], ["M9", 84.216, 239.200], ["M9", 84.216, 242.400], ["M9", 84.216, 245.600], ["M9", 84.216, 248.800],
  ["M9", 79.016, 236.000], ["M9", 79.016, 239.200], ["M9", 79.016, 242.400], ["M9", 79.016, 245.600], ["M9", 79.016, 248.800],
  ["M9", 188.216, 236.000], ["M9", 188.216, 239.200], ["M9", 188.216, 242.400], ["M9", 188.216, 245.600], ["M9", 188.216, 248.800],
  ["M9", 183.016, 236.000], ["M9", 183.016, 239.200], ["M9", 183.016, 242.400], ["M9", 183.016, 245.600], ["M9", 183.016, 248.800],
  ["M9", 177.816, 236.000], ["M9", 177.816, 239.200], ["M9", 177.816, 242.400], ["M9", 177.816, 245.600], ["M9", 177.816, 248.800],
  ["M9", 292.216, 236.000], ["M9", 292.216, 239.200], ["M9", 292.216, 242.400], ["M9", 292.216, 245.600], ["M9", 292.216, 248.800],
  ["M9", 287.016, 236.000], ["M9", 287.016, 239.200], ["M9", 287.016, 242.400], ["M9", 287.016, 245.600], ["M9", 287.016, 248.800],
  ["M9", 281.816, 236.000], ["M9", 281.816, 239.200], ["M9", 281.816, 242.400], ["M9", 281.816, 245.600], ["M9", 281.816, 248.800],
  ["M9", 276.616, 236.000], ["M9", 276.616, 239.200], ["M9", 276.616, 242.400], ["M9", 276.616, 245.600], ["M9", 276.616, 248.800],
  ["M9", 391.016, 236.000], ["M9", 391.016, 239.200], ["M9", 391.016, 242.400], ["M9", 391.016, 245.600], ["M9", 391.016, 248.800],
  ["M9", 385.816, 236.000], ["M9", 385.816, 239.200], ["M9", 385.816, 242.400], ["M9", 385.816, 245.600], ["M9", 385.816, 248.800],
  ["M9", 380.616, 236.000], ["M9", 380.616, 239.200], ["M9", 380.616, 242.400], ["M9", 380.616, 245.600], ["M9", 380.616, 248.800],
  ["M9", 375.416, 236.000], ["M9", 375.416, 239.200], ["M9", 375.416, 242.400], ["M9", 375.416, 245.600], ["M9", 375.416, 248.800],
  ["M9", 489.816, 236.000], ["M9", 489.816, 239.200], ["M9", 489.816, 242.400], ["M9", 489.816, 245.600], ["M9", 489.816, 248.800],
  ["M9", 484.616, 236.000], ["M9", 484.616, 239.200], ["M9", 484.616, 242.400], ["M9", 484.616, 245.600], ["M9", 484.616, 248.800],
  ["M9", 479.416, 236.000], ["M9", 479.416, 239.200], ["M9", 479.416, 242.400], ["M9", 479.416, 245.600], ["M9", 479.416, 248.800],
  ["M9", 588.616, 236.000], ["M9", 588.616, 239.200], ["M9", 588.616, 242.400], ["M9", 588.616, 245.600], ["M9", 588.616, 248.800],
  ["M9", 583.416, 236.000], ["M9", 583.416, 239.200], ["M9", 583.416, 242.400], ["M9", 583.416, 245.600], ["M9", 583.416, 248.800],
  ["M9", 578.216, 236.000], ["M9", 578.216, 239.200], ["M9", 578.216, 242.400], ["M9", 578.216, 245.600], ["M9", 578.216, 248.800],
  ["M9", 687.416, 236.000], ["M9", 687.416, 239.200], ["M9", 687.416, 242.400], ["M9", 687.416, 245.600], ["M9", 687.416, 248.800],
  ["M9", 682.216, 236.000], ["M9", 682.216, 239.200], ["M9", 682.216, 242.400], ["M9", 682.216, 245.600], ["M9", 682.216, 248.800],
  ["M9", 677.016, 236.000], ["M9", 677.016, 239.200], ["M9", 677.016, 242.400], ["M9", 677.016, 245.600], ["M9", 677.016, 248.800],
  ["M9", 89.416, 136.000], ["M9", 89.416, 139.200], ["M9", 89.416, 142.400], ["M9", 89.416, 145.600], ["M9", 89.416, 148.800],
  ["M9", 84.216, 136.000], ["M9", 84.216, 139.200], ["M9", 84.216, 142.400], ["M9", 84.216, 145.600], ["M9", 84.216, 148.800],
  ["M9", 79.016, 136.000], ["M9", 79.016, 139.200], ["M9", 79.016, 142.400], ["M9", 79.016, 145.600], ["M9", 79.016, 148.800],
  ["M9", 188.216, 136.000], ["M9", 188.216, 139.200], ["M9", 188.216, 142.400], ["M9", 188.216, 145.600], ["M9", 188.216, 148.800],
  ["M9", 183.016, 136.000], ["M9", 183.016, 139.200], ["M9", 183.016, 142.400], ["M9", 183.016, 145.600], ["M9", 183.016, 148.800],
  ["M9", 177.816, 136.000], ["M9", 177.816, 139.200], ["M9", 177.816, 142.400], ["M9", 177.816, 145.600], ["M9", 177.816, 148.800],
  ["M9", 292.216, 136.000], ["M9", 292.216, 139.200], ["M9", 292.216, 142.400], ["M9", 292.216, 145.600], ["M9", 292.216, 148.800],
  ["M9", 287.016, 136.000], ["M9", 287.016, 139.200], ["M9", 287.016, 142.400], ["M9", 287.016, 145.600], ["M9", 287.016, 148.800],
  ["M9", 281.816, 136.000], ["M9", 281.816, 139.200], ["M9", 281.816, 142.400], ["M9", 281.816, 145.600], ["M9", 281.816, 148.800],
  ["M9", 276.616, 136.000], ["M9", 276.616, 139.200], ["M9", 276.616, 142.400], ["M9", 276.616, 145.600], ["M9", 276.616, 148.800],
  ["M9", 391.016, 136.000], ["M9", 391.016, 139.200], ["M9", 391.016, 142.400], ["M9", 391.016, 145.600], ["M9", 391.016, 148.800],
  ["M9", 385.816, 136.000], ["M9", 385.816, 139.200], ["M9", 385.816, 142.400], ["M9", 385.816, 145.600], ["M9", 385.816, 148.800],
  ["M9", 380.616, 136.000], ["M9", 380.616, 139.200], ["M9", 380.616, 142.400], ["M9", 380.616, 145.600], ["M9", 380.616, 148.800],
  ["M9", 375.416, 136.000], ["M9", 375.416, 139.200], ["M9", 375.416, 142.400], ["M9", 375.416, 145.600], ["M9", 375.416, 148.800],
  ["M9", 489.816, 136.000], ["M9", 489.816, 139.200], ["M9", 489.816, 142.400], ["M9", 489.816, 145.600], ["M9", 489.816, 148.800],
  ["M9", 484.616, 136.000], ["M9", 484.616, 139.200], ["M9", 484.616, 142.400], ["M9", 484.616, 145.600], ["M9", 484.616, 148.800],
  ["M9", 479.416, 136.000], ["M9", 479.416, 139.200], ["M9", 479.416, 142.400], ["M9", 479.416, 145.600], ["M9", 479.416, 148.800],
  ["M9", 588.616, 136.000], ["M9", 588.616, 139.200], ["M9", 588.616, 142.400], ["M9", 588.616, 145.600], ["M9", 588.616, 148.800],
  ["M9", 583.416, 136.000], ["M9", 583.416, 139.200], ["M9", 583.416, 142.400], ["M9", 583.416, 145.600], ["M9", 583.416, 148.800],
  ["M9", 578.216, 136.000], ["M9", 578.216, 139.200], ["M9", 578.216, 142.400], ["M9", 578.216, 145.600], ["M9", 578.216, 148.800],
  ["M9", 687.416, 136.000], ["M9", 687.416, 139.200], ["M9", 687.416, 142.400], ["M9", 687.416, 145.600], ["M9", 687.416, 148.800],
  ["M9", 682.216, 136.000], ["M9", 682.216, 139.200], ["M9", 682.216, 142.400], ["M9", 682.216, 145.600], ["M9", 682.216, 148.800],
  ["M9", 677.016, 136.000], ["M9", 677.016, 139.200], ["M9", 677.016, 142.400], ["M9", 677.016, 145.600], ["M9", 677.016, 148.800],
  ["M9", 37.416, 86.000], ["M9", 37.416, 89.200], ["M9", 37.416, 92.400], ["M9", 37.416, 95.600], ["M9", 37.416, 98.800],
  ["M9", 32.216, 86.000], ["M9", 32.216, 89.200], ["M9", 32.216, 92.400], ["M9", 32.216, 95.600], ["M9", 32.216, 98.800],
  ["M9", 141.416, 86.000], ["M9", 141.416, 89.200], ["M9", 141.416, 92.400], ["M9", 141.416, 95.600], ["M9", 141.416, 98.800],
  ["M9", 136.216, 86.000], ["M9", 136.216, 89.200], ["M9", 136.216, 92.400], ["M9", 136.216, 95.600], ["M9", 136.216, 98.800],
  ["M9", 131.016, 86.000], ["M9", 131.016, 89.200], ["M9", 131.016, 92.400], ["M9", 131.016, 95.600], ["M9", 131.016, 98.800],
  ["M9", 125.816, 86.000], ["M9", 125.816, 89.200], ["M9", 125.816, 92.400], ["M9", 125.816, 95.600], ["M9", 125.816, 98.800],
  ["M9", 240.216, 86.000], ["M9", 240.216, 89.200], ["M9", 240.216, 92.400], ["M9", 240.216, 95.600], ["M9", 240.216, 98.800],
  ["M9", 235.016, 86.000], ["M9", 235.016, 89.200], ["M9", 235.016, 92.400], ["M9", 235.016, 95.600], ["M9", 235.016, 98.800],
  ["M9", 229.816, 86.000], ["M9", 229.816, 89.200], ["M9", 229.816, 92.400], ["M9", 229.816, 95.600], ["M9", 229.816, 98.800],
  ["M9", 339.016, 86.000], ["M9", 339.016, 89.200], ["M9", 339.016, 92.400], ["M9", 339.016, 95.600], ["M9", 339.016, 98.800],
  ["M9", 333.816, 86.000], ["M9", 333.816, 89.200], ["M9", 333.816, 92.400], ["M9", 333.816, 95.600], ["M9", 333.816, 98.800],
  ["M9", 328.616, 86.000], ["M9", 328.616, 89.200], ["M9", 328.616, 92.400], ["M9", 328.616, 95.600], ["M9", 328.616, 98.800],
  ["M9", 437.816, 86.000], ["M9", 437.816, 89.200], ["M9", 437.816, 92.400], ["M9", 437.816, 95.600], ["M9", 437.816, 98.800],
  ["M9", 432.616, 86.000], ["M9", 432.616, 89.200], ["M9", 432.616, 92.400], ["M9", 432.616, 95.600], ["M9", 432.616, 98.800],
  ["M9", 427.416, 86.000], ["M9", 427.416, 89.200], ["M9", 427.416, 92.400], ["M9", 427.416, 95.600], ["M9", 427.416, 98.800],
  ["M9", 541.816, 86.000], ["M9", 541.816, 89.200], ["M9", 541.816, 92.400], ["M9", 541.816, 95.600], ["M9", 541.816, 98.800],
  ["M9", 536.616, 86.000], ["M9", 536.616, 89.200], ["M9", 536.616, 92.400], ["M9", 536.616, 95.600], ["M9", 536.616, 98.800],
  ["M9", 531.416, 86.000], ["M9", 531.416, 89.200], ["M9", 531.416, 92.400], ["M9", 531.416, 95.600], ["M9", 531.416, 98.800],
  ["M9", 526.216, 86.000], ["M9", 526.216, 89.200], ["M9", 526.216, 92.400], ["M9", 526.216, 95.600], ["M9", 526.216, 98.800],
  ["M9", 640.616, 86.000], ["M9", 640.616, 89.200], ["M9", 640.616, 92.400], ["M9", 640.616, 95.600], ["M9", 640.616, 98.800],
  ["M9", 635.416, 86.000], ["M9", 635.416, 89.200], ["M9", 635.416, 92.400], ["M9", 635.416, 95.600], ["M9", 635.416, 98.800],
  ["M9", 630.216, 86.000], ["M9", 630.216, 89.200], ["M9", 630.216, 92.400], ["M9", 630.216, 95.600], ["M9", 630.216, 98.800],
  ["M9", 625.016, 86.000], ["M9", 625.016, 89.200], ["M9", 625.016, 92.400], ["M9", 625.016, 95.600], ["M9", 625.016, 98.800],
  ["M9", 739.416, 86.000], ["M9", 739.416, 89.200], ["M9", 739.416, 92.400], ["M9", 739.416, 95.600], ["M9", 739.416, 98.800],
  ["M9", 734.216, 86.000], ["M9", 734.216, 89.200], ["M9", 734.216, 92.400], ["M9", 734.216, 95.600], ["M9", 734.216, 98.800],
  ["M9", 729.016, 86.000], ["M9", 729.016, 89.200], ["M9", 729.016, 92.400], ["M9", 729.016, 95.600], ["M9", 729.016, 98.800],
  ["M9", 89.416, 36.000], ["M9", 89.416, 39.200], ["M9", 89.416, 42.400], ["M9", 89.416, 45.600], ["M9", 89.416, 48.800],
  ["M9", 84.216, 36.000], ["M9", 84.216, 39.200], ["M9", 84.216, 42.400], ["M9", 84.216, 45.600], ["M9", 84.216, 48.800],
  ["M9", 79.016, 36.000], ["M9", 79.016, 39.200], ["M9", 79.016, 42.400], ["M9", 79.016, 45.600], ["M9", 79.016, 48.800],
  ["M9", 188.216, 36.000], ["M9", 188.216, 39.200], ["M9", 188.216, 42.400], ["M9", 188.216, 45.600], ["M9", 188.216, 48.800],
  ["M9", 183.016, 36.000], ["M9", 183.016, 39.200], ["M9", 183.016, 42.400], ["M9", 183.016, 45.600], ["M9", 183.016, 48.800],
  ["M9", 177.816, 36.000], ["M9", 177.816, 39.200], ["M9", 177.816, 42.400], ["M9", 177.816, 45.600], ["M9", 177.816, 48.800],
  ["M9", 292.216, 36.000], ["M9", 292.216, 39.200], ["M9", 292.216, 42.400], ["M9", 292.216, 45.600], ["M9", 292.216, 48.800],
  ["M9", 287.016, 36.000], ["M9", 287.016, 39.200], ["M9", 287.016, 42.400], ["M9", 287.016, 45.600], ["M9", 287.016, 48.800],
  ["M9", 281.816, 36.000], ["M9", 281.816, 39.200], ["M9", 281.816, 42.400], ["M9", 281.816, 45.600], ["M9", 281.816, 48.800],
  ["M9", 276.616, 36.000], ["M9", 276.616, 39.200], ["M9", 276.616, 42.400], ["M9", 276.616, 45.600], ["M9", 276.616, 48.800],
  ["M9", 391.016, 36.000], ["M9", 391.016, 39.200], ["M9", 391.016, 42.400], ["M9", 391.016, 45.600], ["M9", 391.016, 48.800],
  ["M9", 385.816, 36.000], ["M9", 385.816, 39.200], ["M9", 385.816, 42.400], ["M9", 385.816, 45.600], ["M9", 385.816, 48.800],
  ["M9", 380.616, 36.000], ["M9", 380.616, 39.200], ["M9", 380.616, 42.400], ["M9", 380.616, 45.600], ["M9", 380.616, 48.800],
  ["M9", 375.416, 36.000], ["M9", 375.416, 39.200], ["M9", 375.416, 42.400], ["M9", 375.416, 45.600], ["M9", 375.416, 48.800],
  ["M9", 489.816, 36.000], ["M9", 489.816, 39.200], ["M9", 489.816, 42.400], ["M9", 489.816, 45.600], ["M9", 489.816, 48.800],
  ["M9", 484.616, 36.000], ["M9", 484.616, 39.200], ["M9", 484.616, 42.400], ["M9", 484.616, 45.600], ["M9", 484.616, 48.800],
  ["M9", 479.416, 36.000], ["M9", 479.416, 39.200], ["M9", 479.416, 42.400], ["M9", 479.416, 45.600], ["M9", 479.416, 48.800],
  ["M9", 588.616, 36.000], ["M9", 588.616, 39.200], ["M9", 588.616, 42.400], ["M9", 588.616, 45.600], ["M9", 588.616, 48.800],
  ["M9", 583.416, 36.000], ["M9", 583.416, 39.200], ["M9", 583.416, 42.400], ["M9", 583.416, 45.600], ["M9", 583.416, 48.800],
  ["M9", 578.216, 36.000], ["M9", 578.216, 39.200], ["M9", 578.216, 42.400], ["M9", 578.216, 45.600], ["M9", 578.216, 48.800],
  ["M9", 687.416, 36.000], ["M9", 687.416, 39.200], ["M9", 687.416, 42.400], ["M9", 687.416, 45.600], ["M9", 687.416, 48.800],
  ["M9", 682.216, 36.000], ["M9", 682.216, 39.200], ["M9", 682.216, 42.400], ["M9", 682.216, 45.600], ["M9", 682.216, 48.800],
  ["M9", 677.016, 36.000], ["M9", 677.016, 39.200], ["M9", 677.016, 42.400], ["M9", 677.016, 45.600], ["M9", 677.016, 48.800],
]
sources.VSS = [
  ["M9", 34.816, 336.000], ["M9", 34.816, 339.200], ["M9", 34.816, 342.400], ["M9", 34.816, 345.600], ["M9", 34.816, 348.800],
  ["M9", 29.616, 336.000], ["M9", 29.616, 339.200], ["M9", 29.616, 342.400], ["M9", 29.616, 345.600], ["M9", 29.616, 348.800],
  ["M9", 138.816, 336.000], ["M9", 138.816, 339.200], ["M9", 138.816, 342.400], ["M9", 138.816, 345.600], ["M9", 138.816, 348.800],
  ["M9", 133.616, 336.000], ["M9", 133.616, 339.200], ["M9", 133.616, 342.400], ["M9", 133.616, 345.600], ["M9", 133.616, 348.800],
  ["M9", 128.416, 336.000], ["M9", 128.416, 339.200], ["M9", 128.416, 342.400], ["M9", 128.416, 345.600], ["M9", 128.416, 348.800],
  ["M9", 237.616, 336.000], ["M9", 237.616, 339.200], ["M9", 237.616, 342.400], ["M9", 237.616, 345.600], ["M9", 237.616, 348.800],
  ["M9", 232.416, 336.000], ["M9", 232.416, 339.200], ["M9", 232.416, 342.400], ["M9", 232.416, 345.600], ["M9", 232.416, 348.800],
  ["M9", 341.616, 336.000], ["M9", 341.616, 339.200], ["M9", 341.616, 342.400], ["M9", 341.616, 345.600], ["M9", 341.616, 348.800],
  ["M9", 336.416, 336.000], ["M9", 336.416, 339.200], ["M9", 336.416, 342.400], ["M9", 336.416, 345.600], ["M9", 336.416, 348.800],
  ["M9", 326.016, 336.000], ["M9", 326.016, 339.200], ["M9", 326.016, 342.400], ["M9", 326.016, 345.600], ["M9", 326.016, 348.800],
  ["M9", 440.416, 336.000], ["M9", 440.416, 339.200], ["M9", 440.416, 342.400], ["M9", 440.416, 345.600], ["M9", 440.416, 348.800],
  ["M9", 430.016, 336.000], ["M9", 430.016, 339.200], ["M9", 430.016, 342.400], ["M9", 430.016, 345.600], ["M9", 430.016, 348.800],
  ["M9", 534.016, 336.000], ["M9", 534.016, 339.200], ["M9", 534.016, 342.400], ["M9", 534.016, 345.600], ["M9", 534.016, 348.800],
  ["M9", 528.816, 336.000], ["M9", 528.816, 339.200], ["M9", 528.816, 342.400], ["M9", 528.816, 345.600], ["M9", 528.816, 348.800],
  ["M9", 638.016, 336.000], ["M9", 638.016, 339.200], ["M9", 638.016, 342.400], ["M9", 638.016, 345.600], ["M9", 638.016, 348.800],
  ["M9", 632.816, 336.000], ["M9", 632.816, 339.200], ["M9", 632.816, 342.400], ["M9", 632.816, 345.600], ["M9", 632.816, 348.800],
  ["M9", 627.616, 336.000], ["M9", 627.616, 339.200], ["M9", 627.616, 342.400], ["M9", 627.616, 345.600], ["M9", 627.616, 348.800],
  ["M9", 736.816, 336.000], ["M9", 736.816, 339.200], ["M9", 736.816, 342.400], ["M9", 736.816, 345.600], ["M9", 736.816, 348.800],
  ["M9", 731.616, 336.000], ["M9", 731.616, 339.200], ["M9", 731.616, 342.400], ["M9", 731.616, 345.600], ["M9", 731.616, 348.800],
  ["M9", 92.016, 286.000], ["M9", 92.016, 289.200], ["M9", 92.016, 292.400], ["M9", 92.016, 295.600], ["M9", 92.016, 298.800],
  ["M9", 86.816, 286.000], ["M9", 86.816, 289.200], ["M9", 86.816, 292.400], ["M9", 86.816, 295.600], ["M9", 86.816, 298.800],
  ["M9", 76.416, 286.000], ["M9", 76.416, 289.200], ["M9", 76.416, 292.400], ["M9", 76.416, 295.600], ["M9", 76.416, 298.800],
  ["M9", 190.816, 286.000], ["M9", 190.816, 289.200], ["M9", 190.816, 292.400], ["M9", 190.816, 295.600], ["M9", 190.816, 298.800],
  ["M9", 180.416, 286.000], ["M9", 180.416, 289.200], ["M9", 180.416, 292.400], ["M9", 180.416, 295.600], ["M9", 180.416, 298.800],
  ["M9", 175.216, 286.000], ["M9", 175.216, 289.200], ["M9", 175.216, 292.400], ["M9", 175.216, 295.600], ["M9", 175.216, 298.800],
  ["M9", 284.416, 286.000], ["M9", 284.416, 289.200], ["M9", 284.416, 292.400], ["M9", 284.416, 295.600], ["M9", 284.416, 298.800],
  ["M9", 279.216, 286.000], ["M9", 279.216, 289.200], ["M9", 279.216, 292.400], ["M9", 279.216, 295.600], ["M9", 279.216, 298.800],
  ["M9", 388.416, 286.000], ["M9", 388.416, 289.200], ["M9", 388.416, 292.400], ["M9", 388.416, 295.600], ["M9", 388.416, 298.800],
  ["M9", 383.216, 286.000], ["M9", 383.216, 289.200], ["M9", 383.216, 292.400], ["M9", 383.216, 295.600], ["M9", 383.216, 298.800],
  ["M9", 378.016, 286.000], ["M9", 378.016, 289.200], ["M9", 378.016, 292.400], ["M9", 378.016, 295.600], ["M9", 378.016, 298.800],
  ["M9", 492.416, 286.000], ["M9", 492.416, 289.200], ["M9", 492.416, 292.400], ["M9", 492.416, 295.600], ["M9", 492.416, 298.800],
  ["M9", 487.216, 286.000], ["M9", 487.216, 289.200], ["M9", 487.216, 292.400], ["M9", 487.216, 295.600], ["M9", 487.216, 298.800],
  ["M9", 482.016, 286.000], ["M9", 482.016, 289.200], ["M9", 482.016, 292.400], ["M9", 482.016, 295.600], ["M9", 482.016, 298.800],
  ["M9", 591.216, 286.000], ["M9", 591.216, 289.200], ["M9", 591.216, 292.400], ["M9", 591.216, 295.600], ["M9", 591.216, 298.800],
  ["M9", 586.016, 286.000], ["M9", 586.016, 289.200], ["M9", 586.016, 292.400], ["M9", 586.016, 295.600], ["M9", 586.016, 298.800],
  ["M9", 575.616, 286.000], ["M9", 575.616, 289.200], ["M9", 575.616, 292.400], ["M9", 575.616, 295.600], ["M9", 575.616, 298.800],
  ["M9", 690.016, 286.000], ["M9", 690.016, 289.200], ["M9", 690.016, 292.400], ["M9", 690.016, 295.600], ["M9", 690.016, 298.800],
  ["M9", 679.616, 286.000], ["M9", 679.616, 289.200], ["M9", 679.616, 292.400], ["M9", 679.616, 295.600], ["M9", 679.616, 298.800],
  ["M9", 34.816, 236.000], ["M9", 34.816, 239.200], ["M9", 34.816, 242.400], ["M9", 34.816, 245.600], ["M9", 34.816, 248.800],
  ["M9", 29.616, 236.000], ["M9", 29.616, 239.200], ["M9", 29.616, 242.400], ["M9", 29.616, 245.600], ["M9", 29.616, 248.800],
  ["M9", 138.816, 236.000], ["M9", 138.816, 239.200], ["M9", 138.816, 242.400], ["M9", 138.816, 245.600], ["M9", 138.816, 248.800],
  ["M9", 133.616, 236.000], ["M9", 133.616, 239.200], ["M9", 133.616, 242.400], ["M9", 133.616, 245.600], ["M9", 133.616, 248.800],
  ["M9", 128.416, 236.000], ["M9", 128.416, 239.200], ["M9", 128.416, 242.400], ["M9", 128.416, 245.600], ["M9", 128.416, 248.800],
  ["M9", 237.616, 236.000], ["M9", 237.616, 239.200], ["M9", 237.616, 242.400], ["M9", 237.616, 245.600], ["M9", 237.616, 248.800],
  ["M9", 232.416, 236.000], ["M9", 232.416, 239.200], ["M9", 232.416, 242.400], ["M9", 232.416, 245.600], ["M9", 232.416, 248.800],
  ["M9", 341.616, 236.000], ["M9", 341.616, 239.200], ["M9", 341.616, 242.400], ["M9", 341.616, 245.600], ["M9", 341.616, 248.800],
  ["M9", 336.416, 236.000], ["M9", 336.416, 239.200], ["M9", 336.416, 242.400], ["M9", 336.416, 245.600], ["M9", 336.416, 248.800],
  ["M9", 326.016, 236.000], ["M9", 326.016, 239.200], ["M9", 326.016, 242.400], ["M9", 326.016, 245.600], ["M9", 326.016, 248.800],
  ["M9", 440.416, 236.000], ["M9", 440.416, 239.200], ["M9", 440.416, 242.400], ["M9", 440.416, 245.600], ["M9", 440.416, 248.800],
  ["M9", 430.016, 236.000], ["M9", 430.016, 239.200], ["M9", 430.016, 242.400], ["M9", 430.016, 245.600], ["M9", 430.016, 248.800],
  ["M9", 534.016, 236.000], ["M9", 534.016, 239.200], ["M9", 534.016, 242.400], ["M9", 534.016, 245.600], ["M9", 534.016, 248.800],
  ["M9", 528.816, 236.000], ["M9", 528.816, 239.200], ["M9", 528.816, 242.400], ["M9", 528.816, 245.600], ["M9", 528.816, 248.800],
  ["M9", 638.016, 236.000], ["M9", 638.016, 239.200], ["M9", 638.016, 242.400], ["M9", 638.016, 245.600], ["M9", 638.016, 248.800],
  ["M9", 632.816, 236.000], ["M9", 632.816, 239.200], ["M9", 632.816, 242.400], ["M9", 632.816, 245.600], ["M9", 632.816, 248.800],
  ["M9", 627.616, 236.000], ["M9", 627.616, 239.200], ["M9", 627.616, 242.400], ["M9", 627.616, 245.600], ["M9", 627.616, 248.800],
  ["M9", 736.816, 236.000], ["M9", 736.816, 239.200], ["M9", 736.816, 242.400], ["M9", 736.816, 245.600], ["M9", 736.816, 248.800],
  ["M9", 731.616, 236.000], ["M9", 731.616, 239.200], ["M9", 731.616, 242.400], ["M9", 731.616, 245.600], ["M9", 731.616, 248.800],
  ["M9", 92.016, 186.000], ["M9", 92.016, 189.200], ["M9", 92.016, 192.400], ["M9", 92.016, 195.600], ["M9", 92.016, 198.800],
  ["M9", 86.816, 186.000], ["M9", 86.816, 189.200], ["M9", 86.816, 192.400], ["M9", 86.816, 195.600], ["M9", 86.816, 198.800],
  ["M9", 76.416, 186.000], ["M9", 76.416, 189.200], ["M9", 76.416, 192.400], ["M9", 76.416, 195.600], ["M9", 76.416, 198.800],
  ["M9", 190.816, 186.000], ["M9", 190.816, 189.200], ["M9", 190.816, 192.400], ["M9", 190.816, 195.600], ["M9", 190.816, 198.800],
  ["M9", 180.416, 186.000], ["M9", 180.416, 189.200], ["M9", 180.416, 192.400], ["M9", 180.416, 195.600], ["M9", 180.416, 198.800],
  ["M9", 175.216, 186.000], ["M9", 175.216, 189.200], ["M9", 175.216, 192.400], ["M9", 175.216, 195.600], ["M9", 175.216, 198.800],
  ["M9", 284.416, 186.000], ["M9", 284.416, 189.200], ["M9", 284.416, 192.400], ["M9", 284.416, 195.600], ["M9", 284.416, 198.800],
  ["M9", 279.216, 186.000], ["M9", 279.216, 189.200], ["M9", 279.216, 192.400], ["M9", 279.216, 195.600], ["M9", 279.216, 198.800],
  ["M9", 388.416, 186.000], ["M9", 388.416, 189.200], ["M9", 388.416, 192.400], ["M9", 388.416, 195.600], ["M9", 388.416, 198.800],
  ["M9", 383.216, 186.000], ["M9", 383.216, 189.200], ["M9", 383.216, 192.400], ["M9", 383.216, 195.600], ["M9", 383.216, 198.800],
  ["M9", 378.016, 186.000], ["M9", 378.016, 189.200], ["M9", 378.016, 192.400], ["M9", 378.016, 195.600], ["M9", 378.016, 198.800],
  ["M9", 492.416, 186.000], ["M9", 492.416, 189.200], ["M9", 492.416, 192.400], ["M9", 492.416, 195.600], ["M9", 492.416, 198.800],
  ["M9", 487.216, 186.000], ["M9", 487.216, 189.200], ["M9", 487.216, 192.400], ["M9", 487.216, 195.600], ["M9", 487.216, 198.800],
  ["M9", 482.016, 186.000], ["M9", 482.016, 189.200], ["M9", 482.016, 192.400], ["M9", 482.016, 195.600], ["M9", 482.016, 198.800],
  ["M9", 591.216, 186.000], ["M9", 591.216, 189.200], ["M9", 591.216, 192.400], ["M9", 591.216, 195.600], ["M9", 591.216, 198.800],
  ["M9", 586.016, 186.000], ["M9", 586.016, 189.200], ["M9", 586.016, 192.400], ["M9", 586.016, 195.600], ["M9", 586.016, 198.800],
  ["M9", 575.616, 186.000], ["M9", 575.616, 189.200], ["M9", 575.616, 192.400], ["M9", 575.616, 195.600], ["M9", 575.616, 198.800],
  ["M9", 690.016, 186.000], ["M9", 690.016, 189.200], ["M9", 690.016, 192.400], ["M9", 690.016, 195.600], ["M9", 690.016, 198.800],
  ["M9", 679.616, 186.000], ["M9", 679.616, 189.200], ["M9", 679.616, 192.400], ["M9", 679.616, 195.600], ["M9", 679.616, 198.800],
  ["M9", 34.816, 136.000], ["M9", 34.816, 139.200], ["M9", 34.816, 142.400], ["M9", 34.816, 145.600], ["M9", 34.816, 148.800],
  ["M9", 29.616, 136.000], ["M9", 29.616, 139.200], ["M9", 29.616, 142.400], ["M9", 29.616, 145.600], ["M9", 29.616, 148.800],
  ["M9", 138.816, 136.000], ["M9", 138.816, 139.200], ["M9", 138.816, 142.400], ["M9", 138.816, 145.600], ["M9", 138.816, 148.800],
  ["M9", 133.616, 136.000], ["M9", 133.616, 139.200], ["M9", 133.616, 142.400], ["M9", 133.616, 145.600], ["M9", 133.616, 148.800],
  ["M9", 128.416, 136.000], ["M9", 128.416, 139.200], ["M9", 128.416, 142.400], ["M9", 128.416, 145.600], ["M9", 128.416, 148.800],
  ["M9", 237.616, 136.000], ["M9", 237.616, 139.200], ["M9", 237.616, 142.400], ["M9", 237.616, 145.600], ["M9", 237.616, 148.800],
  ["M9", 232.416, 136.000], ["M9", 232.416, 139.200], ["M9", 232.416, 142.400], ["M9", 232.416, 145.600], ["M9", 232.416, 148.800],
  ["M9", 341.616, 136.000], ["M9", 341.616, 139.200], ["M9", 341.616, 142.400], ["M9", 341.616, 145.600], ["M9", 341.616, 148.800],
  ["M9", 336.416, 136.000], ["M9", 336.416, 139.200], ["M9", 336.416, 142.400], ["M9", 336.416, 145.600], ["M9", 336.416, 148.800],
  ["M9", 326.016, 136.000], ["M9", 326.016, 139.200], ["M9", 326.016, 142.400], ["M9", 326.016, 145.600], ["M9", 326.016, 148.800],
  ["M9", 440.416, 136.000], ["M9", 440.416, 139.200], ["M9", 440.416, 142.400], ["M9", 440.416, 145.600], ["M9", 440.416, 148.800],
  ["M9", 430.016, 136.000], ["M9", 430.016, 139.200], ["M9", 430.016, 142.400], ["M9", 430.016, 145.600], ["M9", 430.016, 148.800],
  ["M9", 534.016, 136.000], ["M9", 534.016, 139.200], ["M9", 534.016, 142.400], ["M9", 534.016, 145.600], ["M9", 534.016, 148.800],
  ["M9", 528.816, 136.000], ["M9", 528.816, 139.200], ["M9", 528.816, 142.400], ["M9", 528.816, 145.600], ["M9", 528.816, 148.800],
  ["M9", 638.016, 136.000], ["M9", 638.016, 139.200], ["M9", 638.016, 142.400], ["M9", 638.016, 145.600], ["M9", 638.016, 148.800],
  ["M9", 632.816, 136.000], ["M9", 632.816, 139.200], ["M9", 632.816, 142.400], ["M9", 632.816, 145.600], ["M9", 632.816, 148.800],
  ["M9", 627.616, 136.000], ["M9", 627.616, 139.200], ["M9", 627.616, 142.400], ["M9", 627.616, 145.600], ["M9", 627.616, 148.800],
  ["M9", 736.816, 136.000], ["M9", 736.816, 139.200], ["M9", 736.816, 142.400], ["M9", 736.816, 145.600], ["M9", 736.816, 148.800],
  ["M9", 731.616, 136.000], ["M9", 731.616, 139.200], ["M9", 731.616, 142.400], ["M9", 731.616, 145.600], ["M9", 731.616, 148.800],
  ["M9", 92.016, 86.000], ["M9", 92.016, 89.200], ["M9", 92.016, 92.400], ["M9", 92.016, 95.600], ["M9", 92.016, 98.800],
  ["M9", 86.816, 86.000], ["M9", 86.816, 89.200], ["M9", 86.816, 92.400], ["M9", 86.816, 95.600], ["M9", 86.816, 98.800],
  ["M9", 76.416, 86.000], ["M9", 76.416, 89.200], ["M9", 76.416, 92.400], ["M9", 76.416, 95.600], ["M9", 76.416, 98.800],
  ["M9", 190.816, 86.000], ["M9", 190.816, 89.200], ["M9", 190.816, 92.400], ["M9", 190.816, 95.600], ["M9", 190.816, 98.800],
  ["M9", 180.416, 86.000], ["M9", 180.416, 89.200], ["M9", 180.416, 92.400], ["M9", 180.416, 95.600], ["M9", 180.416, 98.800],
  ["M9", 175.216, 86.000], ["M9", 175.216, 89.200], ["M9", 175.216, 92.400], ["M9", 175.216, 95.600], ["M9", 175.216, 98.800],
  ["M9", 284.416, 86.000], ["M9", 284.416, 89.200], ["M9", 284.416, 92.400], ["M9", 284.416, 95.600], ["M9", 284.416, 98.800],
  ["M9", 279.216, 86.000], ["M9", 279.216, 89.200], ["M9", 279.216, 92.400], ["M9", 279.216, 95.600], ["M9", 279.216, 98.800],
  ["M9", 388.416, 86.000], ["M9", 388.416, 89.200], ["M9", 388.416, 92.400], ["M9", 388.416, 95.600], ["M9", 388.416, 98.800],
  ["M9", 383.216, 86.000], ["M9", 383.216, 89.200], ["M9", 383.216, 92.400], ["M9", 383.216, 95.600], ["M9", 383.216, 98.800],
  ["M9", 378.016, 86.000], ["M9", 378.016, 89.200], ["M9", 378.016, 92.400], ["M9", 378.016, 95.600], ["M9", 378.016, 98.800],
  ["M9", 492.416, 86.000], ["M9", 492.416, 89.200], ["M9", 492.416, 92.400], ["M9", 492.416, 95.600], ["M9", 492.416, 98.800],
  ["M9", 487.216, 86.000], ["M9", 487.216, 89.200], ["M9", 487.216, 92.400], ["M9", 487.216, 95.600], ["M9", 487.216, 98.800],
  ["M9", 482.016, 86.000], ["M9", 482.016, 89.200], ["M9", 482.016, 92.400], ["M9", 482.016, 95.600], ["M9", 482.016, 98.800],
  ["M9", 591.216, 86.000], ["M9", 591.216, 89.200], ["M9", 591.216, 92.400], ["M9", 591.216, 95.600], ["M9", 591.216, 98.800],
  ["M9", 586.016, 86.000], ["M9", 586.016, 89.200], ["M9", 586.016, 92.400], ["M9", 586.016, 95.600], ["M9", 586.016, 98.800],
  ["M9", 575.616, 86.000], ["M9", 575.616, 89.200], ["M9", 575.616, 92.400], ["M9", 575.616, 95.600], ["M9", 575.616, 98.800],
  ["M9", 690.016, 86.000], ["M9", 690.016, 89.200], ["M9", 690.016, 92.400], ["M9", 690.016, 95.600], ["M9", 690.016, 98.800],
  ["M9", 679.616, 86.000], ["M9", 679.616, 89.200], ["M9", 679.616, 92.400], ["M9", 679.616, 95.600], ["M9", 679.616, 98.800],
  ["M9", 34.816, 36.000], ["M9", 34.816, 39.200], ["M9", 34.816, 42.400], ["M9", 34.816, 45.600], ["M9", 34.816, 48.800],
  ["M9", 29.616, 36.000], ["M9", 29.616, 39.200], ["M9", 29.616, 42.400], ["M9", 29.616, 45.600], ["M9", 29.616, 48.800],
  ["M9", 138.816, 36.000], ["M9", 138.816, 39.200], ["M9", 138.816, 42.400], ["M9", 138.816, 45.600], ["M9", 138.816, 48.800],
  ["M9", 133.616, 36.000], ["M9", 133.616, 39.200], ["M9", 133.616, 42.400], ["M9", 133.616, 45.600], ["M9", 133.616, 48.800],
  ["M9", 128.416, 36.000], ["M9", 128.416, 39.200], ["M9", 128.416, 42.400], ["M9", 128.416, 45.600], ["M9", 128.416, 48.800],
  ["M9", 237.616, 36.000], ["M9", 237.616, 39.200], ["M9", 237.616, 42.400], ["M9", 237.616, 45.600], ["M9", 237.616, 48.800],
  ["M9", 232.416, 36.000], ["M9", 232.416, 39.200], ["M9", 232.416, 42.400], ["M9", 232.416, 45.600], ["M9", 232.416, 48.800],
  ["M9", 341.616, 36.000], ["M9", 341.616, 39.200], ["M9", 341.616, 42.400], ["M9", 341.616, 45.600], ["M9", 341.616, 48.800],
  ["M9", 336.416, 36.000], ["M9", 336.416, 39.200], ["M9", 336.416, 42.400], ["M9", 336.416, 45.600], ["M9", 336.416, 48.800],
  ["M9", 326.016, 36.000], ["M9", 326.016, 39.200], ["M9", 326.016, 42.400], ["M9", 326.016, 45.600], ["M9", 326.016, 48.800],
  ["M9", 440.416, 36.000], ["M9", 440.416, 39.200], ["M9", 440.416, 42.400], ["M9", 440.416, 45.600], ["M9", 440.416, 48.800],
  ["M9", 430.016, 36.000], ["M9", 430.016, 39.200], ["M9", 430.016, 42.400], ["M9", 430.016, 45.600], ["M9", 430.016, 48.800],
  ["M9", 534.016, 36.000], ["M9", 534.016, 39.200], ["M9", 534.016, 42.400], ["M9", 534.016, 45.600], ["M9", 534.016, 48.800],
  ["M9", 528.816, 36.000], ["M9", 528.816, 39.200], ["M9", 528.816, 42.400], ["M9", 528.816, 45.600], ["M9", 528.816, 48.800],
  ["M9", 638.016, 36.000], ["M9", 638.016, 39.200], ["M9", 638.016, 42.400], ["M9", 638.016, 45.600], ["M9", 638.016, 48.800],
  ["M9", 632.816, 36.000], ["M9", 632.816, 39.200], ["M9", 632.816, 42.400], ["M9", 632.816, 45.600], ["M9", 632.816, 48.800],
  ["M9", 627.616, 36.000], ["M9", 627.616, 39.200], ["M9", 627.616, 42.400], ["M9", 627.616, 45.600], ["M9", 627.616, 48.800],
  ["M9", 736.816, 36.000], ["M9", 736.816, 39.200], ["M9", 736.816, 42.400], ["M9", 736.816, 45.600], ["M9", 736.816, 48.800],
  ["M9", 731.616, 36.000], ["M9", 731.616, 39.200], ["M9", 731.616, 42.400], ["M9", 731.616, 45.600], ["M9", 731.616, 48.800],
]
