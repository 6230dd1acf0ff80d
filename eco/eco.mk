# release 1.3: INPUT_WAIT as a change on the routed release 1.2 layout

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/input_wait.patch
ECO_TREES := rtl tb model tests/cases
ECO_DESIGN_JSON := eco/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: eco-src eco-synth

# patched copy of the sources
# the patch must apply exactly, so a source that drifted from release 1.2 stops the build here
$(ECO_BUILD)/src.sha256: FORCE
	@mkdir -p $(ECO_BUILD)
	@python3 scripts/stamp.py $@ $(ECO_PATCH) $(ECO_TREES)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/patch.log; rm -rf $(ECO_SRC); exit 1; }
	@grep -c '^patching file' $(ECO_BUILD)/patch.log | sed 's/^/patched files: /'
	@touch $@

eco-src: $(ECO_SRC)/applied

# synthesis of the patched RTL with the base's script and settings
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON)
