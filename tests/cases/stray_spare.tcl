# A placed DEF with one spare flop renamed into the design, which the floorplan check must refuse as a scan register off the chains

lassign $argv input output
set file [open $input]
set text [read $file]
close $file

if {![regexp {\n\s*- (spare_\S+_sdfrtp_\S+) } $text -> spare]} {
  error "no spare flop in $input"
}
set renamed [string map {spare_ stray_} $spare]
set count [regsub -all "(\[ (\])[string map {. \\.} $spare](\[ )\])" $text "\\1$renamed\\2" text]
if {$count < 2} {
  error "$spare is named $count times in $input"
}
puts "renamed $spare to $renamed, $count times"

set file [open $output w]
puts -nonewline $file $text
close $file
