source $::env(FLOW_DIR)/load.tcl
read_db $::env(PLACED_ODB)
source $::env(ASAP7_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Each mode's file is read in a session of its own. Any warning while reading,
# such as a name that matches nothing, fails.
set sdc $::env(CHECK_SDC)
set functional [expr {$sdc eq $::env(PORT_SDC)}]
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
    lappend failures "[file tail $sdc]: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# Functional mode only: OpenSTA passes no edge through a clock gate whose
# test enable is held at 1, so shift mode leaves gated flops untimed here.
if {$functional} {
  estimate_parasitics -placement
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  foreach line [split $log \n] {
    if {$line ne "" && ![string is space [string index $line 0]]} {
      lappend failures "check_setup: $line"
    }
  }
  if {$log ne "" && ![llength [lsearch -all -glob $failures "check_setup: *"]]} {
    lappend failures "check_setup: $log"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] is not placed inside the core"
    }
  }
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr floating
        if {$floating <= 10} {
          lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS [file tail $sdc]: constraints, placement and supplies"
