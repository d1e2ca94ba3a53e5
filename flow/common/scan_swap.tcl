# SCAN FLOP SWAP
# Each DFFHQNx1..x3 becomes the SDFHx1..x3 of the same flavour, keeping its name and its D, CLK and QN nets.
# SE goes to the scan enable port. SI stays open until the chains are stitched after global placement. The
# kit has no other flop with a scan twin, so any other sequential cell stops the flow here.

set ::scan_block [ord::get_db_block]
set scan_enable_port [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]
set scan_enable [[$::scan_block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "scan enable port $scan_enable_port drives no net"
}

set swapped 0
foreach inst [$::scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG)} $master_name]} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![regexp {^DFFHQNx[123]_} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $::scan_block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

# GATED GROUPS FROM SYNTHESIS
# Synthesis ties the test enable of the register-group ICGs low; shift must open them, like the root gates.
set joined 0
foreach inst [$::scan_block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan: joined $joined clock gates to $scan_enable_port"
