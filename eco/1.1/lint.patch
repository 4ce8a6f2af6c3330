diff -ruN a/tests/tests.mk b/tests/tests.mk
--- a/tests/tests.mk
+++ b/tests/tests.mk
@@ -21,7 +21,7 @@
 
 # every warning counts in the project's files; the kit's cell models are waived as a whole
 EDGE_RTL ?= rtl
-EDGE_LINT_TOPS = fmc_sync fmc_reset_sync fmc_clock_gate fmc_clock_mux fmc_sram_64x64 fmc_sram_128x64 fmc_sram_64x28 \
+EDGE_LINT_TOPS = fmc_sync fmc_reset_sync fmc_reset_edge_sync fmc_clock_gate fmc_clock_mux fmc_sram_64x64 fmc_sram_128x64 fmc_sram_64x28 \
   fmc_sram_256x128 fmc_sram_64x256 fmc_async_fifo fmc_host_port fmc_mac_port
 EDGE_LINT_FILES = $(wildcard sim/macros/*.sv) $(addprefix $(EDGE_RTL)/,$(addsuffix .sv,$(EDGE_LINT_TOPS)))
 EDGE_LINT = $(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps $(EDGE_BUILD)/kit_waivers.vlt
