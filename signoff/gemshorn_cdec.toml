# ============================================================================
# gemshorn_cdec.toml : sign-off of the chip
# ============================================================================

include  = "signoff/gemshorn_cdec.limits.toml"
design   = "design.json"
patience = 16

# The run folder and the stage that layout checks read, for -D while working:
# the chip's final results are those of the second pass of its repair
# against sign-off's parasitics (flow/eco/eco.mk), in a folder of their own.
[vars]
run     = "build/gemshorn_cdec_eco2"
stage   = "6_final"
viterbi = "build/cdec_viterbi/views"

[files]
synth = "$run/1_2_yosys.v"
odb   = "$run/$stage.odb"
gds   = "$run/6_final_filled.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/gemshorn_cdec/gemshorn_cdec.sdc", "flow/gemshorn_cdec/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/gemshorn_cdec/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/gemshorn_cdec/gemshorn_cdec.sdc", "flow/gemshorn_cdec/mbist.sdc"]

# ----------------------------------------------------------------------------
# Corners, with the pads' views
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Pins that the specification gives no budget
# ----------------------------------------------------------------------------

# Clock, reset and test pins are driven from the board like the interface
# pins, and the BIST status pads see the same board load as the outputs.
[[timing.port]]
name   = "core_clk"
modes  = ["func", "mbist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "ring_clk"
modes  = ["func", "mbist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
modes  = ["func", "mbist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "mbist_en"
modes  = ["func", "mbist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name    = "mbist_*"
modes   = ["func", "mbist"]
load_ff = 10000

# In scan shift the tester changes its inputs in the middle of the 40 ns
# cycle and strobes the outputs 5 ns before the next edge.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [20.0, 20.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# The board load of 10 pF lies above the output pads' Liberty limit of
# 2.1 pF, but inside the range of their delay tables (1 to 15 pF).
[[timing.macro_pin]]
name   = ["u_pad_e_out_*/pad", "u_pad_s_ring_out/pad", "u_pad_s_mbist_done/pad", "u_pad_s_mbist_fail/pad"]
reason = "board load of 10 pF, inside the pad's delay tables, above its Liberty limit"

# ----------------------------------------------------------------------------
# Decoder partition
# ----------------------------------------------------------------------------

[[macro]]
name = "cdec_viterbi"
lef  = "$viterbi/cdec_viterbi.lef"
gds  = "$viterbi/cdec_viterbi.gds"
lib  = { slow = "$viterbi/cdec_viterbi_slow.lib", typical = "$viterbi/cdec_viterbi_typ.lib", fast = "$viterbi/cdec_viterbi_fast.lib" }

# ----------------------------------------------------------------------------
# Asynchronous and static pins
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "chip reset, asserted at any time and released through a reset synchroniser in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronisers are bypassed and rst_n reaches every flop; the tester changes it only with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_en"]
reason = "tester pin, synchronised into core_clk"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held by the board or tester for a whole mode; each mode fixes them by case analysis"

# Two-stage synchronisers: the Gray pointers of the two FIFOs (synthesis
# merges each pointer's top Gray bit with its binary twin), the request and
# acknowledge of the ring's apply and snapshot handshakes, the soft resets,
# the running flags and the FIFO reset sequencers' releases, and the decode
# flag that the ring reads.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_frame_sequencer.decode_running",
          "u_core.u_input_fifo.rd_gray", "u_core.u_input_fifo.wr_gray",
          "u_core.u_input_fifo.rd_binary[3]", "u_core.u_input_fifo.wr_binary[3]",
          "u_core.u_output_fifo.rd_gray", "u_core.u_output_fifo.wr_gray",
          "u_core.u_output_fifo.rd_binary[3]", "u_core.u_output_fifo.wr_binary[3]",
          "u_core.u_registers.apply_request", "u_core.u_registers.apply_acknowledge",
          "u_core.u_registers.snapshot_request", "u_core.u_registers.snapshot_acknowledge",
          "u_core.u_registers.core_soft_reset", "u_core.u_registers.if_soft_reset",
          "u_core.u_reset_control.core_running", "u_core.u_reset_control.if_running",
          "u_core.u_reset_control.u_in_fifo_reset.state[0]",
          "u_core.u_reset_control.u_in_fifo_reset.u_sync_release_write.q",
          "u_core.u_reset_control.u_out_fifo_reset.state[0]",
          "u_core.u_reset_control.u_out_fifo_reset.u_sync_release_write.q"]
reason = "single-bit handshakes, levels and Gray pointers, each into a two-stage synchroniser of the receiving domain"

# FIFO words are read only from entries that the synchronised write pointer
# has passed.
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_input_fifo.storage", "u_core.u_output_fifo.storage"]
reason = "FIFO words, read at addresses behind the synchronised write pointer"

# The ring holds a new configuration until the core's acknowledge returns,
# and the core loads it on the synchronised apply request. Status words are
# held by the core from a snapshot until the ring has loaded them on the
# synchronised acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_registers.level_words", "u_core.u_registers.n_mux", "u_core.u_registers.n1",
          "u_core.u_registers.n_sdc", "u_core.u_registers.mode", "u_core.u_registers.status_held"]
reason = "configuration and status words, held while a request is up and loaded on its synchronised edge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 3 to 7 are stitched after global placement, in place of the RTL's
# scan taps, so the layout is compared with the netlist with scan_en low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = []
stage  = "layout"
reason = "the flow stitches the chip's own chains after global placement, replacing the scan taps of the RTL"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra (maximal) DRC rules are left out of the whole run, as a
# release leaves them out above 10,000 cells: on this die they take about
# four hours at three cores, which with LVS does not fit beside the rest of
# the run in one session. They ran on the same filled GDS in R19's sign-off
# part 2 (runs/r19_chip.rst section 16): five of six rule sets found no
# marker; the sixth found 422 Metal2/3/4 minimum-area markers, every one in
# a partition's area where the layout that sign-off checks lacks a shape
# that the GDS has (make min-area finds no metal below its minimum area).
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Only the six core VDD and six core VSS pads feed the grid: one point on the
# strap from each pad to the core ring, as floorplan.py writes them to
# floorplan_sources.toml beside the floorplan. The chip's floorplan check
# fails where a point is off its pad's strap.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 314.29, 655.44], ["TopMetal2", 314.29, 3049.50], ["TopMetal2", 3475.75, 2571.50], ["TopMetal2", 1302.75, 3476.20], ["TopMetal2", 553.75, 314.47], ["TopMetal2", 3202.75, 314.47]]
sources.VSS = [["TopMetal2", 332.54, 2545.44], ["TopMetal2", 3457.50, 685.44], ["TopMetal2", 3457.50, 3025.44], ["TopMetal1", 595.08, 3457.95], ["TopMetal1", 1995.08, 3457.95], ["TopMetal1", 2055.08, 332.72]]
