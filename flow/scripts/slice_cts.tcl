# Slice clock tree preparation

# Estimate clock wires on M5, where the tree is routed, instead of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. The tree builder would give the macros a tree of
# their own, clocked well ahead of the registers around them, and hold repair would then pay for
# the difference. post_cts.tcl hangs each pin on the leaf net of the registers that drive it.
set ::nrc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::nrc_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
  puts "slice_cts: [$inst getName]/clk taken off [$net getName]"
}
if {[llength $::nrc_sram_clocks] != 3} {
  error "slice_cts: found [llength $::nrc_sram_clocks] SRAM clock pins, expected 3"
}
