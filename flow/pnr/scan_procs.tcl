# Netlist edits shared by the scan stitch and the reorder after the clock tree

# Bus bits are named scan_in[0] or, from a netlist with split ports, scan_in\[0\].
proc find_port {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  utl::error FLW 120 "No port $name."
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [find_port $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A buffer tree that the placer built on the old net is removed once it drives nothing. At the top,
# eight of them had stayed behind scan_in, on the way from the port to u_slice0.
proc move_input {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {$old ne "NULL"} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      drop_dangling $old
    }
  }
}

# Remove a net that drives nothing any more, and the cells left driving only it, back to the ports
proc drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }

  # Only buffers and tie cells go. A register or a gate that drives nothing is a fault to see, not to hide.
  foreach inst $drivers {
    if {![regexp {^(BUF|HB|TIE)} [[$inst getMaster] getName]]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      if {![$iterm isInputSignal]} {
        return
      }
      lappend inputs [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
}

# A scan output port is tied low or fed straight from scan_in until here. Hang it on the chain's last
# net instead.
proc drive_port {name net} {
  set bterm [find_port $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
  if {$old ne "NULL"} {
    drop_dangling $old
  }

  # A net that keeps the port's name after the port has left it is written to Verilog under that name,
  # which ties it to the port again. At the top, u_slice3's scan_out pins then drove the scan_out ports
  # beside the chains' last flops.
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set stale [$block findNet $candidate]
    if {$stale ne "NULL" && $stale ne $net && [llength [$stale getBTerms]] == 0} {
      $stale rename "[string map {[ _ ] {}} $name]_chain"
    }
  }
}

proc block_pin {inst name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set iterm [$inst findITerm $candidate]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 125 "No pin $name on [$inst getName]."
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_first_sync_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::sync_first_stage {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
