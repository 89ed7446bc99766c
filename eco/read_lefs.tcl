# the LEFs that the ECO's start was built from, as eco_hand_over listed them
set handle [open $build/lefs.txt]
foreach lef [split [string trim [read $handle]] \n] {
  read_lef $lef
}
close $handle
