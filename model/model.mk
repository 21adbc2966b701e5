# PROTOCOL MODELS
MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_NAMES := mrn_messages mrn_pipeline

.PHONY: model model_fault
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# A model that stops on an error, a time-out or a crash leaves no log, so make fails.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout 300 $< > $@.run
	grep -q 'No error found' $@.run
	mv $@.run $@

# FAULT MODEL
# The pipeline model with the F1 compare taken out of the P4 remap decision
# must stop with the keep 0 error, or the invariants no longer see that hazard.
model_fault: $(MODEL_DIR)/mrn_pipeline_fault.log

$(MODEL_DIR)/mrn_pipeline_fault.m: model/mrn_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed 's/ & !(f1.valid & f1.tag = candidate)//' $< > $@
	! cmp -s $< $@

$(MODEL_DIR)/mrn_pipeline_fault.log: $(MODEL_DIR)/mrn_pipeline_fault
	if timeout 300 $< > $@.run; then echo 'the fault model passed'; exit 1; fi
	grep -q 'keep 0 while a mapping still names the register' $@.run
	mv $@.run $@
