# HOLD DELAY OFF SHARED PATHS
# repair_timing -hold puts its delay cells on the pins nearest the endpoint, which other paths
# share. On the third pass a 114 ps HB4xp67 that mended hold from the result words into rs_data
# sat behind the mux that rs_ready also passes, and that path then missed setup by 3.6 ps at SS,
# while four other rs_data endpoints still missed hold by up to 12.5 ps at FF (RSZ-0064).
# Here, first, a delay cell on a path that misses setup at the slow corner goes down to the
# smallest delay cell, as long as no path through it then misses hold at the fast corner. Then each endpoint still short of hold gets one delay cell on the earliest
# pin of its worst path, counted from the launching register, the smallest that mends it while
# every path through it keeps 20 ps of setup slack at the slow corner. Times are in ps, the
# library unit.
# Timing is judged with the parasitics that are loaded, so the routed block's in an ECO.

source $::env(OEI_FLOW)/hold_shift_procs.tcl

puts "hold shift: [hold_shift_unload slow fast] delay cells made smaller on paths that miss setup"
for {set round 1} {$round <= 2} {incr round} {
  set count [hold_shift_launch slow fast]
  puts "hold shift, round $round: $count delay cells on the launch side"
  if {$count == 0} {
    break
  }
}
