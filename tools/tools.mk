# SYNTHESIS
# $(1) output folder, $(2) RTL files
define synthesize
TMPDIR=/tmp gatesyn tools/synth.tcl $(TOP) $(1) $(2) > $(1)/synthesis.log 2>&1 || { tail -20 $(1)/synthesis.log; exit 1; }
endef

SYNTHESIS_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# LAYOUT
# $(1) stage script, $(2) log file
define layout
laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own folder, so each job
# runs in the real build folder with its inputs one folder below.
# $(1) job folder, $(2) RTL files, $(3) outputs to leave out
define equivalence_reference
rm -rf $(1)/inputs $(1)/passed && mkdir -p $(1)/inputs && \
gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTHESIS_LIBS)) \
  $(addprefix --remove-port ,$(3)) --findings $(1)/inputs/findings.txt \
  -o $(1)/inputs/reference.v $(2) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
endef

# $(1) job folder, $(2) netlist, $(3) stages folder or empty
define equivalence_job
sed -e "s|@LIBS@|$(foreach lib,$(SYNTHESIS_LIBS),'$(lib)',)|" -e 's|,]|]|' \
    -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
    $(if $(3),-e "s|@HINTS@|'inputs/stages'|",-e '/@HINTS@/d') \
    tools/equivalence.yaml > $(1)/job.yaml && \
cp $(2) $(1)/inputs/netlist.v && \
$(if $(3),cp -r $(3) $(1)/inputs/stages &&) \
cd "$$(realpath $(1))" && { eqcheck --config job.yaml > check.log 2>&1; status=$$?; \
tail -5 check.log; test $$status -eq 0; }
endef

# Netlist of a layout database, with scan_out made an inner net so that the equivalence
# check compares the functional outputs alone
# $(1) database, $(2) netlist
define layout_netlist
printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(2).tcl && \
laypnr -exit -no_splash -threads $(THREADS) $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
perl -0pi -e 's/\bscan_out,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput\s+(\[15:0\]\s*)scan_out;/wire $$1scan_out;/' $(2)
endef

# VERSIONS
SYNTHESIS_TOOL   := $(shell gatesyn --version 2>&1 | head -1)
LAYOUT_TOOL      := $(shell laypnr -version 2>&1 | head -1)
EQUIVALENCE_TOOL := $(shell eqcheck --version 2>&1 | head -1)

.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr -version
	@eqcheck --version
	@poppy --version 2>&1 | head -1

# PROJECT CHECKS
# $(1) check script, $(2) log file; the script's own lines are shown and its exit code kept
define layout_check
laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1; status=$$?; \
grep -E '^(check_|VDD|VSS|clk_core|hclk|clock_|FLOW|CHECK|FAIL|PASS|insertion|skew|core|cell|macro|util|compliance|reserved|unpadded|trunk)' $(2) | head -40; \
test $$status -eq 0
endef
