# Timing view helpers

# Copy an SDC without its driving cells
# A driving cell on the clock port would be counted into every arc of the timing model.
proc write_view_sdc {source_sdc view_sdc} {
  set source [open $source_sdc]
  set target [open $view_sdc w]
  foreach line [split [string trimright [read $source]] \n] {
    if {![string match "set_driving_cell *" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}
