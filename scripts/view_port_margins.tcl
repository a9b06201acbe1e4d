# Worst slack per port group for one mode and corner, on the views (sta -no_init -exit)

foreach library $::env(MARGIN_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(MARGIN_NETLIST)
link_design yasso_mrc
read_spef $::env(MARGIN_SPEF)
read_sdc $::env(MARGIN_SDC)
regexp {_([a-z]+)_([a-z]+)\.sdc$} $::env(MARGIN_SDC) -> mode corner

set groups {
  parser_in    {from {hdr_valid hdr_data[*] hdr_meta[*]}}
  hdr_ready    {to {hdr_ready}}
  replicator   {to {res_*}}
  register_in  {from {reg_req reg_write reg_addr[*] reg_wdata[*]}}
  register_out {to {reg_ack reg_rdata[*]}}
  resets       {from {rst_core_n rst_reg_n}}
  mbist_en     {from {mbist_en}}
  test_in      {from {test_mode scan_en mbist_start scan_in[*]}}
  test_out     {to {mbist_done mbist_fail scan_out[*]}}
}

dict for {group query} $groups {
  lassign $query side patterns
  set figures {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -$side [get_ports $patterns] -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      lappend figures untimed
      continue
    }
    set worst [lindex $paths 0]
    set port [get_full_name [get_property $worst [expr {$side eq "from" ? "startpoint" : "endpoint"}]]]
    lappend figures [format "%.3f (%s)" [get_property $worst slack] $port]
  }
  puts [format "port_margin %-5s %-4s %-12s setup %-28s hold %s" $mode $corner $group {*}$figures]
}
