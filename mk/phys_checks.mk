# Physical and timing targets that signoff does not measure
#
#   make check-flat             flat timing, insertion delay and skew across the hierarchy
#   make check-utilization      slice utilization and aspect
#   make check-channels         channels between the slices at the top
#   make check-slvt             SLVT share at both levels
#   make check-clock-slew       slew on every clock tree pin, each level, corner and mode
#   make check-phys-faults      each of these fails on a damaged input
#
# They read the final data: build/LEVEL/6_final.odb, its netlist written into
# build/phys_checks/final/LEVEL, and the extracted parasitics/CORNER.spef of the
# level's signoff output folder. PHYS_DATA=placed
# reads checkpoints before routing instead (4_place unless PHYS_SLICE_STAGE
# and PHYS_TOP_STAGE name others, such as 5_cts), with netlists and estimated
# parasitics written from them into build/phys_checks/STAGE. Each check writes its
# report to build/checks, ending in PASS or FAIL.
#
# A flat session times every corner first without clock reconvergence
# pessimism removal, and again with it only where a signed-off slack fails,
# because with it the eight slices can take over 9 GB. FLAT_CRPR=0 leaves it
# out, and PHYS_MEMORY_GB bounds each session.

PHYS_DATA ?= final
PHYS_BUILD := build/phys_checks
PHYS_CHECKS := build/checks
PHYS_THREADS ?= 2
PHYS_CORNERS ?= ss tt ff
PHYS_MODES ?= func shift
FLAT_CRPR ?= 1
PHYS_MEMORY_GB ?= 16

PHYS_SLICE_STAGE ?= 4_place
PHYS_TOP_STAGE ?= 4_place
ifeq ($(PHYS_DATA),placed)
PHYS_SLICE_ODB ?= build/osi_slice/$(PHYS_SLICE_STAGE).odb
PHYS_TOP_ODB ?= build/chondrite_osi/$(PHYS_TOP_STAGE).odb
PHYS_SLICE_OUT ?= $(PHYS_BUILD)/$(PHYS_SLICE_STAGE)/osi_slice
PHYS_TOP_OUT ?= $(PHYS_BUILD)/$(PHYS_TOP_STAGE)/chondrite_osi
else
PHYS_SLICE_ODB ?= build/osi_slice/6_final.odb
PHYS_TOP_ODB ?= build/chondrite_osi/6_final.odb
PHYS_SLICE_OUT ?= $(PHYS_BUILD)/final/osi_slice
PHYS_TOP_OUT ?= $(PHYS_BUILD)/final/chondrite_osi
endif
PHYS_SLICE_LIBS ?= build/osi_slice/views
PHYS_FAULT_SLICE_ODB ?= build/osi_slice/4_place.odb
PHYS_FAULT_TOP_ODB ?= build/chondrite_osi/4_place.odb

# Netlist and estimated parasitics of a level's checkpoint, written again
# when the checkpoint is newer; $(1) level, $(2) checkpoint
define phys_placed
	@if [ ! -s $(PHYS_BUILD)/$(2)/$(1)/layout/final.v ] || \
	    [ build/$(1)/$(2).odb -nt $(PHYS_BUILD)/$(2)/$(1)/layout/final.v ]; then \
	  echo "[$(1)] netlist and estimated parasitics from build/$(1)/$(2).odb"; \
	  mkdir -p $(PHYS_BUILD)/logs; \
	  LEVEL=$(1) BUILD_DIR=$(PHYS_BUILD) THREADS=$(PHYS_THREADS) SLICE_VIEWS=$(PHYS_SLICE_LIBS) \
	    ODB=build/$(1)/$(2).odb OUT=$(PHYS_BUILD)/$(2)/$(1) \
	    openroad -no_init -exit scripts/flat_timing_inputs.tcl < /dev/null \
	    > $(PHYS_BUILD)/logs/$(2)_$(1).log 2>&1 || \
	    { tail -n 20 $(PHYS_BUILD)/logs/$(2)_$(1).log; exit 1; }; \
	fi
endef

# Netlist of a routed level beside its signoff run's extracted parasitics,
# which the run keeps while it empties its layout folder; $(1) level
define phys_final
	@echo "[$(1)] netlist from build/$(1)/6_final.odb"
	@mkdir -p $(PHYS_BUILD)/logs $(PHYS_BUILD)/final/$(1)
	@test -s build/signoff/$(1)/parasitics/SS.spef || \
	  { echo "no parasitics in build/signoff/$(1): run signoff on the level first"; exit 1; }
	@LEVEL=$(1) BUILD_DIR=$(PHYS_BUILD) THREADS=$(PHYS_THREADS) SLICE_VIEWS=$(PHYS_SLICE_LIBS) \
	  ODB=build/$(1)/6_final.odb OUT=$(PHYS_BUILD)/final/$(1) NETLIST_ONLY=1 \
	  openroad -no_init -exit scripts/flat_timing_inputs.tcl < /dev/null \
	  > $(PHYS_BUILD)/logs/final_$(1).log 2>&1 || \
	  { tail -n 20 $(PHYS_BUILD)/logs/final_$(1).log; exit 1; }
	@ln -sfn $(abspath build/signoff/$(1)/parasitics) $(PHYS_BUILD)/final/$(1)/parasitics
endef

# Runs one check session; $(1) report, $(2) log, $(3) command with its
# environment. A session that ends without a verdict fails.
define phys_session
	rm -f $(1); \
	$(3) < /dev/null > $(2) 2>&1; \
	test -s $(1) || printf 'FAIL the session wrote no report, see %s\nFAIL\n' $(2) > $(1); \
	tail -n 1 $(1) | grep -qx 'PASS\|FAIL' || printf 'FAIL the session ended early, see %s\nFAIL\n' $(2) >> $(1)
endef

# Sums up session reports into one; $(1) summary, $(2) session reports
define phys_summary
	@{ for report in $(2); do printf '%-4s %s\n' "$$(tail -n 1 $$report)" $$report; done; \
	   if grep -qx FAIL $(2); then echo FAIL; else echo PASS; fi; } > $(1)
	@cat $(1)
	@tail -n 1 $(1) | grep -qx PASS
endef

phys_flat_env = LEVEL=chondrite_osi BUILD_DIR=$(PHYS_BUILD) FLAT_CRPR=$(FLAT_CRPR)
phys_flat_reports = $(foreach corner,$(PHYS_CORNERS),$(PHYS_CHECKS)/flat_timing_$(corner).rpt)

check-flat:
	@mkdir -p $(PHYS_BUILD)/flat $(PHYS_CHECKS)
	$(if $(filter final,$(PHYS_DATA)),$(call phys_final,osi_slice))
	$(if $(filter final,$(PHYS_DATA)),$(call phys_final,chondrite_osi))
	$(if $(filter placed,$(PHYS_DATA)),$(call phys_placed,osi_slice,$(PHYS_SLICE_STAGE)))
	$(if $(filter placed,$(PHYS_DATA)),$(call phys_placed,chondrite_osi,$(PHYS_TOP_STAGE)))
	@ulimit -v $$(( $(PHYS_MEMORY_GB) * 1048576 )); \
	for corner in $(PHYS_CORNERS); do \
	  echo "[chondrite_osi] flat timing at $$corner"; \
	  $(call phys_session,$(PHYS_CHECKS)/flat_timing_$$corner.rpt,$(PHYS_BUILD)/flat/$$corner.log, \
	    $(phys_flat_env) CORNER=$$corner TOP_OUT=$(PHYS_TOP_OUT) SLICE_OUT=$(PHYS_SLICE_OUT) \
	    SDC=constraints/chondrite_osi.sdc REPORT=$(PHYS_CHECKS)/flat_timing_$$corner.rpt \
	    PATHS=$(PHYS_BUILD)/flat/paths_$$corner.rpt \
	    sta -no_init -no_splash -threads $(PHYS_THREADS) -exit scripts/flat_timing.tcl); \
	  grep -E '^(ok|FAIL|note|run)' $(PHYS_CHECKS)/flat_timing_$$corner.rpt; \
	done
	$(call phys_summary,$(PHYS_CHECKS)/flat_timing.rpt,$(phys_flat_reports))

check-utilization:
	@mkdir -p $(PHYS_CHECKS) $(PHYS_BUILD)/logs
	@$(call phys_session,$(PHYS_CHECKS)/utilization.rpt,$(PHYS_BUILD)/logs/utilization.log, \
	  LEVEL=osi_slice BUILD_DIR=$(PHYS_BUILD) ODB=$(PHYS_SLICE_ODB) REPORT=$(PHYS_CHECKS)/utilization.rpt \
	  openroad -no_init -exit scripts/check_utilization.tcl)
	@cat $(PHYS_CHECKS)/utilization.rpt
	@tail -n 1 $(PHYS_CHECKS)/utilization.rpt | grep -qx PASS

check-channels:
	@mkdir -p $(PHYS_CHECKS) $(PHYS_BUILD)/logs
	@$(call phys_session,$(PHYS_CHECKS)/channels.rpt,$(PHYS_BUILD)/logs/channels.log, \
	  LEVEL=chondrite_osi BUILD_DIR=$(PHYS_BUILD) SLICE_VIEWS=$(PHYS_SLICE_LIBS) ODB=$(PHYS_TOP_ODB) \
	  REPORT=$(PHYS_CHECKS)/channels.rpt openroad -no_init -exit scripts/check_channels.tcl)
	@cat $(PHYS_CHECKS)/channels.rpt
	@tail -n 1 $(PHYS_CHECKS)/channels.rpt | grep -qx PASS

check-slvt:
	@mkdir -p $(PHYS_CHECKS) $(PHYS_BUILD)/logs
	@$(call phys_session,$(PHYS_CHECKS)/slvt_osi_slice.rpt,$(PHYS_BUILD)/logs/slvt_osi_slice.log, \
	  ODB=$(PHYS_SLICE_ODB) REPORT=$(PHYS_CHECKS)/slvt_osi_slice.rpt openroad -no_init -exit scripts/check_slvt.tcl)
	@$(call phys_session,$(PHYS_CHECKS)/slvt_chondrite_osi.rpt,$(PHYS_BUILD)/logs/slvt_chondrite_osi.log, \
	  ODB=$(PHYS_TOP_ODB) REPORT=$(PHYS_CHECKS)/slvt_chondrite_osi.rpt openroad -no_init -exit scripts/check_slvt.tcl)
	@cat $(PHYS_CHECKS)/slvt_osi_slice.rpt $(PHYS_CHECKS)/slvt_chondrite_osi.rpt | grep -vx 'PASS\|FAIL'
	$(call phys_summary,$(PHYS_CHECKS)/slvt.rpt,$(PHYS_CHECKS)/slvt_osi_slice.rpt $(PHYS_CHECKS)/slvt_chondrite_osi.rpt)

phys_slew_reports = $(foreach level,osi_slice chondrite_osi,$(foreach corner,$(PHYS_CORNERS),\
  $(foreach mode,$(PHYS_MODES),$(PHYS_BUILD)/clock_slew/$(level)_$(corner)_$(mode).rpt)))

check-clock-slew:
	@mkdir -p $(PHYS_BUILD)/clock_slew $(PHYS_CHECKS)
	$(if $(filter final,$(PHYS_DATA)),$(call phys_final,osi_slice))
	$(if $(filter final,$(PHYS_DATA)),$(call phys_final,chondrite_osi))
	$(if $(filter placed,$(PHYS_DATA)),$(call phys_placed,osi_slice,$(PHYS_SLICE_STAGE)))
	$(if $(filter placed,$(PHYS_DATA)),$(call phys_placed,chondrite_osi,$(PHYS_TOP_STAGE)))
	@for level in osi_slice chondrite_osi; do \
	  out=$$([ $$level = osi_slice ] && echo $(PHYS_SLICE_OUT) || echo $(PHYS_TOP_OUT)); \
	  for corner in $(PHYS_CORNERS); do for mode in $(PHYS_MODES); do \
	    name=$(PHYS_BUILD)/clock_slew/$${level}_$${corner}_$$mode; \
	    echo "[$$level] clock slew at $$corner in $$mode"; \
	    $(call phys_session,$$name.rpt,$$name.log, \
	      LEVEL=$$level BUILD_DIR=$(PHYS_BUILD) CORNER=$$corner MODE=$$mode OUT=$$out \
	      SDC=constraints/$$level.sdc SLICE_LIBS=$(PHYS_SLICE_LIBS) REPORT=$$name.rpt \
	      sta -no_init -no_splash -threads $(PHYS_THREADS) -exit scripts/check_clock_slew.tcl); \
	    grep -vx 'PASS\|FAIL' $$name.rpt | grep -v '^Clock slew\|^inputs'; \
	  done; done; \
	done
	$(call phys_summary,$(PHYS_CHECKS)/clock_slew.rpt,$(phys_slew_reports))

# Damaged inputs, each of which its check must fail; the flat timing and clock
# slew cases also have a good twin that must pass
phys_cases := $(PHYS_BUILD)/cases

# Expects a check's report to end in $(2) and, for a failure, to hold a line
# that starts with $(3); $(1) report
define phys_expect
	@if tail -n 1 $(1) | grep -qx $(2) && { [ -z "$(3)" ] || grep -q '^$(3)' $(1); }; then \
	  printf 'ok   %-44s %s\n' $(1) "$(if $(3),$$(grep -m 1 '^$(3)' $(1)),$(2) as expected)"; \
	else \
	  printf 'FAIL %-44s %s\n' $(1) "ended in $$(tail -n 1 $(1)), expected $(2) $(3)"; \
	fi >> $(phys_cases)/faults.txt
endef

check-phys-faults:
	@mkdir -p $(phys_cases) $(PHYS_CHECKS)
	@rm -f $(phys_cases)/faults.txt
	@for case in good bad; do \
	  rm -rf $(phys_cases)/flat_$$case; \
	  $(PYTHON) tests/cases/flat_timing_case.py $(phys_cases)/flat_$$case $$case; \
	  $(call phys_session,$(phys_cases)/flat_$$case.rpt,$(phys_cases)/flat_$$case.log, \
	    $(phys_flat_env) CORNER=ss TOP_OUT=$(phys_cases)/flat_$$case/chondrite_osi \
	    SLICE_OUT=$(phys_cases)/flat_$$case/osi_slice SDC=tests/cases/flat_timing_case.sdc \
	    REPORT=$(phys_cases)/flat_$$case.rpt PATHS=$(phys_cases)/flat_$${case}_paths.rpt \
	    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl); \
	done
	$(call phys_expect,$(phys_cases)/flat_good.rpt,PASS,)
	$(call phys_expect,$(phys_cases)/flat_bad.rpt,FAIL,FAIL core_clk insertion delay)
	$(call phys_expect,$(phys_cases)/flat_bad.rpt,FAIL,FAIL core_clk skew)
	@for limit in 150 30; do \
	  $(call phys_session,$(phys_cases)/clock_slew_$$limit.rpt,$(phys_cases)/clock_slew_$$limit.log, \
	    CASE_CLOCK_SLEW_PS=$$limit LEVEL=osi_slice BUILD_DIR=$(PHYS_BUILD) CORNER=tt MODE=func \
	    OUT=$(phys_cases)/flat_good/osi_slice SDC=tests/cases/clock_slew_case.sdc \
	    SLICE_LIBS=$(PHYS_SLICE_LIBS) REPORT=$(phys_cases)/clock_slew_$$limit.rpt \
	    sta -no_init -no_splash -threads 1 -exit scripts/check_clock_slew.tcl); \
	done
	$(call phys_expect,$(phys_cases)/clock_slew_150.rpt,PASS,)
	$(call phys_expect,$(phys_cases)/clock_slew_30.rpt,FAIL,FAIL clock slew)
	@for fault in sparse wide; do \
	  FAULT=$$fault ODB=$(PHYS_FAULT_SLICE_ODB) BAD_ODB=$(phys_cases)/slice_$$fault.odb \
	    openroad -no_init -exit tests/cases/outline_faults.tcl < /dev/null > $(phys_cases)/slice_$$fault.log 2>&1; \
	  $(call phys_session,$(phys_cases)/utilization_$$fault.rpt,$(phys_cases)/utilization_$$fault.log, \
	    LEVEL=osi_slice BUILD_DIR=$(PHYS_BUILD) ODB=$(phys_cases)/slice_$$fault.odb \
	    REPORT=$(phys_cases)/utilization_$$fault.rpt openroad -no_init -exit scripts/check_utilization.tcl); \
	done
	$(call phys_expect,$(phys_cases)/utilization_sparse.rpt,FAIL,FAIL utilization)
	$(call phys_expect,$(phys_cases)/utilization_wide.rpt,FAIL,FAIL aspect)
	@ODB=$(PHYS_FAULT_TOP_ODB) BAD_ODB=$(phys_cases)/top_channel.odb \
	  openroad -no_init -exit tests/cases/channel_fault.tcl < /dev/null > $(phys_cases)/top_channel.log 2>&1; \
	$(call phys_session,$(phys_cases)/channels.rpt,$(phys_cases)/channels.log, \
	  LEVEL=chondrite_osi BUILD_DIR=$(PHYS_BUILD) SLICE_VIEWS=$(PHYS_SLICE_LIBS) ODB=$(phys_cases)/top_channel.odb \
	  REPORT=$(phys_cases)/channels.rpt openroad -no_init -exit scripts/check_channels.tcl)
	$(call phys_expect,$(phys_cases)/channels.rpt,FAIL,FAIL channel between)
	@ODB=$(PHYS_FAULT_SLICE_ODB) BAD_ODB=$(phys_cases)/slice_slvt.odb \
	  openroad -no_init -exit tests/cases/slvt_fault.tcl < /dev/null > $(phys_cases)/slice_slvt.log 2>&1; \
	$(call phys_session,$(phys_cases)/slvt.rpt,$(phys_cases)/slvt.log, \
	  ODB=$(phys_cases)/slice_slvt.odb REPORT=$(phys_cases)/slvt.rpt openroad -no_init -exit scripts/check_slvt.tcl)
	$(call phys_expect,$(phys_cases)/slvt.rpt,FAIL,FAIL SLVT share)
	@{ cat $(phys_cases)/faults.txt; if grep -q '^FAIL' $(phys_cases)/faults.txt; then echo FAIL; else echo PASS; fi; } \
	  > $(PHYS_CHECKS)/phys_faults.rpt
	@cat $(PHYS_CHECKS)/phys_faults.rpt
	@tail -n 1 $(PHYS_CHECKS)/phys_faults.rpt | grep -qx PASS

.PHONY: check-flat check-utilization check-channels check-slvt check-clock-slew check-phys-faults
