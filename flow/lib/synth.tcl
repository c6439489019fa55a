# ============================================================================
# synth.tcl  Yosys synthesis of one level to LVT cells
# ============================================================================
#
# Run from the project root: yosys -c flow/lib/synth.tcl, with FLOW_BLOCK,
# FLOW_OUTPUT and FLOW_SOURCES set by flow/flow.mk.

yosys -import

foreach name {FLOW_BLOCK FLOW_OUTPUT FLOW_SOURCES FLOW_SETUP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth: $name is not set"
    }
}
set output $::env(FLOW_OUTPUT)
source $::env(FLOW_SETUP)
source flow/$::env(FLOW_BLOCK)/setup.tcl
file mkdir $output/reports

# A level's own margin fit replaces the set-up's value
foreach name [array names block margin,*] {
    set setup($name) $block($name)
}

set slow_lib $setup(lib,$setup(slow))
set dont_use {}
foreach cell $setup(synthesis_dont_use) {
    lappend dont_use -dont_use $cell
}

# ============================================================================
# Read
# ============================================================================

# Kit cells that the RTL instantiates (clock gates, SRAMs) resolve to these
# black boxes.
read_liberty -lib $slow_lib
foreach macro $setup(macros) {
    read_liberty -lib $setup(lib,$macro)
}

set slang_arguments [list --top $block(name) --ignore-assertions]
foreach module $block(black_boxes) {
    lappend slang_arguments --blackboxed-module $module
}
read_slang {*}$slang_arguments {*}$::env(FLOW_SOURCES)
hierarchy -check -top $block(name)

# The front end passes a black box's local parameters to its instances, which
# the netlist readers refuse for a cell with a fixed view, so they are dropped.
foreach module $block(black_boxes) {
    set dump [tee -q -s result.string dump t:$module]
    foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        setparam -unset $parameter t:$module
    }
}
tee -q -o $output/reports/synth_hierarchy.txt stat -top $block(name)

# ============================================================================
# Generic synthesis
# ============================================================================

# Without an adder map and without ABC inside synth, ABC maps the whole
# netlist once, for delay, after the flops are fixed.
synth -top $block(name) -flatten -noabc
opt -purge

# Flops take the name of the register they hold, which scan exclusion and
# later patches find them by.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ============================================================================
# Flops
# ============================================================================

dfflibmap -liberty $slow_lib {*}$dont_use
opt -purge
setundef -zero

# The first stage of every synchronizer and both stages of the reset
# synchronizers stay off the scan chains. They are found by their source
# file, since flattening gives a second stage the name of the net it drives.
set unscanned [open $output/unscanned_flops.txt w]
foreach {module pattern} $block(unscanned_flops) {
    foreach path [split [string trim [tee -q -s result.string select -list t:DFF* "a:src=*/$module.sv:*" %i]] "\n"] {
        set name [string trimleft [string range $path [expr {[string first / $path] + 1}] end] "\\"]
        if {$name eq "" || ![string match $pattern $name]} continue
        puts $unscanned $name
    }
}
close $unscanned

# ============================================================================
# Logic mapping
# ============================================================================

set target [expr {$block(period) - $block(setup_uncertainty) - $setup(margin,synthesis)}]
set constraints [open $output/abc.constr w]
puts $constraints "set_driving_cell $setup(port_buffer)"
puts $constraints "set_load $block(output_load)"
close $constraints

abc -D $target -liberty $slow_lib {*}$dont_use -constr $output/abc.constr
opt_clean -purge

hilomap -singleton -hicell {*}$setup(tie_high) -locell {*}$setup(tie_low)
insbuf -buf $setup(port_buffer) A Y
opt_clean -purge

# ============================================================================
# Checks and netlist
# ============================================================================

tee -o $output/reports/synth_check.txt check -assert -mapped
tee -o $output/reports/synth_stat.txt stat -top $block(name) -liberty $slow_lib \
    {*}[concat {*}[lmap macro $setup(macros) {list -liberty $setup(lib,$macro)}]]

write_verilog -noattr -noexpr -nohex -nodec $output/synth.v
