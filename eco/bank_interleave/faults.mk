# FAULTS FOR THE STRAIGHT-LINE CASE
# Each patch in tests/cases/interleave_fault_*.patch breaks the release 3.1 copy's RTL on
# purpose. Its copy gets a design file and a configuration of its own, which differ from
# the ECO level's in the design line alone, and the bench must fail on every copy with
# the straight-line case among the failed ones.
INTERLEAVE_FAULT_PATCHES := $(sort $(wildcard tests/cases/interleave_fault_*.patch))
INTERLEAVE_FAULTS        := $(patsubst tests/cases/interleave_fault_%.patch,%,$(INTERLEAVE_FAULT_PATCHES))
INTERLEAVE_FAULT_DIR     := $(INTERLEAVE_DIR)/faults
INTERLEAVE_FAULT_CASE    := straight_line

# FAULTY COPIES
$(INTERLEAVE_FAULT_DIR)/%/design.json: tests/cases/interleave_fault_%.patch $(INTERLEAVE_DIR)/design.json eco/bank_interleave/faults.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(INTERLEAVE_SRC) $(@D)/src
	patch -p1 -d $(@D)/src --batch --forward --no-backup-if-mismatch < $<
	sed 's#"$(INTERLEAVE_SRC)/#"$(@D)/src/#' $(INTERLEAVE_DIR)/design.json > $@.new
	! grep -q '"$(INTERLEAVE_SRC)/' $@.new
	sed 's#^design = .*#design = "$@"#' $(INTERLEAVE_CONFIG) > $(@D)/$(INTERLEAVE).toml
	test "$$(diff $(INTERLEAVE_CONFIG) $(@D)/$(INTERLEAVE).toml | grep -c '^[<>]')" -eq 2
	mv $@.new $@

# BENCH ON EACH COPY
# Two copies run at a time. A copy is caught when its design check passes, its bench
# fails with a BENCH FAIL line and some run reports the straight-line case failed.
.PHONY: interleave_bench_faults
interleave_bench_faults: $(foreach fault,$(INTERLEAVE_FAULTS),$(INTERLEAVE_FAULT_DIR)/$(fault)/design.json)
	test -n "$(INTERLEAVE_FAULTS)"
	printf '%s\n' $(INTERLEAVE_FAULTS) | xargs -P 2 -I NAME sh -c \
	    '$(SIGNOFF) run $(INTERLEAVE_FAULT_DIR)/NAME/$(INTERLEAVE).toml --only design,bench -j 4 --out build/signoff/interleave_fault_NAME > $(INTERLEAVE_FAULT_DIR)/NAME/signoff.log 2>&1; echo $$? > $(INTERLEAVE_FAULT_DIR)/NAME/signoff.rc'
	@missed=0; \
	for fault in $(INTERLEAVE_FAULTS); do \
	    folder=build/signoff/interleave_fault_$$fault; \
	    log=$(INTERLEAVE_FAULT_DIR)/$$fault/signoff.log; \
	    if [ "$$(cat $(INTERLEAVE_FAULT_DIR)/$$fault/signoff.rc)" = 1 ] && grep -q '^PASS  design' $$log && grep -q '^FAIL  bench' $$log \
	        && grep -qs '^BENCH FAIL' $$folder/bench/run.*.log && grep -qs '^CASE $(INTERLEAVE_FAULT_CASE) FAILED' $$folder/bench/run.*.log; then \
	        echo "fault $$fault: caught"; \
	        for run in $$folder/bench/run.*.log; do \
	            cases=$$(sed -n 's/^CASE \([^ ]*\) FAILED.*/\1/p' $$run | tr '\n' ' '); \
	            if grep -q '^BENCH FAIL' $$run; then echo "    $$(basename $$run .log): $${cases:-no case line, see the log}"; fi; \
	        done; \
	    else \
	        echo "fault $$fault: NOT CAUGHT by $(INTERLEAVE_FAULT_CASE) (exit $$(cat $(INTERLEAVE_FAULT_DIR)/$$fault/signoff.rc), see $$log)"; \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "interleave faults: $$missed of $(words $(INTERLEAVE_FAULTS)) not caught"; \
	test $$missed -eq 0
