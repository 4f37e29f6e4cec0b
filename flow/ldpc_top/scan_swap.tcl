source flow/ldpc_top/common.tcl
read_db $build/2_grid.odb
read_libraries

# scan flops
# Synthesis maps every register of the top to DFFHQNx1 to x3, and each becomes
# the SDFH flop of the same drive and flavour, under the same name, with SE on
# scan_en. SI stays open until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"

# no other register or latch may remain
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "register [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

write_db $build/3_scan.odb
