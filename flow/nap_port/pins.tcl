# PIN SLOTS
# Pins are spread evenly along their edge in group order, on M5 tracks that
# clear the M5 straps, so that each pin leaves into the core on its own track.
set pin_width 0.024
set pin_length 0.192
set track_offset 0.012
set track_pitch 0.048

set port_names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}
set placed_ports {}

proc ports_matching {patterns} {
  global port_names placed_ports
  set found {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $port_names] {
      if {[string match $pattern $name] && $name ni $found && $name ni $placed_ports} {
        lappend found $name
      }
    }
  }
  if {![llength $found]} {
    error "no port matches $patterns"
  }
  return $found
}

# Buffer data of one slice, write and read bits alternating
proc slice_ports {slice} {
  set found {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * $slice + 64} {incr bit} {
    lappend found "buf_wr_data\[$bit\]" "buf_rd_data\[$bit\]"
  }
  return $found
}

# Fabric stream of one direction, each data byte followed by its keep bit
proc stream_ports {side} {
  set found [ports_matching [list fab_${side}_tvalid fab_${side}_tready fab_${side}_tlast fab_${side}_tdest* fab_${side}_tid*]]
  for {set byte 0} {$byte < 64} {incr byte} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend found "fab_${side}_tdata\[$bit\]"
    }
    lappend found "fab_${side}_tkeep\[$byte\]"
  }
  return $found
}

# Track positions between x_low and x_high that stay clear of the straps
proc free_tracks {x_low x_high} {
  global track_offset track_pitch strap_width strap_spacing strap_pitch strap_offset margin
  set clearance 0.06
  set strap_span [expr {2 * $strap_width + $strap_spacing}]
  set tracks {}
  set first [expr {int(ceil(($x_low - $track_offset) / $track_pitch))}]
  for {set track $first} {$track_offset + $track * $track_pitch <= $x_high} {incr track} {
    set x [expr {$track_offset + $track * $track_pitch}]
    set phase [expr {fmod($x - $margin - $strap_offset + $clearance + $strap_pitch, $strap_pitch)}]
    if {$phase > $strap_span + 2 * $clearance} {
      lappend tracks $x
    }
  }
  return $tracks
}

proc place_on_edge {names edge x_low x_high} {
  global pin_width pin_length die_height placed_ports
  set tracks [free_tracks $x_low $x_high]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$count pins need more than the [llength $tracks] tracks of the $edge edge from $x_low to $x_high"
  }
  set y [expr {$edge eq "north" ? $die_height - $pin_length / 2 : $pin_length / 2}]
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    lappend placed_ports $name
    incr index
  }
}

set edge_low [expr {$margin + 0.5}]
set edge_high [expr {$die_width - $margin - 0.5}]
set centre [expr {$die_width / 2}]

# NORTH
place_on_edge noc_clk north [expr {$centre - 0.5}] [expr {$centre + 0.5}]
set buffer_control [ports_matching {buf_wr_en buf_wr_row* buf_rd_en buf_rd_row*}]
set north_west [concat [ports_matching rbus_*] [slice_ports 0] [slice_ports 1] \
  [ports_matching link_tx_*] $buffer_control [ports_matching {rst_in port_id*}]]
set north_east [concat [ports_matching port_ready] [ports_matching link_rx_*] \
  [slice_ports 2] [slice_ports 3] [ports_matching tbl_*]]
place_on_edge $north_west north $edge_low [expr {$centre - 0.5}]
place_on_edge $north_east north [expr {$centre + 0.5}] $edge_high

# SOUTH
# The two streams alternate byte by byte along the whole edge. With the
# input stream on the west half alone, its skid buffer packed into the
# south-west corner and overflowed there in global routing.
set stream_in [stream_ports s]
set stream_out [stream_ports m]
set south_west {}
set south_east {}
set controls [expr {[llength $stream_in] - 64 * 9}]
set control_in [lrange $stream_in 0 [expr {$controls - 1}]]
set control_out [lrange $stream_out 0 [expr {$controls - 1}]]
for {set byte 0} {$byte < 64} {incr byte} {
  set first [expr {$controls + 9 * $byte}]
  set pair [concat [lrange $stream_in $first [expr {$first + 8}]] [lrange $stream_out $first [expr {$first + 8}]]]
  if {$byte < 32} {
    lappend south_west {*}$pair
  } else {
    lappend south_east {*}$pair
  }
}
set south [concat $south_west $control_in [ports_matching {scan_in* scan_mode scan_en scan_out*}] $control_out $south_east]
place_on_edge $south south $edge_low $edge_high

set unplaced {}
foreach name $port_names {
  if {$name ni $placed_ports} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "ports without a side: $unplaced"
}
