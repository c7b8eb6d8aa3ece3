# B0 REVISION
# 935 MHz by timing ECO on the frozen routed databases of the base revision, which stay as make builds them.
B0_PERIOD_PS := 1069.5
BANK_B0 := build/ctx_bank_b0
TOP_B0 := build/ctx_cache_b0
B0_RUN = timeout $(STAGE_TIMEOUT) openroad -exit -no_init -no_splash -threads $(THREADS)

.PHONY: b0-timing b0-timing-bank b0-timing-top

# TIMING AT THE B0 PERIOD
# Frozen databases by default; the ECO's own are timed with B0_TIMING_FROM=b0.
B0_TIMING_RUN ?= b0_timing_01
B0_TIMING_FROM ?= frozen
B0_TIMING_REPORTS ?= build/b0_timing
ifeq ($(B0_TIMING_FROM),b0)
B0_TIMING_BANK := $(BANK_B0)
B0_TIMING_TOP := $(TOP_B0)
else
B0_TIMING_BANK := $(BANK)
B0_TIMING_TOP := $(TOP)
endif

b0-timing: b0-timing-bank b0-timing-top

b0-timing-bank:
	mkdir -p $(B0_TIMING_REPORTS)
	set -o pipefail; FLOW_LEVEL=ctx_bank FLOW_INPUT=$(B0_TIMING_BANK)/6_final.odb FLOW_SPEF=$(B0_TIMING_BANK)/6_final.spef \
	  FLOW_REPORTS=$(B0_TIMING_REPORTS) FLOW_RUN=$(B0_TIMING_RUN) CLK_PERIOD_PS=$(B0_PERIOD_PS) \
	  $(B0_RUN) scripts/b0_timing.tcl 2>&1 | tee $(B0_TIMING_REPORTS)/$(B0_TIMING_RUN)_ctx_bank.log

b0-timing-top:
	mkdir -p $(B0_TIMING_REPORTS)
	set -o pipefail; FLOW_LEVEL=ctx_cache FLOW_INPUT=$(B0_TIMING_TOP)/6_final.odb FLOW_SPEF=$(B0_TIMING_TOP)/6_final.spef \
	  FLOW_BANK_VIEWS=$(B0_TIMING_BANK)/views FLOW_REPORTS=$(B0_TIMING_REPORTS) FLOW_RUN=$(B0_TIMING_RUN) \
	  CLK_PERIOD_PS=$(B0_PERIOD_PS) \
	  $(B0_RUN) scripts/b0_timing.tcl 2>&1 | tee $(B0_TIMING_REPORTS)/$(B0_TIMING_RUN)_ctx_cache.log

# FLAT TIMING AT THE B0 PERIOD
# Both B0 levels' final netlists and parasitics timed flat, as make flat-timing does for the base revision; the
# func SDC takes the B0 period from CLK_PERIOD_PS, and shift stays at 100 MHz.
.PHONY: b0-flat-timing
b0-flat-timing:
	CLK_PERIOD_PS=$(B0_PERIOD_PS) TOP_NETLIST=$(TOP_B0)/6_final.v BANK_NETLIST=$(BANK_B0)/6_final.v \
	  TOP_SPEF=$(TOP_B0)/6_final.spef BANK_SPEF=$(BANK_B0)/6_final.spef THREADS=$(THREADS) \
	  FLAT_REPORTS=build/flat_timing_b0 scripts/flat_timing.sh

# PARTITION ROUND
# The ECO routes only the nets that it changed; the final stage extracts the layout and writes its GDS.
.PHONY: bank-b0-eco bank-b0 bank-b0-abstract top-b0-eco-repair top-b0-eco top-b0-fix-repair top-b0-fix top-b0 top-b0-abstract
B0_ECO_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,setup_b0.tcl eco_b0_procs.tcl b0_parasitics.tcl)
B0_FINAL_SCRIPTS = $(addprefix $(FLOW_SCRIPTS)/,setup_b0.tcl final_b0.tcl report.tcl clock_report.tcl)
b0_env = FLOW_LEVEL=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_REPORTS=$(dir $(3))reports CLK_PERIOD_PS=$(B0_PERIOD_PS)

BANK_B0_ECO = mkdir -p $(BANK_B0)/logs $(BANK_B0)/reports && \
  $(call b0_env,ctx_bank,$(BANK)/6_final.odb,$(BANK_B0)/5_eco.odb) FLOW_SPEF=$(BANK)/6_final.spef \
  $(B0_RUN) $(FLOW_SCRIPTS)/eco_b0_bank.tcl 2>&1 | tee $(BANK_B0)/logs/5_eco.log
BANK_B0_FINAL = $(call b0_env,ctx_bank,$(BANK_B0)/5_eco.odb,$(BANK_B0)/6_final.odb) \
  $(B0_RUN) $(FLOW_SCRIPTS)/final_b0.tcl 2>&1 | tee $(BANK_B0)/logs/6_final.log && \
  GDS_ALLOW_EMPTY='fake.*' timeout $(STAGE_TIMEOUT) klayout -zz -rd design_name=ctx_bank -rd in_def=$(BANK_B0)/6_final.def \
    -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
    -rd seal_file="" -rd out_file=$(BANK_B0)/6_final.gds -rd tech_file=$(BANK_B0)/6_final.lyt -rd layer_map="" \
    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BANK_B0)/logs/6_gds.log && \
  test -s $(BANK_B0)/6_final.gds

bank-b0-eco:
	$(call stage,$(BANK_B0)/5_eco.odb,$(BANK)/6_final.odb $(BANK)/6_final.spef $(B0_ECO_SCRIPTS) \
	  $(FLOW_SCRIPTS)/eco_b0_bank.tcl $(FLOW_SCRIPTS)/access_pins.tcl flow/ctx_bank/b0_access_pins.txt constraints/ctx_bank_func.sdc,\
	  CLK_PERIOD_PS=$(B0_PERIOD_PS),$(BANK_B0_ECO))

bank-b0: bank-b0-eco
	$(call stage,$(BANK_B0)/6_final.odb,$(BANK_B0)/5_eco.odb $(B0_FINAL_SCRIPTS) constraints/ctx_bank_func.sdc,\
	  CLK_PERIOD_PS=$(B0_PERIOD_PS),$(BANK_B0_FINAL))

# One session a corner, as for the base views.
BANK_B0_VIEWS := $(BANK_B0)/views/ctx_bank.lef $(foreach corner,SS TT FF,$(BANK_B0)/views/ctx_bank_$(corner).lib)
BANK_B0_ABSTRACT = rm -f $(BANK_B0_VIEWS) && \
  for corner in SS TT FF; do \
    $(call b0_env,ctx_bank,$(BANK_B0)/6_final.odb,$(BANK_B0)/views/ctx_bank.lef) FLOW_CORNERS=$$corner \
      FLOW_SPEF=$(BANK_B0)/6_final.spef $(B0_RUN) $(FLOW_SCRIPTS)/abstract_b0.tcl 2>&1 | tee $(BANK_B0)/logs/abstract_$$corner.log; \
  done && \
  ls $(BANK_B0_VIEWS)

bank-b0-abstract: bank-b0
	$(call stage,$(BANK_B0)/views/ctx_bank.lef,$(BANK_B0)/6_final.odb $(FLOW_SCRIPTS)/setup_b0.tcl $(FLOW_SCRIPTS)/abstract_b0.tcl \
	  constraints/ctx_bank_func.sdc,CLK_PERIOD_PS=$(B0_PERIOD_PS),$(BANK_B0_ABSTRACT))

# TOP ROUND
# The top reads the partition's B0 views, and its GDS takes the partition's B0 GDS.
TOP_B0_ECO_REPAIR = mkdir -p $(TOP_B0)/logs $(TOP_B0)/reports && \
  $(call b0_env,ctx_cache,$(TOP)/6_final.odb,$(TOP_B0)/5_eco.odb) FLOW_SPEF=$(TOP)/6_final.spef \
  FLOW_BANK_VIEWS=$(BANK_B0)/views $(B0_RUN) $(FLOW_SCRIPTS)/eco_b0_top.tcl 2>&1 | tee $(TOP_B0)/logs/5_eco.log
TOP_B0_ECO = $(call b0_env,ctx_cache,$(TOP_B0)/5_eco_unrouted.odb,$(TOP_B0)/5_eco.odb) FLOW_BANK_VIEWS=$(BANK_B0)/views \
  $(TOP_ROUTE_RUN) $(FLOW_SCRIPTS)/eco_b0_route.tcl 2>&1 | tee $(TOP_B0)/logs/5_eco_route.log
# The second round reads the first round's routed database with its own extraction (a session of its own, as in
# the base revision's ECO stages), repairs what is left and routes the nets that it changed.
TOP_B0_FIX_REPAIR = $(call stage_env,ctx_cache,$(TOP_B0)/5_eco.odb,$(TOP_B0)/5_eco.spef) \
  $(OPENROAD_RUN) $(FLOW_SCRIPTS)/extract.tcl 2>&1 | tee $(TOP_B0)/logs/5_eco_extract.log && \
  $(call b0_env,ctx_cache,$(TOP_B0)/5_eco.odb,$(TOP_B0)/5_6_fix.odb) FLOW_SPEF=$(TOP_B0)/5_eco.spef \
  FLOW_BANK_VIEWS=$(BANK_B0)/views $(B0_RUN) $(FLOW_SCRIPTS)/eco_b0_fix_top.tcl 2>&1 | tee $(TOP_B0)/logs/5_6_fix.log
TOP_B0_FIX = $(call b0_env,ctx_cache,$(TOP_B0)/5_6_fix_unrouted.odb,$(TOP_B0)/5_6_fix.odb) FLOW_BANK_VIEWS=$(BANK_B0)/views \
  ROUTE_REPORT=5_6_fix $(TOP_ROUTE_RUN) $(FLOW_SCRIPTS)/eco_b0_route.tcl 2>&1 | tee $(TOP_B0)/logs/5_6_fix_route.log
TOP_B0_FINAL = $(call b0_env,ctx_cache,$(TOP_B0)/5_6_fix.odb,$(TOP_B0)/6_final.odb) FLOW_BANK_VIEWS=$(BANK_B0)/views \
  $(B0_RUN) $(FLOW_SCRIPTS)/final_b0.tcl 2>&1 | tee $(TOP_B0)/logs/6_final.log && \
  GDS_ALLOW_EMPTY='fake.*' timeout $(STAGE_TIMEOUT) klayout -zz -rd design_name=ctx_cache -rd in_def=$(TOP_B0)/6_final.def \
    -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BANK_B0)/6_final.gds" \
    -rd seal_file="" -rd out_file=$(TOP_B0)/6_final.gds -rd tech_file=$(TOP_B0)/6_final.lyt -rd layer_map="" \
    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_B0)/logs/6_gds.log && \
  test -s $(TOP_B0)/6_final.gds

# Each round is two stages: the repair, which keeps its database with the changed nets unrouted, and the route, so
# that a pin listed in flow/ctx_cache/b0_access_pins.txt after a route stopped on it routes again without a repair.
B0_ROUTE_INPUTS = $(BANK_B0_VIEWS) $(FLOW_SCRIPTS)/setup_b0.tcl $(FLOW_SCRIPTS)/eco_b0_procs.tcl \
  $(FLOW_SCRIPTS)/eco_b0_route.tcl $(FLOW_SCRIPTS)/v1_corner.tcl $(FLOW_SCRIPTS)/south_port_guides.tcl $(FLOW_SCRIPTS)/access_pins.tcl \
  flow/ctx_cache/b0_access_pins.txt constraints/ctx_cache_func.sdc

top-b0-eco-repair: bank-b0-abstract
	$(call stage,$(TOP_B0)/5_eco_unrouted.odb,$(TOP)/6_final.odb $(TOP)/6_final.spef $(BANK_B0_VIEWS) $(B0_ECO_SCRIPTS) \
	  $(FLOW_SCRIPTS)/eco_b0_top.tcl constraints/ctx_cache_func.sdc,CLK_PERIOD_PS=$(B0_PERIOD_PS),$(TOP_B0_ECO_REPAIR))

top-b0-eco: top-b0-eco-repair
	$(call stage,$(TOP_B0)/5_eco.odb,$(TOP_B0)/5_eco_unrouted.odb $(B0_ROUTE_INPUTS),CLK_PERIOD_PS=$(B0_PERIOD_PS),$(TOP_B0_ECO))

top-b0-fix-repair: top-b0-eco
	$(call stage,$(TOP_B0)/5_6_fix_unrouted.odb,$(TOP_B0)/5_eco.odb $(BANK_B0_VIEWS) $(B0_ECO_SCRIPTS) $(FLOW_SCRIPTS)/setup.tcl \
	  $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_b0_fix_top.tcl constraints/ctx_cache_func.sdc,CLK_PERIOD_PS=$(B0_PERIOD_PS),$(TOP_B0_FIX_REPAIR))

top-b0-fix: top-b0-fix-repair
	$(call stage,$(TOP_B0)/5_6_fix.odb,$(TOP_B0)/5_6_fix_unrouted.odb $(B0_ROUTE_INPUTS),CLK_PERIOD_PS=$(B0_PERIOD_PS),$(TOP_B0_FIX))

top-b0: top-b0-fix bank-b0
	$(call stage,$(TOP_B0)/6_final.odb,$(TOP_B0)/5_6_fix.odb $(BANK_B0_VIEWS) $(BANK_B0)/6_final.gds $(B0_FINAL_SCRIPTS) \
	  constraints/ctx_cache_func.sdc,CLK_PERIOD_PS=$(B0_PERIOD_PS),$(TOP_B0_FINAL))

TOP_B0_VIEWS := $(TOP_B0)/views/ctx_cache.lef $(foreach corner,SS TT FF,$(TOP_B0)/views/ctx_cache_$(corner).lib)
TOP_B0_ABSTRACT = rm -f $(TOP_B0_VIEWS) && \
  for corner in SS TT FF; do \
    $(call b0_env,ctx_cache,$(TOP_B0)/6_final.odb,$(TOP_B0)/views/ctx_cache.lef) FLOW_CORNERS=$$corner \
      FLOW_SPEF=$(TOP_B0)/6_final.spef FLOW_BANK_VIEWS=$(BANK_B0)/views \
      $(B0_RUN) $(FLOW_SCRIPTS)/abstract_b0.tcl 2>&1 | tee $(TOP_B0)/logs/abstract_$$corner.log; \
  done && \
  ls $(TOP_B0_VIEWS)

top-b0-abstract: top-b0
	$(call stage,$(TOP_B0)/views/ctx_cache.lef,$(TOP_B0)/6_final.odb $(BANK_B0_VIEWS) $(FLOW_SCRIPTS)/setup_b0.tcl \
	  $(FLOW_SCRIPTS)/abstract_b0.tcl constraints/ctx_cache_func.sdc,CLK_PERIOD_PS=$(B0_PERIOD_PS),$(TOP_B0_ABSTRACT))

# ROUND LIMITS
# No prerequisites, so that a missing database fails rather than starting a build.
.PHONY: b0-changes b0-insertion b0-slvt b0-cases signoff-bank-b0 signoff-top-b0 signoff-b0

b0-changes:
	ECO_LEVEL=ctx_bank FROZEN_DB=$(BANK)/6_final.odb ECO_DB=$(BANK_B0)/6_final.odb $(FIGURE_RUN) scripts/eco_changes.tcl
	ECO_LEVEL=ctx_cache FROZEN_DB=$(TOP)/6_final.odb ECO_DB=$(TOP_B0)/6_final.odb $(FIGURE_RUN) scripts/eco_changes.tcl

b0-insertion:
	bash scripts/insertion_change.sh ctx_bank $(BANK)/6_final.odb $(BANK)/6_final.spef $(BANK_B0)/6_final.odb $(BANK_B0)/6_final.spef
	bash scripts/insertion_change.sh ctx_cache $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_B0)/6_final.odb $(TOP_B0)/6_final.spef \
	  $(BANK)/views $(BANK_B0)/views

b0-slvt:
	TOP_NETLIST=$(TOP_B0)/6_final.v BANK_NETLIST=$(BANK_B0)/6_final.v $(FIGURE_RUN) scripts/figure_slvt.tcl

b0-cases:
	bash tests/cases/eco_changes_swapped.sh $(BANK)/6_final.odb
	bash tests/cases/eco_changes_clock_wire.sh $(BANK)/6_final.odb
	bash tests/cases/insertion_change_late_leaf.sh $(BANK)/6_final.v $(BANK)/6_final.spef

# B0 SIGN-OFF
# The partition's run comes first: the top's levels check reads it.
signoff-bank-b0: bank-b0 bank-b0-abstract
	signoff run signoff/ctx_bank_b0.toml -j $(THREADS) --out build/signoff/ctx_bank_b0

signoff-top-b0: top-b0 top-b0-abstract
	python3 scripts/power_sources.py --check --config signoff/ctx_cache_b0.toml
	signoff run signoff/ctx_cache_b0.toml -j $(THREADS) --out build/signoff/ctx_cache_b0

signoff-b0:
	@failed=""; \
	for step in signoff-bank-b0 signoff-top-b0 b0-flat-timing b0-changes b0-insertion b0-slvt b0-cases; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-b0: failed:$$failed"; exit 1; fi; \
	echo "signoff-b0: every step passed"

# The top's repair alone, without routing: its figures and the changed cells, in minutes rather than hours.
.PHONY: top-b0-repair
top-b0-repair:
	mkdir -p $(TOP_B0)/logs $(TOP_B0)/reports
	set -o pipefail; $(call b0_env,ctx_cache,$(TOP)/6_final.odb,$(TOP_B0)/5_eco.odb) FLOW_SPEF=$(TOP)/6_final.spef \
	  FLOW_BANK_VIEWS=$(BANK_B0)/views ECO_UNTIL=repair $(B0_RUN) $(FLOW_SCRIPTS)/eco_b0_top.tcl 2>&1 | tee $(TOP_B0)/logs/5_eco_repair.log
	ECO_LEVEL=ctx_cache FROZEN_DB=$(TOP)/6_final.odb ECO_DB=$(TOP_B0)/5_eco_repair.odb $(FIGURE_RUN) scripts/eco_changes.tcl
