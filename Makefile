SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
FLOW := flow
THREADS := 8
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TMPDIR := /tmp

BLOCKS := mfi_part mfi_top
STAGES := synth floorplan place_global place cts groute route eco finish
ODB_STAGES := floorplan place_global place cts groute route eco

# Design files from designs/NAME.json
design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["$(2)"]))')
rtl_files = $(filter-out $(partition_rtl_$(1)),$(call design_field,$(1),files))

# The top reads the partition as a black box, by the Liberty view of the
# finished partition, so the partition's own RTL stays out
partition_rtl_mfi_top = rtl/mfi_part%.sv rtl/mfi_sram_1024x32.sv

# Synthesis settings of each block
CLOCK_PERIOD_PS := 10000
SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BANK_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
TABLE_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
macro_libs_mfi_part := $(BANK_LIB)
macro_libs_mfi_top := $(TABLE_LIB) $(BUILD)/mfi_part/mfi_part_slow.lib

# Views of the finished partition, read by the top
CORNERS := slow typical fast
views_mfi_top := $(BUILD)/mfi_part/abstract.lef $(foreach corner,$(CORNERS),$(BUILD)/mfi_part/mfi_part_$(corner).lib)
views_top_own := $(BUILD)/mfi_top/abstract.lef $(foreach corner,$(CORNERS),$(BUILD)/mfi_top/mfi_top_$(corner).lib)

# Scripts that each stage reads
LIB := $(FLOW)/lib
block_files = $(FLOW)/$(1)/setup.tcl $(FLOW)/$(1)/floorplan.tcl $(FLOW)/$(1)/clock.tcl $(FLOW)/sdc/$(1).sdc
stage_files_floorplan := $(LIB)/common.tcl $(LIB)/scan.tcl $(LIB)/floorplan.tcl $(LIB)/picture.tcl
stage_files_place_global := $(LIB)/common.tcl $(LIB)/scan.tcl $(LIB)/place_global.tcl $(LIB)/picture.tcl
stage_files_place := $(LIB)/common.tcl $(LIB)/place.tcl $(LIB)/picture.tcl
stage_files_cts := $(LIB)/common.tcl $(LIB)/cts.tcl $(LIB)/picture.tcl
stage_files_groute := $(LIB)/common.tcl $(LIB)/groute.tcl $(LIB)/picture.tcl
stage_files_route := $(LIB)/common.tcl $(LIB)/route.tcl $(LIB)/picture.tcl
stage_files_eco := $(LIB)/common.tcl $(LIB)/eco.tcl $(LIB)/picture.tcl
stage_files_finish := $(LIB)/common.tcl $(LIB)/finish.tcl $(LIB)/picture.tcl
stage_files_gds := $(LIB)/stream.py
stage_files_abstract := $(LIB)/common.tcl $(LIB)/abstract.tcl
previous_floorplan := synth
previous_place_global := floorplan
previous_place := place_global
previous_cts := place
previous_groute := cts
previous_route := groute
previous_eco := route
previous_finish := eco
previous_gds := finish
previous_abstract := finish

# A stage reruns only when the content of its inputs changes. Each stamp
# holds a hash of the inputs and of the previous stage's stamp, and is
# rewritten only when that hash changes, so file dates do not matter.
define write_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(2)'; cat $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

$(BUILD)/%/synth.stamp: FORCE
	$(call write_stamp,$@,$(CLOCK_PERIOD_PS) $(SLOW_LIB) $(macro_libs_$*),$(FLOW)/yosys/synth.tcl $(call rtl_files,$*) $(filter %.stamp,$^))

$(BUILD)/mfi_top/synth.stamp: $(BUILD)/mfi_part/abstract.stamp
$(BUILD)/mfi_top/synth.v: $(views_mfi_top)

define stage_stamp
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(previous_$(2)).stamp FORCE
	$$(call write_stamp,$$@,$(THREADS),$$(filter-out FORCE,$$^) $(stage_files_$(2)) $(call block_files,$(1)) $(if $(filter eco,$(2)),$(FLOW)/$(1)/eco.tcl))
endef
$(foreach block,$(BLOCKS),$(foreach stage,$(ODB_STAGES) finish gds,$(eval $(call stage_stamp,$(block),$(stage)))))
$(foreach block,$(BLOCKS),$(eval $(call stage_stamp,$(block),abstract)))

# The top's layout holds the partition's
$(BUILD)/mfi_top/gds.stamp: $(BUILD)/mfi_part/gds.stamp

# Synthesis
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	DESIGN=$* OUT_DIR=$(BUILD)/$* REPORT_DIR=$(BUILD)/$*/reports \
	SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(macro_libs_$*)" \
	CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) RTL_FILES="$(call rtl_files,$*)" \
	yosys -q -l $(BUILD)/$*/logs/synth.log -c $(FLOW)/yosys/synth.tcl
	@grep -E "^ +[0-9]+ .*cells$$" $(BUILD)/$*/reports/synth_stat.rpt | head -1 | sed 's/^/Synthesis: /'
	@grep -E "^ +[0-9]+ .*cells$$" $(BUILD)/$*/reports/synth_stat_logic.rpt | head -1 | sed 's/^/Synthesis without buffers and ties: /'

# OpenROAD stages
openroad_stage = $(3) BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW) THREADS=$(THREADS) \
	SDC_FILE=$(FLOW)/sdc/$(1).sdc \
	openroad -no_init -no_splash -threads $(THREADS) -exit $(LIB)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2)$(4).log

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp $(BUILD)/%/synth.v
	$(call openroad_stage,$*,floorplan)

$(BUILD)/%/place_global.odb: $(BUILD)/%/place_global.stamp $(BUILD)/%/floorplan.odb
	$(call openroad_stage,$*,place_global)

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp $(BUILD)/%/place_global.odb
	$(call openroad_stage,$*,place)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp $(BUILD)/%/place.odb
	$(call openroad_stage,$*,cts)

$(BUILD)/%/groute.odb: $(BUILD)/%/groute.stamp $(BUILD)/%/cts.odb
	$(call openroad_stage,$*,groute)

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp $(BUILD)/%/groute.odb
	$(call openroad_stage,$*,route)

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.stamp $(BUILD)/%/route.odb
	$(call openroad_stage,$*,eco)

$(BUILD)/%/final.odb: $(BUILD)/%/finish.stamp $(BUILD)/%/eco.odb
	$(call openroad_stage,$*,finish)

# GDS streamed by KLayout from the final DEF
SRAM_DIR := $(KIT)/sg13g2_sram
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
lefs_mfi_part := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
lefs_mfi_top := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(BUILD)/mfi_part/abstract.lef
gds_mfi_part := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds
gds_mfi_top := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	$(BUILD)/mfi_part/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp $(BUILD)/%/final.odb
	klayout -zz -r $(LIB)/stream.py -rd design=$* -rd def_file=$(BUILD)/$*/final.def \
		-rd lef_files="$(lefs_$*)" -rd gds_files="$(gds_$*)" \
		-rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-rd out_file=$@ 2>&1 | tee $(BUILD)/$*/logs/gds.log

$(BUILD)/mfi_top/final.gds: $(BUILD)/mfi_part/final.gds

# Partition views for the top, one OpenROAD session for each corner
$(views_mfi_top) &: $(BUILD)/mfi_part/abstract.stamp $(BUILD)/mfi_part/final.odb
	for corner in $(CORNERS); do \
	  $(call openroad_stage,mfi_part,abstract,CORNER=$$corner,_$$corner); \
	done

# Targets per stage and block, for example make place-mfi_part
$(foreach block,$(BLOCKS),$(foreach stage,$(ODB_STAGES),$(eval $(stage)-$(block): $(BUILD)/$(block)/$(stage).odb)))
$(foreach block,$(BLOCKS),$(eval synth-$(block): $(BUILD)/$(block)/synth.v))
$(foreach block,$(BLOCKS),$(eval finish-$(block): $(BUILD)/$(block)/final.odb))
$(foreach block,$(BLOCKS),$(eval gds-$(block): $(BUILD)/$(block)/final.gds))
$(foreach block,$(BLOCKS),$(eval $(block): gds-$(block)))
abstract-mfi_part: $(views_mfi_top)

# The top's own views for the chip, written the same way
$(views_top_own) &: $(BUILD)/mfi_top/abstract.stamp $(BUILD)/mfi_top/final.odb
	for corner in $(CORNERS); do \
	  $(call openroad_stage,mfi_top,abstract,CORNER=$$corner,_$$corner); \
	done
abstract-mfi_top: $(views_top_own)

# Floorplan and scan targets on the placed database
check_floorplan = DATABASE=$(2) BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW) THREADS=$(THREADS) SDC_FILE=$(FLOW)/sdc/$(1).sdc \
	openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl
$(foreach block,$(BLOCKS),$(eval check-$(block): $(BUILD)/$(block)/place.odb ; $$(call check_floorplan,$(block),$$<)))
$(foreach block,$(BLOCKS),$(eval check-final-$(block): $(BUILD)/$(block)/final.odb ; $$(call check_floorplan,$(block),$$<)))

# Continuous integration: synthesis and global placement of the partition,
# then the floorplan and scan checks on that database
ci-flow: $(BUILD)/mfi_part/place_global.odb
	$(call check_floorplan,mfi_part,$<)

.PHONY: ci-flow abstract-mfi_part abstract-mfi_top $(BLOCKS) $(foreach block,$(BLOCKS),$(foreach stage,$(STAGES) gds,$(stage)-$(block)) check-$(block) check-final-$(block))

# Sign-off checks that need no layout, by level
SIGNOFF_OUT := $(BUILD)/signoff
CI_CHECKS := lock,design,bench,coverage,mutants

ci-model:
	python3 model/mfi_model.py --selftest

ci-signoff-mfi_part:
	signoff run signoff/mfi_part.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_mfi_part

ci-signoff-mfi_top:
	signoff run signoff/mfi_top.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_mfi_top

# Constraints and taps of each level before routing: the partition on its
# globally placed database, the top on its synthesized netlist
ci-early-mfi_part: $(BUILD)/mfi_part/place_global.odb
	signoff run signoff/mfi_part.toml --early $< --out $(SIGNOFF_OUT)/early_mfi_part

ci-early-mfi_top: $(BUILD)/mfi_top/synth.v
	signoff run signoff/mfi_top.toml --early $< --out $(SIGNOFF_OUT)/early_mfi_top

# The project's own checks: four-state reset on the RTL, and scan shift and
# memory BIST on the assembled netlists of the final databases
check-reset-xprop:
	scripts/reset_xprop.sh

# By hand after a change to the clock gating: the RTL against release 1.0
check-gating-diff:
	scripts/gating_diff.sh

check-scan-shift: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds
	STAGE=final scripts/scan_shift.sh

# Planted faults of the scan shift check, each in a copy of the final
# databases under build/faults: table macro 1's capture gate with its test
# enable tied low (SCAN_PLANT=scan_gate_test_enable, the default), or the
# partition's reset bypass select tied low (SCAN_PLANT=scan_reset_bypass).
# The check must fail on a chain. SCAN_RUN_DIR names the build folder the
# copy is taken from.
SCAN_RUN_DIR := $(BUILD)
SCAN_PLANT := scan_gate_test_enable
SCAN_FAULT := $(BUILD)/faults/$(SCAN_PLANT)
check-scan-shift-fault:
	rm -rf $(SCAN_FAULT)
	for block in $(BLOCKS); do \
	  mkdir -p $(SCAN_FAULT)/build/$$block/reports; \
	  cp $(SCAN_RUN_DIR)/$$block/final.odb $(SCAN_FAULT)/build/$$block/; \
	  cp $(SCAN_RUN_DIR)/$$block/reports/scan_chains.rpt $(SCAN_FAULT)/build/$$block/reports/; \
	done
	cd $(SCAN_FAULT) && openroad -no_init -no_splash -exit $(CURDIR)/tests/faults/$(SCAN_PLANT).tcl >plant.log 2>&1
	status=0; \
	RUN_DIR=$(SCAN_FAULT)/build STAGE=final OUT=$(SCAN_FAULT)/check scripts/scan_shift.sh >$(SCAN_FAULT)/check.log 2>&1 || status=$$?; \
	cat $(SCAN_FAULT)/check.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL chain' $(SCAN_FAULT)/check.log; then \
	  echo "check-scan-shift-fault: the planted fault broke a chain, as it must"; \
	else \
	  echo "check-scan-shift-fault: FAIL: the check did not report a broken chain"; exit 1; \
	fi

check-bist-netlist: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds
	STAGE=final scripts/bist_netlist.sh

# Flat timing, clock budget and hold buffers over both levels, on the
# sign-off run's parasitics of each corner
check-flat-timing: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds
	PARASITICS=signoff scripts/flat_timing.sh

# The drop with BIST activity, added to the sign-off's functional figures
check-ir-drop: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds $(views_mfi_top)
	scripts/ir_drop.sh

# Register stages from the table to every bank's address pins
check-broadcast: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds
	scripts/broadcast_latency.sh

# Read data of every macro to its capture register
check-dout-trace: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds
	scripts/dout_trace.sh

# The kit's stricter antenna deck on the top's layout with the partitions
# merged in
check-antenna-strict: $(BUILD)/mfi_top/final.gds
	scripts/antenna_strict.sh --gds $< --top mfi_top

own-checks: check-reset-xprop check-scan-shift check-bist-netlist check-final-mfi_part check-final-mfi_top \
	check-flat-timing check-ir-drop check-broadcast check-dout-trace check-antenna-strict \
	check-atpg check-scan-patterns

# Layout pictures of both levels from their final GDS, committed files; the
# caption names the run given as RUN
pictures: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds
	@test -n "$(RUN)" || { echo "pictures: give the run, for example make pictures RUN=9"; exit 1; }
	for block in $(BLOCKS); do \
	  $${PYTHON_EXE:-python3} scripts/layout_picture.py --gds $(BUILD)/$$block/final.gds --block $$block \
	    --width 1000 --out runs/$${block}_final.png --caption "$$block, final GDS of run $(RUN)"; \
	done

# Short excerpt of the flat timing reports, a committed file; the caption
# names the run given as RUN
flat-excerpt:
	@test -n "$(RUN)" || { echo "flat-excerpt: give the run, for example make flat-excerpt RUN=11"; exit 1; }
	scripts/flat_excerpt.py --dir $(BUILD)/checks/flat_timing --out runs/flat_timing_excerpt.txt \
	  --title "Flat timing over both levels, run $(RUN), sign-off's parasitics"

# Pin table of the integration notes (doc/pins.rst), a committed file, from
# the top's abstract and its final DEF; the caption names the run given as RUN
pin-table: $(views_top_own) $(BUILD)/mfi_top/final.gds
	@test -n "$(RUN)" || { echo "pin-table: give the run, for example make pin-table RUN=11"; exit 1; }
	python3 scripts/pin_table.py --lef $(BUILD)/mfi_top/abstract.lef --def $(BUILD)/mfi_top/final.def --run $(RUN)

# Scan chain map at the top's pins, a committed file
scan-map: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds
	scripts/scan_map.sh runs/scan_chain_map.txt

# Power of each level by class and by unit, for the functional workload, its
# integration phase alone and BIST (scripts/power_breakdown.py). RUN names the
# run in the titles. By default it reads this checkout's build and sign-off
# runs; PROJECT_DIR (another checkout), RUN_DIR, SIGNOFF_PART and SIGNOFF_TOP
# point elsewhere, and RST=runs/FILE.rst writes a committed copy of the tables.
POWER_VARS := PROJECT_DIR RUN_DIR SIGNOFF_PART SIGNOFF_TOP INTEGRATE_PART INTEGRATE_TOP RST
power-breakdown:
	@test -n "$(RUN)" || { echo "power-breakdown: give the run, for example make power-breakdown RUN=13"; exit 1; }
	$(strip $(foreach var,$(filter-out RST,$(POWER_VARS)),$(if $($(var)),$(var)=$($(var))))) THREADS=$(or $(POWER_THREADS),4) \
	  python3 scripts/power_breakdown.py --run "run $(RUN)" $(if $(RST),--rst $(RST)) \
	  --command "$(strip make power-breakdown RUN='$(RUN)' $(foreach var,$(POWER_VARS),$(if $($(var)),$(var)=$($(var)))))"

# Power of release 1.0 and 1.1 side by side, by class and unit, from the
# committed breakdowns (scripts/power_compare.py), a committed file
power-compare:
	python3 scripts/power_compare.py --before runs/power_breakdown_1.0.rst --before-name 1.0 \
	  --after runs/power_breakdown_1.1.rst --after-name 1.1 --out runs/power_compare_1.1.rst

# Test generator and grader under build/tools (scripts/install_tools.sh)
tools:
	scripts/install_tools.sh

# Stuck-at patterns, fault grading and coverage of the whole block from the
# final netlists in ATPG_BUILD (scripts/atpg.sh); atpg-plants shows the
# model writer and grader failing on their planted inputs
ATPG_BUILD ?= $(BUILD)
atpg: tools
	ATPG_BUILD=$(ATPG_BUILD) scripts/atpg.sh

atpg-plants: tools
	ATPG_BUILD=$(ATPG_BUILD) scripts/atpg.sh --plants

.PHONY: tools atpg atpg-plants

# Stuck-at patterns of the final netlists among the own checks, on the scan
# chain map traced from this build rather than the committed one
check-atpg: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds tools
	scripts/scan_map.sh $(BUILD)/checks/scan_chain_map.txt
	ATPG_BUILD=$(BUILD) ATPG_CHAIN_MAP=$(BUILD)/checks/scan_chain_map.txt scripts/atpg.sh

# The STIL patterns of check-atpg applied to this build's routed netlists,
# after it in own-checks; it reads the chain map that check-atpg traced
check-scan-patterns: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds
	SCAN_MAP=$(BUILD)/checks/scan_chain_map.txt RUN_DIR=$(BUILD) scripts/scan_patterns.sh

.PHONY: check-atpg check-scan-patterns

# The README's test command
ci: ci-model check-reset-xprop ci-signoff-mfi_part ci-signoff-mfi_top ci-flow ci-early-mfi_part ci-early-mfi_top

.PHONY: power-breakdown power-compare pictures flat-excerpt pin-table ci ci-model ci-signoff-mfi_part ci-signoff-mfi_top ci-early-mfi_part ci-early-mfi_top own-checks check-reset-xprop check-gating-diff check-scan-shift check-scan-shift-fault check-bist-netlist scan-map check-flat-timing check-ir-drop check-broadcast check-dout-trace check-antenna-strict

# Whole sign-off of both levels, the partition first, since the top's check
# of levels reads the partition's verdict. The top runs even when the
# partition fails, and the target fails if either level does. After a change
# that moves the main figures, SIGNOFF_FLAGS=--record writes them to
# runs/signoff.csv, which the release runs then compare against.
SIGNOFF_FLAGS :=
signoff: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds $(views_mfi_top)
	status=0; \
	for block in $(BLOCKS); do \
	  signoff run signoff/$$block.toml --out $(SIGNOFF_OUT)/$$block $(SIGNOFF_FLAGS) 2>&1 \
	    | tee $(BUILD)/$$block/logs/signoff.log || status=1; \
	done; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# Hand-off views of both levels. The parasitics of each corner come from the
# sign-off run, and the manifest checks that this run read the same final
# databases. The constraints of each mode and corner are written from the
# flow's SDC on those databases and parasitics, with the mean clock arrivals
# as numbers, and must time as the flow's SDC does. The folder is written
# afresh, and the manifest records the commit and the run given as RUN, for
# example make views RUN=9. The scan chain map is written again from this
# build first: run 20's views first carried the committed map of run 12,
# whose flops the new netlist no longer holds, and make check-views failed.
VIEWS := $(BUILD)/views
parasitics_slow := slow_1p08V_125C
parasitics_typical := typ_1p20V_25C
parasitics_fast := fast_1p32V_m40C
views: $(BUILD)/mfi_part/final.gds $(BUILD)/mfi_top/final.gds $(views_mfi_top) $(views_top_own)
	@test -n "$(RUN)" || { echo "views: give the run, for example make views RUN=9"; exit 1; }
	RUN=$(RUN) BUILD_DIR=$(BUILD) SIGNOFF_DIR=$(SIGNOFF_OUT) OUT=$(BUILD)/views_sdc scripts/write_views_sdc.sh
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(filter %.lib,$(views_mfi_top) $(views_top_own)) $(VIEWS)/
	cp $(BUILD)/mfi_part/abstract.lef $(VIEWS)/mfi_part.lef
	cp $(BUILD)/mfi_top/abstract.lef $(VIEWS)/mfi_top.lef
	scripts/scan_map.sh runs/scan_chain_map.txt
	cp runs/scan_chain_map.txt $(VIEWS)/
	cp $(BUILD)/atpg/mfi_top.stil $(VIEWS)/
	cp $(BUILD)/atpg/coverage.txt $(VIEWS)/mfi_top_coverage.txt
	for block in $(BLOCKS); do \
	  cp $(BUILD)/$$block/final.gds $(VIEWS)/$$block.gds; \
	  cp $(BUILD)/$$block/final.v $(VIEWS)/$$block.v; \
	  $(foreach corner,$(CORNERS),cp $(SIGNOFF_OUT)/$$block/parasitics/$(parasitics_$(corner)).spef $(VIEWS)/$${block}_$(corner).spef;) \
	done
	cp $(BUILD)/views_sdc/*.sdc $(VIEWS)/
	RUN=$(RUN) VIEWS=$(VIEWS) BUILD_DIR=$(BUILD) SIGNOFF_DIR=$(SIGNOFF_OUT) scripts/views_manifest.sh

# The views as a chip team reads them: a copy of the folder timed in fresh
# OpenSTA sessions with the kit's Liberty and no file of the project
check-views:
	scripts/views_check.sh $(VIEWS)

.PHONY: signoff views check-views

# Scan patterns: the STIL file written from build/atpg/patterns.txt, every
# pattern simulated on the final netlists (the chain test and the first
# SERIAL patterns through the pins, the rest loaded directly) and a sample of
# the faults that build/atpg/faults.txt counts as detected, each tied at its
# pin. RUN_DIR reads the netlists of another build folder. The development
# run makes its own random patterns as a plumbing test, and the plants must
# each make the check fail.
SCAN_VARS := RUN_DIR PATTERNS FAULTS JOBS SERIAL SAMPLE SEED DEV_COUNT
scan_env = $(strip $(foreach var,$(SCAN_VARS),$(if $($(var)),$(var)=$($(var)))))

scan-patterns:
	$(scan_env) scripts/scan_patterns.sh

scan-patterns-dev:
	$(scan_env) scripts/scan_patterns.sh --dev

scan-patterns-plants:
	$(scan_env) tests/faults/scan_patterns_plants.sh

.PHONY: scan-patterns scan-patterns-dev scan-patterns-plants
