# Clock network power by clock, tree level and cell type (openroad -exit -no_init)

# Sign-off's rows and parasitics
# scripts/clock_estimate.tcl sources this file with rows and parasitics of
# its own, and the tree walk and report below are shared.
if {![info exists ::clock_estimate]} {
    source [file join [file dirname [info script]] clock_walk.tcl]
    set prefix clock_power
    foreach {variable kind} {CLOCK_POWER_ODB isfile CLOCK_POWER_DIR isdirectory CLOCK_POWER_SPEF isfile} {
        set input($variable) [input_path $variable $kind [string range $kind 2 end]]
    }
    set power_dir $input(CLOCK_POWER_DIR)

    set block [read_design $input(CLOCK_POWER_ODB) $views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]

    # Sign-off's layout copy drops the escapes that the tree builder puts in
    # front of the slashes in its names, and its parasitics and power rows
    # carry the plain names. The database is renamed to match in memory.
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
    }
    set spef_file $input(CLOCK_POWER_SPEF)
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef_file] 1]
    if {$divider eq ""} {
        error "$spef_file: no DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef $spef_file
    sta::set_path_divider /

    proc finished {path} {
        if {![file isfile $path]} {
            error "$path: missing"
        }
        set handle [open $path]
        set lines [split [string trimright [read $handle] \n] \n]
        close $handle
        if {[lindex $lines end] ne "SCRIPT FINISHED"} {
            error "$path: no SCRIPT FINISHED at the end"
        }
        return [lrange $lines 0 end-1]
    }
    finished $power_dir/power.log

    # Power rows in W, checked as scripts/power_groups.py checks them
    set path $power_dir/instances.tsv
    if {![file isfile $path]} {
        error "$path: missing"
    }
    set handle [open $path]
    set header [gets $handle]
    if {$header ne [join {instance cell internal_w switching_w leakage_w total_w} \t]} {
        error "$path:1: unknown header '$header'"
    }
    set number_pattern {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$}
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            error "$path:$number: [llength $fields] fields, expected 6"
        }
        lassign $fields name cell internal switching leakage total
        foreach value [lrange $fields 2 5] {
            if {![regexp $number_pattern $value]} {
                error "$path:$number: unparsed number in '$line'"
            }
        }
        if {$name eq "" || $cell eq ""} {
            error "$path:$number: unparsed row '$line'"
        }
        if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-15} {
            error "$path:$number: total_w $total is not the sum of its parts"
        }
        if {[info exists row($name)]} {
            error "$path:$number: $name listed twice"
        }
        set row($name) [list $cell $internal $switching $leakage]
    }
    close $handle
    if {![array size row]} {
        error "$path: no instances"
    }

    # Every instance of the database has a row and no row is left over
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![info exists row($name)]} {
            error "$name ([[$inst getMaster] getName]) has no row in $path"
        }
        if {[lindex $row($name) 0] ne [[$inst getMaster] getName]} {
            error "$name is [[$inst getMaster] getName] in the database and [lindex $row($name) 0] in $path"
        }
    }
    if {[array size row] != [llength [$block getInsts]]} {
        error "$path has [array size row] rows for [llength [$block getInsts]] instances"
    }

    # The clock network group of scripts/power_groups.py: the instances with
    # a clocked output in sign-off's clocks.log, the macros excepted
    set path $power_dir/clocks.log
    set number 0
    foreach line [finished $path] {
        incr number
        if {[regexp {^GROUP (clock|sequential) (.+)$} $line -> group name]} {
            if {![info exists row($name)]} {
                error "$path:$number: $group instance $name not in instances.tsv"
            }
            if {$group eq "clock" && [lindex $row($name) 0] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
                set clock_group($name) 1
            }
        } elseif {![regexp {^CLOCK \S+ \S+ \d+$} $line]} {
            error "$path:$number: unparsed line '$line'"
        }
    }
    if {![array size clock_group]} {
        error "$path: no clock group"
    }

    proc power_row {name} {
        return [lrange $::row([string map {\\ {}} $name]) 1 3]
    }
    set source "sign-off's power rows in $power_dir, parasitics from $spef_file"
}

# Tree cells of each clock
walk_clock_ports $block
foreach key [array names level] {
    lassign [split $key ,] clock name
    if {[info exists clock_of($name)]} {
        error "$name is on both $clock_of($name) and $clock"
    }
    set clock_of($name) $clock
}
if {![array size clock_of]} {
    error "no clock tree cells"
}

# Power of each tree cell, mW
foreach name [array names clock_of] {
    set values {}
    foreach value [power_row $name] { lappend values [expr {$value * 1e3}] }
    set power($name) $values
}

# Kinds of cell. Trunk and balance cells are known by name, as in
# scripts/clock_buffers.tcl.
proc kind_of {name} {
    if {$::master($name) eq "sg13g2_slgcp_1"} { return "clock gates" }
    if {[info exists ::dummy_load($name)]} { return "dummy loads" }
    if {[regexp {^clk_core_(root|centre_|tap_)} $name]} { return "trunk" }
    if {[regexp {^clk_core_pair_} $name]} { return "macro pair buffers" }
    if {[regexp {(^|/)clk_core_delay\d+$} $name]} { return "balance cells" }
    return "other tree cells"
}

# Sums of count, internal, switching, leakage and total power
proc add {key values} {
    if {![info exists ::sum($key)]} { set ::sum($key) {0 0.0 0.0 0.0 0.0} }
    lassign $::sum($key) count internal switching leakage total
    lassign $values add_internal add_switching add_leakage
    set ::sum($key) [list [expr {$count + 1}] [expr {$internal + $add_internal}] \
        [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}] \
        [expr {$total + $add_internal + $add_switching + $add_leakage}]]
}
foreach name [array names clock_of] {
    set clock $clock_of($name)
    set cell $master($name)
    set depth $level($clock,$name)
    add level,$clock,$depth,$cell $power($name)
    add level,$clock,$depth,total $power($name)
    add cell,$clock,$cell $power($name)
    add kind,$clock,[kind_of $name] $power($name)
    add clock,$clock $power($name)
    add clock,all $power($name)
    add cell,all,$cell $power($name)
    add kind,all,[kind_of $name] $power($name)
}

# Switching of the tree nets split by capacitance
# A cell's switching is that of the net that it drives, in proportion to
# the net's wire and load pin capacitance. The pin share is split among the
# loads by their Liberty capacitance. The port nets are driven by no cell
# and carry no row.
set pin_classes {"register clock pins" "macro clock pins" "tree cell inputs" "dummy load inputs" "antenna diodes" "other pins"}
proc load_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set library_cell [sta::find_liberty_cell [$master getName]]
    if {$library_cell eq "NULL"} {
        error "[$inst getName]: no Liberty cell [$master getName]"
    }
    set port [$library_cell find_liberty_port [[$iterm getMTerm] getName]]
    if {$port eq "NULL"} {
        error "[$inst getName]: no Liberty pin [[$iterm getMTerm] getName] on [$master getName]"
    }
    if {[$master isBlock]} {
        set class [expr {[get_property $port is_clock] ? "macro clock pins" : "other pins"}]
    } elseif {[info exists ::register_master([$master getName])]} {
        set class [expr {[get_property $port is_register_clock] ? "register clock pins" : "other pins"}]
    } elseif {[info exists ::dummy_load([$inst getName])]} {
        set class "dummy load inputs"
    } elseif {[info exists ::clock_of([$inst getName])]} {
        set class "tree cell inputs"
    } elseif {[lsearch -exact [lmap pin [$inst getITerms] {$pin getIoType}] OUTPUT] < 0} {
        set class "antenna diodes"
    } else {
        set class "other pins"
    }
    return [list $class [$port capacitance NULL max]]
}

foreach name [array names driven] {
    set clock $clock_of($name)
    set switching [lindex $power($name) 1]
    set outputs $driven($name)
    if {[llength $outputs] > 1} {
        error "$name drives [llength $outputs] nets, and its switching can't be split among them"
    }
    if {![llength $outputs]} {
        if {$switching != 0.0} {
            error "dummy load $name drives no net but has [format %.6f $switching] mW of switching"
        }
        continue
    }
    set output [lindex $outputs 0]
    set db_net [$output getNet]
    set net_of($name) $db_net
    # The timer's lookup by instance takes any name that the database holds,
    # where one by net or pin name depends on the path divider.
    set inst [sta::find_instance $name]
    set pin [expr {$inst eq "NULL" ? "NULL" : [$inst find_pin [[$output getMTerm] getName]]}]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
    if {$net eq "NULL"} {
        error "net [$db_net getName] of $name not found by the timer"
    }
    set wire [$net wire_capacitance NULL max]
    set pins [$net pin_capacitance NULL max]
    # A placement estimate can give a short net no wire, so only the whole
    # tree without wire is an error there.
    if {$wire <= 0.0} {
        if {![info exists ::clock_estimate]} {
            error "net [$db_net getName] of $name has no wire capacitance (no parasitics)"
        }
        incr no_wire
    }
    set leaf 0
    array unset load_cap
    set load_sum 0.0
    foreach iterm [$db_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [load_class $iterm] class capacitance
        if {$class in {"register clock pins" "macro clock pins"}} { set leaf 1 }
        set load_cap($class) [expr {([info exists load_cap($class)] ? $load_cap($class) : 0.0) + $capacitance}]
        set load_sum [expr {$load_sum + $capacitance}]
    }
    if {$load_sum <= 0.0 || abs($load_sum - $pins) > 0.05 * $pins} {
        error "net [$db_net getName]: load pins sum to [format %.4g $load_sum] F against the timer's [format %.4g $pins] F"
    }
    set part [expr {$leaf ? "leaf" : "upper"}]
    set share [expr {$switching / ($wire + $pins)}]
    set parts [list wire [expr {$share * $wire}]]
    foreach class [array names load_cap] {
        lappend parts $class [expr {$share * $pins * $load_cap($class) / $load_sum}]
    }
    foreach key [list $clock,$part all,$part] {
        incr net_count($key)
        foreach {class value} $parts {
            set old [expr {[info exists split($key)] && [dict exists $split($key) $class] ? [dict get $split($key) $class] : 0.0}]
            dict set split($key) $class [expr {$old + $value}]
        }
    }
}
if {[info exists no_wire] && $no_wire == [array size net_of]} {
    error "no tree net has wire capacitance (no parasitics)"
}
foreach clock [concat $clock_ports all] {
    set switching 0.0
    foreach part {leaf upper} {
        if {![info exists split($clock,$part)]} continue
        dict for {class value} $split($clock,$part) { set switching [expr {$switching + $value}] }
    }
    set cells [expr {[info exists sum(clock,$clock)] ? [lindex $sum(clock,$clock) 2] : 0.0}]
    if {abs($switching - $cells) > 1e-6 * $cells} {
        error [format "%s: tree nets split %.6f mW of switching, the cells hold %.6f mW" $clock $switching $cells]
    }
}

# Report, mW
proc row {clock table label values} {
    lassign $values count internal switching leakage total
    puts [format "%s %-8s %-7s %-26s %5d %9.4f %9.4f %9.4f %9.4f" $::prefix $clock $table $label \
        $count $internal $switching $leakage $total]
}
proc heading {clock table label} {
    puts [format "%s %-8s %-7s %-26s %5s %9s %9s %9s %9s" $::prefix $clock $table $label \
        cells internal switching leakage total]
}
puts "$::prefix power of the clock tree cells from $source (mW)"
puts "$::prefix the register and macro clock pins' own internal power is in the registers' and macros' rows, not here"
if {[info exists no_wire]} {
    puts "$::prefix $no_wire tree nets without wire capacitance"
}
foreach clock [concat $clock_ports all] {
    if {![info exists sum(clock,$clock)]} {
        error "no tree cells on $clock"
    }
    if {$clock ne "all"} {
        heading $clock level level
        set deepest 0
        foreach key [array names sum level,$clock,*,total] {
            set deepest [expr {max($deepest, [lindex [split $key ,] 2])}]
        }
        for {set depth 1} {$depth <= $deepest} {incr depth} {
            foreach key [lsort [array names sum level,$clock,$depth,*]] {
                set cell [lindex [split $key ,] 3]
                if {$cell ne "total"} { row $clock level "[format %2d $depth] $cell" $sum($key) }
            }
            if {[info exists sum(level,$clock,$depth,total)]} {
                row $clock level "[format %2d $depth] total" $sum(level,$clock,$depth,total)
            }
        }
    }
    heading $clock cell cell
    foreach key [lsort [array names sum cell,$clock,*]] {
        row $clock cell [lindex [split $key ,] 2] $sum($key)
    }
    heading $clock kind kind
    foreach kind {trunk "macro pair buffers" "balance cells" "clock gates" "dummy loads" "other tree cells"} {
        if {[info exists sum(kind,$clock,$kind)]} { row $clock kind $kind $sum(kind,$clock,$kind) }
    }
    row $clock total total $sum(clock,$clock)

    set total [lindex $sum(clock,$clock) 4]
    set key "kind,$clock,dummy loads"
    if {[info exists sum($key)]} {
        lassign $sum($key) count - - - dummy
        set inputs 0.0
        foreach part {leaf upper} {
            if {[info exists split($clock,$part)] && [dict exists $split($clock,$part) "dummy load inputs"]} {
                set inputs [expr {$inputs + [dict get $split($clock,$part) "dummy load inputs"]}]
            }
        }
        puts [format "%s %-8s dummy loads %d cells: own %.4f mW (%.1f%%), their input pins %.4f mW of their drivers' switching (%.1f%%)" \
            $::prefix $clock $count $dummy [expr {100.0 * $dummy / $total}] \
            $inputs [expr {100.0 * $inputs / $total}]]
    }
    foreach part {leaf upper} {
        if {![info exists split($clock,$part)]} continue
        set switching 0.0
        dict for {class value} $split($clock,$part) { set switching [expr {$switching + $value}] }
        set title [expr {$part eq "leaf" ? "leaf nets (drive register or macro clock pins)" : "other tree nets"}]
        puts [format "%s %-8s %-5s nets %d, switching %.4f mW: %s" $::prefix $clock $part \
            $net_count($clock,$part) $switching $title]
        foreach class [concat wire $pin_classes] {
            if {![dict exists $split($clock,$part) $class]} continue
            set value [dict get $split($clock,$part) $class]
            puts [format "%s %-8s %-5s %-22s %9.4f mW %5.1f%%" $::prefix $clock $part $class $value \
                [expr {100.0 * $value / $switching}]]
        }
    }
}

# Sign-off's clock network group
if {[info exists clock_group]} {
    foreach name [array names clock_of] {
        set plain [string map {\\ {}} $name]
        if {![info exists clock_group($plain)]} {
            error "tree cell $plain is not in the clock network group of clocks.log"
        }
        set walked($plain) 1
    }
    set group_total 0.0
    foreach name [array names clock_group] {
        if {![info exists walked($name)]} {
            error "$name ([lindex $row($name) 0]) is in the clock network group but on no clock tree"
        }
        lassign $row($name) cell internal switching leakage
        set group_total [expr {$group_total + ($internal + $switching + $leakage) * 1e3}]
    }
    set tree_total [lindex $sum(clock,all) 4]
    if {abs($tree_total - $group_total) > 1e-6 * $group_total} {
        error [format "tree cells sum to %.6f mW, the clock network group to %.6f mW" $tree_total $group_total]
    }
    puts [format "%s check clock network group of scripts/power_groups.py %.3f mW in %d cells, tree cells %.3f mW in %d cells" \
        $::prefix $group_total [array size clock_group] $tree_total [array size clock_of]]
}
