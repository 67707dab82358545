# ============================================================================
# clock_tree.tcl  Flat clock arrivals at every register, one corner
# ============================================================================

source [file dirname [file normalize [info script]]]/flat_load.tcl

set report_dir $check_dir/clock_tree
file mkdir $report_dir
set failed 0

# Limits
# Insertion at SS is set by the partitions' own trees, to which the top's
# leaves are balanced. Port registers stay within 50 ps of their clock's mean
# arrival at every corner, the stream input registers ahead of it for their
# hold.
set insertion_limit_ps 460.0
set port_spread_ps     50.0

proc item {pass text} {
  global failed corner
  if {!$pass} { set failed 1 }
  puts [format "%s clock_tree %s %s" [expr {$pass ? "PASS" : "FAIL"}] $corner $text]
}

proc info_line {text} {
  global corner
  puts [format "INFO clock_tree %s %s" $corner $text]
}

# Arrival of the rising clock edge at a pin, midway between early and late
# paths, so that the derates do not bias the figures
proc arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} { return "" }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Propagated arrivals
# Before clock tree synthesis they run through unbuffered clock nets, which
# the tree item below reports.
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
report_clock_latency -digits 1 > $report_dir/latency_$corner.rpt
report_clock_skew -digits 1 >> $report_dir/latency_$corner.rpt

# Sinks
# Register clock pins by clock, without clock gates, and SRAM clock pins
# apart, since they are clocked ahead of the registers by design.
set clock_ports {
  core_clk {stream*_valid stream*_flit[*] stream*_credit mcast*_valid mcast*_flit[*] mcast*_credit}
  reg_clk  {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
}
set sram_pins {}
foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  lappend sram_pins {*}[get_pins -of_objects $inst -filter "is_clock"]
}

foreach {clock port_patterns} $clock_ports {
  set arrivals [dict create]
  set unbuffered 0
  set report [open $report_dir/${clock}_$corner.txt w]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set time [arrival_ps $pin]
    if {$time eq ""} continue
    dict set arrivals [get_full_name $pin] $time
    puts $report [format "%8.1f  %s" $time [get_full_name $pin]]
    set driver [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0]
    if {$driver eq "" || [get_property $driver is_port]} { incr unbuffered }
  }
  close $report
  if {![dict size $arrivals]} {
    item 0 "$clock: no register clock pin reached"
    continue
  }

  # Tree
  # Every register must hang on a buffer, inverter or clock gate.
  item [expr {$unbuffered == 0}] [format "%s tree: %d of %d register clock pins on the clock port's own net" \
    $clock $unbuffered [dict size $arrivals]]

  # Insertion and skew over every register, partitions included
  set values [dict values $arrivals]
  set average [mean $values]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set register_mean($clock) $average
  set figures [format "insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, %d registers" \
    $earliest $latest $average [expr {$latest - $earliest}] [llength $values]]
  if {$clock eq "core_clk" && $corner eq "SS"} {
    item [expr {$latest <= $insertion_limit_ps}] "$clock $figures (limit $insertion_limit_ps ps)"
  } else {
    info_line "$clock $figures"
  }

  # Partition registers against the top's own
  foreach partition [concat $partitions {{}}] {
    set group {}
    dict for {name time} $arrivals {
      set owner [lindex [split $name /] 0]
      if {$partition eq "" ? $owner ni $partitions : $owner eq $partition} { lappend group $time }
    }
    if {![llength $group]} continue
    info_line [format "%s %-9s mean %.1f ps, %.1f to %.1f ps, %d registers" $clock \
      [expr {$partition eq "" ? "top" : $partition}] [mean $group] \
      [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group] [llength $group]]
  }

  # Port registers
  # Registers that capture from or launch to the clock's data ports
  set ports [get_ports $port_patterns]
  set port_registers {}
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1] {
      set pin [$end pin]
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
      if {[llength $clock_pin]} { lappend port_registers [get_full_name [lindex $clock_pin 0]] }
    }
  }
  if {[llength $outputs]} {
    # A path's start is the register's output pin, not its clock pin.
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1] {
      set start [[[$end path] start_path] pin]
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"]
      if {[llength $clock_pin]} { lappend port_registers [get_full_name [lindex $clock_pin 0]] }
    }
  }
  set worst 0.0
  set worst_name ""
  set counted 0
  foreach name [lsort -unique $port_registers] {
    if {![dict exists $arrivals $name]} continue
    incr counted
    set offset [expr {[dict get $arrivals $name] - $average}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  item [expr {$counted > 0 && abs($worst) <= $port_spread_ps}] [format \
    "%s port registers: worst %+.1f ps from the mean (limit %.0f ps), %d registers, %s" \
    $clock $worst $port_spread_ps $counted $worst_name]
}

# SRAM clock lead
set sram_times {}
foreach pin $sram_pins {
  set time [arrival_ps $pin]
  if {$time ne ""} { lappend sram_times $time }
}
if {[llength $sram_times] && [info exists register_mean(core_clk)]} {
  info_line [format "SRAM clock pins: mean %.1f ps, %.1f ps ahead of the core_clk register mean, %d pins" \
    [mean $sram_times] [expr {$register_mean(core_clk) - [mean $sram_times]}] [llength $sram_times]]
}

exit $failed
