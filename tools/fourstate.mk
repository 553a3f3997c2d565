# FOUR-STATE SIMULATION
# Registers and memories start unknown, and the kit's SRAM and clock gate models run without
# their timing checks.
# $(1) build folder, $(2) file list, $(3) testbench top
define fourstate_simulation
poppy sim -f $(2) --top $(3) +define+CIRE_DUT=$(FOURSTATE_TOP) --seed 1 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
  > $(1)/fourstate.log 2>&1; status=$$?; \
grep -E '^(ERROR|FATAL|FOURSTATE)|result beats' $(1)/fourstate.log | head -24; \
test $$status -eq 0 && grep -q '^FOURSTATE PASS' $(1)/fourstate.log
endef

FOURSTATE_BUILD ?= build/fourstate
FOURSTATE_FILES ?= $(FOURSTATE_BUILD)/files.f
FOURSTATE_TOP   ?= cire

.PHONY: fourstate-simulation
fourstate-simulation:
	$(call fourstate_simulation,$(FOURSTATE_BUILD),$(FOURSTATE_FILES),cire_fourstate_tb)
