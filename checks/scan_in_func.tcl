# Proof behind the top's false path to the partitions' scan_in pins in
# functional mode (constraints/cmc_top.sdc, "Partition scan inputs in
# functional mode")
#
# On a partition's database, every scan_in port must reach, through buffers
# and inverters alone, only SI pins of scan flops; the SE pin of each of
# those flops must come, through buffers and inverters alone, from the
# scan_en port; and the flop's next-state function in its Liberty must not
# depend on SI when SE carries the value that scan_en 0 gives it. Then no
# functional transfer ends at scan_in. The same function must depend on SI
# when scan_en is 1, or the evaluation itself is wrong.
#
# Timing does not show this: OpenSTA times the SI setup check with SE held
# at 0 by case analysis, since the check's condition is not applied.
#
#   CHECK_DATABASE  the partition's database
#   CHECK_OUT       folder of the report
#   SCAN_EN_FUNC    value of scan_en in functional mode (default 0)
source [file join [pwd] flow common.tcl]

set failures 0
set lines {}
proc note {text} {
  lappend ::lines $text
  puts $text
}
proc fail {text} {
  note "FAIL $text"
  incr ::failures
}
proc finish {} {
  note ""
  if {$::failures} {
    note "scan_in check of $::level FAILED: $::failures items"
  } else {
    note "scan_in check of $::level passed"
  }
  set file [open $::out/scan_in_func.txt w]
  puts $file [join $::lines \n]
  close $file
  exit [expr {$::failures ? 1 : 0}]
}

foreach name {CHECK_DATABASE CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL (not run): environment variable $name is not set"
    exit 1
  }
}
set out $::env(CHECK_OUT)
file mkdir $out
set functional_value 0
if {[info exists ::env(SCAN_EN_FUNC)] && $::env(SCAN_EN_FUNC) ne ""} {
  set functional_value $::env(SCAN_EN_FUNC)
}
if {$functional_value ni {0 1}} {
  puts "FAIL (not run): SCAN_EN_FUNC must be 0 or 1"
  exit 1
}
if {![file exists $::env(CHECK_DATABASE)]} {
  note "FAIL (not run): no database $::env(CHECK_DATABASE)"
  incr failures
  finish
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
note "scan_in check of $level on $::env(CHECK_DATABASE), scan_en $functional_value in functional mode"

# Cells that pass a value on unchanged or inverted
proc passes_through {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master]
}
proc inverts {master} {
  return [regexp {^(INV|CKINV)} $master]
}

# The single input and the output of a buffer or inverter
proc through_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set type [[$iterm getMTerm] getIoType]
    if {$type eq "INPUT"} { lappend inputs $iterm }
    if {$type eq "OUTPUT"} { lappend outputs $iterm }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "[$inst getName] ([[$inst getMaster] getName]) has [llength $inputs] inputs and [llength $outputs] outputs"
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

# Next-state functions from the Liberty of the slow corner
set liberty_text ""
foreach lib [corner_libraries WC] {
  if {![string match *SEQ* [file tail $lib]]} continue
  if {[string match *.gz $lib]} {
    append liberty_text [exec zcat $lib]
  } else {
    set file [open $lib]
    append liberty_text [read $file]
    close $file
  }
}
if {$liberty_text eq ""} {
  note "FAIL (not run): no sequential Liberty found"
  incr failures
  finish
}
set next_states [dict create]
proc next_state {master} {
  if {[dict exists $::next_states $master]} { return [dict get $::next_states $master] }
  set start [string first "cell ($master)" $::liberty_text]
  if {$start < 0} { error "no Liberty cell $master" }
  set end [string first "\n  cell (" $::liberty_text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $::liberty_text] }
  set body [string range $::liberty_text $start $end]
  if {![regexp {next_state : "([^"]+)"} $body -> function]} { error "no next_state in Liberty cell $master" }
  dict set ::next_states $master $function
  return $function
}

# Value of a Liberty function for one assignment of its pins
proc evaluate {function values} {
  set text $function
  if {![regexp {^[A-Za-z0-9_!*+() ]+$} $text]} { error "function \"$function\" has a token this check does not read" }
  set tcl ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+()]} $text] {
    switch -- $token {
      "*" { append tcl " && " }
      "+" { append tcl " || " }
      "!" { append tcl "!" }
      "(" - ")" { append tcl $token }
      default {
        if {![dict exists $values $token]} { error "function \"$function\" reads $token" }
        append tcl [dict get $values $token]
      }
    }
  }
  return [expr $tcl]
}

# Whether the function changes with SI for SE at se
proc depends_on_si {function se} {
  foreach d {0 1} {
    if {[evaluate $function [dict create D $d SE $se SI 0]] != [evaluate $function [dict create D $d SE $se SI 1]]} {
      return 1
    }
  }
  return 0
}

# Value on an SE pin for scan_en at value, traced back to the port
proc se_value {iterm value} {
  set parity 0
  set net [$iterm getNet]
  set steps 0
  while {1} {
    if {$net eq "NULL"} { error "unconnected" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$bterm getName] ne "scan_en"} { error "driven from port [$bterm getName]" }
        return [expr {$value ^ $parity}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} { set driver $candidate }
    }
    if {$driver eq ""} { error "net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![passes_through $master]} { error "driven by [$inst getName] ($master)" }
    if {[inverts $master]} { set parity [expr {1 - $parity}] }
    set net [[lindex [through_pins $inst] 0] getNet]
    if {[incr steps] > 64} { error "more than 64 stages back to scan_en" }
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} { lappend ports $bterm }
}
if {[llength $ports] == 0} {
  fail "no scan_in port"
  finish
}

set reached 0
foreach port $ports {
  set name [$port getName]
  set sinks {}
  set nets [list [$port getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} { fail "$name: an unconnected stage"; continue }
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {$bterm ne $port} { fail "$name reaches port [$bterm getName]" }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[passes_through $master]} {
          lappend next [[lindex [through_pins $inst] 1] getNet]
        } elseif {$pin eq "SI"} {
          lappend sinks $iterm
        } else {
          fail "$name reaches [$inst getName]/$pin ($master), which is not a scan-data input"
        }
      }
    }
    set nets $next
  }
  if {[llength $sinks] == 0} { fail "$name reaches no SI pin" }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set se [$inst findITerm SE]
    if {$se eq "NULL"} { fail "$name: [$inst getName] ($master) has SI but no SE"; continue }
    if {[catch {se_value $se $functional_value} functional_se]} {
      fail "$name: SE of [$inst getName] is $functional_se, not from scan_en"
      continue
    }
    if {[catch {next_state $master} function]} { fail "$name: $function"; continue }
    if {[catch {depends_on_si $function $functional_se} functional]} { fail "$name: $functional"; continue }
    set shift [depends_on_si $function [se_value $se [expr {1 - $functional_value}]]]
    if {$functional} {
      fail "$name: [$inst getName] ($master, next state $function) takes SI with SE at $functional_se in functional mode"
    } elseif {!$shift} {
      fail "$name: [$inst getName] ($master, next state $function) ignores SI in shift mode too, so the evaluation is wrong"
    } else {
      note "pass $name: [$inst getName]/SI ($master), SE at $functional_se in functional mode; next state $function ignores SI there and takes it in shift mode"
      incr reached
    }
  }
}
note "[llength $ports] scan_in ports, $reached scan-data inputs reached"
finish
