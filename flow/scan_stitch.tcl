set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set port_offset $::env(SCAN_PORT_OFFSET)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set si_net [$block findNet scan_si_low]
$si_net setDoNotTouch 0

# CLOCK BRANCHES
# A branch is the tree below one root gate or the clock pin. The leaf gates
# inside a branch are balanced with it, so only a change of root branch gets a
# lockup latch.
set root_nets $::env(SCAN_ROOT_NETS)
proc branch_of {net} {
  while {[$net getName] ni $::root_nets} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "clock net [$net getName] reaches no root branch"
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [$net getName]
}

set flops {}
set branch_count [dict create]
foreach iterm [$si_net getITerms] {
  set inst [$iterm getInst]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set branch [branch_of [[$inst findITerm CLK] getNet]]
  dict incr branch_count $branch
  set box [$inst getBBox]
  lappend flops [list $inst $branch [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
puts "stitching $total flops into $chain_count chains"

# STRIPES
# Flops are cut into stripes of equal count across the edge that holds the
# scan ports, one chain each, and the chains take the ports in the order of
# their pins along that edge. A chain walks its stripe along the other axis.
set axis $::env(SCAN_AXIS)
set across [expr {$axis eq "y" ? 2 : 3}]
set along [expr {$axis eq "y" ? 3 : 2}]
set flops [lsort -integer -index $across $flops]
set ports {}
for {set k 0} {$k < $chain_count} {incr k} {
  set index [expr {$port_offset + $k}]
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend ports [list $index [expr {$axis eq "y" ? [$box xMin] : [$box yMin]}]]
}
set ports [lsort -integer -index 1 $ports]

# CHAIN ENDS
# A chain must not end on a synchroniser's first stage, since the scan
# output port would be a second load of the stage. Neither end may lie on a
# branch named in SCAN_END_BRANCHES_AVOIDED, whose flops would then talk to
# a scan port timed on another clock.
set sync_pattern $::env(SCAN_SYNC_PATTERN)
set avoided_branches [expr {[info exists ::env(SCAN_END_BRANCHES_AVOIDED)] ? $::env(SCAN_END_BRANCHES_AVOIDED) : {}}]
proc is_sync {flop} {
  expr {$::sync_pattern ne "" && [string match $::sync_pattern [[lindex $flop 0] getName]]}
}
proc avoided_at {end flop} {
  expr {[lindex $flop 1] in $::avoided_branches || ($end eq "end" && [is_sync $flop])}
}

# Branches whose flops may not end a chain are walked first, so that the
# last pass, which comes back to the port, ends on a flop that may. A level
# can give the order itself (SCAN_BRANCH_ORDER).
if {[info exists ::env(SCAN_BRANCH_ORDER)]} {
  set branch_order $::env(SCAN_BRANCH_ORDER)
} else {
  set branch_order [concat [lmap branch $root_nets {expr {$branch in $avoided_branches ? $branch : [continue]}}] \
    [lmap branch $root_nets {expr {$branch in $avoided_branches ? [continue] : $branch}}]]
}
# Pairs of branches whose clocks no constraint relates in functional mode,
# where the flops' scan inputs are still timed: no chain may step from one to
# the other.
set unrelated [expr {[info exists ::env(SCAN_UNRELATED_BRANCHES)] ? $::env(SCAN_UNRELATED_BRANCHES) : {}}]

set report [open $::env(SCAN_REPORT) w]
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  set stripe [lrange $flops $first $last]

  # Each branch in turn, away from the port edge and back. Where a chain
  # must end by its port, a last pass that would end at the far side goes
  # out on every other flop and comes back on the rest.
  set passes {}
  foreach branch $branch_order {
    set members [lsearch -all -inline -index 1 -exact $stripe $branch]
    if {[llength $members]} {
      lappend passes [lsort -integer -index $along $members]
    }
  }
  set order {}
  set outward 1
  foreach pass $passes {
    if {$::env(SCAN_RETURN) && $outward && $pass eq [lindex $passes end]} {
      set out {}
      set back {}
      foreach member $pass {
        if {[llength $out] == [llength $back]} {
          lappend out $member
        } else {
          lappend back $member
        }
      }
      set pass [concat $out [lreverse $back]]
    } elseif {!$outward} {
      set pass [lreverse $pass]
      # A pass that turns back where a short one ended (the top's few noc_clk
      # flops end at the band centre) first runs on from there to the far
      # end, so that the lockup latch at the turn feeds a flop beside it. Its
      # path has half a noc_clk period, and the far end is four repeated
      # hops away.
      if {[info exists ::env(SCAN_TURN_AT_LAST)] && [llength $order]} {
        set turn [lindex $order end $along]
        set beyond [lmap member $pass {expr {[lindex $member $along] >= $turn ? $member : [continue]}}]
        set within [lmap member $pass {expr {[lindex $member $along] < $turn ? $member : [continue]}}]
        set pass [concat [lreverse $beyond] $within]
      }
    }
    lappend order {*}$pass
    set outward [expr {!$outward}]
  }
  foreach end {0 end} step {1 -1} {
    set index [expr {$end eq "end" ? [llength $order] - 1 : 0}]
    set other $index
    while {[avoided_at $end [lindex $order $other]]} {
      incr other $step
    }
    set swap [lindex $order $other]
    lset order $other [lindex $order $index]
    lset order $index $swap
  }

  # A synchroniser's first stage never feeds a lockup latch, which
  # crossings takes for a second load of the stage: such a stage changes
  # place with the flop before it, which may put it first in the chain.
  for {set i 1} {$i < [llength $order] - 1} {incr i} {
    set flop [lindex $order $i]
    set before [lindex $order [expr {$i - 1}]]
    if {[is_sync $flop] && [lindex $order [expr {$i + 1}] 1] ne [lindex $flop 1] && [lindex $before 1] eq [lindex $flop 1]} {
      lset order $i $before
      lset order [expr {$i - 1}] $flop
    }
  }

  # Scan input buffer
  set index [lindex $ports $k 0]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_${index}_input]
  set pin_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  $in_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 1080}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set chain_net [odb::dbNet_create $block scan_in_${index}_chain]
  [$in_buffer findITerm Y] connect $chain_net

  set previous ""
  set chain_lockups 0
  foreach flop $order {
    lassign $flop inst branch
    foreach {one other} $unrelated {
      if {$previous ne "" && [lsort [list $branch [lindex $previous 1]]] eq [lsort [list $one $other]]} {
        error "chain $k steps from [[lindex $previous 0] getName] on [lindex $previous 1] to [$inst getName] on $branch"
      }
    }
    if {$previous ne "" && $branch ne [lindex $previous 1]} {
      set source [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$chain_lockups]
      set box [$source getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$latch findITerm D] connect $chain_net
      set chain_net [odb::dbNet_create $block scan_lockup_${index}_${chain_lockups}_q]
      [$latch findITerm Q] connect $chain_net
      incr chain_lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $chain_net
    set qn [$inst findITerm QN]
    set chain_net [$qn getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block scan_qn_[$inst getId]]
      $qn connect $chain_net
    }
    set previous $flop
  }

  # Scan output: the port buffer leaves the RTL's constant for the last flop.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  set out_pin [$out_buffer findITerm A]
  set tie_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $chain_net
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }

  incr lockups $chain_lockups
  puts $report [format "chain %2d  scan_in\[%d\]  flops %5d  lockup latches %d  first %s  last %s" \
    $k $index [llength $order] $chain_lockups [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
dict for {branch count} $branch_count {
  puts $report [format "branch %-20s flops %6d" $branch $count]
}
puts $report "flops $total, chains $chain_count, lockup latches $lockups"
close $report

# The tie of the unstitched scan inputs is left without a load.
if {[llength [$si_net getITerms]] != 1} {
  error "[expr {[llength [$si_net getITerms]] - 1}] scan inputs left on the tie net"
}
set tie [[lindex [$si_net getITerms] 0] getInst]
odb::dbNet_destroy $si_net
odb::dbInst_destroy $tie
