# a stage's DEF gets the SCANCHAINS section of the level's chain order, in place
flow_scan_def = $(FLOW_PYTHON) flow/scan_def.py $(FLOW_BUILD)/$(1)/$(2).def $(FLOW_BUILD)/$(1)/4_scan.chains $(FLOW_BUILD)/$(1)/$(2).def

# scan stage: chains stitched on the placed level. it writes the database, the DEF, the
# netlist for the shift test and the chain order.
define flow_scan
$(call flow_stamp,$(1),4_scan,scan|pins,$(FLOW_BUILD)/$(1)/4_place.odb flow/scan.tcl flow/scan_def.py $(flow_common))
$(FLOW_BUILD)/$(1)/4_scan.odb: $(FLOW_BUILD)/$(1)/4_scan.inputs
	$(call flow_run,$(1),4_scan,FLOW_SCAN_FROM=4_place FLOW_SCAN_TO=4_scan $(FLOW_OPENROAD) flow/scan.tcl)
	@$(call flow_scan_def,$(1),4_scan)
$(FLOW_BUILD)/$(1)/4_scan.def $(FLOW_BUILD)/$(1)/4_scan.v $(FLOW_BUILD)/$(1)/4_scan.chains: $(FLOW_BUILD)/$(1)/4_scan.odb

.PHONY: $(1)-scan
$(1)-scan: $(FLOW_BUILD)/$(1)/4_scan.odb
endef

$(eval $(call flow_scan,me_core))
$(eval $(call flow_scan,unadilla_me))

$(eval $(call flow_route,me_core,,,))
$(eval $(call flow_route,unadilla_me,$(FLOW_BUILD)/me_core/6_final.gds,$(FLOW_BUILD)/me_core/me_core.lef,$(FLOW_BUILD)/me_core/6_final.def))

# chains stitched on the partition's global placement for continuous integration,
# which takes the flow no further. the stitching legalizes the placement after it adds
# the scan port buffers, so the result is held to the keep-outs cell by cell.
define flow_scan_ci
$(call flow_stamp,me_core,ci/4_scan,scan|pins,$(FLOW_BUILD)/me_core/4_1_global.odb flow/scan.tcl flow/scan_def.py $(flow_common))
$(flow_ci_dir)/4_scan.odb: $(flow_ci_dir)/4_scan.inputs
	$(call flow_run,me_core,ci/4_scan,FLOW_SCAN_FROM=4_1_global FLOW_SCAN_TO=ci/4_scan $(FLOW_OPENROAD) flow/scan.tcl)
	@$(FLOW_PYTHON) flow/scan_def.py $(flow_ci_dir)/4_scan.def $(flow_ci_dir)/4_scan.chains $(flow_ci_dir)/4_scan.def
$(flow_ci_dir)/4_scan.def $(flow_ci_dir)/4_scan.v $(flow_ci_dir)/4_scan.chains: $(flow_ci_dir)/4_scan.odb
endef

$(eval $(call flow_scan_ci))
