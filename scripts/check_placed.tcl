# Placed database: constraints, macro legality and supplies (openroad -exit -no_init)

set odb_file [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : ""}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/yasso_mrc.sdc"}]

set ::check_name check_placed
source [file join [file dirname [info script]] check_common.tcl]

if {$odb_file eq "" || ![file exists $odb_file]} {
    judge database 0 "no placed database at '$odb_file' (set PLACED_ODB)"
    finish
}
read_db $odb_file
set block [ord::get_db_block]

# Slow corner views
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $views/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Constraints that match nothing
utl::teeStringBegin
read_sdc $sdc_file
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|matches no|no such).*$} $messages]
judge sdc_names [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? [join [lrange $unmatched 0 4] "; "] : "every name in $sdc_file matches"}]

# Unconstrained endpoints, unclocked registers, loops
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
set messages [string trim [utl::teeStringEnd]]
set lines [split $messages "\n"]
judge check_setup [expr {$messages eq ""}] \
    [expr {$messages eq "" ? "no unconstrained endpoint, unclocked register, loop or missing output delay" : "[llength $lines] lines: [join [lrange $lines 0 4] {; }]"}]

# Macros placed, fixed, on the grid, inside the core and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid <= 0} { set grid 1 }
set core [$block getCoreArea]
set wrong {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "$name is [$inst getPlacementStatus]" }
    if {$x % $grid || $y % $grid} { lappend wrong "$name off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend wrong "$name outside the core"
    }
    foreach {other rect} $boxes {
        if {[$box xMin] < [lindex $rect 2] && [$box xMax] > [lindex $rect 0]
            && [$box yMin] < [lindex $rect 3] && [$box yMax] > [lindex $rect 1]} {
            lappend wrong "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
judge macros [expr {[llength $boxes] > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 7] ", "] : "[expr {[llength $boxes] / 2}] macros fixed, on the grid, inside the core, apart"}]

# Supply pins of every instance on a supply net
set loose {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge supply_pins [expr {$pins > 0 && ![llength $loose]}] \
    [expr {[llength $loose] ? "[llength $loose] unconnected: [join [lrange $loose 0 4] {, }]" : "$pins supply pins on their nets"}]

# Each supply net in one piece from its pins, with the macros on it. Cells
# after global placement sit off their rows, so they are unplaced here (in
# this session only) and left to the legal placement.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}
foreach net {VDD VSS} {
    utl::teeStringBegin
    set ok [expr {![catch {check_power_grid -net $net} result]}]
    set messages [utl::teeStringEnd]
    set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR) PSM.*$} $messages]
    judge power_grid/$net [expr {$ok && ![llength $complaints]}] \
        [expr {$ok && ![llength $complaints] ? "connected" : [join [lrange [concat $complaints [list $result]] 0 4] "; "]}]
}

finish
