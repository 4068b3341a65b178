read_db $::env(NETLIST_DB)

# fill, diodes, taps and end caps have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT).v
write_verilog $::env(NETLIST_OUT).physical.v
puts "netlist: [file tail $::env(NETLIST_OUT)].v without $removed cells of [llength $physical] physical masters, [file tail $::env(NETLIST_OUT)].physical.v with every cell"
