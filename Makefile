# ============================================================================
# Makefile : OXBLOOD-FB build from RTL to GDS and sign-off
# ============================================================================

DESIGN         := oxblood_fb
THREADS        ?= 8
SIGNOFF_JOBS   ?= 2
SIGNOFF_FLAGS  ?=
BUILD_DIR      ?= build/$(DESIGN)
LOG_DIR         = $(BUILD_DIR)/logs
STAMP_DIR       = $(BUILD_DIR)/stamps
REPORT_DIR      = $(BUILD_DIR)/reports
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR ?= /opt/signoff

RTL_FILES      ?= rtl/oxb_pkg.sv $(filter-out rtl/oxb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC       ?= constraints/func.sdc
SDC_SHIFT      ?= constraints/shift.sdc
SYNTH_NETLIST  ?= $(BUILD_DIR)/synth.v
SYNTH_STAGES   ?= $(BUILD_DIR)/synth_stages
NETLIST        ?= $(SYNTH_NETLIST)

PICTURE        ?= runs/layout.png
PICTURE_WIDTH  ?= 800
PICTURE_RUN     = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
PICTURE_SHRINK  = convert

include tools/flow.mk

FLOW_DIR       := flow
FLOW_LIBRARIES := flow/libraries.tcl
FLOW_SETTINGS  := flow/settings.tcl flow/rel12/settings.tcl
FLOW_PINS      := views/oxblood_fb_eco1/oxblood_fb.lef
FLOW_COMMON    := $(FLOW_SETTINGS) $(FLOW_LIBRARIES) $(FLOW_PINS)
FLOW_LATE      := $(FLOW_COMMON) flow/late.tcl flow/rel12/late.tcl flow/rel12/chains.tcl

# Stage scripts. The stages that release 1.2 changed, and that the layout
# now runs, stand in flow/rel12 beside those of 1.0 that they replace.
FLOW_FLOORPLAN ?= flow/rel12/floorplan.tcl
FLOW_GRID      ?= flow/grid.tcl
FLOW_SCAN      ?= flow/scan.tcl
FLOW_GLOBAL    ?= flow/global.tcl
FLOW_STITCH    ?= flow/stitch.tcl
FLOW_PLACE     ?= flow/place.tcl
FLOW_CTS       ?= flow/rel12/cts.tcl
FLOW_SHIFT     ?= flow/rel12/shift.tcl
FLOW_GROUTE    ?= flow/rel12/groute.tcl
FLOW_DROUTE    ?= flow/droute.tcl
FLOW_ECO       ?= flow/rel12/eco.tcl
FLOW_ECO_SHIFT ?= flow/rel12/eco_shift.tcl
FLOW_FINAL     ?= flow/final.tcl

export DESIGN THREADS BUILD_DIR PLATFORM_DIR SDC_HELPER_DIR RTL_FILES SDC_FUNC SDC_SHIFT
export SYNTH_NETLIST SYNTH_STAGES NETLIST FLOW_DIR

.DELETE_ON_ERROR:
.PHONY: all synth floorplan grid scan global stitch place cts shift groute droute eco eco_shift final gds picture \
        check-floorplan check-function early ci equiv model signoff clean FORCE

.DEFAULT_GOAL := all

all: gds

synth:     $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/floorplan.odb
grid:      $(BUILD_DIR)/grid.odb
scan:      $(BUILD_DIR)/scan.odb
global:    $(BUILD_DIR)/global.odb
stitch:    $(BUILD_DIR)/stitched.odb
place:     $(BUILD_DIR)/placed.odb
cts:       $(BUILD_DIR)/cts.odb
shift:     $(BUILD_DIR)/shift.odb
groute:    $(BUILD_DIR)/groute.odb
droute:    $(BUILD_DIR)/routed.odb
eco:       $(BUILD_DIR)/eco.odb
eco_shift: $(BUILD_DIR)/eco_shift.odb
final:     $(BUILD_DIR)/final.odb
gds:       $(BUILD_DIR)/final.gds
picture:   $(PICTURE)

# ---------------------------------------------------------------- content stamps
# A stamp holds the md5 sums of a stage's inputs and its tool version, and
# is rewritten only when they change, so a stage reruns on new content and
# never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^) && echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# A stage's log keeps the whole run, and a failure shows its last errors.
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "== $(1)"
	@$(2) > $(LOG_DIR)/$(1).log 2>&1 || { \
	  grep -E 'ERROR|Error|FLOW-FAIL' $(LOG_DIR)/$(1).log | tail -n 20; \
	  echo "$(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }
endef

# ---------------------------------------------------------------- synthesis
$(STAMP_DIR)/synth.md5: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_INPUTS) $(FLOW_LIBRARIES) FORCE
	$(call stamp,$(SYNTH_VERSION) $(RTL_FILES))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.md5
	$(call run_stage,synth,$(SYNTH_RUN))
	python3 scripts/unit_cells.py $@ > $(REPORT_DIR)/cells_synth.rpt
	@cat $(REPORT_DIR)/cells_synth.rpt

# ---------------------------------------------------------------- floorplan
$(STAMP_DIR)/floorplan.md5: $(NETLIST) $(SDC_FUNC) $(FLOW_COMMON) $(FLOW_FLOORPLAN) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.md5
	$(call run_stage,floorplan,$(LAYOUT_RUN) $(FLOW_FLOORPLAN))

# ---------------------------------------------------------------- power grid
$(STAMP_DIR)/grid.md5: $(BUILD_DIR)/floorplan.odb $(FLOW_COMMON) $(FLOW_GRID) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/grid.odb: $(STAMP_DIR)/grid.md5
	$(call run_stage,grid,$(LAYOUT_RUN) $(FLOW_GRID))

# ---------------------------------------------------------------- scan flops
$(STAMP_DIR)/scan.md5: $(BUILD_DIR)/grid.odb $(FLOW_COMMON) $(FLOW_SCAN) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/scan.odb $(BUILD_DIR)/scan.def &: $(STAMP_DIR)/scan.md5
	$(call run_stage,scan,$(LAYOUT_RUN) $(FLOW_SCAN))

# ---------------------------------------------------------------- global placement
$(STAMP_DIR)/global.md5: $(BUILD_DIR)/scan.odb $(SDC_FUNC) $(FLOW_COMMON) $(FLOW_GLOBAL) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/global.odb: $(STAMP_DIR)/global.md5
	$(call run_stage,global,$(LAYOUT_RUN) $(FLOW_GLOBAL))

# ---------------------------------------------------------------- scan chains
$(STAMP_DIR)/stitch.md5: $(BUILD_DIR)/global.odb $(FLOW_COMMON) $(FLOW_STITCH) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/stitched.odb: $(STAMP_DIR)/stitch.md5
	$(call run_stage,stitch,$(LAYOUT_RUN) $(FLOW_STITCH))
	@cat $(REPORT_DIR)/scan_chains.rpt

# ---------------------------------------------------------------- placement
$(STAMP_DIR)/place.md5: $(BUILD_DIR)/stitched.odb $(SDC_FUNC) $(FLOW_COMMON) $(FLOW_PLACE) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/placed.odb $(BUILD_DIR)/placed.def $(BUILD_DIR)/placed.v &: $(STAMP_DIR)/place.md5
	$(call run_stage,place,$(LAYOUT_RUN) $(FLOW_PLACE))
	python3 scripts/unit_cells.py $(NETLIST) $(BUILD_DIR)/placed.def > $(REPORT_DIR)/cells.rpt
	@cat $(REPORT_DIR)/cells.rpt $(REPORT_DIR)/place_summary.rpt

# ---------------------------------------------------------------- clock tree
$(STAMP_DIR)/cts.md5: $(BUILD_DIR)/placed.odb $(SDC_FUNC) $(FLOW_LATE) $(FLOW_CTS) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/cts.odb: $(STAMP_DIR)/cts.md5
	$(call run_stage,cts,$(LAYOUT_RUN) $(FLOW_CTS))
	@cat $(REPORT_DIR)/cts_summary.rpt

# ---------------------------------------------------------------- shift hold
$(STAMP_DIR)/shift.md5: $(BUILD_DIR)/cts.odb $(SDC_SHIFT) $(FLOW_LATE) $(FLOW_SHIFT) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/shift.odb: $(STAMP_DIR)/shift.md5
	$(call run_stage,shift,$(LAYOUT_RUN) $(FLOW_SHIFT))
	@cat $(REPORT_DIR)/shift_summary.rpt

# ---------------------------------------------------------------- global routing
$(STAMP_DIR)/groute.md5: $(BUILD_DIR)/shift.odb $(SDC_FUNC) $(FLOW_LATE) $(FLOW_GROUTE) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/groute.odb: $(STAMP_DIR)/groute.md5
	$(call run_stage,groute,$(LAYOUT_RUN) $(FLOW_GROUTE))
	@cat $(REPORT_DIR)/groute_summary.rpt

# ---------------------------------------------------------------- detailed routing
$(STAMP_DIR)/droute.md5: $(BUILD_DIR)/groute.odb $(FLOW_LATE) $(FLOW_DROUTE) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/routed.odb: $(STAMP_DIR)/droute.md5
	$(call run_stage,droute,$(LAYOUT_RUN) $(FLOW_DROUTE))

# ---------------------------------------------------------------- routed repair
$(STAMP_DIR)/eco.md5: $(BUILD_DIR)/routed.odb $(SDC_FUNC) $(FLOW_LATE) $(FLOW_ECO) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/eco.odb: $(STAMP_DIR)/eco.md5
	$(call run_stage,eco,$(LAYOUT_RUN) $(FLOW_ECO))
	@cat $(REPORT_DIR)/eco_summary.rpt

# ---------------------------------------------------------------- routed shift hold
$(STAMP_DIR)/eco_shift.md5: $(BUILD_DIR)/eco.odb $(SDC_SHIFT) $(FLOW_LATE) $(FLOW_ECO_SHIFT) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/eco_shift.odb: $(STAMP_DIR)/eco_shift.md5
	$(call run_stage,eco_shift,$(LAYOUT_RUN) $(FLOW_ECO_SHIFT))
	@cat $(REPORT_DIR)/eco_shift_summary.rpt

# ---------------------------------------------------------------- fill and views
$(STAMP_DIR)/final.md5: $(BUILD_DIR)/eco_shift.odb $(SDC_FUNC) $(FLOW_LATE) $(FLOW_FINAL) FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: $(STAMP_DIR)/final.md5
	$(call run_stage,final,$(LAYOUT_RUN) $(FLOW_FINAL))
	@cat $(REPORT_DIR)/final_summary.rpt

# ---------------------------------------------------------------- GDS
# The fakeram macros have abstracts only, so their cells stay empty.
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_RUN   = klayout -zz -r flow/gds.py

$(STAMP_DIR)/gds.md5: $(BUILD_DIR)/final.def flow/gds.py FORCE
	$(call stamp,$(GDS_CELLS))

$(BUILD_DIR)/final.gds: $(STAMP_DIR)/gds.md5
	$(call run_stage,gds,GDS_DEF=$(BUILD_DIR)/final.def GDS_OUT=$@ \
	  GDS_LEFS="$(TECH_LEF) $(CELL_LEFS)" GDS_CELLS="$(GDS_CELLS)" GDS_ALLOW_EMPTY='fake*' $(GDS_RUN))

# ---------------------------------------------------------------- picture
$(STAMP_DIR)/picture.md5: $(BUILD_DIR)/final.def $(FLOW_COMMON) flow/picture.tcl FORCE
	$(call stamp,$(PICTURE_WIDTH))

$(PICTURE): $(STAMP_DIR)/picture.md5
	$(call run_stage,picture,PICTURE_DEF=$(BUILD_DIR)/final.def \
	  PICTURE_FILE=$(BUILD_DIR)/layout_full.png $(PICTURE_RUN) flow/picture.tcl)
	@mkdir -p $(@D)
	$(PICTURE_SHRINK) $(BUILD_DIR)/layout_full.png -resize $(PICTURE_WIDTH)x $@

# ---------------------------------------------------------------- checks
# The layout check reads wire widths and vias from the technology LEF, so
# CHECK_ARGS now names it first. The check targets build nothing: a missing
# DEF stops the check with an error instead of starting the flow.
TECH_LEF    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS   = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64, \
                $(PLATFORM_DIR)/lef/$(macro).lef)
CHECK_ARGS  = --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS)) --settings flow/settings.tcl
LAYOUT_CASE = tests/cases/layout_case.def

.PHONY: check-floorplan check-layout check-layout-faults

# A starting utilization miss passes only while signoff/pending lists it
# with its figure. Rows moved off the core make a miss that no list
# holds, and it must fail.
check-floorplan:
	python3 scripts/check_floorplan.py $(BUILD_DIR)/scan.def --floorplan --pending signoff/pending $(CHECK_ARGS)
	python3 scripts/test_check_floorplan.py $(BUILD_DIR)/scan.def tests/cases/floorplan_start_faults.tsv \
	  --floorplan --pending signoff/pending $(CHECK_ARGS)
	python3 scripts/check_floorplan.py $(BUILD_DIR)/placed.def $(CHECK_ARGS)
	python3 scripts/test_check_floorplan.py $(BUILD_DIR)/placed.def tests/cases/floorplan_faults.tsv $(CHECK_ARGS)

check-layout-faults:
	python3 tests/cases/make_layout_case.py | cmp -s - $(LAYOUT_CASE) || \
	  { echo "$(LAYOUT_CASE) is not what tests/cases/make_layout_case.py writes"; exit 1; }
	python3 scripts/test_check_floorplan.py $(LAYOUT_CASE) tests/cases/layout_faults.tsv --routed $(CHECK_ARGS)

check-layout: check-layout-faults
	python3 scripts/check_floorplan.py $(BUILD_DIR)/final.def --routed $(CHECK_ARGS)

# ---------------------------------------------------------------- pictures
PICTURE_DIR  ?= $(BUILD_DIR)/pictures
PICTURE_LEFS  = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))
FAULT_DIR     = $(PICTURE_DIR)/faults

.PHONY: unit-picture congestion-map picture-faults

unit-picture:
	python3 scripts/unit_picture.py $(BUILD_DIR)/placed.def --netlist $(SYNTH_NETLIST) \
	  $(PICTURE_LEFS) --out $(PICTURE_DIR)

congestion-map:
	python3 scripts/congestion_map.py $(REPORT_DIR)/congestion.rpt $(REPORT_DIR)/congestion_repair.rpt \
	  $(REPORT_DIR)/congestion_final.rpt \
	  --def $(BUILD_DIR)/placed.def --layers $(LOG_DIR)/groute.log --netlist $(SYNTH_NETLIST) \
	  $(PICTURE_LEFS) --out $(PICTURE_DIR)

# The small cases must draw, and each bad case must stop its script at the bad line.
picture-faults:
	python3 scripts/unit_picture.py tests/cases/unit_picture_small.def \
	  --netlist tests/cases/unit_picture_small.v $(PICTURE_LEFS) --out $(FAULT_DIR)
	python3 scripts/congestion_map.py tests/cases/congestion_small.rpt --def tests/cases/unit_picture_small.def \
	  --netlist tests/cases/unit_picture_small.v $(PICTURE_LEFS) --out $(FAULT_DIR)
	@out=$$(python3 scripts/unit_picture.py tests/cases/unit_picture_bad_component.def \
	  --netlist tests/cases/unit_picture_small.v $(PICTURE_LEFS) --out $(FAULT_DIR)); status=$$?; echo "$$out"; \
	  test $$status -eq 2 && echo "$$out" | grep -q 'unit_picture_bad_component.def line 12:' || \
	  { echo "FAIL: unit_picture_bad_component.def was not refused at line 12 (exit $$status)"; exit 1; }
	@out=$$(python3 scripts/congestion_map.py tests/cases/congestion_bad_line.rpt \
	  --def tests/cases/unit_picture_small.def $(PICTURE_LEFS) --out $(FAULT_DIR)); status=$$?; echo "$$out"; \
	  test $$status -eq 2 && echo "$$out" | grep -q 'congestion_bad_line.rpt line 7:' || \
	  { echo "FAIL: congestion_bad_line.rpt was not refused at line 7 (exit $$status)"; exit 1; }
	python3 scripts/unit_picture.py tests/cases/unit_picture_small.def --netlist tests/cases/unit_picture_small.v \
	  --highlight tests/cases/unit_picture_highlight.txt $(PICTURE_LEFS) --out $(FAULT_DIR)
	@out=$$(python3 scripts/unit_picture.py tests/cases/unit_picture_small.def \
	  --netlist tests/cases/unit_picture_small.v --highlight tests/cases/unit_picture_highlight_bad.txt \
	  $(PICTURE_LEFS) --out $(FAULT_DIR)); status=$$?; echo "$$out"; \
	  test $$status -eq 2 && echo "$$out" | grep -q 'unit_picture_highlight_bad.txt line 2:' || \
	  { echo "FAIL: unit_picture_highlight_bad.txt was not refused at line 2 (exit $$status)"; exit 1; }
	@echo "PICTURE FAULTS PASS: three small cases drawn, three bad cases refused"

# ---------------------------------------------------------------- hold buffer causes
# Each stage's hold buffers are found against the stage's input database and
# classed in the stage's own mode. HOLD_BEFORE, HOLD_AFTER, HOLD_SDC and
# HOLD_REPORT may be set on the command line for another build.
.PHONY: hold-causes hold-causes-cts hold-causes-shift hold-causes-groute hold-causes-eco hold-causes-eco-shift

hold-causes: hold-causes-cts hold-causes-shift hold-causes-groute hold-causes-eco hold-causes-eco-shift

hold-causes-cts: $(BUILD_DIR)/placed.odb $(BUILD_DIR)/cts.odb
	$(call run_stage,hold_causes_cts,HOLD_BEFORE=$(BUILD_DIR)/placed.odb HOLD_AFTER=$(BUILD_DIR)/cts.odb \
	  HOLD_SDC=$(SDC_FUNC) HOLD_REPORT=$(REPORT_DIR)/hold_causes_cts.rpt $(LAYOUT_RUN) flow/hold_causes.tcl)
	@awk '/^class/ {f = 1} f; /^total/ {exit}' $(REPORT_DIR)/hold_causes_cts.rpt

hold-causes-shift: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/shift.odb
	$(call run_stage,hold_causes_shift,HOLD_BEFORE=$(BUILD_DIR)/cts.odb HOLD_AFTER=$(BUILD_DIR)/shift.odb \
	  HOLD_SDC=$(SDC_SHIFT) HOLD_REPORT=$(REPORT_DIR)/hold_causes_shift.rpt $(LAYOUT_RUN) flow/hold_causes.tcl)
	@awk '/^class/ {f = 1} f; /^total/ {exit}' $(REPORT_DIR)/hold_causes_shift.rpt

hold-causes-groute: $(BUILD_DIR)/shift.odb $(BUILD_DIR)/groute.odb
	$(call run_stage,hold_causes_groute,HOLD_BEFORE=$(BUILD_DIR)/shift.odb HOLD_AFTER=$(BUILD_DIR)/groute.odb \
	  HOLD_SDC=$(SDC_FUNC) HOLD_REPORT=$(REPORT_DIR)/hold_causes_groute.rpt $(LAYOUT_RUN) flow/hold_causes.tcl)
	@awk '/^class/ {f = 1} f; /^total/ {exit}' $(REPORT_DIR)/hold_causes_groute.rpt

hold-causes-eco: $(BUILD_DIR)/routed.odb $(BUILD_DIR)/eco.odb
	$(call run_stage,hold_causes_eco,HOLD_BEFORE=$(BUILD_DIR)/routed.odb HOLD_AFTER=$(BUILD_DIR)/eco.odb \
	  HOLD_SDC=$(SDC_FUNC) HOLD_REPORT=$(REPORT_DIR)/hold_causes_eco.rpt $(LAYOUT_RUN) flow/hold_causes.tcl)
	@awk '/^class/ {f = 1} f; /^total/ {exit}' $(REPORT_DIR)/hold_causes_eco.rpt

hold-causes-eco-shift: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco_shift.odb
	$(call run_stage,hold_causes_eco_shift,HOLD_BEFORE=$(BUILD_DIR)/eco.odb HOLD_AFTER=$(BUILD_DIR)/eco_shift.odb \
	  HOLD_SDC=$(SDC_SHIFT) HOLD_REPORT=$(REPORT_DIR)/hold_causes_eco_shift.rpt $(LAYOUT_RUN) flow/hold_causes.tcl)
	@awk '/^class/ {f = 1} f; /^total/ {exit}' $(REPORT_DIR)/hold_causes_eco_shift.rpt

# ---------------------------------------------------------------- hand-off views
# LEF abstract, Liberty models at SS and FF, the hand-off SDC, the crossing
# path reports of the clock report at SS and FF, and copies of the netlist,
# SPEF and GDS, all from the routed database, which make builds first. One
# SPEF serves both corners, since the kit has one set of RC rules. Each
# corner's model comes from a session of its own. The hand-off SDC is its
# template with each corner's plain port delays, read from the layout,
# written in; the models and the check use that copy.
VIEWS_DIR        ?= $(BUILD_DIR)/views
VIEWS_LOGS        = $(VIEWS_DIR)/logs
HANDOFF_TEMPLATE  = constraints/oxblood_fb_handoff.sdc
HANDOFF_SDC       = $(VIEWS_DIR)/$(DESIGN).sdc
VIEWS_ENV         = VIEWS_DIR=$(VIEWS_DIR) HANDOFF_SDC=$(HANDOFF_SDC) \
                    VIEWS_DB=$(BUILD_DIR)/final.odb VIEWS_SPEF=$(BUILD_DIR)/final.spef
VIEWS_CORNERS     = ss ff
VIEWS_CHECK       = python3 scripts/check_views.py
VIEWS_ARGS        = --lef $(VIEWS_DIR)/$(DESIGN).lef --def $(BUILD_DIR)/final.def \
                    $(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).lib \
                      --flat $(corner)=$(VIEWS_DIR)/flat_$(corner).arcs)

# A view step keeps its log in VIEWS_LOGS and shows its last errors.
define view_step
	@mkdir -p $(VIEWS_LOGS)
	@echo "== $(1)"
	@$(VIEWS_ENV) $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { \
	  grep -E 'ERROR|Error|FLOW-FAIL' $(VIEWS_LOGS)/$(1).log | tail -n 20; \
	  echo "$(1) failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }
endef

# The per-corner targets are pattern rules, which make skips for phony
# targets, so only the plain names are phony.
.PHONY: views views-lef views-budgets handoff-sdc handoff-sdc-test check-views check-views-faults

views: $(BUILD_DIR)/final.gds views-lef $(addprefix views-lib-,$(VIEWS_CORNERS)) \
       $(addprefix clock-report-,$(VIEWS_CORNERS))
	$(foreach corner,$(VIEWS_CORNERS),cp $(REPORT_DIR)/crossings_$(corner).rpt $(VIEWS_DIR)/$(DESIGN)_crossings_$(corner).rpt;)
	cp $(BUILD_DIR)/final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/final.spef $(VIEWS_DIR)/$(DESIGN).spef
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	@cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).insertion.rpt)

# The first line of a written view names the program that wrote it; the
# hand-off copies name the project's script instead.
views-lef: $(BUILD_DIR)/final.odb
	$(call view_step,views_lef,$(LAYOUT_RUN) flow/views_lef.tcl)
	sed -i '1s|^# generated-by: .*|# Written by flow/views_lef.tcl (make views) from the routed layout|' \
	  $(VIEWS_DIR)/$(DESIGN).lef

views-lib-%: $(BUILD_DIR)/final.odb handoff-sdc
	$(call view_step,views_lib_$*,CORNER=$* $(LAYOUT_RUN) flow/views_lib.tcl)
	sed -i '1s|^/\* generated-by: .* \*/|/* Written by flow/views_lib.tcl (make views) from the routed layout */|' \
	  $(VIEWS_DIR)/$(DESIGN)_$*.lib

# The plain port delays of each corner, with probe slacks against func.sdc's
# helper, read with the template's clocks and boundary.
views-budgets: $(addprefix views-budgets-,$(VIEWS_CORNERS))

views-budgets-%: $(BUILD_DIR)/final.odb
	$(call view_step,views_budgets_$*,CORNER=$* HANDOFF_SDC=$(HANDOFF_TEMPLATE) $(LAYOUT_RUN) flow/views_budgets.tcl)
	@sed -n '/Plain delays/,$$p' $(VIEWS_DIR)/budgets_$*.rpt

handoff-sdc: views-budgets
	python3 scripts/handoff_sdc.py $(HANDOFF_TEMPLATE) $(VIEWS_DIR)/budgets_ss.sdc $(VIEWS_DIR)/budgets_ff.sdc \
	  --out $(HANDOFF_SDC)

# A delay line that does not parse must stop the hand-off SDC.
handoff-sdc-test:
	$(call expect_failure,handoff_bad_delay,python3 scripts/handoff_sdc.py $(HANDOFF_TEMPLATE) \
	  tests/cases/handoff_bad_delay.sdc tests/cases/handoff_bad_delay.sdc --out $(CASE_LOG)/handoff.sdc,\
	  handoff_bad_delay.sdc line 2: not a plain port delay)

# ---------------------------------------------------------------- view checks
views-flat-%: handoff-sdc
	$(call view_step,views_flat_$*,CORNER=$* $(LAYOUT_RUN) flow/views_flat.tcl)

check-views: $(addprefix views-flat-,$(VIEWS_CORNERS))
	$(VIEWS_CHECK) check $(VIEWS_ARGS)

# Each case of tests/cases/views_faults.tsv damages one view in a copy, and
# the check must fail on it with the case's message.
check-views-faults: $(addprefix views-flat-,$(VIEWS_CORNERS))
	$(VIEWS_CHECK) faults tests/cases/views_faults.tsv $(VIEWS_ARGS) --work $(VIEWS_DIR)/faults

# ---------------------------------------------------------------- project checks on the layout
# layout-checks runs the project's own checks on the routed layout, after
# the views that the view check reads. check-pins holds the abstract's pins
# and outline to those of release 1.1, whose place in the chip the layout
# keeps.
PINS_REFERENCE = views/oxblood_fb_eco1/$(DESIGN).lef
PINS_CHECK     = python3 scripts/check_pins.py

.PHONY: layout-checks check-pins check-pins-faults

layout-checks: views
	$(MAKE) --no-print-directory check-layout scan-flush xcheck equiv-final check-views hold-causes check-pins

check-pins: check-pins-faults
	$(PINS_CHECK) $(PINS_REFERENCE) $(VIEWS_DIR)/$(DESIGN).lef

check-pins-faults:
	@mkdir -p $(CASE_LOG)
	$(PINS_CHECK) damage $(PINS_REFERENCE) --move 'apb_prdata[3]' -o $(CASE_LOG)/pins_moved.lef
	$(PINS_CHECK) damage $(PINS_REFERENCE) --size -o $(CASE_LOG)/pins_outline.lef
	$(call expect_failure,pins_moved,$(PINS_CHECK) $(PINS_REFERENCE) $(CASE_LOG)/pins_moved.lef,\
	  pin apb_prdata\[3\]: shape differs)
	$(call expect_failure,pins_outline,$(PINS_CHECK) $(PINS_REFERENCE) $(CASE_LOG)/pins_outline.lef,\
	  SIZE differs)

# ---------------------------------------------------------------- sign-off and integration
CI_DIR = build/ci

check-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j $(THREADS)

# The layout and its hand-off views are built first, since sign-off
# compares the committed views with them, and the project's own checks
# then run on the layout. SIGNOFF_FLAGS takes, for example, --release or
# --record. One sign-off run takes up to 39 GB.
.PHONY: signoff-release

signoff: signoff-release layout-checks

signoff-release: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def $(SYNTH_NETLIST) views
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

early: $(BUILD_DIR)/placed.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(CI_DIR)/early -j $(THREADS)

# The steps of a phase run side by side. Steps after the placement take its
# files as they stand, so parallel makes never rebuild them. The function
# step, mostly mutants, needs no layout and runs beside both phases.
CI_KEEP = $(addprefix -o $(BUILD_DIR)/,placed.odb placed.def placed.v scan.def)

ci:
	CI_MAKE_FLAGS="$(CI_KEEP)" scripts/ci.sh \
	  +function=check-function place=place xcheck=xcheck xcheck-faults=xcheck-test \
	  feed-faults=check-feed-points layout-faults=check-layout-faults scan-faults=scan-flush-test \
	  handoff-faults=handoff-sdc-test picture-faults=picture-faults breakdown-faults=check-breakdown \
	  pins-faults=check-pins-faults -- \
	  floorplan=check-floorplan@place scan-flush=scan-flush@place equiv=equiv@place early=early@place

# ---------------------------------------------------------------- simulation checks
.PHONY: xcheck xcheck-test scan-flush scan-flush-test scan-flush-cut

SRAM_MODELS   = $(sort $(wildcard tb/macros/fake*.v))
CASE_LOG      = $(BUILD_DIR)/cases

# A bad input passes its test only when the check fails with every message
# given after the command (up to two).
define expect_failure
	@mkdir -p $(CASE_LOG)
	@$(2) > $(CASE_LOG)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(1): passed, see $(CASE_LOG)/$(1).log"; exit 1; fi; \
	  for message in '$(strip $(3))' $(if $(strip $(4)),'$(strip $(4))'); do \
	    grep -q "$$message" $(CASE_LOG)/$(1).log || \
	      { echo "$(1): exit $$status without '$$message', see $(CASE_LOG)/$(1).log"; exit 1; }; \
	  done; \
	  echo "$(1): failed as expected ($(strip $(3))$(if $(strip $(4)),; $(strip $(4))))"
endef

# ---------------------------------------------------------------- four-state reset check
# The whole block starts unknown, as at power-up.
XCHECK_DIR     = $(BUILD_DIR)/xcheck
XCHECK_FILES   = $(RTL_FILES) tb/macros/AO22x2_ASAP7_75t_R.v tb/macros/ICGx1_ASAP7_75t_R.v \
                 $(SRAM_MODELS) tb/oxb_xcheck_tb.sv
XCHECK_RUN     = $(SIM_RUN) $(SIM_TOP) oxb_xcheck_tb

xcheck: $(XCHECK_FILES)
	@mkdir -p $(XCHECK_DIR)
	@$(XCHECK_RUN) $(XCHECK_FILES) > $(XCHECK_DIR)/cold.log 2>&1 && grep -q 'XCHECK PASS' $(XCHECK_DIR)/cold.log || \
	  { grep -m 2 -E '^ERROR|XCHECK FAIL' $(XCHECK_DIR)/cold.log; echo "xcheck failed, see $(XCHECK_DIR)/cold.log"; exit 1; }
	@grep -h FIGURE $(XCHECK_DIR)/cold.log
	@echo "xcheck: no control output unknown after reset"

XCHECK_PATCHED = $(shell realpath -m $(CASE_LOG))/oxb_fwd_input.sv

xcheck-test: $(XCHECK_FILES) tests/cases/xcheck_fwd_input_no_reset.patch tests/cases/xcheck_phase_sync_low.f
	@mkdir -p $(CASE_LOG)
	patch -s -o $(XCHECK_PATCHED) rtl/oxb_fwd_input.sv tests/cases/xcheck_fwd_input_no_reset.patch
	$(call expect_failure,xcheck_fwd_input_no_reset,\
	  $(XCHECK_RUN) $(subst rtl/oxb_fwd_input.sv,$(XCHECK_PATCHED),$(XCHECK_FILES)),\
	  unknown control outputs: fwd_ready)
	$(call expect_failure,xcheck_phase_sync_low,\
	  $(XCHECK_RUN) $(XCHECK_FILES) -f tests/cases/xcheck_phase_sync_low.f,\
	  core group still in reset)

# ---------------------------------------------------------------- scan flush
# The netlist is read where it lies and not built from here, because its
# rule would rerun the layout.
SCAN_NETLIST  ?= $(firstword $(wildcard $(BUILD_DIR)/final.v) $(BUILD_DIR)/placed.v)
SCAN_DIR       = $(BUILD_DIR)/scan_flush
SCAN_CASE      = tests/cases/scan_flush_small.v
SCAN_CUT       = 3:2000
SCAN_FLUSH     = python3 scripts/scan_flush.py
SCAN_ARGS      = --sim "$(SIM_GATE_RUN) $(SIM_TOP) oxb_scan_flush_tb" --cells $(PLATFORM_DIR)/verilog/stdcell \
                 --macros $(SRAM_MODELS) --bench tb/oxb_scan_flush_tb.sv

scan-flush:
	$(SCAN_FLUSH) check $(SCAN_NETLIST) --out $(SCAN_DIR) $(SCAN_ARGS)

scan-flush-test:
	$(SCAN_FLUSH) check $(SCAN_CASE) --out $(CASE_LOG)/scan_good $(SCAN_ARGS)
	$(SCAN_FLUSH) damage $(SCAN_CASE) --cut 6:3 -o $(CASE_LOG)/scan_cut.v
	$(SCAN_FLUSH) damage $(SCAN_CASE) --skip 7:5 -o $(CASE_LOG)/scan_skip.v
	$(SCAN_FLUSH) damage $(SCAN_CASE) --enable 4:2 -o $(CASE_LOG)/scan_enable.v
	$(call expect_failure,scan_cut,\
	  $(SCAN_FLUSH) check $(CASE_LOG)/scan_cut.v --out $(CASE_LOG)/scan_cut --expect $(CASE_LOG)/scan_good/chains.json $(SCAN_ARGS),\
	  chain 6: broken after 2 flops,chain 6: unknown after 7 shifts)
	$(call expect_failure,scan_skip,\
	  $(SCAN_FLUSH) check $(CASE_LOG)/scan_skip.v --out $(CASE_LOG)/scan_skip --expect $(CASE_LOG)/scan_good/chains.json $(SCAN_ARGS),\
	  1 scan flops are on no chain,chain 7: known value 0 after 7 shifts)
	$(call expect_failure,scan_enable,\
	  $(SCAN_FLUSH) check $(CASE_LOG)/scan_enable.v --out $(CASE_LOG)/scan_enable --expect $(CASE_LOG)/scan_good/chains.json $(SCAN_ARGS),\
	  SE off scan_en,chain 4: unknown after)

# One SI of the real netlist cut, flushed against the trace of scan-flush
SCAN_CUT_CHAIN = $(firstword $(subst :, ,$(SCAN_CUT)))

scan-flush-cut:
	$(SCAN_FLUSH) damage $(SCAN_DIR)/netlist.v --cut $(SCAN_CUT) -o $(CASE_LOG)/scan_cut_full.v
	$(call expect_failure,scan_cut_full,\
	  $(SCAN_FLUSH) check $(CASE_LOG)/scan_cut_full.v --out $(CASE_LOG)/scan_cut_full --expect $(SCAN_DIR)/chains.json $(SCAN_ARGS),\
	  chain $(SCAN_CUT_CHAIN): broken after,chain $(SCAN_CUT_CHAIN): unknown after)

# ---------------------------------------------------------------- clock report
# Insertion, skew and crossing pairs of the synchronous clocks, one timing
# corner per session. CLOCK_SPEF names a SPEF of the database, and without
# it the parasitics are estimated from placement.
CLOCK_DB        ?= $(BUILD_DIR)/final.odb
CLOCK_SPEF      ?= $(BUILD_DIR)/final.spef
CLOCK_FAULT_DIR  = $(BUILD_DIR)/clock_faults

.PHONY: clock-report clock-report-ss clock-report-ff test-clock-report

clock-report: clock-report-ss clock-report-ff

clock-report-ss clock-report-ff: clock-report-%: $(CLOCK_DB)
	$(call run_stage,clocks_$*,CLOCK_CORNER=$* CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	  $(LAYOUT_RUN) flow/clock_report.tcl)
	@cat $(REPORT_DIR)/clocks_$*.rpt

# Each case of tests/cases/clock_report_faults.tsv must make the report fail
# at SS with its own message, which the unchanged database must not give.
test-clock-report: $(CLOCK_DB)
	@mkdir -p $(CLOCK_FAULT_DIR)
	@CLOCK_CORNER=SS CLOCK_DB=$(CLOCK_DB) BUILD_DIR=$(CLOCK_FAULT_DIR)/unchanged \
	  $(LAYOUT_RUN) flow/clock_report.tcl > $(CLOCK_FAULT_DIR)/unchanged.log 2>&1 || true
	@grep -q 'crossing paths' $(CLOCK_FAULT_DIR)/unchanged.log || { \
	  echo "unchanged database: no report, see $(CLOCK_FAULT_DIR)/unchanged.log"; exit 1; }
	@grep -v '^#' tests/cases/clock_report_faults.tsv | while IFS='	' read -r name edit setting expected; do \
	  if grep -F FLOW-FAIL $(CLOCK_FAULT_DIR)/unchanged.log | grep -qF "$$expected"; then \
	    echo "$$name: NOT SHOWN, the unchanged database already fails with '$$expected'"; exit 1; \
	  fi; \
	  database=$(CLOCK_DB); \
	  if [ "$$edit" != - ]; then \
	    database=$(CLOCK_FAULT_DIR)/$$name.odb; \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_FAULT_DB=$$database $(LAYOUT_RUN) tests/cases/$$edit \
	      > $(CLOCK_FAULT_DIR)/$$name.edit.log 2>&1 || { echo "$$name: database edit failed"; exit 1; }; \
	  fi; \
	  [ "$$setting" = - ] && setting=; \
	  log=$(CLOCK_FAULT_DIR)/$$name.log; \
	  if env $$setting CLOCK_CORNER=SS CLOCK_DB=$$database BUILD_DIR=$(CLOCK_FAULT_DIR)/$$name \
	       $(LAYOUT_RUN) flow/clock_report.tcl > $$log 2>&1; then \
	    echo "$$name: MISSED, the report passed"; exit 1; \
	  fi; \
	  grep -F FLOW-FAIL $$log | grep -qF "$$expected" || { \
	    echo "$$name: failed without '$$expected'"; grep -F FLOW-FAIL $$log; exit 1; }; \
	  echo "$$name: caught ($$expected)"; \
	done
	@echo "clock report faults: all caught"

# ---------------------------------------------------------------- IR feed points
# feed-points: writes signoff/feed_points.toml from final.def. It names the DEF
# without depending on it, so a missing DEF fails here and starts no layout stage.
FEED_DEF ?= $(BUILD_DIR)/final.def

.PHONY: feed-points check-feed-points check-breakdown

feed-points:
	python3 scripts/feed_points.py $(FEED_DEF) --out signoff/feed_points.toml

check-feed-points:
	python3 scripts/test_feed_points.py

# Power and cell area of a routed layout by class, from sign-off's power
# run of it
BREAKDOWN_SIGNOFF ?= build/signoff/$(DESIGN)

.PHONY: breakdown

breakdown:
	python3 scripts/breakdown.py --def $(BUILD_DIR)/final.def --netlist $(BUILD_DIR)/final.v --lef $(CELL_LEFS) \
	  --power $(BREAKDOWN_SIGNOFF)/power/instances.tsv --activity $(BREAKDOWN_SIGNOFF)/activity/activity.tcl \
	  --summary $(BREAKDOWN_SIGNOFF)/report.json --out $(REPORT_DIR)/breakdown.rpt
	@sed -n '1,/^2\./p' $(REPORT_DIR)/breakdown.rpt

# The power and area breakdown on a small case, and refused on bad input
check-breakdown:
	python3 scripts/test_breakdown.py

# ---------------------------------------------------------------- protocol models
MODELS = $(wildcard model/murphi/*.m)

model: $(patsubst model/murphi/%.m,build/models/%.log,$(MODELS))

build/models/%.log: model/murphi/%.m
	@mkdir -p $(@D)
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --threads 4 $< -o build/models/$*.c
	gcc -O2 -mcx16 -o build/models/$* build/models/$*.c -lpthread
	timeout 300 build/models/$* > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	@tail -3 $@

clean:
	rm -rf $(BUILD_DIR)
