ANTENNA_GDS ?= $(FLOW_BUILD)/unadilla_me/6_final.gds
ANTENNA_TOPCELL ?= unadilla_me
ANTENNA_OUT ?= build/antenna
ANTENNA_LIMIT ?= 220
ANTENNA_THREADS ?= 8
antenna_kit_decks := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# the kit's deck counts any contacted diffusion on a net, a driver's too, as its diode,
# even where only a higher metal joins it, which is later in processing. this copy, as
# the sign-off command's notes on closing give it, counts each metal against the gate
# until a diode is joined at or below that metal. sign-off itself runs the kit's deck.
# the notes accept a ratio up to 220 against the rule's 200 for this count.
define antenna_deck
mkdir -p $(dir $(1)) && \
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(antenna_kit_decks)'|" $(antenna_kit_decks)/antenna.drc > $(1) && \
test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $(1))" = 1 && \
test "$$(grep -c "put('has_diode', 0)" $(1))" = 1 || { echo "antenna: the kit's deck no longer matches the edits"; exit 1; }
endef

# $(1) layout, $(2) top cell, $(3) report folder
define antenna_run
rm -rf $(3) && mkdir -p $(3) && \
test -s $(1) || { echo "antenna: no layout $(1)"; exit 1; }; \
$(call antenna_deck,$(3)/strict.drc) && \
klayout -b -r $(3)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3))/antenna.lyrdb \
  -rd threads=$(ANTENNA_THREADS) > $(3)/klayout.log 2>&1 || { tail -20 $(3)/klayout.log; echo "antenna: the deck failed on $(1)"; exit 1; }; \
$(FLOW_PYTHON) scripts/antenna_report.py $(3)/antenna.lyrdb --limit $(ANTENNA_LIMIT)
endef

.PHONY: antenna-strict antenna-strict-negative

antenna-strict: $(ANTENNA_GDS)
	@$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_TOPCELL),$(ANTENNA_OUT))

# a 300 um Metal1 wire into a gate, with a diode joined only through Metal2, must fail,
# and the same layout with a 20 um wire must pass
antenna-strict-negative:
	@mkdir -p $(ANTENNA_OUT)/cases
	@$(FLOW_PYTHON) tests/cases/antenna/antenna_case.py 300 $(ANTENNA_OUT)/cases/long.gds
	@$(FLOW_PYTHON) tests/cases/antenna/antenna_case.py 20 $(ANTENNA_OUT)/cases/short.gds
	@if ( $(call antenna_run,$(ANTENNA_OUT)/cases/long.gds,antenna_case,$(ANTENNA_OUT)/long) ) > $(ANTENNA_OUT)/cases/long.log 2>&1; then \
	  cat $(ANTENNA_OUT)/cases/long.log; echo "antenna-strict-negative: the long wire passed"; exit 1; \
	fi; \
	cat $(ANTENNA_OUT)/cases/long.log; \
	grep -q '^antenna: cumulative ratio above $(ANTENNA_LIMIT) on Ant.b_Metal1' $(ANTENNA_OUT)/cases/long.log || \
	  { echo "antenna-strict-negative: the long wire failed for another reason"; exit 1; }
	@( $(call antenna_run,$(ANTENNA_OUT)/cases/short.gds,antenna_case,$(ANTENNA_OUT)/short) ) || \
	  { echo "antenna-strict-negative: the short wire failed"; exit 1; }
	@echo "antenna-strict-negative: the long wire fails and the short one passes, as they must"
