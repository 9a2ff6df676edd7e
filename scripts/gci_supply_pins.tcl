# Supply pins of an older database

# Give the supply terminals a pin on every supply bond pad again
# Databases routed before the route stage left supply terminals alone kept one pin a terminal, so the sign-off
# command fed each supply from a single pad.
set database $::env(GCI_SUPPLY_DB)
read_db $database
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set added 0
foreach name {VDD VSS IOVDD IOVSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "supply pins: no terminal $name"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
      continue
    }
    set on_net 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} {
        set on_net 1
      }
    }
    if {!$on_net} {
      continue
    }
    set box [$inst getBBox]
    set covered 0
    foreach pin [$bterm getBPins] {
      set pin_box [$pin getBBox]
      if {[$pin_box xMin] < [$box xMax] && [$pin_box xMax] > [$box xMin] && [$pin_box yMin] < [$box yMax] && [$pin_box yMax] > [$box yMin]} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr added
  }
  puts "supply pins: $name has [llength [$bterm getBPins]] pins"
}
puts "supply pins: $added pins added in $database"
write_db $database
