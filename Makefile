# LEVELS
# cire is the eight-lane block; LEVEL=cire4 builds the four-lane derivative from the same
# RTL and flow, with its own design description, settings and build folder.
LEVEL   := cire
TOP     := $(LEVEL)
THREADS := 4
ifeq ($(LEVEL),cire)
DESIGN  := design.json
BUILD   := build
LEVEL_SETTINGS := flow/settings_cire.tcl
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

# RELEASE 2.1
# Release 2.1 is release 2.0's layout with a change in the metal and via layers, built by
# its own commit's flow. The target rebuilds it in a clone at that commit, which needs the
# history of a full clone, and checks its routed DEF against the one that run 21 signed off.
# It runs outside CI.
RELEASE_2_1_COMMIT     := 96ebfda
RELEASE_2_1_DEF_SHA256 := 5fcbbcff817f0235628694d3c762da3156bc9412fce4a49806716bf4afbc9bd5
RELEASE_2_1            := $(abspath $(BUILD))/release-2.1

release-2.1:
	rm -rf $(RELEASE_2_1) && mkdir -p $(RELEASE_2_1)
	git clone --quiet --no-checkout . $(RELEASE_2_1)/source
	git -C $(RELEASE_2_1)/source checkout --quiet $(RELEASE_2_1_COMMIT)
	$(MAKE) -C $(RELEASE_2_1)/source BUILD=$(RELEASE_2_1)/build final > $(RELEASE_2_1)/build.log 2>&1 || \
	  { tail -20 $(RELEASE_2_1)/build.log; exit 1; }
	sha256sum $(RELEASE_2_1)/build/final/cire.def | tee $(RELEASE_2_1)/def.sha256
	grep -q '^$(RELEASE_2_1_DEF_SHA256) ' $(RELEASE_2_1)/def.sha256 || \
	  { echo "release-2.1: the rebuilt DEF differs from run 21's"; exit 1; }

.PHONY: release-2.1

# FINAL LAYOUT
# Each level is released from its own flow: the ECO stage's database is final.
FINAL_DB    := $(LAYOUT)/$(FINAL_STAGE).odb
FINAL_DIR   := $(LAYOUT)
FINAL_SYNTH := $(SYNTH)/$(TOP).v

$(FINAL)/$(TOP).def: $(LAYOUT)/$(FINAL_STAGE).done
	mkdir -p $(FINAL)
	cp $(LAYOUT)/$(FINAL_STAGE).def $@

include tools/handoff.mk
include tools/bench.mk

.PHONY: all synth early equivalence layout $(LAYOUT_STAGES) final signoff ci-flow ci-equivalence clean FORCE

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

# The abstract's outline and pins against release 2.1's, which the chip sees
check-abstract: $(HANDOFF)/$(TOP).lef tests/abstract/release_2_1_pins.tsv scripts/check_abstract_pins.py
	$(PYTHON) scripts/check_abstract_pins.py tests/abstract/release_2_1_pins.tsv $(HANDOFF)/$(TOP).lef

# Each cluster's spare cells, and those whose pins a metal-only change could not reach
check-spares: $(FINAL)/$(TOP).def scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py $(FINAL)/$(TOP).def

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
	env CIRE_DEF=$(FINAL)/$(TOP).def CIRE_PICTURE=$(PICTURE) $(PYTHON) scripts/picture.py > $(FINAL)/picture.log 2>&1 || { tail -5 $(FINAL)/picture.log; exit 1; }

# Overflowing gcell edges of a stage that writes a congestion report (place or route)
CONGESTION_STAGE   ?= route
CONGESTION_PICTURE ?= doc/congestion_$(TOP)_$(CONGESTION_STAGE).png

congestion-picture: $(LAYOUT)/$(CONGESTION_STAGE).done
	env CIRE_DEF=$(LAYOUT)/$(CONGESTION_STAGE).def CIRE_CONGESTION=$(LAYOUT)/$(CONGESTION_STAGE)_congestion.rpt \
	  CIRE_PICTURE=$(CONGESTION_PICTURE) $(PYTHON) scripts/congestion_picture.py

.PHONY: check-abstract check-spares clock-stages check-scan-enable power-sources check-fourstate check-floorplan check-flow check-clock check-compliance check-utilization check-lef power-breakdown picture congestion-picture ci

clean:
	rm -rf $(SYNTH) $(LAYOUT) $(FINAL) $(EQUIV_RTL) $(EQUIV_LAST)

FORCE:
