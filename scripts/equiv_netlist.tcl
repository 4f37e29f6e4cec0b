# netlist of a layout database for the equivalence check
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# The stitched chains drive the scan outputs, which the RTL ties low, so
# these ports are left out here and in the reference.
foreach bterm [$block getBTerms] {
  foreach pattern $::env(NETLIST_REMOVED_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}

# cells without a signal pin, such as taps, have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
