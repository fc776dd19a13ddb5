# the sign-off mends the kit's clock gate, whose rising edge a held-open enable would stop, in copies
# of the Liberty files in its own run folder: those copies are read where they exist
suppress_message STA 1212
foreach pattern $::env(HANDOFF_LIBS) {
  foreach lib [lsort [glob $pattern]] {
    set mended $::env(HANDOFF_SIGNOFF_LIBERTY)[file normalize $lib]
    if { [file exists $mended] } {
      set lib $mended
    }
    read_liberty $lib
  }
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# the port budgets count from the register nearest the mean clock arrival, which the sign-off finds
# with the extracted parasitics already read
read_spef $::env(HANDOFF_SPEF)

# constraints of one mode and corner, read from the project's root as the sign-off reads them
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::env(SIGNOFF_CORNER) $::env(HANDOFF_CORNER)
set ::clock_tree_built 1
set here [pwd]
cd $::env(HANDOFF_ROOT)
source $::env(HANDOFF_SDC)
cd $here

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)

# the sign-off times with on-chip variation, which the derates need, and write_sdc leaves that out
set sdc [open $::env(HANDOFF_OUT) a]
puts $sdc "set_operating_conditions -analysis_type on_chip_variation"
close $sdc
