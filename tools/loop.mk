# team route: each side's reference against one netlist of rtl/
# Where eqcheck gives no answer (exit 2), the open route must decide, and its own
# no answer, time-out or crash fails. A difference that eqcheck finds (exit 1) stands.
loop_equiv_team = env LOOP_CLOCK=$(LOOP_CLOCK) LOOP_RESET=$(LOOP_RESET) LOOP_RESET_CYCLES=$(LOOP_RESET_CYCLES) \
  LOOP_THREADS=$(LOOP_THREADS) LOOP_WALL_S=$(LOOP_WALL_S) \
  tools/loop_equiv.sh $(1) $(LOOP_DIR)/equiv/$(2) $(LOOP_DIR)/equiv/$(2)/record.f $(LOOP_DIR)/equiv/$(2)/rtl.f; \
  status=$$?; \
  if [ $$status -eq 0 ]; then exit 0; fi; \
  if [ $$status -ne 2 ]; then echo "$(1): FAIL, team route exit $$status"; exit $$status; fi; \
  echo "$(1): no answer from eqcheck, the open route decides"; \
  $(call loop_equiv_open,$(1),$(2),$(3),$(4),$(5))

LOOP_WALL_S ?= 900

# four-state traces, compiled and run in one step
LOOP_TRACE_BUILD =
LOOP_TRACE_RUN = poppy sim -f {files} --top {top} --timescale {timescale} --threads $(LOOP_THREADS) \
  --build-threads $(LOOP_THREADS)
