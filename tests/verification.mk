# COVERAGE
# The sign-off command's coverage check on each level, in a folder of its own. Both levels start together
# and the target fails when either fails.
.PHONY: coverage coverage-top coverage-slice
coverage:
	$(MAKE) --no-print-directory -j 2 coverage-top coverage-slice

coverage-top:
	signoff run signoff/oxlip_pf.toml --only coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/coverage-oxlip_pf

coverage-slice:
	signoff run signoff/pf_slice.toml --only coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/coverage-pf_slice
