# FAULTS FOR THE HYSTERESIS BENCH
# Each patch in tests/cases/hysteresis_fault_*.patch breaks the twice-patched RTL on
# purpose. Its copy gets a design file and a configuration of its own, which differ from
# the ECO's in the design line alone, and the bench must fail on every copy.
HYST_FAULT_PATCHES := $(sort $(wildcard tests/cases/hysteresis_fault_*.patch))
HYST_FAULTS        := $(patsubst tests/cases/hysteresis_fault_%.patch,%,$(HYST_FAULT_PATCHES))
HYST_FAULT_DIR     := $(HYST_DIR)/faults

# FAULTY COPIES
$(HYST_FAULT_DIR)/%/design.json: tests/cases/hysteresis_fault_%.patch $(HYST_DIR)/design.json eco/train_hysteresis/faults.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(HYST_SRC) $(@D)/src
	patch -p1 -d $(@D)/src --batch --forward --no-backup-if-mismatch < $<
	sed 's#"$(HYST_SRC)/#"$(@D)/src/#' $(HYST_DIR)/design.json > $@.new
	! grep -q '"$(HYST_SRC)/' $@.new
	sed 's#^design = .*#design = "$@"#' $(HYST_CONFIG) > $(@D)/$(HYST).toml
	test "$$(diff $(HYST_CONFIG) $(@D)/$(HYST).toml | grep -c '^[<>]')" -eq 2
	mv $@.new $@

# BENCH ON EACH COPY
# Two copies run at a time. A copy is caught when its design check passes and its bench
# fails with a BENCH FAIL line, and the failed cases of each run are listed.
.PHONY: hysteresis_bench_faults
hysteresis_bench_faults: $(foreach fault,$(HYST_FAULTS),$(HYST_FAULT_DIR)/$(fault)/design.json)
	test -n "$(HYST_FAULTS)"
	printf '%s\n' $(HYST_FAULTS) | xargs -P 2 -I NAME sh -c \
	    '$(SIGNOFF) run $(HYST_FAULT_DIR)/NAME/$(HYST).toml --only design,bench -j 4 --out build/signoff/hyst_fault_NAME > $(HYST_FAULT_DIR)/NAME/signoff.log 2>&1; echo $$? > $(HYST_FAULT_DIR)/NAME/signoff.rc'
	@missed=0; \
	for fault in $(HYST_FAULTS); do \
	    folder=build/signoff/hyst_fault_$$fault; \
	    log=$(HYST_FAULT_DIR)/$$fault/signoff.log; \
	    if [ "$$(cat $(HYST_FAULT_DIR)/$$fault/signoff.rc)" = 1 ] && grep -q '^PASS  design' $$log && grep -q '^FAIL  bench' $$log \
	        && grep -qs '^BENCH FAIL' $$folder/bench/run.*.log; then \
	        echo "fault $$fault: caught"; \
	        for run in $$folder/bench/run.*.log; do \
	            cases=$$(sed -n 's/^CASE \([^ ]*\) FAILED.*/\1/p' $$run | tr '\n' ' '); \
	            if grep -q '^BENCH FAIL' $$run; then echo "    $$(basename $$run .log): $${cases:-no case line, see the log}"; fi; \
	        done; \
	    else \
	        echo "fault $$fault: NOT CAUGHT (exit $$(cat $(HYST_FAULT_DIR)/$$fault/signoff.rc), see $$log)"; \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "hysteresis faults: $$missed of $(words $(HYST_FAULTS)) not caught"; \
	test $$missed -eq 0
