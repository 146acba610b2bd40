# team route: each side's reference against one netlist of rtl/
# Where eqcheck gives no answer (exit 2), the open route decides, and a difference it
# finds (exit 1) stands.
loop_equiv_team = env LOOP_CLOCK=$(LOOP_CLOCK) LOOP_RESET=$(LOOP_RESET) LOOP_RESET_CYCLES=$(LOOP_RESET_CYCLES) \
  LOOP_THREADS=$(LOOP_THREADS) LOOP_WALL_S=$(LOOP_WALL_S) \
  tools/loop_equiv.sh $(1) $(LOOP_DIR)/equiv/$(2) $(LOOP_DIR)/equiv/$(2)/record.f $(LOOP_DIR)/equiv/$(2)/rtl.f; \
  status=$$?; \
  if [ $$status -ne 2 ]; then exit $$status; fi; \
  echo "$(1): no answer from eqcheck, open route"; \
  $(call loop_equiv_open,$(1),$(2))

LOOP_WALL_S ?= 900

# four-state traces, compiled and run in one step
LOOP_TRACE_BUILD =
LOOP_TRACE_RUN = poppy sim -f {files} --top {top} --timescale {timescale} --threads $(LOOP_THREADS) \
  --build-threads $(LOOP_THREADS)
