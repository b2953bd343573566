# outline
set history [macro_insts fakeregfile_128x64 *u_history*]
set head [macro_insts fakeregfile_128x64 *u_head*]
set fifo [lindex [macro_insts fakeregfile_64x64] 0]
if {[llength $history] != 8 || [llength $head] != 2 || $fifo eq ""} {
  error "expected 8 history banks, 2 head banks and 1 output FIFO"
}
set macro_area 0.0
set halo_area 0.0
foreach inst [concat $history $head $fifo] {
  lassign [master_size $inst] width height
  set macro_area [expr {$macro_area + $width * $height}]
  set halo_area [expr {$halo_area + 2.0 * ($width + $height) * $macro_halo}]
}
set core_height [expr {$die_height - 2.0 * $core_margin}]
set core_width [expr {($planned_area / $target_utilization + $macro_area + $halo_area) / $core_height}]
set derived_width [snap [expr {$core_width + 2.0 * $core_margin}] 0.216]
puts [format "outline: %.2f x %.2f um for %.0f um2 of cells at %.0f%%, %.0f um2 of SRAM, %.0f um2 of halos" \
  $derived_width $die_height $planned_area [expr {100 * $target_utilization}] $macro_area $halo_area]

# The outline is frozen with the RTL. The reset fan-out added after the
# freeze would have widened the lane by 0.86 um at the same utilization.
set die_width $frozen_width
puts [format "outline: %.2f x %.2f um as frozen" $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# history banks
# Four facing pairs along the south side, above a strip for the stream
# registers, so the load path runs straight up from the in_* pins.
lassign [master_size [lindex $history 0]] bank_width bank_height
set pair_pitch [expr {($core_x1 - $core_x0) / 4}]
foreach {left right} $history {
  set pair [expr {[lsearch $history $left] / 2}]
  set x [expr {$core_x0 + $pair * $pair_pitch + ($pair_pitch - 2 * $bank_width - $bank_channel) / 2}]
  put_macro $left $x [expr {$core_y0 + $stream_strip}] MY
  put_macro $right [expr {$x + $bank_width + $bank_channel}] [expr {$core_y0 + $stream_strip}] R0
}

# head banks and output FIFO
# The head pair faces one channel at the north edge, between the hash and the
# walk table. The FIFO stands in the north-east corner with its pins to the west.
set x [expr {$core_x0 + $head_position * ($core_x1 - $core_x0) - $bank_width - $bank_channel / 2}]
put_macro [lindex $head 0] $x [expr {$core_y1 - $bank_height}] MX
put_macro [lindex $head 1] [expr {$x + $bank_width + $bank_channel}] [expr {$core_y1 - $bank_height}] R180
lassign [master_size $fifo] fifo_width fifo_height
put_macro $fifo [expr {$core_x1 - $fifo_width}] [expr {$core_y1 - $fifo_height}] MX

# bank row
# The banks block M1 to M4, so the history read mux, placed between the pairs
# behind the banks, drew every horizontal wire of the row into those gaps and
# overflowed there. The rows behind the banks are cut, so the mux is placed
# above the bank row, where all layers are open.
set row_top [expr {[[[lindex $history 0] getBBox] yMax] + [dbu $macro_halo]}]
set block_db [ord::get_db_block]
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_top} continue
  if {[$box yMin] < [dbu [expr {$core_y0 + $stream_strip}]]} continue
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  odb::dbRow_destroy $row
  set index 0
  # the rows keep only the parts between the facing banks of each pair
  foreach {left right} $history {
    set x0 [expr {[[$left getBBox] xMin] - [dbu $macro_halo]}]
    set x1 [expr {[[$right getBBox] xMax] + [dbu $macro_halo]}]
    set x0 [expr {$row_x0 + int(ceil(double($x0 - $row_x0) / $site_dbu)) * $site_dbu}]
    set sites [expr {($x1 - $x0) / $site_dbu}]
    if {$sites > 0} {
      odb::dbRow_create $block_db ${name}_$index $site $x0 $y $orient HORIZONTAL $sites $site_dbu
      incr index
    }
  }
}

# keep-outs and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Stream inputs on the west half of the south edge, outputs on the east half,
# chain ports on the east edge in the span that the chain partition mirrors.
# The clock, reset and scan enable stand just below the chain ports, so that
# every partition's clock pin lies beside the middle column of the top. Above
# them the output FIFO leaves 1.1 um of M4 to the edge.
set width [expr {$die_width}]
spread_pins {in_* desc_*} south [expr {0.04 * $width}] [expr {0.48 * $width}] M5
spread_pins {out_*} south [expr {0.52 * $width}] [expr {0.96 * $width}] M5
spread_pins {chain_*} east {*}$chain_pin_span M4
spread_pins {clk rst_n scan_en} east {*}$control_pin_span M4
spread_pins {scan_in* scan_out*} west [expr {$die_height / 2 - 6}] [expr {$die_height / 2 + 6}] M4

# power grid
partition_grid {fakeregfile_128x64 fakeregfile_64x64}
