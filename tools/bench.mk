# LONG BENCH RUNS
# Runs that do not fit the sign-off bench's time, on the RTL with the kit's SRAM and clock
# gate models, in the four-state simulator.
LONG_BENCH ?= build/bench-long
LONG_RUNS  := frame_saturation

$(LONG_BENCH)/files.f: design.json
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@
	for model in sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  sg13g2_stdcell/verilog/sg13g2_udp.v; do echo $(KIT)/$$model >> $@; done
	echo tb/cire_tb.sv >> $@

.PHONY: bench-long
bench-long: $(LONG_BENCH)/files.f
	for run in $(LONG_RUNS); do \
	  poppy sim -f $< --top cire_tb --seed 1 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
	    +test=$$run +seed=12 +period_ns=8 > $(LONG_BENCH)/$$run.log 2>&1; status=$$?; \
	  tail -2 $(LONG_BENCH)/$$run.log; \
	  test $$status -eq 0 && tail -1 $(LONG_BENCH)/$$run.log | grep -qx 'BENCH PASS' || exit 1; \
	done
