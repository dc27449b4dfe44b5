# Nets inside the majority voters, for a level that sets VOTER_CELL_REGEXP

# Each net whose loads all lie in the voter of its driver (the regexp's first capture)
# is held as it stands from placement on. Repair would otherwise take a voter's inverter
# on one copy's input to drive that copy's own logic too, and the inverter would then
# reach two copies.
proc hold_voter_nets {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $::env(VOTER_CELL_REGEXP) [plain_name $inst] -> voter]} {
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set inside 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string first "$voter." [plain_name [$load getInst]]] != 0} {
          set inside 0
        }
      }
      if {$inside} {
        $net setDoNotTouch 1
        incr held
      }
    }
  }
  puts "Voters: $held nets inside the voters held"
}
