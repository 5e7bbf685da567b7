# Stage databases under build/<level>/<stage>.odb

proc stage_path {stage} {
  return $::stage_dir/$stage.odb
}

proc save_stage {stage} {
  write_db [stage_path $stage]
  puts "saved [stage_path $stage]"
}

proc open_stage {stage} {
  read_db [stage_path $stage]
}

# Supplies of every cell, also after repair and tap insertion
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Reports go beside the databases
proc report_file {name} {
  file mkdir $::stage_dir/reports
  return $::stage_dir/reports/$name
}
