# Top floorplan, placement, clock tree, routing and final layout, on the lane's views

# The library files that setup.tcl sources, so that a library file for a later stage reruns only that stage
TOP_LIB := $(addprefix flow/lib/,checks.tcl kit.tcl scan.tcl stage.tcl timing.tcl)
TOP_SETUP := flow/tresco_hdm/setup.tcl flow/tresco_hdm/scan.tcl $(TOP_LIB) constraints/tresco_hdm/func.sdc
LANE_LEF := $(LANE_DIR)/views/hdm_lane.lef
LANE_LIBS := $(LANE_DIR)/views/hdm_lane_ss.lib $(LANE_DIR)/views/hdm_lane_ff.lib
LANE_GDS := $(LANE_DIR)/6_final.gds
TOP_STAGES := $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/3_place.odb $(TOP_DIR)/4_clock.odb $(TOP_DIR)/5_route.odb \
  $(TOP_DIR)/6_eco.odb $(TOP_DIR)/6_final.odb

# The top runs on ten threads once the lane's views exist; results repeat only at one count.
$(TOP_STAGES): FLOW_THREADS := 10

.PHONY: floorplan-top place-top clock-top route-top eco-top final-top
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb
clock-top: $(TOP_DIR)/4_clock.odb
route-top: $(TOP_DIR)/5_route.odb
eco-top: $(TOP_DIR)/6_eco.odb
final-top: $(TOP_DIR)/6_final.odb

# Stage inputs
# Floorplan, placement and routing see the lane through its abstract only. The lane's timing views enter at the
# clock tree, which is built to their clock latency, so new views from the lane rebuild the tree and what follows it
# but not the placement. The lane's files are hashed into the stamps but are no prerequisites, so that a top target
# never starts the lane's own flow.
$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/1_synth.v FORCE
	$(call update_stamp,$(TOP_DIR)/1_synth.v $(LANE_LEF) $(TOP_SETUP) flow/tresco_hdm/floorplan.tcl)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(OPENROAD) flow/tresco_hdm/floorplan.tcl > $(TOP_DIR)/floorplan.log 2>&1 || { tail -20 $(TOP_DIR)/floorplan.log; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call update_stamp,$(TOP_DIR)/floorplan.stamp $(TOP_SETUP) flow/tresco_hdm/place.tcl)

# The placed picture needs a Qt platform, which the offscreen one gives without a display.
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.stamp
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/tresco_hdm/place.tcl > $(TOP_DIR)/place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/place.log; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/place.log)

$(TOP_DIR)/clock.stamp: $(TOP_DIR)/3_place.odb FORCE
	$(call update_stamp,$(TOP_DIR)/place.stamp $(LANE_LIBS) $(TOP_SETUP) flow/tresco_hdm/clock.tcl \
	  flow/tresco_hdm/copies.tcl flow/tresco_hdm/merge.tcl flow/tresco_hdm/clock_repair.tcl flow/tresco_hdm/clock_hold.tcl flow/tresco_hdm/corner_timing.tcl)

# The tree is built and balanced in a session with the slow corner alone, setup is repaired in a second with the
# slow corner alone, and hold in a third with the fast corner alone.
$(TOP_DIR)/4_clock.odb: $(TOP_DIR)/clock.stamp
	$(OPENROAD) flow/tresco_hdm/clock.tcl > $(TOP_DIR)/clock.log 2>&1 || { tail -20 $(TOP_DIR)/clock.log; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/clock.log)
	$(OPENROAD) flow/tresco_hdm/clock_repair.tcl > $(TOP_DIR)/clock_repair.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/clock_repair.log; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/clock_repair.log)
	$(OPENROAD) flow/tresco_hdm/clock_hold.tcl > $(TOP_DIR)/clock_hold.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/clock_hold.log; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/clock_hold.log)

$(TOP_DIR)/route.stamp: $(TOP_DIR)/4_clock.odb FORCE
	$(call update_stamp,$(TOP_DIR)/clock.stamp $(TOP_SETUP) flow/lib/route.tcl flow/tresco_hdm/route.tcl)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/route.stamp
	$(OPENROAD) flow/tresco_hdm/route.tcl > $(TOP_DIR)/route.log 2>&1 || { tail -20 $(TOP_DIR)/route.log; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/route.log)

# ECO round on the routed database: the tree's branches balanced on the route stage's extraction and the changed
# nets routed and extracted, with what that route left routed in a session of its own (flow/tresco_hdm/eco_route.tcl,
# as after the hold session and each trim round); the top's tree tuned on that extraction by threshold-voltage swaps
# of its own cells, which change no net (flow/tresco_hdm/eco_tune.tcl); then slew, capacitance, setup and hold at SS, and hold at FF,
# each in a session of its own on that extraction, and one detailed route of the nets that either changed; then, on
# that route's extraction, slew, capacitance, setup and hold at SS, and hold at FF, with the nets that they change
# routed incrementally, and what that route left routed once more in a session of its own, in rounds until one
# starts clean (flow/tresco_hdm/trim_rounds.sh), each round starting with the tree tuned again; the fifth and later
# rounds repair setup to 15 ps instead of 5.
# Last, a repeater goes on each net whose far loads are within 20 ps of the slew limit, which the trim sessions'
# repair leaves (flow/tresco_hdm/eco_slew.tcl). The tenth pass ended its third round with setup -15.2 ps at SS, two
# slew pins and hold -10.4 ps at SS on one port register. In the eleventh, rounds four to eight and the repeater
# ended at setup +7.3 ps and hold +10.8 ps at SS in the flow's extraction, with no pin over the slew limit. The
# balance session strengthens the clock gates that the trims would strengthen before it reads the branches, and
# every session keeps the buffers and inverters on a clock path from its repairs: the twelfth pass's trims took 30
# of them and 3 clock gates to SLVT, and its tree came out 40 ps early (runs/top_twelfth_pass.rst).
TRIM_ROUNDS ?= 8
$(TOP_DIR)/eco.stamp: $(TOP_DIR)/5_route.odb FORCE
	$(call update_stamp,$(TOP_DIR)/route.stamp $(TOP_SETUP) flow/lib/route.tcl flow/tresco_hdm/corner_timing.tcl \
	  flow/tresco_hdm/eco.tcl flow/tresco_hdm/eco_route.tcl flow/tresco_hdm/trim_rounds.sh flow/tresco_hdm/balance.tcl \
	  flow/tresco_hdm/eco_slew.tcl flow/tresco_hdm/eco_tune.tcl \
	  constraints/tresco_hdm/shift.sdc)

# The sessions up to the hold session's route make 6_eco_route, from which the trim rounds start; a run stopped in
# the rounds starts again there.
$(TOP_DIR)/6_eco_route.odb: $(TOP_DIR)/eco.stamp
	ECO_PHASE=balance $(OPENROAD) flow/tresco_hdm/eco.tcl > $(TOP_DIR)/eco_balance.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_balance.log; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/eco_balance.log)
	ECO_ROUTE_RESULT=6_eco_balance ECO_ROUTE_CORNER=ss ECO_ROUTE_CLOCKS=1 ECO_ROUTE_LOG=eco_route_balance.log \
	  $(OPENROAD) flow/tresco_hdm/eco_route.tcl > $(TOP_DIR)/eco_route_balance.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_route_balance.log; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/eco_route_balance.log)
	$(OPENROAD) flow/tresco_hdm/eco_tune.tcl > $(TOP_DIR)/eco_tune.log 2>&1 || { tail -20 $(TOP_DIR)/eco_tune.log; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/eco_tune.log)
	ECO_PHASE=setup $(OPENROAD) flow/tresco_hdm/eco.tcl > $(TOP_DIR)/eco_setup.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_setup.log; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/eco_setup.log)
	ECO_PHASE=hold $(OPENROAD) flow/tresco_hdm/eco.tcl > $(TOP_DIR)/eco_hold.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_hold.log; rm -f $@; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/eco_hold.log)
	ECO_ROUTE_RESULT=6_eco_route ECO_ROUTE_CORNER=ff ECO_ROUTE_LOG=eco_route_hold.log \
	  $(OPENROAD) flow/tresco_hdm/eco_route.tcl > $(TOP_DIR)/eco_route_hold.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/eco_route_hold.log; rm -f $@; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/eco_route_hold.log)

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco_route.odb
	flow/tresco_hdm/trim_rounds.sh $(TOP_DIR) $(TRIM_ROUNDS) $(OPENROAD) || { rm -f $@; exit 1; }
	$(OPENROAD) flow/tresco_hdm/eco_slew.tcl > $(TOP_DIR)/eco_slew.log 2>&1 || { tail -20 $(TOP_DIR)/eco_slew.log; rm -f $@; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/eco_slew.log)

# Final layout: fill, supplies, DEF and GDS with the lane's layout merged in. The SRAM stand-ins have no layout.
$(TOP_DIR)/final.stamp: $(TOP_DIR)/6_eco.odb FORCE
	$(call update_stamp,$(TOP_DIR)/eco.stamp $(LANE_LEF) $(LANE_GDS) $(TOP_SETUP) flow/lib/route.tcl flow/tresco_hdm/final.tcl flow/tresco_hdm/rail_vias.tcl \
	  scripts/write_gds.py)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/final.stamp
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/tresco_hdm/final.tcl > $(TOP_DIR)/final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/final.log; exit 1; }
	$(call check_sdc_names,$(TOP_DIR)/final.log)
	/usr/bin/time -f "%e s, %M kB" -o $(TOP_DIR)/6_final_gds.time $(PYTHON_EXE) scripts/write_gds.py \
	  --def $(TOP_DIR)/6_final.def --top tresco_hdm --out $(TOP_DIR)/6_final.gds \
	  --lef $(LANE_LEF) --gds $(LANE_GDS) --allow-empty 'fake(ram|regfile).*' > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds.log; rm -f $@; exit 1; }
