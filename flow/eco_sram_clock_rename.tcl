# One-off edit for run v8's database after flow/eco_sram_clock.tcl at a95c1cf, outside the flow and
# CI: that commit named the feed buffer and its net both sram_clock_feed_0, which the final netlist
# then declares twice (Icarus: "'sram_clock_feed_0' has already been declared in this scope"). The
# net is renamed sram_clock_feed_0_net in the ECO's routed database; no wire or cell changes. Run
# from the repository with the database to edit in place:
#
#     RENAME_ODB=build/flow/results/asap7/limay_pce/base/5_route.odb \
#         openroad -exit -no_splash -threads 1 flow/eco_sram_clock_rename.tcl
#
# then make final. flow/eco_sram_clock.tcl names the net so itself from the commit after a95c1cf.
if {![info exists ::env(RENAME_ODB)] || ![file isfile $::env(RENAME_ODB)]} {
  utl::error FLW 910 "RENAME_ODB does not name a database"
}
read_db $::env(RENAME_ODB)
set block [ord::get_db_block]
set net [$block findNet sram_clock_feed_0]
set inst [$block findInst sram_clock_feed_0]
if {$net eq "NULL" || $inst eq "NULL"} {
  utl::error FLW 913 "no net and instance both named sram_clock_feed_0 in $::env(RENAME_ODB)"
}
$net rename sram_clock_feed_0_net
utl::info FLW 914 "net sram_clock_feed_0 renamed sram_clock_feed_0_net"
write_db $::env(RENAME_ODB)
