# Netlist copy for the equivalence check

lassign $argv source target
set ports [lrange $argv 2 end]

set handle [open $source]
set text [read $handle]
close $handle

# Drop taps, fillers and decaps, which have no Liberty view and no function
set physical {^[ \t]*(TAPCELL|FILLER|DECAP)\w*[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n}
set dropped [regsub -all -line $physical $text {} text]
puts "prepare_netlist: dropped $dropped cells without a function"

# Turn the named output ports into inner wires
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
foreach port $ports {
  set pattern "(\[(,\])\\s*\\\\?$port\\s*(?=\[,)\])"
  if {![regsub $pattern $header {\1} header]} {
    error "prepare_netlist: $port is not in the module header"
  }
  regsub -all {\(\s*,} $header "(" header
  regsub -all {,\s*,} $header "," header
  regsub -all {,\s*\)} $header ")" header
  if {![regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text {\1wire\2} text]} {
    error "prepare_netlist: no output declaration of $port"
  }
  puts "prepare_netlist: $port is an inner wire"
}
set text $header[string range $text [expr {$header_end + 1}] end]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
