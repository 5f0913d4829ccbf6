# ============================================================================
# oxblood_fb.toml : sign-off configuration of the OXBLOOD-FB level
# ============================================================================

include = ["signoff/oxblood_fb.limits.toml", "signoff/feed_points.toml"]
design  = "design.json"
patience = 3

# ---------------------------------------------------------------- files
# layout names the layout stage judged; checks that need no GDS also run
# on an earlier stage with -D layout=placed.
[vars]
layout = "final"

[files]
synth = "build/oxblood_fb/synth.v"
def   = "build/oxblood_fb/$layout.def"
gds   = "build/oxblood_fb/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# The kit's model of this register file has single-port pins, unlike its
# LEF and Liberty, so the project's own two-port model stands in.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- allowed structure
[[allow]]
what   = "unread_input"
names  = ["fwd_desc[16]"]
reason = "the top bit of the descriptor's queue field: with four queues per port the queue number is taken modulo 4, as the interface datasheet states"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "reset inputs from the chip, sampled by synchronizers for assertion and release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.event_request", "u_apb_regs.event_acknowledge",
          "u_apb_regs.u_port.acknowledge", "u_apb_regs.u_port.reset_flag",
          "u_apb_regs.request", "u_apb_regs.reset_ack"]
gated_by = ["u_clock_reset.rst_core", "u_clock_reset.rst_buf", "u_clock_reset.rst_port", "u_clock_reset.rst_apb"]
reason = "event and handshake request and acknowledge levels between clk_apb and the core group, each into a two-flop synchronizer that its domain's synchronous reset clears"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.u_apb_reset_sync.sync_stage2"]
reason = "the synchronized APB reset, sampled in the core group by synchronizers so that the configuration shadows clear only when both groups are in reset and events during an APB reset are dropped"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_*", "u_apb_regs.port_control", "u_apb_regs.release_advance",
          "u_apb_regs.hold_advance", "u_apb_regs.frag_size", "u_apb_regs.express_queues"]
reason = "request fields and the configuration snapshot are held on clk_apb while the request level crosses, and are captured in the core group only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_port.response"]
reason = "the response word is held in the core group while the acknowledge level crosses, and is read on clk_apb only after the synchronized acknowledge"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after placement and stitched again by clock leaf after the clock tree"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload,seed=1"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "oxb_qm_slot"
text   = ["default: begin"]
reason = "state is loaded only by reset and from state_next, which takes the five named codes, so the three other codes of its three bits never occur"

# ---------------------------------------------------------------- repairs of release 1.3
# Each patch puts back the code of release 1.1 that a repair replaced, and
# the bench run that holds the repair's case must then fail.
[[fault]]
name  = "discards_of_release_1_1"
patch = "tests/cases/release11_discards.patch"
fails = "bench:run/test=errors,seed=1"

[[fault]]
name  = "gate_window_of_release_1_1"
patch = "tests/cases/release11_gate_window.patch"
fails = "bench:run/test=config_change,seed=1"

[[fault]]
name  = "reset_answers_of_release_1_1"
patch = "tests/cases/release11_reset_answers.patch"
fails = "bench:run/test=reset_core,seed=1"

[[fault]]
name  = "event_settle_of_release_1_1"
patch = "tests/cases/release11_reset_answers.patch"
fails = "bench:run/test=reset_apb,seed=1"

[[fault]]
name  = "express_choice_of_release_1_1"
patch = "tests/cases/release11_transmit.patch"
fails = "bench:run/test=preemption,seed=1"

[[fault]]
name  = "line_rate_of_release_1_1"
patch = "tests/cases/release11_transmit.patch"
fails = "bench:run/test=random_ready,seed=1"

# ---------------------------------------------------------------- repairs of release 1.4
# Each patch puts back the code of release 1.3 that a repair replaced.
[[fault]]
name  = "frame_choice_of_release_1_3"
patch = "tests/cases/release13_line_rate.patch"
fails = "bench:run/test=random_ready,seed=1"

[[fault]]
name  = "start_margin_of_release_1_3"
patch = "tests/cases/release13_start_margin.patch"
fails = "bench:run/test=gates,seed=1"

# ---------------------------------------------------------------- repairs of release 1.5
# The patch puts back the transmit start of release 1.4.
[[fault]]
name  = "first_beat_of_release_1_4"
patch = "tests/cases/release14_first_beat.patch"
fails = "bench:run/test=gates,seed=1"

# ---------------------------------------------------------------- hand-off views
# The views that chip integration reads without the tools are committed as
# generated files, and must equal the ones that make views has just built.
[[rebuilt]]
committed = "views/oxblood_fb.lef"
built     = "build/oxblood_fb/views/oxblood_fb.lef"

[[rebuilt]]
committed = "views/oxblood_fb_*.lib"
built     = "build/oxblood_fb/views/oxblood_fb_*.lib"

[[rebuilt]]
committed = "views/oxblood_fb.sdc"
built     = "build/oxblood_fb/views/oxblood_fb.sdc"

[[rebuilt]]
committed = "views/oxblood_fb_crossings_*.rpt"
built     = "build/oxblood_fb/views/oxblood_fb_crossings_*.rpt"
