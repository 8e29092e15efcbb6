# ============================================================================
# Makefile : build, check and sign off Diopside-TILE
# ============================================================================
SHELL    := /bin/bash
THREADS  ?= 8
export TMPDIR ?= /tmp

.PHONY: all ci ci-function ci-flow early tile-function cluster-function tile-early cluster-early bench model synth place signoff clean content

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on the checksums of its committed inputs, not on their dates, because every
# checkout is new: a stamp is rewritten only when its file's content changes.
src = $(foreach file,$(1),$(if $(filter build/% /%,$(file)),$(file),build/stamps/$(file).sum))

# CI runs several makes at once, so each writes its own temporary file.
build/stamps/%.sum: % content
	@mkdir -p $(@D)
	@sum=$@.$$$$; sha256sum $< > $$sum; if cmp -s $$sum $@; then rm $$sum; else mv $$sum $@; fi

content:

all: place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_FUNCTION := --only lock,design,bench,coverage,mutants

ci-function: tile-function cluster-function
ci-flow: tile-place tile-check-place tile-check-floorplan check-place-bad check-floorplan-bad scan-sim-selftest
early: tile-early cluster-early

tile-function:
	signoff run signoff/tile.toml -j $(THREADS) $(CI_FUNCTION) --out build/signoff/tile.ci

cluster-function:
	signoff run signoff/cluster.toml -j $(THREADS) $(CI_FUNCTION) --out build/signoff/cluster.ci

# The tile is judged on its placed database, the cluster on its netlist.
tile-early: build/tile/3_place.odb
	signoff run signoff/tile.toml -j $(THREADS) --early $<

cluster-early: build/cluster/1_synth.v
	signoff run signoff/cluster.toml -j $(THREADS) --early $<

# ----------------------------------------------------------------------------
# CI parts, two at a time
# ----------------------------------------------------------------------------
# The tile's placement and the checks behind it set the pace, so the function runs and the
# cluster's netlist go beside it. Two parts run at once within the machine's 15 cores: the
# placement keeps the flow's 8 threads, and every other part gets 7.
CI_THREADS := 7
CI_LOGS    := build/ci
# Parts start in this order as a slot frees, the longest checks of the placed tile first.
CI_PLACED  := tile-early check-place-bad tile-check-place tile-check-floorplan check-floorplan-bad scan-sim-selftest
CI_PARTS   := tile-place tile-function cluster-function cluster-synth cluster-early $(CI_PLACED)

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(words $(CI_PARTS)) parts, two at a time, each logged in $(CI_LOGS)"
	@$(MAKE) --no-print-directory -k -j2 $(CI_PARTS:%=$(CI_LOGS)/%.pass); status=$$?; \
	passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  if [ -f $(CI_LOGS)/$$part.pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$part did not pass"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

$(CI_PLACED:%=$(CI_LOGS)/%.pass): $(CI_LOGS)/tile-place.pass
$(CI_LOGS)/cluster-early.pass: $(CI_LOGS)/cluster-synth.pass

# Verdict lines of a part. The damaged-input checks print FAIL lines on purpose, so only
# their result is shown.
ci_threads  = $(if $(filter tile-place,$(1)),,THREADS=$(CI_THREADS) FLOW_THREADS=$(CI_THREADS))
ci_verdicts = $(if $(filter tile-place cluster-synth scan-sim-selftest %-bad,$(1)),true,\
                grep -E '^(PASS|FAIL|N/A) |^SIGNOFF ' $(CI_LOGS)/$(1).log | sed 's/^/    /')

# A part's summary is printed in one piece, so that the other part's lines do not cut into it.
$(CI_LOGS)/%.pass:
	@echo "ci: $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* $(call ci_threads,$*) > $(CI_LOGS)/$*.log 2>&1; then result=passed; else result=FAILED; fi; \
	seconds=$$(($$(date +%s) - start)); \
	{ echo "ci: $* $$result in $$((seconds / 60)) min $$((seconds % 60)) s, log $(CI_LOGS)/$*.log"; \
	  $(call ci_verdicts,$*); \
	  if [ $$result = FAILED ]; then tail -n 25 $(CI_LOGS)/$*.log | sed 's/^/    | /'; fi; } > $(CI_LOGS)/$*.summary; \
	cat $(CI_LOGS)/$*.summary; \
	[ $$result = passed ] && touch $@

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
-include flow/views.mk
-include eco/eco.mk

# ----------------------------------------------------------------------------
# Sign-off of every level, tile first, then the ECO revision, then the project's own scripts
# ----------------------------------------------------------------------------
# Each level's sign-off is a target of its own, so that under 'make -j3 signoff' the tile is
# judged while the cluster is built, and both cluster revisions side by side. A level is judged
# after the level below it, since its 'levels' check reads that level's result; the ECO
# revision's level below is the tile, as the base's is.
# A level's verdict is kept in build/signoff/NAME.rc and does not stop the next level from
# being judged; 'make signoff' then fails if any level or script failed, naming each. Each level
# writes its figures to runs/signoff.csv, to be committed with the run's record.
.PHONY: signoff-tile signoff-cluster signoff-eco signoff-scripts

signoff_level = rm -f build/signoff/$(2).rc; mkdir -p build/signoff; \
                signoff run signoff/$(1).toml -j $(THREADS) --record --out build/signoff/$(2); echo $$? > build/signoff/$(2).rc

signoff-tile: tile
	$(call signoff_level,tile,tile)

signoff-cluster: signoff-tile cluster-gds
	$(call signoff_level,cluster,cluster)

signoff-eco: signoff-tile eco-gds
	$(call signoff_level,cluster_eco,cluster_eco)

signoff-scripts: signoff-cluster signoff-eco
	rm -f build/signoff/scripts.rc; $(MAKE) -k -j2 scan-sim-tile scan-sim-cluster cluster-checks eco-checks; echo $$? > build/signoff/scripts.rc

signoff: signoff-tile signoff-cluster signoff-eco signoff-scripts
	@fail=0; for name in tile cluster cluster_eco scripts; do \
	  rc=$$(cat build/signoff/$$name.rc 2>/dev/null || echo missing); echo "signoff $$name: exit $$rc"; \
	  [ "$$rc" = 0 ] || fail=1; done; exit $$fail

# ----------------------------------------------------------------------------
# Layout pictures, committed under doc/images
# ----------------------------------------------------------------------------
# $(1) database, $(2) shapes file, $(3) picture, $(4) width in pixels
layout_picture = PICTURE_DB=$(1) PICTURE_SHAPES=$(2) openroad -no_init -no_splash -exit -threads 1 scripts/layout_shapes.tcl && \
                 klayout -zz -r scripts/layout_picture.py -rd shapes=$(2) -rd png=$(3) -rd width=$(4)

PICTURE_WIDTH_tile    := 420
PICTURE_WIDTH_cluster := 640

doc/images/%.png: $(call src,build/%.odb scripts/layout_shapes.tcl scripts/layout_picture.py)
	@mkdir -p $(@D) build/pictures
	$(call layout_picture,$<,build/pictures/$(subst /,_,$*).shapes,$@,$(PICTURE_WIDTH_$(firstword $(subst /, ,$*))))

clean:
	rm -rf build/*
