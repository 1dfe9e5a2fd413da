set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] platform.tcl]
read_db $results/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# swap each flop for its scan twin; SDFH has QN only, like DFFHQN, so D and QN keep their sense
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
puts "scan swap: $swapped flops took their scan twins"
puts "scan swap: [llength $kept] sequential cells stay out of scan"
foreach line [lsort $kept] {
  puts "  $line"
}

# clock gates that synthesis inferred get scan_en on their test enable, so gated flops shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set tied [$se getNet]
  if {$tied eq $scan_en} continue
  $se disconnect
  $se connect $scan_en
  incr gates
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}
puts "scan swap: $gates clock gates moved to scan_en"

write_db $results/3_scan_swap.odb
