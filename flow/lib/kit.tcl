set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_L

# corner letters as the kit's file names spell them
set corner_code {slow SS fast FF typical TT}

# LVT carries the design and SLVT the paths that need it. The RVT buffers are
# read only for the SDC's driving cell.
proc kit_libs {corner {flavours {LVT SLVT}}} {
  global lib_dir corner_code
  set code [dict get $corner_code $corner]
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*]
    }
  }
  lappend files {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_*]
  return $files
}

# the SRAM views are typical only and serve every corner
proc macro_libs {names} {
  global lib_dir
  set files {}
  foreach name $names {
    lappend files $lib_dir/$name.lib
  }
  return $files
}

# every SRAM that the wrappers name, which elaboration needs at every level
set wrapped_srams {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* *_ASAP7_75t_R}
