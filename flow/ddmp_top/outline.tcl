# The four partitions stand along the south edge, 20 um from the west, east
# and south edges of the die and 30 um apart, and the die is 1.6 times as
# wide as it is tall. Both spacings are rounded to 20.16 and 30.24 um, which
# lie on the 0.48 um tracks, so that the partitions' pins stay on the top's
# tracks.
set edge 20.16
set channel 30.24
set aspect 1.6

set master [[ord::get_db] findMaster ddmp_part]
set partition_width [ord::dbu_to_microns [$master getWidth]]

set width [expr {4 * $partition_width + 3 * $channel + 2 * $edge}]
set height [expr {round($width / $aspect / 0.42) * 0.42}]

set ::env(DIE_AREA) "0 0 $width $height"
# The core starts on the row below the partitions, since they must lie in it.
set core_bottom [expr {floor($edge / 3.78) * 3.78}]
set ::env(CORE_AREA) "$edge $core_bottom [expr {$width - $edge}] [expr {$height - $edge}]"
puts [format "Outline %.2f x %.2f um from partitions %.2f um wide" $width $height $partition_width]
