# Scan flop swap

set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
# SDFH has only QN, like DFFHQN, so the function keeps its polarity. The
# reset synchronisers' flops have an asynchronous reset, which no scan flop
# offers, and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> function vt]} {
    if {[regexp {^DFF} $master_name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $function]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
puts "scan swap: $swapped flops, [llength $kept] kept: [join $kept {, }]"
