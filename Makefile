# hailstone-sgu

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 6
BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(LEF_DIR)/fakeram7_256x32.lef $(LEF_DIR)/fakeram_32x46.lef

RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_RX_PORT := $(RTL_COMMON) $(sort $(wildcard rtl/rx_port/*.sv))
RTL_SGU_TOP := $(RTL_RX_PORT) $(sort $(wildcard rtl/top/*.sv))
FLOW_COMMON := flow/lib/platform.tcl flow/lib/common.tcl flow/lib/netlist.tcl

.PHONY: all flow FORCE
all: flow
flow: sgu_top-place

# Stamps
# A stage reruns when the content of its inputs changes, not their dates, because the checkout is
# laid anew while build/ is kept. Each stamp holds the hashes of its inputs and is rewritten only
# when they change.
define stamp
@mkdir -p $(@D)
@{ echo "THREADS $(THREADS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Settings files of a level up to a stage group: setup.tcl is read by every stage,
# setup_place.tcl from global placement on, setup_route.tcl from routing on
settings = flow/$(1)/setup.tcl flow/$(1)/setup_place.tcl $(if $(filter route,$(2)),flow/$(1)/setup_route.tcl)

# Run one flow script of a level, with its log beside its results; $(4) adds settings to its
# environment
define openroad
@echo "== $(1) $(2)"
$(4) LEVEL=$(1) OUT=$(BUILD)/$(1) THREADS=$(THREADS) openroad -no_init -no_splash -exit flow/lib/$(2).tcl \
  2>&1 | tee $(BUILD)/$(1)/$(3).log | { grep -E '^(SYNTH|SCAN|AREA|OUTLINE|CAPTURE|REGION|STAGE|SWAP|MACRO|VIEW|CLOCK|LANES|\[ERROR)' || true; }
endef

# Stages from synthesis to placement
define level_stages
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-grid: $(BUILD)/$(1)/3_grid.odb
$(1)-global: $(BUILD)/$(1)/4_global.odb
$(1)-place: $(BUILD)/$(1)/5_place.odb
.PHONY: $(1)-synth $(1)-floorplan $(1)-grid $(1)-global $(1)-place

$(BUILD)/$(1)/synth.stamp: $(2) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl FORCE
	$$(stamp)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.stamp
	@echo "== $(1) synth"
	LEVEL=$(1) OUT=$(BUILD)/$(1) THREADS=$(THREADS) RTL_FILES="$(2)" yosys -c flow/lib/synth.tcl \
	  2>&1 | tee $(BUILD)/$(1)/1_synth.log | { grep -E '^(SYNTH|ERROR)' || true; }

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/1_synth.v $(3) flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl \
    flow/$(1)/setup.tcl $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call openroad,$(1),floorplan,2_floorplan)

$(BUILD)/$(1)/grid.stamp: $(BUILD)/$(1)/2_floorplan.odb flow/lib/power_grid.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/3_grid.odb: $(BUILD)/$(1)/grid.stamp
	$$(call openroad,$(1),power_grid,3_grid)

$(BUILD)/$(1)/global.stamp: $(BUILD)/$(1)/3_grid.odb flow/lib/global_place.tcl constraints/$(1).sdc \
    $(call settings,$(1),place) $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/4_global.odb: $(BUILD)/$(1)/global.stamp
	$$(call openroad,$(1),global_place,4_global)

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/4_global.odb flow/lib/place.tcl flow/lib/picture.py constraints/$(1).sdc \
    $(call settings,$(1),place) $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/place.stamp
	$$(call openroad,$(1),place,5_place)
	$(PYTHON_EXE) flow/lib/picture.py $(BUILD)/$(1)/5_place.def $(BUILD)/$(1)/5_place.png $(KIT_LEFS) $(4)
endef

# Stages from the clock tree to GDS. The timing ECO, where a level has one, repairs timing on the
# extracted routed block and routes it again in detail. The routing ECO reroutes the nets at the
# router's last markers, and the final stage swaps thresholds on the routed block.
define routed_stages
$(1)-cts: $(BUILD)/$(1)/6_cts.odb
$(1)-route: $(BUILD)/$(1)/7_route.odb
$(1)-final: $(BUILD)/$(1)/8_final.gds
.PHONY: $(1)-cts $(1)-route $(1)-final

$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/5_place.odb flow/lib/clock_tree.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/lanes.tcl flow/$(1)/clock_report.tcl) \
    constraints/$(1).sdc $(call settings,$(1),place) $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/6_cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call openroad,$(1),clock_tree,6_cts)

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/6_cts.odb flow/lib/route.tcl $(wildcard flow/$(1)/lanes.tcl) constraints/$(1).sdc \
    $(call settings,$(1),route) $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/7_route.odb: $(BUILD)/$(1)/route.stamp
	$$(call openroad,$(1),route,7_route)

$(BUILD)/$(1)/timing.stamp: $(BUILD)/$(1)/7_route.odb flow/lib/timing_eco.tcl flow/lib/eco_routing.tcl \
    constraints/$(1).sdc $(call settings,$(1),route) $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/7_2_timing.odb: $(BUILD)/$(1)/timing.stamp
	$$(call openroad,$(1),timing_eco,7_2_timing)

$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/$(5) flow/lib/route_eco.tcl flow/lib/eco_routing.tcl \
    constraints/$(1).sdc $(call settings,$(1),route) $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/7_2_eco.odb: $(BUILD)/$(1)/eco.stamp
	$$(call openroad,$(1),route_eco,7_2_eco,ECO_INPUT=$(BUILD)/$(1)/$(5))

$(BUILD)/$(1)/fill.stamp: $(BUILD)/$(1)/7_2_eco.odb flow/lib/fill.tcl \
    constraints/$(1).sdc $(call settings,$(1),route) $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/7_3_fill.odb: $(BUILD)/$(1)/fill.stamp
	$$(call openroad,$(1),fill,7_3_fill)

$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/7_3_fill.odb flow/lib/final.tcl flow/lib/picture.py $(wildcard flow/$(1)/lanes.tcl) \
    constraints/$(1).sdc $(call settings,$(1),route) $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/8_final.gds: $(BUILD)/$(1)/final.stamp $(3)
	$$(call openroad,$(1),final,8_final)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS) $(2),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(BUILD)/$(1)/klayout.lyt
	GDS_ALLOW_EMPTY='$(4)' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/8_final.def \
	  -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) $(3)" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$(1)/8_gds.log | { grep -E '^\[ERROR' || true; }
	$(PYTHON_EXE) flow/lib/picture.py $(BUILD)/$(1)/8_final.def $(BUILD)/$(1)/8_final.png $(KIT_LEFS) $(2)
endef

# The SRAMs come with an abstract only, so their cells stay empty in the top's GDS. The last
# argument is the database that the routing ECO starts from. The top's passes through the timing
# ECO, since its extracted wires left setup at -74.4 ps and hold at -40.3 ps where the global
# router's estimate had +3.3 ps and +2.0 ps (run 36). The partition's routed timing meets setup
# and hold at sign-off (sign-off run 34).
$(eval $(call routed_stages,rx_port,,,,7_route.odb))
$(eval $(call routed_stages,sgu_top,$(SRAM_LEFS) $(BUILD)/rx_port/views/rx_port.lef,$(BUILD)/rx_port/8_final.gds,fakeram.*,7_2_timing.odb))

RX_PORT_VIEWS := $(BUILD)/rx_port/views/rx_port.lef $(foreach corner,ss tt ff,$(BUILD)/rx_port/views/rx_port_$(corner).lib)

$(eval $(call level_stages,rx_port,$(RTL_RX_PORT),,))
$(eval $(call level_stages,sgu_top,$(RTL_SGU_TOP),$(RX_PORT_VIEWS),$(SRAM_LEFS) $(BUILD)/rx_port/views/rx_port.lef))

# Views of a routed level, each in an OpenROAD session of its own. The top reads the partition's
# LEF and models.
define level_views
$(1)-views: $(BUILD)/$(1)/views/$(1).lef $(foreach corner,ss tt ff,$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
  $(foreach mode,func shift,$(BUILD)/$(1)/views/$(1)_$(mode).sdc)
.PHONY: $(1)-views

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/8_final.gds flow/lib/views.tcl flow/lib/timing_model.tcl flow/lib/sdc_view.tcl \
    constraints/$(1).sdc $(call settings,$(1),route) $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.stamp
	$$(call openroad,$(1),views,views_lef)
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views.stamp
	@echo "== $(1) timing model $$*"
	LEVEL=$(1) OUT=$(BUILD)/$(1) THREADS=$(THREADS) VIEW_CORNER=$$* openroad -no_init -no_splash -exit \
	  flow/lib/timing_model.tcl 2>&1 | tee $(BUILD)/$(1)/views_$$*.log | { grep -E '^(VIEW|\[ERROR)' || true; }
$(BUILD)/$(1)/views/$(1)_%.sdc: $(BUILD)/$(1)/views.stamp
	@echo "== $(1) constraints $$*"
	LEVEL=$(1) OUT=$(BUILD)/$(1) THREADS=$(THREADS) VIEW_MODE=$$* openroad -no_init -no_splash -exit \
	  flow/lib/sdc_view.tcl 2>&1 | tee $(BUILD)/$(1)/views_$$*.log | { grep -E '^(VIEW|\[ERROR)' || true; }
endef
$(eval $(call level_views,rx_port))
$(eval $(call level_views,sgu_top))

# Hand-off views of both levels
.PHONY: views
views: rx_port-views sgu_top-views
	for level in rx_port sgu_top; do \
	  mkdir -p $(BUILD)/handoff/$$level; \
	  cp $(BUILD)/$$level/8_final.gds $(BUILD)/$$level/8_final.v $(BUILD)/$$level/8_final.spef \
	    $(BUILD)/$$level/views/* $(BUILD)/handoff/$$level/; \
	done
	@ls -l $(BUILD)/handoff/*

# Release 1.1: ECO 1, the saturating error counters, on the final top of release 1.0
# Make applies the patch of RTL and tests to a copy of the sources, synthesizes the copy as the top
# is synthesized, and copies the new cones of the changed registers into the final top database.
ECO1 := $(BUILD)/eco1
ECO1_TOP := $(BUILD)/sgu_top_eco1
ECO1_PATCH := eco/eco1_saturating_counters.patch
ECO1_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv sim/*.sv model/*.py tests/cases/*.py tests/cases/*/*.hex)) design.json
ECO1_RTL := $(addprefix $(ECO1)/src/,$(RTL_SGU_TOP))
ECO1_SETTINGS := flow/sgu_top/eco1.tcl constraints/sgu_top.sdc $(call settings,sgu_top,route) $(FLOW_COMMON)

define eco1_openroad
@echo "== sgu_top eco1 $(1)"
LEVEL=sgu_top OUT=$(ECO1_TOP) ECO_START=$(BUILD)/sgu_top/8_final.odb ECO_START_SPEF=$(BUILD)/sgu_top/8_final.spef ECO_PREFIX=eco1 THREADS=$(THREADS) \
  openroad -no_init -no_splash -exit flow/lib/$(1).tcl 2>&1 | tee $(ECO1_TOP)/$(2).log | \
  { grep -E '^(ECO|STAGE|CLOCK|LANES|\[ERROR)' || true; }
endef

.PHONY: eco1-src eco1-synth eco1-patch eco1-route eco1-final eco1-views
eco1-src: $(ECO1)/design.json
eco1-synth: $(ECO1_TOP)/1_synth.v
eco1-patch: $(ECO1_TOP)/9_1_patch.odb
eco1-route: $(ECO1_TOP)/9_2_route.odb
eco1-final: $(ECO1_TOP)/8_final.gds
eco1-views: $(ECO1_TOP)/views/sgu_top.lef $(foreach corner,ss tt ff,$(ECO1_TOP)/views/sgu_top_$(corner).lib) \
  $(foreach mode,func shift,$(ECO1_TOP)/views/sgu_top_$(mode).sdc)

# Patched copy of the sources, with its design description
$(ECO1)/src.stamp: $(ECO1_PATCH) $(ECO1_SOURCES) flow/lib/eco_design.py FORCE
	$(stamp)
$(ECO1)/design.json: $(ECO1)/src.stamp
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r rtl tb sim model tests design.json $(ECO1)/src/
	patch -p1 -s -d $(ECO1)/src < $(ECO1_PATCH)
	$(PYTHON_EXE) flow/lib/eco_design.py $(ECO1)/src $@

# Synthesis of the patched RTL, with the top's script and settings
$(ECO1_RTL): $(ECO1)/design.json ;
$(ECO1_TOP)/synth.stamp: $(ECO1_RTL) flow/lib/synth.tcl flow/lib/platform.tcl flow/sgu_top/setup.tcl FORCE
	$(stamp)
$(ECO1_TOP)/1_synth.v: $(ECO1_TOP)/synth.stamp
	@echo "== sgu_top eco1 synth"
	LEVEL=sgu_top OUT=$(ECO1_TOP) THREADS=$(THREADS) RTL_FILES="$(ECO1_RTL)" yosys -c flow/lib/synth.tcl \
	  2>&1 | tee $(ECO1_TOP)/1_synth.log | { grep -E '^(SYNTH|ERROR)' || true; }

# Registers with new next-state logic, and the script that copies their cones
$(ECO1_TOP)/cones.stamp: $(ECO1_TOP)/1_synth.v $(ECO1_RTL) $(RTL_SGU_TOP) flow/lib/eco_cones.py \
    flow/lib/eco_generic.tcl flow/lib/netlist_json.tcl flow/lib/platform.tcl flow/sgu_top/setup.tcl FORCE
	$(stamp)
$(ECO1_TOP)/cones.tcl: $(ECO1_TOP)/cones.stamp
	@echo "== sgu_top eco1 cones"
	LEVEL=sgu_top THREADS=$(THREADS) RTL_FILES="$(RTL_SGU_TOP)" JSON=$(ECO1_TOP)/old_generic.json TMPDIR=/tmp \
	  yosys -q -c flow/lib/eco_generic.tcl > $(ECO1_TOP)/old_generic.log 2>&1
	LEVEL=sgu_top THREADS=$(THREADS) RTL_FILES="$(ECO1_RTL)" JSON=$(ECO1_TOP)/new_generic.json TMPDIR=/tmp \
	  yosys -q -c flow/lib/eco_generic.tcl > $(ECO1_TOP)/new_generic.log 2>&1
	NETLIST=$(ECO1_TOP)/1_synth.v JSON=$(ECO1_TOP)/1_synth.json yosys -q -c flow/lib/netlist_json.tcl \
	  > $(ECO1_TOP)/1_synth_json.log 2>&1
	$(PYTHON_EXE) flow/lib/eco_cones.py $(ECO1_TOP)/old_generic.json $(ECO1_TOP)/new_generic.json \
	  $(ECO1_TOP)/1_synth.json $@ --prefix eco1 --report $(ECO1_TOP)/cones.rpt

# The final top database of release 1.0 comes with its GDS
$(BUILD)/sgu_top/8_final.odb: $(BUILD)/sgu_top/8_final.gds ;

# Copy of the cones, removal of the dead gates and placement of the new cells
$(ECO1_TOP)/patch.stamp: $(ECO1_TOP)/cones.tcl $(BUILD)/sgu_top/8_final.odb flow/lib/eco_patch.tcl $(ECO1_SETTINGS) FORCE
	$(stamp)
$(ECO1_TOP)/9_1_patch.odb: $(ECO1_TOP)/patch.stamp
	$(call eco1_openroad,eco_patch,9_1_patch)

# Write the cells that the patch removed into the ECO configuration's frozen exceptions, after a
# change to the patch; commit the configuration afterwards
.PHONY: eco1-frozen
eco1-frozen: $(ECO1_TOP)/9_1_patch.odb
	$(PYTHON_EXE) flow/lib/eco_frozen.py $(ECO1_TOP)/9_1_patch.removed signoff/sgu_top_eco1.toml

# Routing of the new and changed nets, with all other nets held
$(ECO1_TOP)/route.stamp: $(ECO1_TOP)/9_1_patch.odb flow/lib/eco_route.tcl flow/lib/eco_routing.tcl \
    $(RX_PORT_VIEWS) $(ECO1_SETTINGS) FORCE
	$(stamp)
$(ECO1_TOP)/9_2_route.odb: $(ECO1_TOP)/route.stamp
	$(call eco1_openroad,eco_route,9_2_route)

# Timing on the extracted patch, fill, GDS and the layout picture
$(ECO1_TOP)/final.stamp: $(ECO1_TOP)/9_2_route.odb flow/lib/eco_final.tcl flow/lib/eco_picture.py $(ECO1_SETTINGS) FORCE
	$(stamp)
$(ECO1_TOP)/8_final.gds: $(ECO1_TOP)/final.stamp $(BUILD)/rx_port/8_final.gds
	$(call eco1_openroad,eco_final,8_final)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS) $(SRAM_LEFS) $(BUILD)/rx_port/views/rx_port.lef,<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(ECO1_TOP)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sgu_top -rd in_def=$(ECO1_TOP)/8_final.def \
	  -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) $(BUILD)/rx_port/8_final.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO1_TOP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1_TOP)/8_gds.log | { grep -E '^\[ERROR' || true; }
	$(PYTHON_EXE) flow/lib/eco_picture.py $(ECO1_TOP)/8_final.def $(ECO1_TOP)/9_1_patch.added $(ECO1_TOP)/8_final.png \
	  $(KIT_LEFS) $(SRAM_LEFS) $(BUILD)/rx_port/views/rx_port.lef

# Views of release 1.1, each in an OpenROAD session of its own
$(ECO1_TOP)/views.stamp: $(ECO1_TOP)/8_final.gds flow/lib/views.tcl flow/lib/timing_model.tcl flow/lib/sdc_view.tcl \
    constraints/sgu_top.sdc $(call settings,sgu_top,route) $(FLOW_COMMON) FORCE
	$(stamp)
$(ECO1_TOP)/views/sgu_top.lef: $(ECO1_TOP)/views.stamp
	@echo "== sgu_top eco1 views"
	LEVEL=sgu_top OUT=$(ECO1_TOP) THREADS=$(THREADS) openroad -no_init -no_splash -exit flow/lib/views.tcl \
	  2>&1 | tee $(ECO1_TOP)/views_lef.log | { grep -E '^(VIEW|\[ERROR)' || true; }
$(ECO1_TOP)/views/sgu_top_%.lib: $(ECO1_TOP)/views.stamp
	LEVEL=sgu_top OUT=$(ECO1_TOP) THREADS=$(THREADS) VIEW_CORNER=$* openroad -no_init -no_splash -exit \
	  flow/lib/timing_model.tcl 2>&1 | tee $(ECO1_TOP)/views_$*.log | { grep -E '^(VIEW|\[ERROR)' || true; }
$(ECO1_TOP)/views/sgu_top_%.sdc: $(ECO1_TOP)/views.stamp
	LEVEL=sgu_top OUT=$(ECO1_TOP) THREADS=$(THREADS) VIEW_MODE=$* openroad -no_init -no_splash -exit \
	  flow/lib/sdc_view.tcl 2>&1 | tee $(ECO1_TOP)/views_$*.log | { grep -E '^(VIEW|\[ERROR)' || true; }

# Hand-off views of release 1.1, with the partition of release 1.0
.PHONY: eco1-handoff
eco1-handoff: eco1-views
	mkdir -p $(BUILD)/handoff/release_1.1/sgu_top $(BUILD)/handoff/release_1.1/rx_port
	cp $(ECO1_TOP)/8_final.gds $(ECO1_TOP)/8_final.v $(ECO1_TOP)/8_final.spef $(ECO1_TOP)/views/* \
	  $(BUILD)/handoff/release_1.1/sgu_top/
	cp $(BUILD)/rx_port/8_final.gds $(BUILD)/rx_port/8_final.v $(BUILD)/rx_port/8_final.spef $(BUILD)/rx_port/views/* \
	  $(BUILD)/handoff/release_1.1/rx_port/
	@ls -l $(BUILD)/handoff/release_1.1/*

# Both levels from the RTL to GDS and their views, then sign-off and the project's checks on them. The
# sign-off command's verdicts stay open while signoff/pending lists misses, and the summary counts
# them as failed. Under make -j2 the partition's sign-off runs beside the top's flow.
.PHONY: signoff signoff-rx_port
signoff-rx_port: rx_port-views
	SIGNOFF_JOBS=$${SIGNOFF_JOBS:-6} scripts/signoff.sh rx_port
signoff: views eco1-handoff signoff-rx_port
	SIGNOFF_JOBS=$${SIGNOFF_JOBS:-6} scripts/signoff.sh sgu_top

# Partition through global placement, with its constraints, macros and supplies checked, then the
# floorplan check on that database and on the settings of both levels
.PHONY: ci-flow check-floorplan test-floorplan-check
ci-flow: $(BUILD)/rx_port/4_global.odb
	LEVEL=rx_port OUT=$(BUILD)/rx_port THREADS=$(THREADS) openroad -no_init -no_splash -exit flow/lib/ci_checks.tcl \
	  2>&1 | tee $(BUILD)/rx_port/ci_checks.log
	@! grep -q '^\[WARNING STA' $(BUILD)/rx_port/ci_checks.log || { echo "FAIL: the constraints raised warnings"; exit 1; }
	$(MAKE) check-floorplan test-floorplan-check

check-floorplan: $(BUILD)/rx_port/4_global.odb
	LEVEL=rx_port FLOORPLAN_DB=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The same check on the placed top, outside CI
.PHONY: check-floorplan-sgu_top
check-floorplan-sgu_top: $(BUILD)/sgu_top/5_place.odb
	LEVEL=sgu_top FLOORPLAN_DB=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

test-floorplan-check: $(BUILD)/rx_port/4_global.odb
	tests/floorplan_check/run.sh $(BUILD)/rx_port/4_global.odb

FORCE:

# Checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

# Protocol models, outside CI
.PHONY: model
model:
	model/murphi/run.sh

# Reset simulation and latency checks, with their bad-input tests
.PHONY: reset-xcheck latency test-reset-xcheck test-latency
reset-xcheck:
	scripts/reset_xcheck

latency:
	scripts/latency

test-reset-xcheck:
	tests/reset_xcheck/run.sh

test-latency:
	tests/latency/run.sh

# Full saturation case of release 1.1 on its patched RTL, with its bad-input test
.PHONY: saturation test-saturation
saturation: eco1-src
	scripts/saturation $(ECO1)/src

test-saturation: eco1-src
	tests/saturation/run.sh $(ECO1)/src

# Own checks on the final layouts, each with its bad-input test
.PHONY: slvt-share utilization lane-report test-slvt-share test-utilization test-lane-report
slvt-share:
	scripts/slvt_share

utilization:
	scripts/utilization

lane-report:
	scripts/lane_report

test-slvt-share:
	tests/slvt_share/run.sh

test-utilization:
	tests/utilization/run.sh

test-lane-report:
	tests/lane_report/run.sh

# Scan shift simulation of both levels' final netlists, and its bad-input test on the partition
.PHONY: scan-shift test-scan-shift
scan-shift: $(BUILD)/rx_port/8_final.gds $(BUILD)/sgu_top/8_final.gds
	LEVEL=rx_port scripts/scan_shift
	LEVEL=sgu_top scripts/scan_shift

test-scan-shift: $(BUILD)/rx_port/8_final.gds
	tests/scan_shift/run.sh

# Flat timing and clock insertion through the hierarchy, on the final netlists and SPEFs
.PHONY: flat-timing clock-hierarchy test-flat-timing test-clock-hierarchy
flat-timing:
	scripts/flat_timing

clock-hierarchy:
	scripts/clock_hierarchy

test-flat-timing:
	tests/flat_timing/run.sh

test-clock-hierarchy:
	tests/clock_hierarchy/run.sh

# Timing model of the partition against its routed netlist, and its bad-input test
.PHONY: model-check test-model-check
model-check: $(foreach corner,ss tt ff,$(BUILD)/rx_port/views/rx_port_$(corner).lib)
	scripts/model_check

test-model-check: $(foreach corner,ss tt ff,$(BUILD)/rx_port/views/rx_port_$(corner).lib)
	tests/model_check/run.sh
