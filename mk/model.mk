# Murphi models of the messages and the pipeline (rumur), run outside CI

MODEL_SRC := $(ROOT)/model/murphi
MODEL_DIR := $(ROOT)/$(BUILD)/model
MODEL_TIME := 300

# Each run sets constants of its model and either passes or fails with the given error.
# The failing runs keep the counterexamples of the design decisions.
MESSAGE_RUNS := messages_joint messages_snoop messages_register messages_r4_rule messages_short_cfg_reset
PIPELINE_RUNS := pipeline_window pipeline_window_decoder pipeline_held pipeline_stage1_rule pipeline_decoder_ingress pipeline_busy_s2 pipeline_held_rows pipeline_stall pipeline_ahead_rows
MODEL_RUNS := $(MESSAGE_RUNS) $(PIPELINE_RUNS)

messages_joint_SET :=
messages_joint_EXPECT := pass
messages_snoop_SET := REQUESTS=3 REGISTER_ACCESSES=false
messages_snoop_EXPECT := pass
messages_register_SET := REQUESTS=3 SNOOP_UPDATES=false CFG_RESETS=true
messages_register_EXPECT := pass
messages_r4_rule_SET := REQUESTS=3 REGISTER_ACCESSES=false TRACKER_RULE=1
messages_r4_rule_EXPECT := deadlock
messages_short_cfg_reset_SET := REQUESTS=3 SNOOP_UPDATES=false CFG_RESETS=true RESET_COVERS_ACK=false
messages_short_cfg_reset_EXPECT := invariant "acknowledge with no request" failed

MODEL_DECODER := SNOOP_UPDATES=false DECODER_UPDATES=true
MODEL_HELD := QUEUE_DEPTH=1 IN_FLIGHT=4 LINES=1 OFFERS=4 DECODER_UPDATES=true
MODEL_STALL := QUEUE_DEPTH=1 IN_FLIGHT=4 LINES=1 OFFERS=4 XBAR_STALLS=true
pipeline_window_SET :=
pipeline_window_EXPECT := pass
pipeline_window_decoder_SET := $(MODEL_DECODER)
pipeline_window_decoder_EXPECT := pass
pipeline_held_SET := $(MODEL_HELD)
pipeline_held_EXPECT := pass
pipeline_stage1_rule_SET := TRACKER_RULE=0
pipeline_stage1_rule_EXPECT := snp_done while an unflagged request on the line is in a lane
pipeline_decoder_ingress_SET := $(MODEL_DECODER) DECODER_WAIT_INGRESS=false
pipeline_decoder_ingress_EXPECT := held row decoded with two decoder states
pipeline_busy_s2_SET := $(MODEL_HELD) BUSY_INCLUDES_S2=false
pipeline_busy_s2_EXPECT := held row decoded with two decoder states
pipeline_held_rows_SET := $(MODEL_HELD) FLAG_HELD_ROWS=false
pipeline_held_rows_EXPECT := snp_done while an unflagged request on the line is at the boundary
pipeline_stall_SET := $(MODEL_STALL)
pipeline_stall_EXPECT := pass
pipeline_ahead_rows_SET := $(MODEL_STALL) FLAG_AHEAD_ROWS=false
pipeline_ahead_rows_EXPECT := unflagged request accepted before the allocate written after snp_done

# set the run's constants, and fail when one of them is not found
define model_source
	@mkdir -p $(@D)
	sed -e '' $(foreach s,$($(basename $(@F))_SET),-e 's/^  $(word 1,$(subst =, ,$s)): .*;/  $(subst =,: ,$s);/') $< > $@
	@for s in $(subst =,:@,$($(basename $(@F))_SET)); do grep -q "^  $${s/@/ };" $@ || { echo "$@: constant $${s%%:@*} not set"; rm -f $@; exit 1; }; done
endef

$(MODEL_DIR)/messages_%.m: $(MODEL_SRC)/hdm_messages.m mk/model.mk
	$(model_source)

$(MODEL_DIR)/pipeline_%.m: $(MODEL_SRC)/hdm_pipeline.m mk/model.mk
	$(model_source)

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads 1 --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash or an unexpected result fails the run
MODEL_PASS = [ $$status -eq 0 ] && grep -q "No error found" $@.out
MODEL_CEX = [ $$status -eq 1 ] && grep -qF '$($*_EXPECT)' $@.out

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	@rm -f $@
	@status=0; /usr/bin/time -f "wall %e s" -o $@.time timeout $(MODEL_TIME) $< > $@.out 2>&1 || status=$$?; \
	cat $@.time >> $@.out; \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_TIME) s"; exit 1; fi; \
	if ! { $(if $(filter pass,$($*_EXPECT)),$(MODEL_PASS),$(MODEL_CEX)); }; then \
	  tail -40 $@.out; echo "$*: unexpected result"; exit 1; \
	fi; \
	mv $@.out $@
	@printf "%-28s %-6s %s, %s\n" $* $(if $(filter pass,$($*_EXPECT)),pass,cex) \
	  "$$(grep -o '[0-9]* states, [0-9]* rules fired' $@)" "$$(grep '^wall' $@)"

.PRECIOUS: $(MODEL_DIR)/messages_%.m $(MODEL_DIR)/pipeline_%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

.PHONY: model
model: $(foreach r,$(MODEL_RUNS),$(MODEL_DIR)/$(r).log)

.PHONY: model-clean
model-clean:
	rm -rf $(MODEL_DIR)
