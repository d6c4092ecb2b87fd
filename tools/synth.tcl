# ARGUMENTS
set options [dict create blackbox {} swap {} threads 4]
foreach word $argv {
  if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  if {$key in {blackbox swap}} {
    dict lappend options $key $value
  } else {
    dict set options $key $value
  }
}
if {![dict exists $options top]} {
  error "synth.tcl: top=NAME is required"
}
set top [dict get $options top]
foreach {key default} [list design designs/$top.json sdc constraints/$top.func.sdc out build/$top/synth name $top] {
  if {![dict exists $options $key]} {
    dict set options $key $default
  }
}
set out [dict get $options out]
set name [dict get $options name]
file mkdir $out

# SOURCES
# The first "files" list of the design file is the RTL; the bench's own list comes later.
set handle [open [dict get $options design]]
set design_text [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list]} {
  error "synth.tcl: no file list in [dict get $options design]"
}
set sources {}
foreach {-> source} [regexp -all -inline {"([^"]+)"} $file_list] {
  lappend sources $source
}
foreach pair [dict get $options swap] {
  lassign [split $pair :] old new
  set at [lsearch -exact $sources $old]
  if {$at < 0} {
    error "synth.tcl: swap names $old, which the design does not list"
  }
  lset sources $at $new
}

set_thread_count [dict get $options threads]

# LIBRARIES
# Slow corner only. LVT first, since the first file sets the units; the SRAM view (in ns) last.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# REGISTERS
# Registers keep their names, polarity and copies, so that the sign-off's register-by-register
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach module [dict get $options blackbox] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
link_design $top

# CELLS
# DFFHQx4 has no scan twin. Of the clock gates only those that the RTL places may stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
set placed_gates {}
foreach pin [get_pins -hierarchical */GCLK] {
  lappend placed_gates [get_property [get_cells -of_objects $pin] ref_name]
}
foreach gate [lsort -unique $placed_gates] {
  unset_dont_use $gate
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# BUILD
synthesize -stages $out/$name.stages

# RESULTS
write_netlist $out/$name.v
write_register_record $out/$name.registers.tsv
write_reference -findings $out/$name.ref.findings $out/$name.ref.v

report_results > $out/$name.results.txt
report_cell_usage -flat > $out/$name.cells.txt
report_estimate -path_count 4 > $out/$name.estimate.txt
report_checks -path_count 20 -format end > $out/$name.endpoints.txt
report_checks -path_count 5 > $out/$name.paths.txt
report_checks -from [all_registers] -to [all_registers] -path_count 20 -format end > $out/$name.internal_endpoints.txt
report_checks -from [all_registers] -to [all_registers] -path_count 3 > $out/$name.internal_paths.txt
report_check_types > $out/$name.electrical.txt
report_self_check > $out/$name.self_check.txt
