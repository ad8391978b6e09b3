include = "signoff/ptk_lane.limits.toml"
design = "designs/ptk_lane.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the top's settings memory, used only by the bench at this level
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ptk_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptk_lane.shift.sdc"]

# LAYOUT
[files]
synth = "build/synth/ptk_lane/ptk_lane.v"
def = "build/lane/11_shift.def"
gds = "build/lane/ptk_lane.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# PORT BUDGETS
# The dealer and merger registers sit at the lane's edges in the top, so the outside takes
# at most 60% of the period on every data port (placed top: latest lane input arrival 5.08 ns).
[[timing.port]]
name = ["in_valid", "in_data*", "out_credit", "cfg_*", "in_credit", "out_valid", "out_data*", "lane_ready", "lane_error"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["core_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# AREA
# Goals of the area recovery; the locked die-area goal stays as the upper bound
[[goal]]
figure = "cell_area_um2"          # 85% of release 1.4's 652,923 um2
max = 554985

[[goal]]
figure = "die_area_um2"           # outline of 1,747.20 x 1,009.26 um, sized for 52%
max = 1764000

# LANE BENCH
# The lane's own bench plays the dealer and the merger at the lane's ports, so credits,
# the input FIFO and commands in flight are driven directly.
[[extra_bench]]
top = "ptk_lane_tb"
files = ["model/ptk_model_pkg.sv", "tb/ptk_lane_tb.sv"]
plusargs = ["+seed=1"]

# Isolated updates followed by later samples of their bins, and a sequencer of its own beside
# the lane, whose write ports are checked in every cycle
[[extra_bench]]
top = "ptk_lane_repeat_tb"
files = ["model/ptk_model_pkg.sv", "tb/ptk_sequencer_write_check.sv", "tb/ptk_lane_repeat_tb.sv"]
plusargs = ["+seed=1"]

# Register changes stepped over every cycle of a write-back: CAP_PHASE and INIT_RATE_VAR at an
# initialization, CAP_PHASE lowered under an update, and CAP_CLUTTER raised under traffic
[[extra_bench]]
top = "ptk_lane_cap_race_tb"
files = ["model/ptk_model_pkg.sv", "tb/ptk_lane_cap_race_tb.sv"]
plusargs = ["+race=cap_phase", "+race=init_rate", "+race=both", "+race=cap_phase_update", "+race=cap_clutter"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["in_data[40]"]
reason = "the chirp-start flag belongs to the lane word that the dealer sends; the lane's update does not depend on it"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "the top's synchronized core reset, released again through the lane's own two-flop synchronizer"

# COVERAGE
[[coverage.exclude]]
module = "ptk_fixed_to_float"
text = ["exponent >= 10'sd128"]
reason = "the widest value converted, a noise mantissa of 2047 at exponent 31, gives an exponent of at most 106, so no input saturates the conversion"
