# Every DFFHQN becomes its SDFH twin of the same drive and threshold voltage. scan_replace
# crashes on this platform, so the swap is done in the database: the old instance is removed
# and the twin is created under the same name on the same nets.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 20 "scan_en drives no net"
}

set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    continue
  }
  set master_name [$master getName]
  if { [regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor] } {
    set twin [[ord::get_db] findMaster "SDFH${drive}_$flavor"]
    if { $twin eq "NULL" } {
      lappend unscannable "[$inst getName] ($master_name)"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if { $net ne "NULL" } {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL|ASYNC|SDF)} $master_name] && ![string match SDFH* $master_name] } {
    lappend unscannable "[$inst getName] ($master_name)"
  }
}

if { [llength $unscannable] > 0 } {
  utl::error FLW 21 "[llength $unscannable] registers have no scan twin: [lrange $unscannable 0 9]"
}
utl::info FLW 22 "swapped $swapped flops for scan flops"
