set out_file [lindex $argv 0]
set rtl_files [lrange $argv 1 end]

# LIBRARIES
# The libraries of synthesis, in its order, so that kit cells and the macro stay
# instances as in the reference.
foreach lib $::env(GATES_LIBS) {
    read_liberty $lib
}
set_thread_count $::env(GATES_THREADS)

# DESIGN
if {$::env(WINDOW_DEPTH) eq ""} {
    read_rtl -top $::env(GATES_TOP) $rtl_files
} else {
    read_rtl -top $::env(GATES_TOP) -parameter WINDOW_DEPTH=$::env(WINDOW_DEPTH) $rtl_files
}

# Every register keeps its own flip-flop, name and polarity, so that the proof pairs
# the generic gates with the reference register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# GENERIC GATES
# The design is written at the first stage in single-bit gates and stops there, so
# that no mapping or sizing happens.
synthesize -effort 0 -dump blast=$out_file -stop_after blast
