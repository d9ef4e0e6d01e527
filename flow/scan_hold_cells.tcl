# SCAN HOLD CELLS AT THE CAPTURING END
# Hold repair puts its delay cells next to the driver, so on a long scan step they drove the
# whole wire. On the second full pass, 37 scan inputs missed setup at SS behind three HB4xp67
# in series, each driving about 18 fF at over 400 ps of slew. Each delay cell on a path that
# feeds one scan input alone is moved next to that input, and the step's wire is then driven by
# the flop or port buffer ahead of it.
set block [ord::get_db_block]
set hold_cells_moved 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} {
    continue
  }
  lassign [$scan_input getAvgXY] found x y
  set net [$scan_input getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![string match HB* [[$cell getMaster] getName]]} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    $cell setLocation $x $y
    incr hold_cells_moved
    set net [[$cell findITerm A] getNet]
  }
}
puts "scan: $hold_cells_moved hold cells moved next to the scan inputs that they feed"
