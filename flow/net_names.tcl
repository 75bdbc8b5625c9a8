# Nets that share an instance's name get a suffix, since Yosys and Icarus reject such a netlist. The
# clock and lockup cells of the first full run gave their output nets their own names.
read_db $::env(NAMES_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Renamed $renamed nets"
write_db $::env(NAMES_ODB)
