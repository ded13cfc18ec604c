source flow/kit.tcl
source flow/settings.tcl
set_thread_count $::env(THREADS)

foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
