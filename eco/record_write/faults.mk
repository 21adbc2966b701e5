# FAULTS FOR THE RECORD-WRITE CASES
# Each patch in tests/cases/record_write_fault_*.patch takes one term out of the record
# write enable of the mended RTL. It is applied to a copy of release 3.1 and to a copy of
# release 4.0. Each copy gets a design file and a configuration of its own, which differ
# from its level's in the design line alone, and the bench must fail on every copy with
# the case record_write_NAME among the failed ones, where NAME is the fault's.
RECORD_WRITE_FAULT_PATCHES := $(sort $(wildcard tests/cases/record_write_fault_*.patch))
RECORD_WRITE_FAULTS        := $(patsubst tests/cases/record_write_fault_%.patch,%,$(RECORD_WRITE_FAULT_PATCHES))
RECORD_WRITE_FAULT_DIR_3_1 := $(INTERLEAVE_DIR)/record_write_faults
RECORD_WRITE_FAULT_DIR_4_0 := $(BANKS16_DIR)/record_write_faults
RECORD_WRITE_FAULT_RUNS    ?= 2
RECORD_WRITE_FAULT_CORES   ?= 4
RECORD_WRITE_FAULT_OUT     ?= build/signoff

# Each copy as its configuration without .toml: folder, fault, level
RECORD_WRITE_FAULT_COPIES := $(foreach fault,$(RECORD_WRITE_FAULTS),$(RECORD_WRITE_FAULT_DIR_3_1)/$(fault)/$(INTERLEAVE) \
                             $(RECORD_WRITE_FAULT_DIR_4_0)/$(fault)/$(BANKS16))

# FAULTY COPIES
$(RECORD_WRITE_FAULT_DIR_3_1)/%/design.json: tests/cases/record_write_fault_%.patch $(INTERLEAVE_DIR)/design.json eco/record_write/faults.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(INTERLEAVE_SRC) $(@D)/src
	patch -p1 -d $(@D)/src --batch --forward --no-backup-if-mismatch < $<
	sed 's#"$(INTERLEAVE_SRC)/#"$(@D)/src/#' $(INTERLEAVE_DIR)/design.json > $@.new
	! grep -q '"$(INTERLEAVE_SRC)/' $@.new
	sed 's#^design = .*#design = "$@"#' $(INTERLEAVE_CONFIG) > $(@D)/$(INTERLEAVE).toml
	test "$$(diff $(INTERLEAVE_CONFIG) $(@D)/$(INTERLEAVE).toml | grep -c '^[<>]')" -eq 2
	mv $@.new $@

$(RECORD_WRITE_FAULT_DIR_4_0)/%/design.json: tests/cases/record_write_fault_%.patch $(BANKS16_DIR)/design.json eco/record_write/faults.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(BANKS16_SRC) $(@D)/src
	patch -p1 -d $(@D)/src --batch --forward --no-backup-if-mismatch < $<
	sed 's#"$(BANKS16_SRC)/#"$(@D)/src/#' $(BANKS16_DIR)/design.json > $@.new
	! grep -q '"$(BANKS16_SRC)/' $@.new
	sed 's#^design = .*#design = "$@"#' $(BANKS16_CONFIG) > $(@D)/$(BANKS16).toml
	test "$$(diff $(BANKS16_CONFIG) $(@D)/$(BANKS16).toml | grep -c '^[<>]')" -eq 2
	mv $@.new $@

# BENCH ON EACH COPY
# A copy is caught when its design check passes, its bench fails with a BENCH FAIL line
# and some run reports the fault's case failed. Each run's output goes to a folder named
# after the level and the fault.
.PHONY: record_write_bench_faults
record_write_bench_faults: $(foreach copy,$(RECORD_WRITE_FAULT_COPIES),$(dir $(copy))design.json)
	test -n "$(RECORD_WRITE_FAULTS)"
	printf '%s\n' $(RECORD_WRITE_FAULT_COPIES) | xargs -P $(RECORD_WRITE_FAULT_RUNS) -I COPY sh -c \
	    'folder=$$(dirname COPY); out=$(RECORD_WRITE_FAULT_OUT)/record_write_fault_$$(basename COPY)_$$(basename $$folder); \
	     $(SIGNOFF) run COPY.toml --only design,bench -j $(RECORD_WRITE_FAULT_CORES) --out $$out > $$folder/signoff.log 2>&1; \
	     echo $$? > $$folder/signoff.rc'
	@missed=0; \
	for copy in $(RECORD_WRITE_FAULT_COPIES); do \
	    folder=$${copy%/*}; \
	    level=$${copy##*/}; \
	    fault=$${folder##*/}; \
	    case_name=record_write_$$fault; \
	    out=$(RECORD_WRITE_FAULT_OUT)/record_write_fault_$${level}_$$fault; \
	    log=$$folder/signoff.log; \
	    if [ "$$(cat $$folder/signoff.rc)" = 1 ] && grep -q '^PASS  design' $$log && grep -q '^FAIL  bench' $$log \
	        && grep -qs '^BENCH FAIL' $$out/bench/run.*.log && grep -qs "^CASE $$case_name FAILED" $$out/bench/run.*.log; then \
	        echo "fault $$fault on $$level: caught by $$case_name"; \
	        for run in $$out/bench/run.*.log; do \
	            cases=$$(sed -n 's/^CASE \([^ ]*\) FAILED.*/\1/p' $$run | tr '\n' ' '); \
	            if grep -q '^BENCH FAIL' $$run; then echo "    $$(basename $$run .log): $${cases:-no case line, see the log}"; fi; \
	        done; \
	    else \
	        echo "fault $$fault on $$level: NOT CAUGHT by $$case_name (exit $$(cat $$folder/signoff.rc), see $$log)"; \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "record-write faults: $$missed of $(words $(RECORD_WRITE_FAULT_COPIES)) not caught"; \
	test $$missed -eq 0
