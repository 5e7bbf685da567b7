# Own sign-off scripts: the figures that the signoff command leaves to the project

CHECK_ENV = ROOT=$(ROOT) BUILD=$(BUILD)
CHECK_OPENROAD = $(CHECK_ENV) openroad -no_init -threads 4 -exit
CHECK_STA = $(CHECK_ENV) sta -no_init -threads 4 -exit

# Inputs
# The synthesized netlists and the tree stage serve until the final views exist, which are then given on make's
# command line. The flat runs read the sign-off netlists and parasitics (FLAT_* in the environment to override).
CHECK_LANE_NETLIST ?= $(BUILD)/hdm_lane/1_synth.v
CHECK_TOP_NETLIST ?= $(BUILD)/tresco_hdm/1_synth.v
CLOCK_STAGE ?= 4_clock
CLOCK_SPEF_hdm_lane ?=
CLOCK_SPEF_tresco_hdm ?=

.PHONY: own-checks floorplan-placed reset-sim gated-share vt-share clock-report clock-report-lane clock-report-top clock-report-flat \
  flat-timing gate-enables scan-flush copy-check

own-checks: floorplan-placed reset-sim gated-share vt-share clock-report flat-timing gate-enables scan-flush copy-check

# Outline, lane utilization, channel widths, layers and chain lengths of both placed levels. Utilization is the
# placement's: the tree, hold buffers and fill add to it later.
floorplan-placed:
	status=0; for level in hdm_lane tresco_hdm; do \
	  LEVEL=$$level CHECK_ODB=$(BUILD)/$$level/3_place.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | grep -v "^\[INFO"; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

# Four-state reset simulation of the RTL
reset-sim:
	$(CHECK_ENV) bash scripts/reset_sim.sh

# Clock gating and SLVT shares, the lane counted four times
gated-share:
	SHARE=gated LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  $(CHECK_OPENROAD) scripts/gated_share.tcl 2>&1 | grep -v "^\[INFO"; exit $${PIPESTATUS[0]}

vt-share:
	SHARE=vt LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  $(CHECK_OPENROAD) scripts/gated_share.tcl 2>&1 | grep -v "^\[INFO"; exit $${PIPESTATUS[0]}

# Insertion delay, skew and clock slew of each level, then of the whole block flat. The window and skew are judged at
# SS in func, the clock slew at every corner and mode.
CLOCK_RUNS := ss:func ff:func ss:shift ff:shift

define clock_level
	status=0; for run in $(CLOCK_RUNS); do \
	  LEVEL=$(1) CORNER=$${run%%:*} MODE=$${run##*:} CLOCK_ODB=$(BUILD)/$(1)/$(CLOCK_STAGE).odb CLOCK_SPEF=$(CLOCK_SPEF_$(1)) \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl 2>&1 | grep -v -e "^\[INFO" -e "STA-1111"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status
endef

clock-report: clock-report-lane clock-report-top clock-report-flat

clock-report-lane:
	$(call clock_level,hdm_lane)

clock-report-top:
	$(call clock_level,tresco_hdm)

clock-report-flat:
	LEVEL=flat CORNER=ss MODE=func $(CHECK_STA) scripts/clock_report.tcl 2>&1 | grep -v -e "^\[INFO" -e "STA-1111"; \
	  exit $${PIPESTATUS[0]}

# Flat setup (SS) and hold (FF) of both levels in every mode, one corner a session
flat-timing:
	status=0; for run in ss:func ff:func ss:shift ff:shift; do \
	  CORNER=$${run%%:*} MODE=$${run##*:} $(CHECK_STA) scripts/flat_timing.tcl 2>&1 | grep -v -e "^\[INFO" -e "STA-1111"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

# Setup of every clock gate's enable, flat at SS in func
gate-enables:
	$(CHECK_STA) scripts/gate_enables.tcl 2>&1 | grep -v -e "^\[INFO" -e "STA-1111"; exit $${PIPESTATUS[0]}

# Scan flush through every chain of each level, at gate level
scan-flush:
	status=0; for level in hdm_lane tresco_hdm; do \
	  LEVEL=$$level $(CHECK_ENV) python3 scripts/scan_flush.py || status=1; \
	done; exit $$status

# Register copies of the final top against their originals: cell function, inputs and kind of clock
COPY_CHECK_ODB ?= $(BUILD)/tresco_hdm/6_final.odb
copy-check:
	CHECK_ODB=$(COPY_CHECK_ODB) $(CHECK_OPENROAD) scripts/copy_check.tcl 2>&1 | grep -v "^\[INFO"; exit $${PIPESTATUS[0]}

# Tap and leaf latency table of the clock tree (doc/clock_latency.rst), flat on the hand-off netlists, which make
# handoff writes from the final databases, with sign-off's parasitics, one corner a session. LATENCY_RUN names the
# run in the generated file's first line.
LATENCY_RUN ?=
LATENCY_TOP_NETLIST ?= $(BUILD)/handoff/tresco_hdm/tresco_hdm.v
LATENCY_LANE_NETLIST ?= $(BUILD)/handoff/hdm_lane/hdm_lane.v
LATENCY_DOC := doc/clock_latency.rst

.PHONY: latency-table
latency-table:
	@[ -n "$(LATENCY_RUN)" ] || { echo "FAIL: name the run, e.g. make latency-table LATENCY_RUN='the third-pass top'"; exit 1; }
	mkdir -p $(BUILD)/checks; rm -f $(BUILD)/checks/clock_latency_*.rst
	for corner in ss ff; do \
	  run=$$([ $$corner = ss ] && echo "$(LATENCY_RUN)"); \
	  CORNER=$$corner LATENCY_RUN="$$run" LATENCY_PART=$(BUILD)/checks/clock_latency_$$corner.rst \
	    FLAT_TOP_NETLIST=$(LATENCY_TOP_NETLIST) FLAT_LANE_NETLIST=$(LATENCY_LANE_NETLIST) \
	    $(CHECK_ENV) timeout 3600 sta -no_init -threads 4 -exit scripts/clock_latency_table.tcl 2>&1 \
	    | grep -v -e "^\[INFO" -e "STA-1111"; [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	done
	cat $(BUILD)/checks/clock_latency_ss.rst $(BUILD)/checks/clock_latency_ff.rst > $(LATENCY_DOC)
	@echo "latency-table: $(LATENCY_DOC)"
