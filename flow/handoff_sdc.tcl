# Standalone SDC of one level, mode and revision for the hand-off
source [file join [pwd] flow handoff_common.tcl]

foreach name {MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set mode $::env(MODE)
set out $::env(OUT)
set project_sdc constraints/$level.$mode.sdc
if {![file exists $root/$project_sdc]} { error "missing constraints $project_sdc" }

# Timing exceptions as the project's SDC sets them
# write_sdc drops every comment, so each exception command is recorded with
# the file and line it was written on and the objects it names. A hand-off
# exception then takes the reason above the command it came from. The same
# kinds are listed in flow/handoff_check.sh.
set exception_kinds {
  set_false_path set_multicycle_path set_max_delay set_min_delay
  set_case_analysis set_disable_timing set_clock_groups set_clock_sense
  set_sense set_logic_zero set_logic_one set_logic_dc set_data_check
}
set exception_kinds [lmap kind $exception_kinds {
  if {[namespace which -command ::$kind] eq ""} continue
  set kind
}]
set exception_calls {}
set exception_replay 0

proc object_name {item} {
  if {[regexp {^_[0-9a-f]+_p_(?:sta__)?(\w+)$} $item -> type]} {
    foreach getter {get_full_name get_name} {
      if {![catch {$getter $item} name]} { return [list [string tolower $type] $name] }
    }
    error "no name for the object $item"
  }
  return [list pattern $item]
}

# Objects of an exception by role (from, to, through or objects)
# Numbers and the value of set_case_analysis are left out.
proc exception_names {kind words} {
  set names [dict create]
  set role objects
  set value_first [expr {$kind eq "set_case_analysis"}]
  foreach word $words {
    if {[regexp {^-(?:rise_|fall_)?(from|to|through)$} $word -> option]} {
      set role $option
      continue
    }
    if {[regexp {^-[A-Za-z]} $word]} {
      set role objects
      continue
    }
    if {$value_first} {
      set value_first 0
      continue
    }
    foreach item $word {
      if {![string is double -strict $item]} { dict lappend names $role [object_name $item] }
    }
    set role objects
  }
  return $names
}

# File and line of the exception command as written
proc exception_place {kind} {
  for {set depth [expr {[info frame] - 1}]} {$depth > 0} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
    if {![regexp {^\s*(\S+)} [dict get $frame cmd] -> command] || $command ne $kind} continue
    set file [file normalize [dict get $frame file]]
    if {![string match $::root/constraints/* $file]} {
      error "$kind at $file line [dict get $frame line] is not in the project's constraints"
    }
    return [list [string range $file [string length $::root/] end] [dict get $frame line]]
  }
  error "$kind was not called from a constraints file, so its reason cannot be found"
}

# Comment block of the paragraph above a command
# A reason must hold a sentence, so a bare label does not count.
proc exception_reason {file line} {
  set handle [open $::root/$file]
  set lines [split [read $handle] \n]
  close $handle
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq "" || [string match #* $text]} break
    incr index -1
  }
  set block {}
  while {$index >= 0 && [string match #* [set text [string trim [lindex $lines $index]]]]} {
    set block [linsert $block 0 $text]
    incr index -1
  }
  if {![regexp -line {\.$} [join $block \n]]} { return {} }
  return [list [expr {$index + 2}] $block]
}

# OpenSTA reads the calling frames' commands as lists to place its warnings,
# so every line of the recorder must parse as a list.
foreach kind $exception_kinds {
  rename ::$kind ::handoff_original_$kind
  proc ::$kind {args} [string map [list KIND $kind] {
    set names [exception_names KIND $args]
    if {$::exception_replay} {
      set ::replayed_names $names
      return
    }
    lassign [exception_place KIND] file line
    lappend ::exception_calls [dict create kind KIND names $names file $file line $line \
      reason [exception_reason $file $line]]
    uplevel 1 [linsert $args 0 ::handoff_original_KIND]
  }]
}

# Every hand-off object of each role is among the source command's
proc names_covered {source handoff} {
  dict for {role names} $handoff {
    if {![dict exists $source $role]} { return 0 }
    foreach name $names {
      lassign $name type text
      set found 0
      foreach pattern [dict get $source $role] {
        lassign $pattern pattern_type pattern_text
        if {($pattern_type eq $type && $pattern_text eq $text)
            || ($pattern_type eq "pattern" && [string match $pattern_text $text])} {
          set found 1
          break
        }
      }
      if {!$found} { return 0 }
    }
  }
  return 1
}

# Project constraints on the routed netlist
# The port budgets count from the mean clock arrival, so the SDC is read with
# every corner loaded and the built tree propagated. Each port delay then
# names the register nearest the mean at all three corners as its reference.
read_final_netlist $handoff_corners
set ::clock_tree_built 1
read_sdc $root/$project_sdc

set body $out.body
write_sdc -digits 6 -no_timestamp $body

set handle [open $body]
set text [read $handle]
close $handle
file delete $body

# Reasons above the exceptions
# Each exception is read again with the recorder only, so its objects are
# named as they were when the project's SDC set them.
set exception_replay 1
set reasoned {}
set command {}
set counts [dict create]
foreach line [split [string trimright $text \n] \n] {
  append command $line \n
  if {![info complete $command]} continue
  # write_sdc puts a line break right after the name of a command that has
  # no options, as in "set_false_path\"
  set kind [lindex [regexp -inline {^[^\s\\]+} $command] 0]
  if {$kind ni $exception_kinds} {
    append reasoned $command
    set command {}
    continue
  }
  set first [string trim [regsub -all {\\\n\s*} $command { }]]
  set ::replayed_names {}
  uplevel #0 $command
  set named [llength [concat {*}[dict values $::replayed_names]]]
  if {$named != [regexp -all {\[get_\w+ } $command]} {
    error "the objects of a hand-off exception did not all resolve: $first"
  }
  set sources {}
  foreach call $exception_calls {
    if {[dict get $call kind] eq $kind && [names_covered [dict get $call names] $::replayed_names]} {
      lappend sources $call
    }
  }
  if {[llength $sources] == 0} {
    error "no command in the project's SDC sets the hand-off exception $first"
  }
  set blocks {}
  foreach call $sources {
    if {[dict get $call reason] eq ""} {
      error "the hand-off exception $first comes from [dict get $call file] line [dict get $call line], which has no written reason"
    }
    lassign [dict get $call reason] start block
    dict lappend blocks [list [dict get $call file] $start $block] [dict get $call line]
  }
  append reasoned \n
  dict for {key source_lines} $blocks {
    lassign $key file start block
    set source_lines [lsort -integer -unique $source_lines]
    puts "$first: reason from $file line [join $source_lines {, }], objects $::replayed_names"
    append reasoned "# Reason from $file, line[expr {[llength $source_lines] > 1 ? {s} : {}}] [join $source_lines {, }]\n"
    append reasoned [join $block \n] \n
  }
  append reasoned $command
  dict incr counts $kind
  set command {}
}
if {$command ne ""} { error "write_sdc left an incomplete command: $command" }

# Title lines
set lines [list \
  "# $level constraints, $mode mode, revision $revision (core_clk period $core_period_ps ps)" \
  "# Written by flow/handoff_sdc.tcl with OpenSTA write_sdc from $project_sdc," \
  "# read on $build/6_final.v with its SPEF at [join $handoff_corners {, }] and the clock tree" \
  "# propagated. Port delays count from the register nearest the mean clock arrival" \
  "# (-reference_pin), as the project's SDC placed them on this netlist. Each timing" \
  "# exception carries the reason written above it in the project's SDC."]
set handle [open $out w]
puts $handle [join $lines \n]
puts -nonewline $handle $reasoned
close $handle

# The hand-off SDC reads no other script
foreach line [split $reasoned \n] {
  if {[regexp {^\s*source\s} $line]} { error "write_sdc left a source line in $out: $line" }
}
set total 0
dict for {kind count} $counts {
  puts "$kind: $count with a reason"
  incr total $count
}
puts "$total timing exceptions with a reason"
puts "wrote $out"
