# ============================================================================
# eco.mk : ECO revision of the cluster, its views and checks
# ============================================================================

ECO_THREADS  := 4
ECO_OPENROAD  = openroad -no_init -no_splash -exit -threads $(ECO_THREADS)
ECO_BASE     := build/cluster/6_final.odb
ECO_SDC       = eco/cluster_eco.sdc eco/cluster_eco_ports.sdc constraints/cluster.sdc

.PHONY: eco eco-edit eco-route eco-final eco-gds eco-signoff eco-checks eco-check-flat-timing eco-check-skew \
        eco-check-channels eco-check-vt-share eco-check-reset-x eco-scan-sim eco-check-pins eco-check-pins-bad eco-pin-paths

eco: eco-gds
eco-edit: build/eco/2_edit.odb
eco-route: build/eco/3_route.odb
eco-final: build/eco/6_final.odb
eco-gds: build/eco/6_final.gds

# ============================================================================
# Edits
# ============================================================================

# The egress pins move to the north third of the east edge and their nets lose their wires; the
# pin paths are timed at the ECO budgets, and a path under ECO_PIN_MARGIN (ps) gets a stronger
# buffer at its pin, or, where the pin drives a chain of hold buffers, a faster threshold for
# each buffer of the chain, with the fast corner's hold kept above ECO_HOLD_MARGIN. Each step
# writes its database.
build/eco/1_pins.odb build/eco/2_edit.odb build/eco/2_open_nets.txt &: $(call src,$(ECO_BASE) eco/cluster_eco_edit.tcl \
                          flow/scripts/libraries.tcl $(ECO_SDC) $(CLUSTER_TILE_VIEWS)/tile_slow.lib $(CLUSTER_TILE_VIEWS)/tile_fast.lib)
	@mkdir -p build/eco
	ECO_INPUT=$(ECO_BASE) ECO_OUTPUT=build/eco ECO_SDC=eco/cluster_eco.sdc $(CLUSTER_LIBRARIES) \
	  $(ECO_OPENROAD) -log build/eco/2_edit.log eco/cluster_eco_edit.tcl

# ============================================================================
# Routing
# ============================================================================

# Only the ECO's nets are routed, every other net frozen as it is (FLOW_ECO_HALO = -1). The
# router left two corner-spacing markers against frozen nets that only sign-off's routing check
# found; the pairs it named are routed once more (ECO_MARKERS), which came out clean (run 35).
# Since run 40 the router's own check runs in rounds after the route (route_check.tcl) and
# routes again the nets beside any marker that it finds. The pairs of run 37 are no longer given:
# they name nets of that base's route (net573), which a rebuilt base need not have (run 44).
ECO_MARKERS ?=

build/eco/3_route.odb build/eco/3_routed_nets.txt &: $(call src,build/eco/2_edit.odb build/eco/2_open_nets.txt \
                       flow/scripts/route_attempts.tcl $(ECO_MARKERS) flow/scripts/eco_route.tcl flow/scripts/route_frozen.tcl \
                       flow/scripts/route_check.tcl)
	ECO_OUTPUT=build/eco ECO_THREADS=$(ECO_THREADS) ECO_MARKERS=$(ECO_MARKERS) \
	  FLOW_SIGNAL_LAYERS=M2-M7 FLOW_CLOCK_LAYERS=M4-M7 FLOW_ECO_HALO=-1 \
	  tclsh flow/scripts/route_attempts.tcl > build/eco/3_route.log 2>&1 || (tail -20 build/eco/3_route.log; exit 1)

# ============================================================================
# Final database and views
# ============================================================================

build/eco/6_final.odb build/eco/6_final.v build/eco/6_final.def build/eco/6_final.spef &: $(call src,build/eco/3_route.odb \
                       flow/scripts/cluster_final.tcl $(ECO_SDC))
	FLOW_INPUT=build/eco/3_route.odb FLOW_OUTPUT=build/eco/6_final.odb FLOW_SDC=eco/cluster_eco.sdc $(CLUSTER_LIBRARIES) \
	  $(ECO_OPENROAD) -log build/eco/6_final.log flow/scripts/cluster_final.tcl

# The technology file names the LEFs relative to the DEF's folder, as the stream-out reads them.
build/eco/klayout.lyt: $(call src,$(CLUSTER_TILE_VIEWS)/tile.lef)
	@mkdir -p build/eco
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $@ --reference-dir build/eco \
	  --lef-files $(FLOW_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(CLUSTER_TILE_VIEWS)/tile.lef)

build/eco/6_final.gds: $(call src,build/eco/6_final.def build/eco/klayout.lyt $(CLUSTER_TILE_GDS) scripts/gds_timeless.py)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cluster -rd in_def=build/eco/6_final.def \
	  -rd in_files="$(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(CLUSTER_TILE_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=build/eco/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > build/eco/6_final_gds.log 2>&1 || (cat build/eco/6_final_gds.log; exit 1)
	$(call gds_timeless,$@)

# ============================================================================
# Sign-off and checks
# ============================================================================

eco-signoff: build/eco/6_final.gds
	signoff run signoff/cluster_eco.toml -j $(ECO_THREADS) --out build/signoff/cluster_eco

eco-checks: eco-check-flat-timing eco-check-skew eco-check-channels eco-check-vt-share eco-check-reset-x eco-scan-sim \
            eco-check-pins

ECO_FLAT     = FLAT_TOP_NETLIST=build/eco/6_final.v FLAT_TILE_NETLIST=$(CLUSTER_TILE_NETLIST)
ECO_FLAT_SS  = FLAT_CORNER=slow FLAT_LIBS="$(FLOW_SLOW_LIBS)" $(ECO_FLAT) \
               FLAT_TOP_SPEF=$(call flat_spef,cluster_eco,SS,build/eco/6_final.spef) \
               FLAT_TILE_SPEF=$(call flat_spef,tile,SS,$(CLUSTER_TILE_SPEF))
ECO_FLAT_FF  = FLAT_CORNER=fast FLAT_LIBS="$(FLOW_FAST_LIBS)" $(ECO_FLAT) \
               FLAT_TOP_SPEF=$(call flat_spef,cluster_eco,FF,build/eco/6_final.spef) \
               FLAT_TILE_SPEF=$(call flat_spef,tile,FF,$(CLUSTER_TILE_SPEF))
ECO_STA      = sta -no_splash -threads $(ECO_THREADS) -exit

# Both modes at both corners, at the ECO budgets
eco-check-flat-timing: build/eco/6_final.v build/eco/6_final.spef $(CLUSTER_TILE_NETLIST)
	status=0; \
	for mode in func shift; do \
	  $(ECO_FLAT_SS) FLAT_SDC=eco/cluster_eco_$$mode.sdc \
	    $(ECO_STA) scripts/flat_timing.tcl > build/eco/flat_timing_$${mode}_slow.log 2>&1 || status=1; \
	  echo "$$mode: $$(grep '^flat_timing:' build/eco/flat_timing_$${mode}_slow.log | tr '\n' ' ')"; \
	  $(ECO_FLAT_FF) FLAT_SDC=eco/cluster_eco_$$mode.sdc \
	    $(ECO_STA) scripts/flat_timing.tcl > build/eco/flat_timing_$${mode}_fast.log 2>&1 || status=1; \
	  echo "$$mode: $$(grep '^flat_timing:' build/eco/flat_timing_$${mode}_fast.log | tr '\n' ' ')"; \
	done; \
	test $$status -eq 0

eco-check-skew: build/eco/6_final.v build/eco/6_final.spef $(CLUSTER_TILE_NETLIST)
	$(ECO_FLAT_SS) FLAT_SDC=eco/cluster_eco_func.sdc \
	  $(ECO_STA) scripts/flat_skew.tcl > build/eco/flat_skew_slow.log 2>&1; \
	  slow=$$?; grep '^flat_skew:' build/eco/flat_skew_slow.log; \
	$(ECO_FLAT_FF) FLAT_SDC=eco/cluster_eco_func.sdc \
	  $(ECO_STA) scripts/flat_skew.tcl > build/eco/flat_skew_fast.log 2>&1; \
	  fast=$$?; grep '^flat_skew:' build/eco/flat_skew_fast.log; \
	test $$slow -eq 0 -a $$fast -eq 0

eco-check-channels: build/eco/6_final.odb
	CHECK_DB=$< $(ECO_OPENROAD) -log build/eco/check_channels.log scripts/check_channels.tcl

eco-check-vt-share: build/eco/6_final.v $(CLUSTER_TILE_NETLIST)
	tclsh scripts/check_vt_share.tcl build/eco/6_final.v cluster $(CLUSTER_TILE_NETLIST) tile

# The ECO changes no RTL, so the reset check of the base's RTL stands for it.
eco-check-reset-x: check-reset-x

eco-scan-sim: build/eco/6_final.v build/cluster/scan_chains.rpt $(CLUSTER_TILE_NETLIST)
	tclsh scripts/scan_shift_sim.tcl -top cluster -chains build/cluster/scan_chains.rpt \
	  -work build/eco/scan_sim build/eco/6_final.v $(CLUSTER_TILE_NETLIST)

# Worst stream pin paths at SS at both budgets, on the base's and the ECO's database
eco-pin-paths: build/eco/6_final.odb build/eco/6_final.spef $(ECO_BASE)
	FLOW_CORNERS=slow $(CLUSTER_LIBRARIES) PIN_LABEL=base PIN_DB=$(ECO_BASE) PIN_SDC=constraints/cluster_func.sdc \
	  PIN_SPEF=$(call flat_spef,cluster,SS,$(dir $(ECO_BASE))6_final.spef) \
	  $(ECO_OPENROAD) eco/report_pin_paths.tcl 2>&1 | grep '^pin_paths:' > build/eco/pin_paths.rpt.tmp
	FLOW_CORNERS=slow $(CLUSTER_LIBRARIES) PIN_LABEL=eco PIN_DB=build/eco/6_final.odb PIN_SDC=constraints/cluster_func.sdc \
	  PIN_SPEF=$(call flat_spef,cluster_eco,SS,build/eco/6_final.spef) \
	  $(ECO_OPENROAD) eco/report_pin_paths.tcl 2>&1 | grep '^pin_paths:' >> build/eco/pin_paths.rpt.tmp
	test $$(grep -c '^pin_paths:' build/eco/pin_paths.rpt.tmp) -eq 18
	mv build/eco/pin_paths.rpt.tmp build/eco/pin_paths.rpt
	cat build/eco/pin_paths.rpt

eco-check-pins: build/eco/6_final.odb build/eco/3_routed_nets.txt $(ECO_BASE)
	CHECK_BASE=$(ECO_BASE) CHECK_DB=$< CHECK_ROUTED=build/eco/3_routed_nets.txt \
	  $(ECO_OPENROAD) -log build/eco/check_pins.log eco/check_eco_pins.tcl

# The check must fail on a copy with one egress pin back at the middle, two pins swapped and
# the wire of a net beside them gone.
eco-check-pins-bad: build/eco/6_final.odb build/eco/3_routed_nets.txt $(ECO_BASE)
	CHECK_DB=$< CHECK_OUTPUT=build/eco/pins_bad.odb $(ECO_OPENROAD) tests/cases/eco_pins_bad.tcl
	! CHECK_BASE=$(ECO_BASE) CHECK_DB=build/eco/pins_bad.odb CHECK_ROUTED=build/eco/3_routed_nets.txt \
	  $(ECO_OPENROAD) -log build/eco/check_pins_bad.log eco/check_eco_pins.tcl
	grep -q '^FAIL  north_third  1 pins' build/eco/check_pins_bad.log
	grep -q '^FAIL  order' build/eco/check_pins_bad.log
	grep -q '^FAIL  other_wires  1 other nets' build/eco/check_pins_bad.log
