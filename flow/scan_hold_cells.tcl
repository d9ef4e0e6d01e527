# SCAN HOLD CELLS AT THE CAPTURING END
# Hold repair puts its delay cells next to the driver, so on a long scan step they drove the
# whole wire. On the second full pass, 37 scan inputs missed setup at SS behind three HB4xp67
# in series, each driving about 18 fF at over 400 ps of slew. Each delay cell on a path that
# feeds one scan input alone is moved next to that input, and the step's wire is then driven by
# the flop or port buffer ahead of it.
set block [ord::get_db_block]
set hold_cells_moved 0
# A cell already this close to its scan input stays, so that an ECO touches no more nets than it
# must. On the routed block of 0bb7e67 the ECO moved 383 cells, although only 6 of the 418 on
# scan paths stood more than 5 um from their scan input.
set near [expr {5 * [$block getDbUnitsPerMicron]}]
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
    lassign [$cell getLocation] cell_x cell_y
    if {abs($cell_x - $x) + abs($cell_y - $y) > $near} {
      $cell setLocation $x $y
      incr hold_cells_moved
    }
    set net [[$cell findITerm A] getNet]
  }
}
puts "scan: $hold_cells_moved hold cells moved next to the scan inputs that they feed"
