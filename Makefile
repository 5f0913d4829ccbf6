# ============================================================================
# Makefile : OXBLOOD-FB build from RTL through placement
# ============================================================================

DESIGN         := oxblood_fb
THREADS        ?= 8
BUILD_DIR      ?= build/$(DESIGN)
LOG_DIR         = $(BUILD_DIR)/logs
STAMP_DIR       = $(BUILD_DIR)/stamps
REPORT_DIR      = $(BUILD_DIR)/reports
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR ?= /opt/signoff

RTL_FILES      ?= rtl/oxb_pkg.sv $(filter-out rtl/oxb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC       ?= constraints/func.sdc
SYNTH_NETLIST  ?= $(BUILD_DIR)/synth.v
SYNTH_STAGES   ?= $(BUILD_DIR)/synth_stages
NETLIST        ?= $(SYNTH_NETLIST)

PICTURE        ?= runs/placed.png
PICTURE_WIDTH  ?= 800
PICTURE_RUN     = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
PICTURE_SHRINK  = convert

include tools/flow.mk

FLOW_DIR       := flow
FLOW_LIBRARIES := flow/libraries.tcl
FLOW_COMMON    := flow/settings.tcl $(FLOW_LIBRARIES)

export DESIGN THREADS BUILD_DIR PLATFORM_DIR SDC_HELPER_DIR RTL_FILES SDC_FUNC
export SYNTH_NETLIST SYNTH_STAGES NETLIST FLOW_DIR

.DELETE_ON_ERROR:
.PHONY: all synth floorplan grid scan place picture check-floorplan check-function early ci equiv model clean FORCE

.DEFAULT_GOAL := all

all: place

synth:     $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/floorplan.odb
grid:      $(BUILD_DIR)/grid.odb
scan:      $(BUILD_DIR)/scan.odb
place:     $(BUILD_DIR)/placed.odb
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
$(STAMP_DIR)/floorplan.md5: $(NETLIST) $(SDC_FUNC) $(FLOW_COMMON) flow/floorplan.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.md5
	$(call run_stage,floorplan,$(LAYOUT_RUN) flow/floorplan.tcl)

# ---------------------------------------------------------------- power grid
$(STAMP_DIR)/grid.md5: $(BUILD_DIR)/floorplan.odb $(FLOW_COMMON) flow/grid.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/grid.odb: $(STAMP_DIR)/grid.md5
	$(call run_stage,grid,$(LAYOUT_RUN) flow/grid.tcl)

# ---------------------------------------------------------------- scan flops
$(STAMP_DIR)/scan.md5: $(BUILD_DIR)/grid.odb $(FLOW_COMMON) flow/scan.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/scan.odb $(BUILD_DIR)/scan.def &: $(STAMP_DIR)/scan.md5
	$(call run_stage,scan,$(LAYOUT_RUN) flow/scan.tcl)

# ---------------------------------------------------------------- placement
$(STAMP_DIR)/place.md5: $(BUILD_DIR)/scan.odb $(SDC_FUNC) $(FLOW_COMMON) flow/place.tcl FORCE
	$(call stamp,$(LAYOUT_VERSION))

$(BUILD_DIR)/placed.odb $(BUILD_DIR)/placed.def $(BUILD_DIR)/placed.v &: $(STAMP_DIR)/place.md5
	$(call run_stage,place,$(LAYOUT_RUN) flow/place.tcl)
	python3 scripts/unit_cells.py $(NETLIST) $(BUILD_DIR)/placed.def > $(REPORT_DIR)/cells.rpt
	@cat $(REPORT_DIR)/cells.rpt $(REPORT_DIR)/place_summary.rpt

# ---------------------------------------------------------------- picture
$(STAMP_DIR)/picture.md5: $(BUILD_DIR)/placed.def $(FLOW_COMMON) flow/picture.tcl FORCE
	$(call stamp,$(PICTURE_WIDTH))

$(PICTURE): $(STAMP_DIR)/picture.md5
	$(call run_stage,picture,PICTURE_DEF=$(BUILD_DIR)/placed.def \
	  PICTURE_FILE=$(BUILD_DIR)/placed_full.png $(PICTURE_RUN) flow/picture.tcl)
	@mkdir -p $(@D)
	$(PICTURE_SHRINK) $(BUILD_DIR)/placed_full.png -resize $(PICTURE_WIDTH)x $@

# ---------------------------------------------------------------- checks
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64, \
              $(PLATFORM_DIR)/lef/$(macro).lef)

CHECK_ARGS = $(addprefix --lef ,$(CELL_LEFS)) --settings flow/settings.tcl

check-floorplan: $(BUILD_DIR)/placed.def $(BUILD_DIR)/scan.def
	python3 scripts/check_floorplan.py $(BUILD_DIR)/scan.def --floorplan $(CHECK_ARGS)
	python3 scripts/check_floorplan.py $(BUILD_DIR)/placed.def $(CHECK_ARGS)
	python3 scripts/test_check_floorplan.py $(BUILD_DIR)/placed.def tests/cases/floorplan_faults.tsv $(CHECK_ARGS)

# ---------------------------------------------------------------- sign-off and integration
CI_DIR = build/ci

check-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(CI_DIR)/function -j $(THREADS)

early: $(BUILD_DIR)/placed.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(CI_DIR)/early -j $(THREADS)

ci:
	scripts/ci.sh function=check-function place=place floorplan=check-floorplan equiv=equiv early=early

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
