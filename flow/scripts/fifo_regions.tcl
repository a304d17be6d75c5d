# each elastic-buffer FIFO's rows in a column of their own across the middle of the partition, so
# that the 130 flops of a gated row lie close together and its clock branch stays short. The
# columns take 60% of their pitch; the read multiplexers and everything else place between them.
proc fifo_regions {block columns} {
  set core [$block getCoreArea]
  set width [expr {([$core xMax] - [$core xMin]) / $columns}]
  set bottom [expr {[$core yMin] + round(0.18 * ([$core yMax] - [$core yMin]))}]
  set top [expr {[$core yMin] + round(0.82 * ([$core yMax] - [$core yMin]))}]
  for {set fifo 0} {$fifo < $columns} {incr fifo} {
    set region [odb::dbRegion_create $block "fifo$fifo"]
    $region setRegionType INCLUSIVE
    set left [expr {[$core xMin] + round(($fifo + 0.2) * $width)}]
    odb::dbBox_create $region $left $bottom [expr {$left + round(0.6 * $width)}] $top
    set group [odb::dbGroup_create $region "fifo${fifo}_cells"]
    set prefix "u_elastic_buffer.g_fifo\\\[$fifo\\\].g_row"
    set members 0
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr members
      }
    }
    puts "region fifo$fifo: $members cells"
  }
}
