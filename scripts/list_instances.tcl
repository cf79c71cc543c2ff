# ============================================================
# list_instances.tcl  Instance names and masters of a stage database
# ============================================================

# Writes one line per instance, name and master, of the database DB to
# OUT, so that a report can tell at which stage an instance came in.
read_db $::env(DB)
set channel [open $::env(OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
    incr count
}
close $channel
if {$count == 0} { error "list_instances.tcl: no instance in $::env(DB)" }
puts "list_instances: $count instances of $::env(DB)"
