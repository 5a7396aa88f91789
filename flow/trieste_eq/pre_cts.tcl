# SRAM CLOCK PINS
# The tree builder puts SRAMs on the tiles' macro tree, where they are
# clocked well ahead of the registers they talk to. Their clock pins are
# taken off the net here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree."
