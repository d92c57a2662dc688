# hailstone-sgu

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Threads of every tool. The records rest on runs at 14 threads; at another count the layout may
# differ.
THREADS ?= 14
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
# setup_place.tcl from global placement on, setup_route.tcl from routing on. The partition's views
# count with them, since setup.tcl of the top reads them as the models of its partitions.
RX_PORT_VIEWS := $(BUILD)/rx_port/views/rx_port.lef $(foreach corner,ss tt ff,$(BUILD)/rx_port/views/rx_port_$(corner).lib)
VIEWS_sgu_top := $(RX_PORT_VIEWS)
settings = flow/$(1)/setup.tcl flow/$(1)/setup_place.tcl $(if $(filter route,$(2)),flow/$(1)/setup_route.tcl) \
  $(VIEWS_$(1))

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

$(BUILD)/$(1)/global.stamp: $(BUILD)/$(1)/3_grid.odb flow/lib/global_place.tcl $(wildcard flow/$(1)/global_place.tcl) constraints/$(1).sdc \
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
# extracted routed block and routes it again. The repair ECO, where a level has one, repairs slew,
# setup and hold on the extracted block of the timing ECO and routes it again in detail along the
# timing ECO's global-route guides. The routing ECO reroutes the nets at the router's last markers, and the final stage swaps thresholds
# on the routed block.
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

$(BUILD)/$(1)/repair.stamp: $(BUILD)/$(1)/7_2_timing.odb flow/lib/repair_eco.tcl flow/lib/eco_routing.tcl \
    $(wildcard flow/$(1)/setup_repair.tcl) constraints/$(1).sdc $(call settings,$(1),route) $(FLOW_COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/7_2_repair.odb: $(BUILD)/$(1)/repair.stamp
	$$(call openroad,$(1),repair_eco,7_2_repair)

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
# router's estimate had +3.3 ps and +2.0 ps (run 36), and then through the repair ECO, since the
# timing ECO's new global route moves the delays that it repaired: setup -46.2 ps and hold
# -12.7 ps on its extracted wires after a repair to +5.2 ps and +2.2 ps (run 83). The
# partition's routed timing meets setup and hold at sign-off (sign-off run 34).
$(eval $(call routed_stages,rx_port,,,,7_route.odb))
$(eval $(call routed_stages,sgu_top,$(SRAM_LEFS) $(BUILD)/rx_port/views/rx_port.lef,$(BUILD)/rx_port/8_final.gds,fakeram.*,7_2_repair.odb))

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

# Both levels from the RTL to GDS and their views, then sign-off and the project's checks on them. The
# sign-off command's verdicts stay open while signoff/pending lists misses, and the summary counts
# them as failed. Under make -j2 the partition's sign-off runs beside the top's flow.
.PHONY: signoff signoff-rx_port
signoff-rx_port: rx_port-views
	SIGNOFF_JOBS=$${SIGNOFF_JOBS:-6} scripts/signoff.sh rx_port
signoff: views signoff-rx_port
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

# Full saturation case of the event counters, with its bad-input test
.PHONY: saturation test-saturation
saturation:
	scripts/saturation

test-saturation:
	tests/saturation/run.sh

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
