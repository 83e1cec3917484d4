# ============================================================================
# views_timing.tcl : timing model of one mode at one corner
# ============================================================================

source flow/config.tcl
source flow/views_ports.tcl
set_thread_count $thread_count

set mode      $::env(MODE)
set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set check_dir $views_dir/check
set name      ${design_top}_${mode}_$corner
file mkdir $check_dir

# Library and extraction rules of each corner. One corner a session, since
# with several loaded a fast model takes the slow corner's delays.
set corner_settings [dict create \
    ss [list $slow_lib max] \
    ff [list $fast_lib min]]
lassign [dict get $corner_settings $corner] cell_lib rc_side

# Delays of the clock-to-output arcs and clock tree paths of a model, early
# ones and late ones multiplied by their own factor
proc scale_clock_paths {model early late} {
    set result {}
    set group {}
    set depth 0
    foreach line [split $model "\n"] {
        if {!$depth && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            lappend result $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth} {
            continue
        }
        set factor ""
        if {[lsearch -regexp $group {timing_type\s*:\s*(rising|falling)_edge\s*;}] >= 0} {
            set factor [expr {[lsearch -regexp $group {sdf_cond}] >= 0 ? $early : $late}]
        } elseif {[lsearch -regexp $group {timing_type\s*:\s*min_clock_tree_path\s*;}] >= 0} {
            set factor $early
        } elseif {[lsearch -regexp $group {timing_type\s*:\s*max_clock_tree_path\s*;}] >= 0} {
            set factor $late
        }
        if {$factor ne ""} {
            set table ""
            set group [lmap line $group {
                if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
                    set line
                } elseif {$table in {cell_rise cell_fall} && [regexp {^(\s*(?:values\s*\(\s*)?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
                    set numbers [lmap number [split $numbers ,] {format %.5f [expr {$number * $factor}]}]
                    string cat $head "\"" [join $numbers ,] "\"" $tail
                } else {
                    set line
                }
            }]
        }
        lappend result {*}$group
        set group {}
    }
    return [join $result "\n"]
}

# ============================================================================
# Design
# ============================================================================

read_liberty $cell_lib
set libraries [list $cell_lib]
foreach master $sram_masters {
    set sram_lib $pdk_ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
    read_liberty $sram_lib
    lappend libraries $sram_lib
}
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
read_spef -name routed $views_dir/$design_top.$rc_side.spef

# ============================================================================
# Block constraints
# ============================================================================

# The block's own constraints of the mode give the mean clock arrival at the
# registers, which the port budgets count from, and the derates
set clock_tree_built 1
read_sdc -mode block constraints/$mode.sdc
set_mode block
set_propagated_clock [all_clocks]
define_scene block -mode block -liberty $libraries -spef routed

set clock_insertion {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    dict set clock_insertion $clock_name [format %.4f [mean_clock_arrival $clock_name block]]
}
set channel [open $views_dir/$name.insertion.tcl w]
puts $channel "# Mean clock insertion delay of $design_top in ns, $mode mode, $corner corner"
puts $channel "set clock_insertion [list $clock_insertion]"
close $channel

write_sdc -mode block $check_dir/$name.block.sdc
set channel [open $check_dir/$name.block.sdc]
set derates [lsearch -all -inline -regexp [split [read $channel] "\n"] {^set_timing_derate }]
close $channel
if {![llength $derates]} {
    error "constraints/$mode.sdc sets no derates"
}

# ============================================================================
# Model
# ============================================================================

# The model is written under the integration constraints with the block's
# derates, and without the port driver, which would otherwise be counted
# into every arc
read_sdc -mode integration constraints/integration_$mode.sdc
set_mode integration
set_propagated_clock [all_clocks]
foreach derate $derates {
    eval $derate
}
define_scene integration -mode integration -liberty $libraries -spef routed

write_timing_model -scene integration -library_name $name -cell_name $design_top $check_dir/$name.raw.lib

# ============================================================================
# Model header, area and leakage
# ============================================================================

# The writer gives a typical header and no leakage. The operating point is
# taken from the corner's cell library, the area is the outline that the
# block takes at the top, and the leakage is that of the whole block.
set channel [open $cell_lib]
set cell_text [read $channel]
close $channel
set operating {}
foreach key {nom_process nom_temperature nom_voltage} {
    if {![regexp "\\n\\s*$key\\s*:\\s*(\[0-9.eE+-\]+)\\s*;" $cell_text -> value]} {
        error "$cell_lib gives no $key"
    }
    dict set operating $key $value
}
if {![regexp {\n\s*(operating_conditions\s*\(\s*"?([^")]+)"?\s*\)\s*\{[^\}]*\})} $cell_text -> conditions condition_name]} {
    error "$cell_lib gives no operating conditions"
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]

set power [sta::design_power [sta::find_scene integration]]
set leakage_nw [expr {[lindex $power 2] * 1e9}]

set channel [open $check_dir/$name.raw.lib]
set model [read $channel]
close $channel
foreach {key value} $operating {
    if {![regsub "(\\n\\s*$key\\s*:\\s*)\[^;\]+;" $model "\\1$value;" model]} {
        error "the model has no $key"
    }
}
set voltage [dict get $operating nom_voltage]
if {![regsub {(voltage_map\s*\(\s*"?vccd1"?\s*,\s*)[^)]+\)} $model "\\1$voltage)" model]} {
    error "the model has no voltage_map for vccd1"
}
if {![regsub {(\n(\s*)nom_voltage[^\n]*)} $model "\\1\n\\2$conditions\n\\2default_operating_conditions : \"$condition_name\";" model]} {
    error "the model has no nom_voltage"
}
if {![regsub {(\n(\s*)area\s*:\s*)[0-9.eE+-]+;} $model [format "\\1%.3f;\n\\2cell_leakage_power : %.3f;" $outline_area $leakage_nw] model]} {
    error "the model has no cell area"
}
# The model writer leaves the derates out of the clock-to-output arcs and
# the clock tree paths, though it keeps them in the checks. Those delays are
# scaled by the block's own derates, which holds while one derate serves
# every cell and wire on them, and the model check holds the result to the
# flat timing. Early clock-to-output arcs are the groups with an sdf_cond.
set scales {}
foreach derate $derates {
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $derate -> side value]} {
        dict set scales $side $value
    }
}
if {[dict size $scales] != 2} {
    error "no design-wide early and late derate that holds for cells and wires alike: $derates"
}
set model [scale_clock_paths $model [dict get $scales early] [dict get $scales late]]

set channel [open $views_dir/$name.lib w]
puts -nonewline $channel $model
close $channel

# ============================================================================
# Port timing
# ============================================================================

# Flat timing of every port path under the specification's port conditions,
# which the model check repeats on the model
set_port_conditions
write_port_timing $check_dir/$name.flat_ports.txt integration
write_clock_latency $check_dir/$name.flat_latency.txt integration
