FLAT_SIGNOFF ?= build/signoff
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/unadilla_me/layout/final.v
FLAT_CORE_NETLIST ?= $(FLAT_SIGNOFF)/me_core/layout/final.v
# a % in a parasitics path stands for the corner
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/unadilla_me/parasitics/%.spef
FLAT_CORE_SPEF ?= $(FLAT_SIGNOFF)/me_core/parasitics/%.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_REPORTS ?= build/flat_timing
FLAT_NEGATIVE ?= $(FLAT_REPORTS)/negative
FLAT_STA ?= sta -no_init -no_splash -exit
FLAT_THREADS ?= 4

# the top's constraints: the hand-off SDC of each mode and corner (handoff), whose clock
# arrivals are written out as figures, so that the block is timed flat with what the chip
# receives, or the project's SDC of each mode (flow)
FLAT_CONSTRAINTS ?= handoff
FLAT_HANDOFF ?= build/handoff
flat_sdc = $(if $(filter handoff,$(FLAT_CONSTRAINTS)),$(FLAT_HANDOFF)/unadilla_me.$(1).$(firstword $(subst _, ,$(2))).sdc,constraints/unadilla_me.$(1).sdc)

flat_sessions := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# one session: $(1) mode, $(2) corner, $(3) report folder, $(4) settings that replace the
# defaults. the shell variable code holds its exit status.
define flat_run
mkdir -p $(3); \
env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SDC=$(call flat_sdc,$(1),$(2)) FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_CORE_NETLIST=$(FLAT_CORE_NETLIST) \
  FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) FLAT_CORE_SPEF=$(subst %,$(2),$(FLAT_CORE_SPEF)) $(4) \
  $(FLAT_STA) scripts/flat_timing.tcl > $(3)/session.log 2>&1; \
code=$$?; \
echo "$(1) $(2): $$(tail -n 1 $(3)/session.log), log in $(3)/session.log"
endef

# every session's tables under one header each. a table that is missing, or whose rows
# do not match its header, fails.
define flat_tables
for table in timing clocks boundary; do \
  echo; \
  awk -F'\t' 'FNR == 1 { if (NR > 1 && $$0 != header) exit 1; header = $$0; fields = NF; if (NR > 1) next } NF != fields { exit 1 } { print }' \
    $(foreach session,$(2),$(1)/$(session)/$$table.tsv) | column -t -s $$'\t' || { echo "flat-timing: the $$table tables cannot be read"; exit 1; }; \
done
endef

.PHONY: flat-timing flat-timing-negative

flat-timing:
	@rm -rf $(addprefix $(FLAT_REPORTS)/,$(flat_sessions) summary.txt) && mkdir -p $(FLAT_REPORTS)
	@set -o pipefail; \
	failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner),$(FLAT_REPORTS)/$(mode)_$(corner)); test $$code = 0 || failed=1; ))\
	( $(call flat_tables,$(FLAT_REPORTS),$(flat_sessions)) ) > $(FLAT_REPORTS)/summary.txt || failed=1; \
	cat $(FLAT_REPORTS)/summary.txt; \
	if [ $$failed = 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL, summary in $(FLAT_REPORTS)/summary.txt"; exit 1; fi

# the script must fail on a missing and on a cut parasitics file, and on a clk period of
# 2 ns. the routed inputs must be there, so that each case fails for its own fault.
flat-timing-negative:
	@rm -rf $(FLAT_NEGATIVE) && mkdir -p $(FLAT_NEGATIVE)
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_CORE_NETLIST) $(subst %,slow_1p08V_125C,$(FLAT_TOP_SPEF) $(FLAT_CORE_SPEF)); do \
	  test -r $$file || { echo "flat-timing-negative: missing input $$file"; exit 1; }; \
	done

	@$(call flat_run,func,slow_1p08V_125C,$(FLAT_NEGATIVE)/missing,FLAT_CORE_SPEF=$(FLAT_NEGATIVE)/missing.spef); \
	if [ $$code != 0 ] && grep -qx 'flat_timing: missing input $(FLAT_NEGATIVE)/missing.spef' $(FLAT_NEGATIVE)/missing/session.log; then \
	  echo "flat-timing-negative: a missing parasitics file fails, as it must"; \
	else \
	  echo "flat-timing-negative: a missing parasitics file was not caught"; exit 1; \
	fi

	@spef=$(subst %,slow_1p08V_125C,$(FLAT_CORE_SPEF)); \
	head -c $$(( $$(stat -c %s $$spef) / 2 )) $$spef > $(FLAT_NEGATIVE)/cut.spef
	@$(call flat_run,func,slow_1p08V_125C,$(FLAT_NEGATIVE)/cut,FLAT_CORE_SPEF=$(FLAT_NEGATIVE)/cut.spef); \
	if [ $$code != 0 ] && grep -q '^flat_timing: $(FLAT_NEGATIVE)/cut.spef is not read cleanly' $(FLAT_NEGATIVE)/cut/session.log; then \
	  echo "flat-timing-negative: a cut parasitics file fails, as it must"; \
	else \
	  echo "flat-timing-negative: a cut parasitics file was not caught"; exit 1; \
	fi

	@$(call flat_run,func,slow_1p08V_125C,$(FLAT_NEGATIVE)/period,FLAT_CLK_PERIOD=2.0); \
	if [ $$code != 0 ] && awk -F'\t' 'NR == 2 && $$3 == "2.000" && $$4 < 0 && $$NF == "FAIL" { found = 1 } END { exit !found }' $(FLAT_NEGATIVE)/period/timing.tsv; then \
	  echo "flat-timing-negative: a clk period of 2 ns fails on negative setup slack, as it must"; \
	else \
	  echo "flat-timing-negative: a clk period of 2 ns was not caught"; exit 1; \
	fi
