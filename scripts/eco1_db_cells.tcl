# every instance of a database with its master, and the driver of each register's D pin
read_db $::env(ODB)
set stream [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream
