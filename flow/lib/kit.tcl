# ASAP7 views, corners and parasitics estimates

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_vt_tags {R L SL}
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R

# Corner names follow the Liberty files
set kit_corners {ss ff}
array set kit_corner_tag {ss SS tt TT ff FF}

proc kit_liberty_files {corner} {
  global kit_lib_dir kit_vt_tags kit_corner_tag
  set tag $kit_corner_tag($corner)
  set files {}
  foreach vt $kit_vt_tags {
    set name [string map {SL SLVT R RVT L LVT} $vt]
    lappend files \
      $kit_lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz \
      $kit_lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  return $files
}

# Technology and cells. Macros come as {lef {corner lib ...}} pairs from the level's setup, so a hardened block can
# bring a view of its own for each corner. A stage database already holds its LEF, so later stages read only Liberty.
proc read_kit_lefs {{macros {}}} {
  global kit_dir kit_vt_tags
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $kit_vt_tags {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach {lef libs} $macros {
    read_lef $lef
  }
}

proc read_kit_liberty {{macros {}} {corners {}}} {
  global kit_corners
  if {$corners eq ""} {
    set corners $kit_corners
  }
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach path [kit_liberty_files $corner] {
      read_liberty -corner $corner $path
    }
    foreach {lef libs} $macros {
      if {[dict exists $libs $corner]} {
        read_liberty -corner $corner [dict get $libs $corner]
      }
    }
  }
}

proc read_kit {{macros {}} {corners {}}} {
  read_kit_lefs $macros
  read_kit_liberty $macros $corners
}

# Cells kept out of mapping and repair: the thin ones crowd the pins, and DFFHQx4 has no scan twin
proc set_kit_dont_use {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_ASAP7*}]
}

# Wire estimates from the kit's layer values. Clock nets are taken on M5, because the kit's average of
# 51 ohm/um for clock wires is well above what the tree sees.
proc set_kit_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc make_kit_tracks {} {
  global kit_dir
  source $kit_dir/openRoad/make_tracks.tcl
}
