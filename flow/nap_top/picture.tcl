read_db $::env(TOP_IN)
set block [ord::get_db_block]
set out [open $::env(TOP_SHAPES) w]

proc box {out kind rect} {
  puts $out [format "%s %d %d %d %d" $kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

puts $out "dbu [$block getDbUnitsPerMicron]"
box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "nap_port"} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  box $out $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach rect [$pin getBoxes] {
      box $out pin $rect
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        box $out strap $wire
      }
    }
  }
}
close $out
