# ===========================================================================
# trial_synth.tcl : gatesyn synthesis of one trial top
# ===========================================================================

# The block's synthesis script, unchanged, then the register-to-register
# paths alone, since a trial top's ports stand for registers of the engine.
source [file join [file dirname [info script]] synth.tcl]

puts "=== register paths"
report_checks -from [all_registers] -to [all_registers] -path_count 1
