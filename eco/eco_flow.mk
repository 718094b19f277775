# functional ECO on the routed database
# eco-flow synthesises the variant's tree, patches its start database, extracts the result in a
# session of its own, times it and reports the cells added, removed, moved and resized. eco1
# starts from the routed base, eco2 from eco1's routed database, and eco2only (ECO 2 alone) from
# the base. ECO_BASE names the folder of the routed base, so that the same targets run on
# another build of it.
# The netlist change of a variant is its script eco/NAME.tcl where that exists (NAME is eco2 for
# eco2only), else the patch that the stage computes from the two netlists. ECO_PATCH names
# another prepared patch. The patched RTL is synthesised either way, since the sign-off
# configuration's equiv check proves the patched database against it.
ECO_PATCHES_eco2only := eco/eco2.patch
ECO_CHANGE = $(if $(filter eco2only,$(VARIANT)),eco2,$(VARIANT))
ECO_PATCH ?= $(wildcard eco/$(ECO_CHANGE).tcl)
ECO_BASE ?= $(OUT)
ECO_BASE_DB ?= $(ECO_BASE)/8_5_trim.odb
ECO_OUT = $(ECO_BUILD)/$(VARIANT)
ECO_START_eco1 = $(ECO_BASE_DB)
ECO_START_eco2 = $(ECO_BUILD)/eco1/9_eco.odb
ECO_START_eco2only = $(ECO_BASE_DB)
ECO_START = $(ECO_START_$(VARIANT))

.PHONY: eco-synth eco-flow eco-report eco-report-fails eco-finish eco-checks eco-signoff-variant eco-signoff-rest eco-signoff

eco-synth: eco-rtl
	mkdir -p $(ECO_OUT)/synth
	cd $(ECO_TREE) && OUT_DIR=$(abspath $(ECO_OUT))/synth LANES=$(LANES) \
	  RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
	  yosys -q -l $(abspath $(ECO_OUT))/synth/1_synth.log -c flow/synth.tcl
	grep -E "cells$$|Chip area" $(ECO_OUT)/synth/synth_stat.txt

# timing of the patched database at both corners, and its cells against its start
define eco_report_steps
	ECO_BASE_DB=$(ECO_OUT)/9_eco.odb ECO_SPEF=$(ECO_OUT)/9_eco.spef ECO_RESULT=$(ECO_OUT)/9_eco \
	  $(OPENROAD) flow/eco_patch.tcl 2>&1 | tee $(ECO_OUT)/9_eco_timing.log
	status=0; \
	openroad -no_init -no_splash -exit -python scripts/eco_report.py $(ECO_START) $(ECO_OUT)/9_eco.odb \
	  --frozen $(ECO_OUT)/frozen_except.toml > $(ECO_OUT)/9_eco_cells.txt || status=$$?; \
	grep -E "^(eco_report|PASS|FAIL)" $(ECO_OUT)/9_eco_cells.txt; exit $$status
endef

# The patched and routed database (9_eco_1) is extracted and timed one corner a session, and the
# endpoints that it leaves under the hold margin get delay cells, routed incrementally
# (flow/eco_hold.tcl says why), into 9_eco.
eco-flow: eco-synth | $(ECO_START)
	ECO_BASE_DB=$(ECO_START) ECO_NETLIST=$(ECO_OUT)/synth/1_synth.v ECO_PREFIX=$(ECO_CHANGE) \
	  $(if $(ECO_PATCH),ECO_PATCH=$(ECO_PATCH)) ECO_RESULT=$(ECO_OUT)/9_eco_1 \
	  OPENROAD="$(OPENROAD)" flow/route_again.sh $(ECO_OUT)/9_eco_1.log flow/eco_patch.tcl
	DATABASE=$(ECO_OUT)/9_eco_1.odb SPEF=$(ECO_OUT)/9_eco_1.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_OUT)/9_eco_1_extract.log
	for corner in slow fast; do \
	  ECO_HOLD_CORNER=$$corner ECO_START=$(ECO_OUT)/9_eco_1.odb ECO_SPEF=$(ECO_OUT)/9_eco_1.spef ECO_RESULT=$(ECO_OUT)/9_eco \
	    $(OPENROAD) flow/eco_hold.tcl > $(ECO_OUT)/9_eco_hold_$$corner.log 2>&1 || exit 1; \
	  grep "^eco_hold:" $(ECO_OUT)/9_eco_hold_$$corner.log; \
	done
	ECO_START=$(ECO_OUT)/9_eco_1.odb ECO_SPEF=$(ECO_OUT)/9_eco_1.spef ECO_RESULT=$(ECO_OUT)/9_eco ECO_PREFIX=$(ECO_CHANGE) \
	  OPENROAD="$(OPENROAD)" flow/route_again.sh $(ECO_OUT)/9_eco_hold.log flow/eco_hold.tcl
	DATABASE=$(ECO_OUT)/9_eco.odb SPEF=$(ECO_OUT)/9_eco.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_OUT)/9_eco_extract.log
	$(eco_report_steps)

eco-report:
	$(eco_report_steps)

# the report must reject a database with 2% of its cells moved by one site
eco-report-fails: | $(ECO_BASE_DB)
	mkdir -p $(ECO_BUILD)/bad
	openroad -no_init -no_splash -exit -python scripts/eco_report.py --break move-cells $(ECO_BASE_DB) $(ECO_BUILD)/bad/moved_cells.odb
	if openroad -no_init -no_splash -exit -python scripts/eco_report.py $(ECO_BASE_DB) $(ECO_BUILD)/bad/moved_cells.odb > $(ECO_BUILD)/bad/eco_report.log 2>&1; then \
	  echo "eco-report passed 2% of the cells moved"; exit 1; fi
	grep -q "^FAIL moved" $(ECO_BUILD)/bad/eco_report.log
	@echo "eco-report rejects 2% of the cells moved"

# fill, netlist, GDS and parasitics of the patched database, by the base's own finish stage, which
# reads the rebuilt database as FINISH_START. The patched database reaches it through DEF
# (eco/rebuild_db.tcl says why).
eco-finish:
	ECO_DATABASE=$(ECO_OUT)/9_eco.odb ECO_DEF_OUT=$(ECO_OUT)/9_eco.def $(OPENROAD) eco/rebuild_db.tcl 2>&1 | tee $(ECO_OUT)/10_rebuild.log
	rm -f $(ECO_OUT)/8_3_eco.odb
	ECO_DEF=$(ECO_OUT)/9_eco.def ECO_REBUILT=$(ECO_OUT)/8_3_eco.odb $(OPENROAD) eco/rebuild_db.tcl 2>&1 | tee -a $(ECO_OUT)/10_rebuild.log
	OUT_DIR=$(ECO_OUT) FINISH_START=$(ECO_OUT)/8_3_eco.odb $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_OUT)/10_finish.log
	$${PYTHON_EXE:-$(PYTHON)} flow/gds.py $(ECO_OUT)/final.def $(ECO_OUT)/final.gds 2>&1 | tee $(ECO_OUT)/10_gds.log

# scan shift through the chains of the final database, its register clocks in both modes, and
# four-state reset of the variant's RTL
eco-checks:
	status=0; \
	openroad -no_init -no_splash -exit -python scripts/scan_shift.py --database $(ECO_OUT)/final.odb \
	  --chains $(ECO_OUT)/scan_chains.txt --out $(abspath $(ECO_OUT))/scan || status=1; \
	$(MAKE) --no-print-directory clock-coverage COVERAGE_DATABASE=$(ECO_OUT)/final.odb \
	  COVERAGE_SPEF=$(ECO_OUT)/final.spef COVERAGE_LOGS=$(ECO_OUT) || status=1; \
	mkdir -p $(ECO_TREE)/scripts && cp scripts/fourstate.py $(ECO_TREE)/scripts/; \
	(cd $(ECO_TREE) && $(PYTHON) scripts/fourstate.py --out ../fourstate) || status=1; \
	exit $$status

# the whole stage and the sign-off command on one variant. Every step runs, and the target fails
# if any of them failed. With RECORD=1 the sign-off command records the variant's figures under
# its own name in runs/signoff.csv.
eco-signoff-variant:
	status=0; \
	$(MAKE) --no-print-directory eco-flow || status=1; \
	$(MAKE) --no-print-directory eco-signoff-rest || status=1; \
	exit $$status

# fill, the sign-off command with its release bars after it, and the scan and four-state checks
# of a patched database. The checks, and for the hand-off revision its views and timing reports,
# run beside the sign-off command.
eco-signoff-rest:
	status=0; \
	$(MAKE) --no-print-directory eco-finish || status=1; \
	{ s=0; \
	  signoff run signoff/$(VARIANT).toml -j $(SIGNOFF_THREADS) -D eco=$(ECO_OUT) -D start=$(ECO_START) \
	    --out $(ECO_OUT)/signoff $(if $(RECORD),--record) > $(ECO_OUT)/signoff.log 2>&1 || s=1; \
	  signoff run signoff/$(VARIANT).toml -j $(SIGNOFF_THREADS) -D eco=$(ECO_OUT) -D start=$(ECO_START) \
	    --out $(ECO_OUT)/signoff-release --release > $(ECO_OUT)/signoff_release.log 2>&1 || s=1; \
	  exit $$s; } & \
	run=$$!; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	if [ "$(VARIANT)" = "$(HANDOFF_VARIANT)" ]; then \
	  $(MAKE) --no-print-directory eco-handoff-views || status=1; fi; \
	wait $$run || status=1; \
	cat $(ECO_OUT)/signoff.log $(ECO_OUT)/signoff_release.log; \
	exit $$status

# eco2 starts from eco1's routed database as soon as that is written, while eco1 is filled,
# signed off and checked beside it, after the cell report's failing case; eco2's fill and
# sign-off start as soon as eco2 is routed.
ECO2_SIGNOFF_THREADS ?= 4
eco-signoff:
	status=0; \
	$(MAKE) --no-print-directory eco-flow VARIANT=eco1 || status=1; \
	mkdir -p $(ECO_BUILD)/eco1; \
	(s=0; $(MAKE) --no-print-directory eco-report-fails || s=1; \
	  $(MAKE) --no-print-directory eco-signoff-rest VARIANT=eco1 || s=1; \
	  echo $$s > $(ECO_BUILD)/eco1/signoff_rest.status) > $(ECO_BUILD)/eco1/signoff_rest.log 2>&1 & \
	$(MAKE) --no-print-directory eco-flow VARIANT=eco2 || status=1; \
	echo "eco-signoff: $$(date -u +%T) eco2 routed, its fill and sign-off start"; \
	$(MAKE) --no-print-directory eco-signoff-rest VARIANT=eco2 SIGNOFF_THREADS=$(ECO2_SIGNOFF_THREADS) || status=1; \
	wait; \
	cat $(ECO_BUILD)/eco1/signoff_rest.log; \
	[ "$$(cat $(ECO_BUILD)/eco1/signoff_rest.status)" = 0 ] || status=1; \
	exit $$status

# hand-off of a patched revision (eco2 unless named), from its routed database and sign-off run.
# The views and reports are files of their own (make eco-handoff-views), so that they can be
# written while the revision's sign-off run is still going.
HANDOFF_VARIANT ?= eco2
HANDOFF_OUT = $(ECO_BUILD)/$(HANDOFF_VARIANT)
ECO_VIEWS = $(HANDOFF_OUT)/wbp_slow.lib $(HANDOFF_OUT)/wbp_fast.lib $(HANDOFF_OUT)/wbp.lef
ECO_TIMING_REPORTS = $(foreach mode,func scan,$(foreach corner,slow fast,$(HANDOFF_OUT)/reports/timing_$(mode)_$(corner).rpt))
.PHONY: eco-handoff eco-handoff-views

$(ECO_VIEWS) &: $(HANDOFF_OUT)/final.odb
	for corner in slow fast; do \
	  OUT_DIR=$(HANDOFF_OUT) CORNER=$$corner $(OPENROAD) flow/views.tcl > $(HANDOFF_OUT)/11_views_$$corner.log 2>&1 || exit 1; \
	done

$(ECO_TIMING_REPORTS) &: $(HANDOFF_OUT)/final.odb $(HANDOFF_OUT)/final.spef
	for mode in func scan; do for corner in slow fast; do \
	  OUT_DIR=$(HANDOFF_OUT) MODE=$$mode CORNER=$$corner $(OPENROAD) flow/reports.tcl > $(HANDOFF_OUT)/12_reports_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done

eco-handoff-views: $(ECO_VIEWS) $(ECO_TIMING_REPORTS)

eco-handoff: eco-handoff-views
	$(call handoff_copy,$(HANDOFF_OUT),$(HANDOFF_OUT)/signoff,$(HANDOFF_ROOT)/$(HANDOFF_VARIANT))

# Both ECO revisions on the signed-off base of release 1.3. That base comes from the flow of run 21
# (commit 02398d0, OpenROAD's tree builder), built in a work tree of that commit, because this
# commit's flow builds the trunk, which has no signed-off base. Once the base is routed, its fill
# and sign-off run beside the ECO chain, as in make signoff.
RELEASE_BASE_COMMIT ?= 02398d0
RELEASE_BASE_TREE ?= build/release_base
.PHONY: release-ecos

release-ecos:
	[ -d $(RELEASE_BASE_TREE) ] || git worktree add --detach $(RELEASE_BASE_TREE) $(RELEASE_BASE_COMMIT)
	$(MAKE) -C $(RELEASE_BASE_TREE) --no-print-directory trim
	mkdir -p $(ECO_BUILD)
	status=0; \
	$(MAKE) --no-print-directory eco-signoff CLOCK_TREE=builder ECO_BASE=$(abspath $(RELEASE_BASE_TREE))/build/wbp \
	  SIGNOFF_THREADS=$(ECO_SIGNOFF_THREADS) > $(ECO_BUILD)/release_ecos.log 2>&1 & \
	chain=$$!; \
	$(MAKE) -C $(RELEASE_BASE_TREE) --no-print-directory finish || status=1; \
	(cd $(RELEASE_BASE_TREE) && signoff run signoff/wbp.toml -j $(SIGNOFF_THREADS) --out build/signoff/wbp) || status=1; \
	wait $$chain || status=1; \
	cat $(ECO_BUILD)/release_ecos.log; \
	exit $$status
