# Synthesis of one level, driven by make through the environment
# Inputs: DESIGN, FILE_LIST, SDC_FILE, LIB_FILES, LEF_FILES, DONT_USE, RESULTS,
# and optionally BLACKBOXES, CLOCK_GATE_CELL, SYNTH_EFFORT, THREADS.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "synthesis needs $name" }
  return $default
}

# file list, with nested lists and include folders
proc read_file_list {list_file} {
  set sources {}
  set includes {}
  set handle [open $list_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folders]} {
      lappend includes {*}[split [string trimright $folders +] +]
    } elseif {[regexp {^-[fF]\s+(\S+)$} $line -> nested]} {
      lassign [read_file_list $nested] more_sources more_includes
      lappend sources {*}$more_sources
      lappend includes {*}$more_includes
    } else {
      lappend sources $line
    }
  }
  close $handle
  return [list $sources $includes]
}

set design [setting DESIGN]
set results [setting RESULTS]
file mkdir $results
set_thread_count [setting THREADS 8]

# libraries
foreach lib [setting LIB_FILES] { read_liberty $lib }
set_dont_use [setting DONT_USE]
foreach lef [setting LEF_FILES] { read_lef $lef }

# sources
lassign [read_file_list [setting FILE_LIST]] sources includes
set options [list -top $design -ignore_assertions]
foreach folder $includes { lappend options -include $folder }
foreach box [setting BLACKBOXES none] {
  if {$box ne "none"} { lappend options -blackbox $box }
}
read_rtl {*}$options $sources

# registers keep their source names and polarity for equivalence and sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gating on register banks with a shared enable
set_clock_gating -cells [setting CLOCK_GATE_CELL ICGx1_ASAP7_75t_R] -min_bits 4

read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# build
synthesize -effort [setting SYNTH_EFFORT medium] -stages $results/stages
write_hints $results/hints

# results
write_netlist $results/synth.v
write_reference -findings $results/reference.findings $results/reference.v
write_register_record $results/registers.tsv
report_results > $results/synth_results.txt
report_estimate -path_count 4 > $results/synth_estimate.txt
report_cell_usage > $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
