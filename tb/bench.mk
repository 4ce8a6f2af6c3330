VERILATOR ?= verilator
BENCH_DIR ?= build/tb
BENCH_JOBS ?= 4
BENCH_TOP := marostica_fmc_tb
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

BENCH_FILES := model/fmc_model.sv tb/fmc_tb_pkg.sv tb/fmc_host_agent.sv tb/fmc_server.sv tb/marostica_fmc_tb.sv
BENCH_INCLUDES := tb/fmc_tests.svh tb/fmc_cases.svh
BENCH_RUNS := hits misses stores snoops timeouts config full reset_host reset_mac reset_core reset_all workload

# the design's own file list, with the macro models that it does not already name
BENCH_RTL ?= $(shell sed -e 's/\#.*//' -e 's://.*::' rtl/files.f 2>/dev/null)
BENCH_MODELS ?= $(filter-out $(BENCH_RTL),$(wildcard sim/macros/*.sv)) tb/kit_cells.sv

# as sign-off builds it: two-state start values, C++ at -O1
BENCH_VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) -Itb \
  --x-initial unique --x-assign unique --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 \
  --build-jobs $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Mdir $(BENCH_DIR)/obj

# sign-off adds the first clock's period last, which the bench ignores since it keeps its own clocks
BENCH_PERIOD ?= +period_ns=1.111

.PHONY: bench bench-build bench-run bench-clean

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_RTL) $(BENCH_MODELS) $(wildcard rtl/files.f)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_VFLAGS) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when its last line of its own is BENCH PASS and no line says BENCH FAIL
bench: $(BENCH_BIN)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-12s %s %6.2f s\n' $$run $$result $$seconds; \
	done; \
	printf 'total %.2f s, %d of %d runs failed\n' "$$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }")" $$failed $(words $(BENCH_RUNS)); \
	test $$failed -eq 0

RUN ?= hits
SEED ?= 1
bench-run: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(RUN) +seed=$(SEED) $(BENCH_PERIOD) | tee $(BENCH_DIR)/$(RUN).log

bench-clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/*.log
