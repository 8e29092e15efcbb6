# ============================================================================
# synth.tcl : hierarchical synthesis with inferred clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ============================================================================
# Generic synthesis
# ============================================================================

# Every unit keeps its module, so that cells can be counted by unit and placed by query.
synth -run :fine
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
opt -purge

# ============================================================================
# Clock gates
# ============================================================================

# The test enable is tied low here and joined to scan_en when the chains are stitched. Modules
# named in CLOCK_GATE_EXCLUDE keep their load enables as multiplexers.
set gated *
if {[info exists ::env(CLOCK_GATE_EXCLUDE)] && $::env(CLOCK_GATE_EXCLUDE) ne ""} {
  set gated [list * {*}$::env(CLOCK_GATE_EXCLUDE) %d]
}
clockgate -pos $::env(CLOCK_GATE_CELL) $::env(CLOCK_GATE_PINS) -tie_lo $::env(CLOCK_GATE_TEST_PIN) \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) {*}$gated

# ============================================================================
# Mapping
# ============================================================================

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
}

# Flops keep the name of the register they hold.
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt

setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty {*}$dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
