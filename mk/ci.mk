CI_DIR := $(BUILD)/ci
CI_STEPS ?= lint lock-design-bench mutants coverage model-test bench-extra bench-contexts loop-equiv loop-trace synth place \
  check-placed-slack check-kept-points early check-floorplan final check-routed equiv scan-sim checks

.PHONY: ci ci-lock-design-bench ci-mutants ci-coverage check-placed-slack check-kept-points

# slack after detailed placement, held to signoff/pending
check-placed-slack: place
	python3 scripts/check_placed_slack.py $(LAYOUT_DIR)/logs/asap7/orford/base/3_5_place_dp.json signoff/pending

# the kept points of the placed design, one for each context, with the fold as input and no
# availability pin in the fan-out (the Orford specification, ECO readiness)
check-kept-points: place
	python3 scripts/check_kept_points.py $(LAYOUT_DIR)/placed.def

ci-lock-design-bench:
	signoff run signoff/orford.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff-function

ci-mutants:
	signoff run signoff/orford.toml -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff-mutants

ci-coverage:
	signoff run signoff/orford.toml -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff-coverage

# lanes
# The steps run in five lanes, one step of a lane at a time. The thread counts
# below keep the lanes within 15 cores together: layout 8 (4 once routed),
# lint and placed checks 2, routed checks 4, sign-off runs 4 and loop proofs 1.
CI_LANES := 5
CI_THREADS ?= SYNTH_THREADS=8 PNR_THREADS=8 CHECK_THREADS=4 EQUIV_THREADS=4 SIM_THREADS=4 \
  SIGNOFF_JOBS=4 EARLY_JOBS=2 LOOP_THREADS=1 BENCH_JOBS=4

# steps whose results a step reads
CI_NEEDS_place := synth
CI_NEEDS_check-placed-slack := place
CI_NEEDS_check-kept-points := place
CI_NEEDS_early := place
CI_NEEDS_check-floorplan := place
CI_NEEDS_final := place
CI_NEEDS_check-routed := final
CI_NEEDS_equiv := synth final
CI_NEEDS_scan-sim := final
CI_NEEDS_checks := final

# the step before in the same lane
# scan-sim and checks both make the bench's macro models, so they share a lane.
# lint runs in the placed lane while that lane waits for place.
CI_AFTER_check-placed-slack := lint
CI_AFTER_check-kept-points := check-placed-slack
CI_AFTER_early := check-kept-points
CI_AFTER_check-floorplan := early
CI_AFTER_scan-sim := equiv
CI_AFTER_checks := scan-sim
CI_AFTER_coverage := mutants
CI_AFTER_lock-design-bench := coverage
CI_AFTER_loop-trace := loop-equiv
CI_AFTER_model-test := loop-trace
CI_AFTER_bench-extra := model-test
CI_AFTER_bench-contexts := bench-extra

ci_target = $(if $(filter lock-design-bench mutants coverage,$(1)),ci-$(1),$(1))

CI_STEP_TARGETS := $(addprefix ci-step-,$(CI_STEPS))
.PHONY: $(CI_STEP_TARGETS)

$(foreach step,$(CI_STEPS),$(eval ci-step-$(step): \
  $(addprefix ci-step-,$(filter $(CI_STEPS),$(CI_NEEDS_$(step)) $(CI_AFTER_$(step))))))

# A step whose inputs come from a failed step fails at once, without its own
# make, so that it never rebuilds the layout beside another lane.
# Each step ends 0 for make, and its result file holds the verdict.
$(CI_STEP_TARGETS): ci-step-%:
	@mkdir -p $(CI_DIR); log=$(CI_DIR)/$*.log; start=$$(date +%s); blocked=; \
	for need in $(filter $(CI_STEPS),$(CI_NEEDS_$*)); do \
	  grep -qs '^passed' $(CI_DIR)/$$need.result || blocked="$$blocked $$need"; \
	done; \
	if [ -n "$$blocked" ]; then \
	  echo "$*: not run, because$$blocked failed" > $$log; result=FAILED; \
	elif $(MAKE) -j1 -S --no-print-directory $(call ci_target,$*) $(CI_THREADS) > $$log 2>&1; then \
	  result=passed; \
	else \
	  result=FAILED; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_DIR)/$*.result; \
	echo "== $*"; \
	if [ $$result = passed ]; then tail -n 3 $$log; else tail -n 40 $$log; fi; \
	echo "-- $* $$result in $$seconds s"

# every step runs, so one failure does not hide the next; the last line counts them
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.result; start=$$(date +%s); \
	$(MAKE) -k -j $(CI_LANES) -Otarget --no-print-directory $(CI_STEP_TARGETS); \
	passed=0; failed=0; \
	echo "== summary"; \
	for step in $(CI_STEPS); do \
	  result=FAILED; seconds=-; \
	  if [ -f $(CI_DIR)/$$step.result ]; then read -r result seconds < $(CI_DIR)/$$step.result; fi; \
	  if [ $$result = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  printf '%-20s %-7s %5s s\n' $$step $$result $$seconds; \
	done; \
	echo "wall time $$(( $$(date +%s) - start )) s, logs in $(CI_DIR)"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
