# functional ECO on the routed database
# eco-flow synthesises the variant's tree, patches the routed base with the registers whose
# next state changed, extracts the result in a session of its own, times it and reports the
# cells added, removed, moved and resized. eco2only is the one-line credit change alone.
ECO_PATCHES_eco2only := eco/eco2.patch
ECO_BASE_DB ?= $(OUT)/8_3_eco.odb
ECO_BASE_NETLIST ?= $(OUT)/1_synth.v
ECO_OUT = $(ECO_BUILD)/$(VARIANT)

.PHONY: eco-synth eco-flow eco-report eco-report-fails

eco-synth: eco-rtl
	mkdir -p $(ECO_OUT)/synth
	cd $(ECO_TREE) && OUT_DIR=$(abspath $(ECO_OUT))/synth LANES=$(LANES) \
	  RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
	  yosys -q -l $(abspath $(ECO_OUT))/synth/1_synth.log -c flow/synth.tcl
	grep -E "cells$$|Chip area" $(ECO_OUT)/synth/synth_stat.txt

# timing of the patched database at both corners, and its cells against the base
define eco_report_steps
	ECO_BASE_DB=$(ECO_OUT)/9_eco.odb ECO_SPEF=$(ECO_OUT)/9_eco.spef ECO_RESULT=$(ECO_OUT)/9_eco \
	  $(OPENROAD) flow/eco_patch.tcl 2>&1 | tee $(ECO_OUT)/9_eco_timing.log
	status=0; \
	openroad -no_init -no_splash -exit -python scripts/eco_report.py $(ECO_BASE_DB) $(ECO_OUT)/9_eco.odb > $(ECO_OUT)/9_eco_cells.txt || status=$$?; \
	grep -E "^(eco_report|PASS|FAIL)" $(ECO_OUT)/9_eco_cells.txt; exit $$status
endef

eco-flow: eco-synth
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) ECO_NETLIST=$(ECO_OUT)/synth/1_synth.v \
	  ECO_RESULT=$(ECO_OUT)/9_eco $(OPENROAD) flow/eco_patch.tcl 2>&1 | tee $(ECO_OUT)/9_eco.log
	DATABASE=$(ECO_OUT)/9_eco.odb SPEF=$(ECO_OUT)/9_eco.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_OUT)/9_eco_extract.log
	$(eco_report_steps)

eco-report:
	$(eco_report_steps)

# the report must reject a database with 2% of its cells moved by one site
eco-report-fails: $(ECO_BASE_DB)
	mkdir -p $(ECO_BUILD)/bad
	openroad -no_init -no_splash -exit -python scripts/eco_report.py --break move-cells $(ECO_BASE_DB) $(ECO_BUILD)/bad/moved_cells.odb
	if openroad -no_init -no_splash -exit -python scripts/eco_report.py $(ECO_BASE_DB) $(ECO_BUILD)/bad/moved_cells.odb > $(ECO_BUILD)/bad/eco_report.log 2>&1; then \
	  echo "eco-report passed 2% of the cells moved"; exit 1; fi
	grep -q "^FAIL moved" $(ECO_BUILD)/bad/eco_report.log
	@echo "eco-report rejects 2% of the cells moved"
