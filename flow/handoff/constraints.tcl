source flow/common/checks.tcl
set design $::env(HANDOFF_DESIGN)
source flow/handoff/libraries.tcl

read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# the mode comes from SIGNOFF_MODE, as in sign-off, and every port budget is written against the
# register that stands nearest the mean clock arrival at this corner
source_constraints constraints/$design.sdc
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
