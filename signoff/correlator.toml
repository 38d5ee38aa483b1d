# ============================================================================
# correlator.toml : sign-off of the correlator partition
# ============================================================================
include = "signoff/correlator.limits.toml"
design  = "designs/correlator.json"

[files]
synth = "build/correlator/synth.v"
odb   = "build/correlator/final.odb"
gds   = "build/correlator/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/correlator_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/correlator_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tiles are the partition's own. The other two types are the top's, and
# the testbench, which tests the partition where it stands, needs them too.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["bc_align"]
reason = "at 8 lanes every lag group starts word aligned, so the window never reads the alignment, which other lane counts use"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered at the boundary. The top takes 60% of the period
# on the broadcast, tile, unload and scan ports, and half of it on the reset.
[[timing.port]]
name      = ["bc_*", "ld_*", "unl_shift", "scan_in*"]
input_pct = [0.0, 60.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = ["core_rst_n"]
input_pct = [0.0, 50.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name       = ["unl_corr*", "unl_energy*", "scan_out*"]
output_pct = [0.0, 60.0]
load_ff    = 40

[[timing.port]]
name   = ["core_clk"]
driver = "sg13g2_buf_8"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The partition is sized for 52% utilization, and the outline follows the
# synthesized area, so a point either side is allowed
[[goal]]
figure = "utilisation_pct"
min    = 51.0
max    = 53.0
