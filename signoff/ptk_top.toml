include = "signoff/ptk_top.limits.toml"
design = "designs/ptk_top.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# CORNERS
# The kit's three corners serve the functional mode. The shift mode has the same three under
# names of its own, so that the lane's [[macro]] lib can give it the lane's shift views.
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[corner]]
name = "shift_slow_1p08V_125C"
role = "slow"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "shift_typ_1p20V_25C"
role = "typical"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "shift_fast_1p32V_m40C"
role = "fast"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ptk_top.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/ptk_top.shift.sdc"]
corners = ["shift_slow_1p08V_125C", "shift_typ_1p20V_25C", "shift_fast_1p32V_m40C"]

# LAYOUT
[files]
synth = "build/synth/ptk_top/ptk_top.v"
def = "build/top/pnr/8_shift.def"
gds = "build/top/ptk_top.gds"

# The kit's extra rules take over an hour on a die of this size; a release run leaves
# them out as well
[decks]
extra_rules = false

# AREA
# Goal of the area recovery; the locked die-area goal stays as the upper bound
[[goal]]
figure = "die_area_um2"           # 90% of release 1.4's 11,414,915 um2, at 5:1
max = 10270000

# HARDENED LANE
# Views of the routed lane, each mode's and corner's Liberty written in a session of its own
[[macro]]
name = "ptk_lane"
lef = "build/top/lane_views/ptk_lane.lef"
gds = "build/lane/ptk_lane.gds"

[macro.lib]
slow_1p08V_125C = "build/top/lane_views/ptk_lane_slow.lib"
typ_1p20V_25C = "build/top/lane_views/ptk_lane_typ.lib"
fast_1p32V_m40C = "build/top/lane_views/ptk_lane_fast.lib"
shift_slow_1p08V_125C = "build/top/lane_views/ptk_lane_shift_slow.lib"
shift_typ_1p20V_25C = "build/top/lane_views/ptk_lane_shift_typ.lib"
shift_fast_1p32V_m40C = "build/top/lane_views/ptk_lane_shift_fast.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched by location after the first placement; the lanes' chains pass through"

# CROSSINGS
# Two-flop synchronizers of single signals and Gray-coded pointers
[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_fifo.rd_gray", "g_channel[*].u_fifo.wr_gray", "u_bank_control.swap_request", "u_lane*.lane_ready", "u_ring_handshake.acknowledge", "u_ring_node.request", "u_sample_input.swap_acknowledge"]
reason = "Gray-coded FIFO pointers, and level handshakes that change once per transfer: bank swap request and acknowledge, lane ready, ring request and acknowledge"

# Words held stable while a synchronized level or pointer says they are valid
[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_fifo.g_entry[*].entry"]
reason = "FIFO words, read only once the Gray write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "the ring request's address, data and command, held from before the request level rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_handshake.response_data", "u_ring_handshake.response_error", "u_ring_handshake.response_busy"]
reason = "the response, held from before the acknowledge rises until the request falls"

# Resets, released through two-flop synchronizers in each domain they reach
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts at once at its synchronizers and is released through them in every domain it reaches; no register outside a reset takes, in its own clock, an input that the assertion changes between edges, because the units in front of such registers take the reset retimed through two plain flops, so that it asserts on an edge of their clock (checked on the synthesized top by make check-reset-assertion)"

# COVERAGE
[[coverage.exclude]]
module = "ptk_fixed_to_float"
text = ["exponent >= 10'sd128"]
reason = "the widest value converted, a noise mantissa of 2047 at exponent 31, gives an exponent of at most 106, so no input saturates the conversion"

[[coverage.exclude]]
module = "ptk_ring_handshake"
text = ["default: state <= IDLE"]
reason = "the state register takes only its three named codes from reset on, and no input leads to the fourth"

# RING BENCHES
# Frames for this node with one to four idle cycles between them, each response judged at the
# ring ports
[[extra_bench]]
top = "ptk_ring_spacing_tb"
files = ["tb/ptk_ring_spacing_tb.sv"]

# A core reset pulse stepped over the first microsecond after the frame of a settings write, a
# SCALE write and a settings read, each access judged by the rule for the error bit
[[extra_bench]]
top = "ptk_settings_reset_tb"
files = ["tb/ptk_settings_reset_tb.sv"]
plusargs = ["+access=settings_write", "+access=register_write", "+access=settings_read"]

# core_rst_n and ring_rst_n together, stepped over a settings write until after its answer
[[extra_bench]]
top = "ptk_ring_reset_tb"
files = ["tb/ptk_ring_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
