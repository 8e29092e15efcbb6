# ============================================================================
# flow.mk : tile and cluster flow, synthesis to views
# ============================================================================

FLOW_THREADS   := 8
FLOW_VT        := RVT LVT SLVT
FLOW_ROOT      := $(CURDIR)
FLOW_WORK      := $(FLOW_ROOT)/build/flow
KIT            := $(FLOW_HOME)/platforms/asap7

TILE_RTL       ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv)
CLUSTER_RTL    ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/cluster/*.sv)

# ============================================================================
# Cells
# ============================================================================

# DFFHQx4 has no scan twin. Scan flops and clock gates are kept from synthesis only, so that
# repair can size them, and SLVT is left to timing repair.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
DONT_USE_SYNTH := $(DONT_USE) SDF* ICG* *_ASAP7_75t_SL

vt_tag          = $(patsubst %VT,%,$(1))
CELL_LEFS      := $(foreach vt,$(FLOW_VT),$(KIT)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
corner_libs     = $(foreach vt,$(FLOW_VT),\
                    $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                    $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACRO_LEFS     := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_256x32.lef
MACRO_LIBS     := $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram7_256x32.lib

export FLOW_TECH_LEF     = $(KIT)/lef/asap7_tech_1x_201209.lef
export FLOW_LEFS         = $(CELL_LEFS) $(MACRO_LEFS)
export FLOW_SLOW_LIBS    = $(call corner_libs,SS) $(MACRO_LIBS)
export FLOW_FAST_LIBS    = $(call corner_libs,FF) $(MACRO_LIBS)
export FLOW_TYPICAL_LIBS = $(call corner_libs,TT) $(MACRO_LIBS)
export FLOW_DONT_USE     = $(DONT_USE)
export FLOW_KIT          = $(KIT)

ORFS            = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(FLOW_WORK) \
                  NUM_CORES=$(FLOW_THREADS) FLOW_ROOT=$(FLOW_ROOT) ASAP7_USE_VT="$(FLOW_VT)" \
                  DONT_USE_CELLS="$(DONT_USE_SYNTH)"
OPENROAD        = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan place tile tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final \
        tile-gds tile-views scan-sim-tile scan-sim-selftest cluster-synth cluster-floorplan cluster-place

synth: tile-synth cluster-synth
floorplan: tile-floorplan cluster-floorplan
place: tile-place cluster-place

# ============================================================================
# Tile
# ============================================================================

tile-synth: build/tile/1_synth.v
tile-floorplan: build/tile/2_floorplan.odb
tile-place: build/tile/3_place.odb
tile-cts: build/tile/4_cts.odb
tile-grt: build/tile/5_1_grt.odb
tile-route: build/tile/5_route.odb
tile-eco: build/tile/5_3_eco.odb
tile-final: build/tile/6_final.odb
tile-gds: build/tile/6_final.gds build/tile/tile.png
tile-views: build/tile/tile.lef build/tile/tile_slow.lib build/tile/tile_fast.lib build/tile/tile_typical.lib
tile: tile-gds tile-views

build/tile/1_synth.v: $(call src,$(TILE_RTL) flow/tile/config.mk flow/scripts/synth.tcl constraints/tile.sdc)
	@mkdir -p $(@D)
	$(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/tile/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/tile/config.mk FLOW_RTL="$(abspath $(TILE_RTL))" \
	  $(FLOW_WORK)/results/asap7/tile/base/1_2_yosys.v
	cp $(FLOW_WORK)/results/asap7/tile/base/1_2_yosys.v $@

build/tile/2_1_floorplan.odb: $(call src,build/tile/1_synth.v flow/scripts/tile_floorplan.tcl flow/scripts/scan_replace.tcl \
                              flow/scripts/libraries.tcl constraints/tile.sdc)
	FLOW_NETLIST=$< FLOW_OUTPUT=$@ SCAN_SYNCHRONIZERS=4 \
	  $(OPENROAD) -log build/tile/2_1_floorplan.log flow/scripts/tile_floorplan.tcl

build/tile/2_floorplan.odb: $(call src,build/tile/2_1_floorplan.odb flow/scripts/tile_grid.tcl)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(OPENROAD) -log build/tile/2_2_grid.log flow/scripts/tile_grid.tcl

# Chain 9 holds the ring_clk flops.
TILE_SCAN = SCAN_MAX_LENGTH=600 SCAN_REPORT=build/tile/scan_chains.rpt \
            SCAN_CHAINS="clk clk clk clk clk clk clk clk clk ring_clk"

build/tile/3_place.odb build/tile/scan_chains.rpt &: $(call src,build/tile/2_floorplan.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
                        flow/scripts/scan_enable_tree.tcl flow/scripts/report_stage.tcl constraints/tile.sdc)
	FLOW_INPUT=$< FLOW_OUTPUT=build/tile/3_place.odb FLOW_SDC=constraints/tile.sdc FLOW_REPORTS=build/tile FLOW_DENSITY=0.60 $(TILE_SCAN) \
	  $(OPENROAD) -log build/tile/3_place.log flow/scripts/place.tcl

# FLOW_USEFUL_SKEW: registers whose setup slack after the tree's repair is under this margin (ps)
# get a later clock leaf when their own paths allow it (useful_skew.tcl). At 5 ps (run 47) the
# routed tile missed by 13.3 ps on count[47], which had 5 ps at the tree; at 25 ps (run 48) the
# routed tile met setup with 10.3 ps before its ECO stage.
TILE_STAGE = FLOW_SDC=constraints/tile.sdc FLOW_REPORTS=build/tile FLOW_HOLD_MARGIN=10 FLOW_LAYER_ADJUSTMENT=0.25 \
             FLOW_SETUP_MARGIN=10 FLOW_GATE_SPAN=25 FLOW_USEFUL_SKEW=25

build/tile/4_cts.odb: $(call src,build/tile/3_place.odb flow/scripts/cts.tcl flow/scripts/clock_gates.tcl flow/scripts/report_stage.tcl \
                      constraints/tile.sdc)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(TILE_STAGE) $(OPENROAD) -log build/tile/4_cts.log flow/scripts/cts.tcl

build/tile/5_1_grt.odb: $(call src,build/tile/4_cts.odb flow/scripts/global_route.tcl)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(TILE_STAGE) $(OPENROAD) -log build/tile/5_1_grt.log flow/scripts/global_route.tcl

build/tile/5_route.odb: $(call src,build/tile/5_1_grt.odb flow/scripts/detail_route.tcl)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(TILE_STAGE) $(OPENROAD) -log build/tile/5_2_route.log flow/scripts/detail_route.tcl

# The last setup misses are repaired on routed parasitics by threshold swaps alone, which keep
# every cell's layout, the scan inputs get their port buffers, and only the nets of the new
# buffers are routed again; every other net is frozen for that route (route_frozen.tcl), and
# the wires of nets beside the swapped cells are held over the incremental global route
# (eco.tcl). Hold, which passes, is left as it is. Run 33 passed sign-off in full this way.
# The clean rebuild of run 44 left what swaps alone could not mend: setup -10.2 ps at SS on two
# bufmgr count endpoints whose paths were already SLVT, two clock-gate enables 3 ps over the slew
# limit, and a corner-spacing marker on a scan-input net that the router's attempts did not see.
# Sizing now follows the swaps (probe 45: it resized one buffer and the miss stayed at -10.2 ps,
# so setup is still open), slew is repaired to 3% below the limit on the routed parasitics (two
# buffers on the enables' net), and the route ends with the rounds of the router's own check
# (route_attempts.tcl), as the top's fix stage does (probe 45: the first check found sign-off's
# marker and its round cleared it; the second check was stopped for memory).
# Sizing and hold buffers (run 31) rerouted 115 nets, and the router does not hold new wires to
# the corner-spacing rule against frozen nets: sign-off's routing check found 15 markers.
# Run 48's routed tile had 5 pins up to 322.6 ps at FF (311 ps at SS) on one net of 60 loads
# whose own wire set the slew, which repair_design left as it was: such nets are now split by
# location (eco_slew_split.tcl) when a load is within 10 ps of the limit at either corner.
TILE_ECO_SEQUENCE    := vt_swap,sizeup
TILE_ECO_SLEW_MARGIN := 3
TILE_ECO_SPLIT_MARGIN := 10
build/tile/5_3_eco.odb: $(call src,build/tile/5_route.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/route_frozen.tcl \
                        flow/scripts/eco_slew_split.tcl \
                        flow/scripts/tile_eco.tcl flow/scripts/route_attempts.tcl flow/scripts/route_check.tcl \
                        flow/scripts/report_stage.tcl \
                        constraints/tile.sdc)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(TILE_STAGE) FLOW_SIGNAL_LAYERS=M2-M6 FLOW_CLOCK_LAYERS=M4-M6 FLOW_ECO_HALO=-1 \
	  FLOW_ECO_SEQUENCE=$(TILE_ECO_SEQUENCE) FLOW_ECO_HOLD=0 FLOW_ECO_DESIGN=1 FLOW_ECO_SLEW_MARGIN=$(TILE_ECO_SLEW_MARGIN) \
	  FLOW_ECO_SPLIT_MARGIN=$(TILE_ECO_SPLIT_MARGIN) \
	  FLOW_ECO_ROUTE_DIR=build/tile/5_3_eco_route \
	  FLOW_ECO_HOOK=flow/scripts/tile_eco.tcl $(OPENROAD) -log build/tile/5_3_eco.log flow/scripts/eco.tcl

build/tile/6_final.odb build/tile/6_final.def build/tile/6_final.v build/tile/6_final.spef &: $(call src,build/tile/5_3_eco.odb \
                          flow/scripts/final.tcl)
	FLOW_INPUT=$< FLOW_OUTPUT=build/tile/6_final.odb $(TILE_STAGE) $(OPENROAD) -log build/tile/6_final.log flow/scripts/final.tcl


# ============================================================================
# Tile GDS and picture
# ============================================================================

# The layer file names its LEFs from the DEF's folder, so it is written there.
build/tile/klayout.lyt: $(call src,$(KIT)/KLayout/asap7.lyt)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir build/tile

# The stream-out stamps the date into the file, so the file is written again without it: a
# layout rebuilt from the same database then has the same checksum, which the level above checks.
gds_timeless    = klayout -zz -rd gds=$(1) -r scripts/gds_timeless.py || { rm -f $(1); exit 1; }

# The kit has no layout of the fakeram macros, which stay empty cells.
build/tile/6_final.gds: $(call src,build/tile/6_final.def build/tile/klayout.lyt scripts/gds_timeless.py)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tile -rd in_def=$< \
	  -rd in_files="$(foreach vt,$(FLOW_VT),$(KIT)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=build/tile/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/tile/6_gds.log 2>&1 || (tail build/tile/6_gds.log; exit 1)
	$(call gds_timeless,$@)

build/tile/tile.png: $(call src,build/tile/6_final.odb scripts/layout_shapes.tcl scripts/layout_picture.py)
	$(call layout_picture,$<,build/tile/tile.shapes,$@,420)

# ============================================================================
# Tile views
# ============================================================================

TILE_VIEW = flow/scripts/tile_abstract.tcl constraints/tile.sdc constraints/tile_views.sdc

build/tile/tile_slow.lib build/tile/tile.lef &: $(call src,build/tile/6_final.odb $(TILE_VIEW))
	FLOW_INPUT=$< FLOW_OUTPUT=build/tile/tile_slow.lib FLOW_SPEF=build/tile/6_final.spef FLOW_CORNERS=slow FLOW_LEF=build/tile/tile.lef \
	  $(OPENROAD) -log build/tile/abstract_slow.log flow/scripts/tile_abstract.tcl

build/tile/tile_fast.lib: $(call src,build/tile/6_final.odb $(TILE_VIEW))
	FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_SPEF=build/tile/6_final.spef FLOW_CORNERS=fast \
	  $(OPENROAD) -log build/tile/abstract_fast.log flow/scripts/tile_abstract.tcl

build/tile/tile_typical.lib: $(call src,build/tile/6_final.odb $(TILE_VIEW))
	FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_SPEF=build/tile/6_final.spef FLOW_CORNERS=typical \
	  $(OPENROAD) -log build/tile/abstract_typical.log flow/scripts/tile_abstract.tcl


# ============================================================================
# Tile scan shift
# ============================================================================

scan-sim-tile: build/tile/6_final.v
	tclsh scripts/scan_shift_sim.tcl -top tile -chains build/tile/scan_chains.rpt -work build/tile/scan_sim $<

# The broken netlist must pass chain 0 and fail chains 1 to 3.
scan-sim-selftest:
	! tclsh scripts/scan_shift_sim.tcl -top scan_broken -chains tests/cases/scan_shift_broken.rpt \
	  -work build/flow/scan_sim_broken tests/cases/scan_shift_broken.v > build/flow/scan_sim_broken.log
	grep -Eq '^0 +clk +4 +4 +PASS$$' build/flow/scan_sim_broken.log
	test $$(grep -Ec '^[123] .* FAIL' build/flow/scan_sim_broken.log) -eq 3

# ============================================================================
# Cluster
# ============================================================================

CLUSTER_LIBS = FLOW_SLOW_LIBS="$(FLOW_SLOW_LIBS) build/tile/tile_slow.lib" \
               FLOW_FAST_LIBS="$(FLOW_FAST_LIBS) build/tile/tile_fast.lib"

cluster-synth: build/cluster/1_synth.v
cluster-floorplan: build/cluster/2_floorplan.odb
cluster-place: build/cluster/3_place.odb

build/cluster/1_synth.v: $(call src,$(CLUSTER_RTL) flow/cluster/config.mk flow/scripts/synth.tcl constraints/cluster.sdc)
	@mkdir -p $(@D)
	$(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/cluster/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/flow/cluster/config.mk FLOW_RTL="$(abspath $(CLUSTER_RTL))" \
	  $(FLOW_WORK)/results/asap7/cluster/base/1_2_yosys.v
	cp $(FLOW_WORK)/results/asap7/cluster/base/1_2_yosys.v $@

build/cluster/2_1_floorplan.odb: $(call src,build/cluster/1_synth.v build/tile/tile.lef build/tile/tile_slow.lib build/tile/tile_fast.lib \
                             build/tile/tile_typical.lib \
                             flow/scripts/cluster_floorplan.tcl constraints/cluster.sdc)
	FLOW_NETLIST=$< FLOW_OUTPUT=$@ FLOW_TILE_LEF=build/tile/tile.lef $(CLUSTER_LIBS) \
	  $(OPENROAD) -log build/cluster/2_1_floorplan.log flow/scripts/cluster_floorplan.tcl

build/cluster/2_floorplan.odb: $(call src,build/cluster/2_1_floorplan.odb flow/scripts/cluster_grid.tcl)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(OPENROAD) -log build/cluster/2_2_grid.log flow/scripts/cluster_grid.tcl

build/cluster/3_place.odb: $(call src,build/cluster/2_floorplan.odb flow/scripts/place.tcl constraints/cluster.sdc)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_SDC=constraints/cluster.sdc FLOW_REPORTS=build/cluster FLOW_DENSITY=0.60 \
	  $(CLUSTER_LIBS) $(OPENROAD) -log build/cluster/3_place.log flow/scripts/place.tcl

# ============================================================================
# Checks
# ============================================================================

.PHONY: tile-check-place tile-check-floorplan cluster-check-place check-place-bad check-floorplan-bad

tile-check-place: build/tile/3_place.odb
	CHECK_DB=$< CHECK_SDC=constraints/tile.sdc $(OPENROAD) -log build/tile/check_place.log scripts/check_place.tcl

cluster-check-place: build/cluster/3_place.odb
	CHECK_DB=$< CHECK_SDC=constraints/cluster.sdc $(CLUSTER_LIBS) \
	  $(OPENROAD) -log build/cluster/check_place.log scripts/check_place.tcl

tile-check-floorplan: build/tile/3_place.odb
	CHECK_DB=$< $(OPENROAD) -log build/tile/check_floorplan.log scripts/check_floorplan.tcl

# Each check must fail on its damaged copy of the placed tile, on exactly the items damaged.
check-place-bad: build/tile/3_place.odb
	CHECK_DB=$< CHECK_OUTPUT=build/flow/bad_place.odb $(OPENROAD) tests/cases/bad_place.tcl
	! CHECK_DB=build/flow/bad_place.odb CHECK_SDC=tests/cases/bad_place.sdc \
	  $(OPENROAD) -log build/flow/check_place_bad.log scripts/check_place.tcl
	test $$(grep -c '^FAIL' build/flow/check_place_bad.log) -eq 4

check-floorplan-bad: build/tile/3_place.odb
	CHECK_DB=$< CHECK_OUTPUT=build/flow/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl
	! CHECK_DB=build/flow/bad_floorplan.odb $(OPENROAD) -log build/flow/check_floorplan_bad.log scripts/check_floorplan.tcl
	grep -q '^FAIL  macro_orientation' build/flow/check_floorplan_bad.log
	grep -q '^FAIL  keep_outs' build/flow/check_floorplan_bad.log
	grep -q '^FAIL  pin_sides' build/flow/check_floorplan_bad.log
