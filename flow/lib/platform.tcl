# ASAP7 views and settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Liberty of the standard cells at one corner (SS, TT or FF)
proc cell_libs {corner {thresholds {L R SL}}} {
  set files {}
  foreach vt $thresholds {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$version
    }
  }
  return $files
}

# Mapping uses LVT. RVT comes in only through the cells of the wrappers, and SLVT only through
# repair, which must keep it under 35% of the cells.
set map_libs [cell_libs SS L]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Cells kept out of mapping and repair. DFFHQx4 and DFFLQx4 have no scan twin, and no scan
# flop has an asynchronous reset.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL*
}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# SRAM views, typical only
set macro_lefs [list $lef_dir/fakeram7_256x32.lef $lef_dir/fakeram_32x46.lef]
set macro_libs [list $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram_32x46.lib]

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
