# ============================================================================
# tracker_eco1.toml : sign-off of the top's metal-only change 1
# ============================================================================
include = "signoff/tracker.limits.toml"
design  = "designs/tracker_eco1.json"
patience = 3

[files]
synth = "build/tracker_eco1/synth.v"
odb   = "build/tracker_eco1/final.odb"
gds   = "build/tracker_eco1/final.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.4 top
# ----------------------------------------------------------------------------
[frozen]
start  = "build/tracker/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_13_sdfrbpq_1_0"]
reason = "the spare register becomes the low-confidence flag and a new sink of the register block's clock leaf"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tracker_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tracker_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "correlator"
lef  = "build/correlator/views/correlator.lef"
gds  = "build/correlator/final.gds"
lib  = { slow = "build/correlator/views/correlator_slow.lib", typical = "build/correlator/views/correlator_typ.lib", fast = "build/correlator/views/correlator_fast.lib" }
report = "build/so/correlator/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own clock"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the tester holds both reset ports inactive while shifting, and the reset synchronizers are chain members"

[[crossing]]
scheme = "synchroniser"
from   = ["req", "ack"]
reason = "four-phase request and acknowledge of the ring crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.released", "u_ring_reset.released"]
reason = "each synchronized reset also clears the other clock's end of the crossing, through a reset synchronizer of that clock"

[[crossing]]
scheme = "qualified"
from   = ["req_address", "req_write", "req_wdata", "ack_rdata"]
reason = "request and read data are held from request to acknowledge and captured under the synchronized handshake"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The ready signals keep the budgets of the data they pace. The shift mode
# keeps the functional budgets, the ring's against the mean clock arrival.
[[timing.port]]
name     = ["rf_valid", "rf_data*"]
input_ns = [0.0, 2.96]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["rf_ready"]
output_ns = [0.0, 2.96]
load_ff   = 25

[[timing.port]]
name      = ["res_valid", "res_data*"]
output_ns = [0.0, 3.7]
load_ff   = 100

[[timing.port]]
name     = ["res_ready"]
input_ns = [0.0, 3.7]
driver   = "sg13g2_buf_8"

[[timing.port]]
name     = ["ring_din", "ring_fin"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_8"

[[timing.port]]
name      = ["ring_dout", "ring_fout"]
output_ns = [0.0, 20.0]
load_ff   = 100

[[timing.port]]
name      = ["scan_in*"]
input_pct = [0.0, 50.0]
driver    = "sg13g2_buf_8"

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 50.0]
load_ff    = 100

[[timing.port]]
name   = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n"]
driver = "sg13g2_buf_8"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "ring_node"
text   = ["default: begin"]
reason = "the state register leaves reset in IDLE and every transition names one of the five states, so no input reaches codes 5 to 7"

[[coverage.exclude]]
module = "ring_target"
text   = ["default: begin"]
reason = "the state register leaves reset in IDLE and every transition names one of the three states, so no input reaches code 3"

[[coverage.exclude]]
module = "score_normalizer"
text   = ["halved >= 51'sd65535", "halved <= -51'sd65538"]
reason = "C, Es and Ek come from the same samples, so abs(C) <= sqrt(Ek x Es) and the score stays within 7 LSB of +-1.0, far from the saturation at +-2.0"
