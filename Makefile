# ============================================================================
# Makefile : build, check and sign off Diopside-TILE
# ============================================================================
SHELL    := /bin/bash
THREADS  ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci bench early model synth place signoff clean

all: place

# ----------------------------------------------------------------------------
# Function: benches at both levels
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/tile.toml --only lock,design,bench --out build/signoff/tile.bench
	signoff run signoff/cluster.toml --only lock,design,bench --out build/signoff/cluster.bench

# ----------------------------------------------------------------------------
# Model checking (outside CI)
# ----------------------------------------------------------------------------
-include model/model.mk

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
-include flow/flow.mk

clean:
	rm -rf build/*
