# HAND-OFF VIEWS
# Every view is written from one layout database, the final one unless HANDOFF_DB names
# another. SPEF needs a routed database, and the timing models of an unrouted one rest on
# placement estimates.
HANDOFF          := $(BUILD)/handoff
HANDOFF_DB       ?= $(LAYOUT)/$(FINAL_STAGE).odb
HANDOFF_DEF      ?= $(HANDOFF_DB:.odb=.def)
HANDOFF_LAYOUT   ?= $(dir $(HANDOFF_DB))
HANDOFF_CHAINS   ?= $(dir $(HANDOFF_DB))scan_chains.tsv
HANDOFF_ESTIMATE ?= $(if $(filter floorplan pdn place cts,$(basename $(notdir $(HANDOFF_DB)))),1)
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift capture
HANDOFF_SDC_NAMES := $(HANDOFF_MODES) $(addsuffix _fast,$(HANDOFF_MODES)) $(addsuffix _typical,$(HANDOFF_MODES))

HANDOFF_VIEWS := $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_scan_chains.tsv $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef $(HANDOFF)/$(TOP)_$(corner).lib) \
  $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF)/$(TOP)_$(name).sdc)

.PHONY: handoff handoff-netlist handoff-spef handoff-sdc handoff-liberty handoff-compare handoff-gds handoff-lef scan-shift

HANDOFF_CHECKS := $(HANDOFF)/scan_shift.passed $(HANDOFF)/liberty_arcs.passed \
  $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF)/sdc_$(name).passed) $(HANDOFF)/model_compare.rst

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
handoff-netlist: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_scan_chains.tsv
handoff-spef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
handoff-sdc: $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF)/$(TOP)_$(name).sdc $(HANDOFF)/sdc_$(name).passed)
handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) $(HANDOFF)/liberty_arcs.passed
handoff-compare: $(HANDOFF)/model_compare.rst
handoff-gds: $(HANDOFF)/$(TOP).gds
handoff-lef: $(HANDOFF)/$(TOP).lef
scan-shift: $(HANDOFF)/scan_shift.passed

# A layout stage's database, DEF and abstract are made by its stage target.
$(LAYOUT)/%.odb $(LAYOUT)/%.def: $(LAYOUT)/%.done ;
$(LAYOUT)/scan_chains.tsv: $(LAYOUT)/place.done ;

# The stamp follows the database's content and path, so that views are rebuilt when
# HANDOFF_DB moves to another stage, older or newer.
$(HANDOFF)/database.sha256: $(HANDOFF_DB) FORCE
	$(call stamp,$(HANDOFF_DB))

HANDOFF_SCRIPTS := scripts/handoff_setup.tcl $(HANDOFF)/database.sha256

# $(1) script, $(2) log, $(3) settings
define handoff_view
env CIRE_DB=$(HANDOFF_DB) CIRE_VIEW=$@ $(3) $(call layout,$(1),$(2))
endef

# NETLIST AND CHAIN ORDER
# The chains are traced in the netlist as it is written, and checked against the layout's
# own description of them.
$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_scan_chains.tsv &: scripts/handoff_netlist.tcl $(HANDOFF_CHAINS) $(HANDOFF_SCRIPTS)
	$(call handoff_view,$<,$(HANDOFF)/netlist.log,CIRE_CHAINS=$(HANDOFF_CHAINS) CIRE_ORDER=$(HANDOFF)/$(TOP)_scan_chains.tsv)

# PARASITICS
# OpenROAD reads the routed DEF, since it cannot read the layout tool's database.
$(HANDOFF)/$(TOP)_%.spef: scripts/handoff_spef.tcl scripts/handoff_setup.tcl $(HANDOFF_DEF) $(HANDOFF)/database.sha256
	env CIRE_DEF=$(HANDOFF_DEF) CIRE_CORNER=$* CIRE_VIEW=$@ openroad -no_splash -exit -threads $(THREADS) $< \
	  > $(HANDOFF)/spef_$*.log 2>&1 || { tail -20 $(HANDOFF)/spef_$*.log; exit 1; }

# The ECO stage's gate balance reads the route stage's wires extracted the same way.
$(LAYOUT)/route_%.spef: $(LAYOUT)/route.done scripts/handoff_spef.tcl scripts/handoff_setup.tcl
	env CIRE_DEF=$(LAYOUT)/route.def CIRE_CORNER=$* CIRE_VIEW=$@ openroad -no_splash -exit -threads $(THREADS) scripts/handoff_spef.tcl \
	  > $(LAYOUT)/route_spef_$*.log 2>&1 || { tail -20 $(LAYOUT)/route_spef_$*.log; exit 1; }

# CONSTRAINTS
# The port delays are plain numbers at the clock arrival of one corner, with its
# parasitics: the slow corner for each mode's main file, the fast corner, where hold is
# checked as well, for a second file, and the typical corner for a third. A rule with the
# shorter stem wins in make, so the fast and typical files take the later rules.
handoff_spef = $(if $(HANDOFF_ESTIMATE),,$(HANDOFF)/$(TOP)_$(1).spef)

$(HANDOFF)/$(TOP)_%.sdc: scripts/handoff_sdc.tcl $(SDC) $(HANDOFF_SCRIPTS) $(call handoff_spef,slow)
	$(call handoff_view,$<,$(HANDOFF)/sdc_$*.log,CIRE_SDC=$(SDC) CIRE_CORNER=slow \
	  CIRE_SPEF=$(call handoff_spef,slow) timing_mode=$*)

$(HANDOFF)/$(TOP)_%_fast.sdc: scripts/handoff_sdc.tcl $(SDC) $(HANDOFF_SCRIPTS) $(call handoff_spef,fast)
	$(call handoff_view,$<,$(HANDOFF)/sdc_$*_fast.log,CIRE_SDC=$(SDC) CIRE_CORNER=fast \
	  CIRE_SPEF=$(call handoff_spef,fast) timing_mode=$*)

$(HANDOFF)/$(TOP)_%_typical.sdc: scripts/handoff_sdc.tcl $(SDC) $(HANDOFF_SCRIPTS) $(call handoff_spef,typical)
	$(call handoff_view,$<,$(HANDOFF)/sdc_$*_typical.log,CIRE_SDC=$(SDC) CIRE_CORNER=typical \
	  CIRE_SPEF=$(call handoff_spef,typical) timing_mode=$*)

# Each file is read into the timer with the hand-off netlist and its corner's SPEF. It
# must leave no unconstrained endpoint and no pattern that matches nothing, and give every
# port the slack that the project's constraints give it there (outputs no more).
sdc_corner = $(if $(filter %_fast,$(1)),fast,$(if $(filter %_typical,$(1)),typical,slow))
sdc_mode = $(patsubst %_typical,%,$(patsubst %_fast,%,$(1)))
sdc_timing = env CIRE_NETLIST=$(HANDOFF)/$(TOP).v CIRE_CORNER=$(call sdc_corner,$(1)) \
  CIRE_SPEF=$(HANDOFF)/$(TOP)_$(call sdc_corner,$(1)).spef

.PRECIOUS: $(HANDOFF)/sdc_reference_%.txt

$(HANDOFF)/sdc_reference_%.txt: scripts/handoff_port_slacks.tcl scripts/handoff_setup.tcl $(SDC) \
    $(HANDOFF)/$(TOP).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
	$(call sdc_timing,$*) CIRE_SDC=$(SDC) timing_mode=$(call sdc_mode,$*) CIRE_SLACKS=$@ \
	  $(call layout,$<,$(HANDOFF)/sdc_reference_$*.log)

$(HANDOFF)/sdc_%.passed: $(HANDOFF)/$(TOP)_%.sdc $(HANDOFF)/sdc_reference_%.txt scripts/check_handoff_sdc.tcl \
    scripts/handoff_setup.tcl $(HANDOFF)/$(TOP).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
	rm -f $@
	$(call sdc_timing,$*) CIRE_MODE=$* CIRE_VIEW_SDC=$< CIRE_REFERENCE=$(HANDOFF)/sdc_reference_$*.txt \
	  $(call layout_check,scripts/check_handoff_sdc.tcl,$(HANDOFF)/sdc_check_$*.log)
	cp $(HANDOFF)/sdc_check_$*.log $@

# TIMING MODELS
$(HANDOFF)/$(TOP)_%.lib: scripts/handoff_liberty.tcl $(SDC) $(HANDOFF_SCRIPTS) \
    $(if $(HANDOFF_ESTIMATE),,$(HANDOFF)/$(TOP)_%.spef)
	$(call handoff_view,$<,$(HANDOFF)/liberty_$*.log,CIRE_SDC=$(SDC) CIRE_CORNER=$* \
	  CIRE_SPEF=$(if $(HANDOFF_ESTIMATE),,$(HANDOFF)/$(TOP)_$*.spef))

# Every port keeps its arcs against its own clock in every model, no arc joins the two
# clocks, and the corners keep their order.
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)

$(HANDOFF)/liberty_arcs.passed: scripts/check_handoff_liberty.tcl $(HANDOFF_LIBS)
	rm -f $@
	tclsh $< $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(TOP)_$(corner).lib) > $(HANDOFF)/liberty_arcs.log; \
	  status=$$?; cat $(HANDOFF)/liberty_arcs.log; test $$status -eq 0
	cp $(HANDOFF)/liberty_arcs.log $@

# MODEL AGAINST THE ROUTED BLOCK
# Setup, hold and clock to output at sample ports, timed once through each corner's model
# and once through the routed netlist with its SPEF. The table goes into the integration
# notes.
HANDOFF_COMPARE_CORNERS := slow typical fast
HANDOFF_COMPARE := $(HANDOFF)/compare

$(HANDOFF_COMPARE)/%_routed.txt: scripts/handoff_model_compare.tcl scripts/handoff_setup.tcl \
    $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef
	mkdir -p $(@D)
	env CIRE_SIDE=routed CIRE_CORNER=$* CIRE_NETLIST=$(HANDOFF)/$(TOP).v CIRE_SPEF=$(HANDOFF)/$(TOP)_$*.spef \
	  CIRE_FIGURES=$@ $(call layout,$<,$(@D)/$*_routed.log)

$(HANDOFF_COMPARE)/%_model.txt: scripts/handoff_model_compare.tcl scripts/handoff_setup.tcl \
    $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP).lef
	mkdir -p $(@D)
	env CIRE_SIDE=model CIRE_CORNER=$* CIRE_NETLIST=$(HANDOFF)/$(TOP).v CIRE_LIB=$(HANDOFF)/$(TOP)_$*.lib \
	  CIRE_LEF=$(HANDOFF)/$(TOP).lef CIRE_FIGURES=$@ $(call layout,$<,$(@D)/$*_model.log)

$(HANDOFF)/model_compare.rst: scripts/handoff_model_table.tcl \
    $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_COMPARE)/$(corner)_model.txt $(HANDOFF_COMPARE)/$(corner)_routed.txt)
	tclsh $< $(filter %.txt,$^) $@.new > $(HANDOFF_COMPARE)/table.log; status=$$?; cat $(HANDOFF_COMPARE)/table.log; \
	  test $$status -eq 0
	mv $@.new $@

# LAYOUT
$(HANDOFF)/$(TOP).gds: $(HANDOFF_DEF) scripts/gds_merge.py $(HANDOFF)/database.sha256
	$(PYTHON) scripts/gds_merge.py $< $(TOP) $@ > $(HANDOFF)/gds_merge.log 2>&1 || { tail -5 $(HANDOFF)/gds_merge.log; exit 1; }

# The abstract is checked against the reserved tracks, and read back with the kit's
# technology and cell LEF, where any warning or error about it fails the rule.
$(HANDOFF)/$(TOP).lef: scripts/handoff_lef.tcl flow/settings.tcl scripts/check_lef_tracks.tcl \
    scripts/check_lef_readback.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_view,$<,$(HANDOFF)/lef.log,CIRE_BUILD=$(HANDOFF_LAYOUT))
	grep '^handoff_lef:' $(HANDOFF)/lef.log
	env CIRE_LEF=$@ CIRE_BUILD=$(HANDOFF_LAYOUT) tclsh scripts/check_lef_tracks.tcl
	env CIRE_LEF=$@ $(call layout_check,scripts/check_lef_readback.tcl,$(HANDOFF)/lef_readback.log)

# SCAN SHIFT SIMULATION
# Every chain of the order file shifts a pattern in scan mode through the hand-off netlist,
# with the kit's cell and SRAM models. Over the last shift edges a probe on each flop's Q
# shows whether the flop holds its place in the order.
SCAN_SHIFT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
SCAN_ORDER := $(HANDOFF)/$(TOP)_scan_chains.tsv

$(HANDOFF)/scan/scan_order_probes.svh: $(SCAN_ORDER)
	mkdir -p $(@D)
	awk -F'\t' '/^[0-9]/ { names[count++] = $$3 } \
	  END { printf "  localparam int PROBES = %d;\n  wire probe [PROBES];\n", count; \
	        for (i = 0; i < count; i++) printf "  assign probe[%d] = dut.\\%s .Q;\n", i, names[i] }' $< > $@

$(HANDOFF)/scan_shift.passed: $(HANDOFF)/$(TOP).v $(SCAN_ORDER) $(HANDOFF)/scan/scan_order_probes.svh tests/scan/scan_shift_tb.sv
	rm -f $@
	poppy sim --top scan_shift_tb -nospecify +define+FUNCTIONAL --threads $(THREADS) +incdir+$(HANDOFF)/scan \
	  +define+CIRE_DUT=$(TOP) $(SCAN_SHIFT_MODELS) $< tests/scan/scan_shift_tb.sv +chains=$(SCAN_ORDER) \
	  > $(HANDOFF)/scan_shift.log 2>&1 || { grep -E 'scan shift|FATAL|rror' $(HANDOFF)/scan_shift.log | tail -24; exit 1; }
	grep '^scan shift: all' $(HANDOFF)/scan_shift.log
	cp $(HANDOFF)/scan_shift.log $@
