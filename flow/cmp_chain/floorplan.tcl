# outline
set banks [macro_insts fakeram_256x128]
lassign [master_size [lindex $banks 0]] bank_width bank_height
set bank_count [llength $banks]
set macro_area [expr {$bank_count * $bank_width * $bank_height}]
set halo_area [expr {$bank_count * 2.0 * ($bank_width + $bank_height) * $macro_halo}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
set core_width [expr {($planned_area / $target_utilization + $macro_area + $halo_area) / $core_height}]
set die_width [snap [expr {$core_width + 2.0 * $core_margin}] 0.216]
set die_width [expr {min($die_width, [snap_down [expr {$die_area_max / $die_height}] 0.216])}]
puts [format "outline: %.2f x %.2f um for %.0f um2 of cells at %.0f%%, %.0f um2 of banks, %.0f um2 of halos" \
  $die_width $die_height $planned_area [expr {100 * $target_utilization}] $macro_area $halo_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# banks
# Two rows of four, with the pin edges of each pair facing one logic channel.
# The port queues take the strips at the west and east ends, the arbiter and
# crossbar the band between the rows.
set free_width [expr {$core_x1 - $core_x0 - 4 * $bank_width - 2 * $macro_halo}]
set channel [expr {$free_width * $bank_channel_share / 2}]
set margin [expr {$free_width * (1 - $bank_channel_share) / 2}]
set column_x [list [expr {$core_x0 + $margin}]]
lappend column_x [expr {[lindex $column_x 0] + $bank_width + $channel}]
lappend column_x [expr {[lindex $column_x 1] + $bank_width + 2 * $macro_halo}]
lappend column_x [expr {[lindex $column_x 2] + $bank_width + $channel}]
set row_y [list $core_y0 [expr {$core_y1 - $bank_height}]]
set row_orient {{MY R0 MY R0} {R180 MX R180 MX}}
foreach bank $banks {
  set index [lsearch $banks $bank]
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  put_macro $bank [lindex $column_x $column] [lindex $row_y $row] [lindex $row_orient $row $column]
}
puts [format "banks: channels %.1f um, end strips %.1f um, band %.1f um" \
  $channel $margin [expr {$core_y1 - $core_y0 - 2 * $bank_height}]]

# keep-outs and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The core grid's M5 stripes stop 0.5 um short of the upper banks' halo, so
# the VSS rail of the row just below that halo has no via to them, and a
# clock gate in that row read 1.35% of static drop (whole run at 2baf67c,
# 0.59% elsewhere). That row is kept free of cells under each bank and its
# halo, beside the taps that stand there.
set block_db [ord::get_db_block]
set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]
foreach bank $banks {
  set box [$bank getBBox]
  if {[microns [$box yMin]] < $die_height / 2} continue
  set top [expr {[$box yMin] - [dbu $macro_halo]}]
  set bottom [expr {$top - $row_height}]
  set from [expr {[$box xMin] - [dbu $macro_halo]}]
  set to [expr {[$box xMax] + [dbu $macro_halo]}]
  set taps {}
  foreach inst [$block_db getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] != $bottom || [$cell xMax] <= $from || [$cell xMin] >= $to} continue
    lappend taps [list [$cell xMin] [$cell xMax]]
  }
  foreach tap [lsort -integer -index 0 $taps] {
    lassign $tap left right
    if {$left > $from} {
      odb::dbBlockage_create $block_db $from $bottom $left $top
    }
    set from [expr {max($from, $right)}]
  }
  if {$to > $from} {
    odb::dbBlockage_create $block_db $from $bottom $to $top
  }
}

# pins
# Lane L's ports face that lane: lanes 0 and 1 on the west edge and lanes 2
# and 3 on the east, in the lane's own order and span, lanes 1 and 3 one lane
# pitch higher, all less the chain's offset in the column.
foreach lane {0 1 2 3} {
  set edge [expr {$lane < 2 ? "west" : "east"}]
  set offset [expr {($lane % 2) * $lane_pitch - $column_offset}]
  spread_pins [list lane${lane}_*] $edge \
    [expr {$offset + [lindex $chain_pin_span 0]}] [expr {$offset + [lindex $chain_pin_span 1]}] M4
}
set middle [expr {$die_width / 2}]
spread_pins {clk rst_n scan_en scan_in* scan_out*} north [expr {$middle - 6}] [expr {$middle + 6}] M5

# power grid
partition_grid {fakeram_256x128}
