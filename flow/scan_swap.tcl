set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# DFFHQN becomes SDFH and DFFLQN becomes SDFL of the same drive and Vt, with
# the same clock, data and QN nets. SE joins scan_en, which is low in every
# functional mode, so the function stays the same. SI also hangs on scan_en
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master == "NULL"} {
    utl::error FLW 910 "no scan flop for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  incr swapped
}

# CHECK
# The only flip-flops left without scan are the two of each reset
# synchronizer and of each release synchronizer, which have an asynchronous
# clear: the lane and ring reset synchronizers, and the core's view of each
# of those resets.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain [$inst getName]
    if {![string match DFFASRHQN* $master] || ![regexp {\.(meta|rst_n_sync|released)\y} [$inst getName]]} {
      utl::error FLW 911 "[$inst getName] ($master) is not a reset synchronizer flop and has no scan"
    }
  }
}
if {[llength $plain] != 20} {
  utl::error FLW 912 "[llength $plain] flops stay without scan, 20 expected"
}
utl::info FLW 913 "$swapped flops swapped to scan, [llength $plain] reset and release synchronizer flops kept"
