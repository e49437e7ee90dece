# Leaf padding of a built clock tree. The leaves (drivers of register clock
# pins, or single registers) are delayed by buffers at their input until their registers' mean insertion comes
# within tolerance of a common target. The target is a high quantile of the
# leaf means, so a few late leaves do not set it. Only early leaves move:
# the tree above them, and the late ones, stay as built.

# Leaves and their mean insertion: a driver whose every load is a register
# clock pin (the tree builder's dummy loads aside) is one leaf, entered at
# its input pin; a register on a driver that also drives the tree below is a
# leaf of its own, entered at its clock pin. Each entry is the mean and the
# pin at which delay cells go.
proc leaf_means {corner clocks} {
  set registers [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ni $clocks} {
      continue
    }
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        continue
      }
      # A session without named corners has one, under its own name.
      set time [expr {[dict exists $corners $corner] ? [dict get $corners $corner] : [lindex [dict values $corners] 0]}]
      dict lappend registers [[$driver getInst] getId] [list $iterm [expr {1e12 * $time}]]
    }
  }
  set block [ord::get_db_block]
  set leaves [dict create]
  dict for {id entries} $registers {
    set inst [odb::dbInst_getInst $block $id]
    set loads 0
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isOutputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        incr loads
      }
    }
    if {$loads == [llength $entries]} {
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
      dict set leaves d$id [list $mean [leaf_input $inst]]
    } else {
      foreach entry $entries {
        lassign $entry iterm latency
        dict set leaves p[$iterm getId] [list $latency $iterm]
      }
    }
  }
  return $leaves
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The timer's pin of an instance, found without a name pattern, since escaped
# brackets in instance names do not survive one
proc sta_pin {inst mterm} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] eq $mterm} {
      return $pin
    }
  }
  error "no pin $mterm on [$inst getName]"
}

# Input pin of a leaf driver: A of a buffer, CLK of a clock gate
proc leaf_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# The target is either a quantile of the leaf means (a number below 1) or
# a time in ps. After each round the design is legalised and the wires
# estimated again by the given command.
set leaf_pad_count 0
proc pad_leaves {clocks buffer step target_spec tolerance corner prefix {estimate place_estimate}} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
    set leaves [leaf_means $corner $clocks]
    set sorted [lsort -real [lmap {key leaf} $leaves {lindex $leaf 0}]]
    if {$round == 0} {
      set target [expr {$target_spec < 1 ? [leaf_quantile $sorted $target_spec] : $target_spec}]
    }
    set added 0
    dict for {key leaf} $leaves {
      lassign $leaf mean input
      set count [expr {int(floor(($target - $mean) / $step + 0.5))}]
      if {$target - $mean < $tolerance || $count < 1} {
        continue
      }
      set inst [$input getInst]
      set pin [sta_pin $inst [[$input getMTerm] getName]]
      lassign [$inst getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set name ${prefix}_$::leaf_pad_count
        insert_buffer -net [[$input getNet] getName] -load_pins $pin -buffer_cell $buffer \
          -buffer_name $name -net_name ${name}_net \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr ::leaf_pad_count
        incr added
      }
    }
    puts [format "leaf padding round %d: %d leaves from %.1f to %.1f ps, target %.1f ps, %d buffers" \
      $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target $added]
    if {!$added} {
      break
    }
    $estimate
  }
}

proc leaf_quantile {sorted quantile} {
  return [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
}

proc place_estimate {} {
  detailed_placement
  estimate_parasitics -placement
}

# After global route the new buffers are legalised and routed
# incrementally. The caller opens the incremental route before the first
# round and closes it after the last.
proc route_estimate {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

