# Hold at the macro input pins, one corner and mode a session (openroad -exit -no_init)

set odb_file [expr {[info exists ::env(HOLD_ODB)] ? $::env(HOLD_ODB) : ""}]
set spef_file [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : ""}]
set sdc_file [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : ""}]

set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
if {![dict exists $libraries $corner]} {
    error "HOLD_CORNER is '$corner', expected slow or fast"
}
foreach file [list $odb_file $spef_file $sdc_file] {
    if {$file eq "" || ![file exists $file]} {
        error "missing input '$file' (set HOLD_ODB, HOLD_SPEF and HOLD_SDC)"
    }
}
foreach name [dict get $libraries $corner] {
    read_liberty $views/$name.lib
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# Worst hold path into each group of macro pins, and the earliest data
# arrival there
set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
if {![llength $macros]} {
    error "no macro found"
}
foreach group {A_ADDR A_DIN A_BM A_MEN A_WEN A_REN A_BIST_ADDR A_BIST_DIN A_BIST_BM A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_EN} {
    set pins {}
    foreach pin [get_pins -of_objects $macros] {
        set port [get_property $pin lib_pin_name]
        if {$port eq $group || [string match "$group\\\[*" $port]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "no pins $group on the macros"
    }
    set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
    if {![llength $paths]} {
        puts [format "macro_hold %s %s %-12s untimed" $corner [file rootname [file tail $sdc_file]] $group]
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    set arrival [expr {min([get_property $endpoint arrival_min_rise], [get_property $endpoint arrival_min_fall])}]
    puts [format "macro_hold %s %s %-12s slack %7.3f ns, earliest data %.3f ns, at %s" \
        $corner [file rootname [file tail $sdc_file]] $group $slack $arrival [get_full_name $endpoint]]
}
