# Views of the block at one corner: Liberty, or the constraints and the LEF

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set view $::env(FLOW_VIEW)
set corner $::env(FLOW_VIEW_CORNER)
set final $::env(FLOW_FINAL_DIR)
set top $::env(FLOW_TOP)
set name $::env(FLOW_NAME)
lassign [dict get $flow(view_corners) $corner] corner_name cell_lib

# One corner alone in the session, or the view of the fast corner would
# take the slow corner's clock-to-output times.
read_liberty $cell_lib
read_liberty $::env(FLOW_SRAM_LIB)
read_db $final/$name.odb
set ::clock_tree_built 1

if {$view eq "constraints"} {
  # Functional constraints with the port budgets resolved against the tree
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  write_sdc $final/$name.sdc
  write_abstract_lef -bloat_occupied_layers $final/$name.lef
} else {
  # The chip gives every input its own driver at the top, so the driving
  # cell of the block's constraints would be counted twice in each arc.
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
  read_spef $final/${name}_$corner.spef
  write_timing_model -library_name ${name}_$corner_name -cell_name $top $final/${name}_$corner_name.lib
}
