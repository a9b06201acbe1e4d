# Clock insertion, skew and macro clock offset at one corner (openroad -exit -no_init)

set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : ""}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

set ::check_name check_clock
source [file join [file dirname [info script]] check_common.tcl]

# Limits from the specification, section Clocking
set insertion_limit 3.0
set skew_limit 0.6
set early_min 0.2
set early_max 0.4

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
if {![dict exists $libraries $corner]} {
    judge corner 0 "CLOCK_CORNER is '$corner', expected slow, typ or fast"
    finish
}
if {$odb_file eq "" || ![file exists $odb_file]} {
    judge database 0 "no database at '$odb_file' (set CLOCK_ODB)"
    finish
}
foreach name [dict get $libraries $corner] {
    if {![file exists $views/$name.lib]} {
        judge liberty 0 "no Liberty at $views/$name.lib"
        finish
    }
    read_liberty $views/$name.lib
}
read_db $odb_file
set block [ord::get_db_block]

# Clocks as the tree delivers them. The derates are taken off, because the
# limits are on the tree itself and OCV is counted by sign-off's timing.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_timing_derate

# Parasitics: sign-off's extraction, else the global routes, else placement
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
        judge parasitics 0 "no SPEF at $spef_file"
        finish
    }
    read_spef $spef_file
    set source "SPEF $spef_file"
} elseif {$routed} {
    # A nominal extraction here read r07's skew 0.2 ns better than sign-off's
    # parasitics do, so a routed database is judged on those alone.
    judge parasitics 0 "routed database without sign-off's SPEF (set CLOCK_SPEF)"
    finish
} else {
    # Clock wires as the flow routes them, on Metal4 and Metal5
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_wire_rc -clock -layers "Metal5 Metal4"
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set source "estimated from the global routes"
    } else {
        estimate_parasitics -placement
        set source "estimated from placement"
    }
}
puts "Parasitics $source, $corner corner, [file tail $sdc_file]"

# Sinks of each clock: register clock pins, macro clock pins among them
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
set macro_masters [lsort -unique $macro_masters]

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    return [expr {$value eq "" ? "none" : $value}]
}

set registers_mean ""
foreach clock [lsort [lmap object [all_clocks] {get_property $object name}]] {
    set registers {}
    set macros {}
    set unreached {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set time [arrival $pin]
        if {$time eq "none"} {
            lappend unreached [get_full_name $pin]
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell in $macro_masters} {
            lappend macros [list [get_full_name $pin] $time]
        } else {
            lappend registers [list [get_full_name $pin] $time]
        }
    }

    # The macros' second clock pins (the BIST port) share the leaf net of
    # the first, but only one of them is a register clock in each mode.
    foreach macro [concat {*}[lmap master $macro_masters {get_cells -quiet -hierarchical -filter "ref_name == $master"}]] {
        foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
            if {![get_property $pin is_clock]} continue
            if {[lsearch -exact -index 0 $macros [get_full_name $pin]] >= 0} continue
            if {$clock ni [lmap object [get_property $pin clocks] {get_property $object name}]} continue
            set time [arrival $pin]
            if {$time ne "none"} { lappend macros [list [get_full_name $pin] $time] }
        }
    }

    set sinks [concat $registers $macros]
    if {![llength $registers] || [llength $unreached]} {
        judge clock_sinks/$clock 0 "[llength $registers] registers timed, [llength $unreached] not reached ([lrange $unreached 0 2])"
        continue
    }
    set sorted [lsort -real -index 1 $sinks]
    lassign [lindex $sorted 0] first_pin first
    lassign [lindex $sorted end] last_pin last
    set mean 0.0
    foreach entry $registers { set mean [expr {$mean + [lindex $entry 1]}] }
    set mean [expr {$mean / [llength $registers]}]
    set register_times [lsort -real [lmap entry $registers {lindex $entry 1}]]

    judge clock_insertion/$clock/$corner [expr {$last <= $insertion_limit}] \
        [format "latest sink %.3f ns (%s), limit %.1f ns" $last $last_pin $insertion_limit]
    judge clock_skew/$clock/$corner [expr {$last - $first <= $skew_limit}] \
        [format "%.3f ns over %d sinks (%d macro pins), earliest %.3f ns at %s, limit %.1f ns" \
             [expr {$last - $first}] [llength $sinks] [llength $macros] $first $first_pin $skew_limit]
    puts [format "Registers of %s: mean %.3f ns, spread %.3f to %.3f ns" $clock $mean \
              [lindex $register_times 0] [lindex $register_times end]]

    # Macro pins ahead of the mean register arrival, from the specification's
    # read-path budget: 0.2 to 0.4 ns at the slow corner, never late at the fast
    if {[llength $macros]} {
        set offsets [lsort -real -index 1 [lmap entry $macros {list [lindex $entry 0] [expr {$mean - [lindex $entry 1]}]}]]
        lassign [lindex $offsets 0] least_pin least
        lassign [lindex $offsets end] most_pin most
        set range [format "macro pins %.3f to %.3f ns ahead of the registers' mean (%s, %s)" $least $most $least_pin $most_pin]
        switch $corner {
            slow {
                judge macro_offset/$corner [expr {$least >= $early_min && $most <= $early_max}] \
                    "$range, target $early_min to $early_max"
            }
            fast {
                judge macro_offset/$corner [expr {$least >= 0.0}] "$range, target at least 0"
            }
            default {
                puts "Offset at $corner: $range"
            }
        }
    }
}

finish
