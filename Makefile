SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# a full sign-off renews the recorded figures (runs/signoff.csv), which are committed after it
SIGNOFF_RECORD ?= --record
CI_SIGNOFF_CORES ?= 6
CI_JOBS ?= 6

.PHONY: all model cases ci ci-function ci-flow ci-early ci-early-core ci-early-top ci-scan ci-check-negative signoff signoff-core signoff-top signoff-own utilization lint picture flow-check-negative

all: flow

include tb/bench.mk
include flow/flow.mk
include flow/scan.mk
include tests/sim/sim.mk
include tests/scan/scan.mk
include scripts/flat_timing.mk
include scripts/power_sources.mk
include scripts/antenna.mk
include flow/handoff.mk

# reference model and cycle model
model:
	$(PYTHON) model/schedule.py
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# lint of the rtl against the kit's models; only findings in rtl/ count, and
# unused signals (tied-off scan outputs, spare bits of wide buses) are allowed
LINT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LINT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

lint:
	@mkdir -p build
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module unadilla_me \
	  $$(grep -o 'rtl/[A-Za-z0-9_]*\.sv' design.json | sort -u) \
	  $(LINT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(LINT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(LINT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(LINT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(LINT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(LINT_CELLS)/sg13g2_udp.v $(LINT_CELLS)/sg13g2_stdcell.v \
	  > build/lint.log 2>&1 || { tail -20 build/lint.log; echo "lint: verilator failed"; exit 1; }
	@if grep -E '^%(Warning|Error)' build/lint.log | grep -q 'rtl/'; then \
	  grep -E -A3 '^%(Warning|Error)' build/lint.log | grep -A3 'rtl/'; echo "lint: findings in rtl/"; exit 1; \
	else \
	  echo "lint: no findings in rtl/"; \
	fi

# continuous integration: lock, design and bench with mutants, the partition
# through global placement, early sign-off of both levels, floorplan checks.
# the parts run side by side, and the function checks take six cores, since each
# openroad session takes eight of the machine's fifteen.
ci:
	$(MAKE) --jobs=$(CI_JOBS) --output-sync=target --no-print-directory model ci-function ci-flow ci-early ci-scan

ci-function:
	$(SIGNOFF) run signoff/unadilla_me.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_CORES) --out build/signoff/ci-function

ci-flow: me_core-global

# early sign-off of both levels
ci-early: ci-early-core ci-early-top

ci-early-core: me_core-global
	$(SIGNOFF) run signoff/me_core.toml --early $(FLOW_BUILD)/me_core/4_1_global.odb -j $(SIGNOFF_CORES) --out build/signoff/ci-early-me_core

ci-early-top: unadilla_me-synth me_core-abstract-ci
	$(SIGNOFF) run signoff/unadilla_me.toml --early $(FLOW_BUILD)/unadilla_me/1_synth.v -D core_views=$(flow_ci_dir)/placed -j $(SIGNOFF_CORES) --out build/signoff/ci-early-unadilla_me

# the partition's global placement, stitched, held to the floorplan and scan targets,
# and the check seen to fail on a turned macro
ci-scan: $(flow_ci_dir)/floorplan.check ci-check-negative

# full sign-off of both levels, partition first, then the project's own scripts on
# the routed levels
signoff: signoff-core signoff-top signoff-own

signoff-core: me_core-final
	$(SIGNOFF) run signoff/me_core.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-top: signoff-core unadilla_me-final unadilla_me-abstract
	$(SIGNOFF) run signoff/unadilla_me.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-own: signoff-top
	$(MAKE) handoff HANDOFF_RUN=$(or $(RUN),$(shell git rev-parse --short HEAD))
	$(MAKE) flat-timing flat-timing-negative utilization flow-check-negative scan-shift scan-shift-negative
	$(MAKE) four-state four-state-negative power-cycle SIM_DESIGN=netlist
	$(MAKE) antenna-strict-negative
	$(MAKE) --jobs=3 --output-sync=target antenna-strict bench-bist-netlist bench-bist-netlist-negative

# utilization over both routed levels, with the rest of the floorplan and scan targets
utilization: me_core-final unadilla_me-final
	$(FLOW_PYTHON) scripts/check_floorplan.py --level unadilla_me --partition $(FLOW_BUILD)/me_core/6_final.odb \
	  $(FLOW_BUILD)/unadilla_me/6_final.odb

# picture of both routed levels, the partition's cells drawn inside the top;
# doc/layout.png is a copy of it
picture: $(FLOW_BUILD)/unadilla_me/layout.png

$(FLOW_BUILD)/unadilla_me/layout.png: $(FLOW_BUILD)/unadilla_me/6_final.odb $(FLOW_BUILD)/me_core/6_final.odb flow/picture.py
	$(FLOW_PYTHON) flow/picture.py $(FLOW_BUILD)/unadilla_me/6_final.def "$(flow_kit_lefs) $(FLOW_BUILD)/me_core/me_core.lef" $@ $(FLOW_BUILD)/me_core/6_final.def

# the floorplan check must fail on a partition whose first full-resolution SRAM is
# turned by 90 degrees: the placed DEF, and a folder for the turned copy and the log
define flow_check_turned
	@mkdir -p $(2)
	sed -E 's/^(    - u_ref_full0\.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist \+ FIXED \( [0-9-]+ [0-9-]+ \)) [A-Z]+ ;/\1 W ;/' \
	  $(1) > $(2)/me_core_turned.def
	@grep -q 'u_ref_full0.u_macro .* W ;' $(2)/me_core_turned.def || { echo "$@: the macro was not turned"; exit 1; }
	@if $(FLOW_PYTHON) scripts/check_floorplan.py --level me_core $(2)/me_core_turned.def > $(2)/check.log 2>&1; then \
	  cat $(2)/check.log; echo "$@: the check passed a turned macro"; exit 1; \
	else \
	  grep '^FAIL' $(2)/check.log; \
	  grep -q '^FAIL macro orientation: u_ref_full0.u_macro' $(2)/check.log || { echo "$@: the check failed for another reason"; exit 1; }; \
	  echo "$@: the check failed as it must"; \
	fi
endef

flow-check-negative: $(FLOW_BUILD)/me_core/4_scan.odb
	$(call flow_check_turned,$(FLOW_BUILD)/me_core/4_scan.def,build/negative)

ci-check-negative: $(flow_ci_dir)/4_scan.odb
	$(call flow_check_turned,$(flow_ci_dir)/4_scan.def,build/negative/ci)
