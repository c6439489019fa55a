# ============================================================================
# chain_mixed_clock.tcl  Ring flop moved into the core chain
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
foreach instance [$chip_block getInsts] {
    set name [$instance getName]
    if {$name eq "u_ring_node.ring_stop_reg"} { set ring $instance }
    if {[string match {tile_data\\\[200\\\]_reg} $name]} { set core $instance }
}

# The ring flop leaves its own chain, whose next flop takes its SI.
set ring_in [[$ring findITerm SI] getNet]
set ring_out [[$ring findITerm QN] getNet]
foreach iterm [$ring_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $ring_in
    }
}

# It then sits ahead of a core flop.
set core_in [[$core findITerm SI] getNet]
[$ring findITerm SI] disconnect
[$ring findITerm SI] connect $core_in
[$core findITerm SI] disconnect
[$core findITerm SI] connect $ring_out
write_db $::env(CASE_OUTPUT)
