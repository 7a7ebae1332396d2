# A WRITTEN SDC ALONE
# The mode's SDC that the hand-off wrote is read with the hand-off netlist
# and one corner's Liberty, in a session that has nothing else: no database,
# no helper and no variable set. A line that cannot be read is an error, and
# the session then fails. The slack printed is without extraction.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)
if {[catch {read_sdc -echo $::env(HANDOFF_SDC_OUT)} message]} {
    puts "error: $message"
    exit 1
}
report_worst_slack -max
report_worst_slack -min
