# ============================================================================
# census_unknown_cell.tcl : routed top with one cell of no known kind
# ============================================================================

read_db $::env(CENSUS_DB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
odb::dbInst_create $block $master spare_nand_0
write_db $::env(CENSUS_OUTPUT)
