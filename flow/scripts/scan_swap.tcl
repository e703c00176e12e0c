# Scan flop swap

# Swap every flop for the scan flop of the same drive and threshold, except the synchronizers'
# first stages (meta_q), which stay off the chains. ASAP7 has no scan flop with Q or with an
# asynchronous reset, so only DFFHQN flops are expected here. The scan inputs are stitched
# after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $master]} {
    continue
  }
  if {[string match *meta_q* [$inst getName]]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master -> drive vt]} {
    utl::error FLW 902 "scan_swap: [$inst getName] is a $master, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # Note the nets, then put a scan flop of the same name in the old one's place
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.unscanned"
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan swap: $swapped flops swapped for scan flops, $kept synchronizer first stages kept"
