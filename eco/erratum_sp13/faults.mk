# FAULTS FOR THE ERRATUM'S BENCH
# Each patch in tests/cases/erratum_fault_*.patch breaks the compact copy's RTL on
# purpose. Its copy gets a design file and a configuration of its own, which differ from
# the compact level's in the design line alone, and the bench must fail on every copy
# with the erratum's case among the failed ones.
COMPACT_FAULT_PATCHES := $(sort $(wildcard tests/cases/erratum_fault_*.patch))
COMPACT_FAULTS        := $(patsubst tests/cases/erratum_fault_%.patch,%,$(COMPACT_FAULT_PATCHES))
COMPACT_FAULT_DIR     := $(COMPACT_DIR)/faults
COMPACT_FAULT_CASE    := bist_end_training

# FAULTY COPIES
$(COMPACT_FAULT_DIR)/%/design.json: tests/cases/erratum_fault_%.patch $(COMPACT_DIR)/design.json eco/erratum_sp13/faults.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(COMPACT_SRC) $(@D)/src
	patch -p1 -d $(@D)/src --batch --forward --no-backup-if-mismatch < $<
	sed 's#"$(COMPACT_SRC)/#"$(@D)/src/#' $(COMPACT_DIR)/design.json > $@.new
	! grep -q '"$(COMPACT_SRC)/' $@.new
	sed 's#^design = .*#design = "$@"#' $(COMPACT_CONFIG) > $(@D)/$(COMPACT).toml
	test "$$(diff $(COMPACT_CONFIG) $(@D)/$(COMPACT).toml | grep -c '^[<>]')" -eq 2
	mv $@.new $@

# BENCH ON EACH COPY
# Two copies run at a time. A copy is caught when its design check passes, its bench
# fails with a BENCH FAIL line and some run reports the erratum's case failed.
.PHONY: compact_bench_faults
compact_bench_faults: $(foreach fault,$(COMPACT_FAULTS),$(COMPACT_FAULT_DIR)/$(fault)/design.json)
	test -n "$(COMPACT_FAULTS)"
	printf '%s\n' $(COMPACT_FAULTS) | xargs -P 2 -I NAME sh -c \
	    '$(SIGNOFF) run $(COMPACT_FAULT_DIR)/NAME/$(COMPACT).toml --only design,bench -j 4 --out build/signoff/compact_fault_NAME > $(COMPACT_FAULT_DIR)/NAME/signoff.log 2>&1; echo $$? > $(COMPACT_FAULT_DIR)/NAME/signoff.rc'
	@missed=0; \
	for fault in $(COMPACT_FAULTS); do \
	    folder=build/signoff/compact_fault_$$fault; \
	    log=$(COMPACT_FAULT_DIR)/$$fault/signoff.log; \
	    if [ "$$(cat $(COMPACT_FAULT_DIR)/$$fault/signoff.rc)" = 1 ] && grep -q '^PASS  design' $$log && grep -q '^FAIL  bench' $$log \
	        && grep -qs '^BENCH FAIL' $$folder/bench/run.*.log && grep -qs '^CASE $(COMPACT_FAULT_CASE) FAILED' $$folder/bench/run.*.log; then \
	        echo "fault $$fault: caught"; \
	        for run in $$folder/bench/run.*.log; do \
	            cases=$$(sed -n 's/^CASE \([^ ]*\) FAILED.*/\1/p' $$run | tr '\n' ' '); \
	            if grep -q '^BENCH FAIL' $$run; then echo "    $$(basename $$run .log): $${cases:-no case line, see the log}"; fi; \
	        done; \
	    else \
	        echo "fault $$fault: NOT CAUGHT by $(COMPACT_FAULT_CASE) (exit $$(cat $(COMPACT_FAULT_DIR)/$$fault/signoff.rc), see $$log)"; \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "erratum faults: $$missed of $(words $(COMPACT_FAULTS)) not caught"; \
	test $$missed -eq 0
