set block [ord::get_db_block]

# nets into the memories weigh more, so the placer draws the address, write
# data and enable logic to the bank pins rather than towards the shared units
# (weights of 4, 6 and 16 did worse than 8)
set weight 8
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    $net setWeight $weight
    incr count
  }
}
puts "place_weights: weight $weight on the nets of $count macro inputs"
source $::env(ORFORD_ROOT)/flow/east_region.tcl
