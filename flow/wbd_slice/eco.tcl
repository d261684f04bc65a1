# Slice ECO

source [file dirname [info script]]/setup.tcl
load_stage $::env(ECO_START)

# Apply each change script of the ECO folder in name order
foreach change [lsort [glob -nocomplain $::env(ECO_DIR)/*.tcl]] {
  puts "Applying [file tail $change]"
  source $change
}

detailed_placement
check_placement -verbose
save_stage $::env(ECO_NAME)
