source $::env(TOP_FLOW)/load.tcl
read_verilog $::env(TOP_NETLIST)
link_design nap_top
read_sdc $::env(TOP_FUNC_SDC)

set block [ord::get_db_block]
set site 0.054
set row 0.27

proc snap {value pitch {round round}} {
  return [format %.3f [expr {[tcl::mathfunc::$round [expr {$value / $pitch}]] * $pitch}]]
}

# OUTLINE
# Four partitions in a row on the south, a strip of rows below them for the
# fabric port buffers, and a band along the north for the buffer and tables.
set port_master [[ord::get_db] findMaster nap_port]
set port_width [ord::dbu_to_microns [$port_master getWidth]]
set port_height [ord::dbu_to_microns [$port_master getHeight]]

set margin 1.08                ;# die to core
set west 5.4                   ;# core edge to u_port0
set channel [snap 8.0 $site]   ;# between partitions
set strip [expr {20 * $row}]   ;# fabric buffers under the partitions
set band 59.94                 ;# north band

set core_x0 $margin
set core_y0 $margin
set port_y [expr {$core_y0 + $strip}]
set port_x0 [snap [expr {$core_x0 + $west}] $site]
set core_x1 [snap [expr {$port_x0 + 4 * $port_width + 3 * $channel + $west}] $site]
set band_y [snap [expr {$port_y + $port_height + 1.08}] $row]
set core_y1 [format %.3f [expr {$band_y + $band}]]
set die_x1 [format %.3f [expr {$core_x1 + $margin}]]
set die_y1 [format %.3f [expr {$core_y1 + $margin}]]

initialize_floorplan -die_area "0 0 $die_x1 $die_y1" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts "die 0 0 $die_x1 $die_y1, core $core_x0 $core_y0 $core_x1 $core_y1"

# PARTITIONS
# u_port0 to u_port3 west to east, all R0.
set port_x {}
for {set p 0} {$p < 4} {incr p} {
  set x [snap [expr {$port_x0 + $p * ($port_width + $channel)}] $site]
  lappend port_x $x
  place_macro -macro_name u_port$p -location "$x $port_y" -orientation R0
}

# BUFFER AND TABLE MACROS
# Above partition p: slice p's four banks as two facing pairs, MY on the
# west and R0 on the east, so that the pins of each pair face across the
# channel that holds the slice's multiplexers. Table p sits east of them.
set slices {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64" && [regexp {^u_slice(\d)\.} $name -> s]} {
    dict lappend slices $s $name
  } elseif {$master eq "fakeregfile_64x64" && [regexp {^u_tbl(\d)\.} $name -> s]} {
    dict set tables $s $name
  }
}

set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set table_master [[ord::get_db] findMaster fakeregfile_64x64]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set pair_channel 10.8

set bank_y [snap [expr {$core_y1 - $bank_height}] $row floor]
set table_y [snap [expr {$core_y1 - $table_height}] $row floor]
for {set p 0} {$p < 4} {incr p} {
  set banks [lsort [dict get $slices $p]]
  if {[llength $banks] != 4} {
    error "slice $p has [llength $banks] banks"
  }
  set base [lindex $port_x $p]
  set pairs [list [expr {$base + 0.06 * $port_width}] [expr {$base + 0.40 * $port_width}]]
  foreach pair {0 1} {
    set x [lindex $pairs $pair]
    set west_bank [lindex $banks [expr {2 * $pair}]]
    set east_bank [lindex $banks [expr {2 * $pair + 1}]]
    place_macro -macro_name $west_bank -location "[snap $x $site] $bank_y" -orientation MY
    place_macro -macro_name $east_bank \
      -location "[snap [expr {$x + $bank_width + $pair_channel}] $site] $bank_y" -orientation R0
  }
  place_macro -macro_name [dict get $tables $p] \
    -location "[snap [expr {$base + 0.80 * $port_width}] $site] $table_y" -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS
# Links on the north edge and fabric ports on the south edge, each straight
# across from its partition pin and on a top M5 track.
set track_pitch 0.048
set track_offset 0.012
set taken {}

# Partitions are R0, so a pin lies at its master offset from the origin.
proc port_pin_x {p term} {
  set inst [[ord::get_db_block] findInst u_port$p]
  set mterm [[$inst getMaster] findMTerm $term]
  if {$mterm eq "NULL"} {
    error "nap_port has no pin $term"
  }
  set box [$mterm getBBox]
  set origin [[$inst getBBox] xMin]
  return [ord::dbu_to_microns [expr {$origin + ([$box xMin] + [$box xMax]) / 2}]]
}

proc free_track {edge x} {
  upvar track_pitch pitch track_offset offset taken taken
  set track [expr {round(($x - $offset) / $pitch)}]
  set step 0
  while {[dict exists $taken $edge,$track]} {
    incr step
    set track [expr {$track + ($step % 2 ? $step : -$step)}]
  }
  dict set taken $edge,$track 1
  return [expr {$offset + $track * $pitch}]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(link|fab)(\d)_(.*)$} $name -> kind p rest]} {
    set term ${kind}_$rest
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 64} {
    # A partition's scan chains keep their ports under it, beside its own.
    set kind fab
    set p [expr {$bit / 16}]
    set term "scan_$direction\[[expr {$bit % 16}]\]"
  } else {
    continue
  }
  set x [free_track $kind [port_pin_x $p $term]]
  if {$kind eq "link"} {
    place_pin -pin_name $name -layer M5 -location "$x $die_y1" -pin_size {0.024 0.192} \
      -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M5 -location "$x 0" -pin_size {0.024 0.192} \
      -force_to_die_boundary
  }
}

# Clock and divider phase at the middle of the north edge, in the channel
# between u_port1 and u_port2.
set middle [expr {[lindex $port_x 2] - $channel / 2}]
place_pin -pin_name noc_clk -layer M5 -location "[free_track link $middle] $die_y1" \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name div4_sync -layer M5 -location "[free_track link [expr {$middle + 1.0}]] $die_y1" \
  -pin_size {0.024 0.192} -force_to_die_boundary

# Register port, clocks, resets, test controls and the top's own scan chains
# on the west edge: the register port beside the band, the rest below it.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(reg_|cfg_)} $name]} {
    lappend west_pins(band) $name
  } elseif {[regexp {^(noc_rst_n|scan_mode|scan_en)$} $name] ||
            ([regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit >= 64)} {
    lappend west_pins(low) $name
  }
}
set y [snap [expr {$band_y + 2.0}] $track_pitch]
foreach name [lsort -dictionary $west_pins(band)] {
  place_pin -pin_name $name -layer M4 -location "0 [expr {$y + 0.012}]" -pin_size {0.192 0.024} \
    -force_to_die_boundary
  set y [expr {$y + 4 * $track_pitch}]
}
set y [snap [expr {$port_y + 2.0}] $track_pitch]
foreach name [lsort -dictionary $west_pins(low)] {
  place_pin -pin_name $name -layer M4 -location "0 [expr {$y + 0.012}]" -pin_size {0.192 0.024} \
    -force_to_die_boundary
  set y [expr {$y + 4 * $track_pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is not placed"
  }
}

# ROWS AND TAPS
# Rows stop one micron short of every macro.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

report_design_area
write_db $::env(TOP_OUT)
