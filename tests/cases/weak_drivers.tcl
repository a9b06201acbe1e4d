# Bad drive: the twenty slowest nets under 0.75 ns driven by the weakest cell of their kind (openroad -exit -no_init)
# The slew report must fail on it with slew_count.

set aim 0.75
set count 20

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SLEW_SRAM)
read_db $::env(SLEW_ODB)
read_spef $::env(SLEW_SPEF)
read_sdc $::env(SLEW_SDC)

# Weakest drive of each kind, as sg13g2_<kind>_<drive>
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![regexp {^(.+)_(\d+)$} [$master getName] -> kind drive]} continue
        if {![info exists weakest($kind)] || $drive < [lindex $weakest($kind) 0]} {
            set weakest($kind) [list $drive $master]
        }
    }
}

proc terms {master} {
    return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# Worst slew of each net
set worst [dict create]
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    set term [sta::sta_to_db_pin $pin]
    if {$slew eq "" || $term eq "NULL" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
        dict set worst $net $slew
    }
}

# Drivers of the slowest nets under the aim
set swapped 0
foreach {net slew} [lsort -stride 2 -index 1 -real -decreasing $worst] {
    if {$swapped == $count} break
    if {$slew > $aim || [$net getSigType] ne "SIGNAL"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set inst [$output getInst]
    set master [$inst getMaster]
    if {![regexp {^(.+)_(\d+)$} [$master getName] -> kind drive]} continue
    set weak [lindex $weakest($kind) 1]
    if {$weak eq $master || [terms $weak] ne [terms $master]} continue
    if {![$inst swapMaster $weak]} {
        error "[$inst getName] would not take [$weak getName]"
    }
    puts [format "weak_drivers: %s %s to %s on %s (%.3f ns)" \
        [$inst getName] [$master getName] [$weak getName] [$net getName] $slew]
    incr swapped
}
if {$swapped < $count} {
    error "only $swapped drivers could be weakened"
}

write_db $::env(BAD_ODB)
