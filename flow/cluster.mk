# ============================================================================
# cluster.mk : cluster scan, clock tree, routing, views and checks
# ============================================================================

# The top's stages run on 8 threads, as the tile's do: its detailed route took 88 minutes on 4
# (run 44), most of a make signoff. The count is pinned, since the router's result follows it.
CLUSTER_THREADS      := 8
CLUSTER_OPENROAD      = openroad -no_init -no_splash -exit -threads $(CLUSTER_THREADS)

# Views of the hardened tile
CLUSTER_TILE_VIEWS   ?= build/tile
CLUSTER_TILE_CHAINS  ?= build/tile/scan_chains.rpt
CLUSTER_TILE_NETLIST ?= build/tile/6_final.v
CLUSTER_TILE_SPEF    ?= build/tile/6_final.spef
CLUSTER_TILE_GDS     ?= build/tile/6_final.gds

CLUSTER_LIBRARIES     = FLOW_SLOW_LIBS="$(FLOW_SLOW_LIBS) $(CLUSTER_TILE_VIEWS)/tile_slow.lib" \
                        FLOW_FAST_LIBS="$(FLOW_FAST_LIBS) $(CLUSTER_TILE_VIEWS)/tile_fast.lib" \
                        FLOW_TYPICAL_LIBS="$(FLOW_TYPICAL_LIBS) $(CLUSTER_TILE_VIEWS)/tile_typical.lib"

.PHONY: cluster-scan cluster-cts cluster-route cluster-eco cluster-final cluster-gds cluster-picture scan-sim-cluster

# ============================================================================
# Scan
# ============================================================================

cluster-scan: build/cluster/4_scan.odb

build/cluster/4_scan.odb build/cluster/scan_chains.rpt &: $(call src,build/cluster/3_place.odb $(CLUSTER_TILE_CHAINS) flow/scripts/cluster_scan.tcl \
                          flow/scripts/scan_replace.tcl flow/scripts/scan_stitch.tcl constraints/cluster.sdc)
	FLOW_INPUT=$< FLOW_OUTPUT=build/cluster/4_scan.odb FLOW_SDC=constraints/cluster.sdc $(CLUSTER_LIBRARIES) \
	  SCAN_SYNCHRONIZERS=6 SCAN_MAX_LENGTH=600 SCAN_BLOCK_CHAINS=$(CLUSTER_TILE_CHAINS) \
	  SCAN_REPORT=build/cluster/scan_chains.rpt \
	  $(CLUSTER_OPENROAD) -log build/cluster/4_scan.log flow/scripts/cluster_scan.tcl


scan-sim-cluster: build/cluster/6_final.v build/cluster/scan_chains.rpt $(CLUSTER_TILE_NETLIST)
	tclsh scripts/scan_shift_sim.tcl -top cluster -chains build/cluster/scan_chains.rpt \
	  -work build/cluster/scan_sim build/cluster/6_final.v $(CLUSTER_TILE_NETLIST)

# ============================================================================
# Clock tree
# ============================================================================

cluster-cts: build/cluster/5_cts.odb

build/cluster/5_cts.odb: $(call src,build/cluster/4_scan.odb $(CLUSTER_TILE_VIEWS)/tile_slow.lib $(CLUSTER_TILE_VIEWS)/tile_fast.lib \
                         flow/scripts/cluster_cts.tcl flow/scripts/cluster_balance.tcl flow/scripts/idle_buffers.tcl constraints/cluster.sdc)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_SDC=constraints/cluster.sdc $(CLUSTER_LIBRARIES) \
	  FLOW_TILE_LIB_SLOW=$(CLUSTER_TILE_VIEWS)/tile_slow.lib FLOW_TILE_LIB_FAST=$(CLUSTER_TILE_VIEWS)/tile_fast.lib \
	  $(CLUSTER_OPENROAD) -log build/cluster/5_cts.log flow/scripts/cluster_cts.tcl

# ============================================================================
# Routing, fill and views
# ============================================================================

cluster-route: build/cluster/6_route.odb
cluster-eco: build/cluster/6_eco.odb
cluster-final: build/cluster/6_final.odb
cluster-gds: build/cluster/6_final.gds
cluster-picture: build/cluster/cluster.png

build/cluster/6_route.odb: $(call src,build/cluster/5_cts.odb flow/scripts/cluster_route.tcl flow/scripts/idle_buffers.tcl constraints/cluster.sdc)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_SDC=constraints/cluster.sdc $(CLUSTER_LIBRARIES) \
	  $(CLUSTER_OPENROAD) -log build/cluster/6_route.log flow/scripts/cluster_route.tcl

# Two ECO rounds on the routed top, each routing only the nets that it touched. The first
# removes buffers without loads and relays clock pins at the end of long nets; the second
# balances the top's registers and the tile pins on the first round's routed parasitics, and
# repairs slew, setup and hold. The rounds stay out of the chain to the final database, as the
# tile's ECO does, until a route on frozen nets is seen to pass the routing check and DRC
# (run 32). The top's rounds freeze every net they leave alone: the clock
# nets of round 1 reach about 3,000 register pins, and with the routed nets beside those pins
# left open (4,129 of them) the router's first pass ran 25 minutes; the router does not hold its
# new wires to every rule against frozen ones (run 31), which the routing check judges.
CLUSTER_ECO = FLOW_SDC=constraints/cluster.sdc FLOW_REPORTS=build/cluster $(CLUSTER_LIBRARIES) \
              FLOW_TILE_LIB_SLOW=$(CLUSTER_TILE_VIEWS)/tile_slow.lib FLOW_TILE_LIB_FAST=$(CLUSTER_TILE_VIEWS)/tile_fast.lib \
              FLOW_SETUP_LOW=scan_en FLOW_SETUP_MARGIN=10 FLOW_HOLD_MARGIN=15 \
              FLOW_SIGNAL_LAYERS=M2-M7 FLOW_CLOCK_LAYERS=M4-M7 FLOW_ECO_HALO=-1

build/cluster/6_eco1.odb: $(call src,build/cluster/6_route.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/route_frozen.tcl \
                          flow/scripts/cluster_clock_repair.tcl $(CLUSTER_TILE_VIEWS)/tile_slow.lib \
                          $(CLUSTER_TILE_VIEWS)/tile_fast.lib constraints/cluster.sdc)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(CLUSTER_ECO) FLOW_ECO_HOOK=flow/scripts/cluster_clock_repair.tcl FLOW_ECO_REPAIR=0 \
	  $(CLUSTER_OPENROAD) -log build/cluster/6_eco1.log flow/scripts/eco.tcl

build/cluster/6_eco.odb: $(call src,build/cluster/6_eco1.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/route_frozen.tcl \
                         flow/scripts/cluster_eco_balance.tcl flow/scripts/cluster_balance.tcl \
                         $(CLUSTER_TILE_VIEWS)/tile_slow.lib $(CLUSTER_TILE_VIEWS)/tile_fast.lib constraints/cluster.sdc)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(CLUSTER_ECO) FLOW_ECO_HOOK=flow/scripts/cluster_eco_balance.tcl FLOW_ECO_DESIGN=1 \
	  $(CLUSTER_OPENROAD) -log build/cluster/6_eco.log flow/scripts/eco.tcl

# Threshold swaps on the routed top, chosen on both levels' netlists and the flow's parasitics
# at the slow corner: the drivers of pins over the slew limit (320 ps, less a 10 ps margin) are
# made faster, then the clock trees' late branches until every sink lies within the window of
# the earliest, then the cells on paths that miss setup; then the clock balance once more at
# the fast corner, where the trees' spread differs. A swap keeps
# the cell's layout, so no wire is routed again (run 34).
CLUSTER_VT_TARGET ?= 85
CLUSTER_VT_SLEW   ?= 310
CLUSTER_VT_SETUP  ?= 40
CLUSTER_VT_HOLD   ?= 5
# The top registers on the stream ports' paths (and the scan outputs', timed in the func mode)
# are held to 45 ps of their mean arrival: sign-off's clock check allows 58.8 ps (5% of the
# period) at every corner, and run 49's port register u_ingress/fifo[436] missed it by 1.7 ps
# after the balance had stopped short. The ring clock's registers are reported only: their
# allowance is 500 ps.
CLUSTER_VT_PORTS_CLK   = s_axis_* m_axis_* scan_out*
CLUSTER_VT_PORT_WINDOW = 45
CLUSTER_VT_PORTS_RING  = ring_cmd_* ring_rsp_*
build/cluster/6_vt_before.v build/cluster/6_vt_before.spef &: $(call src,build/cluster/6_route.odb flow/scripts/cluster_vt_extract.tcl)
	FLOW_INPUT=$< FLOW_OUTPUT=build/cluster/6_vt_before.v $(CLUSTER_OPENROAD) -log build/cluster/6_vt_extract.log flow/scripts/cluster_vt_extract.tcl


CLUSTER_VT_FLAT = FLAT_TOP_NETLIST=build/cluster/6_vt_before.v FLAT_TILE_NETLIST=$(CLUSTER_TILE_NETLIST) \
                  FLAT_TOP_SPEF=build/cluster/6_vt_before.spef FLAT_TILE_SPEF=$(CLUSTER_TILE_SPEF) \
                  FLAT_SDC=constraints/cluster_func.sdc VT_TARGET=$(CLUSTER_VT_TARGET) \
                  VT_PORTS_clk="$(CLUSTER_VT_PORTS_CLK)" VT_PORT_WINDOW_clk=$(CLUSTER_VT_PORT_WINDOW) \
                  VT_PORTS_ring_clk="$(CLUSTER_VT_PORTS_RING)"
CLUSTER_VT_DEPS = build/cluster/6_vt_before.v build/cluster/6_vt_before.spef $(CLUSTER_TILE_NETLIST) \
                  $(CLUSTER_TILE_SPEF) flow/scripts/cluster_vt_balance.tcl scripts/flat_load.tcl \
                  constraints/cluster.sdc constraints/cluster_func.sdc

# Slew, clock balance and setup (paths under 40 ps of slack) at the slow corner
build/cluster/6_vt_swaps_slow.txt: $(call src,$(CLUSTER_VT_DEPS))
	FLAT_CORNER=slow FLAT_LIBS="$(FLOW_SLOW_LIBS)" $(CLUSTER_VT_FLAT) VT_SLEW=$(CLUSTER_VT_SLEW) VT_SETUP_MARGIN=$(CLUSTER_VT_SETUP) \
	  VT_STEPS="slew clock setup" VT_SWAPS=$@.tmp VT_REPORT=build/cluster/6_vt_balance_slow.rpt \
	  $(CLUSTER_STA) flow/scripts/cluster_vt_balance.tcl > build/cluster/6_vt_balance_slow.log 2>&1 \
	  || (tail -20 build/cluster/6_vt_balance_slow.log; exit 1)
	mv $@.tmp $@

# The clock balance again at the fast corner, on top of the slow corner's swaps, then hold: the
# tree cells above registers that miss hold are made faster where no other path loses (run 36).
build/cluster/6_vt_swaps_fast.txt: $(call src,build/cluster/6_vt_swaps_slow.txt $(CLUSTER_VT_DEPS))
	FLAT_CORNER=fast FLAT_LIBS="$(FLOW_FAST_LIBS)" $(CLUSTER_VT_FLAT) VT_PRESWAPS=$< \
	  VT_STEPS="clock hold" VT_HOLD_MARGIN=$(CLUSTER_VT_HOLD) VT_SWAPS=$@.tmp VT_REPORT=build/cluster/6_vt_balance_fast.rpt \
	  $(CLUSTER_STA) flow/scripts/cluster_vt_balance.tcl > build/cluster/6_vt_balance_fast.log 2>&1 \
	  || (tail -20 build/cluster/6_vt_balance_fast.log; exit 1)
	mv $@.tmp $@

# Setup at the slow corner once more, since the hold swaps speed capturing branches up.
build/cluster/6_vt_swaps.txt: $(call src,build/cluster/6_vt_swaps_fast.txt $(CLUSTER_VT_DEPS))
	FLAT_CORNER=slow FLAT_LIBS="$(FLOW_SLOW_LIBS)" $(CLUSTER_VT_FLAT) VT_PRESWAPS=$< VT_SETUP_MARGIN=$(CLUSTER_VT_SETUP) \
	  VT_STEPS="setup" VT_SWAPS=$@.tmp VT_REPORT=build/cluster/6_vt_balance_check.rpt \
	  $(CLUSTER_STA) flow/scripts/cluster_vt_balance.tcl > build/cluster/6_vt_balance_check.log 2>&1 \
	  || (tail -20 build/cluster/6_vt_balance_check.log; exit 1)
	mv $@.tmp $@

build/cluster/6_vt.odb: $(call src,build/cluster/6_route.odb build/cluster/6_vt_swaps.txt flow/scripts/cluster_vt_apply.tcl)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ VT_SWAPS=build/cluster/6_vt_swaps.txt \
	  $(CLUSTER_OPENROAD) -log build/cluster/6_vt.log flow/scripts/cluster_vt_apply.tcl

# The last misses, fixed by ECO on the routed top (run 38): the far scan inputs' repeater chains
# rebuilt along the channels (slow corner; off, see CLUSTER_FIX_PORTS), then nets with a load
# near the slew limit split by location and port paths short of hold given delay buffers (fast
# corner); each session loads one corner and reads the SPEF ahead of the SDC, as sign-off does.
# Only the nets that the edits touched are routed, among frozen ones, as the ECO revision's are.
# Rounds of the router's own check then route again the nets beside the markers that the router
# cannot see against frozen nets (route_check.tcl; run 40: 25, 2, then none). A list of marker
# pairs named by sign-off on one route (run 38c's) is not given: its nets are that route's, and
# the clean rebuild of run 44 stopped on a name that its own fix stage had not made.
CLUSTER_FIX_MARKERS ?=
# The port chains' rebuild is off: along the channel between the tile rows it slowed the top's
# clock trunk and broke the flat skew (run 38c).
CLUSTER_FIX_PORTS    := 0
# Routed nets within this reach (um) of the fix's nets stay regular nets for the router, which
# holds its wires to corner spacing only against those. Every other net is frozen (-1), as for
# the ECO revision; sign-off's routing check then found 28 corner-spacing markers after run
# 38c's route and 25 after 38e's, where the pairs' second route made new ones against their own
# frozen neighbours. A reach of 0.2 um (run 38f) left 1,252 nets beside 57 open ones to the
# router, whose first pass took 11 minutes with 255 markers and its second over 10; it was
# stopped for time. The check's rounds in route_attempts.tcl took the place of both (run 40).
CLUSTER_FIX_HALO     := -1

build/cluster/fix/1_ports.odb build/cluster/fix/1_ports.rpt &: $(call src,build/cluster/6_vt.odb build/cluster/6_vt_before.spef \
                          flow/scripts/cluster_fix_ports.tcl flow/scripts/libraries.tcl constraints/cluster.sdc \
                          $(CLUSTER_TILE_VIEWS)/tile_slow.lib)
	@mkdir -p build/cluster/fix
	FLOW_CORNERS=slow FLOW_INPUT=build/cluster/6_vt.odb FLOW_SPEF=build/cluster/6_vt_before.spef FLOW_SDC=constraints/cluster.sdc \
	  FIX_OUTPUT=build/cluster/fix FIX_PORTS=$(CLUSTER_FIX_PORTS) $(CLUSTER_LIBRARIES) \
	  $(CLUSTER_OPENROAD) -log build/cluster/fix/1_ports.log flow/scripts/cluster_fix_ports.tcl

build/cluster/fix/2_edit.odb build/cluster/fix/2_open_nets.txt build/cluster/fix/2_edits.rpt &: $(call src,build/cluster/fix/1_ports.odb \
                          build/cluster/6_vt_before.spef flow/scripts/cluster_fix.tcl flow/scripts/libraries.tcl \
                          constraints/cluster.sdc $(CLUSTER_TILE_VIEWS)/tile_fast.lib)
	@mkdir -p build/cluster/fix
	FLOW_CORNERS=fast FLOW_INPUT=build/cluster/fix/1_ports.odb FLOW_SPEF=build/cluster/6_vt_before.spef FLOW_SDC=constraints/cluster.sdc \
	  FIX_OUTPUT=build/cluster/fix $(CLUSTER_LIBRARIES) \
	  $(CLUSTER_OPENROAD) -log build/cluster/fix/2_edit.log flow/scripts/cluster_fix.tcl

build/cluster/fix/3_route.odb build/cluster/fix/3_routed_nets.txt &: $(call src,build/cluster/fix/2_edit.odb build/cluster/fix/2_open_nets.txt \
                          flow/scripts/route_attempts.tcl $(CLUSTER_FIX_MARKERS) flow/scripts/eco_route.tcl flow/scripts/route_frozen.tcl \
                          flow/scripts/route_check.tcl)
	ECO_OUTPUT=build/cluster/fix ECO_THREADS=$(CLUSTER_THREADS) ECO_MARKERS=$(CLUSTER_FIX_MARKERS) \
	  FLOW_SIGNAL_LAYERS=M2-M7 FLOW_CLOCK_LAYERS=M4-M7 FLOW_ECO_HALO=$(CLUSTER_FIX_HALO) \
	  tclsh flow/scripts/route_attempts.tcl > build/cluster/fix/3_route.log 2>&1 || (tail -20 build/cluster/fix/3_route.log; exit 1)

build/cluster/6_final.odb build/cluster/6_final.v build/cluster/6_final.def build/cluster/6_final.spef &: $(call src,build/cluster/fix/3_route.odb \
                          flow/scripts/cluster_final.tcl constraints/cluster.sdc)
	FLOW_INPUT=$< FLOW_OUTPUT=build/cluster/6_final.odb FLOW_SDC=constraints/cluster.sdc $(CLUSTER_LIBRARIES) \
	  $(CLUSTER_OPENROAD) -log build/cluster/6_final.log flow/scripts/cluster_final.tcl


# The technology file names the LEFs relative to the DEF's folder, as the stream-out reads them.
build/cluster/klayout.lyt: $(call src,$(CLUSTER_TILE_VIEWS)/tile.lef)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $@ --reference-dir build/cluster \
	  --lef-files $(FLOW_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(CLUSTER_TILE_VIEWS)/tile.lef)

# The tile's SRAMs are empty cells in its GDS, as the kit has no layout of them.
build/cluster/6_final.gds: $(call src,build/cluster/6_final.def build/cluster/klayout.lyt $(CLUSTER_TILE_GDS) scripts/gds_timeless.py)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cluster -rd in_def=build/cluster/6_final.def \
	  -rd in_files="$(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CLUSTER_TILE_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=build/cluster/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > build/cluster/6_final_gds.log 2>&1 || (cat build/cluster/6_final_gds.log; exit 1)
	$(call gds_timeless,$@)

build/cluster/cluster.png: $(call src,build/cluster/6_final.odb scripts/layout_shapes.tcl scripts/layout_picture.py)
	$(call layout_picture,$<,build/cluster/cluster.shapes,$@,640)

# ============================================================================
# Checks
# ============================================================================

.PHONY: cluster-checks check-flat-timing check-cluster-skew check-channels check-vt-share check-reset-x \
        check-flat-timing-bad check-cluster-skew-bad check-channels-bad check-vt-share-bad check-reset-x-bad

cluster-checks: check-flat-timing check-cluster-skew check-channels check-vt-share check-reset-x scan-sim-cluster

# Parasitics are sign-off's own extraction where a run left them, the flow's otherwise.
flat_spef       = $(firstword $(wildcard build/signoff/$(1)/parasitics/$(2).spef) $(3))
CLUSTER_FLAT     = FLAT_TOP_NETLIST=build/cluster/6_final.v FLAT_TILE_NETLIST=$(CLUSTER_TILE_NETLIST)
CLUSTER_FLAT_SS  = FLAT_CORNER=slow FLAT_LIBS="$(FLOW_SLOW_LIBS)" $(CLUSTER_FLAT) \
                   FLAT_TOP_SPEF=$(call flat_spef,cluster,SS,build/cluster/6_final.spef) \
                   FLAT_TILE_SPEF=$(call flat_spef,tile,SS,$(CLUSTER_TILE_SPEF))
CLUSTER_FLAT_FF  = FLAT_CORNER=fast FLAT_LIBS="$(FLOW_FAST_LIBS)" $(CLUSTER_FLAT) \
                   FLAT_TOP_SPEF=$(call flat_spef,cluster,FF,build/cluster/6_final.spef) \
                   FLAT_TILE_SPEF=$(call flat_spef,tile,FF,$(CLUSTER_TILE_SPEF))
CLUSTER_STA      = sta -no_splash -threads $(CLUSTER_THREADS) -exit

# The functional mode's logs keep their names (flat_timing_slow.log, flat_timing_fast.log); the
# shift mode's are flat_timing_shift_slow.log and flat_timing_shift_fast.log.
check-flat-timing: build/cluster/6_final.v build/cluster/6_final.spef $(CLUSTER_TILE_NETLIST)
	status=0; \
	for mode in func shift; do \
	  log=build/cluster/flat_timing_$$(test $$mode = func || echo shift_); \
	  $(CLUSTER_FLAT_SS) FLAT_SDC=constraints/cluster_$$mode.sdc \
	    $(CLUSTER_STA) scripts/flat_timing.tcl > $${log}slow.log 2>&1 || status=1; \
	  echo "$$mode: $$(grep '^flat_timing:' $${log}slow.log | tr '\n' ' ')"; \
	  $(CLUSTER_FLAT_FF) FLAT_SDC=constraints/cluster_$$mode.sdc \
	    $(CLUSTER_STA) scripts/flat_timing.tcl > $${log}fast.log 2>&1 || status=1; \
	  echo "$$mode: $$(grep '^flat_timing:' $${log}fast.log | tr '\n' ' ')"; \
	done; \
	test $$status -eq 0

check-cluster-skew: build/cluster/6_final.v build/cluster/6_final.spef $(CLUSTER_TILE_NETLIST)
	$(CLUSTER_FLAT_SS) FLAT_SDC=constraints/cluster_func.sdc \
	  $(CLUSTER_STA) scripts/flat_skew.tcl > build/cluster/flat_skew_slow.log 2>&1; \
	  slow=$$?; grep '^flat_skew:' build/cluster/flat_skew_slow.log; \
	$(CLUSTER_FLAT_FF) FLAT_SDC=constraints/cluster_func.sdc \
	  $(CLUSTER_STA) scripts/flat_skew.tcl > build/cluster/flat_skew_fast.log 2>&1; \
	  fast=$$?; grep '^flat_skew:' build/cluster/flat_skew_fast.log; \
	test $$slow -eq 0 -a $$fast -eq 0

check-channels: build/cluster/3_place.odb
	CHECK_DB=$< $(CLUSTER_OPENROAD) -log build/cluster/check_channels.log scripts/check_channels.tcl

check-vt-share: build/cluster/6_final.v $(CLUSTER_TILE_NETLIST)
	tclsh scripts/check_vt_share.tcl build/cluster/6_final.v cluster $(CLUSTER_TILE_NETLIST) tile

check-reset-x:
	tclsh scripts/reset_xcheck.tcl -bench scripts/reset_xcheck_tile.sv -work build/cluster/reset_x_tile \
	  $(TILE_RTL) $(wildcard tb/models/*.v)
	tclsh scripts/reset_xcheck.tcl -bench scripts/reset_xcheck_cluster.sv -work build/cluster/reset_x_cluster \
	  $(CLUSTER_RTL) $(wildcard tb/models/*.v)

# Each check must fail on its bad input.
check-flat-timing-bad: build/cluster/6_final.v build/cluster/6_final.spef $(CLUSTER_TILE_NETLIST)
	! $(CLUSTER_FLAT_SS) FLAT_SDC="constraints/cluster_func.sdc tests/cases/flat_timing_fast_clock.sdc" \
	  $(CLUSTER_STA) scripts/flat_timing.tcl > build/cluster/flat_timing_bad.log 2>&1
	grep -q '^flat_timing: FAIL setup$$' build/cluster/flat_timing_bad.log
	! $(CLUSTER_FLAT_SS) FLAT_SDC="constraints/cluster_func.sdc tests/cases/flat_timing_slew_limit.sdc" \
	  $(CLUSTER_STA) scripts/flat_timing.tcl > build/cluster/flat_timing_bad_slew.log 2>&1
	grep -q '^flat_timing: FAIL slew$$' build/cluster/flat_timing_bad_slew.log
	! $(CLUSTER_FLAT_SS) FLAT_SDC="constraints/cluster_func.sdc tests/cases/flat_timing_reset_bound.sdc" \
	  $(CLUSTER_STA) scripts/flat_timing.tcl > build/cluster/flat_timing_bad_reset.log 2>&1
	grep -q '^flat_timing: FAIL reset$$' build/cluster/flat_timing_bad_reset.log
	! $(CLUSTER_FLAT_SS) FLAT_SDC="constraints/cluster_func.sdc tests/cases/flat_timing_reset_cut.sdc" \
	  $(CLUSTER_STA) scripts/flat_timing.tcl > build/cluster/flat_timing_bad_reset_cut.log 2>&1
	grep -q '^flat_timing: FAIL reset path to s_axis_tready, m_axis_tvalid not found$$' build/cluster/flat_timing_bad_reset_cut.log

check-cluster-skew-bad: build/cluster/6_final.v build/cluster/6_final.spef $(CLUSTER_TILE_NETLIST)
	! $(CLUSTER_FLAT_SS) FLAT_SDC="constraints/cluster_func.sdc tests/cases/flat_skew_late_branch.sdc" \
	  $(CLUSTER_STA) scripts/flat_skew.tcl > build/cluster/flat_skew_bad.log 2>&1
	grep -q '^flat_skew: slow  clk .* FAIL$$' build/cluster/flat_skew_bad.log

check-channels-bad: build/cluster/3_place.odb
	CHECK_DB=$< CHECK_OUTPUT=build/cluster/channel_wide.odb $(CLUSTER_OPENROAD) tests/cases/channel_wide.tcl
	! CHECK_DB=build/cluster/channel_wide.odb $(CLUSTER_OPENROAD) -log build/cluster/check_channels_bad.log \
	  scripts/check_channels.tcl
	grep -q '^FAIL   u_tile_0_2 u_tile_0_3' build/cluster/check_channels_bad.log

check-vt-share-bad:
	! tclsh scripts/check_vt_share.tcl tests/cases/vt_share_slvt.v vt_share_slvt > build/cluster/vt_share_bad.log
	grep -Eq '^FAIL +vt_share_slvt +8 +3 +1 +37.5$$' build/cluster/vt_share_bad.log

check-reset-x-bad:
	! tclsh scripts/reset_xcheck.tcl -bench scripts/reset_xcheck_tile.sv -work build/cluster/reset_x_bad \
	  tests/cases/reset_xcheck_tile_bad.sv > build/cluster/reset_x_bad.log
	grep -q '^reset_xcheck: e_out_valid unknown at cycle 0$$' build/cluster/reset_x_bad.log

# ============================================================================
# Cell census
# ============================================================================

.PHONY: cell-census cell-census-bad

# The database is named on the command line (make cell-census CENSUS_DB=...) and is read as it
# is: it is no prerequisite, so that make never rebuilds a routed stage for a census.
CENSUS_DB      ?= build/cluster/6_final.odb
CENSUS_NETLIST ?= build/cluster/1_synth.v
CENSUS_LOG      = build/census/$(subst /,_,$(basename $(CENSUS_DB))).log
CENSUS_OPENROAD = openroad -no_init -no_splash -exit -threads 1

cell-census:
	@mkdir -p build/census
	CENSUS_DB=$(CENSUS_DB) CENSUS_NETLIST=$(CENSUS_NETLIST) \
	  $(CENSUS_OPENROAD) -log $(CENSUS_LOG) scripts/cell_census.tcl

# The census must fail on a missing database and on a cell of no known kind.
cell-census-bad:
	@mkdir -p build/census
	rm -f build/census/missing.odb
	! CENSUS_DB=build/census/missing.odb $(CENSUS_OPENROAD) scripts/cell_census.tcl > build/census/missing.log 2>&1
	grep -q 'ORD-0007' build/census/missing.log
	CENSUS_DB=$(CENSUS_DB) CENSUS_OUTPUT=build/census/unknown_cell.odb $(CENSUS_OPENROAD) tests/cases/census_unknown_cell.tcl
	! CENSUS_DB=build/census/unknown_cell.odb $(CENSUS_OPENROAD) -log build/census/unknown_cell.log scripts/cell_census.tcl
	grep -q '^other     spare_nand_0 (NAND2x2_ASAP7_75t_R)$$' build/census/unknown_cell.log
	grep -q '^cell_census: FAIL 1 cells of no known kind$$' build/census/unknown_cell.log
	rm -f build/census/unknown_cell.odb
