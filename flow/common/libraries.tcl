# ASAP7 views and kit settings shared by every stage and level

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set sram_masters {fakeram7_64x256 fakeregfile_128x64}

proc read_kit_lefs {} {
  global lef_dir sram_masters
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
  }
}

# LVT and SLVT carry the logic. RVT is read only for the clock gate wrapper's
# ICGx1_ASAP7_75t_R and the SDC's driving cell BUFx4_ASAP7_75t_R.
proc kit_liberty_files {corner} {
  global lib_dir
  set pvt [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  lappend files $lib_dir/asap7sc7p5t_SEQ_RVT_${pvt}_nldm_220123.lib
  lappend files $lib_dir/asap7sc7p5t_INVBUF_RVT_${pvt}_nldm_220122.lib.gz
  return $files
}

# The SRAM models have one view only, so both corners read the same file.
proc read_kit_liberty {corners} {
  global lib_dir sram_masters
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [kit_liberty_files $corner] [lmap master $sram_masters {string cat $lib_dir/$master.lib}]] {
      read_liberty -corner $corner $file
    }
  }
}

# Flops stay LVT so that the kit update, which bans SLVT sequential cells,
# never touches them. DFFHQx4 has no scan twin.
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
  set_dont_use {DFF*_SL SDF*_SL DHL*_SL DLL*_SL ICG*_SL}
  set_dont_use {*_ASAP7_75t_R}
  unset_dont_use {ICGx*_ASAP7_75t_R}
}

proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# The kit's tracks, with M5 moved from x 0.012 to 0.015 um. A partition that
# the top places both mirrored in x and unmirrored keeps its M3 and M5 pins on
# the top's tracks in either only if the two layers' offsets are equal modulo
# 6 nm (half the greatest common divisor of the 36 and 48 nm pitches). The
# kit's 9 and 12 nm are not, so M5 moves by 3 nm at both levels.
set m5_x_offset 0.015

proc make_kit_tracks {} {
  global platform_dir m5_x_offset
  set file [open $platform_dir/openRoad/make_tracks.tcl]
  set tracks [read $file]
  close $file
  set kit_m5 "make_tracks M5 -x_offset 0.012 "
  if {[string first $kit_m5 $tracks] < 0} {
    error "kit track file has no line starting '$kit_m5'"
  }
  uplevel #0 [string map [list $kit_m5 "make_tracks M5 -x_offset $m5_x_offset "] $tracks]
}

proc write_stage {path} {
  file mkdir [file dirname $path]
  write_db $path
  puts "wrote $path"
}
