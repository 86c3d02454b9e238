# Turns an output port of a netlist's top module into a plain wire
#
#   tclsh tools/strip_port.tcl TOP PORT IN.v OUT.v
#
# The layout rewires the scan outputs, so they are taken off both designs before the
# equivalence check.

lassign $argv top port source target
set channel [open $source]
set text [read $channel]
close $channel

set start [string first "module $top" $text]
if {$start < 0} { error "no module $top in $source" }
set stop [string first "endmodule" $text $start]
set body [string range $text $start $stop]

set header_end [string first ";" $body]
set header [string range $body 0 $header_end]
regsub -all "(\\(\\s*|,\\s*)\\\\?${port}(\\s*\\\[\[^\]\]*\\\])?\\s*(?=,|\\))" $header {\1} header
regsub -all {\(\s*,\s*} $header "(" header
regsub -all {,\s*,} $header "," header
regsub -all {,\s*\)} $header ")" header
set rest [string range $body [expr {$header_end + 1}] end]
set count [regsub -all "\\moutput(\\s+wire)?(\\s*\\\[\[^\]\]*\\\])?\\s+\\\\?${port}\\s*;" $rest "wire\\2 $port;" rest]
if {$count != 1} { error "no output declaration of $port in $top" }

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$header$rest[string range $text [expr {$stop + 1}] end]
close $channel
