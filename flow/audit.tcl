# ============================================================================
# audit.tcl : wiring, supplies and macros of a saved stage
# ============================================================================

set stage    $::env(STAGE)
set input_db $::env(FLOW_DIR)/$stage.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set findings [dict create]

proc note {item count detail} {
    dict set ::findings $item [list $count $detail]
}

# ============================================================================
# Signal nets
# ============================================================================

# A net with a driver and a load must have wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
note unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]

# An input pin reaches its first cell within 100 um, about 20 fF of wire,
# so that the top drives a small pin and the timing model, which lumps the
# wire into the pin, keeps to the flat timing. A buffer that placement put
# on a port net ahead of the port buffers passes for the port's buffer
# however far from the pin it stands.
set port_wire_limit 100.0
set long_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    if {$length > $port_wire_limit} {
        lappend long_ports [format "%s %.0f um" [$bterm getName] $length]
    }
}
note long_input_port_nets [llength $long_ports] [lrange $long_ports 0 9]

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every cell and macro sits on a supply net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend floating [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
note unconnected_supply_pins [llength $floating] [lrange $floating 0 9]

# ============================================================================
# Macros
# ============================================================================

# A macro lies inside the core, on the placement grid, fixed, and clear of
# every other macro
set core  [$block getCoreArea]
set site_width  [expr {round(0.46 * $dbu)}]
set row_height  [expr {round(2.72 * $dbu)}]
set bad_macros {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 &&
                       ([$box yMin] - [$core yMin]) % $row_height == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!$inside || !$on_grid || !$fixed} {
        lappend bad_macros "[$inst getName] (inside $inside, grid $on_grid, fixed $fixed)"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[lindex $a 0] < [lindex $b 0] &&
            [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] &&
            [lindex $a 2] < [lindex $b 4] && [lindex $b 2] < [lindex $a 4]} {
            lappend bad_macros "[lindex $a 0] overlaps [lindex $b 0]"
        }
    }
}
note illegal_macros [llength $bad_macros] $bad_macros

# ============================================================================
# Names
# ============================================================================

# A netlist reader refuses a cell and a net of one name
set clashes {}
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        lappend clashes [$inst getName]
    }
}
note name_clashes [llength $clashes] [lrange $clashes 0 9]

# ============================================================================
# Report
# ============================================================================

set report [open $flow_dir/reports/${stage}_audit.txt w]
dict for {item value} $findings {
    lassign $value count detail
    puts $report [format "%-26s %8d  %s" $item $count $detail]
}
close $report

set channel [open $flow_dir/reports/${stage}_audit.txt]
puts [read $channel]
close $channel
