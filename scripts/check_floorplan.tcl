# Placed design against the floorplan and scan targets (openroad -exit -no_init)

set odb_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : ""}]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set signoff_file [expr {[info exists ::env(SIGNOFF_CONFIG)] ? $::env(SIGNOFF_CONFIG) : "signoff/yasso_mrc.toml"}]

set ::check_name check_floorplan
source [file join [file dirname [info script]] check_common.tcl]

if {$odb_file eq "" || ![file exists $odb_file]} {
    judge database 0 "no placed database at '$odb_file' (set FLOORPLAN_ODB)"
    finish
}
read_db $odb_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} { return [format %.2f [expr {$value / $::micron}]] }

# Flow settings, as make would leave them after the last plain assignment
set settings [dict create]
if {[file exists $config_file]} {
    set handle [open $config_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*(\?=|:=|=)\s*(.*?)\s*(?:#.*)?$} $line -> name operator value]} {
            if {$operator ne "?=" || ![dict exists $settings $name]} {
                dict set settings $name $value
            }
        }
    }
    close $handle
} else {
    judge settings 0 "no flow settings at '$config_file' (set FLOW_CONFIG)"
}

# Utilization as the floorplan sized it. Buffers and delay cells are left out
# because placement and repair add them after that, while the scan flops that
# replace plain ones after the floorplan stay in (about 1.5 points here).
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[string match CORE* [$master getType]]
              && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
              && ![regexp {^sg13g2_(fill|decap|buf|dlygate)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge utilization [expr {abs($utilization - 53.0) <= 2.0}] \
    [format "%.1f%% of the core (macros %.2f mm2, cells without buffers %.2f mm2), target 53 +- 2" \
         $utilization [expr {$macro_area / $micron / $micron / 1e6}] [expr {$cell_area / $micron / $micron / 1e6}]]

# Outline, 1.5:1 with the long side east-west
set aspect [expr {double([$die dx]) / [$die dy]}]
judge aspect [expr {abs($aspect / 1.5 - 1.0) <= 0.01}] \
    [format "die %s x %s um, %.3f:1 (core %s x %s um), target 1.5:1 within 1%%" \
         [um [$die dx]] [um [$die dy]] $aspect [um [$core dx]] [um [$core dy]]]

# Macros by bank
set banks [dict create]
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"
        && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
}
judge macro_count [expr {[llength $macros] == 16 && [dict size $banks] == 16}] \
    "[llength $macros] macros, [dict size $banks] banks found by name, target 16"

# Strips stand north-south with the pins facing the channel: even banks east, odd banks west
set flush 1.0
set wrong {}
dict for {bank inst} $banks {
    set box [$inst getBBox]
    set pin [[$inst findITerm A_CLK] getBBox]
    set side [expr {abs([$pin xMax] - [$box xMax]) <= $flush * $micron ? "east"
                    : abs([$pin xMin] - [$box xMin]) <= $flush * $micron ? "west" : "other"}]
    set expected [expr {$bank % 2 == 0 ? "east" : "west"}]
    if {[$box yMax] - [$box yMin] <= [$box xMax] - [$box xMin] || $side ne $expected} {
        lappend wrong "bank $bank [$inst getOrient] pins $side"
    }
}
judge macro_orientation [expr {[dict size $banks] == 16 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "all upright, pins face their channel"}]

# Two rows flush with the core edges, banks in order west to east, south row under the north one
set wrong {}
set north {}
set south {}
dict for {bank inst} $banks {
    set box [$inst getBBox]
    if {$bank < 8} {
        if {abs([$box yMax] - [$core yMax]) > $flush * $micron} { lappend wrong "bank $bank top at [um [$box yMax]]" }
        lappend north [list [$box xMin] $bank]
    } else {
        if {abs([$box yMin] - [$core yMin]) > $flush * $micron} { lappend wrong "bank $bank bottom at [um [$box yMin]]" }
        lappend south [list [$box xMin] $bank]
    }
}
set north_order [lmap pair [lsort -integer -index 0 $north] {lindex $pair 1}]
set south_order [lmap pair [lsort -integer -index 0 $south] {lindex $pair 1}]
if {$north_order ne {0 1 2 3 4 5 6 7}} { lappend wrong "north row west to east $north_order" }
if {$south_order ne {8 9 10 11 12 13 14 15}} { lappend wrong "south row west to east $south_order" }
foreach bank {0 1 2 3 4 5 6 7} {
    if {[dict exists $banks $bank] && [dict exists $banks [expr {$bank + 8}]]} {
        set offset [expr {[[[dict get $banks $bank] getBBox] xMin] - [[[dict get $banks [expr {$bank + 8}]] getBBox] xMin]}]
        if {abs($offset) > $flush * $micron} { lappend wrong "bank [expr {$bank + 8}] [um $offset] um off bank $bank" }
    }
}
judge macro_rows [expr {[dict size $banks] == 16 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "banks 0-7 north and 8-15 south, flush and in order"}]

# Keep-outs: a halo, a hard blockage or a gap in the rows on every side away from the core edge
proc alongside {box rect side} {
    if {$side in {west east}} { return [expr {[$rect yMin] < [$box yMax] && [$rect yMax] > [$box yMin]}] }
    return [expr {[$rect xMin] < [$box xMax] && [$rect xMax] > [$box xMin]}]
}

# How far the rectangle starts beyond that side of the box (gap) and how far it reaches past it (reach)
proc gap {box rect side} {
    switch $side {
        west  { return [expr {[$box xMin] - [$rect xMax]}] }
        east  { return [expr {[$rect xMin] - [$box xMax]}] }
        south { return [expr {[$box yMin] - [$rect yMax]}] }
        north { return [expr {[$rect yMin] - [$box yMax]}] }
    }
}
proc reach {box rect side} {
    switch $side {
        west  { return [expr {[$box xMin] - [$rect xMin]}] }
        east  { return [expr {[$rect xMax] - [$box xMax]}] }
        south { return [expr {[$box yMin] - [$rect yMin]}] }
        north { return [expr {[$rect yMax] - [$box yMax]}] }
    }
}

set rows [lmap row [$block getRows] {$row getBBox}]
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages [$blockage getBBox] }
}
set halo_side {west xMin south yMin east xMax north yMax}
set wrong {}
set narrowest {}
dict for {bank inst} $banks {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    foreach side {west south east north} {
        if {[reach $box $core $side] <= $flush * $micron} continue
        set width [expr {$halo eq "NULL" ? 0 : [$halo [dict get $halo_side $side]]}]
        foreach rect $blockages {
            if {[alongside $box $rect $side] && [gap $box $rect $side] <= 0} {
                set width [expr {max($width, [reach $box $rect $side])}]
            }
        }
        set row_gap [expr {[reach $box $core $side]}]
        foreach rect $rows {
            if {[alongside $box $rect $side] && [reach $box $rect $side] > 0} {
                set row_gap [expr {min($row_gap, max(0, [gap $box $rect $side]))}]
            }
        }
        set width [expr {max($width, $row_gap)}]
        if {$width <= 0} { lappend wrong "bank $bank $side" }
        if {$narrowest eq "" || $width < $narrowest} { set narrowest $width }
    }
}
judge keepouts [expr {[dict size $banks] == 16 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "none at [join $wrong {, }]" : "on every macro side away from the core edge, at least [um $narrowest] um"}]

# Signal pin sides
proc edge_of {rect} {
    set die $::die
    if {[$rect xMin] <= [$die xMin]} { return west }
    if {[$rect xMax] >= [$die xMax]} { return east }
    if {[$rect yMax] >= [$die yMax]} { return north }
    if {[$rect yMin] <= [$die yMin]} { return south }
    return inside
}

set wrong {}
set signal_pins 0
set north_x [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -regexp -- $name {
        {^hdr_} { set expected west }
        {^res_} { set expected east }
        {^(reg_|clk_|rst_)} { set expected north }
        {^(scan_|test_|mbist_)} { set expected south }
        default { set expected none }
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    set sides [lsort -unique [lmap box $boxes {edge_of $box}]]
    if {$sides ne $expected} {
        lappend wrong "$name on [expr {[llength $sides] ? [join $sides /] : {no pin}}]"
    } elseif {$expected eq "north"} {
        dict set north_x $name [expr {([[lindex $boxes 0] xMin] + [[lindex $boxes 0] xMax]) / 2}]
    }
    incr signal_pins
}
judge pin_sides [expr {$signal_pins > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced: [join [lrange $wrong 0 7] {, }]" : "$signal_pins signal pins on their edges"}]

# clk_core at the middle of the north edge, the register port east of it
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong {}
if {![dict exists $north_x clk_core]} {
    lappend wrong "clk_core not on the north edge"
} elseif {abs([dict get $north_x clk_core] - $middle) > 0.05 * [$die dx]} {
    lappend wrong "clk_core [um [expr {[dict get $north_x clk_core] - $middle}]] um from the middle"
}
set register_pins [dict filter $north_x key reg_*]
dict for {name x} $register_pins {
    if {$x < $middle} { lappend wrong "$name west of the middle" }
}
judge north_order [expr {[dict size $register_pins] > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 7] {, }] : "clk_core within 5% of the middle, [dict size $register_pins] register pins east of it"}]

# Feed points that the sign-off configuration gives for each supply net
set sources [dict create]
if {[file exists $signoff_file]} {
    set handle [open $signoff_file]
    set text [read $handle]
    close $handle
    set net ""
    foreach line [split $text "\n"] {
        if {[regexp {^sources\.(\w+)\s*=} $line -> net]} { dict set sources $net {} }
        if {$net ne ""} {
            dict lappend sources $net {*}[regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line]
        }
        if {[string trim $line] eq "\]" || [regexp {\]\s*\]\s*$} $line]} { set net "" }
    }
} else {
    judge power_sources 0 "no sign-off configuration at '$signoff_file' (set SIGNOFF_CONFIG)"
}

# Supply pins on TopMetal2 only, five taps per rail beyond each of the north and south core edges
set supplies 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    incr supplies
    set net [[$bterm getNet] getName]
    set layers {}
    set taps [dict create north {} south {} east {} west {} inside {}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            set edge [expr {[$box yMin] >= [$core yMax] ? "north" : [$box yMax] <= [$core yMin] ? "south"
                            : [$box xMin] >= [$core xMax] ? "east" : [$box xMax] <= [$core xMin] ? "west" : "inside"}]
            dict lappend taps $edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    # Overlapping or abutting shapes on one edge make one tap
    set counts [dict create]
    dict for {edge shapes} $taps {
        set merged {}
        foreach shape [lsort -integer -index 0 $shapes] {
            lassign $shape x0 y0 x1 y1
            if {[llength $merged] && $x0 <= [lindex $merged end 2] && $y0 <= [lindex $merged end 3] && $y1 >= [lindex $merged end 1]} {
                lset merged end 2 [expr {max($x1, [lindex $merged end 2])}]
            } else {
                lappend merged $shape
            }
        }
        dict set counts $edge [llength $merged]
    }
    set layers [lsort -unique $layers]
    set ok [expr {$layers eq "TopMetal2" && [dict get $counts north] == 5 && [dict get $counts south] == 5
                  && [dict get $counts east] == 0 && [dict get $counts west] == 0 && [dict get $counts inside] == 0}]
    # Each pin holds exactly one of the configuration's feed points, and no point lies off the pins
    set points [expr {[dict exists $sources $net] ? [dict get $sources $net] : {}}]
    set held [dict create]
    set astray {}
    foreach {-> layer x y} $points {
        set inside ""
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer
                    && $x * $micron >= [$box xMin] && $x * $micron <= [$box xMax]
                    && $y * $micron >= [$box yMin] && $y * $micron <= [$box yMax]} {
                    set inside $box
                }
            }
        }
        if {$inside eq ""} { lappend astray "$layer $x $y" } else { dict incr held $inside }
    }
    set boxes [llength [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]]
    set doubled [llength [dict keys [dict filter $held value {[2-9]*}]]]
    judge power_sources/$net [expr {$boxes > 0 && ![llength $astray] && [dict size $held] == $boxes && !$doubled}] \
        "[expr {[llength $points] / 4}] feed points in $signoff_file, [dict size $held] of $boxes pins fed[expr {[llength $astray] ? ", off the pins: [join [lrange $astray 0 3] {, }]" : ""}]"

    # Each pin reaches the die edge beyond its core edge, and no other net's
    # TopMetal2 shape lies on it, so a chip wire meets it straight across the edge
    set blocked {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set name "[um [$box xMin]] [um [$box yMin]]"
            set north [expr {[$box yMin] >= [$core yMax] && [$box yMax] == [$die yMax]}]
            set south [expr {[$box yMax] <= [$core yMin] && [$box yMin] == [$die yMin]}]
            if {!$north && !$south} {
                lappend blocked "$name short of the edge"
                continue
            }
            foreach other [$block getNets] {
                if {$other eq [$bterm getNet] || [$other getSigType] ni {POWER GROUND}} continue
                foreach swire [$other getSWires] {
                    foreach shape [$swire getWires] {
                        if {[$shape isVia] || [[$shape getTechLayer] getName] ne [[$box getTechLayer] getName]} continue
                        if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                            lappend blocked "$name under [$other getName]"
                        }
                    }
                }
            }
        }
    }
    judge supply_reach/$net [expr {$boxes > 0 && ![llength $blocked]}] \
        "$boxes pins[expr {[llength $blocked] ? ", [join [lrange $blocked 0 3] {, }]" : " reach the die edge on their own TopMetal2"}]"

    judge supply_pins/$net $ok "layers [expr {[llength $layers] ? [join $layers /] : {none}}], taps north [dict get $counts north] south [dict get $counts south] east [dict get $counts east] west [dict get $counts west] elsewhere [dict get $counts inside], target 5 north and 5 south on TopMetal2"
}
if {!$supplies} { judge supply_pins 0 "no supply pins" }

# Routing layers in the flow settings
set wrong {}
foreach {name expected} {MIN_ROUTING_LAYER Metal1 MAX_ROUTING_LAYER TopMetal2} {
    set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    if {$value ne $expected} { lappend wrong "$name = $value, target $expected" }
}
judge routing_layers [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "Metal1 to TopMetal2"}]

# Scan chains
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*)_\d+$} [[$inst getMaster] getName]]
}

proc outputs {inst} {
    return [lmap iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set iterm
    }]
}

# Scan inputs and scan_out ports that a net reaches through buffers
proc scan_targets {start} {
    set found {}
    set nets [list $start]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[is_buffer $inst]} {
                foreach out [outputs $inst] { lappend nets [$out getNet] }
            }
        }
    }
    return $found
}

# The clock port behind a flop's clock pin, through buffers and clock gates
proc clock_source {inst} {
    set pin [$inst findITerm CLK]
    for {set step 0} {$step < 64 && $pin ne "NULL"} {incr step} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "unconnected" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "undriven" }
        set master [[$driver getMaster] getName]
        if {[regexp {gcp_} $master]} {
            set pin [$driver findITerm CLK]
        } elseif {[is_buffer $driver]} {
            set pin [$driver findITerm A]
        } else {
            return "$master [$driver getName]"
        }
    }
    return "unresolved"
}

# The cell and pin that drive an input pin, through buffers
proc source_of {pin} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_buffer $driver]} { return [list cell $driver] }
        set pin [$driver findITerm A]
    }
    return {}
}

# A synchronizer's first stage takes its D from a flop on the other clock, or
# for a reset synchronizer a constant, with the reset straight from a pin
proc first_stage {inst} {
    lassign [source_of [$inst findITerm D]] kind driver
    if {$kind ne "cell" || $driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} { return [expr {[clock_source $driver] ne [clock_source $inst]}] }
    set reset [$inst findITerm RESET_B]
    return [expr {[regexp {^sg13g2_tie} $master] && $reset ne "NULL" && [lindex [source_of $reset] 0] eq "port"}]
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { dict set flops [$inst getName] [expr {[$inst findITerm SCD] ne "NULL"}] }
}
set chained [dict create]
set chains 0
foreach k {0 1 2 3 4 5 6 7} {
    set expected [expr {$k < 7 ? "clk_core" : "clk_reg"}]
    set port [$block findBTerm "scan_in\[$k\]"]
    set problem ""
    set members {}
    set clocks {}
    set targets [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [scan_targets [$port getNet]]}]
    while {$problem eq ""} {
        if {[llength $targets] != 1} {
            set problem "[expr {[llength $members] ? "after [lindex $members end]" : "scan_in\[$k\]"}] reaches [llength $targets] scan inputs"
            break
        }
        set target [lindex $targets 0]
        if {[string match *dbBTerm* $target]} {
            if {[$target getName] ne "scan_out\[$k\]"} { set problem "ends at [$target getName]" }
            break
        }
        set inst [$target getInst]
        set name [$inst getName]
        if {[dict exists $chained $name]} {
            set problem "reaches $name twice"
            break
        }
        dict set chained $name $k
        lappend members $name
        lappend clocks [clock_source $inst]
        set targets [concat {*}[lmap out [outputs $inst] {scan_targets [$out getNet]}]]
    }
    # The RTL ties scan_out low. A tie left on a net of the port's name makes a
    # second driver once the netlist is written.
    set stale [$block findNet "scan_out\[$k\]"]
    set out [$block findBTerm "scan_out\[$k\]"]
    if {$problem eq "" && $stale ne "NULL" && $out ne "NULL" && $stale ne [$out getNet] && [llength [$stale getITerms]]} {
        set problem "a net named scan_out\[$k\] apart from the port is still driven by [[[lindex [$stale getITerms] 0] getInst] getName]"
    }
    set clocks [lsort -unique $clocks]
    if {$problem eq "" && ![llength $members]} { set problem "holds no flop" }
    if {$problem eq "" && $clocks ne $expected} { set problem "clocked by [join $clocks {, }], target $expected" }
    if {$problem eq "" && [first_stage [$block findInst [lindex $members end]]]} { set problem "ends on the synchronizer first stage [lindex $members end]" }
    judge scan_chain/$k [expr {$problem eq ""}] \
        [expr {$problem eq "" ? "[llength $members] flops on $expected to scan_out\[$k\]" : "[llength $members] flops, $problem"}]
}

# Every flop a scan flop on one of the chains
set plain [dict keys [dict filter $flops value 0]]
set loose [lmap name [dict keys [dict filter $flops value 1]] {
    if {[dict exists $chained $name]} continue
    set name
}]
judge scan_cover [expr {[dict size $flops] > 0 && ![llength $plain] && ![llength $loose]}] \
    "[dict size $flops] flops, [dict size $chained] on chains, [llength $plain] without scan[expr {[llength $plain] ? " ([lindex $plain 0] ...)" : ""}], [llength $loose] scan flops off the chains[expr {[llength $loose] ? " ([lindex $loose 0] ...)" : ""}]"

finish
