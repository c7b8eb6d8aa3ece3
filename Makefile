SHELL := /bin/bash
export TMPDIR := /tmp
export PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
THREADS ?= 4

.PHONY: ci model bench mutants early signoff views clean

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

clean:
	rm -rf build/ctx_bank build/ctx_cache build/signoff
