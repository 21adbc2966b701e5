# ECO 1: STRICT CONFIDENCE
# Release 1.1 is release 1.0's routed database with a scripted functional change. The
# frozen RTL, bench and documents stay as they are. The patches in eco/strict_confidence
# are applied in order to a copy of them, and the copy is what the ECO's sign-off reads.
ECO            := mrn_eco1
ECO_DIR        := build/$(ECO)
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCHES    := $(sort $(wildcard eco/strict_confidence/*.patch))
ECO_COPIED     := $(sort $(wildcard rtl/*.v tb/*.sv)) doc/specification.rst doc/interface.rst design.json
ECO_CONFIG     := signoff/$(ECO).toml

# PATCHED COPY
# The copy is made again only when the content of the patches or of the copied files
# changes. Its design file names the copy's files from the project's root.
$(ECO_DIR)/src.sha256: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: patches or sources changed"; fi

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E 's#"(rtl|tb|doc)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@

.PHONY: eco_src
eco_src: $(ECO_DIR)/design.json

# FUNCTION OF THE PATCHED RTL
.PHONY: eco_bench eco_function
eco_bench: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_bench

eco_function: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/eco_function

# SYNTHESIS OF THE PATCHED RTL
# Sign-off proves the ECO's netlist against this one, and nothing else is made from it.
.PHONY: eco_synth
eco_synth: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_SOURCES="$(sort $(wildcard $(ECO_SRC)/rtl/*.v))"
