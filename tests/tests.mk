# unit tests of the clock-domain crossings and the port edges, run from the project root

VERILATOR ?= verilator
EDGE_BUILD ?= build/edge
EDGE_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
EDGE_VERILATE = $(VERILATOR) --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -j 4

EDGE_FIFO_FILES = sim/macros/fakeregfile_64x64.sv rtl/fmc_sram_64x64.sv rtl/fmc_sync.sv rtl/fmc_reset_sync.sv rtl/fmc_async_fifo.sv

# the kit's own cell models are read where they lie
EDGE_CELL_MODELS = $(EDGE_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(EDGE_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v

# write period, read period and seed of each run
FIFO_TEST_RUNS = 1000:1111:1 1111:1000:2 1241:1111:3 1111:1241:4 1000:3300:5 3300:1241:6
HOST_PORT_TEST_RUNS = 1000:1111:1 1000:900:2 1000:2500:3 1000:1000:4
MAC_PORT_TEST_RUNS = 1241:1111:1 1241:900:2 1241:2500:3 1000:1111:4

.PHONY: edge-tests edge-lint fifo-test host-port-test mac-port-test clock-cells-test core-test core-test-fault

edge-tests: edge-lint fifo-test host-port-test mac-port-test clock-cells-test core-test

# every warning counts in the project's files; the kit's cell models are waived as a whole
EDGE_RTL ?= rtl
EDGE_LINT_TOPS = fmc_sync fmc_reset_sync fmc_clock_gate fmc_clock_mux fmc_sram_64x64 fmc_sram_128x64 fmc_sram_64x28 \
  fmc_sram_256x128 fmc_sram_64x256 fmc_async_fifo fmc_host_port fmc_mac_port
EDGE_LINT_FILES = $(wildcard sim/macros/*.sv) $(addprefix $(EDGE_RTL)/,$(addsuffix .sv,$(EDGE_LINT_TOPS)))
EDGE_LINT = $(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps $(EDGE_BUILD)/kit_waivers.vlt

edge-lint:
	@mkdir -p $(EDGE_BUILD)
	@printf '`verilator_config\nlint_off -file "$(EDGE_CELLS)/*"\n' > $(EDGE_BUILD)/kit_waivers.vlt
	@set -e; for top in $(EDGE_LINT_TOPS); do \
	  $(EDGE_LINT) --top-module $$top $(EDGE_LINT_FILES) $(EDGE_CELL_MODELS); \
	done
	@$(EDGE_LINT) --top-module fmc_async_fifo -GSIDE_WIDTH=12 $(EDGE_LINT_FILES) $(EDGE_CELL_MODELS)
	@echo "EDGE LINT CLEAN"

$(EDGE_BUILD)/fifo_tb/Vfifo_tb: $(EDGE_FIFO_FILES) tests/fifo_tb.sv
	$(EDGE_VERILATE) --top-module fifo_tb --Mdir $(@D) -o $(@F) $^

$(EDGE_BUILD)/host_port_tb/Vhost_port_tb: $(EDGE_FIFO_FILES) rtl/fmc_clock_gate.sv rtl/fmc_host_port.sv tests/host_port_tb.sv
	$(EDGE_VERILATE) --top-module host_port_tb --Mdir $(@D) -o $(@F) $^ $(EDGE_CELL_MODELS)

$(EDGE_BUILD)/mac_port_tb/Vmac_port_tb: $(EDGE_FIFO_FILES) rtl/fmc_clock_gate.sv rtl/fmc_mac_port.sv tests/mac_port_tb.sv
	$(EDGE_VERILATE) --top-module mac_port_tb --Mdir $(@D) -o $(@F) $^ $(EDGE_CELL_MODELS)

$(EDGE_BUILD)/clock_cells_tb/Vclock_cells_tb: rtl/fmc_clock_gate.sv rtl/fmc_clock_mux.sv tests/clock_cells_tb.sv
	$(EDGE_VERILATE) --top-module clock_cells_tb --Mdir $(@D) -o $(@F) $^ $(EDGE_CELL_MODELS)

# each run must exit cleanly and print its pass line
define edge_runs
	@set -e; for run in $(2); do \
	  set -- $$(echo $$run | tr : ' '); \
	  log=$(dir $(1))run_$$1_$$2_$$3.log; \
	  if $(1) +$(3)=$$1 +$(4)=$$2 +seed=$$3 +verilator+seed+$$3 > $$log 2>&1 && grep -q '$(5)' $$log; then \
	    echo "$(5): $(3) $$1, $(4) $$2, seed $$3"; \
	  else \
	    tail -20 $$log; echo "failed: $$log"; exit 1; \
	  fi; \
	done
endef

fifo-test: $(EDGE_BUILD)/fifo_tb/Vfifo_tb
	$(call edge_runs,$<,$(FIFO_TEST_RUNS),wr_ps,rd_ps,FIFO TEST PASS)

host-port-test: $(EDGE_BUILD)/host_port_tb/Vhost_port_tb
	$(call edge_runs,$<,$(HOST_PORT_TEST_RUNS),host_ps,core_ps,HOST PORT TEST PASS)

mac-port-test: $(EDGE_BUILD)/mac_port_tb/Vmac_port_tb
	$(call edge_runs,$<,$(MAC_PORT_TEST_RUNS),mac_ps,core_ps,MAC PORT TEST PASS)

clock-cells-test: $(EDGE_BUILD)/clock_cells_tb/Vclock_cells_tb
	$< > $(<D)/run.log 2>&1 && grep -q 'CLOCK CELLS TEST PASS' $(<D)/run.log || { tail -20 $(<D)/run.log; exit 1; }
	@echo "CLOCK CELLS TEST PASS"

# core units between modelled FIFO ends
CORE_TEST_RTL = fmc_pkg.sv fmc_clock_gate.sv fmc_sram_128x64.sv fmc_sram_64x28.sv fmc_sram_256x128.sv fmc_sram_64x256.sv \
  fmc_eth_config.sv fmc_eth_framer.sv fmc_eth_parser.sv fmc_eth.sv fmc_miss_table.sv fmc_tag_pipe.sv fmc_data_array.sv
CORE_TEST_UNITS = u_tag_pipe u_miss_table u_data_array u_eth

# the harness takes the core's size, declarations and instances from the top in RTL directory $(1), so that
# it cannot be wired differently; a missing marker or unit stops the build
define core_tb_build
	@mkdir -p $(2)
	sed -n 's/^  parameter int MISS_ENTRIES = \([0-9]*\)$$/  localparam int MISS_ENTRIES = \1;/p' $(1)/marostica_fmc.sv > $(2)/core_units.svh
	sed -n '/^  \/\/ clocks and resets$$/,/^  \/\/ chains are stitched/p' $(1)/marostica_fmc.sv >> $(2)/core_units.svh
	sed -n '/^  \/\/ core$$/,/^endmodule$$/p' $(1)/marostica_fmc.sv | sed '$$d' >> $(2)/core_units.svh
	@for name in MISS_ENTRIES $(CORE_TEST_UNITS); do \
	  grep -q " $$name[ =]" $(2)/core_units.svh || { echo "$$name not found in $(1)/marostica_fmc.sv"; rm -f $(2)/core_units.svh; exit 1; }; \
	done
	$(EDGE_VERILATE) --top-module core_tb --Mdir $(2) -o Vcore_tb -I$(2) $(wildcard sim/macros/*.sv) \
	  $(addprefix $(1)/,$(CORE_TEST_RTL)) tests/core_tb.sv $(EDGE_CELL_MODELS)
endef

$(EDGE_BUILD)/core_tb/Vcore_tb: $(addprefix rtl/,$(CORE_TEST_RTL) marostica_fmc.sv) $(wildcard sim/macros/*.sv) tests/core_tb.sv
	$(call core_tb_build,rtl,$(@D))

core-test: $(EDGE_BUILD)/core_tb/Vcore_tb
	@$< > $(<D)/run.log 2>&1 && grep -q 'CORE TEST PASS' $(<D)/run.log || { tail -30 $(<D)/run.log; exit 1; }
	@grep -v '^- ' $(<D)/run.log

# the same test on a copy of the RTL with one more register in the hit path; it passes only if the test
# fails there on the hit latency
CORE_FAULT = tests/faults/hit_latency_stage.patch
CORE_FAULT_BUILD = $(EDGE_BUILD)/core_fault

core-test-fault:
	rm -rf $(CORE_FAULT_BUILD)
	mkdir -p $(CORE_FAULT_BUILD)
	cp -r rtl $(CORE_FAULT_BUILD)/rtl
	patch -p1 -d $(CORE_FAULT_BUILD) < $(CORE_FAULT)
	$(call core_tb_build,$(CORE_FAULT_BUILD)/rtl,$(CORE_FAULT_BUILD))
	@if $(CORE_FAULT_BUILD)/Vcore_tb > $(CORE_FAULT_BUILD)/run.log 2>&1; then \
	  grep -v '^- ' $(CORE_FAULT_BUILD)/run.log; echo "core test passed on $(CORE_FAULT)"; exit 1; \
	fi
	@grep -v '^- ' $(CORE_FAULT_BUILD)/run.log
	@grep -q 'CORE TEST FAIL' $(CORE_FAULT_BUILD)/run.log && grep -q 'hit latency [0-9]* core cycles, limit' $(CORE_FAULT_BUILD)/run.log \
	  || { echo "core test did not fail on the hit latency"; exit 1; }
	@echo "CORE TEST FAILS ON $(CORE_FAULT)"
