if {[file extension $::env(STAGE_IN)] eq ".def"} {
  foreach lef [concat $::env(LEFS)] {
    read_lef $lef
  }
  read_def $::env(STAGE_IN)
} else {
  read_db $::env(STAGE_IN)
}
set block [ord::get_db_block]

# CLOCK TREE
# A built tree has one buffer or inverter on the clock port, and its nets carry wires.
set port [$block findBTerm $::env(CLOCK_PORT)]
set loads [[$port getNet] getITerms]
set tree [expr {[llength $loads] == 1}]
foreach load $loads {
  if {![regexp {^(BUF|INV|CKINV|HB)} [[[$load getInst] getMaster] getName]]} {
    set tree 0
  }
}

if {!$tree} {
  set loads [llength $loads]
  puts "ROUTED no clock tree: $::env(CLOCK_PORT) has no tree buffer ahead of its $loads loads"
} elseif {[[$port getNet] getWire] eq "NULL"} {
  puts "ROUTED no clock tree: $::env(CLOCK_PORT) has a tree but no routed wires"
} else {
  # Fillers and taps have no timing view and would only stand in the way of the parasitics.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST_OUT)
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
  puts "ROUTED written"
}
