# every DFFHQNxN becomes its scan twin SDFHxN, enable on scan_en; chains are stitched after global placement.
# The reset synchronizers stay plain flops outside the chains, because test_mode bypasses them in test.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set plain {}
foreach inst [$block getInsts] {
  if {[string match {u_co*_reset.*} [$inst getName]]} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}
foreach inst $plain {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}
puts "scan_swap: [llength $plain] flops take their scan twins"
