# Clock sinks taken off the net before the tree is built

# SRAM clock pins and clock gates
# Left to the tree builder, SRAMs and clock gates sit on a tree of their own that clocks them well ahead
# of the registers, and each gate gets two buffer levels under it, which took 160 ps from its enable.
# Their clock pins come off the net here and go back onto the register tree after it is built.
# The pins are USE SIGNAL in the LEF, and at the top the SRAMs share the port's net, which is typed
# SIGNAL, so the timer finds them: a register clock pin of the macro's Liberty, or a pin that a clock reaches.
set sram_clocks [dict create]
set root_clocks [dict create]
foreach inst [insts_of fake*] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin is_register_clock] || [sta::is_clock $pin]} {
      dict set root_clocks [$net getName] [get_name [lindex [get_property $pin clocks] 0]]
      dict lappend sram_clocks [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
set gate_clocks [dict create]
foreach inst [insts_of ICG*] {
  set iterm [$inst findITerm CLK]
  dict set gate_clocks [$inst getName] [[$iterm getNet] getName]
  dict set root_clocks [[$iterm getNet] getName] \
    [get_name [lindex [get_property [sta::find_pin [$inst getName]/CLK] clocks] 0]]
  $iterm disconnect
}

