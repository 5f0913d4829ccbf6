# ============================================================================
# oxblood_fb_eco1.toml : sign-off configuration of release 1.1 (ECO 1)
# ============================================================================

include = ["signoff/oxblood_fb.limits.toml", "signoff/feed_points.toml", "signoff/oxblood_fb_eco1_frozen.toml"]
design  = "build/oxblood_fb_eco1/src/design.json"
patience = 3

# ---------------------------------------------------------------- files
# The patched sources, their netlist and the layout come from make eco-gds.
[files]
synth = "build/oxblood_fb_eco1/synth.v"
def   = "build/oxblood_fb_eco1/final.def"
gds   = "build/oxblood_fb_eco1/final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after placement; the ECO's registers join the chains in the ECO stage"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload,seed=1"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "oxb_qm_slot"
text   = ["default: begin"]
reason = "state is loaded only by reset and from state_next, which takes the five named codes, so the three other codes of its three bits never occur"

# ---------------------------------------------------------------- ECO size
# From the ECO plan (reports/eco1_plan.rpt and the ECO stage's log): the
# netlist edits add 1,781 cells (72 of them registers) and remove 1,170,
# and the stage routes 3,968 nets again (the nets whose pins change, and
# the 632 nets of 1.0 that used the tracks now closed beside the clk_core
# trunk). Cells added allow a quarter more for the repair rounds' buffers.
# The router also rips up and reroutes neighbours of the nets it routes: a
# trial of an earlier plan rerouted 6,092 nets for 3,321 touched, so the
# bound is twice the nets that the stage routes. No cell of 1.0 may move.
[[goal]]
figure = "cells_added"
max    = 2230

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 7940

# ---------------------------------------------------------------- defects of 1.0
# Each bench case of the two defects fails on the 1.0 RTL: the pairing case
# ends the errors run, and the interrupt case ends the apb run.
[[fault]]
name  = "pairing_of_release_1_0"
build = "make eco-source && cp rtl/oxb_qm_pairing.sv rtl/oxb_queue_manager.sv build/oxblood_fb_eco1/src/rtl/"
fails = "bench:run/test=errors,seed=1"

[[fault]]
name  = "interrupts_of_release_1_0"
build = "make eco-source && cp rtl/oxb_apb_regs.sv build/oxblood_fb_eco1/src/rtl/"
fails = "bench:run/test=apb,seed=1"

# ---------------------------------------------------------------- hand-off views
[[rebuilt]]
committed = "views/oxblood_fb_eco1/oxblood_fb.lef"
built     = "build/oxblood_fb_eco1/views/oxblood_fb.lef"

[[rebuilt]]
committed = "views/oxblood_fb_eco1/oxblood_fb_*.lib"
built     = "build/oxblood_fb_eco1/views/oxblood_fb_*.lib"

[[rebuilt]]
committed = "views/oxblood_fb_eco1/oxblood_fb.sdc"
built     = "build/oxblood_fb_eco1/views/oxblood_fb.sdc"

[[rebuilt]]
committed = "views/oxblood_fb_eco1/oxblood_fb_crossings_*.rpt"
built     = "build/oxblood_fb_eco1/views/oxblood_fb_crossings_*.rpt"
