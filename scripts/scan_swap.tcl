# Scan flop swap after floorplan: every DFFHQNxN becomes SDFHxN

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 20 "scan_en is missing or drives nothing"
}
set scan_enable_net [$scan_enable getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 21 "no scan flop for [$master getName]"
  }

  # SDFH has two pins more than DFFHQN, so odb refuses swapMaster. The flop
  # is rebuilt under its own name on the same nets, and SI stays open until
  # the chains are stitched.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable_net
  incr swapped
}

# A register left without a scan twin would fall out of the chains
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    utl::warn FLW 22 "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    incr kept
  }
}
if {$kept} {
  utl::error FLW 23 "$kept registers have no scan twin"
}
utl::info FLW 24 "swapped $swapped flops for scan flops"
