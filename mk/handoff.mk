# Hand-off to chip integration
#
#   make LEVEL-handoff          build/LEVEL/handoff: GDS, LEF, Liberty at SS, TT and FF,
#                               netlist, SPEF for each corner and the SDC of each mode
#   make LEVEL-reports          build/LEVEL/reports/signoff: setup, hold, slew and
#                               capacitance at each mode and corner, worst paths, IR summary,
#                               and excerpts.txt (committed as runs/reports/LEVEL.txt)
#   make LEVEL-virus            build/LEVEL/virus: the power virus as a VCD of the RTL,
#                               and its toggle rate
#
# HANDOFF_BUILD_LEVEL reads a level's final data (6_final.*, views/) from
# another folder, and HANDOFF_OUT_LEVEL writes its results there, in place of
# build/LEVEL. REPORTS_STAGE=4_place REPORTS_PARASITICS=placement reports on
# a placed database with estimated parasitics.

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= $(THREADS)
REPORTS_STAGE ?= 6_final
REPORTS_PARASITICS ?= spef
VIRUS_THREADS ?= 2

handoff_in = $(or $(HANDOFF_BUILD_$(1)),build/$(1))
handoff_out = $(or $(HANDOFF_OUT_$(1)),build/$(1))
handoff_slice_views = $(call handoff_in,osi_slice)/views

# One session of scripts/handoff_session.tcl; $(1) level, $(2) corner,
# $(3) mode, $(4) database, $(5) parasitics, $(6) log, $(7) outputs as
# environment settings
define handoff_session
	LEVEL=$(1) BUILD_DIR=$(call handoff_out,$(1))/handoff_work THREADS=$(HANDOFF_THREADS) \
	  CORNER=$(2) MODE=$(3) ODB=$(4) $(5) SDC=$(call sdc_file,$(1)) SLICE_VIEWS=$(handoff_slice_views) $(7) \
	  openroad -no_init -exit scripts/handoff_session.tcl < /dev/null > $(6) 2>&1 || \
	  { grep -E '^(Error|\[ERROR)' $(6) | tail -n 5; echo "[$(1)] $(3) at $(2) failed, see $(6)"; exit 1; }
endef

# Views
# The platform has one set of extraction rules, so the flow writes one SPEF,
# and it is handed off under each corner's name. Each mode's SDC is written
# resolved, because the committed one takes its mode from signoff's
# SIGNOFF_MODE and measures its port budgets with signoff's helper.
define handoff_rules
$(1)_HANDOFF := $(call handoff_out,$(1))/handoff
$(1)_HANDOFF_IN := $(call handoff_in,$(1))
$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_HANDOFF)/$(1),.gds .lef .v $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),_$(m).sdc))

$$($(1)_HANDOFF)/$(1).gds: $$($(1)_HANDOFF_IN)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_HANDOFF)/$(1).v: $$($(1)_HANDOFF_IN)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_HANDOFF)/$(1).lef: $$($(1)_HANDOFF_IN)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_HANDOFF)/$(1)_%.lib: $$($(1)_HANDOFF_IN)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_HANDOFF)/$(1)_%.spef: $$($(1)_HANDOFF_IN)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1)_%.sdc: $$($(1)_HANDOFF_IN)/6_final.odb $$($(1)_HANDOFF_IN)/6_final.spef $(call sdc_file,$(1)) \
  scripts/handoff_session.tcl $(if $(filter chondrite_osi,$(1)),$(handoff_slice_views)/osi_slice_ss.lib)
	@mkdir -p $$(@D) $(call handoff_out,$(1))/handoff_work
	@echo "[$(1)] constraints of mode $$* from $$<"
	@$$(call handoff_session,$(1),ss,$$*,$$<,SPEF=$$($(1)_HANDOFF_IN)/6_final.spef,$(call handoff_out,$(1))/handoff_work/sdc_$$*.log,SDC_OUT=$$@)
	@test -s $$@

$(1)-handoff: $$($(1)_HANDOFF_FILES)
	cd $$($(1)_HANDOFF) && sha256sum $$(notdir $$^) > SHA256SUMS
	@ls -l $$($(1)_HANDOFF)
.PHONY: $(1)-handoff
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Reports, one OpenROAD session for each corner and mode. The databases are
# not prerequisites, so that a report never starts a flow run, and a missing
# one fails the target.
reports_odb = $(call handoff_in,$(1))/$(REPORTS_STAGE).odb
reports_parasitics = $(if $(filter placement,$(REPORTS_PARASITICS)),PARASITICS=placement,SPEF=$(call handoff_in,$(1))/$(REPORTS_STAGE).spef)

define reports_rule
$(1)-reports:
	@rm -rf $(call handoff_out,$(1))/reports/signoff
	@mkdir -p $(call handoff_out,$(1))/reports/signoff $(call handoff_out,$(1))/handoff_work
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "[$(1)] reports in $$$$mode at $$$$corner"; \
	  log=$(call handoff_out,$(1))/handoff_work/reports_$$$${mode}_$$$$corner.log; \
	  $(call handoff_session,$(1),$$$$corner,$$$$mode,$(call reports_odb,$(1)),$(call reports_parasitics,$(1)),$$$$log,REPORT_DIR=$(call handoff_out,$(1))/reports/signoff); \
	done; done
	@{ printf '%-14s %-5s %-6s %9s %10s %12s %8s %10s %12s %8s %7s %7s\n' level mode corner endpoints \
	     'setup WNS' 'setup TNS' failing 'hold WNS' 'hold TNS' failing slew cap; \
	   cat $(call handoff_out,$(1))/reports/signoff/*.summary | xargs -L 1 printf '%-14s %-5s %-6s %9d %10.1f %12.1f %8d %10.1f %12.1f %8d %7d %7d\n'; \
	   echo "slacks in ps, from $(call reports_odb,$(1)) ($(REPORTS_PARASITICS) parasitics)"; } \
	  > $(call handoff_out,$(1))/reports/signoff/summary.rpt
	@rm -f $(call handoff_out,$(1))/reports/signoff/*.summary
	@cat $(call handoff_out,$(1))/reports/signoff/summary.rpt
	$(PYTHON) scripts/ir_summary.py $$(IR_RUNS)/$(1) $(call handoff_out,$(1))/reports/signoff/ir.rpt
	$(PYTHON) scripts/report_excerpts.py $(call handoff_out,$(1))/reports/signoff $(1) \
	  $(call handoff_out,$(1))/reports/signoff/excerpts.txt
.PHONY: $(1)-reports
endef
$(foreach level,$(LEVELS),$(eval $(call reports_rule,$(level))))

# Power virus: the run that [power] workload names in signoff/LEVEL.power.toml,
# traced over the window between the markers that the run prints. The
# activity is that of the RTL, not of the final netlist that signoff's power
# check simulates, and the slice's is that of the copy that the check counts
# (dut.g_slice[0].u_slice in the top's bench).
# signoff/LEVEL.power.toml has a rule that starts from the placed database,
# so no input of the run is a prerequisite. A key of their hashes decides
# whether the run is repeated, and a missing input fails it. The toggle rate
# is measured again every time.
VIRUS_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.sv)) design.json designs/osi_slice.json \
  scripts/power_virus.py scripts/power_virus_main.cpp
define virus_rule
$(1)-virus:
	@mkdir -p $(call handoff_out,$(1))/virus
	@out=$(call handoff_out,$(1))/virus; \
	sha256sum $(VIRUS_INPUTS) signoff/$(1).toml signoff/$(1).power.toml signoff/$(1).limits.toml > $$$$out/inputs.key.new && \
	if cmp -s $$$$out/inputs.key.new $$$$out/inputs.key && test -s $$$$out/virus.vcd; then \
	  rm $$$$out/inputs.key.new; echo "[$(1)] power virus up to date"; \
	else \
	  rm -f $$$$out/inputs.key && \
	  $(PYTHON) scripts/power_virus.py --config signoff/$(1).toml --out $$$$out --threads $(VIRUS_THREADS) && \
	  mv $$$$out/inputs.key.new $$$$out/inputs.key; \
	fi
	$(PYTHON) scripts/toggle_rate.py $(call handoff_out,$(1))/virus/virus.vcd $(call handoff_out,$(1))/virus/window.txt \
	  $(call handoff_out,$(1))/virus/toggle_rate.rpt
.PHONY: $(1)-virus
endef
$(foreach level,$(LEVELS),$(eval $(call virus_rule,$(level))))

# The excerpts script on a reports folder of its own making: it must pass on
# the good one and fail on the damaged one, whose worst setup path is missing
EXCERPTS_CASES := build/cases/excerpts
check-excerpts:
	@rm -rf $(EXCERPTS_CASES)
	$(PYTHON) tests/cases/report_excerpts_case.py $(EXCERPTS_CASES)/good good
	$(PYTHON) tests/cases/report_excerpts_case.py $(EXCERPTS_CASES)/bad bad
	$(PYTHON) scripts/report_excerpts.py $(EXCERPTS_CASES)/good case $(EXCERPTS_CASES)/good/excerpts.txt
	@if $(PYTHON) scripts/report_excerpts.py $(EXCERPTS_CASES)/bad case $(EXCERPTS_CASES)/bad/excerpts.txt; then \
	  echo "check-excerpts: FAIL, the damaged reports passed"; exit 1; fi
	@echo "check-excerpts: PASS, the damaged reports failed"
.PHONY: check-excerpts
