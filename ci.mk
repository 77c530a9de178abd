CI_OUT      := build/ci
CI_CORES    ?= 4
CI_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci ci_lock ci_function_top ci_function_bank ci_levels ci_early_top ci_own_checks pictures

# The two function runs and the flow run side by side.
ci: ci_lock
	$(MAKE) -j3 --no-print-directory ci_function_top ci_function_bank ci_levels

ci_lock:
	signoff lock

# The bench, design rules and mutants of both levels. The partition is tested
# where it stands, inside the top's bench.
ci_function_top:
	signoff run signoff/tillite_l1.toml -j $(CI_CORES) --only $(CI_FUNCTION) --out $(CI_OUT)/tillite_l1

ci_function_bank:
	signoff run signoff/l1_bank.toml -j $(CI_CORES) --only $(CI_FUNCTION) --out $(CI_OUT)/l1_bank

# The partition through placement, its floorplan check and early run, then the
# top's synthesis and early run, then the bad inputs of the own checks, the
# flow cases, the four-state reset check (RTL and synthesized netlists) and
# the phase proof.
ci_levels:
	$(MAKE) --no-print-directory ci_flow
	$(MAKE) --no-print-directory ci_early_top
	$(MAKE) --no-print-directory ci_own_checks

ci_early_top: top_synth
	signoff run signoff/tillite_l1.toml --early build/tillite_l1/1_synth.v --out $(CI_OUT)/tillite_l1.early

ci_own_checks:
	scripts/test_checks
	scripts/test_flow_cases
	scripts/reset_xcheck
	scripts/aclken_phase

# LAYOUT PICTURES
# The committed pictures in runs/pictures are the flow's report pictures, cut to
# 32 colours by pngquant so that they stay small.
PICTURE_SOURCES := l1_bank_place:build/l1_bank/3_place.png l1_bank_final:build/l1_bank/final.png \
	tillite_l1_place:build/tillite_l1/3_place_small.png tillite_l1_final:build/tillite_l1/final_layout.png

pictures:
	@mkdir -p runs/pictures
	@for pair in $(PICTURE_SOURCES); do \
	  name=$${pair%%:*}; source=$${pair#*:}; \
	  if [ -f $$source ]; then pngquant 32 --speed 1 --force -o runs/pictures/$$name.png $$source && echo "runs/pictures/$$name.png"; fi; \
	done
