set block [ord::get_db_block]

# trunks and leaves are routed on M4 to M7, so estimate them on M5 and not
# with the platform's clock wire, which is near M2
set_wire_rc -clock -layer M5

# the memories leave the clock net while the tree is built, or the builder
# gives them a tree of their own that runs ahead of the registers; they are
# hung on the register tree afterwards
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::memory_clock_pins] memory clock pins held off the tree"
