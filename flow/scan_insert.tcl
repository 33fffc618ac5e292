# SETTINGS
# Clock roots by instance pattern of the cell that drives them, and chains per domain
set ::scan_roots {
  clk_cfg  u_clock_reset/u_divider/u_gate/*
  clk_adc  u_clock_reset/u_adc_root/*
  clk_host u_clock_reset/u_host_root/*
}
set ::scan_chains {clk_adc {0 1 2 3 4 5} clk_cfg {6} clk_host {7}}
set ::scan_gate_master AND2x2_ASAP7_75t_L
set ::scan_strip_height 5.4

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "scan: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# SWAP
# Swap every DFFHQN flop for the SDFH scan flop of the same drive, keeping its name and connections.
# dbInst swapMaster refuses a master with more pins (ODB-0045), so the flop is rebuilt.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour] } {
      if { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
        error "scan: $master at [$inst getName] has no scan twin in the flow"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if { $scan_master == "NULL" } {
      error "scan: no SDFHx${drive}_ASAP7_75t_$flavour"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [scan_net_of $inst $pin]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if { $net != "NULL" } {
        scan_connect $scan_flop $pin $net
      }
    }
    incr swapped
  }
  utl::info FLW 901 "Scan: swapped $swapped flops to SDFH."
}

# CLOCK DOMAINS
proc scan_domain {flop} {
  set net [scan_net_of $flop CLK]
  if { $net == "NULL" } {
    return ""
  }
  set key [$net getId]
  if { ![info exists ::scan_net_domain($key)] } {
    set ::scan_net_domain($key) [scan_trace_domain $flop $net]
  }
  return $::scan_net_domain($key)
}

proc scan_trace_domain {flop net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if { $net == "NULL" } {
      return ""
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    foreach {domain pattern} $::scan_roots {
      if { [string match $pattern $name] } {
        return $domain
      }
    }
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [scan_net_of $inst CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [scan_net_of $inst A]
    } else {
      error "scan: clock of [$flop getName] passes $master at $name"
    }
  }
  error "scan: clock of [$flop getName] does not reach a root"
}

# ORDER
# Strips of equal flop count from west to east, one a chain; inside a strip, rows of strip height in a
# serpentine, so each chain stays local.
proc scan_order {flops count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set located {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend located [list $flop $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr { ($total * ($i + 1)) / $count }]
    set strip [lrange $located $start [expr { $end - 1 }]]
    set start $end
    set rows {}
    foreach item $strip {
      set row [expr { int([lindex $item 2] / ($::scan_strip_height * $dbu)) }]
      dict lappend rows $row $item
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set items [lsort -integer -index 1 [dict get $rows $row]]
      if { !$forward } {
        set items [lreverse $items]
      }
      set forward [expr { !$forward }]
      foreach item $items {
        lappend order [lindex $item 0]
      }
    }
    # A chain must not end on a synchronizer's first stage, whose output then reaches scan_out
    set last [expr { [llength $order] - 1 }]
    for {set k $last} {$k >= 0} {incr k -1} {
      if { ![string match *stage1_q* [[lindex $order $k] getName]] } {
        break
      }
    }
    if { $k < 0 } {
      error "scan: chain $i holds only synchronizer first stages"
    }
    if { $k != $last } {
      set keep [lindex $order $k]
      set order [lreplace $order $k $k]
      lappend order $keep
    }
    lappend chains $order
  }
  return $chains
}

# STITCH
# SDFH has only QN, so each chain inverts at every stage. scan_out is gated by scan_mode so that it stays low
# in functional mode.
proc scan_stitch_chains {} {
  array unset ::scan_net_domain
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      set domain [scan_domain $inst]
      if { $domain == "" } {
        error "scan: [$inst getName] has no clock root"
      }
      dict lappend flops $domain $inst
    }
  }

  set enable [scan_port_net scan_enable]
  set mode [scan_port_net scan_mode]
  set gate_master [$db findMaster $::scan_gate_master]
  set record {}

  foreach {domain indices} $::scan_chains {
    if { ![dict exists $flops $domain] } {
      error "scan: no flops on $domain"
    }
    set chains [scan_order [dict get $flops $domain] [llength $indices]]
    foreach index $indices order $chains {
      set previous [scan_port_net "scan_in\[$index\]"]
      foreach flop $order {
        scan_connect $flop SE $enable
        scan_connect $flop SI $previous
        set previous [scan_net_of $flop QN]
        if { $previous == "NULL" } {
          set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
          [$flop findITerm QN] connect $previous
        }
      }

      set port [$block findBTerm "scan_out\[$index\]"]
      set old [$port getNet]
      if { $old != "NULL" } {
        $port disconnect
        scan_remove_dangling $old
      }
      set out [odb::dbNet_create $block "scan_out_$index"]
      $port connect $out
      set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
      scan_connect $gate A $previous
      scan_connect $gate B $mode
      scan_connect $gate Y $out
      lassign [[lindex $order end] getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED

      lappend record [list $index $domain $order]
    }
  }

  scan_write_record $record
}

# A tie or buffer left with no load after scan_out is taken from it
proc scan_remove_dangling {net} {
  set driver [scan_driver $net]
  set loads [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - ($driver != "NULL") }]
  if { $loads > 0 } {
    return
  }
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(TIELO|TIEHI|BUF)} $master] } {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        scan_remove_dangling $input
      }
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

proc scan_write_record {record} {
  set file [open $::env(SCAN_CHAINS_FILE) w]
  puts $file "# chain domain length, then flops from scan_in to scan_out; each flop inverts (QN to SI)"
  foreach chain $record {
    lassign $chain index domain order
    puts $file "chain $index $domain [llength $order]"
    foreach flop $order {
      puts $file "  [string map {\\ {}} [$flop getName]]"
    }
  }
  close $file
  foreach chain $record {
    lassign $chain index domain order
    utl::info FLW 902 "Scan: chain $index on $domain, [llength $order] flops."
  }
}
