# ============================================================================
# final.tcl  Fill, final database, netlist and extracted parasitics
# ============================================================================

source flow/lib/common.tcl

read_db $output/markers.odb

# ============================================================================
# Fill
# ============================================================================

# SLVT cells, which the repairs may use, sit in rows that only SLVT fill can
# close (DPL-0050), so each filler goes in with its SLVT twin.
set fillers [concat $setup(filler_cells) [lmap cell $setup(filler_cells) {string map {_ASAP7_75t_L _ASAP7_75t_SL} $cell}]]
filler_placement $fillers
global_connect
check_placement -verbose

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $output/final.odb
write_def $output/final.def
write_verilog -remove_cells [concat [list $setup(tap_cell)] $fillers] $output/final.v
puts "flow: wrote $output/final.odb, final.def and final.v"

# ============================================================================
# Parasitics and timing
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $setup(rcx_rules)
write_spef $output/final.spef

read_timing_views $setup(slow)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $output/final.spef
report_timing_stage final
set figures [instance_figures]
lappend figures {*}[timing_figures $setup(slow)] {*}[hold_figures] {*}[clock_figures]

# Spread over the registers alone, the SRAMs and hardened blocks left out
set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $block(clock)] {
    lappend times [dict get $corners $setup(slow)]
}
lappend figures register_skew_ps_$setup(slow) \
    [format %.1f [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]]
lappend figures slvt_share_pct [slvt_share]
record_figures final $figures
