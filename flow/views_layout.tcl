# ============================================================================
# views_layout.tcl : abstract, netlists and parasitics of the routed block
# ============================================================================

source flow/config.tcl
set_thread_count $thread_count

set views_dir $::env(VIEWS_DIR)
set stem      $views_dir/$design_top
set check_dir $views_dir/check
file mkdir $views_dir $check_dir

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# ============================================================================
# Abstract
# ============================================================================

# Every layer that the block uses is blocked over the whole outline, the
# keep-out included, and the pins keep their routed shapes. The supply pins
# are the strap ends on the boundary.
write_abstract_lef -bloat_occupied_layers $stem.lef

# ============================================================================
# Netlists
# ============================================================================

write_verilog $stem.v
write_verilog -include_pwr_gnd $stem.pg.v

# ============================================================================
# Parasitics
# ============================================================================

# One extraction for each rule set, as the stage reports and sign-off do:
# the maximum rules go with the slow corner and the minimum with the fast
extract_parasitics -ext_model_file $rc_rules
write_spef $stem.max.spef

extract_parasitics -ext_model_file $rc_rules_min
write_spef $stem.min.spef

# ============================================================================
# Model harness
# ============================================================================

# The timing model is checked in a top that holds one instance of it, with
# every port wired straight through
set directions {}
set bits {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
        dict lappend bits $name $bit
    }
    dict set directions $name [string tolower [$term getIoType]]
}

set names [lsort [dict keys $directions]]
set channel [open $check_dir/harness.v w]
puts $channel "module ${design_top}_harness ([join $names {, }]);"
foreach name $names {
    set range ""
    if {[dict exists $bits $name]} {
        set indices [dict get $bits $name]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $channel "  [dict get $directions $name] $range$name;"
}
set connections [lmap name $names {string cat ".$name" "($name)"}]
puts $channel "  $design_top u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
