# The top's side of every core port path into and out of each walker, flat, at one corner

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts "FAIL  $name is not set"
  exit 2
}

proc must_exist {path} {
  if {![file readable $path]} {
    puts "FAIL  missing $path"
    exit 2
  }
}

set corner [setting BUDGET_CORNER SS]
set top_out [setting TOP_OUT]
set partition_out [setting PARTITION_OUT]
set period [setting BUDGET_PERIOD_PS]
set input_budget [setting BUDGET_INPUT_PS]
set output_budget [setting BUDGET_OUTPUT_PS]
set instances [setting PARTITION_INSTANCES]
foreach path [list $top_out/layout/final.v $partition_out/layout/final.v $top_out/parasitics/$corner.spef \
                $partition_out/parasitics/$corner.spef] {
  must_exist $path
}

# flat design with each copy's own parasitics
foreach lib [setting BUDGET_LIBS] {
  must_exist $lib
  read_liberty $lib
}
read_verilog $partition_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design jloc_top
read_spef $top_out/parasitics/$corner.spef
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    puts "FAIL  the top holds no $instance"
    exit 1
  }
  read_spef -path $instance $partition_out/parasitics/$corner.spef
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach sdc [setting SDC_FILES] {
  must_exist $sdc
  source $sdc
}
set_propagated_clock [all_clocks]

# a finite time or nothing
proc time_of {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} { return "" }
  return $value
}

# The walker's budgets count from the mean core clock arrival at its registers. An input's
# top side is the latest arrival at the first pin inside the walker after that mean, and an
# output's is the period less the time between that mean and the latest the pin may switch
# for the top's capture register.
set failed 0
set worst_input 0.0
set worst_output 0.0
foreach instance $instances {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet $instance/*/CLK] {
    set arrival [time_of [get_property $pin arrival_max_rise]]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    puts "FAIL  no clocked register in $instance"
    exit 1
  }
  set mean [expr {$sum / $count}]
  set input [list 0.0 none]
  set output [list 0.0 none]
  foreach port [get_pins $instance/*] {
    set name [get_property $port lib_pin_name]
    if {[string match *_clk $name] || [string match scan_* $name] || [string match ring_* $name]} continue
    set net [get_nets -quiet $instance/$name]
    if {$net eq ""} continue
    set direction [get_property $port direction]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne $direction || [get_full_name $pin] eq [get_full_name $port]} continue
      if {$direction eq "input"} {
        foreach edge {rise fall} {
          set arrival [time_of [get_property $pin arrival_max_$edge]]
          if {$arrival ne "" && $arrival - $mean > [lindex $input 0]} { set input [list [expr {$arrival - $mean}] $name] }
        }
      } else {
        set arrival [time_of [get_property $pin arrival_max_rise]]
        set slack [time_of [get_property $pin slack_max]]
        if {$arrival eq "" || $slack eq ""} continue
        set side [expr {$mean + $period - ($arrival + $slack)}]
        if {$side > [lindex $output 0]} { set output [list $side $name] }
      }
    }
  }
  puts [format "INFO  %s %s: core clock at its registers %.1f ps on average, input side %.1f ps (%s), output side %.1f ps (%s)" \
    $corner $instance $mean {*}$input {*}$output]
  set worst_input [expr {max($worst_input, [lindex $input 0])}]
  set worst_output [expr {max($worst_output, [lindex $output 0])}]
}
foreach {kind worst budget} [list input $worst_input $input_budget output $worst_output $output_budget] {
  if {$worst <= 0.0} {
    puts "FAIL  $corner: no $kind path found"
    set failed 1
  } elseif {$worst <= $budget} {
    puts [format "PASS  %s: the walker's %s budget of %.0f ps covers the top's side, %.1f ps at worst" $corner $kind $budget $worst]
  } else {
    puts [format "FAIL  %s: the walker's %s budget of %.0f ps is short of the top's side, %.1f ps at worst" $corner $kind $budget $worst]
    set failed 1
  }
}
exit $failed
