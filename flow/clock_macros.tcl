# ==============================================================================
# clock_macros.tcl
# Macro clock pins taken off the tree
# ==============================================================================
# Each macro must see its clock ahead of its wrapper registers, which fixes
# the macro input hold and widens the read margin. The tree is built for the
# registers alone, and clock.tcl hangs the macros back on the gated clock
# ahead of the register branches.
set ::macro_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} $pin] < 0} {
      continue
    }
    set net [$iterm getNet]
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}

puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"
