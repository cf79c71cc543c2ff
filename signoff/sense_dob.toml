# ============================================================
# sense_dob.toml  Sense-DOB sign-off configuration
# ============================================================

include = "signoff/sense_dob.limits.toml"
design  = "design.json"

# The locked planned size is 64,000 cells, twice the requirements' 32,000.
# A size ratio of 0.75 holds the synthesized netlist to 1.5 x 32,000.
[limits]
size_ratio = 0.75

[files]
synth = "build/sense_dob/synth/sense_dob.v"
def   = "build/sense_dob/final/sense_dob.def"
gds   = "build/sense_dob/final/sense_dob.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# ------------------------------------------------------------
# Port budgets of the project's own choice, drivers and loads
# ------------------------------------------------------------

[[timing.port]]
name      = "lock_*"
modes     = ["func"]
input_ns  = [0.5, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "stop_*_ack"
modes     = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "cfg_phase"
modes     = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.5, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.5, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10
