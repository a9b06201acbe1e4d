# Clock tree walk from the clock ports, shared by the clock reports

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set clock_ports {clk_core clk_reg}

proc input_path {variable kind what} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    if {$path eq "" || ![file $kind $path]} {
        error "no $what at '$path' (set $variable)"
    }
    return $path
}

# Typical views, database and register masters
proc read_design {odb_file sram_view args} {
    read_liberty {*}$args $::views/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty {*}$args $sram_view
    read_db $odb_file
    foreach cell [all_registers -cells] {
        set ::register_master([get_property $cell ref_name]) 1
    }
    return [ord::get_db_block]
}

# Depth-first from a net. A cell reached again at a lower level is walked
# again, so each cell keeps the lowest level at which its clock reaches it.
# Registers, macros and antenna diodes end a branch. The tree builder's
# dummy loads (clkload*) have no driven output, so they end a branch too but
# are counted as tree cells.
proc walk {clock net level path} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set ::macro_sink($clock,$name) 1
            continue
        }
        if {[info exists ::register_master([$master getName])]} {
            set ::register_sink($clock,$name) 1
            continue
        }
        set outputs {}
        set has_output 0
        foreach output [$inst getITerms] {
            if {[$output getIoType] ne "OUTPUT"} continue
            set has_output 1
            if {[$output getNet] ne "NULL"} { lappend outputs $output }
        }
        if {!$has_output} {
            set ::diode_sink($clock,$name) 1
            continue
        }
        if {$name in $path} {
            error "clock loop on $clock: [join [concat $path [list $name]] { -> }]"
        }
        if {[info exists ::level($clock,$name)] && $::level($clock,$name) <= $level} continue
        set ::level($clock,$name) $level
        set ::master($name) [$master getName]
        set ::driven($name) $outputs
        if {![llength $outputs]} { set ::dummy_load($name) 1 }
        foreach output $outputs {
            walk $clock [$output getNet] [expr {$level + 1}] [concat $path [list $name]]
        }
    }
}

# Scan shift and memory BIST clock the same two ports, so any other port on
# a clock net is an error until it is added to clock_ports.
proc walk_clock_ports {block} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK" &&
            [$bterm getName] ni $::clock_ports} {
            error "port [$bterm getName] drives clock net [$net getName] but is not a known clock port"
        }
    }

    foreach clock $::clock_ports {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $clock missing or unconnected"
        }
        set loads 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { incr loads }
        }
        if {$loads == 0} {
            error "clock port $clock drives nothing"
        }
        walk $clock [$bterm getNet] 1 {}
    }
}
