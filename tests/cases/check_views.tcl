# Hand-off views read back (openroad -exit, VIEWS_DIR, VIEWS_TOP and FLOW_HOME set)
# VIEWS_MODES and VIEWS_CORNERS name the timing models, one a mode and corner in ${top}_${mode}_${corner}.lib,
# and VIEWS_CONSTRAINTS the folder of the modes' SDC files, whose ports held by case analysis are read.

set views $::env(VIEWS_DIR)
set top $::env(VIEWS_TOP)
set modes [expr {[info exists ::env(VIEWS_MODES)] ? $::env(VIEWS_MODES) : {func func_sw_off}}]
set corners [expr {[info exists ::env(VIEWS_CORNERS)] ? $::env(VIEWS_CORNERS) : {SS TT FF}}]
set constraints [expr {[info exists ::env(VIEWS_CONSTRAINTS)] ? $::env(VIEWS_CONSTRAINTS) : "constraints"}]
set shown_output dc_done
set passed 0
set failed 0

proc result {name ok detail} {
  upvar passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Library name and the clock-to-output of every output, read from the Liberty text. The model keeps two
# rising_edge arcs a pin: the one with an sdf_cond holds the early times, the other the late ones. Each
# value is the first of its cell_rise table (least clock slew and load). It also counts the timing groups
# of every pin.
proc read_model {file} {
  set channel [open $file]
  set name ""
  set early {}
  set late {}
  set arcs {}
  set pin ""
  set arc ""
  set related ""
  set conditional 0
  set rise 0
  while {[gets $channel line] >= 0} {
    if {$name eq "" && [regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set arc ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      dict incr arcs $pin
      set arc ""
      set related ""
      set conditional 0
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> value]} {
      set related $value
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> value]} {
      set arc $value
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set conditional 1
    } elseif {[regexp {^\s*cell_rise\s*\(} $line]} {
      set rise 1
    } elseif {$rise && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      set rise 0
      if {$arc eq "rising_edge" && $related eq "clk"} {
        if {$conditional} {
          dict set early $pin $value
        } else {
          dict set late $pin $value
        }
      }
    }
  }
  close $channel
  return [list $name $early $late $arcs]
}

# Ports that a mode's SDC holds by case analysis
proc held_ports {file} {
  set held {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\s*\]} $line -> names]} {
      lappend held {*}$names
    }
  }
  close $channel
  return [lsort -unique $held]
}

# Abstract
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  result "abstract" 0 "no macro $top in $views/$top.lef"
  puts "$passed passed, $failed failed"
  exit 1
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set size [format "%.3f x %.3f um" [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
result "abstract" [expr {[$master getType] eq "BLOCK"}] "class [$master getType], $size"

set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "[$mterm getName] [$mterm getSigType]"
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set supplies [lsort $supplies]
result "abstract supplies" [expr {$supplies eq {{VDD POWER} {VDD_SW POWER} {VSS GROUND}}}] [join $supplies ", "]
set obstructions [llength [$master getObstructions]]
result "abstract obstructions" [expr {$obstructions > 0}] "$obstructions shapes"
result "abstract pins" [expr {[llength $lef_pins] > 0}] "[llength $lef_pins] signal pins"

# Timing models
# Each library is named by its mode and corner, as its file is. A port that the mode holds by case analysis
# is in the model without arcs; a port that another mode holds and this one does not keeps its arcs.
# STA takes the models of one cell as views of each other and warns of every arc that one lacks against the
# first read (STA-1111), which the modes' held ports are; the held ports are checked below instead.
suppress_msg 1111
foreach mode $modes {
  dict set held $mode [held_ports $constraints/$mode.sdc]
}
foreach mode $modes {
  set held_elsewhere {}
  foreach other $modes {
    foreach port [dict get $held $other] {
      if {$port ni [dict get $held $mode] && $port ni $held_elsewhere} {
        lappend held_elsewhere $port
      }
    }
  }
  foreach corner $corners {
    set view "$mode $corner"
    set file $views/${top}_${mode}_$corner.lib
    if {![file exists $file]} {
      result "$view library" 0 "no file [file tail $file]"
      dict set times $mode $corner early {}
      dict set times $mode $corner late {}
      continue
    }
    lassign [read_model $file] name early late arcs
    dict set times $mode $corner early $early
    dict set times $mode $corner late $late
    result "$view library" [expr {$name eq "${top}_${mode}_$corner"}] "$name in [file tail $file]"

    read_liberty $file
    set library [sta::find_liberty $name]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $top]}]
    if {$cell eq "NULL"} {
      result "$view ports" 0 "no cell $top in $name"
      continue
    }
    set lib_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend lib_pins [[$members next] name]
        }
        $members finish
      } else {
        lappend lib_pins [$port name]
      }
    }
    $ports finish
    set missing {}
    foreach pin $lef_pins {
      if {$pin ni $lib_pins} {
        lappend missing $pin
      }
    }
    set extra {}
    foreach pin $lib_pins {
      if {$pin ni $lef_pins} {
        lappend extra $pin
      }
    }
    result "$view ports" [expr {![llength $missing] && ![llength $extra]}] \
      "[llength $lib_pins] ports, [llength $missing] of the abstract's missing, [llength $extra] not in it"
    result "$view clock-to-output" [expr {[dict size $late] > 0}] "[dict size $late] outputs with clk arcs"

    set wrong {}
    set shown {}
    foreach port [dict get $held $mode] {
      set count [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : 0}]
      lappend shown "$port $count"
      if {$port ni $lib_pins || $count > 0} {
        lappend wrong $port
      }
    }
    result "$view held ports" [expr {![llength $wrong]}] \
      "arcs of the ports held by case analysis: [join $shown {, }][expr {[llength $wrong] ? "; wrong: $wrong" : ""}]"
    if {[llength $held_elsewhere]} {
      set wrong {}
      set shown {}
      foreach port $held_elsewhere {
        set count [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : 0}]
        lappend shown "$port $count"
        if {$count == 0} {
          lappend wrong $port
        }
      }
      result "$view free ports" [expr {![llength $wrong]}] \
        "arcs of the ports that another mode holds: [join $shown {, }][expr {[llength $wrong] ? "; without arcs: $wrong" : ""}]"
    }
  }
}

# Clock-to-output by mode and corner
foreach mode $modes {
  foreach corner $corners {
    set early [dict get $times $mode $corner early]
    set late [dict get $times $mode $corner late]
    if {[dict exists $late $shown_output] && [dict exists $early $shown_output]} {
      puts [format "%s %s %s clk to output: early %s ps, late %s ps" $mode $corner $shown_output \
        [dict get $early $shown_output] [dict get $late $shown_output]]
    }
  }
}

# In every mode the fast view must be faster on every output, early and late. A fast view with the slow
# corner's clock-to-output hides hold misses at the top.
foreach mode $modes {
  if {"SS" ni $corners || "FF" ni $corners} {
    continue
  }
  foreach side {early late} {
    set slow [dict get $times $mode SS $side]
    set fast [dict get $times $mode FF $side]
    set slower 0
    set worst ""
    dict for {pin time} $slow {
      if {![dict exists $fast $pin] || [dict get $fast $pin] >= $time} {
        incr slower
        if {$worst eq ""} {
          set worst "$pin [expr {[dict exists $fast $pin] ? [dict get $fast $pin] : "none"}] against $time ps"
        }
      }
    }
    set detail "[dict size $slow] outputs, $slower not faster at FF"
    if {$slower} {
      append detail " (first: $worst)"
    }
    result "$mode FF below SS, $side" [expr {[dict size $slow] > 0 && $slower == 0}] $detail
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
