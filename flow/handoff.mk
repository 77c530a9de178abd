# HAND-OFF PACKAGE
# The package is read from the final databases and GDS of both levels, which
# are never made from here: they enter its stamps by checksum only, so that
# no stage of either flow starts from 'make handoff'. The bank views are
# taken from the views target.
HANDOFF_DIR      ?= build/handoff
HANDOFF_WORK     ?= build/handoff_work
HANDOFF_TEXT     ?= handoff
HANDOFF_BANK_ODB ?= build/l1_bank/final.odb
HANDOFF_TOP_ODB  ?= build/tillite_l1/final.odb
HANDOFF_BANK_GDS ?= build/l1_bank/final.gds
HANDOFF_TOP_GDS  ?= build/tillite_l1/final.gds
HANDOFF_VIEWS    ?= build/views
HANDOFF_THREADS  ?= 2

# The mean register clock arrival comes from the partition's sign-off report
# and the margins from a flat timing run. An empty HANDOFF_FLAT leaves the
# margins as not measured, and the budget table says so.
HANDOFF_ARRIVAL ?= build/signoff_bank/report.json
HANDOFF_FLAT    ?= build/checks/flat_timing
HANDOFF_FLAT_FILES := $(if $(HANDOFF_FLAT),$(addprefix $(HANDOFF_FLAT)/,SS.setup.rpt FF.hold.rpt SS.log FF.log))

HANDOFF_LEVELS  := l1_bank tillite_l1
HANDOFF_CORNERS := SS TT FF
HANDOFF_ODB_l1_bank    := $(HANDOFF_BANK_ODB)
HANDOFF_ODB_tillite_l1 := $(HANDOFF_TOP_ODB)
HANDOFF_GDS_l1_bank    := $(HANDOFF_BANK_GDS)
HANDOFF_GDS_tillite_l1 := $(HANDOFF_TOP_GDS)
HANDOFF_FEED_POINTS    := signoff/tillite_l1_feed_points.toml
HANDOFF_SDC := $(wildcard sdc/*.sdc) sdc/l1_bank_budget.tcl
HANDOFF_DOCS := doc/handoff.rst doc/integration.rst doc/interface.rst

HANDOFF_OPENROAD := openroad -no_init -threads $(HANDOFF_THREADS) -exit
handoff_env = FLOW_BLOCK=$(1) FLOW_BUILD=$(HANDOFF_WORK)/$(1) FLOW_THREADS=$(HANDOFF_THREADS)
handoff_library = flow/lib/platform.tcl flow/lib/util.tcl flow/$(1)/setup.tcl

HANDOFF_TEXT_FILES := $(addprefix $(HANDOFF_TEXT)/,pin_order.rst pin_order_l1_bank.csv \
	pin_order_tillite_l1.csv feed_points_tillite_l1.csv budgets.rst budgets_l1_bank.csv)
HANDOFF_FILES := \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/gds/$(level).gds.gz) \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/netlist/$(level).v $(HANDOFF_DIR)/netlist/$(level).pg.v) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef)) \
	$(HANDOFF_DIR)/lef/l1_bank.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/l1_bank_$(corner).lib) \
	$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC) $(HANDOFF_DOCS)) \
	$(patsubst $(HANDOFF_TEXT)/%,$(HANDOFF_DIR)/text/%,$(HANDOFF_TEXT_FILES))

.PHONY: handoff

handoff: $(HANDOFF_TEXT)/manifest.txt
	cp $< $(HANDOFF_DIR)/manifest.txt

# STAMPS
# handoff_stamp FILES: a missing file stops the package here. The timing
# stamp always holds the budget file, so that it never stamps no file and
# changes whenever the list of reports does.
define handoff_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "handoff: $$file does not exist"; exit 1; }; done
	@STAMP_TEXT="$(TOOLS) threads=$(HANDOFF_THREADS)" flow/lib/stamp.sh $@ $(1)
endef

.PRECIOUS: $(HANDOFF_WORK)/.odb_%.sum $(HANDOFF_WORK)/.gds_%.sum

$(HANDOFF_WORK)/.odb_%.sum: FORCE
	$(call handoff_stamp,$(HANDOFF_ODB_$*))

$(HANDOFF_WORK)/.gds_%.sum: FORCE
	$(call handoff_stamp,$(HANDOFF_GDS_$*))

$(HANDOFF_WORK)/.timing.sum: FORCE
	$(call handoff_stamp,sdc/l1_bank_budget.tcl $(HANDOFF_ARRIVAL) $(HANDOFF_FLAT_FILES))

# GDS
$(HANDOFF_DIR)/gds/%.gds.gz: $(HANDOFF_WORK)/.gds_%.sum
	@mkdir -p $(@D)
	gzip -9 -n -c $(HANDOFF_GDS_$*) > $@.tmp
	mv $@.tmp $@

# NETLISTS
$(HANDOFF_DIR)/netlist/l1_bank.v $(HANDOFF_DIR)/netlist/l1_bank.pg.v &: $(HANDOFF_WORK)/.odb_l1_bank.sum \
	scripts/handoff/netlist.tcl $(call handoff_library,l1_bank)
	@mkdir -p $(@D)
	$(call handoff_env,l1_bank) HANDOFF_SOURCE=$(HANDOFF_BANK_ODB) HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/l1_bank.v \
	  HANDOFF_SUPPLY_NETLIST=$(HANDOFF_DIR)/netlist/l1_bank.pg.v $(HANDOFF_OPENROAD) scripts/handoff/netlist.tcl

$(HANDOFF_DIR)/netlist/tillite_l1.v $(HANDOFF_DIR)/netlist/tillite_l1.pg.v &: $(HANDOFF_WORK)/.odb_tillite_l1.sum \
	scripts/handoff/netlist.tcl $(call handoff_library,tillite_l1)
	@mkdir -p $(@D)
	$(call handoff_env,tillite_l1) HANDOFF_SOURCE=$(HANDOFF_TOP_ODB) HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/tillite_l1.v \
	  HANDOFF_SUPPLY_NETLIST=$(HANDOFF_DIR)/netlist/tillite_l1.pg.v $(HANDOFF_OPENROAD) scripts/handoff/netlist.tcl

# PARASITICS
# One corner a session, as the timing views are written.
$(HANDOFF_DIR)/spef/l1_bank_%.spef: $(HANDOFF_WORK)/.odb_l1_bank.sum scripts/handoff/spef.tcl \
	$(call handoff_library,l1_bank)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(call handoff_env,l1_bank) HANDOFF_SOURCE=$(HANDOFF_BANK_ODB) HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff/spef.tcl > $(HANDOFF_WORK)/logs/spef_l1_bank_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/spef_l1_bank_$*.log; exit 1; }

$(HANDOFF_DIR)/spef/tillite_l1_%.spef: $(HANDOFF_WORK)/.odb_tillite_l1.sum scripts/handoff/spef.tcl \
	$(call handoff_library,tillite_l1)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(call handoff_env,tillite_l1) HANDOFF_SOURCE=$(HANDOFF_TOP_ODB) HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff/spef.tcl > $(HANDOFF_WORK)/logs/spef_tillite_l1_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/spef_tillite_l1_$*.log; exit 1; }

# BANK VIEWS AND CONSTRAINTS
$(HANDOFF_DIR)/lef/l1_bank.lef: $(HANDOFF_VIEWS)/l1_bank.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lib/l1_bank_%.lib: $(HANDOFF_VIEWS)/l1_bank_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The partition SDCs read the budget file from their own folder, so it goes
# beside them.
$(HANDOFF_DIR)/sdc/%: sdc/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/doc/%: doc/%
	@mkdir -p $(@D)
	cp $< $@

# PIN ORDER AND BUDGETS
$(HANDOFF_TEXT)/pin_order_l1_bank.csv $(HANDOFF_WORK)/pin_order_l1_bank.facts &: \
	$(HANDOFF_WORK)/.odb_l1_bank.sum scripts/handoff/pin_order.tcl $(call handoff_library,l1_bank)
	@mkdir -p $(HANDOFF_TEXT)
	$(call handoff_env,l1_bank) HANDOFF_SOURCE=$(HANDOFF_BANK_ODB) PIN_ORDER_CSV=$(HANDOFF_TEXT)/pin_order_l1_bank.csv \
	  PIN_ORDER_FACTS=$(HANDOFF_WORK)/pin_order_l1_bank.facts $(HANDOFF_OPENROAD) scripts/handoff/pin_order.tcl

$(HANDOFF_TEXT)/pin_order_tillite_l1.csv $(HANDOFF_TEXT)/feed_points_tillite_l1.csv \
	$(HANDOFF_WORK)/pin_order_tillite_l1.facts &: $(HANDOFF_WORK)/.odb_tillite_l1.sum $(HANDOFF_FEED_POINTS) \
	scripts/handoff/pin_order.tcl $(call handoff_library,tillite_l1)
	@mkdir -p $(HANDOFF_TEXT)
	$(call handoff_env,tillite_l1) HANDOFF_SOURCE=$(HANDOFF_TOP_ODB) \
	  PIN_ORDER_CSV=$(HANDOFF_TEXT)/pin_order_tillite_l1.csv PIN_ORDER_FACTS=$(HANDOFF_WORK)/pin_order_tillite_l1.facts \
	  FEED_POINTS=$(HANDOFF_FEED_POINTS) FEED_POINTS_CSV=$(HANDOFF_TEXT)/feed_points_tillite_l1.csv \
	  $(HANDOFF_OPENROAD) scripts/handoff/pin_order.tcl

$(HANDOFF_TEXT)/pin_order.rst: $(HANDOFF_TEXT)/pin_order_l1_bank.csv $(HANDOFF_WORK)/pin_order_l1_bank.facts \
	$(HANDOFF_TEXT)/pin_order_tillite_l1.csv $(HANDOFF_WORK)/pin_order_tillite_l1.facts \
	scripts/handoff/pin_order_summary.tcl
	tclsh scripts/handoff/pin_order_summary.tcl $(HANDOFF_TEXT)/pin_order_l1_bank.csv \
	  $(HANDOFF_WORK)/pin_order_l1_bank.facts $(HANDOFF_TEXT)/pin_order_tillite_l1.csv \
	  $(HANDOFF_WORK)/pin_order_tillite_l1.facts $@

$(HANDOFF_TEXT)/budgets.rst $(HANDOFF_TEXT)/budgets_l1_bank.csv &: sdc/l1_bank_budget.tcl sdc/l1_bank_func.sdc \
	sdc/l1_bank_shift.sdc $(HANDOFF_TEXT)/pin_order_l1_bank.csv $(HANDOFF_WORK)/.timing.sum \
	scripts/handoff/budgets.tcl
	tclsh scripts/handoff/budgets.tcl --budget sdc/l1_bank_budget.tcl --sdc sdc/l1_bank_func.sdc \
	  --shift-sdc sdc/l1_bank_shift.sdc --pins $(HANDOFF_TEXT)/pin_order_l1_bank.csv \
	  --rst $(HANDOFF_TEXT)/budgets.rst --csv $(HANDOFF_TEXT)/budgets_l1_bank.csv \
	  $(if $(HANDOFF_ARRIVAL),--arrival $(HANDOFF_ARRIVAL)) $(if $(HANDOFF_FLAT),--flat $(HANDOFF_FLAT))

$(HANDOFF_DIR)/text/%: $(HANDOFF_TEXT)/%
	@mkdir -p $(@D)
	cp $< $@

# MANIFEST
$(HANDOFF_TEXT)/manifest.txt: $(HANDOFF_FILES) scripts/handoff/manifest
	scripts/handoff/manifest $(HANDOFF_DIR) $@
