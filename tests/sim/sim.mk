SIM_DESIGN ?= rtl
SIM_RTL_DIR ?= rtl
SIM_TOP_NETLIST ?= build/flow/unadilla_me/6_final.v
SIM_CORE_NETLIST ?= build/flow/me_core/6_final.v
SIM_DIR ?= build/sims/$(SIM_DESIGN)
SIM_CASE ?= tests/cases/power
SIM_PYTHON ?= python3
SIM_YOSYS ?= YOSYS_MAX_THREADS=4 yosys
IVERILOG ?= iverilog
VVP ?= vvp

sim_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
sim_cells := $(sim_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sim_srams := $(sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             $(sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
sim_rtl := $(patsubst rtl/%,$(SIM_RTL_DIR)/%,$(shell grep -o 'rtl/[A-Za-z0-9_]*\.sv' design.json))
sim_benches := tests/sim/bench_pins.svh tb/load_switch.sv

# icarus 13 cannot elaborate the partition's RTL, so the RTL runs take the partition as yosys
# elaborates it, unoptimized. the always-on RTL is compiled as written.
ifeq ($(SIM_DESIGN),rtl)
sim_design := $(SIM_DIR)/me_core.v
sim_lists_inputs := --top $(SIM_DIR)/always_on.v --top-from-source --core $(SIM_DIR)/me_core.v
sim_sources := -Y .sv -y $(SIM_RTL_DIR) $(SIM_RTL_DIR)/unadilla_me.sv $(SIM_DIR)/me_core.v
else ifeq ($(SIM_DESIGN),netlist)
sim_design := $(SIM_TOP_NETLIST) $(SIM_CORE_NETLIST)
sim_lists_inputs := --top $(SIM_TOP_NETLIST) --core $(SIM_CORE_NETLIST)
sim_sources := $(SIM_TOP_NETLIST) $(SIM_CORE_NETLIST)
else
$(error SIM_DESIGN is rtl or netlist, not $(SIM_DESIGN))
endif

# netlist runs give every flop output 100 ps. the kit's flops have no clock-to-q delay, and in
# zero delay the top's flops see the routed clock about thirty buffers after the partition's,
# so without it they took the partition's outputs of the same edge, one cycle early.
ifeq ($(SIM_DESIGN),netlist)
sim_cell_models := $(SIM_DIR)/sg13g2_stdcell.v
else
sim_cell_models := $(sim_cells)
endif
sim_kit_models := $(sim_srams) $(sim_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v $(sim_cell_models)

.PHONY: four-state power-cycle

$(SIM_DIR)/me_core.v $(SIM_DIR)/always_on.v &: tests/sim/elaborate.tcl $(sim_rtl)
	@mkdir -p $(SIM_DIR)
	@SIM_OUT=$(SIM_DIR) SIM_RTL="$(sim_rtl)" $(SIM_YOSYS) -q -c tests/sim/elaborate.tcl -l $(SIM_DIR)/elaborate.log > /dev/null \
	  || { tail -n 20 $(SIM_DIR)/elaborate.log; echo "sim: elaboration failed, see $(SIM_DIR)/elaborate.log"; exit 1; }

$(SIM_DIR)/sg13g2_stdcell.v: $(sim_cells)
	@mkdir -p $(SIM_DIR)
	@awk '/^module sg13g2_s?df/ { flop = 1 } /^endmodule/ { flop = 0 } \
	  flop && /^\tbuf \(Q(_N)?, / { sub(/buf \(/, "buf #0.1 (") } { print }' $< > $@
	@test $$(grep -c 'buf #0.1 (Q' $@) -gt 0 || { rm -f $@; echo "sim: no flop outputs found in $<"; exit 1; }

$(SIM_DIR)/state_lists.svh: tests/sim/state_lists.py $(sim_design)
	@mkdir -p $(SIM_DIR)
	@$(SIM_PYTHON) tests/sim/state_lists.py $(sim_lists_inputs) --cells $(sim_cells) --srams $(sim_srams) --output $@

$(SIM_DIR)/%.vvp: tests/sim/%_tb.sv $(sim_benches) $(SIM_DIR)/state_lists.svh $(sim_design) $(sim_cell_models)
	@$(IVERILOG) -g2012 -DFUNCTIONAL -I $(SIM_DIR) -I tests/sim -s $*_tb -o $@ $< tb/load_switch.sv $(sim_sources) \
	  $(sim_kit_models) > $(SIM_DIR)/$*.build.log 2>&1 \
	  || { grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' $(SIM_DIR)/$*.build.log | tail -n 20; \
	       echo "sim: $* failed to compile, see $(SIM_DIR)/$*.build.log"; exit 1; }

# a run passes when it exits cleanly, prints no failure and ends with its PASS line
define sim_run
@begin=$$(date +%s.%N); \
$(VVP) -n $(SIM_DIR)/$(1).vvp $(2) > $(SIM_DIR)/$(1).log 2>&1; \
code=$$?; \
seconds=$$(awk -v begin=$$begin -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
last=$$(grep -e ' PASS$$' -e ' FAIL' $(SIM_DIR)/$(1).log | tail -n 1); \
grep -e ' NOTE ' -e ' FAIL' $(SIM_DIR)/$(1).log | head -n 30; \
if [ $$code -eq 0 ] && [ "$$last" = "$(3) PASS" ] && ! grep -q ' FAIL' $(SIM_DIR)/$(1).log; then \
  echo "$@ PASS ($(SIM_DESIGN), $$seconds s)"; \
else \
  echo "$@ FAIL ($(SIM_DESIGN), $$seconds s, exit $$code), log in $(SIM_DIR)/$(1).log"; \
  exit 1; \
fi
endef

four-state: $(SIM_DIR)/four_state.vvp
	$(call sim_run,four_state,,FOUR-STATE)

power-cycle: $(SIM_DIR)/power_cycle.vvp
	$(call sim_run,power_cycle,+case=$(SIM_CASE),POWER-CYCLE)

# the four-state run must fail on a top netlist whose vdd_me_req buffer has no input
.PHONY: four-state-negative
four-state-negative: $(SIM_TOP_NETLIST) $(SIM_CORE_NETLIST)
	@mkdir -p build/sims/negative
	$(SIM_PYTHON) tests/sim/cut_output.py $(SIM_TOP_NETLIST) vdd_me_req build/sims/negative/unadilla_me.v
	@if $(MAKE) --no-print-directory four-state SIM_DESIGN=netlist SIM_DIR=build/sims/negative \
	    SIM_TOP_NETLIST=build/sims/negative/unadilla_me.v > build/sims/negative/four_state.out 2>&1; then \
	  cat build/sims/negative/four_state.out; echo "four-state-negative: the cut netlist passed"; exit 1; \
	elif ! grep -q 'vdd_me_req' build/sims/negative/four_state.log; then \
	  cat build/sims/negative/four_state.out; echo "four-state-negative: the run failed for another reason"; exit 1; \
	else \
	  grep ' FAIL' build/sims/negative/four_state.log | head -n 3; echo "four-state-negative: the cut netlist fails, as it must"; \
	fi
