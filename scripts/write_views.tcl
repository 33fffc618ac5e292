# Hand-off views of the routed database: the abstract LEF (LEF set), or the functional timing view of one
# corner (LIBERTY set), each in a session of its own. With several corners loaded, the fast view would take the
# slow corner's clock to output and hide hold misses at the top level.

source [file join [file dirname [info script]] timing_session.tcl]

if { [info exists ::env(LEF)] } {
  read_db $::env(DB)
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  exit
}

# TIMING VIEW
# The constraints here have no driving cell on the inputs, since the model would count the clock port's
# driver into every arc, and no derates, since the top level applies its own to the model's arcs.
set corner $::env(CORNER)
open_timing_session $corner func $::env(DB) $::env(SDC) $::env(SPEF)
require_annotation

write_timing_model -library_name uwb_analyzer_func_$corner -cell_name uwb_analyzer $::env(LIBERTY)
