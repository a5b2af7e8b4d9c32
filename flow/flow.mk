FLOW_BUILD := build/flow
FLOW_OPENROAD := openroad -threads 8 -no_init -exit
FLOW_YOSYS := YOSYS_MAX_THREADS=4 yosys -c
FLOW_PYTHON := $(or $(PYTHON_EXE),python3)

# synthesis finds each module in the first of these folders that has a file of its name.
FLOW_RTL_DIRS ?= rtl
flow_rtl := $(sort $(foreach dir,$(FLOW_RTL_DIRS),$(wildcard $(dir)/*.sv)))

flow_common := flow/kit.tcl flow/load.tcl
flow_kit_gds = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds)
flow_kit_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

# A stage runs again only when the hash of its inputs changes: its scripts, its sections
# of the level's settings (each opened by a comment line that names it) and the previous
# stage's result. the .inputs file is rewritten
# only then, so its date tells make.
flow_sections := synthesis|constraints|floorplan|pins|power grid|placement|scan|clock tree|routing
flow_section = awk '/^\# ($(flow_sections))/{keep = ($$$$0 ~ /^\# ($(2))/)} keep' flow/$(1).tcl
define flow_stamp
$(FLOW_BUILD)/$(1)/$(2).inputs: flow_always | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(4); $(call flow_section,$(1),$(3)) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run a tool with its log; on failure show the end of the log
define flow_run
	@echo "flow: $(1) $(2)"
	@start=$$$$(date +%s); \
	  if FLOW_LEVEL=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) $(3) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1; then \
	    echo "flow: $(1) $(2) done in $$$$(( $$$$(date +%s) - start )) s"; \
	  else \
	    tail -40 $(FLOW_BUILD)/$(1)/$(2).log; echo "flow: $(1) $(2) failed, log in $(FLOW_BUILD)/$(1)/$(2).log"; exit 1; \
	  fi
endef

define flow_level
flow_$(1)_sdc := constraints/$(1).func.sdc constraints/$(1).shift.sdc

$(call flow_stamp,$(1),1_synth,synthesis,flow/synth.tcl flow/kit.tcl $(flow_rtl))
$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/1_synth.inputs
	$(call flow_run,$(1),1_synth,FLOW_RTL_DIRS="$(FLOW_RTL_DIRS)" $(FLOW_YOSYS) flow/synth.tcl)

$(call flow_stamp,$(1),2_floorplan,floorplan|pins|constraints,$(FLOW_BUILD)/$(1)/1_synth.v flow/floorplan.tcl flow/$(1)_macros.tcl $(flow_common) $$(flow_$(1)_sdc) $(3))
$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/2_floorplan.inputs
	$(call flow_run,$(1),2_floorplan,$(FLOW_OPENROAD) flow/floorplan.tcl)

$(call flow_stamp,$(1),3_pdn,power grid,$(FLOW_BUILD)/$(1)/2_floorplan.odb flow/pdn.tcl $(wildcard flow/$(1)_pdn.tcl) $(flow_common))
$(FLOW_BUILD)/$(1)/3_pdn.odb: $(FLOW_BUILD)/$(1)/3_pdn.inputs
	$(call flow_run,$(1),3_pdn,$(FLOW_OPENROAD) flow/pdn.tcl)

$(call flow_stamp,$(1),4_1_global,placement|constraints|floorplan|pins,$(FLOW_BUILD)/$(1)/3_pdn.odb flow/global_place.tcl flow/checks.tcl $(flow_common) $$(flow_$(1)_sdc) $$(flow_$(1)_views))
$(FLOW_BUILD)/$(1)/4_1_global.odb: $(FLOW_BUILD)/$(1)/4_1_global.inputs
	$(call flow_run,$(1),4_1_global,$(FLOW_OPENROAD) flow/global_place.tcl)

$(call flow_stamp,$(1),4_2_resize,placement|constraints,$(FLOW_BUILD)/$(1)/4_1_global.odb flow/resize.tcl $(flow_common) $$(flow_$(1)_sdc) $$(flow_$(1)_views))
$(FLOW_BUILD)/$(1)/4_2_resize.odb: $(FLOW_BUILD)/$(1)/4_2_resize.inputs
	$(call flow_run,$(1),4_2_resize,$(FLOW_OPENROAD) flow/resize.tcl)

$(call flow_stamp,$(1),4_place,placement|constraints,$(FLOW_BUILD)/$(1)/4_2_resize.odb flow/detail_place.tcl $(flow_common) $$(flow_$(1)_sdc) $$(flow_$(1)_views))
$(FLOW_BUILD)/$(1)/4_place.odb: $(FLOW_BUILD)/$(1)/4_place.inputs
	$(call flow_run,$(1),4_place,$(FLOW_OPENROAD) flow/detail_place.tcl)

$(FLOW_BUILD)/$(1)/4_place.png: $(FLOW_BUILD)/$(1)/4_place.odb flow/picture.py
	$(FLOW_PYTHON) flow/picture.py $(FLOW_BUILD)/$(1)/4_place.def "$(flow_kit_lefs) $(2)" $$@

$(FLOW_BUILD)/$(1)/floorplan.check: $(FLOW_BUILD)/$(1)/4_scan.odb scripts/check_floorplan.py flow/$(1).tcl
	$(FLOW_PYTHON) scripts/check_floorplan.py --level $(1) $(4) $(FLOW_BUILD)/$(1)/4_scan.odb > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global $(1)-resize $(1)-place $(1)-check
$(1)-synth: $(FLOW_BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(FLOW_BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(FLOW_BUILD)/$(1)/3_pdn.odb
$(1)-global: $(FLOW_BUILD)/$(1)/4_1_global.odb
$(1)-resize: $(FLOW_BUILD)/$(1)/4_2_resize.odb
$(1)-place: $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_BUILD)/$(1)/4_place.png
$(1)-check: $(FLOW_BUILD)/$(1)/floorplan.check
endef

# clock tree, routing and the final views of a level, from its stitched database
define flow_route
$(call flow_stamp,$(1),5_cts,clock tree|placement|constraints,$(FLOW_BUILD)/$(1)/4_scan.odb flow/cts.tcl $(wildcard flow/$(1)_cts.tcl) flow/load_late.tcl $(flow_common) $$(flow_$(1)_sdc) $$(flow_$(1)_views))
$(FLOW_BUILD)/$(1)/5_cts.odb: $(FLOW_BUILD)/$(1)/5_cts.inputs
	$(call flow_run,$(1),5_cts,$(FLOW_OPENROAD) flow/cts.tcl)

$(call flow_stamp,$(1),5_route,routing|clock tree|placement|constraints,$(FLOW_BUILD)/$(1)/5_cts.odb flow/global_route.tcl flow/load_late.tcl $(flow_common) $$(flow_$(1)_sdc) $$(flow_$(1)_views))
$(FLOW_BUILD)/$(1)/5_route.odb: $(FLOW_BUILD)/$(1)/5_route.inputs
	$(call flow_run,$(1),5_route,$(FLOW_OPENROAD) flow/global_route.tcl)

$(call flow_stamp,$(1),6_route,routing,$(FLOW_BUILD)/$(1)/5_route.odb flow/detail_route.tcl flow/guides.tcl flow/load_late.tcl $(flow_common))
$(FLOW_BUILD)/$(1)/6_route.odb: $(FLOW_BUILD)/$(1)/6_route.inputs
	$(call flow_run,$(1),6_route,$(FLOW_OPENROAD) flow/detail_route.tcl)

# repairs on the extracted routed database in rounds, each with the nets that it touched
# routed again, until an extraction meets the limits (flow/eco.sh)
$(call flow_stamp,$(1),6_eco,routing|clock tree|constraints,$(FLOW_BUILD)/$(1)/6_route.odb flow/eco.sh flow/eco.tcl flow/eco_detours.tcl flow/guides.tcl flow/load_late.tcl $(flow_common) $$(flow_$(1)_sdc) $$(flow_$(1)_views))
$(FLOW_BUILD)/$(1)/6_eco.odb: $(FLOW_BUILD)/$(1)/6_eco.inputs
	$(call flow_run,$(1),6_eco,sh flow/eco.sh $(FLOW_OPENROAD))

# cells on the paths that still miss setup on the extraction, sized in place and judged
# by an extraction of their own (flow/eco_size.sh)
$(call flow_stamp,$(1),6_size,routing|clock tree|constraints,$(FLOW_BUILD)/$(1)/6_eco.odb flow/eco_size.sh flow/eco_size.tcl flow/eco.tcl flow/guides.tcl flow/load_late.tcl $(flow_common) $$(flow_$(1)_sdc) $$(flow_$(1)_views))
$(FLOW_BUILD)/$(1)/6_size.odb: $(FLOW_BUILD)/$(1)/6_size.inputs
	$(call flow_run,$(1),6_size,sh flow/eco_size.sh $(FLOW_OPENROAD))

$(call flow_stamp,$(1),6_final,routing,$(FLOW_BUILD)/$(1)/6_size.odb flow/final.tcl flow/gds.py flow/scan_def.py flow/load_late.tcl $(flow_common) $(2))
$(FLOW_BUILD)/$(1)/6_final.odb: $(FLOW_BUILD)/$(1)/6_final.inputs
	$(call flow_run,$(1),6_final,$(FLOW_OPENROAD) flow/final.tcl)
	@$(call flow_scan_def,$(1),6_final)
	$(call flow_run,$(1),6_final_gds,$(FLOW_PYTHON) flow/gds.py $(1) $(FLOW_BUILD)/$(1)/6_final.def "$(flow_kit_lefs) $(3)" "$(flow_kit_gds) $(2)" $(FLOW_BUILD)/$(1)/6_final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map)
$(FLOW_BUILD)/$(1)/6_final.def $(FLOW_BUILD)/$(1)/6_final.v $(FLOW_BUILD)/$(1)/6_final.spef $(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb

$(FLOW_BUILD)/$(1)/6_final.png: $(FLOW_BUILD)/$(1)/6_final.odb flow/picture.py
	$(FLOW_PYTHON) flow/picture.py $(FLOW_BUILD)/$(1)/6_final.def "$(flow_kit_lefs) $(3)" $$@ $(4)

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-size $(1)-final
$(1)-cts: $(FLOW_BUILD)/$(1)/5_cts.odb
$(1)-groute: $(FLOW_BUILD)/$(1)/5_route.odb
$(1)-route: $(FLOW_BUILD)/$(1)/6_route.odb
$(1)-eco: $(FLOW_BUILD)/$(1)/6_eco.odb
$(1)-size: $(FLOW_BUILD)/$(1)/6_size.odb
$(1)-final: $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.png
endef

# a level's views from its routed database, each corner in a session of its own. the
# partition's stand for it in the top, and the top's go to the chip.
flow_views_of = $(FLOW_BUILD)/$(1)/$(1).lef $(foreach corner,slow fast typ,$(FLOW_BUILD)/$(1)/$(1)_$(corner).lib)
flow_core_views := $(call flow_views_of,me_core)

# the top times against the partition's views and balances its tree to their mean
# arrivals, so every stage of the top that times reads them
flow_core_means := $(foreach corner,slow fast typ,$(FLOW_BUILD)/me_core/me_core_$(corner).mean)
flow_unadilla_me_views := $(flow_core_views) $(flow_core_means)
$(flow_core_means): $(FLOW_BUILD)/me_core/me_core_%.mean: $(FLOW_BUILD)/me_core/me_core_%.lib ;

define flow_views
$(call flow_stamp,$(1),7_abstract,constraints,$(FLOW_BUILD)/$(1)/6_final.odb flow/abstract.tcl flow/load_late.tcl $(flow_common) constraints/$(1).func.sdc $$(flow_$(1)_views))
$(FLOW_BUILD)/$(1)/$(1)_fast.lib: $(FLOW_BUILD)/$(1)/7_abstract.inputs
	$(call flow_run,$(1),7_abstract_fast,FLOW_CORNER=fast $(FLOW_OPENROAD) flow/abstract.tcl)
$(FLOW_BUILD)/$(1)/$(1)_typ.lib: $(FLOW_BUILD)/$(1)/7_abstract.inputs
	$(call flow_run,$(1),7_abstract_typ,FLOW_CORNER=typ $(FLOW_OPENROAD) flow/abstract.tcl)
$(FLOW_BUILD)/$(1)/$(1)_slow.lib: $(FLOW_BUILD)/$(1)/7_abstract.inputs
	$(call flow_run,$(1),7_abstract_slow,FLOW_CORNER=slow $(FLOW_OPENROAD) flow/abstract.tcl)
$(FLOW_BUILD)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/$(1)_slow.lib

.PHONY: $(1)-abstract
$(1)-abstract: $(call flow_views_of,$(1))
endef

# the partition's views from its stitched placement, for early checks of the top
flow_placed_dir := $(FLOW_BUILD)/me_core/placed
flow_placed_views := $(flow_placed_dir)/me_core.lef $(foreach corner,slow fast typ,$(flow_placed_dir)/me_core_$(corner).lib)

# views of a placed partition: corner, stage, folder, log
define flow_placed
$(3)/me_core_$(1).lib: $(FLOW_BUILD)/me_core/$(2).odb flow/abstract.tcl
	@mkdir -p $(3)
	$(call flow_run,me_core,$(4)_$(1),FLOW_VIEW_STAGE=$(2) FLOW_VIEW_DIR=$(3) FLOW_CORNER=$(1) $(FLOW_OPENROAD) flow/abstract.tcl)
endef
$(foreach corner,slow fast typ,$(eval $(call flow_placed,$(corner),4_scan,$(flow_placed_dir),7_abstract_placed)))
$(flow_placed_dir)/me_core.lef: $(flow_placed_dir)/me_core_slow.lib

.PHONY: me_core-abstract-placed
me_core-abstract-placed: $(flow_placed_views)

# continuous integration stitches the partition's global placement into a folder of
# its own (flow/scan.mk) and takes the placed views for the top's early checks from it
flow_ci_dir := $(FLOW_BUILD)/me_core/ci
flow_ci_views := $(flow_ci_dir)/placed/me_core.lef $(foreach corner,slow fast typ,$(flow_ci_dir)/placed/me_core_$(corner).lib)
$(foreach corner,slow fast typ,$(eval $(call flow_placed,$(corner),ci/4_scan,$(flow_ci_dir)/placed,ci/7_abstract_placed)))
$(flow_ci_dir)/placed/me_core.lef: $(flow_ci_dir)/placed/me_core_slow.lib

$(flow_ci_dir)/floorplan.check: $(flow_ci_dir)/4_scan.odb scripts/check_floorplan.py flow/me_core.tcl
	$(FLOW_PYTHON) scripts/check_floorplan.py --level me_core $(flow_ci_dir)/4_scan.odb > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: me_core-abstract-ci
me_core-abstract-ci: $(flow_ci_views)

$(eval $(call flow_level,me_core,,,))
$(eval $(call flow_level,unadilla_me,$(FLOW_BUILD)/me_core/me_core.lef,$(flow_core_views),--partition $(FLOW_BUILD)/me_core/6_final.odb))
$(eval $(call flow_views,me_core))
$(eval $(call flow_views,unadilla_me))
$(FLOW_BUILD)/unadilla_me/2_floorplan.inputs: $(flow_core_views)
$(FLOW_BUILD)/unadilla_me/floorplan.check: $(FLOW_BUILD)/me_core/6_final.odb

.PHONY: flow flow-check flow-ci flow-clean flow_always
flow: me_core-final me_core-abstract unadilla_me-final unadilla_me-abstract
flow-check: me_core-check unadilla_me-check

flow-ci: $(FLOW_BUILD)/me_core/4_1_global.odb
	$(FLOW_PYTHON) scripts/check_floorplan.py --level me_core --before-scan --global-placement $(FLOW_BUILD)/me_core/4_1_global.odb

flow-clean:
	rm -rf $(FLOW_BUILD)/me_core $(FLOW_BUILD)/unadilla_me
