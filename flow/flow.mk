THREADS ?= 4
LOCK_ENTRIES ?= 32
CLK_PERIOD_PS ?= 1111
STAGE_TIMEOUT ?= 3h

BANK := build/ctx_bank
TOP := build/ctx_cache
FLOW_SCRIPTS := flow/scripts
BANK_RTL := $(strip $(file < flow/ctx_bank/rtl.f))
TOP_RTL := $(strip $(file < flow/ctx_cache/rtl.f))
BANK_VIEWS := $(BANK)/views/ctx_bank.lef $(BANK)/views/ctx_bank_SS.lib $(BANK)/views/ctx_bank_TT.lib $(BANK)/views/ctx_bank_FF.lib

LEVEL_DIRS := $(BANK)/logs $(BANK)/reports $(TOP)/logs $(TOP)/reports
OPENROAD_RUN = timeout $(STAGE_TIMEOUT) openroad -exit -no_init -threads $(THREADS)

.PHONY: bank-synth bank-floorplan bank-pdn bank-gpl bank-place bank-abstract bank-check-floorplan
.PHONY: top-synth top-floorplan top-pdn top-gpl top-place
.PHONY: bank-cts bank-grt bank-route bank-eco bank-final top-cts top-grt top-route top-eco top-fix-repair top-fix top-fix2-repair top-fix2 top-final top-abstract

# STAGE RUNNER
# $(call stage,OUTPUT,INPUTS,SETTINGS,COMMAND) runs COMMAND unless OUTPUT exists and OUTPUT.sha256 holds the
# digest of the inputs' content and the settings. Dates play no part.
define stage
	@set -e -o pipefail; \
	digest=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$digest" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(1) $(1).sha256; \
	    mkdir -p $(dir $(1)) $(LEVEL_DIRS); \
	    ( $(4) ); \
	    test -f $(1); \
	    echo "$$digest" > $(1).sha256; \
	fi
endef

# What every Tcl stage reads: $(call stage_env,LEVEL,INPUT,OUTPUT)
stage_env = FLOW_LEVEL=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_REPORTS=$(dir $(3))reports CLK_PERIOD_PS=$(CLK_PERIOD_PS)

# SYNTHESIS
# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_RUN = timeout $(STAGE_TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  NUM_CORES=$(THREADS) CLK_PERIOD_PS=$(CLK_PERIOD_PS) "DONT_USE_CELLS=$(ORFS_DONT_USE)"

# The netlist's source attributes name the checkout's path and the RTL's line numbers. They are dropped, so that a
# change to comments or assertions, or another checkout, leaves the netlist and every later stage as they were.
STRIP_SOURCE_LINES = sed -i '/^ *(\* src = "[^"]*" \*)$$/d'

BANK_ORFS = $(CURDIR)/$(BANK)/orfs
BANK_ORFS_RESULTS = $(BANK_ORFS)/results/asap7/ctx_bank/base
BANK_SYNTH_INPUTS = $(BANK_RTL) flow/ctx_bank/rtl.f flow/ctx_bank/config.mk constraints/ctx_bank_func.sdc \
  $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/report.tcl
BANK_SYNTH = rm -rf $(BANK_ORFS) && \
  $(ORFS_RUN) DESIGN_CONFIG=$(CURDIR)/flow/ctx_bank/config.mk WORK_HOME=$(BANK_ORFS) LOCK_ENTRIES=$(LOCK_ENTRIES) synth \
    2>&1 | tee $(BANK)/logs/1_synth.log && \
  cp $(BANK_ORFS_RESULTS)/1_synth.odb $(BANK)/1_synth.odb && \
  cp $(BANK_ORFS)/reports/asap7/ctx_bank/base/synth_stat.txt $(BANK)/reports/1_synth_stat.txt && \
  cp $(BANK_ORFS_RESULTS)/1_2_yosys.v $(BANK)/1_synth.v && \
  $(STRIP_SOURCE_LINES) $(BANK)/1_synth.v && \
  $(call stage_env,ctx_bank,$(BANK)/1_synth.v,$(BANK)/1_synth.v) FLOW_STAGE=1_synth \
    $(OPENROAD_RUN) $(FLOW_SCRIPTS)/report.tcl 2>&1 | tee $(BANK)/logs/1_synth_report.log

bank-synth:
	$(call stage,$(BANK)/1_synth.v,$(BANK_SYNTH_INPUTS),LOCK_ENTRIES=$(LOCK_ENTRIES) CLK_PERIOD_PS=$(CLK_PERIOD_PS),$(BANK_SYNTH))

# ctx_bank is a black box in synthesis, so the top's synthesis does not wait for the partition. Its report, which
# the partition's views time, is a stage of its own ahead of the floorplan.
TOP_ORFS = $(CURDIR)/$(TOP)/orfs
TOP_ORFS_RESULTS = $(TOP_ORFS)/results/asap7/ctx_cache/base
TOP_SYNTH_INPUTS = $(TOP_RTL) flow/ctx_cache/rtl.f flow/ctx_cache/config.mk flow/ctx_cache/synth_canonicalize.tcl \
  constraints/ctx_cache_func.sdc
TOP_SYNTH = rm -rf $(TOP_ORFS) && \
  $(ORFS_RUN) DESIGN_CONFIG=$(CURDIR)/flow/ctx_cache/config.mk WORK_HOME=$(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v \
    2>&1 | tee $(TOP)/logs/1_synth.log && \
  cp $(TOP_ORFS)/reports/asap7/ctx_cache/base/synth_stat.txt $(TOP)/reports/1_synth_stat.txt && \
  cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP)/1_synth.v && \
  $(STRIP_SOURCE_LINES) $(TOP)/1_synth.v
TOP_SYNTH_REPORT = $(call stage_env,ctx_cache,$(TOP)/1_synth.v,$(TOP)/1_synth.v) FLOW_STAGE=1_synth \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/report.tcl 2>&1 | tee $(TOP)/logs/1_synth_report.log

top-synth:
	$(call stage,$(TOP)/1_synth.v,$(TOP_SYNTH_INPUTS),CLK_PERIOD_PS=$(CLK_PERIOD_PS),$(TOP_SYNTH))

.PHONY: top-synth-report
top-synth-report: top-synth bank-abstract
	$(call stage,$(TOP)/logs/1_synth_report.log,$(TOP)/1_synth.v $(BANK_VIEWS) $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/report.tcl \
	  constraints/ctx_cache_func.sdc,CLK_PERIOD_PS=$(CLK_PERIOD_PS),$(TOP_SYNTH_REPORT))

# FLOORPLAN AND POWER GRID
# stage.tcl loads the design, sources the level's script named by FLOW_SCRIPT and writes FLOW_OUTPUT.
BANK_UTILIZATION ?= 53
FLOORPLAN_SCRIPTS = $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/stage.tcl $(wildcard $(FLOW_SCRIPTS)/floorplan_*.tcl)
PDN_SCRIPTS = $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/stage.tcl $(wildcard $(FLOW_SCRIPTS)/pdn_*.tcl)

BANK_FLOORPLAN = $(call stage_env,ctx_bank,$(BANK)/1_synth.v,$(BANK)/2_1_floorplan.odb) \
  FLOW_SCRIPT=floorplan_bank.tcl UTILIZATION=$(BANK_UTILIZATION) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/stage.tcl 2>&1 | tee $(BANK)/logs/2_1_floorplan.log

bank-floorplan: bank-synth
	$(call stage,$(BANK)/2_1_floorplan.odb,$(BANK)/1_synth.v $(FLOORPLAN_SCRIPTS) constraints/ctx_bank_func.sdc,\
	  UTILIZATION=$(BANK_UTILIZATION),$(BANK_FLOORPLAN))

BANK_PDN = $(call stage_env,ctx_bank,$(BANK)/2_1_floorplan.odb,$(BANK)/2_2_pdn.odb) \
  FLOW_SCRIPT=pdn_bank.tcl $(OPENROAD_RUN) $(FLOW_SCRIPTS)/stage.tcl 2>&1 | tee $(BANK)/logs/2_2_pdn.log

bank-pdn: bank-floorplan
	$(call stage,$(BANK)/2_2_pdn.odb,$(BANK)/2_1_floorplan.odb $(PDN_SCRIPTS) constraints/ctx_bank_func.sdc,,$(BANK_PDN))

TOP_FLOORPLAN = $(call stage_env,ctx_cache,$(TOP)/1_synth.v,$(TOP)/2_1_floorplan.odb) \
  FLOW_SCRIPT=floorplan_top.tcl $(OPENROAD_RUN) $(FLOW_SCRIPTS)/stage.tcl 2>&1 | tee $(TOP)/logs/2_1_floorplan.log

top-floorplan: top-synth-report bank-abstract
	$(call stage,$(TOP)/2_1_floorplan.odb,$(TOP)/1_synth.v $(BANK_VIEWS) $(FLOORPLAN_SCRIPTS) constraints/ctx_cache_func.sdc,,$(TOP_FLOORPLAN))

TOP_PDN = $(call stage_env,ctx_cache,$(TOP)/2_1_floorplan.odb,$(TOP)/2_2_pdn.odb) \
  FLOW_SCRIPT=pdn_top.tcl $(OPENROAD_RUN) $(FLOW_SCRIPTS)/stage.tcl 2>&1 | tee $(TOP)/logs/2_2_pdn.log

top-pdn: top-floorplan
	$(call stage,$(TOP)/2_2_pdn.odb,$(TOP)/2_1_floorplan.odb $(BANK_VIEWS) $(PDN_SCRIPTS) constraints/ctx_cache_func.sdc,,$(TOP_PDN))

bank-check-floorplan: bank-gpl
	$(PYTHON_EXE) scripts/check_floorplan.py ctx_bank $(BANK)/3_3_gpl.odb

# PLACEMENT
# The gpl targets stop after global placement, scan stitching and port buffers. The place targets run the
# whole script.
PLACE_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,setup.tcl place.tcl report.tcl scan_swap.tcl scan_stitch.tcl)
TOP_PLACE_SCRIPTS = $(PLACE_SCRIPTS) $(FLOW_SCRIPTS)/place_ports_top.tcl

BANK_GPL = $(call stage_env,ctx_bank,$(BANK)/2_2_pdn.odb,$(BANK)/3_3_gpl.odb) PLACE_UNTIL=gpl \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/place.tcl 2>&1 | tee $(BANK)/logs/3_3_gpl.log
BANK_PLACE = $(call stage_env,ctx_bank,$(BANK)/2_2_pdn.odb,$(BANK)/3_place.odb) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/place.tcl 2>&1 | tee $(BANK)/logs/3_place.log

bank-gpl: bank-pdn
	$(call stage,$(BANK)/3_3_gpl.odb,$(BANK)/2_2_pdn.odb $(PLACE_SCRIPTS) constraints/ctx_bank_func.sdc,,$(BANK_GPL))

bank-place: bank-pdn
	$(call stage,$(BANK)/3_place.odb,$(BANK)/2_2_pdn.odb $(PLACE_SCRIPTS) constraints/ctx_bank_func.sdc,,$(BANK_PLACE))

TOP_GPL = $(call stage_env,ctx_cache,$(TOP)/2_2_pdn.odb,$(TOP)/3_3_gpl.odb) PLACE_UNTIL=gpl \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/place.tcl 2>&1 | tee $(TOP)/logs/3_3_gpl.log
TOP_PLACE = $(call stage_env,ctx_cache,$(TOP)/2_2_pdn.odb,$(TOP)/3_place.odb) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log

top-gpl: top-pdn
	$(call stage,$(TOP)/3_3_gpl.odb,$(TOP)/2_2_pdn.odb $(BANK_VIEWS) $(TOP_PLACE_SCRIPTS) constraints/ctx_cache_func.sdc,,$(TOP_GPL))

top-place: top-pdn
	$(call stage,$(TOP)/3_place.odb,$(TOP)/2_2_pdn.odb $(BANK_VIEWS) $(TOP_PLACE_SCRIPTS) constraints/ctx_cache_func.sdc,,$(TOP_PLACE))

# PARTITION ABSTRACT
# One session a corner, since with several corners loaded every view gets the slow clock-to-output.
# They come from the routed partition. An earlier database can stand in for a trial of the top, with
# BANK_ABSTRACT_FROM and BANK_ABSTRACT_STAGE set on the command line.
BANK_ABSTRACT_FROM ?= $(BANK)/6_final.odb
BANK_ABSTRACT_STAGE ?= bank-final
BANK_ABSTRACT_SPEF = $(if $(filter %6_final.odb,$(BANK_ABSTRACT_FROM)),FLOW_SPEF=$(BANK)/6_final.spef)
BANK_ABSTRACT = rm -f $(BANK_VIEWS) && \
  for corner in SS TT FF; do \
    $(call stage_env,ctx_bank,$(BANK_ABSTRACT_FROM),$(BANK)/views/ctx_bank.lef) FLOW_CORNERS=$$corner $(BANK_ABSTRACT_SPEF) \
      $(OPENROAD_RUN) $(FLOW_SCRIPTS)/abstract.tcl 2>&1 | tee $(BANK)/logs/abstract_$$corner.log; \
  done && \
  ls $(BANK_VIEWS)

bank-abstract: $(BANK_ABSTRACT_STAGE)
	$(call stage,$(BANK)/views/ctx_bank.lef,$(BANK_ABSTRACT_FROM) $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/abstract.tcl \
	  constraints/ctx_bank_func.sdc,CLK_PERIOD_PS=$(CLK_PERIOD_PS),$(BANK_ABSTRACT))

# CLOCK TREE, ROUTING AND FINAL LAYOUT
# The grt target stops, without its database, when global routing overflows or misses setup.
POST_PLACE_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,setup.tcl report.tcl clock_report.tcl)

BANK_CTS = $(call stage_env,ctx_bank,$(BANK)/3_place.odb,$(BANK)/4_cts.odb) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/cts_bank.tcl 2>&1 | tee $(BANK)/logs/4_cts.log
BANK_GRT = $(call stage_env,ctx_bank,$(BANK)/4_cts.odb,$(BANK)/5_1_grt.odb) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/global_route.tcl 2>&1 | tee $(BANK)/logs/5_1_grt.log
BANK_ROUTE = $(call stage_env,ctx_bank,$(BANK)/5_1_grt.odb,$(BANK)/5_route.odb) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/route.tcl 2>&1 | tee $(BANK)/logs/5_route.log
BANK_ECO = $(call stage_env,ctx_bank,$(BANK)/5_route.odb,$(BANK)/5_3_eco.odb) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco.tcl 2>&1 | tee $(BANK)/logs/5_3_eco.log
BANK_FINAL = $(call stage_env,ctx_bank,$(BANK)/5_3_eco.odb,$(BANK)/6_final.odb) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/final.tcl 2>&1 | tee $(BANK)/logs/6_final.log && \
  GDS_ALLOW_EMPTY='fake.*' timeout $(STAGE_TIMEOUT) klayout -zz -rd design_name=ctx_bank -rd in_def=$(BANK)/6_final.def \
    -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
    -rd seal_file="" -rd out_file=$(BANK)/6_final.gds -rd tech_file=$(BANK)/6_final.lyt -rd layer_map="" \
    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BANK)/logs/6_gds.log && \
  test -s $(BANK)/6_final.gds

bank-cts: bank-place
	$(call stage,$(BANK)/4_cts.odb,$(BANK)/3_place.odb $(POST_PLACE_SCRIPTS) $(FLOW_SCRIPTS)/cts_bank.tcl constraints/ctx_bank_func.sdc,,$(BANK_CTS))

bank-grt: bank-cts
	$(call stage,$(BANK)/5_1_grt.odb,$(BANK)/4_cts.odb $(POST_PLACE_SCRIPTS) $(FLOW_SCRIPTS)/global_route.tcl constraints/ctx_bank_func.sdc,,$(BANK_GRT))

bank-route: bank-grt
	$(call stage,$(BANK)/5_route.odb,$(BANK)/5_1_grt.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/route.tcl constraints/ctx_bank_func.sdc,,$(BANK_ROUTE))

# The last timing misses are repaired on the routed database, with extracted parasitics, and the partition is
# then routed again from fresh guides (eco.tcl). The final stage takes the repaired database.
bank-eco: bank-route
	$(call stage,$(BANK)/5_3_eco.odb,$(BANK)/5_route.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/eco.tcl constraints/ctx_bank_func.sdc,,$(BANK_ECO))

bank-final: bank-eco
	$(call stage,$(BANK)/6_final.odb,$(BANK)/5_3_eco.odb $(POST_PLACE_SCRIPTS) $(FLOW_SCRIPTS)/final.tcl constraints/ctx_bank_func.sdc,,$(BANK_FINAL))

TOP_CTS = $(call stage_env,ctx_cache,$(TOP)/3_place.odb,$(TOP)/4_cts.odb) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/cts_top.tcl 2>&1 | tee $(TOP)/logs/4_cts.log
TOP_GRT = $(call stage_env,ctx_cache,$(TOP)/4_cts.odb,$(TOP)/5_1_grt.odb) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/global_route_top.tcl 2>&1 | tee $(TOP)/logs/5_1_grt.log && \
  $(call stage_env,ctx_cache,$(TOP)/5_1_grt.odb,$(TOP)/5_1_grt.odb) FLOW_SCRIPT=spine_usage.tcl \
    $(OPENROAD_RUN) $(FLOW_SCRIPTS)/report_stage.tcl 2>&1 | tee $(TOP)/logs/5_1_grt_spine.log
# The top's detailed routing took 2 h 53 min in top_route_01 and ran past 3 h in top_route_02 (47,421 violations
# after the first pass), so its route and ECO stages, which each route the whole top, get 6 h.
TOP_ROUTE_TIMEOUT ?= 6h
TOP_ROUTE_RUN = timeout $(TOP_ROUTE_TIMEOUT) openroad -exit -no_init -threads $(THREADS)
TOP_ROUTE = $(call stage_env,ctx_cache,$(TOP)/5_1_grt.odb,$(TOP)/5_route.odb) \
  $(TOP_ROUTE_RUN) $(FLOW_SCRIPTS)/route.tcl 2>&1 | tee $(TOP)/logs/5_route.log
TOP_ROUTE_EXTRACT = $(call stage_env,ctx_cache,$(TOP)/5_route.odb,$(TOP)/5_route.spef) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/extract.tcl 2>&1 | tee $(TOP)/logs/5_route_extract.log
TOP_ECO_REPAIR = $(call stage_env,ctx_cache,$(TOP)/5_route.odb,$(TOP)/5_3_eco.odb) FLOW_SPEF=$(TOP)/5_route.spef \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco_top.tcl 2>&1 | tee $(TOP)/logs/5_3_eco.log
TOP_ECO = $(call stage_env,ctx_cache,$(TOP)/5_3_eco_unrouted.odb,$(TOP)/5_3_eco.odb) \
  $(TOP_ROUTE_RUN) $(FLOW_SCRIPTS)/eco_route.tcl 2>&1 | tee $(TOP)/logs/5_3_eco_route.log
TOP_FIX_REPAIR = $(call stage_env,ctx_cache,$(TOP)/5_3_eco.odb,$(TOP)/5_3_eco.spef) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/extract.tcl 2>&1 | tee $(TOP)/logs/5_3_eco_extract.log && \
  $(call stage_env,ctx_cache,$(TOP)/5_3_eco.odb,$(TOP)/5_4_fix.odb) FLOW_SPEF=$(TOP)/5_3_eco.spef \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco_fix_top.tcl 2>&1 | tee $(TOP)/logs/5_4_fix.log
TOP_FIX = $(call stage_env,ctx_cache,$(TOP)/5_4_fix_unrouted.odb,$(TOP)/5_4_fix.odb) \
  $(TOP_ROUTE_RUN) $(FLOW_SCRIPTS)/eco_fix_route.tcl 2>&1 | tee $(TOP)/logs/5_4_fix_route.log
TOP_FIX2_REPAIR = $(call stage_env,ctx_cache,$(TOP)/5_4_fix.odb,$(TOP)/5_4_fix.spef) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/extract.tcl 2>&1 | tee $(TOP)/logs/5_4_fix_extract.log && \
  $(call stage_env,ctx_cache,$(TOP)/5_4_fix.odb,$(TOP)/5_5_fix2.odb) FLOW_SPEF=$(TOP)/5_4_fix.spef \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/eco_fix2_top.tcl 2>&1 | tee $(TOP)/logs/5_5_fix2.log
TOP_FIX2 = $(call stage_env,ctx_cache,$(TOP)/5_5_fix2_unrouted.odb,$(TOP)/5_5_fix2.odb) \
  $(TOP_ROUTE_RUN) $(FLOW_SCRIPTS)/eco_fix2_route.tcl 2>&1 | tee $(TOP)/logs/5_5_fix2_route.log
TOP_FINAL = $(call stage_env,ctx_cache,$(TOP)/5_5_fix2.odb,$(TOP)/6_final.odb) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/final.tcl 2>&1 | tee $(TOP)/logs/6_final.log && \
  GDS_ALLOW_EMPTY='fake.*' timeout $(STAGE_TIMEOUT) klayout -zz -rd design_name=ctx_cache -rd in_def=$(TOP)/6_final.def \
    -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BANK)/6_final.gds" \
    -rd seal_file="" -rd out_file=$(TOP)/6_final.gds -rd tech_file=$(TOP)/6_final.lyt -rd layer_map="" \
    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/6_gds.log && \
  test -s $(TOP)/6_final.gds

top-cts: top-place
	$(call stage,$(TOP)/4_cts.odb,$(TOP)/3_place.odb $(BANK_VIEWS) $(POST_PLACE_SCRIPTS) $(FLOW_SCRIPTS)/cts_top.tcl $(FLOW_SCRIPTS)/scan_order.tcl constraints/ctx_cache_func.sdc,,$(TOP_CTS))

top-grt: top-cts
	$(call stage,$(TOP)/5_1_grt.odb,$(TOP)/4_cts.odb $(BANK_VIEWS) $(POST_PLACE_SCRIPTS) $(FLOW_SCRIPTS)/global_route_top.tcl $(FLOW_SCRIPTS)/spine_usage.tcl $(FLOW_SCRIPTS)/report_stage.tcl constraints/ctx_cache_func.sdc,,$(TOP_GRT))

top-route: top-grt
	$(call stage,$(TOP)/5_route.odb,$(TOP)/5_1_grt.odb $(BANK_VIEWS) $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/route.tcl constraints/ctx_cache_func.sdc,,$(TOP_ROUTE))

# The routed top's own reports on its extraction, read ahead of the ECO: worst paths and the summary as at the
# other stages (reports/5_route.*).
.PHONY: top-route-report
top-route-report: top-route-extract
	$(call stage_env,ctx_cache,$(TOP)/5_route.odb,$(TOP)/5_route.odb) FLOW_STAGE=5_route FLOW_SPEF=$(TOP)/5_route.spef \
	  FLOW_SCRIPT=spef_report.tcl $(OPENROAD_RUN) $(FLOW_SCRIPTS)/report_stage.tcl 2>&1 | tee $(TOP)/logs/5_route_report.log

# The top's ECO extracts the routed database in a session of its own (extract.tcl, top-route-extract), repairs it on
# that SPEF (eco_top.tcl, top-eco-repair, which writes the repaired database with the changed nets unrouted) and
# routes the top again (eco_route.tcl, top-eco); the final stage takes the repaired database. Each step keeps its
# output, so that a stopped route starts again from the repair.
.PHONY: top-route-extract top-eco-repair
top-route-extract: top-route
	$(call stage,$(TOP)/5_route.spef,$(TOP)/5_route.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/extract.tcl,,$(TOP_ROUTE_EXTRACT))

top-eco-repair: top-route-extract
	$(call stage,$(TOP)/5_3_eco_unrouted.odb,$(TOP)/5_route.odb $(TOP)/5_route.spef $(BANK_VIEWS) $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/eco_top.tcl $(FLOW_SCRIPTS)/eco_top_clock.tcl $(FLOW_SCRIPTS)/eco_b0_procs.tcl constraints/ctx_cache_func.sdc,,$(TOP_ECO_REPAIR))

top-eco: top-eco-repair
	$(call stage,$(TOP)/5_3_eco.odb,$(TOP)/5_3_eco_unrouted.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/south_port_guides.tcl constraints/ctx_cache_func.sdc,,$(TOP_ECO))

# SECOND TOP ECO
# Repairs what the ECO's full route left, on that route's own extraction (top-fix-repair, which keeps the repaired
# database with the changed nets unrouted), and routes only the nets that it changed, with the nets of the pins
# listed in flow/ctx_cache/fix_access_pins.txt (top-fix).
top-fix-repair: top-eco
	$(call stage,$(TOP)/5_4_fix_unrouted.odb,$(TOP)/5_3_eco.odb $(BANK_VIEWS) $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/eco_fix_top.tcl $(FLOW_SCRIPTS)/eco_b0_procs.tcl $(FLOW_SCRIPTS)/extract.tcl constraints/ctx_cache_func.sdc,,$(TOP_FIX_REPAIR))

top-fix: top-fix-repair
	$(call stage,$(TOP)/5_4_fix.odb,$(TOP)/5_4_fix_unrouted.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/eco_fix_route.tcl $(FLOW_SCRIPTS)/access_pins.tcl flow/ctx_cache/fix_access_pins.txt constraints/ctx_cache_func.sdc,,$(TOP_FIX))

# THIRD TOP ECO
# Repairs what the second ECO's route left (hold at FF on AXI read data inputs), on its own extraction, and routes
# the nets listed in flow/ctx_cache/fix2_listed_nets.txt again away from a cell's own V1 cut; only the changed and
# listed nets are routed, with the nets of the pins listed in flow/ctx_cache/fix2_access_pins.txt. As for the
# second ECO, the repair (top-fix2-repair, which keeps 5_5_fix2_unrouted.odb) and the route (top-fix2) are stages
# of their own.
top-fix2-repair: top-fix
	$(call stage,$(TOP)/5_5_fix2_unrouted.odb,$(TOP)/5_4_fix.odb $(BANK_VIEWS) $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/eco_fix2_top.tcl $(FLOW_SCRIPTS)/slew_split.tcl $(FLOW_SCRIPTS)/v1_corner.tcl $(FLOW_SCRIPTS)/fix2_listed.tcl flow/ctx_cache/fix2_listed_nets.txt $(FLOW_SCRIPTS)/eco_b0_procs.tcl $(FLOW_SCRIPTS)/extract.tcl constraints/ctx_cache_func.sdc,,$(TOP_FIX2_REPAIR))

top-fix2: top-fix2-repair
	$(call stage,$(TOP)/5_5_fix2.odb,$(TOP)/5_5_fix2_unrouted.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/eco_fix2_route.tcl $(FLOW_SCRIPTS)/v1_corner.tcl $(FLOW_SCRIPTS)/fix2_listed.tcl flow/ctx_cache/fix2_listed_nets.txt $(FLOW_SCRIPTS)/access_pins.tcl flow/ctx_cache/fix2_access_pins.txt constraints/ctx_cache_func.sdc,,$(TOP_FIX2))

top-final: top-fix2 bank-final
	$(call stage,$(TOP)/6_final.odb,$(TOP)/5_5_fix2.odb $(BANK_VIEWS) $(BANK)/6_final.gds $(POST_PLACE_SCRIPTS) $(FLOW_SCRIPTS)/final.tcl constraints/ctx_cache_func.sdc,,$(TOP_FINAL))

# TOP ABSTRACT
# The block's own views for the chip top, from the routed database and its parasitics.
TOP_VIEWS := $(TOP)/views/ctx_cache.lef $(TOP)/views/ctx_cache_SS.lib $(TOP)/views/ctx_cache_TT.lib $(TOP)/views/ctx_cache_FF.lib
TOP_ABSTRACT = rm -f $(TOP_VIEWS) && \
  for corner in SS TT FF; do \
    $(call stage_env,ctx_cache,$(TOP)/6_final.odb,$(TOP)/views/ctx_cache.lef) FLOW_CORNERS=$$corner FLOW_SPEF=$(TOP)/6_final.spef \
      $(OPENROAD_RUN) $(FLOW_SCRIPTS)/abstract.tcl 2>&1 | tee $(TOP)/logs/abstract_$$corner.log; \
  done && \
  ls $(TOP_VIEWS)

top-abstract: top-final
	$(call stage,$(TOP)/views/ctx_cache.lef,$(TOP)/6_final.odb $(BANK_VIEWS) $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/abstract.tcl \
	  constraints/ctx_cache_func.sdc,CLK_PERIOD_PS=$(CLK_PERIOD_PS),$(TOP_ABSTRACT))
