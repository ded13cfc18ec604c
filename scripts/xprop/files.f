+libext+.v
-y rtl
-y rtl/macros
scripts/xprop/xprop_tb.sv
