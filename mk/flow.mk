# Synthesis of both levels, the lane's floorplan and placement, its views, and the CI flow

FLOW_THREADS := 4
FLOW_ENV := ROOT=$(ROOT) BUILD=$(BUILD)
OPENROAD = $(FLOW_ENV) /usr/bin/time -f "%e s, %M kB" -o $(basename $@).time openroad -no_init -threads $(FLOW_THREADS) -exit
LANE_OPENROAD = FLOW_THREADS=$(FLOW_THREADS) $(OPENROAD)
LANE_DIR := $(BUILD)/hdm_lane
TOP_DIR := $(BUILD)/tresco_hdm
# The routing procedures are an input of the routing stages only, so that adding them reran no earlier stage
FLOW_LIB := $(sort $(filter-out flow/lib/route.tcl,$(wildcard flow/lib/*.tcl)))

# Content stamps
# A stage depends on a stamp that holds the hash of its inputs' names and contents. The stamp is rewritten only when
# the hash changes, so a touched but unchanged file reruns nothing.
define update_stamp
	@mkdir -p $(@D)
	@for file in $(1); do echo "$$file"; cat "$$file"; done | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

# OpenSTA's warning for an SDC name that matches nothing ends in "not found." The SPEF reader's own (STA-1652, and
# STA-1648 with the file's name and line, for instances that an ECO removed) are left to the stage's report, since
# they are no constraints and the stage has already written its database.
define check_sdc_names
	@if grep -E "^\[WARNING STA-[0-9]+\] .* not found\.$$" $(1) | grep -v -e "STA-1652" -e "\.spef line "; then \
	  echo "FAIL: the constraints name objects that do not exist ($(1))"; rm -f $@; exit 1; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
LANE_RTL = rtl/hdm_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/lane/*.sv))
TOP_RTL = $(LANE_RTL) $(sort $(wildcard rtl/config/*.sv rtl/top/*.sv))

.PHONY: synth-lane synth-top
synth-lane: $(LANE_DIR)/1_synth.v
synth-top: $(TOP_DIR)/1_synth.v

$(LANE_DIR)/synth.stamp: FORCE
	$(call update_stamp,$(LANE_RTL) $(wildcard designs/hdm_lane.json) flow/synth/synth.tcl)

$(TOP_DIR)/synth.stamp: FORCE
	$(call update_stamp,$(TOP_RTL) $(wildcard designs/tresco_hdm.json) flow/synth/synth.tcl)

$(LANE_DIR)/1_synth.v: $(LANE_DIR)/synth.stamp
	$(FLOW_ENV) LEVEL=hdm_lane BUILD_DIR=$(LANE_DIR) /usr/bin/time -f "%e s, %M kB" -o $(LANE_DIR)/1_synth.time yosys -c flow/synth/synth.tcl > $(LANE_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/synth.log; exit 1; }

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.stamp
	$(FLOW_ENV) LEVEL=tresco_hdm BUILD_DIR=$(TOP_DIR) /usr/bin/time -f "%e s, %M kB" -o $(TOP_DIR)/1_synth.time yosys -c flow/synth/synth.tcl > $(TOP_DIR)/synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/synth.log; exit 1; }

# Lane floorplan and placement
LANE_SETUP := flow/hdm_lane/setup.tcl $(FLOW_LIB) constraints/hdm_lane/func.sdc

.PHONY: floorplan-lane place-lane clock-lane views-lane ci-flow
floorplan-lane: $(LANE_DIR)/2_floorplan.odb
place-lane: $(LANE_DIR)/3_place.odb
clock-lane: $(LANE_DIR)/4_clock.odb
views-lane: $(LANE_DIR)/views/hdm_lane.lef

$(LANE_DIR)/floorplan.stamp: $(LANE_DIR)/1_synth.v FORCE
	$(call update_stamp,$(LANE_DIR)/1_synth.v $(LANE_SETUP) flow/hdm_lane/floorplan.tcl)

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/floorplan.stamp
	$(OPENROAD) flow/hdm_lane/floorplan.tcl > $(LANE_DIR)/floorplan.log 2>&1 || { tail -20 $(LANE_DIR)/floorplan.log; exit 1; }
	$(call check_sdc_names,$(LANE_DIR)/floorplan.log)

$(LANE_DIR)/place.stamp: $(LANE_DIR)/2_floorplan.odb FORCE
	$(call update_stamp,$(LANE_DIR)/floorplan.stamp $(LANE_SETUP) flow/hdm_lane/place.tcl)

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/place.stamp
	$(OPENROAD) flow/hdm_lane/place.tcl > $(LANE_DIR)/place.log 2>&1 || { tail -20 $(LANE_DIR)/place.log; exit 1; }
	$(call check_sdc_names,$(LANE_DIR)/place.log)

$(LANE_DIR)/clock.stamp: $(LANE_DIR)/3_place.odb FORCE
	$(call update_stamp,$(LANE_DIR)/place.stamp $(LANE_SETUP) flow/hdm_lane/clock.tcl)

$(LANE_DIR)/4_clock.odb: $(LANE_DIR)/clock.stamp
	$(LANE_OPENROAD) flow/hdm_lane/clock.tcl > $(LANE_DIR)/clock.log 2>&1 || { tail -20 $(LANE_DIR)/clock.log; exit 1; }
	$(call check_sdc_names,$(LANE_DIR)/clock.log)

# Routing and final database
ROUTE_LIB := flow/lib/route.tcl

# The lane's tree, routing and views run on five threads; results repeat only at one count.
$(LANE_DIR)/4_clock.odb $(LANE_DIR)/5_route.odb $(LANE_DIR)/6_eco.odb $(LANE_DIR)/6_final.odb $(LANE_DIR)/views/hdm_lane.lef: \
  FLOW_THREADS := 5

.PHONY: route-lane final-lane pictures-lane
route-lane: $(LANE_DIR)/5_route.odb
final-lane: $(LANE_DIR)/6_final.gds

$(LANE_DIR)/route.stamp: $(LANE_DIR)/4_clock.odb FORCE
	$(call update_stamp,$(LANE_DIR)/clock.stamp $(LANE_SETUP) constraints/hdm_lane/shift.sdc $(ROUTE_LIB) flow/hdm_lane/route.tcl)

$(LANE_DIR)/5_route.odb: $(LANE_DIR)/route.stamp
	$(LANE_OPENROAD) flow/hdm_lane/route.tcl > $(LANE_DIR)/route.log 2>&1 || { tail -20 $(LANE_DIR)/route.log; rm -f $@; exit 1; }
	$(call check_sdc_names,$(LANE_DIR)/route.log)

# ECO round on the routed database: slew and hold repair on extracted parasitics, with only the touched nets rerouted
$(LANE_DIR)/eco.stamp: $(LANE_DIR)/5_route.odb FORCE
	$(call update_stamp,$(LANE_DIR)/route.stamp $(LANE_SETUP) $(ROUTE_LIB) flow/hdm_lane/eco.tcl flow/hdm_lane/eco_route.tcl)

$(LANE_DIR)/6_eco.odb: $(LANE_DIR)/eco.stamp
	$(LANE_OPENROAD) flow/hdm_lane/eco.tcl > $(LANE_DIR)/eco.log 2>&1 || { tail -20 $(LANE_DIR)/eco.log; rm -f $@; exit 1; }
	$(call check_sdc_names,$(LANE_DIR)/eco.log)
	$(LANE_OPENROAD) flow/hdm_lane/eco_route.tcl > $(LANE_DIR)/eco_route.log 2>&1 || { tail -20 $(LANE_DIR)/eco_route.log; rm -f $@; exit 1; }
	$(call check_sdc_names,$(LANE_DIR)/eco_route.log)

$(LANE_DIR)/final.stamp: $(LANE_DIR)/6_eco.odb FORCE
	$(call update_stamp,$(LANE_DIR)/eco.stamp $(LANE_SETUP) flow/hdm_lane/final.tcl)

$(LANE_DIR)/6_final.odb: $(LANE_DIR)/final.stamp
	$(LANE_OPENROAD) flow/hdm_lane/final.tcl > $(LANE_DIR)/final.log 2>&1 || { tail -20 $(LANE_DIR)/final.log; rm -f $@; exit 1; }
	$(call check_sdc_names,$(LANE_DIR)/final.log)

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.odb scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py --def $(LANE_DIR)/6_final.def --top hdm_lane --out $@ > $(LANE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/gds.log; rm -f $@; exit 1; }

# Picture of the routed lane
pictures-lane: $(LANE_DIR)/6_final.odb
	PICTURE_DB=$(LANE_DIR)/6_final.odb PICTURE_RESOLUTION=0.02 PICTURE_PNG=$(LANE_DIR)/routed_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > $(LANE_DIR)/pictures.log 2>&1

# Views of the routed lane, one openroad session for each corner
$(LANE_DIR)/views.stamp: $(LANE_DIR)/6_final.odb FORCE
	$(call update_stamp,$(LANE_DIR)/final.stamp $(LANE_SETUP) $(ROUTE_LIB) flow/hdm_lane/views.tcl flow/hdm_lane/view_limits.tcl)

$(LANE_DIR)/views/hdm_lane.lef: $(LANE_DIR)/views.stamp
	mkdir -p $(LANE_DIR)/views
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner FLOW_THREADS=$(FLOW_THREADS) $(FLOW_ENV) /usr/bin/time -f "%e s, %M kB" -o $(LANE_DIR)/views_$$corner.time \
	    openroad -no_init -threads $(FLOW_THREADS) -exit flow/hdm_lane/views.tcl > $(LANE_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LANE_DIR)/views_$$corner.log; exit 1; }; \
	done
	$(call check_sdc_names,$(LANE_DIR)/views_ss.log)

# CI: the lane through global placement, stopping on the flow rules
$(LANE_DIR)/ci.stamp: $(LANE_DIR)/2_floorplan.odb FORCE
	$(call update_stamp,$(LANE_DIR)/floorplan.stamp $(LANE_SETUP) flow/hdm_lane/place.tcl)

$(LANE_DIR)/3_global_place.odb: $(LANE_DIR)/ci.stamp
	PLACE_STOP=global $(OPENROAD) flow/hdm_lane/place.tcl > $(LANE_DIR)/global_place.log 2>&1 \
	  || { grep -E "FLOW CHECK|Error" $(LANE_DIR)/global_place.log; rm -f $@; exit 1; }
	$(call check_sdc_names,$(LANE_DIR)/global_place.log)

ci-flow: $(LANE_DIR)/3_global_place.odb

# Floorplan and scan targets of the placed lane
.PHONY: check-floorplan check-floorplan-lane
check-floorplan: check-floorplan-lane
check-floorplan-lane: $(LANE_DIR)/3_place.odb
	$(FLOW_ENV) LEVEL=hdm_lane openroad -no_init -exit scripts/check_floorplan.tcl

# Early views of the placed lane, for checks of the top's constraints before the lane is routed (CI)
.PHONY: views-lane-early
views-lane-early: $(LANE_DIR)/3_place.odb
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner $(FLOW_ENV) openroad -no_init -threads $(FLOW_THREADS) -exit flow/hdm_lane/early_views.tcl \
	    > $(LANE_DIR)/early_views_$$corner.log 2>&1 || { tail -20 $(LANE_DIR)/early_views_$$corner.log; exit 1; }; \
	done
