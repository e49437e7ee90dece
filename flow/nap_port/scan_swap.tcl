source $::env(FLOW_DIR)/load.tcl
read_db $::env(PORT_BUILD)/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TIE
set scan_en [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set scan_si [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $scan_si

# SWAP
# DFFHQN and SDFH both drive QN, so the data sense is unchanged.
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DH|DL)} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    dict incr kept $master_name
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect $scan_si
  dict incr swapped "$master_name -> [$scan_master getName]"
}
global_connect

# The SI net is rewired when the chains are stitched after placement, so
# repair must not build a tree for it now.
$scan_si setDoNotTouch 1

# REPORT
set report [open $::env(PORT_BUILD)/scan.txt w]
set total 0
dict for {swap count} $swapped {
  puts $report [format "%6d  %s" $count $swap]
  incr total $count
}
puts $report [format "%6d  flops swapped" $total]
dict for {master_name count} $kept {
  puts $report [format "%6d  %s not swapped" $count $master_name]
}
close $report
puts [exec cat $::env(PORT_BUILD)/scan.txt]
if {[dict size $kept]} {
  error "flops without a scan twin: [dict keys $kept]"
}

write_db $::env(PORT_BUILD)/4_scan.odb
