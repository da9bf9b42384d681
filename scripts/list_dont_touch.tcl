# The cells and nets that a database holds untouchable, one 'cell NAME' or 'net NAME' a line,
# for the spare check (a DEF does not carry the flag). FC_ODB names the database, FC_OUT the list.
read_db $::env(FC_ODB)
set block [ord::get_db_block]
set out [open $::env(FC_OUT) w]
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { puts $out "cell [$inst getName]" } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { puts $out "net [$net getName]" } }
close $out
