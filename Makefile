# ============================================================================
# Makefile : build, check and sign off Diopside-TILE
# ============================================================================
SHELL    := /bin/bash
THREADS  ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci ci-function ci-flow early bench model synth place signoff clean content

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on the checksums of its committed inputs, not on their dates, because every
# checkout is new: a stamp is rewritten only when its file's content changes.
src = $(foreach file,$(1),$(if $(filter build/% /%,$(file)),$(file),build/stamps/$(file).sum))

build/stamps/%.sum: % content
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

content:

all: place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: ci-function ci-flow early

ci-function:
	signoff run signoff/tile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/tile.ci
	signoff run signoff/cluster.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/cluster.ci

ci-flow: tile-place tile-check-place tile-check-floorplan check-place-bad check-floorplan-bad scan-sim-selftest

# The tile is judged on its placed database, the cluster on its netlist.
early: build/tile/3_place.odb build/cluster/1_synth.v
	signoff run signoff/tile.toml -j $(THREADS) --early build/tile/3_place.odb
	signoff run signoff/cluster.toml -j $(THREADS) --early build/cluster/1_synth.v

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
-include flow/cluster.mk
-include eco/eco.mk

# ----------------------------------------------------------------------------
# Sign-off of every level, tile first, then the ECO revision, then the project's own scripts
# ----------------------------------------------------------------------------
# The scripts run on with -k, so that a miss of the base does not leave the ECO's unrun.
signoff: tile cluster-gds eco-gds
	signoff run signoff/tile.toml -j $(THREADS) --out build/signoff/tile
	signoff run signoff/cluster.toml -j $(THREADS) --out build/signoff/cluster
	signoff run signoff/cluster_eco.toml -j $(THREADS) --out build/signoff/cluster_eco
	$(MAKE) -k scan-sim-tile scan-sim-cluster cluster-checks eco-checks

# ----------------------------------------------------------------------------
# Layout pictures, committed under doc/images
# ----------------------------------------------------------------------------
KIT_LEF   := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
               $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_256x32.lef

doc/images/%.png: $(call src,build/%.odb scripts/layout_picture.py scripts/write_def.tcl)
	@mkdir -p $(@D) build/pictures
	PICTURE_DB=$< PICTURE_DEF=build/pictures/$(subst /,_,$*).def openroad -no_init -no_splash -exit scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=build/pictures/$(subst /,_,$*).def -rd width=700 \
	  -rd lefs="$(PICTURE_LEFS) $(wildcard build/tile/tile.lef)" -rd png=$@

clean:
	rm -rf build/*
