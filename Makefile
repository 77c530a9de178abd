BLOCK   ?= l1_bank
THREADS ?= 8
BUILD   ?= build/$(BLOCK)
LOGS    := $(BUILD)/logs

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BLOCK   := $(BLOCK)
export FLOW_BUILD   := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_SDC     := sdc/$(BLOCK)_func.sdc
SDC := $(FLOW_SDC)

RTL_FILES ?= $(shell tclsh flow/lib/design_files.tcl designs/$(BLOCK).json)
export RTL_FILES

OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS    := yosys -q -c
TOOLS    := $(shell openroad -version) $(shell yosys -V)
export STAMP_TEXT := $(TOOLS) threads=$(THREADS) block=$(BLOCK)

SETUP     := flow/lib/platform.tcl flow/$(BLOCK)/setup.tcl
LIBRARY   := $(SETUP) flow/lib/util.tcl
FLOORPLAN := flow/lib/floorplan_util.tcl flow/lib/scan.tcl

.DELETE_ON_ERROR:

.PHONY: signoff
.PHONY: all ci_flow synth floorplan pdn gplace resize place report cts groute route fill gds \
	eco reports signoff_bank check_floorplan test_check_floorplan early clean FORCE

all: place report check_floorplan

ci_flow: place report check_floorplan test_check_floorplan early

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn:       $(BUILD)/2_floorplan.odb
gplace:    $(BUILD)/3_1_gplace.odb
resize:    $(BUILD)/3_2_resize.odb
place:     $(BUILD)/3_place.odb
report:    $(BUILD)/reports/3_place.txt
cts:       $(BUILD)/4_cts.odb
groute:    $(BUILD)/5_1_grt.odb
route:     $(BUILD)/5_route.odb
eco:       $(BUILD)/5_2_eco.odb
fill:      $(BUILD)/final.odb
gds:       $(BUILD)/final.gds
reports:   $(foreach stage,3_place 4_cts 5_1_grt 5_route final,$(BUILD)/reports/$(stage).txt)

# A stage reruns only when the checksum of its inputs changes, because
# a fresh checkout gives every file a new time.
$(BUILD)/.%.sum: FORCE
	@mkdir -p $(LOGS)
	@flow/lib/stamp.sh $@ $(filter-out FORCE,$^)

# STAGE RUNNER
# run_stage LOG_DIR,STAGE,COMMAND, for both levels. A constraint that matches
# nothing is only a warning to the timer, so the log is searched for it.
define run_stage
	@mkdir -p $(1)
	@echo "$(notdir $(patsubst %/logs,%,$(1))): $(2)"
	@start=$$(date +%s); \
	$(3) > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(1)/$(2).time
	@! grep "WARNING STA-.* not found" $(1)/$(2).log
	@cat $(1)/$(2).time
endef

# ABC hangs where TMPDIR is a long path, so synthesis gets /tmp.
$(BUILD)/.synth.sum: flow/lib/synth.tcl $(SETUP) $(RTL_FILES)
$(BUILD)/1_synth.v: $(BUILD)/.synth.sum
	$(call run_stage,$(LOGS),synth,TMPDIR=/tmp $(YOSYS) flow/lib/synth.tcl)
	cp $@ $(BUILD)/synth.v

$(BUILD)/.floorplan.sum: $(BUILD)/1_synth.v flow/lib/floorplan.tcl flow/$(BLOCK)/floorplan.tcl \
	$(LIBRARY) $(FLOORPLAN)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/.floorplan.sum
	$(call run_stage,$(LOGS),floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$(BUILD)/.pdn.sum: $(BUILD)/2_1_floorplan.odb flow/lib/pdn.tcl flow/$(BLOCK)/pdn.tcl \
	$(LIBRARY) $(FLOORPLAN)
$(BUILD)/2_floorplan.odb: $(BUILD)/.pdn.sum
	$(call run_stage,$(LOGS),pdn,$(OPENROAD) flow/lib/pdn.tcl)

$(BUILD)/.gplace.sum: $(BUILD)/2_floorplan.odb flow/lib/global_place.tcl flow/lib/scan.tcl \
	flow/lib/spare_cells.tcl \
	$(LIBRARY) $(SDC)
$(BUILD)/3_1_gplace.odb: $(BUILD)/.gplace.sum
	$(call run_stage,$(LOGS),gplace,$(OPENROAD) flow/lib/global_place.tcl)

$(BUILD)/.resize.sum: $(BUILD)/3_1_gplace.odb flow/lib/resize.tcl $(LIBRARY) $(SDC)
$(BUILD)/3_2_resize.odb: $(BUILD)/.resize.sum
	$(call run_stage,$(LOGS),resize,$(OPENROAD) flow/lib/resize.tcl)

$(BUILD)/.place.sum: $(BUILD)/3_2_resize.odb flow/lib/detail_place.tcl $(LIBRARY)
$(BUILD)/3_place.odb: $(BUILD)/.place.sum
	$(call run_stage,$(LOGS),place,$(OPENROAD) flow/lib/detail_place.tcl)

$(BUILD)/.cts.sum: $(BUILD)/3_place.odb flow/lib/clock.tcl flow/$(BLOCK)/clock.tcl $(LIBRARY) $(SDC)
$(BUILD)/4_cts.odb: $(BUILD)/.cts.sum
	$(call run_stage,$(LOGS),cts,$(OPENROAD) flow/lib/clock.tcl)

$(BUILD)/.groute.sum: $(BUILD)/4_cts.odb flow/lib/global_route.tcl flow/$(BLOCK)/global_route.tcl \
	flow/$(BLOCK)/route.tcl $(LIBRARY) $(SDC)
$(BUILD)/5_1_grt.odb: $(BUILD)/.groute.sum
	$(call run_stage,$(LOGS),groute,$(OPENROAD) flow/lib/global_route.tcl)

$(BUILD)/.route.sum: $(BUILD)/5_1_grt.odb flow/lib/detail_route.tcl flow/$(BLOCK)/route.tcl $(LIBRARY)
$(BUILD)/5_route.odb: $(BUILD)/.route.sum
	$(call run_stage,$(LOGS),route,$(OPENROAD) flow/lib/detail_route.tcl)

# A block with an ECO script repairs its routed database before fill.
ROUTED := $(if $(wildcard flow/$(BLOCK)/eco.tcl),5_2_eco,5_route)
# The ECO reads the parasitics that the routed stage's report extracts.
$(BUILD)/.eco.sum: $(BUILD)/5_route.odb $(BUILD)/reports/5_route.txt flow/$(BLOCK)/eco.tcl flow/lib/hold_cells.tcl \
	flow/$(BLOCK)/route.tcl $(LIBRARY) $(SDC)
$(BUILD)/5_2_eco.odb: $(BUILD)/.eco.sum
	$(call run_stage,$(LOGS),eco,$(OPENROAD) flow/$(BLOCK)/eco.tcl)

$(BUILD)/.fill.sum: $(BUILD)/$(ROUTED).odb flow/lib/fill.tcl $(LIBRARY)
$(BUILD)/final.odb: $(BUILD)/.fill.sum
	$(call run_stage,$(LOGS),fill,FILL_SOURCE=$(ROUTED) $(OPENROAD) flow/lib/fill.tcl)

# KLayout reads the DEF that the fill stage writes beside the database.
PYTHON_EXE ?= python3
MACRO_NAMES := $(shell echo 'source flow/$(BLOCK)/setup.tcl; puts $$macro_names' | tclsh)
$(BUILD)/.gds.sum: $(BUILD)/final.odb flow/lib/gds.py flow/$(BLOCK)/setup.tcl
$(BUILD)/final.gds: $(BUILD)/.gds.sum
	$(call run_stage,$(LOGS),gds,$(PYTHON_EXE) flow/lib/gds.py $(BUILD)/final.def $@ $(MACRO_NAMES))

# REPORTS
REPORT_SCRIPTS := flow/lib/report.tcl flow/lib/report_util.tcl
$(BUILD)/.report.sum: $(BUILD)/3_place.odb $(REPORT_SCRIPTS) $(LIBRARY) $(SDC)
$(BUILD)/reports/3_place.txt: $(BUILD)/.report.sum
	$(call run_stage,$(LOGS),report,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/report.tcl)

$(BUILD)/.report_4_cts.sum: $(BUILD)/4_cts.odb $(REPORT_SCRIPTS) $(LIBRARY) $(SDC)
$(BUILD)/.report_5_1_grt.sum: $(BUILD)/5_1_grt.odb $(REPORT_SCRIPTS) $(LIBRARY) $(SDC)
$(BUILD)/.report_5_route.sum: $(BUILD)/5_route.odb $(REPORT_SCRIPTS) $(LIBRARY) $(SDC)
$(BUILD)/.report_final.sum: $(BUILD)/final.odb $(REPORT_SCRIPTS) $(LIBRARY) $(SDC)
$(BUILD)/reports/%.txt: $(BUILD)/.report_%.sum
	$(call run_stage,$(LOGS),report_$*,REPORT_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/report.tcl)

# SIGN-OFF
signoff_bank: $(BUILD)/final.odb $(BUILD)/final.gds
	nice signoff run -j $(THREADS) signoff/$(BLOCK).toml --out build/signoff_bank --record

# Both levels from the checkout to GDS, their whole sign-off runs, and the
# project's own checks on the final layouts. The partition's sign-off, its
# reports and its scan shift run beside the top's flow; the top's sign-off
# runs beside its reports, its scan shift and the gate-level latency run,
# which read the final databases only. The top's run comes after the
# partition's, because its levels check reads that report. The four-state
# reset check runs on the RTL and on both final netlists. Each own check
# writes its exit status to build/checks/NAME.rc and its output to NAME.out,
# and the target fails at the end if any check failed or left no status, so
# that one miss does not hide the others.
SIGNOFF_BANK_OUT := build/signoff_bank
SIGNOFF_TOP_OUT  := build/signoff_top
OWN_CHECKS := scan_shift_partition scan_shift_top latency_gates reset_xcheck aclken_phase flat_timing vt_share \
	latency_table

# own_check NAME,COMMAND: the target itself always succeeds.
define own_check
	@mkdir -p build/checks
	@rm -f build/checks/$(1).rc
	@{ $(2); echo $$? > build/checks/$(1).rc; } 2>&1 | tee build/checks/$(1).out
endef

.PHONY: signoff own_scan_shift_partition own_scan_shift_top own_latency_gates own_reset_xcheck
signoff:
	@rm -f $(foreach check,$(OWN_CHECKS),build/checks/$(check).rc)
	@echo "signoff: started $$(date -u '+%F %T')"
	$(MAKE) gds
	$(MAKE) -j 4 reports signoff_bank top_gds top_picture own_scan_shift_partition
	$(MAKE) -j 4 top_signoff top_reports own_scan_shift_top own_latency_gates own_reset_xcheck
	$(call own_check,aclken_phase,scripts/aclken_phase)
	$(call own_check,flat_timing,scripts/flat_timing --top $(SIGNOFF_TOP_OUT) --bank $(SIGNOFF_BANK_OUT))
	$(call own_check,vt_share,scripts/vt_share build/l1_bank/final.odb build/tillite_l1/final.odb)
	$(call own_check,latency_table,$(MAKE) latency_table LATENCY_RTL_LOG=$(SIGNOFF_TOP_OUT)/bench/run.test=latency.log)
	@echo "signoff: ended $$(date -u '+%F %T')"
	@failed=0; for check in $(OWN_CHECKS); do \
	  rc=$$(cat build/checks/$$check.rc 2>/dev/null); \
	  if [ "$$rc" = 0 ]; then echo "own check $$check: passed"; \
	  else echo "own check $$check: FAILED (status $${rc:-missing}, build/checks/$$check.out)"; failed=1; fi; \
	done; exit $$failed

own_scan_shift_partition: build/l1_bank/final.odb
	$(call own_check,scan_shift_partition,scripts/scan_shift --partition build/l1_bank/final.odb)

own_scan_shift_top: build/tillite_l1/final.odb build/l1_bank/final.odb
	$(call own_check,scan_shift_top,scripts/scan_shift --top build/tillite_l1/final.odb --bank build/l1_bank/final.odb)

own_latency_gates: build/tillite_l1/final.odb build/l1_bank/final.odb
	$(call own_check,latency_gates,$(MAKE) $(LATENCY_GATE_LOG))

own_reset_xcheck: build/tillite_l1/final.odb build/l1_bank/final.odb
	$(call own_check,reset_xcheck,scripts/reset_xcheck --netlists final)

check_floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Each bad input names the check that must catch it on its first line.
test_check_floorplan: $(BUILD)/3_place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	  expected=$$(sed -n '1s/^# Expected to fail: //p' $$case); \
	  log=$(LOGS)/$$(basename $$case .tcl).log; \
	  CHECK_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; \
	  if grep -q "^FAIL  $$expected " $$log; then echo "$$case: $$expected failed as it must"; \
	  else echo "$$case: $$expected did not fail"; exit 1; fi; \
	done

early: $(BUILD)/3_place.odb
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/3_place.odb

clean:
	rm -rf $(BUILD)

include model/model.mk
include flow/tillite_l1/top.mk
include flow/handoff.mk
include flow/latency.mk
include ci.mk
