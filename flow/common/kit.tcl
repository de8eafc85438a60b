# ----------------------------------------------------------------------------
# kit.tcl : ASAP7 views and cell names used by every stage
# ----------------------------------------------------------------------------

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# ============================================================================
# Macros
# ============================================================================
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256}

# ============================================================================
# Liberty
# ============================================================================
# The first threshold named gives the flops and clock buffers, so flops of
# the other thresholds are barred.
set vt_order {LVT RVT SLVT}
set other_flops {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

proc liberty_files {corner} {
  global lib_dir vt_order macro_masters
  set files {}
  foreach vt $vt_order {
    lappend files \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }

  # SRAM views exist at the typical corner only
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# ============================================================================
# LEF
# ============================================================================
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs {}
foreach macro $macro_masters {
  lappend macro_lefs $lef_dir/$macro.lef
}

# ============================================================================
# Cell lists of the technology set-up
# ============================================================================
# One entry a line, with # starting a comment line
proc read_list {path} {
  set channel [open $path]
  set entries {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend entries $line
    }
  }
  close $channel
  return $entries
}

set site_name    asap7sc7p5t
set track_script $platform_dir/openRoad/make_tracks.tcl
