BENCH_DIR ?= build/bench
BENCH_OBJ ?= $(BENCH_DIR)/obj
BENCH_BINARY := $(BENCH_OBJ)/unadilla_me_tb
BENCH_PERIOD_NS ?= 8.333
BENCH_TESTS := workload reset_clk reset_apb backpressure geometry_small geometry_wide \
               geometry_tall flash power bist candidates_far edges
VERILATOR ?= verilator

# rtl file list
BENCH_RTL ?= $(or $(if $(wildcard design.json),$(shell grep -o 'rtl/[A-Za-z0-9_]*\.s\?v' design.json | awk '!seen[$$0]++')),$(wildcard rtl/*.sv))

BENCH_SOURCES := tb/load_switch.sv tb/unadilla_me_tb.sv
BENCH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT_SOURCES := $(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                     $(BENCH_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(BENCH_CELL_MODELS)/sg13g2_udp.v \
                     $(BENCH_CELL_MODELS)/sg13g2_stdcell.v

# the model runs on one thread, which is faster than four for this design; the build uses four
# warnings are printed to the log and do not stop the build, since linting is done elsewhere
BENCH_VERILATOR_FLAGS := --binary --timing --top-module unadilla_me_tb --timescale 1ns/1ps -DFUNCTIONAL \
                         --threads 1 -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-lint -Wno-style \
                         -Mdir $(BENCH_OBJ) -o unadilla_me_tb

.PHONY: bench bench-one bench-build bench-misses

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(BENCH_OBJ)
	@test -n "$(PDK_ROOT)" || { echo "bench: PDK_ROOT is not set"; exit 1; }
	@test -n "$(BENCH_RTL)" || { echo "bench: no rtl files found"; exit 1; }
	@echo "bench: building with $(words $(BENCH_RTL)) rtl files"
	@$(VERILATOR) $(BENCH_VERILATOR_FLAGS) $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_KIT_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; echo "bench: build failed, see $(BENCH_DIR)/build.log"; exit 1; }
	@echo "bench: $$(grep -c '^%Warning' $(BENCH_DIR)/build.log) warnings, see $(BENCH_DIR)/build.log"

# a run passes when its last line apart from the simulator's own trailer is BENCH PASS
define bench_run
log=$(BENCH_DIR)/$$test.log; \
begin=$$(date +%s.%N); \
$(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
code=$$?; \
seconds=$$(awk -v begin=$$begin -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
last=$$(grep -v '^- ' $$log | tail -n 1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' $$log; then \
  verdict=PASS; \
  lines=6; \
else \
  verdict=FAIL; \
  lines=40; \
fi; \
echo "== $$test $$verdict ($$seconds s, exit $$code)"; \
grep -v '^- ' $$log | tail -n $$lines | sed 's/^/   /'
endef

bench: $(BENCH_BINARY)
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	  $(bench_run); \
	  if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	awk -v begin=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "bench: %.1f s for all runs\n", end - begin }'; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# runs that fail on the present RTL, listed in signoff/pending and kept out of the signed-off list
BENCH_MISSES :=

bench-misses: $(BENCH_BINARY)
	@test -n "$(BENCH_MISSES)" || echo "bench: no listed misses"
	@for test in $(BENCH_MISSES); do \
	  $(bench_run); \
	done

bench-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "bench-one: give TEST=name"; exit 1; }
	@test=$(TEST); \
	$(bench_run); \
	test $$verdict = PASS

# bist run on the routed netlists of both levels with the kit's cell and sram models
BENCH_TOP_NETLIST ?= build/flow/unadilla_me/6_final.v
BENCH_CORE_NETLIST ?= build/flow/me_core/6_final.v
BENCH_NETLIST_DIR ?= build/bench/netlist
BENCH_NETLIST_BINARY := $(BENCH_NETLIST_DIR)/obj/unadilla_me_tb
BENCH_NETLIST_JOBS ?= 3
BENCH_FAULT_MACRO ?= u_ref_full1
BENCH_FAULT_ADDRESS ?= 300
BENCH_FAULT_BIT ?= 17
BENCH_FAULT_VALUE ?= 0

bench_macros := u_ref_full0 u_ref_full1 u_ref_full2 u_ref_full3 u_ref_half0 u_ref_half1 u_ref_quarter \
                u_tile0 u_tile1 u_mv0 u_mv1 u_mv2 u_mv3
bench_netlist_kit := $(filter-out %/sg13g2_stdcell.v,$(BENCH_KIT_SOURCES)) $(BENCH_NETLIST_DIR)/sg13g2_stdcell.v
bench_netlist_sources := $(BENCH_SOURCES) tb/bist_ports.sv

.PHONY: bench-netlist-build bench-bist-netlist bench-bist-netlist-negative FORCE

FORCE:

bench-netlist-build: $(BENCH_NETLIST_BINARY)

# verilator drives the delayed_* nets of $setuphold but not those of $recrem, so the kit's flops
# would stay in reset. the netlist build reads a copy of the cell models without specify blocks and
# with every delayed_* net tied to its pin, which is what icarus does with the kit's own file.
# verilator also updates a flop's state as a blocking assignment in an order of its own, so a flop
# could take another's new value in the same edge. every flop output is given 100 ps, as in the
# netlist runs of tests/sim/sim.mk.
$(BENCH_NETLIST_DIR)/sg13g2_stdcell.v: $(BENCH_CELL_MODELS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	@awk '/^module sg13g2_s?df/ { flop = 1 } /^endmodule/ { flop = 0 } \
	  /^[ \t]*specify/ { skip = 1 } /^[ \t]*endspecify/ { skip = 0; next } skip { next } \
	  flop && /^\tbuf \(Q(_N)?, / { sub(/buf \(/, "buf #0.1 (") } { print } \
	  /^[ \t]*wire delayed_/ { line = $$0; gsub(/wire|[;,]/, " ", line); count = split(line, names, " "); \
	    for (i = 1; i <= count; i++) printf "\tassign %s = %s;\n", names[i], substr(names[i], 9) }' $< > $@
	@test $$(grep -c 'assign delayed_RESET_B = RESET_B;' $@) -gt 0 && test $$(grep -c 'buf #0.1 (Q' $@) -gt 0 \
	  && ! grep -q -e '\$$recrem' -e '\$$setuphold' $@ || { rm -f $@; echo "bench: cell models of $< not adapted"; exit 1; }

# a new netlist path rebuilds the bench even when the file is older than the build
$(BENCH_NETLIST_DIR)/netlists: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; md5sum $(BENCH_TOP_NETLIST) $(BENCH_CORE_NETLIST) > $$new || { rm -f $$new; echo "bench: netlist missing"; exit 1; }; \
	cmp -s $$new $@ || mv $$new $@; rm -f $$new

# split functions and -O1 build in 27 minutes on three jobs, where the bench's -Os took 100 on two;
# the bist run then takes 69 minutes instead of 49
$(BENCH_NETLIST_BINARY): $(bench_netlist_sources) $(BENCH_TOP_NETLIST) $(BENCH_CORE_NETLIST) $(BENCH_NETLIST_DIR)/netlists \
                         $(BENCH_NETLIST_DIR)/sg13g2_stdcell.v
	@test -n "$(PDK_ROOT)" || { echo "bench: PDK_ROOT is not set"; exit 1; }
	@echo "bench: building with $(BENCH_TOP_NETLIST) and $(BENCH_CORE_NETLIST)"
	@begin=$$(date +%s); \
	$(VERILATOR) --binary --timing --top-module unadilla_me_tb --timescale 1ns/1ps -DFUNCTIONAL --threads 1 -j $(BENCH_NETLIST_JOBS) \
	  --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-lint -Wno-style -Mdir $(BENCH_NETLIST_DIR)/obj -o unadilla_me_tb \
	  $(bench_netlist_sources) $(BENCH_TOP_NETLIST) $(BENCH_CORE_NETLIST) $(bench_netlist_kit) > $(BENCH_NETLIST_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_NETLIST_DIR)/build.log; echo "bench: netlist build failed, see $(BENCH_NETLIST_DIR)/build.log"; exit 1; }; \
	echo "bench: netlist build $$(( $$(date +%s) - begin )) s, $$(grep -c '^%Warning' $(BENCH_NETLIST_DIR)/build.log) warnings"

# a netlist run passes when the bench and the port monitor both pass, the monitor saw as many BIST
# runs as the bench read results, and every result read pass $(3) with BIST_FAIL $(4)
define bench_netlist_run
log=$(BENCH_NETLIST_DIR)/$(1).log; \
begin=$$(date +%s.%N); \
$(BENCH_NETLIST_BINARY) +test=bist +period_ns=$(BENCH_PERIOD_NS) $(2) > $$log 2>&1; \
code=$$?; \
seconds=$$(awk -v begin=$$begin -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - begin }'); \
results=$$(grep -c '^NOTE BIST run [0-9]*: ' $$log); \
expected=$$(grep -c "^NOTE BIST run [0-9]*: STATUS [0-9a-f]*, pass $(3), BIST_FAIL $(4)$$" $$log); \
monitored=$$(sed -n 's/^BIST PORTS PASS \([0-9]*\) runs of 13 macros$$/\1/p' $$log); \
grep -e '^NOTE BIST' -e '^NOTE run' -e 'FAIL' -e '^BIST PORTS' -e '^BENCH' -e '^FIGURE' $$log | head -n 60 | sed 's/^/   /'; \
if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && [ $$results -gt 0 ] && [ $$expected -eq $$results ] \
   && [ "$$monitored" = "$$results" ] && ! grep -q -e 'BENCH FAIL' -e 'BIST PORTS FAIL' -e '^%Error' $$log; then \
  echo "$@ PASS (netlist, zero delay, $$seconds s)"; \
else \
  echo "$@ FAIL (netlist, $$seconds s, exit $$code, $$results results, $$expected as expected, monitor $${monitored:-no verdict}), log in $$log"; \
  exit 1; \
fi
endef

bench-bist-netlist: $(BENCH_NETLIST_BINARY)
	@$(call bench_netlist_run,bist,,1,0000)

# the planted fault must fail the BIST on its macro's flag and on no other
bench-bist-netlist-negative: $(BENCH_NETLIST_BINARY)
	@index=$$(echo $(bench_macros) | tr ' ' '\n' | grep -nx '$(BENCH_FAULT_MACRO)' | cut -d: -f1); \
	test -n "$$index" || { echo "$@: no macro $(BENCH_FAULT_MACRO)"; exit 1; }; \
	mask=$$(printf '%04x' $$((1 << (index - 1)))); \
	echo "$@: $(BENCH_FAULT_MACRO) word $(BENCH_FAULT_ADDRESS) bit $(BENCH_FAULT_BIT) stuck at $(BENCH_FAULT_VALUE), BIST_FAIL $$mask expected"; \
	$(call bench_netlist_run,bist_fault,+bist_fail=$$mask +stuck_macro=$(BENCH_FAULT_MACRO) +stuck_address=$(BENCH_FAULT_ADDRESS) \
	  +stuck_bit=$(BENCH_FAULT_BIT) +stuck_value=$(BENCH_FAULT_VALUE),0,$$mask)
