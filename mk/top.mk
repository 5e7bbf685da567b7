# Top floorplan and placement, on the lane's views

TOP_SETUP := flow/tresco_hdm/setup.tcl flow/tresco_hdm/scan.tcl $(FLOW_LIB) constraints/tresco_hdm/func.sdc
LANE_VIEWS := $(LANE_DIR)/views/hdm_lane.lef $(LANE_DIR)/views/hdm_lane_ss.lib $(LANE_DIR)/views/hdm_lane_ff.lib

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/1_synth.v $(LANE_DIR)/views/hdm_lane.lef FORCE
	$(call update_stamp,$(TOP_DIR)/1_synth.v $(LANE_VIEWS) $(TOP_SETUP) flow/tresco_hdm/floorplan.tcl)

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
