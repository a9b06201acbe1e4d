# Clock tree cells by clock, level and cell type in a routed database, CLOCK_BUFFERS_ODB (openroad -exit -no_init)

set odb_file [expr {[info exists ::env(CLOCK_BUFFERS_ODB)] ? $::env(CLOCK_BUFFERS_ODB) : ""}]
if {$odb_file eq "" || ![file exists $odb_file]} {
    error "no database at '$odb_file' (set CLOCK_BUFFERS_ODB)"
}
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $views/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $odb_file
set block [ord::get_db_block]

# Clock ports. Scan shift and memory BIST clock the same two ports, so any
# other port on a clock net is an error until it is added here.
set clock_ports {clk_core clk_reg}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK" &&
        [$bterm getName] ni $clock_ports} {
        error "port [$bterm getName] drives clock net [$net getName] but is not a known clock port"
    }
}

# Registers, macros and antenna diodes end a branch. The tree builder's
# dummy loads (clkload*) have no driven output, so they end a branch too but
# are counted as tree cells.
foreach cell [all_registers -cells] {
    set register_master([get_property $cell ref_name]) 1
}

# Depth-first from a net. A cell reached again at a lower level is walked
# again, so each cell keeps the lowest level at which its clock reaches it.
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
            if {[$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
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
        if {![llength $outputs]} { set ::dummy_load($clock,$name) 1 }
        foreach output $outputs {
            walk $clock $output [expr {$level + 1}] [concat $path [list $name]]
        }
    }
}

foreach clock $clock_ports {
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

# Counts per clock
# Trunk cells are those that flow/clock_tree.tcl places ahead of the tree
# builder, and balance cells the delay cells and buffers that
# flow/post_cts.tcl inserts ahead of tap groups. Both are known by name.
foreach key [array names level] {
    lassign [split $key ,] clock name
    set depth $level($key)
    set cell $master($name)
    incr by_level($clock,$depth,$cell)
    incr level_total($clock,$depth)
    incr cell_total($clock,$cell)
    incr clock_total($clock)
    if {[regexp {^clk_core_(root|centre_|tap_)} $name]} { incr trunk($clock,$depth) }
    if {[regexp {(^|/)clk_core_delay\d+$} $name]} { incr balance($clock,$depth) }
    set all_cells($name) $cell
}

# Report
foreach clock $clock_ports {
    if {![info exists clock_total($clock)]} {
        set clock_total($clock) 0
    }
    set deepest 0
    foreach key [array names level_total $clock,*] {
        set deepest [expr {max($deepest, [lindex [split $key ,] 1])}]
    }
    for {set depth 1} {$depth <= $deepest} {incr depth} {
        foreach key [lsort [array names by_level $clock,$depth,*]] {
            puts [format "clock_buffers %-8s level %2d %-22s %5d" $clock $depth [lindex [split $key ,] 2] $by_level($key)]
        }
        set note ""
        foreach kind {trunk balance} {
            if {[info exists ${kind}($clock,$depth)]} { append note "  $kind [set ${kind}($clock,$depth)]" }
        }
        puts [format "clock_buffers %-8s level %2d %-22s %5d%s" $clock $depth total $level_total($clock,$depth) $note]
    }
    foreach key [lsort [array names cell_total $clock,*]] {
        puts [format "clock_buffers %-8s cell     %-22s %5d" $clock [lindex [split $key ,] 1] $cell_total($key)]
    }
    puts [format "clock_buffers %-8s total %d cells (%d dummy loads), deepest level %d, ends on %d registers, %d macros, %d diodes" \
        $clock $clock_total($clock) [llength [array names dummy_load $clock,*]] $deepest \
        [llength [array names register_sink $clock,*]] [llength [array names macro_sink $clock,*]] \
        [llength [array names diode_sink $clock,*]]]
}

foreach name [array names all_cells] {
    incr design_cell($all_cells($name))
}
foreach cell [lsort [array names design_cell]] {
    puts [format "clock_buffers %-8s cell     %-22s %5d" all $cell $design_cell($cell)]
}
puts [format "clock_buffers %-8s total %d cells" all [array size all_cells]]
