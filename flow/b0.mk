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
	FLOW_LEVEL=ctx_bank FLOW_INPUT=$(B0_TIMING_BANK)/6_final.odb FLOW_SPEF=$(B0_TIMING_BANK)/6_final.spef \
	  FLOW_REPORTS=$(B0_TIMING_REPORTS) FLOW_RUN=$(B0_TIMING_RUN) CLK_PERIOD_PS=$(B0_PERIOD_PS) \
	  $(B0_RUN) scripts/b0_timing.tcl 2>&1 | tee $(B0_TIMING_REPORTS)_$(B0_TIMING_RUN)_ctx_bank.log

b0-timing-top:
	FLOW_LEVEL=ctx_cache FLOW_INPUT=$(B0_TIMING_TOP)/6_final.odb FLOW_SPEF=$(B0_TIMING_TOP)/6_final.spef \
	  FLOW_BANK_VIEWS=$(B0_TIMING_BANK)/views FLOW_REPORTS=$(B0_TIMING_REPORTS) FLOW_RUN=$(B0_TIMING_RUN) \
	  CLK_PERIOD_PS=$(B0_PERIOD_PS) \
	  $(B0_RUN) scripts/b0_timing.tcl 2>&1 | tee $(B0_TIMING_REPORTS)_$(B0_TIMING_RUN)_ctx_cache.log
