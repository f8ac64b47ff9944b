# Names of a database's cells, one a line, for the ECO rounds' frozen placement
read_db $::env(CELLS_ODB)
set stream [open $::env(CELLS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] { puts $stream [$inst getName] }
close $stream
