SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON ?= python3
LANES ?= 2
# clock tree of the stages from the tree on: trunk (flow/clock_trunk.tcl, default) or builder (OpenROAD's builder)
CLOCK_TREE ?= trunk
export CLOCK_TREE
# delay cells of the leaf balance: buffer (BUFx2 chains) or delay (HB4xp67 chains, flow/clock_balance.tcl)
BALANCE_CELLS ?= buffer
export BALANCE_CELLS
OUT ?= build/wbp
STAMPS := $(OUT)/stamps
LOGS := $(OUT)/logs
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/config.tcl flow/load.tcl

.PHONY: all synth floorplan pdn place cts grt route eco port-clock trim finish views reports lanes1 ci picture check-floorplan check-floorplan-fails clean-flow FORCE
.PHONY: clock-slew clock-slew-fails clock-tree-report clock-tree-report-fails signoff handoff handoff-excerpts

all: place

-include model/python.mk
-include model/murphi/model.mk
-include scripts/fourstate.mk
-include scripts/scan_shift.mk
-include eco/eco.mk
-include eco/eco_flow.mk

# a stage is redone when the content of its inputs changes. Each signature holds a hash of the
# stage's scripts and of the signature before it, and is rewritten only when that hash moves.
# The ECO chain's make runs beside the base's (make signoff), so each writes its own temporary
# file and the move is atomic.
define signature
@mkdir -p $(STAMPS) $(LOGS)
@new=$@.new.$$$$; { echo "$(1)"; cat $(2); } | sha256sum | cut -d' ' -f1 > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
$(STAMPS)/synth.sig: FORCE
	$(call signature,LANES=$(LANES) CLOCK_TREE=$(CLOCK_TREE),design.json $(RTL_FILES) flow/synth.tcl flow/config.tcl)

$(OUT)/1_synth.v: $(STAMPS)/synth.sig
	OUT_DIR=$(OUT) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	grep -E "cells$$|Chip area" $(OUT)/synth_stat.txt

synth: $(OUT)/1_synth.v

lanes1:
	$(MAKE) --no-print-directory OUT=build/flow-lanes1 LANES=1 build/flow-lanes1/1_synth.v

# floorplan, pins, keep-out, macros and taps
$(STAMPS)/floorplan.sig: $(STAMPS)/synth.sig FORCE
	$(call signature,,$< flow/floorplan.tcl $(FLOW_COMMON) constraints/wbp_func.sdc)

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.sig | $(OUT)/1_synth.v
	OUT_DIR=$(OUT) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

floorplan: $(OUT)/2_floorplan.odb

# power grid
$(STAMPS)/pdn.sig: $(STAMPS)/floorplan.sig FORCE
	$(call signature,,$< flow/pdn.tcl flow/config.tcl)

$(OUT)/3_pdn.odb: $(STAMPS)/pdn.sig | $(OUT)/2_floorplan.odb
	OUT_DIR=$(OUT) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

pdn: $(OUT)/3_pdn.odb

# global placement
$(STAMPS)/global_place.sig: $(STAMPS)/pdn.sig FORCE
	$(call signature,,$< flow/global_place.tcl $(FLOW_COMMON) constraints/wbp_func.sdc)

$(OUT)/4_global_place.odb: $(STAMPS)/global_place.sig | $(OUT)/3_pdn.odb
	OUT_DIR=$(OUT) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/4_global_place.log

# scan swap and stitching
$(STAMPS)/scan.sig: $(STAMPS)/global_place.sig FORCE
	$(call signature,,$< flow/scan.tcl flow/config.tcl)

$(OUT)/5_scan.odb: $(STAMPS)/scan.sig | $(OUT)/4_global_place.odb
	OUT_DIR=$(OUT) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/5_scan.log

# repair and detailed placement
$(STAMPS)/place.sig: $(STAMPS)/scan.sig FORCE
	$(call signature,,$< flow/detail_place.tcl $(FLOW_COMMON) constraints/wbp_func.sdc)

$(OUT)/6_place.odb: $(STAMPS)/place.sig | $(OUT)/5_scan.odb
	OUT_DIR=$(OUT) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/6_place.log

place: $(OUT)/6_place.odb

# clock tree
$(STAMPS)/cts.sig: $(STAMPS)/place.sig FORCE
	$(call signature,BALANCE_CELLS=$(BALANCE_CELLS),$< flow/cts.tcl flow/clock_trunk.tcl flow/scan_order.tcl flow/clock_balance.tcl flow/hold.tcl flow/vt.tcl $(FLOW_COMMON) constraints/wbp_func.sdc constraints/wbp_scan.sdc)

$(OUT)/7_cts.odb: $(STAMPS)/cts.sig | $(OUT)/6_place.odb
	OUT_DIR=$(OUT) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log

cts: $(OUT)/7_cts.odb

# global route and its repair
$(STAMPS)/grt.sig: $(STAMPS)/cts.sig FORCE
	$(call signature,,$< flow/route_balance.tcl flow/global_route.tcl flow/clock_balance.tcl flow/hold.tcl flow/hold_recover.tcl flow/vt.tcl $(FLOW_COMMON) constraints/wbp_func.sdc constraints/wbp_scan.sdc)

$(OUT)/8_2_global_route_repaired.odb: $(STAMPS)/grt.sig | $(OUT)/7_cts.odb
	OUT_DIR=$(OUT) $(OPENROAD) flow/route_balance.tcl 2>&1 | tee $(LOGS)/8_route_balance.log
	OUT_DIR=$(OUT) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/8_global_route.log

grt: $(OUT)/8_2_global_route_repaired.odb

# detailed route
$(STAMPS)/route.sig: $(STAMPS)/grt.sig FORCE
	$(call signature,,$< flow/detail_route.tcl $(FLOW_COMMON))

$(OUT)/8_route.odb: $(STAMPS)/route.sig | $(OUT)/8_2_global_route_repaired.odb
	OUT_DIR=$(OUT) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/8_detail_route.log

route: $(OUT)/8_route.odb

# repair on the routed database against its extracted parasitics, and reroute of the touched nets
$(STAMPS)/eco.sig: $(STAMPS)/route.sig FORCE
	$(call signature,,$< flow/eco.tcl flow/routed.tcl flow/reroute.tcl flow/reroute_pins.tcl flow/reroute_stubs.tcl flow/route_again.sh flow/extract.tcl flow/clock_balance.tcl flow/hold.tcl flow/vt.tcl $(FLOW_COMMON) constraints/wbp_func.sdc constraints/wbp_scan.sdc)

# two rounds, each against the parasitics of the wires that the round before it left, each routed
# incrementally (flow/eco.tcl says which nets), and again after a DRT-1231 stop
# (flow/route_again.sh)
$(OUT)/8_3_eco.odb: $(STAMPS)/eco.sig | $(OUT)/8_route.odb
	DATABASE=$(OUT)/8_route.odb SPEF=$(OUT)/8_route.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/8_extract_1.log
	ECO_START=$(OUT)/8_route.odb ECO_SPEF=$(OUT)/8_route.spef ECO_RESULT=$(OUT)/8_3_eco_1 \
	  OPENROAD="$(OPENROAD)" flow/route_again.sh $(LOGS)/8_eco_1.log flow/eco.tcl
	DATABASE=$(OUT)/8_3_eco_1.odb SPEF=$(OUT)/8_3_eco_1.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/8_extract_2.log
	ECO_START=$(OUT)/8_3_eco_1.odb ECO_SPEF=$(OUT)/8_3_eco_1.spef ECO_RESULT=$(OUT)/8_3_eco \
	  OPENROAD="$(OPENROAD)" flow/route_again.sh $(LOGS)/8_eco_2.log flow/eco.tcl

eco: $(OUT)/8_3_eco.odb

# port-register clocks, slew margin, clock drivers and clock repeaters on the repaired, routed
# database (flow/port_clock.tcl says what it does), routed incrementally as the repair stage's
# rounds are
$(STAMPS)/port_clock.sig: $(STAMPS)/eco.sig FORCE
	$(call signature,,$< flow/port_clock.tcl flow/routed.tcl flow/reroute.tcl flow/reroute_pins.tcl flow/reroute_stubs.tcl flow/route_again.sh flow/extract.tcl flow/clock_balance.tcl flow/vt.tcl $(FLOW_COMMON) constraints/wbp_func.sdc constraints/wbp_scan.sdc)

$(OUT)/8_4_port_clock.odb: $(STAMPS)/port_clock.sig | $(OUT)/8_3_eco.odb
	DATABASE=$(OUT)/8_3_eco.odb SPEF=$(OUT)/8_3_eco.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/8_extract_3.log
	ECO_START=$(OUT)/8_3_eco.odb ECO_SPEF=$(OUT)/8_3_eco.spef ECO_RESULT=$(OUT)/8_4_port_clock \
	  OPENROAD="$(OPENROAD)" flow/route_again.sh $(LOGS)/8_port_clock.log flow/port_clock.tcl

port-clock: $(OUT)/8_4_port_clock.odb

# hold cells out of the input paths that still miss setup, slew, setup and hold repair to a margin
# (flow/trim_hold.tcl), routed incrementally, and again after a DRT-1231 stop (flow/route_again.sh).
# The two-corner session shares one port reference register between the corners, so the result is
# then timed one corner a session, as sign-off times it, and any endpoint under the hold margin
# gets delay cells (flow/eco_hold.tcl)
$(STAMPS)/trim.sig: $(STAMPS)/port_clock.sig FORCE
	$(call signature,,$< flow/trim_hold.tcl flow/eco_hold.tcl flow/hold_place.tcl flow/routed.tcl flow/hold.tcl flow/reroute.tcl flow/reroute_pins.tcl flow/reroute_stubs.tcl flow/route_again.sh flow/extract.tcl flow/vt.tcl $(FLOW_COMMON) constraints/wbp_func.sdc constraints/wbp_scan.sdc)

$(OUT)/8_5_trim.odb: $(STAMPS)/trim.sig | $(OUT)/8_4_port_clock.odb
	DATABASE=$(OUT)/8_4_port_clock.odb SPEF=$(OUT)/8_4_port_clock.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/8_extract_4.log
	ECO_START=$(OUT)/8_4_port_clock.odb ECO_SPEF=$(OUT)/8_4_port_clock.spef ECO_RESULT=$(OUT)/8_5_trim_1 \
	  OPENROAD="$(OPENROAD)" flow/route_again.sh $(LOGS)/8_trim.log flow/trim_hold.tcl
	DATABASE=$(OUT)/8_5_trim_1.odb SPEF=$(OUT)/8_5_trim_1.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/8_extract_5.log
	for corner in slow fast; do \
	  ECO_HOLD_CORNER=$$corner ECO_START=$(OUT)/8_5_trim_1.odb ECO_SPEF=$(OUT)/8_5_trim_1.spef ECO_RESULT=$(OUT)/8_5_trim \
	    $(OPENROAD) flow/eco_hold.tcl > $(LOGS)/8_trim_hold_$$corner.log 2>&1 || exit 1; \
	  grep "^eco_hold:" $(LOGS)/8_trim_hold_$$corner.log; \
	done
	ECO_START=$(OUT)/8_5_trim_1.odb ECO_SPEF=$(OUT)/8_5_trim_1.spef ECO_RESULT=$(OUT)/8_5_trim ECO_PREFIX=trim \
	  OPENROAD="$(OPENROAD)" flow/route_again.sh $(LOGS)/8_trim_hold.log flow/eco_hold.tcl

trim: $(OUT)/8_5_trim.odb

# fill, netlist and GDS
$(STAMPS)/finish.sig: $(STAMPS)/trim.sig FORCE
	$(call signature,,$< flow/finish.tcl flow/gds.py flow/vt.tcl $(FLOW_COMMON) constraints/wbp_func.sdc)

$(OUT)/final.odb: $(STAMPS)/finish.sig | $(OUT)/8_5_trim.odb
	OUT_DIR=$(OUT) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/9_finish.log
	$${PYTHON_EXE:-$(PYTHON)} flow/gds.py $(OUT)/final.def $(OUT)/final.gds --picture $(OUT)/final.png 2>&1 | tee $(LOGS)/9_gds.log

finish: $(OUT)/final.odb

# hand-off views: abstract LEF, one Liberty model a corner (each in its own session) and the SDC
$(STAMPS)/views.sig: $(STAMPS)/finish.sig FORCE
	$(call signature,,$< flow/views.tcl flow/vt.tcl flow/config.tcl constraints/wbp_func.sdc)

$(OUT)/wbp_slow.lib $(OUT)/wbp_fast.lib $(OUT)/wbp.lef &: $(STAMPS)/views.sig | $(OUT)/final.odb
	OUT_DIR=$(OUT) CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/10_views_slow.log
	OUT_DIR=$(OUT) CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/10_views_fast.log

views: $(OUT)/wbp_slow.lib $(OUT)/wbp_fast.lib $(OUT)/wbp.lef

# hand-off of one revision: GDS, routed database, netlist, abstract, Liberty and SPEF for each
# corner, the SDC of each mode, the timing reports and the IR report of its sign-off run. The
# kit's extraction rules hold one RC corner, so both corners' SPEF come from the same extraction.
define handoff_copy
	rm -rf $(3)
	mkdir -p $(3)
	cp $(1)/final.gds $(3)/wbp.gds
	cp $(1)/final.odb $(3)/wbp.odb
	cp $(1)/final.v $(3)/wbp.v
	cp $(1)/wbp.lef $(1)/wbp_slow.lib $(1)/wbp_fast.lib $(3)/
	for corner in slow fast; do cp $(1)/final.spef $(3)/wbp_$$corner.spef; done
	cp constraints/wbp_func.sdc constraints/wbp_scan.sdc $(3)/
	cp $(1)/reports/timing_*.rpt $(3)/
	$(PYTHON) scripts/handoff_ir.py $(2) > $(3)/ir_report.txt
	ls $(3)
endef

HANDOFF_ROOT ?= build/handoff
SIGNOFF_OUT ?= build/signoff/wbp
handoff: views reports
	$(call handoff_copy,$(OUT),$(SIGNOFF_OUT),$(HANDOFF_ROOT)/base)

# heads of a hand-off's reports (each clock's worst paths in each mode and corner) and its file
# sizes, for runs/
# make handoff-excerpts HANDOFF_DIR=build/handoff/base EXCERPT_OUT=runs/NN_handoff_excerpts.txt EXCERPT_TITLE="..."
HANDOFF_DIR ?= $(HANDOFF_ROOT)/base
handoff-excerpts:
	{ echo "$(EXCERPT_TITLE)"; echo; \
	  for f in timing_func_fast.rpt timing_func_slow.rpt timing_scan_fast.rpt timing_scan_slow.rpt ir_report.txt; do \
	    echo "== $$f"; test -s $(HANDOFF_DIR)/$$f || exit 1; \
	    if [ $$f = ir_report.txt ]; then head -n 23 $(HANDOFF_DIR)/$$f; \
	    else grep -q "^paths of every group" $(HANDOFF_DIR)/$$f || exit 1; sed '/^paths of every group/,$$d' $(HANDOFF_DIR)/$$f; fi; echo; done; \
	  echo "== files (bytes)"; cd $(HANDOFF_DIR) && for f in *; do echo "$$(stat -c %s $$f) $$f"; done; } > $(EXCERPT_OUT)

# timing reports of the final layout, one session for each mode and corner
$(STAMPS)/reports.sig: $(STAMPS)/finish.sig FORCE
	$(call signature,,$< flow/reports.tcl flow/vt.tcl flow/config.tcl constraints/wbp_func.sdc constraints/wbp_scan.sdc)

TIMING_REPORTS := $(foreach mode,func scan,$(foreach corner,slow fast,$(OUT)/reports/timing_$(mode)_$(corner).rpt))

$(TIMING_REPORTS) &: $(STAMPS)/reports.sig | $(OUT)/final.odb
	for mode in func scan; do for corner in slow fast; do \
	  OUT_DIR=$(OUT) MODE=$$mode CORNER=$$corner $(OPENROAD) flow/reports.tcl > $(LOGS)/11_reports_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	grep -H "worst slack" $(TIMING_REPORTS)

reports: $(TIMING_REPORTS)

# clock tree on the final layout, with its extracted parasitics
clock-slew: $(OUT)/final.odb
	$(PYTHON) scripts/clock_slew.py $(OUT)/final.odb --spef $(OUT)/final.spef

# the slew check must reject the final layout against a limit below its worst clock pin.
clock-slew-fails: $(OUT)/final.odb
	if $(PYTHON) scripts/clock_slew.py $(OUT)/final.odb --spef $(OUT)/final.spef --corners slow --modes func --limit 20 > $(LOGS)/clock_slew_bad.log 2>&1; then \
	  echo "clock-slew passed a 20 ps limit"; exit 1; fi
	grep -q "^FAIL slow func" $(LOGS)/clock_slew_bad.log
	@echo "clock-slew rejects a 20 ps limit"

clock-tree-report: $(OUT)/final.odb
	$(PYTHON) scripts/clock_tree_report.py $(OUT)/final.odb --spef $(OUT)/final.spef --gates

# the report must stop on the placed design, which has no clock tree yet
clock-tree-report-fails: $(OUT)/6_place.odb
	if $(PYTHON) scripts/clock_tree_report.py $(OUT)/6_place.odb --corners slow > $(LOGS)/clock_tree_bad.log 2>&1; then \
	  echo "clock-tree-report read a design without a clock tree"; exit 1; fi
	grep -q "^slow: clk has no buffer or inverter" $(LOGS)/clock_tree_bad.log
	@echo "clock-tree-report stops on a design without a clock tree"

# a clock arrival at every register and macro clock pin of the final layout, one session for each
# mode and corner
.PHONY: clock-coverage clock-coverage-fails
COVERAGE_DATABASE ?= $(OUT)/final.odb
COVERAGE_SPEF ?= $(OUT)/final.spef
COVERAGE_LOGS ?= $(LOGS)
clock-coverage: $(COVERAGE_DATABASE)
	mkdir -p $(COVERAGE_LOGS)
	status=0; \
	for mode in func scan; do for corner in slow fast; do \
	  log=$(COVERAGE_LOGS)/clock_coverage_$${mode}_$$corner.log; \
	  DATABASE=$(COVERAGE_DATABASE) SPEF=$(COVERAGE_SPEF) SDC=constraints/wbp_$$mode.sdc MODE=$$mode CORNER=$$corner \
	    $(OPENROAD) scripts/clock_coverage.tcl > $$log 2>&1 || status=1; \
	  grep "^clock_coverage: $$mode $$corner:" $$log || { tail -n 5 $$log; status=1; }; \
	done; done; \
	exit $$status

# the check must reject the scan constraints with scan_en held at 1 on the port, which leaves the
# registers behind the clock gates untimed
clock-coverage-fails: $(OUT)/final.odb
	mkdir -p $(OUT)/bad $(LOGS)
	{ cat constraints/wbp_scan.sdc; echo "set_case_analysis 1 [get_ports scan_en]"; } > $(OUT)/bad/wbp_scan_port_case.sdc
	if DATABASE=$(OUT)/final.odb SPEF=$(OUT)/final.spef SDC=$(OUT)/bad/wbp_scan_port_case.sdc MODE=scan CORNER=fast \
	    $(OPENROAD) scripts/clock_coverage.tcl > $(LOGS)/clock_coverage_bad.log 2>&1; then \
	  echo "clock-coverage passed scan_en held at 1 on the port"; exit 1; fi
	grep "^clock_coverage: scan fast:" $(LOGS)/clock_coverage_bad.log
	grep -q "^FAIL scan fast" $(LOGS)/clock_coverage_bad.log
	@echo "clock-coverage rejects scan_en held at 1 on the port"

# floorplan and scan targets on the placed design
FLOORPLAN_DATABASE ?= $(OUT)/6_place.odb
check-floorplan: $(FLOORPLAN_DATABASE)
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --start $(OUT)/2_floorplan.odb $(FLOORPLAN_DATABASE)

# the check must reject a placed design with a store macro moved into the keep-out, one with a
# signal wire across it, and one with a third of its cells in SLVT.
check-floorplan-fails: $(OUT)/6_place.odb
	mkdir -p $(OUT)/bad
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --break macro-in-keepout $(OUT)/6_place.odb $(OUT)/bad/macro_in_keepout.odb
	if openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --start $(OUT)/2_floorplan.odb $(OUT)/bad/macro_in_keepout.odb > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan passed a macro in the keep-out"; exit 1; fi
	grep -q "FAIL keepout" $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan rejects a macro in the keep-out"
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --break wire-in-keepout $(OUT)/6_place.odb $(OUT)/bad/wire_in_keepout.odb
	if openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --start $(OUT)/2_floorplan.odb $(OUT)/bad/wire_in_keepout.odb > $(LOGS)/check_floorplan_wire.log 2>&1; then \
	  echo "check-floorplan passed a wire in the keep-out"; exit 1; fi
	grep -q "FAIL keepout wires" $(LOGS)/check_floorplan_wire.log
	@echo "check-floorplan rejects a wire in the keep-out"
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --break slvt $(OUT)/6_place.odb $(OUT)/bad/slvt.odb
	if openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --start $(OUT)/2_floorplan.odb $(OUT)/bad/slvt.odb > $(LOGS)/check_floorplan_slvt.log 2>&1; then \
	  echo "check-floorplan passed a third of the cells in SLVT"; exit 1; fi
	grep -q "FAIL slvt" $(LOGS)/check_floorplan_slvt.log
	@echo "check-floorplan rejects a third of the cells in SLVT"

# sign-off
# The whole flow to the routed base, then two chains side by side: the base's fill, views,
# reports, sign-off run and project checks, and both ECOs on the routed base, each with its
# sign-off run, then the hand-off of eco2. Every check runs, and the target fails if any of them
# failed. RECORD=1 writes the runs' figures to runs/signoff.csv. Each revision's sign-off run is
# followed by a run of the release bars in a folder of its own, since a run empties its folder,
# and the target fails while any item is open.
# Threads are pinned so that the chains share the 15 cores: the base's sign-off run takes 4 and
# its OpenROAD sessions 4; the ECO stage takes 4, and 8 in detailed routing, beside eco1's
# sign-off run at 3; eco2's sign-off run takes 4, beside its checks, views and reports.
RECORD ?=
SIGNOFF_THREADS ?= 4
ECO_SIGNOFF_THREADS ?= 3
SIGNOFF_BASE_CHECKS := clock-slew clock-tree-report clock-tree-report-fails clock-coverage scan-shift fourstate check-floorplan handoff
signoff:
	@echo "signoff: $$(date -u +%T) routed base"
	$(MAKE) --no-print-directory trim
	@echo "signoff: $$(date -u +%T) ECO chain and base sign-off start"
	status=0; \
	( s=0; $(MAKE) --no-print-directory eco-signoff SIGNOFF_THREADS=$(ECO_SIGNOFF_THREADS) || s=1; \
	  echo "signoff: $$(date -u +%T) ECO chain ends"; echo $$s > $(LOGS)/eco_chain.status ) > $(LOGS)/eco_chain.log 2>&1 & \
	$(MAKE) --no-print-directory finish views reports || status=1; \
	echo "signoff: $$(date -u +%T) base sign-off run"; \
	signoff run signoff/wbp.toml -j $(SIGNOFF_THREADS) --out build/signoff/wbp $(if $(RECORD),--record) || status=1; \
	echo "signoff: $$(date -u +%T) base release bars"; \
	signoff run signoff/wbp.toml -j $(SIGNOFF_THREADS) --out build/signoff/wbp-release --release || status=1; \
	for check in $(SIGNOFF_BASE_CHECKS); do \
	  echo "signoff: $$(date -u +%T) $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_DATABASE=$(OUT)/final.odb FLOORPLAN_DATABASE=$(OUT)/final.odb || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	echo "signoff: $$(date -u +%T) base done, waiting for the ECO chain"; \
	wait; \
	cat $(LOGS)/eco_chain.log; \
	[ "$$(cat $(LOGS)/eco_chain.status 2>/dev/null)" = 0 ] || { echo "signoff: ECO chain failed"; status=1; }; \
	echo "signoff: $$(date -u +%T) eco2 hand-off"; \
	$(MAKE) --no-print-directory eco-handoff || { echo "signoff: eco-handoff failed"; status=1; }; \
	echo "signoff: $$(date -u +%T) done, status $$status"; \
	exit $$status

# continuous integration
ci:
	signoff run signoff/wbp.toml --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory place
	signoff run signoff/wbp.toml --early $(OUT)/6_place.odb
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails fourstate scan-shift

# layout picture of the placed design (runs/layout_place.png is made by this target)
picture: $(OUT)/6_place.odb
	DB=$(OUT)/6_place.odb DUMP=$(OUT)/place.dump openroad -no_init -no_splash -exit scripts/layout_dump.tcl
	$${PYTHON_EXE:-$(PYTHON)} scripts/layout_picture.py $(OUT)/place.dump $(OUT)/layout_place.png

clean-flow:
	rm -rf $(OUT)

FORCE:
