# Port names of an older database

# Give each bit of a vector port the plain name that synthesis now writes
# Databases built while synthesis split the ports name the bits with escaped brackets, so the netlist writer cannot
# group them into vectors. Only the 24 port terminals and their nets change, and no shape.
set database $::env(GCI_PORT_DB)
read_db $database
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set plain [string map {"\\\[" "\[" "\\\]" "\]"} $name]
  if {$plain eq $name} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] eq $name} {
    $net rename $plain
  }
  $bterm rename $plain
  incr renamed
}
puts "ports: $renamed port bits renamed in $database"
if {$renamed != 0 && $renamed != 24} {
  error "ports: expected 24 port bits, found $renamed"
}
write_db $database
