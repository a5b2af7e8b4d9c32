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
