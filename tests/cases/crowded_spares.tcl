# A placed DEF with every spare cell crowded into the south-west corner of the band, which the spare measure must refuse

lassign $argv input output x y
set file [open $input]
set text [read $file]
close $file

set pattern {(\n\s*- spare_\S+ \S+\s+\+ (?:PLACED|FIRM|FIXED) \( )-?\d+ -?\d+( \))}
set count [regsub -all $pattern $text "\\1$x $y\\2" text]
if {$count == 0} {
  error "no spare cell in $input"
}
puts "moved $count spare cells to ($x, $y)"

set file [open $output w]
puts -nonewline $file $text
close $file
