# Synthesis of one level to ASAP7 cells: yosys -c flow/synth/synth.tcl, with LEVEL set
yosys -import

set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# Slow-corner Liberty by Vt. Flops and clock gates come from RVT.
proc slow_libs {vt} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list \
  $lib_dir/fakeram7_64x256.lib \
  $lib_dir/fakeram7_64x21.lib \
  $lib_dir/fakeregfile_32x46.lib]

# SLVT is left out of the mapping when ABC_VT names fewer flavours
set abc_vt [expr {[info exists ::env(ABC_VT)] ? $::env(ABC_VT) : "RVT LVT SLVT"}]
set abc_libs {}
foreach vt $abc_vt {
  lappend abc_libs {*}[slow_libs $vt]
}

# Source list
set design_json $::env(ROOT)/designs/$level.json
set pattern_list {}
if {[file exists $design_json]} {
  set text [read [set channel [open $design_json]]]
  close $channel
  regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> quoted
  foreach {-> item} [regexp -all -inline {"([^"]+)"} $quoted] {
    lappend pattern_list $item
  }
} elseif {$level eq "hdm_lane"} {
  set pattern_list {rtl/hdm_pkg.sv rtl/lib/*.sv rtl/lane/*.sv}
} else {
  set pattern_list {rtl/hdm_pkg.sv rtl/lib/*.sv rtl/lane/*.sv rtl/config/*.sv rtl/top/*.sv}
}
set sources {}
foreach pattern $pattern_list {
  foreach path [lsort [glob -nocomplain -directory $::env(ROOT) $pattern]] {
    if {$path ni $sources} {
      lappend sources $path
    }
  }
}

# Cells, macros and the lane as black boxes
foreach vt {RVT LVT SLVT} {
  foreach path [slow_libs $vt] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $path
  }
}
foreach path $macro_libs {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $path
}
set blackbox_args {}
if {$level ne "hdm_lane"} {
  lappend blackbox_args --blackboxed-module hdm_lane
}

read_slang --threads 4 -D SYNTHESIS --ignore-assertions --top $level {*}$blackbox_args {*}$sources
setattr -unset init
hierarchy -check -top $level

# Coarse and fine generic synthesis
synth -top $level -flatten -run :fine
opt -purge
synth -top $level -flatten -noabc -run fine:check
opt_clean -purge

# Register names
splitnets
yosys rename -wire t:*DFF*

# Clock gates on shared enables. clockgate can only tie SE, so the scan step in the floorplan moves it to test_mode.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flops: DFFHQx4 has no scan twin
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_R
opt

setundef -zero

# Logic, mapped for delay at the slow corner
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach path $abc_libs {
  lappend liberty_args -liberty $path
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend dont_use_args -dont_use $pattern
}
abc -D 1000 -constr $constraint_file {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Reports
set stat_args {}
foreach path [concat [slow_libs RVT] [slow_libs LVT] [slow_libs SLVT] $macro_libs] {
  lappend stat_args -liberty $path
}
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Summary for the run table
proc cell_count {pattern} {
  global level
  set listed [string trim [tee -q -s result.string select -list $level/t:$pattern]]
  return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}
set std_cells [cell_count *_ASAP7_75t_*]
set slvt_cells [cell_count *_ASAP7_75t_SL]
set summary [open $out_dir/synth_summary.txt w]
puts $summary [format "cells %d flops %d clock_gates %d slvt_cells %d slvt_share_pct %.1f" \
  $std_cells [cell_count DFF*] [cell_count ICG*] $slvt_cells [expr {100.0 * $slvt_cells / $std_cells}]]
close $summary
