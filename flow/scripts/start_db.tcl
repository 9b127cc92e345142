# Release 1.0's routed top, written as a database for the ECO top's frozen
# check. Sign-off reads databases up to an older schema than the router
# writes, so the layout is read here from release 1.0's own DEF, with the
# LEFs of release 1.0 that the router read, and written again.
foreach lef $::env(START_LEFS) { read_lef $lef }
read_def $::env(START_DEF)
set block [ord::get_db_block]
if {[$block getName] ne "cvb"} { error "the layout is of [$block getName], not cvb" }
puts "start: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
write_db $::env(START_DB)
