# Bad netlist for scripts/divider_paths.py: a phase register fed straight from the clk_pair divider flop

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set divider [lindex [lmap inst [$block getInsts] {
  expr {[string match u_clocks/u_pair_divider/divided* [$inst getName]] ? $inst : [continue]}
}] 0]
set phase [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] u_request/phase_from_divider]
[$phase findITerm D] connect [[$divider findITerm Q] getNet]

write_db $::env(BAD_DB)
