# HIT LATENCY TABLE
# The RTL figures are read from the bench run of the top's whole sign-off
# (make top_signoff), which is never started from here. The gate-level run
# reruns only when the final databases, the bench or its scripts change.
LATENCY_BANK_ODB ?= build/l1_bank/final.odb
LATENCY_TOP_ODB  ?= build/tillite_l1/final.odb
LATENCY_RTL_LOG  ?= build/signoff_top/bench/run.test=latency.log
LATENCY_WORK     ?= build/checks/latency_gates
LATENCY_TABLE    ?= handoff/latency.rst
LATENCY_THREADS  ?= 4

LATENCY_GATE_LOG := $(LATENCY_WORK)/latency.log
LATENCY_INPUTS := $(LATENCY_TOP_ODB) $(LATENCY_BANK_ODB) designs/tillite_l1.json $(wildcard tb/*.sv models/*.sv) \
	scripts/handoff/latency_gates scripts/scan_shift scripts/latency_figures

.PHONY: latency_table

latency_table: $(LATENCY_GATE_LOG) scripts/handoff/latency_table
	scripts/handoff/latency_table --rtl $(LATENCY_RTL_LOG) --gates $(LATENCY_GATE_LOG) --output $(LATENCY_TABLE)

# Both databases are read, never made here, so a missing one stops the rule.
$(LATENCY_WORK)/.inputs.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(LATENCY_TOP_ODB) $(LATENCY_BANK_ODB); do \
	  test -f $$file || { echo "latency_table: $$file does not exist"; exit 1; }; \
	done
	@STAMP_TEXT="$(TOOLS) $$(verilator --version)" flow/lib/stamp.sh $@ $(LATENCY_INPUTS)

$(LATENCY_GATE_LOG): $(LATENCY_WORK)/.inputs.sum
	scripts/handoff/latency_gates --top $(LATENCY_TOP_ODB) --bank $(LATENCY_BANK_ODB) \
	  --work $(LATENCY_WORK) --threads $(LATENCY_THREADS)
