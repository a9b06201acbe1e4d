# Power-aware or timing netlist of the final database (openroad -exit -no_init)

set odb_file $::env(NETLIST_ODB)
set netlist_file $::env(NETLIST_OUT)
set kind $::env(NETLIST_KIND)
if {$kind ni {power timing}} {
  error "view_netlist: NETLIST_KIND is '$kind', expected power or timing"
}

foreach library $::env(NETLIST_LIBERTY) {
  read_liberty $library
}
read_db $odb_file

# Cells left out
# The power netlist drops what the flow's final netlist drops: fill, tap,
# antenna and other physical classes, and any cell with neither a Liberty
# view nor a signal pin. The timing netlist keeps the antenna diodes,
# because they have a Liberty view, load their nets and appear in the SPEF.
set physical_classes {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*}
if {$kind eq "power"} {
  lappend physical_classes CORE_ANTENNACELL
}
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set physical 0
    foreach class $physical_classes {
      if {[string match $class [$master getType]]} { set physical 1 }
    }
    if {!$physical && [get_lib_cells -quiet */$name] eq ""} {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      set physical [expr {!$signal}]
    }
    if {$physical} { lappend removed $name }
  }
}

if {$kind eq "power"} {
  write_verilog -include_pwr_gnd -remove_cells $removed $netlist_file
} else {
  write_verilog -remove_cells $removed $netlist_file
}
puts "view_netlist: $kind netlist of $odb_file without [llength $removed] physical masters: [lsort $removed]"
