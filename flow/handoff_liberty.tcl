# Liberty view of the top for the chip, one corner per session
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(HANDOFF_DB)
set_thread_count $::env(HANDOFF_THREADS)
design_setup

# Constraints without the clock ports' driving cell
# write_timing_model counts the clock port's driving cell into every arc, which the chip's own clock driver would
# then add a second time. The SDC sources its neighbours, so the whole folder is copied, and exactly one
# set_driving_cell command, the one on the clock ports, must be dropped.
set clock_ports {clk_vec clk_reg}
set copies $::env(HANDOFF_SDC_DIR)
file mkdir $copies
set dropped {}
foreach file [glob [file dirname $::env(SDC_FILE)]/$level.*.sdc] {
  set source [open $file]
  set kept {}
  set command {}
  foreach line [split [read $source] "\n"] {
    lappend command $line
    if {[regexp {\\$} $line]} {
      continue
    }
    set text [join $command "\n"]
    set clock_drive 0
    if {[regexp {^\s*set_driving_cell\M} $text]} {
      foreach port $clock_ports {
        if {[regexp "\\m$port\\M" $text]} {
          set clock_drive 1
        }
      }
    }
    if {$clock_drive} {
      lappend dropped "[file tail $file]: $text"
    } else {
      lappend kept {*}$command
    }
    set command {}
  }
  close $source
  set sink [open $copies/[file tail $file] w]
  puts $sink [join $kept "\n"]
  close $sink
}
if {[llength $dropped] != 1} {
  error "expected one set_driving_cell on the clock ports, found [llength $dropped]: $dropped"
}
puts "dropped [lindex $dropped 0]"

set ::clock_tree_built 1
read_sdc $copies/[file tail $::env(SDC_FILE)]
read_spef $::env(HANDOFF_SPEF)

# The chip applies its own derates to the block's arcs, so the view is written without them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_LIB)
puts "written: [file tail $::env(HANDOFF_LIB)] at the $corner corner"
