# Views of the ECO layout at one corner, from the updated Liberty

source eco/common.tcl

set view $::env(FLOW_VIEW)
set corner $::env(FLOW_VIEW_CORNER)
set final $::env(FLOW_FINAL_DIR)
set top $::env(FLOW_TOP)
lassign [dict get $flow(view_corners) $corner] corner_name cell_lib

# One corner alone in the session, as for the frozen views
read_liberty $cell_lib
read_liberty $::env(FLOW_SRAM_LIB)
read_db $final/$top.odb
set ::clock_tree_built 1

if {$view eq "constraints"} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  write_sdc $final/$top.sdc
  write_abstract_lef -bloat_occupied_layers $final/$top.lef
} else {
  # Constraints without the driving cells, which the chip's own drivers replace
  foreach sdc $::env(FLOW_SDC) {
    set file [open $sdc]
    set text [read $file]
    close $file
    set kept [lmap line [split $text \n] { expr {[string match "set_driving_cell *" $line] ? "" : $line} }]
    set copy [file join $final views_[file tail $sdc]]
    set file [open $copy w]
    puts $file [join $kept \n]
    close $file
    read_sdc $copy
    file delete $copy
  }
  read_spef $final/${top}_$corner.spef
  write_timing_model -library_name ${top}_$corner_name -cell_name $top $final/${top}_$corner_name.lib
}
