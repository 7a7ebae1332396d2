# A MODE'S CONSTRAINTS AS PLAIN NUMBERS
# The partition's constraints take their port budgets from the mean clock
# arrival of the routed tree, which a helper of the sign-off command
# computes while the SDC is read. Here the SDC is read in a timing session
# on the final database, with each corner's Liberty and extraction, and
# written out again, so that the budgets and the reference pin stand in the
# file as numbers and names, and the file needs nothing else.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_DB)
foreach corner $::env(HANDOFF_CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
