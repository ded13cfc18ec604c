source flow/kit.tcl
puts [concat $slow_libs $macro_libs]
