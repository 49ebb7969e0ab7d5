# HAND-OFF
# Everything chip integration takes, in one folder per database under build/handoff. The top's GDS holds
# the slices merged. The kit has one set of extraction rules, so each corner's SPEF of a level is extracted
# with the same rules and the files agree. The SDC per mode are the sign-off constraints: the slice's are
# written against its routed tree, the top's are the sources that its sign-off reads.
HANDOFF_DIR := $(BUILD)/handoff

HANDOFF_FROZEN := $(addprefix $(HANDOFF_DIR)/frozen/, \
  pf_slice.gds pf_slice.lef pf_slice_slow.lib pf_slice_typical.lib pf_slice_fast.lib pf_slice.v \
  pf_slice_slow.spef pf_slice_fast.spef pf_slice.func.sdc pf_slice.shift.sdc \
  oxlip_pf.gds oxlip_pf.v oxlip_pf_slow.spef oxlip_pf_fast.spef oxlip_pf.func.sdc oxlip_pf.shift.sdc \
  oxlip_pf.shared.sdc)

HANDOFF_ECO := $(subst /frozen/,/eco/,$(HANDOFF_FROZEN))

.PHONY: handoff handoff-frozen handoff-eco
handoff: handoff-frozen handoff-eco
handoff-frozen: $(HANDOFF_FROZEN)
	cd $(HANDOFF_DIR)/frozen && sha256sum $(notdir $(HANDOFF_FROZEN)) > SHA256SUMS

$(HANDOFF_DIR)/frozen/pf_slice%: $(SLICE_VIEWS)/pf_slice%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/frozen/oxlip_pf.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/frozen/oxlip_pf.v: $(TOP_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.v $@
$(HANDOFF_DIR)/frozen/oxlip_pf_%.spef: $(TOP_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.spef $@
# The mode files source the shared one from beside themselves in the hand-off folder.
$(HANDOFF_DIR)/frozen/oxlip_pf.%.sdc: constraints/oxlip_pf.%.sdc
	@mkdir -p $(@D)
	sed 's|^source constraints/|source [file dirname [info script]]/|' $< > $@

# The ECO: the ECO slice's views, the top's GDS merged again with the ECO slice, and the top's own files,
# which the ECO leaves as they are.
handoff-eco: $(HANDOFF_ECO)
	cd $(HANDOFF_DIR)/eco && sha256sum $(notdir $(HANDOFF_ECO)) > SHA256SUMS

$(HANDOFF_DIR)/eco/pf_slice%: $(ECO_SLICE_VIEWS)/pf_slice%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/eco/oxlip_pf.gds: $(ECO_TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/eco/oxlip_pf%: $(HANDOFF_DIR)/frozen/oxlip_pf%
	@mkdir -p $(@D)
	cp $< $@
