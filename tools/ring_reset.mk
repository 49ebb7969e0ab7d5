# RING ACCESSES ACROSS SHORT CORE RESETS (poppy)

# tb/oxlip_pf_ring_reset_tb.sv sweeps ring writes and reads across core resets of four to ten core cycles and
# checks each answer against what the core domain did. RING_RESET_RTL_DIR can point at a changed copy of rtl/.
RING_RESET_RTL_DIR ?= rtl
RING_RESET_DIR ?= $(BUILD)/ring_reset
RING_RESET_THREADS ?= 2
RING_RESET_RTL := $(RING_RESET_RTL_DIR)/pf_pkg.sv \
  $(filter-out %/pf_pkg.sv,$(sort $(wildcard $(RING_RESET_RTL_DIR)/*.sv)))
RING_RESET_FILES := $(RING_RESET_RTL) $(sort $(wildcard tb/models/*.sv)) tb/oxlip_pf_ring_reset_tb.sv
RING_RESET_LOG := $(RING_RESET_DIR)/sim.log

# The run passes only with exit status 0 and a result line that ends in BENCH PASS. A run without a result
# line (compile error, crash) fails and shows the end of its log.
.PHONY: ring-reset
ring-reset:
	@mkdir -p $(RING_RESET_DIR)
	@echo "ring accesses across core resets on $(RING_RESET_RTL_DIR), log in $(RING_RESET_LOG)"
	@status=0; \
	poppy sim $(RING_RESET_FILES) --top oxlip_pf_ring_reset_tb --timescale 1ns/1ps --seed 1 \
	  --threads $(RING_RESET_THREADS) --build-threads $(RING_RESET_THREADS) --cache $(RING_RESET_DIR)/cache \
	  > $(RING_RESET_LOG) 2>&1 || status=$$?; \
	if grep -q '^ring reset check:' $(RING_RESET_LOG); then \
	  grep -m 30 -E '^(FAIL|ERROR:)' $(RING_RESET_LOG) || true; \
	  grep -E '^(answer hold:|write sweep:|read sweep:|failures:|window at the node:|trials per node|ring reset check:)' $(RING_RESET_LOG); \
	else \
	  tail -20 $(RING_RESET_LOG); \
	  echo "ring reset check: no result line, simulator exit status $$status: BENCH FAIL"; \
	fi; \
	test $$status -eq 0 && grep -q '^ring reset check: .*BENCH PASS$$' $(RING_RESET_LOG)

# The bench on the ring node as it was before its repair must fail with a result line: a copy of rtl/ with
# tests/cases/ring_node_before_repair.patch applied, run through ring-reset.
RING_RESET_BAD_DIR ?= $(BUILD)/ring_reset_bad
.PHONY: ring-reset-bad
ring-reset-bad:
	@rm -rf $(RING_RESET_BAD_DIR) && mkdir -p $(RING_RESET_BAD_DIR)/rtl
	cp rtl/*.sv $(RING_RESET_BAD_DIR)/rtl/
	patch --no-backup-if-mismatch -s -d $(RING_RESET_BAD_DIR) -p1 < tests/cases/ring_node_before_repair.patch
	! cmp -s rtl/pf_ring_node.sv $(RING_RESET_BAD_DIR)/rtl/pf_ring_node.sv
	if $(MAKE) --no-print-directory ring-reset RING_RESET_RTL_DIR=$(RING_RESET_BAD_DIR)/rtl \
	  RING_RESET_DIR=$(RING_RESET_BAD_DIR)/run > $(RING_RESET_BAD_DIR)/check_bad.log 2>&1; then \
	  echo "the ring reset bench passed the ring node before its repair"; exit 1; fi
	grep -E '^ring reset check: .*BENCH FAIL$$' $(RING_RESET_BAD_DIR)/run/sim.log
