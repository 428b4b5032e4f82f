# ----------------------------------------------------------------------
# check_supply.tcl
# Supply pins of every instance on VDD and VSS
# ----------------------------------------------------------------------

# Usage: CHECK_ODB=build/pnr/3_2_scan_stitch.odb openroad -exit check_supply.tcl
set title "check_supply"

set misses 0
proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {$odb eq "" || ![file exists $odb]} {
  puts "FAIL  $title: no database '$odb'"
  exit 1
}
try {
  read_db $odb
  set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

  foreach {net_name kind} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      miss "no net $net_name"
      continue
    }
    if {[$net getSigType] ne $kind} {
      miss "net $net_name is [$net getSigType], not $kind"
    }
    if {![$net isSpecial]} {
      miss "net $net_name is not special"
    }
    if {[llength [$net getBTerms]] == 0} {
      miss "net $net_name has no port"
    }
    if {[llength [$net getSWires]] == 0} {
      miss "net $net_name has no grid"
    }
  }

# ----------------------------------------------------------------------
# Instance pins
# ----------------------------------------------------------------------

  set checked  0
  set missing  0
  set by_master [dict create]
  foreach inst [$block getInsts] {
    set kinds {}
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      lappend kinds $kind
      incr checked
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq $kind} {
        continue
      }
      incr missing
      dict incr by_master [[$inst getMaster] getName]
      if {$missing <= 10} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
          miss "$pin has no net"
        } else {
          miss "$pin is on [$net getName], a [$net getSigType] net"
        }
      }
    }
    if {"POWER" ni $kinds || "GROUND" ni $kinds} {
      miss "[$inst getName] ([[$inst getMaster] getName]) has no power or no ground pin"
    }
  }
  if {$missing > 10} {
    miss "[expr {$missing - 10}] more supply pins off their supply net"
  }
  dict for {master count} $by_master {
    puts [format "      %-24s %6d pins" $master $count]
  }

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

  if {$misses > 0} {
    puts "FAIL  $title: $missing of $checked supply pins off their net, $misses misses"
    exit 1
  }
  puts "PASS  $title: $checked supply pins of [llength [$block getInsts]] instances on VDD and VSS"
} on error {message} {
  puts "FAIL  $title: stopped, [lindex [split $message \n] 0]"
  exit 1
}
