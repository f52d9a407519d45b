# The SS model with the setup of index_tdata[7] for a rising input 5 ps later
/^    pin\("index_tdata\[7\]"\) \{$/ { inside = 1 }
inside && !shifted && /values\("/ {
  match($0, /"[^"]*"/)
  value = substr($0, RSTART + 1, RLENGTH - 2)
  $0 = substr($0, 1, RSTART) sprintf("%.5f", value + 5) substr($0, RSTART + RLENGTH - 1)
  shifted = 1
}
{ print }
