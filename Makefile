# Phase averaging engine implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 7
STAGE := flow/scripts/stage.sh
OPENROAD := openroad -no_init -threads $(THREADS) -exit

PART_FILES ?= rtl/pae_part.f
TOP_FILES ?= rtl/pae_top.f
PART_BUILD ?= build/pae_part
TOP_BUILD ?= build/pae_top

QT_QPA_PLATFORM ?= offscreen
export THREADS PART_BUILD TOP_BUILD QT_QPA_PLATFORM

.PHONY: synth-part floorplan-part pdn-part place-part repair-part abstract-part
.PHONY: cts-part groute-part droute-part eco-part final-part
.PHONY: synth-top floorplan-top pdn-top place-top repair-top trunk-top groute-top droute-top eco-top final-top
.PHONY: modes-part modes-top ci-place clean-part clean-top

# Synthesis
# ORFS synthesises, and its own build folder is cleared first, because its
# rules go by file dates.
PART_RTL = $(shell sed -e 's/\#.*//' $(PART_FILES))
TOP_RTL = $(shell sed -e 's/\#.*//' $(TOP_FILES))
PART_ORFS = $(PART_BUILD)/orfs/results/ihp-sg13g2/pae_part/base
TOP_ORFS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/pae_top/base
ORFS_PART = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/pae_part/config.mk \
  PART_FILES=$(PART_FILES) PART_BUILD=$(PART_BUILD) NUM_CORES=$(THREADS)
ORFS_TOP = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/pae_top/config.mk \
  PART_FILES=$(PART_FILES) TOP_FILES=$(TOP_FILES) PART_BUILD=$(PART_BUILD) \
  TOP_BUILD=$(TOP_BUILD) NUM_CORES=$(THREADS)

synth-part:
	$(STAGE) $(PART_BUILD)/1_synth.stamp $(PART_FILES) $(PART_RTL) flow/pae_part/config.mk \
	  constraints/pae_part/flow.sdc constraints/pae_part/ports.sdc -- \
	  bash -c '$(ORFS_PART) clean_synth synth && \
	    cp $(PART_ORFS)/1_synth.odb $(PART_ORFS)/1_2_yosys.v $(PART_BUILD)/ && \
	    mv $(PART_BUILD)/1_2_yosys.v $(PART_BUILD)/1_synth.v'

synth-top: abstract-part
	$(STAGE) $(TOP_BUILD)/1_synth.stamp $(PART_FILES) $(TOP_FILES) $(PART_RTL) $(TOP_RTL) \
	  flow/pae_top/config.mk constraints/pae_top/flow.sdc constraints/pae_top/ports.sdc \
	  $(PART_BUILD)/pae_part.lef -- \
	  bash -c '$(ORFS_TOP) clean_synth synth && \
	    cp $(TOP_ORFS)/1_synth.odb $(TOP_ORFS)/1_2_yosys.v $(TOP_BUILD)/ && \
	    mv $(TOP_BUILD)/1_2_yosys.v $(TOP_BUILD)/1_synth.v'

# Physical stages
# Each stage reads the database of the one before and writes its own.
define stage_rules
$(1)-$(2): $(3)
	$$(STAGE) $$($(4))/$(5).stamp $$($(4))/$(6).odb flow/scripts/load.tcl flow/scripts/outline.tcl flow/scripts/repair_setup.tcl flow/scripts/$(1).tcl \
	  $(wildcard flow/$(7)/*.tcl) constraints/$(7)/flow.sdc constraints/$(7)/ports.sdc $(8) -- \
	  bash -o pipefail -c 'DESIGN=$(7) BUILD=$$($(4)) $$(OPENROAD) flow/scripts/$(1).tcl \
	    |& tee $$($(4))/$(5).log'
endef

$(eval $(call stage_rules,floorplan,part,synth-part,PART_BUILD,2_floorplan,1_synth,pae_part))
$(eval $(call stage_rules,pdn,part,floorplan-part,PART_BUILD,3_pdn,2_floorplan,pae_part))
$(eval $(call stage_rules,place,part,pdn-part,PART_BUILD,4_place,3_pdn,pae_part))
$(eval $(call stage_rules,repair,part,place-part,PART_BUILD,5_repair,4_place,pae_part))
$(eval $(call stage_rules,cts,part,repair-part,PART_BUILD,6_cts,5_repair,pae_part))
$(eval $(call stage_rules,groute,part,cts-part,PART_BUILD,7_groute,6_cts,pae_part))
$(eval $(call stage_rules,droute,part,groute-part,PART_BUILD,8_route,7_groute,pae_part))
# The ECO runs in rounds until its own extraction meets setup and hold,
# three at most (flow/scripts/eco_rounds.sh).
define eco_rules
eco-$(1): droute-$(1)
	$$(STAGE) $$($(2))/9_eco.stamp $$($(2))/8_route.odb flow/scripts/load.tcl flow/scripts/outline.tcl flow/scripts/repair_setup.tcl \
	  flow/scripts/eco.tcl flow/scripts/eco_rounds.sh $(wildcard flow/$(3)/*.tcl) constraints/$(3)/flow.sdc constraints/$(3)/ports.sdc $(4) -- \
	  env DESIGN=$(3) BUILD=$$($(2)) OPENROAD="$$(OPENROAD)" flow/scripts/eco_rounds.sh
endef

$(eval $(call eco_rules,part,PART_BUILD,pae_part))
$(eval $(call stage_rules,final,part,eco-part,PART_BUILD,final,9_eco,pae_part,flow/scripts/gds.py))
# The top's stages also read the partition's views.
PART_VIEWS = $(PART_BUILD)/pae_part.lef $(PART_BUILD)/pae_part_slow.lib $(PART_BUILD)/pae_part_fast.lib
$(eval $(call stage_rules,floorplan,top,synth-top abstract-lib-part,TOP_BUILD,2_floorplan,1_synth,pae_top,$(PART_VIEWS)))
$(eval $(call stage_rules,pdn,top,floorplan-top,TOP_BUILD,3_pdn,2_floorplan,pae_top,$(PART_VIEWS)))
$(eval $(call stage_rules,place,top,pdn-top,TOP_BUILD,4_place,3_pdn,pae_top,$(PART_VIEWS)))
$(eval $(call stage_rules,repair,top,place-top,TOP_BUILD,5_repair,4_place,pae_top,$(PART_VIEWS)))
$(eval $(call stage_rules,trunk,top,repair-top,TOP_BUILD,6_cts,5_repair,pae_top,$(PART_VIEWS)))
$(eval $(call stage_rules,groute,top,trunk-top,TOP_BUILD,7_groute,6_cts,pae_top,$(PART_VIEWS)))
$(eval $(call stage_rules,droute,top,groute-top,TOP_BUILD,8_route,7_groute,pae_top,$(PART_VIEWS)))
$(eval $(call eco_rules,top,TOP_BUILD,pae_top,$(PART_VIEWS)))
$(eval $(call stage_rules,final,top,eco-top,TOP_BUILD,final,9_eco,pae_top,$(PART_VIEWS) \
  $(PART_BUILD)/final.gds flow/scripts/gds.py))

# Partition views
# Each corner's Liberty is written in a session of its own, because with
# several corners loaded every view gets the slow corner's clock-to-output.
# The top's flow reads the slow and fast views, sign-off the typical one too.
# The abstract is written from the final database; ABSTRACT_STAGE=5_repair
# writes it from the placed one, which is enough to synthesize the top.
ABSTRACT_STAGE ?= final
ABSTRACT_SOURCE = $(if $(filter final,$(ABSTRACT_STAGE)),final-part,repair-part)
ABSTRACT_RUN = bash -o pipefail -c 'DESIGN=$(1) BUILD=$(2) STAGE=$(3) $(4) \
  $(OPENROAD) flow/scripts/abstract.tcl |& tee $(2)/abstract_$(5).log'
ABSTRACT_SCRIPTS = flow/scripts/load.tcl flow/scripts/abstract.tcl
PART_ABSTRACT_INPUTS = $(PART_BUILD)/$(ABSTRACT_STAGE).odb $(ABSTRACT_SCRIPTS) \
  constraints/pae_part/flow.sdc constraints/pae_part/ports.sdc
.PHONY: abstract-lef-part abstract-lib-part
abstract-lef-part: $(ABSTRACT_SOURCE)
	$(STAGE) $(PART_BUILD)/abstract_lef.stamp $(PART_ABSTRACT_INPUTS) -- \
	  $(call ABSTRACT_RUN,pae_part,$(PART_BUILD),$(ABSTRACT_STAGE),VIEW=lef,lef)

abstract-lib-part: $(ABSTRACT_SOURCE)
	for corner in slow fast typ; do \
	  CORNER=$$corner $(STAGE) $(PART_BUILD)/abstract_$$corner.stamp $(PART_ABSTRACT_INPUTS) -- \
	    $(call ABSTRACT_RUN,pae_part,$(PART_BUILD),$(ABSTRACT_STAGE),VIEW=liberty,$$CORNER) || exit 1; \
	done

abstract-part: abstract-lef-part abstract-lib-part

# Hand-off views
# The top's LEF and Liberty are written as the partition's are. Each corner's
# SPEF comes from the flow's extraction, scaled to the corner as at sign-off.
# Each mode's SDC is written with every value resolved, by a session that
# reads the slow and fast SPEF first. The implementation set (flow), against
# which the partition's views are written, is handed off as well.
MODES = func shift mbist
HANDOFF_MODES = flow $(MODES)
TOP_ABSTRACT_INPUTS = $(TOP_BUILD)/final.odb $(ABSTRACT_SCRIPTS) constraints/pae_top/flow.sdc \
  constraints/pae_top/ports.sdc $(PART_VIEWS) $(PART_BUILD)/pae_part_typ.lib
.PHONY: abstract-top extra-views-part views
abstract-top: final-top
	$(STAGE) $(TOP_BUILD)/abstract_lef.stamp $(TOP_ABSTRACT_INPUTS) -- \
	  $(call ABSTRACT_RUN,pae_top,$(TOP_BUILD),final,VIEW=lef,lef)
	for corner in slow fast typ; do \
	  CORNER=$$corner $(STAGE) $(TOP_BUILD)/abstract_$$corner.stamp $(TOP_ABSTRACT_INPUTS) -- \
	    $(call ABSTRACT_RUN,pae_top,$(TOP_BUILD),final,VIEW=liberty,$$CORNER) || exit 1; \
	done
	for corner in slow fast typ; do \
	  CORNER=$$corner $(STAGE) $(TOP_BUILD)/abstract_spef_$$corner.stamp $(TOP_ABSTRACT_INPUTS) -- \
	    $(call ABSTRACT_RUN,pae_top,$(TOP_BUILD),final,VIEW=spef,spef_$$CORNER) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  MODE=$$mode $(STAGE) $(TOP_BUILD)/abstract_$$mode.stamp $(TOP_ABSTRACT_INPUTS) constraints/pae_top/$$mode.sdc \
	    $(TOP_BUILD)/pae_top_slow.spef $(TOP_BUILD)/pae_top_fast.spef -- \
	    $(call ABSTRACT_RUN,pae_top,$(TOP_BUILD),final,VIEW=sdc,$$MODE) || exit 1; \
	done

extra-views-part: final-part
	for corner in slow fast typ; do \
	  CORNER=$$corner $(STAGE) $(PART_BUILD)/abstract_spef_$$corner.stamp $(PART_ABSTRACT_INPUTS) -- \
	    $(call ABSTRACT_RUN,pae_part,$(PART_BUILD),final,VIEW=spef,spef_$$CORNER) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  MODE=$$mode $(STAGE) $(PART_BUILD)/abstract_$$mode.stamp $(PART_ABSTRACT_INPUTS) constraints/pae_part/$$mode.sdc \
	    $(PART_BUILD)/pae_part_slow.spef $(PART_BUILD)/pae_part_fast.spef -- \
	    $(call ABSTRACT_RUN,pae_part,$(PART_BUILD),final,VIEW=sdc,$$MODE) || exit 1; \
	done

VIEWS ?= build/views
views: abstract-part extra-views-part abstract-top
	rm -rf $(VIEWS)
	for level in pae_part pae_top; do \
	  build=$$([ $$level = pae_part ] && echo $(PART_BUILD) || echo $(TOP_BUILD)); \
	  mkdir -p $(VIEWS)/$$level; \
	  cp $$build/final.gds $(VIEWS)/$$level/$$level.gds; \
	  cp $$build/final.v $(VIEWS)/$$level/$$level.v; \
	  cp $$build/$$level.lef $$build/$${level}_*.spef $$build/$${level}_*.lib $$build/$${level}_*.sdc $(VIEWS)/$$level/; \
	done
	ls -l $(VIEWS)/*

# Timing in every sign-off mode
# Each mode is read in a session of its own, as at sign-off. MODE_STAGE=4_place
# times the placed database before repair.
MODE_STAGE ?= 5_repair
modes-part: $(if $(filter 6_cts,$(MODE_STAGE)),cts-part)
modes-part: repair-part
	for mode in func shift mbist; do \
	  DESIGN=pae_part BUILD=$(PART_BUILD) STAGE=$(MODE_STAGE) MODE=$$mode $(OPENROAD) \
	    flow/scripts/modes.tcl |& tee $(PART_BUILD)/$(MODE_STAGE)_$$mode.log; \
	done

modes-top: repair-top
	for mode in func shift mbist; do \
	  DESIGN=pae_top BUILD=$(TOP_BUILD) STAGE=$(MODE_STAGE) MODE=$$mode $(OPENROAD) \
	    flow/scripts/modes.tcl |& tee $(TOP_BUILD)/$(MODE_STAGE)_$$mode.log; \
	done

# Continuous integration
# The stages stop on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal macro or cell, and an unconnected supply pin.
ci-place: place-part

clean-part:
	rm -rf $(PART_BUILD)/*

clean-top:
	rm -rf $(TOP_BUILD)/*

# Project checks
# The floorplan check is shown to fail once, on a damaged copy of the placed
# partition, before it judges the real one.
OPENROAD_CHECK := openroad -no_init -threads 1 -exit

check-floorplan: repair-part
	LEVEL=pae_part STAGE=floorplan ODB=$(PART_BUILD)/2_floorplan.odb $(OPENROAD_CHECK) tests/check_floorplan.tcl
	LEVEL=pae_part STAGE=placed ODB=$(PART_BUILD)/5_repair.odb $(OPENROAD_CHECK) tests/check_floorplan.tcl
	ODB=$(PART_BUILD)/5_repair.odb BAD_ODB=$(PART_BUILD)/damaged.odb $(OPENROAD_CHECK) tests/damage_floorplan.tcl
	if LEVEL=pae_part STAGE=placed ODB=$(PART_BUILD)/damaged.odb $(OPENROAD_CHECK) tests/check_floorplan.tcl; then \
	  echo "check-floorplan: the damaged floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan: the damaged floorplan failed, as it must"; \
	fi

check-floorplan-top: repair-top
	LEVEL=pae_top STAGE=floorplan ODB=$(TOP_BUILD)/2_floorplan.odb $(OPENROAD_CHECK) tests/check_floorplan.tcl
	LEVEL=pae_top STAGE=placed ODB=$(TOP_BUILD)/5_repair.odb $(OPENROAD_CHECK) tests/check_floorplan.tcl

check-xstate:
	python3 tests/xstate/run_xstate.py
	if python3 tests/xstate/run_xstate.py --bad-input; then \
	  echo "check-xstate: the damaged RTL passed"; exit 1; \
	else \
	  echo "check-xstate: the damaged RTL failed, as it must"; \
	fi

# Flat timing across the hierarchy
# Three damaged cases run first. A partition SPEF that lacks nets must stop
# the run on the nets left without parasitics (status 2). A partition view
# whose clock tree is 0.4 ns short must miss on its clock tree paths, and a
# partition SDC that sources the sign-off tool's script and has one budget changed must miss
# on both counts (status 1). The real run then reads the hand-off views in
# build/views, or the files named in FLAT_ARGS.
FLAT_ARGS ?=
FLAT_OUT ?= build/flat
FLAT_RUN = FLOW_HOME=$(FLOW_HOME) python3 tests/flat/run_flat.py $(FLAT_ARGS) --out $(FLAT_OUT)

check-flat:
	status=0; $(FLAT_RUN) --bad-input || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q "loaded nets without parasitics" $(FLAT_OUT)/bad_input/flat_timing.txt; then \
	  echo "check-flat: the damaged SPEF did not fail on missing parasitics (status $$status)"; exit 1; \
	fi; \
	echo "check-flat: the damaged SPEF failed, as it must"
	status=0; $(FLAT_RUN) --stale-view || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^miss view slow min_clock_tree_path" $(FLAT_OUT)/stale_view/flat_timing.txt || \
	  ! grep -q "^miss view slow max_clock_tree_path" $(FLAT_OUT)/stale_view/flat_timing.txt; then \
	  echo "check-flat: the stale view did not miss on its clock tree paths (status $$status)"; exit 1; \
	fi; \
	echo "check-flat: the stale view failed, as it must"
	status=0; $(FLAT_RUN) --bad-sdc || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^miss sdc pae_part func: .* runs source" $(FLAT_OUT)/bad_sdc/flat_timing.txt || \
	  ! grep -q "^miss sdc pae_part func: the hand-off SDC times" $(FLAT_OUT)/bad_sdc/flat_timing.txt; then \
	  echo "check-flat: the damaged SDC did not miss on its source line and its budget (status $$status)"; exit 1; \
	fi; \
	echo "check-flat: the damaged SDC failed, as it must"
	$(FLAT_RUN)

# Clock trunk width
# A copy of the routed top with the trunk rule at default width must fail on
# width, with status 1, before the real database is judged.
TRUNK_ODB ?= $(TOP_BUILD)/final.odb

check-trunk:
	ODB=$(TRUNK_ODB) BAD_ODB=build/trunk/narrowed.odb $(OPENROAD_CHECK) tests/trunk/narrow_trunk.tcl
	status=0; LEVEL=top ODB=build/trunk/narrowed.odb RESULT=build/trunk/trunk_narrowed.txt \
	  $(OPENROAD_CHECK) tests/trunk/check_trunk.tcl || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^failure .* under 2x" build/trunk/trunk_narrowed.txt; then \
	  echo "check-trunk: the narrowed trunk did not fail on width (status $$status)"; exit 1; \
	fi; \
	echo "check-trunk: the narrowed trunk failed, as it must"
	LEVEL=top ODB=$(TRUNK_ODB) RESULT=build/trunk/trunk_top.txt $(OPENROAD_CHECK) tests/trunk/check_trunk.tcl

.PHONY: check-flat check-trunk

# Scan shift simulation of the final netlists
# The damaged case must fail on a chain, with status 1. A run that cannot
# complete, with status 2, does not count as that failure.
SCAN_PART ?= $(PART_BUILD)/final.odb
SCAN_TOP ?= $(TOP_BUILD)/final.odb
SCAN_ARGS = --part $(SCAN_PART) --top $(SCAN_TOP)

check-scan:
	python3 tests/scan/run_scan.py $(SCAN_ARGS)
	status=0; python3 tests/scan/run_scan.py $(SCAN_ARGS) --bad-input || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "check-scan: the damaged netlist passed"; exit 1; \
	elif [ $$status -ne 1 ]; then \
	  echo "check-scan: the damaged netlist could not be checked"; exit 1; \
	else \
	  echo "check-scan: the damaged netlist failed, as it must"; \
	fi

.PHONY: check-scan

.PHONY: check-floorplan check-floorplan-top check-xstate

# Held words of the clock-domain crossing
# Two runs must fail with a counterexample (sby status 2) on their named
# assertion: the property that leaves out the qualifier, and the claim that no
# pair set and no MBIST result is ever taken, which shows that the proof is
# not vacuous. The crossing proof and the MBIST controller's contract must
# then be proved. An undecided proof or a time-out fails.
CDC_BUILD ?= build/cdc
CDC_DIR = $(abspath $(CDC_BUILD))

define cdc_must_fail
	status=0; cd tests/formal && sby -f -d $(CDC_DIR)/$(1) cfg_cdc.sby $(1) || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q "failed assertion .*\.$(2) " $(CDC_DIR)/$(1)/logfile.txt; then \
	  echo "check-cdc: task $(1) did not fail on $(2) (status $$status)"; exit 1; \
	fi; \
	echo "check-cdc: task $(1) failed on $(2), as it must"
endef

define cdc_must_pass
	cd tests/formal && sby -f -d $(CDC_DIR)/$(1) cfg_cdc.sby $(1)
	grep -q "^PASS" $(CDC_DIR)/$(1)/status
	echo "check-cdc: task $(1) proved"
endef

check-cdc:
	$(call cdc_must_fail,unqualified,header_stable)
	$(call cdc_must_fail,reach,never_taken)
	$(call cdc_must_pass,held)
	$(call cdc_must_pass,mbist)

.PHONY: check-cdc

# Full sign-off
# Both levels are built to GDS with their views, then judged by the sign-off
# command and by the project's own checks. A sign-off verdict of FAIL stops
# nothing, so that every check still runs, but make signoff fails at the end.
# The partition is signed off before the top, because the top's lvs, levels
# and power checks read the partition's own run. The checks that need only
# the views run beside them, and the supply checks follow, since they read
# sign-off's IR files.
# SIGNOFF_ARGS=--release runs the release bars, and SIGNOFF_ARGS=--record
# renews runs/signoff.csv from a run that moved its figures. The two cannot
# be combined, since a release compares its figures with the record.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: views
	mkdir -p build/checks
	rm -f build/checks/signoff_*.status
	status=0; \
	for level in pae_part pae_top; do \
	  code=0; \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out build/signoff/$$level >build/checks/signoff_$$level.log 2>&1 || code=$$?; \
	  echo $$code >build/checks/signoff_$$level.status; \
	done & \
	tests/own_checks.sh layout || status=1; \
	wait; \
	for level in pae_part pae_top; do \
	  [ "$$(cat build/checks/signoff_$$level.status)" = 0 ] || status=1; \
	done; \
	for level in pae_part pae_top; do \
	  echo "== signoff $$level"; \
	  tail -n 4 build/checks/signoff_$$level.log; \
	done; \
	tests/own_checks.sh supply || status=1; \
	exit $$status

# Supply electromigration and the IR drop of both levels
# Each reads sign-off's current and voltage files of both levels. A damaged
# copy must fail with status 1 before the real files are judged.
define supply_check
check-$(1):
	status=0; python3 tests/supply/check_$(1).py --bad-input || status=$$$$?; \
	if [ $$$$status -eq 0 ]; then \
	  echo "check-$(1): the damaged input passed"; exit 1; \
	elif [ $$$$status -ne 1 ]; then \
	  echo "check-$(1): the damaged input could not be checked"; exit 1; \
	else \
	  echo "check-$(1): the damaged input failed, as it must"; \
	fi
	python3 tests/supply/check_$(1).py
endef
$(eval $(call supply_check,em))
$(eval $(call supply_check,ir))

.PHONY: check-em check-ir

# Supply sources of the partition's IR analysis
# The committed signoff/pae_part.sources.toml is written from the power grid.
.PHONY: sources-part
sources-part: pdn-part
	ODB=$(PART_BUILD)/3_pdn.odb SOURCES=signoff/pae_part.sources.toml $(OPENROAD_CHECK) flow/scripts/sources.tcl
