source flow/open.tcl

# A missing hook leaves the database as it came, and the stage log says so in capitals.
set hook $::env(HOOK)
if {[file exists $hook]} {
    source $hook
} else {
    puts "SKIPPED: $hook is not in the repository, so this stage changes nothing"
}

write_db $::env(OUTPUT_DB)
