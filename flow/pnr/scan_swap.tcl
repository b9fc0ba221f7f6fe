# Swap every plain flop for its scan twin

# scan_replace fails on ASAP7, and SDFH* has extra SE and SI pins, so swapMaster can't take it either.
# We build the scan flop beside the old one, move D, CLK and QN across and delete the old one.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "DFFHQx4*" $name] || [string match "DFFASR*" $name]} {
    utl::error FLW 100 "$name on [$inst getName] has no scan twin"
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  set inst_name [$inst getName]
  $inst rename "${inst_name}__unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  incr swapped
}
utl::info FLW 101 "Swapped $swapped flops for scan flops."
