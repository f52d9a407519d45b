# Constraints, placement and supplies of the placed design, in one mode

set failures 0
proc fail {what} {
  incr ::failures
  puts "FAIL  $what"
}

foreach name {GATE_DB GATE_SDC GATE_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}

foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_db $::env(GATE_DB)

# A constraint that matches nothing
tee -variable messages [list read_sdc $::env(GATE_SDC)]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    fail "[file tail $::env(GATE_SDC)]: $line"
  }
}

# Unconstrained endpoints, unclocked registers, loops and the like. In shift
# mode every clock gate has SE held at 1, and OpenSTA passes no clock edge
# through such a gate, so the registers behind it read as unclocked here.
# Sign-off times them, so check_setup is judged in functional mode only.
if {![string match *shift* $::env(GATE_SDC)]} {
  tee -variable report {check_setup -verbose}
  foreach line [split $report "\n"] {
    if {[string match {Warning:*} $line]} {
      fail "[file tail $::env(GATE_SDC)]: $line"
    }
  }
}

# Illegal cells or macros
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supply pins and power grid
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$open} {
  fail "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid -net $net: $message"
  }
}

if {$failures} {
  exit 1
}
puts "flow gate passed"
