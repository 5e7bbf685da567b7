# Whole build: both levels to GDS, a full sign-off run of each, then the own checks on the sign-off results
#
# The lane goes first, since the top reads its routed views and GDS. Every step runs even when an earlier sign-off
# run fails, so that one call leaves all figures behind; the target fails if any step did. Each signoff run writes
# build/signoff/<level>, which the flat checks read.
SIGNOFF_JOBS ?= 4
SIGNOFF_STATUS := $(BUILD)/signoff_status.txt
FINAL_CHECK_VARS = CHECK_LANE_NETLIST=$(BUILD)/signoff/hdm_lane/layout/final.v \
  CHECK_TOP_NETLIST=$(BUILD)/signoff/tresco_hdm/layout/final.v CLOCK_STAGE=6_final \
  CLOCK_SPEF_hdm_lane=$(BUILD)/signoff/hdm_lane/parasitics/@CORNER@.spef \
  CLOCK_SPEF_tresco_hdm=$(BUILD)/signoff/tresco_hdm/parasitics/@CORNER@.spef

define signoff_step
	@echo "=== $(1)"; start=$$SECONDS; \
	if $(2); then result=passed; else result=FAILED; fi; \
	echo "$(1) $$result $$((SECONDS - start)) s" | tee -a $(SIGNOFF_STATUS)
endef

# The memory stand-ins' Liberty for sign-off, without the power tables of the kit's copy: the specification fixes
# each macro's power, which the configuration gives as power.macro_mw (see scripts/macro_liberty.py)
MACRO_VIEWS := $(BUILD)/macro_views
MACRO_LIBS := $(addprefix $(MACRO_VIEWS)/,fakeram7_64x256.lib fakeram7_64x21.lib fakeregfile_32x46.lib)
.PHONY: macro-views
macro-views: $(MACRO_LIBS)

$(MACRO_VIEWS)/%.lib: scripts/macro_liberty.py
	@mkdir -p $(@D)
	python3 scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

.PHONY: signoff signoff-lane signoff-top signoff-checks
signoff:
	@mkdir -p $(BUILD); rm -f $(SIGNOFF_STATUS)
	$(call signoff_step,lane-build,$(MAKE) final-lane views-lane)
	$(call signoff_step,lane-signoff,$(MAKE) signoff-lane)
	$(call signoff_step,top-build,$(MAKE) final-top)
	$(call signoff_step,top-signoff,$(MAKE) signoff-top)
	$(call signoff_step,own-checks,$(MAKE) signoff-checks)
	@cat $(SIGNOFF_STATUS); ! grep -q FAILED $(SIGNOFF_STATUS)

# A full run records its figures in runs/signoff.csv (--record), which is committed with the run's record: the
# record check compares each run with the last one recorded. The sixth pass's top run went without it.
signoff-lane:
	signoff run signoff/hdm_lane.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(BUILD)/signoff_hdm_lane.log; exit $${PIPESTATUS[0]}

signoff-top: macro-views
	signoff run signoff/tresco_hdm.toml --record -j $(SIGNOFF_JOBS) 2>&1 | tee $(BUILD)/signoff_tresco_hdm.log; exit $${PIPESTATUS[0]}

signoff-checks:
	$(MAKE) -k own-checks $(FINAL_CHECK_VARS)

# Feed points at the chip's bumps, written from the top's grid into the file that its sign-off configuration includes
.PHONY: power-sources
power-sources: $(BUILD)/tresco_hdm/2_floorplan.odb
	SOURCES_ODB=$< SOURCES_OUT=signoff/tresco_hdm.power.toml openroad -no_init -exit scripts/power_sources.tcl

# Hand-off views of each level after its sign-off run, under build/handoff: GDS, LEF, Liberty at every corner, netlist,
# SPEF and SDC. Each view comes from the level's last stage and sign-off's parasitics of that stage's layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_STAGE_hdm_lane ?= 6_final
HANDOFF_STAGE_tresco_hdm ?= 6_final
HANDOFF_CORNERS := ss tt ff

define handoff_level
	@rm -rf $(HANDOFF)/$(1); mkdir -p $(HANDOFF)/$(1)
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=$(1) CORNER=$$corner HANDOFF_STAGE=$(HANDOFF_STAGE_$(1)) HANDOFF_DIR=$(HANDOFF)/$(1) \
	    $(CHECK_OPENROAD) scripts/handoff.tcl > $(HANDOFF)/$(1)/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$(1)/views_$$corner.log; exit 1; }; \
	  if grep -E "^\[WARNING STA-[0-9]+\] .* not found\.$$" $(HANDOFF)/$(1)/views_$$corner.log | grep -v STA-1652; then \
	    echo "FAIL: the constraints name objects that do not exist ($(HANDOFF)/$(1)/views_$$corner.log)"; exit 1; fi; \
	  cp $(BUILD)/signoff/$(1)/parasitics/$${corner^^}.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	cp $(BUILD)/$(1)/$(HANDOFF_STAGE_$(1)).gds $(HANDOFF)/$(1)/$(1).gds
	cp constraints/$(1)/func.sdc $(HANDOFF)/$(1)/$(1)_func.sdc
	cp constraints/$(1)/shift.sdc $(HANDOFF)/$(1)/$(1)_shift.sdc
	cd $(HANDOFF)/$(1) && for view in $(1).gds $(1).lef $(1).v $(1).pg.v $(1)_func.sdc $(1)_shift.sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef $(1)_$(corner)_clocks.txt); do \
	  [ -s $$view ] || { echo "FAIL: handoff view $$view of $(1) missing or empty"; exit 1; }; \
	done
	@echo "handoff: $(1) from $(HANDOFF_STAGE_$(1)) in $(HANDOFF)/$(1)"
endef

.PHONY: handoff handoff-lane handoff-top
handoff:
	$(call handoff_level,hdm_lane)
	$(call handoff_level,tresco_hdm)

handoff-lane:
	$(call handoff_level,hdm_lane)

handoff-top:
	$(call handoff_level,tresco_hdm)

# Chip-side check of the hand-off: the top's abstract and timing model in a harness of chip ports, every port
# timed against its budget from the mean clock arrival, one corner a session
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
.PHONY: handoff-check
handoff-check:
	status=0; for corner in ss tt ff; do \
	  CORNER=$$corner HANDOFF_VIEWS=$(HANDOFF_CHECK_VIEWS) $(CHECK_ENV) timeout 1800 openroad -no_init -threads 4 -exit \
	    scripts/handoff_check.tcl 2>&1 \
	    | grep -v "^\[INFO"; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

# Worst paths of each mode and corner from the last sign-off runs, committed under runs/reports (generated)
.PHONY: worst-paths
worst-paths:
	mkdir -p runs/reports
	for level in hdm_lane tresco_hdm; do \
	  python3 scripts/worst_paths.py $$level > runs/reports/$${level}_worst_paths.txt || exit 1; \
	done
