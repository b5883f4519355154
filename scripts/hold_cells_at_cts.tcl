# Hold cells in a level's clock tree stage

set project $::env(PROJECT)
source $project/flow/setup.tcl
set out_dir $::env(OUT_DIR)

# list the hold cells that the clock tree stage's repairs left
read_db build/$level/cts/cts.odb
set file [open $out_dir/$level.cts_cells.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    puts $file [$inst getName]
    incr count
  }
}
close $file
puts "hold cells: $count hold cells in the clock tree stage of $level"
