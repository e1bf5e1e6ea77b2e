# A placed DEF with the first mirrored SRAM turned upright, which the floorplan check must refuse

lassign $argv input output
set file [open $input]
set text [read $file]
close $file

set pattern {(- \S+ sky130_sram_2kbyte_1rw1r_32x512_8\s+\+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )FS}
if {![regsub $pattern $text {\1N} text]} {
  error "no mirrored SRAM in $input"
}

set file [open $output w]
puts -nonewline $file $text
close $file
