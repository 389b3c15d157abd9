# a flop with no scan version must stop the swap
read_db $::env(SCAN_DB_IN)
set block [ord::get_db_block]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQx4_ASAP7_75t_L] bad_flop_without_scan]
[$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
unset ::env(SCAN_DB_IN)
source $::env(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
