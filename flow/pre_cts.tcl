# Memory clocks off the tree
source [file join [file dirname [info script]] early_clock.tcl]
detach_memory_clocks [ord::get_db_block]
