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

.PHONY: edge-tests edge-lint fifo-test host-port-test mac-port-test clock-cells-test

edge-tests: edge-lint fifo-test host-port-test mac-port-test clock-cells-test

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
