# Periods, margins and helpers shared by every level and mode (ps, fF)

if {![info exists sdc_mode] || $sdc_mode ni {func shift}} {
  error "sdc_mode must be func or shift before [info script] is read"
}
if {![info exists sdc_drivers]} {
  set sdc_drivers 1
}

# Periods and margins
# The 900 MHz revision runs with CORE_PERIOD=1111 in the environment. Setup
# uncertainty stays at 35 ps there, which is 3% of 1149 ps rounded up.
set core_period 1149
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set core_period $::env(CORE_PERIOD)
}
set ahb_period 5000
set core_setup_margin 35
set ahb_setup_margin 150
set hold_margin 8
set scan_value 0
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set ahb_period 10000
  set core_setup_margin 300
  set ahb_setup_margin 300
  set scan_value 1
}

# Ports by name, where every pattern must match
proc port_list {args} {
  set found {}
  foreach pattern $args {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# Port delays as a share of the period, counted from the mean clock arrival
proc input_budget {arrival period percent ports} {
  set_input_delay {*}$arrival -max [expr {$period * $percent / 100.0}] $ports
  set_input_delay {*}$arrival -min 0 $ports
}

proc output_budget {arrival period percent ports} {
  set_output_delay {*}$arrival -max [expr {$period * $percent / 100.0}] $ports
  set_output_delay {*}$arrival -min 0 $ports
}
