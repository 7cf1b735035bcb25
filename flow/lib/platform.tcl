# ============================================================================
# platform.tcl
# ASAP7 platform paths, corners and cell choices
# ============================================================================

# ----------------------------------------------------------------------------
# Platform files
# ----------------------------------------------------------------------------

# Liberty files are read in place, except the gzipped ones, which make
# unpacks into the build area because ABC reads only plain Liberty.
set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set platform_libs  $platform_dir/lib/NLDM
set unpacked_libs  build/xlu_tile/platform

set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set make_tracks    $platform_dir/openRoad/make_tracks.tcl
set rc_settings    $platform_dir/setRC.tcl
set site_name      asap7sc7p5t

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

# LVT comes first: flops, ties and clock buffers take the first flavour.
set vt_flavours    {LVT RVT SLVT}
set vt_suffix      [dict create LVT L RVT R SLVT SL]
set primary_suffix L

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set corner_tags    [dict create ss SS tt TT ff FF]

proc corner_libs {corner} {
  global vt_flavours corner_tags platform_libs unpacked_libs
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vt_flavours {
    foreach family {AO OA SIMPLE} {
      lappend files $unpacked_libs/asap7sc7p5t_${family}_${vt}_${tag}_nldm_211120.lib
    }
    lappend files $unpacked_libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib
    lappend files $platform_libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap.
# ICG and SDF cells enter only by instance (clock-gate wrapper, scan swap).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set tie_low_cell   TIELOx1_ASAP7_75t_$primary_suffix
set tie_high_cell  TIEHIx1_ASAP7_75t_$primary_suffix
set buffer_cell    BUFx2_ASAP7_75t_$primary_suffix
set tap_cell       TAPCELL_ASAP7_75t_$primary_suffix
set tap_distance   25
