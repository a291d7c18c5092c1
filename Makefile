# Chondrite-OSI physical design flow
#
# The slice partition osi_slice is hardened once and placed eight times under
# the top chondrite_osi, which reads it as a macro from its abstract LEF and
# Liberty view. Each stage is one script under flow/ and leaves one
# checkpoint in build/LEVEL/, from which the next stage starts.
#
#   make osi_slice-finish             slice to GDS: synth floorplan pdn place
#                                     cts (tree, setup) hold groute route eco finish
#   make osi_slice-views              slice abstract and Liberty views of the final slice
#   make chondrite_osi-finish         the top to GDS, with the slice's views
#   make LEVEL-handoff                GDS, LEF, Liberty, netlist, SPEF and SDC (mk/handoff.mk)
#   make LEVEL-reports                timing, electrical and IR reports of the final layout
#   make LEVEL-virus                  the power-virus VCD and its toggle rate
#   make signoff                      both levels to GDS, signoff and our own checks
#   make ci-place                     slice synthesis and global placement, with checks
#   make clean LEVEL=osi_slice
#
# THREADS sets OpenROAD's thread count (8), so that runs repeat exactly;
# DROUTE_THREADS (13) is the detailed router's, which takes most of a run.
# DROUTE_END_ITER stops the detailed router after that iteration (counted
# from 0). At 64 it runs to convergence, and the ECO stage runs; the first
# pass stopped it after iteration 1, which left a few thousand violations on
# the slice (runs/08-slice-route.rst) and skipped the ECO.
# INSERT_LANES overrides the RTL's default for the slice.
#
# A stage reruns when the content of what it reads changes, not its date.
# Each stage has a key file, build/LEVEL/keys/STAGE.key, holding the hashes
# of its scripts, sources, constraints and input checkpoint and the settings
# it takes from make. The key is rewritten only when that content differs,
# and the stage's checkpoint depends on the key alone.

LEVEL ?= osi_slice
THREADS ?= 8
DROUTE_THREADS ?= 13
DROUTE_END_ITER ?= 64
INSERT_LANES ?=

SHELL := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= python3
LEVELS := osi_slice chondrite_osi
STAGES := synth floorplan pdn place cts groute route eco vt finish

ifndef FLOW_HOME
$(error FLOW_HOME must point at the installed OpenROAD flow scripts)
endif
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(LEF_DIR)/$(m).lef)

design_file = $(if $(filter chondrite_osi,$(1)),design.json,designs/$(1).json)
rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(call design_file,$(1))"))["files"]))')
sdc_file = constraints/$(1).sdc

# Slice views. The hand-off views, which sign-off reads, come from the
# final slice, and the top is built on them from synthesis on
# (IMPL_VIEW_STAGE = final). A top built on the views of the slice's tree
# stage (cts) kept that abstract in its layout, which sign-off's macros
# check found 12 places away from the hand-off LEF, and its hold was
# repaired on clock arrivals that routing changed (runs/12). CI places the
# top on the views of the placed slice (place).
IMPL_VIEW_STAGE ?= final
SLICE_VIEWS := build/osi_slice/views
SLICE_IMPL_VIEWS := $(if $(filter final,$(IMPL_VIEW_STAGE)),$(SLICE_VIEWS),build/osi_slice/views_$(IMPL_VIEW_STAGE))
VIEW_CORNERS := ss tt ff
SLICE_IMPL_VIEW_FILES := $(SLICE_IMPL_VIEWS)/osi_slice.lef $(foreach c,$(VIEW_CORNERS),$(SLICE_IMPL_VIEWS)/osi_slice_$(c).lib)
SLICE_VIEW_FILES := $(SLICE_VIEWS)/osi_slice.lef $(foreach c,$(VIEW_CORNERS),$(SLICE_VIEWS)/osi_slice_$(c).lib)

CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
COMMON := flow/common.tcl
comma := ,

# Runs one script with its level's settings in the environment and keeps
# its log; $(1) level, $(2) tool command, $(3) log name
define run
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "[$(1)] $(3)"
	@start=$$(date +%s); \
	if LEVEL=$(1) TOP=$(1) BUILD_DIR=build/$(1) THREADS=$(if $(filter 5_route 5_eco,$(3)),$(DROUTE_THREADS),$(THREADS)) SLICE_VIEWS=$(or $(4),$(SLICE_IMPL_VIEWS)) DROUTE_END_ITER=$(DROUTE_END_ITER) \
	  SDC_FILE=$(call sdc_file,$(1)) RTL_FILES="$(call rtl_files,$(1))" \
	  INSERT_LANES="$(if $(filter osi_slice,$(1)),$(INSERT_LANES))" \
	  $(2) > build/$(1)/logs/$(3).log 2>&1; then \
	  echo "[$(1)] $(3) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 build/$(1)/logs/$(3).log; \
	  echo "[$(1)] $(3) failed, see build/$(1)/logs/$(3).log"; exit 1; \
	fi
endef

# Key file of a stage: $(1) level, $(2) stage, $(3) inputs
define key_rule
build/$(1)/keys/$(2).key: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); \
	   echo "THREADS=$(THREADS) INSERT_LANES=$(INSERT_LANES) FLOW_HOME=$(FLOW_HOME)$(if $(filter droute,$(2)), DROUTE_END_ITER=$(DROUTE_END_ITER) DROUTE_THREADS=$(DROUTE_THREADS))"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define level_rules
$(1)_SCRIPTS := $(COMMON) flow/$(1).tcl
$(1)_SDC := $(call sdc_file,$(1))
$(1)_BLOCK_LEFS := $(if $(filter chondrite_osi,$(1)),$(SLICE_IMPL_VIEWS)/osi_slice.lef)
$(1)_BLOCK_LIBS := $(if $(filter chondrite_osi,$(1)),$(filter %.lib,$(SLICE_IMPL_VIEW_FILES)))
$(1)_FINAL_LEFS := $(if $(filter chondrite_osi,$(1)),$(SLICE_VIEWS)/osi_slice.lef)
$(1)_FINAL_LIBS := $(if $(filter chondrite_osi,$(1)),$(filter %.lib,$(SLICE_VIEW_FILES)))
$(1)_BLOCK_GDS := $(if $(filter chondrite_osi,$(1)),build/osi_slice/6_final.gds)
$(1)_IMAGE_LAYERS := $(if $(filter chondrite_osi,$(1)),M9,M5$(comma)M6)

$(call key_rule,$(1),synth,$$($(1)_SCRIPTS) flow/synth.tcl $(call design_file,$(1)) $(call rtl_files,$(1)) $$($(1)_BLOCK_LIBS))
build/$(1)/1_synth.v: build/$(1)/keys/synth.key
	$$(call run,$(1),yosys -c flow/synth.tcl,1_synth)
	@test -s $$@

$(call key_rule,$(1),floorplan,$$($(1)_SCRIPTS) $$($(1)_SDC) $$($(1)_BLOCK_LEFS) flow/floorplan.tcl flow/floorplan_$(1).tcl build/$(1)/1_synth.v)
build/$(1)/2_floorplan.odb: build/$(1)/keys/floorplan.key
	$$(call run,$(1),openroad -no_init -exit flow/floorplan.tcl,2_floorplan)
	@test -s $$@

$(call key_rule,$(1),pdn,$$($(1)_SCRIPTS) $$($(1)_SDC) flow/pdn.tcl flow/pdn_$(1).tcl build/$(1)/2_floorplan.odb)
build/$(1)/3_pdn.odb: build/$(1)/keys/pdn.key
	$$(call run,$(1),openroad -no_init -exit flow/pdn.tcl,3_pdn)
	@test -s $$@

$(call key_rule,$(1),place,$$($(1)_SCRIPTS) $$($(1)_SDC) $$($(1)_BLOCK_LIBS) flow/place.tcl flow/scan.tcl flow/fanout_tree.tcl build/$(1)/3_pdn.odb)
build/$(1)/4_place.odb: build/$(1)/keys/place.key
	$$(call run,$(1),openroad -no_init -exit flow/place.tcl,4_place)
	@test -s $$@

$(call key_rule,$(1),cts,$$($(1)_SCRIPTS) $$($(1)_SDC) $$($(1)_BLOCK_LIBS) flow/cts.tcl flow/clock_gate_split.tcl $(if $(filter chondrite_osi,$(1)),flow/clock_trunk.tcl) build/$(1)/4_place.odb)
build/$(1)/5_1_cts.odb: build/$(1)/keys/cts.key
	$$(call run,$(1),openroad -no_init -exit flow/cts.tcl,5_1_cts)
	@test -s $$@

$(call key_rule,$(1),hold,$$($(1)_SCRIPTS) $$($(1)_SDC) $$($(1)_BLOCK_LIBS) flow/hold.tcl build/$(1)/5_1_cts.odb)
build/$(1)/5_cts.odb: build/$(1)/keys/hold.key
	$$(call run,$(1),openroad -no_init -exit flow/hold.tcl,5_2_hold)
	@test -s $$@

$(call key_rule,$(1),groute,$$($(1)_SCRIPTS) $$($(1)_SDC) $$($(1)_BLOCK_LIBS) flow/groute.tcl build/$(1)/5_cts.odb)
build/$(1)/5_groute.odb: build/$(1)/keys/groute.key
	$$(call run,$(1),openroad -no_init -exit flow/groute.tcl,5_groute)
	@test -s $$@

$(call key_rule,$(1),droute,$$($(1)_SCRIPTS) flow/droute.tcl build/$(1)/5_groute.odb)
build/$(1)/5_route.odb: build/$(1)/keys/droute.key
	$$(call run,$(1),openroad -no_init -exit flow/droute.tcl,5_route)
	@test -s $$@

$(call key_rule,$(1),eco,$$($(1)_SCRIPTS) $$($(1)_SDC) $$($(1)_FINAL_LIBS) flow/eco.tcl flow/extraction.tcl $(if $(filter chondrite_osi,$(1)),flow/eco_chondrite_osi.tcl flow/clock_balance.tcl) build/$(1)/5_route.odb)
build/$(1)/5_eco.odb: build/$(1)/keys/eco.key
	$$(call run,$(1),openroad -no_init -exit flow/eco.tcl,5_eco,$(SLICE_VIEWS))
	@test -s $$@

# Setup and hold ECO by threshold voltage on the top's routed database (eco_vt.tcl).
# The slice's ECO leaves its setup in hand (+18.7 ps, runs/18), so its
# finishing stage reads the ECO's database.
$(call key_rule,$(1),vt,$$($(1)_SCRIPTS) $$($(1)_SDC) $$($(1)_FINAL_LIBS) flow/eco_vt.tcl build/$(1)/5_eco.odb)
build/$(1)/5_vt.odb: build/$(1)/keys/vt.key
	$$(call run,$(1),openroad -no_init -exit flow/eco_vt.tcl,5_vt,$(SLICE_VIEWS))
	@test -s $$@

$(1)_FINISH_INPUT := build/$(1)/$(if $(filter chondrite_osi,$(1)),5_vt.odb,5_eco.odb)
$(call key_rule,$(1),finish,$$($(1)_SCRIPTS) $$($(1)_SDC) $$($(1)_FINAL_LIBS) flow/finish.tcl flow/extraction.tcl $$($(1)_FINISH_INPUT))
build/$(1)/6_final.odb: build/$(1)/keys/finish.key
	$$(call run,$(1),FINISH_INPUT=$$($(1)_FINISH_INPUT) openroad -no_init -exit flow/finish.tcl,6_finish,$(SLICE_VIEWS))
	@test -s $$@

$(call key_rule,$(1),gds,flow/gds.py build/$(1)/6_final.odb $$($(1)_BLOCK_GDS))
build/$(1)/6_final.gds: build/$(1)/keys/gds.key
	$$(call run,$(1),klayout -zz -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd def=build/$(1)/6_final.def -rd top=$(1) -rd out=build/$(1)/6_final.gds -rd allow_empty='fake.*' \
	  -rd lefs="$$(abspath $(PLATFORM_LEFS) $$($(1)_FINAL_LEFS))" \
	  -rd gds="$(CELL_GDS) $$($(1)_BLOCK_GDS)" -r flow/gds.py,6_gds)
	@test -s $$@

$(call key_rule,$(1),final_image,flow/layout_image.py build/$(1)/6_final.odb)
build/$(1)/reports/6_final.png: build/$(1)/keys/final_image.key
	$$(call run,$(1),$(PYTHON_EXE) flow/layout_image.py build/$(1)/6_final.def build/$(1)/reports/6_final.png 1000 $$($(1)_IMAGE_LAYERS) $(PLATFORM_LEFS) $$($(1)_FINAL_LEFS),6_final_image)

$(call key_rule,$(1),image,flow/layout_image.py build/$(1)/4_place.odb)
build/$(1)/reports/4_place.png: build/$(1)/keys/image.key
	$$(call run,$(1),$(PYTHON_EXE) flow/layout_image.py build/$(1)/4_place.def build/$(1)/reports/4_place.png 1000 $$($(1)_IMAGE_LAYERS) $(PLATFORM_LEFS) $$($(1)_BLOCK_LEFS),4_place_image)

$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-pdn: build/$(1)/3_pdn.odb
$(1)-place: build/$(1)/4_place.odb build/$(1)/reports/4_place.png
$(1)-cts: build/$(1)/5_cts.odb
$(1)-groute: build/$(1)/5_groute.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-eco: build/$(1)/5_eco.odb
$(1)-vt: build/$(1)/5_vt.odb
$(1)-finish: build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/reports/6_final.png
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-vt $(1)-finish
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Slice views: abstract LEF and one Liberty per corner, each corner from a
# session of its own; $(1) views folder, $(2) slice stage, $(3) checkpoint
define slice_view_rules
$(eval $(call key_rule,osi_slice,views_$(2),$(COMMON) flow/osi_slice.tcl constraints/osi_slice.sdc flow/views.tcl build/osi_slice/$(3)))
$(1)/osi_slice_%.lib: build/osi_slice/keys/views_$(2).key
	$$(call run,osi_slice,VIEW_CORNER=$$* VIEW_STAGE=$(2) VIEW_DIR=$(1) openroad -no_init -exit flow/views.tcl,views_$(2)_$$*)
	@test -s $$@

$(1)/osi_slice.lef: $(1)/osi_slice_ss.lib
	@test -s $$@
endef
$(eval $(call slice_view_rules,$(SLICE_VIEWS),final,6_final.odb))
$(eval $(call slice_view_rules,build/osi_slice/views_cts,cts,5_cts.odb))
$(eval $(call slice_view_rules,build/osi_slice/views_place,place,4_place.odb))

osi_slice-views: $(SLICE_VIEW_FILES)
.PHONY: osi_slice-views

# Top views for the chip, from the final top
TOP_VIEWS := build/chondrite_osi/views
TOP_VIEW_FILES := $(TOP_VIEWS)/chondrite_osi.lef $(foreach c,$(VIEW_CORNERS),$(TOP_VIEWS)/chondrite_osi_$(c).lib)
$(eval $(call key_rule,chondrite_osi,views,$(COMMON) flow/chondrite_osi.tcl constraints/chondrite_osi.sdc flow/views.tcl $(SLICE_VIEW_FILES) build/chondrite_osi/6_final.odb))
$(TOP_VIEWS)/chondrite_osi_%.lib: build/chondrite_osi/keys/views.key
	$(call run,chondrite_osi,VIEW_CORNER=$* VIEW_STAGE=final VIEW_DIR=$(TOP_VIEWS) openroad -no_init -exit flow/views.tcl,views_$*,$(SLICE_VIEWS))
	@test -s $@

$(TOP_VIEWS)/chondrite_osi.lef: $(TOP_VIEWS)/chondrite_osi_ss.lib
	@test -s $@

chondrite_osi-views: $(TOP_VIEW_FILES)
.PHONY: chondrite_osi-views

# The finishing stage writes the final netlist and parasitics. The hand-off
# views, reports and power virus are in mk/handoff.mk.
build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb
	@test -s $@

# Sign-off of both levels from the final layouts, then our own checks.
# A level's verdict is kept in build/signoff/LEVEL.verdict and the run goes
# on to the next, recorded in runs/signoff.csv. The last step prints every
# verdict and fails unless each is SIGNOFF PASS and every own check passes;
# SIGNOFF OPEN is not signed off.
SIGNOFF_FLAGS ?= --record
SIGNOFF_CHECKS ?= check-scan-osi_slice check-scan-chondrite_osi check-reset-osi_slice check-reset-chondrite_osi \
  check-flat check-utilization check-channels check-slvt check-clock-slew check-power-sources ir-maps \
  check-netlist-faults check-phys-faults
define signoff_rule
build/signoff/$(1).verdict: $(1)-handoff FORCE
	@mkdir -p build/signoff
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) > build/signoff/$(1).log 2>&1; \
	  tail -n 1 build/signoff/$(1).log > $$@; cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level))))
build/signoff/chondrite_osi.verdict: build/signoff/osi_slice.verdict

signoff: build/signoff/osi_slice.verdict build/signoff/chondrite_osi.verdict
	$(MAKE) -k $(SIGNOFF_CHECKS) ; status=$$?; \
	cat build/signoff/*.verdict; \
	! grep -qv -e 'SIGNOFF PASS' build/signoff/*.verdict && test $$status -eq 0
.PHONY: signoff

# Stage targets for the level in LEVEL
$(STAGES): %: $(LEVEL)-%
views: $(LEVEL)-views
handoff: $(LEVEL)-handoff
.PHONY: $(STAGES) views handoff

# CI: the slice through global placement, failing on unconstrained
# endpoints, constraints that match nothing, illegal macros and open supplies
$(eval $(call key_rule,osi_slice,ci,$(COMMON) flow/osi_slice.tcl constraints/osi_slice.sdc flow/place.tcl build/osi_slice/3_pdn.odb))
build/osi_slice/3_global.odb: build/osi_slice/keys/ci.key
	$(call run,osi_slice,GLOBAL_ONLY=1 openroad -no_init -exit flow/place.tcl,3_global)
	@test -s $@

ci-place: build/osi_slice/3_global.odb
.PHONY: ci-place

clean:
	rm -rf build/$(LEVEL)/keys build/$(LEVEL)/logs build/$(LEVEL)/reports build/$(LEVEL)/*.odb build/$(LEVEL)/*.v build/$(LEVEL)/*.def
.PHONY: clean

FORCE:
.PHONY: FORCE

# Checks of our own, one file for each group
include $(wildcard mk/*.mk)

# The README's test command: the bench at both levels, the slice through
# placement with the CI checks, the floorplan and scan check, and signoff's
# early run of each level's constraints
CI_OUT := build/ci
# CI stops the slice at placement, so the top is synthesized on the placed
# slice's views, and its early run reads them from their own folder; the
# final views' folder is left alone.
ci:
	$(MAKE) ci-targets IMPL_VIEW_STAGE=place

ci-targets: ci-bench-osi_slice ci-bench-chondrite_osi ci-place ci-floorplan ci-early-osi_slice ci-early-chondrite_osi check-excerpts
.PHONY: ci ci-targets

# Mutants are drawn at the top, whose RTL holds every module of the slice too
ci-bench-osi_slice:
	signoff run signoff/osi_slice.toml --only lock,design,bench --out $(CI_OUT)/osi_slice

ci-bench-chondrite_osi:
	signoff run signoff/chondrite_osi.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/chondrite_osi
.PHONY: ci-bench-osi_slice ci-bench-chondrite_osi

ci-floorplan: build/osi_slice/4_place.odb
	@mkdir -p $(CI_OUT)
	LEVEL=osi_slice BUILD_DIR=build/osi_slice ODB=build/osi_slice/4_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CI_OUT)/floorplan.log 2>&1 || \
	  { grep -E '^(ok|FAIL)' $(CI_OUT)/floorplan.log; exit 1; }
	grep -E '^(ok|FAIL|FLOORPLAN)' $(CI_OUT)/floorplan.log
.PHONY: ci-floorplan

ci-early-osi_slice: build/osi_slice/4_place.odb
	signoff run signoff/osi_slice.toml --early build/osi_slice/4_place.odb --out $(CI_OUT)/early_osi_slice

ci-early-chondrite_osi: build/chondrite_osi/1_synth.v $(SLICE_IMPL_VIEW_FILES)
	signoff run signoff/chondrite_osi.toml --early build/chondrite_osi/1_synth.v -D slice_views=$(SLICE_IMPL_VIEWS) \
	  --out $(CI_OUT)/early_chondrite_osi
.PHONY: ci-early-osi_slice ci-early-chondrite_osi

# Protocol models, outside CI
model:
	$(MAKE) -C model
.PHONY: model
