# FOUR-STATE RESET SIMULATION (poppy)

# Every register and SRAM word starts unknown: no -initreg, --x-initial or --two-state option is given, so
# nothing is set to 0 or to random values, and the bench fails if its start state is not unknown.
# FOUR_STATE_RTL_DIR can point at a changed copy of rtl/.
FOUR_STATE_RTL_DIR ?= rtl
FOUR_STATE_DIR ?= $(BUILD)/four_state
FOUR_STATE_THREADS ?= 2
FOUR_STATE_RTL := $(FOUR_STATE_RTL_DIR)/pf_pkg.sv \
  $(filter-out %/pf_pkg.sv,$(sort $(wildcard $(FOUR_STATE_RTL_DIR)/*.sv)))
FOUR_STATE_FILES := $(FOUR_STATE_RTL) $(sort $(wildcard tb/models/*.sv)) tests/four_state/oxlip_pf_x_tb.sv
FOUR_STATE_LOG := $(FOUR_STATE_DIR)/sim.log

# The run passes only with exit status 0 and a result line that ends in BENCH PASS. A run without a
# result line (compile error, crash) fails and shows the end of its log.
.PHONY: four-state
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state reset simulation of $(FOUR_STATE_RTL_DIR), log in $(FOUR_STATE_LOG)"
	@status=0; \
	poppy sim $(FOUR_STATE_FILES) --top oxlip_pf_x_tb --timescale 1ns/1ps --seed 1 \
	  --threads $(FOUR_STATE_THREADS) --build-threads $(FOUR_STATE_THREADS) --cache $(FOUR_STATE_DIR)/cache \
	  > $(FOUR_STATE_LOG) 2>&1 || status=$$?; \
	if grep -q '^four-state check:' $(FOUR_STATE_LOG); then \
	  grep -m 30 -E '^(ERROR:|\[[0-9]+\])' $(FOUR_STATE_LOG) || true; \
	  grep -E '^(pf_addr on|[0-9]+ values checked|four-state check:)' $(FOUR_STATE_LOG); \
	else \
	  tail -20 $(FOUR_STATE_LOG); \
	  echo "four-state check: no result line, simulator exit status $$status: BENCH FAIL"; \
	fi; \
	test $$status -eq 0 && grep -q '^four-state check: .*BENCH PASS$$' $(FOUR_STATE_LOG)
