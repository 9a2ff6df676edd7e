# Capacitance on the routed parasitics
# repair_design finds a driver over its capacitance limit on the extracted parasitics, but plans its buffers on the
# placement estimate of the net. Where the routed wire runs far longer than the estimate, the estimate lies under the
# limit, and the net is counted as repaired with nothing changed. Run 033's closing repair met u_core.bank_read[36]
# this way: the repair stage's route had taken the net from 770 um to 1,466 um on its way to a fanout buffer 640 um
# off, the estimate gave 0.14 pF, the routed wire 0.32 pF, and sign-off read 323.5 fF against 300. The procedures
# below read each driver's load on the annotated parasitics against its Liberty limit, and mend the drivers that lie
# near it by a stronger cell of the same family, or else by a buffer at the driver that takes every load.

# Liberty max_capacitance of every cell output pin, in pF, as a dict keyed by cell/pin
proc liberty_capacitance_limits {lib_file} {
  set limits [dict create]
  set default_limit ""
  set cell ""
  set pin ""
  set unit ""
  set stream [open $lib_file r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*capacitive_load_unit\s*\(\s*1\s*,\s*"?(\w+)"?\s*\)} $line -> unit]} {
      # the limits below are read in this unit
    } elseif {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default_limit $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      # the direction line that follows says whether the pin drives
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?output"?} $line]} {
      if {$default_limit ne "" && ![dict exists $limits $cell/$pin]} {
        dict set limits $cell/$pin $default_limit
      }
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $stream
  if {[string tolower $unit] ne "pf"} {
    error "$lib_file gives capacitance in '$unit', not pF"
  }
  if {[dict size $limits] == 0} {
    error "no output pin limits read from $lib_file"
  }
  return $limits
}

# Drivers whose load on the annotated parasitics of the scene exceeds the fraction of their Liberty limit
# Each entry is {driver_pin_name load_pF limit_pF}. Clock nets, tie cells and cells without a Liberty entry (pads and
# memories, which sign-off judges by their own rules) are left out.
proc capacitance_near_limit {block limits scene fraction} {
  set near {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set key $master/[[$iterm getMTerm] getName]
      if {![dict exists $limits $key] || [string match sg13g2_tie* $master]} {
        continue
      }
      set limit [dict get $limits $key]
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "no timing net for [$net getName]"
      }
      # The timer gives farads
      set load [expr {[$sta_net capacitance $scene max] * 1e12}]
      if {$load > $fraction * $limit} {
        lappend near [list [$inst getName]/[[$iterm getMTerm] getName] $load $limit]
      }
    }
  }
  return $near
}

proc cell_is_dont_use {cell dont_use} {
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Mend each driver in the list from capacitance_near_limit
# A driver gets the smallest cell of its family (the same name up to its drive suffix) whose limit holds its load with
# the given share of the limit to spare. Where no such cell exists, a buffer of that rule at the driver takes every
# load, named from the prefix. Returns {resized buffered}; each change is reported.
proc mend_capacitance {block limits near spare dont_use buffers prefix} {
  set db [ord::get_db]
  set resized 0
  set buffered 0
  foreach entry $near {
    lassign $entry pin_name load limit
    set need [expr {$load / (1.0 - $spare)}]
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set pin [string range $pin_name [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    set best ""
    set best_area 0
    if {[regexp {^(.*_)[0-9]+$} $master -> family]} {
      dict for {key cell_limit} $limits {
        lassign [split $key /] cell cell_pin
        if {$cell_pin ne $pin || ![string match ${family}* $cell] || ![regexp {^[0-9]+$} \
            [string range $cell [string length $family] end]] || $cell_limit < $need} {
          continue
        }
        set candidate [$db findMaster $cell]
        if {[cell_is_dont_use $cell $dont_use] || $candidate eq "NULL"} {
          continue
        }
        set area [expr {[$candidate getWidth] * [$candidate getHeight]}]
        if {$best eq "" || $area < $best_area} {
          set best $cell
          set best_area $area
        }
      }
    }
    if {$best ne ""} {
      replace_cell [get_cells $inst_name] $best
      incr resized
      puts "GCI: $pin_name drove [format %.1f [expr {$load * 1000}]] fF on its routed wire against\
        [format %.0f [expr {$limit * 1000}]], $master resized to $best"
      continue
    }
    set buffer ""
    foreach cell $buffers {
      if {[dict get $limits $cell] >= $need && ![cell_is_dont_use [lindex [split $cell /] 0] $dont_use]} {
        set buffer [lindex [split $cell /] 0]
        break
      }
    }
    if {$buffer eq ""} {
      error "no buffer in {$buffers} holds [format %.3f $load] pF on $pin_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name ${prefix}$buffered -net_name ${prefix}net_$buffered
    incr buffered
    puts "GCI: $pin_name drove [format %.1f [expr {$load * 1000}]] fF on its routed wire against\
      [format %.0f [expr {$limit * 1000}]], $buffer inserted at the driver"
  }
  return [list $resized $buffered]
}
