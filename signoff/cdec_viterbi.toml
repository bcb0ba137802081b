# ============================================================================
# cdec_viterbi.toml : sign-off of the decoder partition
# ============================================================================

include = "signoff/cdec_viterbi.limits.toml"
design  = "designs/cdec_viterbi.json"

# The stage that layout checks read; CI names its placed database here.
[vars]
stage = "6_final"

[files]
synth = "build/cdec_viterbi/1_2_yosys.v"
odb   = "build/cdec_viterbi/$stage.odb"
gds   = "build/cdec_viterbi/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/cdec_viterbi/cdec_viterbi.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/cdec_viterbi/cdec_viterbi.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/cdec_viterbi/cdec_viterbi.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The chip registers both sides of every port. Its register takes 4 ns of
# the period (clock to output, up to 2 mm of buffered wire and skew); its
# fastest clock to output is 0.1 ns and its hold time is below zero. Inputs
# are driven like a mid-size buffer, and outputs see a buffer and a short
# wire in the hub band.
[[timing.port]]
name      = "*"
input_ns  = [0.1, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20
against   = "mean"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chain after global placement"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
