# Clock nets above the leaves at twice the minimum width over all their wires (openroad -exit -no_init)

set odb_file [expr {[info exists ::env(TRUNK_ODB)] ? $::env(TRUNK_ODB) : ""}]
set sdc_file [expr {[info exists ::env(TRUNK_SDC)] ? $::env(TRUNK_SDC) : "constraints/func.sdc"}]

set ::check_name check_trunk
source [file join [file dirname [info script]] check_common.tcl]

if {$odb_file eq "" || ![file exists $odb_file]} {
    judge database 0 "no routed database at '$odb_file' (set TRUNK_ODB)"
    finish
}

# Liberty and clocks tell the register clock pins from the cells that pass the clock on
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $views/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file

proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A leaf net reaches a register or macro clock pin
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[[[$iterm getInst] getMaster] isBlock] || [get_property [pin_of $iterm] is_register_clock]} {
            return 1
        }
    }
    return 0
}

# Clock nets from each clock port, through buffers, inverters and clock gates
proc passes_clock {iterm} {
    set library_cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
    if {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
        return 1
    }
    return [get_property [pin_of $iterm] is_clock]
}

set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set upper {}
set leaves 0
set seen [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[is_leaf $net]} {
        incr leaves
    } else {
        lappend upper $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock]} continue
        if {[get_property [pin_of $iterm] is_register_clock] || ![passes_clock $iterm]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
if {![llength $upper]} {
    judge clock_nets 0 "no clock net above the leaves found ($leaves leaf nets)"
    finish
}

# Every wire segment of each net, vias aside, against its layer's minimum width
source [file join [file dirname [info script]] .. flow wires.tcl]
set layer_names [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
foreach net $upper {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        judge trunk_width/$name 0 "not routed"
        continue
    }
    set segments 0
    set sided 0
    set length 0.0
    set patches [patch_boxes $wire $layer_names]
    set narrowest ""
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    while {[$iterator getNextPath $path]} {
        set shape [odb::dbWirePathShape]
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set dx [expr {[$box xMax] - [$box xMin]}]
            set dy [expr {[$box yMax] - [$box yMin]}]
            set ratio [expr {double(min($dx, $dy)) / [$layer getWidth]}]
            if {$ratio < 2.0} {
                # A patch of the net over the whole segment widens it to one side
                foreach patch $patches {
                    lassign $patch patch_layer x1 y1 x2 y2
                    if {$patch_layer ne [$layer getName] || $x1 > [$box xMin] || $y1 > [$box yMin] ||
                        $x2 < [$box xMax] || $y2 < [$box yMax]} continue
                    set across [expr {$dx >= $dy ? $y2 - $y1 : $x2 - $x1}]
                    set ratio [expr {max($ratio, double($across) / [$layer getWidth])}]
                }
                if {$ratio >= 2.0} { incr sided }
            }
            incr segments
            set length [expr {$length + max($dx, $dy)}]
            if {$narrowest eq "" || $ratio < [lindex $narrowest 0]} {
                set narrowest [list $ratio [$layer getName]]
            }
        }
    }
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    if {!$segments} {
        judge trunk_width/$name 0 "no wire segments"
        continue
    }
    lassign $narrowest ratio layer
    judge trunk_width/$name [expr {$ratio >= 2.0}] \
        [format "%d segments (%d widened to one side by a patch), %.0f um, narrowest %.2f times the minimum width on %s, rule %s, target at least 2" \
             $segments $sided [expr {$length / double([$block getDbUnitsPerMicron])}] $ratio $layer $rule_name]
}
puts "check_trunk: [llength $upper] clock nets above the leaves, $leaves leaf nets"

finish
