# LONG BENCH RUNS
# Runs that do not fit the sign-off bench's time, on the RTL with the kit's SRAM and clock
# gate models, in the four-state simulator.
LONG_BENCH ?= $(BUILD)/bench-long
LONG_RUNS  := frame_saturation

$(LONG_BENCH)/files.f: $(DESIGN)
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["files"]))' > $@
	for model in sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  sg13g2_stdcell/verilog/sg13g2_udp.v; do echo $(KIT)/$$model >> $@; done
	echo tb/cire_tb.sv >> $@

.PHONY: bench-long
bench-long: $(LONG_BENCH)/files.f
	for run in $(LONG_RUNS); do \
	  poppy sim -f $< --top cire_tb --seed 1 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL +define+CIRE_DUT=$(TOP) \
	    +test=$$run +seed=12 +period_ns=8 > $(LONG_BENCH)/$$run.log 2>&1; status=$$?; \
	  tail -2 $(LONG_BENCH)/$$run.log; \
	  test $$status -eq 0 && tail -1 $(LONG_BENCH)/$$run.log | grep -qx 'BENCH PASS' || exit 1; \
	done

# KIT MODELS FOR THE RTL BENCHES
BENCH_MODELS := $(addprefix $(KIT)/,sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v)

BENCH_SIM := poppy sim --timescale 1ns/1ps -nospecify +define+FUNCTIONAL +define+CIRE_DUT=$(TOP) --threads $(THREADS) \
  --build-threads $(THREADS)

# $(1) RTL folder; prints the level's design files from that folder
define rtl_files
python3 -c 'import json, sys; print("\n".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open(sys.argv[2]))["files"]))' $(1) $(DESIGN)
endef

# TABLE WRITES AROUND RESETS
# TABLE_RTL may name a copy of the RTL, for a run against a changed design.
TABLE_BENCH ?= $(BUILD)/bench-tables
TABLE_RTL   ?= rtl
TABLE_SEED  ?= 1
# The table bench reads the block's registers, which a derivative's top wraps in u_cire.
TABLE_DEFINES := $(if $(filter cire,$(TOP)),,+define+CIRE_BLOCK=dut.u_cire +define+CIRE_LANES=4)

.PHONY: bench-tables
bench-tables:
	mkdir -p $(TABLE_BENCH)
	{ $(call rtl_files,$(TABLE_RTL)); printf '%s\n' $(BENCH_MODELS) tb/cire_table_tb.sv; } > $(TABLE_BENCH)/files.f
	$(BENCH_SIM) -f $(TABLE_BENCH)/files.f --top cire_table_tb $(TABLE_DEFINES) --seed $(TABLE_SEED) +seed=$(TABLE_SEED) \
	  > $(TABLE_BENCH)/tables.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|TABLES|[0-9]+ (sequences|table))' $(TABLE_BENCH)/tables.log | tail -40; \
	test $$status -eq 0 && tail -1 $(TABLE_BENCH)/tables.log | grep -qx 'TABLES PASS'

# LOCKSTEP OF RELEASE 2.1 AND THE CURRENT RTL
# The bench's +seed reaches only its main process in this simulator, so the simulator's own seed
# is set to the same number to give each run its own stimulus.
# Both designs run every sign-off run of the main bench and of the error interrupt bench with
# the same seeds, with a trace of every output port bound into cire, and the traces must be
# equal. The release 2.1 RTL comes from its commit, so a clone without that commit fails here.
LOCKSTEP_BENCH   ?= build/bench-lockstep
LOCKSTEP_RELEASE ?= 42f1bfb
LOCKSTEP_RTL     ?= rtl
LOCKSTEP_RUNS    := 17

.PHONY: bench-lockstep
bench-lockstep:
	test "$(TOP)" = cire
	rm -rf $(LOCKSTEP_BENCH) && mkdir -p $(LOCKSTEP_BENCH)/release
	git archive -o $(LOCKSTEP_BENCH)/release.tar $(LOCKSTEP_RELEASE) rtl
	tar -xf $(LOCKSTEP_BENCH)/release.tar -C $(LOCKSTEP_BENCH)/release
	for bench in cire_tb cire_irq_tb; do \
	  { $(call rtl_files,$(LOCKSTEP_BENCH)/release/rtl); printf '%s\n' $(BENCH_MODELS) tb/cire_port_trace.sv tb/$$bench.sv; } \
	    > $(LOCKSTEP_BENCH)/release.$$bench.f; \
	  { $(call rtl_files,$(LOCKSTEP_RTL)); printf '%s\n' $(BENCH_MODELS) tb/cire_port_trace.sv tb/$$bench.sv; } \
	    > $(LOCKSTEP_BENCH)/current.$$bench.f; \
	done
	python3 -c 'import json; print("\n".join("cire_tb " + a for a in json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(LOCKSTEP_BENCH)/runs.txt
	for run in $(IRQ_RUNS); do echo "cire_irq_tb $$run" | tr ',' ' '; done >> $(LOCKSTEP_BENCH)/runs.txt
	failed=0; runs=0; \
	while read -r bench arguments; do \
	  name=$$bench.$$(echo $$arguments | tr -d '+' | tr ' =' ',-'); runs=$$((runs + 1)); \
	  seed=$$(echo "$$arguments" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  for side in release current; do \
	    $(BENCH_SIM) -f $(LOCKSTEP_BENCH)/$$side.$$bench.f --top $$bench --seed $${seed:-1} $$arguments +period_ns=8 \
	      +port_trace=$(LOCKSTEP_BENCH)/$$name.$$side.trace > $(LOCKSTEP_BENCH)/$$name.$$side.log 2>&1; \
	    tail -1 $(LOCKSTEP_BENCH)/$$name.$$side.log | grep -qx 'BENCH PASS' || { echo "FAIL $$name: $$side run"; failed=1; }; \
	  done; \
	  end=$$(grep '^END ' $(LOCKSTEP_BENCH)/$$name.current.trace); \
	  if [ -z "$$end" ]; then echo "FAIL $$name: no complete trace"; failed=1; \
	  elif cmp -s $(LOCKSTEP_BENCH)/$$name.release.trace $(LOCKSTEP_BENCH)/$$name.current.trace; then \
	    echo "PASS $$name: ports equal over $${end#END }"; \
	  else \
	    line=$$(cmp $(LOCKSTEP_BENCH)/$$name.release.trace $(LOCKSTEP_BENCH)/$$name.current.trace | sed 's/.* line //'); \
	    echo "FAIL $$name: ports differ from trace line $$line"; failed=1; \
	    echo "  release 2.1: $$(sed -n "$${line}p" $(LOCKSTEP_BENCH)/$$name.release.trace)"; \
	    echo "  current:     $$(sed -n "$${line}p" $(LOCKSTEP_BENCH)/$$name.current.trace)"; \
	  fi; \
	done < $(LOCKSTEP_BENCH)/runs.txt; \
	if [ $$failed -eq 0 ] && [ $$runs -eq $(LOCKSTEP_RUNS) ]; then echo "LOCKSTEP PASS $$runs runs"; else echo "LOCKSTEP FAIL"; exit 1; fi

# ERROR INTERRUPT BENCH
# The sign-off runs of the error interrupt bench, and its long run that saturates a frame.
IRQ_BENCH ?= $(BUILD)/bench-irq
IRQ_RUNS  := $(shell python3 -c 'import tomllib; c = tomllib.load(open("signoff/$(TOP).toml", "rb")); \
  print(" ".join(a.replace(" ", ",") for b in c["extra_bench"] if b["top"] == "cire_irq_tb" for a in b["plusargs"]))')

.PHONY: bench-irq bench-irq-long
bench-irq:
	mkdir -p $(IRQ_BENCH)
	{ $(call rtl_files,rtl); printf '%s\n' $(BENCH_MODELS) tb/cire_irq_tb.sv; } > $(IRQ_BENCH)/files.f
	test -n "$(IRQ_RUNS)"
	failed=0; for run in $(IRQ_RUNS); do \
	  arguments=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+' | tr ',=' '.-'); \
	  $(BENCH_SIM) -f $(IRQ_BENCH)/files.f --top cire_irq_tb --seed 1 $$arguments +period_ns=8 \
	    > $(IRQ_BENCH)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $(IRQ_BENCH)/$$name.log | grep -qx 'BENCH PASS'; then echo "PASS $$run"; \
	  else echo "FAIL $$run"; tail -3 $(IRQ_BENCH)/$$name.log; failed=1; fi; \
	done; test $$failed -eq 0

bench-irq-long:
	mkdir -p $(IRQ_BENCH)
	{ $(call rtl_files,rtl); printf '%s\n' $(BENCH_MODELS) tb/cire_irq_tb.sv; } > $(IRQ_BENCH)/files.f
	$(BENCH_SIM) -f $(IRQ_BENCH)/files.f --top cire_irq_tb --seed 1 +test=frame_saturation +seed=1 +period_ns=8 \
	  > $(IRQ_BENCH)/frame_saturation.log 2>&1; status=$$?; tail -2 $(IRQ_BENCH)/frame_saturation.log; \
	  test $$status -eq 0 && tail -1 $(IRQ_BENCH)/frame_saturation.log | grep -qx 'BENCH PASS'
