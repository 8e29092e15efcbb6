# ============================================================================
# views.mk : hand-off views of every level and revision
# ============================================================================

VIEWS_THREADS   := 4
VIEWS_OPENROAD   = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_CORNERS   := SS TT FF
VIEWS_MODES     := func shift
VIEWS_LOGS      := build/views/logs

views_corner     = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

.PHONY: views views-budgets views-budgets-bad

# ============================================================================
# Levels
# ============================================================================

# Tile, with the abstract and timing models of its own flow
VIEWS_tile_DESIGN       := tile
VIEWS_tile_DB           := build/tile/6_final.odb
VIEWS_tile_NETLIST      := build/tile/6_final.v
VIEWS_tile_GDS          := build/tile/6_final.gds
VIEWS_tile_CONSTRAINTS  := constraints/tile.sdc
VIEWS_tile_SDC_func     := constraints/tile_func.sdc
VIEWS_tile_SDC_shift    := constraints/tile_shift.sdc

# Cluster, base revision
VIEWS_cluster_DESIGN      := cluster
VIEWS_cluster_DB          := build/cluster/6_final.odb
VIEWS_cluster_NETLIST     := build/cluster/6_final.v
VIEWS_cluster_GDS         := build/cluster/6_final.gds
VIEWS_cluster_CONSTRAINTS := constraints/cluster.sdc
VIEWS_cluster_SDC_func    := constraints/cluster_func.sdc
VIEWS_cluster_SDC_shift   := constraints/cluster_shift.sdc
VIEWS_cluster_LIBRARIES    = $(CLUSTER_LIBRARIES)
VIEWS_cluster_INGRESS     := 529
VIEWS_cluster_EGRESS      := 470

# Cluster, ECO revision
VIEWS_cluster_eco_DESIGN      := cluster
VIEWS_cluster_eco_DB          ?= build/eco/6_final.odb
VIEWS_cluster_eco_NETLIST     ?= build/eco/6_final.v
VIEWS_cluster_eco_GDS         ?= build/eco/6_final.gds
VIEWS_cluster_eco_CONSTRAINTS ?= eco/cluster_eco.sdc
VIEWS_cluster_eco_SDC_func    ?= eco/cluster_eco_func.sdc
VIEWS_cluster_eco_SDC_shift   ?= eco/cluster_eco_shift.sdc
VIEWS_cluster_eco_LIBRARIES    = $(CLUSTER_LIBRARIES)
VIEWS_cluster_eco_INGRESS     := 647
VIEWS_cluster_eco_EGRESS      := 588

VIEWS_CLUSTERS  := cluster cluster_eco
VIEWS_LEVELS    := tile $(VIEWS_CLUSTERS)

# ============================================================================
# Views of a level
# ============================================================================

views_files = $(addprefix build/views/$(1)/$(VIEWS_$(1)_DESIGN),.gds .lef .v \
                $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

# Layout, netlist and parasitics, $(1) level, $(2) design
define views_level
.PHONY: views-$(1)
views-$(1): $(call views_files,$(1))

build/views/$(1)/$(2).gds: $(VIEWS_$(1)_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/$(2).v: $(VIEWS_$(1)_NETLIST)
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(VIEWS_CORNERS),build/views/$(1)/$(2)_$(corner).spef) &: $(call src,$(VIEWS_$(1)_DB) \
                                                    flow/scripts/views_extract.tcl)
	@mkdir -p $$(@D) $(VIEWS_LOGS)
	FLOW_INPUT=$(VIEWS_$(1)_DB) FLOW_OUTPUT="$(foreach corner,$(VIEWS_CORNERS),build/views/$(1)/$(2)_$(corner).spef)" \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/$(1)_extract.log flow/scripts/views_extract.tcl
endef

# Constraints of a mode, $(1) level, $(2) design, $(3) mode
define views_mode
build/views/$(1)/$(2)_$(3).sdc: $(call src,$(VIEWS_$(1)_DB) build/views/$(1)/$(2)_SS.spef flow/scripts/views_sdc.tcl \
                                flow/scripts/libraries.tcl $(VIEWS_$(1)_CONSTRAINTS) $(VIEWS_$(1)_SDC_$(3)))
	FLOW_INPUT=$(VIEWS_$(1)_DB) FLOW_SPEF=build/views/$(1)/$(2)_SS.spef FLOW_SDC="$(VIEWS_$(1)_SDC_$(3))" FLOW_OUTPUT=$$@ \
	  $(VIEWS_$(1)_LIBRARIES) $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/$(1)_$(3)_sdc.log flow/scripts/views_sdc.tcl
endef

# Abstract and timing models, $(1) level, $(2) design, $(3) corner. Each corner is written in a
# session of its own, because with several loaded the fast model gets the slow clock-to-output.
define views_model
build/views/$(1)/$(2)_$(3).lib $(if $(filter SS,$(3)),build/views/$(1)/$(2).lef) &: $(call src,$(VIEWS_$(1)_DB) \
                  build/views/$(1)/$(2)_$(3).spef $(CLUSTER_TILE_VIEWS)/tile_$(call views_corner,$(3)).lib \
                  flow/scripts/views_model.tcl flow/scripts/libraries.tcl $(VIEWS_$(1)_CONSTRAINTS))
	FLOW_INPUT=$(VIEWS_$(1)_DB) FLOW_SPEF=build/views/$(1)/$(2)_$(3).spef FLOW_SDC="$(VIEWS_$(1)_CONSTRAINTS)" \
	  FLOW_CORNERS=$(call views_corner,$(3)) FLOW_OUTPUT=build/views/$(1)/$(2)_$(3).lib \
	  $(if $(filter SS,$(3)),FLOW_LEF=build/views/$(1)/$(2).lef) $(VIEWS_$(1)_LIBRARIES) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/$(1)_model_$(3).log flow/scripts/views_model.tcl
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level),$(VIEWS_$(level)_DESIGN))))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),\
  $(eval $(call views_mode,$(level),$(VIEWS_$(level)_DESIGN),$(mode)))))
$(foreach level,$(VIEWS_CLUSTERS),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_model,$(level),$(VIEWS_$(level)_DESIGN),$(corner)))))

# The tile's abstract and models are those of its own flow.
build/views/tile/tile.lef: build/tile/tile.lef
	@mkdir -p $(@D)
	cp $< $@

define views_tile_model
build/views/tile/tile_$(1).lib: build/tile/tile_$(call views_corner,$(1)).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_tile_model,$(corner))))

# ============================================================================
# Stream budgets of the cluster models
# ============================================================================

# An integrator times the stream ports against the slow model, so each revision's setup and
# clock-to-output arcs must fit in the period less its ingress and egress budgets. Output arcs
# are read at the constraints' port load.
VIEWS_PERIOD   := 1176
VIEWS_LOAD     := 5.0
views_budgets   = tclsh flow/scripts/views_budgets.tcl -liberty $(1) -cell cluster -period $(VIEWS_PERIOD) \
                  -load $(VIEWS_LOAD) -budget "s_axis_ $(2)" -budget "m_axis_ $(3)"

define views_check
.PHONY: views-budgets-$(1)
views-budgets-$(1): build/views/$(1)/cluster_SS.lib
	$(call views_budgets,$$<,$(VIEWS_$(1)_INGRESS),$(VIEWS_$(1)_EGRESS))
endef

$(foreach level,$(VIEWS_CLUSTERS),$(eval $(call views_check,$(level))))

views-budgets: $(addprefix views-budgets-,$(VIEWS_CLUSTERS))

# The late model must fail on one setup arc, one clock-to-output arc and a port without an arc,
# and pass the rest.
views-budgets-bad:
	@mkdir -p $(VIEWS_LOGS)
	! $(call views_budgets,tests/cases/views_budgets_late.lib,529,470) > $(VIEWS_LOGS)/budgets_bad.log
	grep -Eq '^s_axis_tdata +setup .* FAIL$$' $(VIEWS_LOGS)/budgets_bad.log
	grep -Eq '^m_axis_tvalid +clock-to-output .* FAIL$$' $(VIEWS_LOGS)/budgets_bad.log
	grep -Eq '^m_axis_tlast +clock-to-output .* 1 without arc +FAIL$$' $(VIEWS_LOGS)/budgets_bad.log
	test $$(grep -Ec '^[a-z_]+ .* FAIL$$' $(VIEWS_LOGS)/budgets_bad.log) -eq 3
	test $$(grep -Ec '^[a-z_]+ .* PASS$$' $(VIEWS_LOGS)/budgets_bad.log) -eq 2

views: $(foreach level,$(VIEWS_LEVELS),views-$(level)) views-budgets
