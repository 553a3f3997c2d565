# LEVELS
# cire is the eight-lane block of release 2.1; LEVEL=cire4 builds the four-lane derivative
# from the same RTL and flow, with its own design description, settings and build folder.
LEVEL   := cire
TOP     := $(LEVEL)
THREADS := 4
ifeq ($(LEVEL),cire)
DESIGN  := design.json
BUILD   := build
LEVEL_SETTINGS :=
PIN_TABLE      := flow/pins.tsv
else ifeq ($(LEVEL),cire4)
DESIGN  := designs/cire4.json
BUILD   := build/cire4
LEVEL_SETTINGS := flow/settings_cire4.tcl
PIN_TABLE      := flow/pins_cire4.tsv
else
$(error LEVEL must be cire or cire4)
endif
export CIRE_TOP := $(TOP)
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC     := constraints/cire.sdc
SIGNOFF := signoff/$(TOP).toml
PYTHON  := python3

ifeq ($(strip $(RTL)),)
$(error $(DESIGN) names no RTL files)
endif

SYNTH      := $(BUILD)/synth
LAYOUT     := $(BUILD)/layout
FINAL      := $(BUILD)/final
EQUIV_RTL  := $(BUILD)/equivalence-synth
EQUIV_LAST := $(BUILD)/equivalence-layout

include tools/tools.mk

.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

all: final

# CONTENT STAMPS
# A stamp holds the hash of its inputs and settings and is rewritten only when that hash
# changes, so a stage is redone on new content and never on a new date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH)/$(TOP).v

$(SYNTH)/inputs.sha256: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(call stamp,$(TOP) $(THREADS) $(SYNTHESIS_TOOL))

# The RTL is copied first, so that the equivalence reference is built from exactly the text
# that synthesis read.
SYNTH_RTL := $(addprefix $(SYNTH)/rtl/,$(notdir $(RTL)))

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sha256
	rm -rf $(SYNTH)/stages $(SYNTH)/rtl $@
	mkdir -p $(SYNTH)/rtl
	cp $(RTL) $(SYNTH)/rtl/
	$(call synthesize,$(SYNTH),$(SYNTH_RTL))
	cat $(SYNTH)/units.rpt

# Constraints and taps against the limits, on the synthesized netlist
early: $(SYNTH)/$(TOP).v
	signoff run $(SIGNOFF) --early $<

# EQUIVALENCE
equivalence: $(EQUIV_RTL)/passed

$(EQUIV_RTL)/inputs.sha256: $(SYNTH)/$(TOP).v tools/equivalence.yaml FORCE
	$(call stamp,$(EQUIVALENCE_TOOL))

$(EQUIV_RTL)/passed: $(EQUIV_RTL)/inputs.sha256
	$(call equivalence_reference,$(@D),$(SYNTH_RTL),)
	$(call equivalence_job,$(@D),$(SYNTH)/$(TOP).v,$(SYNTH)/stages)
	cp $< $@

# LAYOUT
# Each stage script reads the database of the stage before it and writes its own, and the
# scan hooks run inside the floorplan and placement stages.
LAYOUT_STAGES := rules floorplan pdn place cts route eco
FINAL_STAGE   := eco
LAYOUT_ENV := CIRE_BUILD=$(LAYOUT) CIRE_NETLIST=$(SYNTH)/$(TOP).v CIRE_SDC=$(SDC) \
  SCAN_CHAINS=$(LAYOUT)/scan_chains.tsv

layout: $(FINAL_STAGE)
$(LAYOUT_STAGES): %: $(LAYOUT)/%.done

# A stage's .done is a copy of its stamp, so the next stage's stamp changes with it.
stage_pairs := $(join $(LAYOUT_STAGES),$(addprefix :,none $(LAYOUT_STAGES)))
previous_stage = $(filter-out $(LAYOUT)/none.done,$(patsubst $(1):%,$(LAYOUT)/%.done,$(filter $(1):%,$(stage_pairs))))

# The ECO stage balances the gated clock branches on the route stage's wires as the clock
# check extracts them, at both corners. Those files are made again only with the route.
STAGE_INPUTS_eco := scripts/handoff_spef.tcl scripts/handoff_setup.tcl
STAGE_ORDER_eco  := $(LAYOUT)/route_slow.spef $(LAYOUT)/route_fast.spef

define layout_stage
$(LAYOUT)/$(1).sha256: flow/$(1).tcl flow/setup.tcl flow/settings.tcl $(LEVEL_SETTINGS) $(SDC) $(SYNTH)/$(TOP).v \
    flow/scan_swap.tcl flow/scan_stitch.tcl flow/trunk_stacks.tcl flow/spares.tcl $(PIN_TABLE) $(call previous_stage,$(1)) \
    $(STAGE_INPUTS_$(1)) FORCE
	$$(call stamp,$(THREADS) $(LAYOUT_TOOL))

$(LAYOUT)/$(1).done: $(LAYOUT)/$(1).sha256 | $(STAGE_ORDER_$(1))
	env $(LAYOUT_ENV) $$(call layout,flow/$(1).tcl,$(LAYOUT)/$(1).log)
	cp $$< $$@
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

ifeq ($(LEVEL),cire)
# RELEASE 2.0 BASE
# Release 2.1 changes release 2.0 in the metal and via layers only. The base layout is
# rebuilt from release 2.0's commit at four threads, and its routed DEF must be the one that
# run 18 signed off: its release report recorded this sha256 for build/final/cire.def.
BASE_COMMIT     := ef2e364
BASE_DEF_SHA256 := e9b708d2298db3e457e4133a32052a88e095db61acf7805b5c8378c731a3196a
BASE            := $(BUILD)/base

base: $(BASE)/cire.def

$(BASE)/cire.def:
	rm -rf $(BASE) && mkdir -p $(BASE)/source
	git archive $(BASE_COMMIT) | tar -x -C $(BASE)/source
	$(MAKE) -C $(BASE)/source BUILD=$(abspath $(BASE))/build THREADS=4 layout > $(BASE)/build.log 2>&1 || \
	  { tail -20 $(BASE)/build.log; exit 1; }
	cp $(BASE)/build/layout/eco.def $@.new
	echo '$(BASE_DEF_SHA256)  $@.new' | sha256sum --check --quiet || \
	  { echo "base: the rebuilt DEF differs from release 2.0's"; exit 1; }
	mv $@.new $@

# METAL-ONLY CHANGE
# The change routes only the nets that it rewires, with every other net held, and splices
# them into the base DEF. The database of the result serves the project checks and the
# hand-off views, with the base layout's rules and scan chains, which the change keeps.
METAL := $(BUILD)/metal
FINAL_DB := $(METAL)/cire.odb

metal: $(FINAL_DB)

$(METAL)/inputs.sha256: $(BASE)/cire.def flow/metal_change.tcl flow/metal_database.tcl flow/settings.tcl \
    scripts/splice_def.py FORCE
	$(call stamp,$(METAL_ROUTE_OPTIONS) $(LAYOUT_TOOL))

$(METAL)/cire.def: $(METAL)/inputs.sha256
	env CIRE_BUILD=$(METAL) CIRE_BASE_DEF=$(BASE)/cire.def CIRE_ROUTE_OPTIONS="$(METAL_ROUTE_OPTIONS)" \
	  $(call layout,flow/metal_change.tcl,$(METAL)/metal_change.log)
	$(PYTHON) scripts/splice_def.py $(BASE)/cire.def $(METAL)/metal_change_routed.def $(METAL)/metal_change_nets.txt $@

# The synthesized netlist of the change: release 2.0's, with the input cones of the
# registers that the change adds or alters taken from the synthesis of the current RTL.
# Sign-off's equiv compares the changed layout with it; a fresh synthesis of the whole
# design restructures multipliers that the change never touched, which that comparison
# cannot decide. Its equivalence with the RTL is proved as the synthesized netlist's is.
PATCHED := $(BUILD)/synth-patch

$(PATCHED)/$(TOP).v: $(BASE)/cire.def $(SYNTH)/$(TOP).v flow/metal_registers.txt scripts/patch_netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/patch_netlist.py $(BASE)/build/synth/$(TOP).v $(SYNTH)/$(TOP).v $@ flow/metal_registers.txt

EQUIV_PATCH := $(BUILD)/equivalence-patch

patch-equivalence: $(EQUIV_PATCH)/passed

$(EQUIV_PATCH)/inputs.sha256: $(PATCHED)/$(TOP).v tools/equivalence.yaml FORCE
	$(call stamp,$(EQUIVALENCE_TOOL))

$(EQUIV_PATCH)/passed: $(EQUIV_PATCH)/inputs.sha256
	$(call equivalence_reference,$(@D),$(SYNTH_RTL),)
	$(call equivalence_job,$(@D),$(PATCHED)/$(TOP).v,)
	cp $< $@

.PHONY: patch-equivalence

$(FINAL_DB): $(METAL)/cire.def
	rm -rf $(METAL)/rules && cp -r $(BASE)/build/layout/rules $(METAL)/rules
	cp $(BASE)/build/layout/scan_chains.tsv $(METAL)/scan_chains.tsv
	env CIRE_DEF=$< CIRE_DB=$@ $(call layout,flow/metal_database.tcl,$(METAL)/database.log)

$(METAL)/scan_chains.tsv: $(FINAL_DB) ;

# Mask layers that differ from release 2.0, from the GDS of each
$(BASE)/cire.gds: $(BASE)/cire.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py $< $(TOP) $@ > $(BASE)/gds_merge.log 2>&1 || { tail -5 $(BASE)/gds_merge.log; exit 1; }

mask-layers: $(BASE)/cire.gds $(FINAL)/$(TOP).gds scripts/mask_layers.py
	$(PYTHON) scripts/mask_layers.py $(BASE)/cire.gds $(FINAL)/$(TOP).gds $(TOP) > $(METAL)/mask_layers.txt; \
	  status=$$?; cat $(METAL)/mask_layers.txt; exit $$status

.PHONY: mask-layers

HANDOFF_DB := $(FINAL_DB)
FINAL_DIR  := $(METAL)
FINAL_SYNTH := $(PATCHED)/$(TOP).v

$(FINAL)/$(TOP).def: $(METAL)/cire.def
	mkdir -p $(FINAL)
	cp $< $@

# The changed layout's netlist against the RTL of release 2.1
EQUIV_METAL := $(BUILD)/equivalence-metal

metal-equivalence: $(EQUIV_METAL)/passed

$(EQUIV_METAL)/inputs.sha256: $(FINAL_DB) tools/equivalence.yaml FORCE
	$(call stamp,$(EQUIVALENCE_TOOL))

$(EQUIV_METAL)/passed: $(EQUIV_METAL)/inputs.sha256 $(SYNTH)/$(TOP).v
	$(call equivalence_reference,$(@D),$(SYNTH_RTL),scan_out)
	$(call layout_netlist,$(FINAL_DB),$(@D)/metal.v)
	$(call equivalence_job,$(@D),$(@D)/metal.v,)
	cp $< $@

.PHONY: metal-equivalence

else
# A derivative level is released from its own flow: the ECO stage's database is final.
FINAL_DB    := $(LAYOUT)/$(FINAL_STAGE).odb
FINAL_DIR   := $(LAYOUT)
FINAL_SYNTH := $(SYNTH)/$(TOP).v

$(FINAL)/$(TOP).def: $(LAYOUT)/$(FINAL_STAGE).done
	mkdir -p $(FINAL)
	cp $(LAYOUT)/$(FINAL_STAGE).def $@
endif

include tools/handoff.mk
include tools/bench.mk

.PHONY: all synth early equivalence layout $(LAYOUT_STAGES) base metal final signoff ci-flow ci-equivalence clean FORCE

# HAND-OFF AND SIGN-OFF
final: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds $(FINAL_SYNTH)

# The kit's cell and macro layouts replace the abstracts of the routed DEF.
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py $< $(TOP) $@ > $(FINAL)/gds_merge.log 2>&1 || { tail -5 $(FINAL)/gds_merge.log; exit 1; }

signoff:
	env LEVEL=$(LEVEL) bash scripts/signoff.sh

# CI
# The flow runs at full size as far as its stage scripts reach (through routing once they
# exist), and the last netlist it leaves is proved against the RTL.
CI_STAGES  := $(filter $(basename $(notdir $(wildcard flow/*.tcl))),$(LAYOUT_STAGES))
LAST_STAGE := $(lastword $(CI_STAGES))

ci-flow: early $(LAST_STAGE)
	$(MAKE) ci-equivalence

ci-equivalence: $(EQUIV_LAST)/passed

$(EQUIV_LAST)/inputs.sha256: $(LAYOUT)/$(LAST_STAGE).done tools/equivalence.yaml FORCE
	$(call stamp,$(LAST_STAGE) $(EQUIVALENCE_TOOL))

$(EQUIV_LAST)/passed: $(EQUIV_LAST)/inputs.sha256
	$(call equivalence_reference,$(@D),$(SYNTH_RTL),scan_out)
	$(call layout_netlist,$(LAYOUT)/$(LAST_STAGE).odb,$(@D)/$(LAST_STAGE).v)
	$(call equivalence_job,$(@D),$(@D)/$(LAST_STAGE).v,)
	cp $< $@

# CI
ci:
	bash scripts/ci.sh

# PROJECT CHECKS
# Each prints its figures and exits non-zero on a miss that tb/pending does not list.
CHECK_ENV = CIRE_BUILD=$(LAYOUT) CIRE_SDC=$(SDC) CIRE_PENDING=tb/pending
FINAL_CHECK_ENV = CIRE_BUILD=$(FINAL_DIR) CIRE_SDC=$(SDC) CIRE_PENDING=tb/pending

check-floorplan: $(LAYOUT)/place.done
	env $(CHECK_ENV) CIRE_DB=$(LAYOUT)/place.odb $(call layout_check,scripts/check_floorplan.tcl,$(LAYOUT)/check_floorplan.log)

check-flow: $(LAYOUT)/$(LAST_STAGE).done
	env $(CHECK_ENV) CIRE_DB=$(LAYOUT)/$(LAST_STAGE).odb $(call layout_check,scripts/flow_gate.tcl,$(LAYOUT)/flow_gate.log)

check-clock: $(FINAL_DB) $(HANDOFF)/$(TOP)_slow.spef
	env $(FINAL_CHECK_ENV) CIRE_DB=$(FINAL_DB) CIRE_SPEF=$(HANDOFF)/$(TOP)_slow.spef $(call layout_check,scripts/clock_report.tcl,$(FINAL_DIR)/clock_report.log)

# Stage by stage arrivals of the clock tree, for the Clock tree part of the specification
clock-stages: $(FINAL_DB) $(HANDOFF)/$(TOP)_slow.spef
	env $(FINAL_CHECK_ENV) CIRE_DB=$(FINAL_DB) CIRE_SPEF=$(HANDOFF)/$(TOP)_slow.spef \
	  $(call layout_check,scripts/clock_stages.tcl,$(FINAL_DIR)/clock_stages.log)

check-scan-enable: $(FINAL_DB) $(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef
	env $(FINAL_CHECK_ENV) CIRE_DB=$(FINAL_DB) CIRE_SPEF_SLOW=$(HANDOFF)/$(TOP)_slow.spef \
	  CIRE_SPEF_FAST=$(HANDOFF)/$(TOP)_fast.spef $(call layout_check,scripts/check_scan_enable.tcl,$(FINAL_DIR)/check_scan_enable.log)

check-compliance: $(FINAL_DB)
	env $(FINAL_CHECK_ENV) CIRE_DB=$(FINAL_DB) $(call layout_check,scripts/compliance.tcl,$(FINAL_DIR)/compliance.log)

check-utilization: $(FINAL_DB)
	env $(FINAL_CHECK_ENV) CIRE_DB=$(FINAL_DB) $(call layout_check,scripts/utilization.tcl,$(FINAL_DIR)/utilization.log)

check-lef: $(HANDOFF)/$(TOP).lef

# Five worst paths through the cells of the metal-only change, each clock capturing
check-metal-paths: $(FINAL_DB) $(HANDOFF)/$(TOP)_slow.spef
	env $(FINAL_CHECK_ENV) CIRE_DB=$(FINAL_DB) CIRE_SPEF=$(HANDOFF)/$(TOP)_slow.spef \
	  CIRE_CHANGE=$(METAL)/metal_change.tsv timing_mode=func \
	  $(call layout_check,scripts/metal_paths.tcl,$(METAL)/metal_paths.log)

# Sign-off feeds the grid where the chip's TopMetal2 straps are taken to cross the block's
# TopMetal1 straps; the points follow the final layout and are committed.
POWER_SOURCES    := $(if $(filter cire,$(LEVEL)),signoff/power_sources.toml,signoff/power_sources_$(LEVEL).toml)
POWER_SOURCES_DB ?= $(FINAL_DB)

power-sources: $(POWER_SOURCES_DB)
	env $(FINAL_CHECK_ENV) CIRE_DB=$(POWER_SOURCES_DB) CIRE_SOURCES=$(POWER_SOURCES) \
	  $(call layout_check,scripts/power_sources.tcl,$(FINAL_DIR)/power_sources.log)

check-fourstate:
	env CIRE_DESIGN=$(DESIGN) FOURSTATE_BUILD=$(BUILD)/fourstate bash scripts/fourstate.sh

# Power of a sign-off run by unit, kind and clock, on the DEF that it signed off
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_DEF ?= $(FINAL)/$(TOP).def

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) $(POWER_DEF)

PICTURE := $(if $(filter cire,$(LEVEL)),doc/layout.png,doc/layout_$(LEVEL).png)

picture: $(FINAL)/$(TOP).def $(FINAL_DB)
	env CIRE_DEF=$(FINAL)/$(TOP).def $(if $(METAL),CIRE_CHANGE=$(METAL)/metal_change.tsv) CIRE_PICTURE=$(PICTURE) $(PYTHON) scripts/picture.py > $(FINAL)/picture.log 2>&1 || { tail -5 $(FINAL)/picture.log; exit 1; }

# Overflowing gcell edges of a stage that writes a congestion report (place or route)
CONGESTION_STAGE   ?= route
CONGESTION_PICTURE ?= doc/congestion_$(TOP)_$(CONGESTION_STAGE).png

congestion-picture: $(LAYOUT)/$(CONGESTION_STAGE).done
	env CIRE_DEF=$(LAYOUT)/$(CONGESTION_STAGE).def CIRE_CONGESTION=$(LAYOUT)/$(CONGESTION_STAGE)_congestion.rpt \
	  CIRE_PICTURE=$(CONGESTION_PICTURE) $(PYTHON) scripts/congestion_picture.py

.PHONY: check-metal-paths clock-stages check-scan-enable power-sources check-fourstate check-floorplan check-flow check-clock check-compliance check-utilization check-lef power-breakdown picture congestion-picture ci

clean:
	rm -rf $(SYNTH) $(LAYOUT) $(BASE) $(METAL) $(PATCHED) $(FINAL) $(EQUIV_RTL) $(EQUIV_LAST) $(EQUIV_METAL) $(EQUIV_PATCH)

FORCE:
