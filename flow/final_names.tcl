# Net names that a Verilog netlist can hold

# insert_buffer numbers its new nets and cells from the same counter, so a
# net can carry the name of another cell, and a netlist with both does not
# read. Such a net gets a suffix before the final database is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "Final names: $renamed nets renamed"
