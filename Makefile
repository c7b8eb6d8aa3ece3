SHELL := /bin/bash
export TMPDIR := /tmp
export PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
THREADS ?= 4

.PHONY: scan-flush-bank scan-flush-top reset-x clock-spread-bank flat-timing figure-slvt figure-utilization figure-channels figure-cases figures
.PHONY: ci model bench mutants signoff signoff-bank signoff-top power-sources handoff gds lef lib netlist spef sdc clean

# CI ENTRY
ci:
	bash scripts/run_ci.sh

# PROTOCOL MODELS
model:
	$(MAKE) -C model

# FUNCTION
bench:
	signoff run signoff/ctx_cache.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/ctx_cache.toml --only mutants --out build/signoff/mutants

-include flow/flow.mk
-include flow/b0.mk

# SIGN-OFF
# Every level is rebuilt to GDS, the partition is signed off before the top, and the project's own scripts
# run last. Each step runs whatever the ones before it gave, and the target fails if any of them failed.
SIGNOFF_STEPS = signoff-bank signoff-top scan-flush-bank scan-flush-top reset-x flat-timing figures signoff-b0

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-bank: bank-final
	signoff run signoff/ctx_bank.toml -j $(THREADS)

# The drop analysis feeds the top at its bumps: the configuration's copy of the power grid stage's feed points
# must be current.
signoff-top: top-final
	python3 scripts/power_sources.py --check
	signoff run signoff/ctx_cache.toml -j $(THREADS)

power-sources: top-pdn
	python3 scripts/power_sources.py --write

# SCAN SHIFT AND RESET SIMULATIONS
# No prerequisites, so that a missing netlist fails rather than starting a build.
scan-flush-bank:
	bash scripts/scan_flush.sh ctx_bank build/ctx_bank/6_final.v build/ctx_bank/reports/scan_chains.txt
	bash tests/cases/scan_flush_cut_chain.sh build/ctx_bank/6_final.v build/ctx_bank/reports/scan_chains.txt

scan-flush-top:
	bash scripts/scan_flush.sh ctx_cache build/ctx_cache/6_final.v build/ctx_cache/reports/scan_chains.txt \
	  build/ctx_bank/6_final.v build/ctx_bank/reports/scan_chains.txt

reset-x:
	bash scripts/reset_x.sh flow/ctx_cache/rtl.f

# FIGURES THAT SIGN-OFF DOES NOT MEASURE
# Flat timing is one sta session a mode and corner, about 10 minutes and 7.6 GB each at 260,000 cells.
FIGURE_RUN = openroad -no_init -no_splash -exit -threads 1

flat-timing:
	THREADS=$(THREADS) FLAT_REPORTS=build/flat_timing scripts/flat_timing.sh

figure-slvt:
	TOP_NETLIST=$(TOP)/6_final.v BANK_NETLIST=$(BANK)/6_final.v $(FIGURE_RUN) scripts/figure_slvt.tcl

figure-utilization:
	DATABASE=$(BANK)/2_1_floorplan.odb $(FIGURE_RUN) scripts/figure_utilization.tcl

figure-channels:
	DATABASE=$(TOP)/6_final.odb $(FIGURE_RUN) scripts/figure_channels.tcl

# The partition's own share of insertion and skew, from its routed netlist and parasitics
CLOCK_NETLIST ?= $(BANK)/6_final.v
CLOCK_SPEF ?= $(BANK)/6_final.spef
clock-spread-bank:
	FLOW_LEVEL=ctx_bank FLOW_REPORTS=build/clock_spread CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_SPEF=$(CLOCK_SPEF) \
	  CLOCK_INSERTION=240 CLOCK_SPREAD=30 $(FIGURE_RUN) scripts/clock_spread.tcl

figure-cases:
	bash tests/cases/figure_slvt_all_slvt.sh $(TOP)/6_final.v $(BANK)/6_final.v
	bash tests/cases/figure_utilization_wide.sh $(BANK)/2_1_floorplan.odb
	bash tests/cases/figure_channels_moved.sh $(TOP)/6_final.odb $(BANK)/views/ctx_bank.lef
	BANK_NETLIST=$(BANK)/6_final.v THREADS=$(THREADS) bash tests/cases/flat_timing_late_leaf.sh
	bash tests/cases/clock_spread_late_leaf.sh $(BANK)/6_final.v $(BANK)/6_final.spef

figures:
	@failed=""; \
	for step in clock-spread-bank figure-slvt figure-utilization figure-channels figure-cases; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "figures: failed:$$failed"; exit 1; fi

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty for each corner, netlist, SPEF and constraints of both levels.
HANDOFF := build/handoff
HANDOFF_FILES = $(HANDOFF)/ctx_bank.gds $(HANDOFF)/ctx_cache.gds $(HANDOFF)/ctx_bank.lef $(HANDOFF)/ctx_cache.lef \
  $(foreach corner,SS TT FF,$(HANDOFF)/ctx_bank_$(corner).lib $(HANDOFF)/ctx_cache_$(corner).lib) \
  $(HANDOFF)/ctx_bank.v $(HANDOFF)/ctx_cache.v $(HANDOFF)/ctx_bank.spef $(HANDOFF)/ctx_cache.spef \
  $(foreach level,ctx_bank ctx_cache,$(foreach mode,func shift,$(HANDOFF)/$(level)_$(mode).sdc))

handoff: gds lef lib netlist spef sdc handoff-b0
	ls -lR $(HANDOFF)

# The B0 revision's views go to their own folder, with its round scripts. Its SDC is the base one with the clock
# period that the revision sets, written here from the base file. The kit has one set of RC rules, so one SPEF a
# level serves every corner, in both revisions.
HANDOFF_B0 := $(HANDOFF)/b0
.PHONY: handoff-b0
handoff-b0: bank-b0-abstract top-b0-abstract
	mkdir -p $(HANDOFF_B0)/eco
	cp $(BANK_B0)/6_final.gds $(HANDOFF_B0)/ctx_bank.gds
	cp $(TOP_B0)/6_final.gds $(HANDOFF_B0)/ctx_cache.gds
	cp $(BANK_B0_VIEWS) $(TOP_B0_VIEWS) $(HANDOFF_B0)/
	cp $(BANK_B0)/6_final.v $(HANDOFF_B0)/ctx_bank.v
	cp $(TOP_B0)/6_final.v $(HANDOFF_B0)/ctx_cache.v
	cp $(BANK_B0)/6_final.spef $(HANDOFF_B0)/ctx_bank.spef
	cp $(TOP_B0)/6_final.spef $(HANDOFF_B0)/ctx_cache.spef
	for sdc in ctx_bank_func ctx_cache_func; do \
	    { echo "# Generated by make handoff-b0 from constraints/$$sdc.sdc, with the B0 clock period"; \
	      sed 's/^set clk_period 1111$$/set clk_period $(B0_PERIOD_PS)/' constraints/$$sdc.sdc; } > $(HANDOFF_B0)/$$sdc.sdc; \
	    grep -q '^set clk_period $(B0_PERIOD_PS)$$' $(HANDOFF_B0)/$$sdc.sdc || exit 1; \
	done
	cp constraints/ctx_bank_shift.sdc constraints/ctx_cache_shift.sdc $(HANDOFF_B0)/
	cp $(addprefix $(FLOW_SCRIPTS)/,eco_b0_bank.tcl eco_b0_top.tcl eco_b0_fix_top.tcl extract.tcl eco_b0_route.tcl south_port_guides.tcl eco_b0_procs.tcl b0_parasitics.tcl setup_b0.tcl final_b0.tcl abstract_b0.tcl) \
	  $(HANDOFF_B0)/eco/

gds: bank-final top-final
	mkdir -p $(HANDOFF)
	cp $(BANK)/6_final.gds $(HANDOFF)/ctx_bank.gds
	cp $(TOP)/6_final.gds $(HANDOFF)/ctx_cache.gds

lef lib: bank-abstract top-abstract
	mkdir -p $(HANDOFF)
	cp $(BANK_VIEWS) $(TOP_VIEWS) $(HANDOFF)/

netlist: bank-final top-final
	mkdir -p $(HANDOFF)
	cp $(BANK)/6_final.v $(HANDOFF)/ctx_bank.v
	cp $(TOP)/6_final.v $(HANDOFF)/ctx_cache.v

spef: bank-final top-final
	mkdir -p $(HANDOFF)
	cp $(BANK)/6_final.spef $(HANDOFF)/ctx_bank.spef
	cp $(TOP)/6_final.spef $(HANDOFF)/ctx_cache.spef

sdc:
	mkdir -p $(HANDOFF)
	cp constraints/ctx_bank_func.sdc constraints/ctx_bank_shift.sdc constraints/ctx_cache_func.sdc \
	  constraints/ctx_cache_shift.sdc $(HANDOFF)/

clean:
	rm -rf build/ctx_bank build/ctx_cache build/signoff
