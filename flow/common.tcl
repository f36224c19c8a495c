source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  foreach liberty $::liberty_files {
    read_liberty $liberty
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::layout_dir/$name.odb
}

proc save_stage {name} {
  file mkdir $::layout_dir
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Scan twin of a flip-flop master, of the same drive and Vt, or NULL
proc scan_twin {master} {
  foreach {plain scan} $::scan_twins {
    if {[regsub "^${plain}(x\[0-9\]+_)" [$master getName] "${scan}\\1" twin_name]} {
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin $twin_name"
      }
      return $twin
    }
  }
  return NULL
}

proc area_after_scan {inst} {
  set twin [scan_twin [$inst getMaster]]
  if {$twin ne "NULL"} {
    return [master_area $twin]
  }
  return [master_area [$inst getMaster]]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are not connected"
  }
}

# A constraint that matches nothing only warns in the timer, so the read is
# captured and any such warning stops the run.
proc read_constraints {sdc} {
  with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  set misses [regexp -all -line {not found|matches no|no .* matched} $messages]
  if {$misses > 0} {
    error "$sdc: $misses constraint(s) match nothing"
  }
}

# The scan-in pin of a chain's first flop, fed straight from a scan_in port, has no
# functional check while scan_en is held at 0 by case analysis. Shift mode times it
# against the port's budget, so it is the one kind of endpoint left out here.
proc scan_entry_pin {name} {
  if {![string match */SI $name]} {
    return 0
  }
  set inst_name [string range $name 0 end-3]
  set net [[[ord::get_db_block] findInst $inst_name] findITerm SI]
  set net [$net getNet]
  # Port buffers and scan repeaters may stand between the port and the pin.
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# An input port that loads nothing, such as the unused bits of apb_pwdata, starts no
# path. The timer lists it once its input delay takes a reference pin.
proc unloaded_input {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    return 0
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 1
  }
  return [expr {[llength [[$bterm getNet] getITerms]] == 0}]
}

proc check_endpoints {} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock
  }
  puts -nonewline $messages
  set count 0
  set scan_entries 0
  set unloaded 0
  set listing 0
  foreach line [split $messages "\n"] {
    if {[regexp {There (is|are) [0-9]+ unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      if {[scan_entry_pin $name]} {
        incr scan_entries
      } elseif {[unloaded_input $name]} {
        incr unloaded
      } else {
        incr count
      }
      continue
    }
    set listing 0
  }
  if {$scan_entries > 0} {
    puts "endpoints: $scan_entries scan-in pins of chain heads left to the shift mode"
  }
  if {$unloaded > 0} {
    puts "endpoints: $unloaded input ports that load nothing"
  }
  if {$count > 0} {
    error "$count unconstrained endpoints"
  }
  if {[regexp {There (is|are) ([0-9]+) unclocked register/latch pin} $messages -> verb unclocked] && $unclocked > 0} {
    error "$unclocked unclocked register/latch pins"
  }
}
