set_thread_count 4
read_db $::env(INPUT_DB)
set names [open $::env(OUTPUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        puts $names "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $names
