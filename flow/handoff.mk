HANDOFF_RUN ?=
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_NEGATIVE ?= build/handoff_negative
HANDOFF_FLOW ?= $(FLOW_BUILD)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_OPENROAD ?= openroad -threads 2 -no_init -no_splash -exit
HANDOFF_STA ?= sta -no_init -no_splash -exit
HANDOFF_TCLSH ?= tclsh
HANDOFF_PYTHON ?= $(FLOW_PYTHON)

handoff_levels := me_core unadilla_me
handoff_modes := func shift
# each view corner and the sign-off corner it stands for
handoff_corners := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
handoff_views := $(foreach level,$(handoff_levels),$(level).gds $(level).lef $(level).def $(level).v $(level).pg.v \
  $(foreach corner,slow typ fast,$(level)_$(corner).lib $(level)_$(corner).spef) \
  $(foreach mode,$(handoff_modes),$(foreach corner,slow typ fast,$(level).$(mode).$(corner).sdc))) unadilla_me.upf

# a tool with its log; its last line on success, the end of the log on failure
define handoff_run
@echo "handoff: $(1)"
@if $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
  grep '^handoff' $(HANDOFF_LOGS)/$(1).log; \
else \
  tail -20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, log in $(HANDOFF_LOGS)/$(1).log"; exit 1; \
fi
endef

.PHONY: handoff handoff-negative

# the views of both levels of one run, each checked, and the manifest last. the routed
# databases, views and sign-off's parasitics must be there: this target builds none of them.
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, as in make handoff HANDOFF_RUN=032"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)

	$(call handoff_run,gds,$(HANDOFF_PYTHON) flow/handoff.py gds unadilla_me $(HANDOFF_FLOW)/unadilla_me/6_final.gds me_core $(HANDOFF_FLOW)/me_core/6_final.gds)
	cp $(HANDOFF_FLOW)/unadilla_me/6_final.gds $(HANDOFF_DIR)/unadilla_me.gds
	cp $(HANDOFF_FLOW)/me_core/6_final.gds $(HANDOFF_DIR)/me_core.gds

	for level in $(handoff_levels); do \
	  cp $(HANDOFF_FLOW)/$$level/$$level.lef $(HANDOFF_DIR)/$$level.lef && \
	  $(HANDOFF_PYTHON) flow/handoff.py lef $$level $(HANDOFF_DIR)/$$level.lef $(HANDOFF_FLOW)/$$level/6_final.def || exit 1; \
	  for corner in slow typ fast; do \
	    cp $(HANDOFF_FLOW)/$$level/$${level}_$$corner.lib $(HANDOFF_DIR)/$${level}_$$corner.lib && \
	    $(HANDOFF_PYTHON) flow/handoff.py liberty $(HANDOFF_DIR)/$${level}_$$corner.lib $(HANDOFF_FLOW)/$$level/$${level}_$$corner.mean || exit 1; \
	  done; \
	done

	$(call handoff_run,netlist_me_core,env HANDOFF_LEVEL=me_core HANDOFF_DB=$(HANDOFF_FLOW)/me_core/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) flow/handoff_netlist.tcl)
	$(call handoff_run,netlist_unadilla_me,env HANDOFF_LEVEL=unadilla_me HANDOFF_PARTITION=me_core HANDOFF_DB=$(HANDOFF_FLOW)/unadilla_me/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) flow/handoff_netlist.tcl)

	for level in $(handoff_levels); do \
	  $(HANDOFF_PYTHON) flow/handoff.py spef $$level $(HANDOFF_FLOW) $(HANDOFF_SIGNOFF) $(HANDOFF_DIR) "$(handoff_corners)" || exit 1; \
	done

	@for level in $(handoff_levels); do \
	  for mode in $(handoff_modes); do \
	    for pair in $(handoff_corners); do \
	      corner=$${pair%%:*}; sdc=$(HANDOFF_DIR)/$$level.$$mode.$$corner.sdc; log=$(HANDOFF_LOGS)/sdc_$$level.$$mode.$$corner.log; \
	      views=$$(test $$level = me_core || echo $(HANDOFF_DIR)/me_core_$$corner.lib); \
	      $(HANDOFF_TCLSH) flow/handoff_sdc.tcl constraints/$$level.$$mode.sdc $(HANDOFF_SIGNOFF)/$$level/timing/$$mode/$${pair#*:}/sta.tsv $$sdc \
	        "run $(HANDOFF_RUN), $$corner corner, clock arrivals from sign-off's timing" || exit 1; \
	      env HANDOFF_LEVEL=$$level HANDOFF_CORNER=$$corner HANDOFF_SDC=$$sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/$$level.v HANDOFF_VIEWS="$$views" \
	        $(HANDOFF_STA) flow/handoff_sdc_read.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	      tail -1 $$log; \
	    done; \
	  done; \
	done

	cp constraints/unadilla_me.upf $(HANDOFF_DIR)/unadilla_me.upf
	$(call handoff_run,upf,env HANDOFF_UPF=$(HANDOFF_DIR)/unadilla_me.upf HANDOFF_DB=$(HANDOFF_FLOW)/unadilla_me/6_final.odb $(HANDOFF_OPENROAD) flow/handoff_upf.tcl)

	for level in $(handoff_levels); do \
	  cp $(HANDOFF_FLOW)/$$level/6_final.def $(HANDOFF_DIR)/$$level.def && \
	  $(HANDOFF_PYTHON) flow/handoff.py def $(HANDOFF_DIR)/$$level.def || exit 1; \
	done

	@commit=$$(git rev-parse HEAD) && status=$$(git status --porcelain) || { echo "handoff: no git commit to name"; exit 1; }; \
	$(HANDOFF_PYTHON) flow/handoff.py manifest $(HANDOFF_DIR) MANIFEST $(HANDOFF_RUN) $$commit $$(test -z "$$status" && echo clean || echo dirty) $(handoff_views)

# each check on a bad input made from the hand-off, which must be there
define handoff_refuse
@if $(2) > $(HANDOFF_NEGATIVE)/$(1).log 2>&1; then \
  echo "handoff-negative: $(1) passed, and must fail"; exit 1; \
elif grep -q -- '$(3)' $(HANDOFF_NEGATIVE)/$(1).log; then \
  echo "handoff-negative: $(1) fails, as it must: $$(grep -m1 -- '$(3)' $(HANDOFF_NEGATIVE)/$(1).log)"; \
else \
  tail -3 $(HANDOFF_NEGATIVE)/$(1).log; echo "handoff-negative: $(1) failed for another reason"; exit 1; \
fi
endef

handoff-negative:
	@test -s $(HANDOFF_DIR)/MANIFEST || { echo "handoff-negative: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)/views

	for view in $(handoff_views); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_NEGATIVE)/views/$$view; done
	rm $(HANDOFF_NEGATIVE)/views/me_core.lef && touch $(HANDOFF_NEGATIVE)/views/me_core.lef
	$(call handoff_refuse,empty_view,$(HANDOFF_PYTHON) flow/handoff.py manifest $(HANDOFF_NEGATIVE)/views MANIFEST 000 none clean $(handoff_views),me_core.lef is empty)
	rm $(HANDOFF_NEGATIVE)/views/me_core.lef
	$(call handoff_refuse,missing_view,$(HANDOFF_PYTHON) flow/handoff.py manifest $(HANDOFF_NEGATIVE)/views MANIFEST 000 none clean $(handoff_views),me_core.lef is missing)

	sed '/^  OBS/a\    LAYER TopMetal2 ;\n      RECT 10 10 20 20 ;' $(HANDOFF_DIR)/unadilla_me.lef > $(HANDOFF_NEGATIVE)/topmetal2.lef
	$(call handoff_refuse,lef_topmetal2,$(HANDOFF_PYTHON) flow/handoff.py lef unadilla_me $(HANDOFF_NEGATIVE)/topmetal2.lef $(HANDOFF_DIR)/unadilla_me.def,an obstruction lies on TopMetal2)
	awk '/^  PIN VDD$$/ { pin = 1 } pin && /LAYER TopMetal1/ && !done { sub(/TopMetal1/, "Metal5"); done = 1 } { print }' $(HANDOFF_DIR)/unadilla_me.lef > $(HANDOFF_NEGATIVE)/strap.lef
	$(call handoff_refuse,lef_strap,$(HANDOFF_PYTHON) flow/handoff.py lef unadilla_me $(HANDOFF_NEGATIVE)/strap.lef $(HANDOFF_DIR)/unadilla_me.def,supply pin VDD has shapes on Metal5)
	awk '/^  PIN clk$$/ { skip = 1 } !skip { print } /^  END clk$$/ { skip = 0 }' $(HANDOFF_DIR)/unadilla_me.lef > $(HANDOFF_NEGATIVE)/pin.lef
	$(call handoff_refuse,lef_pin,$(HANDOFF_PYTHON) flow/handoff.py lef unadilla_me $(HANDOFF_NEGATIVE)/pin.lef $(HANDOFF_DIR)/unadilla_me.def,pin clk is missing)
	awk '/^    LAYER Metal3 ;$$/ { getline; next } { print }' $(HANDOFF_DIR)/unadilla_me.lef > $(HANDOFF_NEGATIVE)/obstruction.lef
	$(call handoff_refuse,lef_obstruction,$(HANDOFF_PYTHON) flow/handoff.py lef unadilla_me $(HANDOFF_NEGATIVE)/obstruction.lef $(HANDOFF_DIR)/unadilla_me.def,no obstruction covers the block on Metal3)

	awk '/^    pin\("clk"\)/ { clock = 1; print; next } /^    pin\(/ { clock = 0 } clock && /values\(/ { sub(/"[^"]*"/, "\"0.5\"") } { print }' \
	  $(HANDOFF_DIR)/unadilla_me_slow.lib > $(HANDOFF_NEGATIVE)/arc.lib
	$(call handoff_refuse,liberty_arc,$(HANDOFF_PYTHON) flow/handoff.py liberty $(HANDOFF_NEGATIVE)/arc.lib $(HANDOFF_FLOW)/unadilla_me/unadilla_me_slow.mean,does not hold the)

	sed '/^SCANCHAINS /,/^END SCANCHAINS/d' $(HANDOFF_DIR)/unadilla_me.def > $(HANDOFF_NEGATIVE)/unchained.def
	$(call handoff_refuse,def_scanchains,$(HANDOFF_PYTHON) flow/handoff.py def $(HANDOFF_NEGATIVE)/unchained.def,has no SCANCHAINS section)

	$(HANDOFF_PYTHON) -c "import pya; layout = pya.Layout(); layout.create_cell('unadilla_me'); layout.write('$(HANDOFF_NEGATIVE)/alone.gds')"
	$(call handoff_refuse,gds_partition,$(HANDOFF_PYTHON) flow/handoff.py gds unadilla_me $(HANDOFF_NEGATIVE)/alone.gds me_core $(HANDOFF_DIR)/me_core.gds,holds no cell me_core)

	mkdir -p $(HANDOFF_NEGATIVE)/flow/unadilla_me && cp $(HANDOFF_FLOW)/unadilla_me/6_final.odb $(HANDOFF_NEGATIVE)/flow/unadilla_me/
	$(call handoff_refuse,spef_layout,$(HANDOFF_PYTHON) flow/handoff.py spef unadilla_me $(HANDOFF_NEGATIVE)/flow $(HANDOFF_SIGNOFF) $(HANDOFF_NEGATIVE) "$(handoff_corners)",layout of unadilla_me is not from)

	sed 's/-elements {u_core}/-elements {u_kore}/' $(HANDOFF_DIR)/unadilla_me.upf > $(HANDOFF_NEGATIVE)/domain.upf
	$(call handoff_refuse,upf_domain,env HANDOFF_UPF=$(HANDOFF_NEGATIVE)/domain.upf HANDOFF_DB=$(HANDOFF_FLOW)/unadilla_me/6_final.odb $(HANDOFF_OPENROAD) flow/handoff_upf.tcl,no instance u_kore)
	sed 's/^create_supply_net VDD_ME$$/create_supply_net VDD_CORE/' $(HANDOFF_DIR)/unadilla_me.upf > $(HANDOFF_NEGATIVE)/supply.upf
	$(call handoff_refuse,upf_supply,env HANDOFF_UPF=$(HANDOFF_NEGATIVE)/supply.upf HANDOFF_DB=$(HANDOFF_FLOW)/unadilla_me/6_final.odb $(HANDOFF_OPENROAD) flow/handoff_upf.tcl,supply net VDD_CORE is not a supply net)
	sed 's/-isolation_signal [^ ]*/-isolation_signal u_sequencer\/clamp_pass/' $(HANDOFF_DIR)/unadilla_me.upf > $(HANDOFF_NEGATIVE)/isolation.upf
	$(call handoff_refuse,upf_isolation,env HANDOFF_UPF=$(HANDOFF_NEGATIVE)/isolation.upf HANDOFF_DB=$(HANDOFF_FLOW)/unadilla_me/6_final.odb $(HANDOFF_OPENROAD) flow/handoff_upf.tcl,its signal u_sequencer/clamp_pass is no net)

	{ echo 'create_clock -name clk -period 8.333 [get_ports clk]'; echo 'source flow/kit.tcl'; } > $(HANDOFF_NEGATIVE)/sourced.sdc
	$(call handoff_refuse,sdc_source,$(HANDOFF_TCLSH) flow/handoff_sdc.tcl $(HANDOFF_NEGATIVE)/sourced.sdc $(HANDOFF_SIGNOFF)/me_core/timing/func/slow_1p08V_125C/sta.tsv $(HANDOFF_NEGATIVE)/sourced.out.sdc negative,sources flow/kit.tcl)
	printf 'slack\tmax\n' > $(HANDOFF_NEGATIVE)/facts.tsv
	$(call handoff_refuse,sdc_arrival,$(HANDOFF_TCLSH) flow/handoff_sdc.tcl constraints/me_core.func.sdc $(HANDOFF_NEGATIVE)/facts.tsv $(HANDOFF_NEGATIVE)/facts.out.sdc negative,holds no reference register for clk)
	sed 's/\[get_ports mv_ready\]/[get_ports mv_readiness]/' $(HANDOFF_DIR)/unadilla_me.func.slow.sdc > $(HANDOFF_NEGATIVE)/port.sdc
	$(call handoff_refuse,sdc_port,env HANDOFF_LEVEL=unadilla_me HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_NEGATIVE)/port.sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/unadilla_me.v HANDOFF_VIEWS=$(HANDOFF_DIR)/me_core_slow.lib $(HANDOFF_STA) flow/handoff_sdc_read.tcl,is not read cleanly)
	grep -v '^set_input_delay .*get_ports {paddr' $(HANDOFF_DIR)/unadilla_me.func.slow.sdc > $(HANDOFF_NEGATIVE)/unconstrained.sdc
	$(call handoff_refuse,sdc_unconstrained,env HANDOFF_LEVEL=unadilla_me HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_NEGATIVE)/unconstrained.sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/unadilla_me.v HANDOFF_VIEWS=$(HANDOFF_DIR)/me_core_slow.lib $(HANDOFF_STA) flow/handoff_sdc_read.tcl,unconstrained.sdc: Warning)
