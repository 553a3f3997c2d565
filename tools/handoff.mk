# HAND-OFF VIEWS
# Every view is written from one layout database, the final one unless HANDOFF_DB names
# another. SPEF needs a routed database, and the timing models of an unrouted one rest on
# placement estimates.
HANDOFF          := $(BUILD)/handoff
HANDOFF_DB       ?= $(LAYOUT)/$(FINAL_STAGE).odb
HANDOFF_DEF      ?= $(HANDOFF_DB:.odb=.def)
HANDOFF_LEF      ?= $(dir $(HANDOFF_DB))$(TOP).lef
HANDOFF_CHAINS   ?= $(dir $(HANDOFF_DB))scan_chains.tsv
HANDOFF_ESTIMATE ?= $(if $(filter floorplan pdn place cts,$(basename $(notdir $(HANDOFF_DB)))),1)
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift capture

HANDOFF_VIEWS := $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_scan_chains.tsv $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef $(HANDOFF)/$(TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)

.PHONY: handoff handoff-netlist handoff-spef handoff-sdc handoff-liberty handoff-gds handoff-lef scan-shift

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/scan_shift.passed
handoff-netlist: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_scan_chains.tsv
handoff-spef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
handoff-liberty: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
handoff-gds: $(HANDOFF)/$(TOP).gds
handoff-lef: $(HANDOFF)/$(TOP).lef
scan-shift: $(HANDOFF)/scan_shift.passed

# A layout stage's database, DEF and abstract are made by its stage target.
$(LAYOUT)/%.odb $(LAYOUT)/%.def: $(LAYOUT)/%.done ;
$(LAYOUT)/$(TOP).lef: $(LAYOUT)/route.done ;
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
$(HANDOFF)/$(TOP).v: scripts/handoff_netlist.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_view,$<,$(HANDOFF)/netlist.log)

$(HANDOFF)/$(TOP)_scan_chains.tsv: $(HANDOFF_CHAINS) $(HANDOFF)/database.sha256
	cp $< $@

# PARASITICS
$(HANDOFF)/$(TOP)_%.spef: scripts/handoff_spef.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_view,$<,$(HANDOFF)/spef_$*.log,CIRE_CORNER=$*)

# CONSTRAINTS
$(HANDOFF)/$(TOP)_%.sdc: scripts/handoff_sdc.tcl $(SDC) $(HANDOFF_SCRIPTS)
	$(call handoff_view,$<,$(HANDOFF)/sdc_$*.log,CIRE_SDC=$(SDC) timing_mode=$*)

# TIMING MODELS
$(HANDOFF)/$(TOP)_%.lib: scripts/handoff_liberty.tcl $(SDC) $(HANDOFF_SCRIPTS) \
    $(if $(HANDOFF_ESTIMATE),,$(HANDOFF)/$(TOP)_%.spef)
	$(call handoff_view,$<,$(HANDOFF)/liberty_$*.log,CIRE_SDC=$(SDC) CIRE_CORNER=$* \
	  CIRE_SPEF=$(if $(HANDOFF_ESTIMATE),,$(HANDOFF)/$(TOP)_$*.spef))

# LAYOUT
$(HANDOFF)/$(TOP).gds: $(HANDOFF_DEF) scripts/gds_merge.py $(HANDOFF)/database.sha256
	$(PYTHON) scripts/gds_merge.py $< $(TOP) $@ > $(HANDOFF)/gds_merge.log 2>&1 || { tail -5 $(HANDOFF)/gds_merge.log; exit 1; }

$(HANDOFF)/$(TOP).lef: $(HANDOFF_LEF) scripts/check_lef_tracks.tcl $(HANDOFF)/database.sha256
	env CIRE_LEF=$< CIRE_BUILD=$(dir $(HANDOFF_DB)) tclsh scripts/check_lef_tracks.tcl
	cp $< $@

# SCAN SHIFT SIMULATION
# Every chain shifts its pattern in scan mode with the kit's cell and SRAM models.
SCAN_SHIFT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

$(HANDOFF)/scan_shift.passed: $(HANDOFF)/$(TOP).v $(HANDOFF_CHAINS) tests/scan/scan_shift_tb.sv
	rm -f $@
	poppy sim --top scan_shift_tb -nospecify +define+FUNCTIONAL --threads $(THREADS) \
	  $(SCAN_SHIFT_MODELS) $< tests/scan/scan_shift_tb.sv +chains=$(HANDOFF_CHAINS) \
	  > $(HANDOFF)/scan_shift.log 2>&1 || { grep -E 'scan shift|FATAL|rror' $(HANDOFF)/scan_shift.log | tail -24; exit 1; }
	grep '^scan shift: all' $(HANDOFF)/scan_shift.log
	cp $(HANDOFF)/scan_shift.log $@
